Lapwing-DEMOD interface specification
=====================================

Lapwing-DEMOD takes channelized 8-bit I/Q samples of four channels from a radio front end, finds chirp spread-spectrum packets at spreading factors 7 to 10 on every channel at once, and hands the decoded packets to a host through a daisy-chained register ring. This note gives everything that is seen at the chip's ports and registers. A testbench written from it alone can check the chip.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Pad edge
     - Timed on
     - Function
   * - ``smp_clk``
     - in
     - west
     - \-
     - Sample bus clock, 16 MHz, forwarded by the front end with the bus
   * - ``smp_data[7:0]``
     - in
     - west
     - ``smp_clk``
     - Sample byte, I then Q, two's complement
   * - ``smp_valid``
     - in
     - west
     - ``smp_clk``
     - A byte is present
   * - ``smp_chan[1:0]``
     - in
     - west
     - ``smp_clk``
     - Channel of the byte
   * - ``smp_first``
     - in
     - west
     - ``smp_clk``
     - The byte is the I byte of a sample
   * - ``ring_clk``
     - in
     - east
     - \-
     - Register ring clock, 10 MHz
   * - ``ring_in[3:0]``, ``ring_in_frame``
     - in
     - east
     - ``ring_clk``
     - Ring nibble and frame marker from the previous node
   * - ``ring_out[3:0]``, ``ring_out_frame``
     - out
     - east
     - ``ring_clk``
     - Ring nibble and frame marker to the next node
   * - ``irq``
     - out
     - east
     - ``ring_clk``
     - Interrupt, active high
   * - ``rst_n``
     - in
     - east
     - asynchronous
     - Chip reset, active low
   * - ``clk``
     - in
     - south
     - \-
     - Core clock, 118 MHz, and the shift clock in scan (20 MHz)
   * - ``scan_en``, ``test_mode``
     - in
     - south
     - ``clk`` in shift
     - Scan controls, held low in operation
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - south
     - ``clk`` in shift
     - Four scan chains

The three clocks are asynchronous to each other. The sample bus has an input delay of up to 28 ns on ``smp_clk``. Ring inputs have up to 40 ns on ``ring_clk``, and ring outputs and ``irq`` are valid 50 ns after the ``ring_clk`` edge into a 10 pF load. All budgets are counted from the clock's edge at its pad.

Sample bus
----------

On each rising edge of ``smp_clk`` with ``smp_valid`` high the chip takes one byte. A byte with ``smp_first`` high is the I byte of a sample of channel ``smp_chan``. The next byte with ``smp_first`` low on the same channel is that sample's Q byte. Bytes may arrive in every cycle or with any gap, and the channels may interleave.

- A Q byte with no pending I byte of its channel is dropped.
- A second I byte replaces a pending one of the same channel.
- Samples of a channel disabled in CHANNEL_ENABLE are dropped.
- While the core or the sample domain is in reset, samples are dropped.

Each channel is sampled at one sample per chip, so a 500 kHz channel carries 500,000 samples per second. Four channels at 500 kHz use a quarter of the bus.

Every sample that the core accepts gets the next value of its channel's 32-bit sample index. The index starts at zero when the core leaves reset and wraps. Packet timestamps are sample indices.

Packet format on air
--------------------

With N = 2^SF chips per symbol, the base chirp phase in cycles is phi(n) = n^2 / (2N) - n/2 for n = 0 to N-1. An upchirp of value s is exp(j 2 pi (phi(n) + s n / N)), and a downchirp is exp(-j 2 pi phi(n)).

A packet is sent as:

#. eight upchirps of value 0 (preamble),
#. two upchirps of values 8 x (S >> 4) and 8 x (S & 15), where S is the sync word,
#. two downchirps (start of frame),
#. eight header symbols,
#. the payload symbols.

The header block carries SF-2 bits per symbol at coding rate 4/8. A header symbol of data value d is sent as s = 4 x G(d), where G is the inverse Gray mapping. Payload blocks carry SF bits per symbol at the packet's coding rate 4/(4+CR), with CR from 1 to 4, in blocks of 4+CR symbols, each sent as s = G(d).

The receiver takes a peak bin p and forms g = p for a payload symbol or g = ((p + 2) >> 2) mod 2^(SF-2) for a header symbol. The data value is d = g XOR (g >> 1).

Interleaving
~~~~~~~~~~~~

