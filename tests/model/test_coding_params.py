#------------------------------------------------------------------------------
# test_coding_params.py : grant fields, segmentation and rate-matching sizes
#------------------------------------------------------------------------------

import copy
import dataclasses
import math
import pathlib
import random
import sys
from fractions import Fraction

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import tables as tb
from model.params import Grant, Params, Refused, compute_params
from model.tables import Tables, generate_tables


@pytest.fixture(scope="module")
def tables():
    return generate_tables(1)


def with_words(tables, table_id, changes):
    words = copy.deepcopy(tables.words)
    for index, value in changes.items():
        words[table_id][index] = value
    changed = Tables.from_words(words)
    tb.check_tables(changed)
    return changed

#------------------------------------------------------------------------------
# Grant words
#------------------------------------------------------------------------------

def test_grant_layout():
    words = [
        0x1234 << 16 | 5 << 13 | 9 << 8 | 1 << 7 | 2 << 5 | 3 << 2,
        200 << 24 | 319784,
        1000 << 22 | 400000,
        0x7654321,
        63,
        1 << 30 | 12 << 16 | 24,
        36 << 16 | 48,
        0,
    ]
    grant = Grant.from_words(words)
    assert (grant.slot, grant.handset, grant.harq, grant.ndi, grant.rv, grant.qm_code) == (0x1234, 5, 9, 1, 2, 3)
    assert (grant.buffer, grant.tbs, grant.rate, grant.tbs_lbrm) == (200, 319784, 1000, 400000)
    assert (grant.c_init, grant.map, grant.ack_mode) == (0x7654321, 63, 1)
    assert (grant.g_ack, grant.g_reserved, grant.g_csi1, grant.g_csi2) == (12, 24, 36, 48)
    assert grant.qm == 6
    assert grant.field_check() is None
    assert grant.to_words() == words


def test_grant_round_trip():
    rng = random.Random(1)
    for _ in range(200):
        words = [rng.getrandbits(32) for _ in range(8)]
        assert Grant.from_words(words).to_words() == words


def test_grant_field_too_wide():
    with pytest.raises(ValueError):
        Grant(tbs=1 << 19).to_words()

#------------------------------------------------------------------------------
# Host-port field checks
#------------------------------------------------------------------------------

GOOD = dict(qm_code=2, tbs=4096, rate=600, ack_mode=1, g_ack=8, g_reserved=16, g_csi1=40, g_csi2=80)

BAD_FIELDS = [
    ("unused word 0",     dict(unused=[1, 0, 0, 0, 0, 0, 0, 0])),
    ("unused word 5",     dict(unused=[0, 0, 0, 0, 0, 1 << 29, 0, 0])),
    ("reserved word 7",   dict(unused=[0, 0, 0, 0, 0, 0, 0, 1 << 31])),
    ("harq 16",           dict(harq=16)),
    ("qm code 5",         dict(qm_code=5)),
    ("rate 0",            dict(rate=0)),
    ("tbs 0",             dict(tbs=0)),
    ("tbs not bytes",     dict(tbs=4100)),
    ("tbs too large",     dict(tbs=319792)),
    ("g_ack not Qm",      dict(g_ack=6)),
    ("g_reserved not Qm", dict(g_reserved=18)),
    ("g_csi1 not Qm",     dict(g_csi1=42)),
    ("g_csi2 not Qm",     dict(g_csi2=82)),
    ("uci too large",     dict(g_csi1=4000, g_csi2=604)),
    ("mode 0 with ack",   dict(ack_mode=0, g_reserved=0)),
    ("mode 0 reserved",   dict(ack_mode=0, g_ack=0)),
    ("mode 1 no ack",     dict(g_ack=0)),
    ("mode 1 ack above",  dict(g_ack=20)),
    ("mode 2 reserved",   dict(ack_mode=2)),
    ("mode 3",            dict(ack_mode=3, g_reserved=0)),
]


def test_good_grant_passes():
    assert Grant(**GOOD).field_check() is None
    assert Grant(**{**GOOD, "g_csi1": 4608 - 8 - 80}).field_check() is None
    assert Grant(**{**GOOD, "tbs": 319784, "rate": 1023}).field_check() is None
    assert Grant(**{**GOOD, "ack_mode": 2, "g_reserved": 0}).field_check() is None
    assert Grant(**{**GOOD, "ack_mode": 0, "g_ack": 0, "g_reserved": 0}).field_check() is None


@pytest.mark.parametrize("name, change", BAD_FIELDS, ids=[row[0] for row in BAD_FIELDS])
def test_bad_field_refused(name, change):
    assert Grant(**{**GOOD, **change}).field_check() == 3

#------------------------------------------------------------------------------
# Reference by direct evaluation with fractions
#------------------------------------------------------------------------------

def direct_re_count(resource_map):
    return sum(1 for symbol in range(14) for re in range(resource_map.res[symbol])
               if not (resource_map.period[symbol] and re % resource_map.period[symbol] == resource_map.offset[symbol]))


