#------------------------------------------------------------------------------
# system.py : event-driven model of the whole load generator
#------------------------------------------------------------------------------

import heapq
from dataclasses import dataclass, field

from model import olink
from model import protocol as proto
from model import timing
from model.hostside import (CTL_CRC_ERRORS, CTL_DROPPED, CTL_LANES, CTL_LOST, CTL_MESSAGES,
                            DP_RESET, CTL_RESET, OUTPUT_ENABLE, READ_BUDGET_RESET,
                            REASON_LINK, REASON_SDRAM, REASON_TABLE, REF_LOST, SLOT, UNDERRUNS, HostSide,
                            ModelError, StatusRecord)
from model.params import Refused, compute_params
from model.timing import LATENCY_NOMINAL, SLOT_CYCLES, ceil_div

#------------------------------------------------------------------------------
# Constants
#------------------------------------------------------------------------------

PARTS        = (proto.PART_ACK, proto.PART_CSI1, proto.PART_CSI2)
LANES        = 4
ALL_TRAINED  = 0xF
VERSION      = 0x00010000
EVENT_KINDS  = ("eth", "ctl", "ref_loss", "ref_back", "ctl_reset", "ctl_stop", "rx_stop", "drop_next_eth",
                "end")
NEVER        = float("-inf")

# Same-cycle order of model events
FIRST, RESET, BOUNDARY, PASS, ADMIT, MESSAGE, HOST, FINISH, RECORD, LAST = range(10)

#------------------------------------------------------------------------------
# Inputs and outputs
#------------------------------------------------------------------------------

@dataclass
class Event:
    time: int
    kind: str
    data: object = None


@dataclass
class Frame:
    slot:         int
    index:        int
    symbol:       int
    handset:      int
    cycle:        int
    beats:        int
    res:          int
    qm_code:      int
    header:       olink.Header
    payload:      list[int]
    data_bits:    int
    ack_symbols:  int
    csi1_symbols: int
    csi2_symbols: int
    cutoff_tick:  int

    @property
    def time(self):
        return timing.slot_start(self.index) + self.cycle

    @property
    def header_beat(self):
        return self.header.to_beat()


@dataclass
class Result:
    frames:        list[Frame]
    records:       list[StatusRecord]
    replies:       list[bytes]
    status_frames: list[bytes]
    registers:     dict[int, int]
    end:           int

    def record_words(self):
        return [record.to_words() for record in self.records]

#------------------------------------------------------------------------------
# Datapath state
#------------------------------------------------------------------------------

@dataclass
class StoreEntry:
    tick:    int
    arrival: int
    symbols: list[int] | None


@dataclass
class Placement:
    placed:  bool
    late:    bool
    symbols: list[int] | None


@dataclass
class Job:
    entry:         object
    tb_bytes:      bytes
    params:        object
    classes:       list[list[int]]
    counts:        list
    tables:        object
    frames:        list = field(default_factory=list)
    harq_mismatch: bool = False
    held:          bool = False

    @property
    def grant(self):
        return self.entry.grant

    @property
    def lane(self):
        return self.grant.handset % LANES


@dataclass
class Plan:
    index:       int
    admitted_at: int
    jobs:        dict = field(default_factory=dict)
    frames:      list = field(default_factory=list)
    done:        bool = False

#------------------------------------------------------------------------------
# Pure helpers
#------------------------------------------------------------------------------

PART_FIELDS = {proto.PART_ACK: "ack_symbols", proto.PART_CSI1: "csi1_symbols",
               proto.PART_CSI2: "csi2_symbols"}


def part_symbols(counts, part):
    return getattr(counts, PART_FIELDS[part])


def place(entries, cutoff, merge_time):
    held    = [entry for entry in entries if entry.arrival <= merge_time]
    meeting = [entry for entry in held if entry.tick <= cutoff + 1]
    if meeting and meeting[-1].symbols is not None:
        return Placement(True, meeting[-1].tick == cutoff + 1, meeting[-1].symbols)
    late = any(entry.symbols is not None and entry.tick > cutoff + 1 for entry in held)
    return Placement(False, late, None)


