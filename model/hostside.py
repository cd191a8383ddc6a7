#------------------------------------------------------------------------------
# hostside.py : host port, buffers, grant queues, registers and records
#------------------------------------------------------------------------------

from dataclasses import dataclass, field

from model import protocol as proto
from model import timing
from model.params import Grant

#------------------------------------------------------------------------------
# Registers
#------------------------------------------------------------------------------

ID             = 0x0000
VERSION        = 0x0001
CONTROL        = 0x0002
STATUS         = 0x0003
FAULT          = 0x0004
SLOT           = 0x0005
EPOCH          = 0x0006
TABLE_STATUS   = 0x0007
READ_BUDGET    = 0x0008
MAC_LO         = 0x0009
MAC_HI         = 0x000A
LANE_HOLD      = 0x000B
RX_FRAMES      = 0x0010
RX_FCS_ERRORS  = 0x0011
RX_SEQ_GAPS    = 0x0012
RX_DROPPED     = 0x0013
WRITES_OWNED   = 0x0014
WRITES_GAP     = 0x0015
GRANTS_REFUSED = 0x0016
GRANTS_EXPIRED = 0x0017
RECORDS        = 0x0018
TX_FRAMES      = 0x0019
CTL_MESSAGES   = 0x001A
CTL_CRC_ERRORS = 0x001B
CTL_DROPPED    = 0x001C
UNDERRUNS      = 0x001D
CTL_LANES      = (0x0020, 0x0021, 0x0022, 0x0023)

COUNTERS = tuple(range(RX_FRAMES, UNDERRUNS + 1))

ID_VALUE          = 0x554C5343
READ_BUDGET_RESET = 20937
COUNTER_MAX       = 0xFFFFFFFF

# CONTROL bits
OUTPUT_ENABLE = 1 << 0
CTL_RESET     = 1 << 1
DP_RESET      = 1 << 2
SYSTEM_RESET  = 1 << 3

# FAULT bits
REF_LOST    = 1 << 0
CTL_LOST    = 1 << 1
TABLE_ERROR = 1 << 2
RX_OVERFLOW = 1 << 3

#------------------------------------------------------------------------------
# SDRAM map
#------------------------------------------------------------------------------

BUFFERS       = 256
BUFFER_WORDS  = 16384
TABLE_BASE    = 0x400000
TABLE_STRIDE  = 4096
SDRAM_WORDS   = 1 << 24
QUEUE_DEPTH   = 16
HANDSETS      = 8
HARQ_COUNT    = 16


def buffer_address(buffer, offset=0):
    return buffer * BUFFER_WORDS + offset


def table_address(table_id, offset=0):
    return TABLE_BASE + TABLE_STRIDE * table_id + offset


class ModelError(Exception):
    pass

#------------------------------------------------------------------------------
# Status record
#------------------------------------------------------------------------------

FLAG_NAMES = ("sent", "refused", "expired", "aborted", "underrun", "ack_missing", "ack_late",
              "csi_missing", "csi_late", "lost_frame", "crc_error", "harq_mismatch")

REASON_SEGMENTATION = 1
REASON_MAP          = 2
REASON_LINK         = 3
REASON_SDRAM        = 4
REASON_TABLE        = 5
REASON_FIELD        = 6
REASON_LATE         = 7
REASON_FULL         = 8


