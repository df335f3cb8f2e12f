# ============================================================================
# pdn.tcl : port partition power grid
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
# TopMetal1 straps are the partition's supply pins, where the top's TopMetal2
# straps land, and each joins the rails below it by via stacks.  The Metal5
# straps lie midway between rails and join TopMetal1 only: joined to the
# rails along their length, they would wall off every vertical track with
# via arrays.  One pair every 20 rows keeps the Metal5 tracks 95% free, and
# the drop is set by the via stacks, not by these straps.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 1.20 -pitch 75.60 -offset 35.31
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 20.00
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ---- SRAM grid --------------------------------------------------------------
# The SRAMs' supply pins are Metal4 bars along their pin edge; denser Metal5
# straps over that edge reach every bar.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist} \
  -grid_over_pg_pins -halo {1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 10.08 -offset 2.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
