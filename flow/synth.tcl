# Synthesis

source flow/settings.tcl
yosys -import

set lib_out $out_dir/lib
file mkdir $lib_out

# unpack the slow-corner Liberty for ABC
set liberty_files {}
foreach packed [cell_libs $synth_flavours SS] {
  set name [file rootname [file tail $packed]]
  if {[file extension $packed] ne ".gz"} { set name [file tail $packed] }
  set unpacked $lib_out/$name
  if {![file exists $unpacked]} {
    if {[file extension $packed] eq ".gz"} {
      exec gzip -dc $packed > $unpacked
    } else {
      file copy $packed $unpacked
    }
  }
  lappend liberty_files $unpacked
}
set flop_liberty [lsearch -inline -all $liberty_files *SEQ_LVT*]

# read cells and macros as black boxes
foreach file [concat $liberty_files $macro_libs] {
  read_liberty -lib $file
}

# read the RTL
set rtl_files [lsearch -all -inline -not $::env(RTL_FILES) rtl/models/*]
# The define selects the lane count. Setting the parameter by hierarchy as
# well elaborates exactly as before the define, which keeps the netlists.
read_verilog -defer -sv -DSASSUOLO_SD_LANES=$lanes {*}$rtl_files
hierarchy -check -top $design -chparam LANES $lanes

# elaborate and flatten
synth -top $design -flatten -booth -extra-map +/choices/kogge-stone.v -run :fine

# map to gates
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast

# name each flop after the register it holds
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# map flops to plain flops with scan twins
set dont_use_args {}
foreach pattern $dont_use { lappend dont_use_args -dont_use $pattern }
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt -fast

# map logic for delay
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load $abc_load_ff"
close $file
set liberty_args {}
foreach file $liberty_files { lappend liberty_args -liberty $file }
abc -D $clock_period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt -fast

# tie constants and buffer feedthroughs
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

write_verilog -noexpr -noattr -nohex -nodec $out_dir/1_synth.v

# count cells and area from the netlist
set area_of {}
foreach file [concat $liberty_files $macro_libs] {
  set text [read [set handle [open $file]]]
  close $handle
  foreach {- cell area} [regexp -all -inline {cell\s*\(\s*"?(\w+)"?\s*\)\s*\{[^\}]*?area\s*:\s*([0-9.]+)} $text] {
    dict set area_of $cell $area
  }
}
set count_of {}
set handle [open $out_dir/1_synth.v]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s+(\w+)\s+\S+\s+\($} $line - type] && [dict exists $area_of $type]} {
    dict incr count_of $type
  }
}
close $handle
set cells 0
set area 0.0
set macros 0
set macro_area 0.0
set flops 0
foreach {type count} $count_of {
  set part [expr {$count * [dict get $area_of $type]}]
  if {$type in $macro_cells} {
    incr macros $count
    set macro_area [expr {$macro_area + $part}]
  } else {
    incr cells $count
    set area [expr {$area + $part}]
    if {[string match DFF* $type]} { incr flops $count }
  }
}
set report [open $out_dir/1_synth.stat w]
puts $report [format "lanes %d" $lanes]
puts $report [format "cells %d" $cells]
puts $report [format "flops %d" $flops]
puts $report [format "cell_area_um2 %.1f" $area]
puts $report [format "macros %d" $macros]
puts $report [format "macro_liberty_area_um2 %.1f" $macro_area]
foreach type [lsort [dict keys $count_of]] {
  puts $report [format "cell %s %d" $type [dict get $count_of $type]]
}
close $report
puts [format "synthesis: %d lanes, %d cells (%d flops), %.1f um2" $lanes $cells $flops $area]
