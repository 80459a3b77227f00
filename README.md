# Spur search engine

This is the FPGA image of the spur search engine in the moulins-ssa signal
source analyzer, for the LFE5U-85F-8BG554C. It takes the 50 MS/s phase stream
of the front-end board over four LVDS lanes, runs it through eight zoom
channels, one shared windowed 4,096-point FFT and power averaging in an
external 1M x 36 SRAM, and finds the spurs that stay clear of the local noise
floor. The host reads spur lists and spectra and writes registers over UDP on
gigabit Ethernet.

The documents are in `doc/`:

| Document | Contents |
|---|---|
| Specification | formats, arithmetic, rates, clocks and resets, lost-clock recovery |
| Interface description | ports, host protocol, register map, readout, colliding requests |
| Pin and bank plan | every port's ball, bank and I/O standard (frozen) |
| Clock and reset plan | every clock and reset, what a reset of one domain does, the crossings with their routed bounds |
| Floorplan | the regions of the device, the units and block RAM in each |
| I/O timing | budgets of the LVDS, SRAM, RGMII and MDIO interfaces |
| Design review | the review findings, their fixes and the tests that cover them |
| Model | the bit-exact C++ model, the phase-stream generator and the campaign |
| Models | the Murphi models of the host protocol and the averaging pipeline |
| Verification | the testbenches, what they cover and the coverage figures |
| Netlist checks | the smoke test on the synthesized netlist and the four-state run |
| Units | one page per unit with its ports, resources and timing (`doc/units/`) |

## Building and testing

The tools are Yosys (with its built-in `read_slang`), nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog, g++ and Python 3 with NumPy. The test command is

    make test

which runs every check that CI runs and ends with a line `N passed, N failed`.
CI calls it through `.ci/run`, which installs what is missing first. The
checks are the tool and table checks, lint of the whole design, the model's
unit tests, the pin, crossing, I/O register and run-summary checks with their
bad inputs, the hold check on a small bad design, every unit testbench, the
top-level testbench (short run and the reset, clock-stop, max-hold, bus and
search groups), the planted-bug table and the register bus testbench's own
planted faults, the self-tests of the ring path and constants scripts, a quick detection campaign, and synthesis of the whole
design packed for the device with the frozen pins (`nextpnr-ecp5
--pack-only`). A check listed in `tests/known_misses.txt` may fail without
failing CI, and it is still counted as failed.

Results that take longer are made outside CI:

| Target | Result |
|---|---|
| `make full` | place and route on four seeds side by side, each judged on its final timing section with hold, endpoint ranking, crossing check on every routed seed, I/O register check, placement picture and bitstream of the committed seed |
| `make sustained` | the full-length sustained-rate run in Verilator |
| `make model` | both Murphi models (needs the `rumur` package) |
| `make campaign` | the detection campaign on generated streams |
| `make ooc` | out-of-context timing of each unit |
| `make release` | every full-size result from a clean checkout: `make full`, the sustained-rate run, the netlist smoke test, the four-state run, the campaign, the Murphi models and coverage |

`make tables` regenerates the coefficient tables in `rtl/tables/` and
`model/tables_gen.h`, which are generated files committed with their
generator.

## Status

This is the fourth release. It decides a stop of the search at one
`clk_core` edge for the scheduler and the discrimination unit, gives the
averaging unit and the control block their own copies of the bus stage's
address bits, opens the multiplier lines that are tied to the constant nets
for nothing, registers the thin paths of the channel limiter, the filter
read address and the discrimination sweep fetch, and adds the checks that
the third release left undone. Its release run is `make release` from a
clean checkout of commit 81f75ad (`runs/full`, section Release of 81f75ad),
and it ended with `8 passed, 0 failed`. Every figure below comes from that
run unless another run is named beside it. Later commits change only
testbenches, run records and documents: the top-level stop cases (commit
1c5f2ff) and the documents. The figures of the first (72d4a8d), second
(1c4080b) and third (be8cc77) releases are kept in the history below and in
the run records.

