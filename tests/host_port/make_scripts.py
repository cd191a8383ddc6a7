#------------------------------------------------------------------------------
# make_scripts.py : command scripts of the host port testbench
#------------------------------------------------------------------------------

import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import tables as model_tables  # noqa: E402
from tests.host_port import protocol_vectors  # noqa: E402

OP_REG_WRITE, OP_REG_READ, OP_BLOCK_WRITE, OP_GRANT = 0x01, 0x02, 0x10, 0x20
OP_TABLE_WRITE, OP_TABLE_LOAD, OP_MEM_READ = 0x30, 0x31, 0x40
RESULTS = {"OK": 0, "OWNED": 1, "GAP": 2, "FIELD": 3, "LATE": 4, "FULL": 5, "BUSY": 6, "TABLE": 7,
           "LENGTH": 8, "OPCODE": 9}
STATUS_FLAGS = {"sent": 0x1, "refused": 0x2, "expired": 0x4, "aborted": 0x8}
CHUNK_WORDS = 32
BUFFER_WORDS = 16384
BLOCK_BITS = 2048

#------------------------------------------------------------------------------
# Script lines
#------------------------------------------------------------------------------

def send(opcode, count, argument, payload, lose=False):
    words = " ".join(f"{word:08x}" for word in payload)
    return f"{'lose' if lose else 'send'} {opcode:02x} {count} {argument} {len(payload)} {words}".rstrip()


def reply(code, count, payload=()):
    words = " ".join(f"{word:08x}" for word in payload)
    return f"reply {code} {count} {len(payload)} {words}".rstrip()


def setup(seed):
    lines = ["section setup", "wait_port"]
    tables = model_tables.generate_tables(seed)
    for table_id, count in model_tables.TABLE_WORDS.items():
        words = tables.words[table_id]
        for offset in range(0, count, 366):
            part = words[offset:offset + 366]
            lines.append(send(OP_TABLE_WRITE, len(part), table_id, [offset] + part))
            lines.append(reply(0, 0))
    lines += ["ref_back", "wait_running 400000", "base"]
    return lines

#------------------------------------------------------------------------------
# Model-checking cases, system events
#------------------------------------------------------------------------------

def fields(tokens):
    return dict(token.split("=", 1) for token in tokens)


def murphi_case(path):
    lines = [f"section {path.stem}"]
    last_write = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        text = raw.split("#", 1)[0].strip()
        if not text:
            continue
        keyword, *rest = text.split()
        f = fields(rest)
        if keyword in ("write", "lose"):
            offset_word = int(f["restart"]) << 31 | int(f["tag"]) << 16 | int(f["offset"])
            payload = [offset_word] + [int(f["data"])] * CHUNK_WORDS
            lines.append(send(OP_BLOCK_WRITE, CHUNK_WORDS, int(f["buffer"]), payload, lose=keyword == "lose"))
            last_write = keyword
        elif keyword == "reply":
            code = RESULTS[f["code"]]
            if "length" in f:
                lines.append(reply(code, 1, [int(f["length"])]))
            else:
                lines.append(reply(code, 1, [code]))
        elif keyword == "grant":
            lines.append(f"grant {f['handset']} {f['slot']} {f['buffer']} {BLOCK_BITS}")
        elif keyword == "boundary":
            lines.append(f"boundary {f['slot']}")
        elif keyword in ("hold_writes", "issue_write", "release_writes", "hold_records", "release_records",
                         "reset", "resume"):
            lines.append(keyword)
        elif keyword == "record":
            lines.append(f"record {f['handset']} {f['slot']} {STATUS_FLAGS[f['status']]:x} {f.get('reason', 0)}")
        elif keyword == "frames":
            lines.append(f"frames {f['handset']} {f['slot']} {int(f['data']):x}")
        else:
            raise SystemExit(f"{path}:{number}: event {keyword} is not a system event")
    lines.append("no_record 20000")
    return lines


#------------------------------------------------------------------------------
# Directed cases
#------------------------------------------------------------------------------

def block(buffer, offset, data, words=CHUNK_WORDS, restart=False, tag=0):
    return send(OP_BLOCK_WRITE, words, buffer, [int(restart) << 31 | tag << 16 | offset] + [data] * words)


