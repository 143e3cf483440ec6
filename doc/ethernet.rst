Ethernet interface
==================

The board has one gigabit Ethernet port, a 1000BASE-T PHY on RGMII. The MAC
and everything above it run in the 125 MHz Ethernet domain, which is clocked
from the local 25 MHz oscillator and keeps running whatever happens to the
bunch clock. Two kinds of traffic share the port: the register protocol, a
request and reply exchange of our own over UDP, and the readout, which sends
one datagram per event to a programmed destination. ARP and ICMP echo are
answered so that a host can find and ping the board.

The unit is ``ethernet_mac`` (``rtl/ethernet_mac.sv``). Received bytes are
taken on the PHY clock, cross into the Ethernet domain through a small FIFO
and are parsed there one byte per cycle. The parser hands register requests to
the protocol engine and queues ARP and echo replies. The transmitter sends
those replies, the engine's replies and the readout datagrams, and a pause
frame from the host holds back every new frame until its time has run out.

Frames
------

The MAC accepts frames of 64 to 1,518 bytes (FCS included) addressed to its
own MAC address, broadcast frames for ARP, and pause frames sent to its own
address or to the group address 01-80-C2-00-00-01. Everything else is dropped
and counted in ``FRAMES_DROPPED``.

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
   * - IPv4 with options or fragmented, bad header checksum, bad ICMP checksum, bad UDP checksum (when non-zero), other UDP ports, VLAN tags, IPv6, FCS errors, runts, frames over 1,518 bytes
     - Dropped and counted.

Every frame that ends without being acted on counts once in
``FRAMES_DROPPED``. This includes frames for other stations that reach the
port (a broadcast that is not an ARP request for us, for example), bursts whose
preamble or start delimiter is wrong, frames whose IP total length runs past
the end of the frame, and frames that find no room for themselves:

* a register request when 16 requests are already queued, or when the
  2,048-byte request ring has no room left for its payload,
* an echo request while the previous echo reply waits or is being sent, and
* an ARP request while the previous ARP reply waits or is being sent.

A host that sends faster than that simply repeats, as it would after a loss.
The IP total length decides where the payload ends, so the padding of short
frames is ignored.

Transmitted IPv4 headers carry a correct header checksum, no options, the
don't-fragment flag, identification 0 and a time to live of 64. The UDP
checksum is sent as zero, which IPv4 allows. The Ethernet FCS covers the link.
Frames shorter than 64 bytes are padded with zeros.

Receive and transmit paths
--------------------------

On the receive side the five input pins pass through ``DELAYF`` cells into
``IDDRX1F`` cells clocked by ``rgmii_rxc``. The rising edge gives the low
nibble and RX_DV, the falling edge the high nibble and RX_DV xor RX_ER. After
the start frame delimiter every byte goes through the CRC, and the bytes enter
a 16-entry FIFO one byte late, so that the last byte can carry the end flag
and the verdict on the FCS and on RX_ER. The FIFO has Gray-coded pointers and
is reset as a pair, like the register ports (``rtl/register_bridge.sv``).

The Ethernet side reads the FIFO whenever it holds a byte and never stalls,
because both clocks run at 125 MHz within the PHY and oscillator tolerances.
The parser takes the header fields at fixed offsets, sums the IP header, ICMP
and UDP checksums as the bytes pass, and writes the payload of a register
request or of an echo request into its buffer (one EBR each, 2,048 bytes).
Register requests are queued, up to 16 of them, in a ring in their buffer.
The engine always sees the oldest one, and ``request_done`` presents the next
one in the following cycle. The ring gives room to a request once its UDP
length is known, before its first payload byte, so a burst of requests from
one or several clients is answered in arrival order.
It decides four cycles after the last byte, once the sums are folded. Only
then is a request handed to the engine (``request_valid``), an echo or ARP
reply queued, or a pause started.

The transmitter starts a frame only when the previous one and its gap are
over and no pause is running. It takes the first waiting source in this order:
ARP reply, echo reply, register protocol reply, readout datagram. It latches
that frame's addresses and lengths, computes the IP header checksum during the
preamble and then builds the frame byte by byte. Header bytes come from the
latched fields and payload bytes from the source's buffer, one cycle after
their address. Every frame is followed by a gap of 12 bytes and one idle cycle
in which the next source is chosen, so back-to-back frames are 13 byte times
apart.

