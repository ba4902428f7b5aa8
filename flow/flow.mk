DESIGN ?= seg_channel
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
BUILD_DIR ?= build/$(DESIGN)
RTL_FILELIST ?= rtl/files.f
SDC_FILE ?= constraints/$(DESIGN).func.sdc
YOSYS ?= yosys
OPENROAD ?= openroad
PYTHON_EXE ?= python3

# settings by stage
VT_LIST ?= LVT RVT SLVT
MACROS = fakeram7_64x256 fakeram_256x64
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
UTILIZATION ?= 0.50
PLACE_DENSITY ?= 0.60

export DESIGN THREADS FLOW_HOME PLATFORM_DIR BUILD_DIR SDC_FILE VT_LIST MACROS DONT_USE_CELLS UTILIZATION PLACE_DENSITY

STAGE = flow/stage.sh
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit
RTL_FILES = $(shell python3 flow/rtl_files.py $(RTL_FILELIST))

.PHONY: synth floorplan global-place place ci-flow check-floorplan

synth:
	@mkdir -p $(BUILD_DIR)/reports
	@RTL_FILES="$(RTL_FILES)" STAGE_SETTINGS="VT_LIST MACROS DONT_USE_CELLS" $(STAGE) $(BUILD_DIR)/1_synth.odb \
	  "$(YOSYS) -q -l $(BUILD_DIR)/1_synth.log -c flow/synth.tcl && $(OPENROAD_RUN) -log $(BUILD_DIR)/1_synth_odb.log flow/synth_odb.tcl" \
	  $(RTL_FILELIST) $(RTL_FILES) flow/synth.tcl flow/synth_odb.tcl flow/kit.tcl $(SDC_FILE)

floorplan: synth
	@STAGE_SETTINGS="UTILIZATION" $(STAGE) $(BUILD_DIR)/2_floorplan.odb \
	  "$(OPENROAD) -python -exit flow/floorplan.py 2>&1 | tee $(BUILD_DIR)/2_floorplan.log && $(OPENROAD) -python -exit flow/scan_swap.py $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/2_floorplan.odb 2>&1 | tee -a $(BUILD_DIR)/2_floorplan.log" \
	  $(BUILD_DIR)/1_synth.odb flow/floorplan.py flow/pdn.tcl flow/scan_swap.py

global-place: floorplan
	@STAGE_SETTINGS="PLACE_DENSITY" $(STAGE) $(BUILD_DIR)/3_1_global_place.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/3_1_global_place.log flow/global_place.tcl && $(OPENROAD) -python -exit flow/scan_stitch.py $(BUILD_DIR)/3_1_global_place.odb $(BUILD_DIR)/3_1_global_place.odb 2>&1 | tee $(BUILD_DIR)/3_1_scan_stitch.log" \
	  $(BUILD_DIR)/2_floorplan.odb flow/global_place.tcl flow/kit.tcl flow/scan_stitch.py $(SDC_FILE)

place: global-place
	@STAGE=3_place $(STAGE) $(BUILD_DIR)/3_place.odb \
	  "$(OPENROAD_RUN) -log $(BUILD_DIR)/3_place.log flow/place.tcl && $(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/3_place.def $(BUILD_DIR)/3_place.png" \
	  $(BUILD_DIR)/3_1_global_place.odb flow/place.tcl flow/report.tcl flow/kit.tcl flow/layout_image.py $(SDC_FILE)

# the placed database where there is one, else the global placement that ci-flow leaves
CHECK_ODB ?= $(firstword $(wildcard $(BUILD_DIR)/3_place.odb) $(BUILD_DIR)/3_1_global_place.odb)

check-floorplan:
	$(OPENROAD) -python -exit flow/check_floorplan.py $(CHECK_ODB)

# synthesis through global placement, then the constraint, supply and floorplan checks
ci-flow: global-place
	$(OPENROAD_RUN) -log $(BUILD_DIR)/ci_checks.log flow/ci_checks.tcl
	$(OPENROAD) -python -exit flow/check_floorplan.py $(BUILD_DIR)/3_1_global_place.odb
