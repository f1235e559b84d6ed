import argparse
import random
import sys
import time
from collections import deque
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, field

LANES = 4
BANKS = 8
BINS = 16
SLOTS = 16
FRONT_STAGES = 5  # input register and K1 to K4


@dataclass
class Options:
    depth: int = 4
    age_limit: int = 0
    channels: int = 2
    buffers: int = 2  # packet buffers per channel
    offer_registered: bool = True  # False loads the offer at the edge of the 16th allocation
    offer_lead: int = 2  # edges before a bank's last read at which it may show its next offer
    output_delay: int = 0  # extra edges between the packet buffer and the output register


@dataclass
class Stats:
    cycles: int = 0
    accepted: list = field(default_factory=list)  # per cycle, records accepted at its closing edge
    hold: int = 0
    packets: list = field(default_factory=list)  # (first beat edge, bank, bin, count, record ids)
    allocations: list = field(default_factory=list)  # (edge, bank, bin, record id) when tracing
    claims: list = field(default_factory=list)  # (claim edge, bank, bin, channel, count) when tracing
    claim_count: int = 0
    partial: int = 0
    words_read: int = 0
    output_beats: int = 0
    no_offer: int = 0  # cycles with a channel able to claim and no offer to take
    buffers_full: int = 0  # channel cycles with every packet buffer taken
    inside: int = 0  # records still in the block at the end
    accepted_total: int = 0

    def rate(self, first, last):
        window = self.accepted[first:last]
        return sum(window) / max(len(window), 1)


# WORKLOADS

def uniform_workload(seed):
    generator = random.Random(seed)
    randrange = generator.randrange

    def beat(cycle):
        return [(randrange(BANKS), randrange(BINS)) for _ in range(LANES)]
    return beat


def burst_workload(records, bank=0, bin_number=0):
    beats = (records + LANES - 1) // LANES
    sent = [0]

    def beat(cycle):
        if sent[0] >= beats:
            return None
        sent[0] += 1
        return [(bank, bin_number)] * LANES
    return beat


# CYCLE MODEL

class Bank:
    def __init__(self):
        self.fifos = [deque() for _ in range(LANES)]
        self.round_robin = 0
        self.count = [0] * BINS
        self.contents = [[] for _ in range(BINS)]  # record ids in allocation order
        self.stamp = [0] * BINS
        self.eligible = 0  # bit per bin: full or aged
        self.pointer = 0
        self.offer = None  # (bin, full) registered
        self.claim = None  # (bin, packet) registered by the drain, acts at the next edge
        self.reads_end = -1  # edge of the last read of the packet in progress
        self.age_pending = -1  # bin that passed the first age stage last cycle
        self.old = 0  # bit per bin: waited 128 epochs or more

    def candidate(self, mask):
        if not mask:
            return None
        rotated = ((mask >> self.pointer) | (mask << (BINS - self.pointer))) & 0xFFFF
        low = (rotated & -rotated).bit_length() - 1
        bin_number = (low + self.pointer) % BINS
        return bin_number, self.count[bin_number] == SLOTS


class Channel:
    def __init__(self):
        self.buffers_used = 0
        self.ready_edge = 0  # earliest edge at which its next claim may act
        self.waiting = None  # partial packet whose count the drain has not yet seen
        self.reads = 0


class Packet:
    __slots__ = ("channel", "claim_edge", "bank", "bin", "count", "entries", "start_edge")

    def __init__(self, channel, bank, bin_number):
        self.channel = channel
        self.bank = bank
        self.bin = bin_number
        self.claim_edge = None
        self.count = None
        self.entries = None
        self.start_edge = None


