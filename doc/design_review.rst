Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Each finding below has its failing case, its severity, the fix that went
into the specification and the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Crossing labels mod 8 do not divide the 3,564-crossing orbit. With
       counts restarted at BCR the A marker breaks once per orbit, and with
       free counts crossing 94 reads crossing 90's slot and latency reaches
       20.33 crossings every second orbit.
     - high
     - Frames restart at BCR, the A bits of the three frames give the label
       mod 12, and 12 divides both 3,564 and 924. The BCR period must be a
       multiple of 12.
     - ``tb_orbit_wrap``: BCR over several orbits, labels and latency at each
       wrap.
   * - R2
     - Accepts with windows 100 to 103 and 101 to 104 share three crossings.
       Popping the hit FIFO for the first event leaves the second one
       reading crossing 104 where it expects 101.
     - high
     - Cluster records are stored by slice index and freed with the slice,
       and the hit FIFO sits after the record store, still carrying the
       empty-crossing control word.
     - ``tb_readout_overlap``: accepts one, two and three crossings apart
       with clusters in the shared crossings, and the ``readout_overlap``
       case of ``make readout-unit-test``.
   * - R3
     - A kept crossing brings 1,597 bits in three cycles, but 14 EBRs write
       only 1,512, so records are lost at 16 clusters.
     - high
     - Stores sized by write width: 11 EBRs for slices, 6 for records, 1 for
       descriptors.
     - ``tb_readout_full``: 16 clusters in every crossing of back to back
       windows, and ``readout_full`` of ``make readout-unit-test``.
   * - R4
     - An IDDR71B on the bunch clock pad cannot be packed, because the pad
       also feeds the DCSC, and a second copy would be a 21st pair.
     - high
     - Each side slips its divider against a bunch-synchronous lane of its
       own (strip lane 0 on the left, the timing lane on the right), and
       trigger words stay invalid until both sides are ready.
     - ``tb_relock`` with random divider start phases, and the first pack
       run of the whole design.
   * - R5
     - The latency table left out the word boundary spread, the phase
       between PLLs and a synchronizing cycle, and division needed six
       cycles, which brought the total to 18.09 crossings.
     - high
     - Feedback of every detector PLL through the clock tree, explicit rows
       for spread and skew, division alongside the sort. The specification's
       table now totals 17.01 crossings with compaction included.
     - ``tb_latency_skew`` at the worst lane skew, and the routed-delay check
       of the crossings in ``scripts/timing_check.py``.
   * - R6
     - After an odd number of accesses both toggles stand at 1, and a reset of
       the pipeline domain alone re-runs the held write. A pipeline reset also
       drops a FIFO write pointer under a reader at 300.
     - high
     - Both sides of every crossing reset as a pair, a port is not ready until
       both sides are out of reset, and an access cut short is answered as
       aborted.
     - ``formal/regproto_handshake.m`` (``make model``), ``tb_reset_pipeline``,
       ``tb_reset_left``, ``tb_reset_right``.
   * - R7
     - One bit error in a timing frame with an L1A fails its CRC-4, zeroes the
       commands of four crossings and loses the event with no record.
     - high
     - Commands are sent three times and decided by majority in their own
       crossing, never zeroed, with untrusted crossings flagged.
     - ``tb_timing_errors``: single-copy bit errors during L1As.
   * - R8
     - A pause of 65,535 quanta stops the MAC for 33.6 ms, during which 3,355
       accepts arrive.
     - medium
     - Replaced by case S6 below: pauses are honoured in full, and accepts
       that do not fit are summarized in one overflow record.
     - ``tb_pause``.
   * - R9
     - Searching bit positions and crossing phases one at a time took the
       recovery to 987 µs.
     - medium
     - All 14 bit positions are tested at once, the frame pattern gives the
       crossing phase, and failing lanes sweep while the BCR is awaited.
     - ``tb_lost_clock``: time from the clock's return to the first valid
       trigger word, with every lane needing a sweep.
   * - R10
     - The 200 µs relock in the recovery budget was an assumption.
     - medium
     - The lock time is taken from the device data sheet in
       ``doc/clocks.rst``, the PLL model uses it, and a data-sheet figure
       that breaks 1 ms alone is a known issue with its arithmetic.
     - ``tb_lost_clock_relock`` with the assumed lock time.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Strips 0, 2, 4 and 6 hold charge 5 and strip 10 charge 60. Bank 0 forms
       at most four clusters, so the largest one never reaches the sorter.
     - high
     - Up to eight clusters per bank, compacted in strip order into the 16
       sorter inputs. Overflow is set only above 16 in total, and the
       clusters beyond the 16th in strip order are dropped.
     - ``cluster-test`` directed case, the ``mixed`` model case, and the
       top-level comparison.
   * - S2
     - After a relock nothing sets the pipeline's label reproducibly. A label
       change near an edge is caught before it on one relock and after it on
       the next, so latency moves by 24.95 ns.
     - high
     - A mark from the timing lane, sampled in the pipeline with a
       calibrated cycle and a tolerance of one cycle either way. The margin
       is reported after every relock.
     - ``tb_relock`` (latency identical after relocks) and ``lane-test``.
   * - S3
     - Sweeping the timing lane's taps during a run produces false L1A, BCR
       and ECR commands near bit edges.
     - high
     - The timing lane follows drift one tap at a time. It sweeps only when
       alignment is lost, with every command forced to zero and the crossing
       counter running on.
     - ``lane-test`` drift-tracking case.
   * - S4
     - A reference lane with two equally wide eyes can train to the later
       one, which shifts its side's word clock and trigger outputs by one
       bit.
     - medium
     - Reference lanes always train to the eye nearest their commissioning
       tap (``LANE_TAP``).
     - ``lane-test`` two-eye case.
   * - S5
     - Zeroing the raw values of four errored lanes of a board before the
       pedestal subtraction pulls the common mode down by half the pedestal
       and raises the good strips by 6 counts.
     - high
     - The lane error flag is carried into conditioning. Errored strips are
       left out of the common-mode sum and count, and set to zero after the
       subtraction.
     - ``conditioning-test`` directed case, ``tb_crc_errors``.
   * - S6
     - Sending again when a 200 µs pause limit expires, while the host still
       asked for a pause, loses about 14 events that are counted as sent.
     - medium
     - Every pause is honoured for its full time, renewals included, until it
       expires or is cancelled. Stores that fill drop new accepts into the
       overflow record.
     - ``tb_pause``, and the pause cases of ``make ethernet-unit-test``.

