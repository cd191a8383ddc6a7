#------------------------------------------------------------------------------
# protocol_vectors.py : host frames with replies from the host-side model
#------------------------------------------------------------------------------

import random

from model import hostside
from model import protocol as proto
from model import tables as model_tables
from model.params import Grant

VERSION  = 0x0001_0000
HOST_MAC = bytes.fromhex("020000000001")

#------------------------------------------------------------------------------
# Stand-in for the system around the host side: a running datapath of
# epoch 1 with every control-link lane trained
#------------------------------------------------------------------------------

class Surroundings:
    def __init__(self):
        self.first_slot  = 0
        self.ref_present = True
        self.dp_running  = True
        self.ctl_locked  = True
        self.epoch       = 1
        self.slot_known  = True
        self.tables      = object()
        self.events      = []
        self.slot_known  = True

    def trained_lanes(self, time):
        return 0xF

    def ref_locked(self, time):
        return True

    @property
    def tables_valid(self):
        return True

    def table_busy(self, time):
        return False

    def control_changed(self, old, new, time):
        raise ValueError("CONTROL is not written by the protocol vectors")

    def setting_changed(self, name, value, time):
        pass

    def at(self, time, handler, *args, **kwargs):
        self.events.append((time, handler, args))

#------------------------------------------------------------------------------
# Vectors
#------------------------------------------------------------------------------

def frame_line(frame, flags=0):
    body = frame[:-4]
    return f"raw {flags} {len(body)} " + " ".join(f"{byte:02x}" for byte in body)


def reply_line(frame):
    body = frame[:-4]
    return f"reply_bytes {len(body)} " + " ".join(f"{byte:02x}" for byte in body)


def valid_grant(handset, slot, buffer):
    return Grant(slot=slot, handset=handset, harq=handset, qm_code=1, buffer=buffer, tbs=2048, rate=512,
                 c_init=0x1234).to_words()


def protocol_lines(seed, table_seed):
    rng = random.Random(seed)
    side = hostside.HostSide(Surroundings(), VERSION)
    host = proto.Host(mac=HOST_MAC)
    lines = ["section protocol"]
    time = 0

    def exchange(frame, note=None):
        nonlocal time
        before = len(side.replies)
        side.receive(time, frame)
        time += 100
        lines.append(frame_line(frame))
        for reply in side.replies[before:]:
            lines.append(reply_line(reply))

    # The set-up frames reach the model too, with the same sequence numbers.
    tables = model_tables.generate_tables(table_seed)
    for table_id, count in model_tables.TABLE_WORDS.items():
        for offset in range(0, count, 366):
            side.receive(time, host.table_write(table_id, offset, tables.words[table_id][offset:offset + 366]))
    side.replies.clear()

    # Counters start from zero.
    exchange(host.reg_write([(address, 0) for address in hostside.COUNTERS]))

    # Registers
    exchange(host.reg_write([(hostside.READ_BUDGET, 12345), (hostside.LANE_HOLD, 0x5), (0x1_0008, 99),
                             (0x0042, 7)]))
    exchange(host.reg_read([hostside.ID, hostside.VERSION, hostside.READ_BUDGET, hostside.LANE_HOLD,
                            hostside.MAC_LO, hostside.MAC_HI, 0x0042, 0x1_0000, hostside.RX_FRAMES,
                            hostside.RX_SEQ_GAPS]))
    exchange(host.reg_read(list(range(187))))
    exchange(host.reg_write([(hostside.READ_BUDGET, 20937), (hostside.LANE_HOLD, 0)]))

    # Block writes: accepted, gap, field errors and a restart
    data = [rng.getrandbits(32) for _ in range(366)]
    exchange(host.block_write(3, 0, data[:200], restart=True))
    exchange(host.block_write(3, 200, data[200:366]))
    exchange(host.block_write(3, 500, data[:10]))
    exchange(host.block_write(3, 100, data[:50]))
    exchange(host.frame(proto.BLOCK_WRITE, 4, 256, [0, 1, 2, 3, 4]))
    exchange(host.frame(proto.BLOCK_WRITE, 4, 3, [0x4000_0000, 1, 2, 3, 4]))
    exchange(host.frame(proto.BLOCK_WRITE, 4, 3, [0x0000_C000, 1, 2, 3, 4]))
    exchange(host.block_write(3, 16383, data[:2]))
    exchange(host.frame(proto.BLOCK_WRITE, 367, 3, [366] + data + [0]))
    exchange(host.block_write(4, 0, data[:40], restart=True))
    exchange(host.block_write(4, 0, data[40:48], restart=True))

    # Memory reads of a block and of a master table
    exchange(host.mem_read(hostside.buffer_address(3), 256))
    exchange(host.mem_read(hostside.buffer_address(3, 250), 60))
    exchange(host.mem_read(hostside.table_address(9), 14))
    exchange(host.mem_read(hostside.buffer_address(4, 3), 1))
    exchange(host.mem_read(0xFF_FFFF, 2))
    exchange(host.frame(proto.MEM_READ, 1, 0, [0]))
    exchange(host.frame(proto.MEM_READ, 1, 257, [0]))
    exchange(host.frame(proto.MEM_READ, 2, 4, [0, 0]))

    # Table writes
    exchange(host.table_write(9, 0, tables.words[9]))
    exchange(host.table_write(0, 0, [1]))
    exchange(host.table_write(11, 0, [1]))
    exchange(host.table_write(9, 10, [1, 2, 3, 4, 5]))
    exchange(host.frame(proto.TABLE_WRITE, 367, 10, [0] + data + [0]))

    # Grants with a field error, and grant frames of a wrong size
    bad = valid_grant(1, 0, 3)
    bad[7] = 1
    exchange(host.grants([bad]))
    bad = valid_grant(2, 0, 3)
    bad[0] |= 0x7 << 2
    exchange(host.grants([bad]))
    bad = valid_grant(3, 0, 3)
    bad[5] = 2 << 30 | 3 << 16
    exchange(host.grants([bad]))
    exchange(host.frame(proto.GRANT, 0, 0, []))
    exchange(host.frame(proto.GRANT, 33, 0, valid_grant(0, 0, 3) * 33))

    # Header errors: opcode, version, length
    exchange(host.frame(0x55, 0, 0, []))
    message = proto.Message(proto.REG_READ, host.sequence, 1, 0, [0], version=2)
    host.sequence += 1
    exchange(proto.build(proto.DEVICE_MAC, HOST_MAC, message))
    exchange(host.frame(proto.REG_READ, 3, 0, [0, 1]))
    exchange(host.frame(proto.BLOCK_WRITE, 40, 3, [0] + data[:20]))

    # A sequence gap, then the counters
    host.sequence += 3
    exchange(host.reg_read([hostside.RX_FRAMES, hostside.RX_SEQ_GAPS, hostside.RX_FCS_ERRORS,
                            hostside.RX_DROPPED, hostside.WRITES_GAP, hostside.GRANTS_REFUSED]))

    # Records of the refused grants, as the model sends them
    for time_due, handler, args in sorted(side.system.events, key=lambda event: event[0]):
        handler(time_due, *args)
    for record in side.records:
        words = record.to_words()
        lines.append("record_abs " + " ".join(f"{word:08x}" for word in words))
    return lines
