KIND_HEADER = 0
KIND_PAYLOAD = 1
KIND_ABORT = 2

STATUS_OK = 0
STATUS_CRC_ERROR = 1
STATUS_TIMEOUT = 2
STATUS_ABORTED = 3

BLOCK_WORDS = 32
BUFFER_BLOCKS = 16


# CODING PRIMITIVES

def gray(value):
    return value ^ (value >> 1)


def gray_inverse(value):
    result = 0
    while value:
        result ^= value
        value >>= 1
    return result


def bit(value, index):
    return (value >> index) & 1


def hamming_parity(nibble):
    d = [bit(nibble, k) for k in range(4)]
    p0 = d[0] ^ d[1] ^ d[2]
    p1 = d[1] ^ d[2] ^ d[3]
    p2 = d[0] ^ d[1] ^ d[3]
    p3 = d[0] ^ d[2] ^ d[3]
    return p0 | (p1 << 1) | (p2 << 2) | (p3 << 3)


def hamming_encode(nibble, cr):
    if cr == 1:
        return nibble | ((bit(nibble, 0) ^ bit(nibble, 1) ^ bit(nibble, 2) ^ bit(nibble, 3)) << 4)
    parity = hamming_parity(nibble) & ((1 << cr) - 1)
    return nibble | (parity << 4)


def hamming_decode(codeword, cr):
    """Return (nibble, uncorrectable); detect-only rates report a detected error as uncorrectable."""
    data = codeword & 0xF
    if cr == 1:
        check = 0
        for k in range(5):
            check ^= bit(codeword, k)
        return data, bool(check)
    syndrome = (hamming_parity(data) ^ (codeword >> 4)) & ((1 << cr) - 1)
    if cr == 2:
        return data, syndrome != 0
    # Single-bit syndromes of the data bits, from the parity equations
    data_syndromes = {0: 0b1101, 1: 0b0111, 2: 0b1011, 3: 0b1110}
    mask = (1 << cr) - 1
    for k, pattern in data_syndromes.items():
        if syndrome == pattern & mask:
            return data ^ (1 << k), False
    if syndrome == 0 or bin(syndrome).count("1") == 1:
        return data, False
    return data, cr == 4


def interleave(codewords, length, rate_bits):
    """Codewords c_0..c_{R-1} of L bits into L values of R bits."""
    values = [0] * length
    for i in range(rate_bits):
        for j in range(length):
            if bit(codewords[i], j):
                values[j] |= 1 << ((i + j) % rate_bits)
    return values


def deinterleave(values, length, rate_bits):
    codewords = [0] * rate_bits
    for i in range(rate_bits):
        for j in range(length):
            codewords[i] |= bit(values[j], (i + j) % rate_bits) << j
    return codewords


def whitening_sequence(count):
    state = 0xFF
    sequence = []
    for _ in range(count):
        sequence.append(state)
        state = ((state << 1) & 0xFF) | (bit(state, 7) ^ bit(state, 5) ^ bit(state, 4) ^ bit(state, 3))
    return sequence


def crc16(data):
    crc = 0
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def header_nibbles(length, cr, crc_on):
    n0 = length >> 4
    n1 = length & 0xF
    n2 = (cr << 1) | crc_on
    check = (n0 + n1 + n2) % 32
    return [n0, n1, n2, check >> 4, check & 0xF]


