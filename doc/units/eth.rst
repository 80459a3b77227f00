Ethernet MAC and command processor
==================================

``ssa_eth`` connects the engine to the host over gigabit Ethernet. It receives
RGMII frames in ``clk_eth_rx``, answers ARP and ICMP echo requests, runs the
host protocol of the Interface description (sections Network and Sessions and
the sequence rule) as register bus accesses in ``clk_core``, and sends the
replies in ``clk_eth_tx``. It also holds the PHY in reset after a core reset
and sets it up over MDIO. It has no registers of its own. The MAC and IPv4
addresses come in on ports from the control registers, and its status goes
out on ``eth_status``, which the control registers show as ETH_STATUS.

The unit is built from these modules in ``rtl/eth``:

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Module
     - Clock
     - Function
   * - ``ssa_eth``
     - all
     - pin cells (``DCCA``, ``DELAYG``, ``IDDRX1F``, ``ODDRX1F``, ``BB``)
       around ``ssa_eth_fabric``
   * - ``ssa_eth_fabric``
     - all
     - resets, crossings and status word
   * - ``ssa_eth_rx_mac``
     - ``clk_eth_rx``
     - preamble, FCS, address filter, writes into the receive FIFO
   * - ``ssa_eth_fifo``
     - two
     - dual-clock frame FIFO with commit and rollback (``ssa_eth_ram``)
   * - ``ssa_eth_watchdog``
     - ``clk_core``
     - receive clock watchdog and receive resets
   * - ``ssa_eth_engine``
     - ``clk_core``
     - session rule, bus accesses, reply buffer and cache
   * - ``ssa_eth_parser``
     - ``clk_core``
     - Ethernet, ARP, IPv4, ICMP, UDP and request header checks
   * - ``ssa_eth_emitter``
     - ``clk_core``
     - reply frames into the transmit FIFO
   * - ``ssa_eth_tx_mac``
     - ``clk_eth_tx``
     - preamble, padding, FCS and inter-frame gap
   * - ``ssa_eth_mdio``
     - ``clk_core``
     - PHY reset and MDIO master
   * - ``ssa_eth_setting_sync``
     - two
     - MAC address into ``clk_eth_rx`` by handshake

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk_core``, ``rst_core``
     - in
     - 1 each
     - 90 MHz core clock and its reset
   * - ``clk_eth_tx``, ``rst_eth_tx``
     - in
     - 1 each
     - 125 MHz transmit clock from the PLL and its reset, which follows PLL
       lock
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - RGMII transmit, clock edge-aligned with the data
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - RGMII receive, clock centred by the PHY
   * - ``phy_mdc``
     - out
     - 1
     - MDC, ``clk_core`` divided by 40 (2.25 MHz)
   * - ``phy_mdio``
     - inout
     - 1
     - MDIO through a ``BB`` cell
   * - ``phy_reset_n``
     - out
     - 1
     - PHY reset, low from a core reset until ``PHY_RESET_CYCLES`` later
   * - ``phy_int_n``
     - in
     - 1
     - PHY interrupt, synchronized into ``clk_core``
   * - ``bus_request``
     - out
     - ``bus_request_t``
     - register bus master, held until ``ready`` or the timeout
   * - ``bus_response``
     - in
     - ``bus_response_t``
     - read data, ``ready`` pulse and ``error``
   * - ``mac_address``, ``ip_address``
     - in
     - 48, 32
     - the engine's own addresses, in ``clk_core``
   * - ``eth_status``
     - out
     - 32
     - status word, shown as ETH_STATUS (Interface description, section
       Register map)
   * - ``phy_status``, ``phy_identifier``
     - out
     - 32, 32
     - PHY address, scan state and no-PHY flag, and the identifier found, in
       ``clk_core`` (section PHY reset and setup)
   * - ``mdio_command_valid``, ``mdio_command``
     - in
     - 1, 32
     - bring-up MDIO access, queued by a one-cycle pulse in ``clk_core``
   * - ``mdio_result``
     - out
     - 32
     - data of the last bring-up read in bits 15:0, busy in bit 16

