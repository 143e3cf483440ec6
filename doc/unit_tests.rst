Unit testbenches
================

Ethernet subsystem
------------------

The Ethernet bench in ``tb/unit/ethernet_unit_tb.sv`` runs the MAC
(``ethernet_mac``), the protocol engine (``register_protocol``), the hub with
its four bridges (``register_hub``) and the Ethernet-domain registers
(``register_ethernet``), wired as in ``rtl/strip_trigger_top.sv``. Everything
else of the top level is left out, so the bench builds and runs in about a
minute and a half, where a top-level build alone takes several minutes. That makes it the check to use when faults are planted in the
Ethernet and register RTL.

The RGMII pins are driven by the host model of the top-level testbench
(``tb/top/tb_ethernet_host.sv``), used unchanged. It sends frames at 125 MHz,
20 ppm slow against the Ethernet clock, and checks the preamble, FCS, gap,
addresses and checksums of every frame the board sends, and that no frame
starts while a pause it sent is running. The host only queues a frame, so
the bench waits until a pause frame and its gap have left the host, takes the
end of the frame as the start of the pause, and waits 16 more cycles for the
board's check before it offers records. A record offered earlier can leave
before the board has seen the pause, which ``doc/ethernet.rst`` allows. The
bench builds its own requests
and compares every reply byte for byte with the reply it expects from
``doc/ethernet.rst``, so the session and sequence number of each request can be
chosen freely.

Clocks and targets
~~~~~~~~~~~~~~~~~~

Each bridge has a register target (``tb/unit/ethernet_unit_target.sv``) on
its own clock, with a reset that the bench can assert alone. A target answers
every address on its bus, a fixed number of cycles after the strobe: four RW
registers, two RO registers, and bad address for everything else. RW
registers start at ``{TAG, address}`` and keep their values through the
target reset. RO registers read ``{~TAG, address}``. The pipeline target
never answers address 0x0301, for the bridge time-out. A target fails the run
if it is strobed while in reset or before it has answered the previous
strobe, and it keeps a list of every strobe for the checks of the cases.

==========  ===========  ======  ======  =================================  =====================
Domain      Clock        Answer  TAG     RW                                 RO
==========  ===========  ======  ======  =================================  =====================
oscillator  25 MHz       1       0x0510  0x0011, 0x0040, 0x0041, 0x0042     0x0010, 0x0012
pipeline    120.24 MHz   3       0x0120  0x0021, 0x0200, 0x0201, 0x0300     0x0020, 0x0031
left        80.16 MHz    2       0x0801  0x0101, 0x0105, 0x0190, 0x0192     0x0100, 0x0191
right       80.16 MHz    4       0x0802  0x002B, 0x0141, 0x01A0, 0x01A2     0x0029, 0x0140
==========  ===========  ======  ======  =================================  =====================

The answer column is in cycles of the target clock after the strobe. The two
word clocks start 4.4 ns apart. The Ethernet clock is 125 MHz with its 90°
copy for TXC, and the receive reset is asserted only at the start and in the
receive reset case.

On the Ethernet-domain bus the bench checks every cycle that at most one
block answers, that read data are zero outside an answer and that no block
raises ``reg_error`` without ``reg_ack``. It also checks that
``record_ready`` is low during the Ethernet-domain reset.

A PHY model (``tb/unit/ethernet_unit_mdio.sv``) answers clause 22 frames on
MDIO at PHY address 1. Its 32 registers start at 0x1C00 plus their number, and
other PHY addresses get no answer, so the line reads as all ones through its
pull-up. The model checks that MDC has a period of 512 ns within each
transaction, that MDIO is stable for 200 ns before every rising edge of MDC
while the board drives it, that the write turnaround is 1 then 0, and that the
board and the PHY never drive the line together.

A record source stands in for the readout unit on the record stream. It
offers the words of each queued record back to back and keeps
``record_valid`` low during the Ethernet-domain reset. The records follow
``doc/readout.rst``: event records with a window of one to eight crossings,
zero to sixteen clusters per crossing and no raw lanes (112 to 1,296 bytes),
and 16-byte overflow records. Every record must come back as one datagram
whose payload is the readout header (sequence number, event number of word 1)
followed by the record, with the sequence number counting from 0 after each
Ethernet-domain reset.

Cases
~~~~~

