Frame ring
==========

Each zoom channel writes its output samples into its own frame ring
(``ssa_frame_ring``), which cuts them into overlapping 4,096-point frames and
hands complete frames to the FFT arbiter. The ring holds 6,144 complex
samples of 18 + 18 bits in 12 DP16KD. The write side runs on ``clk_sample``
and takes the channel's outputs as they come. The read side runs on
``clk_core`` and offers one frame at a time, oldest first, with its tag. The
frame and overlap rules are in the specification's "Frames and the frame
ring" section.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``rst_sample``
     - in
     - ``clk_sample``
     - sample reset, asserted asynchronously
   * - ``in_valid``
     - in
     - ``clk_sample``
     - one output sample of the channel, at least two cycles after the last
   * - ``in_i[17:0]``, ``in_q[17:0]``, ``in_saturated``, ``in_error``, ``in_index[47:0]``
     - in
     - ``clk_sample``
     - the sample and its flags and index
   * - ``in_tuning[7:0]``, ``in_overlap``
     - in
     - ``clk_sample``
     - tuning number and overlap of the stream the sample belongs to
   * - ``overrun``
     - out
     - ``clk_sample``
     - one-cycle pulse when a sample finds the ring full
   * - ``rst_core_half``
     - in
     - ``clk_core``
     - reset of the read side, asserted together with the sample reset
   * - ``ring_ready``
     - out
     - ``clk_core``
     - a complete frame is waiting
   * - ``ring_tag``
     - out
     - ``clk_core``
     - ``frame_tag_t`` of the waiting frame, valid while ``ring_ready`` is high
   * - ``read_enable``, ``read_address[11:0]``
     - in
     - ``clk_core``
     - read sample ``read_address`` of the waiting frame
   * - ``read_i[17:0]``, ``read_q[17:0]``
     - out
     - ``clk_core``
     - the sample read, two cycles after ``read_enable``
   * - ``release_frame``
     - in
     - ``clk_core``
     - one-cycle pulse that frees the waiting frame, ignored while
       ``ring_ready`` is low

The ``CHANNEL`` parameter fills the channel field of every tag.

Write side
----------

The ring registers every input port once. In the cycle of ``in_valid`` it
also compares ``in_tuning`` with the tuning of the current sequence and
registers the result with the sample. In the next cycle the ring decides,
from registers only, what the sample does: whether it starts a new
sequence, is written, starts or finishes a frame, or finds the ring full.
The decision goes into a set of decision registers, and the write that it
calls for is made one cycle later from those registers alone. The block
RAM write enables and the clock enables of the write side are therefore
driven straight from flip-flops, with no logic between the decision and
the enables.

.. list-table::
   :header-rows: 1

   * - Edge after ``in_valid``
     - Step
   * - 1
     - sample and tuning compare registered
   * - 2
     - decision registered, ``overrun`` set, sequence registers take a new
       tuning
   * - 3
     - block RAM written, position, hop count, slots, tag entry and complete
       count updated
   * - 4
     - complete count taken into its gray code for ``clk_core``

The decision registers are kept apart in synthesis (``keep``), because
Yosys merges flip-flops with equal inputs. Each one drives a single group of
enables, so the placer can put it beside its sinks:

.. list-table::
   :header-rows: 1

   * - Register
     - Copies
     - Drives
   * - ``block_write``
     - 12
     - the write enable of one block RAM each
   * - ``write_enable``
     - 1
     - write position, hop count and its test, slot toggle, ``resync``
   * - ``frame_begin``, ``resync_set``, ``publish``
     - 1 each
     - hop reload and slot toggle, ``resync``, complete count
   * - ``slot_load``, ``slot_step``, ``slot_clear``
     - 1 per slot
     - the registers of that frame slot
   * - ``entry_write``
     - 1 per slot
     - the tag entry written from that slot

The sample memory is three banks of 2,048 positions, each made of four block
RAMs of 2,048 x 9 bits. There is one ``block_write`` per block RAM rather
than one per bank, because the placer spreads a ring's twelve block RAMs
over the EBR rows of the front region (ring 3 of seed 2 in the release of
1c4080b spans columns 37 to 80), and the four of one bank are not kept
together.

The decision of a sample must see the state left by the previous write.
That write is made one cycle after its decision, so the next decision is
exact when it comes at least two cycles after the previous one, which is
two cycles between ``in_valid`` pulses. The channel delivers at most one
sample every 128 ``clk_sample`` cycles at D = 64 and every 8,192 at D =
4,096, so this holds with a wide margin. A simulation assertion reports a
sample that is decided while the previous decision is still waiting to be
written. To keep the next decision exact, the hop test and the frame-end
tests move with their counters instead of being compared again, and the
sequence registers take a new tuning at the decision, one cycle ahead of the
write.

A sample whose tuning differs from the current sequence starts a new
sequence. The frames in progress are dropped and the sample starts a frame.
After that a frame starts every H samples (2,048 with overlap, 4,096
without), so at most two frames are in progress, and they take two slots in
turn. A frame is complete when its 4,096th sample is written. Its tag goes
into a four-entry tag memory, and the complete count, which crosses to
``clk_core`` as a 4-bit gray code, moves on by one in the same cycle.

The ring is full when writing would overwrite the oldest sample that is
still in use, either by a complete frame that has not been released or by a
frame in progress. One position always stays empty. The full test is
registered, and the oldest start that it uses is registered as well. The
test counts the write that the decision registers make in the cycle it is
computed, so it includes the previous sample even at the two-cycle spacing.
The registered oldest start can only make the ring look fuller for a cycle,
never emptier. The sample that first finds the ring full pulses
``overrun``, drops the frames in progress and is not written. A sample with
a new tuning that finds the ring full is not written either and pulses no
overrun, but it starts the new sequence. Writing resumes, with a new frame,
at the first later sample that finds room.

