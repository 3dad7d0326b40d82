.PHONY: check-clocks check-clocks-fault check-clocks-final

check-clocks: $(BUILD)/cts.odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD)/check_clocks.log scripts/check_clocks.tcl

# The check must fail on a copy whose fullest cclk leaf buffer is a delay cell.
check-clocks-fault: $(BUILD)/cts.odb
	$(OPENROAD) -log $(BUILD)/clock_fault.log scripts/fault_clocks.tcl
	! CHECK_DB=$(BUILD)/clock_fault.odb $(OPENROAD) -log $(BUILD)/check_clocks_fault.log scripts/check_clocks.tcl
	grep -q '^FAIL skew_cclk' $(BUILD)/check_clocks_fault.log

check-clocks-final: $(BUILD)/final.odb
	CHECK_DB=$< $(OPENROAD) -log $(BUILD)/check_clocks_final.log scripts/check_clocks.tcl
