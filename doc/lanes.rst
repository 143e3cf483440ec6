Lane receivers
==============

Each side of the device has one ``lane_side``. It holds a DELAYF and an
IDDR71B for each of its 16 strip lanes (and the timing-command lane on the
right), one ``lane_bank`` that receives all of them, the side controller
``lane_side_control``, a ``frame_store`` per lane, the output buffer and an
ODDR71B for each of its three trigger lanes. All of it runs on the side's
80.16 MHz word clock except the write port of the output buffer. The pipeline
reads the stores through ``frame_reader``, which also keeps the crossing label
``p`` in ``crossing_mark``. ``error_handling`` keeps the error check result,
count and latches. The formats and rules are in ``doc/specification.rst``.

Lane bank
---------

A lane bank has a light ``lane_tracker`` per lane and one ``lane_aligner``,
the only search engine of the side. The aligner serves one lane at a time,
picked round robin among the lanes that ask, searches its bit offsets and
sweeps its delay taps. Once it hands over an offset and a label, the tracker
runs the lane alone. It builds every word, checks each frame's A pattern and
CRC, writes the frame store and counts errors and retrain windows. A lane asks
the aligner again when it loses alignment, must retrain or is enabled.

The IDDR71B delivers 7 bits per word-clock cycle, two cycles per crossing.
The aligner takes the deser word of the lane it serves through a registered
multiplexer, keeps the last three (21 bits) and in every cycle forms the 7
candidate words whose last bit lies in the newest deser word. The cycle that
starts a crossing (``first_half``) sees the candidates at offsets 0 to 6, the
other cycle those at 7 to 13, so the two cycles cover all 14 offsets with the
logic of seven. Two banks of candidate state swap every cycle, so no
multiplexer selects between them.

Every candidate keeps its last five A bits, a running CRC that restarts at a
0-to-1 transition of A, its last three C bits, and a count of consecutive good
frames in order. A frame ends where the last four A bits read 1000, 1100 or
1110 after a 0. This never happens inside a correct stream except at a frame
end. A candidate locks at three good frames, and the lowest one wins within a
crossing. Because the lane's data reach the aligner a cycle late, the aligner
names the candidate that can lock one cycle ahead, and the tracker builds its
words at that offset from then on, so the first word after the hand-off is
complete.

While not locked, the tracker still writes every crossing with a free-running
label, with every frame flagged errored, so the pipeline never reads a stale
good entry.

What every tracker would compute alike is computed once in the bank: the word
parity, a 10-bit crossing count and its next value (both in registers), and
``RETRAIN_THRESHOLD`` less one. A lane whose sweep found no window stores the
crossing count and waits until the next count equals it again, which is 1,023
crossings later, so the count must wrap after exactly ``SWEEP_RETRY``
crossings (the bank checks this when it is built).

Three lane registers change only while the aligner serves the lane or when a
register write addresses it: ``LANE_TAP``, the sweep count and the window of
the last sweep. The bank keeps them in LUT RAM and reads them out for one lane
at a time (``status_lane``), so the side's register read needs no 17-way
multiplexer for them and the trackers carry no copy. ``LANE_TAP`` and the
sweep count have two copies each, one read at the lane the aligner serves and
one at the lane the registers address. A flag per lane marks whether it has
been written since the configuration reset (``LANE_TAP``) or the word-clock
reset (sweep count and window), and an unwritten lane reads the reset value.
The first sweep after a reset writes a count of 1 and clears the window. A
tracker's last good tap follows every ``LANE_TAP`` write until the lane first
locks after configuration, so a restore takes its start tap from the tracker
alone.

``LANE_ERRORS`` lives in LUT RAM as well, with one copy for the adder and one
for the registers. A tracker only flags each errored frame, and the bank adds
the flags up in a 2-bit pending count per lane. One adder visits a lane per
cycle, adds its pending count to the RAM entry, saturating at 65,535, and
clears it. A lane ends at most one frame every 8 cycles, so it flags at most 3
frames between two visits of a bank of 17 lanes, which is what the 2 bits
hold (the bank refuses to build with more than 24 lanes). A register read
therefore shows an errored frame up to 18 word-clock cycles (0.22 µs) after
its frame end. The first round after a word-clock reset writes the pending
counts alone, and the registers read 0 until it ends. A 16-bit counter in
every tracker, as first built, took about 25 LUT4 a lane and the side's
register read a 16-bit multiplexer over the lanes.

=============  ==============================================================
State          Action
=============  ==============================================================
RESTORE        pulse LOADN, step the DELAYF to the last good tap, or to
               ``LANE_TAP`` after configuration
IDLE           wait for the side to enable the lane
WAIT           ask the aligner, for a search or for a sweep
SETTLE         4 crossings after any tap change (aligner)
SEARCH         all candidates, 64 crossings (16 frames), then queue for a
               sweep (aligner)
LOCKED         labels and frame checks in the tracker. 4 frames in a row with
               a wrong A pattern return to WAIT. A strip lane sweeps again when
               a window of 256 frames reaches ``RETRAIN_THRESHOLD`` errored
               frames
