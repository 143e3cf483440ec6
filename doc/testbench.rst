Top-level testbench
===================

The testbench in ``tb/top`` drives the pins of ``strip_trigger_top`` and
checks every trigger word that leaves the six output lanes against the
reference model, bit for bit. On the RGMII pins it plays the DAQ host: it
reaches the registers through the UDP register protocol and checks every
readout datagram against the model's records. The device runs on the
behavioural models of the ECP5 primitives in ``sim/primitives``, so lane
training, divider slips and PLL locks are all exercised as they are on the
board. Stimulus, expected words and expected readout records come from the
event generator (``doc/model.rst``) for one case file in ``tests/cases``.

==============================  ===============================================
File                            Contents
==============================  ===============================================
``tb_pkg.sv``                   crossing grid, lane skew and drift, idle and
                                data words, CRC-4 and CRC-10, error count
``tb_lane_driver.sv``           serializer of one strip or timing lane
``tb_trigger_receiver.sv``      bit recovery and word alignment on the six
                                trigger lanes
``tb_scoreboard.sv``            compare against ``expected.hex``, latency meter
``tb_ethernet_host.sv``         RGMII PHY model of the DAQ host, frame checks,
                                ARP, ICMP, pause frames and the register
                                protocol client
``tb_readout_scoreboard.sv``    readout datagrams against ``records.hex``
``tb_protocol_sequences.sv``    readout, network, protocol trace and
                                Ethernet reset sequences (included in
                                ``tb_top.sv``)
``tb_monitor_checks.sv``        monitoring, supervision, timing-counter and
                                front-end sequences (included in
                                ``tb_top.sv``)
``tb_lane_sequences.sv``        phase step of the bunch clock and lanes,
                                ``REF_OFFSET`` writes (included in
                                ``tb_top.sv``)
``tb_mark_checks.sv``           learned ``MARK_CYCLE``, ``MARK_CONTROL``
                                writes, pipeline resets stepped through the
                                crossing cycle, read strobe spacing and the
                                usual latency (included in ``tb_top.sv``)
``tb_front_end.sv``             I2C byte-register device of one front-end
                                board, four of them on the ``fe_*`` pins
``tb_top.sv``                   pins, clocks, test sequence and final checks
``tb_fourstate.sv``             four-state start-up check for Icarus
==============================  ===============================================

Crossing grid and clocks
------------------------

Everything is timed from one grid: crossing ``g`` starts at 100 ns + ``g`` ×
24,950.1 ps, the period of 40.08 MHz, and a bit lasts a fourteenth of that.
The time precision is 1 fs, so the grid does not drift against the PLL models.

=================  ==========================================================
Clock              Generation
=================  ==========================================================
bunch clock        rises at the start of every crossing. It can be stopped,
                   and then comes back on the same grid, or with every lane
                   on a grid moved by ``phase_step_ps``.
crystal            40.08 MHz, 2 ppm slow, first edge 300 ps ahead of the grid
25 MHz oscillator  15 ppm fast
RGMII receive      125 MHz, 20 ppm slow, from the Ethernet host
=================  ==========================================================

The crystal starts close to the bunch clock on purpose. The device runs on the
crystal until the bunch clock has been qualified for 100 µs, and the PLLs then
pull their phase over to the bunch clock. With a phase error of a few hundred
picoseconds at the switch, the lanes stay inside their eye and no lane has to
sweep its taps.

Lanes
-----

Each lane sends the 14 bits of its crossing MSB first, starting at the grid
time of the crossing plus its skew. The skew of lane ``l`` is ``skew_base_ps``
+ ``lane_skew_ps[l]``, and it moves by ``drift_ps_per_us[l]`` along a triangle
that turns round ``drift_limit_ps`` away from the start.

The default ``skew_base_ps`` of 1,073 ps keeps DELAYF sweeps out of the short
cases. The lane PLLs line their fed-back 40.08 MHz output up with the
reference, which puts the edge-clock edges, and so the IDDR71B samples, on
the bit boundaries of the grid. The commissioning tap (``LANE_TAP`` = 64) adds
1,600 ps, so a lane whose bits start 1,073 ps after a grid bit boundary is
sampled 891 ps into the bit, in its middle (1,600 + 1,073 + 891 = 2 bits). A
whole number of bits can be added to any lane without moving the sampling
point.

Outside the data the lanes send idle words: zero strips, the A pattern of the
label ``g`` mod 12 and the CRC-4 of the frame. The timing lane adds a BCR every
``ORBIT_LENGTH`` crossings from the first BCR that the test enables. The words
of ``lanes.hex`` are sent from crossing ``data_start`` on, which is a whole
number of orbits after that first BCR, so line 0 carries label 0 and a BCR.

Test sequence
-------------

1. Clocks and idle lanes start at time zero. The host reads ``CLOCK_STATUS``
   and ``TRIGGER_STATUS`` every 2 µs until the detector clocks run from the
   bunch clock with all PLLs locked, and both sides are phase ready with every
   strip lane locked once.
2. Every line of ``registers.txt`` is written, and with ``+readback=1`` read
   back. ``ERROR_CLEAR`` is written and the timing counters are read.
3. BCRs start at the next whole orbit. After ``sync_orbits`` orbits (2) the
   data start, so the bunch counter is synchronized when they arrive. With
   ``bcr_from_start=1`` the BCRs have run on the same orbit grid since
   crossing 0, as from front ends that were powered before the board. They
   then meet the bring-up and the configuration, and until ``ORBIT_LENGTH``
   is written they miss the counter's wrap and only clear it. The valid words
   that start during the configuration are checked like any word outside the
   data, but not compared with the model.
4. Resets, relocks or a stop of the bunch clock take place at the data
   crossing given by their plusarg.
5. After the data and ``tail_crossings`` (48) idle crossings the final
   register checks run and the result is printed.

Every register access waits up to 40 µs for its reply (``reply_timeout``),
and an access without a reply is an error.

Ethernet host
-------------

``tb_ethernet_host`` is the PHY and the host behind it. It sends frames on the
receive pins with preamble, SFD, FCS and a gap of 12 byte times, the low nibble
on the rising edge of ``rgmii_rxc`` and the high nibble on the falling edge,
each a quarter period ahead of its edge. It collects what the board sends on
the transmit pins and checks every frame:

* seven preamble bytes and the SFD, 64 to 1,518 bytes, a correct FCS and at
  least 12 byte times after the previous frame, and TX_ER never set,
