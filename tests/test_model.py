from collections import Counter
from pathlib import Path

import pytest

from model import hjp_model as hjp

REPO = Path(__file__).resolve().parents[1]
VECTOR_FILE = REPO / "tests" / "cases" / "crc32c_vectors.hex"

EXAMPLE_KEY = 0x0706050403020100
EXAMPLE_HASH = 0x8A2CBC3B


# CRC-32C

def test_crc32c_check_value():
    assert hjp.crc32c(b"123456789") == 0xE3069283


def test_crc32c_iscsi_vectors():
    # iSCSI (RFC 3720), appendix B.4
    assert hjp.crc32c(bytes(32)) == 0x8A9136AA
    assert hjp.crc32c(b"\xff" * 32) == 0x62A8AB43
    assert hjp.crc32c(bytes(range(32))) == 0x46DD794E


def test_example_key_hash():
    assert hjp.key_hash(EXAMPLE_KEY) == EXAMPLE_HASH


# HASH BIT USE

def test_hash_fields_of_example():
    assert hjp.hash_slice(EXAMPLE_HASH) == 3
    assert hjp.bucket_index(EXAMPLE_HASH) == 0x8B2F0E
    assert hjp.filter_block(EXAMPLE_HASH) == 0x8A
    assert hjp.filter_bits(EXAMPLE_HASH) == (0x3B, 0xBC, 0x2C)


def test_bucket_mask_and_base():
    assert hjp.bucket_index(EXAMPLE_HASH, 0x0000FF) == 0x0E
    assert hjp.bucket_index(EXAMPLE_HASH, 0) == 0
    assert hjp.first_bucket_address(EXAMPLE_HASH, 0x10_0000_0000, 0x0000FF) == 0x10_0000_0380
    assert hjp.first_bucket_address(EXAMPLE_HASH, 0, 0x00FFFFFF) == 0x8B2F0E * 64


def test_bucket_address_wraps_at_40_bits():
    assert hjp.first_bucket_address(EXAMPLE_HASH, 0xFF_FFFF_FFC0, 0x2) == 0x40


# BUCKET FORMAT

def test_bucket_round_trip():
    rdata = hjp.encode_bucket([(1, 2), (False, 3, 4), (5, 6)], 0x12_3456_7880)
    bucket = hjp.decode_bucket(rdata)
    assert bucket.slots == (hjp.Slot(True, 1, 2), hjp.Slot(False, 3, 4), hjp.Slot(True, 5, 6))
    assert bucket.next_address == 0x12_3456_7880


def test_next_address_uses_bits_39_to_6():
    rdata = hjp.encode_bucket([], 0xFFFF_FF00_0000_003F)
    assert hjp.decode_bucket(rdata).next_address == 0
    rdata = hjp.encode_bucket([], 0xFFFF_FFFF_FFFF_FFFF)
    assert hjp.decode_bucket(rdata).next_address == 0xFF_FFFF_FFC0


def test_unused_bits_are_ignored():
    rdata = hjp.encode_bucket([(7, 8)]) | (((1 << 61) - 1) << 387)
    assert hjp.decode_bucket(rdata) == hjp.decode_bucket(hjp.encode_bucket([(7, 8)]))


# PROBES

KEY = 0x0000_1111_2222_3333
OTHER = 0x0000_1111_2222_3334
ROW = 0xABCD
CONFIG = hjp.SliceConfig(table_base=0x40_0000_0000, bucket_mask=0x3F, chain_limit=4)
FIRST = hjp.first_bucket_address(hjp.key_hash(KEY), CONFIG.table_base, CONFIG.bucket_mask)
SECOND = 0x40_0010_0000
THIRD = 0x40_0020_0000


def chained_table():
    memory = hjp.Memory()
    memory.buckets[FIRST] = hjp.encode_bucket([(OTHER, 1), (KEY, 10), (False, KEY, 11)], SECOND)
    memory.buckets[SECOND] = hjp.encode_bucket([(KEY, 20), (KEY, 21), (OTHER, 2)], THIRD)
    memory.buckets[THIRD] = hjp.encode_bucket([(OTHER, 3)])
    return memory


