"""Reference model tests"""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import lmf_model as model  # noqa: E402


def random_stream(seed, length):
    generator = random.Random(seed)
    return bytearray(generator.getrandbits(8) for _ in range(length))


def anchor_at(start, check=0x123456, bucket=0):
    return model.Anchor(beat=0, position=start + 31, start=start, fingerprint=0, bucket=bucket, check=check)


# Published check values

def test_crc32c_check_value():
    assert model.crc32c(b"123456789") == 0xE3069283


def test_crc24_openpgp_check_value():
    assert model.crc24(b"123456789") == 0x21CF02


# Bucket layout

def test_entry_layout():
    value = model.pack_bucket([(0xABCDEF, 0x12_3456_789A), (0, 0), (1, 2), (0xFFFFFF, model.POSITION_MASK)])
    assert value & ((1 << 64) - 1) == 0xABCDEF_12_3456_789A
    assert model.unpack_bucket(value)[3] == (0xFFFFFF, model.POSITION_MASK)


def test_record_layout():
    value = model.pack_record(0x10, 0x20, 64)
    assert value == (64 << 80) | (0x20 << 40) | 0x10
    assert model.unpack_record(value) == (0x10, 0x20, 64)


def test_bucket_index_follows_table_size():
    stream = random_stream(1, 256)
    for table_size in (10, 14, 20):
        config = model.Config(mask=0, table_size=table_size)
        for anchor in model.select_anchors(stream, config):
            assert anchor.bucket == (anchor.fingerprint >> 12) % (1 << table_size)
            assert anchor.set_index == (anchor.fingerprint >> 12) & 0xFF
            assert anchor.tag < (1 << (table_size - 8))


# Anchors

def test_first_anchor_needs_a_full_window():
    stream = random_stream(2, 128)
    anchors = model.select_anchors(stream, model.Config(mask=0))
    assert anchors[0].position == 31
    assert anchors[0].start == 0
    assert [anchor.beat for anchor in anchors] == list(range(3, 16))
    assert [anchor.position for anchor in anchors[1:]] == [8 * beat for beat in range(4, 16)]


def test_anchor_is_lowest_eligible_position():
    stream = random_stream(3, 4096)
    config = model.Config(mask=0x00F)
    values = model.fingerprints(stream)
    for anchor in model.select_anchors(stream, config, values):
        assert values[anchor.position] & 0xF == 0
        for position in range(max(31, 8 * anchor.beat), anchor.position):
            assert values[position] & 0xF != 0


def test_anchor_fingerprint_is_window_crc():
    stream = random_stream(4, 512)
    for anchor in model.select_anchors(stream, model.Config(mask=0x3)):
        window = stream[anchor.start:anchor.start + 32]
        assert anchor.fingerprint == model.crc32c(window)
        assert anchor.check == model.crc24(window)


# Candidates and replacement

def test_candidate_distance_and_order():
    entries = [(0x123456, 900), (0x123456, 5000 - 4095), (0x123456, 5000 - 4096), (0x111111, 100)]
    assert model.lookup(entries, anchor_at(5000)) == [904, 900]


def test_entry_at_or_after_anchor_never_qualifies():
    entries = [(0x123456, 9000), (0x123456, 5000), (0x123456, 0), (0, 0)]
    assert model.lookup(entries, anchor_at(5000)) == [0]


def test_equal_starts_rank_by_slot():
    entries = [(7, 10), (7, 20), (7, 20), (7, 5)]
    assert model.lookup(entries, anchor_at(8000, check=7)) == [20, 20, 10, 5]


def test_replacement_takes_lowest_start():
    entries = [(0, 0)] * 4
    for start in (100, 200, 300, 400, 500):
        model.insert(entries, anchor_at(start))
    assert [start for _, start in entries] == [500, 200, 300, 400]


# Scoring

def copy_block(stream, source, target, length):
    stream[target:target + length] = stream[source:source + length]


def test_repeated_block_gives_full_record():
    stream = random_stream(5, 6400)
    copy_block(stream, 1000, 6000, 200)
    result = model.run(stream, model.Config(mask=0))
    assert (6001, 1001, 64) in result.records
    for start, source, length in result.records:
        assert stream[start:start + length] == stream[source:source + length]
        assert start - source >= 4096


def test_stream_end_limits_length():
    stream = random_stream(6, 6048)
    copy_block(stream, 1000, 6000, 48)
    result = model.run(stream, model.Config(mask=0))
    assert (6001, 1001, 47) in result.records


def test_tie_goes_to_newer_source():
    stream = random_stream(7, 10400)
    copy_block(stream, 1000, 5200, 120)
    copy_block(stream, 1000, 10000, 120)
    result = model.run(stream, model.Config(mask=0))
    assert (10001, 5201, 64) in result.records


def test_longer_older_source_wins():
    stream = random_stream(8, 10400)
    copy_block(stream, 1000, 5200, 50)
    copy_block(stream, 1000, 10000, 120)
    result = model.run(stream, model.Config(mask=0))
    assert (10001, 1001, 64) in result.records


def test_range_rule_drops_fetch():
    stream = random_stream(9, 6400)
    copy_block(stream, 1000, 6000, 200)
    result = model.run(stream, model.Config(mask=0, history_base=(1 << 40) - 1024))
    assert (6001, 1001, 64) not in result.records
    assert result.range_drops > 0


def test_range_rule_keeps_last_byte():
    stream = random_stream(9, 6400)
    copy_block(stream, 1000, 6000, 200)
    result = model.run(stream, model.Config(mask=0, history_base=(1 << 40) - 1065))
    assert (6001, 1001, 64) in result.records


def test_initial_table_is_used():
    stream = random_stream(10, 1024)
    anchors = model.select_anchors(stream, model.Config(mask=0))
    first = anchors[0]
    table = {first.bucket: model.pack_bucket([(first.check, 0), (0, 0), (0, 0), (0, 0)])}
    result = model.run(stream, model.Config(mask=0), table)
    entries = model.unpack_bucket(result.table[first.bucket])
    assert (first.check, 0) in entries
    assert (first.check, first.start) in entries
