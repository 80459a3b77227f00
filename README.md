# Spur search engine

This is the FPGA image of the spur search engine in the moulins-ssa signal
source analyzer, for the LFE5U-85F-8BG554C. It takes the 50 MS/s phase stream
of the front-end board over four LVDS lanes, runs it through eight zoom
channels, one shared windowed 4,096-point FFT and power averaging in an
external 1M x 36 SRAM, and finds the spurs that stay clear of the local noise
floor. The host reads spur lists and spectra and writes registers over UDP on
gigabit Ethernet. The image also tests its SRAM on request, and a
command-line client in `host/` brings a board up and runs its production
test.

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
| Netlist checks | the smoke test on the synthesized netlist, the four-state run and the netlist run of the back end |
| Bring-up and production test | the client's commands for a first power-up and a production test, the values expected and what a wrong value points to |
| Units | one page per unit with its ports, resources and timing (`doc/units/`) |

## Building and testing

The tools are Yosys (with its built-in `read_slang`), nextpnr-ecp5, ecppack,
Verilator, Icarus Verilog, g++ and Python 3 with NumPy. The test command is

    make test

which runs every check that CI runs and ends with a line `N passed, N failed`.
CI calls it through `.ci/run`, which installs what is missing first. The
checks are the tool and table checks, lint of the whole design, the model's
unit tests, the pin, crossing, SRAM turnaround, I/O register, DSP register,
floorplan region, lint and run-summary checks with their bad inputs, the hold check on a small bad design, every
unit testbench, the top-level testbench (short run and the reset, clock-stop,
max-hold, bus, search, burst, SRAM test, lost-clock and cancel groups), the
bring-up client against the
simulated image through a UDP bridge, the planted-bug table and the register bus testbench's own
planted faults, the self-tests of the ring path and constants scripts, a quick detection campaign, and synthesis of the whole
design packed for the device with the frozen pins (`nextpnr-ecp5
--pack-only`). A check listed in `tests/known_misses.txt` may fail without
failing CI, and it is still counted as failed.

Results that take longer are made outside CI:

| Target | Result |
|---|---|
| `make full` | place and route on four seeds side by side, each judged on its final timing section with hold, the headroom goal reported, endpoint ranking, crossing, DSP register and SRAM turnaround checks on every routed seed, I/O register check, placement picture and bitstream of the committed seed |
| `make sustained` | the full-length sustained-rate run in Verilator |
| `make model` | both Murphi models (needs the `rumur` package) |
| `make campaign` | the detection campaign on generated streams |
| `make ooc` | out-of-context timing of each unit, or of the units named with `flow/ooc.sh unit...` |
| `make powerup` | the top-level short run with every register and memory without a reset started at zeros, ones and two random seeds |
| `make netlist-backend` | the placed netlist in Verilator from pins only, on a search at N = 2 on two channels, from the GSR state, zeros, ones and two random seeds |
| `make release` | every full-size result from a clean checkout: `make full`, the sustained-rate run, the netlist smoke test at two clock edges, the four-state run, the campaign, the Murphi models, coverage, the netlist run of the back end, the power-up runs, the full SRAM test group and the client's search scenario |

`make tables` regenerates the coefficient tables in `rtl/tables/` and
`model/tables_gen.h`, which are generated files committed with their
generator.

## Status

Commit c3b4266 holds the mend of the receiver's train-again request (a
write of 1 to the receiver's `CONTROL` that reached the receiver in a tick
cycle was lost), the receiver's `LOCKS` count and the averaging unit's pass
end; the RTL has not changed since. Its release run and that of 05dc5de
(`runs/full`) each ended with `11 passed, 1 failed`: every seed met every
clock with hold, but the place and route, which repeats exactly from one
netlist, routed seed 1 in 5,267 and 4,352 s, over the 3,600 s bar. Commit
692522e gives the distributed RAM address bits that synthesis ties to 0
drivers of their own, because they took about 30% of the router's search in
the tail of seed 1, the largest share of any net (constants record in
`runs/full`). In its release run
(section Release run of 692522e) the `full` part passed: every seed met
every clock with hold and the headroom goal and routed in 1,992 to 2,727 s.
Five other parts failed. The netlist smoke test at both clock positions
could not read the netlist, whose new drivers shared their names with their
nets (mended in 45de3a0), and client-search, power-up and sustained reached
their wall-clock limits while a CI run loaded the machine beside the
release. No release run of 45de3a0 has been made, so the seventh release
(dd7afb0) remains the last release. In the table below, the place and route
rows come from the release run of 692522e, and the rows that run the RTL
from the release run of 05dc5de, whose RTL is the same; each row names its
run. Earlier releases: seventh (dd7afb0), sixth (aab8591), fifth (6b7f4f5),
fourth (81f75ad), third (be8cc77), second (1c4080b), first (72d4a8d).

