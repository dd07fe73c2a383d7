# =============================================================================
# Makefile : DFM synthesis, floorplan, power grid and placement
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR  := $(CURDIR)/flow
export TMPDIR    := /tmp
export THREADS   := 8
PYTHON_EXE       ?= /opt/eda/bin/python3

OPENROAD := openroad -no_init -exit
YOSYS    := yosys
PERIOD   := 943

# A step's output goes to its log, with run time and memory at the end; a
# failing step prints the end of its log.
run = /usr/bin/time -f 'runtime %e s, peak memory %M kB' $(1) > $(2) 2>&1 \
      || { tail -40 $(2); exit 1; }; grep -h '^figure\|^runtime' $(2) || true

# The ECO's detailed routing runs in a session of its own. A session that
# finds a pin without access point writes eco_retry.odb and names its round
# in eco_route.retry, and the next round starts from there, up to four.
# Arguments: environment, build folder, script.
route_rounds = rm -f $(2)/eco_route.retry $(2)/eco_route.*.log; \
  for round in 1 2 3 4; do \
    $(1) ROUND=$$round STEP=eco_route /usr/bin/time -f 'runtime %e s, peak memory %M kB' \
      $(OPENROAD) $(3) > $(2)/eco_route.$$round.log 2>&1 && break; \
    grep -qx "round $$round" $(2)/eco_route.retry 2>/dev/null && [ $$round -lt 4 ] \
      || { tail -40 $(2)/eco_route.$$round.log; exit 1; }; \
  done; \
  cat $(2)/eco_route.*.log > $(2)/eco_route.log; grep -h '^figure\|^runtime' $(2)/eco_route.log

# RTL file lists come from the design descriptions used by sign-off
json_files = $(wildcard $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)))

.PHONY: tile-synth tile-floorplan tile-pdn tile-global tile-repair tile-place tile-abstract \
        top-synth top-floorplan top-pdn top-global top-repair top-place \
        ci ci-place check-floorplan-tile check-floorplan-top test-check-floorplan pictures clean-tile clean-top

# -----------------------------------------------------------------------------
# dfm_tile
# -----------------------------------------------------------------------------
TILE       ?= build/dfm_tile
TILE_RTL   ?= $(call json_files,designs/dfm_tile.json)
TILE_SDC   ?= flow/sdc/dfm_tile_func.sdc
TILE_FLOW  := flow/dfm_tile/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard flow/sdc/dfm_tile_*.sdc)
TILE_ENV   := BUILD_DIR=$(CURDIR)/$(TILE) SDC_FILE=$(CURDIR)/$(TILE_SDC)

tile-synth:     $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn:       $(TILE)/pdn.odb
tile-global:    $(TILE)/place_global.odb
tile-repair:    $(TILE)/place_repair.odb
tile-place:     $(TILE)/place.odb
tile-abstract:  $(TILE)/abstract/dfm_tile.lef $(addprefix $(TILE)/abstract/dfm_tile_,ss.lib tt.lib ff.lib)

$(TILE)/synth.v: $(TILE_RTL) flow/synth/synth.tcl flow/lib/libraries.tcl
	mkdir -p $(@D)
	DESIGN=dfm_tile RTL_FILES="$(TILE_RTL)" BLACK_BOXES="" MACROS="" KEEP_UNITS=0 PERIOD_PS=$(PERIOD) \
	NETLIST=$@ REPORT=$(TILE)/synth.stat \
	$(call run,$(YOSYS) -c flow/synth/synth.tcl,$(TILE)/synth.log)
	grep -E 'cells$$|DFF|SDF|Chip area' $(TILE)/synth.stat

$(TILE)/floorplan.odb: $(TILE)/synth.v flow/dfm_tile/floorplan.tcl $(TILE_FLOW)
	$(TILE_ENV) $(call run,$(OPENROAD) flow/dfm_tile/floorplan.tcl,$(TILE)/floorplan.log)

$(TILE)/pdn.odb: $(TILE)/floorplan.odb flow/dfm_tile/pdn.tcl $(TILE_FLOW)
	$(TILE_ENV) $(call run,$(OPENROAD) flow/dfm_tile/pdn.tcl,$(TILE)/pdn.log)

$(TILE)/place_global.odb: $(TILE)/pdn.odb flow/dfm_tile/place.tcl $(TILE_FLOW)
	$(TILE_ENV) STEP=global $(call run,$(OPENROAD) flow/dfm_tile/place.tcl,$(TILE)/place_global.log)

$(TILE)/place_repair.odb: $(TILE)/place_global.odb flow/dfm_tile/place.tcl $(TILE_FLOW)
	$(TILE_ENV) STEP=repair $(call run,$(OPENROAD) flow/dfm_tile/place.tcl,$(TILE)/place_repair.log)

