Clocks and resets
=================

Every detector clock derives from 40.08 MHz, never 40.00 MHz (L1Topo
prototype requirements write-up, section 2, items 9 to 11, and section 3, note
on clock issues). The reference is the jitter-cleaned bunch clock, and a local
40.08 MHz crystal takes over when it stops. A glitch-free multiplexer in logic
selects the reference for the three detector PLLs, because nextpnr-ecp5 cannot
route the output of the device's DCSC. Ethernet runs from its own 25 MHz oscillator and
PLL, so it stays up whatever happens to the bunch clock.

Clocks
------

==============  ============  ================================  =====================
Clock           Frequency     Source                            Used by
==============  ============  ================================  =====================
bunch           40.08 MHz     ``bunch_clk_p`` (LVDS)             multiplexer, supervisor
crystal         40.08 MHz     ``crystal_clk``                    multiplexer
reference       40.08 MHz     multiplexer output                 detector PLLs
left edge       280.56 MHz    left PLL CLKOP, ECLKSYNCB          IDDR71B, ODDR71B
left word       80.16 MHz     CLKDIVF /3.5 of the left edge      left lanes and outputs
right edge      280.56 MHz    right PLL CLKOP, ECLKSYNCB         IDDR71B, ODDR71B
right word      80.16 MHz     CLKDIVF /3.5 of the right edge     right lanes and outputs
pipeline        120.24 MHz    pipeline PLL CLKOP                 strip pipeline
crossing        40.08 MHz     pipeline PLL CLKOS                 crossing phase
Ethernet        125 MHz       Ethernet PLL CLKOP                 register path, MAC
Ethernet 90°    125 MHz       Ethernet PLL CLKOS                 RGMII TXC
RGMII receive   125 MHz       ``rgmii_rxc`` from the PHY         RGMII receive
oscillator      25 MHz        ``osc25_clk``                      supervisor, resets,
                                                                 frequency counters, I2C
==============  ============  ================================  =====================

PLL settings
~~~~~~~~~~~~

One PLL cannot make both 280.56 MHz and 120.24 MHz, because their least
common multiple, 841.68 MHz, is above the 800 MHz VCO limit. The lane clocks
and the pipeline clock therefore come from different PLLs locked to the same
reference. Each detector PLL feeds back its 40.08 MHz output through the clock
tree (``FEEDBK_PATH`` ``USERCLOCK``), so after every lock its outputs are
phase-aligned to the reference within the PLL's static phase error.

=========  ======  ========  =======  ======================================
PLL        CLKI    CLKFB     VCO      Outputs (divider)
=========  ======  ========  =======  ======================================
left       40.08   CLKOS2    561.12   CLKOP 280.56 (2), CLKOS2 40.08 (14)
right      40.08   CLKOS2    561.12   CLKOP 280.56 (2), CLKOS2 40.08 (14)
pipeline   40.08   CLKOS     480.96   CLKOP 120.24 (4), CLKOS 40.08 (12)
Ethernet   25      CLKOP /5  625      CLKOP 125 (5), CLKOS 125 at 90° (5)
=========  ======  ========  =======  ======================================

The 90° output uses CPHASE 5 and FPHASE 2 against CPHASE 4 for CLKOP, which
is 1.25 VCO periods, or 2.0 ns.

Lock time
~~~~~~~~~

The lock time of the EHXPLLL belongs to the sysCLOCK PLL timing table of the
ECP5 and ECP5-5G family data sheet. No copy of that data sheet was available
while this document was written, so the figure could not be read. The PLL
simulation model assumes 15 ms (``+pll_lock_us``), and this figure is marked
as assumed wherever it is used. ``+pll_first_lock_us`` sets the first lock
after configuration alone, so that a run can relock at the assumed time
without spending it on the bring-up as well.

Clock crossings
---------------

No synchronizer decides which crossing a word belongs to. Data that move
between the word clocks and the pipeline are written by crossing label and
read far from the write, and everything else crosses as a level, a toggle or a
Gray-coded count.

