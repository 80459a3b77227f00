Netlist and four-state checks
=============================

Two Icarus Verilog runs of ``ssa_top`` complement the top-level testbench.
The smoke test sends a live phase-word stream into the LVDS lanes, talks to
the engine over Ethernet, retunes channel 0 by hand and records the sample
path from the receiver to the channel's output stage. It runs once on the RTL
and once on the netlist that ``flow/synth.sh`` produces, checks the delay taps
that the receiver trained against those the specification predicts, and
compares the replies byte for byte and the sample path record by record. A
release runs it twice, with the LVDS clock edge 15 ps into each bit and with
the clock centred in the bit. The four-state
run starts ``ssa_top`` at power-up with every input driven, starts a search
over the host protocol and watches the control outputs and a few internal
control signals for unknown values (x or z) after the board reset.

Running the checks
------------------

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
     - Wall time
   * - ``tb/netlist/smoke.sh``
     - cell model check, smoke test on the RTL and on the netlist with the
       clock edge 15 ps into each bit, tap check, reply and sample path
       comparison
     - about 23 min with a current netlist, 29 to 31 min when it
       synthesizes
   * - ``tb/netlist/smoke.sh --edge PS``
     - the same with the clock edge PS picoseconds into each bit (1 to
       2,499). The release runs ``--edge 15`` and ``--edge 1250``.
     - see Results
   * - ``tb/netlist/smoke.sh --outputs N``
     - the smoke test, run on until channel 0 has delivered N outputs after
       its 64 discarded ones, which adds the channel outputs and the ring
       writes to the comparison
     - 54 min for N = 4 when it synthesizes, of which 47 min netlist
       simulation
   * - ``tb/netlist/smoke.sh --until-taps``
     - the smoke test, with both runs ended after the tap check and the
       channel read that follows it (no half-band pairs are waited for).
       The records up to then are compared. It cannot be combined with
       ``--outputs``.
     - 12 min 8 s in the taps fault run below
   * - ``tb/netlist/four_state.sh [us]``
     - four-state run at RTL, 200 us from power-up unless you give another
       length, then two more requests (about 7 us)
     - 7.5 min
   * - ``tb/netlist/smoke.sh --fault lut|reply|cells|channel|taps``
     - the smoke test with one planted fault, which must fail. ``taps``
       moves the expected tap range up by two taps and leaves the expected
       edge as it is.
     - as the smoke test
   * - ``tb/netlist/four_state.sh --fault force|reset``
     - the four-state run with one planted fault, which must fail
     - as the four-state run

The smoke test uses up to two cores: the RTL run goes on in the background
while the netlist is written and compiled. The four-state run uses one.
Each script prints its steps with the elapsed time and the progress of its
simulations every 10 us of simulated time. It ends with a line
``N passed, N failed`` and exits with a non-zero status when a check fails
or cannot run. Build products go to ``build/netlist``, those of the smoke test
to ``build/netlist/smoke_<PS>ps`` for its clock edge, so that runs with two
edges can go side by side (``--out DIR`` names another folder). The smoke
test reuses ``build/synth/ssa_top.json`` (or its own ``build/netlist/synth``)
only when the file is newer than every RTL source, cell model, table and
``flow/synth.sh`` itself, and otherwise runs ``flow/synth.sh``. It holds a
lock on the synthesis folder while it does so, so a second run waits and then
reuses the new netlist. ``--synth DIR`` makes it use only ``DIR``.

Smoke test
----------

Board around the engine
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pins
     - Stand-in
   * - ``clk_osc25``, ``board_reset_n``
     - 25 MHz, reset low for the first 1 us
   * - LVDS
     - ``lvds_source.v``, one word per 20 ns slot in the lane format of the
       specification (phase, tag and CRC-4, lane n with byte 3 - n, the frame
       lane with ``11110000``) at 400 Mb/s, the phase rising by 4,099 in
       every word. The clock edge comes 15 ps after each bit starts, or
       as ``--edge`` sets it (see below).
   * - SRAM
     - ``sram_standin.v``, a zero-delay pipelined ZBT part with 4,096 words.
       The smoke test does not use the SRAM.
   * - RGMII
     - ``rgmii_host.v``. Receive data is centred on ``rgmii_rxc`` as an
       RGMII-ID PHY delivers it, and the transmit pins are sampled 2 ns after
       each edge of ``rgmii_txc``.
   * - MDIO, ``phy_int_n``
     - pulled up, high

