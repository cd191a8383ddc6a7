#------------------------------------------------------------------------------
# timing.py : slot timing, frame schedule, cut-offs and latencies
#------------------------------------------------------------------------------

from dataclasses import dataclass

#------------------------------------------------------------------------------
# Constants, in clk_dp cycles
#------------------------------------------------------------------------------

SLOT_CYCLES     = 60000
SYMBOLS         = 14
FRAME_OFFSET    = 32
LINK_MARGIN     = 32
CUTOFF_CYCLES   = 960
MERGE_LEAD      = 48
TICK_CYCLES     = 4
TICK_BITS       = 20
BEAT_BITS       = 48
BEAT_RES        = 12
STATUS_HOLD     = 6000
SLOT_MODULUS    = 1 << 16

# One byte on gigabit Ethernet lasts 8 ns, which is 0.96 clk_dp cycles.
BYTE_CYCLES_NUM = 24
BYTE_CYCLES_DEN = 25
PREAMBLE_BYTES  = 8
GAP_BYTES       = 12

# The host port takes frames only once the SDRAM is initialised, about
# 101 us after the system reset's release. A frame on the wire inside the
# window below has no defined outcome, so a case keeps clear of it.
PORT_OPEN_EARLY = 11400
PORT_OPEN_LATE  = 15000

# CONTROL.reset waits up to 20.48 us for the transmitter to finish its frame,
# and the SDRAM needs no power-up wait after it, so the port opens again
# within 30 us of the write. A frame on the wire before then has no defined
# outcome.
PORT_REOPEN_LATE = 3600

# The receive clock must be missing 1 us before the rx reset is sure, so a
# shorter stop is not modelled. The rx domain leaves reset well within 2 us
# of the clock's return.
RX_STOP_MINIMUM = 240
RX_RECOVERY     = 240

# One 16-bit control-link word lasts one clk_ctl cycle of 10 ns.
CTL_WORD_CYCLES_NUM = 6
CTL_WORD_CYCLES_DEN = 5
CTL_GAP_WORDS       = 32


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)

#------------------------------------------------------------------------------
# Latencies of the implementation
#------------------------------------------------------------------------------

@dataclass(frozen=True)
class Latency:
    host:       int = 2000
    pass_point: int = 100
    admission:  int = 4000
    record:     int = 200
    table_load: int = 15000
    resume:     int = 24000
    ref_detect: int = 200
    message:    int = 150
    training:   int = 75000

    def as_dict(self):
        return {name: getattr(self, name) for name in self.__dataclass_fields__}


LATENCY_NOMINAL = Latency()
LATENCY_EARLY   = Latency(host=300, pass_point=10, admission=100, record=10, table_load=6000,
                          resume=12000, ref_detect=120, message=50, training=6400)
LATENCY_LATE    = Latency(host=6000, pass_point=300, admission=20000, record=6000, table_load=40000,
                          resume=40000, ref_detect=400, message=400, training=100000)

# Host side early against datapath late, and the reverse
LATENCY_SPLIT   = Latency(host=300, pass_point=300, admission=20000, record=10, table_load=40000,
                          resume=40000, ref_detect=400, message=50, training=100000)
LATENCY_REVERSE = Latency(host=6000, pass_point=10, admission=100, record=6000, table_load=6000,
                          resume=12000, ref_detect=120, message=400, training=6400)
LATENCY_SETS    = (LATENCY_NOMINAL, LATENCY_EARLY, LATENCY_LATE, LATENCY_SPLIT, LATENCY_REVERSE)

#------------------------------------------------------------------------------
# Time base
#------------------------------------------------------------------------------

def slot_index(time):
    return time // SLOT_CYCLES


def slot_start(index):
    return index * SLOT_CYCLES


def slot_number(first_slot, index):
    return (first_slot + index) % SLOT_MODULUS


def slot_distance(slot, reference):
    return (slot - reference) % SLOT_MODULUS


def nearest_index(slot, first_slot, reference_index):
    reference = slot_number(first_slot, reference_index)
    distance  = slot_distance(slot, reference)
    if distance >= SLOT_MODULUS // 2:
        distance -= SLOT_MODULUS
    return reference_index + distance


def tick(time):
    return time // TICK_CYCLES


def wire_cycles(frame_bytes):
    return ceil_div((PREAMBLE_BYTES + frame_bytes) * BYTE_CYCLES_NUM, BYTE_CYCLES_DEN)


def wire_slot_cycles(frame_bytes):
    return ceil_div((PREAMBLE_BYTES + frame_bytes + GAP_BYTES) * BYTE_CYCLES_NUM, BYTE_CYCLES_DEN)


def message_cycles(words):
    return ceil_div((words + CTL_GAP_WORDS) * CTL_WORD_CYCLES_NUM, CTL_WORD_CYCLES_DEN)

#------------------------------------------------------------------------------
# Frame schedule
#------------------------------------------------------------------------------

@dataclass
class FrameTime:
    handset: int
    symbol:  int
    res:     int
    bits:    int
    beats:   int
    cycle:   int

    @property
    def cutoff_cycle(self):
        return self.cycle - CUTOFF_CYCLES

    @property
    def merge_cycle(self):
        return self.cycle - MERGE_LEAD

    @property
    def end_cycle(self):
        return self.cycle + self.beats


def symbol_starts(lengths):
    starts, total = [], 0
    for length in lengths:
        starts.append(total)
        total += length
    return starts


# The class bus takes a cycle for every 12 allocated REs, PTRS REs included,
# so a frame's length counts those REs rather than the sent ones.
def frame_beats(bits, allocated):
    return 1 + max(ceil_div(bits, BEAT_BITS), ceil_div(allocated, BEAT_RES))


def schedule_slot(lengths, res_by_handset, qm_by_handset, allocated_by_handset=None):
    # without allocated counts, every allocated RE is sent
    if allocated_by_handset is None:
        allocated_by_handset = res_by_handset
    starts = symbol_starts(lengths)
    frames = []
    for symbol in range(SYMBOLS):
        cycle = starts[symbol] + FRAME_OFFSET
        for handset in sorted(res_by_handset):
            res = res_by_handset[handset][symbol]
            if res == 0:
                continue
            bits  = qm_by_handset[handset] * res
            beats = frame_beats(bits, allocated_by_handset[handset][symbol])
            frames.append(FrameTime(handset, symbol, res, bits, beats, cycle))
            cycle += beats
    return frames


def link_overruns(lengths, frames):
    used = [FRAME_OFFSET] * SYMBOLS
    for frame in frames:
        used[frame.symbol] += frame.beats
    return [symbol for symbol in range(SYMBOLS) if used[symbol] > lengths[symbol] - LINK_MARGIN]


def cutoff_tick(slot_begin, frame):
    return tick(slot_begin + frame.cutoff_cycle)
