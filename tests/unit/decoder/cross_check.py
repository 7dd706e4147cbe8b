import pathlib
import random
import sys

import decoder_model as dm

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))
from lapwing import coding, decoder  # noqa: E402


def compare_packet(sf, cr, crc_on, payload, faults, header_faults, jitter):
    reference = coding.encode_packet(sf, cr, payload, crc_on=bool(crc_on))
    header_peaks, blocks = dm.encode_packet(payload, sf, cr, crc_on)
    own = header_peaks + [p for block in blocks for p in block]
    if reference != own:
        return "encoders differ"

    header_peaks, blocks = dm.encode_packet(payload, sf, cr, crc_on, header_errors=header_faults,
                                            payload_errors=faults)
    header_peaks = [(p + random.choice(jitter)) % (1 << sf) for p in header_peaks]
    timestamp = random.getrandbits(32)
    level = random.getrandbits(8)
    channel = random.getrandbits(2)

    model = dm.DecoderModel()
    ok, count, rate = model.block(0, dm.KIND_HEADER, header_peaks, channel, sf, timestamp, level)
    other = decoder.SymbolDecoder()
    other_ok, other_count, other_rate, closed = other.header_block(0, header_peaks, sf, channel, timestamp, level)
    if (ok, count, rate if ok else 0) != (other_ok, other_count, other_rate):
        return "header results differ: %s against %s" % ((ok, count, rate), (other_ok, other_count, other_rate))
    if not ok:
        return None
    for index in range(count):
        model.block(0, dm.KIND_PAYLOAD, blocks[index], channel, sf, timestamp, level)
        record = other.payload_block(0, blocks[index], index == count - 1)
        closed = record if record is not None else closed
    if closed is None or len(model.buffer.closed) != 1:
        return "record not closed"
    words = model.buffer.closed[0]
    other_words = closed.words()
    if len(words) != len(other_words):
        return "record lengths differ"
    for index, (word, other_word) in enumerate(zip(words, other_words)):
        if other_word is not None and word != other_word:
            return "record word %d differs: %08x against %08x" % (index, word, other_word)
    return None


def main():
    random.seed(11)
    failures = 0
    compared = 0
    for trial in range(3000):
        sf = random.randint(7, 10)
        cr = random.randint(1, 4)
        crc_on = random.getrandbits(1)
        length = random.choice((0, 1, 2, 3, random.randint(0, 255)))
        payload = [random.getrandbits(8) for _ in range(length)]
        blocks = dm.payload_block_count(length, crc_on, sf)
        faults = []
        header_faults = []
        if trial % 3 == 1:
            faults = [(random.randrange(max(blocks, 1)), random.randrange(4 + cr), random.randrange(sf))
                      for _ in range(random.randint(1, 3))]
        if trial % 5 == 2:
            header_faults = [(random.randrange(8), random.randrange(sf - 2)) for _ in range(random.randint(1, 2))]
        jitter = (-2, -1, 0, 1, 2) if trial % 7 == 3 else (0,)
        problem = compare_packet(sf, cr, crc_on, payload, faults, header_faults, jitter)
        compared += 1
        if problem is not None:
            failures += 1
            if failures <= 10:
                print("SF%d CR%d CRC%d length %d: %s" % (sf, cr, crc_on, length, problem))
    if failures:
        print("cross-check failed: %d of %d packets differ" % (failures, compared))
        return 1
    print("cross-check passed: %d packets agree with model/lapwing" % compared)
    return 0


if __name__ == "__main__":
    sys.exit(main())
