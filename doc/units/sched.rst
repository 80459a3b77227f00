Scheduler
=========

``ssa_sched`` keeps the candidate list, hands each idle channel the next
unvisited candidate, counts the complete averages of every candidate and
keeps the spur list. It runs on ``clk_core`` and answers the register bus
for the regions 0x000800 to 0x0008FF (settings), 0x001000 to 0x001FFF
(candidate list) and 0x002000 to 0x002FFF (spur list). It is built from two
modules in ``rtl/sched``: ``ssa_sched`` and ``ssa_sched_spurs``, the spur
list. The rules are those of the specification (section Scheduler).

Normal operation
----------------

You write each candidate through the staging registers and commit it, set
CANDIDATE_COUNT and start the search with SEARCH_CONTROL = 1. The scheduler
then reads the list in order, one entry per cycle, while a channel is idle,
and gives the first entry that is below CANDIDATE_COUNT, unvisited and not
held by another channel to the lowest idle channel. After a take the scan
goes on from the entry behind it and wraps at CANDIDATE_COUNT, so the list is
taken in list order.

A channel that takes an entry latches its offset, decimation and gain
together with the current REPEATS, THRESHOLD, WINDOW, GUARD, SEARCH_LOW,
SEARCH_HIGH, OVERLAP and AVERAGES, and raises ``retune_request`` with the
settings on ``retune_settings`` and N on ``retune_averages``. The control
block assigns the tuning number and answers with ``retune_accepted``. In the
next cycle ``candidate_start`` pulses and ``channel_active`` rises, and the
channel counts the complete averages that the discrimination unit reports on
``judged_*``. At the K-th it writes the entry back as visited, with spur
found when one of its averages released records and overloaded as the
discrimination unit shows it, and goes idle at the same edge.

A ``restart`` pulse of an active channel keeps the candidate, sets its count
to zero and pulses ``candidate_start``. The control block sends the retune
again itself, so no request is raised. A restart of a channel that is idle or
waiting for its retune is ignored.

Writing SEARCH_CONTROL = 0 stops the search. No entry is taken, and every
candidate in progress is dropped at once and stays unvisited. A channel
waiting for ``retune_accepted`` keeps its request until it is accepted and
then goes idle. The staged channel settings of a manual RETUNE are therefore
safe to use once SEARCH_CONTROL reads 0 in both bits.

A channel never waits before a retune in the scheduler itself. The
discrimination unit refuses an average whose records do not fit in the spur
list, so a candidate cannot reach its K-th complete average, and thus cannot
retune, until its records have room (Discrimination unit, section Waiting for
room).

The list is 1,024 entries of 42 bits in three block RAMs, read through their
output registers. The visited flag and the result flags are in the entry
itself. PROGRESS counts the visited entries of the whole list. A commit reads
the old entry first to learn whether it was visited.

Spur list
~~~~~~~~~

The spur list holds 512 records of 196 bits in six block RAMs side by side,
so a record is written whole in one cycle. SPUR_COUNT rises at the same edge,
and a read issued after that returns the complete record. ``record_ready`` is
high unless the list holds 512 records or the unit is in reset or in the
first cycle after it. ``spur_room`` is 512 less SPUR_COUNT. A read of a
record at or above SPUR_COUNT returns zero.

Registers
---------

Registers are at 0x000800 + offset, 32 bits, unused bits read as zero. A
write of a value out of range, a write to a read-only register, an access to
offsets 0x11 to 0xFF and a request with both or neither of read and write
end with a bus error.

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 60

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - SEARCH_CONTROL
     - RW
     - write bit 0: 1 runs the search, 0 stops it (other bits must be
       zero); read bit 0 running, bit 1 a channel holds a candidate
   * - 0x01
     - SPUR_COUNT
     - R
     - records in the spur list, 0 to 512
   * - 0x02
     - SPUR_CLEAR
     - W
     - write 1 to empty the spur list; reads 0
   * - 0x03
     - REPEATS
     - RW
     - K in bits 3:0, 1 to 8, reset 3
   * - 0x04
     - THRESHOLD
     - RW
     - T in bits 15:0, power ratio in 8.8 fixed point, reset 528
   * - 0x05
     - WINDOW
     - RW
     - W in bits 5:0, 1 to 32, reset 32
   * - 0x06
     - GUARD
     - RW
     - G in bits 3:0, 0 to 15, reset 4
   * - 0x07
     - SEARCH_LOW
     - RW
     - first searched bin in bits 11:0, reset 410
   * - 0x08
     - SEARCH_HIGH
     - RW
     - last searched bin in bits 11:0, reset 3,685
   * - 0x09
     - OVERLAP
     - RW
     - bit 0, 1 for 50% overlap, reset 1
   * - 0x0A
     - AVERAGES
     - RW
     - N in bits 10:0, 1 to 1,024, reset 16
   * - 0x0B
     - CANDIDATE_COUNT
     - RW
     - entries in the list, 0 to 1,024, reset 0
   * - 0x0C
     - CANDIDATE_INDEX
     - RW
     - staged entry index in bits 9:0
   * - 0x0D
     - CANDIDATE_OFFSET
     - RW
     - staged offset word
   * - 0x0E
     - CANDIDATE_MODE
     - RW
     - staged decimation code in bits 2:0 (0 to 6), gain shift in bits 7:4
   * - 0x0F
     - CANDIDATE_COMMIT
     - W
     - write 1 to commit the staged entry at CANDIDATE_INDEX, with its flags
       cleared; reads 0
   * - 0x10
     - PROGRESS
     - R
     - visited entries of the list in bits 10:0

REPEATS to AVERAGES are taken by a channel when it takes a candidate, so
what you write during a candidate applies from the next one.

