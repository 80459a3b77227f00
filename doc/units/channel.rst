Zoom channel and retune mailbox
===============================

A zoom channel (``ssa_channel``) mixes the 50 MS/s phase stream down by its
candidate offset and decimates it by D = 64 x 2^c, giving an 18-bit complex
stream that the frame ring cuts into frames. Its arithmetic is the one in the
specification's "Zoom channel" section, bit for bit: a 32-bit offset
oscillator with the quarter-wave table and first-order correction, a rounding
24 x 18 mixer, a seven-stage CIC at 94 bits decimating by R = 16 x 2^c, a
24-tap compensating FIR and a 67-tap half-band, each decimating by 2, and a
gain shift with 18-bit saturation. The scheduler in ``clk_core`` retunes the
channel through its retune mailbox (``ssa_retune_mailbox``), which carries one
``retune_t`` at a time into ``clk_sample``.

Everything in the channel runs on ``clk_sample``. I and Q share one datapath
and take the two cycles of each sample period in turn, so the channel needs
``sample_strobe`` to be high in exactly one cycle of every two, as the
receiver delivers it.

Ports
-----

``ssa_channel``, all in ``clk_sample``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``rst_sample``
     - in
     - sample reset, asserted asynchronously and released on ``clk_sample``
   * - ``sample_strobe``
     - in
     - high in one cycle of every two, qualifies the four ``sample_`` inputs
   * - ``sample_phase[23:0]``, ``sample_error``, ``sample_locked``, ``sample_index[47:0]``
     - in
     - receiver sample, its word error, lock and index
   * - ``retune_valid``
     - in
     - one-cycle pulse, ``retune`` is valid with it
   * - ``retune``
     - in
     - ``retune_t``: tuning, offset word, decimation code, gain shift, overlap
   * - ``out_valid``
     - out
     - one-cycle pulse per output sample
   * - ``out_i[17:0]``, ``out_q[17:0]``
     - out
     - output sample
   * - ``out_saturated``
     - out
     - I or Q was clipped by the 18-bit saturation
   * - ``out_error``
     - out
     - a word error was seen since the previous output sample
   * - ``out_index[47:0]``
     - out
     - ``sample_index`` of the input sample that completed this output
   * - ``out_tuning[7:0]``, ``out_overlap``
     - out
     - settings of the latest retune, steady between retunes
   * - ``settling``
     - out
     - high from a retune until the 64th output has been discarded

The ``CHANNEL`` parameter is not used inside the channel.

``ssa_retune_mailbox``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``rst_core_half``
     - in
     - ``clk_core``
     - reset of the core half, asserted together with the sample reset
   * - ``send``
     - in
     - ``clk_core``
     - one-cycle pulse, accepted only while ``ready`` is high
   * - ``send_data``
     - in
     - ``clk_core``
     - ``retune_t`` to deliver
   * - ``ready``
     - out
     - ``clk_core``
     - idle, and the sample half has reported that it is out of reset
   * - ``rst_sample``
     - in
     - ``clk_sample``
     - reset of the sample half
   * - ``retune_valid``, ``retune``
     - out
     - ``clk_sample``
     - the delivered settings, connected to the channel

Operation
---------

A channel does nothing after reset until its first retune. From then on it
takes every sample with ``sample_strobe`` and ``sample_locked`` both high,
and samples with ``sample_locked`` low are skipped as if they had not
arrived. A retune restarts the oscillator phase, the CIC, both filter
histories and every counter, latches the settings and raises ``settling``.
The CIC integrators keep their values, which the specification's "Zoom
channel" section shows cannot reach an output after the discard. A sample
that arrives in the same cycle as ``retune_valid`` is the first sample
(k = 0) of the new tuning.

Output m after a retune is completed by input sample k = D(m + 1) - 1. The
first 64 outputs are discarded, and ``settling`` falls in the cycle in which
the 64th would have appeared. ``out_error`` is the OR of ``sample_error``
over the input samples taken since the previous output, discarded outputs
included. The output is held between ``out_valid`` pulses. Outputs of the
old tuning that have not appeared by the cycle in which ``settling`` rises
are dropped.

To retune a channel, you wait for ``ready`` and pulse ``send`` with the
settings. The mailbox keeps them in a core-side register and toggles a
request that crosses on a two-stage synchronizer. ``retune_valid`` follows
about three ``clk_sample`` cycles later, and ``ready`` returns once the
acknowledge has crossed back. A send while ``ready`` is low is ignored, and
a simulation assertion reports it.

Resets
------

The two halves of the mailbox are reset by their own domain's reset. A
reset-done flag from the sample half crosses to ``clk_core``, and ``ready``
stays low until it is seen, so the crossing reopens only when both halves are
out of reset. While that flag is low the core half withdraws its request, so
a retune cut by a sample reset is never delivered afterwards. You must assert
``rst_core_half`` only together with the sample reset, as the reset sequencer
does. A core half reset alone after an odd number of transfers looks like a
new request to the sample half, which then delivers the last settings a
second time.

