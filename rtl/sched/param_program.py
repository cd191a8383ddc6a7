#!/usr/bin/env python3
#------------------------------------------------------------------------------
# param_program.py : parameter-engine microprogram and its assembler
#------------------------------------------------------------------------------

import argparse
import pathlib
import sys

ENGINE = pathlib.Path(__file__).resolve().parent / "param_engine.sv"
BEGIN = "  // microprogram begin\n"
END = "  // microprogram end\n"

WIDTH = 21                                   # datapath bits
LONG = WIDTH - 1                             # repeats of a full division
SHORT = 11                                   # repeats of a 12-bit division or product

#------------------------------------------------------------------------------
# Fields, in the order of micro_t from the most significant end
#------------------------------------------------------------------------------

FIELDS = [("op", 4), ("select", 20), ("address", 4), ("imm", 14), ("cond", 5), ("dest", 6),
          ("ctl", 4), ("rep", 5), ("store", 1)]

OPS = ["NOP", "LOAD", "ADD", "SUB", "CMP", "QLOAD", "QLOADH", "DIV", "MUL", "BR"]
TABLE_FIELDS = ["WHOLE", "N", "P", "OFF", "ZC"]
GRANT_FIELDS = ["TBS", "RATE", "LBRM", "GRES", "GACK", "GCSI1", "GCSI2", "HELD", "SLOT",
                "CINITH", "CINITL"]
CONDS = ["ALWAYS", "LT", "GE", "EQ", "NE", "LE", "GT", "BG2", "BG1", "MODE1", "MODE2",
         "AFTER", "QM6", "QM8", "QMLOW", "RV0", "SYMLAST"]
# codes from 32 write the per-grant store, in the field order of sched_pkg
DESTS = ["NONE", "ZCSET", "REASON", "CRCL", "BG2F", "EMAP", "ERES", "EBEATS", "ECSI1", "ECSI2",
         "ESTEP0", "ESTEP1", "ESTEP2", "EREACH0", "EREACH1", "EREACH2", "EACK", "EDATA", "DMRS"]
HOLDS = ["H_TBS", "H_GRANT", "H_SLOT", "H_GACK", "H_GRES", "H_GCSI1", "H_GCSI2", "H_CINITH",
         "H_CINITL", "H_STATUS", "H_BLOCKS", "H_KPRIME", "H_ZC", "H_NCB", "H_K0", "H_ESPLIT",
         "H_ELOW", "H_EHIGH"]
DESTS += ["UNUSED%d" % k for k in range(len(DESTS), 32)] + HOLDS
CTLS = ["NONE", "T_SMALL", "T_RV", "T_LIFT", "T_MAP0", "T_MAPSYM", "SYM_CLR", "SYM_INC",
        "EWRITE", "MARK", "EINIT", "DONE", "CLEAR"]
# Segmentation registers are dead before the symbol walk, which reuses them.
# K' alone is kept, for the code-rate check at the end.
REGISTERS = {"C": 0, "TMP": 1, "TMP2": 2, "B": 3, "REM0": 3, "REM1": 4, "KB": 5,
             "REM2": 5, "LIM": 6, "ACK": 6, "IDX": 7, "UCI": 7, "ZC": 8, "TOT": 8, "N": 9,
             "RES": 9, "K": 10, "MEM": 10, "NCB": 11, "T0": 11, "T1": 12, "T2": 13, "KP": 14}

# one-hot operand select, bit 0 first
OPERANDS = ["RF", "IMM", "Q", "QM"] + ["T_" + f for f in TABLE_FIELDS] + \
           ["G_" + f for f in GRANT_FIELDS]

# small tables after the lifting sizes
SMALL = {"sel%d" % i: i for i in range(8)}
SMALL.update({"crc_large": 16, "crc_small": 17})

SV_NAMES = {"op": "OP_", "cond": "IF_", "dest": "TO_", "ctl": "DO_"}
LISTS = {"op": OPS, "cond": CONDS, "dest": DESTS, "ctl": CTLS}

