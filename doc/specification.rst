Strip cluster trigger specification
===================================

The image takes 64 strips from four front-end boards on 32 LVDS lanes, finds
clusters in every bunch crossing and sends the best three to the trigger on six
LVDS lanes, at most 18 crossings after the strips reach the input pins. Every
crossing also enters a 1,024-crossing latency pipeline and is read out over
gigabit Ethernet on a level-1 accept. The device is an LFE5U-85F, speed grade 8,
in the 554-ball CABGA package, on a board whose pinout is frozen.

This document owns every number and format that verification needs. The
other documents are:

================================  =============================================
Document                          Contents
================================  =============================================
``doc/clocks.rst``                clocks, PLL settings, clock crossings, resets,
                                  lost-clock recovery
``doc/readout.rst``               latency pipeline, accept selection, stores,
                                  event and overflow records
``doc/ethernet.rst``              Ethernet frames, register protocol, readout
                                  datagrams
``doc/registers.rst``             register map
``doc/interface.rst``             behaviour at the ports and registers
``doc/pinout.rst``                pin and bank plan
``doc/design_review.rst``         review findings and the tests that cover them
================================  =============================================

Numbering and strip order
-------------------------

Strips are numbered 0 to 63. Front-end board ``b`` (0 to 3) carries strips
``16b`` to ``16b+15`` on lanes ``8b`` to ``8b+7``, and lane ``l`` carries the
neighbouring strips ``2l`` (first) and ``2l+1`` (second). The cluster unit
works in four banks of 16 strips, one per board. Lanes 0 to 15 enter on the
left side of the device and lanes 16 to 31 on the right. The timing-command
lane is lane 32 and enters on the right.

A crossing is one period of the 40.08 MHz bunch clock (24.95 ns). Every
detector clock derives from 40.08 MHz, never 40.00 MHz (L1Topo prototype
requirements write-up, section 3, note on clock issues).

Lane word
---------

Every lane sends one 14-bit word per crossing at 561.12 Mb/s, most
significant bit first.

=========  ======================================================
Bits       Content
=========  ======================================================
13:8       first strip (``2l``), 6-bit unsigned amplitude
7:2        second strip (``2l+1``), 6-bit unsigned amplitude
1          alignment bit A
0          CRC bit C
=========  ======================================================

Frames and crossing labels
~~~~~~~~~~~~~~~~~~~~~~~~~~

Words are grouped in frames of four crossings, and three frames make a
12-crossing cycle. Each word carries a crossing label ``L`` from 0 to 11 that
is never sent but follows from the A bits:

===========  ================  =======
Frame        Labels            A bits
===========  ================  =======
0            0, 1, 2, 3        1 0 0 0
1            4, 5, 6, 7        1 1 0 0
2            8, 9, 10, 11      1 1 1 0
===========  ================  =======

A frame therefore starts at every 0-to-1 transition of A, and the number of
ones in it gives the frame number. The front ends restart the cycle at every
bunch-counter reset (BCR), so the crossing of a BCR has label 0. The BCR period
must be a multiple of 12. The LHC orbit (3,564 = 297 × 12) and the SPS cycle
(924 = 77 × 12) both are, so the pattern never breaks at a BCR.

CRC-4
~~~~~

The C bits of a frame carry a CRC-4 over the 48 strip bits (bits 13 to 2) of
the same frame. The polynomial is x^4 + x + 1, the register starts at zero,
bits enter most significant first in transmission order (word 0 bit 13 first,
word 3 bit 2 last), and there is no final inversion. Word ``i`` of the frame
(``i`` = 0 to 3) carries CRC bit ``3 - i`` in its C position.

For example, a frame with strip pairs (5, 0), (0, 0), (63, 1), (12, 34) has
CRC 0b0100, so its C bits read 0, 1, 0, 0. A frame of zero strips has CRC 0.

The receiver can only release or zero a frame once its last word has
arrived, so every data word waits up to three crossings for its check.

Lane receiver and training
--------------------------

Each lane has an IDDR71B with a DELAYF on its input. The IDDR71B delivers
7 bits per cycle of the side's 80.16 MHz word clock, two cycles per crossing.
The receiver keeps the last 28 bits and, once per crossing, forms the 14
candidate words at bit offsets 0 to 13. Every candidate is checked at the same
time, so bit and word alignment take a few frames instead of 14 searches.

Alignment
~~~~~~~~~

A candidate is *locked* when three consecutive frames (one 12-crossing cycle)
show the A pattern in the right order and a correct CRC. The first candidate to
lock is taken, the lowest offset first if two lock in the same crossing. From
then on the lane reports its offset and labels every word. A locked lane
*loses* alignment after four consecutive frames with a wrong A pattern.

A frame is *errored* when its CRC fails, when its A bits are not the expected
pattern, or when the lane is not locked. Errored frames are zeroed on the
trigger path and passed to the readout as received (L1Topo Technical
Specification, section 4.2).

Delay training
~~~~~~~~~~~~~~

The DELAYF has 128 taps of about 25 ps. A lane that does not lock within 16
frames of starting (from its last good tap, or from its commissioning tap after
configuration) sweeps the taps:

1. For every eighth tap from 0 to 120, wait 4 crossings for the delay to
   settle, then watch 16 frames. The tap is *clean* if one candidate holds the
   A pattern and the CRC for all 16 frames.
