# Slice placement inputs

source flow/open.tcl
set input $::env(SLICE_DB)
read_db $input
puts "slice: checking $input"

# state the settings that shape the columns
puts [format "slice: %d columns a lane, stages %s from top to bottom, strips %.3f um wide and at most %.0f%% full" \
  $slice_columns [join $slice_stage_order ,] $slice_strip [expr {100 * $slice_max_register_density}]]

# read the lane edges and loop regions that the floorplan recorded
set edges [floorplan_value lane_edges]
set regions [floorplan_value loop_regions]
set lanes [expr {[llength $edges] - 1}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  lassign [lindex $regions $lane] x1 y1 x2 y2
  puts [format "slice: lane %d loop region x %.3f to %.3f um, y %.3f to %.3f um" $lane $x1 $x2 $y1 $y2]
}

# refuse a database that has its regions already
# Slice placement creates every region by name, so a second run on its own
# output stops half way.
set existing [llength [[block] getRegions]]
if {$existing} {
  error "slice: $input already holds $existing regions, so it comes from after slice placement"
}

# count the placed loop registers of each lane
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![string match "*.${slice_prefix}s*_reg" $name]} continue
  set lane [lane_of $name]
  if {$lane eq ""} continue
  incr found($lane)
  if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} { incr unplaced($lane) }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {![info exists found($lane)]} { error "slice: lane $lane has no ${slice_prefix} registers" }
  if {[info exists unplaced($lane)]} { error "slice: lane $lane has $unplaced($lane) loop registers not placed" }
  puts "slice: lane $lane has $found($lane) placed loop registers"
}
puts "slice: inputs ready"
