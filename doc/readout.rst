Readout
=======

Every crossing is written once into a 1,024-crossing latency pipeline and read
once, a programmed delay later. A crossing that lies in the window of any
level-1 accept is copied from the pipeline into the slice and record stores,
and the event builder sends one event per accept over Ethernet. Overlapping
windows share their crossings in the stores, so accepts on consecutive
crossings need no extra bandwidth. The trigger path never waits for the
readout. This follows the readout data path of the L1Topo Technical
Specification, section 4.4, with our own formats.

The unit is ``readout_unit`` (``rtl/readout_unit.sv``) in the pipeline domain
at 120.24 MHz, with the record FIFO into the 125 MHz Ethernet domain.

Ports
-----

==================  =====  ================  =================================================
Signal              Dir    Width             Meaning
==================  =====  ================  =================================================
``clk``, ``rst``    in     1                 pipeline clock and its reset
``read_strobe``     in     1                 one per crossing, every third cycle
``raw``             in     64 × 6            samples as received, with ``read_strobe``
``lane_error``      in     32                strip lane errors, with ``read_strobe``
``timing_error``    in     1                 timing lane error, with ``read_strobe``
``command``         in     4                 L1A, BCR, ECR, TP (bits 3 to 0), with ``read_strobe``
``timing_flag``     in     1                 timing lane not trusted, with ``read_strobe``
``bunch_counter``   in     12                one cycle after ``read_strobe``
``error_result``    in     1                 three cycles after ``read_strobe``
``error_count``     in     32                three cycles after ``read_strobe``, this crossing included
``shaped_strobe``   in     1                 shaped samples of one crossing, in read order
``shaped``          in     64 × 10           with ``shaped_strobe``
``record_strobe``   in     1                 sorted records of one crossing, in read order
``record``          in     16 × 32           with ``record_strobe``, best first
``record_total``    in     6                 cluster total ``N``, with ``record_strobe``
``reg_*``           both                     pipeline-domain register bus (``doc/interface.rst``)
``eth_clk``         in     1                 Ethernet clock, 125 MHz
``eth_rst``         in     1                 Ethernet-domain reset
``record_data``     out    32                record word, byte 0 in bits 31:24
``record_valid``    out    1                 word available
``record_last``     out    1                 last word of a record
``record_ready``    in     1                 word taken when valid and ready
==================  =====  ================  =================================================

The three input groups are paired by order, not by delay. The unit counts
``read_strobe``, ``shaped_strobe`` and ``record_strobe`` separately from reset,
and the k-th strobe of each group belongs to the same crossing. In this image
the conditioning releases crossing ``n`` nine cycles after its read, once
crossing ``n + 1`` has entered for the peak test, so the shaped samples at a
``shaped_strobe`` are those of the crossing read three crossings earlier, as in
the model. ``shaped_strobe`` may come one to eight crossings after its
``read_strobe``, and ``record_strobe`` one to eight crossings after that.
``record_strobe`` must come at least three cycles apart, as the sorter gives
one crossing every three cycles.

Latency pipeline
----------------

Each crossing is written as 25 words of 72 bits, each a (72,64) SECDED
codeword in four 1Kx18 EBRs, so the pipeline takes 100 EBRs. Each EBR is
written once and read once per crossing.

=====  ==========================================  ======  =====  ==================
Words  Content                                     Bits    EBRs   Written at
=====  ==========================================  ======  =====  ==================
0      status                                      64      4      ``record_strobe``
1-6    raw samples, 64 × 6 bits as received        384     24     ``read_strobe``
7-16   shaped samples, 64 × 10 bits                640     40     ``shaped_strobe``
17-24  cluster records, 16 × 32 bits               512     32     ``record_strobe``
=====  ==========================================  ======  =====  ==================

Each group is written at its own running crossing address (modulo 1,024) when
it arrives, a third of its words per cycle, so the encoders are shared over
the three cycles of a crossing. A crossing that the frame reader passes over
(``doc/lanes.rst``, "Frame store and pipeline read") has no strobes, so each
address steps over it at the strobe of the crossing after it. A 16-entry
queue of skip bits carries that step from ``read_strobe`` to the shaped and
record strobes. The status and command fields of a crossing wait in
a 32-entry status queue from three cycles after ``read_strobe`` until its
``record_strobe``.

