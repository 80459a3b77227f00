Design review
=============

The findings N1 to N4, L1 to L5 and B1 to B3 came from the design review of
the architecture, before any RTL was written. Their fixes went into the
specification and the model first, and the RTL was written to them. The
cases R1 to R6 came from a second reading of the plan against the
requirements, after the RTL of every unit existed. Each of them was checked
on the design as it stood, and its fix went into the specification, the
model and the RTL together. The last column names the test or run that
covers the case, and says so where none exists yet.

Normal operation
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - A CIC pruned for R = 1,024 keeps its top bits only, so at D = 64 a
       full-scale input never reaches them and the channel outputs zero.
     - high
     - The mixer output is shifted up by the stage count times
       log2(1,024 / R) before the first integrator, so every decimation
       ends at the same gain.
     - Model unit test of a full-scale and a small tone at every decimation,
       channel unit testbench at every decimation.
   * - N2
     - The half-band is 6 dB down at the output Nyquist frequency, so a spur
       just outside the span folds into the edge bins and is declared.
     - high
     - Only the passband bins 410 to 3,685 are searched, set by registers,
       and the false-alarm target counts those bins.
     - Model test of a strong tone just outside the span.
   * - N3
     - A running floor sum kept in the float format loses precision while a
       strong spur is in the window and keeps the error after it leaves.
     - medium
     - Window sums are exact integers, in the RTL and in the model.
     - Model test of a 90 dB spur followed by flat floor.
   * - N4
     - With the later max-hold trace, the last of eight frames released
       together after a recovery overruns a 5,120-sample ring.
     - medium
     - The ring holds 6,144 samples (12 EBR) from the first release.
     - Long run of the top-level testbench with eight channels at D = 64
       restarting together after a clock loss: no overrun, worst wait
       892 us (200 ms run, before the discrimination unit was wired in).
       The max-hold pass is not built, so its wait is derived only.

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A late duplicate of an earlier request that arrives after a newer
       one was cached is executed again.
     - high
     - Only a request newer than the last executed one (serial arithmetic)
       is executed, a repeat of the last is answered from the cache and an
       older one is dropped.
     - Murphi host protocol model with delayed duplicates, and the Ethernet
       unit testbench case with a duplicate of request 41 after 42.
   * - L2
     - The PHY receive clock stops in mid-frame, the receive FIFO's write
       side resets alone and the read side executes stale bytes.
     - high
     - Both halves of each Ethernet FIFO reset together with a reset-done
       handshake, and a frame is committed only after a good FCS.
     - Ethernet unit testbench cases with the receive clock stopped in
       mid-frame and while a committed WRITE executes, each with a request
       right after it returns; the top-level reset case that stops
       ``rgmii_rxc``.
   * - L3
     - After a clock loss the frame ring's read side keeps its count while
       the writer restarts, so stale and new-tuning samples form frames.
     - high
     - The sequencer resets the core half of every sample-domain crossing,
       reopens it on a reset-done flag, aborts the frame being read, and the
       arbiter drops frames of an old tuning.
     - Top-level testbench with a front-end clock stop in mid-traffic: no
       touched average completes and averaging resumes with a new tuning
       number. The clock-stop cases (``tb/top/run.sh stops``) stop the clock
       during the FFT read of the channel's frame, during a retune handshake,
       during the last pass of an average after a spur was declared in it,
       and while the host reads a held buffer.
   * - L4
     - A divided toggle counted over 10 us misses a restart at 93 MHz and
       sees a fall to 85 MHz only after 16 us.
     - medium
     - A gray-coded count of ``clk_sample`` is sampled every 2.5 us with a
       2% band, plus a 1 us no-edge timeout, and four good windows are needed
       before recovery.
     - Receiver unit testbench: stop, restart at 93 MHz and a step to 85 MHz.
   * - L5
     - A loss of lock with the clock running raises no epoch, and the sample
       index restarts at relock and runs backwards inside an average.
     - medium
     - Lock loss is handled like a lost clock without the clock sequence,
       the index runs from the sample reset in every slot, and an average
       with a bad word is voided.
     - Receiver unit testbench: a burst of bad words and a single bad word.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The left half holds 112 EBR and the top band has no EBR or
       multipliers, so a back end along the top would sit far from its RAMs
       and from half the SRAM pins.
     - high
     - The die is split vertically with the back end in the right half,
       SRAM data on bank 1 and SRAM address and control on bank 0.
     - Pin check against the device database, and runs 1 and 2 of the full
       place and route with the region script.
   * - B2
     - The ring depth assumed a fully busy bus, so at 70% efficiency and
       with the max-hold pass the wait after a recovery overruns a
       5,120-sample ring.
     - medium
     - As N4, derived at 70% and with the max-hold pass.
     - As N4.
   * - B3
     - Gray pointer bits routed with very different delays each pass a
       destination-period bound, yet the core sees a code that was never
       written.
     - medium
     - Each crossing is bounded by the shorter of the two periods and the
       skew between gray-coded bits by one source period.
     - Crossing check over the routed result of run 1, and its test on a
       report with a skewed gray bus.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A spur 40 dB above the floor two dozen bins from a 10 dB spur raises
       the weaker one's floor estimate by about 25 dB, so it is never
       declared.
     - high
     - The floor is estimated twice, and the second pass leaves out the main
       lobes of the bins that cleared the first estimate.
     - Model discrimination test with a strong and a weak spur, the
       campaign's case with two unequal spurs, and the same case in the
       discrimination unit testbench.
   * - R2
     - With five CIC stages, static phase mixed to 2.825 MHz at D = 64
       aliases to 0.3 MHz, inside the searched band, with only 98 dB of
       rejection, and is declared as a spur.
     - high
     - The CIC has seven stages and 94-bit integrators, which give 137 dB
       in this case.
     - Model test of the static-phase alias with five and seven stages.
   * - R3
     - A host that restarts while the engine runs numbers its requests from
       one again, and every request is dropped as old until a board reset.
     - high
     - An OPEN request with a host nonce starts a new session at any
       sequence number, and requests of other sessions are dropped.
     - Murphi host protocol model with a host restart, and the Ethernet
       unit testbench case of a restarted host.
   * - R4
     - A gain set too high clips I and Q, and the harmonics of the clipping
       are declared as spurs with nothing in the header to show it.
     - medium
     - Saturated frames are counted into the average header, an overloaded
       average is not searched, and the candidate is reported overloaded.
     - Averaging unit testbench (overloaded average) and model
       discrimination test (an overloaded average clears the peak table).
   * - R5
     - The plan does not say what happens when the 512-entry spur list is
       full, so records could be lost without notice.
     - medium
     - A channel retunes only when the list has room for every record it
       can still add, and shows the wait in its status.
     - Scheduler unit testbench case with a full spur list, where the
       channel waits and no record is lost.
   * - R6
     - A spur declared from an average that a later clock loss voids stays
       in the spur list.
     - medium
     - Records wait in the peak table until the pass over the average ends
       and move to the list only if the average completed in the current
       epoch.
     - Model discrimination test with a voided average, and the
       discrimination unit testbench cases of a voided average and of an
       epoch change during a pass.

