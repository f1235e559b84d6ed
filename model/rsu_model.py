import argparse
import struct
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field

MULTIPLIER = 0x9E3779B1
CSD_DIGITS = (
    (+1, 31), (+1, 29), (-1, 25), (+1, 22), (-1, 19), (-1, 15),
    (-1, 11), (+1, 9), (-1, 6), (-1, 4), (+1, 0),
)

LANES = 4
BANKS = 8
BINS = 16
BIN_SLOTS = 16

RAY = 0
HIT = 1


# CONFIGURATION

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


@dataclass
class Config:
    exponents: tuple = (8, 8, 8)  # E_x, E_y, E_z
    split_types: int = 1
    age_limit: int = 127  # AGE_LIMIT reset value

    @classmethod
    def from_registers(cls, control=0x1, exponent=0x080808, age_limit=0x7F):
        exponents = tuple(signed8(exponent >> shift) for shift in (0, 8, 16))
        return cls(exponents, control & 1, age_limit & 0x7F)


# GRID CELL

def fp32_bits(value):
    return struct.unpack(">I", struct.pack(">f", value))[0]


def cell_index(bits, exponent):
    sign = (bits >> 31) & 1
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF

    if biased == 0:
        return 128
    if biased == 255:
        if fraction:
            return 0
        return 0 if sign else 255

    # x * 2^(7-E) = +/-(1.m * 2^23) * 2^(e - 150 + 7 - E), floored exactly
    magnitude = (1 << 23) | fraction
    shift = biased - 143 - signed8(exponent)
    scaled = -magnitude if sign else magnitude
    if shift >= 0:
        floored = scaled << shift
    else:
        floored = scaled >> -shift
    return min(max(floored + 128, 0), 255)


# KEY AND HASH

def morton_key(cx, cy, cz, sign_x, sign_y, sign_z):
    key = 0
    for i in range(8):
        key |= ((cx >> i) & 1) << (3 * i)
        key |= ((cy >> i) & 1) << (3 * i + 1)
        key |= ((cz >> i) & 1) << (3 * i + 2)
    return key | (sign_x << 26) | (sign_y << 25) | (sign_z << 24)


def hash_value(record_type, key):
    h = ((record_type & 1) << 27) | (key & 0x7FFFFFF)
    return (h * MULTIPLIER) & 0xFFFFFFFF


def hash_csd(record_type, key):
    h = ((record_type & 1) << 27) | (key & 0x7FFFFFF)
    total = sum(sign * (h << weight) for sign, weight in CSD_DIGITS)
    return total & 0xFFFFFFFF


def bank_of(p):
    return (p >> 29) & 0x7


def bin_of(p, record_type, split_types):
    top = record_type & 1 if split_types else (p >> 25) & 1
    return (top << 3) | ((p >> 26) & 0x7)


def check_of(p):
    return (p >> 17) & 0xFF


def make_entry(ray_id, check):
    return ((check & 0xFF) << 24) | (ray_id & 0xFFFFFF)


# PACKET HEADER

def make_header(record_type, bank, bin_number, count):
    partial = 1 if count < BIN_SLOTS else 0
    return ((record_type & 1) << 15) | (bank << 12) | (bin_number << 8) | ((count - 1) << 4) | (partial << 3)


def decode_header(header):
    return {
        "type": (header >> 15) & 1,
        "bank": (header >> 12) & 7,
        "bin": (header >> 8) & 15,
        "count": ((header >> 4) & 15) + 1,
        "partial": (header >> 3) & 1,
        "zero": header & 7,
    }


# RECORDS

@dataclass
class Record:
    record_type: int
    ray_id: int
    signs: tuple = (0, 0, 0)  # sign_x, sign_y, sign_z
    origin: tuple = (0, 0, 0)  # FP32 bits of x, y, z
    shader_key: int = 0

    def key(self, exponents):
        if self.record_type == HIT:
            return self.shader_key & 0xFFFF
        cells = [cell_index(bits, e) for bits, e in zip(self.origin, exponents)]
        return morton_key(*cells, *self.signs)

    def encode(self):
        lane = 1 << 127
        lane |= (self.record_type & 1) << 126
        lane |= (self.ray_id & 0xFFFFFF) << 96
        if self.record_type == HIT:
            return lane | (self.shader_key & 0xFFFF)
        sx, sy, sz = self.signs
        lane |= (sx << 125) | (sy << 124) | (sz << 123)
        x, y, z = self.origin
        return lane | (z << 64) | (y << 32) | x