def test_first_bucket_is_in_the_masked_table():
    assert CONFIG.table_base <= FIRST < CONFIG.table_base + 64 * 64
    assert FIRST % 64 == 0


def test_chain_results():
    outcome = hjp.probe(KEY, ROW, chained_table(), CONFIG)
    assert outcome.results == Counter({(ROW, 10): 1, (ROW, 20): 1, (ROW, 21): 1})
    assert outcome.addresses == [FIRST, SECOND, THIRD]
    assert not outcome.chain_error
    assert not outcome.resp_error


def test_same_payload_in_two_slots_gives_two_results():
    memory = hjp.Memory()
    memory.buckets[FIRST] = hjp.encode_bucket([(KEY, 5), (KEY, 5), (KEY, 6)])
    outcome = hjp.probe(KEY, ROW, memory, CONFIG)
    assert outcome.results == Counter({(ROW, 5): 2, (ROW, 6): 1})


def test_missing_key_gives_nothing():
    outcome = hjp.probe(OTHER ^ 0xFF00, ROW, chained_table(), CONFIG)
    assert outcome.results == Counter()


def test_self_pointing_bucket_stops_at_chain_limit():
    memory = hjp.Memory()
    memory.buckets[FIRST] = hjp.encode_bucket([(KEY, 9)], FIRST)
    outcome = hjp.probe(KEY, ROW, memory, CONFIG)
    assert outcome.addresses == [FIRST] * 4
    assert outcome.results == Counter({(ROW, 9): 4})
    assert outcome.chain_error


def test_chain_of_exactly_the_limit_is_no_error():
    config = hjp.SliceConfig(CONFIG.table_base, CONFIG.bucket_mask, chain_limit=3)
    outcome = hjp.probe(KEY, ROW, chained_table(), config)
    assert len(outcome.addresses) == 3
    assert not outcome.chain_error

    config.chain_limit = 2
    outcome = hjp.probe(KEY, ROW, chained_table(), config)
    assert outcome.addresses == [FIRST, SECOND]
    assert outcome.results == Counter({(ROW, 10): 1, (ROW, 20): 1, (ROW, 21): 1})
    assert outcome.chain_error


def test_chain_limit_zero_means_256():
    memory = hjp.Memory()
    memory.buckets[FIRST] = hjp.encode_bucket([(KEY, 9)], FIRST)
    config = hjp.SliceConfig(CONFIG.table_base, CONFIG.bucket_mask, chain_limit=0)
    outcome = hjp.probe(KEY, ROW, memory, config)
    assert len(outcome.addresses) == 256
    assert outcome.chain_error


def test_error_response_keeps_earlier_results():
    memory = chained_table()
    memory.error_responses[SECOND] = 2
    outcome = hjp.probe(KEY, ROW, memory, CONFIG)
    assert outcome.results == Counter({(ROW, 10): 1})
    assert outcome.addresses == [FIRST, SECOND]
    assert outcome.resp_error
    assert not outcome.chain_error


def test_error_response_on_first_bucket():
    memory = chained_table()
    memory.error_responses[FIRST] = 3
    outcome = hjp.probe(KEY, ROW, memory, CONFIG)
    assert outcome.results == Counter()
    assert outcome.resp_error


# FILTER

def vector_keys():
    return hjp.crc32c_vector_keys()


def test_filter_has_no_false_negative():
    bloom = hjp.BloomFilter()
    for key in vector_keys():
        bloom.insert(hjp.key_hash(key))
    assert all(bloom.test(hjp.key_hash(key)) for key in vector_keys())


def test_insert_sets_exactly_three_bits():
    bloom = hjp.BloomFilter()
    bloom.insert(EXAMPLE_HASH)
    assert bloom.blocks[0x8A] == (1 << 0x3B) | (1 << 0xBC) | (1 << 0x2C)
    assert sum(1 for word in bloom.blocks if word) == 1