def full_block(buffer, data, tag=0):
    return [block(buffer, 0, data, 64, restart=True, tag=tag), reply(0, 1, [64])]


def ownership_case():
    lines = ["section ownership"]
    # two grants on one buffer, passed one slot apart
    lines += full_block(5, 0x55)
    lines += [f"grant 0 2 5 {BLOCK_BITS}", reply(0, 1, [0]), f"grant 1 3 5 {BLOCK_BITS}", reply(0, 1, [0])]
    lines += ["boundary 1", block(5, 0, 0x66, restart=True, tag=1), reply(1, 1, [64]),
              block(5, 64, 0x66), reply(1, 1, [64])]
    lines += ["boundary 2", "frames 0 2 55"]
    lines += ["boundary 3", "record_lost 0 2 1 0", block(5, 0, 0x66, restart=True, tag=1), reply(1, 1, [64])]
    lines += ["boundary 4", "frames 1 3 55", "record_lost 1 3 1 0"]
    # the buffer is the host's again: restart, a gap, then the rest
    lines += [block(5, 0, 0x77, restart=True, tag=2), reply(0, 1, [32]),
              block(5, 40, 0x77, tag=2), reply(2, 1, [32]),
              block(5, 32, 0x77, tag=3), reply(2, 1, [0]),
              block(5, 32, 0x77, tag=2), reply(0, 1, [64])]
    lines += ["register 14 3 ffffffff", "register 15 2 ffffffff"]
    return lines


def expiry_case():
    lines = ["section expiry"]
    lines += [block(6, 0, 0x11, restart=True), reply(0, 1, [32])]
    lines += [f"grant 2 2 6 {BLOCK_BITS}", reply(0, 1, [0])]
    lines += [f"grant 3 3 6 {BLOCK_BITS}", reply(0, 1, [0])]
    lines += ["boundary 1", "record 2 2 4 0", block(6, 32, 0x11), reply(0, 1, [64])]
    lines += ["boundary 2", "boundary 4", "frames 3 3 11", "record 3 3 1 0"]
    lines += ["register 17 1 ffffffff"]
    return lines


def refusal_case():
    lines = ["section refusals"]
    lines += full_block(7, 0x22)
    lines += [f"grant 4 1 7 {BLOCK_BITS}", reply(4, 1, [4]), "record 4 1 2 7"]
    lines += [f"grant 4 0 7 {BLOCK_BITS}", reply(4, 1, [4]), "record 4 0 2 7"]
    lines += [f"grant 4 40000 7 {BLOCK_BITS}", reply(4, 1, [4]), "record 4 40000 2 7"]
    for slot in range(100, 116):
        lines += [f"grant 5 {slot} 7 {BLOCK_BITS}", reply(0, 1, [0])]
    lines += [f"grant 5 200 7 {BLOCK_BITS}", reply(5, 1, [5]), "record 5 200 2 8"]
    lines += [f"grant 5 100 7 {BLOCK_BITS}", reply(3, 1, [3]), "record 5 100 2 6"]
    lines += ["register 16 5 ffffffff"]
    return lines


def resume_case():
    lines = ["section resume"]
    lines += full_block(8, 0x33)
    lines += [f"grant 0 2 8 {BLOCK_BITS}", reply(0, 1, [0]),
              f"grant 1 3 8 {BLOCK_BITS}", reply(0, 1, [0]),
              f"grant 2 9 8 {BLOCK_BITS}", reply(0, 1, [0])]
    lines += ["boundary 1", "wait 2000", "ref_loss", f"wait {2 * 20000 + 5000}", "register 4 1 1",
              "register 3 0 4", "ref_back"]
    lines += ["record 0 2 8 0", "record 1 3 4 0", "wait_running 400000"]
    lines += ["register 6 2 f", "register 5 0 0", "boundary 9", "frames 2 9 33", "record 2 9 1 0",
              "write_register 4 1", "register 4 0 1"]
    return lines


