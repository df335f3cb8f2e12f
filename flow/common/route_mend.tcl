# ============================================================================
# route_mend.tcl : nets with router markers routed again below TopMetal1
# ============================================================================

# The routed repair moves late nets up to TopMetal1, and on two of them at the
# top the router left same-net notches of 0.04 um that none of its passes
# mended.  Each net named in a marker is confined to Metal2 to Metal5, where
# the partitions route too, and routed again.
set block [ord::get_db_block]
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

for {set round 1} {$round <= 3} {incr round} {
  set names {}
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] \n] {
      if {[regexp {srcs:.*net:(\S+)} $line -> name]} {
        lappend names [string map {\\ {}} $name]
      }
    }
    close $channel
  }
  set names [lsort -unique $names]
  if {$names eq {}} {
    break
  }
  if {[info commands confine_net_layers] eq ""} {
    error "route_mend: [llength $names] nets have router markers, and no command confines their layers"
  }

  puts "route_mend: round $round, [llength $names] nets routed again below TopMetal1: $names"
  confine_net_layers $names Metal2 Metal5
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route_mend: no net $name"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
}
