# Detailed route of the ECO's changed nets alone, in a scratch session
#
# The ECO stage writes its globally routed database (eco_global.odb) and
# the names of the nets to route again (eco_reroute.txt), and runs this
# script as a process of its own. Every other net with wires becomes a
# special net here, its wires turned into special wires of the same
# shapes, so that the router takes them as fixed and routes only the
# changed nets: it neither rips up released wires nor reads the released
# clock wires against their non-default rules. The routed changed nets go
# back into the ECO stage's database from eco_scratch.odb, which is only
# a carrier: the stage copies the changed nets' wires and nothing else.
#
# Exit status: 0 when the router ends, with its violation count in
# eco_scratch.txt; an error otherwise, with the router's message (such as
# DRT-1231 and its pin) in this process's log.

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set stage_start [clock seconds]
proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

read_db $out_dir/eco_global.odb
puts "eco route: read eco_global.odb"
set block [block]

set handle [open $out_dir/eco_reroute.txt]
set reroute {}
foreach name [split [string trim [read $handle]] "\n"] { dict set reroute $name 1 }
close $handle

# forget the stored pin access points
# The router computes them afresh; with the stored ones left in, it stops
# in writing its own back once the other nets are special.
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
}
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }
puts "eco route: stored pin access points cleared, [elapsed]"

# the router's patch rectangles, which the path iterator leaves out
write_def $out_dir/eco_scratch_input.def
exec python3 eco/out_stall/def_patches.py $out_dir/eco_scratch_input.def $out_dir/eco_scratch_input.patches
set handle [open $out_dir/eco_scratch_input.patches]
set patches {}
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line net_name layer x0 y0 x1 y1
  # the DEF and the database escape brackets differently
  dict lappend patches [string map {\\ ""} $net_name] [list $layer $x0 $y0 $x1 $y1]
}
close $handle
file delete $out_dir/eco_scratch_input.def
puts "eco route: patches of [dict size $patches] nets read, [elapsed]"

# hold every other wire as a special wire of the same shapes
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set held_shapes 0
set to_route 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $reroute [$net getName]]} {
    if {[$net getWire] ne "NULL"} { error "eco route: [$net getName] is to be routed but has wires" }
    incr to_route
    continue
  }
  $net clearGuides
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  set plain [string map {\\ ""} [$net getName]]
  if {[dict exists $patches $plain]} {
    foreach patch [dict get $patches $plain] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr held_shapes
    }
    dict unset patches $plain
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
# every patch belongs to a held net or a net to be routed, whose wires are gone
if {[dict size $patches]} {
  error "eco route: patches of [dict size $patches] nets that are not held, such as [lindex [dict keys $patches] 0]"
}
if {$to_route != [dict size $reroute]} {
  error "eco route: [expr {[dict size $reroute] - $to_route}] nets to route are not in the database"
}
puts "eco route: $held nets held with $held_shapes shapes, $to_route nets to route, [elapsed]"

# route in detail on the signal layers, as the flow does
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco route: $violations router violations, [elapsed]"

write_db $out_dir/eco_scratch.odb
set handle [open $out_dir/eco_scratch.txt w]
puts $handle "router violations $violations"
puts $handle [format "detailed route %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $handle