def table_case(seed):
    lines = ["section tables"]
    tables = model_tables.generate_tables(seed)
    lines += [send(OP_TABLE_LOAD, 0, 0, []), reply(0, 1, [0]), "register 7 0 1ff", "register 3 200 200"]
    # a bad symbol length: table 9 fails, the previous copies stay
    bad = list(tables.words[9])
    bad[3] += 1
    lines += [send(OP_TABLE_WRITE, 14, 9, [0] + bad), reply(0, 0), "register 3 200 200",
              send(OP_TABLE_LOAD, 0, 0, []), reply(7, 1, [9]), "register 7 109 1ff", "register 4 4 4",
              "register 3 200 200", "loading 0", "write_register 4 4"]
    # writes and loads while a load runs
    lines += [send(OP_TABLE_WRITE, 14, 9, [0] + tables.words[9]), reply(0, 0),
              send(OP_TABLE_LOAD, 0, 0, []),
              send(OP_TABLE_WRITE, 1, 9, [0, tables.words[9][0]]), reply(6, 0),
              send(OP_TABLE_LOAD, 0, 0, []), reply(6, 0)]
    return lines


def burst_case():
    # Short and long block writes at the shortest gap, then frames of the
    # largest and of the smallest size back to back
    lines = ["section burst"]
    sizes = [8, 138] * 4 + [8, 366] * 3 + [366] * 6 + [2] * 12
    first = 40
    for index, words in enumerate(sizes):
        lines.append(block(first + index, 0, 0x100 + index, words, restart=True, tag=1))
    for index, words in enumerate(sizes):
        lines.append(f"reply_for {len(sizes) - 1 - index} 10 0 1 1 {words:08x}")
    last = max(index for index, words in enumerate(sizes) if words == 366)
    lines += ["register 4 0 8",
              send(OP_MEM_READ, 1, 16, [(first + last) * BUFFER_WORDS + 350]), reply(0, 16, [0x100 + last] * 16)]
    return lines


def grid_case(seed):
    lines = ["section grid"]
    tables = model_tables.generate_tables(seed)
    # a reload that ends in the host slot after the one it starts in
    lines += ["reset", "wait_grid 15000", "resume", "wait_running 400000", "register 3 204 204", "loading 0"]
    # a failed reload: the datapath starts on the grid all the same and holds
    # its tables loading until a good load
    bad = list(tables.words[9])
    bad[3] += 1
    lines += [send(OP_TABLE_WRITE, 14, 9, [0] + bad), reply(0, 0), "register 3 204 204",
              "reset", "resume", "wait_running 400000", "register 3 4 204", "loading 1", "register 7 109 1ff",
              send(OP_TABLE_WRITE, 14, 9, [0] + tables.words[9]), reply(0, 0), "register 3 4 204",
              send(OP_TABLE_LOAD, 0, 0, []), reply(0, 1, [0]), "wait 20", "loading 0", "register 3 204 204",
              "run_starts 3"]
    return lines