SWEEP_*        for every eighth tap from 0 to 120: settle 4 crossings, watch 64
               crossings, close the run of clean points (one cycle) and compare
               it with the best (one cycle). Then load, climb to the chosen
               centre and SETTLE (aligner)
RETRY_WAIT     1,024 crossings after a sweep without a window
=============  ==============================================================

A point is clean when one candidate reaches 15 good frames in a row during the
64 watched crossings. The watch may start in the middle of a frame, so 15 is
the number of whole frames it always contains. The tracker moves its DELAYF
only upwards from a load to 0, one tap per two word-clock cycles, so the step
to the next point takes 8 crossings and a point about 77 crossings. A sweep
of 16 points takes about 1,230 crossings (31 µs), and with the climb to the
centre and the lock about 34 µs. A lane that needs a sweep first spends its 16
frames of search (1.7 µs). Every point is a multiple of 8 taps, so the aligner
keeps its runs and windows as point numbers (4 bits) and a centre in half
steps, and turns them into taps only for the DELAYF target and
``LANE_WINDOW``.

We first swept every tap, as the specification then asked. That took 222 µs a
lane, and one aligner needed about 3.6 ms to sweep the 16 lanes of a side
after a lost clock, against the 1 ms of the requirements. Sweeping all lanes of
a side at once would need a candidate search in every lane, and several
aligners one per aligner. The aligner of 16 lanes alone synthesizes to 814
LUT4 and 43 CCU2C, most of it the candidate search, so either would add
thousands of LUTs to sides that are already over their estimate. With every
eighth tap the chosen
centre is within 4 taps (100 ps) of the fine one, which the eye of about 71
taps less the jitter easily affords, and no logic is added. The worst case is
worked out in ``doc/clocks.rst``.

The DELAYF is only ever loaded to 0 or stepped by one tap. The tracker keeps
its own copy of the tap and gives every MOVE pulse one cycle high and one low.
CFLAG is not used.

Timing-command lane
~~~~~~~~~~~~~~~~~~~

The timing lane is lane 16 of the right side's bank and has the same aligner,
search and sweep as every strip lane. Its tracker is built with ``TIMING``
set. It never sweeps on errors. Instead it counts untrusted crossings
(``TIMING_DISAGREE``) and CRC errors (``TIMING_CRC_ERRORS``), and it counts
both together as soft errors in windows of 4,096 crossings and moves one tap
when a window exceeds ``TRACK_THRESHOLD``. It is the only tracker that steps
down, and it holds DIRECTION for a cycle before it raises MOVE. The first step
after a quiet spell goes in the direction of the previous step, upwards after
a reset. A window that follows a step and has more errors than the window
before it reverses the direction first. We read "the next window" as the one
after a step because comparing every window would reverse at every new onset
of errors. The majority decision for the pipeline is made in ``frame_reader``
from the stored payload.

Until this round the timing lane had its own ``lane_receiver`` with a second
copy of the candidate search and the sweep. That module now serves only as
the reference model of the unit tests.

Side controller
---------------

After ``pll_locked`` rises, the side enables only its reference lane (left:
``REF_LANE``, right: the timing lane). Once it is locked, its offset ``o`` is
compared with ``REF_OFFSET``. While they differ modulo 7, the controller
pulses ALIGNWD for one word-clock cycle, waits 8 cycles and makes the lane
search again, up to 14 times. Each slip delays the word clock by one edge-clock
cycle, which moves ``o`` by two bits, so 7 slips visit every residue. When the
residues agree and ``o`` is 7 away from ``REF_OFFSET``, the controller swaps
the cycle that starts a crossing (``start_cycle``, ``SIDE_STATUS`` bit 8),
which moves every offset by 7 without disturbing a lock. Then the side is
ready and the other lanes are enabled. After 14 slips without success the
reference lane sweeps and the count starts again. The side label that drives
the mark and the output buffer is the reference lane's label, which counts on
by itself while that lane is unlocked.

A ready side whose reference offset no longer matches ``REF_OFFSET``, because
``REF_OFFSET`` was written or because its word clock moved against the bunch
grid, drops phase ready and keeps sending its output buffer for 32 crossings, as before a
reset (see "Draining before a reset"). Then it aligns again with a fresh
budget of 14 slips, so every word already made valid leaves whole on both
sides before the boundary moves. Without the fresh budget a pull of several
bits used up the slips and ended in a sweep of the reference lane.

A ready side whose reference lane loses its lock does the same, and checks the
offset again once the lane is back, because an unlocked reference lane cannot
show a moved word clock. Every slip moves the boundary of every lane, so the
controller's realign after a slip makes every lane of the side search again,
and the slip and the realign both clear the side's locked-once flags. The
words stay invalid until all lanes of the side have locked again at the new
boundary. A lane that only lost its lock by itself would stay locked at the
old boundary for the four frames it takes to notice, and count as locked.

Reference settling
~~~~~~~~~~~~~~~~~~

