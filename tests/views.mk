# Checks on the hand-off views of every level: each Liberty model's port
# timing against sign-off, and each abstract's pins against the DEF and GDS

VIEWS_WORK = build/views_work
VIEWS_CHECK = python3 scripts/check_views.py
VIEWS_GDS_CHECK = $(or $(PYTHON_EXE),python3) scripts/check_views.py
VIEW_CORNERS = slow typ fast
VIEW_REVISIONS = a b a1 b1 square fast rows8

# Sign-off's folder of each corner
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typ = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

# Build folder, func constraints, sign-off run and Liberty models of each
# revision, and the settings that a revision's constraints read from the
# environment (the speed grade's period).
VIEWS_BUILD_a = $(BUILD_DIR)
VIEWS_BUILD_b = $(REVB_DIR)
VIEWS_BUILD_a1 = $(REVA1_DIR)
VIEWS_BUILD_b1 = $(REVB1_DIR)
VIEWS_BUILD_square = $(SQUARE_DIR)
VIEWS_BUILD_fast = $(FAST_DIR)
VIEWS_BUILD_rows8 = $(ROWS8_DIR)
VIEWS_SDC_a = $(SDC_FILE)
VIEWS_SDC_b = $(REVB_SDC_FILE)
VIEWS_SDC_a1 = $(SDC_FILE)
VIEWS_SDC_b1 = $(REVB_SDC_FILE)
VIEWS_SDC_square = $(SDC_FILE)
VIEWS_SDC_fast = $(FAST_SDC_FILE)
VIEWS_SDC_rows8 = constraints/$(DESIGN_NAME)_rows8_func.sdc
VIEWS_SIGNOFF_a ?= build/signoff/$(DESIGN_NAME)
VIEWS_SIGNOFF_b ?= build/signoff/$(DESIGN_NAME)_revb
VIEWS_SIGNOFF_a1 ?= build/signoff/$(DESIGN_NAME)_reva1
VIEWS_SIGNOFF_b1 ?= build/signoff/$(DESIGN_NAME)_revb1
VIEWS_SIGNOFF_square ?= build/signoff/$(DESIGN_NAME)_square
VIEWS_SIGNOFF_fast ?= build/signoff/$(DESIGN_NAME)_fast
VIEWS_SIGNOFF_rows8 ?= build/signoff/$(DESIGN_NAME)_rows8
VIEWS_MODELS_a ?= $(VIEWS_BUILD_a)/final
VIEWS_MODELS_b ?= $(VIEWS_BUILD_b)/final
VIEWS_MODELS_a1 ?= $(VIEWS_BUILD_a1)/final
VIEWS_MODELS_b1 ?= $(VIEWS_BUILD_b1)/final
VIEWS_MODELS_square ?= $(VIEWS_BUILD_square)/final
VIEWS_MODELS_fast ?= $(VIEWS_BUILD_fast)/final
VIEWS_MODELS_rows8 ?= $(VIEWS_BUILD_rows8)/final
VIEWS_ENV_fast = CORE_PERIOD_NS=$(FAST_CORE_PERIOD_NS)

# On the layouts of revisions A, B, A1 and B1, with routed wires timed as
# sign-off times them, the model's port slack lies at most 59 ps from
# sign-off's at the slow corner (m_axis_tdata[14] setup, revisions B and B1),
# 33 ps at the typical and 19 ps at the fast one. The worst ports are the
# stream outputs, where the model is pessimistic for setup and hold alike.
# Ports that sign-off only bounds stay within 8 ps of their bounds. Each ECO
# level's worst figure is within 1 ps of its base's, but a new base layout
# has moved it by 14 ps before, so we allow 70 ps.
VIEWS_TOLERANCE_NS = 0.070

.PHONY: check-views check-views-timing check-views-pins check-views-selftest

# $(call view_session,REVISION,CORNER,LIBERTY,OUT): the model's port slack in a wrapper
view_session = rm -f $(4); \
    $(VIEWS_CHECK) wrapper $(3) $(dir $(4))wrapper.v > /dev/null && \
    $(VIEWS_ENV_$(1)) CORNERS=$(2) MODEL_LIB=$(3) MODEL_LEF=$(VIEWS_BUILD_$(1))/final/views/$(DESIGN_NAME).lef \
    MODEL_WRAPPER=$(dir $(4))wrapper.v FUNC_SDC=$(VIEWS_SDC_$(1)) MODEL_SLACK=$(4) \
    SIGNOFF_TSV=$(VIEWS_SIGNOFF_$(1))/timing/func/$(SIGNOFF_CORNER_$(2))/sta.tsv \
    $(PNR) $(FLOW)/model_check.tcl > $(4:.tsv=.log) 2>&1 \
    || { tail -n 5 $(4:.tsv=.log); echo "revision $(1) $(2): the model's session failed (see $(4:.tsv=.log))"; }

