# Layout flow after placement for dse

# Take the tool commands
ifeq ($(filter %tools/tools.mk,$(MAKEFILE_LIST)),)
include tools/tools.mk
endif

FLOW_DIR ?= build/dse
LAYOUT_SDC ?= constraints/dse_1200_func.sdc
PYTHON_EXE ?= python3
VIEW_CORNERS ?= SS TT FF

PLACED_DB := $(FLOW_DIR)/place/dse.odb
CTS_DIR := $(FLOW_DIR)/cts
ROUTE_DIR := $(FLOW_DIR)/route
ECO_DIR := $(FLOW_DIR)/eco
FINAL_DIR ?= $(FLOW_DIR)/final
VIEWS_DIR ?= $(FLOW_DIR)/views
LAYOUT_NOTES := $(FLOW_DIR)/route_notes.txt

LAYOUT_SETTINGS := constraints/dse_func.sdc flow/config.tcl flow/setup.tcl flow/config_layout.tcl flow/extract.tcl tools/layout_options.tcl \
    $(PRODUCT_SETTINGS)
CTS_INPUTS := $(PLACED_DB) $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/cts.tcl flow/scan.tcl flow/spares.tcl flow/clock_branches.tcl
ROUTE_INPUTS := $(CTS_DIR)/dse.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/route.tcl
ECO_INPUTS := $(ROUTE_DIR)/dse.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/eco.tcl
# The final stage takes the timing repair's database, or a metal change's
FINAL_FROM ?= $(ECO_DIR)/dse.odb
FINAL_INPUTS := $(FINAL_FROM) $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/final.tcl flow/merge_gds.py
VIEWS_INPUTS := $(FINAL_DIR)/dse.odb $(LAYOUT_SDC) $(LAYOUT_SETTINGS) flow/views.tcl

.PHONY: cts route eco final views layout layout-notes layout-inputs-changed test-layout-bad

# Hash a stage's inputs
# The hash file is rewritten only when the content of an input or the command
# changes, so a stage reruns on new content and never on a new date alone.
define hash_layout_inputs
	@mkdir -p $(@D)
	@{ echo "$(PNR_RUN)"; $(if $(2),echo "$(2)";) sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $(@D) changed"; fi
endef

$(CTS_DIR)/inputs.sha256: $(CTS_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(CTS_INPUTS))

$(ROUTE_DIR)/inputs.sha256: $(ROUTE_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(ROUTE_INPUTS))

$(ECO_DIR)/inputs.sha256: $(ECO_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(ECO_INPUTS))

$(FINAL_DIR)/inputs.sha256: $(FINAL_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(FINAL_INPUTS))

$(VIEWS_DIR)/inputs.sha256: $(VIEWS_INPUTS) layout-inputs-changed
	$(call hash_layout_inputs,$(VIEWS_INPUTS),$(VIEW_HASH_SETTINGS))

layout-inputs-changed:

# Stop a recipe when the tool in a pipe fails
LAYOUT_TARGETS := $(CTS_DIR)/dse.odb $(ROUTE_DIR)/dse.odb $(ECO_DIR)/dse.odb $(FINAL_DIR)/dse.odb \
    $(VIEWS_DIR)/dse.lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dse_$(corner).lib)
$(LAYOUT_TARGETS): SHELL := /bin/bash
$(LAYOUT_TARGETS): .SHELLFLAGS := -o pipefail -ec

# Run one stage
# A stage that fails leaves no database, so the next call runs it again.
define run_layout_stage
	@echo "layout: $(1) from $(2)"
	rm -f $@
	$(3) DSE_SDC=$(LAYOUT_SDC) STAGE_DIR=$(@D) PYTHON_EXE=$(PYTHON_EXE) \
	    $(PNR_RUN) flow/$(1).tcl 2>&1 | tee $(@D)/$(1).log || { rm -f $@; exit 1; }
	@test -s $@ || { echo "layout: $(1) wrote no database"; exit 1; }
endef

# Clock tree and repair
cts: $(CTS_DIR)/dse.odb