The clock supervisor raises ``reference_settling`` at every move of the
reference between the bunch clock and the crystal and holds it while the PLLs
pull their phase over (``doc/clocks.rst``). Each side takes the level and the
supervisor's ``select_crystal`` through two flip-flops. While the level is
high, the aligner starts no sweep of the side's phase-reference lane, and a
sweep of it that is under way goes back into the queue. Searches and the
sweeps of the other lanes go on. A ready side drops phase ready and drains as
for a lost reference lane, and the controller then waits in CHECK without a
slip or a swap of its start cycle.

The hold is needed because a window measured while the clock moves is not an
eye of the settled clock. It can be wider than an eye (81 taps against about
71), and its centre can lie in the neighbouring eye once the pull is over. The
side would then align its word clock to the wrong bit, and its half of every
word would leave one bit early or late.

After a move to the bunch clock the reference lane's tap was found against the
crystal or during the pull, so it can lie in any eye. The controller keeps a
flag that follows the select while the level is high. It has no reset, so a
relock or a side reset during the settling does not lose it. Once the level
has fallen, the controller retrains the reference lane from CHECK or READY as
soon as that lane is locked, and the side drains and aligns again after the
sweep. The aligner takes the eye nearest ``LANE_TAP`` for a phase-reference
lane, so the side's word boundary comes back where it was before the loss. If
a sweep of the reference lane is already queued when the level falls, that
sweep serves and the flag is cleared, so the lane sweeps only once. After a
move to the crystal no sweep follows.

Frame store and pipeline read
-----------------------------

A frame store is a 16 × 13 LUT RAM (12 payload bits and the lane's locked
bit), written by label, with asynchronous read, plus three frame flags in
flip-flops written at each frame end. The flags are set by a word-clock reset.
``frame_reader`` sets the read address ``r = p - FRAME_DELAY`` together with
``p`` and samples all 33 stores once per crossing, at the end of the pipeline
cycle after the earlier of the two mark edges (see "Read anchor" below). When
that cycle falls into the next crossing, ``r`` is taken one label further
back. The read therefore sits at a fixed time after the writes of the earlier
reference lane, whatever the phase of the word clocks against the pipeline
clock. A fixed phase 0 read wandered over a whole crossing with the lane skew,
which cost a crossing of latency at some skews. Commands are forced to zero
when the timing lane's entry was written while unlocked. ``timing_flag`` is
set for an untrusted or unlocked entry.

The labels are read in order, one per read strobe, and no read comes less
than three cycles after the last, because the cluster finder needs its inputs
held for three cycles. The anchor only decides when each label is read. In
every cycle of the read phase the reader compares the label due there under
the anchor with the next label in order, and reads it when they agree and
three cycles have passed since the last read. When the anchor moves later,
the next label's slot comes a crossing later and the reader waits for it, so
no label is read twice. When the anchor moves earlier, the next label's slot
comes one or two cycles after the last read. That label is then read late, as
soon as the three cycles have passed, and so are the ones after it. The reader
gets back to the anchor by passing over the first late label whose timing-lane
entry holds no command (an unlocked entry counts as empty). The crossing
control counts the passed crossing in the bunch counter, and the readout's
running addresses step over it (``read_pass`` and ``read_skip``), so every
later crossing keeps its number and no BCR is needed. Late reads are not
placed, so their words are zero and their margins are not checked.

For example, a ``REF_OFFSET`` write of 6 on the left side moves the left mark
10.7 ns earlier against a timing lane at the same delay. When the left side is
ready again, the next mark edge moves the anchor two cycles earlier. With an
L1A in every crossing, every label is read two cycles late, with its L1A,
until the L1As stop. The first crossing without a command is passed over, the
reads are back at the anchor from the next one, and valid words return four
crossings after the passed one. Nothing but a load of ``p`` moves the anchor, which happens
after a timing-lane lock, after either side becomes ready and after a mark
error, and it moves only when the mark edges themselves have moved against
the pipeline clock. A move of the labels by more than one crossing (a
``FRAME_DELAY`` write of more than one unit, or ``p`` reloaded further off),
or by one crossing while the reads are already late, restarts the reads at
the anchor, which reads labels twice or skips them with their commands.
The crossing control takes that restart (``read_jump``) like a mark error, so
the words stay invalid until the next BCR at label 0, which sets the counter
afresh without a BCR error.

The passed crossing has no read of its own. Its output-buffer entry leaves as
a zero word, and its latency-pipeline entries keep what was written there
1,024 crossings earlier. An event whose window holds the passed crossing
therefore carries old data for it, and the crossing that leaves the latency
pipeline at the passed step is not taken into any event. The conditioning
also shapes the next two crossings without it, and the hits of the crossing
before it and of the three after it are decided without it, so their shaped
samples and cluster records in the readout can differ from the lanes' data.

The hit decision of crossing ``n`` takes the gain outputs of ``n - 3`` to
``n + 1`` (the shaped samples of ``n - 1``, ``n`` and ``n + 1``). After a
passed label, and after a restart, the first three reads therefore decide
their hits on a history that is not their own, and the reader does not place
them (``history_wait``), so their words are zero. With the label passed at
``P``, the first valid word is that of ``P + 4``. The margin monitors still
check every read at the anchor from the second one after a load
(``read_anchored``).

