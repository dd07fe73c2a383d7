# =============================================================================
# unit.mk : short runs of the unit benches and their bad inputs
# =============================================================================

UNIT_NAMES := unit-tail unit-array unit-buffers unit-ring unit-sram unit-sram-volatile
UNIT_TESTS := $(addprefix test-,$(UNIT_NAMES))

.PHONY: unit test-unit $(UNIT_NAMES) $(UNIT_TESTS) test-sram-volatile

# Each bench runs at the package's PP_PER_TILE, with a fixed seed and a time
# limit. A bench that cannot build, crashes or runs out of time fails.
UNIT       := build/unit
UNIT_BAD   := $(UNIT)/bad
UNIT_PP    := $(shell sed -n 's/^ *localparam int PP_PER_TILE *= *\([0-9]*\);.*/\1/p' rtl/dfm_pkg.sv)
UNIT_SEED  := 1
UNIT_LIMIT := timeout 300

# Every bench runs, and the target fails if any failed
unit:
	$(MAKE) --no-print-directory -k $(UNIT_NAMES)

# -----------------------------------------------------------------------------
# Tail against generated vectors
# -----------------------------------------------------------------------------
TAIL_CASES := 4000
tail_bench  = $(UNIT_LIMIT) tests/tail/run_tail_bench.sh $(UNIT_PP) $(TAIL_CASES) $(UNIT_SEED)

unit-tail:
	mkdir -p $(UNIT)
	WORK=$(UNIT)/tail $(call run,$(tail_bench),$(UNIT)/tail.log)
	grep '^tail bench: ' $(UNIT)/tail.log

# -----------------------------------------------------------------------------
# Front and eight tiles against the digit model
# -----------------------------------------------------------------------------
# The short run uses Icarus, which builds the array far faster than
# Verilator, and its four-state run also catches an unknown valid.
ARRAY_COUNT := 50
array_bench  = $(UNIT_LIMIT) python3 tests/array/run_array_bench.py --pp-per-tile $(UNIT_PP) \
               --simulator icarus --count $(ARRAY_COUNT) --seed $(UNIT_SEED)

unit-array:
	mkdir -p $(UNIT)
	$(call run,$(array_bench) --build $(UNIT)/array,$(UNIT)/array.log)
	grep '^run_array_bench: ' $(UNIT)/array.log

# -----------------------------------------------------------------------------
# Buffers, ring node and SRAM model
# -----------------------------------------------------------------------------
control_bench := $(UNIT_LIMIT) tests/control/run.sh
bench_buffers := dfm_buffers_tb
bench_ring    := dfm_ring_tb
bench_sram    := fakeregfile_128x64_tb

unit-buffers unit-ring unit-sram: unit-%:
	mkdir -p $(UNIT)
	SHORT=1 BUILD=$(UNIT)/control $(call run,$(control_bench) $(bench_$*),$(UNIT)/$*.log)
	grep '^PASS: ' $(UNIT)/$*.log

# -----------------------------------------------------------------------------
# SRAM model with read data lost after the read-data cycle
# -----------------------------------------------------------------------------
# The option is a define in its own file, listed ahead of the model. Icarus
# runs the bench, so that the lost data is seen as X.
SRAM_VOLATILE := tb/models/fakeregfile_128x64_volatile.sv tb/models/fakeregfile_128x64.sv
volatile_bench = iverilog -g2012 -o $(1).vvp $(2) tests/control/fakeregfile_128x64_volatile_tb.sv \
                 && $(UNIT_LIMIT) vvp -n $(1).vvp > $(1).log 2>&1

unit-sram-volatile:
	mkdir -p $(UNIT)
	$(call volatile_bench,$(UNIT)/sram_volatile,$(SRAM_VOLATILE))
	! grep -q 'BENCH FAIL' $(UNIT)/sram_volatile.log
	tail -n 2 $(UNIT)/sram_volatile.log | grep '^BENCH PASS'

# -----------------------------------------------------------------------------
# Bad inputs: each bench must fail on its own
# -----------------------------------------------------------------------------
# Each case edits a copy of the vectors, the RTL or the SRAM model.
test-unit: $(UNIT_TESTS)
	@echo "test-unit: every unit bench failed on its bad input"

# Case 3, a rounding tie, expects a last digit one off
test-unit-tail:
	mkdir -p $(UNIT_BAD)
	! WORK=$(UNIT_BAD)/tail EDIT=tests/cases/tail_tie_off_by_one.sed $(tail_bench) > $(UNIT_BAD)/tail.log 2>&1
	grep '^FAIL  case 3: ' $(UNIT_BAD)/tail.log
	grep '^tail bench: .* 1 failures' $(UNIT_BAD)/tail.log

# Every tile's carry-save digits lose their carry in
test-unit-array:
	rm -rf $(UNIT_BAD)/array && mkdir -p $(UNIT_BAD)/array
	cp -r rtl $(UNIT_BAD)/array/
	sed -f tests/cases/array_csa_carry_dropped.sed rtl/dfm_tile_csa.sv > $(UNIT_BAD)/array/rtl/dfm_tile_csa.sv
	! cmp -s rtl/dfm_tile_csa.sv $(UNIT_BAD)/array/rtl/dfm_tile_csa.sv
	! $(array_bench) --build $(UNIT_BAD)/array --rtl $(UNIT_BAD)/array/rtl > $(UNIT_BAD)/array.log 2>&1
	grep -m 1 '^  line [0-9]* unit 1: sum_w is ' $(UNIT_BAD)/array.log
	grep '^run_array_bench: .* errors: FAIL' $(UNIT_BAD)/array.log

