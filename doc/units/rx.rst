LVDS receive unit
=================

The receive unit turns the front end's four data lanes and its frame lane
into one 24-bit phase sample per 20 ns word slot in the ``clk_sample``
domain. It watches the forwarded clock from ``clk_core``, resets the sample
domain when the clock or the receiver's lock is lost, and brings it back
without host action.

The unit has two parts that you instantiate side by side and connect port
to port. ``ssa_lvds_rx`` holds the I/O cells. An ECLKSYNCB and a CLKDIVF make the
200 MHz edge clock and the 100 MHz ``clk_sample`` from ``lvds_clk``, and
every lane, the frame lane included, has a DELAYF and an IDDRX2F. ``ssa_rx``
holds the fabric logic: the receiver (``ssa_receiver``), the clock monitor
(``ssa_clock_monitor``), the sample-domain reset sequencer
(``ssa_sample_sequencer``), the register bridge into the sample domain
(``ssa_sample_bridge``) and the core registers (``ssa_rx_registers``).
Connect its ``lvds_*`` ports straight to top-level ports with nothing in
between, because nextpnr packs a DELAYF and an IDDRX2F into the I/O logic
only when they hang directly off a pad.

Ports
-----

``ssa_lvds_rx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``lvds_clk``, ``lvds_frame``, ``lvds_data[3:0]``
     - in
     - pins
     - forwarded clock, frame lane and data lanes (LVDS pads, true side)
   * - ``eclk_stop``
     - in
     - ``clk_core``
     - ECLKSYNCB STOP
   * - ``divider_reset``
     - in
     - ``clk_core``
     - CLKDIVF RST
   * - ``rst_sample``
     - in
     - ``clk_sample``
     - IDDRX2F reset
   * - ``delay_load_n[4:0]``, ``delay_move[4:0]``, ``delay_direction[4:0]``
     - in
     - ``clk_sample``
     - DELAYF LOADN, MOVE and DIRECTION per lane (lane 4 is the frame lane)
   * - ``delay_limit[4:0]``
     - out
     - async
     - DELAYF CFLAG per lane
   * - ``clk_sample``
     - out
     -
     - CLKDIVF output, 100 MHz
   * - ``lane_bits[4:0][3:0]``
     - out
     - ``clk_sample``
     - four bits per lane and cycle, bit 3 (Q0) the earliest

``ssa_rx``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Function
   * - ``clk_core``, ``rst_core``
     - in
     -
     - 90 MHz core clock and core reset
   * - ``clk_sample``, ``lane_bits``, ``delay_limit``
     - in
     - ``clk_sample``
     - from ``ssa_lvds_rx``
   * - ``delay_load_n``, ``delay_move``, ``delay_direction``
     - out
     - ``clk_sample``
     - to ``ssa_lvds_rx``
   * - ``eclk_stop``, ``divider_reset``
     - out
     - ``clk_core``
     - to ``ssa_lvds_rx``
   * - ``rst_sample``
     - out
     - ``clk_sample``
     - sample-domain reset, asserted at once and released on ``clk_sample``
   * - ``sample_strobe``
     - out
     - ``clk_sample``
     - high in one cycle of every two
   * - ``sample_phase[23:0]``, ``sample_error``, ``sample_locked``, ``sample_index[47:0]``
     - out
     - ``clk_sample``
     - sample of the slot, valid with ``sample_strobe`` and held until the next one
   * - ``rst_core_half``
     - out
     - ``clk_core``
     - resets the core half of every sample-domain crossing, low once the sample side reports reset done
   * - ``fault``
     - out
     - ``clk_core``
     - one-cycle pulse on a clock loss, a lock loss or a resync
   * - ``fault_epoch[7:0]``
     - out
     - ``clk_core``
     - incremented with every ``fault``
   * - ``request``
     - in
     - ``clk_core``
     - register bus request (``ssa_pkg::bus_request_t``), shared by both slaves
   * - ``bridge_select``, ``bridge_response``
     - in, out
     - ``clk_core``
     - the sample bridge, offsets 0x000 to 0x7FF (``ssa_pkg::bus_response_t``)
   * - ``core_select``, ``core_response``
     - in, out
     - ``clk_core``
     - the core registers, offsets 0x800 to 0xFFF

