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
    exec klayout -zz -rd design_name=$design -rd in_def=$out_dir/6_final.def \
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
