FFT engine
==========

``ssa_fft_engine`` takes complete frames from the eight channel frame rings,
windows them, transforms them with one 4,096-point radix-2^2
single-delay-feedback pipeline and hands each frame's power spectrum to the
averaging unit as 4,096 floats in natural shifted order, bin 0 first. It runs
on ``clk_core`` and accepts one sample per cycle. The arithmetic is that of
the specification (sections FFT, Power and the float format) and matches the
bit-exact model word for word. This page describes what the RTL adds.

The engine is built from these modules in ``rtl/fft``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Module
     - Function
   * - ``ssa_fft_reader``
     - round-robin arbiter, tuning check, start decided a cycle ahead and its
       cancel, ring reads and releases, pipeline enable
   * - ``ssa_fft_ring_port``
     - boundary registers of one ring's read port, eight instances
   * - ``ssa_fft_window``
     - window lookup and multiply
   * - ``ssa_fft_butterfly``
     - one radix-2 stage with its feedback delay (``ssa_fft_delay``)
   * - ``ssa_fft_rotator``
     - twiddle rotation after each stage pair but the last
   * - ``ssa_fft_power``
     - power and float conversion
   * - ``ssa_fft_output``
     - reorder buffer, hold logic and bin stream

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_core`` and its reset (asynchronous assertion, synchronous
       release)
   * - ``ring_ready``
     - in
     - 8
     - channel has a complete frame
   * - ``ring_tag``
     - in
     - 8 x 85
     - ``frame_tag_t`` of each channel's oldest complete frame
   * - ``ring_read_enable``
     - out
     - 8
     - one-hot read strobe, at most one channel per cycle
   * - ``ring_read_address``
     - out
     - 8 x 12
     - sample 0 to 4,095 of the oldest complete frame, valid with the
       channel's strobe
   * - ``ring_read_i``, ``ring_read_q``
     - in
     - 8 x 18
     - read data, two cycles after the strobe
   * - ``ring_release``
     - out
     - 8
     - one-cycle pulse: the oldest complete frame of that channel is done
   * - ``current_tuning``
     - in
     - 8 x 8
     - each channel's current tuning number
   * - ``epoch``
     - in
     - 8
     - fault epoch, stamped into the frame's tag when its first sample is
       read
   * - ``abort``
     - in
     - 1
     - pulse: drop every frame taken from the rings and not yet delivered
   * - ``bin_valid``, ``bin_ready``
     - out, in
     - 1
     - bin handshake
   * - ``bin_index``, ``bin_power``
     - out
     - 12, 36
     - bin number and its power float
   * - ``bin_first``, ``bin_last``
     - out
     - 1
     - bins 0 and 4,095
   * - ``bin_tag``
     - out
     - 93
     - ``core_tag_t`` of the frame, constant from ``bin_first`` to
       ``bin_last``
   * - ``busy``
     - out
     - 1
     - a frame is being picked, read, transformed, buffered or sent

Normal operation
----------------

Arbitration and reading
~~~~~~~~~~~~~~~~~~~~~~~

The arbiter works from registered copies of its inputs. At every edge it
copies ``ring_ready`` and ``current_tuning`` of all eight channels and the
result of each channel's tuning compare (``ring_tag.tuning`` against
``current_tuning``), and it registers the first channel with a ready copy
after the channel it served last. The timing is that of the specification
(section FFT):

.. list-table::
   :header-rows: 1

   * - Edge
     - Arbiter state after it
     - What happens
   * - P
     - CHECK
     - the registered candidate becomes the picked channel
   * - P + 1
     - PICKED
     - the picked channel's compare and ready copies are loaded, and its
       tag is registered
   * - P + 2
     - IDLE after a skip, PICKED with a start
     - a frame of another tuning is released unread, its pulse on
       ``ring_release`` in the cycle after P + 3. A frame of the current
       tuning gets a start, decided here and used later.
   * - U, the end of the cycle of use
     - READING
     - the start steps the pipeline. The first read strobe is on
       ``ring_read_enable`` in the cycle after U + 1.