$(TILE)/place.odb: $(TILE)/place_repair.odb flow/dfm_tile/place.tcl $(TILE_FLOW)
	$(TILE_ENV) STEP=detail $(call run,$(OPENROAD) flow/dfm_tile/place.tcl,$(TILE)/place.log)

# Each Liberty view is written in a session with its corner alone
$(TILE)/abstract/dfm_tile_%.lib: $(TILE)/final.odb flow/dfm_tile/abstract.tcl $(TILE_FLOW)
	mkdir -p $(@D)
	$(TILE_ENV) CORNERS=$* $(call run,$(OPENROAD) flow/dfm_tile/abstract.tcl,$(TILE)/abstract/$*.log)

$(TILE)/abstract/dfm_tile.lef: $(TILE)/abstract/dfm_tile_ss.lib

# The same session measures the tile's flop arrivals for the hand-off
TILE_CLOCKS := $(addprefix $(TILE)/abstract/dfm_tile_,ss.clock tt.clock ff.clock)
$(TILE_CLOCKS): $(TILE)/abstract/dfm_tile_%.clock: $(TILE)/abstract/dfm_tile_%.lib

clean-tile:
	rm -rf $(TILE)

# -----------------------------------------------------------------------------
# SRAM views
# -----------------------------------------------------------------------------
# The kit gives the SRAM one typical view. A session with several corners
# takes one library of a name only once, so each corner reads a run-time copy
# under a name of its own.
KIT      := build/kit
SRAM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

$(KIT)/fakeregfile_128x64_%.lib: $(SRAM_LIB)
	mkdir -p $(@D)
	sed '1s/^library *(fakeregfile_128x64)/library (fakeregfile_128x64_$*)/' $< > $@
	grep -q '^library (fakeregfile_128x64_$*)' $@

