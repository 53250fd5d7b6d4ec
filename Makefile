SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
OPENROAD ?= openroad
YOSYS ?= yosys
export FLOW_HOME PLATFORM_DIR KIT_DIR THREADS

# rtl sources
# designs/LEVEL.json lists them, and the simulation models under tb/ stay out
json_files = $(foreach pattern,$(shell python3 -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("tb/")))' $(1)),$(sort $(wildcard $(pattern))))
ifneq ($(wildcard designs/tcx_ch.json),)
TCX_CH_RTL ?= $(call json_files,designs/tcx_ch.json)
else
TCX_CH_RTL ?= $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/ch/*.v))
endif
ifneq ($(wildcard designs/tcx.json),)
TCX_RTL ?= $(call json_files,designs/tcx.json)
else
TCX_RTL ?= $(sort $(wildcard rtl/lib/*.v)) $(sort $(wildcard rtl/ch/*.v)) $(sort $(wildcard rtl/top/*.v))
endif
# the top reads the partition as a black box from its port list alone
RTL_tcx_ch = $(TCX_CH_RTL)
RTL_tcx = $(filter-out $(filter rtl/ch/%,$(TCX_CH_RTL)),$(TCX_RTL))
BLACKBOXES_tcx_ch =
BLACKBOXES_tcx = rtl/ch/tcx_ch.v
# yosys keeps modules above this estimated gate count as their own hierarchy
KEEP_COST_tcx_ch = 3000
KEEP_COST_tcx = 3000

LEVELS := tcx_ch tcx
STAGES := 2_floorplan 3_scan 4_grid 5_place 6_clock
CORNERS := SS TT FF
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ

level_inputs = flow/lib/common.tcl flow/$(1)/setup.tcl $(sort $(wildcard constraints/$(1).*))
ABSTRACT := build/tcx_ch/abstract/tcx_ch.lef $(foreach corner,$(CORNERS),build/tcx_ch/abstract/tcx_ch_$(corner).lib)
ABSTRACT_tcx_ch :=
ABSTRACT_tcx := $(ABSTRACT)

.PHONY: all synth place clock abstract ci-flow ci-flow-bad check-floorplan check-floorplan-bad early pictures clean FORCE
all: build/tcx_ch/6_clock.odb $(ABSTRACT) build/tcx/6_clock.odb

synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)
place: $(foreach level,$(LEVELS),build/$(level)/5_place.odb)
clock: $(foreach level,$(LEVELS),build/$(level)/6_clock.odb)
abstract: $(ABSTRACT)
$(foreach level,$(LEVELS),$(foreach stage,1_synth $(STAGES),$(eval $(level)-$(stage): build/$(level)/$(stage).$(if $(filter 1_synth,$(stage)),v,odb))))

# content stamps
# a stamp is rewritten only when the hash of its inputs changes, so a stage reruns on new content, never on a new date
define stamp
@mkdir -p $(@D)
@{ sha256sum $(sort $(1)); echo '$(2)'; } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed inputs: $@"; fi
endef

# kit liberty, unpacked for yosys and abc
KIT_LIBS := $(foreach vt,L R,$(foreach group,$(CELL_GROUPS),$(KIT_DIR)/lib/asap7sc7p5t_$(group)_$(vt)_SS.lib))
$(KIT_DIR)/lib/%.lib:
	@mkdir -p $(@D)
	@IFS=_ read -r prefix group vt corner <<< "$*"; \
	  source=$$(ls $(PLATFORM_DIR)/lib/NLDM/$${prefix}_$${group}_$${vt}VT_$${corner}_nldm_*.lib* | head -1); \
	  if [[ "$$source" == *.gz ]]; then zcat "$$source" > $@; else cp "$$source" $@; fi

# synthesis
build/%/1_synth.stamp: FORCE
	$(call stamp,$(RTL_$*) $(BLACKBOXES_$*) flow/lib/synth.tcl flow/lib/abc.script,$(RTL_$*) $(BLACKBOXES_$*) $(KEEP_COST_$*))

build/%/1_synth.v: build/%/1_synth.stamp | $(KIT_LIBS)
	@mkdir -p build/$*/logs
	DESIGN=$* OUT_DIR=build/$* RTL_FILES="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" KEEP_COST=$(KEEP_COST_$*) ABC_PERIOD=1000 \
	  TMPDIR=/tmp $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/lib/synth.tcl > /dev/null
	@grep -E "Number of cells|Chip area" build/$*/reports/synth_stat.txt | tail -2

# openroad stages
# each stage hashes its own script, the level's setup and constraints, and the database before it
define openroad_stage
build/%/$(1).stamp: $(2) $$$$(ABSTRACT_$$$$*) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/lib/$(3).tcl $$(call level_inputs,$$*) $$(wildcard $(foreach file,$(4),flow/$$*/$(file).tcl)),$(1))

