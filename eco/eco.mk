ECO_SETUP_MARGIN ?= 5
ECO_HOLD_MARGIN ?= 5
ECO_BATCH ?= 2000
ECO_THREADS ?= 3

ECO_SDC_FILES = $(SDC_FILE) constraints/$(DESIGN).shift.sdc

.PHONY: recover

recover: final
	@STAGE=7_recovered STAGE_SETTINGS="ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_BATCH ECO_THREADS" $(STAGE) $(BUILD_DIR)/7_recovered.odb \
	  "python3 eco/recover.py --setup-margin $(ECO_SETUP_MARGIN) --hold-margin $(ECO_HOLD_MARGIN) --batch $(ECO_BATCH) --threads $(ECO_THREADS) --func-sdc $(SDC_FILE) --shift-sdc constraints/$(DESIGN).shift.sdc && THREADS=$(ECO_THREADS) $(OPENROAD_RUN) -log $(BUILD_DIR)/7_recovered.log eco/write.tcl" \
	  $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/6_final.spef eco/recover.py eco/session.tcl eco/write.tcl flow/kit.tcl flow/report.tcl $(ECO_SDC_FILES)
	@$(STAGE) $(BUILD_DIR)/7_recovered.gds \
	  "$(PYTHON_EXE) flow/stream.py $(BUILD_DIR)/7_recovered.def $(BUILD_DIR)/7_recovered.gds && $(PYTHON_EXE) flow/layout_image.py $(BUILD_DIR)/7_recovered.def $(BUILD_DIR)/7_recovered.png" \
	  $(BUILD_DIR)/7_recovered.def flow/stream.py flow/layout_image.py

# leakage at the slow corner, before and after, with the activity that a sign-off run wrote
LEAKAGE_ACTIVITY ?= build/signoff/seg_channel/activity/activity.tcl
LEAKAGE_DATABASES ?= $(BUILD_DIR)/6_final $(BUILD_DIR)/7_recovered

.PHONY: leakage-ss
leakage-ss:
	@test -f $(LEAKAGE_ACTIVITY) || { echo "no activity file $(LEAKAGE_ACTIVITY)"; exit 1; }
	@mkdir -p $(BUILD_DIR)/reports
	@for database in $(LEAKAGE_DATABASES); do \
	  report=$(BUILD_DIR)/reports/leakage_ss_$$(basename $$database).rpt; \
	  LEAKAGE_ODB=$$database.odb LEAKAGE_SPEF=$$database.spef LEAKAGE_CORNER=ss LEAKAGE_ACTIVITY=$(LEAKAGE_ACTIVITY) \
	    $(OPENROAD_RUN) eco/leakage.tcl > $$report 2>&1 || { tail -3 $$report; exit 1; }; \
	  grep -q "^Total" $$report || { echo "no power total for $$database"; exit 1; }; \
	  echo "$$database at ss: $$(grep '^Total' $$report)"; \
	done

# finding 2 shown on release 1.0's RTL: B1's bench alone, whose clk_smp-stopped run must hang there
FINDINGS_DIR ?= build/findings

.PHONY: findings
findings:
	@mkdir -p $(FINDINGS_DIR)
	python3 eco/source.py $(FINDINGS_DIR)/source eco/b1_bench.patch
	@if signoff run signoff/seg_channel_b1.toml -D build=$(FINDINGS_DIR) --only design,bench --out $(FINDINGS_DIR)/bench > $(FINDINGS_DIR)/bench.log 2>&1; then \
	  echo "B1's bench passes on release 1.0's RTL"; exit 1; fi
	@grep "smp_clock_stopped.*still waits" $(FINDINGS_DIR)/bench.log || { echo "the run smp_clock_stopped did not hang"; tail -5 $(FINDINGS_DIR)/bench.log; exit 1; }
	@echo "finding 2 shown: smp_clock_stopped hangs on release 1.0's RTL"
