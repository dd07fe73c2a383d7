# =============================================================================
# backend.mk : dfm_tile scan, clock tree, routing and final views
# =============================================================================

.PHONY: tile-scan tile-cts tile-groute tile-route tile-eco tile-final tile-gds \
        tile-scan-shift test-scan-shift tile-signoff

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
tile-scan:   $(TILE)/scan.odb
tile-cts:    $(TILE)/cts.odb
tile-groute: $(TILE)/groute.odb
tile-route:  $(TILE)/route.odb
tile-eco:    $(TILE)/eco.odb
tile-final:  $(TILE)/final.odb
tile-gds:    $(TILE)/final.gds

$(TILE)/scan.odb: $(TILE)/place.odb flow/dfm_tile/scan.tcl $(TILE_FLOW)
	$(TILE_ENV) $(call run,$(OPENROAD) flow/dfm_tile/scan.tcl,$(TILE)/scan.log)

$(TILE)/cts.odb: $(TILE)/scan.odb flow/dfm_tile/clock.tcl $(TILE_FLOW)
	$(TILE_ENV) $(call run,$(OPENROAD) flow/dfm_tile/clock.tcl,$(TILE)/cts.log)

$(TILE)/groute.odb: $(TILE)/cts.odb flow/dfm_tile/route.tcl $(TILE_FLOW)
	$(TILE_ENV) STEP=global $(call run,$(OPENROAD) flow/dfm_tile/route.tcl,$(TILE)/groute.log)

$(TILE)/route.odb: $(TILE)/groute.odb flow/dfm_tile/route.tcl $(TILE_FLOW)
	$(TILE_ENV) STEP=detail $(call run,$(OPENROAD) flow/dfm_tile/route.tcl,$(TILE)/route.log)

$(TILE)/eco_groute.odb: $(TILE)/route.odb flow/dfm_tile/route.tcl $(TILE_FLOW)
	$(TILE_ENV) STEP=eco $(call run,$(OPENROAD) flow/dfm_tile/route.tcl,$(TILE)/eco.log)

$(TILE)/eco.odb: $(TILE)/eco_groute.odb flow/dfm_tile/route.tcl $(TILE_FLOW)
	$(call route_rounds,$(TILE_ENV),$(TILE),flow/dfm_tile/route.tcl)

# The GDS and netlist come from the same session as the final database
$(TILE)/final.odb: $(TILE)/eco.odb flow/dfm_tile/final.tcl $(TILE_FLOW)
	$(TILE_ENV) $(call run,$(OPENROAD) flow/dfm_tile/final.tcl,$(TILE)/final.log)

$(TILE)/final.v $(TILE)/final.gds: $(TILE)/final.odb

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# Cell models are generated from the kit's Liberty into the build folder. The
# broken case rewires one scan input in a copy of the netlist, and the
# simulation must fail on it.
SCAN_SIM    := $(TILE)/scan_shift
SCAN_MODELS := $(SCAN_SIM)/cells.v
SCAN_BROKEN := tests/cases/scan_broken_chain.sed

$(SCAN_MODELS): tools/scan_shift/cell_models.tcl flow/lib/libraries.tcl
	mkdir -p $(@D)
	MODELS=$@ $(call run,$(YOSYS) -c tools/scan_shift/cell_models.tcl,$(SCAN_SIM)/cell_models.log)

tile-scan-shift: $(TILE)/final.v $(SCAN_MODELS) tools/scan_shift/scan_shift_tb.sv tools/scan_shift/scan_flush.svh tools/scan_shift/run.sh
	tools/scan_shift/run.sh $(TILE)/final.v $(TILE)/scan.chains $(SCAN_SIM)/good

test-scan-shift: $(TILE)/final.v $(SCAN_MODELS) tools/scan_shift/scan_shift_tb.sv tools/scan_shift/scan_flush.svh tools/scan_shift/run.sh $(SCAN_BROKEN)
	sed -f $(SCAN_BROKEN) $(TILE)/final.v > $(SCAN_SIM)/broken.v
	! cmp -s $(TILE)/final.v $(SCAN_SIM)/broken.v
	! tools/scan_shift/run.sh $(SCAN_SIM)/broken.v $(TILE)/scan.chains $(SCAN_SIM)/broken > $(SCAN_SIM)/broken.log 2>&1
	grep '^SCAN FAIL' $(SCAN_SIM)/broken.log

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
tile-signoff: $(TILE)/final.odb $(TILE)/final.gds
	signoff run signoff/dfm_tile.toml -j $(THREADS) --out build/signoff/dfm_tile
