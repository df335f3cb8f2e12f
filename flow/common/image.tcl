# ============================================================================
# image.tcl : layout picture of a placed level
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

# About 1,600 pixels along the longer edge, supply grid hidden.
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 1600.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(STAGE_IMAGE)
