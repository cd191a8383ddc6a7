#------------------------------------------------------------------------------
# tables.py : host-loaded tables, loader checks and generator
#------------------------------------------------------------------------------

import random
from dataclasses import dataclass

#------------------------------------------------------------------------------
# Identifiers and shapes
#------------------------------------------------------------------------------

BG1_POS     = 1
BG1_SHIFT   = 2
BG2_POS     = 3
BG2_SHIFT   = 4
LIFTING     = 5
CRC         = 6
BG_SELECT   = 7
RV_START    = 8
SYMBOL_TIME = 9
MAPS        = 10

TABLE_WORDS = {
    BG1_POS:     316,
    BG1_SHIFT:   2528,
    BG2_POS:     197,
    BG2_SHIFT:   1576,
    LIFTING:     51,
    CRC:         3,
    BG_SELECT:   8,
    RV_START:    8,
    SYMBOL_TIME: 14,
    MAPS:        1024,
}

SETS             = 8
MAX_SHIFT        = 383
MAX_ZC           = 384
SYMBOLS          = 14
MAX_RE           = 3276
SLOT_CYCLES      = 60000
MIN_SYMBOL       = 4096
MAX_SYMBOL       = 4608
MAP_COUNT        = 64
MAP_WORDS        = 16
CB_CRC_LENGTH    = 24
RV_DENOMINATOR   = {False: 66, True: 50}


@dataclass(frozen=True)
class GraphShape:
    rows:     int
    columns:  int
    parity:   int
    entries:  int
    pos_id:   int
    shift_id: int


GRAPH_SHAPES = {
    False: GraphShape(rows=46, columns=68, parity=22, entries=316, pos_id=BG1_POS, shift_id=BG1_SHIFT),
    True:  GraphShape(rows=42, columns=52, parity=10, entries=197, pos_id=BG2_POS, shift_id=BG2_SHIFT),
}


class TableError(Exception):
    def __init__(self, table_id, message):
        super().__init__(f"table {table_id}: {message}")
        self.table_id = table_id
        self.message  = message

#------------------------------------------------------------------------------
# Decoded views
#------------------------------------------------------------------------------

@dataclass
class BaseGraph:
    shape:     GraphShape
    positions: list[tuple[int, int]]
    shifts:    list[list[int]]

    @property
    def rows(self):
        return self.shape.rows

    @property
    def columns(self):
        return self.shape.columns

    @property
    def parity(self):
        return self.shape.parity


@dataclass
class Selection:
    tbs_small:     int
    tbs_mid:       int
    rate_mid:      int
    rate_low:      int
    crc_threshold: int
    kb_10:         int
    kb_9:          int
    kb_8:          int


@dataclass
class ResourceMap:
    dmrs_mask: int
    res:       list[int]
    period:    list[int]
    offset:    list[int]
    last_word: int = 0

    @classmethod
    def from_words(cls, words):
        words = list(words) + [0] * (MAP_WORDS - len(words))
        symbol_words = words[1:1 + SYMBOLS]
        return cls(
            dmrs_mask = words[0] & 0x3FFF,
            res       = [word & 0xFFF for word in symbol_words],
            period    = [(word >> 12) & 0x3F for word in symbol_words],
            offset    = [(word >> 18) & 0x3F for word in symbol_words],
            last_word = words[15],
        )

    def to_words(self):
        symbol_words = [
            self.res[symbol] | self.period[symbol] << 12 | self.offset[symbol] << 18
            for symbol in range(SYMBOLS)
        ]
        return [self.dmrs_mask] + symbol_words + [self.last_word]

    def is_dmrs(self, symbol):
        return bool(self.dmrs_mask >> symbol & 1)

    def is_ptrs(self, symbol, re):
        period = self.period[symbol]
        return period != 0 and re % period == self.offset[symbol]

    def available(self, symbol):
        period, offset = self.period[symbol], self.offset[symbol]
        if period == 0:
            return list(range(self.res[symbol]))
        return [re for re in range(self.res[symbol]) if re % period != offset]

    def available_count(self, symbol):
        res, period, offset = self.res[symbol], self.period[symbol], self.offset[symbol]
        if period == 0:
            return res
        ptrs = (res - offset + period - 1) // period if res > offset else 0
        return res - ptrs


