# Muslin-DRU implementation flow

NUM_THREADS ?= 8
export NUM_THREADS

include tools/tools.mk
include scripts/patched_copy.mk
include flow/muslin_dru/config.mk
-include tests/tests.mk
-include tests/views.mk
-include tests/power/power.mk
-include tests/units/units.mk
-include eco/eco.mk
-include tests/bench/bench.mk
-include rows8/rows8.mk
include tests/rate/rate.mk

BUILD_DIR ?= build/$(DESIGN_NAME)$(if $(filter square fast rows8,$(LEVEL)),_$(LEVEL))
export BUILD_DIR

FLOW := flow/muslin_dru
# The routed repair of revision A works to revision B's constraints (flow
# eco stage); the speed grade and the eight-row derivative have no revision
# B and work to their own.
REVB_SDC_FILE := $(if $(filter fast rows8,$(LEVEL)),$(SDC_FILE),constraints/$(DESIGN_NAME)_revb_func.sdc)
SETUP := $(FLOW)/setup.tcl $(FLOW)/settings.tcl $(FLOW)/scale_rules.py $(PNR_HOOKS) $(LEVEL_SETTINGS_FILE)
STAGE := $(FLOW)/run_stage.sh
LEFS := $(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)
RTL_FILES = $(shell grep -v '^ *\#' $(RTL_FILE_LIST))
# A level's own settings that its files do not show (the speed grade's
# period) count as kit settings of every stage.
LEVEL_SETTINGS = $(CORE_PERIOD_NS)
KIT_SETTINGS := $(SLOW_LIBS) $(FAST_LIBS) $(LEFS)$(if $(strip $(LEVEL_SETTINGS)), $(strip $(LEVEL_SETTINGS)))

.PHONY: all synth floorplan pdn global_place place cts global_route route eco final gds views final-image \
        layout picture signoff own-checks own-checks-revb ci image checks check-floorplan check-floorplan-selftest equiv ci-flow clean \
        revb revb-eco revb-gds revb-image revb-views revb-signoff handoff

all: place

# Synthesis
synth:
	@STAGE_INPUTS="$(RTL_FILE_LIST) $(RTL_FILES) tools/synth.tcl $(SDC_FILE)" \
	 STAGE_SETTINGS="$(SYNTH) $(KIT_SETTINGS) $(DONT_USE_CELLS)$(if $(RTL_DEFINES), $(RTL_DEFINES))" \
	 SYNTH_NETLIST=$(BUILD_DIR)/synth/$(DESIGN_NAME).v SYNTH_STAGES=$(BUILD_DIR)/synth/stages \
	 SYNTH_LIBS="$(SLOW_LIBS)" \
	 $(STAGE) synth sh -c 'rm -rf $(BUILD_DIR)/synth && mkdir -p $(BUILD_DIR)/synth && $(SYNTH)'

# Floorplan, macros, pins and scan flops
floorplan: synth
	@STAGE_INPUTS="$(BUILD_DIR)/synth/$(DESIGN_NAME).v $(SDC_FILE) $(SETUP) $(FLOW)/floorplan.tcl \
	               $(FLOW)/macro_place.tcl $(FLOW)/scan_swap.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(DIE_WIDTH_UM) $(DIE_HEIGHT_UM) $(KEEPOUT_WIDTH_UM) \
	                 $(KEEPOUT_HEIGHT_UM) $(PIN_PLAN) $(CORE_MARGIN_UM) $(MACRO_HALO_UM) \
	                 $(MACRO_CHANNEL_UM) $(MACRO_PAIR_GAP_UM) $(MACRO_REGION_GAP_UM)$(if $(MACRO_COLUMN_GAP_UM), $(MACRO_COLUMN_GAP_UM)) \
	                 $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(SCAN_FLOP)" \
	 $(STAGE) floorplan $(PNR) $(FLOW)/floorplan.tcl

# Power grid
pdn: floorplan
	@STAGE_INPUTS="$(BUILD_DIR)/2_floorplan.def $(SDC_FILE) $(SETUP) $(FLOW)/pdn.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(TOP_STRAP_WIDTH_UM) $(TOP_STRAP_PITCH_UM) \
	                 $(MACRO_STRAP_WIDTH_UM) $(MACRO_STRAP_PITCH_UM)" \
	 $(STAGE) pdn $(PNR) $(FLOW)/pdn.tcl

# Global placement and scan chains
global_place: pdn
	@STAGE_INPUTS="$(BUILD_DIR)/2_pdn.def $(SDC_FILE) $(SETUP) $(FLOW)/global_place.tcl \
	               $(FLOW)/spares.tcl $(FLOW)/scan_stitch.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(PLACE_DENSITY) $(SCAN_CHAINS) $(LOCKUP_LATCH)" \
	 $(STAGE) global_place $(PNR) $(FLOW)/global_place.tcl

# Repair, detailed placement, setup report and picture
place: global_place
	@STAGE_INPUTS="$(BUILD_DIR)/3_global_place.def $(SDC_FILE) $(SETUP) $(FLOW)/detail_place.tcl \
	               $(FLOW)/utilization.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" \
	 $(STAGE) detail_place $(PNR) $(FLOW)/detail_place.tcl
	@$(MAKE) --no-print-directory image IMAGE_STAGE=3_place
	@cat $(BUILD_DIR)/reports/3_place_worst_slack.txt $(BUILD_DIR)/reports/3_place_wns.txt \
	     $(BUILD_DIR)/reports/3_place_tns.txt $(BUILD_DIR)/reports/utilization.txt

