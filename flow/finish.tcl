# Fill and final reports

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

# read both corners, and TT for the clock slew step
define_corners SS FF TT
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF TT} {
  foreach lib [concat [cell_libs $repair_flavours $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $out_dir/5_3_eco.odb
puts "stage: read 5_3_eco.odb"

# fill every gap, decaps first
# Each gap takes fill of its neighbours' threshold flavour, so the implant
# layers stay continuous. Decaps carry only M1 shapes inside their outline.
set fill_cells {}
foreach flavour $repair_flavours {
  foreach size {10 6 4 2 1} { lappend fill_cells DECAPx${size}_ASAP7_75t_$flavour }
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement
global_connect

# write the final database and DEF before extraction
save_stage 6_final.odb
write_def $out_dir/6_final.def
puts "stage: wrote 6_final.def"

# extract parasitics
# The kit has one set of extraction rules, so both corners read the same
# parasitics and differ in their Liberty only.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS FF} {
  write_spef $out_dir/6_final_$corner.spef
}
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/6_final_$corner.spef
}
read_spef -corner TT $out_dir/6_final_SS.spef

# read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# swap the drivers of clock nets over the clock slew limit at TT
# The specification holds every register clock pin to 60 ps of slew at TT.
# The ECO stage's clock move reroutes the whole die, which can take other
# clock nets over that limit on the final wires, where the ECO stage's
# estimate no longer holds. A driver's faster threshold flavour keeps its
# footprint and pins, so no wire changes and the parasitics stay valid.
# The reports below time the result at both corners.
set clock_slew_limit 60.0
set faster {R L L SL}
proc tt_slew {pin} {
  set scenes [list [sta::find_scene TT]]
  set values {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      lappend values [$vertex slew_scenes_string $edge $scenes max 0 4]
    }
  }
  if {![llength $values]} { error "finish: no timing vertex at [get_full_name $pin]" }
  foreach value $values {
    if {![string is double -strict $value]} { error "finish: no TT slew at [get_full_name $pin]: $values" }
  }
  return [tcl::mathfunc::max {*}$values]
}
set over {}
foreach pin [all_registers -clock_pins] {
  # the property is the worst of the corners, so only pins above the limit
  # at SS need the TT figure; the limit is the registers', not the macros'
  if {[get_property $pin slew_max] <= $clock_slew_limit} continue
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
  set slew [tt_slew $pin]
  if {$slew > $clock_slew_limit} { lappend over [list $pin $slew] }
}
set swapped_drivers {}
foreach entry $over {
  lassign $entry pin slew
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} { error "finish: clock net [get_full_name $net] has no single driver" }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set name [[$inst getMaster] getName]
  puts [format "finish: %s at %.2f ps of clock slew at TT, driven by %s (%s)" [get_full_name $pin] $slew \
    [$inst getName] $name]
  if {[$inst getName] in $swapped_drivers} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name - stem flavour]} {
    puts "finish: WARNING $name has no faster flavour"
    continue
  }
  set master [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
  if {$master eq "NULL"} {
    puts "finish: WARNING $name has no faster flavour in the database"
    continue
  }
  $inst swapMaster $master
  puts "finish: [$inst getName] swapped from $name to [$master getName] for clock slew"
  lappend swapped_drivers [$inst getName]
}
set left 0
foreach entry $over {
  set slew [tt_slew [lindex $entry 0]]
  puts [format "finish: %s now at %.2f ps of clock slew at TT" [get_full_name [lindex $entry 0]] $slew]
  if {$slew > $clock_slew_limit} { incr left }
}
puts "finish: [llength $swapped_drivers] clock drivers swapped for slew, $left register clock pins over $clock_slew_limit ps at TT left"

# list the swaps for flow/clock_swap.tcl
# Extraction has dropped the router's patches from the database in memory,
# so this session must not write it again. The next session applies the
# swaps to the saved 6_final.odb, which keeps them.
set handle [open $out_dir/6_final_clock_swaps.txt w]
foreach name $swapped_drivers {
  set inst [[block] findInst $name]
  puts $handle [list $name [[$inst getMaster] getName]]
}
close $handle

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
  puts "finish: $line"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/6_final_setup_$corner.txt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out_dir/6_final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/6_final_electrical.txt

# count cells, flavours and area
set counts {}
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  regexp {_ASAP7_75t_(\w+)$} $name - flavour
  dict incr counts $flavour
  set cell_area [expr {$cell_area + $area}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set core [[block] getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set line [format "cells %d (%s), cell area %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $cells [join [lmap {flavour count} $counts { format "%s %.1f%%" $flavour [expr {100.0 * $count / $cells}] }] ", "] \
  $cell_area $macro_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary $line
puts "finish: $line"
close $summary

# measure the clock trees
source scripts/clock_report.tcl
