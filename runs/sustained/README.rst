Sustained-rate run
==================

The sustained-rate run drives the whole engine at its worst load in
Verilator: eight channels at D = 64 with 50% overlap on the 50 MS/s input,
N = 16 and K = 3, run by the scheduler over a list of 16 candidates, so that
every channel finishes two candidates and retunes between them. Thirteen
candidates hold a tone of the phase stream, so spurs are declared. Once every
channel has completed its first average, the front-end clock stops for 20 us
while the FFT reads a frame, and all eight channels restart together. Every
average and every spur record is compared with the model. The verification
document (section Sustained-rate run) lists the checks.

The run passed with 94 of 94 checks on the RTL of commit ``bc647b4``. It
sustained the input rate without an overrun or a lost frame, and its longest
frame wait leaves a margin of 2.04 for the max-hold pass. A run on the RTL of
commit ``ab84a72``, before the last changes to the ring, the channel, the
discrimination unit and the control block, gave the same rates, waits and
comparisons.

Second release: the max-hold trace
----------------------------------

The sustained-rate run of the release of commit 1c4080b (``runs/release``)
is the same search on the RTL with the max-hold trace, where every pass makes
four SRAM accesses per bin in the 67-cycle period. Its check no longer
doubles the measured passes. It measures the worst frame wait and checks it
directly against the ring's 2,047 spare samples, and it compares both SRAM
traces of every average with the model. It passed with 155 of 155 checks in
2,966 s (2,841 s of run after the build), 321.3 ms of simulated time.

.. list-table::
   :header-rows: 1

   * - Figure
     - First release (``bc647b4``)
     - Second release (``1c4080b``)
   * - Frames read after the restart
     - 3,036.9 frames/s
     - 3,050.9 frames/s (375 in 122.9 ms)
   * - Frames read on the second candidates
     - 3,020.6 frames/s
     - 3,038.4 frames/s (376 in 123.7 ms)
   * - Frames lost outside the clock stop, overruns
     - 0, 0
     - 0, 0 (3 of 912 lost with the rings at the stop)
   * - Worst frame wait
     - 689.0 us, 538 samples
     - 1,235.0 us, 965 samples of 2,047 spare, margin 2.12
   * - Ring fill at most
     - 
     - 5,060 of 6,143 samples
   * - Pass time per frame
     - 9,034 cycles (testbench of the unit)
     - 17,184 cycles (190.9 us) on average over 906 passes, 17,194 at most
   * - Passes at 3,051.8 frames/s
     - 31% of ``clk_core``
     - 58.3% of ``clk_core``
   * - SRAM bus load during the search
     - 
     - 0.512 accesses per ``clk_core`` cycle (14,295,680 in 27,923,538)
   * - Averages compared
     - 56 from the tap
     - 56 from the tap, 56 with both SRAM traces equal to the model
   * - Spur records
     - 13 of 13 equal
     - 13 of 13 equal
   * - Lost clock detected after
     - 0.99 us
     - 0.99 us, all eight channels restarted together

::

   result: worst frame wait 1235.0 us (channel 7, frame ready at 112.962 ms, read from 1043.9 us after), 965 samples arriving meanwhile against 2047 spare in the ring of 6144, margin 2.12
   result: pass time per frame 17184 cycles (190.9 us) on average over 906 passes, passes take 58.3% of clk_core at 3051.8 frames/s
   result: bus load 0.512 SRAM accesses per clk_core cycle, 14295680 accesses in 27923538 cycles of the search
   result: traces compared, 56 averages with both traces in the SRAM, 56 equal to the model, 56 from the tap

The measured wait of 1,235 us sits below the specification's design figure
of 1,866 us at 70% bus efficiency and close to the 1,383 us derived from the
measured schedule. The run counts six frames served during the worst wait,
where the derivation counts seven passes. The bus load of 0.512 is below the 4 x 12.5 M /
90 M = 0.556 of a fully accumulating search, because the first frame of every
average only writes.

The first release's run, whose figures follow, is kept as it was recorded.

Command and build
-----------------

::

   tb/top/sustained.sh          # make sustained

The script builds the testbench into ``build/tb/top/sustained`` with two
compile jobs and runs ``tb/top/run.sh long`` with ``LONG_MS=360`` and a
wall-time limit of 4,800 s. It fails when a check fails, when the run is cut
short, or when one of its result lines is missing.

Each run was made in a fresh export of its commit (RTL, cell models, model
library and build scripts) with the testbench files below, which were not
yet committed. Both ran on one core of a 15-core 2.0 GHz Xeon that other jobs
kept loaded.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256, first 16 digits, at ``bc647b4``
     - at ``ab84a72``
   * - ``tb/top/long_run.cpp``
     - ``b996aa2037bfa554``
     - same
   * - ``tb/top/bench.h``
     - ``fe01c63da5fb37d6``
     - ``896c5639f818db88``
   * - ``tb/top/bench.cpp``
     - ``ca42aee464390137``
     - same
   * - ``tb/top/probes.vlt``
     - ``5e20f66bb9902620``
     - ``f2ee716b565e53b5``
   * - ``tb/top/run.sh``
     - ``8642604bb52b2e3d``
     - same
   * - ``tb/top/sustained.sh``
     - ``20a82c22a3b82383``
     - same

