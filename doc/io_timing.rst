External interface timing budgets
=================================

This page gives the timing budget of each external interface of ``ssa_top``:
the LVDS receive from the front end, the SRAM, RGMII and MDIO. Each budget is
a table of terms with its figure and where the figure comes from, then the
margin that is left. Use it when you write the I/O blocks, when you write the
testbench models of the front end, the SRAM and the PHY, and when the board's
parts are chosen: the SRAM model in the testbench takes its figures from the
SRAM section below.

nextpnr times paths between registers inside the FPGA; it does not time a
path from a pad to a register against an external device. These budgets are
therefore worked by hand, and the figures marked *assumed* must be replaced
by the data sheets of the parts on the board when they are known. Pins and
banks are in the pin and bank plan.

Sources and conventions
-----------------------

Every figure carries one of these marks:

* **Trellis**: the Project Trellis speed grade 8 timing database
  (``/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json``), the
  delay model nextpnr uses for this device. Where the database gives a
  min-to-max spread the table gives it too. These are model figures, not
  guaranteed data sheet limits, so for every minimum (hold) delay of the FPGA
  the budgets use half the model figure (the *fast-corner derating*, itself
  assumed).
* **High-speed I/O note**: the public Lattice technical note "ECP5 and ECP5-5G High-Speed
  I/O Interface", which quotes the data
  sheet's figures in its constraint examples. The note asks you to check the
  current ECP5 family data sheet for the latest values; that check has not been
  made here.
* **Lattice model**: the Lattice simulation library model of ``DELAYF`` for
  ECP5U/M: a 7-bit tap counter (128 taps) and 0.025 ns per tap. The Trellis
  database confirms the 7-bit ``DEL_VALUE`` field. This is a nominal step; its
  spread over process, voltage and temperature is not published there.
* **spec**: a figure of the interface standard (RGMII 2.0, IEEE 802.3
  clause 22), quoted from memory of the standard and therefore also marked
  assumed until checked against the text.
* **assumed**: a typical figure that you cannot confirm from a public source
  here (data sheets of parts not yet chosen, board trace lengths). Replace it
  when the part or the layout is known.
* **derived**: computed from the rows above it.

Times are in nanoseconds unless a table says picoseconds. A margin is what is
left after every term; a negative margin would mean the interface does not
close.

LVDS receive
------------

The front end sends four data lanes and a frame lane at 400 Mb/s with a
200 MHz clock, double data rate, the clock edge centred in the data eye at
the front end's pins. In the FPGA:

* ``lvds_clk`` (``PCLKT6_0``) drives ``ECLKSYNCB``, whose output is the bank 6
  edge clock (200 MHz) for the ``IDDRX2F`` of every lane; ``CLKDIVF`` divides
  it by 2 to ``clk_sample`` (100 MHz). The primitive run of the pin and bank plan
  shows nextpnr promoting this clock to the bank 6 edge clock.
* Each lane (frame lane too) passes through a ``DELAYF`` in ``USER_DEFINED``
  mode and then an ``IDDRX2F``, which gives four bits per ``clk_sample``
  cycle, so one 8-bit-time word of a lane spans two cycles (the two-cycle
  sample phase).
* The receiver trains each lane's ``DELAYF``: it sweeps the taps, finds the
  edges of the eye on the lane's own transitions (the frame lane's pattern is
  four ones then four zeros per word) and sets the delay to the middle. Static
  skews between a lane and the clock are then calibrated out, and per-lane bit
  slip handles whole bits.

