# ============================================================================
# floorplan_use.tcl : area, cells, density and route use by floorplan region
# ============================================================================

set started [clock milliseconds]

proc fail {message} {
  error "floorplan_use: $message"
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "environment variable $name is not set"
  }
  return $::env($name)
}

proc need_file {path what} {
  if {![file isfile $path] || ![file readable $path]} {
    fail "$what '$path' is missing or not readable"
  }
}

# ---- inputs -------------------------------------------------------------------
# Sizes come from the database only, so the same regions follow a new
# outline.  Anything that can't be read or measured stops the run with an
# error and no report, so that a missing table is never taken for a zero.
set level [need_env USE_LEVEL]
if {$level ni {rx_port arakan_rbb}} {
  fail "USE_LEVEL is '$level'; it must be rx_port or arakan_rbb"
}
set db_path [need_env USE_DB]
need_file $db_path "database (USE_DB)"
set guide_path [need_env USE_GUIDES]
need_file $guide_path "guide file (USE_GUIDES)"
set report_path [need_env USE_REPORT]
if {![file isdirectory [file dirname [file normalize $report_path]]]} {
  fail "the folder of USE_REPORT '$report_path' does not exist"
}
set grt_log ""
if {[info exists ::env(USE_GRT_LOG)] && $::env(USE_GRT_LOG) ne ""} {
  set grt_log $::env(USE_GRT_LOG)
  need_file $grt_log "global route log (USE_GRT_LOG)"
}
# A failed run leaves no report behind, not even an old one.
file delete -force $report_path

read_db $db_path
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $db_path"
}
if {[$block getName] ne $level} {
  fail "the database holds [$block getName], not USE_LEVEL $level"
}
set tech [ord::get_db_tech]
set dbu  [$tech getDbUnitsPerMicron]

# ---- geometry in database units ------------------------------------------
proc um {value} {
  expr {$value / double($::dbu)}
}
proc um2 {value} {
  expr {$value / (double($::dbu) * $::dbu)}
}
proc box_of {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc rect_area {rect} {
  lassign $rect x0 y0 x1 y1
  expr {max(0, $x1 - $x0) * double(max(0, $y1 - $y0))}
}
# Intersection of two rectangles, or "" when they don't overlap.
proc clip {rect frame} {
  lassign $rect x0 y0 x1 y1
  lassign $frame fx0 fy0 fx1 fy1
  set x0 [expr {max($x0, $fx0)}]
  set y0 [expr {max($y0, $fy0)}]
  set x1 [expr {min($x1, $fx1)}]
  set y1 [expr {min($y1, $fy1)}]
  if {$x1 <= $x0 || $y1 <= $y0} {
    return ""
  }
  list $x0 $y0 $x1 $y1
}
proc grow {rect dx dy} {
  lassign $rect x0 y0 x1 y1
  list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}
proc inside {x y rect} {
  lassign $rect x0 y0 x1 y1
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}
# Area of the union of rectangles, within a frame.
proc union_area {rects frame} {
  set parts {}
  foreach rect $rects {
    set part [clip $rect $frame]
    if {$part ne ""} {
      lappend parts $part
    }
  }
  if {[llength $parts] == 0} {
    return 0.0
  }
  set xs {}
  set ys {}
  foreach part $parts {
    lassign $part x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      foreach part $parts {
        if {[inside $cx $cy $part]} {
          set area [expr {$area + ([lindex $xs $i+1] - [lindex $xs $i]) * double([lindex $ys $j+1] - [lindex $ys $j])}]
          break
        }
      }
    }
  }
  return $area
}
proc fmt_box {rect} {
  lassign $rect x0 y0 x1 y1
  format "%.2f,%.2f-%.2f,%.2f" [um $x0] [um $y0] [um $x1] [um $y1]
}

set die  [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die  die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
if {[rect_area $die] <= 0 || [rect_area $core] <= 0 || [clip $core $die] ne $core} {
  fail "die [fmt_box $die] or core [fmt_box $core] is empty, or the core is not inside the die"
}

# ---- macros -------------------------------------------------------------------------
# Partitions are the rx_port instances; every other block is an SRAM.
set partitions {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {![$inst isPlaced]} {
    fail "macro [$inst getName] is not placed"
  }
  if {[$master getName] eq "rx_port"} {
    lappend partitions [list [[$inst getBBox] xMin] [$inst getName] $inst]
  } else {
    lappend srams [list [$inst getName] $inst]
  }
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 2}]
set srams [lmap item [lsort -index 0 $srams] {lindex $item 1}]
if {$level eq "arakan_rbb" && [llength $partitions] == 0} {
  fail "no rx_port partition in the top"
}
if {$level eq "rx_port" && [llength $srams] != 2} {
  fail "rx_port has [llength $srams] SRAMs; the regions are built around one facing pair of two"
}