A block of L symbols with R bits each (data values d_0 to d_(L-1)) holds R codewords c_0 to c_(R-1) of L bits. Bit j of codeword c_i is bit ((i + j) mod R) of d_j. Codeword i gives nibble i of the block.

Hamming code
~~~~~~~~~~~~

Bits 3 to 0 of a codeword are the data nibble (d0 in bit 0). The parity bits are p0 = d0^d1^d2, p1 = d1^d2^d3, p2 = d0^d1^d3 and p3 = d0^d2^d3.

.. list-table::
   :header-rows: 1

   * - CR
     - Rate
     - Upper bits
     - Decoding
   * - 1
     - 4/5
     - bit 4 = d0^d1^d2^d3
     - error detected, not corrected
   * - 2
     - 4/6
     - bits 5:4 = p1, p0
     - error detected, not corrected
   * - 3
     - 4/7
     - bits 6:4 = p2, p1, p0
     - single error corrected
   * - 4
     - 4/8
     - bits 7:4 = p3, p2, p1, p0
     - single error corrected, other errors flagged

Header
~~~~~~

The nibble stream starts with five header nibbles, followed by the payload nibbles. The header block holds SF-2 nibbles, so its last SF-7 nibbles already belong to the payload.

.. list-table::
   :header-rows: 1

   * - Nibble
     - Content
   * - n0
     - payload length, bits 7:4
   * - n1
     - payload length, bits 3:0
   * - n2
     - CR (bits 3:1), CRC present (bit 0)
   * - n3
     - bit 0 is checksum bit 4, bits 3:1 are zero
   * - n4
     - checksum bits 3:0

The checksum is (n0 + n1 + n2) mod 32. A header is valid when the checksum matches, n3 bits 3:1 are zero, CR lies from 1 to 4 and no codeword of the header block was flagged. A packet with an invalid header is counted in HEADER_ERRORS and leaves no record.

Payload
~~~~~~~

Bytes are formed from nibble pairs, low nibble first. The payload holds the data bytes, whitened, followed by the two CRC bytes (low byte first, not whitened) when the CRC is present. The last block is filled with zero nibbles.

- Whitening: an 8-bit register starts at 0xFF. Byte k is sent as data XOR w, where w is the register's value, and the register then shifts once to {w[6:0], w[7]^w[5]^w[4]^w[3]}.
- CRC-16: polynomial 0x1021, initial value 0, most significant bit first, over the unwhitened data bytes, no final inversion.

The number of payload nibbles after the header block is 2 x (length + 2 x CRC present) - (SF - 7), or zero when that is negative.

Receiver behaviour
------------------

The chip looks for preambles on every channel at every SF in windows of N samples that start at sample indices divisible by N. A preamble is detected when four windows in a row show a peak above the threshold, each within two bins of the window before. Every further window of such a run is another detection. A detection takes a free demodulator context. A detection that matches a context still in its preamble or sync word (same channel and SF, timing within two samples) updates the lowest-numbered such context instead. The context then counts its preamble symbols afresh, so it stays in its preamble for as long as the run goes on, and it restarts its timeout unless it has a job in flight. Any other context that matches the same detection tracks the same packet and is freed, so a packet holds one context and gives one record. A run of matching windows is counted in DETECTIONS_DROPPED once, when its first detection finds no free context.

A packet whose sync word does not match SYNC_WORD (each sync symbol within two bins of its value) is abandoned without a record or a count. The sync word's upper nibble must not be zero, since its first symbol would then look like a preamble chirp. The receiver's tracking, and the offsets within which it decodes a packet, are given in the receiver notes.

A context that waits for its next symbol through 15 to 16 periods of 2^17 core cycles (16.7 to 17.8 ms) is freed. If it had a record, the record is closed with status timeout.

The number of contexts is NUM_CONTEXTS, read from CAPABILITY. The chip decodes NUM_CONTEXTS packets at once. At peak load, four channels at 500 kHz with detection on all four SFs, no sample is lost.

Packet records
--------------

The packet buffer holds 512 words as 16 blocks of 32 words. A record of W words takes ceil(W / 32) blocks, which are reserved when the packet's header is decoded. When they are not free, the packet is dropped and counted in RECORDS_DROPPED. Sixteen records of up to 120 payload bytes always fit together.

