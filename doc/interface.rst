Interface
=========

Seen from outside, the image is a box with 33 serial lanes in, six serial lanes
out and a register port on gigabit Ethernet. Every crossing, the front ends
send one 14-bit word on each strip lane and on the timing-command lane, and
some crossings later the image sends one 84-bit trigger word spread over the
six trigger lanes. Software reads and writes 32-bit registers through the
Ethernet port, and the readout sends one UDP datagram for every accepted
event. The word formats are those of ``doc/specification.rst``, the
register fields those of ``doc/registers.rst``, the readout records those of
``doc/readout.rst`` and the Ethernet frames those of ``doc/ethernet.rst``.

Ports
-----

The ports are those of ``pins/pin_table.csv`` (balls in ``doc/pinout.rst``).
Every LVDS port is a true differential pair, and only its P side appears in
the RTL. The LVDS inputs have no on-die termination. The last column is the
state of an output while the logic behind it is in reset.

=======================  =====  ======================  ======================  ========================================  ======================
Port                     Dir.   Standard                Clock                   Function                                  In reset
=======================  =====  ======================  ======================  ========================================  ======================
``bunch_clk_p``          in     LVDS                    clock                   40.08 MHz bunch clock, the detector
                                                                                reference once qualified
``crystal_clk``          in     LVCMOS33                clock                   40.08 MHz crystal, fallback reference
``osc25_clk``            in     LVCMOS25                clock                   25 MHz, Ethernet PLL, clock supervisor,
                                                                                power-on reset