The cases run in the order below in one simulation. Each case prints its name
and ``pass`` or ``FAIL``, and the run ends with ``ethernet_unit_tb: PASS`` only
when no check has failed in the bench or in the host model.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Case
     - Checks
   * - arp
     - ARP request for the board's address answered with its MAC address
   * - echo
     - Echo requests with 56, 1,000 and 1 payload bytes answered with the same identifier, sequence and payload
   * - sync
     - SYNC opens a non-zero session, and the same SYNC again gets the stored SYNC reply. The sequence numbers
       start at 0xFFFFFFF1, so they wrap to 0 during the following cases.
   * - reads
     - One request with 21 reads over the Ethernet registers and all four domains, a single oscillator read and a
       request of 64 reads (the largest reply, 524 bytes)
   * - writes
     - Writes in every domain, seen in the targets and read back. Writes to RO registers (``ID``,
       ``PAUSE_STATUS``, ``SESSION`` and target RO registers) and reads of unmapped addresses answer bad-address,
       and execution stops at that access. A read of 0x0301 ends bad-address after the bridge time-out, and the
       next pipeline read runs normally.
   * - read-modify-write
     - RMW in every domain and on ``SCRATCH``, old value returned and ``(old & ~mask) | (data & mask)`` written.
       Each target sees the read and the write back to back. An RMW of an RO register makes a read and no write,
       and one of an unmapped address makes the read alone.
   * - repeat
     - A request with a write, an RMW and a read, sent three times with the same number, gets the same reply
       three times and runs once
   * - bad-sequence
     - Numbers last - 1, last + 2 and last + 2^31 answer bad-sequence with a bare header, run nothing and count in
       ``PROTOCOL_REJECTS`` bits 15:0
   * - not-synchronized
     - Another session, session 0 and the previous session answer not-synchronized, run nothing and count in
       ``PROTOCOL_REJECTS`` bits 31:16. The number they carried is then still free.
   * - bad-request
     - Count above the entries, op 4 in the last entry, one byte too many, no entry, opcode 3 and a SYNC with a
       count answer bad-request with the request's session and number. Another magic, another version and a reply
       opcode get no reply. Nothing runs and the session is kept.
   * - readout
     - Seven records (five events, two overflow records) come back as datagrams in order, and ``EVENTS_SENT``
       counts them
   * - pause
     - A pause of 100 quanta that runs out holds a record until 51.2 to 53.0 µs after the pause frame ends. A
       pause of 200 quanta, renewed after 60 µs and cancelled 60 µs later, holds five records and a register reply.
       The reply leaves within 3 µs of the cancel and ahead of the datagrams, and reads ``PAUSE_STATUS`` with bit 0
       set and two pause frames. Afterwards ``PAUSE_STATUS`` counts four frames and ``PAUSE_TIME`` is within 2 µs
       of the time paused.
   * - priority
     - Behind a pause of 65,535 quanta, an ARP request, an echo request, a register request and a record wait. After
       a pause of zero quanta the board sends exactly four frames, in the order ARP reply, echo reply, register
       reply, readout datagram.
   * - request while busy
     - A one-write request sent right behind a request of 64 oscillator reads waits in the MAC's request queue
       and is answered ok after the first. ``SCRATCH`` then holds its value and ``FRAMES_DROPPED`` is unchanged.
   * - dropped frames
     - A register request with a bad FCS, a bad IP header checksum, a bad UDP checksum, to port 5123, or 1,550
       bytes long, and an ARP request for another address, get no reply, run nothing and add exactly 6 to
       ``FRAMES_DROPPED``. The same request then runs under the same number.
   * - dropped frame kinds
     - Fourteen more frames, each carrying a request under the next free number: a runt ARP request, a VLAN tag,
       IPv6, IP options (twice), a first and a later fragment, an IP total length past the frame, another unicast
       MAC, the broadcast MAC, another IP address, a receive error, a pause to another MAC and an echo request with
       a bad ICMP checksum. Each is sent alone and must get no answer, run nothing and add one to
       ``FRAMES_DROPPED``. All fourteen are then sent back to back and must add fourteen. A request with a zero
       UDP checksum then runs, and a pause of 40 quanta sent to our own MAC address holds a record.
   * - domain-error
     - With each target domain in reset, a request that reads ``SCRATCH`` and then that domain twice stops on
       the second access with domain-error and strobes nothing. ``SCRATCH`` must read the value that the earlier
       cases left in it. The first request after the release runs normally.
   * - aborted
     - A request of 64 oscillator reads with an oscillator reset of 1 µs in the middle ends aborted or
       domain-error on the access that met the reset, with every access before it ok
   * - release sweep
     - A target reset is released 0 to 1.2 µs (oscillator, steps of 30 ns) or 0 to 0.6 µs (left, steps of 15 ns)
       after a read request has left the host, 40 times each. Every read must either run once and end ok, or run
       nothing and end domain-error, and both outcomes must occur.
   * - receive reset
     - A receive reset of four ``rx_clk`` cycles in the middle of a request frame drops it without a reply or an
       access, and the remainder counts once in ``FRAMES_DROPPED``
   * - address registers
     - A write of ``IP_ADDRESS`` and one of ``MAC_HIGH`` and ``MAC_LOW`` are each answered from the address the
       request was sent to, and the board then answers ARP, echo and register requests at the new address. A
       request to the old MAC address is dropped and counted. After a change of ``DEST_*`` the next datagram
       goes to the new MAC address, IP address and port.
   * - MDIO
     - MDC and the MDIO driver are idle before and after. A write of 0xBEEF to register 4 runs once, and a second
       command sent while it runs is ignored. Reads of registers 2 and 4 give 0x1C02 and 0xBEEF in
       ``MDIO_STATUS``, and a read of PHY address 2 gives 0xFFFF. ``MDIO_STATUS`` is polled until bit 31 clears.
   * - Ethernet reset
     - An Ethernet-domain reset in the middle of a request of 64 oscillator writes stops it without a reply. The
       same request sent at once after the reset answers not-synchronized. The next SYNC opens the next session,
       ``SESSION`` bit 16 is set again, ``SCRATCH``, the counters and ``EVENTS_SENT`` read 0, and the address
       registers keep the values written in the address case. A record offered from the first cycle after the
       reset leaves with sequence number 0.
   * - Ethernet reset while sending
     - A reset 3 µs into a datagram of 1,296 record bytes cuts it. The host sees one short frame with a bad FCS
       and no datagram, and the next record leaves with sequence number 0 and ``EVENTS_SENT`` at 1.
   * - receive delay
     - ``RX_DELAY`` of 40 reads back 40 taps applied within 3 µs, and echo requests pass with that delay. After an
       Ethernet-domain reset the value is kept and the taps are back at 40 within 10 µs. ``RX_DELAY`` of 0 then
       reads back 0 taps.
   * - (every case)
     - The host model's frame checks, the target and local bus checks and the PHY model's MDIO checks above

