Verification
============

The engine is checked against the bit-exact C++ model at the top level. The
top-level testbench runs ``ssa_top`` in Verilator with the ECP5 cell models
of ``sim/ecp5`` and drives every pin from models of the boards around the
FPGA: a front end that sends the phase words bit by bit on the LVDS lanes,
the 25 MHz oscillator and the board reset, a pin-level ZBT SRAM, and a PHY
with a host behind it that speaks the UDP protocol of the interface
description. The model runs in the same process on the same words, and every
average that the RTL completes is compared with the model's average word for
word, both its sums and its max-hold trace. Each unit also has a testbench of its own. This page describes the frame
ring's unit testbench and the top-level testbench, and gives the figures
measured with them.

Running the tests
-----------------

You can run every script from anywhere in the checkout. Build products go to
``build/tb``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Wall time
   * - ``tb/unit/ring/run.sh``
     - frame ring unit testbench
     - 21 s
   * - ``tb/top/run.sh``
     - top-level testbench, short run (the one in CI)
     - 5 to 9 min with the load of the machine, of which 50 s build
   * - ``tb/top/sustained.sh`` (``make sustained``)
     - the sustained-rate run, built into ``build/tb/top/sustained``. It
       calls ``tb/top/run.sh long``, whose ``LONG_MS`` limits the simulated
       time (360 ms by default).
     - 36 to 46 min with the load of the machine, and 70 to 140 s build
   * - ``tb/top/run.sh stops``
     - four clock stops at chosen moments after the start of the short run,
       and a search stop on channel 7 with a retune waiting in its mailbox
     - 7 to 9 min with the load of the machine, of which 80 to 90 s build
   * - ``tb/top/run.sh traces``
     - the max-hold cases with all eight channels running
     - 9 to 11 min with the load of the machine, of which 2 to 3 min build
   * - ``tb/top/run.sh bus``
     - the register bus cases: multi-word requests through the bus stage,
       a held header read word by word, late slaves, PHY discovery and a
       lost receive clock
     - about 2.5 min, of which the build is most
   * - ``tb/top/run.sh search``
     - the search cases: training retries, a full spur list, clears while
       records arrive and a stop with candidates in progress
     - about 6.5 min with the build
   * - ``tb/top/run.sh loss``
     - seven losses aimed at the frames of four channels (the ``top-loss``
       check)
     - about 4 min run with the load of the machine, and 1 to 2 min build
   * - ``tb/top/run.sh sram``
     - the SRAM test's quick cases: board faults, refusals, accesses during
       a test, frames dropped, resets (the ``top-sram`` check)
     - about 2 min run and 1 to 2 min build
   * - ``tb/top/run.sh cancel``
     - a loss and a retune swept over the cycles around an FFT reader start
       and a discrimination take, each offset in a forked copy (the
       ``top-cancel`` check)
     - about 1 min run and 75 to 85 s build with two jobs
   * - ``tb/top/run.sh sram-full``
     - two full SRAM tests with host requests during the march, outside CI
     - about 8 min run and 1 to 2 min build
   * - ``tb/top/coverage.sh``
     - one binary built with line coverage, run on the short, reset, stop,
       max-hold, bus and search groups, the data merged and the figures per
       unit
     - about an hour on three cores
   * - ``tb/unit/<unit>/run.sh``
     - the unit testbenches (``scripts/run_unit_tests.sh`` runs them all,
       the scheduler included, as the ``units`` check)
     - 1 to 3 min each
   * - ``tb/unit/bus/planted.sh [name ...]``
     - the register bus testbench on 37 planted faults, every one of which
       must fail its named case (the ``bus-planted`` check)
     - 412 s and 460 s on commit c0d6e42, on two cores of a loaded machine
   * - ``tb/top/plants.sh [name ...]``
     - the short run on 33 planted faults, one at a time, every one of which
       must fail (``PLANT_LENGTH=long`` runs the two faults that only the
       long run shows)
     - about an hour on 4 cores for all

The runs use one core each, and the builds four. Each script prints its
progress as it runs and ends with a line ``N passed, N failed``. It exits
with a non-zero status when a check fails, when the build fails or when no
result line was printed. ``BUILD_JOBS`` sets the number of compile jobs
(4 by default). ``TOP_THREADS`` builds the top-level testbench with
Verilator threads, but with two threads the short run took 677 s of wall
time, longer than on one, because the design's time slots are small.

Frame ring unit testbench
-------------------------

``tb/unit/ring`` drives ``ssa_frame_ring`` from C++ with ``clk_sample`` at
100 MHz and ``clk_core`` at 90 MHz, whose period wanders by up to 200 ppm
with a little jitter. A writer offers output samples with random data,
saturation and error flags and sample indices. A reader takes complete frames
in ``clk_core`` the way the FFT arbiter does, with idle cycles and addresses
in random order, and checks every word two cycles after its address. The
expected frames are built from the log of offered samples by the rules of the
specification (section Frames and the frame ring), and each frame read is
compared with them sample by sample, tag included.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - 50% overlap
     - eight frames at hop 2,048, data read with gaps and shuffled addresses
       (read latency 2), tags, counts, a stable tag while a frame is read
   * - No overlap
     - hop 4,096, a frame with 4,096 saturated and 4,096 errored samples
   * - Tuning change in mid-frame
     - complete frames of the old tuning are delivered, the frames in
       progress are dropped, and the new tuning starts a frame at its first
       sample with its own overlap
   * - Release with nothing ready
     - no frame is skipped
   * - Overrun with the reader stalled, 50% and no overlap
     - one ``overrun`` pulse on the 6,144th sample (one position is kept
       empty), the frames in progress dropped, a new sequence from the first
       sample after the release
   * - Overrun with a reader that is too slow
     - every frame read is whole, and every break in the hop follows an
       overrun pulse
   * - Sample and core-half reset in mid-traffic
     - with a read in progress, with ``clk_sample`` stopped during the reset,
       with the core half released first, and with the sample side asserted
       30 cycles before the core half: no frame from before the reset and no
       sample offered during it appears, ``ring_ready`` is low while either
       side is in reset, and a read in the first cycle that ``ring_ready`` is
       high again returns the right data

The writer offers one sample every 3 to 6 ``clk_sample`` cycles in the normal
cases, much faster than any decimation, so that a run takes seconds. The
testbench passes 41 checks.

Top-level testbench
-------------------

Models at the pins
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Model
     - Behaviour
   * - Front end
     - Words from the model's ``WordStream`` (phase-stream generator with a
       fixed seed, colored phase noise and four spurs), with tag and CRC-4.
       Lane n sends byte 3 - n most significant bit first at 400 Mb/s, the
       frame lane sends ``11110000``, and each edge of the 200 MHz clock sits
       in the middle of a bit. The lanes are skewed by +180, -240, +310 and
       -90 ps and the frame lane by +60 ps. The bit rate runs 35 ppm fast
       against ``clk_osc25`` with a 20 ppm wander over 3.1 ms. A word can be
       corrupted (one phase bit inverted), and the clock can be stopped at a
       word boundary and restarted.
   * - Oscillator and reset
     - 25 MHz, ``board_reset_n`` low for the first 2 us
   * - SRAM
     - ``tb/unit/avg/sram_model.cpp`` at the pins, half a ``clk_core``
       cycle at a time. It checks setup, hold, write-data windows and bus
       contention with the figures of the SRAM budget.
   * - PHY and host
     - RGMII receive at 125 MHz less 25 ppm with the clock centred in the
       data, the engine's RGMII transmit decoded at ``rgmii_txc``, and the
       host side of ``tb/common/host_model.cpp``. The PHY passes frames only
       after ``phy_reset_n`` is released, 10 ms after the board reset. MDIO
       is pulled up and answers nothing.

Comparison with the model
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/top/probes.vlt`` makes a few internal signals of ``ssa_top`` visible to
the testbench. The comparison is built on them.

* After each release of the sample reset, the receiver's first 16
  consecutive good samples are matched with the words just sent, which
  places ``sample_index`` against the front end's word slots. From then on
  ``ssa::model::Receiver``, fed with the same words from index 0, must give
  the phase, error flag, lock state and index of every sample that the RTL
  presents after it first locks. The model receiver has no train-again
  input, so after a write to the receiver's ``CONTROL`` the comparison
  stops at the first unlocked sample and starts again after the sample
  reset that follows (two samples for each write in the reset group).
* A retune is seen when a channel's ``retune_valid`` is high. Its settings
  and tuning number come from the probe, and the channel's first input
  sample is the first locked sample presented in that cycle or later. The
  model channel, framer and averager of that channel start there and take
  the model receiver's samples.
* Every sum on the averaging unit's discrimination tap (``tap_*``) is
  collected. At ``average_done`` the 4,096 sums and the tag (channel,
  tuning, epoch, first sample index, saturated frames, errors) must equal the
  model average with the same channel, tuning and first index, and the epoch
  must be the current one.
* Every write that the SRAM model takes is followed to its pass. After the
  last write of a final pass has landed, both traces of that buffer are read
  from the SRAM model and must equal the model's sums and max-hold trace,
  and the final pass must have written all 8,192 words of its buffer and
  none elsewhere. An average whose ``average_done`` comes before the SRAM
  takes its last write fails.
* Held spectra are read through the host (hold, header, 16 READ_SPECTRUM
  requests of 256 bins, release) and compared with the model average named
  by ``HELD_TAG`` and ``HELD_INDEX``, header fields included.
* While the scheduler runs a search, the first K complete averages of each
  candidate's tuning also go through ``ssa::model::Discriminator``, in the
  order in which the RTL completed them. The spur list read through the host
  must hold the model's records in the same order, word for word, with the
  candidate index of each.
* At every lost clock and core reset the frame flow applies the rule of the
  specification (section Lost clock and recovery) to the state it follows
  at the detection edge: the frames in a channel, a ring, the FFT or at the
  averaging unit's decision are dropped, open averages and an average in
  its final pass are voided, and an average whose final pass ended before
  the edge is kept. The pass end is taken from the SRAM pins (the landing of
  the max-hold word of bin 4,095), the detection edge from the ``fault`` and
  ``rst_core`` probes, and the frames from the probes that the frame flow
  already reads (``complete_count``, ``ring_read_enable``, ``ring_release``,
  ``bin_valid``, ``bin_ready``, ``mailbox_send`` and ``mailbox_ready``). A
  dropped average that completes fails the run, and so does a ring read or a
  bin taken after the detection edge before the sample reset ends.
* At the end, every average that the model completed more than 1.5 ms before
  the end of the run must have reached the tap, except those that a retune,
  a lost clock or a core reset dropped by rule. No time excuse is left.

Short run
~~~~~~~~~

The short run takes 67 ms of simulated time.

