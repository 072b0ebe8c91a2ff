# Hold at FF on a global route or a routed database

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
define_corners SS FF
source $platform_dir/liberty_suppressions.tcl
foreach corner {SS FF} {
  foreach lib [concat [cell_libs $repair_flavours $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
set stage $::env(HOLD_LOSS_STAGE)
set report_dir $out_dir/reports
file mkdir $report_dir

# time the global route again, or read the routed parasitics
# The database keeps no guides, so the route is run again with the
# stage's layer adjustments, as flow/global_route.tcl sets them first.
if {$stage eq "grt"} {
  read_db $out_dir/5_1_grt.odb
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal $routing_layers -clock $clock_routing_layers
  foreach {layers adjustment} {M2 0.4 M3 0.3 M4-M7 0.2} {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
} elseif {$stage eq "route"} {
  read_db $out_dir/5_2_route.odb
  source $platform_dir/setRC.tcl
  foreach corner {SS FF} { read_spef -corner $corner $out_dir/5_3_eco_input.spef }
} else {
  error "hold_loss: HOLD_LOSS_STAGE must be grt or route, not $stage"
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# write the endpoints under 20 ps
source scripts/hold_classes.tcl
hold_classes 20 $report_dir/hold_loss_$stage.txt "on the $stage database"

# list each register's clock driver
set handle [open $report_dir/hold_loss_clocks.txt w]
puts $handle "# register and the driver of its clock net, written by scripts/hold_loss.tcl"
foreach inst [[block] getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  foreach iterm [[$clock getNet] getITerms] {
    if {[$iterm isOutputSignal]} { puts $handle "[$inst getName] [[$iterm getInst] getName]" }
  }
}
close $handle
puts "hold_loss: wrote $report_dir/hold_loss_$stage.txt and hold_loss_clocks.txt"
