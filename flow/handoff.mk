# =============================================================================
# handoff.mk : hand-off views and the full sign-off run
# =============================================================================

.PHONY: top-abstract handoff signoff

CORNER_NAMES := ss tt ff
MODE_NAMES   := func shift
HANDOFF      := build/handoff

# -----------------------------------------------------------------------------
# Top views
# -----------------------------------------------------------------------------
top-abstract: $(TOP)/abstract/dfm.lef $(addprefix $(TOP)/abstract/dfm_,$(addsuffix .lib,$(CORNER_NAMES)))

# Each Liberty view is written in a session with its corner alone
$(TOP)/abstract/dfm_%.lib: $(TOP)/final.odb flow/dfm/abstract.tcl $(TOP_FLOW)
	mkdir -p $(@D)
	$(TOP_BACKEND_ENV) CORNERS=$* $(call run,$(OPENROAD) flow/dfm/abstract.tcl,$(TOP)/abstract/$*.log)

$(TOP)/abstract/dfm.lef: $(TOP)/abstract/dfm_ss.lib

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------
# GDS, LEF, Liberty for each corner, netlist, SPEF, SDC for each mode and the
# slow- and fast-corner paths of each level. ASAP7 has one extraction rule
# set, so one SPEF serves every corner.
handoff_sdc = LEVEL=$(1) HANDOFF_SDC=$(CURDIR)/$(HANDOFF)/$(1)/$(1)_$(2).sdc $(OPENROAD) flow/handoff_sdc.tcl

handoff: tile-abstract top-abstract $(TILE)/final.gds $(TOP)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/dfm_tile $(HANDOFF)/dfm
	cp $(TILE)/final.gds   $(HANDOFF)/dfm_tile/dfm_tile.gds
	cp $(TILE)/final.v     $(HANDOFF)/dfm_tile/dfm_tile.v
	cp $(TILE)/final.spef  $(HANDOFF)/dfm_tile/dfm_tile.spef
	cp $(TILE)/final.paths $(HANDOFF)/dfm_tile/dfm_tile_paths.rpt
	cp $(TILE)/abstract/dfm_tile.lef $(TILE)/abstract/dfm_tile_*.lib $(HANDOFF)/dfm_tile/
	cp $(TOP)/final.gds   $(HANDOFF)/dfm/dfm.gds
	cp $(TOP)/final.v     $(HANDOFF)/dfm/dfm.v
	cp $(TOP)/final.spef  $(HANDOFF)/dfm/dfm.spef
	cp $(TOP)/final.paths $(HANDOFF)/dfm/dfm_paths.rpt
	cp $(TOP)/abstract/dfm.lef $(TOP)/abstract/dfm_*.lib $(HANDOFF)/dfm/
	$(foreach mode,$(MODE_NAMES),$(TILE_ENV) SDC_FILE=$(CURDIR)/flow/sdc/dfm_tile_$(mode).sdc \
	  $(call handoff_sdc,dfm_tile,$(mode)) > $(HANDOFF)/dfm_tile/sdc_$(mode).log 2>&1 || exit 1;)
	$(foreach mode,$(MODE_NAMES),$(TOP_BACKEND_ENV) SDC_FILE=$(CURDIR)/flow/sdc/dfm_$(mode).sdc \
	  $(call handoff_sdc,dfm,$(mode)) > $(HANDOFF)/dfm/sdc_$(mode).log 2>&1 || exit 1;)
	ls -l $(HANDOFF)/dfm_tile $(HANDOFF)/dfm | grep -v '\.log$$'

# -----------------------------------------------------------------------------
# Full sign-off
# -----------------------------------------------------------------------------
# Both levels from the checkout to GDS, then the scan shift simulations,
# sign-off of each level, the project's own checks and the hand-off views.
# The tile's scan flush and sign-off run beside the top's build, on
# SIDE_THREADS threads, with their output in build/signoff_tile.log. Each
# of these runs even when an earlier one fails, and the run fails if any
# did. The top's sign-off reads the tile's from build/signoff/dfm_tile, and
# the flat checks read both. Both sign-off runs record their figures in
# runs/signoff.csv.
SIDE_THREADS := 4

signoff:
	$(MAKE) --no-print-directory tile-gds tile-abstract
	status=0; \
	{ tile=0; \
	  $(MAKE) --no-print-directory tile-scan-shift test-scan-shift || tile=1; \
	  signoff run signoff/dfm_tile.toml -j $(SIDE_THREADS) --record --out build/signoff/dfm_tile || tile=1; \
	  exit $$tile; } > build/signoff_tile.log 2>&1 & side=$$!; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	wait $$side || status=1; \
	tail -40 build/signoff_tile.log; \
	$(MAKE) --no-print-directory top-scan-shift test-top-scan-shift || status=1; \
	signoff run signoff/dfm.toml -j $(THREADS) --record --out build/signoff/dfm || status=1; \
	$(MAKE) --no-print-directory -k checks test-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status
