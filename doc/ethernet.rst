Ethernet interface
==================

The board has one gigabit Ethernet port, a 1000BASE-T PHY on RGMII. The MAC
and everything above it run in the 125 MHz Ethernet domain, which is clocked
from the local 25 MHz oscillator and keeps running whatever happens to the
bunch clock. Two kinds of traffic share the port: the register protocol, a
request and reply exchange of our own over UDP, and the readout, which sends
one datagram per event to a programmed destination. ARP and ICMP echo are
answered so that a host can find and ping the board.

Frames
------

The MAC accepts frames of up to 1,518 bytes addressed to its own MAC address,
and broadcast frames for ARP. Everything else is dropped and counted in
``FRAMES_DROPPED``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Frame
     - Handling
   * - ARP request for our IP address
     - ARP reply. The board sends no ARP requests, because the readout destination MAC is a register.
   * - ICMP echo request
     - Echo reply with the same identifier, sequence and payload.
   * - IPv4 UDP to port 5120
     - Register protocol request.
   * - MAC control pause (type 0x8808, opcode 0x0001)
     - Pause of the transmitter, see below.
   * - IPv4 with options or fragmented, bad header checksum, bad UDP checksum (when non-zero), other UDP ports, VLAN tags, IPv6, FCS errors, frames over 1,518 bytes
     - Dropped and counted.

Transmitted IPv4 headers carry a correct header checksum, and the UDP checksum
is sent as zero, which IPv4 allows. The Ethernet FCS covers the link.

Flow control
------------

Pause frames from the DAQ host are honoured for their full time. A pause of
``q`` quanta stops the transmitter for ``q`` × 512 bit times (``q`` × 512 ns),
at most 33.6 ms for 65,535 quanta. A pause that arrives while one is running
restarts the timer with its own value, so a host can extend a pause for as
long as it keeps renewing it. A pause of zero quanta ends the pause at once.
The frame in transmission when the pause arrives is finished first. There is
no upper limit on a pause. The readout stores absorb the accepts meanwhile,
and accepts that do not fit are summarized in one overflow record
(``doc/readout.rst``).

Note that a pause also holds register protocol replies. A client whose time-out
expires during a long pause simply sends its request again and gets the stored
reply once the pause ends.

Ports and addresses
-------------------

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - UDP port
     - Direction
     - Use
   * - 5120
     - to the board
     - register protocol requests
   * - 5120
     - from the board
     - register protocol replies, sent to the source address and port of the request
   * - 5121
     - from the board
     - source port of readout datagrams
   * - ``DEST_PORT`` (default 5122)
     - to the host
     - destination port of readout datagrams

The Ethernet registers are at 0x0400 to 0x04FF of the register map
(``doc/registers.rst``). All are in the Ethernet domain. The address registers
are set by configuration only and keep their values through an Ethernet-domain
reset, so a reset never moves the board to another address. The counters are
cleared by the Ethernet-domain reset and saturate.

=======  ======================  ======  ===========  ========================================
Address  Name                    Access  Reset        Fields
=======  ======================  ======  ===========  ========================================
0x0400   ``MAC_HIGH``            RW      0x00000200   15:0 first two bytes of the MAC address
0x0401   ``MAC_LOW``             RW      0x00000001   31:0 last four bytes
0x0402   ``IP_ADDRESS``          RW      0xC0A8010A   192.168.1.10
0x0403   ``DEST_IP``             RW      0xC0A80101   readout destination, 192.168.1.1
0x0404   ``DEST_MAC_HIGH``       RW      0x0000FFFF   15:0 first two bytes of the destination MAC
0x0405   ``DEST_MAC_LOW``        RW      0xFFFFFFFF   31:0 last four bytes
0x0406   ``DEST_PORT``           RW      5122         15:0 readout destination port
0x0407   ``PAUSE_STATUS``        RO      0            0 paused now, 31:16 pause frames received
0x0408   ``PAUSE_TIME``          RO      0            31:0 time paused since reset, µs
0x0409   ``FRAMES_DROPPED``      RO      0            31:0
0x040A   ``SESSION``             RO      0            15:0 current session, 16 synchronized
0x040B   ``PROTOCOL_REJECTS``    RO      0            15:0 bad-sequence answers, 31:16
                                                      not-synchronized answers