# op_ready stays open after rst_n falls
test-unit-buffers:
	rm -rf $(UNIT_BAD)/buffers && mkdir -p $(UNIT_BAD)/buffers
	cp -r rtl $(UNIT_BAD)/buffers/
	sed -f tests/cases/buffers_ready_in_reset.sed rtl/dfm_operand_buffer.sv > $(UNIT_BAD)/buffers/rtl/dfm_operand_buffer.sv
	! cmp -s rtl/dfm_operand_buffer.sv $(UNIT_BAD)/buffers/rtl/dfm_operand_buffer.sv
	! SHORT=1 RTL=$(UNIT_BAD)/buffers/rtl BUILD=$(UNIT_BAD)/buffers $(control_bench) $(bench_buffers) \
	  > $(UNIT_BAD)/buffers.log 2>&1
	grep '^FAIL: $(bench_buffers)' $(UNIT_BAD)/buffers.log
	grep -m 1 'handshake open while rst_n is low' $(UNIT_BAD)/buffers/$(bench_buffers).log

# A STATUS clear wins over an error recorded in the same ring_clk cycle
test-unit-ring:
	rm -rf $(UNIT_BAD)/ring && mkdir -p $(UNIT_BAD)/ring
	cp -r rtl $(UNIT_BAD)/ring/
	sed -f tests/cases/ring_clear_over_set.sed rtl/dfm_ring_node.sv > $(UNIT_BAD)/ring/rtl/dfm_ring_node.sv
	! cmp -s rtl/dfm_ring_node.sv $(UNIT_BAD)/ring/rtl/dfm_ring_node.sv
	! SHORT=1 RTL=$(UNIT_BAD)/ring/rtl BUILD=$(UNIT_BAD)/ring $(control_bench) $(bench_ring) \
	  > $(UNIT_BAD)/ring.log 2>&1
	grep '^FAIL: $(bench_ring)' $(UNIT_BAD)/ring.log
	grep -m 1 'error recorded and cleared in one cycle is lost' $(UNIT_BAD)/ring/$(bench_ring).log

# The SRAM model returns old data where a read meets a write of its address
test-unit-sram:
	rm -rf $(UNIT_BAD)/sram && mkdir -p $(UNIT_BAD)/sram/models
	sed -f tests/cases/sram_model_no_collision.sed tb/models/fakeregfile_128x64.sv > $(UNIT_BAD)/sram/models/fakeregfile_128x64.sv
	! cmp -s tb/models/fakeregfile_128x64.sv $(UNIT_BAD)/sram/models/fakeregfile_128x64.sv
	! SHORT=1 MODELS=$(UNIT_BAD)/sram/models BUILD=$(UNIT_BAD)/sram $(control_bench) $(bench_sram) \
	  > $(UNIT_BAD)/sram.log 2>&1
	grep '^FAIL: $(bench_sram)' $(UNIT_BAD)/sram.log
	grep '^ERROR read and write of one address at one edge' $(UNIT_BAD)/sram/$(bench_sram).log

# The default model holds its read data
test-unit-sram-volatile:
	mkdir -p $(UNIT_BAD)
	$(call volatile_bench,$(UNIT_BAD)/sram_volatile,tb/models/fakeregfile_128x64.sv)
	grep '^BENCH FAIL' $(UNIT_BAD)/sram_volatile.log
	grep '^ERROR first cycle without a read: read 0123456789abcdef' $(UNIT_BAD)/sram_volatile.log

# -----------------------------------------------------------------------------
# Release 1.0's result buffer on the volatile SRAM model
# -----------------------------------------------------------------------------
# The port and skid registers are full and the third result waits on the
# SRAM outputs, which the volatile model has inverted by then. tb/run.sh
# puts every file of RTL after the package and ahead of the model, so the
# define file goes in with a copy of the RTL. The same test passes with the
# default model in sign-off's bench check (run test=backpressure). The build
# takes 3 to 9 minutes on 4 threads, so this target is not part of test-unit.
RELEASE_RTL   ?= rtl
VOLATILE_TOP  := $(UNIT)/sram-volatile

test-sram-volatile:
	rm -rf $(VOLATILE_TOP)/rtl && mkdir -p $(VOLATILE_TOP)/rtl
	cp -p $(RELEASE_RTL)/*.sv tb/models/fakeregfile_128x64_volatile.sv $(VOLATILE_TOP)/rtl/
	! THREADS=4 RTL=$(VOLATILE_TOP)/rtl BUILD=$(VOLATILE_TOP)/bench timeout 1200 bash tb/run.sh backpressure \
	  > $(VOLATILE_TOP).log 2>&1
	grep '^build dfm_tb: [0-9.]* s' $(VOLATILE_TOP).log
	grep '^backpressure  *FAIL .*BENCH FAIL backpressure: result mismatch at vector ' $(VOLATILE_TOP).log
