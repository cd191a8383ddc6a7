#------------------------------------------------------------------------------
# test_spec_params.py : segmentation and rate-matching sizes in exact arithmetic
#------------------------------------------------------------------------------

import dataclasses
import math
import pathlib
import random
import sys
from fractions import Fraction

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from model.params import Grant, Refused, compute_params
from model.tables import BG_SELECT, CRC, LIFTING, MAP_WORDS, MAPS, RV_START, ResourceMap, Tables, generate_tables
from test_spec_classes import (QM_VALUES, Refusal, available_sets, map_words_of, outcome,
                               reference_classes)

#------------------------------------------------------------------------------
# Reference
#------------------------------------------------------------------------------

def floor_of(value):
    return math.floor(Fraction(value))


def ceil_of(value):
    return math.ceil(Fraction(value))


def reference_segmentation(tables, grant):
    words = tables.words
    tbs_small, tbs_mid, rate_mid, rate_low, crc_threshold, kb_10, kb_9, kb_8 = words[BG_SELECT][:8]
    a, rate, qm = grant.tbs, grant.rate, QM_VALUES[grant.qm_code]

    # Transport-block CRC and base graph
    crc_large = a > crc_threshold
    l_tb = words[CRC][0 if crc_large else 1] >> 24 & 0x1F
    b = a + l_tb
    bg2 = a <= tbs_small or (a <= tbs_mid and rate <= rate_mid) or rate <= rate_low

    # Code blocks
    kcb = 3840 if bg2 else 8448
    if b <= kcb:
        blocks, b_prime = 1, b
    else:
        blocks = ceil_of(Fraction(b, kcb - 24))
        b_prime = b + 24 * blocks
    if Fraction(b_prime, blocks).denominator != 1:
        raise Refusal(1)
    k_prime = b_prime // blocks

    # Lifting size
    if not bg2:
        kb = 22
    elif b > kb_10:
        kb = 10
    elif b > kb_9:
        kb = 9
    elif b > kb_8:
        kb = 8
    else:
        kb = 6
    lifting = [(word & 0x1FF, word >> 16 & 0x7) for word in words[LIFTING]]
    holding = [(zc, set_index) for zc, set_index in lifting if kb * zc >= k_prime]
    if not holding:
        raise Refusal(1)
    zc, set_index = min(holding)
    k = (10 if bg2 else 22) * zc
    n = (50 if bg2 else 66) * zc
    ncb = n if grant.tbs_lbrm == 0 else min(n, floor_of(Fraction(3 * grant.tbs_lbrm, 2 * blocks)))
    if ncb < k:
        raise Refusal(1)
    return dict(tbs=a, crc_large=crc_large, bg2=bg2, blocks=blocks, k_prime=k_prime, zc=zc,
                set_index=set_index, ncb=ncb, qm=qm, kb=kb, k=k, f=k - k_prime, n=n, l_tb=l_tb,
                b=b, b_prime=b_prime)


def reference_params(tables, grant):
    words = tables.words
    values = reference_segmentation(tables, grant)
    blocks, qm, ncb, zc = values["blocks"], values["qm"], values["ncb"], values["zc"]

    # UCI and data REs
    reference_classes(map_words_of(tables, grant.map), qm, grant.ack_mode, grant.g_ack,
                      grant.g_reserved, grant.g_csi1, grant.g_csi2)
    n_re = sum(len(members) for members in available_sets(map_words_of(tables, grant.map)))
    g_a = grant.g_ack if grant.ack_mode == 2 else 0
    g = qm * n_re - g_a - grant.g_csi1 - grant.g_csi2
    assert g % qm == 0
    q = g // qm
    if q < blocks:
        raise Refusal(1)
    if qm * floor_of(Fraction(q, blocks)) < values["k_prime"]:
        raise Refusal(1)
    j = q % blocks
    e = [qm * floor_of(Fraction(q, blocks)) if r < blocks - j else qm * ceil_of(Fraction(q, blocks))
         for r in range(blocks)]

    # Start position
    rv_words = words[RV_START][4:8] if values["bg2"] else words[RV_START][0:4]
    numerator = 0 if grant.rv == 0 else rv_words[grant.rv]
    k0 = floor_of(Fraction(numerator * ncb, rv_words[0] * zc)) * zc
    return dict(values, g=g, e=e, k0=k0)


def model_params(tables, grant):
    try:
        params = compute_params(grant, tables)
    except Refused as refusal:
        return ("refused", refusal.reason)
    values = {name: getattr(params, name) for name in
              ("tbs", "crc_large", "bg2", "blocks", "k_prime", "zc", "set_index", "ncb", "k0", "qm",
               "kb", "k", "f", "n", "g", "l_tb", "b", "b_prime")}
    values["e"] = [params.e(r) for r in range(params.blocks)]
    return values


def check_params(tables, grant, model_result):
    expected = outcome(lambda: reference_params(tables, grant))
    if isinstance(expected, tuple) or isinstance(model_result, tuple):
        assert model_result == expected, f"{grant}: model {model_result}, expected {expected}"
        return
    for name, value in expected.items():
        assert model_result[name] == value, f"{grant}: {name} = {model_result[name]}, expected {value}"