.. list-table::
   :header-rows: 1

   * - Phase
     - What is checked
   * - Start
     - PLL lock, receiver lock after training, the LEDs, ARP and echo
       replies, OPEN, the global registers, the receiver's STATUS through the
       sample-domain bridge, a bus error for an unmapped address, a raw
       capture of 1,024 words found among the words sent
   * - Retunes
     - channel 0 at D = 64, gain 10, N = 2 and channel 1 at D = 128, gain 11,
       N = 1, both at 50% overlap, where a strong spur saturates some of
       channel 1's samples. Settings are read back, and STATE, CURRENT_OFFSET,
       CURRENT_MODE and CANDIDATE are checked. Channel 3 (D = 64, N = 1) is
       retuned with a RETUNE sent twice, which is answered from the cache and
       executed once, and a late copy of an older request follows, which is
       dropped without a reply.
   * - Averages and a held spectrum
     - every average compared. Channel 0's first average is held and read
       through the host while an averaging pass runs, so that the host's
       reads wait for free SRAM slots. A spectrum read with nothing held and
       a hold with no complete average end with a bus error.
   * - Word error
     - one bad word in output sample 9,000 of channel 0, which lies in frames
       3 and 4. The average of frames 2 and 3 is voided, the next one (frames
       5 and 6) matches the model, exactly one sample is flagged, and
       ``COUNTS`` agrees with the events of the averaging unit.
   * - Clock stop
     - the front-end clock stops for 30 us, 20 us into a frame that the FFT
       reads, while channel 0 has an average in progress. A sample-domain
       read reaches the bus 0.3 us after the stop and ends with status 1. The
       loss is detected within 10 us, the epoch rises by one, the fault LED
       lights, a read during the reset ends with status 1, and the average in
       progress is voided. The averages that complete after the detection are
       exactly those that the loss rule keeps. A register read is placed on
       the internal bus so that the bridge takes it in the first cycle that
       ``rst_core_half`` is low, and it completes without error. The channels restart with tuning 2 without
       host action, and their next averages match the model.
   * - RESYNC
     - a host write to RESYNC resets the sample domain as for a lock loss,
       with the same first-cycle access, a new epoch and tuning 3, and the
       next average of channel 0 matches
   * - Status
     - STATUS, EPOCH, OVERRUNS and the receiver's FAULTS (one clock loss and
       one lock loss or resync), and channel 1's latest average of tuning 2
       read through the host
   * - Search
     - SPUR_COUNT is zero, because channels tuned by hand add no records.
       Three candidates at D = 64 are committed through the staging
       registers with K = 2 and N = 1, and the search runs until all three
       are visited. STATUS and ``led[2]`` show the search running, the spur
       list equals the model's records, and the candidate flags show visited
       and spur found as the model.
   * - End
     - the receiver and SRAM checks and the missing averages over the whole
       run

The first-cycle access is forced onto the internal register bus
(``bus_request``), because a request from the network cannot be timed to
one ``clk_core`` cycle. The testbench places it when the sequencer's
synchronized reset-done flag is seen, so that the decoder selects the
bridge in the cycle in which ``rst_core_half`` is first low, and it checks
that the bridge took the access at the next edge.

Sustained-rate run
~~~~~~~~~~~~~~~~~~

The long run shows the sustained rate at the worst load. It commits 16
candidates at D = 64 with 50% overlap, N = 16 and K = 3 and lets the
scheduler run them on all eight channels, so that every channel finishes two
candidates and retunes between them. Thirteen of the candidates hold one of
the four tones of the phase stream in their searched bins, 9.5 to 81 dB above
the floor, so spurs are declared. Every average is compared with the model,
and once the search has ended the spur list is read through the host and
compared with the model's records word for word, together with the flags of
every candidate.

The front-end clock stops for 20 us while the FFT reads a frame, once every
channel has completed and judged its first average and its second average
has taken a frame. All eight channels then restart their candidates in the
same ``clk_sample`` cycle, so their first frames are ready at once.

A monitor follows every frame from the cycle in which its ring counts it
complete to the cycle in which the FFT arbiter releases it, and times every
pass of the averaging unit. The run fails unless:

* the frames read by the FFT while all eight channels run, in a window
  after the restart and another on the second candidates, differ from the
  3,051.8 frames/s of the input by less than 8.5 frames over the window,
  and from what the rings completed in the same window by at most 8,
* every frame that a ring completed was read, except frames of an old
  tuning released unread within 3 ms of a retune and the frames lost with
  the rings at the clock stop,
* the samples that arrive during the longest measured wait stay below the
  ring's 2,047 spare samples (the passes already carry the max-hold trace,
  so none is doubled),
* no frame is lost outside the clock stop, and both traces of every average
  equal the model,
* no ring overruns and OVERRUNS reads zero,
* every channel finished at least two candidates and every candidate was
  finished once.

The search ends by itself after about 326 ms of simulated time, so
``LONG_MS`` is only a limit. ``tb/top/sustained.sh`` gives the run 4,800 s of
wall time and fails when a check fails, when the run is cut short or when a
result line is missing. It also prints the measured pass time per frame and
the SRAM bus load, in accesses per ``clk_core`` cycle. The figures are in the
run record, ``runs/sustained/README.rst``.

Max-hold cases
~~~~~~~~~~~~~~

``tb/top/run.sh traces`` runs all eight channels at D = 64 with 50% overlap
and N from 1 to 3 for about 61 ms of simulated time, and compares both
traces of every average with the model. Most averages have N = 1, where the
traces are equal. N = 1,024 is run in the averaging unit testbench only,
because it needs about 2.7 s of simulated time at the top level.

.. list-table::
   :header-rows: 1

   * - Case
     - What is checked
   * - Abandoned average
     - channel 0 is retuned with an average open, and the next average opens
       in that buffer, whose old maximum is larger in 47 bins. Both traces
       equal the model.
   * - Buffer reuse after a strong tone
     - a later average reuses the buffer of one with a tone 5.3 x 10^6 times
       stronger in its max-hold trace, and no stale maximum leaks
   * - Voided average
     - a bad word voids an average, and the next average in that buffer
       equals the model
   * - Hold around the last max-hold write
     - holds placed against the edge at which the SRAM takes the last
       max-hold write of a final pass, and one cycle after a completion
       (Interface description, section Where requests meet)
   * - Held traces under full load
     - both windows of channel 2's held buffer (0x100000 and 0x108000 +
       4,096 x channel + bin) read over the network with READ_SPECTRUM
       while all eight channels run, each equal to the model. This is the
       test of review item M1.
   * - Lost clock in mid-pass
     - the pass is cut halfway, the average voided, and the buffer reused
       with both traces equal to the model

VERSION must read 0x00060000 in every group.

Reset cases
~~~~~~~~~~~

``tb/top/run.sh resets`` runs each reset of the clock and reset plan on its
own while channels 0 and 1 (D = 64, N = 1, 50% overlap) deliver averages and
the host has a request in flight. Each case places an access in the first
cycle after its reset ends, checks the outcome that the interface description
gives in its section Resets, and then waits for one more average of each
channel, which the model comparison checks word for word. The cases of a
slow and a briefly stopped front-end clock and the train-again case leave out
the first-cycle access and the average, which the lock-loss case after them
checks. The PLL cases raise ``lock_loss`` in the ``EHXPLLL`` model, a
testbench hook that holds ``LOCK`` low while the outputs keep running. The PHY model can hold
``rgmii_rxc``. After each reset of the core the testbench preloads the PHY
reset counter to its last 9,000 cycles, because the full 10 ms wait is run
once at the start and takes about 80 s of wall time each time.

.. list-table::
   :header-rows: 1

   * - Case
     - In flight
     - First-cycle access
     - What is checked
   * - ``rgmii_rxc`` held for 20 us
     - a READ on the wire when the clock stops
     - its retry, with the preamble on the pins at the first ``rgmii_rxc``
       edge after the receive reset
     - receive reset within 1 us of the stop, FIFO read side in reset, the
       retry executed and answered, no core reset, no fault, session kept, no
       average voided, ETH_STATUS bit 2
   * - Front-end clock stopped for 80 us
     - a READ of 256 words on the register bus
     - the bridge access of the short run
     - detection within 10 us, epoch, fault LED, the read completes, a
       sample-domain read in the reset ends with a bus error, FAULTS, both
       channels restart with a new tuning, no core reset, session kept
   * - ``lvds_clk`` at 20 MHz (a tenth) for 12 us, from just after a
       window boundary
     - none
     - none
     - STATUS polled from the return, EPOCH and FAULTS bits 15:0 up by one,
       one fault, the sample reset released once, 10.00 to 12.93 us after the
       return, STATUS 0xF after the relock, both channels restarted once
   * - ``lvds_clk`` stopped for 1.3 us with no window boundary inside the
       stop
     - none
     - none
     - as for the slow clock
   * - A host write of 1 to the receiver's CONTROL (0x004011) while
       locked, repeated until one ``retrain`` pulse has fallen in a
       ``clk_sample`` cycle with ``tick`` high and one with ``tick`` low
     - none
     - none
     - the write answered with status 0, EPOCH up by one, FAULTS bits 31:16
       up by one and bits 15:0 unchanged, one fault, the sample reset
       released once, the receiver's STATUS locked and tracking, STATUS 0xF,
       both channels restarted once
   * - Four bad words in a row
     - a READ of 8 words on the wire, which has left the bus before the
       release
     - the bridge access
     - the fault within the next 64 words, then as for the clock stop with a
       lock loss counted in FAULTS
   * - Transmit PLL out of lock for 60 us
     - a READ of 256 words on the register bus
     - as for the core PLL, in case the core is reset
     - ``rst_eth_tx``, no core or sample reset, the read answered on retry
       from the cache without a second execution, no fault, session kept,
       no average voided
   * - Core PLL out of lock for 2 us
     - a READ of 256 words on the register bus
     - a read of ID on the register bus in the first ``clk_core`` cycle after
       ``rst_core``, the bridge access, and an OPEN with its preamble at the
       first ``rgmii_rxc`` edge after the receive reset
     - core, sample and PHY resets, the read of ID answered five edges after
       the release (one more than before the registered read mux), the OPEN
       answered with a new session, a request of the
       old session dropped, STATUS, EPOCH, FAULTS, COUNTS and channel 0's
       STATE cleared, the channels retuned by hand
   * - ``board_reset_n`` low for 2 us
     - as for the core PLL
     - as for the core PLL
     - as for the core PLL
   * - Core PLL out of lock for 2 us with channel 0's latest average held
     - none
     - a read of HELD_TAG on the register bus in the first ``clk_core``
       cycle after ``rst_core``
     - ``rst_core`` asserted once, the read answered six edges after the
       release without error and reading zero, as with nothing held, not
       the HELD_TAG read before the reset

The receiver acts on a train-again request at a slot tick, and a request
whose pulse falls in the tick cycle itself must be kept for the next tick. A
request from the network cannot be timed to one ``clk_sample`` cycle, so the
testbench reads the phase of each pulse from the receiver's ``retrain`` and
``tick`` and sends the next write one cycle later whenever a write lands in a
phase already covered. The case fails if six writes do not cover both
phases.

Over the whole run, neither Ethernet FIFO may take a byte while one of its
halves is in reset, and no retune mailbox may take a retune while its core
half is in reset, besides the checks that end every run. The run takes
45.9 ms of simulated time and 300 to 390 s of wall time without the build,
with the load of the machine, and compares 14 averages. A lost ``rgmii_rxc``
while the engine still reads a frame from the receive FIFO is not run at the
top level, so the drain before the FIFO's read side is reset is covered only
by the Ethernet unit testbench.

