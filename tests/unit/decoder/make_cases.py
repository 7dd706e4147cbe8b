import argparse
import pathlib
import random

import decoder_model as dm


CONTEXTS = 16


class Packet:
    def __init__(self, context, sf, cr, crc_on, payload, channel, level, timestamp,
                 header=None, header_errors=(), payload_errors=(), header_jitter=False,
                 header_offsets=(), abort_after=None, abort_status=dm.STATUS_TIMEOUT):
        self.context = context
        self.sf = sf
        self.cr = cr
        self.crc_on = crc_on
        self.payload = payload
        self.channel = channel
        self.level = level
        self.timestamp = timestamp
        self.header_peaks, self.blocks = dm.encode_packet(
            payload, sf, cr, crc_on, header, header_errors, payload_errors)
        if header_jitter:
            self.header_peaks = [(p + random.choice((-1, 0, 1))) % (1 << sf) for p in self.header_peaks]
        for symbol, offset in header_offsets:
            self.header_peaks[symbol] = (self.header_peaks[symbol] + offset) % (1 << sf)
        self.abort_after = abort_after
        self.abort_status = abort_status


class Scenario:
    def __init__(self, seed):
        random.seed(seed)
        self.model = dm.DecoderModel(CONTEXTS)
        self.lines = []
        self.background = False
        self.timestamps = set()

    def timestamp(self):
        while True:
            value = random.getrandbits(32)
            if value not in self.timestamps:
                self.timestamps.add(value)
                return value

    def packet(self, context, sf, cr, crc_on, length, **options):
        payload = [random.getrandbits(8) for _ in range(length)]
        return Packet(context, sf, cr, crc_on, payload, random.getrandbits(2),
                      random.getrandbits(8), self.timestamp(), **options)

    def emit_block(self, context, kind, peaks, channel, sf, timestamp, level, abort_status=0):
        symbols = list(peaks) + [random.getrandbits(10) for _ in range(8 - len(peaks))]
        result = self.model.block(context, kind, peaks, channel, sf, timestamp, level, abort_status)
        self.lines.append("B %d %d %d %d %d %08x %02x %s" % (
            context, kind, abort_status, channel, sf - 7, timestamp, level,
            " ".join("%03x" % s for s in symbols)))
        if kind == dm.KIND_HEADER:
            ok, blocks, cr = result
            self.lines.append("H %d %d %d %d" % (context, int(ok), blocks, cr if ok else 0))
        return result

    def blocks_of(self, packet):
        """Yield the blocks of one packet, following the decoded header like the context table."""
        result = yield ("header", packet.header_peaks)
        ok, count, _ = result
        if not ok:
            return
        for index in range(count):
            if packet.abort_after is not None and index == packet.abort_after:
                yield ("abort", None)
                return
            peaks = packet.blocks[index] if index < len(packet.blocks) else \
                [random.getrandbits(packet.sf) for _ in range(4 + packet.cr)]
            yield ("payload", peaks)

    def run(self, packets, interleave=True, limit=None):
        """Send the packets' blocks, one packet after another or interleaved block by block."""
        pending = [[packet, self.blocks_of(packet), False, None] for packet in packets]
        sent = 0
        while pending and (limit is None or sent < limit):
            sent += 1
            entry = random.choice(pending) if interleave else pending[0]
            packet, generator, started, result = entry
            try:
                step = generator.send(result) if started else next(generator)
            except StopIteration:
                pending.remove(entry)
                continue
            entry[2] = True
            entry[3] = self.send(packet, *step)

    def send(self, packet, kind, peaks):
        if kind == "header":
            return self.emit_block(packet.context, dm.KIND_HEADER, peaks, packet.channel, packet.sf,
                                   packet.timestamp, packet.level)
        if kind == "payload":
            return self.emit_block(packet.context, dm.KIND_PAYLOAD, peaks, packet.channel, packet.sf,
                                   packet.timestamp, packet.level)
        return self.emit_block(packet.context, dm.KIND_ABORT, [], packet.channel, packet.sf,
                               packet.timestamp, packet.level, packet.abort_status)

    def read(self, count):
        self.lines.append("R %d" % count)
        for _ in range(count):
            self.lines.append("D %08x" % self.model.buffer.read_word())

    def read_records(self, count):
        self.read(sum(len(r) for r in self.model.buffer.closed[:count]) - self.model.buffer.read_offset)

    def read_all(self):
        total = sum(len(r) for r in self.model.buffer.closed) - self.model.buffer.read_offset
        self.read(total)

    def status(self):
        counters = self.model.counters
        self.lines.append("S %d %d %d %d %d %d" % (
            self.model.buffer.free, len(self.model.buffer.closed), counters["crc_error"],
            counters["header_error"], counters["record_dropped"], counters["packet_ok"]))

    def reset(self, delay):
        """Reset the decoder and buffer a number of cycles after the last block was taken."""
        self.lines.append("X %d" % delay)
        self.model = dm.DecoderModel(CONTEXTS)

    def start_background(self):
        self.lines.append("A 1")

    def wait_background(self):
        """Wait until the host side has read every closed record, then stop it."""
        words = []
        while self.model.buffer.closed:
            words.append(self.model.buffer.read_word())
        self.lines.append("Q %d" % len(words))
        for word in words:
            self.lines.append("D %08x" % word)
        self.lines.append("A 0")

    def write(self, path):
        self.lines.append("E")
        path.write_text("\n".join(self.lines) + "\n")