| Target | Status | Figure and run |
|---|---|---|
| Detection at 6 dB, N = 16, K = 3 | met | 0.9987 over 3,000 candidates, 95% lower bound 0.9970; 1.000 beside a spur 30 dB stronger (`make campaign`) |
| False alarms per candidate | met | none in 4,000 candidates without a spur, 95% upper bound 0.00075 |
| RTL against the model, both traces | met on short runs | merged coverage run of the release: short 146 of 146, reset cases 135 of 135, clock-stop cases 90 of 90, max-hold cases 221 of 221, bus cases 158 of 158, search cases 166 of 166. The search group with the stop cases passes 288 of 288 (CI on 0dc5047) |
| Stop decided at one edge: candidate list, PROGRESS and spur list agree for a stop in every cycle from 8 before to 8 after a last judgement's release, and for STOP then RUN across a pass with K = 1 and K = 3 and a retune waiting in the mailbox | met in simulation | scheduler testbench 35 of 35 (stop-sweep, stop-then-run, stop-retune-waiting); top-level search group 288 of 288 with stops one cycle before, at and after a release and STOP then RUN with K = 3, compared with the model |
| Max-hold trace and second readout window (review item M1) | met in simulation | both traces of every completed average compared word for word in the top-level groups and the sustained-rate run |
| Sustained 50 MS/s, eight channels at D = 64, 50% overlap | met in simulation | `make sustained`, 155 of 155 in 1,724 s: 16 candidates, one lost-clock recovery with all eight channels restarting together, 56 averages and 13 spur records equal to the model, 3,050.9 frames/s after the restart against 3,051.8 from the input, worst frame wait 1,235 us (965 of 2,047 spare samples, margin 2.12, review item M2) |
| Pass time and SRAM load (review item M3) | recorded | 17,184 cycles (190.9 us) per pass, 58.3% of `clk_core`, 0.512 accesses per cycle. The requirements' figure of under 40% of the SRAM at 70% efficiency is the average alone (39.7%); with the max-hold trace the load is 79% at 70% efficiency, as the specification records |
| Lost clock within 10 us, touched averages discarded, resumed without host action | met in simulation | detected after 0.95 to 0.99 us in the short and sustained-rate runs, all eight channels restarted together (max-hold cases) |
| `clk_sample` 100 MHz, `clk_core` 90 MHz, `clk_eth_tx` and `clk_eth_rx` 125 MHz, hold, on all four seeds | met | seed 1: 112.51 / 104.64 / 185.39 / 176.68 MHz; seed 2: 110.79 / 97.26 / 177.09 / 180.60; committed seed 3: 116.41 / 98.11 / 187.34 / 177.18; seed 4: 114.93 / 100.53 / 182.02 / 183.79 (`clk_sample` / `clk_core` / `clk_eth_tx` / `clk_eth_rx`). No hold violation, no allow-fail option. Thinnest margin `clk_core` on seed 2 (97.26 MHz) |
| Every seed routed within 60 minutes with two threads | met | router1 974, 911, 1,322 and 1,166 s on seeds 1 to 4 (477,002 to 512,113 arc routes), against 48 to 62 minutes in the third release |
| 200 MHz edge clock | no fabric path | it drives only the IDDRX2F gearing in the I/O logic; the I/O register check shows every lane's IDDRX2F in its pin's I/O logic |
| Every clock crossing listed, synchronized and bounded | met | crossing check on all four routed seeds: 717 crossing endpoints on seed 3 in 36 listed patterns, each within its bound |
| Every port on its pin with its I/O standard, pins unchanged | met | pin check against the device database; `git diff 72d4a8d -- constraints/ doc/pins.rst` is empty; I/O register check, 81 pins, 0 faults |
| 90% line coverage, merged and for each unit | met | 96.9% of 3,941 RTL lines merged over the six top-level groups; lowest units `sched` 94.8%, `rx` 95.0%, `fft` 95.6% (`tb/top/coverage.sh`) |
| Smoke test on the synthesized netlist, clock edge 15 ps and centred | met | 6 of 6 in each run (1,229 s and 2,145 s), trained taps 51 (edge 1) and 0 (edge 50) as predicted. A wrong prediction of the taps fails the check (`--until-taps --fault taps` on fbc1975: 4 passed, 2 failed) |
| No unknown control output after reset (four-state Icarus run) | met | 42 of 42 |
| Murphi models | met | host protocol (two versions), averaging pipeline and register bus pass, the eleven bad models fail (`make model`, 414 s) |
| Planted faults | met | planted-bug table 12 caught of 12 planted (row 5 equivalent), rows 9 to 13 on the bus stage, the remembered slaves, the MDIO scan, word 2 and the stop; the register bus testbench's 31 faults, all caught, in CI |
| Bitstream packs | met | seed 3, 1,758,532 bytes |
| CI within about twenty minutes | met | `.ci/run` on a clean clone of 0dc5047 alone: 22 passed, 0 failed in 8.3 minutes (the search group with the stop cases 288 of 288); on 81f75ad beside the release run, 22 passed, 0 failed in 20.4 minutes |

