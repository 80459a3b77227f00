Discrimination unit and scheduler, out of context
=================================================

``ssa_disc`` and ``ssa_sched`` were synthesized and placed and routed on
their own at the 120 MHz out-of-context target (90 MHz ``clk_core`` with
margin for the full chip). Tools were Yosys 0.69 with yosys-slang and
nextpnr-ecp5 0.11.1. Both meet the target on seeds 1 and 2 with the static
placer.

Commands, from the repository root::

   yosys -p "read_slang -D SYNTHESIS rtl/common/ssa_pkg.sv rtl/disc/ssa_disc_delay.sv
               rtl/disc/ssa_disc_divide.sv rtl/disc/ssa_disc_window.sv rtl/disc/ssa_disc_sweep.sv
               rtl/disc/ssa_disc_track.sv rtl/disc/ssa_disc_records.sv rtl/disc/ssa_disc.sv;
             synth_ecp5 -nowidelut -top ssa_disc -json build/disc/synth/disc.json; stat"
   nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context
     --json build/disc/synth/disc.json --placer static --seed 1 --freq 120 --threads 1

and the same for ``ssa_sched`` with ``rtl/sched/ssa_sched_spurs.sv
rtl/sched/ssa_sched.sv``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - Unit
     - Seed
     - Fmax after routing
     - Critical path (routed)
   * - ``ssa_disc``
     - 1
     - 134.9 MHz, pass
     - ``judge_channel`` to the record buffer's slot, 7.41 ns, 1.65 ns logic
   * - ``ssa_disc``
     - 2
     - 133.9 MHz, pass
     - ``slot_id`` through the overrun check to the enable of the sweep step,
       7.47 ns, 2.27 ns logic
   * - ``ssa_sched``
     - 1
     - 133.1 MHz, pass
     - ``candidate_start`` through the finish selection to the list's write
       data, 7.52 ns, 2.20 ns logic
   * - ``ssa_sched``
     - 2
     - 135.4 MHz, pass
     - ``host_address`` through the register decode to the bus response,
       7.39 ns, 1.84 ns logic

From the seed 2 logs::

   Info: Max frequency for clock 'clk': 133.94 MHz (PASS at 120.00 MHz)
   Info:     Total LUT4s:      5356/83640     6%
   Info:      Total DFFs:      6086/83640     7%
   Info:               DP16KD:      14/    208     6%
   Info:           MULT18X18D:       8/    156     5%

   Info: Max frequency for clock 'clk': 135.37 MHz (PASS at 120.00 MHz)
   Info:     Total LUT4s:      2008/83640     2%
   Info:      Total DFFs:      1940/83640     2%
   Info:               DP16KD:       9/    208     4%
   Info:           MULT18X18D:       0/    156     0%

Discrimination unit: cause and fix
----------------------------------

The first netlist routed at 80.3 MHz on seed 1. The critical path was the
peak tracker deciding a bin in one cycle: the signed compares of the next
old peak against the bin, the match, the count and the declared flag, into
the data input of the peak table's block RAM (12.46 ns). Later netlists of
the same design stopped converging on the static placer, with the block RAM
overlap stuck at 28.6% (4 of 14) on seeds 1 to 4 for over 20 minutes each,
so the heap placer (seed 1) was used to find the paths one at a time. Each
fix used the fact that each floor pass brings an item only every other
cycle, or moved a decision one cycle earlier where the result was still in
time.

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - Critical path before the fix
     - Fix
     - Heap, seed 1, after
   * - tracker decision in one cycle into the peak table (static, 80.3 MHz)
     - decide a bin a cycle after the next result
     - 84.1 MHz
   * - queue compares in series into the peak table's write data
     - compares in parallel, table write registered
     - 91.5 MHz
   * - store block RAM output through the chain's zero-length bypass
     - store read through a register, no bypass where W is at least 1
     - 96.0 MHz
   * - W + 2G + 1 into the left-window check and the 50-bit add
     - span and the left-window check registered
     - 105.5 MHz
   * - old peak compare into the queue shift
     - compares registered a cycle ahead of the decision
     - 115.2 MHz
   * - room less pending into the commit and the counters
     - room taken a cycle old
     - 100.9 MHz
   * - channel-indexed tuning, active and cancel checks into the commit
     - decide and release in separate cycles
     - 125.3 MHz
   * - left-window delay block RAM output into the add
     - read a stage earlier through the RAM's output register
     - 116.7 MHz (seed 2: 126.2)
   * - delay chain read address from the W and G settings
     - read address registered
     - 127.5 MHz (seed 2: 137.9)

