# Clock skew and insertion delay

# load the final database when run on its own
if {[info commands block] eq ""} {
  source flow/open.tcl
  if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
  define_corners SS FF
  source $platform_dir/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $repair_flavours $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set clock_input [expr {[info exists ::env(CLOCK_INPUT)] ? $::env(CLOCK_INPUT) : "6_final.odb"}]
  read_db $out_dir/$clock_input
  puts "stage: read $clock_input"
  set spef_ready 1
  foreach corner {SS FF} {
    if {![file exists $out_dir/6_final_$corner.spef] || $clock_input ne "6_final.odb"} { set spef_ready 0 }
  }
  if {$spef_ready} {
    foreach corner {SS FF} {
      read_spef -corner $corner $out_dir/6_final_$corner.spef
    }
  } else {
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
}

# return {corner {early late}} of the rising clock at a register pin
proc clock_arrivals {pin} {
  set found {}
  set vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![string match "*(clock prop)*" [$path tag]]} continue
      set corner [lindex [$path tag] 1]
      set time [sta::time_sta_ui [$path arrival]]
      dict set found $corner $side $time
    }
    $paths finish
  }
  return $found
}

# find the registers that launch to or capture from a port
set port_registers {}
foreach path [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} continue
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}

# take the loop's skew budget
# A loop stage has about 1,050 ps of logic at SS. With 63 ps from clock to
# output, 55 ps of setup and 35 ps of uncertainty, that leaves 47 ps of
# the 1,250 ps cycle for the spread of the loop registers' clocks.
set loop_skew_budget 45

# measure each clock at each corner
# A register's arrival is taken midway between its early and late clock
# paths. Macros are listed apart, since they are no registers of the tree.
set report_lines {}
foreach clock {clk ctl_clk} {
  array unset arrivals
  array unset macro_arrivals
  array unset loop_arrivals
  foreach pin [all_registers -clock_pins -clock $clock] {
    set inst [get_cells -of_objects $pin]
    set is_macro [[[sta::sta_to_db_inst $inst] getMaster] isBlock]
    set is_port [dict exists $port_registers [get_full_name $inst]]
    set is_loop [string match "*.${slice_prefix}s*" [get_full_name $inst]]
    dict for {corner sides} [clock_arrivals $pin] {
      if {![dict exists $sides min] || ![dict exists $sides max]} continue
      set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
      if {$is_macro} {
        lappend macro_arrivals($corner) $middle
      } else {
        lappend arrivals($corner) [list $middle $is_port]
      }
      if {$is_loop} { lappend loop_arrivals($corner) $middle }
    }
  }
  foreach corner {SS FF} {
    if {![info exists arrivals($corner)]} {
      lappend report_lines [format "%-8s %s no propagated registers" $clock $corner]
      continue
    }
    set times [lmap entry $arrivals($corner) { lindex $entry 0 }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set port_offset 0.0
    foreach entry $arrivals($corner) {
      lassign $entry time is_port
      if {$is_port} { set port_offset [expr {max($port_offset, abs($time - $mean))}] }
    }
    set line [format "%-8s %s registers %5d insertion %6.1f ps (%.1f to %.1f), skew %5.1f ps, port registers within %5.1f ps of the mean" \
      $clock $corner [llength $times] $mean $earliest $latest [expr {$latest - $earliest}] $port_offset]
    if {[info exists macro_arrivals($corner)]} {
      set macro_times $macro_arrivals($corner)
      append line [format ", macros %+.1f to %+.1f ps" \
        [expr {[tcl::mathfunc::min {*}$macro_times] - $mean}] [expr {[tcl::mathfunc::max {*}$macro_times] - $mean}]]
    }
    lappend report_lines $line

    # hold the loop registers to the skew budget at the slow corner
    if {[info exists loop_arrivals($corner)]} {
      set loop_skew [expr {[tcl::mathfunc::max {*}$loop_arrivals($corner)] - [tcl::mathfunc::min {*}$loop_arrivals($corner)]}]
      set verdict ""
      if {$corner eq "SS"} {
        set verdict [expr {$loop_skew <= $loop_skew_budget ? ", within" : ", over"}]
        append verdict [format " the %.0f ps budget" $loop_skew_budget]
      }
      lappend report_lines [format "%-8s %s loop registers %5d skew %5.1f ps%s" \
        $clock $corner [llength $loop_arrivals($corner)] $loop_skew $verdict]
    }
  }
}

foreach line $report_lines {
  puts "clock: $line"
}
set handle [open $out_dir/clock_report.txt w]
puts $handle [join $report_lines \n]
close $handle
