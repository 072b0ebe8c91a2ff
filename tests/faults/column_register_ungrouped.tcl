# deliberate test bug: one loop register taken out of its column group
#
# Writes a copy of a placed database in which the first loop register has no
# group, so scripts/check_floorplan.tcl must fail on the copy. Never write
# the copy over a flow stage of a real build. Sign-off writes it over the
# final database in its own copy of the project.

read_db $::env(FAULT_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  set group [$inst getGroup]
  if {$group eq "NULL" || ![string match "*.loop_s*" [$inst getName]]} continue
  $group removeInst $inst
  puts "fault: [$inst getName] taken out of [$group getName]"
  break
}
if {![info exists group] || $group eq "NULL"} { error "fault: no loop register in a group" }
write_db $::env(FAULT_COPY)
puts "fault: wrote $::env(FAULT_COPY)"
