# Long paths between units

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# read the stage database
set input [expr {[info exists ::env(LONG_PATHS_INPUT)] ? $::env(LONG_PATHS_INPUT) : "$out_dir/3_1_global.odb"}]
if {![file exists $input]} {
  puts "FAIL long paths: no database $input"
  exit 1
}
set stage [file rootname [file tail $input]]
read_liberty_views
read_db $input
puts "long paths: read $input with $lanes lanes"

# take the parasitics that the flow has at this stage
# A routed database has its extracted SS parasitics beside it. Before
# that, the flow estimates them from the placement.
set spef [file rootname $input]_SS.spef
if {[file exists $spef]} {
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}
puts "long paths: parasitics $parasitics"

# read the constraints, with the clocks propagated once the tree is built
set tree_built [expr {[regexp {^(\d+)_} $stage - number] && $number >= 4}]
set ::clock_tree_built $tree_built
read_sdc constraints/func.sdc
if {$tree_built} { set_propagated_clock [all_clocks] }
set clocks [expr {$tree_built ? "propagated" : "ideal"}]

# find cells and pins by name
# The database keeps the brackets of the flattened names, and a pattern
# with a wildcard takes no escapes, so every bracket matches any character.
proc cells {args} {
  set found {}
  foreach pattern $args {
    lappend found {*}[get_cells -quiet [string map {[ ? ] ?} $pattern]]
  }
  return $found
}

proc pins {pattern} {
  return [get_pins -quiet [string map {[ ? ] ?} $pattern]]
}

# check that the netlist has the lane count
set last [expr {$lanes - 1}]
if {![llength [cells "g_lane\[$last\].u_lane.u_window_buffer.u_macro"]] || [llength [cells "g_lane\[$lanes\].*"]]} {
  puts "FAIL long paths: the netlist does not have $lanes lanes"
  exit 1
}

# name the path groups
# The packer's ready reaches a lane only through its grant, which depends
# on the skid register, so a path through that register's fanout is one
# that went through the arbitration.
set grant_cone {}
set skid_outputs [get_pins -quiet -of_objects [cells u_pack.skid_valid_reg] -filter "direction == output"]
if {[llength $skid_outputs]} { set grant_cone [get_fanout -from $skid_outputs -flat] }

# The placer can pull the registers at one end of a path to the unit at
# the other end, which moves the wire into the leg before or after it. The
# write registers, the beat registers and the outstanding table move in
# this way, so their other legs are named as well.
set groups [list \
  [dict create name "a distributor to lane $last register" \
    from [cells u_dist.*] to [cells "u_dist.g_lane\[$last\].*" "u_dist.wr_valid\[$last\]_reg"]] \
  [dict create name "a write bus to lane $last" \
    from [cells "u_dist.g_lane\[$last\].*" "u_dist.wr_valid\[$last\]_reg"] \
    to [pins "g_lane\[$last\].u_lane.u_window_buffer.u_macro/w*_in*"]] \
  [dict create name "b delivered report" \
    from [cells u_pack.delivered_*] to [cells u_dist.outstanding*]] \
  [dict create name "b oldest window" \
    from [cells u_dist.outstanding* u_dist.oldest*] to [cells u_dist.*]] \
  [dict create name "c lane 0 beat register" \
    from [cells g_lane\[0\].u_lane.u_llr.* g_lane\[0\].u_lane.u_survivor_memory.u_macro] \
    to [cells g_lane\[0\].u_lane.u_llr.beat_*]] \
  [dict create name "c lane 0 beat to packer" \
    from [cells g_lane\[0\].u_lane.u_llr.beat_*] to [cells u_pack.*]] \
  [dict create name "c packer ready to lane 0" \
    from [cells g_lane\[0\].u_lane.u_llr.beat_valid_reg] through $grant_cone to [cells g_lane\[0\].u_lane.u_llr.*]] \
  [dict create name "d table read" \
    from [cells u_profile.u_ram.u_macro] to [cells u_profile.tap_data*]] \
  [dict create name "d taps to lane 0" \
    from [cells u_profile.tap_data*] to [cells g_lane\[0\].u_lane.u_next.*]] \
  [dict create name "d taps to lane $last" \
    from [cells u_profile.tap_data*] to [cells "g_lane\[$last\].u_lane.u_next.*"]] \
  [dict create name "d tap valid to lane 0" \
    from [cells u_profile.tap_valid\[0\]_reg] to [cells g_lane\[0\].*]] \
  [dict create name "d tap valid to lane $last" \
    from [cells "u_profile.tap_valid\[$last\]_reg"] to [cells "g_lane\[$last\].*"]]]