Max-hold change
---------------

The max-hold change was reviewed in the same way before its RTL, against the
requirements, the change's plan and the first release's documents. The bus
schedule, pass time, arbiter wait, ring depth, float compare, first and last
frames, voided, abandoned and overloaded averages, a lost clock in mid-pass,
host holds and reads under full load, the discrimination tap and the block
RAM and timing budgets were worked through and found sound. The cases below
are the faults that were shown.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The host holds channel 0 and sends READ_SPECTRUM at 0x108000. The
       top-level decoder routes only 0x100000 to 0x107FFF to the averaging
       unit, so the read ends with a bus error. Widening the unit's own
       decode alone returns the average, because the unit forces trace bit
       12 of the SRAM address to zero.
     - low
     - The decoder routes 0x100000 to 0x10FFFF to the averaging unit, and
       the unit takes trace bit 12 from address bit 15.
     - Top-level case that reads both windows of a held buffer over the
       network under full load, each compared with the model's trace (the
       max-hold group, 221 of 221 in CI on 1c4080b), and the averaging unit
       testbench's reads of both windows.
   * - M2
     - The sustained-rate run added every measured pass once more to stand
       for the max-hold pass. With the real max-hold pass it would double
       191 us passes again, and at 260 us it would report 2,508 samples
       against 2,047 and fail a sound ring.
     - low
     - The run checks its measured worst frame wait directly against the
       2,047 spare samples. The 1,866 us of the specification stays the
       design figure.
     - The sustained-rate run of the release of 1c4080b: worst wait
       1,235 us, 965 of 2,047 spare samples, margin 2.12.
   * - M3
     - The requirements' load of under 40% of the SRAM at 70% efficiency is
       the load of the average alone. With four accesses per bin the load is
       79% at 70% and 58% of ``clk_core`` on the measured schedule.
     - note
     - No change. The specification records the arithmetic beside the
       requirements' figure (section Rates and buffer depths).
     - The sustained-rate run of the release of 1c4080b: 17,184 cycles per
       pass, 58.3% of ``clk_core``, 0.512 accesses per cycle.

