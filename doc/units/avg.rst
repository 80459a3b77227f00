Averaging unit and SRAM
=======================

``ssa_avg`` sums the power spectra from the FFT engine into the external
1M x 36 ZBT SRAM, one 36-bit float word per bin, and keeps beside each sum
the max-hold trace, the largest single-frame power of the bin. It keeps three
buffers per channel in the roles of the specification (accumulating, latest,
held and free), each with both traces, and serves the host's reads of held
spectra and max-hold traces. It is built from four modules in ``rtl/avg``,
and a fifth beside it runs the SRAM test:

* ``ssa_avg``: frame decisions, buffer roles, headers, the bus schedule,
  the register bus slave and the discrimination tap.
* ``ssa_float_add``: the float addition of the specification in three
  pipeline stages.
* ``ssa_sram_ctrl``: the SRAM command pipeline with its clients, the
  averaging pass, the host port and the SRAM test.
* ``ssa_sram_io``: the I/O cells of the SRAM pins.
* ``ssa_sram_test``: the SRAM test's sequencer, compare and registers, a
  register bus slave of its own. It is placed in ``ssa_top`` and reaches the
  controller through the test ports of ``ssa_avg``.

Everything runs on ``clk_core``. The formats and rules are those of the
specification (sections Power and the float format, Averaging and the SRAM).
This page gives what the RTL adds to them.

Normal operation
----------------

A frame arrives from the FFT engine as 4,096 bins in order, each with the
frame's tag. When you present the first bin, the unit decides the frame from
its tag and the channel's average in progress:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Action
   * - ``errors`` is not zero
     - The frame is dropped and the average in progress of its channel is
       voided. The next clean frame opens a new average.
   * - Same tuning and epoch as the average in progress
     - Both words of each bin are read. The sum with the new power goes to
       the average trace and the larger of the old word and the new power to
       the max-hold trace. If this frame makes N frames, the average
       completes at the end of its pass.
   * - Any other tag, of the channel's current tuning
     - The average in progress, if any, is voided (abandoned), and a new
       average opens in a free buffer. Its first frame writes its power to
       both traces without a read, so nothing of the buffer's previous
       average survives. N and the channel's settings are copied into its
       header now.
   * - Any other tag, of a tuning that is no longer current
     - The frame is dropped and the average in progress is left alone,
       because the header would otherwise take the settings of another
       tuning.

A frame with saturated samples is summed and enters the max-hold trace like
any other, and counts in the header's saturated frames. The channel's current tuning is
``channel_settings[channel].tuning``. A value of ``frames_per_average`` of 0
counts as 1 and one above 1,024 as 1,024.

The new average's buffer is the lowest-numbered one that is neither latest
nor held. With three buffers one of them is always free for it. When an
average completes, its buffer becomes latest and the previous latest buffer
becomes free. A hold (``CONTROL`` = 1) makes the latest buffer held and frees
the previous held one. A release (``CONTROL`` = 2) frees the held buffer.

The first bin is decided two cycles after it is taken. The unit takes the
first bin of a frame only when the previous pass has ended, that is when its
last write, the max-hold word of the last bin, has landed in the SRAM. A read
of a new frame can therefore never overtake a write of the previous one in
either trace, and the roles are settled before a frame is decided.

Bus schedule
~~~~~~~~~~~~

The SRAM bus repeats a period of 67 cycles: 32 read slots, one idle cycle,
32 write slots and two idle cycles. The idle cycles are the turnaround that
the bus needs (External interface timing budgets, section SRAM, Bus
turnaround): one idle cycle from a read to a write and two from a write to a
read. A bin takes a pair of read slots, 2i for its average word and 2i + 1
for its max-hold word (``launch`` and ``launch_max``), and each word is
written in write slot 33 cycles after its read. The earliest a result can be
written is 11 cycles after the read (7 for the read latency, 3 for the adder,
1 to issue the write), so it waits 22 more cycles in a delay line of
flip-flops. The compare of the max-hold word sits beside the adder and is
padded to its three stages, and a trace bit in the delay line picks the
result and bit 12 of the write address. Because a read and its write are in
fixed slots, they never collide with another access.