The front end centres its clock on the data eye. The receiver then scans
each lane about 50 taps of 25 ps before it finds the edge of the eye, which
costs about 75 us of simulated time before the channel sees a sample. The
default run therefore places the clock edge 15 ps after the start of each
bit. The first tap of the eye scan fails on every lane, each lane moves to
E + 50 taps (the middle of the previous bit), the frame and slip searches run
again, and the first locked sample comes at 20.74 us (sample index 261).
ALIGNMENT then reads 6 (frame position 6, no slip), and the centring step is
exercised on its second branch. The run with ``--edge 1250`` takes the
centred clock and the first branch.

Trained taps
~~~~~~~~~~~~

At tap t the DELAYF model delays a lane by 25 t ps, so the clock, whose edge
comes ``edge`` ps into each bit, samples the bit at ``edge`` - 25 t ps. The
training loads tap 0, and because the lanes have no skew, the frame and slip
searches succeed there. The eye scan then steps
from tap 1 towards more delay, and the first tap whose sampling point lies
before the start of the bit (25 t greater than ``edge``) takes the previous
bit, fails its words and becomes the edge E. The lane is set to E - 50, or to
E + 50 where that would be below tap 0. The frame lane is scanned in the same
way and has the same expectations.

When ``edge`` is a multiple of 25 ps, the delayed data edge at
t = ``edge`` / 25 lands in the same time step as the clock edge, and the bit
that the IDDRX2F model takes depends on the order of events. E is then that
tap or the next one. An edge at 15 ps is not a multiple of 25 ps, so its
expectation is exact.

.. list-table::
   :header-rows: 1

   * - Clock edge
     - Expected E
     - Expected tap
     - Sampling point at that tap
   * - 15 ps
     - 1
     - 51 (E + 50)
     - 1,240 ps into the previous bit
   * - 1,250 ps
     - 50 or 51
     - 0 or 1 (E - 50)
     - 1,250 or 1,225 ps into the bit

Every expected tap lies within one tap of the middle of a bit. The script
derives both ranges from ``--edge`` by the rule above, prints them and hands
them to the testbench, which fails a lane whose tap (bits 6:0 of LANE0 to
LANE3 and FRAME) or edge (bits 14:8) is outside them or unknown. It refuses
an edge whose two possible taps are not adjacent (1,225 ps gives 99 or 0).
The testbench also allows 2 us of simulated time per expected edge tap for
the lock, on top of 60 us.

Host requests
~~~~~~~~~~~~~

The PHY stand-in builds each request as an Ethernet, IPv4 and UDP frame to
the engine's defaults (02:00:5e:53:53:41, 192.168.10.2, port 50000) with the
IPv4 and UDP checksums and the FCS. It sends a request again with the same
sequence number when no reply has come within 10 us, up to three times. A
request that gets no reply at all ends the run, because the later ones depend
on it.

Every reply must have the preamble and SFD, a good FCS, the host's and the
engine's MAC addresses, a valid IPv4 header checksum, the right ports and
lengths, a valid UDP checksum when it is not zero, the magic 0x53534131 and no
unknown bit on ``rgmii_txd`` or ``rgmii_tx_ctl``. The requests add their own
checks:

.. list-table::
   :header-rows: 1

   * - Request
     - Checks on the reply
   * - OPEN, session 0, sequence 1, nonce 0xC0DE5A17
     - opcode 0x8001, sequence 1, status 0, session bits 23 to 0 equal to
       the nonce, the nonce as first data word
   * - WRITE of OFFSET, MODE and AVERAGES of channel 0 (0x000101, count 3,
       offset 0x00418937, decimation code 0, gain shift 0, overlap on, N = 16),
       sequence 2
     - opcode 0x8003, sequence 2, count 0, status 0
   * - WRITE of RETUNE of channel 0 (0x000100, value 1), sequence 3
     - opcode 0x8003, sequence 3, count 0, status 0
   * - READ of ID (address 0), sequence 4
     - opcode 0x8002, the new session, count 1, address 0, status 0, data
       0x53534131
   * - READ of VERSION (address 1), sequence 5
     - opcode 0x8002, the session, count 1, address 1, status 0, data with
       no unknown bit
   * - READ of the receiver's STATUS to FRAME (0x004000, count 9), sequence 6,
       once ``led[1]`` shows the lock
     - opcode 0x8002, count 9, status 0, nine data words, STATUS bit 0 set,
       the tap and edge of LANE0 to LANE3 and FRAME within the expected
       ranges (see Trained taps)
   * - READ of channel 0 STATE to CANDIDATE (0x000104, count 4), sequence 7
     - opcode 0x8002, count 4, status 0, tuning 1 with settling set, the
       offset written above as CURRENT_OFFSET

The retune is written before the receiver locks. The channel takes no
sample until ``sample_locked`` is high, so its first sample is the first
locked one either way. The interface description gives no value for VERSION
and the receiver's alignment words depend on the lane timing, so the script
compares them, with every other reply byte, between the RTL and the netlist
run.

Sample path records
~~~~~~~~~~~~~~~~~~~

``sample_streams.v`` samples the nets below at every falling edge of
``clk_sample``, from the first ``sample_strobe`` after the sample reset to the
end of the run, and writes one record per line with its time in ps. The
names are those that the synthesis front end gives to ``ssa_top`` and that
the flattened netlist keeps, so both runs read the same nets. If synthesis
drops a name, the netlist compile fails, and so does the check.

.. list-table::
   :header-rows: 1

   * - Record
     - Written
     - Contents
   * - ``rx``
     - every ``sample_strobe``
     - ``sample_index``, ``sample_phase``, ``sample_error``, ``sample_locked``
   * - ``cic``
     - every CIC output of channel 0 (``cic_valid``)
     - I or Q, the 32-bit word, the 49-bit tag (sample index and error)
   * - ``fir``
     - every compensating FIR output (``fir_valid``)
     - I or Q, the 32-bit word, the tag
   * - ``band``
     - every cycle from the retune on
     - the half-band output registers (``band_q``, ``band_data``,
       ``band_tag``) and the gain stage behind them (``limited``,
       ``clipped``)
   * - ``settling``
     - every change of ``settling``
     - the new value
   * - ``out``
     - every change of ``out_index``
     - ``out_index``, ``out_i``, ``out_q``
   * - ``ring``
     - every write into the frame ring (``write_enable``)
     - write position, I, Q

The netlist keeps no net named for the half-band's valid, so its output
registers are traced in every cycle instead. Records of one kind are
compared in order, time included, so the two runs must agree cycle for
cycle. A hexadecimal digit that is unknown in the RTL record matches any
netlist digit, because a register without reset starts at x in the RTL and
at its GSR value in the netlist. In the run below the first three CIC output
pairs and the first FIR pair after the retune carry an unknown tag in the
RTL, and the half-band registers are unknown from the retune to its first
output (472 cycles). A netlist record must not contain an unknown digit. The
check fails when a required kind has no record, when a line cannot be
parsed, when the counts differ or when the receiver never locks.

By default the run ends once the half-band of channel 0 has delivered
24 I and Q pairs after the retune, at 52.37 us. That window holds the
receiver from its first sample through training and lock, and every
arithmetic stage of the channel, but not the channel's outputs, because the
channel discards its first 64 pairs, which take 4,096 locked samples
(82 us). ``--outputs N`` runs on until N outputs have come out, and then
requires ``out`` and ``ring`` records too. The first output comes at 105.63 us,
and each further one 1.28 us later.

