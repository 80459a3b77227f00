Clock and reset plan
====================

The engine has five clocks and the 200 MHz edge clock of the LVDS receiver.
The front end's forwarded clock drives the receiver and the zoom channels,
the board oscillator drives the back end through a PLL, and the two RGMII
clocks drive the two halves of the Ethernet MAC. Every watchdog and reset
sequencer runs on ``clk_core``, because ``clk_sample`` and ``clk_eth_rx``
stop whenever the front end or the PHY stops its clock. Each domain has its
own reset, released by a sequencer or a synchronizer in its own clock.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source and cells
     - Frequency
     - Logic
   * - ``eclk_rx`` (net ``eclk`` in ``ssa_lvds_rx``)
     - ``lvds_clk`` (ball H2, ``PCLKT6_0``) through ``ECLKSYNCB``
       ``edge_gate`` onto the bank 6 edge clock ECLK0
     - 200 MHz
     - ``ECLK`` of the five ``IDDRX2F`` cells and the input of ``CLKDIVF``,
       no fabric logic
   * - ``clk_sample``
     - ``CLKDIVF`` ``divider``, ``DIV = "2.0"``, from ``eclk_rx``, promoted
       to a global network by nextpnr
     - 100 MHz
     - ``SCLK`` of the ``IDDRX2F`` cells, receiver, zoom channels, retune
       mailbox sample halves, frame ring write sides, clock monitor divider
   * - ``clk_osc``
     - ``clk_osc25`` (ball C25, ``URC_GPLL0T_IN``)
     - 25 MHz
     - reference of both PLLs, no fabric logic
   * - ``clk_core``
     - ``EHXPLLL`` ``core_pll`` at ``EHXPLL_UR``, ``CLKI_DIV`` 5,
       ``CLKFB_DIV`` 18, ``CLKOP_DIV`` 7 (VCO 630 MHz), feedback from
       ``CLKOP``, promoted to a global network
     - 90 MHz
     - frame ring read sides, FFT, averaging and SRAM, discrimination,
       scheduler, control registers, command processor, clock monitor,
       sample reset sequencer, receive clock watchdog, MDIO, and
       ``sram_clk`` through an ``ODDRX1F``
   * - ``clk_eth_tx``
     - ``EHXPLLL`` ``eth_pll``, ``CLKI_DIV`` 1, ``CLKFB_DIV`` 5,
       ``CLKOP_DIV`` 5 (VCO 625 MHz), feedback from ``CLKOP``, site chosen
       by nextpnr, promoted to a global network
     - 125 MHz
     - transmit MAC, transmit FIFO read half, RGMII output ``ODDRX1F``
       cells and ``rgmii_txc``
   * - ``clk_eth_rx``
     - ``rgmii_rxc`` (ball N21, ``PCLKT2_0``) through ``DCCA``
       ``rx_clock_buffer``
     - 125 MHz
     - RGMII input ``IDDRX1F`` cells, receive MAC, receive FIFO write
       half, watchdog divider

``clk_sample`` is the only sample-domain clock. A sample-domain unit gets
``clk_sample`` and the sample phase ``sample_strobe`` at its ports. Only the
receiver derives the sample phase, and ``sample_strobe`` is high in exactly
one of every two ``clk_sample`` cycles.

``clk_osc25`` reaches ``core_pll`` on the PLL's dedicated input and
``eth_pll`` through the clock network. The ``BEL`` attribute on ``core_pll``
keeps it on the site next to the pad. ``rgmii_txc`` is launched by an
``ODDRX1F`` with ``D0`` high and ``D1`` low, so it is edge-aligned with the
transmit data.

Three further ``DCCA`` cells carry high-fanout nets, not clocks, because
fabric routing cannot fan them out within one cycle. ``core_reset_buffer``
drives ``rst_core`` (about 4,000 flip-flops), ``sample_reset_buffer`` drives
``rst_sample`` (about 5,400 flip-flops) and ``advance_buffer`` in the FFT
drives the pipeline enable ``advance`` (about 6,500 clock enables). In run
3, seed 1, nextpnr routed seven global networks, the four fabric clocks and
these three nets, and put ``eclk_rx`` on the bank 6 edge clock ECLK0.

