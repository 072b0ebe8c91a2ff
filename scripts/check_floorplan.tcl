# Floorplan and scan check

source flow/open.tcl
set input [expr {[info exists ::env(CHECK_INPUT)] ? $::env(CHECK_INPUT) : "3_3_stitch.odb"}]
if {![file exists $input]} { set input $out_dir/$input }
read_db $input
puts "check: reading $input"

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
proc pass {message} {
  puts "pass $message"
}

set die [[block] getDieArea]
set core [[block] getCoreArea]
set macros [lmap inst [[block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]

# check the outline and the utilization
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$core_width / $core_height}]
if {abs($aspect - $aspect_ratio) > 0.01} {
  fail [format "core aspect %.3f, %.2f expected" $aspect $aspect_ratio]
}
if {$utilization < $core_utilization - 0.01 || $utilization > $max_utilization} {
  fail [format "utilization %.1f%%, %.0f%% to %.0f%% expected" [expr {100 * $utilization}] \
    [expr {100 * $core_utilization}] [expr {100 * $max_utilization}]]
}
pass [format "core %.2f x %.2f um, aspect %.3f, utilization %.1f%%" $core_width $core_height $aspect \
  [expr {100 * $utilization}]]

# check the outline frozen for the lane count
# The lane count is that of the lanes' macros in the database.
set lanes [llength [lsort -unique [lmap inst $macros {
  expr {[set lane [lane_of [$inst getName]]] ne "" ? $lane : [continue]}
}]]]
set frozen_outlines {
  3 {{175.554 146.610} {172.854 143.910}}
  4 {{197.478 164.970} {194.778 162.270}}
}
if {![dict exists $frozen_outlines $lanes]} {
  fail "no frozen outline for $lanes lanes"
  set frozen_outlines [dict create $lanes {{0 0} {0 0}}]
}
lassign [dict get $frozen_outlines $lanes] frozen_die frozen_core
set die_size [list [microns [$die dx]] [microns [$die dy]]]
set core_size [list $core_width $core_height]
foreach kind {die core} {
  lassign [set frozen_$kind] width height
  lassign [set ${kind}_size] actual_width actual_height
  if {abs($actual_width - $width) > 0.0005 || abs($actual_height - $height) > 0.0005} {
    fail [format "%s %.3f x %.3f um, frozen at %.3f x %.3f um" $kind $actual_width $actual_height $width $height]
  } else {
    pass [format "%s %.3f x %.3f um as frozen" $kind $width $height]
  }
}

# check the SLVT share of the standard cells
# Fill, decaps and taps are left out of the count.
set slvt_limit 0.25
set counted 0
set slvt 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  incr counted
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set slvt_share [expr {$counted ? double($slvt) / $counted : 0.0}]
if {!$counted} {
  fail "no standard cell to count"
} elseif {$slvt_share > $slvt_limit} {
  fail [format "SLVT share %.1f%% of %d cells, at most %.0f%% allowed" [expr {100 * $slvt_share}] $counted [expr {100 * $slvt_limit}]]
} else {
  pass [format "SLVT share %.1f%% of %d cells" [expr {100 * $slvt_share}] $counted]
}

# check that no row or tap enters a macro's halo
# Cells can only be legal on rows, so clear rows keep them out as well.
set halo [database_units $macro_halo]
proc in_halo {box} {
  global macros halo
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      return [$macro getName]
    }
  }
  return ""
}
set intruders 0
set narrow 0
foreach row [[block] getRows] {
  set macro [in_halo [$row getBBox]]
  if {$macro ne "" && [incr intruders] <= 3} { fail "row [$row getName] enters the halo of $macro" }
  if {[microns [[$row getBBox] dx]] < $min_channel} { incr narrow }
}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  set macro [in_halo [$inst getBBox]]
  if {$macro ne "" && [incr intruders] <= 3} { fail "tap [$inst getName] lies in the halo of $macro" }
}
if {$narrow} { fail "$narrow rows are narrower than $min_channel um" }
if {!$intruders && !$narrow} { pass "halos of $macro_halo um clear, no row under $min_channel um" }

# check the pin sides
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  return inside
}
set wrong 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob $name {
    in_* { set expected west }
    out_* { set expected east }
    reg_* - clk - ctl_clk - rst_n - ctl_rst_n { set expected north }
    scan_* { set expected south }
    default { set expected "" }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    incr wrong
    continue
  }
  set side [side_of $bterm]
  if {$side ne $expected} {
    fail "pin $name is on the $side edge, $expected expected"
    incr wrong
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  if {$layer ni {M4 M5}} {
    fail "pin $name is on $layer"
    incr wrong
  }
}
if {!$wrong} { pass "[llength [[block] getBTerms]] pins on their edges" }

# check that each macro's pins face the logic that uses them
foreach macro $macros {
  set xs {}
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    lappend pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach other [[$iterm getNet] getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro || [$inst getPlacementStatus] eq "NONE"} continue
      lappend xs [lindex [$inst getLocation] 0]
    }
  }
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_side [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x] < $centre ? "west" : "east"}]
  if {![llength $xs]} {
    fail "macro [$macro getName] has no placed logic"
    continue
  }
  set logic_side [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] < $centre ? "west" : "east"}]
  if {$pin_side ne $logic_side} {
    fail "macro [$macro getName] ([$macro getOrient]) has its pins $pin_side, its logic lies $logic_side"
  } else {
    pass "macro [$macro getName] ([$macro getOrient]) faces its logic to the $pin_side"
  }
}

