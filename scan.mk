PYTHON_EXE ?= python3
OPENROAD ?= openroad
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7

# scan shift simulation
# SCAN_BUILD points the check at copies of build/.
SCAN_BUILD ?= build
SCAN_DIR ?= build/scan
SCAN_STAGE ?= 8_final
SCAN_LIMIT ?= 800

scan_db = $(SCAN_BUILD)/$(1)/$(SCAN_STAGE).odb
scan_chains = $(SCAN_BUILD)/$(1)/reports/scan_chains.txt
SCAN_SHIFT = $(PYTHON_EXE) scripts/scan_shift.py --openroad $(OPENROAD) --platform $(PLATFORM_DIR) --limit $(SCAN_LIMIT) \
  --macro-model tb/models/fakeregfile_128x64.v

.PHONY: scan-shift scan-shift-tcx_ch scan-shift-tcx scan-shift-bad scan-shift-bad-chain scan-shift-bad-report
scan-shift: scan-shift-tcx_ch scan-shift-tcx
scan-shift-bad: scan-shift-bad-chain scan-shift-bad-report

scan-shift-tcx_ch: $(call scan_db,tcx_ch)
	$(SCAN_SHIFT) --level tcx_ch --db $(call scan_db,tcx_ch) --chains $(call scan_chains,tcx_ch) \
	  --clocks core_clk rx_clk --work $(SCAN_DIR)/tcx_ch

# each partition's rx_clk chains run on that channel's own rx clock
scan-shift-tcx: $(call scan_db,tcx) $(call scan_db,tcx_ch)
	$(SCAN_SHIFT) --level tcx --db $(call scan_db,tcx) --chains $(call scan_chains,tcx) \
	  --block tcx_ch --block-db $(call scan_db,tcx_ch) --block-chains $(call scan_chains,tcx_ch) \
	  --instance u_ch0:0:rx_clk=rx_clk0 --instance u_ch1:12:rx_clk=rx_clk1 \
	  --instance u_ch2:24:rx_clk=rx_clk2 --instance u_ch3:36:rx_clk=rx_clk3 \
	  --clocks core_clk axi_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 --work $(SCAN_DIR)/tcx

# the check must fail on a partition netlist with chain 5 cut, and name that chain
scan-shift-bad-chain: $(call scan_db,tcx_ch)
	@mkdir -p $(SCAN_DIR)/bad_chain
	DB=$(call scan_db,tcx_ch) CHAINS=$(call scan_chains,tcx_ch) OUT=$(SCAN_DIR)/bad_chain/tcx_ch.v \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_broken_chain.tcl > $(SCAN_DIR)/bad_chain/recipe.log 2>&1
	@if $(SCAN_SHIFT) --level tcx_ch --netlist $(SCAN_DIR)/bad_chain/tcx_ch.v --chains $(call scan_chains,tcx_ch) \
	  --clocks core_clk rx_clk --work $(SCAN_DIR)/bad_chain > $(SCAN_DIR)/bad_chain/check.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; fi
	@if ! grep -Eq '^ +5 .* broken' $(SCAN_DIR)/bad_chain/scan_shift.rpt; then \
	  echo "scan shift failed, but not on the broken chain"; cat $(SCAN_DIR)/bad_chain/check.log; exit 1; fi
	@grep -E '^ +5 ' $(SCAN_DIR)/bad_chain/scan_shift.rpt
	@echo "scan shift failed the broken chain, as it must"

# and on a chain report with two flops swapped in chain 2, chain 3 on the wrong clock, and a limit of 600
scan-shift-bad-report: $(call scan_db,tcx_ch)
	@mkdir -p $(SCAN_DIR)/bad_report
	$(PYTHON_EXE) tests/cases/scan_misreported_chains.py $(call scan_chains,tcx_ch) $(SCAN_DIR)/bad_report/scan_chains.txt
	@if $(SCAN_SHIFT) --limit 600 --level tcx_ch --db $(call scan_db,tcx_ch) --chains $(SCAN_DIR)/bad_report/scan_chains.txt \
	  --clocks core_clk rx_clk --work $(SCAN_DIR)/bad_report > $(SCAN_DIR)/bad_report/check.log 2>&1; then \
	  echo "scan shift passed a wrong chain report"; exit 1; fi
	@for pattern in '^ +2 .* out of the listed order' '^ +3 .* clock differs' '^ +4 .* longer than the limit of 600'; do \
	  if ! grep -Eq "$$pattern" $(SCAN_DIR)/bad_report/scan_shift.rpt; then \
	    echo "scan shift missed: $$pattern"; cat $(SCAN_DIR)/bad_report/check.log; exit 1; fi; \
	done
	@grep -E '^ +[234] ' $(SCAN_DIR)/bad_report/scan_shift.rpt
	@echo "scan shift failed the wrong chain report, as it must"