.. list-table:: LVDS receive, per lane, in picoseconds
   :header-rows: 1
   :widths: 52 16 32

   * - Term
     - Figure
     - Source
   * - Unit interval (400 Mb/s)
     - 2,500
     - derived
   * - Half a unit interval on each side of the clock edge
     - 1,250
     - derived
   * - ``IDDRX2F`` setup at the pins (GDDRX2_RX.ECLK.Centered)
     - 320
     - the high-speed I/O note (example at 400 MHz)
   * - ``IDDRX2F`` hold at the pins (GDDRX2_RX.ECLK.Centered)
     - 320
     - the high-speed I/O note (example at 400 MHz)
   * - ``IDDRX2F`` register setup / hold at the edge clock (for reference,
       inside the window above)
     - 284 / 98
     - Trellis
   * - Clock-to-data jitter, peak, per side (front end and channel)
     - 100
     - assumed
   * - Edge clock duty-cycle distortion, per side (both edges capture)
     - 50
     - assumed
   * - ``DELAYF`` quantisation, half a tap
     - 12.5
     - Lattice model (25 ps per tap)
   * - Drift of the trained delay with temperature and voltage, per side
       (5 % of up to 1.6 ns)
     - 80
     - assumed
   * - **Margin per side, trained** (1,250 - 320 - 100 - 50 - 12.5 - 80)
     - **687.5**
     - derived
   * - Front end data-to-clock skew at its pins, per side (static, removed
       by training)
     - 100
     - assumed
   * - Board length mismatch lane to clock, per side (static, removed by
       training)
     - 50
     - assumed
   * - Margin per side if the delays were fixed and not trained
     - 537.5
     - derived
   * - ``DELAYF`` range, 128 taps x 25 ps
     - 3,200
     - Lattice model

The interface closes with about 0.69 ns per side after training, and still
closes without training. The ``DELAYF`` range (3.2 ns nominal) is more than
one unit interval, so a sweep always meets an eye edge and, from most start
points, both. If the real tap is shorter than 25 ps (its spread is not
published), the range can fall below one unit interval; the training must
then centre from the one edge it finds, using half a unit interval of
nominal taps (50 taps), and rely on bit slip for the rest. The six pairs are
adjacent on the board (the pin and bank plan), so the raw lane-to-lane skew is a
small fraction of a unit interval before training.

SRAM
----

The SRAM is a 1M x 36 pipelined no-bus-latency (ZBT type) synchronous SRAM,
3.3 V, speed grade -200, clocked at 90 MHz by ``clk_core`` forwarded through
an ``ODDRX1F``. A pipelined ZBT part registers the address and command at a
clock edge k, launches the read data from its output register at edge k+1
(valid ``tCO`` after it, held ``tDOH`` after edge k+2), and takes write data
at edge k+2, two cycles after the write command.

How the I/O is built
~~~~~~~~~~~~~~~~~~~~

* ``sram_clk`` comes from ``ODDRX1F`` with ``D0 = 1``, ``D1 = 0``: it is in
  phase with ``clk_core``.
* The address, ``sram_ce_n``, ``sram_we_n``, ``sram_adv_ld``, ``sram_oe_n``,
  ``sram_bw_n`` and the write data all leave through ``ODDRX1F`` with
  ``D0`` = the value now on the pin and ``D1`` = the value for the next SRAM
  edge. The pin therefore changes at the **falling** edge of ``clk_core``,
  half a period before the SRAM clock edge that samples it. This gives half a
  period of setup and half a period of hold at the SRAM, with no phase-shifted
  clock.
* The read data is captured by ``IDDRX1F`` (its ``Q0``, the rising-edge
  sample) on ``clk_core``.
* The data bus output enable comes from one ``clk_core`` fabric register
  (``dq_tristate`` in ``ssa_sram_io``), which drives the ``T`` input of all 36
  ``sram_dq`` pads directly. The I/O tristate register (``TSREG``) is not
  used, because nextpnr-ecp5 0.11.1 stops packing with ``Failed to pack
  flipflop ... with 'syn_useioff' set into IOLOGIC`` when a per-pin enable
  register is asked to share the I/O logic of an ``ODDRX1F`` and an
  ``IDDRX1F`` (tried on a four-pin test design). The turnaround figures below
  therefore include the route of that register.

Every launch and capture of the address, control and data pins is thus in an
I/O register on ``clk_core`` (the I/O register check below confirms it), and
the forwarded clock and the data leave the FPGA through the same kind of
register and buffer, so the FPGA's own delays cancel to first order.