# SCENARIOS

def every_rate(scenario):
    """Every SF and CR with and without CRC, one packet at a time, header jitter of one bin."""
    for sf in range(7, 11):
        for cr in range(1, 5):
            for crc_on in (0, 1):
                for length in (0, 1, 2, 3, 5, random.randint(6, 60), random.randint(61, 255)):
                    packet = scenario.packet(random.randrange(CONTEXTS), sf, cr, crc_on, length,
                                             header_jitter=True)
                    scenario.run([packet], interleave=False)
                    scenario.status()
                    scenario.read_all()
    scenario.status()


def lengths(scenario):
    """Record sizes around the block boundaries, up to 255 bytes."""
    for length in list(range(0, 21)) + [118, 119, 120, 121, 122, 123, 124, 125, 126,
                                        246, 247, 248, 249, 250, 251, 252, 253, 254, 255]:
        sf = random.randint(7, 10)
        packet = scenario.packet(random.randrange(CONTEXTS), sf, random.randint(1, 4), random.getrandbits(1), length)
        scenario.run([packet], interleave=False)
        scenario.status()
        scenario.read_all()
    scenario.status()


def errors(scenario):
    """Corrected and uncorrected payload errors, header errors and stray blocks."""
    packets = []
    for sf in range(7, 11):
        for cr in (3, 4):
            blocks = dm.payload_block_count(40, 1, sf)
            faults = [(b, random.randrange(4 + cr), random.randrange(sf)) for b in range(blocks)]
            packets.append(scenario.packet(random.randrange(CONTEXTS), sf, cr, 1, 40, payload_errors=faults))
        for cr in (1, 2, 3):
            faults = [(0, 0, 0), (0, 1, 1)] if cr == 3 else [(0, 2, 3)]
            packets.append(scenario.packet(random.randrange(CONTEXTS), sf, cr, 1, 30, payload_errors=faults))
        faults = [(0, 0, 0), (0, 1, 1)]
        packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 4, 1, 30, payload_errors=faults))
        packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 4, 0, 30, payload_errors=faults))
        # Header codeword 0 takes bit j of symbol j, so two flips in symbols 0 and 1 hit it twice
        packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 2, 1, 20, header_errors=[(3, 3)]))
        packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 2, 1, 20, header_errors=[(0, 0), (1, 1)]))
        packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 2, 1, 20, header=[1, 4, 5, 0, 9]))
        # Half-way header peaks round up, so a shift of +2 moves the symbol and -2 does not
        for offset in (2, -2, 3, -3):
            packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 2, 1, 20,
                                           header_offsets=[(random.randrange(8), offset)]))
        packets.append(rounding_failure(scenario, sf))
        for rate in (0, 5, 6, 7):
            nibbles = [2, 3, (rate << 1) | 1]
            check = sum(nibbles) % 32
            packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 2, 1, 35,
                                           header=nibbles + [check >> 4, check & 0xF]))
        nibbles = [2, 3, 3]
        check = sum(nibbles) % 32
        packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 1, 1, 35,
                                       header=nibbles + [(check >> 4) | 2, check & 0xF]))
        nibbles = [15, 15, 9]
        check = sum(nibbles) % 32
        packets.append(scenario.packet(random.randrange(CONTEXTS), sf, 4, 1, 255,
                                       header=nibbles + [check >> 4, check & 0xF]))
    for packet in packets:
        scenario.run([packet], interleave=False)
        scenario.read_all()
    scenario.status()

    # Payload and abort blocks for a context with no record are ignored
    scenario.emit_block(5, dm.KIND_PAYLOAD, [random.getrandbits(10) for _ in range(8)], 1, 9, 0, 0)
    scenario.emit_block(6, dm.KIND_ABORT, [], 1, 9, 0, 0, dm.STATUS_TIMEOUT)
    scenario.status()
    scenario.read(2)
    scenario.status()


