Pin and bank plan
=================

This is the pin and bank plan of ``ssa_top`` on the LFE5U-85F-8BG554C
(package CABGA554). The board is laid out from it, so **the pinout is frozen**:
you do not move a pin, change a bank or change an I/O standard, not for a new
feature and not to close timing. A later change of the image (the max-hold
trace, for instance) is closed again on these same pins.

The plan lives in three places that you keep in step:

* ``constraints/ssa_top.lpf`` says where each port is (``LOCATE``), its I/O
  standard and settings (``IOBUF``) and the frequency of each clock input
  (``FREQUENCY``). Each ``LOCATE`` line carries a comment with the bank, the
  pad and the pad's special function, for the board designer.
* ``scripts/check_pins.py`` holds what each port must be (its bank, its
  ``IO_TYPE``, whether it is a clock or a differential input) in a table of its
  own, and checks the LPF against that table and against the Trellis database.
  It does not take the LPF's word for anything it checks.
* This page, whose pin table is printed by the check.

Checking the plan
-----------------

Run the check on the frozen LPF::

    python3 scripts/check_pins.py
    python3 scripts/check_pins.py --lpf other.lpf --db /path/to/iodb.json

By default it reads ``constraints/ssa_top.lpf`` and
``/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json``. It prints one
``FAULT`` line per fault and a summary line, and exits with 0 when there is no
fault, 1 when there is one, 2 when it cannot read its inputs. It fails when:

* a port of the plan is not located, is located twice, or is missing from the
  LPF, or a ``LOCATE``, ``IOBUF`` or ``FREQUENCY`` names a port that is not in
  the plan;
* a ball is used twice, or is not a user I/O ball of CABGA554;
* a port sits in another bank than the plan says;
* a port's ``IO_TYPE`` does not fit its bank's VCCIO (``LVCMOS33`` in the
  3.3 V banks, ``LVCMOS25`` or ``LVDS`` in the 2.5 V banks) or differs from the
  plan;
* a clock input (``lvds_clk``, ``rgmii_rxc``, ``clk_osc25``) is not on a clock
  or PLL input pad, or not on its planned one: ``lvds_clk`` on ``PCLKT6_0``,
  ``rgmii_rxc`` on a ``PCLKT`` pad of bank 2, ``clk_osc25`` on
  ``URC_GPLL0T_IN``;
* a differential input is on the complement (B or D) pad of its pair, or its
  complement pad is not bonded or is used by another port;
* a clock input has no ``FREQUENCY``, or a wrong one, or a ``FREQUENCY`` names
  something that is not a clock input;
* an ``IOBUF`` attribute is unknown or has an illegal value, an LVDS input has
  no ``DIFFRESISTOR=100``, an input has ``DRIVE`` or ``SLEWRATE``, or a
  2.5 V output has ``DRIVE`` (see below);
* a line is not one of the three statements above, a comment or blank. This
  matters: nextpnr silently ignores LPF commands it does not know, such as a
  Diamond ``BANK 6 VCCIO 2.5 V;`` line;
