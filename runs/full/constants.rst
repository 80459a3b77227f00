Constant inputs of the block RAM and multipliers
===============================================

The routing congestion record counts the constant-zero net among the nets
that router1 reroutes in its tail, with 576 arcs on block RAM and multiplier
pins. This record finds which DP16KD and MULT18X18D inputs still reach a
fabric constant after nextpnr-ecp5 0.11.1 has packed the design, removes
those that no part of the primitive uses, and lists the rest with the
reason each stays.

The netlist is the synthesized netlist of commit ba62b0d, the RTL of the
third release (188 DP16KD, 110 MULT18X18D). It was packed with the flow's
device, package and LPF files::

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json base.json \
        --lpf constraints/ssa_top.lpf --lpf constraints/ssa_clocks.lpf \
        --pack-only --write base_packed.json
    python3 flow/constants.py --sinks base_packed.json

Cause
-----

Block RAM pins never reach the constant nets. The packer of nextpnr-ecp5
(constant packing) turns every constant DP16KD input into a setting of the
block: CLK, CE, OCE, WE, RST and CS take their ``MUX`` setting (``INV`` for a
0, the pin name for a 1), and address and data bits are tied inside the CIB
(``DIA0MUX`` = ``0`` and so on). The packed netlist shows exactly the counts
that synthesis leaves (DIA 1,143, DIB 1,125, ADA 612, ADB 746, CSA and CSB 564
each, RSTA, RSTB and WEB 188 each) as settings, and no DP16KD pin on
``$PACKER_GND_NET`` or ``$PACKER_VCC_NET``. Nothing is gained by opening
these pins in the netlist.

The MULT18X18D is handled differently. Its A, B and C bits are tied in the
CIB like the block RAM data bits, so the 828 C bits and 146 B bits of the
synthesized netlist are not routed either. The CLK, CE, RST, SOURCE and
SIGNED pins are routed from the constant nets, because the bitstream writer
sets every ``CLKnMUX``, ``CEnMUX`` and ``RSTnMUX`` of a multiplier to
pass-through and ties none of these pins in the CIB. Every one of the 64
channel multipliers (``ssa_mult18``) ties its unused lines CLK1 to CLK3 and
CE1 to CE3, and all four reset lines, to 0, and these are the 576 pins that
carry the constant-zero net into the DSP rows.

After placement, nextpnr merges the lines of a DSP block that carry the same
signal (the nextpnr change "ECP5: Add DSP signal remapping"), so CLK2
and CLK3 move onto CLK1, CE2 and CE3 onto CE1, and RST1 to RST3 onto RST0.
What reaches the router is therefore one CLK, one CE and one RST pin on the
constant-zero net per channel multiplier, not nine.

Fix
---

``flow/constants.py`` runs after yosys in ``flow/synth.sh``. For every
MULT18X18D it collects the clock, enable and reset line of each register
whose ``REG_*_CLK`` is not ``NONE`` (input A, input B, input C, pipeline and
output), and opens (``x``) every constant CLK, CE or RST pin whose line no
register selects. A line in use keeps its constant, a pin driven by a signal
is never touched, and no other cell type is changed. The pass stops without
writing a netlist on any multiplier setting outside the table it knows
(for example ``MULT_BYPASS`` = ``ENABLED``, a ``REG_*_CLK`` of ``CLK4`` or an
unknown parameter) and on any ALU54B, whose sharing of the block lines it
does not model. On the base netlist it prints::

    constants: 576 inputs cut on 64 MULT18X18D (CE 192, CLK 192, RST 192)
    constants: kept on lines in use: CE 64, RST 64

The opened lines feed no register of their multiplier. nextpnr leaves an
open line of a multiplier unrouted, as it already does for the 46
multipliers without registers, whose twelve control pins are all open.

Results
-------

Sinks of the constant nets in the packed netlist (``--pack-only``) and after
placement with the options of ``flow/full.sh``, seed 3, one thread and
``--no-route``.

.. list-table::
   :header-rows: 1

   * - Net and pins
     - Packed, before
     - Packed, after
     - Placed, before
     - Placed, after
   * - constant-zero net, all sinks
     - 4,393
     - 3,817
     - 3,969
     - 3,818
   * - MULT18X18D CLK
     - 192
     - 0
     - 72
     - 0
   * - MULT18X18D CE
     - 192
     - 0
     - 72
     - 0
   * - MULT18X18D RST
     - 256
     - 64
     - 72
     - 65
   * - MULT18X18D SOURCEA and SOURCEB
     - 220
     - 220
     - 220
     - 220
   * - MULT18X18D SIGNEDA and SIGNEDB
     - 20
     - 20
     - 20
     - 20
   * - DP16KD, every pin
     - 0
     - 0
     - 0
     - 0
   * - constant-one net, MULT18X18D CE
     - 64
     - 64
     - 72
     - 65

