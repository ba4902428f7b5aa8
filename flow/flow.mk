DESIGN ?= seg_channel
# empty for release 1.0, compact for the compact-outline derivative (flow/outline.py), b0 for
# revision B0 with spare cells on release 1.0's outline, b1 for its metal-only ECO, c0 for the
# all-layer revision on that outline
VARIANT ?=
NAME = $(DESIGN)$(if $(VARIANT),_$(VARIANT))
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/$(NAME)
# a derivative starts from the netlist that release 1.0 synthesizes here
SYNTH_BUILD_DIR ?= build/$(DESIGN)
# and revision B0 from its floorplan and global placement
BASE_BUILD_DIR ?= $(SYNTH_BUILD_DIR)
RTL_FILELIST ?= rtl/files.f
SDC_FILE ?= constraints/$(DESIGN).func.sdc
FLOW_SDC ?= constraints/$(DESIGN).flow.sdc
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# settings by stage
VT_LIST ?= LVT RVT SLVT
MACROS = fakeram7_64x256 fakeram_256x64
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PLACE_DENSITY ?= $(if $(filter compact,$(VARIANT)),0.72,0.60)
# the compact L keeps the region tree of clk_smp (doc/spec.rst, Compact derivative)
CLOCK_TREE ?= $(if $(filter compact,$(VARIANT)),region,stock)
SETUP_MARGIN ?= 20
HOLD_MARGIN ?= 10
ROUTE_ADJUSTMENT ?= 0.25
ROUTE_ITERATIONS ?= 64
ROUTE_SETUP_LIMIT ?= -20
ECO_ROUTED_HOLD_MARGIN ?= 5.0

export DESIGN VARIANT THREADS FLOW_HOME PLATFORM_DIR BUILD_DIR SDC_FILE FLOW_SDC VT_LIST MACROS DONT_USE_CELLS PLACE_DENSITY
export ECO_ROUTED_HOLD_MARGIN CLOCK_TREE SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT ROUTE_ITERATIONS ROUTE_SETUP_LIMIT

STAGE = flow/stage.sh
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
RTL_FILES = $(shell python3 flow/rtl_files.py $(RTL_FILELIST))

SDC_FILES = $(SDC_FILE) $(FLOW_SDC)
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift

.PHONY: synth floorplan global-place place cts route route-eco final views ci-flow check-floorplan signoff

ifeq ($(VARIANT),)
synth:
	@mkdir -p $(BUILD_DIR)/reports
	@RTL_FILES="$(RTL_FILES)" STAGE_SETTINGS="VT_LIST MACROS DONT_USE_CELLS" $(STAGE) $(BUILD_DIR)/1_synth.odb \
	  "$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl && $(OPENROAD_RUN) -log $(BUILD_DIR)/1_synth_odb.log flow/synth_odb.tcl" \
	  $(RTL_FILELIST) $(RTL_FILES) flow/synth.tcl flow/synth_odb.tcl flow/kit.tcl $(SDC_FILE)
else ifeq ($(filter b1 c0,$(VARIANT)),)
# the derivative's netlist is release 1.0's, copied
synth:
	@$(MAKE) --no-print-directory synth VARIANT= BUILD_DIR=$(SYNTH_BUILD_DIR)
	@mkdir -p $(BUILD_DIR)/reports
	@$(STAGE) $(BUILD_DIR)/1_synth.odb \
	  "cp $(SYNTH_BUILD_DIR)/1_synth.v $(SYNTH_BUILD_DIR)/1_synth.log $(BUILD_DIR)/ && cp $(SYNTH_BUILD_DIR)/reports/1_synth_* $(BUILD_DIR)/reports/ && cp $(SYNTH_BUILD_DIR)/1_synth.odb $(BUILD_DIR)/1_synth.odb" \
	  $(SYNTH_BUILD_DIR)/1_synth.odb $(SYNTH_BUILD_DIR)/1_synth.v
endif