Receiver
--------

Every ``clk_sample`` cycle the receiver shifts the four new bits of each lane
into a 19-bit history. In every word slot it takes an 8-bit window from each
lane. The frame lane's window starts at the frame position P, the offset at
which the frame lane shows ``11110000``. Data lane n takes its window s(n)
bits further back, where the slip s(n) runs from -2 to +2. A lane that
arrives early needs a positive slip. The four data windows form the word,
lane 0 in bits 31 to 24.

Training runs after every release of the sample reset.

1. All delay lines are loaded with tap 0.
2. P is accepted once the same single offset shows the frame pattern in 16
   consecutive slots. If no offset is steady within 256 slots, the frame lane
   is moved 16 taps and the search repeats, up to 7 times.
3. The slip search tries the 625 combinations of data lane slips, each lane in
   the order 0, +1, -1, +2, -2, lane 0 fastest. It keeps the first
   combination that gives 16 consecutive words with a good check, consecutive
   tags and the frame pattern in place. A bad word ends a trial at once. If
   every combination fails, the data lanes move 25 taps and the search
   repeats, up to 3 times.
4. The eye scan moves each lane in turn one tap at a time towards more delay
   and checks 8 words after every step. The first tap at which a word fails is
   the lane's edge E. The lane then returns to its starting tap, so the next
   lane is scanned against good neighbours.
5. Each lane is set to E - 50, half a bit before its edge. Where that would be
   below tap 0, the lane goes to E + 50, the middle of the previous bit, and
   the slip search takes up the extra bit. Steps 2 and 3 then run again.
6. Tracking starts, with the word checks and lock rules below.

Each lane's DELAYF moves by at most one tap per word slot. In the cycle
between ticks the receiver decides a lane's step and its direction together
from the lane's target and tap count. DIRECTION takes the decided value at
that edge, and MOVE rises at the next edge for one cycle, so DIRECTION never
changes while MOVE is high. A step that would turn the line round while MOVE
is still high is not taken, and it is decided again in the next slot. Every
step therefore goes the way it was decided, the first step after a reversal
included, and the tap count in the lane's register follows the real tap.

The values 50 and 25 assume 25 ps per tap and a 2.5 ns bit (parameter
``HALF_UI_TAPS``). After any change of a delay or a slip the receiver waits
6 slots before it judges a word, which covers the path from a MOVE pulse
through the IDDRX2F and the window pipeline. Because more delay moves the
sampling point earlier in the bit, the scan always finds the leading edge of
the eye, and the centring relies on the eye being close to one bit wide.

In tracking, a word is good when its CRC-4 matches and its tag is the tag of
the previous word plus one. The check is formed as a flat XOR of the word
bits for each of the four syndrome bits, registered in the cycle between
ticks because the word holds for two cycles, and compared with zero at the
tick. The first word of a tracking period has no previous tag and counts
as bad. Lock is declared on the 64th consecutive
good word, which is already presented with ``sample_locked`` high. Lock is
lost on the word that makes 4 bad words among the last 64, which is presented
with ``sample_locked`` low. If lock is lost, or tracking has not locked within
256 slots, training starts again. In normal operation the sequencer resets the
sample domain on the lock loss first. A write of 1 to ``CONTROL`` starts
training again at the next tick after it reaches the receiver, also when it
arrives in a tick cycle, and a lock that the same slot's restart cancels is
not counted in ``LOCKS``. The record of the last 64 words and
its count of bad words step at the tick from an enable and a clear that are
registered in the cycle before, when every term they depend on is already
stable, so the rules above keep their timing.