def reference(grant, tables, re_counts=None):
    select = tables.select
    a = grant.tbs
    rate = Fraction(grant.rate, 1024)
    l_tb = tables.crc[0][0] if a > select.crc_threshold else tables.crc[1][0]
    b = a + l_tb
    bg2 = (a <= select.tbs_small or (a <= select.tbs_mid and rate <= Fraction(select.rate_mid, 1024))
           or rate <= Fraction(select.rate_low, 1024))
    kcb = 3840 if bg2 else 8448
    if b <= kcb:
        c, b_prime = 1, b
    else:
        c = math.ceil(Fraction(b, kcb - 24))
        b_prime = b + 24 * c
    k_prime = Fraction(b_prime, c)
    if k_prime.denominator != 1:
        return 1
    kb = 22 if not bg2 else 10 if b > select.kb_10 else 9 if b > select.kb_9 else 8 if b > select.kb_8 else 6
    zc, set_index = min((zc, index) for zc, index in tables.lifting if kb * zc >= k_prime)
    n = (50 if bg2 else 66) * zc
    ncb = n if grant.tbs_lbrm == 0 else min(n, math.floor(Fraction(3 * grant.tbs_lbrm, 2 * c)))
    denominator, numerators = tables.rv_start[bg2]
    numerator = 0 if grant.rv == 0 else numerators[grant.rv - 1]
    k0 = math.floor(Fraction(numerator * ncb, denominator * zc)) * zc
    if ncb < (10 if bg2 else 22) * zc:
        return 1

    n_re = re_counts[grant.map] if re_counts else direct_re_count(tables.maps[grant.map])
    qm = grant.qm
    g = qm * n_re - (grant.g_ack if grant.ack_mode == 2 else 0) - grant.g_csi1 - grant.g_csi2
    q = Fraction(g, qm)
    assert q.denominator == 1
    if q < c:
        return 1
    if qm * math.floor(q / c) < k_prime:
        return 1
    j = q % c
    e = [qm * math.floor(q / c) if r < c - j else qm * math.ceil(q / c) for r in range(c)]
    return dict(crc_large=a > select.crc_threshold, bg2=bg2, blocks=c, k_prime=int(k_prime), zc=zc,
                set_index=set_index, ncb=ncb, k0=k0, qm=qm, kb=kb, k=(10 if bg2 else 22) * zc,
                f=(10 if bg2 else 22) * zc - int(k_prime), n=n, g=g, l_tb=l_tb, b=b, b_prime=b_prime, e=e)


def mismatches(params, expected):
    found = [name for name, value in expected.items() if name != "e" and getattr(params, name) != value]
    if [params.e(r) for r in range(params.blocks)] != expected["e"]:
        found.append("e")
    return found


