Protocol models
===============

Three Murphi models check the places where requests meet. The first is the
host request and reply protocol of the command processor. The second is the
averaging pipeline, cycle by cycle, with its buffer rotation and the host's
reads. The third is the register bus through its stage, cycle by cycle, with
the engine's timeout and the decoder's remembered slaves. All are checked by
explicit-state search with rumur.

Running the models
------------------

You run them with ``make model``, which takes about five minutes and is not
part of CI. It runs the driver ``model/murphi/run_model.sh`` on each model and
then on eleven broken variants in ``tests/cases``. The driver generates the
verifier with rumur, compiles it with ``cc -O2 -mcx16``, runs it on three
threads and prints its progress every ten seconds, the hit count of every
cover, the first error and a final line:

.. code-block:: text

   model host_protocol: PASS states=1563525 rules=10450864 seconds=28

A run fails when the verifier reports an error, a deadlock or a liveness
violation, when a cover is never reached, when it runs past 300 seconds
(generation and compilation included), or when rumur, the compiler or the
model file is missing. A cover names a scenario that the search must reach,
so that no property passes only because its case never occurs. A broken
variant must fail on the property named in the makefile. The driver then
prints FAIL and the target passes. Build products go to ``build/murphi``.

.. list-table:: Results of ``make model`` (three threads)
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Seconds
   * - Host protocol, one request outstanding
     - 1,563,525
     - 10,450,864
     - 25
   * - Host protocol, two requests outstanding
     - 4,030,295
     - 29,195,148
     - 66
   * - Averaging pipeline
     - 2,893,872
     - 19,107,952
     - 153
   * - Register bus
     - 207,091
     - 6,626,912
     - 16

Every broken variant failed within 15 seconds. Their state counts change
from run to run because the threads race to the first error.

Host request and reply protocol
-------------------------------

The model contains one host, the engine's command processor and the network
between them. Each direction of the network is an unordered set of datagram
slots. Any datagram in it can be delivered, lost or duplicated, so datagrams
are also delayed and reordered. The engine keeps its session, the sequence
number L of the last executed request, one cached reply and a session count.
The host opens a session with a nonce, issues its commands, retries a
command that has no reply, and can crash and open again with a new nonce.
The engine takes a board reset at any point.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Value
   * - Sequence modulus (serial comparison valid below a distance of 4)
     - 8
   * - Sequence number of every OPEN
     - 6
   * - Commands per session
     - 3
   * - Requests outstanding at the host (W)
     - 1, and a second run with 2
   * - Datagram slots per direction
     - 2
   * - Duplications in all
     - 1
   * - Host nonces, host crashes, board resets
     - 3, 1, 1

Two slots are the least at which a late copy of command 1 and command 2 are
in flight together. Every session starts at 6, so three commands cross the
wrap from 7 to 0, and a host that starts again reuses the numbers of its
last session, which is the worst case for the engine.

The engine follows the sequence rule of the Interface description (section
Sessions and the sequence rule) with one change, described below under
findings: a session is named by the nonce of its OPEN together with the
count, and a command is dropped unless both match. A board reset clears the
session, L and the cache and sets the count to 0.

The host matches a reply on its session and sequence number. It discards a
reply of another session, an OPEN reply it is not waiting for and a late
copy of a reply it already has. A reply in its own session to a number it
never sent is an error of the model. The host gives up a session only when
the engine no longer has it, which stands for its timeout. An early give-up
is the same as the crash, which can happen at any time.

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - No command runs twice, and commands of a session run in issue order
     - assertion at execution against the highest executed index of the
       host's nonce
   * - Only a command of the current session runs
     - assertion at execution
   * - The host takes as the answer only the reply that its own request
       produced
     - assertion on the reply's tag, which names the executed request and is
       not on the wire
   * - The serial comparison with L gives the true order for every command
       of the current session in flight
     - invariant
   * - While host and engine share a session, the engine has executed all
       but at most W of the host's commands
     - invariant ``a live session never goes back``
   * - The host can always get back to no request outstanding
     - liveness, except for a host that has used its last nonce in a session
       the engine has dropped
   * - No state other than the finished one has no move
     - deadlock detection in stuck mode

