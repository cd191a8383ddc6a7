#!/usr/bin/env python3
#------------------------------------------------------------------------------
# gen_vectors.py : shared placement stimulus and expected payload
#------------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.classes import NONE, expand, frame_counts
from model.merge import merge_slot
from model.params import ACK_NONE, ACK_RATE, ACK_RESERVED, QM_OF_CODE, Grant
from model.scramble import scramble
from model.system import StoreEntry, place

HANDSETS   = 8
PARTS      = (0, 1, 2)
PART_NAMES = ("ack_symbols", "csi1_symbols", "csi2_symbols")

#------------------------------------------------------------------------------
# Cases
#------------------------------------------------------------------------------

@dataclass
class Message:
    part:      int
    symbols:   list
    stamp:     object              # 0 for well before the first cut-off, or ("cutoff", frame, ticks)
    at:        object              # cycle in the slot, ("merge", frame, cycles), ("previous", cycle) after
                                   # the pass, ("early", cycle) from the previous slot's start or ("end",
                                   # cycles) before the slot's end
    slot:      object = None       # ("offset", n) for a header slot other than the grant's
    count:     int | None = None   # the count written in the header, if not the length
    harq:      int = 0
    crc_ok:    bool = True


@dataclass
class SlotCase:
    name:      str
    grant:     Grant | None
    res:       list = field(default_factory=lambda: [0] * 14)
    dmrs:      int = 0b100
    ptrs:      dict = field(default_factory=dict)
    messages:  list = field(default_factory=list)
    underrun:  set = field(default_factory=set)
    admitted:  bool = True
    packed:    bool = False    # headers back to back in every symbol
    gap:       int | None = None   # beats from a symbol's last frame end to the next symbol's first header
    pass_at:   int | None = None   # cycle of the previous slot at which the slot's grants pass


def map_words(res, dmrs, ptrs):
    words = [dmrs]
    for symbol in range(14):
        count = 0 if dmrs >> symbol & 1 else res[symbol]
        period, offset = ptrs.get(symbol, (0, 0))
        words.append(count | period << 12 | offset << 18)
    return words + [0]


def uci_symbols(rng, count, qm, bits=None):
    # One coded bit and y, two coded bits, any symbols (runs of y included),
    # or coded bits only; x fills each group up to Qm
    symbols = []
    while len(symbols) < count:
        if bits == 1:
            group = [rng.getrandbits(1)] + ([3] if qm > 1 else [])
        elif bits == 2:
            group = [rng.getrandbits(1), rng.getrandbits(1)][:qm]
        elif bits == "any":
            group = [rng.choice((0, 1, 2, 3, 3)) for _ in range(qm)]
        else:
            group = [rng.getrandbits(1) for _ in range(qm)]
        symbols += group + [2] * (qm - len(group))
    return symbols[:count]


SPREAD = [0, 0, 0, 40, 36, 36, 30, 30, 28, 24, 24, 20, 20, 16]