IMAGE_STAGE ?= 3_place
IMAGE_WIDTH ?= 800
image:
	@STAGE_INPUTS="$(BUILD_DIR)/$(IMAGE_STAGE).def $(FLOW)/image.tcl" STAGE_SETTINGS="$(LEFS)" \
	 IMAGE_DEF=$(BUILD_DIR)/$(IMAGE_STAGE).def IMAGE_PNG=$(BUILD_DIR)/$(IMAGE_STAGE).png IMAGE_WIDTH=$(IMAGE_WIDTH) \
	 QT_QPA_PLATFORM=offscreen \
	 $(STAGE) image_$(subst /,_,$(IMAGE_STAGE)) openroad -threads $(NUM_THREADS) -no_init -no_splash -exit $(FLOW)/image.tcl

# Later stages
# Slack and clock arrivals of a saved stage in both modes, a corner a session
define stage_reports
	@for mode in func shift; do for corner in slow fast; do \
	    if [ $$mode = func ]; then sdc=$(SDC_FILE); else sdc=$(SHIFT_SDC_FILE); fi; \
	    STAGE_INPUTS="$(BUILD_DIR)/$(1).def $$sdc $(SETUP) $(FLOW)/timing_report.tcl" \
	    STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" CORNERS=$$corner REPORT_STAGE=$(1) REPORT_MODE=$$mode \
	    REPORT_SDC=$$sdc $(STAGE) report_$(subst /,_,$(1))_$${mode}_$$corner $(PNR) $(FLOW)/timing_report.tcl \
	    || exit 1; \
	done; done
	@cat $(foreach mode,func shift,$(foreach corner,slow fast,$(BUILD_DIR)/reports/$(subst /,_,$(1))_$(mode)_$(corner).txt))
endef

cts: place
	@STAGE_INPUTS="$(BUILD_DIR)/3_place.def $(SDC_FILE) $(SETUP) $(FLOW)/cts.tcl $(FLOW)/clock_tree.tcl \
	               $(FLOW)/utilization.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" $(STAGE) cts $(PNR) $(FLOW)/cts.tcl
	$(call stage_reports,4_cts)

global_route: cts
	@STAGE_INPUTS="$(BUILD_DIR)/4_cts.def $(SDC_FILE) $(SETUP) $(FLOW)/global_route.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)" \
	 $(STAGE) global_route $(PNR) $(FLOW)/global_route.tcl
	@cat $(BUILD_DIR)/reports/5_1_global_route_worst_slack.txt $(BUILD_DIR)/reports/5_1_global_route_tns.txt

route: global_route
	@STAGE_INPUTS="$(BUILD_DIR)/5_1_global_route.def $(SDC_FILE) $(SETUP) $(FLOW)/route.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS)" \
	 $(STAGE) route $(PNR) $(FLOW)/route.tcl

eco: route
	@STAGE_INPUTS="$(BUILD_DIR)/5_2_route.def $(SDC_FILE) $(REVB_SDC_FILE) $(SETUP) $(FLOW)/eco.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" REVB_SDC_FILE=$(REVB_SDC_FILE) $(STAGE) eco $(PNR) $(FLOW)/eco.tcl
	@cat $(BUILD_DIR)/reports/5_3_eco_worst_slack.txt $(BUILD_DIR)/reports/5_3_eco_tns.txt

# Final layout, views and picture
FINAL := $(BUILD_DIR)/final

final: eco
	@STAGE_INPUTS="$(BUILD_DIR)/5_3_eco.def $(SDC_FILE) $(SETUP) $(FLOW)/final.tcl $(FLOW)/utilization.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" $(STAGE) final $(PNR) $(FLOW)/final.tcl
	$(call stage_reports,final/$(DESIGN_NAME))
	@cat $(BUILD_DIR)/reports/utilization.txt

# $(call final_gds,BUILD)
define final_gds
	@STAGE_INPUTS="$(1)/final/$(DESIGN_NAME).def $(FLOW)/gds.py" STAGE_SETTINGS="$(LEFS) $(LAYOUTS) $(GDS_MAP)" \
	 BUILD_DIR=$(1) \
	 $(STAGE) gds klayout -zz -r $(FLOW)/gds.py -rd def_file=$(1)/final/$(DESIGN_NAME).def \
	     -rd gds_file=$(1)/final/$(DESIGN_NAME).gds -rd map_file=$(GDS_MAP) \
	     -rd "lef_files=$(LEFS)" -rd "layout_files=$(LAYOUTS)"
	@tail -n 1 $(1)/logs/gds.log
endef

gds: final
	$(call final_gds,$(BUILD_DIR))

