FFT engine, out-of-context runs
===============================

These runs check that ``ssa_fft_engine`` alone meets 120 MHz on
``clk_core``, which leaves margin over the 90 MHz it must meet in the full
device. Two seeds were routed for each netlist.

Commands, from the repository root::

   yosys -p "read_slang rtl/common/ssa_pkg.sv rtl/fft/ssa_fft_delay.sv rtl/fft/ssa_fft_butterfly.sv \
       rtl/fft/ssa_fft_rotator.sv rtl/fft/ssa_fft_window.sv rtl/fft/ssa_fft_power.sv \
       rtl/fft/ssa_fft_reader.sv rtl/fft/ssa_fft_output.sv rtl/fft/ssa_fft_engine.sv; \
       synth_ecp5 -nowidelut -top ssa_fft_engine -json build/fft/r7/fft.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --json build/fft/r7/fft.json --placer static --seed 1 --freq 120 --threads 1

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed 1
     - Seed 2
     - At 120 MHz
   * - first netlist
     - 101.3 MHz
     - 102.8 MHz
     - fail
   * - tuning match registered, output hold decided a cycle early
     - 122.2 MHz
     - 124.6 MHz
     - pass
   * - window addresses registered, one lookahead adder
     - 121.8 MHz
     - 141.9 MHz
     - pass
   * - reorder buffer write port registered
     - 128.6 MHz
     - 135.5 MHz
     - pass
   * - picked tag given its own signal for Icarus
     - 128.4 MHz
     - 137.7 MHz
     - pass
   * - ``bin_valid`` gated by ``abort``
     - 120.4 MHz
     - 133.0 MHz
     - pass
   * - -j folded into the butterfly's sum and difference (final)
     - 136.0 MHz
     - 130.6 MHz
     - pass

The final netlist uses 4,764 LUT4, 1,667 CCU2C, 6,906 TRELLIS_FF, 75
TRELLIS_DPR16X4, 30 DP16KD and 38 MULT18X18D (9,138 TRELLIS_COMB after
packing).

First netlist
-------------

The worst path ran from the arbiter's channel register through the tag
multiplexer and the tuning compare into the step decision, then through the
hold lookahead and back to the arbiter's state::

   Info:   clk-to-q  0.40  0.40 Source reader.channel_TRELLIS_FF_Q.Q
   Info:    routing  1.28  1.68 Net reader.channel[0] (88,83) -> (87,72)
   ...
   Info:      setup  0.00  9.87 Source reader.channel_TRELLIS_FF_Q_CE_..._TRELLIS_FF_CE.CE
   Info: 2.19 ns logic, 7.68 ns routing

The tuning compare was moved into a register, read one cycle after the pick
in a new CHECK state. The output hold, which stops the pipeline when the next
step would write a buffer word that has not been read yet, is now decided a
cycle early for both outcomes of the present step, and the present step
selects one.

Later netlists
--------------

The second netlist's worst paths were the window lookup (the increment of the
position and its mirror fed the block RAM address) and the lookahead adders::

   Info:   clk-to-q  0.40  0.40 Source reader.advance_TRELLIS_FF_Q.Q
   Info:      setup  0.20  8.18 Source window.table_half.0.1.ADA11
   Info: 2.43 ns logic, 5.75 ns routing

The window now keeps the addresses of the present and the following position
in registers, and the hold lookahead adds the committed count in a single
adder.
Seed 1 of the third netlist then showed a path of almost only routing, from
the descriptor of the writer's slot through the buffer's write enable::

   Info:    routing  2.61  4.79 Net out.hold_if_LUT4_Z_A[1] (81,83) -> (41,71)
   Info:    routing  2.13  7.10 Net out.write_done (41,71) -> (75,78)
   Info: 1.48 ns logic, 6.73 ns routing

