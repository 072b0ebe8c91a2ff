# Hand-off views

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "layout"}]
set view_dir $out_dir/views
file mkdir $view_dir

# read one corner, or the slow one for the layout and the constraints
# Each timing view is written in a session with its corner alone, since a
# session with several corners gives every view the slow clock-to-output.
set corner [expr {$view in {SS FF} ? $view : "SS"}]
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [cell_libs $repair_flavours $corner] $macro_libs] {
  read_liberty $lib
}
read_db $out_dir/6_final.odb
puts "stage: read 6_final.odb for the $view view"

# Lengthen short wire ends
# Give a zero extension on an end segment shorter than half the wire width
# the length that reaches as far as the database's metal, since KLayout's DEF
# reader joins such a wire into one path and drops the half width drawn past
# its inner point.
proc lengthen_short_ends {in_path out_path} {
  # map half widths and vias
  set tech [[ord::get_db] getTech]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set half [$layer getName] [expr {[$layer getWidth] / 2}] }
  }
  foreach via [concat [$tech getVias] [[block] getVias]] {
    dict set via_layers [$via getName] [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }

  # copy the DEF net by net
  set in [open $in_path]
  set out [open $out_path w]
  set in_nets 0
  set lines {}
  set lengthened 0
  while {[gets $in line] >= 0} {
    if {!$in_nets || [string match "END NETS*" $line]} {
      set in_nets [string match "NETS *" $line]
      puts $out $line
      continue
    }
    lappend lines $line
    if {![regexp {;\s*$} $line]} continue
    if {[regexp {\( \S+ \S+ 0 \)} [join $lines]]} {
      incr lengthened [lengthen_net_ends lines $half $via_layers]
    }
    puts $out [join $lines \n]
    set lines {}
  }
  close $in
  close $out
  return $lengthened
}

proc lengthen_net_ends {lines_name half via_layers} {
  upvar $lines_name lines
  set rows [lmap line $lines { regexp -all -inline {\S+} $line }]
  set layer ""
  set run {}
  set lengthened 0
  for {set row 0} {$row < [llength $rows]} {incr row} {
    set tokens [lindex $rows $row]
    for {set column 0} {$column < [llength $tokens]} {incr column} {
      set token [lindex $tokens $column]

      # collect the run's points
      if {$token eq "(" && [lindex $tokens $column-1] ne "RECT"} {
        set close [lsearch -start $column $tokens ")"]
        lassign [lrange $tokens $column+1 $close-1] x y extension
        if {$x ne "*"} { set point_x $x }
        if {$y ne "*"} { set point_y $y }
        set point [list $point_x $point_y $extension $row [expr {$column + 3}]]
        if {[llength $run] && [lrange [lindex $run end] 0 1] eq [list $point_x $point_y]} {
          if {$extension ne ""} { lset run end $point }
        } else {
          lappend run $point
        }
        set column $close
        continue
      }
      if {!($token in {; + ROUTED NEW FIXED COVER} || [dict exists $via_layers $token])} continue

      # lengthen the run's ends
      if {$layer ne "" && [llength $run] > 2} {
        foreach {end next} {0 1 end end-1} {
          lassign [lindex $run $end] end_x end_y end_extension end_row end_column
          lassign [lindex $run $next] next_x next_y next_extension
          if {$end_extension ne "0"} continue
          set reach [expr {$next_extension eq "" ? [dict get $half $layer] : $next_extension}]
          set extension [expr {$reach - abs($end_x - $next_x) - abs($end_y - $next_y)}]
          if {$extension <= 0} continue
          lset rows $end_row $end_column $extension
          regexp {^\s*} [lindex $lines $end_row] indent
          lset lines $end_row "$indent[join [lindex $rows $end_row]]"
          incr lengthened
        }
      }

      # start the next run
      set run {}
      if {$token in {ROUTED NEW FIXED COVER}} {
        set layer [lindex $tokens [incr column]]
      } elseif {[dict exists $via_layers $token]} {
        set layer [lsearch -inline -not [dict get $via_layers $token] $layer]
        set run [list [list $point_x $point_y "" -1 -1]]
      } else {
        set layer ""
      }
    }
  }
  return $lengthened
}

switch $view {
  layout {
    # stream the GDS with KLayout
    # The macros have no layout of their own and stay as empty instances,
    # which the merge accepts only for the names in GDS_ALLOW_EMPTY.
    set lefs [concat [list $tech_lef] [cell_lefs $repair_flavours] $macro_lefs]
    set handle [open $platform_dir/KLayout/asap7.lyt]
    set technology [read $handle]
    close $handle
    set entries [join [lmap lef $lefs { format "<lef-files>%s</lef-files>" [file normalize $lef] }] ""]
    regsub {<lef-files>.*?</lef-files>} $technology $entries technology
    set handle [open $out_dir/klayout.lyt w]
    puts -nonewline $handle $technology
    close $handle
    set cell_gds [lmap flavour $repair_flavours { string cat $platform_dir/gds/asap7sc7p5t_28_${flavour}_220121a.gds }]
    set ::env(GDS_ALLOW_EMPTY) {fake(regfile|ram7)_.*}
    # lengthen the short wire ends
    set lengthened [lengthen_short_ends $out_dir/6_final.def $out_dir/6_final_stream.def]
    puts "stage: lengthened $lengthened short wire ends"
    exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/6_final_stream.def \
      -rd in_files=[join $cell_gds " "] -rd seal_file= -rd layer_map= \
      -rd out_file=$out_dir/6_final.gds -rd tech_file=$out_dir/klayout.lyt \
      -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
    file copy -force $out_dir/6_final.gds $view_dir/$design.gds
    puts "stage: wrote $design.gds"

    # write the abstract and the netlist
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
    puts "stage: wrote $design.lef"
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $view_dir/$design.v
    puts "stage: wrote $design.v"
  }

  SS - FF {
    # drop the driving cells from the constraints
    # write_timing_model would count the clock port's driver into every arc.
    set handle [open constraints/func.sdc]
    set lines [lsearch -all -inline -not [split [read $handle] \n] "set_driving_cell *"]
    close $handle
    set handle [open $view_dir/func_undriven.sdc w]
    puts $handle [join $lines \n]
    close $handle

    read_spef $out_dir/6_final_$view.spef
    set ::clock_tree_built 1
    read_sdc $view_dir/func_undriven.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_$view -cell_name $design $view_dir/${design}_$view.lib
    puts "stage: wrote ${design}_$view.lib"
    file copy -force $out_dir/6_final_$view.spef $view_dir/${design}_$view.spef
    puts "stage: wrote ${design}_$view.spef"
  }

  func - shift {
    # write the constraints of one mode as the tree resolves them
    read_spef $out_dir/6_final_SS.spef
    set ::clock_tree_built 1
    read_sdc constraints/$view.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $view_dir/${design}_$view.sdc
    puts "stage: wrote ${design}_$view.sdc"
  }

  default { error "views: unknown view $view" }
}
