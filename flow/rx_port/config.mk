# ============================================================================
# config.mk : layout settings of the port partition
# ============================================================================

LEVEL_DIR  := $(patsubst %/,%,$(dir $(abspath $(DESIGN_CONFIG))))
COMMON_DIR := $(abspath $(LEVEL_DIR)/../common)
SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_CELLS  = RM_IHPSG13_1P_512x32_c2_bm_bist

# ---- design ---------------------------------------------------------------
export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = rx_port
export DESIGN_NICKNAME = rx_port

# ---- libraries ------------------------------------------------------------
export CORNERS          = slow fast
export ADDITIONAL_LEFS  = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lef/$(cell).lef)
export ADDITIONAL_GDS   = $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/gds/$(cell).gds)
export SLOW_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                          $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_slow_1p08V_125C.lib)
export FAST_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                          $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_fast_1p32V_m55C.lib)
export TYP_LIB_FILES    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                          $(foreach cell,$(SRAM_CELLS),$(SRAM_DIR)/lib/$(cell)_typ_1p20V_25C.lib)

# ---- floorplan ------------------------------------------------------------
# Die and core from the floorplan budget (outline.tcl), which fails the make
# when no outline holds the planned densities.
OUTLINE_TCL      := $(COMMON_DIR)/outline.tcl
export DIE_AREA  := $(shell tclsh $(OUTLINE_TCL) rx_port die)
export CORE_AREA := $(shell tclsh $(OUTLINE_TCL) rx_port core)
ifneq ($(words $(DIE_AREA) $(CORE_AREA)),8)
$(error outline.tcl gives no outline of rx_port)
endif

export MAKE_TRACKS         = $(COMMON_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export IO_PLACER_H         = Metal3
export IO_PLACER_V         = Metal2

export POST_FLOORPLAN_TCL  = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export TAPCELL_TCL         = $(COMMON_DIR)/rows.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl

# ---- placement ------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL         = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_DIR)/place_repair.tcl
export PLACE_DENSITY_LB_ADDON        = 0.20
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export SCAN_CHAINS                   = core_clk:4 adc_clk:1
export SCAN_FIRST_BIT                = 0

# ---- timing repair --------------------------------------------------------
export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT    = 100

# ---- clock tree -------------------------------------------------------------
# Leaf clusters hold 8 registers at most, the library's fanout limit.  Skew
# is bounded, since the tree builder would otherwise spend it on timing.
# Clusters span 100 um at most: one that took a register in the band above
# an SRAM together with seven below it was routed round the SRAM, and its
# clock pin's slew reached 0.27 ns at the typical corner against 0.15 ns.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -sink_clustering_max_diameter 100 -max_skew 0.15
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(COMMON_DIR)/cts_sram_detach.tcl
export POST_CTS_TCL           = $(COMMON_DIR)/cts_repair.tcl

# ---- routing ----------------------------------------------------------------
# Repairs at global route keep a fifth of each slew and capacitance limit in
# hand for the detailed router's detours.
export SLEW_MARGIN                  = 20
export CAP_MARGIN                   = 20
export POST_DETAIL_ROUTE_TCL        = $(COMMON_DIR)/route_repair.tcl
export POST_GLOBAL_ROUTE_TCL        = $(COMMON_DIR)/route_check.tcl
export ROUTE_SETUP_LIMIT            = -0.2
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Plain fill only, because decap cells break the kit's rule M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
