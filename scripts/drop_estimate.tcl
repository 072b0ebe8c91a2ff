# Static drop estimate at the floorplan

# The grid database has no placed cells yet, so the logic's power is spread
# evenly over the rows and each macro draws its own power where it stands.
# The solver and its resistances are those of sign-off's drop check, so the
# figure can be set beside the routed block's.
source flow/settings.tcl
proc fail {message} {
  puts "drop: FAIL $message"
  exit 1
}
set input [expr {[info exists ::env(DROP_INPUT)] ? $::env(DROP_INPUT) : "$out_dir/2_3_pdn.odb"}]
if {![file exists $input]} { fail "no grid database $input" }
read_db $input
puts "drop: reading $input"

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# count the lanes by their window buffers
set lane_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { incr lane_count }
}
puts "drop: $lane_count lanes"

# Power at TT on the workload, from run 23's sign-off. A macro counts its
# typical Liberty power and the specification's allowance (1.8 mW for a
# register file, 0.6 mW for the table), as sign-off's drop check adds them.
# Four-lane logic power is run 23's 14.88 mW scaled by 1.36 (estimate).
set macro_mw {fakeregfile_64x64 6.24 fakeregfile_128x64 6.23 fakeram7_64x256 2.88}
set logic_mw_by_lanes {3 14.88 4 20.24}
if {[info exists ::env(DROP_LOGIC_MW)]} {
  set logic_mw $::env(DROP_LOGIC_MW)
} elseif {[dict exists $logic_mw_by_lanes $lane_count]} {
  set logic_mw [dict get $logic_mw_by_lanes $lane_count]
} else {
  fail "no power estimate for $lane_count lanes"
}

set sources_file [expr {$lane_count == 3 ? "signoff/power_sources.toml" : "signoff/power_sources_${lane_count}lane.toml"}]
if {[info exists ::env(DROP_SOURCES)]} { set sources_file $::env(DROP_SOURCES) }
if {![file exists $sources_file]} { fail "no feed points $sources_file" }

# read the feed points of each rail
set handle [open $sources_file]
set net_name ""
while {[gets $handle line] >= 0} {
  if {[regexp {^sources\.(\w+) = \[} $line - net_name]} continue
  if {$line eq "\]"} { set net_name "" }
  if {$net_name ne "" && [regexp {"M9", ([-0-9.]+), ([-0-9.]+)} $line - x y]} { lappend sources($net_name) [list $x $y] }
}
close $handle
foreach net {VDD VSS} {
  if {![info exists sources($net)]} { fail "$sources_file has no $net points" }
  puts "drop: [llength $sources($net)] $net feed points from $sources_file"
}

# set the resistances that sign-off uses
# Sign-off turns the platform's per-length figures into ohms per square at
# each layer's default width, and gives a layer or cut without a figure the
# one below it, which puts M7's 0.401 ohm on M8 and M9.
set handle [open $platform_dir/setRC.tcl]
set rc_text [read $handle]
close $handle
set last_layer 0.0
set last_cut 0.0
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {[$layer getType] eq "ROUTING"} {
    if {[regexp "set_layer_rc -layer $name -resistance (\\S+)" $rc_text - per_um]} {
      set last_layer [expr {$per_um * 1000.0 * [$layer getWidth] / $units}]
    }
    $layer setResistance $last_layer
  } elseif {[$layer getType] eq "CUT"} {
    if {[regexp "set_layer_rc -via $name -resistance (\\S+)" $rc_text - per_cut]} {
      set last_cut [expr {$per_cut * 1000.0}]
    }
    $layer setResistance $last_cut
  }
}
puts "drop: M1 [format %.3f [[$tech findLayer M1] getResistance]], M9 [format %.3f [[$tech findLayer M9] getResistance]] ohm per square"

# spread the logic over the rows
set rows {}
set row_sites 0
foreach row [$block getRows] {
  lappend rows $row
  incr row_sites [$row getSiteCount]
}
set cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" && [[$inst getMaster] getType] in {CORE CORE_TIELOW CORE_TIEHIGH}} {
    lappend cells $inst
  }
}
if {![llength $cells]} { fail "$input has no unplaced cells to spread" }
set step [expr {double($row_sites) / [llength $cells]}]
set cell_watts [expr {$logic_mw * 1e-3 / [llength $cells]}]
set row_index 0
set row [lindex $rows 0]
set row_start 0
set position 0
foreach inst $cells {
  set site [expr {int($position * $step)}]
  while {$site >= $row_start + [$row getSiteCount]} {
    incr row_start [$row getSiteCount]
    set row [lindex $rows [incr row_index]]
  }
  lassign [$row getOrigin] x y
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x + ($site - $row_start) * [$row getSpacing]}] $y
  $inst setPlacementStatus PLACED
  incr position
}
puts "drop: [llength $cells] cells over $row_sites sites, [format %.2f $logic_mw] mW (estimate)"

# set the power of every cell and macro
set supply_volts 0.7
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} { set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts }
  if {[$net getSigType] eq "GROUND"} { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
}
set total_mw $logic_mw
foreach inst $cells { psm::set_inst_power $inst [sta::cmd_scene] $cell_watts }
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} continue
  psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $macro_mw $master] * 1e-3}]
  set total_mw [expr {$total_mw + [dict get $macro_mw $master]}]
}
puts "drop: [format %.2f $total_mw] mW in all (estimate)"

# feed each rail at its points and solve
# The solver feeds a net over all of its pins, so the pins become plain
# wires and a new pin holds the feed points, as in sign-off.
set results {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} { set port [odb::dbBTerm_create $net drop_source] }
  set pin [odb::dbBPin_create $port]
  set half [expr {round($m9_width / 2 * $units)}]
  foreach point $sources($net_name) {
    lassign $point x y
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    odb::dbBox_create $pin [$tech findLayer M9] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM

  set voltage_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] drop_[pid]_$net_name.csv]
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  set worst 0.0
  set worst_at ""
  set handle [open $voltage_file]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance - - x y volts
    set drop [expr {$net_name eq "VDD" ? $supply_volts - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set worst_at "$instance ($x, $y)"
    }
  }
  close $handle
  file delete $voltage_file
  set percent [expr {$worst / $supply_volts * 100}]
  lappend results $net_name $percent
  puts "drop: $net_name [format %.2f $percent]% ([format %.1f [expr {$worst * 1000}]] mV) at $worst_at (estimate)"
}
puts "drop: RESULT [join [lmap {net pct} $results { format "%s %.3f" $net $pct }] { }]"
