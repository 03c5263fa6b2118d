# Latency runs: the locked testbench with the runs gaps and stalls
#
# The runs gaps and stalls hold every output row to the latency limit under
# input gaps, line blanking and output stalls, with the strict allowance
# (Muslin-DRU specification, section Latency and throughput). They live in a
# patch on the locked testbench, since the locked copy is the sign-off
# command's bench, and run here through the sign-off command's design and
# bench checks, on a copy of each level's configuration whose design
# description names the patched testbench. Revision B and the square
# derivative share revision A's RTL and bench, and revision B1 revision A1's.
#
# latency/tb.patch       the two runs, the strict allowance, and the start of
#                        a row that waited in the input buffer taken from
#                        TREADY rising, on the locked testbench
# latency/eco_tb.patch   CTRL.KEEP_HOLES for revisions A1 and B1, on that
# rows8/tb.patch         the eight-row derivative's window, on that
#
# latency-bench          every run of the patched testbench at the four
#                        benches (A, the speed grade, the eight-row
#                        derivative, A1), with the worst latency of each run
# latency-fault          a copy of the RTL whose input lead is never held
#                        (LEAD_LIMIT of 8,191) must fail the stalls run on
#                        row latency

.PHONY: latency-sources latency-bench latency-fault $(addprefix latency-bench-,a fast rows8 eco)

LATENCY_DIR = build/latency
LATENCY_RUNS = "+test=gaps", "+test=stalls"
LATENCY_CORES ?= 4

# Patched copies. A copy is made afresh when its patch or its source
# changes. With --fuzz=0 a hunk whose context no longer matches exactly fails
# the build. $(call latency_copy,ROOT,SOURCE FOLDER,PATCH,SOURCE FILES)
define latency_copy
$(1)/tb/.patched: $(3) $(4)
	@rm -rf $(1)/tb && mkdir -p $(1)/tb
	@cp -p $(2)/*.sv $(1)/tb/
	@patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(1) -i $(CURDIR)/$(3) > $(1)/tb.patch.log 2>&1 \
	    || { cat $(1)/tb.patch.log; echo "latency: $(3) does not apply to $(2)/"; exit 1; }
	@touch $$@
	@echo "latency: $(1)/tb patched"
endef

$(eval $(call latency_copy,$(LATENCY_DIR),tb,latency/tb.patch,$(wildcard tb/*.sv)))
$(eval $(call latency_copy,$(LATENCY_DIR)/eco,$(LATENCY_DIR)/tb,latency/eco_tb.patch,$(LATENCY_DIR)/tb/.patched))
$(eval $(call latency_copy,$(LATENCY_DIR)/rows8,$(LATENCY_DIR)/tb,rows8/tb.patch,$(LATENCY_DIR)/tb/.patched))

latency-sources: $(LATENCY_DIR)/tb/.patched $(LATENCY_DIR)/eco/tb/.patched $(LATENCY_DIR)/rows8/tb/.patched

# A level's design description with the patched testbench and the two runs
# ahead of the random start, and its configuration naming that description.
# Each testbench file (tb/, build/eco/tb/, build/rows8/tb/) is replaced by
# its patched copy; the description must then name no unpatched one.
# $(call latency_design,FOLDER,DESCRIPTION,CONFIGURATION)
LATENCY_JQ = .bench.files |= map(if test("(^|/)tb/[^/]+$$") then "$(LATENCY_DIR)/" + sub("^build/"; "") else . end) \
    | .bench.plusargs |= (map(select(startswith("+test=random_start") | not)) + [$(LATENCY_RUNS)] \
                          + map(select(startswith("+test=random_start"))))
latency_design = mkdir -p $(LATENCY_DIR)/$(1) && \
    jq '$(LATENCY_JQ)' $(2) > $(LATENCY_DIR)/$(1)/design.json && \
    jq -e '([.bench.files[] | select(test("(^|/)tb/") and (startswith("$(LATENCY_DIR)/") | not))] | length == 0) \
           and (.bench.plusargs | index("+test=gaps") != null and index("+test=stalls") != null)' \
        $(LATENCY_DIR)/$(1)/design.json > /dev/null \
        || { echo "latency: $(LATENCY_DIR)/$(1)/design.json does not name the patched bench and both runs"; exit 1; } && \
    sed "s|^design = .*|design = \"$(LATENCY_DIR)/$(1)/design.json\"|" $(3) > $(LATENCY_DIR)/$(1)/$(notdir $(3)) && \
    grep -q '^design = "$(LATENCY_DIR)/$(1)/design.json"' $(LATENCY_DIR)/$(1)/$(notdir $(3)) \
        || { echo "latency: $(3) names no design description"; exit 1; }

# The level's runs through the sign-off command's design and bench checks,
# then each run's worst output-row latency less its allowance.
# $(call latency_run,FOLDER,DESCRIPTION,CONFIGURATION)
latency_run = $(call latency_design,$(1),$(2),$(3)) && \
    status=0; signoff run $(LATENCY_DIR)/$(1)/$(notdir $(3)) -j $(LATENCY_CORES) --only design,bench \
        --out $(LATENCY_DIR)/$(1)/signoff > $(LATENCY_DIR)/$(1)/signoff.log 2>&1 || status=$$?; \
    grep '^\(PASS\|FAIL\|SIGNOFF\)\|^ *fail' $(LATENCY_DIR)/$(1)/signoff.log | sed 's/^/latency $(1): /'; \
    for log in $(LATENCY_DIR)/$(1)/signoff/bench/run.*.log; do \
        run=$$(basename $$log .log | sed 's/^run\.//; s/,.*//'); \
        worst=$$(sed -n 's/.*worst output row latency less slack: \([0-9]*\) cycles.*/\1/p' $$log | sort -n | tail -n 1); \
        printf "latency $(1): %-22s worst %s cycles\n" $$run "$${worst:-not reported}"; \
    done; \
    [ $$status -eq 0 ] || { echo "latency: the runs at $(1) failed (see $(LATENCY_DIR)/$(1)/signoff.log)"; exit 1; }