#------------------------------------------------------------------------------
# Program builder
#------------------------------------------------------------------------------

class Program:
    def __init__(self):
        self.words = []
        self.labels = {}

    def label(self, name):
        assert name not in self.labels, name
        self.labels[name] = len(self.words)

    def __call__(self, op="NOP", src=None, index=None, imm=0, cond="ALWAYS", dest="NONE",
                 ctl="NONE", rep=0, store=None, target=None, tag=None, expect=None, note=""):
        word = {"op": op, "src": src, "index": index, "imm": imm, "cond": cond, "dest": dest,
                "ctl": ctl, "rep": rep, "store": store, "target": target, "tag": tag,
                "expect": expect, "note": note}
        if isinstance(imm, str):
            word["imm"] = SMALL[imm]
        self.words.append(word)


def build():
    p = Program()
    L = p.label

    def divide(dividend, divisor, rep=LONG, high=False, expect=None):
        """Q = dividend / divisor and A = remainder; dividend and divisor are (src, index)."""
        p("LOAD", "IMM", imm=0)
        p("QLOADH" if high else "QLOAD", *dividend)
        p("DIV", *divisor, rep=rep, expect=expect)

    def multiply(multiplier, multiplicand, cond="ALWAYS"):
        """A = multiplier x multiplicand, multiplier below 4,096."""
        p("LOAD", "IMM", imm=0)
        p("QLOADH", *multiplier, cond=cond)
        p("MUL", *multiplicand, rep=SHORT)

    def table(ctl, tag, imm=0, op="NOP", src=None, index=None, cond="ALWAYS", dest="NONE"):
        p(op, src, index, imm=imm, ctl=ctl, tag=tag, cond=cond, dest=dest)

    #--------------------------------------------------------------------------
    # Segmentation
    #--------------------------------------------------------------------------

    # The sel4 request goes out with the first grant-field load, so the
    # stores cover its read latency.
    L("start")
    p("LOAD", "GRANT", "TBS", ctl="CLEAR")
    table("T_SMALL", "sel4", "sel4", op="LOAD", src="GRANT", index="HELD", dest="H_TBS")
    for field, hold in (("SLOT", "H_GRANT"), ("GACK", "H_SLOT"), ("GRES", "H_GACK"),
                        ("GCSI1", "H_GRES"), ("GCSI2", "H_GCSI1"), ("CINITH", "H_GCSI2"),
                        ("CINITL", "H_CINITH")):
        p("LOAD", "GRANT", field, dest=hold, note="grant fields to the store")
    p("LOAD", "GRANT", "TBS", dest="H_CINITL")
    p("CMP", "TABLE", "WHOLE", expect="sel4", note="large-block CRC above sel4")
    table("T_SMALL", "crc", "crc_large", cond="GT", dest="CRCL")
    table("T_SMALL", "crc", "crc_small", cond="LE")
    p()
    p()
    p("ADD", "TABLE", "WHOLE", expect="crc", note="B = A + L")
    p(store="B")

    # base graph 2 below sel0, below sel1 at a rate below sel2, or at a rate below sel3
    table("T_SMALL", "sel0", "sel0", op="LOAD", src="GRANT", index="TBS")
    p()
    p()
    p("CMP", "TABLE", "WHOLE", expect="sel0")
    p(cond="LE", dest="BG2F")
    table("T_SMALL", "sel1", "sel1")
    p()
    p()
    p("CMP", "TABLE", "WHOLE", expect="sel1")
    p("BR", cond="GT", target="rate_low")
    table("T_SMALL", "sel2", "sel2", op="LOAD", src="GRANT", index="RATE")
    p()
    p()
    p("CMP", "TABLE", "WHOLE", expect="sel2")
    p(cond="LE", dest="BG2F")
    L("rate_low")
    table("T_SMALL", "sel3", "sel3", op="LOAD", src="GRANT", index="RATE")
    p()
    p()
    p("CMP", "TABLE", "WHOLE", expect="sel3")
    p(cond="LE", dest="BG2F")

    # C = 1 up to Kcb, otherwise ceil(B / (Kcb - 24))
    p("LOAD", "RF", "B")
    p("CMP", "IMM", imm=3840, cond="BG2")
    p("CMP", "IMM", imm=8448, cond="BG1")
    p("BR", cond="LE", target="one_block")
    p("ADD", "IMM", imm=3815, cond="BG2")
    p("ADD", "IMM", imm=8423, cond="BG1")
    p(store="TMP")
    p("LOAD", "IMM", imm=0)
    p("QLOAD", "RF", "TMP")
    p("DIV", "IMM", imm=3816, rep=LONG, cond="BG2")
    p("DIV", "IMM", imm=8424, rep=LONG, cond="BG1")
    p("LOAD", "Q")
    p("BR", target="blocks_done")
    L("one_block")
    p("LOAD", "IMM", imm=1)
    L("blocks_done")
    p(store="C", dest="H_BLOCKS")

    # K' = B' / C, refused unless exact
    p("CMP", "IMM", imm=1)
    p("LOAD", "IMM", imm=0)
    p("QLOAD", "IMM", imm=0)
    p("QLOADH", "IMM", imm=24, cond="NE")
    p("MUL", "RF", "C", rep=SHORT)
    p("ADD", "RF", "B")
    p(store="TMP")
    divide(("RF", "TMP"), ("RF", "C"))
    p("CMP", "IMM", imm=0)
    p("BR", cond="NE", target="refuse_segmentation")
    p("LOAD", "Q")
    p(store="KP", dest="H_KPRIME")

    # Kb, from the thresholds of base graph 2 in rising order
    p("LOAD", "IMM", imm=22)
    p(store="KB")
    p("BR", cond="BG1", target="kb_done")
    p("LOAD", "IMM", imm=6)
    p(store="KB")
    for name, kb in (("sel7", 8), ("sel6", 9), ("sel5", 10)):
        table("T_SMALL", name, name, op="LOAD", src="RF", index="B")
        p()
        p()
        p("CMP", "TABLE", "WHOLE", expect=name)
        p("LOAD", "IMM", imm=kb, cond="GT")
        p(store="KB", cond="GT")
    L("kb_done")

    # the smallest Zc of at least ceil(K' / Kb)
    p("LOAD", "RF", "KP")
    p("ADD", "RF", "KB")
    p("SUB", "IMM", imm=1)
    p(store="TMP")
    divide(("RF", "TMP"), ("RF", "KB"))
    p("LOAD", "Q")
    p(store="LIM")

    # entries below the limit, found by halving; the sizes ascend
    p("LOAD", "IMM", imm=0)
    p(store="IDX")
    for step in (32, 16, 8, 4, 2, 1):
        p("LOAD", "RF", "IDX")
        p("ADD", "IMM", imm=step - 1)
        if step <= 8:                        # past entry 50 only from here
            p("CMP", "IMM", imm=50)
            p("BR", cond="GT", target="lift_%d" % step)
        table("T_LIFT", "lift")
        p()
        p()
        p("LOAD", "TABLE", "ZC", expect="lift")
        p("CMP", "RF", "LIM")
        p("BR", cond="GE", target="lift_%d" % step)
        p("LOAD", "RF", "IDX")
        p("ADD", "IMM", imm=step)
        p(store="IDX")
        L("lift_%d" % step)
    p("LOAD", "RF", "IDX")
    p("CMP", "IMM", imm=50)
    p("BR", cond="GT", target="refuse_segmentation")
    table("T_LIFT", "size")
    p()
    p()
    p("LOAD", "TABLE", "ZC", dest="ZCSET", expect="size")
    p(store="ZC", dest="H_ZC")

    # N, K and Ncb; a limited buffer must hold the filler range
    for register, graph1, graph2 in (("N", 66, 50), ("K", 22, 10)):
        p("LOAD", "IMM", imm=0)
        p("QLOADH", "IMM", imm=graph1, cond="BG1")
        p("QLOADH", "IMM", imm=graph2, cond="BG2")
        p("MUL", "RF", "ZC", rep=SHORT)
        p(store=register)
    p("LOAD", "GRANT", "LBRM")
    p("CMP", "IMM", imm=0)
    p("BR", cond="EQ", target="ncb_full")
    p("ADD", "GRANT", "LBRM")
    p("ADD", "GRANT", "LBRM")
    p(store="TMP")
    p("LOAD", "RF", "C")
    p("ADD", "RF", "C")
    p(store="TMP2")
    divide(("RF", "TMP"), ("RF", "TMP2"))
    p("LOAD", "Q")
    p("CMP", "RF", "K")
    p("BR", cond="LT", target="refuse_segmentation")
    p("CMP", "RF", "N")
    p("BR", cond="LT", target="ncb_done")
    L("ncb_full")
    p("LOAD", "RF", "N")
    L("ncb_done")
    p(store="NCB", dest="H_NCB")

    #--------------------------------------------------------------------------
    # Start of the redundancy version
    #--------------------------------------------------------------------------

    p("LOAD", "IMM", imm=0)
    p("BR", cond="RV0", target="k0_done")
    table("T_RV", "den", 0)
    p()
    p()
    p("QLOADH", "TABLE", "WHOLE", expect="den")
    p("MUL", "RF", "ZC", rep=SHORT)
    p(store="TMP2")
    table("T_RV", "num", 1)
    p("LOAD", "IMM", imm=0)
    p()
    p("QLOADH", "TABLE", "WHOLE", expect="num")
    p("MUL", "RF", "NCB", rep=SHORT)
    p(store="TMP")
    divide(("RF", "TMP"), ("RF", "TMP2"))
    multiply(("Q", None), ("RF", "ZC"))
    L("k0_done")
    p(dest="H_K0")

    #--------------------------------------------------------------------------
    # UCI sizes in REs
    #--------------------------------------------------------------------------

    p("LOAD", "IMM", imm=0)
    p("QLOAD", "IMM", imm=0)
    p("QLOAD", "GRANT", "GRES", cond="MODE1")
    p("QLOAD", "GRANT", "GACK", cond="MODE2")
    p("DIV", "QM", rep=LONG)
    p("LOAD", "Q")
    p(store="REM0")
    for field, register in (("GCSI1", "REM1"), ("GCSI2", "REM2")):
        divide(("GRANT", field), ("QM", None))
        p("LOAD", "Q")
        p(store=register)
    p("LOAD", "IMM", imm=0)
    p("QLOAD", "IMM", imm=0)
    p("QLOAD", "GRANT", "GACK", cond="MODE1")
    p("DIV", "QM", rep=LONG)
    p("LOAD", "Q")
    p(store="ACK")
    p("LOAD", "RF", "REM1")
    p("ADD", "RF", "REM2")
    p("ADD", "RF", "REM0", cond="MODE2")
    p(store="UCI")

    #--------------------------------------------------------------------------
    # Symbol walk
    #--------------------------------------------------------------------------

    table("T_MAP0", "map0")
    p()
    p()
    p("LOAD", "IMM", imm=0, dest="DMRS", ctl="SYM_CLR", expect="map0")
    p(store="TOT")

    L("symbol_next")
    table("T_MAPSYM", "map")
    p(ctl="EINIT")
    p()
    p("LOAD", "TABLE", "P", dest="EMAP", expect="map")
    p("CMP", "IMM", imm=0)
    p("BR", cond="EQ", target="no_ptrs")
    p("LOAD", "TABLE", "OFF", expect="map")
    p("CMP", "TABLE", "N", expect="map")
    p("BR", cond="GE", target="no_ptrs")
    p("LOAD", "TABLE", "N", expect="map")
    p("SUB", "TABLE", "OFF", expect="map")
    p("SUB", "IMM", imm=1)
    p(store="TMP")
    divide(("RF", "TMP"), ("TABLE", "P"), rep=SHORT, high=True, expect="map")
    p("LOAD", "TABLE", "N", expect="map")
    p("SUB", "Q")
    p("SUB", "IMM", imm=1)
    p("BR", target="res_done")
    L("no_ptrs")
    p("LOAD", "TABLE", "N", expect="map")
    L("res_done")
    p(store="RES", dest="ERES")

    # D = 1 + ceil(max(Qm M, 4 n) / 48), formed as floor((max(c M, 2 n) + 47) / 24)
    # with c = 2, 3 or 4 by Qm. The n term counts the class words, PTRS
    # included, and always wins below Qm 6.
    p("CMP", "IMM", imm=0)
    p("BR", cond="EQ", target="beats_done")
    p("ADD", "RF", "RES")
    p("ADD", "RF", "RES", cond="QM6")
    p("ADD", "RF", "RES", cond="QM8")
    p("ADD", "RF", "RES", cond="QM8")
    p("LOAD", "TABLE", "N", store="TMP", expect="map")
    p("ADD", "TABLE", "N", expect="map")
    p("CMP", "RF", "TMP")
    p("LOAD", "RF", "TMP", cond="LT")
    p("ADD", "IMM", imm=47)
    p(store="TMP")
    p("LOAD", "IMM", imm=0)
    p("QLOAD", "RF", "TMP")
    p("DIV", "IMM", imm=24, rep=LONG)
    p("LOAD", "Q")
    L("beats_done")
    p(dest="EBEATS")

    # passes; pass 1 only after the lowest DMRS symbol
    p("LOAD", "IMM", imm=0)
    p("LOAD", "RF", "RES", cond="AFTER")
    for k in range(3):
        if k == 1:
            p("LOAD", "RF", "RES")
            p("SUB", "RF", "T0")
        elif k == 2:
            p("LOAD", "RF", "RES")
            p("SUB", "RF", "T0", cond="MODE2")
            p("SUB", "RF", "T1")
        rem, taken = "REM%d" % k, "T%d" % k
        p(store="MEM")
        p("CMP", "IMM", imm=0)
        p("BR", cond="EQ", target="pass%d_none" % k)
        p("LOAD", "RF", rem)
        p("CMP", "IMM", imm=0)
        p("BR", cond="EQ", target="pass%d_none" % k)
        p("CMP", "RF", "MEM")
        p("BR", cond="LT", target="pass%d_step" % k)
        p("SUB", "RF", "MEM")
        p(store=rem)
        p("LOAD", "RF", "MEM")
        p(store=taken, dest="EREACH%d" % k)
        p("BR", target="pass%d_done" % k)
        L("pass%d_step" % k)
        divide(("RF", "MEM"), ("RF", rem), rep=SHORT, high=True)
        p("LOAD", "Q", store="TMP")
        p(store="TMP2", dest="ESTEP%d" % k)
        p("LOAD", "RF", "MEM")
        p("SUB", "RF", "TMP")
        p("SUB", "RF", "TMP2")
        p("ADD", "IMM", imm=1)
        p("LOAD", "RF", rem, dest="EREACH%d" % k)
        p(store=taken)
        p("LOAD", "IMM", imm=0)
        p(store=rem)
        p("BR", target="pass%d_done" % k)
        L("pass%d_none" % k)
        p("LOAD", "IMM", imm=0)
        p(store=taken)
        L("pass%d_done" % k)

    # counts of the frame
    p("LOAD", "RF", "T1")
    p("LOAD", "RF", "T2", dest="ECSI1")
    p("LOAD", "RF", "MEM", dest="ECSI2")
    p("SUB", "RF", "T2")
    p("LOAD", "IMM", imm=0, dest="EDATA")
    p("LOAD", "RF", "T0", cond="MODE2")
    p("BR", cond="MODE1", target="ack_reserved")
    p("BR", target="ack_done")
    L("ack_reserved")
    p("LOAD", "RF", "T0")
    p("CMP", "RF", "ACK")
    p("LOAD", "RF", "ACK", cond="GE")
    p(store="TMP")
    p("LOAD", "RF", "ACK")
    p("SUB", "RF", "TMP")
    p(store="ACK")
    p("LOAD", "RF", "TMP")
    L("ack_done")
    p(dest="EACK")

    p("LOAD", "RF", "TOT")
    p("ADD", "RF", "RES")
    p(store="TOT")
    p("LOAD", "RF", "RES")
    p("CMP", "IMM", imm=0)
    p(cond="NE", ctl="MARK")
    p(ctl="EWRITE")
    p("BR", cond="SYMLAST", target="walk_done")
    p("BR", target="symbol_next", ctl="SYM_INC")
    L("walk_done")

    #--------------------------------------------------------------------------
    # Rate matching
    #--------------------------------------------------------------------------

    p("LOAD", "RF", "REM0")
    p("ADD", "RF", "REM1")
    p("ADD", "RF", "REM2")
    p("CMP", "IMM", imm=0)
    p("BR", cond="NE", target="refuse_map")
    p("LOAD", "RF", "TOT")
    p("CMP", "RF", "UCI")
    p("BR", cond="LT", target="refuse_segmentation")
    p("SUB", "RF", "UCI")
    p("CMP", "RF", "C")
    p("BR", cond="LT", target="refuse_segmentation")
    p(store="TMP")
    divide(("RF", "TMP"), ("RF", "C"))
    p("LOAD", "Q", store="TMP")
    p(store="TMP2")
    p("LOAD", "RF", "C")
    p("SUB", "RF", "TMP")
    p("LOAD", "IMM", imm=0, dest="H_ESPLIT")
    p("QLOADH", "QM")
    p("MUL", "RF", "TMP2", rep=SHORT)
    p("CMP", "RF", "KP", note="code rate above one")
    p("BR", cond="LT", target="refuse_segmentation")
    p("LOAD", "RF", "TMP", dest="H_ELOW")
    p("CMP", "IMM", imm=0)
    p("LOAD", "RF", "TMP2")
    p("ADD", "IMM", imm=1, cond="NE")
    p(store="TMP2")
    multiply(("QM", None), ("RF", "TMP2"))
    p(dest="H_EHIGH")
    p(dest="H_STATUS", ctl="DONE")

    L("refuse_segmentation")
    p("LOAD", "IMM", imm=1)
    p(dest="REASON")
    p(dest="H_STATUS", ctl="DONE")
    L("refuse_map")
    p("LOAD", "IMM", imm=2)
    p(dest="REASON")
    p(dest="H_STATUS", ctl="DONE")
    return p

