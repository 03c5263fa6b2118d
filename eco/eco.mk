# Revisions A1 and B1: CTRL.KEEP_HOLES on patched copies of the RTL, model and testbench

.PHONY: eco-sources eco-rtl-checks eco-function-checks eco-bench eco-bench-locked eco-bench-sim

ECO_DIR = build/eco
ECO_PARTS = rtl model tb
ECO_CORES ?= 4

# Patched copies of the RTL, model and testbench

$(foreach part,$(ECO_PARTS),$(eval $(call patched_copy,eco,$(ECO_DIR),$(part))))

# The design's description names the patched copies and adds the runs of the new bit.
# Runs are separated by commas, since a run may have several plusargs.
ECO_RUNS = +test=keep_holes,+test=keep_holes_resets
ECO_PATCHED = def patched: if test("^(rtl|model|tb)/") then $$dir + "/" + . else . end;
ECO_DESIGN = .files |= map(patched) | .model |= patched | .bench.files |= map(patched) \
    | .bench.plusargs += ($$runs | split(","))

$(ECO_DIR)/design.json: design.json eco/eco.mk $(foreach part,$(ECO_PARTS),$(ECO_DIR)/$(part)/.patched)
	@jq --arg dir $(ECO_DIR) --arg runs '$(ECO_RUNS)' '$(ECO_PATCHED) $(ECO_DESIGN)' design.json > $@.new
	@mv $@.new $@
	@echo "eco: $@"

eco-sources: $(ECO_DIR)/design.json

# Sign-off of the patched design
eco-rtl-checks: eco-sources
	signoff run signoff/$(DESIGN_NAME)_reva1.toml -j $(ECO_CORES) --only design,bench --out $(ECO_DIR)/signoff_rtl

eco-function-checks: eco-sources
	signoff run signoff/$(DESIGN_NAME)_reva1.toml -j $(ECO_CORES) --only design,bench,coverage,mutants \
	    --out $(ECO_DIR)/signoff_function

# Bench runs outside sign-off
# eco-bench runs the patched bench in Verilator, ECO_TESTS naming the runs,
# and eco-bench-locked runs the unpatched bench and model on the patched RTL,
# whose tables run fails on the read-back of CTRL bit 2, which only the
# patched design has.
# eco-bench-sim runs the patched bench in the simulator, four-state, which
# builds it without BENCH_PERIOD_NS, so that it takes the period at run time.
comma := ,
ECO_TESTS ?= $(BENCH_TESTS) $(patsubst +test=%,%,$(subst $(comma), ,$(ECO_RUNS)))
ECO_RTL = $(addprefix $(ECO_DIR)/,$(shell grep -v '^ *\#' $(RTL_FILE_LIST)))
ECO_VERILATOR_OPTIONS = $(RTL_VERILATOR_OPTIONS) -DBENCH_PERIOD_NS=$(BENCH_PERIOD_NS) \
    --cc --main --exe --prefix Vbench --top-module muslin_dru_tb -o bench \
    --output-groups 4 --output-split-cfuncs 1000

# Plusargs of a run as design.json gives them; sign-off adds the first seed and the period itself.
eco_plusargs = +test=$$test $$(case $$test in random_start) echo "+seed=10 +verilator+rand+reset+2 +verilator+seed+10";; \
    *) echo "+verilator+seed+1";; esac) +period_ns=$(BENCH_PERIOD_NS)

# $(call eco_verilate,FOLDER,BENCH FILES)
eco_verilate = mkdir -p $(1) && \
    $(SIM_VERILATOR) $(ECO_VERILATOR_OPTIONS) --Mdir $(1)/obj $(RTL_VERILATOR_MODELS) $(ECO_RTL) $(2) \
        > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; echo "eco: $(1) does not build"; exit 1; }; \
    $(MAKE) -s -C $(1)/obj -f Vbench.mk -j $(ECO_CORES) OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/compile.log 2>&1 \
        || { tail -n 20 $(1)/compile.log; echo "eco: $(1) does not compile"; exit 1; }

# A run passes as in sign-off: a zero exit, BENCH PASS and no BENCH FAIL.
# $(call eco_run_all,FOLDER,COMMAND)
eco_run_all = status=0; \
    for test in $(ECO_TESTS); do \
        log=$(1)/$$test.log; \
        start=$$(date +%s.%N); \
        if $(2) $(eco_plusargs) > $$log 2>&1 && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; \
        then verdict=pass; else verdict=FAIL; status=1; fi; \
        seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
        figure=$$(sed -n 's/^FIGURE mpix_per_s //p' $$log); \
        printf "eco: %-18s %s in %5.1f s%s\n" $$test $$verdict $$seconds "$${figure:+, $$figure Mpix/s}"; \
        [ $$verdict = pass ] || { grep -m 5 'ERROR\|BENCH FAIL\|Error' $$log; echo "eco: see $$log"; }; \
    done; \
    exit $$status

eco-bench: eco-sources
	@$(call eco_verilate,$(ECO_DIR)/bench,$(addprefix $(ECO_DIR)/,$(POWER_PROBE_BENCH)))
	@$(call eco_run_all,$(ECO_DIR)/bench,$(ECO_DIR)/bench/obj/bench)

eco-bench-locked: ECO_TESTS = $(BENCH_TESTS)
eco-bench-locked: eco-sources
	@$(call eco_verilate,$(ECO_DIR)/bench_locked,$(POWER_PROBE_BENCH))
	@$(call eco_run_all,$(ECO_DIR)/bench_locked,$(ECO_DIR)/bench_locked/obj/bench)

# The loop is the bench checks' (tests/bench/bench.mk), which leave out the random start.
eco-bench-sim: eco-sources
	@$(call bench_sim_all,eco,$(ECO_DIR)/sim,$(ECO_TESTS),$(ECO_RTL) $(addprefix $(ECO_DIR)/,$(POWER_PROBE_BENCH)))
