Full-size place and route
=========================

Every run below used Yosys 0.69 (``synth_ecp5 -nowidelut``) and
nextpnr-ecp5 0.11.1 with ``--85k --package CABGA554 --speed 8``, the frozen
LPF and the internal clock constraints. Runs 1 and 2 used
``--timing-allow-fail``. From run 3 on, no run uses it or
``--ignore-loops``, so a failing clock or a hold violation ends nextpnr with
an error status after the routed outputs are written. nextpnr-ecp5 prints a
hold line only when it finds a violation (see ``hold_check.rst``).

Run 1: first full run
---------------------

``make full`` from a clean checkout of commit 3476381, with the static
placer, the vertical-split region script and seeds 1 to 4 side by side. That
netlist has no discrimination unit and no scheduler, which were added later
the same day.

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
   * - 1
     - routed in 2,819 s after 1,044 s of annealing, timing failed
     - 64.11 MHz (FAIL at 100)
     - 85.33 MHz (FAIL at 90)
     - 162.68 MHz
     - 149.61 MHz
   * - 2
     - placer did not converge: 19.5% of the block RAMs still overlapped
       after two hours, stopped
     -
     -
     -
     -
   * - 3
     - routed in 2,328 s after 920 s of annealing, timing failed
     - 70.97 MHz (FAIL at 100)
     - 79.90 MHz (FAIL at 90)
     - 174.19 MHz
     - 135.83 MHz
   * - 4
     - router stalled with 164,000 arcs left after 40 minutes, stopped
     -
     -
     -
     -

Seed 1 is the committed seed. Its worst ``clk_sample`` path ran from a
ring's frame publish logic to the clock enable of its tag entries (15.60 ns),
and its worst ``clk_core`` path from a ring's read count through the ready
test into the FFT arbiter (11.72 ns)::

   Info: clk-to-q  0.40  0.40 Source g_channel[1].u_ring.publish_..._TRELLIS_FF_Q.Q
   Info:    setup  0.00 15.60 Source g_channel[1].u_ring.entries.0.22_DO_1_..._TRELLIS_FF_Q.CE
   Info: clk-to-q  0.40  0.40 Source g_channel[4].u_ring.read_count_TRELLIS_FF_Q_1.Q
   Info:    setup  0.00 11.72 Source u_fft.reader.tuning_match_LUT4_C_1_Z_TRELLIS_FF_Q.CE

Utilization of seed 3 (seed 1 is the same netlist)::

   TRELLIS_COMB   47206/ 83640    56%
   TRELLIS_FF     47126/ 83640    56%
   DP16KD           164/   208    78%
   MULT18X18D       102/   156    65%

Seed 3's worst ``clk_sample`` path ran inside a frame ring, from the frame
publish logic through the ring's occupancy test to the write enable of its
block RAM::

   Info: clk-to-q  0.40  0.40 Source g_channel[4].u_ring.publish_..._TRELLIS_FF_Q.Q
   Info:    setup  0.13 14.09 Sink g_channel[4].u_ring.memory.0.5.WEA

Its worst ``clk_core`` path started at a ring's block RAM output (4.26 ns
clock-to-output, no output register) and ran through the 12-way depth mux
into the FFT window::

   Info: clk-to-q  4.26  4.26 Source g_channel[0].u_ring.memory.0.1.DOB1
   Info:    setup  0.00 12.52 Sink u_fft.window.x_q_TRELLIS_FF_Q_10.DI

The crossing check passed on seeds 1 and 3: 687 crossing endpoints under
the 36 listed patterns, every delay under the shorter period less 1 ns, and
at most 0.46 ns of skew on a gray-coded bus (seed 3). The placement picture
of seed 1 is ``run1_seed1_placement.png`` (channels blue, FFT green,
averaging orange, Ethernet yellow, control pink, receiver amber). The channels fill the front
region and the lower right of the back region stays empty.

Runs before run 1
-----------------

The same netlist family was tried first by hand, one seed at a time.

.. list-table::
   :header-rows: 1

   * - Try
     - Result
     - Fix that followed
   * - Static placer, front region to column 70
     - penalty grew without end after 1,600 iterations
     - The front units need 130 EBR and the columns up to 70 hold 116, so
       the front region was widened to column 84 (140 EBR there).
   * - Static placer, front region to column 84
     - placed in 33 minutes, router stalled near 22,000 arcs after an hour
     - Fan-out was read from the netlist: the sample reset reached 5,429
       sinks, the core reset 4,095 and the FFT pipeline enable 6,488, all
       on fabric routing. The three now go through DCCA global buffers.
   * - Heap placer, router2, no regions, four threads
     - router2 overuse grew from 10,643 to 11,424 wires over four
       iterations, stopped
     - none, the static placer stayed
   * - Static placer, no regions, with the global buffers
     - routed in 2,206 s, ``clk_sample`` 59.87 MHz and ``clk_core``
       77.25 MHz
     - The worst paths were the ring occupancy test (16.7 ns) and the
       ring-ready test into the FFT arbiter (12.9 ns).

Run 2: the CI build settings on a later netlist
------------------------------------------------

``flow/ci_build.sh`` from a clean checkout of commit 4b700c1, which has the
discrimination unit, the scheduler, the three global buffers and the
registered full, ready and tag tests of the ring, but not yet the ring's
registered block RAM output or oldest start. Seed 1, static placer, region
script, ``--timing-allow-fail``. It took 4,432 s in all (827 s of annealing,
2,800 s of routing) and the bitstream packed (1,737,291 bytes). No routed
netlist is written by this flow, so there is no placement picture.

.. list-table::
   :header-rows: 1

   * - Clock
     - Run 1 seed 1
     - Run 2 seed 1
   * - ``clk_sample`` (100 MHz)
     - 64.11 MHz
     - 86.33 MHz
   * - ``clk_core`` (90 MHz)
     - 85.33 MHz
     - 84.07 MHz
   * - ``clk_eth_tx`` (125 MHz)
     - 162.68 MHz
     - 160.44 MHz
   * - ``clk_eth_rx`` (125 MHz)
     - 149.61 MHz
     - 140.55 MHz

Utilization::

   TRELLIS_COMB   55483/ 83640    66%
   TRELLIS_FF     55957/ 83640    66%
   DP16KD           187/   208    89%
   MULT18X18D       110/   156    70%

