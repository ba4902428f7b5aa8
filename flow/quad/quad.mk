# the four-channel integration trial, built from revision C0's hand-off views
DESIGN = seg_quad
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/seg_quad
BLOCK_BUILD_DIR ?= build/seg_channel_c0
# the block's committed hand-off views, and its layout from its build
BLOCK_VIEWS = views/seg_channel_c0
BLOCK_GDS = $(BLOCK_BUILD_DIR)/views/seg_channel.gds
BLOCK_BUILD_VIEWS = $(BLOCK_BUILD_DIR)/views
DAC_VIEWS = $(BUILD_DIR)/dac
SDC_FILE = constraints/seg_quad.func.sdc
FLOW_SDC = constraints/seg_quad.flow.sdc
RTL_FILES = rtl/quad/seg_quad_lockup.sv rtl/quad/seg_quad_ahb.sv rtl/quad/seg_quad.sv
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# settings by stage
VT_LIST ?= LVT RVT SLVT
MACROS =
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
QUAD_CHANNEL ?= 50
QUAD_RING_X ?= 12.016
QUAD_RING_Y ?= 12.0
PLACE_DENSITY ?= 0.50
MAX_WIRE_LENGTH ?= 60
SETUP_MARGIN ?= 20
HOLD_MARGIN ?= 10
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_ITERATIONS ?= 64

export DESIGN THREADS FLOW_HOME PLATFORM_DIR BUILD_DIR BLOCK_VIEWS BLOCK_GDS BLOCK_BUILD_VIEWS DAC_VIEWS SDC_FILE FLOW_SDC VT_LIST MACROS DONT_USE_CELLS
export QUAD_CHANNEL QUAD_RING_X QUAD_RING_Y PLACE_DENSITY MAX_WIRE_LENGTH SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT ROUTE_ITERATIONS

STAGE = flow/stage.sh
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
BLOCK_VIEW_FILES = $(addprefix $(BLOCK_VIEWS)/seg_channel,.lef _ss.lib _tt.lib _ff.lib)
DAC_VIEW_FILES = $(addprefix $(DAC_VIEWS)/seg_dac_retime,.lef _ss.lib _tt.lib _ff.lib)
# every stage that times the top reads the macros' timing models
TIMING_VIEW_FILES = $(filter %.lib,$(BLOCK_VIEW_FILES) $(DAC_VIEW_FILES))

.PHONY: block-views dac-views synth floorplan power-sources place cts route route-eco final ci-flow signoff

# revision C0 whole and recovered, then its views, with none of the top's settings in its environment
BLOCK_ENV = env -u DESIGN -u BUILD_DIR -u SDC_FILE -u FLOW_SDC -u VT_LIST -u MACROS -u DONT_USE_CELLS \
  -u PLACE_DENSITY -u SETUP_MARGIN -u HOLD_MARGIN -u ROUTE_ADJUSTMENT -u ROUTE_ITERATIONS
block-views:
	@$(BLOCK_ENV) $(MAKE) --no-print-directory views VARIANT=c0 VIEW_SOURCE=7_recovered BUILD_DIR=$(BLOCK_BUILD_DIR)

dac-views:
	@$(STAGE) $(DAC_VIEWS)/seg_dac_retime.lef "python3 flow/quad/dac_views.py $(BLOCK_VIEWS)/seg_channel.lef $(DAC_VIEWS)" \
	  flow/quad/dac_views.py $(BLOCK_VIEWS)/seg_channel.lef

synth: dac-views
	@mkdir -p $(BUILD_DIR)/reports
	@RTL_FILES="$(RTL_FILES)" STAGE_SETTINGS="VT_LIST DONT_USE_CELLS" $(STAGE) $(BUILD_DIR)/1_synth.odb \
	  "$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/quad/synth.tcl && $(OPENROAD_RUN) -log $(BUILD_DIR)/1_synth_odb.log flow/quad/synth_odb.tcl" \
	  $(RTL_FILES) flow/quad/synth.tcl flow/quad/synth_odb.tcl flow/quad/kit.tcl flow/kit.tcl $(BLOCK_VIEW_FILES) $(DAC_VIEW_FILES)

