# Clock gating report

source flow/open.tcl
set input [expr {[info exists ::env(GATING_INPUT)] ? $::env(GATING_INPUT) : "6_final.odb"}]
if {![file exists $input]} { set input $out_dir/$input }
if {![file exists $input]} {
  puts "FAIL no $input"
  exit 1
}

# read a database, or link a netlist on the kit's views
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_physical_views
  read_verilog $input
  link_design $design
}
puts "gating: reading $input"

# find the gate that drives a clock net, through buffers and inverters
proc gate_of {net} {
  global gate_of_net
  if {[info exists gate_of_net($net)]} { return $gate_of_net($net) }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
    } elseif {[string match {BUF*} $master] || [string match {INV*} $master] || [string match {HB*} $master]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { set gate [gate_of [$input getNet]] }
    }
  }
  set gate_of_net($net) $gate
  return $gate
}

# name the top-level unit of an instance
proc unit_of {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {^(g_lane\[\d+\]|u_[a-z]+)\.} $name - unit]} { return $unit }
  return other
}

# count flops and gated flops of each unit
array set flops {}
array set gated {}
array set gates {}
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set unit [unit_of [$inst getName]]
  if {[string match ICG* $master]} {
    incr gates($unit)
    continue
  }
  if {![string match DFF* $master] && ![string match SDF* $master] && ![string match ASYNC_DFF* $master]} continue
  incr flops($unit)
  if {![info exists gated($unit)]} { set gated($unit) 0 }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[gate_of [$clock getNet]] ne ""} { incr gated($unit) }
}

# print the table and the total
set lines [list [format "%-12s %7s %7s %7s %6s" unit flops gated share gates]]
set total_flops 0
set total_gated 0
set total_gates 0
foreach unit [lsort [array names flops]] {
  set unit_gates [expr {[info exists gates($unit)] ? $gates($unit) : 0}]
  lappend lines [format "%-12s %7d %7d %6.1f%% %6d" $unit $flops($unit) $gated($unit) \
    [expr {100.0 * $gated($unit) / $flops($unit)}] $unit_gates]
  incr total_flops $flops($unit)
  incr total_gated $gated($unit)
  incr total_gates $unit_gates
}
if {$total_flops == 0} {
  puts "FAIL no flops in $input"
  exit 1
}
set share [expr {100.0 * $total_gated / $total_flops}]
lappend lines [format "%-12s %7d %7d %6.1f%% %6d" total $total_flops $total_gated $share $total_gates]
foreach line $lines {
  puts "gating: $line"
}
set handle [open $out_dir/clock_gating_report.txt w]
puts $handle [join $lines \n]
close $handle

# hold the share to the specification's floor for the lane count
set lanes_found [llength [lsearch -all [array names flops] g_lane*]]
if {$lanes_found ni {3 4}} {
  puts "FAIL $lanes_found lanes found, 3 or 4 expected"
  exit 1
}
set floor_percent [expr {$lanes_found == 4 ? 69.0 : 69.5}]
if {$share < $floor_percent} {
  puts [format "FAIL %.2f%% of flops behind a clock gate, floor %.1f%% at %d lanes" $share $floor_percent $lanes_found]
  exit 1
}
puts [format "pass %.2f%% of flops behind a clock gate, floor %.1f%% at %d lanes" $share $floor_percent $lanes_found]