# $(call view_timing,REVISION,CORNER,MODEL_SLACK): the comparison with sign-off
view_timing = $(VIEWS_CHECK) timing --model $(3) \
    --signoff $(VIEWS_SIGNOFF_$(1))/timing/func/$(SIGNOFF_CORNER_$(2))/sta.tsv \
    --report $(VIEWS_SIGNOFF_$(1))/report.json --layout $(VIEWS_BUILD_$(1))/final/$(DESIGN_NAME).def \
    --lef $(CELL_LEF) $(MACRO_LEFS) --tolerance $(VIEWS_TOLERANCE_NS) \
    --label "revision $(1) $(2)" --out $(3:.tsv=_compared.tsv)

# $(call view_pins,REVISION): the abstract against the DEF and GDS
view_pins = $(VIEWS_GDS_CHECK) pins --lef $(VIEWS_BUILD_$(1))/final/views/$(DESIGN_NAME).lef \
    --layout $(VIEWS_BUILD_$(1))/final/$(DESIGN_NAME).def --gds $(VIEWS_BUILD_$(1))/final/$(DESIGN_NAME).gds \
    --map $(GDS_MAP) --label "revision $(1) pins"

check-views:
	@status=0; \
	$(MAKE) --no-print-directory check-views-timing || status=1; \
	$(MAKE) --no-print-directory check-views-pins || status=1; \
	exit $$status

check-views-timing:
	@status=0; \
	$(foreach rev,$(VIEW_REVISIONS),$(foreach corner,$(VIEW_CORNERS), \
	    mkdir -p $(VIEWS_WORK)/$(rev)/$(corner); \
	    $(call view_session,$(rev),$(corner),$(VIEWS_MODELS_$(rev))/$(DESIGN_NAME)_$(corner).lib,$(VIEWS_WORK)/$(rev)/$(corner)/model_slack.tsv); \
	    $(call view_timing,$(rev),$(corner),$(VIEWS_WORK)/$(rev)/$(corner)/model_slack.tsv) || status=1;)) \
	exit $$status

check-views-pins:
	@status=0; \
	$(foreach rev,$(VIEW_REVISIONS),$(call view_pins,$(rev)) || status=1;) \
	exit $$status

# Each case must make its check fail with the message that it expects.
# Timing cases change revision A's slow model or its sign-off rows, whose
# sign-off run is whole; pin cases change revision B's abstract or GDS.
# A Liberty case shifts one arc by twice the tolerance on a port whose slack
# sign-off gives exactly. On a bounded port the same fault would mostly go
# unseen, since the bounds there are often open on one side and up to 1.4 ns
# wide, so the one bounded case (setup_above_bounds) needs 22 tolerances.
SELFTEST_DIR = $(VIEWS_WORK)/selftest

check-views-selftest:
	@mkdir -p $(SELFTEST_DIR); passed=0; failed=0; \
	for case in tests/cases/views/*.json; do \
	    name=$$(basename $$case .json); \
	    kind=$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["check"])' $$case); \
	    if [ $$kind = timing ]; then \
	        lib=$(VIEWS_MODELS_a)/$(DESIGN_NAME)_slow.lib; \
	        if grep -q '"liberty"' $$case; then \
	            $(VIEWS_CHECK) liberty-case $$case $$lib $(SELFTEST_DIR)/$$name.lib --tolerance $(VIEWS_TOLERANCE_NS); \
	            lib=$(SELFTEST_DIR)/$$name.lib; \
	        fi; \
	        $(call view_session,a,slow,$$lib,$(SELFTEST_DIR)/$$name.tsv); \
	        $(call view_timing,a,slow,$(SELFTEST_DIR)/$$name.tsv) --case $$case > $(SELFTEST_DIR)/$$name.out; \
	    else \
	        $(call view_pins,b) --case $$case > $(SELFTEST_DIR)/$$name.out; \
	    fi; \
	    if [ $$? -eq 0 ]; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	    tail -n 1 $(SELFTEST_DIR)/$$name.out; \
	done; \
	echo "check-views-selftest: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0
