Discrimination unit
===================

``ssa_disc`` takes each completed average as the averaging unit writes its
final frame, estimates the local floor of every bin in the two passes of the
specification, tracks the peaks of each channel and hands spur records to the
spur list. Everything runs on ``clk_core``. The rules are those of the
specification (section Discrimination). This page gives what the RTL adds to
them and what you must provide at its ports. It is built from seven modules
in ``rtl/disc``:

* ``ssa_disc``: the store of the average, the tapped and judged averages,
  their resolution and the channel state.
* ``ssa_disc_sweep``: the sweep over the store, the delay chain and the
  exclusion mask.
* ``ssa_disc_window``: the window sums and the threshold test, shared by both
  passes.
* ``ssa_disc_track``: the peak tables and the matching of detections.
* ``ssa_disc_records``: the record buffer, the floor division and the record
  port.
* ``ssa_disc_divide``: the division of a window sum by its bin count.
* ``ssa_disc_delay``: a delay line of variable length in distributed RAM.

Normal operation
----------------

Every tap word is written into a store of 4,096 x 36 bits at its bin. When
the first word of a final pass arrives and the unit is free, it takes that
average: it latches the tag and the channel's settings and starts a sweep
that trails the writes. A tapped average that is still waiting when the next
one starts is given up, so the unit holds at most one average being judged
and one being written. Every first word after a take belongs to a later
average, and the unit notes it in a flag (``later``) that stays set until
the next take. The judged average's outcome, written count and overwrite
check all follow from that flag, so however many averages pass while a
sweep is held, none of them is taken for the judged one.

Sweep
~~~~~

The sweep reads bin s of the store in step s and forms two items, one for
each floor pass. A step takes two cycles, so each pass sees an item at most
every other cycle and both share one pipeline of 15 stages. The taps trail the
read bin by fixed offsets:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tap
     - Bin
   * - first pass, bin entering the right window
     - s
   * - first pass, bin leaving the right window
     - s - W
   * - first pass, centre
     - c1 = s - W - G
   * - second pass, bin entering the right window
     - y = c1 - 13
   * - second pass, bin leaving the right window
     - y - W
   * - second pass, centre
     - c2 = y - W - G

The 13 bins between the passes are the four bins of the exclusion and nine
steps (``LAG``) that the flag of c1 needs to leave the pipeline and reach the
mask of y. The flag is in the mask queue 16 cycles after its step forms, and
nine steps take at least 18 cycles. A bin outside 0 to 4,095 counts as
missing, which cuts the windows at the ends of the spectrum. The sweep ends at step
``search_high + 2W + 2G + 14`` and never reads a bin before it is written.

The test of a step against the bins written so far comes from a register. It
is loaded in the cycle the sweep stands at the step and cleared when a sweep
starts, so a sweep that has caught up with the writes reads bin s two cycles
after the word of bin s is on the tap. A step whose bin is already written
still takes two cycles. The register is correct only while the written count
of the judged average never falls during its sweep. That count is the tap's
own count until ``later`` is set and 4,096 from then to the next take, so it
never falls, and a simulation assertion checks it. The first word of a later
average also stops the sweep if the event of the judged average has not
come.

Abandoned averages
~~~~~~~~~~~~~~~~~~

A later average writes over the store from bin 0 up. Its writes are checked
against the bin that the sweep reads next, one cycle after each write, with
a margin of four bins. A hit sets the overwrite flag (``overrun``), which
holds until a cycle after the next take and stops a sweep that is still at a
bin below 4,096. The flag is sticky because the tap's write count falls
again when a third average starts. A sweep stopped by the flag alone is marked
abandoned, and its average is released as ignored. A sweep that stops in the
same cycle for a void outcome or a retune is not marked.

``abandoned`` counts the marked averages at their release, and the tapped
averages given up without a take whose event came as done and whose channel
had no candidate start. It is 16 bits, saturating, and the scheduler shows
it as ABANDONED. The rules and the bound that keeps it at zero while the
record port is ready are in the specification (section Discrimination).

Window sums
~~~~~~~~~~~

Each pass keeps the exact sum of its right window, 98 bits, updated once per
step by the value entering and the value leaving. The left window of bin c is
the right window of bin c - D, with D = W + 2G + 1, so each right sum is
written into a delay memory of 128 x 104 bits (sum and bin count, both
passes) and read back D steps later. The floor sum S is the 99-bit sum of the
two. The running sums are split into two 49-bit halves, the high half taking
the carry of the low half one cycle later, which fits because each pass brings
an item only every other cycle.