PHY reset
~~~~~~~~~

After a board reset the engine holds ``phy_reset_n`` low for 900,000
``clk_core`` cycles (10 ms) and receives nothing until it rises. Both runs
therefore set the flip-flop that drives ``phy_reset_n`` to 1 one step after
the first ``clk_core`` edge 1 us after the PLLs lock, with the ``preload``
module of the run: ``preload_rtl.v`` names the RTL register, and for the
netlist the script finds the flip-flop whose output is the pin. The testbench
then waits for the pin. The timer runs on, so the MDIO setup after the reset
is not reached. Simulating the wait instead would take about 3 hours at RTL
and about 3 days on the netlist at the speeds measured below.

Cell models
~~~~~~~~~~~

``tb/netlist/netlist_cells.py`` lists the cells of the netlist and takes each
model from the first of these sources that defines it. A module that two
sources define is reported, and a cell without a model fails the run.

.. list-table::
   :header-rows: 1

   * - Source
     - Cells
   * - yosys ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh``, read in place
       with ``NO_INCLUDES``
     - LUT4, CCU2C, TRELLIS_DPR16X4, TRELLIS_IO, TRELLIS_FF (see below)
   * - ``sim/ecp5``
     - EHXPLLL, ECLKSYNCB, CLKDIVF, DCCA, DELAYF, DELAYG, IDDRX1F, IDDRX2F,
       ODDRX1F, BB, MULT18X18D
   * - ``tb/netlist/cells``
     - DP16KD

``cells_sim.v`` itself is not compiled. Its ``DP16KD`` is an empty black box,
and it includes ``cells_ff.vh`` and ``cells_io.vh`` a second time, which
Icarus rejects as duplicate modules. ``NO_INCLUDES`` leaves those two files
out, so ``BB``, which ``cells_io.vh`` and ``sim/ecp5`` both define, comes from
``sim/ecp5``. The netlist itself has no ``BB``, because synthesis turns it
into ``TRELLIS_IO``. yosys's own ``MULT18X18D`` model refuses the registered
modes, so the multiplier comes from ``sim/ecp5``. The channels instantiate it
with both input registers and the output register on ``CLK0``, and every RTL
simulation uses the same model. It covers the input, pipeline and output
registers with their clock, enable and reset selections and both reset modes,
and ``tb/unit/channel/tb_mult_model.sv`` checks its two-clock latency, enable
and resets, and fails on a copy without the output register. The block RAM
model in ``tb/netlist/cells`` is written for what ``synth_ecp5`` produces: widths
1, 2, 4, 9, 18 and 36 (pseudo dual port) with byte enables, the three write
modes, output registers and both reset modes. The script checks the
parameters of every instance against that list. A narrow port reaches the low bits of each
9-bit byte, and a 36-bit word takes two rows with its low half in the even
one, which is how yosys lays out the initial contents.

Icarus elaborates the generate blocks of yosys's ``TRELLIS_FF`` so slowly that
a netlist of 47,000 flip-flops took 48 minutes to compile. The script
therefore gives every ``TRELLIS_FF`` setting of the netlist (11 at present)
a cell type of its own, and yosys elaborates each from ``common_sim.vh`` into
a module without generate blocks. The compile then takes about a minute.

The cell model check synthesizes ``tb/netlist/cell_check.v`` (block RAMs at
widths 4, 9, 18 and 36 with initial contents, byte writes, read-before-write
ports, a 36-bit write with an 18-bit read and a 9-bit write with an 18-bit
read, and signed, unsigned, mixed and 24 x 18 multipliers) and compares its
netlist with its RTL for 5,000 cycles of random stimulus. It uses the same
cell models and the same ``TRELLIS_FF`` treatment as the smoke test.

Four-state run
--------------