def payload_block_count(length, crc_on, sf):
    nibbles = max(0, 2 * (length + 2 * crc_on) - (sf - 7))
    return -(-nibbles // sf)


def record_words(length):
    return 2 + (length + 3) // 4


def record_blocks(length):
    return -(-record_words(length) // BLOCK_WORDS)


# TRANSMITTER

def encode_packet(payload, sf, cr, crc_on, header=None, header_errors=(), payload_errors=()):
    """Raw peak bins of the header block and the payload blocks.

    header replaces the five header nibbles; header_errors lists (symbol, bit) flips of the
    header data values, payload_errors (block, symbol, bit) flips of payload data values.
    """
    whitened = [b ^ w for b, w in zip(payload, whitening_sequence(len(payload)))]
    stream = list(whitened)
    if crc_on:
        crc = crc16(payload)
        stream += [crc & 0xFF, crc >> 8]
    nibbles = []
    for byte in stream:
        nibbles += [byte & 0xF, byte >> 4]

    first = header if header is not None else header_nibbles(len(payload), cr, crc_on)
    header_rate = sf - 2
    carried = nibbles[:sf - 7]
    carried += [0] * (sf - 7 - len(carried))
    rest = nibbles[sf - 7:]
    codewords = [hamming_encode(n, 4) for n in first + carried]
    values = interleave(codewords, 8, header_rate)
    for symbol, flipped in header_errors:
        values[symbol] ^= 1 << flipped
    header_peaks = [4 * gray_inverse(v) for v in values]

    blocks = []
    length = 4 + cr
    for start in range(0, len(rest), sf):
        chunk = rest[start:start + sf]
        chunk += [0] * (sf - len(chunk))
        values = interleave([hamming_encode(n, cr) for n in chunk], length, sf)
        for block, symbol, flipped in payload_errors:
            if block == len(blocks):
                values[symbol] ^= 1 << flipped
        blocks.append([gray_inverse(v) for v in values])
    return header_peaks, blocks


# RECEIVER

class ContextState:
    def __init__(self):
        self.active = False
        self.length = 0
        self.cr = 1
        self.crc_on = 0
        self.count = 0
        self.whitening = 0xFF
        self.crc = 0
        self.data = []
        self.half = False
        self.held = 0
        self.blocks = 0


class BufferModel:
    """Free-block count and closed records as the host sees them."""

    def __init__(self):
        self.free = BUFFER_BLOCKS
        self.closed = []       # word lists, oldest first
        self.read_offset = 0

    def reserve(self, blocks):
        if self.free < blocks:
            return False
        self.free -= blocks
        return True

    def close(self, words):
        self.closed.append(words)

    def read_word(self):
        if not self.closed:
            return 0
        words = self.closed[0]
        word = words[self.read_offset]
        self.read_offset += 1
        if self.read_offset == len(words):
            self.closed.pop(0)
            self.read_offset = 0
            self.free += -(-len(words) // BLOCK_WORDS)
        return word


class DecoderModel:
    def __init__(self, contexts=16):
        self.contexts = [ContextState() for _ in range(contexts)]
        self.buffer = BufferModel()
        self.counters = {"crc_error": 0, "header_error": 0, "record_dropped": 0, "packet_ok": 0}

    @staticmethod
    def map_symbols(peaks, header, sf):
        rate_bits = sf - 2 if header else sf
        values = []
        for peak in peaks:
            g = ((peak + 2) >> 2) if header else peak
            g &= (1 << rate_bits) - 1
            values.append(gray(g))
        return values

    def close(self, state, status, channel, sf, level):
        words = record_words(state.length)
        data = state.data + [0] * (4 * (words - 2) - len(state.data))
        record = [0, state.timestamp]
        for m in range(words - 2):
            record.append(data[4 * m] | (data[4 * m + 1] << 8) | (data[4 * m + 2] << 16) | (data[4 * m + 3] << 24))
        record[0] = ((state.length << 24) | (channel << 22) | ((sf - 7) << 20) | (status << 18)
                     | ((state.cr - 1) << 16) | (state.crc_on << 15) | level)
        self.buffer.close(record)
        state.active = False
        if status == STATUS_OK:
            self.counters["packet_ok"] += 1
        elif status == STATUS_CRC_ERROR:
            self.counters["crc_error"] += 1

    def take_nibbles(self, state, nibbles, channel, sf, level):
        for nibble in nibbles:
            target = state.length + 2 * state.crc_on
            if state.count == target:
                break
            if not state.half:
                state.held = nibble
                state.half = True
                continue
            state.half = False
            byte = state.held | (nibble << 4)
            if state.count < state.length:
                data = byte ^ state.whitening
                state.data.append(data)
                w = state.whitening
                state.whitening = ((w << 1) & 0xFF) | (bit(w, 7) ^ bit(w, 5) ^ bit(w, 4) ^ bit(w, 3))
                state.crc = crc16_step(state.crc, data)
            elif state.count == state.length:
                state.crc ^= byte
            else:
                state.crc ^= byte << 8
            state.count += 1
        if state.count == state.length + 2 * state.crc_on:
            status = STATUS_CRC_ERROR if state.crc_on and state.crc else STATUS_OK
            self.close(state, status, channel, sf, level)

    def block(self, context, kind, peaks, channel, sf, timestamp, level, abort_status=0):
        """Decode one block; a header block returns (ok, payload_blocks, cr), others None."""
        state = self.contexts[context]
        if kind == KIND_ABORT:
            if state.active:
                self.close(state, abort_status, channel, sf, level)
            return None
        if kind == KIND_PAYLOAD:
            if not state.active:
                return None
            values = self.map_symbols(peaks[:4 + state.cr], False, sf)
            codewords = deinterleave(values, 4 + state.cr, sf)
            nibbles = [hamming_decode(c, state.cr)[0] for c in codewords]
            self.take_nibbles(state, nibbles, channel, sf, level)
            return None

        if state.active:
            self.close(state, STATUS_ABORTED, channel, sf, level)
        values = self.map_symbols(peaks[:8], True, sf)
        codewords = deinterleave(values, 8, sf - 2)
        decoded = [hamming_decode(c, 4) for c in codewords]
        nibbles = [n for n, _ in decoded]
        uncorrectable = any(u for _, u in decoded)
        n0, n1, n2, n3, n4 = nibbles[:5]
        check = (n0 + n1 + n2) % 32
        cr = n2 >> 1
        valid = (n3 == check >> 4 and n4 == check & 0xF and 1 <= cr <= 4 and not uncorrectable)
        if not valid:
            self.counters["header_error"] += 1
            return (False, 0, cr)
        length = (n0 << 4) | n1
        crc_on = n2 & 1
        if not self.buffer.reserve(record_blocks(length)):
            self.counters["record_dropped"] += 1
            return (False, 0, cr)
        fresh = ContextState()
        fresh.active = True
        fresh.length = length
        fresh.cr = cr
        fresh.crc_on = crc_on
        fresh.timestamp = timestamp
        self.contexts[context] = fresh
        self.take_nibbles(fresh, nibbles[5:], channel, sf, level)
        return (True, payload_block_count(length, crc_on, sf), cr)


def crc16_step(crc, byte):
    crc ^= byte << 8
    for _ in range(8):
        crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        crc &= 0xFFFF
    return crc