def value_at(history, time):
    value = history[0][1]
    for changed, new in history:
        if changed > time:
            break
        value = new
    return value

#------------------------------------------------------------------------------
# System
#------------------------------------------------------------------------------

class System:
    def __init__(self, first_slot, latency=LATENCY_NOMINAL, forced_underruns=(), version=VERSION):
        self.first_slot  = first_slot
        self.latency     = latency
        self.forced      = set(forced_underruns)
        self.events      = []
        self.order       = 0
        self.host        = HostSide(self, version)
        self.frames      = []

        # Reference and datapath
        self.ref_present = False
        self.ref_token   = 0
        self.dp_running  = False
        self.dp_started  = None
        self.generation  = 0
        self.epoch       = 0
        self.tables      = None
        self.load        = None
        self.plans       = {}
        self.passed      = {}
        self.held        = []
        self.store       = {}
        self.dl_harq     = {}
        self.ul_harq     = {}
        self.crc_slots   = set()
        self.settings    = {"read_budget":   [(NEVER, READ_BUDGET_RESET)],
                            "lane_hold":     [(NEVER, 0)],
                            "output_enable": [(NEVER, 0)]}

        # Control link, trained after the system reset
        self.ctl_locked   = True
        self.ctl_held     = False
        self.trained_from = timing.slot_start(-first_slot) + latency.training

        # Host port, open once the SDRAM is initialised after the system reset
        release = timing.slot_start(-first_slot)
        self.port_closed  = (release + timing.PORT_OPEN_EARLY, release + timing.PORT_OPEN_LATE)
        self.slot_known   = True
        self.rx_stops     = []

        # Stimulus bookkeeping
        self.drop_next    = False
        self.wire_free    = None
        self.host_free    = None
        self.link_last    = None

    #--------------------------------------------------------------------------
    # Event queue
    #--------------------------------------------------------------------------

    def at(self, time, handler, *args, priority=LAST):
        heapq.heappush(self.events, (time, priority, self.order, handler, args))
        self.order += 1

    def run(self, stimulus):
        end = None
        for event in stimulus:
            if event.kind not in EVENT_KINDS:
                raise ModelError(f"unknown event kind {event.kind}")
            if event.kind == "end":
                end = event.time
            if event.kind == "rx_stop":
                if event.data < timing.RX_STOP_MINIMUM:
                    raise ModelError(f"receive clock stop at {event.time} is too short to reset the rx domain")
                self.rx_stops.append((event.time, event.time + event.data))
            self.at(event.time, self.stimulus, event, priority=FIRST)
        if end is None:
            raise ModelError("the stimulus has no end event")

        while self.events and self.events[0][0] <= end:
            time, _, _, handler, args = heapq.heappop(self.events)
            handler(time, *args)

        registers = {}
        for address in range(0x24):
            if address not in CTL_LANES and (address != SLOT or self.slot_known):
                registers[address] = self.host.read_register(address, end)
        return Result(self.frames, self.host.records, self.host.replies, self.host.status_frames,
                      registers, end)

    def stimulus(self, time, event):
        if event.kind == "eth":
            self.ethernet(time, bytes(event.data))
        elif event.kind == "ctl":
            self.control_message(time, list(event.data))
        elif event.kind == "ref_loss":
            self.reference_lost(time)
        elif event.kind == "ref_back":
            self.reference_back(time)
        elif event.kind == "ctl_reset":
            self.host.fault |= CTL_LOST
            self.trained_from = time + self.latency.training
        elif event.kind == "ctl_stop":
            self.host.fault |= CTL_LOST
            self.trained_from = time + event.data + self.latency.training
        elif event.kind == "drop_next_eth":
            self.drop_next = True

    #--------------------------------------------------------------------------
    # State seen by the host side
    #--------------------------------------------------------------------------

    def trained_lanes(self, time):
        return ALL_TRAINED if not self.ctl_held and time >= self.trained_from else 0

    def ref_locked(self, time):
        return self.ref_present and self.dp_running

    @property
    def tables_valid(self):
        return self.tables is not None

    def table_busy(self, time):
        return self.load is not None and self.load[0] <= time < self.load[1]

    def setting(self, name, time):
        return value_at(self.settings[name], time)

    def setting_changed(self, name, value, time):
        self.settings[name].append((time, value))

    def control_changed(self, old, new, time):
        rising, falling = new & ~old, old & ~new
        if (old ^ new) & OUTPUT_ENABLE:
            self.setting_changed("output_enable", new & OUTPUT_ENABLE, time)
        if rising & CTL_RESET:
            self.ctl_held = True
        if falling & CTL_RESET:
            self.ctl_held = False
            self.trained_from = time + self.latency.training
        if rising & DP_RESET:
            self.ref_token += 1
            self.datapath_reset(time, cause_ref=False)
        if falling & DP_RESET and self.ref_present:
            self.ref_token += 1
            self.at(time + self.latency.resume, self.datapath_exit, self.ref_token, priority=RESET)

    #--------------------------------------------------------------------------
    # Ethernet input
    #--------------------------------------------------------------------------

    def ethernet(self, time, frame):
        if self.drop_next:
            self.drop_next = False
            return
        if self.wire_free is not None and time < self.wire_free:
            raise ModelError(f"Ethernet frame at {time} overlaps the previous one on the wire")
        self.wire_free = time + timing.wire_slot_cycles(len(frame))
        last = time + timing.wire_cycles(len(frame))

        # A frame cut by a receive clock stop is lost. One that starts while
        # the rx domain may still be in reset has no defined outcome.
        for stop, restart in self.rx_stops:
            if stop - 2 <= time < restart + timing.RX_RECOVERY or stop - 2 <= last < stop + 2:
                raise ModelError(f"Ethernet frame at {time} meets the receive clock stop at {stop}")
            if time < stop < last:
                self.wire_free = max(self.wire_free, restart)
                return

        opening, opened = self.port_closed
        if last >= opening and time < opened:
            raise ModelError(f"Ethernet frame at {time} arrives while the host port may be opening")
        if last < opening:
            return
        effect = last + self.latency.host
        if self.host_free is not None:
            effect = max(effect, self.host_free)
        self.host_free = effect
        self.at(effect, self.host.receive, frame, priority=HOST)

    #--------------------------------------------------------------------------
    # Reference, resets and resume
    #--------------------------------------------------------------------------

    # The host slot timer restarts off the model's grid, so the datapath, the
    # grant queues and SLOT are not modelled after a system reset.
    def system_reset(self, time):
        if self.ref_present or self.dp_running or self.plans:
            raise ModelError(f"system reset at {time} with the reference present is not modelled")
        if any(handler == self.host.receive for _, _, _, handler, _ in self.events):
            raise ModelError(f"Ethernet frame arrives while the system reset at {time} takes effect")
        self.host_free    = None
        self.slot_known   = False
        self.port_closed  = (time, time + timing.PORT_REOPEN_LATE)
        self.ctl_held     = False
        self.trained_from = time + self.latency.training
        self.settings     = {"read_budget":   [(NEVER, READ_BUDGET_RESET)],
                             "lane_hold":     [(NEVER, 0)],
                             "output_enable": [(NEVER, 0)]}
        self.host.system_reset()

    def reference_lost(self, time):
        self.ref_present = False
        self.ref_token += 1
        if self.dp_running:
            self.at(time + self.latency.ref_detect, self.reference_reset, self.ref_token, priority=RESET)

    def reference_reset(self, time, token):
        if token == self.ref_token:
            self.datapath_reset(time, cause_ref=True)

    def reference_back(self, time):
        self.ref_present = True
        self.ref_token += 1
        if not self.host.control & DP_RESET:
            self.at(time + self.latency.resume, self.datapath_exit, self.ref_token, priority=RESET)

    def datapath_reset(self, time, cause_ref):
        if cause_ref:
            self.host.fault |= REF_LOST
        if not self.dp_running:
            return
        if self.dp_started is not None and time >= self.dp_started:
            plan = self.plans.get(timing.slot_index(time))
            if plan is not None and not plan.done:
                self.emit_frames(plan, before=time)
        if self.load is not None and time < self.load[1]:
            self.load[2](proto.BUSY, 0)
        self.load       = None
        self.dp_running = False
        self.dp_started = None
        self.generation += 1
        self.tables     = None
        self.plans      = {}
        self.passed     = {}
        self.held       = []
        self.store      = {}
        self.dl_harq    = {}
        self.ul_harq    = {}

    def datapath_exit(self, time, token):
        if token != self.ref_token or not self.ref_present or self.dp_running:
            return
        if self.host.control & DP_RESET:
            return
        self.epoch = (self.epoch + 1) & 0xF
        here = timing.slot_index(time)
        resume = here + 2
        self.dp_running = True
        self.dp_started = timing.slot_start(here + 1)
        self.host.resume(resume, time)
        self.load_tables(time)
        self.at(self.dp_started, self.boundary, self.generation, priority=BOUNDARY)

    #--------------------------------------------------------------------------
    # Tables
    #--------------------------------------------------------------------------

    def load_tables(self, time):
        from model.tables import Tables, TableError, check_tables
        try:
            tables = Tables.from_words(self.host.master_tables())
            check_tables(tables)
        except TableError as error:
            self.host.table_result(error.table_id)
            return error.table_id
        self.tables = tables
        self.host.table_result(0)
        return 0

    # The datapath takes no table word before the last merge of every admitted
    # slot has started, so a load that meets a slot in coding ends that much later.
    def start_table_load(self, time, respond):
        coding = [timing.slot_start(plan.index) + max(frame.merge_cycle for frame in plan.frames)
                  for plan in self.plans.values() if plan.jobs and not plan.done]
        end = max([time] + coding) + self.latency.table_load
        self.load = (time, end, respond)
        self.at(end, self.finish_table_load, self.generation, priority=RESET)

    def finish_table_load(self, time, generation):
        if generation != self.generation or self.load is None:
            return
        respond = self.load[2]
        failed = self.load_tables(time)
        respond(proto.TABLE if failed else proto.OK, failed)

    #--------------------------------------------------------------------------
    # Slot loop
    #--------------------------------------------------------------------------

    def boundary(self, time, generation):
        if generation != self.generation:
            return
        index = timing.slot_index(time)
        self.at(time + SLOT_CYCLES, self.boundary, generation, priority=BOUNDARY)
        self.at(time + self.latency.pass_point, self.pass_grants, index + 1, generation, priority=PASS)
        plan = self.plans.get(index)
        if plan is not None and plan.frames:
            end = time + max(frame.end_cycle for frame in plan.frames)
            self.at(end, self.finish_slot, plan, generation, priority=FINISH)

    def pass_grants(self, time, index, generation):
        if generation != self.generation:
            return
        passed = self.host.pass_slot(index, time)
        grants = self.passed.setdefault(index, {})
        for entry, _ in passed:
            grants.setdefault(entry.grant.handset, entry.grant)
        for old in [old for old in self.passed if old < index - 1]:
            del self.passed[old]
        self.at(time + self.latency.admission, self.admit, index, passed, generation, priority=ADMIT)

        # Messages held for these grants, in arrival order
        held = [item for item in self.held if item[0] == index]
        self.held = [item for item in self.held if item[0] != index]
        for _, arrival, message, stamp in held:
            self.judge_message(arrival, message, stamp)

    def admit(self, time, index, passed, generation):
        if generation != self.generation:
            return
        from model.classes import expand, frame_counts

        plan = Plan(index, time)
        self.plans[index] = plan
        refused = []
        jobs = []
        tables_ok = self.tables is not None and not self.table_busy(time)
        for entry, tb_bytes in sorted(passed, key=lambda item: item[0].handset):
            if not tables_ok:
                refused.append((entry, REASON_TABLE))
                continue
            grant = entry.grant
            try:
                params  = compute_params(grant, self.tables)
                classes = expand(self.tables.map_words(grant.map), grant)
            except Refused as refusal:
                refused.append((entry, refusal.reason))
                continue
            counts = frame_counts(classes, grant)
            jobs.append(Job(entry, tb_bytes, params, classes, counts, self.tables))

        if jobs:
            lengths = self.tables.symbol_lengths
            frames = timing.schedule_slot(lengths,
                                          {job.grant.handset: [count.res for count in job.counts]
                                           for job in jobs},
                                          {job.grant.handset: job.grant.qm for job in jobs},
                                          {job.grant.handset: [count.allocated for count in job.counts]
                                           for job in jobs})
            words = sum(ceil_div(job.grant.tbs, 32) for job in jobs)
            reason = None
            if timing.link_overruns(lengths, frames):
                reason = REASON_LINK
            elif words > self.setting("read_budget", time):
                reason = REASON_SDRAM
            if reason is not None:
                refused += [(job.entry, reason) for job in jobs]
                jobs = []
            else:
                plan.frames = frames
                self.start_jobs(plan, jobs, time)

        for entry, reason in sorted(refused, key=lambda item: item[0].handset):
            grant = entry.grant
            record = StatusRecord(slot=grant.slot, handset=grant.handset, harq=grant.harq,
                                  epoch=self.epoch, flags={"refused"},
                                  training=self.trained_lanes(time), reason=reason)
            self.send_record(record, time)

    def start_jobs(self, plan, jobs, time):
        previous = self.plans.get(plan.index - 1)
        hold = self.setting("lane_hold", time)
        for job in jobs:
            grant = job.grant
            job.frames = [frame for frame in plan.frames if frame.handset == grant.handset]
            job.held = bool(hold >> job.lane & 1)
            if previous is not None and not job.held and any(
                    other.held and other.lane == job.lane for other in previous.jobs.values()):
                raise ModelError(f"lane {job.lane} starts slot {grant.slot} behind a held slot")
            key = (grant.handset, grant.harq)
            cached = self.ul_harq.get(key)
            if cached is not None and cached[2] == grant.ndi and cached[:2] != (grant.buffer, grant.tbs):
                job.harq_mismatch = True
            self.ul_harq[key] = (grant.buffer, grant.tbs, grant.ndi)
            plan.jobs[grant.handset] = job

    def finish_slot(self, time, plan, generation):
        if generation != self.generation or plan.done:
            return
        records = self.emit_frames(plan, before=None)
        for record in records:
            record.training = self.trained_lanes(time)
            if plan.index in self.crc_slots:
                record.flags.add("crc_error")
            self.send_record(record, time)

    def send_record(self, record, time):
        self.at(time + self.latency.record, self.deliver_record, record, self.generation, priority=RECORD)

    def deliver_record(self, time, record, generation):
        if generation == self.generation:
            self.host.deliver_record(record, time)

    #--------------------------------------------------------------------------
    # Frames of one slot
    #--------------------------------------------------------------------------

    def emit_frames(self, plan, before):
        plan.done = True
        records = []
        output = []
        for handset in sorted(plan.jobs):
            frames, record = self.job_frames(plan, plan.jobs[handset])
            records.append(record)
            output += frames
        output.sort(key=lambda frame: frame.time)

        for frame in output:
            if before is not None and frame.time >= before:
                break
            if before is not None and frame.time + frame.beats > before:
                raise ModelError(f"datapath reset at {before} cuts the frame at {frame.time}")
            if frame.header.underrun:
                self.host.count(UNDERRUNS)
            if self.setting("output_enable", frame.time):
                self.frames.append(frame)
        return records

    def job_frames(self, plan, job):
        from model.merge import merge_slot
        from model.ratematch import codeword_bits
        from model.scramble import scramble

        grant = job.grant
        qm = grant.qm
        begin = timing.slot_start(plan.index)
        slot = timing.slot_number(self.first_slot, plan.index)

        # Lane hold over the whole job
        last_merge = begin + job.frames[-1].merge_cycle
        hold = self.settings["lane_hold"]
        if any(plan.admitted_at < changed <= last_merge and
               bool(value >> job.lane & 1) != job.held for changed, value in hold[1:]):
            raise ModelError(f"lane hold of lane {job.lane} changes while slot {slot} runs")

        # UCI placement per frame and part
        placed, decisions = {}, {}
        sources = {part: [] for part in PARTS}
        for frame in job.frames:
            cutoff = timing.cutoff_tick(begin, frame)
            merge_time = begin + frame.merge_cycle
            for part in PARTS:
                need = part_symbols(job.counts[frame.symbol], part)
                start = len(sources[part])
                if need == 0:
                    continue
                entries = self.store.get((grant.handset, plan.index, part), [])
                decision = place(entries, cutoff, merge_time)
                decisions[(frame.symbol, part)] = decision
                placed[(frame.symbol, part)] = decision.placed
                if decision.placed:
                    sources[part] += decision.symbols[start:start + need]
                else:
                    sources[part] += [0] * need

        # Merge and scramble
        underrun = {frame.symbol: job.held or (slot, frame.symbol, grant.handset) in self.forced
                    for frame in job.frames}
        data = codeword_bits(job.tb_bytes, grant, job.params, job.tables)
        uci = {part: (sources[part] if sources[part] else None) for part in PARTS}
        merged = merge_slot(job.classes, qm, data, uci[proto.PART_ACK], uci[proto.PART_CSI1],
                            uci[proto.PART_CSI2], grant.ack_mode, grant.g_ack, placed,
                            underrun={symbol for symbol, flag in underrun.items() if flag})
        bits = scramble([symbol for symbols in merged for symbol in symbols], grant.c_init)

        # Frames and counts
        frames = []
        offset = 0
        missing = {part: 0 for part in PARTS}
        late = {part: 0 for part in PARTS}
        for frame in job.frames:
            payload = bits[offset:offset + frame.bits]
            offset += frame.bits
            flags = {part: decisions.get((frame.symbol, part)) for part in PARTS}
            for part, decision in flags.items():
                if decision is None:
                    continue
                symbols = part_symbols(job.counts[frame.symbol], part)
                if not decision.placed:
                    missing[part] += symbols
                if decision.late or not decision.placed:
                    late[part] += symbols
            ack, csi = flags[proto.PART_ACK], (flags[proto.PART_CSI1], flags[proto.PART_CSI2])
            header = olink.Header(
                symbol=frame.symbol, handset=grant.handset, slot=slot, bits=frame.bits,
                qm_code=grant.qm_code, underrun=underrun[frame.symbol],
                ack_missing=ack is not None and not ack.placed,
                ack_late=ack is not None and ack.late,
                csi_missing=any(item is not None and not item.placed for item in csi),
                csi_late=any(item is not None and item.late for item in csi))
            count = job.counts[frame.symbol]
            frames.append(Frame(
                slot=slot, index=plan.index, symbol=frame.symbol, handset=grant.handset,
                cycle=frame.cycle, beats=frame.beats, res=frame.res, qm_code=grant.qm_code,
                header=header, payload=payload, data_bits=count.data_bits,
                ack_symbols=count.ack_symbols, csi1_symbols=count.csi1_symbols,
                csi2_symbols=count.csi2_symbols, cutoff_tick=timing.cutoff_tick(begin, frame)))

        # Late symbols count only for parts whose message came in time to be seen
        late_total = 0
        late_parts = set()
        for part in PARTS:
            entries = self.store.get((grant.handset, plan.index, part), [])
            if any(entry.symbols is not None and entry.arrival <= last_merge for entry in entries):
                late_total += late[part]
                if late[part]:
                    late_parts.add(part)

        record_flags = {"sent"}
        underruns = sum(1 for frame in frames if frame.header.underrun)
        if underruns:
            record_flags.add("underrun")
        if missing[proto.PART_ACK]:
            record_flags.add("ack_missing")
        if missing[proto.PART_CSI1] or missing[proto.PART_CSI2]:
            record_flags.add("csi_missing")
        if proto.PART_ACK in late_parts:
            record_flags.add("ack_late")
        if late_parts & {proto.PART_CSI1, proto.PART_CSI2}:
            record_flags.add("csi_late")
        if job.harq_mismatch:
            record_flags.add("harq_mismatch")
        record = StatusRecord(slot=slot, handset=grant.handset, harq=grant.harq, epoch=self.epoch,
                              flags=record_flags, late_symbols=late_total,
                              missing_symbols=sum(missing.values()), underrun_frames=underruns,
                              frames=len(frames))
        return frames, record

    #--------------------------------------------------------------------------
    # Control link
    #--------------------------------------------------------------------------

    def control_message(self, time, words):
        # A message needs its own length plus the idle gap after the previous CRC word
        if self.link_last is not None and time < self.link_last + timing.message_cycles(len(words)):
            raise ModelError(f"control-link message at {time} overlaps the previous one")
        self.link_last = time
        if not self.trained_lanes(time):
            return
        message = proto.parse_message(words)
        if not message.crc_ok:
            self.host.count(CTL_CRC_ERRORS)
        self.at(time + self.latency.message, self.store_message, message, timing.tick(time),
                priority=MESSAGE)

    # A message for the next slot that comes before its grants have passed
    # waits for the pass, so that it is judged against them.
    def store_message(self, time, message, stamp):
        if not self.dp_running or self.dp_started is None or time < self.dp_started:
            return
        here = timing.slot_index(time)
        index = timing.nearest_index(message.slot, self.first_slot, here)
        if index == here + 1 and index not in self.passed:
            self.held.append((index, time, message, stamp))
            return
        self.judge_message(time, message, stamp)

    def judge_message(self, time, message, stamp):
        here = timing.slot_index(time)
        index = timing.nearest_index(message.slot, self.first_slot, here)
        key = (message.handset, index, message.part)
        grant = self.passed.get(index, {}).get(message.handset)
        in_window = here <= index <= here + 1 and grant is not None and message.part in PARTS

        if not message.crc_ok:
            self.crc_slots.add(here)
            if in_window and self.store.get(key):
                self.store[key].append(StoreEntry(stamp, time, None))
            return
        if message.part not in PARTS:
            self.host.count(CTL_DROPPED)
            return
        cached = self.dl_harq.get((message.handset, message.harq))
        if index > here + 1 or grant is None:
            self.host.count(CTL_DROPPED)
            return
        if index < here or (cached is not None and cached > index):
            self.host.count(CTL_DROPPED)
            return

        expected = (grant.g_ack, grant.g_csi1, grant.g_csi2)[message.part]
        if message.count != expected or expected == 0:
            self.host.count(CTL_DROPPED)
            if self.store.get(key):
                self.store[key].append(StoreEntry(stamp, time, None))
            return

        self.host.count(CTL_MESSAGES)
        self.store.setdefault(key, []).append(StoreEntry(stamp, time, list(message.symbols)))
        self.dl_harq[(message.handset, message.harq)] = max(index, cached if cached is not None else index)