#------------------------------------------------------------------------------
# Checks and encoding
#------------------------------------------------------------------------------

FLAG_CONDS = {"LT", "GE", "EQ", "NE", "LE", "GT"}
LATENCY = 4                                  # table request to operand, in cycles
SQUASH = 3                                   # instructions discarded behind a taken branch


def hazard(before, after):
    """The instruction after reads state that the one before writes in the same cycle,
    because its predicate and operand are taken a cycle ahead of its execution. A
    branch decides on the flags as it executes."""
    early = after["op"] != "BR"
    if early and after["cond"] in FLAG_CONDS and before["op"] in ("SUB", "CMP"):
        return True
    if after["cond"] in ("BG2", "BG1") and (before["dest"] == "BG2F" or before["ctl"] == "CLEAR"):
        return True
    if after["cond"] in ("AFTER", "SYMLAST") and \
            (before["ctl"] in ("SYM_CLR", "SYM_INC") or before["dest"] == "DMRS"):
        return True
    if after["src"] == "RF" and before["store"] and \
            REGISTERS[before["store"]] == REGISTERS[after["index"]]:
        return True
    if after["src"] == "Q" and before["op"] in ("QLOAD", "QLOADH", "DIV", "MUL"):
        return True
    return False


def blank():
    return {"op": "NOP", "src": None, "index": None, "imm": 0, "cond": "ALWAYS", "dest": "NONE",
            "ctl": "NONE", "rep": 0, "store": None, "target": None, "tag": None, "expect": None,
            "note": ""}


