# Timing ECO on the routed database

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# read both corners
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $repair_flavours $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/5_2_route.odb
puts "stage: read 5_2_route.odb"

# time the routed design with its extracted parasitics
# Extraction runs in a session of its own (flow/extract.tcl), since it drops
# the router's patches from the database in memory.
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/5_3_eco_input.spef
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# time the scan enables as the shift mode does
# The shift mode leaves scan_en free and times it from the core's mean
# clock arrival at the earliest. This session lifts its case and gives it
# that delay, so that hold at every scan enable is judged and repaired
# with the rest. Every other hold check is the same in both modes.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

proc report_corners {label} {
  set worst 0.0
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] $hold]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}

# pass the routed database on unchanged
# A copy keeps the file exactly as the router wrote it, unless the clock
# step below has rerouted it.
proc pass_on {} {
  if {$::clock_moved || $::slew_swapped} {
    save_stage 5_3_eco.odb
    return
  }
  file copy -force $::out_dir/5_2_route.odb $::out_dir/5_3_eco.odb
  file mtime $::out_dir/5_3_eco.odb [clock seconds]
  puts "stage: wrote 5_3_eco.odb, a copy of 5_2_route.odb"
}

# speed up the drivers of pins over the slew limit
# Routed parasitics can take a pin just over the limit that repair met on
# estimates: in run 33 place11634/A, 70 um from the scan flop
# g_lane[2].u_lane.u_slots.ring[7]_reg that drives eight loads, saw 320.7
# ps at SS against 320 ps. The driver of each such pin moves to the next
# faster threshold flavour, flops included, which keeps every wire (the
# flavours share one layout); there the flop's SLVT twin gave 279.0 ps and
# left its scan link 58.4 ps of hold at FF.
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line - pin]} { lappend pins $pin }
  }
  return [lsort -unique $pins]
}
set slew_swapped 0
for {set round 1} {$round <= 2} {incr round} {
  set violators [slew_violators]
  if {![llength $violators]} break
  set drivers {}
  foreach name $violators {
    set pin [get_pins $name]
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      lappend drivers [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    }
    puts [format "eco: %s at %.1f ps of slew at SS" $name [get_property $pin slew_max]]
  }
  foreach inst [lsort -unique $drivers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master - stem flavour]} {
      puts "eco: WARNING [$inst getName] ($master) has no faster flavour"
      continue
    }
    set next $stem[dict get {R L L SL} $flavour]
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$next] 0]
    puts "eco: [$inst getName] swapped from $master to $next for slew"
    incr slew_swapped
  }
}
set violators [slew_violators]
puts "eco: $slew_swapped drivers swapped for slew, [llength $violators] pins over the slew limit at SS left"

