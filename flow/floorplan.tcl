# Floorplan

source flow/open.tcl
read_liberty_views
read_physical_views
read_verilog $out_dir/1_synth.v
link_design $design

proc snap {value grid} {
  return [expr {round(floor($value / $grid + 1e-6)) * $grid}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# sum the cell area with scan and the macro area
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  set area [master_area $master]
  foreach {plain twin} $scan_twins {
    if {[string match ${plain}_* $name]} {
      set area [master_area [$db findMaster [string map [list $plain $twin] $name]]]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}

# place the core of the configuration's frozen outline
# A netlist that has changed since the freeze only moves the utilization,
# which must stay under the ceiling. A configuration without a frozen core
# gets one sized by the same rule.
if {[dict exists $frozen_cores $lanes]} {
  lassign [dict get $frozen_cores $lanes] core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [snap [expr {sqrt($core_area * $aspect_ratio)}] $site_width]
  set core_height [snap [expr {$core_width / $aspect_ratio}] $row_height]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $max_utilization} {
  error [format "floorplan: %.1f%% utilization in the core, %.0f%% allowed" \
    [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
}
set core_x $core_margin
set core_y $core_margin
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2 with scan, macros %.1f um2, core %.3f x %.3f um, %.1f%% utilization" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# sort the macros by role and lane
set table ""
foreach inst $macros {
  set lane [lane_of [$inst getName]]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 { set window_buffer($lane) $inst }
    fakeregfile_128x64 { set survivor_memory($lane) $inst }
    fakeram7_64x256 { set table $inst }
  }
}
if {$table eq "" || [array size window_buffer] != $lanes || [array size survivor_memory] != $lanes} {
  error "floorplan: expected one table and $lanes window buffers and survivor memories"
}
proc size_of {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
lassign [size_of $table] table_width table_height
lassign [size_of $window_buffer(0)] buffer_width buffer_height
lassign [size_of $survivor_memory(0)] memory_width memory_height

# derive the band widths
# The table straddles the boundary of lanes 1 and 2, so those two lanes lose
# more height at the top. Every lane gets the same full-width loop area.
set bottom [expr {$memory_height + $macro_halo}]
set inverse_sum 0.0
for {set lane 0} {$lane < $lanes} {incr lane} {
  set top [expr {($lane == 1 || $lane == 2) ? $table_height : $buffer_height}]
  set loop_height($lane) [expr {$core_height - $top - $macro_halo - $bottom}]
  set inverse_sum [expr {$inverse_sum + 1.0 / $loop_height($lane)}]
}
set edges [list $core_x]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set width($lane) [expr {$core_width / $loop_height($lane) / $inverse_sum}]
  lappend edges [expr {[lindex $edges end] + $width($lane)}]
}
lset edges end [expr {$core_x + $core_width}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  puts [format "floorplan: lane %d band %.2f um wide, loop area %.2f x %.2f um" \
    $lane $width($lane) $width($lane) $loop_height($lane)]
}

# place a macro with its lower-left corner on the row grid
proc place {inst x y orient} {
  global core_x core_y site_width row_height
  set x [expr {$core_x + [snap [expr {$x - $core_x}] $site_width]}]
  set y [expr {$core_y + [snap [expr {$y - $core_y}] $row_height]}]
  $inst setOrient $orient
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus FIRM
}

set core_top [expr {$core_y + $core_height}]
set core_right [expr {$core_x + $core_width}]

# place the table on the lane 1 and 2 boundary, pins facing west
set table_x [expr {[lindex $edges 2] - $table_width / 2}]
place $table $table_x [expr {$core_top - $table_height}] R0

# place the window buffers at the top of their bands
# Lane 1's buffer faces east into the gap beside the table, which holds the
# register block. The others face west towards the distributor's bus. A
# macro beside an inner band edge stands half a halo from it.
set half_halo [expr {$macro_halo / 2}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [lindex $edges $lane]
  set right [lindex $edges [expr {$lane + 1}]]
  if {$lane == 1} {
    set x [expr {$left + $half_halo}]
    set orient MY
  } elseif {$right >= $core_right - 1e-6} {
    set x [expr {$core_right - $buffer_width}]
    set orient R0
  } else {
    set x [expr {$right - $half_halo - $buffer_width}]
    set orient R0
  }
  place $window_buffer($lane) $x [expr {$core_top - $buffer_height}] $orient
}

# check the register block's gap in front of the table pins
set gap [expr {$table_x - ([lindex $edges 1] + $half_halo + $buffer_width) - 2 * $macro_halo}]
if {$gap < $min_channel} {
  error [format "floorplan: %.2f um in front of the table pins, %.1f needed" $gap $min_channel]
}

# place the survivor memories at the south edge, pins facing east
for {set lane 0} {$lane < $lanes} {incr lane} {
  set left [lindex $edges $lane]
  set x [expr {$lane == 0 ? $core_x : $left + $half_halo}]
  place $survivor_memory($lane) $x $core_y MY
}

# put the macros' signal pins on the M4 tracks
# The row grid leaves the macros' M4 pins between tracks, where the router
# finds no path to them (DRT-0255). Each macro moves up or down by less than
# one track pitch, which stays inside its halo, before the grid joins its
# supply pins.
foreach grid [[block] getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M4"} { lassign [$grid getGridPatternY 0] track_origin - track_pitch }
}
set core_top_units [database_units $core_top]
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} { lassign [$iterm getAvgXY] - - pin_y; break }
  }
  set offset [expr {($pin_y - $track_origin) % $track_pitch}]
  if {!$offset} continue
  set shift [expr {[[$inst getBBox] yMax] + $track_pitch - $offset <= $core_top_units ? $track_pitch - $offset : -$offset}]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s moved %+d nm onto the M4 tracks" [$inst getName] $shift]
}

# record the bands and loop regions for the later stages
set loop_regions {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set top [expr {($lane == 1 || $lane == 2) ? $table_height : $buffer_height}]
  lappend loop_regions [list \
    [expr {[lindex $edges $lane] + $slice_lane_margin}] [expr {$core_y + $bottom}] \
    [expr {[lindex $edges [expr {$lane + 1}]] - $slice_lane_margin}] [expr {$core_top - $top - $macro_halo}]]
}
odb::dbStringProperty_create [block] lane_edges $edges
odb::dbStringProperty_create [block] loop_regions $loop_regions
odb::dbStringProperty_create [block] macro_halo $macro_halo

# cut rows under macros and in narrow channels, then add taps
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_channel
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# block placement over each macro, its halo and any narrow channel
# The global placer does not see the cut rows, so without these blockages
# it spreads logic over the macros.
set core [[block] getCoreArea]
proc clip_blockage {x1 y1 x2 y2} {
  global core
  set x1 [expr {max($x1, [$core xMin])}]
  set y1 [expr {max($y1, [$core yMin])}]
  set x2 [expr {min($x2, [$core xMax])}]
  set y2 [expr {min($y2, [$core yMax])}]
  if {$x2 > $x1 && $y2 > $y1} { odb::dbBlockage_create [block] $x1 $y1 $x2 $y2 }
}
set halo [database_units $macro_halo]
set channel [database_units $min_channel]
foreach inst $macros {
  set box [$inst getBBox]
  clip_blockage [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  foreach other $macros {
    set far [$other getBBox]
    set low [expr {max([$box yMin], [$far yMin])}]
    set high [expr {min([$box yMax], [$far yMax])}]
    set gap [expr {[$far xMin] - [$box xMax]}]
    if {$high > $low && $gap > 0 && $gap < $channel} { clip_blockage [$box xMax] $low [$far xMin] $high }
  }
}

# place pins by interface
proc place_group {ports side from to} {
  global die_width die_height pin_layer_horizontal pin_layer_vertical
  set count [llength $ports]
  if {$count == 0} return
  set step [expr {($to - $from) / $count}]
  set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set index 0
  foreach port $ports {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $side {
      west { set location [list 0 $along]; set size [list [expr {8 * $width}] $width] }
      east { set location [list $die_width $along]; set size [list [expr {8 * $width}] $width] }
      north { set location [list $along $die_height]; set size [list $width [expr {8 * $width}]] }
      south { set location [list $along 0]; set size [list $width [expr {8 * $width}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc ports {pattern} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return [lsort -dictionary $names]
}

# samples on the upper west edge, LLRs on the lower east edge
set middle [expr {$die_height / 2}]
place_group [concat [ports in_valid] [ports in_data*] [ports in_ready]] west $middle [expr {$core_top - $core_margin}]
place_group [concat [ports out_ready] [ports out_data*] [ports out_valid]] east [expr {2 * $core_margin}] $middle

# registers beside the table, clocks and resets north
set register_from [expr {[lindex $edges 1] + $half_halo + $buffer_width}]
place_group [concat [ports ctl_rst_n] [ports ctl_clk] [ports reg_*]] north $register_from $table_x
set centre [lindex $edges 2]
place_group [list rst_n clk] north [expr {$centre - 2}] [expr {$centre + 2}]

# scan ports spread along the south edge
set scan [list scan_en]
for {set chain 0} {$chain < $scan_chains_core + $scan_chains_control} {incr chain} {
  lappend scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_group $scan south [expr {2 * $core_margin}] [expr {$die_width - 2 * $core_margin}]

set unplaced [lmap bterm [[block] getBTerms] {
  expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} { error "floorplan: pins without a place: $unplaced" }

save_stage 2_1_floorplan.odb