Third release
-------------

The third release adds a register stage on the bus, fixes two races that a
host can see, finds the PHY's MDIO address at run time and pipelines the
frame ring's start decision. The cases below are the faults found in its
plan, against the requirements and the second release's documents, before
the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - With a register stage each way, the decoder raises ``ready`` for bin
       k of a READ_SPECTRUM in cycle g and is idle at g + 1, but the
       engine's request falls only at g + 2 and reaches the decoder at
       g + 3. The decoder decodes the finished request again and the
       averaging unit starts a second read. A write runs twice (RETUNE
       raises the tuning number by two).
     - high
     - The bus is four-phase. The decoder leaves its done state only when
       it sees ``read`` and ``write`` low through the stage (specification,
       section Register bus).
     - Register bus unit testbench: the multi-word cases to every slave
       and the late ``ready`` cases from one cycle before to three after
       the fall, each followed by accesses to the same slave and another.
       Top-level bus group: multi-word READ, WRITE and READ_SPECTRUM to
       every slave through the stage, compared with the model, and the
       first access after each reset. Murphi model of the register bus
       (a decoder that leaves done on the rising half fails)
   * - P2
     - The engine times out at cycle 1,024 and the slave's late ``ready``
       arrives in the cycle in which the decoder sees the request fall. A
       decoder that remembers the slave would wait for a pulse that has
       already come, and the averaging unit or scheduler, reset only by
       the board reset, would refuse every access. A failed sample bridge
       would also refuse the RESYNC write that resets it, since both share
       one slave.
     - low
     - A ``ready`` in the cycle of the fall is absorbed. The sample bridge
       and the receiver's core registers are separate slaves, and a sample
       reset clears the bridge's mark.
     - Register bus unit testbench: the late ``ready`` sweep, the
       remembered scheduler refused at once, RESYNC while the sample bridge
       is remembered, a core reset with the scheduler remembered. Top-level
       bus group: late ``ready`` one cycle before and in the cycle of the
       fall, long after the timeout, and RESYNC while the bridge is
       remembered. Murphi model of the register bus (a decoder that does
       not absorb the pulse of the fall, or forgets the slave, fails)
   * - P3
     - The ring meets 183.7 and 192.8 MHz out of context, yet seed 2 misses
       100 MHz in context on 9.15 ns of routing. A 133 MHz out-of-context
       bar shows nothing about the fix.
     - low
     - The ring is judged in context: its worst path on each of the four
       seeds and the longest route from a decision register to its enables.
     - Full run 11 (``runs/full``): the ring's worst endpoint and the
       longest route from a decision register to an enable on each of the
       four seeds, from ``flow/ring_paths.py``
   * - P4
     - A PHY status register with the 5-bit address, a no-PHY flag and the
       32-bit identifier needs 38 bits. A bring-up MDIO read that waits for
       its frame takes 2,560 cycles, and up to 2,560 more behind a
       link-status poll, past the 1,024-cycle bus timeout.
     - low
     - Address, scan state and flag are in PHY_STATUS and the identifier in
       PHY_ID. The bring-up access is posted, with a busy bit to poll.
     - MDIO unit testbench: a PHY at addresses 7, 31 and 3, no PHY with
       MDIO high and low, a bring-up read and write polled to their end,
       an access queued during the link poll. Top-level bus group: PHY
       discovery, a posted MDIO read during the link poll, a board reset
       with no PHY

Fourth release
--------------

