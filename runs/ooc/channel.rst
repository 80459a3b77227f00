Zoom channel, out of context
============================

``ssa_channel`` was synthesized on its own and placed and routed at the
133 MHz out-of-context target, which leaves margin for the 100 MHz
``clk_sample`` with eight channels packed near the left-side receivers. Tools
were Yosys 0.69 with yosys-slang and nextpnr-ecp5 0.11.1. Seeds 1 and 2 ran
side by side on the same netlist.

Commands, from the repository root::

   yosys -p "read_slang -D SYNTHESIS rtl/common/ssa_pkg.sv rtl/channel/ssa_channel_mixer.sv
               rtl/channel/ssa_channel_cic.sv rtl/channel/ssa_channel_filter.sv
               rtl/channel/ssa_channel_taps.sv rtl/channel/ssa_channel.sv;
             synth_ecp5 -nowidelut -top ssa_channel -json build/channel/ssa_channel.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
     --json build/channel/ssa_channel.json --placer static --seed 1 --freq 133
     --report build/channel/report_s1.json

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax after placement
     - Fmax after routing
     - Critical path (routed)
   * - 1
     - 141.7 MHz
     - 150.8 MHz, pass
     - mixer ``operand`` through a MULT18X18D to ``product_low``, 6.63 ns,
       3.46 ns logic
   * - 2
     - 126.2 MHz
     - 149.1 MHz, pass
     - mixer ``operand`` through a MULT18X18D to ``product_high``, 6.71 ns,
       3.46 ns logic

From the seed 1 log::

   Info:   clk-to-q  0.40  0.40 Source mixer.operand_TRELLIS_FF_Q.Q
   Info:    routing  1.20  1.60 Net mixer.operand[0] (54,37) -> (58,34)
   Info:      logic  3.07  4.66 Source mixer.operand_MULT18X18D_B9.P31
   Info:    routing  1.97  6.63 Net mixer.operand_MULT18X18D_B9_P9[31] (58,34) -> (57,9)
   Info:      setup  0.00  6.63 Source mixer.product_low_TRELLIS_FF_Q_7.M
   Info: Max frequency for clock 'clk_sample': 150.78 MHz (PASS at 133.00 MHz)

Resources from Yosys and nextpnr:

.. list-table::
   :header-rows: 1

   * - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
     - TRELLIS_COMB (nextpnr)
   * - 1,221
     - 643
     - 24
     - 3,772
     - 4
     - 8
     - 2,797

Attempts
--------

Before the channel was written, a seven-stage chain of 94-bit interleaved
integrators alone was placed at 133 MHz. It reached 229.2 MHz on seed 1, so
the integrators were written as plain adders and the carry was not split.

The first channel reached 119.9 MHz on seed 1. Its critical path started at
the oscillator's quarter-wave block RAM, whose read output has a 4.26 ns
clock-to-output delay, and ran through the quadrant select and the negation
adder (8.34 ns). Every block RAM read (oscillator table, both filter
histories and the coefficient table) was then copied into a fabric register
before any logic.

The second version reached 133.0 MHz on seed 1 (a fail by 0.04 MHz) and
135.0 MHz on seed 2. Seed 1 was limited by the half-band's rounding adder in
series with two 32-bit saturation compares (7.52 ns), and seed 2 by the comb
history read from distributed RAM in series with the 94-bit subtract
(7.41 ns). The rounding constant was moved into the first product of each
sum, the 17 fraction bits are now dropped before the two partial sums are
joined, saturation tests the bits above the target width against the sign,
and the comb history is fetched one step ahead into a register.

The third version reached 139.9 and 155.1 MHz, limited by the gain stage's
rounding adder and its 18-bit clip compares (7.15 ns). The clip was changed
to the same sign-bit test, which gave the results above.

.. list-table::
   :header-rows: 1

   * - Version
     - Seed 1
     - Seed 2
     - Limited by
   * - first
     - 119.9 MHz
     - not run
     - block RAM clock-to-output into logic
   * - registered block RAM reads
     - 133.0 MHz
     - 135.0 MHz
     - half-band round and clip, comb RAM read and subtract
   * - folded rounding, sign-bit clip, comb fetch ahead
     - 139.9 MHz
     - 155.1 MHz
     - output round and clip
   * - sign-bit output clip
     - 150.8 MHz
     - 149.1 MHz
     - MULT18X18D between fabric registers

Retune clear
------------

In the second full run the channel's retune clear was one register driving
1,542 sinks in each channel, 1,316 of them the synchronous clear of the
integrators. The integrators now keep their values at a retune, because the
combs cancel any start state before the first output that the settling
discard lets through (the argument is in the specification's "Zoom channel"
section). The rest of the clear goes to control state, and the retune pulse
is registered in six copies so that each drives at most 52 sinks. The
copies are taken in the same cycle, so no timing and no discard count
changed. The sample reset now clears the integrators asynchronously.

