#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py    testbench cases from the reference model
# ----------------------------------------------------------------------

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gemv_model import (fp16_product, fused_sum, index_words, matrix_results,
                        merge, table_word)

ROOT = Path(__file__).resolve().parents[1]

NAN_LEVEL      = 0x7E00
NAN_NEGATIVE   = 0xFD01
POS_INF        = 0x7C00
NEG_INF        = 0xFC00
ONE            = 0x3C00
MINUS_ONE      = 0xBC00
SPECIAL_COLS   = 64
BACKGROUND     = 24


# ----------------------------------------------------------------------
# Random values
# ----------------------------------------------------------------------

def fp16(rng, low, high):
    return rng.getrandbits(1) << 15 | rng.randint(low, high) << 10 | rng.getrandbits(10)


def random_level(rng):
    roll = rng.random()
    if roll < 0.06:
        return rng.choice((0x0000, 0x8000))
    if roll < 0.09:
        return fp16(rng, 19, 22)
    return fp16(rng, 7, 15)


def random_activation(rng):
    roll = rng.random()
    if roll < 0.03:
        return rng.choice((0x0000, 0x8000))
    if roll < 0.04:
        return rng.getrandbits(1) << 15 | rng.randint(1, 0x3FF)
    if roll < 0.06:
        return fp16(rng, 15, 19)
    return fp16(rng, 3, 14)


def random_case(rng, rows, cols, row_base, vector=None):
    return {
        "row_base": row_base,
        "tables": [[random_level(rng) for _ in range(16)] for _ in range(rows)],
        "indices": [[rng.randrange(16) for _ in range(cols)] for _ in range(rows)],
        "vector": vector or [random_activation(rng) for _ in range(cols)],
    }


# ----------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------

def write_case(folder, case):
    tables = case["tables"]
    indices = case["indices"]
    vector = case["vector"]
    results = matrix_results(tables, indices, vector)

    folder.mkdir(parents=True, exist_ok=True)
    files = {
        "shape.hex": [f"{len(tables):04x}", f"{len(vector):04x}", f"{case['row_base']:02x}"],
        "vector.hex": [f"{value:04x}" for value in vector],
        "tables.hex": [f"{table_word(levels):064x}" for levels in tables],
        "indices.hex": [f"{word:016x}" for row in indices for word in index_words(row)],
        "results.hex": [f"{value:04x}" for value in results],
    }
    for name, lines in files.items():
        (folder / name).write_text("\n".join(lines) + "\n")
    return results


# ----------------------------------------------------------------------
# Special values
# ----------------------------------------------------------------------

# Fixed activations of columns 0 to 23, by column group. The rest of the
# vector is random and feeds only the rows marked with a background.
SPECIAL_VECTOR = [
    ONE,       ONE,        ONE,       ONE,
    ONE,       MINUS_ONE,  ONE,       ONE,
    0x7800,    0x7800,     0x2800,    ONE,
    ONE,       ONE,        0x2601,    ONE,
    0x0000,    0x8000,     0x0000,    0x0000,
    0x0001,    0x03FF,     0x0200,    0x8001,
]

# Row: placed (column, level) pairs, random background, expected result
SPECIAL_ROWS = [
    ([(24, NAN_LEVEL)],                                     True,  0x7E00),
    ([(16, NAN_NEGATIVE)],                                  True,  0x7E00),
    ([(17, POS_INF)],                                       True,  0x7E00),
    ([(0, POS_INF)],                                        True,  0x7C00),
    ([(0, NEG_INF), (5, POS_INF)],                          True,  0xFC00),
    ([(0, POS_INF), (4, NEG_INF)],                          True,  0x7E00),
    ([(0, POS_INF), (1, NEG_INF)],                          True,  0x7E00),
    ([(0, 0x7800), (1, 0x77FF)],                            False, 0x7BFF),
    ([(8, 0xFBFF), (9, 0xFBFF)],                            False, 0xFBFF),
    ([(0, 0x7800), (4, 0x77FD)],                            False, 0x7BFE),
    ([(0, 0x6800), (6, ONE)],                               False, 0x6800),
    ([(12, ONE), (13, MINUS_ONE), (14, 0x2801)],            False, 0x1202),
    ([(21, 0x3800)],                                        False, 0x0200),
    ([(20, 0xB400), (22, 0x0200)],                          False, 0x8000),
    ([(0, ONE), (2, 0x4200), (5, ONE), (7, 0xC200)],        False, 0x0000),
    ([(8, 0x7800), (9, 0xF800), (10, 0x2800)],              False, 0x0000),
]


# Fixed activations of the rounding case, by column group
ROUNDING_VECTOR = [
    ONE,       ONE,        ONE,       ONE,
    ONE,       MINUS_ONE,  ONE,       ONE,
    ONE,       ONE,        ONE,       ONE,
    ONE,       ONE,        ONE,       ONE,
    0x7800,    0x2BBF,     ONE,       ONE,
    ONE,       ONE,        0x2601,    ONE,
]

ROUNDING_ROWS = [
    ([(0, ONE), (4, 0x0001), (8, 0x0001), (12, MINUS_ONE)], False, 0x0001),
    ([(0, 0x6800), (4, ONE)],                               False, 0x6800),
    ([(0, 0x6800), (4, 0x4200)],                            False, 0x6802),
    ([(0, MINUS_ONE), (8, ONE), (9, 0x0001)],               False, 0x0000),
    ([(0, MINUS_ONE), (8, ONE), (9, 0x0003)],               False, 0x0004),
    ([(17, 0x283F)],                                        False, 0x181D),
    ([(20, ONE), (21, MINUS_ONE), (22, 0xA801)],            False, 0x9202),
    ([(16, 0x03FF)],                                        False, 0x3FFE),
]


