# ============================================================================
# route_sram_clock.tcl : SRAM clock buffers sized and moved after routing
# ============================================================================

# Each SRAM clock buffer and its feed cell were chosen on estimated wires in
# the tree stage, and routing moved some offsets by up to 0.17 ns, out of
# their window of 0.2 to 0.3 ns.  On the extracted wires, each pin outside
# 0.235 to 0.265 ns gets the buffer size or delay cell, and the place on the
# way from its feed cell to the pin, that bring it nearest 0.25 ns, measured
# as the clock report measures it (latest arrivals at the slow corner).
#
# The feed cell is never touched.  Its input lies on a net of the tree that
# spans up to a thousand microns, and when a resized feed had that net
# routed again, the new route put 0.06 ns on every register below it and
# took the offsets out of the window once more.  Only the buffer's own two
# nets are routed again, so the registers keep their arrivals.  A change of
# the pin's arrival is judged on global routes, against the pin as it
# stands.  Long feed wires still land up to 0.2 ns away from that estimate,
# depending on their layers, so each pass is measured on extracted wires and
# the next one corrects it: a cell and place once measured count by their
# measured offset from then on, never by the estimate.
set ::sram_window     {0.235 0.265}
set ::sram_aim        0.25
set ::sram_cells      {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
                     sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::sram_places     {1.0 0.75 0.5 0.25 0.0}
set ::sram_slew_limit 0.2
set ::sram_passes     5
set ::sram_measured   [dict create]
set ::block [ord::get_db_block]
set ::dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

source [file join [file dirname [info script]] cts_clock_procs.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
source [file join [file dirname [info script]] pins.tcl]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc output_term {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "route_sram_clock: [$inst getName] has no output"
}

proc term_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc slow_slew {pin} {
  get_property -object_type pin $pin slew_max_rise
}

# ---- extracted wires ------------------------------------------------------------
proc extract_sram_wires {name} {
  set ::sram_spef $::env(RESULTS_DIR)/$name.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::sram_spef
  read_corner_parasitics $::sram_spef
}

# SRAM clock pins driven by a buffer of their own behind a feed cell:
# {inst pin buffer feed registers}.
proc sram_clock_chains {} {
  set chains {}
  foreach inst [$::block getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin ni {A_CLK B_CLK} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set inst_name [$inst getName]
      set buffer [net_driver [$iterm getNet]]
      if {$buffer eq "" || ![string match sram_clock* [$buffer getName]]} {
        puts "route_sram_clock: $inst_name/$pin has no buffer of its own, left as it is"
        continue
      }
      if {[string match *_delay [$buffer getName]]} {
        set buffer [net_driver [[$buffer findITerm A] getNet]]
      }
      set feed [net_driver [[$buffer findITerm A] getNet]]
      if {$feed eq "" || ![string match "[$buffer getName]_feed_*" [$feed getName]]} {
        puts "route_sram_clock: $inst_name/$pin has no feed cell, left as it is"
        continue
      }
      set registers [port_registers $inst_name [string index $pin 0]]
      if {$registers eq {}} {
        error "route_sram_clock: no registers on $inst_name/$pin"
      }
      lappend chains [list $inst_name $pin $buffer $feed $registers]
    }
  }
  return $chains
}

# ---- one pin ----------------------------------------------------------------------
# Every cell at every place, with the slews at the buffer's input and at the
# pin within the limit at the slow corner (about 0.12 ns at typical, where
# the clock pins' limit is 0.15 ns).
proc size_sram_buffer {inst_name pin buffer feed registers} {
  read_corner_parasitics $::sram_spef
  set clock_pin [get_pins $inst_name/$pin]
  set pin_arrival [late_clock_arrival $clock_pin]
  set offset [sram_offset $inst_name $pin $registers]
  set register_mean [expr {$offset + $pin_arrival}]

  set original_master [[$buffer getMaster] getName]
  set key $inst_name/$pin
  if {![info exists ::sram_config($key)]} {
    set ::sram_config($key) [list $original_master original]
  }
  dict set ::sram_measured $key $::sram_config($key) $offset
  lassign [$buffer getLocation] original_x original_y
  set original_orient [$buffer getOrient]
  lassign [term_centre [output_term $feed]] feed_x feed_y
  lassign [term_centre [[[ord::get_db_block] findInst $inst_name] findITerm $pin]] pin_x pin_y

  $buffer setDoNotTouch 0
  estimate_parasitics -global_routing
  set estimate [late_clock_arrival $clock_pin]
  set best [list [expr {abs($offset - $::sram_aim)}] $original_master original $offset]

  foreach place $::sram_places {
    set x [expr {$feed_x + $place * ($pin_x - $feed_x)}]
    set y [expr {$feed_y + $place * ($pin_y - $feed_y)}]
    global_route -start_incremental
    place_on_nearest_row $buffer $x $y
    global_route -end_incremental
    estimate_parasitics -global_routing
    foreach cell $::sram_cells {
      $buffer swapMaster [[ord::get_db] findMaster $cell]
      set trial [expr {$register_mean - ($pin_arrival + [late_clock_arrival $clock_pin] - $estimate)}]
      set source estimated
      if {[dict exists $::sram_measured $key [list $cell $place]]} {
        set trial [dict get $::sram_measured $key [list $cell $place]]
        set source measured
      }
      set slew [expr {max([slow_slew $clock_pin], [slow_slew [get_pins [$buffer getName]/A]])}]
      puts [format "route_sram_clock:   try %-22s at %.2f %.3f ns %s, slew %.3f ns" $cell $place $trial $source $slew]
      if {$slew <= $::sram_slew_limit && abs($trial - $::sram_aim) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $::sram_aim)}] $cell $place $trial]
      }
    }
  }

  lassign $best miss cell place trial
  global_route -start_incremental
  if {$place eq "original"} {
    $buffer setLocation $original_x $original_y
    $buffer setOrient $original_orient
  } else {
    place_on_nearest_row $buffer [expr {$feed_x + $place * ($pin_x - $feed_x)}] \
      [expr {$feed_y + $place * ($pin_y - $feed_y)}]
  }
  global_route -end_incremental
  $buffer swapMaster [[ord::get_db] findMaster $cell]
  $buffer setDoNotTouch 1
  if {$place ne "original"} {
    set ::sram_config($key) [list $cell $place]
  }
  puts [format "route_sram_clock: %s/%s %.3f ns, now %s at %s, %.3f ns expected" \
          $inst_name $pin $offset $cell $place $trial]
  expr {$place ne "original" || $cell ne $original_master}
}