# ---- SRAM keep-out ------------------------------------------------------------------
# The keep-out is the clearance from the SRAMs to the nearest placement rows
# that the row cutting left beside (x) and above or below (y) them, the
# smallest over all SRAMs of the level; 1 um where no row faces an SRAM or
# where rows come closer.
set rows {}
foreach row [$block getRows] {
  lappend rows [box_of [$row getBBox]]
}
if {[llength $rows] == 0} {
  fail "the level has no placement rows"
}
set gaps_x {}
set gaps_y {}
set rows_over_srams 0
foreach inst $srams {
  lassign [box_of [$inst getBBox]] bx0 by0 bx1 by1
  foreach rect $rows {
    lassign $rect rx0 ry0 rx1 ry1
    set over_y [expr {$ry0 < $by1 && $ry1 > $by0}]
    set over_x [expr {$rx0 < $bx1 && $rx1 > $bx0}]
    if {$over_x && $over_y} {
      incr rows_over_srams
    } elseif {$over_y} {
      lappend gaps_x [expr {$rx1 <= $bx0 ? $bx0 - $rx1 : $rx0 - $bx1}]
    } elseif {$over_x} {
      lappend gaps_y [expr {$ry1 <= $by0 ? $by0 - $ry1 : $ry0 - $by1}]
    }
  }
}
set default_keep $dbu
set keep_x $default_keep
set keep_y $default_keep
set keep_x_how "default 1 um (no row beside an SRAM)"
set keep_y_how "default 1 um (no row above or below an SRAM)"
if {[llength $gaps_x] > 0 && [tcl::mathfunc::min {*}$gaps_x] > $default_keep} {
  set keep_x [tcl::mathfunc::min {*}$gaps_x]
  set keep_x_how "nearest cut rows beside the SRAMs"
} elseif {[llength $gaps_x] > 0} {
  set keep_x_how "default 1 um (rows beside an SRAM come closer)"
}
if {[llength $gaps_y] > 0 && [tcl::mathfunc::min {*}$gaps_y] > $default_keep} {
  set keep_y [tcl::mathfunc::min {*}$gaps_y]
  set keep_y_how "nearest cut rows above or below the SRAMs"
} elseif {[llength $gaps_y] > 0} {
  set keep_y_how "default 1 um (rows above or below an SRAM come closer)"
}

# ---- placement blockages --------------------------------------------------------
set blockages {}
set other_blockages 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getMaxDensity] > 0.0} {
    incr other_blockages
    continue
  }
  set rect [clip [box_of [$blockage getBBox]] $die]
  if {$rect ne ""} {
    lappend blockages $rect
  }
}

# ---- regions --------------------------------------------------------------------------
# Each region has a name, a kind and rectangles.  SRAMs with their keep-out
# come first when a point is looked up; the others are exclusive by build,
# which the area table checks.
set region_names {}
proc add_region {name kind rects} {
  set id [llength $::region_names]
  lappend ::region_names $name
  set ::region_kind($id) $kind
  set kept {}
  foreach rect $rects {
    if {[rect_area $rect] > 0} {
      lappend kept $rect
    }
  }
  set ::region_rects($id) $kept
  return $id
}

set sram_ids {}
# An SRAM's region is its box grown by the keep-out, within the core.
proc add_sram {inst} {
  set rect [clip [grow [box_of [$inst getBBox]] $::keep_x $::keep_y] $::core]
  if {$rect eq ""} {
    fail "SRAM [$inst getName] lies outside the core"
  }
  set id [add_region [$inst getName] sram [list $rect]]
  lappend ::sram_ids $id
  set ::sram_inst($id) $inst
}
if {$level eq "arakan_rbb"} {
  # partitions west to east, channels between neighbours, the strip north of
  # them over the core width, the east column east of the last partition
  set north 0
  foreach inst $partitions {
    set north [expr {max($north, [[$inst getBBox] yMax])}]
  }
  foreach inst $partitions {
    add_region [$inst getName] partition [list [box_of [$inst getBBox]]]
  }
  for {set i 0} {$i < [llength $partitions] - 1} {incr i} {
    set west [[lindex $partitions $i] getBBox]
    set east [[lindex $partitions $i+1] getBBox]
    if {[$east xMin] < [$west xMax]} {
      fail "partitions [[lindex $partitions $i] getName] and [[lindex $partitions $i+1] getName] overlap"
    }
    add_region "channel [[lindex $partitions $i] getName]-[[lindex $partitions $i+1] getName]" channel \
      [list [list [$west xMax] $core_y0 [$east xMin] $north]]
  }
  foreach inst $srams {
    add_sram $inst
  }
  add_region strip strip [list [list $core_x0 $north $core_x1 $core_y1]]
  set column_x0 [[[lindex $partitions end] getBBox] xMax]
  add_region "east column" column [list [list $column_x0 $core_y0 $core_x1 $north]]
  set port_rows {}
  foreach inst $partitions {
    set box [$inst getBBox]
    lappend port_rows [list [$box xMin] $core_y0 [$box xMax] [$box yMin]]
  }
  add_region "port buffer rows" rows $port_rows
} else {
  # one facing pair: the band between the pin edges, the core west (and
  # east) of the pair at its height, the core south and north of it
  lassign $srams sram_a sram_b
  if {[[$sram_a getBBox] yMin] > [[$sram_b getBBox] yMin]} {
    lassign [list $sram_b $sram_a] sram_a sram_b
  }
  set lower [box_of [$sram_a getBBox]]
  set upper [box_of [$sram_b getBBox]]
  set pair_x0 [expr {min([lindex $lower 0], [lindex $upper 0])}]
  set pair_x1 [expr {max([lindex $lower 2], [lindex $upper 2])}]
  set pair_y0 [lindex $lower 1]
  set pair_y1 [lindex $upper 3]
  if {[lindex $upper 1] <= [lindex $lower 3]} {
    fail "the SRAMs [$sram_a getName] and [$sram_b getName] leave no band between them"
  }
  foreach inst [list $sram_a $sram_b] {
    add_sram $inst
  }
  add_region "band between the pair" band [list [list $pair_x0 [lindex $lower 3] $pair_x1 [lindex $upper 1]]]
  add_region "west of the pair" west [list [list $core_x0 $pair_y0 $pair_x0 $pair_y1]]
  if {$pair_x1 < $core_x1} {
    add_region "east of the pair" east [list [list $pair_x1 $pair_y0 $core_x1 $pair_y1]]
  }
  add_region "south of the pair" south [list [list $core_x0 $core_y0 $core_x1 $pair_y0]]
  add_region "north of the pair" north [list [list $core_x0 $pair_y1 $core_x1 $core_y1]]
}
set left_id   [add_region "left (core in no region)" left {}]
set margin_id [add_region "margins (die minus core)" margin {}]
set region_count [llength $region_names]
foreach id [array names region_rects] {
  foreach rect $region_rects($id) {
    if {[clip $rect $die] ne $rect} {
      fail "region [lindex $region_names $id] [fmt_box $rect] leaves the die"
    }
  }
}

