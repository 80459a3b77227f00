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

The release run is `make release` from a clean checkout of commit 72d4a8d
(`runs/release`). It ended with 6 of its 7 parts passed. Its place and
route met the timing bar but failed on a false crossing-check fault, which
commit 23f8ca6 corrected in the check alone. Full run 8 repeated the place
and route from a clean checkout of 23f8ca6 (the same RTL) and passed, with
the same timing on every seed. Every figure below comes from the release
run, or from run 8 for the place and route, unless another run is named
beside it. Runs are recorded under `runs/`.

| Target | Status | Figure and run |
|---|---|---|
| Detection at 6 dB, N = 16, K = 3 | met | 0.9987 over 3,000 candidates, 95% lower bound 0.9970; 1.000 beside a spur 30 dB stronger; 0.083 at 3 dB and 1.000 at 10 dB (`runs/campaign`) |
| False alarms per candidate | met | none in 4,000 candidates without a spur, 95% upper bound 0.00075 |
| RTL against the model | met on short runs | top-level short run 107 of 107, reset cases 113 of 113, clock-stop cases 75 of 75, every average and spur record equal to the model's (CI on a clean clone of commit d0207a0, the RTL of the release run) |
| Sustained 50 MS/s, eight channels at D = 64, 50% overlap | met in simulation | `make sustained`, 94 of 94 in 2,612 s: 16 candidates with their retunes, one lost-clock recovery with all eight channels restarting together, 56 averages and 13 spur records equal to the model, 3,037 frames/s against 3,052 from the input after the restart, no frame lost or overrun, worst frame wait 689 us (538 samples of 2,047 spare in the ring) |
| Lost clock within 10 us, touched averages discarded, resumed without host action | met in simulation | detected after 0.13 to 1.02 us in the reset, clock-stop and sustained-rate runs, all eight channels restarted together, no touched average completed |
| `clk_sample` 100 MHz, `clk_core` 90 MHz, `clk_eth_tx` and `clk_eth_rx` 125 MHz, hold, on the committed seed and one other | met | run 8 (and the release run, identical), committed seed 1: `clk_sample` 114.19, `clk_core` 102.24, `clk_eth_tx` 171.32, `clk_eth_rx` 175.75 MHz; seeds 3 and 4 also meet every clock (`clk_sample` 101.60 and 114.55, `clk_core` 97.59 and 101.73 MHz); seed 2 misses `clk_sample` at 98.37 MHz. No hold violation on any seed (`runs/full`) |
| 200 MHz edge clock | no fabric path | it drives only the IDDRX2F gearing in the I/O logic, so nextpnr reports no path on it; the I/O register check shows every lane's IDDRX2F in its pin's I/O logic |
| Every clock crossing listed, synchronized and bounded | met | crossing check on all four routed seeds of run 8: 677 crossing endpoints, each listed and within its bound, and every gray bus within one source period (clock and reset plan) |
| Every port on its pin with its I/O standard | met | pin check against the device database (`runs/pins`), I/O register check on the routed netlist |
| 90% line coverage in the top-level testbench | met | 94.4% of 3,745 RTL lines in the short run; the receiver (88.8%) and the scheduler (88.3%) are below 90% on their own |
| Smoke test on the synthesized netlist | met | 6 of 6 in 1,882 s: live LVDS lanes, receiver lock, a retune over the host protocol, and channel 0's receiver, CIC, FIR and half-band records equal to the RTL simulation cycle for cycle (1,843, 194, 96 and 3,409 records), through the channel multipliers' registered DSP blocks |
| No unknown control output after reset (four-state Icarus run) | met | 42 of 42 with a search started, every control output sampled for 144 us after the start |
| Bitstream packs | met | seed 1 of run 8, 1,730,878 bytes; CI packs the synthesized design with the frozen pins on every commit |
| CI within about twenty minutes | met | `.ci/run` on a clean clone of commit d0207a0 with an empty build folder and no other run on the machine: 16 checks passed in 557 s of wall time; the longest are the three top-level runs (405 to 555 s) and the synthesis and pack (393 s). On 3225e0e, with full run 7 sharing the machine, it took 551 s |

Resources from synthesis of the whole design (yosys `stat`, release run):
31,539 LUT4, 8,993 CCU2C, 54,598 flip-flops, 591 TRELLIS_DPR16X4, 188
DP16KD and 110 MULT18X18D. After packing, 56,135 of 83,640
TRELLIS_COMB cells, 54,598 flip-flops, 188 of 208 DP16KD and 110 of 156
MULT18X18D are used. The channel multipliers' operand and product
registers are inside the DSP blocks, which is why the flip-flop count fell
by about 3,000 from the previous release. The requirements' estimates were 49,000 LUTs,
154 block RAMs and 92 multipliers. The FFT (30 EBR, 38 multipliers), the
discrimination unit (14 EBR, 8 multipliers) and the scheduler (9 EBR) are
above their estimates, and the channels need 12 EBR per ring instead of 9
for the 6,144-sample depth.

### Known issues

- Seed 2 of run 8 misses `clk_sample` by 0.17 ns (98.37 MHz) on four clock
  enables of one frame ring, whose logic the placer spread over 32 columns
  of the front region (8.87 ns of routing). The committed seed and seeds 3
  and 4 meet every clock, so the bar of the committed seed and one other is
  met. The ring was not changed for it. `clk_sample` took four rounds of
  fixes at full size (runs 1 to 6, `runs/full`), the last of which put the
  channel multipliers' registers inside the DSP blocks. The thinnest
  margin of a passing seed is `clk_sample` on seed 3 (101.60 MHz). The
  committed seed has 14% on `clk_sample` and 13% on `clk_core`.
- The static placer does not converge on every seed at 90% block RAM fill
  when a region's own EBR fill is near 90% (run 1 seed 2, run 3 seed 3). The
  front region now reaches column 93 (81% of its EBR sites), and every seed
  of runs 4 to 8 and of both release runs placed. The router took up to 52
  minutes on congested seeds.
- nextpnr-ecp5 times hold only with the last route into a clock pin, so a
  clock delayed through LUTs is not analysed correctly
  (`runs/full/hold_check.rst`). No clock of the design passes through a
  LUT, so this does not arise in the image.
- The SRAM data output enable is one fabric register driving all 36 pads,
  not the I/O tristate register, because nextpnr-ecp5 cannot pack a
  tristate register beside an ODDRX1F. Its budget uses the routed delay (see
  the I/O timing document).
- The max-hold pass of the later release does not exist yet. Its ring
  margin is derived from the measured waits of the sustained-rate run (2.04
  for a doubled pass, `runs/sustained`), and the specification's own figure
  of 1.40 stays the design figure.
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
- A register slave that never answers stops the Ethernet command engine,
  and then a receive-clock drain never ends.