The bus carries 64 accesses in 67 cycles, 95.5 % of its cycles, and the unit
takes 16 bins per 67 cycles, one every other cycle in bursts of up to 16.
A pass over a 4,096-bin frame takes 256 periods, 17,152 cycles, plus the
frame overhead. At the worst case of eight channels at D = 64 and 50 %
overlap, 3,052 frames per second, the passes take about 58 % of
``clk_core``. The pass end waits for the max-hold write of the last bin, one
cycle after its average write, so the drain counter starts at ``launch_max``.

The discrimination tap carries each sum of the final frame of an average as
it is written, in bin order. Max-hold writes are not on the tap. ``tap_tag`` is the tag of the average: its
channel, tuning and epoch, the first sample index of its first frame, its
saturated frame count in ``saturated`` and zero in ``errors``. After the pass
``average_done`` or ``average_void`` pulses once per average with its
channel, one event per cycle, completions first.

Host port
~~~~~~~~~

The unit answers the register bus for its region (Interface description,
section Register map). Registers and headers of held buffers are read from
core registers and a header memory. A spectrum read (0x100000 + 4,096 x
channel + bin) or a max-hold read (0x108000 + 4,096 x channel + bin) goes to
the SRAM in a read slot that the averaging pass leaves free, with address bit
15 as trace bit 12 of the SRAM address. A read that has waited 40 cycles
(``HOST_WAIT_LIMIT``) holds back the pass's next pair of read slots, so it
always finishes.

The header memory is addressed from ``header_address``, the unit's own copy
of the bus stage's address register, and not from the stage's output. The
copy is loaded from the command engine's address bits 6:4 and 2:0
(``engine_header_address``) at the same edge as the stage, in every cycle in
which the unit's host port is idle. The engine holds its address until the
access ends, so the copy equals the stage's register when the unit leaves
idle, and a multi-word header read or a read in the first cycle after a core
reset gets the word it names. A copy loaded from the stage's output would
lag the decoder's select by one cycle.

The copy has no reset and is enabled by the unit's idle state. Synthesis
merges registers with the same input, enable and reset, and the merged
register would drive the header read logic from the stage again. The
control block keeps its copies of the channel bits in the same way, one in
each of the nine registered parts of its read mux (``g_part[p].channel``).
With the averaging unit's copy and the control block's single copy of the
fourth release, the stage's address bits drove at most 34 sinks instead of
409 (commit fde3ab7).

.. list-table:: Register behaviour that the interface description leaves open
   :header-rows: 1
   :widths: 40 60

   * - Access
     - Result
   * - ``CONTROL`` write of a value other than 1 or 2, a write to any other
       register or to either spectrum window, a request with both ``read`` and
       ``write`` set, offsets 8 to 15, addresses 0x000280 to 0x0002FF
     - bus error
   * - ``COUNTS``
     - wrap at 65,535

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_core`` and its reset (asynchronous assertion, synchronous
       release)
   * - ``bin_valid``, ``bin_ready``
     - in, out
     - 1
     - bin handshake, ``bin_ready`` depending on registers only
   * - ``bin_index``, ``bin_power``
     - in
     - 12, 36
     - bin and its power float
   * - ``bin_first``, ``bin_last``, ``bin_tag``
     - in
     - 1, 1, 93
     - frame boundaries and the frame's ``core_tag_t``
   * - ``abort``
     - in
     - 1
     - pulse: discard the frame in progress and void its channel's average
   * - ``void_all``
     - in
     - 1
     - pulse: void every average in progress and discard the frame in
       progress
   * - ``frames_per_average``, ``channel_settings``
     - in
     - 8 x 11, 8 x 48
     - per channel N and settings, taken when an average opens
   * - ``tap_valid``, ``tap_bin``, ``tap_sum``, ``tap_first``, ``tap_last``,
       ``tap_tag``
     - out
     - 1, 12, 36, 1, 1, 93
     - sums of a final frame as they are written
   * - ``average_done``, ``average_void``, ``average_channel``
     - out
     - 1, 1, 3
     - one-cycle events after a pass
   * - ``bus_select``, ``bus_request``, ``bus_response``
     - in, in, out
     - 1, 58, 38
     - register bus slave, one request at a time
   * - ``engine_header_address``
     - in
     - 6
     - address bits 6:4 and 2:0 from the command engine, ahead of the bus
       stage, for the header read
   * - ``test_start``, ``test_running``
     - in
     - 1, 1
     - pulse at a test start, and the test's running state
   * - ``frame_discarded``
     - out
     - 1
     - pulse for each frame whose first bin is taken while the test runs
   * - ``test_read``, ``test_write``, ``test_address``,
       ``test_write_data``, ``test_bw_n``
     - in
     - 1, 1, 20, 36, 4
     - the test's SRAM command, passed to the controller
   * - ``test_read_valid``, ``sram_read_data``
     - out
     - 1, 36
     - the test's read word, ``READ_LATENCY`` edges after its command
   * - ``sram_*``
     - pins
     - 
     - SRAM clock, address, controls, byte writes and data

