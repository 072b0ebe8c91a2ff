# Extraction of the ECO's routed database, in a session of its own
#
# The ECO stage writes eco_routed.odb and reads back the parasitics that
# this writes (eco_routed_SS.spef, eco_routed_FF.spef). Extraction takes the
# router's patch rectangles out of the wires in the session that runs it
# (507 of 507 on a small routed block), so it never runs in the stage's own
# session before the stage has written its final database.

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
read_db $out_dir/eco_routed.odb
puts "eco extract: read eco_routed.odb"
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
# The kit has one set of extraction rules, so both corners read the same.
foreach corner {SS FF} {
  write_spef $out_dir/eco_routed_$corner.spef
}
puts "eco extract: wrote eco_routed_SS.spef and eco_routed_FF.spef"