Resets
------

Every reset is asserted asynchronously and released synchronously to its
own clock by ``ssa_reset_sync``, a chain of three flip-flops that is set by
the reset request and releases on the third edge of its clock after the
request falls. No port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted by
     - Released
     - Clears
   * - ``rst_core``
     - ``clk_core``
     - ``board_reset_n`` low, or ``core_pll`` out of lock
     - by ``ssa_reset_sync`` ``core_reset`` once the pin is high and
       ``core_pll`` is locked, then through ``core_reset_buffer``
     - the ``clk_core`` logic, and through the resets below every other
       domain
   * - ``rst_eth_tx``
     - ``clk_eth_tx``
     - ``board_reset_n`` low, or ``eth_pll`` out of lock
     - by ``ssa_reset_sync`` ``eth_tx_reset``
     - feeds ``rst_tx`` and ``rst_tx_core_half`` only
   * - ``rst_tx``
     - ``clk_eth_tx``
     - ``rst_eth_tx`` or ``rst_core``
     - by ``ssa_reset_sync`` ``tx_reset``
     - transmit MAC, transmit FIFO read half, RGMII output ``ODDRX1F``
       cells
   * - ``rst_tx_core_half``
     - ``clk_core``
     - ``rst_eth_tx`` or ``rst_core``
     - by ``ssa_reset_sync`` ``tx_core_reset``
     - transmit FIFO write half
   * - ``rst_sample``
     - ``clk_sample``
     - ``sample_reset_request`` of the sample reset sequencer, which a core
       reset, a lost input clock, a lost receiver lock and a write to
       RESYNC set
     - by ``ssa_reset_sync`` ``sample_reset`` when the sequencer drops the
       request, then through ``sample_reset_buffer``
     - receiver, ``IDDRX2F`` cells, zoom channels, retune mailbox sample
       halves, frame ring write sides, overrun toggles, register bridge
       sample side
   * - ``rst_core_half``
     - ``clk_core``
     - the sequencer, in the same cycle as ``sample_reset_request``
     - by the sequencer when the sample side's reset-done flag is seen in
       ``clk_core``
     - frame ring read sides, retune mailbox core halves, overrun and
       settling synchronizers, register bridge request and acknowledge
   * - ``rst_monitor``
     - ``clk_sample``
     - ``rst_core``
     - by ``ssa_reset_sync`` ``monitor_reset``
     - clock monitor divider and gray count, which are outside the sample
       reset
   * - ``rst_rx``
     - ``clk_eth_rx``
     - ``rx_reset_request`` of the receive clock watchdog, which a core
       reset and a lost ``rgmii_rxc`` set
     - by ``ssa_reset_sync`` ``rx_reset`` when the watchdog drops the
       request
     - receive MAC, receive FIFO write half
   * - ``rst_rx_core_half``
     - ``clk_core``
     - the watchdog's ``core_half_reset``, set by a core reset and, after a
       lost ``rgmii_rxc``, once the command processor holds no frame
     - by the watchdog, in the same cycle as ``rx_reset_request``
     - receive FIFO read half
   * - ``rst_rx_board``
     - ``clk_eth_rx``
     - ``rst_core``
     - by ``ssa_reset_sync`` ``rx_board_reset``
     - MAC address copy in ``clk_eth_rx``, source toggles of the frame
       counters
   * - ``rst_divider``
     - ``clk_eth_rx``
     - ``rst_core``
     - by ``ssa_reset_sync`` ``divider_reset`` in the watchdog
     - watchdog divider, which is outside ``rst_rx``

The RGMII ``IDDRX1F`` cells have no reset. The ``eclk_rx`` domain has no
reset of its own. The sequencer stops it through the ``STOP`` input of
``ECLKSYNCB`` and resets ``CLKDIVF`` while it is stopped, which realigns
``clk_sample`` to the edge clock.

A reset of one side of a crossing resets the other side's half of that
crossing, and the crossing reopens only when both sides report reset done
through a synchronized flag. The core halves of the retune mailboxes and the
frame rings are reset only together with the sample reset.

