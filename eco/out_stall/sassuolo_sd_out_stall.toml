# Sassuolo-SD output-stall ECO sign-off configuration
#
# Release 1.2's three-lane block with the output-stall event added by a
# functional ECO on its routed database (eco/out_stall). The limits are
# the block's own; the RTL, bench and case data are the patched copy that
# make writes under the build folder.

include = ["signoff/sassuolo_sd.limits.toml", "signoff/power_sources.toml"]
name = "sassuolo_sd_out_stall"
design = "build/out_stall/src/design.json"
patience = 4

# Stage folders: the ECO's, and the released block's, whose final database
# the ECO starts from
[vars]
stages = "build/sassuolo_sd_out_stall"
released = "build/sassuolo_sd"

[files]
synth = "$stages/1_synth.v"
odb = "$stages/6_final.odb"
gds = "$stages/6_final.gds"

# Register files and profile table
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in, chains stitched after placement and ordered again after the clock tree, and the ECO's flops linked into chains of their own clock; functional mode holds scan_en low"

# Scan ports in the functional mode, at the budgets of their clock's
# functional ports, since the specification gives them none there
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.625]

# Functional ports in the shift mode, at the scan budget
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cdc.u_core_reset.first_stage_reg"]
reason = "core reset, taken at any time at the pin and asserted and released through a two-stage synchronizer on clk, two or three clk edges later"

[[crossing]]
scheme = "reset"
from = ["ctl_rst_n"]
to = ["u_cdc.u_control_reset.first_stage_reg", "u_cdc.u_profile_reset.first_stage_reg"]
reason = "control reset, taken at any time at the pin and asserted and released through a two-stage synchronizer on each clock that it resets, two or three edges of that clock later"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.stretch_level_reg", "u_profile.command_ack_reg", "u_regs.profile_req_reg", "u_regs.run_reg", "u_cdc.u_core_reset.second_stage_reg"]
reason = "single-bit levels (run, radius empty, core reset status, the profile request and acknowledge) through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.stall_level_reg"]
to = ["u_cdc.u_out_stall.first_stage_reg"]
reason = "output-stall level, held for 16 core cycles from each stalled edge at or past the 64th, through a two-stage synchronizer of its own into the control side's sticky flag"

[[crossing]]
scheme = "qualified"
from = ["u_profile.command_read_data[*]_reg"]
to = ["u_regs.g_staging[*].staging[*]_reg"]
reason = "profile read word, held by the core until the control side has taken the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.g_staging[*].staging[*]_reg", "u_regs.profile_index[*]_reg", "u_regs.profile_write_reg"]
reason = "profile command (index, write flag and word), held by the control side from the request until the synchronized acknowledge returns"

# What the ECO keeps of the released layout
# The start is release 1.2's final database, rebuilt by make from the
# released scripts. Fill is removed at the start of the ECO and placed
# again at its end. The cells that the ECO removes and the registers and
# clock gates that it adds to the clock tree are listed below by name, as
# the ECO stage reports them (eco_report.txt in the ECO's build folder).
[frozen]
start = "$released/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the changed cones that no longer drive anything, removed (placement)
  "_103331_",
  "_103332_",
  "_103333_",
  "_103334_",
  "_103335_",
  "_103336_",
  "_103416_",
  "_103417_",
  "_103418_",
  "_103419_",
  "_103420_",
  "_103421_",
  "_103422_",
  "_103441_",
  "_103442_",
  "_103443_",
  "_103444_",
  "_103445_",
  "_103446_",
  # new registers and clock gates, added to the clock tree (clock_tree)
  "u_cdc.stall_level_reg",
  "u_cdc.stall_stretch_count[0]_reg",
  "u_cdc.stall_stretch_count[1]_reg",
  "u_cdc.stall_stretch_count[2]_reg",
  "u_cdc.stall_stretch_count[3]_reg",
  "u_cdc.u_out_stall.first_stage_reg",
  "u_cdc.u_out_stall.second_stage_reg",
  "u_cdc.u_stall_stretch_gate.u_icg",
  "u_pack.stall_count[0]_reg",
  "u_pack.stall_count[1]_reg",
  "u_pack.stall_count[2]_reg",
  "u_pack.stall_count[3]_reg",
  "u_pack.stall_count[4]_reg",
  "u_pack.stall_count[5]_reg",
  "u_pack.stall_count[6]_reg",
  "u_pack.stalled_reg",
  "u_pack.u_stall_gate.u_icg",
  "u_regs.stall_flag_reg",
]
reason = "functional ECO: the gates of the changed cones that drive nothing after the patch are removed, and the new registers and clock gates join the clock tree on leaves of their own clock; fill is removed at the start and placed again at the end"

# ECO goals that sign-off computes
[[goal]]
figure = "nets_rerouted"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

# Hand-off copies of the ECO's abstract and timing models
[[rebuilt]]
committed = "views/out_stall/sassuolo_sd.lef"
built = "$stages/views/sassuolo_sd.lef"

[[rebuilt]]
committed = "views/out_stall/sassuolo_sd_SS.lib"
built = "$stages/views/sassuolo_sd_SS.lib"

[[rebuilt]]
committed = "views/out_stall/sassuolo_sd_FF.lib"
built = "$stages/views/sassuolo_sd_FF.lib"

# ECO fault cases
[[fault]]
patch = "eco/out_stall/faults/threshold_63.patch"
fails = "bench"

# A new register of the ECO left out of its chain: the next register takes
# its scan input from the one before, and the scan shift simulation's trace
# finds the register on no chain. It writes over the final database in
# sign-off's copy of the project, so it runs only at a release.
[[fault]]
name = "new_flop_unchained"
build = "FAULT_INPUT=$stages/6_final.odb FAULT_COPY=$stages/6_final.odb openroad -no_splash -no_init -exit -threads 1 eco/out_stall/faults/unchained_flop.tcl"
command = "SCAN_SHIFT_BUILD=build/scan_shift_fault_out_stall SCAN_SHIFT_JOBS=2 scripts/scan_shift_sim.sh $stages/6_final.odb"
says = "scan flops on a chain: FAIL"
needs = ["$stages/6_final.odb"]
release = true