def directed_cases(rng):
    """The per-handset directed sequence, one case per slot."""
    cases = []

    # ACK placeholders of one and two bits at every modulation order
    for bits in (1, 2):
        for qm_code, qm in enumerate(QM_OF_CODE):
            grant = Grant(qm_code=qm_code, ack_mode=ACK_RATE, g_ack=6 * qm, g_csi1=5 * qm,
                          g_csi2=(4 * qm if bits == 2 else 0))
            case = SlotCase(f"ack{bits}_qm{qm}", grant, SPREAD)
            case.messages.append(Message(0, uci_symbols(rng, grant.g_ack, qm, bits), 0, 50))
            case.messages.append(Message(1, uci_symbols(rng, grant.g_csi1, qm, bits), 0, 300))
            if grant.g_csi2:
                case.messages.append(Message(2, uci_symbols(rng, grant.g_csi2, qm), 0, 500))
            cases.append(case)

    # Reserved REs over data and over CSI part 2, with the ACK present and absent
    for present in (True, False):
        for qm_code in (1, 2, 4):
            qm = QM_OF_CODE[qm_code]
            grant = Grant(qm_code=qm_code, ack_mode=ACK_RESERVED, g_ack=3 * qm, g_reserved=9 * qm,
                          g_csi1=4 * qm, g_csi2=30 * qm)
            case = SlotCase(f"reserved_{'ack' if present else 'noack'}_qm{qm}", grant,
                            [0, 0, 0, 12, 12, 12, 12, 10, 10, 10, 10, 8, 8, 8])
            if present:
                case.messages.append(Message(0, uci_symbols(rng, grant.g_ack, qm), 0, 50))
            case.messages.append(Message(1, uci_symbols(rng, grant.g_csi1, qm), 0, 300))
            case.messages.append(Message(2, uci_symbols(rng, grant.g_csi2, qm), 0, 600))
            cases.append(case)

    # ACK stamped at the cut-off tick of its frame, one tick and two ticks after
    for delta in (0, 1, 2):
        grant = Grant(qm_code=2, ack_mode=ACK_RATE, g_ack=40, g_csi1=32)
        case = SlotCase(f"cutoff_plus_{delta}", grant, SPREAD)
        case.messages.append(Message(0, uci_symbols(rng, 40, 4), ("cutoff", 0, delta), 50))
        case.messages.append(Message(1, uci_symbols(rng, 32, 4), ("cutoff", 0, -5), 300))
        cases.append(case)

    # A bad CRC after a good message, an early and a stale message, wrong size
    grant = Grant(qm_code=1, ack_mode=ACK_RATE, g_ack=16, g_csi1=20, g_csi2=12)
    case = SlotCase("bad_crc_after_good", grant, SPREAD)
    case.messages.append(Message(0, uci_symbols(rng, 16, 2), 0, 50))
    case.messages.append(Message(0, uci_symbols(rng, 16, 2), 0, 300, crc_ok=False))
    case.messages.append(Message(1, uci_symbols(rng, 20, 2), 0, 600, slot=("offset", 3)))
    case.messages.append(Message(1, uci_symbols(rng, 20, 2), 0, 900))
    case.messages.append(Message(2, uci_symbols(rng, 12, 2), 0, 1200, slot=("offset", -2)))
    case.messages.append(Message(2, uci_symbols(rng, 10, 2), 0, 1500, count=10))
    case.messages.append(Message(2, uci_symbols(rng, 12, 2), 0, 1800))
    cases.append(case)

    # Grants that pass 600 cycles into the slot before: an ACK message sent
    # before the pass waits for it and is placed, a CSI part 1 message sent
    # after it is placed, and a message for the next slot, in which the
    # handset has no grant, waits for that slot's pass and is dropped. Its
    # size is that of the grant two slots before, whose set-up its entry
    # still holds.
    grant = Grant(qm_code=1, ack_mode=ACK_RATE, g_ack=14, g_csi1=18)
    case = SlotCase("pass_late", grant, SPREAD, pass_at=600)
    case.messages.append(Message(0, uci_symbols(rng, 14, 2), 0, ("early", 100)))
    case.messages.append(Message(1, uci_symbols(rng, 18, 2), 0, ("early", 700)))
    case.messages.append(Message(1, uci_symbols(rng, 20, 2), 0, 20, slot=("offset", 1)))
    cases.append(case)
    cases.append(SlotCase("no_grant", None))

    # A CSI part 1 message sent 20 cycles before its slot ends is still
    # arriving when the set-up of the slot two later takes its entry. It is
    # dropped, and that slot, which has no message of the part, sends the
    # part as missing.
    grant = Grant(qm_code=2, g_csi1=480)
    case = SlotCase("straddle", grant, SPREAD)
    case.messages.append(Message(1, uci_symbols(rng, 480, 4), 0, 50))
    case.messages.append(Message(1, uci_symbols(rng, 480, 4), 0, ("end", 20)))
    cases.append(case)
    cases.append(SlotCase("straddle_gap", Grant(qm_code=1, g_csi1=24), SPREAD))
    cases.append(SlotCase("straddle_next", Grant(qm_code=2, g_csi1=480), SPREAD))

    # HARQ process already used by a newer slot, and a replacing message that
    # reaches only the later frames
    case = SlotCase("harq_first", Grant(qm_code=1, g_csi1=24), SPREAD)
    case.messages.append(Message(1, uci_symbols(rng, 24, 2), 0, 50, harq=5, slot=("offset", 1)))
    case.messages.append(Message(1, uci_symbols(rng, 24, 2), 0, 300, harq=5))
    cases.append(case)
    cases.append(SlotCase("harq_second", Grant(qm_code=1, g_csi1=24), SPREAD))
    grant = Grant(qm_code=2, g_csi1=4 * 120)
    case = SlotCase("replacing", grant, [0, 0, 0, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40, 40])
    case.messages.append(Message(1, uci_symbols(rng, 480, 4), 0, 50))
    case.messages.append(Message(1, uci_symbols(rng, 480, 4), ("cutoff", 3, 100), ("merge", 3, -400)))
    cases.append(case)

    # An underrun
    grant = Grant(qm_code=3, ack_mode=ACK_RATE, g_ack=12, g_csi1=18)
    case = SlotCase("underrun", grant, [0, 0, 0, 30, 60, 90, 120, 60, 60, 60, 60, 60, 60, 60])
    case.messages.append(Message(0, uci_symbols(rng, 12, 6), 0, 50))
    case.messages.append(Message(1, uci_symbols(rng, 18, 6), 0, 300))
    case.underrun = {5}
    cases.append(case)

    # PTRS REs, which the class bus carries as class none and which are not
    # sent: dense periods at low Qm, periods that end a frame on a PTRS RE,
    # and PTRS beside ACK (rate-matched and reserved), CSI part 1 and part 2
    ptrs_cases = (
        ("ptrs_p2_qm1", 0, ACK_RATE, (6, 0, 10, 8), [0, 0, 0, 48, 60, 24, 13, 96, 0, 0, 0, 0, 0, 0],
         {3: (2, 0), 4: (2, 1), 5: (5, 2), 6: (12, 0), 7: (2, 0)}),
        ("ptrs_p5_qm1_reserved", 0, ACK_RESERVED, (3, 12, 8, 10), [0, 0, 0, 60, 60, 35, 25, 0, 0, 0, 0, 0, 0, 0],
         {3: (5, 0), 4: (5, 4), 5: (5, 2), 6: (2, 1)}),
        ("ptrs_p5_qm2_reserved", 1, ACK_RESERVED, (4, 16, 12, 20), [0, 0, 0, 36, 36, 36, 36, 24, 0, 0, 0, 0, 0, 0],
         {3: (5, 0), 4: (5, 4), 5: (2, 1), 6: (3, 2)}),
        ("ptrs_p5_qm4", 2, ACK_RATE, (8, 0, 16, 24), [0, 0, 0, 40, 40, 30, 25, 0, 0, 0, 0, 0, 0, 0],
         {3: (5, 1), 4: (4, 3), 5: (2, 0), 6: (24, 0)}),
        ("ptrs_qm6_reserved", 3, ACK_RESERVED, (6, 18, 12, 24), [0, 0, 0, 48, 48, 40, 17, 0, 0, 0, 0, 0, 0, 0],
         {3: (2, 0), 4: (5, 3), 5: (7, 6), 6: (8, 0)}),
        ("ptrs_qm8", 4, ACK_RATE, (16, 0, 24, 32), [0, 0, 0, 36, 36, 30, 13, 0, 0, 0, 0, 0, 0, 0],
         {3: (2, 1), 4: (5, 0), 5: (12, 11), 6: (12, 0)}),
        ("ptrs_full_band_p2_qm1", 0, ACK_RATE, (4, 0, 6, 0), [0, 0, 0, 3276, 24, 0, 0, 0, 0, 0, 0, 0, 0, 0],
         {3: (2, 0), 4: (2, 1)}),
    )
    for name, qm_code, ack_mode, sizes, res, ptrs in ptrs_cases:
        qm = QM_OF_CODE[qm_code]
        g_ack, g_reserved, g_csi1, g_csi2 = (qm * size for size in sizes)
        grant = Grant(qm_code=qm_code, ack_mode=ack_mode, g_ack=g_ack, g_reserved=g_reserved, g_csi1=g_csi1,
                      g_csi2=g_csi2)
        case = SlotCase(name, grant, res, ptrs=ptrs)
        for part, size in enumerate((g_ack, g_csi1, g_csi2)):
            if size:
                case.messages.append(Message(part, uci_symbols(rng, size, qm, "any"), 0, 50 + 300 * part))
        cases.append(case)

    # Two slots at the UCI limit live at once: the second slot's messages
    # arrive while the first slot's frames are merged
    for index in range(2):
        grant = Grant(qm_code=4, ack_mode=ACK_RATE, g_ack=8 * 96, g_csi1=8 * 200, g_csi2=8 * 280)
        case = SlotCase(f"limit_{index}", grant, [0, 0, 0, 160, 160, 160, 160, 120, 120, 120, 120, 120, 120, 120])
        for part, size in enumerate((grant.g_ack, grant.g_csi1, grant.g_csi2)):
            case.messages.append(Message(part, uci_symbols(rng, size, 8), 0, ("previous", 200 + 700 * part)))
        cases.append(case)
    return cases


