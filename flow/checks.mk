# =============================================================================
# checks.mk : the project's own checks beside sign-off
# =============================================================================

CLOCK_CHECKS := $(foreach corner,SS TT FF,check-clock-$(corner))
FLAT_CHECKS  := $(foreach mode,func shift,$(foreach corner,SS FF,check-flat-$(mode)-$(corner)))
CHECK_NAMES  := check-reset-x check-cells-tile check-cells-top check-array check-v1-tile check-v1-top \
                $(CLOCK_CHECKS) $(FLAT_CHECKS)

.PHONY: checks test-checks checks-estimated estimated-views $(CHECK_NAMES)

# No check depends on a database or view by a make rule, so a missing one
# fails its check instead of starting the flow. Each check's output is kept
# in its log, and its PASS, FAIL and INFO lines are printed.
CHECKS      := build/checks
CHECK_LINES := grep -E '^(PASS|FAIL|INFO) |^[a-z_]+: '

# Final databases of the flow, and the final netlists and parasitics that
# sign-off writes for each level (OUT/layout/final.v, OUT/parasitics/*.spef)
TILE_DB     ?= $(TILE)/final.odb
TOP_DB      ?= $(TOP)/final.odb
VIEWS       ?= build/signoff

# The clock check can take the tile's Liberty view in place of its netlist
# (TILE_SOURCE=liberty); flat timing cannot.
TILE_SOURCE ?= netlist
TILE_LIBERTY = $(TILE)/abstract/dfm_tile_CORNER.lib
flat_env     = FLAT_TOP=$(VIEWS)/dfm CORNER=$(1) MODE=$(2) \
               $(if $(filter liberty,$(TILE_SOURCE)),FLAT_TILE_LIBERTY=$(TILE_LIBERTY),FLAT_TILE=$(VIEWS)/dfm_tile)

STA          := sta -no_init -exit

# Every check runs, and the target fails if any failed
checks:
	$(MAKE) --no-print-directory -k $(CHECK_NAMES)

# -----------------------------------------------------------------------------
# Four-state reset simulation
# -----------------------------------------------------------------------------
check-reset-x:
	tools/reset_x/run.sh rtl $(CHECKS)/reset_x/good

# -----------------------------------------------------------------------------
# SLVT share, hold buffers and utilization
# -----------------------------------------------------------------------------
check-cells-tile:
	mkdir -p $(CHECKS)
	$(TILE_ENV) LEVEL=dfm_tile DATABASE=$(TILE_DB) $(OPENROAD) tools/cell_check.tcl \
	  | tee $(CHECKS)/cells_tile.log | $(CHECK_LINES)

check-cells-top:
	mkdir -p $(CHECKS)
	$(TOP_ENV) LEVEL=dfm DATABASE=$(TOP_DB) $(OPENROAD) tools/cell_check.tcl \
	  | tee $(CHECKS)/cells_top.log | $(CHECK_LINES)

# -----------------------------------------------------------------------------
# Clock insertion and skew, flat timing between tiles
# -----------------------------------------------------------------------------
# One corner per session, since a session with several mixes their clock
# latencies
$(CLOCK_CHECKS): check-clock-%:
	mkdir -p $(CHECKS)
	$(call flat_env,$*,func) $(STA) tools/flat/clock_check.tcl \
	  | tee $(CHECKS)/clock_$*.log | $(CHECK_LINES)

$(FLAT_CHECKS): check-flat-%:
	mkdir -p $(CHECKS)
	$(call flat_env,$(lastword $(subst -, ,$*)),$(firstword $(subst -, ,$*))) REPORT=$(CHECKS)/flat_$*.paths \
	  $(STA) tools/flat/timing_check.tcl | tee $(CHECKS)/flat_$*.log | $(CHECK_LINES)

# -----------------------------------------------------------------------------
# Array: hops across the channels, no wire over a tile
# -----------------------------------------------------------------------------
check-array:
	mkdir -p $(CHECKS)
	DATABASE=$(TOP_DB) $(OPENROAD) tools/array_check.tcl | tee $(CHECKS)/array.log | $(CHECK_LINES)