def decode_lane(lane):
    if not (lane >> 127) & 1:
        return None
    record_type = (lane >> 126) & 1
    ray_id = (lane >> 96) & 0xFFFFFF
    if record_type == HIT:
        return Record(HIT, ray_id, shader_key=lane & 0xFFFF)
    signs = ((lane >> 125) & 1, (lane >> 124) & 1, (lane >> 123) & 1)
    origin = (lane & 0xFFFFFFFF, (lane >> 32) & 0xFFFFFFFF, (lane >> 64) & 0xFFFFFFFF)
    return Record(RAY, ray_id, signs, origin)


@dataclass
class Placed:
    """A record with everything the core derives from it."""
    record: Record
    beat: int
    lane: int
    key: int
    p: int
    bank: int
    bin: int
    check: int
    entry: int

    @property
    def record_type(self):
        return self.record.record_type


def place(record, config, beat=0, lane=0):
    key = record.key(config.exponents)
    p = hash_value(record.record_type, key)
    bank = bank_of(p)
    bin_number = bin_of(p, record.record_type, config.split_types)
    check = check_of(p)
    return Placed(record, beat, lane, key, p, bank, bin_number, check, make_entry(record.ray_id, check))


# STREAM

@dataclass
class Stream:
    """Beats, applies and flushes in the order they reach the core."""
    events: list = field(default_factory=list)
    config: Config = field(default_factory=Config)

    def beat(self, lanes):
        lanes = list(lanes) + [None] * (LANES - len(lanes))
        self.events.append(("beat", lanes))

    def apply(self, config):
        self.events.append(("apply", config))

    def flush(self):
        self.events.append(("flush", None))

    def placed(self):
        """Yield ('record', Placed) and ('flush', index) in acceptance order."""
        config = self.config
        beat_index = 0
        flush_index = 0
        for kind, payload in self.events:
            if kind == "apply":
                config = payload
            elif kind == "flush":
                yield "flush", flush_index
                flush_index += 1
            else:
                for lane, record in enumerate(payload):
                    if record is not None:
                        yield "record", place(record, config, beat_index, lane)
                beat_index += 1

    def age_enabled(self):
        limits = [self.config.age_limit] + [c.age_limit for k, c in self.events if k == "apply"]
        return any(limits)


@dataclass
class Packet:
    header: int
    entries: list
    reason: str = ""

    def beats(self):
        words = self.entries + [0] * (-len(self.entries) % 4)
        return [words[i:i + 4] for i in range(0, len(words), 4)]


# CANONICAL FILLS

def canonical_packets(stream):
    """One legal outcome: beats in order, lanes 0 to 3 within a beat, ageing ignored.

    Returns the packets per bin in fill order and the entries still held in
    each bin at the end of the stream.
    """
    fills = defaultdict(list)
    packets = defaultdict(list)

    def close(bin_id, reason):
        fill = fills.pop(bin_id)
        header = make_header(fill[0].record_type, bin_id[0], bin_id[1], len(fill))
        packets[bin_id].append(Packet(header, [item.entry for item in fill], reason))

    for kind, item in stream.placed():
        if kind == "flush":
            for bin_id in sorted(fills):
                close(bin_id, "flush")
            continue
        bin_id = (item.bank, item.bin)
        fill = fills.get(bin_id)
        if fill and fill[0].record_type != item.record_type:
            close(bin_id, "closed")
        fills.setdefault(bin_id, []).append(item)
        if len(fills[bin_id]) == BIN_SLOTS:
            close(bin_id, "full")

    held = {bin_id: [item.entry for item in fill] for bin_id, fill in fills.items()}
    return dict(packets), held


def expected_bins(stream):
    """Per bin: the entries of each lane in lane order, with their types."""
    bins = defaultdict(lambda: [[] for _ in range(LANES)])
    for kind, item in stream.placed():
        if kind == "record":
            bins[(item.bank, item.bin)][item.lane].append(item)
    return dict(bins)


# PACKET CHECKER