The candidate list reads at 0x001000 + 4 x entry + word. Writes to it end
with a bus error.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - 0
     - offset word
   * - 1
     - decimation code in bits 2:0, gain shift in bits 7:4, as
       CANDIDATE_MODE
   * - 2
     - bit 0 visited, bit 1 spur found, bit 2 overloaded, bit 3 held by a
       channel, bits 6:4 that channel
   * - 3
     - zero

A read of word 2 takes the flags from the list and the holder bits from the
channels at the edge that reads the entry, and no result for that entry is
written at that edge. The word therefore shows the entry either before or
after a result, so bits 0 and 3 are never both set and an entry with neither
is unvisited.

The spur list reads at 0x002000 + 8 x record + word, in the record format of
the interface description (section Spur list). Writes to it end with a bus
error.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 14 50

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_core`` and its reset
   * - ``bus_select``, ``bus_request``, ``bus_response``
     - in, in, out
     - 1, 58, 38
     - register bus slave, one request at a time, held until ``ready``
   * - ``retune_request``
     - out
     - 8
     - level, held until ``retune_accepted``
   * - ``retune_settings``, ``retune_averages``
     - out
     - 8 x 48, 8 x 11
     - offset, decimation, gain and overlap (tuning field zero), and N,
       stable while requested
   * - ``retune_accepted``, ``restart``
     - in
     - 8, 8
     - pulses from the control block
   * - ``candidate_start``, ``channel_active``
     - out
     - 8, 8
     - to the discrimination unit
   * - ``repeats``, ``threshold``, ``window``, ``guard``, ``search_low``,
       ``search_high``, ``candidate_offset``, ``candidate_decimation``,
       ``candidate_index``
     - out
     - 8 x (4, 16, 6, 4, 12, 12, 32, 3, 10)
     - the candidate of each channel and its settings
   * - ``judged_valid``, ``judged_channel``, ``judged_complete``,
       ``judged_found``, ``overloaded``
     - in
     - 1, 3, 1, 1, 8
     - from the discrimination unit
   * - ``spur_room``, ``record_*``
     - out, in
     - 10, record
     - the spur list side of the record port
   * - ``search_running``, ``channel_busy``
     - out
     - 1, 8
     - status for the control block and the LEDs

The control block shows the channel's candidate in its CANDIDATE register
from ``candidate_index`` and ``channel_busy``, and the waiting and overloaded
bits of STATE from the discrimination unit's ``waiting`` and ``overloaded``.

Where requests meet
-------------------

The list has one write port and one read port. A commit and a result write
never meet: a commit goes first and the result waits a cycle. A write wins
over the scan, which steps over the entry being written and reads it on its
next round.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A commit of an entry that a channel holds
     - The channel keeps the old entry to the end of its candidate and does
       not mark it visited. The new entry is taken later.
   * - A commit of an entry between the scan's read of it and the take
     - The read is dropped, so no channel takes the old entry, and the scan
       takes the new one on its next round.
   * - A commit in the cycle of the take of that entry
     - As a commit of a held entry: the old entry is searched, the new one
       later.
   * - A result write of an entry while a commit of it is in progress
     - The result is dropped and the entry stays unvisited.
   * - A host read of the list while the scan runs
     - The read takes the port for one cycle and the scan waits.
   * - A host read of word 2 around a channel's result for that entry
     - The result waits for the cycle of the read, so the read shows the
       entry held (before the result) or visited (after it), never neither.
   * - A record in the cycle of SPUR_CLEAR
     - The list is emptied first and the record becomes record 0.
   * - A read of the spur list while records are added
     - Records below SPUR_COUNT are complete and never change until a
       clear.
   * - A bus request in the first cycle after reset
     - It is taken in the next cycle.

Resources and timing
--------------------

Synthesis is ``synth_ecp5 -nowidelut`` of ``ssa_sched``. Placement and
routing out of context at 120 MHz meet the target on both seeds, with 133.1
and 135.4 MHz on the static placer.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Resource
     - Used
     - Estimate
     - Where
   * - LUT4
     - 2,008
     - 1,800
     - 1,808 logic, 200 carry
   * - Flip-flops
     - 1,940
     -
     - eight channels' candidates and settings
   * - DP16KD
     - 9
     - 4
     - candidate list 3, spur list 6
   * - MULT18X18D
     - 0
     - 0
     -

The spur list needs six block RAMs for 512 records of 196 bits, which the
estimate did not count.

Verification
------------

``tb/unit/sched/run.sh`` builds a Verilator testbench with the scheduler and
the discrimination unit side by side and runs it in about 25 seconds. Models
of the host, the control block (accepting retunes after random delays with
new tuning numbers) and the averaging tap drive it. It covers reset values,
refused writes and unmapped addresses, commits read back, eight channels over
40 entries with K = 2 (each entry taken once, in list order, with its
settings, finished after two complete averages, flags and PROGRESS written,
records read back word for word), a restart after a fault, random commits
during a search (no retune mixes two commits, the last commit of every entry
is searched), a one-entry list scanned every cycle, a commit between the read
of an entry and its take, the spur list full (channels wait, 512 whole
records, a clear releases every waiting record), the room check at its
boundary (three records never go into two places), and a reset in
mid-traffic with an access in the first cycle after it. Planted faults (one
average too many, a commit over a held entry not noticed, a sample written
since its read taken, a restart that keeps the count, an overstated room,
swapped fields of record word 4, a scan reading an entry while it is written)
each fail it.

Known limits
------------

* The list and spur list take more block RAMs than the estimate.
* PROGRESS counts visited entries of the whole list, also those at or above
  CANDIDATE_COUNT.
* There is no command to clear every visited flag. You commit the entries
  again to search them again.
