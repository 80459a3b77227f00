Release runs
============

Each release run is ``make release`` from a clean clone of one commit with
an empty build folder. It runs every full-size result side by side and ends
with a line ``N passed, N failed``.

Release of commit 1c4080b (second release)
------------------------------------------

Started at 04:10 with the four place-and-route seeds on two threads each,
beside a CI run of the same commit at the lowest priority for its first 35
minutes. It ended at 05:29 with ``7 passed, 0 failed`` after 4,705 s.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Wall time
     - Result
   * - Place and route, four seeds
     - ``make full``
     - 4,705 s
     - passed; seeds 1, 3 and 4 met every clock with hold, seed 2 missed
       ``clk_sample`` at 95.79 MHz; crossings bounded on every seed; 81
       pins in their I/O logic; bitstream of seed 3 packed (1,751,201
       bytes)
   * - Sustained-rate run
     - ``tb/top/sustained.sh``
     - 2,966 s
     - 155 passed, 0 failed
   * - Netlist smoke test
     - ``tb/netlist/smoke.sh``
     - 2,109 s
     - 6 passed, 0 failed
   * - Four-state run
     - ``tb/netlist/four_state.sh``
     - 857 s
     - 42 passed, 0 failed
   * - Detection campaign
     - ``make campaign``
     - 822 s
     - every bar met
   * - Murphi models
     - ``make model``
     - 441 s
     - both models pass with every cover reached, the seven bad models fail
   * - Coverage
     - ``tb/top/coverage.sh``
     - 1,938 s
     - 94.4% of 3,766 lines

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
     - Result
   * - 1
     - 105.94 MHz
     - 101.30 MHz
     - 174.28 MHz
     - 175.53 MHz
     - every clock met, no hold violation
   * - 2
     - 95.79 MHz (FAIL)
     - 104.32 MHz
     - 168.32 MHz
     - 169.29 MHz
     - ``clk_sample`` missed
   * - 3 (committed)
     - 106.62 MHz
     - 101.01 MHz
     - 181.92 MHz
     - 193.65 MHz
     - every clock met, no hold violation
   * - 4
     - 104.83 MHz
     - 97.71 MHz
     - 186.08 MHz
     - 197.08 MHz
     - every clock met, no hold violation

The place and route is described with its paths in the full-run record, the
sustained-rate run in its own record. The campaign repeated the first
release's figures exactly (the model did not change in its detection path):
0.9987 at 6 dB, 1.000 beside a spur 30 dB stronger, no false alarm in 4,000
candidates. The Murphi averaging pipeline, now with both traces, took 237 s
(2,893,872 states). The smoke test compared 1,843 receiver, 194 CIC, 96 FIR
and 3,409 half-band records of channel 0 with the RTL, all equal.

Release of commit 72d4a8d
-------------------------

Started at 21:33 with the four place-and-route seeds on two threads each,
beside the end of full run 7 for its first five minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Wall time
     - Result
   * - Place and route, four seeds
     - ``make full``
     - 3,879 s
     - failed on the crossing check alone (see below); seeds 1, 3 and 4
       met every clock with hold, seed 2 missed ``clk_sample`` by 0.17 ns;
       bitstream of seed 1 packed (1,730,878 bytes)
   * - Sustained-rate run
     - ``tb/top/sustained.sh``
     - 2,612 s
     - 94 passed, 0 failed
   * - Netlist smoke test
     - ``tb/netlist/smoke.sh``
     - 1,882 s
     - 6 passed, 0 failed
   * - Four-state run
     - ``tb/netlist/four_state.sh``
     - 747 s
     - 42 passed, 0 failed
   * - Detection campaign
     - ``make campaign``
     - 656 s
     - every bar met
   * - Murphi models
     - ``make model``
     - 383 s
     - both models pass with every cover reached, the six bad models fail
   * - Coverage
     - ``tb/top/coverage.sh``
     - 1,592 s
     - 94.4% of 3,745 lines

The run ended with ``6 passed, 1 failed`` after 3,879 s.

.. list-table::
   :header-rows: 1

   * - Seed
     - ``clk_sample``
     - ``clk_core``
     - ``clk_eth_tx``
     - ``clk_eth_rx``
   * - 1 (committed)
     - 114.19 MHz
     - 102.24 MHz
     - 171.32 MHz
     - 175.75 MHz
   * - 2
     - 98.37 MHz (FAIL)
     - 103.02 MHz
     - 188.57 MHz
     - 182.05 MHz
   * - 3
     - 101.60 MHz
     - 97.59 MHz
     - 160.67 MHz
     - 168.35 MHz
   * - 4
     - 114.55 MHz
     - 101.73 MHz
     - 187.86 MHz
     - 179.40 MHz

No hold violation was reported on any seed, and the I/O register check
found all 81 pins in place on seed 1. The run summary judged the bar met
(committed seed 1 and seeds 3 and 4). Seed 2 missed on four clock enables
of ring 5's ``new_sequence``, whose logic the placer spread between
columns 29 and 61 (10.17 ns, 8.87 ns of it routing).