The worst ``clk_core`` path was the ring's block RAM output into the FFT
window again (11.90 ns), which the next commit removed. The worst
``clk_sample`` path (11.58 ns) ends in a channel's clip logic after the
ring's tuning compare, and needs a closer look::

   Info: clk-to-q  4.26  4.26 Source g_channel[0].u_ring.memory.0.3.DOB6
   Info:    setup  0.00 11.90 Source u_fft.window.x_i_TRELLIS_FF_Q_15.DI
   Info: clk-to-q  0.40  0.40 Source g_channel[1].u_ring.sequence_tuning_TRELLIS_FF_Q_7.Q
   Info:    setup  0.00 11.58 Source g_channel[1].u_channel.held_clipped_..._CCU2C_...

Fixes made after run 1
----------------------

The ring now registers its full test (outputs of a channel are at least two
cycles apart, which a simulation assertion checks), registers its ready and
tag outputs, and takes its block RAM output straight into a fabric register
while keeping the two-cycle read latency. Run 2 has the global buffers and the
first two ring fixes. The RAM output register and the registered oldest
start are not yet in a full run. The next steps are a full run of the current
netlist with the discrimination unit and scheduler, and a look at the
channel's retune clear, which still reaches 1,542 sinks in each channel.

Run 3: the first run without the timing waiver
----------------------------------------------

``make full`` at commit 8067c73 (the netlist of 5b1fa18 with the ring's
registered block RAM output and oldest start), seeds 1 to 4 side by side with
two threads each and a 150-minute limit per seed, rings still held in the
front region.

.. list-table::
   :header-rows: 1

   * - Seed
     - Result
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Hold
   * - 1
     - routed, 756 s annealing, 2,006 s routing
     - 92.20 MHz (FAIL)
     - 86.91 MHz (FAIL)
     - 193.84 MHz
     - 151.91 MHz
     - no violation reported
   * - 2
     - routed after a long tail of congestion (about 4,000 arcs left for
       20 minutes)
     - 89.55 MHz (FAIL)
     - 97.71 MHz
     - 194.48 MHz
     - 149.88 MHz
     - no violation reported
   * - 3
     - placer stuck with 17.1% of the block RAMs (32 of 187) overlapping,
       stopped after 14 minutes
     -
     -
     -
     -
     -
   * - 4
     - routed, 1,262 s annealing, 2,105 s routing
     - 88.21 MHz (FAIL)
     - 100.81 MHz
     - 163.37 MHz
     - 149.23 MHz
     - no violation reported

