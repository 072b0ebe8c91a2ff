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
# A copy keeps the file exactly as the router wrote it.
proc pass_on {} {
  file copy -force $::out_dir/5_2_route.odb $::out_dir/5_3_eco.odb
  file mtime $::out_dir/5_3_eco.odb [clock seconds]
  puts "stage: wrote 5_3_eco.odb, a copy of 5_2_route.odb"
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