With the core reset taken from the core PLL's lock alone, the transmit
reset lasts 62.6 us, the reply of the read built meanwhile is not sent, and
the retry is answered from the cache. Before commit 5aba629, ``ssa_clocks``
held the core reset until both PLLs were locked, so the lock loss reset the
whole engine 0.04 us after it and the case failed. On such a failure the case
finishes as a reset of the core, with the same first-cycle accesses. The case
places no reply in the first cycle after the transmit reset, and the
transmit FIFO checks cover that port only through the rule that neither half
takes a byte in reset.

``TOP_PLANT=reset_poke_late`` places the read of ID one cycle late, and
``TOP_PLANT=reset_frame_late`` starts the host's first frame after each
receive reset one receive cycle late. Each fails its first-cycle checks.

Clock stop cases
~~~~~~~~~~~~~~~~

``tb/top/run.sh stops`` runs the start phase of the short run and then stops
the front-end clock four times, each time at a moment picked on an internal
signal by a monitor that the bench calls in every time slot
(``Bench::watch``). The comparison with the model is the same as in the short
run, so every average that completes before or after a stop is compared. Each
case also checks that the loss is detected within 10 us of the stop, that it
raises exactly one fault and the epoch by one, and that the sample domain comes
back locked within 1 ms.

.. list-table::
   :header-rows: 1

   * - Case
     - Moment of the stop
     - Outcome checked
   * - Final pass
     - One candidate at D = 64 with K = 2 and N = 1 (4.1 MHz, gain 8). The
       clock stops in the cycle in which the discrimination unit declares a
       spur of the second average (``push_valid``), while the averaging pass
       of that average is still writing.
     - The loss is seen before the pass ends, and the second average is
       voided. SPUR_COUNT is 0 after the recovery, as in the model, and the
       candidate list shows the candidate held by channel 0 and not visited.
       The candidate then runs its two averages again under the next tuning
       number. The spur list equals the model's records word for word, and
       no record carries the voided tuning or the first index of the voided
       average.
   * - FFT read
     - Channel 1 at D = 64 and N = 2 (1.2 MHz, gain 10), channel 0 running.
       The clock stops when the FFT reader is in its reading state on
       channel 1, 16 to 1,023 samples into a frame, while channel 1 has an
       average in progress.
     - The reader is still reading that frame of channel 1 when the loss is
       seen. The frame is not released, channel 1's average in progress is
       voided, and no average completes between the loss and the recovery.
       Both channels restart with their next tuning numbers, and their next
       averages equal the model.
   * - Held buffer
     - Channel 0's newest average is held and its header compared with the
       model. The clock then stops for 400 us while the held spectrum is read
       with READ_SPECTRUM.
     - Reads complete with status 0 during the stop, also after the loss is
       detected. The buffer stays held with HELD_TAG to HELD_SATURATED
       unchanged, and channel 1's latest average stays valid with none in
       progress. The 4,096 bins read across the stop and the recovery equal
       the model. After channel 0 has completed an average of the new epoch,
       the held header and all bins are read again unchanged, and a read
       after the release ends with a bus error.
   * - Retune handshake
     - Channel 0 is retuned by hand to 2.9 MHz. The clock stops in the first
       time slot after the core half of its mailbox toggles ``request``, so
       the last sample-domain edge comes less than one word slot later.
     - The sample half had not acknowledged when the clock stopped. The cut
       tuning never appears on ``retune_valid``, and the channel restarts
       once, with the next tuning number and the cut retune's offset and
       mode, which STATE, CURRENT_OFFSET, CURRENT_MODE and CANDIDATE (0x3FF)
       show as well. No average of the cut tuning completes, and the first
       one of the new tuning equals the model.

The run takes 57.2 ms of simulated time. Without the build it took 399 s on
one core of a loaded machine and passed 75 of 75 checks, with 11 averages
(45,056 bins) and 6 spur records compared. The loss was detected 0.54 to 1.02
us after each stop. The shorter times come from the window count, when a
window ended soon after the stop. The sample domain was back 132 us after a
20 us stop. In the final pass the declaration was at bin 453 while the pass
wrote bin 551, and the loss was seen with bin 591 written. The reader was at
sample 66 of the frame at the loss, three blocks of the held spectrum were
read during the stop, and the clock stopped 15 ns after the mailbox request
toggled.

Every check of these cases was seen failing on faults planted in the bench
through ``TOP_PLANT``, in six runs, and none fails without a plant. A stop of
0.4 us is still detected, by the window count, so detection itself was shown
failing only through the waits being cut short.

.. list-table::
   :header-rows: 1

   * - Plant
     - Fault
     - Failing checks
   * - ``stops_after_pass``
     - the stop 30 us after the final pass ends
     - declaration before the stop, loss before the pass end, average voided,
       SPUR_COUNT after the recovery, candidate held again, no record of the
       voided tuning
   * - ``stops_reader_idle``, ``stops_reader_late``
     - the stop while the reader is idle, or 6 samples before the end of the
       frame
     - reader on channel 1 at the loss, average in progress, average voided,
       frame not released
   * - ``stops_held_bin``, ``stops_held_index``
     - one held bin, HELD_OFFSET, HELD_TAG after the loss or the held index
       altered as read
     - held header as the model, held average found, header unchanged after
       the loss, held bins, bins unchanged after a new average
   * - ``stops_short``
     - stops of 0.4 us in the held-buffer and retune cases
     - reads during the stop, header after the loss, latest average kept
   * - ``stops_long``
     - a 12 ms stop in the held-buffer case
     - recovery within 1 ms, the average after the recovery and the restart
   * - ``stops_after_ack``
     - the retune stop 0.3 us after the request toggles
     - acknowledge outstanding at the stop, cut tuning never delivered
   * - ``stops_release``
     - the release written as 3
     - release, read after the release
   * - ``stops_no_retune``
     - no search start, no retune of channel 1 and no RETUNE in the handshake
       case
     - the waits for the candidate's retune, for channel 1's retune and for
       the mailbox request
   * - ``stops_wait``
     - every wait of the cases cut to a thousandth
     - every other wait, detection, one fault and the epoch, restart with the
       cut retune's settings, SPUR_COUNT and flags against the model
   * - ``stops_window``
     - the completion checks also count the 3 ms before the loss
     - no average completed between the loss and the recovery
   * - ``reply_status``, ``model_record``
     - the plants of the short run
     - every status check, STATE after the restart, the spur records
   * - ``stops_stop_late``
     - the search stop aimed 6 edges late, after the delivery of channel
       7's retune
     - stop edge between the accept and the delivery, and SPUR_COUNT, because
       the model then judges the first average under entry 9's tuning

A fifth case stops the search rather than the clock, on channel 7 at a
later entry with a retune waiting in the mailbox. Channels 0 to 6 take
entries 0 to 6 with K = 8 and N = 1,024 at D = 4,096, so they never finish
in the case, and channel 7, the only idle channel, then takes entries 7 to 9
with K = 1 and N = 1 at D = 64. Entry 7 runs without a stop and gives the
edges from the last tap word of its average to its release (12) and from
the release to the accept of the retune to entry 8 (7), which is delivered 3
to 4 edges after the accept. A write of the same K shows the scheduler's ready 4
cycles after the write is placed. The scheduler decodes a write at the edge
before its ready, so the stop edge is the edge after the ready. The stop is
aimed so that its stop edge falls one edge after the accept of the retune to
entry 9, while that retune waits in the mailbox.
The outcome is compared with the stop edge and tuning rule of the
specification (section Scheduler):

* entry 8's judgement, released before the stop edge, counts, and entries
  7 and 8 are visited with PROGRESS 2;
* the accepted retune is carried out, so channel 7 runs at entry 9's
  offset under a new tuning number, and STATE, CURRENT_OFFSET and
  CANDIDATE show entry 9;
* entry 9 and entries 0 to 6 are unvisited and not held;
* the first average under entry 9's tuning is released as not counted and
  lists no record, and SPUR_COUNT equals the model's (128).

The CANDIDATE check was first written for 0x3FF, the value of a channel
tuned by hand, and failed on the 9 that the register gives as the index of
the current tuning. With this case the group passes 107 of 107 checks in 75.4 ms of
simulated time and 302 to 351 s of run. The case itself takes 17.1 ms of
the simulated time. A stop before the accept, which withdraws the
request, is run only in the scheduler testbench.


Lost-clock cases
~~~~~~~~~~~~~~~~

``tb/top/run.sh loss`` runs the start phase and tunes channels 0 and 1 at
N = 1 and channels 2 and 3 at N = 16, all at D = 64 with 50% overlap. The
first loss restarts the four channels in the same ``clk_sample`` cycle, so
from then on their first frames complete together, and the FFT reads them in
turn while the others wait in their rings. Each later loss is aimed at those
first frames, and after each one the four channels restart under new
tunings. A stopped clock is detected 0.8 to 1.5 us after the stop, on an
edge that depends on the phase of the divided toggle, so the losses aimed at
a single edge are RESYNC writes forced onto the internal register bus
(``Bench::force_access``) instead. The first RESYNC measures the edges from
the write to the fault, and the landing point measures an opening pass from
its first SRAM write to its last landing. For every loss the testbench
prints where each channel's frames were at the detection edge and which
model averages the rule drops or keeps.

.. list-table::
   :header-rows: 1

   * - Loss
     - What it reaches
   * - RESYNC before the first frames
     - nothing in flight, no average voided
   * - stop 20 us into the second read
     - frames being read or in the FFT, frames waiting in their rings
   * - stop 20 us into the third read
     - a pass at N = 1 voided, although every sample came before the stop,
       FFT reads and a ring wait
   * - stop 30 us into the first pass at N = 16
     - that pass and its open average voided, FFT reads and a ring wait
   * - stop 0.2 us after the first pass at N = 1 lands
     - that average completes and equals the model, a pass at N = 16 is
       voided
   * - RESYNC with its fault one edge after the first pass at N = 1 lands
     - that average kept, completed after the fault with the old epoch, and
       equal to the model
   * - RESYNC with its fault on the edge at which the first pass at N = 1
       lands
     - that average voided

Every case checks one fault, the epoch, the restart of all four channels,
and that the averaging unit voids exactly the channels whose average the
rule voids, one event each. A stop must be detected within 10 us. The two
RESYNC cases at the end of a pass check that the pass landed on the
predicted edge and the fault on the aimed one. The group fails unless the
losses together reached a ring wait, an FFT read and a pass at N = 1 and at
N = 16. ``TOP_PLANT=time_excuse`` judges the same run as the
fifth release did: no average is dropped by rule, an average completed in
the 1.5 ms before a fault is excused, and the per-loss checks are left out.

Register bus cases
~~~~~~~~~~~~~~~~~~