# check the routing layers for signals and the supply layers
set top [lindex [split $routing_layers -] end]
if {[string range $top 1 end] > 7 || [string range [lindex [split $clock_routing_layers -] end] 1 end] > 7} {
  fail "signal routing reaches above M7 ($routing_layers, clocks $clock_routing_layers)"
}
set layer_failures $failures
set supply_layers {}
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING}} {
        dict set supply_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
foreach layer [dict keys $supply_layers] {
  if {$layer ni {M1 M2 M5 M6 M7 M8 M9}} { fail "supply straps on $layer" }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![dict exists $supply_layers $layer]} { fail "no supply straps on $layer" }
}
# A routed database is checked in the DEF written beside it, since the
# Tcl interface cannot walk a net's wire shapes.
set routed 0
foreach net [[block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} { set routed 1; break }
}
set def [file rootname $input].def
if {$routed && ![file exists $def]} {
  fail "routed database without a DEF beside it, so the signal layers are not checked"
} elseif {$routed} {
  set handle [open $def]
  set text [read $handle]
  close $handle
  set high [regexp -all -start [string first "\nNETS " $text] {(?:ROUTED|NEW) M(?:8|9)\M} $text]
  unset text
  if {$high} { fail "$high signal wire segments routed above M7 in $def" }
}
if {$failures == $layer_failures} { pass "signals on M1 to $top, supply straps on [lsort [dict keys $supply_layers]]" }

# check that the loop registers stay in their column regions
set outside 0
set held 0
foreach group [[block] getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} continue
  set boxes [$region getBoundaries]
  foreach inst [$group getInsts] {
    incr held
    set box [$inst getBBox]
    set inside 0
    foreach area $boxes {
      if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] && [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
        set inside 1
      }
    }
    if {!$inside && [$inst getPlacementStatus] ne "NONE" && [incr outside] <= 3} {
      fail "[$inst getName] lies outside its column [$group getName]"
    }
  }
}
if {!$held} { fail "no loop register is held in a column" }

# find the loop registers by their stage prefix alone
# The slice script's own name pattern would pass a register that it missed,
# so the registers are gathered here by a looser match and each must be a
# member of a column group. Hold buffers in a group are counted apart.
set loop_registers 0
set ungrouped 0
foreach inst [[block] getInsts] {
  if {![string match "*.${slice_prefix}s*" [$inst getName]]} continue
  if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} continue
  incr loop_registers
  if {[$inst getGroup] eq "NULL" && [incr ungrouped] <= 3} {
    fail "loop register [$inst getName] has no column"
  }
}
if {!$loop_registers} { fail "no register carries the loop prefix ${slice_prefix}s" }
if {$ungrouped > 3} { fail "[expr {$ungrouped - 3}] more loop registers have no column" }
set others [expr {$held - ($loop_registers - $ungrouped)}]
if {$held && !$outside && $loop_registers && !$ungrouped} {
  pass "$loop_registers loop registers and $others other cells in their columns"
}

# follow each scan chain from scan_in to scan_out
# A chain link may pass through buffers, inverters and the hold repair's
# delay cells, so each net is searched through them for the next SI pin
# or a scan_out port.
proc next_link {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach port [$net getBTerms] {
      if {[string match scan_out* [$port getName]]} { lappend found [$port getName] }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} { lappend found $inst }
      if {$pin eq "A" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      }
    }
  }
  return $found
}

set flops [lmap inst [[block] getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]} }]
set stitched [lmap inst $flops { expr {[[$inst findITerm SI] getNet] ne "NULL" ? $inst : [continue]} }]
if {![llength $stitched]} {
  puts "check: chains not stitched yet"
} else {
  set chains 0
  set lengths {}
  set covered 0
  set total [expr {$scan_chains_core + $scan_chains_control}]
  for {set index 0} {$index < $total} {incr index} {
    set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set last ""
    set clocks {}
    while {$length <= [llength $flops]} {
      set next [next_link $net]
      if {[llength $next] != 1} break
      set next [lindex $next 0]
      if {[string match scan_out* $next]} break
      incr length
      set last $next
      dict set clocks [clock_root [[$last findITerm CLK] getNet]] 1
      set net [[$last findITerm QN] getNet]
      if {$net eq "NULL"} break
    }
    set expected [expr {$index < $scan_chains_core ? "clk" : "ctl_clk"}]
    if {$next ne "scan_out\[$index\]"} {
      fail "chain $index does not reach scan_out\[$index\] after $length flops"
      continue
    }
    if {[dict keys $clocks] ne $expected} {
      fail "chain $index is clocked by [dict keys $clocks], $expected expected"
    }
    if {[string match $sync_first_stage [$last getName]]} {
      fail "chain $index ends on the synchronizer stage [$last getName]"
    }
    incr chains
    incr covered $length
    lappend lengths $length
  }
  if {$covered != [llength $flops]} {
    fail "chains hold $covered of [llength $flops] scan flops"
  }
  if {[llength $lengths] == $total} {
    set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
    if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
      fail "core chains are unbalanced: $core_lengths"
    }
    pass "$chains chains of $lengths flops"
  }
}

if {$failures} {
  puts "check: $failures failures"
  exit 1
}
puts "check: floorplan and scan targets met"
