Receive unit, out-of-context runs
=================================

These runs check that the fabric part of the receive unit (``ssa_rx``: the
receiver, the clock monitor, the reset sequencer and the register bridge)
meets 133 MHz on ``clk_sample`` and 120 MHz on ``clk_core``, which leaves
margin over the 100 and 90 MHz of the design. ``ssa_lvds_rx`` is left out
because its cells need pads. nextpnr takes one ``--freq``, so both clocks
were constrained to 133 MHz and each is read from its own Fmax line.

Commands, from the repository root::

   yosys -p "read_slang rtl/common/ssa_pkg.sv rtl/common/ssa_gray.sv rtl/common/ssa_sync.sv \
       rtl/common/ssa_reset_sync.sv rtl/rx/ssa_clock_monitor.sv rtl/rx/ssa_sample_sequencer.sv \
       rtl/rx/ssa_receiver.sv rtl/rx/ssa_sample_bridge.sv rtl/rx/ssa_rx.sv --top ssa_rx; \
       synth_ecp5 -nowidelut -top ssa_rx -json build/rx/ooc/ssa_rx.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --json build/rx/ooc/ssa_rx.json --placer static --seed 1 --freq 133

Results
-------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Seed
     - ``clk_sample`` Fmax
     - ``clk_core`` Fmax
     - At 133 MHz
   * - slot terms registered
     - 1
     - 122.9 MHz
     - 175.3 MHz
     - fail
   * - restart registered
     - 1
     - 131.7 MHz
     - 184.1 MHz
     - fail
   * - capture memory output registered
     - 1
     - 141.5 MHz
     - 185.0 MHz
     - pass
   * - final
     - 1
     - 149.5 MHz
     - 176.1 MHz
     - pass
   * - final
     - 2
     - 145.8 MHz
     - 193.5 MHz
     - pass
   * - final
     - 3
     - 148.4 MHz
     - 191.0 MHz
     - pass

Final netlist, seed 1::

   Info: Max frequency for clock 'clk_sample': 149.54 MHz (PASS at 133.00 MHz)
   Info: Max frequency for clock   'clk_core': 176.09 MHz (PASS at 133.00 MHz)
   Info: Max delay posedge clk_core   -> posedge clk_sample: 5.92 ns
   Info: Max delay posedge clk_sample -> posedge clk_core  : 1.54 ns
   Info:               DP16KD:       2/    208     0%
   Info:           TRELLIS_FF:    1138/  83640     1%
   Info:         TRELLIS_COMB:    2094/  83640     2%

yosys ``stat`` for ``ssa_rx``: 1,490 LUT4, 209 CCU2C, 1,138 TRELLIS_FF and
2 DP16KD.

Cause and fix
-------------

A trial of the first version on the committed pins (see below) gave only
104.9 MHz on ``clk_sample``, with a 9.5 ns path from a tap comparison through
the receiver's training state machine. That state machine acts once per
two-cycle word slot, and all of its inputs change only on the slot's tick.
The tap comparisons, the indexed tap reads and the word check terms were
therefore registered in the cycle between ticks, and each MOVE pulse now
leaves on the tick together with the update of the tap count.

The first out-of-context run of that version still failed, on an 8.1 ns
path from the room check of the data lane delays through the decision to
restart training into the clock enables of every register that a restart
clears. The room checks and the slip odometer carries were registered the
same way, and a restart decided in one slot is now carried out in the next.
That gave 131.7 MHz.

The path that remained started at the capture memory. A DP16KD without its
output register has 4.26 ns from clock to data, which left 3.3 ns for the
register read mux. A register after the memory output adds one cycle to a
register read and brought ``clk_sample`` to 141.5 MHz. In the final netlist
the worst ``clk_sample`` path computes the centring tap of the lane being
scanned (6.7 ns) and the worst ``clk_core`` path runs from the clock
monitor's window verdict into the sequencer (5.7 ns).

The worst crossing delay, 5.92 ns from ``clk_core`` to ``clk_sample``, is the
bridge's held address and data, which must arrive within one 10 ns
``clk_sample`` period.

Also run
--------

``ssa_lvds_rx`` and ``ssa_rx`` were placed and routed together in a test top
level on the committed LVDS pins, with a PLL for ``clk_core`` and the sample
outputs folded onto two LED pins. Every lane's DELAYF and IDDRX2F packed into
the I/O logic of its pad, one ECLKSYNCB and one CLKDIVF were used, and
``ecppack`` accepted the result. ``clk_sample`` reached 161.2 MHz and
``clk_core`` 182.9 MHz there, but the register bus was tied off, so the
capture memory and the register mux were optimized away.

Not checked
-----------

* Hold time. nextpnr-ecp5 reports no hold analysis in these runs.
* The 200 MHz edge clock paths from the pads into the IDDRX2F, which nextpnr
  does not time, and the input timing budget of the LVDS lanes.
* Placement next to the channels in the full design. These are
  out-of-context figures on an empty device.

Word check and delay steps
--------------------------

