import argparse
from collections import Counter
from dataclasses import dataclass, field
from pathlib import Path

MASK32 = (1 << 32) - 1
MASK40 = (1 << 40) - 1
MASK64 = (1 << 64) - 1

SLICES = 4
FILTER_BLOCKS = 256
FILTER_BLOCK_BITS = 256
SLOTS = 3
BUCKET_BYTES = 64
NEXT_ADDRESS_MASK = MASK40 & ~(BUCKET_BYTES - 1)  # next-bucket field bits [39:6]
RESP_OKAY = 0


# CRC-32C

CRC32C_POLY = 0x82F63B78


def _crc32c_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC32C_POLY
            else:
                crc >>= 1
        table.append(crc)
    return table


_CRC32C_TABLE = _crc32c_table()


def crc32c(data: bytes) -> int:
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ _CRC32C_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


def key_hash(key: int) -> int:
    return crc32c((key & MASK64).to_bytes(8, "little"))


# HASH BIT USE

def hash_slice(hash_value: int) -> int:
    return hash_value & 0x3


def bucket_index(hash_value: int, bucket_mask: int = 0x00FFFFFF) -> int:
    return (hash_value >> 2) & 0x00FFFFFF & bucket_mask


def first_bucket_address(hash_value: int, table_base: int, bucket_mask: int) -> int:
    return (table_base + bucket_index(hash_value, bucket_mask) * BUCKET_BYTES) & MASK40


def filter_block(hash_value: int) -> int:
    return (hash_value >> 24) & 0xFF


def filter_bits(hash_value: int) -> tuple:
    return (hash_value & 0xFF, (hash_value >> 8) & 0xFF, (hash_value >> 16) & 0xFF)


# FILTER

class BloomFilter:
    def __init__(self):
        self.blocks = [0] * FILTER_BLOCKS

    def clear(self):
        self.blocks = [0] * FILTER_BLOCKS

    def insert(self, hash_value: int):
        block = filter_block(hash_value)
        for bit in filter_bits(hash_value):
            self.blocks[block] |= 1 << bit

    def test(self, hash_value: int) -> bool:
        word = self.blocks[filter_block(hash_value)]
        return all((word >> bit) & 1 for bit in filter_bits(hash_value))


# BUCKET FORMAT

@dataclass(frozen=True)
class Slot:
    valid: bool
    key: int
    payload: int


@dataclass(frozen=True)
class Bucket:
    slots: tuple
    next_address: int


def decode_bucket(rdata: int) -> Bucket:
    slots = []
    for i in range(SLOTS):
        key = (rdata >> (128 * i)) & MASK64
        payload = (rdata >> (128 * i + 64)) & MASK64
        valid = bool((rdata >> (384 + i)) & 1)
        slots.append(Slot(valid, key, payload))
    next_address = (rdata >> 448) & NEXT_ADDRESS_MASK
    return Bucket(tuple(slots), next_address)


def encode_bucket(slots, next_address: int = 0) -> int:
    """Build a 512-bit R beat from up to three (key, payload) or (valid, key, payload) slots."""
    rdata = 0
    for i, slot in enumerate(slots):
        if len(slot) == 2:
            valid, (key, payload) = True, slot
        else:
            valid, key, payload = slot
        rdata |= (key & MASK64) << (128 * i)
        rdata |= (payload & MASK64) << (128 * i + 64)
        rdata |= int(bool(valid)) << (384 + i)
    rdata |= (next_address & MASK64) << 448
    return rdata


# MEMORY IMAGE AND SLICE CONFIGURATION

@dataclass
class Memory:
    buckets: dict = field(default_factory=dict)  # byte address to 512-bit R data
    error_responses: dict = field(default_factory=dict)  # byte address to RRESP

    def read(self, address: int) -> tuple:
        # An address that was never written reads as zero, an empty bucket that ends its chain.
        return self.error_responses.get(address, RESP_OKAY), self.buckets.get(address, 0)


@dataclass
class SliceConfig:
    table_base: int = 0
    bucket_mask: int = 0x00FFFFFF
    chain_limit: int = 16

    def buckets_allowed(self) -> int:
        limit = self.chain_limit & 0xFF
        return 256 if limit == 0 else limit


# PROBE

@dataclass
class ProbeOutcome:
    results: Counter
    addresses: list
    chain_error: bool = False
    resp_error: bool = False


def probe(key: int, row_id: int, memory: Memory, config: SliceConfig) -> ProbeOutcome:
    hash_value = key_hash(key)
    address = first_bucket_address(hash_value, config.table_base, config.bucket_mask)
    outcome = ProbeOutcome(Counter(), [])
    limit = config.buckets_allowed()

    while True:
        outcome.addresses.append(address)
        rresp, rdata = memory.read(address)
        if rresp != RESP_OKAY:
            outcome.resp_error = True
            return outcome

        bucket = decode_bucket(rdata)
        for slot in bucket.slots:
            if slot.valid and slot.key == key & MASK64:
                outcome.results[(row_id & MASK64, slot.payload)] += 1

        if bucket.next_address == 0:
            return outcome
        if len(outcome.addresses) == limit:
            outcome.chain_error = True
            return outcome
        address = bucket.next_address


# ENGINE

