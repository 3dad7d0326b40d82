.PHONY: scan-shift scan-shift-fault four-state four-state-fault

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