The register values and replies expected in these cases follow
``doc/ethernet.rst``, ``doc/registers.rst`` and ``doc/interface.rst``. A
request is always checked byte for byte against the reply that the client
would accept, so a wrong status, count, session, sequence number, op, address
or data fails it.

Running it
~~~~~~~~~~

``make ethernet-unit-test`` builds the bench with Verilator and runs it twice
side by side. The first run must end in PASS. The second run is the negative
run. It is given ``+corrupt_expected=0 +corrupt_record=2``, which flips bit 0
of the expected ``ID`` value and the last byte of the third expected record,
and ``+plant_monitors``, which forces five short faults before the first case:
``record_ready`` high in the start-up reset, a strobe into the oscillator
target while it is in reset, an MDIO change 50 ns ahead of an MDC edge, two
MDC edges 200 ns apart, and non-zero read data from the MAC outside an
answer. The negative run must report each of these seven faults and no other
error, which shows that replies, datagrams and the bus monitors are really
checked. The C++ is compiled without optimization because the build time,
not the run, dominates.

On this machine, with a load average near 16 from the other builds, the
target took 92 s from a clean build directory (build 45 s, the two runs 47 s
side by side, 1.18 ms of simulated time each) and ended:

.. code-block:: text

   ethernet_unit_tb: PASS (263 exchanges, 18 readout datagrams, 290 frames received)
   ethernet-unit-test: all cases pass, corrupted expected reply and record and five planted bus faults caught

The negative run reported the planted faults and nothing else. A forced
value stays until the next assignment after its release, so two of the
monitors see it in two cycles:

.. code-block:: text

   12000000 ERROR record_ready high in the Ethernet reset
   60000000 ERROR target 0510: strobe at 0000 while in reset
   100000000 ERROR target 0510: strobe at 0000 while in reset
   1100000000 ERROR MDIO changed 44.0 ns before the rising edge of MDC
   1300000000 ERROR MDC period of 200.0 ns
   1404000000 ERROR local bus: read data outside an answer
   1412000000 ERROR local bus: read data outside an answer
   39160432000 ERROR reads in every domain: byte 19 is 47, expected 46
   181008432000 ERROR readout datagram 2: byte 23 is 00, expected 01

The PHY model samples the MDIO driver every 8 ns instead of waiting for it to
change, because Verilator does not wake a process on a forced value, and so
the first version of this check never saw the planted change.

Compiling the C++ with ``-O1`` makes the runs about twice as fast but the
build two to three times slower, so ``-O0`` is kept.

No case has failed on the RTL as committed. Two early failures were faults of
the bench itself: a repeat of the SYNC was sent after an ACCESS had already
replaced the stored SYNC reply, and the expected values of the first read were
built with nested braces that a queue concatenation splits into two entries.
A third was in the host's window for frames cut by a reset, which the bench
set only after the reset and so missed the frame it cut. A fourth sent the
zero-checksum request under a number that had already run, so it got the
stored reply of that number and every later request was one ahead of the
board.