The status word holds, from bit 0 up: the bunch counter (12 bits), the lane
error flags of strip lanes 0 to 31 and the timing lane (33 bits), the error
check result (1), the timing flag (1), the cluster total ``N`` (6 bits) and
bits 10:0 of the input error count (11 bits). Raw samples are stored as
received, errors included, strip 0 in the lowest bits. Cluster records are in
sorted order. Record slots past ``N`` are stored as the sorter gives them,
because only the first ``min(N, 16)`` are ever read out.

Every ``record_strobe`` is one readout step. The step takes the commands of its
own crossing ``t`` from the status queue, and crossing ``t - READOUT_LATENCY -
WINDOW_BEFORE`` leaves the pipeline. Because the raw group is written up to 16
crossings ahead of the record group, ``READOUT_LATENCY + WINDOW_BEFORE`` must
be at most 1,007 (1,023 less 16), so ``READOUT_LATENCY`` is clamped at 1,000.
Within a step, the work is spread over the cycles after ``record_strobe``:

=====  ==============================================================
Cycle  Work
=====  ==============================================================
0      step fields taken from the status queue, status and records written in cycles 3 to 5
3      read address and controls registered in every memory group
4-6    pipeline read, one third of every group per cycle
8      ECR and L1A, event number, keep decision, slice allocation
9      lane selection and input readout veto, from the decoded status word
9-11   decoded thirds written as slice rows 0 to 2 and record rows 0 to 2
11     an event whose last crossing was just written goes to the descriptor store
=====  ==============================================================

Every memory is read through the EBR's own output register (``REGMODE``
``OUTREG``). Without it the data would leave the EBR about 4.3 ns after the
clock, and the first fabric register, which the placer puts beside the logic it
feeds, could lie 40 columns away. With it the output is valid 0.74 ns after
the clock. Yosys never sets ``REGMODE``, so the blocks are instantiated in
``readout_ram`` (in ``rtl/readout_pipeline.sv``), 1Kx18 for the pipeline and
512x36 for the stores. A pipeline word is in its output register two cycles
after its read and for exactly one cycle. The register is loaded by ``OCE`` in
the cycle after the read and cleared by ``RST`` in the cycle after that, so
the output registers of the other two thirds are zero and a decoder takes the
OR of its three memory outputs instead of a multiplexer.

Encoder and decoder ``e`` of a pipeline serve words ``e``, ``e + PER`` and
``e + 2 PER``, where ``PER`` is a third of the group's words rounded up (2, 4
and 3 for the raw, shaped and late groups). These three memories form one
memory group and should be placed side by side (see Memory groups below). The
read and write addresses are registered once more in every memory group, and
the write enable, output register load and clear once more for every word, so
that no net drives EBRs far apart. Yosys would merge these equal flip-flops
into one, so they are marked ``keep``. The pipelines take their read strobe
and address in cycle 3, a cycle ahead of the first read, to load these
registers.

On the write side each third of a crossing waits in its own register, which a
synchronous reset holds at zero outside the third's cycle. An encoder
therefore takes the OR of three registers with the injection flip, and the OR
is registered before the check bits and the codeword after them. Decoding
takes three cycles. The first registers the OR of the memory outputs, the
second the XORs of the position groups (see below), and the third forms the
syndrome and the parity from the groups and corrects the word. The OR has a
cycle of its own because the three memories of a group may lie apart, and
their outputs then arrive late. A third read in cycle ``k`` is therefore
written to the stores in cycle ``k + 5``.

SECDED code
~~~~~~~~~~~

The code is an extended Hamming code. Data bit ``d[j]`` (``j`` = 0 to 63)
takes the ``j``-th position from 1 to 71 that is not a power of two, so
``d[0]`` is at position 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]`` at 7 and
``d[4]`` at 9. Check bit ``c[i]`` (``i`` = 0 to 6) is the XOR of the data bits
whose position has bit ``i`` set, and ``c[7]`` is the XOR of all 64 data bits
and ``c[6:0]``. The stored word is ``{c[7:0], d[63:0]}``.