# ---- region grid ----------------------------------------------------------------------
# Every edge of a region, a macro and a blockage cuts the die into a grid of
# cells that each lie in one region, wholly over or off each macro and
# blockage.  Points are looked up by bisection on the cut lines.
set xs [list $die_x0 $die_x1 $core_x0 $core_x1]
set ys [list $die_y0 $die_y1 $core_y0 $core_y1]
set macro_rects {}
foreach inst [concat $partitions $srams] {
  lappend macro_rects [box_of [$inst getBBox]]
}
foreach rect [concat $macro_rects $blockages [concat {*}[lmap id [array names region_rects] {set region_rects($id)}]]] {
  lassign $rect x0 y0 x1 y1
  lappend xs $x0 $x1
  lappend ys $y0 $y1
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
set nx [expr {[llength $xs] - 1}]
set ny [expr {[llength $ys] - 1}]

# routing layers of the level and what each macro's obstructions take
set min_level [$block getMinRoutingLayer]
set max_level [$block getMaxRoutingLayer]
if {$min_level < 1 || $max_level < $min_level} {
  fail "the database gives no routing layer range (min $min_level, max $max_level)"
}
set route_layers {}
for {set lvl $min_level} {$lvl <= $max_level} {incr lvl} {
  set layer [$tech findRoutingLayer $lvl]
  if {$layer eq "NULL"} {
    fail "routing layer $lvl not found in the technology"
  }
  set name [$layer getName]
  set direction [$layer getDirection]
  if {$direction ni {HORIZONTAL VERTICAL}} {
    fail "layer $name has no preferred direction ($direction)"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "layer $name has no track grid"
  }
  set patterns {}
  if {$direction eq "HORIZONTAL"} {
    for {set k 0} {$k < [$grid getNumGridPatternsY]} {incr k} {
      lappend patterns [$grid getGridPatternY $k]
    }
  } else {
    for {set k 0} {$k < [$grid getNumGridPatternsX]} {incr k} {
      lappend patterns [$grid getGridPatternX $k]
    }
  }
  if {[llength $patterns] == 0} {
    fail "layer $name has no tracks across its direction"
  }
  lappend route_layers $name
  set layer_dir($name) [expr {$direction eq "HORIZONTAL" ? "H" : "V"}]
  set layer_tracks($name) $patterns
  set layer_pitch($name) [lsort -unique [lmap pattern $patterns {lindex $pattern 2}]]
  set layer_tech_pitch($name) [$layer getPitch]
}
set top_layer [lindex $route_layers end]

set obstruction_layers [dict create]
foreach inst [concat $partitions $srams] {
  set master [$inst getMaster]
  if {[dict exists $obstruction_layers [$master getName]]} {
    continue
  }
  set taken {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set taken [$layer getName] 1
    }
  }
  dict set obstruction_layers [$master getName] [dict keys $taken]
}

proc region_at {cx cy} {
  if {![inside $cx $cy $::core]} {
    return $::margin_id
  }
  foreach id $::sram_ids {
    foreach rect $::region_rects($id) {
      if {[inside $cx $cy $rect]} {
        return $id
      }
    }
  }
  for {set id 0} {$id < $::region_count} {incr id} {
    if {$::region_kind($id) eq "sram"} {
      continue
    }
    foreach rect $::region_rects($id) {
      if {[inside $cx $cy $rect]} {
        return $id
      }
    }
  }
  return $::left_id
}

set cell_region {}
set cell_blocked {}
foreach name $route_layers {
  set cell_excluded($name) {}
}
for {set i 0} {$i < $nx} {incr i} {
  set cx [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
  for {set j 0} {$j < $ny} {incr j} {
    set cy [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
    lappend cell_region [region_at $cx $cy]
    set blocked 0
    foreach rect $blockages {
      if {[inside $cx $cy $rect]} {
        set blocked 1
        break
      }
    }
    lappend cell_blocked $blocked
    set taken {}
    foreach inst [concat $partitions $srams] {
      if {[inside $cx $cy [box_of [$inst getBBox]]]} {
        set taken [concat $taken [dict get $obstruction_layers [[$inst getMaster] getName]]]
      }
    }
    foreach name $route_layers {
      lappend cell_excluded($name) [expr {$name in $taken}]
    }
  }
}

# Index of the grid cell holding a point, -1 outside the die.
proc cell_of {x y} {
  set i [lsearch -bisect -real $::xs $x]
  set j [lsearch -bisect -real $::ys $y]
  if {$i < 0 || $j < 0 || $i >= $::nx || $j >= $::ny} {
    return -1
  }
  expr {$i * $::ny + $j}
}

# ---- table printing -------------------------------------------------------------------
# The first column is aligned left, the others right; a row "-" is a rule.
proc table {header rows} {
  set widths {}
  foreach cell $header {
    lappend widths [string length $cell]
  }
  foreach row $rows {
    if {$row eq "-"} {
      continue
    }
    set c 0
    foreach cell $row {
      lset widths $c [expr {max([lindex $widths $c], [string length $cell])}]
      incr c
    }
  }
  set total [expr {[tcl::mathop::+ {*}$widths] + 2 * ([llength $widths] - 1)}]
  set rule [string repeat - $total]
  set lines {}
  foreach row [concat [list $header -] $rows] {
    if {$row eq "-"} {
      lappend lines $rule
      continue
    }
    set cells {}
    set c 0
    foreach cell $row {
      set width [lindex $widths $c]
      if {$c == 0} {
        lappend cells [format "%-*s" $width $cell]
      } else {
        lappend cells [format "%*s" $width $cell]
      }
      incr c
    }
    lappend lines [string trimright [join $cells "  "]]
  }
  join $lines \n
}
proc area_text {value} {
  format %.0f [um2 $value]
}
proc percent_text {part whole} {
  if {$whole <= 0} {
    return "-"
  }
  format %.1f [expr {100.0 * $part / $whole}]
}

set report {}
# Prose longer than a line is wrapped at 100 columns; tables pass as they are.
proc say {args} {
  set text [join $args " "]
  if {[string length $text] <= 100 || [string first \n $text] >= 0 || [string index $text 0] eq " "} {
    lappend ::report $text
    return
  }
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend ::report $line
      set line $word
    } else {
      set line [expr {$line eq "" ? $word : "$line $word"}]
    }
  }
  lappend ::report $line
}