$(CTS_DIR)/dse.odb: $(CTS_DIR)/inputs.sha256
	$(call run_layout_stage,cts,$(PLACED_DB),PLACE_DB=$(PLACED_DB))

# Global and detailed routing
route: $(ROUTE_DIR)/dse.odb

$(ROUTE_DIR)/dse.odb: $(ROUTE_DIR)/inputs.sha256
	$(call run_layout_stage,route,$(CTS_DIR)/dse.odb,CTS_DB=$(CTS_DIR)/dse.odb)

# Timing repair on the routed design
eco: $(ECO_DIR)/dse.odb

$(ECO_DIR)/dse.odb: $(ECO_DIR)/inputs.sha256
	$(call run_layout_stage,eco,$(ROUTE_DIR)/dse.odb,ROUTE_DB=$(ROUTE_DIR)/dse.odb)

# Fill, final database and GDS
final: $(FINAL_DIR)/dse.odb

$(FINAL_DIR)/dse.odb: $(FINAL_DIR)/inputs.sha256
	$(call run_layout_stage,final,$(FINAL_FROM),ECO_DB=$(FINAL_FROM))
	@test -s $(FINAL_DIR)/dse.gds || { echo "layout: final wrote no GDS"; rm -f $@; exit 1; }

layout: final layout-notes

# Hand-off views
# Each corner's timing view and each mode's constraints at each corner are
# written in a session of their own. The layout session writes the layout,
# netlist and parasitics views, and the GDS is the final stage's own. The
# constraints sessions read the parasitics view, so they follow the layout
# session.
VIEW_SHIFT_SDC ?= constraints/dse_shift.sdc
VIEW_MODES := func shift
OPENROAD_RUN ?= openroad -no_init -exit
VIEW_THREADS ?=
VIEW_SDC_FILES := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dse_$(mode)_$(corner).sdc))
# Functional constraints of the other grades
# VIEW_GRADES names each grade that the product is signed off at beside the
# one it is built to, by its core period in ps; VIEW_GRADE_SDC_PERIOD gives
# that grade's functional constraints and VIEW_GRADE_SIGNOFF_DIR_PERIOD its
# sign-off run. Each grade gets one functional file a corner,
# dse_PERIOD_func_CORNER.sdc. The shift files serve every grade, which
# VIEW_SHIFT_GRADES names in their header. The Makefile sets these for the L.
VIEW_GRADES ?=
VIEW_SHIFT_GRADES ?=
VIEW_GRADE_SDC_FILES := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dse_$(grade)_func_$(corner).sdc))
VIEW_HASH_SETTINGS := $(strip $(foreach grade,$(VIEW_GRADES),grade $(grade) $(VIEW_GRADE_SDC_$(grade))) $(if $(VIEW_SHIFT_GRADES),shift serves $(VIEW_SHIFT_GRADES)))
VIEW_FILES := $(VIEWS_DIR)/dse.gds $(VIEWS_DIR)/dse.lef $(VIEW_SDC_FILES) $(VIEW_GRADE_SDC_FILES) \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/dse_$(corner).lib)

$(VIEWS_DIR)/inputs.sha256: $(VIEW_SHIFT_SDC)
$(VIEWS_DIR)/inputs.sha256: $(foreach grade,$(VIEW_GRADES),$(VIEW_GRADE_SDC_$(grade)))
$(VIEW_SDC_FILES) $(VIEW_GRADE_SDC_FILES): SHELL := /bin/bash
$(VIEW_SDC_FILES) $(VIEW_GRADE_SDC_FILES): .SHELLFLAGS := -o pipefail -ec

views: $(VIEW_FILES)

# Run one view session
# The layout tool writes the layout and timing views. The constraints views
# are written by openroad, whose timer the block's sign-off timing uses, so
# that each port delay names the register that sign-off chooses at the
# corner: the layout tool's timer chose another at every corner.
VIEW_SDC_RUN ?= $(OPENROAD_RUN)
define run_view_session
	rm -f $@
	FINAL_DB=$(FINAL_DIR)/dse.odb FINAL_DEF=$(FINAL_DIR)/dse.def STAGE_DIR=$(VIEWS_DIR) VIEW_THREADS=$(VIEW_THREADS) $(1) \
	    $(or $(3),$(PNR_RUN)) flow/views.tcl 2>&1 | tee $(VIEWS_DIR)/$(2).log || { rm -f $@; exit 1; }
	@test -s $@ || { echo "layout: $@ was not written"; exit 1; }