On reading, the syndrome ``s`` is the recomputed ``c[6:0]`` XOR the stored
one, and ``p`` is the XOR of all 72 stored bits.

In the encoders and decoders the data bits are first XORed in groups of equal
position bits 6:3 (nine groups) and of equal bits 2:0 (eight groups). Each of
``c[5:3]`` and ``c[2:0]`` is then the XOR of four groups, ``c[6]`` is high
group 8, and the XOR of all data bits is that of the nine high groups. For
example ``c[4]`` covers positions 16 to 31 and 48 to 63, which are the high
groups 2, 3, 6 and 7. The XOR trees share their first level this way. The
code is the plain definition above, which ``make readout-secded-check``
compares with the package functions on every unit vector and on random
words.

=====  =====  ==============================================  ====================
``s``  ``p``  Meaning                                         Action
=====  =====  ==============================================  ====================
0      0      no error                                        none
any    1      single error at position ``s`` (``c[7]`` if 0)  corrected, counted
≠ 0    0      double error                                    counted, flagged
=====  =====  ==============================================  ====================

Every word of every crossing that leaves the pipeline is decoded, kept or not,
and counted in ``SECDED_CORRECTED`` and ``SECDED_UNCORRECTABLE``. A single
error in a check bit counts as corrected. A crossing with a corrected or
uncorrectable word sets the matching flags in its crossing block and in the
event header. The model has no memory errors, so it never sets these flags.

Error injection
~~~~~~~~~~~~~~~