Resources from synthesis of the whole design (yosys `stat`, release run of
81f75ad): 32,157 LUT4, 9,022 CCU2C, 57,232 flip-flops, 591 TRELLIS_DPR16X4,
188 DP16KD and 110 MULT18X18D, and after packing 56,823 of 83,640
TRELLIS_COMB cells. The fourth release added 238 LUT4 and 338 flip-flops to
the third, mostly the address copies, the stop registers and the
thin-path registers. The third release's figures were 31,919 LUT4, 9,022
CCU2C, 56,894 flip-flops and 56,585 packed TRELLIS_COMB cells, and the
second release's 31,699 LUT4, 9,004 CCU2C, 55,590 flip-flops and 56,319
packed cells, with the same block RAM and multiplier counts. The
requirements' estimates were 49,000 LUTs, 154 block RAMs and 92
multipliers. The FFT (30 EBR, 38 multipliers), the discrimination unit (14
EBR, 8 multipliers) and the scheduler (9 EBR) are above their estimates, and
the channels need 12 EBR per ring instead of 9 for the 6,144-sample depth.

### Known issues closed in this release

Each item below was listed as open in the third release and is taken off
the known issues with the test that now shows it fixed.

- The stop race (a stop one to three cycles before a last judgement's
  release dropped the candidate while its records reached the spur list):
  scheduler testbench stop-sweep, stop-then-run and stop-retune-waiting,
  and the top-level search group's stop cases, all passing. The scheduler
  bench is back in the `units` check and `tests/known_misses.txt` is empty.
- The thin paths of the channel limiter, the filter read address and the
  discrimination sweep fetch: registered, with the channel testbench's
  retune sweep (2,605 of 2,605) and the discrimination testbench's sweep
  cases (39 of 39), and no endpoint of those causes failing on any seed of
  the release.
- No planted-bug rows on the bus stage, the remembered slaves, word 2 and
  the MDIO scan, and the bus testbench's planted faults outside CI: rows 9
  to 13 and the `bus-planted` check.
- The registered copy of the averaging unit's header read address: made
  (commit fde3ab7), and seed 1 routes in 974 s.
- The late `ready` of a failed slave taken as a later access's answer
  (third release): register bus testbench, the late `ready` sweep from one
  cycle before to three after the fall, and the remembered scheduler
  refused at once.
- A candidate-list read in the cycle after a result showing the entry as
  neither visited nor held (third release): scheduler testbench `word2`,
  which reads word 2 in every cycle around a result, and planted-bug row 12.
- The discrimination testbench never changing a channel in the exact cycle
  of a resolution (third release): the discrimination testbench's retune,
  stop and new-tuning cases in the cycle of the resolution and three
  cycles either side.
- Coverage of the receiver and the scheduler below 90% (third release):
  95.0% and 94.8% in the merged coverage of this release.
