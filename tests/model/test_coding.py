import numpy as np

from lapwing import coding, decoder


def test_gray_round_trip():
    for value in range(1024):
        assert coding.gray(coding.gray_inverse(value)) == value


def test_crc_check_value():
    assert coding.crc16(b"123456789") == 0x31C3


def test_whitening_start():
    assert coding.whitening_sequence(3) == [0xFF, 0xFE, 0xFC]


def test_hamming_corrects_single_errors():
    for cr in (3, 4):
        for nibble in range(16):
            codeword = coding.hamming_encode(nibble, cr)
            assert coding.hamming_decode(codeword, cr) == (nibble, False)
            for bit in range(4 + cr):
                assert coding.hamming_decode(codeword ^ (1 << bit), cr) == (nibble, False)


def test_hamming_flags_double_errors_and_detects():
    for nibble in range(16):
        codeword = coding.hamming_encode(nibble, 4)
        for a in range(8):
            for b in range(a + 1, 8):
                assert coding.hamming_decode(codeword ^ (1 << a) ^ (1 << b), 4)[1]
        for cr in (1, 2):
            codeword = coding.hamming_encode(nibble, cr)
            assert not coding.hamming_decode(codeword, cr)[1]
            assert coding.hamming_decode(codeword ^ 1, cr)[1]


def test_interleave_round_trip():
    rng = np.random.default_rng(0)
    for bits, length in ((5, 8), (7, 5), (10, 8)):
        codewords = [int(c) for c in rng.integers(0, 1 << length, bits)]
        values = coding.interleave(codewords, bits, length)
        assert coding.deinterleave(values, bits, length) == codewords


def test_header_checksum():
    nibbles = coding.header_nibbles(200, 3, True)
    assert coding.parse_header(nibbles) == (True, 200, 3, 1)
    nibbles[4] ^= 1
    assert not coding.parse_header(nibbles)[0]


def test_packet_round_trip_through_decoder():
    rng = np.random.default_rng(1)
    for sf in (7, 8, 9, 10):
        for cr in (1, 2, 3, 4):
            data = [int(b) for b in rng.integers(0, 256, int(rng.integers(0, 30)))]
            symbols = coding.encode_packet(sf, cr, data)
            unit = decoder.SymbolDecoder()
            ok, blocks, got_cr, closed = unit.header_block(0, symbols[:8], sf, 1, 1234, 9)
            assert ok and got_cr == cr
            assert blocks == coding.payload_block_count(sf, len(data), 1)
            position = 8
            for block in range(blocks):
                closed = unit.payload_block(0, symbols[position:position + 4 + cr], block == blocks - 1)
                position += 4 + cr
            assert position == len(symbols)
            assert closed.data == data and closed.status == decoder.STATUS_OK


def test_record_words():
    record = decoder.Record(channel=2, sf=9, timestamp=0x12345678, level=0x42, length=5, cr=3, crc_on=1)
    record.status = decoder.STATUS_CRC_ERROR
    whitening = coding.whitening_sequence(5)
    for k, byte in enumerate([1, 2, 3, 4, 5]):
        sent = byte ^ whitening[k]
        record.nibbles += [sent & 15, sent >> 4]
    assert record.words() == [0x05A68042, 0x12345678, 0x04030201, 0x00000005]
