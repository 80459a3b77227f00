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
registers the result, so the write decision in the next cycle starts from
registers only. The sample is written to the block RAM in that next cycle.
The hop count and the fill test of each frame in progress are registered in
the same way. Because the channel's outputs are at least two cycles apart,
each of these registered tests already includes the previous sample, and
the decisions are the same as if they were made from the live state. A
simulation assertion reports two samples in consecutive cycles.

A sample whose tuning differs from the current sequence starts a new
sequence. The frames in progress are dropped and the sample starts a frame.
After that a frame starts every H samples (2,048 with overlap, 4,096
without), so at most two frames are in progress, and they take two slots in
turn. A frame is complete when its 4,096th sample is written. Its tag goes
into a four-entry tag memory, and the complete count, which crosses to
``clk_core`` as a 4-bit gray code, moves on by one.

The ring is full when writing would overwrite the oldest sample that is
still in use, either by a complete frame that has not been released or by a
frame in progress. One position always stays empty. The full test is
registered, and the oldest start that it uses is registered as well. Both
can only make the ring look fuller for a cycle, never emptier. The sample
that first finds the ring full pulses ``overrun``, drops the frames in
progress and is not written. Writing resumes, with a new frame, at the first
later sample that finds room.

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

Measured out of context with Yosys 0.69 (yosys-slang, ``synth_ecp5
-nowidelut``) and nextpnr-ecp5 0.11.1 at 133 MHz on both clocks:

.. list-table::
   :header-rows: 1

   * - LUT4
     - CCU2C
     - DPR16X4
     - TRELLIS_FF
     - DP16KD
     - ``clk_sample``, seed 1 and 2
     - ``clk_core``, seed 1 and 2
   * - 386
     - 73
     - 29
     - 526
     - 12
     - 192.8 and 183.7 MHz
     - 153.4 and 162.7 MHz

The ``clk_core`` limit is the block RAM clock-to-output (4.26 ns) and the
depth mux in front of the read register. The run record is in the
out-of-context runs.

Verification
------------

``tb/unit/ring/run.sh`` runs the ring alone in Verilator against a frame
reference built from the samples it offered, and checks every frame's
samples and tag. Its cases are 50% overlap with a reader that pauses and
shuffles its addresses, no overlap with every sample flagged, a tuning
change in mid-frame, a release with no frame ready, overruns with the reader
stalled and with a reader that is too slow, and resets of both halves in
mid-traffic in four orders, one of them with ``clk_sample`` stopped. After
each reset it checks that a read in the first ready cycle is served.

Known limits
------------

* The ring relies on the channel's outputs being at least two cycles apart.
  Only a simulation assertion checks this.
* The full test can still report a full ring for up to two cycles after a
  release has made room, which can turn a sample that would just fit into an
  overrun.
