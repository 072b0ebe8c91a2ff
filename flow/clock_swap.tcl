# Clock driver swaps of the finish stage
# flow/finish.tcl lists the clock drivers that it swapped to a faster
# flavour on the final wires. The swaps keep every pin and wire, so they
# are applied here to the saved 6_final.odb, which holds the router's
# patches that extraction drops from the finish session's database.

source flow/open.tcl
set swaps_file $out_dir/6_final_clock_swaps.txt
if {![file exists $swaps_file]} { error "clock swap: no $swaps_file from the finish stage" }
set handle [open $swaps_file]
set swaps [split [string trim [read $handle]] \n]
close $handle
if {![llength $swaps]} {
  puts "clock swap: no clock driver to swap, 6_final.odb stays as written"
  exit
}

read_db $out_dir/6_final.odb
puts "stage: read 6_final.odb"
foreach swap $swaps {
  lassign $swap name master_name
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} { error "clock swap: no instance $name" }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} { error "clock swap: no master $master_name" }
  set old [[$inst getMaster] getName]
  $inst swapMaster $master
  puts "clock swap: $name from $old to $master_name"
}
save_stage 6_final.odb
write_def $out_dir/6_final.def
puts "stage: wrote 6_final.def"
