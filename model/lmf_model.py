"""LMF reference model"""

import argparse
import sys
from dataclasses import dataclass, field

WINDOW = 32
HISTORY_BYTES = 64
MIN_DISTANCE = 4096
MIN_RECORD = 32
ENTRIES = 4
ADDRESS_LIMIT = 1 << 40
POSITION_MASK = ADDRESS_LIMIT - 1


def _crc32c_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            if value & 1:
                value = (value >> 1) ^ 0x82F63B78
            else:
                value >>= 1
        table.append(value)
    return table


def _crc24_table():
    table = []
    for byte in range(256):
        value = byte << 16
        for _ in range(8):
            value <<= 1
            if value & 0x1000000:
                value ^= 0x864CFB
        table.append(value & 0xFFFFFF)
    return table


CRC32C_TABLE = _crc32c_table()
CRC24_TABLE = _crc24_table()


def crc32c(data):
    value = 0xFFFFFFFF
    for byte in data:
        value = (value >> 8) ^ CRC32C_TABLE[(value ^ byte) & 0xFF]
    return value ^ 0xFFFFFFFF


def crc24(data):
    value = 0xB704CE
    for byte in data:
        value = ((value << 8) & 0xFFFFFF) ^ CRC24_TABLE[((value >> 16) ^ byte) & 0xFF]
    return value


@dataclass
class Config:
    mask: int = 0
    table_size: int = 10
    table_base: int = 0
    history_base: int = 0

    def bucket_address(self, bucket):
        return self.table_base + 32 * bucket


@dataclass
class Anchor:
    beat: int
    position: int
    start: int
    fingerprint: int
    bucket: int
    check: int
    candidates: list = field(default_factory=list)
    lengths: list = field(default_factory=list)
    dropped_range: int = 0
    record: tuple = None

    @property
    def set_index(self):
        return self.bucket & 0xFF

    @property
    def tag(self):
        return self.bucket >> 8


@dataclass
class Result:
    anchors: list
    records: list
    table: dict
    touched: set

    @property
    def candidate_count(self):
        return sum(len(anchor.candidates) for anchor in self.anchors)

    @property
    def range_drops(self):
        return sum(anchor.dropped_range for anchor in self.anchors)

    @property
    def fetches(self):
        return self.candidate_count - self.range_drops


def pack_entry(check, start):
    return ((check & 0xFFFFFF) << 40) | (start & POSITION_MASK)


def unpack_bucket(value):
    entries = []
    for slot in range(ENTRIES):
        entry = (value >> (64 * slot)) & ((1 << 64) - 1)
        entries.append((entry >> 40, entry & POSITION_MASK))
    return entries


def pack_bucket(entries):
    value = 0
    for slot, (check, start) in enumerate(entries):
        value |= pack_entry(check, start) << (64 * slot)
    return value


def pack_record(start, source, length):
    return (start & POSITION_MASK) | ((source & POSITION_MASK) << 40) | ((length & 0x7F) << 80)


def unpack_record(value):
    return value & POSITION_MASK, (value >> 40) & POSITION_MASK, (value >> 80) & 0x7F


def fingerprints(stream):
    """Fingerprint of every position from 31 on, as a list indexed by position."""
    values = [None] * len(stream)
    for position in range(WINDOW - 1, len(stream)):
        values[position] = crc32c(stream[position - WINDOW + 1:position + 1])
    return values


def select_anchors(stream, config, values=None):
    if values is None:
        values = fingerprints(stream)
    anchors = []
    for beat in range(len(stream) // 8):
        for position in range(8 * beat, 8 * beat + 8):
            fingerprint = values[position]
            if fingerprint is None or fingerprint & config.mask & 0xFFF:
                continue
            start = position - WINDOW + 1
            anchors.append(Anchor(
                beat=beat,
                position=position,
                start=start,
                fingerprint=fingerprint,
                bucket=(fingerprint >> 12) & ((1 << config.table_size) - 1),
                check=crc24(stream[start:position + 1]),
            ))
            break
    return anchors


def match_length(stream, source, start):
    """Leading equal bytes, where bytes past the end of the stream never match."""
    length = 0
    while length < HISTORY_BYTES and start + length < len(stream):
        if stream[source + length] != stream[start + length]:
            break
        length += 1
    return length


def lookup(entries, anchor):
    """Candidates of an anchor in a bucket, newest first."""
    ranked = []
    for slot, (check, start) in enumerate(entries):
        if check != anchor.check or start >= anchor.start:
            continue
        if anchor.start - start < MIN_DISTANCE:
            continue
        ranked.append((-start, slot, start))
    ranked.sort()
    return [start for _, _, start in ranked]


def insert(entries, anchor):
    victim = min(range(ENTRIES), key=lambda slot: (entries[slot][1], slot))
    entries[victim] = (anchor.check, anchor.start)


def run(stream, config, table=None):
    """Process a whole stream that ends with ENABLE cleared, then a flush.

    The model assumes that no anchor and no candidate is dropped, except by the
    range rule, which depends on the configuration alone. Where the design
    counts any other drop, only ANCHORS and the records that arrived can be
    compared with the model.
    """
    stream = bytes(stream)
    table = dict(table or {})
    buckets = {}
    touched = set()
    records = []
    anchors = select_anchors(stream, config)

    for anchor in anchors:
        if anchor.bucket not in buckets:
            buckets[anchor.bucket] = unpack_bucket(table.get(anchor.bucket, 0))
        entries = buckets[anchor.bucket]
        touched.add(anchor.bucket)

        # Score every candidate that can be fetched
        anchor.candidates = lookup(entries, anchor)
        best = None
        for source in anchor.candidates:
            if config.history_base + source + HISTORY_BYTES - 1 > ADDRESS_LIMIT - 1:
                anchor.dropped_range += 1
                anchor.lengths.append(None)
                continue
            length = match_length(stream, source, anchor.start)
            anchor.lengths.append(length)
            if best is None or length > best[1]:
                best = (source, length)
        if best is not None and best[1] >= MIN_RECORD:
            anchor.record = (anchor.start, best[0], best[1])
            records.append(anchor.record)

        insert(entries, anchor)

    for bucket, entries in buckets.items():
        table[bucket] = pack_bucket(entries)
    return Result(anchors=anchors, records=records, table=table, touched=touched)


def main(argv=None):
    parser = argparse.ArgumentParser(description="LMF reference model")
    parser.add_argument("stream", help="binary stream file")
    parser.add_argument("--mask", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--table-size", type=int, default=10)
    parser.add_argument("--table-base", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--history-base", type=lambda text: int(text, 0), default=0)
    parser.add_argument("--anchors", action="store_true", help="list every anchor")
    arguments = parser.parse_args(argv)

    with open(arguments.stream, "rb") as handle:
        stream = handle.read()
    stream = stream[:len(stream) // 8 * 8]
    config = Config(arguments.mask, arguments.table_size, arguments.table_base, arguments.history_base)
    result = run(stream, config)

    # Print anchors, records and counters
    if arguments.anchors:
        for anchor in result.anchors:
            print(f"anchor beat {anchor.beat} start {anchor.start} bucket {anchor.bucket:#x} "
                  f"check {anchor.check:#08x} candidates {anchor.candidates} lengths {anchor.lengths}")
    for start, source, length in result.records:
        print(f"record start {start} source {source} length {length} "
              f"data {pack_record(start, source, length):032x}")
    print(f"ANCHORS {len(result.anchors)}")
    print(f"RECORDS {len(result.records)}")
    print(f"FETCHES {result.fetches}")
    print(f"DROP_RANGE {result.range_drops}")
    print(f"buckets written {len(result.touched)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