#------------------------------------------------------------------------------
# Entry points
#------------------------------------------------------------------------------

def simulate(stimulus, first_slot, latency=LATENCY_NOMINAL, forced_underruns=(), version=VERSION):
    return System(first_slot, latency, forced_underruns, version).run(stimulus)


def outputs(result):
    return {
        "frames":  [(frame.slot, frame.symbol, frame.handset, frame.cycle, frame.header_beat,
                     tuple(frame.payload)) for frame in result.frames],
        "records": result.record_words(),
        "replies": result.replies,
        "status":  result.status_frames,
        "registers": result.registers,
    }


def first_difference(reference, other):
    for position, (left, right) in enumerate(zip(reference, other)):
        if left != right:
            return position
    return min(len(reference), len(other))


def check_robust(stimulus, first_slot, latency_sets=timing.LATENCY_SETS, forced_underruns=()):
    results = [simulate(stimulus, first_slot, latency, forced_underruns) for latency in latency_sets]
    reference = outputs(results[0])
    for latency, result in zip(latency_sets[1:], results[1:]):
        other = outputs(result)
        for name in reference:
            if reference[name] != other[name]:
                if isinstance(reference[name], dict):
                    where = [key for key in reference[name] if reference[name][key] != other[name].get(key)]
                else:
                    where = first_difference(reference[name], other[name])
                raise ModelError(f"{name} differ at {where} between latency sets "
                                 f"{latency_sets[0]} and {latency}")
    return results[0]
