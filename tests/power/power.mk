# Power analysis: tables of a sign-off run and macro access counts of the workload

.PHONY: power-slack power-tables power-probe

# Tables of a sign-off run and its routed layout, by default the last of each
POWER_DIR = build/power_analysis
POWER_SIGNOFF ?= build/signoff/$(DESIGN_NAME)
POWER_LAYOUT ?= $(BUILD_DIR)/final

# Slack comes from the platform's slow Liberty, which sign-off times with.
power-slack: NUM_THREADS = 4
power-slack:
	@mkdir -p $(POWER_DIR)
	@CORNERS=slow SLOW_LIBS="$(VIEW_SLOW_LIBS)" SLACK_ODB=$(POWER_LAYOUT)/$(DESIGN_NAME).odb \
	 SLACK_SPEF=$(POWER_LAYOUT)/$(DESIGN_NAME)_slow.spef SLACK_TSV=$(POWER_DIR)/slack_slow.tsv \
	 timeout 1200 $(PNR) $(FLOW)/power_slack.tcl > $(POWER_DIR)/power_slack.log 2>&1 \
	    || { tail -n 20 $(POWER_DIR)/power_slack.log; echo "power-slack: failed"; exit 1; }
	@grep '^power_slack:' $(POWER_DIR)/power_slack.log

power-tables: power-slack
	@python3 scripts/power_breakdown.py $(POWER_SIGNOFF) $(POWER_LAYOUT)/$(DESIGN_NAME).def \
	    --slack $(POWER_DIR)/slack_slow.tsv > $(POWER_DIR)/tables.rst
	@echo "power-tables: $(POWER_DIR)/tables.rst"

# Macro access counts of the workload run, from the RTL with a bound probe.
# POWER_PROBE_REV=COMMIT counts that commit's RTL, testbench and model
# instead of the work tree's (release 1.0 is 13377e6).
POWER_PROBE_DIR = build/power_probe
POWER_PROBE_THREADS = 4
POWER_PROBE_RUN = +verilator+seed+1 +test=workload +period_ns=$(BENCH_PERIOD_NS)
POWER_PROBE_REV ?=
POWER_PROBE_SOURCE = $(if $(POWER_PROBE_REV),$(POWER_PROBE_DIR)/source,.)

# Verilator builds of the RTL, here and in the unit tests: the same options
# as sign-off's bench, with the kit's SRAM models and a model of the clock
# gate cell, since the kit's cell models do not build in Verilator.
RTL_VERILATOR_OPTIONS = --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique
RTL_VERILATOR_MODELS = $(foreach m,$(MACROS),$(KIT_DIR)/sg13g2_sram/verilog/$(m).v) \
    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
    tests/power/clock_gate_cell.sv

POWER_PROBE_OPTIONS = $(RTL_VERILATOR_OPTIONS) -DBENCH_PERIOD_NS=$(BENCH_PERIOD_NS) \
    --cc --main --exe --prefix Vbench --top-module muslin_dru_tb -o bench \
    --output-groups 4 --output-split-cfuncs 1000 \
    -I$(POWER_PROBE_SOURCE)/model -I$(POWER_PROBE_SOURCE)/tb -I$(POWER_PROBE_SOURCE)/rtl -I$(POWER_PROBE_SOURCE)
POWER_PROBE_MODELS = $(RTL_VERILATOR_MODELS)
POWER_PROBE_BENCH = model/dru_model_pkg.sv tb/dru_tb_pkg.sv tb/muslin_dru_tb.sv

power-probe:
	@rm -rf $(POWER_PROBE_DIR) && mkdir -p $(POWER_PROBE_DIR)
	@if [ -n "$(POWER_PROBE_REV)" ]; then \
	    mkdir -p $(POWER_PROBE_SOURCE) && git archive $(POWER_PROBE_REV) rtl tb model | tar -x -C $(POWER_PROBE_SOURCE) \
	    || { echo "power-probe: cannot take the sources of $(POWER_PROBE_REV)"; exit 1; }; \
	fi
	@echo "power-probe: RTL of $(or $(POWER_PROBE_REV),the work tree), building in $(POWER_PROBE_DIR)"
	@files="$$(grep -v '^ *#' $(POWER_PROBE_SOURCE)/$(RTL_FILE_LIST) | sed 's|^|$(POWER_PROBE_SOURCE)/|')"; \
	$(SIM_VERILATOR) $(POWER_PROBE_OPTIONS) --Mdir $(POWER_PROBE_DIR)/obj $(POWER_PROBE_MODELS) $$files \
	    $(addprefix $(POWER_PROBE_SOURCE)/,$(POWER_PROBE_BENCH)) tests/power/probe.sv \
	    > $(POWER_PROBE_DIR)/build.log 2>&1 || { tail -n 20 $(POWER_PROBE_DIR)/build.log; exit 1; }
	@$(MAKE) -s -C $(POWER_PROBE_DIR)/obj -f Vbench.mk -j $(POWER_PROBE_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 \
	    > $(POWER_PROBE_DIR)/compile.log 2>&1 || { tail -n 20 $(POWER_PROBE_DIR)/compile.log; exit 1; }
	@echo "power-probe: running $(POWER_PROBE_RUN)"
	@$(POWER_PROBE_DIR)/obj/bench $(POWER_PROBE_RUN) > $(POWER_PROBE_DIR)/run.log 2>&1 \
	    || { tail -n 20 $(POWER_PROBE_DIR)/run.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_PROBE_DIR)/run.log \
	    || { tail -n 20 $(POWER_PROBE_DIR)/run.log; echo "power-probe: the bench did not pass"; exit 1; }
	@grep '^power-probe' $(POWER_PROBE_DIR)/run.log | tee $(POWER_PROBE_DIR)/counts.txt
