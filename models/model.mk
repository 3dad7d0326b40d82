MODEL_DIR := build/model

model_settings = $(foreach setting,$(1),-e 's/^  $(firstword $(subst =, ,$(setting))): .*/  $(subst =,: ,$(setting));/')
model_applied = $(foreach setting,$(1),grep -q '^  $(subst =,: ,$(setting));$$' $(2) &&) true

# name, source, constant settings, deadlock mode
define model_build
	@mkdir -p $(MODEL_DIR)
	sed -e "" $(call model_settings,$(3)) $(2) > $(MODEL_DIR)/$(1).m
	$(call model_applied,$(3),$(MODEL_DIR)/$(1).m)
	rumur --threads 4 --deadlock-detection $(4) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
endef

define model_run
$(call model_build,$(1),$(2),$(3),$(4))
	timeout 300 $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || { tail -n 60 $(MODEL_DIR)/$(1).log; exit 1; }
	grep -q 'No error found' $(MODEL_DIR)/$(1).log
	@echo "$(1): $$(grep -A2 'State Space Explored' $(MODEL_DIR)/$(1).log | tail -n 1)"
endef

# the broken copy must stop with the named error
define model_fault
$(call model_build,$(1),$(2),$(3),$(4))
	! timeout 300 $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1
	grep -q '$(5)' $(MODEL_DIR)/$(1).log
	sed -n '/error trace for/,/End of the error trace/p' $(MODEL_DIR)/$(1).log | grep -E '^Rule|failed|deadlock' > $(MODEL_DIR)/$(1).trace
	@echo "$(1): fails as expected ($(5))"
endef

MESSAGES := models/tru_messages.m
PIPE := models/tru_tracker_pipe.m
TWO_EVENTS := EVENTS=2 SPLITS=0 LOSSES=0 RATE_SWITCHES=0
CREDITS := CREDIT_DROPS=1 SPLITS=0 LOSSES=0 RATE_SWITCHES=0
WIDE_RING := REQUEST_LINES=2 LOSSES=0 RATE_SWITCHES=0

.PHONY: model model-faults

model:
	$(call model_run,tracker_pipe,$(PIPE),,stuttering)
	$(call model_run,messages,$(MESSAGES),,stuck)
	$(call model_run,messages_two_events,$(MESSAGES),$(TWO_EVENTS),stuck)
	$(call model_run,messages_credits,$(MESSAGES),$(CREDITS),stuck)
	$(call model_run,messages_wide_ring,$(MESSAGES),$(WIDE_RING),stuck)

model-faults:
	$(call model_fault,fault_no_stamp,$(MESSAGES),STAMP_RULE=false,stuck,request passed an older posted TLP)
	$(call model_fault,fault_timer_answers_all,$(MESSAGES),LOST_MARK=false,stuck,second completion for one request)
	$(call model_fault,fault_flush_before_tap,$(MESSAGES),FLUSH_WAITS_FOR_TAP=false,stuck,second completion for one request)
	$(call model_fault,fault_answer_before_sent_step,$(MESSAGES),ANSWER_AFTER_SENT_STEP=false,stuck,answered request tracked only until its retire)
	$(call model_fault,fault_no_clear_restart,$(MESSAGES),$(TWO_EVENTS) CLEAR_RESTARTS=false,stuck,deadlock)
	$(call model_fault,fault_restart_waits_for_ack,$(MESSAGES),$(TWO_EVENTS) RESTART_SKIPS_ACK=false,stuck,deadlock)
	$(call model_fault,fault_no_excluded_way,$(PIPE),EXCLUDE_WRITTEN_WAY=false SENT_ONLY_COMPARE=false,stuttering,retire freed an entry filled at its launch edge)
	$(call model_fault,fault_sweep_no_recheck,$(PIPE),SWEEP_RECHECKS_VALID=false,stuttering,sweep answered a retired entry)