Reading the passed crossing would take two crossings through the strip
pipeline in the four cycles that a move of two cycles earlier leaves, and
the pipeline runs exactly three cycles per crossing. The conditioning holds
each step's registers for the three cycles, the cluster finder's paths are
three cycles long, and the sorter network and the latency-pipeline encoders
and decoders are shared over those cycles. The finder, the sorter with the
centroid division and the readout take about 26,000 LUT4 (``make
area-report`` on b18d787), so a second copy would not fit the 22,000 logic
cells left on the device after the packing of run 19. Reads kept late instead would bring the
side's read of the output buffer closer than 12.5 ns to the write (12.5 to
20.8 ns at the anchor, less 8.3 ns per cycle of lateness), and a later side
read adds latency.

``crossing_mark`` applies a mark edge one cycle after it sees it, so that the
phase arithmetic and the label step are not in one path. ``p`` is loaded at the
first edge after every rising edge of the synchronized timing-lane lock or of
the right side's phase ready, and edges are ignored while that side is not
ready, because the side's slips and the swap of its start cycle move the mark
by whole bits while the timing lane stays locked. Until
``MARK_CYCLE`` has been learned, every edge seen with the right side phase
ready is taken as calibrated and loads ``p``. ``MARK_CYCLE`` is learned at the
first BCR read at label 0 after an edge seen with the bunch clock as the
reference and no reference settling under way, and it takes the phase of the
last edge before that BCR (``mark_cycle_learned`` tells the register file). The
two supervisor levels come through two flip-flops. The right side is often
phase ready while the reference is still the crystal, and an edge seen there,
or while a PLL still pulls over to the bunch clock, can lie a cycle off the
settled phase. Learned from such an edge, every later edge showed ``d`` = +1
and the mark margin flag stayed set.

Read anchor
~~~~~~~~~~~

Both sides send a mark, high while their reference lane writes labels 0 to 5,
and ``crossing_mark`` samples the left one through two flip-flops like the
right one. The edge that loads ``p`` fixes the anchor. If the left edge was
seen one or two cycles before the right one, the sample comes that much
earlier, one cycle after the left edge, and otherwise one cycle after the
right edge. An offset turns the crossing of the sample into the label read
there. ``MARK_CYCLE`` only names the labels, and the offset takes the naming
back out, so the reads never move with a ``MARK_CONTROL`` write. Later edges
are only compared with ``p``.

A left side that becomes ready after the load arms the marker again. Its phase
ready reaches the crossing control and the margin monitors only from the
first sample at an anchor taken with it, up to 12 crossings later, so no
valid word is read at an anchor that did not see the left mark. A load while
the left side is not ready keeps the left lead of the last anchor, so the
read does not move while that side aligns again.

Following the earlier mark holds both margins at every lane skew inside the
allowance. Every lane arrives at most 7 bits (12.5 ns) after the earlier
reference lane, which is the case that the frame-store margin below is worked
out for, and the output-buffer write keeps its distance to the read of the
earlier side. The other side reads later by the skew between the two
reference lanes.

Crossing phase
~~~~~~~~~~~~~~

The phase ``c`` is counted in ``clock_crossing_phase`` from a toggle on the
pipeline PLL's 40.08 MHz output, whose rising edge falls on every third
pipeline clock edge. The toggle is caught on the falling edge of the pipeline
clock, 4.16 ns after its launch, and taken into the rising-edge domain half a
cycle later. The path from the toggle to the falling-edge flip-flop therefore
has 4.16 ns less its delay for setup and 4.16 ns for hold, and the clock trees
of the two outputs may be skewed by up to that much either way. The routed
delay of that path is bounded at 3.0 ns (``constraints/timing_targets.txt``),
which leaves 1.16 ns for setup and skew. Phase 0 is the pipeline cycle that
starts at a rising edge of the 40.08 MHz clock.

None of these flip-flops is reset, so the phase is right in every cycle of a
pipeline reset and after it. After the pipeline PLL locks, ``phase_known``
rises at the first toggle that the pipeline sees, and the pipeline reset is
held until then.

The PLL model below matters for a toggle caught on the coincident rising edge.
In a zero-delay simulation of such a design a 40.08 MHz edge only 1 fs early
made the toggle visible a cycle too soon, and the
pipeline then saw a crossing of two cycles followed by one of four (phases 0
2, then 0 1 2 2). The label ``p`` steps at the end of every phase 2, so it
moved on by three labels in those two crossings and ran one crossing ahead of
the writers. The next mark edge found ``p`` a crossing off, reloaded it and
set the mark error latch. The trigger words moved by a crossing each time, the
bunch counter met its next BCR at the wrong count, and the margin monitors
flagged every lane.

This is what moved the latency in long runs. The PLL model placed each output
edge at the origin plus a whole number of output periods, computed in
floating point for each output on its own. Beyond 2^21 ns (2.1 ms) the last
bit of such a sum is about 0.5 fs, so the 40.08 MHz edge and the coincident
pipeline edge were now and then rounded to different femtoseconds. The
pipeline PLL model alone, fed on the crossing grid, gave the first split edge
at 2.802 ms, then at 2.877 and 2.973 ms, and 2,621 split edges by 40 ms in
either direction.