``tb/top/run.sh bus`` drives the register bus through its stage from the
host. Every reply is compared with the model word for word.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - Multi-word requests to every slave through the bus stage
     - READ, WRITE and READ_SPECTRUM to the averaging unit, the scheduler,
       the sample bridge, the receiver's core registers and the decoder's own
       registers, and the first access after each reset
   * - Header words 1 to 6 of a held average
     - channel 1 on a strong tone at the largest gain shift, so that every
       frame saturates and the six words all differ. The words are read in
       one READ and then one at a time from word 6 down, and each must
       equal the model's header.
   * - Late ``ready`` one cycle before, and in the cycle of, the fall
     - the access ends in a bus error, the late pulse is absorbed, and the
       next access to the same slave and to another is served normally
   * - Late ``ready`` long after the timeout
     - the remembered slave gets a bus error at once for every access until
       its pulse comes, while other slaves are served
   * - RESYNC while the sample bridge is remembered
     - the write reaches the receiver's registers, the sample reset clears
       the bridge's mark, and a bridge access in the first cycle after it is
       served
   * - PHY discovery, PHY at a non-zero address
     - the scan finds the PHY model, PHY_STATUS and PHY_ID read back its
       address and identifier, and a posted MDIO read during the link poll
       finishes with busy cleared
   * - Board reset with no PHY answering
     - the scan ends with the no-PHY flag set and the setup skipped
   * - ``rgmii_rxc`` lost during a READ of 256 words and at the start of a
       READ frame
     - the receive side is reset and the next request is answered

Search cases
~~~~~~~~~~~~

``tb/top/run.sh search`` runs one search with the model beside it. The
start-up training runs with the frame lane held low and data lane 0
inverted for a time, so that the frame and slip searches retry, and the
trained taps, edges and slips are checked. The search then fills the spur
list. A channel whose records do not fit waits and shows it in its status,
and nothing is overwritten. SPUR_CLEAR is written once and then aimed at
records as they arrive, with SPUR_COUNT and the list compared with the model
after each. Last, SEARCH_CONTROL is written 0 while every channel holds a
candidate. Each held entry must read unvisited and not held once its channel
is idle, PROGRESS must not count it, and the stopped channels must add no
record.

Three stop cases follow, each compared with the model, which decides a stop
at the stop edge and counts a judgement only for the tuning issued for the
candidate its channel holds. With K = 1 and N = 1, a stop is aimed from the
release delay of the earlier judgements so that the stop edge falls one
cycle before, at and one cycle after the release of a last judgement of a
candidate with a spur. Each is followed by RUN inside the tap stream of an
average begun before the stop. With K = 3, STOP then RUN comes once inside
the tap stream of a first average and once after the FFT has read an
average's second frame at N = 2, before its tap stream starts (the failing
case of review row Q1). At the end of each run every entry has exactly one
result write, word 2 of every entry equals the model's, PROGRESS equals the
visited count, and the spur list equals the model's word for word.

A RUN retunes channels while frames of their old tuning are still in the
ring or the FFT, and the tuning rule drops some of them. The scoreboard
therefore follows every model frame through the back end and works out
which averages each retune drops. It takes the frame's fate from these
events, in the order in which the probes show them:

.. list-table::
   :header-rows: 1

   * - Event
     - Probe
     - What the scoreboard decides
   * - Frame written
     - ``complete_count`` of the channel's ring
     - The ring completed the oldest model frame not yet written. A frame of
       an older tuning still waiting when the model makes a frame of a newer
       one was cut from the channel by the retune. The retune must then have
       come sooner after the model made the frame than the shortest ring
       write seen at that decimation (1.75 us at D = 64), or the check fails.
   * - Retune accepted
     - ``mailbox_send``
     - The channel's tuning changed one edge before ``mailbox_send`` rose.
       When the mailbox was still busy with the previous retune, only the
       edges since that retune are known. A retune accepted while the
       mailbox is busy waits in the control block, so every decision below
       waits until the channel's mailbox has been ready since its compare.
   * - Frame read or skipped
     - ``ring_read_enable`` and ``ring_release``
     - The reader compares the tuning two edges before its first read
       enable or its release unread. A frame may be skipped only if its
       tuning was replaced by then, and read only if it was not.
   * - Frame decided
     - ``bin_valid`` and ``bin_ready``, the first of the frame's 4,096 bins
     - The averaging unit compares the tuning one edge after it takes the
       first bin. A frame of the average in progress joins it. Otherwise a
       frame whose tuning was replaced is dropped, and a current one opens
       a new average and abandons the one in progress.

A model average that loses a frame this way, or that is abandoned, is
counted as dropped by a retune and must not complete. Every other average
that the model completed more than 1.5 ms before the end of the run must
complete and match. A decision that falls inside the edges of a busy
mailbox fails as undecided. In the group, 35 averages are dropped by
retunes: 27 lose a frame skipped in the ring and 8 a late frame dropped at
the averaging unit. The group passes 288 of 288 checks, and planted-bug
row 18 makes the averaging unit keep late frames of an old tuning, which
the scoreboard reports as averages completed although dropped. Only the
offsets -1, 0 and +1 are run at the top level, on channel 0. The sweep from
8 cycles before to 8 after, STOP then RUN across a whole pass and a retune
waiting in the mailbox are run in the scheduler testbench (see below).

The held-header case of the bus group and the header read after a core
reset were added after the release of be8cc77 (commit b42bf27). The bus
group passes 158 of 158 and the reset group 135 of 135 with them.

Abandoned averages
~~~~~~~~~~~~~~~~~~

The discrimination unit abandons an average when a later average writes one
of its bins before the sweep has read it, and ABANDONED counts it
(specification, section Discrimination). The cases below cover review case
S2: with the record port ready no average is abandoned, even in the burst
after a lost-clock recovery, and with the port held an overwritten sweep is
dropped and counted.

In the discrimination testbench the record port is held not ready from an
average A on. A declares 64 spurs, so its records fill half of the record
buffer, and the sweep of the next average B pauses with bins still to read.
The lines of the last average lie one bin beside those of B, so a B that
reached the peak table would keep them from being declared. You can select
cases with ``tb/unit/disc/run.sh --only NAME[,NAME]``, and ``--list``
prints every name. Without an option every case runs, as in the ``units``
check.

.. list-table::
   :header-rows: 1

   * - Case
     - Port held over
     - Expected
   * - ``held-port-short``
     - A and B, ready again at the first word of C
     - B is still held when C's pass begins (released more than 243 cycles
       after its own pass), A, B and C are judged as the model judges them,
       ABANDONED reads 0
   * - ``held-port-overwritten``
     - A, B and C
     - C's writes reach B's paused sweep. B is judged not complete, releases
       no record and leaves the peak table, A and C are judged as the model
       judges them without B, ABANDONED reads 1
   * - ``held-port-cut-pass``
     - A, B, a pass C cut after 1,000 bins and voided, and D
     - B's sweep outlives C's pass, so D is the third average on the tap
       during the sweep. C is dropped without a judgement, B is judged not
       complete, D declares its own lines, ABANDONED reads 1

The testbench also checks in every cycle that the sweep reads only bins that
hold the judged average's words. The RTL of commit be05df9, with ABANDONED
tied to 0 so that it builds, fails the count of ``held-port-overwritten``
and all three checks of ``held-port-cut-pass``, where it judges B with D's
bins and releases 64 records from them. Every other check of the three cases
was seen to fail on an altered copy of the testbench: the expected counts
exchanged, the port made ready at C's first word in every case, the port
never held, and B expected dropped where it is judged and judged where it is
dropped.

The top-level ``burst`` group (``tb/top/run.sh burst``, the ``top-burst``
check) runs a search over eight candidates at D = 64, 50% overlap, N = 1 and
K = 2. When every channel has a counted judgement, the front-end clock stops
for 20 us. All eight channels then restart together, and their first
averages reach the tap as eight tapped passes back to back. The group checks
that:

* the eight passes follow each other with gaps under two slot periods (134
  cycles), each within 17,152 cycles,
* every average of the burst is judged and counted before the next one's
  last tap word, and released within 243 cycles of its own,
* every channel counts exactly K averages after the restart, PROGRESS reads
  8, and the spur list and candidate flags equal the model's,
* ABANDONED reads 0 over the host before the loss and after the burst.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/unit/disc/run.sh`` on the uncommitted RTL of the abandonment
     - 48 passed, 0 failed, the three cases 9 of 9
   * - ``tb/unit/disc/run.sh`` on the RTL of be05df9 with ABANDONED tied to 0
     - the three cases 5 passed, 4 failed
   * - ``tb/top/run.sh burst``
     - 85 passed, 0 failed, 139 s run and about a minute of build. The
       passes came 45 to 61 cycles apart, and each average was released
       12 cycles after its last tap word
   * - ``TOP_PLANT=burst_judged,burst_abandoned``
     - the first counted judgement after the restart lost by the monitor
       and ABANDONED expected 1: the judged, release, K and ABANDONED checks
       fail (110 passed, 7 failed)
   * - ``TOP_PLANT=burst_before``
     - the last pass before the loss taken into the burst: the back-to-back
       check fails (84 passed, 1 failed)
   * - ``TOP_PLANT=model_record``
     - every model record moved by one bin: the spur list check fails (84
       passed, 1 failed)
   * - RTL copy without the restart after a lost clock (the ``restart``
       fault of ``tb/top/plants.sh``)
     - no burst: the restart, burst, judged, release, K, PROGRESS and flag
       checks fail (45 passed, 10 failed)

The top level never holds the record port, because the spur list refuses
whole averages before it is full, so a nonzero ABANDONED is read over the
host in no test. With the default settings the sweep's last step (bin
3,771) lies below bin 4,095, so the sweep ends with its own writes and the
245-cycle bound of the longest settings is far from reached. The group
still checks the fifth release's bound of 243 cycles, which is the tighter
of the two. A copy of the
RTL whose sweep pauses in every other cycle still released each average 12
cycles after its last tap word and passed the group. The burst group is not
part of ``tb/top/coverage.sh``.

SRAM test cases
~~~~~~~~~~~~~~~

``tb/top/run.sh sram`` runs the SRAM test at the top level with board
faults in the SRAM model, and ``tb/top/run.sh sram-full`` runs the full
test. Every result register is compared with the value that the steps of
the specification (section SRAM test) give. A reference in the testbench
runs those steps on a copy of the SRAM model's words with the same fault,
so that the expected first failure, masks, count and PROGRESS follow from
the specification and not from the RTL. For the clean memory and seven
faults the values were also worked out by hand, and the reference must give
them: DQ5 stuck at 0 (37 failing reads), DQ35 stuck at 1 (39), BW1 stuck
active (3), DQ3 and DQ22 shorted (14, ADDRESS_MASK 0xFF), A3 and A7
shorted (2, ADDRESS_MASK 0x11) and A7 stuck at 0 and at 1 (1, ADDRESS_MASK
0x01). That check failed once, on a wrong hand-worked data mask for the A3
and A7 short, before it was corrected.

The faults act on the nets of the SRAM model, so the FPGA and the SRAM see
the same level. Without a fault the model behaves as before, and the
averaging unit's own testbench passes 23 of 23 with it.

.. list-table::
   :header-rows: 1

   * - Fault
     - What the SRAM model does
   * - Data line stuck at 0 or 1
     - The line has that level in writes and in reads.
   * - Two data lines shorted
     - Wired AND: both lines read low unless both drivers are high, in
       writes and in reads.
   * - Byte write stuck inactive or active
     - The pin is high or low at every write command.
   * - Address line stuck at 0 or 1
     - The line has that level at every command.
   * - Two address lines shorted
     - Wired AND, so both read low when they differ.
   * - Bad word
     - One bit of one word holds only one level after every write.

The cases of the ``sram`` group are these.