The test ``v n 256 >= T S`` is exact: ``T x S`` comes from six 17-bit pieces
of S on six multipliers, ``m x n`` from two, and the product is shifted by
``e + 8`` before a 116-bit compare. Each multiplier has an input and an output
register in the fabric and none inside the MULT18X18D, because nextpnr times
a DSP register against the first clock of its block, which can be a
channel's ``clk_sample``. The input registers load only with an item, which
keeps synthesis from merging them with the registers of the sum beside
them. The first pass gives the flag of c1, the second the threshold result
of c2 with S2 and n2.

Peak tracking
~~~~~~~~~~~~~

A bin is decided when the result of the next bin arrives, which shows the
right neighbour for the local maximum test. Floats are compared by their bit
patterns, which order like their values because every exponent above zero
comes with a normalized mantissa.

Each channel has two banks of 64 entries (bin, count, declared) in one block
RAM. The old table is read in bin order, four entries ahead, and merged with
the detections: an old peak more than one bin below the current bin is
dropped, the lowest remaining peak within one bin is matched. The new table
is written into the other bank. Only the release of the average switches the
bank, so an average that is voided, missed or ignored leaves the table as it
was. A detection whose count reaches K and that was not declared before is
pushed into the record buffer with its bin, its sum, S2 and n2.

Resolution
~~~~~~~~~~

When the sweep has ended and the average's event is in, the unit decides in
one cycle and releases in the next. The table applies in order.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Average
     - Result
   * - voided, cut by the next tap, abandoned, of an inactive channel, of a
       tuning that is no longer current, or of a channel whose candidate
       started again since its first word
     - ignored: no count, table kept, records dropped, judged as not
       complete
   * - overloaded (saturated frames in its tag)
     - counted, overloaded flag set, table cleared, no records, judged
       complete if its epoch is current. The sweep is skipped.
   * - of an epoch that is no longer current
     - counted, table cleared, records dropped, judged as not complete
   * - more records than the spur list has room for
     - refused: no count, table kept, records dropped, waiting flag set,
       judged as not complete
   * - any other
     - counted, table switched to the new bank, records released, waiting
       flag cleared, judged complete

The count is the average number of the records and the ``averages`` output.
A change of the ``epoch`` input clears the tables of every channel, and
``candidate_start`` clears the table, the count and both flags of its
channel.

Waiting for room
~~~~~~~~~~~~~~~~

The room is ``spur_room`` less the records already released and not yet
taken by the list, sampled a cycle before the decision. Since a candidate can
only declare on the average that makes its K-th count, a refused average
stops the candidate before it finishes, and the channel waits on its current
tuning until an average's records fit. The spur list therefore never takes a
record that it has no room for. The next average after a clear releases the
records again, with its own average number, sums and floor.

Records
~~~~~~~

The record buffer holds 128 records in 512 rows of 72 bits, each record in
three rows of a four-row slot. Records of the average being judged are
tentative until the release, and the tag, settings and average number of up
to two released averages are kept beside them. The sweep pauses while fewer
than ten places are free, for the declarations still in the pipeline (about
six). An average is taken only when the records of the average two before it
have left the buffer, because its records go into their slot. The take reads
that test from a register loaded a cycle earlier, which is safe because the
count of that slot can only fall while the unit is idle.

The pending counts change when a release commits records and when the list
takes one. Every combination is formed from registers, and ``commit`` and
``record_ready`` only select among them, because both arrive late in their
cycle.

A released record is read back, its floor ``S2 / n2`` is divided to a float,
and the record is offered on the port until ``record_ready``. The division
truncates the quotient to an integer and converts it by the rule of the
specification (section Power and the float format), one quotient bit per
cycle with leading zero bytes passed eight at a time. A record takes at most
about 46 cycles.

Rates
~~~~~

