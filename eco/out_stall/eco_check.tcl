# Design-rule check of the ECO's copied routes, in a session of its own
#
# The scratch route holds every other net as special wires, and the router
# does not read corner-spacing and end-of-line rules against special wires
# (run 30: 80 such markers between new and released wires at three lanes).
# Here every net is a plain net again, as in the ECO's database: the
# router's own checker (drt::check_drc) runs in boxes around the wires of
# the nets just routed and around the new cells, and every marker that
# names a routed net or a new cell is written out. The ECO stage then takes
# the wires of every net named in those markers off and routes them again.
#
# Input: eco_checked.odb and eco_check_nets.txt, whose lines are 'fresh NET'
# (routed in this pass: its wires set the boxes), 'routed NET' (routed in
# an earlier pass of the stage), 'placed INST' (a new cell not checked
# before: it sets a box too) and 'cell INST' (a new cell checked before).
# Output: eco_check.txt, one line a marker: 'marker TYPE LAYER X0 Y0 X1 Y1
# SOURCES...' in database units, and a last line 'boxes B markers M'.
# The raw reports stay in eco_check/.

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set stage_start [clock seconds]
proc elapsed {} {
  return [format "%.1f min" [expr {([clock seconds] - $::stage_start) / 60.0}]]
}

read_db $out_dir/eco_checked.odb
set block [block]
puts "eco check: read eco_checked.odb"

# read the lists
set fresh {}
set named {}
set cells {}
set placed {}
set handle [open $out_dir/eco_check_nets.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line kind name
  switch -- $kind {
    fresh { dict set fresh $name 1; dict set named $name 1 }
    routed { dict set named $name 1 }
    cell { dict set cells $name 1 }
    placed { dict set cells $name 1; dict set placed $name 1 }
    default { error "eco check: unknown line '$line' in eco_check_nets.txt" }
  }
}
close $handle
# the report escapes names as the database does, but compare them plain
set plain_named {}
foreach name [dict keys $named] { dict set plain_named [string map {\\ ""} $name] 1 }
set plain_cells {}
foreach name [dict keys $cells] { dict set plain_cells [string map {\\ ""} $name] 1 }

# mark the bins that the fresh wires and the new cells touch
set bin [expr {10 * [$block getDbUnitsPerMicron]}]
set reach [expr {[$block getDbUnitsPerMicron] / 2}]
set die [$block getDieArea]
set flagged {}
proc flag {x0 y0 x1 y1} {
  global bin reach flagged
  for {set bx [expr {max(0, ($x0 - $reach) / $bin)}]} {$bx <= ($x1 + $reach) / $bin} {incr bx} {
    for {set by [expr {max(0, ($y0 - $reach) / $bin)}]} {$by <= ($y1 + $reach) / $bin} {incr by} {
      dict set flagged $by $bx 1
    }
  }
}
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set fresh_wires 0
foreach name [dict keys $fresh] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco check: no net $name" }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr fresh_wires
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      flag [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}
foreach name [dict keys $placed] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco check: no cell $name" }
  set box [$inst getBBox]
  flag [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# join the bins of a row into boxes
set boxes {}
foreach by [lsort -integer [dict keys $flagged]] {
  set run {}
  foreach bx [lsort -integer [dict keys [dict get $flagged $by]]] {
    if {[llength $run] && $bx == [lindex $run 1] + 1} {
      lset run 1 $bx
    } else {
      if {[llength $run]} { lappend boxes [list $by {*}$run] }
      set run [list $bx $bx]
    }
  }
  if {[llength $run]} { lappend boxes [list $by {*}$run] }
}
puts "eco check: $fresh_wires routed nets and [dict size $placed] of [dict size $cells] new cells in [llength $boxes] boxes, [elapsed]"

# check each box, a micron wider on every side, and keep the markers of its
# own area that name a routed net or a new cell
file mkdir $out_dir/eco_check
set margin [$block getDbUnitsPerMicron]
set kept {}
set seen {}
set index 0
foreach box $boxes {
  lassign $box by bx0 bx1
  set x0 [expr {$bx0 * $bin}]
  set y0 [expr {$by * $bin}]
  set x1 [expr {min(($bx1 + 1) * $bin, [$die xMax])}]
  set y1 [expr {min(($by + 1) * $bin, [$die yMax])}]
  set report $out_dir/eco_check/box$index.rpt
  incr index
  file delete -force $report
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $report -marker_name eco_check
  if {![file exists $report]} { error "eco check: no report written for box $box" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach item [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {^\s*(.*?)\n\s*srcs:(.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)} \
        $item - type sources mx0 my0 mx1 my1 layer]} {
      error "eco check: unread marker in $report: [string range $item 0 200]"
    }
    set units [$block getDbUnitsPerMicron]
    foreach var {mx0 my0 mx1 my1} { set $var [expr {round([set $var] * $units)}] }
    # a marker belongs to the box that holds its centre
    set cx [expr {($mx0 + $mx1) / 2}]
    set cy [expr {($my0 + $my1) / 2}]
    if {$cx < $x0 || $cx >= $x1 || $cy < $y0 || $cy >= $y1} continue
    set names {}
    set relevant 0
    foreach source [string trim $sources] {
      if {![regexp {^(net|inst|iterm|bterm|obs|blockage):(.*)$} $source - kind name]} {
        lappend names $source
        continue
      }
      lappend names $source
      set plain [string map {\\ ""} $name]
      if {$kind eq "net" && [dict exists $plain_named $plain]} { set relevant 1 }
      if {$kind eq "inst" && [dict exists $plain_cells $plain]} { set relevant 1 }
    }
    if {!$relevant} continue
    set line [list marker [string map {" " _} [string trim $type]] $layer $mx0 $my0 $mx1 $my1 {*}$names]
    if {[dict exists $seen $line]} continue
    dict set seen $line 1
    lappend kept $line
  }
}
set handle [open $out_dir/eco_check.txt w]
foreach line $kept { puts $handle $line }
puts $handle "boxes [llength $boxes] markers [llength $kept]"
close $handle
puts "eco check: [llength $kept] markers name a routed net or a new cell, [llength $boxes] boxes, [elapsed]"