TOP_COUNTERS = ("PROBES_IN", "BUILD_IN", "FILTER_PASS", "RESULTS_OUT")
SLICE_COUNTERS = ("PROBES", "BUCKETS", "RESULTS", "CHAIN_ERRORS", "RESP_ERRORS")


class Engine:
    def __init__(self, memory: Memory = None, configs=None, bypass: bool = True):
        self.memory = memory if memory is not None else Memory()
        self.configs = list(configs) if configs is not None else [SliceConfig() for _ in range(SLICES)]
        self.bypass = bypass
        self.filter = BloomFilter()
        self.results = Counter()
        self.counters = {name: 0 for name in TOP_COUNTERS}
        self.slice_counters = [{name: 0 for name in SLICE_COUNTERS} for _ in range(SLICES)]

    def build(self, key: int):
        self.counters["BUILD_IN"] += 1
        self.filter.insert(key_hash(key))

    def clear_filter(self):
        self.filter.clear()

    def probe(self, key: int, row_id: int) -> Counter:
        self.counters["PROBES_IN"] += 1
        hash_value = key_hash(key)
        if not (self.bypass or self.filter.test(hash_value)):
            return Counter()
        self.counters["FILTER_PASS"] += 1

        index = hash_slice(hash_value)
        counters = self.slice_counters[index]
        outcome = probe(key, row_id, self.memory, self.configs[index])
        found = sum(outcome.results.values())
        counters["PROBES"] += 1
        counters["BUCKETS"] += len(outcome.addresses)
        counters["RESULTS"] += found
        counters["CHAIN_ERRORS"] += int(outcome.chain_error)
        counters["RESP_ERRORS"] += int(outcome.resp_error)
        self.counters["RESULTS_OUT"] += found
        self.results.update(outcome.results)
        return outcome.results

    def beat(self, tdata: int, tuser: int):
        build = bool((tuser >> 2) & 1)
        for lane in range(2):
            if not (tuser >> lane) & 1:
                continue
            key = (tdata >> (128 * lane)) & MASK64
            row_id = (tdata >> (128 * lane + 64)) & MASK64
            if build:
                self.build(key)
            else:
                self.probe(key, row_id)


# THROUGHPUT

def throughput_bound(entries: int = 64, latency: int = 128, own_cycles: int = 3,
                     slices: int = SLICES, input_rate: float = 2.0) -> float:
    """Probes a cycle for single-bucket probes spread evenly over the slices."""
    return min(input_rate, slices * entries / (latency + own_cycles))


# CRC VECTORS

EDGE_KEYS = (
    0x0000000000000000,
    0xFFFFFFFFFFFFFFFF,
    0x0706050403020100,
    0x0000000000000001,
    0x8000000000000000,
    0x00000000FFFFFFFF,
    0xFFFFFFFF00000000,
    0x5555555555555555,
    0xAAAAAAAAAAAAAAAA,
    0x0123456789ABCDEF,
)
VECTOR_COUNT = 64
VECTOR_SEED = 0x4B494C4E


def _splitmix64(state: int):
    while True:
        state = (state + 0x9E3779B97F4A7C15) & MASK64
        value = state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        yield value ^ (value >> 31)


def crc32c_vector_keys() -> list:
    keys = list(EDGE_KEYS)
    per_slice = Counter(hash_slice(key_hash(key)) for key in keys)
    quota = VECTOR_COUNT // SLICES

    # Fill every hash[1:0] value up to an even share
    for key in _splitmix64(VECTOR_SEED):
        if len(keys) == VECTOR_COUNT:
            break
        index = hash_slice(key_hash(key))
        if per_slice[index] < quota and key not in keys:
            keys.append(key)
            per_slice[index] += 1
    return keys


def crc32c_vector_lines() -> list:
    return [f"{key:016x}{key_hash(key):08x}" for key in crc32c_vector_keys()]


def write_crc32c_vectors(path) -> None:
    """Write the CRC-32C vector file that the testbench reads with $readmemh.

    tests/cases/crc32c_vectors.hex is generated by this function, through
    ``python3 -m model.hjp_model --vectors tests/cases/crc32c_vectors.hex``.
    Every line is one 96-bit word {key[63:0], hash[31:0]} in 24 hex digits.
    The file has no comment line, so that $readmemh reads it from the first
    line. The keys are the edge keys above, then keys from a fixed splitmix64
    sequence until each value of hash[1:0] has 16 keys.
    """
    Path(path).write_text("\n".join(crc32c_vector_lines()) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.hjp_model")
    parser.add_argument("--vectors", metavar="FILE", help="write the CRC-32C vector file")
    parser.add_argument("--throughput", action="store_true", help="print the throughput bound")
    parser.add_argument("--latency", type=int, default=128)
    parser.add_argument("--entries", type=int, default=64)
    parser.add_argument("--own-cycles", type=int, default=3)
    args = parser.parse_args(argv)

    if args.vectors:
        write_crc32c_vectors(args.vectors)
    if args.throughput:
        rate = throughput_bound(args.entries, args.latency, args.own_cycles)
        print(f"probes_per_cycle {rate:.4f}")
    if not (args.vectors or args.throughput):
        parser.print_help()


if __name__ == "__main__":
    main()
