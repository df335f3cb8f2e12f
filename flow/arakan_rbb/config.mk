# ============================================================================
# config.mk : layout settings of the top
# ============================================================================

LEVEL_DIR  := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

# The routed partition's abstract and its models of one mode, from the
# project's make: functional ones, and shift ones for the tree's shift step.
PARTITION_LEF      = $(filter %.lef,$(PARTITION_VIEWS))
PARTITION_SLOW_LIB = $(filter %_slow.lib,$(PARTITION_VIEWS))
PARTITION_TYP_LIB  = $(filter %_typ.lib,$(PARTITION_VIEWS))
PARTITION_FAST_LIB = $(filter %_fast.lib,$(PARTITION_VIEWS))

# ---- design ---------------------------------------------------------------
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = arakan_rbb
export DESIGN_NICKNAME = arakan_rbb

# ---- libraries ------------------------------------------------------------
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef) $(PARTITION_LEF)
export ADDITIONAL_GDS   = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds) $(PARTITION_GDS)
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib) \
                          $(PARTITION_SLOW_LIB)
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib) \
                          $(PARTITION_FAST_LIB)
export TYP_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib) \
                          $(PARTITION_TYP_LIB)

# ---- floorplan ------------------------------------------------------------
# Die and core from the floorplan budget (outline.tcl), which fails the make
# when no outline holds the planned densities.
OUTLINE_TCL      := $(COMMON_DIR)/outline.tcl
export DIE_AREA  := $(shell tclsh $(OUTLINE_TCL) arakan_rbb die)
export CORE_AREA := $(shell tclsh $(OUTLINE_TCL) arakan_rbb core)

export PARTITION_CHANNEL    := $(shell tclsh $(OUTLINE_TCL) arakan_rbb channel)
export PARTITION_SOUTH_ROWS := $(shell tclsh $(OUTLINE_TCL) arakan_rbb buffer_rows)
ifneq ($(words $(DIE_AREA) $(CORE_AREA) $(PARTITION_CHANNEL) $(PARTITION_SOUTH_ROWS)),10)
$(error outline.tcl gives no outline of arakan_rbb)
endif

export MAKE_TRACKS          = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL        = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = TopMetal1
export IO_PLACER_H          = Metal3
export IO_PLACER_V          = Metal4

export POST_FLOORPLAN_TCL   = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/pins.tcl
export TAPCELL_TCL          = $(LEVEL_DIR)/rows.tcl
export PDN_TCL              = $(LEVEL_DIR)/pdn.tcl

# ---- placement ------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL  = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(COMMON_DIR)/place_repair.tcl
# The top's logic is packed denser than its free area alone would give, to
# keep the combining, scheduler and bridge paths short.
export PLACE_DENSITY          = 0.72
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS            = core_clk:4 hclk:1
export SCAN_FIRST_BIT         = 20

# ---- timing repair --------------------------------------------------------
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT    = 100

# ---- clock tree -------------------------------------------------------------
# The trunk is placed by hand (cts_trunk.tcl), which adds the tree builder's
# nets to CTS_ARGS.  Leaf clusters hold 8 registers at most, the library's
# fanout limit, and span 100 um at most: a cluster of two combine registers
# 940 um apart left both clock pins at up to 0.237 ns of slew at the typical
# corner against 0.15 ns.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(LEVEL_DIR)/cts_trunk.tcl
export POST_CTS_TCL           = $(LEVEL_DIR)/cts_balance.tcl

# ---- routing ----------------------------------------------------------------
# Repairs at global route keep a fifth of each slew and capacitance limit in
# hand for the detailed router's detours.
export SLEW_MARGIN                  = 20
export CAP_MARGIN                   = 20
export POST_DETAIL_ROUTE_TCL        = $(COMMON_DIR)/route_repair.tcl
export PRE_GLOBAL_ROUTE_TCL         = $(LEVEL_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL        = $(COMMON_DIR)/route_check.tcl
export ROUTE_SETUP_LIMIT            = -0.2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Plain fill only, because decap cells break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