# ---- 1 die and core ---------------------------------------------------------------------
set die_area  [rect_area $die]
set core_area [rect_area $core]
set margin_area [expr {$die_area - $core_area}]

say "Floorplan use of $level"
say [string repeat = [string length "Floorplan use of $level"]]
say ""
say "database     $db_path"
say "guides       $guide_path"
say "route log    [expr {$grt_log eq "" ? "not given (USE_GRT_LOG)" : $grt_log}]"
say "design       [$block getName], [expr {[llength $partitions]}] partitions, [llength $srams] SRAMs,\
     [llength $rows] rows, [llength $blockages] placement blockages"
say "units        areas in um2, densities and use in percent; all sizes read from the database"
say ""
say "1 Die and core"
say "--------------"
say [table {Figure Width Height Area} [list \
  [list die [format %.2f [um [expr {$die_x1 - $die_x0}]]] [format %.2f [um [expr {$die_y1 - $die_y0}]]] [area_text $die_area]] \
  [list core [format %.2f [um [expr {$core_x1 - $core_x0}]]] [format %.2f [um [expr {$core_y1 - $core_y0}]]] [area_text $core_area]] \
  [list "margins (die minus core)" "" "" [area_text $margin_area]]]]
say [format "margins: west %.2f, east %.2f, south %.2f, north %.2f um" \
  [um [expr {$core_x0 - $die_x0}]] [um [expr {$die_x1 - $core_x1}]] \
  [um [expr {$core_y0 - $die_y0}]] [um [expr {$die_y1 - $core_y1}]]]
say ""

# ---- 2 area by use -----------------------------------------------------------------------
# A region's area is its own rectangles' area less what the SRAMs with
# their keep-out take of it; an SRAM's is its box with the keep-out within
# the core; "left" is the core that no region covers.  Regions that overlapped
# would count twice and break the sum.
set halo_rects [concat {*}[lmap id $sram_ids {set region_rects($id)}]]
set grid_area [lrepeat $region_count 0.0]
set grid_blocked [lrepeat $region_count 0.0]
set idx 0
for {set i 0} {$i < $nx} {incr i} {
  set w [expr {[lindex $xs $i+1] - [lindex $xs $i]}]
  for {set j 0} {$j < $ny} {incr j} {
    set a [expr {$w * double([lindex $ys $j+1] - [lindex $ys $j])}]
    set id [lindex $cell_region $idx]
    lset grid_area $id [expr {[lindex $grid_area $id] + $a}]
    if {[lindex $cell_blocked $idx]} {
      lset grid_blocked $id [expr {[lindex $grid_blocked $id] + $a}]
    }
    incr idx
  }
}
set own_area {}
for {set id 0} {$id < $region_count} {incr id} {
  switch $region_kind($id) {
    sram - left {
      set a [lindex $grid_area $id]
    }
    margin {
      set a $margin_area
    }
    default {
      set a 0.0
      foreach rect $region_rects($id) {
        set a [expr {$a + [rect_area $rect] - [union_area $halo_rects $rect]}]
      }
    }
  }
  lappend own_area $a
}
set area_rows {}
set area_sum 0.0
for {set id 0} {$id < $region_count} {incr id} {
  set rects $region_rects($id)
  set where [expr {[llength $rects] == 1 ? [fmt_box [lindex $rects 0]] :
                   [llength $rects] == 0 ? "" : "[llength $rects] boxes"}]
  lappend area_rows [list [lindex $region_names $id] $region_kind($id) $where \
    [area_text [lindex $own_area $id]] [percent_text [lindex $own_area $id] $die_area]]
  set area_sum [expr {$area_sum + [lindex $own_area $id]}]
}
set area_diff [expr {$area_sum - $die_area}]
lappend area_rows - \
  [list "sum of the regions" "" "" [area_text $area_sum] [percent_text $area_sum $die_area]] \
  [list "die" "" "" [area_text $die_area] "100.0"] \
  [list "difference" "" "" [area_text $area_diff] [format %.3f [expr {100.0 * $area_diff / $die_area}]]]
set area_table [table {Region Kind "Box (um)" "Area um2" "% of die"} $area_rows]

say "2 Area by use"
say "-------------"
say [format "SRAM keep-out: %.2f um beside (x), %s; %.2f um above and below (y), %s.\
  SRAM regions are the box grown by it, within the core." [um $keep_x] $keep_x_how [um $keep_y] $keep_y_how]