def assemble(p):
    """Insert the empty instructions that hazards and table reads need."""
    out = Program()
    starts = {}
    for k, v in p.labels.items():
        starts.setdefault(v, []).append(k)
    incoming = {}
    state = None
    previous = None
    for a, w in enumerate(p.words):
        if a in starts:
            sources = incoming.get(a, []) + ([state] if state is not None else [])
            tags = {s[0] for s in sources}
            state = (tags.pop(), min(s[1] for s in sources)) if len(tags) == 1 else ("?", 0)
            for name in starts[a]:
                out.label(name)
        waits = 1 if previous is not None and hazard(previous, w) else 0
        if w["expect"] and state is not None and state[0] == w["expect"]:
            waits = max(waits, LATENCY - state[1])
        for _ in range(waits):
            out.words.append(blank())
            if state is not None:
                state = (state[0], state[1] + 1)
        out.words.append(w)
        cycles = 1 + (w["rep"] if w["cond"] == "ALWAYS" else 0)
        if w["tag"]:
            state = (w["tag"], cycles)
        elif state is not None:
            state = (state[0], state[1] + cycles)
        previous = w
        if w["op"] == "BR":
            incoming.setdefault(p.labels[w["target"]], []).append(
                (state[0], state[1] + SQUASH) if state else ("?", 0))
            if w["cond"] == "ALWAYS":
                state = None
                previous = None
    return out


