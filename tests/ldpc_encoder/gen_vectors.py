#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_vectors.py : encoder testbench vectors from the reference model
#------------------------------------------------------------------------------

import argparse
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import ldpc
from model.tables import (BG1_POS, BG1_SHIFT, BG2_POS, BG2_SHIFT, GRAPH_SHAPES, SETS, TABLE_WORDS,
                          Tables, check_tables, generate_tables)

GRAPH_IDS = (BG1_POS, BG1_SHIFT, BG2_POS, BG2_SHIFT)

#------------------------------------------------------------------------------
# Corner tables
#------------------------------------------------------------------------------

def corner_tables(seed):
    """Generated tables reshaped so that rare structures occur: a core row and
    an extension row with no source entry, core row 0 with the last
    information column as its only source, and every way the column p shifts
    can pair up, including x = 0."""
    rng = random.Random(seed)
    tables = generate_tables(seed)
    words = copy.deepcopy(tables.words)

    for bg2, shape in GRAPH_SHAPES.items():
        p = shape.parity
        positions = [(word >> 8, word & 0xFF) for word in words[shape.pos_id]]

        # Empty core row 2 and extension row 6, thin out row 0, keep the entry count
        removed = [(row, column) for row, column in positions
                   if (row == 2 and column < p) or (row == 6 and column < p + 4)
                   or (row == 0 and column < p - 1)]
        kept = [entry for entry in positions if entry not in removed]
        if (0, p - 1) not in kept:
            kept.append((0, p - 1))
            removed.append(None)
        spare = [(row, column) for row in range(7, shape.rows) for column in range(p + 4)
                 if (row, column) not in kept]
        positions = sorted(kept + rng.sample(spare, shape.entries - len(kept)))
        words[shape.pos_id] = [row << 8 | column for row, column in positions]

        core = [index for index, (row, column) in enumerate(positions) if column == p and row < 4]
        shift_words = []
        for set_index in range(SETS):
            shifts = [0 if column > p else rng.randint(0, 383) for row, column in positions]
            first, middle, last = core
            if set_index == 0:
                shifts[middle] = shifts[last] = shifts[first]
            elif set_index == 1:
                shifts[middle] = shifts[first]
                shifts[last] = 0
            elif set_index == 2:
                shifts[last] = shifts[first]
            else:
                shifts[last] = shifts[middle]
            shift_words += shifts
        words[shape.shift_id] = shift_words

    corner = Tables.from_words(words)
    check_tables(corner)
    return corner


def planted(tables, bg2, set_index, zc):
    """Copy of the tables with one information shift of row 0 moved by one."""
    words = copy.deepcopy(tables.words)
    shape = GRAPH_SHAPES[bg2]
    positions = [(word >> 8, word & 0xFF) for word in words[shape.pos_id]]
    index = next(i for i, (row, column) in enumerate(positions) if row == 0 and column < shape.parity)
    address = set_index * shape.entries + index
    words[shape.shift_id][address] = (words[shape.shift_id][address] + 1) % 384
    assert words[shape.shift_id][address] % zc != tables.words[shape.shift_id][address] % zc
    return Tables.from_words(words)

#------------------------------------------------------------------------------
# Blocks
#------------------------------------------------------------------------------

def block_columns(bits, zc):
    return [sum(bit << k for k, bit in enumerate(bits[column * zc:(column + 1) * zc]))
            for column in range(len(bits) // zc)]


def full_plan(graph):
    """Split row, gap row and last row for the whole codeword."""
    return 3, 3, graph.rows - 1


def random_plan(graph, rng):
    """Rows 0 to split and gap + 1 to last, with one or two runs of extension rows."""
    split = 3 if rng.random() < 0.5 else rng.randint(4, graph.rows - 2)
    gap = rng.randint(split, graph.rows - 2)
    last = rng.randint(gap + 1, graph.rows - 1)
    return split, gap, last


def block_lines(index, tables, reference, bg2, zc, set_index, fast, plan, rng):
    graph = tables.graph(bg2)
    p = graph.parity
    info = [rng.getrandbits(1) for _ in range(p * zc)]
    if rng.random() < 0.25:
        fillers = rng.randint(1, zc)
        info[len(info) - fillers:] = [0] * fillers
    codeword = ldpc.encode(info, bg2, zc, set_index, reference)
    columns = block_columns(codeword, zc)

    lines = [f"B {index} {int(bg2)} {zc} {set_index} {int(fast)}", "P " + " ".join(map(str, plan))]
    lines += [f"I {column:096x}" for column in columns[:p]]
    lines += [f"E {number} {columns[number]:096x}" for number in range(2, graph.columns)]
    return lines


def table_lines(tables, reference):
    lines = ["D"]
    for table_id in TABLE_WORDS:
        lines += [f"T {table_id:x} {address:x} {word:x}" for address, word in enumerate(tables.words[table_id])]
    for table_id in GRAPH_IDS:
        lines += [f"Q {table_id:x} {address:x} {word:x}" for address, word in enumerate(reference.words[table_id])]
    return lines


def schedule(tables, long_run, rng):
    """(bg2, zc, set, fast, plan) for one table section, plan None for a random one.

    The timed blocks at the end encode the whole codeword, only the core and
    row 4, or the core and ten rows further on."""
    sizes = {set_index: [zc for zc, index in tables.lifting if index == set_index] for set_index in range(SETS)}
    blocks = []
    for bg2 in (False, True):
        for set_index in range(SETS):
            if long_run:
                chosen = sizes[set_index]
            else:
                chosen = sorted({sizes[set_index][0], sizes[set_index][-1], rng.choice(sizes[set_index])})
            blocks += [(bg2, zc, set_index, False, None) for zc in chosen]
    blocks += [(bg2, zc, set_index, False, full_plan(tables.graph(bg2)))
               for bg2, zc, set_index, _, _ in blocks]
    rng.shuffle(blocks)
    set_of = dict(tables.lifting)
    blocks += [(bg2, zc, set_of[zc], True, full_plan(tables.graph(bg2)))
               for zc in (384, 352) for bg2 in (False, True)]
    for bg2 in (False, True):
        blocks += [(bg2, 384, set_of[384], True, (3, 3, 4)),
                   (bg2, 384, set_of[384], True, (3, 20, 30))]
    return blocks

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Write encoder testbench vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long", action="store_true", help="every lifting size")
    parser.add_argument("--plant", action="store_true", help="expected values from a wrong shift")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    sections = [generate_tables(arguments.seed), corner_tables(arguments.seed + 1000)]

    lines = []
    index = 0
    for tables in sections:
        blocks = schedule(tables, arguments.long, rng)
        reference = tables
        if arguments.plant:
            bg2, zc, set_index, _, _ = blocks[0]
            reference = planted(tables, bg2, set_index, zc)
        lines += table_lines(tables, reference)
        for bg2, zc, set_index, fast, plan in blocks:
            plan = plan or random_plan(tables.graph(bg2), rng)
            lines += block_lines(index, tables, reference, bg2, zc, set_index, fast, plan, rng)
            index += 1
        if arguments.plant:
            break
    lines.append("X")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"gen_vectors: {index} blocks in {len(lines)} lines")


if __name__ == "__main__":
    main()
