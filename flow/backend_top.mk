# =============================================================================
# backend_top.mk : dfm scan, clock tree, routing and final views
# =============================================================================

.PHONY: top-scan top-cts top-groute top-route top-eco top-final top-gds top-scan-shift test-top-scan-shift

TOP_BACKEND_ENV := $(TOP_ENV) TILE_CHAINS=$(CURDIR)/$(TILE)/scan.chains

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
top-scan:   $(TOP)/scan.odb
top-cts:    $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route:  $(TOP)/route.odb
top-eco:    $(TOP)/eco.odb
top-final:  $(TOP)/final.odb
top-gds:    $(TOP)/final.gds

$(TOP)/scan.odb: $(TOP)/place.odb $(TILE)/scan.chains flow/dfm/scan.tcl $(TOP_FLOW)
	$(TOP_BACKEND_ENV) $(call run,$(OPENROAD) flow/dfm/scan.tcl,$(TOP)/scan.log)

$(TOP)/scan.chains: $(TOP)/scan.odb

$(TOP)/cts.odb: $(TOP)/scan.odb flow/dfm/clock.tcl $(TOP_FLOW)
	$(TOP_BACKEND_ENV) $(call run,$(OPENROAD) flow/dfm/clock.tcl,$(TOP)/cts.log)

$(TOP)/groute.odb: $(TOP)/cts.odb flow/dfm/route.tcl $(TOP_FLOW)
	$(TOP_BACKEND_ENV) STEP=global $(call run,$(OPENROAD) flow/dfm/route.tcl,$(TOP)/groute.log)

$(TOP)/route.odb: $(TOP)/groute.odb flow/dfm/route.tcl $(TOP_FLOW)
	$(TOP_BACKEND_ENV) STEP=detail $(call run,$(OPENROAD) flow/dfm/route.tcl,$(TOP)/route.log)

$(TOP)/eco_groute.odb: $(TOP)/route.odb flow/dfm/route.tcl $(TOP_FLOW)
	$(TOP_BACKEND_ENV) STEP=eco $(call run,$(OPENROAD) flow/dfm/route.tcl,$(TOP)/eco.log)

$(TOP)/eco.odb: $(TOP)/eco_groute.odb flow/dfm/route.tcl $(TOP_FLOW)
	$(call route_rounds,$(TOP_BACKEND_ENV),$(TOP),flow/dfm/route.tcl)

$(TOP)/final.odb: $(TOP)/eco.odb flow/dfm/final.tcl $(TOP_FLOW)
	$(TOP_BACKEND_ENV) STEP=final $(call run,$(OPENROAD) flow/dfm/final.tcl,$(TOP)/final.log)

$(TOP)/final.v $(TOP)/final.def: $(TOP)/final.odb

# The top's GDS waits for the tile's, which it holds as instances
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds flow/dfm/final.tcl
	$(TOP_BACKEND_ENV) TILE_GDS=$(CURDIR)/$(TILE)/final.gds STEP=gds \
	$(call run,$(OPENROAD) flow/dfm/final.tcl,$(TOP)/gds.log)

# -----------------------------------------------------------------------------
# Scan shift simulation
# -----------------------------------------------------------------------------
# Each tile instance runs the tile's own netlist. The broken case swaps
# chains 0 and 1 at a tile input, and the simulation must fail on it.
TOP_SCAN_SIM    := $(TOP)/scan_shift
TOP_SCAN_MODELS := $(TOP_SCAN_SIM)/cells.v
TOP_SCAN_BROKEN := tests/cases/scan_top_crossed_chains.sed
TOP_SCAN_TOOLS  := tools/scan_shift/scan_shift_top_tb.sv tools/scan_shift/scan_flush.svh tools/scan_shift/run_top.sh \
                   tools/scan_shift/clock_gate_model.v tb/models/fakeregfile_128x64.sv

$(TOP_SCAN_MODELS): tools/scan_shift/cell_models.tcl flow/lib/libraries.tcl
	mkdir -p $(@D)
	MODELS=$@ $(call run,$(YOSYS) -c tools/scan_shift/cell_models.tcl,$(TOP_SCAN_SIM)/cell_models.log)

top-scan-shift: $(TOP)/final.v $(TILE)/final.v $(TOP)/scan.chains $(TOP_SCAN_MODELS) $(TOP_SCAN_TOOLS)
	tools/scan_shift/run_top.sh $(TOP)/final.v $(TILE)/final.v $(TOP)/scan.chains $(TOP_SCAN_SIM)/good

test-top-scan-shift: $(TOP)/final.v $(TILE)/final.v $(TOP)/scan.chains $(TOP_SCAN_MODELS) $(TOP_SCAN_TOOLS) $(TOP_SCAN_BROKEN)
	sed -f $(TOP_SCAN_BROKEN) $(TOP)/final.v > $(TOP_SCAN_SIM)/broken.v
	! cmp -s $(TOP)/final.v $(TOP_SCAN_SIM)/broken.v
	! tools/scan_shift/run_top.sh $(TOP_SCAN_SIM)/broken.v $(TILE)/final.v $(TOP)/scan.chains $(TOP_SCAN_SIM)/broken > $(TOP_SCAN_SIM)/broken.log 2>&1
	grep '^SCAN FAIL' $(TOP_SCAN_SIM)/broken.log
