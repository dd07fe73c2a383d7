#!/usr/bin/env python3
# =============================================================================
# run_array_bench.py : unit bench of the array against the digit model
# =============================================================================

import argparse
import os
import random
import re
import shutil
import subprocess
import sys

REPOSITORY = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))
sys.dont_write_bytecode = True

import array_model as model  # noqa: E402

try:
    import dfm_model as reference  # noqa: E402
except ImportError:
    reference = None

# -----------------------------------------------------------------------------
# Fixed values
# -----------------------------------------------------------------------------
CLASS_FINITE      = 0
CLASS_INFINITY    = 1
CLASS_NAN         = 2
CLASS_DEFAULT_NAN = 3

HEAD_EDGES   = 4
TILE_EDGES   = 2
BIAS_LIMIT   = 12287

RTL_FILES = [
    "dfm_pkg.sv",
    "dfm_clock_gate.sv",
    "dfm_bcd_to_5211.sv",
    "dfm_bcd_from_8421.sv",
    "dfm_bcd_csa_digit.sv",
    "dfm_bcd_retire_select.sv",
    "dfm_bcd_retire_digit.sv",
    "dfm_dpd_decode.sv",
    "dfm_feeder_operand.sv",
    "dfm_feeder_recode.sv",
    "dfm_feeder_leading_zeros.sv",
    "dfm_feeder_triple_start.sv",
    "dfm_feeder_triple_finish.sv",
    "dfm_feeder.sv",
    "dfm_head.sv",
    "dfm_front.sv",
    "dfm_tile_multiples.sv",
    "dfm_tile_row_select.sv",
    "dfm_tile_csa.sv",
    "dfm_tile_double.sv",
    "dfm_tile_retire.sv",
    "dfm_tile.sv",
]

