Control block out of context
============================

``ssa_control`` was synthesized alone and placed and routed out of context
with the static placer at 120 MHz (90 MHz ``clk_core`` and a third more),
seeds 1 and 2, with::

   OOC_OUT=build/s6ctl/ooc flow/ooc.sh control

The fifth release's decoder read every channel register through one copy of
the channel bits, loaded from the engine while the decoder is idle. Its three
bits drove 444, 335 and 207 loads in the synthesis of the whole design (452,
418 and 231 in the block alone), and seed 2's worst path ran from that copy
through six LUTs into the response register::

   Info:   clk-to-q  0.40  0.40 Source channel_address_TRELLIS_FF_Q.Q
   Info:    routing  1.42  1.82 Net channel_address[0] (67,55) -> (53,51)
   Info:      setup  0.00  6.80 Source response_TRELLIS_FF_Q_9.DI
   Info: 1.48 ns logic, 5.32 ns routing

The read mux is now split into nine registered parts of at most 16 bits, one
or two for each channel register. Each part has its own copy of the channel
bits and of its register select, and the keep attribute on the process that
loads them stops Yosys from merging the copies. The parts are loaded in the
cycle in which a write is taken, and the response register takes their OR a
cycle later, so an access to the decoder's own registers takes 6 cycles at
the engine instead of 5. The specification, section Register bus, gives the
added cycle.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fifth release
     - Split read mux
   * - LUT4, CCU2C (synthesis)
     - 1,895, 48
     - 1,886, 48
   * - Flip-flops
     - 1,515
     - 1,695
   * - TRELLIS_COMB after packing
     - 2,029
     - 2,020
   * - Largest load of a select bit, block alone
     - 452
     - 71
   * - Largest load of a select bit, whole design
     - 444
     - 64
   * - Seed 1 after routing
     - 138.06 MHz
     - 188.43 MHz
   * - Seed 2 after routing
     - 147.17 MHz
     - 168.38 MHz

The loads were counted in the Yosys netlists as the cell inputs on each
output of a copy register. Without the keep attribute Yosys merges the nine
copies into one, whose bits again drive 362, 422 and 143 loads. The whole
design, with the other units as in the fifth release, synthesized to 33,191
LUT4, 9,080 CCU2C and 58,205 flip-flops, against 33,248, 9,096 and 58,025.

The new decoder was also run beside the fifth release's in a Verilator
bench that is not kept in the repository, on 200,000 random accesses
(reads and writes of every channel and global register, slave accesses,
refused search starts and 406 core resets) with random status inputs. Every
answer and error was equal, every local access ended exactly one cycle
later, and every other output was equal in every cycle. The bench failed
when one part was shifted by a bit and when the copies were loaded a cycle
late.

The worst path of both seeds is now the manual retune, from the decoder
state through the RETUNE decode and the search-running term into the clock
enables of ``mailbox_data``, which this change leaves as it was::

   Info:   clk-to-q  0.40  0.40 Source state_TRELLIS_FF_Q.Q
   Info:      setup  0.00  5.31 Source mailbox_data_TRELLIS_FF_Q_370.CE
   Info: 1.29 ns logic, 4.01 ns routing
   Info: Max frequency for clock 'clk': 188.43 MHz (PASS at 120.00 MHz)

Not checked
-----------

* Place and route of the whole design with the split mux.
* Seeds 3 and 4, and hold. The out-of-context log gives no hold figure.

Write decode from registers
---------------------------

Full run 15 showed the write side of the decoder on seed 3: 117
``clk_core`` endpoints below 1.01 ns of slack, the clock enables of the
block's own registers and of the registers that its writes reach, from the
bus stage's request through eight LUTs. The decoder now decodes the
register of a local access while it is idle, into one register for each
writable register, one for a refused or unmapped address and a copy of the
channel number, and the error and write enables of the next cycle come from
those. The engine holds the request through the access, so the decode is
the same, and the access still takes 6 cycles at the engine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Split read mux
     - Write decode from registers
   * - Seed 1 after routing
     - 188.43 MHz
     - 173.52 MHz
   * - Seed 2 after routing
     - 168.38 MHz
     - 161.08 MHz

Out of context the write enables have no far loads, so the change cannot
show there, and the worst path of seed 2 is still the manual retune into
the clock enables of ``mailbox_data`` (6.21 ns, 5.09 ns of it routing). The
bus testbench (35 passed, 0 failed), the top-level bus group (160 passed,
0 failed) and the short run (148 passed, 0 failed) pass on the change.