# -----------------------------------------------------------------------------
# dfm
# -----------------------------------------------------------------------------
TOP        ?= build/dfm
TOP_RTL    ?= $(call json_files,design.json)
TOP_SDC    ?= flow/sdc/dfm_func.sdc
TILE_VIEWS := $(TILE)/abstract/dfm_tile.lef $(addprefix $(TILE)/abstract/dfm_tile_,ss.lib tt.lib ff.lib)
SRAM_VIEWS := $(addprefix $(KIT)/fakeregfile_128x64_,ss.lib tt.lib ff.lib)
TOP_FLOW   := flow/dfm/setup.tcl $(wildcard flow/lib/*.tcl) $(wildcard flow/sdc/dfm_[cfs]*.sdc) \
              $(TILE_VIEWS) $(SRAM_VIEWS)
TOP_ENV    := BUILD_DIR=$(CURDIR)/$(TOP) SDC_FILE=$(CURDIR)/$(TOP_SDC) \
              TILE_VIEWS=$(CURDIR)/$(TILE)/abstract SRAM_VIEWS=$(CURDIR)/$(KIT)

top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn:       $(TOP)/pdn.odb
top-global:    $(TOP)/place_global.odb
top-repair:    $(TOP)/place_repair.odb
top-place:     $(TOP)/place.odb

# The tile is a black box here and a hardened block in the layout
$(TOP)/synth.v: $(TOP_RTL) flow/synth/synth.tcl flow/lib/libraries.tcl
	mkdir -p $(@D)
	DESIGN=dfm RTL_FILES="$(TOP_RTL)" BLACK_BOXES="dfm_tile fakeregfile_128x64" MACROS=1 KEEP_UNITS=1 \
	PERIOD_PS=$(PERIOD) NETLIST=$@ REPORT=$(TOP)/synth.stat \
	$(call run,$(YOSYS) -c flow/synth/synth.tcl,$(TOP)/synth.log)
	grep -A30 'design hierarchy' $(TOP)/synth.stat | grep -E '^ +[0-9]+ ' | head -1

$(TOP)/floorplan.odb: $(TOP)/synth.v flow/dfm/floorplan.tcl $(TOP_FLOW)
	$(TOP_ENV) $(call run,$(OPENROAD) flow/dfm/floorplan.tcl,$(TOP)/floorplan.log)

$(TOP)/pdn.odb: $(TOP)/floorplan.odb flow/dfm/pdn.tcl $(TOP_FLOW)
	$(TOP_ENV) $(call run,$(OPENROAD) flow/dfm/pdn.tcl,$(TOP)/pdn.log)

$(TOP)/place_global.odb: $(TOP)/pdn.odb flow/dfm/place.tcl $(TOP_FLOW)
	$(TOP_ENV) STEP=global $(call run,$(OPENROAD) flow/dfm/place.tcl,$(TOP)/place_global.log)

$(TOP)/place_repair.odb: $(TOP)/place_global.odb flow/dfm/place.tcl $(TOP_FLOW)
	$(TOP_ENV) STEP=repair $(call run,$(OPENROAD) flow/dfm/place.tcl,$(TOP)/place_repair.log)

$(TOP)/place.odb: $(TOP)/place_repair.odb flow/dfm/place.tcl $(TOP_FLOW)
	$(TOP_ENV) STEP=detail $(call run,$(OPENROAD) flow/dfm/place.tcl,$(TOP)/place.log)

clean-top:
	rm -rf $(TOP)

# -----------------------------------------------------------------------------
# Floorplan and scan checks
# -----------------------------------------------------------------------------
CHECK_CASE := tests/cases/floorplan_north_pin.tcl
check_floorplan = LEVEL=$(1) DATABASE=$(2) EDIT=$(3) $(OPENROAD) flow/check_floorplan.tcl

check-floorplan-tile: $(TILE)/place.odb
	$(TILE_ENV) $(call check_floorplan,dfm_tile,$<,) | tee $(TILE)/check_floorplan.log | grep -v '^\[INFO'

check-floorplan-top: $(TOP)/place.odb
	$(TOP_ENV) $(call check_floorplan,dfm,$<,) | tee $(TOP)/check_floorplan.log | grep -v '^\[INFO'

# The check must fail on a tile whose scan input sits on the north edge
test-check-floorplan: $(TILE)/place_global.odb $(CHECK_CASE)
	! $(TILE_ENV) $(call check_floorplan,dfm_tile,$<,$(CHECK_CASE)) > $(TILE)/check_floorplan_bad.log 2>&1
	grep '^FAIL  pin_sides' $(TILE)/check_floorplan_bad.log
	grep '^FAIL  no_north_pins' $(TILE)/check_floorplan_bad.log

# -----------------------------------------------------------------------------
# Pictures
# -----------------------------------------------------------------------------
KIT_LEF := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
             asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

pictures: $(TILE)/place.png $(TOP)/place.png $(TILE)/final.png $(TOP)/final.png

$(TILE)/place.png: $(TILE)/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(TILE)/place.def --lef $(KIT_LEF) --png $@ --width 400

$(TOP)/place.png: $(TOP)/place.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(TOP)/place.def --png $@ --width 1600 \
	  --lef $(KIT_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TILE)/abstract/dfm_tile.lef

$(TILE)/final.png: $(TILE)/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(TILE)/final.def --lef $(KIT_LEF) --png $@ --width 400

$(TOP)/final.png: $(TOP)/final.odb flow/picture.py
	$(PYTHON_EXE) flow/picture.py --def $(TOP)/final.def --png $@ --width 1600 \
	  --lef $(KIT_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(TILE)/abstract/dfm_tile.lef

# -----------------------------------------------------------------------------
# CI: the tile through global placement, held to the floorplan targets
# -----------------------------------------------------------------------------
ci-place: $(TILE)/place_global.odb
	$(TILE_ENV) $(call check_floorplan,dfm_tile,$<,) | grep -v '^\[INFO'
	$(MAKE) --no-print-directory test-check-floorplan

# Landing checks: the model, short unit benches with their bad inputs, the
# placed tile, sign-off's function checks of the tile and both tops
# (release 1.1's on the patched copy) side by side, and the early
# constraint and tap checks of each level on what CI built
CI_THREADS := 5
ci_function = signoff run signoff/$(1).toml -j $(CI_THREADS) --only lock,design,bench,coverage,mutants --out build/ci/$(1)

.PHONY: ci-function-tile ci-function-top ci-function-eco1

ci: ci-place $(TOP)/synth.v
	python3 model/check_model.py
	$(MAKE) --no-print-directory unit test-unit
	$(MAKE) --no-print-directory eco1-source
	$(MAKE) --no-print-directory -j 3 --output-sync=target ci-function-tile ci-function-top ci-function-eco1
	signoff run signoff/dfm_tile.toml -j $(THREADS) --early $(TILE)/place_global.odb --out build/ci/dfm_tile.early
	signoff run signoff/dfm.toml -j $(THREADS) --early $(TOP)/synth.v --out build/ci/dfm.early

ci-function-tile:
	$(call ci_function,dfm_tile)

ci-function-top:
	$(call ci_function,dfm)

ci-function-eco1:
	$(call ci_function,dfm_eco1)

# -----------------------------------------------------------------------------
# Clock tree, routing and final views
# -----------------------------------------------------------------------------
-include flow/backend.mk
-include flow/backend_top.mk
-include flow/checks.mk
-include flow/handoff.mk
-include flow/eco1.mk
-include tests/unit.mk