PLL model
~~~~~~~~~

``sim/primitives/EHXPLLL.v`` now places the edges of all its outputs from one
process. Each rising or falling edge is a count of VCO cycles from the origin
(``CPHASE + FPHASE/8`` plus whole and half output periods), and the time of
that count is rounded to the femtosecond in one expression. Outputs that share
a VCO edge get the same count, so they get the same event time exactly. The
process works out the next edge of every output at the same moment and
sleeps until the earliest one, then sets every output whose edge falls at
that time.

Working out all outputs at one moment matters while the PLL pulls in. The
origin then moves by up to 10 ps at each reference edge. With one process per
output, as before, the 40.08 MHz output read the origin at its own falling
edge and the pipeline output at its own, and a reference edge between the two
moved one of them but not the other. A first version of the fix that changed
only the rounding still split the edges by up to 14 ps after the reference
stepped 4.4 ns earlier.

``make pll-model-test`` checks every 40.08 MHz edge against the 120.24 MHz
edge of the pipeline PLL settings, to the femtosecond, and counts three
pipeline edges per crossing. It runs 40 ms of steady reference and a step of
-4.4 ns at 1 ms under Verilator, and the step alone under Icarus.
``make pll-model-negative`` runs the former model (kept in
``tests/cases/pll_model``) through the same checks and must see both fail.

=================================  ======================  ======================
Run                                former model            one process
=================================  ======================  ======================
steady reference, 40 ms            2,621 split edges,      0
                                   first at 2.802 ms
step of -4.4 ns at 1 ms            25 split edges,         0, pulled in after
                                   up to 14.3 ps           10.98 µs
=================================  ======================  ======================

``tb_long_latency`` shows the same moves at the top level. With the former
model its trigger words moved by a crossing at grid crossings 112,297,
115,283 and 119,136 (2.802, 2.877 and 2.973 ms), the times of the first three
split edges, and the run ended with ``MARGIN_LATCH`` ``ffffffff`` and the mark
error latch set. With the new model the case passes (532 s on one core).

==========================  ======================  ======================
``tb_long_latency``         former model            one process
==========================  ======================  ======================
valid words received        181,943                 182,225
latency (crossings)         17.031 to 19.031        17.031 to 17.031
``BCR_ERRORS``              1                       0
``MARGIN_LATCH``            ``ffffffff``            0
mark error latch            set                     clear
==========================  ======================  ======================

``tb_rate`` moved its latency by +1, -2 and +1 crossings from 2.80 ms with the
former model. With the new one every word of its 10 ms stays at 17.031
crossings, all 400,996 comparable words equal the model and the 999 events
equal the model's records.

``tb_lost_clock_relock`` kept its latency at 17.031 crossings through the
sweeps at about 15.5 ms, where the former model moved it by one and two
crossings (``doc/clocks.rst``). The case still fails on the 1 ms recovery
limit.

``tb_monitor_frequency`` passes as well. Over its 32 ms it received 1,269,900
valid words, all at 17.031 crossings, and every frequency register read
within 0.1 % of its nominal value.

Output lanes
------------

The pipeline writes its half of the trigger word (42 bits) into a 16 × 43 LUT
RAM at ``word_label`` with ``word_strobe``. A crossing ahead, at the end of
the cycle that starts a crossing, the side registers the label it reads next
(its label minus ``OUTPUT_DELAY``) and the round bit that a fresh entry of that
label must differ from. In the cycle that starts the crossing it reads the
entry, and the ODDR71B takes bits 13 to 7 of each lane at the end of that
cycle (D0 first), gated by the side's sending flag and the fresh test. Bits 6
to 0 are registered and follow a cycle later. The first bit leaves one
edge-clock half period after the end of the cycle (1.7 ns). A register
between the entry and the first half would cost half a crossing of latency,
and a read a cycle earlier would take the entry only 0 to 8.3 ns after its
write.

The 43rd bit of an entry is a round bit that flips with every write of its
label. The side records the bit of each label in the cycle in which it tests
it, and sends an all-zero word when an entry has not been written since its
last read, which happens while the pipeline is in reset or when
``OUTPUT_DELAY`` is too small. A read that comes before the write therefore
finds that entry stale once, and the next read of the label finds it fresh. A
side that is not sending sends zeros too. Neither set of round bits is reset,
so a reset on one side cannot make a fresh entry look stale.

Both sides read the same entries by label, so the valid bit that the pipeline
decides when it reads a crossing is the only gate that both halves of a word
see alike. Both halves of a word are whole when both sides read the entry
after its write, which is what the read margin below provides.

Read margin
~~~~~~~~~~~