To see that the cases reach the RTL, we planted ten faults by hand, one at a
time, in copies of the tree and ran ``make ethernet-unit-test`` on each. Every
one was caught, with the first error shown below. This was a one-off trial
and is not part of CI. The first six ran on the bench without the MDIO and
address cases.

=========================  ==============================================  ==========================================
File                       Fault                                           First error
=========================  ==============================================  ==========================================
``ethernet_transmit.sv``   readout sequence number steps by 2              readout datagram 1, byte 3 is 02
``register_bridge.sv``     RMW keeps ``old & mask`` instead of             oscillator register after RMW
                           ``old & ~mask``
``register_protocol.sv``   last + 1 compared with ``!=``                   read of ``SESSION`` answers bad-sequence
``register_protocol.sv``   stored SYNC reply sent on ``stored_sync``       previous session gets a 20-byte reply
                           or a repeated number
``ethernet_receive.sv``    pause taken only when sent to our address and   datagram 0.384 µs after a 51.2 µs pause
                           to the group address
``ethernet_transmit.sv``   transmitter starts frames while paused          datagram 0.384 µs after a 51.2 µs pause
``ethernet_mdio.sv``       board drives MDIO one bit into the read         MDIO driven by the board and the PHY
                           turnaround                                      together
``ethernet_mdio.sv``       read data sampled from one bit later            ``MDIO_STATUS`` 0x3EEF after reading 0xBEEF
``ethernet_mac.sv``        ``FRAMES_DROPPED`` counts by 2                  ``FRAMES_DROPPED`` 4, expected 3
``register_bridge.sv``     port ready while the target is in reset         aborted instead of domain-error
=========================  ==============================================  ==========================================

After the pause cases were changed to wait for the pause frame to leave the
host, we planted two faults again in the same way. The transmitter that starts
frames while paused now gives "datagram 0.520 us after a pause of 51.2 us"
first, because the record is offered 16 cycles after the pause frame. A MAC
that gives room to a request only when its queue is empty gives "second
request not answered, although the queue had room" and no other error.

Not covered
~~~~~~~~~~~

The bench does not exercise a frame lost while the receive taps move, a
change of ``DEST_*`` while a datagram is sent, records longer than one slot, saturation of the
counters, or the 15-cycle time-out of the local bus, which no address reaches
once every Ethernet-domain block is wired. The readout unit and its FIFO are
replaced by the record source, so the reset pairing of the record FIFO is left
to the top-level testbench. The PHY model registers all have bit 15 clear
except where the bench writes 0xBEEF.

Monitoring and front-end unit tests
-----------------------------------

Two benches check the monitoring units of ``doc/monitoring.rst`` against that
document alone. ``tb/unit/monitor_unit_tb.sv`` drives ``monitor_histograms``
with crossings at the pipeline rate. ``tb/unit/frontend_unit_tb.sv`` puts
``frontend_control`` and ``register_oscillator`` on one oscillator-domain bus,
as in the top level, with an I2C device on each board and ``clock_frequency``
measuring eight clocks of known frequency. Both talk to the units through the
register target bus only and check its rules on every cycle: read data is zero
outside the acknowledge, ``reg_error`` comes only with it, every access is
answered exactly once, and addresses the unit does not own get no answer.

Histogram bench
~~~~~~~~~~~~~~~

A crossing is three pipeline cycles (8.317 ns each): ``read_strobe`` with raw
samples and lane flags, then ``shaped_strobe`` with hit charges, then
``record_strobe`` with 16 sorted records in the format of
``doc/specification.rst``. Every crossing is logged, and the expected counts
are worked out from the log when the registers are read.

The histograms sample on a 17-step rotation whose phase cannot be seen from
outside, so we compute the expected bins for each of the 17 phases and require
that one phase matches every bin exactly (4,096 amplitude bins and the 384
charge, width and multiplicity bins). To keep that exact while the enable, a
clear or a reset takes hold at some unknown cycle, the data are framed by
guard crossings. A guard crossing has every lane in error, so no amplitude is
sampled, and 62 clusters of charge bin 254 and width bin 62. The data crossings
never use those three bins, which are only checked against the number of guard
crossings. Data crossings have each lane in error with a probability of 1/20,
0 to 61 clusters, and a tenth of the charges at or above 4,080, so the clamp
to bin 255 is exercised.

Reads taken while the histograms count are checked once the phase is known.
The value must lie between the count of the crossings read 12 cycles before
the read strobe and the count at the acknowledge, which allows four crossings
for the update to land.