.. list-table:: Parameters
   :header-rows: 1
   :widths: 30 15 55

   * - Parameter
     - Default
     - Meaning
   * - ``PHY_RESET_CYCLES``
     - 900,000
     - ``clk_core`` cycles of ``phy_reset_n`` low (10 ms)
   * - ``PHY_WAIT_CYCLES``
     - 450,000
     - cycles from the release of ``phy_reset_n`` to the first MDIO frame
       (5 ms)
   * - ``WATCHDOG_TIMEOUT``
     - 32
     - cycles without a toggle from ``clk_eth_rx`` that count as a lost clock
   * - ``WATCHDOG_GOOD_EDGES``
     - 64
     - toggle edges in a row before the receive side is released
   * - ``BUS_TIMEOUT``
     - 1,024
     - ``clk_core`` cycles that a bus access may wait for ``ready`` (section
       Bus timeout)

Simulation shortens the first two. The others should be left alone.

Receiving
---------

``rgmii_rxc`` drives the primary clock network through a ``DCCA`` and becomes
``clk_eth_rx``. Each of the five data pins passes a ``DELAYG`` in
``SCLK_CENTERED`` mode and an ``IDDRX1F``, as the I/O timing document
(section RGMII) requires. The rising-edge sample gives ``RXD[3:0]`` and
``RX_DV``, the falling-edge sample gives ``RXD[7:4]`` and ``RX_DV`` xor
``RX_ER``.

The receive MAC skips the preamble, takes the frame after the SFD and checks
its FCS. It keeps only a frame that meets the FCS, ``RX_ER``, length and
destination rules of the Interface description (section Network). The bytes go into the
receive FIFO as they arrive, five bytes behind the line, so the FCS is never
written and the last data byte carries the end mark. A kept frame is committed
as soon as its FCS has been checked, two cycles after the MAC sees ``RX_DV``
fall. Any other frame is rolled back, so the core
never sees a byte of it. A frame is also dropped when the FIFO lacks room or
when the crossing was closed at its SFD. After a reset the MAC waits for
``RX_DV`` low before it looks for a preamble, because the line may be in
mid-frame.

The receive FIFO holds 4,096 bytes in two DP16KD. That is two frames of the
largest size, or a burst of an ARP request, an echo request and two WRITE
requests of 256 words queued behind a stalled command. The specification
derives the depth (section Rates and buffer depths). The memory is built as
two banks of 2,048 bytes, each with its own enables and output register,
because the static placer can leave the two identical banks of one inferred
memory stacked on one site (see the run record Ethernet out-of-context
runs). The write side
publishes a gray-coded count of committed frames, not its pointer, because a
pointer that jumps by a whole frame would change many gray bits at once. The
read side publishes its pointer one step per cycle for the free count of the
write side. The read side fetches a frame until its end mark and can rewind
to the frame's start, which the engine uses for a second pass.

Protocol engine
---------------

The engine takes one frame at a time. A first pass through the parser checks
the headers and sums every checksum. Only then does it act, so a frame with a
bad checksum never reaches the bus. The parser accepts:

* An ARP request (hardware type 1, protocol 0x0800, lengths 6 and 4, operation
  1) for the engine's IPv4 address. It is answered with an ARP reply to the
  sender's hardware address.
* An IPv4 packet with version 4 and a 20-byte header, a good header checksum,
  no fragment (MF clear, offset 0), the engine's address as destination and a total
  length that fits the frame.
* Inside it, an ICMP echo request (type 8, code 0) with a good checksum. The
  echo reply carries the same identifier, sequence number and data. Its
  checksum is the request's, corrected for the type change.
* Or a UDP datagram to port 50000 whose length matches the IP length, whose
  checksum is zero or good, and whose payload starts with the magic word and
  holds at least the 20-byte header (24 bytes for an OPEN).

Everything else is dropped without a reply. A datagram to port 50000 that
fails these checks counts as a dropped request.

Requests follow the session and sequence rule of the Interface description.
The engine holds the session's identifier, nonce and counter, the number L of
the last executed request and the cached reply. A new session takes the
identifier ``{counter, nonce[23:0]}`` with the counter raised by one, so a
session opened after a core reset never repeats the identifier of one before
it. The sequence number q is compared with L as ``q - L`` in 32 bits. A
difference of 0 resends the cached reply, 1 to 2^31 - 1 executes the request,
and 2^31 and above drop it as older.

.. list-table:: Decisions on a request
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Outcome
   * - OPEN with the current session's nonce
     - the stored OPEN reply is sent again, nothing else
   * - any other OPEN
     - new session, L becomes its number, eight writes of 2 to the CONTROL
       register of each channel (0x000200 + 16 x channel) release the held
       buffers, errors ignored, then the reply
   * - no session open, or another session's identifier
     - dropped
   * - q equal to L
     - the cached reply is sent again, no bus access
   * - q newer than L
     - executed, L becomes q, reply cached and sent
   * - q older than L
     - dropped

