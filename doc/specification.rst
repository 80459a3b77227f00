Spur search engine specification
================================

The engine finds discrete spurs in the phase-noise floor of a device under
test. The front-end board digitizes the phase of the device and sends it as a
50 MS/s stream of 24-bit samples over four LVDS lanes. Eight zoom channels mix
the stream down by a candidate offset, decimate it by 64 to 4,096 and cut it
into overlapping 4,096-point frames. One windowed FFT serves all channels. The
power spectra are summed in an external SRAM, and a discrimination unit
declares a spur when a peak stays clear of its local floor in K consecutive
averages of one tuning. A scheduler retunes each channel to the next candidate
from the host's list. The host talks to the engine over UDP on gigabit
Ethernet.

This document gives every format, number and rule that the RTL, the
bit-exact model and the testbenches are checked against. The ports, the
register map and the host protocol are in the interface description, the
pinout in the pin and bank plan, and the budgets of the external interfaces in
the I/O timing document.

The device is the LFE5U-85F-8BG554C. Every arithmetic operation below is
exact integer arithmetic unless a rounding is named. ``>>>`` is an arithmetic
(floor) right shift, and "round" in a formula means ``(x + 2^(s-1)) >>> s``,
which rounds halves towards plus infinity.

Clocks
------

The clocks, their sources and the logic on each are given in the clock and
reset plan, section Clocks.

Input word and lanes
--------------------

Each 20 ns word slot carries one 32-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:8
     - ``phase``
     - two's complement phase sample, full scale is -2^23 to 2^23 - 1
   * - 7:4
     - ``tag``
     - word count modulo 16, incremented by one in every word
   * - 3:0
     - ``check``
     - CRC-4 over bits 31 to 4

The check is the CRC with polynomial x^4 + x + 1, register initialized to
zero, bits fed most significant first (bit 31 first), no reflection and no
final inversion. It equals the remainder of ``word[31:4] * x^4`` divided by the
polynomial.

Lane n (n = 0 to 3) carries byte 3 - n of the word, most significant bit
first, so lane 0 carries bits 31 to 24. The frame lane is high for the first
four bit times of the slot and low for the last four, which gives the pattern
``11110000``. The lanes run at 400 Mb/s, double data rate on the forwarded
200 MHz clock, which is centred on the data eye. The IDDRX2F cells deliver four
bits per lane in each ``clk_sample`` cycle, so a word takes exactly two cycles.

Receiver
--------

The receiver aligns each lane with its DELAYF and a bit slip of up to two
bits either way relative to the frame lane, then finds the word boundary on
the frame lane. Q0 of each IDDRX2F is taken as the earliest bit of its
nibble. The receiver presents a sample in every slot from the release of the
sample reset, before alignment too, with ``sample_error`` set and
``sample_locked`` low until it locks. A word is good when its
check matches and its tag is the previous word's tag plus one. Lock is
declared after 64 consecutive good words. Lock is lost when 4 of the last 64
words were bad.

A bad word is replaced by the last good phase and flagged
(``sample_error``), locked or not, and before the first good word the
replacement phase is zero. The first word after the release of the sample
reset has no previous tag and counts as bad, so the earliest lock is on the
word with index 64. A tag is compared with the tag field of the previous word
as received, good or bad. The 64th consecutive good word is the first sample
presented with ``sample_locked`` high, and the word that makes 4 bad words in
the last 64 is presented with ``sample_locked`` low. The sample index is a 48-bit count that is zero in the
first word slot after the release of the sample reset and advances by one in
every word slot, good or bad, locked or not. The receiver presents one sample
per ``sample_strobe`` with ``sample_phase``, ``sample_error``,
``sample_locked`` and ``sample_index``. Zoom channels take in only samples with
``sample_locked`` high.