A record becomes visible to the host when it is closed, and records are read in the order in which they were closed. The host reads a record word by word through RECORD_DATA. The chip follows the record's blocks itself, so the host sees a plain sequence of 2 + ceil(length / 4) words. When the last word has been read, the record's blocks are free. Reading RECORD_DATA with no record waiting returns 0. Word 0 can be 0, so a host reads RECORD_COUNT before RECORD_DATA.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 31:24
     - payload length in bytes
   * - 0
     - 23:22
     - channel
   * - 0
     - 21:20
     - SF - 7
   * - 0
     - 19:18
     - status: 0 good, 1 CRC error, 2 timeout, 3 aborted
   * - 0
     - 17:16
     - CR - 1
   * - 0
     - 15
     - CRC present
   * - 0
     - 14:8
     - zero
   * - 0
     - 7:0
     - signal level (receiver notes), about the packet's amplitude in LSB at whole-sample timing, and up to 3 dB lower at a fraction of one half
   * - 1
     - 31:0
     - timestamp: sample index of the first sample of the first header symbol, exact for a packet on whole-sample timing without noise, and otherwise within about one sample
   * - 2 + m
     - 8b+7:8b
     - payload byte 4m + b, unwhitened

Bytes past the payload length in the last word read 0.

A record with status timeout or aborted holds the payload bytes that were decoded. The rest of its words are undefined. A packet without a CRC is closed with status good.

Register ring
-------------

The ring links the host and one or more chips. Every node takes ``ring_in`` and ``ring_in_frame`` on the rising edge of ``ring_clk`` and drives ``ring_out`` and ``ring_out_frame`` from its own ``ring_clk`` flops.

A frame is 12 nibbles with the frame marker high on each, nibble 0 first, and at least one idle cycle between frames.

.. list-table::
   :header-rows: 1

   * - Nibble
     - Request
     - Response
   * - 0
     - hop count
     - 0
   * - 1
     - command: 1 read, 2 write
     - 8 + status
   * - 2, 3
     - register address, bits 7:4 then 3:0
     - address of the request
   * - 4 to 11
     - write data, bits 31:28 first
     - read data, or the written data

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done
   * - 1
     - core in reset, nothing was accessed
   * - 2
     - no register at this address
   * - 3
     - unknown command

Latencies count from the ``ring_clk`` edge at which the chip takes a nibble to the edge at which the next node takes the nibble that follows from it.

Forwarding and answers:

- A request whose hop count is not zero is forwarded with the hop count less one, nibble for nibble, exactly two ``ring_clk`` cycles later. A hop count of 15 leaves as 14.
- A response (command nibble 8 or more) is forwarded unchanged, also two cycles later.
- A request with hop count zero is for this chip. It is not forwarded. If all 12 nibbles arrived, the chip sends a response frame, which starts within 64 ``ring_clk`` cycles after the request's last nibble.
- A frame whose marker falls before its twelfth nibble is cut. A cut frame is forwarded as far as it came, and a cut request for this chip gets no answer and has no effect. A frame cut after a first nibble of 0 is dropped.

The host keeps at most one request in flight, so a response never meets a forwarded frame. A frame that arrives while this chip is sending its own response is dropped whole, and a second request to this chip before its response is swallowed without an answer and not carried out.

The response carries the read data for a read that completed. In every other case it echoes the request's data field. When several faults apply, the status is the first of unknown command, no register, core in reset. The chip answers a request for itself 5 to 12 ``ring_clk`` cycles after its last nibble. A frame that arrives before the answer delays it until that frame has passed. After ``rst_n`` is released, the host waits 5 ``ring_clk`` cycles before its first frame.

Registers
---------

