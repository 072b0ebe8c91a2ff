# Slice placement of the search loops

source flow/open.tcl
set slice_input [expr {[info exists ::env(SLICE_INPUT)] ? $::env(SLICE_INPUT) : "3_1_global.odb"}]
open_stage $slice_input

# hold the loop registers in their column strips
# Global placement has already placed them on the same rows, so they stay.
set slice_regions 1
source flow/slice_columns.tcl

# stop on registers that global placement left elsewhere
# The logic was placed round the registers' rows, so a register that moves
# now would leave it behind. A database from another source is only
# reported.
puts "slice: $slice_moved loop registers moved to their rows"
if {$slice_moved && ![info exists ::env(SLICE_INPUT)]} {
  error "slice: $slice_moved loop registers were not on their rows after global placement"
}

save_stage 3_2_slice.odb