An executed request with an unknown opcode, a count outside 1 to 256, a
nonzero top byte in the address field, a range past address 0xFFFFFF, or a
WRITE whose payload holds fewer than ``count`` words, is answered with status
2 and makes no bus access. It still becomes L, and its reply is cached like
any other. Extra payload words of a WRITE are ignored.

The bus accesses run one at a time, each held until its ``ready`` or until
it times out (see Bus timeout below). A READ
returns ``read_data[31:0]`` of each word, and READ_SPECTRUM returns five
bytes per bin with ``read_data[35:0]`` in the low 36 bits. The first access
that ends with ``error`` sets status 1 and ends the request. No later word is
accessed, and the reply holds zeros from the failed word on. A WRITE likewise
stops at its first error. The count field of a reply gives the data words
that follow the status word:

.. list-table:: Replies
   :header-rows: 1
   :widths: 30 20 50

   * - Request
     - Count field
     - Payload after the 20-byte header
   * - OPEN
     - 1
     - status 0, nonce
   * - READ
     - count
     - status, ``count`` words
   * - READ_SPECTRUM
     - count
     - status, ``count`` bins of five bytes
   * - WRITE
     - 0
     - status
   * - status 2
     - 0
     - status

Replies are built in the reply buffer, one DP16KD of 2,048 bytes, while the
bus accesses run. The header and the data go in as they are known and the
status word last. The command reply starts at byte 0 and is at most 1,304
bytes (READ_SPECTRUM of 256 bins). The OPEN reply sits at byte 1,536, so a
repeated OPEN is answered from it even after later commands have replaced
the command reply. The buffer is the cache, so a repeat is sent from it
without a bus access, to the address and port of the repeat.

Reply frames go to the source MAC, IPv4 address and port of the request. The
IPv4 header has DF set, TTL 64 and an identification that counts up with
every IPv4 frame sent. The UDP checksum is sent as zero, which IPv4 allows.

Bus timeout
~~~~~~~~~~~

The engine ends an access that gets no ``ready`` within ``BUS_TIMEOUT``
cycles (1,024 by default, 11.4 us). Cycle 1 of an access is the first cycle
in which ``read`` or ``write`` is asserted. A ``ready`` in any cycle up to
and including cycle ``BUS_TIMEOUT`` is taken as the answer, also when it
comes in the last one. Without it, ``read`` and ``write`` are low from cycle
``BUS_TIMEOUT`` + 1 on, and the word is handled exactly like one that ended
with ``error``. The reply gets status 1, the word and every later word read
as zero, no later word is read or written, and the reply is finished and
cached as after a bus error. In an OPEN, a release write that times out is
ignored like one that ends with an error, and the next release write
follows.

After a timeout the engine counts four quiet cycles from the drop. It raises
no access during them and can raise the next one at the end of the cycle
that follows, so ``read`` and ``write`` are low for at least five cycles.
After an access that ends with ``ready`` they are low for at least one
cycle. The engine takes ``ready`` only while its own access is asserted, so
a ``ready`` that comes after the timeout is ignored.

The quiet cycles are needed because of the bus stage between the engine and
the decoder (``ssa_control``). The decoder sees the request fall one cycle
after the drop, and a ``ready`` that it took just before then reaches the
engine up to two cycles after the drop. What the decoder does with a slave
that answers after the timeout is given in the specification, section
Register bus.

The timeout must be longer than every access that ends by itself. The
longest of them are these, counted in ``clk_core`` edges from the edge that
asserts ``read`` or ``write`` to the edge at which the engine takes
``ready``:

.. list-table:: Longest bus accesses
   :header-rows: 1
   :widths: 30 10 60

   * - Access
     - Cycles
     - Made up of
   * - Spectrum read during a full-rate averaging pass of the second
       release
     - 93
     - 1 for the bus stage, 1 for the decoder, 2 for the averaging unit to take and decode the
       request, 41 until a wait of 40 cycles (``HOST_WAIT_LIMIT``) has
       raised the unit's yield, 37 when the yield comes in the last of the
       32 read slots while it carries a max-hold read and the read waits
       for the first read slot of the next 67-cycle period, 7 for the read
       latency, 1 for the unit's response register, 1 for the decoder's, 1
       for the bus stage and 1 for the engine
   * - Sample-domain access that the bridge ends with its own timeout
     - 262
     - 1 for the bus stage, 1 for the decoder, 1 for the bridge to raise its
       request, 256 (``TIMEOUT_CYCLES``), 1 for the decoder's response
       register, 1 for the bus stage and 1 for the engine
   * - Sample-domain access that finds the previous acknowledge still high
     - 518
     - 1 for the bus stage, 1 for the decoder, 256 until the acknowledge
       falls at the last edge before the bridge would time out, 1 to raise
       the request, 256 until the bridge times out the new handshake, 1 for
       the decoder, 1 for the bus stage and 1 for the engine
   * - Any other access
     - 11
     - the scheduler's candidate commit, the longest of the other slaves'
       state machines, with the bus stage

The scheduler answers nothing during the 1,024 cycles in which it clears
its candidate list after a core reset. No request can reach the bus then,
because ``phy_reset_n`` stays low for 10 ms after the reset and the receive
side is closed while it is low.

The longest access is 518 cycles, so 512 would be too short. The default is
the next power of two, 1,024, which is 1.98 times the longest sample-domain
access and 11 times the longest spectrum read. An OPEN whose eight release
writes all time out takes 8,232 cycles (91.5 us), 1,029 for each with its
quiet cycles. A READ or WRITE stops at
its first timeout, so after a receive clock loss the drain ends within
1,024 cycles of the access in progress, plus the time to send the reply.

Transmitting
------------

The emitter writes a reply frame into the transmit FIFO (2,048 bytes, one
DP16KD) only when it fits whole, and commits it at its last byte, so the
transmit MAC never starts a frame it cannot finish. If the transmit side is
in reset the reply is dropped, and a frame cut by a transmit reset is rolled
back. The request has still been executed and cached, so the host's retry is
answered from the cache. The transmit MAC sends seven preamble bytes and the
SFD, the frame, zero padding up to 60 bytes, the FCS and at least 12 idle
bytes. ``ODDRX1F`` cells launch the data and ``rgmii_txc`` (``D0 = 1``,
``D1 = 0``) on ``clk_eth_tx``, so the clock is edge-aligned and the PHY adds
its own delay.

PHY reset and setup
-------------------

A core reset drives ``phy_reset_n`` low at once. It stays low for
``PHY_RESET_CYCLES`` after the reset ends, and the first MDIO frame starts
``PHY_WAIT_CYCLES`` later. The receive side stays closed while
``phy_reset_n`` is low, so no frame sent before a core reset is taken after
it. The MDIO master changes MDIO at the falling edge of MDC and samples read
data at the cycle that raises MDC, after a two-stage synchronizer. Every
frame is a clause 22 frame of 64 MDC periods (2,560 ``clk_core`` cycles),
and the frames follow each other without a gap. MDC runs from the end of the
wait until the next core reset.

The PHY address is found at run time. After the wait the master reads
registers 2 and 3 at addresses 0 to 31 in turn and takes the first address
whose identifier (register 2 in the high half) is neither all zeros nor all
ones. It writes the setup sequence below to that address and then polls
register 1 there without end. If no address answers, the setup is skipped,
the no-PHY flag is set and no frame is sent, so MDIO is left to its pull-up
while MDC runs on. A full scan takes 64 frames (1.82 ms). The scan runs once
after each release of ``phy_reset_n``.

.. list-table:: Setup sequence (register values assumed, to be checked
   against the PHY chosen for the board)
   :header-rows: 1
   :widths: 10 15 20 55

   * - Step
     - Access
     - Register
     - Purpose
   * - 1
     - write 0x0001
     - 4
     - advertise no 10 or 100 Mb/s ability
   * - 2
     - write 0x0200
     - 9
     - advertise 1000BASE-T full duplex
   * - 3
     - write 0x1340
     - 0
     - autonegotiation on and restarted, full duplex, 1000 Mb/s
   * - 4 on
     - read
     - 1
     - link status, polled without end (one frame every 28.4 us)

The progress of the scan is shown on ``phy_status``, which the control
registers show as PHY_STATUS. Its other bits are zero.

.. list-table:: ``phy_status``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Contents
   * - 4:0
     - the address being read during the scan, then the address found, zero
       with no PHY
   * - 9:8
     - scan state: 0 PHY in reset or waiting, 1 scanning (from the end of
       the wait), 2 setting up, 3 done (polling, or no PHY)
   * - 12
     - no PHY: the scan ended without an answer and the setup was skipped