ifeq ($(VARIANT),c0)
# Revision C0 is placed anew on release 1.0's outline, so its floorplan takes that outline, and
# the spare cells join after the scan stitch as in B0
floorplan: synth
	@$(STAGE) $(BUILD_DIR)/2_floorplan.odb \
	  "VARIANT= $(OPENROAD) -python -exit flow/floorplan.py 2>&1 | tee $(BUILD_DIR)/2_floorplan.log && $(OPENROAD) -python -exit flow/scan_swap.py $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.odb 2>&1 | tee -a $(BUILD_DIR)/2_floorplan.log" \
	  $(BUILD_DIR)/1_synth.odb flow/floorplan.py flow/outline.py flow/pdn.tcl flow/scan_swap.py

global-place: floorplan
	@STAGE=3_1_global_place STAGE_SETTINGS="PLACE_DENSITY" $(STAGE) $(BUILD_DIR)/3_1_stitched.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/3_1_global_place.log flow/global_place.tcl && $(OPENROAD) -python -exit flow/scan_stitch.py $(BUILD_DIR)/3_1_global_place.odb $(BUILD_DIR)/3_1_stitched.odb 2>&1 | tee $(BUILD_DIR)/3_1_scan_stitch.log" \
	  $(BUILD_DIR)/2_floorplan.odb flow/global_place.tcl flow/kit.tcl flow/scan_stitch.py $(SDC_FILES)
	@$(STAGE) $(BUILD_DIR)/3_1_global_place.odb \
	  "$(OPENROAD) -python -exit flow/spares.py $(BUILD_DIR)/3_1_stitched.odb $(BUILD_DIR)/3_1_global_place.odb 2>&1 | tee $(BUILD_DIR)/3_1_spares.log" \
	  $(BUILD_DIR)/3_1_stitched.odb flow/spares.py
else ifeq ($(VARIANT),b0)
# Revision B0 takes release 1.0's floorplan and global placement, built in that build folder, and
# adds the spare cells there, ahead of legalization and the clock tree.
floorplan: synth
	@$(MAKE) --no-print-directory floorplan VARIANT= BUILD_DIR=$(BASE_BUILD_DIR)
	@$(STAGE) $(BUILD_DIR)/2_floorplan.odb "cp $(BASE_BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.odb" \
	  $(BASE_BUILD_DIR)/2_floorplan.odb

global-place: floorplan
	@$(MAKE) --no-print-directory global-place VARIANT= BUILD_DIR=$(BASE_BUILD_DIR)
	@$(STAGE) $(BUILD_DIR)/3_1_global_place.odb \
	  "mkdir -p $(BUILD_DIR)/reports && cp $(BASE_BUILD_DIR)/reports/scan_chains.txt $(BUILD_DIR)/reports/ && $(OPENROAD) -python -exit flow/spares.py $(BASE_BUILD_DIR)/3_1_global_place.odb $(BUILD_DIR)/3_1_global_place.odb 2>&1 | tee $(BUILD_DIR)/3_1_spares.log" \
	  $(BASE_BUILD_DIR)/3_1_global_place.odb $(BASE_BUILD_DIR)/reports/scan_chains.txt flow/spares.py
else
floorplan: synth
	@STAGE_SETTINGS="VARIANT" $(STAGE) $(BUILD_DIR)/2_floorplan.odb \
	  "$(OPENROAD) -python -exit flow/floorplan.py 2>&1 | tee $(BUILD_DIR)/2_floorplan.log && $(OPENROAD) -python -exit flow/scan_swap.py $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.odb 2>&1 | tee -a $(BUILD_DIR)/2_floorplan.log" \
	  $(BUILD_DIR)/1_synth.odb flow/floorplan.py flow/outline.py flow/pdn.tcl flow/scan_swap.py

global-place: floorplan
	@STAGE_SETTINGS="PLACE_DENSITY" $(STAGE) $(BUILD_DIR)/3_1_global_place.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/3_1_global_place.log flow/global_place.tcl && $(OPENROAD) -python -exit flow/scan_stitch.py $(BUILD_DIR)/3_1_global_place.odb $(BUILD_DIR)/3_1_global_place.odb 2>&1 | tee $(BUILD_DIR)/3_1_scan_stitch.log" \
	  $(BUILD_DIR)/2_floorplan.odb flow/global_place.tcl flow/kit.tcl flow/scan_stitch.py $(SDC_FILES)

endif