The fourth release makes the stop an event decided at one edge, finishes the
checks that the third release left undone and takes load off the region
overlap where the router spent its tail. The cases below were found in its
plan, against the requirements and the third release's documents, before the
RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The stop is taken as a level. With N = 1 and K = 1, channel 2 holds
       candidate 17 at tuning 5 and its judgement is due about 15,500
       cycles into the pass. The host writes STOP at 5,000 and RUN at
       7,000. If the level has cleared when the judgement is due, it is
       released, its records reach the spur list, and the scheduler either
       marks the candidate that channel 2 now holds as visited or keeps
       records for a candidate shown unvisited. A retune waiting in the
       mailbox at the stop fails the same way.
     - high
     - The stop is an event, decided by the scheduler and the
       discrimination unit at the same edge (specification, section
       Scheduler). At that edge every channel's candidate is finished or
       dropped, so a channel holds no candidate until it takes one with a
       new tuning number, and a judgement counts only for the tuning
       issued for the candidate its channel holds at the release.
     - Scheduler unit testbench: a stop edge in every cycle from 8 before to
       8 after the release of a last judgement with K = 1 and K = 3
       (stop-sweep), STOP then RUN at 14 points of a pass with K = 1 and
       K = 3 (stop-then-run), and a retune waiting in the mailbox at the
       stop (stop-retune-waiting), each checking word 2, PROGRESS and the
       spur list. Top-level search group: stop edges one cycle before, at
       and after a last judgement's release, RUN inside an old average's
       tap stream, and STOP then RUN with K = 3 after the FFT has read an
       average's second frame, compared with the model. Planted-bug rows 12
       and 13
   * - Q2
     - The averaging unit's copy of the header read address is loaded from
       the bus stage's output. The decoder selects the unit in the cycle
       that output shows a new request, while the copy still holds the
       previous address, so each word of a multi-word header read returns
       the word before it, and the first word after a core reset returns
       the copy's reset value.
     - medium
     - The stage's address register is duplicated instead. Both copies are
       loaded from the command engine at the same edge, and the copy for
       the headers is placed in the averaging unit. The copy has no reset,
       so synthesis cannot merge it with the stage's register.
     - Top-level bus group: words 1 to 6 of a held header, all different,
       read in one READ and one by one, compared with the model. Reset
       group: a header read in the first ``clk_core`` cycle after a core
       reset. Synthesis of commit fde3ab7: the stage's address bits drive
       at most 34 sinks

Fifth release
-------------

The fifth release runs the back end from the synthesized netlist and from
unknown power-up state, tells the discrimination unit's averages apart by
construction, replaces the search scoreboard's retune excuse, and adds the
SRAM test and the bring-up client. The cases below were found in its plan,
against the requirements, before the RTL was written. They are numbered S1
to S5 in this document.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The host holds channel 2, stops the search and starts the full SRAM
       test, then reads its spectrum. The read waits on the SRAM port, which
       the march leaves no slot, and the engine times out after 1,024
       cycles. The decoder then remembers the averaging unit as a failed
       slave until the read's ``ready`` comes after the march, so every
       access to it, the test's state among them, ends with a bus error
       and a poll never reads "running".
     - medium
     - A start ends every hold. While the test runs, every access to the
       averaging unit ends at once with a bus error, and the test's
       registers sit in a slave of their own that never waits on the SRAM
       (specification, section SRAM test).
     - Top-level sram-full group: READ_SPECTRUM at 0x102000, a header read,
       a HOLD, a RUN and a second start in mid-march, each ending with a
       bus error within 6 cycles, and polls reading running in step 3. The
       sram group: a start that ends a hold
   * - S2
     - After a lost-clock recovery at D = 64 all eight channels finish
       together and eight tapped passes run back to back, one every 17,152
       cycles. A sweep with its record output that lasted longer than one
       pass would abandon averages 1 to 6 in turn, and only 7 and 8 would
       be judged, without a trace.
     - medium
     - The specification derives the longest sweep with its records (3,955
       cycles after the last tap word with the record port ready, 3,957
       since the window registers of case T4) against one tapped pass. A sweep whose bins a later average overwrote is
       abandoned and counted in ABANDONED, and every top-level run fails on
       a count its case did not declare.
     - Discrimination unit testbench: held-port-short, held-port-overwritten
       and held-port-cut-pass. Top-level burst group: the eight passes after
       a lost clock at D = 64, every average judged, ABANDONED read as zero
       over the host. The netlist run of the back end reads ABANDONED as
       zero
   * - S3
     - Address lines A3 and A7 are bridged and read low when they differ.
       Written upward from 0, address 0 ends with the word of 128, and the
       first failure and the data mask are the same as for A7 stuck at 0 or
       at 1, so A3 is never named.
     - low
     - The address step keeps a mask of the 21 locations that read back
       wrong, so the bridge shows as bits 0 and 4 where a stuck A7 shows as
       bit 0 alone.
     - Top-level sram group: A3 and A7 bridged (ADDRESS_MASK 0x11) and A7
       stuck at 0 and at 1 (0x01), each with the word read naming A7.
       Planted-bug rows 16 and 17
   * - S4
     - A state "stopped by a reset" could come only from a sample or
       Ethernet reset, so a front-end range change 20 ms into the march
       would end a good board's test, and a held sample reset that blocked
       the start would keep a board without its front end from testing its
       SRAM.
     - low
     - Only a core reset ends a test, and the state reads idle after it. A
       sample reset, a RESYNC, a lost front-end clock or an absent front
       end neither ends nor blocks it.
     - Top-level sram group: RESYNC and a front-end clock stop in mid-test,
       a whole test with no front-end clock, each passing on a clean
       memory, and two core resets in mid-test with accesses in the first
       cycle after them
   * - S5
     - A one-bit register with no reset that does harm only when it starts
       at 1 is missed by two random start seeds with probability 1/4.
     - low
     - The random-start runs use all zeros, all ones and two random seeds,
       in the RTL and netlist runs alike.
     - tb/top/powerup.sh (short run at zeros, ones and random seeds 1 and
       2, with a planted register whose reset is removed) and the netlist
       run of the back end from the GSR state, zeros, ones and random seeds
       1 and 2