The placed counts are above 64 because the remapping also connects a block
line to a multiplier without registers that shares the block with a channel
multiplier (eight such multipliers on the base placement, one on the fixed
one). The routed reduction is therefore 151 sinks of the constant-zero net
and 7 of the constant-one net on seed 3, not 576. The packed netlist is
otherwise unchanged in its cell counts and utilisation, and its packing
order differs (carry-chain cell names and 122 flip-flops that take their
data on M instead of DI, with the same totals).

What stays on the fabric constants
----------------------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Reason
   * - MULT18X18D RST0 of the channel multipliers, 0
     - 64
     - selected as the reset of all three registers, so it must read 0. The
       Trellis database has an ``RST0MUX`` with an ``INV`` setting, but the
       bitstream writer of nextpnr 0.11.1 always writes pass-through and
       leaves an open RST pin untied, so an open pin would give an undefined
       reset
   * - MULT18X18D CE0 of the channel multipliers, 1
     - 64
     - selected as the enable of all three registers, same reason as RST0
   * - MULT18X18D SOURCEA and SOURCEB, 0
     - 220
     - select the A and B ports instead of the shift inputs. The Trellis
       database has no setting for their value (``SOURCEB_MODE`` sets only
       the meaning of SOURCEB), and nextpnr routes them
   * - MULT18X18D SIGNEDA and SIGNEDB
     - 20 at 0, 200 at 1
     - the operand sign controls, which the hardware reads on every product
       and which have no setting either

Removing the remaining DSP pins needs a change in nextpnr (CIB ties or mux
settings for these pins), which was not attempted. The largest users of the
constant-zero net are now in the fabric: 2,797 CCU2C inputs
(``TRELLIS_COMB`` A and C) and 564 distributed RAM pins (``TRELLIS_RAMW``).
They were left alone.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``python3 flow/constants.py --self-test tests/cases/constants``
     - 11 passed, 0 failed, under a second
   * - the same self-test with three faults planted in copies of the pass
       (a register ignored, a signal pin opened, an unknown value accepted)
     - 1, 1 and 2 cases fail, as they must
   * - a case file listed but missing
     - reported as a failure, not skipped
   * - ``ssa_mult18`` synthesized alone, before and after the pass, in
       Icarus with the project's MULT18X18D model, against the product two
       clocks later, 5,000 random cycles
     - 0 mismatches. With CE0 or CLK0 opened as well, 4,996 mismatches
   * - ``ssa_mult18`` placed and routed alone, before and after the pass
     - every MULT18 setting of the bitstream equal, 79 arcs routed instead
       of 81
   * - ``tb/netlist/smoke.sh`` on a copy of commit fbc1975 with the new
       ``flow/synth.sh`` and pass, synthesized afresh
     - 6 passed, 0 failed in 996 s, cell check included. Channel 0's
       receiver, CIC, FIR and half-band records equal the RTL, and so do
       the replies

The pass takes 8 s and 460 MB on the full netlist. Packing took 12 s before
and after. The placements took 780 s and 977 s on one thread beside other
work, so their times are not comparable.

What was not done
-----------------

No seed was routed with the fixed netlist, so the effect on the router's
tail, the routing time and the arc count of each seed is not known. The
routed netlist of the congestion record was not examined, so whether its
576 arcs are the pins counted here was not checked. The four-state run and
the smoke test with channel outputs were not run. The project's MULT18X18D
model reads an open RST pin as inactive, so the simulation cannot tell an
opened reset line from a tied one. With RST0 opened the multiplier check
above still passed. The Lattice ECP5 memory and sysDSP usage guides were not
available, so the line selection of the registers rests on the Trellis
database (tile types MIB_DSP0 to MIB_DSP8), nextpnr's packer and bitstream
writer, and the nextpnr change above.

Multiplier reset lines on the sample reset
------------------------------------------

The release attempt of 7757e4a routed seed 1 in 3,945 s, over the 60-minute
bar, although every clock met its target. The last 6,825 of its 520,825 arc
routes took 2,768 s. The same placement was routed again with
``--debug-router``: the placement of every cell was read from the routed
netlist and fixed through a ``BEL`` attribute before placement (all 119,023
cells at the same site afterwards). That route took 1,227 s, so router1's
time on one placement varies by a factor of three, but its tail had the
same cause. From iteration 510,000 on, the router visited 78.8 million
nodes, and 75.2 million of them (95%) were in 570 routes of the
constant-zero net to ``RST0`` of the channel multipliers. The worst single
search, 1,004,755 nodes, ran from the net's only driver, a LUT at column 91,
row 75, to the multiplier at column 5, row 10. Over the whole route the
multiplier reset pins took 79.0 million of the 372.3 million nodes visited.
The router's debug output was summed by commands that are not part of the
project.