ECO_SIGNAL_LAYERS ?= M2-M6
ECO_ROUTE_ITERATIONS ?= 10
export ECO_SIGNAL_LAYERS ECO_ROUTE_ITERATIONS

ifneq ($(filter b1 c0,$(VARIANT)),)
# Revisions B1 and C0 take release 1.0's RTL and bench with the patches of eco/ applied in a copy,
# whose synthesis is the reference for equivalence. B1 is a metal-only ECO on B0's recovered
# database, and C0 adds its own patches to B1's and is laid out anew.
B0_BUILD_DIR ?= build/$(DESIGN)_b0
SOURCE_DIR = $(BUILD_DIR)/source
ECO_PATCHES = eco/b1_rtl.patch eco/b1_bench.patch$(if $(filter c0,$(VARIANT)), eco/c0_rtl.patch eco/c0_bench.patch)

.PHONY: source
source:
	@$(STAGE) $(SOURCE_DIR)/design.json "python3 eco/source.py $(SOURCE_DIR) $(ECO_PATCHES)" \
	  eco/source.py $(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv)

synth: source
	@mkdir -p $(BUILD_DIR)/reports
	@RTL_FILES="$(shell python3 flow/rtl_files.py $(SOURCE_DIR)/files.f)" STAGE_SETTINGS="VT_LIST MACROS DONT_USE_CELLS" $(STAGE) $(BUILD_DIR)/1_synth.odb \
	  "$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl && $(OPENROAD_RUN) -log $(BUILD_DIR)/1_synth_odb.log flow/synth_odb.tcl" \
	  $(SOURCE_DIR)/files.f $(shell python3 flow/rtl_files.py $(SOURCE_DIR)/files.f) flow/synth.tcl flow/synth_odb.tcl flow/kit.tcl $(SDC_FILE)

endif

ifeq ($(VARIANT),b1)
# the netlist change on spare cells, then the touched nets routed again in the whole database, new
# wires on the layers below the straps' vias, with the held nets of eco/b1_released_nets.txt whose
# wires blocked a new one
route: synth
	@$(MAKE) --no-print-directory recover VARIANT=b0 BUILD_DIR=$(B0_BUILD_DIR)
	@$(STAGE) $(BUILD_DIR)/5_1_eco.odb \
	  "$(OPENROAD) -python -exit eco/metal.py $(B0_BUILD_DIR)/7_recovered.odb $(BUILD_DIR)/5_1_eco $(BUILD_DIR)/reports/eco_changes.txt $(BUILD_DIR)/reports/eco_nets.txt 2>&1 | tee $(BUILD_DIR)/5_1_eco.log" \
	  $(B0_BUILD_DIR)/7_recovered.odb eco/metal.py
	@$(STAGE) $(BUILD_DIR)/reports/scan_chains.txt "cp $(B0_BUILD_DIR)/reports/scan_chains.txt $(BUILD_DIR)/reports/scan_chains.txt" \
	  $(B0_BUILD_DIR)/reports/scan_chains.txt
	@STAGE_SETTINGS="ECO_SIGNAL_LAYERS ROUTE_ADJUSTMENT ECO_ROUTE_ITERATIONS" $(STAGE) $(BUILD_DIR)/5_route.odb \
	  "cat $(BUILD_DIR)/reports/eco_nets.txt eco/b1_released_nets.txt > $(BUILD_DIR)/reports/eco_route_nets.txt && $(OPENROAD) -python -exit eco/metal_route.py route $(BUILD_DIR)/5_1_eco.odb $(BUILD_DIR)/reports/eco_route_nets.txt $(BUILD_DIR)/eco_route 2>&1 | tee $(BUILD_DIR)/5_route.log && $(OPENROAD) -python -exit eco/metal_route.py splice $(BUILD_DIR)/5_1_eco.odb $(BUILD_DIR)/eco_route $(BUILD_DIR)/5_route 2>&1 | tee -a $(BUILD_DIR)/5_route.log" \
	  $(BUILD_DIR)/5_1_eco.odb $(BUILD_DIR)/reports/eco_nets.txt eco/b1_released_nets.txt eco/metal_route.py