# return the centre of a pin, or of its cell where the pin has no shape
proc pin_location {pin} {
  if {[get_property $pin is_port]} {
    set box [[lindex [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBPins] 0] getBBox]
  } else {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      set box [[$inst findITerm [get_property $pin lib_pin_name]] getBBox]
    }
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# split the data path into wire with repeaters and logic
# Net delays and buffer delays count as wire. The points alternate
# between a driver's output and the next input.
proc data_path {path_end} {
  set points [get_property $path_end points]
  set wire 0.0
  set logic 0.0
  set length 0.0
  set previous_time [get_property [lindex $points 0] arrival]
  set previous_place [pin_location [get_property [lindex $points 0] pin]]
  set start_place $previous_place
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set place [pin_location $pin]
    set delay [expr {$time - $previous_time}]
    if {[get_property $pin direction] eq "input"} {
      set wire [expr {$wire + $delay}]
      set length [expr {$length + [manhattan $previous_place $place]}]
    } elseif {[regexp {^(BUF|HB)} [get_property [$pin instance] ref_name]]} {
      set wire [expr {$wire + $delay}]
    } else {
      set logic [expr {$logic + $delay}]
    }
    set previous_time $time
    set previous_place $place
  }
  return [dict create start [get_full_name [get_property $path_end startpoint]] \
    end [get_full_name [get_property $path_end endpoint]] \
    slack [get_property $path_end slack] wire $wire logic $logic length $length \
    distance [manhattan $start_place $previous_place] \
    start_place $start_place end_place $previous_place]
}

# take the clock terms from the full report of the path
# The launch term is the start's clock to output. The skew term is the
# launch clock's latency less the capture clock's latency and the
# pessimism removed, so the terms and the slack add up to the period.
proc clock_terms {report start} {
  set lines {}
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]?\s*(.*)$} $line - delay time text]} {
      lappend lines [list $delay $time [string trim $text]]
    }
  }
  set edges {}
  set reconvergence 0.0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    lassign [lindex $lines $index] delay time text
    if {[string match "clock * edge)" $text]} { lappend edges $time }
    if {[lindex [split $text] 0] eq $start && ![info exists launch]} {
      set launch_latency [lindex $lines [expr {$index - 1}] 1]
      set launch [expr {$time - $launch_latency}]
    }
    if {$text eq "clock uncertainty"} {
      set uncertainty [expr {-$delay}]
      set capture_time [lindex $lines [expr {$index - 1}] 1]
    }
    if {$text eq "clock reconvergence pessimism"} { set reconvergence $delay }
    if {[string match "*setup time" $text]} { set setup [expr {-$delay}] }
  }
  foreach name {launch uncertainty setup} {
    if {![info exists $name]} { error "long paths: no $name in the report of $start" }
  }
  set capture_latency [expr {$capture_time - [lindex $edges end]}]
  return [dict create launch $launch setup $setup uncertainty $uncertainty \
    skew [expr {$launch_latency - $capture_latency - $reconvergence}]]
}

# report the worst path of each group
set failures 0
set rows {}
foreach group $groups {
  set name [dict get $group name]
  set arguments {}
  set matched 1
  foreach key {from through to} {
    if {![dict exists $group $key]} continue
    if {![llength [dict get $group $key]]} { set matched 0 }
    lappend arguments -$key [dict get $group $key]
  }
  set path_ends {}
  if {$matched} {
    set path_ends [find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
  }
  if {![llength $path_ends]} {
    puts "FAIL long paths: $name matches no path"
    incr failures
    continue
  }

  # Take the figures of the path before the next search, which frees it.
  set path [data_path [lindex $path_ends 0]]
  with_output_to_variable report_text \
    [list report_checks -path_delay max -format full_clock_expanded -digits 1 {*}$arguments]
  puts $report_text
  set path [dict merge $path [clock_terms $report_text [dict get $path start]]]
  lappend rows [list $name $path]
  puts [format "long paths: %s, slack %.1f ps, %.1f um from launch to capture, %.1f um along the path" \
    $name [dict get $path slack] [dict get $path distance] [dict get $path length]]
}

# write the summary
set columns "%-32s %7s %8s %7s %6s %6s %6s %6s %11s %6s  %s"
set header [format $columns group slack distance length launch wire logic setup uncertainty skew "start and end"]
set lines [list "Long paths of $input, $lanes lanes, func mode at SS" \
  "Parasitics $parasitics, clocks $clocks. Times in ps, lengths in um." "" $header]
foreach row $rows {
  lassign $row name path
  lappend lines [format "%-32s %7.1f %8.1f %7.1f %6.1f %6.1f %6.1f %6.1f %11.1f %6.1f  %s" \
    $name {*}[lmap key {slack distance length launch wire logic setup uncertainty skew} { dict get $path $key }] \
    [dict get $path start]]
  lappend lines [format $columns "" "" "" "" "" "" "" "" "" "" [dict get $path end]]
}
foreach group $groups {
  set name [dict get $group name]
  if {[lsearch -exact -index 0 $rows $name] < 0} { lappend lines [format "%-32s FAIL no path" $name] }
}
puts [join $lines \n]

# write the report only when every group has a path
# make takes the report as the check's result, so a failed run leaves none.
set report $out_dir/reports/long_paths_$stage.txt
file delete $report
if {$failures} {
  puts "FAIL long paths: $failures of [llength $groups] groups match no path"
  exit 1
}
file mkdir $out_dir/reports
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts "long paths: wrote $report"