@dataclass
class Tables:
    words:          dict[int, list[int]]
    bg1:            BaseGraph
    bg2:            BaseGraph
    lifting:        list[tuple[int, int]]
    crc:            list[tuple[int, int]]
    select:         Selection
    rv_start:       dict[bool, tuple[int, tuple[int, ...]]]
    symbol_lengths: list[int]
    maps:           list[ResourceMap]

    @classmethod
    def from_words(cls, words):
        words = {table_id: list(words.get(table_id, [])) for table_id in TABLE_WORDS}

        graphs = {}
        for bg2, shape in GRAPH_SHAPES.items():
            positions = [(word >> 8 & 0xFF, word & 0xFF) for word in words[shape.pos_id]]
            shift_words = words[shape.shift_id]
            shifts = [
                [word & 0x1FF for word in shift_words[index * shape.entries:(index + 1) * shape.entries]]
                for index in range(SETS)
            ]
            graphs[bg2] = BaseGraph(shape, positions, shifts)

        select_words = words[BG_SELECT] + [0] * (8 - len(words[BG_SELECT]))
        rv_words     = words[RV_START] + [0] * (8 - len(words[RV_START]))
        map_words    = words[MAPS]

        return cls(
            words          = words,
            bg1            = graphs[False],
            bg2            = graphs[True],
            lifting        = [(word & 0x1FF, word >> 16 & 0x7) for word in words[LIFTING]],
            crc            = [(word >> 24 & 0x1F, word & 0xFFFFFF) for word in words[CRC]],
            select         = Selection(*select_words[:8]),
            rv_start       = {False: (rv_words[0], tuple(rv_words[1:4])),
                              True:  (rv_words[4], tuple(rv_words[5:8]))},
            symbol_lengths = list(words[SYMBOL_TIME]),
            maps           = [ResourceMap.from_words(map_words[index:index + MAP_WORDS])
                              for index in range(0, len(map_words), MAP_WORDS)],
        )

    def graph(self, bg2):
        return self.bg2 if bg2 else self.bg1

    def map_words(self, index):
        return self.words[MAPS][index * MAP_WORDS:(index + 1) * MAP_WORDS]

#------------------------------------------------------------------------------
# Loader checks
#------------------------------------------------------------------------------

def check_tables(t):
    for table_id, count in TABLE_WORDS.items():
        words = t.words.get(table_id, [])
        if len(words) != count:
            raise TableError(table_id, f"{len(words)} words, expected {count}")
        for index, word in enumerate(words):
            if not 0 <= word < 1 << 32:
                raise TableError(table_id, f"word {index} is not a 32-bit value")

    t = Tables.from_words(t.words)
    for bg2 in (False, True):
        check_graph(t.graph(bg2))
    check_lifting(t.lifting)
    check_crc(t.crc)
    check_select(t.select)
    check_rv_start(t.rv_start)
    check_symbol_lengths(t.symbol_lengths)
    for index, resource_map in enumerate(t.maps):
        check_map(index, resource_map)