.. list-table::
   :header-rows: 1

   * - Case
     - What it checks
   * - Before any start, and the quick test on a clean memory
     - SRAM_TEST to DISCARDED read zero before any start. After the test
       SRAM_TEST reads 0x26 (passed, quick, step 2), FAIL_ADDRESS to
       FAIL_COUNT read zero and PROGRESS 0x80000. Writes of 0 and 2, a
       write to FAIL_COUNT and reads of offsets 0x0C and 0xFF end with a
       bus error.
   * - 124 faults in quick mode, with no channel tuned
     - Every data line stuck at 0 and at 1 (72), every address line stuck
       at 0 and at 1 (40), every byte write stuck inactive and active (8),
       DQ3 and DQ22 shorted, and A3 and A7 shorted with A7 stuck at 0 and at
       1 beside it (review case S3): the bridge sets
       ADDRESS_MASK 0x11 and the stuck line 0x01. Each must fail with every
       register as the reference gives it. A bad word at 0x5A5A5 must pass
       the quick test, because only the march reaches it.
   * - A start while the search runs
     - With no candidates and SEARCH_CONTROL 1, starts of 1 and 3 end with a
       bus error, and SRAM_TEST, the hold of channel 0 and the averages are
       unchanged.
   * - A start that ends a hold, and accesses during the test (review case
       S1 on the bus)
     - Channel 0 holds an average and channel 1 (N = 2) has one frame
       summed. The testbench places a quick start on the register bus
       between frames, then a poll of SRAM_TEST, a header read, a CONTROL
       read, a spectrum and a max-hold word, a hold of channel 1, RUN, a
       second start, a SEARCH_CONTROL read and a second poll. Each must end
       within 6 cycles at the engine, the averaging unit's accesses, RUN
       and the second start with a bus error, and the polls with running,
       quick and step 1 or 2. Afterwards channel 0 has no hold and no latest
       average, a spectrum read and a hold end with a bus error, the search
       is stopped, and channel 1's average was voided at the start and
       counted in COUNTS.
   * - Quick tests aimed at a frame of channel 0 and of channel 1
     - The start is placed half a test before the frame is due at the
       averaging unit. Exactly that frame must arrive while the test runs,
       DISCARDED must rise by one, and the next averages of both channels
       must equal the model, which starts each channel's average again with
       its first frame after the test.
   * - RESYNC in mid-test, a front-end clock stop in mid-test, and a quick
       test with no front-end clock (review case S4)
     - The sample domain goes into reset while the test runs, and the test
       runs to its end and passes with every register as specified.
   * - Ethernet receive reset in mid-test
     - ``rgmii_rxc`` stops for 1 us from 1 us into a quick test, so the
       watchdog resets the receive side alone while the test runs. A READ
       of SRAM_TEST whose preamble is on the pins at the first
       ``rgmii_rxc`` edge after the release must be answered without error,
       the test must run to its end with every register as on a clean
       memory, and the session, the epoch and ``rst_core`` must be as before.
   * - A search after the tests
     - The short run's search over three candidates, with the spur list and
       the candidate flags equal to the model.
   * - A core reset in mid-test, twice
     - The core PLL loses lock 100 cycles into a quick test. A read of
       SRAM_TEST and, after the second reset, of channel 0's CONTROL is
       placed in the first cycle after the reset and must be answered
       within 6 cycles, without error and with zero. SRAM_TEST then reads
       idle, every result register and DISCARDED read zero, and a new quick
       test passes.

Each test's length is measured from the start's answer at the engine to
the first poll that sees the end, and must be the specification's 1,190
cycles (quick) or 4,392,170 cycles (full), within 3 cycles early and 14
late for the places of those two edges.

The testbench follows frames into the averaging unit by ``bin_valid``
alone, because the frame's tag is not probed. A first bin is the first
``bin_valid`` after 400 idle cycles, and it is matched with the oldest model
frame of any channel, made in the last 1.5 ms, that has not arrived yet.
The cases tune channel 1 about half a frame period after channel 0, so
that the two channels' frames never reach the unit close together while a
test runs. Frames whose first bin arrives between the start and the end
are the ones the test drops, and DISCARDED must count exactly them. For
every channel the scoreboard then starts the model's average again with the
first frame after the last one that arrived by the end, and drops the
model averages that the start voided or the test cut. A frame within 8
cycles of the start or the end cannot be placed and fails the case.

``tb/top/run.sh sram-full`` runs two full tests with channels 0 and 1
averaging. During the first, on a clean memory, the host polls SRAM_TEST,
reads 16 bins of channel 2's spectrum at 0x102000 (the failing case of
review case S1) and 16 of channel 0's max-hold trace, reads channel 0's
header, holds channel 1, writes RUN and starts again. Each reply must come
with the expected status within 1 us of the reply time of the same kind of
request before the test (a register read, or a spectrum read of channel 2
with nothing held), and every bus access of it must end within 6 cycles.
A read that waited on the SRAM would time out after 1,024 cycles. The test's
length, its registers, the end of the hold taken before it and DISCARDED
against the frames that arrived are checked, and the averages after it must
equal the model. The second full test has a bad word (bit 13 of word
0x5A5A5 holds only 0) and must fail in step 3 at that word with FAIL_COUNT
1, DATA_MASK bit 13 and ADDRESS_MASK zero.

``tb/top/run.sh sram-faults`` runs the start, the clean quick test, the
fault cases and the first average of channel 0 only. It is the check of
planted-bug rows 14 to 17. Their anchors were chosen from the SRAM test's
RTL with the draw script's ``--lines-with`` option. Row 15 was shown equal
to the design and row 17 was drawn in its place.

The ``sram`` group runs in CI. Give the full group its own build folder,
for example ``BUILD_NAME=sram_full TOP_TIMEOUT=3600 tb/top/run.sh
sram-full``, because it runs outside CI. Run the binaries from the root of
the checkout, as ``tb/top/run.sh`` does, because the channel and FFT tables
are read from ``rtl/tables`` by relative paths. Run elsewhere, every
spectrum comes out zero.

Results, on the RTL of the SRAM test before it was committed:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Simulated
     - Wall time of the run
   * - ``sram``
     - 258 passed, 0 failed
     - 30.8 ms
     - 120 to 133 s, and 73 s build with two jobs
   * - ``sram-full``
     - 60 passed, 0 failed
     - 112.3 ms
     - 467 s
   * - full test, clean memory
     - passed, 4,392,180 cycles measured (4,392,170 specified), DISCARDED
       37 for the 37 frames that arrived
     - 48.80 ms
     - 197 s
   * - full test, bad word
     - failed in step 3 at 0x5A5A5, DATA_MASK 0x2000, FAIL_COUNT 1
     - 48.80 ms
     - 210 s

The quick tests measured 1,196 to 1,200 cycles against the 1,190
specified. Every access to the averaging unit during a test ended after 6
cycles at the engine, as outside a test, and RUN after 3, because the
control block refuses it itself.

Each check was seen failing on a fault planted in a copy of the RTL: the
compare of row 14 (every compare fails), the address mask of row 16 (masks
set in step 1) and the location address of row 17 (location 1 written at
address 0) in ``sram-faults``, and in ``sram`` a DISCARDED that never
counts (both aimed tests fail), a start that voids nothing (channel 1's
average is not voided and the test itself fails, because the pass in
progress goes on writing), frames summed during a test (the aimed tests fail
and the next averages have no model average) and register accesses to the
averaging unit answered normally during a test (the header, CONTROL and hold
probes fail). ``sram-faults`` passes 174 of 174 without a fault, in 35 s of
run.

The group leaves these out:

* The reference applies the faults through the same code as the SRAM
  model, so a mistake in a fault's model is common to both. Only the
  hand-worked faults check it.
* One data short (DQ3 and DQ22, in lanes 0 and 2) and one address short are
  run, both as wired AND. Shorts that read high are not modelled. The bad
  word is run at one address and bit, and only in the full group.
* Every start is placed between frames and between averaging passes, so a
  start while a pass still has accesses on the bus is not run at the top
  level.
* Frames are matched with model frames by time, which holds only while the
  channels' frames reach the unit apart. The restart after a test drops every
  model average of the channel that the RTL had not completed and that the
  model completed from 1.5 ms before the start on, so an average lost for
  another reason in that time would not be reported.
* Of the Ethernet domains, only the receive side is reset during a test.
  A loss of ``eth_pll`` lock (``rst_eth_tx``) during a test is not run.
* The full test runs outside CI only.

Cancel cases
~~~~~~~~~~~~

``tb/top/run.sh cancel`` aims a lost clock, a retune and a stop at single
``clk_core`` edges around three decisions that the back end forms a cycle
before it acts on them: the FFT reader's start of a frame, and the
discrimination unit's take of an average and release of its judgement.
Channel 0 searches one candidate at D = 64 with K = 1 and N = 1. The
testbench sets it up with register accesses that it places on the bus
itself, so the group runs without the host and without the 10 ms PHY reset.

Every offset runs in its own copy of the simulation. Shortly before each
decision the testbench forks the process, so each copy starts from
exactly the same state, runs its case and sends its counts and values back
to the parent, which then goes on as if no copy had run. A copy without an
event gives the start edge, the take edge and the release, and three more
copies before each sweep measure the latency from a placed write to its
event. The loss is a RESYNC write, which the sequencer turns into the same
fault pulse, epoch change and sample reset as a lost clock, at a known
cycle. The retune is a stop of the search followed by a RUN, whose new take
of the candidate gives channel 0 a new tuning number and a candidate start.
The stop alone is a SEARCH_CONTROL write of 0, whose stop edge is the edge
after the scheduler's ready for it. When an event lands off its offset, the
write is moved by the difference and the offset is run again, at most three
times. The scoreboard follows every frame in each copy as in the other
groups.

.. list-table::
   :header-rows: 1

   * - Sweep
     - Offset counted from
     - Outcome checked
   * - Loss at the reader start, -3 to +3
     - the first ``ring_read_enable`` of the frame, to the edge of the
       fault pulse
     - No read enable and no bin taken from the edge after the fault on, no
       tap stream and no completed average after the loss.
   * - Retune at the reader start, -3 to +3
     - the same edge, to the edge at which the channel's
       ``current_tuning`` changes
     - The frame is either read or released unread, skipped exactly for a
       tuning change at -2 or earlier, and no tap stream of the old tuning
       and no completed average follow the retune.
   * - Loss at the take, -3 to +3
     - the edge at which ``judge_id`` reaches ``slot_id``, to the fault
     - The judgement is not counted, no record is listed, SPUR_COUNT and
       PROGRESS read 0, and word 2 shows the entry held by channel 0 and
       not visited, so the channel is not retuned to a next candidate.
   * - Retune at the take, -3 to +3
     - the same edge, to the channel's ``candidate_start``
     - As for the loss.
   * - Loss and stop at the release, -3 to +3
     - the edge at which ``judged_valid`` rises, to the fault or the stop
       edge
     - From -3 to -1 as for the loss at the take, except that a stop leaves
       the entry neither held nor visited. From 0 on the judgement counts
       with its 64 records, PROGRESS reads 1 and the entry is visited.

The copy without an event fails the take's test, because its judgement
counts with 64 records, and the group checks that it does. The parent then
finishes the candidate without an event and compares SPUR_COUNT, PROGRESS
and word 2 with the model.

