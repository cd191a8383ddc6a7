#------------------------------------------------------------------------------
# reference.py : scheduler expectations drawn from the project model
#------------------------------------------------------------------------------

import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))

from model import classes as model_classes
from model import params as model_params
from model import tables as model_tables
from model import timing as model_timing

QM_OF_CODE = model_params.QM_OF_CODE

SCHEDULER_TABLES = (model_tables.LIFTING, model_tables.CRC, model_tables.BG_SELECT,
                    model_tables.RV_START, model_tables.SYMBOL_TIME, model_tables.MAPS)

#------------------------------------------------------------------------------
# Tables and grants
#------------------------------------------------------------------------------

def make_map(dmrs, symbols):
    """dmrs: list of DMRS symbols; symbols: {l: (n, period, offset)}."""
    words = [0] * 16
    for l in dmrs:
        words[0] |= 1 << l
    for l, (n, period, offset) in symbols.items():
        assert l not in dmrs
        words[1 + l] = n | (period << 12) | (offset << 18)
    return words


def make_tables(seed, maps=(), select=None):
    """Model tables of the given seed with the first maps, and the selection words, replaced."""
    tables = model_tables.generate_tables(seed)
    words = {table_id: list(values) for table_id, values in tables.words.items()}
    for index, map_words in enumerate(maps):
        words[model_tables.MAPS][16 * index:16 * index + 16] = map_words
    for index, value in (select or {}).items():
        words[model_tables.BG_SELECT][index] = value
    tables = model_tables.Tables.from_words(words)
    model_tables.check_tables(tables)
    return tables


def table_words(tables):
    """Words of the tables that the scheduler keeps: (id, address, data)."""
    return [(table_id, address, word)
            for table_id in SCHEDULER_TABLES
            for address, word in enumerate(tables.words[table_id])]


GRANT_NAMES = {name for name, _, _, _ in model_params.GRANT_LAYOUT}


def model_grant(g):
    return model_params.Grant(**{name: value for name, value in g.items() if name in GRANT_NAMES})


def grant_value(g):
    """The 256-bit grant_t, word 0 in bits 255:224."""
    value = 0
    for word in model_grant(g).to_words():
        value = (value << 32) | word
    return value


def pack(fields):
    value = 0
    for width, v in fields:
        assert 0 <= v < (1 << width), (width, v)
        value = (value << width) | v
    return value

#------------------------------------------------------------------------------
# Parameters
#------------------------------------------------------------------------------

def compute_params(g, tables):
    """Model parameters of one grant, or its refusal reason, with the symbol entries."""
    grant = model_grant(g)
    p = {"reason": 0}
    walked = True
    try:
        params = model_params.compute_params(grant, tables)
    except model_params.Refused as refusal:
        p["reason"] = refusal.reason
        params = None
        # the symbol walk runs unless segmentation refused the grant before it
        walked = refusal.reason == model_params.REASON_MAP or "G / Qm" in str(refusal) or "below K'" in str(refusal)
    if params is not None:
        p.update({name: int(getattr(params, name)) for name in
                  ("crc_large", "bg2", "blocks", "k_prime", "zc", "set_index", "ncb", "k0",
                   "e_split", "e_low", "e_high", "g")})
    if walked:
        entries = symbol_entries(g, tables)
        p["entries"] = entries
        used = [l for l in range(14) if entries[l]["res"]]
        p["first"], p["last"] = (used[0], used[-1]) if used else (0, 0)
        if p["reason"] == 0:
            check_entries(g, tables, entries)
    return p


