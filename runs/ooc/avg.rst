Averaging unit, out of context
==============================

``ssa_avg`` was synthesized and placed and routed on its own at the 120 MHz
out-of-context target (90 MHz ``clk_core`` with margin for the full chip).
Tools were Yosys 0.69 with yosys-slang and nextpnr-ecp5 0.11.1.

nextpnr puts I/O logic only next to a placed pin, and an out-of-context run
has none, so the first attempt with the I/O cells in place stopped in packing
with ``IOLOGIC functionality (DDR, DELAY, DQS, etc) can only be used with
pin-constrained PIO``. The run below sets ``IO_REGISTERS`` to 0, which puts
fabric flip-flops of the same latency in place of the ``ODDRX1F`` and
``IDDRX1F`` cells and keeps the ``BB`` pads. ``read_slang`` also needs the
ECP5 cell library loaded first, or it stops at the first vendor primitive
(``unknown module 'BB'``). ``flow/ooc.sh`` as committed leaves out
``ssa_sram_io.sv`` and loads no cell library, so it cannot elaborate
``ssa_avg`` yet.

Commands, from the repository root::

   yosys -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v;
             read_slang -D SYNTHESIS -G IO_REGISTERS=0 rtl/common/ssa_pkg.sv
               rtl/avg/ssa_float_add.sv rtl/avg/ssa_sram_io.sv rtl/avg/ssa_sram_ctrl.sv rtl/avg/ssa_avg.sv;
             synth_ecp5 -nowidelut -top ssa_avg -json build/avg/synth/ssa_avg_ooc.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
     --json build/avg/synth/ssa_avg_ooc.json --placer static --seed 1 --freq 120 --threads 1

Results
-------

.. list-table::
   :header-rows: 1

   * - Seed
     - Fmax after placement
     - Fmax after routing
     - Critical path (routed)
   * - 1
     - 126.2 MHz
     - 142.7 MHz, pass
     - ``channel`` through ``end_of_pass`` to the event and count logic,
       7.01 ns, 1.48 ns logic
   * - 2
     - 120.6 MHz
     - 136.2 MHz, pass
     - ``s0_tag`` through the tag compare and ``void_request`` to the buffer
       roles, 7.34 ns, 1.65 ns logic

The target was met on the first attempt, so no change followed. From the
seed 2 log::

   Info: Critical path report for clock 'clk' (posedge -> posedge):
   Info:   clk-to-q  0.40  0.40 Source s0_tag_TRELLIS_FF_Q_13.Q
   Info:      setup  0.00  7.34 Source void_request_LUT4_Z_1_A_LUT4_Z_3_A_TRELLIS_FF_Q_1.DI
   Info: 1.65 ns logic, 5.69 ns routing
   Info: Max frequency for clock 'clk': 136.20 MHz (PASS at 120.00 MHz)

Utilization, from the seed 1 log (the 72 flip-flops that stand in for I/O
cells included)::

   Info:     Total LUT4s:      2133/83640     2%
   Info:         logic LUTs:   1733/83640     2%
   Info:         carry LUTs:    238/83640     0%
   Info:           RAM LUTs:    108/10455     1%
   Info:          RAMW LUTs:     54/20910     0%
   Info:      Total DFFs:      2396/83640     2%
   Info: 	              DP16KD:       1/    208     0%
   Info: 	          MULT18X18D:       0/    156     0%

The in-context synthesis (``IO_REGISTERS`` = 1) gives 1,747 LUT4, 119 CCU2C,
27 TRELLIS_DPR16X4, 2,324 flip-flops, 1 DP16KD, 65 ODDRX1F and 36 IDDRX1F.

Max-hold trace
--------------

The unit with the max-hold trace was synthesized the same way and placed and
routed on seeds 1 and 2 at 120 MHz, beside a synthesis of the first
release's ``ssa_avg.sv`` with the same command.

.. list-table::
   :header-rows: 1

   * - Figure
     - First release
     - Max-hold trace
   * - LUT4 (synthesis)
     - 1,729
     - 1,866
   * - CCU2C
     - 119
     - 138
   * - Flip-flops
     - 2,396
     - 3,376
   * - DP16KD, MULT18X18D
     - 1, 0
     - 1, 0
   * - TRELLIS_COMB after packing
     - 
     - 2,382
   * - Seed 1, seed 2
     - 142.7, 136.2 MHz
     - 142.07, 137.36 MHz

::

   Info: Max frequency for clock 'clk': 142.07 MHz (PASS at 120.00 MHz)
   Info: Max frequency for clock 'clk': 137.36 MHz (PASS at 120.00 MHz)

The added flip-flops are the delay line from a read slot to its write slot,
now 33 cycles with 22 of them carrying the 36-bit result, and the three
stages of the compare. The worst path of seed 1 is still the decision to the
channel state.

I/O packing on the pins
-----------------------

``ssa_sram_io`` alone, driven by a pseudo-random register in a throwaway top,
was placed with the SRAM, clock, reset and LED lines of the committed LPF
(seed 1): no warning, 65 of 141 SIOLOGIC used (28 outputs and the clock on
``ODDRX1F``, 36 data pins with ``ODDRX1F`` and ``IDDRX1F``), and ``ecppack``
packed the bitstream. The ``ODDRX1F`` and ``IDDRX1F`` of a data pin share one
I/O logic cell and must have the same reset net, so both have ``RST`` tied
low and the output enable is a fabric register.

Not checked
-----------

* Timing of the I/O paths. nextpnr does not time a pad against the SRAM, and
  the out-of-context run has fabric flip-flops in place of the I/O cells.
  The route from the output enable register to the 36 pads, which the I/O
  budget limits to 7 ns, was not extracted.
* Seeds 3 and 4.
* Hold timing. The out-of-context log gives no hold figure.