.. list-table:: Parameters
   :header-rows: 1
   :widths: 26 10 64

   * - Parameter
     - Default
     - Meaning
   * - ``READ_LATENCY``
     - 7
     - edges from the command register to the first fabric register of the
       read data
   * - ``BURST``
     - 16
     - bins per period, each with two read and two write slots
   * - ``HOST_WAIT_LIMIT``
     - 40
     - cycles a host read waits before the pass leaves it a slot
   * - ``IO_REGISTERS``
     - 1
     - 0 puts fabric flip-flops in place of the I/O cells, for
       out-of-context runs only

SRAM interface
--------------

The I/O follows the SRAM budget of the External interface timing budgets.
``sram_clk`` comes from an ``ODDRX1F`` with ``D0 = 1``, ``D1 = 0``, so it is
in phase with ``clk_core``. Every other output, and the write data, leaves
through an ``ODDRX1F`` with ``D0`` the value now on the pin and ``D1`` the
next value: the pin changes at the falling edge, half a period before and
after the SRAM clock edge that samples it, without a phase-shifted clock.
Read data is taken by ``IDDRX1F`` (``Q0``). ``sram_adv_ld`` is held low and
``sram_oe_n`` is low except in reset.

.. list-table:: Read latency, from the command register at edge c
   :header-rows: 1
   :widths: 16 84

   * - Edge
     - Event
   * - c
     - The controller's command register takes the read.
   * - c+1
     - The extra stage for the trip to bank 0 takes it.
   * - c+2
     - ``ODDRX1F`` takes it on ``D1``, and the pins change at the falling
       edge.
   * - c+3
     - The SRAM samples the command.
   * - c+5
     - ``IDDRX1F`` samples the data, and ``Q0`` shows it from c+6.
   * - c+7
     - The first fabric register holds the word: ``READ_LATENCY`` = 7.

Write data reaches ``D1`` at c+4 and is sampled by the SRAM at c+5. The data
bus output enable is one fabric register, set by ``drive`` from the
controller: it turns the drivers on at c+4 and off at c+6 for a write
commanded at c, and it is off in reset. The rule that keeps both sides from
driving ``sram_dq`` at once is the schedule's: a write command comes at
least two cycles after a read command, and a read command at least three
cycles after a write command. The controller grants a host read only in a
free read slot and never within two cycles of a write.

In reset the controls go inactive at the next rising edge, so the SRAM may
still take the command that was on the pins. Only the accumulating buffer is
ever written, and a reset frees it, so no held or latest spectrum can be
touched.

SRAM test
---------

``ssa_sram_test`` runs the test of the specification (section SRAM test)
through the averaging unit's controller. Its commands enter the command
register like those of a pass, with the byte writes of the command driven
to ``sram_bw_n`` (all four low for every write except the lane writes of
step 1), and its read words come back with ``test_read_valid`` after the
same read latency. The address mux of the command register selects the
pass first and the test second, so the pass's late select keeps its depth.
The pass and the test never issue together, because every frame is
discarded while the test runs and the sequencer waits 8 cycles after a
start before its first command.