else
place: global-place
	@STAGE=3_place $(STAGE) $(BUILD_DIR)/3_place.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/3_place.log flow/place.tcl && $(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/3_place.def $(BUILD_DIR)/3_place.png" \
	  $(BUILD_DIR)/3_1_global_place.odb flow/place.tcl flow/report.tcl flow/kit.tcl flow/layout_image.py $(SDC_FILES)

cts: place
	@STAGE_SETTINGS="CLOCK_TREE" $(STAGE) $(BUILD_DIR)/4_1_cts.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/4_1_cts.log flow/cts.tcl" \
	  $(BUILD_DIR)/3_place.odb flow/cts.tcl flow/kit.tcl $(SDC_FILES)
	@STAGE=4_cts STAGE_SETTINGS="SETUP_MARGIN HOLD_MARGIN" $(STAGE) $(BUILD_DIR)/4_cts.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/4_cts.log flow/cts_repair.tcl && $(OPENROAD_RUN) -log $(BUILD_DIR)/4_cts_clocks.log flow/clock_report.tcl" \
	  $(BUILD_DIR)/4_1_cts.odb flow/cts_repair.tcl flow/clock_report.tcl flow/report.tcl flow/kit.tcl $(SDC_FILES)

route: cts
	@STAGE=5_1_grt STAGE_SETTINGS="SETUP_MARGIN HOLD_MARGIN ROUTE_ADJUSTMENT ROUTE_SETUP_LIMIT" $(STAGE) $(BUILD_DIR)/5_1_grt.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_1_grt.log flow/global_route.tcl" \
	  $(BUILD_DIR)/4_cts.odb flow/global_route.tcl flow/report.tcl flow/kit.tcl $(SDC_FILES)
	@STAGE_SETTINGS="ROUTE_ITERATIONS" $(STAGE) $(BUILD_DIR)/5_route.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_route.log flow/detail_route.tcl" \
	  $(BUILD_DIR)/5_1_grt.odb flow/detail_route.tcl flow/kit.tcl

endif

# The compact derivative's routed database missed hold at ff by 2.2 ps at one scan input, and B0's
# by 2.8 ps at the same input, so an ECO on the routed database clocks the registers that miss the
# margin earlier (run records 15 and 17).
ifneq ($(filter compact b0 c0,$(VARIANT)),)
ROUTED = $(if $(filter c0,$(VARIANT)),5_3_repair,5_2_hold)
route-eco: route
	@STAGE_SETTINGS="ECO_ROUTED_HOLD_MARGIN" $(STAGE) $(BUILD_DIR)/5_2_hold.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/5_2_hold.log eco/hold.tcl && HOLD_SWAPS_APPLY=1 $(OPENROAD_RUN) -log $(BUILD_DIR)/5_2_hold_apply.log eco/hold.tcl" \
	  $(BUILD_DIR)/5_route.odb eco/hold.tcl flow/kit.tcl $(FLOW_SDC)
ifeq ($(VARIANT),c0)
# C0's router left one spacing fault between a wire and the notch's edge (run record 26), so the
# nets of its remaining markers are routed again in a session on the whole database, where every
# other net keeps its wires
	@STAGE_SETTINGS="ECO_SIGNAL_LAYERS ROUTE_ADJUSTMENT ECO_ROUTE_ITERATIONS" $(STAGE) $(BUILD_DIR)/5_3_repair.odb \
	  "grep -o 'net:[^ ]*' $(BUILD_DIR)/reports/5_route_drc.rpt | cut -c5- | sort -u > $(BUILD_DIR)/reports/5_3_repair_nets.txt && $(OPENROAD) -python -exit eco/metal_route.py route $(BUILD_DIR)/5_2_hold.odb $(BUILD_DIR)/reports/5_3_repair_nets.txt $(BUILD_DIR)/repair_route 2>&1 | tee $(BUILD_DIR)/5_3_repair.log && $(OPENROAD) -python -exit eco/metal_route.py splice $(BUILD_DIR)/5_2_hold.odb $(BUILD_DIR)/repair_route $(BUILD_DIR)/5_3_repair 2>&1 | tee -a $(BUILD_DIR)/5_3_repair.log" \
	  $(BUILD_DIR)/5_2_hold.odb $(BUILD_DIR)/reports/5_route_drc.rpt eco/metal_route.py
endif
else
ROUTED = 5_route
route-eco: route
endif

final: route-eco
	@STAGE=6_final $(STAGE) $(BUILD_DIR)/6_final.odb \
	  "ROUTED=$(ROUTED) $(OPENROAD_RUN) -log $(BUILD_DIR)/6_final.log flow/final.tcl && $(OPENROAD_RUN) -log $(BUILD_DIR)/6_final_clocks.log flow/clock_report.tcl" \
	  $(BUILD_DIR)/$(ROUTED).odb flow/final.tcl flow/clock_report.tcl flow/report.tcl flow/kit.tcl $(SDC_FILES)
	@$(STAGE) $(BUILD_DIR)/6_final.gds \
	  "$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.gds && $(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.png" \
	  $(BUILD_DIR)/6_final.def flow/stream.py flow/layout_image.py

# hand-off views, from the routed database or from the recovered one that the leakage ECO writes beside it
VIEW_SOURCE ?= 6_final
VIEW_FROM = $(BUILD_DIR)/$(VIEW_SOURCE)
VIEW_DIR = $(BUILD_DIR)/views
VIEW_RUN = VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD_RUN)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
STA ?= sta

