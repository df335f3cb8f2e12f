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
.PHONY: FORCE synth floorplan place views images check ci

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

# Pictures and views are made after placement and do not start it again.
COMMON_FILES = $(filter-out %/image.tcl %/views.tcl,$(sort $(wildcard flow/common/*.tcl))) tools/layout.mk
LEVEL_FILES  = $(sort $(wildcard flow/$(1)/*)) $(COMMON_FILES)
SDC_FILES    = $(sort $(wildcard constraints/$(1)*.sdc))

# The top is laid out against the placed partition's abstract and views.
PARTITION_VIEWS = $(addprefix $(BUILD)/rx_port/views/,rx_port.lef rx_port_slow.lib rx_port_typ.lib rx_port_fast.lib)
VIEWS_rx_port    :=
VIEWS_arakan_rbb := $(PARTITION_VIEWS)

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
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=$(abspath $(BUILD)/$(1)/$(2)) \
    RESULTS_DIR=$(abspath $(BUILD)/$(1)/$(2)) \
    LOG_DIR=$(abspath $(BUILD)/$(1)/$(2))/logs \
    REPORTS_DIR=$(abspath $(BUILD)/$(1)/$(2))/reports \
    OBJECTS_DIR=$(abspath $(BUILD)/$(1)/$(2))/objects \
    PARTITION_VIEWS="$(abspath $(PARTITION_VIEWS))" \
    NUM_CORES=$(LAYOUT_THREADS) $(LAYOUT_TOOL_VARS)

# Stage report, DEF and netlist of a saved database.
STAGE_REPORT = cd $(BUILD)/$(1)/$(2) && STAGE_NAME=$(3) $(call ORFS,$(1),$(2)) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=$(3)_report > /dev/null

# Picture of a stage, drawn by OpenROAD from the DEF.
STAGE_IMAGE = cd $(BUILD)/$(1)/$(2) && QT_QPA_PLATFORM=offscreen STAGE_DEF=$(3).def \
    STAGE_IMAGE=$(3).png $(call ORFS,$(1),$(2)) OPENROAD_EXE=$(shell command -v $(OPENROAD)) run \
    RUN_SCRIPT=$(CURDIR)/flow/common/image.tcl RUN_LOG_NAME_STEM=$(3)_image > /dev/null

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

.PHONY: floorplan-$(1) place-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan/2_floorplan.odb
place-$(1): $(BUILD)/$(1)/place/3_place.odb
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ---- partition views ----------------------------------------------------------
# One session for each corner: with several loaded, the fast view would take
# the slow clock-to-output.  The constraints leave out the port drivers, which a
# view would count into every arc.
$(BUILD)/rx_port/views/inputs.sha256: FORCE | $(BUILD)/rx_port/place/3_place.odb
	$(call stamp,rx_port views,$(BUILD)/rx_port/place/inputs.sha256 flow/common/views.tcl $(call SDC_FILES,rx_port))

$(PARTITION_VIEWS) &: $(BUILD)/rx_port/views/inputs.sha256
	find $(@D) -mindepth 1 ! -name inputs.sha256 -delete
	mkdir -p $(@D)/logs
	cp $(BUILD)/rx_port/place/3_place.odb $(@D)/
	echo "source $(CURDIR)/$(SDC_rx_port)" > $(@D)/3_place.sdc
	for corner in slow typ fast; do \
	    SKIP_DRIVERS=1 VIEW_SOURCE=3_place $(call ORFS,rx_port,views) CORNERS=$$corner run \
	        RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl RUN_LOG_NAME_STEM=views_$$corner > /dev/null || exit 1; \
	done

# ---- stage targets ------------------------------------------------------------
# The top's synthesis reads the partition's view when it exists, so the
# partition is laid out and its views written before the top is started.
synth:  $(foreach level,$(LEVELS),synth-$(level))
views:  $(PARTITION_VIEWS)
images: $(foreach level,$(LEVELS),$(BUILD)/$(level)/place/3_place.png)

floorplan place:
	$(MAKE) views
	$(MAKE) $(foreach level,$(LEVELS),$@-$(level))

# ---- checks -----------------------------------------------------------------
# The floorplan check reads a DEF in the flow's setting of a level; every case
# under tests/cases/floorplan_* is a bad layout that it must refuse.
FLOORPLAN_CHECK = CHECK_LEVEL=$(1) CHECK_DEF=$(abspath $(2)) $(call ORFS,$(1),check) run \
    RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=$(3)

check: place
	$(foreach level,$(LEVELS),$(call FLOORPLAN_CHECK,$(level),$(BUILD)/$(level)/place/3_place.def,$(level)) &&) true
	@for case in $(wildcard tests/cases/floorplan_*); do \
	    level=$$(cat $$case/level); \
	    if $(call FLOORPLAN_CHECK,$$level,$$case/layout.def,$$(basename $$case)) > /dev/null 2>&1; then \
	        echo "check: $$case passes but must fail"; exit 1; \
	    fi; \
	    echo "check: $$case refused as it must be"; \
	done

# ---- flow gate --------------------------------------------------------------
# CI gates and proves the last stage that the flow reaches. Every case under
# tests/cases/flow_gate_* adds constraints that the gate must refuse.
FINAL_STAGE ?= place
FINAL_NAME   = $(word 2,$(subst :, ,$(filter $(FINAL_STAGE):%,$(LAYOUT_STAGES))))

FLOW_GATE = GATE_LEVEL=$(1) GATE_STAGE=$(FINAL_NAME) GATE_SDC="$(CURDIR)/$(SDC_$(1)) $(2)" \
    GATE_PENDING=$(CURDIR)/signoff/pending GATE_DRC=$(abspath $(BUILD)/$(1)/route/reports/5_route_drc.rpt) \
    $(call ORFS,$(1),$(FINAL_STAGE)) run RUN_SCRIPT=$(CURDIR)/scripts/flow_gate.tcl RUN_LOG_NAME_STEM=$(3)

GATE_CASE = if $(call FLOW_GATE,$(2),$(CURDIR)/$(1)/constraints.sdc,gate_$(notdir $(1))) > /dev/null 2>&1; then \
        echo "flow-gate: $(1) passes but must fail"; exit 1; \
    fi; \
    echo "flow-gate: $(1) refused as it must be"

.PHONY: flow-gate
flow-gate:
	$(foreach level,$(LEVELS),$(call FLOW_GATE,$(level),,gate) &&) true
	@$(foreach case,$(wildcard tests/cases/flow_gate_*),$(call GATE_CASE,$(case),$(file <$(case)/level));) true

ci:
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done
	$(MAKE) $(FINAL_STAGE)
	$(MAKE) flow-gate
	$(MAKE) images
	for level in $(LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/place/3_place.def || exit 1; \
	done
	$(MAKE) equiv-$(FINAL_STAGE)
	$(MAKE) check