``strip_lane_p[31:0]``   in     LVDS                    none (sampled by the    strip lane ``l``, strips ``2l`` and
                                                        side's edge clock)      ``2l+1``, lanes 0 to 15 on the left
``timing_lane_p``        in     LVDS                    none (right edge        timing commands, right phase reference
                                                        clock)
``trigger_lane_p[5:0]``  out    LVDS                    left edge clock (0 to   trigger word, 14 bits a crossing          low (zero words)
                                                        2), right (3 to 5)
``rgmii_rxc``            in     LVCMOS25                clock                   125 MHz receive clock from the PHY
``rgmii_rxd[3:0]``       in     LVCMOS25                ``rgmii_rxc``, both     receive data
                                                        edges
``rgmii_rx_ctl``         in     LVCMOS25                ``rgmii_rxc``, both     receive control
                                                        edges
``rgmii_txc``            out    LVCMOS25, fast slew     Ethernet, 90 degrees    125 MHz transmit clock, 2.0 ns after      runs
                                                                                the data
``rgmii_txd[3:0]``       out    LVCMOS25, fast slew     Ethernet, both edges    transmit data                             low
``rgmii_tx_ctl``         out    LVCMOS25, fast slew     Ethernet, both edges    transmit control                          low
``phy_mdc``              out    LVCMOS25, slow slew     Ethernet                PHY management clock, 1.95 MHz during     low
                                                                                a transaction, low between them
``phy_mdio``             inout  LVCMOS25, pull-up       Ethernet                PHY management data, driven only while    high impedance
                                                                                the board sends
``phy_reset_n``          out    LVCMOS25, slow slew     oscillator              PHY reset, released once after            low
                                                                                power-on
``fe_scl[3:0]``          out    LVCMOS33, open drain    oscillator              front-end I2C clock of board ``b``,       released
                                                                                99.2 kHz during a transfer
``fe_sda[3:0]``          inout  LVCMOS33, open drain,   oscillator              front-end I2C data of board ``b``         released
                                pull-up
``fe_reset_n[3:0]``      out    LVCMOS33                Ethernet                low while bit ``b`` of                    high
                                                                                ``FRONT_END_RESET`` is set
``led[1:0]``             out    LVCMOS33                oscillator              ``led[0]`` valid bit of the last          low
                                                                                trigger word, ``led[1]`` reference
                                                                                state (``doc/monitoring.rst``)
=======================  =====  ======================  ======================  ========================================  ======================

The MDIO master is described in ``doc/ethernet.rst`` ("PHY management") and
the I2C master in ``doc/monitoring.rst`` ("Front-end slow control"). Both
release their lines in reset, and only the I2C pair of the board named in a
command is ever pulled low. ``phy_reset_n`` is low from configuration until 2,048 +
262,143 oscillator cycles and a few synchronizing cycles have passed, about
10.57 ms. ``fe_reset_n`` is low between configuration and the first edge of
the Ethernet clock, and high (released) during every Ethernet-domain reset,
because ``FRONT_END_RESET`` is cleared with that domain. A write to
``FRONT_END_RESET`` reaches the pins before its reply leaves.

Strip and timing lanes
----------------------

A front end sends on each of its eight lanes one 14-bit word per crossing at
561.12 Mb/s (bit period 1.782 ns), most significant bit first, with the strip
bits, A bit and CRC bit of the specification's lane word. It sends a word in
every crossing, with zero amplitudes when it has nothing to report, so that
the A pattern and the CRC-4 run without a gap. The timing-command lane is
sent the same way, with its three command copies in place of strips. All 33
lanes are derived from the bunch clock, so they keep a fixed phase to it and
to each other. There is no forwarded clock.

The crossing labels are never sent. The front ends run the 12-crossing label
cycle continuously from power-up and restart it at every BCR, so the crossing
that carries a BCR has label 0. The BCR period must be a multiple of 12 and
equal to ``ORBIT_LENGTH`` (default 3,564), and the first BCR must also fall on
label 0 of the running cycle. A front end that restarts its cycle anywhere
else breaks the A pattern, so all its lanes lose alignment after four frames
and align again, with their frames errored and zeroed in between.

The receivers need no training sequence. A lane aligns from its commissioning
tap (``LANE_TAP``) or from its last good tap within a few frames, and sweeps
its delay taps when it does not lock within 16 frames. A sweep visits every
eighth tap and takes about 34 µs, and its frames are errored meanwhile. The
lanes of a side share one aligner, so they sweep one after the other
(``doc/lanes.rst``). Once every lane has locked once, a later sweep of a
lane other than the two phase-reference lanes leaves the trigger words valid
with that lane's strips zeroed. While a phase-reference lane sweeps, every
word is zero. The
latency limit assumes that the latest lane arrives no more than half a
crossing (7 bits) after the earliest, which is the skew allowance in the
specification's latency table.

The two phase-reference lanes (``REF_LANE`` on the left, strip lane 0 by
default, and the timing lane on the right) set the word clock of their side.
Both must be present and locked before any trigger word can be valid. Every
strip lane must also have locked once since the last relock, divider slip or
reset of its side, so an absent or dead front-end board keeps every trigger
word invalid. A slip moves the word boundary of every lane of the side, so
after a realignment the words stay invalid until each of its lanes has locked
again.

Commands are decided by majority within their own crossing, and the test
pulse bit is decoded but has no effect at any port of this image. An L1A, BCR
or ECR in a crossing written while the timing lane is not locked is forced to
zero and is lost.

Trigger lanes
-------------

Each crossing produces one 84-bit trigger word in the format of the
specification. Trigger lane ``j`` (0 to 5) carries bits ``83 - 14j`` down to
``70 - 14j``, most significant bit first, at 561.12 Mb/s, so lane 0 starts
with the valid bit and lane 5 ends with the last CRC bit. Lanes 0 to 2 leave
from the left side, 3 to 5 from the right. There is no idle or framing
pattern. Words follow each other back to back, one per crossing, and the
receiver finds the word boundary from the content, as the top-level
testbench does (valid bit, crossing number counting by one, correct CRC-10).

Each side's bit cells come from its own edge clock, which its lane PLL holds in
phase with the reference, and each side's word boundary is fixed to the
arrival of its reference lane. With equal ``REF_OFFSET`` on both sides, the
right half of a word therefore leaves later than the left half by the arrival
time of the timing lane minus that of the left reference lane, in whole bits.
The bit phase and the word boundary of both sides are the same after every
reset and relock.

Valid and zero words
~~~~~~~~~~~~~~~~~~~~

A word is either valid, with bit 83 set and a correct CRC-10, or 84 zero bits.
A valid word with no cluster still carries its count, crossing number and
CRC. A word is valid only when every condition of the specification's trigger
word section held when its crossing was read. At the ports this means that
words are zero:

* from configuration until the detector PLLs run from the bunch clock, both
  sides are ready, every strip lane has locked once and the bunch counter is
  synchronized,
* while the bunch clock is missing or being qualified, for 1,280 crossings
  (31.9 µs) after every move of the reference to the bunch clock, while the
  PLLs pull in their phase, and during every relock,
* while a side or the pipeline is in reset, and until the conditions hold
  again afterwards,
* from a mark error until the next BCR at label 0, that crossing included
  (see "Meeting requests"),
* while the pipeline reads late after its read anchor has moved earlier, up
  to the first crossing without a command and three crossings after it, and
* in the crossing of a BCR at label 0 that does not fall on the counter's
  wrap.

The counter becomes synchronized at a BCR that falls on its wrap, and the
first valid word is that of the crossing after this BCR. After a pipeline
reset the counter restarts from zero, so it takes the first BCR to clear it
and the second to synchronize it, and valid words return within two orbits.

Latency
~~~~~~~

The latency of crossing ``n`` runs from the first bit of its word at the
input pins, on the earliest lane, to the first bit of its trigger word at the
output pins, the earlier side counting. It is at most 18 crossings (449.1 ns)
and identical after every reset and relock. The top-level testbench holds it
constant to within 5 ps.

We address the output buffer by crossing label, so the latency is set by
``OUTPUT_DELAY``. A side sends the word of the crossing with label ``L`` a
fixed time after its reference lane has delivered label ``L + OUTPUT_DELAY``
(mod 12), in the first such crossing after the pipeline has written the word.
Each unit of
``OUTPUT_DELAY`` adds one crossing (24.95 ns). ``FRAME_DELAY`` only decides
when the pipeline reads the frame stores. As long as both margin monitors stay
clear (the writer 4 to 10 labels ahead of the reader) it does not change the
latency at the pins. Both sides must hold the same ``OUTPUT_DELAY``.

With the reset value 1, the right side reads each entry 12.5 to 20.8 ns after
the pipeline writes it. The left side reads at a fixed time after its
reference lane, so a left reference lane up to 3 bits before the timing lane
keeps the read at least 6.24 ns after the write. From 4 to 7 bits before it
the read can come closer, which sets ``MARGIN_LATCH_OTHER``. This part of the
skew allowance is not met (``doc/lanes.rst``, "Read delays and latency").

Register access
---------------

Registers are 32 bits wide at 16-bit word addresses (``doc/registers.rst``).
Each lives in the clock domain that uses it, and the hub in the Ethernet
domain reaches the oscillator, pipeline, left and right domains each through a
request and acknowledge handshake. A register read is sampled in one cycle of
its own domain, so a 32-bit value is never torn. Read data of a write, and of
any access that does not end done, are zero.

Requests and replies
~~~~~~~~~~~~~~~~~~~~

The RGMII pins carry Ethernet frames, and registers are reached with the UDP
register protocol of ``doc/ethernet.rst`` (sessions, sequence numbers, up to
64 accesses per request, replies stored for repeats). The client has one
request outstanding, the board handles requests one at a time in arrival
order, and the accesses of a request run in order. Each access ends with one
of the statuses below, and the request stops at the first access that does
not end ok. A read-modify-write runs in the owning domain as one read followed
by one write of ``(old & ~mask) | (data & mask)``, with no other access of
that bus between them, and returns the old value.

The MAC queues up to 16 register requests in a 2,048-byte ring. A request
that finds 16 queued, or too little room in the ring for its payload, is
dropped and counted in ``FRAMES_DROPPED``. Frames that arrive while the
Ethernet domain is in reset are lost. The protocol engine
(``doc/ethernet.rst``, "Protocol engine") holds one request at a time, from
reading its header until the MAC has sent its reply. Queued requests are
therefore taken in arrival order, each only after the previous reply has
left, and a reply held by a pause also holds the next request. A client with
one request outstanding meets the queue only with resends and late copies,
and it sends a dropped request again at its next time-out.

Replies leave ahead of readout datagrams whenever both wait, and no readout
datagram starts while a register request is queued in the MAC. A burst of
register traffic therefore holds the readout the way a pause does, and the
stores absorb it. A running pause holds replies and readout datagrams alike.
A read of ``SESSION`` or ``PROTOCOL_REJECTS`` sees the state left by the
previous request, because the requests that change them run no access.

Every request that the engine takes gets exactly one reply unless an
Ethernet-domain reset meets it. The slowest access is the bridge time-out of
4,096 Ethernet cycles (32.8 µs). A host that sees no reply within its
time-out had its request dropped or met an Ethernet-domain reset. After a
reset the accesses may have taken effect before the reset, but never after
it.

On the engine's side of the MAC, ``request_byte`` and ``reply_byte`` follow
their address by one cycle. The engine looks at ``request_valid`` again in the
cycle after ``request_done``. By then the MAC presents the next queued
request, or has lowered ``request_valid`` if none is queued.
``reply_valid`` falls in the cycle after ``reply_sent``, and the reply's length
and destination do not change while it is high.

Statuses
~~~~~~~~

=================  ====  ====================================================
Status             Code  Returned when
=================  ====  ====================================================
ok                 0x00  the access was executed, read data valid
bad address        0x06  the address is unmapped, or the access is a write or
                         read-modify-write of a read-only register. Nothing
                         changes.
domain error       0x03  the target domain is in reset (power-on, PLL
                         unlocked, ``DOMAIN_RESET``, or the few cycles of its
                         release), or its port is closed after a time-out.
                         The access was not executed and never will be.
aborted            0x04  the target domain was reset while the access was
                         outstanding, or no acknowledge came within 4,096
                         Ethernet cycles. The access may or may not have
                         taken effect.
bad request        0x05  see ``doc/ethernet.rst``. Nothing executed.
=================  ====  ====================================================

The protocol's bad-sequence (0x01) and not-synchronized (0x02) answers
concern whole requests and are described in ``doc/ethernet.rst``.

Domain error is decided in the Ethernet domain at once, so an access never
waits for a domain that is in reset or has lost its clock. Losing lock
asserts the domain's reset, which closes its port within a few Ethernet
cycles. A target bus that does not answer within 255 of its own cycles (10.2
µs in the oscillator domain), or an Ethernet-domain address that no block
answers within 15 cycles, is answered as bad address. After an aborted
time-out the port stays closed, and every access to that domain gets a
domain error until the late acknowledge or a reset of the domain arrives.

When a write takes effect
-------------------------

Every write has reached its register before its reply leaves. When the
hardware acts on the new value depends on the register.

=================================  ==========================================================
Register                           Effect
=================================  ==========================================================
``PEDESTAL``, ``GAIN``,            from the next crossing that the pipeline reads from the
``THRESHOLD``,                     frame stores. All of them are captured together once per
``STRIP_DISABLE_LOW``,             crossing, so a crossing sees either the old or the new
``STRIP_DISABLE_HIGH``,            value of each register, never a mix. Every crossing that
``CONDITION_CONTROL``              reaches the input pins after the reply has left uses the
                                   new value.
``FRAME_DELAY``                    from the next crossing read. Meant to be set before the
                                   BCRs start, see "Meeting requests". Values 0 to 11 only.
                                   Each unit above 3 moves the output-buffer writes a
                                   crossing later, so both sides need ``OUTPUT_DELAY`` one
                                   higher per unit, and each unit adds a crossing of
                                   latency.
``ORBIT_LENGTH``                   at the next crossing read, for the next wrap
``MARK_CONTROL``                   at the next mark edge, once every 12 crossings. The
                                   hardware learns ``MARK_CYCLE`` once after configuration,
                                   at the first BCR read at label 0 after a mark edge on the
                                   settled bunch clock (see "Power-on"), so setting
                                   ``MARK_AUTO`` later has no effect beyond reading back as
                                   1. Clearing it before then keeps the written
                                   ``MARK_CYCLE``.
``ERROR_CLEAR``                    in its own pipeline cycle
``LANE_TAP``                       not applied to a running lane. It is the start tap of a
                                   lane that has had no good tap since configuration, and on
                                   a reference lane it chooses the eye at the next sweep.
``SIDE_CONTROL``                   ``REF_OFFSET`` at once. A side whose reference offset no
                                   longer matches drops phase ready, so the words read from
                                   then on are zero on both sides, sends the words in flight
                                   for 32 crossings and aligns again. Its outputs move by the
                                   change in bits (values above 13 are taken as 13). A higher
                                   value makes them leave earlier. Where the change on the left
                                   moves the pipeline's read earlier (``doc/lanes.rst``, "Frame
                                   store and pipeline read"), the crossings are read late, each
                                   with its commands, until one without a command comes. That
                                   one is passed over and counted, and the words are valid
                                   again from the fourth crossing read after it. The passed
                                   crossing is in no event with its own data.
                                   ``RETRAIN_THRESHOLD`` at the next check of a lane's error
                                   window (0 turns retraining off). Retrain all queues a
                                   sweep of every lane of the side, and the sweeps run one
                                   after the other in round-robin order. The trigger words
                                   are zero until the side's reference lane has swept, and
                                   on the right also until a BCR has synchronized the
                                   counter.
``OUTPUT_DELAY``                   at the side's next crossing, one crossing of latency per
                                   unit (values above 11 are taken as 11)
``REF_LANE``                       at once. Meant to be set before a relock, because a new
                                   reference lane with another offset realigns the side.
``TRACK_CONTROL``                  at the end of the timing lane's current 4,096-crossing
                                   window
``CLOCK_CONTROL``                  bit 2 holds the valid bit off for 1 µs and then
                                   resets the detector PLLs for 1 µs (a relock, see
                                   "Relock and lost bunch clock"). Bit 1 also holds the
                                   valid bit off for 1 µs, so the last valid word leaves
                                   whole on the bunch grid, and then moves the reference
                                   to the crystal, where every word is invalid. A bunch
                                   clock lost during that 1 µs moves it at once. Every
                                   move of the reference is followed by 32 µs of
                                   settling (see "Relock and lost bunch clock").
                                   With bit 0 clear the reference
                                   never moves to the bunch clock, but a lost bunch clock
                                   still moves it to the crystal. Clearing bit 0 leaves
                                   the reference where it is.
``DOMAIN_RESET``                   the reset is asserted in the next Ethernet cycle, before
                                   the reply leaves, and lasts 16 Ethernet cycles (128 ns)
``FRONT_END_RESET``, ``SCRATCH``   at once
``READOUT_CONTROL``                bit 0 for every L1A from the next one on. Bit 1 and the
                                   other readout settings (``READOUT_LATENCY``,
                                   ``READOUT_WINDOW``, ``LANE_MASK``, ``READOUT_VETO``) must
                                   only be changed while readout is disabled and
                                   ``STORE_OCCUPANCY`` reads zero (``doc/readout.rst``).
``SECDED_INJECT``                  at the next write of the chosen pipeline word
``MAC_HIGH``, ``MAC_LOW``,         from the next frame. The reply to the write still leaves
``IP_ADDRESS``                     from the address that the request was sent to.
``DEST_IP``, ``DEST_MAC_*``,       at the start of the next readout datagram
``DEST_PORT``
``MDIO_COMMAND``                   the transaction starts in the next Ethernet cycle. A
                                   write while one runs is ignored.
``RX_DELAY``                       the taps move one step every 64 ns until they match
``FE_I2C_COMMAND``                 the transfer starts at once. A write while one runs is
                                   dropped and flagged in ``FE_I2C_STATUS`` bit 3.
``LED_CONTROL``                    at once
=================================  ==========================================================

The peak test of crossing ``n`` uses the shaped value of crossing ``n+1``, so
when a conditioning register switches at crossing ``s``, the hits of crossing
``s - 1`` already depend on the new value through ``y[s]``. A reference model
that applies each register value to whole crossings and then finds peaks
reproduces this exactly.

Resets at the ports
-------------------

The domains and their resets are described in ``doc/clocks.rst``. The
configuration registers of the pipeline and the two word-clock domains are
cleared only at power-on, so they keep their values over every relock and
domain reset. Status registers, counters and latches of a domain are cleared
by its reset.

Power-on
~~~~~~~~

The power-on reset lasts 2,048 oscillator cycles (81.9 µs) after
configuration. The detector PLLs first lock to the crystal, with the reference
multiplexer in its forced mode. The bunch clock counts as present while its
edges keep coming within 1 µs, and as qualified after a 100 µs window with
4,004 to 4,012 edges. Eight oscillator cycles after qualification the reference moves
glitch-free to the bunch clock. The sides then align, the lanes lock, and
the first mark edge sets the pipeline's label. The move to the bunch clock is
followed by the settling of the reference and a sweep of both reference lanes
(see "Relock and lost bunch clock"). ``MARK_CYCLE`` is learned at the first
BCR read at label 0 after a mark edge seen once the reference is the bunch
clock and its settling is over, from the phase of the last edge before that
BCR. An edge on the crystal can lie a cycle off the settled phase. Valid words start
after the first BCR that falls on the counter's wrap once both sides are ready
again. Registers of a
domain answer once its reset is released. The PLL lock time in simulation is
the assumed 15 ms of ``doc/clocks.rst``.

Domain resets
~~~~~~~~~~~~~

``DOMAIN_RESET`` resets the named domains alone, each for 16 Ethernet cycles.
Accesses to a domain in reset get a domain error.

==============  ================================================================
Domain          Seen at the ports
==============  ================================================================
pipeline        Zero trigger words from the reset until the counter is
                synchronized again, which takes two BCRs. Latency afterwards is
                unchanged. The sides keep running. The reset clears
                ``ERROR_*``, ``MARGIN_LATCH*``, ``BCR_ERRORS``,
                ``EVENT_COUNTER``, ``BUNCH_COUNTER``, ``MARK_STATUS``, bits
                0, 1 and 5 to 7 of ``TRIGGER_STATUS``, the readout counters and
                the monitoring counts. Event numbers restart at 0, and what
                happens to events already in the readout stores is not
                specified.
left or right   Every word stays well formed on both sides. The side drops its
                phase ready at once, so the pipeline marks every crossing it
                reads from then on invalid, and it keeps sending for 32
                crossings while the valid words already in the pipeline leave
                on both sides. Only then are its lanes and side control reset.
                From the first invalid crossing on, both sides send zero words
                for the same crossings. The lanes align again from their last
                good taps, the side slips its divider again, and words stay zero
                until the side is ready and all its lanes have locked once. The
                other side and the pipeline keep running. A right reset also
                realigns the timing lane, so commands are lost meanwhile, and the
                pipeline's label is reloaded at the next mark edge. The reset
                clears the side's lane and side status registers (and the timing
                counters on the right). The pipeline reads the side's lanes as
                errored meanwhile, so ``ERROR_COUNT`` and ``ERROR_LATCH`` record
                it. The side's registers answer a domain error while
                ``DOMAIN_RESET`` lasts and are answered normally during the
                drain.
