# Checks on the gate netlist: scan shift and unknowns after reset

CHECKS_DIR ?= build/checks$(if $(filter square fast rows8,$(LEVEL)),_$(LEVEL))

# The routed netlist once it exists, else the placed one. The chains are
# traced in the DEF beside the netlist where there is one.
CHECK_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/final/$(DESIGN_NAME).v) $(BUILD_DIR)/3_place.v)
CHECK_CHAINS ?= $(firstword $(wildcard $(CHECK_NETLIST:.v=.def)) $(CHECK_NETLIST))

SCAN_DIR = $(CHECKS_DIR)/scan
XCHECK_DIR = $(CHECKS_DIR)/xcheck
CHAINS_SOURCE = $(SCAN_DIR)/chains$(suffix $(CHECK_CHAINS))

# A self-test case passes when the check fails on its broken netlist with
# the text that the case expects: $(call expect_failure,CASE,LOG,COMMAND)
expect_failure = expect=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["expect"])' $(1)); \
    if $(3) > /dev/null 2>&1; then \
        echo "$$name: the check passed a broken netlist"; failed=$$((failed + 1)); \
    elif grep -q -- "$$expect" $(2); then \
        echo "$$name: the check failed as expected"; passed=$$((passed + 1)); \
    else \
        echo "$$name: the check failed, but not with '$$expect' (see $(2))"; failed=$$((failed + 1)); \
    fi

.PHONY: scan-check scan-check-selftest scan-chains xcheck xcheck-selftest check-netlist-copy

# The flow may rewrite its netlist at any time, so the checks work on a copy.
check-netlist-copy:
	@test -f $(CHECK_NETLIST) || { echo "no netlist $(CHECK_NETLIST): run make place first"; exit 1; }
	@mkdir -p $(SCAN_DIR) $(XCHECK_DIR)
	@cp $(CHECK_NETLIST) $(CHECKS_DIR)/netlist.v
	@cp $(CHECK_CHAINS) $(CHAINS_SOURCE)
	@echo "netlist: $(CHECK_NETLIST), chains from $(CHECK_CHAINS)"

# Scan shift
scan-chains: check-netlist-copy
	@python3 tests/scan/scan_chains.py $(CHAINS_SOURCE) --chains $(SCAN_CHAINS) --arguments $(SCAN_DIR)/chains.args \
	    | tee $(SCAN_DIR)/chains.txt

scan-check: scan-chains
	$(SIM_NETLIST) scan_shift_tb $(SCAN_DIR)/shift.log $(CHECKS_DIR)/netlist.v tests/scan/scan_shift_tb.sv \
	    $$(cat $(SCAN_DIR)/chains.args)

scan-check-selftest: scan-chains
	@passed=0; failed=0; \
	for case in tests/cases/scan/*.json; do \
	    name=$$(basename $$case .json); \
	    python3 tests/scan/break_chain.py --case $$case --source $(CHAINS_SOURCE) \
	        $(CHECKS_DIR)/netlist.v $(SCAN_DIR)/$$name.v || exit 1; \
	    $(call expect_failure,$$case,$(SCAN_DIR)/$$name.log,$(SIM_NETLIST) scan_shift_tb $(SCAN_DIR)/$$name.log \
	        $(SCAN_DIR)/$$name.v tests/scan/scan_shift_tb.sv $$(cat $(SCAN_DIR)/chains.args)); \
	done; \
	echo "scan-check-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# Unknowns after reset, in the RTL and in the netlist
xcheck: check-netlist-copy
	@status=0; \
	echo "xcheck: RTL"; \
	$(SIM_NETLIST) xcheck_tb $(XCHECK_DIR)/rtl.log $(addprefix -D,$(RTL_DEFINES)) $(RTL_FILES) tests/xcheck/xcheck_tb.sv \
	    +scan_out_zero \
	    || status=1; \
	echo "xcheck: netlist"; \
	$(SIM_NETLIST) xcheck_tb $(XCHECK_DIR)/netlist.log $(CHECKS_DIR)/netlist.v tests/xcheck/xcheck_tb.sv \
	    || status=1; \
	exit $$status

xcheck-selftest: check-netlist-copy
	@passed=0; failed=0; \
	for case in tests/cases/xcheck/*.json; do \
	    name=$$(basename $$case .json); \
	    python3 tests/xcheck/open_reset.py --case $$case $(CHECKS_DIR)/netlist.v $(XCHECK_DIR)/$$name.v || exit 1; \
	    $(call expect_failure,$$case,$(XCHECK_DIR)/$$name.log,$(SIM_NETLIST) xcheck_tb $(XCHECK_DIR)/$$name.log \
	        $(XCHECK_DIR)/$$name.v tests/xcheck/xcheck_tb.sv); \
	done; \
	echo "xcheck-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