Registers are 32 bits wide, and unlisted bits read as zero. An address that the table does not list, 0x17 among them, is answered with status 2. The ring registers (0x00 to 0x04) live in the ring clock domain, answer at any time and are reset by ``rst_n`` alone. The core registers (0x10 to 0x21) live in the core clock domain and are reset with it, by ``rst_n``, by the core soft reset and during BIST, so the host writes CHANNEL_ENABLE, SYNC_WORD and IRQ_MASK again after each of these. While the core domain is in reset the core registers answer with status 1, and nothing is read or written. The reset column gives the value that a read returns first after the reset. RESET_STATUS bits 0 and 1 read 1 until their domains leave reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Bits
     - Field
     - Access
     - Reset
   * - 0x00
     - CAPABILITY
     - 31:16
     - identifier
     - read
     - 0x4C57
   * -
     -
     - 15:8
     - channels
     - read
     - 4
   * -
     -
     - 7:0
     - NUM_CONTEXTS
     - read
     - 12 on lapwing, 16 on lapwing16
   * - 0x01
     - CONTROL
     - 0
     - core soft reset
     - read, write
     - 0
   * -
     -
     - 1
     - sample soft reset
     - read, write
     - 0
   * - 0x02
     - RESET_STATUS
     - 0
     - core domain in reset
     - read
     - 0
   * -
     -
     - 1
     - sample domain in reset
     - read
     - 0
   * -
     -
     - 2
     - BIST busy
     - read
     - 0
   * - 0x03
     - BIST_CONTROL
     - 0
     - start request
     - write 1 to start, reads 0
     - 0
   * - 0x04
     - BIST_STATUS
     - 0
     - busy
     - read
     - 0
   * -
     -
     - 1
     - done
     - read
     - 0
   * -
     -
     - 2
     - fail (OR of bits 12:4)
     - read
     - 0
   * -
     -
     - 3
     - last start refused
     - read
     - 0
   * -
     -
     - 12:4
     - failing macros
     - read
     - 0
   * - 0x10
     - CHANNEL_ENABLE
     - 3:0
     - channel enables, bit c for channel c
     - read, write
     - 0xF
   * -
     -
     - 11:8
     - detection enables, bit 8 + s for SF 7 + s. A packet already found goes on when its SF's detection is disabled.
     - read, write
     - 0xF
   * - 0x11
     - SYNC_WORD
     - 7:0
     - sync word
     - read, write
     - 0x12
   * - 0x12
     - IRQ_MASK
     - 5:0
     - enables of the IRQ_STATUS bits
     - read, write
     - 0
   * - 0x13
     - IRQ_STATUS
     - 0
     - RECORD_COUNT rose
     - read, write 1 to clear
     - 0
   * -
     -
     - 1
     - sample overrun
     - read, write 1 to clear
     - 0
   * -
     -
     - 2
     - detection dropped (a run counted in DETECTIONS_DROPPED)
     - read, write 1 to clear
     - 0
   * -
     -
     - 3
     - record dropped
     - read, write 1 to clear
     - 0
   * -
     -
     - 4
     - CRC error
     - read, write 1 to clear
     - 0
   * -
     -
     - 5
     - header error
     - read, write 1 to clear
     - 0
   * - 0x14
     - RECORD_COUNT
     - 4:0
     - closed records waiting, 0 to 16
     - read
     - 0
   * - 0x15
     - RECORD_DATA
     - 31:0
     - next word of the oldest closed record, 0 when none waits
     - read, the read takes the word
     - 0
   * - 0x16
     - BUFFER_FREE
     - 4:0
     - free blocks, 0 to 16
     - read
     - 16
   * - 0x18
     - SAMPLE_OVERRUNS
     - 31:0
     - jobs and windows dropped because the ring writer overtook their samples
     - read, write clears
     - 0
   * - 0x19
     - DETECTIONS_DROPPED
     - 31:0
     - runs of matching windows whose first detection found no free context
     - read, write clears
     - 0
   * - 0x1A
     - RECORDS_DROPPED
     - 31:0
     - packets whose record found no space
     - read, write clears
     - 0
   * - 0x1B
     - CRC_ERRORS
     - 31:0
     - records closed with a CRC error
     - read, write clears
     - 0
   * - 0x1C
     - HEADER_ERRORS
     - 31:0
     - invalid headers
     - read, write clears
     - 0
   * - 0x1D
     - CONTEXTS
     - 7:0
     - contexts in use
     - read
     - 0
   * -
     -
     - 15:8
     - most contexts in use since the mark was cleared
     - read, write clears
     - 0
   * - 0x1E
     - FFT_BUSY_CYCLES
     - 31:0
     - core cycles with an FFT load or butterfly in progress
     - read, write clears this and CYCLE_COUNT
     - 0
   * - 0x1F
     - CYCLE_COUNT
     - 31:0
     - core cycles since FFT_BUSY_CYCLES was cleared
     - read
     - 0
   * - 0x20
     - FFT_CYCLES_1024
     - 15:0
     - cycles of the last 1,024-point transform, first read to last output
     - read
     - 0
   * - 0x21
     - PACKETS_OK
     - 31:0
     - records closed with status good
     - read, write clears
     - 0

Writes to read-only registers and fields are ignored and answered as done. A write to RECORD_DATA takes no word. Counters wrap at 2^32. CYCLE_COUNT and FFT_BUSY_CYCLES are read in two accesses, not as one snapshot.