if {$level eq "arakan_rbb"} {
  say "Channels run from the south core edge to the partitions' north edge; the strip is the core width north\
    of it, the east column the core east of the last partition below it, the port buffer rows the core\
    below each partition."
} else {
  say "The band spans the pair's width between the lower SRAM's top and the upper SRAM's bottom (the pin\
    edges); west of the pair is the core west of the pair from its bottom to its top; south and north are\
    the core width below and above the pair."
}
say "Each region's area excludes the SRAMs with keep-out inside it.  The SRAMs' own boxes:"
foreach id $sram_ids {
  set box [box_of [$sram_inst($id) getBBox]]
  say [format "  %-36s %s %8.2f x %7.2f um, %7.0f um2" [lindex $region_names $id] [$sram_inst($id) getOrient] \
    [um [expr {[lindex $box 2] - [lindex $box 0]}]] [um [expr {[lindex $box 3] - [lindex $box 1]}]] [um2 [rect_area $box]]]
}
if {$rows_over_srams > 0} {
  say "note: $rows_over_srams rows overlap an SRAM"
}
say $area_table
say ""
if {abs($area_diff) > 0.001 * $die_area} {
  puts $area_table
  fail [format "the areas add up to %.0f um2 against the die's %.0f um2 (%.3f%%); regions overlap or leave the core" \
    [um2 $area_sum] [um2 $die_area] [expr {100.0 * $area_diff / $die_area}]]
}
for {set id 0} {$id < $region_count} {incr id} {
  if {$region_kind($id) ni {margin} && abs([lindex $own_area $id] - [lindex $grid_area $id]) > 0.001 * $die_area} {
    fail "region [lindex $region_names $id] measures [area_text [lindex $own_area $id]] um2 by its boxes and\
      [area_text [lindex $grid_area $id]] um2 by lookup; regions overlap"
  }
}

# ---- 3 standard cells by unit and region -------------------------------------------------
proc unit_of {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  if {[regexp {^([^./]+)[./]} $name -> unit]} {
    return $unit
  }
  return ""
}

set kinds {clock taps antenna buffers other}
array set kind_label {
  clock   "unnamed: clock tree"
  taps    "unnamed: taps"
  antenna "unnamed: antenna cells"
  buffers "unnamed: buffers and delay cells"
  other   "unnamed: other"
}
array set cell_count {}
array set cell_area {}
array set region_cells {}
array set fill_count {}
array set fill_area {}
set units {}
set fill_total 0.0
set fill_number 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set master_name [$master getName]
  set box [$inst getBBox]
  set a [expr {[$master getWidth] * double([$master getHeight])}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell [cell_of [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  if {$cell < 0} {
    fail "cell [$inst getName] lies outside the die"
  }
  set id [lindex $cell_region $cell]
  if {[string match -nocase *fill* $master_name]} {
    incr fill_number
    set fill_total [expr {$fill_total + $a}]
    if {![info exists fill_count($id)]} {
      set fill_count($id) 0
      set fill_area($id) 0.0
    }
    incr fill_count($id)
    set fill_area($id) [expr {$fill_area($id) + $a}]
    continue
  }
  set unit [unit_of [$inst getName]]
  if {$unit eq ""} {
    set type [$master getType]
    if {$type eq "CORE_ANTENNACELL" || [string match -nocase *antenna* $master_name]} {
      set unit antenna
    } elseif {$type eq "CORE_WELLTAP" || [string match -nocase *tap* $master_name]} {
      set unit taps
    } else {
      set unit other
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set unit clock
          break
        }
      }
      if {$unit eq "other" && [regexp -nocase {(^|_)(buf|clkbuf|dly)} $master_name]} {
        set unit buffers
      }
    }
    set key "~$unit"
  } else {
    set key $unit
  }
  if {![info exists cell_count($key,all)]} {
    set cell_count($key,all) 0
    set cell_area($key,all) 0.0
    lappend units $key
  }
  if {![info exists cell_count($key,$id)]} {
    set cell_count($key,$id) 0
    set cell_area($key,$id) 0.0
  }
  incr cell_count($key,all)
  incr cell_count($key,$id)
  set cell_area($key,all) [expr {$cell_area($key,all) + $a}]
  set cell_area($key,$id) [expr {$cell_area($key,$id) + $a}]
  set region_cells($id) 1
}
if {$unplaced > 0} {
  fail "$unplaced standard cells are not placed"
}
if {[llength $units] == 0} {
  fail "no standard cells in the level"
}
# Regions that can hold cells: any region that holds one, and every region
# other than partitions, SRAMs and margins that has free area.
set cell_regions {}
for {set id 0} {$id < $region_count} {incr id} {
  set free [expr {[lindex $grid_area $id] - [lindex $grid_blocked $id]}]
  if {[info exists region_cells($id)] || ($region_kind($id) ni {partition sram margin} && $free > 0)} {
    lappend cell_regions $id
  }
}
set named [lsort -command {apply {{a b} {
  expr {$::cell_area($a,all) < $::cell_area($b,all) ? 1 : $::cell_area($a,all) > $::cell_area($b,all) ? -1 : [string compare $a $b]}
}}} [lsearch -all -inline -not -glob $units ~*]]
set header [list Unit]
foreach id $cell_regions {
  set label [expr {$region_kind($id) in {partition channel sram} ? [lindex $region_names $id] :
                   $region_kind($id) eq "rows" ? "port rows" : $region_kind($id)}]
  lappend header "$label cells" "$label um2"
}
lappend header "all cells" "all um2"
set unit_rows {}
set totals_count [dict create]
set totals_area [dict create]
foreach key [concat $named [lmap kind $kinds {set _ ~$kind}]] {
  set label [expr {[string index $key 0] eq "~" ? $kind_label([string range $key 1 end]) : $key}]
  set row [list $label]
  foreach id [concat $cell_regions all] {
    set n [expr {[info exists cell_count($key,$id)] ? $cell_count($key,$id) : 0}]
    set a [expr {[info exists cell_area($key,$id)] ? $cell_area($key,$id) : 0.0}]
    lappend row $n [area_text $a]
    dict incr totals_count $id $n
    dict set totals_area $id [expr {([dict exists $totals_area $id] ? [dict get $totals_area $id] : 0.0) + $a}]
  }
  lappend unit_rows $row
}
set row [list "all standard cells"]
foreach id [concat $cell_regions all] {
  lappend row [dict get $totals_count $id] [area_text [dict get $totals_area $id]]
}
lappend unit_rows - $row
set row [list "fill (not counted above)"]
foreach id $cell_regions {
  lappend row [expr {[info exists fill_count($id)] ? $fill_count($id) : 0}] \
    [area_text [expr {[info exists fill_area($id)] ? $fill_area($id) : 0.0}]]
}
lappend row $fill_number [area_text $fill_total]
lappend unit_rows $row