``phy_identifier`` (PHY_ID) takes the identifier of the PHY found at the end
of the frame that reads its register 3, which is also the edge at which bit 4
of ``eth_status`` rises and the scan state becomes 2. It is zero before that
and with no PHY. Bit 3 of ``eth_status`` rises at the end of the third setup
write, with scan state 3.

Bring-up access
~~~~~~~~~~~~~~~

You can read or write any PHY register for bring-up through MDIO_COMMAND and
MDIO_RESULT. The control block turns a write of MDIO_COMMAND into a one-cycle
pulse of ``mdio_command_valid`` with the written word on ``mdio_command``,
which queues one frame:

.. list-table:: ``mdio_command``
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Contents
   * - 15:0
     - data of a write, ignored for a read
   * - 20:16
     - PHY register
   * - 25:21
     - PHY address
   * - 28
     - 1 for a write, 0 for a read

The busy bit (``mdio_result`` bit 16) is set in the cycle after the pulse.
The queued frame starts when the frame in progress ends, ahead of the next
scan, setup or poll frame, and busy is cleared at the last rising edge of
MDC of the queued frame. At that edge a read also puts its data into bits
15:0, which keep it until the next read. A write leaves them as they were.
Busy is therefore set for at most 5,100 cycles once the scan has started. A
pulse while busy is set is ignored, and the control block ends that write
with a bus error. An access queued during the PHY reset or the wait runs
first when the wait ends, ahead of the first scan frame, while PHY_STATUS
already shows the scan state 1. With no PHY the access runs in the next
frame period. A core reset clears the queue, busy and the data.

Resets and crossings
--------------------

Every reset is asserted asynchronously and released synchronously, and each
crossing opens only when the reset-done flags of both of its halves have
been seen on the other side.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Reset
     - What it resets
   * - ``rst_core``
     - everything, the PHY (``phy_reset_n``) included
   * - receive clock lost
     - receive MAC and receive FIFO write half at once. The core half of
       the FIFO keeps delivering committed bytes until the engine has
       finished the frame it holds, and is reset then. The receive side is
       released when the clock has toggled ``WATCHDOG_GOOD_EDGES`` times in
       a row and ``phy_reset_n`` is high. Frames committed but not yet taken
       by the engine are lost.
   * - ``rst_eth_tx``
     - transmit MAC, both halves of the transmit FIFO and the output DDR
       cells

The watchdog divides ``clk_eth_rx`` by 16 with a counter that only a core
reset clears, and watches its top bit in ``clk_core``. A stop was reported
0.37 us after it happened in the testbench, and the receive side opened again
4.2 us after the clock returned.

After a stop the watchdog drains. It asserts the write half's reset and
raises ``drain`` in the same cycle, and it resets the core half only when
the engine is idle. During the drain the FIFO's read half fetches without
the write half's done flag and freezes its copy of the committed count,
because the write half's reset clears both. The cleared count needs two more ``clk_core``
edges to leave its synchronizer, so the frozen count is always a published
one. Nothing is written into the FIFO memory while the write half is in
reset, and it stays in reset until the core half has been reset too. The
drain is therefore bounded by the engine's own work and never waits for the
receive clock. The engine blocks new frames while ``drain`` is high. In the
testbench, a 16-word WRITE to the 50-cycle addresses had its clock stopped
after two accesses, and all 16 words were written once and answered 9.9 us
after the stop.

.. list-table:: Clock crossings
   :header-rows: 1
   :widths: 40 20 15 25

   * - Destination registers
     - Direction
     - Kind
     - Width
   * - ``rx_fifo.sync_commit``
     - rx to core
     - gray
     - 13
   * - ``rx_fifo.sync_walk``
     - core to rx
     - gray
     - 13
   * - ``tx_fifo.sync_commit``
     - core to tx
     - gray
     - 12
   * - ``tx_fifo.sync_walk``
     - tx to core
     - gray
     - 12
   * - ``rx_fifo.sync_write_done``, ``rx_fifo.sync_read_done``,
       ``tx_fifo.sync_write_done``, ``tx_fifo.sync_read_done``
     - both ways
     - bit
     - 1 each
   * - ``watchdog.sync_toggle``
     - rx to core
     - bit
     - 1
   * - ``mac_to_rx.sync_request``, ``mac_to_rx.sync_acknowledge``
     - both ways
     - bit
     - 1 each
   * - ``mac_to_rx.value_dest``
     - core to rx
     - held
     - 48
   * - ``good_to_core``, ``fcs_error_to_core``, ``dropped_to_core``
       (``sync_toggle``)
     - rx to core
     - bit
     - 1 each
   * - ``rx_reset``, ``rx_board_reset``, ``watchdog.divider_reset``
     - core to rx
     - reset
     - 1 each
   * - ``tx_reset``, ``tx_core_reset``
     - to tx, to core
     - reset
     - 1 each
   * - ``mdio.sync_mdio``, ``sync_interrupt``
     - pins to core
     - bit
     - 1 each

