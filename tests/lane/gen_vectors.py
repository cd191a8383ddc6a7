#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_vectors.py : lane vectors from the reference model
#------------------------------------------------------------------------------

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import reference as ref
from model import ratematch
from model.params import Grant, Refused, compute_params
from model.tables import BG_SELECT, TABLE_WORDS, Tables

# Ring drain in bits per cycle: fast never fills the ring, slow fills it.
FAST = 64
SLOW = 2

# (tbs, rate, qm, G, rv, tbs_lbrm)
SHORT_JOBS = {
    0: [
        (200,    100, 1, 3000,   1, 0),       # graph 2, C = 1, E above Ncb
        (60000,  800, 6, 72006,  2, 90000),   # C > 1, limited buffer, split E
        (8000,   900, 8, 9000,   0, 0),       # graph 1, Zc 384, fillers
    ],
    1: [
        (24000,  600, 2, 30000,  3, 0),       # graph 1, C > 1
        (96,     50,  6, 600,    0, 0),       # smallest blocks
        (3000,   300, 8, 16000,  2, 0),       # graph 2, Zc 320
        (1200,   700, 4, 2400,   1, 0),       # Zc not a multiple of 32
    ],
}

# Lifting sizes 32 and 16, whose columns take two pieces and one piece, each
# followed by a block of the same handset and beside the other handset.
SMALL_LIFTING_JOBS = {
    0: [(648, 900, 2, 1560, 0, 0), (2000, 500, 4, 4000, 1, 0)],
    1: [(80, 100, 2, 600, 0, 0), (8, 100, 2, 200, 0, 0), (3000, 300, 8, 16000, 2, 0)],
}

# One handset with 84 short blocks of graph 2 at 256QAM and one with six
# blocks of graph 1 longer than the ring, both at the largest allocation of
# 3,276 REs in 13 symbols. Each ring is drained by one frame a symbol of 4,281
# cycles, the second handset's merge starting after the first one's frame of
# 547 beats, and every frame must be in its ring at its merge start.
SHORT_BLOCK_JOBS = {
    0: [(316824, 200, 8, 340704, 0, 0)],
    1: [(44000, 900, 6, 255528, 0, 0)],
}
# Both handsets with the short graph-2 blocks above, the lane's heaviest
# count of code blocks
TWO_SHORT_BLOCK_JOBS = {
    0: [(316824, 200, 8, 340704, 0, 0)],
    1: [(316824, 200, 8, 340704, 0, 0)],
}
# The densest mixes at the highest code rate a grant can state (1,023 /
# 1,024), 26,208 bits in each of 12 symbols: graph 2 at Zc 384 with 82
# blocks and graph 1 with 38. The encoder's readout windows wrap with
# redundancy version 3 and start inside the parity columns with 1 and 2.
HIGH_RATE_JOBS = [
    {0: [(311904, 200, 8, 314496, 1, 0)], 1: [(311904, 200, 8, 314496, 3, 0)]},
    {0: [(313000, 900, 8, 314496, 2, 0)], 1: [(313000, 900, 8, 314496, 3, 0)]},
]
SYMBOL_CYCLES = 4281
FIRST_MERGE = 40000
FRAME_RES = 3276
FRAME_BEATS = 547
MERGE_RES = 12

# Two handsets at 256QAM and a high code rate, each with large blocks of
# graph 1, read out with rings that are always ready. The lane must keep up
# the requirements' 12.2 bits a cycle over both handsets.
RATE_JOBS = {
    0: [(150000, 900, 8, 170352, 0, 0)],
    1: [(150000, 900, 8, 170352, 2, 0)],
}
LEAST_RATE = "12.2"

# The short graph-2 blocks of both handsets at redundancy versions 1 and 3,
# read out with rings that are always ready
SHORT_RATE_JOBS = {
    0: [(316824, 200, 8, 340704, 1, 0)],
    1: [(316824, 200, 8, 340704, 3, 0)],
}

# Handset l holds a block longer than its ring and drains slowly, while
# handset l + 4 needs its data at the same time.
LONG_BLOCK_JOBS = {
    0: [(8000, 500, 2, 85176, 0, 0)],
    1: [(4000, 700, 4, 8000, 1, 0), (16000, 800, 8, 20000, 3, 0)],
}


# Graph-2 Kb thresholds below the shortest block give Kb = 10 to every
# graph-2 block, so that Zc 3, 5, 9 and 13 are reached too. Zc 2 would need
# K' <= 20, below the shortest block. The lane never reads this table.
LIFTING_KB = [30, 20, 10]


