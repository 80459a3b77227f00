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

A channel never waits before a retune in the scheduler itself. The
discrimination unit refuses an average whose records do not fit in the spur
list, so a candidate cannot reach its K-th complete average, and thus cannot
retune, until its records have room (Discrimination unit, section Waiting for
room).

The list is 1,024 entries of 42 bits in three block RAMs, read through their
output registers. The visited flag and the result flags are in the entry
itself. PROGRESS counts the visited entries of the whole list. A commit reads
the old entry first to learn whether it was visited.

Stopping the search
~~~~~~~~~~~~~~~~~~~

Writing SEARCH_CONTROL = 0 while the search runs stops it. The stop is an
event that the scheduler and the discrimination unit decide at the same
``clk_core`` edge. The write clears ``run`` and pulses ``stop_request`` for
one cycle, and from then on SEARCH_CONTROL bit 0 reads 0 and no entry is
taken. At the next edge, the stop edge, each unit loads the pulse into its
``stopping`` register, and in the cycle that follows:

* A judgement whose ``judged_valid`` rose at or before the stop edge counts
  as usual. If it is the candidate's K-th complete average, the result is
  written, PROGRESS counts the entry and its records are listed, although
  all three come after the stop.
* The discrimination unit cancels a release in that cycle and marks the
  average it is judging as inactive, so a judgement due after the stop edge
  releases nothing and leaves its peak table as it was.
* Every other candidate is dropped. Its entry stays unvisited and not held,
  and it is taken again when the search runs again.
* ``retune_request`` is held low, and a channel still waiting for
  ``retune_accepted`` goes idle. A request that the control block has not
  accepted by the stop edge is therefore withdrawn. A retune accepted by
  then is carried out, but the channel no longer holds a candidate, so none
  of its averages counts.

A judgement whose ``judged_valid`` rose at the stop edge itself reaches the
scheduler in the cycle in which ``stopping`` is high. The stop branch of an
active channel therefore still counts it before the channel goes idle.

The discrimination unit counts an average only for the tuning issued for
the candidate that its channel holds at the release. Each take issues a new
tuning number, so an average begun before a stop is never judged for a
candidate taken after it, also when RUN is written again before that
average's sweep has ended. Writing 0 while the search is stopped, and
writing 1 while it runs, pulses nothing. SEARCH_CONTROL bit 1 reads 1 while
any channel is not idle, which after a stop means only while a finished
candidate's result is still being written. Once both bits read 0, no channel
holds a candidate, and the averages of a manual RETUNE are never judged.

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
       zero); read bit 0 running, bit 1 a channel holds a candidate or is
       writing a finished candidate's result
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
     - level, held until ``retune_accepted`` or withdrawn by a stop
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
   * - ``stop_request``
     - out
     - 1
     - pulse in the cycle after a stop is decoded, to the discrimination
       unit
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
   * - A stop whose edge falls around the release of a candidate's last
       judgement
     - A judgement released at or before the stop edge finishes the
       candidate, and one due after it releases nothing. The entry, PROGRESS
       and the spur list agree for a stop in any cycle.
   * - A stop while a channel waits for ``retune_accepted``
     - The request is withdrawn and the channel goes idle. A retune that the
       control block accepted at the stop edge itself is carried out, and
       its averages are not counted.
   * - RUN written before an average begun before the stop has been judged
     - The average carries a tuning that no candidate holds, so it releases
       nothing.
   * - A bus request in the first cycle after reset
     - It is taken in the next cycle.

Resources and timing
--------------------

Synthesis is ``synth_ecp5 -nowidelut`` of ``ssa_sched``. With the command
lines of ``flow/ooc.sh`` (static placer, 120 MHz, one thread), the RTL of
commit 9165ac8 routes at 131.65 MHz on seed 1 and 126.52 MHz on seed 2. The
worst path on seed 2 runs from ``host_address`` through the list's read
address and the host state into ``bus_response`` (7.90 ns, 2.38 ns of
logic), and on seed 1 from ``candidate_start`` into ``sample_written``
(7.60 ns).

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Resource
     - Used
     - Estimate
     - Where
   * - LUT4
     - 2,058
     - 1,800
     - 1,848 logic, 210 carry
   * - Flip-flops
     - 2,058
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

