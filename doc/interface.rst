Interface description
=====================

This document gives what you see at the engine's pins, on the network and in
its registers. The pin and bank plan gives the ball of every port, and the
I/O timing document gives the timing of each external interface.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``lvds_clk``
     - in
     - 1
     - forwarded 200 MHz clock from the front end, LVDS25
   * - ``lvds_frame``
     - in
     - 1
     - frame lane, high for the first four bit times of a word, LVDS25
   * - ``lvds_data``
     - in
     - 4
     - data lanes at 400 Mb/s, lane n carries byte 3 - n, LVDS25
   * - ``sram_clk``
     - out
     - 1
     - SRAM clock, ``clk_core`` forwarded
   * - ``sram_addr``
     - out
     - 20
     - SRAM word address
   * - ``sram_dq``
     - inout
     - 36
     - SRAM data
   * - ``sram_bw_n``
     - out
     - 4
     - SRAM byte write enables, active low
   * - ``sram_ce_n``, ``sram_we_n``, ``sram_oe_n``
     - out
     - 1 each
     - SRAM chip enable, write enable, output enable, active low
   * - ``sram_adv_ld``
     - out
     - 1
     - SRAM advance/load, held low (load a new address every cycle)
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - RGMII transmit, 125 MHz double data rate
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - RGMII receive, 125 MHz double data rate
   * - ``phy_mdc``, ``phy_mdio``
     - out, inout
     - 1 each
     - PHY management, MDC at 2.5 MHz or less
   * - ``phy_reset_n``
     - out
     - 1
     - PHY reset, active low
   * - ``phy_int_n``
     - in
     - 1
     - PHY interrupt, active low, read in a status register
   * - ``clk_osc25``
     - in
     - 1
     - 25 MHz board oscillator
   * - ``board_reset_n``
     - in
     - 1
     - board reset, active low, asynchronous
   * - ``led``
     - out
     - 4
     - status LEDs, active high

The LEDs show, from ``led[0]``: PLLs locked, receiver locked, search
running, fault (a lost clock in the last second).

Network
-------

The engine answers ARP requests for its IPv4 address, ICMP echo requests
and UDP datagrams to port 50000. The MAC address and the IPv4 address are
registers with the defaults 02:00:5e:53:53:41 and 192.168.10.2, so that you
can set them before the host talks to the engine. The engine replies to the
source address and port of each request. It runs 1000BASE-T full duplex only.
A frame is kept only when its FCS is good, it has no ``RX_ER``, it is 64 to
1,518 bytes long with the FCS, and it is sent to the engine's MAC address
(the broadcast address for ARP only). An IPv4 packet is taken only with a
20-byte header and no fragment. Every other frame, and every frame with a
malformed header or a bad checksum, is dropped without a reply.

Every request and reply starts with the same 20-byte header. All fields are
big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Field
     - Request
     - Reply
   * - 0
     - magic
     - 0x53534131
     - 0x53534131
   * - 4
     - session
     - session identifier (zero in OPEN)
     - session identifier
   * - 8
     - sequence
     - request number
     - the request's number
   * - 12
     - opcode
     - operation
     - operation with bit 15 set
   * - 14
     - count
     - words to read or write
     - words returned
   * - 16
     - address
     - first word address
     - the request's address
   * - 20
     - payload
     - OPEN and WRITE only
     - status word, then data