Icarus 13 cannot parse the RTL, because the RTL uses named assignment
patterns (``'{field: value}``, ``'{default: ...}``) and a bit select of a
function result. The synthesized netlist would not serve either, because
every ``TRELLIS_FF`` starts at its set or reset value, as GSR sets it on the
device, so a register that misses its reset cannot show up as x. The run
therefore uses the RTL as the synthesis front end elaborates it
(``read_slang`` with the options of ``flow/synth.sh``, then ``proc``),
written as plain Verilog. Every register of the RTL keeps its
reset, and a register or memory without reset or initial value starts at x.
yosys's ``simlib.v`` supplies the few cells that have no Verilog expression
(``$bwmux``), and ``sim/ecp5`` the ECP5 cells.

The board is the smoke test's, with the clock edge 15 ps into each bit, except
that ``board_reset_n`` is high at power-up and falls after 1 ns, so that the
asynchronous resets see an edge, and rises at 1 us. The PHY reset is
released early with the same preload as in the smoke test, because the
10 ms wait cannot be simulated in a run of this length. The host then sends
these requests:

.. list-table::
   :header-rows: 1

   * - Requests
     - Purpose
   * - OPEN, READ of ID and STATUS
     - a session, and frames on the transmit path
   * - WRITE of CANDIDATE_COUNT = 8, then for each entry e = 0 to 7 one WRITE
       of CANDIDATE_INDEX to CANDIDATE_COMMIT with offset 0x00418937 x (e + 1),
       decimation code 0 and gain shift e mod 4
     - a candidate list with one entry for each channel
   * - WRITE of SEARCH_CONTROL = 1, READ of SEARCH_CONTROL and PROGRESS
     - the search starts (at 63.1 us), and is read back
   * - READ of STATUS and PROGRESS at the end of the run
     - the search still runs

The scheduler hands one candidate to each channel, all eight channels
settle, and from about 147 us each delivers an output every 1.28 us into its
frame ring. The run ends at 207 us, so the search runs for the last 144 us
of it. The FFT needs a full frame of 4,096 outputs (5.2 ms), so the FFT,
the averaging unit, the SRAM controller and the discrimination unit stay idle
in this window.

Every watched signal is sampled every 250 ps and is a check of its own. A
signal fails when it is unknown in any sample from the release of the board
reset to the end of the run (``+check_after=N`` moves the start N
``clk_osc25`` cycles later). Unknown values before that are listed with their
first and last time but do not fail.

.. list-table::
   :header-rows: 1

   * - Signals
     - Fails when
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``, ``sram_adv_ld``,
       ``sram_bw_n``, ``sram_clk``, ``rgmii_tx_ctl``, ``rgmii_txc``,
       ``phy_mdc``, ``phy_reset_n``, ``led``
     - any bit is x or z
   * - ``sram_dq`` while the SRAM stand-in does not drive
     - any bit is x (z is an idle bus)
   * - ``sram_dq`` while the stand-in drives
     - any bit is x, which is contention
   * - ``sram_addr`` while ``sram_ce_n`` is not high, ``rgmii_txd`` while
       ``rgmii_tx_ctl`` is not low, ``phy_mdio``
     - any bit is x or z
   * - ``fault``, ``rst_sample``, ``bin_valid``, ``rst_core``, ``rst_eth_tx``,
       ``plls_locked``, ``rst_core_half``, ``sample_strobe``,
       ``sample_locked``, ``tap_valid``, ``average_done``, ``average_void``,
       ``bin_ready``, ``ring_ready``, ``mailbox_send``, ``search_running``,
       ``candidate_start``, ``retune_request``, ``retune_accepted``,
       ``mailbox_ready``, ``channel_settling``, ``channel_busy`` inside
       ``ssa_top``
     - any bit is x or z

Four more checks show that the run did what it was meant to:

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - host exchanges
     - every reply passed the checks of the smoke test's host
   * - search running
     - SEARCH_CONTROL read 1 in bit 0 after the start, and at the end STATUS
       bit 4 and ``led[2]`` are set
   * - every channel delivers outputs
     - each of the eight channels raised ``out_valid`` and no channel is
       settling at the end
   * - channel outputs reach the frame rings
     - at least one ring write was seen

