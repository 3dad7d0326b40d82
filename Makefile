SHELL := /bin/bash
.DELETE_ON_ERROR:

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export BUILD := build/tru

DESIGN_JSON ?= design.json
export DESIGN_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
ifeq ($(strip $(DESIGN_FILES)),)
$(error no RTL list read from $(DESIGN_JSON))
endif

# synthesis settings
export HDR_LANES ?=
export VT_LIST ?= RVT LVT
export CLOCK_PERIOD_PS := 1000

OPENROAD := openroad -threads 4 -no_init -exit
# Detailed routing runs on eight threads, pinned so that runs repeat exactly.
export ROUTE_THREADS := 8
OPENROAD_ROUTE := openroad -threads $(ROUTE_THREADS) -no_init -exit
YOSYS := yosys -q

comma := ,

# content keys
# A stage is redone when the content of its inputs changes. The checkout is laid
# anew between sessions while build/ is kept, so file dates say nothing.
key = $(shell cat $(1) | sha256sum | cut -c1-16)

CONSTRAINTS := constraints/flow.sdc constraints/full.sdc constraints/functional.tcl

SYNTH_KEY := $(call key,$(DESIGN_JSON) $(DESIGN_FILES) flow/synth.tcl flow/sync_reset_map.v) $(HDR_LANES) $(VT_LIST)
SCAN_KEY := $(SYNTH_KEY) $(call key,flow/kit.tcl flow/liberty.tcl flow/scan.tcl flow/scan_chains.tcl)
FLOORPLAN_KEY := $(SCAN_KEY) $(call key,flow/floorplan.tcl)
PDN_KEY := $(FLOORPLAN_KEY) $(call key,flow/pdn.tcl)
GLOBAL_KEY := $(PDN_KEY) $(call key,flow/global.tcl flow/rc.tcl flow/layers.tcl $(CONSTRAINTS))
STITCH_KEY := $(GLOBAL_KEY) $(call key,flow/stitch.tcl)
PLACE_KEY := $(STITCH_KEY) $(call key,flow/place.tcl $(CONSTRAINTS))
CTS_KEY := $(PLACE_KEY) $(call key,flow/cts.tcl flow/cts_shift.tcl flow/domains.tcl constraints/shift.sdc)
GROUTE_KEY := $(CTS_KEY) $(call key,flow/groute.tcl)
DROUTE_KEY := $(GROUTE_KEY) $(call key,flow/droute.tcl)
ECO_KEY := $(DROUTE_KEY) $(call key,flow/extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_reroute.tcl flow/eco_drc.tcl flow/domains.tcl flow/modes.tcl constraints/shift.sdc constraints/degraded.sdc)
ECO_HOLD_KEY := $(ECO_KEY) $(call key,flow/eco_hold.tcl flow/report_modes.tcl)
ECO_AREA_KEY := $(ECO_HOLD_KEY) $(call key,flow/eco_area.tcl $(CONSTRAINTS))
ECO_SETUP_KEY := $(ECO_AREA_KEY) $(call key,flow/eco_setup.tcl flow/report_modes.tcl $(CONSTRAINTS))
ECO_MARKER_KEY := $(ECO_SETUP_KEY) $(call key,flow/eco_marker.tcl)
FINAL_KEY := $(ECO_MARKER_KEY) $(call key,flow/finish.tcl scripts/stream_gds.sh)

$(BUILD)/%.key: FORCE
	@mkdir -p $(@D)
	@echo '$($(shell echo $* | tr a-z A-Z)_KEY)' | cmp -s - $@ || echo '$($(shell echo $* | tr a-z A-Z)_KEY)' > $@

FORCE:

.DEFAULT_GOAL := place

.PHONY: synth scan floorplan pdn global stitch place cts groute droute eco final picture picture-final signoff check-floorplan-final check-floorplan-final-fault lclk-mux ci flow-ci check-floorplan check-floorplan-fault

synth: $(BUILD)/synth.v
scan: $(BUILD)/scan.odb
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
global: $(BUILD)/global.odb
stitch: $(BUILD)/stitched.odb
place: $(BUILD)/placed.odb
cts: $(BUILD)/cts.odb
groute: $(BUILD)/groute.odb
droute: $(BUILD)/droute.odb
eco: $(BUILD)/eco.odb
final: $(BUILD)/final.gds
picture: $(BUILD)/placed.png
picture-final: $(BUILD)/final.png

$(BUILD)/synth.v: $(BUILD)/synth.key
	$(YOSYS) -l $(BUILD)/synth.log -c flow/synth.tcl

