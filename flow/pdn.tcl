# Power grid

source flow/open.tcl
open_stage 2_2_scan.odb

# connect every supply pin, macros included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# build the rails and the mesh
# Rails join M5 through stacks that cross only M3 and M4, where the cells'
# pins are reached. M8 and M9 spread the current from the bumps.
proc alternating_stripes {layer width pitch offset} {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
    -pitch $pitch -offset $offset
}
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
alternating_stripes M5 $m5_width $m5_pitch [expr {$m5_pitch / 4}]
alternating_stripes M6 $m6_width $m6_pitch [expr {$m6_pitch / 4}]
alternating_stripes M7 $m7_width $m7_pitch [expr {$m7_pitch / 4}]
alternating_stripes M8 $m8_width $m8_pitch [expr {$m8_pitch / 4}]
alternating_stripes M9 $m9_width $m9_pitch [expr {$m9_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $m7_m8_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# strap the macros on M5 and join their M4 supply pins
# A single M5 strap of each net over a register file dropped 3.1% on VDD
# and 4.0% on VSS at its window buffer (run 10). Straps every 2.16 um, four
# of each net across a file, brought that to 1.6%.
define_pdn_grid -macro -name macros -cells $macro_cells -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width $m5_width -spacing [expr {$macro_m5_pitch / 2 - $m5_width}] \
  -pitch $macro_m5_pitch -offset [expr {$macro_m5_pitch / 4}]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# check that every register file has both supplies joined from M5 and M9
foreach inst [[block] getInsts] {
  if {![string match fakeregfile_* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set count(M5) 0
    set count(M9) 0
    set count(pin_vias) 0
    foreach swire [[[block] findNet $net] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]} continue
        if {[$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M4"} { incr count(pin_vias) }
        } elseif {[set layer [[$shape getTechLayer] getName]] in {M5 M9}} {
          incr count($layer)
        }
      }
    }
    if {!$count(M5) || !$count(M9) || !$count(pin_vias)} {
      error "grid: [$inst getName] lacks a $net strap on M5 or M9 or its M4 pin vias"
    }
  }
}
puts "grid: every register file has VDD and VSS straps on M5 and M9 and its pins joined"

save_stage 2_3_pdn.odb