The specification (section FFT) fixes the cycle of use of the reader's
start one edge before the first read strobe shows, so a tuning change at
offset -2 or earlier must skip the frame and one at -1 or later must not
stop it. The group checks that split exactly. With the reader that decides
its start a cycle ahead and the discrimination unit that decides its release
a cycle ahead, the group passes 150 of 150 checks in 57 s of run (5.79 ms
simulated, 83 s build with two jobs). Losses from -3 to -1 start no frame,
retunes at -3 and -2 skip it, and at the release every loss and stop from
-3 to -1 cancels the judgement while one from 0 on leaves it counted. On
the fifth release's reader the start sweep failed once, at the retune at -2,
where the scoreboard reported the frame of the old tuning read after its
tuning was replaced, and the averaging unit dropped it. A first version of
the release sweep took the stop edge as the second edge after the
scheduler's ready and failed at the stop at 0, which the rule gives as the
stop at -1.

With the ring port's abort term removed in a copy of the fifth release's
RTL, every loss at the reader start from -1 to +3 fails, because a read
enable outlives the abort by a cycle. With the release cancel's first OR
turned into an AND in a copy of the discrimination unit, the stop at the
release -1 fails on the unit's own assertion. Planted-bug rows 19 to 22 act
on the reader's cancel and run this group as their check. Row 21 (the retune
compare inverted, so every start is cancelled) and row 22 (the retune seen
before the cycle of use no longer held) fail it, row 22 at the retune at -3.
Row 20 changes only the reset value's width and was shown equal to the
design. Row 19 joins the abort and crossing terms with an AND and is not
caught. The arbiter's own abort branch and the abort of the ring port and
the FFT already stop a start in an abort cycle, and a ring's crossing is
disabled only together with a loss, so no case at the top level separates
the row from the design. An equivalence check of the reader alone leaves one
cell unproven, so the row is listed as missed.

The group leaves these out:

* One channel and one candidate. A crossing disable, an SRAM test start and
  a core reset are not swept, nor is a retune at the release, because a
  retune of a searching channel needs a stop first, and the stop alone
  already cancels the release.
* No planted-bug row acts on the discrimination unit's take. Rows 24 and
  25 act on its release cancel and have this group as their check. Row 24
  is the copy with the first OR turned into an AND described above, and no
  run of either row through the planted-bug script is recorded yet.
* The copies end without writing line coverage, so the group is not part
  of the merged coverage.

Unit testbenches of the third and fourth releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results below are from runs on commit 9165ac8, except the channel's,
which is from commit b02fa9b.

.. list-table::
   :header-rows: 1

   * - Testbench
     - Cases
     - Result
   * - Register bus (``tb/unit/bus``)
     - the engine, bus stage and decoder with slave models: a late
       ``ready`` from one cycle before to three after the fall, each
       followed by an access to the same slave and to another, RESYNC while
       the bridge is remembered, multi-word requests to every slave, core
       resets with an access in the stage or a slave remembered, and a
       master that changes its request before ``ready`` (a bad input that
       must fail). The decoder's copy of the channel bits is loaded from the
       engine's request, as in ``ssa_top``.
     - 30 passed
   * - MDIO (``tb/unit/mdio``)
     - a PHY model at addresses 7, 31 and 3, no PHY with MDIO high and
       low, a bring-up read and write polled to their end, an access queued
       during the link poll and across a core reset. ``run.sh`` prints a
       result line on every way out, a failed build, a missing source, a
       time-out and a signal included.
     - 9 passed
   * - Scheduler (``tb/unit/sched``)
     - word 2 read in every cycle from 12 before to 12 after a result
       write, a full spur list, a stop written in each cycle from 10 before
       to 6 after a candidate's last judgement, the stop edge in every cycle
       from 8 before to 8 after the release of the last judgement, STOP then
       RUN at 14 points of a pass, and a stop with an accepted retune
       waiting in the mailbox or a request not yet accepted, each with
       K = 1 and K = 3. The scheduler and discrimination assertions are
       built in, and none may fire.
     - 35 passed
   * - Discrimination (``tb/unit/disc``)
     - a retune, a stop and a new tuning of a channel in each cycle from
       three before to three after the resolution of its average, records
       from a voided average, and a sweep that catches its writer, with the
       next average's first word before, in and after the cycle in which the
       sweep stands at the last bin, and with bin 1 written 0 to 8 cycles
       late, and the record port held over two averages (none abandoned)
       and over three (one abandoned and counted, with and without a pass
       cut early)
     - 48 passed
   * - Averaging (``tb/unit/avg``)
     - the cases of the unit page, with ``engine_header_address`` driven
       beside each bus request
     - 23 passed
   * - Channel (``tb/unit/channel``)
     - the cases of the unit page, with the registered output limiter and
       half-band read address, and a retune landed on each of the 128
       cycles of the output period. The bench gave 1,575 passed checks on
       commit 9165ac8, before the retune sweep was added.
     - 2,605 passed

The scheduler testbench runs in the ``units`` check again, since the stop is
decided at one edge (commit fbc1975). Its stop cases are described on the
scheduler's unit page, section Verification. The discrimination testbench
takes a channel's ``channel_active`` low for its stop cases and leaves
``stop_request`` low, so that input is driven only in the scheduler
testbench, where both units are side by side.

``tb/unit/bus/planted.sh`` plants faults in copies of the bus RTL and runs
the bus testbench on each. Every fault must fail the case that the script
names for it, and the testbench must pass on the unchanged RTL first. It
runs in CI as the ``bus-planted`` check, and on commit 9165ac8 it caught
all 31 faults of that time (``31 passed, 0 failed``, 216 s). The six read
mux faults below bring it to 37.

Five cases of ``tb/unit/bus`` cover the channel registers, which the
control block reads through nine registered parts. Through the engine they
write OFFSET, MODE and AVERAGES and read all eight registers of every
channel, with words, scheduler settings, candidates and STATE flags that
differ between channels. A READ from offset 0 must stop with a bus error at
offset 8, and a WRITE from offset 31 must stop before the next channel's
RETUNE, so no request crosses into another channel's block. The bench's own
bus master then raises each access in the cycle after the previous one
ends, alternating between channels or reading a register at once after a
write or RETUNE of it, and each access must take 6 cycles. Finally a
scheduler retune is made to show from two cycles before to two after the
read's mux cycle (the cycle after the decode), and the read must return
the new value only when the retune shows in that cycle or earlier. Six
added plants in the read mux and the channel decode each fail at least one
of these cases and none of the older ones. On commit c0d6e42 the bench
gave ``35 passed, 0 failed`` and ``planted.sh`` caught all 37 faults, in
412 s and 460 s in two runs on two cores of a loaded machine. A part that
loads the same bits as another under the same enable is equivalent to the
design, so the plant of that kind loads part 7 from part 0's copy, which
lags by one edge. It fails only when accesses to different channels follow
each other with a single idle cycle, as the bench's master places them.

Unit cases of the sixth release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases below cover rules of the sixth release and a count that had no
test. The discrimination cases run in the ``units`` check with the rest of
``tb/unit/disc``, and you can run them alone with
``tb/unit/disc/run.sh --only take-cancel,abandoned-saturates``. The delay
tap testbench (``tb_rx_taps``) is the last part of ``tb/unit/rx/run.sh``.

.. list-table::
   :header-rows: 1

   * - Case
     - Checks
   * - ``take-cancel``
     - The record port is held while an average A declares 64 lines and B
       repeats them, so C waits for A's record slot and is taken from the
       registered slot test once the port runs. C must be taken no earlier
       than two cycles after the spur list takes A's last record. A retune
       and a stop of C's channel, a new fault epoch and a core reset are
       then placed in each cycle from three before to three after the
       take. A retune or a stop must leave C ignored, a new epoch must make
       it stale (counted, peak table cleared, no record) and a core reset
       must clear it. The average tapped next must be judged as the model
       judges it.
   * - ``abandoned-saturates``
     - With the port held, B's paused sweep is overwritten and counted at
       its release, and from then on each first word gives up the waiting
       average before it. ABANDONED must read 0, 0, 1 and 2 after A to D.
       The count register is then loaded with 0xFFFD, and after five more
       averages ABANDONED must read 0xFFFE and then 0xFFFF, hold at 0xFFFF
       while the last average is judged and read 0 after a core reset.
   * - ``abandoned-saturates-full``
     - The same from zero without the load. It runs only when you name it
       with ``--only``, because it reaches 0xFFFF after 65,537 passes
       (594,468,508 cycles), which took 16 min 35 s on one core.
   * - ``tb_rx_taps``
     - The receiver trains twice through CONTROL, with the clock near the
       middle of each bit (eye edges 41 to 59 taps up, so two lanes are set
       past their edge and three before it) and with the clock 15 ps into
       each bit (the first scan step fails on every lane). A DELAYF model in
       the testbench steps on each MOVE pulse in the direction sampled with
       it. Whenever a lane has had no step and no MOVE for four cycles, the
       receiver's tap count must equal that model's tap and the tap of the
       cell model in ``sim/ecp5``, and every reversal of the count is
       judged at the first such rest after it. DIRECTION must not change
       while MOVE is high, every lane must reverse at least twice, and each
       LANE register must read the DELAYF tap half a bit from its edge.

The count register of ABANDONED is loaded through Verilator's access to
the unit's signals, because no input sets it. The count from zero to the
load is covered by the first four averages and by the full case.

Each case was seen to fail on a changed copy of the RTL. The stop, epoch
and retune faults also stop the run through the discrimination unit's own
simulation checks, so they were built again with ``-DSYNTHESIS``, which
leaves those checks out, and their counts below are from those builds.

.. list-table::
   :header-rows: 1

   * - Fault
     - Outcome
   * - ABANDONED without its saturation
     - ``abandoned-saturates`` read 0x0000, 0x0001 and 0x0002 after
       0xFFFF (2 passed, 2 failed)
   * - the take from the live slot test, as before the registered test
     - ``take-cancel`` took C one cycle after A's last record (10 passed,
       1 failed)
   * - the stop not noted for the judged channel
     - all seven stops of ``take-cancel`` committed C (9 passed, 2 failed)
   * - the epoch compare of the release removed
     - all seven epoch changes committed C (9 passed, 2 failed)
   * - the candidate start removed from the take and the tuning compare
       removed
     - the retune in the cycle of the take was missed and C counted under
       the new candidate (10 passed, 1 failed)
   * - a receiver whose DIRECTION follows MOVE by one pulse while its count
       follows the decision
     - ``tb_rx_taps`` found the DELAYF 2 taps past the count after every
       first reversal (15 passed, 30 failed). The smoke test's RTL run, ended
       after the tap check, failed only the five new comparisons at both
       clock positions (93 passed, 5 failed), with the count at 51 against
       53 at 15 ps and at 0 against 2 at 1,250 ps.

Removing only the candidate start from the take, with the tuning compare
kept, still passes ``take-cancel``, because the tuning compare cancels the
same retune a cycle later.