Sixth release
-------------

The sixth release buys back timing headroom on the back end's feedback paths
and closes the last gaps between the tests and the specification's rules.
The pins, the clocks, the SRAM layout and the register map stay as they
were. The cases below were found in its plan, against the requirements,
before the RTL was written. They are numbered T1 to T5 in this document. The
closure of the whole image on four seeds was tried in full runs 15 and 16 and
in the release attempts of 38c7b39 and e1bab26 (``runs/full``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Channel 3 runs at D = 64 and N = 1. Its frame completes at t0 and its
       pass runs from about t0 + 45.5 us for 191 us. The front end stops at
       t0 + 100 us, and the loss is detected by t0 + 101.5 us, in mid-pass.
       Every sample of the average came before the stop, yet the image voids
       every average whose pass is running, so a scoreboard that drops only
       the averages whose samples the loss touched fails a correct image. At
       full load a pass runs 58% of the time.
     - medium
     - The specification states what a loss drops from the state of each
       ring, the FFT reader and the averaging unit at the detection edge
       (section Lost clock and recovery). An average in its final pass is
       voided and one whose pass ended before that edge is kept. The
       frame-following scoreboard predicts the dropped frames and averages
       from this rule in every top-level group, and the 1.5 ms time excuse
       is gone.
     - Top-level loss group (``tb/top/run.sh loss``, the ``top-loss``
       check): a loss by RESYNC before the first frames, during the second
       and the third read of the first frames, in the first pass at N = 16,
       just after the first pass at N = 1, and by RESYNC one edge after and
       at the edge on which the first pass ends. The group fails unless
       the losses reached a ring wait, an FFT read and a pass at N = 1 and
       N = 16. Planted-bug row 23 (the averaging unit's drain one edge
       longer) fails it, and ``TOP_PLANT=time_excuse`` shows that the fifth
       release's judgement passed that fault
   * - T2
     - The FFT reader's start is computed a cycle ahead. At edge E a loss is
       detected, and channel 3's read pointer and frame count are reset and
       its crossing disabled, but a start loaded at E from older values
       begins reading the ring at E + 1. A frame of the old epoch then
       reaches the averaging unit after the void and opens a new average. A
       retune at E lets a frame of the old tuning through in the same way.
       About one start in 29,500 meets such an edge, so random runs miss it.
     - medium
     - Every decision moved a cycle earlier is cancelled in its cycle of use
       by the events at the edges in between. The FFT arbiter's start is
       cancelled by a tuning change of its channel, a fall of the channel's
       ``ring_ready`` or ``abort``, and a core reset clears it
       (specification, section FFT). The discrimination unit's release is
       cancelled by a candidate start, a stop, a change of the fault epoch
       or a core reset. Its take forms only the record slot test a cycle
       early, which no event in between can change, and reads the rest in
       its own cycle (section Discrimination). An SRAM test start cancels
       neither, because frames keep flowing through the FFT during a test
       and the discrimination unit sees the start only as void events.
     - Top-level cancel group (``tb/top/run.sh cancel``, the ``top-cancel``
       check): a loss and a retune at the reader start, a loss and a retune
       at the take, and a loss and a stop at the release, each from -3 to +3.
       Discrimination unit case ``take-cancel``. Planted-bug rows 21 and 22
       fail the group, row 20 is equivalent, and row 19 (the abort and
       crossing-disable terms joined by an AND) is caught by the FFT unit
       testbench's cancel sweep. Rows 24 and 25 act on the release cancel
       and fail the group. A crossing disable
       without a loss, an SRAM test start and a core reset are not swept
   * - T3
     - 110 MHz needs 0.909 ns of slack on ``clk_sample`` and 99 MHz needs
       1.010 ns on ``clk_core``. The worst ``clk_sample`` seed of the fifth
       release (seed 2, 106.56 MHz, 0.616 ns) is not the seed whose path the
       plan names, and the plan lists only the endpoints within 1 ns on
       seed 2, so a first attempt would aim partly at the wrong paths.
     - medium
     - Every endpoint below 1.01 ns on ``clk_core`` and below 0.91 ns on
       ``clk_sample`` on all four seeds of the fifth release's release run
       was listed with its unit, logic levels, routing share and cause
       before any RTL change. The fixes were chosen from the five causes of
       that list. The full-run summary reports the headroom goal of 99 MHz
       on ``clk_core`` and 110 MHz on ``clk_sample`` on every seed, without
       letting it decide the run.
     - The endpoint list ``runs/full/headroom.rst``, made with
       ``flow/endpoints.py`` from the routed netlists and reports of the
       release run of 6b7f4f5. The summary cases ``headroom_met`` and
       ``headroom_missed`` of the ``summary-check`` check. Full runs 15 and
       16 and the release attempts of 38c7b39 (the goal met on every seed)
       and e1bab26 (missed on seed 4's ``clk_sample``)
   * - T4
     - The regions overlap in columns 56 to 93, the DSP rows run the full
       width of the die, and the placer already moves the window multiplier
       54 columns. With its registers inside the MULT18X18D, the multiplier
       could share a block with a channel multiplier, and nextpnr would time
       one of them against the other's clock, hiding up to 1.11 ns. The
       crossing check measures only listed crossings, so it would pass.
     - low
     - The window's multipliers have an input and an output register in the
       fabric and none inside the MULT18X18D. Only the channel multipliers,
       all on ``clk_sample``, use the DSP registers. The two stages lengthen
       the window pipeline to 15 stages, so an average is released at most
       245 cycles after its last tap word and its last record is taken at
       most 3,957 cycles after it (specification, section Discrimination).
     - Out-of-context record of the discrimination unit, section Window
       multiplier registers and the take: a script on the synthesized unit,
       which is not kept in the repository, found all eight MULT18X18D
       without a register parameter and fed and read only by fabric
       flip-flops. ``flow/check_dsp_registers.py`` now enforces the rule on
       CI's packed netlist and on every routed seed (``dsp-register-check``
       with its bad netlists), and found 110 MULT18X18D, 64 with registers,
       0 faults on every seed of runs 15 and 16 and both release attempts
   * - T5
     - The eye search reverses and steps in one decision. With only the
       direction registered, the DELAYF takes the first step after a
       reversal the old way. The counted and the real tap then differ by two
       after every reversal, so the trained centre is wrong.
     - low
     - A step and its direction are decided together in one ``clk_sample``
       cycle. DIRECTION takes the decided value at that edge, and MOVE rises
       at the next edge for one cycle. A step that would turn the line round
       while MOVE is still high waits for the next slot (specification,
       section Receiver).
     - Delay tap testbench ``tb_rx_taps``, the last part of
       ``tb/unit/rx/run.sh``: two trainings with at least two reversals of
       every lane, each lane's count compared with a DELAYF model and the
       cell model at every rest. A receiver whose DIRECTION follows MOVE by
       one pulse fails it. The smoke test's tap check compares each LANE
       register with its DELAYF model (``tb/netlist/smoke.sh --until-taps
       --edge 15`` on commit b25b993). With the centred clock the check has
       so far run only on the RTL of that faulty receiver, and a release
       runs the smoke test at both clock positions
