Bring-up and production test
============================

You bring a board up with the client ``host/ssa_client.py``, a Python 3
program that needs only the standard library. It speaks the host protocol of
the interface description over UDP. Every command opens its own session with
a new random nonce, sends one request at a time and waits for its reply. A
request that gets no reply is sent again with the same sequence number, and
the engine answers such a copy from its cache without executing it again, so
a retry never writes a register twice. A reply that belongs to an earlier
request (a late copy) is ignored.

Because an OPEN releases every held buffer, the ``spectrum`` command holds,
reads and releases a channel within its own session.

Connecting
----------

The engine answers at 192.168.10.2 on UDP port 50000 (MAC address
02:00:5e:53:53:41) and runs 1000BASE-T full duplex only. Give your host an
address in 192.168.10.0/24 on a gigabit port. The options come before the
command, and each has an environment variable so that a test station can set
it once.

.. list-table::
   :header-rows: 1

   * - Option
     - Variable
     - Default
     - Meaning
   * - ``--host``
     - ``SSA_HOST``
     - 192.168.10.2
     - engine address
   * - ``--port``
     - ``SSA_PORT``
     - 50000
     - engine UDP port
   * - ``--timeout``
     - ``SSA_TIMEOUT``
     - 0.5
     - seconds to wait for a reply before the request is sent again
   * - ``--retries``
     - ``SSA_RETRIES``
     - 3
     - times a request is sent again before the command gives up
   * - ``--verbose``
     -
     -
     - report the session, every retry and every ignored reply on stderr

The exit status tells a script how a command ended.

.. list-table::
   :header-rows: 1

   * - Status
     - Meaning
   * - 0
     - done, and every value the command judges was good
   * - 1
     - no reply after every retry, or a reply that breaks the protocol
   * - 2
     - a request ended with a bus error or was refused (status 1 or 2)
   * - 3
     - the command ran, and the board failed it (wrong ID or VERSION, no
       PHY, SRAM test failed, search not finished in time)

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``id [--expect-version WORD]``
     - reads ID, VERSION, STATUS, EPOCH, OVERRUNS and ETH_STATUS
   * - ``status``
     - global status, the search and every channel's tuning and COUNTS
   * - ``read ADDRESS [COUNT]``, ``write ADDRESS VALUE...``
     - any register, by word address or by name (``THRESHOLD``)
   * - ``phy [--wait SECONDS]``
     - PHY_STATUS and PHY_ID, waiting for the scan to end
   * - ``mdio read REGISTER``, ``mdio write REGISTER VALUE``
     - one MDIO frame through MDIO_COMMAND, polling MDIO_RESULT, at the
       address the scan found or at ``--phy``
   * - ``receiver [status | train | capture | resync]``
     - the receiver's registers, training again, a raw capture of 1,024 words
       (``--output`` for a CSV file) and RESYNC
   * - ``sram-test [--quick | --full | --read-only]``
     - runs the SRAM test and decodes its registers
   * - ``retune CHANNEL``
     - staged settings (``--frequency`` or ``--offset``, ``--decimation``,
       ``--gain``, ``--averages``) and RETUNE
   * - ``spectrum CHANNEL --output FILE``
     - hold, header, both traces with READ_SPECTRUM, release
   * - ``candidates [list | add | load FILE]``
     - the candidate list
   * - ``search [progress | settings | run | stop | wait]``
     - the search registers, with ``wait`` polling PROGRESS until every
       candidate is visited
   * - ``spurs [--output FILE | --clear]``
     - the spur list, decoded

First power-up
--------------

Work through the steps in order. Each step assumes that the ones before it
passed. Balls and banks are in the pin and bank plan.

LEDs
~~~~

Before the host talks to the board, look at the LEDs.

