# Slice placement of the search loops

source flow/open.tcl
set slice_input [expr {[info exists ::env(SLICE_INPUT)] ? $::env(SLICE_INPUT) : "3_1_global.odb"}]
open_stage $slice_input

set db [ord::get_db]
set site_area [expr {$site_width * $row_height}]

proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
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
  set total 0.0
  foreach entry $registers($lane) {
    lassign $entry inst stage
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set stage_area($stage) [expr {[info exists stage_area($stage)] ? $stage_area($stage) + $area : $area}]
    set total [expr {$total + $area}]
  }
  set top $y2
  set height [expr {$y2 - $y1}]
  foreach stage $slice_stage_order {
    set bottom [expr {$top - $height * $stage_area($stage) / $total}]
    if {$stage == [lindex $slice_stage_order end]} { set bottom $y1 }
    set band($stage) [list [snap_down $bottom $core_y $row_height] [snap_down $top $core_y $row_height]]
    set top $bottom
  }

  # collect the register area and heights of each column and stage
  array unset tile_area
  array unset tile_heights
  foreach entry $registers($lane) {
    lassign $entry inst stage
    set master [$inst getMaster]
    set cell $stage,$column($inst)
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set tile_area($cell) [expr {[info exists tile_area($cell)] ? $tile_area($cell) + $area : $area}]
    lappend tile_heights($cell) [microns [lindex [$inst getLocation] 1]]
  }

  # build one strip region per column and stage, as tall as its registers need
  # The legalizer keeps every other cell out of a region. A strip over the
  # whole stage band held its registers at 28 to 36% and packed the loop
  # logic to 75 to 91% beside it (run 12), so each strip now takes only the
  # rows that its registers fill at the set density, centred on the
  # registers' median height from global placement and kept in the band.
  set worst 0.0
  set strip_area 0.0
  foreach stage $slice_stage_order {
    lassign $band($stage) bottom top
    for {set index 0} {$index < $slice_columns} {incr index} {
      if {![info exists tile_area($stage,$index)]} continue
      set left [snap_down [expr {$x1 + $index * $column_width}] $core_x $site_width]
      set right [expr {$left + $slice_strip}]
      set rows [expr {int(ceil($tile_area($stage,$index) / ($slice_strip * $row_height * $slice_register_density) - 1e-6))}]
      set strip_height [expr {min($rows * $row_height, $top - $bottom)}]
      set heights [lsort -real $tile_heights($stage,$index)]
      set middle [expr {[lindex $heights [expr {[llength $heights] / 2}]] + $row_height / 2}]
      set low [snap_down [expr {$middle - $strip_height / 2}] $core_y $row_height]
      set low [expr {min(max($low, $bottom), $top - $strip_height)}]
      set high [expr {$low + $strip_height}]
      set name [format "lane%d_s%d_column%02d" $lane $stage $index]
      set region [odb::dbRegion_create [block] $name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region [database_units $left] [database_units $low] \
        [database_units $right] [database_units $high]
      set group($stage,$index) [odb::dbGroup_create $region $name]
      set density [expr {$tile_area($stage,$index) / (($right - $left) * ($high - $low))}]
      set worst [expr {max($worst, $density)}]
      set strip_area [expr {$strip_area + ($right - $left) * ($high - $low)}]
    }
  }
  if {$worst > $slice_max_register_density} {
    error [format "slice: lane %d registers fill %.0f%% of a strip, %.0f%% allowed" \
      $lane [expr {100 * $worst}] [expr {100 * $slice_max_register_density}]]
  }

  # assign every register to its column region and move it inside
  # Global placement runs without the regions, since the placer spreads
  # logic over the macros when regions are present. The registers move
  # into their strips here, and the legalizer holds them there.
  foreach entry $registers($lane) {
    lassign $entry inst stage
    set group_of $group($stage,$column($inst))
    $group_of addInst $inst
    set area [lindex [[$group_of getRegion] getBoundaries] 0]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {min(max($x, [$area xMin]), [$area xMax] - [$master getWidth])}]
    set y [expr {min(max($y, [$area yMin]), [$area yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
  puts [format "slice: lane %d, %d registers in %d columns of %.3f um, strips %.0f um2 of %.0f, densest %.0f%%" \
    $lane [llength $registers($lane)] $slice_columns $column_width $strip_area \
    [expr {($x2 - $x1) * ($y2 - $y1)}] [expr {100 * $worst}]]
}

save_stage 3_2_slice.odb