floorplan: synth
	@STAGE_SETTINGS="QUAD_CHANNEL QUAD_RING_X QUAD_RING_Y" $(STAGE) $(BUILD_DIR)/2_floorplan.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/2_floorplan.log flow/quad/floorplan.tcl" \
	  $(BUILD_DIR)/1_synth.odb flow/quad/floorplan.tcl flow/quad/pdn.tcl flow/quad/kit.tcl flow/kit.tcl

# the bump feed points of the sign-off's drop analysis, from the floorplan
power-sources: floorplan
	@$(STAGE) signoff/seg_quad.power.toml \
	  "$(OPENROAD) -python -exit flow/quad/bumps.py $(BUILD_DIR)/2_floorplan.odb signoff/seg_channel.power.toml signoff/seg_quad.power.toml runs/quad/bumps.txt" \
	  $(BUILD_DIR)/2_floorplan.odb flow/quad/bumps.py signoff/seg_channel.power.toml

place: floorplan
	@STAGE=3_place STAGE_SETTINGS="PLACE_DENSITY MAX_WIRE_LENGTH" $(STAGE) $(BUILD_DIR)/3_place.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/3_place.log flow/quad/place.tcl" \
	  $(BUILD_DIR)/2_floorplan.odb flow/quad/place.tcl flow/report.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(FLOW_SDC) $(TIMING_VIEW_FILES)

cts: place
	@STAGE=4_cts STAGE_SETTINGS="SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT" $(STAGE) $(BUILD_DIR)/4_cts.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/4_cts.log flow/quad/cts.tcl" \
	  $(BUILD_DIR)/3_place.odb flow/quad/cts.tcl flow/quad/clock_report.tcl flow/report.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(FLOW_SDC) $(TIMING_VIEW_FILES)

route: cts
	@STAGE=5_1_grt STAGE_SETTINGS="SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT MAX_WIRE_LENGTH" $(STAGE) $(BUILD_DIR)/5_1_grt.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_1_grt.log flow/quad/global_route.tcl" \
	  $(BUILD_DIR)/4_cts.odb flow/quad/global_route.tcl flow/report.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(FLOW_SDC) $(TIMING_VIEW_FILES)
	@STAGE=5_1_probe ROUTE_FROM=5_1_grt STAGE_SETTINGS="ROUTE_ITERATIONS" $(STAGE) $(BUILD_DIR)/5_1_probe.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_1_probe.log flow/quad/detail_route.tcl" \
	  $(BUILD_DIR)/5_1_grt.odb flow/quad/detail_route.tcl flow/quad/kit.tcl flow/kit.tcl
	@STAGE=5_1_trim STAGE_SETTINGS="ROUTE_ADJUSTMENT" $(STAGE) $(BUILD_DIR)/5_1_trim.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_1_trim.log flow/quad/trim.tcl && TRIM_HOLD=1 $(OPENROAD_RUN) -log $(BUILD_DIR)/5_1_trim_hold.log flow/quad/trim.tcl && TRIM_APPLY=1 $(OPENROAD_RUN) -log $(BUILD_DIR)/5_1_trim_apply.log flow/quad/trim.tcl" \
	  $(BUILD_DIR)/5_1_probe.odb $(BUILD_DIR)/5_1_grt.odb flow/quad/trim.tcl flow/quad/budget.tcl flow/quad/clock_report.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(TIMING_VIEW_FILES)
	@STAGE=5_route ROUTE_FROM=5_1_trim STAGE_SETTINGS="ROUTE_ITERATIONS" $(STAGE) $(BUILD_DIR)/5_route.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_route.log flow/quad/detail_route.tcl" \
	  $(BUILD_DIR)/5_1_trim.odb flow/quad/detail_route.tcl flow/quad/kit.tcl flow/kit.tcl

# delay cells of the stand-ins and the clk_fab root's buffers swapped in flavour on the routed top,
# after extraction
route-eco: route
	@STAGE=5_2_clock $(STAGE) $(BUILD_DIR)/5_2_clock.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_2_clock.log flow/quad/clock_eco.tcl && CLOCK_SWAPS_APPLY=1 $(OPENROAD_RUN) -log $(BUILD_DIR)/5_2_clock_apply.log flow/quad/clock_eco.tcl" \
	  $(BUILD_DIR)/5_route.odb flow/quad/clock_eco.tcl flow/quad/clock_report.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(TIMING_VIEW_FILES)