.. list-table::
   :header-rows: 1

   * - LED
     - Expected
     - Otherwise, look at
   * - ``led[0]`` (P22), PLLs locked
     - lit within milliseconds of power-up
     - the 25 MHz oscillator on ``clk_osc25`` (C25) and ``board_reset_n``
       (P23), which must be high
   * - ``led[1]`` (P21), receiver locked
     - lit once the front end is connected and sending
     - the front end and the LVDS inputs (receiver step below)
   * - ``led[2]`` (N23), search running
     - dark
     -
   * - ``led[3]`` (R23), fault in the last second
     - dark
     - a front-end clock that stops or a receiver that loses lock, over and
       over

Network and identity
~~~~~~~~~~~~~~~~~~~~

``ping 192.168.10.2`` must be answered. Then run::

   ssa_client.py id --expect-version 0x00060000

.. list-table::
   :header-rows: 1

   * - Value
     - Expected
     - A wrong value points to
   * - ID
     - 0x53534131
     - another image in the FPGA
   * - VERSION
     - 0x00060000
     - an older bitstream in the configuration flash
   * - STATUS
     - 0x0000000F with the front end attached, 0x00000001 without it,
       because bits 1 to 3 need the front end's clock
     - bit 0 low: a PLL out of lock (oscillator). Bits 1 to 3 low with the
       front end attached: see the receiver step
   * - EPOCH, OVERRUNS
     - 0 and 0
     - EPOCH above 0: the front end's clock was lost or the receiver lost
       lock since the reset
   * - ETH_STATUS bits 7:0
     - 0xFD (link up, receive clock running, PHY set up, PHY answered, both
       FIFOs open, session open), 0xFF while ``phy_int_n`` is low
     - bit 4 low: the PHY did not answer the scan (next step). Bits 31:24
       rising: frames dropped for lack of receive FIFO room or a closed
       crossing, malformed datagrams to port 50000, or requests dropped by
       the session rule

No reply at all means that the link is down. ``phy_reset_n`` (E23) rises
10 ms after the core reset, and the engine then asks the PHY for 1000BASE-T
full duplex only, so a host port that cannot run at 1 Gb/s never gets a
link. Check the RGMII group in bank 2 (``rgmii_rxc`` on N21) and the PHY's
supplies and straps. The MDIO setup values are assumed until the PHY of the
board is chosen.

PHY and MDIO
~~~~~~~~~~~~

::

   ssa_client.py phy --wait 1
   ssa_client.py mdio read 1
   ssa_client.py mdio read 2
   ssa_client.py mdio read 3

.. list-table::
   :header-rows: 1

   * - Value
     - Expected
     - A wrong value points to
   * - PHY_STATUS bits 9:8
     - 3 (done)
     - still 0 more than 17 ms after the reset, which is the 10 ms PHY
       reset, the 5 ms wait and the scan: ``phy_reset_n`` (E23) held low
   * - PHY_STATUS bit 12
     - 0
     - 1 (no PHY answered): ``phy_mdc`` (F25), ``phy_mdio`` (F26) and its
       pull-up, the PHY's reset and supply
   * - PHY_STATUS bits 4:0
     - the PHY address strapped on the board
     - a strap pin of the PHY
   * - PHY_ID
     - the identifier of the PHY fitted
     - another part fitted, or a marginal MDIO line
   * - MDIO register 1
     - bit 2 (link status) set
     - no link partner at 1 Gb/s
   * - MDIO registers 2 and 3
     - the two halves of PHY_ID
     - a marginal MDIO line (PHY_ID comes from the scan)

Receiver
~~~~~~~~

With the front end connected and sending, run ``ssa_client.py receiver``.

.. list-table::
   :header-rows: 1

   * - Value
     - Expected
     - A wrong value points to
   * - CLOCK
     - clock good, last window count 245 to 255 (250 nominal)
     - no toggle: the ``lvds_clk`` pair (H2/H1) or the front end. A count
       outside 245 to 255: the front end's clock is not 200 MHz
   * - STATUS
     - locked, training step 5 (tracking)
     - training that never leaves frame search: the frame pair (H3/J3).
       Slip search: one of the data pairs (K2/J1, K3/L3, L2/M1, K1/L1)
   * - LANE0 to LANE3, FRAME
     - a tap away from both ends of the 128 taps on every lane
     - a tap near 0 or 127, or an eye edge far from the other lanes': that
       pair's routing, or its termination, which needs bank 6 at 2.5 V
   * - LOCKS, BAD_WORDS, FAULTS
     - 1 declared and 0 lost, 0, 0
     - locks lost or bad words that keep rising: a marginal eye on one lane

