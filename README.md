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

Figures below come from commit 2b59ac8 and the runs before it, each from
the run named beside it. Runs are recorded under `runs/`.

| Target | Status | Figure and run |
|---|---|---|
| Detection at 6 dB, N = 16, K = 3 | met | 0.9987 over 3,000 candidates, 95% lower bound 0.9970 (`runs/campaign`) |
| False alarms per candidate | met | none in 4,000 candidates, 95% upper bound 0.00075 (`runs/campaign`) |
| RTL against the model | met on short runs | top-level testbench short run: 27 averages (110,592 bins) and every spur record equal to the model's, 107 passed, 0 failed |
| Lost clock within 10 us | met in simulation | stop seen after 0.92 to 1.05 us, 85 MHz step after 2.5 us (receiver unit testbench) |
| Clocks 100, 90, 125, 125 MHz with hold | not met | run 2 seed 1: `clk_sample` 86.3 MHz, `clk_core` 84.1 MHz, Ethernet clocks met; hold not reported by nextpnr (`runs/full`) |
| Sustained 50 MS/s, eight channels at D = 64 | shown in part | a 200 ms long run, made before the discrimination unit and scheduler were wired in, compared 579 frames at 3,054 frames/s with no overrun; worst frame-to-average delay 892 us after all eight channels restarted together. A longer run of the current RTL was 40 ms (131 of 131) |
| 90% line coverage in the top-level testbench | met | 94.2% of 3,601 RTL lines in the short run; the receiver (88.8%) and scheduler (87.9%) are below 90% on their own |

Resources from synthesis of the whole design (yosys `stat`): 31,021 LUT4,
8,943 CCU2C, 55,181 flip-flops, 187 DP16KD and 110 MULT18X18D. The requirements'
estimates were 49,000 LUTs, 154 block RAMs and 92 multipliers. The FFT (30
EBR, 38 multipliers), the discrimination unit (14 EBR, 8 multipliers) and the
scheduler (9 EBR) are above their estimates, and the channels need 12 EBR
per ring instead of 9 for the 6,144-sample depth.

### Known issues

- Timing is not met in the full device. Run 1 was limited by the frame
  ring's occupancy and ready tests and by three control nets with thousands
  of sinks. Run 2, with those fixed, reached 86.3 MHz on `clk_sample` and
  84.1 MHz on `clk_core`, limited by the ring's block RAM output (registered
  since) and by a path from the ring's tuning compare into a channel. The
  latest netlist has not been through a full run.
- Two of the four seeds of run 1 did not finish: the static placer left
  block RAMs overlapping on seed 2 and the router stalled on seed 4.
- nextpnr-ecp5 prints no hold analysis, so hold is unchecked in every run.
- The design runs at 90% block RAM fill (187 of 208), above the 74% that
  the plan expected, which makes placement harder.
- The sustained-rate run of the current RTL lasted 40 ms. The 200 ms run
  that showed no overrun at 3,054 frames/s predates the discrimination unit
  and scheduler, and the max-hold pass that sets the ring depth does not
  exist yet (findings N4 and B2).
- The channel's retune clear still reaches 1,542 sinks in each channel.
- The static placer stalled on intermediate netlists of the Ethernet unit
  and the discrimination unit, and the Ethernet receive FIFO was cut to
  2,048 bytes to avoid it. A 1,514-byte ping followed by a frame of more than
  about 530 bytes drops the second frame.
- The smoke test on the synthesized netlist (`tb/netlist/smoke.sh`) and the
  four-state Icarus run of the top level (`tb/netlist/four_state.sh`) run
  outside CI, because they take 6 to 16 and 4 to 7 minutes. Both passed on
  the netlist of commit 72bc32e (5 of 5 and 31 of 31). The LVDS lanes are
  static in the smoke test and the search is never started in the
  four-state run, so the sample path is seen idle there, and the 10 ms PHY
  reset wait is preloaded rather than simulated (see the netlist checks
  document).
- The top-level testbench does not stop the clock during an FFT read or a
  retune handshake separately, and does not reset the board or the
  Ethernet domains in mid-traffic (see the verification document).
- The MDIO set-up values and the PHY address are assumed, because the PHY
  of the board is not chosen yet.
- The ECP5 cell models under `sim/ecp5` assume the IDDRX2F bit order, the
  DELAYF step direction and a 25 ps tap, none confirmed on silicon.
- The CI build uses `--timing-allow-fail`, because timing is judged by the
  full run, and it stops nextpnr after 120 minutes. Its last measured run
  took 74 minutes.