def check_packets(stream, packets, quiescent=True):
    """Check observed packets, in output order, against the stream.

    packets is a list of (header, entries). Ray IDs are expected to be unique
    within a bin, so that each entry names one record. Returns a list of
    error strings, empty when the packets are legal.
    """
    errors = []
    age_enabled = stream.age_enabled()

    lane_queues = {}
    flushes_after = {}
    flush_count = 0
    records = []
    for kind, item in stream.placed():
        if kind == "flush":
            flush_count += 1
            continue
        records.append((item, flush_count))
    for item, flushes_before in records:
        bin_id = (item.bank, item.bin)
        lane_queues.setdefault(bin_id, [[] for _ in range(LANES)])[item.lane].append(item)
        flushes_after[id(item)] = flush_count - flushes_before

    positions = {bin_id: [0] * LANES for bin_id in lane_queues}

    def heads(bin_id):
        queues = lane_queues.get(bin_id)
        if queues is None:
            return []
        return [queues[l][positions[bin_id][l]] for l in range(LANES) if positions[bin_id][l] < len(queues[l])]

    for index, (header, entries) in enumerate(packets):
        fields = decode_header(header)
        bin_id = (fields["bank"], fields["bin"])
        where = f"packet {index} (bank {bin_id[0]} bin {bin_id[1]})"
        if fields["zero"]:
            errors.append(f"{where}: header bits 2:0 not zero")
        if not 1 <= len(entries) <= BIN_SLOTS:
            errors.append(f"{where}: {len(entries)} entries")
            continue
        if fields["count"] != len(entries):
            errors.append(f"{where}: count field {fields['count']} for {len(entries)} entries")
        if fields["partial"] != (len(entries) < BIN_SLOTS):
            errors.append(f"{where}: partial flag {fields['partial']} for {len(entries)} entries")

        taken = []
        for entry in entries:
            match = next((item for item in heads(bin_id) if item.entry == entry), None)
            if match is None:
                errors.append(f"{where}: entry 0x{entry:08x} is not the next record of any lane for this bin")
                break
            positions[bin_id][match.lane] += 1
            taken.append(match)
        if len(taken) != len(entries):
            continue

        types = {item.record_type for item in taken}
        if types != {fields["type"]}:
            errors.append(f"{where}: header type {fields['type']} with entry types {sorted(types)}")

        if len(entries) < BIN_SLOTS and not age_enabled:
            flushed = flushes_after[id(taken[0])] > 0
            closed = any(item.record_type != fields["type"] for item in heads(bin_id))
            if not (flushed or closed):
                errors.append(f"{where}: partial packet with ageing off, no flush and no type change")

    held = {}
    for bin_id in lane_queues:
        rest = heads(bin_id)
        remaining = sum(len(lane_queues[bin_id][l]) - positions[bin_id][l] for l in range(LANES))
        if remaining:
            held[bin_id] = remaining
            if quiescent:
                last_flush = any(flushes_after[id(item)] for item in rest)
                if last_flush or age_enabled:
                    errors.append(f"bank {bin_id[0]} bin {bin_id[1]}: {remaining} entries never left")
                elif remaining >= BIN_SLOTS or len({item.record_type for item in rest}) > 1:
                    errors.append(f"bank {bin_id[0]} bin {bin_id[1]}: {remaining} entries held in a bin that must leave")
    return errors


# TEXT STREAM

def parse_number(text):
    return int(text, 0)


def parse_coordinate(text):
    if text.lower().startswith("0x"):
        return int(text, 16) & 0xFFFFFFFF
    return fp32_bits(float(text))


def parse_signs(text):
    if len(text) != 3 or any(c not in "01+-" for c in text):
        raise ValueError(f"signs must be three of 0, 1, + or -: {text}")
    return tuple(1 if c in "1-" else 0 for c in text)


def parse_lane(token):
    if token == "-":
        return None
    if token.lower().startswith("0x"):
        return decode_lane(int(token, 16))
    parts = token.split("/")
    if parts[0] == "r" and len(parts) == 6:
        origin = tuple(parse_coordinate(value) for value in parts[3:6])
        return Record(RAY, parse_number(parts[1]), parse_signs(parts[2]), origin)
    if parts[0] == "h" and len(parts) == 3:
        return Record(HIT, parse_number(parts[1]), shader_key=parse_number(parts[2]))
    raise ValueError(f"bad lane: {token}")