$(BUILD)/scan.odb: $(BUILD)/scan.key $(BUILD)/synth.v
	$(OPENROAD) -log $(BUILD)/scan.log flow/scan.tcl

$(BUILD)/floorplan.odb: $(BUILD)/floorplan.key $(BUILD)/scan.odb
	$(OPENROAD) -log $(BUILD)/floorplan.log flow/floorplan.tcl

$(BUILD)/pdn.odb: $(BUILD)/pdn.key $(BUILD)/floorplan.odb
	$(OPENROAD) -log $(BUILD)/pdn.log flow/pdn.tcl

$(BUILD)/global.odb: $(BUILD)/global.key $(BUILD)/pdn.odb
	$(OPENROAD) -log $(BUILD)/global.log flow/global.tcl

$(BUILD)/stitched.odb: $(BUILD)/stitch.key $(BUILD)/global.odb
	$(OPENROAD) -log $(BUILD)/stitch.log flow/stitch.tcl

$(BUILD)/placed.odb: $(BUILD)/place.key $(BUILD)/stitched.odb
	$(OPENROAD) -log $(BUILD)/place.log flow/place.tcl

$(BUILD)/cts.odb: $(BUILD)/cts.key $(BUILD)/placed.odb
	$(OPENROAD) -log $(BUILD)/cts.log flow/cts.tcl
	$(OPENROAD) -log $(BUILD)/cts_shift.log flow/cts_shift.tcl

$(BUILD)/groute.odb: $(BUILD)/groute.key $(BUILD)/cts.odb
	$(OPENROAD) -log $(BUILD)/groute.log flow/groute.tcl

$(BUILD)/droute.odb: $(BUILD)/droute.key $(BUILD)/groute.odb
	$(OPENROAD_ROUTE) -log $(BUILD)/droute.log flow/droute.tcl

# The ECO repairs the full mode, then the shift mode's hold, then the full mode
# again by sizing alone, each round on the extraction of the database before
# it, and reports every mode at the end. The last full round takes back setup
# that shift hold buffers on port paths cost. A round that finds nothing to
# repair routes nothing. The nets of any marker that the last route leaves are
# routed again, in two rounds.
# A route that stops on a pin without access writes its database with a note
# beside it (flow/eco_route.tcl), and the database is routed again in a new
# session while the note is there, up to four times.
reroute = rm -f $(1).reroute && $(2) && \
	for try in 1 2 3 4; do \
	  [ -f $(1).reroute ] || break; \
	  REROUTE_DB=$(1) $(OPENROAD_ROUTE) -log $(BUILD)/$(3)_reroute$$try.log flow/eco_reroute.tcl || exit 1; \
	done && \
	if [ -f $(1).reroute ]; then echo "$(1): the route still stops on a pin without access"; exit 1; fi

eco_round = EXTRACT_DB=$(BUILD)/$(1).odb EXTRACT_SPEF=$(BUILD)/$(1).spef \
	  $(OPENROAD) -log $(BUILD)/extract_$(1).log flow/extract.tcl && \
	$(call reroute,$(BUILD)/$(3).odb,$(4) ECO_MODE=$(2) ECO_DB=$(BUILD)/$(1).odb ECO_SPEF=$(BUILD)/$(1).spef ECO_OUT=$(BUILD)/$(3).odb \
	  $(OPENROAD_ROUTE) -log $(BUILD)/$(3).log flow/eco.tcl,$(3))

drc_round = $(call reroute,$(BUILD)/eco.odb,DRC_DB=$(BUILD)/eco.odb DRC_REPORT=$(BUILD)/reports/$(1).drc.rpt \
	  DRC_NEXT=$(BUILD)/reports/$(2).drc.rpt DRC_OUT=$(BUILD)/eco.odb \
	  $(OPENROAD_ROUTE) -log $(BUILD)/$(2).log flow/eco_drc.tcl,$(2))

$(BUILD)/eco.odb: $(BUILD)/eco.key $(BUILD)/droute.odb
	rm -f $(BUILD)/reports/eco_drc1.drc.rpt $(BUILD)/reports/eco_drc2.drc.rpt
	$(call eco_round,droute,full,eco_full1)
	$(call eco_round,eco_full1,shift,eco_shift)
	$(call eco_round,eco_shift,full,eco,ECO_SETUP_MOVES=vt_swap$(comma)sizeup)
	$(call drc_round,eco,eco_drc1)
	$(call drc_round,eco_drc1,eco_drc2)
	EXTRACT_DB=$(BUILD)/eco.odb EXTRACT_SPEF=$(BUILD)/eco.spef \
	  $(OPENROAD) -log $(BUILD)/extract_eco.log flow/extract.tcl
	for mode in full degraded shift; do \
	  MODE=$$mode $(OPENROAD) -log $(BUILD)/modes_$$mode.log flow/modes.tcl || exit 1; \
	done