Release of the sample reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer (``ssa_sample_sequencer``) holds ``sample_reset_request`` and
``rst_core_half`` from a core reset. It then waits until the clock monitor
reports the input clock good and walks through these steps, each of the
length that the specification gives (section Lost clock and recovery):

1. Stop the edge clock (``eclk_stop`` high) and hold the clock monitor.
2. Assert the ``CLKDIVF`` reset (``divider_reset`` high).
3. Release the ``CLKDIVF`` reset while the edge clock is still stopped.
4. Restart the edge clock.
5. Release the clock monitor and drop ``sample_reset_request``.

``rst_sample`` falls on the third ``clk_sample`` edge after that. The next
edge sets the sample side's reset-done flag, which reaches ``clk_core``
through two flip-flops, and the sequencer then drops ``rst_core_half``. If the
clock is lost again before the flag is seen, the sequencer asserts the
request again and waits for a good clock. After a loss of receiver lock or a
RESYNC write, with the clock running, the sequencer skips steps 1 to 4 and
holds the request for the time the specification gives.

``eclk_stop`` and ``divider_reset`` are driven from ``clk_core`` without a
synchronizer. ``ECLKSYNCB`` retimes ``STOP`` itself, and ``CLKDIVF`` is reset
only while the edge clock is stopped.

Release of the Ethernet resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The watchdog (``ssa_eth_watchdog``) watches ``rgmii_rxc`` divided by 16 in
``clk_core``. It holds ``rx_reset_request`` and ``core_half_reset`` from a
core reset until it has seen 64 toggles of the divided clock in a row, none
more than 32 ``clk_core`` cycles apart, while ``phy_reset_n`` is high. It
drops both in the same cycle, so the two halves of the receive FIFO never
leave reset apart. When the divided clock has not toggled for 32 ``clk_core``
cycles, the watchdog asserts ``rx_reset_request`` at once and
``core_half_reset`` once the command processor holds no frame.

The transmit FIFO opens when its write half has seen the read half's
reset-done flag and the read half has seen the write half's. Both halves
leave reset on the third edge of their own clock after the later of
``rst_eth_tx`` and ``rst_core`` falls.

Reset of one domain alone
-------------------------

A core reset resets every domain, as described above. This section gives
what each other reset does when it occurs on its own while the engine runs.
The network and register view of each case is in the interface description,
section Resets.

Sample domain
~~~~~~~~~~~~~

A lost input clock, a lost receiver lock or a write to RESYNC resets the
sample domain alone. The sequencer raises ``fault`` for one cycle and
increments the fault epoch in the same cycle as it asserts the reset.

.. list-table::
   :header-rows: 1

   * - Item
     - Outcome
   * - Cleared
     - The receiver with its alignment, lock, counters and capture state, the
       zoom channels (untuned until their next retune), the frame ring write
       sides and every frame in the rings, the sample halves of the retune
       mailboxes and of the register bridge. In ``clk_core`` the core halves
       of the same crossings are reset by ``rst_core_half``.
   * - Acted on in ``clk_core``
     - The FFT aborts the frame it is reading (``abort``), the averaging
       unit voids every average in progress (``void_all``), the
       discrimination unit clears the peak history of every candidate on
       the epoch change, and the control block gives every tuned channel a
       new tuning number and sends its settings again once the mailbox is
       ready. A scheduler channel that holds a candidate restarts it from
       its first average (``restart``).
   * - Keeps running
     - The back end, the clock monitor, the Ethernet MAC and the command
       processor. The held and latest averages with their headers, the spur
       list, the candidate list, the control registers and the session are
       kept.
   * - Seen by the host
     - EPOCH rises by one and FAULTS counts the loss. STATUS bits 2 and 3
       and ``led[1]`` are low while ``rst_core_half`` is high, and
       ``led[3]`` lights for one second. Receiver registers below offset
       0x800 end with a bus error.
   * - Lost
     - The averages in progress, the frames in the rings and in the FFT,
       the peak history of every candidate in progress, and a retune that
       the sample side had not acknowledged (it is sent again under the next
       tuning number).
   * - First access accepted
     - The register bridge accepts a sample-domain access in the first
       ``clk_core`` cycle with ``rst_core_half`` low. The retune mailbox is
       ready two ``clk_core`` cycles later, when its own reset-done
       synchronizer has seen the sample side. A frame ring reports a frame
       ready at the earliest on the fourth ``clk_core`` edge after
       ``rst_core_half`` falls, and only once its channel has written a
       complete frame after a retune.