``SECDED_INJECT`` flips one or two bits of one stored codeword, so a test can
show both paths in the real memories. Writing it with bit 31 set arms it. The
next write of the chosen word (its group's next strobe) stores the codeword
with the chosen bits inverted, and bit 31 then reads 0 again. Bit numbers count
in the stored word ``{c[7:0], d[63:0]}``. The data bits are flipped ahead of
the encoder, in the LUT that takes the OR of the thirds, and the check bits
are corrected by one 8-bit constant, the code of the flipped data bits XOR the
chosen check bits. The word, the group and the mask are decoded in the cycle
after the register write, and the arm reaches the pipelines only after that,
so it never meets the settings of the previous injection.

For example, ``0x8007_0005`` flips ``d[5]`` of word 7 (shaped samples of
strips 0 to 6) of the next crossing that arrives at ``shaped_strobe``. When
that crossing leaves the pipeline ``SECDED_CORRECTED`` grows by one, and an
event that contains the crossing carries the corrected flag with the data
unchanged. ``0x8007_8A05`` flips bits 5 and 10, which is counted in
``SECDED_UNCORRECTABLE`` and read out as stored.

Accept selection
----------------

An L1A reaches the pipeline with the timing commands of crossing ``t``. Its
event contains the ``WINDOW_LENGTH`` crossings (1 to 8, default 4) starting at
``t - READOUT_LATENCY - WINDOW_BEFORE``. Each crossing ``c`` leaves the
pipeline at ``c + READOUT_LATENCY + WINDOW_BEFORE``, when every accept whose
window can hold it is already known, and is kept when a stored accept came in
any of the last ``WINDOW_LENGTH`` crossings, this one included. For example,
with a latency of 100, one crossing before and a length of 4, an L1A at
crossing 500 reads out crossings 399 to 402, and an L1A at 501 reads 400 to
403, sharing three crossings with the first.

Every L1A takes the next event number, and the first L1A after an ECR has
event number 0. An ECR in the same crossing as an L1A acts first. An accept
that does not fit in the stores still takes its event number. While readout is
disabled (``READOUT_CONTROL`` bit 0, clear after reset) L1As still take their
numbers, but nothing is stored and nothing is counted as dropped. The enable
is taken with the commands of the L1A's own crossing at ``read_strobe`` and
rides with them through the status queue, so a write that disables readout
applies to every L1A read after it, although the step of an L1A comes
several crossings later.

The window registers, the latency and the lane selection must only be changed
while readout is disabled and ``STORE_OCCUPANCY`` reads zero, because the keep
decisions and the slice counts of events in flight depend on them.

Stores
------

An EBR writes at most 36 bits a cycle, so the stores are sized by write width.
A kept crossing is written in the three cycles that the decoders take, one row
per cycle. Three rows per slice in 512-row EBRs give 170 slices.

==================  ===================  ====  ============  ==============
Store               Row                  EBR   Rows per      Depth
                                               crossing
==================  ===================  ====  ============  ==============
slice store         387 bits             11    3             170 slices
record store        192 bits             6     3             170 slices
event descriptors   36 bits              1                   512 events
==================  ===================  ====  ============  ==============

A slice holds status, raw and shaped samples and the crossing's readout fields.
Its record rows, at the same slice index, hold the status word and the 16
record slots.

=====  ==========================================================================
Row    Slice store content, from bit 0 up
=====  ==========================================================================
0      raw words 1-2, shaped words 7-10, three zero bits
1      raw words 3-4, shaped words 11-14, three zero bits
2      raw words 5-6, shaped words 15-16, crossing fields (131 bits)
=====  ==========================================================================

The crossing fields are, from bit 256 up: bunch counter (12), lane error flags
(33), error check result, timing flag, ``N`` (6), the included raw lanes (32),
uncorrectable and corrected flags, the full input error count (32) and the
bunch counter of the step's own crossing (12). The full error count is rebuilt
from the 11 stored bits and the count of the crossing that is being written,
which is at most 1,007 crossings later and so less than 2,048 counts further.
A clear of the error count between the two makes it wrong for that event.

A descriptor holds the event number (24 bits), the first slice index (9 bits)
and, minus one, the number of slices for which it is the last event that
names them (3 bits). The bunch counter of the L1A crossing is taken from the
first slice, because the first crossing of a window leaves the pipeline in the
very step of its accept. An event waits in an eight-entry queue in LUT RAM
until its last crossing is written, and only then enters the descriptor
store, so the builder never reads a slice that is still being written.

The readout uses 100 + 18 = 118 EBRs. 170 slices hold 42 events of four
crossings without overlap.

Between the record store and the builder, the hit FIFO carries each crossing's
records in sorted order. A crossing with no cluster gets the empty-crossing
control word instead, so the builder always sees one entry per crossing. The
control word marks the crossing boundary for flow control and never leaves the
image (L1Topo Technical Specification, section 4.4). The FIFO holds 16 entries
in LUT RAM, and its head entry is fetched into a register, so the builder
decides from flip-flops whether to take it.

Freeing slices
~~~~~~~~~~~~~~

A slice is freed after the last event that names it has been built, which is
when the builder has written the event's last word into the record FIFO. The
model frees it when that event starts to be sent. With the link running the
difference is small, because only the FIFO and its register slice (18 words)
lie between the two. During a pause the event that the builder has started
keeps its slices until the pause ends, while the model has either sent it
before the pause or not started it. Overflow can then begin one accept earlier
than in the model. The fit of an accept is also decided from the counts of the
cycle before, so an event built in the very cycle of an accept frees its
slices for the next accept only. In a comparison with the model in a
development testbench (not in the repository), with a pause from crossing 300
the model dropped from event 39 and the unit from event 38, and with a pause
from crossing 150, before the first event was ready, both dropped from event
38.

Input data selection
--------------------

The raw samples of lane ``l`` are included in a crossing's block when

* lane ``l`` had an error in that crossing, or ``INPUT_READOUT_MODE`` is set
  (all lanes),
* the lane's bit in ``LANE_MASK`` is clear, and
* the input readout veto is not running.

The veto runs for ``READOUT_VETO`` crossings (0 to 256) after every kept
crossing that included raw samples of any lane, counting every crossing that
leaves the pipeline, kept or not. The decision is made once per crossing, when
it leaves the pipeline, so every event that shares the crossing carries the
same lanes. These are the input readout mode, channel mask and input readout
veto of the L1Topo Technical Specification, section 4.4.

Event record
------------

An event is sent in one UDP datagram after the readout datagram header of
``doc/ethernet.rst``. Multi-byte fields are big-endian.

======  ====  ==============================================================
Offset  Size  Field
======  ====  ==============================================================
0       1     record type, 0x01 for an event
1       1     flags: 0 timing flag in any crossing, 1 uncorrectable word, 2
              corrected word, 3 raw samples in any crossing
2       1     window length
3       1     zero
4       4     event number (bits 31:24 zero)
8       2     bunch counter of the L1A crossing
10      2     record length in bytes, this header included
12      4     input error count at the first crossing of the window
======  ====  ==============================================================

A block for each crossing of the window follows, in crossing order.

======  =====  =============================================================
Offset  Size   Field
======  =====  =============================================================
0       2      bunch counter
2       1      cluster total ``N``
3       1      flags: 0 error check result, 1 timing flag, 2 corrected word,
               3 uncorrectable word
4       4      lane error flags, bit ``l`` for strip lane ``l``
8       1      bit 0 timing lane error
9       4      raw lanes included, bit ``l`` for strip lane ``l``
13      3      zero
16      80     shaped samples, 64 × 10 bits, strip 0 first, most
               significant bit first
96      12 k   raw samples of the ``k`` included lanes, 12 bits each in lane
               order (first strip in bits 11:6), most significant bit first,
               padded with zeros to a multiple of 4 bytes
..      4 n    cluster records of the ``n = min(N, 16)`` kept clusters,
               sorted
======  =====  =============================================================

The builder first reads the third row of every slice of the window to add up
the record length and the flags, sends the header, and then sends each block
from its three slice rows and the hit FIFO. Rows 0 and 1 of the crossing and
the raw samples of row 2 are held in registers. The shaped samples and
crossing fields of row 2 are used straight from the slice store's output
register, which keeps them until the next slice read. A shaped word is picked
in two registered steps: first within each pair of slice store EBRs (blocks 3
and 4, 5 and 6, 7 and 8, 9 and 10), counting a bit to the EBR that holds it,
and then among the four pairs by an OR, because the other pairs' parts are
zero. No path therefore gathers bits from the whole store in one cycle.

A full event of four crossings with every lane's raw samples and ``n`` clusters per crossing is 16 + 4 × (96
+ 48 + 4n) = 592 + 16n bytes. With 74 bytes of Ethernet, IP, UDP and readout
header overhead, preamble and gap, that is 698 bytes at ``n = 2`` and 922
bytes at ``n = 16``, or 558 to 738 Mb/s at 100 kHz. In the default input
readout mode only errored lanes carry raw samples, so events are smaller. The
builder needs about 400 pipeline cycles (3.3 µs) for the largest event, well
under the 7.4 µs that the link takes to send it.