# Shift-mode hold that the last full round gave back is mended by delay cells
# at the endpoints alone, and every mode is reported again.
$(BUILD)/eco_hold.odb: $(BUILD)/eco_hold.key $(BUILD)/eco.odb
	$(call reroute,$@,ECO_DB=$(BUILD)/eco.odb ECO_SPEF=$(BUILD)/eco.spef ECO_OUT=$@ ECO_HOLD_MAX=20 \
	  $(OPENROAD_ROUTE) -log $(BUILD)/eco_hold.log flow/eco_hold.tcl,eco_hold)
	EXTRACT_DB=$@ EXTRACT_SPEF=$(BUILD)/eco_hold.spef \
	  $(OPENROAD) -log $(BUILD)/extract_eco_hold.log flow/extract.tcl
	for mode in full degraded shift; do \
	  MODE=$$mode MODES_DB=$@ MODES_SPEF=$(BUILD)/eco_hold.spef MODES_REPORT=$(BUILD)/reports/eco_hold_$$mode \
	    $(OPENROAD) -log $(BUILD)/eco_hold_$$mode.log flow/report_modes.tcl || exit 1; \
	done

# Combinational cells with setup to spare get the smallest cell of their
# function until the cells and macros fill 54.5% of the core, and their nets
# are routed again (flow/eco_area.tcl).
$(BUILD)/eco_area.odb: $(BUILD)/eco_area.key $(BUILD)/eco_hold.odb
	$(call reroute,$@,AREA_DB=$(BUILD)/eco_hold.odb AREA_SPEF=$(BUILD)/eco_hold.spef AREA_OUT=$@ AREA_REPORT=$(BUILD)/reports/eco_area \
	  $(OPENROAD_ROUTE) -log $(BUILD)/eco_area.log flow/eco_area.tcl,eco_area)
	EXTRACT_DB=$@ EXTRACT_SPEF=$(BUILD)/eco_area.spef \
	  $(OPENROAD) -log $(BUILD)/extract_eco_area.log flow/extract.tcl

# Setup still under the margin on the area stage's extraction is mended by
# threshold swaps alone, which move no wire, so that extraction still holds,
# and every mode is reported again on it.
$(BUILD)/eco_setup.odb: $(BUILD)/eco_setup.key $(BUILD)/eco_area.odb
	SETUP_DB=$(BUILD)/eco_area.odb SETUP_SPEF=$(BUILD)/eco_area.spef SETUP_OUT=$@ SETUP_REPORT=$(BUILD)/reports/eco_setup \
	  $(OPENROAD) -log $(BUILD)/eco_setup.log flow/eco_setup.tcl
	for mode in full degraded shift; do \
	  MODE=$$mode MODES_DB=$@ MODES_SPEF=$(BUILD)/eco_area.spef MODES_REPORT=$(BUILD)/reports/eco_setup_$$mode \
	    $(OPENROAD) -log $(BUILD)/eco_setup_$$mode.log flow/report_modes.tcl || exit 1; \
	done

# Markers that the ECO's last route leaves are routed again; those beside a
# supply wire with a routing obstruction around them, which is then taken out
# (flow/eco_marker.tcl). The last route is the area stage's, else the last
# ECO stage's, else the second or first marker round's, else the last ECO
# round's.
MARKER_REPORTS := $(foreach r,eco_area eco_hold eco_drc2 eco_drc1 eco eco_shift eco_full1,$(BUILD)/reports/$(r).drc.rpt)
$(BUILD)/eco_marker.odb: $(BUILD)/eco_marker.key $(BUILD)/eco_setup.odb
	$(call reroute,$@,MARKER_STEP=route MARKER_DB=$(BUILD)/eco_setup.odb MARKER_OUT=$@ \
	  MARKER_REPORTS="$(MARKER_REPORTS)" MARKER_NEXT=$(BUILD)/reports/eco_marker.drc.rpt \
	  $(OPENROAD_ROUTE) -log $(BUILD)/eco_marker.log flow/eco_marker.tcl,eco_marker)
	MARKER_STEP=clear MARKER_OUT=$@ $(OPENROAD) -log $(BUILD)/eco_marker_clear.log flow/eco_marker.tcl

$(BUILD)/final.odb: $(BUILD)/final.key $(BUILD)/eco_marker.odb
	$(OPENROAD) -log $(BUILD)/final.log flow/finish.tcl