The side also checks its own read against the write. The round bit of the
entry is sampled again on the falling edge in the middle of the read cycle,
and that of the label just read once more at the end of the next cycle. A
write that lands less than half a word-clock cycle (6.24 ns) before the
serializers take the entry shows as a fresh entry whose bit had not yet
changed at the falling edge, and a write in the cycle after the read shows as
a change of the bit taken. Either sets ``read_short`` for a crossing, which the
pipeline takes through two flip-flops into ``MARGIN_LATCH_OTHER`` together
with the output-buffer monitor below. A close read can cut only a valid word,
so the flag counts only while one of the last four words written was valid.
The reads of zero words while the sides align and before ``p`` is loaded are
not flagged. The samples cross from the pipeline clock
and may go metastable, which only decides the flag. The routed delay from the
pipeline clock to the word clocks is bounded at 6.0 ns
(``constraints/timing_targets.txt``), so an entry that passes the check has
settled at the serializers.

Draining before a reset
~~~~~~~~~~~~~~~~~~~~~~~

A reset that reaches a running side is not applied at once. The side drops its
phase ready, so the pipeline marks every crossing it reads from then on
invalid, and keeps sending its output buffer for 32 crossings (0.8 µs). That
covers the 11.4 crossings from a pipeline read to the end of its word at the
pins, the synchronizers and the largest ``OUTPUT_DELAY``. Then the side's
lanes, controller and outputs are reset for four word-clock cycles, and longer
if ``rst_word`` still holds. Both sides therefore send zero words from the
same crossing on, and every word stays whole.

A ready side that must align again (see "Side controller") drains the same way,
with the side controller holding its sending flag for the 32 crossings before
the first slip or start-cycle swap.

The drain covers ``DOMAIN_RESET`` and a PLL that loses its reference. In the second
case the PLL outputs run on for about 1 µs, until the supervisor moves the
reference to the crystal, which is why the CLKDIVF is no longer reset while
its PLL is unlocked. A relock stops the edge clocks at once, so the side can
only drain once they run again, and the words must have been made invalid
before (``doc/interface.rst``). The register port answers errors only while
``rst_word`` is asserted, because the configuration registers behind it are
not reset by the drain.

Margin monitors
---------------

Each frame store and output buffer has a monitor that compares the label of
the access with the other domain's label, synchronized through two
flip-flops in 12-step Gray code. A distance inside the window proves the
access safe, and one outside it is flagged in ``MARGIN_LATCH`` or
``MARGIN_LATCH_OTHER``.

===============  ==================  =========================================
Monitor          Safe distance       Meaning
===============  ==================  =========================================
frame store      ``3 - r[1:0]`` to   the writer had finished the frame of
                 10                  ``r`` a pipeline cycle before the
                                     sample, and had not come round to ``r``
output buffer    2 to 11             the side was at least two labels short
                                     of the written label two cycles earlier
side read        6.24 ns before the  the write landed at least half a
                 read, none in the   word-clock cycle before the serializers
                 cycle after         took the entry (see "Read margin")
===============  ==================  =========================================

A window of the table leaves out only a few labels next to the access, so
the monitor does not subtract the labels. It tests the decoded remote label
against the labels that are unsafe: for a frame-store read at ``r`` the label
just behind ``r`` and the labels from ``r`` to the last word of the frame of
``r`` short of that word (for ``r`` = 4 these are 3, 4, 5 and 6), for an
output-buffer write at ``w`` the labels ``w`` and ``w - 1``. The subtraction
and the two compares took 3 CCU2C a monitor, and the frame reader with its 33
monitors went from 402 LUT4 and 102 CCU2C to 469 LUT4 and 6 CCU2C (flat
synthesis with the carry map). The monitors still run exactly the checks of
the table, which ``make lane-margin-test`` shows for every pair of labels.

The frame-store check runs in the cycle after the sample, so the write label
it sees was taken a cycle before the sample. It skips entries written while
unlocked, reads while the side is not phase ready and reads before ``p`` has
been loaded after a timing-lane lock, because their data are flagged errored
or cannot be placed. The first build flagged every lane with a window of 4 to
10, on reads with 20 ns of margin, and also during start-up.

Read delays and latency
-----------------------

Both read distances are counted in labels, and labels repeat after 12
crossings. A read distance that is too small therefore does not fail in an
obvious way. The frame reader takes the entry of 12 crossings before, whose
data and BCR are consistent with each other, and the trigger words still
match the model at a latency 12 crossings longer. The monitors and the round
bit are what catch it. With ``FRAME_DELAY`` written to 2 in ``tb_smoke``, all
296 words still matched, and ``MARGIN_LATCH`` read ``ffffffff`` and
``MARGIN_LATCH_OTHER`` 1.

The reset values, ``FRAME_DELAY`` = 3 and ``OUTPUT_DELAY`` = 1, are the smallest
that the monitors accept in the top-level testbench. Let ``S`` be the frame
store write of label 0 on the reference lane that anchors the read (the timing
lane when both arrive together). Its mark edge is seen in the pipeline 8.3 to
16.6 ns after ``S``, so the sample of ``r`` = 0 falls 24.9 to 33.3 ns after the
write of label 3. A lane half a crossing later writes 12.5 ns after it, which
leaves 12.4 to 20.8 ns. The
pipeline then takes 29 cycles from the sample to the output buffer write
(one to ``read_strobe``, 28 in the units), and the side reads label 0 at
``S`` + 14.5 crossings, 12.5 to 20.8 ns after that write. Both margins are
above the one pipeline cycle that the monitors need at every phase of the
word clocks.