Each strip gets hits on a fixed pattern that repeats every 22 crossings (one
sweep), with 0 to 11 hits and never two in neighbouring crossings. Any window
of ``W`` whole sweeps then holds exactly ``W`` times the pattern count,
wherever it starts, so every ``HIT_COUNT`` read has one right answer. A
window one crossing too long or too short shows up on the strips whose
pattern has a hit at its edge.

The periodic pattern cannot see where a window lies, so one window of 100
sweeps is also counted with random hits (a hit with a probability of 0.3
whenever the strip had none in the crossing before). All 64 counts must then
match windows of exactly 2,200 crossings that end at cycle ``d + s`` for strip
``s``, for a single ``d`` found by search. That checks the window length, the
shift of one cycle per strip and that all strips come from the same window.

Lane error counts are checked against the log. After a clear the count must
lie between the errors read after the acknowledge and those read from the
strobe on. During traffic it must hold every errored crossing read more than
24 crossings (72 cycles) before the read strobe, and no more than those read
by the acknowledge.

===================================  ==================================================
Case                                 Expected
===================================  ==================================================
reset values, first access           ``MONITOR_CONTROL`` 1, ``HIT_WINDOW`` 1822, counts
                                     and selectors 0, read in the first cycle after reset
register map                         field widths of 0x0503, 0x0505 and 0x0506, writes to
                                     the ten read-only addresses and any access to 0x0507,
                                     0x050F, 0x0531 and 0x053F answer bad address, no
                                     answer to 0x04FF, 0x0600, 0x0040, 0x0015 and 0x1500
segment 1 (from reset)               1,500 data crossings with about 200 reads of random
                                     bins in between, then every bin after a disable
hit windows of 3, 100, 0 and 5       every ``HIT_COUNT`` equal to ``W`` times the pattern
sweeps                               count, 200 reads in traffic, 64 strips within one
                                     window at 100 sweeps
random hits, 100 sweeps              one ``d`` for all 64 strips, window count unchanged
                                     over the 64 reads
window count                         10 or 11 windows of 3 sweeps in 677 crossings
restart                              counts read 0, status bit 2 clear and
                                     ``HIT_WINDOW_COUNT`` 0 at once, bit 3 clear 75 cycles
                                     later, then 1 with valid counts after the first window
window cut short                     10 written about 50 sweeps into a window of 100 ends
                                     it within two sweeps, with 49 to 53 sweeps counted
clear in traffic                     a bin read during the clear gives the old value or
                                     0, every amplitude bin of a strip reads 0 after it
segment 2 (after the clear)          1,400 data crossings, then every bin
lane clear in traffic                a read answered within a sweep of the clear gives 0, 100
                                     reads in traffic within bounds, every lane after
                                     40 quiet crossings
reset in traffic                     first-cycle access, histograms, lane counts, hit
                                     counts and window count back to zero
access time                          every answer within 70 cycles
===================================  ==================================================

Front-end bench
~~~~~~~~~~~~~~~

The four boards have open-drain lines with pull-ups and a register device
each (addresses 0x50, 0x51, 0x52 and 0x3C, 256 byte registers). The device
can refuse the acknowledge of the register address, of the write data or of
the read address, and it counts a START or STOP in the middle of a byte as a
protocol error. Timing is measured on every board from the line levels, in
25 MHz oscillator cycles. The bench runs one of four tests per process
(``+test=i2c``, ``led``, ``frequency`` or ``oscillator``), so they can run
side by side. In every test the two units must never answer together.

====================  ============================================  ==============================
Test                  Checked                                       Limit
====================  ============================================  ==============================
i2c                   write and read back on every board, the       status bits as in the
                      example 0x020017D2, no acknowledge at each    register table, 30 and 41 bits
                      of the four bytes and from a missing          per transfer, read byte kept
                      device, a command dropped while busy, idle    over failures, idle boards
                      boards released                               never pulled
i2c timing            SCL low and high, period, data setup,         126 cycles each (at least
                      START hold, STOP setup, bus free              118 low and 100 high), 252
                                                                    cycles period, 189, 126, 118
led                   ``led[0]`` after word valid, ``led[1]`` on     steady, half periods within
                      the bunch clock, lamp test, dark, both         2 % of 0.75 Hz and 3 Hz
                      blink rates, dark during reset
frequency             eight clocks (40.08, 40.00, 80.16, 80.16,     each within 1 kHz, a gate of
                      120.432, 40.08, 125 and 125 MHz) over          400,000 cycles, gate number
                      three gates, the receive clock stopped         +1, the stopped clock 0 from
                      after the first, and 0x0015 to 0x001C          the second gate, registers
                                                                    equal to gate and count