2. A window runs from the first to the last of a run of consecutive clean
   points, so two clean points make a window 9 taps wide. Windows shorter than
   8 taps are ignored.
3. A data lane takes the centre (lower middle tap for an even width) of the
   widest window, the lower one on a tie. A phase-reference lane takes the
   window whose centre is nearest to its commissioning tap (``LANE_TAP``),
   the lower one on a tie.
4. The lane sets that tap and aligns again.

A sweep lasts 16 × 76 crossings, about 30 µs (the step of 8 taps to the
next point takes 8 crossings), and the lane's data are zeroed
throughout. A sweep that finds no window leaves the lane unlocked, and it
starts again after 1,024 crossings.

The eye is about 71 taps wide less the jitter, so it always holds several
points, and the chosen tap lies within 4 taps (100 ps) of the centre that a
sweep of every tap would find. Visiting every tap took 222 µs a lane, and the
one search engine of a side needed about 3.6 ms for 16 lanes, against the 1 ms
in which the lanes must realign after a lost clock (``doc/clocks.rst``).

Retraining
~~~~~~~~~~

A locked data lane counts its errored frames in windows of 256 frames. When a
window reaches ``RETRAIN_THRESHOLD`` errored frames (default 8), or the lane
loses alignment and does not lock again within 16 frames, the lane sweeps
again alone with its data zeroed. This is how slow phase drift is followed on
data lanes.

The bit period is 1.78 ns, about 71 taps, and the 128 taps span 3.2 ns, so a
sweep can find two eyes a bit apart. For a data lane the choice does not
matter, because the offset search and the crossing labels absorb a one-bit
shift. For the two phase-reference lanes it moves the word clock, so these
always train to the eye nearest their commissioning tap.

Phase references and the divider slip
-------------------------------------

The CLKDIVF of each side can start on any edge-clock cycle, which moves the
word boundary. After every lock of the side's PLL, each side aligns its
divider against a bunch-synchronous lane on that side: the left reference
lane (``REF_LANE``, default strip lane 0) and, on the right, the timing-command
lane. The bunch clock pad cannot be used because it feeds the reference
multiplexer and an IDDR71B must be the only load of its pad.

The side trains its reference lane, then compares the lane's locked offset
``o`` with the target ``REF_OFFSET`` (default 0). While ``o mod 7`` differs
from ``REF_OFFSET mod 7``, the side pulses ALIGNWD on the CLKDIVF, waits 8 word
clock cycles and aligns the reference lane again, up to 14 times. When the
offsets agree modulo 7, the side picks which of its two word-clock cycles
starts a crossing so that ``o = REF_OFFSET``, and its phase is *ready*. All
other lanes of the side then align. A side that has not reached ready after 14
slips starts again from the reference-lane sweep.

Trigger words stay invalid until both sides are ready.

Timing-command lane
-------------------

The timing-command lane uses the same receiver, alignment, labels and CRC as
a data lane. Its 12 payload bits carry four command bits three times:

=========  ======================================================
Bits       Content
=========  ======================================================
13:10      copy 0: L1A, BCR, ECR, test pulse (bit 13 is L1A)
9:6        copy 1, same order
5:2        copy 2, same order
1          A
0          C
=========  ======================================================

Each command bit is the majority of its three copies and is decided within
its own crossing, so the command path has no frame hold and is never zeroed. A
crossing in which any command bit's copies disagree is *untrusted*. The
receiver counts untrusted crossings (``TIMING_DISAGREE``) and CRC errors on
this lane (``TIMING_CRC_ERRORS``), and an untrusted crossing sets the timing
flag in the readout status of that crossing.

A BCR must arrive in a crossing with label 0. A BCR at any other label is
counted in ``BCR_ERRORS`` and ignored.

Drift tracking
~~~~~~~~~~~~~~

A full sweep of the timing lane would produce false commands while its taps
pass the bit edges, so this lane follows drift one tap at a time instead. In
every window of 4,096 crossings it counts soft errors (untrusted crossings plus
CRC errors). If the count exceeds ``TRACK_THRESHOLD`` (default 2), the lane
moves its tap by one step in its current direction. If the next window's
count is higher than the last one, it reverses the direction before stepping.
The tap never leaves 0 to 127.

The timing lane sweeps only when it loses alignment, when its side has not
reached ready after 14 slips, or by retrain all. From that moment until it
is locked again, every command bit is forced to 0, the crossing counter runs on
by itself, and the timing flag is set in every crossing. The flag tells the
readout which events may have lost commands.

Pipeline crossing mark
~~~~~~~~~~~~~~~~~~~~~~

The pipeline keeps its own crossing label ``p`` (mod 12) and reads every frame
store at ``p - FRAME_DELAY``. Reading BCR from the store cannot set ``p``,
because BCR always sits in the slot with label 0 however late the read is, so
the timing lane sends a separate mark. In the right word-clock domain the mark
is high while the timing lane's write label is 0 to 5. The pipeline samples it
in every cycle through two flip-flops and looks for its rising edge.