The smoke test's tap check also compares the tap of each LANE register
with the tap of that lane's DELAYF model, read by its hierarchical name,
which is the same in the RTL and the netlist run because both are
flattened. A release runs the smoke test with the clock edge 15 ps into each
bit and centred, so the comparison runs at both clock positions.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``tb/unit/disc/run.sh`` on commit b25b993
     - 61 passed, 0 failed in about 10 s of run time, ``take-cancel`` 10
       of 10 with C taken two cycles after A's last record
   * - ``tb/unit/disc/run.sh`` on the RTL before the registered slot test
       (commit 550ed44)
     - 60 passed, 1 failed, C taken one cycle after A's last record
   * - ``tb/unit/disc/run.sh --only abandoned-saturates-full``
     - 2 passed, 0 failed, 0xFFFF after 65,537 passes, 16 min 35 s
   * - ``tb/unit/rx/run.sh`` on commit b25b993 and on commit 550ed44
     - 127 passed, 0 failed on both, ``tb_rx_taps`` 45 of 45 with 10
       reversals at each clock position. The bench adds about 15 s of
       build and 2 s of run time.
   * - ``tb/netlist/smoke.sh --until-taps --edge 15`` on commit b25b993
     - 6 passed, 0 failed in 1,041 s with synthesis, both runs 98 passed,
       every lane at tap 51 in its register and in its DELAYF
   * - ``tb/netlist/smoke.sh --until-taps --edge 1250`` on commit b25b993
     - 6 passed, 0 failed in 1,570 s, both runs 98 passed, every lane at
       edge 50 and tap 0 in its register and in its DELAYF

The delay tap bench passed on the receiver before the change of commit
b25b993 as well. That receiver loaded DIRECTION in the cycle before MOVE
and held it while MOVE was high, and its eye search never reverses a lane
while the lane is still moving, so the count and the DELAYF model agreed
after every reversal. The case therefore failed only on the changed copy
above, and the DELAYF model's sampling edge (MOVE rising) is assumed, not
confirmed on silicon.

The FFT testbench ends with a cancel sweep. A frame of the current tuning
on channel 2 and a mistuned frame on channel 5 become ready together, and a
run without an event gives the pick P, five cycles before the first strobe,
and the cycle of use U = P + 3. A fall of ``ring_ready`` without an abort,
an abort with ``ring_ready`` held, a retune of channel 2 and a core reset
with the rings held are then placed at each edge from P - 2 to U + 3, 36
runs in all. A fall or a retune from P to U - 1 must cancel the start, with
nothing read or released and a new pick after the 9-cycle wait. A retune
before P must skip the frame, a fall or a retune from U on must leave it
read in full, and an abort or a reset must cut the strobes where U places
them and leave the frame read once in full afterwards. At the first strobe
of any frame in the testbench, ``ring_ready`` must have been high, the
tuning equal to the frame's and ``abort`` low in the four cycles up to the
cycle of use. Faults 38 to 41 of ``tb/unit/fft/mutants.py`` (planted-bug
row 19, and the ready, ``retuned`` and ``retune_picked`` terms each removed)
run with the reader's assertions left out and fail the sweep's own checks,
and row 19 now names the FFT testbench as its check. Removing the abort term
(fault 42) is seen only by the reader's assertion, because the abort
branches of the reader, the ring ports and the output already stop a start
in an abort cycle. The sweep adds 618,225 cycles and about 1 s of run time.

Flow checks
~~~~~~~~~~~

``flow/synth.sh`` runs ``flow/constants.py`` on the synthesized netlist to
open the clock, enable and reset lines that no ``MULT18X18D`` register
selects, and to give the ``TRELLIS_DPR16X4`` address bits that synthesis
ties to a constant a LUT4 driver of their own memory, one for every eight
cells. The ``constants-check`` check runs its self-test on the fifteen
netlists of ``tests/cases/constants``. Seven of them name the multiplier
lines to be opened (or none), four are inputs that the script must refuse (a
clock line that does not exist, ``MULT_BYPASS`` enabled, an unknown
parameter and an ``ALU54B``), and four are distributed RAM netlists: a
four-deep memory of two cells, an eight-deep memory of nine cells (two
drivers), an address bit tied to 1 and a memory with every address bit
driven (no change). Each added driver is checked against an INIT written
out in the self-test, its four inputs tied to 0 and its number of cells. On
commit b02fa9b the self-test ended with ``11 passed, 0 failed``. On a copy of
the cases with two expectations changed (one line fewer for the channel
netlist, a refusal for the block RAM netlist) it failed both and ended with
``9 passed, 2 failed``. With the distributed RAM cases it ends with ``15
passed, 0 failed``; three copies of the pass with a fault planted gave 14,
12 and 14 passed with 1, 3 and 1 failed: eight cells a driver raised to
sixteen, the write address left out, and a driver of 1 given the INIT of 0.

Results
-------

The figures come from the release run of commit 1c4080b: the short run is
the one that ``tb/top/coverage.sh`` makes with line coverage, and the
sustained-rate run is ``tb/top/sustained.sh``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Short run
     - Sustained-rate run
   * - Simulated time
     - 69.9 ms
     - 321.3 ms
   * - Run time (one core, without the build)
     - 1,821 s with coverage, beside the other release parts
     - 2,841 s
   * - Checks passed
     - 146 of 146
     - 155 of 155
   * - Averages compared from the tap
     - 29 (118,784 bins)
     - 56 (229,376 bins)
   * - Averages with both SRAM traces compared
     - 29
     - 56
   * - Spur records compared with the model
     - 30
     - 13, one for each of the 13 candidates with a tone
   * - Held traces read through the host and compared
     - 4 (16,384 bins), the spectrum and the max-hold trace of two held
       buffers
     - none
   * - Receiver samples compared with the model
     - 3,479,557
     - 16,055,632
   * - SRAM accesses checked by the SRAM model
     - 49,152 reads, 303,104 writes
     - 6,881,280 reads, 7,441,712 writes
   * - Lost clock detected after
     - 0.95 us
     - 0.99 us
   * - Longest host spectrum access during a pass
     - 76 cycles
     - 
   * - Frames read by the FFT with eight channels running
     - 
     - 375 in 122.9 ms (3,050.9 frames/s) after the restart, 376 in
       123.7 ms (3,038.4 frames/s) on the second candidates
   * - Frames completed by the rings and not read
     - 
     - 3 of 912, lost with the rings at the clock stop
   * - Longest wait from a frame's completion to the end of its read
     - 
     - 1,235.0 us (965 samples of the 2,047 spare, margin 2.12), whenever
       all eight channels have a frame ready at once
   * - Pass time per frame, SRAM bus load
     - 
     - 17,184 cycles (190.9 us), 58.3% of ``clk_core``, 0.512 accesses per
       cycle
   * - Ring overruns
     - 0
     - 0

The traces group ran 221 of 221 checks with 77 averages, both traces of each
compared in the SRAM, in CI on a clean clone of the same commit. The
first release's figures (commit 72d4a8d) are in the run records.

Planted faults
--------------

Every check was seen failing on a planted fault. The frame ring testbench
was run on copies of the ring with one fault each, through ``RING_SOURCE``.
``tb/top/plants.sh`` runs the short run on copies of the RTL with one fault
each (``RTL_ROOT``) and on faults planted in the testbench's own side
(``TOP_PLANT``). It runs the testbench without a plant first, and a plant
counts as caught only when a check fails that passes without it, so a check
that the RTL already fails catches nothing. You can name a few plants on its
command line.

.. list-table::
   :header-rows: 1

   * - Fault
     - Failing checks
   * - Ring: ``ring_ready`` not gated by the sample side being up
     - ring: ``ring_ready`` low in reset, with the sample side asserted first
   * - Ring: hop 2,049 instead of 2,048
     - ring: frame data and tags. Top: every average (42 checks)
   * - Ring: full one sample early
     - ring: overrun on sample 6,142
   * - Ring: the last sample's error flag left out of the count
     - ring: the no-overlap case
   * - Ring: read latency 3
     - ring: every data comparison
   * - Ring: ``ring_ready`` high while the core half is in reset
     - top: no frame offered in reset
   * - Averaging: ``READ_LATENCY`` 8
     - top: averages and held bins (14 checks)
   * - Averaging: frames with word errors summed
     - top: averages without a model average, the void (13 checks)
   * - Averaging: ``HOST_WAIT_LIMIT`` 1
     - top: the spectrum read competing with a pass
   * - Receiver: a bad word replaced by zero
     - top: the receiver comparison at the bad word
   * - Sequencer: the epoch never raised
     - top: the epoch after the stop and after the resync
   * - Sequencer: a lost clock never seen
     - top: detection, epoch, fault LED, recovery (14 checks)
   * - Bridge: no timeout and no error while the core half is in reset
     - top: the read while the clock is stopped gets no reply (25 checks)
   * - Bridge: every sample-domain access ends with an error
     - top: receiver STATUS, capture, both first-cycle accesses
   * - Control: no restart after a fault
     - top: tunings 2 and 3, the averages after recovery
   * - Command processor: older requests executed
     - top: the late copy gets a reply and is executed
   * - Command processor: a repeat executed again
     - top: the repeat was executed (tuning 2)
   * - Top: fault LED or receiver-locked LED tied low
     - top: the LED checks
   * - Top: ``void_all`` tied low
     - top: the average in progress at the loss voided
   * - Scheduler: THRESHOLD reset to 520 instead of 528
     - top: SPUR_COUNT and the spur records
   * - Ring: full at 4,197 samples (the long run with N = 1, not repeated
       on the sustained-rate run)
     - top: ring overruns, averages missing after the restart
   * - Testbench: frame rate counted 1.5 times (sustained-rate run)
     - top: both rate checks
   * - Control: no restart after a fault (sustained-rate run, 80 ms)
     - top: all eight channels restarted together, the averages in progress
       voided
   * - Averaging: blocks of 99 cycles instead of 35 (sustained-rate run
       of the first release, whose check doubled the passes)
     - top: the max-hold margin (a wait of 1,778.5 us, 0.76 with the
       passes doubled)
   * - Testbench: one model max-hold word, one SRAM trace word, a write to
       another buffer, an average not compared
     - top: the SRAM trace comparison of every average, the spare-write
       check, the count of compared averages
   * - Testbench: window reads, tone, error and late-hold plants of the
       traces group
     - top: the window comparison, the tone ratio, both void checks, the
       hold after a completion
   * - Averaging: pass ending two edges before its last write lands (the
       RTL before the drain was lengthened)
     - top: the early-completion check in every group
   * - Averaging: blocks of 163 cycles instead of 35 (sustained-rate run,
       80 ms)
     - top: ring overruns, the worst wait leaves room in the ring (3,586.9 us),
       the rate checks
   * - Testbench: one model receiver word corrupted
     - top: the receiver comparison
   * - Testbench: channel model started one sample late
     - top: every average of that channel (38 checks)
   * - Testbench: one model bin, one model header field, one model spur
       record
     - top: the tap comparison and the held bins, the tap header, the spur
       records
   * - Testbench: 16 SRAM read words corrupted at the pins
     - top: 16 bins of channel 0's first average and its held spectrum
   * - Testbench: SRAM setup requirement of 6 ns
     - top: the SRAM model's timing check, and the data read
   * - Testbench: reply status inverted, or bits 0 and 4 of the reply data
     - top: every register, status and search check
   * - Testbench: one bin of a host reply, the held header words, the
       repeated reply
     - top: held bins, HELD_TAG, HELD_OFFSET, HELD_FRAMES, HELD_SATURATED,
       the cached reply
   * - Testbench: ARP for another address, a wrong nonce, a second bad word
     - top: ARP and echo, session, exactly one flagged sample
   * - Testbench: first-cycle access placed one cycle late
     - top: both first-cycle checks
   * - Averaging: the drain one edge longer, so a pass ends an edge after
       its last write lands (planted-bug row 23)
     - loss: the RESYNC one edge after a pass ends voids the average that
       the rule keeps, so the void, the kept average's completion and the
       missing averages fail (62 passed, 4 failed). Judged with
       ``TOP_PLANT=time_excuse`` the same run passes (45 passed, 0 failed),
       and the unplanted design fails on that average's epoch (47 passed,
       1 failed)
   * - Testbench: no average kept by a loss (``TOP_PLANT=loss_keep_none``)
     - loss: the kept average's epoch and completion, the count of dropped
       averages that completed (65 passed, 4 failed)

