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
LANE3 and FRAME) or edge (bits 14:8) is outside them or unknown. It also
fails a lane whose tap differs from the tap of its DELAYF model, read by the
cell's hierarchical name, which is the same in both runs because both are
flattened. The script refuses an edge whose two possible taps are not
adjacent (1,225 ps gives 99 or 0).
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
locked one either way. The testbench requires only that VERSION has no
unknown bit, although the interface description gives its value for each
image (0x00060000 for this one). The receiver's alignment words depend on
the lane timing. The script compares both, with every other reply byte,
between the RTL and the netlist run, so a wrong VERSION in the RTL passes
the smoke test. The top-level groups and the bring-up client check the
value itself.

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

Back end on the netlist
-----------------------

``tb/netlist/backend.sh`` runs the back end of the engine on the netlist that
``flow/full.sh`` hands to nextpnr, which is ``ssa_top.json`` as
``flow/synth.sh`` writes it after ``flow/constants.py``. The simulation is
built with Verilator, and the run is judged at the pins only, because a
netlist keeps no internal names to probe. One scenario carries a complete
average of N = 2 on channels 0 and 1 through the FFT, the SRAM and the
discrimination unit, holds both averages, reads both traces of channel 0 and
the spur list over RGMII, and compares every result with the bit-exact model
(``model/``, ``libssa_model``). The same scenario runs on the RTL in
Verilator, and the two runs are compared reply by reply and SRAM write by SRAM
write.

Running it
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make netlist-backend``
     - the cell check, synthesis when the sources have changed, the flat
       netlist and its build, the RTL build, the RTL run and the netlist runs
       from the five start states gsr, zeros, ones, random:1 and random:2,
       three at a time, and the comparison of each netlist run with the RTL
       run
   * - ``tb/netlist/backend.sh STATE...``
     - the same for the start states you name (``gsr``, ``zeros``, ``ones``,
       ``random:SEED``), all five when you name none
   * - ``--jobs N``
     - 1 to 3 simulations, and compile jobs, at a time (3 by default)
   * - ``--reuse``
     - the last synthesis, flat netlist and builds are taken as they are,
       even when the sources have changed since. Use it when others are
       editing the RTL and you want to repeat a run on the same netlist.
   * - ``--rtl-only``, ``--no-rtl``
     - only the cell check and the RTL run, or the netlist runs without the
       RTL run and its comparison
   * - ``--fault lut``
     - the netlist with the INIT of one LUT4 on the imaginary data of the
       FFT's last stage (the first that drives a net named
       ``u_fft.pair[5].quarter_stage.feed_im``) inverted, built in its own
       folder. The run must fail.
   * - ``--fault cells``
     - the cell check alone, with INITVAL_00 of one DP16KD inverted. It must
       fail.
   * - ``--plant expected``
     - bin 700 of the model's average trace of channel 1 changed before the
       comparison. The run must fail.
   * - ``--plant abandoned``
     - ABANDONED read at the next address, which ends with a bus error. The
       run must fail.

The script prints each step with its wall time, every run prints its
progress with the simulated time, and the script ends with a line
``N passed, N failed``. The checks are the cell check, synthesis, the two
builds, one per run (its closing line must read ``N passed, 0 failed`` with N
at least 1) and two per netlist run for the comparison with the RTL run.
Build products go to ``build/netlist_backend`` and synthesis to
``build/netlist_backend_synth``. ``scripts/stage.py`` keys synthesis, the
flat netlist and its Verilator build on the content of their inputs, so
they are made again only when an input has changed, and a lock on the
synthesis folder makes a second run wait. The RTL files are copied before
synthesis starts, and the RTL run compiles and reads its tables from that
copy. If a file changes while synthesis runs, the check fails and the next
run synthesizes again.

Building the simulation
~~~~~~~~~~~~~~~~~~~~~~~

The netlist holds about 58,000 TRELLIS_FF, 33,000 LUT4 and 9,000 CCU2C.
Verilator would elaborate each cell as a module instance with its own
parameters, so the fabric cells are flattened into plain logic first:

#. ``tb/netlist/netlist_cells.py --flat`` checks that every cell has a model
   and that the DP16KD and MULT18X18D parameters are ones the models cover,
   as for the smoke test. It then names every cell by its kind, keeps only
   the port names of the nets and gives the output of every flip-flop whose
   reset is unused (LSR tied low, not inverted) a kept name. An undefined
   TRELLIS_DPR16X4 INITVAL becomes zero, as nextpnr configures it.
