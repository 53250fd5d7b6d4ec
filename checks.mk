# flat timing and clock checks across the hierarchy, on sign-off's netlists and parasitics
STA ?= sta
CHECK_THREADS ?= 4
SIGNOFF_OUT ?= build/signoff
FINAL_STAGE ?= 8_final
FINAL_DIR ?= build
FLAT_DIR ?= build/flat
FLAT_SDC ?= constraints/tcx_flat.sdc
TRUNK_PLAN ?= flow/tcx/trunk_plan.tcl
FLAT_MODES := func scan
FLAT_CORNERS := SS FF

# set WITHOUT_PARASITICS=1 to time on netlists alone, with zero wire delay
flat_inputs = TOP_NETLIST=$(SIGNOFF_OUT)/tcx/layout/final.v PARTITION_NETLIST=$(SIGNOFF_OUT)/tcx_ch/layout/final.v FLAT_SDC="$(FLAT_SDC)" \
  $(if $(filter 1,$(WITHOUT_PARASITICS)),WITHOUT_PARASITICS=1,TOP_SPEF=$(SIGNOFF_OUT)/tcx/parasitics/$(1).spef PARTITION_SPEF=$(SIGNOFF_OUT)/tcx_ch/parasitics/$(1).spef)
flat_sta = $(STA) -threads $(CHECK_THREADS) -no_init -no_splash -exit

.PHONY: flat-timing clock-report clock-report-FF capture-hold cell-share checks checks-bad flat-timing-bad clock-report-bad cell-share-bad
checks: flat-timing clock-report cell-share

# flat timing, every mode and corner
flat-timing: $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),flat-timing-$(mode)-$(corner)))

flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@IFS=- read -r mode corner <<< "$*"; \
	  MODE=$$mode CORNER=$$corner $(call flat_inputs,$$corner) REPORT=$(FLAT_DIR)/flat_$*.rpt \
	  $(flat_sta) scripts/flat_timing.tcl 2>&1 | tee $(FLAT_DIR)/flat_$*.log | grep -v -E "^(Warning|\[WARN)"

# clock arrivals and the trunk report
# the plan's latencies are at SS, so the fast corner is reported without a verdict
clock-report:
	@mkdir -p $(FLAT_DIR)
	MODE=func CORNER=SS $(call flat_inputs,SS) TRUNK_PLAN=$(TRUNK_PLAN) REPORT=$(FLAT_DIR)/clock_SS.rpt \
	  $(flat_sta) scripts/clock_report.tcl 2>&1 | tee $(FLAT_DIR)/clock_SS.log | grep -v -E "^(Warning|\[WARN)"

# hold delay that the partition's capture inputs carry, a report without a verdict
capture-hold: $(foreach corner,SS FF,capture-hold-$(corner))

capture-hold-%:
	@mkdir -p $(FLAT_DIR)
	LEVEL=tcx_ch CORNER=$* REPORT=$(FLAT_DIR)/capture_hold_$*.rpt \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/capture_hold.tcl 2>&1 | tee $(FLAT_DIR)/capture_hold_$*.log | grep -E "^CAPTURE HOLD"
	@grep -q "^CAPTURE HOLD REPORT" $(FLAT_DIR)/capture_hold_$*.log

clock-report-FF:
	@mkdir -p $(FLAT_DIR)
	MODE=func CORNER=FF $(call flat_inputs,FF) TRUNK_PLAN=$(TRUNK_PLAN) REPORT=$(FLAT_DIR)/clock_FF.rpt REPORT_ONLY=1 \
	  $(flat_sta) scripts/clock_report.tcl 2>&1 | tee $(FLAT_DIR)/clock_FF.log | grep -v -E "^(Warning|\[WARN)"

# clock tree by tree level, on the routed database of each level and its own final extraction (a diagnostic,
# no verdict): the partition's tree below its gate, the top's output region below its gate
CLOCK_LEVELS_GATE_tcx_ch := u_clock_gate.u_icg
CLOCK_LEVELS_GATE_tcx := u_output_gate.u_icg
.PHONY: clock-levels
clock-levels: $(foreach level,$(LEVELS),clock-levels-$(level))

clock-levels-%:
	@mkdir -p $(FLAT_DIR)
	LEVEL=$* DB=$(FINAL_DIR)/$*/$(FINAL_STAGE).odb SPEF=$(FINAL_DIR)/$*/$(FINAL_STAGE).spef GATE=$(CLOCK_LEVELS_GATE_$*) DEPTH=3 \
	  REPORT=$(FLAT_DIR)/clock_levels_$*.rpt $(OPENROAD) -no_init -no_splash -exit scripts/clock_levels.tcl 2>&1 | grep -v -E "^\[(WARNING|INFO)"

