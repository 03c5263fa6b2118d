# Differential unit tests of the power release's units against release 1.0

.PHONY: unit-diff unit-diff-selftest units-release

UNITS_DIR = build/units
UNITS_RELEASE = 13377e6
UNITS_SEEDS ?= 1 2 3 4
UNITS_THREADS = 4
UNITS_TESTS = row_buffer disparity forward_shift

# Units of each test that changed since the release, and the unchanged RTL beside them
UNITS_row_buffer = dru_row_buffer
UNITS_disparity = dru_disparity
UNITS_forward_shift = dru_forward_shift dru_line_drain
UNITS_CHANGED = $(UNITS_row_buffer) $(UNITS_disparity) $(UNITS_forward_shift)
UNITS_SHARED_row_buffer = rtl/dru_sram_1p.sv rtl/dru_clock_gate.sv
UNITS_SHARED_disparity = rtl/dru_sram_1p.sv rtl/dru_clock_gate.sv
UNITS_SHARED_forward_shift = rtl/dru_sram_2p.sv rtl/dru_clock_gate.sv

# The RTL's Verilator options and models of tests/power/power.mk
UNITS_OPTIONS = $(RTL_VERILATOR_OPTIONS) --binary -j $(UNITS_THREADS) --prefix Vbench -o bench
UNITS_MODELS = $(RTL_VERILATOR_MODELS)

# Registers and macros start at random values, so the tests see the resets work.
UNITS_PLUSARGS = +verilator+rand+reset+2

# $(call units_build,TEST,FOLDER,CURRENT RTL,OPTIONS)
units_build = mkdir -p $(2) && \
    $(SIM_VERILATOR) $(UNITS_OPTIONS) $(4) --top-module $(1)_diff --Mdir $(2)/obj $(UNITS_MODELS) \
        $(UNITS_SHARED_$(1)) $(foreach u,$(UNITS_$(1)),$(UNITS_DIR)/release_1_0/$(u)_1_0.sv) $(3) \
        tests/units/$(1)_diff.sv > $(2)/build.log 2>&1 \
    || { tail -n 20 $(2)/build.log; echo "unit-diff: $(1)_diff does not build, see $(2)/build.log"; exit 1; }

# $(call units_run,TEST,FOLDER), in a loop over $$seed
units_run = $(2)/obj/bench +seed=$$seed +verilator+seed+$$seed $(UNITS_PLUSARGS) > $(2)/seed_$$seed.log 2>&1

# Both releases share the wrappers and the clock gate of the work tree, which
# must therefore be the release's own.
UNITS_SHARED = $(sort $(UNITS_SHARED_row_buffer) $(UNITS_SHARED_disparity) $(UNITS_SHARED_forward_shift))

units-release:
	@git diff --quiet $(UNITS_RELEASE) -- $(UNITS_SHARED) \
	    || { echo "unit-diff: $(UNITS_SHARED) differ from $(UNITS_RELEASE)"; exit 1; }
	@mkdir -p $(UNITS_DIR)/release_1_0
	@for unit in $(UNITS_CHANGED); do \
	    file=$(UNITS_DIR)/release_1_0/$${unit}_1_0.sv; \
	    git show $(UNITS_RELEASE):rtl/$$unit.sv | sed "s/^module $$unit/module $${unit}_1_0/" > $$file; \
	    grep -q "^module $${unit}_1_0" $$file || { echo "unit-diff: cannot take $$unit from $(UNITS_RELEASE)"; exit 1; }; \
	done

UNITS_RUNS = $(addprefix unit-diff-,$(UNITS_TESTS))

.PHONY: $(UNITS_RUNS)

unit-diff: $(UNITS_RUNS)

# Each seed must end with a zero exit and the test's PASS line.
$(UNITS_RUNS): unit-diff-%: units-release
	@rm -rf $(UNITS_DIR)/$*
	@$(call units_build,$*,$(UNITS_DIR)/$*,$(foreach u,$(UNITS_$*),rtl/$(u).sv))
	@for seed in $(UNITS_SEEDS); do \
	    log=$(UNITS_DIR)/$*/seed_$$seed.log; \
	    if ! $(call units_run,$*,$(UNITS_DIR)/$*) || ! grep -q '^$*_diff PASS' $$log; then \
	        grep -m 10 'MISMATCH' $$log; grep '^$*_diff seed' $$log; tail -n 3 $$log; \
	        echo "unit-diff: $*_diff failed with seed $$seed, see $$log"; exit 1; \
	    fi; \
	done
	@cat $(UNITS_DIR)/$*/seed_*.log | awk '/^$*_diff PASS/ { cycles += $$5; checks += $$7 } END { \
	    printf "unit-diff: $*_diff passed seeds $(UNITS_SEEDS), %d cycles, %d checks, no mismatch\n", cycles, checks }'

