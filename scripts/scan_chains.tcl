# ============================================================================
# scan_chains.tcl : scan chain lengths of a netlist, traced by connection
# ============================================================================

set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : {}}]
foreach lib $::env(LIB_FILES) {
  if {[lsearch -exact $partition_views $lib] < 0} {
    read_liberty $lib
  }
}
foreach netlist $::env(SCAN_NETLISTS) {
  if {![file exists $netlist]} {
    error "scan_chains: no netlist $netlist"
  }
  read_verilog $netlist
}
link_design $::env(SCAN_TOP)

# ---- netlist queries -------------------------------------------------------
# The wire into a pin comes from another instance or a port; edges from the
# pin's own instance are timing checks.
proc instance_of {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

proc driver_of {pin} {
  set owner [instance_of [get_full_name $pin]]
  foreach edge [get_timing_edges -to $pin] {
    set from [get_property $edge from_pin]
    if {[instance_of [get_full_name $from]] ne $owner} {
      return $from
    }
  }
  return ""
}

proc is_port {pin} {
  expr {[string first / [get_full_name $pin]] < 0}
}

# Scan input pin of each register master, from its Liberty test cell.
set scan_pin_cache [dict create]
proc scan_input {cell} {
  global scan_pin_cache
  set lib_cell [get_lib_cells -of_objects $cell]
  set master [get_name $lib_cell]
  if {![dict exists $scan_pin_cache $master]} {
    set channel [open [get_property $lib_cell filename]]
    set text [read $channel]
    close $channel
    set pin ""
    if {[regexp -indices "cell\\s*\\(\\s*\"?$master\"?\\s*\\)" $text span]} {
      set body [string range $text [lindex $span 1] end]
      if {[regexp -indices {\n\s*cell\s*\(} $body after]} {
        set body [string range $body 0 [lindex $after 0]]
      }
      regexp {pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*signal_type\s*:\s*"?test_scan_in\M} $body -> pin
    }
    dict set scan_pin_cache $master $pin
  }
  set pin [dict get $scan_pin_cache $master]
  if {$pin eq ""} {
    return ""
  }
  get_pins [get_full_name $cell]/$pin
}

# Source of a scan connection through buffers and inverters:
# {port NAME inversions}, {register CELL inversions} or {other PIN inversions}.
proc scan_source {pin} {
  set inversions 0
  for {set depth 0} {$depth < 256} {incr depth} {
    set driver [driver_of $pin]
    if {$driver eq ""} {
      return [list other [get_full_name $pin] $inversions]
    }
    if {[is_port $driver]} {
      return [list port [get_full_name $driver] $inversions]
    }
    set cell [get_cells -of_objects $driver]
    if {[scan_input $cell] ne ""} {
      return [list register $cell $inversions]
    }
    if {[get_property $cell is_inverter]} {
      incr inversions
    } elseif {![get_property $cell is_buffer]} {
      return [list other [get_full_name $driver] $inversions]
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
  return [list other [get_full_name $pin] $inversions]
}

# ---- chains ----------------------------------------------------------------
set bits {}
foreach port [get_ports scan_out*] {
  if {[regexp {\[(\d+)\]$} [get_full_name $port] -> bit]} {
    lappend bits $bit
  }
}
if {[llength $bits] == 0} {
  error "scan_chains: $::env(SCAN_TOP) has no scan_out port"
}

set lengths [open $::env(SCAN_LENGTHS) w]
puts "Scan chains of $::env(SCAN_TOP), traced from each scan_out back to its scan_in"
puts [format "  %5s %8s %-14s %9s  %s" bit length start inversions "last register"]
set broken 0
foreach bit [lsort -integer $bits] {
  lassign [scan_source [get_ports "scan_out\[$bit\]"]] kind source inversions
  set length 0
  set last ""
  while {$kind eq "register"} {
    if {$length == 0} {
      set last [get_full_name $source]
    }
    incr length
    lassign [scan_source [scan_input $source]] kind source step
    incr inversions $step
    if {$length > 1000000} {
      error "scan_chains: chain $bit loops"
    }
  }
  set start [expr {$kind eq "port" ? $source : "cut"}]
  if {$kind ne "port" || $source ne "scan_in\[$bit\]" || $inversions % 2} {
    incr broken
  }
  puts [format "  %5d %8d %-14s %9d  %s" $bit $length $start $inversions [expr {$last eq "" ? "-" : $last}]]
  puts $lengths "$bit $length"
}
close $lengths
puts "scan_chains: [llength $bits] chains, $broken not from their own scan_in or inverted"
