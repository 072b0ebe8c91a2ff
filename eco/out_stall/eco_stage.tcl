# Output-stall ECO on the released routed database

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
package require json
set released $::env(RELEASED)
set stage_start [clock seconds]

proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

# read both corners
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $repair_flavours $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $released/6_final.odb
puts "eco: read $released/6_final.odb"

# time the released layout with its own parasitics
# Nets that the ECO creates have none, so their wires count as nothing,
# which leaves their hold slack low rather than high.
foreach corner {SS FF} {
  read_spef -corner $corner $released/6_final_$corner.spef
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc worst_slacks {label} {
  set figures {}
  foreach corner {SS FF} {
    foreach delay {max min} {
      set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] 0]
      lappend figures [format "%s %s %.1f ps" $corner [dict get {max setup min hold} $delay] [get_property $path slack]]
    }
  }
  puts "eco: $label: [join $figures {, }]"
}
worst_slacks "released layout"
set block [block]
set dbu [$block getDbUnitsPerMicron]

# note every start cell
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# escape a netlist name as the database keeps it
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { set inst [[block] findInst [db_name $name]] }
  if {$inst eq "NULL"} { error "eco: no cell $name in the released database" }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# remove the fill
# The gaps become the free sites of the new cells, and fill is placed
# again at the end.
set fill_removed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { incr fill_removed }
}
remove_fillers
puts "eco: $fill_removed fill cells removed"

# start the incremental global route before any edit
global_route -start_incremental
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# read the patch
set handle [open $out_dir/eco_patch.json]
set patch [json::json2dict [read $handle]]
close $handle

# buffered copies of a signal in the released layout
# A port's own net feeds only its input buffer, so it is left out.
proc signal_copies {net} {
  set copies {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {![llength [$current getBTerms]]} { lappend copies $current }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend queue $output }
    }
  }
  return $copies
}

proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
  }
  set points {}
  foreach iterm [$net getITerms] { lappend points [centre [$iterm getInst]] }
  return [mean_point $points]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# the released nets a reference can take
# Clock, reset-free and scan references are left to their own steps.
proc reference_copies {reference} {
  if {[dict exists $reference pin]} {
    lassign [dict get $reference pin] owner pin
    set net [[find_inst $owner] findITerm $pin]
    return [signal_copies [$net getNet]]
  }
  if {[dict exists $reference port]} {
    set port [dict get $reference port]
    set terminal [[block] findBTerm $port]
    if {$terminal eq "NULL"} { set terminal [[block] findBTerm [db_name $port]] }
    if {$terminal eq "NULL"} { error "eco: no port $port" }
    return [signal_copies [$terminal getNet]]
  }
  if {[dict exists $reference net]} {
    set net [[block] findNet [db_name [dict get $reference net]]]
    if {$net eq "NULL"} { error "eco: no net [dict get $reference net]" }
    return [signal_copies $net]
  }
  error "eco: reference $reference has no released net"
}

# create the new registers with their scan twins, the gates and the nets
set scan_twin {}
foreach {plain scan} $scan_twins { dict set scan_twin ${plain}_ASAP7_75t_L ${scan}_ASAP7_75t_L }
set new_cells {}
set new_nets {}
set pins_of {}
proc new_net {name} {
  global new_nets
  if {![dict exists $new_nets $name]} {
    dict set new_nets $name [odb::dbNet_create [block] $name]
  }
  return [dict get $new_nets $name]
}
# A new clock gate drives its registers directly, where the released
# gates drive a buffer of the tree: the synthesized ICGx1 then gave 182 ps
# of clock slew and 94 ps of delay into 15 fF in a trial, so it takes the
# kit's strongest gate (about 25 ps and 27 ps there).
foreach register [dict get $patch registers] {
  set master [dict get $register master]
  if {[dict exists $scan_twin $master]} { set master [dict get $scan_twin $master] }
  regsub {^ICGx1_} $master ICGx8DC_ master
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name [dict get $register name]]]
  dict set new_cells [dict get $register name] $inst
  dict for {pin reference} [dict get $register outputs] {
    [$inst findITerm $pin] connect [new_net [dict get $reference new]]
  }
}
foreach cell [dict get $patch cells] {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cell master]] [dict get $cell name]]
  dict set new_cells [dict get $cell name] $inst
  dict for {pin reference} [dict get $cell outputs] {
    [$inst findITerm $pin] connect [new_net [dict get $reference new]]
  }
  dict for {pin reference} [dict get $cell inputs] {
    dict lappend pins_of [dict get $cell name] [list $pin $reference]
  }
}
puts "eco: [dict size $new_cells] cells and [dict size $new_nets] nets created"