Then capture 1,024 raw words and compare them with what the front end sent::

   ssa_client.py receiver capture --output capture.csv

SRAM
~~~~

The SRAM test runs only while the search is stopped, and a start ends every
hold. Run the quick test first, then the full test (48.8 ms at 90 MHz)::

   ssa_client.py sram-test --quick
   ssa_client.py sram-test --full

Both must print ``SRAM test passed``. On a failure the client names the
lines from the registers, and the first failing step tells you what to
believe.

.. list-table::
   :header-rows: 1

   * - The client reports
     - Points to
   * - step 1 fails, one line in ``failing data lines``
     - that ``sram_dq`` line stuck (read 0 where 1 was written, or the
       reverse), bank 1
   * - step 1 fails, two lines, ``they may be shorted``
     - a short between those two ``sram_dq`` lines
   * - step 1 fails, ``all nine lines of lane k``
     - ``sram_bw_n[k]`` stuck, which sits next to its lane in bank 1
   * - step 2 fails, ``sram_addr[i] is stuck at 0 or at 1``
     - that address line, bank 0 (``sram_addr[0]`` on B11 to
       ``sram_addr[19]`` on E6). Lines 18 and 19 are tested too
   * - step 2 fails, two or more address lines named
     - a short between the named address lines
   * - step 3 (march) fails, data and address lines passed
     - one or a few bad words at the failing address, so the SRAM itself
   * - step 1 fails and the address step also failed
     - judge only the data lines. A data fault fails the address step by
       itself, so repeat the test once they pass

Registers and a first spectrum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Write a register and read it back, then restore it::

   ssa_client.py write THRESHOLD 0x2F5
   ssa_client.py read THRESHOLD
   ssa_client.py write THRESHOLD 528

The read must return ``0x000804 0x000002f5``. Then take an average on
channel 0 and save it::

   ssa_client.py retune 0 --frequency 1.2e6 --averages 4
   ssa_client.py status
   ssa_client.py spectrum 0 --output channel0.csv

The tuning number printed by ``retune`` rises by one, and channel 0's COUNTS
show completed averages and none voided. Voided averages point to word
errors (BAD_WORDS) or clock losses (FAULTS). Averages that never complete,
with the receiver locked, point to the SRAM, so run the SRAM test again.

The spectrum file starts with the held header as ``#`` lines (tuning,
epoch, decimation, gain, overlap, offset, frames, N, first sample index,
saturated frames), followed by one row per bin.

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - ``bin``
     - 0 to 4,095, bin 2,048 at the offset
   * - ``frequency_hz``
     - offset plus (bin - 2,048) times the output rate over 4,096
   * - ``average``, ``max_hold``
     - the 36-bit float words as read
   * - ``average_value``, ``max_hold_value``
     - the same as numbers (mantissa times 2 to the exponent); the average
       is the sum of N powers

Production test
---------------

A production station runs the sequence below against a reference source
with known spurs, and a board passes when every command exits with 0 and its
spur list matches the reference board's. ``candidates.csv`` has a header
line and one candidate per row, with ``frequency_hz`` or ``offset``,
``decimation`` and ``gain`` columns.

::

   ssa_client.py id --expect-version 0x00060000
   ssa_client.py phy --wait 1
   ssa_client.py receiver
   ssa_client.py sram-test --full
   ssa_client.py search settings --repeats 3 --averages 16
   ssa_client.py candidates load candidates.csv
   ssa_client.py search run
   ssa_client.py search wait --limit 60
   ssa_client.py spurs --output spurs.csv
   ssa_client.py search stop