The two later versions of ``bench.h`` and ``probes.vlt`` add accessors and
probes for other runs, which the sustained-rate run does not use. The commits
are ``bc647b468342f4e0462eea9510df68cbd7867589`` and
``ab84a728aeceb02eba848c4a31828742ff112f23``. The testbench files of the
``bc647b4`` run are those committed in ``b59aea7``, whose RTL differs from
``bc647b4`` only in the Ethernet unit, and its PLL cell model in a lock-loss
hook.

Simulated length
----------------

The run ends when the search has ended, so its length follows from the
candidates. A candidate needs 3 x 16 = 48 frames, which is
64 + 4,096 + 47 x 2,048 = 100,416 output samples, or 128.5 ms of input at
D = 64, plus about 1 ms for the last passes and the judgement. The start
takes 10.4 ms (mostly the 10 ms PHY reset), the first average of every
channel completes 44.7 ms after the search starts, and the stop comes 5 ms
later, when the second averages have taken a frame. The restart then begins
the first candidates again, so the search ends near
60.4 + 2 x 130 = 320 ms. The run took 321.3 ms.

A shorter run is possible only by giving up part of the test. Two candidates
per channel are the least that shows retunes under load, and stopping the
clock in the first frames of the search would save 45 ms but leave no
average in progress to void and no peak in the tables to clear.
``LONG_MS=360`` is a limit with 12% to spare. The run took 2,179 s of wall
time on ``bc647b4`` (6.8 s per simulated millisecond) after a 69 s build, and
2,768 s on ``ab84a72`` under a heavier load, well inside the 4,800 s limit.

Results
-------

Lines from the run on ``bc647b4``:

::

   result: frames taken after the restart, 373 in 122.8 ms, 3036.9 frames/s, rings completed 376 (3061.3 frames/s), input rate 8 x 381.47 = 3051.8 frames/s
   result: frames taken on the second candidates, 376 in 124.5 ms, 3020.6 frames/s, rings completed 377 (3028.7 frames/s), input rate 8 x 381.47 = 3051.8 frames/s
   result: worst frame wait 689.0 us (channel 7, frame ready at 173.253 ms, read from 589.2 us after), 538 samples arriving meanwhile against 2047 spare in the ring of 6144
   result: ring fill at most 4634 of 6143 samples (538 beyond a frame), frames served during the worst wait 6, of them 6 adding to an average
   result: averaging passes, first frame of an average up to 8983 cycles (99.8 us), later frames up to 8983 cycles (99.8 us), mean 8977 cycles over 840
   94 passed, 0 failed

The table compares the run with the 200 ms long run of the verification
document, which had N = 1 and was made before the discrimination unit and the
scheduler were wired in.

.. list-table::
   :header-rows: 1

   * - Figure
     - 200 ms long run, N = 1
     - Sustained-rate run
   * - Simulated time
     - 210.4 ms
     - 321.3 ms
   * - Wall time, one core
     - 1,272 s
     - 2,179 s
   * - Checks
     - 614 of 614
     - 94 of 94
   * - Candidates finished
     - none (tuned by hand)
     - 16, two on every channel
   * - Averages compared with the model
     - 579 (2,371,584 bins)
     - 56 (229,376 bins)
   * - Spur records compared with the model
     - none
     - 13 of 13, one for each candidate with a tone
   * - Receiver samples compared with the model
     - 10,510,019
     - 16,055,582
   * - SRAM accesses checked by the SRAM model
     - 2,375,049 writes
     - 3,440,640 reads, 3,735,552 writes
   * - Lost clock detected after
     - not recorded
     - 0.99 us, all eight channels restarted in one cycle 31.6 us after the
       stop, 8 averages voided
   * - Frames read by the FFT, eight channels running
     - 3,054 frames/s (averages)
     - 3,036.9 and 3,020.6 frames/s in two windows of 123 and 125 ms,
       against 3,051.8 from the input
   * - Frames completed by the rings and not read
     - not recorded
     - 3 of 915, all lost with the rings at the clock stop
   * - Longest frame wait
     - 892 us, from the last sample to the average
     - 689.0 us, from the ring's count to the end of the read
   * - Samples arriving meanwhile, and the most a ring held
     - 
     - 538, and 4,634 of 6,143
   * - Ring overruns
     - 0
     - 0

Both rate windows lie within the 8.5 frames that the ends of a window allow
(3,051.8 x 0.1228 s = 374.8 expected, 373 read). Each retune came 0.2 to
0.9 ms after the last sample of the candidate's final frame, long before the
next frame of the old tuning was complete, so no frame was released unread.