def parse_apply(words, config):
    exponents = list(config.exponents)
    split_types = config.split_types
    age_limit = config.age_limit
    for word in words:
        name, _, value = word.partition("=")
        if name == "split":
            split_types = parse_number(value) & 1
        elif name == "exp":
            exponents = [signed8(parse_number(v)) for v in value.split(",")]
            if len(exponents) != 3:
                raise ValueError(f"exp takes three values: {word}")
        elif name == "age":
            age_limit = parse_number(value) & 0x7F
        else:
            raise ValueError(f"unknown setting: {word}")
    return Config(tuple(exponents), split_types, age_limit)


def read_stream(lines):
    stream = Stream()
    config = stream.config
    started = False
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if words[0] == "beat":
                if len(words) > 1 + LANES:
                    raise ValueError("more than four lanes")
                stream.beat([parse_lane(token) for token in words[1:]])
                started = True
            elif words[0] == "apply":
                config = parse_apply(words[1:], config)
                if started:
                    stream.apply(config)
                else:
                    stream.config = config
            elif words[0] == "flush":
                stream.flush()
                started = True
            else:
                raise ValueError(f"unknown line: {words[0]}")
        except ValueError as error:
            raise ValueError(f"line {number}: {error}") from None
    return stream


STREAM_FORMAT = """\
record stream format, one item a line, '#' starts a comment:
  apply [split=0|1] [exp=EX,EY,EZ] [age=N]   configuration from here on
  beat LANE0 LANE1 LANE2 LANE3               one accepted beat, missing lanes are empty
  flush                                       flush after the beats above
lane tokens:
  -                      empty lane
  r/ID/SXSYSZ/X/Y/Z      ray, signs as 0/1 or +/-, X Y Z as decimals or 0x FP32 bits
  h/ID/KEY               hit with a 16-bit shader key
  0x<32 hex digits>      the raw 128-bit lane
"""


def print_report(stream, out, show_keys):
    if show_keys:
        print("# beat lane type ray_id key p bank bin check entry", file=out)
        for kind, item in stream.placed():
            if kind == "flush":
                print("# flush", file=out)
                continue
            print(f"key {item.beat} {item.lane} {item.record_type} 0x{item.record.ray_id:06x} "
                  f"0x{item.key:07x} 0x{item.p:08x} {item.bank} {item.bin} 0x{item.check:02x} "
                  f"0x{item.entry:08x}", file=out)

    packets, held = canonical_packets(stream)
    bins = expected_bins(stream)
    print("# per bin: entries by lane, then packets in fill order", file=out)
    print("# lanes of one beat are taken in lane order here; any order between lanes is legal", file=out)
    for bin_id in sorted(bins):
        bank, bin_number = bin_id
        lanes = bins[bin_id]
        total = sum(len(items) for items in lanes)
        print(f"bin {bank} {bin_number} records {total}", file=out)
        for lane, items in enumerate(lanes):
            if items:
                text = " ".join(f"0x{item.entry:08x}{'h' if item.record_type else 'r'}" for item in items)
                print(f"  lane {lane} {text}", file=out)
        for packet in packets.get(bin_id, []):
            fields = decode_header(packet.header)
            print(f"  packet header 0x{packet.header:04x} type {fields['type']} bank {fields['bank']} "
                  f"bin {fields['bin']} count {fields['count'] - 1} partial {fields['partial']} "
                  f"({packet.reason})", file=out)
            for beat in packet.beats():
                print("    beat " + " ".join(f"0x{word:08x}" for word in beat), file=out)
        if bin_id in held:
            print("  held " + " ".join(f"0x{word:08x}" for word in held[bin_id]), file=out)


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.rsu_model",
        description="Expected packets of the ray sorting unit for a record stream.",
        epilog=STREAM_FORMAT,
        formatter_class=argparse.RawDescriptionHelpFormatter,
    )
    parser.add_argument("stream", nargs="?", default="-", help="record stream file, '-' for standard input")
    parser.add_argument("--keys", action="store_true", help="also print key, hash and fields of every record")
    args = parser.parse_args(argv)

    handle = sys.stdin if args.stream == "-" else open(args.stream)
    with handle:
        try:
            stream = read_stream(handle)
        except ValueError as error:
            parser.error(str(error))
    print_report(stream, sys.stdout, args.keys)
    return 0


if __name__ == "__main__":
    sys.exit(main())