- The assumed PHY address (third release): the MDIO testbench finds a PHY
  at addresses 7, 31 and 3 and reports no PHY with MDIO high and low.

### Third release

The third release is commit be8cc77, whose release run ended with `8
passed, 0 failed`. Its figures, with the runs that made them:

| Target | Figure |
|---|---|
| Timing, all four seeds | seed 1: 107.69 / 99.62 / 179.92 / 176.52 MHz; seed 2: 102.27 / 105.61 / 190.48 / 183.02; committed seed 3: 110.56 / 95.91 / 186.19 / 171.00; seed 4: 107.67 / 102.81 / 185.56 / 176.12; no hold violation; routing 48 to 62 minutes per seed |
| Crossings | 719 endpoints on seed 3, 36 patterns, each within its bound |
| Sustained rate | 155 of 155, the same figures as the fourth release |
| Coverage | 96.9% of 3,899 lines, lowest `rx` 95.0% and `fft` 95.6% |
| Smoke, four-state | 6 of 6 at both edges, 42 of 42 |
| Resources | 56,585 of 83,640 TRELLIS_COMB, 56,894 flip-flops, 188 DP16KD, 110 MULT18X18D |
| Bitstream | seed 3, 1,754,107 bytes |
| CI | 20 passed, 1 failed (the listed stop race) in about 14 minutes on aa38f49 |

### First release

The first release is commit 72d4a8d, whose release run passed 6 of 7 parts
and whose place and route passed as full run 8 from commit 23f8ca6 with the
same RTL. Its figures, with the runs that made them:

| Target | Figure |
|---|---|
| Timing, committed seed 1 of run 8 | `clk_sample` 114.19, `clk_core` 102.24, `clk_eth_tx` 171.32, `clk_eth_rx` 175.75 MHz; seeds 3 and 4 met every clock, seed 2 missed `clk_sample` at 98.37 MHz; no hold violation |
| Crossings | 677 endpoints on seed 1 of run 8, each within its bound, worst gray skew 0.946 ns |
| Sustained rate | 94 of 94, 3,037 frames/s, worst frame wait 689 us (538 samples) |
| Coverage | 94.4% of 3,745 lines |
| Smoke, four-state | 6 of 6, 42 of 42 |
| Resources | 56,135 of 83,640 TRELLIS_COMB, 54,598 flip-flops, 188 DP16KD, 110 MULT18X18D |
| Bitstream | seed 1 of run 8, 1,730,878 bytes |

### Known issues

- The FFT rotators keep their operand and product registers in the fabric.
  Moving them into the MULT18X18D (full run 10) raised seed 2's `clk_core`
  from 90.66 to 99.45 MHz, but nextpnr then placed rotator and channel
  multipliers in shared DSP blocks and timed the rotator registers against
  the channel's `clk_sample`, so the crossing check failed and the change
  was reverted.
- nextpnr-ecp5 times a DSP register against the clock on the block's first
  clock line even when it has moved the register to another one. Only the
  channel multipliers use DSP registers in this image, and all of them are
  on `clk_sample`.
- The static placer does not converge on every seed at 90% block RAM fill
  when a region's own EBR fill is near 90% (run 1 seed 2, run 3 seed 3). The
  front region reaches column 93 (81% of its EBR sites). Out of context,
  seed 1 of the discrimination unit alone stalls at 28.6% block RAM overlap,
  so `make ooc` reports no timing result for it.
- nextpnr-ecp5 times hold only with the last route into a clock pin, so a
  clock delayed through LUTs is not analysed correctly
  (`runs/full/hold_check.rst`). No clock of the design passes through a
  LUT, so this does not arise in the image.
- The SRAM data output enable is one fabric register driving all 36 pads,
  not the I/O tristate register, because nextpnr-ecp5 cannot pack a
  tristate register beside an ODDRX1F. Its budget uses the routed delay (see
  the I/O timing document).
- N = 1,024 is run in the averaging unit testbench only (on 256 bins in CI
  and on all 4,096 with `tb/unit/avg/run.sh full`), because it needs about
  2.7 s of simulated time at the top level.