======================  ======================  ===========================  ==================================  =====
From                    To                      Data                         Method                              Bound
======================  ======================  ===========================  ==================================  =====
left or right word      pipeline                lane words, frame flags,     frame store written by label,       8
                                                timing commands              read at ``p - FRAME_DELAY``
left or right word      pipeline                write labels                 12-step Gray code, two flip-flops   8
left or right word      pipeline                crossing marks               two flip-flops, edge position       8
                                                                             checked against ``MARK_CYCLE``
left or right word      pipeline                phase ready, locked once,    level, two flip-flops               8
                                                timing lane locked
pipeline                left and right word     trigger words                output buffer written by label,     6
                                                                             read at label minus
                                                                             ``OUTPUT_DELAY``, read margin
                                                                             checked by the side
crossing                pipeline                crossing phase               same PLL, toggle caught on the      3
                                                                             falling edge
Ethernet                pipeline, left and      register requests            request toggle, address and data    16
                        right word                                           held stable (``register_bridge``)
Ethernet                oscillator              register requests            as above                            8
pipeline, word clocks,  Ethernet                register answers             acknowledge toggle, read data       8
oscillator                                                                   held stable
pipeline                Ethernet                readout records              16-entry asynchronous FIFO,         8
                                                                             Gray write pointer, two
                                                                             flip-flops (``readout_fifo``)
Ethernet                pipeline                record FIFO read pointer     Gray code, two flip-flops           16
RGMII receive           Ethernet                received bytes               16-entry asynchronous FIFO,         8
                                                                             Gray write pointer, two
                                                                             flip-flops (``ethernet_rx_fifo``)
Ethernet                RGMII receive           receive FIFO read pointer,   Gray code, two flip-flops. The      8
                                                receive-delay controls       ``DELAYF`` controls change only
                                                                             between taps, 64 ns apart.
bunch, crystal, word    oscillator              frequency-counter toggles    toggle every 16 source edges,       8
clocks, pipeline,                                                            two flip-flops
crossing, Ethernet,                                                          (``clock_frequency``)
RGMII receive
bunch                   oscillator              edge count                   Gray-coded counter, two             8
                                                                             flip-flops
pipeline                oscillator              valid bit (LED, recovery     level, two flip-flops               8
                                                time)
PLL lock outputs        oscillator, pipeline    lock levels                  level, two flip-flops               --
oscillator              Ethernet, pipeline      switch state, lock levels,   level, two flip-flops               8
                                                reference settling
oscillator              left and right word     reference settling and       level, two flip-flops, not reset    8
                                                select
oscillator              bunch, crystal          reference select             level, two flip-flops on the        8
                                                                             falling edge
bunch, crystal          crystal, bunch          multiplexer enables          level, two flip-flops               8
Ethernet, oscillator    every domain            resets                       asserted at once, released          8
                                                                             through a reset synchronizer
======================  ======================  ===========================  ==================================  =====

The bound is the largest routed delay, in ns, that ``scripts/timing_check.py``
allows between the two clocks (``constraints/timing_targets.txt``). The PLL
lock outputs are not clocked, so their paths have no bound. The left and right
word clocks exchange no signal, because a side no longer waits for the other
side's phase ready (``partner_ready_async`` of ``lane_side`` is unused), but
the table still holds a bound for that pair.

nextpnr does not honour ``set_false_path``, so every crossing above appears
in its routed timing report as a cross-clock path. The check reads those paths
and compares the largest delay of each pair of clocks with its bound. Each
bound is the time that the design leaves between the launch and the first
possible use:

* A frame store entry is sampled at least 12 ns after its last write, so its
  data and flags are bounded at 8 ns. The output buffer, the Gray-coded labels
  and the two-flip-flop levels get the same 8 ns.