def symbol_entries(g, tables):
    """Per-symbol counts of the scheduler, in REs, walked pass by pass."""
    qm = QM_OF_CODE[g["qm_code"]]
    resource_map = tables.maps[g["map"]]
    dmrs_low = (resource_map.dmrs_mask & -resource_map.dmrs_mask).bit_length() - 1
    mode = g["ack_mode"]
    first_pass = g["g_reserved"] if mode == 1 else g["g_ack"] if mode == 2 else 0
    remaining = [first_pass // qm, g["g_csi1"] // qm, g["g_csi2"] // qm]
    ack_left = g["g_ack"] // qm if mode == 1 else 0
    entries = []
    for l in range(14):
        res = resource_map.available_count(l)
        taken, step = [0, 0, 0], [1, 1, 1]
        for k in range(3):
            if k == 0:
                m = res if l > dmrs_low else 0
            elif k == 1:
                m = res - taken[0]
            else:
                m = res - (taken[0] if mode == 2 else 0) - taken[1]
            if remaining[k] == 0 or m == 0:
                continue
            if remaining[k] >= m:
                taken[k] = m
                remaining[k] -= m
            else:
                step[k] = m // remaining[k]
                taken[k] = remaining[k]
                remaining[k] = 0
        if mode == 2:
            ack = taken[0]
        elif mode == 1:
            ack = min(taken[0], ack_left)
            ack_left -= ack
        else:
            ack = 0
        bits = qm * res
        entries.append({
            "n": resource_map.res[l], "period": resource_map.period[l],
            "offset": resource_map.offset[l], "res": res,
            "beats": model_timing.frame_beats(bits, resource_map.res[l]) if res else 0,
            "taken": taken, "step": step, "ack": ack,
            "data": res - (taken[0] if mode == 2 else 0) - taken[1] - taken[2],
        })
    return entries


def check_entries(g, tables, entries):
    """The scheduler's counts must agree with the model's classes and frame counts."""
    grant = model_grant(g)
    classes = model_classes.expand(tables.map_words(grant.map), grant)
    counts = model_classes.frame_counts(classes, grant)
    qm = grant.qm
    for l, (e, row, count) in enumerate(zip(entries, classes, counts)):
        tally = [row.count(code) for code in range(7)]
        assert e["res"] == count.res, l
        assert e["beats"] == (model_timing.frame_beats(count.bits, count.allocated) if count.res else 0), l
        assert qm * e["data"] == count.data_bits, l
        assert qm * e["ack"] == count.ack_symbols, l
        assert e["taken"][1] == tally[model_classes.CSI1], l
        assert e["taken"][2] == tally[model_classes.CSI2] + tally[model_classes.RESERVED_CSI2], l
        first = tally[model_classes.ACK] if g["ack_mode"] == 2 else \
            tally[model_classes.RESERVED_DATA] + tally[model_classes.RESERVED_CSI2]
        assert e["taken"][0] == first, l


def entry_value(e):
    """symbol_entry_t of the scheduler package as an integer."""
    fields = [(12, e["n"]), (6, e["period"]), (6, e["offset"]), (12, e["res"]), (10, e["beats"])]
    fields += [(12, e["taken"][k]) for k in (2, 1)]
    fields += [(12, e["step"][k]) for k in (2, 1, 0)]
    # members up to and including the last one taken, zero for none
    fields += [(12, (e["taken"][k] - 1) * e["step"][k] + 1 if e["taken"][k] else 0) for k in (2, 1, 0)]
    fields += [(12, e["ack"]), (12, e["data"])]
    return pack(fields)


def lane_job(g, p):
    fields = [
        (1, g["handset"] >> 2), (16, g["slot"]), (24, g["buffer"] << 14), (19, g["tbs"]),
        (1, p["crc_large"]), (1, p["bg2"]), (7, p["blocks"]), (14, p["k_prime"]),
        (9, p["zc"]), (3, p["set_index"]), (15, p["ncb"]), (15, p["k0"]),
        (4, QM_OF_CODE[g["qm_code"]]), (7, p["e_split"]), (19, p["e_low"]), (19, p["e_high"]),
    ]
    return pack(fields)


def slot_setup(g, admitted):
    fields = [
        (3, g["handset"]), (16, g["slot"]), (1, admitted), (3, g["qm_code"]), (2, g["ack_mode"]),
        (13, g["g_ack"]), (13, g["g_reserved"]), (13, g["g_csi1"]), (13, g["g_csi2"]),
        (31, g["c_init"]),
    ]
    return pack(fields)

#------------------------------------------------------------------------------
# Classes and frames
#------------------------------------------------------------------------------

def expand(g, tables):
    grant = model_grant(g)
    return model_classes.expand(tables.map_words(grant.map), grant)


def class_words(row):
    """Class-bus words of one symbol: (word, count)."""
    out = []
    for w in range(0, len(row), 12):
        chunk = row[w:w + 12]
        word = 0
        for k, c in enumerate(chunk):
            word |= c << (3 * k)
        out.append((word, len(chunk)))
    return out


def slot_frames(grants, tables):
    """Frames of one admitted slot in sending order, with their counts and classes."""
    res, allocated, qm, counts, rows, params = {}, {}, {}, {}, {}, {}
    for g in grants:
        grant = model_grant(g)
        classes = expand(g, tables)
        h = g["handset"]
        counts[h] = model_classes.frame_counts(classes, grant)
        res[h] = [c.res for c in counts[h]]
        allocated[h] = [c.allocated for c in counts[h]]
        qm[h] = grant.qm
        rows[h] = classes
        params[h] = compute_params(g, tables)
    by_handset = {g["handset"]: g for g in grants}
    frames = []
    for f in model_timing.schedule_slot(tables.symbol_lengths, res, qm, allocated):
        g = by_handset[f.handset]
        c = counts[f.handset][f.symbol]
        frames.append({
            "handset": f.handset, "slot": g["slot"], "symbol": f.symbol, "qm_code": g["qm_code"],
            "res": c.res, "bits": c.bits, "data_bits": c.data_bits, "ack_symbols": c.ack_symbols,
            "csi1_symbols": c.csi1_symbols, "csi2_symbols": c.csi2_symbols,
            "header_cycle": f.cycle, "merge_cycle": f.merge_cycle, "cutoff_cycle": f.cutoff_cycle,
            "first": int(f.symbol == params[f.handset]["first"]),
            "last": int(f.symbol == params[f.handset]["last"]),
            "words": class_words(rows[f.handset][f.symbol]),
        })
    return frames


def frame_value(f, cutoff_tick):
    fields = [
        (3, f["handset"]), (16, f["slot"]), (4, f["symbol"]), (3, f["qm_code"]), (12, f["res"]),
        (15, f["bits"]), (15, f["data_bits"]), (13, f["ack_symbols"]), (13, f["csi1_symbols"]),
        (13, f["csi2_symbols"]), (16, f["header_cycle"]), (20, cutoff_tick),
        (1, f["first"]), (1, f["last"]),
    ]
    return pack(fields)


def slot_reason(grants, tables, read_budget, tables_loading=False):
    """Refusal reason of a whole slot, as the model admits it."""
    if tables_loading:
        return model_params.REASON_TABLE
    good = [g for g in grants if compute_params(g, tables)["reason"] == 0]
    if not good:
        return 0
    res, allocated, qm = {}, {}, {}
    for g in good:
        grant = model_grant(g)
        counts = model_classes.frame_counts(expand(g, tables), grant)
        res[g["handset"]] = [c.res for c in counts]
        allocated[g["handset"]] = [c.allocated for c in counts]
        qm[g["handset"]] = grant.qm
    frames = model_timing.schedule_slot(tables.symbol_lengths, res, qm, allocated)
    if model_timing.link_overruns(tables.symbol_lengths, frames):
        return model_params.REASON_LINK
    if sum(model_timing.ceil_div(g["tbs"], 32) for g in good) > read_budget:
        return model_params.REASON_SDRAM
    return 0


def status_record(slot, handset, harq, epoch, flags, reason, training, late, missing,
                  underrun_frames, frames):
    """status_record_t as an integer; flags is a set of flag names."""
    names = ["harq_mismatch", "crc_error", "lost_frame", "csi_late", "csi_missing", "ack_late",
             "ack_missing", "underrun", "aborted", "expired", "refused", "sent"]
    flag_bits = 0
    for name in names:
        flag_bits = (flag_bits << 1) | int(name in flags)
    fields = [
        (16, slot), (3, handset), (5, harq), (4, 0), (4, epoch), (8, 0), (8, reason), (4, training),
        (12, flag_bits), (16, late), (16, missing), (16, underrun_frames), (16, frames),
    ]
    return pack(fields)

#------------------------------------------------------------------------------
# Random grants
#------------------------------------------------------------------------------

def random_grant(rng, slot, handset, maps_count=64):
    qm_code = rng.randrange(5)
    qm = QM_OF_CODE[qm_code]
    mode = rng.choice([0, 1, 2])
    g = {
        "slot": slot, "handset": handset, "harq": rng.randrange(16), "ndi": rng.randrange(2),
        "rv": rng.randrange(4), "qm_code": qm_code, "buffer": rng.randrange(256),
        "tbs": 8 * rng.choice([1, 3, 36, 37, 100, 478, 479, 1000, 1056, 4000, 10000,
                               rng.randint(1, 39973)]),
        "rate": rng.choice([1, 100, 256, 257, 500, 686, 687, 900, 1023]),
        "tbs_lbrm": rng.choice([0, 0, 0, rng.randint(1, 1 << 19) - 1, rng.randint(1000, 200000)]),
        "c_init": rng.getrandbits(31), "map": rng.randrange(maps_count), "ack_mode": mode,
        "g_ack": 0, "g_reserved": 0, "g_csi1": 0, "g_csi2": 0,
    }
    if mode == 1:
        g["g_ack"] = qm * rng.randint(1, min(4608 // qm // 4, 200))
        g["g_reserved"] = min(g["g_ack"] + qm * rng.randint(0, 300), 8191 - 8191 % qm)
    elif mode == 2:
        g["g_ack"] = qm * rng.randint(1, min(4608 // qm // 4, 300))
    g["g_csi1"] = qm * rng.randint(0, min(400, (4608 - g["g_ack"]) // qm // 2))
    g["g_csi2"] = qm * rng.randint(0, min(600, (4608 - g["g_ack"] - g["g_csi1"]) // qm))
    return g
