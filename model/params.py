#------------------------------------------------------------------------------
# params.py : grant fields, host-port checks and coding parameters
#------------------------------------------------------------------------------

from dataclasses import dataclass, field

#------------------------------------------------------------------------------
# Codes
#------------------------------------------------------------------------------

QM_OF_CODE = (1, 2, 4, 6, 8)

ACK_NONE     = 0
ACK_RESERVED = 1
ACK_RATE     = 2

RESULT_FIELD = 3

REASON_SEGMENTATION = 1
REASON_MAP          = 2
REASON_LINK         = 3
REASON_SDRAM        = 4
REASON_TABLE        = 5
REASON_FIELD        = 6
REASON_LATE         = 7
REASON_FULL         = 8

MIN_TBS    = 8
MAX_TBS    = 319784
UCI_LIMIT  = 4608
KCB_BG1    = 8448
KCB_BG2    = 3840
CB_CRC     = 24


class Refused(Exception):
    def __init__(self, reason, message=""):
        super().__init__(f"refused, reason {reason}" + (f": {message}" if message else ""))
        self.reason = reason

#------------------------------------------------------------------------------
# Grant
#------------------------------------------------------------------------------

# Field name, word, low bit, width
GRANT_LAYOUT = (
    ("slot",       0, 16, 16),
    ("handset",    0, 13, 3),
    ("harq",       0, 8,  5),
    ("ndi",        0, 7,  1),
    ("rv",         0, 5,  2),
    ("qm_code",    0, 2,  3),
    ("buffer",     1, 24, 8),
    ("tbs",        1, 0,  19),
    ("rate",       2, 22, 10),
    ("tbs_lbrm",   2, 0,  19),
    ("c_init",     3, 0,  31),
    ("map",        4, 0,  6),
    ("ack_mode",   5, 30, 2),
    ("g_ack",      5, 16, 13),
    ("g_reserved", 5, 0,  13),
    ("g_csi1",     6, 16, 13),
    ("g_csi2",     6, 0,  13),
)

FIELD_MASKS = [0] * 8
for _name, _word, _low, _width in GRANT_LAYOUT:
    FIELD_MASKS[_word] |= ((1 << _width) - 1) << _low


@dataclass
class Grant:
    slot:       int = 0
    handset:    int = 0
    harq:       int = 0
    ndi:        int = 0
    rv:         int = 0
    qm_code:    int = 1
    buffer:     int = 0
    tbs:        int = 8
    rate:       int = 512
    tbs_lbrm:   int = 0
    c_init:     int = 0
    map:        int = 0
    ack_mode:   int = ACK_NONE
    g_ack:      int = 0
    g_reserved: int = 0
    g_csi1:     int = 0
    g_csi2:     int = 0
    unused:     list[int] = field(default_factory=lambda: [0] * 8)

    @property
    def qm(self):
        return QM_OF_CODE[self.qm_code] if self.qm_code < len(QM_OF_CODE) else 0

    @classmethod
    def from_words(cls, words):
        if len(words) != 8:
            raise ValueError(f"a grant is 8 words, got {len(words)}")
        values = {name: words[word] >> low & ((1 << width) - 1) for name, word, low, width in GRANT_LAYOUT}
        unused = [word & ~mask & 0xFFFFFFFF for word, mask in zip(words, FIELD_MASKS)]
        return cls(**values, unused=unused)

    def to_words(self):
        words = list(self.unused)
        for name, word, low, width in GRANT_LAYOUT:
            value = getattr(self, name)
            if not 0 <= value < 1 << width:
                raise ValueError(f"{name} = {value} does not fit {width} bits")
            words[word] |= value << low
        return words

    def field_check(self):
        qm = self.qm
        uci = (self.g_ack, self.g_reserved, self.g_csi1, self.g_csi2)
        mode_ok = {
            ACK_NONE:     self.g_ack == 0 and self.g_reserved == 0,
            ACK_RESERVED: 0 < self.g_ack <= self.g_reserved,
            ACK_RATE:     self.g_reserved == 0,
        }
        rules = (
            not any(self.unused),
            self.harq < 16,
            qm != 0,
            1 <= self.rate <= 1023,
            MIN_TBS <= self.tbs <= MAX_TBS and self.tbs % 8 == 0,
            qm != 0 and all(value % qm == 0 for value in uci),
            self.g_ack + self.g_csi1 + self.g_csi2 <= UCI_LIMIT,
            mode_ok.get(self.ack_mode, False),
        )
        return None if all(rules) else RESULT_FIELD

