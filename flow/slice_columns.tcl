# Loop register columns

set db [ord::get_db]

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# return where a register fits in a strip row, or nothing
# Taps stand in a checkerboard and can fall inside a strip.
proc strip_row_start {left right row_y} {
  set key [database_units $row_y]
  if {![dict exists $::row_taps $key]} { return "" }
  set starts [list $left]
  set ends {}
  foreach tap [dict get $::row_taps $key] {
    lassign $tap tap_left tap_right
    if {$tap_right <= $left || $tap_left >= $right} continue
    lappend ends $tap_left
    lappend starts $tap_right
  }
  lappend ends $right
  foreach start [lsort -real $starts] end [lsort -real $ends] {
    if {$end - $start >= $::slice_register_width - 1e-6} { return [snap_down [expr {$start + 1e-6}] $::core_x $::site_width] }
  }
  return ""
}

# collect the taps of every row
set row_taps [dict create]
foreach row [[block] getRows] {
  dict set row_taps [[$row getBBox] yMin] {}
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set box [$inst getBBox]
  dict lappend row_taps [$box yMin] [list [microns [$box xMin]] [microns [$box xMax]]]
}

# find each lane's loop registers and their stage, name and bit
# Names read g_lane[i]...loop_s<stage>_<name>[<bit>]_reg after synthesis.
set pattern [format {\.%ss([1-8])_([A-Za-z0-9_]+?)(?:\\?\[(\d+)\\?\])?_reg$} $slice_prefix]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![regexp $pattern $name - stage register bit]} continue
  set lane [lane_of $name]
  if {$lane eq ""} continue
  if {$bit eq ""} { set bit 0 }
  lappend registers($lane) [list $inst $stage $register $bit]
  set key $lane,$stage,$register
  if {![info exists width($key)] || $bit + 1 > $width($key)} { set width($key) [expr {$bit + 1}] }
}

set slice_register_width 0.0
foreach lane [array names registers] {
  foreach entry $registers($lane) {
    set register_width [microns [[[lindex $entry 0] getMaster] getWidth]]
    set slice_register_width [expr {max($slice_register_width, $register_width)}]
  }
}