$(BUILD)/final.gds: $(BUILD)/final.odb
	scripts/stream_gds.sh $(BUILD) > $(BUILD)/gds.log 2>&1

# The picture needs a display, which xvfb-run (Debian package xvfb) provides.
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	PICTURE_STAGE=$* xvfb-run -a $(OPENROAD) -no_splash flow/picture.tcl

# The whole layout to GDS, the sign-off command and the own checks, outside CI.
signoff:
	bash scripts/signoff.sh

check-floorplan-final: $(BUILD)/final.odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD)/check_floorplan_final.log scripts/check_floorplan.tcl

# The check must fail on a copy whose pclk chain is stitched to end on a
# synchronizer first stage, behind the port buffers that placement added.
check-floorplan-final-fault: $(BUILD)/final.odb
	$(OPENROAD) -log $(BUILD)/chain_fault.log scripts/fault_chain_end.tcl
	! CHECK_DB=$(BUILD)/chain_fault.odb $(OPENROAD) -log $(BUILD)/check_chain_fault.log scripts/check_floorplan.tcl
	grep -q '^FAIL scan_chains  *chain 15 ends on .*sync_stage1' $(BUILD)/check_chain_fault.log

lclk-mux:
	bash tests/lclk_mux/run.sh

# continuous integration
ci:
	bash scripts/ci.sh

# Through global placement and the scan chains. A constraint that matches nothing
# is only a warning in OpenSTA, so the log is searched for it.
flow-ci: $(BUILD)/stitched.odb
	$(OPENROAD) -log $(BUILD)/check.log flow/check.tcl
	! grep -E 'STA-0(349|351|354|356|361|363|366)' $(BUILD)/check.log
	CHECK_DB=$(BUILD)/stitched.odb $(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan: $(BUILD)/placed.odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD)/check_floorplan.log scripts/check_floorplan.tcl

# The check must fail on a copy whose west line column is turned to R0.
check-floorplan-fault: $(BUILD)/placed.odb
	$(OPENROAD) -log $(BUILD)/fault.log scripts/fault_orientation.tcl
	! CHECK_DB=$(BUILD)/fault.odb $(OPENROAD) -log $(BUILD)/check_fault.log scripts/check_floorplan.tcl
	grep -q '^FAIL line_columns' $(BUILD)/check_fault.log

-include models/model.mk
-include tb/bench.mk
-include tests/tests.mk
include scripts/checks.mk

# hand-off views
HANDOFF := $(BUILD)/handoff
HANDOFF_REPORT := $(BUILD)/reports/handoff
MODES := full degraded shift
CORNERS := ss ff
HANDOFF_KEY := $(FINAL_KEY) $(call key,flow/handoff.tcl)
HANDOFF_SDC_KEY := $(HANDOFF_KEY) $(call key,flow/handoff_sdc.tcl flow/corner.tcl flow/liberty.tcl constraints/full.sdc constraints/degraded.sdc constraints/shift.sdc constraints/functional.tcl /opt/signoff/sdc.tcl)
HANDOFF_MODEL_KEY := $(HANDOFF_SDC_KEY) $(call key,flow/handoff_model.tcl flow/model.tcl)
HANDOFF_SDC := $(foreach mode,$(MODES),$(CORNERS:%=$(HANDOFF)/tru_$(mode)_%.sdc))
HANDOFF_LIB := $(foreach mode,full degraded,$(CORNERS:%=$(HANDOFF)/tru_$(mode)_%.lib))
HANDOFF_VIEWS := $(HANDOFF)/tru.gds $(HANDOFF)/tru_ss.spef $(HANDOFF_SDC) $(HANDOFF_LIB)
COMMITTED_VIEWS := $(HANDOFF)/tru.lef $(HANDOFF_LIB) $(HANDOFF_SDC) $(HANDOFF)/manifest.txt

.PHONY: handoff views check-handoff check-handoff-fault check-abstract check-abstract-fault

handoff: $(HANDOFF)/manifest.txt

# The netlists, the abstract and both corners' parasitics come from one session.
$(HANDOFF)/tru_ss.spef: $(BUILD)/handoff.key $(BUILD)/final.odb
	$(OPENROAD) -log $(BUILD)/handoff.log flow/handoff.tcl

$(HANDOFF)/tru.gds: $(BUILD)/final.gds
	@mkdir -p $(@D)
	cp $< $@

# one session a mode and corner, as the sign-off times them
$(HANDOFF)/tru_%.sdc: $(BUILD)/handoff_sdc.key $(HANDOFF)/tru_ss.spef
	MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(BUILD)/handoff_sdc_$*.log flow/handoff_sdc.tcl