rumur's liveness check finds, from every reachable state, a path to a state
with the property. It shows that the host can always finish when the network
stops losing datagrams. It does not show that a fair but lossy network lets
it finish, because rumur checks no fairness.

Findings
~~~~~~~~

A session count that a board reset restarts names the first session after
the reset like the first session before it. A host retries its command in
the old session after the reset, gives up, and opens a new session, which
gets the same count. The late retry then runs in the new session, and its
reply answers the new session's command of the same number
(``murphi_bad_host_session``). The session must therefore be named by the
OPEN's nonce together with the count, and the host must use a new random
nonce for every OPEN, after a restart too. A host that carries its sequence
numbers on across sessions avoids the case only while it does not restart.

The engine keeps nothing over a board reset, so it cannot tell an OPEN that
was sent before the reset from a new one. A retried OPEN that outlives the
reset opens the same session again with L back at the OPEN's number, and a
late copy of an executed command would run again
(``murphi_bad_host_reset``). The model therefore drops every datagram in
flight at a board reset. The board reset must hold the PHY in reset
(``phy_reset_n``), so that the link drops and no earlier datagram arrives
after it.

A delayed OPEN of an earlier session opens a new session and ends the live
one. Nothing runs twice, but the live host's commands are dropped until it
opens again. Because an OPEN releases the held buffer, the host must then
hold again and restart a spectrum readout from its first bin. Delayed OPENs
raise the count quickly (the model reaches 9 from three nonces), but a
32-bit count does not wrap in practice.

With two requests outstanding (W = 2) the engine still runs no command twice
and none out of order, but a command overtaken by a later one is dropped,
and the cache keeps only the later reply, so the host cannot learn whether
the overtaken one ran. The host must close it with an unknown outcome when a
later reply arrives. A host that keeps retrying it never gets back to idle,
which the liveness check shows when that rule is taken out. The host should
keep one request outstanding.

Decisions
~~~~~~~~~

* An OPEN repeated with the current nonce is answered with an OPEN reply
  rebuilt from the session registers. The cache holds only the last reply,
  which after the first command is no longer the OPEN's.
* The host discards every reply that matches no command it has outstanding
  in its session. A reply in its own session to a number it never sent is
  an error of the model, and the search never reaches one.
* With two requests outstanding, a reply closes every older outstanding
  command with an unknown outcome.
* A datagram sent into a direction whose slots are all taken is lost, like
  any other loss.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* What commands do. A command is only a number, so the held buffer and
  spectrum reads are not part of this model.
* Time. Timeouts, datagram lifetimes and the length of a board reset are
  not modelled, and the host may retry at any time. It retries only a
  command that has no copy in flight. Further copies come from the
  duplication rule.
* Old datagrams. No datagram is more than three numbers behind L, so the
  serial comparison is valid by the model's size. The 32-bit field makes it
  valid for any datagram younger than 2^31 requests.
* Framing, checksums, ARP and the MAC. A datagram arrives whole or not at
  all.
* A host that reuses a nonce. The ghost tags assume that every OPEN has its
  own nonce.

Averaging pipeline
------------------

The model follows one channel (channel 0) cycle by cycle. The channel has
three buffers that take the roles accumulating (ACC), latest (LATEST), held
(HELD) and free. A word address is a buffer, a bin and a trace, the average
or the max-hold trace. A frame carries a tag (two values), a saturated flag
and a void flag. The first frame of an average writes the average word of
its bin and then the max-hold word, with no read. A later frame reads the
average word and then the max-hold word, one per cycle when the FFT output
has a bin ready, and writes them back in the same order. The data phase comes
two cycles after the address, the sum or the compare takes one cycle and the
write-back is issued in the next cycle, so every word is written three cycles
after its read. One access enters the bus each cycle: the write-back first,
then the next word of the frame, then the host port. With nothing else on
the bus a pass is two reads, one idle cycle and two writes, and the next
frame's first read comes two idle cycles after the last write. That is the
67-cycle period of the specification (section Averaging and the SRAM) cut
down to one bin.