endef

$(VIEWS_DIR)/dse.lef: $(VIEWS_DIR)/inputs.sha256
	@echo "layout: layout, netlist and parasitics views"
	$(call run_view_session,DSE_SDC=$(LAYOUT_SDC) VIEW_SESSION=layout,views)

$(VIEWS_DIR)/dse_func_%.sdc: $(VIEWS_DIR)/dse.lef
	@echo "layout: functional constraints view at $*"
	$(call run_view_session,DSE_SDC=$(LAYOUT_SDC) VIEW_SESSION=constraints VIEW_MODE=func VIEW_CORNER=$*,views_func_$*,$(VIEW_SDC_RUN))

$(VIEWS_DIR)/dse_shift_%.sdc: $(VIEWS_DIR)/dse.lef
	@echo "layout: shift constraints view at $*"
	$(call run_view_session,DSE_SDC=$(VIEW_SHIFT_SDC) VIEW_SHIFT_GRADES='$(VIEW_SHIFT_GRADES)' VIEW_SESSION=constraints VIEW_MODE=shift VIEW_CORNER=$*,views_shift_$*,$(VIEW_SDC_RUN))

# The stem is PERIOD_func_CORNER
$(VIEW_GRADE_SDC_FILES): $(VIEWS_DIR)/dse_%.sdc: $(VIEWS_DIR)/dse.lef
	@echo "layout: functional constraints view of the $(word 1,$(subst _, ,$*)) ps grade at $(word 3,$(subst _, ,$*))"
	$(call run_view_session,DSE_SDC=$(VIEW_GRADE_SDC_$(word 1,$(subst _, ,$*))) VIEW_GRADE=$(word 1,$(subst _, ,$*)) \
	    VIEW_SESSION=constraints VIEW_MODE=func VIEW_CORNER=$(word 3,$(subst _, ,$*)),views_$*,$(VIEW_SDC_RUN))

$(VIEWS_DIR)/dse_%.lib: $(VIEWS_DIR)/inputs.sha256
	@echo "layout: timing view at $*"
	$(call run_view_session,DSE_SDC=$(LAYOUT_SDC) VIEW_SESSION=timing VIEW_CORNER=$*,views_$*)