==============  ================================================================

The Ethernet and oscillator domains have no ``DOMAIN_RESET`` bit. An
Ethernet-domain reset comes only with a loss of the Ethernet PLL lock. It
cuts a frame in transmission (the host sees one short frame with a bad FCS),
drops the queued requests and the request in flight without a reply, clears
``SCRATCH``, ``FRONT_END_RESET``, the MAC counters and the synchronized state
of the protocol (every ACCESS is answered not-synchronized until the next
SYNC), and restarts the readout sequence number at 0. Records in the readout FIFO are
lost, while the stores and the builder keep running (``doc/readout.rst``). The
address registers, ``MDIO_COMMAND`` and ``RX_DELAY`` keep their values. The
trigger path is not touched.

Relock and lost bunch clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A relock (``CLOCK_CONTROL`` bit 2, or the move to the crystal after a lost
bunch clock) holds the pipeline and both word-clock domains in reset while
their PLLs are unlocked. At the ports it looks like a reset of all three at
once. The trigger lanes behave as follows:

1. For 1 µs after the ``CLOCK_CONTROL`` write every crossing read is invalid,
   so the last valid word leaves both sides whole and the lanes then send zero
   words.
2. The PLLs are reset, and the edge clocks stop. Every trigger lane is low
   while they are stopped, which a receiver reads as zero words.
