#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_scenario.py : scheduler stimulus and expected outputs
#------------------------------------------------------------------------------

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import reference as ref

RESUME_SLOT = 0xFFFD
READ_BUDGET = 20937
EPOCH       = 5
TRAINED     = 0xB
CRC_SLOTS   = {3}                 # slot indices with a control-link CRC error
LOAD_SLOTS  = {5}                 # slot indices whose grants meet a table load

#------------------------------------------------------------------------------
# Placement counts driven by the testbench, same formula on both sides
#------------------------------------------------------------------------------

def stats_pattern(slot, handset, frames):
    key = (slot * 3 + handset * 5) & 0xFF
    underrun = int(key % 5 == 0)
    return {
        "underrun": underrun, "ack_missing": int(key % 3 == 0), "ack_late": int(key % 4 == 0),
        "csi_missing": int(key % 7 == 0), "csi_late": int(key % 2 == 0),
        "late_symbols": (key * 13) & 0x3FF, "missing_symbols": (key * 7) & 0x1FF,
        "underrun_frames": underrun, "frames": frames,
    }

#------------------------------------------------------------------------------
# Maps and slots
#------------------------------------------------------------------------------

def maps():
    return [
        ref.make_map([2], {l: (3276, 0, 0) for l in range(14) if l != 2}),
        ref.make_map([2, 11], {l: (3276, 48, 7) for l in range(14) if l not in (2, 11)}),
        ref.make_map([0], {1: (12, 0, 0), 5: (24, 2, 1)}),
        ref.make_map([1], {0: (600, 0, 0), 2: (300, 12, 3), 3: (300, 0, 0), 4: (300, 0, 0),
                           5: (300, 0, 0), 9: (300, 3, 0)}),
        ref.make_map([2], {l: (1200, 0, 0) for l in range(3, 14)}),
    ]


def grant(slot, handset, **fields):
    g = {"slot": slot, "handset": handset, "harq": handset, "ndi": 0, "rv": 0, "qm_code": 2,
         "buffer": 16 + handset, "tbs": 20016, "rate": 600, "tbs_lbrm": 0, "c_init": 1000 + handset,
         "map": 0, "ack_mode": 0, "g_ack": 0, "g_reserved": 0, "g_csi1": 0, "g_csi2": 0}
    g.update(fields)
    return g


def fit(tbs, map_index, qm_code):
    """Largest size at or below tbs that segments without a fault."""
    while True:
        g = grant(0, 0, map=map_index, qm_code=qm_code, tbs=tbs, rate=900)
        if ref.compute_params(g, TABLES)["reason"] == 0:
            return tbs
        tbs -= 8


def scenario(rng, slots, s0):
    batches = [
        # reserved over data and CSI part 2, ACK in both modes, PTRS on and off, narrow and full band,
        # and two grants refused on their own (UCI that does not fit, too few REs for the blocks)
        [grant(s0, 0, map=0, qm_code=1, ack_mode=1, g_ack=40, g_reserved=800, g_csi1=200, g_csi2=3000),
         grant(s0, 1, map=1, qm_code=2, ack_mode=2, g_ack=400, g_csi1=1200, g_csi2=2000, rv=2),
         grant(s0, 2, map=3, qm_code=0, ack_mode=1, g_ack=10, g_reserved=700, g_csi1=300, g_csi2=1500,
               tbs=400, rate=200),
         grant(s0, 3, map=2, qm_code=0, ack_mode=2, g_ack=4000, tbs=400),
         grant(s0, 5, map=2, qm_code=4, tbs=100000),
         grant(s0, 6, map=4, qm_code=3, ack_mode=2, g_ack=60, g_csi1=600, g_csi2=600, rv=3,
               tbs_lbrm=60000),
         grant(s0, 7, map=3, qm_code=1, tbs=800, rate=900, rv=1)],
        # link: eight full-band frames at Qm = 8 in every symbol, one grant refused on its own
        [grant(s0 + 1, h, map=0, qm_code=4, tbs=fit(200000, 0, 4), rate=900) for h in range(8)],
        # SDRAM budget
        [grant(s0 + 2, h, map=1, qm_code=3, tbs=fit(180000, 1, 3), rate=700) for h in (0, 2, 4, 6)],
        # HARQ: handset 0 sends new buffer with the same NDI, handset 1 repeats its block
        [grant(s0 + 3, 0, map=4, qm_code=2, buffer=99),
         grant(s0 + 3, 1, map=4, qm_code=2, ack_mode=2, g_ack=400, g_csi1=1200, g_csi2=2000,
               rv=1, buffer=17),
         grant(s0 + 3, 4, map=0, qm_code=1, ack_mode=1, g_ack=8, g_reserved=96, g_csi2=800),
         # refused when taken: a second grant for handset 1 and a grant for another slot
         grant(s0 + 3, 1, map=4, qm_code=2, buffer=40),
         dict(grant((s0 + 8) & 0xFFFF, 6, map=4, qm_code=2), stray=True)],
        # no grants
        [],
    ]
    index = len(batches)
    while len(batches) < slots:
        batch = []
        for h in sorted(rng.sample(range(8), rng.randint(1, 8))):
            for _ in range(50):
                g = ref.random_grant(rng, s0 + index, h, 5)
                g["tbs"] = min(g["tbs"], 30000)
                g["map"] = rng.choice([0, 2, 3, 4])
                if ref.compute_params(g, TABLES)["reason"] == 0:
                    batch.append(g)
                    break
        batches.append(batch)
        index += 1
    for k, batch in enumerate(batches):
        for g in batch:
            if not g.get("stray"):
                g["slot"] = (s0 + k) & 0xFFFF
    return batches


