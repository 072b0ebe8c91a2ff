# Sassuolo-SD four-lane sign-off configuration

include = ["signoff/sassuolo_sd_4lane.limits.toml", "signoff/power_sources_4lane.toml"]
design = "design_4lane.json"
patience = 4

# Stage folder of the layout, which a trial can name with -D stages=
[vars]
stages = "build/sassuolo_sd_4lane"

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
reason = "scan flops are swapped in, chains stitched after placement and ordered again after the clock tree; functional mode holds scan_en low"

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

# Hand-off copies of the abstract and the timing models, against the views
# that make views has just built from the final database
[[rebuilt]]
committed = "views/4lane/sassuolo_sd.lef"
built = "$stages/views/sassuolo_sd.lef"

[[rebuilt]]
committed = "views/4lane/sassuolo_sd_SS.lib"
built = "$stages/views/sassuolo_sd_SS.lib"

[[rebuilt]]
committed = "views/4lane/sassuolo_sd_FF.lib"
built = "$stages/views/sassuolo_sd_FF.lib"

# Project fault cases
# Give stages as a relative path. The layout faults rewrite the final
# database in the copy that sign-off plants them in, and an absolute path
# would name the real one. They run only at a release, which has it.
[[fault]]
name = "column_register_ungrouped"
build = "FAULT_INPUT=$stages/6_final.odb FAULT_COPY=$stages/6_final.odb openroad -no_splash -no_init -exit -threads 1 tests/faults/column_register_ungrouped.tcl"
command = "OUT=$stages CHECK_INPUT=6_final.odb openroad -no_splash -no_init -exit -threads 1 scripts/check_floorplan.tcl"
says = "has no column"
needs = ["$stages/6_final.odb", "$stages/6_final.def"]
release = true

[[fault]]
patch = "tests/faults/out_valid_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/out_stall_threshold_63.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/radius_stretch_core_reset.patch"
fails = "bench"

[[fault]]
name = "out_valid_reset_four_state"
patch = "tests/faults/out_valid_reset.patch"
command = "FOUR_STATE_BUILD=build/four_state_fault_4lane DESIGN_JSON=design_4lane.json scripts/four_state_sim.sh"
says = "out_valid: unknown in"

[[fault]]
name = "scan_chain_cut"
build = "tests/faults/scan_chain_cut.sh $stages/6_final.odb $stages/6_final.odb"
command = "SCAN_SHIFT_BUILD=build/scan_shift_fault_4lane SCAN_SHIFT_JOBS=2 scripts/scan_shift_sim.sh $stages/6_final.odb"
says = "the pattern never arrives (broken): FAIL"
needs = ["$stages/6_final.odb"]
release = true

[[fault]]
name = "chain_ends_on_first_stage"
build = "FAULT_INPUT=$stages/3_3_stitch.odb FAULT_COPY=$stages/3_3_stitch.odb openroad -no_splash -no_init -exit -threads 1 tests/faults/chain_ends_on_first_stage.tcl"
command = "OUT=$stages CHECK_INPUT=3_3_stitch.odb openroad -no_splash -no_init -exit -threads 1 scripts/check_floorplan.tcl"
says = "ends on the synchronizer stage"
needs = ["$stages/3_3_stitch.odb"]
release = true