A sample reset clears the channel as a retune does and leaves it idle until
the next retune. ``settling`` is low while the channel is idle.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_sample`` cycles
   * - completing input sample to ``out_valid``
     - 173, at every decimation
   * - ``retune_valid`` to ``settling`` high
     - 2

The combs take 14 cycles for each CIC output pair, and the pair leaves the
CIC 17 cycles after it was captured. Each filter registers the word and the
start that the stage before it delivers, so a run starts one cycle after
its last input word arrives. The FIR is busy for 48 cycles per output (24
products for I and 24 for Q) and its Q word appears 55 cycles after the
start. The half-band is busy for 70 cycles (34 odd-offset taps and the centre,
for I and Q) and finishes after 77. At D = 64 a CIC output pair arrives every
32 cycles, an FIR run starts every 64 and a half-band run every 128, so no
engine is asked to start while busy. A simulation assertion in each filter
checks this. The output limiter takes one cycle more than in the third
release, because its result is registered (see below), and the registered
filter starts of the sixth release take one cycle each.

Implementation notes
--------------------

The CIC does not apply the pre-shift of 7 x (6 - c) bits. Because the CIC is
linear modulo 2^94, integrating the unshifted mixer output and taking the
output field 7 x (6 - c) bits lower (bits 51 to 20 at c = 0) gives the same
32 bits as the specification's bits 93 to 62.

The integrators are plain 94-bit adders, with I and Q alternating through
one register pair per stage (s[t] = s[t-2] + x[t]). Seven of them on their
own reach 229 MHz out of context, so the carry is not split. The comb state
sits in distributed RAM and is read as zero on the first pass after a retune.

A retune does not clear the 1,316 integrator flip-flops. They take the
asynchronous sample reset only, which reaches them through the global buffer
in the top level, so that a four-state simulation starts from known values.
After a D change the integrators hold the old tuning's sums and, when the
retune cut a sample short, an I and Q pair that is out of step in some
stages. Both are start states that the combs cancel. A retune interrupts the
integrator enables and the comb run, and the comb pass flag, the filter
positions and history counts, the mixer valid flags, the NCO phase and the
decimation and discard counters are cleared.

The retune pulse is registered in six copies, one each for the channel's
own control, the settings latch, the mixer, the CIC, the FIR and the
half-band. The copies sit in blocks marked ``keep``, because Yosys merges
identical flip-flops otherwise. The largest copy drives 52 sinks. All
copies are taken in the same cycle as a single register would be, so the
retune timing and the discard count are those of the specification.

The gain-shifted word passes through the rounding carry and the 18-bit clip
test into the ``limited`` and ``clipped`` registers, and the valid and Q
flags are delayed by one cycle to stay with them. The I word is then held
and the pair is presented from registers only. The half-band's tag
(``out_index`` and ``out_error``) is read one cycle later than before. It
still belongs to the same run, because the tag is loaded only when a
half-band run starts and runs start at least 128 cycles apart.

Each filter registers its tap and its history read address from the next
value of the product count, so the read address reaches the block RAM and
the read-write collision compare that Yosys places beside it directly from
a register. The coefficient table is addressed with the same registered tap,
so the coefficient and the history word still arrive in the same cycle, and
the filter timing above is unchanged.

Each filter takes the previous stage's word, valid flag and Q flag into
registers beside itself and decodes its start into a register of its own.
The previous stage's valid then reaches three registers through at most
two LUTs, and the enables of the run (62 in the FIR, 66 in the half-band)
come from the local start register. The history is written from the
registered word. The position cannot move between the arrival and the
write, because a Q word never follows another Q word. The previous stage
holds its tag until its next run, so the tag is still that of the run when
the filter takes it a cycle later. The channel's output registers take
their enable from a register that is loaded a cycle ahead from the
limiter's input, so ``out_index`` and its neighbours do not wait for the
discard compare. ``cic_valid`` and ``fir_valid`` are marked ``keep``,
because the netlist smoke test follows them and synthesis would otherwise
drop their names.

Each filter multiplies a 32-bit word as a signed top part (bits 31 to 17) and
an unsigned bottom part (bits 16 to 0) on two multipliers and keeps two exact
sums, which are joined once per output. The history words of the first
outputs after a retune, which the specification defines as zero, are masked
to zero as they are read. These only affect outputs that are discarded.

Block RAM and multipliers are used as follows:

.. list-table::
   :header-rows: 1

   * - Function
     - DP16KD
     - MULT18X18D
   * - oscillator quarter-wave table, both ports
     - 1
     - 2 (correction terms)
   * - mixer
     -
     - 2
   * - FIR history, 32 words per stream
     - 1
     - 2
   * - half-band history, 128 words per stream
     - 1
     - 2
   * - FIR and half-band coefficients, one port each
     - 1
     -

Resources and timing
--------------------