oscillator            ``CLOCK_STATUS`` fields, ``CLOCK_CONTROL``    each PLL counted in its own
                      and the relock pulse, frequency registers      byte, 255 after 300 falls,
                      (the example 0x1501D670), 1 to 4 falls on     a fall up to the clear strobe
                      the four PLLs, 300 falls on one, a clear       cleared, one from 2 cycles
                      meeting a fall 3 cycles before to 3 after     after it counted
====================  ============================================  ==============================

Running
~~~~~~~

``make monitor-unit-test`` builds both benches with Verilator and runs the
histogram bench (seed 1) and the four oscillator-domain tests. A run passes
only with a zero exit status and its PASS line. ``make monitor-unit-test-negative``
builds copies of the RTL with a planted fault and requires a failing check
for each: the lane-error skip of the amplitude histograms removed, and a
quarter of 56 instead of 63 cycles in the I2C master, which still meets
standard mode but not the bit of the document. A third plant removes the
charge clamp and runs only when named in ``MONITOR_UNIT_PLANTS``. All three
targets are in ``TEST_TARGETS``.

``make -j2 monitor-unit-test monitor-unit-test-negative
monitor-unit-known-faults`` from a clean build took 2 min 17 s on a loaded
machine (load average 16 to 19 on 15 cores), with 3 min 55 s of processor
time. The LED test (35 to 45 s) and the frequency test (30 s) dominate,
because the blink periods and the 16 ms gates must pass in simulation.

================================  =========================================================
Run                               Result
================================  =========================================================
histogram bench, seeds 1 to 12    pass, 53,805 crossings, rotation phase 0 in both segments,
                                  random-hit window ending 4,298 cycles before the read,
                                  cut window of 51 sweeps
i2c                               pass, SCL 126/126 cycles (99.2 kHz), START hold 189,
                                  STOP setup 125, bus free 322
led                               pass, 0.745 Hz and 2.980 Hz
frequency                         pass, every clock exact to the kHz in gates 1 to 3,
                                  receive clock 1 kHz in gate 2 and 0 in gate 3
oscillator                        pass, a fall from 3 cycles before the clear strobe up to
                                  its cycle is cleared, one 1 to 3 cycles after it counted
plants                            ``amplitude_skip`` and ``quarter`` caught, and
                                  ``charge_clamp`` in a run with all three
================================  =========================================================

Faults found
~~~~~~~~~~~~

The benches found two faults against ``doc/monitoring.rst``, both fixed in the
RTL since. The strict checks ``+strict_reset`` and ``+strict_status`` are part of
the default runs, so either fault coming back fails ``make monitor-unit-test``.

*Lane counts lost the first sweep after a reset.* A reset set ``clear_slot``
to 35 in ``monitor_lanes``, so the whole second sweep after the reset was
written afresh and overwrote the counts flushed in the first one. With every
lane in error on every crossing, ``LANE_ERROR_COUNT[32]`` read 632 where 642
crossings were read after the reset. The second sweep is now fresh only after
a clear.

*Status showed neither busy nor done for one cycle.* ``frontend_control`` set
``done`` one cycle after the I2C master dropped ``busy``, and a
``FE_I2C_STATUS`` read in that cycle gave bits 1:0 = 00. Bit 1 now reads as
done in that cycle too.

Not checked
~~~~~~~~~~~

* The stops at 2^31 (53.6 s for a lane or bin 0, 910 s for an amplitude bin),
  which would take far too long to simulate.
* That ``MONITOR_STATUS`` bit 3 is set after a restart. It is set for less
  than a sweep, so a read may miss it, and only its clearing is required.
* Crossings closer than three cycles, which are not to be sampled.
* The SDA sample point of the I2C master, and lock drops shorter than two
  cycles, which may go unseen.

Frame reader
------------

``tb/unit/frame_reader_tb.sv`` runs ``frame_reader`` with its
``crossing_mark`` and nothing else, against the read rules of
``doc/lanes.rst``. A crossing is three pipeline cycles, and ``crossing_phase``
counts 0, 1, 2 from the bench's cycle count. Each mark is high for 18 cycles of
every 36, and a mark that rises in cycle ``e`` belongs to label 0 of its side.
From that edge on, each side writes its frame-store model one label a
crossing (the right side writes the timing lane too) with fresh random data,
and the stores answer combinationally at ``read_address``, as the LUT RAMs
do. The write labels go out in 12-step Gray code, and the levels of the
timing-lane lock, both sides' ready, ``locked_once``, the bunch-clock select
and the reference settling come from the test sequence.