$(VIEWS_DIR)/dse.gds: $(FINAL_DIR)/dse.odb
	@echo "layout: GDS view from $(FINAL_DIR)"
	@test -s $(FINAL_DIR)/dse.gds || { echo "layout: no GDS in $(FINAL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	cp $(FINAL_DIR)/dse.gds $@.new
	mv $@.new $@

# Read every view back
# Each corner's timing view and the netlist with its parasitics are read in
# sessions of their own, the LEF and GDS once. A missing or empty view fails
# before any session runs.
OPENROAD_RUN ?= openroad -no_init -exit
VIEW_MACROS ?= fakeram_256x64
VIEW_CHECK_DIR ?= $(FLOW_DIR)/views_check
VIEW_BAD_DIR ?= $(FLOW_DIR)/views_bad
VIEW_CHECK_THREADS ?= 4
VIEW_CHECK_JOBS ?= 3
# The sign-off run that judged this layout, for the correlation of the
# views' timing with the block's; VIEW_CORRELATION_ALLOW may name an engine
# difference as MODE/CORNER/SIDE=REASON, and names none.
VIEW_SIGNOFF_DIR ?= $(PRODUCT_SIGNOFF_DIR)
VIEW_LAYOUT_DEF ?= $(FINAL_DIR)/dse.def
VIEW_CORRELATION_ALLOW ?=
VIEW_CHECK_SESSIONS ?= gds layout $(foreach corner,$(VIEW_CORNERS),model-$(corner) \
    $(foreach mode,$(VIEW_MODES) $(foreach grade,$(VIEW_GRADES),$(grade)_func),netlist-$(corner)-$(mode)))
VIEW_NAMES := dse.gds dse.lef dse.v dse.spef $(notdir $(VIEW_SDC_FILES) $(VIEW_GRADE_SDC_FILES)) \
    $(foreach corner,$(VIEW_CORNERS),dse_$(corner).lib)
# Each other grade's correlation: PERIOD:SIGN-OFF-FOLDER
VIEW_GRADE_CORRELATIONS = $(foreach grade,$(VIEW_GRADES),$(grade):$(VIEW_GRADE_SIGNOFF_DIR_$(grade)))

.PHONY: check-views test-views-bad liberty-ports

check-views:
	@mkdir -p $(VIEW_CHECK_DIR)
	@missing=""; \
	for view in $(VIEW_NAMES); do \
	    if [ -s $(VIEWS_DIR)/$$view ]; then ls -l $(VIEWS_DIR)/$$view | awk '{print "check_views: figure view", $$NF, $$5, "bytes"}'; \
	    else missing="$$missing $$view"; fi; \
	done; \
	if [ -n "$$missing" ]; then echo "check_views: FAIL views missing or empty:$$missing"; exit 1; fi
	@run_session() { \
	    session=$$1; log=$(VIEW_CHECK_DIR)/$$session.log; rm -f $(VIEW_CHECK_DIR)/$$session.status; \
	    if [ $$session = gds ]; then \
	        $(PYTHON_EXE) flow/check_views_gds.py --gds $(VIEWS_DIR)/dse.gds --lef $(VIEWS_DIR)/dse.lef \
	            --netlist $(VIEWS_DIR)/dse.v --top dse $(foreach macro,$(VIEW_MACROS),--macro $(macro)) > $$log 2>&1; \
	    else \
	        VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) CHECK_SESSION=$$session CHECK_THREADS=$(VIEW_CHECK_THREADS) \
	            $(OPENROAD_RUN) flow/check_views.tcl > $$log 2>&1; \
	    fi; \
	    echo $$? > $(VIEW_CHECK_DIR)/$$session.status; \
	}; \
	for session in $(VIEW_CHECK_SESSIONS); do \
	    while [ $$(jobs -rp | wc -l) -ge $(VIEW_CHECK_JOBS) ]; do wait -n || true; done; \
	    echo "check_views: session $$session"; \
	    run_session $$session & \
	done; \
	wait; \
	failed=""; \
	for session in $(VIEW_CHECK_SESSIONS); do \
	    log=$(VIEW_CHECK_DIR)/$$session.log; \
	    echo "check_views: results of session $$session"; \
	    grep -E "^check_views: (FAIL|PASS|figure)" $$log || tail -n 5 $$log; \
	    [ "$$(cat $(VIEW_CHECK_DIR)/$$session.status 2>/dev/null)" = 0 ] || failed="$$failed $$session"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_views: failed:$$failed"; exit 1; fi; \
	echo "check_views: every view read back"
	@failed=""; \
	echo "check_views: correlation with sign-off in $(VIEW_SIGNOFF_DIR)"; \
	$(PYTHON_EXE) scripts/view_correlation.py --signoff $(VIEW_SIGNOFF_DIR) --checks $(VIEW_CHECK_DIR) \
	    --layout $(VIEW_LAYOUT_DEF) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --table $(VIEW_CHECK_DIR)/correlation.tsv $(foreach entry,$(VIEW_CORRELATION_ALLOW),--allow '$(entry)') \
	    || failed="$$failed build-grade"; \
	for entry in $(VIEW_GRADE_CORRELATIONS); do \
	    grade=$${entry%%:*}; folder=$${entry#*:}; \
	    echo "check_views: correlation of the $$grade ps grade with sign-off in $$folder"; \
	    $(PYTHON_EXE) scripts/view_correlation.py --signoff $$folder --checks $(VIEW_CHECK_DIR) \
	        --layout $(VIEW_LAYOUT_DEF) --modes func=$${grade}_func shift --corners $(VIEW_CORNERS) \
	        --table $(VIEW_CHECK_DIR)/correlation_$$grade.tsv || failed="$$failed $$grade"; \
	done; \
	if [ -n "$$failed" ]; then echo "check_views: FAIL correlation:$$failed"; exit 1; fi; \
	echo "check_views: every correlation with sign-off passed"

# Show that the view check fails on bad views
test-views-bad:
	VIEWS_DIR=$(VIEWS_DIR) BAD_DIR=$(VIEW_BAD_DIR) CHECK_THREADS=$(VIEW_CHECK_THREADS) VIEW_MACROS="$(VIEW_MACROS)" \
	    OPENROAD_RUN="$(OPENROAD_RUN)" PYTHON_EXE=$(PYTHON_EXE) tests/views_bad/run.sh

# Show that the correlation with sign-off fails on bad inputs
# It needs the views, their check and the sign-off run of this layout.
VIEW_CORRELATION_BAD_DIR ?= $(FLOW_DIR)/views_correlation_bad
.PHONY: test-view-correlation-bad
test-view-correlation-bad:
	VIEWS_DIR=$(VIEWS_DIR) CHECK_DIR=$(VIEW_CHECK_DIR) SIGNOFF_DIR=$(VIEW_SIGNOFF_DIR) LAYOUT_DEF=$(VIEW_LAYOUT_DEF) \
	    GRADE_SIGNOFF_DIR=$(foreach grade,$(VIEW_GRADES),$(VIEW_GRADE_SIGNOFF_DIR_$(grade))) \
	    BAD_DIR=$(VIEW_CORRELATION_BAD_DIR) CHECK_THREADS=$(VIEW_CHECK_THREADS) OPENROAD_RUN="$(OPENROAD_RUN)" \
	    PYTHON_EXE=$(PYTHON_EXE) tests/views_bad/run_correlation.sh

# Compare the timing views with the block's own port timing
# The flat block is timed with the hand-off netlist and parasitics, once in
# sign-off conditions and once without input drivers, as the views are
# written, and each view under a top. The table goes to
# $(PORTS_DIR)/liberty_ports.rst.
PORTS_DIR ?= $(FLOW_DIR)/liberty_ports
PORTS_CORNERS ?= SS FF
PORTS_SESSIONS := $(foreach corner,$(PORTS_CORNERS),flat-$(corner)-signoff flat-$(corner)-nodriver view-$(corner)) table

liberty-ports:
	@mkdir -p $(PORTS_DIR)
	@for session in $(PORTS_SESSIONS); do \
	    echo "ports: session $$session"; \
	    VIEWS_DIR=$(VIEWS_DIR) PORTS_DIR=$(PORTS_DIR) PORTS_SESSION=$$session PORTS_CORNERS="$(PORTS_CORNERS)" \
	        $(OPENROAD_RUN) -threads $(VIEW_CHECK_THREADS) flow/liberty_ports.tcl > $(PORTS_DIR)/$$session.log 2>&1 || \
	        { tail -n 5 $(PORTS_DIR)/$$session.log; echo "ports: session $$session failed"; exit 1; }; \
	done
	@cat $(PORTS_DIR)/liberty_ports.rst
	@grep "^ports: " $(PORTS_DIR)/table.log

# Collect the stage figures
layout-notes:
	@for stage in $(CTS_DIR) $(ROUTE_DIR)/global $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR); do \
	    test -s $$stage/summary.txt || { echo "layout: no figures in $$stage"; exit 1; }; \
	done
	@for stage in $(CTS_DIR) $(ROUTE_DIR)/global $(ROUTE_DIR) $(ECO_DIR) $(FINAL_DIR); do \
	    cat $$stage/summary.txt; echo; \
	done > $(LAYOUT_NOTES)
	@echo "layout: stage figures in $(LAYOUT_NOTES)"