=======  ======================  ======  ===========  ========================================

The default destination MAC is the broadcast address, so the host must write
its own before it enables the readout. A change of ``IP_ADDRESS`` or
``MAC_*`` applies to the next frame. The reply to the write that changes it
still leaves from the address the request was sent to.

Register protocol
-----------------

A client on the host reads and writes registers by sending request datagrams
to port 5120. A request carries up to 64 register accesses, and the board
answers every request it understands with one reply. The client has one
request outstanding at a time and sends it again if no reply arrives within
its time-out, because datagrams can be lost, duplicated, delayed and
reordered. The protocol makes every request execute at most once and in order,
and lets the client match every reply to its request.

Sessions and sequence numbers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two numbers tag every exchange. The client numbers its requests with a 32-bit
sequence number that goes up by one for each new request (a repeat keeps its
number) and is never set back while the client runs. The board numbers its
sessions with a 16-bit session number. A session is opened by a SYNC request,
and every access request must carry the session number that the SYNC reply
gave.

A normal exchange looks like this (numbers in decimal):

======================================  =====================================
Client sends                            Board answers
======================================  =====================================
SYNC, seq 700                           SYNC reply, session 12, seq 700
ACCESS, session 12, seq 701, 3 writes   reply ok, session 12, seq 701
ACCESS, session 12, seq 702, 1 read     (reply lost)
ACCESS, session 12, seq 702, 1 read     the stored reply to 702 again
ACCESS, session 12, seq 703, ...        reply, seq 703
======================================  =====================================

The board keeps its session number, the number of the last request it
executed and the reply it sent to that request. The rules are:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Request
     - Board
   * - SYNC with the number of the SYNC that opened the session, while that reply is still stored
     - sends the stored SYNC reply again
   * - any other SYNC
     - opens the next session, takes the SYNC's number as the last executed, stores and sends the SYNC reply
   * - ACCESS while not synchronized, or with another session
     - answers not-synchronized and executes nothing
   * - ACCESS with sequence number last + 1
     - executes it, stores and sends the reply. Last + 1 becomes the last executed.
   * - ACCESS with the last executed number
     - sends the stored reply again without executing
   * - ACCESS with any other number
     - answers bad-sequence and executes nothing

Sequence arithmetic is modulo 2^32, so 0 follows 0xFFFFFFFF. Session numbers
run from 1 to 65,535 and then wrap to 1. Session 0 is never opened, so an
ACCESS with session 0 is always answered not-synchronized. Bad-sequence and
not-synchronized answers are not stored and do not change the board's state.
Requests are handled one at a time, in arrival order, so no request reads the
sequence state before the previous one has written it.

The client accepts a reply only if its opcode, session and sequence number all
match the outstanding request (for a SYNC, the opcode and sequence number).
Everything else is a late copy and is discarded. Its actions on an accepted
reply are:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Reply to the outstanding request
     - Client
   * - SYNC reply
     - takes the session number and goes on with the next sequence number
   * - ok, domain-error, aborted, bad-address, bad-request
     - the request is finished with that status
   * - not-synchronized
     - the outcome is unknown, because the request may have executed before a reset. The client reports it, does not send it again by itself, and sends a SYNC.
   * - bad-sequence
     - the request was not executed. The client sends a SYNC.

A client that starts up sends a SYNC first. After an unknown outcome, software
that needs to know reads the register back, and for a write whose repetition
is harmless it may simply write again in the new session.

Ethernet-domain reset
~~~~~~~~~~~~~~~~~~~~~

An Ethernet-domain reset (Ethernet PLL lock lost, or configuration) clears the
synchronized state, the last executed number and the stored reply. The session
counter is outside that reset and is set to 0 only by configuration. After the
reset the board executes nothing and answers every ACCESS with
not-synchronized until a SYNC opens a new session. A SYNC always opens a
session with a new number, so no request or reply from before the reset can
match the new session.

Register accesses and target domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The accesses of a request run in order. Each one goes from the Ethernet domain
to the domain that owns the register (pipeline, left or right word clock,
oscillator) by a request toggle and an acknowledge toggle, with address and
data held stable until the acknowledge returns. Execution stops at the first
access that does not end ok. The reply lists every access that was tried, and
its status is that of the last one.