# Hand-off views of a revision: $(call revision_views,BUILD,FUNC_SDC)
# Liberty views are written one corner a session, from constraints without
# the ports' driving cell, which would be counted into every arc; constraints
# that a level's file sources are taken in first, so that theirs goes too. The
# abstract, the netlists and the resolved constraints of each mode come
# from sessions of their own.
define revision_views
	@mkdir -p $(1)/final/views
	@{ awk '/^source constraints\//{while ((getline line < $$2) > 0) print line; next} {print}' $(SDC_FILE) \
	       | grep -v '^ *set_driving_cell'; \
	   if [ $(2) != $(SDC_FILE) ]; then grep -v '^source constraints/' $(2); fi; } > $(1)/final/views/model.sdc.new
	@cmp -s $(1)/final/views/model.sdc.new $(1)/final/views/model.sdc && rm $(1)/final/views/model.sdc.new \
	    || mv $(1)/final/views/model.sdc.new $(1)/final/views/model.sdc
	@for corner in slow typ fast; do \
	    STAGE_INPUTS="$(1)/final/$(DESIGN_NAME).odb $(1)/final/views/model.sdc $(SETUP) $(FLOW)/timing_model.tcl" \
	    STAGE_SETTINGS="$(PNR) $(VIEW_SLOW_LIBS) $(VIEW_TYP_LIBS) $(VIEW_FAST_LIBS) $(LEFS)" \
	    SLOW_LIBS="$(VIEW_SLOW_LIBS)" TYP_LIBS="$(VIEW_TYP_LIBS)" FAST_LIBS="$(VIEW_FAST_LIBS)" \
	    CORNERS=$$corner MODEL_SDC=$(1)/final/views/model.sdc \
	    BUILD_DIR=$(1) $(STAGE) timing_model_$$corner $(PNR) $(FLOW)/timing_model.tcl || exit 1; \
	done
	@for mode in func shift; do \
	    if [ $$mode = func ]; then sdc=$(2); else sdc=$(SHIFT_SDC_FILE); fi; \
	    STAGE_INPUTS="$(1)/final/$(DESIGN_NAME).odb $(SDC_FILE) $$sdc $(SETUP) $(FLOW)/abstract.tcl" \
	    STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" MODE=$$mode MODE_SDC=$$sdc \
	    BUILD_DIR=$(1) $(STAGE) abstract_$$mode $(PNR) $(FLOW)/abstract.tcl || exit 1; \
	done
endef

views: final
	$(call revision_views,$(BUILD_DIR),$(SDC_FILE))

final-image: final
	@$(MAKE) --no-print-directory image IMAGE_STAGE=final/$(DESIGN_NAME) IMAGE_WIDTH=600

layout: gds views final-image

# The committed pictures of both routed revisions, the derivatives and the
# speed grade, the square's placement, and the congested gcells of the
# global route of revision A, the square and the eight-row derivative
# (yellow to red by excess), reduced to 64 colours, and of revision A1's
# change: spare groups (blue, orange where taken) and the changed nets'
# wires (red).
PICTURE_PYTHON ?= /usr/bin/python3
picture: final-image revb-image reva1-eco square-final-image fast-final-image rows8-final-image
	convert $(BUILD_DIR)/final/$(DESIGN_NAME).png -colors 64 -define png:exclude-chunks=date,time runs/$(DESIGN_NAME).png
	convert $(REVB_FINAL)/$(DESIGN_NAME).png -colors 64 -define png:exclude-chunks=date,time runs/$(DESIGN_NAME)_revb.png
	$(PICTURE_PYTHON) scripts/eco_picture.py $(REVA1_DIR)/final/$(DESIGN_NAME).def --lef $(CELL_LEF) $(MACRO_LEFS) \
	    --changed $(REVA1_DIR)/eco_changed.txt --mapping $(REVA1_DIR)/reports/eco_mapping.txt --out $(REVA1_DIR)/change.png
	convert $(REVA1_DIR)/change.png -colors 64 -define png:exclude-chunks=date,time runs/$(DESIGN_NAME)_reva1.png
	convert $(SQUARE_DIR)/final/$(DESIGN_NAME).png -colors 64 -define png:exclude-chunks=date,time runs/$(DESIGN_NAME)_square.png
	convert $(FAST_DIR)/final/$(DESIGN_NAME).png -colors 64 -define png:exclude-chunks=date,time runs/$(DESIGN_NAME)_fast.png
	convert $(ROWS8_DIR)/final/$(DESIGN_NAME).png -colors 64 -define png:exclude-chunks=date,time runs/$(DESIGN_NAME)_rows8.png
	convert $(SQUARE_DIR)/3_place.png -resize 500x500 -colors 64 -define png:exclude-chunks=date,time runs/$(DESIGN_NAME)_square_place.png
	$(foreach level,$(BUILD_DIR) $(SQUARE_DIR) $(ROWS8_DIR), \
	    $(PICTURE_PYTHON) scripts/congestion_map.py $(level)/4_cts.def $(level)/reports/5_congestion.rpt \
	        --lef $(CELL_LEF) $(MACRO_LEFS) --out $(level)/congestion.png && \
	    convert $(level)/congestion.png -colors 64 -define png:exclude-chunks=date,time runs/$(notdir $(level))_congestion.png &&) true

# Revision B
# An ECO on revision A's routed layout, built in a folder of its own so that
# no revision A output changes.
REVB_DIR := build/$(DESIGN_NAME)_revb
REVB_FINAL := $(REVB_DIR)/final

revb-eco: layout
	@STAGE_INPUTS="$(FINAL)/$(DESIGN_NAME).odb $(SDC_FILE) $(REVB_SDC_FILE) $(SETUP) $(FLOW)/eco_revb.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(FILL_CELLS)" \
	 BUILD_DIR=$(REVB_DIR) SDC_FILE=$(REVB_SDC_FILE) REVB_START=$(FINAL)/$(DESIGN_NAME).odb \
	 $(STAGE) eco_revb $(PNR) $(FLOW)/eco_revb.tcl
	@cat $(REVB_DIR)/reports/revb_start_ports.txt $(REVB_DIR)/reports/revb_final_ports.txt \
	     $(REVB_DIR)/reports/revb_final_worst_slack.txt

revb-gds: revb-eco
	$(call final_gds,$(REVB_DIR))

revb-image: revb-eco
	@$(MAKE) --no-print-directory image BUILD_DIR=$(REVB_DIR) IMAGE_STAGE=final/$(DESIGN_NAME) IMAGE_WIDTH=600