The longest record, eight crossings with every lane's raw samples and 16
clusters in each, is 16 + 8 × 208 = 1,680 bytes. A record fits a standard
Ethernet frame of 1,518 bytes only up to 1,464 bytes (1,518 less 14 bytes of
Ethernet header, 4 of FCS, 20 of IP, 8 of UDP and 8 of readout header). Windows
of seven or eight crossings with many raw lanes and clusters go beyond that, so
their datagrams need a host and network that accept jumbo frames. Windows of
up to six crossings always fit (at most 1,264 bytes).

Overflow record
---------------

If an accept finds fewer than ``WINDOW_LENGTH`` free slices or the descriptor
store full, its event is not stored. The unit counts such accepts and keeps the
first event number and its bunch counter, and the builder sends one overflow
record with them as soon as it is free, ahead of any event it has not started.
The builder copies the three fields in the cycle in which it takes the record,
and an accept dropped in that same cycle is the first of the next record. The
counts of all overflow records therefore add up to ``ACCEPTS_DROPPED``.

======  ====  ==============================================
Offset  Size  Field
======  ====  ==============================================
0       1     record type, 0x02 for an overflow
1       3     zero
4       4     first dropped event number
8       4     number of dropped accepts
12      2     bunch counter of the first dropped accept
14      2     zero
======  ====  ==============================================

Note that an event that the builder has already started is finished before
the overflow record, while the model sends the overflow record ahead of every
event that has not been sent. The count in that record can therefore be larger
than the model's by the accepts dropped while the started event was finished.
While accepts keep being dropped, the builder takes a new overflow record every
few cycles and the model one per record time on the link (about 29
crossings). Such a run of consecutive overflow records is split at different
accepts, but it starts at the same accept and its counts add up to the same
number. The unit case ``readout_overflow_handoff`` compares the runs by that
sum, and it must see at least three accepts dropped in the cycle in which the
builder takes a record.