``sample_strobe`` is high in every second cycle, starting with the first
clock edge after the sample reset ends. ``sample_error`` is set for every bad word,
locked or not, and the ``sample_phase`` of a bad word repeats the last good
phase (zero before the first good word of a tracking period).
``sample_index`` is zero at the first strobe after the sample reset ends and
advances by one at every strobe, so it also counts the slots spent
training. These rules give the same samples as ``ssa::model::Receiver`` fed
with the same words from the first slot of a tracking period.

In the testbench a sample is presented 70 to 85 ns (7 to 9 ``clk_sample``
cycles) after the last bit of its word leaves the front end. The spread
comes from where the word boundary falls in the two-cycle slot. The figure
includes 0.5 ns of trace and no insertion delay in the cell models.

Raw capture
~~~~~~~~~~~

Writing 1 to bit 0 of ``CAPTURE`` records the next 1,024 assembled words,
before any check or substitution, one per slot and whatever the training
state. You then read them at ``CAPTURE_DATA``. The memory is two DP16KD.

Clock monitor
-------------

Two counters run on ``clk_sample`` outside the sample reset, with their own
reset synchronizer from ``rst_core``. One toggles a signal every 16 cycles
(``clk_sample`` divided by 32) and the other is a 12-bit gray-coded count of
cycles. Both are synchronized into ``clk_core``.

The clock is silent when no toggle edge has been seen for 90 ``clk_core``
cycles (1 us). Every 225 ``clk_core`` cycles (2.5 us) the monitor takes the
difference of two synchronized counts, which is 250 at 100 MHz, and judges
the window bad outside 245 to 255. ``clock_lost`` is high while the clock is
silent or the last window was bad. ``clock_good`` is high after four
consecutive good windows with no silence. A silence clears the count of good
windows. The window that spans a stop is short of counts and judged bad, so
the four good windows are all judged after the clock is back.

While ``hold`` is high the monitor clears its silence timer, discards the
window in progress and keeps its verdict. The sequencer holds it while it
stops the edge clock on purpose. It does so only on ``clock_good``, so the
discarded window began after four windows judged good since the last loss.

Reset sequencer
---------------

The sequencer runs on ``clk_core``. The core reset leaves it waiting for the
clock with the sample reset and ``rst_core_half`` asserted, so the first
start follows the same steps as a recovery, without a fault.

.. list-table::
   :header-rows: 1

   * - Step
     - ``clk_core`` cycles
     - What is driven
   * - Wait for the clock
     - until ``clock_good``
     - sample reset and ``rst_core_half`` asserted, edge clock running so that the monitor sees it
   * - Stop the edge clock
     - 8
     - ``eclk_stop``, monitor hold
   * - Reset the divider
     - 8
     - ``eclk_stop``, ``divider_reset``
   * - Release the divider
     - 8
     - ``eclk_stop``
   * - Restart the edge clock
     - 8
     - monitor hold
   * - Release the sample reset
     - until reset done is seen (about 7)
     - then ``rst_core_half`` is released
   * - Run
     -
     - crossings open
   * - Relock
     - until two windows are judged (225 to 450)
     - sample reset and ``rst_core_half`` asserted, edge clock untouched

In Run, a clock loss or a loss of receiver lock raises ``fault`` for one
cycle, increments ``fault_epoch`` and asserts the sample reset and
``rst_core_half`` in the same cycle. After a clock loss the sequencer waits
for the clock again. After a lock loss it holds the sample reset until the
monitor has judged two windows, the second of them begun after the loss, and
releases it without the clock steps. If the clock is lost during that hold,
the sequencer counts a clock loss and waits for the clock, because a clock
that goes wrong or stops can break the lock before the monitor sees it. A
lock loss is counted when the sample reset is released. Lock counts as lost only
after it has been seen since the last release, so a receiver that is still
training is never a fault. A write of 1 to ``RESYNC`` is handled as a lock
loss.