# SLVT share of each level
cell-share: $(foreach level,$(LEVELS),cell-share-$(level))

cell-share-%:
	DB=$(FINAL_DIR)/$*/$(FINAL_STAGE).odb $(OPENROAD) -no_init -no_splash -exit scripts/cell_share.tcl

# bad inputs
# each run must fail, and fail for the reason given, or the target fails
expect_failure = if $(2) > $(FLAT_DIR)/bad_$(1).log 2>&1; then \
    echo "$(1): the check passed a bad input"; exit 1; \
  elif ! grep -q -E "$(3)" $(FLAT_DIR)/bad_$(1).log; then \
    echo "$(1): the check failed, but not with \"$(3)\""; tail -5 $(FLAT_DIR)/bad_$(1).log; exit 1; \
  else echo "$(1): failed as it must: $$(grep -m1 -E "$(3)" $(FLAT_DIR)/bad_$(1).log)"; fi

checks-bad: flat-timing-bad clock-report-bad cell-share-bad

flat-timing-bad:
	@mkdir -p $(FLAT_DIR)
	@$(call expect_failure,flat_missing_file,MODE=func CORNER=SS $(call flat_inputs,SS) FLAT_SDC=tests/cases/flat_no_such_file.sdc \
	  $(flat_sta) scripts/flat_timing.tcl,FAIL: cannot start: cannot read tests/cases/flat_no_such_file.sdc)
	@$(call expect_failure,flat_no_parasitics,MODE=func CORNER=SS TOP_NETLIST=$(SIGNOFF_OUT)/tcx/layout/final.v \
	  PARTITION_NETLIST=$(SIGNOFF_OUT)/tcx_ch/layout/final.v WITHOUT_PARASITICS= $(flat_sta) scripts/flat_timing.tcl,FAIL: cannot start: an input is not set)
	@$(call expect_failure,flat_unconstrained,MODE=func CORNER=SS $(call flat_inputs,SS) FLAT_SDC="$(FLAT_SDC) tests/cases/flat_unconstrained.sdc" \
	  REPORT=$(FLAT_DIR)/bad_flat_unconstrained.rpt $(flat_sta) scripts/flat_timing.tcl,FAIL: check_setup is not clean)
	@$(call expect_failure,flat_negative_slack,MODE=func CORNER=SS $(call flat_inputs,SS) FLAT_SDC="$(FLAT_SDC) tests/cases/flat_negative_slack.sdc" \
	  REPORT=$(FLAT_DIR)/bad_flat_negative_slack.rpt $(flat_sta) scripts/flat_timing.tcl,FAIL: path delay: [0-9]+ setup endpoints fail)
	@$(call expect_failure,flat_partial_spef,MODE=func CORNER=SS $(call flat_inputs,SS) WITHOUT_PARASITICS= \
	  TOP_SPEF=tests/cases/flat_partial.spef PARTITION_SPEF=$(SIGNOFF_OUT)/tcx_ch/parasitics/SS.spef \
	  REPORT=$(FLAT_DIR)/bad_flat_partial_spef.rpt $(flat_sta) scripts/flat_timing.tcl,FAIL: (at least )?[0-9]+ drivers with loads lack parasitics)

clock-report-bad:
	@mkdir -p $(FLAT_DIR)
	@$(call expect_failure,clock_unknown_pin,MODE=func CORNER=SS $(call flat_inputs,SS) TRUNK_PLAN=tests/cases/clock_trunk_unknown_pin.tcl REPORT_ONLY=1 \
	  REPORT=$(FLAT_DIR)/bad_clock_unknown_pin.rpt $(flat_sta) scripts/clock_report.tcl,FAIL: trunk segment T1: .* matches no pin)
	@$(call expect_failure,clock_wrong_plan,MODE=func CORNER=SS $(call flat_inputs,SS) TRUNK_PLAN=tests/cases/clock_trunk_wrong_plan.tcl \
	  REPORT=$(FLAT_DIR)/bad_clock_wrong_plan.rpt $(flat_sta) scripts/clock_report.tcl,^T3 +core_clk +u_output_gate.u_icg/CLK .* MISS)

cell-share-bad:
	@mkdir -p $(FLAT_DIR)
	@$(call expect_failure,cell_share_slvt,DB=$(FINAL_DIR)/tcx_ch/$(FINAL_STAGE).odb OVERRIDE=tests/cases/cell_share_slvt_swap.tcl \
	  $(OPENROAD) -no_init -no_splash -exit scripts/cell_share.tcl,FAIL: SLVT share [0-9.]+% .* is above 32%)