TABLES = ref.make_tables(21, maps())

#------------------------------------------------------------------------------
# Selection thresholds above 19 bits
#------------------------------------------------------------------------------

# Words 0 to 4 send every block size to graph 2 with the 16-bit CRC, or
# words 3, 5, 6 and 7 send every block to graph 2 with Kb = 6.
def select_words(kind, power):
    high = 1 << power
    if kind == "tbs":
        return {0: high + 1000, 1: high + 1000, 2: 0, 3: 0, 4: high + 2000}
    return {3: 1023, 5: high + 300, 6: high + 200, 7: high + 100}


def select_scenario(kind, s0):
    sizes = (800, 1600, 6000, 24008) if kind == "tbs" else (64, 400, 1200, 2000)
    return [[grant(s0, h, map=0, qm_code=2, tbs=tbs, rate=700) for h, tbs in enumerate(sizes)],
            [grant(s0 + 1, h + 4, map=4, qm_code=1, tbs=tbs, rate=300, rv=h) for h, tbs in enumerate(sizes)],
            []]


def check_select(batches, kind):
    for g in (g for batch in batches for g in batch):
        p = ref.compute_params(g, TABLES)
        assert p["reason"] == 0 and p["bg2"] == 1, f"block of {g['tbs']} bits not on graph 2"
        if kind == "tbs":
            assert p["crc_large"] == 0, f"block of {g['tbs']} bits takes the large CRC"
        else:
            assert p["k_prime"] <= 6 * p["zc"], f"block of {g['tbs']} bits not at Kb = 6"

