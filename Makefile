# Muslin-DRU implementation flow

NUM_THREADS ?= 8
export NUM_THREADS

include tools/tools.mk
include flow/muslin_dru/config.mk

BUILD_DIR ?= build/muslin_dru
export BUILD_DIR

FLOW := flow/muslin_dru
STAGE := $(FLOW)/run_stage.sh
LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
RTL_FILES = $(shell grep -v '^ *\#' $(RTL_FILE_LIST))
KIT_SETTINGS := $(SLOW_LIBS) $(FAST_LIBS) $(LEFS)

.PHONY: all synth floorplan pdn global_place place cts route eco image checks check-floorplan \
        check-floorplan-selftest equiv ci-flow clean

all: place

# Synthesis
synth:
	@STAGE_INPUTS="$(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILE)" \
	 STAGE_SETTINGS="$(SYNTH) $(KIT_SETTINGS) $(DONT_USE_CELLS)" \
	 SYNTH_NETLIST=$(BUILD_DIR)/synth/$(DESIGN_NAME).v SYNTH_STAGES=$(BUILD_DIR)/synth/stages \
	 SYNTH_LIBS="$(SLOW_LIBS)" \
	 $(STAGE) synth sh -c 'rm -rf $(BUILD_DIR)/synth && mkdir -p $(BUILD_DIR)/synth && $(SYNTH)'

# Floorplan, macros, pins and scan flops
floorplan: synth
	@STAGE_INPUTS="$(BUILD_DIR)/synth/$(DESIGN_NAME).v $(SDC_FILE) $(FLOW)/setup.tcl $(FLOW)/floorplan.tcl \
	               $(FLOW)/macro_place.tcl $(FLOW)/scan_swap.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(DIE_WIDTH_UM) $(CORE_MARGIN_UM) $(MACRO_HALO_UM) \
	                 $(MACRO_CHANNEL_UM) $(MACRO_PAIR_GAP_UM) $(MACRO_REGION_GAP_UM) \
	                 $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SCAN_FLOP)" \
	 $(STAGE) floorplan $(PNR) $(FLOW)/floorplan.tcl

# Power grid
pdn: floorplan
	@STAGE_INPUTS="$(BUILD_DIR)/2_floorplan.def $(SDC_FILE) $(FLOW)/setup.tcl $(FLOW)/pdn.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(TOP_STRAP_WIDTH_UM) $(TOP_STRAP_PITCH_UM) \
	                 $(MACRO_STRAP_WIDTH_UM) $(MACRO_STRAP_PITCH_UM)" \
	 $(STAGE) pdn $(PNR) $(FLOW)/pdn.tcl

# Global placement and scan chains
global_place: pdn
	@STAGE_INPUTS="$(BUILD_DIR)/2_pdn.def $(SDC_FILE) $(FLOW)/setup.tcl $(FLOW)/global_place.tcl \
	               $(FLOW)/scan_stitch.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(PLACE_DENSITY) $(SCAN_CHAINS) $(LOCKUP_LATCH)" \
	 $(STAGE) global_place $(PNR) $(FLOW)/global_place.tcl

# Repair, detailed placement, setup report and picture
place: global_place
	@STAGE_INPUTS="$(BUILD_DIR)/3_global_place.def $(SDC_FILE) $(FLOW)/setup.tcl $(FLOW)/detail_place.tcl \
	               $(FLOW)/utilization.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" \
	 $(STAGE) detail_place $(PNR) $(FLOW)/detail_place.tcl
	@$(MAKE) --no-print-directory image IMAGE_STAGE=3_place
	@cat $(BUILD_DIR)/reports/3_place_worst_slack.txt $(BUILD_DIR)/reports/3_place_wns.txt \
	     $(BUILD_DIR)/reports/3_place_tns.txt $(BUILD_DIR)/reports/utilization.txt

IMAGE_STAGE ?= 3_place
image:
	@STAGE_INPUTS="$(BUILD_DIR)/$(IMAGE_STAGE).def $(FLOW)/image.tcl" STAGE_SETTINGS="$(LEFS)" \
	 IMAGE_DEF=$(BUILD_DIR)/$(IMAGE_STAGE).def IMAGE_PNG=$(BUILD_DIR)/$(IMAGE_STAGE).png QT_QPA_PLATFORM=offscreen \
	 $(STAGE) image_$(IMAGE_STAGE) openroad -threads $(NUM_THREADS) -no_init -no_splash -exit $(FLOW)/image.tcl

# Later stages
cts: place
	@STAGE_INPUTS="$(BUILD_DIR)/3_place.def $(SDC_FILE) $(FLOW)/setup.tcl $(FLOW)/cts.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" $(STAGE) cts $(PNR) $(FLOW)/cts.tcl

route: cts
	@STAGE_INPUTS="$(BUILD_DIR)/4_cts.def $(SDC_FILE) $(FLOW)/setup.tcl $(FLOW)/route.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" $(STAGE) route $(PNR) $(FLOW)/route.tcl

eco: route
	@STAGE_INPUTS="$(BUILD_DIR)/5_route.def $(SDC_FILE) $(FLOW)/setup.tcl $(FLOW)/eco.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" $(STAGE) eco $(PNR) $(FLOW)/eco.tcl

# Checks on the global placement
CHECK_STAGE ?= 3_global_place
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(LEFS) --target $(TARGET_UTILIZATION_PCT) \
                  --tolerance $(UTILIZATION_TOLERANCE_PCT) --channel $(MACRO_CHANNEL_UM) --chains $(SCAN_CHAINS)

checks: global_place
	CHECK_STAGE=$(CHECK_STAGE) $(PNR) $(FLOW)/checks.tcl
	$(FLOORPLAN_CHECK) $(BUILD_DIR)/$(CHECK_STAGE).def

check-floorplan: global_place
	$(FLOORPLAN_CHECK) $(BUILD_DIR)/$(CHECK_STAGE).def

check-floorplan-selftest: global_place
	@for case in tests/cases/*.json; do \
	    $(FLOORPLAN_CHECK) --case $$case $(BUILD_DIR)/$(CHECK_STAGE).def | tail -n 1 || exit 1; \
	done

# Equivalence of the last netlist against the RTL
equiv: global_place
	@STAGE_INPUTS="$(BUILD_DIR)/3_global_place.v $(RTL_FILE_LIST) $(RTL_FILES) tools/equiv.sh tools/equiv_job.yaml.in" \
	 STAGE_SETTINGS="$(SLOW_LIBS) $(EQUIV_BUDGET_S)" \
	 $(STAGE) equiv $(EQUIV) $(BUILD_DIR)/3_global_place.v $(BUILD_DIR)/equiv
	@tail -n 3 $(BUILD_DIR)/logs/equiv.log

ci-flow: checks equiv

clean:
	rm -rf $(BUILD_DIR)
