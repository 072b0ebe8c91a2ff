# Scan stitching

source flow/open.tcl
open_stage 3_2_slice.odb

# sort the scan flops by clock
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch $root {
    clk { lappend flops(clk) $inst }
    ctl_clk { lappend flops(ctl_clk) $inst }
    default { error "scan: [$inst getName] has no clock from clk or ctl_clk" }
  }
}

# order flops along vertical strips, up one strip and down the next
set strip [expr {$m9_pitch * 2}]
proc serpentine {insts} {
  global strip
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set column [expr {int([microns $x] / $strip)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# cut the core flops into equal chains and add the control chain
set ordered [serpentine $flops(clk)]
set count [llength $ordered]
set chains {}
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains [lrange $ordered $first $last]
}
lappend chains [serpentine $flops(ctl_clk)]

# keep a synchronizer's first stage off the end of every chain
set chains [first_stages_off_ends $chains]

# return the net on a flop's output, creating one if it is unused
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# stitch each chain from scan_in to scan_out
set report [open $out_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
  set scan_in [[block] findBTerm "scan_in\[$index\]"]
  set scan_out [[block] findBTerm "scan_out\[$index\]"]
  set previous [$scan_in getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # drop the tie that held scan_out low and drive it from the chain
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} { odb::dbInst_destroy $driver }
    }
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }

  set clock [expr {$index < $scan_chains_core ? "clk" : "ctl_clk"}]
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain { puts $report "  [$inst getName]" }
  puts "scan: chain $index on $clock, [llength $chain] flops"
  incr index
}
close $report

# buffer the ports, now that the chains drive scan_out
read_sdc constraints/func.sdc
set_dont_use $dont_use
buffer_ports -inputs -outputs
insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net scan_en -buffer_name scan_en_input_buffer

global_connect

save_stage 3_3_stitch.odb