The figures are those of nextpnr after packing. The unit's first
out-of-context run gave 133.1 and 135.4 MHz, 2,008 LUT4 and 1,940
flip-flops (out-of-context runs of the discrimination unit and the
scheduler). No run between that one and commit 9165ac8 is recorded, so the
lower figure on seed 2 is not traced to one change.

The spur list needs six block RAMs for 512 records of 196 bits, which the
estimate did not count.

Verification
------------

``tb/unit/sched/run.sh`` builds a Verilator testbench with the scheduler and
the discrimination unit side by side, with their simulation assertions
(``--assert``), and runs it in about 20 seconds after the build. Models of
the host, the control block (accepting retunes after random delays with new
tuning numbers), the retune mailbox and the averaging tap drive it. The run fails when an assertion
fires. Arguments after the script go to the testbench: ``--list`` prints
the case names, and ``--only a,b`` runs the named cases together with the
cases that they build on. Such a set-up case adds one failed check when any
of its own checks fails, and nothing otherwise.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - What it checks
   * - ``registers``, ``commits``
     - reset values, refused writes and unmapped addresses, settings and
       commits read back
   * - ``search``
     - eight channels over 40 entries with K = 2: each entry taken once, in
       list order, with its settings, finished after two complete averages,
       flags and PROGRESS written, records read back word for word
   * - ``restart``
     - a restart after a fault keeps the candidate, raises no request and
       needs K averages again
   * - ``commit-race``, ``one-entry``, ``commit-at-take``
     - random commits during a search (no retune mixes two commits, the last
       commit of every entry is searched), a one-entry list scanned every
       cycle, and a commit between the read of an entry and its take
   * - ``full-list``, ``room-boundary``
     - the spur list full (channels wait, 512 whole records, a clear
       releases every waiting record) and the room check at its boundary
   * - ``reset``
     - a reset in mid-traffic with an access in the first cycle after it
   * - ``word2``
     - word 2 read in every cycle from 12 before to 12 after a result write
   * - ``stop``
     - a stop written in each cycle from 10 before to 6 after a candidate's
       last judgement, the entry either unvisited and not held or visited
       with its result
   * - ``stop-sweep``
     - with K = 1 and K = 3, the stop edge in every cycle from 8 before to 8
       after the edge that raises ``judged_valid`` for the last judgement.
       The entry must read visited with its spur, PROGRESS 1 and its record
       listed when the stop edge is at or after that edge, and unvisited, not
       held, PROGRESS 0 and no record when it is before.
   * - ``stop-then-run``
     - with K = 1 and K = 3, the stop edge at 14 points of the pass and the
       judgement of a candidate's last average (from 300 cycles before its
       first tap word to 300 cycles after ``judged_valid``), and RUN 1 and
       2,001 cycles after it. Every entry must end visited once under its
       own tuning. RUN written while the search runs must pulse no stop.
   * - ``stop-retune-waiting``
     - with K = 1 and K = 3, a stop while an accepted retune waits in the
       mailbox, then RUN, written before the waiting tuning is delivered or
       with the new retune held until the waiting tuning's averages are
       judged. No average of the waiting tuning may
       count, and the entry must finish under a later tuning. A request not
       accepted by the stop edge must be withdrawn, and the entry taken again.

The testbench passed 35 of 35 checks on commit 9165ac8, with no assertion
fired.

Planted faults (one average too many, a commit over a held entry not
noticed, a sample written since its read taken, a restart that keeps the
count, an overstated room, swapped fields of record word 4, a scan reading
an entry while it is written) each fail it. Rows 12 and 13 of the
planted-bug table run the word 2 and stop cases with ``--only``. Row 12
inverts the held flag of word 2 and fails 11 of 14 checks. Row 13 takes the
stop pulse from bit 1 of the written value, so a RUN written while the
search runs stops it, and it fails the two checks of RUN written while
running and no other.

Known limits
------------

* The list and spur list take more block RAMs than the estimate.
* PROGRESS counts visited entries of the whole list, also those at or above
  CANDIDATE_COUNT.
* There is no command to clear every visited flag. You commit the entries
  again to search them again.
* The stop cases run against models of the control block and the mailbox.
  At the top level the search is stopped only far from any judgement.