def check_graph(graph):
    shape = graph.shape
    p     = shape.parity
    pos   = shape.pos_id

    # Order and range
    if graph.positions != sorted(set(graph.positions)):
        raise TableError(pos, "entries not strictly sorted by row, then column")
    for row, column in graph.positions:
        if column >= shape.columns:
            raise TableError(pos, f"column {column} in row {row} is beyond the graph")

    # Core rows
    rows_of = {}
    columns_of = {}
    for row, column in graph.positions:
        rows_of.setdefault(column, set()).add(row)
        columns_of.setdefault(row, set()).add(column)
    for row in range(4):
        if any(column >= p + 4 for column in columns_of.get(row, ())):
            raise TableError(pos, f"core row {row} has an entry in an extension column")
    core_rows = {row for row in rows_of.get(p, ()) if row < 4}
    if core_rows not in ({0, 1, 3}, {0, 2, 3}):
        raise TableError(pos, f"column {p} holds core rows {sorted(core_rows)}")
    for offset, pair in ((1, {0, 1}), (2, {1, 2}), (3, {2, 3})):
        core_rows = {row for row in rows_of.get(p + offset, ()) if row < 4}
        if core_rows != pair:
            raise TableError(pos, f"column {p + offset} holds core rows {sorted(core_rows)}")

    # Extension rows
    for row in sorted(set(columns_of) | set(range(4, shape.rows))):
        if row < 4:
            continue
        extension = {column for column in columns_of.get(row, ()) if column >= p + 4}
        if extension != {p + row}:
            raise TableError(pos, f"row {row} holds extension columns {sorted(extension)}")

    # Shifts
    shift_id = shape.shift_id
    core_entries = [index for index, (row, column) in enumerate(graph.positions) if column == p and row < 4]
    for set_index, shifts in enumerate(graph.shifts):
        for index, ((row, column), value) in enumerate(zip(graph.positions, shifts)):
            if value > MAX_SHIFT:
                raise TableError(shift_id, f"set {set_index} entry {index} has V = {value}")
            if column > p and value != 0:
                raise TableError(shift_id, f"set {set_index} entry ({row}, {column}) has V = {value}, not 0")
        values = [shifts[index] for index in core_entries]
        if len(set(values)) == 3:
            raise TableError(shift_id, f"set {set_index} column {p} shifts {values} are all different")