The FIFO memories are written in one clock and read in the other. Their data
is read only after the gray count that covers it has crossed.

Latency
-------

Measured in the unit testbench, from the end of a request on
``rgmii_rx_ctl`` to the start of the reply on ``rgmii_tx_ctl``:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Request
     - Turnaround
   * - READ of one word, slave answering in one cycle
     - 2.2 us
   * - ICMP echo with 56 bytes of data
     - 3.1 us
   * - ICMP echo with 1,472 bytes of data
     - 34.6 us

The engine reads a frame twice at one byte per ``clk_core`` cycle, so a long
echo costs about 22 ns per byte. Each bus access adds its own latency and at
least one cycle. A READ_SPECTRUM bin takes at least five cycles, because the
reply buffer takes one byte per cycle.

Resources and timing
--------------------

Out of context, ``ssa_eth_fabric`` (everything but the pin cells) synthesizes
to 3,041 LUT4, 529 CCU2C, 2,536 TRELLIS_FF and 4 DP16KD, which is 4,429
TRELLIS_COMB after packing. The requirements' estimate for MAC, register bus
and readout is about 3,500 LUTs and 8 block RAMs. The unit alone uses more
LUTs than that and fewer block RAMs.

.. list-table:: Cells by module (hierarchy kept)
   :header-rows: 1
   :widths: 30 15 15 15 15

   * - Module
     - LUT4
     - CCU2C
     - FF
     - DP16KD
   * - engine, without parser and emitter
     - 794
     - 115
     - 431
     - 1
   * - parser
     - 475
     - 157
     - 751
     - 0
   * - emitter
     - 765
     - 108
     - 248
     - 0
   * - receive MAC
     - 185
     - 11
     - 121
     - 0
   * - receive FIFO
     - 217
     - 49
     - 319
     - 2
   * - transmit MAC
     - 190
     - 10
     - 64
     - 0
   * - transmit FIFO
     - 192
     - 42
     - 289
     - 1
   * - MDIO
     - 109
     - 18
     - 86
     - 0
   * - watchdog, MAC address crossing, counters
     - 93
     - 19
     - 212
     - 0

.. list-table:: Out-of-context Fmax after routing (static placer)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Target
     - Seed 1
     - Seed 2
   * - ``clk_core``
     - 120 MHz
     - 129.0 MHz
     - 139.7 MHz
   * - ``clk_eth_tx``
     - 166 MHz
     - 194.0 MHz
     - 195.0 MHz
   * - ``clk_eth_rx``
     - 166 MHz
     - 172.4 MHz
     - 174.4 MHz

The runs, their commands and the changes that got there are in the run
record Ethernet out-of-context runs. Paths between the clocks are not
analysed by nextpnr. They are the crossings listed above.

Verification
------------

You run the unit testbench from the repository root with
``tb/unit/eth/run.sh``. It builds ``tb/unit/eth/tb_eth.sv`` and
``tb_eth.cpp`` with Verilator against the cell models in ``sim/ecp5``, runs
for about 2.2 ms of simulated time (about half a minute with the build),
prints each case and ends with ``N passed, N failed``. It fails when a cell model is missing or the RTL
or testbench has a lint warning.

The testbench drives the pins at the clock rates of the device, with the
receive clock 0.1% slow against the transmit clock. The host model
(``tb/common/host_model.h``) builds the requests, pads and frames them with
preamble and FCS, sends them on the receive pins with the clock 2 ns after
the data, decodes the transmit pins 2 ns after each clock edge and parses
every reply with all its checksums. The top-level testbench reuses it. A
register bus slave in the testbench answers from a memory, ends accesses to
0x000300 to 0x00030F and 0x00F000 to 0x00FFFF with an error, takes 50 cycles
for 0x000400 to 0x0004FF, never answers 0x000600 to 0x0006FF, answers
0x000700 to 0x00070F only after the engine has dropped the access, and
reports any request that changes before ``ready`` or appears during a core
reset. An MDIO PHY model checks the frames,
the MDC period and high time, the turnaround bits and the reset timing.