Each lane's DELAYF moves by at most one tap per word slot. A step and its
direction are decided together in one ``clk_sample`` cycle from the lane's
target and tap count. DIRECTION takes the decided value at that edge, and
MOVE rises at the next edge and stays high for one cycle, so DIRECTION is
set before MOVE rises and does not change while MOVE is high. A step that
would turn the line round while MOVE is still high is decided in the next
slot instead. Every step therefore goes the way it was decided, the first
step after a reversal included. The tap count of a lane (delay tap in the
lane's register) changes by one at each rise of MOVE, in the direction
presented with it, and returns to zero with LOADN, so it follows the real tap
of the line exactly.

A 1,024-word raw capture of received words (before substitution) is armed by
the host and read back through the register bus.

Zoom channel
------------

Each of the eight channels turns the real phase stream into a complex
baseband stream at 50 MS/s / D with D = 64 x 2^c and the decimation code c
from 0 to 6. The chain runs on one input sample per ``sample_strobe``. I and Q
may share one datapath on the two cycles of the sample phase. The numbered
input sample k counts the samples taken in since the last retune, starting at
zero.

Oscillator
   A 32-bit phase accumulator ``p`` is cleared by a retune. Sample k uses
   ``p = k x offset`` modulo 2^32, and the accumulator then advances by the
   32-bit offset word. One step of the offset word is 50 MHz / 2^32
   (0.0116 Hz). The phase is split into the quadrant ``q = p[31:30]``, the
   table index ``a = p[29:20]`` and the residual ``d = p[19:10] - 512``
   (signed, -512 to 511). ``p[9:0]`` is dropped. The quarter-wave table
   ``T[k] = round(131071 x sin(2 pi (k + 0.5) / 4096))``, k = 0 to 1,023, is
   in ``rtl/tables/nco_quarter.hex``.

   With ``s = T[a]`` and ``c = T[1023 - a]`` the first-quadrant values are
   corrected to first order::

      s1 = s + ((d * ((c * 1609) >>> 13) + 2^16) >>> 17)
      c1 = c - ((d * ((s * 1609) >>> 13) + 2^16) >>> 17)

   The quadrant then maps them to sine and cosine:

   .. list-table::
      :header-rows: 1

      * - q
        - sin
        - cos
      * - 0
        - s1
        - c1
      * - 1
        - c1
        - -s1
      * - 2
        - -s1
        - -c1
      * - 3
        - -c1
        - s1

   Both stay within plus and minus 131,071, so they fit 18-bit signed
   operands. The worst error against the ideal sine is 1.04 LSB.

Mixer
   ``I = (x * cos + 2^16) >>> 17`` and ``Q = (-(x * sin) + 2^16) >>> 17``
   with x the 24-bit phase sample. Both results fit 24 bits. Rounding rather
   than truncation keeps a DC line off the centre bin, which is the candidate
   itself.

Pre-shift
   The mixer output is sign-extended to 94 bits and shifted left by
   ``7 x (6 - c)`` bits, so that every decimation ends with the same gain.

CIC
   Seven integrators at the input rate and seven combs (differential delay
   one) at the output rate, all 94 bits wide and wrapping modulo 2^94, with no
   pruning. The CIC decimates by ``R = D / 4 = 16 x 2^c``. It delivers an
   output after input samples k with ``(k + 1) mod R = 0``. Its gain is
   ``R^7 x 2^(7 (6 - c)) = 2^70`` at every decimation. The output word is
   bits 93 to 62 of the last comb (32-bit signed, truncated), which is the
   input scaled by 2^8.

Compensating FIR
   24 symmetric taps ``h`` in ``rtl/tables/comp_fir.hex`` (18-bit signed,
   17 fraction bits, sum 2^17). It takes the CIC outputs ``u[i]`` (i counted
   from zero after the retune, zero before) and delivers
   ``f[m] = sat32((sum over t = 0..23 of h[t] u[2m + 1 - t] + 2^16) >>> 17)``
   after each odd-numbered CIC output. It flattens the CIC droop to within
   0.004 dB up to 0.1 of the CIC output rate and rejects 0.4 to 0.5 of that
   rate by 111 dB.

Half-band
   67 taps ``g`` in ``rtl/tables/halfband.hex`` with ``g[33] = 2^16`` and
   every other even-offset tap zero. It delivers
   ``b[m] = sat32((sum over t = 0..66 of g[t] f[2m + 1 - t] + 2^16) >>> 17)``
   after each odd-numbered FIR output. Its stopband from 0.3 of its input
   rate is 90 dB down.

Gain and saturation
   ``y = sat18((b x 2^g + 2^13) >>> 14)`` for I and Q, with the gain shift g
   from 0 to 15 computed in 48 bits. An output sample is saturated when I or
   Q was clipped by ``sat18``. A clip in the ``sat32`` of either filter is not
   flagged, and it can only happen in the settling time, because the
   compensating FIR overshoots a full-scale step by 15.9%.

The sum in each filter is exact, so the order in which the RTL accumulates
the products is free. ``sat32`` and ``sat18`` clip to the signed range of
the width.

An output sample is presented (``out_valid``) 173 ``clk_sample`` cycles after
the input sample that completes it, at every decimation. Each filter
registers the word and the start that the stage before it delivers, which
puts one cycle of that latency in the compensating FIR and one in the
half-band.

After a retune the channel restarts the oscillator, the CIC, both filters and
its counters as if every register were zero, and discards its first 64
output samples, which covers the settling of all three filters. A sample
taken in the same ``clk_sample`` cycle as ``retune_valid`` is sample k = 0 of
the new tuning. A retune carries a
decimation code from 0 to 6, and code 7 is reserved. ``settling`` is low from
a sample reset until the first retune and rises two ``clk_sample`` cycles
after ``retune_valid``. It falls 173 cycles after input sample 64 x D - 1,
where the last discarded output would have been presented. The output sample j (counted after the
discarded ones) carries:

* ``I`` and ``Q``, 18 bits each.
* ``saturated``, set when I or Q was clipped.
* ``error``, the OR of ``sample_error`` over the input samples taken in since
  the previous half-band output, discarded or not. A substituted word still
  disturbs the next 34 or so outputs through the filter memory, but only one
  output is flagged. The substitute is the last good phase, which keeps that
  disturbance small.
* ``index``, the sample index of the input sample that completed it.

The CIC integrators need not be cleared at a retune, because no output after
the discard depends on their start state. A start value in integrator n
(n = 1 to 7) adds to the last integrator a polynomial of degree 7 - n or
less in the sample count k, with an integer value at every k. Taken at the
output instants ``k = R (i + 1) - 1`` it remains such a polynomial in the
output count i, of degree six at most, and seven successive differences are
zero. The identity holds in the integers, so it also holds modulo 2^94, and
the combs cancel the start state exactly from CIC output ``u[7]`` on. This
holds for any start state, including the one that a different decimation and
pre-shift left behind. The comb delays are flushed by the same seven outputs.
Only ``u[0]`` to ``u[6]`` can therefore differ from the cleared case. Through
the 24 FIR taps they reach ``f[0]`` to ``f[14]``, and because the outermost
half-band taps ``g[0]`` and ``g[66]`` are zero they reach ``b[0]`` to
``b[38]``, which the discard of 64 covers with 25 outputs to spare. The
oscillator phase, the decimation count, the filter positions and the discard
count must still restart, because they decide which samples form an output
and at what phase. The gain stage holds no state between outputs.

Frames and the frame ring
-------------------------

Frame f covers output samples ``f x H`` to ``f x H + 4095``, with the hop H
equal to 2,048 for 50% overlap and 4,096 for no overlap. Each channel writes
its outputs into a dual-clock ring of 6,144 complex samples (18 + 18 bits,
12 EBR) in ``clk_sample`` and the FFT arbiter reads complete frames in
``clk_core``. The frame tag is:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``channel``
     - 3
     - channel number
   * - ``tuning``
     - 8
     - tuning number of the retune that started the stream
   * - ``epoch``
     - 8
     - fault epoch, added by the core side when the frame is read
   * - ``first_index``
     - 48
     - ``index`` of output sample ``f x H``
   * - ``saturated``
     - 13
     - saturated output samples in the frame
   * - ``errors``
     - 13
     - output samples with ``error`` in the frame

The write side publishes the count of complete frames as a gray code into
``clk_core``, together with the tag in a four-entry tag memory indexed by the
frame count. The read side returns frames in order. A frame is complete when
its last sample is written, and its space is free again once the read side has
released it and every later frame that shares its samples. When the writer
would overwrite a sample of a frame that has not been released, it drops the
frames that are not complete, counts an overrun and restarts the frame
sequence at the next output sample.

FFT
---

The arbiter serves channels round robin. It skips a frame whose tuning
number is not the channel's current tuning, releasing it unread. It
windows each sample as ``xw = (x * W[n] + 2^16) >>> 17`` for I and Q, with the
4-term Blackman-Harris window ``W[n] = round(131071 x w(n))`` in
``rtl/tables/window.hex`` (periodic, n = 0 to 4,095).

The transform is a radix-2^2 decimation-in-frequency FFT, one sample per
cycle in a single-delay-feedback pipeline. Its result is defined by the
following recursion on the array ``x`` of 4,096 complex values, so that any
architecture that performs these operations gives the same bits::

   for p in 0 .. 5:
       L = 4096 >> (2 p)
       for each block of L elements starting at s:
           # first radix-2 stage
           for n in 0 .. L/2 - 1:
               (x[s+n], x[s+n+L/2]) = (x[s+n] + x[s+n+L/2], x[s+n] - x[s+n+L/2])
           # second radix-2 stage, -j on the second half
           for h in 0, 1:
               for n in 0 .. L/4 - 1:
                   a = s + h L/2 + n
                   v = x[a + L/4]
                   if h == 1: v = -j v
                   (x[a], x[a + L/4]) = (x[a] + v, x[a] - v)
           # twiddles, p < 5 only
           for quarter r in 0 .. 3 with k = (0, 2, 1, 3)[r]:
               for n in 0 .. L/4 - 1:
                   e = n k 4^p
                   x[s + r L/4 + n] = rotate(x[s + r L/4 + n], e)

   rotate((a, b), e) = (round17(a C[e] - b S[e]), round17(a S[e] + b C[e]))
   round17(v) = (v + 2^16) >>> 17

``C[e] = round(131071 cos(2 pi e / 4096))`` and
``S[e] = round(-131071 sin(2 pi e / 4096))`` are in
``rtl/tables/twiddle_cos.hex`` and ``rtl/tables/twiddle_sin.hex``. The
``-j`` multiplication is ``-j (a, b) = (b, -a)``. After the recursion
``X[k] = x[bitrev12(k)]``.

Every radix-2 stage adds one bit, so the values after radix-2 stage t
(t = 1 to 12) are ``18 + t`` bits wide and the result is 30 bits. A rotation
keeps the width of the values it rotates. A frame is released in the cycle
after its last read, and its epoch is the fault epoch when its first sample
is read. An abort drops every frame that the FFT has taken from a ring and
not completely delivered. The FFT offers no bin in the abort cycle, and the
averaging unit discards a frame whose last bin it has not taken. The window
bounds every value, so no stage can overflow (see the dynamic-range budget).

The arbiter decides from registered copies of its inputs. At every edge it
copies ``ring_ready``, ``current_tuning`` and the result of each channel's
tuning compare (``ring_tag.tuning`` against ``current_tuning``). It takes the
next channel from these copies at edge P, loads that channel's compare
result at P + 1 and decides at P + 2 whether to skip the frame or to start
it. A skip is released at once, and its pulse is on ``ring_release`` in the
cycle after P + 3. A start is used in the first cycle after P + 2 in which
the pipeline can step, which is the cycle after P + 2 unless the output holds
the pipeline or a filler slot has not ended. When the cycle of use ends at
edge U, the first read strobe is on ``ring_read_enable`` in the cycle after
U + 1 (after P + 4 without a wait), one cycle later than a decision taken in
the cycle of use would give. The start is cancelled in its cycle of use when
one of these events came at an edge from P to U - 1:

* the channel's tuning number changed (a retune, or a restart of its
  candidate after a lost clock);
