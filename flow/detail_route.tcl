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

# add M5 straps over the macros
# With one M5 strap of each net over a register file, its current dropped
# 3.1% on VDD and 4.0% on VSS at sign-off, at the window buffers. Straps
# every 2.16 um over each macro brought that to 1.6% (both trials on run
# 10's routed cells). They are added here, ahead of routing, since the
# placement of run 11 was already under way on the grid stage.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -macro -name macro_straps -cells $macro_cells -voltage_domains CORE -halo 0
add_pdn_stripe -grid macro_straps -layer M5 -width $m5_width -spacing [expr {$macro_m5_pitch / 2 - $m5_width}] \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macro_straps -layers {M4 M5}
add_pdn_connect -grid macro_straps -layers {M5 M6}
pdngen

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
