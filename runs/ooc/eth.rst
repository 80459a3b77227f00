Ethernet out-of-context runs
============================

These runs check that ``ssa_eth_fabric``, which is all of ``ssa_eth`` except
the pin cells, meets 120 MHz on ``clk_core`` and 166 MHz on ``clk_eth_tx`` and
``clk_eth_rx``. That leaves margin over the 90 MHz and 125 MHz it must meet in
the full device. The pin cells (``DCCA``, ``DELAYG``, ``IDDRX1F``,
``ODDRX1F``, ``BB``) are left out because nextpnr will not place them out of
context (``DELAYG 'dl' must be connected directly to top level input or
output``). Tools were Yosys 0.69 and nextpnr-ecp5 0.11.1.

Commands, from the repository root::

   yosys -p "read_slang -D SYNTHESIS rtl/common/ssa_pkg.sv rtl/common/ssa_gray.sv \
       rtl/eth/ssa_eth_pkg.sv rtl/common/ssa_sync.sv rtl/common/ssa_reset_sync.sv \
       rtl/common/ssa_pulse_sync.sv rtl/eth/ssa_eth_emitter.sv rtl/eth/ssa_eth_engine.sv \
       rtl/eth/ssa_eth_fabric.sv rtl/eth/ssa_eth_fifo.sv rtl/eth/ssa_eth_mdio.sv \
       rtl/eth/ssa_eth_parser.sv rtl/eth/ssa_eth_ram.sv rtl/eth/ssa_eth_rx_mac.sv \
       rtl/eth/ssa_eth_setting_sync.sv rtl/eth/ssa_eth_tx_mac.sv rtl/eth/ssa_eth_watchdog.sv; \
       synth_ecp5 -nowidelut -top ssa_eth_fabric -json build/eth/ooc/r5.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
       --json build/eth/ooc/r5.json --placer static --seed 1 --freq 120 --threads 1

Every clock is reported by the same run. A run at ``--freq 166`` gave the same
placement and figures as the one at 120, so the table shows one.

Results
-------

Fmax after routing, in MHz:

.. list-table::
   :header-rows: 1
   :widths: 34 10 11 11 11 23

   * - Netlist
     - Seed
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Targets
   * - first netlist
     - 1
     - 97.0
     - 121.6
     - 98.7
     - all fail
   * - FIFO fetch off the RAM output, pointers and verdicts registered
     - 1
     - 132.8
     - 166.6
     - 169.1
     - pass, transmit by 0.6
   * - fabric register after each FIFO RAM, receive frame judged a cycle
       later
     - 1, 2
     - no result
     - no result
     - no result
     - placer did not converge
   * - same netlist
     - 3
     - 146.0
     - 199.7
     - 187.3
     - pass
   * - same netlist, heap placer
     - 1
     - 140.8
     - 180.5
     - 182.7
     - pass
   * - receive FIFO of 2,048 bytes, one DP16KD
     - 1
     - 142.9
     - 199.7
     - 177.3
     - pass
   * - session identifier with the nonce, PHY reset hold
     - 1
     - 137.0
     - 194.1
     - 176.5
     - pass
   * - same netlist
     - 2
     - 139.7
     - 190.4
     - 189.0
     - pass
   * - receive FIFO of 4,096 bytes, one inferred memory
     - 1
     - 137.4
     - 194.0
     - 179.6
     - pass
   * - same netlist
     - 2
     - no result
     - no result
     - no result
     - placer did not converge
   * - FIFO memory in two banks with their own enables (final)
     - 1
     - 129.0
     - 194.0
     - 172.4
     - pass
   * - final
     - 2
     - 139.7
     - 195.0
     - 174.4
     - pass

The final netlist uses 3,041 LUT4, 529 CCU2C, 2,536 TRELLIS_FF and 4 DP16KD
(4,429 TRELLIS_COMB after packing).

First netlist
-------------