The buffer's write port is now registered, so its enable no longer pulls
control logic towards the block RAM column. After two small changes outside
the datapath, seed 1 fell to 120.4 MHz on a path through the last stage
pair's -j butterfly, where the negation of the real part was a carry chain
in front of the butterfly's adder::

   Info:   clk-to-q  0.40  0.40 Source pair[5].half_stage.out_re_TRELLIS_FF_Q.Q
   Info:      setup  0.00  8.31 Source pair[5].quarter_stage.out_im_TRELLIS_FF_Q_29.DI
   Info: 2.99 ns logic, 5.32 ns routing

The butterfly now swaps the parts and exchanges the imaginary sum and
difference instead, which needs no negation. In the final netlist the worst
path on both seeds runs from the arbiter's state through the output hold
lookahead, mostly routing::

   Info: 1.84 ns logic, 5.82 ns routing
   Info:      setup  0.00  7.66 Source out.hold_if_..._TRELLIS_FF_Q_1.DI

Not checked
-----------

* nextpnr reports no hold-time analysis for these runs.
* The pipeline enable drives about 6,900 flip-flop enables from one register
  and sets much of the routing delay. Timing in the full device, with the
  engine placed in its region, is not known yet.

Ring read boundary registers
----------------------------

In run 2 of the full device the worst ``clk_core`` path ran from a ring's
block RAM output through the reader's eight-way selection into the window.
The ring has registered its block RAM output since, but its read strobe,
address and data still crossed from the front region to the back region in
one cycle. Each ring port now passes through ``ssa_fft_ring_port``, which
registers the strobe, the address and the release on the way out and the
read data on the way back. The data register is zero unless its channel's
data is due, so the eight ports are merged by an OR. The pipeline enable
follows the read decision by five cycles instead of three, and the output
hold counts the five steps in flight.

The commands were those of the ``fft`` entry of ``flow/ooc.sh`` (static
placer, 120 MHz, seeds 1 and 2, one thread each), with one change. The global
buffer of the pipeline enable cannot be routed out of context by nextpnr
0.11.1. On the committed netlist, router1 stopped on an assertion
(``it->second.pip != PipId()``) on both seeds, and router2 failed the arcs
from ``G_CLKO_TDCC`` to slice inputs. The DCCA is therefore a plain
``CLKI & CE`` module in these runs, so the enable runs on fabric routing as
in the runs above, which were made before the buffer was added.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed 1
     - Seed 2
     - Worst path, seed 1 and 2
   * - committed netlist, enable buffer as a wire
     - 137.9 MHz
     - 135.8 MHz
     - 7.25 and 7.37 ns
   * - boundary registers
     - 149.5 MHz
     - 149.1 MHz
     - 6.69 and 6.71 ns
   * - end of frame registered in the writer (final)
     - 143.0 MHz
     - 143.9 MHz
     - 6.99 and 6.95 ns

No path of any of these netlists is above 8.3 ns. The committed netlist's
worst paths on both seeds are in the -j butterfly of stage pair 5::

   Info:   clk-to-q  0.40  0.40 Source pair[5].quarter_stage.feed_re_..._TRELLIS_FF_Q.Q
   Info:      setup  0.00  7.37 Source pair[5].quarter_stage.out_im_TRELLIS_FF_Q_21.DI
   Info: 2.83 ns logic, 4.54 ns routing

With the boundary registers, seed 1 ends in the same butterfly and seed 2
runs through a rotator multiplier of stage pair 2::

   Info:   clk-to-q  0.40  0.40 Source pair[5].quarter_stage.feed_im_..._TRELLIS_FF_Q.Q
   Info:      setup  0.00  6.69 Source pair[5].quarter_stage.out_im_TRELLIS_FF_Q_29.DI
   Info: 2.55 ns logic, 4.14 ns routing
   Info:   clk-to-q  0.40  0.40 Source pair[2].twiddle.rotator.cs2_TRELLIS_FF_Q_9.Q
   Info:      setup  0.00  6.71 Source pair[2].twiddle.rotator.ks_low_TRELLIS_FF_Q_27.M
   Info: 3.46 ns logic, 3.25 ns routing

