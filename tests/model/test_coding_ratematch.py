#------------------------------------------------------------------------------
# test_coding_ratematch.py : bit selection, interleaver and slot codeword
#------------------------------------------------------------------------------

import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import crc, ldpc
from model.params import Grant, Refused, compute_params
from model.ratematch import bytes_to_bits, circular_buffer, code_blocks, codeword_bits, interleave, rate_match
from model.tables import generate_tables


@pytest.fixture(scope="module")
def tables():
    return generate_tables(1)


def random_cases(tables, seed, count):
    rng = random.Random(seed)
    cases = []
    while len(cases) < count:
        tbs = 8 * rng.randint(1, rng.choice((60, 1200, 12000)))
        grant = Grant(qm_code=rng.randrange(5), tbs=tbs, rate=rng.randint(1, 1023), rv=rng.randrange(4),
                      map=rng.randrange(64), tbs_lbrm=rng.choice((0, rng.randint(tbs, 3 * tbs))))
        try:
            params = compute_params(grant, tables)
        except Refused:
            continue
        cases.append((rng, grant, params))
    return cases


def naive_selection(codeword, params, r, wrap=None):
    zc = params.zc
    wrap = params.ncb if wrap is None else wrap
    selected = []
    position = params.k0
    while len(selected) < params.e(r):
        index = 2 * zc + position
        if not params.k_prime <= index < params.k:
            selected.append(codeword[index])
        position = (position + 1) % wrap
    return selected


def encoded_block(rng, params, tables):
    info = [rng.getrandbits(1) for _ in range(params.k_prime)] + [0] * params.f
    return ldpc.encode(info, params.bg2, params.zc, params.set_index, tables)

#------------------------------------------------------------------------------
# Circular buffer and bit selection
#------------------------------------------------------------------------------

def test_circular_buffer_fillers(tables):
    for rng, grant, params in random_cases(tables, 1, 30):
        codeword = encoded_block(rng, params, tables)
        buffer = circular_buffer(codeword, params)
        assert len(buffer) == params.n
        fillers = [index for index, bit in enumerate(buffer) if bit is None]
        expected = list(range(max(params.k_prime - 2 * params.zc, 0), params.k - 2 * params.zc))
        assert fillers == expected
        assert [bit for bit in buffer if bit is not None] == \
            codeword[2 * params.zc:params.k_prime] + codeword[params.k:]


def test_selection_against_naive_loop(tables):
    wraps = short = 0
    for rng, grant, params in random_cases(tables, 2, 60):
        codeword = encoded_block(rng, params, tables)
        for r in sorted({0, params.blocks - 1}):
            assert rate_match(codeword, params, r) == naive_selection(codeword, params, r)
        wraps += params.e(0) > params.ncb - params.k0
        short += params.ncb < params.n
    assert wraps > 10 and short > 10


def test_naive_loop_sees_wrong_wrap(tables):
    grant = Grant(qm_code=2, tbs=2000, rate=200, rv=2, map=0, tbs_lbrm=2000)
    params = compute_params(grant, tables)
    assert params.ncb < params.n
    codeword = encoded_block(random.Random(3), params, tables)
    assert rate_match(codeword, params, 0) != naive_selection(codeword, params, 0, wrap=params.n)


def test_selection_start_and_length(tables):
    grant = Grant(qm_code=1, tbs=4000, rate=500, rv=1, map=5)
    params = compute_params(grant, tables)
    codeword = encoded_block(random.Random(4), params, tables)
    selected = rate_match(codeword, params, 0)
    assert len(selected) == params.e(0)
    assert params.k0 >= params.k - 2 * params.zc
    assert selected[:10] == codeword[2 * params.zc + params.k0:2 * params.zc + params.k0 + 10]

#------------------------------------------------------------------------------
# Interleaver
#------------------------------------------------------------------------------

def test_interleaver_known():
    assert interleave(list(range(8)), 1) == list(range(8))
    assert interleave(list(range(8)), 2) == [0, 4, 1, 5, 2, 6, 3, 7]
    assert interleave(list(range(12)), 4) == [0, 3, 6, 9, 1, 4, 7, 10, 2, 5, 8, 11]


@pytest.mark.parametrize("qm", [1, 2, 4, 6, 8])
def test_interleaver_formula(qm):
    length = qm * 37
    e = list(range(length))
    f = interleave(e, qm)
    for j in range(length // qm):
        for i in range(qm):
            assert f[j * qm + i] == e[i * (length // qm) + j]


def test_interleaver_rejects_partial_re():
    with pytest.raises(ValueError):
        interleave([0] * 10, 4)

#------------------------------------------------------------------------------
# Slot codeword
#------------------------------------------------------------------------------

def test_bytes_enter_bit_7_first():
    assert bytes_to_bits(b"\x80\x01") == [1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1]


def test_code_block_crcs(tables):
    rng = random.Random(5)
    grant = Grant(qm_code=2, tbs=40016, rate=900, map=0)
    params = compute_params(grant, tables)
    assert params.blocks == 5
    data = bytes(rng.getrandbits(8) for _ in range(grant.tbs // 8))
    blocks = code_blocks(data, params, tables)
    length, poly = tables.crc[2]
    sequence = []
    for block in blocks:
        assert len(block) == params.k
        assert crc.crc(block[:params.k_prime], length, poly) == 0
        sequence += block[:params.k_prime - 24]
    length, poly = tables.crc[0]
    assert sequence[:grant.tbs] == bytes_to_bits(data)
    assert crc.crc(sequence, length, poly) == 0


def test_single_block_carries_all_bits(tables):
    data = bytes(range(50))
    params = compute_params(Grant(tbs=400, rate=300), tables)
    [block] = code_blocks(data, params, tables)
    length, poly = tables.crc[1]
    assert block == crc.attach(bytes_to_bits(data), length, poly) + [0] * params.f


@pytest.mark.parametrize("tbs, qm_code, rv", [(40016, 2, 0), (40016, 4, 3), (1000, 0, 1), (16000, 3, 2)])
def test_slot_codeword(tables, tbs, qm_code, rv):
    rng = random.Random(tbs + rv)
    grant = Grant(qm_code=qm_code, tbs=tbs, rate=700, rv=rv, map=1, tbs_lbrm=tbs)
    params = compute_params(grant, tables)
    data = bytes(rng.getrandbits(8) for _ in range(tbs // 8))
    bits = codeword_bits(data, grant, params, tables)
    assert len(bits) == params.g

    start = 0
    for r, block in enumerate(code_blocks(data, params, tables)):
        codeword = ldpc.encode(block, params.bg2, params.zc, params.set_index, tables)
        length = params.e(r)
        assert bits[start:start + length] == interleave(naive_selection(codeword, params, r), params.qm)
        start += length
    assert start == params.g


def test_short_block_refused(tables):
    grant = Grant(tbs=400, rate=300)
    params = compute_params(grant, tables)
    with pytest.raises(ValueError):
        codeword_bits(bytes(49), grant, params, tables)