All three clocks failed. In the transmit and core domains the worst paths
started at the block RAM output of a FIFO. A DP16KD without its output
register has 4.26 ns from clock to data in this model, and the read side used
the end mark of the byte just read to stop fetching in the same cycle::

   Info:   clk-to-q  4.26  4.26 Source tx_fifo.ram.memory.0.0.DOB8
   Info:    routing  0.85  5.11 Net tx_fifo.ram_data[8] (46,46) -> (44,40)

In the receive domain the gray read pointer was decoded, subtracted from the
write pointer and compared in the same cycle as the MAC's write decision. In
the core domain the 32-bit sequence difference fed the whole decision of the
engine.

The fix let the read side fetch one byte past the frame and drop it when the
end mark arrives, registered the decoded pointers and the free count (the
writers now keep a margin of three bytes), registered the parser's verdicts
in an extra cycle and added a check state to the engine that registers the
session and sequence comparisons.

Block RAM output
----------------

After that the RAM output still ended the worst transmit path at 166.6 MHz.
A fabric register now follows each FIFO RAM, so a fetch returns its byte two
cycles later, and a four-entry queue keeps one byte per cycle. The receive
MAC judges a frame one cycle after ``RX_DV`` falls, on a registered FCS
compare.

With this netlist the static placer did not converge on seeds 1 and 2. Its
density penalty rose without end while one of the four block RAMs stayed on
top of another::

   Info: overlap: COMB=0.1%, FF=0.0%, RAM=25.0%, MUL=0.0%

Seed 1 was stopped after 34 minutes (18,449 iterations), and seed 2 after
three minutes with the same rising penalty. Seed 3 and the heap placer
finished in a few minutes and passed. The two block RAMs
of the 4,096-byte receive FIFO were the likely pair, so the receive FIFO was
cut to 2,048 bytes in one DP16KD, which holds one frame of the largest size.
Seed 1 then converged in about three minutes, and so did every run after it.

Session and PHY reset changes
-----------------------------

These changes were functional (the session identifier now holds the
nonce, and the receive side stays closed while ``phy_reset_n`` is low). The
worst paths of that netlist on seed 1 were the emitter's reply buffer
address into its byte multiplexer (7.30 ns on ``clk_core``), the receive
MAC's write decision (5.67 ns) and the transmit FIFO's queue into the MAC
(5.15 ns).

Receive FIFO of 4,096 bytes
---------------------------

The receive FIFO went back to 4,096 bytes, the depth that the specification
derives for two largest frames at the minimum gap and for a burst behind a
stalled command (section Rates and buffer depths). These runs used the
commands above with the target and options of ``flow/ooc.sh`` (``--freq 166
--timing-allow-fail``), each seed under ``timeout 1800``. The cell models of
``sim/ecp5`` were left out of ``read_slang``, which the unit does not need.
Given as ``flow/ooc.sh`` gives them, they stop ``read_slang`` with
``Feature unimplemented`` at the ``$realtime`` of ``sim/ecp5/DELAYF.v``.

With one inferred memory, seed 1 converged in 77 s. On seed 2 one of the
four block RAMs lay on top of another from about the 200th iteration on, and
the timeout stopped the placer after 18,874 iterations with the density
penalty still rising::

   Info: overlap: COMB=0.1%, FF=0.0%, RAM=25.0%, MUL=0.0%
   Info: iter=18874 steplen=1.908801 a=9439.990234 penalty=[18435.28, 18435.28, 18435.28, 18435.28]

Yosys builds the 4,096 x 9 memory from two DP16KD whose pins carry the same
nets except the output data and ``WEA``, and both outputs feed the same
multiplexer LUTs. The two cells feel nearly the same forces, so once they
overlap they move together. In the nextpnr source the static placer
legalises block RAMs only when their overlap is below 15%, and with four
block RAMs one stacked pair is 25%. Two extra seeds of this netlist, under a
10-minute limit, gave one more of each: seed 3 converged in 75 s and seed 4
was stopped at 6,801 iterations with the same stacked pair.