# sort the inputs of the new registers and the changed ones
set changed_nets {}
set touched {}
set clock_pins {}
set scan_enable_pins {}
set old_inputs {}
foreach target [dict get $patch targets] {
  set name [dict get $target inst]
  set pin [dict get $target pin]
  set reference [dict get $target net]
  if {[dict get $target new]} {
    set inst [dict get $new_cells $name]
  } else {
    set inst [find_inst $name]
    dict set touched [$inst getName] $inst
    set iterm [$inst findITerm $pin]
    lappend old_inputs [$iterm getNet]
    $iterm disconnect
  }
  if {$pin eq "CLK" && [dict exists $reference port]} {
    lappend clock_pins [list $name [dict get $reference port]]
  } elseif {$pin eq "SE" && [dict exists $reference port]} {
    lappend scan_enable_pins $name
  } elseif {[dict get $target new]} {
    dict lappend pins_of $name [list $pin $reference]
  }
}

# remove the gates that no longer drive anything
# Registers, macros, taps and clock cells are never removed.
set removed_cells {}
set queue $old_inputs
set swept {}
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $swept $net]} continue
  dict set swept $net 1
  if {[$net isSpecial] || [llength [$net getBTerms]]} continue
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
  }
  if {$loads} {
    lappend changed_nets $net
    continue
  }
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|ICG|TAP|TIE)} $master] || [[$inst getMaster] isBlock]} {
    lappend changed_nets $net
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  lappend removed_cells [list [$inst getName] $master]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set changed_nets [lsort -unique $changed_nets]
puts "eco: [llength $removed_cells] gates removed that drove only the old inputs"

# find the port registers
# A register within ten gates of a data port counts as one, and the leaves
# that clock one take no new clock gate.
set port_registers {}
foreach port [$block getBTerms] {
  if {[regexp {^(clk|ctl_clk|rst_n|ctl_rst_n|scan_)} [$port getName]]} continue
  set input [expr {[$port getIoType] eq "INPUT"}]
  set frontier [list [$port getNet]]
  set seen {}
  for {set depth 0} {$depth < 10 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {$input == [$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master]} {
          dict set port_registers [$inst getName] 1
          continue
        }
        if {[regexp {^ICG} $master] || [[$inst getMaster] isBlock]} continue
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} { lappend next [$other getNet] }
          }
        }
      }
    }
    set frontier $next
  }
}
puts "eco: [dict size $port_registers] port registers"

# find the clock leaves of each clock
# A leaf is a net of the tree that clocks registers directly, with only
# clock buffers between it and its port.
proc ungated {net} {
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|CKBUF)} [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
  }
  return 1
}
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet* [$net getName]] || ![ungated $net]} continue
  set sinks 0
  set port_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
    incr sinks
    if {[dict exists $port_registers [$inst getName]]} { incr port_sinks }
  }
  if {!$sinks} continue
  set root [clock_root $net]
  dict lappend leaves $root [list $net $port_sinks]
}
dict for {root list} $leaves { puts "eco: clock $root, [llength $list] leaves" }

# anchor each new cell
# Fixed points are the released cells that a new cell connects to. The
# new registers also keep to the unit that holds them, beside the released
# register named for it.
set unit_anchor {
  u_pack. u_pack.out_valid_reg
  u_cdc.u_out_stall. u_cdc.u_radius_empty.first_stage_reg
  u_cdc. u_cdc.stretch_level_reg
  u_regs. u_regs.radius_flag_reg
}
set fixed_points {}
set links {}
dict for {name pins} $pins_of {
  foreach item $pins {
    lassign $item pin reference
    if {[dict exists $reference new]} {
      dict lappend links $name [dict get $reference new]
    } else {
      set copies [reference_copies $reference]
      dict lappend fixed_points $name [mean_point [lmap copy $copies { net_driver_xy $copy }]]
    }
  }
}
foreach target [dict get $patch targets] {
  if {[dict get $target new] || ![dict exists [dict get $target net] new]} continue
  set net_name [dict get [dict get $target net] new]
  dict lappend fixed_points "net:$net_name" [centre [find_inst [dict get $target inst]]]
}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  foreach {prefix anchor} $unit_anchor {
    if {[string match $prefix* $name]} {
      set point [centre [find_inst $anchor]]
      dict lappend fixed_points $name $point $point
      break
    }
  }
}