Record stream
-------------

The builder writes 32-bit words with a last-word flag through a two-word
register slice into a 16-entry asynchronous FIFO (Gray pointers, LUT RAM),
whose read side is the record stream of ``doc/interface.rst`` in the Ethernet
domain. Both sides of the FIFO
are reset as a pair by the OR of ``rst`` and ``eth_rst``, asserted at once on
both sides and released through a three-stage synchronizer on each side. A
side moves only after it has seen the other side out of reset, so
``record_valid`` stays low until both are. An Ethernet reset alone leaves the
stores and the builder running. The words of a record that reach the FIFO
while it is in reset are dropped up to the end of that record, so the
Ethernet side never sees the tail of a record without its head. That event is
lost, and it is not counted in ``EVENTS_SENT``.

Flow control
------------

Pause frames from the DAQ host are honoured for their full time, renewals
included, until they expire or a pause of zero quanta cancels them
(``doc/ethernet.rst``). The stores then absorb the accepts, 42 events of four
crossings or 420 µs at 100 kHz, and accepts that do not fit go into the
overflow record. The trigger path never stalls.

Without pauses the derandomizer is a queue with Poisson arrivals at 100 kHz
and a fixed service time of at most 7.4 µs (922 bytes at 1 Gb/s), a load of
at most 0.74. For such a queue the probability of more than ``n`` events
waiting falls as about 0.56\ :sup:`n`, which is about 3 × 10\ :sup:`-11` for
the 42 events that the stores hold.

Memory groups
-------------

Every path that reads several memories in one cycle stays within one memory
group, and the groups should be placed each in consecutive EBR sites of one
row, in the order given. The cell names are those of the image, where the unit
is the instance ``readout``. ``raw``, ``shaped`` and ``late`` stand for
``readout.raw_pipeline``, ``readout.shaped_pipeline`` and
``readout.late_pipeline``, and ``W[w]`` for the four cells
``g_word[w].memory.g_block[0].block`` to ``g_block[3].block`` of that
pipeline. Group ``e`` is that of encoder and decoder ``e``.

=================  ==============================================  =====
Group              Memories                                        EBRs
=================  ==============================================  =====
raw 0 and 1        ``raw`` ``W[e]``, ``W[e+2]``, ``W[e+4]``        12
shaped 0 and 1     ``shaped`` ``W[e]``, ``W[e+4]``, ``W[e+8]``     12
shaped 2 and 3     ``shaped`` ``W[e]``, ``W[e+4]``                 8
late 0 to 2        ``late`` ``W[e]``, ``W[e+3]``, ``W[e+6]``       12
stores             ``readout.builder.slice_store.g_block[0]`` to   18
                   ``[10]``, ``record_store.g_block[0]`` to
                   ``[5]``, ``descriptor_store.g_block[0]``
=================  ==============================================  =====

The decoded words go from the
raw and shaped groups to the slice store and from the late groups to the
record store and the slice store's crossing fields, one registered arc per
bit, so the pipeline groups should lie around the stores, the late groups
nearest the record store. Within the slice store, blocks 0 to 3 hold the raw
samples and blocks 3 to 10 the shaped samples, and the builder picks a shaped
word within each pair of neighbouring blocks, so the store's blocks must be
placed in order.

Memory budget
-------------

The memories are instantiated as DP16KD (``readout_ram``), so their number is
fixed by construction. The figures below were checked against the synthesis
of ``readout_unit`` in the wrapper of ``make readout-ooc``
(``runs/2026-12-21-readout-pipelining``).

==================================  =============  ===============
Store                               EBR planned    EBR synthesized
==================================  =============  ===============
pipeline, raw samples (6 words)     24             24
pipeline, shaped samples (10)       40             40
pipeline, status and records (9)    36             36
slice store                         11             11
record store                        6              6
descriptor store                    1              1
queues and FIFOs (LUT RAM)          0              0
total                               118            118
==================================  =============  ===============