def check_lifting(lifting):
    previous = 0
    for index, (zc, set_index) in enumerate(lifting):
        if not 2 <= zc <= MAX_ZC:
            raise TableError(LIFTING, f"entry {index} has Zc = {zc}")
        if zc <= previous:
            raise TableError(LIFTING, f"entry {index} (Zc = {zc}) is not ascending")
        if set_index >= SETS:
            raise TableError(LIFTING, f"entry {index} has set {set_index}")

        # The encoder is correct for the standard sizes only (a 2^j, a the set's base).
        sets = [number for number, base in enumerate(LIFTING_BASES)
                if zc % base == 0 and (zc // base) & (zc // base - 1) == 0]
        if sets != [set_index]:
            raise TableError(LIFTING, f"entry {index} has Zc = {zc} in set {set_index}, "
                                      "not a standard size of that set")
        previous = zc


def check_crc(crc_entries):
    for index, (length, poly) in enumerate(crc_entries):
        if length not in (16, 24):
            raise TableError(CRC, f"word {index} has length {length}")
        if not poly & 1:
            raise TableError(CRC, f"word {index} polynomial has bit 0 clear")
    if crc_entries[2][0] != CB_CRC_LENGTH:
        raise TableError(CRC, f"code-block CRC length is {crc_entries[2][0]}, segmentation needs 24")


def check_select(select):
    if select.tbs_small > select.tbs_mid:
        raise TableError(BG_SELECT, "tbs_small is above tbs_mid")
    if select.rate_mid >= 1024 or select.rate_low >= 1024:
        raise TableError(BG_SELECT, "code rate threshold not below 1024")
    if not select.kb_10 > select.kb_9 > select.kb_8:
        raise TableError(BG_SELECT, "Kb thresholds not strictly descending")


def check_rv_start(rv_start):
    for bg2, (denominator, numerators) in rv_start.items():
        if denominator != RV_DENOMINATOR[bg2]:
            raise TableError(RV_START, f"denominator {denominator} for base graph {2 if bg2 else 1}")
        if not numerators[0] < numerators[1] < numerators[2] < denominator:
            raise TableError(RV_START, f"numerators {list(numerators)} for base graph {2 if bg2 else 1}")


def check_symbol_lengths(lengths):
    for symbol, length in enumerate(lengths):
        if not MIN_SYMBOL <= length <= MAX_SYMBOL:
            raise TableError(SYMBOL_TIME, f"symbol {symbol} is {length} cycles")
    if sum(lengths) != SLOT_CYCLES:
        raise TableError(SYMBOL_TIME, f"slot is {sum(lengths)} cycles")


def check_map(index, resource_map):
    if resource_map.dmrs_mask == 0:
        raise TableError(MAPS, f"map {index} has no DMRS symbol")
    for symbol in range(SYMBOLS):
        res    = resource_map.res[symbol]
        period = resource_map.period[symbol]
        if resource_map.is_dmrs(symbol) and res != 0:
            raise TableError(MAPS, f"map {index} DMRS symbol {symbol} has {res} REs")
        if res > MAX_RE:
            raise TableError(MAPS, f"map {index} symbol {symbol} has {res} REs")
        if period != 0 and resource_map.offset[symbol] >= period:
            raise TableError(MAPS, f"map {index} symbol {symbol} PTRS offset not below its period")
    first_dmrs = (resource_map.dmrs_mask & -resource_map.dmrs_mask).bit_length() - 1
    if not any(resource_map.res[symbol] for symbol in range(first_dmrs + 1, SYMBOLS)):
        raise TableError(MAPS, f"map {index} has no REs after its first DMRS symbol")
    if resource_map.last_word != 0:
        raise TableError(MAPS, f"map {index} word 15 is not zero")

#------------------------------------------------------------------------------
# Generator
#------------------------------------------------------------------------------

STANDARD_CRC_POLYS = {0x864CFB, 0x800063, 0xB2B117, 0x1021}
STANDARD_RV_START  = {False: (17, 33, 56), True: (13, 25, 43)}
LIFTING_BASES      = (2, 3, 5, 7, 9, 11, 13, 15)
DMRS_MASKS         = (1 << 2, 1 << 2 | 1 << 11, 1 << 0, 1 << 0 | 1 << 7, 1 << 2 | 1 << 7 | 1 << 11,
                      1 << 3, 1 << 2 | 1 << 5 | 1 << 8 | 1 << 11, 1 << 0 | 1 << 1, 1 << 2 | 1 << 3)
PTRS_PERIODS       = (12, 24, 48, 5, 36, 60)


def generate_positions(rng, shape):
    p = shape.parity
    chosen = {(0, p), (3, p), (rng.choice((1, 2)), p)}
    chosen |= {(0, p + 1), (1, p + 1), (1, p + 2), (2, p + 2), (2, p + 3), (3, p + 3)}
    chosen |= {(row, p + row) for row in range(4, shape.rows)}

    for row in range(4):
        count = rng.randint(p * 6 // 10, p * 9 // 10)
        chosen |= {(row, column) for column in rng.sample(range(p), count)}

    # Every fourth extension row reaches back into the core parity columns.
    for row in range(4, shape.rows):
        chosen.add((row, rng.randrange(p)))
        if row % 4 == 1:
            chosen.add((row, p + rng.randrange(4)))

    spare = [(row, column) for row in range(4, shape.rows) for column in range(p + 4)
             if (row, column) not in chosen]
    chosen |= set(rng.sample(spare, shape.entries - len(chosen)))
    return sorted(chosen)


def generate_shifts(rng, shape, positions):
    p = shape.parity
    core = [index for index, (row, column) in enumerate(positions) if column == p and row < 4]
    sets = []
    for _ in range(SETS):
        shifts = [0 if column > p else rng.randint(0, MAX_SHIFT) for row, column in positions]
        source, target = rng.sample(core, 2)
        shifts[target] = shifts[source]
        sets.append(shifts)
    return sets


def lifting_sizes():
    sizes = []
    for set_index, base in enumerate(LIFTING_BASES):
        zc = base
        while zc <= MAX_ZC:
            sizes.append((zc, set_index))
            zc *= 2
    return sorted(sizes)


def generate_crc(rng):
    words = []
    for length in (24, 16, 24):
        poly = rng.getrandbits(length) | 1
        while poly in STANDARD_CRC_POLYS:
            poly = rng.getrandbits(length) | 1
        words.append(length << 24 | poly)
    return words


def generate_select(rng):
    tbs_small = rng.randrange(200, 400, 8)
    tbs_mid   = rng.randrange(3000, 5000, 8)
    rate_mid  = rng.randint(600, 760)
    rate_low  = rng.randint(200, 300)
    threshold = rng.randrange(3000, 5000, 8)
    kb_10     = rng.randint(600, 700)
    kb_9      = rng.randint(480, 590)
    kb_8      = rng.randint(150, 250)
    return [tbs_small, tbs_mid, rate_mid, rate_low, threshold, kb_10, kb_9, kb_8]


def generate_rv_start(rng):
    words = []
    for bg2 in (False, True):
        denominator = RV_DENOMINATOR[bg2]
        numerators = tuple(STANDARD_RV_START[bg2])
        while numerators == STANDARD_RV_START[bg2]:
            numerators = tuple(sorted(rng.sample(range(1, denominator), 3)))
        words += [denominator, *numerators]
    return words


def nominal_symbol_lengths():
    first = 4344
    rest  = SLOT_CYCLES - first
    return [first] + [rest * symbol // 13 - rest * (symbol - 1) // 13 for symbol in range(1, SYMBOLS)]


def generate_map(rng, index):
    dmrs_mask = (DMRS_MASKS[0], DMRS_MASKS[1], DMRS_MASKS[0])[index] if index < 3 else rng.choice(DMRS_MASKS)
    first_dmrs = (dmrs_mask & -dmrs_mask).bit_length() - 1

    # Allocation: maps 0 and 1 full band, map 2 narrow
    if index < 2 or index % 4 == 3:
        width = MAX_RE
    elif index == 2 or index % 8 == 4:
        width = 12 * rng.randint(1, 4)
    else:
        width = rng.choice((12 * rng.randint(5, 272), rng.randint(1, MAX_RE)))
    start = 0 if index < 3 else rng.randint(0, first_dmrs)
    end   = SYMBOLS if index < 3 else rng.randint(first_dmrs + 4, SYMBOLS)

    # PTRS: map 1 and every third map from 3 on, in every symbol or every second symbol
    ptrs = index == 1 or (index >= 3 and index % 3 == 0)
    period = rng.choice(PTRS_PERIODS)
    every_second = index >= 3 and rng.random() < 0.5

    resource_map = ResourceMap(dmrs_mask, [0] * SYMBOLS, [0] * SYMBOLS, [0] * SYMBOLS)
    for symbol in range(start, end):
        if resource_map.is_dmrs(symbol):
            continue
        resource_map.res[symbol] = width
        if ptrs and not (every_second and symbol % 2):
            resource_map.period[symbol] = period
            resource_map.offset[symbol] = rng.randrange(period)
    return resource_map.to_words()


def generate_tables(seed):
    rng = random.Random(seed)
    words = {}

    for bg2, shape in GRAPH_SHAPES.items():
        positions = generate_positions(rng, shape)
        shifts    = generate_shifts(rng, shape, positions)
        words[shape.pos_id]   = [row << 8 | column for row, column in positions]
        words[shape.shift_id] = [value for shift_set in shifts for value in shift_set]

    words[LIFTING]     = [zc | set_index << 16 for zc, set_index in lifting_sizes()]
    words[CRC]         = generate_crc(rng)
    words[BG_SELECT]   = generate_select(rng)
    words[RV_START]    = generate_rv_start(rng)
    words[SYMBOL_TIME] = nominal_symbol_lengths()
    words[MAPS]        = [word for index in range(MAP_COUNT) for word in generate_map(rng, index)]

    tables = Tables.from_words(words)
    check_tables(tables)
    return tables

#------------------------------------------------------------------------------
# Text file
#------------------------------------------------------------------------------

def format_tables(tables, name, description):
    rule = "#" + "-" * 78
    lines = [rule, f"# {name} : {description}", rule]
    for table_id in TABLE_WORDS:
        lines.append(" ".join([f"table {table_id}"] + [f"{word:08x}" for word in tables.words[table_id]]))
    return "\n".join(lines) + "\n"


def parse_tables(text):
    words = {}
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) < 2 or fields[0] != "table":
            raise ValueError(f"line {number}: not a table line")
        table_id = int(fields[1])
        if table_id not in TABLE_WORDS or table_id in words:
            raise ValueError(f"line {number}: table id {table_id} unknown or repeated")
        words[table_id] = [int(field, 16) for field in fields[2:]]
    missing = set(TABLE_WORDS) - set(words)
    if missing:
        raise ValueError(f"tables {sorted(missing)} missing")
    return Tables.from_words(words)