# spread the new cells between their fixed points
# Each new cell moves to the mean of its fixed points and of the cells
# that share a new net with it.
set members {}
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $new_nets [$net getName]]} { dict lappend members [$net getName] $name }
  }
}
dict for {name pins} $pins_of {
  foreach item $pins {
    lassign $item pin reference
    if {[dict exists $reference new]} { dict lappend members [dict get $reference new] $name }
  }
}
set all_fixed {}
dict for {name points} $fixed_points { lappend all_fixed {*}$points }
set start_point [mean_point $all_fixed]
set position {}
dict for {name inst} $new_cells { dict set position $name $start_point }
for {set round 0} {$round < 60} {incr round} {
  set next {}
  dict for {name inst} $new_cells {
    set points [expr {[dict exists $fixed_points $name] ? [dict get $fixed_points $name] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $new_nets [$net getName]]} continue
      set net_name [$net getName]
      if {[dict exists $fixed_points "net:$net_name"]} { lappend points {*}[dict get $fixed_points "net:$net_name"] }
      foreach other [dict get $members $net_name] {
        if {$other ne $name} { lappend points [dict get $position $other] }
      }
    }
    if {[dict exists $pins_of $name]} {
      foreach item [dict get $pins_of $name] {
        lassign $item pin reference
        if {![dict exists $reference new]} continue
        foreach other [dict get $members [dict get $reference new]] {
          if {$other ne $name} { lappend points [dict get $position $other] }
        }
      }
    }
    dict set next $name [expr {[llength $points] ? [mean_point $points] : [dict get $position $name]}]
  }
  set position $next
}

# collect the M1 and M2 shapes around the new cells
# A new cell goes only where no other net has an M1 shape or a V1 via,
# and where no M2 shape crosses its pins, so that its pins keep their
# access and nothing shorts.
set xs [lmap point [dict values $position] { lindex $point 0 }]
set ys [lmap point [dict values $position] { lindex $point 1 }]
set margin [expr {60 * $dbu}]
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
set bin [expr {2 * $dbu}]
set shapes {}
proc add_shape {net layer x0 y0 x1 y1} {
  global shapes bin area
  lassign $area ax0 ay0 ax1 ay1
  if {$x1 < $ax0 || $x0 > $ax1 || $y1 < $ay0 || $y0 > $ay1} return
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      dict lappend shapes "$layer,$bx,$by" [list $x0 $y0 $x1 $y1 $net]
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
          if {$layer in {M1 M2}} { add_shape $net $layer {*}$box }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {$layer in {M1 M2}} { add_shape $net $layer {*}$box }
      }
    }
  }
}
puts "eco: M1 and M2 shapes read around the new cells, [elapsed]"

proc shapes_touch {layer x0 y0 x1 y1} {
  global shapes bin
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $shapes "$layer,$bx,$by"]} continue
      foreach box [dict get $shapes "$layer,$bx,$by"] {
        lassign $box sx0 sy0 sx1 sy1 owner
        if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} { return 1 }
      }
    }
  }
  return 0
}

# the occupied stretches of each row
# Placed cells, macros with their halo, blockages and the slice regions
# all count, since a new cell joins no region.
set rows {}
set rows_at {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < [lindex $area 1] || [$box yMin] > [lindex $area 3]} continue
  dict set rows [$row getName] [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] {}]
  dict lappend rows_at [$box yMin] [$row getName]
}
set row_base [tcl::mathfunc::min {*}[lmap row [$block getRows] { [$row getBBox] yMin }]]
set row_step [database_units $row_height]
proc occupy {x0 y0 x1 y1} {
  global rows rows_at row_base row_step
  set row_y [expr {$row_base + (($y0 - $row_base) / $row_step) * $row_step}]
  for {} {$row_y < $y1} {incr row_y $row_step} {
    if {$row_y + $row_step <= $y0 || ![dict exists $rows_at $row_y]} continue
    foreach name [dict get $rows_at $row_y] {
      lassign [dict get $rows $name] ry rx0 rx1 orient site spans
      if {$x1 <= $rx0 || $x0 >= $rx1} continue
      lappend spans [list $x0 $x1]
      dict set rows $name [list $ry $rx0 $rx1 $orient $site $spans]
    }
  }
}
set halo [database_units $macro_halo]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    occupy [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  } elseif {[$inst getPlacementStatus] ne "NONE" && ![dict exists $new_cells [$inst getName]]} {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    occupy [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# signal pin shapes of a master on M1, placed at x y with an orientation
proc pin_boxes {master x y orient} {
  set height [$master getHeight]
  set boxes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "M1"} continue
        if {$orient eq "MX"} {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + $height - [$box yMax]}] \
            [expr {$x + [$box xMax]}] [expr {$y + $height - [$box yMin]}]]
        } else {
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    }
  }
  return $boxes
}

set m2_tracks [lsort -integer -unique [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M2]] getGridY]]
set m2_half_width [expr {[[[[ord::get_db] getTech] findLayer M2] getWidth] / 2}]

# a free M2 track crosses the pin
proc free_track {x0 y0 x1 y1} {
  global m2_tracks m2_half_width
  set side [database_units 0.018]
  foreach track $m2_tracks {
    if {$track < $y0} continue
    if {$track > $y1} break
    if {![shapes_touch M2 [expr {$x0 - $side}] [expr {$track - $m2_half_width - $side}] \
        [expr {$x1 + $side}] [expr {$track + $m2_half_width + $side}]]} { return 1 }
  }
  return 0
}

