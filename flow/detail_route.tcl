# Antenna check and detailed routing

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
read_liberty_views
read_db $out_dir/5_1_grt.odb
puts "stage: read 5_1_grt.odb"
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# check that the macros' signal pins lie on the M4 tracks
foreach grid [[block] getTrackGrids] {
  if {[[$grid getTechLayer] getName] eq "M4"} { lassign [$grid getGridPatternY 0] track_origin - track_pitch }
}
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] - - pin_y
    if {($pin_y - $track_origin) % $track_pitch} { error "route: [$inst getName] has pins off the M4 tracks" }
  }
}

# check antennas before detailed routing
# The kit's technology LEF has no antenna rules, and without them the
# checker has nothing to find, so it runs only where a layer has rules.
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule] || [$layer hasOxide2AntennaRule]} { incr antenna_rules }
}
set antennas 0
if {$antenna_rules} {
  set antennas [check_antennas]
  if {$antennas} {
    repair_antennas -iterations 5 -ratio_margin 10
    check_placement
  }
}
puts "route: $antenna_rules layers with antenna rules, $antennas antenna violations after global routing"

# route in detail on the signal layers
# ROUTE_ITERATIONS caps the router for a first, dirty pass, whose
# violations then pass on to sign-off. It names the last iteration, counted
# from 0, so 1 stops after the second.
set violations_report $out_dir/5_2_route_drc.rpt
set route_options {}
if {[info exists ::env(ROUTE_ITERATIONS)]} { lappend route_options -droute_end_iter $::env(ROUTE_ITERATIONS) }
detailed_route -output_drc $violations_report -verbose 1 {*}$route_options

# count the router's violations and the antennas left
set violations [drt::detailed_route_num_drvs]
if {$antenna_rules} {
  set antennas [check_antennas -report_file $out_dir/5_2_antennas.rpt]
}
puts "route: $violations routing violations, $antennas antenna violations"

save_stage 5_2_route.odb
if {$violations && ![info exists ::env(ROUTE_ITERATIONS)]} { error "route: $violations routing violations left" }
