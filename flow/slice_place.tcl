# Slice placement of the search loops

source flow/open.tcl
set slice_input [expr {[info exists ::env(SLICE_INPUT)] ? $::env(SLICE_INPUT) : "3_1_global.odb"}]
open_stage $slice_input

# hold the loop registers in their column strips
# Global placement has already placed them on the same rows, so they stay.
set slice_regions 1
source flow/slice_columns.tcl

save_stage 3_2_slice.odb