# The clock gate cell of the kit has timing checks that Verilator does not
# take, so the bench uses this behavioural model, written into the build folder.
GATE_MODEL = """\
// behavioural ICGx1_ASAP7_75t_R for the array unit bench, written by run_array_bench.py
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


# -----------------------------------------------------------------------------
# DPD
# -----------------------------------------------------------------------------
def encode_declet(high, middle, low):
    a, b, c, d = (high >> 3) & 1, (high >> 2) & 1, (high >> 1) & 1, high & 1
    e, f, g, h = (middle >> 3) & 1, (middle >> 2) & 1, (middle >> 1) & 1, middle & 1
    i, j, k, m = (low >> 3) & 1, (low >> 2) & 1, (low >> 1) & 1, low & 1
    table = {
        (0, 0, 0): (b, c, d, f, g, h, 0, j, k, m),
        (0, 0, 1): (b, c, d, f, g, h, 1, 0, 0, m),
        (0, 1, 0): (b, c, d, j, k, h, 1, 0, 1, m),
        (1, 0, 0): (j, k, d, f, g, h, 1, 1, 0, m),
        (1, 1, 0): (j, k, d, 0, 0, h, 1, 1, 1, m),
        (1, 0, 1): (f, g, d, 0, 1, h, 1, 1, 1, m),
        (0, 1, 1): (b, c, d, 1, 0, h, 1, 1, 1, m),
        (1, 1, 1): (0, 0, d, 1, 1, h, 1, 1, 1, m),
    }
    bits = 0
    for bit in table[(a, e, i)]:
        bits = bits << 1 | bit
    return bits


def decode_declet(declet):
    p, q, r, s, t, u, v, w, x, y = [(declet >> (9 - n)) & 1 for n in range(10)]
    high = 4 * p + 2 * q + r
    middle = 4 * s + 2 * t + u
    low = 4 * w + 2 * x + y
    if v:
        if (w, x) == (0, 0):
            low = 8 + y
        elif (w, x) == (0, 1):
            middle = 8 + u
            low = 4 * s + 2 * t + y
        elif (w, x) == (1, 0):
            high = 8 + r
            low = 4 * p + 2 * q + y
        elif (s, t) == (0, 0):
            high, middle, low = 8 + r, 8 + u, 4 * p + 2 * q + y
        elif (s, t) == (0, 1):
            high, middle, low = 8 + r, 4 * p + 2 * q + u, 8 + y
        elif (s, t) == (1, 0):
            middle, low = 8 + u, 8 + y
        else:
            high, middle, low = 8 + r, 8 + u, 8 + y
    return high, middle, low


def check_declets():
    for number in range(1000):
        digits = (number // 100, number // 10 % 10, number % 10)
        assert decode_declet(encode_declet(*digits)) == digits


class Operand:

    def __init__(self, bits):
        self.bits = bits
        self.sign = bits >> 127 & 1
        combination = bits >> 122 & 0x1F
        special = (combination >> 1) == 0xF
        leading_high = (combination >> 3) == 3 and not special
        self.infinity = special and not combination & 1
        self.nan = special and bool(combination & 1)
        self.signaling = self.nan and bool(bits >> 121 & 1)
        continuation = bits >> 110 & 0xFFF
        if leading_high:
            self.exponent = ((combination >> 1) & 3) << 12 | continuation
            leading = 8 + (combination & 1)
        else:
            self.exponent = (combination >> 3) << 12 | continuation
            leading = combination & 7
        trailing = 0
        for index in reversed(range(11)):
            high, middle, low = decode_declet(bits >> (10 * index) & 0x3FF)
            trailing = trailing * 1000 + 100 * high + 10 * middle + low
        if self.infinity:
            self.coefficient = 0
        elif self.nan:
            self.coefficient = trailing
        else:
            self.coefficient = leading * 10 ** 33 + trailing


def encode_finite(sign, exponent, coefficient):
    digits = model.to_digits(coefficient, model.COEFF_DIGITS)
    leading = digits[33]
    if leading < 8:
        combination = (exponent >> 12) << 3 | leading
    else:
        combination = 0x18 | (exponent >> 12) << 1 | (leading & 1)
    bits = sign << 127 | combination << 122 | (exponent & 0xFFF) << 110
    for index in range(11):
        bits |= encode_declet(digits[3 * index + 2], digits[3 * index + 1], digits[3 * index]) << (10 * index)
    return bits


# -----------------------------------------------------------------------------
# Operands
# -----------------------------------------------------------------------------
def random_bits(rng):
    roll = rng.random()
    sign = rng.randrange(2)
    if roll < 0.04:
        return sign << 127 | 0x1E << 122 | rng.getrandbits(122)
    if roll < 0.08:
        signaling = rng.randrange(2)
        return sign << 127 | 0x1F << 122 | signaling << 121 | rng.getrandbits(121)
    if roll < 0.12:
        return encode_finite(sign, rng.randrange(BIAS_LIMIT + 1), 0)
    if roll < 0.20:
        combination = rng.choice([c for c in range(32) if (c >> 1) != 0xF])
        return sign << 127 | combination << 122 | rng.getrandbits(122)
    return encode_finite(sign, rng.randrange(BIAS_LIMIT + 1), model.random_operand(rng))


def operand_stream(rng, count):
    pairs = []
    for x, y in model.extreme_operands():
        if rng.random() < 0.25:
            pairs.append((encode_finite(rng.randrange(2), rng.randrange(BIAS_LIMIT + 1), x),
                          encode_finite(rng.randrange(2), rng.randrange(BIAS_LIMIT + 1), y)))
    for _ in range(count):
        pairs.append((random_bits(rng), random_bits(rng)))
    return pairs


# -----------------------------------------------------------------------------
# Expected values of one operation
# -----------------------------------------------------------------------------
def leading_zeros(value):
    return model.COEFF_DIGITS - len(str(value)) if value else model.COEFF_DIGITS


class Expected:

    def __init__(self, sizing, bits_a, bits_b, rm, tag):
        a = Operand(bits_a)
        b = Operand(bits_b)
        take_b = not a.signaling and (b.signaling or (not a.nan and b.nan))
        self.mcand = b.coefficient if take_b else a.coefficient
        self.mplier = a.coefficient if take_b else b.coefficient
        zero_a = a.coefficient == 0
        zero_b = b.coefficient == 0
        finite_zero_a = zero_a and not a.infinity and not a.nan
        finite_zero_b = zero_b and not b.infinity and not b.nan
        zero_times_infinity = (a.infinity and finite_zero_b) or (b.infinity and finite_zero_a)
        if a.nan or b.nan:
            kind = CLASS_NAN
            sign = b.sign if take_b else a.sign
        elif zero_times_infinity:
            kind = CLASS_DEFAULT_NAN
            sign = 0
        elif a.infinity or b.infinity:
            kind = CLASS_INFINITY
            sign = a.sign ^ b.sign
        else:
            kind = CLASS_FINITE
            sign = a.sign ^ b.sign
        slots = model.recode(model.to_digits(self.mplier, model.COEFF_DIGITS))
        head_sign = 0
        for i in range(sizing.head_rows):
            head_sign |= slots[i][0] << i
        self.side = {
            "valid":     1,
            "sign":      sign,
            "exp_sum":   a.exponent + b.exponent,
            "rm":        rm,
            "tag":       tag,
            "kind":      kind,
            "invalid":   int(a.signaling or b.signaling or zero_times_infinity),
            "zero":      int(zero_a or zero_b),
            "lz_sum":    leading_zeros(self.mcand) + leading_zeros(self.mplier),
            "head_sign": head_sign,
        }
        buses, _, _ = model.run_array(sizing, self.mcand, self.mplier)
        self.buses = [bus.hex_fields() for bus in buses]


# -----------------------------------------------------------------------------
# Package values the bench depends on
# -----------------------------------------------------------------------------
PACKAGE = open(os.path.join(REPOSITORY, "rtl", "dfm_pkg.sv")).read()


def package_value(name):
    match = re.search(r"localparam int {}\s*=\s*(\d+);".format(name), PACKAGE)
    if not match:
        raise SystemExit("run_array_bench: {} not found in dfm_pkg.sv".format(name))
    return int(match.group(1))


def package_side_fields():
    body = re.search(r"typedef struct packed \{(.*?)\}\s*side_t;", PACKAGE, re.S).group(1)
    fields = []
    for width, name in re.findall(r"logic\s*(\[\d+:0\])?\s*(\w+);", body):
        fields.append((name, int(width[1:-3]) + 1 if width else 1))
    return fields


PASS_EAST_W = package_value("PASS_EAST_W")
PASS_WEST_W = package_value("PASS_WEST_W")
SIDE_FIELDS = package_side_fields()


def unpack_side(text):
    bits = int(text, 16)
    fields = {}
    position = sum(width for _, width in SIDE_FIELDS)
    for name, width in SIDE_FIELDS:
        position -= width
        fields[name] = bits >> position & ((1 << width) - 1)
    return fields


# -----------------------------------------------------------------------------
# Stimulus
# -----------------------------------------------------------------------------
class Line:

    def __init__(self, valid=0, reset=0, gate=0, east=0, west=0, a=0, b=0, rm=0, tag=0):
        self.valid = valid
        self.reset = reset
        self.gate = gate
        self.east = east
        self.west = west
        self.a = a
        self.b = b
        self.rm = rm
        self.tag = tag
        self.expected = None

    def text(self):
        return "{:x} {:x} {:x} {:x} {:x} {:032x} {:032x} {:x} {:x}".format(
            self.valid, self.reset, self.gate, self.east, self.west, self.a, self.b, self.rm, self.tag)


def build_stimulus(sizing, rng, count):
    pairs = operand_stream(rng, count)
    lines = []
    for _ in range(30):
        lines.append(Line(reset=1, east=rng.getrandbits(PASS_EAST_W), west=rng.getrandbits(PASS_WEST_W)))
    # three-line resets in mid-traffic drop exactly the operations beside them
    reset_starts = [len(pairs) // 3, 2 * len(pairs) // 3]
    index = 0
    while index < len(pairs):
        line = Line(east=rng.getrandbits(PASS_EAST_W), west=rng.getrandbits(PASS_WEST_W),
                    gate=int(rng.random() < 0.1))
        in_reset = any(start <= index < start + 3 for start in reset_starts)
        if in_reset:
            line.reset = 1
        if in_reset or rng.random() < 0.8:
            line.valid = 1
            line.a, line.b = pairs[index]
            line.rm = rng.randrange(8)
            line.tag = rng.randrange(256)
            index += 1
        elif rng.random() < 0.5:
            line.a, line.b = random_bits(rng), random_bits(rng)
        lines.append(line)
    for _ in range(HEAD_EDGES + TILE_EDGES * model.TILES + 4):
        lines.append(Line())
    for line in lines:
        if line.valid and not line.reset:
            line.expected = Expected(sizing, line.a, line.b, line.rm, line.tag)
    return lines


# -----------------------------------------------------------------------------
# Check of the dump
# -----------------------------------------------------------------------------
def identity_product(sizing, fields, side):
    retired_digits = [int(c, 16) for c in reversed(fields["retired"])]
    if any(d > 9 for d in retired_digits):
        return None
    retired = model.plain_value(retired_digits)
    sum_s = model.word_value([int(c, 16) for c in reversed(fields["sum_s"])])
    sum_w = model.word_value([int(c, 16) for c in reversed(fields["sum_w"])])
    carry = int(fields["retire_carry"])
    mplier = [int(c, 16) for c in reversed(fields["mplier"])]
    signs = sum(((side["head_sign"] >> i) & 1) * 10 ** i for i in range(sizing.head_rows))
    for k, code in enumerate(mplier):
        signs += (code >> 3) * 10 ** (sizing.head_rows + k)
    return retired + 10 ** sizing.retired_digits * (sum_s + sum_w + carry) - 10 ** model.MCAND_DIGITS * signs


def reference_mismatches(line):
    info = reference.product_info(line.a, line.b)
    side = line.expected.side
    mismatches = []
    for name in ("sign", "kind", "invalid"):
        if int(getattr(info, name)) != side[name]:
            mismatches.append(name)
    if info.kind == CLASS_FINITE:
        for name in ("exp_sum", "lz_sum", "zero"):
            if int(getattr(info, name)) != side[name]:
                mismatches.append(name)
    if info.kind == CLASS_NAN and info.payload != line.expected.mcand:
        mismatches.append("payload")
    return mismatches


def check_dump(sizing, lines, dump_path):
    errors = []
    seen = {}
    identities = 0
    controls = {}
    bus_names = ["sum_s", "sum_w", "mcand", "mcand3", "mplier", "retired", "retire_carry"]
    with open(dump_path) as dump:
        for text in dump:
            parts = text.split()
            if parts[0] == "X":
                if int(parts[1]) - HEAD_EDGES - TILE_EDGES * int(parts[2]) >= 0:
                    errors.append("edge {} unit {}: valid is unknown".format(parts[1], parts[2]))
                continue
            if parts[0] == "C":
                controls[int(parts[1])] = parts[2:]
                continue
            edge, unit = int(parts[1]), int(parts[2])
            fields = dict(zip(bus_names, parts[3:10]))
            side = unpack_side(parts[10])
            line_index = edge - HEAD_EDGES - TILE_EDGES * unit
            if line_index < 0:
                # random state from before the first line, ahead of the reset
                continue
            if line_index >= len(lines) or lines[line_index].expected is None:
                errors.append("edge {} unit {}: valid without an operation".format(edge, unit))
                continue
            expected = lines[line_index].expected
            seen[(line_index, unit)] = True
            for name in bus_names:
                if fields[name] != expected.buses[unit][name]:
                    errors.append("line {} unit {}: {} is {} expected {}".format(
                        line_index, unit, name, fields[name], expected.buses[unit][name]))
            for name, value in expected.side.items():
                if side[name] != value:
                    errors.append("line {} unit {}: side.{} is {:x} expected {:x}".format(
                        line_index, unit, name, side[name], value))
            if unit == model.TILES:
                product = identity_product(sizing, fields, side)
                if product != expected.mcand * expected.mplier:
                    errors.append("line {}: identity gives {} expected {}".format(
                        line_index, product, expected.mcand * expected.mplier))
                else:
                    identities += 1

    operations = 0
    dropped = sum(1 for line in lines if line.valid and line.reset)
    for index, line in enumerate(lines):
        if line.expected is None:
            continue
        operations += 1
        for mismatch in reference_mismatches(line):
            errors.append("line {}: side bus differs from dfm_model: {}".format(index, mismatch))
        for unit in range(model.TILES + 1):
            if (index, unit) not in seen:
                errors.append("line {} unit {}: operation missing".format(index, unit))

    # control chain: reset, gate force and pass signals through every tile
    def control(edge, unit):
        values = controls[edge][4 * unit: 4 * unit + 4]
        return int(values[0]), int(values[1]), int(values[2], 16), values[3]

    def known(edge, unit):
        # the front has no pass_west output
        width = 3 if unit == 0 else 4
        return all(re.fullmatch("[0-9a-f]+", value) for value in controls[edge][4 * unit: 4 * unit + width])

    checked_edges = 0
    for edge in sorted(controls):
        if edge < 3 or edge - 2 not in controls:
            continue
        line = lines[edge - 1]
        for tile in range(model.TILES):
            unit = tile + 1
            neighbours = [(edge, unit), (edge - 1, tile), (edge - 2, tile)]
            if tile < model.TILES - 1:
                neighbours.append((edge - 1, unit + 1))
            if not all(known(e, u) for e, u in neighbours):
                # unknown values are allowed only until the first reset has passed
                if edge > HEAD_EDGES + TILE_EDGES * unit + 2:
                    errors.append("edge {} tile {}: unknown control value".format(edge, tile))
                continue
            reset_in = control(edge - 1, tile)[0]
            if control(edge, unit)[0] != control(edge - 2, tile)[0]:
                errors.append("edge {} tile {}: reset_out does not follow reset_in".format(edge, tile))
            gate_in = line.gate if tile == 0 else control(edge - 1, tile)[1]
            if control(edge, unit)[1] != (0 if reset_in else gate_in):
                errors.append("edge {} tile {}: gate_force_out wrong".format(edge, tile))
            east_in = line.east if tile == 0 else control(edge - 1, tile)[2]
            if control(edge, unit)[2] != (0 if reset_in else east_in):
                errors.append("edge {} tile {}: pass_east_out wrong".format(edge, tile))
            west_in = line.west if tile == model.TILES - 1 else int(control(edge - 1, unit + 1)[3], 16)
            if int(control(edge, unit)[3], 16) != (0 if reset_in else west_in):
                errors.append("edge {} tile {}: pass_west_out wrong".format(edge, tile))
        checked_edges += 1

    return errors, operations, dropped, identities, checked_edges


# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------
def prepare_sources(build, pp_per_tile, rtl):
    os.makedirs(build, exist_ok=True)
    package = open(os.path.join(rtl, "dfm_pkg.sv")).read()
    package, replaced = re.subn(r"(localparam int PP_PER_TILE\s*=\s*)\d+;", r"\g<1>{};".format(pp_per_tile),
                                package)
    if replaced != 1:
        raise SystemExit("run_array_bench: PP_PER_TILE not found in dfm_pkg.sv")
    with open(os.path.join(build, "dfm_pkg.sv"), "w") as handle:
        handle.write(package)
    with open(os.path.join(build, "icg_model.sv"), "w") as handle:
        handle.write(GATE_MODEL)
    sources = [os.path.join(build, "dfm_pkg.sv"), os.path.join(build, "icg_model.sv")]
    sources += [os.path.join(rtl, name) for name in RTL_FILES[1:]]
    sources.append(os.path.join(REPOSITORY, "tests", "array", "array_bench.sv"))
    return sources


def run(command, log_path):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.stdout.write(open(log_path).read()[-4000:])
        raise SystemExit("run_array_bench: command failed: {}".format(" ".join(command[:3])))


def main():
    parser = argparse.ArgumentParser(description="array unit bench")
    parser.add_argument("--pp-per-tile", type=int, choices=(4, 5), required=True)
    parser.add_argument("--count", type=int, default=1000, help="random operand pairs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--build", default=os.path.join(REPOSITORY, "build", "array"))
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--rtl", default=os.path.join(REPOSITORY, "rtl"), help="RTL folder")
    parser.add_argument("--check-only", metavar="DUMP", help="check an existing dump")
    args = parser.parse_args()

    tool = "verilator" if args.simulator == "verilator" else "iverilog"
    if shutil.which(tool) is None:
        raise SystemExit("run_array_bench: {} not found".format(tool))

    if reference is None or not hasattr(reference, "product_info"):
        raise SystemExit("run_array_bench: model/dfm_model.py with product_info is needed")
    model.check_tables()
    check_declets()
    sizing = model.Sizing(args.pp_per_tile)
    build = os.path.join(args.build, "{}_pp{}".format(args.simulator, args.pp_per_tile))
    rng = random.Random(args.seed)
    lines = build_stimulus(sizing, rng, args.count)

    dump_path = args.check_only or os.path.join(build, "dump.txt")
    if not args.check_only:
        sources = prepare_sources(build, args.pp_per_tile, args.rtl)
        stimulus_path = os.path.join(build, "stimulus.txt")
        with open(stimulus_path, "w") as handle:
            for line in lines:
                handle.write(line.text() + "\n")
        plusargs = ["+stimulus=" + stimulus_path, "+dump=" + dump_path]
        if args.simulator == "verilator":
            object_dir = os.path.join(build, "obj")
            run(["verilator", "--binary", "--timing", "-j", "2", "--x-assign", "unique",
                 "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--top-module", "array_bench", "--Mdir", object_dir, "-o", "array_bench"] + sources,
                os.path.join(build, "compile.log"))
            run([os.path.join(object_dir, "array_bench"), "+verilator+rand+reset+2",
                 "+verilator+seed+{}".format(args.seed)] + plusargs,
                os.path.join(build, "simulate.log"))
        else:
            # four-state run: the valid chain must leave X by the reset alone
            image = os.path.join(build, "array_bench.vvp")
            run(["iverilog", "-g2012", "-s", "array_bench", "-o", image] + sources,
                os.path.join(build, "compile.log"))
            run(["vvp", "-n", image] + plusargs, os.path.join(build, "simulate.log"))
        if "array_bench:" not in open(os.path.join(build, "simulate.log")).read():
            raise SystemExit("run_array_bench: the simulation did not finish")

    errors, operations, dropped, identities, edges = check_dump(sizing, lines, dump_path)
    for error in errors[:20]:
        print("  " + error)
    status = "FAIL" if errors or operations == 0 else "PASS"
    print("run_array_bench: PP_PER_TILE {}: {} operations, {} dropped by reset, {} identities, "
          "{} control edges, {} errors: {}".format(
              args.pp_per_tile, operations, dropped, identities, edges, len(errors), status))
    return 1 if status == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