build/%/$(1).odb: build/%/$(1).stamp
	@mkdir -p build/$$*/logs build/$$*/reports
	LEVEL=$$* STAGE=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/$(3).tcl 2>&1 | tee build/$$*/logs/$(1).log > /dev/null
	@grep -h "^stage " build/$$*/logs/$(1).log || true
endef
.SECONDEXPANSION:
$(eval $(call openroad_stage,2_floorplan,build/%/1_synth.v,floorplan,floorplan))
$(eval $(call openroad_stage,3_scan,build/%/2_floorplan.odb,scan,))
$(eval $(call openroad_stage,4_grid,build/%/3_scan.odb,grid,))
$(eval $(call openroad_stage,5_place,build/%/4_grid.odb,place,eco))
$(eval $(call openroad_stage,6_clock,build/%/5_place.odb,clock,clock))

# partition abstract, one session a corner
build/tcx_ch/abstract/tcx_ch.stamp: build/tcx_ch/6_clock.odb FORCE
	$(call stamp,build/tcx_ch/6_clock.odb flow/lib/abstract.tcl $(call level_inputs,tcx_ch),abstract)

build/tcx_ch/abstract/tcx_ch.lef: build/tcx_ch/abstract/tcx_ch.stamp
	LEVEL=tcx_ch CORNER=SS VIEW=lef $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/abstract.tcl 2>&1 | tee build/tcx_ch/logs/abstract_lef.log > /dev/null

build/tcx_ch/abstract/tcx_ch_%.lib: build/tcx_ch/abstract/tcx_ch.stamp
	LEVEL=tcx_ch CORNER=$* VIEW=lib $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/abstract.tcl 2>&1 | tee build/tcx_ch/logs/abstract_$*.log > /dev/null

# continuous integration: partition through global placement, then its checks
ci-flow: build/tcx_ch/5_place.odb
	LEVEL=tcx_ch STAGE=5_place $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/ci_check.tcl 2>&1 | tee build/tcx_ch/logs/ci_check.log
	LEVEL=tcx_ch DB=build/tcx_ch/5_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee build/tcx_ch/logs/check_floorplan.log

# the flow check must fail on a constraint that matches nothing
ci-flow-bad: build/tcx_ch/5_place.odb
	@if LEVEL=tcx_ch STAGE=5_place EXTRA_SDC=tests/cases/unmatched_name.sdc $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/ci_check.tcl; then \
	  echo "ci_check passed a bad constraint"; exit 1; else echo "ci_check failed the bad constraint, as it must"; fi

# floorplan and scan targets of both placed levels
check-floorplan: build/tcx_ch/5_place.odb build/tcx/5_place.odb
	LEVEL=tcx_ch DB=build/tcx_ch/5_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
	LEVEL=tcx DB=build/tcx/5_place.odb $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# the check must fail on settings that break the targets
check-floorplan-bad: build/tcx_ch/5_place.odb
	@if LEVEL=tcx_ch DB=build/tcx_ch/5_place.odb OVERRIDE=tests/cases/floorplan_bad_settings.tcl $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl; then \
	  echo "check_floorplan passed bad settings"; exit 1; else echo "check_floorplan failed the bad settings, as it must"; fi

# sign-off's early checks on the placed databases
early: build/tcx_ch/5_place.odb build/tcx/5_place.odb $(ABSTRACT)
	signoff run signoff/tcx_ch.toml --early build/tcx_ch/5_place.odb
	signoff run signoff/tcx.toml --early build/tcx/5_place.odb

# layout pictures of the placed levels, kept in runs/ beside their run records
# the gui renders without a display on the offscreen platform
pictures: runs/tcx_ch_placed.png runs/tcx_placed.png

runs/%_placed.png: build/%/5_place.odb scripts/layout_picture.tcl
	DB=$< OUT=$@ CONGESTION=build/$*/reports/5_place.congestion.csv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee build/$*/logs/picture.log | grep "^congestion"

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# continuous integration
# bench and mutants at both levels beside the partition's flow; the top is judged early on its netlist
CI_CORES ?= 4
.PHONY: ci ci-signoff-tcx ci-signoff-tcx_ch ci-layout
ci:
	$(MAKE) -j3 --output-sync=target ci-signoff-tcx ci-signoff-tcx_ch ci-layout THREADS=6
	@echo "ci: all checks passed"

ci-signoff-tcx:
	signoff run signoff/tcx.toml --only lock,design,bench,mutants --out build/signoff/ci_tcx -j $(CI_CORES)

ci-signoff-tcx_ch:
	signoff run signoff/tcx_ch.toml --only lock,design,bench,mutants --out build/signoff/ci_tcx_ch -j $(CI_CORES)

ci-layout: build/tcx/1_synth.v
	$(MAKE) ci-flow ci-flow-bad check-floorplan-bad
	signoff run signoff/tcx_ch.toml --early build/tcx_ch/5_place.odb
	signoff run signoff/tcx.toml --early build/tcx/1_synth.v