Review of later changes
-----------------------

Building the readout, Ethernet and lane recovery changed parts of the plan.
Each change was worked through with concrete cases in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - After a bunch-clock loss every lane of a side may need a full delay
       sweep. With one shared aligner sweeping every tap of one lane at a
       time, a side takes about 3.6 ms against the 1 ms recovery.
     - high
     - A sweep tests every eighth tap (16 points, about 34 µs a lane), and
       the chosen centre is within 4 taps of a full sweep's. The worst case is
       746 µs on the right side (``doc/clocks.rst``).
     - ``tb_lost_clock`` with every lane forced to sweep.
   * - L2
     - A commanded relock resets the PLLs two oscillator cycles after the
       write, so the edge clocks stop inside a valid word and one word fails
       its CRC-10.
     - medium
     - The supervisor drops the valid bit 1 µs before it resets the PLLs,
       and the lanes' behaviour during a relock is stated in
       ``doc/interface.rst``.
     - ``tb_relock``.
   * - L3
     - A side reset sends words whose halves come from different sides.
     - high
     - A side that is reset drops its phase ready, keeps sending for 32
       crossings and only then resets, so every word on the lanes stays well
       formed.
     - ``tb_reset_left``, ``tb_reset_right``.
   * - L4
     - After a mark error the label reload moves the bunch counter off its
       wrap, and trigger words stay invalid one orbit longer than stated.
     - low
     - The next BCR at label 0 resynchronizes the counter without counting a
       BCR error.
     - ``make lane-crossing-test``.
   * - L5
     - Eleven EBRs of 18 Kbit hold 182 slices of 1,088 bits, not the 512 the
       plan assumed.
     - medium
     - Three rows of 387 bits per slice give 170 slices (42 events of four
       crossings). The overflow arithmetic of ``doc/readout.rst`` uses 170.
     - ``tb_pause`` and ``readout_overflow`` of ``make readout-unit-test``.
   * - L6
     - The raw samples reach the latency pipeline up to 16 crossings before
       the cluster records, so a latency plus window offset of 1,023 reads
       records not yet written.
     - medium
     - ``READOUT_LATENCY`` + ``WINDOW_BEFORE`` is limited to 1,007, and the
       latency register clamps at 1,000.
     - ``make readout-unit-test`` register cases.
   * - L7
     - A bunch clock at 40.00 MHz passes a qualification window of ±0.5 %,
       which the requirements forbid.
     - medium
     - The window is 4,004 to 4,012 edges in 100 µs (±0.1 %), so 40.00 MHz
       (4,000 edges) is never qualified.
     - ``make supervisor-unit-test``, which drives 40.00 and 40.20 MHz and
       must see neither qualified. No top-level case drives 40.00 MHz.
   * - L8
     - The common mode shares the DSPs of strips 0 and 1 with their gains, so
       a select sits between the half-board sum and the DSP input and the
       conditioning reaches 146.7 MHz against 160 out of context.
     - medium
     - Each board has two multipliers of its own for the common mode, one per
       half board (72 for the conditioning, 88 in the image against 98 in the
       requirements' total and 156 on the device).
     - ``make conditioning-test``, ``make conditioning-ooc``
       (``runs/2026-12-21-conditioning-closure``).
   * - L9
     - An EBR's data leaves 4.26 ns after the clock, which leaves 2 ns of a
       6.25 ns period for the route and the SECDED decode behind it.
     - medium
     - Every readout memory is a DP16KD read through its own output register,
       and the readout step takes the extra cycle.
     - ``make readout-unit-test``, ``make readout-ooc``
       (``runs/2026-12-21-readout-closure``).
   * - L10
     - At 91 % of the logic cells the static placer ignores region
       constraints until its strict legalisation, which then does not finish.
     - high
     - The floorplan fixes the block RAM and multiplier sites of each unit
       and lets the placer pull the logic around them (``doc/floorplan.rst``).
     - ``make full`` (``runs/2026-12-21-full-pnr-8``).
   * - L11
     - ``LANE_TAP`` and the sweep state held in every lane's flip-flops make a
       17-way register select per side and take 13,500 LUTs for the lanes
       against 9,600.
     - low
     - The values sit in LUT RAM of the lane bank, read one lane at a time by
       the aligner and the registers.
     - ``make lane-side-test``, ``make lanebank-test``
       (``runs/2026-12-21-lane-closure``).
   * - L12
     - Ten levels of full-record compare-exchanges make the sorter with its
       dividers 12,700 LUTs against 9,900.
     - low
     - The bitonic network carries only charge and slot, and the widths and
       centroids follow the recorded swap decisions.
     - ``make sorter-test`` (``runs/2026-12-21-sorter-area``).
   * - L13
     - nextpnr gives every carry chain a CCU2C of its own to feed its carry-in,
       even a constant one, and another to every connected carry-out, even an
       unread one: 3,160 cells (6,320 logic cells) in run 8.
     - medium
     - A carry map puts the carry-in into the chain's lowest half, and the
       netlist's unread carry-outs and dead constant carry-ins are opened
       (``doc/top.rst``, Carry chains).
     - ``make carry-check`` (``runs/2026-12-21-full-pnr-9``).
   * - L14
     - The readout memories were placed in the order of their names, so the
       three words of each SECDED encoder and decoder were 8 to 16 blocks
       apart and the readout held 29 % of the wire length of run 8.
     - high
     - Each group's twelve blocks sit side by side, the readout uses rows 22,
       46 and 70, and the cluster finder's multipliers move to row 58
       (``doc/floorplan.rst``).
     - ``make full`` (``runs/2026-12-21-full-pnr-9``).
   * - L15
     - The carry map tied the C and D inputs of each spare carry half low, and
       nextpnr routes a low C or D input of a carry cell from its ground net:
       1,602 inputs at 151ab34, which made the ground net a 2,324-sink net
       for router2.
     - medium
     - The spare halves take C and D high, which nextpnr leaves unrouted
       (``doc/top.rst``, Carry chains).
     - ``make carry-check`` (``runs/2026-12-21-full-pnr-11``).
   * - L16
     - With the timing-driven static placer the image used a tenth more wire
       (680,492 against 602,640 to 611,278 on the same netlist) and router2
       stalled near 13,000 overused wires; without it router2 still turned
       back up near 3,000, so no run routed.
     - high
     - Placement is not timing-driven, and the placed netlist is routed by
       timing-driven router1 in a second nextpnr run, with the packed clock
       nets constrained by ``constraints/clocks_routing.lpf``
       (``scripts/pnr.sh``).
     - ``make full`` (``runs/2026-12-21-full-pnr-11``).
   * - L17
     - The lane side read its output buffer and fed the serializers in one
       word-clock cycle, from the side label through the LUT RAM; with the
       left buffer placed at the right edge that path took 17.0 to 17.4 ns
       against 12.48 (run 11).
     - high
     - Replaced by L18. The entry and its fresh flag were read into a
       register in the cycle before a crossing starts, which left only 0 to
       8.3 ns after the pipeline's write.
     - ``make lane-side-test``, ``tb-smoke`` with ``tb_relock`` and both side
       resets; ``make full`` (``runs/2026-12-21-full-pnr-12``).
   * - L18
     - With the entry read a cycle before the crossing start (L17) and the
       round bit recorded a cycle later, a read a few nanoseconds before the
       pipeline's write (a 2 ns phase step after a lost clock, a realignment
       after a ``REF_OFFSET`` write, a left reference lane 7 bits early)
       recorded the new round, and that side sent zero halves for good while
       the other sent valid ones.
     - high
     - The entry is read in the cycle that starts the crossing, 12.5 to
       20.8 ns after the write, with the label and the expected round bit
       registered a crossing ahead. The round bit is recorded in the cycle in
       which it is tested, and the side flags a read less than 6.24 ns after
       the write or before it in ``MARGIN_LATCH_OTHER`` (``doc/lanes.rst``,
       Output lanes).
     - ``tb_phase_step``, ``tb_ref_offset``, ``make lane-side-test``;
       ``make full`` (``runs/2026-12-22-full-pnr-16``).
   * - L19
     - A left reference lane 4 to 7 bits before the timing lane, with equal
       ``OUTPUT_DELAY``, leaves the left read 0 to 8.3 ns after the write at
       the worst phase.
     - high
     - The left side sends a mark from its reference lane, and the pipeline
       samples the stores one cycle after the earlier of the two mark edges,
       so the write keeps its distance to the read of the earlier side at
       every skew inside the allowance, with equal ``OUTPUT_DELAY`` and the
       same latency (``doc/lanes.rst``, Read anchor).
     - ``tb_reference_early``, ``tb_reference_early_phase``,
       ``tb_latency_skew``; the arithmetic is in
       ``doc/lanes.rst``.
   * - L20
     - The frame reader took its read phase from the calibrated mark phase
       in the same cycle, so a change read one crossing twice or skipped one;
       at power-on the calibrated phase showed the old ``MARK_CYCLE`` for one
       cycle when it was learned (``BCR_PERIOD`` 925 and one
       ``BCR_PERIOD_ERRORS``).
     - medium
     - A new read phase applies at the next sample and a sample of the
       address just read is skipped. The phase now follows the mark edge
       that loads ``p`` and not ``MARK_CYCLE`` (L28).
     - ``tb_mark_learn``, ``tb_mark_control``.
   * - L21
     - After a pipeline ``DOMAIN_RESET`` the crossing-clock toggle was released
       some cycles after the pipeline and the phase counted freely meanwhile,
       so a mark edge then loaded ``p`` a crossing off (one reset in 14).
     - high
     - The phase logic is not reset, and the pipeline reset waits for the
       first toggle after a PLL lock (``doc/lanes.rst``, Crossing phase).
     - ``tb_reset_pipeline_phase``, ``tb_reset_pipeline``,
       ``tb_readout_reset_pipeline``.
   * - L22
     - A ``REF_OFFSET`` write made the side slip at once, so the words in
       flight left with one half cut or moved.
     - high
     - The side controller drops phase ready and keeps the side sending for
       32 crossings before it aligns again.
     - ``tb_ref_offset``, ``make lane-side-test``.
   * - L23
     - The crossing-phase toggle was caught on the pipeline edge that
       coincides with its launch, a same-edge path that no check bounded.
     - high
     - The toggle is caught on the falling edge, and its routed delay is
       bounded at 3.0 ns.
     - ``tb_crossing_skew_early``, ``tb_crossing_skew_step``,
       ``tb_crossing_skew_late``, ``make timing-check-selftest``; ``make
       full`` (``runs/2026-12-22-full-pnr-16``).
   * - L24
     - ``make full`` could judge and pack the routed results of an earlier
       netlist or other settings kept in ``build/``.
     - medium
     - A seed's outputs are removed before placement, its stage key holds the
       placer and router settings, ``timing-all`` and ``timing-check`` require
       a current stamp, and ``bitstream`` depends on the seed's timing check.
     - ``make stage-selftest``; ``make full`` (``runs/2026-12-22-full-pnr-15``).
   * - L25
     - A ready side whose reference lane lost its lock stayed phase ready,
       so a word clock that moved meanwhile went unseen. After a 2 ns phase
       step the left halves left a bit late beside whole right halves.
     - high
     - The side drops phase ready and drains when its reference lane
       unlocks, and checks the offset again once the lane is back.
     - ``tb_phase_step``.
   * - L26
     - After a slip during a realignment, the words became valid while the
       side's strip lanes were still aligning again, their strips zeroed, so
       clusters were missing from valid words.
     - high
     - Every slip clears the side's locked-once flags, so the words wait for
       every lane of the side.
     - ``tb_lost_clock`` (``make tb-long``).
   * - L27
     - The side's read check also flagged reads of zero words while the sides
       aligned and before ``p`` was loaded, so ``MARGIN_LATCH_OTHER`` was set
       after every bring-up and realignment.
     - low
     - The pipeline counts the flag only while one of the last four words
       written was valid.
     - ``tb_lost_clock``, ``tb_phase_step`` (margin latches read 0).
   * - L28
     - A ``MARK_CONTROL`` write that moves the read away from the observed
       mark phase moves the output-buffer write with it. One cycle later
       takes 8.3 ns off the output read margin, which sets
       ``MARGIN_LATCH_OTHER``. One cycle earlier gives one read strobe two
       pipeline cycles after the last, inside the three cycles for which the
       cluster finder needs its inputs held.
     - medium
     - The read follows the mark edge that loads ``p``, one cycle after the
       earlier of the two sides' edges, and ``MARK_CYCLE`` only names the
       labels, so a write of it never moves the read. No read strobe comes
       less than three cycles after the last, and the labels are read in
       order (row L33).
     - ``tb_mark_control``, ``tb_mark_write_pair``.
   * - L29
     - After a lost bunch clock, a phase-reference lane swept while the PLLs
       pulled over to the returned clock took a tap that sampled the
       neighbouring bit once the pull had settled, and its side aligned to
       it: the left half left one bit early for good.
     - high
     - The supervisor raises ``reference_settling`` for the 32 µs of the
       pull-in at every move of the reference. Meanwhile no phase-reference
       lane sweeps, a sweep under way is queued again, and no side aligns or
       stays ready. After a move to the bunch clock both reference lanes
       sweep again (``doc/lanes.rst``, Reference settling).
     - ``tb_phase_step_sweep``, ``tb_phase_step_sweep_timing``,
       ``tb_lost_clock``, ``tb_phase_step``, ``make lane-test`` (settling),
       ``make supervisor-unit-test``.
   * - L30
     - ``CLOCK_CONTROL`` bit 1 moved the reference to the crystal at once, so
       the last valid words left while the PLLs pulled over to it, up to
       760 ps off the bunch grid.
     - high
     - A forced move first holds the valid bit off for 1 µs, as a relock
       does, and then moves the select.
     - ``tb_force_crystal``, ``make supervisor-unit-test``.
   * - L31
     - After a divider slip a strip lane stayed locked at its old word
       boundary for four frames, so the side's locked-once flags were set
       again too early and a few valid words carried wrong clusters
       (``tb_lost_clock`` with the reference settling).
     - high
     - The realign after every slip goes to every lane of the side, which
       then searches its boundary again.
     - ``tb_lost_clock``.
   * - L32
     - After a load of ``p`` the first sample was still taken at the old read
       anchor, but the margin monitors checked it and the crossing control
       could count it valid. A pipeline reset at some phases of the orbit
       then set every bit of ``MARGIN_LATCH``.
     - medium
     - Reads count as placed only from the sample after the one that applies
       the anchor of the load. That gates the margin checks and the right
       side's phase ready in the crossing control.
     - ``tb_reset_pipeline_phase`` (with the protocol engine's extra request
       register, which moves its resets by 24 ns).
   * - L33
     - A load of ``p`` that moved the read anchor earlier passed over one
       crossing, because no read may come less than three cycles after the
       last. Its L1A was never acted on, so ``EVENT_COUNTER`` came one short
       and every later event number was off, and the words stayed zero until
       the next BCR. A ``REF_OFFSET`` write on the left that moves the left
       mark earlier does this.
     - high
     - The frame reader reads the labels in order and only uses the anchor
       to decide when. A label whose slot comes too soon is read late, and
       the reads return to the anchor by passing over the first late label
       whose timing-lane entry holds no command. The bunch counter, the BCR
       period and the readout's running addresses count the passed crossing,
       so no BCR is needed. Late reads are not placed, so their words are
       zero.
     - ``tb_ref_offset_accepts``, ``make frame-reader-unit-test``.
   * - L34
     - ``MARK_CYCLE`` was learned at the first BCR read at label 0 while the
       right side was phase ready, which already happens with the reference
       on the crystal. On some phases of the crystal the learned cycle was
       one off the settled one, so every later edge showed ``d`` = +1 and the
       mark margin flag stayed set.
     - medium
     - The marker learns only from an edge seen with the bunch clock as the
       reference and no reference settling under way, both taken through two
       flip-flops.
     - ``tb_mark_learn_crystal``, ``tb_mark_learn``.
   * - L35
     - The crossing passed over on the way back to an earlier anchor is never
       read. The shaping and the peak test of the next three crossings are
       made without it, so the first valid word after the pass could carry
       clusters that were not in the data. Its latency-pipeline entries keep
       the data of 1,024 crossings earlier, the shaped samples and records
       of the crossings around it are made without it, and the crossing that
       leaves the latency pipeline at its step is in no event.
     - high
     - The three crossings read after a passed or repeated label are not
       placed, so the valid words stay equal to the model. The readout loss
       is not mended. Reading the passed crossing needs a second copy of
       the units shared over the three cycles of a crossing, which does not
       fit the device, or a later side read, which adds latency, and it
       remains a known issue.
     - ``tb_pass_words``, ``tb_pass_readout`` (listed as failing),
       ``make frame-reader-unit-test``.