def placed_case(rng, fixed_vector, row_specs):
    vector = fixed_vector + [random_activation(rng) for _ in range(SPECIAL_COLS - BACKGROUND)]
    tables = []
    indices = []
    for placed, background, _ in row_specs:
        # Level 0 is zero, so a column left at index 0 adds nothing
        levels = [0x0000] + [random_level(rng) for _ in range(15)]
        row = [0] * SPECIAL_COLS
        for slot, (column, level) in enumerate(placed, start=1):
            levels[slot] = level
            row[column] = slot
        if background:
            for column in range(BACKGROUND, SPECIAL_COLS):
                if row[column] == 0:
                    row[column] = rng.randint(8, 15)
        tables.append(levels)
        indices.append(row)
    return {"row_base": 0x00, "tables": tables, "indices": indices, "vector": vector}


def activation_case(rng, rows, activations, controlled):
    case = random_case(rng, rows, SPECIAL_COLS, 0x00)
    for column, activation in activations.items():
        case["vector"][column] = activation

    # Slots 14 and 15 are kept for the placed levels of a controlled row
    for row, placed in enumerate(controlled):
        case["indices"][row] = [rng.randrange(14) for _ in range(SPECIAL_COLS)]
        for slot, (column, level) in zip((15, 14), placed):
            case["tables"][row][slot] = level
            case["indices"][row][column] = slot
    return case


# ----------------------------------------------------------------------
# Table swap at the group boundary
# ----------------------------------------------------------------------

def edge_result(first_levels, last_levels, indices, vector):
    cols = len(vector)
    first = [fp16_product(first_levels[indices[c]], vector[c]) for c in range(4)]
    last = [fp16_product(last_levels[indices[c]], vector[c]) for c in range(cols - 4, cols)]
    return merge(fused_sum(first), fused_sum(last))


def swap_case(rng):
    rows = 16
    cols = 8192
    edges = [0, 1, 2, 3, cols - 4, cols - 3, cols - 2, cols - 1]
    vector = [0x0000] * cols
    for column in edges:
        vector[column] = fp16(rng, 13, 14)
    tables = [[fp16(rng, 13, 15) for _ in range(16)] for _ in range(rows)]
    indices = [[rng.randrange(16) for _ in range(cols)] for _ in range(rows)]

    # Every other row's table, used for either edge group, must change the
    # row's result, so the case catches a swap at any lane count.
    def insensitive(row):
        own = edge_result(tables[row], tables[row], indices[row], vector)
        for other in range(rows):
            if other != row and own in (edge_result(tables[other], tables[row], indices[row], vector),
                                        edge_result(tables[row], tables[other], indices[row], vector)):
                return True
        return False

    for row in range(rows):
        while insensitive(row):
            for column in edges:
                indices[row][column] = rng.randrange(16)

    return {"row_base": 0x30, "tables": tables, "indices": indices, "vector": vector}


# ----------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------

def generate(output):
    results = {}

    def emit(name, case):
        results[name] = write_case(output / name, case)
        return case

    workload = emit("workload", random_case(random.Random(101), 32, 8192, 0x10))
    assert all(set(row) == set(range(16)) for row in workload["indices"])
    emit("basic", random_case(random.Random(102), 8, 256, 0x00))
    emit("partial_9", random_case(random.Random(103), 9, 128, 0x20))
    emit("partial_15", random_case(random.Random(104), 15, 64, 0xF4))
    emit("wrap_300", random_case(random.Random(105), 300, 64, 0xC8))

    for name, seed, vector, row_specs in [("specials", 106, SPECIAL_VECTOR, SPECIAL_ROWS),
                                          ("rounding", 113, ROUNDING_VECTOR, ROUNDING_ROWS)]:
        emit(name, placed_case(random.Random(seed), vector, row_specs))
        for row, (_, _, expected) in enumerate(row_specs):
            assert results[name][row] == expected, f"{name} row {row}"

    emit("nan_activation", activation_case(random.Random(107), 4, {37: 0x7E01}, [[(37, 0x0000)]]))
    assert results["nan_activation"] == [0x7E00] * 4

    inf_rows = [
        [(9, 0x4000)],
        [(9, 0xC000)],
        [(9, 0x0000)],
        [(9, 0x8000)],
        [(9, 0x4000), (40, POS_INF)],
        [(9, 0x0001)],
    ]
    emit("inf_activation", activation_case(random.Random(108), 8, {9: NEG_INF, 40: ONE}, inf_rows))
    assert results["inf_activation"][:6] == [0xFC00, 0x7C00, 0x7E00, 0x7E00, 0x7E00, 0xFC00]

    swap = emit("swap_tables", swap_case(random.Random(109)))
    assert results["swap_tables"] == [edge_result(levels, levels, row, swap["vector"])
                                      for levels, row in zip(swap["tables"], swap["indices"])]

    reload_rng = random.Random(110)
    old = emit("reload_old", random_case(reload_rng, 8, 64, 0x00))
    new_table = [fp16(reload_rng, 12, 15) for _ in range(16)]
    emit("reload_new", dict(old, tables=[new_table] + old["tables"][1:]))
    assert results["reload_old"][0] != results["reload_new"][0]
    assert results["reload_old"][1:] == results["reload_new"][1:]

    keep = emit("keep_vector", random_case(random.Random(111), 8, 128, 0x80))
    emit("basic_128", random_case(random.Random(112), 8, 128, 0x00, vector=keep["vector"]))
    assert results["keep_vector"] != results["basic_128"]
    return results


if __name__ == "__main__":
    output = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "tests" / "cases"
    generate(output)