def random_grant(rng):
    ranges = ((8, 400), (8, 6000), (6000, 40000), (40000, 319784))
    low, high = rng.choice(ranges)
    qm_code = rng.randrange(5)
    qm = (1, 2, 4, 6, 8)[qm_code]
    mode = rng.randrange(3)
    g_ack = qm * rng.randint(1, 8) if mode else 0
    return Grant(
        qm_code    = qm_code,
        tbs        = 8 * rng.randint(low // 8, high // 8),
        rate       = rng.randint(1, 1023),
        tbs_lbrm   = rng.choice((0, 0, rng.randint(1, 1 << 19) - 1, rng.randint(low, 2 * high))),
        rv         = rng.randrange(4),
        map        = rng.randrange(64),
        ack_mode   = mode,
        g_ack      = g_ack,
        g_reserved = g_ack + qm * rng.randint(0, 8) if mode == 1 else 0,
        g_csi1     = qm * rng.randint(0, 20),
        g_csi2     = qm * rng.randint(0, 20),
    )


@pytest.mark.parametrize("seed", [1, 2])
def test_against_fractions(seed):
    tables = generate_tables(seed)
    rng = random.Random(seed)
    re_counts = [direct_re_count(resource_map) for resource_map in tables.maps]
    outcomes = {"match": 0, "refused": 0, "map": 0}
    for _ in range(1800):
        grant = random_grant(rng)
        try:
            params = compute_params(grant, tables)
        except Refused as refusal:
            if refusal.reason == 2:
                outcomes["map"] += 1
                continue
            if refusal.reason == 1 and "filler" in str(refusal):
                continue
            assert reference(grant, tables, re_counts) == refusal.reason, grant
            outcomes["refused"] += 1
            continue
        expected = reference(grant, tables, re_counts)
        assert isinstance(expected, dict), grant
        assert mismatches(params, expected) == [], grant
        outcomes["match"] += 1
    assert outcomes["match"] > 800 and outcomes["refused"] > 50


def test_comparison_sees_planted_error(tables):
    grant = Grant(qm_code=2, tbs=40016, rate=900, map=0, rv=2, tbs_lbrm=40016)
    params = compute_params(grant, tables)
    expected = reference(grant, tables)
    assert mismatches(params, expected) == []
    for name, value in (("k0", params.k0 + params.zc), ("ncb", params.ncb - 1), ("e_split", params.e_split - 1),
                        ("zc", params.zc * 2), ("b_prime", params.b_prime + 24)):
        assert mismatches(dataclasses.replace(params, **{name: value}), expected) != []

#------------------------------------------------------------------------------
# Boundaries
#------------------------------------------------------------------------------

def test_crc_threshold(tables):
    threshold = tables.select.crc_threshold
    assert threshold % 8 == 0
    low  = compute_params(Grant(tbs=threshold, rate=1000, qm_code=4), tables)
    high = compute_params(Grant(tbs=threshold + 8, rate=1000, qm_code=4), tables)
    assert (low.crc_large, low.l_tb, low.b) == (False, 16, threshold + 16)
    assert (high.crc_large, high.l_tb, high.b) == (True, 24, threshold + 32)


def test_base_graph_selection(tables):
    select = tables.select
    high_rate = max(select.rate_mid, select.rate_low) + 1

    def bg2(tbs, rate):
        return compute_params(Grant(tbs=tbs, rate=rate, qm_code=4), tables).bg2

    assert bg2(select.tbs_small, 1023)
    assert not bg2(select.tbs_small + 8, high_rate)
    assert bg2(select.tbs_mid - select.tbs_mid % 8, select.rate_mid)
    assert not bg2(select.tbs_mid - select.tbs_mid % 8, select.rate_mid + 1)
    assert bg2(5008, select.rate_low)
    assert not bg2(5008, select.rate_low + 1)


def test_kb_thresholds(tables):
    changed = with_words(tables, tb.BG_SELECT, {0: 4000, 1: 4000, 4: 5000, 5: 600, 6: 520, 7: 200})
    for threshold, below, above in ((600, 9, 10), (520, 8, 9), (200, 6, 8)):
        at   = compute_params(Grant(tbs=threshold - 16, rate=1000), changed)
        past = compute_params(Grant(tbs=threshold - 8, rate=1000), changed)
        assert (at.b, at.kb) == (threshold, below)
        assert (past.b, past.kb) == (threshold + 8, above)


def test_segmentation_edges(tables):
    one = compute_params(Grant(tbs=8448 - 24, rate=1000, qm_code=4), tables)
    assert (one.blocks, one.b_prime, one.k_prime, one.zc, one.f) == (1, 8448, 8448, 384, 0)

    two = compute_params(Grant(tbs=8448 - 16, rate=1000, qm_code=4), tables)
    assert (two.blocks, two.b_prime, two.k_prime) == (2, 8456 + 48, 4252)

    most = compute_params(Grant(tbs=319784, rate=1000, qm_code=4), tables)
    assert (most.blocks, most.k_prime) == (38, 8440)

    with pytest.raises(Refused) as refusal:
        compute_params(Grant(tbs=16832, rate=1000, qm_code=4), tables)
    assert refusal.value.reason == 1


def test_ncb_and_k0(tables):
    params = compute_params(Grant(tbs=16000, rate=1000, qm_code=4, tbs_lbrm=16000, rv=3), tables)
    assert (params.blocks, params.n, params.ncb) == (2, 25344, 12000)
    denominator, numerators = tables.rv_start[False]
    assert params.k0 == numerators[2] * params.ncb // (denominator * params.zc) * params.zc
    assert params.k0 % params.zc == 0 and params.k0 < params.ncb


def test_refusals(tables):
    words = copy.deepcopy(tables.words)
    words[tb.MAPS][0:16] = [1 << 2] + [0] * 3 + [12] + [0] * 11
    small = Tables.from_words(words)
    tb.check_tables(small)

    cases = [
        (Grant(tbs=319784, rate=1000), small, 1),
        (Grant(tbs=800, rate=1000, g_csi1=26), small, 2),
        (Grant(tbs=800, rate=1000, ack_mode=2, g_ack=2, g_csi2=24), small, 2),
        (Grant(tbs=16000, rate=1000, tbs_lbrm=1), tables, 1),
        (Grant(tbs=8400, rate=1000), Tables.from_words({**tables.words,
                                                        tb.LIFTING: tables.words[tb.LIFTING][:45]}), 1),
    ]
    for grant, table_set, reason in cases:
        with pytest.raises(Refused) as refusal:
            compute_params(grant, table_set)
        assert refusal.value.reason == reason, grant


def test_params_match_lane_job_fields():
    package = (ROOT / "rtl" / "common" / "ulsch_pkg.sv").read_text()
    job = package[package.index("typedef struct packed {", package.index("Transport-block job")):]
    job = job[:job.index("} lane_job_t;")]
    names = {line.split("//")[0].split()[-1].rstrip(";") for line in job.splitlines()
             if line.strip().startswith("logic")}
    coding = names - {"handset_high", "slot", "address"}
    assert coding <= {field.name for field in dataclasses.fields(Params)}


def test_own_lifting_sizes_used(tables):
    # The loader takes the standard sizes only, so this table is built
    # without its check.
    words = copy.deepcopy(tables.words)
    words[tb.LIFTING][50] = 383 | 5 << 16
    changed = Tables.from_words(words)
    with pytest.raises(tb.TableError, match="Zc = 383 in set 5"):
        tb.check_tables(changed)
    params = compute_params(Grant(tbs=8000, rate=1000), changed)
    assert (params.k_prime, params.zc, params.set_index) == (8024, 383, 5)