# Show that the layout checks fail on bad input
# A global route held to an overflow limit below zero must stop, and a GDS
# merge without the LVT cell layouts must refuse to write.
test-layout-bad: $(CTS_DIR)/dse.odb $(FINAL_DIR)/dse.odb
	@mkdir -p $(FLOW_DIR)/test_layout_bad
	@if CTS_DB=$(CTS_DIR)/dse.odb DSE_SDC=$(LAYOUT_SDC) STAGE_DIR=$(FLOW_DIR)/test_layout_bad ROUTE_OVERFLOW_LIMIT=-1 \
	    $(PNR_RUN) flow/route.tcl > $(FLOW_DIR)/test_layout_bad/route.log 2>&1; then \
	    echo "layout: route passed an overflow limit of -1"; exit 1; fi
	@grep -q "over the limit of -1" $(FLOW_DIR)/test_layout_bad/route.log || \
	    { echo "layout: route failed for another reason"; exit 1; }
	@echo "layout: route stopped on the overflow limit, as it must"
	@if $(PYTHON_EXE) flow/merge_gds.py --def $(FINAL_DIR)/dse.def --tech $(FLOW_DIR)/platform/asap7/KLayout/asap7.lyt \
	    $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64,--lef $(abspath $(FLOW_DIR)/platform/asap7/lef/$(lef).lef)) \
	    --gds $(abspath $(FLOW_DIR)/platform/asap7/gds/asap7sc7p5t_28_SL_220121a.gds) --empty fakeram_256x64 \
	    --out $(FLOW_DIR)/test_layout_bad/dse.gds > $(FLOW_DIR)/test_layout_bad/merge.log 2>&1; then \
	    echo "layout: GDS merge passed without the LVT layouts"; exit 1; fi
	@grep -q "no layout for" $(FLOW_DIR)/test_layout_bad/merge.log || \
	    { echo "layout: GDS merge failed for another reason"; exit 1; }
	@echo "layout: GDS merge refused missing layouts, as it must"