Every timing-lane entry has a BCR at label 0, and an L1A with a probability of
12 %, an ECR with 3 % and a test pulse with 5 %. One of its three copies is
changed in 5 % of the entries and 3 % are written unlocked. Strip lanes have
3 % of their entries unlocked and 3 % errored. Nothing else is random, and the
seed is printed at the start.

Checks
~~~~~~

The checks run on every cycle of every test.

=============  ================================================================
Check          Rule
=============  ================================================================
order          once a read has been placed after a reset, every read takes
               the label after the last one, or the one after that when
               ``read_skip`` is set. Any other step is allowed only on the
               first read at or after a ``read_jump`` pulse. Before the
               first placed read, the first load of ``p`` may restart the
               reads without ``read_jump`` (``doc/lanes.rst``).
spacing        read strobes at least three cycles apart, and none in the
               cycle after a cycle in reset
passes         exactly one ``read_pass`` pulse between the two strobes of a
               ``read_skip``, none otherwise and none together with a strobe.
               The passed label's timing-lane entry holds no command (it is
               unlocked or its majority is zero). Outside a move no label is
               passed and no jump is made.
data           samples, lane errors, command, timing flag and timing error of
               every read equal the store entry of ``read_label``
anchor         once settled, every read lies at one offset from the earlier
               mark edge (below) and is placed
gap            after a passed label, a ``read_jump`` or a restart before the
               first placed read (a label step that the order check does not
               allow), the next three reads are not placed. The fourth must
               be placed when it and the three before it lie at the anchor.
               ``left_earlier``, ``left_earlier_l1a`` and ``right_mark``
               fail without such a fourth read.
moves          before the reload every read is at the old anchor. After a
               move to an earlier anchor, the reads until the move is done
               come after the new anchor, are not placed and carry a
               command, except the first. Exactly one label is passed, and
               with an L1A in every crossing it is the first label written
               without one. A move to a later anchor passes and skips nothing
               and reads at most two labels at the old anchor after the
               reload. No move of the left mark makes a jump.
learning       no ``mark_cycle_learned`` pulse except within two cycles of
               the first BCR read at label 0 after an edge seen at least
               three cycles into a steady reference (bunch clock selected, no
               settling), with ``mark_cycle_observed`` equal to the phase in
               which the last edge was seen, and one pulse in all
=============  ================================================================

The offset of a read of label ``l`` in cycle ``c`` is
``(c - e - 3 (l + FRAME_DELAY))`` modulo 36, where ``e`` is the cycle in which
the earlier mark rises. The left mark counts as the earlier one while it leads
by zero to two cycles, from the load of ``p`` after its side is ready again.
The bench learns the offset from the first placed read and holds all later
settled reads to it. Every passing run has learned 4. The edge rises in
cycle ``e``, the marker sees it two flip-flops later in ``e + 2``, label
``-FRAME_DELAY`` is sampled in ``e + 3``, and its strobe comes in ``e + 4``.

Tests
~~~~~

====================  ==========================================================
Test                  Sequence
====================  ==========================================================
``steady``            three bring-ups from reset, with the right edge seen in
                      each crossing phase, the left mark 0, 1 and 2 cycles
                      ahead and ``FRAME_DELAY`` 3 to 6, twelve turns each. The
                      offset must be the same in all three.
``left_earlier``      the left side drops ready, its mark moves while it is
                      not ready, and it is ready again 18 cycles before a
                      right edge. Lead 0 to 1, back to 0, to 2, then to 1 and
                      0.
``left_earlier_l1a``  the same moves with an L1A in every entry and no unlocked
                      entry from three turns before the move. The L1As stop
                      with label 4 of the turn after the reload.
``right_mark``        the right mark and its writes one crossing earlier, back,
                      two crossings earlier and back. One mark error each, the
                      latch set and cleared.
``mark_cycle``        ``MARK_CYCLE`` written to the three values in turn while
                      the edge is seen in phase 0 or 2, so that two of the
                      writes name the crossing another label. The reads must
                      not move, and a mark error follows exactly those two.
``learn``             ``MARK_AUTO`` set, the reference on the crystal with
                      edges in phase 0, then on the bunch clock while it
                      settles with edges in phase 1, then steady just after
                      an edge, with the marks moved to phase 2 before the
                      next one. The BCR read of the turn in which the
                      reference became steady must not learn, and the first
                      one after the next edge must, with phase 2. Settling,
                      the crystal and a drop of the right side's ready follow,
                      and nothing is learned again.
====================  ==========================================================

Running
~~~~~~~

