# Hold endpoints by class
#
# Sourced in a timing session with propagated clocks, or run alone on a
# stage database (HOLD_INPUT names it, HOLD_REPORT the table to write).
# Every endpoint whose hold slack at FF lies below the margin is put into a
# class by its pin (scan input, data input, macro input, other), by whether
# its launch register hangs on the same clock leaf net and behind the same
# clock gate as the capture register, and the table gives the count, the
# mean skew (capture clock arrival less launch clock arrival), the mean data
# delay (data arrival less launch clock arrival) and the worst slack of each
# class. Arrivals are the early (min) ones at FF.

proc hold_gate_above {net} {
  while {1} {
    if {[llength [$net getBTerms]]} { return "" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return [$driver getName] }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return "" }
    set net [$input getNet]
  }
}

# write the table of hold endpoints below margin_ps at FF
# Returns the number of endpoints found.
proc hold_classes {margin_ps report_path {label ""}} {
  set paths [find_timing_paths -path_delay min -corner FF -slack_max [sta::time_sta_ui [expr {$margin_ps * 1e-12}]] \
    -group_path_count 100000 -endpoint_path_count 1]
  # take the paths apart first, since a pin query ends the paths found
  set found {}
  foreach path $paths {
    set points [get_property $path points]
    set launch [get_property [lindex $points 0] arrival]
    lappend found [list [get_property $path endpoint] [get_property $path startpoint] [get_property $path slack] \
      $launch [expr {[get_property [lindex $points end] arrival] - $launch}]]
  }
  set rows {}
  foreach entry $found {
    lassign $entry end_pin start_pin slack launch data
    if {[$end_pin is_top_level_port]} continue
    set end_inst [sta::sta_to_db_inst [$end_pin instance]]
    set lib_pin [get_property $end_pin lib_pin_name]
    if {[[$end_inst getMaster] isBlock]} {
      set kind macro
    } elseif {$lib_pin eq "SI"} {
      set kind scan
    } elseif {$lib_pin eq "D"} {
      set kind data
    } else {
      set kind other
    }
    set leaf "-"
    set gate "-"
    set skew ""
    # a register file's write pins are clocked by wclk, its read pins by rclk
    set capture_clock [$end_inst findITerm CLK]
    if {$kind eq "macro"} {
      set capture_clock [$end_inst findITerm clk]
      if {$capture_clock eq "NULL"} {
        set capture_clock [$end_inst findITerm [expr {[string match w* $lib_pin] ? "wclk" : "rclk"}]]
      }
    }
    if {![$start_pin is_top_level_port] && $capture_clock ne "NULL" && [$capture_clock getNet] ne "NULL"} {
      set start_inst [sta::sta_to_db_inst [$start_pin instance]]
      set launch_clock [$start_inst findITerm CLK]
      if {$launch_clock ne "NULL" && [$launch_clock getNet] ne "NULL"} {
        set launch_net [$launch_clock getNet]
        set capture_net [$capture_clock getNet]
        set leaf [expr {$launch_net eq $capture_net ? "same" : "other"}]
        set gate [expr {[hold_gate_above $launch_net] eq [hold_gate_above $capture_net] ? "same" : "other"}]
        set capture [get_property [get_pins [$end_inst getName]/[[$capture_clock getMTerm] getName]] arrival_min_rise]
        set clock_launch [get_property [get_pins [$start_inst getName]/CLK] arrival_min_rise]
        set skew [expr {$capture - $clock_launch}]
        set data [expr {$data + $launch - $clock_launch}]
      }
    }
    lappend rows [list $kind $leaf $gate $skew $data $slack [get_full_name $end_pin] [get_full_name $start_pin]]
  }

  set handle [open $report_path w]
  puts $handle "# Hold endpoints below $margin_ps ps at FF $label"
  puts $handle "# written by scripts/hold_classes.tcl"
  puts $handle [format "%-6s %-5s %-5s %6s %9s %9s %9s %9s" class leaf gate count skew_mean skew_max data_mean worst]
  set classes {}
  foreach row $rows {
    lassign $row kind leaf gate skew data slack
    dict lappend classes [list $kind $leaf $gate] $row
  }
  foreach key [lsort [dict keys $classes]] {
    set members [dict get $classes $key]
    set skews [lmap row $members { set s [lindex $row 3]; if {$s eq ""} continue; set s }]
    set datas [lmap row $members { lindex $row 4 }]
    set slacks [lmap row $members { lindex $row 5 }]
    set skew_mean [expr {[llength $skews] ? [tcl::mathop::+ {*}$skews] / [llength $skews] : 0}]
    set skew_max [expr {[llength $skews] ? [tcl::mathfunc::max {*}$skews] : 0}]
    puts $handle [format "%-6s %-5s %-5s %6d %9.1f %9.1f %9.1f %9.1f" {*}$key [llength $members] $skew_mean $skew_max \
      [expr {[tcl::mathop::+ {*}$datas] / [llength $datas]}] [tcl::mathfunc::min {*}$slacks]]
  }
  puts $handle [format "%-18s %6d" total [llength $rows]]
  puts $handle ""
  puts $handle [format "%-6s %-5s %-5s %8s %8s %8s  %s <- %s" class leaf gate skew data slack endpoint startpoint]
  foreach row [lsort -real -index 5 $rows] {
    lassign $row kind leaf gate skew data slack end start
    set skew [expr {$skew eq "" ? "-" : [format %.1f $skew]}]
    puts $handle [format "%-6s %-5s %-5s %8s %8.1f %8.1f  %s <- %s" $kind $leaf $gate $skew $data $slack $end $start]
  }
  close $handle
  puts "hold: [llength $rows] endpoints below $margin_ps ps at FF $label, table in $report_path"
  return [llength $rows]
}

# run alone on a stage database
if {[info exists ::env(HOLD_INPUT)]} {
  source flow/open.tcl
  if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
  define_corners SS FF
  source $platform_dir/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach lib [concat [cell_libs $repair_flavours $corner] $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(HOLD_INPUT)
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  hold_classes [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 5}] $::env(HOLD_REPORT) \
    "on [file tail $::env(HOLD_INPUT)]"
}