# Picture of the routed layout for the README
# Each product has its own, runs/layout/PRODUCT.png.
picture-final: $(FINAL_DIR)/dse.odb flow/picture.tcl
	@echo "layout: picture of the routed layout"
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/dse.def PICTURE_PNG=runs/layout/$(PICTURE_NAME).png PICTURE_WIRES=1 \
	    PICTURE_WIDTH=600 $(PICTURE_RUN) flow/picture.tcl 2>&1 | tee $(FINAL_DIR)/picture.log
	@test -s runs/layout/$(PICTURE_NAME).png || { echo "layout: no picture written"; exit 1; }

# Compare the abstract with an earlier release's
# VIEWS_BEFORE names the earlier release's views: release 1.2's are written
# by make eco-views in a checkout of its commit, c319f29. The outline and
# every pin (order, direction, use, layers and shapes, supply pins on M9
# among them) must be equal; the obstructions are reported.
VIEWS_BEFORE ?= build/dse/eco_1.2/views

.PHONY: view-diff test-view-diff-bad
view-diff:
	$(PYTHON_EXE) scripts/view_diff.py --before $(VIEWS_BEFORE) --after $(VIEWS_DIR) --views dse.lef

# Show the comparison failing on a moved pin, a missing pin and a taller outline
test-view-diff-bad:
	VIEWS_BEFORE=$(VIEWS_BEFORE) VIEWS_DIR=$(VIEWS_DIR) PYTHON_EXE=$(PYTHON_EXE) tests/view_diff_bad/run.sh

# Compare the derivative's abstract with the L's
# The outline, the pin positions, the side of the command and snoop pins and
# the obstructions may differ. The pin names, direction and use, each pin's
# layer class against its edge, the order along every edge and the supply
# pins must hold, and the bottom and left pins keep their layers. The layer
# directions come from the kit's technology LEF. Run it as make
# PRODUCT=dse_rect view-diff-rect.
VIEWS_L ?= build/dse/views
VIEW_TECH_LEF ?= $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: view-diff-rect test-view-diff-rect-bad
view-diff-rect:
	@test "$(PRODUCT)" = dse_rect || { echo "layout: view-diff-rect checks the derivative, run make PRODUCT=dse_rect view-diff-rect"; exit 1; }
	$(PYTHON_EXE) scripts/view_diff.py --derivative --tech-lef $(VIEW_TECH_LEF) --before $(VIEWS_L) --after $(VIEWS_DIR) --views dse.lef