Every port between the Ethernet domain and a target domain is reset by the OR
of the two domain resets. That reset is asserted asynchronously on both sides
at once and released through a reset synchronizer on each side. The Ethernet
side of the port is ready only when its own side is out of reset and a
synchronized copy of the target side's reset shows that side out of reset too.
The outcomes of an access are then:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Situation
     - Answer
   * - access completes
     - ok, with the read data
   * - target domain in reset or its PLL unlocked, so the port is not ready
     - domain-error at once, nothing executed
   * - port reset while the access is outstanding
     - aborted. The access may have executed.
   * - write to an RO register, or an unmapped address
     - bad-address (``doc/registers.rst``)

An access never waits for a domain that is in reset or has lost its clock,
because losing lock asserts that domain's reset, which asserts the port reset
on the Ethernet side at once. An access cut short by a reset is never answered
ok. A reset of one side alone leaves both toggles at 0, so it cannot make the
target side run the held access again (design review, R6).

Packet format
~~~~~~~~~~~~~

All fields are big-endian. Requests and replies begin with the same 12-byte
header.

======  ====  ===========  ==========================================================
Offset  Size  Field        Value
======  ====  ===========  ==========================================================
0       2     magic        0x5354
2       1     version      1
3       1     opcode       0x01 SYNC, 0x02 ACCESS. A reply has bit 7 set (0x81, 0x82).
4       2     session      request: the client's session (0 in a SYNC), reply: the
                           session of the request, or the new one in a SYNC reply
6       1     count        request: accesses that follow (0 for SYNC, 1 to 64 for
                           ACCESS), reply: access results that follow
7       1     status       request: 0, reply: status code
8       4     sequence     the request's sequence number, echoed in the reply
======  ====  ===========  ==========================================================

A datagram with another magic or version is dropped without a reply. An ACCESS
request is followed by ``count`` access entries of 12 bytes.

======  ====  =======  =================================================================
Offset  Size  Field    Value
======  ====  =======  =================================================================
0       1     op       0x01 read, 0x02 write, 0x03 read-modify-write
1       1     zero
2       2     address  16-bit register address
4       4     data     write: the value, read-modify-write: the new bits, read: 0
8       4     mask     read-modify-write: the bits to change, others: 0
======  ====  =======  =================================================================

A read-modify-write sets the register to ``(old & ~mask) | (data & mask)`` in
the owning domain, in one access, so no other write can come between the read
and the write. A reply to an ACCESS carries one 8-byte entry per access tried.

======  ====  =======  =================================================================
Offset  Size  Field    Value
======  ====  =======  =================================================================
0       1     op       as in the request
1       1     status   status of this access
2       2     address  as in the request
4       4     data     read: the value, read-modify-write: the value before, write: 0.
                       Zero when the status is not ok.
======  ====  =======  =================================================================

A SYNC reply carries 4 bytes after its header: the most accesses per request
(2 bytes, 64) and two zero bytes. A full request is 12 + 64 × 12 = 780 bytes
and a full reply 12 + 64 × 8 = 524 bytes, so both fit one unfragmented datagram
and the stored reply fits one EBR.

======  ====================  ===================================================
Code    Name                  Meaning
======  ====================  ===================================================
0x00    ok                    executed
0x01    bad-sequence          sequence number neither last nor last + 1, nothing
                              executed
0x02    not-synchronized      no session open or another session, nothing executed
0x03    domain-error          target domain in reset or unlocked, this access not
                              executed
0x04    aborted               port reset while this access was outstanding, it may
                              have executed
0x05    bad-request           unknown opcode or access op, count out of range, or
                              length not matching the count, nothing executed
0x06    bad-address           write to an RO register or unmapped address, this
                              access not executed
======  ====================  ===================================================

A bad-request reply echoes the header fields and is not stored.

The client time-out should be at least 1 ms. A full request to the oscillator
domain, the slowest, takes about 33 µs for reads and 44 µs for
read-modify-writes (see "Protocol engine" below), and a pause holds the reply
for as long as it lasts.