revb-views: revb-eco
	$(call revision_views,$(REVB_DIR),$(REVB_SDC_FILE))

revb: revb-gds revb-image revb-views

revb-signoff: revb
	signoff run signoff/$(DESIGN_NAME)_revb.toml $(SIGNOFF_ARGS)

# Revisions A1 and B1
# CTRL.KEEP_HOLES by metal only, on the spare cells of revision A's and
# revision B's routed layouts. The nets that the change starts from are
# found in each start netlist by simulation.
REVA1_DIR := build/$(DESIGN_NAME)_reva1
REVB1_DIR := build/$(DESIGN_NAME)_revb1
ECO_LIBERTY := $(KIT_DIR)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# $(call keep_holes_eco,START_BUILD,BUILD,FUNC_SDC)
# The edits, then the routes of the changed nets with every other wire held,
# spliced into the edited layout.
define keep_holes_eco
	@STAGE_INPUTS="$(1)/final/$(DESIGN_NAME).v $(FLOW)/eco_points.py" STAGE_SETTINGS="$(ECO_LIBERTY)" \
	 BUILD_DIR=$(2) $(STAGE) eco_points python3 $(FLOW)/eco_points.py $(1)/final/$(DESIGN_NAME).v \
	     --liberty $(ECO_LIBERTY) --out $(2)/eco_points.tcl
	@STAGE_INPUTS="$(1)/final/$(DESIGN_NAME).odb $(2)/eco_points.tcl $(3) $(SDC_FILE) $(SETUP) \
	               $(FLOW)/eco_keep_holes.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" \
	 BUILD_DIR=$(2) SDC_FILE=$(3) ECO_START=$(1)/final/$(DESIGN_NAME).odb ECO_POINTS=$(2)/eco_points.tcl \
	 $(STAGE) eco_keep_holes $(PNR) $(FLOW)/eco_keep_holes.tcl
	@STAGE_INPUTS="$(2)/eco_edited.def $(2)/eco_changed.txt $(SETUP) $(FLOW)/eco_route.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" BUILD_DIR=$(2) \
	 $(STAGE) eco_route $(PNR) $(FLOW)/eco_route.tcl
	@STAGE_INPUTS="$(2)/eco_edited.def $(2)/eco_routed.def $(2)/eco_changed.txt $(2)/eco_held.txt \
	               $(FLOW)/eco_splice.py" \
	 STAGE_SETTINGS="" BUILD_DIR=$(2) \
	 $(STAGE) eco_splice python3 $(FLOW)/eco_splice.py $(2)/eco_edited.def $(2)/eco_routed.def \
	     $(2)/eco_changed.txt $(2)/eco_held.txt $(2)/eco_spliced.def
	@STAGE_INPUTS="$(2)/eco_spliced.def $(3) $(SDC_FILE) $(SETUP) $(FLOW)/eco_final.tcl" \
	 STAGE_SETTINGS="$(PNR) $(KIT_SETTINGS)" BUILD_DIR=$(2) SDC_FILE=$(3) \
	 $(STAGE) eco_final $(PNR) $(FLOW)/eco_final.tcl
	@python3 scripts/eco_nets.py $(1)/final/$(DESIGN_NAME).def $(2)/final/$(DESIGN_NAME).def \
	    --changed $(2)/eco_changed.txt > $(2)/reports/eco_nets.txt
	@cat $(2)/reports/eco_final_worst_slack.txt
endef

# The patched RTL, synthesized as revision A's RTL is, is what both
# revisions' netlists are proved against.
ECO_SYNTH_DIR := build/eco_synth
ECO_FILE_LIST := $(ECO_SYNTH_DIR)/files.f

eco-synth: eco-sources
	@mkdir -p $(ECO_SYNTH_DIR)
	@sed 's|^rtl/|build/eco/rtl/|' $(RTL_FILE_LIST) > $(ECO_FILE_LIST).new
	@cmp -s $(ECO_FILE_LIST).new $(ECO_FILE_LIST) && rm $(ECO_FILE_LIST).new || mv $(ECO_FILE_LIST).new $(ECO_FILE_LIST)
	@$(MAKE) --no-print-directory synth BUILD_DIR=$(ECO_SYNTH_DIR) RTL_FILE_LIST=$(ECO_FILE_LIST)

reva1-eco: layout
	$(call keep_holes_eco,$(BUILD_DIR),$(REVA1_DIR),$(SDC_FILE))

revb1-eco: revb
	$(call keep_holes_eco,$(REVB_DIR),$(REVB1_DIR),$(REVB_SDC_FILE))

reva1-gds: reva1-eco
	$(call final_gds,$(REVA1_DIR))

revb1-gds: revb1-eco
	$(call final_gds,$(REVB1_DIR))

reva1-image: reva1-eco
	@$(MAKE) --no-print-directory image BUILD_DIR=$(REVA1_DIR) IMAGE_STAGE=final/$(DESIGN_NAME) IMAGE_WIDTH=600

revb1-image: revb1-eco
	@$(MAKE) --no-print-directory image BUILD_DIR=$(REVB1_DIR) IMAGE_STAGE=final/$(DESIGN_NAME) IMAGE_WIDTH=600

reva1-views: reva1-eco
	$(call revision_views,$(REVA1_DIR),$(SDC_FILE))

revb1-views: revb1-eco
	$(call revision_views,$(REVB1_DIR),$(REVB_SDC_FILE))

reva1: eco-synth reva1-gds reva1-image reva1-views

revb1: eco-synth revb1-gds revb1-image revb1-views