IRQ_STATUS bit 0 is set one ``clk`` cycle after RECORD_COUNT rises, and RECORD_COUNT rises with every record that closes. Bits 1 to 5 are set by the events that their counters count. ``irq`` is high while any bit of IRQ_STATUS AND IRQ_MASK is set. It follows IRQ_STATUS one ``clk`` cycle and three ``ring_clk`` cycles later, through a two-flop synchronizer into the ring domain.

The BIST_STATUS mask has one bit per macro: bits 4 to 7 are the sample memories of channels 0 to 3, bits 8 to 11 the FFT banks 0 to 3 and bit 12 the packet buffer.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Acts on
     - Minimum length
   * - ``rst_n`` low
     - every domain, the BIST controller and the ring registers
     - 1 us
   * - CONTROL bit 0
     - the core domain and the core side of the sample FIFO
     - 8 ``ring_clk`` cycles
   * - CONTROL bit 1
     - the sample domain and both sides of the sample FIFO
     - 8 ``ring_clk`` cycles, with ``smp_clk`` running

``rst_n`` asserts at once in all three domains and is released through a synchronizer in each. The soft resets are synchronized into every clock they act on, in assertion and in release. The sample FIFO starts to pass samples only when both of its sides are out of reset. While BIST runs, the core and sample domains stay in reset whatever CONTROL holds, until one cycle after BIST releases the macros.

A core reset clears every context, job, record, counter and core register. The sample indices restart at zero. A sample reset drops the samples in flight and leaves the core running, so the indices continue with the next sample accepted.

The minimum lengths cover the two-flop synchronizers and the FIFO handshake of the slowest clock involved, so that every flop of the domain sees the reset.

- ``rst_n`` clears every flop asynchronously. After its release the core leaves reset within 3 ``clk`` cycles, the sample domain within 3 ``smp_clk`` cycles and the ring within 3 ``ring_clk`` cycles.
- The core soft reset reaches the core within 4 ``clk`` cycles and the write side of the sample FIFO within about 4 ``smp_clk`` cycles. It shows in RESET_STATUS after 3 ``ring_clk`` cycles. The 8 cycles give a margin of more than two.
- The sample soft reset needs 3 running ``smp_clk`` cycles, and 8 ``ring_clk`` cycles are 12.8 of them. The sample domain is reset on ``smp_clk`` edges only, so with ``smp_clk`` stopped the host keeps CONTROL bit 1 set until RESET_STATUS bit 1 reads 1.
- BIST holds the core and sample domains for 10,253 ``clk`` cycles (87 us).

Requests that can meet
----------------------

