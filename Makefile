# Sassuolo-SD build

DESIGN := sassuolo_sd

# A configuration other than the default three lanes has its own design
# description, which sets the lane count by a define, and its own build
# folder and sign-off configuration (VARIANT=4lane).
VARIANT ?=
SUFFIX := $(if $(VARIANT),_$(VARIANT))
DESIGN_JSON ?= design$(SUFFIX).json
SIGNOFF_CONFIG ?= signoff/$(DESIGN)$(SUFFIX).toml
LANES := $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)")).get("defines", {}).get("SASSUOLO_SD_LANES", ""))')
LANES := $(or $(LANES),$(shell sed -n 's/^`define SASSUOLO_SD_LANES *\([0-9]*\).*/\1/p' rtl/$(DESIGN).v))
OUT ?= build/$(DESIGN)$(SUFFIX)
VIEWS_DIR := views$(if $(VARIANT),/$(VARIANT))
FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

OPENROAD := openroad -no_splash -no_init -exit
YOSYS := yosys -q

export VARIANT DESIGN_JSON SIGNOFF_CONFIG LANES OUT FLOW_HOME RTL_FILES

SETTINGS := flow/settings.tcl flow/open.tcl

# Source stamps
# Stages depend on checksum stamps of their sources rather than on the
# sources, so a fresh checkout or a touch rebuilds nothing. To keep a stage
# despite an edit, give make -o the stamp: -o $(OUT)/stamps/flow/cts.tcl.sum.
STAMPS := $(OUT)/stamps
SOURCES := $(wildcard flow/*.tcl scripts/*.tcl constraints/*.sdc) $(DESIGN_JSON) $(RTL_FILES)
stamps = $(addprefix $(STAMPS)/,$(addsuffix .sum,$(1)))

.PHONY: all synth floorplan place ci ci-place ci-flow ci-check-scan-guard ci-check-func ci-check-shift ci-check-shift-fault ci-check-floorplan ci-check-floorplan-fault check-floorplan formal-oldest formal-oldest-faults clean-flow

all: place

synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_3_pdn.odb
place: $(OUT)/3_place.odb

# Checksum of each source
# Run the stamps even under make -n, so that a dry run lists only the stages
# whose sources changed. The dry run records the new checksums as well.
$(call stamps,$(SOURCES)): $(STAMPS)/%.sum: % FORCE
	+@scripts/update_stamp.sh $< $@

FORCE:

# Synthesis
$(OUT)/1_synth.v: $(call stamps,flow/synth.tcl $(SETTINGS) $(DESIGN_JSON) $(RTL_FILES))
	@mkdir -p $(OUT)/logs
	$(YOSYS) -l $(OUT)/logs/1_synth.log -c flow/synth.tcl
	@head -5 $(OUT)/1_synth.stat

# Floorplan, scan flops and power grid
$(OUT)/2_1_floorplan.odb: $(call stamps,flow/floorplan.tcl $(SETTINGS)) $(OUT)/1_synth.v
	$(OPENROAD) -log $(OUT)/logs/2_1_floorplan.log flow/floorplan.tcl

$(OUT)/2_2_scan.odb: $(call stamps,flow/scan_swap.tcl $(SETTINGS)) $(OUT)/2_1_floorplan.odb
	$(OPENROAD) -log $(OUT)/logs/2_2_scan.log flow/scan_swap.tcl

$(OUT)/2_3_pdn.odb: $(call stamps,flow/pdn.tcl $(SETTINGS)) $(OUT)/2_2_scan.odb
	$(OPENROAD) -log $(OUT)/logs/2_3_pdn.log flow/pdn.tcl

# Placement
$(OUT)/3_1_global.odb: $(call stamps,flow/global_place.tcl flow/slice_columns.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/2_3_pdn.odb
	$(OPENROAD) -log $(OUT)/logs/3_1_global.log flow/global_place.tcl

$(OUT)/3_2_slice.odb: $(call stamps,flow/slice_place.tcl flow/slice_columns.tcl $(SETTINGS)) $(OUT)/3_1_global.odb
	$(OPENROAD) -log $(OUT)/logs/3_2_slice.log flow/slice_place.tcl

$(OUT)/3_3_stitch.odb: $(call stamps,flow/scan_stitch.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/3_2_slice.odb
	$(OPENROAD) -log $(OUT)/logs/3_3_stitch.log flow/scan_stitch.tcl

$(OUT)/3_place.odb: $(call stamps,flow/place.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/3_3_stitch.odb
	$(OPENROAD) -log $(OUT)/logs/3_place.log flow/place.tcl

# Checks
# Each check opens the placed database in a session of its own, so that
# make -j runs them side by side.
ci-place: $(OUT)/3_3_stitch.odb

ci-flow: ci-check-func ci-check-shift ci-check-shift-fault ci-check-floorplan ci-check-floorplan-fault ci-check-scan-guard

ci-check-func ci-check-shift: ci-check-%: $(OUT)/3_3_stitch.odb
	CHECK_MODE=$* $(OPENROAD) -log $(OUT)/logs/check_flow_$*.log flow/check_flow.tcl

ci-check-floorplan: $(OUT)/3_3_stitch.odb
	$(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Prove the oldest-register gate mutant equal to the design, and see the
# proof fail on a one-edge reset and on a dropped reset branch
formal-oldest:
	tests/formal/oldest_gate_reset.sh gate 2

formal-oldest-faults:
	mkdir -p build/formal
	! tests/formal/oldest_gate_reset.sh gate 1 > build/formal/gate_1.log 2>&1
	grep -q "^FAIL k-induction returned FAIL" build/formal/gate_1.log
	! tests/formal/oldest_gate_reset.sh branch 2 > build/formal/branch_2.log 2>&1
	grep -q "^FAIL k-induction returned FAIL" build/formal/branch_2.log
	@echo "oldest-register proof fails on a one-edge reset and on a dropped reset branch, as it must"

# Show that the constraint check fails on shift constraints that hold the
# scan enable at 1, which stops the clock at every clock gate
ci-check-shift-fault: $(OUT)/3_3_stitch.odb
	{ cat constraints/shift.sdc; echo 'set_case_analysis 1 [get_ports scan_en]'; } > $(OUT)/shift_enable_held.sdc
	! CHECK_MODE=shift CHECK_SDC=$(OUT)/shift_enable_held.sdc $(OPENROAD) \
	  -log $(OUT)/logs/check_flow_shift_fault.log flow/check_flow.tcl > /dev/null
	grep -q "^FAIL shift: unconstrained endpoints, unclocked registers or loops" $(OUT)/logs/check_flow_shift_fault.log
	@echo "constraint check fails on a scan enable held at 1 in shift mode, as it must"

# Show that the floorplan check fails on a loop register without a column
# and on a chain that ends on a synchronizer first stage
ci-check-floorplan-fault: $(OUT)/3_3_stitch.odb
	FAULT_INPUT=$(OUT)/3_3_stitch.odb FAULT_COPY=$(OUT)/fault_ungrouped.odb \
	  $(OPENROAD) -log $(OUT)/logs/fault_ungrouped.log tests/faults/column_register_ungrouped.tcl
	! CHECK_INPUT=$(OUT)/fault_ungrouped.odb $(OPENROAD) -log $(OUT)/logs/check_fault_ungrouped.log \
	  scripts/check_floorplan.tcl > /dev/null
	grep -q "^FAIL loop register .* has no column" $(OUT)/logs/check_fault_ungrouped.log
	@echo "floorplan check fails on a loop register without a column, as it must"
	FAULT_INPUT=$(OUT)/3_3_stitch.odb FAULT_COPY=$(OUT)/fault_first_stage.odb \
	  $(OPENROAD) -log $(OUT)/logs/fault_first_stage.log tests/faults/chain_ends_on_first_stage.tcl
	! CHECK_INPUT=$(OUT)/fault_first_stage.odb $(OPENROAD) -log $(OUT)/logs/check_fault_first_stage.log \
	  scripts/check_floorplan.tcl > /dev/null
	grep -q "^FAIL chain .* ends on the synchronizer stage" $(OUT)/logs/check_fault_first_stage.log
	@echo "floorplan check fails on a chain that ends on a synchronizer first stage, as it must"

# Show that the stitch keeps every synchronizer first stage off a chain end,
# and that the old pattern, which misses the register names, does not
ci-check-scan-guard: $(OUT)/3_3_stitch.odb
	GUARD_INPUT=$(OUT)/3_3_stitch.odb $(OPENROAD) -log $(OUT)/logs/scan_guard.log tests/scan/first_stage_guard.tcl > /dev/null
	! GUARD_INPUT=$(OUT)/3_3_stitch.odb GUARD_PATTERN='*first_stage' $(OPENROAD) \
	  -log $(OUT)/logs/scan_guard_fault.log tests/scan/first_stage_guard.tcl > /dev/null
	grep -q "^FAIL the guard leaves a chain ending on the synchronizer stage" $(OUT)/logs/scan_guard_fault.log
	@echo "the stitch's guard keeps first stages off the chain ends, and fails with the old pattern, as it must"

check-floorplan: $(OUT)/3_place.odb
	CHECK_INPUT=3_place.odb $(OPENROAD) -log $(OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(OUT)

# Continuous integration, the README's test command
ci:
	scripts/ci.sh

# Patched copy of the locked bench, which the bench checks run
.PHONY: bench-sources
bench-sources:
	@scripts/bench_sources.sh

# Back end
include flow/backend.mk

# Sign off every level
# make signoff signs off the block of its lane count, and without VARIANT
# the four-lane block as well.
ifeq ($(VARIANT),)
.PHONY: signoff-4lane
signoff: signoff-4lane
signoff-4lane:
	$(MAKE) VARIANT=4lane signoff
endif
