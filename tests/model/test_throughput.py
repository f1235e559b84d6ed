import random

from model import rsu_model as rsu
from model import throughput as tp
from model.rsu_model import Config, Record, Stream


def test_short_uniform_run():
    rate, stats = tp.steady_rate(depth=4, cycles=8000, first=3000)
    assert 3.3 < rate <= 4.0
    assert stats.hold > 0
    assert all(count == 16 for _, _, _, count, _ in stats.packets)


def test_records_are_conserved():
    stats = tp.simulate(4000, tp.Options(depth=2, age_limit=1), tp.uniform_workload(7))
    out = sum(count for _, _, _, count, _ in stats.packets)
    assert out > 0
    assert stats.accepted_total == out + stats.inside
    assert any(count < 16 for _, _, _, count, _ in stats.packets)


def test_same_bin_burst():
    periods, fills, stats = tp.burst_figure(records=64, depth=4)
    assert len(fills) == 4
    assert periods == [19, 19, 19]
    assert [edge - fill for (edge, *_), fill in zip(stats.claims, fills)] == [3, 3, 3, 3]

    periods, _, _ = tp.burst_figure(records=64, depth=4, offer_registered=False)
    assert periods == [18, 18, 18]


def claim_spacing_errors(claims):
    errors = []
    edges = [edge for edge, *_ in claims]
    if len(set(edges)) != len(edges):
        errors.append("two claims act at one edge")
    last = {}
    for edge, bank, _, channel, count in claims:
        words = (count + 1) // 2
        if bank in last.get("bank", {}):
            previous, reads = last["bank"][bank]
            if edge < max(previous + 2, previous + reads):
                errors.append(f"bank {bank}: claim at {edge} after one at {previous} with {reads} reads")
        if channel in last.get("channel", {}):
            previous, reads = last["channel"][channel]
            if edge < max(previous + 3, previous + reads):
                errors.append(f"channel {channel}: claim at {edge} after one at {previous} with {reads} reads")
        last.setdefault("bank", {})[bank] = (edge, words)
        last.setdefault("channel", {})[channel] = (edge, words)
    return errors


def test_claim_spacing_follows_the_reads():
    stats = tp.simulate(6000, tp.Options(depth=3, age_limit=2), tp.uniform_workload(11), trace=True)
    counts = [count for *_, count in stats.claims]
    assert min(counts) <= 2 and max(counts) == 16
    assert claim_spacing_errors(stats.claims) == []

    gaps = {}
    for edge, bank, _, channel, count in stats.claims:
        gaps.setdefault(channel, []).append((edge, (count + 1) // 2))
    tight = sum(1 for claims in gaps.values() for (edge, reads), (later, _) in zip(claims, claims[1:])
                if later == max(edge + 3, edge + reads))
    assert tight > 100

    # one bank with short aged packets, so that claims to a bank follow each other closely
    generator = random.Random(4)

    def one_bank(cycle):
        return [(0, generator.randrange(16)) if generator.random() < 0.3 else None for _ in range(4)]
    crowded = tp.simulate(6000, tp.Options(depth=3, age_limit=1), one_bank, trace=True)
    assert claim_spacing_errors(crowded.claims) == []
    back_to_back = sum(1 for (edge, *_, count), (later, *_) in zip(crowded.claims, crowded.claims[1:])
                       if later == max(edge + 2, edge + (count + 1) // 2))
    assert back_to_back > 1000

    early = list(stats.claims)
    edge, bank, bin_number, channel, count = early[40]
    early[41] = (edge + 1, bank, bin_number, channel, count)
    assert claim_spacing_errors(early) != []


def test_packets_start_after_half_the_reads():
    stats = tp.simulate(4000, tp.Options(depth=4, age_limit=3), tp.uniform_workload(2), trace=True)
    claimed = {(bank, bin_number, tuple(ids)): edge for (edge, bank, bin_number, _, _), (_, _, _, _, ids)
               in zip(stats.claims, stats.packets)}
    starts = [(start, claimed[(bank, bin_number, tuple(ids))], count) for start, bank, bin_number, count, ids
              in stats.packets]
    assert all(start >= claim + 4 + (count + 1) // 2 // 2 for start, claim, count in starts)
    assert any(start == claim + 4 + (count + 1) // 2 // 2 for start, claim, count in starts)


def random_records(count, seed):
    generator = random.Random(seed)
    records = []
    for index in range(count):
        if generator.random() < 0.5:
            origin = tuple(rsu.fp32_bits(generator.uniform(-20.0, 20.0)) for _ in range(3))
            signs = tuple(generator.getrandbits(1) for _ in range(3))
            records.append(Record(rsu.RAY, index, signs, origin))
        else:
            records.append(Record(rsu.HIT, index, shader_key=generator.getrandbits(16)))
    return records


def test_cycle_model_packets_pass_the_checker():
    config = Config((4, 4, 4), 1, 0)
    records = random_records(6000, 3)
    stream = Stream(config=config)
    targets = []
    for start in range(0, len(records), 4):
        beat = records[start:start + 4]
        stream.beat(beat)
        targets.append([(item.bank, item.bin) for item in (rsu.place(r, config) for r in beat)])

    stats = tp.simulate(3000, tp.Options(depth=3), tp.list_workload(targets), trace=True)
    assert stats.accepted_total == len(records)

    placed = [rsu.place(record, config) for record in records]
    packets = []
    for _, bank, bin_number, count, ids in stats.packets:
        header = rsu.make_header(records[ids[0]].record_type, bank, bin_number, count)
        packets.append((header, [placed[i].entry for i in ids]))
    assert len(packets) > 100
    assert rsu.check_packets(stream, packets) == []

    swapped = list(packets)
    header, entries = swapped[5]
    swapped[5] = (header, entries[1:] + entries[:1])
    assert rsu.check_packets(stream, swapped) != []
