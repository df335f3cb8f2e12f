# ============================================================================
# Makefile : synthesis, layout and checks of both levels
# ============================================================================

BUILD          ?= build
LEVELS         := rx_port arakan_rbb
LAYOUT_THREADS ?= 4
FLOW_HOME      ?= /opt/orfs/flow
PDK_ROOT       ?= /opt/pdk
SIGNOFF        ?= signoff
OPENROAD       ?= openroad
export FLOW_HOME PDK_ROOT

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.PHONY: FORCE synth floorplan place cts route final views images check ci

include tools/tools.mk
include tools/layout.mk

# ---- inputs by level ----------------------------------------------------------
# The synthesis rules in tools/tools.mk give each level's netlist; the layout
# reads the functional constraints, whose free scan enable also lets shift
# paths be repaired.
NETLIST_rx_port    ?= $(call SYNTH_NETLIST,rx_port)
NETLIST_arakan_rbb ?= $(call SYNTH_NETLIST,arakan_rbb)
SDC_rx_port        ?= constraints/rx_port_func.sdc
SDC_arakan_rbb     ?= constraints/arakan_rbb_func.sdc
SHIFT_SDC_rx_port    ?= constraints/rx_port_shift.sdc
SHIFT_SDC_arakan_rbb ?= constraints/arakan_rbb_shift.sdc