.. list-table:: SRAM terms
   :header-rows: 1
   :widths: 52 18 30

   * - Term
     - Figure
     - Source
   * - ``clk_core`` period T (25 MHz x 18 / 5 = 90 MHz)
     - 11.111
     - derived
   * - ``ODDRX1F`` clock to I/O logic output
     - 0.739 to 0.743
     - Trellis
   * - LVCMOS33 output buffer, I/O logic to pad
     - 1.819 to 2.193
     - Trellis
   * - LVCMOS33 input buffer, pad to I/O logic
     - 0.921 to 0.970
     - Trellis
   * - ``IDDRX1F`` setup / hold at its data input
     - 0.305 / 0.197
     - Trellis
   * - ``dq_tristate`` clock to output; LVCMOS33 tristate to pad
     - 0.33 to 0.40; 2.113 to 2.542
     - Trellis (the clock to output as nextpnr reports it)
   * - Route from ``dq_tristate`` to the ``T`` input of the farthest
       ``sram_dq`` pad, R
     - 2.99 (3.44 on the worst seed)
     - routed reports of the release run of dd7afb0, seed 3 (committed) and
       seed 4
   * - Fast-corner derating of FPGA minimum delays
     - x 0.5
     - assumed
   * - Output-to-output skew, same I/O type and drive
     - +/- 0.3
     - assumed
   * - ``clk_core`` skew between the I/O logic of banks 0 and 1
     - +/- 0.2
     - assumed
   * - ``clk_core`` duty-cycle error at the falling-edge launch
     - +/- 0.15
     - assumed
   * - Board trace, each of clock, address and data (about 75 mm)
     - 0.4 to 0.6
     - assumed
   * - Board length mismatch, clock to address or data
     - +/- 0.1
     - assumed
   * - SRAM clock to output ``tCO``, max
     - 3.2
     - assumed (-200 grade)
   * - SRAM output hold ``tDOH``, min
     - 1.5
     - assumed
   * - SRAM setup (address, control, byte writes, data), min
     - 1.4
     - assumed (-200 grade)
   * - SRAM hold, min
     - 0.4
     - assumed (-200 grade)
   * - SRAM clock to low-Z ``tCLZ``, min
     - 1.3
     - assumed
   * - SRAM clock to high-Z ``tCHZ``, max
     - 3.0
     - assumed

Address, control and write data at the SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These pins change at the falling edge of ``clk_core`` and are sampled by the
SRAM at the next rising edge, both paths going through the same ``ODDRX1F``
and output buffer.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Term
     - Figure
     - Source
   * - Half period
     - 5.556
     - derived
   * - less output-to-output skew
     - 0.3
     - assumed
   * - less ``clk_core`` skew between banks (byte writes and data are in
       bank 1, the clock in bank 0)
     - 0.2
     - assumed
   * - less board mismatch
     - 0.1
     - assumed
   * - less duty-cycle error
     - 0.15
     - assumed
   * - Setup available at the SRAM, and hold available at the SRAM
     - 4.81 each
     - derived
   * - **Setup margin** (4.81 - 1.4)
     - **3.41**
     - derived
   * - **Hold margin** (4.81 - 0.4)
     - **4.41**
     - derived

Read data capture in the FPGA
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Times are from ``clk_core`` edge k at the I/O logic of bank 0, where edge k is
the edge whose forwarded copy samples the read command at the SRAM. The data
comes back to bank 1 and is captured by ``IDDRX1F`` at ``clk_core`` edge k+2.

.. list-table::
   :header-rows: 1
   :widths: 52 18 30

   * - Term
     - Figure
     - Source
   * - SRAM output register edge k+1, at the FPGA clock
     - 11.111
     - derived
   * - plus forwarded clock out, max (0.743 + 2.193)
     - 2.936
     - Trellis
   * - plus clock trace, max
     - 0.6
     - assumed
   * - plus SRAM ``tCO``, max
     - 3.2
     - assumed
   * - plus data trace, max
     - 0.6
     - assumed
   * - Read data valid at the FPGA pin from, latest (edge k+1 + 7.336)
     - 18.447
     - derived
   * - plus input buffer, max
     - 0.970
     - Trellis
   * - Data valid at the ``IDDRX1F`` from, latest
     - 19.417
     - derived
   * - Capture edge k+2, earliest (22.222 - 0.2 skew)
     - 22.022
     - derived
   * - **Setup margin** (22.022 - 19.417 - 0.305)
     - **2.30**
     - derived
   * - Edge k+2 plus forwarded clock out, min (0.5 x (0.739 + 1.819))
     - 22.222 + 1.279
     - Trellis, derated
   * - plus clock trace, min; SRAM ``tDOH``; data trace, min
     - 0.4 + 1.5 + 0.4
     - assumed
   * - Read data valid at the FPGA pin until, earliest (edge k+2 + 3.579)
     - 25.801
     - derived
   * - plus input buffer, min (0.5 x 0.921)
     - 0.461
     - Trellis, derated
   * - Data valid at the ``IDDRX1F`` until, earliest
     - 26.262
     - derived
   * - Capture edge k+2, latest (22.222 + 0.2 skew)
     - 22.422
     - derived
   * - **Hold margin** (26.262 - 22.422 - 0.197)
     - **3.64** (5.38 without derating)
     - derived