.. list-table:: Cases
   :header-rows: 1
   :widths: 35 65

   * - Case
     - What is checked
   * - host model rejects bad frames
     - the parsers reject damaged headers, checksums and FCS
   * - reset, PHY reset and MDIO setup
     - ``phy_reset_n`` timing, the five setup frames, link bit, crossings
       open
   * - ARP, ping
     - replies, padding, echo data of 56 and 1,472 bytes, no bus access
   * - OPEN
     - identifier, nonce, the eight release writes
   * - WRITE then READ, READ_SPECTRUM
     - data and bus log, 256 words and 256 bins, bits 35:32 dropped on READ
   * - bad FCS dropped, wrong session dropped
     - no reply, no access, counters in ``eth_status``
   * - repeat answered from the cache
     - identical reply with the memory changed behind it, no second access
   * - delayed duplicate (L1)
     - request 41 sent again after 42 is dropped
   * - bus error status, status 2
     - zeros from the failed word on, accesses stop, nine bad requests
   * - host restart
     - a new OPEN takes over, old session dropped, repeated OPEN, sequence
       wrap at 0xFFFFFFFF
   * - headers, MAC address setting
     - zero UDP checksum, fragment, bad UDP checksum, other IP and MAC, a
       MAC address change
   * - two largest frames at the minimum gap
     - two 1,514-byte echo requests 12 idle bytes and the preamble apart,
       both answered in order with their data, two frames kept and none
       dropped in ``eth_status``
   * - ARP, echo and commands behind a stalled request
     - a WRITE of 256 words to the 50-cycle addresses, an ARP request, a
       1,514-byte echo request and a second WRITE of 256 words back to back
       (3,746 bytes). The first WRITE must still be running when the burst
       ends. All four are answered in order, 512 words are written, four
       frames are kept and none dropped
   * - receive clock stopped (L2)
     - clock stopped in a frame with two committed requests queued behind a
       slow one. The slow one completes, the queued ones never run, the first
       request after the restart runs once with the right data
   * - receive clock stopped while a WRITE is executed
     - a 16-word WRITE to the 50-cycle addresses, wholly received, with the
       clock stopped after two accesses. Every word is written exactly once
       and the WRITE is answered with the clock stopped, the receive side is
       closed until the restart, and a READ sent when ETH_STATUS bit 2 rises
       again is answered at its first send with the written words
   * - receive clock stopped in mid-frame
     - a 64-word WRITE cut halfway with the engine idle, the rest of it sent
       after the restart. No access and no reply, the frame is not counted
       as kept, and a retry with the same sequence number and a READ behind
       it are both answered, 128 accesses and two frames kept
   * - transmit side reset alone
     - reset while a reply is on the wire and while one is built, the retry
       is answered from the cache
   * - core reset in mid-traffic
     - no access during the reset, an OPEN from the first cycle after it
       and its retries are not taken while ``phy_reset_n`` is low, then a new
       session works
   * - retry across a board reset
     - a request of the session before a reset, with the same counter
       value and a newer number, is dropped
   * - READ from a slave that never answers
     - four words from 0x000600. Status 1, count 4 and zero data, the one
       access held for ``BUS_TIMEOUT`` to ``BUS_TIMEOUT`` + 4 cycles and
       then dropped, no later word on the bus, and the reply at most 8
       cycles later after the drop than a bus-error reply after its
       ``ready``
   * - WRITE into a slave that never answers
     - four words from 0x0005FE. The first two are written, the third is
       dropped after the timeout, the fourth is never issued, status 1
   * - requests after the timeouts
     - a WRITE, a READ back and a READ of the 50-cycle addresses, all with
       the right data and exactly the expected accesses
   * - receive clock stopped while an access waits for its timeout
     - the READ is answered with status 1, the receive side stays closed
       until the restart, and a READ after it is answered with the right
       data
   * - late ``ready`` after a timeout
     - a READ of 0x000700 with a READ queued behind it, the late ``ready``
       one cycle after the drop and four cycles before the next access. The
       first gets status 1, the second its own data