Ethernet receive side
~~~~~~~~~~~~~~~~~~~~~

A lost ``rgmii_rxc`` resets the receive side alone.

.. list-table::
   :header-rows: 1

   * - Item
     - Outcome
   * - Cleared
     - The receive MAC and the receive FIFO write half at once. The
       receive FIFO read half once the command processor holds no frame.
   * - Keeps running
     - Everything in ``clk_core`` and ``clk_eth_tx``. The MAC address copy
       in ``clk_eth_rx`` and the frame counters are outside ``rst_rx``
       and are kept.
   * - Seen by the host
     - Nothing until the clock returns. ETH_STATUS bits 2 (receive clock
       present) and 5 (receive FIFO open) are low during the reset.
   * - Lost
     - The frame on the wire when the clock stopped, every frame committed
       to the FIFO but not yet taken by the command processor, and every
       frame that arrives before the release.
   * - First access accepted
     - A frame whose preamble starts after the receive FIFO has opened
       again. The FIFO opens a few cycles after ``rst_rx`` falls, when both
       reset-done flags have been seen.

The frame that the command processor holds is read to its end before the
read half is reset. The watchdog asserts the write half's reset and enters
its draining state in the same ``clk_core`` cycle. While it drains, the read
half freezes its copy of the committed frame count and keeps fetching
without the write half's done flag, because that reset clears both. The
cleared count needs at least two more ``clk_core`` edges to pass the
synchronizer, so the frozen count is always one that the write half
published. The committed bytes stay in the FIFO memory, because nothing is
written while the write half is in reset, and the write half is not
released before the read half has been reset. The drain therefore lasts as
long as the command processor needs for its frame and bus accesses, and it
never waits for ``rgmii_rxc``. In the Ethernet unit testbench, a 16-word
WRITE to registers that answer after 50 cycles had its clock stopped after
two accesses. All 16 words were written once, the reply had arrived 9.9 us
after the stop, the receive side was released 4.2 us after the clock
returned, and a READ sent at that moment was answered.

Ethernet transmit side
~~~~~~~~~~~~~~~~~~~~~~

A loss of ``eth_pll`` lock asserts ``rst_eth_tx`` alone, because the core
reset follows the reset pin and ``core_pll`` only. That reset clears the
transmit MAC and both transmit FIFO halves and drops a reply that is being
written or sent. The session, the cached reply and everything else in
``clk_core`` are kept. The first reply taken is one that the command
processor starts after both FIFO halves report reset done.

Edge clock and oscillator
~~~~~~~~~~~~~~~~~~~~~~~~~

``eclk_rx`` is stopped and restarted only inside a sample reset, and
``clk_osc`` drives no logic, so neither has a reset of its own.

Clock crossings
---------------

nextpnr does not time paths between clocks, so every crossing is one of the
structures below, and ``flow/check_crossings.py`` checks the routed delays
in nextpnr's timing report against the list in ``flow/crossings.tsv``. It
fails on any crossing endpoint that the list does not name and on any listed
pattern that the routed design lacks. Each crossing's net delay plus 1 ns
for clock-to-output and setup must be below the shorter of the two clock
periods. That limit is 9.0 ns between ``clk_sample`` and ``clk_core`` and
7.0 ns between ``clk_core`` and either Ethernet clock. Data of a held
crossing is stable for at least two destination cycles before the
synchronized flag that qualifies it is seen, so its limit is twice the
shorter period less 1 ns (19.0 ns between ``clk_sample`` and ``clk_core``).
The bits of a gray-coded bus must skew by less than one source period.