A run shorter than about 150 us therefore fails the last two checks.

Results
-------

The smoke test figures are for a netlist of 30,945 LUT4, 57,527 TRELLIS_FF,
8,950 CCU2C, 591 TRELLIS_DPR16X4, 188 DP16KD and 110 MULT18X18D that
``flow/synth.sh`` gave for the working tree on top of commit ab84a72, with
yosys 0.69 and Icarus Verilog 13.0. The RTL run elaborated the same tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - Cell models match yosys's mapping
     - pass
     - 5,000 cycles, 0 mismatches
   * - ``ssa_top`` synthesizes
     - pass
     - 6 min 44 s in ``flow/synth.sh``, 31 min 26 s for the whole script
   * - Smoke test on the RTL
     - pass
     - 82 checks, replies at 11.5, 15.8, 19.9, 23.4, 26.9, 32.3 and 36.2 us,
       VERSION 0x00010000, receiver STATUS 0x0000001B, 52.37 us simulated in
       56 s
   * - Smoke test on the netlist
     - pass
     - 82 checks, the same reply times, 52.37 us simulated in 21 min 51 s,
       compiled in 47 s
   * - Netlist replies equal RTL replies
     - pass
     - seven replies, every byte
   * - Netlist sample path equals RTL sample path
     - pass
     - every record equal, see below
   * - Smoke test with ``--outputs 4``
     - pass, 6 of 6
     - 82 checks on each run, 109.47 us simulated, every record equal,
       channel outputs and ring writes included (see below)
   * - Four-state run, 200 us
     - 40 of 42 pass
     - ``rgmii_txd`` is unknown in both PROGRESS replies, so the host
       exchanges fail too (see below). 7.0 to 7.6 min, of which
       1 min elaboration

The sample path records of the smoke test:

.. list-table::
   :header-rows: 1

   * - Record
     - RTL and netlist
     - Span
   * - ``rx``
     - 1,843 each, equal
     - 15.52 to 52.36 us, first locked sample at 20.74 us (index 261)
   * - ``cic``
     - 194 each, equal (6 with an unknown RTL tag)
     - 21.40 to 52.13 us
   * - ``fir``
     - 96 each, equal (2 with an unknown RTL tag)
     - 22.04 to 52.36 us
   * - ``band``
     - 3,409 cycles each, equal (472 partly unknown in the RTL)
     - 18.29 to 52.37 us, 24 pairs
   * - ``settling``
     - 1 each, equal
     - rises at 18.29 us
   * - ``out``, ``ring``
     - none in this window
     -

The run with ``--outputs 4``, on a later state of the tree (30,933 LUT4,
57,531 TRELLIS_FF, 8,949 CCU2C), compared 4,698
``rx``, 552 ``cic``, 274 ``fir`` and 9,119 ``band`` records, both
``settling`` changes (the fall at 104.35 us), the four channel outputs from
105.63 us (the first with index 0x1144, I 0x3DF79, Q 0x3DBCF) and the three
ring writes at positions 0 to 2 that came before the run ended. Every record
was equal, with the same unknown RTL tags as above.

The four-state run was made twice, on two later states of the working tree,
with the same figures. The search started at 63.1 us and SEARCH_CONTROL read
0x00000003. All eight channels were settling at 70 us, and by 200 us they had
delivered 336 outputs into their frame rings. STATUS read 0x0000001F at the
end. Every watched signal except one was known in every sample from the
release of the board reset at 1 us to the end of the run.

``rgmii_txd`` was unknown in 352 samples from 70.08 us, in the two replies to
the READ of PROGRESS, which carry the data 0x00000Xxx and therefore a bad
FCS. PROGRESS goes down by one when a commit replaces an entry whose visited
flag is set, and that flag is read from the candidate list memory
(``entries`` in ``ssa_sched``), which has no reset or initial value. The
first commit therefore reads an unknown flag in the RTL. On the device the
block RAM is zero after configuration, but a board reset does not clear it.
A commit after a board reset over an entry that was visited before the reset
can then take PROGRESS below zero, which was not simulated. The RTL is left
as it is and the failure is reported as a miss.