latency-bench-a: $(LATENCY_DIR)/tb/.patched
	@$(call latency_run,a,design.json,signoff/$(DESIGN_NAME).toml)

latency-bench-fast: $(LATENCY_DIR)/tb/.patched
	@$(call latency_run,fast,designs/$(DESIGN_NAME)_fast.json,signoff/$(DESIGN_NAME)_fast.toml)

latency-bench-rows8: $(LATENCY_DIR)/rows8/tb/.patched rows8-sources
	@$(call latency_run,rows8,designs/$(DESIGN_NAME)_rows8.json,signoff/$(DESIGN_NAME)_rows8.toml)

latency-bench-eco: $(LATENCY_DIR)/eco/tb/.patched eco-sources
	@$(call latency_run,eco,build/eco/design.json,signoff/$(DESIGN_NAME)_reva1.toml)

latency-bench: latency-bench-a latency-bench-fast latency-bench-rows8 latency-bench-eco latency-fault

# The stalls run on a copy of the RTL whose input lead is never held must
# fail on an output row's latency.
LATENCY_FAULT_DIR = $(LATENCY_DIR)/fault
LATENCY_FAULT_SED = s/localparam int LEAD_LIMIT = .*;/localparam int LEAD_LIMIT = 8191;/

latency-fault: $(LATENCY_DIR)/tb/.patched
	@rm -rf $(LATENCY_FAULT_DIR) && mkdir -p $(LATENCY_FAULT_DIR)
	@cp -r rtl $(LATENCY_FAULT_DIR)/
	@sed -i '$(LATENCY_FAULT_SED)' $(LATENCY_FAULT_DIR)/rtl/dru_window_ctrl.sv
	@! cmp -s rtl/dru_window_ctrl.sv $(LATENCY_FAULT_DIR)/rtl/dru_window_ctrl.sv \
	    || { echo "latency-fault: the fault changed nothing"; exit 1; }
	@jq '$(LATENCY_JQ) | .files |= map(sub("^rtl/"; "$(LATENCY_FAULT_DIR)/rtl/")) | .bench.plusargs = ["+test=stalls"]' \
	    design.json > $(LATENCY_FAULT_DIR)/design.json
	@sed -e "s|^design = .*|design = \"$(LATENCY_FAULT_DIR)/design.json\"|" signoff/$(DESIGN_NAME).toml \
	    > $(LATENCY_FAULT_DIR)/$(DESIGN_NAME).toml
	@if signoff run $(LATENCY_FAULT_DIR)/$(DESIGN_NAME).toml -j $(LATENCY_CORES) --only bench \
	        --out $(LATENCY_FAULT_DIR)/signoff > $(LATENCY_FAULT_DIR)/signoff.log 2>&1; then \
	    echo "latency-fault: the stalls run passed an unbounded input lead"; exit 1; fi
	@log=$(LATENCY_FAULT_DIR)/signoff/bench/run.test=stalls.log; \
	grep -q "ERROR frame [0-9]* output row [0-9]* took [0-9]* cycles, limit" $$log \
	    || { echo "latency-fault: the stalls run failed, but not on an output row's latency (see $$log)"; exit 1; }; \
	echo "latency-fault: an unbounded input lead fails the stalls run: $$(grep -m 1 'output row [0-9]* took' $$log)"