Power-up state
--------------

Verilator sets every variable that has no initializer to zero when the
model is built, so the other runs start every register without a reset at
zero. ``tb/top/powerup.sh`` (``make powerup``) runs the short run from four
start states and passes only if each one still equals the model. It builds
one binary into ``build/tb/top/powerup`` with ``--x-initial unique`` and runs
it with the plusargs below, two at a time.

.. list-table::
   :header-rows: 1

   * - State
     - Plusargs
   * - zeros
     - ``+verilator+rand+reset+0``
   * - ones
     - ``+verilator+rand+reset+1``
   * - random_1
     - ``+verilator+rand+reset+2 +verilator+seed+1``
   * - random_2
     - ``+verilator+rand+reset+2 +verilator+seed+2``

Every run prints its state (``top: registers without a reset start at ones``)
and checks that the state of the plusargs reached the model, so a run has
one check more than the short run of CI. The script prints one line per state, with the
first failing checks or assertion messages of a failed state, and ends with
``N passed, N failed``. ``RTL_ROOT`` and ``BUILD_NAME`` work as in
``tb/top/run.sh``. You can run a single state with ``TOP_PLUSARGS``, for
example ``TOP_PLUSARGS=+verilator+rand+reset+1 tb/top/run.sh short``, and
pass Verilator options to a build with ``TOP_VERILATOR_FLAGS``.

What the start state covers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plusargs set every variable of the RTL and of the cell models in
``sim/ecp5`` that has no initializer. These include the registers with a
reset, the nets (which the first evaluation recomputes) and the unpacked
arrays that hold the block RAM and distributed RAM contents. Note the
following about Verilator 5.046:

- In the random state each variable takes its value from the seed and a
  hash of its name, so every word of an array starts with the same value.
- A reset that is high from the start has no edge, so a register with an
  asynchronous reset keeps its start value until its first clock edge while
  the reset is high. The testbench therefore waits for the first
  ``clk_sample`` edge before it looks at the receiver's lock flag. For the
  same reason the reset synchronizer chains can start released in the
  random states, and the sample domain then runs a few edges from its start
  values before its reset is asserted.
- ``--x-initial-edge`` would give those edges at time 0, but the PLL model
  then sees a reference edge at time 0, measures a 20 ns period and stops
  with a VCO of 1,260 MHz, so it is not used.

The run leaves out the variables with an initializer, the tables that
``$readmemh`` loads in an initial block (NCO quarter wave, filter taps, FFT
window and twiddles), the outputs that the PLL model sets in its initial
block, and the testbench's own models (SRAM contents, front end, PHY and
host). It is a two-state run, so a start value shows only where it changes a
compared result. Unknowns are the subject of the four-state Icarus run. The
RTL assigns no X, so ``--x-assign`` has no effect. The synthesized netlist
is started from its own states by the back-end netlist run (see the Netlist
checks document). The reset, clock-stop, max-hold, bus and search groups
start from zeros.

Registers without a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/top/powerup.sh --registers`` reads the RTL into yosys, runs ``proc``
and ``opt_dff`` and lists every flip-flop and memory that has no reset.
Every domain reset of the design is asynchronous, so a synchronous reset
that ``opt_dff`` finds is a clear in the logic (the CIC's ``primed``, for
example). On the RTL of commit 39e7505 the listing gives 28,360 flip-flop
bits with no reset and 1,308 with only a clear, against 23,755 with an
asynchronous reset, and 240 memories, of which 23 are tables loaded by an
initial block. Almost all of them carry data that a valid flag with a reset
qualifies. The ones that can be seen after power-up are these:

- The scheduler's settings for each channel (``repeats``, ``threshold``,
  ``window``, ``guard``, ``search_low``, ``search_high`` and the candidate's
  offset, decimation and index) are loaded only when a channel takes a
  candidate. The discrimination unit sweeps every average on its tap with
  them, also for a channel tuned by hand, and drops the records because the
  channel is not active. Until a channel first takes a candidate, the
  length of such a sweep therefore depends on the start values.
- The candidate list, the spur list and the raw capture memory return
  their start values to a host read beyond the committed count, beyond the
  spur count or before the first capture.
- The reset synchronizer chains and the sample sequencer do have a reset,
  but in simulation they start from the chosen state (see above).

Results
~~~~~~~

Each column was run with ``tb/top/powerup.sh`` on commit 39e7505 with the
testbench changes that this section describes. The second to fourth columns
use copies of its RTL (``RTL_ROOT``) with changes that are not in ``rtl/``.
In all three the assertions of ``ssa_channel``, ``ssa_channel_filter`` and
``ssa_retune_mailbox`` are gated by their reset. In the last two the chain of
``ssa_reset_sync`` is also declared with the initial value ``'1``, and the
last one adds the planted fault.

.. list-table::
   :header-rows: 1

   * - State
     - RTL of 39e7505
     - Assertions gated
     - Assertions gated, chains start asserted
     - The same with ``--fault latest_valid``
   * - zeros
     - 147 of 147
     - 147 of 147
     - 147 of 147
     - 147 of 147
   * - ones
     - stopped at 77 ns, ``ssa_channel`` assertion
     - 147 of 147
     - 147 of 147
     - 146 of 147, the hold on channel 2
   * - random_1
     - stopped at 2 ns, ``ssa_channel`` assertion
     - stopped at 2 ns, ``ssa_channel`` assertion
     - 147 of 147
     - 146 of 147, the hold on channel 2
   * - random_2
     - stopped at 2 ns, ``ssa_channel_filter`` assertion
     - stopped at 2 ns, ``ssa_channel_filter`` assertion
     - 147 of 147
     - 147 of 147

The assertions checked ``taken`` and ``busy`` in every edge, also while the
sample or core reset was still high, so they fired on start values that the
reset had not cleared yet. Commit 86f5de9 gates them by their reset (the
filter's through a simulation-only register that is set after the first
edge out of reset) and starts the chain of ``ssa_reset_sync`` asserted with
an initial block outside synthesis, as the device's GSR does. On commit
6afa0b9, ``tb/top/powerup.sh`` passed all four states with 148 of 148 each
in 645 s, and ``tb/top/powerup.sh --fault latest_valid`` failed the ones and
random_1 states (147 of 148, the hold on channel 2) and passed zeros and
random_2, ``2 passed, 2 failed`` in 665 s. The run is in ``make release``.

The fault ``latest_valid`` (``--fault latest_valid``) removes the reset of
the averaging unit's LATEST flags in a copy of the RTL. Its reset value is
zero, so the zero state cannot show it. Started at ones, channel 2 has a
LATEST average before it has completed any, and the hold on channel 2 is
accepted where the short run expects a bus error. Seed 1 starts the flag of
channel 2 at one and fails in the same way, and seed 2 starts it at zero and
passes, which is why the run has the ones state beside the two seeds. The
fault is not in the planted-bug table, because no operator of the table
removes a reset.

Coverage
--------

``tb/top/coverage.sh`` builds one testbench binary with
``--coverage-line``, runs the short run and the reset, clock-stop, max-hold,
bus, search, burst and SRAM test groups side by side, merges their data and counts the lines of
``rtl/**`` that carry a coverage point, per unit. A line counts as covered
when any of its points was hit in any instance and any group. The script
fails when a group leaves no coverage data, or when the merged figure or any
unit is below 90%, and it then lists the lines of each such unit that were
never reached. A group that fails its own checks still counts towards the
figure, and its result line is printed beside it. ``coverage.sh --report``
merges the data of an earlier run again.

The loss and cancel groups are not part of the coverage run, and the
cancel group's forked runs would write no coverage data. In the release
run of commit 6b7f4f5 the eight groups covered 96.5% of 4,238 RTL lines,
the lowest unit ``avg`` at 93.5%. The figures of each unit and file are not
kept in the repository, and the README gives those of the latest release
run.

What is not covered
-------------------

* The search runs with N = 1 and K = 2 over three candidates, so that it
  fits the short run. At that N the threshold lets through many noise peaks,
  which fills the spur list with records that are compared like any other.
  A full spur list and clears while records arrive are run in the search
  group. A candidate stopped by a fault is run by the clock-stop cases and
  the sustained-rate run.
* At the top level the search is stopped around a judgement on channel 0
  at entry 0 and on channel 7 at entry 9 with a retune waiting in the
  mailbox. The wider sweep of stops, STOP then RUN and the withdrawn request
  are run in the scheduler testbench, with models of the control block, the
  mailbox and the averaging tap in place of the RTL.
* The model judges an average only once the RTL completed it, and assumes
  that its tuning is still current when the discrimination pass ends.
* The delays between a tuning compare and the probe that shows it (two
  edges in the reader, one in the averaging unit) come from the RTL. The
  specification now gives the arbiter's cycles (section FFT), but the
  scoreboard's delays were not derived again from them. The loss rule's pass end is taken
  from the SRAM model's landing of the last write, which the averaging
  unit's PASS_END followed in the same cycle wherever it was looked at. A
  stopped clock cannot be aimed at a single edge, so the edges around a pass
  end are reached only by RESYNC, which takes the sequencer's lock-loss path
  to the same rule. A kept average that completes after the fault is not
  given to the model's discrimination, and what the discrimination unit does
  with it is not checked. A frame cut from the channel by a retune is accepted up to the
  shortest ring write latency, which includes the ring's own write path,
  so a ring that lost the last write of a frame in those few cycles before
  a retune would pass. In the search group no frame was cut by a retune and
  no retune came while a mailbox was busy, so neither rule ran there. Four
  late frames joined their average.
* The reset cases skip most of the 10 ms PHY reset after each core reset
  by moving its counter ahead. The full wait is simulated once, at start-up.
* A lost ``rgmii_rxc`` while the engine is reading a frame is run only in
  the Ethernet unit testbench, not at the top level.
* The access during the clock stop ends through the reset of the core half,
  which comes 0.7 us after it, so the 256-cycle timeout is not reached at
  the top level.
* Only the bus group has a PHY model that answers MDIO. In the other groups
  MDIO is pulled up, so the scan finds no PHY and the setup is skipped.
* The front end does not change its rate to a wrong value. The receive unit
  testbench covers that case.
* The cell models have no delays, so the LVDS skews test the receiver's
  alignment logic and not the timing budget of the pads.
* The first sample of a retune is taken from the probe of ``retune_valid``,
  following the RTL's rule that a sample presented in the same cycle counts.
  The specification gives the first sample only relative to the retune, and
  the frames' first indices, which are compared, confirm it.
