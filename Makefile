SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_DIR := build/kit
OPENROAD ?= openroad
PYTHON_EXE ?= python3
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
STAGES := 2_floorplan 3_scan 4_grid 5_place 6_clock 7_route 7_eco 7_eco2 8_final
CORNERS := SS TT FF
CELL_GROUPS := AO INVBUF OA SIMPLE SEQ

# library scripts that a stage sources besides its own
STAGE_LIBS_5_place := flow/lib/stitch.tcl
STAGE_LIBS_6_clock := flow/lib/clock_tree.tcl
STAGE_LIBS_7_route := flow/lib/clock_tree.tcl
STAGE_LIBS_7_eco := flow/lib/reroute.tcl flow/lib/clock_tree.tcl flow/lib/router_pin.tcl
STAGE_LIBS_7_eco2 := flow/lib/clock_tree.tcl flow/lib/router_pin.tcl

level_inputs = flow/lib/common.tcl flow/$(1)/setup.tcl $(sort $(wildcard constraints/$(1).*))
abstract_views = build/tcx_ch/$(1)/tcx_ch.lef $(foreach corner,$(CORNERS),build/tcx_ch/$(1)/tcx_ch_$(corner).lib)
ABSTRACT := $(call abstract_views,abstract)
ABSTRACT_tcx_ch :=
ABSTRACT_tcx := $(ABSTRACT)

.PHONY: all synth place clock abstract ci-flow ci-flow-bad check-floorplan check-floorplan-bad early pictures clean FORCE
all: build/tcx_ch/8_final.gds $(ABSTRACT) build/tcx/8_final.gds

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
# each stage hashes its own script, the level's setup and constraints, the database before it and, at the
# top, the partition's final views, so a top stage reruns whenever the content of those views changes
define openroad_stage
build/%/$(1).stamp: $(2) $$$$(ABSTRACT_$$$$*) FORCE
	$$(call stamp,$$(filter-out FORCE,$$^) flow/lib/$(3).tcl $$(STAGE_LIBS_$(1)) $$(call level_inputs,$$*) $$(wildcard $(foreach file,$(4),flow/$$*/$(file).tcl)),$(1))

build/%/$(1).odb: build/%/$(1).stamp
	@mkdir -p build/$$*/logs build/$$*/reports
	@rm -f build/$$*/$(1).reroute
	LEVEL=$$* STAGE=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/$(3).tcl 2>&1 | tee build/$$*/logs/$(1).log > /dev/null
	@# an ECO round whose incremental route stopped on DRT-1231 is routed again, each try in a session of its
	@# own, until the reroute step removes its marker: named nets first, then every signal wire (at most five)
	@tries=0; while [ -f build/$$*/$(1).reroute ]; do \
	  tries=$$$$((tries + 1)); \
	  if [ $$$$tries -gt 5 ]; then echo "stage $(1): reroute marker left after 5 sessions" >&2; exit 1; fi; \
	  LEVEL=$$* STAGE=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/reroute.tcl 2>&1 | tee -a build/$$*/logs/$(1).log > /dev/null; \
	done
	@grep -h "^stage " build/$$*/logs/$(1).log || true
	@# a stage that keeps its input database copies it with the input's date
	@touch $$@
endef
.SECONDEXPANSION:
$(eval $(call openroad_stage,2_floorplan,build/%/1_synth.v,floorplan,floorplan))
$(eval $(call openroad_stage,3_scan,build/%/2_floorplan.odb,scan,))
$(eval $(call openroad_stage,4_grid,build/%/3_scan.odb,grid,))
$(eval $(call openroad_stage,5_place,build/%/4_grid.odb,place,eco))
$(eval $(call openroad_stage,6_clock,build/%/5_place.odb,clock,clock))
$(eval $(call openroad_stage,7_route,build/%/6_clock.odb,route,route))
$(eval $(call openroad_stage,7_eco,build/%/7_route.odb,eco,route))
$(eval $(call openroad_stage,7_eco2,build/%/7_eco.odb,eco,route))
$(eval $(call openroad_stage,8_final,build/%/7_eco2.odb,final,))