def lifting_jobs(tables):
    words = {table_id: list(values) for table_id, values in tables.words.items()}
    words[BG_SELECT][5:8] = LIFTING_KB
    select = Tables.from_words(words)
    search = ref.tables_with_res(select, 4300)

    # First block size of each lifting size, C = 1, about 3 K' / 2 bits sent
    jobs, sizes = {0: [], 1: []}, set()
    for rate in (900, 100):
        for tbs in range(8, 8448, 8):
            try:
                params = compute_params(Grant(tbs=tbs, rate=rate, map=ref.CASE_MAP), search)
            except Refused:
                continue
            if params.blocks == 1 and params.zc not in sizes:
                sizes.add(params.zc)
                jobs[len(sizes) % 2].append((tbs, rate, 2, 2 * -(-3 * params.k_prime // 4), 0, 0))
    missing = {zc for zc, _ in tables.lifting} - sizes
    if missing != {2}:
        raise ValueError(f"lifting sizes {sorted(missing)} not reached")
    return select, jobs


def block_words(tb_bytes):
    padded = tb_bytes + bytes(-len(tb_bytes) % 4)
    return [int.from_bytes(padded[index:index + 4], "big") for index in range(0, len(padded), 4)]


def write_scenario(lines, rng, tables, jobs, drains, slow_handset=None, plant=False,
                   least_rate=None, frames=False, gapless=False):
    expected = {0: [], 1: []}
    ends = {0: [], 1: []}
    buffer = 0
    blocks = 0
    for handset in (0, 1):
        for slot, (tbs, rate, qm, g, rv, lbrm) in enumerate(jobs[handset]):
            grant, params, _ = ref.case_params(tables, tbs, rate, qm, g, rv, lbrm, handset=handset,
                                               slot=slot)
            tb_bytes = ref.random_block(rng, params.tbs // 8)
            address = buffer * 16384
            buffer += 1
            expected[handset] += ratematch.codeword_bits(tb_bytes, grant, params, tables)
            ends[handset].append(len(expected[handset]))
            blocks += params.blocks
            lines.append(f"job {handset} {ref.job_word(params, handset, slot, address):x}")
            if frames:
                symbols = params.g // (FRAME_RES * qm)
                lines.append(f"frames {handset} {FRAME_RES * qm} {MERGE_RES * qm} "
                             f"{FIRST_MERGE + handset * FRAME_BEATS} {SYMBOL_CYCLES} {symbols} "
                             f"{params.e_low}")

            words = block_words(tb_bytes)
            total = -(-len(words) // 32) * 32
            image = [rng.getrandbits(32) for _ in range(total)]
            image[:len(words)] = words
            lines.append(f"memory {address} {total}")
            lines += [f"{word:08x}" for word in image]
    # Planted faults: a flipped bit for handset 0, a bit too many for handset
    # 1, the order of the handsets swapped and a read request seen during a
    # hold.
    if plant and slow_handset is None:
        expected[0][ends[0][0] + 5] ^= 1
        expected[1].append(0)
        lines.append("plant_protocol")
    for handset in (0, 1):
        lines.append(f"drain {handset} {drains[handset]}")
        lines.append(f"expect {handset}")
        lines += ref.stream_lines(expected[handset])
    if slow_handset is not None:
        order = [1 - slow_handset, 1, slow_handset, ends[slow_handset][0]]
        if plant:
            order = order[2:] + order[:2]
        lines.append("before " + " ".join(map(str, order)))
    if least_rate is not None:
        lines.append(f"rate {least_rate}")
    if gapless:
        lines.append("gapless")
    lines.append("run")
    return blocks


def main():
    parser = argparse.ArgumentParser(description="Write lane test vectors.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--long", action="store_true")
    parser.add_argument("--plant", action="store_true", help="plant four faults the testbench must catch")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    rng = ref.seeded(arguments.seed)
    tables = ref.make_tables(arguments.seed)
    lines = [f"# lane vectors, generated by tests/lane/gen_vectors.py --seed {arguments.seed}"]
    for table_id in TABLE_WORDS:
        lines.append(f"table {table_id} {len(tables.words[table_id])} " +
                     " ".join(f"{word:08x}" for word in tables.words[table_id]))

    blocks = write_scenario(lines, rng, tables, SHORT_JOBS, {0: FAST, 1: FAST},
                            plant=arguments.plant)
    blocks += write_scenario(lines, rng, tables, LONG_BLOCK_JOBS, {0: SLOW, 1: FAST},
                             slow_handset=0, plant=arguments.plant)
    blocks += write_scenario(lines, rng, tables, SMALL_LIFTING_JOBS, {0: FAST, 1: FAST})
    if not arguments.plant:
        blocks += write_scenario(lines, rng, tables, SHORT_BLOCK_JOBS, {0: 0, 1: 0}, frames=True)
        blocks += write_scenario(lines, rng, tables, TWO_SHORT_BLOCK_JOBS, {0: 0, 1: 0}, frames=True)
        for jobs in HIGH_RATE_JOBS:
            blocks += write_scenario(lines, rng, tables, jobs, {0: 0, 1: 0}, frames=True)
    if not arguments.plant:
        blocks += write_scenario(lines, rng, tables, RATE_JOBS, {0: FAST, 1: FAST},
                                 least_rate=LEAST_RATE)
        select, jobs = lifting_jobs(tables)
        blocks += write_scenario(lines, rng, select, jobs, {0: FAST, 1: FAST}, gapless=True)
        blocks += write_scenario(lines, rng, tables, SHORT_RATE_JOBS, {0: FAST, 1: FAST},
                                 least_rate=LEAST_RATE)
    if arguments.long:
        for _ in range(4):
            jobs = {handset: [ref.random_case(rng, tables, 40000) for _ in range(3)]
                    for handset in (0, 1)}
            blocks += write_scenario(lines, rng, tables, jobs, {0: FAST, 1: FAST})

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{blocks} code blocks")


if __name__ == "__main__":
    main()