#------------------------------------------------------------------------------
# Grants
#------------------------------------------------------------------------------

def fitted_tbs(tables, grant):
    # Raise A to the next size whose B is a multiple of C
    while True:
        try:
            reference_segmentation(tables, dataclasses.replace(grant, tbs_lbrm=0))
            return grant
        except Refusal:
            pass
        if grant.tbs + 8 > 319784:
            return grant
        grant = dataclasses.replace(grant, tbs=grant.tbs + 8)


def random_grant(rng, tables):
    qm_code = rng.randrange(5)
    qm = QM_VALUES[qm_code]
    tbs = rng.choice((rng.randrange(8, 4000, 8), rng.randrange(8, 319785, 8),
                      rng.randrange(300000, 319785, 8), rng.randrange(3000, 9000, 8)))
    rate = rng.choice((rng.randint(1, 1023), rng.randint(1, 300), 1, 1023))
    tbs_lbrm = 0 if rng.random() < 0.5 else rng.choice((rng.randint(1, 5000), rng.randint(1, 524287)))
    ack_mode = rng.randrange(3)
    g_ack = g_reserved = 0
    if ack_mode == 1:
        g_ack = qm * rng.randint(1, 8)
        g_reserved = g_ack + qm * rng.randint(0, 40)
    elif ack_mode == 2:
        g_ack = qm * rng.randint(0, 30)
    grant = Grant(qm_code=qm_code, tbs=tbs, rate=rate, tbs_lbrm=tbs_lbrm, rv=rng.randrange(4),
                  map=rng.randrange(64), ack_mode=ack_mode, g_ack=g_ack, g_reserved=g_reserved,
                  g_csi1=qm * rng.randint(0, 60), g_csi2=qm * rng.randint(0, 60))
    return fitted_tbs(tables, grant) if rng.random() < 0.5 else grant

#------------------------------------------------------------------------------
# Random and corner grants
#------------------------------------------------------------------------------

def test_params_match_on_random_grants():
    seen = set()
    for seed in (1, 2, 3):
        tables = generate_tables(seed)
        rng = random.Random(seed + 50)
        for _ in range(300):
            grant = random_grant(rng, tables)
            result = model_params(tables, grant)
            check_params(tables, grant, result)
            if isinstance(result, tuple):
                seen.add(result)
            else:
                seen |= {("bg2", result["bg2"]), ("several blocks", result["blocks"] > 1),
                         ("lbrm", result["ncb"] < result["n"]), ("k0", result["k0"] > 0),
                         ("filler", result["f"] > 0), ("kb", result["kb"]),
                         ("uneven E", len(set(result["e"])) > 1)}
    for needed in (("refused", 1), ("refused", 2), ("bg2", True), ("bg2", False),
                   ("several blocks", True), ("lbrm", True), ("k0", True), ("filler", True),
                   ("kb", 6), ("kb", 8), ("kb", 9), ("kb", 10), ("kb", 22), ("uneven E", True)):
        assert needed in seen, f"random grants never gave {needed}"


def test_thresholds_at_their_boundaries():
    tables = generate_tables(2)
    tbs_small, tbs_mid, rate_mid, rate_low, crc_threshold, kb_10, kb_9, kb_8 = tables.words[BG_SELECT]
    sizes = {tbs_small, tbs_small + 8, tbs_mid, tbs_mid + 8, crc_threshold, crc_threshold + 8, 8,
             3816, 3824, 8424 - 24, 8424 - 16, 8424, 8432}
    for threshold in (kb_10, kb_9, kb_8):
        for length in (16, 24):
            sizes |= {value for value in range(threshold - length - 8, threshold - length + 16) if value % 8 == 0}
    rates = {1, rate_low, rate_low + 1, rate_mid, rate_mid + 1, 1023}
    for tbs in sorted(size for size in sizes if 8 <= size <= 319784):
        for rate in sorted(rates):
            grant = Grant(qm_code=2, tbs=tbs, rate=rate, map=0, rv=3)
            check_params(tables, grant, model_params(tables, grant))


def test_limits_of_the_image():
    tables = generate_tables(1)
    rate_low = tables.words[BG_SELECT][3]

    # C = 84 on base graph 2 at the largest B that divides
    grant = Grant(qm_code=4, tbs=316824, rate=rate_low, map=0)
    result = model_params(tables, grant)
    check_params(tables, grant, result)
    assert result["blocks"] == 84 and result["bg2"]

    # E = 340,704 at Qm = 8 in a full-band map with one DMRS symbol
    grant = Grant(qm_code=4, tbs=8, rate=900, map=0)
    result = model_params(tables, grant)
    check_params(tables, grant, result)
    assert result["e"] == [340704]

    # Largest transport block on base graph 1
    for tbs in range(319784 - 8 * 60, 319785, 8):
        grant = Grant(qm_code=4, tbs=tbs, rate=1000, map=0)
        check_params(tables, grant, model_params(tables, grant))