At search_high = 4,095, W = 32 and G = 15 a sweep has 4,204 steps, 8,408
cycles, and releases its average at most 245 cycles after the last tap word.
Its 64 records at most are then taken by the spur list within 3,957 cycles
of that word. Tapped passes start at least 17,152 cycles apart, so the unit
keeps up with passes back to back while the record port is ready. The next
pass starts writing at bin 0 while the sweep reads its last bins.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_core`` and its reset
   * - ``tap_valid``, ``tap_bin``, ``tap_sum``, ``tap_first``, ``tap_last``,
       ``tap_tag``
     - in
     - 1, 12, 36, 1, 1, 93
     - sums of a final frame from the averaging unit
   * - ``average_done``, ``average_void``, ``average_channel``
     - in
     - 1, 1, 3
     - events after a pass
   * - ``epoch``
     - in
     - 8
     - current fault epoch
   * - ``current_tuning``
     - in
     - 8 x 8
     - current tuning number of each channel
   * - ``candidate_start``
     - in
     - 8
     - pulse: a candidate started or started again on the channel
   * - ``channel_active``
     - in
     - 8
     - the channel has a candidate whose averages count
   * - ``stop_request``
     - in
     - 1
     - pulse from the scheduler in the cycle after a stop is decoded. It is
       registered here at the same edge as in the scheduler, the stop edge,
       and cancels a release in the cycle after that edge and every
       judgement in progress
   * - ``repeats``, ``threshold``, ``window``, ``guard``, ``search_low``,
       ``search_high``
     - in
     - 8 x (4, 16, 6, 4, 12, 12)
     - settings of each channel's candidate, K 1 to 8, W 1 to 32, G 0 to 15
   * - ``candidate_offset``, ``candidate_decimation``, ``candidate_index``
     - in
     - 8 x (32, 3, 10)
     - fields of the candidate for its records
   * - ``spur_room``
     - in
     - 10
     - free records in the spur list
   * - ``record_valid``, ``record_ready``
     - out, in
     - 1
     - record handshake
   * - ``record_channel``, ``record_tuning``, ``record_offset``,
       ``record_decimation``, ``record_bin``, ``record_peak``,
       ``record_floor``, ``record_average``, ``record_first_index``,
       ``record_candidate``
     - out
     - 3, 8, 32, 3, 12, 36, 36, 8, 48, 10
     - the record, as in the spur list
   * - ``judged_valid``, ``judged_channel``, ``judged_complete``,
       ``judged_found``
     - out
     - 1, 3, 1, 1
     - pulse after each average taken, complete when it counts towards K,
       found when it released records
   * - ``averages``, ``tracked``
     - out
     - 8 x 8, 8 x 7
     - counted averages and tracked peaks of each channel's candidate
   * - ``overloaded``, ``waiting``
     - out
     - 8, 8
     - a counted average of the candidate was overloaded, the channel waits
       for room in the spur list
   * - ``abandoned``
     - out
     - 16
     - averages dropped because a later average overwrote bins that were
       not read yet, saturating, cleared by ``rst``

The settings and candidate fields are taken when an average is taken, so
they may change between averages but must be those of the candidate while
its averages come.

What the unit expects at its inputs
-----------------------------------

* An ``average_done`` or ``average_void`` of a channel belongs to the open
  average on the tap if it is of that channel. The averaging unit sends its
  pending events within about ten cycles of a pass end, and the next final
  pass writes its first word at least 20 cycles after it, so an event never
  lands on the next average.
* ``current_tuning`` of a channel holds the new tuning number no later than
  the cycle of ``candidate_start``, and a restart is signalled only once the
  new number is in place. An average of the old tuning is then ignored.
* The sums are valid floats, normalized whenever the exponent is above zero,
  as the averaging unit writes them.
* ``epoch`` steps by one at most at each edge, as the sample sequencer
  counts faults. The release reads a move from its low bit alone, and a
  simulation assertion checks the step.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``candidate_start`` in the cycle of a release of that channel
     - The release is cancelled and the channel is cleared.
   * - ``candidate_start`` in the cycle of a first tap word of that channel
     - The average is of the old candidate and is ignored.
   * - An epoch change while an average is judged
     - All tables are cleared at once. The average is stale at its release.
   * - An epoch change at the edge between the resolution and the release
     - The release treats the average as stale, as if the resolution had
       seen the new epoch: counted, table cleared, records dropped, judged
       as not complete.
   * - The list takes the last record of the slot that the next take needs
     - The take comes two cycles later at the earliest.
   * - The next first tap word before the event of the open average
     - The open average counts as voided.
   * - A record taken by the list in the cycle of a decision
     - The room used is a cycle old, which is never more than the true room.

