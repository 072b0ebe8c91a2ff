# Global placement

source flow/open.tcl
open_stage 2_3_pdn.odb

read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $routing_layers -clock $clock_routing_layers

# pin the loop registers on their strip rows
# Placed free, a third of lane 1's loop logic went into lane 2's band
# (run 12), away from the registers that the columns then held in lane 1.
# Fixed in their columns, the registers draw their logic into their band.
set slice_regions 0
source flow/slice_columns.tcl
foreach inst $slice_registers { $inst setPlacementStatus FIRM }

# place for timing and routability
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
foreach inst $slice_registers { $inst setPlacementStatus PLACED }
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

save_stage 3_1_global.odb