The sample-side reset-done flag and ``sample_locked`` are synchronized into
``clk_core`` by synchronizers that are reset while the sample reset is
requested, so nothing from before a reset is seen after it.

Detection and recovery times
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The silence timer counts from the last toggle edge that reaches
``clk_core``, which is at most 3 cycles after the edge is made. A stop right
after an edge is therefore seen 93 cycles later, and ``fault`` follows one
cycle after that, 1.05 us after the stop. A stop later in the toggle period
is seen sooner, and a window that ends just after the stop can catch it
earlier still. A wrong rate is seen at the end of the first full window at
the new rate, at most two windows and 5 cycles (5.06 us) after the change.
Both limits lie inside the 10 us of the specification.

Recovery starts when the clock is back within 2%. The window in progress
is then partly at the old rate or spans the stop, so ``clock_good`` comes
after at most five windows (12.5 us). A clock so slow that its toggle edges
are more than 1 us apart (``clk_sample`` below 16 MHz) is silent between
edges. It counts as one loss, because no window is good while it lasts.
The clock steps take 32 cycles (0.36 us) and the reset-done handshake about
7 more. Training then takes 100 to 110 us with the skews of
the testbench. Each step of the eye scan costs 15 slots (one move, 6 to
settle, 8 checks), so a lane scanned to tap 127 costs 1,905 slots and its
return up to 133 more, and a failed slip trial costs 7 slots. With every
lane scanned to tap 127 and all 625 slip combinations tried in both slip
searches, training takes about 19,000 slots (0.38 ms). After a lock loss the
recovery is the hold of two windows, the handshake and the training.

Registers
---------

The unit is two slaves of the register bus, each with its own select and
response, so the decoder can refuse one while it still takes the other. The
sample bridge (``ssa_sample_bridge``) answers offsets 0x000 to 0x7FF, which
are registers of the receiver in ``clk_sample``. The core registers
(``ssa_rx_registers``) answer offsets 0x800 to 0xFFF in ``clk_core`` and
end every access in the cycle after its select, so a RESYNC write is taken
even while the decoder refuses the bridge (interface description, section
Where requests meet).

The bridge crosses into ``clk_sample`` with a four-phase handshake. It
holds address, write data and direction in its own registers, raises a
request level, and the sample side acknowledges with its answer held until
the request falls. A read of a sample-side register takes 9 ``clk_core``
cycles.

A bridge access ends with ``error`` set, and never hangs, when:

* the sample side reports that the address is not in its map, or that a
  read-only register is written,
* ``rst_core_half`` is asserted when the access starts or while it waits,
* no acknowledge arrives within 256 cycles, for example while ``clk_sample``
  is stopped and the loss is not yet detected,
* an acknowledge from an earlier timed-out access has still not fallen after
  256 more cycles.