The worst endpoints were ranked with ``flow/endpoints.py``, which reads the
latest arrival at every register input from nextpnr's detailed net timings
(it agrees with nextpnr's critical path on both clocks). On seed 1, 91
``clk_sample`` endpoints failed, all in the frame rings' write side (74) and
in registers of a channel that synthesis named after the ring's nets (17):
the path starts at the ring's ``sequence_tuning``, runs through the tuning
compare and the saturation count and ends at the clock enables of the
publish and sequence registers (10.85 ns). On ``clk_core`` 15 endpoints
failed, all clock enables of ``u_disc.track``, at the end of a path from the
scheduler's candidate start through the discrimination unit's take decision
(11.51 ns, 1.65 ns of it logic)::

   Info:   clk-to-q  0.40  0.40 Source g_channel[6].u_ring.sequence_tuning_TRELLIS_FF_Q_6.Q
   Info:      setup  0.00  10.85 Source g_channel[6].u_ring.publish_..._TRELLIS_FF_Q_1.CE
   Info:   clk-to-q  0.40  0.40 Source u_sched.write_entry_..._TRELLIS_FF_Q_1.Q
   Info:      setup  0.00  11.51 Source u_disc.track.previous_sum_TRELLIS_FF_Q_22.CE

Seed 4 failed on the same ring path (11.34 ns) and met ``clk_core``. No hold
violation was reported on either routed seed. Seed 3's block RAMs never
settled: the front region held 130 EBR on its 144 sites. Placement alone of
the same netlist with the rings left out of both regions converged on seeds
2 and 3, and so did a front region widened to column 93 on seed 3 after a
longer stall. The crossing check first failed with 64 faults, every one a
crossing through logic whose capture register synthesis had renamed. With
the launching registers traced through the routed netlist, seeds 1 and 4
pass: 679 crossing endpoints, all listed and within their bounds.

Fixes that followed, each in the next run:

.. list-table::
   :header-rows: 1

   * - Path or fault
     - Run 3
     - Fix
   * - ring tuning compare into the publish enables
     - 10.85 ns (seed 1), 11.34 ns (seed 4)
     - the ring registers its inputs, the tuning compare and the hop and
       frame-end tests (ring alone: 192.8 and 183.7 MHz on ``clk_sample``)
   * - scheduler candidate start into the tracker's enables
     - 11.51 ns (seed 1)
     - the tracker starts from a register, and its wide registers no longer
       take the start
   * - channel retune clear, 1,542 sinks per channel
     - not on a failing path
     - removed from the integrators, which the combs make independent of
       their start state, and replicated into six copies of at most 52
   * - block RAMs overlapping in the front region
     - seed 3 stopped
     - frame rings left free of both regions

The placement picture of seed 1 is ``run3_seed1_placement.png`` (rings in
white, in the overlap of the two regions).

Run 4: rings free of both regions
---------------------------------

``flow/full.sh`` on the tree of commit 5aba629 (ring and channel fixes,
registered tracker start, rings left out of both regions), seeds 1 to 4 with
two threads each. Every seed placed and routed, in 638 to 995 s of annealing
and 1,330 to 1,685 s of routing. No hold violation was reported.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Crossings
   * - 1
     - 88.12 MHz (FAIL)
     - 89.62 MHz (FAIL)
     - 192.60 MHz
     - 166.72 MHz
     - pass
   * - 2
     - 88.40 MHz (FAIL)
     - 89.23 MHz (FAIL)
     - 185.05 MHz
     - 154.87 MHz
     - pass
   * - 3
     - 88.80 MHz (FAIL)
     - 90.28 MHz
     - 192.72 MHz
     - 158.70 MHz
     - pass
   * - 4
     - 87.15 MHz (FAIL)
     - 82.26 MHz (FAIL)
     - 189.72 MHz
     - 159.44 MHz
     - three held crossings at 9.01 to 9.17 ns

The tuning-compare path and the tracker path of run 3 are gone. On every
seed the failing ``clk_sample`` endpoints are now in the frame rings' write
side again (25 to 72 endpoints, worst 11.26 to 11.48 ns), because the free
rings spread between the channels and the FFT: the worst path of seed 4
crosses the die six times between columns 46 and 81 in six LUT levels::

   Info:   clk-to-q  0.40  0.40 Source g_channel[3].u_channel.out_valid_..._TRELLIS_FF_Q.Q
   Info:    routing  2.64  10.28 Net g_channel[3].u_ring.full_next_... (46,54) -> (81,71)
   Info:      setup  0.00  11.48 Source g_channel[3].u_ring.full_next_..._TRELLIS_FF_Q.CE

The failing ``clk_core`` endpoints are in the FFT output stage (one to six
endpoints, worst 12.16 ns on seed 4), on a path from the reader's tuning
match through the output buffer's hold and write-done decisions, which
spans rows 6 to 67 of the back region.

The three held crossings of seed 4 exceeded the one-period limit that the
check then applied to every crossing. Held data is stable for two
destination cycles before the synchronized flag that qualifies it is seen,
so the check now gives held crossings twice the shorter period less 1 ns.

Fix that followed: the rings go back into the front region, which is
widened to column 93 so that its 130 EBR fill 81% of the 160 sites rather
than 90% of 144 (placement alone of run 3's netlist converged on seed 3 with
it). The placement picture of seed 1 is ``run4_seed1_placement.png``.

Run 5: rings in a front region widened to column 93
---------------------------------------------------

``flow/full.sh`` on the tree of commit 4d81027 with the front region to
column 93 and the rings in it (committed as 83d5f71), seeds 1 to 4 with two
threads each. All four seeds placed (727 to 892 s of annealing). Seed 3 met
every clock with no hold violation and passed the crossing check, the first
seed to do so.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Result
   * - 1
     - 
     - 
     - 
     - 
     - still routing when the release run started, stopped
   * - 2
     - 98.81 MHz (FAIL)
     - 99.25 MHz
     - 158.23 MHz
     - 167.17 MHz
     - one endpoint 0.12 ns short
   * - 3
     - 108.26 MHz
     - 90.75 MHz
     - 174.37 MHz
     - 152.95 MHz
     - every clock met, no hold violation, crossings pass
   * - 4
     - 85.20 MHz (FAIL)
     - 101.91 MHz
     - 176.93 MHz
     - 152.02 MHz
     - 18 endpoints, worst 1.74 ns short

The ring paths of runs 3 and 4 are gone, and no ``clk_core`` endpoint fails
on any routed seed, with the tracker and the registered start of run 3's
fix in place. Both failing seeds miss on the same path, from the channel's
sample count through its compare and ``taken`` into the 49 clock enables of
the channel's tag. On seed 4 one LUT of it was placed 58 columns away::

   Info:   clk-to-q  0.40  0.40 Source g_channel[7].u_channel.taken_error_..._TRELLIS_FF_Q_1.Q
   Info:    routing  4.82  7.93 Net g_channel[7].u_channel.taken_error_LUT4_D_Z[2] (18,31) -> (76,81)
   Info:      setup  0.00  11.74 Source g_channel[7].u_channel.tag_TRELLIS_FF_Q_1.CE

The other failing endpoints of seed 4 are the half-band's multiplier
products (0.32 ns short). Fix that followed: the compare now drives one
register, ``tag_load``, which loads the tag a cycle later (commit 758fadd).
The placement picture of seed 3 is ``run5_seed3_placement.png``.

Release run: the committed netlist on four seeds
------------------------------------------------

``make full`` inside ``make release``, from a clean clone of commit
758fadd (run 5's region script, the channel's registered tag load, the ring
read path registered at the region boundary, the FFT output's registered end
of frame and the scheduler's candidate-list clear). All four seeds placed
(704 to 820 s of annealing) and routed (1,194 to 2,375 s). No seed met every
clock, and no hold violation was reported on any seed. The crossing check
passed on all four, the I/O register check found all 81 pins in place on
seed 1, and seed 1's bitstream packed (1,744,559 bytes).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Failing endpoints
   * - 1 (committed)
     - 95.59 MHz (FAIL)
     - 100.43 MHz
     - 180.73 MHz
     - 120.08 MHz (FAIL)
     - 24 channel multiplier products, 1 in the receive MAC
   * - 2
     - 89.88 MHz (FAIL)
     - 97.08 MHz
     - 184.50 MHz
     - 133.30 MHz
     - 35 channel multiplier products
   * - 3
     - 102.55 MHz
     - 82.67 MHz (FAIL)
     - 186.25 MHz
     - 138.08 MHz
     - 4 in the discrimination unit
   * - 4
     - 96.23 MHz (FAIL)
     - 100.60 MHz
     - 170.77 MHz
     - 132.45 MHz
     - 13 channel multiplier products

The channel's tag enable of run 5 is gone. Every failing ``clk_sample``
endpoint is now a product register of a channel's FIR, half-band or mixer
multiplier. yosys leaves the operand and product registers of a
MULT18X18D in the fabric, and the placer put the multiplier in a DSP row up
to 59 rows from both of its registers, so that each side has 3.3 to 4.4 ns
of routing around the multiplier's 3.07 ns::

   Info:   clk-to-q  0.40  0.40 Source g_channel[6].u_channel.fir.operand_low_TRELLIS_FF_Q_3.Q
   Info:    routing  3.64  4.03 Net g_channel[6].u_channel.fir.operand_low[3] (49,93) -> (44,34)
   Info:      logic  3.07  7.10 Source g_channel[6].u_channel.fir.operand_low_MULT18X18D_A9.P7
   Info:    routing  3.36  10.46 Net g_channel[6].u_channel.fir.operand_low_MULT18X18D_A9_P9[7] (44,34) -> (44,85)

Seed 3's ``clk_core`` misses on the discrimination unit's record slot
decision after the judgement (12.10 ns from ``judge_channel``), which run 3
seed 2 had shown at 10.23 ns. Seed 1's ``clk_eth_rx`` misses by 0.33 ns on
the receive MAC's control decode (eight LUT levels into the clock enable of
``rx_ctl_rise``).

Three different fixes of ``clk_sample`` have now been made and run at full
size: the ring's registered full, ready and tag tests with global buffers
on three control nets (run 1 to run 2, 64.1 to 86.3 MHz), the ring's
registered block RAM output and oldest start (run 3, 92.2 MHz), and the
ring's registered tuning compare with the region change and the channel's
registered tag load (runs 4, 5 and the release, met on run 5 seed 3 at
108.26 MHz and on release seed 3 at 102.55 MHz). The target stays open on
the committed seed with the multiplier register placement as its cause. The
next step is to instantiate the MULT18X18D with its input and output
registers enabled, so that the operand and product registers sit inside
the DSP block.

The placement picture of the committed seed is
``release_seed1_placement.png``.

Run 6: channel multipliers with their own registers
---------------------------------------------------

``flow/full.sh`` from a clean clone of commit eece640 (the release netlist
with every channel multiplier an ``ssa_mult18``, a MULT18X18D with both
input registers and the output register inside the DSP block), seeds 1 to 4
with two threads each. Every seed placed (526 to 656 s of annealing) and
routed (1,394 to 1,723 s). Every seed met every clock, no hold violation was
reported, the crossing check passed on all four, the I/O register check
found all 81 pins in place on seed 1, and seed 1's bitstream packed
(1,731,968 bytes).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
   * - 1 (committed)
     - 105.14 MHz
     - 92.48 MHz
     - 169.23 MHz
     - 144.59 MHz
   * - 2
     - 104.25 MHz
     - 94.84 MHz
     - 177.12 MHz
     - 150.13 MHz
   * - 3
     - 114.05 MHz
     - 100.43 MHz
     - 176.34 MHz
     - 139.72 MHz
   * - 4
     - 103.59 MHz
     - 99.09 MHz
     - 188.54 MHz
     - 125.77 MHz

Against the release run, the committed seed went from 95.59 to 105.14 MHz on
``clk_sample``. No multiplier product is among the endpoints within 1 ns of
failing. The worst ``clk_sample`` path of seed 1 is now the channel's
output limiter (9.51 ns, 2.81 ns logic), and the worst ``clk_core`` path is
the discrimination unit's judged channel into the sweep step enable
(10.81 ns), which the registered release decision of commit 3225e0e
shortens::

   Info:   clk-to-q  0.40  0.40 Source g_channel[2].u_channel.shifted_TRELLIS_FF_Q_2.Q
   Info:    routing  1.35  8.38 Net g_channel[2].u_channel.clipped (44,77) -> (55,75)
   Info:      setup  0.00  9.51 Source g_channel[2].u_channel.held_i_TRELLIS_FF_Q_3.M
   Info:   clk-to-q  0.40  0.40 Source u_disc.judge_channel_TRELLIS_FF_Q_1.Q
   Info:    routing  1.74  10.04 Net u_disc.sweep.fetch (109,31) -> (124,19)
   Info:      setup  0.00  10.81 Source u_disc.sweep.step_TRELLIS_FF_Q_3.CE

The margins are thin on two seeds: ``clk_core`` on seed 1 (0.30 ns) and
``clk_eth_rx`` on seed 4 (0.05 ns, the receive MAC's ``frame_dropped``
enable). Utilization is the same on every seed::

   TRELLIS_COMB   56017/ 83640    67%
   TRELLIS_FF     54552/ 83640    65%
   DP16KD           188/   208    90%
   MULT18X18D       110/   156    70%

nextpnr reports no path on the 200 MHz edge clock, as in every earlier run.
The placement picture of seed 1 is ``run6_seed1_placement.png``.

Run 7: registered release decision and receive address compare
--------------------------------------------------------------

``flow/full.sh`` from a clean clone of commit 3225e0e (run 6's netlist with
the discrimination unit's registered release decision and the receive MAC's
registered destination compare), seeds 1 to 4 with two threads each, beside
a CI run for its first ten minutes. Every seed placed (532 to 868 s of
annealing) and routed (1,354 to 2,901 s). Seeds 1, 2 and 4 met every clock,
seed 3 missed ``clk_core``. No hold violation was reported, the crossing
check passed on all four, the I/O register check found all 81 pins in place
on seed 1, and seed 1's bitstream packed (1,735,015 bytes).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
   * - 1 (committed)
     - 105.20 MHz
     - 100.60 MHz
     - 179.34 MHz
     - 185.32 MHz
   * - 2
     - 104.11 MHz
     - 102.93 MHz
     - 174.92 MHz
     - 175.07 MHz
   * - 3
     - 106.48 MHz
     - 83.79 MHz (FAIL)
     - 183.55 MHz
     - 184.33 MHz
   * - 4
     - 106.75 MHz
     - 91.16 MHz
     - 179.57 MHz
     - 179.24 MHz

Against run 6, ``clk_core`` on the committed seed rose from 92.48 to
100.60 MHz (the judged channel no longer reaches the sweep step in one
cycle), and ``clk_eth_rx`` went from between 125.8 and 150.1 MHz on the four
seeds to between 175.1 and 185.3 MHz. The committed seed and two others meet every clock with hold.

Seed 3 failed on 16 endpoints, ``keep_refused`` and ``commit_select`` of the
discrimination unit, by up to 0.82 ns. The path starts at the scheduler's
channel state, which reaches the resolution through ``channel_active``, the
judged channel's select and ``ignored``, and it crosses the back region three
times::

   Info:   clk-to-q  0.40  0.40 Source u_sched.finish_entry_..._TRELLIS_FF_DI.Q   (ssa_sched.sv:308)
   Info:    routing  2.27  4.89 Net u_disc.resolve_..._Q[2] (95,64) -> (109,37)
   Info:    routing  2.15  7.72 Net u_disc.resolve_..._Z[3] (109,37) -> (70,43)
   Info:    routing  2.44  10.85 Net u_disc.resolve_..._Z[3] (70,43) -> (93,65)
   Info:      setup  0.00  11.93 Source u_sched.finish_entry_..._TRELLIS_FF_Q.DI   (ssa_disc.sv:423)
   Info: 1.84 ns logic, 10.10 ns routing

Fix that followed (commit 72d4a8d): a stop or a new tuning of the judged
channel is noted in a register each cycle, as a retune already was, and
cancels the release, so the resolution reads no register of the scheduler.
The worst ``clk_sample`` path of seed 1 is the channel's output limiter
again (9.51 ns). The placement picture of seed 1 is
``run7_seed1_placement.png``.

Release of 72d4a8d and run 8: the closing run
---------------------------------------------

The release run of commit 72d4a8d (``runs/release``) placed and routed the
netlist with the judged channel's stop and tuning noted in registers.
Seeds 1, 3 and 4 met every clock with hold, and seed 2 missed ``clk_sample``
by 0.17 ns. Its ``make full`` still failed, because the crossing check
reported on every seed that the bridge answer's listed crossing was missing.
The crossing was there, counted under another pattern after synthesis had
named its capture registers after the averaging header memory. The check was
corrected in commit 23f8ca6.

Run 8 is ``flow/full.sh`` from a clean clone of commit 23f8ca6 (the same RTL,
with the corrected check), seeds 1 to 4 with two threads each and no
other long run beside them. Every seed placed (539 to 694 s of annealing) and
routed (1,754 to 2,519 s), and the timing of every seed equals that of the
release run to the last digit. The crossing check passed on all four seeds,
the I/O register check found all 81 pins in place on seed 1, and seed 1's
bitstream packed (1,730,878 bytes).

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Result
   * - 1 (committed)
     - 114.19 MHz
     - 102.24 MHz
     - 171.32 MHz
     - 175.75 MHz
     - every clock met, no hold violation
   * - 2
     - 98.37 MHz (FAIL)
     - 103.02 MHz
     - 188.57 MHz
     - 182.05 MHz
     - 4 endpoints, worst 0.17 ns short
   * - 3
     - 101.60 MHz
     - 97.59 MHz
     - 160.67 MHz
     - 168.35 MHz
     - every clock met, no hold violation
   * - 4
     - 114.55 MHz
     - 101.73 MHz
     - 187.86 MHz
     - 179.40 MHz
     - every clock met, no hold violation

Seed 3's ``clk_core`` went from 83.79 MHz in run 7 to 97.59 MHz, and no
endpoint of the discrimination unit is within 1 ns of failing on it. On the
committed seed the worst ``clk_sample`` path is a half-band coefficient
address (8.76 ns) and the worst ``clk_core`` path is the tracker's write
enable into its detection registers (9.78 ns)::

   Info:   clk-to-q  0.40  0.40 Source g_channel[6].u_channel.half_band.position_TRELLIS_FF_Q.Q
   Info:      setup  0.00  8.76 Source g_channel[6].u_channel.coefficients.halfband_tap_..._TRELLIS_FF_Q_1.DI
   Info: 0.94 ns logic, 7.82 ns routing
   Info:   clk-to-q  0.40  0.40 Source u_disc.track.write_enable_..._TRELLIS_FF_DI.Q
   Info:      setup  0.00  9.78 Source u_disc.track.detection_..._TRELLIS_FF_CE_2.CE
   Info: 2.02 ns logic, 7.77 ns routing

Seed 2 misses on four clock enables in ring 5, from its registered full test
through ``pending_overlap`` and ``new_sequence``, with 1.29 ns of logic and
8.87 ns of routing between columns 29 and 61 of the front region::

   Info:   clk-to-q  0.40  0.40 Source g_channel[5].u_ring.full_next_..._TRELLIS_FF_Q.Q
   Info:    routing  2.45  2.84 Net g_channel[5].u_ring.full_next_..._Q[3] (61,51) -> (29,33)
   Info:    routing  1.74  7.37 Net g_channel[5].u_ring.new_sequence_LUT4_C_1_Z[1] (55,42) -> (31,32)
   Info:      setup  0.00  10.17 Source g_channel[5].u_ring.new_sequence_..._TRELLIS_FF_Q_1.CE

The ring was not changed for it, since the committed seed and two others
close. Utilization of every seed::

   TRELLIS_COMB   56135/ 83640    67%
   TRELLIS_FF     54598/ 83640    65%
   DP16KD           188/   208    90%
   MULT18X18D       110/   156    70%

The placement picture of seed 1 is ``run8_seed1_placement.png``.

Run 9: the max-hold RTL
-----------------------

Run 9 is ``flow/full.sh`` on a copy of the working tree with the averaging
unit's max-hold trace and the wider decoder, before the pass end was moved
one edge past the last write and before the command engine's bus timeout,
with seeds 1 to 4 on one thread each beside other work. Seeds 2, 3 and 4
placed and routed (1,405 to 2,360 s of routing) and met every clock. Seed 1
was still routing after 100 minutes with 193 nets overused and was stopped,
so its figures are the placer's estimate only, and the run summary, crossing
check and bitstream were not made.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Result
   * - 1
     - 
     - 
     - 
     - 
     - stopped while routing
   * - 2
     - 105.37 MHz
     - 90.66 MHz
     - 187.30 MHz
     - 175.22 MHz
     - every clock met, no hold violation reported
   * - 3
     - 114.05 MHz
     - 97.82 MHz
     - 182.05 MHz
     - 173.25 MHz
     - every clock met, no hold violation reported
   * - 4
     - 106.09 MHz
     - 99.63 MHz
     - 179.99 MHz
     - 176.93 MHz
     - every clock met, no hold violation reported

The averaging unit is not among the worst paths. Seed 2's ``clk_core``
margin was 0.08 ns, on an FFT rotator product whose DSP the placer put 29
columns from its operand registers::

   Info:   clk-to-q  0.40  0.40 Source u_fft.pair[1].twiddle.rotator.a2_TRELLIS_FF_Q_22.Q
   Info:    routing  3.35  3.74 Net u_fft.pair[1].twiddle.rotator.a2[22] (92,68) -> (63,34)
   Info:    routing  4.22 11.03 Net u_fft.pair[1].twiddle.rotator.ac_high_TRELLIS_FF_Q_DI[1] (63,34) -> (92,88)

The rotators' operand and product registers were therefore moved into their
DSP blocks for run 10, as the channels' had been for run 6.

Run 10: rotator registers in the DSP blocks, reverted
-----------------------------------------------------

Run 10 is ``flow/full.sh`` from a clean clone of commit 987ac15, seeds 1 to
4 with two threads each. Seeds 2, 3 and 4 met every clock, with
``clk_core`` up on seed 2 from 90.66 to 99.45 MHz:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
   * - 2
     - 107.16 MHz
     - 99.45 MHz
     - 190.48 MHz
     - 179.79 MHz
   * - 3
     - 104.76 MHz
     - 102.69 MHz
     - 190.48 MHz
     - 168.98 MHz
   * - 4
     - 108.99 MHz
     - 98.46 MHz
     - 186.92 MHz
     - 183.49 MHz

Seed 1 again did not converge in routing (387 nets overused after about an
hour) and was stopped. The crossing check, run by hand on seed 3, failed
with 109 faults, every one a rotator multiplier::

   check_crossings: FAULT crossing u_fft.pair[3].twiddle.rotator.multiply_ac_high.multiplier runs clk_core -> clk_sample, listed as clk_sample -> clk_core

The placer had put rotator multipliers in DSP blocks whose first clock line
already carried a channel multiplier's ``clk_sample``. nextpnr moved the
rotator's registers to the block's third clock and enable (``REG_INPUTA_CLK``
= ``CLK2``, ``CE2`` on ``advance``), so the bitstream clocks them correctly,
but its timing took their clock from ``CLK0`` and treated their paths as
crossings, which it does not time. The rotators went back to fabric
registers (commit ec873c2), the RTL of run 9, because keeping the two clocks
out of shared DSP blocks needs a placement constraint that had no run to
prove it.

Seed 1 did not finish routing in either run, while seed 3 met every clock
in both, so the committed seed is now 3, and a seed gets 90 minutes before it
counts as failed. The run summary now judges such a seed as failing
instead of as a log it cannot read.

Release of 1c4080b: the second release
--------------------------------------

The release run of commit 1c4080b (``runs/release``) made ``make full`` on
seeds 1 to 4 with two threads each, beside the other release parts for its
first 50 minutes. It is the max-hold RTL with the FFT rotators as in run 9,
the pass end one edge after the last write, and the command engine's bus
timeout. The committed seed is 3. Every seed placed and routed, seed 1 this
time within the limit (1,668 to 2,644 s of routing), and the run summary
passed: seeds 1, 3 and 4 meet every clock with hold, and seed 2 misses
``clk_sample``. The crossing check passed on all four seeds, the I/O
register check found all 81 pins on seed 3, and seed 3's bitstream packed
(1,751,201 bytes)::

   summary: 3 of 4 seeds meet every clock with hold (1, 3, 4), committed seed 3 passes
   summary: PASS
   check_crossings: 679 crossing endpoints, 36 listed patterns
   check_io_registers: 81 pins checked, 0 faults
   full: seed 3 packed, 1751201 bytes

``git diff 72d4a8d 1c4080b -- constraints/ doc/pins.rst`` is empty, so the
pins, banks, I/O standards and clock constraints are those of the first
release.

.. list-table:: Run 8 (first release) against the release of 1c4080b
   :header-rows: 1

   * - Figure
     - Run 8
     - Release of 1c4080b
   * - Committed seed
     - 1
     - 3
   * - ``clk_sample``, committed seed
     - 114.19 MHz
     - 106.62 MHz
   * - ``clk_core``, committed seed
     - 102.24 MHz
     - 101.01 MHz
   * - ``clk_eth_tx``, committed seed
     - 171.32 MHz
     - 181.92 MHz
   * - ``clk_eth_rx``, committed seed
     - 175.75 MHz
     - 193.65 MHz
   * - Seeds meeting every clock with hold
     - 1, 3, 4
     - 1, 3, 4
   * - Seed 1 (``clk_sample``, ``clk_core``, ``clk_eth_tx``, ``clk_eth_rx``)
     - 114.19, 102.24, 171.32, 175.75 MHz
     - 105.94, 101.30, 174.28, 175.53 MHz
   * - Seed 2
     - 98.37 (FAIL), 103.02, 188.57, 182.05 MHz
     - 95.79 (FAIL), 104.32, 168.32, 169.29 MHz
   * - Seed 3
     - 101.60, 97.59, 160.67, 168.35 MHz
     - 106.62, 101.01, 181.92, 193.65 MHz
   * - Seed 4
     - 114.55, 101.73, 187.86, 179.40 MHz
     - 104.83, 97.71, 186.08, 197.08 MHz
   * - Hold violations
     - none
     - none
   * - Crossing endpoints, worst gray skew
     - 677, 0.946 ns (seed 1)
     - 679, 0.670 ns (seed 3)
   * - TRELLIS_COMB
     - 56,135 of 83,640
     - 56,319 of 83,640
   * - TRELLIS_FF
     - 54,598
     - 55,590
   * - DP16KD, MULT18X18D
     - 188, 110
     - 188, 110
   * - LUT4, CCU2C (synthesis)
     - 31,539, 8,993
     - 31,699, 9,004
   * - Bitstream
     - 1,730,878 bytes (seed 1)
     - 1,751,201 bytes (seed 3)

The max-hold trace added 184 packed logic cells and 992 flip-flops, most of
them the longer delay line of the averaging unit, and no block RAM or
multiplier. On the committed seed no endpoint of ``clk_core`` is within 1 ns
of failing. The worst ``clk_sample`` path is in ring 4 and the worst
``clk_core`` path runs from the command engine's request to the control
block's retune registers::

   Info:   clk-to-q  0.40  0.40 Source g_channel[4].u_ring.new_sequence_LUT4_Z_D_TRELLIS_FF_Q.Q
   Info:      setup  0.00  9.38 Source g_channel[4].u_ring.publish_..._TRELLIS_FF_Q.CE
   Info: 1.12 ns logic, 8.26 ns routing
   Info:   clk-to-q  0.40  0.40 Source u_eth.fabric.engine.bus_request_TRELLIS_FF_Q_36.Q
   Info:      setup  0.00  9.90 Source u_control.mailbox_data_TRELLIS_FF_Q_91.CE
   Info: 1.65 ns logic, 8.24 ns routing

Seed 2 misses ``clk_sample`` at 95.79 MHz on the same ring path as in run 8,
now in ring 3: from the registered full test through ``pending_overlap`` to
the clock enables of the new sequence, 1.29 ns of logic and 9.15 ns of
routing between columns 51 and 77::

   Info:   clk-to-q  0.40  0.40 Source g_channel[3].u_ring.full_next_..._TRELLIS_FF_Q.Q
   Info:    routing  2.48  2.88 Net g_channel[3].u_ring.any_live_LUT4_Z_C[2] (77,55) -> (51,33)
   Info:    routing  2.27  5.86 Net g_channel[3].u_ring.pending_overlap_LUT4_C_Z[2] (51,33) -> (68,59)
   Info: 1.29 ns logic, 9.15 ns routing

The ring was not changed for it. Twelve ring endpoints on the committed
seed are within 1 ns of failing ``clk_sample``, so the ring's enables are
the first place to look if a later change moves the channels. The placement
picture of seed 3 is ``release2_seed3_placement.png``.


Run 11 and the release of be8cc77: the third release
-----------------------------------------------------

Run 11 is ``make full`` on commit e80b284, whose RTL holds the bus stage,
the remembered slaves, the MDIO scan, candidate word 2 and the frame ring's
start decision one cycle early. The release run is ``make release`` from a
clean clone of commit be8cc77 with the same RTL, and it ended with ``8
passed, 0 failed``. Synthesis gave the same netlist, and both runs gave the
same figures on every seed. Each seed routed in 48 to 62 minutes with two
threads.

.. list-table::
   :header-rows: 1

   * - Seed
     - Second release (1c4080b), MHz
     - Third release (be8cc77), MHz
     - Ring worst slack, decision-to-enable route (third release)
   * - 1
     - 105.94 / 101.30 / 174.28 / 175.53
     - 107.69 / 99.62 / 179.92 / 176.52
     - 2.52 ns, 5.20 ns
   * - 2
     - 95.79 (FAIL) / 104.32 / 168.32 / 169.29
     - 102.27 / 105.61 / 190.48 / 183.02
     - 2.35 ns, 3.89 ns
   * - 3 (committed)
     - 106.62 / 101.01 / 181.92 / 193.65
     - 110.56 / 95.91 / 186.19 / 171.00
     - 2.52 ns, 5.22 ns
   * - 4
     - 104.83 / 97.71 / 186.08 / 197.08
     - 107.67 / 102.81 / 185.56 / 176.12
     - 3.36 ns, 4.01 ns

The clocks are ``clk_sample``, ``clk_core``, ``clk_eth_tx`` and
``clk_eth_rx``, against 100, 90, 125 and 125 MHz. In the second release the
ring's worst slack was 0.56, -0.44, 0.62 and 1.50 ns on seeds 1 to 4, with
decision-to-enable times up to 10.44 ns. The start decision now comes from
kept registers beside each block RAM one cycle before the write, so its
routes are within one clock period on every seed.

::

   summary: 4 of 4 seeds meet every clock with hold (1, 2, 3, 4), committed seed 3 passes
   seed 3: check_crossings: 719 crossing endpoints, 36 listed patterns
   check_io_registers: 81 pins checked, 0 faults
   full: seed 3 packed, 1754107 bytes

After packing, 56,585 of 83,640 TRELLIS_COMB cells, 56,894 flip-flops, 188 of
208 DP16KD and 110 of 156 MULT18X18D are used.
``git diff 72d4a8d -- constraints/ doc/pins.rst`` is empty. The
placement of seed 3 is ``release3_seed3_placement.png``. Hold is judged
from nextpnr's own report, which prints a hold line only for a violation.
The thin paths of the channel limiter, the half-band read address and the
discrimination sweep fetch were not changed for this release.

Runs 12 and 13: the fourth release's first netlists
---------------------------------------------------

Run 12 was ``make full`` on commit fbc1975, the stop decided at one edge
and a copy of the bus stage's address register in the averaging unit. It
was stopped during placement, because the netlist showed that synthesis
had merged the copy with the stage's own register. Both had the same reset
and were loaded from the same engine bits at every edge, so one register
was left, with 406 sinks on each of address bits 5 and 6 instead of the 12
of the third release's stage register. The fix (commit fde3ab7) loads the
copy only while the averaging unit is idle and without a reset, and gives
the control block its own copy of the channel bits in the same way for the
wide read mux of its channel registers. The stage's address bits then
drive at most 34 sinks, the averaging unit's copy at most 9 and the control
block's copy 439, 328 and 218, all inside the control block.

Run 13 was ``make full`` on commit f972a5c with the thin-path registers and
the constants pass. It was stopped in placement so that the release run,
with the same RTL and flow, could use the machine alone.

Release attempt of addfd3f
--------------------------

``make release`` from a clean clone of commit addfd3f. Every part but the
place and route passed (sustained 155 of 155, smoke 6 of 6 at both edges,
four-state, campaign, Murphi models, coverage 96.9%). The place and route
was stopped after the four seeds had routed, because two of them missed
``clk_sample``. Routing took 12 to 17 minutes per seed with two threads,
against 48 to 62 minutes in the third release.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample`` / ``clk_core`` / ``clk_eth_tx`` / ``clk_eth_rx``, MHz
     - Router1 time
     - Arc routes
     - HPWL after legalisation
   * - 1
     - 112.91 / 102.26 / 169.49 / 174.03
     - 711 s
     - 430,600
     - 616,845
   * - 2
     - 97.90 (FAIL) / 101.46 / 184.88 / 158.18
     - 980 s
     - 500,053
     - 661,432
   * - 3
     - 104.58 / 100.72 / 173.61 / 182.12
     - 833 s
     - 460,933
     - 611,500
   * - 4
     - 95.43 (FAIL) / 94.47 / 168.75 / 165.34
     - 1,045 s
     - 492,763
     - 633,723

The worst ``clk_sample`` path of every seed ran through the start decision
of a channel filter, which the half-band read address change had put in
front of the history read address. On seed 2::

   Net g_channel[1].u_channel.fir.position[0] (6,13) -> (41,47)   3.70 ns
   Net g_channel[1].u_channel.fir.start (41,47) -> (3,15)         3.37 ns
   ... count_next, the address subtraction carry chain
   g_channel[1].u_channel.fir.address_TRELLIS_FF_Q_4.DI          10.22 ns
   1.67 ns logic, 8.54 ns routing

``start`` feeds the enables of the run's tag and limits, and the placer put
it in the middle of the die, so the decision crossed it twice. Seed 4 showed
the same path in the half-band (10.48 ns). The fix (commit 81f75ad) keeps the
decision out of the address. An idle filter holds its count at zero, so the
count needs no start term, and an idle filter reads at the write position,
which is where a run starts with tap 0. A simulation assertion checks that
an idle filter's count is zero. The channel bench (2,605 of 2,605) and the
short top-level run (146 of 146) passed on it before the release run was
started again.

Release of 81f75ad: the fourth release
--------------------------------------

``make release`` from a clean clone of commit 81f75ad ended with ``8 passed,
0 failed`` (started 21:28, ended 22:12 on the machine's clock). Its place
and route is the fourth release's full run. Every seed meets every clock
with hold, and every seed routed within 23 minutes with two threads, against
48 to 62 minutes in the third release.

.. list-table::
   :header-rows: 1

   * - Seed
     - Third release (be8cc77), MHz
     - Fourth release (81f75ad), MHz
     - Router1 time, arc routes (fourth release)
     - Ring worst slack, decision-to-enable route (fourth release)
   * - 1
     - 107.69 / 99.62 / 179.92 / 176.52
     - 112.51 / 104.64 / 185.39 / 176.68
     - 974 s, 477,002
     - 3.24 ns, 4.82 ns
   * - 2
     - 102.27 / 105.61 / 190.48 / 183.02
     - 110.79 / 97.26 / 177.09 / 180.60
     - 911 s, 466,652
     - 2.69 ns, 4.86 ns
   * - 3 (committed)
     - 110.56 / 95.91 / 186.19 / 171.00
     - 116.41 / 98.11 / 187.34 / 177.18
     - 1,322 s, 512,113
     - 2.48 ns, 5.32 ns
   * - 4
     - 107.67 / 102.81 / 185.56 / 176.12
     - 114.93 / 100.53 / 182.02 / 183.79
     - 1,166 s, 508,175
     - 2.51 ns, 5.07 ns

The clocks are ``clk_sample``, ``clk_core``, ``clk_eth_tx`` and
``clk_eth_rx``, against 100, 90, 125 and 125 MHz. The third release's run
record gives its routing time only as the range of 48 to 62 minutes per
seed, and its arc routes were not recorded. Seed 1 of run 10, the last
third-release netlist whose routing was traced, took 471,153 to 475,784 arc
routes in about 1,800 s when reloaded (routing congestion record).
The seeds ran beside the other parts of the release, and their placement
also ran beside a CI run.

::

   summary: 4 of 4 seeds meet every clock with hold (1, 2, 3, 4), committed seed 3 passes
   seed 3: check_crossings: 717 crossing endpoints, 36 listed patterns
   check_io_registers: 81 pins checked, 0 faults
   full: seed 3 packed, 1758532 bytes

.. list-table::
   :header-rows: 1

   * - Net
     - Before
     - After (81f75ad)
   * - Command engine address bits 5 and 6
     - 365 sinks each (run 10, before the bus stage); 12 on the stage's
       register in the synthesis of be8cc77, with 163 and 121 on the
       averaging unit's own copy
     - at most 33 on any stage address bit; the averaging unit's header
       copy at most 9; the control block's channel copy 447, 334 and 210,
       all in the control block's read mux
   * - Constant-zero net
     - 4,695 sinks routed (run 10 seed 1); 4,393 packed for be8cc77
     - 3,823 routed on seed 3; 3,817 packed. No block RAM pin and no
       multiplier CLK or CE pin on it (constants record)

Endpoints within 1 ns of failing, ``clk_sample`` and ``clk_core``, from
``flow/endpoints.py`` on each routed seed:

.. list-table::
   :header-rows: 1

   * - Cause
     - Release of 1c4080b (congestion record)
     - Release attempt of addfd3f
     - Release of 81f75ad
   * - channel output limiter
     - seed 1: 5, seed 4: 9
     - none
     - none
   * - channel filter read address
     - seed 3: 1
     - seed 2: 13 (3 failing), seed 3: 11, seed 4: 7 (4 failing), all
       through the filter's start decision
     - seed 2: 1 (``half_band`` count enable, 0.97 ns)
   * - discrimination sweep fetch
     - seed 4: 2
     - none
     - seed 3: 1 (``u_disc.sweep.step`` enable, 0.92 ns)
   * - FFT reader from the ring read counts
     - none listed
     - seed 4: 2
     - seed 2: 1 (rotator ``ac_high``, 0.93 ns)
   * - averaging unit decision
     - none listed
     - none
     - seed 2: 1 (``u_avg.decide``, 0.83 ns)

The third release's own endpoint lists were not kept, so the second
release's list in the routing congestion record stands for "before". Seeds
2 and 4 of the attempt with the unfixed filter are listed to show where the
half-band change first moved the thin path.

The other parts: sustained 155 of 155 (1,724 s) with the third release's
figures, smoke 6 of 6 at a 15 ps edge (1,229 s, taps 51 edge 1) and with
the clock centred (2,145 s, tap 0 edge 50), four-state 42 of 42, the
campaign and the Murphi models (414 s) as before, and coverage 96.9% of
3,941 lines with every unit at or above 94.8%. The coverage run used the
search group of commit 81f75ad (166 checks). The top-level stop cases were
added after it (commit 1c5f2ff).

After packing, 56,823 of 83,640 TRELLIS_COMB cells, 57,232 flip-flops, 188
of 208 DP16KD and 110 of 156 MULT18X18D are used. ``git diff 72d4a8d --
constraints/ doc/pins.rst`` is empty. The placement of seed 3 is
``release4_seed3_placement.png``. Hold is judged from nextpnr's own report,
which prints a hold line only for a violation.

Run 14: the fifth release's first netlist
-----------------------------------------

Run 14 is ``make full`` on a copy of the working tree at commit be05df9 with
the SRAM test and the discrimination unit's abandonment in place. Its RTL
was committed as d1d02d7 and f936163, and the files differ from those
commits only in lines that synthesis does not read (a simulation assertion
in the discrimination unit, and the simulation-only start values and
assertion gates of 86f5de9). It ran beside six simulation jobs. Every seed
meets every clock with hold and routes within 26 minutes, so no fix was
needed between runs.

.. list-table::
   :header-rows: 1

   * - Seed
     - Fourth release (81f75ad), MHz
     - Run 14, MHz
     - Router1 time, arc routes (run 14)
   * - 1
     - 112.51 / 104.64 / 185.39 / 176.68
     - 108.11 / 100.09 / 178.28 / 173.16
     - 1,508 s, 562,593
   * - 2
     - 110.79 / 97.26 / 177.09 / 180.60
     - 106.56 / 93.29 / 187.44 / 169.20
     - 774 s, 448,159
   * - 3 (committed)
     - 116.41 / 98.11 / 187.34 / 177.18
     - 106.60 / 104.78 / 170.01 / 175.44
     - 711 s, 438,642
   * - 4
     - 114.93 / 100.53 / 182.02 / 183.79
     - 126.42 / 103.20 / 194.74 / 178.92
     - 679 s, 426,139

::

   summary: 4 of 4 seeds meet every clock with hold (1, 2, 3, 4), committed seed 3 passes
   seed 2: == posedge $glbnet$clk_core: period 11.11 ns, 0 of 55107 endpoints below zero slack
   seed 2:    endpoints within 1.0 ns by unit: u_disc 6, u_fft 5
   seed 3: check_crossings: every crossing is listed and bounded
   check_io_registers: 81 pins checked, 0 faults
   full: seed 3 packed, 1769754 bytes

The thinnest margin is ``clk_core`` on seed 2, 93.29 MHz. Its worst path
runs from the discrimination window's sum register through a multiplier
that has no input or output register to ``product[2]`` (0.39 ns slack, 3.46
ns of logic and 7.26 ns of routing, the multiplier 54 columns from its
source). This is the window multiplier that the second release left with
fabric registers; moving it into a registered ``ssa_mult18`` would add two
cycles to the window pipeline and was not done. The other endpoints within
1 ns on that seed are the FFT reader's slot, channel and tuning-match
registers (0.46 to 0.75 ns) and the discrimination unit's ``take`` decision
(0.95 and 0.98 ns), which the abandonment made five LUT levels deep. Seed
1's only endpoint within 1 ns is the receiver's delay direction in
``clk_sample`` (0.75 ns). Seed 1 took 1,508 s and 562,593 arc routes, the
longest of the four and within the 60-minute limit.

Synthesis: 33,248 LUT4 (+1,091 on the fourth release), 9,096 CCU2C (+74),
58,025 flip-flops (+793), 591 TRELLIS_DPR16X4, 188 DP16KD and 110
MULT18X18D, unchanged. The SRAM test alone is 981 LUT4, 61 CCU2C and 674
flip-flops. After packing, 58,098 of 83,640 TRELLIS_COMB cells. Crossing
endpoints: 721 in 36 listed patterns on every seed, each within its bound
(717 in the fourth release). Against the fourth release's attempt of
addfd3f (719), the counts moved in the held patterns of the ring, FFT and
averaging header (62 against 56) and of the sample bridge, as synthesis
named the capture registers differently; no pattern was added.