say "3 Standard cells by unit and region"
say "-----------------------------------"
say "A cell's unit is the first level of its instance name; cells without one are unnamed, split into clock\
  tree (a pin on a CLOCK net), taps, antenna cells, buffers and delay cells (by master name) and other.\
  A cell counts in the region that holds its centre.  Fill (masters named *fill*) is left out and given last."
say [table $header $unit_rows]
say ""

# ---- 4 density ---------------------------------------------------------------------------
# Row area by region: each row's overlap with the grid cells.
set row_area [lrepeat $region_count 0.0]
foreach rect $rows {
  lassign $rect x0 y0 x1 y1
  for {set i [lsearch -bisect -integer $xs $x0]} {$i < $nx && [lindex $xs $i] < $x1} {incr i} {
    set ox [expr {min($x1, [lindex $xs $i+1]) - max($x0, [lindex $xs $i])}]
    for {set j [lsearch -bisect -integer $ys $y0]} {$j < $ny && [lindex $ys $j] < $y1} {incr j} {
      set oy [expr {min($y1, [lindex $ys $j+1]) - max($y0, [lindex $ys $j])}]
      if {$ox > 0 && $oy > 0} {
        set id [lindex $cell_region [expr {$i * $ny + $j}]]
        lset row_area $id [expr {[lindex $row_area $id] + $ox * double($oy)}]
      }
    }
  }
}
set density_rows {}
set level_free 0.0
set level_rows 0.0
for {set id 0} {$id < $region_count} {incr id} {
  set area [lindex $grid_area $id]
  set blocked [lindex $grid_blocked $id]
  set free [expr {$area - $blocked}]
  set cells [expr {[dict exists $totals_area $id] ? [dict get $totals_area $id] : 0.0}]
  if {$region_kind($id) ni {partition sram margin}} {
    set level_free [expr {$level_free + $free}]
    set level_rows [expr {$level_rows + [lindex $row_area $id]}]
  }
  if {$id ni $cell_regions || $free <= 0} {
    continue
  }
  lappend density_rows [list [lindex $region_names $id] [area_text $area] [area_text $blocked] [area_text $free] \
    [area_text [lindex $row_area $id]] [area_text $cells] [percent_text $cells $free] \
    [percent_text $cells [lindex $row_area $id]]]
}
set level_cells [dict get $totals_area all]
lappend density_rows - [list "whole level" "" "" [area_text $level_free] [area_text $level_rows] \
  [area_text $level_cells] [percent_text $level_cells $level_free] [percent_text $level_cells $level_rows]]
set left_out {}
for {set id 0} {$id < $region_count} {incr id} {
  if {$id ni $cell_regions || [lindex $grid_area $id] - [lindex $grid_blocked $id] <= 0} {
    lappend left_out [lindex $region_names $id]
  }
}

say "4 Density by region"
say "-------------------"
say "Density = standard-cell area in the region / (the region's area, already without SRAMs and keep-out, less\
  the hard placement blockages inside it).  \"On rows\" divides by the placement rows' area in the region\
  instead.  The whole level divides all standard cells by the core less partitions, SRAMs with keep-out and\
  blockages."
if {$other_blockages > 0} {
  say "note: $other_blockages soft or partial placement blockages are not taken off"
}
say [table {Region "Area um2" "Blocked um2" "Free um2" "Rows um2" "Cells um2" "Density %" "On rows %"} $density_rows]
say "Not listed (no free area or cannot hold cells): [join $left_out {, }]"
say ""

# ---- 5 global route use ------------------------------------------------------------------
# capacity by region and layer from the grid and the track grid
proc tracks_between {patterns lo hi} {
  set count 0
  foreach pattern $patterns {
    lassign $pattern origin number step
    foreach edge [list $lo $hi] sign {-1 1} {
      if {$edge <= $origin} {
        set below 0
      } else {
        set below [expr {min($number, ($edge - $origin + $step - 1) / $step)}]
      }
      incr count [expr {$sign * $below}]
    }
  }
  return $count
}
array set capacity {}
foreach name $route_layers {
  for {set id 0} {$id < $region_count} {incr id} {
    set capacity($id,$name) 0.0
  }
  set excluded $cell_excluded($name)
  set patterns $layer_tracks($name)
  set idx 0
  for {set i 0} {$i < $nx} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs $i+1]
    for {set j 0} {$j < $ny} {incr j} {
      if {![lindex $excluded $idx]} {
        set ya [lindex $ys $j]
        set yb [lindex $ys $j+1]
        if {$layer_dir($name) eq "H"} {
          set cap [expr {($xb - $xa) * double([tracks_between $patterns $ya $yb])}]
        } else {
          set cap [expr {($yb - $ya) * double([tracks_between $patterns $xa $xb])}]
        }
        set id [lindex $cell_region $idx]
        set capacity($id,$name) [expr {$capacity($id,$name) + $cap}]
      }
      incr idx
    }
  }
}