The reset line cannot be left open (see above), so ``ssa_mult18`` now takes
the reset of its clock domain on ``RST0``. Every channel multiplier is on
``clk_sample``, whose reset reaches the fabric through a DCCA, so the reset
pins are reached from the global network. In a test design with four
multipliers and a DCCA-buffered reset, nextpnr routed each ``JRST0_MULT18``
from a horizontal global branch through one or two local wires. The DSP
registers are now cleared while the sample domain is in reset
(``RESETMODE`` ``SYNC``), when every register that feeds or reads them is
held in reset too. The multiplier check in the channel testbench reads the
wrapper's product at the edge of its reset (6,002 passed, 0 failed), the
channel testbench passed 2,567 checks, 0 failed, and the top-level short
and reset groups passed 148 and 137 checks with the change.

Distributed RAM address bits on local drivers
---------------------------------------------

Seed 1 of the release runs of c3b4266 and 05dc5de routed in 5,267 s and
4,352 s, over the 60-minute bar, with the same 549,453 router iterations
in both (``runs/full``, section Release run of 05dc5de). Its placement from
the run of c3b4266 was routed again with the router's debug output, from the
routed netlist with its routing removed (``--no-pack --no-place``). That
reload has no derived clock constraint for ``clk_eth_rx`` and the edge clock
and routes the global nets in another order, so it is not the same route: it
took 557,706 iterations and 4,542 s. From iteration 510,000 on, its router
made 46,832 arc routes and visited 106.1 million nodes, and 35.2 million of
them (33.2%) went to 5,410 routes of the constant-zero net. Matching each
of those sinks to its cell in the reloaded netlist, 73.4% of that net's
nodes went to read-LUT inputs of distributed RAM and 17.3% to its write
address, 7.0% to the carry feeds that nextpnr adds at chain ends, and the
rest to multiplier SOURCE and SIGNED pins. The next nets took 2.6% (the
constant-one net) and 1.2% or less each. The router's debug output was
summed by commands that are not part of the project.

The flow's own route was then repeated: seed 1 placed and routed from the
netlist of 05dc5de with the options of ``flow/full.sh`` and the router's
debug output, at the lowest priority. It wrote a routed netlist byte for
byte that of the release run, in the same 549,453 iterations (8,218 s of
router time with the debug output and the load). From iteration 510,000 on
it made 38,276 arc routes and visited 75.8 million nodes, 35.3% of them in
5,322 routes of the constant-zero net and 4.7% in the constant-one net; no
other net took more than 0.8%. Of the constant-zero net's nodes, 67.7% went
to distributed RAM read-LUT inputs, 17.2% to its write address, 10.8% to
carry feeds and 3.1% to multiplier SOURCE pins.

Cause. The constant-zero net had one driver at column 27, row 26, and 3,756
sinks at a mean distance of 60 tiles (seed 1 of the run of 05dc5de). 2,815
of them are distributed RAM pins: memories of four and eight words
(the rings' ``entries``, ``u_avg.record_memory``, the FFT output's
``slot_tags`` and ``fifo``) are built of 16-word ``TRELLIS_DPR16X4`` cells
whose upper address bits synthesis ties to 0. The packer folds a constant
LUT input into the LUT's INIT, but a distributed RAM's read LUTs hold the
memory and its write port has no INIT, so those bits are routed, each from
the one driver of the device, through the band where the two regions
overlap.

Fix. ``flow/constants.py`` now gives those address bits drivers of their
own: for every memory (the cell name without the word and bit indices that
yosys appends) and tied value, one LUT4 with INIT ``0x0000`` or ``0xFFFF``
and its four inputs tied to 0 drives the tied address bits of at most eight
of the memory's cells. The driver's net is named after it with ``_Z``
appended: in 692522e the cell and the net had the same name, which nextpnr
accepts and yosys's JSON reader does not (45de3a0). The packer folds the LUT4's tied inputs, so the
driver has no routed input, and its name begins with the memory's, so the
region script puts it in the region of its unit. On the synthesized netlist
of 05dc5de the pass prints::

    constants: 1126 distributed RAM address bits on 295 TRELLIS_DPR16X4 of 11 memories given 41 local constant drivers

After packing (``--pack-only``) the constant-zero net has 941 sinks instead
of 3,756 (552 carry feeds, 220 multiplier SOURCE pins, 65 SIOLOGIC resets
and I/O and PLL control pins), and no distributed RAM pin. The packed
design has 58,257 ``TRELLIS_COMB`` instead of 58,216. The new drivers are
plain LUT4 cells, so the netlist smoke test, the four-state run and the
netlist run of the back end, which read ``ssa_top.json`` after this pass,
simulate them with the project's LUT4 model.

Result. In the release run of 692522e (``runs/full``) the four seeds
routed in 2,727, 2,075, 1,992 and 2,300 s, against 4,352, 2,491, 2,418 and
1,626 s for the netlist of 05dc5de, and every seed met every clock with hold
and the headroom goal. Seed 1 took 522,093 router iterations with 140,476
rip-ups, against 549,453 and 154,439.

What was not done: the carry feeds' 552 inputs stay on the constant-zero net,
because nextpnr adds those cells during packing. No seed of 692522e was
routed with the router's debug output, so the tail of its route was not
summed. The net names of 45de3a0 were not placed and routed, and the
netlist smoke test has not run on a netlist with the new drivers.