The cycle of use is the first cycle after P + 2 in which the pipeline can
step, which is the cycle after P + 2 unless the output holds the pipeline or
a filler slot has not ended. Without a wait the first strobe comes after
P + 4, a cycle later than a start decided in its cycle of use would give. A
frame of the current tuning is then read from sample 0 to 4,095, one sample
per cycle unless the output holds the pipeline, and is released in the cycle
after its last read strobe. The epoch is taken with the tag in the cycle of
use.

The start is cancelled when one of these events came at an edge from P to
U - 1:

* the picked channel's ``current_tuning`` changed (a retune, or a restart of
  its candidate after a lost clock),
* the picked channel's ``ring_ready`` fell, which only a disabled crossing
  does while its frame is unread,
* ``abort`` is asserted in the cycle of use. An earlier ``abort`` has
  already returned the arbiter to idle.

A tuning change is noted from the edge at which it shows and held while the
arbiter is busy, and the ready bit and ``abort`` are taken as they are in
each cycle, so the arbiter can drop a start while it waits for its cycle of
use. A cancelled start reads nothing and releases nothing. A frame whose
tuning changed is skipped at its next compare. A tuning change at U or later
does not stop a frame that has started. The frame's first sample is
therefore read only when its ring is ready, the channel's tuning was
current in every cycle from the one before P to the cycle of use and
``abort`` was low in the cycle of use.

After every release, skip and cancel the arbiter waits 9 cycles before it
takes a candidate again. The wait covers the two copy registers, so
``ring_ready`` and ``ring_tag`` of the released channel must still show the
release no later than four cycles after the ``ring_release`` pulse. A
channel whose ready copy has fallen by P + 1 is passed over with the same
wait.

In simulation the reader checks every start in its cycle of use: the
channel's ``ring_ready`` is high, its ``current_tuning`` is the one of the
cycle before, the registered tag carries that tuning and ``abort`` is low.

Ring ports
~~~~~~~~~~

The rings sit in the front region and the engine in the back region, so
every ring port passes through registers that are placed between the two.
Each of the eight ``ssa_fft_ring_port`` instances registers its channel's
strobe, address and release on the way out and the read data on the way
back. The address register loads only with the channel's own strobe, which
also keeps synthesis from merging the eight copies. The data register holds
zero unless a read of its channel is due, so the engine merges the eight
ports with an OR instead of a multiplexer. The ring sees the same protocol
as without the registers: data two cycles after the strobe and the release
in the cycle after the last strobe. A read reaches the ring two cycles after
the cycle in which the reader steps for it, and its sample reaches the
window five cycles after that cycle.

The region script must leave every cell whose name begins with
``u_fft.ring_boundary`` free of both regions. The port's registers carry a
``keep`` attribute, so that synthesis names all 416 of them under that
prefix instead of after the ring's nets. A few neighbouring cells are named
after the port's nets as well and are then left free too, such as the
port's release and due flags and the logic that feeds them. In the
synthesized netlist of the release run of dd7afb0, 440 flip-flops and 42
LUT4 carry the prefix.

Pipeline
~~~~~~~~

Every pipeline register, block RAM and delay line advances on one enable,
which follows the reader's step by five cycles. The pipeline moves in slots
of 4,096 samples. A slot holds either a frame or filler, and once a slot has
started it runs to its end, so that every butterfly block stays inside one
slot. Filler is sent to push the last frame out when no channel has a frame.
A start steps the pipeline in its cycle of use whether it is cancelled or
not, so that the cancel reaches only the read strobes, the slot's frame flag
and the arbiter's state. The slot that a cancelled start opens runs on as
filler. A frame that becomes ready during a filler slot waits for its end,
at most 4,096 cycles.

The window uses only the lower half of ``window.hex`` and a constant for
W[2048], because W[n] equals W[4096 - n]. Each radix-2 stage adds one bit:

.. list-table::
   :header-rows: 1

   * - Stage pair
     - Width in, out
     - Delays
     - Delay memory
     - Twiddle lookup
   * - 0
     - 18, 20
     - 2,048 and 1,024
     - 8 EBR
     - 2 EBR
   * - 1
     - 20, 22
     - 512 and 256
     - 4 EBR
     - 2 EBR
   * - 2
     - 22, 24
     - 128 and 64
     - 4 EBR
     - LUT
   * - 3
     - 24, 26
     - 32 and 16
     - distributed RAM
     - LUT
   * - 4
     - 26, 28
     - 8 and 4
     - registers
     - LUT
   * - 5
     - 28, 30
     - 2 and 1
     - registers
     - none