3. The edge clocks come back before the PLLs report lock, and the lanes send
   zero words until every condition for the valid bit holds again.
4. Valid words come back with the same latency and word boundary.

A move of the reference between the bunch clock and the crystal (a lost or
returning bunch clock, ``CLOCK_CONTROL`` bit 1 or its release) keeps the PLLs
locked, and they pull their phase over to the new reference. For 32 µs after
every move, and at least 1 µs after the detector PLLs are locked again if one
of them relocks, the reference counts as settling. Meanwhile the trigger lanes
behave as follows:

1. Both sides drop their phase ready (``TRIGGER_STATUS`` bits 2 and 3) and send
   the words in flight for 32 crossings. Every word is zero from then on.
2. Neither reference lane (``REF_LANE`` on the left, the timing lane on the
   right) starts a sweep, and a sweep of one that is under way is dropped and
   queued again. A sweep requested meanwhile, by retrain all for example, waits
   until the reference has settled. The sides neither slip their dividers nor
   swap their start cycles.
3. When the settling ends after a move to the bunch clock, both reference
   lanes sweep, so that each takes the eye nearest its ``LANE_TAP`` under the
   settled clock. Each side then aligns again to its reference lane. Commands
   are lost while the timing lane sweeps (about 34 µs), so the counter is
   synchronized again at the next BCR on its wrap. After a move to the crystal
   the sides align again without a sweep.