# pins without a free M2 track at a site, or -1 where another net has an
# M1 shape or V1 via inside the cell
# With all tracks over all pins asked free (strict), any M2 shape over a
# pin counts it as blocked.
proc blocked_pins {master x y orient strict} {
  set width [$master getWidth]
  set height [$master getHeight]
  set rail [database_units 0.03]
  set side [database_units 0.036]
  if {[shapes_touch M1 [expr {$x - $side}] [expr {$y + $rail}] [expr {$x + $width + $side}] [expr {$y + $height - $rail}]]} {
    return -1
  }
  set side [database_units 0.018]
  set blocked 0
  foreach box [pin_boxes $master $x $y $orient] {
    lassign $box x0 y0 x1 y1
    if {$strict ? [shapes_touch M2 [expr {$x0 - $side}] $y0 [expr {$x1 + $side}] $y1] : ![free_track $x0 $y0 $x1 $y1]} {
      incr blocked
    }
  }
  return $blocked
}

# place a new cell on the nearest clear free site
# A new cell keeps a free site on each side, away from its neighbours'
# vias. The nearest site within 20 um with every M2 track over the pins
# free is taken, else the nearest with a free track over each pin, else
# the one with the fewest pins that lack one.
proc place_new {inst x y} {
  global rows
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set radius [database_units 20]
  set candidates {}
  dict for {row_name row} $rows {
    lassign $row row_y rx0 rx1 orient site spans
    if {abs($row_y + $height / 2 - $y) > $radius} continue
    set cursor $rx0
    foreach span [concat [lsort -integer -index 0 $spans] [list [list $rx1 $rx1]]] {
      lassign $span s0 s1
      if {$s0 - $cursor >= $width + 2 * $site} {
        set best [expr {min(max($x - $width / 2, $cursor + $site), $s0 - $width - $site)}]
        for {set step 0} {$step < 12} {incr step} {
          foreach offset [list [expr {$step * $site}] [expr {-$step * $site}]] {
            set sx [expr {$rx0 + (($best + $offset - $rx0 + $site - 1) / $site) * $site}]
            if {$sx < $cursor + $site || $sx + $width > $s0 - $site} continue
            set distance [expr {abs($sx + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
            if {$distance > $radius} continue
            lappend candidates [list $distance $sx $row_y $orient]
          }
        }
      }
      set cursor [expr {max($cursor, $s1)}]
    }
  }
  set candidates [lsort -real -index 0 [lsort -unique $candidates]]
  set choice ""
  foreach candidate $candidates {
    lassign $candidate distance sx sy orient
    if {[blocked_pins $master $sx $sy $orient 1] == 0} {
      set choice $candidate
      incr ::site_kind(strict)
      break
    }
  }
  set fewest ""
  if {$choice eq ""} {
    foreach candidate $candidates {
      lassign $candidate distance sx sy orient
      set blocked [blocked_pins $master $sx $sy $orient 0]
      if {$blocked < 0} continue
      if {$blocked == 0} {
        set choice $candidate
        incr ::site_kind(track)
        break
      }
      if {$fewest eq "" || $blocked < $fewest} {
        set fewest $blocked
        set fallback $candidate
      }
    }
  }
  if {$choice eq ""} {
    if {$fewest eq ""} {
      error [format "eco: no free site clear of M1 within 20 um of %.1f %.1f for %s, %d free sites" \
        [microns $x] [microns $y] [$inst getName] [llength $candidates]]
    }
    set choice $fallback
    incr ::site_kind(blocked)
    puts "eco: [$inst getName] placed with $fewest pins under busy M2 tracks"
  }
  lassign $choice distance sx sy orient
  $inst setOrient $orient
  $inst setLocation $sx $sy
  $inst setPlacementStatus PLACED
  occupy $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]
  return [list $sx $sy [microns $distance]]
}

# place the registers first, then the gates
set registers_first [lsort -command {apply {{a b} {
  expr {[regexp {_reg$|u_icg$} $b] - [regexp {_reg$|u_icg$} $a]}
}}} [dict keys $new_cells]]
set distances {}
array set site_kind {strict 0 track 0 blocked 0}
foreach name $registers_first {
  lassign [dict get $position $name] x y
  lassign [place_new [dict get $new_cells $name] [expr {round($x)}] [expr {round($y)}]] - - distance
  lappend distances $distance
}
puts [format "eco: %d new cells placed, at most %.1f um from their wanted places, sites by kind: %s, %s" \
  [llength $distances] [tcl::mathfunc::max {*}$distances] [array get site_kind] [elapsed]]
check_placement

# connect each input to the nearest copy of its signal
foreach name [dict keys $pins_of] {
  set inst [dict get $new_cells $name]
  lassign [centre $inst] x y
  foreach item [dict get $pins_of $name] {
    lassign $item pin reference
    if {[dict exists $reference new]} {
      [$inst findITerm $pin] connect [new_net [dict get $reference new]]
      continue
    }
    set best ""
    foreach copy [reference_copies $reference] {
      lassign [net_driver_xy $copy] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    [$inst findITerm $pin] connect $best
    lappend changed_nets $best
  }
}
foreach target [dict get $patch targets] {
  if {[dict get $target new]} continue
  set reference [dict get $target net]
  [[find_inst [dict get $target inst]] findITerm [dict get $target pin]] connect [new_net [dict get $reference new]]
}

# clock the new registers and gates
# The stall register joins the leaf of the packer's other port registers.
# The gates and the other registers take the nearest leaf of their clock,
# and the gates only one that clocks no port register.
set clock_sinks {}
foreach item $clock_pins {
  lassign $item name root
  set inst [dict get $new_cells $name]
  lassign [centre $inst] x y
  if {$name eq "u_pack.stalled_reg"} {
    set leaf [[[find_inst u_pack.out_valid_reg] findITerm CLK] getNet]
  } else {
    set leaf ""
    foreach entry [dict get $leaves $root] {
      lassign $entry net port_sinks
      if {[string match *u_icg $name] && $port_sinks} continue
      lassign [net_driver_xy $net] cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$leaf eq "" || $distance < $leaf_distance} {
        set leaf $net
        set leaf_distance $distance
      }
    }
  }
  [$inst findITerm CLK] connect $leaf
  lappend changed_nets $leaf
  lappend clock_sinks [list $name [$leaf getName]]
  puts "eco: $name clocked by [$leaf getName]"
}

# hold each new clock gate's test enable on the nearest scan enable copy
set scan_enable [$block findNet scan_en]
foreach name $scan_enable_pins {
  set inst [dict get $new_cells $name]
  lassign [centre $inst] x y
  set best ""
  foreach copy [signal_copies $scan_enable] {
    lassign [net_driver_xy $copy] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $copy
      set best_distance $distance
    }
  }
  [$inst findITerm SE] connect $best
  lappend changed_nets $best
}

# link each new register into a chain of its own clock
# It goes in front of the nearest released scan register of its clock,
# taking that register's scan input and enable, so that no new register
# ends a chain and no synchronizer first stage reaches a scan output.
set chain_of {}
set handle [open $released/scan_chains_cts.txt]
while {[gets $handle line] >= 0} {
  if {[regexp {^chain (\d+) (\S+) (\d+)} $line - chain clock length]} {
    dict set chain_length $chain $length
    continue
  }
  dict set chain_of [string trim $line] $chain
}
close $handle
set scan_links {}
set released_scan {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $new_cells [$inst getName]]} { lappend released_scan $inst }
}
foreach register [dict get $patch registers] {
  set name [dict get $register name]
  set inst [dict get $new_cells $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign [centre $inst] x y
  set best ""
  foreach other $released_scan {
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root [[$other findITerm CLK] getNet]] ne $root} continue
    if {![dict exists $chain_of [$other getName]]} continue
    set best $other
    set best_distance $distance
  }
  set scan_input [$best findITerm SI]
  set link [$scan_input getNet]
  [$inst findITerm SI] connect $link
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [new_net "eco_out_stall_scan_[dict size $new_nets]"]
    [$inst findITerm QN] connect $output
  }
  $scan_input disconnect
  $scan_input connect $output
  dict set touched [$best getName] $best
  lappend changed_nets $link [[$best findITerm SE] getNet]
  set chain [dict get $chain_of [$best getName]]
  dict incr chain_length $chain
  lappend scan_links [list $name [$best getName] $chain]
  puts [format "eco: %s linked in front of %s in chain %d, %.1f um away" $name [$best getName] $chain \
    [microns $best_distance]]
}