* the channel's ``ring_ready`` is low in the cycle of use, which only a
  disabled crossing of its ring causes while the frame is unread. The
  arbiter reads ``ring_ready`` at P and in the cycle of use only, because a
  disabled crossing holds it low until the ring reopens after the sample
  reset, thousands of cycles later;
* ``abort`` (a lost clock) is asserted in the cycle of use. An abort in an
  earlier cycle has already returned the arbiter to idle.

A core reset clears the decision with the rest of the arbiter. A cancelled
start reads nothing and releases nothing. The arbiter waits 9 cycles after a
cancel, as after every release, and then picks a channel again, so a frame
whose tuning changed is skipped at its next compare. The pipeline slot that
a cancelled start opened runs on as filler, so the next frame can wait up to
4,096 cycles more. A frame's first sample is therefore read only when its
ring is ready at P and in the cycle of use, its tuning is the channel's current tuning in every cycle from
the one before P to the cycle of use, and ``abort`` is low in the cycle of
use, whose fault epoch the frame takes. A tuning change at U or later does
not stop a frame that has started. An SRAM test start does not reach the
FFT, because frames keep flowing through it during a test (section SRAM
test), so it cancels nothing here.

The output is in natural order with negative frequencies first: output bin i
is ``X[(i + 2048) mod 4096]``. Bin 0 is -fs/2, bin 2,048 is the candidate
offset, and bin i lies at ``(i - 2048) x fs / 4096`` with fs the channel output
rate.

Power and the float format
--------------------------

``P = Re^2 + Im^2`` of the 30-bit result (below 2^57). Power and sums are
36-bit unsigned floats with a 6-bit exponent ``e`` in bits 35 to 30 and a
30-bit mantissa ``m`` in bits 29 to 0, and the value ``m x 2^e``. A number is
normalized (``m >= 2^29``) whenever ``e > 0``.

Conversion
   If ``P < 2^30`` then ``e = 0`` and ``m = P``. Otherwise
   ``e = floor(log2 P) - 29`` and ``m = P >> e`` (truncated).

Addition
   With ``E = max(ea, eb)``, ``s = (ma >> (E - ea)) + (mb >> (E - eb))``. If
   ``s >= 2^30`` the result is ``(E + 1, s >> 1)``, otherwise ``(E, s)``. A
   result exponent above 63 saturates to ``(63, 2^30 - 1)``.

Maximum
   ``max(a, b)`` is the larger of the two words compared as 36-bit unsigned
   integers. A word with ``e > 0`` has ``m >= 2^29``, so its value is at
   least ``2^29 x 2^e`` and below ``2^30 x 2^e = 2^29 x 2^(e+1)``. Every word
   of a higher exponent is therefore larger in value, and within one exponent
   the mantissa decides. Words with ``e = 0`` are plain integers below 2^30,
   below every word with ``e > 0``. The unsigned order of the words is the
   order of their values, and no arithmetic is needed.

The truncations bias a sum low by at most 2^-29 of its value per addition.
An average of N frames is ``A1 = F1``, ``Ak = add(Ak-1, Fk)``. Its max-hold
trace is ``M1 = F1``, ``Mk = max(Mk-1, Fk)``, bin by bin, so it holds the
largest single-frame power of the frames summed into the average.

Averaging and the SRAM
----------------------

The averaging unit sums N frames (1 to 1,024) of one channel and tuning in
the external 1M x 36 SRAM, one word per bin, and keeps the max-hold trace of
the same frames beside the sum. The first frame of an average writes its
power to both traces without a read. Every later frame reads both words of a
bin, writes the sum to the average and the larger word (section Power and the
float format, Maximum) to the max-hold trace. A frame with saturated samples
enters both traces like any other. The trace is always kept, so every pass
makes four accesses per bin.

SRAM word address:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:18
     - zero (spare)
   * - 17:15
     - channel
   * - 14:13
     - buffer 0 to 2 (3 is spare)
   * - 12
     - trace, 0 for the average, 1 for the max-hold trace
   * - 11:0
     - bin

A buffer holds both traces of one average, so the max-hold trace rotates, is
held, released, voided and abandoned with its average, and the one header of
the buffer covers both. A max-hold trace never mixes two tunings either.

Each channel has three buffers, which rotate among the roles accumulating
(ACC), latest complete (LATEST), held by the host (HELD) and free. When an
average completes, its buffer becomes LATEST and the previous LATEST becomes
free. A host hold turns LATEST into HELD and frees the previous HELD. A frame
whose tag (tuning, epoch) differs from the average in progress abandons that
average and opens a new one. A frame with word errors voids the average in
progress. It is not summed and opens no average, and the next frame without
word errors opens the new one. A frame with saturated samples
is summed, and the average is marked overloaded. Each buffer has a header in
core registers: offset, decimation code, gain shift, overlap, frames summed,
N, tuning, epoch, first sample index, saturated frame count and flags
(complete, overloaded).

A frame opens an average only if its tuning equals the channel's current
tuning. A late frame of an older tuning that cannot join the average in
progress is dropped and leaves that average alone. N is taken when an average
opens, with 0 read as 1 and values above 1,024 read as 1,024. A pass ends
when the last write of either trace has landed in the SRAM, which is the
max-hold write of the last bin. An average completes at the end of the pass
of its final frame, and ``void_all`` before then voids it. An average
abandoned by a tag change counts as voided. The unit takes the first bin of a
frame only after the previous pass has ended, so the read of a bin never
overtakes an earlier write of the same address in either trace. The
completion of an average, its buffer rotation and a host hold wait for the end
of the pass in the same way. ``abort`` applies to the frame whose bins are
being taken and has no effect between frames.

The SRAM bus needs one idle cycle from a read to a write and two from a write
to a read (see the I/O timing document). The pass runs in periods of 67
cycles that carry 16 bins:

.. list-table::
   :header-rows: 1

   * - Cycles of the period
     - Access
   * - 0 to 31
     - read slots, bin i of the period reads its average word in slot 2i and
       its max-hold word in slot 2i + 1
   * - 32
     - idle, read to write turnaround
   * - 33 to 64
     - write slots, the word read in slot s is written in slot s + 33
   * - 65, 66
     - idle, write to read turnaround

Every access is written exactly 33 cycles after its read, in the same period.
The read data reaches the fabric 7 cycles after the read command, the sum
takes 3 more cycles and the write is issued one cycle later, so 22 cycles of
the 33 are a delay line. The max-hold word takes the same path as the sum,
with the compare in place of the adder. A host read uses a read slot that no
bin of the pass takes, and a read command is never within two cycles after a
write command. The bus carries 64 accesses in 67 cycles, 95.5% of its cycles.
The 67-cycle periods run without a break, and a pass starts at the next pair
of read slots, so its first and last periods can be partial.

