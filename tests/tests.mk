.PHONY: scan-shift scan-shift-fault four-state four-state-fault four-state-netlist four-state-netlist-fault

# scan shift through every chain, on the netlist of one flow stage
SCAN_SHIFT_STAGE ?= final
SCAN_SHIFT_DB := $(BUILD)/$(SCAN_SHIFT_STAGE).odb

scan-shift: $(SCAN_SHIFT_DB)
	tests/scan_shift/run.sh $< build/tests/scan_shift

# the SI pin in the middle of chain 3 is moved onto chain 4, so chain 3 alone
# must fail in the simulation
scan-shift-fault: $(SCAN_SHIFT_DB)
	! BREAK_CHAIN=3 tests/scan_shift/run.sh $< build/tests/scan_shift_fault
	grep -q '^FAIL chain 3: scan_out\[3\] differs' build/tests/scan_shift_fault/sim.log
	test "$$(grep -c '^FAIL chain' build/tests/scan_shift_fault/sim.log)" -eq 1

# every reset at its minimum length, then idle inputs with all clocks running
four-state:
	tests/four_state/run.sh build/tests/four_state

# without rst_link_n the egress outputs must be seen unknown
four-state-fault:
	! tests/four_state/run.sh build/tests/four_state_fault +skip_reset=link
	grep -q '^FAIL link_tx_valid unknown' build/tests/four_state_fault/sim.log

# the same run on the netlist of one flow stage
FOUR_STATE_STAGE ?= final
FOUR_STATE_DB := $(BUILD)/$(FOUR_STATE_STAGE).odb

four-state-netlist: $(FOUR_STATE_DB)
	NETLIST_DB=$< tests/four_state/run.sh build/tests/four_state_netlist

four-state-netlist-fault: $(FOUR_STATE_DB)
	! NETLIST_DB=$< tests/four_state/run.sh build/tests/four_state_netlist_fault +skip_reset=link
	grep -q '^FAIL link_tx_valid unknown' build/tests/four_state_netlist_fault/sim.log

.PHONY: lclk-mux-routed lclk-mux-routed-fault bench-netlist bench-netlist-fault

# the clock switch of the final database with its delays at SS and FF
lclk-mux-routed: $(BUILD)/final.odb
	tests/lclk_mux/run_routed.sh $< $(TIMING_MODEL_SPEF)

# Without the allowance for the rise and fall asymmetry the first check of the
# running clock must fail at SS, which a run without the delays would pass.
lclk-mux-routed-fault: $(BUILD)/final.odb
	! tests/lclk_mux/run_routed.sh $< $(TIMING_MODEL_SPEF) +distortion_ps=0 > build/lclk_mux/routed_fault.log 2>&1
	grep -q '^FAIL: lclk_f during power-up reset' build/lclk_mux/routed/sim_ss.log

# the rate-switch run on the final netlist
bench-netlist: $(BUILD)/final.odb
	tb/run_netlist.sh $(BUILD)/final.v rate_switch

# a bound of 600 ps must be reported broken at the lclk root
bench-netlist-fault: $(BUILD)/final.odb
	! NETLIST_BUILD=build/tb_netlist_fault NETLIST_PLUSARGS=+min_pulse_ps=600 tb/run_netlist.sh $(BUILD)/final.v rate_switch
	grep -q '^LCLK FAIL: low pulse of 0.500 ns' build/tb_netlist_fault/rate_switch.log

.PHONY: handoff-parent handoff-parent-fault

# two copies of the committed views in a parent floorplan, in every mode and
# corner, following the integration notes
handoff-parent:
	tests/cases/handoff_parent/run.sh build/tests/handoff_parent

# a copy moved 10 nm off its grid must leave block pins off their tracks
handoff-parent-fault:
	! OFFSET_DBU=10 tests/cases/handoff_parent/run.sh build/tests/handoff_parent_fault
	grep -q '^FAIL: [0-9]* block pins off their parent track' build/tests/handoff_parent_fault/full_ss.log
