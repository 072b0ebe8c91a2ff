# Bump feed points for the drop analysis

# The chip's bumps form a staggered array centred on the core, each rail's
# bumps 50 um apart. Each bump's 16 um pad feeds every M9 strap of its net
# that passes under it, at points 4 um apart along the strap, and the points
# are written for the sign-off configuration.
source flow/settings.tcl
set input [expr {[info exists ::env(SOURCES_INPUT)] ? $::env(SOURCES_INPUT) : "$out_dir/2_3_pdn.odb"}]
set output [expr {[info exists ::env(SOURCES_OUTPUT)] ? $::env(SOURCES_OUTPUT) : "signoff/power_sources.toml"}]
set bump_pitch 50.0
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
  "# bumps [format %.0f $bump_pitch] um apart, each pad [format %.0f $pad_size] um wide over the straps beneath it." \
  "# Run make power-sources to write it again." "" "\[power\]"]
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  for {set i -4} {$i <= 4} {incr i} {
    for {set j -4} {$j <= 4} {incr j} {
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
    }
  }
  lappend lines "sources.$net = \[" {*}[lmap point $points { string cat "  " $point "," }] "\]"
  puts "sources: [llength $points] $net feed points"
}
set handle [open $output w]
puts $handle [join $lines \n]
close $handle
puts "sources: wrote $output"