``make frame-reader-unit-test`` builds the bench with Verilator (11 s, the
C++ without optimization) and runs each test with seeds 1 to 8
(``FRAME_READER_SEEDS``) in its own simulation, 48 runs of a few
milliseconds, 13 s in all from a clean build directory. A run passes only with a zero exit status and its PASS line.
The target then runs ``steady`` with ``+plant=1``, which takes the 100th read
label as one further on, and requires it to fail on the order check. A
missing tool, a crash and a time-out all fail. ``+trace`` prints every read
with its offset, and ``FRAME_READER_RTL`` names other reader sources.

Results
~~~~~~~

On the reader of f6549e8 every test passes with seeds 1 to 30, with two
fourth reads checked in each run of ``left_earlier`` and
``left_earlier_l1a`` and three in each run of ``right_mark``. On the reader
of 48c3f1a, which placed the second read at the anchor after a gap, the gap
check fails 45 of the 48 runs with seeds 1 to 8, every test among them (for
example "read 2 after a passed label placed, label 0" in ``left_earlier``).
A copy of the f6549e8 reader that holds back four reads instead of three
fails ``left_earlier``, ``left_earlier_l1a`` and ``right_mark`` with "read 4
after a passed label not placed" on seeds 1 to 3.

On the reader of 8d61500 every test passed with seeds 1 to 60
(``FRAME_READER_SEEDS``), before the gap check, and the planted label is
caught.

Two faults were found on the reader of 90c2db0, with seeds 1 to 40 (240
runs). In ``mark_cycle`` with seeds 4 and 35 (right edge seen in phase 0, the
left mark one or two cycles ahead) the reads settled 4 and 5 cycles after the
anchor at the first load of ``p`` and stayed there with ``read_placed`` low
for the rest of the run, more than 12 turns and two mark errors, although
command-free labels came by. Every slot found its label a crossing late while
the last read was too recent to read it at once, and the pass waited for a
slot that never came. A label a crossing late is now read at its slot, or
the reads restart there.

.. code-block:: text

   FAIL at cycle 269: settled read of label 7 not placed, at offset 8 from the earlier mark edge

The other 183 failures were order failures at the first load of ``p`` after
a reset, where the reads restart at the anchor without ``read_jump``, as the
reader is specified to do. The order rule first allowed such a step only
after a jump, and it now allows it before the first placed read:

.. code-block:: text

   FAIL at cycle 66 in the bring-up: read label 10 after 10, read_skip 0

After a move one cycle earlier the late reads come one cycle after the new
anchor.

Two faults were caught. The reader before the passes (the reader of 373cc34
with the new ports added as a stub and ``read_pass`` taken from its
``read_passed``) passes a label with an L1A in ``left_earlier_l1a``, and a
copy of the present reader whose ``peek_free`` is held at 1 does the same with
every seed:

.. code-block:: text

   FAIL at cycle 566: label 10 passed with command 1000
   FAIL at cycle 566: move done with label 10 passed, the first label without a command is 4

The stub also learns ``MARK_CYCLE`` on the crystal in ``learn``.

Not checked
~~~~~~~~~~~

The margin monitors, ``left_phase_ready``, ``MARK_STATUS`` and the mark margin
flag are left to the top-level testbench and ``make lane-margin-test``. The
bench applies resets only at bring-up and never drops the timing-lane lock,
and it writes ``FRAME_DELAY`` only before a bring-up.

Other unit targets
------------------

The benches of the trigger path, the lanes, the readout and the PLL model are
described with their units. Each of these targets runs in ``make test``.

==========================  ====================================================  ======================
Target                      What it checks                                        Described in
==========================  ====================================================  ======================
``lane-test``               lane unit: alignment, drift, two-eye reference        ``doc/lanes.rst``
``lanebank-test``           a bank of 4 and of 16 lanes against the lane model    ``doc/lanes.rst``
``lane-side-test``          ``LANE_TAP`` read-back, restore tap, side resets      ``doc/lanes.rst``
``lane-crossing-test``      crossing mark and label reload                        ``doc/lanes.rst``
``lane-margin-test``        margin monitors against all 144 label pairs           ``doc/lanes.rst``
``conditioning-test``       64 strips against the model, Icarus and Verilator     ``doc/specification.rst``
``cluster-test``            cluster finder against the model, input hold check    ``doc/specification.rst``
``sorter-test``             sorter, framer and centroid divider                   ``doc/specification.rst``
``readout-unit-test``       readout unit against the readout model                ``doc/readout.rst``
``readout-secded-check``    grouped SECDED functions against the code definition  ``doc/readout.rst``
``pll-model-test``          coincident PLL model edges, steady and after a step   ``doc/lanes.rst``
``carry-check``             carry map against the generic ``$alu``, feed cells    ``doc/top.rst``
``supervisor-unit-test``    supervisor: lost clock, switching, ``RECOVERY_TIME``  ``doc/clocks.rst``
==========================  ====================================================  ======================
