# Testbench checks beside sign-off's bench check
#
# bench-periods       the bench built and run by the sign-off command at other
#                     core_clk periods, from a design description whose clocks
#                     and bench define give that period; every run passes with
#                     the same cycle counts and a rate that scales with the period
# bench-period-faults runs without +period_ns, with one that differs from the
#                     built-in period and with periods out of range must fail
# bench-settings-broken
#                     a copy of the RTL that latches the frame settings when
#                     the TUSER beat is taken at the pins must fail both
#                     padding cases (in the gaps and stalls runs)
# bench-sim           every run but the random start in the four-state
#                     simulator, on the RTL as released (the random start asks
#                     for Verilator's own plusargs)

.PHONY: bench-checks bench-periods bench-periods-selftest bench-period-faults bench-settings-broken bench-sim

BENCH_DIR = build/bench_checks
BENCH_PERIOD_NS := $(shell jq -r '.bench.defines.BENCH_PERIOD_NS' design.json)
BENCH_PERIODS ?= 6.0 $(BENCH_PERIOD_NS) 10.0
BENCH_CORES ?= 4
BENCH_TESTS = $(shell jq -r '.bench.plusargs[] | split(" ")[0] | sub("^\\+test="; "")' design.json)

bench-checks: bench-periods bench-periods-selftest bench-period-faults bench-settings-broken bench-sim
	@$(MAKE) --no-print-directory bench-settings-broken BENCH_BROKEN_SOURCE=build/eco
	@$(MAKE) --no-print-directory bench-settings-broken BENCH_BROKEN_SOURCE=build/eco BENCH_BROKEN=keep_holes_at_pins \
	    BENCH_BROKEN_RUNS=gaps

# A design description and a configuration for one period: both clocks and
# the bench's define follow it. The configuration is revision A's with that
# description: $(call bench_design,PERIOD,MORE JQ,FOLDER[,DESCRIPTION])
bench_design = jq --argjson p $(1) '.clocks[0].period_ns = $$p | .clocks[0].target_ns = $$p \
    | .clocks[1].period_ns = 2 * $$p | .clocks[1].target_ns = 2 * $$p \
    | .bench.defines.BENCH_PERIOD_NS = ($$p | tostring) $(2)' $(or $(4),design.json) > $(3)/design.json && \
    sed -e "s|^design = .*|design = \"$(3)/design.json\"|" -e '/^include/a name = "$(DESIGN_NAME)_bench"' \
        signoff/$(DESIGN_NAME).toml > $(3)/bench.toml

bench-periods:
	@status=0; \
	for period in $(BENCH_PERIODS); do \
	    dir=$(BENCH_DIR)/period_$$period; rm -rf $$dir; mkdir -p $$dir; \
	    $(call bench_design,$$period,,$$dir) || exit 1; \
	    echo "bench-periods: $$period ns"; \
	    signoff run $$dir/bench.toml -j $(BENCH_CORES) --only design,bench --out $$dir/signoff > $$dir/signoff.log 2>&1 \
	        || { tail -n 20 $$dir/signoff.log; status=1; }; \
	done; \
	python3 scripts/compare_bench_periods.py --reference $(BENCH_PERIOD_NS) \
	    $(foreach period,$(BENCH_PERIODS),$(period)=$(BENCH_DIR)/period_$(period)/signoff) || status=1; \
	exit $$status

# The comparison must fail when a period's runs are another's
bench-periods-selftest:
	@if python3 scripts/compare_bench_periods.py --reference $(BENCH_PERIOD_NS) \
	        $(BENCH_PERIOD_NS)=$(BENCH_DIR)/period_$(BENCH_PERIOD_NS)/signoff \
	        $(word 1,$(BENCH_PERIODS))=$(BENCH_DIR)/period_$(BENCH_PERIOD_NS)/signoff > $(BENCH_DIR)/selftest.log 2>&1; \
	then echo "bench-periods-selftest: the comparison passed runs that do not scale"; exit 1; \
	else grep -m 1 'does not scale' $(BENCH_DIR)/selftest.log \
	    || { cat $(BENCH_DIR)/selftest.log; echo "bench-periods-selftest: failed for another reason"; exit 1; }; \
	    echo "bench-periods-selftest: the comparison failed as expected"; fi

# Each fault must end with BENCH FAIL and its message: the bench built by
# sign-off for the design's period, and the four-state simulator, which
# builds without the define and takes the period at run time. A fault is
# NAME:PLUSARGS:MESSAGE, with ~ for a space in the message.
BENCH_BUILT = $(BENCH_DIR)/period_$(BENCH_PERIOD_NS)/signoff/bench/obj/bench
BENCH_FAULTS = none::no~+period_ns other:+period_ns=6.0:differs~from~the \
    short:+period_ns=3.0:is~outside~the~bench long:+period_ns=60:is~outside~the~bench
BENCH_SIM_FAULTS = none::no~+period_ns long:+period_ns=60:is~outside~the~bench

bench_fault = name=$$(echo "$(1)" | cut -d: -f1); args=$$(echo "$(1)" | cut -d: -f2); \
    expect=$$(echo "$(1)" | cut -d: -f3- | tr '~' ' '); log=$(BENCH_DIR)/faults/$(2)_$$name.log; \
    $(3); \
    if grep -q '^BENCH PASS' $$log || ! grep -q "^BENCH FAIL .*$$expect" $$log; then \
        echo "bench-period-faults: $(2) $$name did not fail with '$$expect' (see $$log)"; failed=$$((failed + 1)); \
    else echo "bench-period-faults: $(2) $$name failed as expected: $$(grep -m 1 '^BENCH FAIL' $$log)"; fi