Both netlists were made with the commands of ``flow/ooc.sh`` (static placer,
``--freq 133``, ``--threads 1``, seeds 1 and 2 side by side, each under
``timeout 1800``). The ECP5 cell models that ``flow/ooc.sh`` also reads were
left out, because yosys-slang stops on the real-valued delay in the DELAYF
model, and the channel uses no device cell.

.. list-table::
   :header-rows: 1

   * - Version
     - Seed
     - Fmax after placement
     - Fmax after routing
     - Critical path (routed)
   * - one clear register
     - 1
     - 141.7 MHz
     - 150.8 MHz
     - mixer ``operand`` through a MULT18X18D to ``product_low``, 6.63 ns
   * - one clear register
     - 2
     - 126.2 MHz
     - 149.1 MHz
     - mixer ``operand`` through a MULT18X18D to ``product_high``, 6.71 ns
   * - integrators kept, six clear copies
     - 1
     - 138.1 MHz
     - 150.0 MHz
     - mixer ``step_sample[7]`` through a MULT18X18D to ``product_low``, 6.67 ns
   * - integrators kept, six clear copies
     - 2
     - 134.6 MHz
     - 152.7 MHz
     - mixer ``operand`` through a MULT18X18D to ``product_high``, 6.55 ns

From the seed 1 log of the new version::

   Info:   clk-to-q  0.40  0.40 Source mixer.step_sample[0]_TRELLIS_FF_Q_14.Q
   Info:    routing  1.14  1.54 Net mixer.step_sample[0][182] (59,35) -> (59,34)
   Info:      logic  3.07  4.60 Source mixer.operand_MULT18X18D_B9.P34
   Info:    routing  2.07  6.67 Net mixer.operand_MULT18X18D_B9_P9[34] (59,34) -> (59,7)
   Info: 3.46 ns logic, 3.21 ns routing
   Info: Max frequency for clock 'clk_sample': 149.99 MHz (PASS at 133.00 MHz)

No path in either version is above 7.5 ns after routing, and the limit is
still the plain multiplier. The sinks per net were counted in the
synthesized netlist, leaving out ``clk_sample`` and ``rst_sample``:

.. list-table::
   :header-rows: 1

   * - Net
     - One clear register
     - Six clear copies
   * - retune clear, largest copy
     - 1,542
     - 52 (the others 51, 48, 25, 23 and 21)
   * - ``retune_valid`` port
     - 1
     - 6
   * - largest net in the channel
     - 1,542 (the clear)
     - 243 (the CIC capture enable)
   * - each CIC integrator enable
     - 188
     - 188 or 189
   * - ``rst_sample``
     - 318
     - 1,639

.. list-table::
   :header-rows: 1

   * - Version
     - LUT4
     - CCU2C
     - TRELLIS_DPR16X4
     - TRELLIS_FF
     - DP16KD
     - MULT18X18D
     - TRELLIS_COMB (nextpnr)
   * - one clear register
     - 1,221
     - 643
     - 24
     - 3,772
     - 4
     - 8
     - 2,797
   * - integrators kept, six clear copies
     - 1,208
     - 643
     - 24
     - 3,777
     - 4
     - 8
     - 2,784

The model's new start-state test loads random 94-bit integrator states, and
the state that a run at another decimation leaves, at D = 64, 1,024, 256 to
2,048 and 4,096 to 64. Every output after the discard equals that of the
cleared channel, and the last outputs that differ are CIC output 6, FIR
output 14 and half-band output 38 in every case. The test failed as it
should on a model whose discard was cut to 38 outputs. The channel
testbench passed 1,576 checks, 0 failed, with the RTL carrying the
integrator state across 20 retunes. With the NCO phase clear also removed,
as a bad input, it failed 639 checks.

Multipliers with their own registers
------------------------------------

In the full device the placer put each channel multiplier up to 59 rows
from its fabric operand and product registers (release run). Every channel
multiplier is now an ``ssa_mult18``, a MULT18X18D instantiated with
``REG_INPUTA_CLK``, ``REG_INPUTB_CLK`` and ``REG_OUTPUT_CLK`` on ``CLK0``,
which keeps the same two-clock latency. The mask of the filters, the
oscillator table select and the oscillator add now sit in front of the DSP
input registers. nextpnr-ecp5 0.11.1 times such a block as registered, with
0.58 ns from clock to product, so a multiplier path is now a route between
registers on each side.

The same commands with ``rtl/common/ssa_mult18.sv`` added gave, after
routing, 151.33 MHz on seed 1 and 147.97 MHz on seed 2 (8 MULT18X18D, all
with the three registers, 1,277 LUT4, 644 CCU2C, 3,391 TRELLIS_FF, 2,855
TRELLIS_COMB). The critical path on both seeds is the output limiter's carry
chain into ``held_i`` (6.61 and 6.76 ns)::

   Info:   clk-to-q  0.40  0.40 Source shifted_TRELLIS_FF_Q_4.Q
   Info:      setup  0.00  6.61 Source held_i_TRELLIS_FF_Q_4.M
   Info: 2.66 ns logic, 3.95 ns routing