The 120.24 MHz pipeline has three cycles per crossing, numbered by the phase
``c`` (0 to 2) taken from the 40.08 MHz clock of its own PLL. When the edge is
seen in phase ``c_obs``, the pipeline computes the offset ``d`` of ``c_obs``
from the calibrated phase ``MARK_CYCLE``, mapped to -1, 0 or +1, and sets ``p``
so that the cycle ``3p + c_obs - d`` is cycle 0 of label 0. In other words the
edge is taken to belong to label 0 whenever it lies within one pipeline cycle
of its calibrated position. With ``MARK_AUTO`` set (the default), the
first BCR read at label 0 after an edge seen with the bunch clock as the
reference and its settling over sets ``MARK_CYCLE = c_obs`` of the last edge.
Later relocks keep ``MARK_CYCLE``.

``p`` is loaded at the first edge after every relock or realignment of the
timing lane, and after every time the right side becomes phase ready. Every
later edge is only compared. Edges are ignored while the right side is not
phase ready, because its slips move the mark by whole bits while the timing
lane stays locked. ``d`` is reported in
``MARK_STATUS``, and a non-zero ``d`` sets the mark margin flag. An edge that
would give a different ``p`` sets the mark error latch, reloads ``p`` and
clears the trigger valid bit until the next BCR at label 0. That BCR
clears the counter and synchronizes it again without a BCR error, and the
first valid word is that of the crossing after it.

The edge that loads ``p`` also fixes the read time. The left side sends a
mark of its own from its reference lane, and the pipeline samples the stores
one cycle after the earlier of the two edges, whatever ``MARK_CYCLE`` says.
``MARK_CYCLE`` therefore only names the labels, and a write of it never moves
the reads. Because every lane arrives within 7 bits after the earlier
reference lane, the read keeps its margin after the frame writes, and the
pipeline's write into the output buffer keeps its margin before the reads of
both sides, at every skew inside the allowance. The PLLs hold the phase of the
word clocks to the pipeline clock within a few nanoseconds, well inside the
±8.3 ns that ``d`` tolerates.

The phase ``c`` is counted from the pipeline PLL's own 40.08 MHz output, whose
rising edges fall on every third pipeline clock edge, so every crossing has
three pipeline cycles. A crossing of two or four cycles moves ``p`` by a
crossing against the writers. It shows as a latency move of one crossing, a
mark error, a BCR error and a margin fault on every lane, and a simulation
model of the PLL must therefore place coincident edges of its outputs at the
same time (``doc/lanes.rst``).

Frame store
-----------

Every lane writes its words into a 12-entry frame store in its word-clock
domain, at the address given by its label. Each entry holds the 12 strip bits
(12 command bits for the timing lane), and each of the three frame slots holds
an error flag written when the frame's last word arrives. The pipeline reads
all 33 lanes at label ``r = p - FRAME_DELAY`` (mod 12) once per crossing, at
the end of the pipeline cycle after the earlier mark edge. That places the
read 12 to 21 ns after the last write of the frame at every phase of the word
clocks. An entry is stable for about nine crossings around its read, so
nothing in the store is synchronized and no synchronizer decides which
crossing a word belongs to.

Every lane exports its write label ``w`` in a 12-step Gray code (the 4-bit
reflected Gray codes of 0 to 5 and 10 to 15), synchronized into the pipeline.
The pipeline compares it with ``r`` in the cycle after each read. A distance
``(w - r) mod 12`` outside ``3 - r[1:0]`` to 10 means that the frame of ``r``
was not complete a cycle before the read, or that the writer had come round to
``r`` again, and sets the lane's bit in ``MARGIN_LATCH``. The check is skipped
while a side is not ready and before ``p`` has been loaded. ``FRAME_DELAY`` is
3 after reset, the smallest value that the monitors accept in the top-level
testbench (``doc/lanes.rst``). Because labels repeat every 12 crossings, a
smaller value does not corrupt the data visibly: it reads the word of 12
crossings before, which only the monitor shows.

Crossing counter and commands in the pipeline
---------------------------------------------

The commands of label ``r`` are read with the data of label ``r``, so every
command stays with the crossing it came in. The 12-bit bunch counter counts
crossings in the pipeline and is cleared by a BCR read from the store (the
crossing with the BCR has bunch number 0). It wraps after ``ORBIT_LENGTH - 1``
(default 3,564). The counter is *synchronized* after the first BCR that comes
when it wraps, or after the first BCR that follows a mark error, and stays so
until a BCR comes at any other count, the timing lane loses alignment, or a
domain reset. ECR clears the 24-bit event counter. L1A goes to the readout.

Two more counters watch the timing. ``ORBIT_COUNTER`` counts every return of
the bunch counter to zero, by a BCR or by its wrap. ``BCR_PERIOD`` holds the
number of crossings between the last two BCRs at any label, and flags a period
that is not a multiple of 12, which ``BCR_PERIOD_ERRORS`` counts. The front
ends restart their label cycle at every BCR, so such a period breaks the A
pattern of every lane, and the labels alone do not show why. A mark error
moves the reads by a crossing, so the period across it is not measured.

Conditioning
------------

Conditioning runs in the pipeline for every strip of every crossing. The
raw amplitude ``r`` (6 bits, unsigned) of strip ``s`` comes with the error flag
``e`` of its lane's frame.