Measured out of context with Yosys 0.69 (yosys-slang, ``synth_ecp5
-nowidelut``) and nextpnr-ecp5 0.11.1 at 133 MHz:

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - DPR16X4
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
     - Fmax, seed 1 and 2
   * - ``ssa_channel``
     - 1,295
     - 643
     - 24
     - 3,502
     - 4
     - 8
     - 160.67 and 150.20 MHz
   * - ``ssa_retune_mailbox``
     - 5
     -
     -
     - 106
     -
     -
     - not placed

These are the figures of ``flow/ooc.sh channel`` with the registered filter
starts. nextpnr counts 2,871 TRELLIS_COMB for the channel. The distributed
RAM count is from the run before that change. Every multiplier is an
``ssa_mult18``, a MULT18X18D with both input registers and the output
register inside the DSP block, so no multiplier lies between two fabric
registers. The product follows the operands by two clocks, as the fabric
operand and product registers did before. The run record is in the
out-of-context runs.

The registered limiter and read address took the channel from 151.3 and
148.0 MHz to the figures above, with 16 LUT4 and 40 flip-flops more. The
worst paths before and after are:

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - 1
     - ``shifted`` through the rounding carry into ``held_i``, 6.61 ns (2.66 ns
       logic in 37 levels), 0.91 ns slack at 133 MHz
     - half-band product count through the next tap and the subtraction into
       ``address``, 5.93 ns (1.98 ns logic in 7 levels), 1.59 ns slack
   * - 2
     - ``shifted`` into ``held_i``, 6.76 ns (2.53 ns logic in 33 levels), 0.76
       ns slack
     - ``shifted`` through the rounding carry into ``limited``, 5.71 ns (2.55 ns
       logic in 34 levels), 1.81 ns slack

The half-band's collision register beside the history block RAM went from
1.77 and 1.68 ns of slack to 4.61 and 4.17 ns. After that change nothing in
the channel was within 1 ns of failing at 133 MHz on either seed, against 1
and 15 endpoints before.

The registered filter starts are aimed at the endpoints of the fifth
release's full run that were within 0.91 ns on seeds 2 and 3, where the
start decoded from the previous stage's valid crossed the channel and drove
the run's enables. Out of context the channel met 133 MHz before that
change as well, because the route across a channel becomes long only with
eight channels packed near the receivers. Its limits out of context are now the gain
stage's rounding and clip (6.22 ns on seed 1) and the half-band's read
address, from the product count through the tap and the subtraction from
the newest position (6.66 ns on seed 2, 0.86 ns of slack at 133 MHz).
Whether the cross-channel endpoints are gone in the full device is shown
only by a full run.

Verification
------------

``tb/unit/channel/run.sh`` builds the bit-exact model and a Verilator
testbench of the mailbox driving the channel, with ``clk_core`` at 90 MHz and
``clk_sample`` at 100 MHz, and compares every output word (I, Q, saturated,
error, index, tuning and overlap) with ``ssa::model::Channel``. It runs a
full-scale and a small tone at every decimation from 64 to 4,096, each tone
retuned in mid-stream from the previous one, full-scale noise at gain 15 with
word errors and lock gaps, errors on exactly the completing samples, a
full-scale square wave that drives the filter sums into their 32-bit
saturation, a reset of both mailbox halves and a reset of the sample half
alone while a retune is in flight, each followed by a send in the first cycle
that ``ready`` is high. It also checks the timing of ``settling``, that the
mailbox assertion fires on a send while busy, and, in Icarus, that no output
is unknown after reset. Because the RTL keeps its integrators across a
retune and the model clears them, every retune in this testbench also checks
that the start state does not reach an output. The model's own test
(``model/tests/test_cic_start.cpp``) loads random integrator states, and the
state left by another decimation, and checks that the outputs after the
discard are unchanged and that the start state reaches no further than the
specification says.

The retune sweep (``tb_channel retune-sweep`` runs it alone) retunes at
D = 64 until a retune has landed on each of the 128 cycles of the output
period, counted from the old tuning's last output. It checks that no
old-tuning output appears after ``settling`` rises or carries the new tuning
number. Every retune of the bench checks that the first output kept is
output 64, that ``settling`` falls exactly 173 cycles after sample
64 x D - 1, and a latency of exactly 173 cycles. With the registered filter
starts the bench passed 2,567 checks, and on the channel before that change
it failed 186 of 2,605 on the latency and the fall of ``settling``.

Known limits
------------

* The mailbox's 48-bit settings bus crosses from ``clk_core`` to
  ``clk_sample`` qualified by the handshake. It is captured at least two
  ``clk_sample`` cycles after it changes, and its routed delay must be bounded
  like any other listed crossing.
* The retune sweep of the unit testbench runs at D = 64 and gain shift 0
  only. It lands a retune on every cycle of the output period, and a copy of
  the channel without the clear before the limiter register fails it.
* Decimation code 7 is reserved. The channel runs it as code 6, and the model
  rejects it.
* Timing has been measured only out of context. The largest nets left in the
  channel are the CIC's capture enable (243 sinks) and its seven integrator
  enables (188 or 189 sinks each), which should be watched in the full-chip
  placement.