In the wrapper of ``make readout-ooc``, with the synthesis of
``scripts/synth.sh``, the unit takes 6,167 LUT4, 336 carry cells and 9,619
flip-flops (``runs/2026-12-21-readout-pipelining``, commit 2597ff3) against
the estimate of 4,000 LUTs. Most of it is the nine SECDED encoders and nine
decoders of the pipeline, the least number for 25 words in three cycles. An
encoder takes the OR of its three thirds with the injection flip (one LUT4 a
bit) and the grouped XORs of its check bits. A decoder takes the OR of its
three memory outputs (72 LUT4), the grouped syndrome and parity and the
correction (one LUT4 a data bit and 24 for the half-decodes). The OR on both
sides comes from the 1Kx18 blocks, because every encoder and decoder serves
three memories, so the estimate cannot be met with this code. The copies of
the EBR addresses and controls take 280 flip-flops, and they keep every
control net within its memory group.

Out of context, with the EBRs placed freely, the pipeline clock reaches
167.3, 168.4 and 163.8 MHz on seeds 1 to 3, which meets the 160 MHz target
for units.

Reference model
---------------

``model/stripmodel/readout.py`` computes the pipeline codewords and the
records of a case (``python3 -m stripmodel.readout CASE OUTDIR`` with
``PYTHONPATH=model``). It sends one record at a time at 1 Gb/s with the
overhead above and holds the link during the pause intervals that the case
gives, so the overflow records follow from the same arithmetic as the stores.
Its store sizes are parameters. A comparison with the unit must set
``slices`` to 170, and gives the same records whenever no accept is dropped.

Readout registers
-----------------

=======  ===========================  ======  ======  =================================
Address  Name                         Access  Reset   Fields
=======  ===========================  ======  ======  =================================
0x0300   ``READOUT_CONTROL``          RW      0       0 readout enable, 1
                                                      ``INPUT_READOUT_MODE``
0x0301   ``READOUT_LATENCY``          RW      100     9:0 crossings, a larger value
                                                      sets 1,000
0x0302   ``READOUT_WINDOW``           RW      0x0104  3:0 ``WINDOW_LENGTH`` (0 reads
                                                      as 1, above 8 as 8), 10:8
                                                      ``WINDOW_BEFORE``
0x0303   ``LANE_MASK``                RW      0       bit ``l`` masks strip lane ``l``
0x0304   ``READOUT_VETO``             RW      0       8:0 crossings, a larger value
                                                      sets 256
0x0305   ``SECDED_CORRECTED``         RO      0       31:0 saturating
0x0306   ``SECDED_UNCORRECTABLE``     RO      0       31:0 saturating
0x0307   ``EVENTS_SENT``              RO      0       31:0 readout datagrams sent,
                                                      overflow records included, in
                                                      the Ethernet domain
0x0308   ``ACCEPTS_DROPPED``          RO      0       31:0 saturating
0x0309   ``STORE_OCCUPANCY``          RO      0       8:0 slices in use, 25:16 events
0x030A   ``SECDED_INJECT``            RW      0       6:0 first bit, 14:8 second bit, 15
                                                      flip the second bit too, 20:16
                                                      word, 31 armed
=======  ===========================  ======  ======  =================================

All readout registers except ``EVENTS_SENT`` are in the pipeline domain and
answer one cycle after ``reg_strobe``. A write takes effect one cycle later,
in the cycle after its acknowledge, from a registered copy of the access. A
pipeline reset clears ``READOUT_CONTROL``, so the readout stays stopped until it is enabled again,
and clears the counters, the stores, the queues and the armed bit of
``SECDED_INJECT``. The other settings (0x0301 to 0x0304 and the fields of
``SECDED_INJECT``) take their reset values at configuration and keep them
over a pipeline reset. Bit numbers above 71 are clamped to 71
and word numbers above 24 to 24. Writes to read-only registers and any access
to 0x030B to 0x03FF are answered with ``reg_error``, and so is every access
during ``rst``. ``STORE_OCCUPANCY`` counts the slices named by stored events,
including crossings that have not left the pipeline yet, and the events from
their accept until they are built.
