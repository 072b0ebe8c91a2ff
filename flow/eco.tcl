# Timing ECO on the routed database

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
read_db $out_dir/5_2_route.odb
puts "stage: read 5_2_route.odb"

# time the routed design with extracted parasitics
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco_input.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/5_3_eco_input.spef
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

proc report_corners {label} {
  set worst 0.0
  foreach corner {SS FF} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "eco: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps" $label $corner $setup \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] $hold]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}

# pass the routed database on unchanged
# Extraction drops the router's patches (the short pieces of metal that
# give a via its end enclosure) from the database in memory, which then
# lacked all 156,477 of them in run 12. A database passed on is therefore
# copied, not written again.
proc pass_on {} {
  file copy -force $::out_dir/5_2_route.odb $::out_dir/5_3_eco.odb
  file mtime $::out_dir/5_3_eco.odb [clock seconds]
  puts "stage: wrote 5_3_eco.odb, a copy of 5_2_route.odb"
}

# pass the database on when nothing fails
if {[report_corners "routed"] >= 0} {
  puts "eco: nothing to repair"
  pass_on
  exit
}

# pass a dirty first pass on unrepaired
# Repair is meaningless while the capped router has left shorts.
if {[info exists ::env(ROUTE_ITERATIONS)]} {
  puts "eco: routing was capped at $::env(ROUTE_ITERATIONS) iterations, so the database passes on unrepaired"
  pass_on
  exit
}

# note each signal net's pins and their places
proc net_pins {} {
  set pins {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}
set before [net_pins]
set snapshot [master_snapshot]

# repair hold, then setup, on the routed parasitics
global_route -start_incremental
set hold_margin 5
unset_dont_use [get_lib_cells */HB*x*_ASAP7_75t_L]
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set_dont_use $dont_use
repair_timing -setup -repair_tns 100 -skip_buffer_removal

# move only new and resized cells
legalize_changed $snapshot

# drop the wires of every net whose pins changed or moved
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set wire [[[block] findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental

# route the changed nets in detail
# The router can stop on a pin without an access point on a net that the
# repair did not touch. Such a net loses its wires and the routing runs
# again, up to three times.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $out_dir/5_3_eco_drc.rpt -verbose 1} message]} break
  if {$attempt == 3 || ![regexp {No access point for ([^ /]+)/([^ ]+)} $message - inst_name pin_name]} {
    error "eco: detailed routing failed: $message"
  }
  set net [[[block] findInst $inst_name] findITerm $pin_name]
  set net [$net getNet]
  puts "eco: [$net getName] has no access at $inst_name/$pin_name, routing it again"
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations routing violations"

# save ahead of extraction, which drops the patches
# This router version routes every net again here, so every net has its
# patches back (see the record "Repeat on a fresh machine, and hold before
# routing").
save_stage 5_3_eco.odb

# time the repaired design with fresh parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco.spef
foreach corner {SS FF} {
  read_spef -corner $corner $out_dir/5_3_eco.spef
}
report_corners "after repair"

# pass violations on to sign-off, which lists them
if {$violations} { puts "eco: WARNING $violations routing violations left, see $out_dir/5_3_eco_drc.rpt" }