- The Murphi model of the averaging pipeline runs at one bin with two
  traces. Two bins ran past five minutes. It leaves out the discrimination
  tap, the host wait limit, channel 1's buffers and the real depths (see the
  Murphi models document).
- Row 5 of the planted-bug table is equivalent to the design (proven with
  yosys) and stays listed without being planted. Row 8 was drawn in its
  place.
- The smoke test follows channel 0 over 24 half-band output pairs. A
  release runs it twice, with the LVDS clock edge 15 ps into each bit and
  with the clock centred. The four-state run covers no complete frame, so
  the FFT, averaging and discrimination units are idle in it.
- The reset cases move the 10 ms PHY reset counter ahead after each core
  reset, and the netlist checks preload it.
- The MDIO set-up values are assumed, because the PHY of the board is not
  chosen yet. The PHY's address is found by the scan.
- The ECP5 cell models under `sim/ecp5` assume the IDDRX2F bit order, the
  DELAYF step direction and a 25 ps tap, none confirmed on silicon.
- The discrimination unit tells the averages on its tap apart by one bit.
  If a third average's first word arrived while a sweep was still running,
  the sweep would read that average's bins and resolve the judged average
  with its outcome. It needs a pass cut early and a sweep held by a blocked
  record port for a whole pass, and no test reaches it. It was found by
  reading the code, and the sweep's registered fetch test relies on the
  written count not falling.
- The discrimination sweep clears its registered fetch test at each sweep
  start. No test can see that clear, because a sweep always starts at least
  a cycle after its bin 0 is written.
- A core reset clears every held average, so the header read placed in the
  first `clk_core` cycle after a core reset is answered from the unit's
  registers (zero, no error) and never reaches the header memory. The bus
  group's held-header case reads six distinct header words in one request
  and catches a copy that returns the previous word, but a copy loaded one
  cycle later from the bus stage's output passes it, because the engine
  holds the address through the access and the unit reads the copy two
  edges after the stage shows the request.
- The register bus testbench's planted faults take about 3.5 minutes of CI,
  almost all of it 31 Verilator builds.
- The constant nets still reach 64 multiplier reset lines and 64 enable
  lines in use, and the SOURCE and SIGNED pins of every multiplier (440),
  because nextpnr-ecp5 sets no configuration for them. Most of the
  constant-zero net's 3,823 routed sinks are carry-chain and distributed RAM
  inputs in the fabric (`runs/full`, constants record). The project's
  MULT18X18D model reads an open reset pin as inactive, so simulation cannot
  tell an opened reset line from a tied one.
- The thinnest margins of the release are `clk_core` on seed 2 (97.26 MHz)
  and seed 3 (98.11 MHz). Four endpoints are within 1 ns of failing: the
  averaging unit's decision and an FFT rotator register on seed 2
  (`clk_core`), the discrimination sweep's step enable on seed 3
  (`clk_core`) and a half-band count enable on seed 2 (`clk_sample`).
- The control block's copy of the channel bits drives 447, 334 and 210 sinks
  in its own read mux. It no longer loads the bus stage's register, but the
  mux was not split further.
- At the top level, stops are aimed one cycle before, at and after a
  release, on channel 0 and entry 0 only, with no retune waiting in the
  mailbox. The wider sweep runs in the scheduler testbench against models
  of the control block and the mailbox. From the stop cases on, the search
  group's scoreboard excuses any average followed within 1.5 ms by a retune
  of its channel, so it cannot tell a frame that was dropped for a retune
  from one that was lost. Removing only the tuning term from the
  discrimination unit's release cancel is not caught, because the same term
  decides the outcome a cycle earlier.
- Planted-bug rows 12 and 13 share one check command, the scheduler bench
  with the word 2 and stop cases selected. Both scripts that plant faults
  copy the working tree, so an uncommitted change enters their baseline.
- `tb/top/coverage.sh` now fails when a group fails its own checks. The
  release run of 81f75ad used the version before that change. All six
  groups passed in it.
