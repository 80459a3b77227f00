Hold check of nextpnr-ecp5
==========================

nextpnr-ecp5 0.11.1 does analyse hold on every routed design, but it prints
nothing about hold when there is no violation. The full runs recorded in this
folder were read as "hold not reported" for that reason. To see the check fire, a small design
with a delayed clock was placed and routed with the flow's own device and
options, and without ``--timing-allow-fail``.

Design and commands
-------------------

``tests/cases/hold/hold_pair.sv`` has two registers with no logic between
them. The launch register takes the pin ``d`` on ``clk`` (ball N21, 100 MHz
``FREQUENCY``), and the capture register takes the launch register on ``clk``
delayed through ``STAGES`` LUT4 buffers. ``LAUNCH_DELAYED`` puts the delay on
the launch register instead. You run all four variants with::

    flow/hold_demo.sh

For each variant the script runs, here for the failing one::

    yosys -p "read_slang --blackboxed-module LUT4 tests/cases/hold/LUT4.sv \
        -G STAGES=8 -G LAUNCH_DELAYED=0 tests/cases/hold/hold_pair.sv; \
        synth_ecp5 -top hold_pair -json build/flowchecks/hold/far.json"
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json build/flowchecks/hold/far.json \
        --lpf tests/cases/hold/hold.lpf --seed 1 -l build/flowchecks/hold/far.log -q \
        --pre-place tests/cases/hold/far_delay.py

``far_delay.py`` keeps the eight LUTs in columns 2 to 6, while the registers
sit beside their pins at column 123, so the delayed clock crosses the die on
fabric routing. The script fails when a variant ends differently from the
table below, and it also fails when ``--timing-allow-fail`` is added through
``HOLD_DEMO_OPTIONS``, because a hold violation then leaves status 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Clock delay
     - nextpnr
     - Hold slack reported
     - In the hardware
   * - ``far``
     - capture clock, 8 LUTs at the far left
     - status 1, one hold violation
     - -3.64 ns
     - violates hold
   * - ``none``
     - none
     - status 0, no hold line, ``clk`` 1406 MHz (PASS at 100)
     - none
     - meets hold
   * - ``near``
     - capture clock, 8 LUTs beside the registers
     - status 0, no hold line
     - none
     - violates hold
   * - ``launch``
     - launch clock, 8 LUTs beside the registers
     - status 1, one hold violation
     - -1.01 ns
     - meets hold

The failing run of ``far`` ends with::

   Info: 1 Hold/min time violations (showing 10 worst paths):

   ERROR: Hold/min time violation for path 'posedge clk$TRELLIS_IO_IN' -> 'posedge clk_capture':
   Info:       type curr  total name
   Info: clk-to-clk  1.44  1.44 Net  (123,40) -> (123,41)
   Info:   clk-skew -5.69 -4.25 Net  (123,40) -> (123,41)
   Info:   clk-to-q  0.33 -3.92 Source launch_TRELLIS_FF_Q.Q
   Info:    routing  0.51 -3.41 Net launch (123,40) -> (123,41)
   Info:       hold -0.23 -3.64 Source capture_TRELLIS_FF_Q.M
   Info: No Fmax available; no interior timing paths found in design.
   0 warnings, 1 error

   Info: Program finished normally.

The ``none`` run prints its critical path, ``Info: Max frequency for clock
'clk$TRELLIS_IO_IN': 1406.47 MHz (PASS at 100.00 MHz)`` and the slack
histogram, and no line about hold. That final timing section, after ``Info:
Routing complete.``, comes from the same analysis pass that collects the hold
violations, so its presence is what shows that hold was analysed.

How nextpnr times a clock through fabric
----------------------------------------

The logs and the nextpnr timing source agree on three points:

* The LUT delays on a derived clock become one ``clk-to-clk`` term, the sum of
  the cell delays (0.18 ns per LUT4 here) back to the common source. The
  routing between those LUTs is not counted.
* The route from the last LUT into each register's clock pin is counted as
  ``clk-skew`` (launch route less capture route), with the sign of the
  hardware. In ``far`` that route is 5.69 ns longer than the global route to
  the launch register, which is what makes the violation.
* The ``clk-to-clk`` term is added with the sign of a launch delay. A later
  capture clock therefore raises hold slack and lowers setup slack in the
  report, the reverse of the hardware. This is why ``near`` passes although
  1.44 ns of LUT delay on its capture clock is more than the 0.84 ns of
  clock-to-output and route after the launch, and why ``launch`` fails
  although a late launch only adds hold margin.

Hold is analysed within one clock and between clocks that nextpnr relates
through combinational cells to one source. Other crossings are left to the
crossing check.

What this shows and what it does not
------------------------------------

It shows that nextpnr-ecp5 0.11.1 checks hold without any option, that a
violation prints ``N Hold/min time violations`` with one ``ERROR`` line per
path and ends the run with status 1, and that a clean run prints no hold line
at all. ``flow/summarize_full.py`` counts the violations of each seed from
that final section and takes zero only when the section is present.

It does not make nextpnr a complete hold check. A clock delayed by fabric
logic near its registers is not caught, and a delayed launch clock is flagged
wrongly. In the packed netlist of ``ssa_top`` (``flow/ci_build.sh``) every
register, block RAM and I/O logic clock pin is driven by a DCCA global buffer
or the bank 6 edge clock buffer, and no LUT drives a clock net, so neither
case arises there. The analysis uses one delay model (the Trellis speed
grade 8 figures) with no fast corner, and it does not cover paths through
the pins, whose hold margins are in the I/O timing document.

The latest full run (``flow/full.sh``, seeds 1 to 4) was summarized with the
new script::

   seed  status  finished  clk_sample      clk_core        clk_eth_tx       clk_eth_rx       eclk          hold  result
   1     1       yes       92.20/100 FAIL  86.91/90 FAIL   193.84/125 PASS  151.91/125 PASS  not reported  0     FAIL
   2     1       yes       89.55/100 FAIL  97.71/90 PASS   194.48/125 PASS  149.88/125 PASS  not reported  0     FAIL
   3     143     no        -               -               -                -                -             -     FAIL
   4     1       yes       88.21/100 FAIL  100.81/90 PASS  163.37/125 PASS  149.23/125 PASS  not reported  0     FAIL

Seeds 1, 2 and 4 reached the final timing section with no hold violation,
and all three failed ``clk_sample``. Seed 3 was stopped by signal 15 during
placement, so the summary exits with status 2. nextpnr reports no path on the
200 MHz edge clock in any seed.