The channel testbench passed 1,576 checks, 0 failed, with the registered
multipliers.

Not checked
-----------

The channel was not placed inside the full design, so the 100 MHz closure
with eight channels near the receivers is still open. The remaining path runs
through an unregistered MULT18X18D, and its routing to the product register
took 1.97 ns to 2.21 ns here. The multipliers' own registers, above, came
after it limited the full chip. The integrator enables
(188 or 189 sinks) and the capture enable (243) were not replicated, and the
extra 1,316 sinks per channel on the sample reset rely on its global buffer
in the top level. ``ssa_retune_mailbox`` was synthesized (5 LUT4,
106 TRELLIS_FF) but not placed.

Registered filter starts
------------------------

In the release run of the fifth release, the ``clk_sample`` endpoints
within 0.91 ns of slack on seeds 2 and 3 were the enables of a filter run.
The start of a run was decoded from the previous stage's valid, which
crosses the channel, and drove the enables of the whole run. The reports
show the two long nets::

   seed 2  routing   3.60  4.00 g_channel[3].u_channel.half_band.start.B
           routing   3.74  7.92 g_channel[3].u_channel.half_band.stream.D
   seed 3  routing   4.50  4.89 g_channel[0].u_channel.fir.start.B

Each filter now registers the previous stage's word, valid and Q flag
beside itself, and the start as well. The previous stage's valid reaches
these three registers through at most two LUTs, and the 62 enables of the
FIR run and the 66 of the half-band run come from the start register. The
output registers of the channel take their enable from a register that is
loaded a cycle ahead from the limiter's input, so ``out_index`` and its
neighbours no longer wait for the discard compare. The filters take one
cycle more each, and an output now leaves 173 cycles after the input
sample that completes it (171 before), as the specification's "Zoom
channel" section gives it.

Both runs used ``flow/ooc.sh channel``, before on 44e6c70 and after on the
same commit with the changed channel:

.. list-table::
   :header-rows: 1

   * - Version
     - Seed 1
     - Seed 2
     - LUT4
     - CCU2C
     - TRELLIS_FF
     - TRELLIS_COMB (nextpnr)
   * - start decoded from the previous valid
     - 149.21 MHz
     - 161.89 MHz
     - 1,295
     - 644
     - 3,431
     - not kept
   * - registered start
     - 163.29 MHz
     - 149.16 MHz
     - 1,292
     - 643
     - 3,502
     - 2,868
   * - registered start, valid nets kept
     - 160.67 MHz
     - 150.20 MHz
     - 1,295
     - 643
     - 3,502
     - 2,871

With the start registered, Yosys no longer kept the names ``cic_valid`` and
``fir_valid``, and the netlist smoke test, which follows them, stopped at
its compile. Both nets are now marked ``keep``, which is the last row.

The channel already met 133 MHz out of context before the change, because
the route across the channel only becomes long when eight channels are
packed near the receivers. Out of context the limits are the gain stage's
rounding and clip (6.22 ns on seed 1) and the half-band's read address, from
the product count through the tap and the subtraction from the newest
position (6.66 ns on seed 2)::

   Info:   clk-to-q  0.40  0.40 Source half_band.final_product_LUT4_Z_D_TRELLIS_FF_Q.Q
   Info:      setup  0.00  6.66 Source half_band.address_TRELLIS_FF_Q_6.DI
   Info: 2.56 ns logic, 4.10 ns routing

The channel testbench passed 2,567 checks, 0 failed, with every output 173
cycles after its completing sample. The same testbench run on the unchanged
channel gave 2,419 passed and 186 failed, on the latency and on the fall of
``settling``. The netlist smoke test with the clock edge 15 ps into each bit
passed 6 of 6 on the changed channel and receiver, with the cic, fir and
band records of channel 0 equal between RTL and netlist. Synthesis of the
whole design for it gave 33,294 LUT4, 9,096 CCU2C and 58,597 TRELLIS_FF.
The top-level short run passed 148 of 148 with the channel in the design.
The logs of the run before the change were overwritten, so its critical
path is not quoted. Whether the cross-channel endpoints have gone is only
shown by a full run.

Multiplier reset on the sample reset
------------------------------------

The channel multipliers now take the channel's reset on ``RST0`` instead of
a tie to 0 (constants record of runs/full, section Multiplier reset lines
on the sample reset). ``flow/ooc.sh channel`` on 2222e11, with the reset a
plain input because out of context it has no global buffer:

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample`` Fmax
     - Worst path
   * - 1
     - 157.31 MHz
     - half-band stream control, 2.56 ns logic, 3.80 ns routing
   * - 2
     - 143.86 MHz
     - half-band product count, 2.54 ns logic, 4.41 ns routing

Both seeds meet 133 MHz. Yosys ``stat`` is 1,295 LUT4, 644 CCU2C, 3,502
TRELLIS_FF and 8 MULT18X18D, one CCU2C more than the last row above. The
worst paths start in the half-band's control, not at a multiplier reset.
