# ============================================================================
# parasitics.tcl : estimated parasitics of one level at one stage
# ============================================================================

# The database is read without constraints, so that clock nets and nets held
# constant in one mode are estimated too. A library is read first for its
# units.
read_liberty [lindex $::env(LIB_FILES) 0]
read_db $::env(CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Placement stages are estimated from where the cells stand, later ones from
# their global routes.
if {[regexp {^[234]_} [file tail $::env(CHECK_DB)]]} {
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
} else {
  estimate_parasitics -global_routing -spef_file $::env(CHECK_SPEF)
}