Run the check on a routed report and its netlist as follows::

    python3 flow/check_crossings.py build/full/report_1.json --netlist build/full/routed_1.json

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Structure
     - Worst routed delay, run 3 seed 1 (ns)
     - Limit (ns)
   * - Retune mailbox request (one per channel)
     - ``clk_core``, ``clk_sample``
     - toggle through two flip-flops (``sync_request``)
     - 1.374
     - 9.0
   * - Retune mailbox acknowledge and reset done
     - ``clk_sample``, ``clk_core``
     - level through two flip-flops (``sync_acknowledge``, ``sync_done``)
     - 1.554
     - 9.0
   * - Retune settings, 48 bits
     - ``clk_core``, ``clk_sample``
     - held stable in ``held`` from the request toggle until the
       acknowledge returns, captured into ``retune``
     - 2.889
     - 19.0 (held)
   * - Frame ring complete count
     - ``clk_sample``, ``clk_core``
     - 4-bit gray code through two flip-flops (``sync_complete``)
     - 1.373
     - 9.0
   * - Frame ring release count
     - ``clk_core``, ``clk_sample``
     - 4-bit gray code through two flip-flops (``sync_release``)
     - 1.378
     - 9.0
   * - Frame ring sample side out of reset
     - ``clk_sample``, ``clk_core``
     - level through two flip-flops (``sync_sample_up``)
     - 4.425
     - 9.0
   * - Frame ring tags
     - ``clk_sample``, ``clk_core``
     - held stable from the complete count until the release, read by the
       ring, the FFT and the averaging unit's header memory
     - 7.697
     - 19.0 (held)
   * - Frame ring sample memory
     - ``clk_sample``, ``clk_core``
     - block RAM with one port on each clock, read only for frames that the
       complete count covers
     - not in the report
     - 9.0
   * - Ring overrun
     - ``clk_sample``, ``clk_core``
     - toggle pulse (``ssa_pulse_sync``)
     - 2.186
     - 9.0
   * - Channel settling, receiver lock for STATUS
     - ``clk_sample``, ``clk_core``
     - level through two flip-flops (``u_settling_sync``, ``u_locked_sync``)
     - 2.266
     - 9.0
   * - Sample reset done and receiver lock for the sequencer
     - ``clk_sample``, ``clk_core``
     - level through two flip-flops, reset while the sample reset is
       requested (``done_sync``, ``lock_sync``)
     - 2.215
     - 9.0
   * - Sample reset
     - ``clk_core``, ``clk_sample``
     - ``ssa_reset_sync`` (``sample_reset``)
     - 1.210
     - 9.0
   * - Clock monitor toggle
     - ``clk_sample``, ``clk_core``
     - ``clk_sample`` divided by 32 through two flip-flops
     - 1.122
     - 9.0
   * - Clock monitor count
     - ``clk_sample``, ``clk_core``
     - 12-bit gray code through two flip-flops
     - 1.352
     - 9.0
   * - Clock monitor reset
     - ``clk_core``, ``clk_sample``
     - ``ssa_reset_sync`` (``monitor_reset``)
     - 1.362
     - 9.0
   * - Register bridge request and acknowledge
     - ``clk_core``, ``clk_sample`` and back
     - levels through two flip-flops each, timeout of 256 ``clk_core``
       cycles on the core side
     - 1.404
     - 9.0
   * - Register bridge address, data and direction, 45 bits
     - ``clk_core``, ``clk_sample``
     - held stable from before the request rises until the acknowledge
       falls
     - 5.863
     - 19.0 (held)
   * - Register bridge answer and error, 33 bits
     - ``clk_sample``, ``clk_core``
     - held stable from before the acknowledge rises until the request
       falls
     - 7.684, found through its launching registers
     - 19.0 (held)
   * - Edge clock stop and divider reset
     - ``clk_core``, edge clock cells
     - no synchronizer (see above)
     - not in the report
     - none
   * - Ethernet receive FIFO committed frames
     - ``clk_eth_rx``, ``clk_core``
     - gray-coded count of committed frames through two flip-flops. A frame
       is committed only after a good FCS.
     - 1.126
     - 7.0
   * - Ethernet receive FIFO read pointer
     - ``clk_core``, ``clk_eth_rx``
     - gray code through two flip-flops, walked one step per cycle so that
       one bit changes at a time
     - 1.127
     - 7.0
   * - Ethernet receive FIFO reset done, both ways
     - ``clk_eth_rx``, ``clk_core`` and back
     - level through two flip-flops
     - 0.937
     - 7.0
   * - Ethernet receive FIFO memory
     - ``clk_eth_rx``, ``clk_core``
     - block RAM with one port on each clock, read only below the
       committed count
     - not in the report
     - 7.0
   * - Ethernet transmit FIFO committed frames
     - ``clk_core``, ``clk_eth_tx``
     - gray-coded count of committed frames through two flip-flops
     - 1.384
     - 7.0
   * - Ethernet transmit FIFO read pointer
     - ``clk_eth_tx``, ``clk_core``
     - gray code through two flip-flops, walked one step per cycle
     - 1.164
     - 7.0
   * - Ethernet transmit FIFO reset done, both ways
     - ``clk_core``, ``clk_eth_tx`` and back
     - level through two flip-flops
     - 1.103
     - 7.0
   * - Ethernet transmit FIFO memory
     - ``clk_core``, ``clk_eth_tx``
     - block RAM with one port on each clock, read only below the
       committed count
     - not in the report
     - 7.0
   * - MAC address copy request and acknowledge
     - ``clk_core``, ``clk_eth_rx`` and back
     - toggles through two flip-flops each (``mac_to_rx``)
     - 0.944
     - 7.0
   * - MAC address copy, 48 bits
     - ``clk_core``, ``clk_eth_rx``
     - held stable from the request toggle until the acknowledge returns.
       The netlist names these capture cells after ``rx_fifo.accept``.
     - 1.324
     - 15.0 (held)
   * - Good frame, FCS error and dropped frame counts
     - ``clk_eth_rx``, ``clk_core``
     - toggle pulses (``ssa_pulse_sync``)
     - 1.124
     - 7.0
   * - Receive clock watchdog
     - ``clk_eth_rx``, ``clk_core``
     - ``clk_eth_rx`` divided by 16 through two flip-flops
     - 0.937
     - 7.0
   * - Receive resets
     - ``clk_core``, ``clk_eth_rx``
     - ``ssa_reset_sync`` (``rx_reset``, ``rx_board_reset``, watchdog
       ``divider_reset``)
     - 1.362
     - 7.0
   * - Transmit resets
     - ``clk_core``, ``clk_eth_tx``, and ``clk_eth_tx``, ``clk_core``
     - ``ssa_reset_sync`` (``tx_reset`` into ``clk_eth_tx``,
       ``tx_core_reset`` into ``clk_core``)
     - 1.923
     - 7.0
   * - Board reset, PLL locks, ``phy_int_n``, ``phy_mdio``
     - asynchronous, ``clk_core``
     - ``ssa_reset_sync`` for the reset and locks, two flip-flops for the
       PHY inputs. The check leaves pad paths to the I/O timing document.
     - not checked
     - none