* A register request is held stable from the edge that flips its toggle. The
  target catches the toggle in its first synchronizer stage, sees it in the
  second, raises its register strobe at the next edge and uses the request at
  the edge after that, so the request has at least three target cycles. The
  held data are bounded at 16 ns, two pipeline cycles (16.6 ns) and well
  under two word-clock cycles (24.9 ns), which leaves a cycle to spare.
* A FIFO entry is written at the same edge as the Gray write pointer that
  announces it, and the reading side uses it no earlier than its third edge
  after that, so entries and pointers of the record FIFO and the PHY receive
  FIFO are bounded at 8 ns, one Ethernet cycle.

The check bounds pairs of clocks, not single paths. The read pointer of the
record FIFO therefore falls under the 16 ns of the register requests from the
Ethernet clock to the pipeline clock, which is more than the one Ethernet
cycle that keeps a Gray code coherent. Its routed delay has to be read from
the report by hand, which has not been done for the current design.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released on
its own clock. A domain is also held in reset while its PLL is unlocked and
during a ``DOMAIN_RESET`` pulse. The configuration registers of the detector
domains are cleared only at power-on, so they keep their contents over a
relock or a domain reset.

A port that crosses between two domains is reset as a pair. Its port reset is
the OR of both domain resets, asserted at once on both sides and released on
each side through its own reset synchronizer, and the port reports ready only
when both sides are out of reset. The register protocol models
(``doc/ethernet.rst``) showed why: a partner reset passed through a
synchronizer lets one side drop a held access while the other still acts on
its toggle.

=================  ==============================================================
Domain reset       Effect at the ports
=================  ==============================================================
pipeline           Frame reads stop and the conditioning history, the cluster
                   pipeline and the crossing counter restart. Trigger words are
                   sent as zeros until the counter is synchronized again. The
                   lane sides keep running. A register access to the pipeline
                   is answered with a domain error while the reset lasts, and
                   an access under way is answered as aborted. The readout
                   unit and the monitoring restart, and the record FIFO is
                   reset with its pair.
left or right      The side first drops its phase ready and lets the valid
word clock         words in flight leave both sides (32 crossings), then its
                   receivers, divider slip and output buffer restart. Its lanes
                   align again from their last good taps, and trigger words
                   stay zero until the side is ready. The other side and the
                   pipeline keep running, and the pipeline reads the side's
                   lanes as errored meanwhile.
Ethernet           The MAC, the protocol engine and the hub restart, and the
                   queued requests are dropped. An access under way is
                   dropped with its port, and the target side never runs it
                   after the reset. The client sees no answer and follows the
                   resynchronization rules of ``doc/ethernet.rst``. The
                   readout FIFO is reset with its pair, so the records in it
                   are lost, while the stores keep running. The trigger path
                   is not touched.
oscillator         Only at power-on. The supervisor starts on the crystal in the
                   forced mode and moves to the bunch clock once it is
                   qualified.
RGMII receive      Only at power-on. The receive FIFO is also reset with the
                   Ethernet domain, because it is reset as a pair.
=================  ==============================================================

Lost bunch clock
----------------

The supervisor in the oscillator domain counts bunch clock edges through a
Gray-coded counter. When the count stops moving for 1 µs it switches the
reference to the crystal in the forced mode, which drops the bunch clock's
enable at once, because a glitch-free switch would wait for an edge of the
dead clock. The detector PLLs then relock on the crystal, trigger words go out
with the valid bit clear, and Ethernet carries on. The PLL outputs run on at
their last rate until the switch, and the sides use that time to let the words
in flight leave whole before they reset (``doc/lanes.rst``).

When the bunch clock returns, it must run at the nominal rate for 100 µs. The
reference is then switched back glitch-free while both clocks run, so the PLLs
only pull in phase, and the lanes and the crossing counter realign. The phase
of the returning clock against the crystal is arbitrary. The PLL model pulls
at 10 ps per reference edge (assumed, as the data sheet could not be read), so
a step of half a crossing (12.5 ns) takes 1,250 edges. The pipeline keeps the
valid bit off for 1,280 crossings (31.9 µs) after the switch, because the
output bit cells slide against the bunch grid meanwhile.

