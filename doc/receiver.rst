Receiver notes
==============

The receiver turns the FFT engine's spectra into packets. Detection jobs look for preambles in fixed windows of every channel at every SF, and each detected packet then gets a demodulator context that asks for one demodulation job per symbol. These notes give the receiver's exact integer arithmetic. The Python model in ``model/lapwing`` is the reference, and the RTL of ``peak_search``, ``fine_sync``, ``context_table`` and ``job_scheduler`` matches it bit for bit.

Throughout, N = 2^SF, positions are in samples of the channel, and a timing value is held as a 32-bit integer part (``start``) with a 24-bit fraction (``start_frac``). We write P = start x 2^24 + start_frac for the 56-bit position.

Peak search
-----------

Every job ends in a spectrum X(k) of N points. The peak search computes for each bin the magnitude

   m(k) = max(\|Re\|, \|Im\|) + (min(\|Re\|, \|Im\|) >> 1)

which is a 16-bit unsigned value with an error of at most 12% against the true modulus. The peak p is the bin of the largest magnitude, the lowest bin on a tie. We keep its magnitude m0, the magnitudes of its neighbours (p-1) mod N and (p+1) mod N, called below and above, and the sum S of all N magnitudes (26 bits).

A detection window passes the threshold when (m0 << SF) > (S << 2), so the peak must exceed four times the mean magnitude. In white noise at 6, 19 and 60 LSB rms (0.55% of samples clipped at the last) the model sees no detection in 4,000,000 samples at each level and SF, although up to 3% of single windows pass the threshold (``scripts/false_detections.py --samples 4000000``).

Detection
---------

Each of the 16 streams (channel, SF) cuts its channel into windows of N samples that start at multiples of N, from sample N on. Window 0 is skipped because its first output would read sample -1. A window is ready when ``ring_written`` >= start + N + 4. Its job has ``freq``, ``drift`` and ``start_frac`` at zero and the down reference.

A stream keeps the bin of its last passing window and a match count from 0 to 7:

- a window below the threshold sets the count to 0,
- a passing window whose bin is within two of the stored bin (modulo N) adds one to a nonzero count,
- any other passing window sets the count to 1,
- a passing window stores its bin.

A detection fires at every passing window that leaves the count at 4 or more, so a run of matching windows gives one detection a window for as long as it lasts. Its first symbol start is

   det_start = window_start + N - p

which aligns the preamble upchirps to bin 0. The frequency offset stays folded into this timing until the start of frame.

Windows match within two bins, not one, because the windows are dechirped without fraction or frequency correction. At a timing fraction near one half the dechirped preamble turns by nearly 180 degrees where the symbol boundary cuts the window. When the tone then lies on a whole bin, that bin is nearly empty, and the peak falls on either neighbour, changing from window to window.

A detection matches a context when both have the same channel and SF, the context is in state PREAMBLE or SYNC, and (det_start - start) mod N lies in {-2, ..., 2}. Two samples cover a detection from a window whose peak fell on a neighbour of the context's bin. A matching detection changes no timing, because the context's own tracking is finer. It marks the lowest-numbered matching context, and the next fine-sync decision of a marked context in PREAMBLE counts from 0. It also restarts that context's timeout, unless the context has a job in flight. A context in PREAMBLE therefore reaches the preamble limit only after ten symbols without a matching detection, and a run of upchirps that goes on from the tail of one packet into the preamble of the next keeps one context until the next packet's sync word.

Every other context that matches the same detection tracks the same packet and is discarded. The chip frees a discarded context when it next waits for a job. A context with a job in flight is freed by that job's fine-sync write, whose state and count are not taken. Only contexts in PREAMBLE or SYNC match, and their results close no block. Two contexts can reach one packet's timing because a fine-sync step in PREAMBLE moves the timing by up to three samples, one more than the match distance. A context that a zero tail took can thus be moved off the next packet's grid by a partial upchirp at the end of its job, while the next window's detection takes a second context. Both contexts are on the packet's timing after their next jobs, and the following detection of the run discards the second.

A detection that matches no context takes the lowest free context with P = det_start x 2^24 and zero frequency and drift. With no free context it is dropped. Only the first detection of a run, the one that brings the match count to 4, is then counted in DETECTIONS_DROPPED, so one lost preamble counts once however long its run. A run whose first detection found a context is not counted when a later detection finds none, and a run whose first detection found none is counted even if a later one takes a context that has just been freed.