The state machine is reset by ``rst_core`` only, so an access cut by
``rst_core_half`` still completes. The core registers end an access to an
offset they do not have, or a write of any but ``RESYNC``, with ``error``.
``read_data[35:32]`` reads zero from both slaves.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``STATUS``
     - R
     - 0 locked, 3:1 training step (0 load, 1 frame search, 2 slip search, 3 eye scan, 4 centring, 5 tracking), 4 eye scan done, 8 capture busy, 9 capture done
   * - 0x001
     - ``LOCKS``
     - R
     - 7:0 locks declared, 15:8 locks lost, since the sample reset
   * - 0x002
     - ``BAD_WORDS``
     - R
     - 15:0 bad words while locked, saturating
   * - 0x003
     - ``ALIGNMENT``
     - R
     - 4:0 frame position P (2 to 9), then the slips of lanes 0 to 3 as 3-bit two's complement at 7:5, 10:8, 13:11 and 16:14
   * - 0x004 to 0x008
     - ``LANE0`` to ``LANE3``, ``FRAME``
     - R
     - 6:0 tap, 14:8 edge E found by the eye scan, 16 CFLAG
   * - 0x010
     - ``CAPTURE``
     - R/W
     - write 1 to bit 0 to start, read 0 busy, 1 done, 26:16 words captured
   * - 0x011
     - ``CONTROL``
     - W
     - write 1 to bit 0 to train again
   * - 0x400 to 0x7FF
     - ``CAPTURE_DATA``
     - R
     - captured words, oldest at 0x400
   * - 0x800
     - ``CLOCK``
     - R
     - 0 ``clock_lost``, 1 ``clock_good``, 2 silent, 6:4 good windows in a row (up to 4), 27:16 last window count
   * - 0x801
     - ``SEQUENCER``
     - R
     - 2:0 step (0 wait, 1 stop, 2 reset divider, 3 release divider, 4 restart, 5 release, 6 run, 7 relock), 3 ``divider_reset``, 4 ``eclk_stop``, 5 ``rst_core_half``, 23:16 ``fault_epoch``
   * - 0x802
     - ``FAULTS``
     - R
     - 15:0 clock losses, 31:16 lock losses and resyncs, since the core reset
   * - 0x803
     - ``RESYNC``
     - W
     - write 1 to bit 0 to reset the sample domain as for a lock loss

Clock crossings
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Method
   * - monitor toggle
     - ``clk_sample``, ``clk_core``
     - two-flop synchronizer
   * - monitor count, 12 bits
     - ``clk_sample``, ``clk_core``
     - gray code, two-flop synchronizer per bit, bit skew below one ``clk_sample`` period
   * - monitor reset
     - ``clk_core``, ``clk_sample``
     - ``ssa_reset_sync``
   * - sample reset request
     - ``clk_core``, ``clk_sample``
     - ``ssa_reset_sync``
   * - reset done, ``sample_locked``
     - ``clk_sample``, ``clk_core``
     - two-flop synchronizers, reset by the sample reset request
   * - bridge request level
     - ``clk_core``, ``clk_sample``
     - two-flop synchronizer
   * - bridge address, data, direction (45 bits)
     - ``clk_core``, ``clk_sample``
     - held from one core cycle before the request rises until the acknowledge falls
   * - bridge acknowledge level
     - ``clk_sample``, ``clk_core``
     - two-flop synchronizer
   * - bridge answer and error (33 bits)
     - ``clk_sample``, ``clk_core``
     - held from one sample cycle before the acknowledge rises until the request falls
   * - ``eclk_stop``, ``divider_reset``
     - ``clk_core``, edge clock
     - no synchronizer: ECLKSYNCB retimes STOP, and CLKDIVF is reset only while the edge clock is stopped

The held buses must reach their destination within one period of the
destination clock (10 ns into ``clk_sample``, 11.1 ns into ``clk_core``).

Resources and timing
--------------------

Out-of-context figures for ``ssa_rx`` (synth_ecp5 and nextpnr-ecp5, static
placer, seed 1, 133 MHz constraint on both clocks). The run is recorded in
the out-of-context run record for this unit.

.. list-table::
   :header-rows: 1

   * - Module
     - LUT4
     - CCU2C
     - FF
     - DP16KD
   * - ``ssa_receiver``
     - 1,249
     - 157
     - 858
     - 2
   * - ``ssa_sample_bridge``
     - 181
     - 4
     - 133
     - 0
   * - ``ssa_clock_monitor``
     - 62
     - 26
     - 115
     - 0
   * - ``ssa_sample_sequencer``
     - 51
     - 23
     - 63
     - 0
   * - ``ssa_rx``
     - 1,490
     - 209
     - 1,138
     - 2

.. list-table::
   :header-rows: 1

   * - Clock
     - Goal
     - Fmax
   * - ``clk_sample``
     - 133 MHz
     - 149.5 MHz
   * - ``clk_core``
     - 120 MHz
     - 176.1 MHz