A word holds the number of frames that went into it, their tag, whether any
was saturated, and its trace. The sum and the maximum of the same frames
differ only in value, which the model does not follow, so both traces use
the same record. A header holds the tag, the frames summed, the overloaded
flag and the complete flag, and it covers both traces of its buffer.

Channel 1 is present as traffic only. Its frames take the frame input and
its reads, write-backs and host reads take bus cycles, but its buffers are
not followed. The host can hold, release and read either trace of the held
buffer, and a fault (``void_all`` with ``abort``) can come in any cycle.

.. list-table:: Sizes
   :header-rows: 1

   * - Item
     - Value
   * - Channels followed, channels as traffic
     - 1, 1
   * - Buffers per channel
     - 3
   * - Bins per frame, traces per bin
     - 1, 2
   * - Frames per average (N)
     - 2
   * - Tags
     - 2
   * - Bus latency, adder latency (cycles)
     - 2, 1

One bin with two traces is the smallest size at which requests collide. A
pass then has two words in a fixed order and ends on the later one, and the
next pass reads both again. A second bin only adds words that share no
address with the first. The first release's model had two bins of one trace,
which has the same shape, and the search reaches the same number of states.
The max-hold trace therefore brings no new interleaving at this size. It
changes where the pass ends and what the host may read.

The number of frames is not bounded. The search covers every sequence of
frames, holds and releases, so rotation twice and more is reached (covers
``finished average replaces latest`` and ``hold replaces held``).

.. list-table:: Properties
   :header-rows: 1

   * - Property
     - Checked as
   * - No buffer has two roles, and every buffer is in exactly one role or
       free
     - invariant on the three role registers
   * - The host reads only its held buffer, and a write never lands in a
       latest or held buffer
     - assertions at the host read's issue and at every write's data phase
   * - Every word that the host reads, in either trace, is N frames of one
       tag, with the saturation that its header shows
     - assertion at the read's data phase against the header taken at
       issue
   * - Every latest or held buffer is complete, with N frames of the
       header's tag and overloaded flag in both traces of every bin
     - invariant
   * - A read-modify-write reads its own trace's word of exactly the earlier
       frames of its average, and never a word left by an earlier average
     - assertions at the data phase
   * - No read is issued while a write of the same word, or a read whose
       write-back is still to come, is in flight, the write-back never
       overtakes its own read, and the average word of a bin lands before
       its max-hold word
     - assertions at issue and at the data phase
   * - A free buffer is always there to open an average
     - invariant, and an assertion when an average opens
   * - A host read is served once frames stop, and the pipeline drains
     - liveness
   * - No state has only moves back to itself
     - deadlock detection in stuttering mode

A void frame issues no access, so no void frame reaches a sum by
construction.

Decisions
~~~~~~~~~

These are the rules the model needed. The RTL must follow them. The
outcomes at the ports are given in the Interface description (section Where
requests meet).

* A pass ends when the max-hold write of its last bin lands in the SRAM, two
  cycles after the address, not when the write is issued. The average
  completes and rotates at that moment, and no write to a finished average is
  ever in flight. An average that completes at its last average write is
  made LATEST while its last max-hold word still lacks the final frame
  (``murphi_bad_avg_maxhold_end``).
* A frame of a channel enters only when no access of that channel is left
  in the pipeline. Frames of one channel are at least thousands of cycles
  apart, so this costs nothing. Without it the average read of the next
  frame is issued while the same word's write is still on the bus
  (``murphi_bad_avg_spacing``). The unit meets it by taking a first bin only
  after the previous pass has ended.
* A hold is applied in one step and needs no wait of its own. LATEST changes
  only at the end of a pass, so a hold between the last average write and
  the last max-hold write takes the previous LATEST (cover ``hold while the
  last max-hold write is in flight``). A hold and a completion in the same
  cycle are safe in either order: applied first, the hold takes the previous
  average and the completion leaves the new one latest, and applied second,
  it takes the new one. The unit applies the completion first.
* A hold with no latest average is refused with an error status and leaves
  the held buffer as it was.
* A hold or a release refuses a host read of either trace that is queued but
  not yet on the bus (``murphi_bad_avg_release``). A read already on the bus
  completes with the held data, even when the released buffer opens a new
  average at once, because the SRAM completes accesses in issue order and the
  new average's writes come later.