# -----------------------------------------------------------------------------
# V1 rules over the whole die
# -----------------------------------------------------------------------------
# Sign-off's drc reads sample windows of a large die, and the flow's deck
# has lines for V1.S.1 (27 nm) and V1.M1.EN.1 that cannot report the cases
# that tools/v1_rules.py measures; it reads each level's GDS flat.
TILE_GDS_FILE ?= $(TILE)/final.gds
TOP_GDS_FILE  ?= $(TOP)/final.gds

check-v1-tile:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) tools/v1_rules.py $(TILE_GDS_FILE) | tee $(CHECKS)/v1_tile.log | $(CHECK_LINES)

check-v1-top:
	mkdir -p $(CHECKS)
	$(PYTHON_EXE) tools/v1_rules.py $(TOP_GDS_FILE) | tee $(CHECKS)/v1_top.log | $(CHECK_LINES)

# -----------------------------------------------------------------------------
# Before routing
# -----------------------------------------------------------------------------
# Until both levels are routed and signed off, the flat checks run on a
# netlist and estimated parasitics written from each level's latest database
# (placement or global routing), and the database checks on those databases.
# Their figures are estimates.
ESTIMATED     := $(CHECKS)/estimated
ESTIMATE_TILE ?= $(TILE)/groute.odb
ESTIMATE_TOP  ?= $(TOP)/scan.odb

estimated-views:
	mkdir -p $(ESTIMATED)
	DATABASE=$(ESTIMATE_TILE) VIEWS=$(ESTIMATED)/dfm_tile \
	  $(call run,$(OPENROAD) tools/flat/estimated_views.tcl,$(ESTIMATED)/dfm_tile.log)
	DATABASE=$(ESTIMATE_TOP) VIEWS=$(ESTIMATED)/dfm \
	MACRO_LIBERTY="$(CURDIR)/$(KIT)/fakeregfile_128x64_CORNER.lib $(CURDIR)/$(TILE)/abstract/dfm_tile_CORNER.lib" \
	  $(call run,$(OPENROAD) tools/flat/estimated_views.tcl,$(ESTIMATED)/dfm.log)

checks-estimated: estimated-views
	$(MAKE) --no-print-directory -k $(CHECK_NAMES) \
	  VIEWS=$(ESTIMATED) TILE_DB=$(ESTIMATE_TILE) TOP_DB=$(ESTIMATE_TOP)

# -----------------------------------------------------------------------------
# Bad inputs: each check must fail on its own
# -----------------------------------------------------------------------------
# Each case breaks a copy of a check's input, or edits the design in the
# checking session only. The database cases start from the placed levels,
# and the flat cases from the views of the flat checks (VIEWS).
BAD        := $(CHECKS)/bad
TEST_NAMES := test-check-reset-x test-check-cells test-check-array test-check-clock test-check-clock-view \
              test-check-flat test-check-spef test-check-gates test-check-v1

.PHONY: $(TEST_NAMES)

test-checks: $(TEST_NAMES)
	@echo "test-checks: every check failed on its bad input"

# The operand buffer's fill count loses its reset
test-check-reset-x:
	rm -rf $(BAD)/reset_x && mkdir -p $(BAD)/reset_x
	cp -r rtl $(BAD)/reset_x/
	patch -s -p1 -d $(BAD)/reset_x < tests/cases/reset_x_unreset_fill_count.patch
	! diff -q rtl $(BAD)/reset_x/rtl > /dev/null
	! tools/reset_x/run.sh $(BAD)/reset_x/rtl $(BAD)/reset_x > $(BAD)/reset_x.log 2>&1
	grep '^FAIL  op_ready ' $(BAD)/reset_x.log