# ---- legalize and route again ----------------------------------------------------
# Every other cell is locked, so that only the changed buffers move.
proc route_sram_buffers {buffers} {
  global_route -start_incremental
  set locked {}
  foreach inst [$::block getInsts] {
    if {[lsearch -exact $buffers $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $buffers {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::all_args
  puts "route_sram_clock: [llength $buffers] buffers changed, [llength $nets] nets routed again"
}

# ---- passes -----------------------------------------------------------------------
proc trim_sram_pins {stem} {
  for {set pass 1} {$pass <= $::sram_passes} {incr pass} {
    set chains {}
    foreach chain [sram_clock_chains] {
      lassign $chain inst_name pin buffer feed registers
      lappend chains [list {*}$chain [sram_offset $inst_name $pin $registers]]
    }
    set changed {}
    set tried {}
    foreach chain $chains {
      lassign $chain inst_name pin buffer feed registers offset
      if {$offset >= [lindex $::sram_window 0] && $offset <= [lindex $::sram_window 1]} {
        puts [format "route_sram_clock: pass %d %s/%s %.3f ns, kept" $pass $inst_name $pin $offset]
        continue
      }
      lappend tried $buffer
      if {[size_sram_buffer $inst_name $pin $buffer $feed $registers]} {
        lappend changed $buffer
      }
    }

    # The trials' incremental routes take the detailed wires off a buffer's
    # nets even where the buffer ends as it was, so every tried buffer is
    # routed again.
    if {$tried ne {}} {
      route_sram_buffers $tried
    }
    if {$changed eq {}} {
      break
    }
    extract_sram_wires ${stem}_$pass
  }
}

extract_sram_wires 5_2_route_sram
trim_sram_pins 5_2_route_sram

# ---- one more cell ---------------------------------------------------------------
# A pin that the buffer's sizes and places leave early gets one more cell
# between its buffer and the pin, the one that brings it nearest the aim,
# each measured on extracted wires.  A delay cell as the buffer itself breaks
# the slew limit at the pin, and a pin hung early on the tree took up to
# 0.13 ns more than a buffer's sizes give.
set ::sram_delay_cells   {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set ::sram_delay_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Sign-off bounds a clock pin's slew to 0.15 ns at the typical corner, where
# edges run 1.68 times faster than at the slow one (0.114 against 0.192 ns at
# an SRAM clock pin in run E2), so 0.24 ns at the slow corner keeps 5% in
# hand.  The trims before this step keep to 0.2 ns.
set ::sram_delay_slew_limit 0.24

proc set_sram_delay {buffer master} {
  set name [$buffer getName]_delay
  set cell [$::block findInst $name]
  set output [$buffer findITerm X]
  $buffer setDoNotTouch 0
  [$output getNet] setDoNotTouch 0
  if {$cell eq "NULL" && $master ne "none"} {
    set pin_net [$output getNet]
    $pin_net setDoNotTouch 0
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $output disconnect
    $output connect $net
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$cell findITerm A] connect $net
    [$cell findITerm X] connect $pin_net
    lassign [$buffer getLocation] x y
    place_on_nearest_row $cell [expr {double($x) / $::dbu + 4.0}] [expr {double($y) / $::dbu}]
  } elseif {$cell ne "NULL" && $master eq "none"} {
    set pin_net [[$cell findITerm X] getNet]
    set net [$output getNet]
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    $output disconnect
    odb::dbNet_destroy $net
    $output connect $pin_net
    $buffer setDoNotTouch 1
    return $buffer
  } elseif {$cell ne "NULL"} {
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
  } else {
    $buffer setDoNotTouch 1
    return $buffer
  }
  $buffer setDoNotTouch 1
  return $cell
}

# A cell ahead of the buffer, which keeps driving the pin, delays the pin
# without slowing its edge: a cell behind the buffer drives the SRAM's clock
# pin itself, and in run J16 every such cell that gave the delay left the
# pin's edge slower than the buffer alone.
set ::sram_lead_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1}

proc set_sram_lead {buffer master} {
  set name [$buffer getName]_lead
  set cell [$::block findInst $name]
  set input [$buffer findITerm A]
  $buffer setDoNotTouch 0
  if {$cell eq "NULL" && $master ne "none"} {
    set feed_net [$input getNet]
    set kept [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    set net [odb::dbNet_create $::block ${name}_net]
    $net setSigType CLOCK
    $input disconnect
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    [$cell findITerm A] connect $feed_net
    [$cell findITerm X] connect $net
    $input connect $net
    $feed_net setDoNotTouch $kept
    lassign [$buffer getLocation] x y
    place_on_nearest_row $cell [expr {double($x) / $::dbu - 4.0}] [expr {double($y) / $::dbu}]
  } elseif {$cell ne "NULL" && $master eq "none"} {
    set net [$input getNet]
    set feed_net [[$cell findITerm A] getNet]
    set kept [$feed_net isDoNotTouch]
    $feed_net setDoNotTouch 0
    $net setDoNotTouch 0
    $cell setDoNotTouch 0
    odb::dbInst_destroy $cell
    $input disconnect
    odb::dbNet_destroy $net
    $input connect $feed_net
    $feed_net setDoNotTouch $kept
    $buffer setDoNotTouch 1
    return $buffer
  } elseif {$cell ne "NULL"} {
    $cell setDoNotTouch 0
    $cell swapMaster [[ord::get_db] findMaster $master]
  } else {
    $buffer setDoNotTouch 1
    return $buffer
  }
  $buffer setDoNotTouch 1
  return $cell
}

read_corner_parasitics $::sram_spef
set delayed {}
foreach chain [sram_clock_chains] {
  lassign $chain inst_name pin buffer feed registers
  set offset [sram_offset $inst_name $pin $registers]
  if {$offset <= [lindex $::sram_window 1]} {
    continue
  }
  # Each cell is tried behind the buffer as it stands and behind faster
  # buffers, since a cell alone moved a pin by 0.1 ns or more, past the
  # window from just above it.
  # The slew at the pin and at the buffer's input before any trial sets the
  # bar where it already passes the SRAM limit, so a trial may keep but not
  # worsen it.
  set slew_bar [expr {max($::sram_delay_slew_limit, max([slow_slew [get_pins $inst_name/$pin]],
                                                  [slow_slew [get_pins [$buffer getName]/A]]) + 0.01)}]
  set buffer_master [[$buffer getMaster] getName]
  set best [list [expr {abs($offset - $::sram_aim)}] none $buffer_master $offset none]
  foreach master $::sram_delay_cells {
    foreach size [lsort -unique [list $buffer_master {*}$::sram_delay_buffers]] {
      set cell [set_sram_delay $buffer $master]
      $buffer setDoNotTouch 0
      $buffer swapMaster [[ord::get_db] findMaster $size]
      $buffer setDoNotTouch 1
      route_sram_buffers [list $buffer $cell]
      extract_sram_wires 5_2_route_sram_delay
      set trial [sram_offset $inst_name $pin $registers]
      set slew [expr {max([slow_slew [get_pins $inst_name/$pin]], [slow_slew [get_pins [$cell getName]/A]],
                          [slow_slew [get_pins [$buffer getName]/A]])}]
      puts [format "route_sram_clock:   %s/%s with %-22s behind %-22s %.3f ns, slew %.3f ns" \
              $inst_name $pin $master $size $trial $slew]
      if {$slew <= $slew_bar && abs($trial - $::sram_aim) < [lindex $best 0]} {
        set best [list [expr {abs($trial - $::sram_aim)}] $master $size $trial none]
      }
    }
  }
  set cell [set_sram_delay $buffer none]
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $buffer_master]
  $buffer setDoNotTouch 1
  foreach lead $::sram_lead_cells {
    set cell [set_sram_lead $buffer $lead]
    route_sram_buffers [list $buffer $cell]
    extract_sram_wires 5_2_route_sram_delay
    set trial [sram_offset $inst_name $pin $registers]
    set slew [expr {max([slow_slew [get_pins $inst_name/$pin]], [slow_slew [get_pins [$cell getName]/A]],
                        [slow_slew [get_pins [$buffer getName]/A]])}]
    puts [format "route_sram_clock:   %s/%s with %-22s ahead of %-22s %.3f ns, slew %.3f ns" \
            $inst_name $pin $lead $buffer_master $trial $slew]
    if {$slew <= $slew_bar && abs($trial - $::sram_aim) < [lindex $best 0]} {
      set best [list [expr {abs($trial - $::sram_aim)}] none $buffer_master $trial $lead]
    }
  }
  lassign $best miss master size trial lead
  set lead_cell [set_sram_lead $buffer $lead]
  set cell [set_sram_delay $buffer $master]
  $buffer setDoNotTouch 0
  $buffer swapMaster [[ord::get_db] findMaster $size]
  $buffer setDoNotTouch 1
  route_sram_buffers [lsort -unique [list $buffer $lead_cell $cell]]
  $cell setDoNotTouch 1
  $lead_cell setDoNotTouch 1
  extract_sram_wires 5_2_route_sram_delay
  puts [format "route_sram_clock: %s/%s %.3f ns, one more cell %s behind %s, %s ahead, %.3f ns (slew at most %.3f ns)" \
          $inst_name $pin $offset $master $size $lead [sram_offset $inst_name $pin $registers] $slew_bar]
  if {$master ne "none"} {
    lappend delayed $inst_name/$pin
  }
}

# The new cell's steps are coarse (0.1 to 0.15 ns), so the buffer's sizes
# and places are tried again behind it, with the measurements of the pin
# before the cell forgotten.
if {$delayed ne {}} {
  foreach key $delayed {
    unset -nocomplain ::sram_config($key)
    set ::sram_measured [dict remove $::sram_measured $key]
  }
  trim_sram_pins 5_2_route_sram_delayed
}

read_corner_parasitics $::sram_spef
foreach chain [sram_clock_chains] {
  lassign $chain inst_name pin buffer feed registers
  puts [format "route_sram_clock: %s/%s %.3f ns on extracted wires" $inst_name $pin \
          [sram_offset $inst_name $pin $registers]]
}