# gds
# the layer map and every lef path of the klayout technology count from the folder of the def
GDS_tcx_ch :=
GDS_tcx := build/tcx_ch/8_final.gds
LEF_tcx_ch :=
LEF_tcx := build/tcx_ch/abstract/tcx_ch.lef
build/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ --reference-dir build/$* --use-relative-paths \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(abspath $(LEF_$*))

build/%/8_final.gds: build/%/8_final.odb build/%/klayout.lyt $$(GDS_$$*)
	cd build/$* && GDS_ALLOW_EMPTY='fakeregfile.*' klayout -zz -rd design_name=$* -rd in_def=8_final.def \
	  -rd in_files="$(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(abspath $(GDS_$*))" \
	  -rd config_file= -rd seal_file= -rd layer_map= -rd out_file=8_final.gds -rd tech_file=klayout.lyt \
	  -rm $(FLOW_HOME)/util/def2stream.py > logs/8_gds.log 2>&1 || { grep -E "ERROR|rror" logs/8_gds.log; exit 1; }
	@test -s $@
	$(PYTHON_EXE) scripts/gds_layer_count.py build/$*/8_final.odb $@ | tee build/$*/reports/8_gds_layers.txt

# partition abstract, one session a corner, from the routed and extracted partition
define abstract_rules
build/tcx_ch/$(1)/tcx_ch.stamp: build/tcx_ch/$(2).odb FORCE
	$$(call stamp,build/tcx_ch/$(2).odb $$(wildcard build/tcx_ch/$(2).spef) flow/lib/abstract.tcl flow/lib/view_derate.tcl $$(call level_inputs,tcx_ch),$(1))

build/tcx_ch/$(1)/tcx_ch.lef: build/tcx_ch/$(1)/tcx_ch.stamp
	LEVEL=tcx_ch CORNER=SS VIEW=lef SOURCE=$(2) ABSTRACT_DIR=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/abstract.tcl 2>&1 | tee build/tcx_ch/logs/$(1)_lef.log > /dev/null

build/tcx_ch/$(1)/tcx_ch_%.lib: build/tcx_ch/$(1)/tcx_ch.stamp
	LEVEL=tcx_ch CORNER=$$* VIEW=lib SOURCE=$(2) ABSTRACT_DIR=$(1) $(OPENROAD) -no_init -threads $(THREADS) -exit flow/lib/abstract.tcl 2>&1 | tee build/tcx_ch/logs/$(1)_$$*.log > /dev/null
	@test -s $$@
endef
$(eval $(call abstract_rules,abstract,8_final))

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
pictures: runs/tcx_ch_placed.png runs/tcx_placed.png runs/tcx_ch_final.png runs/tcx_final.png

runs/%_final.png: build/%/8_final.odb scripts/layout_picture.tcl
	DB=$< OUT=$@ CONGESTION=build/$*/reports/8_final.congestion.csv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee build/$*/logs/picture_final.log | grep "^congestion"

runs/%_placed.png: build/%/5_place.odb scripts/layout_picture.tcl
	DB=$< OUT=$@ CONGESTION=build/$*/reports/5_place.congestion.csv QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -no_splash -exit scripts/layout_picture.tcl 2>&1 | tee build/$*/logs/picture.log | grep "^congestion"

# checks of the project's own
include sims.mk
include scan.mk
include checks.mk
include ir.mk
include handoff.mk
include signoff.mk

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level))

# continuous integration
# bench and mutants at both levels beside the partition's flow; the top is judged early on its netlist
CI_CORES ?= 4
.PHONY: ci ci-signoff-tcx ci-signoff-tcx_ch ci-layout
ci:
	$(MAKE) -j4 --output-sync=target ci-signoff-tcx ci-signoff-tcx_ch ci-layout sims THREADS=6
	@echo "ci: all checks passed"

ci-signoff-tcx:
	signoff run signoff/tcx.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tcx -j $(CI_CORES)

ci-signoff-tcx_ch:
	signoff run signoff/tcx_ch.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_tcx_ch -j $(CI_CORES)

ci-layout: build/tcx/1_synth.v
	$(MAKE) ci-flow ci-flow-bad check-floorplan-bad
	signoff run signoff/tcx_ch.toml --early build/tcx_ch/5_place.odb
	signoff run signoff/tcx.toml --early build/tcx/1_synth.v
