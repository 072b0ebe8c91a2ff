# Scan flop swap

source flow/open.tcl
open_stage 2_1_floorplan.odb

set db [ord::get_db]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan: no scan_en net" }

# swap every flop for its scan twin under the same name
# SDFH has only QN, like DFFHQN, so the functional pins carry over. SI stays
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  set twin ""
  foreach {plain scan} $scan_twins {
    if {[string match ${plain}_* $master]} { set twin [string map [list $plain $scan] $master] }
  }
  if {$twin eq ""} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# check that no plain flop is left
set plain [lmap inst [[block] getInsts] {
  expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} { error "scan: [llength $plain] flops without a scan twin, such as [lindex $plain 0]" }
puts "scan: swapped $swapped flops"

save_stage 2_2_scan.odb
