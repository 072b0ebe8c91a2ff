# Bump feed points for the drop analysis

# The chip's bumps form a staggered array centred on the core. Each bump's
# 16 um pad feeds every M9 strap of its net that passes under it, at points
# 4 um apart along the strap, and the points are written for the sign-off
# configuration of the database's lane count.
source flow/settings.tcl
set input [expr {[info exists ::env(SOURCES_INPUT)] ? $::env(SOURCES_INPUT) : "$out_dir/2_3_pdn.odb"}]
set pad_size 16.0
set point_step 4.0
read_db $input
puts "sources: reading $input"

set block [[[ord::get_db] getChip] getBlock]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {double($value) / $units} }]
lassign $core_box core_left core_bottom core_right core_top
set centre_x [expr {($core_left + $core_right) / 2}]
set centre_y [expr {($core_bottom + $core_top) / 2}]

# choose the pitch and alignment by lane count
# Alignment A puts the VDD bumps on the lattice through the core centre and
# the VSS bumps half a pitch off in x and y, and B swaps the two rails. At
# 50 um the four-lane core drops an estimated 2.0% on VDD at lane 3's window
# buffer, and at 45 um 1.4% on either rail in both alignments (estimates).
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { incr lane_count }
}
set bump_plans {3 {50.0 A signoff/power_sources.toml} 4 {45.0 A signoff/power_sources_4lane.toml}}
if {![dict exists $bump_plans $lane_count]} { error "sources: no bump plan for $lane_count lanes" }
lassign [dict get $bump_plans $lane_count] bump_pitch bump_alignment output
if {[info exists ::env(BUMP_PITCH)]} { set bump_pitch $::env(BUMP_PITCH) }
if {[info exists ::env(BUMP_ALIGNMENT)]} { set bump_alignment $::env(BUMP_ALIGNMENT) }
if {[info exists ::env(SOURCES_OUTPUT)]} { set output $::env(SOURCES_OUTPUT) }
if {![string is double -strict $bump_pitch] || $bump_pitch < $pad_size} { error "sources: bump pitch $bump_pitch is not a number of at least $pad_size um" }
if {$bump_alignment ni {A B}} { error "sources: bump alignment $bump_alignment is neither A nor B" }
set offsets [dict get {A {VDD 0.0 VSS 0.5} B {VDD 0.5 VSS 0.0}} $bump_alignment]
set reach [expr {int(ceil(max($core_right - $core_left, $core_top - $core_bottom) / 2 / $bump_pitch)) + 1}]
puts "sources: $lane_count lanes, bumps [format %g $bump_pitch] um apart, alignment $bump_alignment"

# collect the M9 straps of each net
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps($net) [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $units} }]
    }
  }
  if {![llength $straps($net)]} { error "sources: $net has no M9 strap" }
}

# place each rail's bumps and snap them to its straps
set lines [list "# Bump feed points on the M9 straps, written by scripts/power_sources.tcl" \
  "# from the power grid: a staggered array centred on the core, each rail's" \
  "# bumps [format %g $bump_pitch] um apart, each pad [format %.0f $pad_size] um wide over the straps beneath it."]
if {$bump_alignment eq "B"} {
  lappend lines "# VSS bumps lie on the lattice through the core centre, VDD bumps half a pitch off."
}
lappend lines "# Run make power-sources to write it again." "" "\[power\]"
dict for {net shift} $offsets {
  set points {}
  set bumps 0
  for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
      set x [expr {$centre_x + ($i + $shift) * $bump_pitch}]
      set y [expr {$centre_y + ($j + $shift) * $bump_pitch}]
      if {$x < $core_left || $x > $core_right || $y < $core_bottom || $y > $core_top} continue
      set fed 0
      foreach strap $straps($net) {
        lassign $strap left bottom right top
        set strap_x [expr {($left + $right) / 2}]
        if {abs($strap_x - $x) > $pad_size / 2} continue
        for {set along [expr {-$pad_size / 2}]} {$along <= $pad_size / 2} {set along [expr {$along + $point_step}]} {
          set point_y [expr {$y + $along}]
          if {$point_y < $bottom || $point_y > $top} continue
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
          incr fed
        }
      }
      if {!$fed} { error "sources: no $net strap under the pad at $x, $y" }
      incr bumps
    }
  }
  lappend lines "sources.$net = \[" {*}[lmap point $points { string cat "  " $point "," }] "\]"
  puts "sources: $bumps $net bumps, [llength $points] feed points"
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "sources: wrote $output"