The host reads both traces of its HELD buffer through a port that uses only
the read slots that the averaging passes leave free. A host read that has
waited 40 cycles makes the pass skip one pair of slots, so it always
completes.

The discrimination tap carries the tag of the average: channel, tuning,
epoch, the first sample index of its first frame and its saturated frame
count.

SRAM test
---------

The SRAM test is a mode of the SRAM controller in ``clk_core``. It drives
the SRAM through the same command register, I/O registers, read latency (7
cycles) and turnaround rules (one idle cycle from a read to a write, two
from a write to a read) as the averaging passes, so it tests the board at
the image's own timing. Its registers are in the interface description,
section SRAM test registers.

Start and what it does to the rest. The host starts a test with SRAM_TEST =
1 (full) or 3 (quick) only while the search is stopped and no test runs;
otherwise the write ends with a bus error and changes nothing. A start:

- ends every host hold, and frees every LATEST and HELD buffer, so no header
  reads valid and no spectrum holds test data;
- voids every average in progress, counted in its channel's COUNTS as
  voided;
- clears the test's result registers (not DISCARDED) and sets the state to
  running.

While a test runs, the averaging unit takes every frame that reaches it
from the FFT at the usual rate, sums nothing, writes nothing to the SRAM or
to the discrimination tap, and counts the frame in DISCARDED, so every ring
drains as in a search and no frame waits on the SRAM. Every access to the
averaging unit's slave (its registers and both spectrum windows) ends in
the next cycle with a bus error, so a READ_SPECTRUM, a header read or a hold
never waits on the SRAM. A SEARCH_CONTROL write of 1 ends with a bus error.
The test's own slave answers every access in the next cycle.

Only a core reset ends a test, and the state reads idle after it. A sample
reset, a RESYNC, a lost front-end clock or an absent front end neither ends
nor blocks a test, so a board can test its SRAM with no front end attached.
The test ends as passed when every read compared equal, and as failed
otherwise; it never stops at the first failure, so the masks and the count
cover the whole test. After the test every buffer is free, and averaging
starts again with the first frame whose first bin reaches the averaging
unit after the state has left running. The SRAM then holds test data,
which no spectrum shows, because every buffer is rewritten by the first
frame of its next average without a read.

Steps, in order. Every read is compared with the word expected at its
address; a failing read sets the first-failure registers if none is set,
ORs expected XOR read into the data mask and raises FAIL_COUNT.

1. Data lines and byte writes, at address 0. Walking one: for i = 0 to 35,
   write the word with only bit i set and read it back. Walking zero: for
   i = 0 to 35, write the word with only bit i clear and read it back. Byte
   writes: for lane j = 0 to 3, write 0 with all four byte writes, then
   all ones with only byte write j (lane j is bits 9j + 8 to 9j), and read
   it back, expecting ones in lane j only. A data line stuck at either
   value fails in one walk, two shorted lines fail in one of the walks, and
   a byte write stuck inactive or active fails in its lane's read or in
   another lane's.
2. Address lines. Location 0 is address 0 and location i + 1 is address
   2^i, for i = 0 to 19, the two spare top lines (19 and 18) included. The
   word of location k (0 to 20) is k in bits 5:0 and its complement in bits
   11:6, that twelve-bit group repeated three times (bits 35:24 and 23:12
   equal to 11:0). Locations 0 to 20 are written in that order, then read
   back in that order. A read that returns another location's word shows
   an alias, and ADDRESS_MASK gets bit k for every location k that read
   back wrong. A line stuck at either value makes location 0 read the word
   of that line's location, which names the line, and sets bit 0 only. Two
   lines i < j that read low when they differ put addresses 0, 2^i and 2^j
   on one cell, which keeps the word of location j + 1 because it is
   written last. Locations 0 and i + 1 then read that word, so the mask
   names line i (bits 0 and i + 1) and the word read names line j. Two
   lines that read high when they differ put 2^i and 2^j on one cell, and
   location i + 1 alone reads the word of location j + 1.
3. March, full mode only, over all 1,048,576 words in blocks of 32 words
   in address order. The pattern of address a is P(a), a in bits 19:0 and
   a[15:0] in bits 35:20. It runs in periods of 67 cycles shaped like an
   averaging pass period (32 read slots, one idle cycle, 32 write slots,
   two idle cycles). Block b takes two periods: in the first its 32 words
   are written with P(a) in the write slots; in the second they are read
   back and compared in the read slots and written with the inverse of
   P(a) in the write slots; the inverse words are read back and compared in
   the read slots of the next period, which writes block b + 1. Every word
   is therefore written twice and read twice, four accesses, every data
   line of every word holds both values, and every read follows its write
   by at least one turnaround. The first period reads nothing and the last
   writes nothing.

Time. The times below run from the edge that sets the state to running to
the edge that sets it to passed or failed. The rows count whole cycles at
the sequencer's output, each row starting in the cycle after the one before
it ends. Every command reaches the pins the same number of cycles later, so
the spacing is the same there. The first command leaves the sequencer 9
cycles after the start, once the last access of an averaging pass has left
the bus. In steps 1 and 2 every write is followed by two idle cycles, and
every read waits for its word, which is compared 8 cycles after the read
leaves the sequencer (the read latency of 7 and the sequencer's output
register). The next access leaves in the cycle after the compare.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
     - Derivation
   * - start to first write
     - 9
     - settling count of 8 and the output register
   * - step 1
     - 925
     - 72 write and read pairs of 12 cycles (write, two idle cycles, read,
       8 cycles to its compare), 4 byte-write groups of 15 cycles (write,
       two idle cycles, write, two idle cycles, read, 8 cycles to its
       compare), and one cycle to change step
   * - step 2
     - 252
     - 21 writes of 3 cycles (write, two idle cycles), then 21 reads of 9
       cycles (read, 8 cycles to its compare)
   * - step 3 (full mode)
     - 4,390,980
     - one cycle for the output register, then 65,537 periods of 67 cycles
   * - end
     - 4
     - the finish count, which lets the last compare reach the result
       registers

The quick test takes 9 + 925 + 252 + 4 = 1,190 cycles, 13.2 us at 90 MHz.
The march takes 2 x 32,768 + 1 = 65,537 periods of 67 cycles, 4,390,979
cycles, 48.79 ms at 90 MHz. That is the bus's bound for four accesses per
word at 64 accesses in 67 cycles (4,390,912 cycles) and one period to fill
the pipeline. The full test takes 9 + 925 + 252 + 4,390,980 + 4 = 4,392,170
cycles, 48.80 ms at 90 MHz.

What the test leaves out. The march writes and reads each block before the
next, so a decoder fault that maps an address onto a cell of a later block
is found only through the address lines of step 2, which is how such faults
show on a board. The test does not try timing margins other than the
image's own.

Discrimination
--------------

The discrimination unit takes every completed average as its last frame's
sums pass the SRAM write port, in bin order, and stores it (4,096 x 36 bits).
It then judges the bins in ``[search_low, search_high]`` (default 410 and
3,685, the 0.8 passband). Each sum is turned into the exact integer
``v[b] = m x 2^e``.

For bin b the floor window is the ``W`` bins on each side beyond ``G`` guard
bins (``b - G - W`` to ``b - G - 1`` and ``b + G + 1`` to ``b + G + W``),
limited to bins 0 to 4,095. Defaults are W = 32 and G = 4. The window sums are
kept exact, so a strong spur leaving the window leaves no error behind.

The floor is estimated in two passes, because a strong spur in the window of
a weaker one would raise the weaker one's floor and hide it:

1. ``S1[b]`` is the sum of the window and ``n1[b]`` its bin count. Bin b is
   flagged when ``v[b] x n1[b] x 256 >= T x S1[b]``. Every bin from 0 to
   4,095 is tested in this pass, not only the searched ones.
2. Every bin within 4 bins of a flagged bin (the window's main lobe) is
   excluded. ``S2[b]`` and ``n2[b]`` are the sum and count of the window bins
   that are not excluded.

Bin b is a detection when it is a local maximum (``v[b] >= v[b-1]`` and
``v[b] > v[b+1]``), ``n2[b] >= W``, and ``v[b] x n2[b] x 256 >= T x S2[b]``.
T is the threshold as a power ratio in 8.8 fixed point, with the reset
value 528 (2.0625, 3.14 dB) derived in the model's campaign analysis. Only
bins in ``[search_low, search_high]`` can be detections, and in the
local-maximum test a neighbour outside bins 0 to 4,095 counts as zero.

Each channel keeps a table of up to 64 tracked peaks for its candidate (bin,
count of consecutive averages). A detection at bin b matches a peak that was
detected in the previous average at ``b - 1``, ``b`` or ``b + 1`` and raises
its count, and otherwise starts a new peak with count one. Peaks not matched
in an average are removed, and a peak that is lost and found again is a new
peak. Detections are matched in ascending bin order, each to the unmatched
peak of the previous average with the lowest bin within one bin of it. A
matched peak takes the detection's bin and keeps its count and declared
state. When an average has more than 64 detections, the 64 lowest bins are
kept. A peak whose count reaches K is a spur, and each peak is declared at
most once per candidate. An average whose epoch differs from that of the
previous average clears the peak table before its pass. An average voided by
word errors never reaches the discrimination unit and leaves the peak table
unchanged.

Spur records are held in the peak table until the pass over the average has
ended. They move to the spur list only if the average completed and its
epoch and tuning are still current, so a record never rests on an average
that was later voided. An overloaded average is not searched, it clears the
peak table, and the candidate is reported overloaded.

Spur record: channel, tuning, candidate offset, decimation code, bin, peak
sum ``v[b]``, floor, average number and the first sample index of the
average. The floor is ``S2[b] / n2[b]`` truncated to an integer and converted
like a power, with exponents up to 63 and saturation above. The average
number counts the complete averages of the candidate that reached the
discrimination unit, overloaded ones included, starting at 1. An average
refused for a full spur list is not numbered.

A spur X dB above the local floor is one that raises the expected power of
its nearest bin to 10^(X/10) times that bin's mean noise power. The
detection and false-alarm targets use this definition.

The unit has one store of 4,096 bins and judges one average at a time. It
takes a tapped average when it has released the previous one and the records
of the average before that have left its record buffer, and it sweeps the
store in bin order behind the writes. The sweep reads each bin once, no
earlier than two cycles after the bin's tap word. The next tapped average is
written into the same store from bin 0 up, over bins that the sweep has
already read.

An average is abandoned when a later average writes one of its bins before
the sweep has read it. The check is registered and keeps a margin, so a
write at bin b abandons a sweep whose next bin, in the cycle after the
write, is at most b + 4. There are two cases:

* A sweep that still has bins to read stops, and its average is ignored like
  one whose tuning is no longer current. It is not counted, the peak table is
  kept, its records are dropped and it is judged as not complete. A write
  abandons nothing when the sweep's next step, in the cycle after the write,
  is past bin 4,095, or when the sweep has ended, because the sweep reads no
  more bins. This holds also while the sweep waits for the record buffer.
* An average that has not been taken when the next average's first word
  arrives is dropped without a judgement, because that word overwrites its
  bin 0.

ABANDONED (interface description, section Scheduler and candidate list)
counts the abandoned averages that would otherwise have been judged. These
are a sweep stopped by the write, counted at its release, and an untaken
average whose done event came before the next first word and whose channel
had no candidate start before that word. A sweep that stops for a void
event, a retune of its channel or the cut by the next first word is not
counted, even when the write is seen in the same cycle. An average whose
event has not come when the next first word arrives counts as voided, and
its sweep stops a cycle before that word's write can be seen.

With the record port ready, no average is abandoned, however many tapped
passes follow each other. Passes begin at least 256 periods of 67 cycles
apart, because a pass takes 4,096 pairs of slots at 16 in a period, so the
first tap words of two tapped passes are at least 17,152 cycles apart. The
sweep trails the writes of its own pass and cannot end before it. What it
adds after its last tap word, its record output included, is bounded by the
RTL's pipeline as follows, at the longest settings (search_high = 4,095,
W = 32, G = 15) and with 64 records:

.. list-table::
   :header-rows: 1

   * - Step after the last tap word
     - Cycles
   * - fetch of bin 4,095 through the registered write check
     - 2
   * - steps from 4,096 to the last step (search_high + 2W + 2G + 14),
       108 steps of two cycles
     - 216
   * - sweep registers (3), window pipeline (15), peak decision and push (3),
       record write (3), end of the drain, resolution and release (3)
     - 27
   * - 64 records of 58 cycles: an idle cycle, four row reads, a load, a
       division of at most 50 cycles and its done cycle, the offer
     - 3,712
   * - total, the last record taken by the spur list
     - 3,957

The window pipeline has 15 stages, two of them the input and output
registers of the ``T x S`` and ``m x n`` multipliers. These stages lie
behind the store read, so they add two cycles to the release and to the
records but leave the sweep's distance behind the writes and the overwrite
check as they are.

An average is therefore released at most 245 cycles after its last tap word,
and its last record is taken at most 3,957 cycles after it, well within the
17,152 cycles of the next tapped pass. It follows that:

* The next average is taken at most 245 cycles after its own first word.
  Its sweep takes a step every two cycles against 67 / 16 = 4.19 cycles a bin
  for the writes, and it stands at bin b no later than 247 + 2b cycles after
  the first word, so it reaches them by bin 113 (247 / 2.19) and reads every
  bin long before the average after it begins.
* The records of an average are out before the next average is released, so
  a take never waits for a record slot, and the record buffer holds at most
  the records of two averages (128 places). The sweep's pause while fewer
  than ten places are free lasts only until the previous average's records
  are out, at most 3,957 cycles after its own first word. The remaining
  bins then need at most 4,096 x 2 = 8,192 cycles, which the sweep makes up
  before its own last tap word, at least 17,115 cycles after its first.

So the eight tapped passes that run back to back after a lost-clock recovery
at D = 64 are all judged, and ABANDONED stays at zero. The FFT arbiter's
start, decided a cycle ahead (section FFT), delays the bins of every frame
alike, so none of these figures, which count from tap words, changes.

When the record port is not ready, released records stay in the buffer. The
sweep of the next average pauses once fewer than ten places are free, and an
average is not taken while the records of the average two before it remain.
The take reads that test from a register, so it comes at the earliest two
cycles after the cycle in which the spur list takes the last of those
records. A held sweep can then be overwritten by the next pass, or an average can
still wait when the next one starts, and both are abandoned and counted. In
the engine the spur list refuses a record only when it holds 512, and an
average's records are released only if they fit (section Scheduler). A full
list therefore refuses the averages themselves and the channel waits, while
the port stays ready for every released record.

Two decisions of the unit are formed a cycle before the edge at which they
act. Each is cancelled in its cycle of use by the events at the edge in
between, so the unit acts as if it had decided in that cycle:

.. list-table::
   :header-rows: 1

   * - Decision
     - Formed
     - Cancelled in its cycle of use by
   * - take, its test that the record slot of the average two before is
       empty
     - in the cycle before the take
     - nothing of its own. Only a commit of the current slot and the spur
       list's reads change the record buffer, and a core reset clears the
       test with the buffer. The tapped average, its outcome and a candidate
       start of its channel are read in the cycle of the take.
   * - release, whether the average counts and whether its records are
       committed
     - at the resolution, a cycle before the release
     - a candidate start of the channel (a retune or a restart), a stop at
       the stop edge, a change of the fault epoch, and a core reset. An
       inactive channel or a new tuning is noted up to the resolution. At
       the edge before the release the scheduler makes a channel inactive
       only with a stop, and a new tuning comes with a candidate start.

A candidate start, a stop, an inactive channel or a new tuning makes the
release ignore the average. A change of the fault epoch at the edge between
the resolution and the release, which a lost clock causes, makes it release
the average as one whose epoch is no longer current: it is counted, the peak
table is cleared and its records are dropped. A core reset clears both
decisions. An SRAM test start reaches the unit only as void events of the
averages in progress, which the take and the resolution read as they come.
It never meets a release, because a test starts only while the search is
stopped and no judgement is released after the stop edge. The window
pipeline lies before the resolution, and ``judged_valid`` rises at the
release, a cycle after the resolution, so the latency from a judgement to
its retune in the scheduler does not depend on the window's stages.

Scheduler
---------

The candidate list holds 1,024 entries (offset word, decimation code, gain
shift, flags). The host writes an entry through staging registers and an
atomic commit. A channel that has finished its candidate takes the next
unvisited entry, and the scheduler sends the retune through the channel's
mailbox with a new tuning number. Settings written during a candidate (N, K,
threshold, overlap) are latched at the next retune.

A candidate is finished after K complete averages. An average whose records
do not all fit in the spur list when it is released does not count towards
K. It leaves the peak table as it was, releases nothing, and the channel
shows that it waits for room until an average's records fit. A candidate
declares only on its K-th counted average, so it cannot retune before its
records have room. The spur list holds 512 records and is never overwritten.
Candidates are taken in list order.

An average is judged complete and current when its judgement has ended and
its event from the averaging unit is in. An average of a tuning that is no
longer current is ignored: it is not counted and leaves the peak table as it
was. A change of the fault epoch clears the peak tables of every channel.

Writing 0 to SEARCH_CONTROL while the search runs stops it. The stop is an
event, not a level. The scheduler and the discrimination unit both decide it
at one ``clk_core`` edge, the stop edge, which is the second edge after the
scheduler decodes the write. SEARCH_CONTROL bit 0 reads 0 from the first of
the two, and no entry is taken after it. At the stop edge every channel's
candidate is either finished or dropped. A judgement is released at the edge
at which the discrimination unit raises ``judged_valid`` for it, and its
records are committed at the same edge.

* A judgement released at or before the stop edge counts as usual. If it is the
  candidate's K-th counted average, the candidate is finished. Its result is
  written to the list and PROGRESS counts it, even though the write falls
  after the stop, and its records are listed.
* A judgement that would be released after the stop edge releases
  nothing. Its records are dropped and the channel's peak table is left as
  it was.
* Every other candidate is dropped. Its entry stays unvisited and not held,
  and PROGRESS does not count it, so the entry is taken again when the
  search runs again. Records of its earlier averages, released at or before
  the stop edge, stay in the spur list.
* A retune request that the control block has not accepted by the stop edge
  is withdrawn. A retune accepted by then is carried out, whether it is
  still pending in the control block, waiting in the channel's mailbox or
  already delivered, so the channel moves to the dropped candidate's tuning.
  No average under that tuning is counted.

A judgement counts only when its average's tuning is the one issued for the
candidate that its channel holds at the release. From the stop edge a
channel holds no candidate until it takes one again, and every take issues a
new tuning number. An average begun before a stop is therefore never judged
for a candidate taken after it, also when RUN is written again before that
average's sweep has ended. SEARCH_CONTROL bit 1 reads 1 until every finished
candidate's result has been written. The channels stay at their last tuning.
Writing 0 while the search is stopped has no effect.

Each candidate list entry is in exactly one of three states: unvisited,
held by a channel, or visited. A channel's take sets its holder bit, and its
result writes the entry's flags (visited, spur found, overloaded) and clears
its holder bit at the same ``clk_core`` edge. A host read of word 2 takes the
flags from the list memory and the holder bits at one edge, so it shows the
entry either before or after a result, never between. Word 2 never has both
the visited flag and the held flag set, and an entry with neither is
unvisited.

Register bus
------------

The command engine is the only master of the register bus. A request carries
a 24-bit word address, 32 bits of write data and the ``read`` and ``write``
strobes. The engine sits at the right edge of the device and the decoder in
the control block, so the request and the response each pass through one
register stage between them. The stage is reset with ``clk_core`` and is
placed in the back end's region.

The handshake is four-phase:

1. The engine raises ``read`` or ``write`` with the address and the data and
   holds them unchanged.
2. The decoder selects exactly one slave, or answers itself, and passes the
   slave's one-cycle ``ready`` pulse, with ``error`` and the read data, back
   through the stage.
3. The engine takes the ``ready`` and drops ``read`` and ``write`` for at least
   one cycle before its next access.
4. The decoder stays in its done state until it sees ``read`` and ``write``
   low at its input, and only then decodes again.

A request is therefore decoded once, and a slave is never selected twice by
one request. The stage adds one cycle each way. An access that a working
slave ends by itself takes at most 518 cycles at the engine (516 cycles for a
sample-domain access that finds the previous acknowledge still high, and the
two stage cycles), well inside the engine's timeout.

The decoder handles an access to its own registers (0x000000 to 0x0001FF)
in the two cycles after the one in which it decodes the request. In the
first it takes a write, decides the error and loads the read value into the
registered parts of its read mux. Every part has its own copy of the channel
bits and of its register select, loaded while the decoder is idle. In the
second it loads its response register with ``ready``, that error and the
read value. A read therefore returns the value that the register held in the
cycle in which a write to it takes effect. At the engine such an access
takes 6 cycles, counted from the edge that raises ``read`` or ``write`` to
the edge at which the engine takes ``ready``: 1 for the stage, 1 for the
decoder, 1 for the read mux, 1 for the response register, 1 for the stage
back and 1 for the engine. The added cycle lies before ``ready``, so the
handshake, the order of accesses, the error replies and the timeout keep
their meaning. An access to a remembered slave and a refused search start
still end in the cycle after the decoder sees them.

The engine ends an access that has had no ``ready`` after 1,024 cycles and
drops the request. After such a timeout it keeps ``read`` and ``write`` low
for four cycles and ignores ``ready`` during them, so a ``ready`` that the
decoder took just before it saw the request fall never ends a later access.
The decoder sees the fall one cycle after the engine. What it does then
depends on the cycle of the slave's ``ready``:

.. list-table::
   :header-rows: 1

   * - Slave's ``ready``
     - Decoder
   * - before the cycle in which the decoder sees the fall
     - takes it as the access's answer and passes it on. The engine ignores
       it, and the slave is not remembered.
   * - in the cycle in which the decoder sees the fall
     - absorbs it. The slave is not remembered.
   * - later, or never
     - remembers the slave. Every access decoded to a remembered slave ends
       in the next cycle with a bus error, and the slave is not selected.
       The slave's next ``ready`` is absorbed and clears the mark, and so
       does a reset of the slave's domain.

The decoder has five slaves besides its own registers. Each is remembered on
its own, so a failed sample bridge never blocks the RESYNC write that resets
it.