The supervisor marks the same pull-in for the lane sides. Every move of the
select, either way, raises ``reference_settling`` for 800 oscillator cycles
(32 µs). If a detector PLL loses lock meanwhile, the level stays up until 1 µs
after all three are locked again. We do not cut the count short at such a
relock, because the other two PLLs may still be pulling, and the 1 µs lets
word clocks that stopped for the relock see the level. While it is high no
phase-reference lane sweeps and neither side aligns, and after a move to the
bunch clock both reference lanes sweep once more when it falls
(``doc/lanes.rst``). A tap found against the crystal or during the pull can
lie in another eye of the settled clock, and the side would then align its
half of the word one bit off.

``CLOCK_CONTROL`` bit 1 moves the reference to the crystal only after it has
kept the valid bit off for 1 µs, as a relock does, so the last valid words
leave before the PLLs start to pull. A lost clock still moves it at once.

Recovery budget
~~~~~~~~~~~~~~~

The worst case is a return after which every lane of a side needs a full
sweep. The reference lane always sweeps once the reference has settled. The
side's one aligner serves its lanes in turn. The reference lane must lock
before the side can slip its divider, and only then are the other lanes
enabled. Each of them first searches for 16 frames from its last good tap and
then waits for its sweep. A sweep visits
every eighth tap, 16 points of about 77 crossings, and with the climb to the
centre and the lock it takes about 34 µs (``doc/lanes.rst``). The right side,
with the timing lane as its reference and 16 strip lanes, is the longer one.

=====================================================  ==============
Recovery step (right side)                             Time
=====================================================  ==============
clock qualification                                    100 µs
glitch-free switch (8 oscillator cycles)               0.3 µs
phase pull-in of the PLLs (reference settling)         32.0 µs
reference lane: sweep, climb and lock                  34 µs
divider slip, up to 14 tries, each with a search of    98 µs
every enabled lane (about 7 µs)
16 strip lanes: search 16 frames each                  27 µs
16 strip lanes: sweep each                             544 µs
total                                                  835 µs
=====================================================  ==============

The reference lane does not search first, because it sweeps after every
settling anyway. The right side is aligned within the first 265 µs, and the
crossing counter needs two BCRs after that, at most two LHC orbits (178 µs),
so it is synchronized long before the last sweep ends. The budget leaves
165 µs of the 1 ms. A sweep
of every tap (222 µs a lane), as first built, made the same case about 3.9 ms.

Measured recovery
~~~~~~~~~~~~~~~~~

``tb_lost_clock`` (``make tb-long``) stops the bunch clock for 20 µs, with the
crystal 4.4 ns away from the bunch grid. The PLL model drops lock when its
reference stops, so the PLLs relock on the crystal during the stop. The run
takes a lock time of 5 µs for that, which stands for a stop longer than the
real lock time, and the PLLs then pull in over 4.4 ns after the switch back
without losing lock. ``tb_lost_clock_relock`` takes the assumed 15 ms instead,
so the PLLs are still locking on the crystal when the clock returns. Once the
PLLs are through and both sides are ready again, the testbench sets retrain
all on both sides, so every lane of both sides sweeps, 17 on the right. The
time is counted from the return of the clock to the first bit of the first
valid word.

The testbench also reads the status of all 33 lanes at every fifth poll
while they sweep, about every 100 µs over Ethernet, and the recovery is the
later of the first valid word and the poll that finds every lane locked again. The crossings of the sweeps are not
compared with the model, because a sweeping lane has its strips zeroed while
the words may stay valid (the valid-bit rule of the specification). The
comparison stops just before the first of the four register accesses that
start the sweeps. Over Ethernet they take several microseconds, and the left
side sweeps from its own write on, with words still valid until the right
side is told and its timing lane drops out.

==================================  ============  ============  ============  ============
Run                                 Switch back   First valid   Every lane    Against 1 ms
                                                  word          locked