def mutations(tables):
    words = tables.words
    found = []

    def entry(pos_id, row, column):
        return words[pos_id].index(row << 8 | column)

    for pos_id, shift_id, p, entries, columns in ((1, 2, 22, 316, 68), (3, 4, 10, 197, 52)):
        pos = words[pos_id]
        core = [index for index, word in enumerate(pos) if word & 0xFF == p and word >> 8 < 4]
        found += [
            (pos_id, 5, pos[4]),                                     # not strictly ascending
            (pos_id, len(pos) - 1, pos[-1] & 0xFF00 | columns),      # column beyond the graph
            (pos_id, entry(pos_id, 0, p + 1), 0 << 8 | p + 4),       # core row in an extension column
            (pos_id, core[1], pos[core[1]] & 0xFF00 | p - 1 if pos[core[1]] - 1 not in pos else pos[core[1]]),
            (pos_id, entry(pos_id, 4, p + 4), 4 << 8 | p + 5),       # extension row, wrong column
            (pos_id, entries // 2, pos[entries // 2 - 1]),           # repeated among the extension rows
            (shift_id, 7, 384),                                      # V above 383
            (shift_id, entries + entry(pos_id, 0, p + 1), 5),        # V of a parity column not zero
        ]
        values = [words[shift_id][index] for index in core]
        distinct = [(values[0] + 1) % 384, (values[0] + 2) % 384, (values[0] + 3) % 384]
        found += [(shift_id, core[k], distinct[k]) for k in range(3)]
    found += [
        (5, 0, 1), (5, 3, words[5][2]), (5, 50, words[5][50] & ~0x1FF | 385),
        (5, 35, 100 | 6 << 16), (5, 27, 52 | 0 << 16), (5, 50, 384 | 0 << 16),  # not a size of the set
        (6, 0, words[6][0] & ~(0x1F << 24) | 20 << 24), (6, 1, words[6][1] & ~1), (6, 2, words[6][2] & ~(0x1F << 24) | 16 << 24),
        (7, 0, words[7][1] + 8), (7, 2, 1024), (7, 3, 4000), (7, 6, words[7][5]), (7, 7, words[7][6] + 1),
        (8, 0, 65), (8, 2, words[8][1]), (8, 3, 66), (8, 4, 51), (8, 7, 50),
        (9, 0, 4095), (9, 5, 4609), (9, 1, words[9][1] + 1),
        (10, 0, 0), (10, 16 * 5 + 15, 1), (10, 16 * 7 + 3, 3277),
        (10, 16 * 3, 1 << 13), (10, 16 * 9 + 2, 12 << 12 | 12 << 18 | 5),
    ]
    dmrs = words[10][0] & 0x3FFF
    first = (dmrs & -dmrs).bit_length() - 1
    found.append((10, 1 + first, words[10][1 + first] | 7))
    return found


def loader_case(seed):
    lines = ["section loader"]
    tables = model_tables.generate_tables(seed)
    for table_id, index, word in mutations(tables):
        original = tables.words[table_id][index]
        changed = {key: list(value) for key, value in tables.words.items()}
        changed[table_id][index] = word & 0xFFFFFFFF
        try:
            model_tables.check_tables(model_tables.Tables.from_words(changed))
            failed = 0
        except model_tables.TableError as error:
            failed = error.table_id
        lines += [send(OP_TABLE_WRITE, 1, table_id, [index, word & 0xFFFFFFFF]), reply(0, 0),
                  send(OP_TABLE_LOAD, 0, 0, []), reply(7 if failed else 0, 1, [failed]),
                  f"register 7 {0x100 | failed if failed else 0:x} 1ff",
                  send(OP_TABLE_WRITE, 1, table_id, [index, original]), reply(0, 0)]
    lines += [send(OP_TABLE_LOAD, 0, 0, []), reply(0, 1, [0]), "register 7 0 1ff", "register 3 200 200"]
    return lines


def status_case():
    lines = ["section status"]
    # one refused grant: its record waits the hold time alone
    lines += [f"grant 7 0 9 {BLOCK_BITS}", reply(4, 1, [4]), "status_frame 1 4900 5300", "record 7 0 2 7"]
    # twenty refused grants: sixteen leave at once, four after the hold
    payload = []
    for k in range(20):
        words = [(k & 7) << 13 | 0x4 << 2, 9 << 24 | 2048, 512 << 22, 0, 0, 0, 0, 1]
        payload += words
    # the first sixteen leave before the reply to the frame, which comes after
    # the last grant
    lines += [send(OP_GRANT, 20, 0, payload), reply(3, 20, [3] * 20), "status_frame 16 -3000 100",
              "status_frame 4 4500 5200", "drop_records 20", "no_record 8000"]
    return lines


def receive_stop_case():
    # A frame cut by a receive clock stop is lost, and the frames after the
    # receive reset are served, whether they come soon or late.
    lines = ["section receive_stop", "wait_port"]
    for delay in (500, 5000, 50000):
        lines += ["cut 300 3000", f"wait {delay}"]
        for _ in range(3):
            lines += [f"register {REG_ID:x} {ID_VALUE:x} ffffffff", "wait 10000"]
    lines += ["stop 3000", f"register {REG_ID:x} {ID_VALUE:x} ffffffff"]
    lines += [send(OP_REG_READ, 4, 0, [RX_FCS_ERRORS, RX_DROPPED, REG_FAULT, REG_ID]),
              reply(0, 4, [RX_FCS_ERRORS, 0, RX_DROPPED, 0, REG_FAULT, 0, REG_ID, ID_VALUE])]
    return lines


def counter_reset_case():
    # Frames of every kind, one with a bad FCS, then CONTROL.reset: every
    # counter starts again from zero, as the other registers do.
    lines = ["section counter_reset", "wait_port", f"write_register {REG_READ_BUDGET:x} 3039"]
    for _ in range(3):
        lines.append(f"register {REG_ID:x} {ID_VALUE:x} ffffffff")
    host = protocol_vectors.proto.Host(mac=HOST_MAC_BYTES)
    lines += [protocol_vectors.frame_line(host.reg_read([REG_ID]), flags=1), "no_reply 2000",
              send(OP_REG_READ, 3, 0, [RX_FRAMES, RX_FCS_ERRORS, TX_FRAMES]),
              reply(0, 3, [RX_FRAMES, 6, RX_FCS_ERRORS, 1, TX_FRAMES, 5])]
    # After the reset the first answered read and this one are the only
    # frames in, and the reply to the first the only frame out.
    lines += ["system_reset", "wait_port",
              send(OP_REG_READ, 6, 0, [RX_FRAMES, RX_FCS_ERRORS, TX_FRAMES, RX_SEQ_GAPS, REG_READ_BUDGET, REG_FAULT]),
              reply(0, 6, [RX_FRAMES, 2, RX_FCS_ERRORS, 0, TX_FRAMES, 1, RX_SEQ_GAPS, 0, REG_READ_BUDGET, 20937,
                           REG_FAULT, 0])]
    return lines


def address_case():
    # The reply to a write of a new address leaves from the address that the
    # request was sent to, both ways.
    new = 0x02AB_CDEF_0123
    default = 0x0200_0055_4C53
    lines = ["section address", "wait_port",
             send(OP_REG_WRITE, 2, 0, [REG_MAC_LO, new & 0xFFFFFFFF, REG_MAC_HI, new >> 32]), reply(0, 0),
             f"device {new:012x}",
             send(OP_REG_READ, 2, 0, [REG_MAC_LO, REG_MAC_HI]),
             reply(0, 2, [REG_MAC_LO, new & 0xFFFFFFFF, REG_MAC_HI, new >> 32]),
             send(OP_REG_WRITE, 2, 0, [REG_MAC_LO, default & 0xFFFFFFFF, REG_MAC_HI, default >> 32]), reply(0, 0),
             f"device {default:012x}",
             send(OP_REG_READ, 2, 0, [REG_MAC_LO, REG_MAC_HI]),
             reply(0, 2, [REG_MAC_LO, default & 0xFFFFFFFF, REG_MAC_HI, default >> 32])]
    return lines


def power_up_case():
    # Frames before the SDRAM is set up are ignored whole. Block writes of the
    # largest size right after the port answers, at 900 Mb/s and then at line
    # rate, are all stored.
    host = protocol_vectors.proto.Host(mac=HOST_MAC_BYTES)
    other = protocol_vectors.proto.build(bytes.fromhex("020000554c54"), HOST_MAC_BYTES,
                                         protocol_vectors.proto.Message(OP_REG_READ, 0, 1, 0, [REG_ID]))
    lines = ["section power_up", send(OP_REG_READ, 1, 0, [REG_ID]),
             protocol_vectors.frame_line(host.reg_read([REG_ID]), flags=1),
             protocol_vectors.frame_line(other), "no_reply 2000", "wait_port"]
    writes = 14
    for rate, buffer, gap in (("900", 20, 168), ("line", 21, 0)):
        for index in range(writes):
            lines.append(block(buffer, index * 366, 0x200 + index, 366, restart=index == 0, tag=1))
            if gap:
                lines.append(f"idle {gap}")
        for index in range(writes):
            lines.append(f"reply_for {writes - 1 - index} 10 0 1 1 {366 * (index + 1):08x}")
    for buffer in (20, 21):
        for index in (0, writes - 1):
            lines += [send(OP_MEM_READ, 1, 16, [buffer * BUFFER_WORDS + index * 366 + 350]),
                      reply(0, 16, [0x200 + index] * 16)]
    lines += [send(OP_REG_READ, 4, 0, [RX_FRAMES, RX_FCS_ERRORS, RX_DROPPED, REG_FAULT]),
              reply(0, 4, [RX_FRAMES, 2 * writes + 6, RX_FCS_ERRORS, 0, RX_DROPPED, 0, REG_FAULT, 0])]
    return lines


def bad_cases():
    # Each case holds one wrong expectation, which the testbench must report.
    good = full_block(9, 0x44) + [f"grant 6 2 9 {BLOCK_BITS}", reply(0, 1, [0]), "boundary 3", "frames 6 2 44",
                                   "record 6 2 1 0"]
    cases = {
        "bad_reply_code":    [block(9, 0, 0x44, restart=True), reply(2, 1, [32])],
        "bad_reply_payload": [block(9, 0, 0x44, restart=True), reply(0, 1, [33])],
        "bad_record":        good[:-1] + ["record 6 2 8 0"],
        "bad_frames":        good[:-2] + ["frames 6 2 45", "record 6 2 1 0"],
        "bad_register":      ["register 0 0 ffffffff"],
        "bad_missing_reply": [block(9, 0, 0x44, restart=True).replace("send", "lose", 1), reply(0, 1, [32])],
        "bad_extra_reply":   [block(9, 0, 0x44, restart=True)],
        "bad_model_reply":   [],
    }
    host = protocol_vectors.proto.Host(mac=protocol_vectors.HOST_MAC)
    frame = host.reg_read([0])
    answer = bytearray(protocol_vectors.proto.build(HOST_MAC_BYTES, protocol_vectors.proto.DEVICE_MAC,
                       protocol_vectors.proto.reply(protocol_vectors.proto.Message.from_bytes(frame[14:-4]), 0,
                                                    [0, 0x554C5343], count=1)))
    answer[-5] ^= 1
    cases["bad_model_reply"] = [protocol_vectors.frame_line(frame),
                                protocol_vectors.reply_line(bytes(answer))]
    return cases


HOST_MAC_BYTES = bytes.fromhex("020000000001")

REG_ID, REG_FAULT, REG_READ_BUDGET, REG_MAC_LO, REG_MAC_HI = 0x0000, 0x0004, 0x0008, 0x0009, 0x000A
RX_FRAMES, RX_FCS_ERRORS, RX_SEQ_GAPS, RX_DROPPED, TX_FRAMES = 0x0010, 0x0011, 0x0012, 0x0013, 0x0019
ID_VALUE = 0x554C5343

SYSTEM_CASES = ("duplicate_handset_slot", "gap_after_queued_write", "lost_restart", "old_epoch_record",
                "pass_waits_for_queued_write", "refused_restart", "restart_behind_queued_writes",
                "resume_aborts_passed_grant")

#------------------------------------------------------------------------------
# Main
#------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    prefix = setup(args.seed)
    scripts = {}
    scripts["protocol"] = prefix + protocol_vectors.protocol_lines(args.seed + 100, args.seed)
    scripts["ownership"] = prefix + ownership_case()
    scripts["expiry"] = prefix + expiry_case()
    scripts["refusals"] = prefix + refusal_case()
    scripts["resume"] = prefix + resume_case()
    scripts["tables"] = prefix + table_case(args.seed)
    scripts["loader"] = prefix + loader_case(args.seed)
    scripts["status"] = prefix + status_case()
    scripts["burst"] = prefix + burst_case()
    scripts["grid"] = prefix + grid_case(args.seed)
    scripts["receive_stop"] = receive_stop_case()
    scripts["counter_reset"] = counter_reset_case()
    scripts["address"] = address_case()
    scripts["power_up"] = power_up_case()
    for name, lines in bad_cases().items():
        scripts[name] = prefix + [f"section {name}"] + lines
    for name in SYSTEM_CASES:
        scripts[f"murphi_{name}"] = prefix + murphi_case(ROOT / "tests" / "cases" / "murphi" / f"{name}.txt")

    for name, lines in scripts.items():
        (args.out / f"{name}.txt").write_text("\n".join(lines) + "\n")
    print(" ".join(scripts))


if __name__ == "__main__":
    main()