def random_case(rng, index, large=False):
    qm_code = rng.randrange(5)
    qm = QM_OF_CODE[qm_code]
    res = [0] * 14
    dmrs = rng.choice((0b100, 0b1000, 0b100000100, 0b1))
    sizes = (0, 12, 48, 96, 300, 600) if large else (0, 12, 24, 48, 60, 96, 120)
    for symbol in range(14):
        res[symbol] = rng.choice(sizes) if rng.random() < 0.85 else 0
    ptrs = {symbol: (rng.choice((2, 3, 4)), 1) for symbol in range(14) if rng.random() < 0.2}
    ack_mode = rng.choice((ACK_NONE, ACK_RESERVED, ACK_RATE))
    g_ack = qm * rng.randint(1, 6) if ack_mode else 0
    g_res = g_ack + qm * rng.randint(0, 8) if ack_mode == ACK_RESERVED else 0
    grant = Grant(qm_code=qm_code, ack_mode=ack_mode, g_ack=g_ack, g_reserved=g_res,
                  g_csi1=qm * rng.randint(0, 40), g_csi2=qm * rng.randint(0, 60))
    case = SlotCase(f"random_{index}", grant, res, dmrs=dmrs, ptrs=ptrs)
    kind = rng.choice((None, 1, 2, "any", "any"))
    for part, size in enumerate((grant.g_ack, grant.g_csi1, grant.g_csi2)):
        if size and rng.random() < 0.85:
            case.messages.append(Message(part, uci_symbols(rng, size, qm, kind), 0, 50 + 300 * part))
    if rng.random() < 0.15:
        choices = [symbol for symbol in range(14) if res[symbol] >= 96 and not dmrs >> symbol & 1]
        case.underrun = {rng.choice(choices)} if choices else set()
    return case


