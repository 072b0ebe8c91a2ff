# deliberate test bug: a synchronizer first stage moved to a chain end
#
# Writes a copy of a stitched database in which the first synchronizer
# first stage found is taken out of its chain and put at the end of it,
# so scripts/check_floorplan.tcl must fail on the copy. Never write the
# copy over a stage of a real build.

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# find a first stage with a scan link on each side
set moved ""
foreach inst [$block getInsts] {
  if {![string match *first_stage* [$inst getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set successor ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set successor $iterm }
  }
  if {$successor ne ""} { set moved $inst; break }
}
if {$moved eq ""} { error "fault: no first stage inside a chain" }

# take it out of its chain
set before [[$moved findITerm SI] getNet]
$successor disconnect
$successor connect $before

# walk to the flop that drives the chain's scan_out buffer
set inst [$successor getInst]
while {1} {
  set next ""
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
  }
  if {$next eq ""} break
  set inst $next
}
set last_net [[$inst findITerm QN] getNet]
set tail ""
foreach iterm [$last_net getITerms] {
  if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} { set tail $iterm }
}
if {$tail eq ""} { error "fault: no scan_out buffer after [$inst getName]" }

# hang it at the end
[$moved findITerm SI] disconnect
[$moved findITerm SI] connect $last_net
$tail disconnect
$tail connect [[$moved findITerm QN] getNet]
puts "fault: [$moved getName] moved after [$inst getName] to the end of its chain"
write_db $::env(FAULT_COPY)
puts "fault: wrote $::env(FAULT_COPY)"