# the abstracts of B1 and C0 open their M9 supply straps to the chip's grid (run record 24); earlier releases keep theirs
ABSTRACT_SUPPLY = $(if $(filter b1 c0,$(VARIANT)), && $(PYTHON_EXE) flow/abstract_supply.py $(VIEW_DIR)/$(DESIGN).lef)
ABSTRACT_SUPPLY_SCRIPT = $(if $(filter b1 c0,$(VARIANT)), flow/abstract_supply.py)

views: $(if $(filter 7_recovered,$(VIEW_SOURCE)),recover,final)
	@mkdir -p $(VIEW_DIR)
	@$(STAGE) $(VIEW_DIR)/$(DESIGN).gds "cp $(VIEW_FROM).gds $(VIEW_DIR)/$(DESIGN).gds" $(VIEW_FROM).gds
	@$(STAGE) $(VIEW_DIR)/$(DESIGN).v "cp $(VIEW_FROM).v $(VIEW_DIR)/$(DESIGN).v" $(VIEW_FROM).v
	@$(STAGE) $(VIEW_DIR)/$(DESIGN).lef \
	  "$(VIEW_RUN) -log $(VIEW_DIR)/lef.log flow/views_lef.tcl && $(PYTHON_EXE) flow/abstract.py $(VIEW_FROM).def $(VIEW_DIR)/abstract_raw.lef $(TECH_LEF) $(VIEW_DIR)/$(DESIGN).lef$(ABSTRACT_SUPPLY)" \
	  $(VIEW_FROM).odb $(VIEW_FROM).def flow/views_lef.tcl flow/abstract.py$(ABSTRACT_SUPPLY_SCRIPT)
	@for corner in $(VIEW_CORNERS); do \
	  $(STAGE) $(VIEW_DIR)/$(DESIGN)_$$corner.spef "cp $(VIEW_FROM).spef $(VIEW_DIR)/$(DESIGN)_$$corner.spef" $(VIEW_FROM).spef || exit 1; \
	  $(STAGE) $(VIEW_DIR)/$(DESIGN)_$$corner.lib \
	    "VIEW_CORNER=$$corner $(VIEW_RUN) -log $(VIEW_DIR)/lib_$$corner.log flow/views_lib.tcl" \
	    $(VIEW_FROM).odb $(VIEW_FROM).spef flow/views_lib.tcl flow/kit.tcl $(SDC_FILE) || exit 1; \
	done
	@$(STAGE) $(VIEW_DIR)/liberty_check.txt \
	  "VIEW_LIBS='$(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEW_DIR)/$(DESIGN)_$(corner).lib)' VIEW_NETLIST=$(VIEW_DIR)/$(DESIGN).v VIEW_CHECK=$(VIEW_DIR)/liberty_check.txt $(STA) -no_init -no_splash -exit flow/views_lib.tcl" \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN)_$(corner).lib) $(VIEW_DIR)/$(DESIGN).v flow/views_lib.tcl
	@for mode in $(VIEW_MODES); do \
	  $(STAGE) $(VIEW_DIR)/$(DESIGN).$$mode.sdc \
	    "VIEW_MODE=$$mode $(VIEW_RUN) -log $(VIEW_DIR)/sdc_$$mode.log flow/views_sdc.tcl" \
	    $(VIEW_FROM).odb $(VIEW_FROM).spef flow/views_sdc.tcl flow/gate_liberty.tcl flow/kit.tcl constraints/$(DESIGN).$$mode.sdc || exit 1; \
	  for corner in $(VIEW_CORNERS); do \
	    $(STAGE) $(VIEW_DIR)/timing/$$mode/$$corner/summary.rpt \
	      "VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_RUN) -log $(VIEW_DIR)/timing/$$mode/$$corner/timing.log flow/views_timing.tcl" \
	      $(VIEW_FROM).odb $(VIEW_FROM).spef flow/views_timing.tcl flow/gate_liberty.tcl flow/kit.tcl constraints/$(DESIGN).$$mode.sdc || exit 1; \
	  done; \
	done