# Pictures and views are made from a saved stage and do not start it again.
# Scripts named after a later stage (cts_*, route_*, final_*, and the tool's
# layout_cts_* and layout_route_* hooks) start only that stage and the ones
# after it.
LATE_FILES   = $(foreach stage,cts route final,$(wildcard flow/*/$(stage)_*.tcl)) $(wildcard flow/*/eco.tcl)
COMMON_FILES = $(filter-out %/image.tcl %/clock_image.tcl %/views.tcl %/clock_report.tcl $(LATE_FILES),$(sort $(wildcard flow/common/*.tcl))) tools/layout.mk tools/layout_rc.tcl
LEVEL_FILES  = $(filter-out $(LATE_FILES),$(sort $(wildcard flow/$(1)/*))) $(COMMON_FILES)
STAGE_FILES  = $(sort $(wildcard flow/common/$(2)_*.tcl flow/$(1)/$(2)_*.tcl tools/layout_$(2)_*.tcl))
SDC_FILES    = $(sort $(wildcard constraints/$(1)*.sdc))

# The top is laid out against the routed partition's abstract, its
# functional models and layout, and the clock tree's shift step reads the
# shift models.  The clock files give the partition's pin-to-gate delay at
# each corner, to which the top's trunk is balanced.
VIEW_MODES   := func shift
VIEW_CORNERS := slow typ fast
VIEW_FILES    = $(addprefix $(BUILD)/$(1)/views/$(1),.lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef) \
                  $(foreach mode,$(VIEW_MODES),_$(mode).sdc $(foreach corner,$(VIEW_CORNERS),_$(mode)_$(corner).lib)))
MODE_VIEWS    = $(addprefix $(BUILD)/$(1)/views/$(1),.lef $(foreach corner,$(VIEW_CORNERS),_$(2)_$(corner).lib))

PARTITION_CLOCKS      = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/rx_port/views/rx_port_$(corner)_clock.tcl)
PARTITION_VIEWS       = $(call MODE_VIEWS,rx_port,func) $(PARTITION_CLOCKS)
PARTITION_SHIFT_VIEWS = $(call MODE_VIEWS,rx_port,shift)
PARTITION_GDS         = $(BUILD)/rx_port/final/6_final.gds
VIEWS_rx_port    :=
VIEWS_arakan_rbb := $(PARTITION_VIEWS) $(PARTITION_SHIFT_VIEWS) $(PARTITION_GDS)

# ---- content stamps ---------------------------------------------------------
# A stage runs again only when the content of its inputs changes: each stamp
# holds the inputs' hashes and is rewritten only when they differ, and the
# inputs themselves are only ordered before it.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(LAYOUT_VERSION) $(3)"; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "stamp: $(1) inputs changed"; fi
endef

# ---- layout flow ------------------------------------------------------------
# $(1) level, $(2) absolute working folder
ORFS_IN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(2) RESULTS_DIR=$(2) LOG_DIR=$(2)/logs REPORTS_DIR=$(2)/reports OBJECTS_DIR=$(2)/objects \
    PARTITION_VIEWS="$(abspath $(PARTITION_VIEWS))" PARTITION_GDS=$(abspath $(PARTITION_GDS)) \
    LEVEL_SDC=$(CURDIR)/$(SDC_$(1)) \
    NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_TOOL_VARS)

# $(1) level, $(2) stage folder below the level's build folder
ORFS = $(call ORFS_IN,$(1),$(abspath $(BUILD)/$(1)/$(2)))

# Stage report, DEF and netlist of a saved database.
STAGE_REPORT = cd $(BUILD)/$(1)/$(2) && STAGE_NAME=$(3) $(call ORFS,$(1),$(2)) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(3)_report > /dev/null

# Picture of a stage, drawn by OpenROAD from the DEF.
STAGE_IMAGE = cd $(BUILD)/$(1)/$(2) && QT_QPA_PLATFORM=offscreen STAGE_DEF=$(3).def \
    STAGE_IMAGE=$(3).png $(call ORFS,$(1),$(2)) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=$(3)_image > /dev/null

# Picture of one clock's tree in a stage, drawn with KLayout from records
# that OpenROAD writes of the stage's DEF (build/LEVEL/STAGE/NAME_clock.png).
# Its log is kept beside the picture.
CLOCK_PYTHON ?= $(or $(PYTHON_EXE),python3)
CLOCK_LEVEL   = $(word 1,$(subst /, ,$(1)))
CLOCK_STAGE   = $(word 2,$(subst /, ,$(1)))

$(BUILD)/%_clock.png: $(BUILD)/%.def flow/common/clock_image.tcl scripts/clock_image.py
	cd $(@D) && QT_QPA_PLATFORM=offscreen STAGE_DEF=$(*F).def CLOCK_RECORDS=$(*F)_clock.txt \
	    $(call ORFS,$(call CLOCK_LEVEL,$*),$(call CLOCK_STAGE,$*)) OPENROAD_EXE=$(shell command -v $(OPENROAD)) \
	    LOG_DIR=$(abspath $(@D)) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_image.tcl RUN_LOG_NAME_STEM=$(*F)_clock > /dev/null
	$(CLOCK_PYTHON) scripts/clock_image.py $(@D)/$(*F)_clock.txt $@ --clock core_clk --title "$(call CLOCK_LEVEL,$*) $(*F)"

.PHONY: clock-images
clock-images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/6_final_clock.png)

# A level's ECO script on the routed database, if it has one, and the stage
# that the final stage takes.
ECO_SCRIPT = $(wildcard flow/$(1)/eco.tcl)
FINAL_FROM = $(if $(call ECO_SCRIPT,$(1)),eco,route)

define level_rules
# floorplan
$(BUILD)/$(1)/floorplan/inputs.sha256: FORCE | $(NETLIST_$(1)) $(VIEWS_$(1))
	$$(call stamp,$(1) floorplan,$(NETLIST_$(1)) $(call SDC_FILES,$(1)) $(call LEVEL_FILES,$(1)) $(VIEWS_$(1)))

$(BUILD)/$(1)/floorplan/2_floorplan.odb: $(BUILD)/$(1)/floorplan/inputs.sha256
	find $$(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $$(@D)/logs
	cp $(NETLIST_$(1)) $$(@D)/1_2_yosys.v
	echo "source $(CURDIR)/$(SDC_$(1))" > $$(@D)/1_2_yosys.sdc
	$$(call ORFS,$(1),floorplan) do-1_synth do-floorplan
	$$(call STAGE_REPORT,$(1),floorplan,2_floorplan)

# placement
$(BUILD)/$(1)/place/inputs.sha256: FORCE | $(BUILD)/$(1)/floorplan/2_floorplan.odb
	$$(call stamp,$(1) place,$(BUILD)/$(1)/floorplan/inputs.sha256 $(call LEVEL_FILES,$(1)))

$(BUILD)/$(1)/place/3_place.odb: $(BUILD)/$(1)/place/inputs.sha256
	find $$(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $$(@D)/logs
	cp $(BUILD)/$(1)/floorplan/2_floorplan.odb $(BUILD)/$(1)/floorplan/2_floorplan.sdc $$(@D)/
	$$(call ORFS,$(1),place) do-place
	$$(call STAGE_REPORT,$(1),place,3_place)

$(BUILD)/$(1)/place/3_place.png: $(BUILD)/$(1)/place/3_place.odb flow/common/image.tcl
	$$(call STAGE_IMAGE,$(1),place,3_place)

# clock tree
$(BUILD)/$(1)/cts/inputs.sha256: FORCE | $(BUILD)/$(1)/place/3_place.odb
	$$(call stamp,$(1) cts,$(BUILD)/$(1)/place/inputs.sha256 $(call STAGE_FILES,$(1),cts))

$(BUILD)/$(1)/cts/4_cts.odb: $(BUILD)/$(1)/cts/inputs.sha256
	find $$(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $$(@D)/logs
	cp $(BUILD)/$(1)/place/3_place.odb $(BUILD)/$(1)/place/3_place.sdc $$(@D)/
	$$(call ORFS,$(1),cts) do-cts
	printf 'set ::clock_tree_built 1\nsource $(CURDIR)/$(SHIFT_SDC_$(1))\n' > $$(@D)/4_cts_shift.sdc
	cd $$(@D) && $$(call ORFS,$(1),cts) $(if $(VIEWS_$(1)),PARTITION_VIEWS="$(abspath $(PARTITION_SHIFT_VIEWS))") run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/cts_shift.tcl RUN_LOG_NAME_STEM=4_2_cts_shift > /dev/null
	$$(call STAGE_REPORT,$(1),cts,4_cts)

# routing
# Detailed routing starts only when the global route's check passes.
$(BUILD)/$(1)/route/inputs.sha256: FORCE | $(BUILD)/$(1)/cts/4_cts.odb
	$$(call stamp,$(1) route,$(BUILD)/$(1)/cts/inputs.sha256 $(call STAGE_FILES,$(1),route))

$(BUILD)/$(1)/route/5_route.odb: $(BUILD)/$(1)/route/inputs.sha256
	find $$(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $$(@D)/logs
	cp $(BUILD)/$(1)/cts/4_cts.odb $(BUILD)/$(1)/cts/4_cts.sdc $$(@D)/
	$$(call ORFS,$(1),route) do-5_1_grt
	$$(call ORFS,$(1),route) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$$(call STAGE_REPORT,$(1),route,5_route)

# ECO on the routed database, for a level with a script flow/LEVEL/eco.tcl:
# it reads the routed database as 5_routed.odb and writes the mended one as
# 5_route.odb, which the final stage then takes.
$(BUILD)/$(1)/eco/inputs.sha256: FORCE | $(BUILD)/$(1)/route/5_route.odb
	$$(call stamp,$(1) eco,$(BUILD)/$(1)/route/inputs.sha256 $(call ECO_SCRIPT,$(1)))

$(BUILD)/$(1)/eco/5_route.odb: $(BUILD)/$(1)/eco/inputs.sha256
	find $$(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $$(@D)/logs
	cp $(BUILD)/$(1)/route/5_route.odb $$(@D)/5_routed.odb
	cp $(BUILD)/$(1)/route/5_route.sdc $$(@D)/5_routed.sdc
	cd $$(@D) && $$(call ORFS,$(1),eco) run RUN_SCRIPT=$(CURDIR)/$(call ECO_SCRIPT,$(1)) RUN_LOG_NAME_STEM=5_eco > /dev/null
	grep '^eco: ' $$(@D)/logs/5_eco.log

# final database, parasitics and GDS
$(BUILD)/$(1)/final/inputs.sha256: FORCE | $(BUILD)/$(1)/$(call FINAL_FROM,$(1))/5_route.odb
	$$(call stamp,$(1) final,$(BUILD)/$(1)/$(call FINAL_FROM,$(1))/inputs.sha256 $(call STAGE_FILES,$(1),final))

$(BUILD)/$(1)/final/6_final.odb $(BUILD)/$(1)/final/6_final.def $(BUILD)/$(1)/final/6_final.gds &: $(BUILD)/$(1)/final/inputs.sha256
	find $$(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $$(@D)/logs
	cp $(BUILD)/$(1)/$(call FINAL_FROM,$(1))/5_route.odb $(BUILD)/$(1)/$(call FINAL_FROM,$(1))/5_route.sdc $$(@D)/
	$$(call ORFS,$(1),final) do-finish
	$$(call ORFS,$(1),final) do-gds
	$$(call STAGE_REPORT,$(1),final,6_final)

$(BUILD)/$(1)/final/6_final.png: $(BUILD)/$(1)/final/6_final.def flow/common/image.tcl
	$$(call STAGE_IMAGE,$(1),final,6_final)

.PHONY: floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1)
eco-$(1): $(BUILD)/$(1)/$(call FINAL_FROM,$(1))/5_route.odb
floorplan-$(1): $(BUILD)/$(1)/floorplan/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/place/3_place.odb
cts-$(1): $(BUILD)/$(1)/cts/4_cts.odb
route-$(1): $(BUILD)/$(1)/route/5_route.odb
final-$(1): $(BUILD)/$(1)/final/6_final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---- views --------------------------------------------------------------------
# Written from each level's final database: the abstract, netlist and
# parasitics in one session, then the constraints of each mode and a model
# for each mode and corner in a session of its own, because with several
# corners loaded the fast model would take the slow clock-to-output.  The
# models' constraints leave out the port drivers, which a model would count
# into every arc.  The top's sessions load the partition's models of the same
# mode.  The reset ports end only on asynchronous reset pins, so their checks
# become recovery and removal.
VIEW_RESETS_rx_port    := core_rst_n
VIEW_RESETS_arakan_rbb := core_rst_n hresetn
VIEW_GATE_CLOCK_rx_port := core_clk

# $(1) level, $(2) step, $(3) mode, $(4) corners, $(5) folder if not the level's
VIEW_STEP = VIEW_SOURCE=6_final VIEW_STEP=$(2) VIEW_MODE=$(3) VIEW_CONSTRAINTS=$(CURDIR)/constraints \
    VIEW_RESETS="$(VIEW_RESETS_$(1))" VIEW_GATE_CLOCK=$(VIEW_GATE_CLOCK_$(1)) SKIP_DRIVERS=$(if $(filter model,$(2)),1,0) \
    $(call ORFS_IN,$(1),$(or $(5),$(abspath $(BUILD)/$(1)/views))) CORNERS="$(4)" \
    $(if $(VIEWS_$(1)),PARTITION_VIEWS="$(abspath $(call MODE_VIEWS,rx_port,$(or $(3),func)) $(if $(filter func,$(or $(3),func)),$(PARTITION_CLOCKS)))") \
    run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$(2)$(if $(3),_$(3))$(if $(filter model,$(2)),_$(4)) > /dev/null

# A constraint file stands alone: it sources nothing and names no path of
# the build machine.
SDC_ALONE = ! grep -HnE '(^|[[:space:];[])source[[:space:]]|(^|[[:space:]{"[])/[A-Za-z]' $(1)

define view_rules
$(BUILD)/$(1)/views/inputs.sha256: FORCE | $(BUILD)/$(1)/final/6_final.odb $(VIEWS_$(1))
	$$(call stamp,$(1) views,$(BUILD)/$(1)/final/inputs.sha256 flow/common/views.tcl $(call SDC_FILES,$(1)))

$(call VIEW_FILES,$(1)) $(if $(VIEW_GATE_CLOCK_$(1)),$(PARTITION_CLOCKS)) &: $(BUILD)/$(1)/views/inputs.sha256
	find $$(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $$(@D)/logs
	ln -s $(abspath $(BUILD)/$(1)/final/6_final.odb) $$(@D)/
	echo 'set ::clock_tree_built 1' > $$(@D)/views.sdc
	$$(call VIEW_STEP,$(1),layout,,slow)
	$(foreach mode,$(VIEW_MODES),$$(call VIEW_STEP,$(1),sdc,$(mode),$(VIEW_CORNERS)) && \
	    $(foreach corner,$(VIEW_CORNERS),$$(call VIEW_STEP,$(1),model,$(mode),$(corner)) &&)) true
	$$(call SDC_ALONE,$(foreach mode,$(VIEW_MODES),$$(@D)/$(1)_$(mode).sdc))

.PHONY: views-$(1)
views-$(1): $(call VIEW_FILES,$(1))
endef

$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# ---- committed views -------------------------------------------------------------
# The abstracts and models of both levels are kept under views/, and
# sign-off compares them with the ones just built.
COMMITTED_VIEWS = $(foreach level,$(LEVELS),$(filter %.lef %.lib,$(call VIEW_FILES,$(level))))

.PHONY: views-commit
views-commit: $(COMMITTED_VIEWS)
	$(foreach level,$(LEVELS),rm -rf views/$(level) && mkdir -p views/$(level) && \
	    cp $(filter %.lef %.lib,$(call VIEW_FILES,$(level))) views/$(level)/ &&) true

# Runs of the top's testbench that the project's simulator adds to the
# first nine for make boundary-bench. test=full is left out there, because
# its 1,025 tag reads take the simulator about a quarter of an hour.
BOUNDARY_MORE_TESTS = preamble reset_settings

# ---- stage targets ------------------------------------------------------------
# The top's synthesis reads the partition's model when it exists, so the
# partition is laid out and its views written before the top is started.
synth:  $(foreach level,$(LEVELS),synth-$(level))
views:  $(foreach level,$(LEVELS),views-$(level))
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/3_place.png $(BUILD)/$(level)/final/6_final.png)

floorplan place cts route final:
	$(MAKE) views-rx_port
	$(MAKE) $(foreach level,$(LEVELS),$@-$(level))

# ---- floorplan use --------------------------------------------------------------
# Area, cells, density and global route use by floorplan region of each
# level's final layout, in build/floorplan_use/LEVEL.txt. USE_BUILD reads
# another build folder, such as an earlier release's.
USE_BUILD ?= $(BUILD)
FLOORPLAN_USE = USE_LEVEL=$(1) USE_DB=$(abspath $(USE_BUILD))/$(1)/final/6_final.odb \
    USE_GUIDES=$(abspath $(USE_BUILD))/$(1)/route/route.guide \
    USE_GRT_LOG=$(abspath $(USE_BUILD))/$(1)/route/logs/5_1_grt.log \
    USE_REPORT=$(abspath $(BUILD))/floorplan_use/$(1).txt $(call ORFS,$(1),floorplan_use) run \
    RUN_SCRIPT=$(CURDIR)/scripts/floorplan_use.tcl RUN_LOG_NAME_STEM=floorplan_use

.PHONY: floorplan-use
floorplan-use:
	mkdir -p $(BUILD)/floorplan_use
	$(foreach level,$(LEVELS),$(call FLOORPLAN_USE,$(level)) > /dev/null &&) true

# ---- pin order --------------------------------------------------------------
# doc/pin_order.rst is written from the final DEF of both levels, with each
# pin's clock from the level's functional constraints, and committed.
PIN_ORDER_TABLE  = doc/pin_order.rst
PIN_ORDER_LEVELS = arakan_rbb rx_port
PIN_ORDER_ROWS   = $(abspath $(BUILD))/pin_order

PIN_ORDER = PIN_ORDER_LEVEL=$(1) PIN_ORDER_DEF=$(abspath $(BUILD)/$(1)/final/6_final.def) \
    PIN_ORDER_LEVELS="$(PIN_ORDER_LEVELS)" PIN_ORDER_ROWS=$(PIN_ORDER_ROWS) \
    PIN_ORDER_TABLE=$(CURDIR)/$(PIN_ORDER_TABLE) $(call ORFS,$(1),pin_order) run \
    RUN_SCRIPT=$(CURDIR)/scripts/pin_order.tcl RUN_LOG_NAME_STEM=pin_order

.PHONY: pin-order
pin-order:
	rm -rf $(PIN_ORDER_ROWS)
	$(foreach level,$(PIN_ORDER_LEVELS),$(call PIN_ORDER,$(level)) &&) true

# ---- checks -----------------------------------------------------------------
# The floorplan check reads a DEF in the flow's setting of a level and holds
# its pins to the committed pin order. Every case under tests/cases/floorplan_*
# is a bad layout that it must refuse: its layout.def, or the level's placed
# DEF changed by its patch.sed, and then with a line that matches its expect
# where it has one.
FLOORPLAN_CHECK = CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_PIN_ORDER=$(CURDIR)/$(PIN_ORDER_TABLE) \
    $(call ORFS,$(1),check) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(3)

check: place
	$(foreach level,$(LEVELS),$(call FLOORPLAN_CHECK,$(level),$(abspath $(BUILD)/$(level)/place/3_place.def),$(level)) &&) true
	@for case in $(wildcard tests/cases/floorplan_*); do \
	    name=$$(basename $$case); level=$$(cat $$case/level); layout=$(CURDIR)/$$case/layout.def; \
	    if [ -f $$case/patch.sed ]; then \
	        placed=$(abspath $(BUILD))/$$level/place/3_place.def; layout=$(abspath $(BUILD))/$$level/check/$$name.def; \
	        mkdir -p $(BUILD)/$$level/check; \
	        sed -f $$case/patch.sed $$placed > $$layout || exit 1; \
	        if cmp -s $$layout $$placed; then echo "check: $$case: the patch changes nothing"; exit 1; fi; \
	    fi; \
	    if $(call FLOORPLAN_CHECK,$$level,$$layout,$$name) > /dev/null 2>&1; then \
	        echo "check: $$case passes but must fail"; exit 1; \
	    fi; \
	    log=$(BUILD)/$$level/check/logs/$$name.log; \
	    if [ -f $$case/expect ] && ! grep -Eq "$$(cat $$case/expect)" $$log; then \
	        echo "check: $$case is not refused as expected"; tail -5 $$log; exit 1; \
	    fi; \
	    echo "check: $$case refused as it must be"; grep '^FAIL' $$log || true; \
	done

# ---- clock report, flat timing, scan shift and reset check ------------------
# Each runs on one stage of both levels (CHECK_STAGE). The flat checks link
# the top's netlist with the partition's, and read the stage's extracted
# parasitics where the flow wrote them, or else estimates from its database,
# scaled to each corner. Their reports go to CHECK_DIR/NAME.txt. Every case under tests/cases/NAME_* patches a netlist of its level (or the
# RTL file named in its file) with patch.sed, and the check NAME must then
# fail with a line that matches its expect.
include tools/sim.mk

# A level may be taken at a stage of its own (CHECK_STAGE_rx_port=final).
# The checks take the top from TOP_DIR below the build folder, and the RTL
# and testbenches from below SOURCE_ROOT (by default the repository's own).
CHECK_STAGE ?= place
TOP_DIR     ?= arakan_rbb
SOURCE_ROOT ?=
LEVEL_DIR    = $(if $(filter arakan_rbb,$(1)),$(TOP_DIR),$(1))
CHECK_RTL_COMMON = $(sort $(wildcard $(SOURCE_ROOT)rtl/common/*.v))
CHECK_RTL_PORT   = $(sort $(wildcard $(SOURCE_ROOT)rtl/port/*.v))
CHECK_RTL_TOP    = $(sort $(wildcard $(SOURCE_ROOT)rtl/top/*.v))
CHECKS_DIR  ?= $(BUILD)/checks
CHECK_DIR    = $(abspath $(CHECKS_DIR))/$(CHECK_STAGE)
LEVEL_STAGE  = $(or $(CHECK_STAGE_$(1)),$(CHECK_STAGE))
CHECK_FILE   = $(abspath $(BUILD))/$(call LEVEL_DIR,$(1))/$(call LEVEL_STAGE,$(1))/$(word 2,$(subst :, ,$(filter \
                 $(call LEVEL_STAGE,$(1)):%,$(LAYOUT_STAGES))))$(2)
CHECK_TREE   = $(if $(filter place,$(call LEVEL_STAGE,arakan_rbb)),0,1)
CHECK_NETLIST_rx_port    = $(call CHECK_FILE,rx_port,.v)
CHECK_NETLIST_arakan_rbb = $(call CHECK_FILE,arakan_rbb,.v)

CHECK_RUN = $(call ORFS,$(1),check) WORK_HOME=$(CHECK_DIR) RESULTS_DIR=$(CHECK_DIR) LOG_DIR=$(CHECK_DIR)/logs \
    REPORTS_DIR=$(CHECK_DIR)/reports OBJECTS_DIR=$(CHECK_DIR)/objects \
    run RUN_SCRIPT=$(CURDIR)/scripts/$(2) RUN_LOG_NAME_STEM=$(3) > /dev/null 2>&1

SHOW_LOG = if grep -q '$(2)' $(1); then sed -n '/$(2)/,$$p' $(1); else tail -5 $(1); fi

PARASITICS = mkdir -p $(CHECK_DIR)/parasitics && \
    nominal=$(call CHECK_FILE,$(1),.spef); \
    if [ ! -f $${nominal} ]; then \
        nominal=$(CHECK_DIR)/parasitics/$(1)_nominal.spef; \
        CHECK_DB=$(call CHECK_FILE,$(1),.odb) CHECK_SPEF=$${nominal} \
            $(call CHECK_RUN,$(1),parasitics.tcl,$(1)_parasitics) \
        || { tail -3 $(CHECK_DIR)/logs/$(1)_parasitics.log; exit 1; }; \
    fi; \
    tclsh scripts/scale_parasitics.tcl $${nominal} $(CHECK_DIR)/parasitics/$(1) $(or $(2),slow fast)

# $(1) script, $(2) top netlist, $(3) partition netlist, $(4) run name
FLAT_CHECK = FLAT_TOP_NETLIST=$(2) FLAT_PARTITION_NETLIST=$(3) FLAT_PARASITICS=$(CHECK_DIR)/parasitics \
    FLAT_CLOCK_TREE=$(CHECK_TREE) CHECK_STAGE=$(CHECK_STAGE) $(call CHECK_RUN,arakan_rbb,$(1).tcl,$(4)) \
    && grep -q '^$(1): PASS' $(CHECK_DIR)/logs/$(4).log

# A case's patched copy of its level's netlist, in $${patched}.
PATCH_NETLIST = name=$$(basename $${case}); level=$$(cat $${case}/level); \
    original=$(CHECK_NETLIST_rx_port); \
    if [ $${level} = arakan_rbb ]; then original=$(CHECK_NETLIST_arakan_rbb); fi; \
    patched=$(CHECK_DIR)/cases/$${name}.v; mkdir -p $(CHECK_DIR)/cases; \
    sed -f $${case}/patch.sed $${original} > $${patched} || exit 1; \
    if cmp -s $${patched} $${original}; then \
        echo "$${case}: the patch changes nothing"; exit 1; \
    fi

# $(1) check, $(2) run name: the case must fail, with its expected line.
CASE_VERDICT = if grep -Eq "$$(cat $${case}/expect)" $(2); then \
        echo "$(1): $${case} refused as it must be"; \
    else \
        echo "$(1): $${case} is not refused as expected"; tail -5 $(2); exit 1; \
    fi

FLAT_CASES = for case in $(wildcard tests/cases/$(1)_*); do \
        $(PATCH_NETLIST); \
        top=$(CHECK_NETLIST_arakan_rbb); partition=$(CHECK_NETLIST_rx_port); \
        if [ $${level} = arakan_rbb ]; then top=$${patched}; else partition=$${patched}; fi; \
        if $(call FLAT_CHECK,$(1),$${top},$${partition},$${name}); then \
            echo "$(1): $${case} passes but must fail"; exit 1; \
        fi; \
        $(call CASE_VERDICT,$(1),$(CHECK_DIR)/logs/$${name}.log); \
    done

.PHONY: clock-report flat-timing scan-shift reset-check
clock-report flat-timing:
	@echo "$@: $(CHECK_STAGE) of $(LEVELS), parasitics in $(CHECK_DIR)/parasitics"
	@$(foreach level,$(LEVELS),$(call PARASITICS,$(level)) &&) true
	@$(call FLAT_CHECK,$(subst -,_,$@),$(CHECK_NETLIST_arakan_rbb),$(CHECK_NETLIST_rx_port),$(subst -,_,$@)); \
	    status=$$?; { $(call SHOW_LOG,$(CHECK_DIR)/logs/$(subst -,_,$@).log,^[A-Z][a-z]* [a-z]* of ); } \
	    | tee $(CHECK_DIR)/$(subst -,_,$@).txt; \
	    $(call FLAT_CASES,$(subst -,_,$@)); exit $$status

# Chain lengths come from the netlist's connections, and every chain must
# deliver its pattern at scan_out after exactly that many shift edges.
SCAN_NETLISTS_rx_port    = $(CHECK_NETLIST_rx_port)
SCAN_NETLISTS_arakan_rbb = $(CHECK_NETLIST_arakan_rbb) $(CHECK_NETLIST_rx_port)

# $(1) level, $(2) netlists, $(3) run name
SCAN_SHIFT = SCAN_TOP=$(1) SCAN_NETLISTS="$(2)" SCAN_LENGTHS=$(CHECK_DIR)/$(3)_chains.txt \
        $(call CHECK_RUN,$(1),scan_chains.tcl,$(3)_chains) \
    && $(call SIM_CHECK,$(1)_scan_tb,$(2) $(SOURCE_ROOT)tb/scan/scan_shift_check.v $(SOURCE_ROOT)tb/scan/$(1)_scan_tb.v, \
        +lengths=$(CHECK_DIR)/$(3)_chains.txt,$(CHECK_DIR)/logs/$(3).log) \
    && grep -q '^scan_shift: PASS' $(CHECK_DIR)/logs/$(3).log

scan-shift:
	@mkdir -p $(CHECK_DIR)/logs
	@status=0; \
	for level in $(LEVELS); do \
	    netlists="$(SCAN_NETLISTS_rx_port)"; \
	    if [ $${level} = arakan_rbb ]; then netlists="$(SCAN_NETLISTS_arakan_rbb)"; fi; \
	    $(call SCAN_SHIFT,$${level},$${netlists},scan_$${level}) || status=1; \
	    $(call SHOW_LOG,$(CHECK_DIR)/logs/scan_$${level}_chains.log,^Scan chains); \
	    $(call SHOW_LOG,$(CHECK_DIR)/logs/scan_$${level}.log,^  chain); \
	done; \
	for case in $(wildcard tests/cases/scan_shift_*); do \
	    $(PATCH_NETLIST); \
	    netlists=$${patched}; \
	    if [ $${level} = arakan_rbb ]; then netlists="$${patched} $(CHECK_NETLIST_rx_port)"; fi; \
	    if $(call SCAN_SHIFT,$${level},$${netlists},$${name}); then \
	        echo "scan-shift: $${case} passes but must fail"; exit 1; \
	    fi; \
	    $(call CASE_VERDICT,scan-shift,$(CHECK_DIR)/logs/$${name}.log); \
	done; \
	exit $$status

# Both resets are held and released with every clock running, and no
# control output may then be unknown, on the RTL and on the stage's netlist.
RESET_RTL_rx_port    = $(CHECK_RTL_COMMON) $(CHECK_RTL_PORT)
RESET_RTL_arakan_rbb = $(CHECK_RTL_COMMON) $(CHECK_RTL_PORT) $(CHECK_RTL_TOP)

# $(1) level, $(2) design files, $(3) run name
RESET_CHECK = $(call SIM_CHECK,$(1)_reset_tb,$(2) $(SOURCE_ROOT)tb/reset/$(1)_reset_tb.v,,$(CHECK_DIR)/logs/$(3).log) \
    && grep -q '^reset_check: PASS' $(CHECK_DIR)/logs/$(3).log

reset-check:
	@mkdir -p $(CHECK_DIR)/logs
	@status=0; \
	for level in $(LEVELS); do \
	    rtl="$(RESET_RTL_rx_port)"; netlists="$(SCAN_NETLISTS_rx_port)"; \
	    if [ $${level} = arakan_rbb ]; then rtl="$(RESET_RTL_arakan_rbb)"; netlists="$(SCAN_NETLISTS_arakan_rbb)"; fi; \
	    for view in rtl netlist; do \
	        if [ $$view = rtl ]; then files=$$rtl; else files=$${netlists}; fi; \
	        echo "reset-check: $${level} $$view"; \
	        $(call RESET_CHECK,$${level},$${files},reset_$${level}_$$view) || status=1; \
	        $(call SHOW_LOG,$(CHECK_DIR)/logs/reset_$${level}_$$view.log,^  result); \
	    done; \
	done; \
	for case in $(wildcard tests/cases/reset_check_*); do \
	    name=$$(basename $${case}); level=$$(cat $${case}/level); copy=$(CHECK_DIR)/cases/$${name}; \
	    rtl="$(RESET_RTL_rx_port)"; \
	    if [ $${level} = arakan_rbb ]; then rtl="$(RESET_RTL_arakan_rbb)"; fi; \
	    rm -rf $$copy; files=""; \
	    for file in $$rtl; do \
	        mkdir -p $$copy/$$(dirname $$file); cp $$file $$copy/$$file; files="$${files} $$copy/$$file"; \
	    done; \
	    file=$(SOURCE_ROOT)$$(cat $${case}/file); \
	    sed -f $${case}/patch.sed $$file > $$copy/$$file || exit 1; \
	    if cmp -s $$copy/$$file $$file; then \
	        echo "$${case}: the patch changes nothing"; exit 1; \
	    fi; \
	    if $(call RESET_CHECK,$${level},$${files},$${name}); then \
	        echo "reset-check: $${case} passes but must fail"; exit 1; \
	    fi; \
	    $(call CASE_VERDICT,reset-check,$(CHECK_DIR)/logs/$${name}.log); \
	done; \
	exit $$status

# ---- testbenches in the simulator ------------------------------------------------
# The sign-off command runs both testbenches in Verilator. These targets run
# them in the project's simulator, in four states, each test in the
# background. boundary-bench is the top's testbench with its boundary
# scoreboards compiled in (PORT_BOUNDARY_CHECKS): the partitions' correlator
# outputs and the combiner's sums bit-exactly against the reference model,
# and in test=latency a forced older key at u_port1 that must set
# align_error (SLOT_STATS[24]). The sign-off bench leaves them out, since
# they look inside the design. port-bench is the partition's own testbench.
# Every case under tests/cases/SET_bench_* patches one RTL file (file,
# patch.sed) and runs one test (test), which must then fail with a line that
# matches its expect.
boundary_TESTS = workload canc backpressure saturate latency stall gating core_reset host_reset
boundary_RTL   = $(CHECK_RTL_COMMON) $(CHECK_RTL_PORT) $(CHECK_RTL_TOP)
boundary_ARGS  = $(call BENCH_DEFINE,PORT_BOUNDARY_CHECKS) +test=$(1)
boundary_CHECK = BENCH_CHECK

port_TESTS = workload canc backpressure capture restart settings registers overrun stall reset
port_RTL   = $(CHECK_RTL_COMMON) $(CHECK_RTL_PORT)
port_ARGS  = +test=$(1)
port_CHECK = PORT_BENCH_CHECK

# $(1) design files, $(2) test, $(3) run name: runs in the background
BENCH_SET_RUN = ( $(call $($(SET)_CHECK),$(1),$(call $(SET)_ARGS,$(2)),$(CHECK_DIR)/logs/$(3).log); \
    echo $$? > $(CHECK_DIR)/logs/$(3).rc ) &

# $(1) run name: exit 0 and the bench's pass line
BENCH_SET_PASSED = [ "$$(cat $(CHECK_DIR)/logs/$(1).rc)" = 0 ] && grep -q '^BENCH PASS' $(CHECK_DIR)/logs/$(1).log

.PHONY: boundary-bench port-bench
boundary-bench: SET = boundary
port-bench:     SET = port
boundary-bench port-bench:
	@mkdir -p $(CHECK_DIR)/logs $(CHECK_DIR)/cases
	@rm -f $(CHECK_DIR)/logs/$(SET)_*
	@status=0; \
	for test in $($(SET)_TESTS); do \
	    $(call BENCH_SET_RUN,$($(SET)_RTL),$${test},$(SET)_$${test}) \
	done; \
	for case in $(wildcard tests/cases/$(SET)_bench_*); do \
	    name=$$(basename $${case}); file=$(SOURCE_ROOT)$$(cat $${case}/file); copy=$(CHECK_DIR)/cases/$${name}; \
	    rm -rf $$copy; files=""; \
	    for rtl in $($(SET)_RTL); do \
	        mkdir -p $$copy/$$(dirname $$rtl); cp $$rtl $$copy/$$rtl; files="$${files} $$copy/$$rtl"; \
	    done; \
	    sed -f $${case}/patch.sed $${file} > $$copy/$${file} || exit 1; \
	    if cmp -s $$copy/$${file} $${file}; then echo "$${case}: the patch changes nothing"; exit 1; fi; \
	    $(call BENCH_SET_RUN,$${files},$$(cat $${case}/test),$${name}) \
	done; \
	wait; \
	for test in $($(SET)_TESTS); do \
	    if $(call BENCH_SET_PASSED,$(SET)_$${test}); then \
	        echo "$@: $${test} $$(grep -m1 '^checks done' $(CHECK_DIR)/logs/$(SET)_$${test}.log)"; \
	    else \
	        echo "$@: $${test} FAILED"; grep -E '^BENCH (ERROR|FAIL)' $(CHECK_DIR)/logs/$(SET)_$${test}.log | head -5; \
	        tail -3 $(CHECK_DIR)/logs/$(SET)_$${test}.log; status=1; \
	    fi; \
	done; \
	for case in $(wildcard tests/cases/$(SET)_bench_*); do \
	    name=$$(basename $${case}); \
	    if $(call BENCH_SET_PASSED,$${name}); then echo "$@: $${case} passes but must fail"; exit 1; fi; \
	    $(call CASE_VERDICT,$@,$(CHECK_DIR)/logs/$${name}.log); \
	done; \
	exit $$status

# ---- model check ----------------------------------------------------------------
# The top is timed with the partition's models of each mode and flat, from
# the views of both levels, and the worst slack through each pin group of
# every partition instance is compared.  A group with a path in one view
# only fails.  Every case under tests/cases/model_check_* patches a view's
# netlist of its level with patch.sed for the flat view, and the check must
# then fail with a line that matches its expect.
MODEL_CHECK_DIR   = $(abspath $(CHECKS_DIR))/model
MODEL_CHECK_SKIP := core_clk adc_clk
# Pin groups whose worst paths each view also writes out whole, for reading
# a difference (paths_*.txt); none by default.
MODEL_CHECK_PATHS ?=

# $(1) view, $(2) mode, $(3) top netlist, $(4) partition netlist, $(5) folder
MODEL_VIEW = { MODEL_CHECK_VIEW=$(1) MODEL_CHECK_MODE=$(2) MODEL_CHECK_DIR=$(5) MODEL_CHECK_SKIP="$(MODEL_CHECK_SKIP)" \
    MODEL_CHECK_PATHS="$(MODEL_CHECK_PATHS)" \
    MODEL_CHECK_PARTITION=rx_port MODEL_CHECK_NETLIST=$(3) MODEL_CHECK_PARASITICS=$(MODEL_CHECK_DIR)/parasitics \
    FLAT_TOP_NETLIST=$(3) FLAT_PARTITION_NETLIST=$(4) FLAT_PARASITICS=$(MODEL_CHECK_DIR)/parasitics FLAT_CLOCK_TREE=1 \
    $(call ORFS,arakan_rbb,check) WORK_HOME=$(5) RESULTS_DIR=$(5) LOG_DIR=$(5)/logs REPORTS_DIR=$(5)/reports \
    OBJECTS_DIR=$(5)/objects CORNERS="$(VIEW_CORNERS)" PARTITION_VIEWS="$(abspath $(call MODE_VIEWS,rx_port,$(2)))" \
    run RUN_SCRIPT=$(CURDIR)/scripts/model_check.tcl RUN_LOG_NAME_STEM=$(1)_$(2) > /dev/null 2>&1 \
    || { tail -3 $(5)/logs/$(1)_$(2).log; false; }; }

MODEL_COMPARE = MODEL_CHECK_VIEW=compare MODEL_CHECK_DIR=$(1) tclsh scripts/model_check.tcl > $(1)/compare.log 2>&1

MODEL_TOP       = $(abspath $(BUILD))/$(TOP_DIR)/views/arakan_rbb.v
MODEL_PARTITION = $(abspath $(BUILD))/rx_port/views/rx_port.v

.PHONY: model-check
model-check:
	@rm -rf $(MODEL_CHECK_DIR) && mkdir -p $(MODEL_CHECK_DIR)/parasitics $(MODEL_CHECK_DIR)/logs
	@$(foreach level,$(LEVELS),$(foreach corner,$(VIEW_CORNERS), \
	    ln -s $(abspath $(BUILD))/$(call LEVEL_DIR,$(level))/views/$(level)_$(corner).spef $(MODEL_CHECK_DIR)/parasitics/ &&)) true
	@$(call MODEL_VIEW,flat,func,$(MODEL_TOP),$(MODEL_PARTITION),$(MODEL_CHECK_DIR)) \
	    $(foreach mode,$(VIEW_MODES),&& $(call MODEL_VIEW,model,$(mode),$(MODEL_TOP),$(MODEL_PARTITION),$(MODEL_CHECK_DIR)))
	@$(call MODEL_COMPARE,$(MODEL_CHECK_DIR)); status=$$?; cat $(MODEL_CHECK_DIR)/compare.log; \
	for case in $(wildcard tests/cases/model_check_*); do \
	    name=$$(basename $${case}); level=$$(cat $${case}/level); folder=$(MODEL_CHECK_DIR)/cases/$${name}; \
	    original=$(abspath $(BUILD))/$${level}/views/$${level}.v; patched=$${folder}/$${level}.v; \
	    mkdir -p $${folder}/logs && cp $(MODEL_CHECK_DIR)/model_*.txt $${folder}/ || exit 1; \
	    sed -f $${case}/patch.sed $${original} > $${patched} || exit 1; \
	    if cmp -s $${patched} $${original}; then echo "$${case}: the patch changes nothing"; exit 1; fi; \
	    top=$(MODEL_TOP); partition=$(MODEL_PARTITION); \
	    if [ $${level} = arakan_rbb ]; then top=$${patched}; else partition=$${patched}; fi; \
	    $(call MODEL_VIEW,flat,func,$${top},$${partition},$${folder}) || exit 1; \
	    if $(call MODEL_COMPARE,$${folder}); then echo "model-check: $${case} passes but must fail"; exit 1; fi; \
	    $(call CASE_VERDICT,model-check,$${folder}/compare.log); \
	done; \
	exit $$status

# ---- transmit power -------------------------------------------------------------
# The top's power on the final netlists of both levels at the typical corner,
# over the first stretch of at least TRANSMIT_CYCLES core_clk cycles of the
# top's workload run in which the reader transmits and every port is closed.
# The window watcher takes both conditions from names that the netlist keeps:
# u_tx_interface.tx_busy high, and the Q_N pins of the four port enable
# registers u_clock_control.gen_port_enable[0..3].u_enable.u_flop low. The
# simulator searches for the stretch in one run and dumps it alone in a
# second, and the dump must qualify on every cycle. Every case under
# tests/cases/transmit_power_* edits the dump with patch.sed, and the power
# script must then fail with a line that matches its expect.
TRANSMIT_CYCLES ?= 1000
TRANSMIT_SCOPE  ?= arakan_rbb_tb/dut
TRANSMIT_DIR     = $(CHECK_DIR)/transmit_power
TRANSMIT_REPORT  = $(abspath $(CHECKS_DIR))/transmit_power.txt
TRANSMIT_NETLISTS = $(CHECK_NETLIST_arakan_rbb) $(CHECK_NETLIST_rx_port)

# $(1) VCD, $(2) run name
TRANSMIT_POWER = POWER_VCD=$(1) POWER_SCOPE=$(TRANSMIT_SCOPE) FLAT_TOP_NETLIST=$(CHECK_NETLIST_arakan_rbb) \
    FLAT_PARTITION_NETLIST=$(CHECK_NETLIST_rx_port) FLAT_PARASITICS=$(CHECK_DIR)/parasitics FLAT_CLOCK_TREE=1 \
    $(call CHECK_RUN,arakan_rbb,transmit_power.tcl,$(2)) \
    && grep -q '^transmit_power: .* mW over ' $(CHECK_DIR)/logs/$(2).log

SECONDS_SINCE = $$(( $$(date +%s) - $(1) ))

.PHONY: transmit-power
transmit-power: CHECK_STAGE = final
transmit-power:
	@rm -rf $(TRANSMIT_DIR) && mkdir -p $(TRANSMIT_DIR) $(CHECK_DIR)/logs
	@start=$$(date +%s); \
	$(call WINDOW_SIM,$(TRANSMIT_NETLISTS),+test=workload +window_cycles=$(TRANSMIT_CYCLES),$(TRANSMIT_DIR)/search.log) \
	    || { tail -5 $(TRANSMIT_DIR)/search.log; exit 1; }; \
	window=$$(grep -m1 '^WINDOW start_ns' $(TRANSMIT_DIR)/search.log); \
	if [ -z "$${window}" ]; then \
	    echo "transmit-power: no stretch of $(TRANSMIT_CYCLES) cycles in the workload run"; exit 1; \
	fi; \
	echo "transmit-power: search took $(call SECONDS_SINCE,$${start}) s"; start=$$(date +%s); \
	set -- $${window}; \
	$(call WINDOW_SIM,$(TRANSMIT_NETLISTS),+test=workload +window_start_ns=$$3 +window_end_ns=$$5 \
	    +window_vcd=$(TRANSMIT_DIR)/window.vcd,$(TRANSMIT_DIR)/dump.log) \
	    && grep -q '^WINDOW PASS' $(TRANSMIT_DIR)/dump.log || { tail -5 $(TRANSMIT_DIR)/dump.log; exit 1; }; \
	echo "transmit-power: dump took $(call SECONDS_SINCE,$${start}) s"; start=$$(date +%s); \
	$(foreach level,$(LEVELS),$(call PARASITICS,$(level),typ) &&) true; \
	$(call TRANSMIT_POWER,$(TRANSMIT_DIR)/window.vcd,transmit_power); status=$$?; \
	echo "transmit-power: power took $(call SECONDS_SINCE,$${start}) s"; \
	{ grep -h '^WINDOW' $(TRANSMIT_DIR)/search.log $(TRANSMIT_DIR)/dump.log; \
	  $(call SHOW_LOG,$(CHECK_DIR)/logs/transmit_power.log,^Transmit power of); } | tee $(TRANSMIT_REPORT); \
	for case in $(wildcard tests/cases/transmit_power_*); do \
	    name=$$(basename $${case}); patched=$(TRANSMIT_DIR)/$${name}.vcd; \
	    sed -f $${case}/patch.sed $(TRANSMIT_DIR)/window.vcd > $${patched} || exit 1; \
	    if cmp -s $${patched} $(TRANSMIT_DIR)/window.vcd; then echo "$${case}: the patch changes nothing"; exit 1; fi; \
	    if $(call TRANSMIT_POWER,$${patched},$${name}); then \
	        echo "transmit-power: $${case} passes but must fail"; exit 1; \
	    fi; \
	    $(call CASE_VERDICT,transmit-power,$(CHECK_DIR)/logs/$${name}.log); \
	    rm -f $${patched}; \
	done; \
	exit $$status

# ---- flow gate --------------------------------------------------------------
# CI gates and proves the last stage that the flow reaches. Every case under
# tests/cases/flow_gate_* adds constraints that the gate must refuse.
FINAL_STAGE ?= final
FINAL_NAME   = $(word 2,$(subst :, ,$(filter $(FINAL_STAGE):%,$(LAYOUT_STAGES))))

# $(1) level, $(2) more constraints, $(3) run name, and for a layout in
# another folder $(4) its folder of the final stage and $(5) its router report
FLOW_GATE = GATE_LEVEL=$(1) GATE_STAGE=$(FINAL_NAME) GATE_SDC="$(CURDIR)/$(SDC_$(1)) $(2)" GATE_PENDING=$(CURDIR)/signoff/pending \
    GATE_DRC=$(or $(5),$(abspath $(BUILD)/$(1)/route/reports/5_route_drc.rpt)) \
    $(call ORFS_IN,$(1),$(or $(4),$(abspath $(BUILD)/$(1)/$(FINAL_STAGE)))) run RUN_SCRIPT=$(CURDIR)/scripts/flow_gate.tcl \
    RUN_LOG_NAME_STEM=$(3)

GATE_CASE = if $(call FLOW_GATE,$(2),$(CURDIR)/$(1)/constraints.sdc,gate_$(notdir $(1))) > /dev/null 2>&1; then \
        echo "flow-gate: $(1) passes but must fail"; exit 1; \
    fi; \
    echo "flow-gate: $(1) refused as it must be"

.PHONY: flow-gate
flow-gate:
	$(foreach level,$(LEVELS),$(call FLOW_GATE,$(level),,gate) &&) true
	@$(foreach case,$(wildcard tests/cases/flow_gate_*),$(call GATE_CASE,$(case),$(file <$(case)/level));) true

# ---- continuous integration -------------------------------------------------
# The sign-off command's function checks of both levels run beside the flow,
# which builds both levels to GDS. The equivalence proofs of both final
# netlists then run beside the floorplan, scan and reset checks of the final
# layouts. Each step's wall time and exit status go to $(CI_TIMES).
CI_TIMES         = $(BUILD)/ci_times.txt
CI_LOGS          = $(BUILD)/ci_logs
FUNCTION_CHECKS  = lock,design,bench,coverage,mutants
FUNCTION_CONFIGS = rx_port arakan_rbb
FUNCTION_JOBS_rx_port    = 4
FUNCTION_JOBS_arakan_rbb = 12
TIMED            = start=$$(date +%s); $(2); status=$$?; \
    echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" >> $(TIMES); exit $$status

ci: TIMES = $(CI_TIMES)

# The own checks of the final layouts, with every run of the top's
# testbench that the project's simulator takes.
FINAL_CHECK_ARGS = CHECK_STAGE=final boundary_TESTS="$(boundary_TESTS) $(BOUNDARY_MORE_TESTS)"

# The floorplan check of both final layouts against the committed pin order.
.PHONY: final-check
final-check:
	$(foreach level,$(LEVELS),$(call FLOORPLAN_CHECK,$(level),$(abspath $(BUILD)/$(level)/final/6_final.def),$(level)_final) &&) true

ci:
	@mkdir -p $(CI_LOGS) && : > $(CI_TIMES)
	@status=0; functions=""; \
	for config in $(FUNCTION_CONFIGS); do \
	    jobs=$(FUNCTION_JOBS_rx_port); if [ $$config = arakan_rbb ]; then jobs=$(FUNCTION_JOBS_arakan_rbb); fi; \
	    ( $(call TIMED,function checks $$config,$(SIGNOFF) run signoff/$$config.toml --only $(FUNCTION_CHECKS) -j $$jobs \
	        --out $(BUILD)/signoff_function/$$config > $(CI_LOGS)/function_$$config.log 2>&1) ) & functions="$$functions $$!"; \
	done; \
	( $(call TIMED,testbenches in the simulator,$(MAKE) boundary-bench port-bench $(FINAL_CHECK_ARGS) \
	    CHECKS_DIR=$(BUILD)/checks_bench > $(CI_LOGS)/benches.log 2>&1) ) & functions="$$functions $$!"; \
	( $(call TIMED,flow to $(FINAL_STAGE),$(MAKE) $(FINAL_STAGE)) ) || status=1; \
	if [ $$status = 0 ]; then \
	    ( $(call TIMED,flow gate,$(MAKE) flow-gate) ) || status=1; \
	    ( $(call TIMED,images,$(MAKE) images) ) || status=1; \
	    for level in $(LEVELS); do \
	        ( $(call TIMED,early $$level,$(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/place/3_place.def \
	            --out $(BUILD)/signoff_early/$$level) ) || status=1; \
	    done; \
	    ( $(call TIMED,equivalence,$(MAKE) equiv-$(FINAL_STAGE) > $(CI_LOGS)/equivalence.log 2>&1) ) & equivalence=$$!; \
	    ( $(call TIMED,floorplan check,$(MAKE) check $(if $(filter final,$(FINAL_STAGE)),final-check)) ) || status=1; \
	    ( $(call TIMED,scan shift and reset,$(MAKE) scan-shift reset-check CHECK_STAGE=$(FINAL_STAGE)) ) || status=1; \
	    wait $$equivalence || status=1; \
	    tail -n 5 $(CI_LOGS)/equivalence.log; \
	fi; \
	for pid in $$functions; do wait $$pid || status=1; done; \
	for config in $(FUNCTION_CONFIGS); do tail -n 12 $(CI_LOGS)/function_$$config.log; done; \
	cat $(CI_LOGS)/benches.log; \
	cat $(CI_TIMES); \
	exit $$status

# ---- sign-off -------------------------------------------------------------
# Both levels are rebuilt to GDS with their views, and judged whole, the
# partition first, with their figures written to runs/signoff.csv. The
# project's own checks then run on both final netlists and views. Each step
# runs even when an earlier one fails, and the target fails if any did. Wall
# times and exit codes go to $(SIGNOFF_TIMES), the sign-off command's output
# to $(SIGNOFF_LOGS).
SIGNOFF_TIMES    = $(BUILD)/signoff_times.txt
SIGNOFF_LOGS     = $(BUILD)/signoff_logs
SIGNOFF_RUN_ARGS ?= --record
SIGNOFF_CONFIGS  = rx_port arakan_rbb
OWN_CHECKS       = final-check clock-report flat-timing scan-shift reset-check model-check boundary-bench port-bench

.PHONY: signoff
signoff: TIMES = $(SIGNOFF_TIMES)
signoff:
	@mkdir -p $(SIGNOFF_LOGS) && : > $(SIGNOFF_TIMES)
	@status=0; \
	( $(call TIMED,layout and views,$(MAKE) final images views) ) || status=1; \
	for config in $(SIGNOFF_CONFIGS); do \
	    ( $(call TIMED,sign-off $$config,$(SIGNOFF) run signoff/$$config.toml -j $(LAYOUT_THREADS) $(SIGNOFF_RUN_ARGS) \
	        > $(SIGNOFF_LOGS)/$$config.log 2>&1) ) || status=1; \
	    tail -n 45 $(SIGNOFF_LOGS)/$$config.log; \
	done; \
	for check in $(OWN_CHECKS); do \
	    ( $(call TIMED,$$check,$(MAKE) $$check $(FINAL_CHECK_ARGS)) ) || status=1; \
	done; \
	cat $(SIGNOFF_TIMES); \
	exit $$status
