# sign-off of both levels and the project's own checks
# The partition is built to GDS with its final views, the top against exactly those views, then sign-off
# runs on each level with --record, then the project's own checks and the hand-off views. Every step runs
# even after one fails, and the target fails at the end unless both levels give SIGNOFF PASS and every
# check passes.
# The partition's sign-off runs beside the top's build, which reads only the partition's views; the top's
# sign-off follows once the top is built. Thread counts are pinned: 8 for the top's stages and its sign-off,
# 4 for the partition's sign-off beside them.
SIGNOFF_JOBS_tcx_ch ?= 4
SIGNOFF_JOBS_tcx ?= 8
SIGNOFF_LOGS ?= build/signoff_logs
PROJECT_CHECKS := scan-shift sim-fourstate sim-latency flat-timing clock-report cell-share check-floorplan ir-sum gds-layers

.PHONY: signoff signoff-tcx_ch signoff-tcx project-checks
signoff:
	@mkdir -p $(SIGNOFF_LOGS)
	@rm -f $(SIGNOFF_LOGS)/*.pass
	@failed=""; \
	$(MAKE) -k -j2 --no-print-directory $(SIGNOFF_LOGS)/tcx_ch.pass all || true; \
	if [ -f $(SIGNOFF_LOGS)/tcx_ch.pass ]; then echo "signoff: signoff-tcx_ch passed"; \
	else echo "signoff: signoff-tcx_ch FAILED"; failed="$$failed signoff-tcx_ch"; fi; \
	for step in $(SIGNOFF_LOGS)/tcx.pass $(PROJECT_CHECKS) handoff; do \
	  if $(MAKE) --no-print-directory $$step; then echo "signoff: $$step passed"; \
	  else echo "signoff: $$step FAILED"; failed="$$failed $$step"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: both levels signed off and every check passed"

# a level passes only on SIGNOFF PASS; OPEN and PARTIAL leave it unsigned, and leave no .pass file
$(SIGNOFF_LOGS)/tcx_ch.pass: build/tcx_ch/8_final.gds $(ABSTRACT)
$(SIGNOFF_LOGS)/tcx.pass: build/tcx/8_final.gds
$(SIGNOFF_LOGS)/%.pass:
	@mkdir -p $(@D)
	signoff run signoff/$*.toml --record -j $(SIGNOFF_JOBS_$*) 2>&1 | tee $(SIGNOFF_LOGS)/$*.log
	@tail -n 1 $(SIGNOFF_LOGS)/$*.log | grep -q "^SIGNOFF PASS" || { echo "$*: $$(tail -n 1 $(SIGNOFF_LOGS)/$*.log)"; exit 1; }
	@touch $@

# one level's sign-off, run again whatever ran before
$(addprefix signoff-,$(LEVELS)): signoff-%:
	@rm -f $(SIGNOFF_LOGS)/$*.pass
	@$(MAKE) --no-print-directory $(SIGNOFF_LOGS)/$*.pass

project-checks:
	@failed=""; \
	for step in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "project checks failed:$$failed"; exit 1; fi

# routed shapes of each level's database against its gds, layer by layer
.PHONY: gds-layers gds-layers-bad
gds-layers: build/tcx_ch/8_final.gds build/tcx/8_final.gds
	$(foreach level,$(LEVELS),$(PYTHON_EXE) scripts/gds_layer_count.py build/$(level)/8_final.odb build/$(level)/8_final.gds &&) true

# the count must fail on a GDS that lacks one M2 shape of the partition
gds-layers-bad: build/tcx_ch/8_final.gds
	@mkdir -p build/flat
	$(PYTHON_EXE) tests/cases/gds_drop_shape.py build/tcx_ch/8_final.gds build/flat/bad_missing_m2.gds tcx_ch 20 0
	@if $(PYTHON_EXE) scripts/gds_layer_count.py build/tcx_ch/8_final.odb build/flat/bad_missing_m2.gds \
	  --lyt build/tcx_ch/klayout.lyt > build/flat/bad_gds_layers.log 2>&1; then \
	  echo "gds_layer_count passed a GDS without one M2 shape"; exit 1; \
	elif ! grep -q "M2" build/flat/bad_gds_layers.log; then \
	  cat build/flat/bad_gds_layers.log; echo "gds_layer_count failed, but not on M2"; exit 1; \
	else echo "gds_layer_count failed on the missing M2 shape, as it must"; fi
