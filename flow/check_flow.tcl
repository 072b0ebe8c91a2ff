# Flow checks after global placement

source flow/open.tcl
set check_input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "3_3_stitch.odb"}]
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
open_stage $check_input
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# read the constraints, noting every query that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command query_$command
  proc $command {args} [format {
    set found [query_%1$s {*}$args]
    if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "%1$s $args" }
    return $found
  } $command]
}
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/$mode.sdc"}]
read_sdc $sdc
foreach query $unmatched { fail "$sdc: $query matches nothing" }

# check that every endpoint is constrained
source $platform_dir/setRC.tcl
estimate_parasitics -placement
puts "check: timing checks in $mode"
if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  fail "$mode: unconstrained endpoints, unclocked registers or loops"
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename query_$command $command
}

if {$mode ne "func"} {
  if {$failures} { exit 1 }
  puts "check: $mode constraints pass"
  exit
}

# check the macros: placed, fixed, inside the core, on the grid, apart
set core [[block] getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} { fail "macro $name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] && [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
puts "check: [llength $macros] macros"

# check that every supply pin is on its net and the grid holds together
# Cells are not legal yet, so the grid is checked without them.
set loose 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {[incr loose] <= 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
if {$loose > 5} { fail "[expr {$loose - 5}] more supply pins are not connected" }
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result] || !$result} {
    fail "supply net $net is not one connected grid"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: flow checks pass"