Readout datagrams also wait while a register request is queued in the MAC,
because the engine takes a request only after its previous reply has left and
would otherwise lose a readout frame's time at every request. The readout
therefore stops for as long as register traffic lasts, at most about 41 µs for
one full request to the oscillator domain, which the stores absorb as they
absorb a pause.

Readout records are taken whole into one of two slots of a 1,024-word buffer
(two EBR) before their datagram starts, because a frame cannot wait for a word
once it has begun. The slot also gives the record length for the IP and UDP
headers. While one slot is sent, the next record is loaded at one word a
cycle, four times faster than it leaves, so datagrams go out back to back
whenever records are waiting. A datagram of ``n`` record bytes occupies
75 + ``n`` byte times on the wire (preamble 8, headers 50, FCS 4, gap 12, idle
cycle 1). Records of 240 bytes, for example, leave one every 2,520 ns.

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

The timer counts 64 Ethernet cycles per quantum. It is loaded when the pause
frame has been checked, 12 to 13 Ethernet cycles (about 100 ns) after RX_CTL
falls at its end, and it runs while a frame that was already under way is
finished. No frame starts while it runs, and the first waiting frame starts in
the cycle after it reaches zero. Its preamble reaches the pins about seven
Ethernet cycles later. ``PAUSE_STATUS`` bit 0 is set while the timer runs,
``PAUSE_TIME`` counts the microseconds in which it ran, and bits 31:16 of
``PAUSE_STATUS`` count the pause frames received, zero-quanta frames included.
Both counts saturate.

Note that a pause also holds register protocol replies, ARP replies and echo
replies. A client whose time-out expires during a long pause simply sends its
request again and gets the stored reply once the pause ends.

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
(``doc/registers.rst``). All are in the Ethernet domain. The address
registers, ``MDIO_COMMAND`` and ``RX_DELAY`` are set by configuration only and
keep their values through an Ethernet-domain reset, so a reset never moves the
board to another address. The counters are cleared by the Ethernet-domain
reset and saturate. ``ethernet_mac`` also answers ``EVENTS_SENT`` (0x0307) of
the readout registers, which counts the readout datagrams sent. Addresses
0x040F to 0x04FF are unmapped and answered bad address, and 0x040A and 0x040B
belong to the protocol engine.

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
0x040C   ``MDIO_COMMAND``        RW      0            26 write, 25:21 PHY address, 20:16
                                                      register, 15:0 write data. A write
                                                      starts the transaction.
0x040D   ``MDIO_STATUS``         RO      0            31 busy, 15:0 data of the last read
0x040E   ``RX_DELAY``            RW      0            6:0 receive delay taps wanted, 22:16
                                                      (RO) taps applied now
=======  ======================  ======  ===========  ========================================

The default destination MAC is the broadcast address, so the host must write
its own before it enables the readout. A change of ``IP_ADDRESS`` or
``MAC_*`` applies to the next frame. The reply to the write that changes it
still leaves from the address the request was sent to, because the MAC keeps
the addresses that each queued request matched and sends the engine's reply
from those of the request released last by ``request_done``. A frame that is being received while
the address changes is judged against the old or the new address, order free.
``DEST_*`` are taken when a readout datagram starts, so a datagram never mixes
old and new values.

Local registers are answered three Ethernet cycles after the strobe, well inside
the 15-cycle limit of the hub's local bus. A write to an RO register, or to an
unmapped address in the range, is answered with ``reg_error``.

PHY management
--------------

The MDIO master sends clause 22 frames: 32 preamble bits, start, opcode, PHY
address, register address, turnaround and 16 data bits. MDC is the Ethernet
clock divided by 64 (1.95 MHz, below the 2.5 MHz limit), so one transaction
takes 64 MDC periods, 32.8 µs. MDIO changes with the falling edge of MDC, half
a period (256 ns) away from the rising edge at which the PHY samples it. Read
data are sampled just before the rising edge, more than 400 ns after the PHY
saw the previous rising edge. The top level makes the tristate from
``mdio_out`` and ``mdio_oe``, and the PHY's own reset stays on ``phy_reset_n``
in the top level.

A write to ``MDIO_COMMAND`` starts a transaction when ``MDIO_STATUS`` bit 31
is clear, and is ignored (but acknowledged) while it is set. Software writes
the command, polls ``MDIO_STATUS`` until bit 31 clears and, for a read, takes
bits 15:0. For example, reading register 2 (PHY identifier 1) of PHY address 1
is a write of 0x00220000 to 0x040C followed by reads of 0x040D, and writing
0xBEEF to register 4 of the same PHY is a write of 0x0424BEEF.