#. yosys reads ``ecp5/common_sim.vh`` and ``ecp5/ccu2c_sim.vh`` from its
   installed location and flattens LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4
   and TRELLIS_IO into the top module (``proc``, ``flatten``,
   ``memory_collect``, ``opt_expr``, ``opt_clean -purge``). The DP16KD of
   ``tb/netlist/cells``, and the MULT18X18D and the clock and I/O cells of
   ``sim/ecp5``, stay instances. Dropping the internal names keeps the flat
   Verilog at about 40 MB.
#. ``tb/netlist/backend_flat.py`` adds the start state and the release of
   the PHY reset (below), and fails when it cannot find every flip-flop or
   memory it must set.
#. Verilator compiles the flat netlist with the cell models and the bench
   (``tb/netlist/backend_bench.cpp`` with ``tb/top/front_end.cpp``,
   ``tb/common/host_model.cpp``, ``tb/unit/avg/sram_model.cpp`` and the model
   library). The bench reads only top-level ports.

The cell check runs ``tb/netlist/cell_check.v`` through the same four steps
and compares its flat netlist with its RTL for 5,000 cycles in Verilator, as
the smoke test does in Icarus.

The register behind ``phy_reset_n`` is released early, as in the smoke test,
so the host need not wait out the 10 ms PHY reset. It is set just after a
``clk_core`` edge at 7 us and set again after each edge until it holds. In
the flat netlist an ``initial`` block does this, because Verilator does not
evaluate the logic that reads a variable again when C++ writes it. The RTL
run writes its public register from the bench. Both runs go on at 12 us.

Start states
~~~~~~~~~~~~

The script passes each state to the bench's ``--start`` option, which sets
the netlist at time 0 through plusargs, so one build serves every state.

.. list-table::
   :header-rows: 1

   * - State
     - Start
   * - ``gsr``
     - the configuration state: every flip-flop at its set or reset value
       and every memory at its INIT
   * - ``zeros``, ``ones``
     - every flip-flop whose reset is unused, the contents of every
       TRELLIS_DPR16X4 and of every DP16KD without INIT, the output registers
       of every DP16KD and the registers of every registered MULT18X18D at 0
       or at 1
   * - ``random:SEED``
     - the same, each bit from a xorshift generator seeded with SEED

Flip-flops with a reset in use keep their reset value in every state. The
registers of the channel multipliers take the start state too, and the sample
domain's reset clears them through ``RST0`` at the clock edges while it is
held (``RESETMODE`` ``SYNC``). The start is refused for a multiplier with an
asynchronous reset in use, which would hold its registers at zero from
time 0. The 22
DP16KD with an INIT hold tables, which configuration always loads, so they
keep it. No flip-flop with an unused reset has REGSET = SET in the present
netlist, so ``gsr`` starts those at 0 too, and it differs from ``zeros`` in
the memories only.

Scenario
~~~~~~~~

The board is that of the top-level testbench: the front end of
``tb/top/front_end.cpp`` with its lane skews and clock wander, the phase
stream of the top-level short run (seed 7, four spurs), the SRAM model of the
averaging unit's testbench on the SRAM pins, and the host of
``tb/common/host_model.cpp`` on RGMII. The SRAM model is clocked by the
``sram_clk`` pin, which the ODDRX1F makes a copy of ``clk_core``. Its
timing errors count from the 512th edge, because the pins do not show the
end of the core reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Requests
   * - Start
     - board reset for 2 us, PLL lock on ``led[0]``, PHY reset release, OPEN
       and a READ of ID to STATUS
   * - Receiver lock
     - receiver STATUS every 20 us until it reads locked and tracking
   * - Search
     - REPEATS = 1, THRESHOLD = 2,000, OVERLAP = 1, AVERAGES = 2, candidate 0
       at 4.1 MHz with gain 8 and candidate 1 at 1.2 MHz with gain 10, both
       at D = 64, CANDIDATE_COUNT = 2 and SEARCH_CONTROL = 1
   * - Wait
     - PROGRESS and SEARCH_CONTROL every 250 us until both candidates are
       visited
   * - Hold
     - CONTROL = 1 on channels 0 and 1, and both headers
   * - Readout
     - both traces of channel 0 with 32 READ_SPECTRUM of 256 bins, SPUR_COUNT,
       each record, and word 2 of both candidates
   * - End
     - CONTROL = 2 on both channels, and a READ of ABANDONED (0x000811)