.. list-table::
   :header-rows: 1

   * - Slave
     - Addresses
     - Mark also cleared by
   * - averaging unit
     - 0x000200 to 0x0002FF, 0x100000 to 0x10FFFF
     - core reset
   * - scheduler
     - 0x000800 to 0x0008FF, 0x001000 to 0x002FFF
     - core reset
   * - sample bridge
     - 0x004000 to 0x0047FF
     - core reset, or the reset of the sample domain's core halves
   * - receiver core registers
     - 0x004800 to 0x004FFF (CLOCK, SEQUENCER, FAULTS, RESYNC)
     - core reset
   * - SRAM test
     - 0x000300 to 0x0003FF
     - core reset

The core reset also clears the decoder, the stage and the engine, so no
request from before a core reset reaches a slave after it.

PHY management
--------------

The PHY of the board is not fixed, so its MDIO address is found at run time.
After ``phy_reset_n`` rises and the wait of the Ethernet unit page has passed,
the MDIO master reads the identifier registers 2 and 3 at addresses 0 to 31
in turn. The first address whose 32-bit identifier (register 2 in the high
half) is neither all zeros nor all ones is taken. The setup writes go to that
address only, and the link status (register 1) is then polled there without
end. If no address answers, the setup is skipped, the no-PHY flag is set and
the master polls nothing. A scan of all 32 addresses takes 64 frames of
2,560 ``clk_core`` cycles (1.82 ms). The scan runs once after each
``phy_reset_n`` release.

The host can read and write any PHY register for bring-up. An access is
posted: a write of MDIO_COMMAND queues one frame and sets the busy bit, and
the host polls MDIO_RESULT until busy is clear. The master runs frames one
at a time. A queued access starts when the frame in progress ends, ahead of
the next scan, setup or poll frame, so it is done within two frames
(5,120 cycles, 56.9 us) once the scan has started. An access queued before
that waits for the PHY reset and the wait to end. A write of MDIO_COMMAND
while busy is set ends with a bus error and is not queued.

Clock and reset plan
--------------------

The resets, how each is released and what a reset of one clock domain alone
does are given in the clock and reset plan.

Lost clock and recovery
-----------------------

A toggle divided from ``clk_sample`` by 32 (it changes state every 16
cycles) is synchronized into ``clk_core``,
and a 12-bit gray-coded count of ``clk_sample`` is sampled in ``clk_core``
every 2.5 us (225 ``clk_core`` cycles, 250 counts nominal). Both sit outside
the sample reset. The input clock is lost when no toggle edge is seen for
1 us or a window count is outside 245 to 255 (2%). A stop is seen within
1.5 us and a wrong rate within 5 us, both inside the specification's 10 us.

On a loss the core raises the fault epoch, asserts the sample reset, voids
every average in progress and the peak history of every candidate in
progress, resets the core half of every sample-domain crossing and aborts a
frame that the FFT is reading. When the rate has been within 2% for four
windows in a row, the sequencer stops ECLKSYNCB, resets CLKDIVF, releases the
CLKDIVF reset while the edge clock is still stopped, restarts ECLKSYNCB and
releases the sample reset. Each step lasts 8 ``clk_core`` cycles. A loss of
lock counts as a fault only after lock has been seen since the last release
of the sample reset. It holds the sample reset until the monitor has judged
a whole window begun after the loss (2.5 to 5 us). A clock that goes wrong
or stops can break the lock before the monitor sees it, so a clock found
lost during that hold makes the loss a clock loss, and the sequencer then
waits for the clock as above. Each crossing reopens when its reset-done flag from ``clk_sample`` is seen. The receiver locks again, and
each channel restarts its candidate from its first average with a new tuning
number. A retune that the loss cuts before the sample side has acknowledged
it is never delivered, and the channel restarts with that retune's settings
under the next tuning number. Loss of receiver lock with the clock running is
handled the same way, without the clock sequence. A word error with lock held
voids only the average that contains it.

What a loss drops is decided by the state of the back end at the detection
edge, the ``clk_core`` edge at which ``fault`` rises together with the sample
reset request and ``rst_core_half``. The FFT reader, the FFT and the
averaging unit act on ``fault`` at the next edge. The outcome for each frame
and average in flight is:

.. list-table::
   :header-rows: 1

   * - State at the detection edge
     - Outcome
   * - frame still being written by its channel
     - dropped with the ring pointers
   * - frame complete in its ring and not read
     - dropped with the ring pointers
   * - frame being read by the FFT, or read and not completely delivered
     - dropped by the abort
   * - frame whose last bin the averaging unit took before the edge
     - delivered, its average decides
   * - open average (fewer than N frames summed)
     - voided
   * - average whose final frame is in its pass
     - voided, even when every sample of it came before the stop
   * - average whose final pass ended before the edge
     - complete and kept
   * - average complete and reported, LATEST or HELD
     - kept

A frame is delivered only when its last bin was taken, so a frame whose
first bins have reached the averaging unit is dropped with the rest. A pass
has ended before the detection edge when the SRAM took its last write (the
max-hold word of bin 4,095) at an earlier ``clk_core`` edge. The completion
of such an average (``average_done``) can be reported up to two cycles after
the detection edge, and its tag then carries the epoch from before the fault.
The averaging unit reports exactly one ``average_void`` for every channel
with an average open or in its final pass at the detection edge, and none for
any other channel. After the detection edge no ring read enable is raised and
no bin is taken until the rings reopen after the sample reset, however early
the FFT reader decides a start. A model average is dropped
when one of its frames is dropped or when the average is voided. Every other
model average must complete.

A core reset drops the same frames and voids every average in the same way,
and it also clears a completion that the averaging unit has not yet
reported, because the unit's pending events are reset with it.

Rates and buffer depths
-----------------------

The worst load is all eight channels at D = 64 with 50% overlap. Each
channel then delivers 50 MS/s / 64 = 781.25 kS/s and a frame every 2,048
samples, which is 381.5 frames/s per channel and 3,052 frames/s in all. That
is 12.5 M bins/s into the FFT, or one frame every 29,490 ``clk_core`` cycles.

The averaging pass makes two reads and two writes per bin, one of each for
the average and for the max-hold trace (the first frame of an average only
writes), so the SRAM carries 50 M accesses/s, 55.6% of the 90 M cycles/s. At
the specification's 70% bus efficiency a pass over one frame takes
16,384 / 0.7 = 23,406 cycles (260 us), and the passes at 3,052 frames/s load
the bus to 79%. The requirements state that the load stays under 40% of the
SRAM at 70% efficiency. That figure is the load of the average alone, 25 M
accesses/s at 70%, which is 39.7%. The max-hold trace doubles the accesses,
and 50 M / 0.7 / 90 M = 79% is the figure that the design is built for. Overlap
above 50% is not offered, because it would exceed the bus.

The schedule of section Averaging and the SRAM takes 256 periods of 67 cycles,
17,152 cycles, for a frame and the cycles at each frame boundary, about
17,230 cycles or 191 us in all. At 3,052 frames/s the passes take 58% of
``clk_core``.

The frame ring depth follows from the worst wait of the FFT arbiter. After a
recovery from a lost clock all eight channels have a frame ready at once. The
last channel waits for seven passes and its own 4,096-cycle read, which is
7 x 260 us + 45.5 us = 1,866 us at 70% efficiency. In that time 1,458 new
samples arrive at D = 64. A ring of 4,096 + 2,048 = 6,144 samples keeps one
position empty to tell a full ring from an empty one, so it has 2,047 spare
samples (2,620 us at D = 64), a margin of 1.40 over this wait. The 1,866 us
is the design figure. The sustained-rate run measures the worst wait and checks
it against the 2,047 spare samples directly.

