# ============================================================================
# layout_rc.tcl : laypnr wire estimates from the extraction rules
# ============================================================================

# The kit's layer values alone priced clock nets about 10% above extraction,
# which moved the SRAM clock offsets and hold repair.  laypnr's estimates
# follow the extraction rules once it has them.
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow common via_resistance.tcl]
set_extraction_rules_file $::env(RCX_RULES)

# Estimates of later steps follow this rules file.
proc use_extraction_rules {file} {
  set_extraction_rules_file $file
}