Context states
--------------

.. list-table::
   :header-rows: 1

   * - Code
     - State
     - Next job
   * - 0
     - FREE
     - none
   * - 1
     - PREAMBLE
     - upchirp, expects 0 or the first sync symbol
   * - 2
     - SYNC
     - upchirp, expects the second sync symbol
   * - 3
     - SFD0
     - first downchirp, up reference
   * - 4
     - SFD1
     - second downchirp, up reference
   * - 5
     - HEADER
     - header symbol ``count`` (0 to 7)
   * - 6
     - PAYLOAD
     - payload symbol ``count`` of the current block
   * - 7
     - WAIT_HEADER
     - none until the header result

A context wants a job when its state is 1 to 6, it has no job in flight and no block waiting for hand-off. The job is ready when ``ring_written`` - start >= N + 4, with the difference taken over 16 bits. If the difference exceeds 1984 the job's oldest samples may already be overwritten (2048 samples less a margin of 64), so the job is dropped, counted as a sample overrun, and the context is aborted. An aborted context in PAYLOAD state closes its record with status 3.

Fine sync
---------

After each demodulation job, ``fine_sync`` forms from the peak:

- the signed peak ps = p for p < N/2 and p - N otherwise,
- the fraction q = sign(above - below) x floor(512 x \|above - below\| / (below + m0 + above)), or 0 when the denominator is 0.

q lies from -256 to 256 in units of 2^-9 bin. The quotient comes from a restoring divider that produces one bit per clock for nine clocks. We use this three-bin centroid rather than the one-sided ratio of the larger neighbour, because the interpolator broadens the peak of a critically sampled chirp at fractional timing, and the one-sided estimator then jumped between sides and made the loop oscillate.

Every job advances the position by one symbol with the context's drift d (16-bit signed, in 2^-24 sample per sample) and applies a correction C:

   P' = P + (N << 24) + (d << SF) + C

The old drift is used for the advance. The correction and the other updates depend on the state.

.. list-table::
   :header-rows: 1

   * - State
     - Test
     - C
     - Other updates
   * - PREAMBLE
     - \|ps\| <= 2
     - -((ps x 512 + q) << 15)
     - count + 1, from 0 when marked, FREE at count 10
   * - PREAMBLE
     - else \|e0\| <= 2, e0 = (p - s0) mod N signed
     - -((e0 x 512 + q) << 15) if s0 is near an edge, else 0
     - state SYNC
   * - SYNC
     - \|e1\| <= 2, e1 = (p - s1) mod N signed
     - -((e1 x 512 + q) << 15) if s1 is near an edge, else 0
     - level = min(255, m0 >> 4), state SFD0
   * - SFD0
     - \|ps\| <= N/4
     - v << 14, v = ps x 512 + q
     - freq += v << (14 - SF), state SFD1
   * - SFD1
     - \|ps\| <= 2
     - v << 13
     - freq += v << (13 - SF), state HEADER, timestamp low bits
   * - HEADER, PAYLOAD
     - none
     - -(q << 14)
     - d = sat16(d - (q << (11 - SF))), store p in slot ``count``

A failed test frees the context. s0 = 8 x (SYNC_WORD >> 4) and s1 = 8 x (SYNC_WORD & 15). The high nibble of the sync word must be nonzero, or the first sync symbol cannot be told from the preamble. Shifts of negative values are arithmetic, ``freq`` wraps at 24 bits and ``start`` at 32 bits.

In the preamble the whole residual, integer bins included, goes into the timing, so the context's timing error equals the frequency offset F up to the start of frame. A sync symbol s is near an edge when s <= N/8 or s >= 7N/8. Its decision then also takes the residual into the timing, which follows a sample-clock error over the two symbols. Elsewhere the decision tests the value and leaves the timing, because the peak is not a reliable measure there. The chirp of s wraps at chip N - s, and when F lies near a half bin the context samples half a chip off the packet's chips, so the dechirped tone turns by half a cycle at the wrap. Where both parts of the window are long they nearly cancel in bin s, the peak falls on s - 1 or s + 1, and its fraction is biased even at smaller timing errors. The preamble (s = 0) wraps at the symbol boundary. Under SYNC_WORD 0x12 both sync symbols are near an edge at every SF, and at SF10 every sync symbol is. When the start of frame arrives the upchirp residual u is zero and the timing error equals F. A downchirp dechirped with the up reference then peaks at v = F + timing error = 2F. After the first downchirp the context moves both its timing and its frequency by v0/2, and after the second by v1/4. Together that is the average of the two downchirps, which is the split timing = (v - u)/2, frequency = (u + v)/2 with u = 0. A packet with a frequency offset above N/8 bins fails the SFD0 test and is abandoned without a record or a count.