Results of the second release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing check passed on all four seeds of the release of commit
1c4080b, which adds the max-hold trace and changes no crossing. On the
committed seed 3 it matched 679 crossing endpoints to the 36 listed
crossings, each within its limit, and the worst skew of a gray-coded bus was
0.670 ns (``g_channel[5].u_ring.sync_complete``, limit 10.0 ns). The
slowest held crossings were the ring and FFT tags into ``clk_core`` (8.505 ns
of the 2 x 10 ns - 1 ns limit) and the bridge's answer (8.220 ns). The
figures of the first release follow.

Results of full run 8
~~~~~~~~~~~~~~~~~~~~~

The crossing check passed on all four seeds of full run 8 (commit 23f8ca6,
the netlist of the release of 72d4a8d). On seed 1 it matched 677 crossing
endpoints to the 36 listed crossings, each within its limit, and the worst
skew of a gray-coded bus was 0.946 ns (``g_channel[0].u_ring.sync_complete``,
limit 10.0 ns). The worst endpoint of each listed crossing on seed 1, as the
check prints it::

   gray u_eth.fabric.rx_fifo.sync_commit: 13 bits, skew 0.362 ns, limit 8.000 ns, ok
   gray u_eth.fabric.rx_fifo.sync_walk: 13 bits, skew 0.280 ns, limit 11.111 ns, ok
   gray u_eth.fabric.tx_fifo.sync_commit: 12 bits, skew 0.340 ns, limit 11.111 ns, ok
   gray u_eth.fabric.tx_fifo.sync_walk: 12 bits, skew 0.616 ns, limit 8.000 ns, ok
   gray u_receiver.monitor.count_sync: 12 bits, skew 0.435 ns, limit 10.000 ns, ok
   gray g_channel[0].u_ring.sync_complete: 4 bits, skew 0.946 ns, limit 10.000 ns, ok
   gray g_channel[1].u_ring.sync_complete: 4 bits, skew 0.250 ns, limit 10.000 ns, ok
   gray g_channel[2].u_ring.sync_complete: 4 bits, skew 0.414 ns, limit 10.000 ns, ok
   gray g_channel[3].u_ring.sync_complete: 4 bits, skew 0.643 ns, limit 10.000 ns, ok
   gray g_channel[4].u_ring.sync_complete: 4 bits, skew 0.416 ns, limit 10.000 ns, ok
   gray g_channel[5].u_ring.sync_complete: 4 bits, skew 0.196 ns, limit 10.000 ns, ok
   gray g_channel[6].u_ring.sync_complete: 4 bits, skew 0.543 ns, limit 10.000 ns, ok
   gray g_channel[7].u_ring.sync_complete: 4 bits, skew 0.492 ns, limit 10.000 ns, ok
   gray g_channel[0].u_ring.sync_release: 4 bits, skew 0.467 ns, limit 11.111 ns, ok
   gray g_channel[1].u_ring.sync_release: 4 bits, skew 0.243 ns, limit 11.111 ns, ok
   gray g_channel[2].u_ring.sync_release: 4 bits, skew 0.309 ns, limit 11.111 ns, ok
   gray g_channel[3].u_ring.sync_release: 4 bits, skew 0.424 ns, limit 11.111 ns, ok
   gray g_channel[4].u_ring.sync_release: 4 bits, skew 0.196 ns, limit 11.111 ns, ok
   gray g_channel[5].u_ring.sync_release: 4 bits, skew 0.215 ns, limit 11.111 ns, ok
   gray g_channel[6].u_ring.sync_release: 4 bits, skew 0.089 ns, limit 11.111 ns, ok
   gray g_channel[7].u_ring.sync_release: 4 bits, skew 0.348 ns, limit 11.111 ns, ok
   gray clk_sample -> clk_core u_ring\.sync_complete\.stage: 32 endpoints, worst 1.721 ns
   gray clk_core -> clk_sample u_ring\.sync_release\.stage: 32 endpoints, worst 1.384 ns
   bit clk_sample -> clk_core u_ring\.sync_sample_up\.stage: 1 endpoints, worst 4.814 ns
   held clk_sample -> clk_core u_ring\.oldest|u_fft\.|u_avg\.header_memory: 24 endpoints, worst 8.780 ns
   bit clk_core -> clk_sample u_mailbox\.sync_request\.stage: 8 endpoints, worst 1.429 ns
   bit clk_sample -> clk_core u_mailbox\.sync_acknowledge\.stage: 8 endpoints, worst 1.552 ns
   bit clk_sample -> clk_core u_mailbox\.sync_done\.stage: 1 endpoints, worst 0.943 ns
   held clk_core -> clk_sample u_mailbox\.retune: 384 endpoints, worst 2.673 ns
   bit clk_sample -> clk_core u_overrun_sync\.sync_toggle\.stage: 8 endpoints, worst 2.333 ns
   bit clk_sample -> clk_core u_settling_sync\.stage: 8 endpoints, worst 1.840 ns
   bit clk_sample -> clk_core u_locked_sync\.stage: 1 endpoints, worst 1.875 ns
   bit clk_core -> clk_sample u_receiver\.bridge\.request_sync\.stage: 1 endpoints, worst 1.186 ns
   bit clk_sample -> clk_core u_receiver\.bridge\.ack_sync\.stage: 1 endpoints, worst 1.345 ns
   held clk_core -> clk_sample u_receiver\.bridge\.held_(write|address|data)|u_receiver\.receiver\.capture_arm: 27 endpoints, worst 4.904 ns
   held clk_sample -> clk_core src:rtl/rx/ssa_sample_bridge\.sv:176\.: 3 endpoints, worst 8.556 ns
   held clk_core -> clk_sample u_receiver\.receiver\.(register_read_data|register_error|capture_memory|tick): 24 endpoints, worst 4.904 ns
   gray clk_sample -> clk_core u_receiver\.monitor\.count_sync\.stage: 12 endpoints, worst 1.351 ns
   bit clk_sample -> clk_core u_receiver\.monitor\.toggle_sync\.stage: 1 endpoints, worst 1.405 ns
   reset clk_core -> clk_sample u_receiver\.monitor\.monitor_reset: 3 endpoints, worst 1.089 ns
   reset clk_core -> clk_sample u_receiver\.sequencer\.sample_reset\.chain|rst_sample_local: 3 endpoints, worst 1.065 ns
   bit clk_sample -> clk_core u_receiver\.sequencer\.(done_sync|lock_sync)\.stage: 2 endpoints, worst 1.660 ns
   gray clk_eth_rx -> clk_core u_eth\.fabric\.rx_fifo\.sync_commit\.stage: 13 endpoints, worst 1.126 ns
   gray clk_core -> clk_eth_rx u_eth\.fabric\.rx_fifo\.sync_walk\.stage: 13 endpoints, worst 1.190 ns
   gray clk_core -> clk_eth_tx u_eth\.fabric\.tx_fifo\.sync_commit\.stage: 12 endpoints, worst 1.104 ns
   gray clk_eth_tx -> clk_core u_eth\.fabric\.tx_fifo\.sync_walk\.stage: 12 endpoints, worst 1.589 ns
   bit clk_eth_rx -> clk_core u_eth\.fabric\.rx_fifo\.sync_write_done\.stage: 1 endpoints, worst 0.943 ns
   bit clk_core -> clk_eth_rx u_eth\.fabric\.rx_fifo\.sync_read_done\.stage: 1 endpoints, worst 0.957 ns
   bit clk_core -> clk_eth_tx u_eth\.fabric\.tx_fifo\.sync_write_done\.stage: 1 endpoints, worst 1.279 ns
   bit clk_eth_tx -> clk_core u_eth\.fabric\.tx_fifo\.sync_read_done\.stage: 1 endpoints, worst 1.108 ns
   held clk_core -> clk_eth_rx u_eth\.fabric\.mac_to_rx\.held: 48 endpoints, worst 1.372 ns
   bit clk_core -> clk_eth_rx u_eth\.fabric\.mac_to_rx\.sync_request\.stage: 1 endpoints, worst 0.974 ns
   bit clk_eth_rx -> clk_core u_eth\.fabric\.mac_to_rx\.sync_acknowledge\.stage: 1 endpoints, worst 0.943 ns
   bit clk_eth_rx -> clk_core u_eth\.fabric\.(good|fcs_error|dropped)_to_core\.sync_toggle\.stage: 3 endpoints, worst 1.104 ns
   bit clk_eth_rx -> clk_core u_eth\.fabric\.watchdog\.sync_toggle\.stage: 1 endpoints, worst 0.775 ns
   reset clk_core -> clk_eth_rx u_eth\.fabric\.(dropped_to_core\.rst_source|rst_rx|rx_reset\.chain|watchdog\.divider_reset\.chain): 6 endpoints, worst 1.089 ns
   reset clk_core -> clk_eth_tx u_eth\.fabric\.(tx_reset\.chain|rst_tx): 6 endpoints, worst 2.712 ns

The column of the crossing table above holds the figures of run 3, seed 1,
on which the check first failed with 64 faults. Every fault was one of
listing: three listed crossings that the RTL no longer has, and endpoints
whose capture registers synthesis had renamed after nearby nets. Since then
the check traces each crossing through logic to its launching registers and
matches those by name or by source line, and the list names the MAC address
copy, the transmit reset, the bridge address and answer and the sample
reset request. A crossing is counted under the pattern of its capture
register and under that of its launching registers, and must meet the
bounds of both, because synthesis may name a capture register after a net
of another crossing. The release run of 72d4a8d failed on this, with the
bridge answer counted only under the averaging header's pattern.
The bridge's held pattern also names the receiver's ``capture_arm`` and
``retrain`` registers, which capture the held address and data, because
synthesis can name the top bits of the held address after either of them,
and neither name nor source line then matches the bridge.