def y_start_case(rng):
    # ACK on the slot's first RE, starting with y, so the slot starts with a copy
    grant = Grant(qm_code=2, ack_mode=ACK_RATE, g_ack=8, g_csi1=8)
    case = SlotCase("y_start", grant, [0, 0, 0, 24, 24, 24, 24, 0, 0, 0, 0, 0, 0, 0])
    case.messages.append(Message(0, [3, 3, 2, 2, 1, 3, 2, 2], 0, 50))
    case.messages.append(Message(1, uci_symbols(rng, 8, 4, "any"), 0, 200))
    return case


def burst_slots(rng, worst=False, full=False):
    """Slots with a frame of every handset in each symbol, headers back to
    back: short frames of one or two class words, wide frames with both CSI
    parts at the UCI limit, wide frames followed by short ones, and narrow
    frames dense with all three UCI parts."""
    slots = []
    short = ((2, (13, 14, 16, 18, 20, 21, 23, 24)), (1, (1, 3, 5, 7, 8, 10, 11, 12)),
             (4, (1, 2, 3, 4, 5, 6, 6, 6)), (0, (12, 24, 36, 12, 24, 36, 12, 24)))
    for qm_code, widths in short:
        qm = QM_OF_CODE[qm_code]
        slot = []
        for handset, width in enumerate(widths):
            res = [0 if symbol == 2 else width for symbol in range(14)]
            uci = handset % 2 == 1
            grant = Grant(qm_code=qm_code, ack_mode=ACK_RATE if uci else ACK_NONE, g_ack=qm if uci else 0,
                          g_csi1=2 * qm if uci else 0)
            case = SlotCase(f"burst_short_qm{qm}", grant, res, packed=True)
            if uci:
                case.messages.append(Message(0, uci_symbols(rng, grant.g_ack, qm), 0, 50 + 40 * handset))
                case.messages.append(Message(1, uci_symbols(rng, grant.g_csi1, qm), 0, 400 + 40 * handset))
            slot.append(case)
        slots.append(slot)

    slot = []
    for handset in range(HANDSETS):
        res = [0 if symbol == 2 else 1000 for symbol in range(14)]
        grant = Grant(qm_code=1, g_csi1=600, g_csi2=4008)
        case = SlotCase("burst_wide_csi", grant, res, packed=True)
        case.messages.append(Message(1, uci_symbols(rng, 600, 2), 0, ("previous", 100 + 1300 * handset)))
        case.messages.append(Message(2, uci_symbols(rng, 4008, 2), 0, ("previous", 700 + 1300 * handset)))
        slot.append(case)
    slots.append(slot)

    slot = []
    for handset in range(HANDSETS):
        width = 300 if handset < 4 else 6
        res = [0 if symbol == 2 else width for symbol in range(14)]
        slot.append(SlotCase("burst_wide_short", Grant(qm_code=2), res, packed=True))
    slots.append(slot)

    # Narrow frames at Qm 4 to 8 with ACK and both CSI parts at 1,536
    # symbols each, ACK rate-matched on even handsets and over reserved REs
    # on odd ones, as the top-level case merge_uci_qm. In the worst slot
    # every handset reserves, so in symbols 3 to 5 every RE takes ACK and
    # CSI part 2 symbols both, two store lines a group.
    dense = [("burst_uci_qm", (1, 3, 5, 7))]
    if worst:
        dense.append(("burst_uci_reserved", range(HANDSETS)))
    for name, reserved_on in dense:
        slot = []
        for handset, qm_code in enumerate((2, 3, 4, 2, 3, 4, 4, 3)):
            qm = QM_OF_CODE[qm_code]
            width = {4: 100, 6: 72, 8: 48}[qm]
            res = [0 if symbol == 2 else width for symbol in range(14)]
            reserved = handset in reserved_on
            grant = Grant(qm_code=qm_code, ack_mode=ACK_RESERVED if reserved else ACK_RATE, g_ack=1536,
                          g_reserved=1536 if reserved else 0, g_csi1=1536, g_csi2=1536)
            case = SlotCase(name, grant, res, packed=True)
            for part in PARTS:
                at = 100 + 300 * (3 * handset + part)
                case.messages.append(Message(part, uci_symbols(rng, 1536, qm), 0, ("previous", at)))
            slot.append(case)
        slots.append(slot)

    # Slots at the link check's limit between symbols: eight frames back to
    # back in every symbol and 64 beats from a symbol's last frame to the
    # next symbol's first header, with data alone and then with ACK over
    # reserved REs and both CSI parts at 1,536 symbols. The frames hold 1,008
    # REs at Qm 8 (D = 169) rather than a full band, because the testbench
    # reads a frame's symbols as one string of at most 8,191 characters.
    if full:
        for name, size in (("burst_full", 0), ("burst_full_uci", 1536)):
            slot = []
            for handset in range(HANDSETS):
                res = [0 if symbol == 2 else 1008 for symbol in range(14)]
                grant = Grant(qm_code=4, ack_mode=ACK_RESERVED if size else ACK_NONE, g_ack=size,
                              g_reserved=size, g_csi1=size, g_csi2=size)
                case = SlotCase(name, grant, res, packed=True, gap=64)
                for part in PARTS if size else ():
                    at = 100 + 300 * (3 * handset + part)
                    case.messages.append(Message(part, uci_symbols(rng, size, 8), 0, ("previous", at)))
                slot.append(case)
            slots.append(slot)
    return slots


