import random
import sys

import decoder_model as dm


def check_known_values():
    # CRC-16 with polynomial 0x1021 and zero init over "123456789" is 0x31C3
    assert dm.crc16(b"123456789") == 0x31C3
    assert dm.whitening_sequence(3) == [0xFF, 0xFE, 0xFC]
    assert [dm.gray(dm.gray_inverse(v)) for v in range(1024)] == list(range(1024))
    assert dm.header_nibbles(0x3A, 2, 1) == [3, 10, 5, 1, 2]


def check_hamming():
    for cr in range(1, 5):
        for nibble in range(16):
            codeword = dm.hamming_encode(nibble, cr)
            assert dm.hamming_decode(codeword, cr) == (nibble, False)
            for flipped in range(4 + cr):
                decoded, uncorrectable = dm.hamming_decode(codeword ^ (1 << flipped), cr)
                if cr >= 3:
                    assert (decoded, uncorrectable) == (nibble, False)
                else:
                    assert uncorrectable
            if cr == 4:
                for a in range(8):
                    for b in range(a + 1, 8):
                        assert dm.hamming_decode(codeword ^ (1 << a) ^ (1 << b), 4)[1]


def decode(packet, sf, cr, crc_on, timestamp=0x1234):
    header_peaks, blocks = packet
    model = dm.DecoderModel()
    ok, count, rate = model.block(0, dm.KIND_HEADER, header_peaks, 1, sf, timestamp, 0x55)
    assert ok and rate == cr and count == len(blocks), (ok, count, len(blocks))
    for peaks in blocks:
        model.block(0, dm.KIND_PAYLOAD, peaks, 1, sf, timestamp, 0x55)
    assert len(model.buffer.closed) == 1
    return model.buffer.closed[0]


def check_round_trip():
    random.seed(7)
    for sf in range(7, 11):
        for cr in range(1, 5):
            for crc_on in (0, 1):
                for length in (0, 1, 2, 7, 64, 120, 121, 255):
                    payload = [random.getrandbits(8) for _ in range(length)]
                    record = decode(dm.encode_packet(payload, sf, cr, crc_on), sf, cr, crc_on)
                    assert record[0] >> 24 == length
                    assert (record[0] >> 18) & 3 == dm.STATUS_OK
                    assert record[1] == 0x1234
                    data = []
                    for word in record[2:]:
                        data += [(word >> (8 * b)) & 0xFF for b in range(4)]
                    assert data[:length] == payload and not any(data[length:])


def check_corrections():
    random.seed(8)
    for sf in range(7, 11):
        for cr in (3, 4):
            payload = [random.getrandbits(8) for _ in range(50)]
            count = dm.payload_block_count(50, 1, sf)
            faults = [(b, random.randrange(4 + cr), random.randrange(sf)) for b in range(count)]
            record = decode(dm.encode_packet(payload, sf, cr, 1, payload_errors=faults), sf, cr, 1)
            assert (record[0] >> 18) & 3 == dm.STATUS_OK
        payload = [random.getrandbits(8) for _ in range(50)]
        record = decode(dm.encode_packet(payload, sf, 2, 1, payload_errors=[(0, 1, 2)]), sf, 2, 1)
        assert (record[0] >> 18) & 3 == dm.STATUS_CRC_ERROR


def main():
    check_known_values()
    check_hamming()
    check_round_trip()
    check_corrections()
    print("decoder model checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