Where two requests can meet on one register, memory or unit, the outcome is fixed as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two requests on the ring
     - The host keeps one request in flight. A second request to this chip before its response is swallowed without an answer and not carried out, and a frame that arrives while the chip sends its response is dropped whole.
   * - A ring read or write of a core register and the core logic updating it
     - The access is carried out in one core cycle. A read returns the value before that cycle's update, and a write takes effect at the end of the cycle.
   * - A write that clears a counter and an event of that counter in one cycle
     - The counter reads 1 afterwards. The same holds for FFT_BUSY_CYCLES when the FFT is busy in the cycle of the clear, and always for CYCLE_COUNT.
   * - A write of 1 to an IRQ_STATUS bit and that bit's event in one cycle
     - The bit stays set.
   * - A write to CONTEXTS while contexts are in use
     - The mark reads 0 for one cycle and the number in use from the next, so the next read shows at least the contexts still in use.
   * - A record closing and the host reading the last word of another record
     - The read that releases a record is issued only in a cycle without a decoder write, and a close is such a write, so the release waits at least one cycle. RECORD_COUNT rises with the close and falls with the release, and IRQ_STATUS bit 0 is set for the new record.
   * - A RECORD_DATA read while RECORD_COUNT is 0
     - The read is decided two ``clk`` cycles after the core takes the access. It returns 0 and takes nothing if no record is waiting then. A record that closes in the cycle of the access or in the next one is returned by it, first word first.
   * - A host read of a record and the decoder writing another record
     - Both use the one port of the packet memory. The decoder's write goes first and the read waits for a cycle without one. A record is visible to the host only once it is closed.
   * - A record's reservation and the release of another record's blocks
     - A reservation counts the blocks that are free in its own cycle. The blocks of a record whose last word was read return to the free list one per cycle over the next one to three cycles, and a reservation in those cycles that finds too few is dropped and counted in RECORDS_DROPPED.
   * - A ring write and a dechirp read of one sample memory in one cycle
     - The write goes first and the read waits one cycle. No sample is lost.
   * - Demodulation and detection jobs for the FFT engine
     - The engine takes one job at a time. A pending detection window is issued first, the window of the lowest SF first and of the lowest channel among equals. The contexts are checked in turn, one per cycle, and a ready demodulation job is issued in a cycle in which no window is taken. Detection takes at most about 30% of the engine, so demodulation jobs are never held back for long.
   * - A detection window that completes again while the previous one of its stream still waits
     - The older window is dropped and counted in SAMPLE_OVERRUNS, and the job covers the newer one.
   * - The ring writer and a job whose samples it has overtaken
     - The job is dropped and counted in SAMPLE_OVERRUNS. For a demodulation job the packet is abandoned: its context is freed, or, where it has a record, the record is closed with status aborted. Drops of one cycle count once.
   * - Several detections and the contexts
     - Detections arrive one at a time, at most one per detection job, and each is compared with every context in turn (NUM_CONTEXTS + 3 cycles) before the next job can end. The lowest-numbered matching context is chosen, and otherwise the lowest-numbered free one. Each later match is discarded: it is freed at once if it waits for a job, and otherwise by its fine-sync write, whose state and count are not taken. A context freed during the comparison is not taken by that detection. A new context is taken in a cycle without a fine-sync write, which has the context table's data bus first.
   * - The fine-sync write of a context and any other update of it
     - A context takes at most one update a cycle, and the sources exclude each other by the context's state: a detection takes only a free context, the fine-sync write reaches only a context with a job in flight, abort, timeout and a discard only a context that waits for a job (a discard of a context with a job in flight acts at its write), the header result only one that waits for its header, and the block hand-off only one with a block pending. The order is therefore free. A detection that matches a context whose job is in flight restarts only the context's preamble count, at the write of that job or of the next one.
   * - A core register access and the core entering reset
     - The access either completes before the reset or answers with status 1. It is never carried out after the reset.
   * - The core soft reset and packet traffic
     - Every context, job, record and counter is cleared, and a record half read is lost. Samples that arrive while the core is in reset are dropped, and the sample index restarts at zero.
   * - The sample soft reset and samples on the bus
     - A pending I byte and the words in the sample FIFO are dropped. The core keeps running, and the sample index goes on with the next sample accepted.
   * - ``rst_n`` and a frame on the ring
     - A frame under way when the ring leaves reset is neither forwarded nor answered.
   * - BIST and functional access
     - A BIST start is accepted only with both CONTROL bits set and no run under way, and a refused start sets BIST_STATUS bit 3 without stopping a run. While BIST runs, the core and sample domains are held in reset whatever CONTROL holds, so no functional port reaches the macros and the core registers answer with status 1. The ring registers answer throughout.
   * - ``rst_n`` during BIST
     - The run ends, and BIST_STATUS reads 0.

Test mode
---------

In operation ``test_mode`` and ``scan_en`` are held low and ``scan_in`` is ignored. With ``test_mode`` high, ``clk`` clocks every flop, every domain reset follows ``rst_n`` directly, and ``scan_en`` high shifts the four chains from ``scan_in`` to ``scan_out`` at up to 20 MHz. The register ring then runs on ``clk`` and forwards two ``clk`` cycles later. A pin reset in test mode ends a BIST run. Leaving test mode without a reset leaves every flop as the shift left it, so a pin reset must follow before operation.

BIST
----

With both CONTROL bits set, a write of 1 to BIST_CONTROL starts a march test of all nine memories. BIST_STATUS shows busy, then done, with the fail bit and a mask of failing macros (bits 4 to 7 the sample rings of channels 0 to 3, bits 8 to 11 the FFT banks, bit 12 the packet buffer). A start at any other time, or during a run, is refused and sets bit 3, which the next accepted start clears. At the end of a run done, fail and the mask are set together, and busy (BIST_STATUS bit 0 and RESET_STATUS bit 2) clears 3 ``ring_clk`` cycles later, when the handshake with the BIST controller has ended. In those cycles BIST_STATUS reads 0x3 (more with a failure), RESET_STATUS can already show the core and sample domains out of reset (0x4 or 0x6 when CONTROL was cleared during the run), and a start is refused. Done stays set until the next accepted start, and fail is the OR of the mask. The march is March C- with a solid and then a checkerboard background. Memory contents are undefined after BIST, and the core soft reset that follows clears every pointer into them. BIST is not for use in test mode, where the core is not held in reset.