With the flat word check and the step rule above, ``flow/ooc.sh rx`` gives
1,502 LUT4, 213 CCU2C and 1,177 TRELLIS_FF for ``ssa_rx`` (yosys ``stat``)
and routes ``clk_sample`` at 155.59 and 157.36 MHz and ``clk_core`` at
174.55 and 191.90 MHz on seeds 1 and 2. The worst ``clk_sample`` path is
then in the training state machine, six LUTs from a state register into a
clock enable of the tap and target registers. The deepest path from
``word`` is four LUTs, against the chain of eight that the CRC's shift loop
gave. The fifth release's endpoint list showed that chain on seed 1 under
the generated name ``receiver.delay_direction``.

``ssa_lvds_rx`` uses one ECLKSYNCB, one CLKDIVF and five IOLOGIC sites. It
was placed and routed on the committed LVDS pins in a test top level, where
the DELAYF and IDDRX2F of every lane packed into the I/O logic of its pad.

Simulation models
-----------------

``sim/ecp5`` holds behavioural models of the ECP5 cells that the design
instantiates. They are for simulation only and run in Verilator 5 with
``--timing`` and in Icarus 13. Synthesis reads the same files with
``--blackboxed-module`` for each cell, which gives yosys the port list and
carries the parameters onto the cell. For that reason the models keep
their constants as literals and declare no parameter of their own. For
``ssa_lvds_rx`` you read::

   read_slang --blackboxed-module ECLKSYNCB --blackboxed-module CLKDIVF \
       --blackboxed-module DELAYF --blackboxed-module IDDRX2F \
       sim/ecp5/ECLKSYNCB.v sim/ecp5/CLKDIVF.v sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v ...

Without them, ``read_slang`` rejects the cells as unknown modules, and a
``read_verilog -lib`` of the yosys cell library loses their parameters.

.. list-table::
   :header-rows: 1

   * - Cell
     - Behaviour
   * - ECLKSYNCB
     - ECLKO follows ECLKI while STOP, retimed on two falling edges, is low, so pulses are never cut. A stopped output rests low.
   * - CLKDIVF
     - ``DIV "2.0"`` only. CDIVX rises with a CLKI rising edge and is held low by RST. A rising edge on ALIGNWD holds CDIVX for one extra CLKI cycle.
   * - IDDRX2F
     - Samples D on both ECLK edges. A group of four bits starts at the ECLK rising edge at which SCLK rises, and Q0 is its earliest bit. Q0 to Q3 change at SCLK falling edges. ALIGNWD is not modelled.
   * - DELAYF
     - ``DEL_MODE "USER_DEFINED"`` only. Transport delay of 25 ps per tap, 0 to 127 taps, zero at tap 0. MOVE steps on its rising edge, towards less delay when DIRECTION is high. LOADN low holds DEL_VALUE. CFLAG is high at the last tap in the direction selected.
   * - EHXPLLL
     - Measures CLKI and runs the VCO at f(CLKI) / CLKI_DIV x CLKFB_DIV times the divider of the output named by FEEDBK_PATH. Each enabled output runs at the VCO over its divider. The VCO must lie between 400 and 800 MHz. LOCK rises 64 reference cycles after RST. Phase settings and ENCLKOx are ignored.
   * - ODDRX1F, IDDRX1F
     - D0 leaves in the high half of SCLK. Q0 is the bit taken on a rising edge and Q1 the bit on the following falling edge, both presented at the next rising edge.
   * - BB
     - Drives B from I while T is low and always returns B on O.

Taking Q0 as the earliest bit follows the way public ECP5 designs pair
IDDRX2F with ODDRX2F, where D0 is sent first. DIRECTION high for less
delay and the 25 ps tap are assumptions, and one public design steps the
delay the other way. None of the three has been checked against a device. A reversed bit order would change only the nibble wiring in
``ssa_lvds_rx``, and a reversed DIRECTION one inverter there.

Testbench
---------