#------------------------------------------------------------------------------
# Coding parameters
#------------------------------------------------------------------------------

@dataclass
class Params:
    tbs:       int
    crc_large: bool
    bg2:       bool
    blocks:    int
    k_prime:   int
    zc:        int
    set_index: int
    ncb:       int
    k0:        int
    qm:        int
    e_split:   int
    e_low:     int
    e_high:    int
    kb:        int
    k:         int
    f:         int
    n:         int
    g:         int
    l_tb:      int
    b:         int
    b_prime:   int

    def e(self, r):
        return self.e_low if r < self.e_split else self.e_high


def ceil_div(numerator, denominator):
    return -(-numerator // denominator)


def compute_params(grant, tables):
    from model.classes import expand

    select = tables.select
    a      = grant.tbs
    rate   = grant.rate
    qm     = grant.qm

    # Transport-block CRC and base graph
    crc_large = a > select.crc_threshold
    l_tb      = tables.crc[0 if crc_large else 1][0]
    b         = a + l_tb
    bg2 = (a <= select.tbs_small
           or (a <= select.tbs_mid and rate <= select.rate_mid)
           or rate <= select.rate_low)

    # Segmentation
    kcb = KCB_BG2 if bg2 else KCB_BG1
    if b <= kcb:
        blocks, b_prime = 1, b
    else:
        blocks  = ceil_div(b, kcb - CB_CRC)
        b_prime = b + CB_CRC * blocks
    if b_prime % blocks:
        raise Refused(REASON_SEGMENTATION, f"B' = {b_prime} is not a multiple of C = {blocks}")
    k_prime = b_prime // blocks

    if not bg2:
        kb = 22
    elif b > select.kb_10:
        kb = 10
    elif b > select.kb_9:
        kb = 9
    elif b > select.kb_8:
        kb = 8
    else:
        kb = 6

    lifting = [(zc, set_index) for zc, set_index in tables.lifting if kb * zc >= k_prime]
    if not lifting:
        raise Refused(REASON_SEGMENTATION, f"no lifting size holds K' = {k_prime}")
    zc, set_index = lifting[0]
    k = (10 if bg2 else 22) * zc
    f = k - k_prime
    n = (50 if bg2 else 66) * zc
    ncb = n if grant.tbs_lbrm == 0 else min(n, 3 * grant.tbs_lbrm // (2 * blocks))

    # Redundancy-version start
    denominator, numerators = tables.rv_start[bg2]
    numerator = 0 if grant.rv == 0 else numerators[grant.rv - 1]
    k0 = numerator * ncb // (denominator * zc) * zc

    # A limited buffer must hold every systematic position, so that the
    # filler range lies inside it.
    if ncb < k:
        raise Refused(REASON_SEGMENTATION, f"Ncb = {ncb} is below K = {k}")

    # Resource classes
    expand(tables.map_words(grant.map), grant)

    # Rate matching
    resource_map = tables.maps[grant.map]
    n_re  = sum(resource_map.available_count(symbol) for symbol in range(len(resource_map.res)))
    g_a   = grant.g_ack if grant.ack_mode == ACK_RATE else 0
    g     = qm * n_re - g_a - grant.g_csi1 - grant.g_csi2
    q     = g // qm
    if q < blocks:
        raise Refused(REASON_SEGMENTATION, f"G / Qm = {q} is below C = {blocks}")
    if qm * (q // blocks) < k_prime:
        raise Refused(REASON_SEGMENTATION, f"E = {qm * (q // blocks)} is below K' = {k_prime}")
    split = q % blocks

    return Params(
        tbs       = a,
        crc_large = crc_large,
        bg2       = bg2,
        blocks    = blocks,
        k_prime   = k_prime,
        zc        = zc,
        set_index = set_index,
        ncb       = ncb,
        k0        = k0,
        qm        = qm,
        e_split   = blocks - split,
        e_low     = qm * (q // blocks),
        e_high    = qm * ceil_div(q, blocks),
        kb        = kb,
        k         = k,
        f         = f,
        n         = n,
        g         = g,
        l_tb      = l_tb,
        b         = b,
        b_prime   = b_prime,
    )