A start acts in the averaging unit like ``void_all`` and also clears every
latest and held role. While ``test_running`` is set, every frame is decided
as discarded and counted at its first bin, the bus slave answers every
access with a bus error from its decode state, a host read that an engine
timeout left waiting for a slot ends with a bus error, and the host port is
given no slot. A frame whose first bin is taken after ``test_running``
falls is decided as usual.

The sequencer steps through a state per access kind. Steps 1 and 2 keep
the word of the current read in one register and wait for each read's word
before the next access, and step 3 follows the period of a pass with its
own slot counter. On the compare side a counter follows the march's reads
in their order, so the expected word of every read is rebuilt from that
counter and no delay line is needed. The compare is split into three
registered stages: the difference of the read word and the expected word,
the OR of the difference, and the counts and masks. The first failure is
loaded into its registers from every compare until a mismatch is seen and
is then frozen, so no copy of the difference waits for the mismatch flag.
The register read mux is decoded from the slave's own copy of the request
and registered, so a poll is answered two cycles after the decoder selects
the slave.

The control block refuses a search start (a write of 1 to SEARCH_CONTROL)
while ``test_running`` is set, in the cycle after its decode, without
selecting the scheduler.

.. list-table:: Ports of ``ssa_sram_test``
   :header-rows: 1
   :widths: 26 8 10 56

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``, ``rst``
     - in
     - 1
     - ``clk_core`` and the core reset, the only reset that ends a test
   * - ``bus_select``, ``bus_request``, ``bus_response``
     - in, in, out
     - 1, 58, 38
     - register bus slave at 0x000300 to 0x0003FF
   * - ``search_running``
     - in
     - 1
     - SEARCH_CONTROL bit 0, which refuses a start
   * - ``test_start``, ``test_running``
     - out
     - 1, 1
     - start pulse, and set from the start to the edge that sets passed or
       failed
   * - ``frame_discarded``
     - in
     - 1
     - counted in DISCARDED
   * - ``test_read``, ``test_write``, ``test_address``,
       ``test_write_data``, ``test_bw_n``
     - out
     - 1, 1, 20, 36, 4
     - SRAM command, one cycle ahead of the command register
   * - ``test_read_valid``, ``read_data``
     - in
     - 1, 36
     - read word of a test read

.. list-table:: Registers of ``ssa_sram_test`` (0x000300 + offset)
   :header-rows: 1
   :widths: 12 22 66

   * - Offset
     - Register
     - Held in the RTL
   * - 0x00
     - SRAM_TEST
     - ``state``, ``quick`` and ``step``. ``step`` takes the step of the
       first failure when the test ends as failed
   * - 0x01 to 0x05
     - FAIL_ADDRESS, EXPECTED, READ
     - ``fail_step``, ``fail_address``, ``fail_expected``, ``fail_read``,
       read as zero until ``have_failure`` is set
   * - 0x06, 0x07
     - DATA_MASK
     - ``data_mask``, the OR of every difference
   * - 0x08
     - ADDRESS_MASK
     - ``address_mask``, set from mismatches of step 2 by location
   * - 0x09
     - FAIL_COUNT
     - ``fail_count``, saturating
   * - 0x0A
     - PROGRESS
     - ``progress``, the address of every compare
   * - 0x0B
     - DISCARDED
     - ``discarded``, saturating, cleared by the core reset only

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``abort`` while no frame is in progress (after ``bin_last`` was
       taken, or before the next ``bin_first``)
     - No effect.
   * - ``abort`` or ``void_all`` in the cycle in which a first bin is taken
     - The void or abort applies first and the bin starts the next frame.
   * - ``void_all`` while the final frame of an average is still being
       written
     - The average is voided, not completed, and its remaining writes and
       tap words are dropped. An average completes only at the end of its
       pass.
   * - A first bin while a frame is in progress (a frame without
       ``bin_last``)
     - The frame in progress is cut as by ``abort`` and the new frame is
       decided after the pass drains.
   * - ``abort`` or ``void_all`` in the pass end cycle while the first bin of
       a cutting frame waits
     - The waiting frame is discarded, as in the drain, and no average is
       opened for it.
   * - A hold in the cycle in which an average completes
     - The hold waits one cycle and takes the new latest buffer.
   * - A release while a spectrum or max-hold read is in flight
     - Cannot happen at this port: the bus holds one request until its
       response, so the read completes with the held contents first.
   * - A spectrum or max-hold read during a pass
     - It waits for a free read slot, at most about 40 cycles plus a
       period.
   * - A hold in the cycle in which the last max-hold write of a final frame
       is issued
     - The average completes only at the end of the pass, after the drain,
       so the hold takes the previous latest buffer.
   * - Two voids of one channel while its first void event still waits
       behind others (``void_all`` followed within eight cycles by another
       void of that channel)
     - One ``average_void`` event, while ``COUNTS`` counts both.
   * - A test start in the cycle in which a first bin is taken
     - The start voids first, and the bin opens a frame that is discarded
       and counted in DISCARDED.
   * - A test start while a frame taken before it is being decided or
       streamed
     - The frame is dropped as by ``void_all`` and is not counted in
       DISCARDED. Its remaining bins are taken at once.
   * - The test ends while a frame taken during it is streaming
     - That frame is discarded to its end, and the next frame is decided as
       usual.
   * - ``void_all`` or ``abort`` while the test runs
     - The frame in progress is dropped as usual. The test goes on.