# Demand from the guide file: one wire per box along its longer side, spread
# over the grid cells it covers in proportion to their share of its width.
proc read_guides {path} {
  global xs ys nx ny cell_region cell_excluded route_layers layer_dir tech block
  global demand square_demand left_over wrong_way wrong_length below_boxes guide_nets guide_boxes missing_nets
  global die_x0 die_y0 die_x1 die_y1
  foreach name $route_layers {
    set level_of($name) 1
    set excluded($name) $cell_excluded($name)
    set left_over($name) 0.0
    set wrong_way($name) 0
    set wrong_length($name) 0.0
  }
  array set demand {}
  array set square_demand {}
  set below_boxes 0
  set guide_nets 0
  set guide_boxes 0
  set missing_nets 0
  set counted_length 0.0
  set max_level [[$tech findLayer [lindex $route_layers end]] getRoutingLevel]
  set channel [open $path r]
  set state name
  set number 0
  set net ""
  while {[gets $channel line] >= 0} {
    incr number
    if {$state eq "box"} {
      if {[regexp {^\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s*$} $line -> x0 y0 x1 y1 layer]} {
        incr guide_boxes
        if {$x1 <= $x0 || $y1 <= $y0 || $x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
          close $channel
          fail "guide line $number of net $net is an empty box or leaves the die: $line"
        }
        if {![info exists level_of($layer)]} {
          set tech_layer [$tech findLayer $layer]
          if {$tech_layer eq "NULL" || [$tech_layer getType] ne "ROUTING"} {
            close $channel
            fail "guide line $number: layer '$layer' not found among the routing layers"
          }
          if {[$tech_layer getRoutingLevel] > $max_level} {
            close $channel
            fail "guide line $number: layer $layer is above the level's top routing layer [lindex $route_layers end]"
          }
          set level_of($layer) 0
        }
        if {!$level_of($layer)} {
          incr below_boxes
          continue
        }
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        set along [expr {$dx > $dy ? "H" : $dy > $dx ? "V" : $layer_dir($layer)}]
        set square [expr {$dx == $dy}]
        if {$along ne $layer_dir($layer)} {
          incr wrong_way($layer)
          set wrong_length($layer) [expr {$wrong_length($layer) + max($dx, $dy)}]
          continue
        }
        set counted_length [expr {$counted_length + max($dx, $dy)}]
        set i0 [lsearch -bisect -integer $xs $x0]
        set j0 [lsearch -bisect -integer $ys $y0]
        set flags $excluded($layer)
        for {set i $i0} {$i < $nx && [lindex $xs $i] < $x1} {incr i} {
          set ox [expr {min($x1, [lindex $xs $i+1]) - max($x0, [lindex $xs $i])}]
          if {$ox <= 0} {
            continue
          }
          for {set j $j0} {$j < $ny && [lindex $ys $j] < $y1} {incr j} {
            set oy [expr {min($y1, [lindex $ys $j+1]) - max($y0, [lindex $ys $j])}]
            if {$oy <= 0} {
              continue
            }
            set share [expr {$along eq "H" ? $ox * double($oy) / $dy : $oy * double($ox) / $dx}]
            set idx [expr {$i * $ny + $j}]
            if {[lindex $flags $idx]} {
              set left_over($layer) [expr {$left_over($layer) + $share}]
            } else {
              set key "[lindex $cell_region $idx],$layer"
              if {[info exists demand($key)]} {
                set demand($key) [expr {$demand($key) + $share}]
              } else {
                set demand($key) $share
              }
              if {$square} {
                if {[info exists square_demand($key)]} {
                  set square_demand($key) [expr {$square_demand($key) + $share}]
                } else {
                  set square_demand($key) $share
                }
              }
            }
          }
        }
      } elseif {[string trim $line] eq ")"} {
        set state name
      } else {
        close $channel
        fail "guide line $number of net $net does not parse: '$line'"
      }
    } elseif {$state eq "name"} {
      if {![regexp {^\s*(\S+)\s*$} $line -> net] || $net in {( )}} {
        close $channel
        fail "guide line $number: expected a net name, found '$line'"
      }
      incr guide_nets
      if {[$block findNet $net] eq "NULL"} {
        incr missing_nets
      }
      set state open
    } else {
      if {[string trim $line] ne "("} {
        close $channel
        fail "guide line $number: expected '(' after net $net, found '$line'"
      }
      set state box
    }
  }
  close $channel
  if {$state ne "name"} {
    fail "guide file ends inside net $net (line $number)"
  }
  if {$guide_nets == 0 || $guide_boxes == 0} {
    fail "guide file $path holds no routes"
  }
  # every counted wire's length lands in a region or over a macro
  set landed 0.0
  foreach key [array names demand] {
    set landed [expr {$landed + $demand($key)}]
  }
  foreach name $route_layers {
    set landed [expr {$landed + $left_over($name)}]
  }
  if {abs($landed - $counted_length) > 1e-6 * max(1.0, $counted_length)} {
    fail [format "guide wires of %.0f um were spread as %.0f um over the regions" [um $counted_length] [um $landed]]
  }
}
read_guides $guide_path
if {$missing_nets > 0.1 * $guide_nets} {
  fail "$missing_nets of $guide_nets guide nets are not in the database; the guides are not this level's"
}