@dataclass
class StatusRecord:
    slot:            int
    handset:         int
    harq:            int
    epoch:           int = 0
    flags:           set = field(default_factory=set)
    training:        int = 0
    reason:          int = 0
    late_symbols:    int = 0
    missing_symbols: int = 0
    underrun_frames: int = 0
    frames:          int = 0

    def to_words(self):
        flag_bits = sum(1 << FLAG_NAMES.index(name) for name in self.flags)
        return [
            self.slot << 16 | self.handset << 13 | self.harq << 8 | self.epoch,
            self.reason << 16 | self.training << 12 | flag_bits,
            min(self.late_symbols, 0xFFFF) << 16 | min(self.missing_symbols, 0xFFFF),
            min(self.underrun_frames, 0xFFFF) << 16 | min(self.frames, 0xFFFF),
        ]

    @classmethod
    def from_words(cls, words):
        flags = {name for index, name in enumerate(FLAG_NAMES) if words[1] >> index & 1}
        return cls(slot=words[0] >> 16, handset=words[0] >> 13 & 7, harq=words[0] >> 8 & 0x1F,
                   epoch=words[0] & 0xF, flags=flags, training=words[1] >> 12 & 0xF,
                   reason=words[1] >> 16 & 0xFF, late_symbols=words[2] >> 16,
                   missing_symbols=words[2] & 0xFFFF, underrun_frames=words[3] >> 16,
                   frames=words[3] & 0xFFFF)

#------------------------------------------------------------------------------
# Buffers and grants
#------------------------------------------------------------------------------

@dataclass
class Buffer:
    committed: int = 0
    owners:    int = 0
    lost:      bool = False
    tag:       int = 0


@dataclass
class HostGrant:
    grant:  Grant
    words:  list[int]
    index:  int
    passed: bool = False

    @property
    def handset(self):
        return self.grant.handset

#------------------------------------------------------------------------------
# Host side
#------------------------------------------------------------------------------