def check(p):
    """Operand fields, branch targets, hazards and the table read latency."""
    errors = []
    words = p.words
    for a, w in enumerate(words):
        if w["store"] and w["src"] == "RF" and REGISTERS[w["index"]] != REGISTERS[w["store"]]:
            errors.append(f"{a}: store and source need different registers")
        if w["src"] == "TABLE" and not w["expect"]:
            errors.append(f"{a}: table source without an expected request")
        if w["op"] == "BR" and w["target"] not in p.labels:
            errors.append(f"{a}: no label {w['target']}")
        if w["op"] == "BR" and w["rep"]:
            errors.append(f"{a}: repeated branch")
        if a and hazard(words[a - 1], w):
            errors.append(f"{a}: reads what the instruction before it writes")
        if w["imm"] >= 1 << 14:
            errors.append(f"{a}: immediate too wide")
        if w["tag"] and w["cond"] != "ALWAYS":
            pair = [v for v in words[max(a - 1, 0):a + 2] if v is not w and v["tag"] == w["tag"]]
            if not pair:
                errors.append(f"{a}: conditional table request without its alternative")

    # Walk forward with the tag of the last request and the cycles since it,
    # merged at labels; a taken branch adds the discarded instructions.
    starts = {v: k for k, v in p.labels.items()}
    incoming = {}
    state = None
    for a, w in enumerate(words):
        if a in starts:
            sources = incoming.get(a, []) + ([state] if state is not None else [])
            tags = {s[0] for s in sources}
            state = (tags.pop(), min(s[1] for s in sources)) if len(tags) == 1 else ("?", 0)
        if w["expect"] and (state is None or state[0] != w["expect"] or state[1] < LATENCY):
            errors.append(f"{a}: table data {w['expect']} not ready ({state})")
        cycles = 1 + (w["rep"] if w["cond"] == "ALWAYS" else 0)
        if w["tag"]:
            state = (w["tag"], cycles)
        elif state is not None:
            state = (state[0], state[1] + cycles)
        if w["op"] == "BR":
            incoming.setdefault(p.labels[w["target"]], []).append(
                (state[0], state[1] + SQUASH) if state else ("?", 0))
            if w["cond"] == "ALWAYS":
                state = None
    return errors