# record the chain lengths
set handle [open $out_dir/scan_chains_eco.txt w]
dict for {chain length} $chain_length { puts $handle "chain $chain $length" }
foreach link $scan_links { puts $handle "link [join $link { }]" }
close $handle

# buffer the long new nets
# A new net whose loads lie over 50 um from its driver gets a buffer every
# 50 um along the way, and its far loads move to the last buffer.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set buffers 0
set step [database_units 50]
dict for {net_name net} $new_nets {
  set driver ""
  set far {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
  }
  if {$driver eq ""} continue
  lassign [centre [$driver getInst]] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [centre [$iterm getInst]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $step} { lappend far $iterm }
  }
  if {![llength $far]} continue
  lassign [mean_point [lmap iterm $far { centre [$iterm getInst] }]] fx fy
  set length [expr {abs($fx - $dx) + abs($fy - $dy)}]
  set count [expr {int(ceil($length / $step)) - 1}]
  set feed $net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set buffer [odb::dbInst_create $block $buffer_master eco_out_stall_buffer_$buffers]
    set output [new_net eco_out_stall_buffer_net_$buffers]
    incr buffers
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $output
    dict set new_cells [$buffer getName] $buffer
    place_new $buffer [expr {round($dx + $fraction * ($fx - $dx))}] [expr {round($dy + $fraction * ($fy - $dy))}]
    set feed $output
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $feed
  }
  puts [format "eco: %s buffered %d times over %.1f um" $net_name $count [microns $length]]
}
check_placement