# SLVT swaps, delay cells and a wrong floorplan area in the tile
test-check-cells:
	mkdir -p $(BAD)
	! $(TILE_ENV) LEVEL=dfm_tile DATABASE=$(TILE)/place.odb EDIT=tests/cases/cell_check_swapped_cells.tcl \
	  $(OPENROAD) tools/cell_check.tcl > $(BAD)/cells.log 2>&1
	grep '^FAIL  slvt_share ' $(BAD)/cells.log
	grep '^FAIL  hold_buffer_area ' $(BAD)/cells.log
	grep '^FAIL  utilization ' $(BAD)/cells.log

# A tile off its row, then one jogged hop and one wire over a tile
test-check-array:
	mkdir -p $(BAD)
	! DATABASE=$(TOP)/place.odb EDIT=tests/cases/array_tile_moved.tcl \
	  $(OPENROAD) tools/array_check.tcl > $(BAD)/array_moved.log 2>&1
	grep '^FAIL  pin_offsets .* 1864 of ' $(BAD)/array_moved.log
	! DATABASE=$(TOP)/place.odb EDIT=tests/cases/array_drawn_wires.tcl \
	  $(OPENROAD) tools/array_check.tcl > $(BAD)/array_wires.log 2>&1
	grep '^PASS  pin_offsets ' $(BAD)/array_wires.log
	grep '^FAIL  straight_hops .* 0 of [0-9]* hops unrouted, 1 leave' $(BAD)/array_wires.log
	grep '^FAIL  tile_crossings .* 1 wires of ' $(BAD)/array_wires.log

# A tile whose Liberty view puts its flops 900 ps behind its clock pin
test-check-clock:
	mkdir -p $(BAD)/clock
	sed -f tests/cases/clock_slow_tile_tree.sed $(TILE)/abstract/dfm_tile_ss.lib > $(BAD)/clock/dfm_tile_ss.lib
	! cmp -s $(TILE)/abstract/dfm_tile_ss.lib $(BAD)/clock/dfm_tile_ss.lib
	! FLAT_TOP=$(VIEWS)/dfm FLAT_TILE_LIBERTY=$(BAD)/clock/dfm_tile_CORNER.lib CORNER=SS MODE=func \
	  $(STA) tools/flat/clock_check.tcl > $(BAD)/clock.log 2>&1
	grep '^INFO  views .* tiles from their liberty' $(BAD)/clock.log
	grep '^FAIL  insertion_SS ' $(BAD)/clock.log

# The top's hand-off view at SS with release 1.0's clock tree paths on clk
# and none of its maximum on ring_clk
test-check-clock-view:
	mkdir -p $(BAD)/clock_view
	sed -f tests/cases/clock_view_release_paths.sed $(HANDOFF)/dfm/dfm_ss.lib > $(BAD)/clock_view/dfm_ss.lib
	! cmp -s $(HANDOFF)/dfm/dfm_ss.lib $(BAD)/clock_view/dfm_ss.lib
	! FLAT_TOP=$(VIEWS)/dfm FLAT_TILE=$(VIEWS)/dfm_tile VIEW_LIBERTY=$(BAD)/clock_view/dfm_CORNER.lib CORNER=SS MODE=func \
	  $(STA) tools/flat/clock_check.tcl > $(BAD)/clock_view.log 2>&1
	grep '^PASS  skew_SS ' $(BAD)/clock_view.log
	grep '^FAIL  tree_path_clk_SS .* view 352.78 to 233.57 ps' $(BAD)/clock_view.log
	grep '^FAIL  tree_path_ring_clk_SS .* no min_ or max_clock_tree_path' $(BAD)/clock_view.log

# Every ground capacitance of the top's wires 10 fF larger
test-check-flat:
	mkdir -p $(BAD)/flat/dfm/layout $(BAD)/flat/dfm/parasitics
	cp $(VIEWS)/dfm/layout/final.v $(BAD)/flat/dfm/layout/
	sed -f tests/cases/flat_heavy_top_wires.sed $(VIEWS)/dfm/parasitics/SS.spef > $(BAD)/flat/dfm/parasitics/SS.spef
	! cmp -s $(VIEWS)/dfm/parasitics/SS.spef $(BAD)/flat/dfm/parasitics/SS.spef
	! FLAT_TOP=$(BAD)/flat/dfm FLAT_TILE=$(VIEWS)/dfm_tile CORNER=SS MODE=func REPORT=$(BAD)/flat.paths \
	  $(STA) tools/flat/timing_check.tcl > $(BAD)/flat.log 2>&1
	grep '^FAIL  setup_u_tile3_to_u_tile4 ' $(BAD)/flat.log