bench-period-faults:
	@test -x $(BENCH_BUILT) || { echo "bench-period-faults: no $(BENCH_BUILT), run make bench-periods first"; exit 1; }
	@mkdir -p $(BENCH_DIR)/faults; failed=0; \
	$(foreach fault,$(BENCH_FAULTS),$(call bench_fault,$(fault),built,$(BENCH_BUILT) +verilator+seed+1 +test=workload \
	    $$args > $$log 2>&1);) \
	$(foreach fault,$(BENCH_SIM_FAULTS),$(call bench_fault,$(fault),simulator,$(SIM_NETLIST) muslin_dru_tb $$log \
	    $(RTL_FILES) $(POWER_PROBE_BENCH) +test=workload $$args > /dev/null 2>&1);) \
	test $$failed -eq 0

# The two padding cases on a copy of the RTL whose frame settings are latched
# as the TUSER beat is taken at the pins, as the released bench assumed:
# frame 1 of the gaps run (settings written in the padding) and frame 1 of
# the stalls run (released in the padding) must both show wrong pixels.
# BENCH_BROKEN_SOURCE=build/eco runs them on the patched design of revisions
# A1 and B1, where both frames also take KEEP_HOLES, and
# BENCH_BROKEN=keep_holes_at_pins there latches KEEP_HOLES alone at the pins,
# which frame 1 of the gaps run must show.
BENCH_BROKEN_SOURCE ?=
BENCH_BROKEN ?= latch_at_pins
BENCH_BROKEN_RUNS ?= gaps stalls
BENCH_BROKEN_DIR = $(BENCH_DIR)/$(BENCH_BROKEN)$(if $(BENCH_BROKEN_SOURCE),_eco)
comma := ,

bench-settings-broken: $(if $(BENCH_BROKEN_SOURCE),eco-sources)
	@rm -rf $(BENCH_BROKEN_DIR) && mkdir -p $(BENCH_BROKEN_DIR)
	@cp -r $(if $(BENCH_BROKEN_SOURCE),$(BENCH_BROKEN_SOURCE)/)rtl $(BENCH_BROKEN_DIR)/
	@patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(BENCH_BROKEN_DIR) -i $(CURDIR)/tests/bench/$(BENCH_BROKEN).patch \
	    > $(BENCH_BROKEN_DIR)/patch.log 2>&1 || { cat $(BENCH_BROKEN_DIR)/patch.log; exit 1; }
	@$(call bench_design,$(BENCH_PERIOD_NS),| .files |= map(sub("^(build/eco/)?rtl/"; "$(BENCH_BROKEN_DIR)/rtl/")) \
	    | .bench.plusargs = [$(subst $(eval) ,$(comma),$(foreach run,$(BENCH_BROKEN_RUNS),"+test=$(run)"))],$(BENCH_BROKEN_DIR),$(if $(BENCH_BROKEN_SOURCE),$(BENCH_BROKEN_SOURCE)/design.json))
	@if signoff run $(BENCH_BROKEN_DIR)/bench.toml -j $(BENCH_CORES) --only bench --out $(BENCH_BROKEN_DIR)/signoff \
	        > $(BENCH_BROKEN_DIR)/signoff.log 2>&1; then \
	    echo "bench-settings-broken: the padding cases passed $(BENCH_BROKEN)"; exit 1; fi
	@for run in $(BENCH_BROKEN_RUNS); do \
	    log=$$(ls $(BENCH_BROKEN_DIR)/signoff/bench/run.test=$$run.log | head -n 1); \
	    grep -q "ERROR frame 1 output row .* wrong pixels" $$log \
	        || { echo "bench-settings-broken: no wrong pixels in frame 1 of the $$run run (see $$log)"; exit 1; }; \
	    echo "bench-settings-broken: $(BENCH_BROKEN)$(if $(BENCH_BROKEN_SOURCE), on the patched design): $$run run, frame 1 fails: $$(grep -m 1 "ERROR frame 1 output row" $$log)"; \
	done

# Four-state runs of a bench, a log each in FOLDER; the random start asks for
# Verilator's own plusargs, so it is left out.
# $(call bench_sim_all,LABEL,FOLDER,TESTS,SOURCES)
bench_sim_all = mkdir -p $(2); status=0; \
    for test in $(filter-out random_start,$(3)); do \
        log=$(2)/$$test.log; \
        start=$$(date +%s.%N); \
        if $(SIM_NETLIST) muslin_dru_tb $$log $(4) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > /dev/null \
               && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
        then verdict=pass; else verdict=FAIL; status=1; fi; \
        seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
        printf "$(1): %-18s %s in the simulator in %5.1f s\n" $$test $$verdict $$seconds; \
        [ $$verdict = pass ] || { grep -m 5 'ERROR\|BENCH FAIL\|rror' $$log; echo "$(1): see $$log"; }; \
    done; \
    exit $$status

# Four-state runs on the RTL as released
bench-sim:
	@$(call bench_sim_all,bench-sim,$(BENCH_DIR)/sim,$(BENCH_TESTS),$(RTL_FILES) $(POWER_PROBE_BENCH))
