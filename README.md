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
top-level testbench (short run, reset cases and clock-stop cases), the
planted-bug table, a quick detection campaign, and synthesis of the whole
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

This is the second release, which adds the max-hold trace beside each
average. Its release run is `make release` from a clean checkout of commit
1c4080b (`runs/release`), and it ended with `7 passed, 0 failed`. Every figure
below comes from that run unless another run is named beside it. Runs are
recorded under `runs/`. The first release's figures are kept in the history
below.

| Target | Status | Figure and run |
|---|---|---|
| Detection at 6 dB, N = 16, K = 3 | met | 0.9987 over 3,000 candidates, 95% lower bound 0.9970; 1.000 beside a spur 30 dB stronger; 0.083 at 3 dB and 1.000 at 10 dB (`make campaign`) |
| False alarms per candidate | met | none in 4,000 candidates without a spur, 95% upper bound 0.00075 |
| RTL against the model, both traces | met on short runs | short run 146 of 146 with 29 averages, both SRAM traces of each equal to the model; reset cases 131 of 131, clock-stop cases 90 of 90, max-hold cases 221 of 221 with 77 averages (CI on a clean clone of 1c4080b) |
| Max-hold trace: largest single-frame power of the frames in the average | met in simulation | both traces of every completed average compared word for word in the top-level groups and the sustained-rate run; the averaging unit testbench (23 of 23) has N = 1 and N = 1,024 and the reuse, void, hold and window cases |
| Second readout window at 0x108000 (review item M1) | met in simulation | both windows of a held buffer read over the network under full load, each equal to the model (top-level max-hold cases) |
| Sustained 50 MS/s, eight channels at D = 64, 50% overlap | met in simulation | `make sustained`, 155 of 155 in 2,966 s: 16 candidates, one lost-clock recovery with all eight channels restarting together, 56 averages with both traces and 13 spur records equal to the model, 3,050.9 frames/s after the restart against 3,051.8 from the input, no frame lost or overrun, worst frame wait 1,235 us (965 of 2,047 spare samples, margin 2.12, review item M2) |
| Pass time and SRAM load (review item M3) | recorded | 17,184 cycles (190.9 us) per pass, 58.3% of `clk_core`, 0.512 accesses per cycle in the sustained-rate run. The requirements' figure of under 40% of the SRAM at 70% efficiency is the average alone (39.7%); with the max-hold trace the load is 79% at 70% efficiency, as the specification records |
| Lost clock within 10 us, touched averages discarded, resumed without host action | met in simulation | detected after 0.95 to 0.99 us in the short and sustained-rate runs, all eight channels restarted together, no touched average completed, a pass cut in mid-write voided (max-hold cases) |
| `clk_sample` 100 MHz, `clk_core` 90 MHz, `clk_eth_tx` and `clk_eth_rx` 125 MHz, hold, on the committed seed and one other | met | committed seed 3: `clk_sample` 106.62, `clk_core` 101.01, `clk_eth_tx` 181.92, `clk_eth_rx` 193.65 MHz; seeds 1 and 4 also meet every clock (`clk_sample` 105.94 and 104.83, `clk_core` 101.30 and 97.71 MHz); seed 2 misses `clk_sample` at 95.79 MHz. No hold violation on any seed, no allow-fail option (`runs/full`) |
| 200 MHz edge clock | no fabric path | it drives only the IDDRX2F gearing in the I/O logic, so nextpnr reports no path on it; the I/O register check shows every lane's IDDRX2F in its pin's I/O logic |
| Every clock crossing listed, synchronized and bounded | met | crossing check on all four routed seeds: 679 crossing endpoints on seed 3, each listed and within its bound, every gray bus within one source period, worst skew 0.670 ns (clock and reset plan) |
| Every port on its pin with its I/O standard, pins unchanged | met | pin check against the device database; `constraints/` and the pin and bank plan are unchanged from the first release (an empty diff against 72d4a8d); I/O register check on the routed netlist |
| 90% line coverage in the top-level testbench | met | 94.4% of 3,766 RTL lines in the short run; the receiver (88.8%) and the scheduler (88.3%) are below 90% on their own |
| Smoke test on the synthesized netlist | met | 6 of 6 in 2,109 s: live LVDS lanes, receiver lock, a retune over the host protocol, and channel 0's receiver, CIC, FIR and half-band records equal to the RTL simulation cycle for cycle (1,843, 194, 96 and 3,409 records) |
| No unknown control output after reset (four-state Icarus run) | met | 42 of 42 with a search started |
| Murphi models | met | host protocol and the averaging pipeline with both traces pass with every cover reached, the seven bad models fail (`make model`, 441 s) |
| Bitstream packs | met | seed 3, 1,751,201 bytes; CI packs the synthesized design with the frozen pins on every commit |
| CI within about twenty minutes | met | `.ci/run` on a clean clone of 3175b4e (the release's RTL and tests, with the release records) with an empty HOME and build folder and no other run on the machine: 17 checks passed in 588 s of wall time; the longest are the four top-level groups, side by side (464 to 587 s). A run on 1c4080b at the lowest priority beside the release run also passed, in about 1,490 s |

Resources from synthesis of the whole design (yosys `stat`, release run):
31,699 LUT4, 9,004 CCU2C, 55,590 flip-flops, 591 TRELLIS_DPR16X4, 188
DP16KD and 110 MULT18X18D. After packing, 56,319 of 83,640 TRELLIS_COMB
cells, 55,590 flip-flops, 188 of 208 DP16KD and 110 of 156 MULT18X18D are
used. Against the first release the max-hold trace added 160 LUT4, 11
CCU2C, 992 flip-flops and 184 packed logic cells, mostly the averaging
unit's longer delay line, and no block RAM or multiplier. The requirements'
estimates were 49,000 LUTs, 154 block RAMs and 92 multipliers. The FFT (30
EBR, 38 multipliers), the discrimination unit (14 EBR, 8 multipliers) and
the scheduler (9 EBR) are above their estimates, and the channels need 12
EBR per ring instead of 9 for the 6,144-sample depth.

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

- Seed 1 did not finish routing the max-hold netlist in full runs 9 and 10
  (193 and 387 nets still overused after 60 to 100 minutes of routing) and
  was stopped, while seed 3 met every clock in both. The committed seed is
  therefore seed 3, and a seed that has not finished in 90 minutes counts as
  failed. In the release run seed 1 finished routing (2,644 s) and met every
clock. The cause of its congestion in runs 9 and 10 was not found.
- The FFT rotators keep their operand and product registers in the fabric.
  Moving them into the MULT18X18D (full run 10) raised seed 2's `clk_core`
  from 90.66 to 99.45 MHz, but nextpnr then placed rotator and channel
  multipliers in shared DSP blocks and timed the rotator registers against
  the channel's `clk_sample`, so the crossing check failed and the change
  was reverted.
- Seed 2 of the release run misses `clk_sample` at 95.79 MHz on the clock
  enables of ring 3's new sequence (1.29 ns of logic, 9.15 ns of routing),
  the same path that failed seed 2 of run 8. Seeds 1, 3 and 4 meet every
  clock, so the bar of the committed seed and one other is met. The ring was
  not changed for it, and twelve ring endpoints of the committed seed are
  within 1 ns of failing. The thinnest margin of a passing seed is
  `clk_core` on seed 4 (97.71 MHz).
- nextpnr-ecp5 times a DSP register against the clock on the block's first
  clock line even when it has moved the register to another one. Only the
  channel multipliers use DSP registers in this image, and all of them are
  on `clk_sample`.
- The static placer does not converge on every seed at 90% block RAM fill
  when a region's own EBR fill is near 90% (run 1 seed 2, run 3 seed 3). The
  front region reaches column 93 (81% of its EBR sites). The router took up
  to 52 minutes on congested seeds before the max-hold trace, and seed 1
  above did not finish.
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
- A `ready` that a failed register slave raises after the command engine's
  1,024-cycle timeout, while a later access to the same slave waits, is
  taken as that access's answer. Only a slave that has already failed can
  cause it.
- The smoke test follows channel 0 over 24 half-band output pairs by
  default and places the LVDS clock edge 15 ps into each bit, so the
  receiver's eye scan ends on its first tap. Lock with a centred clock is
  run in the RTL testbenches only. The four-state run covers no complete
  frame, so the FFT, averaging and discrimination units are idle in it.
- The reset cases move the 10 ms PHY reset counter ahead after each core
  reset, and the netlist checks preload it.
- The MDIO set-up values and the PHY address are assumed, because the PHY
  of the board is not chosen yet.
- The ECP5 cell models under `sim/ecp5` assume the IDDRX2F bit order, the
  DELAYF step direction and a 25 ps tap, none confirmed on silicon.
- A manual RETUNE after the search is stopped but while a channel still
  holds its candidate is judged for that candidate (see the interface
  description). A candidate-list read in the cycle after a result is
  written can show the entry as neither visited nor held.
- The discrimination unit testbench never retunes, stops or newly tunes a
  channel in the exact cycle its average is resolved. That case is checked
  only by the simulation assertion that compares each release with the
  decision taken at the resolution, in the runs where it happens.
- Coverage of the receiver (88.8%) and the scheduler (88.3%) is below 90%
  on their own. The short run does not reach the retries of the frame and
  slip searches or a stop with candidates in progress.