The read data is valid at the ``IDDRX1F`` from 19.42 ns to 26.26 ns after
edge k, a window of 6.8 ns, and ``clk_core`` edge k+2 (22.22 ns) falls inside
it with 2.3 ns of setup and 3.6 ns of hold. Capture on ``clk_core``
closes: **no phase-shifted capture clock and no crossing are needed.** The setup margin
is the one to watch: it is spent by a forwarded-clock path or traces longer
than assumed, or by an SRAM slower than ``tCO`` = 3.2 ns. Every 0.1 ns of
clock or data trace beyond 0.6 ns costs 0.1 ns of it.

Read latency and the testbench SRAM model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**At the pins: N = 2.** The read data for the command that the SRAM samples
at the forwarded edge of ``clk_core`` edge k is valid at the FPGA pin from
7.34 ns after ``clk_core`` edge k+1 (latest) until 3.58 ns after edge k+2
(earliest), and the FPGA captures it at ``clk_core`` edge k+2.

Inside the FPGA, count the cycles as follows; the controller's read latency
is the sum for the pipeline the RTL builds.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - What happens
   * - c
     - The controller's command register takes the address and read command.
   * - c+1
     - The extra pipeline stage of the bank 0 path (the floorplan's stage
       across the channels) takes it.
   * - c+2
     - ``ODDRX1F`` takes it on ``D1``; the pin changes at the falling edge
       that follows.
   * - c+3 = k
     - The forwarded clock edge samples it at the SRAM.
   * - k+1
     - The SRAM launches the data from its output register.
   * - k+2 = c+5
     - ``IDDRX1F`` captures the data (``Q0``).
   * - c+6
     - The first fabric register takes ``Q0``.

So the SRAM controller uses a read latency of **2 cycles from the SRAM edge
to the capture edge**, which with this pipeline is **6 cycles from its
command register to its first data register**. If the simulation models of
``ODDRX1F`` or ``IDDRX1F`` that the project adopts hold extra internal stages,
add them on the FPGA side; the pin-level figure (2) does not change. Write
data follows the same path as the address and must be on ``D1`` of its
``ODDRX1F`` one cycle before the SRAM edge k+2 that takes it, that is at
``clk_core`` edge k+1 for a write command sampled at edge k.

The testbench's SRAM model is clocked by the ``sram_clk`` pin and works at
the pins, so it does not depend on the FPGA's internal stages:

* At each rising edge k it samples ``sram_addr``, ``sram_ce_n``,
  ``sram_we_n``, ``sram_adv_ld`` and ``sram_bw_n`` (byte writes sampled with
  the command, as in common pipelined ZBT parts: *assumed*, check against the
  chosen part).
* A read sampled at edge k drives the stored word from edge k+1 to edge k+2.
  In a zero-delay (Verilator) model the word is assigned with a non-blocking
  assignment at edge k+1 and replaced at edge k+2, so the FPGA's register at
  edge k+2 sees the word, as it does on the board. In a timed (Icarus) model:
  the previous word is held until ``tDOH`` = 1.5 ns after the edge, the bus is
  unknown (X) from 1.5 ns to ``tCO`` = 3.2 ns, and the new word is valid from
  3.2 ns after edge k+1 to 1.5 ns after edge k+2. The model releases the bus
  ``tCHZ`` = 3.0 ns after edge k+2 when the next cycle is not a read, and
  drives no earlier than ``tCLZ`` = 1.3 ns after an edge.
* A write sampled at edge k takes ``sram_dq`` at edge k+2, with the byte
  writes of edge k. A timed model checks setup 1.4 ns and hold 0.4 ns on every
  sampled input.
* The model reports bus contention: it drives while the FPGA drives.

Bus turnaround
~~~~~~~~~~~~~~

The FPGA must not drive the data bus while the SRAM does. With the output
enable from ``dq_tristate`` (figures above), the drivers turn on at least
0.5 x (0.33 + 2.113) = 1.22 ns after its edge and are off at most
0.40 + R + 2.542 = 2.94 ns + R after its edge:

* **Read, then write: at least one idle cycle.** For a read command at edge
  r the SRAM drives until at most 2.936 + 0.6 + 3.0 = 6.54 ns after edge r+2.
  For a write command at edge w the FPGA turns its drivers on at edge w+1
  (setup margin of the write data at the SRAM with that enable:
  11.111 + 1.279 + 0.4 - 2.94 - R - 0.6 - 1.4 = 7.85 ns - R). Turning on at
  edge r+2 would overlap the SRAM by 5.3 ns; at edge r+3 it clears by
  5.8 ns. So w >= r + 2.
* **Write, then read: at least two idle cycles.** The FPGA drives the write
  data until the SRAM edge w+2 has taken it (hold up to 3.94 ns after edge
  w+2), so it turns off at edge w+3, fully off 2.94 + R + 0.6 = 3.54 ns + R
  later at the SRAM. A read command at edge r makes the SRAM drive from at
  least 1.279 + 0.4 + 1.3 = 2.98 ns after edge r+1. With r = w+2 the worst
  case overlaps by 0.56 ns + R; with r = w+3 it clears by 10.55 ns - R.
  So r >= w + 3.
* Both rules hold while R is at most 7.8 ns, where the write setup margin
  runs out first. nextpnr does not time this route against a limit, so
  every full run checks it (``flow/check_sram_turnaround.py``). For each
  seed the check takes the arrival that the routed report gives at each of
  the 36 ``T`` inputs of net ``u_avg.pins.dq_tristate``, subtracts the
  flip-flop clock to output that the same report gives, and fails the run
  when R exceeds 7.8 ns or the clock to output exceeds 0.40 ns. In the
  release run of dd7afb0, R was 3.17, 3.00, 2.99 and 3.44 ns on seeds 1 to
  4. On seed 3 (committed) the routes take 1.07 to 2.99 ns, which leaves
  4.86 ns of write setup and clears the write-to-read turnaround by
  7.56 ns. The worst seed leaves 4.41 and 7.11 ns.

Reading in blocks keeps this cheap: the averaging pass reading 16 bins and
then writing 16 loses 3 cycles in 35 (91 % bus efficiency), above the
70 % that the requirements assume.

RGMII
-----

The PHY runs in RGMII-ID mode: it adds about 2 ns of delay to the transmit
clock inside itself, and sends the receive clock already delayed by about
2 ns. So the FPGA transmits with the clock edge aligned to the data, and
receives a clock roughly centred in the data.

* Transmit: ``rgmii_txd[3:0]`` and ``rgmii_tx_ctl`` leave through
  ``ODDRX1F`` on ``clk_eth_tx`` (125 MHz, second PLL): ``D0`` carries
  ``TXD[3:0]`` and ``TX_EN`` for the rising edge, ``D1`` carries ``TXD[7:4]``
  and ``TX_EN xor TX_ER`` for the falling edge. ``rgmii_txc`` leaves through
  an ``ODDRX1F`` on the same clock with ``D0 = 1``, ``D1 = 0``. All six pins
  are in DQS group ``RDQ17``.
* Receive: ``rgmii_rxc`` (``PCLKT2_0``) clocks an ``IDDRX1F`` on each of
  ``rgmii_rxd[3:0]`` and ``rgmii_rx_ctl`` through the primary clock network:
  ``Q0`` is the rising-edge sample (``RXD[3:0]``, ``RX_DV``), ``Q1`` the
  falling-edge sample (``RXD[7:4]``, ``RX_DV xor RX_ER``). Each data pin goes
  through ``DELAYG`` with ``DEL_MODE = "SCLK_CENTERED"`` before the
  ``IDDRX1F``: the clock reaches the register later than the data through the
  clock network, and this preset data delay is what Lattice specifies the
  centred-receive figures with (GDDRX1_RX.SCLK.Centered in the high-speed I/O note). nextpnr
  accepts this mode name.

