#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_vectors.py : class-expander vectors from the scheduler reference
#------------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "scheduler"))
import reference as ref

#------------------------------------------------------------------------------
# Slots of eight handsets
#------------------------------------------------------------------------------

def directed_slots(rng):
    # reserved over data and CSI part 2, ACK in both modes, PTRS on and off, narrow and full band
    maps = [
        ref.make_map([2], {l: (3276, 0, 0) for l in range(14) if l != 2}),
        ref.make_map([2, 11], {l: (3276, 48, 7) for l in range(14) if l not in (2, 11)}),
        ref.make_map([0], {1: (36, 0, 0), 5: (24, 2, 1)}),
        ref.make_map([1], {0: (600, 0, 0), 2: (300, 12, 3), 3: (300, 0, 0), 4: (300, 0, 0),
                           5: (300, 0, 0), 9: (300, 3, 0)}),
        ref.make_map([3], {l: (3275, 2, 1) for l in range(14) if l != 3}),
        ref.make_map([0, 7], {l: (13, 1, 0) if l == 1 else (25, 5, 4) for l in range(14) if l not in (0, 7)}),
    ]
    base = {"slot": 9, "harq": 0, "ndi": 0, "rv": 0, "buffer": 0, "tbs": 60000, "rate": 600,
            "tbs_lbrm": 0, "c_init": 1, "g_ack": 0, "g_reserved": 0, "g_csi1": 0, "g_csi2": 0}
    slots = []
    rows = [
        [dict(map=0, qm_code=1, ack_mode=1, g_ack=40, g_reserved=8000, g_csi1=2000, g_csi2=4000),
         dict(map=1, qm_code=2, ack_mode=2, g_ack=1000, g_csi1=1200, g_csi2=2000),
         dict(map=3, qm_code=0, ack_mode=1, g_ack=10, g_reserved=700, g_csi1=300, g_csi2=1500, tbs=64),
         dict(map=3, qm_code=3, ack_mode=2, g_ack=600, g_csi1=1200, g_csi2=2400, tbs=4000),
         dict(map=2, qm_code=0, ack_mode=1, g_ack=2, g_reserved=5, g_csi1=9, g_csi2=4, tbs=8),
         dict(map=4, qm_code=4, ack_mode=1, g_ack=8, g_reserved=8000, g_csi1=800, g_csi2=800),
         dict(map=5, qm_code=1, ack_mode=2, g_ack=10, g_csi1=20, g_csi2=30, tbs=200),
         dict(map=0, qm_code=4, ack_mode=0, g_csi1=0, g_csi2=0)],
    ]
    for row in rows:
        grants = []
        for h, fields in enumerate(row):
            g = dict(base, handset=h)
            g.update(fields)
            grants.append(g)
        slots.append(grants)
    return maps, slots


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--slots", type=int, default=6)
    parser.add_argument("--seed", type=int, default=5)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    rng = random.Random(args.seed)
    maps, slots = directed_slots(rng)
    tables = ref.make_tables(args.seed, maps)
    while len(slots) < args.slots:
        grants = []
        for h in range(8):
            for _ in range(50):
                g = ref.random_grant(rng, 9, h)
                if ref.compute_params(g, tables)["reason"] == 0:
                    grants.append(g)
                    break
        slots.append(grants)

    histogram = [0] * 7
    with open(args.out / "slots.txt", "w") as f:
        for grants in slots:
            active = reserved = rate = 0
            lines = []
            for g in grants:
                p = ref.compute_params(g, tables)
                assert p["reason"] == 0, (g, p["reason"])
                classes = ref.expand(g, tables)
                for row in classes:
                    for c in row:
                        histogram[c] += 1
                h = g["handset"]
                active |= 1 << h
                reserved |= int(g["ack_mode"] == 1) << h
                rate |= int(g["ack_mode"] == 2) << h
                for l in range(14):
                    words = ref.class_words(classes[l])
                    lines.append((h, l, ref.entry_value(p["entries"][l]), words))
            f.write(f"{active:x} {reserved:x} {rate:x} {len(lines):x}\n")
            for h, l, value, words in lines:
                f.write(f"{h:x} {l:x} {value:036x} {len(words):x}\n")
                for word, _ in words:
                    f.write(f"{word:09x}\n")
    print("slots:", len(slots), "REs per class:", histogram)
    if 0 in histogram:
        sys.exit("a class is never produced")


if __name__ == "__main__":
    main()
