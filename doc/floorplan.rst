Floorplan
=========

The die is split vertically. Block RAMs (EBR) lie in four full-width rows
and multipliers in three rows with none in the top band, so a back end along
the top would sit far from its RAMs. The receiver and the eight zoom channels
take the left part at full height, next to the LVDS inputs of bank 6. The
FFT, averaging unit, SRAM test, discrimination unit, scheduler and command
processor take the right half, under the SRAM data pins of bank 1 and next to
the RGMII pins of bank 2. The SRAM address and control outputs of bank 0
cross above the channels as registered outputs with one extra pipeline stage.

The frame rings are where the two halves meet: each is written by its
channel on ``clk_sample`` and read by the FFT on ``clk_core``. They stay in
the front region with their channels, whose write-side logic they share a
cycle with, and the front region reaches into the back region so that the
rings can sit next to the FFT.

Regions
-------

``flow/regions.py`` is run by nextpnr before placement. It constrains every
logic cell (LUT, flip-flop, distributed RAM write port, EBR and multiplier)
by a rule on the start of its name. Most cells are named after their
top-level instance, and each instance has its region in the script. The
core and transmit reset synchronizers of ``u_clocks``, the lock
synchronizers ``lock_sync`` and ``u_locked_sync`` and the fault stretch
counter of the status LEDs are placed in the back region, because the core
PLL, the reset pin and the LEDs are on the right edge and their loads are
in the back end. Synthesis names a few cells after the top-level net they
drive or read, and these nets have rules of their own. The cells of
``rst_sample_local`` go to the front region with the sample reset
sequencer. The cells of ``led`` (the fault stretch counter), ``phy_mdc``,
``phy_reset_n``, ``receiver_locked_core``, ``search_running``,
``tap_first`` and ``tap_last`` go to the back region with the logic around
them. The carry cells that nextpnr adds at the ends of a carry chain
(``$nextpnr_CCU2C_``) take the region of the chain they belong to. The I/O
cells, the PLLs and the clock buffers are not constrained.

A logic cell that matches no rule stops nextpnr before placement, and the
script names the cells. You must then add a rule for the new name, because
a cell outside both regions can be placed anywhere on the die. The run also
stops when no cell begins with ``u_fft.ring_boundary``, since a renamed ring
read path would otherwise fall into the back region with the FFT. The
script prints the cell count and the LUT and flip-flop fill of each region,
and the number of free cells under each free name.
``scripts/test_regions.py`` runs the script outside nextpnr on the cell
lists in ``tests/cases/regions``.

Only these cells are left free of both regions:

.. list-table::
   :header-rows: 1

   * - Cells
     - Reason
   * - ``u_fft.ring_boundary`` (the registers of the ring read path and a
       few cells named after their nets)
     - The placer puts them between the rings in the front region and the
       FFT in the back region.
   * - ``$PACKER_GND`` and ``$PACKER_VCC``
     - These constant drivers that nextpnr adds feed pins in both regions.

The constant drivers that ``flow/constants.py`` adds for the distributed RAM
address bits are named after their memory (for example
``g_channel[0].u_ring.entries.constant_0_0``), so each falls in the region
of its unit.

The two regions overlap in columns 60 to 93.

.. list-table::
   :header-rows: 1

   * - Region
     - Columns
     - Units
     - EBR used / sites
     - Multipliers used / sites
   * - front
     - 2 to 93, full height
     - receiver, LVDS input logic, zoom channels, frame rings
     - 130 / 160
     - 64 / 120
   * - back
     - 60 to 124, full height
     - FFT, averaging, SRAM test, discrimination, scheduler, Ethernet,
       control, register bus stage, clock and lock synchronizers, status
       LEDs
     - 58 / 108
     - 46 / 78

The device has EBR in 52 columns of four (208) and multipliers in 52
columns of three (156). The columns up to 93 hold 40 of each kind, the
columns from 60 on hold 27 EBR columns and 26 multiplier columns.

Block RAM by unit
-----------------

.. list-table::
   :header-rows: 1

   * - Unit
     - EBR
     - Multipliers
     - Contents
   * - Frame rings, eight
     - 96
     - 0
     - 6,144 samples of 36 bits each, in three banks of 2,048 positions,
       each bank four 2,048 x 9 blocks (twelve per ring)
   * - Zoom channels, eight
     - 32
     - 64
     - filter coefficients, compensating FIR and half-band histories,
       quarter-wave oscillator table
   * - FFT
     - 30
     - 38
     - feedback delay lines, twiddle tables, window table, output buffer
   * - Discrimination
     - 14
     - 8
     - bin store of one average, window-sum delay, peak table, record rows
   * - Scheduler
     - 9
     - 0
     - candidate list, spur list
   * - Ethernet
     - 4
     - 0
     - receive FIFO (two banks), transmit FIFO, reply cache
   * - Receiver
     - 2
     - 0
     - capture buffer
   * - Averaging
     - 1
     - 0
     - average headers

Block RAM fill
--------------

The design holds 188 of the 208 EBR (90%). With the front region ending at
column 84, the rings and channels held 130 EBR on 144 sites, and the static
placer left 32 block RAMs overlapping on some seeds without converging (run
1 seed 2 and run 3 seed 3). Leaving the rings free of both regions let every
seed converge (run 4), but spread each ring's write side between the
channels and the FFT and lost about 1.3 ns on ``clk_sample``. The front
region therefore ends at column 93, where the same 130 EBR take 81% of the
sites. The fill of the whole die is kept, and no function is cut to lower
it. The runs are recorded under ``runs/full``.

Logic fill
----------

A PLC tile holds four slices of two LUTs and two flip-flops each. The tiles
fill columns 2 to 124 in 85 of the rows 2 to 93 (the other seven rows hold
EBR and multipliers), so each column has 680 LUT sites and 680 flip-flop
sites. The front region has 62,560 of each and the back region 44,200, and
23,120 of them lie in the columns that both regions share.

The netlist of commit 575ddba fills the regions as below. The LUT count
includes the halves of carry cells and distributed RAM, and the 591
distributed RAM write ports are not counted.

.. list-table::
   :header-rows: 1

   * - Region
     - LUTs used / sites
     - Flip-flops used / sites
   * - front
     - 31,465 / 62,560 (50%)
     - 34,693 / 62,560 (55%)
   * - back
     - 26,676 / 44,200 (60%)
     - 24,646 / 44,200 (56%)

The back region has more LUTs than the 21,080 sites of columns 94 to 124,
so at least 5,596 of them are placed in the shared columns. The front
region's LUTs fit in the 39,440 sites of columns 2 to 59, which leaves the
shared columns to the back region if the placer needs them.

Multipliers
-----------

The 64 channel multipliers sit in the front region's 120 DSP sites, and the
placer may put one many rows from the logic around it. Each is therefore
built with its operand registers and its product register inside the DSP
block, so a distant DSP costs one route between registers on each side
rather than two routes and the multiplier in one cycle. This moved the
committed seed's ``clk_sample`` from 95.6 to 105.1 MHz (release run of
758fadd against full run 6). The FFT and discrimination multipliers in the
back region keep their fabric registers. In runs 6 and 7 none of their
products failed, and the closest came within 0.98 ns of failing (an FFT
rotator product, run 7 seed 3).