Release run of 692522e: seeds 1 to 4 at 121.37 / 99.19 / 168.75 / 187.41,
127.88 / 109.08 / 173.04 / 191.86, 119.05 / 107.18 / 173.94 / 187.72
(committed seed 3) and 122.84 / 99.22 / 175.41 / 172.56 MHz (`clk_sample` /
`clk_core` / `clk_eth_tx` / `clk_eth_rx`), no hold violation, router1
2,727, 2,075, 1,992 and 2,300 s. Synthesis: 33,314 LUT4, 9,114 CCU2C,
59,781 flip-flops, 188 DP16KD, 110 MULT18X18D, and 41 LUT4 constant
drivers added by `flow/constants.py`; 58,257 of 83,640 TRELLIS_COMB after
packing.

| Target | Status | Figure and run |
|---|---|---|
| Detection at 6 dB, N = 16, K = 3 | met | 0.9987 over 3,000 candidates, 95% lower bound 0.9970; 1.000 beside a spur 30 dB stronger (campaign part) |
| False alarms per candidate | met | none in 4,000 candidates without a spur, 95% upper bound 0.00075 (campaign part) |
| RTL against the model, both traces | met on short runs | coverage part of the release run: short 148 of 148, reset cases 185 of 185 (with the train-again case in both phases of the slot tick), clock-stop cases 107 of 107, max-hold cases 223 of 223, bus cases 160 of 160, search cases 290 of 290, burst 86 of 86, SRAM test 265 of 265 |
| Lost clock: one loss for a clock that stays bad, sample reset released after four good windows since the clock came back | met in simulation | receive unit testbench, 152 of 152 in CI on a clean clone of 4883f06 (stop and wrong-rate bounds at the specification's 1.5 and 5 us, a 96 MHz step half-way through a window, a 1.25 us and a 1.5 us stop inside one window, `clk_sample` at 10 and 15 MHz for 12.5 us, `LOCKS` against the locks declared at every edge); reset group, 185 of 185 (`lvds_clk` at a tenth for 12 us, a 1.3 us stop) in the coverage part |
| Lost-clock drops equal the specification's rule, no time excuse (review case T1) | met in simulation | every top-level group compares the frames and averages that each loss and core reset drops with the rule (specification, section Lost clock and recovery); loss group, 67 of 67 in CI on a clean clone of 4883f06 |
| Decisions moved earlier stay cancellable (review case T2) | met in simulation | cancel group, 150 of 150 in CI on a clean clone of 4883f06: a loss and a retune from 3 cycles before to 3 after the FFT reader's start and the take, a loss and a stop around the release; the FFT and discrimination unit testbenches' cancel cases |
| Ethernet reset alone in mid-SRAM-test; stops on channel 7 with a retune waiting | met in simulation | sram group 265 of 265 and stops group 107 of 107 (coverage part) |
| Netlist back end: every externally observed word equal to the model | met in simulation | `make netlist-backend` part: 27 of 27 from each of the GSR state, zeros, ones and random seeds 1 and 2, 20 passed, 0 failed |
| Back end from its power-up state | met in simulation | power-up part: 4 of 4 start states |
| SRAM test | met in simulation | sram group 265 of 265 (coverage part); sram-full part, 61 of 61: a bad word found in step 3 only, accesses in mid-march answered at once |
| Full SRAM test time at 90 MHz | stated | 4,392,170 cycles, 48.80 ms (specification, section SRAM test); sram-full measured 4,392,178 from the start's answer to the first poll that sees the end |
| Discrimination: no abandoned average in any top-level run, the longest sweep derived against 17,152 cycles | met | every top-level run fails on an abandoned average its case did not declare, and none did (coverage part); ABANDONED saturates at 0xFFFF in the discrimination testbench (units check, in CI on a clean clone of 4883f06) |
| Host client | met in simulation | search scenario, 21 of 21 (client-search part); bring-up scenario, 51 of 51 in CI on a clean clone of 4883f06 |
| Sustained 50 MS/s, eight channels at D = 64, 50% overlap | met in simulation | sustained part, 157 of 157: 3,051.8 frames/s, worst frame wait 1,235.1 us, 17,184 cycles per pass (58.3% of `clk_core`) |
| `clk_sample` 100 MHz, `clk_core` 90 MHz, `clk_eth_tx` and `clk_eth_rx` 125 MHz, hold, on all four seeds | met | full part of the release run of 692522e, figures above |
| Headroom: `clk_core` 99 MHz and `clk_sample` 110 MHz on every seed | met in the run of 692522e, 0.2 MHz above the goal | `clk_core` 99.19 MHz on seed 1 and 99.22 on seed 4, 107.18 or more on the others; `clk_sample` 119.05 or more (692522e). Missed on seed 4 in the runs of c3b4266 and 05dc5de (96.59 MHz, the discrimination unit's record slot register), in runs 15 and 16, the attempt of e1bab26 and the sixth and seventh releases, each through a different path; met on every seed in the attempts of 38c7b39 and 7757e4a (`runs/full`) |
| Every seed routed within 60 minutes with two threads | met in the run of 692522e | router1 1,992 to 2,727 s (692522e). Missed on seed 1 in the runs of c3b4266 and 05dc5de, 5,267 and 4,352 s on the same route; in the seventh release 1,698 to 2,515 s |
| 200 MHz edge clock | no fabric path | it drives only the IDDRX2F gearing in the I/O logic |
| Every clock crossing listed, synchronized and bounded | met | crossing check on every seed of the run of 692522e: 721 endpoints in 36 listed patterns, each within its bound |
| SRAM bus turnaround route R at most 7.8 ns | met | SRAM turnaround check on all four seeds of the run of 692522e: R 3.16, 2.92, 3.01 and 3.12 ns (I/O timing document, section Bus turnaround) |
| Only the channel multipliers use DSP registers, on `clk_sample` (review case T4) | met | `check_dsp_registers`: 110 MULT18X18D, 64 with registers, 0 faults on every seed (692522e) |
| Every logic cell in a floorplan region | met | the region script constrained 66,717 cells to the front region and 51,700 to the back, and left free only the 508 cells of the ring read path and nextpnr's two constant drivers (floorplan document; 692522e) |
| Every port on its pin with its I/O standard, pins unchanged | met | `git diff 72d4a8d -- constraints/ doc/pins.rst` is empty; I/O register check, 81 pins, 0 faults |
| 90% line coverage, merged and for each unit | met | coverage part: 96.1% of 4,392 RTL lines over eight top-level groups; lowest units `avg` 93.1%, `rx` 93.3%, `fft` 95.9% |
| Smoke test on the synthesized netlist, clock edge 15 ps and centred, register taps equal to the DELAYF taps | open for the current netlist | 6 of 6 in each smoke part of the release run of 05dc5de, on the netlist without the local constant drivers. In the run of 692522e yosys could not read the netlist (3 of 6 in each part), mended in 45de3a0 and not run since |
| No unknown control output after reset (four-state Icarus run) | met | four-state part, 42 of 42 |
| Murphi models | met | murphi part, run alone after the others: four models pass (avg_pipeline 166 s) and the eleven bad models fail |
| Planted faults | met | in CI on a clean clone of 4883f06: the register bus testbench's 37 faults caught; the planted-bug table's 22 rows caught (row 18 by the search group, whose run took 1,464 s with the fault) and rows 5, 15 and 20 listed as equivalent |
| Bitstream packs | met | seed 3, 1,780,385 bytes (692522e) |
| CI within about twenty minutes | missed on this machine | `.ci/run` on a clean clone of 45de3a0, at the lowest priority beside the release run's netlist back end: 31 passed, 0 failed in 32 minutes 7 seconds, with the planted check (1,925 s) the longest. On a clean clone of 0471dc1 with nothing beside it: 31 passed, 0 failed in 29 minutes 26 seconds. On a clean clone of 4883f06, at the lowest priority beside the release run's netlist back end: 31 passed, 0 failed in 43 minutes 37 seconds, with the planted check (2,615 s) the longest. On a clean clone of a297480 with nothing beside it: 31 passed, 0 failed in 27 minutes 55 seconds. Later commits change only documents and run records |

Resources are those of the release run of 692522e. Against the seventh
release that is 34 LUT4 more (41 of them constant drivers), 6 CCU2C more and
the same flip-flop count.
The requirements' estimates were
49,000 LUTs, 154 block RAMs and 92 multipliers.

### Closed since the seventh release

- A write of 1 to the receiver's `CONTROL` (train again) that reached the
  receiver in a cycle of its slot tick was answered with status 0 and then
  lost, with no lock loss, EPOCH or FAULTS rise and no new training. The
  request is now kept for the next tick, and the reset group writes it in
  both phases of the tick.
- The receiver's `LOCKS` counted a lock declared in the slot whose restart
  cancels it, for example in the slot after a loss on four bad words. It
  now counts only locks without a restart in their slot.
- A fault in the averaging unit's pass end cycle did not drop a frame whose
  first bin had cut an unfinished one and waited through the drain, so that
  frame opened a new average after the fault. The pass end now drops it as
  the drain does.
- A coverage group had 3,600 s, which the search group (3,496 s in the
  seventh release, 3,712 s in the run of c3b4266) did not always leave. Each
  group now has 7,200 s.

### Seventh release

The seventh release is commit dd7afb0, whose release run ended with `12
passed, 0 failed`. Its figures, with the runs that made them:

| Target | Figure |
|---|---|
| Timing, all four seeds | seed 1: 124.42 / 101.55 / 168.66 / 189.90 MHz; seed 2: 117.70 / 110.24 / 190.29 / 171.67; committed seed 3: 126.41 / 105.12 / 174.31 / 184.06; seed 4: 115.05 / 96.81 / 161.00 / 163.88; no hold violation; router1 1,698 to 2,515 s; headroom missed on seed 4 (`clk_core` 96.81 MHz) |
| Crossings | 719 endpoints on every seed, 36 patterns, each within its bound |
| SRAM turnaround route R | 3.17, 3.00, 2.99 and 3.44 ns |
| Netlist back end | 20 of 20 parts from five start states |
| Sustained rate | 157 of 157, 3,051.8 frames/s |
| Coverage | 96.1% of 4,387 lines, lowest `rx` 93.1% |
| SRAM test | sram-full 61 of 61 |
| Smoke, four-state, power-up | 6 of 6 at both edges, 42 of 42, 4 of 4 |
| Resources | 33,321 LUT4, 9,108 CCU2C, 59,781 flip-flops, 58,207 of 83,640 TRELLIS_COMB, 188 DP16KD, 110 MULT18X18D |
| Bitstream | seed 3, 1,783,556 bytes |
| CI | 31 passed, 0 failed in 27 minutes 55 seconds on a clean clone of a297480, alone on the machine |

### Sixth release

The sixth release is commit aab8591, whose release run ended with `12
passed, 0 failed`. Its figures, with the runs that made them:

| Target | Figure |
|---|---|
| Timing, all four seeds | seed 1: 130.38 / 105.93 / 186.22 / 185.63 MHz; seed 2: 125.38 / 100.38 / 179.31 / 188.61; committed seed 3: 121.60 / 108.25 / 150.47 / 180.38; seed 4: 132.08 / 98.27 / 197.36 / 189.11; no hold violation; router1 892 to 1,633 s; headroom missed on seed 4 (`clk_core` 98.27 MHz) |
| Crossings | 717 endpoints on every seed, 36 patterns, each within its bound |
| Netlist back end | 20 of 20 parts from five start states |
| Sustained rate | 157 of 157, 3,051.8 frames/s |
| Coverage | 96.1% of 4,380 lines, lowest `rx` 93.2% |
| SRAM test | sram-full 61 of 61 |
| Smoke, four-state, power-up | 6 of 6 at both edges, 42 of 42, 4 of 4 |
| Resources | 33,295 LUT4, 9,108 CCU2C, 59,778 flip-flops, 58,181 of 83,640 TRELLIS_COMB, 188 DP16KD, 110 MULT18X18D |
| Bitstream | seed 3, 1,786,315 bytes |
| CI | 28 passed, 0 failed in about 17 minutes on 4f44c3b |

### Fifth release

The fifth release is commit 6b7f4f5, whose release run ended with `12
passed, 0 failed`. Its figures, with the runs that made them:

| Target | Figure |
|---|---|
| Timing, all four seeds | seed 1: 108.11 / 100.09 / 178.28 / 173.16 MHz; seed 2: 106.56 / 93.29 / 187.44 / 169.20; committed seed 3: 106.60 / 104.78 / 170.01 / 175.44; seed 4: 126.42 / 103.20 / 194.74 / 178.92; no hold violation; router1 613 to 1,368 s |
| Crossings | 721 endpoints on every seed, 36 patterns, each within its bound |
| Netlist back end | 20 of 20 parts from five start states, 3,147 s |
| Sustained rate | 156 of 156, 3,051.8 frames/s, worst frame wait 1,235.0 us |
| Coverage | 96.5% of 4,238 lines, lowest `avg` 93.5% |
| SRAM test | sram 258 of 258 in CI, sram-full 60 of 60, full test 4,392,180 cycles measured |
| Smoke, four-state, power-up | 6 of 6 at both edges, 42 of 42, 148 of 148 in each of four states |
| Resources | 33,248 LUT4, 9,096 CCU2C, 58,025 flip-flops, 58,098 of 83,640 TRELLIS_COMB, 188 DP16KD, 110 MULT18X18D |
| Bitstream | seed 3, 1,769,754 bytes |
| CI | 25 passed, 0 failed in 14.5 minutes on 4975b72 |

### Fourth release

The fourth release is commit 81f75ad, whose release run ended with `8
passed, 0 failed`. Its figures, with the runs that made them:

| Target | Figure |
|---|---|
| Timing, all four seeds | seed 1: 112.51 / 104.64 / 185.39 / 176.68 MHz; seed 2: 110.79 / 97.26 / 177.09 / 180.60; committed seed 3: 116.41 / 98.11 / 187.34 / 177.18; seed 4: 114.93 / 100.53 / 182.02 / 183.79; no hold violation; router1 911 to 1,322 s |
| Crossings | 717 endpoints on seed 3, 36 patterns, each within its bound |
| Sustained rate | 155 of 155, 3,050.9 frames/s, worst frame wait 1,235 us |
| Coverage | 96.9% of 3,941 lines, lowest `sched` 94.8% |
| Smoke, four-state | 6 of 6 at both edges, 42 of 42 |
| Resources | 32,157 LUT4, 57,232 flip-flops, 56,823 of 83,640 TRELLIS_COMB, 188 DP16KD, 110 MULT18X18D |
| Bitstream | seed 3, 1,758,532 bytes |
| CI | 22 passed, 0 failed in 8.3 minutes on 0dc5047 |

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

- CI takes 28 to 30 minutes on this machine (clean clones of 27914d5,
  a297480 and 0471dc1, nothing beside them; 32 minutes on 45de3a0 at the
  lowest priority beside the release's netlist back end), against its aim
  of about twenty. The
  planted-fault check runs the search group twice, as row 18's baseline
  and with its fault (1,089 s of run on a297480), and sets the end. Running row 18 on a shorter part of the search group, or
  ending a planted run at its first failed check, was not done.
- No release run has passed since the seventh release (dd7afb0). The
  release runs of c3b4266 and 05dc5de failed their `full` part on seed 1's
  routing time (the first also on the crossing list, since mended); every
  seed met every clock with hold in both. The release run of 692522e passed
  its `full` part and failed five others: the netlist smoke test at both
  clock positions on the constant drivers' names (mended in 45de3a0, not run
  since), and client-search, power-up and sustained on their wall-clock
  limits beside a CI run. No release run of 45de3a0 has been made.
- The client scenarios (4 s a try, four tries), the power-up runs (3,000 s
  each) and the sustained run have wall-clock limits, which a machine loaded
  beside the release can exceed: in the run of 692522e, with a CI run
  beside it for its first 52 minutes, all three failed on their limits,
  though the same RTL passed them in the run of 05dc5de. A release is
  therefore run with nothing else on the machine.
- The headroom goal (`clk_core` 99 MHz, `clk_sample` 110 MHz on every
  seed) was met in the run of 692522e with 0.2 MHz to spare on seeds 1 and
  4, and missed on seed 4 of the runs of c3b4266 and 05dc5de (`clk_core`
  96.59 MHz, through the discrimination unit's record slot register). The
  seventh release missed it on seed 4 through an FFT quarter-stage register
  of pair 4 placed 87 rows from its logic (96.81 MHz), and the sixth on
  seed 4 through the FFT window's multiplier (98.27 MHz). It was met on
  every seed in the attempts of 38c7b39 and 7757e4a and missed on one seed
  in runs 15 and 16 and the attempt of e1bab26, each time through a
  different path, so it stays listed with the attempts in `runs/full`. No
  register was added and no region tightened for any of these paths.
- Every seed must route within 60 minutes. Seed 1 of the netlist of
  c3b4266 took 5,267 s and 4,352 s in router1 in two release runs (154,439
  arcs ripped up, against 89,452 to 114,837 on the other seeds, which took
  1,626 to 2,736 s). The flow's route of seed 1, repeated with the router's
  debug output, spent 35.3% of its search after iteration 510,000 on the
  constant-zero net, 85% of that on distributed RAM address bits tied to 0. With those bits on
  drivers of their own (692522e) the four seeds routed in 1,992 to 2,727 s;
  seed 1 still ripped up 140,476 arcs, so it stays the slowest. Place and
  route on this machine takes longer than in earlier releases (router1
  1,698 to 2,515 s in the seventh release), so a seed gets 150 minutes
  before it counts as failed, and the release runs its other parts at a
  lower priority and the Murphi models after them. The net renaming of
  45de3a0 can move the placement, so its seeds' times are not known.
- The FFT rotators keep their operand and product registers in the fabric.
  Moving them into the MULT18X18D (full run 10) raised seed 2's `clk_core`
  from 90.66 to 99.45 MHz, but nextpnr then placed rotator and channel
  multipliers in shared DSP blocks and timed the rotator registers against
  the channel's `clk_sample`, so the crossing check failed and the change
  was reverted.
- nextpnr-ecp5 times a DSP register against the clock on the block's first
  clock line even when it has moved the register to another one. Only the
  channel multipliers use DSP registers in this image, and all of them are
  on `clk_sample`; `flow/check_dsp_registers.py` fails a packed or routed
  netlist that breaks this rule.
- The static placer does not converge on every seed at 90% block RAM fill
  when a region's own EBR fill is near 90% (run 1 seed 2, run 3 seed 3). The
  front region reaches column 93 (81% of its EBR sites). Out of context,
  seed 1 of the fifth release's discrimination unit alone stalled at 28.6%
  block RAM overlap; the sixth release's unit converges on both seeds
  (148.74 and 137.76 MHz), so the stall depends on the netlist and can come
  back.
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
  the FFT, averaging and discrimination units are idle in it. The back end
  runs on the netlist instead in the two-state netlist run, from the GSR
  state, zeros, ones and two random seeds.
- The reset cases move the 10 ms PHY reset counter ahead after each core
  reset, and the netlist checks preload it.
- The MDIO set-up values are assumed, because the PHY of the board is not
  chosen yet. The PHY's address is found by the scan.
- The ECP5 cell models under `sim/ecp5` assume the IDDRX2F bit order, the
  DELAYF step direction and a 25 ps tap, none confirmed on silicon.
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
- The register bus testbench's planted faults take about 8 minutes of CI
  beside the other checks (468 s on a clean clone of 54c1d3c), almost all of
  it 37 Verilator builds.
- The constant-one net still reaches the 64 enable lines in use, and the
  constant-zero net the SOURCE and SIGNED pins of every multiplier (440),
  because nextpnr-ecp5 sets no configuration for them. Most of the
  constant-zero net's routed sinks are carry-chain and distributed RAM
  inputs in the fabric (`runs/full`, constants record), all routed from
  one driver. The channel multipliers' reset lines now take the sample
  domain's global reset instead of the constant-zero net, because their
  arcs took 95% of the router's search in the tail of seed 1 in the release
  attempt of 7757e4a. The project's MULT18X18D model reads an open reset
  pin as inactive, so simulation cannot tell an opened reset line from a
  tied one.
- The place and route repeats exactly from the same netlist: the release
  runs of c3b4266 and 05dc5de wrote the same routed configurations and
  bitstream, with the same router iterations on every seed. Only the time
  moves with the machine's load (seed 1: 5,267 and 4,352 s). A reloaded
  placement routes in another order (seed 1's placement of 7757e4a took
  3,945 s in its run and 1,227 s reloaded), so a reload is not a second
  sample of the flow's route.
- At the top level, stops are aimed one cycle before, at and after a
  release on channel 0 and entry 0, and once on channel 7 at entry 9 with a
  retune waiting in the mailbox; the wider sweep runs in the scheduler
  testbench against models of the control block and the mailbox. No top-level
  stop is placed before the mailbox accepts (a withdrawn request). Removing
  only the tuning term from the discrimination unit's release cancel is not
  caught, because the same term decides the outcome a cycle earlier, and
  removing only the candidate-start terms from the take passes the
  take-cancel case, because the tuning compare cancels the same retune a
  cycle later.
- Planted-bug rows 12 and 13 share one check command, the scheduler bench
  with the word 2 and stop cases selected. Both scripts that plant faults
  copy the working tree, so an uncommitted change enters their baseline.
- The search group's scoreboard follows every frame, but a planted fault
  that only drops a frame right after a retune was not found among the
  single-operator lines of the averaging unit, the FFT reader, the ring, the
  control block, the channel and the ring port. Planted-bug row 18 keeps late
  frames that a retune should drop, which the old 1.5 ms excuse passed and
  the frame-following scoreboard fails.
- The lost-clock rule is compared exactly, but its pass-end boundary (a
  loss one edge before or after the SRAM takes a pass's last write) is aimed
  only through RESYNC, which takes the lock-loss path to the same rule,
  because a stopped clock cannot be placed on one edge. An average that the
  rule keeps and that completes after the fault is not given to the model's
  discrimination, and a frame between its first bin and its decision at the
  detection edge fails the loss case rather than being judged.
- The cancel group sweeps a loss and a retune around the FFT reader's start
  and the take, and a loss and a stop around the release. A crossing
  disable without a loss, an SRAM test start and a core reset are not swept
  at the top level: the FFT unit testbench sweeps a fallen ring ready, an
  abort alone, a retune and a core reset around the start, and the
  discrimination testbench a retune, a stop, a fault epoch and a core reset
  around the take. The cancel group's forked runs write no coverage, and
  coverage.sh does not run the loss and cancel groups.
- The netlist run of the back end reads channel 0's held spectrum over RGMII
  and compares channel 1's traces in the SRAM model's contents, to save 4 ms
  of simulated time. The pins never show which word slot carries sample
  index 0, so the bench tries the 1,606 possible slots and requires exactly
  one whose model average equals channel 0's trace, and predicts everything
  else from it. Each netlist run takes 33 to 41 minutes. The start states
  leave the I/O registers, the DELAYF taps, the PLL model and the 22 block
  RAMs with an INIT (the coefficient tables, which configuration loads) as
  they are. The run compares with the RTL only when the RTL run is part of
  the same call.
- Verilator's random start gives every word of an array the same value,
  because it seeds each variable from its name, so memories are started
  with one random word each. Variables with an initializer and the tables
  loaded with `$readmemh` keep their values. The scheduler's per-channel
  settings have no reset and are loaded only when a channel takes a
  candidate, so the discrimination unit's sweep of a channel tuned by hand
  has a length that depends on the start values until then; the candidate
  list, the spur list and the raw capture memory return start values to a
  read beyond their counts.
- ABANDONED is read once at the end of each top-level run, so a count raised
  before a core reset in mid-run would be lost. No top-level case makes the
  count nonzero, because the top level never blocks the record port; the
  unit testbench does, and its abandoned-saturates case loads the counter to
  0xFFFD through the simulator before counting to 0xFFFF (the case from zero
  takes 16.6 minutes and runs only when named). At the default settings the
  sweep ends with its own writes, so the derived 245-cycle release bound is
  never approached in a run, and the C++ model has no notion of
  abandonment.
- The SRAM test's march writes and reads each block of 32 words before the
  next, so a decoder fault that maps an address onto a later block is found
  only through the address step. The testbench models shorts that read low
  (wired AND) only, places no start while an averaging pass is still on the
  bus, and runs an Ethernet receive reset during a test but no transmit-side
  reset. Its reference model uses
  the same fault code as the SRAM model, so only seven faults worked by hand
  check the fault models themselves.
- The client scenarios are not repeatable in detail, because requests reach
  the simulation at wall-clock-dependent times; each run is compared with
  its own model. The bridge shortens the PHY reset to its last 100 us,
  forwards UDP only (no ARP or ping) and learns the model's settings from the
  client's register writes. The full SRAM test through the client ran once
  by hand (a bad word at 0x12345 bit 7 found in step 3, 48.81 ms simulated,
  about 3.8 minutes), not in a scenario.
- The receiver's step and direction are now decided together, with
  DIRECTION set a cycle before MOVE and held through it, and a step that
  would reverse while MOVE is high waits a slot. The fifth release's
  receiver never reversed a moving lane either, because training rests six
  slots after each step, so the tap case against the DELAYF model passes on
  both and no stimulus reaches the new waiting branch. The sim/ecp5 DELAYF
  model steps on MOVE's rising edge, and the set-up time of DIRECTION before
  MOVE is not known.
- Before the +25-tap move of the data lanes, the receiver checks the room
  left on lane 0's target only, so another lane's 7-bit target could wrap.
- The register bus testbench leaves the control block's SRAM test ports
  unconnected, so it covers neither the SRAM test region nor the refused
  search start (the top-level sram group does).
- `flow/ooc.sh` times the FFT with its pipeline enable's global buffer as
  a plain AND, because nextpnr-ecp5 0.11.1 cannot route a DCCA's output to
  slice inputs out of context.
- A lock loss or resync now holds the sample reset until the clock monitor
  has judged two windows (2.5 to 5 us), so that a clock that broke the lock
  before the monitor saw it is counted as one clock loss. The receive unit
  testbench runs `clk_sample` at 10 and 15 MHz and two stops inside one
  window; the top level runs the tenth of the rate and a 1.3 us stop only.
  The slow-clock cases are seen first by the silence timer or the lock,
  within 5.06 us.
- The reset group's train-again case checks that each write is handled as
  one lock loss, but not the release bound of 2.5 to 5 us after it (4.91 and
  4.82 us seen). The model receiver has no train-again input, so the
  scoreboard does not compare the two unlocked samples that the receiver
  presents between a request and the sample reset.
- The receive unit testbench compares `LOCKS` with the locks declared at
  every edge, which catches a lock counted in the slot of a loss's restart.
  A train-again request or the 255-slot give-up in the slot of a lock go
  through the same gate but are not driven on their own.
- The averaging unit testbench's reference decides a cutting frame when its
  first bin is taken, not after the drain, so it does not model a fault
  during the drain after a cut. The pass end check covers only a fault in
  the pass end cycle.
- A RESYNC written while the sequencer is recovering from a loss is
  dropped: the sample domain is already in reset or has just left one, and
  FAULTS and EPOCH do not rise again. The interface description's table of
  colliding requests does not give this case.
- The crossing check takes nextpnr's routed arrival at each sink as the net
  delay and adds 1.0 ns for clock to output and setup, so a launching
  flip-flop's clock to output (about 0.4 ns) is counted twice. This errs on
  the safe side. The SRAM turnaround check takes the clock to output off.