# The metal-only levels use some spares and run the patched RTL.
own-checks-reva1: reva1-eco eco-synth
	$(FLOORPLAN_CHECK) --spares-in-use $(REVA1_DIR)/final/$(DESIGN_NAME).def
	$(MAKE) --no-print-directory scan-check xcheck CHECKS_DIR=build/checks_reva1 \
	    CHECK_NETLIST=$(REVA1_DIR)/final/$(DESIGN_NAME).v RTL_FILE_LIST=$(ECO_FILE_LIST)

own-checks-revb1: revb1-eco eco-synth
	$(REVB_FLOORPLAN_CHECK) --spares-in-use $(REVB1_DIR)/final/$(DESIGN_NAME).def
	$(MAKE) --no-print-directory scan-check xcheck CHECKS_DIR=build/checks_revb1 \
	    CHECK_NETLIST=$(REVB1_DIR)/final/$(DESIGN_NAME).v RTL_FILE_LIST=$(ECO_FILE_LIST)

# Square derivative
# The same netlist in a square die with the streams on other edges, from
# the level's own outline and pin plan, built in a folder of its own:
# make square-TARGET runs TARGET for it.
SQUARE_DIR := build/$(DESIGN_NAME)_square
SQUARE := $(MAKE) --no-print-directory LEVEL=square BUILD_DIR=$(SQUARE_DIR)

square:
	@$(SQUARE) layout

square-%:
	@$(SQUARE) $*

# Speed grade
# Revision A's function, outline, pins and macros at 150 MHz, from the
# level's own constraints, built in a folder of its own:
# make fast-TARGET runs TARGET for it.
FAST_DIR := build/$(DESIGN_NAME)_fast
FAST := $(MAKE) --no-print-directory LEVEL=fast BUILD_DIR=$(FAST_DIR)

fast:
	@$(FAST) layout

fast-%:
	@$(FAST) $*

# Eight-row derivative
# Revision A's RTL with ROWS = 8, two row buffer macros fewer, in an outline
# of its own, built in a folder of its own: make rows8-TARGET runs TARGET for it.
ROWS8_DIR := build/$(DESIGN_NAME)_rows8
ROWS8 := $(MAKE) --no-print-directory LEVEL=rows8 BUILD_DIR=$(ROWS8_DIR)

# The level's patches stand in a folder of the same name.
.PHONY: square fast rows8

rows8:
	@$(ROWS8) layout

rows8-%:
	@$(ROWS8) $*

# Slew at every clock tree pin of a level's final layout, each mode and
# corner, with sign-off's cell Liberty, against the constraints' clock-path
# limit
clock-slew: views
	@for mode in func shift; do for corner in slow typ fast; do \
	    if [ $$mode = func ]; then sdc=$(SDC_FILE); else sdc=$(SHIFT_SDC_FILE); fi; \
	    SLOW_LIBS="$(VIEW_SLOW_LIBS)" TYP_LIBS="$(VIEW_TYP_LIBS)" FAST_LIBS="$(VIEW_FAST_LIBS)" CORNERS=$$corner \
	    SLEW_MODE=$$mode SLEW_SDC=$$sdc $(PNR) $(FLOW)/clock_slew.tcl > $(BUILD_DIR)/logs/clock_slew_$${mode}_$$corner.log 2>&1 \
	        || { tail -n 12 $(BUILD_DIR)/logs/clock_slew_$${mode}_$$corner.log; exit 1; }; \
	    head -n 3 $(BUILD_DIR)/reports/clock_slew_$${mode}_$$corner.txt; \
	done; done

# Clock arrivals of a level's final layout with sign-off's cell Liberty, a
# corner a session, and the comparison of revision A with the square derivative
# and the speed grade
clock-report: views
	@for corner in slow fast; do \
	    STAGE_INPUTS="$(FINAL)/$(DESIGN_NAME).odb $(FINAL)/$(DESIGN_NAME)_$$corner.spef $(SDC_FILE) $(SETUP) \
	                  $(FLOW)/clock_report.tcl" \
	    STAGE_SETTINGS="$(PNR) $(VIEW_SLOW_LIBS) $(VIEW_FAST_LIBS) $(LEFS)" \
	    SLOW_LIBS="$(VIEW_SLOW_LIBS)" TYP_LIBS="$(VIEW_TYP_LIBS)" FAST_LIBS="$(VIEW_FAST_LIBS)" CORNERS=$$corner \
	    $(STAGE) clock_report_$$corner $(PNR) $(FLOW)/clock_report.tcl || exit 1; \
	done
	@cat $(BUILD_DIR)/reports/clock_tree_slow.txt $(BUILD_DIR)/reports/clock_tree_fast.txt

COMPARE_LEVELS = a=$(BUILD_DIR):build/signoff/$(DESIGN_NAME)/report.json \
    square=$(SQUARE_DIR):build/signoff/$(DESIGN_NAME)_square/report.json \
    fast=$(FAST_DIR):build/signoff/$(DESIGN_NAME)_fast/report.json \
    rows8=$(ROWS8_DIR):build/signoff/$(DESIGN_NAME)_rows8/report.json

compare-levels: clock-report square-clock-report fast-clock-report rows8-clock-report
	python3 scripts/compare_levels.py $(COMPARE_LEVELS)

# The flow's routed-wire timing against sign-off, on each level's final
# layout at each corner: as release 1.1 timed it (old), as the flow times it
# now (new), and now with sign-off's cell Liberty (newlib). It reads the
# last whole sign-off run of each level.
FLOW_TIMING_DIR = build/flow_timing
FLOW_TIMING_LEVELS = a:$(BUILD_DIR):$(SDC_FILE):$(DESIGN_NAME) b:$(REVB_DIR):$(REVB_SDC_FILE):$(DESIGN_NAME)_revb \
    a1:$(REVA1_DIR):$(SDC_FILE):$(DESIGN_NAME)_reva1 b1:$(REVB1_DIR):$(REVB_SDC_FILE):$(DESIGN_NAME)_revb1

