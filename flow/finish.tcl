# Fill and final reports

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

# read the constraints with the tree built
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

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
