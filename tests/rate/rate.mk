# Sustained rate: three frames back to back at one beat a cycle with the
# output always ready (tests/rate/rate_tb.sv). A run passes when
# s_axis_tready never falls once the stream runs, m_axis_tvalid never falls
# from the first output beat to the last, and consecutive frames are taken and
# leave 786,432 cycles apart.
#
# rate-check           revision A's RTL at its period and at the speed
#                      grade's, the eight-row derivative and the patched
#                      RTL of revisions A1 and B1 (revision B and the square
#                      derivative run revision A's RTL)
# rate-check-selftest  a copy of the RTL whose input lead limit is 5,120
#                      pixels, below the 5,396 that the lead reaches at the
#                      full rate, must fail on s_axis_tready

.PHONY: rate-check rate-check-selftest $(addprefix rate-check-,a fast rows8 a1)

RATE_DIR = build/rate
RATE_CORES ?= 4
RATE_OPTIONS = $(RTL_VERILATOR_OPTIONS) --binary -j $(RATE_CORES) --prefix Vrate --top-module rate_tb -o rate
RATE_PLUSARGS = +verilator+seed+1 +verilator+rand+reset+2

# $(call rate_run,NAME,RTL FILES,MODEL AND TESTBENCH PACKAGES,DEFINES,EXPECTED FAILURE)
# With no expected failure the run must pass; with one, it must fail with
# that message.
rate_run = rm -rf $(RATE_DIR)/$(1) && mkdir -p $(RATE_DIR)/$(1) && \
    $(SIM_VERILATOR) $(RATE_OPTIONS) $(4) --Mdir $(RATE_DIR)/$(1)/obj $(RTL_VERILATOR_MODELS) $(2) $(3) \
        tests/rate/rate_tb.sv > $(RATE_DIR)/$(1)/build.log 2>&1 \
        || { tail -n 20 $(RATE_DIR)/$(1)/build.log; echo "rate $(1): the bench does not build"; exit 1; }; \
    log=$(RATE_DIR)/$(1)/run.log; status=0; \
    $(RATE_DIR)/$(1)/obj/rate $(RATE_PLUSARGS) > $$log 2>&1 || status=$$?; \
    grep '^RATE' $$log | sed 's/^/rate $(1): /'; \
    if [ -z "$(5)" ]; then \
        [ $$status -eq 0 ] && grep -q '^RATE PASS' $$log && ! grep -q '^RATE FAIL' $$log \
            || { echo "rate $(1): FAIL (exit $$status, see $$log)"; exit 1; }; \
    else \
        [ $$status -ne 0 ] && ! grep -q '^RATE PASS' $$log && grep -q '^RATE FAIL .*$(5)' $$log \
            || { echo "rate $(1): the run did not fail with '$(5)' (exit $$status, see $$log)"; exit 1; }; \
        echo "rate $(1): failed as expected"; \
    fi

RATE_BENCH_A = model/dru_model_pkg.sv tb/dru_tb_pkg.sv
RATE_FAST_PERIOD_NS = $(shell jq -r '.clocks[0].period_ns' designs/$(DESIGN_NAME)_fast.json)

rate-check-a:
	@$(call rate_run,a,$(RTL_FILES),$(RATE_BENCH_A),-DRATE_PERIOD_NS=$(BENCH_PERIOD_NS),)

rate-check-fast:
	@$(call rate_run,fast,$(RTL_FILES),$(RATE_BENCH_A),-DRATE_PERIOD_NS=$(RATE_FAST_PERIOD_NS),)

rate-check-rows8: rows8-sources
	@$(call rate_run,rows8,$(RTL_FILES),$(ROWS8_SOURCE_DIR)/model/dru_model_pkg.sv $(ROWS8_SOURCE_DIR)/tb/dru_tb_pkg.sv,\
	    -DDRU_ROWS=8 -DRATE_PERIOD_NS=$(BENCH_PERIOD_NS),)

rate-check-a1: eco-sources
	@$(call rate_run,a1,$(ECO_RTL),$(ECO_DIR)/model/dru_model_pkg.sv $(ECO_DIR)/tb/dru_tb_pkg.sv,\
	    -DRATE_PERIOD_NS=$(BENCH_PERIOD_NS),)

RATE_FAULT_DIR = $(RATE_DIR)/fault_source
RATE_FAULT_SED = s/localparam int LEAD_LIMIT = .*;/localparam int LEAD_LIMIT = 5120;/

rate-check-selftest:
	@rm -rf $(RATE_FAULT_DIR) && mkdir -p $(RATE_FAULT_DIR) && cp -r rtl $(RATE_FAULT_DIR)/
	@sed -i '$(RATE_FAULT_SED)' $(RATE_FAULT_DIR)/rtl/dru_window_ctrl.sv
	@! cmp -s rtl/dru_window_ctrl.sv $(RATE_FAULT_DIR)/rtl/dru_window_ctrl.sv \
	    || { echo "rate-check-selftest: the fault changed nothing"; exit 1; }
	@$(call rate_run,selftest,$(addprefix $(RATE_FAULT_DIR)/,$(RTL_FILES)),$(RATE_BENCH_A),\
	    -DRATE_PERIOD_NS=$(BENCH_PERIOD_NS),s_axis_tready low)

rate-check: rate-check-a rate-check-fast rate-check-rows8 rate-check-a1 rate-check-selftest