flow-timing:
	@rm -rf $(FLOW_TIMING_DIR)
	@for entry in $(FLOW_TIMING_LEVELS); do \
	    level=$${entry%%:*}; rest=$${entry#*:}; build=$${rest%%:*}; rest=$${rest#*:}; sdc=$${rest%%:*}; \
	    mkdir -p $(FLOW_TIMING_DIR)/$$level; \
	    for method in old new newlib; do \
	        for corner in slow typ fast; do \
	            out=$(FLOW_TIMING_DIR)/$$level/$${method}_$$corner; \
	            ( if [ $$method = newlib ]; then \
	                  export SLOW_LIBS="$(VIEW_SLOW_LIBS)" TYP_LIBS="$(VIEW_TYP_LIBS)" FAST_LIBS="$(VIEW_FAST_LIBS)"; \
	              fi; \
	              CHECK_ODB=$$build/final/$(DESIGN_NAME).odb CHECK_SDC=$$sdc CHECK_METHOD=$${method%lib} \
	              CHECK_LABEL=$$method CORNERS=$$corner CHECK_OUT=$$out BUILD_DIR=$$build \
	              $(PNR) $(FLOW)/extraction_check.tcl > $$out.log 2>&1 ) & \
	        done; \
	        wait; \
	    done; \
	done
	@python3 scripts/flow_timing_table.py $(FLOW_TIMING_DIR) --signoff build/signoff \
	    --levels $(foreach entry,$(FLOW_TIMING_LEVELS),$(word 1,$(subst :, ,$(entry)))=$(word 4,$(subst :, ,$(entry))))

# Hand-off folders
# Each holds one revision's views and the report of its last whole sign-off
# run, which must have judged this very DEF.
HANDOFF_DIR = build/handoff

define handoff_folder
	@test -f build/signoff/$(3)/report.json || { echo "handoff: no sign-off report for $(3), run make signoff first"; exit 1; }
	@python3 -c 'import hashlib, json, sys; \
	    report = json.load(open(sys.argv[1])); \
	    digest = hashlib.sha256(open(sys.argv[2], "rb").read()).hexdigest(); \
	    sys.exit(0 if report["inputs"].get(sys.argv[2]) == digest and not report["not_run"] \
	             else "handoff: the sign-off report of $(3) is not a whole run of " + sys.argv[2])' \
	    build/signoff/$(3)/report.json $(1)/final/$(DESIGN_NAME).def
	@rm -rf $(2) && mkdir -p $(2)/signoff
	@cp $(1)/final/$(DESIGN_NAME).gds $(1)/final/$(DESIGN_NAME).def $(2)/
	@cp $(1)/final/views/$(DESIGN_NAME).lef $(1)/final/views/$(DESIGN_NAME).v $(1)/final/views/$(DESIGN_NAME).pg.v $(2)/
	@cp $(1)/final/views/$(DESIGN_NAME)_func.sdc $(1)/final/views/$(DESIGN_NAME)_shift.sdc $(2)/
	@for corner in slow typ fast; do \
	    cp $(1)/final/$(DESIGN_NAME)_$$corner.lib $(1)/final/$(DESIGN_NAME)_$$corner.spef $(2)/; \
	done
	@cp build/signoff/$(3)/report.json $(2)/signoff/
	@rsync -a --include='*/' --include='*.rpt' --include='*.tsv' --exclude='*' build/signoff/$(3)/timing/ $(2)/signoff/timing/
	@rsync -a --include='*.csv' --include='*.log' --exclude='*' build/signoff/$(3)/ir/ $(2)/signoff/ir/
	@echo "handoff: $(2)"; ls $(2)
endef

handoff: layout revb reva1 revb1 square fast rows8
	$(call handoff_folder,$(BUILD_DIR),$(HANDOFF_DIR)/$(DESIGN_NAME)_a,$(DESIGN_NAME))
	$(call handoff_folder,$(REVB_DIR),$(HANDOFF_DIR)/$(DESIGN_NAME)_b,$(DESIGN_NAME)_revb)
	$(call handoff_folder,$(REVA1_DIR),$(HANDOFF_DIR)/$(DESIGN_NAME)_a1,$(DESIGN_NAME)_reva1)
	$(call handoff_folder,$(REVB1_DIR),$(HANDOFF_DIR)/$(DESIGN_NAME)_b1,$(DESIGN_NAME)_revb1)
	$(call handoff_folder,$(SQUARE_DIR),$(HANDOFF_DIR)/$(DESIGN_NAME)_square,$(DESIGN_NAME)_square)
	$(call handoff_folder,$(FAST_DIR),$(HANDOFF_DIR)/$(DESIGN_NAME)_fast,$(DESIGN_NAME)_fast)
	$(call handoff_folder,$(ROWS8_DIR),$(HANDOFF_DIR)/$(DESIGN_NAME)_rows8,$(DESIGN_NAME)_rows8)

# Whole sign-off: the sign-off command on the seven levels, one after the
# other, then the sustained rate with frames back to back, the project's own
# checks on their final layouts, the core periods, the check of their views
# against them, and the units' differential tests against release 1.0.
# SIGNOFF_ARGS=--record renews runs/signoff.csv; FAST_SIGNOFF_ARGS and
# ROWS8_SIGNOFF_ARGS, which default to it, apply to the speed grade and the
# eight-row derivative alone.
SIGNOFF_ARGS ?=
FAST_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
ROWS8_SIGNOFF_ARGS ?= $(SIGNOFF_ARGS)
SIGNOFF_LEVELS = $(DESIGN_NAME) $(DESIGN_NAME)_revb $(DESIGN_NAME)_reva1 $(DESIGN_NAME)_revb1 $(DESIGN_NAME)_square \
    $(DESIGN_NAME)_fast $(DESIGN_NAME)_rows8

signoff: layout revb reva1 revb1 square fast rows8 rows8-sources
	@status=0; \
	for level in $(SIGNOFF_LEVELS); do \
	    case $$level in \
	        $(DESIGN_NAME)_fast) args="$(FAST_SIGNOFF_ARGS)";; \
	        $(DESIGN_NAME)_rows8) args="$(ROWS8_SIGNOFF_ARGS)";; \
	        *) args="$(SIGNOFF_ARGS)";; \
	    esac; \
	    signoff run signoff/$$level.toml $$args || status=1; \
	done; \
	$(MAKE) --no-print-directory rate-check || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory own-checks-revb || status=1; \
	$(MAKE) --no-print-directory own-checks-reva1 || status=1; \
	$(MAKE) --no-print-directory own-checks-revb1 || status=1; \
	$(MAKE) --no-print-directory square-own-checks || status=1; \
	$(MAKE) --no-print-directory fast-own-checks || status=1; \
	$(MAKE) --no-print-directory rows8-own-checks || status=1; \
	$(MAKE) --no-print-directory check-periods || status=1; \
	$(MAKE) --no-print-directory check-views check-views-selftest || status=1; \
	$(MAKE) --no-print-directory unit-diff unit-diff-selftest || status=1; \
	exit $$status

