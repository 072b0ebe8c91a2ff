# Stage setup

source flow/settings.tcl
set_thread_count $thread_count
suppress_message PPL 70
file mkdir $out_dir

proc read_liberty_views {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach lib [concat [cell_libs $::repair_flavours SS] $::macro_libs] {
    read_liberty $lib
  }
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [concat [cell_lefs $::repair_flavours] $::macro_lefs] {
    read_lef $lef
  }
}

proc open_stage {name} {
  read_liberty_views
  read_db $::out_dir/$name
  puts "stage: read $name"
}

proc save_stage {name} {
  write_db $::out_dir/$name
  puts "stage: wrote $name"
}

proc block {} {
  return [[[ord::get_db] getChip] getBlock]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc lane_of {name} {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name - lane]} { return $lane }
  return ""
}

proc floorplan_value {key} {
  set property [odb::dbStringProperty_find [block] $key]
  if {$property eq "NULL"} { error "floorplan: no $key recorded in the database" }
  return [$property getValue]
}

# move a synchronizer's first stage off the end of each chain
# Its output can be metastable after a capture, so it must not reach
# scan_out. The flop swapped in keeps the chain's length.
proc first_stages_off_ends {chains} {
  set fixed {}
  foreach chain $chains {
    set end [expr {[llength $chain] - 1}]
    if {[string match $::sync_first_stage [[lindex $chain $end] getName]]} {
      for {set index [expr {$end - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage [[lindex $chain $index] getName]]} break
      }
      if {$index < 0} { error "scan: a chain holds only synchronizer first stages" }
      set swap [lindex $chain $index]
      lset chain $index [lindex $chain $end]
      lset chain $end $swap
    }
    lappend fixed $chain
  }
  return $fixed
}

# trace a clock net back through gates and buffers to its port
proc clock_root {net} {
  global root_of
  set start $net
  while {![info exists root_of($net)]} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set root_of($net) [[lindex $ports 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { set root_of($net) ""; break }
    set inst [$driver getInst]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { set root_of($net) ""; break }
    set net [$input getNet]
  }
  set root_of($start) $root_of($net)
  return $root_of($start)
}

# note the master of every cell
proc master_snapshot {} {
  set masters {}
  foreach inst [[block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# legalize, moving only cells that are new or resized since a snapshot
# Every other cell is locked, so the placement and wires around it hold.
proc legalize_changed {snapshot} {
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![dict exists $snapshot $name] || [dict get $snapshot $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "legalize: [llength $locked] unchanged cells locked"
}
