# Flow settings by stage

# design
set design sassuolo_sd
# The lane count comes from make, which reads the design description's
# define, and otherwise from the RTL's default.
regexp {`define\s+SASSUOLO_SD_LANES\s+(\d+)} [read [set handle [open rtl/$design.v]]] - lanes
close $handle
if {[info exists ::env(LANES)]} { set lanes $::env(LANES) }
set out_dir [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/$design"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set thread_count 8

# libraries
# LVT comes first so that flops and clock buffers are LVT. SLVT is loaded for
# repair only, since the specification caps it at a quarter of the cells.
set synth_flavours {L R}
set repair_flavours {L R SL}
set macro_cells {fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256}
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

proc cell_libs {flavours corner} {
  set files {}
  foreach flavour $flavours {
    set vt [dict get {L LVT R RVT SL SLVT} $flavour]
    # take the oldest release of a group, as the platform and sign-off do
    foreach group {INVBUF SIMPLE AO OA} {
      lappend files [lindex [lsort [glob $::lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
    }
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return [lsort -unique $files]
}

proc cell_lefs {flavours} {
  set files {}
  foreach flavour $flavours {
    lappend files $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  return $files
}

set macro_libs [lmap cell $macro_cells { string cat $lib_dir/$cell.lib }]
set macro_lefs [lmap cell $macro_cells { string cat $platform_dir/lef/$cell.lef }]

# synthesis
set clock_period_ps 1250
# Weak cells (xp and x1p drives) are kept out for slew at 800 MHz, and
# DFFHQx4 because it has no scan twin. Scan flops come from the swap and
# ICGs from the RTL, never from mapping.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*}
set abc_driver BUFx2_ASAP7_75t_L
# ABC's output load is four BUFx2 inputs (0.97 fF each).
set abc_load_ff 3.9

# floorplan
# Each configuration's core was sized at 56% starting utilization and
# 1.2:1 from its netlist with scan, then frozen, by lane count.
set core_utilization 0.56
set aspect_ratio 1.2
set frozen_cores {3 {172.854 143.910} 4 {194.778 162.270}}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Five rows around the core leave room for the pins' escape on M4 and M5.
set core_margin [expr {5 * $row_height}]
# A halo of eight rows holds the first hold buffers in front of a macro's
# M4 pins and keeps the endcaps clear of the macro obstruction.
set macro_halo [expr {8 * $row_height}]
# Rows narrower than this between macros get no tap cell, so they are cut.
set min_channel 14.0
set tap_cell TAPCELL_ASAP7_75t_L
# Taps in a checkerboard 25 um apart keep every cell within the kit's 30 um.
set tap_distance 25
# Taps, repair and the clock tree add about ten points. Above 70% at
# placement the routing is not expected to close.
set max_utilization 0.70

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# power grid
# Rails on M1 and M2 join thin M5 straps through stacks that cross only M3
# and M4. M6 and M7 carry the current up to a mesh of wide M8 and M9 straps.
# Each upper layer alternates VDD and VSS at half its pitch.
set m5_width 0.12
set m5_pitch 8.1
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 5.4
set m8_width 1.6
set m8_pitch 5.4
# Over the macros, M5 straps of each net recur every 2.16 um, so four of
# each net join a register file's M4 supply pins.
set macro_m5_pitch 2.16
# M9 carries 1.6 um straps, VDD and VSS alternating every 3.24 um. Two
# neighbouring straps and their gap (8.08 um) fit across a register file
# (8.36 um), so every file lies under one VDD and one VSS strap wherever it
# stands.
set m9_width 1.6
set m9_pitch 6.48
# Cut pitches that keep the via arrays of wide straps within the deck's
# cut spacing (V6 and V7 0.045 um, V8 0.057 um).
set m6_m7_cut_pitch 0.078
set m7_m8_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
# The kit leaves M8 and M9 without resistance, which the flow's own grid
# check needs (ohm per square, from the extraction rules).
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains_core 8
set scan_chains_control 1
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_first_stage {*first_stage*}
# A scan link longer than this gets a buffer beside its launch flop after
# the chains are ordered, so that the wire does not load the flop's
# functional output.
set scan_link_max_length 20.0
set scan_link_buffer BUFx2_ASAP7_75t_L

# slice placement
set slice_prefix loop_
set slice_columns 17
set slice_stage_order {1 8 2 7 3 6 4 5}
# Registers sit in a strip at the west side of their column, one SDFHx1
# (1.35 um) and a tap (0.108 um) wide, so a row of the strip holds one flop.
# The rest of the column is left to the logic, at least one BUFx2 (0.27 um).
set slice_strip 1.458
set slice_min_column [expr {$slice_strip + 0.27}]
# Four sites on each side of a loop region keep neighbouring lanes apart.
set slice_lane_margin [expr {4 * $site_width}]
# A strip grows until its registers take the first share of its free rows
# or it fills its stage band, and it fails above the second share.
set slice_register_density 0.8
set slice_max_register_density 0.9

# placement
# The target density sits a little above the starting utilization, so the
# placer spreads the logic evenly and leaves room for repair buffers.
set place_density 0.62
# Signals stay on M7 and below, since M8 and M9 carry the supply. Clocks
# start at M4, where the wires are wider.
set routing_layers M2-M7
set clock_routing_layers M4-M7