* the pad note after a ``LOCATE`` (``# bank 6, R47C0C, ...``) names another
  bank or pad than the ball really has, so the notes the board designer reads
  cannot go stale.

To test the check itself, run::

    bash scripts/test_check_pins.sh

It runs the check on the frozen LPF (which must pass), on every
``tests/cases/pins_bad_*.lpf`` (each must fail, and for the reason written on
its ``# expect:`` line), and compares the pin table below with the one the
check prints. It ends with a line ``N passed, N failed``. The bad cases are: a
port in the wrong bank, a clock on a plain pad, an LVDS input on a B or D pad,
an LVDS complement pad used by another port, a ball used twice, a missing port,
a ball that does not exist, ``LVCMOS33`` in a 2.5 V bank, ``IO_TYPE=LVDS25``,
``lvds_clk`` on the other PCLK pad of bank 6, ``clk_osc25`` on a clock pad
that is not the planned PLL input, a clock without ``FREQUENCY``, an unknown
LPF command, ``DRIVE`` on a 2.5 V output and a stale pad note. Each case has
one deliberate fault. The complement-pad case reports it from both ports
that it involves.

When you change the pin table's source (the LPF or the database), print the
table again with ``python3 scripts/check_pins.py --rst-table`` and paste it
between the two markers below.

Banks at a glance
-----------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 8 12 58

   * - Bank
     - Side
     - VCCIO
     - Pins used
     - Contents
   * - 6
     - left
     - 2.5 V
     - 12 of 48 (6 pairs)
     - LVDS from the front end: forwarded clock, frame lane, four data lanes
   * - 7
     - left
     - 2.5 V
     - 0 of 32
     - spare
   * - 1
     - top right
     - 3.3 V
     - 40 of 40
     - SRAM data (36) and byte writes (4)
   * - 0
     - top left
     - 3.3 V
     - 25 of 32
     - SRAM address (20), chip enable, write enable, advance/load, output
       enable, clock
   * - 2
     - right
     - 2.5 V
     - 17 of 32
     - 25 MHz oscillator, RGMII (12), MDC, MDIO, PHY reset, PHY interrupt
   * - 3
     - right
     - 2.5 V
     - 5 of 48
     - board reset input, four LEDs
   * - 4, 8
     - bottom
     - set by the board
     - 0
     - not used by the image. Bank 8 holds the configuration pins (SPI
       flash, ``PROGRAMN``, ``DONE``, ``INITN``), which the plan leaves
       alone.

The ball counts come from the Trellis database (``packages`` ``CABGA554`` and
``pio_metadata``): banks 0, 1, 2, 3, 4, 6, 7 and 8 have 32, 40, 32, 48, 14,
48, 32 and 13 user I/O balls in this package. The plan locates 93 ports on
93 balls and takes 6 more balls as the complements of the LVDS pairs, 99 in
all. It uses no configuration pin.

Bank 6: LVDS receive
--------------------

The six LVDS inputs take the first six pairs of bank 6, rows 47 to 53 of the
left edge, all in DQS group ``LDQ53``, so that the lanes sit side by side and
the board can route them as one length-matched group. ``lvds_clk`` is on
``PCLKT6_0`` (ball H2, complement H1), the primary clock pad that feeds the
bank 6 edge clock through ``ECLKSYNCB``. The frame lane takes the pair next to
it (H3/J3), and the four data lanes the four pairs after that (K2/J1, K3/L3,
L2/M1, K1/L1). Each port is placed on the true pad of its pair (pad A or C).
nextpnr takes the complement pad (B or D) with it, so the LPF names only the
true pad and the complement balls stay unassigned. You route each pair to both
balls. All six have the on-chip 100 ohm termination (``DIFFRESISTOR=100``),
which needs the bank at 2.5 V. The frame and data lanes also use the bank's
other clock-capable pads (``PCLKT6_1``, ``GR_PCLK6_0``, ``GR_PCLK6_1``) as
plain inputs. The left side's spare clock inputs are in bank 7.

Bank 1: SRAM data
-----------------

Bank 1 has exactly 40 balls and all 40 carry the SRAM data bus and byte
writes. They are assigned in column order from the bank 0 end: byte lane k is
``sram_dq[9k+8:9k]`` followed by ``sram_bw_n[k]``. The bank's clock pads
(``PCLKT1_0``, ``PCLKT1_1``, ``GR_PCLK1_0``, ``GR_PCLK1_1``) and the other
upper-right PLL input pair (``URC_GPLL1T_IN``/``URC_GPLL1C_IN``, balls
A24/A25) are used as data pins, so the top right has no spare pin and no
clock input. The top banks have no DQS groups, so the grouping rule of the
side banks does not apply to them. The byte lanes are kept contiguous
instead.

Bank 0: SRAM address, control and clock
---------------------------------------

The 25 address and control outputs are packed at the bank 1 end of bank 0
(columns 11 to 65), next to the data pins: ``sram_clk`` on A12, the four
controls on A13, E11, D11 and C11, then the address from ``sram_addr[0]`` on
B11 to ``sram_addr[19]`` on E6. The seven spare balls are at the far left:
D6, C5, D5, A4, B4 and the ``ULC_GPLL1`` input pair A3/A2. ``sram_clk`` is
forwarded through an ``ODDRX1F``. Every PIO of the top edge has the
``IDDRX1_ODDRX1`` mode (Trellis tile ``PICT0``), and the primitive run below
places an ``ODDRX1F`` on A12.

Bank 2: oscillator, RGMII and PHY management
--------------------------------------------

``clk_osc25`` is on C25, ``URC_GPLL0T_IN``, the reference input of the
upper-right PLL, and that pad is in bank 2 in this package. Its complement C26 is
left free. The transmit group (``rgmii_txc``, ``rgmii_tx_ctl``,
``rgmii_txd[3:0]``) takes C23, C24, D23, D24, B26 and B24, and the PHY
management pins (``phy_mdc``, ``phy_mdio``, ``phy_reset_n``, ``phy_int_n``)
take F25, F26, E23 and F24, all in DQS group ``RDQ17``. The receive group is
in ``RDQ41``: ``rgmii_rxc`` on ``PCLKT2_0`` (N21), ``rgmii_rx_ctl`` on M23 and
``rgmii_rxd[3:0]`` on J21, K21, H23 and L22. The 15 spare balls of bank 2 are
the ``RDQS17`` row (D25, E26, E24, D26), F22, F23, H21, J23, the ``VREF1_2``
ball H22, the complements C26 and N22, and the clock pads ``GR_PCLK2_0`` (M21),
``GR_PCLK2_1`` (K22) and the ``PCLKT2_1`` pair (K23/L23).

Bank 3: reset and LEDs
----------------------

``board_reset_n`` is on P23 and ``led[3:0]`` on P22, P21, N23 and R23, in DQS
group ``RDQ77``. The bank's clock pads, its ``VREF`` ball and the lower-right
PLL input (``LRC_GPLL0T_IN``, W25) stay free, and 43 balls are spare.

Clock inputs
------------

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 12 46

   * - Port
     - Ball
     - Pad function
     - Frequency
     - Use
   * - ``lvds_clk``
     - H2
     - ``PCLKT6_0``
     - 200 MHz
     - ``ECLKSYNCB`` to the bank 6 edge clock for ``IDDRX2F``, and
       ``CLKDIVF`` by 2 to ``clk_sample``
   * - ``clk_osc25``
     - C25
     - ``URC_GPLL0T_IN``
     - 25 MHz
     - reference of the upper-right PLL (``clk_core``) and, through the clock
       network, of the second PLL (``clk_eth_tx``)
   * - ``rgmii_rxc``
     - N21
     - ``PCLKT2_0``
     - 125 MHz
     - primary clock for the RGMII ``IDDRX1F`` registers

Give ``clk_core``'s PLL the upper-right site (``EHXPLL_UR``), which takes the
oscillator straight from its dedicated pad. Left to itself, nextpnr put the
125 MHz PLL there and ``clk_core``'s at ``EHXPLL_LR`` in the primitive run. A
``BEL="X125/Y4/EHXPLL_UR"`` attribute on the ``clk_core`` PLL places it as
intended (checked, same result otherwise). The clock and reset plan gives
the cells and the logic of every clock.

I/O settings
------------

* LVDS is ``IO_TYPE=LVDS``. The plan calls the inputs LVDS25, which is
  the 2.5 V true-LVDS standard. In the nextpnr and Trellis flow that standard
  is named ``LVDS``: nextpnr accepts ``IO_TYPE=LVDS25`` but then leaves the
  bank's differential reference off, and ``ecppack`` stops with
  ``cannot set INPUT_LVDS25``. With ``IO_TYPE=LVDS`` nextpnr sets
  ``BANK.DIFF_REF`` for bank 6 and the bitstream packs. The check rejects
  ``LVDS25``.
* DRIVE only on 3.3 V outputs: nextpnr warns ``Trellis limitation: DRIVE
  can only be set on 3V3 IO pins`` and ignores ``DRIVE`` on a 2.5 V pin, so the
  LPF sets ``DRIVE=8`` on the SRAM outputs (banks 0 and 1) only. The 2.5 V
  outputs keep the device default drive and set only ``SLEWRATE``: ``FAST`` for
  RGMII, ``SLOW`` for MDC, MDIO, PHY reset and LEDs. The check rejects
  ``DRIVE`` on a 2.5 V port.
* Pulls: ``sram_dq`` has a weak pull-down so that the bus does not float
  while neither side drives it (the ECP5 has no bus keeper). The open-drain
  and board-level inputs ``phy_mdio``, ``phy_int_n`` and ``board_reset_n`` have
  pull-ups (``phy_mdio`` still needs the usual external pull-up), and the
  clock and RGMII receive inputs have none. nextpnr turns pulls off on
  LVDS inputs itself.
* Before configuration, the FPGA does not drive its pins until the image
  runs, so put pull-ups on ``sram_ce_n``, ``sram_we_n`` and ``sram_oe_n`` and a
  pull-down on ``phy_reset_n`` on the board. The SRAM then stays deselected
  and the PHY in reset until the image takes over.
* Bank 6 VCCIO: nextpnr derives a bank's VCCIO setting from its outputs
  only, and bank 6 has none, so the bitstream leaves ``BANK.VCCIO`` of bank 6
  at its default (it does set ``BANK.DIFF_REF``). The board supplies 2.5 V to
  bank 6 as planned. Confirm the LVDS inputs and their termination at board
  bring-up.

Proof that the set places
-------------------------

Two throwaway tops with exactly the ports of ``ssa_top`` were built with
Yosys 0.69 (``synth_ecp5``) and nextpnr-ecp5 0.11.1 (``--85k --package
CABGA554 --speed 8 --lpf constraints/ssa_top.lpf``, seed 1), then packed with
``ecppack``:

* Plain top. The LVDS inputs are plain inputs sampled by ``lvds_clk``,
  ``sram_clk`` comes from an ``ODDRX1F``, everything else is trivial logic.
  93 of 365 I/O placed, no warning, no error, every clock met, bitstream
  packed. The first attempt used ``IO_TYPE=LVDS25``: nextpnr passed, but
  ``ecppack`` failed with ``cannot set INPUT_LVDS25``, which is why the LPF
  uses ``IO_TYPE=LVDS``.
* Primitive top. The primitives the architecture plans on these pins:
  ``lvds_clk`` through ``ECLKSYNCB`` and ``CLKDIVF`` with ``DELAYF`` and
  ``IDDRX2F`` on all five lanes (nextpnr: "Promoted 'eclk' to bank 6 ECLK0");
  two ``EHXPLLL`` from ``clk_osc25`` for 90 MHz and 125 MHz; ``ODDRX1F`` on
  ``sram_clk``, the address, the controls and the byte writes; ``ODDRX1F``
  and ``IDDRX1F`` together on every ``sram_dq`` pin; ``ODDRX1F`` on the RGMII
  transmit pins and ``IDDRX1F`` on the receive pins. 16 IOLOGIC and 65
  SIOLOGIC used, no warning, no error, all clocks met (``clk_core`` 260 MHz,
  ``clk_sample`` 395 MHz, ``clk_eth_tx`` 489 MHz, ``rgmii_rxc`` 376 MHz at
  their constraints of 90, 100, 125 and 125 MHz), bitstream packed.

nextpnr alone is not enough to hold the plan. Run on the bad cases, it rejects
an LVDS input on a B or D pad and ``LVCMOS33`` outputs in a 2.5 V bank, but it
places and packs a port in the wrong bank, a clock input on a plain pad, and an
LPF with an unknown command, and only ``ecppack`` catches ``LVDS25``. That is
what ``scripts/check_pins.py`` is for.

Trade-offs
----------

* Bank 1 is full. The SRAM data bus needs all 40 balls, so there is no spare
  pin and no clock input at the top right, and the bank's PLL input pair
  carries data. A wider SRAM or a second bus cannot be added there.
* The 25 MHz oscillator serves both PLLs from one pad. Only the upper-right
  PLL takes it on its dedicated input. The second PLL gets it through the
  clock network, which nextpnr routes without complaint.
* The LVDS frame and data lanes use three of bank 6's clock-capable pads as
  data pins, to keep all six pairs adjacent for low lane-to-lane skew.
* The SRAM address pins are spread over 55 columns of bank 0 (columns 11 to
  65), because CABGA554 bonds no top-edge pad between columns 20 and 49. The timing
  budget (in the I/O timing document) allows for the output skew across the bank.

Pin table
---------

The table is printed by ``python3 scripts/check_pins.py --rst-table`` from the
LPF and the Trellis database, and ``scripts/test_check_pins.sh`` fails when
it differs from what is here. "pair with" names the complement ball of an LVDS
pair, which you route but do not constrain.

.. pin-table-begin

=================  ====  ====  ========  =====================  =========  ===============================
Port               Ball  Bank  IO_TYPE   Termination / drive    Frequency  Pad function
=================  ====  ====  ========  =====================  =========  ===============================
``lvds_clk``       H2    6     LVDS      100 ohm diff.          200 MHz    PCLKT6_0, LDQ53, pair with H1
``lvds_frame``     H3    6     LVDS      100 ohm diff.          -          PCLKT6_1, LDQ53, pair with J3
``lvds_data[0]``   K2    6     LVDS      100 ohm diff.          -          GR_PCLK6_0, LDQ53, pair with J1
``lvds_data[1]``   K3    6     LVDS      100 ohm diff.          -          GR_PCLK6_1, LDQ53, pair with L3
``lvds_data[2]``   L2    6     LVDS      100 ohm diff.          -          LDQS53, pair with M1
``lvds_data[3]``   K1    6     LVDS      100 ohm diff.          -          LDQ53, pair with L1
``sram_dq[0]``     E13   1     LVCMOS33  8 mA, fast, pull-down  -          PCLKT1_1
``sram_dq[1]``     E14   1     LVCMOS33  8 mA, fast, pull-down  -          PCLKC1_1
``sram_dq[2]``     D13   1     LVCMOS33  8 mA, fast, pull-down  -          PCLKT1_0
``sram_dq[3]``     D14   1     LVCMOS33  8 mA, fast, pull-down  -          PCLKC1_0
``sram_dq[4]``     C13   1     LVCMOS33  8 mA, fast, pull-down  -          GR_PCLK1_0
``sram_dq[5]``     C14   1     LVCMOS33  8 mA, fast, pull-down  -          GR_PCLK1_1
``sram_dq[6]``     B13   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[7]``     B14   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[8]``     A14   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[9]``     D16   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[10]``    E16   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[11]``    B16   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[12]``    C16   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[13]``    A16   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[14]``    A17   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[15]``    B17   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[16]``    C17   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[17]``    D17   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[18]``    C18   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[19]``    D18   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[20]``    E19   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[21]``    D19   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[22]``    C19   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[23]``    B19   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[24]``    A18   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[25]``    A19   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[26]``    A21   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[27]``    B21   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[28]``    C21   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[29]``    D21   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[30]``    E21   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[31]``    C22   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[32]``    D22   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[33]``    A23   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[34]``    B23   1     LVCMOS33  8 mA, fast, pull-down  -          user I/O
``sram_dq[35]``    A24   1     LVCMOS33  8 mA, fast, pull-down  -          URC_GPLL1T_IN
``sram_bw_n[0]``   A15   1     LVCMOS33  8 mA, fast             -          user I/O
``sram_bw_n[1]``   E17   1     LVCMOS33  8 mA, fast             -          user I/O
``sram_bw_n[2]``   A22   1     LVCMOS33  8 mA, fast             -          user I/O
``sram_bw_n[3]``   A25   1     LVCMOS33  8 mA, fast             -          URC_GPLL1C_IN
``sram_addr[0]``   B11   0     LVCMOS33  8 mA, fast             -          GR_PCLK0_0
``sram_addr[1]``   A10   0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[2]``   A11   0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[3]``   C10   0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[4]``   B10   0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[5]``   E10   0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[6]``   D10   0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[7]``   D9    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[8]``   C9    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[9]``   E8    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[10]``  D8    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[11]``  B8    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[12]``  C8    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[13]``  A8    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[14]``  A9    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[15]``  A5    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[16]``  A6    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[17]``  C6    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[18]``  B6    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_addr[19]``  E6    0     LVCMOS33  8 mA, fast             -          user I/O
``sram_ce_n``      A13   0     LVCMOS33  8 mA, fast             -          PCLKC0_0
``sram_we_n``      E11   0     LVCMOS33  8 mA, fast             -          PCLKT0_1
``sram_adv_ld``    D11   0     LVCMOS33  8 mA, fast             -          PCLKC0_1
``sram_oe_n``      C11   0     LVCMOS33  8 mA, fast             -          GR_PCLK0_1
``sram_clk``       A12   0     LVCMOS33  8 mA, fast             -          PCLKT0_0
``rgmii_txc``      C23   2     LVCMOS25  fast                   -          RDQ17
``rgmii_tx_ctl``   C24   2     LVCMOS25  fast                   -          RDQ17
``rgmii_txd[0]``   D23   2     LVCMOS25  fast                   -          RDQ17
``rgmii_txd[1]``   D24   2     LVCMOS25  fast                   -          RDQ17
``rgmii_txd[2]``   B26   2     LVCMOS25  fast                   -          RDQ17
``rgmii_txd[3]``   B24   2     LVCMOS25  fast                   -          RDQ17
``rgmii_rxc``      N21   2     LVCMOS25  -                      125 MHz    PCLKT2_0, RDQ41
``rgmii_rx_ctl``   M23   2     LVCMOS25  -                      -          RDQ41
``rgmii_rxd[0]``   J21   2     LVCMOS25  -                      -          RDQ41
``rgmii_rxd[1]``   K21   2     LVCMOS25  -                      -          RDQ41
``rgmii_rxd[2]``   H23   2     LVCMOS25  -                      -          RDQ41
``rgmii_rxd[3]``   L22   2     LVCMOS25  -                      -          RDQ41
``phy_mdc``        F25   2     LVCMOS25  slow                   -          RDQ17
``phy_mdio``       F26   2     LVCMOS25  slow, pull-up          -          RDQ17
``phy_reset_n``    E23   2     LVCMOS25  slow                   -          RDQ17
``phy_int_n``      F24   2     LVCMOS25  pull-up                -          RDQ17
``clk_osc25``      C25   2     LVCMOS25  -                      25 MHz     URC_GPLL0T_IN, RDQ17
``board_reset_n``  P23   3     LVCMOS25  pull-up                -          RDQ77
``led[0]``         P22   3     LVCMOS25  slow                   -          RDQ77
``led[1]``         P21   3     LVCMOS25  slow                   -          RDQ77
``led[2]``         N23   3     LVCMOS25  slow                   -          RDQ77
``led[3]``         R23   3     LVCMOS25  slow                   -          RDQ77
=================  ====  ====  ========  =====================  =========  ===============================

.. pin-table-end
