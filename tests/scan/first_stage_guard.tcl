# Chain-end guard of the scan stitch

source flow/open.tcl
set input [expr {[info exists ::env(GUARD_INPUT)] ? $::env(GUARD_INPUT) : "$out_dir/3_3_stitch.odb"}]
read_db $input
puts "guard: reading $input"

# take the pattern under test, the flow's unless one is given
if {[info exists ::env(GUARD_PATTERN)]} { set sync_first_stage $::env(GUARD_PATTERN) }
puts "guard: pattern $sync_first_stage"

# find the first stages by their register names
set stages {}
set others {}
foreach inst [[block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[regexp {first_stage_reg} [$inst getName]]} {
    lappend stages $inst
  } elseif {[llength $others] < 8} {
    lappend others $inst
  }
}
if {![llength $stages]} {
  puts "FAIL no synchronizer first stage among the scan flops"
  exit 1
}

# end a chain on each first stage in turn and let the guard reorder it
set failures 0
foreach stage [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $stages] {
  set chain [concat $others [list $stage]]
  set fixed [lindex [first_stages_off_ends [list $chain]] 0]
  set last [lindex $fixed end]
  if {[regexp {first_stage_reg} [$last getName]]} {
    puts "FAIL the guard leaves a chain ending on the synchronizer stage [$last getName]"
    incr failures
  } elseif {[lsort $fixed] ne [lsort $chain]} {
    puts "FAIL the guard changed the flops of the chain ending on [$stage getName]"
    incr failures
  } else {
    puts "pass the guard moved [$stage getName] off the chain end"
  }
}
puts "guard: [expr {[llength $stages] - $failures}] passed, $failures failed"
if {$failures} { exit 1 }