def rounding_failure(scenario, sf):
    """A packet whose header fails only because two peaks half-way between symbols round up."""
    while True:
        first, second = random.sample(range(8), 2)
        packet = scenario.packet(random.randrange(CONTEXTS), sf, 3, 1, 20,
                                 header_offsets=[(first, 2), (second, 2)])
        trial = dm.DecoderModel()
        ok, _, _ = trial.block(0, dm.KIND_HEADER, packet.header_peaks, 0, sf, 0, 0)
        if not ok:
            return packet


def aborts(scenario):
    """Timeouts and aborts at every point of a packet, and a header on a context still open."""
    for sf in range(7, 11):
        for length in (4, 13, 50, 121, 200):
            crc_on = random.getrandbits(1)
            blocks = dm.payload_block_count(length, crc_on, sf)
            for after in sorted({0, 1, blocks // 2, blocks - 1}):
                status = random.choice((dm.STATUS_TIMEOUT, dm.STATUS_ABORTED))
                packet = scenario.packet(random.randrange(CONTEXTS), sf, random.randint(1, 4), crc_on, length,
                                         abort_after=after, abort_status=status)
                scenario.run([packet], interleave=False)
                scenario.status()
            scenario.read_all()
            scenario.status()

    for sf in range(7, 11):
        first = scenario.packet(3, sf, 2, 1, 90)
        blocks = scenario.blocks_of(first)
        ok = scenario.send(first, *next(blocks))
        assert ok[0]
        scenario.send(first, *blocks.send(ok))
        second = scenario.packet(3, sf, 3, 1, 25)
        scenario.run([second], interleave=False)
        scenario.status()
        scenario.read_all()
    scenario.status()


def concurrent(scenario):
    """Sixteen packets of up to 120 bytes in flight, interleaved block by block."""
    for _ in range(4):
        contexts = random.sample(range(CONTEXTS), min(16, CONTEXTS))
        packets = [scenario.packet(c, random.randint(7, 10), random.randint(1, 4), random.getrandbits(1),
                                   random.choice((120, random.randint(0, 120))))
                   for c in contexts]
        scenario.run(packets, interleave=True)
        scenario.status()
        scenario.read_all()
        scenario.status()


def exhaust(scenario):
    """255-byte packets exhaust the buffer, drops are counted and kept records stay intact."""
    for _ in range(3):
        packets = [scenario.packet(c, random.randint(7, 10), random.randint(1, 4), random.getrandbits(1), 255)
                   for c in random.sample(range(CONTEXTS), min(16, CONTEXTS))]
        scenario.run(packets, interleave=True)
        scenario.status()
        scenario.read_records(1)
        scenario.status()
        mixed = [scenario.packet(c, random.randint(7, 10), random.randint(1, 4), random.getrandbits(1),
                                 random.choice((10, 130, 255)))
                 for c in range(8)]
        scenario.run(mixed, interleave=True)
        scenario.status()
        scenario.read_all()
        scenario.status()


def fragments(scenario):
    """Blocks come back in closing order, so long records chain through scattered blocks."""
    for _ in range(3):
        # Sent one after another, so a context can carry several of these records
        short = [scenario.packet(c % CONTEXTS, random.randint(7, 10), random.randint(1, 4), 1,
                                 random.randint(30, 120))
                 for c in range(16)]
        # Records 0 and 1 hold blocks 0 and 1 only while the free list is in order
        scenario.run(short[:2], interleave=False)
        order = short[2:]
        random.shuffle(order)
        scenario.run(order, interleave=False)
        scenario.status()
        scenario.read_records(2)
        scenario.status()
        scenario.run([scenario.packet(0, 8, 2, 1, 20), scenario.packet(1, 9, 4, 1, 200)], interleave=False)
        scenario.status()
        scenario.read_records(5)
        scenario.status()
        scenario.run([scenario.packet(1, 10, 3, 1, 255), scenario.packet(2, 7, 1, 0, 9),
                      scenario.packet(3, 8, 4, 1, 180)], interleave=True)
        scenario.status()
        scenario.read_all()
        scenario.status()


def background(scenario):
    """Host reads run beside the decoder's writes, record by record."""
    for _ in range(12):
        scenario.start_background()
        contexts = random.sample(range(CONTEXTS), random.randint(4, CONTEXTS))
        budget = dm.BUFFER_BLOCKS
        packets = []
        for c in contexts:
            length = random.choice((random.randint(0, 40), random.randint(0, 120), random.randint(0, 255)))
            if dm.record_blocks(length) > budget:
                length = random.randint(0, 120) if budget else None
            if length is None:
                break
            budget -= dm.record_blocks(length)
            packets.append(scenario.packet(c, random.randint(7, 10), random.randint(1, 4),
                                           random.getrandbits(1), length))
        scenario.run(packets, interleave=True)
        scenario.wait_background()
        scenario.status()


def resets(scenario):
    """Resets in mid-packet, each followed by a block in the first cycle after release."""
    for _ in range(24):
        packets = [scenario.packet(c, random.randint(7, 10), random.randint(1, 4), random.getrandbits(1),
                                   random.randint(0, 160))
                   for c in random.sample(range(CONTEXTS), random.randint(1, 8))]
        scenario.run(packets, interleave=True, limit=random.randint(1, 30))
        if random.getrandbits(1):
            scenario.read(random.randint(0, 6))
        scenario.reset(random.randint(0, 40))
        scenario.status()
        scenario.run([scenario.packet(random.randrange(CONTEXTS), random.randint(7, 10), random.randint(1, 4),
                                      1, random.randint(0, 60))], interleave=False)
        scenario.status()
        scenario.read_all()
        scenario.status()


SCENARIOS = {
    "every_rate": every_rate,
    "lengths": lengths,
    "errors": errors,
    "aborts": aborts,
    "concurrent": concurrent,
    "exhaust": exhaust,
    "fragments": fragments,
    "background": background,
    "resets": resets,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--contexts", type=int, default=16)
    arguments = parser.parse_args()
    global CONTEXTS
    CONTEXTS = arguments.contexts
    arguments.output.mkdir(parents=True, exist_ok=True)
    for index, (name, build) in enumerate(SCENARIOS.items()):
        scenario = Scenario(arguments.seed * 100 + index)
        build(scenario)
        scenario.write(arguments.output / (name + ".txt"))


if __name__ == "__main__":
    main()
