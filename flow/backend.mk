# Back end: clock tree, routing, ECO, fill and hand-off views

.PHONY: cts global-route route eco finish views clock-report clock-gating-report power-sources signoff image
.PHONY: long-paths long-paths-placed hold-loss
.PHONY: view-gds view-lef view-netlist view-liberty view-spef view-sdc handoff-views slice-place

VIEWS := $(addprefix $(OUT)/views/$(DESIGN),.gds .lef _SS.lib _FF.lib _func.sdc _shift.sdc)

cts: $(OUT)/4_cts.odb
global-route: $(OUT)/5_1_grt.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_eco.odb
finish: $(OUT)/6_final.odb
views: $(VIEWS)

# Clock tree and repair
$(OUT)/4_cts.odb: $(call stamps,flow/cts.tcl flow/scan_reorder.tcl scripts/hold_classes.tcl scripts/clock_report.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/3_place.odb
	$(OPENROAD) -log $(OUT)/logs/4_cts.log flow/cts.tcl

# Global routing and repair
$(OUT)/5_1_grt.odb: $(call stamps,flow/global_route.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/4_cts.odb
	$(OPENROAD) -log $(OUT)/logs/5_1_grt.log flow/global_route.tcl

# Antennas and detailed routing
# The router runs under a memory cap, which stops it with a message rather
# than leave the machine to the kernel's out-of-memory kill. Its peak goes
# to logs/5_2_route.peak.
ROUTE_MEMORY_CAP_GB ?= 44
$(OUT)/5_2_route.odb: $(call stamps,flow/detail_route.tcl $(SETTINGS)) $(OUT)/5_1_grt.odb
	scripts/memory_cap.sh $(ROUTE_MEMORY_CAP_GB) $(OUT)/logs/5_2_route.peak \
	  $(OPENROAD) -log $(OUT)/logs/5_2_route.log flow/detail_route.tcl

# Parasitics of the routed database, in a session of their own
$(OUT)/5_3_eco_input.spef: $(call stamps,flow/extract.tcl $(SETTINGS)) $(OUT)/5_2_route.odb
	$(OPENROAD) -log $(OUT)/logs/5_3_extract.log flow/extract.tcl

# Timing ECO on the routed database
$(OUT)/5_3_eco.odb: $(call stamps,flow/eco.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/5_3_eco_input.spef
	$(OPENROAD) -log $(OUT)/logs/5_3_eco.log flow/eco.tcl

# Fill, extraction and final reports
$(OUT)/6_final.odb: $(call stamps,flow/finish.tcl flow/clock_swap.tcl scripts/clock_report.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/5_3_eco.odb
	$(OPENROAD) -log $(OUT)/logs/6_finish.log flow/finish.tcl
	$(OPENROAD) -log $(OUT)/logs/6_clock_swap.log flow/clock_swap.tcl

view-gds: $(OUT)/views/$(DESIGN).gds
view-lef view-netlist: $(OUT)/views/$(DESIGN).lef
view-liberty view-spef: $(addprefix $(OUT)/views/$(DESIGN),_SS.lib _FF.lib)
view-sdc: $(addprefix $(OUT)/views/$(DESIGN),_func.sdc _shift.sdc)

# GDS
$(OUT)/views/$(DESIGN).gds: $(call stamps,flow/views.tcl $(SETTINGS)) $(OUT)/6_final.odb
	VIEW=layout $(OPENROAD) -log $(OUT)/logs/7_views_layout.log flow/views.tcl

# Abstract and netlist
$(OUT)/views/$(DESIGN).lef: $(call stamps,flow/views.tcl $(SETTINGS)) $(OUT)/6_final.odb
	VIEW=abstract $(OPENROAD) -log $(OUT)/logs/7_views_abstract.log flow/views.tcl

# Liberty and parasitics, one corner a session
$(OUT)/views/$(DESIGN)_%.lib: $(call stamps,flow/views.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/6_final.odb
	VIEW=$* $(OPENROAD) -log $(OUT)/logs/7_views_$*.log flow/views.tcl

# Constraints of each mode
$(OUT)/views/$(DESIGN)_%.sdc: $(call stamps,flow/views.tcl $(SETTINGS) constraints/%.sdc) $(OUT)/6_final.odb
	VIEW=$* $(OPENROAD) -log $(OUT)/logs/7_views_$*.log flow/views.tcl

# Copy the abstract and the timing views into views/ for hand-off
handoff-views: $(addprefix $(OUT)/views/$(DESIGN),.lef _SS.lib _FF.lib)
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# Slice placement on its own, on a placed database without slice regions
SLICE_DB ?= $(OUT)/3_1_global.odb
SLICE_OUT ?= $(OUT)/slice
slice-place:
	@mkdir -p $(SLICE_OUT)/logs
	SLICE_DB=$(SLICE_DB) $(OPENROAD) -log $(SLICE_OUT)/logs/slice_inputs.log scripts/slice_inputs.tcl
	ln -sf $(abspath $(SLICE_DB)) $(SLICE_OUT)/slice_input.odb
	OUT=$(SLICE_OUT) SLICE_INPUT=slice_input.odb $(OPENROAD) -log $(SLICE_OUT)/logs/3_2_slice.log flow/slice_place.tcl
	CHECK_INPUT=$(SLICE_OUT)/3_2_slice.odb $(OPENROAD) -log $(SLICE_OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl

# Share of flops behind a clock gate in the final database
clock-gating-report: $(OUT)/6_final.odb
	GATING_INPUT=$(OUT)/6_final.odb $(OPENROAD) -log $(OUT)/logs/clock_gating_report.log scripts/clock_gating_report.tcl

# Clock skew and insertion delay of the final database
clock-report: $(OUT)/6_final.odb
	$(OPENROAD) -log $(OUT)/logs/clock_report.log scripts/clock_report.tcl

# Long paths between units at global placement and after placement
long-paths: $(OUT)/reports/long_paths_3_1_global.txt
long-paths-placed: $(OUT)/reports/long_paths_3_place.txt

$(OUT)/reports/long_paths_%.txt: $(call stamps,scripts/long_paths.tcl $(SETTINGS) constraints/func.sdc) $(OUT)/%.odb
	LONG_PATHS_INPUT=$(OUT)/$*.odb $(OPENROAD) -log $(OUT)/logs/long_paths_$*.log scripts/long_paths.tcl

# Hold lost in routing by kind of endpoint
# Times the global route again and the routed database, each with its own
# parasitics, and compares the endpoints under 20 ps at FF.
hold-loss: $(OUT)/reports/hold_loss.txt

$(OUT)/reports/hold_loss.txt: $(call stamps,scripts/hold_loss.tcl scripts/hold_classes.tcl $(SETTINGS) constraints/func.sdc) scripts/hold_loss.py $(OUT)/5_1_grt.odb $(OUT)/5_3_eco_input.spef
	HOLD_LOSS_STAGE=grt $(OPENROAD) -log $(OUT)/logs/hold_loss_grt.log scripts/hold_loss.tcl
	HOLD_LOSS_STAGE=route $(OPENROAD) -log $(OUT)/logs/hold_loss_route.log scripts/hold_loss.tcl
	python3 scripts/hold_loss.py $(OUT)/reports > $@
	@cat $@

# Layout picture of the final database
image: $(OUT)/6_final.odb
	klayout -zz -rd layout=$(OUT)/6_final.def -rd image=$(OUT)/6_final.png -r scripts/layout_image.py

# Bump feed points for the drop analysis, from the power grid
power-sources: $(OUT)/2_3_pdn.odb
	SOURCES_INPUT=$(OUT)/2_3_pdn.odb $(OPENROAD) -log $(OUT)/logs/power_sources.log scripts/power_sources.tcl

# Whole sign-off run and the project's own checks on the final database
signoff: $(VIEWS) clock-report bench-sources
	OUT=$(OUT) scripts/signoff.sh