# Show the derivative comparison failing on a missing pin, two swapped
# bottom pins, a changed direction and a side pin on a vertical layer
test-view-diff-rect-bad:
	@test "$(PRODUCT)" = dse_rect || { echo "layout: test-view-diff-rect-bad checks the derivative, run make PRODUCT=dse_rect test-view-diff-rect-bad"; exit 1; }
	VIEWS_L=$(VIEWS_L) VIEWS_DIR=$(VIEWS_DIR) BAD_DIR=$(FLOW_DIR)/view_diff_rect_bad VIEW_TECH_LEF=$(VIEW_TECH_LEF) \
	    PYTHON_EXE=$(PYTHON_EXE) tests/view_diff_bad/run_rect.sh

# Setup slack of the final layout by path class
# The final database is timed at SS with the parasitics of a sign-off run of
# the same layout (CLASS_SIGNOFF_DIR, its --out folder) and the built tree.
CLASS_SIGNOFF_DIR ?= $(PRODUCT_SIGNOFF_DIR)
CLASS_SDC ?= $(LAYOUT_SDC)

.PHONY: path-classes-final
path-classes-final: SHELL := /bin/bash
path-classes-final: .SHELLFLAGS := -o pipefail -ec
path-classes-final:
	@test -s $(CLASS_SIGNOFF_DIR)/parasitics/SS.spef || { echo "layout: no $(CLASS_SIGNOFF_DIR)/parasitics/SS.spef"; exit 1; }
	@mkdir -p $(FLOW_DIR)/path_classes_final
	LAYOUT_DB=$(FINAL_DIR)/dse.odb CLASS_SPEF=$(CLASS_SIGNOFF_DIR)/parasitics/SS.spef DSE_SDC=$(CLASS_SDC) \
	    STAGE_DIR=$(FLOW_DIR)/path_classes_final \
	    $(PNR_RUN) flow/path_classes.tcl 2>&1 | tee $(FLOW_DIR)/path_classes_final/path_classes.log | grep "^path_classes:"
	@test -s $(FLOW_DIR)/path_classes_final/classes.rst || { echo "layout: no path class table"; exit 1; }

# Window in which scan_en may change
# No mode times scan_en, since each holds it by case analysis. The final
# database is timed in shift with scan_en free, one corner a session, with
# the parasitics of a sign-off run of the same layout (WINDOW_SIGNOFF_DIR).
# Every load of the scan enable tree must be timed.
WINDOW_SIGNOFF_DIR ?= $(PRODUCT_SIGNOFF_DIR)
WINDOW_CORNERS ?= SS FF
WINDOW_DIR ?= $(FLOW_DIR)/scan_enable
WINDOW_DB ?= $(FINAL_DIR)/dse.odb

.PHONY: scan-enable-window test-scan-enable-window-bad
scan-enable-window:
	@mkdir -p $(WINDOW_DIR)
	@for corner in $(WINDOW_CORNERS); do \
	    echo "scan_enable: session $$corner"; \
	    LAYOUT_DB=$(WINDOW_DB) WINDOW_SPEF=$(WINDOW_SIGNOFF_DIR)/parasitics/$$corner.spef WINDOW_CORNER=$$corner \
	        STAGE_DIR=$(WINDOW_DIR) $(PNR_RUN) flow/scan_enable_window.tcl > $(WINDOW_DIR)/$$corner.log 2>&1 || \
	        { tail -n 3 $(WINDOW_DIR)/$$corner.log; echo "scan_enable: session $$corner failed"; exit 1; }; \
	    grep "^scan_enable: " $(WINDOW_DIR)/$$corner.log; \
	done

# Show the window failing on a tree with one leaf buffer cut from its input
test-scan-enable-window-bad:
	WINDOW_DB=$(WINDOW_DB) WINDOW_SPEF=$(WINDOW_SIGNOFF_DIR)/parasitics/SS.spef BAD_DIR=$(FLOW_DIR)/scan_enable_bad \
	    PNR_RUN="$(PNR_RUN)" tests/scan_enable_bad/run.sh