Resources and timing
--------------------

Synthesis is ``synth_ecp5 -nowidelut`` of ``ssa_avg`` with the ECP5 cell
library loaded for the I/O primitives. The header memory infers one
``DP16KD`` (256 x 36) and the per-channel record of the average in progress
27 ``TRELLIS_DPR16X4``. The float addition needs no multiplier.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Resource
     - ``ssa_avg``
     - Estimate
     - Note
   * - LUT4 (logic, carry, RAM)
     - 2,382
     - 2,500
     - nextpnr count, out of context (2,133 before the max-hold trace)
   * - Flip-flops
     - 3,376
     - 
     - delay lines, per-channel counters (2,324 before the max-hold trace)
   * - DP16KD
     - 1
     - 4
     - header memory
   * - MULT18X18D
     - 0
     - 4
     - 
   * - ODDRX1F, IDDRX1F
     - 65, 36
     - 
     - all in I/O logic

Synthesis alone gives 1,866 LUT4, 138 ``CCU2C`` and 3,376 flip-flops, against
1,729, 119 and 2,396 before the max-hold trace. The longer delay line of the
67-cycle period is most of the added flip-flops (22 stages of 36 bits in
place of 6). No block RAM or multiplier was added.

The SRAM test adds 1,052 LUT4, 60 ``CCU2C`` and 776 flip-flops to the
synthesis of ``ssa_top`` (33,209, 9,082 and 58,008 against 32,157, 9,022 and
57,232 for the tree before it). ``ssa_sram_test`` alone synthesizes to 981
LUT4, 61 ``CCU2C`` and 674 flip-flops, most of them in the first-failure
registers, the three compare stages and the register read mux. Out of
context, placed and routed alone at 90 MHz on seed 1, it reaches 193.8 MHz,
and its longest path has five LUT levels from the sequencer's state to the
write data register. The averaging unit was not rerun out of context with
the test ports.

Out of context (``IO_REGISTERS`` = 0, static placer) the unit meets 120 MHz on
both seeds tried: 142.1 MHz on seed 1 and 137.4 MHz on seed 2 (142.7 and
136.2 MHz before the max-hold trace). The critical paths run from the
registered frame tag through the decision to the channel state, about 7 ns. The run record is in the out-of-context runs of the
averaging unit. With the pins placed, ``ssa_sram_io`` packs into 65 top-edge
I/O logic cells and the bitstream packs.

Verification
------------

``tb/unit/avg/run.sh`` builds the Verilator testbench with the project's
``ODDRX1F``, ``IDDRX1F`` and ``BB`` models and runs it in about 16 seconds.
It compares every word written to the SRAM, in both traces, every tap word,
every event and every bus response with a reference built on the model's
``float_add`` and ``float_max``, and both traces of complete 4,096-bin
averages with the model's ``Averager``, read from the SRAM model after
``average_done``. It checks in every case that no first bin is taken and no
``average_done`` comes before the SRAM edge that takes the last write of the
previous pass. It covers N = 1, 2, 4, 8, 16 and 1,024 (the last on 256 bins,
and on all 4,096 with ``run.sh full``), tag and epoch changes, late frames of
an old tuning, errored and saturated frames, ``abort`` at six points of a
frame, ``void_all`` between and inside frames, a frame without its last bin,
holds, releases and reads of both windows during full-rate passes, refused
accesses, and a reset in mid-traffic with a bin and a bus request presented
in the first cycle after it.