Seed 1 of the fifth release's release run listed ``receiver.delay_direction``
as its worst ``clk_sample`` endpoint (0.75 ns of slack), nine LUTs from
``receiver.word``. Most registers of the receiver lose their names in
synthesis, and the endpoint list shortens a generated name to its first word,
so that name covers any register named after a net near the delay
direction. In the netlist that ``flow/ooc.sh rx`` synthesizes, the only
logic that starts at ``word`` is the CRC check, and its register has such a
generated name. The shift loop of the CRC function mapped to a chain of
eight LUTs from ``word[24]`` into it. The direction register itself is one
compare of two registers.

The check is now a flat XOR of the word bits for each check bit, with masks
that the CRC function gives at elaboration, and the four syndrome bits are
registered in the cycle between ticks, because the word holds for two
cycles. ``check_ok`` only compares them with zero at the tick, so no
timing of the receiver changes. The deepest path from ``word`` is now four
LUTs.

The step of a lane and its direction were already registered together
between ticks, but the direction was held while MOVE was high and the step
was not. A reversal decided in that cycle would have stepped the line the
old way. The training never reverses within six slots of a step, so this
did not happen, but such a step now waits a slot instead. The rule is in
the specification's "Receiver" section.

Both runs used ``flow/ooc.sh rx``, before on 44e6c70 and after on the same
commit with the changed receiver:

.. list-table::
   :header-rows: 1

   * - Version
     - Seed
     - ``clk_sample`` Fmax
     - ``clk_core`` Fmax
     - LUT levels from ``word``
   * - shift-loop check
     - 1
     - 151.19 MHz
     - 163.19 MHz
     - 8
   * - shift-loop check
     - 2
     - 155.18 MHz
     - 175.50 MHz
     - 8
   * - flat check, registered syndrome
     - 1
     - 155.59 MHz
     - 174.55 MHz
     - 4
   * - flat check, registered syndrome
     - 2
     - 157.36 MHz
     - 191.90 MHz
     - 4

Yosys ``stat`` went from 1,486 LUT4, 210 CCU2C and 1,173 TRELLIS_FF to
1,502 LUT4, 213 CCU2C and 1,177 TRELLIS_FF. The worst ``clk_sample`` path
after the change is in the training state machine, from a state register
through six LUTs into a clock enable of the tap and target registers
(6.43 ns on seed 1, 1.48 ns logic, 4.95 ns routing). The LUT levels were
counted in the Yosys netlist by a script that is not part of the project.

The receive unit testbench passed 82 checks, 0 failed, with the change, and
the netlist smoke test with the clock edge 15 ps into each bit passed 6 of 6,
every lane trained to tap 51 with its edge at tap 1. With the clock centred
(1,250 ps) and the run ended after the tap check, it passed 6 of 6 with every
lane at tap 0 and its edge at tap 50. The
change of the step rule was not seen to fail a test, because no existing
case reverses a lane while MOVE is high. The DIRECTION set-up to MOVE of the
real DELAYF is not known, and the cell model steps with the DIRECTION that
it sees at the rise of MOVE.

Bad-word history enable
-----------------------

The release attempt of e1bab26 failed ``clk_sample`` on seed 4 (99.00 MHz)
at the clock enables of the receiver's 64-word record of bad words and its
3-bit count. In that netlist the 67 flip-flops shared one enable formed at
the tick from the state, ``locked``, the lock count and the word check,
through four LUTs. The placer put the record's flip-flops in two groups
about 40 columns apart, and the enable's last LUT sat between them, so the
path crossed the device twice (1.12 ns logic, 8.99 ns routing). The flip-flop
names were read from a Yosys netlist of ``ssa_receiver`` taken before its
generated names are given.

Every term of that enable is stable in the cycle before the tick, so the
enable and the clear of the record are now registered in that cycle and
drive the 67 flip-flops straight from a register. The record steps at the
same tick as before. ``flow/ooc.sh rx``, before on ac456be and after on
the same commit with the changed receiver:

.. list-table::
   :header-rows: 1

   * - Version
     - Seed
     - ``clk_sample`` Fmax
     - ``clk_core`` Fmax
   * - enable formed at the tick
     - 1
     - 155.59 MHz
     - 174.55 MHz
   * - enable formed at the tick
     - 2
     - 157.36 MHz
     - 191.90 MHz
   * - enable and clear registered
     - 1
     - 169.81 MHz
     - 179.57 MHz
   * - enable and clear registered
     - 2
     - 172.77 MHz
     - 186.78 MHz

Yosys ``stat`` went from 1,502 LUT4 and 1,177 TRELLIS_FF to 1,513 LUT4 and
1,179 TRELLIS_FF (213 CCU2C and 2 DP16KD in both). The worst ``clk_sample``
path after the change, on seed 1, starts at the scanned lane's tap copy
(5.89 ns, 1.93 ns logic, 3.96 ns routing). Out of context the record is
placed beside the state machine, so these runs do not show the spread of
the full device; the next full run does. The receive unit testbench passed
127 checks, 0 failed, with the change, which includes the sample-by-sample
comparison with the receiver model through the lock and its loss.