# move far registers off clock nets with a slow edge
# The split of slow clock leaves after the tree (flow/cts.tcl) takes the
# registers beyond the widest gap in distance from the leaf's driver,
# which can lie on two sides of it. In run 33 one such buffer drove four
# registers 20 um away and one 125 um away, which saw 138.6 ps of slew at
# SS and 118 ps at TT, against the TT limit of 60 ps; the next worst
# register clock pin saw 64.5 ps at SS. Each register more than 40 um
# from the driver of a net that has a register over 70 ps at SS moves to
# the nearest buffer of the same gated branch (the same clock gate or
# port above it through buffers and inverters of the tree), and the two
# nets are routed again around the routed design.
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}
proc clock_root {net} {
  while {1} {
    set driver [clock_driver $net]
    if {$driver eq ""} { return "port:[$net getName]" }
    if {![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} { return [$driver getName] }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set input [$iterm getNet] }
    }
    if {$input eq "" || $input eq "NULL"} { return [$driver getName] }
    set net $input
  }
}
set clock_slew_limit 70.0
set clock_far_um 40.0
set clock_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![regexp {^(clknet|clock_split)} [$net getName]]} continue
  set driver [clock_driver $net]
  if {$driver eq "" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} continue
  lappend clock_nets $net
}
set moves {}
foreach net $clock_nets {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max])}]
  }
  if {$worst <= $clock_slew_limit} continue
  lassign [[clock_driver $net] getLocation] driver_x driver_y
  set root [clock_root $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] || [$iterm isOutputSignal]} continue
    lassign [$inst getLocation] x y
    set distance [microns [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
    if {$distance <= $clock_far_um} continue
    set best ""
    set best_distance 1e9
    foreach other $clock_nets {
      if {$other eq $net || [clock_root $other] ne $root} continue
      lassign [[clock_driver $other] getLocation] other_x other_y
      set other_distance [microns [expr {abs($x - $other_x) + abs($y - $other_y)}]]
      if {$other_distance < $best_distance} {
        set best $other
        set best_distance $other_distance
      }
    }
    if {$best eq "" || $best_distance >= $distance} {
      puts [format "eco: WARNING %s sees %.1f ps of clock slew at SS and has no nearer buffer of its branch" \
        [$inst getName] [get_property [get_pins [$inst getName]/CLK] slew_max]]
      continue
    }
    puts [format "eco: %s, %.1f ps of clock slew at SS, %.1f um from the driver of %s, moves to %s, %.1f um away" \
      [$inst getName] [get_property [get_pins [$inst getName]/CLK] slew_max] $distance [$net getName] \
      [$best getName] $best_distance]
    lappend moves [list $iterm $net $best]
  }
}
set clock_moved [llength $moves]
if {$clock_moved} {
  set start [clock seconds]
  global_route -start_incremental
  set changed {}
  foreach move $moves {
    lassign $move iterm from to
    $iterm disconnect
    $iterm connect $to
    lappend changed $from $to
  }
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $out_dir/5_3_congestion_clock.rpt
  set failed [catch {detailed_route -output_drc $out_dir/5_3_clock_drc.rpt -verbose 1} message]
  set violations [expr {$failed ? -1 : [drt::detailed_route_num_drvs]}]
  puts [format "eco: %d registers moved to another clock buffer, %d nets routed again, %d router violations, %.1f min" \
    $clock_moved [llength [lsort -unique $changed]] $violations [expr {([clock seconds] - $start) / 60.0}]]
  if {$failed || $violations} {
    if {$failed} { puts "eco: WARNING the router stopped: $message" }
    error "eco: the clock moves did not route clean"
  }
  puts "eco: timing of the moved registers is read from the extraction of the finish stage"
} else {
  puts "eco: no register clock pin over $clock_slew_limit ps of slew at SS"
}

# pass the database on when it meets the margins
# ECO_HOLD_MARGIN raises the hold margin for a trial of the delay cells on
# a copy of the stage folder.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set routed_worst [report_corners "routed"]
set routed_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$routed_worst >= 0 && $routed_hold >= $hold_margin} {
  puts "eco: nothing to repair"
  pass_on
  exit
}

# pass a dirty first pass on unrepaired
# Repair is meaningless while the capped router has left shorts.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  puts "eco: routing was capped at $::env(ROUTE_ITERATIONS) iterations, so the database passes on unrepaired"
  pass_on
  exit
}

# list the cell outputs along a path
proc path_outputs {path} {
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} { lappend pins [get_full_name $pin] }
  }
  return $pins
}

# swap one cell of a failing path to the next threshold flavour
# Only cells with setup slack to spare at SS (hold) or hold slack to spare
# at FF (setup) are taken, and the one with the most to spare is swapped.
proc swap_on_path {outputs direction} {
  set order [dict get {slower {SL L R} faster {R L SL}} $direction]
  set best ""
  set best_spare 0.0
  foreach name $outputs {
    set pin [get_pins $name]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master - stem flavour]} continue
    if {[string match SDF* $master] || [string match ICG* $master]} continue
    set next [lindex $order [expr {[lsearch $order $flavour] + 1}]]
    if {$next eq "" || [[ord::get_db] findMaster $stem$next] eq "NULL"} continue
    set spare [expr {$direction eq "slower" ? [get_property $pin slack_max] : [get_property $pin slack_min]}]
    if {$spare < 50 || $spare <= $best_spare} continue
    set best [list $inst $stem$next]
    set best_spare $spare
  }
  if {$best eq ""} { return 0 }
  lassign $best inst master
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$master] 0]
  return 1
}

# mend the misses by threshold swaps first
# The kit's threshold flavours of a cell share one layout, so a swap keeps
# every wire.
set swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set count 0
  # take every path apart before the first swap, which ends the paths found
  set holds [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 10000 \
    -endpoint_path_count 1] { path_outputs $path }]
  foreach outputs $holds { incr count [swap_on_path $outputs slower] }
  set setups [lmap path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 10000 \
    -endpoint_path_count 1] { path_outputs $path }]
  foreach outputs $setups { incr count [swap_on_path $outputs faster] }
  puts "eco: round $round, $count cells swapped"
  incr swapped $count
  if {!$count} break
}
puts "eco: $swapped cells swapped to another threshold flavour"
# report the swapped design from its paths
# After replace_cell the timer's worst-slack summary kept a stale -997.4
# ps in run 17 while no failing path existed, so the figures come from the
# worst path of each kind at each corner.
set worst 0.0
set worst_hold 1e9
foreach corner {SS FF} {
  set figures {}
  foreach delay {max min} {
    set path [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
      -group_path_count 1 -endpoint_path_count 1] 0]
    set slack [get_property $path slack]
    lappend figures [format "%s %.1f ps" [dict get {max setup min hold} $delay] $slack]
    set worst [expr {min($worst, $slack)}]
    if {$delay eq "min"} { set worst_hold [expr {min($worst_hold, $slack)}] }
  }
  puts "eco: after the swaps $corner [join $figures {, }]"
}