The left side reads at a fixed time after its own reference lane. A left
reference lane ``d`` bits (1.78 ns each) before the timing lane moves the
anchor to the left mark, so the write moves earlier with the left read and the
left read stays 12.5 to 20.8 ns after it. The right read then comes 12.5 +
1.78 ``d`` to 20.8 + 1.78 ``d`` ns after the write, 33.3 ns at most for ``d`` =
7. A left reference lane after the timing lane leaves the anchor on the right
mark, and the left read comes later by the skew. Both sides therefore read at
least 12.5 ns after the write at every skew inside the allowance, with equal
``OUTPUT_DELAY`` and the latency of the table below.

Stages of ``tb_smoke`` (``clkdiv_seed`` 1, lanes within 125 ps), crossing
10,500 with label 0, taken from a copy of the design with display statements:

======================================================  ==========  =========
Stage                                                   ns          Crossings
======================================================  ==========  =========
first input bit to frame store write (reference lane)   61.5        2.46
frame hold, write of label 3                            74.9        3.00
to the pipeline sample                                  29.0        1.16
sample to ``read_strobe``                               8.3         0.33
conditioning, clusters, sort, framing (9, 7, 10, 2)     232.9       9.33
to the side's read of the output buffer                 16.7        0.67
to the first bit at the output pin                      1.7         0.07
total                                                   425.0       17.03
======================================================  ==========  =========

Registers and resets
--------------------

``lane_side`` answers its lane, side and timing registers (``doc/registers.rst``)
one word-clock cycle after ``reg_strobe``. An unmapped address, a write to a
read-only register, or any access while ``rst_word`` is asserted is answered
with ``reg_error``. ``LANE_TAP``, ``SIDE_CONTROL``, ``OUTPUT_DELAY``,
``REF_LANE`` and ``TRACK_CONTROL`` are cleared only by ``rst_config``, and the
last good tap of each lane survives ``rst_word`` too, so a relock starts from
the taps that worked before. ``error_handling`` answers 0x0030 to 0x0036 and
stays silent on any other address. A lane error flag in the cycle of an
``ERROR_CLEAR`` write is kept, and the count restarts at 1.

Clock crossings
---------------

Every signal that passes between a word clock and the pipeline clock is listed
here. None of them needs a timing exception, but their routed delays must be
bounded from the routed timing report.

===============================  ===========  ===========  ==========================================
Signal                           From         To           Method
===============================  ===========  ===========  ==========================================
frame store entries and flags    word clock   pipeline     written by label, read 3 to 10 labels
                                                           behind the writer (margin monitor)
lane write labels (33)           word clock   pipeline     12-step Gray code, two flip-flops
crossing marks (2)               word clock   pipeline     two flip-flops and an edge detector
timing-lane lock                 right word   pipeline     level, two flip-flops
phase ready (2), locked once     word clock   pipeline     levels, two flip-flops
(32)
output buffer entries            pipeline     word clock   written by label, read ``OUTPUT_DELAY``
                                                           labels behind
output read label (2)            word clock   pipeline     12-step Gray code, two flip-flops
side ready for the output check  word clock   pipeline     level, two flip-flops
reference settling and select    oscillator   word clock   levels, two flip-flops, not reset
===============================  ===========  ===========  ==========================================

Primitive models
----------------

The models in ``sim/primitives`` have the names, parameters and ports of
Yosys' ``cells_bb.v`` and follow the ECP5 and ECP5-5G High-Speed I/O Interface
technical note (FPGA-TN-02035). Each file names the behaviour it takes from
the note and what it assumes. The assumptions that matter here are that Q0 of
the IDDR71B is the first bit received and D0 of the ODDR71B the first bit
sent, that ALIGNWD on the CLKDIVF holds the divider for one edge-clock cycle
(the note states a two-bit move per pulse), that the CLKDIVF starts at a random
edge-clock cycle seeded by ``+clkdiv_seed``, and that the DELAYF is a
transport delay of 25 ps per tap that steps on the falling edge of MOVE. The
DELAYF queues its edges by hand because Verilator treats an intra-assignment
delay as inertial and drops bits shorter than the delay.

Verification
------------

``make lane-test`` builds ``tb/unit/lane_receiver_tb.sv`` with Verilator and
runs each test in its own simulation. The testbench serializes three lanes at
561.12 Mb/s through the primitive models: the left reference lane, a data
lane 3 bits later and a timing lane 5 bits later. Each lane is received by a
lane bank of its own (``tb/unit/lane_unit.sv``), the third one with its timing
tracker, so the tests run on the design's aligner and trackers. Each
transition has a uniform jitter of ±300 ps and a Gaussian jitter of 40 ps rms.
Frames are encoded in the testbench from the specification with a bit-serial
CRC. ``make lanebank-test`` runs banks of 4 and 16 lanes next to the
``lane_receiver`` model and compares them word for word once both are locked.
At the end of each test it reads every lane's ``LANE_ERRORS`` through the
bank's status port, which must lie between the model's count of ``LANES + 2``
cycles before and its count at the read.
``make lane-crossing-test`` checks ``crossing_control`` with the timing
counters of ``register_pipeline``: the pull-in wait after the move to the bunch
clock, the recovery from a mark error at the next BCR, the BCR period check
and the orbit counter read over the register bus, and once more with a planted
expectation that must fail.