* the board's own MAC and IP as source, an IPv4 header of 20 bytes with a
  correct checksum, not fragmented, a UDP length that matches and a UDP
  checksum that is zero or correct,
* register replies addressed to the host, readout datagrams to ``DEST_MAC``,
  ``DEST_IP`` and ``DEST_PORT``, ARP and ICMP replies to the host, and
* no frame starting while a pause runs.

The pause window starts 1 µs (``pause_grace``) after the pause frame has left
the host, because the board must receive the whole frame and its FCS first,
and it ends after the pause time. A renewal replaces the window and a pause
of zero quanta closes it. The host answers nothing by itself. Any other frame
type, protocol or port is an error.

The register client follows the client rules of ``doc/ethernet.rst``. It sends
a SYNC before its first request and after every not-synchronized or
bad-sequence answer, has one request outstanding, and sends a request again
under the same number when no matching reply comes within the time-out, at
most three times in all. A pause that the host has sent holds the reply, so
an attempt made during it waits for the end of the pause as well. A reply matches when its opcode, sequence number
and, for an ACCESS, session are those of the outstanding request, and every
other reply is counted as a late copy and discarded. A request carries 1 to
64 reads, writes and read-modify-writes, and its reply must list exactly the
accesses tried, in order, stopping at the first that did not end ok, with
zero data where the status is not ok and for writes. After bad-sequence the
accesses are sent again in a new session, because they were not executed.
After not-synchronized the outcome is unknown, and the access is reported
without being sent again. Processes of the testbench share the client one
request at a time.

The sequences of ``tb_top.sv`` call ``access`` for one register at a time,
which returns a status code as follows:

==============================  ===========
Protocol answer                 ``access``
==============================  ===========
ok                              0
bad-address                     1
domain-error                    2
aborted, not-synchronized       3
bad-request                     4
no reply after three attempts   7
==============================  ===========

The host is checked alone by ``make tb-host-unit`` in a loopback against a
behavioural board (``tb/unit/ethernet_host_tb.sv``) that answers ARP, ICMP
and the protocol. The run covers a lost request, a lost reply, a duplicated
reply, a board reset, a bad sequence number, a 64-access request, a stop at a
bad address and a pause. Then the board makes six faults one at a time (bad
FCS, bad IP header checksum, bad UDP checksum, a gap of one byte time, a
readout datagram to another port, a frame during a pause), and the run passes
only if the host flags each one.

Readout
-------

A readout case gives a ``readout`` object (latency, window, lane mask, veto,
input readout mode, pause frames). The generator then runs the readout model
and writes ``records.hex`` with the model's records in the order it sends
them, and ``records_all.hex`` with every event as unlimited stores without
pauses would send it. The readout settings, the host's MAC in ``DEST_MAC_*``
and, last, the enable in ``READOUT_CONTROL`` go into ``registers.txt``, so
they are written with the rest before the first BCR.