def build_schedule(rng, long_run, seed, worst, full):
    """Per-handset case lists of equal length, one entry per slot."""
    directed = directed_cases(rng)
    slots = len(directed) + (8 if long_run else 2)
    lists = {}
    lists[2] = directed + [random_case(rng, 100 + i, large=True) for i in range(slots - len(directed))]
    active = (0, 1, 3, 6) if not long_run else (0, 1, 3, 4, 5, 6, 7)
    for handset in active:
        entries = []
        for slot in range(slots):
            roll = rng.random()
            if roll < 0.12:
                entries.append(SlotCase("idle", None))
            elif roll < 0.18:
                case = random_case(rng, 1000 * handset + slot)
                case.name = "refused"
                case.admitted = False
                entries.append(case)
            elif slot == 1 and handset == 0:
                entries.append(y_start_case(rng))
            else:
                entries.append(random_case(rng, 1000 * handset + slot, large=long_run and roll < 0.4))
        lists[handset] = entries

    # The burst slots draw from a generator of their own, so the slots
    # before them keep their random content
    bursts = burst_slots(random.Random(seed * 7919 + 1), worst, full)
    for handset in range(HANDSETS):
        lists.setdefault(handset, [SlotCase("idle", None) for _ in range(slots)])
        lists[handset] += [burst[handset] for burst in bursts]
    return lists, slots + len(bursts)

#------------------------------------------------------------------------------
# Schedule and expected outputs
#------------------------------------------------------------------------------

FIRST_SLOT = 100
FIRST_TICK = 5000
LEAD       = 48
ANNOUNCE   = 4        # the merge start is announced this many cycles ahead


