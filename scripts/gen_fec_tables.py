"""Generates rtl/dprx_fec_tables_pkg.sv, the constant tables of the FEC decoder."""

import argparse
import pathlib

FIELD_POLY = 0x409
FIELD_BITS = 10
FIELD_SIZE = 1 << FIELD_BITS
SUBFIELD_POLY = 0x25
SUBFIELD_BITS = 5
CODE_LENGTH = 198
DATA_SYMBOLS = 192
BEAT_BITS = 128
SYMBOL_BITS = 10


def gf_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & FIELD_SIZE:
            a ^= FIELD_POLY
    return product


def gf_power_table():
    powers = []
    value = 1
    for _ in range(FIELD_SIZE - 1):
        powers.append(value)
        value = gf_mul(value, 2)
    assert value == 1 and len(set(powers)) == FIELD_SIZE - 1
    return powers


def gf_inverse_table(powers):
    log = {value: exponent for exponent, value in enumerate(powers)}
    inverse = [0] * FIELD_SIZE
    for value in range(1, FIELD_SIZE):
        inverse[value] = powers[(-log[value]) % (FIELD_SIZE - 1)]
        assert gf_mul(value, inverse[value]) == 1
    return inverse


def trace(value):
    total = 0
    power = value
    for _ in range(FIELD_BITS):
        total ^= power
        power = gf_mul(power, power)
    assert total in (0, 1)
    return total


def solve_gf2(columns, target):
    """Returns x with XOR of columns[k] for set bits k of x equal to target, or None."""
    basis = {}
    for index, column in enumerate(columns):
        combination = 1 << index
        for bit in reversed(range(FIELD_BITS)):
            if not (column >> bit) & 1:
                continue
            if bit in basis:
                column ^= basis[bit][0]
                combination ^= basis[bit][1]
            else:
                basis[bit] = (column, combination)
                break
    remainder = target
    combination = 0
    for bit in reversed(range(FIELD_BITS)):
        if (remainder >> bit) & 1:
            if bit not in basis:
                return None
            remainder ^= basis[bit][0]
            combination ^= basis[bit][1]
    return combination


def quadratic_matrix():
    """Columns of M with z = M c solving z^2 + z = c whenever Tr(c) = 0."""
    images = [gf_mul(1 << bit, 1 << bit) ^ (1 << bit) for bit in range(FIELD_BITS)]
    outside = next(1 << bit for bit in range(FIELD_BITS) if trace(1 << bit))
    basis = []
    solutions = []
    for bit in range(FIELD_BITS):
        value = 1 << bit
        if value == outside:
            continue
        if trace(value):
            value ^= outside
        basis.append(value)
        solutions.append(solve_gf2(images, value))
    # The one basis vector outside the image maps to zero.
    basis.append(outside)
    solutions.append(0)
    columns = []
    for bit in range(FIELD_BITS):
        combination = solve_gf2(basis, 1 << bit)
        column = 0
        for index in range(FIELD_BITS):
            if (combination >> index) & 1:
                column ^= solutions[index]
        columns.append(column)
    return columns


def apply_matrix(columns, value):
    result = 0
    for bit in range(FIELD_BITS):
        if (value >> bit) & 1:
            result ^= columns[bit]
    return result