# add a delay cell before each input that the swaps leave under the margin
# Only the nets whose pins change lose their wires, and the router takes
# them again around the routed design. No extraction has run in this
# session, so the router's patches stay in the database. An input gets a
# cell only with 100 ps of setup slack at SS, three times the cell's delay.
# The cells are added only when ECO_DELAY_CELLS is 1: on run 22 the router
# worked over the whole die for one cell (13.7 minutes and 32 GB for its
# first iteration, 1,462 spacing violations on M1 and M2) and stopped in
# its third with DRT-1231 on a pin that the ECO had not touched.
if {!([info exists ::env(ECO_DELAY_CELLS)] && $::env(ECO_DELAY_CELLS))} {
  if {$worst < 0 || $worst_hold < $hold_margin} {
    puts "eco: WARNING misses or hold under $hold_margin ps left after the swaps, passed on to sign-off"
  }
  save_stage 5_3_eco.odb
  exit
}
set ends [lmap path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 \
  -endpoint_path_count 1] { get_property $path endpoint }]
set pins {}
foreach pin $ends {
  set owner [sta::sta_to_db_inst [$pin instance]]
  if {![[$owner getMaster] isBlock] && [get_property $pin lib_pin_name] ni {SI D}} {
    puts "eco: [get_full_name $pin] is no register or macro input, left to sign-off"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < 100} {
    puts [format "eco: %s keeps its hold slack, with %.1f ps of setup slack" [get_full_name $pin] $setup]
    continue
  }
  lappend pins $pin
}
if {[llength $pins]} {
  # keep the swapped design, which passes on if the router fails the cells
  save_stage 5_3_eco_swapped.odb
  set start [clock seconds]
  set master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
  set snapshot [master_snapshot]
  global_route -start_incremental
  set changed {}
  set added 0
  foreach pin $pins {
    set owner [sta::sta_to_db_inst [$pin instance]]
    set input [$owner findITerm [get_property $pin lib_pin_name]]
    set net [$input getNet]
    set delay [odb::dbInst_create [block] $master eco_hold_$added]
    set delayed [odb::dbNet_create [block] eco_hold_net_$added]
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $delayed
    if {[[$owner getMaster] isBlock]} {
      lassign [$input getAvgXY] - x y
    } else {
      lassign [$owner getLocation] x y
    }
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend changed $net
    incr added
  }
  global_connect
  legalize_changed $snapshot
  foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -congestion_report_file $out_dir/5_3_congestion_eco.rpt
  puts "eco: $added delay cells added, [llength [lsort -unique $changed]] nets routed again"
  set failed [catch {detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1} message]
  set violations [expr {$failed ? -1 : [drt::detailed_route_num_drvs]}]
  puts [format "eco: %d router violations after the delay cells, %.1f min" $violations \
    [expr {([clock seconds] - $start) / 60.0}]]
  # a router error or violation hands the swapped design on instead
  # Sign-off then judges the hold misses that the delay cells were to mend.
  if {$failed || $violations} {
    if {$failed} { puts "eco: WARNING the router stopped: $message" }
    puts "eco: WARNING the delay cells are dropped, and the swapped design passes on"
    save_stage 5_3_eco_failed.odb
    file copy -force $out_dir/5_3_eco_swapped.odb $out_dir/5_3_eco.odb
    file mtime $out_dir/5_3_eco.odb [clock seconds]
    puts "stage: wrote 5_3_eco.odb, a copy of 5_3_eco_swapped.odb"
    exit
  }
  puts "eco: timing with the delay cells is read from the extraction of the finish stage"
} else {
  puts "eco: no input takes a delay cell"
  if {$worst < 0} { puts "eco: WARNING misses left after the swaps, passed on to sign-off" }
}

# save the repaired database
save_stage 5_3_eco.odb
