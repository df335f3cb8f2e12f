# ============================================================================
# pdn.tcl : top power grid
# ============================================================================

# ---- supply nets ------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---- core grid --------------------------------------------------------------
# TopMetal2 straps cover the whole die, partitions included, and are the
# block's supply pins.  TopMetal1 straps feed the rails between partitions,
# in the strip and in the east column.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 20.00
add_pdn_stripe -grid core -layer TopMetal2 -width 5.00 -pitch 75.60 -offset 30.00

# A narrow pair along the south core edge feeds the port buffer rows under
# the partitions, whose short TopMetal1 straps reach no other TopMetal2.
add_pdn_stripe -grid core -layer TopMetal2 -width 2.00 -spacing 2.00 -pitch 1900.00 -offset 0.30
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---- partitions ---------------------------------------------------------------
# Each partition's supply pins are TopMetal1 straps; the top's TopMetal2
# straps land on them.
define_pdn_grid -name partition -macro -cells {rx_port} -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# ---- SRAMs ------------------------------------------------------------------
# Metal5 straps over each SRAM's pin edge reach its Metal4 supply bars.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_pg_pins -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.08 -offset 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
