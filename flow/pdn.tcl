# Power grid

source flow/open.tcl
open_stage 2_2_scan.odb

# connect every supply pin, macros included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the rails and the M8/M9 mesh
# M8 straps sit midway between two rails, VDD and VSS half a pitch apart.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset [expr {$row_height / 2 - $m8_width / 2}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns $rail_stack_columns
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# join the macros' M4 supply pins to the M9 straps above them
define_pdn_grid -macro -name macros -cells $macro_cells -voltage_domains CORE -halo 0
add_pdn_connect -grid macros -layers {M4 M9}

pdngen

# check that every register file lies under a VDD and a VSS strap joined to it
foreach inst [[block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set straps 0
    set vias 0
    foreach swire [[[block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
        if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
        if {[$shape isVia]} {
          incr vias
        } elseif {[[$shape getTechLayer] getName] eq "M9"} {
          incr straps
        }
      }
    }
    if {!$straps || !$vias} { error "grid: [$inst getName] has no $net strap joined to it on M9" }
  }
}
puts "grid: every register file lies under a VDD and a VSS strap"

save_stage 2_3_pdn.odb