def simulate(cycles, options, workload, trace=False):
    depth = options.depth
    banks = [Bank() for _ in range(BANKS)]
    channels = [Channel() for _ in range(options.channels)]
    credits = [[depth] * BANKS for _ in range(LANES)]
    credit_returns = [[] for _ in range(4)]
    front = deque([None] * FRONT_STAGES)
    main = [None] * LANES
    skid = [None] * LANES
    hold = False
    claim_queue = deque()  # packets in claim order
    output_packet = None
    output_beat = 0
    output_beats = 0
    bank_pointer = 0
    channel_priority = 0
    claimed_bank = -1  # bank named by the claim register in this cycle
    next_id = 0
    stats = Stats(cycles=cycles)
    accepted = stats.accepted
    age_limit = options.age_limit
    registered = options.offer_registered
    offer_lead = options.offer_lead

    for cycle in range(cycles):
        edge = cycle + 1

        # CREDITS
        slot = credit_returns[cycle % 4]
        for lane, bank_number in slot:
            credits[lane][bank_number] += 1
        slot.clear()

        # LANE SEND
        writes = []
        sent = [False] * LANES
        for lane in range(LANES):
            entry = main[lane]
            if entry is not None and credits[lane][entry[0]] > 0:
                credits[lane][entry[0]] -= 1
                writes.append((lane, entry))
                sent[lane] = True

        # BANKS
        offers = [bank.offer for bank in banks]
        epoch = (cycle >> 4) & 0xFF
        scan = cycle & 15
        for number, bank in enumerate(banks):
            claim = bank.claim
            claimed_bin = claim[0] if claim is not None else -1
            count = bank.count

            # candidate from the state of this cycle, less the bin being claimed
            if claim is not None:
                bank.pointer = (claimed_bin + 1) % BINS
            candidate = bank.candidate(bank.eligible & ~(1 << claimed_bin) if claim is not None else bank.eligible)

            # age check, second stage then first
            if bank.age_pending >= 0:
                pending = bank.age_pending
                if count[pending] and pending != claimed_bin:
                    bank.eligible |= 1 << pending
                bank.age_pending = -1
            waited = (epoch - bank.stamp[scan]) & 0xFF
            if count[scan] and waited >= 128:
                bank.old |= 1 << scan
            if age_limit and count[scan] and (waited >= age_limit or (bank.old >> scan) & 1):
                bank.age_pending = scan

            # arbiter
            fifos = bank.fifos
            start = bank.round_robin
            for step in range(LANES):
                lane = (start + step) & 3
                fifo = fifos[lane]
                if fifo:
                    bin_number = fifo[0][1]
                    if count[bin_number] < SLOTS and bin_number != claimed_bin:
                        entry = fifo.popleft()
                        if count[bin_number] == 0:
                            bank.stamp[bin_number] = (epoch + (scan >= bin_number)) & 0xFF
                        count[bin_number] += 1
                        bank.contents[bin_number].append(entry[2])
                        if count[bin_number] == SLOTS:
                            bank.eligible |= 1 << bin_number
                        credit_returns[(cycle + 2) % 4].append((lane, number))
                        bank.round_robin = (lane + 1) & 3
                        if trace:
                            stats.allocations.append((edge, number, bin_number, entry[2]))
                        break

            # claim acts at this edge
            if claim is not None:
                bin_number, packet = claim
                n = count[bin_number]
                count[bin_number] = 0
                packet.entries = bank.contents[bin_number]
                bank.contents[bin_number] = []
                bank.eligible &= ~(1 << bin_number)
                bank.old &= ~(1 << bin_number)
                words = (n + 1) // 2
                packet.claim_edge = edge
                packet.count = n
                packet.start_edge = edge + 4 + words // 2 + options.output_delay
                bank.reads_end = edge + words
                channels[packet.channel].reads += words
                stats.words_read += words
                stats.partial += n < SLOTS
                if trace:
                    stats.claims.append((edge, number, bin_number, packet.channel, n))
                bank.claim = None

            # offer register, shown once at most one read of the packet is left
            if edge >= bank.reads_end - offer_lead:
                bank.offer = candidate if registered else bank.candidate(bank.eligible)
            else:
                bank.offer = None

        # FIFO WRITES
        for lane, entry in writes:
            banks[entry[0]].fifos[lane].append(entry)

        # DRAIN CLAIM
        able = []
        for step in range(options.channels):
            number = (channel_priority + step) % options.channels
            channel = channels[number]
            if channel.waiting is not None and channel.waiting.claim_edge is not None \
                    and edge >= channel.waiting.claim_edge + 2:
                claim_edge = channel.waiting.claim_edge
                channel.ready_edge = max(claim_edge + 3, claim_edge + (channel.waiting.count + 1) // 2)
                channel.waiting = None
            if channel.buffers_used >= options.buffers:
                stats.buffers_full += 1
            elif channel.waiting is None and channel.ready_edge <= edge + 1:
                able.append(number)
        chosen = -1
        if able:
            for step in range(BANKS):
                number = (bank_pointer + step) % BANKS
                if offers[number] is not None and number != claimed_bank:
                    chosen = number
                    break
            if chosen < 0:
                stats.no_offer += 1
        claimed_bank = chosen
        if chosen >= 0:
            channel_number = able[0]
            channel = channels[channel_number]
            bin_number, full = offers[chosen]
            packet = Packet(channel_number, chosen, bin_number)
            banks[chosen].claim = (bin_number, packet)
            bank_pointer = (chosen + 1) % BANKS
            channel_priority = (channel_number + 1) % options.channels
            channel.buffers_used += 1
            if full:
                channel.ready_edge = edge + 1 + SLOTS // 2
            else:
                channel.waiting = packet
            claim_queue.append(packet)
            stats.claim_count += 1

        # OUTPUT REGISTER
        if output_packet is None and claim_queue:
            head = claim_queue[0]
            if head.start_edge is not None and head.start_edge <= edge:
                output_packet = claim_queue.popleft()
                output_beat = 0
                output_beats = (output_packet.count + 3) // 4
                stats.packets.append((edge, output_packet.bank, output_packet.bin, output_packet.count,
                                      output_packet.entries if trace else None))
        if output_packet is not None:
            output_beat += 1
            stats.output_beats += 1
            if output_beat == output_beats:
                channels[output_packet.channel].buffers_used -= 1
                output_packet = None

        # FRONT END AND CROSSBAR
        if hold:
            incoming = [None] * LANES
            accepted.append(0)
            stats.hold += 1
        else:
            beat = workload(cycle)
            if beat is None:
                front.appendleft(None)
                accepted.append(0)
            else:
                records = [None] * LANES
                valid = 0
                for lane, target in enumerate(beat):
                    if target is not None:
                        records[lane] = (target[0], target[1], next_id)
                        next_id += 1
                        valid += 1
                front.appendleft(records)
                accepted.append(valid)
            leaving = front.pop()
            incoming = leaving if leaving is not None else [None] * LANES

        any_skid = False
        for lane in range(LANES):
            entry = incoming[lane]
            if main[lane] is None or sent[lane]:
                if skid[lane] is not None:
                    main[lane] = skid[lane]
                    skid[lane] = entry
                else:
                    main[lane] = entry
            elif entry is not None:
                skid[lane] = entry
            if skid[lane] is not None:
                any_skid = True
        hold = any_skid

    # records still inside, for conservation checks
    inside = sum(len(fifo) for bank in banks for fifo in bank.fifos)
    inside += sum(bank.count[b] for bank in banks for b in range(BINS))
    inside += sum(1 for entry in main + skid if entry is not None)
    inside += sum(1 for beat in front if beat is not None for entry in beat if entry is not None)
    inside += sum(packet.count or 0 for packet in claim_queue)
    stats.inside = inside
    stats.accepted_total = next_id
    return stats


def list_workload(beats):
    """Beats of (bank, bin) targets, then no valid beat."""
    iterator = iter(beats)

    def beat(cycle):
        return next(iterator, None)
    return beat


# RUNS

def steady_rate(depth, age_limit=0, cycles=120_000, first=20_000, seed=1, **changes):
    options = Options(depth=depth, age_limit=age_limit, **changes)
    stats = simulate(cycles, options, uniform_workload(seed))
    return stats.rate(first, cycles), stats


def burst_figure(records=64, depth=4, **changes):
    options = Options(depth=depth, **changes)
    stats = simulate(400, options, burst_workload(records), trace=True)
    fills = [edge for index, (edge, _, _, _) in enumerate(stats.allocations, 1) if index % SLOTS == 0]
    periods = [later - earlier for earlier, later in zip(fills, fills[1:])]
    return periods, fills, stats


def _rate_job(arguments):
    depth, age_limit, cycles, first, changes = arguments
    rate, stats = steady_rate(depth, age_limit, cycles, first, **changes)
    return depth, age_limit, rate, stats.hold / cycles


def rate_table(depths, age_limits, cycles, first, jobs, changes=None):
    work = [(depth, age, cycles, first, changes or {}) for age in age_limits for depth in depths]
    if jobs > 1:
        with ProcessPoolExecutor(max_workers=jobs) as pool:
            return list(pool.map(_rate_job, work))
    return [_rate_job(item) for item in work]


def parse_change(text):
    name, _, value = text.partition("=")
    if name not in Options.__dataclass_fields__:
        raise argparse.ArgumentTypeError(f"unknown option {name}")
    kind = type(getattr(Options(), name))
    if kind is bool:
        return name, value.lower() in ("1", "true", "yes")
    return name, kind(value)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.throughput",
                                     description="Cycle-level throughput model of the ray sorting unit.")
    parser.add_argument("--depths", default="2,3,4,5,6", help="FIFO depths to run")
    parser.add_argument("--ages", default="0,127", help="age limits to run")
    parser.add_argument("--cycles", type=int, default=120_000)
    parser.add_argument("--first", type=int, default=20_000, help="first cycle of the steady window")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--set", action="append", type=parse_change, default=[],
                        help="change a model option, for example buffers=3")
    args = parser.parse_args(argv)

    depths = [int(value) for value in args.depths.split(",")]
    ages = [int(value) for value in args.ages.split(",")]
    changes = dict(args.set)
    started = time.time()

    print(f"window cycles {args.first} to {args.cycles}, options {changes or 'as planned'}")
    print("depth age_limit records_per_cycle hold_fraction")
    for depth, age, rate, hold in rate_table(depths, ages, args.cycles, args.first, args.jobs, changes):
        print(f"{depth} {age} {rate:.3f} {hold:.3f}")

    periods, fills, _ = burst_figure(depth=4, **changes)
    print(f"burst 64 records to one bin, depth 4: 16th slots allocated at edges {fills}, cycles per 16 records {periods}")
    print(f"run time {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