def beats(bits, allocated):
    return 1 + max(-(-bits // 48), -(-allocated // 12))


def message_words(handset, part, harq, slot, count, stamp, symbols, crc_ok):
    words = []
    for start in range(0, len(symbols), 8):
        chunk = symbols[start:start + 8] + [0] * (8 - len(symbols[start:start + 8]))
        value = 0
        for symbol in chunk:
            value = value << 2 | symbol
        words.append(value)
    lines = [f"H {handset} {part} {harq} {slot} {count} {stamp}"]
    for index, value in enumerate(words):
        last = index == len(words) - 1
        lines.append(f"W {value:04x} {int(last)} {int(crc_ok or not last)}")
    return lines


def generate(seed, long_run, worst=False, full=False):
    rng = random.Random(seed)
    lists, slot_count = build_schedule(rng, long_run, seed, worst, full)
    events, messages, streams, frames_out, stats_out = [], [], [], [], []
    rings = {handset: [] for handset in range(HANDSETS)}
    stops = {handset: [] for handset in range(HANDSETS)}
    dropped = 0
    stored = 0

    def event(cycle, text):
        events.append((cycle, len(events), text))

    # Classes, counts and frame plan of every handset and slot
    plans = {}
    for handset, entries in lists.items():
        for index, case in enumerate(entries):
            if case.grant is None:
                continue
            case.grant.slot = FIRST_SLOT + index
            case.grant.handset = handset
            case.grant.c_init = rng.getrandbits(31)
            classes = expand(map_words(case.res, case.dmrs, case.ptrs), case.grant)
            counts = frame_counts(classes, case.grant)
            # An underrun needs enough data bits that a ring word crossing the
            # stop cannot complete the frame; random cases drop the others
            if case.name.startswith("random"):
                case.underrun = {symbol for symbol in case.underrun if counts[symbol].data_bits >= 64}
            plans[(handset, index)] = (case, classes, counts)

    # Slot timing: in each symbol the frames of the handsets follow each other
    # in handset order, headers back to back or a few beats apart
    # The set-ups of the first two slots arrive together, and the scrambler
    # prepares the state of each of the 16 entries in 200 cycles, so the
    # first slot starts late enough for all of them
    slot_start = 1000
    starts, frame_list = [], []
    tick = FIRST_TICK
    for index in range(slot_count):
        starts.append(slot_start)
        cycle = slot_start + 2600
        for symbol in range(14):
            present = []
            for handset in range(HANDSETS):
                entry = plans.get((handset, index))
                if entry is None or not entry[0].admitted:
                    continue
                case, classes, counts = entry
                # The bus carries every RE of the symbol, PTRS REs as class none
                codes = classes[symbol]
                if any(code != NONE for code in codes):
                    present.append((handset, codes, counts[symbol]))
            if not present:
                continue
            header = cycle + 200
            longest = 0
            for handset, codes, count in present:
                d = beats(count.bits, len(codes))
                words = -(-len(codes) // 12)
                frame_list.append({"slot_index": index, "handset": handset, "symbol": symbol, "codes": codes,
                                   "counts": count, "header": header, "merge": header - LEAD, "beats": d,
                                   "words": words, "cutoff": tick})
                header += d
                if not plans[(handset, index)][0].packed:
                    header += rng.choice((0, 0, 0, 1, 3))
                longest = max(longest, count.data_bits)
            tick += 1000
            underrun_wait = any(symbol in plans[(h, index)][0].underrun for h, _, _ in present)
            gaps = {plans[(h, index)][0].gap for h, _, _ in present} - {None}
            if gaps:
                cycle = header + min(gaps) - 200
            else:
                cycle = max(header + 150, cycle + 200 + longest // 12 + 200) + (2000 if underrun_wait else 0)
        slot_start = cycle + 400
    total = slot_start

    frames_of = {}
    for number, frame in enumerate(frame_list):
        frame["number"] = number
        frames_of.setdefault((frame["handset"], frame["slot_index"]), []).append(frame)

    # Ring streams: the data bits of each handset's slots in order
    data = {}
    for (handset, index), (case, classes, counts) in sorted(plans.items()):
        if not case.admitted:
            continue
        data[(handset, index)] = [rng.getrandbits(1) for _ in range(sum(c.data_bits for c in counts))]
    for handset in range(HANDSETS):
        stream = [bit for index in range(slot_count) for bit in data.get((handset, index), [])]
        position = 0
        while position < len(stream):
            count = rng.choice((32, 32, 32, rng.randint(1, 32)))
            piece = stream[position:position + count]
            value = 0
            for bit in piece:
                value = value << 1 | bit
            rings[handset].append(f"{value << (32 - len(piece)):08x} {len(piece)}")
            position += len(piece)
        # The lane holds back an underrun frame's bits until that frame's
        # merge has started, which its header flags show
        fed, flagged = 0, 0
        for index in range(slot_count):
            if (handset, index) not in plans or not plans[(handset, index)][0].admitted:
                continue
            case = plans[(handset, index)][0]
            for frame in frames_of.get((handset, index), []):
                if frame["symbol"] in case.underrun and frame["counts"].data_bits:
                    stops[handset].append(f"{flagged} {fed}")
                fed += frame["counts"].data_bits
                flagged += 1

    # Slot numbers, then the pass of each slot's grants in the slot before:
    # a set-up for every passed grant, refused or not, and then the pass
    passes, setup_times = [], {}
    for index in range(slot_count):
        event(starts[index], f"S {FIRST_SLOT + index}")
        delays = [entries[index].pass_at for entries in lists.values() if entries[index].pass_at is not None]
        setup_at = (starts[index - 1] if index else 0) + (delays[0] if delays else 5)
        for handset, entries in sorted(lists.items()):
            case = entries[index]
            if case.grant is None:
                continue
            grant = case.grant
            event(setup_at + 7 * handset, f"U {handset} {grant.slot} {grant.qm_code} "
                                          f"{grant.ack_mode} {grant.g_ack} {grant.g_reserved} {grant.g_csi1} "
                                          f"{grant.g_csi2} {grant.c_init}")
            setup_times[(handset, index)] = setup_at + 7 * handset
        passes.append(setup_at + 7 * HANDSETS + 4)
        event(passes[-1], f"P {FIRST_SLOT + index}")

    # Messages with the model's store rules
    store, harq_cache = {}, {}
    pending = []
    for handset, entries in sorted(lists.items()):
        for index, case in enumerate(entries):
            for message in case.messages:
                pending.append((handset, index, case, message))
    timed = []
    for handset, index, case, message in pending:
        start = starts[index]
        frames = frames_of.get((handset, index), [])
        at = message.at
        if isinstance(at, tuple) and at[0] == "merge":
            cycle = frames[at[1]]["merge"] + at[2]
        elif isinstance(at, tuple) and at[0] == "previous":
            cycle = starts[index - 1] + at[1] + 1200
        elif isinstance(at, tuple) and at[0] == "early":
            cycle = starts[index - 1] + at[1]
        elif isinstance(at, tuple) and at[0] == "end":
            cycle = starts[index + 1] - at[1]
        else:
            cycle = start + at
        cycle += 3 * handset
        stamp = message.stamp
        if isinstance(stamp, tuple):
            stamp = frames[stamp[1]]["cutoff"] + stamp[2]
        else:
            stamp = frames[0]["cutoff"] - 900 if frames else FIRST_TICK
        timed.append((cycle, handset, index, case, message, stamp))
    timed.sort(key=lambda item: (item[0], item[1]))

    # Messages leave one at a time, so each waits for the one before
    busy_until = 0
    for cycle, handset, index, case, message, stamp in timed:
        cycle = max(cycle, busy_until)
        header_slot = FIRST_SLOT + index + (message.slot[1] if isinstance(message.slot, tuple) else 0)
        count = len(message.symbols) if message.count is None else message.count
        lines = message_words(handset, message.part, message.harq, header_slot, count, stamp,
                              message.symbols, message.crc_ok)
        event(cycle, f"M {len(messages)}")
        messages.append(lines)
        here = FIRST_SLOT + max(i for i, s in enumerate(starts) if s <= cycle)
        target_index = header_slot - FIRST_SLOT
        # A message for the next slot that comes before that slot's pass is
        # checked once the pass is in, and holds up the messages behind it
        checked = cycle
        if header_slot == here + 1 and 0 <= target_index < slot_count and cycle < passes[target_index]:
            checked = passes[target_index] + 4
        busy_until = checked + len(lines) + 12
        arrival = checked + len(lines) + 8
        target_case = lists[handset][target_index] if 0 <= target_index < slot_count else None
        target_ok = target_case is not None and target_case.grant is not None
        in_window = here <= header_slot <= here + 1 and target_ok
        key = (handset, header_slot, message.part)
        if not message.crc_ok:
            if in_window and store.get(key):
                store[key].append(StoreEntry(stamp, arrival, None))
            continue
        cached = harq_cache.get((handset, message.harq))
        if header_slot > here + 1 or not target_ok or header_slot < here or \
                (cached is not None and cached > header_slot):
            dropped += 1
            continue
        # A message whose entry is set up for the slot two later before its
        # last word is in leaves no version
        taken_over = setup_times.get((handset, target_index + 2))
        if taken_over is not None and taken_over <= checked + len(lines) + 2:
            dropped += 1
            continue
        grant = target_case.grant
        expected = (grant.g_ack, grant.g_csi1, grant.g_csi2)[message.part]
        if count != expected or expected == 0 or len(message.symbols) != expected:
            dropped += 1
            if store.get(key):
                store[key].append(StoreEntry(stamp, arrival, None))
            continue
        store.setdefault(key, []).append(StoreEntry(stamp, arrival, list(message.symbols)))
        stored += 1
        harq_cache[(handset, message.harq)] = max(header_slot, cached if cached is not None else header_slot)

    # Frames, class streams and expected payload of every handset and slot
    payload_of, flags_of, decisions_of = {}, {}, {}
    for (handset, index), (case, classes, counts) in sorted(plans.items()):
        if not case.admitted:
            continue
        grant = case.grant
        frames = frames_of.get((handset, index), [])
        placed, sources = {}, {part: [] for part in PARTS}
        for frame in frames:
            for part in PARTS:
                need = getattr(frame["counts"], PART_NAMES[part])
                if need == 0:
                    continue
                decision = place(store.get((handset, grant.slot, part), []), frame["cutoff"], frame["merge"])
                decisions_of[(frame["number"], part)] = decision
                placed[(frame["symbol"], part)] = decision.placed
                begin = len(sources[part])
                sources[part] += decision.symbols[begin:begin + need] if decision.placed else [0] * need
        uci = {part: (sources[part] if sources[part] else None) for part in PARTS}
        underrun = {frame["symbol"] for frame in frames if frame["symbol"] in case.underrun and frame["counts"].data_bits}
        if any(frame["counts"].data_bits < 64 for frame in frames if frame["symbol"] in underrun):
            raise ValueError(f"underrun frame of case {case.name} carries fewer than 64 data bits")
        merged = merge_slot(classes, grant.qm, data[(handset, index)], uci[0], uci[1], uci[2], grant.ack_mode,
                            grant.g_ack, placed, underrun=underrun)
        stream = [symbol for frame in frames for symbol in merged[frame["symbol"]]]
        bits = scramble(stream, grant.c_init)
        position = 0
        missing = {part: 0 for part in PARTS}
        late = {part: 0 for part in PARTS}
        for frame in frames:
            symbols = merged[frame["symbol"]]
            frame_bits = bits[position:position + len(symbols)]
            position += len(symbols)
            words = []
            for begin in range(0, len(frame_bits), 48):
                piece = frame_bits[begin:begin + 48]
                value = 0
                for bit in piece + [0] * (48 - len(piece)):
                    value = value << 1 | bit
                words.append(f"{value:012x} {len(piece)} {int(begin + 48 >= len(frame_bits))}")
            payload_of[frame["number"]] = (symbols, words)
            flags = {part: decisions_of.get((frame["number"], part)) for part in PARTS}
            for part, decision in flags.items():
                if decision is None:
                    continue
                need = getattr(frame["counts"], PART_NAMES[part])
                if not decision.placed:
                    missing[part] += need
                if decision.late or not decision.placed:
                    late[part] += need
            ack, csi = flags[0], (flags[1], flags[2])
            header_flags = (int(frame["symbol"] in underrun),
                            int(ack is not None and not ack.placed),
                            int(ack is not None and ack.late),
                            int(any(d is not None and not d.placed for d in csi)),
                            int(any(d is not None and d.late for d in csi)))
            flags_of[frame["number"]] = sum(bit << (4 - p) for p, bit in enumerate(header_flags))
        if frames:
            last_merge = frames[-1]["merge"]
            heard = {part: any(entry.symbols is not None and entry.arrival <= last_merge
                               for entry in store.get((handset, grant.slot, part), [])) for part in PARTS}
            late_total = sum(late[part] for part in PARTS if heard[part])
            stat = (handset, grant.slot, int(bool(underrun)), int(missing[0] > 0), int(heard[0] and late[0] > 0),
                    int(missing[1] + missing[2] > 0), int((heard[1] and late[1] > 0) or (heard[2] and late[2] > 0)),
                    late_total, sum(missing.values()), len(underrun), len(frames))
            stats_out.append((frames[-1]["number"], " ".join(str(value) for value in stat)))

    for frame in frame_list:
        handset, index = frame["handset"], frame["slot_index"]
        case, classes, counts = plans[(handset, index)]
        grant, c = case.grant, frame["counts"]
        frames = frames_of[(handset, index)]
        first = int(frame is frames[0])
        last = int(frame is frames[-1])
        event(frame["merge"] - 120, f"F {handset} {grant.slot} {frame['symbol']} {grant.qm_code} {c.res} {c.bits} "
                                    f"{c.data_bits} {c.ack_symbols} {c.csi1_symbols} {c.csi2_symbols} "
                                    f"{frame['cutoff']} {first} {last}")
        event(frame["merge"] - ANNOUNCE, f"D {handset}")
        event(frame["merge"], f"C {len(streams)}")
        streams.append((handset, frame["codes"]))
        symbols, words = payload_of[frame["number"]]
        frames_out.append(f"{handset} {grant.slot} {frame['symbol']} {frame['header']} {frame['beats']} "
                          f"{flags_of[frame['number']]} {first} {frame['words']} {len(words)} " +
                          "".join(str(s) for s in symbols))
        frames_out += [f"  {word}" for word in words]

    event(total + 3000, "E")
    stats_out.sort()
    return {"events": events, "messages": messages, "streams": streams, "rings": rings, "stops": stops,
            "frames": frames_out, "stats": [text for _, text in stats_out], "dropped": dropped, "stored": stored,
            "frame_count": len(frame_list)}


def write(out, folder):
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "events.txt", "w") as handle:
        for cycle, _, text in sorted(out["events"]):
            handle.write(f"{cycle} {text}\n")
    with open(folder / "messages.txt", "w") as handle:
        for lines in out["messages"]:
            handle.write("\n".join(lines) + "\n")
    with open(folder / "streams.txt", "w") as handle:
        for handset, codes in out["streams"]:
            words = [codes[start:start + 12] for start in range(0, len(codes), 12)]
            handle.write(f"K {handset} {len(words)}\n")
            for number, group in enumerate(words):
                value = sum(code << 3 * position for position, code in enumerate(group))
                handle.write(f"X {value:09x} {len(group)} {int(number == len(words) - 1)}\n")
    for handset in range(HANDSETS):
        with open(folder / f"ring{handset}.txt", "w") as handle:
            handle.write("\n".join(out["rings"][handset] + ["Z"]) + "\n")
        with open(folder / f"stops{handset}.txt", "w") as handle:
            handle.write("".join(line + "\n" for line in out["stops"][handset]) + "Z\n")
    with open(folder / "expect_frames.txt", "w") as handle:
        handle.write("\n".join(out["frames"]) + "\nZ\n")
    with open(folder / "expect_stats.txt", "w") as handle:
        handle.write("\n".join(out["stats"]) + "\nZ\n")
    with open(folder / "expect_dropped.txt", "w") as handle:
        handle.write(f"{out['dropped']}\n")
    with open(folder / "expect_stored.txt", "w") as handle:
        handle.write(f"{out['stored']}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--long", action="store_true")
    parser.add_argument("--worst", action="store_true", help="add the slot whose reserved REs all take ACK")
    parser.add_argument("--full", action="store_true", help="add the slots at the link check's limit")
    args = parser.parse_args()
    out = generate(args.seed, args.long, args.worst, args.full)
    write(out, Path(args.out))
    print(f"{out['frame_count']} frames, {len(out['stats'])} slot counts, {len(out['messages'])} messages, "
          f"{out['dropped']} dropped")


if __name__ == "__main__":
    main()