Field widths and datagram lifetime
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No finite number can tell an old datagram from a new one if the old one lives
long enough, so the protocol relies on field widths. A sequence number comes
back only after 2^32 requests of one client and a session number only after
65,535 SYNCs. A datagram on the local network lives for milliseconds at most,
far less than either takes. The models reproduce both faults with small
numbers (below), and the widths are what keeps them out of the design.

Protocol engine
~~~~~~~~~~~~~~~

``register_protocol`` runs the protocol in the Ethernet domain, between the
MAC and ``register_hub``. It reads a request from the MAC's receive buffer one
byte per cycle, decides what to do with it, runs its accesses through the hub
one at a time and writes the reply into its reply buffer, from which the MAC
sends it. The engine holds one request at a time. It takes the next one only
after the MAC has reported the previous reply sent.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Port
     - Dir.
     - Function
   * - ``clk``, ``rst``
     - in
     - Ethernet clock (125 MHz) and Ethernet-domain reset
   * - ``request_valid``
     - in
     - a request datagram is held in the MAC's receive buffer
   * - ``request_length[10:0]``
     - in
     - UDP payload bytes of the request
   * - ``request_mac[47:0]``, ``request_ip[31:0]``, ``request_port[15:0]``
     - in
     - source of the request
   * - ``request_address[10:0]``
     - out
     - byte index into the request payload
   * - ``request_byte[7:0]``
     - in
     - the byte at ``request_address``, one cycle later
   * - ``request_done``
     - out
     - one-cycle pulse, the engine is finished with the receive buffer
   * - ``reply_valid``
     - out
     - a reply is waiting, high until the cycle after ``reply_sent``
   * - ``reply_length[9:0]``
     - out
     - UDP payload bytes of the reply (12 to 524)
   * - ``reply_mac[47:0]``, ``reply_ip[31:0]``, ``reply_port[15:0]``
     - out
     - destination, the source of the request, stable while ``reply_valid`` is high
   * - ``reply_address[9:0]``
     - in
     - byte index into the reply payload
   * - ``reply_byte[7:0]``
     - out
     - the byte at ``reply_address``, one cycle later
   * - ``reply_sent``
     - in
     - one-cycle pulse, the MAC has sent the reply
   * - ``hub_request``, ``hub_request_write``, ``hub_request_rmw``, ``hub_request_address[15:0]``, ``hub_request_data[31:0]``, ``hub_request_mask[31:0]``
     - out
     - one access to ``register_hub`` (its ``request`` port group)
   * - ``hub_busy``, ``hub_reply``, ``hub_reply_status``, ``hub_reply_address[15:0]``, ``hub_reply_data[31:0]``
     - in
     - the hub's ``busy`` and its answer
   * - ``reg_strobe`` ... ``reg_error``
     - both
     - Ethernet-domain register bus for ``SESSION`` and ``PROTOCOL_REJECTS``

The hub side carries the prefix ``hub_`` because the MAC side already uses
the names ``request_address`` and ``reply_address``.

The engine checks a request in a fixed order, the same as
``model/regproto.py``, and the first check that applies decides:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Request
     - Engine
   * - fewer than 12 bytes, magic other than 0x5354, version other than 1, or opcode with bit 7 set
     - drops it without a reply
   * - SYNC with a count other than 0 or a length other than 12 bytes
     - bad-request
   * - SYNC repeating the one that opened the session
     - sends the stored SYNC reply again
   * - any other SYNC
     - opens the next session, stores and sends the SYNC reply
   * - opcode other than SYNC and ACCESS, count 0 or above 64, or length other than 12 + 12 × count
     - bad-request
   * - an access op other than 1, 2 and 3 in any entry
     - bad-request
   * - not synchronized, or another session
     - not-synchronized, counted in ``PROTOCOL_REJECTS``
   * - sequence number last + 1
     - runs the accesses, stores and sends the reply
   * - sequence number equal to the last
     - sends the stored reply again
   * - any other sequence number
     - bad-sequence, counted in ``PROTOCOL_REJECTS``