The PHY must be set to RGMII with its transmit clock delay off, because the
board sends TXC 2.0 ns after the data. Its receive clock delay may be on or
off (see "RGMII timing").

Receive input delay
~~~~~~~~~~~~~~~~~~~

``RX_DELAY`` moves the receive sampling point. Each of the five receive inputs
passes through a ``DELAYF`` whose setting is stepped one tap every 64 ns until
it equals bits 6:0 of ``RX_DELAY``, and bits 22:16 read back the taps applied
now. An Ethernet-domain reset loads tap 0 into the cells and steps them back to
``RX_DELAY``, which takes at most 8.2 µs. Frames that arrive while the taps
move may be lost and are counted as dropped.

The tap is taken as 25 ps, as in the simulation model of ``DELAYF``
(``sim/primitives/DELAYF.v``), so the 128 taps cover 3.2 ns. This step size is
assumed. On a new board the delay is set by sweeping it while a host pings the
board and watches ``FRAMES_DROPPED``, and placing it in the middle of the good
range.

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

A bad-request reply echoes the session and sequence number with a count of 0,
carries no access entries and is not stored.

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
     - drops it without a reply, not counted in ``FRAMES_DROPPED``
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

These times were taken before the engine registered every request byte a
second time. That register adds one Ethernet cycle to each read of the
receive buffer, about 0.5 µs to a request of 64 accesses.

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
liveness cannot rest on a reset that frees a stuck access. A read-modify-write
is one access in the model, although the target runs it as a read and a write
on its bus, back to back.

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

The MAC takes each record whole from the record stream (``record_last`` ends
it) into a slot, reads the event number from word 1, and counts the words for
the IP and UDP lengths. It takes no word while both slots are full, which is
the only back-pressure on the readout unit, and a running pause keeps both
slots full. ``EVENTS_SENT`` counts a datagram when its FCS has been sent.

A slot holds 512 words (2,048 bytes). A record longer than that keeps its
first 512 words, which no record of ``doc/readout.rst`` reaches. Note that a
record longer than 1,464 bytes makes a frame longer than 1,518 bytes, which a
host receives only with jumbo frames enabled. That happens only for windows of
more than six crossings with raw samples of many lanes and many clusters (the
largest record, eight crossings with every lane and 16 clusters in each, is
1,680 bytes).

Resets
------

The unit uses the Ethernet-domain reset ``rst`` and the receive reset
``rx_rst`` (``rst_rx`` of the top level, which comes at power-on). The receive
FIFO is reset by the OR of both, asserted at once on both sides and released
through a reset synchronizer on each side. If ``rgmii_rxc`` stops in the middle
of a frame, that frame ends with a bad FCS when the clock returns and is
counted as dropped.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst``
     - A frame in transmission is cut at once (TX_CTL low), so the host sees
       one short frame with a bad FCS. Waiting ARP and echo replies, every
       queued request, both readout slots and the pause timer are
       cleared, the counters and the readout sequence number restart at 0,
       and an MDIO transaction stops with MDC low and MDIO released. The frame
       being received is lost without being counted. The address registers,
       ``MDIO_COMMAND`` and ``RX_DELAY`` keep their values, and the receive
       delay taps are loaded with 0 and stepped back to ``RX_DELAY``.
   * - ``rx_rst``
     - The receive FIFO is emptied and the parser drops the frame it was in,
       without counting it. If the frame is still arriving when the reset
       ends, its remainder has no start delimiter and counts once as dropped.
       The transmitter and the registers are not affected.

Every port accepts a transfer in the first cycle after ``rst`` ends. A
register access in that cycle is answered normally, and a frame whose first
byte arrives after both resets have ended is handled normally.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ARP reply, echo reply, register reply and readout datagram all waiting
     - Sent one at a time in that order. A source that becomes ready while a
       frame is sent waits for the next choice. No readout datagram starts
       while a register request is queued, so a burst of requests is answered
       back to back after at most the one readout frame already under way.
   * - Register request while 16 are queued
     - Dropped and counted. Room is given at byte 40 of a frame, so a
       ``request_done`` after that frees room only for the next frame.
   * - Echo or ARP request while the previous reply of its kind waits
     - Dropped and counted.
   * - Pause frame while a frame is sent
     - The frame is finished. The pause time counts from the check of the
       pause frame, not from the end of the frame sent.
   * - Address register written while a frame arrives
     - The frame is judged against the old or the new value, order free.
   * - ``DEST_*`` written while a readout datagram is sent
     - That datagram keeps the values it started with.
   * - ``RX_DELAY`` written while a frame arrives
     - The frame may be lost and is then counted.
   * - ``MDIO_COMMAND`` written while a transaction runs
     - Ignored and acknowledged. ``MDIO_STATUS`` bit 31 shows when a new
       command is taken.
   * - Counter read in the cycle in which it changes
     - The value before or after the change, order free.