* A void frame is dropped whole at its first bin, together with the average
  in progress. A tag change drops the average in progress, and the new one
  may open in the buffer just dropped.
* A fault drops the average in progress and cuts the frame. Reads and writes
  already in flight finish into the dropped buffer, which nobody reads.
* A read of the averaging unit on the bus counts as a pending write of its
  word in the issue check, because its write-back follows.
* No read bypass from the write pipeline is needed. The search found no
  hazard that one would fix.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

* Channel 1's buffers and headers. With both channels followed in the first
  release's model, the search was stopped after 600 seconds with 13.9
  million states explored and 1.7 million still queued. The channels share
  only the frame input, the bus and the host port, and all three are kept,
  so by symmetry the results hold for either channel.
* A second bin. With two bins and the write-back five cycles after its read,
  which is the period cut down to two bins, the search had 10.4 million
  states after 300 seconds and was still growing. Without channel 1 it had
  10.1 million at the same time.
* The real sizes. The RTL has 4,096 bins, a read latency of 7 and a write
  33 cycles after its read. None of the rules above depends on the depth.
* The bus turnaround and the full schedule of 16 bins in 67 cycles. The
  model lets any access take any cycle behind the write-back, and at one
  bin the period is one of the orders it explores.
* The host port's wait limit, after which a pass skips a pair of slots for a
  waiting host read. The model shows only that a host read completes once
  frames stop, not that it completes during a long run of frames.
* Frames of a tuning that is no longer current. Dropping such a frame is the
  same as the frame never arriving.
* Float arithmetic, the compare, the header fields other than the four
  above, and the discrimination tap. A write-back that carries the sum into
  the max-hold word, or the reverse, is caught only through the trace field,
  not through its value.
* The contents of a free buffer. They are forgotten once nothing addresses
  the buffer, and a read of a forgotten word fails the assertion
  ``read-modify-write reads a word of an earlier average``.

Register bus
------------

The model has the command engine, the register stage each way, the decoder
and two slaves, one of them the sample bridge. Every register takes its new
value at one ``clk_core`` edge, and each edge chooses whether the engine
starts an access and to which slave, whether each slave with an access in
flight answers, and whether a sample reset occurs. A slave may answer in the
cycle after it is selected, at any later cycle or never, so every cycle of a
late ``ready`` around the request's fall is reached. The engine's timeout is
three cycles in the model (1,024 in the RTL), because only the order of
events around the fall matters, and a run with six gives the same result.
Accesses carry a tag of two bits, and the answer that the engine takes must
carry the tag of its own access.

The checks are:

* the engine takes only the answer of its own access, and sees no ``ready``
  outside an access except in its quiet period after a timeout;
* the decoder decodes a request once;
* a slave with an answer to come is the one the decoder waits on, or is
  remembered;
* a remembered slave still owes its ``ready``, so a working slave is never
  refused.

Decisions
~~~~~~~~~

The quiet period after a timeout must cover the round trip from the
decoder's answer through the response stage. Three cycles is the least that
passes, and the RTL uses four. A slave takes no access in the cycle in which
its own ``ready`` is out. The scheduler and the sample bridge already keep
this rule, and the decoder relies on it.

What the model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

Read data, the decoder's own registers, multi-word requests (each word is an
access of its own) and the core reset, which clears every part of the bus
together. A sample reset makes the bridge answer its waiting access with an
error, and that ``ready`` clears the bridge's mark. A bridge that fails
outright, whose mark only the reset itself clears, is left out.

Test cases from the models
--------------------------