4. Valid words come back with the latency and word boundary of before the
   loss, once both sides are ready and the counter is synchronized.

Every word at the pins is therefore either valid with a correct CRC-10 or 84
zero bits. A bunch clock that stops gives no warning, but the PLL outputs run
on for about 1 µs until the reference moves to the crystal, and the sides use
that time to finish the words in flight (see the domain resets above). The
first step of a relock comes from the clock supervisor, which takes the reference out of the valid
condition 1 µs (25 oscillator cycles) before it resets the PLLs, so the edge
clocks never stop inside a valid word. A lost bunch clock is seen
within about 1.1 µs. The board then runs on the crystal with every word zero,
Ethernet keeps working, and the clock's return is handled as at power-on.
``RELOCK_COUNT`` counts each relock after the first lock, and
``RECOVERY_TIME`` gives the time from the clock's return to the first valid
word, which the requirements limit to 1 ms. That limit is not met when a PLL
has to relock with the assumed lock time (``doc/clocks.rst``).

Readout and flow control
------------------------

While ``READOUT_CONTROL`` bit 0 is set, every L1A yields one event record or a
place in one overflow record (``doc/readout.rst``), and each record is sent as
one readout datagram to ``DEST_IP``, ``DEST_MAC_*`` and ``DEST_PORT``
(``doc/ethernet.rst``). The trigger path never waits for the readout. The
stores are the only buffer between the accepts and the link, and they fill
while the link is held by a pause frame from the host, by a register reply
waiting to be sent or by a register request queued in the MAC. An accept that
finds the stores full is counted in ``ACCEPTS_DROPPED`` and reported in an
overflow record. ``EVENTS_SENT`` counts every readout datagram, overflow
records included.