===================  =========================================================
Test                 Checks
===================  =========================================================
lock                 lock from the commissioning taps, offsets 0, 3 and 5,
                     every word and frame flag against what was sent
errors               strip, A and C bit errors flag exactly their frames,
                     ``LANE_ERRORS``, four bad A patterns lose the lock and
                     the lane locks again without a sweep
timing               single-copy errors: no false command, trust flags,
                     ``TIMING_DISAGREE`` and ``TIMING_CRC_ERRORS`` exact
sweep_data           partial and whole eye, widest window chosen, its ends on
                     the sweep points just inside the predicted eye
sweep_reference      two whole eyes, the one nearest ``LANE_TAP`` chosen
retrain              7 errored frames keep the lock, the 8th starts a sweep
drift                16 windows of timing-lane drift (8 ps per window), single
                     tap steps that follow it, no false command
slip                 8 relocks from random divider phases, ``REF_OFFSET`` 0
                     and 9, identical pad-to-store latency in each group
settling             a sweep request and a ``REF_OFFSET`` write held back
                     while the reference settles after a move to the
                     crystal, a reference sweep dropped by a move to the
                     bunch clock and run once afterwards, a sweep after a
                     move to the bunch clock with the lane locked, the
                     side not ready and without slips or swaps while the
                     level is high, the tap at the eye nearest ``LANE_TAP``
planted fault        the lock test with data expectations flipped must fail
===================  =========================================================

``make lane-side-test`` builds ``tb/unit/lane_side_tb.sv`` for each side and
checks the register port with the PLL held unlocked, so that the lanes only
restore their taps. Every lane's ``LANE_TAP`` reads 64 after configuration and
reads back what was written, its ``LANE_ERRORS`` and ``LANE_WINDOW`` read 0, a
word-clock reset then makes every lane climb to its written ``LANE_TAP``, a
write to ``LANE_STATUS`` and any access during the word-clock reset are
answered with ``reg_error``, and the configuration reset brings back 64. The right side includes the timing lane (lane 32). With
``+plant=1`` the test expects a wrong ``LANE_TAP`` on the first lane and must
fail.

``make lane-margin-test`` holds each of the 144 pairs of a local and a remote
label at both kinds of margin monitor for five cycles and compares the fault
flags with the safe distances of the margin-monitor table. With ``+plant=1``
it takes the frame-store window to end at 11 and must fail.

Results of the unit tests, of ``make -j2 lanebank-ooc lane-ooc`` on seeds 1
to 3 and of ``make lane-area``, which synthesizes both sides, the frame reader
and the error latches with the carry map of the whole design. The run record
is ``runs/2026-12-21-lane-area``.

=============================  ============================================
Item                           Result
=============================  ============================================
unit tests                     ``lane-test`` 10 passed, ``lanebank-test`` 8
                               passed, ``lane-side-test``,
                               ``lane-margin-test`` and
                               ``lane-crossing-test`` passed
pad to frame-store write       2.46 crossings (61.4 ns) for the reference
                               lane at ``REF_OFFSET`` 0, 2.32 at 9
pin to pin, ``tb_smoke``       17.03 crossings (425.0 ns)
pin to pin,                    17.53 crossings (437.4 ns), reference lanes
``tb_latency_skew``            7 bits after the earliest lane
lane bank, 16 strip lanes,     115.0, 113.5 and 118.2 MHz, 3,520 LUT4,
107 MHz OOC                    294 CCU2C, 20 DPR16X4
lane bank, right side with     116.1, 113.1 and 119.0 MHz, 3,840 LUT4,
the timing lane, 107 MHz OOC   352 CCU2C, 40 DPR16X4
frame stores and reader,       183.7, 208.9 and 199.7 MHz at c262b16
160 MHz OOC                    (``make lane-ooc`` reader runs)
``lane_side`` synthesis        left 4,221 LUT4, 358 CCU2C, 95 DPR16X4,
                               right 4,423 LUT4, 422 CCU2C, 119 DPR16X4
=============================  ============================================

The two sides, the frame reader and the error latches take 10,963 LUT4 with
each CCU2C counted as two in a flat synthesis with the carry map (12,584 at
7084ef4) and 11,143 in the whole design (12,736), against the 9,600 LUTs of
the requirements' estimate, which remains a known issue. The frame stores, output buffers and margin monitors are part
of that figure. The largest shares left are the trackers (157 LUT4 and 19
CCU2C each for a strip lane) and the aligner (706 LUT4 and 19 CCU2C).
``frame_reader``, ``crossing_mark`` and ``error_handling`` have no unit
testbench yet and are covered by the top-level testbench, synthesis and the
out-of-context runs. The margin monitors have ``lane-margin-test``.