A rotator turns the twiddle exponent e into its quadrant q and a first
quadrant index. It multiplies the data by (-j)^q, which is exact, and rotates
by C[e mod 1024] and S[e mod 1024], where the sine is read as
``twiddle_cos.hex`` at e mod 1024 + 1,024. This gives the same products as
C[e] and S[e] because the tables have exactly these symmetries, which the
testbench checks entry by entry. The complex product takes three real
products, a C, b S and (a + b)(C + S), where C + S fits 18 bits in the first
quadrant. Each product is split at bit 17 into two MULT18X18D, and round17 is
applied to the exact sums as in the recursion.

Power and float
~~~~~~~~~~~~~~~

Each 30-bit part is split at bit 17, so each square takes three MULT18X18D.
The power is kept modulo 2^57, which is exact because the specification
bounds it below 2^57, and is converted to the float by truncation.

Reorder buffer
~~~~~~~~~~~~~~

One buffer of 4,096 x 36 bits holds the power of one frame while the next one
is written. The transform delivers element m of the recursion, which is bin
f^3(m) with f(x) = bitrev12(x) XOR 1. Frames take turns through four address
phases. A frame of phase j writes element m at address f^(j+3)(m) and is read
in bin order at f^j(i), so the next frame, of phase j + 1, writes its element
m exactly where bin m of this frame was read. A frame is read once it is
complete in the buffer, and the next frame may write element m as soon as
bin m has been read. When it would overtake the reader, the whole pipeline
holds, and so does the reading of the ring. Once frames are queued, a frame
therefore takes as long as the averaging unit takes for its bins, plus a few
cycles. The hold is decided one cycle ahead and counts the ring reads that
are still on their way to the pipeline enable (up to five), because those
will write the buffer whatever the hold.

The bins leave through a four-word FIFO that can send one bin in every cycle.

Abort and reset
---------------

``abort`` drops every frame that the engine has taken from a ring and not
completely delivered: the frame being read (it is not released), the frames
in the pipeline and in the buffer, and the frame being sent. There is no
separate abort signal to the averaging unit. It receives the same ``abort``
pulse and discards a frame whose ``bin_last`` it has not taken. ``bin_valid``
is low in the abort cycle itself, so no word of a dropped frame is taken
then, not even a first bin. From the next cycle on, ``bin_valid`` stays low
until a frame read after the abort is complete in the buffer, and ``busy``
is low unless a ring offers a frame. A ``ring_release`` that would fall in
the abort cycle is suppressed. Because ``abort`` gates ``bin_valid`` and
``ring_release`` directly, it must come from a register. An ``abort`` in the
cycle of use cancels a start that was decided ahead, and one in any earlier
cycle returns the arbiter to idle with its 9-cycle wait. The ring ports also
drop a strobe and a release in the abort cycle.

``rst`` clears the same state, the start decided ahead included. While
``rst`` is asserted, no read strobe, release or bin is offered. A frame that
is ready in the first cycle after ``rst`` is served normally.

Latency and throughput
----------------------

The pipeline holds 4,146 samples from the window input to the buffer write
port. With no hold, bin 0 of a frame is taken 8,255 cycles after its first
read strobe, because the frame must be complete in the buffer first. With
frames queued, the period is set by the averaging unit. The testbench
measured:

.. list-table::
   :header-rows: 1

   * - Averaging unit takes
     - Frame period
   * - a bin every 2.85 cycles on average (the averaging pass at 70% bus
       efficiency)
     - 11,670 cycles
   * - 16 bins in 35 cycles
     - 8,960 cycles

The worst load of the specification needs a frame every 29,500 cycles.

Resources and timing
--------------------

