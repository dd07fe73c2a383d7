# =============================================================================
# backend_top.mk : dfm scan, clock tree, routing and final views
# =============================================================================

.PHONY: top-scan top-cts top-groute top-route top-final top-gds

TOP_BACKEND_ENV := $(TOP_ENV) TILE_CHAINS=$(CURDIR)/$(TILE)/scan.chains

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
top-scan:   $(TOP)/scan.odb
top-cts:    $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route:  $(TOP)/route.odb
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

$(TOP)/final.odb: $(TOP)/route.odb flow/dfm/final.tcl $(TOP_FLOW)
	$(TOP_BACKEND_ENV) STEP=final $(call run,$(OPENROAD) flow/dfm/final.tcl,$(TOP)/final.log)

$(TOP)/final.v $(TOP)/final.def: $(TOP)/final.odb

# The top's GDS waits for the tile's, which it holds as instances
$(TOP)/final.gds: $(TOP)/final.odb $(TILE)/final.gds flow/dfm/final.tcl
	$(TOP_BACKEND_ENV) TILE_GDS=$(CURDIR)/$(TILE)/final.gds STEP=gds \
	$(call run,$(OPENROAD) flow/dfm/final.tcl,$(TOP)/gds.log)