Neither change touches these paths, so the gain is mostly placement. An
intermediate netlist without the ``keep`` attributes of the port reached
137.3 and 149.0 MHz. The final netlist, with the writer change described
under the full device below, is limited on both seeds by the reader's
tuning check after the tag multiplexer, mostly routing::

   Info:   clk-to-q  0.40  0.40 Source reader.channel_TRELLIS_FF_Q_2.Q
   Info:      setup  0.00  6.99 Source reader.tuning_match_TRELLIS_FF_Q.DI
   Info: 1.84 ns logic, 5.16 ns routing

.. list-table::
   :header-rows: 1

   * - Resource
     - Committed
     - Boundary registers
     - Final
   * - LUT4 (synthesis)
     - 4,772
     - 4,759
     - 4,695
   * - CCU2C
     - 1,667
     - 1,667
     - 1,667
   * - TRELLIS_FF
     - 6,906
     - 7,318
     - 7,319
   * - TRELLIS_COMB after packing
     - 9,170
     - 9,133
     - 9,069
   * - TRELLIS_DPR16X4, DP16KD, MULT18X18D
     - 75, 30, 38
     - 75, 30, 38
     - 75, 30, 38

The boundary registers add 412 flip-flops, 52 in each port (12 address, 36
data, strobe, release and two to track the strobe) and five for the longer
enable delay and its count, less the nine that delayed the multiplexer's
channel number. An out-of-context run cannot show the crossing itself,
because the ports have no placed ends. nextpnr reported no hold figures.

In the full device
~~~~~~~~~~~~~~~~~~

The boundary registers were also placed and routed in the full device once,
outside ``make full``, to see the crossing itself. The netlist was
synthesized with ``flow/synth.sh`` from the working tree, and nextpnr ran
seed 1 with one thread, the static placer and the region script of the tree
(rings free) with every cell named ``u_fft.ring_boundary[N].port.*`` left
free as well. Run 3 of the full-run record, with the committed reader and
the rings held in the front region, is the comparison. The figures below
are the latest ``clk_core`` arrivals at each group of endpoints, read from
nextpnr's detailed net timings (the period is 11.11 ns).

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 3 seed 1
     - Boundary registers, seed 1
     - Final, seed 1
   * - ring block RAM read address
     - 6.86 ns
     - 6.46 ns
     - 6.09 ns
   * - ring read data register (inside the ring)
     - 8.56 ns
     - 8.77 ns
     - 8.37 ns
   * - window input register
     - 6.03 ns
     - 5.65 ns
     - 4.88 ns
   * - reader's tuning check, from ``ring_tag``
     - 9.26 ns
     - 10.24 ns
     - 9.49 ns
   * - worst FFT endpoint
     - 9.99 ns
     - 11.80 ns
     - 10.32 ns
   * - ``clk_core`` as a whole
     - 86.91 MHz
     - 84.77 MHz
     - 77.97 MHz

The ring read path was already inside the period in run 3, because the ring
registers its block RAM output, and the boundary registers keep it well
inside. The reader's tuning check, which still takes the ring's tag across
the boundary without a register, came within 0.87 ns of the period. The worst ``clk_core`` path of the new run was in the reorder
buffer's write side instead, almost all of it routing::

   Info:   clk-to-q  0.40  0.40 Source u_fft.out.slot_write_..._TRELLIS_FF_Q.Q
   Info:      setup  0.00  11.80 Source u_fft.out.write_phase_..._TRELLIS_FF_CE.CE
   Info: 1.29 ns logic, 10.50 ns routing

It runs from the writer's slot through the slot lookup and the end-of-frame
test to the clock enables of the write phase, the full flag and the 93-bit
tag, which are spread around the buffer. The end of a frame's writes is now
registered, decided one cycle early from the lookahead of the pipeline
enable. The worst ``clk_sample`` path (10.56 ns) ended in a channel's tag
register, outside the FFT. nextpnr printed no hold analysis.

The final netlist was routed the same way from a later working tree, which
also holds other units' changes. Its worst FFT endpoint is a rotator
multiplier of stage pair 0 (10.32 ns), and the writer's clock enables are no
longer among the worst 400 ``clk_core`` endpoints. ``clk_core`` still fails,
now on a path in the averaging unit that is almost all routing::

   Info:   clk-to-q  0.40  0.40 Source u_avg.channel_TRELLIS_FF_Q.Q
   Info:      setup  0.00  12.82 Source u_avg.host_sram_address_..._TRELLIS_FF_Q.DI
   Info: 1.65 ns logic, 11.17 ns routing