set slice_registers {}
set slice_moved 0
set edges [floorplan_value lane_edges]
set regions [floorplan_value loop_regions]
set lanes [expr {[llength $edges] - 1}]
set core [[block] getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![info exists registers($lane)]} { error "slice: lane $lane has no ${slice_prefix} registers" }
  lassign [lindex $regions $lane] x1 y1 x2 y2

  # check the column width against the register strip and a gate
  set column_width [expr {($x2 - $x1) / $slice_columns}]
  if {$column_width < $slice_min_column} {
    error [format "slice: lane %d columns are %.3f um wide in a %.2f um loop region, %.3f needed" \
      $lane $column_width [expr {$x2 - $x1}] $slice_min_column]
  }

  # give each register bit a column
  # Arithmetic registers keep bit b in column b. History, symbol and narrow
  # payload registers are dealt to the emptiest column of their stage, so
  # they add no columns.
  array unset load
  array unset column
  set payload {}
  foreach entry [lsort -index 2 [lsort -integer -index 3 $registers($lane)]] {
    lassign $entry inst stage register bit
    set bits $width($lane,$stage,$register)
    if {$bits < ($slice_columns + 1) / 2 || [regexp {history|symbol} $register]} {
      lappend payload $entry
      continue
    }
    set column($inst) [expr {$bit % $slice_columns}]
    set cell $stage,$column($inst)
    set load($cell) [expr {[info exists load($cell)] ? $load($cell) + 1 : 1}]
  }
  foreach entry $payload {
    lassign $entry inst stage
    set best 0
    for {set index 1} {$index < $slice_columns} {incr index} {
      set here [expr {[info exists load($stage,$index)] ? $load($stage,$index) : 0}]
      set least [expr {[info exists load($stage,$best)] ? $load($stage,$best) : 0}]
      if {$here < $least} { set best $index }
    }
    set column($inst) $best
    set load($stage,$best) [expr {[info exists load($stage,$best)] ? $load($stage,$best) + 1 : 1}]
  }

  # size the stage bands by their register area, folded top to bottom
  array unset stage_area
  array unset count
  set total 0.0
  foreach entry $registers($lane) {
    lassign $entry inst stage
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set stage_area($stage) [expr {[info exists stage_area($stage)] ? $stage_area($stage) + $area : $area}]
    set total [expr {$total + $area}]
    set cell $stage,$column($inst)
    set count($cell) [expr {[info exists count($cell)] ? $count($cell) + 1 : 1}]
  }
  set top $y2
  set height [expr {$y2 - $y1}]
  foreach stage $slice_stage_order {
    set bottom [expr {$top - $height * $stage_area($stage) / $total}]
    if {$stage == [lindex $slice_stage_order end]} { set bottom $y1 }
    set band($stage) [list [snap_down $bottom $core_y $row_height] [snap_down $top $core_y $row_height]]
    set top $bottom
  }

  # give each column and stage a strip of the rows its registers need
  # A strip is one register wide, so a register takes a row of it, and a
  # row with a tap inside the strip holds none. A strip over the whole
  # stage band held its registers at 28 to 36% and packed the loop logic to
  # 75 to 91% beside it (run 12), so each strip grows from the middle of its
  # band only until its registers fill the set share of its free rows.
  set worst 0.0
  set strip_area 0.0
  array unset slots
  foreach stage $slice_stage_order {
    lassign $band($stage) bottom top
    set band_rows [expr {int(round(($top - $bottom) / $row_height))}]
    for {set index 0} {$index < $slice_columns} {incr index} {
      if {![info exists count($stage,$index)]} continue
      set left [snap_down [expr {$x1 + $index * $column_width}] $core_x $site_width]
      set right [expr {$left + $slice_strip}]
      set needed [expr {int(ceil($count($stage,$index) / $slice_register_density - 1e-6))}]
      set first [expr {$band_rows / 2}]
      set last [expr {$first - 1}]
      set free {}
      set upward 1
      while {[llength $free] < $needed && ($first > 0 || $last < $band_rows - 1)} {
        if {($upward && $last < $band_rows - 1) || $first == 0} {
          set row [incr last]
        } else {
          set row [incr first -1]
        }
        set upward [expr {!$upward}]
        set row_y [expr {$bottom + $row * $row_height}]
        set start [strip_row_start $left $right $row_y]
        if {$start ne ""} { lappend free [list $row_y $start] }
      }
      if {[llength $free] < $count($stage,$index)} {
        error [format "slice: lane %d stage %d column %d has %d free rows for %d registers" \
          $lane $stage $index [llength $free] $count($stage,$index)]
      }
      set low [expr {$bottom + $first * $row_height}]
      set high [expr {$bottom + ($last + 1) * $row_height}]
      set strip($stage,$index) [list $left $low $right $high]
      set slots($stage,$index) [lsort -real -index 0 $free]
      set density [expr {double($count($stage,$index)) / [llength $free]}]
      set worst [expr {max($worst, $density)}]
      set strip_area [expr {$strip_area + ($right - $left) * ($high - $low)}]
    }
  }
  if {$worst > $slice_max_register_density} {
    error [format "slice: lane %d registers fill %.0f%% of a strip's free rows, %.0f%% allowed" \
      $lane [expr {100 * $worst}] [expr {100 * $slice_max_register_density}]]
  }

  # put every register on a free row of its strip
  # Registers keep their name order up the strip and spread evenly over its
  # free rows.
  array unset taken
  foreach entry [lsort -index 2 [lsort -integer -index 3 $registers($lane)]] {
    lassign $entry inst stage
    set cell $stage,$column($inst)
    set taken($cell) [expr {[info exists taken($cell)] ? $taken($cell) + 1 : 0}]
    set slot [expr {$taken($cell) * [llength $slots($cell)] / $count($cell)}]
    lassign [lindex $slots($cell) $slot] row_y start
    if {[$inst getPlacementStatus] ne "NONE" && [$inst getLocation] ne [list [database_units $start] [database_units $row_y]]} {
      incr slice_moved
    }
    $inst setLocation [database_units $start] [database_units $row_y]
    $inst setPlacementStatus PLACED
    lappend members($cell) $inst
    lappend slice_registers $inst
  }

  # hold the registers in exclusive regions, one a strip
  # The legalizer keeps every other cell out of a region.
  if {$slice_regions} {
    foreach cell [array names strip] {
      lassign [split $cell ,] stage index
      lassign $strip($cell) left low right high
      set name [format "lane%d_s%d_column%02d" $lane $stage $index]
      set region [odb::dbRegion_create [block] $name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region [database_units $left] [database_units $low] \
        [database_units $right] [database_units $high]
      set group [odb::dbGroup_create $region $name]
      foreach inst $members($cell) { $group addInst $inst }
    }
  }
  array unset strip
  array unset members
  puts [format "slice: lane %d, %d registers in %d columns of %.3f um, strips %.0f um2 of %.0f, fullest %.0f%%" \
    $lane [llength $registers($lane)] $slice_columns $column_width $strip_area \
    [expr {($x2 - $x1) * ($y2 - $y1)}] [expr {100 * $worst}]]
}
