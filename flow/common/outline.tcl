# ============================================================================
# outline.tcl : die and core of both levels from the floorplan budget
# ============================================================================

# tclsh outline.tcl LEVEL die|core|density (the top also channel and
# buffer_rows), or outline.tcl report.  The
# outline follows the Arakan-RBB Specification, section 9.2: the partition's
# width from the top's width budget, its height from its cell area at the
# planned density, and the top's 2:1 die as the smallest on the row and site
# grid whose strip and east column hold their cells at their planned
# densities.

# ---- grid and margins -------------------------------------------------------
set site        0.48
set row         3.78
set margin_x    [expr {16 * $site}]
set margin_y    [expr {2 * $row}]
set channel     [expr {83 * $site}]
set buffer_rows 3
set corridor    39.20

# ---- planned cells and densities --------------------------------------------
# Standard-cell areas of release 2.0's final layouts (runs Y4 and Y5, run A1
# by region), fill left out.
set partition_cells 487300
set strip_cells     386600
set column_cells    147100

set partition_density 0.71
set strip_density     0.60
set column_density    0.45

# Rows stop 2 um above and below an SRAM and 10 um beside it (rows.tcl), and
# the column keeps rows for the AHB and transmit logic under its lowest pair.
set halo_x        10.0
set halo_y        2.0
set band_rows     14
set pair_gap_rows 3
set column_south  60.0

# ---- SRAM sizes ---------------------------------------------------------------
proc sram_size {name} {
  set path $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$name.lef
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    error "outline: no SIZE in $path"
  }
  list $width $height
}

lassign [sram_size RM_IHPSG13_1P_512x32_c2_bm_bist] bank_width bank_height
lassign [sram_size RM_IHPSG13_1P_512x64_c2_bm_bist] record_width record_height
lassign [sram_size RM_IHPSG13_2P_512x32_c2_bm_bist] queue_width queue_height

proc halo_area {width height} {
  expr {($width + $::halo_x) * ($height + 2 * $::halo_y)}
}

# ---- rx_port ----------------------------------------------------------------
# Two snapshot banks in one facing pair; the band between them holds cells.
set bank_area [expr {2 * [halo_area $bank_width $bank_height]}]
set pair_rows [expr {2 * $bank_height / $row + $band_rows}]

# ---- east column ------------------------------------------------------------
# Two record pairs and the queue under the index, from the strip down.
set column_width [expr {max($record_width, $queue_width, $bank_width) + $corridor}]
set column_srams [expr {4 * $record_width * $record_height + $queue_width * $queue_height + \
                          $bank_width * $bank_height}]
set column_stack [expr {2 * (2 * $record_height + $band_rows * $row) + \
                          $queue_height + $bank_height + $band_rows * $row + 2 * $pair_gap_rows * $row}]

# ---- the smallest 2:1 die -----------------------------------------------------
# A 2:1 die on the grid with whole margins is 63 n sites by 4 n rows.
proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

set found 0
for {set n 90} {$n <= 140} {incr n} {
  set die_width  [expr {63 * $n * $site}]
  set die_height [expr {$die_width / 2.0}]
  set core_width  [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]

  set partition_width [snap [expr {($core_width - 3 * $channel - $column_width) / 4.0}] $site]
  set partition_core_width [expr {$partition_width - 2 * $margin_x}]
  set partition_rows [expr {int(ceil(($partition_cells / $partition_density + $bank_area) / \
                                      ($partition_core_width * $row) - 1e-6))}]
  set partition_height [expr {$partition_rows * $row + 2 * $margin_y}]

  set east_width   [expr {$core_width - 4 * $partition_width - 3 * $channel}]
  set strip_height [expr {$core_height - $buffer_rows * $row - $partition_height}]
  set column_height [expr {$buffer_rows * $row + $partition_height}]
  if {$strip_height <= 0 || $column_height < $column_stack + $column_south} {
    continue
  }
  set strip_use  [expr {$strip_cells / ($strip_height * $core_width)}]
  set column_use [expr {$column_cells / ($east_width * $column_height - $column_srams)}]
  if {$strip_use <= $strip_density && $column_use <= $column_density} {
    set found 1
    break
  }
}
if {!$found} {
  error "outline: no 2:1 die holds the planned densities"
}

set partition_core_height [expr {$partition_rows * $row}]
set partition_free [expr {$partition_core_width * $partition_core_height - $bank_area}]

proc box {x0 y0 x1 y1} {
  format "%.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1
}

set outline(rx_port,die)  [box 0 0 $partition_width $partition_height]
set outline(rx_port,core) [box $margin_x $margin_y [expr {$partition_width - $margin_x}] \
                             [expr {$partition_height - $margin_y}]]
set outline(rx_port,density) [format "%.1f" [expr {100.0 * $partition_cells / $partition_free}]]
set outline(arakan_rbb,die)  [box 0 0 $die_width $die_height]
set outline(arakan_rbb,core) [box $margin_x $margin_y [expr {$die_width - $margin_x}] \
                                [expr {$die_height - $margin_y}]]
set outline(arakan_rbb,density) [format "%.1f" [expr {100.0 * $strip_use}]]
set outline(arakan_rbb,channel) [format "%.2f" $channel]
set outline(arakan_rbb,buffer_rows) $buffer_rows

# ---- answer -------------------------------------------------------------------
lassign $argv level what
if {$level eq "report"} {
  puts [format "%-34s %12s" "Figure" "Value"]
  foreach {label value} [list \
      "die n (63 n sites, 4 n rows)"      $n \
      "top die width W (um)"               [format %.2f $die_width] \
      "top die height H (um)"              [format %.2f $die_height] \
      "top die area (um2)"                 [format %.0f [expr {$die_width * $die_height}]] \
      "partition width w (um)"             [format %.2f $partition_width] \
      "partition height h (um)"            [format %.2f $partition_height] \
      "partition rows"                     $partition_rows \
      "partition die area (um2)"           [format %.0f [expr {$partition_width * $partition_height}]] \
      "partition density (%)"              $outline(rx_port,density) \
      "channel c (um)"                     [format %.2f $channel] \
      "east column e (um)"                 [format %.2f $east_width] \
      "column SRAM stack (um)"             [format %.2f $column_stack] \
      "column height (um)"                 [format %.2f $column_height] \
      "column density (%)"                 [format %.1f [expr {100.0 * $column_use}]] \
      "strip s (um)"                       [format %.2f $strip_height] \
      "strip rows"                         [expr {round($strip_height / $row)}] \
      "strip density (%)"                  $outline(arakan_rbb,density)] {
    puts [format "%-34s %12s" $label $value]
  }
} elseif {[info exists outline($level,$what)]} {
  puts $outline($level,$what)
} else {
  error "outline: no figure '$what' of '$level'"
}