All the ops of a request are read before its first access runs, so a request
with a bad op in its last entry executes nothing. A request that is
malformed is answered bad-request whatever its session and number. The
session field of a SYNC request is not looked at. An ACCESS that carries the
number of the SYNC that opened the session gets the stored SYNC reply, which
the client discards because the opcode does not match.

The reply buffer is one DP16KD used as 2,048 × 9 bits. The stored reply
starts at byte 0 and takes at most 524 bytes. Bad-request, bad-sequence and
not-synchronized replies are 12-byte headers written at byte 1,024, so they
never touch the stored reply. While an ACCESS runs, each access result is
written into the stored reply as it comes back, and the header follows the
last one. Only the execution of last + 1 overwrites the stored reply, and that
execution makes the old reply useless anyway. The engine never writes the
buffer while a reply is waiting, because it takes no request in that time.

Each access takes about 20 Ethernet cycles (160 ns) in the engine, for the
12 bytes read from the receive buffer, the hand-over to the hub and the 8-byte
result, plus its time in the owning domain. We simulated the engine with the
hub and bridges in Verilator, against register models that answer 1 to 4
cycles after the strobe (a development testbench that is not in the
repository). A request of 64 accesses took:

=====================================  ========
Accesses                               Time
=====================================  ========
64 reads, Ethernet domain              12.6 µs
64 reads, pipeline domain              17.1 µs
64 reads, oscillator domain            32.8 µs
64 read-modify-writes, oscillator      43.8 µs
=====================================  ========

An oscillator-domain read thus spends about 350 ns in the bridge, most of it
in the two synchronizer stages at 25 MHz, and a read-modify-write adds its
second bus cycle there.

``SESSION`` and ``PROTOCOL_REJECTS`` are answered by the engine on the
Ethernet-domain bus. Both are read-only, and a write or read-modify-write is
answered bad-address. ``SESSION`` bits 15:0 keep their value through an
Ethernet-domain reset and bit 16 (synchronized) is cleared by it. The two
halves of ``PROTOCOL_REJECTS`` saturate at 65,535 and are cleared by the
Ethernet-domain reset.

Read-modify-write
~~~~~~~~~~~~~~~~~

The hub passes a read-modify-write to the owning domain as one access. For a
bridged domain the target side of the bridge strobes a read, and as soon as it
is acknowledged without error it strobes the write of
``(old & ~mask) | (data & mask)`` to the same address. The acknowledge toggle
returns only after the write, so the Ethernet side sees one access with one
answer, and the port reset covers both halves. For an Ethernet-domain register
the hub runs the two halves on its local bus in the same way. The hub is the
only master of each bus, so no other access can come between the read and the
write.

The answer is ok with the old value when both halves end ok. A read that ends
with an error ends the access as bad-address without a write. A write that is
refused (a read-only register) ends it as bad-address too, and the register
is unchanged, because the read has no side effect. A target or port reset
between the halves ends it as aborted, as for any access, and the write may or
may not have happened.

Each half has its own limit of 255 target cycles, so a read-modify-write in
the oscillator domain is answered within 2 × 255 × 40 ns = 20.4 µs there, well
inside the 4,096-cycle (32.8 µs) limit of the bridge's Ethernet side.

Model checking
--------------

The replay rules and the port handshake were checked in Murphi with rumur
before any register RTL was written. ``make model`` runs both models and a set
of known-bad variants that each must be rejected (``mk/model.mk``,
``formal/check_model.sh``). The figures of the last run are in
``runs/model/README.md``.

``formal/regproto_messages.m`` has a client with three accesses to make, one
request outstanding and resends on time-out, a network with up to three
datagrams in flight that loses, duplicates in transit and reorders them, and
the board with its session, last number and stored reply. An Ethernet-domain
reset can happen between any two steps, and the register port answers each
executed access ok, domain-error or aborted. Sequence numbers are modulo 3 and
sessions modulo 2, the smallest sizes at which late copies collide with new
requests. The checker asserts that no access executes twice or out of order,
that every reply the client accepts belongs to its request and to that
execution, and that the client can always finish. A message that a state does
not expect is an error.