``ssa_eth_ram`` now builds a memory deeper than 2,048 entries from explicit
banks. Each bank decodes its own write and read enable and has its own
fabric output register, and the bank select follows the data by the same
two cycles. The two DP16KD then also differ in ``CEB``, and their outputs go
to different flip-flops. Seeds 1 to 4 of this netlist converged, in 80, 86,
75 and 145 s (seed 4 shared its core with a testbench). Seeds 3 and 4 gave
134.2 and 143.1 MHz on ``clk_core``, 181.6 and 186.5 MHz on ``clk_eth_tx``
and 173.1 and 197.6 MHz on ``clk_eth_rx``. The worst ``clk_core`` path on
seed 1 is now the receive FIFO's fetch decision, 7.75 ns of which 6.10 ns is
routing.

.. list-table:: Before and after, seeds 1 and 2
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - 2,048 bytes
     - 4,096 bytes, one memory
     - 4,096 bytes, two banks
   * - DP16KD
     - 3
     - 4
     - 4
   * - LUT4
     - 2,931
     - 2,966
     - 3,041
   * - TRELLIS_FF
     - 2,506
     - 2,526
     - 2,536
   * - TRELLIS_COMB after packing
     - 4,321
     - 4,354
     - 4,429
   * - ``clk_core`` (MHz)
     - 137.0, 139.7
     - 137.4, none
     - 129.0, 139.7
   * - ``clk_eth_tx`` (MHz)
     - 194.1, 190.4
     - 194.0, none
     - 194.0, 195.0
   * - ``clk_eth_rx`` (MHz)
     - 176.5, 189.0
     - 179.6, none
     - 172.4, 174.4
   * - Place and route time
     - about 3 min each
     - 77 s, stopped at 30 min
     - 80 s, 86 s

In the whole design, ``flow/synth.sh`` at commit ab84a72 gives 187 DP16KD and
31,039 LUT4 without this change and 188 DP16KD and 31,119 LUT4 with it, so
the FIFO adds one block RAM (188 of 208).

Receive address compare
-----------------------

In the release run of 758fadd, seed 1 missed ``clk_eth_rx`` by 0.33 ns on
the clock enable of the receive MAC's ``own_match`` (8.33 ns, eight LUT
levels; the report names it after ``rx_ctl_rise``). The enable chose the
address byte by ``count[2:0]``, compared it with the received byte, and gated
the result with ``count < 6``, the byte strobe and the state. The expected
byte is now a register loaded one byte ahead, an address-phase flag replaces
the count compare, and the compare results are applied a cycle later, which
is before the frame is judged. The enable of ``own_match`` fell from seven
LUT levels to one out of context, and the deepest enable in the receive MAC
from seven to four.

Out of context at 166 MHz, seeds 1 and 2, after routing:

.. list-table::
   :header-rows: 1

   * - Clock
     - Before
     - After
   * - ``clk_eth_rx``
     - 185.19 and 190.91 MHz
     - 193.01 and 193.72 MHz
   * - ``clk_eth_tx``
     - 182.12 and 196.97 MHz
     - 185.56 and 197.24 MHz
   * - ``clk_core``
     - 135.80 and 138.14 MHz
     - 142.90 and 139.22 MHz

The unit testbench passed 25 cases, the 24 before and a new one that
changes one destination byte at a time, which failed on a copy that stops
checking after byte 4. In full run 7 and the later runs, ``clk_eth_rx`` reached 168
to 185 MHz on every seed.

Not checked
-----------

* Paths between the clocks, which nextpnr does not analyse. The crossing
  check over a routed full design was not run for this unit.
* The pin cells and the I/O timing, which the I/O timing document covers by
  hand.
* Hold timing, which nextpnr does not report in these runs.
* The whole design was not placed and routed with the 4,096-byte FIFO.
* The banks remove the one twin pair of this unit. The legalisation rule of
  the placer is unchanged, so another pair of block RAMs can still stack on
  a seed not run here.