==================================  ============  ============  ============  ============
PLLs pull in, no lock lost          111.9 µs      230.7 µs      886.1 µs      met
PLLs relock at the assumed 15 ms    109.4 µs      14,987.8 µs   15,631.1 µs   not met
==================================  ============  ============  ============  ============

In the first run (the RTL of c262b16, 44,000 data crossings) the reference
settled 32 µs after the switch back, and both reference lanes then swept.
Valid words came back 230.7 µs after the return, and ``RECOVERY_TIME`` read
230 µs. The testbench then started the sweeps, 241.8 µs after the return, and
the last lane was found locked 886.1 µs after it. The lane poll comes about
every 100 µs, so the sweeps ended up to that much earlier. While they ran, 5
of 30 reads of ``TRIGGER_STATUS`` showed the valid bit set. We take that to be
the time after the timing lane had its own sweep (the side serves its lanes
round robin) and the counter was synchronized again. The latency stayed at
17.031 crossings for every valid word before, during and after the sweeps,
all 6,469 compared words matched the model, and ``EVENT_COUNTER`` counted
the 4 accepts after the ECR that followed the recovery.

The recovery time spreads between runs. With 40,000 data crossings the case
gave the first valid word 197.8 µs and every lane 845.0 µs after the return
on the RTL of 9d57857, and 266.5 µs and 918.6 µs on that of c262b16, whose
slower register protocol moves the whole schedule of the case by about 7 µs.
With 44,000 data crossings and the stop at the same time, the same RTL gave
230.7 µs and 886.1 µs. The cause of the spread was not traced. With 40,000
data crossings only 1,037 words were left to compare after every lane was
back, below the case's 4,000, so the data were made longer. A copy of the 9d57857 design with display
statements showed each side slip its divider 5 times after the settling, each
slip followed by a search of all its lanes, and the left side ready 47.8 µs
after the end of the settling and the right side 59.1 µs after it.

With the register stand-in of the earlier testbench the sweeps started at
140.2 µs, before the valid bit came back, and the first valid word came only
after the timing lane's sweep, at 716.7 µs. The recovery against 1 ms is the
later of the two times in both cases.

If a PLL loses lock at the switch back and has to relock, the assumed 15 ms
lock time alone is 15 times the 1 ms limit. ``tb_lost_clock_relock`` has not
been run with the reference settling, so its figures below are those of the
design before it. In that run the
lanes locked again from their last good taps once the PLLs were through, and
the first valid word came 14,987.8 µs after the return (``RECOVERY_TIME`` read
14,987 µs). The sweeps started 4.4 µs later and the last lane was found
locked 15,631.1 µs after the return. The requirement is not met. The latency
stayed at 17.031 crossings for every valid word, also while the lanes swept,
every compared word matched the model, and the run ended with the mark error
latch and ``MARGIN_LATCH`` clear and ``BCR_ERRORS`` at 1. The run took 4,796 s
on one core.

An earlier run of the same case saw the latency move by one and then two
crossings and back while the lanes swept, and ended with the mark error latch,
``BCR_ERRORS`` 2 and every bit of ``MARGIN_LATCH`` set. We take that to be
the PLL model, which now and then placed the 40.08 MHz edge 1 fs ahead of the
coincident pipeline clock edge beyond about 2.1 ms of simulated time
(``doc/lanes.rst``). The sweeps fall at about 15.5 ms, and with the model
fixed the moves are gone. The one BCR error of the new run was not traced.

The case also logs about 1,880 errors that are not the design's. While the
pipeline PLL relocks on the crystal, every read of ``TRIGGER_STATUS`` is
answered with a domain error, as it must be. The Ethernet host model of the
testbench takes a reply whose last access failed as malformed, because it
expects fewer entries than accesses whenever the status is not ok, and it
fails each of these polls. Whether the PLLs keep lock through the phase step
of a glitch-free switch between two 40.08 MHz clocks is not known without the
data sheet and a board, so the full relock stays a known issue.