Only seed 1 was run in the full device, each time once, so these figures
carry the usual seed-to-seed spread.

Arbiter decided a cycle ahead
-----------------------------

The fifth release's reports list the reader's slot, channel and tuning-match
registers on seed 2, one loop of eight LUT levels with 83% routing. Out of
context the same loop is the worst path of the committed netlist on both
seeds, from the channel register through the tag multiplexer and the tuning
compare::

   Info:   clk-to-q  0.40  0.40 Source reader.channel_TRELLIS_FF_Q_2.Q
   Info:      setup  0.00  6.99 Source reader.tuning_match_TRELLIS_FF_Q.DI
   Info: 1.84 ns logic, 5.16 ns routing

The reader now copies ``ring_ready``, ``current_tuning`` and the tuning
compare of all eight channels into registers at every edge, takes the
round-robin candidate from the copies into a register, and loads the picked
channel's compare and ready bit through a one-hot select. The start is
decided a cycle before it is used and is cancelled in the cycle of use by a
tuning change of the channel since the copies, a fall of its ``ring_ready``
or ``abort``. The picked tag is registered in CHECK, which takes the tag
multiplexer off the slot descriptor.

In the first netlist the cancel fed the step, and through it the slot
descriptor's write enable, so a path from the tuning copies to the clock
enables of the slot tags had nine LUTs and was worse than before (7.42 and
8.12 ns). The step now follows the launch whether or not it is cancelled.
The cancel reaches only the read strobes, the slot's live flag and the
arbiter's state, and a cancelled launch leaves a filler slot. The routed
figures, with the global buffer of the pipeline enable as a plain AND as in
the runs above:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed 1
     - Seed 2
     - Worst path, seed 1 and 2
   * - committed netlist
     - 143.00 MHz
     - 143.88 MHz
     - 6.99 and 6.95 ns, reader loop
   * - start decided a cycle ahead, cancel in the step
     - 134.77 MHz
     - 123.21 MHz
     - 7.42 and 8.12 ns, cancel to the slot tags
   * - cancel kept off the step (final)
     - 150.88 MHz
     - 145.96 MHz
     - 6.63 ns cancel to the state, 6.85 ns butterfly

The final netlist has 4,739 LUT4, 1,667 CCU2C and 7,499 TRELLIS_FF (9,113
TRELLIS_COMB after packing), 44 LUT4 and 180 flip-flops more than the
committed one, mostly the copies of the tuning numbers and the registered
tag. Its worst path on seed 1 is still in the reader, eight LUTs from a copy
of a tuning number through the tuning compare, the one-hot select and the
cancel into the state register::

   Info:   clk-to-q  0.40  0.40 Source reader.tuning_seen[0]_TRELLIS_FF_Q_7.Q
   Info:      setup  0.00  6.63 Source reader.candidate_valid_LUT4_..._TRELLIS_FF_Q_2.CE
   Info: 1.84 ns logic, 4.79 ns routing

The path is no longer a loop, but in the full device the same cone starts at
the control block's ``current_tuning`` and at each ring's ``ring_ready``,
which an out-of-context run does not time. Seed 2 ends in the -j butterfly
of stage pair 5, as before the boundary registers.

``flow/ooc.sh fft`` gave no routed figure at first. Its global buffer was
the real DCCA, router1 stopped on the assertion above on both seeds, and the
script printed the estimate after placement (105.92 and 111.02 MHz for the
committed netlist, 117.81 and 88.49 MHz for the final one). The script now
puts the plain AND in place of the DCCA for every unit that has one and
takes a figure only from after ``Routing complete``, and it reports "no
routed timing result" otherwise, as it did on the final netlist before the
change. On the final netlist it gives 150.88 and 145.96 MHz, the figures
above. nextpnr printed no hold figures.
