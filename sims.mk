# icarus simulations
IVERILOG ?= iverilog
VVP ?= vvp
SIM_BUILD ?= build/sims
SIM_TIMEOUT ?= 300
SIM_FLAGS := -g2012 -Wall -Wno-timescale
SIM_RTL ?= $(or $(TCX_RTL),$(sort $(wildcard rtl/lib/*.v rtl/ch/*.v rtl/top/*.v)))
SIM_MODELS := tb/models/fakeregfile_128x64.v
SIM_CELLS ?= $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: sims sim-fourstate sim-fourstate-bad sim-latency sim-latency-bad
sims: sim-fourstate sim-fourstate-bad sim-latency sim-latency-bad

# clock gate cell, taken afresh into each run's directory
# only the gate and its latch primitive are taken, because the other cells of the file use specify paths that icarus rejects
define sim_cell_model
@mkdir -p $(1)
awk '/^primitive altos_latch /{keep=1} keep{print} /^endprimitive/{if (keep) exit}' $(SIM_CELLS) > $(1)/clock_gate_cell.v
awk '/^module ICGx2_ASAP7_75t_R /,/^endmodule/' $(SIM_CELLS) >> $(1)/clock_gate_cell.v
@grep -q '^endprimitive' $(1)/clock_gate_cell.v
@grep -q '^module ICGx2_ASAP7_75t_R ' $(1)/clock_gate_cell.v
endef

# compile a bench from its top, image and sources
# any line from the compiler fails the build, since a warning here is usually a port or width slip
define sim_compile
@mkdir -p $(dir $(2))
$(IVERILOG) $(SIM_FLAGS) -s $(1) -o $(2) $(3) > $(2).log 2>&1 || { cat $(2).log; exit 1; }
@if [ -s $(2).log ]; then cat $(2).log; echo "$(1): compiler output above"; exit 1; fi
endef

# scratch copy of the rtl with a patch from tests/cases applied
define sim_patched_rtl
rm -rf $(1)
mkdir -p $(1)
cp --parents $(SIM_RTL) $(1)
patch -p1 -s -d $(1) < $(2)
endef

# four-state start
sim-fourstate:
	$(call sim_cell_model,$(SIM_BUILD)/fourstate)
	$(call sim_compile,tcx_fourstate_tb,$(SIM_BUILD)/fourstate/tb.vvp,tb/tcx_fourstate_tb.v $(SIM_BUILD)/fourstate/clock_gate_cell.v $(SIM_RTL) $(SIM_MODELS))
	@for start in all_resets without_rx_reset; do \
	  log=$(SIM_BUILD)/fourstate/$$start.log; \
	  timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_BUILD)/fourstate/tb.vvp +$$start > $$log 2>&1 || { tail -30 $$log; exit 1; }; \
	  if grep -Eiq 'fail|warning|error|sorry' $$log || ! grep -qx 'FOURSTATE PASS' $$log; then tail -30 $$log; echo "fourstate $$start: no pass"; exit 1; fi; \
	  echo "$$start: $$(grep '^checked' $$log)"; \
	done
	@echo "FOURSTATE PASS"

# the check must fail when the arbiter's priority register loses its reset
sim-fourstate-bad:
	$(call sim_cell_model,$(SIM_BUILD)/fourstate_bad)
	$(call sim_patched_rtl,$(SIM_BUILD)/fourstate_bad/rtl_copy,tests/cases/fourstate_arbiter_no_reset.patch)
	$(call sim_compile,tcx_fourstate_tb,$(SIM_BUILD)/fourstate_bad/tb.vvp,tb/tcx_fourstate_tb.v $(SIM_BUILD)/fourstate_bad/clock_gate_cell.v $(addprefix $(SIM_BUILD)/fourstate_bad/rtl_copy/,$(SIM_RTL)) $(SIM_MODELS))
	@if timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_BUILD)/fourstate_bad/tb.vvp > $(SIM_BUILD)/fourstate_bad/run.log 2>&1; then \
	  echo "fourstate passed an arbiter without its reset"; exit 1; fi
	@if ! grep -q '^unknown output rec_valid' $(SIM_BUILD)/fourstate_bad/run.log || ! grep -q 'FOURSTATE FAIL' $(SIM_BUILD)/fourstate_bad/run.log; then \
	  tail -30 $(SIM_BUILD)/fourstate_bad/run.log; echo "fourstate failed, but not on an unknown rec_valid"; exit 1; fi
	@grep -m 3 '^unknown output' $(SIM_BUILD)/fourstate_bad/run.log
	@echo "fourstate failed the arbiter without its reset, as it must"

# latency from the elastic buffer read to the east output register
sim-latency:
	$(call sim_cell_model,$(SIM_BUILD)/latency)
	$(call sim_compile,tcx_latency_tb,$(SIM_BUILD)/latency/tb.vvp,tb/tcx_latency_tb.v $(SIM_BUILD)/latency/clock_gate_cell.v $(SIM_RTL) $(SIM_MODELS))
	timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_BUILD)/latency/tb.vvp > $(SIM_BUILD)/latency/run.log 2>&1 || { tail -30 $(SIM_BUILD)/latency/run.log; exit 1; }
	@if grep -Eiq 'fail|warning|error|sorry' $(SIM_BUILD)/latency/run.log || ! grep -qx 'LATENCY PASS' $(SIM_BUILD)/latency/run.log; then \
	  tail -30 $(SIM_BUILD)/latency/run.log; echo "latency: no pass"; exit 1; fi
	@sed -n '/^channel  age limit/,$$p' $(SIM_BUILD)/latency/run.log | grep -v 'finish called'

# the check must fail with rec_ready held low past the read, and with eight more stages in the partition
sim-latency-bad:
	$(call sim_cell_model,$(SIM_BUILD)/latency_bad)
	$(call sim_compile,tcx_latency_tb,$(SIM_BUILD)/latency_bad/tb.vvp,tb/tcx_latency_tb.v $(SIM_BUILD)/latency_bad/clock_gate_cell.v $(SIM_RTL) $(SIM_MODELS))
	@if timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_BUILD)/latency_bad/tb.vvp $$(cat tests/cases/latency_stalled_ready.args) > $(SIM_BUILD)/latency_bad/stalled.log 2>&1; then \
	  echo "latency passed with rec_ready held low"; exit 1; fi
	@if ! grep -q '^LATENCY FAIL: latency above the limit' $(SIM_BUILD)/latency_bad/stalled.log; then \
	  tail -30 $(SIM_BUILD)/latency_bad/stalled.log; echo "latency failed, but not on the limit"; exit 1; fi
	@echo "latency failed with rec_ready held low, as it must"
	$(call sim_patched_rtl,$(SIM_BUILD)/latency_bad/rtl_copy,tests/cases/latency_extra_stages.patch)
	$(call sim_compile,tcx_latency_tb,$(SIM_BUILD)/latency_bad/staged.vvp,tb/tcx_latency_tb.v $(SIM_BUILD)/latency_bad/clock_gate_cell.v $(addprefix $(SIM_BUILD)/latency_bad/rtl_copy/,$(SIM_RTL)) $(SIM_MODELS))
	@if timeout $(SIM_TIMEOUT) $(VVP) -n $(SIM_BUILD)/latency_bad/staged.vvp > $(SIM_BUILD)/latency_bad/staged.log 2>&1; then \
	  echo "latency passed a partition with eight more stages"; exit 1; fi
	@if ! grep -q '^LATENCY FAIL: latency above the limit' $(SIM_BUILD)/latency_bad/staged.log; then \
	  tail -30 $(SIM_BUILD)/latency_bad/staged.log; echo "latency failed, but not on the limit"; exit 1; fi
	@echo "latency failed a partition with eight more stages, as it must"