=================  ==========================================  ============
Step               Rule                                        Width
=================  ==========================================  ============
pedestal           ``d = r - PEDESTAL[s]``                     7 signed
common mode        ``m = floor(S × R[n] / 65536)``             7 signed
subtracted         ``c = e ? 0 : d - m``                       8 signed
gain               ``a = floor(c × GAIN[s] / 64)``             10 signed
shaping            ``y = clamp((a0 + 2 a1 + a2) / 2)``         10 unsigned
=================  ==========================================  ============

The common mode is taken per board over its good strips only. ``n`` is the
number of strips of the board with ``e = 0`` and ``S`` the sum of their ``d``.
``R[n] = round(65536 / n)`` for ``n`` = 1 to 16 (65536, 32768, 21845, 16384,
13107, 10923, 9362, 8192, 7282, 6554, 5958, 5461, 5041, 4681, 4369, 4096), and
``m = 0`` when ``n = 0`` or when ``CM_ENABLE`` is clear. Errored strips
contribute nothing, neither to ``S`` nor to ``n``, and are set to zero after
the subtraction. Zeroing the raw value would pull the mean down by the
pedestal and raise every good strip of the board.

``floor`` rounds towards minus infinity, so the divisions are arithmetic
shifts. ``GAIN`` is unsigned with 64 as unity (0 to 3.98). With ``c`` in
-126 to 126 and gains up to 255, ``a`` lies in -503 to 502.

The shaping filter is a three-tap FIR in time, ``y[n] = (a[n] + 2 a[n-1] +
a[n-2]) >> 1`` (arithmetic shift), clamped to 0 to 1023. The history starts at
zero after a pipeline reset.

Each board is handled by its own instance with 18 multipliers (MULT18X18D),
one per strip for the gain and two for the common mode, so the unit uses 72.
Each common-mode multiplier forms the sum over one half board (strips 0 to 7
or 8 to 15) times ``R[n]``, and ``m`` is bits 22:16 of the sum of the two
products, which equals ``floor(S × R[n] / 65536)`` because that sum is exact.
A crossing takes nine cycles of the pipeline clock, and a new one enters every
three cycles:

=====  ===================================================================
Cycle  Work for crossing ``n``
=====  ===================================================================
0      ``d``, sums of ``d`` over pairs of good strips, ``n``, and the
       configuration taken with the crossing
1      half-board sums and ``R[n]`` into the common-mode multipliers
2      ``m`` from the two products
3      ``c`` into the gain multipliers
4      ``a`` into the multiplier output registers
5      shaping
6      threshold, rise and the limit that ``a[n+1]`` must not exceed
7      none (crossing ``n+1`` is in cycle 4)
8      hit decision against ``a[n+1]``, outputs registered
=====  ===================================================================

The gain multipliers keep their operands in their input registers and their
product in their output register, and the shaping and the peak test read
``a`` from there. The common-mode multipliers keep only their operands,
because cycle 2 adds their two products. A multiplier shared between a gain
and a half-board sum would need a select in front of its input in cycle 1,
where the sum already takes two LUT levels and a carry chain.

Peak finding
------------

Strip ``s`` has a hit in crossing ``n`` when

* ``y[n] >= THRESHOLD[b]`` for its board ``b`` (default 20),
* ``y[n] > y[n-1]`` and ``y[n] >= y[n+1]``, and
* its bit in ``STRIP_DISABLE`` is clear.

The hit charge is ``q[s] = y[n]`` for a hit and 0 otherwise. The decision
needs ``y[n+1]``, which costs one crossing of look-ahead. The trigger word of
crossing ``n`` carries the clusters of ``q`` at crossing ``n``.

Cluster formation
-----------------

A cluster is a maximal run of consecutive strips with ``q > 0``. Bank edges do
not split a run, so the merge is chained over all 64 strips and a run of all
64 strips is one cluster. For a cluster from first strip ``f`` to last strip
``l``:

=============================================  =============  =========
Quantity                                       Range          Width
=============================================  =============  =========
width ``w = l - f + 1``                        1 to 64        7
charge ``Q = sum q[s]``                        1 to 65,472    16
moment ``M = sum q[s] × (s - f)``              to 2,062,368   21
=============================================  =============  =========

Clusters are numbered in order of their first strip. A bank of 16 strips can
start at most eight clusters, and the whole plane up to 32. The first 16 in
strip order go to the sorter. The total ``N`` is kept, and the overflow bit is
set when ``N > 16``. Clusters beyond the 16th are dropped from the trigger word
and from the readout records, and only the overflow bit and the count show
them. The per-bank limit of four in the first plan would have dropped the
largest cluster in the case of four small clusters followed by a large one in
the same bank.

Running sums
~~~~~~~~~~~~

The cluster unit works on the 32 strip pairs. A pair never holds two cluster
starts or two cluster ends, so the end pairs of all clusters can be marked and
then compacted in strip order into 16 slots. The charge and moment of a
cluster come from running sums over the pairs: with ``P(e)`` the
charge of pairs 0 to ``e`` and ``R(e)`` their moment about strip 0, the cluster
ending in pair ``e_j`` has ``Q = P(e_j) - P(e_(j-1))`` and
``M = R(e_j) - R(e_(j-1)) - f × Q``. One multiplier per slot forms ``f × Q``.
The first strip ``f`` comes from a scan that gives every pair the strip of the
last cluster start at or below it, which for an end pair is the start of its
own cluster.