With K = 1, each candidate's first complete average is judged, and the
threshold of 2,000 (8.9 dB) leaves one record on each channel, the spur at
4.15 MHz (bin 2,310) and the one at 1.321 MHz (bin 2,682). With the default
threshold of 528 each average would give about 64 records of noise.

What is compared
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Result
     - Compared with
   * - Channel 0 average and max-hold traces read by the host, 4,096 bins
       each
     - the model's average of the same words, word for word
   * - Channel 0 and 1 headers
     - HELD_TAG (tuning, epoch, mode, complete, overloaded), HELD_OFFSET,
       HELD_FRAMES with N and HELD_SATURATED of the model's average
   * - Both traces of channels 0 and 1 in the SRAM model at the hold
     - the model's traces, which must fill one of the channel's four buffers
       whole
   * - Spur records
     - the model's discrimination of both averages with K = 1 and the
       threshold above, all eight words of each record, in any order, and
       the same count
   * - Candidate word 2
     - visited, and spur found as the model found one
   * - ABANDONED
     - 0, read without a bus error
   * - SRAM timing
     - no setup, hold, clock or contention error of the SRAM model
   * - Every frame from the engine
     - preamble, SFD, FCS and length (the host model)

Each run writes every reply payload (``replies.txt``) and every completed
SRAM write with its address (``sram_writes.txt``). The script compares both
files of each netlist run with those of the RTL run, and names the first line
that differs.

The model runs at the end of the run. It regenerates the word stream from the
front end's settings and checks it against every word the front end still
holds. The header gives the first sample index of each average, and the
channel began 65 x 64 - 1 samples before it. The sample index counts from
the release of the sample reset, which the pins do not show, so the bench
places it against the word slots with channel 0. It tries every slot that the
channel's first sample can have come from, from 400 slots before the
SEARCH_CONTROL request to 20 us after its reply, and requires exactly one
slot whose model average equals the average trace that the host read. Channel
1, both max-hold traces, the SRAM contents and the spur records are then
predicted with that placement.

Results of the back-end run
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run of commit 6b7f4f5 ran ``make netlist-backend`` from a clean
checkout beside the place and route: synthesis 414 s, then the RTL run and
the netlist runs from the GSR state, zeros, ones and random seeds 1 and 2,
six side by side. Each netlist run passed 27 of 27 in 1,824 to 2,246 s, and
its 125 reply lines and 49,152 SRAM writes equalled the RTL run's. The part
ended with ``20 passed, 0 failed`` after 3,147 s. The figures below are the
earlier runs that built and proved the check.

The figures are from runs on the synthesized netlist of the working tree at
commit f936163, whose RTL differed from that commit only by one comment and
one simulation assertion in ``ssa_disc.sv``. ``flow/synth.sh`` gave 33,248
LUT4, 58,025 TRELLIS_FF, 9,096 CCU2C, 591 TRELLIS_DPR16X4, 188 DP16KD and 110
MULT18X18D, of which 32,658 flip-flops have an unused reset. The tools were
yosys 0.69 and Verilator 5.046. The RTL run compiled the copy of the same
RTL. The netlist runs went two or three side by side with one core each.

.. list-table::
   :header-rows: 1

   * - Step
     - Wall time
   * - Synthesis (``flow/synth.sh``)
     - 217 s
   * - Flattening (yosys and ``backend_flat.py``)
     - 77 s
   * - Verilator and g++ for the netlist
     - 504 s with three jobs, 946 s with one
   * - Verilator and g++ for the RTL
     - 29 s with three jobs
   * - Cell check
     - about 25 s, 5,000 cycles, 0 mismatches
   * - RTL run, 12.83 ms simulated
     - 70 s
   * - Netlist run from ``gsr``
     - 2,458 s
   * - Netlist run from ``zeros``
     - 2,472 s
   * - Netlist run from ``ones``
     - 1,967 s
   * - Netlist run from ``random:1``
     - 2,108 s

``backend.sh --reuse --jobs 2 gsr zeros`` ended with ``11 passed,
0 failed``: the RTL run and both netlist runs passed all 27 of their checks,
and both netlist runs equalled the RTL run. ``backend.sh --reuse --no-rtl
ones`` and ``backend.sh --reuse --no-rtl random:1`` each ended with ``4
passed, 0 failed``, and their replies and SRAM writes, compared with
``cmp``, equalled the RTL run's as well. Every netlist run followed the RTL
run to the nanosecond in every line of its log. The start state random:2 has
not been run, and ``make netlist-backend`` has not been run as one command.