The first payload word of a reply is the status: 0 for success, 1 when a bus
access ended with an error, 2 for a request with a bad opcode, count or
address range. A bus error stops the request, so no later word is accessed,
and the data from the failed word on are zero. The count field of a reply is
1 for OPEN, the request's count for READ and READ_SPECTRUM, and 0 for WRITE
and for status 2. A bus access that gets no answer within 1,024 ``clk_core``
cycles (11.4 us) is ended by the engine and counts as a bus error, with the
same reply. Every access that a working slave ends by itself takes at most 518
cycles at the engine (a register access into the sample domain that finds the
previous acknowledge still high, and the register stage of the bus), and a
spectrum or max-hold read at most 93, so only a failed slave is timed out. The
specification, section Register bus, gives the handshake and what happens to
a slave that answers after the timeout. In an OPEN, a release write that times out is
ignored like one that ends with an error. The top byte of the address must be zero, and the last
address, address + count - 1, must not pass 0xFFFFFF. A WRITE with fewer payload words than
its count gets status 2, and extra words are ignored. The UDP checksum is
zero in replies and is checked in requests when it is not zero.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Function
   * - 0x0001
     - OPEN
     - opens a new session, payload one word (the host's nonce)
   * - 0x0002
     - READ
     - reads ``count`` words (1 to 256) from consecutive addresses
   * - 0x0003
     - WRITE
     - writes ``count`` words (1 to 256) to consecutive addresses
   * - 0x0004
     - READ_SPECTRUM
     - reads ``count`` bins (1 to 256) of a held spectrum or max-hold
       trace, five bytes each with the 36-bit float in the low bits. At an
       address outside the two spectrum windows it reads the registers as
       READ does, five bytes per word (0x0053534131 at 0x000000)

Sessions and the sequence rule
------------------------------

The engine keeps one session: its identifier, the nonce of the OPEN that
started it, the sequence number L of the last executed request and one cached
reply. A board reset clears all of them, so the host must open a session
before anything else. A board reset also holds ``phy_reset_n`` low, which
drops the link, so no datagram sent before the reset is delivered after it.

An OPEN request carries a host nonce in its payload. The host must draw a new
random nonce for every OPEN, including after a restart of its own. If the
nonce equals the nonce of the current session, the engine rebuilds the OPEN
reply from its session registers and sends it again, and executes nothing.
Otherwise it starts a new session: the session counter is incremented, the
identifier becomes the nonce with bits 31 to 24 replaced by the counter, L is
set to the OPEN's sequence number, any buffer held by the previous session is
released, and the reply carries the new identifier in the session field and
the nonce as the first data word. A host that restarts while the engine keeps
running therefore takes control again with a single OPEN. The identifier
depends on the nonce, so a session opened after a board reset, when the
counter starts again, does not take the identifier of a session before it.

Any other request is dropped without a reply unless its session field equals
the current identifier. For a request of the current session the engine
compares the sequence number q with L in 32-bit serial arithmetic:

* q newer than L: the request is executed, L becomes q, and the reply is
  cached and sent.
* q equal to L: the cached reply is sent again and nothing is executed.
* q older than L: the request is dropped without a reply. A difference of
  exactly 2^31 counts as older.

A request answered with status 2 still counts as executed: L becomes its
number and its reply is cached. The OPEN's reply is the cached reply until the
next request is executed. An OPEN releases the held buffers of every
channel by writing 2 to each channel's CONTROL register, ignoring errors.

No request is therefore executed twice or out of order, and a late duplicate
of an earlier request never reaches the registers. The host should keep one
request outstanding and retry it with the same sequence number until its
reply arrives. A host that keeps two outstanding must treat a request as
closed, with an unknown outcome, once the reply to a later one arrives,
because the engine may have dropped it as older.

An OPEN delayed in the network past a later OPEN starts yet another session,
and the host sees its requests dropped. The host then opens a session again.
Nothing is executed twice in that case either, but the new session released
the held buffer, so a spectrum readout is consistent only within one session.

Register map
------------

Addresses are 24-bit word addresses. Registers are 32 bits and read as zero
in unused bits. A read of an unmapped address ends with a bus error. A
write-only register reads as zero. A write to a read-only global or channel
register is ignored without an error, and a write to a read-only receiver
register ends with a bus error.

.. list-table::
   :header-rows: 1

   * - Address
     - Region
   * - 0x000000 to 0x0000FF
     - global control and status
   * - 0x000100 to 0x0001FF
     - channels, 32 registers each
   * - 0x000200 to 0x0002FF
     - averaging unit, held buffers
   * - 0x000300 to 0x0003FF
     - SRAM test
   * - 0x004000 to 0x004FFF
     - receiver, raw capture and clock monitor
   * - 0x000800 to 0x0008FF
     - scheduler and discrimination settings
   * - 0x001000 to 0x001FFF
     - candidate list
   * - 0x002000 to 0x002FFF
     - spur list
   * - 0x100000 to 0x107FFF
     - held spectra (average trace), 4,096 bins per channel
   * - 0x108000 to 0x10FFFF
     - held max-hold traces, 4,096 bins per channel

Global registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000000
     - ID
     - R
     - 0x53534131
   * - 0x000001
     - VERSION
     - R
     - image version, 0x00060000 for the image with more timing headroom
       in the back end and the same registers (0x00050000 with the SRAM
       test and the abandoned-average count, 0x00040000 with the stop
       decided at one edge, 0x00030000 with the register bus stage and
       PHY discovery, 0x00020000 with the max-hold trace, 0x00010000
       before it)
   * - 0x000002
     - STATUS
     - R
     - bit 0 PLLs locked, bit 1 receiver locked, bit 2 input clock good,
       bit 3 sample domain out of reset, bit 4 search running, bit 5 FFT busy
   * - 0x000003
     - EPOCH
     - R
     - fault epoch in bits 7:0
   * - 0x000005
     - OVERRUNS
     - R
     - frame ring overruns, all channels
   * - 0x000006
     - ETH_STATUS
     - R
     - bit 0 link up (bit 2 of PHY register 1 at its last poll), bit 1 PHY
       interrupt (``phy_int_n`` low), bit 2 receive clock running and the
       receive side released, bit 3 PHY setup done, bit 4 PHY answered the
       scan, bits 5 and 6 receive and transmit FIFO open on the core side,
       bit 7 session open, bits 15:8 frames received and kept, bits 23:16
       frames with a bad FCS or ``RX_ER``, bits 31:24 dropped requests
       (frames dropped for lack of receive FIFO room or a closed crossing,
       and datagrams to port 50000 that were malformed or dropped by the
       session rule). The three counters run modulo 256, and only a core
       reset clears them
   * - 0x000008
     - MAC_HIGH
     - RW
     - MAC address bits 47:32
   * - 0x000009
     - MAC_LOW
     - RW
     - MAC address bits 31:0
   * - 0x00000A
     - IP_ADDRESS
     - RW
     - IPv4 address
   * - 0x00000B
     - PHY_STATUS
     - R
     - PHY address in bits 4:0, scan state in bits 9:8 (0 PHY in reset or
       waiting, 1 scanning, 2 setting up, 3 done), no PHY in bit 12 (the
       scan ended without an answer and the setup was skipped)
   * - 0x00000C
     - PHY_ID
     - R
     - identifier of the PHY found, register 2 in bits 31:16 and register 3
       in bits 15:0, zero before the scan ends and with no PHY
   * - 0x00000D
     - MDIO_COMMAND
     - RW
     - write to queue one MDIO frame: data in bits 15:0, PHY register in
       bits 20:16, PHY address in bits 25:21, bit 28 set for a write and
       clear for a read. Reads the last command accepted
   * - 0x00000E
     - MDIO_RESULT
     - R
     - data of the last read frame in bits 15:0, busy in bit 16 (set from
       the MDIO_COMMAND write until its frame has ended)

The reply to a write of MAC_HIGH, MAC_LOW or IP_ADDRESS leaves from the new
address. After a MAC_HIGH write that is the old address with only its high
half changed.

Channel registers, at 0x000100 + 32 x channel:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0
     - RETUNE
     - W
     - writing 1 retunes the channel by hand with the staged settings
       below, and a write of 1 while the search runs ends with a bus error.
       A value with bit 0 clear is ignored
   * - 1
     - OFFSET
     - RW
     - staged offset word
   * - 2
     - MODE
     - RW
     - staged decimation code in bits 2:0, gain shift in bits 7:4,
       overlap in bit 8
   * - 3
     - AVERAGES
     - RW
     - staged N in bits 10:0 (1 to 1,024)
   * - 4
     - STATE
     - R
     - current tuning in bits 7:0, settling in bit 8, waiting for spur
       list room in bit 9, overloaded in bit 10, busy in bit 11
   * - 5
     - CURRENT_OFFSET
     - R
     - offset of the current tuning
   * - 6
     - CURRENT_MODE
     - R
     - mode of the current tuning, as MODE
   * - 7
     - CANDIDATE
     - R
     - candidate list index of the current tuning, 0x3FF when tuned by hand

Settings written during a candidate take effect at the next retune.

The averaging unit's registers sit at 0x000200 + 16 x channel:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0
     - CONTROL
     - W/R
     - write 1 to hold the latest complete average, 2 to release the held
       one (a release with nothing held ends without an error). Read bit 0
       held valid, bit 1 latest valid, bit 2 average in progress (set when
       the pass of its first frame starts), bits 7:4 the low bits of the
       number of frames whose pass has ended (0 during the first pass and
       with no average in progress)
   * - 1
     - HELD_TAG
     - R
     - tuning in bits 7:0, epoch in bits 15:8, decimation code in bits
       18:16, gain in bits 23:20, overlap in bit 24, complete in bit 28,
       overloaded in bit 29
   * - 2
     - HELD_OFFSET
     - R
     - offset word
   * - 3
     - HELD_FRAMES
     - R
     - frames summed in bits 10:0, N in bits 26:16
   * - 4
     - HELD_INDEX_LOW
     - R
     - first sample index, bits 31:0
   * - 5
     - HELD_INDEX_HIGH
     - R
     - first sample index, bits 47:32
   * - 6
     - HELD_SATURATED
     - R
     - frames with saturated samples
   * - 7
     - COUNTS
     - R
     - averages completed in bits 15:0, voided in bits 31:16

HELD_TAG to HELD_SATURATED read zero, with no error, when nothing is held. A
hold with no complete average ends with a bus error, and so do a CONTROL
value other than 1 or 2, a write to a read-only register or to the spectrum
window, and an access to offsets 8 to 15 of a channel or to 0x000280 to
0x0002FF.

SRAM test registers
-------------------

The SRAM test (see the specification, section SRAM test) has its own slave
at 0x000300 + offset. It answers every access in the next cycle and never
waits on the SRAM, so it can be polled while the test runs. Registers 1 to
11 are cleared by a start and by a core reset, except DISCARDED, which only
a core reset clears.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - SRAM_TEST
     - W/R
     - write 1 to start the full test, 3 to start the quick test (steps 1
       and 2 only); read bits 1:0 state (0 idle, 1 running, 2 passed, 3
       failed), bit 2 quick (the mode of the last start), bits 6:4 step
       (while running the step in progress, after the test the step of the
       first failure, or the last step run when the test passed; 0 before
       any start)
   * - 0x01
     - FAIL_ADDRESS
     - R
     - word address of the first failing read in bits 19:0, its step in
       bits 26:24
   * - 0x02
     - EXPECTED_LOW
     - R
     - bits 31:0 of the word expected at the first failing read
   * - 0x03
     - EXPECTED_HIGH
     - R
     - bits 35:32 of the same word in bits 3:0
   * - 0x04
     - READ_LOW
     - R
     - bits 31:0 of the word read at the first failing read
   * - 0x05
     - READ_HIGH
     - R
     - bits 35:32 of the same word in bits 3:0
   * - 0x06
     - DATA_MASK_LOW
     - R
     - data lines 31:0 that differed in any failing read (the OR of
       expected XOR read over all failing reads)
   * - 0x07
     - DATA_MASK_HIGH
     - R
     - data lines 35:32 in bits 3:0, the same way
   * - 0x08
     - ADDRESS_MASK
     - R
     - bits 20:0, one per location of the address step: bit 0 for address
       0 and bit i + 1 for address 2^i; set when that location read back
       wrong
   * - 0x09
     - FAIL_COUNT
     - R
     - failing reads of all steps, saturating at 0xFFFFFFFF
   * - 0x0A
     - PROGRESS
     - R
     - word address of the last read compared, bits 19:0
   * - 0x0B
     - DISCARDED
     - R
     - frames that reached the averaging unit during a test and were
       dropped, since the core reset, saturating at 0xFFFFFFFF

A start (1 or 3) ends with a bus error, and changes nothing, while the
search runs (SEARCH_CONTROL bit 0 reads 1) or a test runs. Any other value
written to SRAM_TEST, a write to offsets 1 to 11 and an access to offsets
0x0C to 0xFF end with a bus error. A SEARCH_CONTROL write of 1 while a test
runs ends with a bus error and does not start the search.

While a test runs, every access to the averaging unit (0x000200 to 0x0002FF,
0x100000 to 0x10FFFF), READ_SPECTRUM, a header read and a hold among them,
ends in the next cycle with a bus error and never waits on the SRAM.

A typical test: stop the search, write 3 (quick) or 1 (full) to SRAM_TEST,
poll it until bits 1:0 read 2 or 3, then read FAIL_ADDRESS to ADDRESS_MASK
and FAIL_COUNT when it reads 3.

The receiver's registers sit at 0x004000 + offset. Offsets below 0x800
are in the sample domain and cross through the sample bridge, so they take
about 9 ``clk_core`` cycles. Offsets from 0x800 are the receiver's core
registers, a slave of their own that answers in one cycle. Such an access ends with a bus error when the sample
domain is in reset, and after 256 cycles when ``clk_sample`` is stopped.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - STATUS
     - R
     - bit 0 locked, bits 3:1 training step (0 load, 1 frame search, 2 slip
       search, 3 eye scan, 4 centring, 5 tracking), bit 4 eye scan done, bit
       8 capture busy, bit 9 capture done
   * - 0x001
     - LOCKS
     - R
     - locks declared in bits 7:0 and locks lost in bits 15:8, since the
       sample reset
   * - 0x002
     - BAD_WORDS
     - R
     - bad words while locked in bits 15:0, saturating
   * - 0x003
     - ALIGNMENT
     - R
     - frame position in bits 4:0, slips of lanes 0 to 3 as 3-bit two's
       complement in bits 7:5, 10:8, 13:11 and 16:14. A lane that arrives
       early has a positive slip
   * - 0x004 to 0x008
     - LANE0 to LANE3, FRAME
     - R
     - delay tap in bits 6:0, eye edge in bits 14:8, CFLAG in bit 16
   * - 0x010
     - CAPTURE
     - R/W
     - write 1 to start a capture of 1,024 words; read bit 0 busy, bit 1
       done, bits 26:16 words captured
   * - 0x011
     - CONTROL
     - W
     - write 1 to train again. A write while locked drops the lock, and that
       is handled as a lock loss: FAULTS bits 31:16 and EPOCH rise, the
       sample domain is reset and every tuned channel restarts
   * - 0x400 to 0x7FF
     - CAPTURE_DATA
     - R
     - captured words, oldest first
   * - 0x800
     - CLOCK
     - R
     - bit 0 clock lost, bit 1 clock good, bit 2 no toggle, bits 6:4 good
       windows in a row, bits 27:16 last window count
   * - 0x801
     - SEQUENCER
     - R
     - bits 2:0 step, bit 3 divider reset, bit 4 edge clock stopped, bit 5
       core halves in reset, bits 23:16 fault epoch
   * - 0x802
     - FAULTS
     - R
     - clock losses in bits 15:0, lock losses and resyncs in bits 31:16. A
       lock loss or resync is counted when the sample reset is released
       after it, 2.5 to 5 us after EPOCH rises, or as a clock loss if the
       clock is found lost first
   * - 0x803
     - RESYNC
     - W
     - write 1 to reset the sample domain as for a lock loss

Scheduler and candidate list
----------------------------

The scheduler's registers are at 0x000800 + offset, 32 bits, unused bits read as zero. A
write of a value out of range, a write to a read-only register, an access to
offsets 0x12 to 0xFF and a request with both or neither of read and write
end with a bus error.

.. list-table::
   :header-rows: 1
   
   * - Offset
     - Name
     - Access
     - Contents
   * - 0x00
     - SEARCH_CONTROL
     - RW
     - write bit 0: 1 runs the search, 0 stops it (other bits must be
       zero). The search runs until 0 is written. With every listed entry
       visited, or with CANDIDATE_COUNT 0, it takes nothing and bit 0
       stays 1. RUN while it runs has no effect. Read bit 0 running, bit 1
       a channel holds a candidate or is writing a finished candidate's
       result
   * - 0x01
     - SPUR_COUNT
     - R
     - records in the spur list, 0 to 512
   * - 0x02
     - SPUR_CLEAR
     - W
     - write 1 to empty the spur list; reads 0
   * - 0x03
     - REPEATS
     - RW
     - K in bits 3:0, 1 to 8, reset 3
   * - 0x04
     - THRESHOLD
     - RW
     - T in bits 15:0, power ratio in 8.8 fixed point, reset 528
   * - 0x05
     - WINDOW
     - RW
     - W in bits 5:0, 1 to 32, reset 32
   * - 0x06
     - GUARD
     - RW
     - G in bits 3:0, 0 to 15, reset 4
   * - 0x07
     - SEARCH_LOW
     - RW
     - first searched bin in bits 11:0, reset 410
   * - 0x08
     - SEARCH_HIGH
     - RW
     - last searched bin in bits 11:0, reset 3,685
   * - 0x09
     - OVERLAP
     - RW
     - bit 0, 1 for 50% overlap, reset 1
   * - 0x0A
     - AVERAGES
     - RW
     - N in bits 10:0, 1 to 1,024, reset 16
   * - 0x0B
     - CANDIDATE_COUNT
     - RW
     - entries in the list, 0 to 1,024, reset 0
   * - 0x0C
     - CANDIDATE_INDEX
     - RW
     - staged entry index in bits 9:0
   * - 0x0D
     - CANDIDATE_OFFSET
     - RW
     - staged offset word
   * - 0x0E
     - CANDIDATE_MODE
     - RW
     - staged decimation code in bits 2:0 (0 to 6), gain shift in bits 7:4
   * - 0x0F
     - CANDIDATE_COMMIT
     - W
     - write 1 to commit the staged entry at CANDIDATE_INDEX, with its flags
       cleared; reads 0
   * - 0x10
     - PROGRESS
     - R
     - visited entries of the list in bits 10:0
   * - 0x11
     - ABANDONED
     - R
     - averages that the discrimination unit dropped because a later
       average overwrote their stored bins during their sweep, bits 15:0,
       saturating at 0xFFFF, cleared by a core reset. Zero in normal
       operation (see the specification, section Discrimination)

REPEATS to AVERAGES are taken by a channel when it takes a candidate, so
what you write during a candidate applies from the next one.

The candidate list reads at 0x001000 + 4 x entry + word. Writes to it end
with a bus error.

.. list-table::
   :header-rows: 1
   
   * - Word
     - Contents
   * - 0
     - offset word
   * - 1
     - decimation code in bits 2:0, gain shift in bits 7:4, as
       CANDIDATE_MODE
   * - 2
     - bit 0 visited, bit 1 spur found, bit 2 overloaded, bit 3 held by a
       channel, bits 6:4 that channel. Bits 0 and 3 are never both set, and
       an entry with neither is unvisited
   * - 3
     - zero


Spectrum readout
----------------

A spectrum is read from the held buffer of a channel, at 0x100000 +
4,096 x channel + bin, with READ_SPECTRUM. You hold the latest complete
average first (CONTROL = 1), read its header and its 4,096 bins, and release
it (CONTROL = 2). The held buffer never changes while it is held, because
the averaging unit rotates only its other two buffers, so a readout that
spans any number of completed averages returns one consistent spectrum. A
spectrum read with no held buffer ends with a bus error. Each bin is the sum
of N powers in the 36-bit float format of the specification. Bin 2,048 is the
candidate offset and the bin spacing is the channel output rate divided by
4,096.

The max-hold trace of the same average is read through a second window at
0x108000 + 4,096 x channel + bin, with the same READ_SPECTRUM request and the
same hold and release rules. Each of its bins is the largest single-frame
power of the N frames, in the same float format. The held header (HELD_TAG to
HELD_SATURATED) covers both traces, so you can read them in either order, or
interleaved, within one hold. Address bit 15 selects the trace, and both
windows take the same share of the SRAM bus.

Spur list
---------

The spur list holds up to 512 records of eight words at 0x002000 +
8 x record. SPUR_COUNT (0x000801) gives the number of valid records. Records
below SPUR_COUNT never change until you clear the list, because a record is
written whole before the count is raised. Read SPUR_COUNT first and then the
records below it, and every record you read is complete. Writing 1 to
SPUR_CLEAR (0x000802) empties the list. When the list is full, a channel that
could add records waits before it retunes and shows that in its STATE, so no
record is lost.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - channel in bits 2:0, decimation code in bits 6:4, tuning in bits
       15:8, bin in bits 27:16
   * - 1
     - candidate offset word
   * - 2
     - peak sum, float bits 31:0
   * - 3
     - floor per bin, float bits 31:0
   * - 4
     - peak float bits 35:32 in bits 3:0, floor float bits 35:32 in bits
       7:4, average number in bits 23:16
   * - 5
     - first sample index of the average, bits 31:0
   * - 6
     - first sample index of the average, bits 47:32
   * - 7
     - candidate list index

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A candidate entry is committed while the scheduler reads it
     - The commit writes the whole entry in one cycle, so the scheduler
       takes either the old or the new entry, never a mix. A commit that
       lands between the scheduler's read of an entry and its take makes the
       scheduler take the new entry on its next pass. A commit of an entry
       that a channel already holds, including one in the cycle of the take,
       leaves the channel on the old entry, and the new entry is visited
       later, because a commit clears the visited flag.
   * - A spectrum or max-hold read across a buffer rotation
     - Reads of either window come only from the held buffer, which does not
       rotate. An average that completes during the read becomes LATEST and
       leaves the held buffer and its header alone.
   * - A max-hold read of a held buffer while a pass runs
     - The pass writes both traces of the accumulating buffer only. The read
       takes a free read slot like a spectrum read and returns the held
       trace.
   * - A hold in the cycle in which the last max-hold write of a final
       frame lands
     - A hold takes effect at the ``clk_core`` edge at which the averaging
       unit raises its ``ready``, which is at least three edges after the
       request reaches the unit. The average completes one edge after the
       SRAM takes its last max-hold write. A hold that takes effect at that
       write's edge, or earlier, therefore holds the average that was LATEST
       before, and one that takes effect after the completion holds the new
       average (row above). A hold request that reaches the unit in the
       cycle of the last max-hold write takes effect after the completion.
   * - A release while a max-hold read is in flight
     - As for a spectrum read, the register bus carries one access at a
       time. The read completes with the held trace, and later reads of
       either window end with a bus error.
   * - A spectrum read while the host holds a buffer
     - The averaging continues in the other two buffers. Host reads use the
       bus cycles that the averaging passes leave free and may wait for
       them, but always complete.
   * - A release while a spectrum read is in flight
     - The register bus carries one access at a time, so a release cannot
       overtake a read. The read completes with the held contents, and later
       reads end with a bus error.
   * - A held buffer or a spectrum read while the input clock is lost
     - A loss voids only the averages in progress. The held buffer, the
       latest complete average and their headers are kept with the epoch
       they were taken with, and reads of the held spectrum complete with
       the held contents during the stop and after the recovery.
   * - A hold in the cycle in which an average completes
     - The hold takes the average that is LATEST after the completion.
   * - A register access into the sample domain while ``clk_sample`` is
       stopped or in reset
     - The access ends with a bus error at once when the sample domain is
       in reset, as soon as a sample reset starts while the access waits,
       and otherwise after 256 ``clk_core`` cycles without an answer. A
       stopped clock is detected well within 256 cycles, so during a stop
       the error comes with the sample reset. An access that arrives while
       the acknowledge of the previous one is still high waits up to 256
       cycles for it to fall and ends with a bus error if it does not. If
       it falls in time, the access starts its own handshake and may wait
       up to 256 cycles more, 516 cycles in all at the command engine. An access that
       times out while ``clk_sample`` runs slow may still be carried out in
       the sample domain.
   * - A register access that its slave never answers
     - The command engine drops ``read`` and ``write`` after 1,024
       ``clk_core`` cycles without ``ready`` and answers with status 1,
       zeros from that word on and no later access. The decoder remembers
       the slave, and every access to it ends at once with a bus error until
       the slave's ``ready`` comes, which the decoder absorbs, or the slave's
       domain is reset. A late ``ready`` is therefore never taken as a later
       access's answer.
   * - A slave's ``ready`` around the cycle in which the decoder sees the
       request fall after a timeout
     - One cycle or more before it: the decoder takes the answer and the
       engine, which ignores ``ready`` for four cycles after a timeout,
       drops it. In that cycle: the decoder absorbs it. After it: the slave
       is remembered until the ``ready`` comes. In every case the next
       access to that slave and to any other gets its own answer
       (specification, section Register bus).
   * - RESYNC while the sample bridge is remembered
     - RESYNC goes to the receiver's core registers, a separate slave, so it
       is taken. The reset of the sample domain's core halves clears the
       bridge's mark, and the bridge takes an access again in the first
       ``clk_core`` cycle after they are released.
   * - A bring-up MDIO access while the link poll runs
     - The access waits for the poll frame in progress to end, runs next,
       and the poll then goes on. MDIO_RESULT bit 16 is set for at most two
       frames (5,120 ``clk_core`` cycles). A second MDIO_COMMAND write while
       busy ends with a bus error and is not queued.
   * - An access in the first ``clk_core`` cycle after a core reset, through
       the bus stage
     - The stage is cleared by the core reset, so it carries no request from
       before the reset. A request that the engine raises in the first cycle
       after the reset reaches the decoder one cycle later and completes
       normally.
   * - A repeated, delayed or reordered request
     - The sequence rule above decides: executed once, answered from the
       cache, or dropped.
   * - A spur list read while records are added
     - Records below SPUR_COUNT are complete and never change. A read of a
       record at or above SPUR_COUNT in the cycle in which the list memory
       is read returns zero, also when that record is added while the read
       is in progress.
   * - A spur record added in the cycle of a SPUR_CLEAR
     - The clear takes effect first and the record becomes record 0, so
       SPUR_COUNT reads 1 afterwards.
   * - A spur list that is full
     - Channels wait for room before they retune. No record is dropped.
   * - Settings written during a candidate
     - They are latched at the next retune.
   * - A write to a channel's staged settings while the scheduler runs
     - The scheduler uses the candidate list, not the staged settings. The
       staged settings are used only by a manual RETUNE.
   * - Averaging passes and host spectrum reads on the SRAM bus
     - The averaging pass gets every bus cycle it asks for. A host read
       takes a read slot that the pass leaves free, and once it has waited
       40 ``clk_core`` cycles the pass skips one read slot for it. A pass
       reads and writes only the accumulating buffer of its channel, and
       host reads address only a held buffer, which is never an
       accumulating one, so the order between them is free. The
       discrimination unit does not use the SRAM bus. It takes the sums of
       the final pass as they are written.
   * - Two averaging passes on one buffer
     - The first read of a pass is issued only after the last write of the
       previous pass, so a read never overtakes a write of the same address.
   * - Register accesses from more than one requester
     - The command processor is the only master of the register bus. It
       issues one access at a time and waits for its ``ready`` before the
       next, and no unit inside the engine drives the bus, so accesses
       never overlap. The release writes of an OPEN run inside that
       request.
   * - Frames of several channels ready for the FFT
     - The arbiter serves one frame per turn, round robin from the channel
       after the one it served last. A frame whose tuning number is not the
       channel's current tuning is released unread and uses up that
       channel's turn. A frame that has started is read to its end unless
       the input clock is lost.
   * - A host read of a candidate list entry while the scheduler scans
     - The host read takes the list's read port, and the scan waits one
       cycle. A channel's result for the same entry is written only after
       the host read, so the read returns the entry as it was before the
       result. Word 2 takes the flags and the holder bits at the same edge,
       so a result written in any cycle around the read shows the entry as
       held (before the result) or visited (after it), never as neither.
   * - A channel finishes a candidate whose entry is being committed
     - The commit wins. The channel's result (visited, found, overloaded) is
       not written and PROGRESS does not count it, so the committed entry
       stays unvisited and is taken later.
   * - CANDIDATE_COUNT written while the search runs
     - An entry is taken only if its index is below CANDIDATE_COUNT as it
       was one cycle before the take. A channel that holds an entry at or
       above a lowered count keeps it to its end, and its result is written
       to the list.
   * - A manual RETUNE in a cycle in which the scheduler requests a retune
       of the same channel
     - The scheduler's retune is taken. The RETUNE write ends without an
       error and has no effect.
   * - A manual RETUNE while the search runs
     - While SEARCH_CONTROL bit 0 reads 1, the write ends with a bus error
       and has no effect. After the search is stopped, no channel holds a
       candidate, so averages under a manual tuning are never judged. Bit 1
       reads 1 only while a finished candidate's result is being written.
   * - A stop written around the release of a candidate's last judgement
     - The scheduler and the discrimination unit decide the stop at the same
       ``clk_core`` edge, the second after the write is decoded. A
       judgement released at or before that edge (the edge that raises
       ``judged_valid`` for it) finishes its candidate: the
       result is written to the list, PROGRESS counts it and its records
       are listed, even though all three happen after the stop. A judgement
       due after the edge releases nothing, and its candidate stays
       unvisited and not held. The candidate list, PROGRESS and the spur
       list agree for a stop written in any cycle.
   * - RUN written before an average begun before the stop has been judged
     - The stop has already dropped every candidate, and a channel that
       takes a candidate after the RUN gets a new tuning number. The old
       average's tuning is not the one issued for the candidate its channel
       holds at the release, so it is not counted and releases nothing.
   * - A stop while a channel's retune waits in the control block or in its
       mailbox
     - A request not yet accepted by the stop edge is withdrawn. An accepted
       retune is delivered, and the channel moves to the dropped candidate's
       tuning, but its averages are never counted. A later RUN issues a new
       tuning for the candidate that the channel takes.
   * - A second retune of a channel before the first is acknowledged
     - The control block keeps one pending retune per channel. A retune
       that has not yet been sent to the sample side is replaced by the
       newer one and is never delivered, and its tuning number is skipped.
       A retune that has been sent is delivered unless a sample reset cuts
       it, and the newer one follows after its acknowledge. Frames of a
       replaced or superseded tuning are dropped because their tuning
       number is not current.
   * - A frame that finds the receive FIFO full
     - The frame is dropped whole, without a reply, and counted in
       ETH_STATUS bits 31:24. Frames already in the FIFO are kept and
       executed in order. Repeat the request with the same sequence number.
   * - Replies, ARP replies and echo replies on the transmit path
     - The command processor takes one received frame at a time, in
       arrival order, and writes its whole reply into the transmit FIFO
       before it takes the next one. Replies of every kind therefore leave
       in the order of their requests and never interleave.

Resets
------

Each reset of the clock and reset plan can occur on its own while the engine
runs. The table gives what you see on the network and in
the registers in each case, what is lost, and when the part behind the reset
takes its first access again. No port takes a transfer while the logic
behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What you see
     - What is lost
     - First access taken
   * - Board reset (``board_reset_n`` low) or a loss of the core PLL's lock
     - ``phy_reset_n`` goes low at once and rises 10 ms after the core reset
       ends, so the link drops. Every register returns to its reset value,
       so EPOCH, FAULTS and COUNTS read zero and the channels are untuned.
       STATUS bit 0 and ``led[0]`` are low while a PLL is out of lock.
     - The session with its cached reply, every request in flight, every
       average in progress or held, and the tunings. You must open a new
       session and retune the channels.
     - The register bus takes an access in the first ``clk_core`` cycle after
       the core reset ends. It reaches the decoder through the bus stage
       one cycle later. The receive side is released 64 toggles of
       ``rgmii_rxc`` divided by 16 (about 4.1 us) after ``phy_reset_n``
       rises, and a frame whose preamble is on the pins at the first
       ``rgmii_rxc`` edge after that is received.
   * - Loss of the transmit PLL's lock
     - Replies built or being sent while the transmit side is in reset are
       lost. STATUS bit 0 and ``led[0]`` are low while the PLL is out of
       lock. The session, the registers, the fault epoch and the averages
       are kept.
     - The replies to requests executed during the reset. Repeat such a
       request with the same sequence number to get its cached reply.
     - The transmit FIFO takes a reply once both of its halves report reset
       done.
   * - Lost ``rgmii_rxc`` (core watchdog)
     - The receive side is reset when ``rgmii_rxc`` divided by 16 has not
       toggled for 32 ``clk_core`` cycles. A frame that the engine is already
       reading is executed to its end and answered before the FIFO's read
       side is reset. The session, the registers and the averages are kept.
     - The frame on the wire when the clock stopped, every frame received
       but not yet taken by the engine, and every frame that arrives before
       the release. Repeat such a request with the same sequence number.
     - The receive side is released after 64 toggles in a row of the divided
       clock (about 4.1 us). A frame whose preamble is on the pins at the
       first ``rgmii_rxc`` edge after the release is received and executed.
   * - Sample reset after a lost input clock, a loss of receiver lock or a
       RESYNC
     - EPOCH rises by one, ``led[3]`` lights, and every tuned channel restarts
       with a new tuning number without your action. Sample-domain registers
       end with a bus error while the reset lasts. The session, the core
       registers and requests in flight are kept.
     - Every average in progress and the frames in the rings and in the
       FFT.
     - The register bridge takes an access in the first ``clk_core`` cycle
       after the core halves of the sample-domain crossings are released.