``tb_readout_scoreboard`` checks the 8-byte header of every datagram (the
sequence number counts up by one with no gap, and restarts at 0 after an
Ethernet-domain reset, and the event number equals the record's) and the
record's length field. Without pauses and without overflow in the model,
every record must equal the next line of ``records.hex``, and the number of
records must match at the end. A record that differs is reported with its
first differing byte and, for an event, with the header fields and the fields
of each crossing block that differ (bunch counter, cluster total, flags, lane
errors, the number of strips with other shaped samples, of lanes with other
raw samples and of other cluster records). With pauses or full stores the hardware frees
slices at other times than the model, so there every event must equal its
event in ``records_all.hex``, no event may arrive twice, and every accept must
be in one event or counted in one overflow record. The overflow records, in
the order received, must each start at the lowest accept that no event and no
earlier overflow record holds, with the bunch counter of that accept, and
their counts must add up to the missing accepts and to ``ACCEPTS_DROPPED``.
At the end ``STORE_OCCUPANCY`` must read 0 and ``EVENTS_SENT`` must match the
datagrams received. A pipeline reset restarts the event numbers, and what it
does to the events in the stores is not specified, so with a pipeline reset
only the frames, the headers and the record structure are checked
(``readout_frames_only``).

The model has no memory errors. A case can flip bits of a stored codeword
through ``SECDED_INJECT`` (``secded_inject_at`` and ``secded_inject``), and
then ``SECDED_CORRECTED`` and ``SECDED_UNCORRECTABLE`` must equal the number of
single and double flips, and otherwise both must read 0. Before the compare,
the scoreboard clears the corrected and uncorrectable flags of each crossing
block and of the event header, and in an uncorrectable block it flips the
injected bits of the shaped samples back. A corrected block must then equal
the model, which shows that the data were corrected, and an uncorrectable one
too, which shows that they were read out as stored. At least one block of
each kind must have been seen.

Protocol traces
---------------

A case with a ``protocol`` list runs those traces of ``tests/cases/regproto``
through the pins. ``model/stripmodel/regtrace.py`` replays each trace on the
protocol engine of ``model/regproto.py`` at the real field widths, on real
registers of the board, and writes every request with the reply the engine
gives. The testbench sends the requests and compares every reply byte for
byte. Session numbers are taken relative to the first SYNC reply of the
trace, because the board's session counter keeps running between traces.

================  =====================================================
Trace register    Board register
================  =====================================================
0x10              ``DEST_IP``, which keeps its value through an
                  Ethernet-domain reset as the traces expect
0x20              ``GAIN[63]`` (pipeline domain, strip disabled)
0x30              ``ID`` (read only, so a write is bad-address)
================  =====================================================

An access that a trace makes fail with domain-error goes to ``GAIN[63]``,
right after a ``DOMAIN_RESET`` write of the pipeline in the same request, so
it meets the pipeline port in reset. An aborted access cannot be made at will
through the pins, so the trace's aborted access becomes a domain-error on
``GAIN[62]`` in the same way. The rule it stands for, a stored reply sent again
without executing, holds for both. An Ethernet-domain reset holds the 25 MHz
oscillator pin for 300 ns, so the Ethernet PLL loses lock and relocks after
its lock time. After the reset the testbench sends ACCESS requests with
session 0 back to back, one every 672 ns (a frame of 64 bytes with preamble
and gap), which the board must answer not-synchronized without changing its
state. One of them therefore ends within 672 ns of the end of the reset, the
closest the pins allow to a request in its first cycle. Each probe carries its
own sequence number, which the reply echoes. The Ethernet PLL locks again
``pll_lock_us`` after the oscillator returns and the reset ends a few cycles
later, so the first probe whose frame starts more than 0.5 µs after that lock
must be the first one answered or an earlier one. Once one is answered,
eight more, each sent after the reply to the one before, must be answered
too. (Sent back to back, they could find the request buffer still in use and
be dropped, as ``doc/ethernet.rst`` allows.) At the end of each trace the registers
are read back and compared with the engine's.

The ``client`` lines of the traces concern the client and are covered by
``make tb-host-unit``. Three more exchanges of ``regtrace.py`` cover loss and
duplication at the pins: a request lost (sent first with a bad FCS), a reply
lost (the request sent again gets the stored reply), and a request and a SYNC
each sent twice back to back. The MAC may drop a copy that arrives while it
still holds the first, so the second reply is optional, but if it comes it
must equal the first.

After the traces, a request of 64 writes of 1 to 64 to ``GAIN[62]`` is met by
an Ethernet-domain reset 1 µs after it has left the host. No reply may come,
and two reads of the register 20 µs apart must agree on a value from 0 to 64,
because the writes may have run up to the reset but never after it.

Receiving the trigger words
---------------------------

The receiver samples each side (lanes 0 to 2 on the left, 3 to 5 on the
right) in the middle of its bit cells. The bit phase of a side is taken from
its first transition, and every later transition must lie within a quarter bit
of it, or the run fails. Since the output serializers run on the edge clocks
of the device, the phase comes out on the grid bit boundary, and it stays
there through relocks as long as the PLLs align to the reference.

A quarter bit (445 ps) only catches a gross slide. With ``edge_tolerance_ps``
every transition after the word boundary is found must lie within that many
picoseconds of the phase of the first one, so a valid word that leaves while
a PLL pulls is caught at the first edge that has moved. The largest distance
seen on each side is printed at the end of every run.

The word boundary is found once per run, from the content of the words:

* On the left, lane 0 carries the valid bit, overflow, count and crossing
  number. The boundary is the one of the 14 bit positions at which lane 0
  shows the valid bit and a crossing number that counts up by one, or wraps at
  ``ORBIT_LENGTH``, in 8 words in a row.
* The right side is then placed by trying every shift within a word and a
  half of the left boundary. The shift at which the whole 84-bit word has the
  valid bit and a correct CRC-10 in 8 words in a row is taken.

The boundary and shift are kept for the rest of the run. A device that came
back from a reset or relock with its words on another bit would show CRC
errors and mismatches, so this also checks that the output boundary is
identical after every relock. The words used for the search are delivered to
the scoreboard as well, up to 64 crossings back.

A word that is neither zero nor valid with a correct CRC-10 is searched for
its halves. Each half is tried up to 7 bits either way of its boundary, the
smallest moves first, and a move is reported when it gives a valid word with a
correct CRC-10 followed by a word that is valid and correct, or zero, at the
same moves. The error message then says how far each half had moved, for
example "found whole with the left half 1 bit earlier and the right half in
place". The count of such words is printed at the end.

A ``REF_OFFSET`` write is the one case in which a side's half may move. The
sequence that writes it tells the receiver by how many bits (the change of
``REF_OFFSET``, earlier for a higher value), and the receiver takes the move
at the first word that is all zero at both the old and the new boundary. The
words in flight are therefore read at the old boundary and the words after the
realignment at the new one, and a half that moves earlier, later or by another
amount fails the CRC-10. The scoreboard takes the requested move out of the
latency before it compares it with the first word.

Scoreboard and latency
----------------------

The first valid word is tied to its crossing by its crossing number, which
must match exactly one crossing in the 40 crossings before the word started.
From then on every received word belongs to the next crossing, and each valid
word must carry the crossing number of its crossing, or the latency has moved
and the run fails. Each word is checked as follows:

* a word with the valid bit clear must be all zero,
* a valid word must have a correct CRC-10, which covers both halves, so a
  valid left half next to a zero or moved right half fails it,
* a valid word of a data crossing whose compare flag in ``expected.hex`` is 1
  must equal the expected word in all 84 bits.

The latency of crossing ``n`` is measured from the first bit of crossing
``n`` at the input pin of the earliest lane, skew and drift included, to the
first bit of crossing ``n``'s word on the first output lane, the earlier of the
two sides. It must stay within 18 crossings (449.1 ns), or ``max_latency_ps``.
The device part of it, counted from the grid time of the crossing, must be the
same for every valid word of the run within ``latency_tolerance_ps`` (5 ps),
before and after every reset and relock.

The scoreboard also keeps the start of each half against the grid time of
its crossing, with requested moves taken out. The range of each is printed at
the end with the distance of the right half behind the left one in bits, and
with ``half_latency_ps`` both ranges must lie within ``latency_tolerance_ps``
of the given values. Since the receiver keeps both boundaries, a half that
moves by whole bits fails the CRC-10 first, and the edge check covers the
part of a bit.

With ``check_reference=1`` the testbench watches the reference clock of the
detector PLLs (``plls.reference_clk``, so not in the netlist run). An edge more
than 1 ps away from a crossing of the bunch grid comes from the crystal, and
the PLLs start to pull at the first such edge. Any valid word with a bit at the
pins between that edge and the first edge back on the grid is an error.

A run passes when no check has failed, at least ``min_compared`` words were
compared (every word with compare flag 1 by default, never zero), at most
``max_invalid`` words with compare flag 1 arrived invalid, no trigger-lane edge
left its bit phase and every register access was answered.

Plusargs
--------

Plusargs come from the ``testbench`` object of the case file, through
``tb.args``. The generator adds ``+crossings``, and make adds ``+case_dir``.

========================  ========================================================
Plusarg                   Meaning
========================  ========================================================
``lane_skew_ps``          skew per lane (33 values, or one for all), added to
                          ``skew_base_ps``
``skew_base_ps``          common skew, default 1,073
``drift_ps_per_us``       drift per lane (33 values, or one for all)
``drift_limit_ps``        turning point of the drift, default 100
``crystal_ppm``,          crystal frequency offset (2) and first edge (99,700 ps)
``crystal_phase_ps``
``osc_ppm``               25 MHz oscillator offset, default -15
``lock_timeout_us``       limit for step 1, default 1,500
``sync_orbits``           orbits of BCR before the data, default 2
``bcr_from_start=1``      BCRs every ``ORBIT_LENGTH`` crossings from crossing 0
``tail_crossings``        idle crossings after the data, default 48
``min_compared``          words that must be compared, default every comparable one
``max_invalid``           invalid words allowed where the model has a word, default 0
``max_latency_ps``        latency limit, default 18 crossings
``latency_tolerance_ps``  allowed change of the latency, default 5
``edge_tolerance_ps``     largest distance of a trigger-lane edge from its bit
                          phase once the boundary is found, default a quarter bit
``half_latency_ps``       starts of the left and right half from the grid that
                          every valid word must have, within
                          ``latency_tolerance_ps``
``check_reference=1``     no valid word while the PLL reference is off the bunch
                          grid
``readback=1``            read every configured register back
``check_counters=1``      ``BCR_ERRORS`` unchanged over the data, mark error latch
                          clear, counter synchronized, margin latches clear
``check_timing=1``        ``TIMING_DISAGREE``, ``TIMING_CRC_ERRORS`` and
                          ``EVENT_COUNTER`` moved by what the stimulus holds
``check_events=1``        ``EVENT_COUNTER`` after the data equal to the L1As of
                          the data from the last ECR on. A case without an ECR
                          fails.
``check_errors=1``        ``ERROR_COUNT`` and the latches equal the model, then one
                          ``ERROR_CLEAR`` clears them
``min_wraps``             orbit wraps that must be compared
``reset_domain``,         domain reset (0 pipeline, 1 left, 2 right) at a data
``reset_at``,             crossing, one round per gap in receive-clock cycles
``reset_gaps``
``relock_at``             data crossings at which ``CLOCK_CONTROL`` bit 2 is written
``clock_stop_at``,        bunch clock stop at a data crossing, and its length
``clock_stop_us``
``retrain_all=1``         after a bunch clock stop, once the PLLs are through and
                          both sides are phase ready, set retrain all on both
                          sides so that every lane sweeps, and count the recovery
                          up to the poll that finds every lane locked again
``max_recovery_us``       recovery limit from the return of the bunch clock,
                          default 1,000
``recovery_timeout_us``   time after the return at which the run gives up waiting
                          for valid words and locked lanes, default 2,000
``bunch_period_ps``       bunch clock period, default 24,950.1
``phase_step_at``,        at this data crossing force the reference to the
``phase_step_ps``,        crystal (``CLOCK_CONTROL`` 3), stop the bunch clock and
``phase_stop_us``         every lane for ``phase_stop_us`` (5), bring them back
                          ``phase_step_ps`` (2,000) later on the grid and write
                          ``CLOCK_CONTROL`` 1 once the clock is qualified
``phase_switch_us``       write ``CLOCK_CONTROL`` 1 this long after the return of
                          the clock, or once it is qualified if that is later.
                          The status watch pauses for the 20 µs before.
``step_lanes_back=1``     after the phase step, compare words with the model only
                          from the poll that finds every lane locked again, about
                          every 100 µs, because a lane that searches again has its
                          strips zeroed while the words may be valid
``force_crystal_at``      write ``CLOCK_CONTROL`` 3 at this data crossing and leave
                          the reference on the crystal (needs
                          ``check_reference=1``)
``offset_write_at``,      write ``REF_OFFSET`` = ``ref_offset`` (2) at these data
``offset_write_side``,    crossings on side 1 (left) or 2 (right), and move that
``ref_offset``            side's boundary in the receiver
``error_clear_at``        write ``ERROR_CLEAR`` at these data crossings. A side
                          that aligns again counts errors that the model does not
                          see, and the readout headers carry the count.
``realign_limit_us``      time allowed from the return of the clock, or from a
                          ``REF_OFFSET`` write, to the first valid word, default
                          1,000
``min_valid_after``       valid words required after the phase step, default 96
``check_margins=1``       valid words, counter synchronized and both margin
                          latches clear at the end
``watch_us``              after bring-up, print the status registers for this
                          long before configuring
``print_lanes=1``         print the four registers of every lane with the status
``corrupt_expected``      flip one bit of the expected word of that crossing
``pll_lock_us``,          read by the PLL and CLKDIVF models: lock time and
``clkdiv_seed``           divider start phases
``pll_first_lock_us``     read by the PLL model: lock time of the first lock after
                          configuration alone, default ``pll_lock_us``
``crossing_skew_ps``      read by the PLL model: moves the crossing clock (CLKOS
                          of the pipeline PLL) against the pipeline clock, default 0
``readout=1``,            set by the generator for a case with a ``readout``
``readout_exact``,        object: records compared in order (1) or accounted
``pause_frames``          (0), and the pause frames as ``crossing:quanta`` pairs.
                          A case may force ``readout_exact=0``.
``readout_wait_us``       time allowed after the data for the readout to finish,
                          default 2,000
``occupancy_poll_us``     read ``STORE_OCCUPANCY`` at this interval and report
                          its peak
``rate_report=1``         report the readout wire rate
``no_overflow=1``         fail on any overflow record or dropped accept
``readout_frames_only``   with 1, check only frames, headers and record structure
                          of the readout datagrams
``network_at``            ARP, ICMP echo and bad frames at this data crossing
``protocol=1``            run ``protocol.txt`` (set by the generator)
``ethernet_reset_at``     Ethernet-domain resets at these data crossings
``rx_clock_stop_at``      stop ``rgmii_rxc`` for 2 µs between frames at this data
                          crossing
``secded_inject_at``,     ``SECDED_INJECT`` writes (hex values) at these data
``secded_inject``         crossings
``corrupt_record``        change one byte of that expected readout record
``monitor_histograms=1``  histogram, hit-count and lane-error checks against the
                          model
``monitor_timing=1``      ``ORBIT_COUNTER``, ``BUNCH_COUNTER``, ``BCR_PERIOD`` and
                          ``EVENT_COUNTER`` during and after the data
``monitor_leds=1``        lamp test and dark settings of ``LED_CONTROL``
``monitor_i2c=1``,        I2C write and read back on one board, a missing
``monitor_i2c_long=1``    device and ``FRONT_END_RESET``, and with ``_long`` the
                          identity of every board, a refused byte and a command
                          written while a transfer runs
``monitor_relock=1``      lock-loss counts over one relock, then
                          ``SUPERVISION_CLEAR``
``monitor_frequency=1``   every frequency register over whole 16 ms gates
``monitor_corrupt=1``     add one cluster to the model's multiplicity histogram
``check_mark_learn=1``    half an orbit after the second BCR, ``BCR_PERIOD`` must
                          read ``ORBIT_LENGTH`` with no flag and
                          ``BCR_PERIOD_ERRORS`` 0, ``d`` in ``MARK_STATUS``
                          must be 0 and the mark margin flag clear, and all
                          again after the data, with ``MARK_CONTROL`` then
                          equal to ``mark_cycle_expected``
``mark_cycle_expected``   ``MARK_CYCLE`` that the case needs the hardware to learn
                          at the first BCR, checked with ``MARK_AUTO`` clear
``mark_write_at``,        ``MARK_CONTROL`` writes at these data crossings, and
``mark_write``            their values
``phase_resets``,         pipeline ``DOMAIN_RESET`` rounds, the data crossing of
``phase_reset_at``,       the first and the crossings between rounds (default
``phase_reset_spacing``   480). Round ``r`` is sent ``r`` × 12 / ``phase_resets``
                          crossings later in its crossing cycle.
``check_read_strobe=1``   fail on two read strobes of the frame reader closer than
                          three pipeline cycles
``check_read_labels=1``   fail on a read label that is not the one after the last
                          read, or the one after that with ``read_skip``, and on a
                          passed label whose timing-lane entry held a command when
                          it was last at the read address. Only the first read
                          after a pipeline reset or a ``read_jump`` may take
                          another label. Each passed label is printed with the
                          data crossing that its label and the time of the next
                          read give, and the crossings at which valid words
                          restarted are listed at the end.
``corrupt_read_label``    take that read's label as one further on, so that the
                          next read must fail the label check
``latency_ps``            latency from the grid that the valid words must have,
                          within ``latency_tolerance_ps``
========================  ========================================================

Tests
-----

=======================  =========================================================  =======
Case                     What it checks                                             Target
=======================  =========================================================  =======
``tb_smoke``             300 crossings with tracks and a bank-edge cluster, lanes   smoke
                         within 125 ps and drifting, registers read back
``tb_orbit_wrap``        BCR every 48 crossings for 12 orbits, crossing number and  smoke
                         latency of every word across each wrap, no BCR error, no
                         mark error
``tb_latency_skew``      both phase-reference lanes 7 bits (half a crossing) after  smoke
                         the earliest lane and the others spread in between,
                         latency within 18 crossings
``tb_timing_errors``     single-copy errors on the timing lane during L1As, no      smoke
                         accept lost, counters equal to the stimulus
``tb_crc_errors``        CRC errors on strip lanes, four lanes of one board under   smoke
                         a cluster, error count and latches, one-write clear
``tb_reset_pipeline``    ``DOMAIN_RESET`` of the pipeline domain in mid-traffic,    smoke
                         eleven rounds with gaps of 0 to 40 cycles before the next
                         access, latency unchanged afterwards
``tb_reset_left``        the same for the left word-clock domain                    smoke
``tb_reset_right``       the same for the right word-clock domain                   smoke
``tb_relock``            two relocks through ``CLOCK_CONTROL`` bit 2 with new       smoke
                         divider start phases, latency unchanged
``tb_phase_step``        reference forced to the crystal, bunch clock and every     smoke
                         lane stopped for 5 µs and back 2.0 ns later, reference
                         back to the bunch clock once qualified, on a 924-crossing
                         orbit. Every word valid or zero, whole words back at the
                         same latency within 1 ms, margin latches clear
``tb_ref_offset``        ``REF_OFFSET`` written from 0 to 2 on the right side and   smoke
                         later on the left in mid-traffic. Zero words on both
                         sides from one crossing on, then whole words with that
                         side's half two bits earlier and the latency otherwise
                         unchanged
``tb_ref_offset_``       an ECR and then an L1A in each of 8,000 crossings on a     smoke
``accepts``              924-crossing orbit, with ``REF_OFFSET`` written from 0
                         to 6 on the left 252 crossings into the train. Every
                         word valid or zero, whole words back within 1 ms,
                         ``EVENT_COUNTER`` 8,000 after the train, read strobes
                         three cycles apart, every label read once
``tb_pass_readout``      an ECR, a test pulse in each of the next 3,400 crossings   smoke
                         and ``REF_OFFSET`` 0 to 6 on the left, so that the first
                         crossing after the pulses is passed over, with L1As
                         around it and 1,000 crossings later read out at a
                         latency of 1,000. Every valid word and every event
                         equal to the model, ``EVENT_COUNTER`` 15, every label
                         read once. A known failure, because the passed
                         crossing is never read.
``tb_pass_words``        the same stimulus on the words alone, with a seed whose    smoke
                         clusters change when the passed crossing is missing
                         from the shaping history
``tb_reference_early``   left reference lane 7 bits before the timing lane,         smoke
                         ``OUTPUT_DELAY`` 1 on both sides, whole words and
                         ``MARGIN_LATCH_OTHER`` clear (``doc/lanes.rst``,
                         "Read delays and latency").
``tb_reference_early_``  ``tb_reference_early`` with every lane 3 bits later        smoke
``phase``                (the word clocks 5.35 ns later against the pipeline
                         clock), divider seed 13 and the other lanes in another
                         order. Each half at the latency of an equal-skew run.
``tb_phase_step_``       ``tb_phase_step`` with a 40 µs stop, the crystal on the    smoke
``sweep``                grid, the lanes sampled late in their bits and
                         ``CLOCK_CONTROL`` 1 written while lane 0 sweeps. Both
                         halves at the latency before the loss, every edge within
                         5 ps.
``tb_phase_step_``       the same with the switch while the timing lane sweeps      smoke
``sweep_timing``
``tb_force_crystal``     ``CLOCK_CONTROL`` 3 while valid words flow, the crystal    smoke
                         800 ps after the bunch clock. Every edge within 5 ps of
                         the bit phase, no valid word once the reference has left
                         the bunch grid.
``tb_mark_learn``        ``MARK_CYCLE`` learned as 1 at the first BCR of a          smoke
                         924-crossing orbit, ``BCR_PERIOD`` 924 with no flag and
                         no ``BCR_PERIOD_ERRORS`` from the second BCR on, every
                         word valid from the crossing after it, read strobes three
                         cycles apart
``tb_mark_learn_``       BCRs from crossing 0, so that ``MARK_CYCLE`` is learned    smoke
``crystal``              during bring-up, with the crystal 150 ps after the bunch
                         clock and the lanes sampled late in their bits.
                         ``MARK_CYCLE`` learned as 1, the value of the settled
                         bunch clock, with ``d`` 0 and the mark margin flag clear
                         after the second BCR and at the end
``tb_mark_control``      ``MARK_CONTROL`` written 2 and, 1,000 crossings later, 1   smoke
                         while running with ``MARK_CYCLE`` 1, every word valid and
                         equal to the model, ``BCR_ERRORS`` and the margin
                         latches unchanged, read strobes three cycles apart
``tb_mark_write_pair``   ``MARK_CONTROL`` written 2 and, 3 µs later, 1, three       smoke
                         times, with ``MARK_CYCLE`` learned as 1 and about two
                         tracks a crossing. Every word valid and equal to the
                         model, read strobes three cycles apart, every label read
                         once, margin latches clear.
``tb_reset_pipeline_``   14 pipeline ``DOMAIN_RESET`` writes stepped through the    smoke
``phase``                12-crossing cycle on a 120-crossing orbit. After each, no
                         mark error and the first valid word that of the crossing
                         after the second BCR, at the same latency.
``tb_crossing_skew_``    ``tb_smoke`` with the crossing clock 200 ps after          smoke
``late``, ``_early``     (``late``) or before (``early``) the pipeline clock, no
                         mark or BCR error and the latency of the unskewed run
``tb_crossing_skew_``    the crossing clock moved from 200 ps after to 200 ps       smoke
``step``                 before the pipeline clock at data crossing 100
``tb_long``              20,000 crossings on the LHC orbit with errors and drift    long
``tb_lost_clock``        bunch clock stopped for 20 µs with the PLLs relocking on   long
                         the crystal meanwhile, every lane of both sides swept
                         after the return, valid words and every lane locked
                         within 1 ms at the same latency
``tb_lost_clock_``       the same with the assumed 15 ms lock time, so the PLLs     long
``relock``               are still locking when the clock returns. A known
                         failure (``doc/clocks.rst``).
``mixed``, ``long``      reference-model cases run through the pins: tracks,        long
                         pile-up, noise and errors over ten orbits, and 100,000
                         crossings at 100 kHz of accepts
``tb_readout_overlap``   accepts one, two and three crossings apart and four in     smoke
                         a row with clusters in the shared crossings (R2)
``tb_readout_full``      16 clusters in every crossing of back-to-back windows,     smoke
                         every lane's raw samples (R3)
``tb_readout_select``    errored lanes read out as received, a masked lane, an      smoke
                         8-crossing input readout veto
``tb_pause``             pause, renewal, shorter renewal, cancel, stores filled,    smoke
                         one overflow record ahead of the events (R8)
``tb_protocol``          ARP, ICMP, eleven bad frames dropped and counted, every    smoke
                         register protocol trace
``tb_reset_ethernet``    two Ethernet-domain resets with the readout running and    smoke
                         accepts before, during and after them, and a stop of
                         the PHY receive clock
``tb_readout_reset_``    ``tb_reset_pipeline`` with the readout running and         smoke
``pipeline``             accepts every second crossing, frames and headers only
``tb_secded``            one single-bit and one double-bit flip through             smoke
                         ``SECDED_INJECT``, counters, flags and data of the events
``tb_rate_short``        0.5 ms of 100 kHz random accepts at full readout with      smoke
                         one 200 µs pause, no accept dropped
``tb_rate``              10 ms of 100 kHz random accepts at full readout on the     long
                         LHC orbit with three 200 µs pauses, no accept dropped,
                         wire rate and peak occupancy
``tb_overrate``          1 ms of 400 kHz random accepts, overflow records           long
``tb_monitor_``          histograms, hit counts and lane errors against the model,  monitor
``histograms``           timing counters, LED settings
``tb_monitor_i2c``       I2C write and read back, missing device,                   monitor
                         ``FRONT_END_RESET``
``tb_monitor_relock``    lock-loss counts over one relock                           monitor
``tb_monitor_``          frequency registers over two gates, every board's I2C      monitor
``frequency``            identity, outside CI in ``monitor-top-long``
=======================  =========================================================  =======

The readout cases use a ``READOUT_LATENCY`` of 20 crossings and one crossing
before, so their data stay short, except the rate cases, which use the
register defaults. In ``tb_pause`` the accepts come every four crossings from data crossing 40,
during a pause of 65,535 quanta from crossing 20, so 42 events of four
crossings fill the 170 slices and the remaining 18 of the 60 accepts are
dropped. The pause is renewed at crossing 150, shortened to 2,000 quanta (1.02
ms) at 300 and cancelled at 360, and the board then sends an overflow record
and the stored events. The readout unit keeps the builder running while the
record FIFO is held in reset with the Ethernet domain, and the records it
writes meanwhile are lost (``doc/readout.rst``). In ``tb_reset_ethernet`` the
accepts up to 10 crossings after the board answers again that have not arrived
by then are therefore excused, and every later one must arrive.

Make targets
------------

===================  ============================================================
Target               What it does
===================  ============================================================
``tb-smoke``         builds the testbench with Verilator (``--binary --timing``),
                     runs the smoke cases and prints "N passed, M failed". It
                     fails on any failed case. Cases can run in parallel with
                     ``make -j``.
``tb-negative``      runs ``tb_smoke`` once with a flipped expected word, once
                     with a latency limit of 16 crossings, and once with the read
                     label check on, one read label taken as one further on
                     (``corrupt_read_label``) and the right half expected a bit
                     earlier (``half_latency_ps``), and ``tb_readout_overlap``
                     with one byte of an expected record changed
                     (``corrupt_record``). It passes only if each run fails for
                     its reasons.
``tb-icarus``        four-state run of ``tb_fourstate`` with Icarus: from 90 µs,
                     after the power-on reset, to 120 µs no output pin may be X
                     or Z. The open-drain lines and MDIO have pull-ups, as on
                     the board.
``tb-long``          the long cases, outside CI
``tb-host-unit``     the Ethernet host against a behavioural board, with the six
                     faults it must flag
``tb-readout-unit``  the readout scoreboard fed with the model's records of
                     ``tb_readout_overlap`` and ``tb_pause``, which it must
                     accept, then with a changed byte, a sequence gap, a missing
                     record, an event sent twice and two wrong overflow records,
                     which it must refuse
===================  ============================================================

``monitor-top-test`` runs the three monitoring cases marked "monitor",
``monitor-top-negative`` runs ``tb_monitor_histograms`` with
``+monitor_corrupt=1`` and passes only if the multiplicity check fails, and
``monitor-top-long`` runs ``tb_monitor_frequency``. ``tb-smoke``, ``tb-long``
and ``monitor-top-*`` judge their cases with ``scripts/known_failures.py``: a
case listed in ``tests/known_failures.txt`` must fail, every other case must
pass, and ``known-failures-selftest`` shows that the judge refuses a stale
entry and an unlisted failure.

The unit testbenches (Ethernet subsystem, readout, monitoring, lanes,
conditioning, clusters and sorter) and their planted faults are described in
``doc/unit_tests.rst``.

Logs are written to ``build/tb/cases/<case>/sim.log``.

Status
------

``make -k -j4 tb-smoke tb-negative`` on 324e959 (the RTL of f6549e8) ended
with "35 passed, 0 failed" and ``tb_pass_readout`` as its one listed failure,
and ``tb-negative`` caught all five of its faults.

With the five cases added in ``runs/2026-12-23-fault-cases-2``, ``make -j6 -k
tb-smoke`` on the RTL of ee0fcf6 ended with "25 passed, 0 failed" and seven
listed failures, the new cases taking 19 to 79 s each, and ``make
tb-negative`` passed with the skipped read label and the half latency caught.

``make -j8 -k tb-smoke`` on the RTL and testbench of 7c6a559 ended with
"25 passed, 0 failed" and ``tb_reference_early`` and ``tb_mark_control`` as
its listed failures, the new cases taking 28 to 65 s each
(``runs/2026-12-22-fault-cases``). The figures below are from the earlier
run of ``make -j2 tb-smoke`` on db3b09d with 18 cases. On a machine loaded by other
builds (load average about 16 on 15 cores) the Verilator build took about 17
minutes and the cases 13 minutes, from 48 s (``tb_crc_errors``) to 220 s
(``tb_rate_short``) each. A few lines of the logs:

==========================  ==================================================
Case                        Log
==========================  ==================================================
``tb_smoke``                latency 424.9 to 425.0 ns, 17.031 to 17.035
                            crossings, 296 of 296 comparable words compared,
                            0 mismatches, 6 orbit wraps compared
``tb_relock``               latency 424.9 ns (17.031 crossings) throughout,
                            across both relocks
``tb_rate_short``           19,996 of 19,996 comparable words compared,
                            0 mismatches, 47 records for 47 accepts, 0
                            overflow records
``tb_readout_overlap``      10 records, 10 compared, 0 mismatches
==========================  ==================================================

With the same build, ``make tb-negative`` passed (wrong expected word,
latency limit and wrong readout record each caught). ``make monitor-top-test``
ended with "2 passed, 1 failed": ``tb_monitor_i2c`` and ``tb_monitor_relock``
passed, and ``tb_monitor_histograms`` failed twice with "counter reads took 161
crossings", one crossing above its limit of a third of the 480-crossing orbit
for the reads of ``ORBIT_COUNTER`` and ``BUNCH_COUNTER``. Every other check of
that case passed. The log shows 13 resends by the host during the run, and
the cause of the slow reads has not been looked into.

``make tb-icarus`` on the same commit passed ("tb_fourstate: PASS, 24302
samples from 90 us to 120 us"). Icarus printed 602 "sorry" notes while
compiling, all of them about constant selects in ``always_*`` processes (in
the lane tracker, lane package and readout pipeline above all), which it
handles by making the process sensitive to the whole vector.

The long cases, ``monitor-top-negative`` and ``monitor-top-long`` were not run
for this status. The recovery runs of ``tb_lost_clock`` and
``tb_lost_clock_relock`` are recorded in ``doc/clocks.rst``, and
``tb_lost_clock_relock`` was then the one case in ``tests/known_failures.txt``.

Readout and Ethernet cases
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures below are from ``make -j2 TB_TIMEOUT=14400 tb-smoke tb-negative``
with ``build/tb/cases/tb_rate/sim.log`` and ``build/tb/cases/tb_overrate/sim.log``
on the testbench work after its merge with db3b09d. Each Ethernet case takes
45 to 160 s on one core, most of it the 500 µs of bring-up.

=============================  ======  =========  =================================================
Case                           Result  Simulated  Readout and Ethernet figures
=============================  ======  =========  =================================================
``tb_readout_overlap``         pass    892 µs     10 events equal to the model, in order
``tb_readout_full``            pass    686 µs     18 events of 848 bytes equal to the model
``tb_readout_select``          pass    587 µs     9 events equal to the model
``tb_pause``                   pass    748 µs     44 events, one overflow record of 16 accepts,
                                                  ``PAUSE_TIME`` 8 µs, no frame in a pause
``tb_protocol``                pass    1.2 ms     11 bad frames counted, 10 traces, 64 writes cut
                                                  after 2 by an Ethernet-domain reset
``tb_reset_ethernet``          pass    835 µs     55 events and 3 overflow records, 13 accepts
                                                  lost in the resets, first probe taken 4.3 µs
                                                  after the oscillator returned (lock 5 µs)
``tb_rate_short``              pass    1.0 ms     47 events, 474.7 Mb/s on the wire, peak 75
                                                  slices and 19 events, 200 µs pause absorbed
``tb_secded``                  pass    845 µs     one block corrected, one uncorrectable, 42
                                                  events equal to the model
``tb_readout_reset_pipeline``  pass    697 µs     frames and headers only
``tb_rate`` (long)             fail    11 ms      1,000 events, no overflow, 536.6 Mb/s on the
                                                  wire, peak 80 slices and 20 events, three
                                                  200 µs pauses (``PAUSE_TIME`` 599 µs), 577
                                                  events differ from the model
``tb_overrate`` (long)         fail    1.8 ms     193 events equal to the model, 69 overflow
                                                  records, 886.7 Mb/s on the wire, peak 168
                                                  slices and 42 events, one dropped accept
                                                  in no overflow record
=============================  ======  =========  =================================================

``tb-negative`` failed each of its three runs for its own reason, and
``tb-host-unit`` and ``tb-readout-unit`` pass.

The two long cases failed in that run and pass now. In ``tb_overrate``
``ACCEPTS_DROPPED`` read 188 while the overflow records counted 187, because
an accept dropped in the cycle in which the builder copied the overflow count
went into no record. With the copy and the hand-off in one cycle, the case
passes with 190 events, 75 overflow records and ``ACCEPTS_DROPPED`` 191
(``runs/2026-12-21-readout-closure``). In ``tb_rate`` the trigger latency
moved by a crossing from 2.80 ms of simulated time on, and 577 events differed
from the model. The cause was the PLL simulation model, which put a 40.08 MHz
edge 1 fs ahead of the coincident pipeline clock edge. With the model fixed
the case passes with 999 events equal to the model, no invalid word and
536.1 Mb/s on the wire (``runs/2026-12-21-pll-model``).

Phase step, ``REF_OFFSET`` and mark cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb_phase_step`` runs the crystal at its nominal rate, 300 ps behind the
grid, and ``tb_force_crystal`` at its nominal rate 800 ps behind it, so that
the phase of the crystal at the forced move is the one that the case sets.

With the default lanes the mark is observed in phase 0, where a
``MARK_CYCLE`` one lower than observed is not a label-keeping write.
``tb_mark_learn``, ``tb_mark_control`` and ``tb_mark_write_pair`` therefore
send every lane 4 bits later (``skew_base_ps`` 8,201.6), which gives phase 1.

A fixed skew of the crossing clock shows a same-edge catch only in part. In a
zero-delay simulation a toggle launched 200 ps after the pipeline edge is
caught at the next edge, exactly as with no skew, so ``tb_crossing_skew_late``
cannot fail on such a catch. A toggle 200 ps before the edge is caught a cycle
early for the whole run, which the design absorbs because the read follows
the observed mark edge and ``MARK_CYCLE`` is learned as 1 instead of 0. ``tb_crossing_skew_step`` moves the skew across the
coincident edge while running.

The results of these cases on the RTL before their faults were mended, and
on the present RTL, are in ``runs/2026-12-22-fault-cases``.

``tb_mark_write_pair`` needs clusters in the crossings around each write,
because a read strobe that comes a cycle early only shows in the words when
the units behind the frame reader hold data. With the 0.05 tracks a crossing
of ``tb_mark_control`` every word still matched, so this case sends about two.
The status reads after each write are left out when the next write is close,
so the writes can come 3 µs apart.

``tb_phase_step_sweep`` and ``tb_phase_step_sweep_timing`` need a reference
lane that sweeps while the PLLs pull. The lane models have no jitter, so a
sweep of a settled clock finds every point clean and takes tap 60. A pull
during the sweep leaves one point unclean, and with the lanes sampled in the
middle of their bits the centre nearest ``LANE_TAP`` is still in the right
eye. These cases therefore send every lane 464 ps after the grid, which puts
the sample about 1,500 ps into the bit at tap 64 and the eye between taps 53
and 124. A stop of 40 µs keeps both aligners busy with strip-lane sweeps long
after the return, and ``phase_switch_us`` places the switch in the second half
of one reference lane's sweep. The crystal is on the bunch grid, so the forced
switch moves nothing. The glitch-free handover alone still moves the output
edges by 4.5 ps, which is within the 5 ps of ``edge_tolerance_ps``.

``tb_force_crystal`` and the sweep cases run the crystal at its nominal rate.
With an offset of 9 ppm and the crystal in phase with the bunch clock at the
forced switch, the PLL model moved the output edges by about 600 ps at the
switch. The cause in the model has not been traced.

``tb_ref_offset_accepts`` counts accepts rather than words. An ``l1a_rate``
of 1.0 from ``l1a_start`` gives an L1A in every crossing up to the end of the
data, so a crossing that the pipeline never reads leaves ``EVENT_COUNTER``
one short of the L1As sent since the ECR (``check_events``), whatever the
words show. The left side aligns again for the new offset with its mark
earlier than before, so the read anchor taken when it is ready again lies
earlier than the old one (``doc/lanes.rst``, "Read anchor"). The reads then
stay late, with zero words, until the first crossing without a command, which
here is the first one after the train, so the case allows 8,000 invalid words
and needs only 12,000 compared.

``tb_pass_readout`` and ``tb_pass_words`` know the passed crossing in
advance. After the ECR at data crossing ``N`` every crossing up to ``N +
3,400`` carries a test pulse, which only fills its timing-lane entry, so the
reads that run late after the left ``REF_OFFSET`` write pass over ``P = N +
3,401``. With 1.5 tracks a crossing, about four crossings in five hold a
cluster, and the crossings after ``P`` are shaped and tested for peaks
without it. The present reader keeps their words zero up to ``P + 3``. The
reader of 48c3f1a gave valid words from ``P + 2``, and in both cases those of
``P + 2`` and ``P + 3`` differed from the model. ``tb_pass_words`` takes the seed and the ECR crossing at which a
model run with ``P`` left out changed the clusters after it.
``tb_pass_readout`` writes ``ERROR_CLEAR`` once the left side is aligned
again (``error_clear_at``), because a realigning side counts errors that the
model does not see and every later event header carries the count. Its
events still differ where the documents say they must, with crossing
``P - 1,001`` in no event and ``P`` carrying the data of ``P - 1,024``
(``doc/lanes.rst``, "Frame store and pipeline read"). The figures of both
runs are in the case descriptions.

========================  ===============  ======================  ===================
Case                      RTL              First valid word        Result
                                           after ``P``
========================  ===============  ======================  ===================
``tb_pass_readout``       48c3f1a          ``P + 2``, differs      fail, words and
                                                                   10 of 15 events
``tb_pass_readout``       f6549e8          ``P + 4``               fail, 10 of 15
                                                                   events (listed)
``tb_pass_words``         48c3f1a          ``P + 2``, differs      fail, 2 words
``tb_pass_words``         f6549e8          ``P + 4``               pass
========================  ===============  ======================  ===================

``tb_mark_learn_crystal`` needs a BCR while the right side is ready on the
crystal, which the usual sequence never gives because its BCRs start after
the configuration. With ``bcr_from_start`` they run from crossing 0. The
crystal also has to put the mark into another pipeline cycle than the settled
bunch clock does, and a crystal 150 ps late moves every clock of the device by
the same amount, so this happens only where the reference lanes are sampled in
another bit. At tap 64 the lanes of the case (``skew_base_ps`` 5,653) are
sampled 125 ps before the end of a bit. On the crystal that sample falls 25 ps
into the next bit, while the reference-lane sweeps after the move take tap 60,
which leaves it 25 ps before the end of the same bit. The sides then align
with the mark in another pipeline cycle. Lanes one bit later (7,435 ps) are
sampled alike, but their mark stays in phase 1 on both clocks.

The results of the newer cases on the RTL of ee0fcf6 are in
``runs/2026-12-23-fault-cases-2``, and those of ``tb_ref_offset_accepts`` and
``tb_mark_learn_crystal`` on the RTL of 373cc34 and of 8d61500 in
``runs/2026-12-23-fault-cases-3``.

Not covered: a relock or lock loss during a register access at the pins (the
aborted answer), a reset of one word-clock side with the readout running, and
what a pipeline reset does to the events in the stores, which the documents do
not specify.