# estimate the new nets' wire loads
# New nets have no parasitics. Each takes 1.2 times the half perimeter of
# its pins at the platform's signal wire capacitance, so that a gated
# clock net is not timed early (66 ps early without its wire in a trial).
proc estimate_new_loads {{factor 1.2}} {
  global new_nets
  set estimated 0
  dict for {net_name net} $new_nets {
    set driver ""
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    if {$driver eq "" || [llength $xs] < 2} continue
    set length [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    set sta_net [get_nets -of_objects [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    set_load [expr {$factor * $length * 0.173}] $sta_net
    incr estimated
  }
  return $estimated
}
puts "eco: wire loads estimated on [estimate_new_loads] new nets"

# repair hold at the inputs that the ECO changed
# Each such input whose hold slack is under 10 ps takes delay cells beside
# it while its setup slack stays above 100 ps. The routed database is timed
# again with extracted parasitics after the route, and a second round mends
# what is then under the margin.
set hold_margin 10.0
set delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set endpoints {}
foreach target [dict get $patch targets] {
  set name [dict get $target inst]
  if {[dict get $target pin] in {CLK SE}} continue
  lappend endpoints [list $name [dict get $target pin]]
}
foreach link $scan_links {
  lassign $link name neighbour
  lappend endpoints [list $name SI] [list $neighbour SI]
}
set delay_cells 0
proc repair_hold {endpoints margin} {
  global block new_cells delay_cells delay_master touched changed_nets
  set report {}
  foreach endpoint [lsort -unique $endpoints] {
    lassign $endpoint name pin
    set inst [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : [find_inst $name]}]
    set sta_pin [get_pins [$inst getName]/$pin]
    set hold [get_property $sta_pin slack_min]
    set setup [get_property $sta_pin slack_max]
    set added 0
    while {$hold < $margin && $setup > 100 && $added < 4} {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      set delay [odb::dbInst_create $block $delay_master eco_out_stall_hold_$delay_cells]
      set delayed [new_net eco_out_stall_hold_net_$delay_cells]
      incr delay_cells
      incr added
      $iterm disconnect
      dict set touched [$inst getName] $inst
      [$delay findITerm A] connect $net
      [$delay findITerm Y] connect $delayed
      $iterm connect $delayed
      dict set new_cells [$delay getName] $delay
      lappend changed_nets $net
      place_new $delay {*}[centre $inst]
      set hold [get_property $sta_pin slack_min]
      set setup [get_property $sta_pin slack_max]
    }
    lappend report [format "%-48s %-3s hold %7.1f ps setup %7.1f ps, %d delay cells" $name $pin $hold $setup $added]
  }
  return $report
}
set endpoint_report [repair_hold $endpoints $hold_margin]
puts "eco: $delay_cells delay cells added at the changed inputs"
foreach line $endpoint_report { puts "eco: $line" }
check_placement
worst_slacks "after the edits, new wires uncounted"

# take the wires off every net whose pins changed
set rerouted {}
foreach net [lsort -unique $changed_nets] {
  if {[dict exists $new_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set rerouted [$net getName] 1
}
dict for {net_name net} $new_nets { dict set rerouted $net_name 1 }
puts "eco: [dict size $rerouted] nets to route again ([dict size $new_nets] new), [elapsed]"

# route the changed nets
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
puts "eco: incremental global route ended, [elapsed]"

# stop at global route for a trial
if {[info exists ::env(ECO_GLOBAL_ONLY)] && $::env(ECO_GLOBAL_ONLY)} {
  save_stage eco_global.odb
  exit
}

# route only the changed nets in detail
# The router runs in a scratch session of its own (eco/out_stall/eco_route.tcl)
# on this database as it stands, in which every other net's wires are
# held as special wires, and the routed nets' wires are then copied back
# here. In this session's own router every net with wires is open to it:
# with guides only on the changed nets it still swept the whole die and
# read the released clock wires against their non-default spacing (1,551
# to 2,861 violations in trials), and with the rules lifted it stopped on
# a moved scan input without access (DRT-1231).
proc nets_over {inst} {
  global shapes bin
  set box [$inst getBBox]
  set reach [database_units 0.2]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set found {}
  foreach layer {M1 M2} {
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        if {![dict exists $shapes "$layer,$bx,$by"]} continue
        foreach shape [dict get $shapes "$layer,$bx,$by"] {
          lassign $shape sx0 sy0 sx1 sy1 net
          if {$sx0 < $x1 && $sx1 > $x0 && $sy0 < $y1 && $sy1 > $y0} { dict set found [$net getName] $net }
        }
      }
    }
  }
  return $found
}

# the shapes of a wire, for comparing two copies of it
proc wire_shapes {wire} {
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set found {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        lappend found [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      } else {
        lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [lsort $found]
}

# route a set of nets in the scratch session and copy their wires back
# A pin without access stops the router with DRT-1231, and the scratch
# session's log then names it. A new cell that holds such a pin moves to
# the next clear free site inside a new incremental global route. For a
# released cell, the wires of the nets that cross it come off here, and
# those nets, which keep their release guides, are routed with the rest.
# Returns the nets routed, with those added on the way.
proc route_nets {round rerouted} {
  global out_dir block new_cells route_minutes
  set route_start [clock seconds]
  set route_failures 0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    save_stage eco_global.odb
    set handle [open $out_dir/eco_reroute.txt w]
    puts $handle [join [lsort [dict keys $rerouted]] "\n"]
    close $handle
    set route_log $out_dir/logs/6_eco_route_${round}_$attempt.log
    file delete -force $out_dir/eco_scratch.txt $out_dir/eco_scratch.odb
    puts "eco: scratch route $round.$attempt of [dict size $rerouted] nets, [elapsed]"
    set failed [catch {exec openroad -no_splash -no_init -exit -log $route_log eco/out_stall/eco_route.tcl >@ stdout 2>@ stderr} message]
    if {!$failed && [file exists $out_dir/eco_scratch.txt]} break
    incr route_failures
    puts "eco: scratch route $round.$attempt stopped: [lindex [split $message "\n"] end]"
    set handle [open $route_log]
    set text [read $handle]
    close $handle
    set pins [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $text]
    if {![llength $pins]} { error "eco: the scratch route stopped without naming a pin (see $route_log)" }
    set owner [lindex $pins end-1]
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} { error "eco: router stopped on $owner, which is no cell" }
    if {[dict exists $new_cells [$inst getName]]} {
      global_route -start_incremental
      place_new $inst {*}[centre $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set rerouted [$net getName] 1
      }
      global_route -end_incremental
      puts "eco: $owner moved to [$inst getLocation]"
      continue
    }
    set blocking 0
    dict for {net_name net} [nets_over $inst] {
      if {[dict exists $rerouted $net_name]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
      dict set rerouted $net_name 1
      incr blocking
    }
    if {!$blocking} { error "eco: no more wires to take off over $owner (see $route_log)" }
    puts "eco: wires of $blocking nets over $owner taken off"
  }
  if {![file exists $out_dir/eco_scratch.txt]} { error "eco: the scratch route stopped four times" }
  set handle [open $out_dir/eco_scratch.txt]
  regexp {router violations (\d+)} [read $handle] - violations
  close $handle
  puts [format "eco: %d router violations, detailed route %.1f min in %d attempts" $violations \
    [expr {([clock seconds] - $route_start) / 60.0}] $attempt]
  if {$violations} { error "eco: $violations router violations left (see $out_dir/eco_route_drc.rpt)" }

  # copy the routed nets' wires back
  # The scratch database was written from this one, so its nets, pins and
  # vias are this database's; each copied wire must have the same shapes.
  set scratch_db [odb::dbDatabase_create]
  odb::read_db $scratch_db $out_dir/eco_scratch.odb
  set scratch [[$scratch_db getChip] getBlock]
  set copied 0
  dict for {net_name -} $rerouted {
    set net [$block findNet $net_name]
    set routed [[$scratch findNet $net_name] getWire]
    if {[$net getWire] ne "NULL"} { error "eco: $net_name has wires before the copy" }
    if {$routed eq "NULL"} continue
    set wire [odb::dbWire_create $net]
    $wire append $routed
    if {[wire_shapes $wire] ne [wire_shapes $routed]} { error "eco: the copy of $net_name differs from its route" }
    incr copied
  }
  odb::dbDatabase_destroy $scratch_db
  set unrouted {}
  dict for {net_name -} $rerouted {
    set net [$block findNet $net_name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unrouted $net_name }
  }
  if {[llength $unrouted]} { error "eco: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]" }
  puts "eco: wires of $copied nets copied from the scratch route, [elapsed]"
  set route_minutes [expr {$route_minutes + ([clock seconds] - $route_start) / 60.0}]
  return $rerouted
}
set route_minutes 0.0
set all_rerouted [route_nets 1 $rerouted]

# time the routed changes with extracted parasitics
# The same extraction serves both corners, as in the flow's finish.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
proc extract_and_read {name} {
  global out_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  foreach corner {SS FF} {
    write_spef $out_dir/${name}_$corner.spef
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/${name}_$corner.spef
  }
  # the timer keeps what it read; the database keeps no extracted network,
  # as the flow's finish writes its database before extraction
  foreach net [[block] getNets] { $net destroyParasitics }
}
estimate_new_loads 0
extract_and_read eco_routed_1
worst_slacks "routed, extracted"

# second hold round on the routed database
# Every changed input under the routed margin takes delay cells, and only
# the nets that this changes are routed again.
set routed_margin 8.0
set low {}
foreach endpoint [lsort -unique $endpoints] {
  lassign $endpoint name pin
  set inst [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : [find_inst $name]}]
  set hold [get_property [get_pins [$inst getName]/$pin] slack_min]
  if {$hold < $routed_margin} {
    lappend low $endpoint
    puts [format "eco: routed %-48s %-3s hold %7.1f ps, under %.0f ps" $name $pin $hold $routed_margin]
  }
}
set second_round_cells 0
if {[llength $low]} {
  # the new wires' M1 and M2 shapes keep the new delay cells off them too
  set path_iterator [odb::dbWirePathItr]
  set wire_path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  dict for {net_name -} $all_rerouted {
    set net [$block findNet $net_name]
    if {[$net getWire] eq "NULL"} continue
    $path_iterator begin [$net getWire]
    while {[$path_iterator getNextPath $wire_path]} {
      while {[$path_iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} { set via [$shape getVia] }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in {M1 M2}} { add_shape $net $layer {*}$box }
        }
      }
    }
  }
  global_route -start_incremental
  set changed_nets {}
  set nets_before [dict keys $new_nets]
  set cells_before $delay_cells
  foreach line [repair_hold $low $routed_margin] { puts "eco: second round $line" }
  set second_round_cells [expr {$delay_cells - $cells_before}]
  check_placement
  set rerouted_2 {}
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    dict set rerouted_2 [$net getName] 1
  }
  dict for {net_name net} $new_nets {
    if {$net_name ni $nets_before} { dict set rerouted_2 $net_name 1 }
  }
  global_route -end_incremental
  puts "eco: second round: $second_round_cells delay cells, [dict size $rerouted_2] nets to route, [elapsed]"
  set all_rerouted [dict merge $all_rerouted [route_nets 2 $rerouted_2]]
}