Read side
---------

``ring_ready`` and ``ring_tag`` are registered from the count after this
cycle's release. A release therefore lowers ``ring_ready`` at once, and the
next frame appears one cycle later. You read a frame by its sample address
(0 to 4,095) in any order, and the data follows two cycles after
``read_enable``. The release count crosses back to ``clk_sample`` as a 4-bit
gray code and frees the frame's samples there.

Resets
------

The sample reset clears the write side and drops every frame. The core half
is reset only together with the sample reset. ``ring_ready`` stays low until
the sample side has left reset and that has been seen in ``clk_core``, so
the read side opens only when both halves are out of reset.

Resources and timing
--------------------

In the release of 1c4080b the start decision was combinational between the
registered full test and the enables. On seed 2 it missed ``clk_sample`` in
ring 3 by 0.44 ns, 1.30 ns of logic and 9.15 ns of routing over columns 51
to 77, and twelve ring endpoints of the committed seed 3 were within 1 ns of
failing. ``flow/ring_paths.py`` gives these figures from a routed netlist
and its report:

.. list-table::
   :header-rows: 1

   * - Seed of the release of 1c4080b
     - Worst ring endpoint, slack
     - Latest enable reached from a decision register
     - Ring endpoints within 1 ns, failing
   * - 1
     - ring 7, a clock enable, 0.56 ns
     - 9.44 ns, two logic levels
     - 8, 0
   * - 2
     - ring 3, a clock enable, -0.44 ns
     - 10.44 ns, two logic levels
     - 53, 17
   * - 3
     - ring 4, a clock enable, 0.62 ns
     - 9.38 ns, two logic levels
     - 12, 0
   * - 4
     - ring 7, a clock enable, 1.50 ns
     - 8.50 ns, two logic levels
     - 0, 0

The ring alone was synthesized with Yosys 0.69 (yosys-slang, ``synth_ecp5
-nowidelut``) and placed and routed out of context with nextpnr-ecp5 0.11.1
at 133 MHz on both clocks, first with the placer free and then with the
twelve block RAMs fixed at the sites of ring 3 on seed 2. Only the second
spreads the write side as the full device does, and neither sees the
channels and the FFT around the ring, so both are indicative only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the decision registers
     - With the decision registers
   * - LUT4, CCU2C, DPR16X4
     - 386, 73, 29
     - 403, 73, 29
   * - TRELLIS_FF, DP16KD
     - 526, 12
     - 649, 12
   * - ``clk_sample``, free placement, seed 1 and 2
     - 187.2 and 201.2 MHz
     - 201.4 and 193.2 MHz
   * - ``clk_core``, free placement, seed 1 and 2
     - 153.4 and 159.6 MHz
     - 160.2 and 160.7 MHz
   * - ``clk_sample``, fixed block RAMs, seed 1 and 2
     - 174.9 and 192.8 MHz
     - 204.2 and 200.6 MHz
   * - ``clk_core``, fixed block RAMs, seed 1 and 2
     - 136.8 and 135.1 MHz
     - 134.7 and 136.5 MHz
   * - Latest enable reached from a decision register, fixed block RAMs,
       seed 1 and 2
     - 5.72 and 5.19 ns, two logic levels
     - 2.71 and 2.61 ns, one logic level
   * - Longest route from a decision register into an enable, fixed block
       RAMs, seed 1 and 2
     - none, every path passes logic
     - 1.63 and 1.60 ns

The 123 added flip-flops are the second sample register (86), the decision
registers (24) and the position one ahead of the write (13). With the
decision registered, the worst ``clk_sample`` path of the ring alone is the
full test itself, from the position through the subtraction into
``ring_full_held`` (4.90 ns on seed 1 with fixed block RAMs). The ``clk_core`` limit is the block
RAM clock-to-output (4.26 ns) and the bank mux in front of the read
register. One full place and route of the whole design with the decision
registers (seed 2, the seed that failed in the release of 1c4080b) met
``clk_sample`` at 109.05 MHz. Its worst ring endpoint had 2.38 ns of slack,
no ring endpoint was within 1 ns of failing, and the longest route from a
decision register into an enable was 5.08 ns. Hold was not checked on that
run, and the other seeds were not run.

Verification
------------

``tb/unit/ring/run.sh`` runs the ring alone in Verilator against a frame
reference built from the samples it offered, and checks every frame's
samples and tag. Its cases are 50% overlap with a reader that pauses and
shuffles its addresses, no overlap with every sample flagged, a tuning
change in mid-frame, a release with no frame ready, overruns with the reader
stalled and with a reader that is too slow, a new tuning that meets the full
ring, and resets of both halves in mid-traffic in four orders, one of them
with ``clk_sample`` stopped. After each reset it checks that a read in the
first ready cycle is served.

In the full ring case the reader is stalled and samples come two cycles
apart, so the new tuning is decided in the first cycle that the full test
can see the write before it. The new tuning comes either on the sample that
takes the last free position, when the next sample must pulse ``overrun``,
or on the first sample that finds the ring full, when no sample may pulse
it. In both, frame 0 must come out whole after the stall, and the new
tuning must start its first frame at the first sample after the release.

Known limits
------------

* The ring relies on the channel's outputs being at least two cycles apart.
  Only a simulation assertion checks this.
* The full test can still report a full ring for up to two cycles after a
  release has made room, which can turn a sample that would just fit into an
  overrun.
* The placer is free to move a decision register away from its block RAM.
  In the out-of-context run with fixed block RAMs, the longest such route
  was 1.63 ns.