From the header on, a proportional gain of 1/2 on the timing and an integral gain of 1/16 on the drift form a critically damped loop with a double pole at 0.75 per symbol. The loop follows a sample-clock error of 20 ppm, which moves an SF10 symbol by 0.02 samples. The frequency is not tracked after the start of frame, because a small remaining offset is absorbed as a constant timing offset.

After the update of the SFD1 job, ``start`` is the first sample of the header. The context keeps its low 12 bits. When the header block is handed off, ``start`` has advanced by eight symbols and at most 19 samples of corrections, so the timestamp is rebuilt as

   base = start - 8N, timestamp = base + sext12((low - base[11:0]) mod 4096)

Blocks
------

Header and payload symbols are stored as raw peak bins in eight 10-bit slots. After the eighth header symbol the context goes to WAIT_HEADER with a block pending. After symbol 4+CR of a payload block the block is pending and ``blocks_left`` decreases. A context with a pending block asks for no job. The hand-off of a payload block with ``blocks_left`` at 0 frees the context. The header result sets CR and ``blocks_left`` and moves the context to PAYLOAD, or frees it when the header failed or the packet has no payload block.

Timeout
-------

A global prescaler ticks every 2^17 clocks. Each context has a 4-bit count that is cleared by every fine-sync write, by its detection and by its header result, and that counts ticks while the context waits for samples (it wants a job). The context times out at the sixteenth tick, between 15 x 2^17 and 16 x 2^17 clocks (17 ms at 118 MHz) after its last symbol. A context in PAYLOAD state then hands off an abort block with status 2, any other context is freed at once.

Control units
-------------

Four units carry out these notes. ``peak_search`` takes the FFT stream and runs the preamble detector of the 16 streams, ``fine_sync`` turns each demodulation peak into a context update, ``context_table`` holds the contexts, and ``job_scheduler`` picks the next job. The signals between them are internal to the core.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signals
   * - peak_search
     - context_table
     - ``detection_valid``, ``detection_channel``, ``detection_sf_index``, ``detection_start``
   * - peak_search
     - fine_sync
     - ``result_valid``, ``result_bin``, ``result_magnitude``, ``result_below``, ``result_above``
   * - fine_sync
     - context_table
     - the write port ``write_*``: timing, drift, frequency, state, count, blocks left, pending flag, whether the decision saw the detection mark, and the level, timestamp and symbol slot with their enables
   * - context_table
     - fine_sync, job_scheduler
     - per-context fields ``context_*`` (state, count, detection mark, CR, blocks left, channel, SF, timing, frequency, drift, wants a job, up reference)
   * - job_scheduler
     - context_table
     - ``issue_valid``, ``issue_context``, ``issue_accept``, ``abort_valid``, ``abort_context``

The peak search is a pipeline of magnitudes, two lane maxima for the low and high half of the spectrum and a final comparison, so the peak of a transform is known seven clocks after its last pair. Fine sync then decides the next state from the integer bins, runs the nine divider steps and the 56-bit position update, and writes the context 20 clocks after the last pair. The context holds the update from the 21st clock, within the limit of 24, which an assertion in ``fine_sync`` checks on every demodulation job. Only ``fine_sync`` drives the write port. The job-in-flight bit of a context is set when the scheduler's issue is accepted and cleared by this write, and an assertion in ``context_table`` checks that every write finds the bit set.

The scheduler looks at one context per clock, so a full scan takes NUM_CONTEXTS clocks. The ready test and the job's fields come from registered context selects, and ``context_table`` accepts an issue only while the context still wants a job. A detection job is committed only after a whole scan has found no demodulation job ready, which gives demodulation jobs priority. A detection window that completes while the previous window of its stream still waits replaces it and is counted as a sample overrun.

The context table places a detection by comparing it with one context per clock and then takes the lowest free context. Timing, frequency, drift, level, timestamp and the eight symbol slots are stored on gated clocks, with one clock gate per field group and context, because only the fine-sync port and the allocation write them. Blocks are handed off by a scan over the contexts with a pending block, and the timestamp is rebuilt in two registered steps before ``block_valid`` rises.