Out-of-context synthesis and place and route of ``ssa_fft_engine`` alone (the
run record is in the FFT engine's out-of-context runs):

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Requirements' estimate
   * - LUT4, and CCU2C carry cells counted as two LUT4 each
     - 4,739 + 2 x 1,667
     - 5,500
   * - TRELLIS_FF
     - 7,499
     -
   * - Distributed RAM (TRELLIS_DPR16X4)
     - 75
     -
   * - DP16KD
     - 30
     - 24
   * - MULT18X18D
     - 38
     - 20

The block RAMs are 16 for the feedback delays, 8 for the reorder buffer and
2 each for the window and for the twiddles of stage pairs 0 and 1. The
multipliers are 30 in the rotators, 6 for the power and 2 for the window.
Most of the logic is in the adders and multiplexers of the twelve
butterflies (about 3,300 LUT4) and of the five rotators (about 3,100 LUT4),
followed by the arbiter's tag multiplexer. The eight ring ports add 416
flip-flops. The start decided ahead added 44 LUT4 and 180 flip-flops,
mostly the copies of the tuning numbers and the registered tag.

``flow/ooc.sh fft`` routes the engine at 150.88 and 145.96 MHz on seeds 1
and 2, against 120 MHz. It puts a plain AND in place of the pipeline
enable's global buffer, because nextpnr cannot route that buffer out of
context. The worst path of seed 1 runs from a copy of a tuning number
through the compare, the one-hot select and the cancel into the arbiter's
state, and that of seed 2 is in the -j butterfly of stage pair 5. In the
full device the same cone starts at the control block's ``current_tuning``
and at each ring's ``ring_ready``, which an out-of-context run does not
time.

Verification
------------

``tb/unit/fft/run.sh`` runs two testbenches from the repository root in
about 20 seconds and ends with their combined count.

The Verilator testbench models eight rings, with random data on every read
port that has no read due, and an averaging unit that either stalls at
random or takes bursts of 16 bins in 35 cycles. Every frame's 4,096 floats
are compared word for word with a literal implementation of the
specification's recursion, which is itself compared with the bit-exact
model's ``spectrum()`` on every frame. The frames are random full scale,
tones on and between bins, full-scale DC of both signs, impulses and
alternating full scale. The testbench also covers eight channels at once
(the round-robin order is checked), the tuning skip, long output stalls,
aborts while frames are read, buffered and sent, on the last read strobe and
in a release cycle, a reset in traffic and the sustained rate. Every release
must come in a later cycle than the last read strobe of its frame. It checks
that no intermediate value leaves 18 + t bits and that the table symmetries
the RTL relies on hold. The reader's start assertions are built in. At the
top level the cancel group sweeps a loss and a retune over the cycles around
a start (verification document, section Cancel cases).

The Icarus testbench runs one frame with unknown values on every ring port
that has no read due and checks that no control output is ever unknown
after reset.

``tb/unit/fft/mutants.py`` plants 42 faults in copies of the RTL, the
testbenches and the tables and checks that each one fails its named check.
An assertion that stops the testbench counts as a failure of that check,
and ``--no-assert`` leaves the reader's assertions out, so that the
testbench's own checks must catch the fault. It took about 9.5 minutes on
two cores and is not run by CI. Set ``FFT_BUILD`` to move
its build directory and that of ``run.sh`` away from ``build/fft``.

Known limits
------------

* A frame that becomes ready while a filler slot runs waits for the slot's
  end, up to 4,096 cycles. A cancelled start leaves such a slot as well.
* The testbench's ring model drops ``ring_ready`` one cycle after a release.
  The four-cycle allowance is not tested against the ring unit itself.
* Timing is known only out of context, where the ring ports have no placed
  ends and the pipeline enable runs on fabric routing instead of its global
  buffer.
* At the top level the cancel by a fall of ``ring_ready`` is not separated
  from the abort, because a crossing is disabled only together with a loss.
  The unit testbench's cancel sweep separates them, and it catches
  planted-bug row 19. Removing the abort term alone is seen only by the
  reader's assertion, because the abort branches of the reader, the ring
  ports and the output already stop the start.
* The arbiter reads ``ring_ready`` at the pick and in the cycle of use
  only, so a one-cycle dip between them would not cancel a start. A
  disabled crossing holds ``ring_ready`` low until the ring reopens, so no
  such dip arises, and none is tested.
* Read-only tables that use part of a hex file are inferred from the full
  4,096-entry arrays. yosys trims them only to 2,048 words, so the twiddle
  lookups of stage pairs 0 and 1 take 2 EBR each where a quarter table would
  take 1.
