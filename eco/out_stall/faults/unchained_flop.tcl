# deliberate test bug: one new register of the ECO left out of its chain
#
# Writes a copy of the ECO's final database in which the scan register that
# followed u_cdc.stall_level_reg takes its scan input from the register
# before it instead, so the chain skips the new register and the scan
# shift simulation must fail on the copy. Never write the copy over a flow
# stage of a real build. Sign-off writes it over the final database in its
# own copy of the project.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set flop [$block findInst u_cdc.stall_level_reg]
if {$flop eq "NULL"} { error "fault: no u_cdc.stall_level_reg in $::env(FAULT_INPUT)" }
set before [[$flop findITerm SI] getNet]

# follow the scan output through buffers and delay cells to the next scan input
set queue [list [[$flop findITerm QN] getNet]]
set next ""
while {[llength $queue] && $next eq ""} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      set next $iterm
      break
    }
    if {[regexp {^(BUF|HB)} $master]} { lappend queue [[$inst findITerm Y] getNet] }
  }
}
if {$next eq ""} { error "fault: no scan input follows u_cdc.stall_level_reg" }

# link the next register past the new one
$next disconnect
$next connect $before
puts "fault: [[$next getInst] getName] now takes its scan input from [$before getName], past u_cdc.stall_level_reg"
write_db $::env(FAULT_COPY)
puts "fault: wrote $::env(FAULT_COPY)"