def operand_name(w):
    if w["src"] in ("TABLE", "GRANT"):
        return w["src"][0] + "_" + w["index"]
    return w["src"]


def encode(p, w):
    values = {
        "op": OPS.index(w["op"]),
        "select": 1 << OPERANDS.index(operand_name(w)) if w["src"] else 0,
        "imm": p.labels[w["target"]] if w["target"] else w["imm"],
        "cond": CONDS.index(w["cond"]),
        "dest": DESTS.index(w["dest"]),
        "ctl": CTLS.index(w["ctl"]),
        "rep": w["rep"],
        "store": int(w["store"] is not None),
    }
    register = w["store"] or (w["index"] if w["src"] == "RF" else None)
    values["address"] = REGISTERS[register] if register else 0
    return values


def listing(p):
    lines = []
    names = {v: k for k, v in p.labels.items()}
    for a, w in enumerate(p.words):
        v = encode(p, w)
        fields = [f"OP_{w['op']}"]
        fields.append(f"X_{operand_name(w)}" if w["src"] else "X_NONE")
        fields.append(f"4'd{v['address']}")
        fields.append(f"14'd{v['imm']}")
        fields += [f"IF_{w['cond']}", f"TO_{w['dest']}", f"DO_{w['ctl']}", f"5'd{w['rep']}",
                   f"1'b{v['store']}"]
        comment = []
        if a in names:
            comment.append(names[a])
        for key in ("store", "target", "expect", "tag"):
            if w[key]:
                comment.append(f"{key} {w[key]}")
        if w["index"] and not w["store"]:
            comment.append(str(w["index"]))
        if w["note"]:
            comment.append(w["note"])
        text = f"      9'd{a:<3}: return '{{{', '.join(fields)}}};"
        if comment:
            text = f"{text:<104} // {', '.join(comment)}"
        lines.append(text.rstrip() + "\n")
    return lines


