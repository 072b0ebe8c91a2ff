# Clock tree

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
set cts_input [expr {[info exists ::env(CTS_INPUT)] ? $::env(CTS_INPUT) : "3_place.odb"}]
read_db $out_dir/$cts_input
puts "stage: read $cts_input"

read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

proc report_corners {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "cts: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# strip buffers that an earlier repair left on the clock nets
# A repair run before the clocks are defined treats clk as a plain net of
# 5,000 loads and buffers it, and the tree builder would then build a tree
# below each of those buffers.
set clock_buffers {}
set pending {}
foreach port {clk ctl_clk} {
  lappend pending [[[block] findBTerm $port] getNet]
}
foreach inst [[block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend pending [[$inst findITerm GCLK] getNet] }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    lappend clock_buffers [$inst getName]
    lappend pending [[$inst findITerm Y] getNet]
  }
}
set cells [get_cells $clock_buffers]
if {[llength $cells]} {
  remove_buffers {*}$cells
}
puts "cts: [llength $clock_buffers] buffers taken off the clock nets"

# take the macros off the clock
# The tree builder puts macros on a tree of their own, which is clocked
# ahead of the registers. They are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[clock_root $net] ni {clk ctl_clk}} continue
    lappend macro_clock_pins [list $iterm [clock_root $net]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# build the trees of clk and ctl_clk
# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average over all layers (19 against 51 ohm/um).
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# Dummy loads are left out, since each costs a buffer in the crowded loop
# area and the gated branches are balanced below instead.
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# return the clock gate above a clock net, or nothing
proc gate_above {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

# return the mean late arrival of the registers below each gate of a clock
# The ungated registers are listed under an empty name.
proc branch_latencies {clock} {
  set times {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} continue
    dict lappend times [gate_above [[$inst findITerm CLK] getNet]] [get_property $pin arrival_max_rise]
  }
  return [dict map {gate values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

# delay the early gated branches
# The tree builder balances a gated branch against the ungated registers
# only coarsely, and every scan path that leaves an early branch then needs
# hold buffers. A branch more than half a buffer early gets one more buffer
# in front of its gate in each round.
set branch_buffer BUFx2_ASAP7_75t_L
set branch_tolerance 10.0
foreach clock {clk ctl_clk} {
  for {set round 1} {$round <= 6} {incr round} {
    set latencies [branch_latencies $clock]
    if {![dict exists $latencies ""]} break
    set target [dict get $latencies ""]
    set delayed 0
    dict for {gate latency} $latencies {
      if {$gate eq "" || $target - $latency < $branch_tolerance} continue
      lassign [$gate getLocation] x y
      # Nets and instances get different names, since Verilog readers
      # refuse a netlist where one name is both.
      insert_buffer -buffer_cell $branch_buffer -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [microns $x] [microns $y]] -buffer_name gate_delay -net_name gate_delay_clock
      incr delayed
    }
    set spread [lmap latency [dict values $latencies] { expr {$latency - $target} }]
    puts [format "cts: %s round %d, gated branches %+.1f to %+.1f ps from the ungated registers, %d delayed" \
      $clock $round [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] $delayed]
    if {!$delayed} break
    estimate_parasitics -placement
  }
}

# list the ungated leaf nets of each clock with their drivers
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} { incr registers }
  }
  if {$driver eq "" || $registers == 0 || [gate_above $net] ne ""} continue
  lappend leaves([clock_root $net]) [list $net $driver]
}

# hang each macro on the register tree through a buffer of its own
# The buffer copies the nearest ungated leaf buffer and hangs one level
# above that leaf's parent net. Hung on the parent net itself, the macros
# were clocked 17 to 28 ps after the registers at FF, and their inputs
# took 518 of the tree stage's hold endpoints, while every macro input had
# 144 ps of setup slack or more and the survivor memories' outputs only 7.
set macro_index 0
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  if {![info exists macro_buffer($macro)]} {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    foreach leaf $leaves($clock) {
      lassign $leaf net driver
      lassign [$driver getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
    set name macro_clock_$macro_index
    incr macro_index
    set buffer [odb::dbInst_create [block] [$best getMaster] $name]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set parent [[$best findITerm A] getNet]
    foreach parent_pin [$parent getITerms] {
      set driver [$parent_pin getInst]
      if {[$parent_pin isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        set parent [[$driver findITerm A] getNet]
      }
    }
    [$buffer findITerm A] connect $parent
    set macro_buffer($macro) [odb::dbNet_create [block] ${name}_net]
    $macro_buffer($macro) setSigType CLOCK
    [$buffer findITerm Y] connect $macro_buffer($macro)
    puts [format "cts: %s clocked by %s beside %s, %.1f um away" [$macro getName] $name [$best getName] \
      [microns $best_distance]]
  }
  $iterm connect $macro_buffer($macro)
}
estimate_parasitics -placement

# split the clock leaves whose far registers see a slow edge
# The tree builder groups a gated branch's registers by count, so one leaf
# can span the loop area. In run 12 a leaf of lane 2's capture clock ran
# 80 um, and its far registers saw 68.8 ps of slew at SS and 63.4 ps at
# TT, against the TT limit of 60 ps. The registers of such a leaf beyond
# the widest gap in distance from its driver get a buffer of their own.
set clock_slew_limit 55.0
set split 0
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
  set driver ""
  set sinks {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set pin [get_pins [$inst getName]/CLK]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    lappend sinks $inst
  }
  if {$driver eq "" || [llength $sinks] < 2 || $worst <= $clock_slew_limit} continue
  lassign [$driver getLocation] driver_x driver_y
  set ranked {}
  foreach inst $sinks {
    lassign [$inst getLocation] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $inst $x $y]
  }
  set ranked [lsort -integer -index 0 $ranked]
  set cut 1
  for {set index 2} {$index < [llength $ranked]} {incr index} {
    set gap [expr {[lindex $ranked $index 0] - [lindex $ranked [expr {$index - 1}] 0]}]
    set widest [expr {[lindex $ranked $cut 0] - [lindex $ranked [expr {$cut - 1}] 0]}]
    if {$gap > $widest} { set cut $index }
  }
  set far [lrange $ranked $cut end]
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set location [list [microns [expr {$sum_x / [llength $far]}]] [microns [expr {$sum_y / [llength $far]}]]]
  set pins [lmap entry $far { get_pins [[lindex $entry 1] getName]/CLK }]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pins -location $location \
    -buffer_name clock_split -net_name clock_split_net
  puts [format "cts: %s split, %d of %d registers moved to a buffer of their own, worst slew %.1f ps" \
    [$net getName] [llength $far] [llength $sinks] $worst]
  incr split
}
puts "cts: $split clock leaves split for slew"
estimate_parasitics -placement