Results
-------

The table below gives what the last runs showed for each finding. The top-level
testbench figures are from ``make -k -j4 test`` on commit db3b09d and
``make -k -j5 test`` on c5c821d, the lost-clock figures from
``runs/2026-12-20-lost-clock-ethernet-host`` and
``runs/2026-12-20-lane-recovery``. The rows that name a run record of
2026-12-21 come from that record, and ``bash .ci/run`` (``make -j6 test``)
passed on d8a82df, which holds the RTL of every such row.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - #
     - Result
   * - R1
     - ``tb_orbit_wrap`` passes, with latency 17.03 crossings at every wrap.
   * - R2
     - ``tb_readout_overlap`` passes: 10 accepts one, two and three crossings
       apart give 10 events, each equal to the model's record, with the shared
       crossings stored once. The unit case ``readout_overlap`` passes on
       c5c821d, after the readout enable was taken at the L1A's arrival
       rather than at its processing.
   * - R3
     - ``tb_readout_full`` passes: 18 events with 16 clusters in every
       crossing, equal to the model's records.
   * - R4
     - The whole design packs and routes with the reference lanes as phase
       references, and ``tb_relock`` shows 17.03 crossings before and after
       both relocks with random divider phases.
   * - R5
     - ``tb_latency_skew`` passes at 17.53 crossings and ``tb_smoke`` at 17.03,
       against the 18-crossing limit.
   * - R6
     - ``make model`` passes (``runs/model``). ``tb_reset_pipeline``,
       ``tb_reset_left``, ``tb_reset_right``, ``tb_reset_ethernet`` and
       ``tb_readout_reset_pipeline`` pass with an access right after each
       reset, and the Ethernet unit bench checks reset-release sweeps of 40
       releases on two domains.
   * - R7
     - ``tb_timing_errors`` passes: single-copy errors during L1As lose no
       command.
   * - R8, S6
     - ``tb_pause`` passes: pauses with a renewal and a cancel hold the
       transmitter, the stores fill, and 60 accepts end as 44 events and one
       overflow record counting 16. Above the rate, ``tb_overrate`` passes:
       every dropped accept is in exactly one overflow record (190 events,
       75 overflow records, ``ACCEPTS_DROPPED`` 191 of 381 accepts,
       ``runs/2026-12-21-readout-closure``).
   * - R9
     - ``tb_lost_clock`` passes with every lane forced to sweep: the first
       valid word 161.0 µs after the bunch clock returns, every lane locked
       again within 812.7 µs (polled every 100 µs), against 1 ms, with
       latency 17.031 crossings, crossing and event numbers correct
       afterwards (``runs/2026-12-20-lost-clock-ethernet-host``).
   * - R10
     - Not met. The lock time of the data sheet could not be read. With the
       assumed 15 ms relock, ``tb_lost_clock_relock`` gives the first valid
       word after 14,987.8 µs and every lane locked at 15,631.1 µs, with the
       latency at 17.031 crossings throughout (``runs/2026-12-21-pll-model``,
       ``tests/known_failures.txt``).
   * - S1
     - ``cluster-test`` passes its five-clusters-in-bank-0 case.
   * - S2
     - ``tb_relock`` measures the same latency after every relock.
   * - S3, S4
     - ``lane-test`` passes its drift case and its two-eye reference case.
   * - S5
     - ``conditioning-test`` passes the four-errored-lanes case, and
       ``tb_crc_errors`` passes at the top level.
   * - L1 to L4
     - ``tb_lost_clock``, ``tb_relock``, ``tb_reset_left``, ``tb_reset_right``
       and ``make lane-crossing-test`` pass.
   * - L5, L6
     - ``tb_pause`` fills the 170 slices and passes. The register clamps are
       in the unit cases of ``make readout-unit-test``.
   * - L8
     - ``make conditioning-test`` passes. Out of context, with the
       multipliers on their floorplan sites (``scripts/conditioning_place.py``)
       and the peak limit clamped to a 10-bit bound in step 6, the
       conditioning reaches 166.61, 164.12 and 164.93 MHz on seeds 1 to 3, so
       160 MHz is met on all three (``runs/2026-12-21-conditioning-closure-2``).
   * - L9
     - ``make readout-unit-test`` passes its nine cases. With the EBR
       addresses and controls registered per memory group and the shaped words
       selected in two steps, the readout reaches 167.28, 168.44 and
       163.77 MHz out of context, so 160 MHz is met on all three seeds
       (``runs/2026-12-21-readout-pipelining``).
   * - L10
     - See ``runs/2026-12-21-full-pnr-8``.
   * - L11
     - ``make lane-side-test``, ``lanebank-test`` and ``lane-test`` pass, and
       the lane banks meet 107 MHz out of context on seeds 1 to 3
       (``runs/2026-12-21-lane-closure``).
   * - L12
     - ``make sorter-test`` passes, and the sorter with its dividers reaches
       173.22, 180.47 and 170.82 MHz out of context at 9,942 LUTs
       (``runs/2026-12-21-sorter-area``).
   * - L13
     - ``make carry-check`` proves the map on 325 cases and fails on a wrong
       generator LUT and on the stock map. The packer adds 183 feed cells
       instead of 3,160, and the image packs into 63,825 logic cells instead
       of 68,465 at the same RTL.
   * - L14
     - On one seed router2 comes down to 15,382 overused wires instead of
       stalling near 43,000, but it still does not finish
       (``runs/2026-12-21-full-pnr-9``).
   * - L15
     - ``make carry-check`` finds no grounded carry input in the packed
       ``tests/cases/carry/chains.sv`` and fails on the map with the spare
       halves tied low (six grounded inputs). In the image the ground net
       keeps 722 sinks, none of them a carry input
       (``runs/2026-12-21-full-pnr-11``).
   * - L16
     - Seeds 2 to 4 route, in 1,472 to 2,457 s of router1, with no hold
       violation; timing is not met (pipeline 85.23 to 94.84 MHz, left word
       clock 57.34 to 58.85 MHz). Seed 1 did not finish routing
       (``runs/2026-12-21-full-pnr-11``). Run 12 routed all four seeds
       (``runs/2026-12-21-full-pnr-12``).
   * - L17
     - The left word clock rises from 57.34 to 58.85 MHz to 70.16 to 72.24 MHz
       on four seeds, still short of 80.16; its worst path is now the
       serializers' half select. The lane and top-level tests pass on
       f3f70aa (CI) (``runs/2026-12-21-full-pnr-12``).
