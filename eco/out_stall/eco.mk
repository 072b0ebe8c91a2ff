# Output-stall ECO on the release 1.2 layout

.PHONY: out-stall out-stall-sources out-stall-synth out-stall-patch out-stall-bench out-stall-views out-stall-handoff out-stall-image out-stall-signoff

# The views are made by a second make in the ECO's folder, which takes
# the released rules and none of these.
ifndef ECO_VIEWS

ECO_SRC := build/out_stall/src
ECO_OUT := build/$(DESIGN)$(SUFFIX)_out_stall
ECO_CONFIG := signoff/$(DESIGN)$(SUFFIX)_out_stall.toml
ECO_STAMPS := $(ECO_OUT)/stamps
ECO_PATCHES := $(wildcard eco/out_stall/*.patch)
# the stage and the scripts that it runs in sessions of their own
ECO_STAGE_SCRIPTS := $(addprefix eco/out_stall/,eco_stage.tcl eco_route.tcl eco_check.tcl eco_extract.tcl def_patches.py)
eco_stamps = $(addprefix $(ECO_STAMPS)/,$(addsuffix .sum,$(1)))

out-stall: out-stall-views
out-stall-synth: $(ECO_OUT)/1_synth.v
out-stall-patch: $(ECO_OUT)/eco_patch.json

# Checksum of each source of the ECO
$(call eco_stamps,flow/synth.tcl $(SETTINGS) eco/out_stall/cone_patch.py $(ECO_STAGE_SCRIPTS) \
    constraints/func.sdc scripts/clock_report.tcl eco/out_stall/prepare_sources.sh $(ECO_PATCHES)): \
    $(ECO_STAMPS)/%.sum: % FORCE
	+@scripts/update_stamp.sh $< $@

# Patched copy of the sources
# The copy's stamp changes only with its content, so the stages below
# follow the patches and the released sources they apply to.
out-stall-sources:
	@eco/out_stall/prepare_sources.sh

$(ECO_SRC)/.stamp: out-stall-sources
	@true

# Synthesis of the patched RTL with the released script
$(ECO_OUT)/1_synth.v: $(call eco_stamps,flow/synth.tcl $(SETTINGS)) $(ECO_SRC)/.stamp
	@mkdir -p $(ECO_OUT)/logs
	OUT=$(ECO_OUT) RTL_FILES="$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/$(DESIGN_JSON)"))["files"]))' 2>/dev/null)" \
	  $(YOSYS) -l $(ECO_OUT)/logs/1_synth.log -c flow/synth.tcl
	@head -5 $(ECO_OUT)/1_synth.stat

# Cells to copy, by register name against the released netlist
$(ECO_OUT)/eco_patch.json: $(call eco_stamps,eco/out_stall/cone_patch.py) $(ECO_OUT)/1_synth.v $(OUT)/1_synth.v $(OUT)/views/$(DESIGN).lef
	python3 eco/out_stall/cone_patch.py $(ECO_OUT)/1_synth.v $(OUT)/1_synth.v $(OUT)/views/$(DESIGN).v \
	  $(ECO_OUT)/lib $@ --changed 'u_regs.reg_rdata[2]_reg' 'u_regs.reg_rdata[8]_reg' 'u_regs.reg_rdata[9]_reg' \
	  --changed-nets read_value --macro-liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM/fake*.lib

# ECO stage on the released final database, to the filled, routed and
# extracted database
# It runs under the router's memory cap, with its peak in logs/eco.peak.
$(ECO_OUT)/6_final.odb: $(call eco_stamps,$(ECO_STAGE_SCRIPTS) $(SETTINGS) constraints/func.sdc scripts/clock_report.tcl) \
    $(ECO_OUT)/eco_patch.json $(OUT)/6_final.odb
	rm -rf $(ECO_OUT)/views
	scripts/memory_cap.sh $(ROUTE_MEMORY_CAP_GB) $(ECO_OUT)/logs/eco.peak \
	  env OUT=$(ECO_OUT) RELEASED=$(OUT) $(OPENROAD) -log $(ECO_OUT)/logs/6_eco.log eco/out_stall/eco_stage.tcl
	@cat $(ECO_OUT)/eco_report.txt | head -7

# Views of the ECO, by the released rules in the ECO's folder
# The second make takes the ECO's final database as it stands (-o), so it
# would not remake a view on account of it: the ECO stage therefore removes
# the old views when it writes a new database.
out-stall-views: $(ECO_OUT)/6_final.odb
	$(MAKE) OUT=$(ECO_OUT) ECO_VIEWS=1 -o $(ECO_OUT)/6_final.odb views

# Hand-off copies of the ECO's abstract and timing models
out-stall-handoff: out-stall-views
	mkdir -p views/$(if $(VARIANT),$(VARIANT)_)out_stall
	cp $(addprefix $(ECO_OUT)/views/$(DESIGN),.lef _SS.lib _FF.lib) views/$(if $(VARIANT),$(VARIANT)_)out_stall/

# Picture of the ECO'd layout with the new cells marked
out-stall-image: $(ECO_OUT)/6_final.odb
	klayout -zz -rd layout=$(ECO_OUT)/6_final.def -rd report=$(ECO_OUT)/eco_report.txt \
	  -rd image=$(ECO_OUT)/6_final_eco.png -r eco/out_stall/eco_image.py

# Patched bench on the patched RTL
out-stall-bench:
	DESIGN_JSON=$(DESIGN_JSON) eco/out_stall/run_bench.sh

# Sign-off of the ECO and the project's own checks beside it
out-stall-signoff: out-stall-views
	OUT=$(ECO_OUT) SIGNOFF_CONFIG=$(ECO_CONFIG) VARIANT=$(if $(VARIANT),$(VARIANT)_)out_stall \
	  DESIGN_JSON=$(ECO_SRC)/$(DESIGN_JSON) scripts/signoff.sh

endif