# the placed database where there is one, else the global placement that ci-flow leaves
CHECK_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/3_place.odb) $(BUILD_DIR)/3_1_global_place.odb)

check-floorplan:
	$(OPENROAD) -python -exit flow/check_floorplan.py $(CHECK_ODB)

# synthesis through global placement, then the constraint, supply and floorplan checks. C0's
# spares join after its own global placement, where one register still lies 38.4 um from a
# cluster until legalization brings every register within 26.2 um, so C0 goes on to placement.
CI_STAGE = $(if $(filter c0,$(VARIANT)),3_place,3_1_global_place)
ci-flow: $(if $(filter c0,$(VARIANT)),place,global-place)
	$(OPENROAD_RUN) -log $(BUILD_DIR)/ci_checks.log flow/ci_checks.tcl
	$(OPENROAD) -python -exit flow/check_floorplan.py $(BUILD_DIR)/$(CI_STAGE).odb

# every stage to GDS and views, the whole sign-off run and the project's own checks
signoff:
	flow/signoff.sh

# the clock tree and global route alone, on a placed database copied into BUILD_DIR, to compare trees
.PHONY: tree-study
tree-study:
	$(OPENROAD_RUN) -log $(BUILD_DIR)/4_1_cts.log flow/cts.tcl
	STAGE=4_cts $(OPENROAD_RUN) -log $(BUILD_DIR)/4_cts.log flow/cts_repair.tcl
	STAGE=4_cts $(OPENROAD_RUN) -log $(BUILD_DIR)/4_cts_clocks.log flow/clock_report.tcl
	STAGE=5_1_grt $(OPENROAD_RUN) -log $(BUILD_DIR)/5_1_grt.log flow/global_route.tcl
	PATH_STAGE=5_1_grt PATH_COUNT=20 $(OPENROAD_RUN) flow/clock_paths.tcl > $(BUILD_DIR)/reports/5_1_grt_clock_paths.txt

# the 10 worst setup paths at ss in func and hold paths at ff in both modes, from the extracted parasitics
PATH_STAGE ?= 6_final
.PHONY: paths
paths:
	PATH_STAGE=$(PATH_STAGE) PATH_CORNER=ss PATH_MODE=func $(OPENROAD_RUN) flow/worst_paths.tcl | grep -v "^\[" > $(BUILD_DIR)/reports/$(PATH_STAGE)_paths.txt
	for mode in func shift; do \
	  PATH_STAGE=$(PATH_STAGE) PATH_CORNER=ff PATH_MODE=$$mode $(OPENROAD_RUN) flow/worst_paths.tcl | grep -v "^\[" >> $(BUILD_DIR)/reports/$(PATH_STAGE)_paths.txt || exit 1; \
	done

# the placement with the spare clusters drawn over it, and the spares that a fix uses in red
SPARES_USED ?=
.PHONY: spare-image
spare-image:
	$(PYTHON_EXE) flow/spare_image.py $(BUILD_DIR)/$(or $(IMAGE_STAGE),3_place).def $(BUILD_DIR)/$(or $(IMAGE_STAGE),3_place)_spares.png $(SPARES_USED)