RGMII timing
------------

The figures below are assumed. No copy of the RGMII v2.0 specification or of
the ECP5 data sheet was available, so the PHY figures are the commonly quoted
RGMII v2.0 values and the FPGA figures are estimates. Every one of them must be
checked against the chosen PHY and the data sheet before the board is used at
full rate.

Transmit
~~~~~~~~

TXD and TX_CTL leave from ``ODDRX1F`` cells on the Ethernet clock and TXC from
an ``ODDRX1F`` on the 90° PLL output, 2.0 ns later. The PHY receives with its
own clock delay off, so TXC arrives in the middle of each 4 ns data half.

=========================================================  ========  ========
Item                                                       Setup     Hold
=========================================================  ========  ========
TXC edge after the data change (PLL phase, 1.25 VCO        2.00 ns   2.00 ns
periods)
PLL phase error between CLKOS and CLKOP (assumed)          -0.10     -0.10
clock skew between the data and TXC output cells           -0.15     -0.15
(assumed)
output buffer mismatch, LVCMOS25 fast slew (assumed)       -0.20     -0.20
duty cycle difference of the two PLL outputs (assumed)     -0.10     -0.10
board trace mismatch (assumed)                             -0.10     -0.10
available at the PHY pins                                  1.35      1.35
PHY requirement, RGMII v2.0 TsetupR and TholdR (assumed)   1.00      1.00
margin                                                     0.35      0.35
=========================================================  ========  ========

Receive
~~~~~~~

RXC enters on a PCLK pin and reaches the ``IDDRX1F`` cells through the
primary clock network, so it arrives later than the data by the insertion
delay ``s`` of that path less the input delay of the data pins. ``RX_DELAY``
adds a delay ``d`` to the data (and RX_CTL) only. We recommend the PHY's
receive clock delay on (RGMII-ID), because the data then arrive centred on
RXC and any ``s`` can be balanced by ``d``.

=========================================================  ========  ========
Item (PHY receive clock delay on)                          Setup     Hold
=========================================================  ========  ========
PHY output, RGMII v2.0 TsetupT and TholdT with the         1.20 ns   1.20 ns
delay inside the PHY (assumed)
board trace mismatch (assumed)                             -0.10     -0.10
clock later than data by ``s``, less data delay ``d``      +(s - d)  -(s - d)
with ``d = s`` after the sweep                             1.10      1.10
``IDDRX1F`` setup and hold (assumed)                       0.30      0.30
margin                                                     0.80      0.80
=========================================================  ========  ========

With ``s`` assumed between 1.0 and 2.5 ns the sweep lands at 40 to 100 taps,
inside the 128 taps of ``DELAYF``. With ``d = 0`` the hold side would have
1.1 - s, which is negative for every ``s`` above 1.1 ns, so the delay is
needed.

With the PHY's receive clock delay off, the data change within ±0.5 ns of
RXC at the PHY (TskewT, assumed), and the data delay cannot move the sampling
point later. The receive side then works only if ``s`` itself lies between
0.9 ns and 3.1 ns (0.5 ns skew, 0.1 ns board and 0.3 ns setup on one side,
the same with the hold on the other), and ``RX_DELAY`` can only trim it
earlier. This mode is not recommended.

Unit ports
----------

``ethernet_mac`` has the ports below. Every signal except the receive inputs
is in the Ethernet domain.