class HostSide:
    def __init__(self, system, version):
        self.system          = system
        self.version         = version
        self.mac             = proto.DEVICE_MAC
        self.control         = 0
        self.fault           = 0
        self.read_budget     = READ_BUDGET_RESET
        self.lane_hold       = 0
        self.table_status    = 0
        self.resume_slot     = 0
        self.counters        = {address: 0 for address in COUNTERS}
        self.sdram           = {}
        self.buffers         = [Buffer() for _ in range(BUFFERS)]
        self.queues          = [[] for _ in range(HANDSETS)]
        self.last_sequence   = None
        self.last_source     = None
        self.waiting         = []
        self.status_sequence = 0
        self.flush_due       = None
        self.replies         = []
        self.status_frames   = []
        self.records         = []
        self.resetting       = False

    #--------------------------------------------------------------------------
    # Helpers
    #--------------------------------------------------------------------------

    def count(self, address, amount=1):
        self.counters[address] = min(COUNTER_MAX, self.counters[address] + amount)

    def host_index(self, time):
        return timing.slot_index(time)

    def host_slot(self, time):
        return timing.slot_number(self.system.first_slot, self.host_index(time))

    def send(self, destination, message, source=None):
        self.count(TX_FRAMES)
        return proto.build(destination, self.mac if source is None else source, message)

    def send_reply(self, destination, message, source=None):
        self.replies.append(self.send(destination, message, source))

    def system_reset(self):
        kept = (self.sdram, self.replies, self.status_frames, self.records)
        self.__init__(self.system, self.version)
        self.sdram, self.replies, self.status_frames, self.records = kept

    #--------------------------------------------------------------------------
    # Receive path
    #--------------------------------------------------------------------------

    def receive(self, time, frame):
        received = proto.receive(frame, self.mac)
        if received.verdict == proto.BAD_FCS:
            self.count(RX_FCS_ERRORS)
            return
        if received.verdict != proto.ACCEPTED:
            self.count(RX_DROPPED)
            return

        self.count(RX_FRAMES)
        self.last_source = received.source
        message, error = proto.parse_request(received.body)
        expected = None if self.last_sequence is None else (self.last_sequence + 1) & 0xFFFF
        if expected is not None and message.sequence != expected:
            self.count(RX_SEQ_GAPS)
        self.last_sequence = message.sequence

        # A reply leaves from the address that the request was sent to.
        address = self.mac
        if error is not None:
            self.send_reply(received.source, proto.reply(message, error, count=0), address)
            return
        handler = {
            proto.REG_WRITE:   self.reg_write,
            proto.REG_READ:    self.reg_read,
            proto.BLOCK_WRITE: self.block_write,
            proto.GRANT:       self.grant_frame,
            proto.TABLE_WRITE: self.table_write,
            proto.TABLE_LOAD:  self.table_load,
            proto.MEM_READ:    self.mem_read,
        }[message.opcode]
        response = handler(message, received.source, time)
        if response is not None and not self.resetting:
            self.send_reply(received.source, response, address)
        self.resetting = False

    #--------------------------------------------------------------------------
    # Registers
    #--------------------------------------------------------------------------

    def read_register(self, address, time):
        system = self.system
        if address in self.counters:
            return self.counters[address]
        if address in CTL_LANES:
            raise ModelError(f"register {address:#06x} holds training results that the model does not know")
        if address == SLOT and not system.slot_known:
            raise ModelError("the host slot timer restarts at a system reset, off the model's grid")
        trained = system.trained_lanes(time)
        status = (system.ref_present << 0 | system.ref_locked(time) << 1 | system.dp_running << 2
                  | system.ctl_locked << 3 | trained << 4 | (trained == 0xF) << 8
                  | system.tables_valid << 9 | system.table_busy(time) << 10)
        values = {
            ID:           ID_VALUE,
            VERSION:      self.version,
            CONTROL:      self.control,
            STATUS:       status,
            FAULT:        self.fault,
            SLOT:         self.resume_slot << 16 | self.host_slot(time),
            EPOCH:        system.epoch,
            TABLE_STATUS: self.table_status,
            READ_BUDGET:  self.read_budget,
            MAC_LO:       int.from_bytes(self.mac[2:], "big"),
            MAC_HI:       int.from_bytes(self.mac[:2], "big"),
            LANE_HOLD:    self.lane_hold,
        }
        return values.get(address, 0)

    def write_register(self, address, value, time):
        system = self.system
        if address in self.counters:
            self.counters[address] = 0
        elif address == CONTROL and value & SYSTEM_RESET:
            system.system_reset(time)
            self.resetting = True
        elif address == CONTROL:
            old, self.control = self.control, value & (OUTPUT_ENABLE | CTL_RESET | DP_RESET)
            system.control_changed(old, self.control, time)
        elif address == FAULT:
            self.fault &= ~value
        elif address == READ_BUDGET:
            self.read_budget = value
            system.setting_changed("read_budget", value & 0xFFFF, time)
        elif address == MAC_LO:
            self.mac = self.mac[:2] + value.to_bytes(4, "big")
        elif address == MAC_HI:
            self.mac = (value & 0xFFFF).to_bytes(2, "big") + self.mac[2:]
        elif address == LANE_HOLD:
            self.lane_hold = value & 0xF
            system.setting_changed("lane_hold", self.lane_hold, time)

    def reg_write(self, message, source, time):
        if message.count > proto.MAX_REGISTERS:
            return proto.reply(message, proto.FIELD, count=0)
        pairs = message.payload
        for index in range(0, len(pairs), 2):
            address, value = pairs[index], pairs[index + 1]
            if address <= 0xFFFF:
                self.write_register(address, value, time)
            if self.resetting:
                break
        return proto.reply(message, proto.OK)

    def reg_read(self, message, source, time):
        if message.count > proto.MAX_REGISTERS:
            return proto.reply(message, proto.FIELD, count=0)
        payload = []
        for address in message.payload:
            value = self.read_register(address, time) if address <= 0xFFFF else 0
            payload += [address, value]
        return proto.reply(message, proto.OK, payload, count=message.count)

    #--------------------------------------------------------------------------
    # Block writes
    #--------------------------------------------------------------------------

    def block_write(self, message, source, time):
        buffer_id = message.argument
        if buffer_id >= BUFFERS:
            return proto.reply(message, proto.FIELD, count=0)
        buffer = self.buffers[buffer_id]
        offset_word = message.payload[0]
        restart = bool(offset_word >> 31)
        tag = offset_word >> 16 & 0xFF
        offset = offset_word & 0x3FFF
        words = message.payload[1:]

        if (offset_word & 0x7F00C000 or message.count > proto.MAX_BLOCK_WORDS
                or offset + len(words) > BUFFER_WORDS):
            result = proto.FIELD
        elif buffer.owners:
            result = proto.OWNED
            self.count(WRITES_OWNED)
            buffer.lost = True
        elif not restart and tag != buffer.tag:
            result = proto.GAP
            self.count(WRITES_GAP)
            buffer.lost = True
            return proto.reply(message, result, [0])
        else:
            if restart:
                buffer.committed = 0
                buffer.tag = tag
                buffer.lost = False
            if offset > buffer.committed:
                result = proto.GAP
                self.count(WRITES_GAP)
                buffer.lost = True
            else:
                result = proto.OK
                for position, word in enumerate(words):
                    self.sdram[buffer_address(buffer_id, offset + position)] = word
                buffer.committed = max(buffer.committed, offset + len(words))
        return proto.reply(message, result, [buffer.committed])

    def block_bytes(self, buffer_id, tbs):
        words = timing.ceil_div(tbs, 32)
        data = b"".join(self.sdram.get(buffer_address(buffer_id, index), 0).to_bytes(4, "big")
                        for index in range(words))
        return data[:tbs // 8]

    #--------------------------------------------------------------------------
    # Tables and memory reads
    #--------------------------------------------------------------------------

    def table_write(self, message, source, time):
        from model.tables import TABLE_WORDS
        table_id = message.argument
        offset = message.payload[0]
        words = message.payload[1:]
        if self.system.table_busy(time):
            return proto.reply(message, proto.BUSY)
        if (table_id not in TABLE_WORDS or message.count > proto.MAX_TABLE_WORDS
                or offset + len(words) > TABLE_WORDS[table_id]):
            return proto.reply(message, proto.FIELD)
        for position, word in enumerate(words):
            self.sdram[table_address(table_id, offset + position)] = word
        return proto.reply(message, proto.OK)

    def master_tables(self):
        from model.tables import TABLE_WORDS
        return {table_id: [self.sdram.get(table_address(table_id, index), 0) for index in range(count)]
                for table_id, count in TABLE_WORDS.items()}

    def table_load(self, message, source, time):
        if self.system.table_busy(time) or not self.system.dp_running:
            return proto.reply(message, proto.BUSY)
        address = self.mac
        self.system.start_table_load(time, lambda result, table_id:
                                     self.send_reply(source, proto.reply(message, result, [table_id]), address))
        return None

    def table_result(self, table_id):
        if table_id:
            self.table_status = 1 << 8 | table_id
            self.fault |= TABLE_ERROR
        else:
            self.table_status = 0

    def mem_read(self, message, source, time):
        words = message.argument
        address = message.payload[0]
        if message.count != 1 or not 1 <= words <= proto.MAX_READ_WORDS or address + words > SDRAM_WORDS:
            return proto.reply(message, proto.FIELD, count=0)
        return proto.reply(message, proto.OK, [self.sdram.get(address + index, 0) for index in range(words)])

    #--------------------------------------------------------------------------
    # Grants
    #--------------------------------------------------------------------------

    def grant_frame(self, message, source, time):
        if not self.system.slot_known:
            raise ModelError("grants after a system reset are not modelled")
        if not 1 <= message.count <= proto.MAX_GRANTS:
            return proto.reply(message, proto.FIELD, count=0)
        results = []
        for index in range(message.count):
            words = message.payload[proto.GRANT_WORDS * index:proto.GRANT_WORDS * (index + 1)]
            results.append(self.accept_grant(words, time))
        summary = next((result for result in results if result != proto.OK), proto.OK)
        return proto.reply(message, summary, results)

    def accept_grant(self, words, time):
        grant = Grant.from_words(words)
        here = self.host_index(time)
        distance = timing.slot_distance(grant.slot, self.host_slot(time))
        queue = self.queues[grant.handset]

        if grant.field_check() is not None:
            result, reason = proto.FIELD, REASON_FIELD
        elif not 2 <= distance < timing.SLOT_MODULUS // 2:
            result, reason = proto.LATE, REASON_LATE
        elif any(entry.grant.slot == grant.slot for entry in queue):
            result, reason = proto.FIELD, REASON_FIELD
        elif len(queue) >= QUEUE_DEPTH:
            result, reason = proto.FULL, REASON_FULL
        else:
            queue.append(HostGrant(grant, list(words), here + distance))
            queue.sort(key=lambda entry: entry.index)
            return proto.OK

        self.count(GRANTS_REFUSED)
        self.host_record(grant, {"refused"}, time, reason=reason)
        return result

    def pass_slot(self, index, time):
        passed = []
        for handset in range(HANDSETS):
            for entry in list(self.queues[handset]):
                if entry.passed or entry.index != index:
                    continue
                buffer = self.buffers[entry.grant.buffer]
                if buffer.committed >= timing.ceil_div(entry.grant.tbs, 32):
                    entry.passed = True
                    buffer.owners += 1
                    passed.append((entry, self.block_bytes(entry.grant.buffer, entry.grant.tbs)))
                else:
                    self.expire(entry, time)
        return passed

    def expire(self, entry, time):
        self.queues[entry.handset].remove(entry)
        self.count(GRANTS_EXPIRED)
        flags = {"expired"} | ({"lost_frame"} if self.buffers[entry.grant.buffer].lost else set())
        self.host_record(entry.grant, flags, time)

    def resume(self, resume_index, time):
        self.resume_slot = timing.slot_number(self.system.first_slot, resume_index)
        entries = sorted((entry for queue in self.queues for entry in queue),
                         key=lambda entry: (entry.index, entry.handset))
        for entry in entries:
            if entry.passed:
                self.queues[entry.handset].remove(entry)
                buffer = self.buffers[entry.grant.buffer]
                buffer.owners -= 1
                flags = {"aborted"} | ({"lost_frame"} if buffer.lost else set())
                self.host_record(entry.grant, flags, time)
        for entry in entries:
            if not entry.passed and entry.index < resume_index:
                self.expire(entry, time)

    #--------------------------------------------------------------------------
    # Records
    #--------------------------------------------------------------------------

    def host_record(self, grant, flags, time, reason=0):
        record = StatusRecord(slot=grant.slot, handset=grant.handset, harq=grant.harq,
                              epoch=self.system.epoch, flags=set(flags),
                              training=self.system.trained_lanes(time), reason=reason)
        self.queue_record(record, time)

    def deliver_record(self, record, time):
        queue = self.queues[record.handset]
        entry = next((entry for entry in queue if entry.passed and entry.grant.slot == record.slot), None)
        if entry is None:
            raise ModelError(f"record for slot {record.slot} handset {record.handset} retires no grant")
        queue.remove(entry)
        buffer = self.buffers[entry.grant.buffer]
        buffer.owners -= 1
        if buffer.lost:
            record.flags.add("lost_frame")
        self.queue_record(record, time)

    def queue_record(self, record, time):
        self.waiting.append((time, record))
        if len(self.waiting) >= proto.MAX_RECORDS:
            self.flush(time)
        elif len(self.waiting) == 1:
            self.arm_flush(time)

    def arm_flush(self, time):
        due = self.waiting[0][0] + timing.STATUS_HOLD
        self.flush_due = due
        self.system.at(due, self.flush_timer, due)

    def flush_timer(self, time, due):
        if self.waiting and self.flush_due == due:
            self.flush(time)

    def flush(self, time):
        batch = [record for _, record in self.waiting[:proto.MAX_RECORDS]]
        self.waiting = self.waiting[proto.MAX_RECORDS:]
        message = proto.status_message(self.status_sequence, [record.to_words() for record in batch])
        self.status_sequence = (self.status_sequence + 1) & 0xFFFF
        self.status_frames.append(self.send(self.last_source or proto.BROADCAST, message))
        self.count(RECORDS, len(batch))
        self.records += batch
        self.flush_due = None
        if self.waiting:
            self.arm_flush(time)