The running sums are a Sklansky prefix tree over the pairs with one level per
pipeline cycle. Each entry holds the charge ``C`` of a run of pairs and its
moment ``M`` about the first strip of that run. At level ``k`` a run joins the
run on its left, which is always a full block of ``2^k`` pairs, so

* ``C = C_left + C_right`` and
* ``M = M_left + M_right + 2^(k+1) × C_right``.

The shift replaces the constant multiplications by the pair number that
moments about strip 0 would need before the first level. Level 0 is taken
straight from the strips: an even pair ``p`` holds ``C = q[2p] + q[2p+1]`` and
``M = q[2p+1]``, and an odd pair holds its own and its left neighbour's strips,
``C = q[2p-2] + q[2p-1] + q[2p] + q[2p+1]`` and
``M = q[2p-1] + 2 q[2p] + 3 q[2p+1]``. For example, charges 10, 30 and 10 on
strips 20, 21 and 22 give pair 11 the values ``C = 50`` and ``M = 50`` about
strip 20. After level ``k`` the charge takes ``12 + k`` bits and the moment
``13 + 2k`` bits, which reaches the 16 and 21 bits of the cluster at level 4.

The compaction network takes the charge a cycle before the moment, so the top
level is split. The charge ``T`` of the lower half (pairs 0 to 15) is summed
in cycle 2 from two sums of level-1 entries formed in cycle 1, and every upper
entry adds it in cycle 3 to its own charge within the upper half, which is
level 2's for pairs 16 to 23 and level 3's for pairs 24 to 31. The moment
joins the halves in cycle 4 as ``R = M_low + M + 32 C``, where ``M_low`` is
the moment of the lower half about strip 0 (level 3's entry 15), and ``M``
and ``C`` are the entry's moment about strip 32 and charge within the upper
half, both kept from level 3. Every sum is exact modulo 2^21, and so is the
result.

A join of three terms costs more than two carry chains. Yosys builds it as
a carry-save level of two LUTs a bit ahead of one carry chain, so a 19-bit
join of level 3 takes about 34 LUTs and 10 carry cells (CCU2C, two LUTs
each), 54 LUTs in all, where two chains take 18 carry cells, or 36. Yosys
merges a partial sum into the carry-save level whenever the result is no
wider than the partial sum, whatever the declaration, so the joins are
written to avoid it. An entry that passes level ``k-1`` and joins at level
``k`` (pairs 2, 6, 10 and so on at level 1, pairs 4 and 5 of every eight at
level 2, pairs 8 to 11 of every sixteen at level 3, and pairs 16 to 23 at
the top) has its own ``M`` and ``C`` in registers a cycle early. Level
``k-1`` therefore registers ``M + 2^(k+1) × C`` in place of the entry's
moment, and the join at level ``k`` adds only the left moment. For level 1
this sum, ``4 (q[2p] + q[2p+1]) + q[2p+1]``, is formed in cycle 0 behind the
pair sum. No other entry reads those registers. The remaining joins add
their own terms first, and only above bit ``k``, where the shifted charge
starts:
``(M_right >> (k+1)) + C_right`` is a chain of its own, and bits ``k:0`` of
``M_right`` go to the join unchanged. The join then sees an operand made of
two sources, which Yosys does not merge. The odd pairs of level 0 add the
pair sum ``q[2p] + q[2p+1]`` to ``q[2p-1] + q[2p+1]`` above bit 0 in the same
way.

The running charge is needed in cycle 3 and the running moment in cycle 4,
and the inputs of both hold from cycle 3 to 5. Every entry whose last join
is at level 3 or at the top (8 to 14 and 16 to 31) therefore has one adder
for both, whose operands are selected by cycle: its own charge and the left
entry's in cycle 3, its own moment and the left entry's in cycle 4, and the
strip after its end with nothing added in cycle 5. The left terms are
selected once for each register copy of entry 7 or of the lower half, and
the entry's own term takes the place of the select that would otherwise
follow the two adders. The charge copies clear at the end of cycle 4, so the
left term is zero in cycle 5 without a third input to its select. Entry 15
keeps its level-3 join, because the upper entries read its moment in cycle 3.

The inputs (``hit`` and ``hit_charge``) must hold for the three cycles of a
crossing, and strobes must be at least three cycles apart. The conditioning
registers both once per crossing, so this holds in the design. Several
registers are then read up to two cycles after the values they came from:
the shifts, the level-2 registers and the copies of entry 7 in the shared
adders of cycle 4, the scan's level-3 register in cycle 3 and the end odd
bits in cycle 5. A simulation check in
``cluster_finder`` reports and counts every strobe or input change inside a
crossing. The unit testbench fails on any, and ``make cluster-test`` shows it
catching a change one cycle after the strobe. The top-level runs only report
it.

=====  =========================================================================
Cycle  Work
=====  =========================================================================
0      level 0 from the strips, pair flags, levels 0 and 1 of the gap count
       and its block totals, levels 0 and 1 of the first-strip scan
1      level 1, level 2 of the gap count and its block offsets, levels 2 and
       3 of the scan
2      level 2, lower-half charge ``T``, gap count, end shifts
3      level 3, running charge, level 4 of the scan, compaction selects of
       steps 0 to 2
4      running moment, steps 0 to 2 on the charge and first strip, selects of
       steps 3 and 4
5      steps 3 and 4 and the difference of the charge, first strip into its
       slot register, steps 0 to 2 on the moment, ``l + 1`` into the
       running-sum register
6      ``Q`` and ``f`` into the multiplier input registers, steps 3 and 4 and the
       difference of the moment, steps 0 to 2 on ``l + 1``
7      ``M = R(e_j) - R(e_(j-1)) - f × Q``, steps 3 and 4 on ``l + 1``,
       width ``(l + 1) - f``, output registers
=====  =========================================================================

The outputs change in cycle 8. The pair flags come from the conditioning's hit
flags, which mark exactly the strips with ``q > 0``. The gap count (the number
of pairs up to a pair that hold no end) is the shift of each end pair in the
compaction network. The network's selects are registered a cycle ahead of the
data, so every data step is one LUT level. Since the clusters fill the
lowest slots, slot ``j`` is valid when ``j < N``.

The end network is 22 bits wide and carries three values per crossing from
the one running-sum register:

=====  ======================================================================
Cycle  Value
=====  ======================================================================
4      running charge ``P(e)`` in bits 15:0, first strip ``f`` in bits 21:16
5      running moment ``R(e)`` in bits 20:0
6      strip after the end, ``l + 1``, in bits 6:0
=====  ======================================================================

The selects of steps 0 to 2 hold from cycle 4 to 6 and those of steps 3 and
4 from cycle 5 to 7, so the third value reaches the slots in cycle 7. The
first strip is held in a register of its slot from cycle 6, in time for the
multiplier, and the width ``(l + 1) - f`` is a single subtraction in cycle 7.
With ``l`` in its place the width would need a carry-save level, which put a
LUT and a route ahead of the chain on the slowest path of the unit. The
running charge never carries into bit 16, because the 64 strips hold at most
65,472. A scan of the first strip costs less than a second compaction network
for the start pairs, which must keep its 5-bit shifts through every step to
give the start pair's number.

The first-strip scan is a Sklansky tree over the pairs, like the running
sums. After level ``k`` an entry holds a flag for a start in its run and the
offset of the last start within its block of ``2^(k+1)`` pairs (the pair
offset and the odd bit). A join takes the low bits from the right run when
its flag is set and from the left run otherwise, and the new top bit of the
offset is the right run's flag, so a join at level ``k`` takes ``k + 1``
LUTs for the offset and one for the flag. For example, starts on strips 3
and 13 give pair 7 the offset ``101`` after level 1 (pair 2 of the block of
pairs 4 to 7, odd strip), and every pair from 6 up to the next start the
first strip 13.

Centroid
--------

The centroid is given in sixteenths of a strip, rounded half up:

``C = 16 f + floor((32 M + Q) / (2 Q))``

It lies in 0 to 1,008 and takes 10 bits. For example, charges 10, 30, 10 on
strips 20, 21, 22 give ``Q = 50``, ``M = 50`` and ``C = 320 + 16 = 336``, strip
21.0. Division runs alongside the sort, because the sort key is known before
the quotient.

Eight dividers share the 16 slots of a crossing. Divider ``k`` takes slot
``k`` in the sorter's input cycle (cycle 0) and slot ``k + 8`` in cycle 1, and
gives each centroid six cycles later, so the first eight are ready in cycle 6
and the rest in cycle 7.

A divider first forms ``N = 16 M + floor(Q / 2)`` (25 bits), whose quotient by
``Q`` is the rounded quotient above. Since ``M <= 63 Q``, the quotient is below
1,024 and the top 15 bits of ``N`` are below ``Q``. We start from them and take
the ten quotient bits in ten non-restoring steps, two a cycle. With ``b`` the
next bit of ``N``, a step forms ``r' = 2r + b - Q`` for ``r >= 0`` and
``r' = 2r + b + Q`` for ``r < 0``, and the quotient bit is 1 when ``r' >= 0``.
Every ``r`` lies in ``[-Q, Q)``, so 17 bits hold it, although ``2r`` may need
18. The whole strips ``16 f`` are added to quotient bits 9:4 alongside the
last step, and no carry comes from below.

In synthesis each step is one chain of nine CCU2C cells instantiated in
``rtl/centroid_divider.sv``. The add or subtract select goes to the C input of
every LUT in the chain (INIT ``0x69AA``), and the first half only starts the
carry (INIT ``0x0005``). Inferred arithmetic would put the select, or the
restoring multiplexer, into 17 LUT4 of their own for each step. Note that
simulation of the RTL runs the plain expression of the step. The cell
version is checked on the divider's netlist with the Yosys ECP5 cell models
by ``make sorter-divider``, against the formula, on eight edge cases (among
them ``Q = 1``, ``Q = 2``, ``M = 1`` and ``Q = 65,472``, ``M = 2,062,368``) and
random clusters of legal shape, and by the netlist smoke test of the whole
image.

Sort
----

The 16 kept clusters are sorted by charge ``Q``, largest first, and ties go to
the lower first strip. First strips are distinct, so the order is total. Empty
inputs sort last. A 16-input bitonic network with 10 compare-exchange levels
does this, and the first three outputs go to the trigger word.

The network carries only the key, 16 bits of charge and the 4-bit slot number,
which breaks ties because the cluster unit fills its slots in strip order. It
applies level ``l`` in cycle ``l`` and registers every level. An empty slot
must come with zero charge, which the cluster unit gives it, and every
cluster has a charge of at least 1, so the empty slots sort last without a
valid bit in the key. Slot ``j`` is valid exactly when ``j < N``, so the kept
mask is decoded from the total. The other record fields follow the recorded
swap decisions of the network:

=============  ============================================================
Field          Exchanges
=============  ============================================================
``w - 1``      level ``l`` in cycle ``l + 1``, levels 8 and 9 both in cycle 9
centroid       levels 0 to 3 in cycle 7, 4 to 6 in cycle 8, 7 to 9 in cycle 9
=============  ============================================================

The decisions of level 9 are made in cycle 8, a cycle ahead of the exchange,
so that the last cycle starts from a register. Level 9 compares positions
``4g`` with ``4g + 1`` and ``4g + 2`` with ``4g + 3``, and after level 8 these
hold one of entries ``4g`` and ``4g + 2`` of level 7 and one of ``4g + 1`` and
``4g + 3``. Four compares of level 7's outputs across the two pairs therefore
cover every case, and level 8's own two decisions pick the two that apply.
For example, if level 8 swaps the first pair but not the second, position
``4g`` holds entry ``4g + 2`` and position ``4g + 1`` holds entry ``4g + 1``,
so the decision for the first level-9 pair is the compare of those two
entries. The network still has 80 compare-exchanges, with 88 compares.

The records and the trigger fields are registered in cycle 9 and change in
cycle 10 (10 cycles, 3.33 crossings). The charge and width codes of the
trigger fields are formed before the last exchange.

Area
~~~~

A compare-exchange moves each bit of its two entries through a 2:1
multiplexer, one LUT4 per bit and output, since the select comes from the
compare. A bit therefore costs 160 LUT4 over the 80 exchanges, whether it
rides in the network or follows the recorded swaps. Gathering it by slot
number after the network would take a 16:1 multiplexer, 15 LUT4, at each of 16
positions, so 240. Following the swaps is the cheaper way for every field.
The widths follow a cycle behind rather than ride in the network, which
costs the same LUT4 and takes a quarter off the fan-out of each compare.

================================  ======  ======  ======================
Part                              LUT4    CCU2C   Count
================================  ======  ======  ======================
compares, 20-bit key              0       872     88, 10 cells each,
                                                  9 at level 0
key exchanges                     3,008   0       20 bits
width exchanges                   960     0       6 bits
centroid exchanges                1,600   0       10 bits
dividers                          432     832     8, 104 cells each
decrement, codes, mask, gating    534     0
total                             6,534   1,704   9,942 in LUT4
================================  ======  ======  ======================

The totals are those of ``make sorter-ooc`` synthesis (with the unit's
input and output registers), and the parts are counted from the structure,
with the remainder under the width decrement, codes, mask and gating. A
divider has 54 LUT4, 43 of them for its slot select, and its cells are ten
steps of 9, 11 for the numerator and 3 for the strip sum.
The CCU2C count stays the same as with a restoring divider, but the step
multiplexers are gone. The level-0 compares are a cell shorter because the
slot numbers there are constants. For the same reason the level-0 slot
numbers need no multiplexer, and those of levels 8 and 9 are not used, which
leaves 3,008 key multiplexers of 3,200. The early decisions of level 9 cost
80 CCU2C more than compares in the last cycle.

Sharing six dividers over the three cycles of a crossing would save two
dividers, 2 x 262 = 524 in LUT4 with a CCU2C counted as two, less about 170
for the wider slot select. The third slot of each divider would then be
ready only in cycle 8, a cycle after the centroid exchanges start, and the
exchanges could not catch up without five multiplexer levels in one cycle,
or a divider a cycle shorter (three steps in a cycle). Neither was tried.

Cluster records
~~~~~~~~~~~~~~~

Each kept cluster, in sorted order, is also written to the readout as a
32-bit record:

=========  ===============================================
Bits       Content
=========  ===============================================
31:22      centroid ``C``
21:6       charge ``Q``
5:0        width minus one, ``w - 1``
=========  ===============================================

Trigger word
------------

Each crossing produces an 84-bit trigger word:

=========  ======================================================
Bits       Content
=========  ======================================================
83         valid
82         overflow (``N > 16``)
81:77      cluster count ``min(N, 31)``
76:70      crossing number, bunch counter bits 6:0
69:50      cluster 0 (largest charge)
49:30      cluster 1
29:10      cluster 2
9:0        CRC-10
=========  ======================================================

Each 20-bit cluster field holds the centroid ``C`` in bits 19:10, the charge
``min(Q >> 4, 255)`` in bits 9:2 and the width code in bits 1:0 (0 for one
strip, 1 for two, 2 for three or four, 3 for five or more). A field without a
cluster is all zero.

The CRC-10 uses the polynomial x^10 + x^9 + x^5 + x^4 + x + 1 (0x233) over bits
83 down to 10, starting from zero, most significant bit first, without final
inversion.

The valid bit is set only when all of these hold:

* the detector clocks run from the bunch clock, not the crystal, and the
  detector PLLs are locked, and at least 1,280 crossings have passed since
  the reference moved to the bunch clock, while the PLLs pull in their phase
  (``doc/clocks.rst``),
* both sides' phases are ready and every strip lane has locked once since the
  last relock or divider slip of its side,
* the crossing counter is synchronized, and
* no mark error has occurred since the last BCR.

A strip lane that sweeps again after it has locked once, on its own errors or
by retrain all, leaves the valid bit set. Its strips are zeroed as errored
data during the sweep, so the words stay valid and miss the clusters on those
strips. After a lost clock the same rule applies. A lane that needs a sweep
before its first lock keeps every word invalid until it locks, and a lane
swept after it has locked once leaves the words valid. The timing lane is
unlocked while it waits for its sweep and runs it, which desynchronizes the
counter, so the words are invalid until it has locked again and the next BCR
has synchronized the counter.

A word that is not valid is sent as 84 zero bits. Its CRC is then zero as
well, so a receiver can check every word the same way.

Output lanes
~~~~~~~~~~~~

Trigger lane ``j`` (0 to 5) carries bits ``83 - 14j`` down to ``70 - 14j``,
most significant bit first, as one 14-bit word per crossing through an
ODDR71B. Lanes 0 to 2 leave on the left side and 3 to 5 on the right. The
pipeline writes each word into a 12-entry output buffer per side at its label
``r``, and each side reads it at its own label minus ``OUTPUT_DELAY``. The left
side's label is that of its reference lane and the right side's that of the
timing lane, and both count on by themselves when their lane loses alignment.
The output buffer has the same Gray-coded margin monitor as the frame store,
with a safe distance of 2 to 11 labels, and a fault sets the side's bit in
``MARGIN_LATCH_OTHER``. Every entry also carries a round bit that flips with
each write, and a side sends an entry that was not written since its last read
as 84 zero bits, so a stopped pipeline never replays old words. A side sends
words only while both sides are ready. ``OUTPUT_DELAY`` is 1 after reset.

Error handling
--------------

The error handling follows the L1Topo Technical Specification, section 4.2.
The per-crossing error flag of a lane is the errored flag of its frame.

===========================  ==========================================
Item                         Rule
===========================  ==========================================
error check result           OR of the flags of all 33 lanes in the
                             crossing, in ``ERROR_STATUS`` and in the
                             readout status of that crossing
input error count            32-bit count of crossings with at least one
                             flag, saturating, in ``ERROR_COUNT`` and in
                             the readout status
input error latch            one bit per lane, set by any flag, in
                             ``ERROR_LATCH`` (lanes 0 to 31) and
                             ``ERROR_LATCH_TIMING`` (lane 32)
global input error           OR of all latch bits, in ``ERROR_STATUS``
clear                        one write to ``ERROR_CLEAR`` clears the count,
                             the latches, the margin latch and the
                             error check result
===========================  ==========================================

A flag in the same pipeline cycle as the clear wins. The latch keeps that
lane's bit and the count restarts at 1, so no error is lost to the clear.

Latency
-------

Latency is counted from the first bit of crossing ``n``'s word at the input
pins, on the earliest lane, to the first bit of crossing ``n``'s trigger word
at the output pins. It must be at most 18 crossings (449.1 ns) and identical
after every reset and relock, because downstream coincidence logic is timed in
once.

=====================================================  =========
Stage                                                  Crossings
=====================================================  =========
receive a word, gearing, word assembly                 1.50
frame hold for the CRC (frame of 4)                    3.00
word boundary spread, up to 13 bits                    0.93
lane skew allowance                                    0.50
frame store to pipeline clock                          0.50
pedestal, common mode, gain                            1.00
shaping                                                0.67
peak finding (one crossing of look-ahead)              1.33
cluster formation and bank-edge merge                  1.33
compaction to 16 clusters                              1.00
bitonic sort, division alongside                       3.33
output framing and CRC                                 0.67
output buffer to word clock                            0.75
gearing to the first output bit                        0.50
total                                                  17.01
=====================================================  =========

Compaction of up to eight clusters per bank into the 16 sorter inputs costs
one crossing and leaves 0.99 crossing of margin. No stage may grow without
another one shrinking. The latency that the top-level testbench measures
replaces this table's total once it is known, and ``doc/design_review.rst``
names the test.

Measured in ``tb_smoke`` (``make tb-smoke``) with ``FRAME_DELAY`` 3 and
``OUTPUT_DELAY`` 1, for crossing 10,500 of the run:

=====================================================  =========
Stage                                                  Crossings
=====================================================  =========
input pin to frame store write, word boundary spread   2.46
frame hold for the CRC                                 3.00
frame store to the pipeline sample                     1.16
sample to ``read_strobe``                              0.33
conditioning, shaping, peak finding (9 cycles)         3.00
cluster formation, merge, compaction (8 cycles)        2.67
sort and division (10 cycles)                          3.33
output framing and CRC (1 cycle)                       0.33
output buffer to word clock                            0.67
gearing to the first output bit                        0.07
total, ``tb_smoke``                                    17.03
total, ``tb_latency_skew``                             17.53
=====================================================  =========

In ``tb_latency_skew`` the reference lanes arrive 7 bits after the earliest
lane, which adds 0.50 to the total. The cluster unit's eighth cycle was taken
from the framer, which forms the word and its CRC in one cycle, so the units
still take 28 cycles and both totals are the same as before (``make
tb-smoke`` on commit 1903c93).