After the room change the channel-indexed checks became the critical path,
at a lower figure than before, because the placement differs from run to
run.

With the last netlist the static placer converged again on both seeds
(block RAM overlap 0%) and gave the results above.

Scheduler: cause and fix
------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - Path
     - Fix
     - Static, seeds 1 and 2
   * - finishing channel selection and read collision checks into the list's
       write data
     - writes win over the scan, which steps over the entry being written
     - 80.8 and 80.5 MHz
   * - list block RAM output into the take and the channel registers
     - reads through the RAM's output register, two samples in flight
     - 90.5 and 93.9 MHz
   * - host address compare and write arbitration into the take
     - entry in the list and free checks a cycle ahead
     - 98.9 and 91.7 MHz
   * - finish selection depending on this cycle's write, spur list output
       into the bus response
     - selection from the channel states only, spur reads through the
       output register
     - 102.4 and 104.7 MHz
   * - final
     -
     - 133.1 and 135.4 MHz

Release decision registered
---------------------------

On seed 3 of the full-device release run, ``clk_core`` failed by 0.98 ns on
a path from ``judge_channel`` through the live judgement terms into
``commit`` and on into the carry chains of the record counts (12.10 ns, 8 LUT
levels and a carry, 9.79 ns of routing). ``commit`` was still formed in the
release cycle from the eight-way select ``candidate_start[judge_channel]``
and the registered judgement.

Every term of the decision is now registered at the resolution as two
one-hot channel selects (``count_select``, ``commit_select``), set only in
the release cycle. A retune in the release cycle still cancels the release,
so only ``(commit_select & ~candidate_start) != 0`` stays live. The records
unit forms the counts with and without the released records ahead of
``commit``, and the next average number is registered a cycle early. Three
simulation assertions check what this relies on, and each fired on a planted
copy. The unit testbench gave the same 28 checks as before (1,931 detections,
1,488 records and 71 averages compared), and the top-level short run passed.

Out of context at 120 MHz with one thread:

.. list-table::
   :header-rows: 1

   * - Placer and seed
     - Before
     - After
   * - static 1
     - did not converge (block RAM overlap at 28.6% after 12 minutes)
     - 140.37 MHz
   * - static 2
     - 134.50 MHz
     - 144.55 MHz
   * - static 4
     - 139.53 MHz
     - 141.60 MHz
   * - heap 1
     - 132.15 MHz
     - 137.19 MHz
   * - heap 2
     - 134.81 MHz
     - 133.16 MHz

From ``judge_channel`` and ``judge_tag`` there is no longer a combinational
path to the record counts or the record context. The worst static path after
the change (seed 1, 7.12 ns) runs from the tracker's ``near`` flags through
the queue pops into ``track.fetched``. Static seed 3 did not converge before
or after. Resources went from 5,351 to 5,426 LUT4 and from 6,087 to 6,119
flip-flops.

Run 7 (``runs/full``) then failed ``clk_core`` on seed 3 by 0.82 ns on the
path from the scheduler's channel state through ``channel_active``, the
judged channel's select and ``ignored`` into ``commit_select`` and
``keep_refused`` (11.93 ns, 8 LUT levels, 10.10 ns of routing). A stop or a
new tuning of the judged channel is now noted in a register each cycle, as a
retune already was (``judge_inactive``, ``judge_retuned``), and the release
is cancelled when any of the three is set. The resolution therefore reads no
register of the scheduler. A simulation assertion compares every release
with the decision the previous logic took at the resolution, and it fired on
a planted copy that marked channel 7 as stopped. The unit testbench gave
the same 28 checks, the scheduler testbench its 21, and the top-level short
run 107 of 107. The unit testbench never retunes a channel in the exact
cycle of a resolution, so that case is checked by the assertion only in the
runs where it happens.

