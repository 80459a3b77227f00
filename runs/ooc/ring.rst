Frame ring out of context
=========================

``ssa_frame_ring`` was synthesized alone (``synth_ecp5 -nowidelut``: 388
LUT4, 73 CCU2C, 426 TRELLIS_FF, 12 DP16KD in the second version below) and
placed and routed out of context with the static placer at 133 MHz on both
clocks, seeds 1 and 2.

.. list-table::
   :header-rows: 1

   * - Version
     - ``clk_sample`` seed 1
     - ``clk_sample`` seed 2
     - ``clk_core`` seed 1
     - ``clk_core`` seed 2
   * - Full test registered, oldest start combinational
     - 117.6 MHz (fail)
     - 123.3 MHz (fail)
     - 160.3 MHz
     - 149.1 MHz
   * - Oldest start registered as well
     - 169.4 MHz
     - 178.6 MHz
     - 161.6 MHz
     - 154.2 MHz
   * - Inputs, tuning compare, hop and frame end tests registered
     - 192.8 MHz
     - 183.7 MHz
     - 153.4 MHz
     - 162.7 MHz

The first version's worst path still ran from the frame slots through the
oldest-start mux and the occupancy subtraction into the registered full test
(8.51 ns). The oldest start only moves forward, so registering it can only
make the ring look fuller for one cycle, and the test stays exact because
a channel's outputs are at least two cycles apart. The worst path of the
second version writes a tag entry::

   Info:   clk-to-q  0.40  0.40 Source in_valid_..._TRELLIS_FF_Q.Q
   Info:      setup  0.00  5.91 Source entries.1.21$DPRAM_COMB3.WD
   Info: 1.29 ns logic, 4.61 ns routing

nextpnr reported no hold figures. The earlier ring of the first full run,
without these registers, is in the full run record.

Tuning compare
--------------

The worst ``clk_sample`` path of the second full run (11.58 ns) started at
``g_channel[1].u_ring.sequence_tuning`` and ended at a cell named
``g_channel[1].u_channel.held_clipped_LUT4_C_Z_TRELLIS_FF_DI_Q_CCU2C_S0...``.
The synthesized netlist shows that this name is only inherited. The channel's
``held_clipped`` feeds the ``out_saturated`` register, which feeds the carry
chain of the ring's ``slot_saturated`` counter, and the endpoint is one of
that counter's flip-flops. Its clock enable comes from the write decision, so
the path ran from the ring's tuning register through the 8-bit compare with
``in_tuning``, the new-sequence, frame-start and write-enable terms and the
frame-end test into about 200 slot registers.

The ring now registers all of its inputs once and makes the tuning compare in
the cycle of ``in_valid``, into a single register. The hop count test and
both frame-end tests are registered too. The decisions move one cycle later
and start from registers only. The channel's outputs are at least two cycles
apart, so every registered test already includes the previous sample and the
frames are unchanged. From ``sequence_tuning`` the longest chain is now four
cells into that one register, against five cells into the write side
before. The change adds 100 flip-flops (426 to 526) and takes 2 LUT4 away
(388 to 386).

The new worst ``clk_sample`` path runs from a slot's fill count through the
oldest-start choice into its register (5.19 ns, seed 1)::

   Info:   clk-to-q  0.40  0.40 Source new_sequence_LUT4_Z_D_LUT4_C_Z_..._TRELLIS_FF_Q.Q
   Info:      logic  0.18  5.07 Source oldest_start_LUT4_Z.F
   Info:      setup  0.00  5.19 Source any_live_TRELLIS_FF_DI_Q_..._TRELLIS_FF_Q.DI
   Info: 1.30 ns logic, 3.89 ns routing

The ``clk_core`` limit did not change in the logic. It is the block RAM
clock-to-output (4.26 ns) and the depth mux in front of ``read_data``
(6.52 ns on seed 1, 6.15 ns on seed 2), and no path of either clock is above
7.5 ns. The ring unit testbench passed 41 checks, 0 failed, the same result
and the same printed output as the ring before the change. Both runs used the
commands of ``flow/ooc.sh`` without the ECP5 cell models, as in the channel
record. The full chip was not run again, so the effect on the 11.58 ns path
is not measured.


Channel and ring together
-------------------------

A channel and its ring were also synthesized together, connected as in the
top level, and placed at 133 MHz on seed 1. The static placer did not
converge on this netlist (its penalty rose from 3,568 to 7,068 between
iterations 4,000 and 7,500, and the run was stopped), so the heap placer was
used for both versions.

.. list-table::
   :header-rows: 1

   * - Version
     - ``clk_sample``
     - ``clk_core``
   * - before the changes of this record and the channel's retune clear
     - 146.2 MHz, channel gain stage, 6.84 ns
     - 131.1 MHz (fail), ring read, 7.63 ns
   * - after them
     - 152.3 MHz, channel gain stage, 6.57 ns
     - 135.0 MHz, ring read, 7.41 ns

The ``clk_core`` path is the ring's block RAM read through the depth mux,
with the mux LUTs placed away from the RAMs::

   Info:   clk-to-q  4.26  4.26 Source u_ring.memory.0.5.DOB2
   Info:    routing  1.51  5.78 Net u_ring.memory.0.5_DOB2[0] (37,22) -> (61,21)
   Info:    routing  1.46  7.42 Net u_ring.memory.0.9_DOB2[2] (61,21) -> (61,3)
   Info:      setup  0.00  7.63 Source u_ring.read_data_TRELLIS_FF_Q_11.DI

It is above 7.5 ns in the first run and was not changed. Its logic is the
same in both versions, and the DP16KD output register, which would cut it,
adds a read cycle that the FFT reader would have to absorb. This was not
tried. At the 90 MHz of ``clk_core`` the path leaves 3.5 ns.
