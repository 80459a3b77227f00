Floorplan
=========

The die is split vertically. Block RAMs (EBR) lie in four full-width rows
and multipliers in three rows with none in the top band, so a back end along
the top would sit far from its RAMs. The receiver and the eight zoom channels
take the left part at full height, next to the LVDS inputs of bank 6. The
FFT, averaging unit, discrimination unit, scheduler and command processor
take the right half, under the SRAM data pins of bank 1 and next to the RGMII
pins of bank 2. The SRAM address and control outputs of bank 0 cross above
the channels as registered outputs with one extra pipeline stage.

The frame rings are where the two halves meet: each is written by its
channel on ``clk_sample`` and read by the FFT on ``clk_core``. They stay in
the front region with their channels, whose write-side logic they share a
cycle with, and the front region reaches into the back region so that the
rings can sit next to the FFT.

Regions
-------

``flow/regions.py`` is run by nextpnr before placement. It constrains every
cell by the first level of its hierarchical name and leaves the I/O cells,
the PLLs, the clock buffers and the registers of the ring read path
(``u_fft.ring_boundary``) free, so that the placer puts those registers
between the rings and the FFT. The two regions overlap in columns 60
to 93.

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
     - FFT, averaging, discrimination, scheduler, Ethernet, control,
       register bus stage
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