You run ``tb/unit/rx/run.sh`` from anywhere in the checkout. It builds the
receiver model library, runs the model testbench in Icarus and in
Verilator, then runs the unit testbench in Verilator with ``--timing``.
The unit testbench drives the pins from a bit-level front end at 400 Mb/s
with a centred 200 MHz clock, lane skews of +100, -200, +250, -120 and
-60 ps and lane 2 sent one bit late. It calls ``ssa::model::Receiver``
through DPI for every tracked slot.

.. list-table::
   :header-rows: 1

   * - Case
     - Result
   * - start-up lock
     - locked 123 us after power-up, of which about 10 us wait for the clock monitor
   * - eye edges and centring
     - every edge at the tap expected from its skew, lanes 0 and 2 moved into the previous bit
   * - slips
     - -1, 0, -2, 0 as expected from the skews and the late lane
   * - samples against the words sent and against the model
     - 3,698 locked and 4,025 tracked samples, no difference
   * - raw capture
     - 1,024 consecutive words read back
   * - two single bad words
     - flagged and substituted, lock held
   * - 4 bad words in a row
     - lock lost, one fault, relock with the index from zero
   * - resync in mid-traffic
     - error for an access during the reset and in the first cycle after it, success in the first cycle after the crossing reopens
   * - clock stop
     - fault within the specification's 1.5 us (0.92 to 1.02 us seen, silence
       timer), an access during the stop ends with an error
   * - restart at 93 MHz
     - judged out of range within 5 us (2.5 to 4.1 us seen) after the
       restart, no recovery
   * - back to 100 MHz
     - recovery and relock without host action, index from zero
   * - step to 85 MHz while locked
     - fault within 5 us (2.3 to 2.5 us seen), recovery after the step back
   * - step to 96 MHz half-way through a window
     - the window of the step counts about 245, so the fault waits for the
       next whole window: within 5 us (3.77 us seen), recovery after the step
       back
   * - stop of 1.25 us inside one window
     - fault 0.99 us after the stop, sample reset held 11.2 us after the
       restart, one clock loss
   * - stop of 1.5 us, back at 90 MHz for 10 us
     - sample reset held while the clock is slow, released within 12.92 us of
       the clock being right, one clock loss
   * - ``clk_sample`` at 10 MHz for 12.5 us
     - one clock loss, sample reset held throughout, released within 12.92 us
       of the clock being right
   * - ``clk_sample`` at 15 MHz for 12.5 us (toggle every 1.07 us)
     - lock lost 0.96 us after the drop, counted as one clock loss, sample
       reset held throughout
   * - access with no answer
     - error after 257 cycles
   * - ``LOCKS`` against the locks declared
     - equal at every ``clk_sample`` edge, also in the slot after a loss on
       4 bad words, where the old receiver counted one lock too many

The last part of ``run.sh`` is the delay tap testbench ``tb_rx_taps``. It
trains the receiver twice, with the clock near the middle of each bit and
15 ps into it, against a DELAYF model that steps on each MOVE pulse in the
direction sampled with it, and compares every lane's tap count with that
model and with the cell model whenever the lane rests. Its cases and results
are in the verification document (section Unit cases of the sixth release).

Known limits
------------

* The slip search and the eye scan judge words by their check and tag, as the
  data lanes carry no training pattern. A lane whose byte stays constant can
  pass a wrong slip, which shows as bad words once the byte changes and
  leads to a retrain.
* The centring assumes 25 ps per tap. With a different tap the lane stays in
  the eye but off centre.
* The receiver is larger than the 1,500 LUT estimate of the requirements. The
  register port and capture account for about 240 LUT4 of it.
* The models have no setup, hold or insertion delays, so the testbench
  checks the logic of alignment, not the timing budget of the pads.
* The DIRECTION set-up to MOVE of the real DELAYF is not known. The cell
  model and the delay tap testbench's DELAYF model step with the DIRECTION
  that they see at the rise of MOVE.