Each counterexample and each reached scenario below becomes a case in the
top-level or averaging unit testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Scenario
     - Expected outcome
   * - Late duplicate (``murphi_bad_host_duplicate``)
     - Command 41 is retried, the original runs, 42 runs, then the retry of
       41 arrives.
     - 41 is dropped with no reply, and 42's cached reply is unchanged.
   * - Retry across a board reset (``murphi_bad_host_session``)
     - A board reset, a command retried in the old session, a new OPEN, then
       the retry arrives with a number newer than the new L.
     - The retry is dropped.
   * - OPEN across a board reset (``murphi_bad_host_reset``)
     - A board reset with a retried OPEN queued toward the engine.
     - ``phy_reset_n`` is low during the reset, and the queued OPEN never
       reaches the engine.
   * - Delayed OPEN of an earlier session
     - The host opens, opens again with a new nonce and holds a spectrum, then
       the first OPEN arrives late.
     - A new session opens and the held buffer is released. The host's next
       command is dropped, it opens again, and nothing runs twice.
   * - Two requests outstanding
     - Commands 2 and 3 are sent, 3 arrives first, then 2 and its retry.
     - 3 runs, 2 is dropped with no reply, and a retry of 3 gets the cached
       reply.
   * - Sequence wrap
     - A session opened at 0xFFFFFFFE sends commands across the wrap.
     - Every command runs once and in order.
   * - Lost reply
     - The reply to the last command is lost and the command is retried.
     - The cached reply is sent again and nothing runs.
   * - Back-to-back frames of one channel (``murphi_bad_avg_spacing``)
     - With N = 2, the second frame of a channel follows the first with no
       gap.
     - The first read of the second frame is issued after the last
       max-hold write of the first has landed, and every word of both
       traces is right.
   * - Finished request seen again (``murphi_bad_bus_done``)
     - The decoder leaves its done state while the request is still high at
       its input.
     - The request is decoded once. The bus unit testbench and the
       top-level bus cases count the selects of every word of multi-word
       requests.
   * - Ready in the cycle of the fall (``murphi_bad_bus_absorb``)
     - The engine times out and the slave answers in the cycle in which the
       decoder sees the request fall.
     - The ready is absorbed, the slave is not remembered, and its next
       access is answered. The bus unit testbench sweeps the ready from one
       cycle before to three after the fall.
   * - Ready just before the fall (``murphi_bad_bus_quiet``)
     - The slave answers one cycle before the decoder sees the fall, and the
       answer reaches the engine after its timeout.
     - The engine ignores it in its quiet period, and its next access gets
       its own answer.
   * - Late ready with a later access waiting (``murphi_bad_bus_forget``)
     - A timed-out slave answers while a later access to it waits.
     - The later access ends with a bus error at once, the late ready is
       absorbed, and the access after it is answered.
   * - Release before a queued read (``murphi_bad_avg_release``)
     - A spectrum or max-hold read waits behind a pass, and the held buffer
       is released before it gets a slot.
     - The read ends with a bus error and never reaches the SRAM. A port
       that holds one request until its response cannot produce this
       order.
   * - Hold across a completion (``murphi_bad_avg_hold``)
     - A hold in the cycle before an average completes, then a frame with a
       new tag.
     - The new average opens in a free buffer, never in the held one, and
       the held spectrum does not change.
   * - Hold before the end of a pass (``murphi_bad_avg_maxhold_end``)
     - The final frame of an average has landed its last average write but
       not its last max-hold write, and a hold comes in between.
     - Nothing completes before the max-hold write lands, so the hold takes
       the previous latest average, or ends with a bus error if there is
       none. A hold after the completion takes the new average, and its
       max-hold read of the last bin returns the largest power of all N
       frames.
   * - Max-hold read while a pass runs
     - A max-hold read of the held buffer while a pass writes both traces
       of the accumulating buffer.
     - The read returns the held trace.
   * - Hold in the cycle of a completion
     - A hold in the same cycle as a completion.
     - The hold takes the new average. The previous latest and the previous
       held buffer become free.
   * - Release with a read on the bus
     - A release while a host read is on the bus, then a new average opens
       in the released buffer.
     - The read returns the held data.
   * - Hold with nothing complete
     - A second hold before the next average completes.
     - A bus error, and the held buffer stays held.
   * - Fault during a pass
     - ``void_all`` and ``abort`` while reads of a frame are in flight.
     - The average is voided, nothing becomes latest, and the next frame
       opens a new average.
   * - Void frame and tag change
     - A frame with word errors, then a frame with a new tag in the middle
       of an average.
     - Each drops the average in progress, and the next clean frame opens a
       new one.