set use_header [list Region]
foreach name $route_layers {
  lappend use_header "$name %"
}
lappend use_header "all %"
set use_rows {}
set detail_rows {}
array set layer_demand {}
array set layer_square {}
array set layer_capacity {}
foreach name $route_layers {
  set layer_demand($name) 0.0
  set layer_square($name) 0.0
  set layer_capacity($name) 0.0
}
for {set id 0} {$id < $region_count} {incr id} {
  set row [list [lindex $region_names $id]]
  set region_demand 0.0
  set region_capacity 0.0
  set any 0
  foreach name $route_layers {
    set d [expr {[info exists demand($id,$name)] ? $demand($id,$name) : 0.0}]
    set q [expr {[info exists square_demand($id,$name)] ? $square_demand($id,$name) : 0.0}]
    set layer_square($name) [expr {$layer_square($name) + $q}]
    set c $capacity($id,$name)
    if {$c > 0 || $d > 0} {
      set any 1
    }
    lappend row [percent_text $d $c]
    set region_demand [expr {$region_demand + $d}]
    set region_capacity [expr {$region_capacity + $c}]
    set layer_demand($name) [expr {$layer_demand($name) + $d}]
    set layer_capacity($name) [expr {$layer_capacity($name) + $c}]
    if {$c > 0 || $d > 0} {
      lappend detail_rows [list [lindex $region_names $id] $name [format %.0f [um $d]] [format %.0f [um $q]] \
        [format %.0f [um $c]] [percent_text $d $c]]
    }
  }
  lappend row [percent_text $region_demand $region_capacity]
  if {$any} {
    lappend use_rows $row
  }
}
set row [list "whole level"]
set all_demand 0.0
set all_capacity 0.0
foreach name $route_layers {
  lappend row [percent_text $layer_demand($name) $layer_capacity($name)]
  set all_demand [expr {$all_demand + $layer_demand($name)}]
  set all_capacity [expr {$all_capacity + $layer_capacity($name)}]
  lappend detail_rows [list "whole level" $name [format %.0f [um $layer_demand($name)]] \
    [format %.0f [um $layer_square($name)]] [format %.0f [um $layer_capacity($name)]] \
    [percent_text $layer_demand($name) $layer_capacity($name)]]
}
lappend row [percent_text $all_demand $all_capacity]
lappend use_rows - $row

say "5 Global route use by region (estimate)"
say "---------------------------------------"
say "This is an estimate of the global router's demand made from its guide file, not the router's own figure\
  (table 6 has that).  Each guide box on a layer from [lindex $route_layers 0] to $top_layer counts as one wire\
  along its longer side, or along the layer's preferred direction when it is square; a wire that runs along\
  the preferred direction adds its length to the regions it crosses, each region taking the share of the box's\
  width that lies in it.  A region's capacity on a layer is its length along the layer's direction times the\
  number of the layer's tracks across it, summed over its pieces, from the database's track grid.  Use =\
  demand / capacity.  Parts over a macro on the layers its obstructions take are left out of both:"
dict for {master taken} $obstruction_layers {
  say "  $master: [expr {[llength $taken] ? [join $taken {, }] : {no obstruction}}]"
}
say "Layers (direction and track step from the database):"
foreach name $route_layers {
  say [format "  %-10s %s, track step %s um (layer pitch %.2f um)" $name \
    [expr {$layer_dir($name) eq "H" ? "horizontal" : "vertical"}] \
    [join [lmap step $layer_pitch($name) {format %.2f [um $step]}] ,] [um $layer_tech_pitch($name)]]
}
say "Guides: $guide_nets nets, $guide_boxes boxes; $below_boxes boxes below [lindex $route_layers 0] not counted;\
  $missing_nets guide nets not in the database (changed after global routing)."
say [table $use_header $use_rows]
say ""
say "Demand by region and layer; \"of it square\" is the part from square boxes (one gcell, at pins and vias)."
say [table {Region Layer "Demand um" "Of it square um" "Capacity um" "Use %"} $detail_rows]
say ""
set aside_rows {}
foreach name $route_layers {
  lappend aside_rows [list $name $wrong_way($name) [format %.0f [um $wrong_length($name)]] [format %.0f [um $left_over($name)]]]
}
say "Not counted in the use:"
say [table {Layer "Wrong-way boxes" "Their length um" "Demand over macros um"} $aside_rows]
say ""

# ---- 6 congestion from the flow ----------------------------------------------------------
say "6 Global route congestion (the router's final report)"
say "-----------------------------------------------------"
if {$grt_log eq ""} {
  say "No global route log given (USE_GRT_LOG)."
} else {
  set channel [open $grt_log r]
  set lines [split [read $channel] \n]
  close $channel
  set start -1
  for {set k [expr {[llength $lines] - 1}]} {$k >= 0} {incr k -1} {
    if {[string match "*Final congestion report*" [lindex $lines $k]]} {
      set start $k
      break
    }
  }
  if {$start < 0} {
    fail "no final congestion report in $grt_log"
  }
  set copied {}
  set layers_seen 0
  set total_seen 0
  for {set k [expr {$start + 1}]} {$k < [llength $lines]} {incr k} {
    set line [lindex $lines $k]
    lappend copied $line
    if {[regexp {^Total\s} $line]} {
      set total_seen 1
      break
    }
    if {[regexp {^(\S+)\s+\d+\s+\d+\s+[\d.]+%} $line]} {
      incr layers_seen
    }
    if {[llength $copied] > 40} {
      break
    }
  }
  if {![regexp {^Layer\s+Resource\s+Demand\s+Usage} [lindex $copied 0]] || $layers_seen == 0 || !$total_seen} {
    fail "the final congestion report in $grt_log is not a table of Layer, Resource, Demand, Usage and overflow"
  }
  # the router's line on its tightest area, when it follows the table
  for {incr k} {$k < [llength $lines] && [string trim [lindex $lines $k]] eq ""} {incr k} {}
  if {$k < [llength $lines] && [string match "*Tightest area*" [lindex $lines $k]]} {
    lappend copied [lindex $lines $k]
  }
  say "From $grt_log, line [expr {$start + 1}]:"
  foreach line $copied {
    say "  $line"
  }
}
say ""

# ---- write ---------------------------------------------------------------------------------
set channel [open $report_path.tmp w]
puts $channel [join $report \n]
close $channel
file rename -force $report_path.tmp $report_path
puts "floorplan_use: $level report written to $report_path in\
  [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
