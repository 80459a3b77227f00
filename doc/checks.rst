Project checks
==============

``make test`` runs the checks below, several at a time, and writes each
one's log to ``build/checks/``. A check passes only on exit status zero, so a
missing tool, file or report section fails it. A check named in
``tests/known_misses.txt`` with its reason is still counted as failed, but it
does not fail the run.

Each check was seen to fail once on a bad input, as the last column says.

.. list-table::
   :header-rows: 1

   * - Check
     - What it runs
     - Bad input it rejected
   * - ``tools``
     - looks for every tool and NumPy
     - a ``PATH`` without ``/usr/local/bin``
   * - ``tables``
     - regenerates the coefficient tables in a scratch folder and compares
       them with the committed ones
     - one half-band tap changed by hand
   * - ``lint``
     - Verilator ``--lint-only -Wall`` over the whole design, counting
       warnings in ``rtl/`` only. It fails when Verilator ends with a
       nonzero status or without its closing report.
     - a copy of the design with one signal declared and never used
   * - ``regions-check``
     - the floorplan script outside nextpnr on the cell lists in
       ``tests/cases/regions`` (``scripts/test_regions.py``)
     - the previous floorplan script, which left ``u_sram_test`` and 4,765
       other cells free of both regions
   * - ``lint-check``
     - the lint check with a missing Verilator, one that aborts and one
       that stops without its report (``scripts/test_lint.sh``)
     - the lint script that ignored Verilator's status, which passed all
       three
   * - ``model``
     - the model's unit tests
     - broken copies of the model's source (see the model document)
   * - ``pins``
     - the pin check on the frozen LPF and on fifteen bad LPFs in
       ``tests/cases``
     - each bad LPF, by design of the check's own test
   * - ``crossing-check``
     - the crossing check on a good and four bad routed reports in
       ``tests/cases/crossings``
     - an unlisted crossing, an over-long one, a skewed gray bus, a
       report without net timings, a crossing through logic whose launching
       register is not listed, and a held crossing beyond two periods
   * - ``sram-turnaround-check``
     - the check of the route from the SRAM data output enable register to
       the 36 data pads on a good and seventeen bad routed reports and
       netlists in ``tests/cases/sram_turnaround``
     - a report without net timings, with empty ones or without the net, a
       truncated report, 35 and 37 sinks, a sink on another port, a route
       over 7.8 ns, no or a slow flip-flop clock to output, a split or
       renamed enable net, a LUT driver, a data pin moved from its
       constrained site and constraints with 35 data pins
   * - ``units``
     - every ``tb/unit/*/run.sh``
     - faults planted in copies of each unit (see the unit pages)
   * - ``top``
     - the short run of the top-level testbench
     - faults planted by ``tb/top/plants.sh`` (see the verification
       document)
   * - ``top-resets``
     - the reset cases of the top-level testbench (``tb/top/run.sh resets``)
     - the first-cycle access placed a cycle late, and the host's first frame
       started a receive cycle late (``TOP_PLANT``, see the verification
       document)
   * - ``top-stops``
     - the clock-stop cases of the top-level testbench and a search stop on
       channel 7 with a retune waiting in its mailbox (``tb/top/run.sh
       stops``)
     - the planted faults of the verification document, among them the stop
       placed after the retune's acknowledge and the search stop aimed six
       edges late (``TOP_PLANT``)
   * - ``top-traces``, ``top-bus``, ``top-search``
     - the max-hold, register bus and search groups of the top-level
       testbench (``tb/top/run.sh traces``, ``bus`` and ``search``)
     - faults planted by ``tb/top/plants.sh`` and ``TOP_PLANT`` (see the
       verification document)
   * - ``top-burst``
     - the burst group: a search at D = 64, a lost front-end clock and the
       eight tapped passes after it, with ABANDONED read over the host
       (``tb/top/run.sh burst``)
     - planted judgement, abandonment and back-to-back faults
       (``TOP_PLANT``, see the verification document)
   * - ``top-sram``
     - the SRAM test group in quick mode: a clean memory, 124 board faults,
       refusals, a start that ends a hold, resets, an Ethernet receive reset
       and no front-end clock during a test (``tb/top/run.sh sram``)
     - DISCARDED never counting, a start that voids nothing, frames summed
       during a test, averaging-unit registers answered during a test, and
       planted-bug rows 14, 16 and 17 through the ``sram-faults`` subset
   * - ``top-loss``
     - the lost-clock group: seven losses aimed at the first frames of four
       channels at N = 1 and N = 16, each judged by the drop rule of the
       specification (``tb/top/run.sh loss``)
     - planted-bug row 23 (a pass that ends an edge late), no average kept
       by a loss (``TOP_PLANT=loss_keep_none``), and the fifth release's
       time excuse (``TOP_PLANT=time_excuse``), which passes row 23
   * - ``top-cancel``
     - a loss, a retune and a stop aimed at single edges around the FFT
       reader's start and the discrimination unit's take and release, each
       offset in a forked copy of the simulation (``tb/top/run.sh cancel``)
     - the fifth release's reader, planted-bug rows 21 and 22, and a copy of
       the discrimination unit with the first OR of its release cancel
       turned into an AND
   * - ``client-bringup``
     - the bring-up client against the top-level testbench through its UDP
       bridge: identity and version, status, PHY discovery, MDIO, the quick
       SRAM test, a register write and read, a dropped and a repeated
       datagram (``tests/client/bringup.sh``)
     - a wrong expected ID, a stuck data line moved to another line, a
       request executed twice, and no average ever completing
   * - ``build``
     - synthesis of the whole design, ``nextpnr-ecp5 --pack-only`` with the
       frozen LPF, and the I/O register check with the device table of the
       pack log (``flow/ci_build.sh``)
     - a top level that used a signal before its declaration failed
       elaboration, and packing stopped (status 125) on an LPF without the
       ``LOCATE`` of ``phy_int_n`` and on one with a ball that does not exist
   * - ``io-register-check``
     - the I/O register check on a reduced packed netlist of ``ssa_top`` and
       its bad copies in ``tests/cases/io_registers``
     - one SIOLOGIC removed, I/O logic on the wrong site, a fabric register
       beside an input register, I/O logic on the wrong clock, a ``DELAYF``
       tied to constants, an ``ODDRX1F`` with one data input, a bus one bit
       short, a truncated JSON, an output enable that the table expects in
       the I/O logic, a cell type the device lacks and a log with more block
       RAMs used than the device has
   * - ``summary-check``
     - the run summary on four good seed logs and eleven bad sets in
       ``tests/cases/summary``. A seed that the time limit stopped before
       routing ended is judged a failing seed. A log cut off for any other
       reason cannot be judged and fails the summary. Two more sets,
       ``headroom_met`` and ``headroom_missed``, pass the summary and must
       print the headroom goal as met and as missed.
     - a seed stopped at the time limit, a log cut off without a time-out,
       a failing clock on the committed seed,
       hold violations, a missing status file, a missing log, a line the
       summary does not know, ``clk_core`` constrained to 80 MHz and a clock
       failure printed as a warning (``--timing-allow-fail``)
   * - ``hold-check``
     - ``flow/hold_demo.sh``: four placed and routed variants of a
       two-register design, each compared with its expected outcome
     - a capture clock delayed through eight LUTs at the far left of the die
       (nextpnr reports the hold violation and exits with status 1), and the
       script fails when ``HOLD_DEMO_OPTIONS=--timing-allow-fail`` is set
   * - ``ring-paths-check``
     - ``flow/ring_paths.py --self-test tests/cases/ring_paths``
     - a report without the detailed section, a truncated report, and a
       routed netlist without the ring or without its decision registers
   * - ``constants-check``
     - ``flow/constants.py --self-test tests/cases/constants``: fifteen
       small netlists, each with the multiplier pins that the constants pass
       must open, the distributed RAM address bits that it must move onto
       drivers of their own (with the drivers, each checked for its value,
       its tied inputs and at most eight cells), none, or a refusal
     - an unknown multiplier setting, an ALU54B and a bypassed multiplier
       must be refused, a pin in use must be kept, and a memory of nine
       cells must get two drivers
   * - ``planted``
     - the planted-bug table in ``tests/cases/planted_bugs.tsv``: each row's
       check must pass on the design as it is and fail with the row's fault
     - every row, by design
   * - ``bus-planted``
     - ``tb/unit/bus/planted.sh``: the register bus testbench on the
       unchanged RTL, then 37 faults, each of which must fail the case that
       the script names for it. They are 35 copies of the bus RTL with one
       fault each (one copy is judged on two cases) and a master that breaks
       the handshake. Six of the copies plant faults in the control block's
       registered read mux and its channel decode.
     - every fault, by design. A pattern that no longer matches the RTL or
       a copy that does not build counts as a miss. On commit 9165ac8 it
       caught the 31 faults of that time in 216 s, and on commit c0d6e42
       all 37 in 412 s and 460 s (two runs).
   * - ``campaign``
     - the quick detection campaign
     - thresholds of 400 and 800, and a broken confidence bound (see the
       model document)

The planted-bug table has twenty-five rows. Rows 1 to 4 were drawn with seed
20261221 before the first run: a case label of the CIC output field, the
float saturation exponent, an SRAM data ball of the pin plan and a digit of
the receiver's slip search. Rows 5 to 7 were drawn with seed 20261222 among
the max-hold lines of the averaging unit (``--lines-with``), on the write
delay line, the host read slot and the compare pipeline. Row 8 was drawn on
the same lines with seed 20261223 to replace row 5, and it picks the
max-hold result with a trace bit six cycles early. A row leaves the table
only if its line no longer builds or its logic is deleted, and a renamed or
moved line keeps its fault.

Row 5 widens a slice of ``line_valid`` past its top bit inside a
concatenation that is assigned to a register of the original width, so the
extra bits are cut off and the logic does not change. Yosys proved the
averaging unit equal to its copy with the fault (``equiv_make``,
``equiv_simple -seq 5``, ``equiv_induct -seq 5`` and
``equiv_status -assert`` with ``IO_REGISTERS`` = 0, 15,475 of 15,475 cells
proven), and the same script fails on the copy with row 6. ``read_slang`` rejects the
out-of-range slice by default, so the proof read that copy with
``-Wno-error=range-oob``. Note that the pad had a small model in the proof
instead of a black box, because ``equiv_induct`` needs a model of every
cell. The row stays in the table with ``equivalent (how it was shown)`` in
its ``note`` column, and ``check`` lists it without planting or counting it.
Any other note stops the script.

Row 6 grants a host read outside the read phase, and the unit testbench
passed with it at first. The testbench then gained a case that places host
reads at every phase of the 67-cycle period while accumulating passes take
every pair of slots. With the fault, a read is granted in the read-to-write
turnaround and the SRAM model reports both sides driving ``sram_dq``.

Row 7 writes ``larger[3]``, an element that the array does not have.
``read_slang`` rejects it, but the Verilator build of the unit testbench
accepts it with a warning and leaves ``larger[2]`` at zero, so every
max-hold write is zero and most cases of the testbench fail. The row stays,
because the copy builds for its check and the testbench catches it.

Rows 9 to 13 are on the logic of the third release: the bus stage, the
decoder's remembered slaves, the MDIO scan, candidate word 2 and the stop.
The script names a check for each of these files. A scheduler row runs only
the word 2 and stop cases of the scheduler testbench (``--only
word2,stop,stop-sweep,stop-then-run,stop-retune-waiting``). ``planted_bugs.py
check --only 9 10 11 12 13`` on commit 9165ac8 passed each check on the
unchanged design, caught all five rows and ended with ``5 passed, 0 failed``
in 122 s.

Rows 14 to 17 are on the SRAM test's compare and address logic, their
anchors chosen by reading the SRAM test's RTL and their faults drawn with
``--lines-with``. Row 15 lengthens the address step's shift by one bit in a
concatenation that is cut back to 20 bits on assignment, which yosys proved
equal to the design, and row 17 was drawn in its place. Row 18 makes the
averaging unit keep late frames of an old tuning that a retune should drop.
The search group passed with it under the old scoreboard's 1.5 ms retune
excuse (304 of 304) and fails under the frame-following scoreboard (8
failures). A fault that only drops a frame right after a retune was sought
among the single-operator lines of the averaging unit, the FFT reader, the
ring, the control block, the channel and the ring port, and none was found.
Removing the first ``!`` of the averaging unit's discard decision drops the
late frames that should join an average, but also keeps those that should
be dropped; the old testbench failed it through the STOP then RUN case (296
passed, 1 failed) although its excuse covered the four averages that lost a
frame, and the new scoreboard reports those four as never completed (295
passed, 14 failed). It is not in the table.

The check runs the baselines and the planted copies six at a time
(``--jobs``), each within 2,400 s (``--timeout``); a run that is still going
then is undecided and fails the check. The limit was 1,200 s until the
search group's baseline passed it in CI on a clean clone of 9456cac. On a
clean clone of 27914d5, in CI, the check took 1,634 s, caught every
planted row (row 18's search run took 1,066 s) and listed rows 5, 15 and
20 as equivalent.

Rows 19 to 25 are on the rules of the sixth release. Rows 19 to 22 act on
the FFT reader's cancel of a start decided ahead, row 23 on the averaging
unit's pass end, which the lost-clock rule reads, and rows 24 and 25 on the
discrimination unit's release cancel. Their checks are the ``cancel`` and
``loss`` groups of the top-level testbench, each in its own build folder,
except row 19, whose check is the FFT unit testbench.
What is known of them comes from single runs of those groups, described in
the verification document (sections Cancel cases and Planted faults):

* Row 21 (every start cancelled) and row 22 (a retune seen before the cycle
  of use no longer held) fail the cancel group, row 22 at the retune at -3.
* Row 20 changes only the width of a reset value, which is cut back to one
  bit, and yosys proved it equal to the design.
* Row 19 joins the abort and crossing-disable terms of the cancel with an
  AND. The top level cannot catch it, because the arbiter's own abort
  branch and the abort of the ring ports already stop a start in an abort
  cycle, and the top level disables a crossing only together with a loss.
  Its check is therefore the FFT unit testbench, whose cancel sweep drops
  ``ring_ready`` without an abort, and ``planted_bugs.py check --only 19``
  caught it in 31 s.
* Row 23 lengthens the drain by one edge and fails the loss group (62
  passed, 4 failed).
* Row 24 turns the first OR of the release cancel into an AND. A copy of
  the discrimination unit with that fault failed the cancel group on the
  unit's own assertion at the stop at -1. Row 25 joins the release cancel
  and the epoch term of the commit by an OR. ``planted_bugs.py check
  --only 24 25`` caught both with the cancel group.

In CI on a clean clone of e1bab26, beside a release run, the whole check
caught all 22 planted rows and listed rows 5, 15 and 20 as equivalent, in
890 s.

.. list-table::
   :header-rows: 1

   * - Row
     - File
     - Fault
     - Check and its result with the fault
   * - 9
     - ``rtl/top/ssa_bus_stage.sv``
     - the response register resets to all ones (``'1``)
     - register bus testbench, 26 passed, 4 failed
   * - 10
     - ``rtl/top/ssa_control.sv``
     - the decoder refuses every access whose slave is not remembered, its
       own registers included, and selects the remembered slaves
     - register bus testbench, 1 passed, 29 failed
   * - 11
     - ``rtl/eth/ssa_eth_mdio.sv``
     - the PHY scan steps its address down instead of up
     - MDIO testbench, 1 passed, 8 failed
   * - 12
     - ``rtl/sched/ssa_sched.sv``
     - the held flag of candidate word 2 inverted
     - scheduler testbench, word 2 and stop cases, 3 passed, 11 failed
   * - 13
     - ``rtl/sched/ssa_sched.sv``
     - the stop pulse taken from bit 1 of the written value, so a RUN
       written while the search runs stops it
     - scheduler testbench, word 2 and stop cases, 12 passed, 2 failed
       (the two checks of RUN written while the search runs)

The CI build does not place or route. Packing catches a port without a
``LOCATE`` and a ball that the package lacks, but it accepts a ball used
twice, an LVDS input on a complement pad and a wrong ``IO_TYPE``, which the
``pins`` check rejects. nextpnr also packs a cell for which the device has no
site, and reports more block RAMs than the device has without an error, so
the I/O register check compares every cell type and count of the packed
netlist with the device table of the pack log.

Full-size runs
--------------

``make full`` places and routes four seeds in ``build/full``. Summarize them
with::

    python3 flow/summarize_full.py --committed 1

It prints one row per seed with the nextpnr status, whether the run finished,
each clock's achieved and target frequency from the last timing section after
routing, the 200 MHz edge clock when nextpnr reports it, the hold violation
count, the routing time (nextpnr's Router1 time) and the result, then the
cause of every early end and the utilisation. A seed passes when nextpnr
finished with status 0, every clock of the table below passes at exactly its
target, no related-clock path fails, there is no hold violation and routing
took at most 3,600 s. The summary exits with 0 when every seed passes, 1 when
one does not, and 2 when a log, a status file, a final timing section or its
Router1 time is missing or a line in that section is not understood. The
cases other_seed_fails and slow_route show a failing seed beside a passing
committed seed, and a seed routed in 3,712 s, each failing the summary.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
   * - ``clk_sample``
     - 100 MHz
   * - ``clk_core``
     - 90 MHz
   * - ``clk_eth_tx``
     - 125 MHz
   * - ``clk_eth_rx``
     - 125 MHz

nextpnr-ecp5 0.11.1 runs its hold analysis in the same timing pass that
prints the critical paths and the ``Max frequency for clock`` lines after
``Info: Routing complete.``. It prints ``N Hold/min time violations`` and an
``ERROR: Hold/min time violation`` line per path only when there is at least
one, and without ``--timing-allow-fail`` it then exits with status 1. A clean
run prints nothing about hold, so the summary counts zero only when that
final timing section is present. The hold analysis covers paths within one
clock and between clocks that nextpnr relates through combinational cells. The
hold record in ``runs/full`` shows what it misses.
