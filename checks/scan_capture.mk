# scan capture, one clock domain at a time, against the synthesized netlist without scan
CAPTURE_REFERENCE ?= $(NETLIST)
CAPTURE_CHECK := $(GATESIM_FILES) checks/scan_capture/run.tcl checks/scan_capture/scan_capture_tb.sv
CAPTURE_ENVIRONMENT = SCAN_CHAINS=$(SCAN_CHAINS) REFERENCE_NETLIST=$(CAPTURE_REFERENCE)
CAPTURE_CASES := tests/cases/gate_test_enable.tcl tests/cases/scan_enable_tie.tcl

.PHONY: check-scan-capture check-scan-capture-bad
check-scan-capture: $(CHECK_DIR)/scan_capture.pass
check-scan-capture-bad: $(CHECK_DIR)/scan_capture_bad.pass

$(eval $(call stamp,check_scan_capture,$(CAPTURE_CHECK) $(CHECK_NETLIST) $(SCAN_CHAINS) $(CAPTURE_REFERENCE)))
$(CHECK_DIR)/scan_capture.pass: $(STAMPS)/check_scan_capture.sha
	@rm -f $@
	$(call gate_check,scan_capture,scan_capture_tb,checks/scan_capture/run.tcl,$(CHECK_NETLIST),$(CAPTURE_ENVIRONMENT))
	@touch $@

# every clock gate opened by test_mode, as before the gates took the shift enable, and a
# link flop that shifts in capture
$(eval $(call stamp,check_scan_capture_bad,$(CAPTURE_CHECK) $(CAPTURE_CASES) $(CHECK_NETLIST) $(SCAN_CHAINS) $(CAPTURE_REFERENCE)))
$(CHECK_DIR)/scan_capture_bad.pass: $(STAMPS)/check_scan_capture_bad.sha
	@rm -f $@
	tclsh tests/cases/gate_test_enable.tcl $(CHECK_NETLIST) $(CHECK_DIR)/scan_capture_gates.v
	$(call expect_failure,check-scan-capture-bad,clock gates opened by test_mode,$(call gate_check,scan_capture_gates,scan_capture_tb,checks/scan_capture/run.tcl,$(CHECK_DIR)/scan_capture_gates.v,$(CAPTURE_ENVIRONMENT)))
	tclsh tests/cases/scan_enable_tie.tcl 'u_core.u_link_rx.data_q[3]' $(CHECK_NETLIST) $(CHECK_DIR)/scan_capture_tie.v
	$(call expect_failure,check-scan-capture-bad,a flop that shifts in capture,$(call gate_check,scan_capture_tie,scan_capture_tb,checks/scan_capture/run.tcl,$(CHECK_DIR)/scan_capture_tie.v,$(CAPTURE_ENVIRONMENT)))
	@touch $@
