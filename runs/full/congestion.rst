Seed 1 routing of the max-hold netlist
======================================

Seed 1 was stopped while routing in full runs 9 and 10. The logs show a
router1 tail, not a wall of overuse: the column that the README called
overused nets is the router's count of arcs still to route. Run 9 reached 420
arcs left after 1,977 s of routing and then spent 400 to 915 s per thousand
arc routes, ending at 193 arcs when it was stopped at 3,570 s. Run 10 ended at
387 arcs after 3,062 s.

Reproduction
------------

The placement was made again from the netlists of both runs with the options
of ``flow/full.sh`` and seed 1 (one thread for run 9, two for run 10). Both
match the old logs exactly: HPWL after legalisation 606,949 and 589,722, and
the post-placement checksums 0xf7ef79e1 and 0xe8736540.

.. list-table::
   :header-rows: 1

   * - Seed 1 routing
     - Result
     - ``clk_sample``
     - ``clk_core``
   * - Run 9, original (beside other work)
     - stopped, 193 arcs left after 3,570 s
     -
     -
   * - Run 9 placement reloaded, router1 without clock constraints
     - routed, 471,153 arc routes in 1,814 s
     - 106.22 MHz
     - 98.83 MHz
   * - Run 9 placement reloaded, router1 with the four clocks
     - routed, 475,784 arc routes in 1,836 s
     - 107.22 MHz
     - 97.22 MHz
   * - Run 10, original
     - stopped, 387 arcs left after 3,062 s
     -
     -
   * - Run 10, full place and route again, alone
     - routed after about 3,970 s of routing, 5,471 s in all
     - 99.81 MHz (FAIL)
     - 98.89 MHz

The reloaded runs skip packing, so the derived clock constraints were missing
and were added with ``ctx.addClock`` before routing. Their router sequence is
not that of the original run, since the random state differs. The first
reload routed seed 1 of run 9 to a result that ``flow/summarize_full.py``
judges as passing every clock with no hold violation, and the crossing check
of run 9 passes on it (679 endpoints).

Cause
-----

The placement of seed 1 is routable and meets timing, so the stop was not a
shortage of wires. Router1 spends its last few hundred arcs ripping up a
small set of nets in the overlap of the two regions, columns 56 to 95 and
rows 32 to 72, where the rings, the scheduler, the averaging unit, the
discrimination unit and the through traffic between the halves meet. In the
tail of the repeated run 10 (the last 7,838 arc routes) the sinks were at
columns 72 to 85, rows 44 to 78, and 2,633 of the arcs were the constant-zero
net (fanout 4,695, of which 576 arcs ended on block RAM and multiplier pins in
the EBR and DSP rows 58 and 77). The other nets rerouted most often were the
FFT reader's channel-ready logic (fanout 137), the scheduler's finish entry,
the receiver lock in ``clk_core`` (fanout 119), the tracker bank select of
``u_disc`` (fanout 226) and the read counts of the rings (fanout 102 each).
router2 on the same placement showed the same band: its overuse fell from
83,104 to 5,056 wires by iteration 13 and rose again to 6,847 by iteration 18,
with 95% of it in columns 48 to 95. The nets with most overuse there were
``bus_request[39]`` and ``bus_request[40]``, two address bits of the command
engine's bus, each driving 365 sinks (254 of them read logic of the averaging
unit's headers) across columns 56 to 93.

How long the tail lasts depends on the order in which the router meets these
arcs, so the same placement finished in 30 minutes in one run and did not
finish in 60 in another. Runs 9 and 10 ran beside other work, which stretched
the tail past the limit. Seed 1 of run 10, run alone, needed 66 minutes of
routing and 91 minutes in all, one minute past the limit.

Fix
---

No change of region boundaries or hierarchy is justified by these runs, so
``flow/regions.py`` is left as it is. The tail is reduced by taking load off
the overlap band. The register stage on the command engine's bus, now being
added, removes the two 365-sink address nets from the band if the averaging
unit takes its header read address from its own registered copy of the
address (``host_address`` in ``rtl/avg/ssa_avg.sv``) rather than from
``bus_request``. This has not been in a full run.

Thin paths of the release run
-----------------------------

Every ``clk_sample`` and ``clk_core`` endpoint within 1 ns of failing on seeds
1, 3 and 4 of the release of 1c4080b, traced back to its launch register
through the routed delays (the traced arrival agrees with nextpnr within
0.03 ns on every endpoint). None of them is on the bus from ``u_eth`` to
``u_control``. The closest of that bus are 37 clock enables of
``u_control.mailbox_data`` on seed 3 at 1.21 to 1.45 ns.

.. list-table::
   :header-rows: 1

   * - Cause
     - Endpoints, worst slack
     - Path
     - Fix for one run
   * - ring write decision into the slot registers (``u_ring``)
     - seed 1 ring 7: 8, 0.56 ns. Seed 3 ring 4: 12, 0.62 ns
     - ``pending_valid``, ``pending_new`` or ``full_next`` through four or
       five LUTs into the enables of 38 slot registers, 1.1 to 1.3 ns logic,
       7.9 to 8.3 ns routing between rows 26 and 86
     - registered decision per enable group, already in the ring of the
       current tree and not yet in a full run
   * - channel output limiter (``u_channel``)
     - seed 1 channel 5: 5, 0.61 ns. Seed 4 channel 2: 9, 0.46 ns
     - ``shifted`` through the 48-bit rounding carry and the clip test into
       ``held_i``, 2.7 ns logic in 30 levels, 6.5 to 6.8 ns routing, the last
       hop 6 to 24 columns long
     - register ``limited`` and ``clipped`` in ``ssa_channel.sv`` and delay
       ``shifted_valid`` and ``shifted_q`` by one cycle
   * - half-band read address (``u_channel``)
     - seed 3 channel 7: 1, 0.99 ns
     - ``halfband_tap`` through the address subtraction into the collision
       logic that synthesis added beside the history block RAM, 2.4 ns logic
       in 12 levels, 6.6 ns routing within 25 tiles
     - form the read address in ``ssa_channel_filter.sv`` from a registered
       tap, one cycle earlier
   * - discrimination sweep fetch (``u_disc``)
     - seed 4: 2, 0.88 ns
     - ``slot_id`` through ``written`` and the 13-bit ``step < written``
       compare to ``fetch`` and the enables of ``step``, 2.6 ns logic in 18
       levels, 7.7 ns routing, 2.0 ns of it from column 101 to 122
     - keep the compare in a register in ``ssa_disc_sweep.sv``, cleared when
       a new slot starts, which the unit testbench must cover

What was not done
-----------------

The original run 10 placement, reloaded, stopped with no route for one arc of
``u_disc.result_pass`` after 32,038 arc routes, so run 10 was repeated from
its netlist instead. Every repeated routing ran with the router's debug trace, which slows it. The run 9 placement was not routed again from its netlist in one
process, and no seed was routed with the proposed bus change. Hold and the
crossing check were run only on the first reload of run 9, and the run 10
repeat was not judged by the summary script.