def subfield_mul(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        b >>= 1
        a <<= 1
        if a & (1 << SUBFIELD_BITS):
            a ^= SUBFIELD_POLY
    return product


def subfield_inverse_table():
    inverse = [0] * (1 << SUBFIELD_BITS)
    for value in range(1, 1 << SUBFIELD_BITS):
        inverse[value] = next(x for x in range(1, 1 << SUBFIELD_BITS) if subfield_mul(value, x) == 1)
    return inverse


def gf_pow(value, exponent):
    result = 1
    for _ in range(exponent):
        result = gf_mul(result, value)
    return result


def tower_matrices():
    """Columns of the maps between the polynomial basis and GF((2^5)^2) = GF(2^5)[y]/(y^2 + y + 1).

    A tower element is a1 y + a0 with a0 in bits 4:0 and a1 in bits 9:5, each in the
    polynomial basis of GF(2^5) with x^5 + x^2 + 1.
    """
    omegas = [w for w in range(2, FIELD_SIZE) if gf_pow(w, 5) ^ gf_pow(w, 2) ^ 1 == 0]
    cube_roots = [y for y in range(2, FIELD_SIZE) if gf_mul(y, y) ^ y ^ 1 == 0]
    best = None
    # Of the ten choices of roots, take the one with the fewest ones in both maps.
    for omega in omegas:
        for cube_root in cube_roots:
            backward = []
            for half in (1, cube_root):
                for bit in range(SUBFIELD_BITS):
                    backward.append(gf_mul(half, gf_pow(omega, bit)))
            forward = [solve_gf2(backward, 1 << bit) for bit in range(FIELD_BITS)]
            weight = sum(bin(column).count("1") for column in forward + backward)
            if best is None or weight < best[0]:
                best = (weight, forward, backward)
    return best[1], best[2]


def tower_inverse(value, forward, backward):
    tower = apply_matrix(forward, value)
    low = tower & 0x1F
    high = tower >> 5
    norm = subfield_mul(low, low) ^ subfield_mul(low, high) ^ subfield_mul(high, high)
    norm_inverse = subfield_inverse_table()[norm]
    result = (subfield_mul(high, norm_inverse) << 5) | subfield_mul(low ^ high, norm_inverse)
    return apply_matrix(backward, result)


def first_position_touching(beat, codeword):
    symbol = (BEAT_BITS * beat) // SYMBOL_BITS
    if symbol % 2 != codeword:
        symbol += 1
    return symbol // 2


def symbol_place(position, codeword):
    symbol = 2 * position + codeword
    first_bit = SYMBOL_BITS * symbol
    beat = first_bit // BEAT_BITS
    straddle = first_bit % BEAT_BITS > BEAT_BITS - SYMBOL_BITS
    slot = position - first_position_touching(beat, codeword)
    assert 0 <= slot <= 6
    return beat, slot, straddle


def emit_package(path):
    powers = gf_power_table()
    inverse = gf_inverse_table(powers)
    columns = quadratic_matrix()
    trace_mask = sum(trace(1 << bit) << bit for bit in range(FIELD_BITS))
    forward, backward = tower_matrices()
    subfield_inverse = subfield_inverse_table()

    for c in range(FIELD_SIZE):
        if trace(c) == 0:
            z = apply_matrix(columns, c)
            assert gf_mul(z, z) ^ z == c
        assert tower_inverse(c, forward, backward) == inverse[c]

    def matrix(name, matrix_columns):
        add(f"  localparam logic [99:0] {name} = {{")
        add(",\n".join(f"    10'h{column:03x}" for column in reversed(matrix_columns)))
        add("  };")
        add("")

    lines = []
    add = lines.append
    add("// Generated by scripts/gen_fec_tables.py; edit the script, not this file.")
    add("")
    add("package dprx_fec_tables_pkg;")
    add("")
    add("  import dprx_fec_pkg::*;")
    add("")
    add(f"  localparam logic [9:0] TRACE_MASK = 10'h{trace_mask:03x};")
    add("")
    add("  // Matrices by columns: bits 10k+9 to 10k are the image of input bit k")
    matrix("QUADRATIC_SOLUTION", columns)
    matrix("TOWER_FORWARD", forward)
    matrix("TOWER_BACKWARD", backward)
    add("  function automatic logic [4:0] subfield_inverse(input logic [4:0] value);")
    add("    case (value)")
    for value in range(1 << SUBFIELD_BITS):
        add(f"      5'h{value:02x}: return 5'h{subfield_inverse[value]:02x};")
    add("      default: return 5'h00;")
    add("    endcase")
    add("  endfunction")
    for codeword in (0, 1):
        add("")
        add(f"  function automatic locator_t locator_place_{'ab'[codeword]}(input logic [9:0] locator);")
        add("    case (locator)")
        for position in range(CODE_LENGTH):
            value = powers[CODE_LENGTH - 1 - position]
            beat, slot, straddle = symbol_place(position, codeword)
            stored = int(position < DATA_SYMBOLS)
            if not stored:
                beat, slot, straddle = 0, 0, False
            add(f"      10'h{value:03x}: return {{1'b1, 1'b{stored}, 5'd{beat}, 3'd{slot}, 1'b{int(straddle)}}};")
        add("      default: return '0;")
        add("    endcase")
        add("  endfunction")

    add("")
    add("endpackage")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    root = pathlib.Path(__file__).resolve().parent.parent
    parser.add_argument("--out", type=pathlib.Path, default=root / "rtl" / "dprx_fec_tables_pkg.sv")
    emit_package(parser.parse_args().out)


if __name__ == "__main__":
    main()
