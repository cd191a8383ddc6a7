#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_vectors.py : parameter-engine vectors from the scheduler reference
#------------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scheduler"))
import reference as ref

#------------------------------------------------------------------------------
# Directed grants
#------------------------------------------------------------------------------

def directed():
    base = {"slot": 7, "handset": 0, "harq": 1, "ndi": 0, "rv": 0, "qm_code": 2, "buffer": 3,
            "tbs": 8000, "rate": 500, "tbs_lbrm": 0, "c_init": 5, "map": 0, "ack_mode": 0,
            "g_ack": 0, "g_reserved": 0, "g_csi1": 0, "g_csi2": 0}
    cases = []

    def case(**fields):
        g = dict(base)
        g.update(fields)
        cases.append(g)

    # both graphs, one and several blocks, every Qm and RV
    for qm_code in range(5):
        for rv in range(4):
            case(qm_code=qm_code, rv=rv, tbs=800, rate=900, map=1)
            case(qm_code=qm_code, rv=rv, tbs=40000, rate=700, map=1)
            case(qm_code=qm_code, rv=rv, tbs=3000, rate=200, map=1)
    # selection edges
    for tbs, rate in [(288, 1000), (296, 1000), (3816, 686), (3824, 687), (3832, 600), (20000, 256), (20000, 257)]:
        case(tbs=tbs, rate=rate, map=1)
    # Kb steps of graph 2
    for tbs in [160, 176, 520, 536, 616, 632, 3000]:
        case(tbs=tbs, rate=100, map=1)
    # limited buffer
    for lbrm in [1, 100, 5000, 25000, 300000]:
        case(tbs=30000, rate=600, tbs_lbrm=lbrm, map=1, rv=2)
    # refused: too few REs for the blocks, UCI that does not fit, E above the field
    case(tbs=319784, rate=900, map=2, qm_code=0)
    case(map=2, qm_code=0, ack_mode=2, g_ack=4000, g_csi1=600)
    case(map=1, qm_code=4, tbs=24, rate=1000)
    # reserved over data and CSI part 2, ACK in both modes
    case(map=3, qm_code=1, ack_mode=1, g_ack=40, g_reserved=400, g_csi1=200, g_csi2=3000)
    case(map=3, qm_code=3, ack_mode=2, g_ack=600, g_csi1=1200, g_csi2=2400)
    case(map=3, qm_code=4, ack_mode=1, g_ack=8, g_reserved=8000, g_csi1=0, g_csi2=800)
    # code rate near one: E at K' and 4 below it on both graphs, Qm below it on graph 2, and
    # 84 blocks at E 3,744
    for tbs, rate in [(312232, 100), (312560, 100), (312888, 100), (313400, 900), (313552, 900),
                      (319680, 100)]:
        case(map=4, qm_code=4, tbs=tbs, rate=rate)
    return cases


def fixed_maps():
    return [
        ref.make_map([2], {l: (3276, 0, 0) for l in range(14) if l != 2}),
        ref.make_map([2, 11], {l: (3276, 48, 7) for l in range(14) if l not in (2, 11)}),
        ref.make_map([0], {1: (12, 0, 0), 5: (24, 2, 1)}),
        ref.make_map([1], {0: (600, 0, 0), 2: (300, 12, 3), 3: (300, 0, 0), 4: (300, 0, 0),
                           5: (300, 0, 0), 9: (300, 3, 0)}),
        ref.make_map([2, 11], {l: (3276, 0, 0) for l in range(14) if l not in (2, 11)}),
    ]

#------------------------------------------------------------------------------
# Files
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(args.seed)
    tables = ref.make_tables(args.seed, fixed_maps())
    grants = directed()
    while len(grants) < args.count:
        grants.append(ref.random_grant(rng, 7, rng.randrange(8)))

    words = ref.table_words(tables)
    with open(args.out / "tables.txt", "w") as f:
        for i, (table, address, data) in enumerate(words):
            f.write(f"{table:x} {address:x} {data:x} {int(i == len(words) - 1)}\n")

    reasons = {}
    with open(args.out / "vectors.txt", "w") as f:
        for g in grants:
            p = ref.compute_params(g, tables)
            reasons[p["reason"]] = reasons.get(p["reason"], 0) + 1
            job = [p.get(k, 0) for k in ("crc_large", "bg2", "blocks", "k_prime", "zc", "set_index",
                                         "ncb", "k0", "e_split", "e_low", "e_high", "first", "last")]
            job = [0 if v is None else v for v in job]
            entries = p.get("entries")
            f.write(f"{ref.grant_value(g):064x} {p['reason']:x} {int(entries is not None)} "
                    + " ".join(f"{v:x}" for v in job) + "\n")
            for l in range(14):
                f.write(f"{ref.entry_value(entries[l]) if entries else 0:036x}\n")
    print("vectors:", len(grants), "reasons:", dict(sorted(reasons.items())))


if __name__ == "__main__":
    main()