def test_limited_buffer_around_ncb_equal_to_k():
    checked = set()
    for seed in (1, 3):
        tables = generate_tables(seed)
        for tbs, rate in ((8, 900), (1000, 900), (6000, 900), (40000, 900), (40000, 100)):
            base = fitted_tbs(tables, Grant(qm_code=1, tbs=tbs, rate=rate, map=0, rv=2))
            full = reference_params(tables, base)
            middle = 2 * full["k"] * full["blocks"] // 3
            for tbs_lbrm in range(middle - 4, middle + 5):
                grant = dataclasses.replace(base, tbs_lbrm=tbs_lbrm)
                result = model_params(tables, grant)
                check_params(tables, grant, result)
                checked.add(isinstance(result, tuple))
    assert checked == {True, False}


def test_refusal_order():
    tables = generate_tables(1)
    narrow = 2
    capacity = sum(len(members) for members in available_sets(map_words_of(tables, narrow)))
    rate_low = tables.words[BG_SELECT][3]
    cases = (
        # Segmentation before the class passes
        (Grant(qm_code=0, tbs=319784, rate=rate_low, map=narrow, g_csi1=capacity + 1), 1),
        # Ncb below K before the class passes
        (Grant(qm_code=0, tbs=800, rate=900, tbs_lbrm=8, map=narrow, g_csi1=capacity + 1), 1),
        # Class passes before G / Qm < C
        (Grant(qm_code=0, tbs=316824, rate=rate_low, map=narrow, g_csi1=capacity + 1), 2),
        # G / Qm < C alone
        (Grant(qm_code=0, tbs=316824, rate=rate_low, map=narrow, g_csi1=capacity - 40), 1),
    )
    for grant, reason in cases:
        result = model_params(tables, grant)
        check_params(tables, grant, result)
        assert result == ("refused", reason)

    # G / Qm = C passes the block count but not the code rate
    grant = Grant(qm_code=0, tbs=316824, rate=rate_low, map=narrow, g_csi1=capacity - 84)
    result = model_params(tables, grant)
    check_params(tables, grant, result)
    assert result == ("refused", 1)


def twelve_symbol_tables():
    tables = generate_tables(1)
    resource_map = ResourceMap(1 << 2 | 1 << 11, [0 if symbol in (2, 11) else 3276 for symbol in range(14)],
                               [0] * 14, [0] * 14)
    words = {table_id: list(values) for table_id, values in tables.words.items()}
    words[MAPS][0:MAP_WORDS] = resource_map.to_words()
    return Tables.from_words(words)


def test_code_rate_limit_at_e_equal_to_k_prime():
    tables = twelve_symbol_tables()

    # E_low = K' is accepted
    grant = Grant(qm_code=4, tbs=312232, rate=100, map=0)
    result = model_params(tables, grant)
    check_params(tables, grant, result)
    assert (result["blocks"], result["k_prime"], min(result["e"])) == (82, 3832, 3832)

    # The next size that segments has K' = 3,836 above E
    grant = Grant(qm_code=4, tbs=312560, rate=100, map=0)
    assert reference_segmentation(tables, grant)["k_prime"] == 3836
    result = model_params(tables, grant)
    check_params(tables, grant, result)
    assert result == ("refused", 1)

    # 84 blocks of K' = 3,830 at E = 3,744, with G / Qm well above C
    grant = Grant(qm_code=4, tbs=319680, rate=100, map=0)
    assert reference_segmentation(tables, grant)["k_prime"] == 3830
    result = model_params(tables, grant)
    check_params(tables, grant, result)
    assert result == ("refused", 1)

#------------------------------------------------------------------------------
# Deliberately wrong inputs
#------------------------------------------------------------------------------

def sample_result():
    tables = generate_tables(1)
    grant = fitted_tbs(tables, Grant(qm_code=2, tbs=20000, rate=700, tbs_lbrm=30000, rv=1, map=3))
    return tables, grant, model_params(tables, grant)


@pytest.mark.parametrize("name, change", [
    ("k0", lambda value: value + 1),
    ("ncb", lambda value: value - 1),
    ("zc", lambda value: value * 2),
    ("e", lambda value: value[::-1] if len(set(value)) > 1 else [value[0] + 1] + value[1:]),
    ("bg2", lambda value: not value),
])
def test_params_check_detects_a_wrong_field(name, change):
    tables, grant, result = sample_result()
    assert not isinstance(result, tuple)
    result[name] = change(result[name])
    with pytest.raises(AssertionError):
        check_params(tables, grant, result)


def test_params_check_detects_a_wrong_refusal_reason():
    tables = generate_tables(1)
    rate_low = tables.words[BG_SELECT][3]
    grant = Grant(qm_code=0, tbs=319784, rate=rate_low, map=2, g_csi1=4000)
    with pytest.raises(AssertionError):
        check_params(tables, grant, ("refused", 2))


def test_params_check_detects_a_limit_shifted_by_one_block():
    tables = generate_tables(1)
    rate_low = tables.words[BG_SELECT][3]
    grant = Grant(qm_code=4, tbs=316824, rate=rate_low, map=0)
    result = model_params(tables, grant)
    result["blocks"] = 83
    with pytest.raises(AssertionError):
        check_params(tables, grant, result)