def test_cleared_filter_fails_every_probe_unless_bypass():
    engine = hjp.Engine(bypass=False)
    for key in vector_keys():
        engine.build(key)
    engine.clear_filter()
    for key in vector_keys():
        engine.probe(key, 0)
    assert engine.counters["FILTER_PASS"] == 0

    engine.bypass = True
    for key in vector_keys():
        engine.probe(key, 0)
    assert engine.counters["FILTER_PASS"] == len(vector_keys())


# COUNTERS

def test_counters_for_traffic():
    memory = chained_table()
    configs = [hjp.SliceConfig() for _ in range(hjp.SLICES)]
    target = hjp.hash_slice(hjp.key_hash(KEY))
    configs[target] = CONFIG
    engine = hjp.Engine(memory, configs, bypass=False)

    def beat(lanes):
        tdata = 0
        for lane, (key, row_id) in enumerate(lanes):
            tdata |= (key << (128 * lane)) | (row_id << (128 * lane + 64))
        return tdata

    absent = next(key for key in vector_keys() if not engine.filter.test(hjp.key_hash(key))
                  and key not in (KEY, OTHER))
    engine.beat(beat([(KEY, 0), (OTHER, 0)]), 0b111)
    engine.beat(beat([(KEY, ROW), (absent, 1)]), 0b011)
    engine.beat(beat([(0, 0), (KEY, ROW + 1)]), 0b010)
    engine.beat(beat([(KEY, 7)]), 0b000)

    assert engine.counters == {"PROBES_IN": 3, "BUILD_IN": 2, "FILTER_PASS": 2, "RESULTS_OUT": 6}
    assert engine.slice_counters[target] == {
        "PROBES": 2, "BUCKETS": 6, "RESULTS": 6, "CHAIN_ERRORS": 0, "RESP_ERRORS": 0,
    }
    assert engine.results == Counter({(ROW, 10): 1, (ROW, 20): 1, (ROW, 21): 1,
                                      (ROW + 1, 10): 1, (ROW + 1, 20): 1, (ROW + 1, 21): 1})


def test_error_counters():
    memory = hjp.Memory()
    memory.buckets[FIRST] = hjp.encode_bucket([(KEY, 9)], FIRST)
    configs = [hjp.SliceConfig() for _ in range(hjp.SLICES)]
    target = hjp.hash_slice(hjp.key_hash(KEY))
    configs[target] = CONFIG
    engine = hjp.Engine(memory, configs)
    engine.probe(KEY, ROW)
    memory.error_responses[FIRST] = 2
    engine.probe(KEY, ROW)
    assert engine.slice_counters[target] == {
        "PROBES": 2, "BUCKETS": 5, "RESULTS": 4, "CHAIN_ERRORS": 1, "RESP_ERRORS": 1,
    }


# THROUGHPUT

def test_throughput_bound():
    assert hjp.throughput_bound() == pytest.approx(256 / 131)
    assert round(hjp.throughput_bound(), 2) == 1.95
    assert hjp.throughput_bound(latency=125) == 2.0
    assert hjp.throughput_bound(entries=48, latency=128) == pytest.approx(192 / 131)


# VECTOR FILE

def test_vector_keys_cover_every_slice():
    keys = vector_keys()
    assert len(keys) == 64
    assert len(set(keys)) == 64
    assert Counter(hjp.hash_slice(hjp.key_hash(key)) for key in keys) == {0: 16, 1: 16, 2: 16, 3: 16}
    assert {0, (1 << 64) - 1, EXAMPLE_KEY} <= set(keys)


def test_vector_file_matches_generator(tmp_path):
    fresh = tmp_path / "crc32c_vectors.hex"
    hjp.write_crc32c_vectors(fresh)
    assert VECTOR_FILE.read_text() == fresh.read_text()
    assert f"{EXAMPLE_KEY:016x}{EXAMPLE_HASH:08x}" in VECTOR_FILE.read_text().split()