.. list-table::
   :header-rows: 1

   * - Event
     - Simulated time
   * - PLLs locked (``led[0]``)
     - 2.58 us
   * - Session open
     - 16.09 us
   * - Receiver locked and tracking, search settings written
     - 137.5 to 167.3 us
   * - Search started
     - 171.4 us
   * - Both candidates visited, both averages held
     - 8,675.8 us
   * - Channel 0 traces read
     - 8,689.6 to 12,794.2 us
   * - ABANDONED read, end of the run
     - 12,826.1 us (1,154,255 ``clk_core`` edges at ``sram_clk``)

Channel 0's average began at sample index 7,713 and channel 1's at 7,715
(first indices 11,872 and 11,874), both with tuning 1 and epoch 0. Of the
1,606 slots in the window (7,965 to 9,570) exactly one gave channel 0's
trace, and it put index 0 at word slot 771. With that placement both traces
of both channels, both headers and both spur records (bin 2,310 on channel 0
and 2,682 on channel 1) equalled the model's, and each held average filled
buffer 0 of its channel in the SRAM model. The SRAM model saw 24,576 reads
and 49,152 writes (six passes of 8,192 words) without a timing error.
ABANDONED read 0. Each netlist run's 125 replies and 49,152 SRAM writes were
equal to the RTL run's, line for line.

Each planted fault was run once and made its check fail.

.. list-table::
   :header-rows: 1

   * - Command
     - Planted fault
     - Outcome
   * - ``backend.sh --reuse --fault lut --no-rtl gsr``
     - INIT of ``u_fft.pair[5].quarter_stage.feed_im_LUT4_Z`` inverted
       (0xFF30 to 0x00CF)
     - ``FAIL: channel 0's average equals the model's for exactly one word
       slot of its first sample among slots 7965 to 9570 (0 found)``, 17
       passed and 1 failed in 2,583 s, and the script ended with
       ``3 passed, 1 failed``. SPUR_COUNT read 6 instead of 2. Compared with
       ``cmp`` against the RTL run, the replies first differed at line 86 and
       the SRAM writes at line 15, the first pass.
   * - ``backend.sh --fault cells``
     - INITVAL_00 of one DP16KD of the cell check inverted
     - 64 of 5,000 cycles differed, ``0 passed, 1 failed``
   * - ``backend --plant expected`` (the RTL build of the bench)
     - bin 700 of the model's average trace of channel 1 changed
     - ``FAIL: channel 1 both traces of the held average are in one SRAM
       buffer, equal to the model (buffer -1)``, 26 passed, 1 failed
   * - ``backend.sh --rtl-only --plant abandoned``
     - ABANDONED read at 0x000812 instead of 0x000811
     - ``FAIL: ABANDONED reads 0 without a bus error (status 1, value 0)``,
       26 passed and 1 failed in 71 s, and the script ended with
       ``2 passed, 1 failed``

The LUT fault ends the model comparison after the placement, so the checks
that depend on it were not reached in that run. ``backend.sh --plant NAME``
passes a plant to every run of the script. The plant ``expected`` was run
with the RTL build of the bench directly, from the folder of the RTL copy.

Limits of the back-end run
~~~~~~~~~~~~~~~~~~~~~~~~~~

* The placement of the sample index against the word slots is taken from
  channel 0's average trace, so that trace is matched rather than predicted.
  A wrong netlist can only pass it if its trace equals the model's for
  another slot in the window, and the check requires exactly one slot. Every
  other comparison is a prediction from that placement.
* The host reads both traces of channel 0 only. Channel 1's traces are
  compared in the SRAM model at the hold, which covers the averaging unit and
  the SRAM controller but not channel 1's readout path.
* One average per channel is compared: the first complete one of each
  candidate, at D = 64, N = 2, 50% overlap, K = 1 and one tuning. Later
  averages are written to the SRAM and compared only between the netlist and
  the RTL run. No retune, clock stop, lost lock, core reset, stop of the
  search or SRAM test runs.
* Both runs are zero-delay and check function, not timing. The release of
  the PHY reset is forced as in the smoke test, and the MDIO setup is not
  reached.
* The start states cover the flip-flops with an unused reset, the memory
  contents named above and the registers of the block RAMs and multipliers.
  The I/O registers (IDDRX1F, IDDRX2F, ODDRX1F), the DELAYF taps and the PLL
  models keep the start of their models in every state.
* The flattening relies on yosys's ``proc`` and ``flatten`` of its own cell
  models and on Verilator's reading of the result. The cell check covers the
  block RAM and multiplier models and the fabric cells that
  ``cell_check.v`` maps to, not every TRELLIS_FF setting in the design.