``formal/regproto_handshake.m`` follows one port cycle by cycle, with the two
clocks interleaved freely, two-flop synchronizers, the reset synchronizers and
the ready flag. Three accesses are made, so the toggles stand at 1 after an
odd number as in R6. Either domain can be reset at any cycle, and the target
clock can stop for good with its reset asserted. The checker asserts that the
target executes only the access the Ethernet side holds, and only once, that
every access is answered exactly once, that ok is given only after the access
ran and with its read data, that domain-error is given only to an access that
never ran, and that every access is answered.

Faults found
~~~~~~~~~~~~

Each fault below was found by the checker in a design that lacked the rule,
and is kept as a variant that ``make model`` must see rejected. The message
faults are also traces in ``tests/cases/regproto/`` that ``make regproto-test``
replays against ``model/regproto.py`` and against the naive engine.

.. list-table::
   :header-rows: 1
   :widths: 28 40 32

   * - Fault
     - Counterexample
     - Rule it forced
   * - late copy after a sequence wrap (``SequenceWrap``)
     - a duplicated access arrives after two more and runs again
     - 32-bit sequence numbers that never restart within a client
   * - late copy after a session wrap (``SessionWrap``)
     - a late SYNC reopens a session number, and a late access of the old session matches it
     - 16-bit session number kept through the Ethernet-domain reset
   * - late SYNC replayed (``NoSession``)
     - a late SYNC rewinds the last number, and a late access runs a second time
     - a new session at every SYNC, echoed in every request
   * - reply from before a reset accepted (``ReplySeqOnly``)
     - a delayed ok of an earlier session carries the outstanding number
     - the client checks the session as well as the sequence number
   * - access resent after a reset (``Reissue``)
     - not-synchronized after a lost reply, the client repeats the access and it runs twice
     - not-synchronized means unknown and is never resent by the client itself
   * - no answer while not synchronized (``SilentReject``)
     - the client resends for ever
     - not-synchronized is always answered
   * - held write run again (``NoPairing``)
     - R6: the target is reset alone with both toggles at 1 and runs the held access again
     - the port reset is the OR of both domain resets
   * - reset passed on through a synchronizer (``SyncAssert``)
     - an Ethernet reset drops the held access while its toggle is in the target's synchronizer
     - that reset is asserted asynchronously on both sides at once
   * - no aborted answer (``NoAbort``)
     - a target reset during an access leaves the Ethernet side waiting for ever
     - an access cut short is answered aborted

One more design was tried for the port on the way. Each side held its
partner in reset until it saw its partner's clear echoed back. The checker
found that an echo left over from an earlier reset releases a side before its
partner has seen the new one, and the target then runs an access that the
Ethernet side has already dropped. The OR of the two resets with asynchronous
assertion has no such echo and replaced it.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The message model has one client that never restarts, one access per request,
and the request's content reduced to the index of the access. Time-outs and
delays are free, so every interleaving is covered but no time is. Instead of
the real field widths it drops every datagram whose tag is about to be used
again, and it does not reopen the session the client holds. Both stand for the
lifetime argument above. Corrupted frames are taken as lost, because the FCS
and checksums drop them. ARP, ICMP, IP and pause frames are not modelled.

The handshake model has one target domain and carries the access index in
place of address and data. Metastability is covered as the choice of the edge
that first sees a change, which the free interleaving of the clocks already
makes. The Ethernet clock never stops, the target clock either
runs or stops for good, and its relock is covered as a reset release while the
clock runs. The Ethernet domain is reset at most twice in a run, so that
liveness cannot rest on a reset that frees a stuck access.

Readout datagrams
-----------------

Each readout datagram carries one event record or one overflow record
(``doc/readout.rst``) after an 8-byte header, sent from port 5121 to
``DEST_IP`` and ``DEST_PORT``. All fields are big-endian.

======  ====  ================  ==============================================
Offset  Size  Field             Value
======  ====  ================  ==============================================
0       4     sequence number   0 for the first datagram after an
                                Ethernet-domain reset, then one more for each
                                readout datagram
4       4     event number      the record's event number, for an overflow
                                record the first dropped event number
======  ====  ================  ==============================================

A gap in the sequence number shows the host a datagram lost on the network,
and the event number lets it sort events without opening the record. The 8
bytes are the readout header of the 74 bytes of overhead in the rate budget of
``doc/readout.rst``.