def constants():
    lines = []
    for value, name in enumerate(["NONE"] + OPERANDS):
        code = 0 if name == "NONE" else 1 << (value - 1)
        lines.append(f"  localparam logic [19:0] {'X_' + name:<11} = 20'h{code:05x};\n")
    lines.append("\n")
    for field, prefix in SV_NAMES.items():
        width = dict(FIELDS)[field]
        for value, name in enumerate(LISTS[field]):
            if name.startswith("UNUSED"):
                continue
            lines.append(f"  localparam logic [{width - 1}:0] {prefix + name:<11} = {width}'d{value};\n")
        lines.append("\n")
    return lines


def render(p):
    body = ["  // The table below is written by param_program.py from its listing.\n\n"]
    body += constants()
    body.append("  function automatic micro_t program_word(input logic [8:0] address);\n")
    body.append("    case (address)\n")
    body += listing(p)
    body.append("      default: return '0;\n")
    body.append("    endcase\n")
    body.append("  endfunction\n")
    return body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="fail if the engine's table is stale")
    args = parser.parse_args()

    p = assemble(build())
    errors = check(p)
    if errors:
        sys.exit("\n".join(errors))
    if len(p.words) > 512:
        sys.exit(f"{len(p.words)} words do not fit the 512-word ROM")

    text = ENGINE.read_text()
    if BEGIN not in text or END not in text:
        sys.exit(f"{ENGINE.name} has no microprogram markers")
    head, rest = text.split(BEGIN)
    _, tail = rest.split(END)
    new = head + BEGIN + "".join(render(p)) + END + tail
    if args.check:
        if new != text:
            sys.exit(f"{ENGINE.name}: microprogram table is stale, run {pathlib.Path(__file__).name}")
        print(f"microprogram: {len(p.words)} words, table up to date")
        return
    ENGINE.write_text(new)
    print(f"microprogram: {len(p.words)} words written")


if __name__ == "__main__":
    main()
