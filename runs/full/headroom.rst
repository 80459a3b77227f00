Endpoints below the headroom slack in the fifth release
=======================================================

The headroom goal of the sixth release is 99 MHz on ``clk_core`` and 110 MHz
on ``clk_sample`` on every seed, which needs 1.01 ns of slack at 90 MHz and
0.91 ns at 100 MHz. The list below was made from the routed netlists and
reports of the release run of 6b7f4f5 (seeds 1 to 4) with::

   python3 flow/endpoints.py routed_N.json report_N.json --top 0 \
       --below clk_core=1.01 --below clk_sample=0.91

The report gives the latest arrival at every register input, but no arrival
at the inputs of a LUT. The levels and the routing share in the table are
therefore taken from the deepest path into the endpoint, with the cell delays
that the report's own critical paths use (0.40 ns clock to output, 0.18 ns a
LUT), so they are estimates. Where the report prints the critical path of a
clock, its own lines are quoted below.

``clk_core`` (11.11 ns)
-----------------------

Only seed 2 has endpoints below 1.01 ns. Seeds 1, 3 and 4 have none.

.. list-table::
   :header-rows: 1

   * - Slack
     - Unit
     - Endpoint (count)
     - Start
     - Levels
     - Routing
     - Cause
   * - 0.39 to 0.92 ns
     - discrimination
     - ``window_sums.product[2]`` (4 bits)
     - ``window_sums.factor``
     - 1 (the multiplier)
     - 6.7 to 7.3 ns, 66 to 68%
     - The window multiplier has no input or output register, and the
       placer puts it 54 columns from its factor register.
   * - 0.46 to 1.01 ns
     - FFT reader
     - ``reader.slot`` enable (2), ``reader.channel`` (3),
       ``reader.tuning_match`` (1)
     - ``reader.tuning_match``, ``reader.channel``
     - 8
     - 8.3 to 8.8 ns, 82 to 83%
     - The reader's choice of the next slot and channel and its tuning
       match form one loop of eight levels, each fed back in the same cycle.
   * - 0.95 and 0.98 ns
     - discrimination
     - ``take`` (2)
     - ``u_sched.spurs.count``
     - 7
     - 7.6 and 7.8 ns, 75 and 77%
     - The take decision combines the scheduler's spur count, the record
       slot and the abandonment terms in one cycle.

``clk_sample`` (10.00 ns)
-------------------------

.. list-table::
   :header-rows: 1

   * - Seed
     - Slack
     - Unit
     - Endpoint (count)
     - Levels
     - Routing
     - Cause
   * - 1
     - 0.75 ns
     - receiver
     - ``receiver.delay_direction`` (1)
     - 9
     - 7.2 ns, 78%
     - The eye search's direction is a chain of nine LUTs from the
       received word, and the move is decided apart from it.
   * - 2
     - 0.62 to 0.83 ns
     - channels 3 and 6
     - ``half_band.count_next`` enable, ``fir.stream`` enable,
       ``out_index`` enable (one each)
     - 3 to 4
     - 8.1 to 8.3 ns, 88 to 90%
     - A filter stage's start is decoded from the previous stage's valid,
       which crosses the channel, and fans out to the stage's enables.
   * - 3
     - 0.62 and 0.76 ns
     - channel 0
     - ``fir.stream`` enable (1), ``fir.out_tag`` enable (2)
     - 1 to 4
     - 8.3 to 8.7 ns, 88 to 94%
     - The same start decode, from the CIC's valid into the FIR.

Seed 4 has no endpoint below either slack. The critical paths that the
reports print show the two long nets of the channel start::

   seed 2  clk-to-q  0.40  0.40 g_channel[3].u_channel.fir.out_valid.Q
           routing   3.60  4.00 g_channel[3].u_channel.half_band.start.B
           logic     0.18  4.18 g_channel[3].u_channel.half_band.start.F
           routing   3.74  7.92 g_channel[3].u_channel.half_band.stream.D
           ...                9.38 g_channel[3].u_channel.half_band.count_next.CE
   seed 3  clk-to-q  0.40  0.40 g_channel[0].u_channel.cic.out_valid.Q
           routing   4.50  4.89 g_channel[0].u_channel.fir.start.B
           routing   1.71  6.78 g_channel[0].u_channel.fir.stream.D
           ...                9.38 g_channel[0].u_channel.fir.stream.CE
   seed 1  clk-to-q  0.40  0.40 u_receiver.receiver.word.Q
           nine LUTs, 0.45 to 1.88 ns of routing each
                              9.25 u_receiver.receiver.delay_direction.DI

Fixes chosen
------------

Every endpoint of the list has one of five causes, and each is fixed where
it arises:

* The window multiplier gets an input and an output register in the fabric
  beside it. The multiplier keeps no register of its own, because only the
  channel multipliers, all on ``clk_sample``, may use DSP registers.
* The FFT reader computes the next slot, channel and tuning match a cycle
  ahead from registered inputs, and cancels the start at its use.
* The take decision is formed from terms registered a cycle earlier.
* The receiver's direction and move are registered in the same stage.
* Each channel filter stage registers its start next to the stage, so the
  previous stage's valid reaches one register and the enables fan out from
  a local one.

The control block's read mux is split as well, although none of its
endpoints is in the list, because its select copies drive 447, 334 and 210
sinks and the register map grows with every release.

Corrections found while fixing
------------------------------

Two names in the list are those that Yosys gave to other registers, and the
list shortens a generated name to its first word:

* Seed 1's ``receiver.delay_direction`` endpoint is the register of the
  receiver's check of the word's check bits. Its shift loop was mapped to a
  chain of eight LUTs from ``word[24]``. The real direction register is fed
  by one compare of two registers. The check is now a flat XOR for each
  check bit with the four syndrome bits registered between ticks, which
  changes no latency, and its path from ``word`` is four LUTs. The direction
  and move were fixed as planned (``runs/ooc/rx.rst``).
* The two ``take`` endpoints on seed 2 are the record buffer's count for
  each slot, which feed the take. Their path ran from ``record_ready``
  through two carry chains. The counts are now precomputed from registers,
  and the take reads a registered slot test (``runs/ooc/disc.rst``).