.. list-table::
   :header-rows: 1

   * - Figure
     - First release, measured schedule
     - Max-hold, measured schedule
     - Max-hold, 70% efficiency
   * - SRAM accesses per bin
     - 2
     - 4
     - 4
   * - Bus period
     - 35 cycles per 16 bins
     - 67 cycles per 16 bins
     - 
   * - Pass over one frame
     - 9,034 cycles, 100 us
     - about 17,230 cycles, 191 us
     - 23,406 cycles, 260 us
   * - Passes at 3,052 frames/s
     - 31% of ``clk_core``
     - 58% of ``clk_core``
     - 79% of the bus
   * - Worst arbiter wait after a recovery
     - 747 us
     - about 1,383 us
     - 1,866 us
   * - Samples arriving meanwhile at D = 64
     - 584
     - about 1,081
     - 1,458
   * - Ring margin (2,047 spare samples)
     - 3.5
     - about 1.9
     - 1.40

The first release's measured wait was 689 us. The figures of the measured
schedule come from the testbench's 9,034 cycles per frame and the schedule's
own count, and the sustained-rate run of the max-hold release measures them.

The Ethernet receive FIFO holds every frame that arrives while the engine
works on an earlier one. The receive MAC writes each byte of a kept frame,
without its FCS, into one 9-bit entry whose ninth bit marks the last byte.
Frames are counted by a gray-coded commit count, so the FIFO keeps no
descriptors or length entries. The engine reads at most one byte per
``clk_core`` cycle (90 MB/s against 125 MB/s on the line) and frees a frame
only when it has finished with it, which for a request is when the reply is
whole in the transmit FIFO. An echo request is read
twice, so a 1,514-byte request is held for at least 2 x 1,514 cycles
(33.6 us). A command is held while its bus accesses run, and each access
waits for its ``ready``, so a slow register slave can hold a frame for longer
than any burst lasts. The depth therefore takes no credit for the drain.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames held together
     - Entries
   * - Largest frame followed by another at the minimum gap (12 idle bytes
       and 8 of preamble)
     - 2 x 1,514
     - 3,028
   * - Burst behind a stalled command
     - WRITE of 256 words (1,086), ARP request padded to 60, echo request
       of 1,514, WRITE of 256 words (1,086)
     - 3,746

The second largest frame ends 1,538 byte times (12.3 us) after the first,
well before the first is freed. The burst is the most that the host protocol
puts on the line at once, with two requests outstanding (Interface
description, section Sessions and the sequence rule), one ARP request and one
echo request. It lasts 3,842 byte times (30.7 us). The writer keeps up to
four entries free, so 3,750 entries are needed. The writer sees the read
pointer through its synchronizer and a conversion from gray code that takes
two cycles, so the free count lags the reads by a few cycles, which the
depth does not notice because it takes no credit for the drain. Rounded up to the DP16KD
geometry of 2,048 x 9, the FIFO has 4,096 entries in two DP16KD, which
leaves 346 entries to spare in the burst.

Dynamic-range budget
--------------------

The widths below follow the sample from the front end to the average. Every
stage before the gain shift keeps at least the input's resolution, and the
gain shift is the one place where the host chooses which 18 bits go on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Width
     - Reason
   * - Input phase
     - 24
     - front-end word
   * - Oscillator
     - 18
     - worst error 1.04 LSB of 131,071, spurs near -108 dBc
   * - Mixer
     - 24
     - product rounded back to the input width
   * - Pre-shift and CIC
     - 94
     - 24 + 7 x log2(1,024) bits for the gain 2^70 at every decimation
   * - CIC output
     - 32
     - 8 bits below the input LSB, enough for the 36 dB processing gain at
       D = 4,096 (6 bits) with 2 bits to spare
   * - Compensating FIR, half-band
     - 32
     - exact sums of 18-bit taps, rounded and clipped to 32 bits
   * - Gain shift
     - 18
     - ``y = b x 2^(g - 14)``, one input LSB is 2^(g - 6) output LSB
   * - Frame ring, window
     - 18 + 18
     - window rounded back to 18 bits
   * - FFT
     - 18 + t after radix-2 stage t, 30 at the end
     - no scaling, so the LSB keeps its absolute size
   * - Power
     - 57
     - square of a 30-bit magnitude
   * - Power and averages
     - 36 (float)
     - 30-bit mantissa, exponent to 63, so 1,024 frames of full-scale power
       (2^67) fit
   * - Floor window sums
     - up to 100
     - exact integers of up to 64 bins

The window bounds the FFT's growth, so no stage can overflow. After radix-2
stage t every value is a sum of 2^t windowed inputs of magnitude up to
2^17 x sqrt(2) with unit-magnitude factors. For t = 1 the two window values
add to at most 1.00006, and for t >= 2 the 2^t equally spaced values add to
2^t x 0.35875, because the cosine terms cancel. The bound is therefore at most
0.71 of the range of 18 + t signed bits at every stage. The rounding of a
twiddle product adds less than one LSB, which the margin covers.

Rounding noise sets the useful floor. Each rounding adds 1/12 LSB^2 per
component. The window rounding reaches every bin with 4,096 / 12 LSB^2, and
the twiddle roundings after stage pair p add 4,096 / 4^(p + 1) / 12 each, so a
bin carries 455 LSB^2 of rounding noise per component. Noise of rms sigma at
the gain output gives 4,096 x 0.258 x sigma^2 = 1,057 sigma^2 in a bin. With
the gain set so that the floor is at least 4 LSB rms at the 18-bit output, the
rounding noise is 15.7 dB below the floor, and a tone can reach full scale,
90 dB above the rms floor at the gain output, before I or Q clips. The input's own quantization floor
at D = 4,096 and g = 15 is 2.3 LSB rms at the gain output, so the gain range
covers every decimation.

The CIC rejects the images that fold into the searched band by at least
134 dB, the rejection at 0.9 of its output rate next to the first null. Static
phase mixed to an offset just below the CIC output rate is the worst case: at
D = 64, a candidate at 2.825 MHz folds static phase to +0.3 MHz with 137 dB of
rejection, so a static phase of 1% of full scale (83,886 LSB) leaves a line of
0.012 LSB, 24 dB above the 24-bit quantization floor in one bin and 26 dB
below a floor 50 dB above it. Five stages would reject it by only 98 dB and
leave a line 13 dB clear of such a floor, which is why the CIC has seven.

Clock crossings
---------------

Every clock crossing, its synchronizer and its routed bound are listed in the
clock and reset plan, section Clock crossings.

Floorplan
---------

The regions of the device and the units placed in each are given in the
floorplan document.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - Sustained input
     - 50 MS/s through eight channels at D = 64 and 50% overlap with no frame
       dropped, in a full-length Verilator run
   * - Clocks
     - 100, 90, 125 and 125 MHz met with hold on all four seeds, each routed
       within 60 minutes with two threads (the committed seed and one of
       three others before the third release, all four within 90 minutes in
       the third and fourth)
   * - Lost clock
     - detected within 10 us, touched averages discarded, resumed without
       host action
   * - Detection
     - at N = 16 and K = 3, at least 0.99 for a spur 6 dB above the local
       floor, with the rates at 3 and 10 dB reported
   * - False alarm
     - at most 0.001 per candidate over all searched bins and K averages with
       no spur present
   * - RTL against model
     - word for word on short runs
   * - Coverage
     - 90% of RTL lines over every top-level group merged, and 90% of the
       lines of each unit on its own