Each check was shown to fail on a planted fault in a copy of the RTL:

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 50 50

   * - Fault
     - Cases that failed
   * - core half of the receive FIFO not reset after a clock loss
     - receive clock stopped, transmit reset
   * - older requests executed
     - delayed duplicate, host restart
   * - repeats executed again
     - repeat, transmit reset
   * - FCS not checked
     - bad FCS
   * - session identifier not compared
     - wrong session, repeat, retry across a board reset
   * - session identifier from the counter alone
     - OPEN, host restart, core reset, retry across a board reset
   * - count 257 accepted
     - status 2, receive clock stopped
   * - transmit reset not applied to the core half
     - transmit reset, core reset
   * - bus error ignored
     - bus error status
   * - receive side opened while ``phy_reset_n`` is low
     - core reset
   * - MDC divided by 38
     - every case from the MDIO setup on
   * - receive FIFO of 2,048 bytes
     - two largest frames, ARP, echo and commands
   * - receive FIFO bank chosen a cycle early on reads
     - status 2, two largest frames, ARP, echo and commands
   * - echo byte 1,200 inverted in bit 0 by the emitter
     - ping, two largest frames, ARP, echo and commands
   * - timeout one cycle early, a timeout ended as success, a timeout of
       32 cycles
     - the timeout cases, and with 32 cycles every case with the 50-cycle
       slave
   * - read half stopped by the write half's reset during a drain (the
       RTL before the committed count was frozen)
     - receive clock stopped while a WRITE is executed, and the two cases
       after it, because the receive side stayed closed until the next core
       reset
   * - write half not reset after a clock loss
     - receive clock stopped (L2), receive clock stopped while a WRITE is
       executed, receive clock stopped in mid-frame, transmit reset
   * - neither half reset after a clock loss
     - receive clock stopped (L2), receive clock stopped while a WRITE is
       executed, receive clock stopped in mid-frame
   * - receive clock reported present while the watchdog drains
     - receive clock stopped (L2), receive clock stopped while a WRITE is
       executed
   * - receive side released without the 64 good toggles
     - receive clock stopped while a WRITE is executed
   * - write half opened without the read half's done flag
     - none, see below

The last fault changes nothing, because the present resets always reset both
halves of each FIFO and release the read half first. The flag stays as a
guard.

Faults in a copy of the testbench showed the remaining checks of the two
FIFO cases. A wait of 200 us after the first WRITE of the burst failed the
check that it is still running. Sending the two echo requests, and the ARP
and echo requests, in the other order failed the order and data checks. Bus
errors at 0x47F and 0x1080 failed the WRITE status checks. The checks that
each WRITE reply parses and comes in its place were not seen to fail on a
fault of their own.

In the clock-stop cases, stopping the clock only after the sixteenth access
failed the check that the WRITE is still in execution at the stop. In the
mid-frame case, the checks that the cut frame is not counted as kept and
that the replies after the restart parse were not seen to fail.

The engine contains a simulation check that stops the run when it takes a
``ready`` while neither ``read`` nor ``write`` is asserted. In copies of the
testbench with ``BUS_TIMEOUT`` set to 32, the check stopped the run on a
copy of the engine that left its access open after a timeout, and stayed
quiet with the engine as it is. With the slow addresses answering in cycle
32 every case passed, and with them answering in cycle 33 the first slow
WRITE ended with status 1.

Known limits
------------

* The receive side is closed for about 4.2 us after the release of
  ``phy_reset_n`` and after a receive clock restart. A frame that arrives then is dropped, and the host
  retries it.
* Frames committed in the receive FIFO when the receive clock stops are lost.
  The engine finishes only the frame it is processing.
* The receive FIFO holds two largest frames, and at least 4,092 bytes of
  frames while the engine is stalled. A frame that does not fit is dropped, and the
  host retries it.
* A slave that answers after its access has timed out can have that late
  ``ready`` taken by the decoder for a later access to the same slave. No
  access that ends by itself takes more than 516 cycles, so only a faulty
  slave can do this.
* VLAN tags, IP options, IP fragments and pause frames are not supported.
  Such frames are dropped.
* Only the register values of the setup sequence and the PHY address are
  assumed. They must be checked against the PHY chosen for the board.
* The testbench's cell models have no delays, so it checks the logic around
  the DDR cells and not the I/O timing budget.
* The static placer can leave two identical block RAMs stacked without end.
  The receive FIFO banks are built apart for that reason, see the run record.
