import numpy as np
import pytest

from lapwing import case, coding, decoder, modulator, peak, receiver


def single_packet(sf, cr, length, start, cfo, ppm, snr_db=10.0, seed=0, sync_word=0x12,
                  receiver_sync=0x12, tail=None, crc=True):
    rng = np.random.default_rng(seed)
    data = [int(b) for b in rng.integers(0, 256, length)]
    packet = {"sf": sf, "symbols": modulator.packet_symbols(sf, cr, data, crc, sync_word),
              "start": start, "cfo_bins": cfo, "drift_ppm": ppm, "amplitude": 64.0,
              "phase": rng.random()}
    end = start + modulator.packet_length_samples(packet)
    total = int(end + 4 * (1 << sf) + 200) if tail is None else int(start + tail)
    noise = 64.0 / 10 ** (snr_db / 20)
    samples_i, samples_q = modulator.channel_stream(total, [packet], noise, rng)
    rx = receiver.Receiver({1: (samples_i, samples_q, 250e3)}, sync_word=receiver_sync)
    return data, packet, rx, rx.run()


def header_start(packet):
    return case.expected_timestamp({"sf": packet["sf"], "start": packet["start"],
                                    "drift_ppm": packet["drift_ppm"]})


SWEEP = [(sf, cr) for sf in (7, 8, 9, 10) for cr in (1, 2, 3, 4)]


@pytest.mark.parametrize("sf,cr", SWEEP)
def test_decodes_with_offsets(sf, cr):
    points = 1 << sf
    rng = np.random.default_rng(100 * sf + cr)
    start = 1000 + float(rng.uniform(0, points))
    cfo = float(rng.uniform(-points / 8, points / 8))
    ppm = float(rng.uniform(-20, 20))
    data, packet, rx, records = single_packet(sf, cr, int(rng.integers(1, 40)), start, cfo, ppm,
                                              seed=sf * 10 + cr)
    assert len(records) == 1
    record = records[0]
    assert record.status == decoder.STATUS_OK
    assert record.data == data
    assert (record.channel, record.sf, record.cr) == (1, sf, cr)
    assert abs(record.timestamp - header_start(packet)) <= 1
    assert rx.counters["sync_words"] == 1


@pytest.mark.parametrize("sf,sign", [(7, 1), (7, -1), (10, 1), (10, -1)])
def test_extreme_offsets_long_payload(sf, sign):
    points = 1 << sf
    data, packet, rx, records = single_packet(sf, 4, 255 if sf == 7 else 120, 1000.7,
                                              sign * points / 8, sign * 20.0, seed=sf)
    assert [r.data for r in records] == [data]
    assert abs(records[0].timestamp - header_start(packet)) <= 1


def test_drift_is_tracked():
    data, packet, rx, records = single_packet(10, 4, 120, 1500.2, 30.0, 20.0, snr_db=20.0)
    assert records[0].data == data
    expected = 20e-6 * 2 ** 24
    assert abs(rx.finished[0].drift - expected) < 0.25 * expected


def test_overlapping_packets_on_one_channel():
    rng = np.random.default_rng(7)
    packets = []
    sent = []
    for number, (sf, start, cfo, ppm) in enumerate([(7, 900.3, 5.2, 10.0), (9, 2300.8, -20.7, -15.0),
                                                    (8, 5200.1, 12.4, 5.0), (10, 3000.5, 90.1, -8.0)]):
        data = [int(b) for b in rng.integers(0, 256, 12)]
        sent.append((sf, data))
        packets.append({"sf": sf, "symbols": modulator.packet_symbols(sf, 2, data),
                        "start": start, "cfo_bins": cfo, "drift_ppm": ppm, "amplitude": 48.0,
                        "phase": rng.random()})
    samples_i, samples_q = modulator.channel_stream(80000, packets, 4.0, rng)
    rx = receiver.Receiver({3: (samples_i, samples_q, 500e3)})
    records = rx.run()
    assert sorted((r.sf, r.data) for r in records) == sorted(sent)
    assert all(r.status == decoder.STATUS_OK for r in records)
    assert rx.counters["contexts_high_water"] >= 3
    assert rx.counters["sync_words"] == 4


def test_noise_gives_no_detection():
    rng = np.random.default_rng(8)
    samples_i, samples_q = modulator.channel_stream(200000, [], 30.0, rng)
    rx = receiver.Receiver({0: (samples_i, samples_q, 500e3)})
    assert rx.run() == []
    assert rx.counters["detections"] == 0


def test_wrong_sync_word_leaves_no_record():
    _, _, rx, records = single_packet(8, 1, 10, 1200.0, 3.0, 0.0, sync_word=0x34)
    assert records == []
    assert rx.counters["contexts_taken"] == 1
    assert rx.contexts == {}


def test_stream_end_closes_record_with_timeout():
    data, packet, rx, records = single_packet(7, 1, 60, 1000.0, 0.0, 0.0, tail=128 * 40)
    assert len(records) == 1
    assert records[0].status == decoder.STATUS_TIMEOUT
    words = records[0].words()
    assert words[2] == sum(byte << (8 * b) for b, byte in enumerate(data[:4]))
    assert words[-1] is None


def test_crc_error_is_reported():
    sf, cr = 8, 1
    data = list(range(20))
    symbols = coding.encode_packet(sf, cr, data)
    symbols[10] ^= 0x40
    unit = decoder.SymbolDecoder()
    ok, blocks, _, _ = unit.header_block(0, symbols[:8], sf, 0, 0, 0)
    assert ok
    record = None
    for block in range(blocks):
        record = unit.payload_block(0, symbols[8 + 5 * block:13 + 5 * block], block == blocks - 1)
    assert record.status == decoder.STATUS_CRC_ERROR


# FINE-SYNC ARITHMETIC

def test_divider_exact():
    rng = np.random.default_rng(9)
    for _ in range(2000):
        denominator = int(rng.integers(1, 1 << 18))
        numerator = int(rng.integers(0, denominator))
        assert peak.restoring_divide(numerator, denominator, 9) == (numerator << 9) // denominator


def test_fraction_sign_and_range():
    assert peak.peak_fraction({"magnitude": 100, "below": 0, "above": 100}) == 256
    assert peak.peak_fraction({"magnitude": 100, "below": 50, "above": 0}) == -(50 * 512 // 150)
    assert peak.peak_fraction({"magnitude": 0, "below": 0, "above": 0}) == 0


def test_block_timestamp():
    for timestamp in (0, 5, 4095, 4096, 0xFFFFFFF0):
        for error in (-19, 0, 19):
            start = (timestamp + (8 << 10) + error) & 0xFFFFFFFF
            assert peak.block_timestamp(start, timestamp & 0xFFF, 10) == timestamp


def test_threshold():
    assert peak.above_threshold({"magnitude": 5, "sum": 128 * 5 // 4 - 1}, 7)
    assert not peak.above_threshold({"magnitude": 5, "sum": 128 * 5 // 4}, 7)