Resources and timing
--------------------

Synthesis is ``synth_ecp5 -nowidelut`` of ``ssa_disc``. With the command
lines of ``flow/ooc.sh`` (static placer, 120 MHz, one thread), the unit
routes at 144.74, 142.76 and 137.40 MHz on seeds 1, 2 and 4. Seeds 2 and 4
end in the tracker, from the ``near`` flags through the queue pops into
``track.fetched`` (7.28 ns on seed 4). Seed 1 ends at a ``T x S``
multiplier, whose input register ``factor_in`` is shared by all six and sat
39 columns away (6.91 ns, 3.46 ns of it logic). Seed 3 was not run. The
record counts and the take are not timed here, because their late inputs
come from ports.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Resource
     - Used
     - Estimate
     - Where
   * - LUT4
     - 5,529
     - 3,000
     - 3,936 LUT4, 596 CCU2C and 65 TRELLIS_DPR16X4 in yosys
   * - Flip-flops
     - 6,846
     -
     - the 15-stage pipeline and its context
   * - DP16KD
     - 14
     - 8
     - store 8, left-window delay 3, record buffer 2, peak tables 1
   * - MULT18X18D
     - 8
     - 4
     - ``T x S`` 6, ``m x n`` 2, none with a register of its own

The used counts are those of nextpnr after packing. The input and output
registers of the multipliers and their two stages of context add about 700
flip-flops. Earlier figures are in the run record Discrimination unit
and scheduler, out of context.

The unit is above the estimates because the store alone takes the eight
block RAMs of the estimate, the left windows need their own delay memory
(three block RAMs, or about 1,200 LUTs as distributed RAM), the record
buffer must hold a whole average's 64 records beside the 64 still draining,
and an exact ``T x S`` of a 99-bit sum needs six multipliers in one cycle.

Verification
------------

``tb/unit/disc/run.sh`` builds the Verilator testbench with the model
library and the unit's simulation assertions (``--assert``) and runs it,
which takes about 3 seconds after the build. It drives the tap at the
averaging unit's rate of 16 words in 35 cycles, with skipped slots, and compares every detection, every
decision, every record and the channel status with the model's
``Discriminator``. It covers single spurs at 3 to 20 dB, a 10 dB spur 20
bins from a 40 dB spur at W = 32 (declared), a 90 dB spur followed by a flat
floor (the same floor as without it), equal neighbouring bins, K = 4 with a
spur drifting by one bin, overloaded, voided and cut averages, an epoch
change and a retune during a pass, eight channels back to back with a slow
record port, exponents 0 to 60 with more than 64 detections, a refusal for
room, a blocked record port that makes later averages drop, random settings
and averages, and a reset in mid-traffic with a tap word in the first cycle
after it. A retune, a new tuning and a stop of a channel are placed in each
cycle from three before to three after the resolution of its average.

Two cases place a sweep against its writer. In the first the next average's
first word cuts the pass before, in and after the cycle in which the sweep
stands at the last bin, and the cut average must be ignored while
the next one matches the model. In the second a new sweep starts behind its
writer with bin 1 written 0 to 8 cycles late, before, in or after the cycle
in which the sweep stands at it, and the average must match the model.

On commit 9165ac8 the testbench passed 39 of 39 checks, with 1,725
detections and 1,341 records compared and 71 averages judged. The later
cases, with the record port held over several averages, a retune, stop,
epoch change and core reset around a take from the registered slot test,
and the saturation of ABANDONED, are described in the verification
document (sections Abandoned averages and Unit cases of the sixth release).

The stop cases take ``channel_active`` low and leave ``stop_request`` low.
The stop edge through ``stop_request`` is run in the scheduler testbench,
which has both units side by side (Scheduler, section Verification).

Planted faults (a three-bin exclusion, a strict local maximum, a floor one
LSB off, no epoch check, a voided average released, a left window one bin
off, no room check, a judge that leaves the sweep early) each fail it.

Known limits
------------

* The resources are above the estimates, as listed above.
* An average that cannot be judged before the next pass overtakes it is
  abandoned and counted. This needs a record port blocked for thousands of
  cycles, which the engine's spur list never does to a released record.
* The refusal for room is not in the model, which has no spur list. The
  testbench applies the same rule to the model's results.
* The unit judges one average at a time. An average whose tap starts while
  an earlier one is still waiting to be judged is given up.
