# Global routing and repair on its parasitics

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
read_db $out_dir/4_cts.odb
puts "stage: read 4_cts.odb"

# read the constraints with the tree built
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

proc report_corners {label} {
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    puts [format "route: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# reserve tracks by layer
# Detailed routing of run 10 left most of its violations on M2 and M3, where
# the cells' pins are reached, while global routing had put 18% of M7 to use.
# More of M2 and M3 is reserved to lift nets onto M4 to M7. If that leaves
# overflow, the stock quarter on every layer is routed instead.
set congestion $out_dir/5_1_congestion.rpt
proc route_globally {adjustments} {
  foreach {layers adjustment} $adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  return [catch {global_route -congestion_report_file $::congestion -congestion_iterations 30 -verbose} ::route_message]
}
if {[route_globally {M2 0.4 M3 0.3 M4-M7 0.2}]} {
  puts "route: overflow with M2 and M3 reserved ($route_message), routing with the stock reserve"
  file rename -force $congestion $out_dir/5_1_congestion_reserved.rpt
  if {[route_globally {M2-M7 0.25}]} {
    save_stage 5_1_grt_failed.odb
    error "route: global routing left overflow, see $congestion ($route_message)"
  }
}
puts "route: global routing has no overflow"

# repair on global-route parasitics
estimate_parasitics -global_routing
report_corners "global route"
set snapshot [master_snapshot]

# repair the scan-enable tree with the rest
# Both modes hold scan_en by case analysis, and the repair skips a constant
# net, so its tree was last repaired on placement estimates. In run 12 its
# input-staging branch reached 904 ps of slew at SS after routing, against
# a limit of 320 ps. The case is lifted for this repair alone.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# repair setup with a margin for the release's target
# Routing gave back about 10 ps of setup at SS in runs 25 and 26 (+0.2 and
# +0.1 ps at global route, +11.1 and +9.8 ps routed), and the release wants
# +10 ps before any ECO, so the repair here aims 10 ps above zero.
set setup_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_utilization [expr {100 * $max_utilization}]
set hold_margin 10
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -max_utilization [expr {100 * $max_utilization}]
set_dont_use $dont_use

# legalize the repair and route its nets again
# Legalizing every cell after the repair moved cells by 13,400 um in all and
# cost 266 ps of setup in run 9, so only new and resized cells move.
global_route -start_incremental
legalize_changed $snapshot
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners "global route legalized"

# mend what legalizing cost, moving few cells
# Legalizing the repair in the crowded loop area cost about 75 ps. Only
# threshold swaps and sizing within a footprint are allowed here, so just
# the few cells that grow wider move in the second legalization.
set snapshot [master_snapshot]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence "vt_swap,sizeup_match"
global_route -start_incremental
legalize_changed $snapshot
global_route -end_incremental -congestion_report_file $out_dir/5_1_congestion_mend.rpt
estimate_parasitics -global_routing
report_corners "global route repaired"

# Margins of the delay cells at global route, by input
# Run 22 measured the hold lost from global route to the routed database at
# FF on every endpoint under 30 ps: at most 9.9 ps on scan inputs, 11.3 ps
# on macro inputs and 12.6 ps on data inputs, where a gated branch of the
# capture clock gains wire delay in routing. Each margin leaves 5 ps after
# its input's worst loss.
set routed_hold_margin {SI 15 D 18 macro 18}

# Two kinds of scan input lost more (runs 25 and 26, every endpoint under
# 20 ps at FF timed at global route and routed). A chain head, launched by
# a scan_in port, lost up to 13.8 ps on the port's long wire, and a link
# into a split clock leaf from a register outside it up to 14.9 ps, where
# the split buffer's feed wire grew 9.6 ps in routing. Every other scan
# input lost 7.1 ps at most. Both kinds keep 22 ps, 7 ps over their worst
# loss, since only five such endpoints came under 20 ps in the two runs.
set scan_class_margin {port 22 split 22}

# delay the inputs whose launch clock leaves the capture clock's leaf
# Routing took 10.1 ps of hold at FF in run 17, where the capture and
# launch clocks part above the leaf and the derates act on the routed
# clock wires as well. A link within one leaf shares its clock wire, so the
# repair above holds its margin, and only links across leaves, from ports
# and into macros get the routing gap on top. A delay cell before a
# register's or a macro's input delays the paths into that input alone, so
# it is added only where the input has 100 ps of setup slack or more, three
# times the cell's delay at SS. Each round adds one delay cell an input,
# beside its cell.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return "" }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} { return [[$pin getInst] getName] }
  }
  return ""
}

proc delay_register_holds {margins class_margins} {
  set margin [tcl::mathfunc::max {*}[dict values $margins] {*}[dict values $class_margins]]
  set cell HB1xp67_ASAP7_75t_L
  set master [[ord::get_db] findMaster $cell]
  set added 0
  for {set round 1} {$round <= 3} {incr round} {
    # take the paths apart first, since a setup query drops the hold paths
    set ends [lmap path [find_timing_paths -path_delay min -slack_max [sta::time_sta_ui [expr {$margin * 1e-12}]] \
        -group_path_count 100000 -endpoint_path_count 1] {
      list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack]
    }]
    set pins {}
    foreach entry $ends {
      lassign $entry pin start slack
      if {[$pin is_top_level_port]} continue
      set cell_inst [sta::sta_to_db_inst [$pin instance]]
      set input [expr {[[$cell_inst getMaster] isBlock] ? "macro" : [get_property $pin lib_pin_name]}]
      if {![dict exists $margins $input]} continue
      set input_margin [dict get $margins $input]
      if {$input ne "macro"} {
        set capture [$cell_inst findITerm CLK]
        if {[$start is_top_level_port]} {
          if {$input eq "SI"} { set input_margin [dict get $class_margins port] }
        } else {
          # a link within one leaf keeps the margin of the repair
          set launch [[sta::sta_to_db_inst [$start instance]] findITerm CLK]
          if {$launch ne "NULL" && [$launch getNet] eq [$capture getNet]} continue
          if {$input eq "SI" && [string match clock_split* [clock_driver $capture]]} {
            set input_margin [dict get $class_margins split]
          }
        }
      }
      if {$slack >= $input_margin} continue
      set setup [get_property $pin slack_max]
      if {$setup < 100} {
        puts [format "route: %s keeps its hold slack under %.0f ps, with %.1f ps of setup slack" \
          [get_full_name $pin] $input_margin $setup]
        continue
      }
      lappend pins $pin
    }
    if {![llength $pins]} break
    # the router watches new cells and nets once its incremental mode is on
    set snapshot [master_snapshot]
    global_route -start_incremental
    foreach pin $pins {
      set owner [sta::sta_to_db_inst [$pin instance]]
      set input [$owner findITerm [get_property $pin lib_pin_name]]
      set net [$input getNet]
      set delay [odb::dbInst_create [block] $master hold_input_$added]
      set delayed [odb::dbNet_create [block] hold_input_net_$added]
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
      incr added
    }
    puts "route: round $round, [llength $pins] delay cells"
    global_connect
    legalize_changed $snapshot
    global_route -end_incremental -congestion_report_file $::out_dir/5_1_congestion_scan.rpt
    estimate_parasitics -global_routing
  }
  return $added
}
puts "route: [delay_register_holds $routed_hold_margin $scan_class_margin] delay cells before register and macro inputs"
report_corners "global route delayed"
save_stage 5_1_grt.odb

# go on to detailed routing only near timing closure
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$setup_slack < -60} {
  error [format "route: setup misses by %.1f ps at global route, too far to route" [expr {-$setup_slack}]]
}