Each planted fault was run once and made its check fail. The ``lut``,
``reply`` and ``cells`` faults were run on the previous version of the smoke
test, with static LVDS lanes, and have not been repeated since.

.. list-table::
   :header-rows: 1

   * - Command
     - Planted fault
     - Outcome
   * - ``smoke.sh --fault channel``
     - INIT of the first LUT4 that drives the sum register of channel 0's
       compensating FIR inverted
     - the CIC records stayed equal, the eighth FIR record differed at
       24.20 us (Q word 0x00025928 against 0x0001D928) and the half-band
       trace from 25.92 us, so the sample path check failed. The 82
       testbench checks and the reply comparison passed (5 passed, 1 failed).
   * - ``smoke.sh --until-taps --fault taps``
     - expected tap 53 instead of 51 for the clock edge at 15 ps
     - run on an export of commit fbc1975. The netlist run gave 88 passed,
       5 failed, with ``LANE0 tap in the expected range: FAIL`` for tap 51
       and edge 1. The script ended with 4 passed, 2 failed after 12 min
       8 s. The same command without the fault ended with 6 passed,
       0 failed.
   * - ``smoke.sh --fault lut``
     - INIT of one LUT4 in the transmit MAC inverted
     - the OPEN reply had no preamble and a bad FCS, READ ID got no reply,
       18 checks failed on the netlist, 3 against 1 replies
   * - ``smoke.sh --fault reply``
     - the last data byte of each reply flipped after capture
     - the FCS check failed on all three replies, and so did the nonce and ID
       checks, 5 checks on each run
   * - ``smoke.sh --fault cells``
     - INITVAL_00 of one DP16KD of the cell check inverted
     - 54 of 5,000 cycles differed, the cell model check failed
   * - ``four_state.sh --fault force``
     - ``sram_we_n`` forced to x for 100 ns at 150 us, after the search
       started
     - ``sram_we_n`` failed, unknown in 400 samples from 150,000 ns, besides
       the two failures above (39 passed, 3 failed)
   * - ``four_state.sh --fault reset``
     - asynchronous reset removed from the register behind ``phy_mdc`` in
       the elaborated RTL
     - ``phy_mdc`` failed, unknown in 823,929 samples from 1,000 ns to the
       end of the run, besides the two failures above (39 passed, 3 failed)

Limits
------

* The smoke test follows one channel from the receiver to its output stage
  for the window above. The other seven channels, the FFT, the averaging
  unit, the SRAM, the discrimination unit and the scheduler stay idle in the
  netlist run. The channel's own outputs and the ring writes are compared
  only with ``--outputs``, and the ring is never read.
* The lanes have no skew, so the slip search finds every slip at 0, and the
  clock does not wander. The front end never stops its clock.
* The 10 ms PHY reset wait and the MDIO setup are not simulated (see PHY
  reset). The four-state run releases the PHY reset early in the same way.
* Both runs are zero-delay. They check function and the cell connections, not
  timing.
* The DP16KD and MULT18X18D models are checked against yosys's mapping of
  ``cell_check.v`` only, not against the vendor's models. The registered
  multiplier modes are checked by the model check alone, against the latency,
  enable and reset behaviour the model is written for, because yosys does not
  produce them. No vendor model or silicon result was compared. Cross-port
  collisions on one address read the old word.
* yosys renders the ``TRELLIS_FF`` models, so an x on a clock enable or a
  set/reset input spreads as through a multiplexer rather than through the
  ``if`` of the model. GSR is not modelled, and every flip-flop starts at its
  set or reset value.
* The four-state run sees the RTL through the synthesis front end. Its
  multiplexers spread an x more widely than an ``if`` in the source, so the
  run can report an unknown that a simulator of the source would not. It
  watches only the signals in the table, and the search runs for about
  140 us of it, in which no frame is complete.