# fill again
set fill_cells {}
foreach flavour $repair_flavours {
  foreach size {10 6 4 2 1} { lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement
global_connect
set fill_placed 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} { incr fill_placed }
}
set routed_minutes [expr {([clock seconds] - $stage_start) / 60.0}]
puts [format "eco: %d fill cells placed, routed and filled database in %.1f min" $fill_placed $routed_minutes]

# count what changed against the start
set added {}
set removed {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} continue
  if {![dict exists $start_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $start_cells $name] start_master x y orient
  if {$start_master ne $master} { lappend resized $name }
  lassign [$inst getLocation] nx ny
  if {$nx != $x || $ny != $y || [$inst getOrient] ne $orient} { lappend moved $name }
}
dict for {name entry} $start_cells {
  if {[regexp {^(FILLER|DECAP)} [lindex $entry 0]]} continue
  if {[$block findInst $name] eq "NULL"} { lappend removed $name }
}
set handle [open $out_dir/eco_report.txt w]
puts $handle [format "cells added %d, removed %d, resized %d, moved %d" [llength $added] [llength $removed] \
  [llength $resized] [llength $moved]]
puts $handle "nets routed again [dict size $all_rerouted]"
puts $handle "fill removed $fill_removed, placed $fill_placed"
puts $handle [format "stage %.1f min to the filled routed database, detailed route included" $routed_minutes]
puts $handle "router violations 0"
puts $handle [format "detailed route %.1f min, second hold round %d delay cells" $route_minutes $second_round_cells]
puts $handle "delay cells $delay_cells, buffers $buffers"
foreach item $clock_sinks { puts $handle "clock sink [join $item { }]" }
foreach name [lsort $added] { puts $handle "added $name" }
foreach name [lsort $removed] { puts $handle "removed $name" }
foreach name [lsort $moved] { puts $handle "moved $name" }
close $handle
puts "eco: [join [lrange [split [read [set h [open $out_dir/eco_report.txt]]] "\n"] 0 5] "\neco: "]"
close $h

# write the final database and DEF before extraction
save_stage 6_final.odb
write_def $out_dir/6_final.def
puts "stage: wrote 6_final.def"

# extract parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $out_dir/6_final_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}

# report timing at each corner
set summary [open $out_dir/6_final_timing.txt w]
foreach corner {SS FF} {
  set scene [sta::find_scene $corner]
  set line [format "%s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  puts $summary $line
  puts "eco: $line"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/6_final_hold_$corner.txt
}
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_electrical.txt
foreach line $endpoint_report { puts "eco: before routing $line" }
foreach endpoint [lsort -unique $endpoints] {
  lassign $endpoint name pin
  set inst [expr {[dict exists $new_cells $name] ? [dict get $new_cells $name] : [find_inst $name]}]
  set sta_pin [get_pins [$inst getName]/$pin]
  puts [format "eco: routed %-48s %-3s hold %7.1f ps setup %7.1f ps" $name $pin \
    [get_property $sta_pin slack_min] [get_property $sta_pin slack_max]]
}

# measure the clock trees
source scripts/clock_report.tcl