Not checked
-----------

* Hold timing. The out-of-context logs give no hold figure.
* Seeds 3 and 4 on the final netlists.
* Timing in the full chip, next to the averaging unit and the FFT.
* Why the static placer stalled on the intermediate netlists. It converged
  on the final ones, but it may stall again after a change.

Window multiplier registers and the take
----------------------------------------

In the fifth release's full run, seed 2 of ``clk_core`` had its worst
endpoint at ``window_sums.product`` (0.39 ns of slack, 7.26 ns of routing),
because the window multiplier had no register beside it and was placed 54
columns from its factor register. Two endpoints of the per-slot record
counts (``slot_pending``, named after ``take`` by synthesis) followed at 0.95
and 0.98 ns, seven levels from the spur list's count through
``record_ready`` and two carry chains.

Every window multiplier now has an input and an output register in the
fabric, two more pipeline stages, and the MULT18X18D keeps none of its own.
The ``m x n`` product is split into two multipliers so that no adder sits
between a multiplier and its output register. The take reads its record slot
test from a register a cycle old, and the record counts form every result
from registers, so ``commit`` and ``record_ready`` only select among them.
From ``record_ready`` the deepest path into those counts went from 8 to 4
cells (LUT4 and CCU2C) in the synthesized unit. A one-off script on the
synthesized netlist, which is not kept in the repository, found all 8 MULT18X18D without a register parameter, each fed by
``factor_in``, ``chunk_in``, ``mantissa_low_in``, ``mantissa_high_in`` or
``multiple_in`` and feeding only ``product_out``, ``scaled_low_out`` or
``scaled_high_out``, all TRELLIS_FF. It reports faults on the fifth
release's netlist and on a copy with ``REG_OUTPUT_CLK`` set.

Out of context with the command lines of ``flow/ooc.sh`` (static placer,
120 MHz, one thread, 30-minute limit):

.. list-table::
   :header-rows: 1

   * - Static seed
     - Before
     - After
   * - 1
     - did not converge (block RAM overlap at 28.6% at the limit)
     - 144.74 MHz
   * - 2
     - 139.16 MHz
     - 142.76 MHz
   * - 4
     - 131.51 MHz
     - 137.40 MHz

Before the change the worst path of seed 2 ran through a window multiplier::

   clk-to-q  0.40  0.40 Source window_sums.total[8]_TRELLIS_FF_Q_47.Q
   routing   1.71  2.11 Net window_sums.chunk[5][11] (73,75) -> (73,58)
   logic     3.07  5.17 Source window_sums.chunk[5]_MULT18X18D_A13.P15
   routing   2.02  7.19 Net ..._MULT18X18D_A13_P9[15] (73,58) -> (73,77)

After it, seeds 2 and 4 end in the tracker (``track.near`` through the queue
pops into ``track.fetched``, 7.28 ns on seed 4), and seed 1 still ends at a
multiplier, because one ``factor_in`` register drives all six ``T x S``
multipliers::

   clk-to-q  0.40  0.40 Source window_sums.factor_in_TRELLIS_FF_Q_14.Q
   routing   2.53  2.92 Net window_sums.factor_in[14] (75,59) -> (114,58)
   logic     3.07  5.99 Source window_sums.product_out_..._MULT18X18D_P9.P17
   routing   0.92  6.91 Net window_sums.product_out_..._DI[17] (114,58) -> (114,60)

The unit went from 5,480 to 5,529 LUT4 and from 6,140 to 6,846 flip-flops
(nextpnr after packing). The record counts and the take cannot be timed out
of context, because their late inputs come from the scheduler's ports, so
their gain shows only in the full chip. Not checked: hold, seed 3, and the
full chip.
