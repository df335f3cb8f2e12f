# ============================================================================
# transmit_power.tcl : top's power while transmitting, ports closed
# ============================================================================

proc fail {reason} {
  puts "transmit_power: FAIL ($reason)"
  exit 1
}

set vcd   $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set min_annotated 0.90

# ---- window ----------------------------------------------------------------
# The dump holds the window alone, so its first and last time steps bound it.
if {![file exists $vcd]} {
  fail "no VCD at $vcd"
}
if {[file size $vcd] == 0} {
  fail "the window is empty, $vcd is an empty file"
}
if {[catch {exec grep -m1 -A2 {\$timescale} $vcd} header] ||
    ![regexp {\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\M} $header -> step unit]} {
  fail "no timescale in $vcd"
}
set step_ns [expr {$step * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]

if {[catch {exec grep -m1 {^#[0-9]} $vcd} first]} {
  fail "the window is empty, $vcd has no time step"
}
set first [string range $first 1 end]
set tail_size [expr {min([file size $vcd], 1 << 20)}]
set channel [open $vcd r]
seek $channel -$tail_size end
set last [lindex [regexp -all -inline -line {^#(\d+)\s*$} [read $channel]] end]
close $channel
set start_ns [expr {$first * $step_ns}]
set window_ns [expr {$last eq "" ? 0 : ($last - $first) * $step_ns}]
if {$window_ns <= 0} {
  fail "the window is empty, $vcd spans no time"
}

# ---- design and activity ---------------------------------------------------
set ::env(CORNERS) typ
source [file join [file dirname [info script]] flat_view.tcl]

set scene func_[lindex $corners 0]
if {[catch {read_vcd -scope $scope -mode func $vcd} message]} {
  fail "read_vcd: $message"
}

with_output_to_variable text {report_activity_annotation}
set pins 0
set from_vcd 0
foreach line [split $text \n] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    incr pins $count
    if {$source eq "vcd"} {
      set from_vcd $count
    }
  }
}
if {$pins == 0 || $from_vcd < $min_annotated * $pins} {
  fail [format "%d of %d pins annotated from the VCD, under %.0f%%" $from_vcd $pins [expr {100 * $min_annotated}]]
}

# ---- window conditions -----------------------------------------------------
# Each port enable register holds its enable on Q_N, and must stay low for
# the whole dump, while the transmit status stays high.
proc pin_duty {pin} {
  lindex [get_property $pin activity] 1
}

set enables [get_pins -quiet u_clock_control.gen_port_enable*.u_enable.u_flop/Q_N]
if {[llength $enables] != 4} {
  fail "[llength $enables] port enable registers found, not 4"
}
foreach pin $enables {
  if {[pin_duty $pin] > 0} {
    fail "[get_full_name $pin] is high in the window"
  }
}
set busy [get_pins -quiet -of_objects [get_nets u_tx_interface.tx_busy] -filter "direction == output"]
if {[llength $busy] != 1 || [pin_duty $busy] < 1} {
  fail "u_tx_interface.tx_busy is not high throughout the window"
}

# ---- power -----------------------------------------------------------------
with_output_to_variable text {report_power -scene $scene -digits 6}
set groups [dict create]
foreach line [split $text \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set groups [string tolower $group] [list $internal $switching $leakage $total]
  }
}
if {[dict size $groups] != 6} {
  fail "unparsed power report"
}

set_mode func
set period [get_property [get_clocks core_clk] period]
puts ""
puts "Transmit power of $top, all four ports closed, scene $scene"
puts [format "Window %.1f ns from %.1f ns (%.0f core_clk cycles), %s" $window_ns $start_ns \
        [expr {$window_ns / $period}] $vcd]
puts [format "Pins annotated from the VCD: %d of %d (%.1f%%)" $from_vcd $pins [expr {100.0 * $from_vcd / $pins}]]
puts ""
puts [format "  %-14s %12s %12s %12s %12s" group "internal mW" "switching mW" "leakage mW" "total mW"]
foreach group {sequential combinational clock macro pad total} {
  puts [format "  %-14s %12.4f %12.4f %12.4f %12.4f" $group {*}[lmap watts [dict get $groups $group] {
    expr {1e3 * $watts}
  }]]
}
puts ""
puts [format "transmit_power: %.4f mW over %.1f ns, ports closed" \
        [expr {1e3 * [lindex [dict get $groups total] 3]}] $window_ns]