The crossing check reported one fault on every seed, ``listed crossing
src:rtl/rx/ssa_sample_bridge\.sv:176\. not found``. The crossings were
there: synthesis had named the core-side capture registers of the
receiver bridge's answer after the averaging header memory, so the check
counted them only under the ``u_avg\.header_memory`` pattern, with the
same held bound (worst 8.8 ns against 19 ns). The check now counts a
crossing under its launching registers' pattern as well (commit 23f8ca6),
and on the routed outputs of this run it passes on all four seeds.
Full run 8 repeats the place and route with the corrected check.

The sustained-rate run, the smoke test and the four-state run gave the same
figures as the release of 758fadd below: 13 spur records and 56 averages
equal to the model, 3,036.9 frames/s after the restart, a worst frame wait
of 689.1 us (538 of 2,047 spare samples) and a max-hold margin of 2.03;
channel 0's receiver, CIC, FIR and half-band records of the netlist equal to
the RTL (1,843, 194, 96 and 3,409 records), now through the channel
multipliers' registered DSP blocks; 42 of 42 four-state checks. Coverage per
unit is in the verification document. The receiver (88.8%) and the
scheduler (88.3%) stay below 90% on their own.

Release of commit 758fadd
-------------------------

``make release`` from a clean clone of commit 758fadd, started at 17:54
with an empty build folder. It runs every full-size result side by side and
ends with a line ``N passed, N failed``. The four place-and-route seeds ran
with two threads each, and the machine was shared with a CI run of the same
commit for its first 16 minutes.

.. list-table::
   :header-rows: 1

   * - Part
     - Command
     - Wall time
     - Result
   * - Place and route, four seeds
     - ``make full``
     - 4,434 s
     - failed: no seed met every clock (see ``runs/full``, release run);
       crossings passed on every seed, bitstream of seed 1 packed
   * - Sustained-rate run
     - ``tb/top/sustained.sh``
     - 2,787 s
     - 94 passed, 0 failed
   * - Netlist smoke test
     - ``tb/netlist/smoke.sh``
     - 2,137 s
     - 6 passed, 0 failed
   * - Four-state run
     - ``tb/netlist/four_state.sh``
     - 876 s
     - 42 passed, 0 failed
   * - Detection campaign
     - ``make campaign``
     - 923 s
     - every bar met
   * - Murphi models
     - ``make model``
     - 548 s
     - both models pass with every cover reached, the six bad models fail
   * - Coverage
     - ``tb/top/coverage.sh``
     - 1,042 s
     - 94.4% of 3,714 lines

The run ended with ``6 passed, 1 failed`` after 4,435 s.

Sustained rate
~~~~~~~~~~~~~~

The sustained-rate run gave the same figures as the run recorded under
``runs/sustained``: 16 candidates finished, two per channel, 13 spur records
and 56 averages equal to the model's, 915 frames completed by the rings and
912 read, 3 lost at the clock stop and none released unread, 3,036.9
frames/s after the restart and 3,020.6 frames/s on the second candidates
against 3,051.8 from the input, and a worst frame wait of 689.1 us (538
samples against 2,047 spare)::

   result: worst frame wait 689.1 us (channel 7, frame ready at 131.312 ms, read from 589.3 us after), 538 samples arriving meanwhile against 2047 spare in the ring of 6144
   result: max-hold wait at most 1287.6 us, 1006 samples, margin 2.03 against 2047 spare samples

Netlist checks
~~~~~~~~~~~~~~

The smoke test compared channel 0's records of the netlist with the RTL
simulation, all equal::

   streams: rx         1843 RTL,   1843 netlist, 15.523 to 52.363 us, equal
   streams: band       3409 RTL,   3409 netlist, 18.293 to 52.373 us, equal, 472 RTL records partly unknown

The four-state run started a search and saw no unknown value on any
control output, after the scheduler's candidate list was made to clear
itself at reset.

Campaign and coverage
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Experiment
     - Trials
     - Detected
     - Rate
     - 95% bound
   * - no spur
     - 4,000
     - 0 false alarms
     - 0.0000
     - 0.00075 upper
   * - single 3 dB
     - 1,000
     - 83
     - 0.0830
     - 0.0691 lower
   * - single 6 dB
     - 3,000
     - 2,996
     - 0.9987
     - 0.9970 lower
   * - single 10 dB
     - 1,000
     - 1,000
     - 1.0000
     - 0.9970 lower
   * - 6 dB beside +30 dB
     - 2,000
     - 2,000
     - 1.0000
     - 0.9985 lower

Coverage of the short run was 94.4% of 3,714 RTL lines. The receiver
(88.8%) and the scheduler (88.3%) are below 90% on their own.

Not run
~~~~~~~

The release run does not run the out-of-context timing (``make ooc``) or the
long planted-fault runs of the top level. CI ran on the same commit beside
it (16 passed, 0 failed, 933 s).