The longest wait occurs whenever all eight channels have a frame ready at
once, which happens at the start of the search, after the restart and at
every later frame of the candidates that started together. Channel 7, last
in the round, waits 589.2 us for its read to start and 99.8 us for the read,
which is paced by the pass of channel 6. The second candidates started one
pass apart, because each channel retunes when its own K-th average is
judged, so their frames queue less.

Margin for the max-hold pass
----------------------------

The wait of the last frame holds six passes of the averaging unit, 598.5 us
together, and 90.5 us for the read of the first frame and the FFT latency
before its pass starts. A pass is 8,983 cycles, 256 blocks of 35 cycles (16
reads, an idle cycle, 16 writes and two idle cycles) and 23 cycles of fetch
and drain. The ring has 6,144 - 4,096 - 1 = 2,047 spare samples, and the
channel delivers 0.78125 samples/us.

The max-hold trace adds a read and a write per bin to every pass. With every
pass in the wait doubled, as the specification assumes, the wait becomes

   689.0 + 598.5 = 1,287.5 us, or 1,006 samples, a margin of 2,047 / 1,006 = 2.04.

If the unit keeps its block schedule with 32 reads and 32 writes per block of
16 bins, a pass is 256 x 67 + 23 = 17,175 cycles (190.8 us), and the wait is
90.5 + 6 x 190.8 = 1,235.5 us, 965 samples, a margin of 2.12.

At the specification's 70% bus efficiency a max-hold pass is 260 us. With the
six passes measured here the wait is 90.5 + 6 x 260 = 1,650.5 us, 1,289
samples, a margin of 1.59. The specification's own derivation counts seven
passes and a 45.5 us read, 1,866 us and 1,458 samples, a margin of 1.40, and
remains the design figure. The 6,144-sample ring of findings N4 and B2
therefore holds the max-hold wait on all three counts. The max-hold pass is not built, so these figures
are derived from the measured wait and were not simulated.

Planted faults
--------------

The checks of the run were tried on the bad inputs below. The first four
rows were run on ``ab84a72`` and the others on ``bc647b4``. A limit below
the full length cuts the search short, so the checks that need the whole
search fail with it. RTL faults were
planted in a copy of the sources through ``RTL_ROOT``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``TOP_PLANT=rate`` (the measured rate counted 1.5 times), full
       length
     - 92 passed, 2 failed: both rate checks (4,555.4 and 4,530.9
       frames/s)
   * - Length limit of 75 ms, an earlier version of the run
     - 6 failed: all sixteen candidates visited, SPUR_COUNT, the candidate
       flags, every channel finished two candidates, both rate checks
   * - ``SUSTAINED_TIMEOUT=30``
     - ``sustained.sh`` exits 1 with no result line
   * - Control: no restart after a fault (the ``restart`` plant of
       ``tb/top/plants.sh``), 80 ms limit
     - 38 passed, 9 failed: all eight channels restarted, restarted
       together, the average in progress voided, and the checks that need
       the whole search
   * - Averaging: blocks of 99 cycles instead of 35 (``PERIOD`` of
       ``ssa_avg`` 6 x 16 + 3), full length
     - 93 passed, 1 failed: the max-hold check (passes of 281.9 us,
       worst wait 1,778.5 us, 1,389 samples, derived margin 0.76)
   * - Averaging: blocks of 163 cycles instead of 35, 80 ms limit
     - 27 passed, 20 failed: ring overruns on every channel, the worst wait
       leaves room (3,586.9 us, 2,802 samples), the max-hold check, both
       rate checks, averages that differ from the model or never completed,
       and the checks that need the whole search
   * - ``TOP_PLANT=reply_status`` (the status of every reply inverted),
       62 ms limit
     - 29 passed, 17 failed: the settings committed, the search started and
       stopped, candidates 0 to 7 held, the overrun check, and the checks
       that need the whole search
   * - ``TOP_PLANT=model_record`` (the bin of every model record raised by
       one), 195 ms limit
     - 65 passed, 5 failed: all 7 records differ from the model, and the
       checks that need the whole search

These checks were not seen failing in this run: the lost clock detected
within 10 us and the epoch raised, no average completed across the loss,
EPOCH and FAULTS at the end, and every completed frame read. The short run
has planted faults for the detection and the epoch, but with checks of its
own.

What was not checked
--------------------

* The max-hold pass does not exist, so its wait is derived, not measured.
* One seed (7) and one stop point were run. A stop during a retune
  handshake or during a discrimination pass is not part of this run.
* Held spectra were not read during the run, so host reads competing with
  the passes at full load are not covered here.
* Only D = 64 was run. Mixed decimations load the FFT less.
* The wait is measured from the ring's complete count, one ``clk_sample``
  cycle after the last sample is written, to the release. The 200 ms run
  measured to the end of the average instead, so the two figures differ in
  what they include.
* The uncommitted RTL changes in the working tree at the time (FFT reader,
  Ethernet) were not part of either run.