# Broken copies of the current units, each of which a test must fail. They
# are built without assertions, because the units' own assertions stop two
# of them before the tests' comparisons would.
UNITS_BROKEN_DIR = $(UNITS_DIR)/broken

# $(call units_expect_failure,CASE,TEST,CURRENT RTL)
units_expect_failure = folder=$(UNITS_BROKEN_DIR)/$(1); \
    $(call units_build,$(2),$(UNITS_BROKEN_DIR)/$(1),$(3),--no-assert); \
    caught=; \
    for seed in $(UNITS_SEEDS); do \
        log=$$folder/seed_$$seed.log; \
        if ! $(call units_run,$(2),$$folder) && grep -q '^$(2)_diff FAIL' $$log \
            && grep -q '^$(2)_diff seed.* [1-9][0-9]* mismatches$$' $$log; then \
            caught=$$seed; break; \
        fi; \
    done; \
    if [ -n "$$caught" ]; then \
        count=$$(sed -n 's/^$(2)_diff seed.* \([0-9]*\) mismatches$$/\1/p' $$log); \
        echo "unit-diff-selftest: $(1) caught by $(2)_diff with seed $$caught ($$count mismatches)"; \
        passed=$$((passed + 1)); \
    else \
        echo "unit-diff-selftest: $(2)_diff passed the broken copy $(1), see $$folder"; \
        failed=$$((failed + 1)); \
    fi

# $(call units_break,CASE,UNIT,SED SCRIPT)
UNITS_COMMA := ,
units_break = mkdir -p $(UNITS_BROKEN_DIR)/$(1) && sed $(3) rtl/$(2).sv > $(UNITS_BROKEN_DIR)/$(1)/$(2).sv && \
    if cmp -s rtl/$(2).sv $(UNITS_BROKEN_DIR)/$(1)/$(2).sv; then \
        echo "unit-diff-selftest: the edit for $(1) no longer applies to rtl/$(2).sv"; exit 1; \
    fi

unit-diff-selftest: units-release
	@rm -rf $(UNITS_BROKEN_DIR)
	@$(call units_break,row_buffer_held_write,dru_row_buffer, \
	    '/end else if (write_enable && write_slot == held_slot) begin/$(UNITS_COMMA)+1d')
	@$(call units_break,disparity_held_access,dru_disparity,'s/^\( *\)if (tbl_enable)$$/\1if (0)/')
	@$(call units_break,forward_shift_priority,dru_forward_shift, \
	    -e 's/hit_past0 ? past_word\[0\]/hit_pastX ? past_word[X]/' \
	    -e 's/hit_past1 ? past_word\[1\]/hit_past0 ? past_word[0]/' \
	    -e 's/hit_pastX ? past_word\[X\]/hit_past1 ? past_word[1]/')
	@$(call units_break,forward_shift_handover,dru_forward_shift, \
	    's/write_dirty   <= wins || (write_dirty && !write_store);/write_dirty   <= wins;/')
	@passed=0; failed=0; \
	$(call units_expect_failure,row_buffer_held_write,row_buffer, \
	    $(UNITS_BROKEN_DIR)/row_buffer_held_write/dru_row_buffer.sv); \
	$(call units_expect_failure,disparity_held_access,disparity, \
	    $(UNITS_BROKEN_DIR)/disparity_held_access/dru_disparity.sv); \
	$(call units_expect_failure,forward_shift_priority,forward_shift, \
	    $(UNITS_BROKEN_DIR)/forward_shift_priority/dru_forward_shift.sv rtl/dru_line_drain.sv); \
	$(call units_expect_failure,forward_shift_handover,forward_shift, \
	    $(UNITS_BROKEN_DIR)/forward_shift_handover/dru_forward_shift.sv rtl/dru_line_drain.sv); \
	echo "unit-diff-selftest: $$passed of $$((passed + failed)) broken copies caught"; \
	[ $$failed -eq 0 ]
