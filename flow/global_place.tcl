# Global placement

source flow/open.tcl
open_stage 2_3_pdn.odb

read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_1_global.odb
