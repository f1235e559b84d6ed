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
    periods, fills, _ = tp.burst_figure(records=64, depth=4)
    assert len(fills) == 4
    assert periods == [18, 18, 18]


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