.. list-table:: RGMII transmit (FPGA to PHY)
   :header-rows: 1
   :widths: 52 18 30

   * - Term
     - Figure
     - Source
   * - Half period at 125 MHz
     - 4.0
     - derived
   * - ``ODDRX1F`` clock to output, all six pins
     - 0.739 to 0.743
     - Trellis
   * - LVCMOS25 output buffer
     - 1.736 to 1.766
     - Trellis
   * - FPGA data-to-clock skew at the pins, DDR X1 aligned output (the X2
       figure in the high-speed I/O note is +/- 0.16)
     - +/- 0.30
     - assumed
   * - Board mismatch, ``rgmii_txc`` to data
     - +/- 0.05
     - assumed
   * - Data-to-clock skew at the PHY pins
     - +/- 0.35
     - derived
   * - Allowed skew at the receiver of an RGMII-ID PHY (TskewT)
     - +/- 0.5
     - spec, assumed
   * - **Margin**
     - **0.15**
     - derived
   * - PHY internal clock delay (RGMII-ID)
     - 1.5 to 2.5
     - assumed
   * - Setup / hold at the PHY's register after its delay
       (1.5 - 0.35; 4.0 - 2.5 - 0.35)
     - 1.15 / 1.15
     - derived
   * - PHY's own setup / hold after its delay
     - 1.0 / 1.0
     - spec, assumed

.. list-table:: RGMII receive (PHY to FPGA)
   :header-rows: 1
   :widths: 52 18 30

   * - Term
     - Figure
     - Source
   * - Data valid before each ``rgmii_rxc`` edge at the PHY pins, min
       (TsetupT, delay inside the PHY)
     - 1.2
     - spec, assumed
   * - Data valid after each ``rgmii_rxc`` edge at the PHY pins, min (TholdT)
     - 1.2
     - spec, assumed
   * - Board mismatch, ``rgmii_rxc`` to data
     - +/- 0.05
     - assumed
   * - FPGA setup at the pins, GDDRX1_RX.SCLK.Centered, PCLK pad
     - 0.52
     - assumed (ECP5 data sheet class figure)
   * - FPGA hold at the pins, GDDRX1_RX.SCLK.Centered, PCLK pad
     - 0.52
     - assumed (ECP5 data sheet class figure)
   * - **Setup margin** (1.2 - 0.05 - 0.52)
     - **0.63**
     - derived
   * - **Hold margin** (1.2 - 0.05 - 0.52)
     - **0.63**
     - derived

Both directions close with a few hundred picoseconds, as RGMII budgets do;
the transmit margin (0.15 ns) is the thinner one. The transmit figure rests
on the assumed X1 output skew. If the board shows setup trouble at the PHY,
delay the data or the clock by a few taps: the output path of the left and
right I/O logic has a delay element (``DELAY.OUTDEL`` in the Trellis
database); check that the toolchain sets it before you rely on it. The receive figures hold only
with the ``SCLK_CENTERED`` data delay in place; nextpnr does not check this
path, so confirm it at board bring-up by sweeping a ``DELAYF`` in its place.

MDIO
----

``phy_mdc`` and ``phy_mdio`` are driven by ``clk_core`` fabric registers; no
I/O register is needed at these rates. The standard limits MDC to 2.5 MHz
(period at least 400 ns, high and low at least 160 ns each). 90 MHz / 36 is
exactly 2.5 MHz, which the oscillator's tolerance can push above the limit,
so divide ``clk_core`` by 40: **MDC = 2.25 MHz**, 444.4 ns, high and low
222.2 ns each (20 ``clk_core`` cycles).

.. list-table:: MDIO (IEEE 802.3 clause 22)
   :header-rows: 1
   :widths: 52 18 30

   * - Term
     - Figure
     - Source
   * - MDC period, min; high and low, min
     - 400; 160
     - spec, assumed
   * - MDC period and high/low with divider 40
     - 444.4; 222.2
     - derived
   * - Oscillator tolerance
     - +/- 50 ppm
     - assumed
   * - FPGA to PHY: MDIO changes at the MDC falling edge; setup and hold at
       the PHY's MDC rising edge, available
     - 222.2 each
     - derived
   * - FPGA to PHY: setup and hold required, min
     - 10 each
     - spec, assumed
   * - PHY to FPGA: MDIO valid after the MDC rising edge, max
     - 300
     - spec, assumed
   * - FPGA samples MDIO at the ``clk_core`` cycle that raises MDC again,
       after a 2-register synchroniser (about 444.4 - 11.1)
     - 433
     - derived
   * - less FPGA output, board and input delays (about 5) and the
       synchroniser's one-cycle uncertainty (11.1)
     - 16
     - assumed
   * - **Read margin** (433 - 16 - 300)
     - **117**
     - derived