``receiver`` prints its values without judging them, so compare them with
the table of the receiver step. The spur file has the eight raw words of
each record followed by the decoded channel, candidate, bin, frequency, peak
over floor in dB, average number, tuning and first sample index.

Running against the simulated image
-----------------------------------

The top-level testbench can stand in for a board. Started with ``--bridge
PORT`` (0 takes a free port), it runs the image continuously and wraps every
datagram from a client on 127.0.0.1 in an Ethernet, IPv4 and UDP frame to the
engine, and sends every UDP reply back to the client's address. It prints
the two ports it took and ``bridge: ready`` once the receiver has locked.
It places a PHY model at MDIO address 3 (``--phy`` to move it, -1 for none)
and moves the PHY reset and the wait after it to their last 100 us. Only UDP
is bridged, so ARP and ping are not.

A second socket takes one text command per datagram and answers ``ok`` or
``error``. A drop or repeat rule is used once, by the next datagram in its
direction that has its opcode (``open``, ``read``, ``write``, ``spectrum``
or ``any``) and address.

.. list-table::
   :header-rows: 1

   * - Command
     - Effect
   * - ``drop request|reply [OPCODE [ADDRESS]]``
     - drops the next matching request before the engine, or the next
       matching reply after it
   * - ``repeat request|reply [OPCODE [ADDRESS]]``
     - sends the next matching request to the engine twice, or the reply to
       the client twice
   * - ``count ADDRESS``
     - register bus reads and writes of that address since the start
   * - ``fault KIND ...``
     - a board fault in the SRAM model: ``data-stuck LINE LEVEL``,
       ``data-short LINE LINE``, ``byte-write-stuck LANE LEVEL`` (1 is
       inactive), ``address-stuck LINE LEVEL``, ``address-short LINE LINE``,
       ``bad-word ADDRESS BIT LEVEL`` or ``none``
   * - ``expect CHANNEL TUNING INDEX FILE``
     - writes the model's average and max-hold traces of that average in the
       spectrum file's layout
   * - ``spurs FILE``
     - writes the model's spur records, words 0 to 6
   * - ``stats``
     - simulated time, datagrams forwarded, dropped and repeated, averages
       compared and checks failed
   * - ``quit``
     - ends the run with the bench's checks over the whole run

The bench gives its model the settings that the client writes (each
channel's AVERAGES, the scheduler's settings, SEARCH_CONTROL and the SRAM
test's start), as the bus carries them. It ends the run with a failure after
600 s without a datagram (``BRIDGE_IDLE_S``). A request takes a few
milliseconds of wall time, so give the client ``--timeout 4``. The simulated
time at which a request reaches the engine depends on the host's wall clock,
so two runs see different input data (two search runs listed 20 and 28
spurs), and each run is compared with its own model.

Two scenarios use it, and each ends with ``N passed, N failed``:

* ``tests/client/bringup.sh`` (check ``client-bringup``) runs the first
  power-up steps: identity, status, PHY and MDIO, receiver and capture, the
  quick SRAM test on a clean memory and on five board faults, a register
  write and read, a RETUNE with a dropped request, with a dropped reply and
  with a repeated request, and a first average of channel 7. A RETUNE raises
  the channel's tuning number by one and the bench counts the bus writes to
  RETUNE, so each case shows exactly one execution. ``--expect-id``,
  ``--expect-version`` and ``--expect-phy`` change the expected values.
  ``CLIENT_PLANT=fault`` puts the stuck data line one line away from the
  one expected, and ``CLIENT_PLANT=twice`` writes RETUNE once more after
  each dropped or repeated case, and the scenario must then fail.
* ``tests/client/search.sh`` loads ``tests/cases/client_candidates.csv``,
  runs a search with K = 2 and N = 1, compares the spur list and both traces
  of a held average with the model word for word, and is run for a release.
  ``CLIENT_PLANT=spur`` or ``CLIENT_PLANT=bin`` flips one bit of the
  client's file before the comparison, which must then fail.

Both end with the bench's own checks over the run. Neither runs the full
SRAM test, nor a board reset or a lost link while the client runs.
