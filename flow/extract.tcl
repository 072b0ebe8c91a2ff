# Parasitics of the routed database

source flow/open.tcl
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
read_db $out_dir/5_2_route.odb
puts "stage: read 5_2_route.odb"

# extract in a session of its own
# Extraction drops the router's patches from the database in memory, so
# the ECO stage reads the routed database afresh with this file.
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/5_3_eco_input.spef
puts "stage: wrote 5_3_eco_input.spef"