# Each level's layout fails the check with the self-test cases of its own rules.
# The speed grade's and the eight-row derivative's spare groups follow their
# own placements, so the case that moves a group away names one of theirs.
SPARE_CASES = $(if $(filter fast rows8,$(LEVEL)),$(filter-out %/group_moved_away.json,$(wildcard tests/cases/spares/*.json)) \
    tests/cases/$(LEVEL)/*.json,tests/cases/spares/*.json)
LEVEL_CASES = $(if $(filter square,$(LEVEL)),tests/cases/square/*.json,$(SPARE_CASES))
PLACED_CASES = $(if $(filter square,$(LEVEL)),tests/cases/square/*.json,tests/cases/*.json $(SPARE_CASES))

# A level whose constraints limit the clock-path slew has it measured too.
CLOCK_SLEW_LEVELS = rows8

own-checks: final
	$(FLOORPLAN_CHECK) $(BUILD_DIR)/final/$(DESIGN_NAME).def
	$(call floorplan_selftest,$(FLOORPLAN_CHECK),$(LEVEL_CASES),$(BUILD_DIR)/final/$(DESIGN_NAME).def)
	$(MAKE) --no-print-directory scan-check xcheck
	$(if $(filter $(CLOCK_SLEW_LEVELS),$(LEVEL)),$(MAKE) --no-print-directory clock-slew)

# Revision B is held to its own pin rule: the output stream on the north
# edge, west of the keep-out, and every other pin where revision A has it.
REVB_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) --revision-a $(FINAL)/$(DESIGN_NAME).def

own-checks-revb: revb-eco
	$(REVB_FLOORPLAN_CHECK) $(REVB_FINAL)/$(DESIGN_NAME).def
	$(call floorplan_selftest,$(REVB_FLOORPLAN_CHECK),tests/cases/revb/*.json,$(REVB_FINAL)/$(DESIGN_NAME).def)
	$(MAKE) --no-print-directory scan-check xcheck CHECKS_DIR=build/checks_revb \
	    CHECK_NETLIST=$(REVB_FINAL)/$(DESIGN_NAME).v

# Landing check: the bench, its coverage and mutants and the planted fault,
# the lock check, the patched design's bench for revisions A1 and B1, the
# bench's own checks (other periods, faults, the settings run against broken
# copies, four-state runs of both benches), the sustained rate at every RTL
# and its self-test, the flow through global placement with its checks and equivalence proof,
# and the early sign-off of the placed layout, the square derivative through
# global placement with its checks and early sign-off, the speed grade as
# revision A, the core periods of every level, and the eight-row derivative
# as revision A. Each sign-off run stops the check unless its verdict is
# PASS or, for --only and --early, PARTIAL.
CI_DIR = build/ci
CI_SIGNOFF_CHECKS ?= design,bench,coverage,mutants,faults
ci:
	signoff run signoff/$(DESIGN_NAME).toml --only $(CI_SIGNOFF_CHECKS) --out $(CI_DIR)/signoff
	signoff run signoff/$(DESIGN_NAME).toml --only lock --out $(CI_DIR)/lock
	$(MAKE) --no-print-directory eco-rtl-checks
	$(MAKE) --no-print-directory bench-checks eco-bench-sim
	$(MAKE) --no-print-directory -j 3 rate-check
	$(MAKE) --no-print-directory ci-flow check-floorplan-selftest
	$(MAKE) --no-print-directory scan-check xcheck CHECK_NETLIST=$(BUILD_DIR)/3_global_place.v
	signoff run signoff/$(DESIGN_NAME).toml --early $(BUILD_DIR)/3_global_place.def --out $(CI_DIR)/early
	$(SQUARE) checks check-floorplan-selftest
	signoff run signoff/$(DESIGN_NAME)_square.toml --early $(SQUARE_DIR)/3_global_place.def --out $(CI_DIR)/early_square
	$(FAST) ci-flow check-floorplan-selftest
	$(FAST) scan-check xcheck CHECK_NETLIST=$(FAST_DIR)/3_global_place.v
	signoff run signoff/$(DESIGN_NAME)_fast.toml --early $(FAST_DIR)/3_global_place.def --out $(CI_DIR)/early_fast
	$(MAKE) --no-print-directory check-periods rows8-sources
	$(ROWS8) ci-flow check-floorplan-selftest
	$(ROWS8) scan-check xcheck CHECK_NETLIST=$(ROWS8_DIR)/3_global_place.v
	signoff run signoff/$(DESIGN_NAME)_rows8.toml --early $(ROWS8_DIR)/3_global_place.def --out $(CI_DIR)/early_rows8

# Core periods
# Each level states its core period in its limits, its design description
# and its func constraints, and the speed grade once more in its flow
# settings; all must agree. A copy of the speed grade's configuration with
# another period must fail.
PERIOD_CONFIGS = $(filter-out %.limits.toml,$(wildcard signoff/$(DESIGN_NAME)*.toml))
PERIOD_CASE = build/checks_periods/fast_other_period.toml

check-periods: eco-sources
	python3 scripts/check_periods.py $(PERIOD_CONFIGS) --flow $(DESIGN_NAME)_fast=$(FAST_CORE_PERIOD_NS)
	@mkdir -p $(dir $(PERIOD_CASE))
	@sed 's/CORE_PERIOD_NS = "[0-9.]*"/CORE_PERIOD_NS = "6.6"/' signoff/$(DESIGN_NAME)_fast.toml > $(PERIOD_CASE)
	@! cmp -s signoff/$(DESIGN_NAME)_fast.toml $(PERIOD_CASE) || { echo "check-periods: the self-test case changed nothing"; exit 1; }
	python3 scripts/check_periods.py --case $(PERIOD_CASE) --expect "gives 6.6 ns" \
	    --flow $(DESIGN_NAME)_fast=$(FAST_CORE_PERIOD_NS)

# Checks on the global placement
CHECK_STAGE ?= 3_global_place
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --lef $(LEFS) --level $(or $(filter square rows8,$(LEVEL)),a) --target $(TARGET_UTILIZATION_PCT) \
                  --tolerance $(UTILIZATION_TOLERANCE_PCT) --keepout-width $(KEEPOUT_WIDTH_UM) \
                  --keepout-height $(KEEPOUT_HEIGHT_UM) --channel $(MACRO_CHANNEL_UM) --chains $(SCAN_CHAINS) \
                  --spares $(FLOW)/settings.tcl
PLACED_FLOORPLAN_CHECK = $(FLOORPLAN_CHECK) --tolerance $(PLACED_UTILIZATION_TOLERANCE_PCT)

checks: global_place
	CHECK_STAGE=$(CHECK_STAGE) $(PNR) $(FLOW)/checks.tcl
	$(PLACED_FLOORPLAN_CHECK) $(BUILD_DIR)/$(CHECK_STAGE).def

check-floorplan: global_place
	$(PLACED_FLOORPLAN_CHECK) $(BUILD_DIR)/$(CHECK_STAGE).def

# Each case must make the check fail with its message; a pipe into tail
# would hide the exit status, so the output is kept first.
# $(call floorplan_selftest,CHECK,CASES,DEF)
define floorplan_selftest
	@for case in $(2); do \
	    out=$$($(1) --case $$case $(3)) || { echo "$$out"; exit 1; }; \
	    echo "$$out" | tail -n 1; \
	done
endef

check-floorplan-selftest: global_place
	$(call floorplan_selftest,$(PLACED_FLOORPLAN_CHECK),$(PLACED_CASES),$(BUILD_DIR)/$(CHECK_STAGE).def)

# Equivalence of the last netlist against the RTL
equiv: global_place
	@STAGE_INPUTS="$(BUILD_DIR)/3_global_place.v $(RTL_FILE_LIST) $(RTL_FILES) tools/equiv.sh tools/equiv_job.yaml.in" \
	 STAGE_SETTINGS="$(SLOW_LIBS) $(EQUIV_BUDGET_S)$(if $(RTL_DEFINES), $(RTL_DEFINES))" \
	 $(STAGE) equiv $(EQUIV) $(BUILD_DIR)/3_global_place.v $(BUILD_DIR)/equiv
	@tail -n 3 $(BUILD_DIR)/logs/equiv.log

ci-flow: checks equiv

clean:
	rm -rf $(BUILD_DIR)

# Worst setup slack by path class of a saved stage at the slow corner:
# make path-classes CLASS_STAGE=3_place (or fast-path-classes)
CLASS_STAGE ?= 3_place
path-classes:
	@mkdir -p $(BUILD_DIR)/reports
	@REPORT_STAGE=$(CLASS_STAGE) CORNERS=slow $(PNR) $(FLOW)/path_classes.tcl > $(BUILD_DIR)/logs/path_classes.log 2>&1 \
	    || { tail -n 20 $(BUILD_DIR)/logs/path_classes.log; exit 1; }
	@cat $(BUILD_DIR)/reports/path_classes_$(subst /,_,$(CLASS_STAGE)).txt

# A script of one's own in the flow's settings, for exploration:
# make run-script SCRIPT=FILE (or fast-run-script)
run-script:
	@$(if $(CORNERS),CORNERS="$(CORNERS)") $(PNR) $(SCRIPT)
