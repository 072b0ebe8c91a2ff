# Detailed placement and repair

source flow/open.tcl
open_stage 3_3_stitch.odb

source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
estimate_parasitics -placement

# repair slew, capacitance and fanout, once before the constraints
# Both modes hold scan_en by case analysis, and the repair skips a constant
# net, so its tree of 15,000 loads is only built while scan_en is free.
repair_design
read_sdc constraints/func.sdc
estimate_parasitics -placement
repair_design

# legalize, then repair setup on the legal placement
# Buffers of the widest nets can land over a macro, so the search reaches
# across a whole band.
detailed_placement -max_displacement {60 20}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement {60 20}
check_placement -verbose

# report timing at the slow corner
estimate_parasitics -placement
set report [open $out_dir/3_place_timing.txt w]
puts $report [format "worst slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "total negative slack %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report "worst paths (start, end, slack in ps)"
set paths {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend paths [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach path [lrange [lsort -real -index 0 $paths] 0 9] {
  lassign $path slack start end
  puts $report [format "%-60s %-60s %8.1f" $start $end $slack]
}
close $report
puts [read [set handle [open $out_dir/3_place_timing.txt]]]
close $handle
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $out_dir/3_place_worst_path.txt

# count cells and threshold flavours
set counts {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  regexp {_ASAP7_75t_(\w+)$} [$master getName] - flavour
  dict incr counts $flavour
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts [format "placement: %d cells, %s" $total [join [lmap {flavour count} $counts {
  format "%s %.1f%%" $flavour [expr {100.0 * $count / $total}]
}] ", "]]
report_design_area

global_connect

save_stage 3_place.odb