# read the constraints again so the port budgets follow the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_corners "before repair"

# legalize the tree
detailed_placement
estimate_parasitics -placement
report_corners "after the tree"

# list the hold endpoints of the tree by class
source scripts/hold_classes.tcl
set hold_margin 10
hold_classes $hold_margin $out_dir/4_cts_hold_tree.txt "after the tree"

# order the scan chains along the clock trees
# The chains were stitched by location before the trees existed, so most
# links joined flops on different leaves whose common clock path ended
# near the root. The 5% derates then cost up to 30 ps of each such link's
# hold slack, and 6,381 scan inputs needed hold buffers in run 18. Taken
# depth first through each tree, consecutive flops share a leaf or its
# parent. No flop moves.
set snapshot [master_snapshot]
source flow/scan_reorder.tcl
set scan_link_loads [reorder_scan_chains]
estimate_parasitics -placement

# report the worst slew at the loads of the buffered scan links
proc report_link_slew {pins label} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
  }
  puts [format "cts: %s, worst slew %.1f ps at the loads of %d buffered scan links" $label $worst [llength $pins]]
}

# repair the slew of the long scan links
# The buffers of the order stand on their launch flops and drive links of
# up to a few hundred microns. The repair is run right after the order so
# that the timing repair below sees links of normal slew, and the new cells
# alone are legalized. One pass left chain 6's end at 569 ps while it
# buffered the head of the same chain, and a second pass repairs it.
report_link_slew $scan_link_loads "after the scan order"
repair_design
repair_design
legalize_changed $snapshot
estimate_parasitics -placement
report_link_slew $scan_link_loads "after the link repair"
report_corners "after the link repair"
hold_classes $hold_margin $out_dir/4_cts_hold_reordered.txt "after the scan order"

# repair setup, then hold at both corners
# The margin of 10 ps leaves links within one leaf alone, whose hold slack
# at FF starts at 12.6 ps, and global routing adds the routing gap to the
# links across leaves. The kit's delay cells are barred for their weak
# drive, but serve hold well, so they are freed for the hold repair.
set snapshot [master_snapshot]
repair_timing -setup -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]

# repair hold at the scan enables as the shift mode times them
# The shift mode leaves scan_en free, so that the clock passes every clock
# gate, and times it from the core's mean clock arrival at the earliest.
# This session holds it at 0, so the case is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
report_checks -path_delay min -from [get_ports scan_en] -format end
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
report_checks -path_delay min -from [get_ports scan_en] -format end
set_case_analysis 0 [get_ports scan_en]
set_dont_use $dont_use

# leave the hold buffers outside the column strips
# Run 12 put the hold buffers of the loop registers into their strips. The
# strips now hold only the rows their registers need, and 537 such buffers
# did not fit there (run 16), while the logic beside the strips has room.

# legalize the repair buffers
# Only new and resized cells move, so the placement that was timed holds.
legalize_changed $snapshot
estimate_parasitics -placement
report_corners "after legalizing"

# mend what legalizing cost, moving few cells
# Only threshold swaps and sizing within a footprint are allowed here, so
# just the few cells that grow wider move in the second legalization.
set snapshot [master_snapshot]
repair_timing -setup -repair_tns 100 -sequence "vt_swap,sizeup_match"
legalize_changed $snapshot
check_placement -verbose
estimate_parasitics -placement
report_corners "after repair"

hold_classes $hold_margin $out_dir/4_cts_hold_repaired.txt "after repair"
source scripts/clock_report.tcl

global_connect
save_stage 4_cts.odb