========================  ====  =====  ==============================================
Port                      Dir.  Width  Use
========================  ====  =====  ==============================================
``rx_clk``                in    1      PHY receive clock (``rgmii_rxc``)
``rx_rst``                in    1      receive reset, synchronous to ``rx_clk``
``rgmii_rxd``             in    4      receive data, both edges of ``rx_clk``
``rgmii_rx_ctl``          in    1      receive control, both edges of ``rx_clk``
``clk``                   in    1      125 MHz Ethernet clock
``clk_90``                in    1      Ethernet clock 90° later, for TXC
``rst``                   in    1      Ethernet-domain reset
``rgmii_txd``             out   4      transmit data, both edges
``rgmii_tx_ctl``          out   1      transmit control, both edges
``rgmii_txc``             out   1      transmit clock
``phy_mdc``               out   1      MDIO clock, low when idle
``mdio_out``              out   1      MDIO data driven by the board
``mdio_oe``               out   1      MDIO output enable, for the tristate in the
                                       top level
``mdio_in``               in    1      MDIO pin, read back
``request_valid``         out   1      a register request is held for the engine
``request_length``        out   11     UDP payload bytes of the request
``request_mac``           out   48     source MAC address of the request
``request_ip``            out   32     source IP address
``request_port``          out   16     source UDP port
``request_address``       in    11     byte index into the request payload
``request_byte``          out   8      payload byte, one cycle after its address
``request_done``          in    1      pulse, the engine is finished with the request
``reply_valid``           in    1      a reply is waiting, held until ``reply_sent``
``reply_length``          in    10     UDP payload bytes of the reply (at most 524)
``reply_mac``             in    48     destination MAC address of the reply
``reply_ip``              in    32     destination IP address
``reply_port``            in    16     destination UDP port
``reply_address``         out   10     byte index into the reply payload
``reply_byte``            in    8      payload byte, one cycle after its address
``reply_sent``            out   1      pulse, the reply frame has been sent
``record_data``           in    32     record word, byte 0 of the record in 31:24
``record_valid``          in    1      a record word is offered
``record_last``           in    1      last word of a record
``record_ready``          out   1      word taken when valid and ready
``reg_strobe``            in    1      local register bus strobe, one cycle
``reg_write``             in    1      write access
``reg_addr``              in    16     register address
``reg_wdata``             in    32     write data
``reg_rdata``             out   32     read data in the acknowledge cycle, else 0
``reg_ack``               out   1      answer, only for the unit's own addresses
``reg_error``             out   1      with ``reg_ack``, bad address
========================  ====  =====  ==============================================

``reply_sent`` is pulsed once the FCS of the reply frame has left, at the start
of its gap, so the engine can drop ``reply_valid`` in the next cycle.
``record_ready`` is low while the Ethernet domain is in reset.

Resources and timing
--------------------

Yosys (``synth_ecp5 -nowidelut``) maps the unit to 2,254 LUT4, 449 CCU2C,
61 TRELLIS_DPR16X4, 2,630 flip-flops and 4 DP16KD (request ring, echo buffer
and the two readout slots), with 5 ``DELAYF``, 5 ``IDDRX1F`` and 6
``ODDRX1F``. That is 3,152 LUT4 in all (a CCU2C holds two), and the
distributed RAMs, 50 of them for the request queue, take about 120 more. The
protocol engine therefore has about 530 of the 3,800 LUTs estimated for the
MAC, UDP, register and readout protocol together. With the engine's stored
reply the unit uses 5 of the 6 EBR of that estimate.

``make ethernet-ooc`` places and routes the unit out of context at 167 MHz,
a third above 125 MHz, for both the Ethernet clock and the receive clock on
seeds 1 to 3. The shell registers every port and replaces the pin cells by
fabric registers, because nextpnr places them only next to a pin, so the pin
timing is covered by the budget above and not by that run. On commit 584e063
the Ethernet clock reached 173.8 to 181.9 MHz and the receive clock 206.9 to
235.6 MHz (``runs/2026-12-20-ethernet-out-of-context/README.md``).

The engine reads its requests straight from the request ring, whose block RAM
output settles about 4.3 ns after the clock. ``make ethernet-protocol-ooc``
therefore places the MAC and the engine together, joined as at the top, at
the same 167 MHz on seeds 1 to 3, so that the engine's reads are timed from
the block RAM itself. The engine registers every request byte once more
before it checks or stores it.

Inside the unit one crossing is added to those of ``doc/clocks.rst``. The
receive FIFO entry is written at the same ``rx_clk`` edge as the Gray-coded
write pointer that announces it, and the Ethernet side takes it only at its
third edge after that, so the entry path has two Ethernet cycles (16 ns). The
two Gray pointers are two-flip-flop levels. The ``DELAYF`` controls come from
the Ethernet domain and change only between taps, 64 ns apart.