Synthesis of the units alone at the slow corner gives the following estimates, without layout.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Area (um2)
   * - peak_search
     - 3,672
     - 936
     - 71,800
   * - fine_sync
     - 3,267
     - 529
     - 52,200
   * - job_scheduler
     - 2,999
     - 279
     - 40,600
   * - context_table, 16 contexts
     - 9,258
     - 3,748
     - 237,700
   * - context_table, 12 contexts
     - 7,063
     - 2,855
     - 181,600
   * - context_table, 24 contexts
     - 13,469
     - 5,543
     - 350,700

The context table grows by about 550 cells for each context. Each unit met the 8.474 ns period in these runs by the synthesis estimate of wires.

Known behaviour
---------------

- The zero nibbles that fill the last payload block can give several upchirps of value 0 in a row, which a detection stream sees as a preamble. The context that it takes is freed at the sync check, so no record results. When another packet's preamble follows on the same symbol grid, that context goes on into it and decodes it, and a second context that the preamble's detections take is discarded (see Detection).
- At 1 sample per chip the cubic interpolator cannot follow the chirp near the band edges. A timing fraction of one half costs 2.6 dB of peak magnitude.

Model results
-------------

The model decodes every case of ``tests/model`` at 10 dB in-band SNR: SF7 to SF10 at every CR, timing offsets with random fractions, frequency offsets up to N/8 bins and sample-clock errors up to 20 ppm, and four packets of different SF overlapping on one channel. A packet counts as decoded in the runs below when exactly one intact record of it is closed, and a packet recorded twice fails the run.

Over 200 random 8-byte packets per point with those offsets and CR 1 to 4, at least 80% decode down to -5 dB SNR at SF7, -8 dB at SF8, -11 dB at SF9 and -14 dB at SF10, and every packet down to -2, -5, -9 and -11 dB (``scripts/snr_limits.py --packets 200``). No packet of these 5,600 runs is recorded twice. The packet's amplitude is 64 LSB in these runs, so at the 80% points 26% of the samples clip at SF7 and 82% at SF10. Most packets lost at low SNR give no detection, and more of them have a timing fraction near one half.

Under every one of the 240 allowed sync words, six noise-free 8-byte packets per SF at random CR, timing fraction and phase decode with their payload at SF7 to SF10, once with offsets drawn within N/8 bins and once with offsets at half bins (``scripts/sync_word_sweep.py``). At SF7 with half-bin offsets, 400 packets under each of 0x12, 0x34 and 0x5A decode too. The low-SNR limits above hold under 0x12. Under 0x34 and 0x5A the 80% points are the same, while at SF7 and SF8 one packet of 200 is lost at the top of the range (-2 and -5 dB), and every packet decodes down to -9 and -11 dB at SF9 and SF10 under 0x34 and to -8 and -12 dB under 0x5A (``--sync-word``).

One clean packet is recorded once at every point of a grid of 16,696 at SF7 to SF10, under 0x12, 0x34 and 0x5A alike, with starts at eighths of a symbol and timing fractions in sixteenths, and frequency offsets within N/8 bins that put the dechirped preamble on a whole bin or halfway between two (``scripts/detection_sweep.py``). The 4,248 points of SF7 give the same result at 10 dB SNR (``--snr 10 --sf 7``). A packet whose preamble follows the zero tail of an empty-payload packet within three samples of its symbol grid is also recorded once, together with the first packet, in 4,000 random pairs at SF7 to SF10 with and without noise (``scripts/tail_pairs.py --random 4000 --seed 2``).

Test cases
----------

``model/make_case.py CASE.json --bus FILE --records FILE`` writes the sample-bus stream of a case and the records that the model expects; its ``--help`` lists the JSON keys. A case names the channels (rate, noise) and the packets (channel, SF, CR, payload, start, frequency offset, drift and amplitude or SNR). A timing offset samples the continuous chirp phi(t), whose phase restarts at each symbol, at t = n - start, and a frequency offset of F bins adds F t / N cycles, as the model's modulator does. The bus file holds one sample a line as ``gap_channel_IIQQ`` in hex, where gap is the number of idle bus clocks before the I byte and the Q byte follows on the next clock. The records file lists each record as its word count followed by its words, x for an undefined word, and ends with a zero count. Records are in the model's closing order, which the chip can change for records that close within a few hundred microseconds of each other.
