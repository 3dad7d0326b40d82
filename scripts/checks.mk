.PHONY: check-clocks check-clocks-fault check-clocks-final

check-clocks: $(BUILD)/cts.odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD)/check_clocks.log scripts/check_clocks.tcl

# The check must fail on a copy whose fullest cclk leaf buffer is a delay cell.
check-clocks-fault: $(BUILD)/cts.odb
	$(OPENROAD) -log $(BUILD)/clock_fault.log scripts/fault_clocks.tcl
	! CHECK_DB=$(BUILD)/clock_fault.odb $(OPENROAD) -log $(BUILD)/check_clocks_fault.log scripts/check_clocks.tcl
	grep -q '^FAIL skew_cclk' $(BUILD)/check_clocks_fault.log

check-clocks-final: $(BUILD)/final.odb
	CHECK_DB=$< CHECK_SPEF=$(BUILD)/eco_area.spef $(OPENROAD) -log $(BUILD)/check_clocks_final.log scripts/check_clocks.tcl

# timing model against the flat block
.PHONY: check-model check-model-fault
export TIMING_MODEL_DIR ?= $(BUILD)/handoff
export TIMING_MODEL_SPEF ?= $(TIMING_MODEL_DIR)/tru_ss.spef
export TIMING_MODEL_DB ?= $(BUILD)/final.odb

check-model:
	scripts/check_model.sh

# The FF model of the full mode is put in place of the SS one, which the check
# must refuse.
check-model-fault:
	rm -rf $(BUILD)/model_fault
	mkdir -p $(BUILD)/model_fault
	cp $(TIMING_MODEL_DIR)/tru_full_ff.lib $(BUILD)/model_fault/tru_full_ss.lib
	! TIMING_MODEL_DIR=$(BUILD)/model_fault TIMING_MODEL_SPEF=$(TIMING_MODEL_SPEF) \
	  scripts/check_model.sh full_ss > $(BUILD)/model_fault/check.log 2>&1
	grep -q '^FAIL model full SS: the model is characterized at 0.77 V' $(BUILD)/model_fault/check.log

# The SPEF and the four models written apart from the hand-off, into
# $(BUILD)/model_own. Check them with make check-model TIMING_MODEL_DIR=$(BUILD)/model_own.
.PHONY: timing-model-own
timing-model-own: $(BUILD)/final.odb
	mkdir -p $(BUILD)/model_own
	MODEL_DB=$< MODEL_OUT=$(BUILD)/model_own $(OPENROAD) -log $(BUILD)/model_own/spef.log scripts/model_spef.tcl
	for mode in full degraded; do \
	  for corner in SS FF; do \
	    MODEL_DB=$< MODEL_SPEF=$(BUILD)/model_own/tru.spef MODEL_MODE=$$mode MODEL_CORNER=$$corner \
	    MODEL_SDC=$(BUILD)/model_own/tru_$${mode}_$$corner.sdc \
	    $(OPENROAD) -log $(BUILD)/model_own/$$mode.$$corner.sdc.log scripts/model_sdc.tcl || exit 1; \
	    MODEL_DB=$< MODEL_SPEF=$(BUILD)/model_own/tru.spef MODEL_MODE=$$mode MODEL_CORNER=$$corner \
	    MODEL_SDC=$(BUILD)/model_own/tru_$${mode}_$$corner.sdc MODEL_BUILD=$(BUILD) \
	    MODEL_LIB=$(BUILD)/model_own/tru_$${mode}_$$(echo $$corner | tr A-Z a-z).lib \
	    $(OPENROAD) -log $(BUILD)/model_own/$$mode.$$corner.log scripts/timing_model.tcl || exit 1; \
	  done; \
	done
