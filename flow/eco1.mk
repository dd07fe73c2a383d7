# =============================================================================
# eco1.mk : ECO 1 on the routed top, spill register and held errors
# =============================================================================

.PHONY: eco1-source eco1-unit test-eco1-bench eco1-synth eco1 eco1-gds eco1-abstract eco1-scan-shift test-eco1-scan-shift \
        eco1-checks eco1-check-reset-x eco1-check-layout eco1-pictures

ECO1        := build/dfm_eco1
ECO1_SOURCE := build/eco1
ECO1_PATCH  := eco/dfm_eco1.patch
ECO1_DESIGN := build/eco1.json

# The ECO starts from the top's routed database, parasitics and chains as
# make signoff builds them, and never writes into the top's folder
ECO1_START  := $(TOP)/final.odb $(TOP)/final.spef $(TOP)/scan.chains
ECO1_ENV    := $(TOP_BACKEND_ENV) BUILD_DIR=$(CURDIR)/$(ECO1) START_DB=$(CURDIR)/$(TOP)/final.odb \
               START_SPEF=$(CURDIR)/$(TOP)/final.spef START_CHAINS=$(CURDIR)/$(TOP)/scan.chains

# -----------------------------------------------------------------------------
# Patched copy of the RTL and benches
# -----------------------------------------------------------------------------
# The copy holds what its unit benches need to run inside it with make.
# Sign-off reads a design description whose paths lead into the copy.
ECO1_COPIED := rtl tb tests model designs design.json Makefile
ECO1_INPUTS := $(ECO1_PATCH) design.json Makefile $(TOP_RTL) $(wildcard tb/*.sv tb/*.sh tb/models/*) \
               $(wildcard tests/*.mk tests/*/*) $(wildcard model/*.py designs/*.json)

eco1-source: $(ECO1_DESIGN)

$(ECO1_DESIGN): $(ECO1_INPUTS) tools/eco_design.py
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r $(ECO1_COPIED) $(ECO1_SOURCE)/
	patch -s -p1 -d $(ECO1_SOURCE) < $(ECO1_PATCH)
	python3 tools/eco_design.py $(ECO1_SOURCE)/design.json $(ECO1_SOURCE) > $@

# The copy's unit benches and their bad inputs, and the top bench's new
# checks seen failing on their bad copies and on release 1.0's report
eco1-unit: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE) unit test-unit

test-eco1-bench: $(ECO1_DESIGN)
	$(MAKE) --no-print-directory -C $(ECO1_SOURCE) test-bench-port test-bench-report RELEASE_RTL=$(CURDIR)/rtl

eco1-synth: $(ECO1_SOURCE)/synth.v

# The resynthesized patched RTL, which sign-off's equivalence check takes
$(ECO1_SOURCE)/synth.v: $(ECO1_DESIGN) flow/synth/synth.tcl flow/lib/libraries.tcl
	DESIGN=dfm RTL_FILES="$$(python3 tools/eco_design.py --files $(ECO1_DESIGN))" \
	BLACK_BOXES="dfm_tile fakeregfile_128x64" MACROS=1 KEEP_UNITS=1 \
	PERIOD_PS=$(PERIOD) NETLIST=$@ REPORT=$(ECO1_SOURCE)/synth.stat \
	$(call run,$(YOSYS) -c flow/synth/synth.tcl,$(ECO1_SOURCE)/synth.log)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
# The change is made, repaired on estimated wires and routed in change/.
# Its extracted wires then show what the estimate missed, and a second
# repair, confined to the change, and a second routing where the repair
# changed anything end in the ECO's folder.
ECO1_CHANGE := $(ECO1)/change
ECO1_ENV    := $(ECO1_ENV) CHANGE_DIR=$(CURDIR)/$(ECO1_CHANGE)

eco1:          $(ECO1)/final.odb
eco1-gds:      $(ECO1)/final.gds

# Netlist change, placement, scan, clock, repair and incremental global
# route in one session, since the incremental route follows only the
# changes made in its own session
$(ECO1_CHANGE)/eco_groute.odb: $(ECO1_START) flow/dfm_eco1/eco.tcl flow/lib/eco.tcl $(TOP_FLOW)
	mkdir -p $(@D)
	$(ECO1_ENV) BUILD_DIR=$(CURDIR)/$(@D) STEP=netlist $(call run,$(OPENROAD) flow/dfm_eco1/eco.tcl,$(@D)/netlist.log)

$(ECO1_CHANGE)/scan.chains $(ECO1_CHANGE)/eco_cells.txt $(ECO1_CHANGE)/eco_nets.txt: $(ECO1_CHANGE)/eco_groute.odb

$(ECO1_CHANGE)/eco.odb: $(ECO1_CHANGE)/eco_groute.odb flow/dfm/route.tcl $(TOP_FLOW)
	$(call route_rounds,$(ECO1_ENV) BUILD_DIR=$(CURDIR)/$(@D),$(@D),flow/dfm/route.tcl)

$(ECO1_CHANGE)/route.spef: $(ECO1_CHANGE)/eco.odb flow/dfm_eco1/eco.tcl
	$(ECO1_ENV) BUILD_DIR=$(CURDIR)/$(@D) STEP=extract $(call run,$(OPENROAD) flow/dfm_eco1/eco.tcl,$(@D)/extract.log)

$(ECO1)/eco_groute.odb: $(ECO1_CHANGE)/eco.odb $(ECO1_CHANGE)/route.spef $(ECO1_CHANGE)/eco_cells.txt \
                        flow/dfm_eco1/eco.tcl flow/lib/eco.tcl $(TOP_FLOW)
	$(ECO1_ENV) STEP=repair $(call run,$(OPENROAD) flow/dfm_eco1/eco.tcl,$(ECO1)/repair.log)

# A repair that changed nothing marks it, and the first routing stands
$(ECO1)/eco.odb: $(ECO1)/eco_groute.odb flow/dfm/route.tcl $(TOP_FLOW)
	if [ -e $(ECO1)/repair.unchanged ]; then \
	  cp $(ECO1_CHANGE)/eco.odb $@; echo "repair changed nothing: first routing kept"; \
	else \
	  $(call route_rounds,$(ECO1_ENV),$(ECO1),flow/dfm/route.tcl); \
	fi

$(ECO1)/scan.chains: $(ECO1_CHANGE)/scan.chains
	cp $< $@

# The final stage reports timing on the parasitics of the first routing,
# which keep an estimate on every net that the repair changed
$(ECO1)/route.spef: $(ECO1_CHANGE)/route.spef
	cp $< $@

$(ECO1)/final.odb: $(ECO1)/eco.odb $(ECO1)/route.spef flow/dfm/final.tcl $(TOP_FLOW)
	$(ECO1_ENV) STEP=final $(call run,$(OPENROAD) flow/dfm/final.tcl,$(ECO1)/final.log)

$(ECO1)/final.v $(ECO1)/final.def $(ECO1)/final.spef: $(ECO1)/final.odb

$(ECO1)/final.gds: $(ECO1)/final.odb $(TILE)/final.gds flow/dfm/final.tcl
	$(ECO1_ENV) TILE_GDS=$(CURDIR)/$(TILE)/final.gds STEP=gds \
	$(call run,$(OPENROAD) flow/dfm/final.tcl,$(ECO1)/gds.log)

# Pictures of the routed ECO top: the whole die, its east end with the
# result SRAMs and its west end with the parity reports, each with the cells
# that the change made or touched in red
ECO1_PICTURE = $(PYTHON_EXE) flow/picture.py --def $(ECO1)/final.def --mark $(ECO1_CHANGE)/eco_cells.txt \
  --lef $(KIT_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TILE)/abstract/dfm_tile.lef

eco1-pictures: $(ECO1)/final.png $(ECO1)/east.png $(ECO1)/west.png

$(ECO1)/final.png: $(ECO1)/final.odb $(ECO1_CHANGE)/eco_cells.txt flow/picture.py
	$(ECO1_PICTURE) --png $@ --width 1600

$(ECO1)/east.png: $(ECO1)/final.odb $(ECO1_CHANGE)/eco_cells.txt flow/picture.py
	$(ECO1_PICTURE) --png $@ --width 500 --window 400 0 454.194 104.22

$(ECO1)/west.png: $(ECO1)/final.odb $(ECO1_CHANGE)/eco_cells.txt flow/picture.py
	$(ECO1_PICTURE) --png $@ --width 500 --window 0 0 54.194 104.22

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# As the top's: each Liberty view in a session with its corner alone, with
# the tile's flop arrivals that the tile's abstract session measured
ECO1_VIEWS_BUILT := $(ECO1)/abstract/dfm.lef $(addprefix $(ECO1)/abstract/dfm_,$(addsuffix .lib,$(CORNER_NAMES)))

eco1-abstract: $(ECO1_VIEWS_BUILT)

$(ECO1)/abstract/dfm_%.lib: $(ECO1)/final.odb $(TILE)/abstract/dfm_tile_%.clock flow/dfm/abstract.tcl \
                            tools/liberty_clock_tree.py $(TOP_FLOW)
	mkdir -p $(@D)
	$(ECO1_ENV) CORNERS=$* $(call run,$(OPENROAD) flow/dfm/abstract.tcl,$(ECO1)/abstract/$*.log)

$(ECO1)/abstract/dfm.lef: $(ECO1)/abstract/dfm_ss.lib

handoff: $(ECO1_VIEWS_BUILT) $(ECO1)/final.gds $(ECO1_SOURCE)/synth.v

# -----------------------------------------------------------------------------
# Own checks of the ECO's layout
# -----------------------------------------------------------------------------
# The scan flush runs through every chain with the spill flops in it, and
# must fail on a copy of the netlist whose chain 4 is cut at a spill flop.
# The flat and clock checks read the ECO's sign-off folder beside the tile's.
ECO1_SCAN        := $(ECO1)/scan_shift
ECO1_SCAN_BROKEN := tests/cases/scan_eco1_spill_cut.sed
ECO1_CHECKS      := build/checks_eco1
ECO1_VIEWS       := build/signoff_eco1
# The sign-off folder whose netlist and parasitics the layout checks read
ECO1_SIGNOFF     ?= build/signoff/dfm_eco1
ECO1_SRAM_MODELS := tb/models/fakeregfile_128x64_volatile.sv tb/models/fakeregfile_128x64.sv

$(ECO1_SCAN)/cells.v: $(TOP_SCAN_MODELS)
	mkdir -p $(@D)
	cp $< $@

eco1-scan-shift: $(ECO1)/final.v $(TILE)/final.v $(ECO1)/scan.chains $(ECO1_SCAN)/cells.v $(TOP_SCAN_TOOLS)
	tools/scan_shift/run_top.sh $(ECO1)/final.v $(TILE)/final.v $(ECO1)/scan.chains $(ECO1_SCAN)/good

test-eco1-scan-shift: $(ECO1)/final.v $(TILE)/final.v $(ECO1)/scan.chains $(ECO1_SCAN)/cells.v $(TOP_SCAN_TOOLS) \
                      $(ECO1_SCAN_BROKEN)
	sed -f $(ECO1_SCAN_BROKEN) $(ECO1)/final.v > $(ECO1_SCAN)/broken.v
	! cmp -s $(ECO1)/final.v $(ECO1_SCAN)/broken.v
	! tools/scan_shift/run_top.sh $(ECO1_SCAN)/broken.v $(TILE)/final.v $(ECO1)/scan.chains $(ECO1_SCAN)/broken \
	  > $(ECO1_SCAN)/broken.log 2>&1
	grep '^SCAN FAIL' $(ECO1_SCAN)/broken.log

eco1-checks:
	$(MAKE) --no-print-directory -k eco1-check-reset-x eco1-check-layout

eco1-check-reset-x:
	mkdir -p $(ECO1_CHECKS)
	SRAM_MODELS="$(ECO1_SRAM_MODELS)" tools/reset_x/run.sh $(ECO1_SOURCE)/rtl $(ECO1_CHECKS)/reset_x/good \
	  | tee $(ECO1_CHECKS)/reset_x.log | $(CHECK_LINES)

eco1-check-layout:
	mkdir -p $(ECO1_VIEWS) $(ECO1_CHECKS)
	ln -sfn $(CURDIR)/$(ECO1_SIGNOFF) $(ECO1_VIEWS)/dfm
	ln -sfn ../signoff/dfm_tile $(ECO1_VIEWS)/dfm_tile
	VIEW_LIBERTY=$(HANDOFF)/dfm_eco1/dfm_CORNER.lib \
	$(MAKE) --no-print-directory -k check-cells-top check-array check-v1-top $(CLOCK_CHECKS) $(FLAT_CHECKS) \
	  TOP_DB=$(ECO1)/final.odb TOP_GDS_FILE=$(ECO1)/final.gds VIEWS=$(ECO1_VIEWS) CHECKS=$(ECO1_CHECKS)