#------------------------------------------------------------------------------
# Expected outputs
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--slots", type=int, default=8)
    parser.add_argument("--resume", type=lambda text: int(text, 0), default=RESUME_SLOT)
    parser.add_argument("--epoch", type=int, default=EPOCH)
    parser.add_argument("--after-reset", action="store_true",
                        help="first slot's buffers moved, so a stale HARQ cache would flag them")
    parser.add_argument("--seed", type=int, default=3)
    parser.add_argument("--select", choices=("tbs", "kb"),
                        help="selection thresholds of 2^POWER and above, with blocks that they steer")
    parser.add_argument("--power", type=int, default=19)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    global TABLES
    rng = random.Random(args.seed)
    resume, epoch = args.resume, args.epoch
    if args.select:
        TABLES = ref.make_tables(21, maps(), select_words(args.select, args.power))
        batches = select_scenario(args.select, resume)
        check_select(batches, args.select)
    else:
        batches = scenario(rng, args.slots, resume)
    if args.after_reset:
        for g in batches[0]:
            g["buffer"] = (g["buffer"] + 32) & 0xFF

    words = ref.table_words(TABLES)
    with open(args.out / "tables.txt", "w") as f:
        for i, (table, address, data) in enumerate(words):
            f.write(f"{table:x} {address:x} {data:x} {int(i == len(words) - 1)}\n")

    with open(args.out / "config.txt", "w") as f:
        f.write(f"{resume:x} {READ_BUDGET:x} {epoch:x} {TRAINED:x} {len(batches):x}\n")
        f.write(" ".join(f"{int(k in CRC_SLOTS)}" for k in range(len(batches))) + "\n")
        f.write(" ".join(f"{int(k in LOAD_SLOTS)}" for k in range(len(batches))) + "\n")

    harq_cache = {}
    jobs, setups, frames, classes = [], [], [], []
    refused_groups, sent_groups = [], []
    reasons_seen = set()
    with open(args.out / "grants.txt", "w") as f:
        for k, batch in enumerate(batches):
            slot = (resume + k) & 0xFFFF
            for g in batch:
                f.write(f"0 {ref.grant_value(g):064x}\n")
            f.write(f"1 {slot:x}\n")

            # grants for another slot, and second grants of a handset, are refused when taken
            taken, seen, intake = [], set(), []
            for g in batch:
                if g["slot"] != slot:
                    intake.append((g, 7))
                elif g["handset"] in seen:
                    intake.append((g, 6))
                else:
                    seen.add(g["handset"])
                    taken.append(g)
            for g, reason in intake:
                reasons_seen.add(reason)
            # every taken grant is set up as it passes, before its slot is decided
            setups += [ref.slot_setup(g) for g in taken]
            own = {g["handset"]: ref.compute_params(g, TABLES) for g in taken}
            slot_reason = ref.slot_reason(taken, TABLES, READ_BUDGET, tables_loading=k in LOAD_SLOTS)
            admitted, refused = [], []
            for g in sorted(taken, key=lambda x: x["handset"]):
                # a table load refuses every grant of the slot, its own faults aside
                reason = slot_reason if slot_reason == 5 else own[g["handset"]]["reason"] or slot_reason
                reasons_seen.add(reason)
                if reason:
                    refused.append((g, reason))
                    continue
                key = (g["handset"], g["harq"])
                cached = harq_cache.get(key)
                g["mismatch"] = int(cached is not None and cached[2] == g["ndi"]
                                    and cached[:2] != (g["buffer"], g["tbs"]))
                harq_cache[key] = (g["buffer"], g["tbs"], g["ndi"])
                admitted.append(g)
                jobs.append((g["handset"] & 3, ref.lane_job(g, own[g["handset"]])))
            refused_groups.append([
                ref.status_record(g["slot"], g["handset"], g["harq"], epoch, {"refused"}, reason,
                                  TRAINED, 0, 0, 0, 0)
                for g, reason in intake + refused])

            slot_frames = ref.slot_frames(admitted, TABLES) if admitted else []
            for fr in slot_frames:
                frames.append(fr)
                for i, (word, count) in enumerate(fr["words"]):
                    classes.append((fr["handset"], count, int(i == len(fr["words"]) - 1), word))
            group = []
            for g in admitted:
                count = sum(1 for fr in slot_frames if fr["handset"] == g["handset"])
                st = stats_pattern(slot, g["handset"], count)
                flags = {"sent"} | {name for name in ("underrun", "ack_missing", "ack_late",
                                                      "csi_missing", "csi_late") if st[name]}
                if k in CRC_SLOTS:
                    flags.add("crc_error")
                if g["mismatch"]:
                    flags.add("harq_mismatch")
                group.append(ref.status_record(slot, g["handset"], g["harq"], epoch, flags, 0, TRAINED,
                                               st["late_symbols"], st["missing_symbols"],
                                               st["underrun_frames"], st["frames"]))
            sent_groups.append(group)

    # At each boundary the sent records of the slot that ended leave ahead of
    # the refused records of the slot after the next one.
    records = list(refused_groups[0])
    if len(batches) > 1:
        records += refused_groups[1]
    for k in range(len(batches)):
        records += sent_groups[k]
        if k + 2 < len(batches):
            records += refused_groups[k + 2]

    with open(args.out / "jobs.txt", "w") as f:
        for lane, value in jobs:
            f.write(f"{lane:x} {value:049x}\n")
    with open(args.out / "setups.txt", "w") as f:
        for value in setups:
            f.write(f"{value:027x}\n")
    with open(args.out / "frames.txt", "w") as f:
        for fr in frames:
            f.write(f"{ref.frame_value(fr, 0):048x} {fr['header_cycle']:x}\n")
    with open(args.out / "classes.txt", "w") as f:
        for handset, count, last, word in classes:
            f.write(f"{handset:x} {count:x} {last:x} {word:09x}\n")
    with open(args.out / "records.txt", "w") as f:
        for value in records:
            f.write(f"{value:032x}\n")
    print(f"slots {len(batches)}, jobs {len(jobs)}, setups {len(setups)}, frames {len(frames)}, "
          f"class words {len(classes)}, records {len(records)}, reasons {sorted(reasons_seen)}")
    # reasons of the directed slots that the run holds
    needed = {1, 2} | ({3} if args.slots > 1 else set()) | ({4} if args.slots > 2 else set()) \
        | ({6, 7} if args.slots > 3 else set()) | ({5} if args.slots > 5 else set())
    if args.select:
        needed = {0}
    for needed in sorted(needed):
        if needed not in reasons_seen:
            sys.exit(f"scenario misses refusal reason {needed}")


if __name__ == "__main__":
    main()