# the cells on frame_sync's path swapped to RVT until its hold at ff has sign-off's margin
	@STAGE=5_3_hold $(STAGE) $(BUILD_DIR)/5_3_hold.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_3_hold.log flow/quad/hold_eco.tcl && HOLD_SWAPS_APPLY=1 $(OPENROAD_RUN) -log $(BUILD_DIR)/5_3_hold_apply.log flow/quad/hold_eco.tcl" \
	  $(BUILD_DIR)/5_2_clock.odb flow/quad/hold_eco.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(TIMING_VIEW_FILES)

# the cells on the paths of the blocks' host outputs and of the test bus to SLVT, while the model
# needs more than their budgets less 25 ps at ss or, for u_ch3's test bus outputs, at ff
	@STAGE=5_4_budget $(STAGE) $(BUILD_DIR)/5_4_budget.odb \
	  "BUDGET_CORNER=ss $(OPENROAD_RUN) -log $(BUILD_DIR)/5_4_budget.log flow/quad/budget_eco.tcl && BUDGET_CORNER=ff $(OPENROAD_RUN) -log $(BUILD_DIR)/5_4_budget_ff.log flow/quad/budget_eco.tcl && BUDGET_SWAPS_APPLY=1 $(OPENROAD_RUN) -log $(BUILD_DIR)/5_4_budget_apply.log flow/quad/budget_eco.tcl" \
	  $(BUILD_DIR)/5_3_hold.odb flow/quad/budget_eco.tcl flow/quad/budget.tcl flow/quad/clock_report.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(TIMING_VIEW_FILES)

final: route-eco block-views
	@STAGE=6_final $(STAGE) $(BUILD_DIR)/6_final.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/6_final.log flow/quad/final.tcl" \
	  $(BUILD_DIR)/5_4_budget.odb flow/quad/final.tcl flow/report.tcl flow/quad/kit.tcl flow/kit.tcl $(SDC_FILE) $(TIMING_VIEW_FILES)
	@$(STAGE) $(BUILD_DIR)/6_final.gds \
	  "$(PYTHON_EXE) flow/quad/stream.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds" \
	  $(BUILD_DIR)/6_final.def flow/quad/stream.py $(BLOCK_GDS) $(BLOCK_VIEWS)/seg_channel.lef $(DAC_VIEWS)/seg_dac_retime.lef

# through placement, then the constraint, supply and floorplan checks
ci-flow: place
	$(OPENROAD_RUN) -log $(BUILD_DIR)/ci_checks.log flow/quad/ci_checks.tcl

signoff:
	flow/quad/signoff.sh

# the project's own flat timing against the blocks' timing models, from the routed top
FLAT_DIR ?= $(BUILD_DIR)/flat
FLAT_NETLIST ?= $(BUILD_DIR)/6_final.v
FLAT_SPEF ?= $(BUILD_DIR)/6_final.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= ss tt ff
STA ?= sta
FLAT_ENV = env BUILD_DIR=$(FLAT_DIR) FLAT_DIR=$(FLAT_DIR) QUAD_NETLIST=$(FLAT_NETLIST) QUAD_SPEF=$(FLAT_SPEF)

.PHONY: flat
# the model view first, since the flat view takes its reference registers
flat:
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  mkdir -p $(FLAT_DIR)/$$mode/$$corner runs/quad; \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_VIEW=model \
	    $(OPENROAD_RUN) -log $(FLAT_DIR)/$$mode/$$corner/model.log flow/quad/flat_timing.tcl && \
	  $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_VIEW=flat \
	    $(STA) -no_init -no_splash -exit flow/quad/flat_timing.tcl > $(FLAT_DIR)/$$mode/$$corner/flat.log 2>&1 && \
	  $(PYTHON_EXE) flow/quad/flat_compare.py $(FLAT_DIR) $$mode $$corner runs/quad/flat_paths_$${mode}_$$corner.txt \
	  || status=1; \
	done; done; exit $$status

# pictures of the floorplan and the routed top for the run records
.PHONY: images
images:
	$(OPENROAD_RUN) -log $(BUILD_DIR)/images.log flow/quad/floorplan_def.tcl
	$(PYTHON_EXE) flow/quad/layout_image.py $(BUILD_DIR)/2_floorplan.def $(BUILD_DIR)/2_floorplan.png
	$(PYTHON_EXE) flow/quad/layout_image.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.png