``phy_int_n`` and ``board_reset_n`` are asynchronous inputs: they go through
synchronisers on ``clk_core`` and have no timing budget. ``phy_reset_n`` and
the LEDs are static outputs.

I/O register check
------------------

The budgets above assume that each launch and capture register sits in the
I/O logic of its own pin. ``flow/io_registers.tsv`` lists those pins with
the register kinds and the clock that the budgets assume, and
``flow/check_io_registers.py`` checks a packed or routed nextpnr netlist
against it::

    python3 flow/check_io_registers.py build/ci_build/packed.json

For every pin of the table it finds the pad (``TRELLIS_IO``) and requires
exactly one IOLOGIC or SIOLOGIC cell connected to it, on the site of that pad
(``X69/Y0/PIOA`` takes ``X69/Y0/SIOLOGICA``) and clocked by the listed clock.
An ``ODDRX1F`` must drive the pad alone, and the pad input of an ``IDDRX1F``
or ``IDDRX2F`` must go to the I/O logic alone, so a fabric register beside the
I/O register is a fault. A ``DELAYF`` must have its load, move and direction
inputs driven from the fabric. The CI build runs the check on the packed
netlist.

.. list-table:: I/O registers in the packed netlist
   :header-rows: 1

   * - Pins
     - Registers in the I/O logic
     - Clock
     - Result
   * - ``sram_clk``, ``sram_addr``, ``sram_ce_n``, ``sram_we_n``,
       ``sram_adv_ld``, ``sram_oe_n``, ``sram_bw_n`` (29)
     - ``ODDRX1F`` (SIOLOGIC, bank 0 and 1)
     - ``clk_core``
     - all in place
   * - ``sram_dq`` (36)
     - ``ODDRX1F`` and ``IDDRX1F`` (SIOLOGIC)
     - ``clk_core``
     - all in place, the output enable is in the fabric
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd`` (6)
     - ``ODDRX1F`` (IOLOGIC, bank 2)
     - ``clk_eth_tx``
     - all in place
   * - ``rgmii_rx_ctl``, ``rgmii_rxd`` (5)
     - ``IDDRX1F`` behind the ``DELAYG`` (IOLOGIC)
     - ``clk_eth_rx``
     - all in place
   * - ``lvds_frame``, ``lvds_data`` (5)
     - ``IDDRX2F`` on the bank 6 edge clock behind a trained ``DELAYF``
       (IOLOGIC)
     - ``clk_sample``
     - all in place

The run on the packed netlist of ``flow/ci_build.sh`` checked 81 pins with
no fault, and so did the runs on the routed netlists of seed 1 of full run 8
and of seed 3 of the release of 1c4080b.
With ``tristate`` added to the ``sram_dq`` row, as the turnaround budget
first assumed, it reports 36 faults (``output enable not in the I/O logic,
pad T driven by u_avg.pins.dq_tristate_TRELLIS_FF_Q``), which is why the
budget above now uses the fabric register. The packed netlist does not record
the ``SCLK_CENTERED`` mode of the RGMII receive delay, so the check does not
confirm that this mode reaches the bitstream.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Interface
     - Result
     - Thinnest margin
   * - LVDS receive
     - closes, trained per lane with ``DELAYF`` (25 ps taps, 128 of them)
     - 0.69 ns per side (0.54 untrained)
   * - SRAM, outputs
     - closes, launched at the falling edge through ``ODDRX1F``
     - 3.41 ns setup at the SRAM
   * - SRAM, read capture
     - closes on ``clk_core`` at edge k+2; read latency 2 cycles at the
       pins, 6 from command register to data register
     - 2.30 ns setup
   * - SRAM, turnaround
     - one idle cycle read to write, two write to read
     - 4.51 ns of write setup with the routed enable (R = 3.34 ns, limit
       7.8 ns), 5.8 ns read to write
   * - RGMII transmit
     - closes, edge-aligned ``ODDRX1F``, PHY adds the delay
     - 0.15 ns of skew allowance
   * - RGMII receive
     - closes, ``DELAYG`` (``SCLK_CENTERED``) and ``IDDRX1F`` on ``rgmii_rxc``
     - 0.63 ns per side
   * - MDIO
     - closes, MDC = ``clk_core`` / 40 = 2.25 MHz
     - 117 ns on read
