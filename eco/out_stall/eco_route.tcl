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
# The router does not read corner-spacing and end-of-line rules against
# special wires (run 30: 80 such markers between new and held wires at
# three lanes). The nets named in eco_plain.txt, if the stage writes it,
# therefore stay plain nets with their wires and guides: the router reads
# every rule between them and mends what breaks one, moving only what it
# must. The plain nets whose wires or patch rectangles the router changed
# are listed in eco_scratch.txt, and the stage copies them back as routed
# again.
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

# the nets to keep plain with their wires
set plain_names {}
if {[file exists $out_dir/eco_plain.txt]} {
  set handle [open $out_dir/eco_plain.txt]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne ""} { dict set plain_names $name 1 }
  }
  close $handle
}

# the shapes of a wire
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_boxes {wire} {
  global path_iterator wire_path path_shape
  set found {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $found]
}
# keep the nets named plain, and hold every other wire as a special wire
# of the same shapes
set plain_nets {}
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
  set wire [$net getWire]
  if {[dict exists $plain_names [$net getName]]} {
    if {$wire eq "NULL"} { error "eco route: [$net getName] is to be kept plain but has no wires" }
    if {![llength [$net getGuides]]} { error "eco route: [$net getName] is to be kept plain but has no guides" }
    dict set plain_nets [$net getName] [wire_boxes $wire]
    continue
  }
  $net clearGuides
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
# every patch belongs to a held net, a plain net, which keeps it in its
# wire, or a net to be routed, whose wires are gone
set plain_patches {}
foreach name [dict keys $plain_nets] {
  set key [string map {\\ ""} $name]
  if {[dict exists $patches $key]} {
    dict set plain_patches $key [lsort [dict get $patches $key]]
    dict unset patches $key
  }
}
if {[dict size $patches]} {
  error "eco route: patches of [dict size $patches] nets that are not held, such as [lindex [dict keys $patches] 0]"
}
if {[dict size $plain_nets] != [dict size $plain_names]} {
  error "eco route: [expr {[dict size $plain_names] - [dict size $plain_nets]}] nets to keep plain are not in the database"
}
if {$to_route != [dict size $reroute]} {
  error "eco route: [expr {[dict size $reroute] - $to_route}] nets to route are not in the database"
}
puts "eco route: $held nets held with $held_shapes shapes, [dict size $plain_nets] kept plain, $to_route nets to route, [elapsed]"

# route in detail on the signal layers, as the flow does
# The router stops after its tenth iteration: what it leaves then lies
# against held wires, which it cannot move (4 violations on one M2 spot for
# 55 more iterations at four lanes in a trial), and the stage's next pass
# mends it with those wires plain. Three lanes routed clean in six.
set_routing_layers -signal $routing_layers -clock $clock_routing_layers
detailed_route -output_drc $out_dir/eco_route_drc.rpt -verbose 1 -droute_end_iter 10
set violations [drt::detailed_route_num_drvs]
puts "eco route: $violations router violations, [elapsed]"

# the plain nets that the router changed, in their path shapes or their
# patch rectangles
set changed {}
if {[dict size $plain_nets]} {
  write_def $out_dir/eco_scratch_output.def
  exec python3 eco/out_stall/def_patches.py $out_dir/eco_scratch_output.def $out_dir/eco_scratch_output.patches
  file delete $out_dir/eco_scratch_output.def
  set handle [open $out_dir/eco_scratch_output.patches]
  set patches_now {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {$line eq ""} continue
    lassign $line net_name layer x0 y0 x1 y1
    dict lappend patches_now [string map {\\ ""} $net_name] [list $layer $x0 $y0 $x1 $y1]
  }
  close $handle
  dict for {name boxes} $plain_nets {
    set wire [[$block findNet $name] getWire]
    set now {}
    if {$wire ne "NULL"} { set now [wire_boxes $wire] }
    set key [string map {\\ ""} $name]
    set patches_before {}
    if {[dict exists $plain_patches $key]} { set patches_before [dict get $plain_patches $key] }
    set patches_after {}
    if {[dict exists $patches_now $key]} { set patches_after [lsort [dict get $patches_now $key]] }
    if {$now ne $boxes || $patches_after ne $patches_before} { lappend changed $name }
  }
}
puts "eco route: [llength $changed] of [dict size $plain_nets] plain nets changed by the router, [elapsed]"

write_db $out_dir/eco_scratch.odb
set handle [open $out_dir/eco_scratch.txt w]
puts $handle "router violations $violations"
foreach name $changed { puts $handle "changed $name" }
puts $handle [format "detailed route %.1f min" [expr {([clock seconds] - $stage_start) / 60.0}]]
close $handle
