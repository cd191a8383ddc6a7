#------------------------------------------------------------------------------
# classes.py : RE class expansion and frame counts
#------------------------------------------------------------------------------

from dataclasses import dataclass

from model.params import ACK_NONE, ACK_RATE, ACK_RESERVED, REASON_MAP, Refused
from model.tables import SYMBOLS, ResourceMap

NONE          = 0
DATA          = 1
ACK           = 2
CSI1          = 3
CSI2          = 4
RESERVED_DATA = 5
RESERVED_CSI2 = 6

RESERVED_CLASSES = (RESERVED_DATA, RESERVED_CSI2)

#------------------------------------------------------------------------------
# Expansion
#------------------------------------------------------------------------------

def run_pass(candidates, start, total, qm):
    taken = [set() for _ in range(SYMBOLS)]
    remaining = total
    if remaining == 0:
        return taken
    if start is None:
        raise Refused(REASON_MAP, "no symbol to start the pass")

    for symbol in range(start, SYMBOLS):
        if remaining == 0:
            break
        members = candidates(symbol)
        if remaining >= qm * len(members):
            picked = members
        else:
            step = qm * len(members) // remaining
            picked = [members[index * step] for index in range(remaining // qm)]
        taken[symbol] = set(picked)
        remaining -= qm * len(picked)

    if remaining > 0:
        raise Refused(REASON_MAP, f"{remaining} UCI symbols do not fit the allocation")
    return taken


def expand(map_words, grant):
    resource_map = ResourceMap.from_words(map_words)
    qm = grant.qm
    if grant.ack_mode not in (ACK_NONE, ACK_RESERVED, ACK_RATE):
        raise ValueError(f"ack_mode {grant.ack_mode}")

    available  = [resource_map.available(symbol) for symbol in range(SYMBOLS)]
    used       = [symbol for symbol in range(SYMBOLS) if available[symbol]]
    first      = used[0] if used else None
    lowest     = (resource_map.dmrs_mask & -resource_map.dmrs_mask).bit_length() - 1
    ack_start  = next((symbol for symbol in used if symbol > lowest), None)

    # Pass 1: reserved or ACK
    first_total = {ACK_NONE: 0, ACK_RESERVED: grant.g_reserved, ACK_RATE: grant.g_ack}[grant.ack_mode]
    first_pass = run_pass(lambda symbol: available[symbol], ack_start, first_total, qm)
    ack_res = first_pass if grant.ack_mode == ACK_RATE else [set() for _ in range(SYMBOLS)]

    # Pass 2: CSI part 1
    csi1 = run_pass(lambda symbol: [re for re in available[symbol] if re not in first_pass[symbol]],
                    first, grant.g_csi1, qm)

    # Pass 3: CSI part 2
    csi2 = run_pass(lambda symbol: [re for re in available[symbol]
                                    if re not in ack_res[symbol] and re not in csi1[symbol]],
                    first, grant.g_csi2, qm)

    # Pass 4: data
    classes = []
    for symbol in range(SYMBOLS):
        reserved = first_pass[symbol] if grant.ack_mode == ACK_RESERVED else set()
        row = [NONE] * resource_map.res[symbol]
        for re in available[symbol]:
            row[re] = DATA
        for re in reserved:
            row[re] = RESERVED_DATA
        for re in csi2[symbol]:
            row[re] = RESERVED_CSI2 if re in reserved else CSI2
        for re in csi1[symbol]:
            row[re] = CSI1
        for re in ack_res[symbol]:
            row[re] = ACK
        classes.append(row)
    return classes

#------------------------------------------------------------------------------
# Frame counts
#------------------------------------------------------------------------------

@dataclass
class FrameCounts:
    res:          int
    allocated:    int                  # REs on the class bus, PTRS included
    bits:         int
    data_bits:    int
    ack_symbols:  int
    csi1_symbols: int
    csi2_symbols: int


def ack_carriers(classes, grant):
    """Number of ACK-carrying reserved REs in each symbol (mode 1)."""
    if grant.ack_mode != ACK_RESERVED:
        return [0] * len(classes)
    left = grant.g_ack // grant.qm
    carriers = []
    for row in classes:
        count = min(left, sum(code in RESERVED_CLASSES for code in row))
        carriers.append(count)
        left -= count
    return carriers


def frame_counts(classes, grant):
    qm = grant.qm
    carriers = ack_carriers(classes, grant)
    counts = []
    for row, carried in zip(classes, carriers):
        tally = [row.count(code) for code in range(7)]
        counts.append(FrameCounts(
            res          = len(row) - tally[NONE],
            allocated    = len(row),
            bits         = qm * (len(row) - tally[NONE]),
            data_bits    = qm * (tally[DATA] + tally[RESERVED_DATA]),
            ack_symbols  = qm * (tally[ACK] + carried),
            csi1_symbols = qm * tally[CSI1],
            csi2_symbols = qm * (tally[CSI2] + tally[RESERVED_CSI2]),
        ))
    return counts
