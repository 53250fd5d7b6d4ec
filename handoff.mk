# hand-off views of both levels, from the databases that sign-off judges
HANDOFF_DB ?= build
HANDOFF_DIR ?= build/handoff
HANDOFF_LEVELS := tcx_ch tcx
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func scan
HANDOFF_THREADS ?= $(or $(THREADS),4)
PLATFORM_DIR ?= /opt/orfs/flow/platforms/asap7
OPENROAD ?= openroad

# the constraint files of each mode, as signoff/LEVEL.toml lists them
mode_sdc = $(shell python3 -c 'import sys, tomllib; print(" ".join(next(m["sdc"] for m in tomllib.load(open(sys.argv[1], "rb"))["mode"] if m["name"] == sys.argv[2])))' signoff/$(1).toml $(2))

handoff_session = LEVEL=$(1) DB_DIR=$(HANDOFF_DB) OUT_DIR=$(HANDOFF_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(HANDOFF_THREADS) $(2) \
  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff.tcl > $(HANDOFF_DIR)/logs/$(1)_$(3).log 2>&1 \
  || { tail -20 $(HANDOFF_DIR)/logs/$(1)_$(3).log; exit 1; }

handoff_files = $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/,$(level).gds $(level).lef $(level).v $(level)_pg.v $(level).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) $(foreach mode,$(HANDOFF_MODES),$(level).$(mode).sdc)))

.PHONY: handoff
handoff: $(HANDOFF_DIR)/manifest.txt

define handoff_level
# the top's GDS already holds the partition's, so both are taken as built
$(HANDOFF_DIR)/$(1)/$(1).gds: $(HANDOFF_DB)/$(1)/8_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

# abstract, netlists and parasitics in one session
$(HANDOFF_DIR)/$(1)/$(1).lef $(HANDOFF_DIR)/$(1)/$(1).v $(HANDOFF_DIR)/$(1)/$(1)_pg.v $(HANDOFF_DIR)/$(1)/$(1).spef &: $(HANDOFF_DB)/$(1)/8_final.odb scripts/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)/logs
	$$(call handoff_session,$(1),VIEW=layout,layout)
	@test -s $(HANDOFF_DIR)/$(1)/$(1).spef

$(HANDOFF_DIR)/$(1)/$(1)_%.lib: $(HANDOFF_DIR)/$(1)/$(1).spef $(foreach block,$(2),$(HANDOFF_DIR)/$(block)/$(block)_%.lib) scripts/handoff.tcl flow/lib/view_derate.tcl
	$$(call handoff_session,$(1),VIEW=lib CORNER=$$*,$$*)
	@test -s $$@

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_DIR)/$(1)/$(1).spef $(foreach block,$(2),$(HANDOFF_DIR)/$(block)/$(block)_SS.lib) $$$$(call mode_sdc,$(1),$$$$*)
	$$(call handoff_session,$(1),VIEW=sdc MODE=$$* SDC_FILES="$$(call mode_sdc,$(1),$$*)",$$*_sdc)
	@test -s $$@
endef
.SECONDEXPANSION:
$(eval $(call handoff_level,tcx_ch,))
$(eval $(call handoff_level,tcx,tcx_ch))

# each file with its size and sha256, and the commit it was built from
$(HANDOFF_DIR)/manifest.txt: $(handoff_files)
	@{ echo "commit $$(git rev-parse HEAD)$$([ -z "$$(git status --porcelain)" ] || echo ' with local changes')"; \
	  cd $(HANDOFF_DIR) && for file in $(patsubst $(HANDOFF_DIR)/%,%,$^); do \
	    printf '%s %d %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); done; } > $@.new
	@mv $@.new $@
	@cat $@