# one session a mode and corner
$(HANDOFF)/tru_%.lib: $(BUILD)/handoff_model.key $(HANDOFF)/tru_%.sdc
	MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(BUILD)/handoff_model_$*.log flow/handoff_model.tcl

$(HANDOFF)/manifest.txt: $(HANDOFF_VIEWS)
	scripts/manifest.sh $(HANDOFF) > $@

# The abstract, the timing models, the constraints and the manifest are
# committed, and signoff compares the first three with a new build.
views: handoff
	mkdir -p views
	cp $(COMMITTED_VIEWS) views/

# Both constraints of each mode are timed alike at each corner, and the worst
# setup and hold slack of each capture clock must agree within 0.5 ps.
$(HANDOFF_REPORT)/own_%.slack: $(HANDOFF)/tru_ss.spef FORCE
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc SLACKS=$@ \
	  $(OPENROAD) -log $(HANDOFF_REPORT)/own_$*.log scripts/slack_endpoints.tcl

$(HANDOFF_REPORT)/handoff_%.slack: $(HANDOFF)/tru_%.sdc FORCE
	@mkdir -p $(@D)
	MODE=$(word 1,$(subst _, ,$*)) CORNERS=$(word 2,$(subst _, ,$*)) SDC=$(HANDOFF)/tru_$*.sdc SLACKS=$@ \
	  $(OPENROAD) -log $(HANDOFF_REPORT)/handoff_$*.log scripts/slack_endpoints.tcl

check-handoff: $(foreach mode,$(MODES),$(CORNERS:%=$(HANDOFF_REPORT)/own_$(mode)_%.slack) $(CORNERS:%=$(HANDOFF_REPORT)/handoff_$(mode)_%.slack))
	tclsh scripts/compare_slack.tcl $(HANDOFF_REPORT) > $(HANDOFF_REPORT)/slack.txt || { cat $(HANDOFF_REPORT)/slack.txt; false; }
	cat $(HANDOFF_REPORT)/slack.txt

# The check must fail on a copy of the full mode's constraints whose cclk
# setup uncertainty is 1 ps larger.
check-handoff-fault: $(HANDOFF_REPORT)/own_full_ss.slack
	mkdir -p $(HANDOFF_REPORT)/fault
	sed 's/^set_clock_uncertainty -setup 30.000000 cclk$$/set_clock_uncertainty -setup 31.000000 cclk/' \
	  $(HANDOFF)/tru_full_ss.sdc > $(HANDOFF_REPORT)/fault/tru_full_ss.sdc
	! cmp -s $(HANDOFF)/tru_full_ss.sdc $(HANDOFF_REPORT)/fault/tru_full_ss.sdc
	cp $< $(HANDOFF_REPORT)/fault/own_full_ss.slack
	MODE=full CORNERS=ss SDC=$(HANDOFF_REPORT)/fault/tru_full_ss.sdc SLACKS=$(HANDOFF_REPORT)/fault/handoff_full_ss.slack \
	  $(OPENROAD) -log $(HANDOFF_REPORT)/fault/handoff_full_ss.log scripts/slack_endpoints.tcl
	! tclsh scripts/compare_slack.tcl $(HANDOFF_REPORT)/fault full_ss > $(HANDOFF_REPORT)/fault/slack.txt
	cat $(HANDOFF_REPORT)/fault/slack.txt
	grep -q '^full .* SS .* FAIL' $(HANDOFF_REPORT)/fault/slack.txt

check-abstract: $(HANDOFF)/tru_ss.spef
	$(OPENROAD) -log $(HANDOFF_REPORT)/check_abstract.log scripts/check_abstract.tcl

# The check must fail on a copy whose apb_paddr[0] pin is moved to M4.
check-abstract-fault: $(HANDOFF)/tru_ss.spef
	sed '/^  PIN apb_paddr\[0\]$$/,/^  END apb_paddr\[0\]$$/s/LAYER M5 ;/LAYER M4 ;/' $(HANDOFF)/tru.lef > $(HANDOFF_REPORT)/fault.lef
	! cmp -s $(HANDOFF)/tru.lef $(HANDOFF_REPORT)/fault.lef
	! CHECK_LEF=$(HANDOFF_REPORT)/fault.lef $(OPENROAD) -log $(HANDOFF_REPORT)/check_abstract_fault.log scripts/check_abstract.tcl
	grep -q '^FAIL pins .*apb_paddr\[0\] differs' $(HANDOFF_REPORT)/check_abstract_fault.log