The max-hold cases are these:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - What is checked
   * - N = 1
     - three frames, both traces equal to each frame and to each other
   * - N = 1,024
     - a saturated spur in one frame and a zero in another, both traces
       equal to the model
   * - strong single frame among N = 8
     - the max-hold word of the spur bin equals the spur, 9.03 dB above
       the mean
   * - buffer reuse
     - averages in buffers 0, 1 and 0, and the spur of the first leaves no
       trace in the third
   * - abandoned and voided averages
     - a new average in the same buffer after each, with no stale maximum
   * - hold at the last max-hold write
     - a hold whose ``ready`` comes at the edge that lands the last
       max-hold write, or one edge before it, takes the previous average,
       and a hold one or two cycles after ``average_done`` the new one
   * - both windows under load
     - 300 reads alternating between the windows during full-rate passes,
       each equal to the model, then a release between the windows, after
       which both end with a bus error
   * - pass time
     - six back-to-back frames take 17,152 to 17,400 cycles each (17,185.5
       measured, 190.9 us), and the top word of both windows reads back
   * - reads with every pair taken
     - a bin offered every cycle to accumulating passes of another channel,
       so every read pair of the period is taken, and 131 reads of both
       windows started at every phase of the period, each equal to the
       model, with no contention on ``sram_dq``

Before the main testbench, ``run.sh`` runs a short pass end check
(``tb/unit/avg/tb_pass_end.sv``). It cuts a frame with the first bin of the
next, raises ``abort`` and in a second case ``void_all`` in the pass end
cycle, and checks that no average is open, no bin waits and no SRAM write
follows for 200 cycles. The check fails if no frame waits at the pass end.
The main testbench's reference decides a cutting frame when its first bin
is taken, not after the drain, so it does not model a fault during the
drain after a cut, and such a fault is checked only by the pass end check.

The longest host read took 67 cycles during the full-rate passes of the
window case and 88 cycles with every read pair taken, against the 91 of the
derivation in the Ethernet unit's bus timeout.

The SRAM model (``tb/unit/avg/sram_model.cpp``) works at the pins, half a
``clk_core`` cycle at a time, with the budget's figures as parameters. It
checks setup and hold at the SRAM, that write data is driven through its
window, that the FPGA and the SRAM never drive ``sram_dq`` together, that no
read meets its own write in flight or an unwritten word, and it hands the
``IDDRX1F`` the read word only when its valid window covers the capture
edge. The testbench first runs the model on bad pin sequences and expects
each error. Planted faults in the RTL (a wrong saturation limit, a one-cycle
output enable, one idle cycle less, ``READ_LATENCY`` = 8, a buffer choice
that ignores the held one, host reads outside free slots, an inverted
``sram_clk``, a missing ``abort`` and others) each fail the testbench. For
the max-hold trace, the smaller word kept, both traces on the tap, the window
bit ignored, a first frame that reads its max-hold word, and a pass that ends
one or two edges before its last write lands each fail it.

Known limits
------------

* The unit takes 16 bins per 35 cycles, in bursts of up to 16 consecutive
  cycles, and none for about 25 cycles at each frame boundary. The FFT output
  buffer absorbs the difference from the FFT's one bin per cycle.
* ``tap_tag`` carries the average's tag, not the final frame's.
* The late-frame rule (a frame of a tuning that is no longer current opens
  nothing) is not in the model's ``Averager``.
* ``HELD_FRAMES`` always shows N in both fields, because only complete
  averages are held.
* The read latency of 7 counts the ``IDDRX1F`` output stage of the
  simulation model. If the silicon cell presents ``Q0`` one edge earlier,
  ``READ_LATENCY`` must be 6.
* The output enable route from its fabric register to the 36 pads is not
  reported by nextpnr. The budget allows it up to 7 ns.