Records longer than 1,464 bytes, which only windows of seven or eight
crossings with many raw lanes and clusters reach, need a host and network that
take jumbo frames (``doc/readout.rst``).

Meeting requests
----------------

The table lists every case in which two requests, or a request and the
hardware, meet on one register, counter or resource. Where the outcome is
free, any of the outcomes listed is correct and a testbench must accept each
of them. Cases that stay inside one unit (an MDIO or I2C command written while
a transfer runs, the clears of the monitoring counters) are described with
that unit in ``doc/ethernet.rst`` and ``doc/monitoring.rst``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two register requests at once
     - Cannot happen. The protocol engine takes one request at a time in
       arrival order, and the accesses within a request run one after the
       other. Host accesses therefore never meet each other, only the
       hardware.
   * - ``ERROR_CLEAR`` in the same pipeline cycle as a new lane error flag
     - The new error wins. The lane's latch bit stays set, ``ERROR_COUNT``
       restarts at 1 and ``ERROR_STATUS`` bit 0 shows the new crossing's
       result. A margin fault or a mark error in the cycle of the clear is
       kept in the same way.
   * - ``PEDESTAL``, ``GAIN``, ``THRESHOLD``, ``STRIP_DISABLE_*`` or
       ``CONDITION_CONTROL`` written while data flow
     - Takes effect at the next crossing read. Each register switches at
       exactly one crossing, so one crossing never mixes old and new values
       within one register. Registers written by separate accesses (the two
       halves of ``STRIP_DISABLE``, for example) may switch at different
       crossings.
   * - Access in the first cycle after a ``DOMAIN_RESET`` pulse ends
     - Done or domain error, order free. The port opens again a few cycles
       of each clock after the pulse ends, in under 0.2 µs. A domain error
       means the access was not executed and never will be. It is never
       aborted, because no reset meets it.
   * - Access to a domain in reset or with its PLL unlocked
     - Domain error within a few Ethernet cycles, nothing executed. The
       access never waits.
   * - Domain reset while an access to that domain is outstanding
     - A ``DOMAIN_RESET`` write cannot produce it, since that write is
       itself the one outstanding access. A lock loss or relock can. The
       access ends aborted and may or may not have taken effect. It never
       runs after the reset. Software that needs to know reads the register
       back.
   * - Relock during an access
     - An access to the pipeline, left or right domain that is outstanding
       when the lock drops ends aborted. Accesses that arrive during the
       relock get a domain error. Oscillator and Ethernet registers answer
       normally throughout, and the ``CLOCK_CONTROL`` write that starts a
       relock is answered done.
   * - ``SIDE_CONTROL`` (retrain all or ``REF_OFFSET``) or ``REF_LANE`` written
       while the reference settles after a move
     - Taken at once, but the sweep of the reference lane and the alignment
       of the side wait until the settling ends. The strip lanes other than
       the reference sweep in their turn meanwhile. After a move to the bunch
       clock a reference sweep still queued then is the only one, and no
       second sweep follows it.
   * - ``DOMAIN_RESET`` written while an earlier pulse runs
     - The new bits replace the old ones and the 16 cycles start again. To
       reset several domains together, write their bits in one access.
   * - Ethernet-domain reset during an access
     - No reply. The access may have taken effect before the reset, never
       after it.
   * - ECR and L1A in the same crossing
     - ECR acts first. ``EVENT_COUNTER`` reads 1 afterwards and the L1A's
       event has number 0.
   * - BCR at a label other than 0
     - Ignored and counted in ``BCR_ERRORS`` (saturating at 65,535). The bunch
       counter, its synchronization and the valid bit are not affected.
   * - BCR at label 0 that does not fall on the counter's wrap
     - Clears the counter. If the counter was synchronized, it is counted in
       ``BCR_ERRORS`` and synchronization is lost. The word of that crossing is
       zero, and valid words return after the next BCR on the wrap.
   * - L1A, BCR or ECR while the timing lane is not locked
     - Forced to zero and lost. The counter runs on, and the timing flag of
       those crossings is set for the readout.
   * - L1A while the readout stores are full
     - The accept takes its event number but is not stored. It is counted in
       ``ACCEPTS_DROPPED`` and summarized in one overflow record, sent ahead
       of any waiting event. The trigger path is not affected.
   * - Pause frame received during a pause
     - The pause restarts with its own value, whether longer or shorter.
   * - Pause of zero quanta
     - Ends a running pause at once, and has no effect otherwise. A frame in
       transmission is always finished first.
   * - ``FRAME_DELAY`` written while running
     - Takes effect at the next crossing read. An increase of one reads no
       label twice: the reads wait a crossing, so every crossing is read once
       and the counter does not slip. A decrease of one reads the labels late,
       with zero words, until one without a command comes, which is passed
       over and counted, so the counter does not slip either. A larger change restarts the
       reads at the new label, which reads some labels twice or skips some,
       and is taken like a mark error: the words are zero until the next BCR
       at label 0, which sets the counter afresh without a BCR error. The
       latency at the pins stays as it was while both margin monitors stay
       clear. If the new value moves a read outside 4 to
       10 labels, ``MARGIN_LATCH`` or ``MARGIN_LATCH_OTHER`` is set, and if the
       pipeline's write passes the side's read, the latency changes by 12
       crossings.
   * - ``MARK_CONTROL`` written while running
     - The next mark edge is judged against the new ``MARK_CYCLE``. If it
       gives the same label, only ``MARK_STATUS`` and the mark margin flag
       change. If not, the mark error latch is set, the label is reloaded and
       words are zero until the next BCR at label 0, that crossing included.
       The reads stay where they were, because they follow the mark edge and
       not ``MARK_CYCLE``. The BCR synchronizes the counter without counting
       in ``BCR_ERRORS``, and valid words return from the crossing after it.
   * - ``MARK_CONTROL`` written in the cycle in which the hardware learns
       ``MARK_CYCLE``
     - The write wins.
   * - ``OUTPUT_DELAY`` written while running
     - At the side's next crossing. An increase sends the previous word again
       and every later word one crossing later, a decrease skips one word.
       The two sides have their own registers, so between the two writes
       each 84-bit word at the pins is made of halves of different
       crossings.
   * - ``ORBIT_LENGTH`` written while running
     - The next wrap uses the new length. A BCR that then misses the wrap is
       handled like any BCR at label 0 off the wrap.
   * - Read of a counter or status in the cycle in which it changes
     - The value before or after the change, order free, never a mix of the
       two.
   * - Read-modify-write of a register that the hardware changes between
       the read and the write
     - The write wins, as for a plain write in the cycle of the change, and
       the change is lost. The two halves are a few cycles of the owning
       domain apart, and no other register access comes between them.
   * - Read-modify-write of a read-only register, or of ``DOMAIN_RESET``
     - Bad address for a read-only register, nothing changed. ``DOMAIN_RESET``
       reads as zero, so a read-modify-write of it writes ``data & mask``.
   * - Request datagram while the engine holds another, or while its reply
       waits for a pause
     - Queued in the MAC, or dropped and counted in ``FRAMES_DROPPED`` when
       16 requests are queued or the ring has no room for its payload. It
       runs after the previous reply has left.
   * - Register reply and readout datagram both waiting
     - The reply is sent first.
   * - Readout datagram ready while a register request is queued
     - The datagram waits until no request is queued and no reply waits.
   * - Ethernet-domain reset while a reply waits or a request runs
     - The reply is lost. Accesses that ran before the reset stand, and the
       client's resend is answered not-synchronized.