# Two small layouts written by tests/cases/v1_rules_layouts.py: a rail whose
# M1 passes its end cuts by 9 nm, and the same rail ending flush with its
# end cut, under a second cut array 3 nm out of step, beside a cut 9 nm out
# of line on the next track
test-check-v1:
	rm -rf $(BAD)/v1 && mkdir -p $(BAD)/v1
	$(PYTHON_EXE) tests/cases/v1_rules_layouts.py $(BAD)/v1
	$(PYTHON_EXE) tools/v1_rules.py $(BAD)/v1/good.gds > $(BAD)/v1_good.log 2>&1
	grep '^PASS  v1_rules' $(BAD)/v1_good.log
	! $(PYTHON_EXE) tools/v1_rules.py $(BAD)/v1/bad.gds --list 100 > $(BAD)/v1_bad.log 2>&1
	grep '^V1.M1.EN.1 cut 18 x 18 nm at (0.009, 0.000)' $(BAD)/v1_bad.log
	grep '^V1.S.1 overlapping cuts out of step' $(BAD)/v1_bad.log
	grep '^V1.S.1 15.0 nm between edges' $(BAD)/v1_bad.log
	grep '^V1.S.1 18.0 nm between edges at (0.171, 0.027) and (0.154, 0.009)' $(BAD)/v1_bad.log
	grep '^FAIL  v1_rules' $(BAD)/v1_bad.log

# A copy of the RTL with one clock gate open too often, run in the gate bench
# of its unit: the tile's first gate with its test enable inverted, the tile's
# second gate and the feeder's F3 gate open at every edge
define gate_case
	rm -rf $(BAD)/gates/$(1) && mkdir -p $(BAD)/gates/$(1)
	cp -r rtl $(BAD)/gates/$(1)/
	sed -f tests/cases/gates_$(1).sed rtl/$(2) > $(BAD)/gates/$(1)/rtl/$(2)
	! cmp -s rtl/$(2) $(BAD)/gates/$(1)/rtl/$(2)
	! RTL=$(BAD)/gates/$(1)/rtl BUILD=$(BAD)/gates/$(1)/bench bash tb/run.sh $(3) > $(BAD)/gates/$(1).log 2>&1
	grep '^$(3) .*BENCH FAIL gates: $(4)' $(BAD)/gates/$(1).log
endef

test-check-gates:
	$(call gate_case,tile_test_enable_inverted,dfm_tile.sv,tile_gates,override set)
	$(call gate_case,tile_second_open,dfm_tile.sv,tile_gates,override cleared)
	$(call gate_case,feeder_f3_open,dfm_feeder.sv,feeder_gates,test enable)

# The flow's SPEF read passes the tile's routed SPEF and stops on a copy
# that names a net the design lacks
test-check-spef:
	mkdir -p $(BAD)
	$(TILE_ENV) LEVEL=dfm_tile DATABASE=$(TILE)/route.odb SPEF=$(TILE)/route.spef \
	  $(OPENROAD) tools/spef_check.tcl > $(BAD)/spef_good.log 2>&1
	grep '^PASS  spef_names ' $(BAD)/spef_good.log
	sed -f tests/cases/spef_unknown_net.sed $(TILE)/route.spef > $(BAD)/spef_unknown_net.spef
	! cmp -s $(TILE)/route.spef $(BAD)/spef_unknown_net.spef
	! $(TILE_ENV) LEVEL=dfm_tile DATABASE=$(TILE)/route.odb SPEF=$(BAD)/spef_unknown_net.spef \
	  $(OPENROAD) tools/spef_check.tcl > $(BAD)/spef_bad.log 2>&1
	grep '^FAIL  spef_names ' $(BAD)/spef_bad.log
