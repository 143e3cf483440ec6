Monitoring and slow control
===========================

Monitoring watches the clocks and the strip data without ever touching the
trigger path. The clock frequency counters, the PLL lock-loss counts, the
front-end I2C master and the status LEDs run in the 25 MHz oscillator domain,
which stays up whatever happens to the bunch clock. The hit-rate counters, the
per-lane error counts and the histograms run in the pipeline domain and only
listen to signals that the trigger pipeline already brings out. A register
read of any of them is served from a memory port or a register that the
trigger path does not use, so it can never stall or change a crossing.

========================  ======================  ===========================================
Module                    Clock                   Contents
========================  ======================  ===========================================
``clock_frequency``       oscillator, and one     prescalers in the measured clocks, toggle
                          prescaler per measured  synchronizers, 16 ms gate
                          clock
``register_oscillator``   oscillator              registers 0x0010 to 0x001F, lock-loss counts
``frontend_control``      oscillator              registers 0x0040 to 0x004F, LEDs
``frontend_i2c``          oscillator              I2C master for the four boards
``monitor_histograms``    pipeline                registers 0x0500 to 0x05FF
``monitor_rates``         pipeline                hit-rate counters of the 64 strips
``monitor_lanes``         pipeline                error counts of the 33 lanes
``monitor_amplitude``     pipeline                raw amplitude histograms, four memories
``monitor_clusters``      pipeline                cluster charge, width and multiplicity
``monitor_bins``          pipeline                one histogram memory with its increment,
                                                  read and clear
========================  ======================  ===========================================

Clock supervision
-----------------

The lost bunch clock detection, the switch to the crystal, the qualification
and the switch back are those of ``doc/clocks.rst`` and are not changed here.
Two things are added: a frequency count of every clock, and a count of lock
losses per PLL.

Frequency counters
~~~~~~~~~~~~~~~~~~

Each measured clock runs a free 4-bit prescaler in its own domain and flips a
toggle every 16 of its edges. The oscillator domain takes each toggle through
two flip-flops and counts its changes over a gate of 400,000 oscillator cycles
(16 ms). Each change stands for 16 edges, so the count is the frequency in kHz
with a resolution of 1 kHz. At the end of each gate all eight counts are
copied to their registers together and the gate number advances.

A toggle level must last longer than one oscillator period (40 ns) to be seen,
which limits the counters to clocks below 16 / 40 ns = 400 MHz. The fastest
clock measured is 125 MHz, whose toggle holds each level for 128 ns. The left
and right edge clocks (280.56 MHz) drive only the I/O cells, so their word
clocks are measured in their place. The prescalers have no reset, because a
stopped clock would never see one. A stopped clock reads 0 from the second
gate after it stopped. The count is exact to one unit plus the tolerance of
the 25 MHz oscillator itself.

==================  ====================  ===========  =================
Register            Clock                 Nominal kHz  Source
==================  ====================  ===========  =================
FREQUENCY_BUNCH     bunch clock pad       40,080       ``bunch_clk_p``
FREQUENCY_CRYSTAL   crystal pad           40,080       ``crystal_clk``
FREQUENCY_LEFT      left word clock       80,160       left CLKDIVF
FREQUENCY_RIGHT     right word clock      80,160       right CLKDIVF
FREQUENCY_PIPELINE  pipeline clock        120,240      pipeline PLL
FREQUENCY_CROSSING  crossing clock        40,080       pipeline PLL
FREQUENCY_ETHERNET  Ethernet clock        125,000      Ethernet PLL
FREQUENCY_RECEIVE   PHY receive clock     125,000      ``rgmii_rxc``
==================  ====================  ===========  =================

For example, a reading of 0x1501D670 at 0x0019 is gate 0x15 and 0x1D670 =
120,432 kHz, so the pipeline clock runs 0.16 % fast. A reading of
FREQUENCY_BUNCH near 40,000 shows a source at 40.00 MHz, which the
specification forbids. The supervisor never qualifies such a clock, because its
window is 4,004 to 4,012 edges in 100 µs (±0.1 % around 4,008), and 40.00 MHz
gives 4,000.

Lock losses
~~~~~~~~~~~

The lock outputs of the four PLLs already reach the oscillator domain through
the supervisor's two-flip-flop synchronizer. ``register_oscillator`` counts
each fall of a lock level and sets a sticky bit for that PLL. Every fall
counts, whether it comes from a lost bunch clock, a relock written to
``CLOCK_CONTROL`` or a real fault, and a drop shorter than two oscillator
cycles can go unseen. The counts stop at 255, and a write to
``SUPERVISION_CLEAR`` clears them with the sticky bits. ``RELOCK_COUNT``
(0x0013) still counts the returns to lock of all three detector PLLs
together.

Oscillator-domain registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These extend the clock registers 0x0010 to 0x0014 of ``doc/registers.rst``.
Bits 31:24 of all eight frequency registers hold the same gate number, so
values read with the same gate number belong to the same gate.

=======  ========================  ======  =====  ==========================================
Address  Name                      Access  Reset  Fields
=======  ========================  ======  =====  ==========================================
0x0015   ``FREQUENCY_BUNCH``       RO      0      19:0 bunch clock in kHz, 31:24 gate number
0x0016   ``FREQUENCY_CRYSTAL``     RO      0      19:0 crystal in kHz, 31:24 gate
0x0017   ``FREQUENCY_LEFT``        RO      0      19:0 left word clock in kHz, 31:24 gate
0x0018   ``FREQUENCY_RIGHT``       RO      0      19:0 right word clock in kHz, 31:24 gate
0x0019   ``FREQUENCY_PIPELINE``    RO      0      19:0 pipeline clock in kHz, 31:24 gate
0x001A   ``FREQUENCY_CROSSING``    RO      0      19:0 crossing clock in kHz, 31:24 gate
0x001B   ``FREQUENCY_ETHERNET``    RO      0      19:0 Ethernet clock in kHz, 31:24 gate
0x001C   ``FREQUENCY_RECEIVE``     RO      0      19:0 PHY receive clock in kHz, 31:24 gate
0x001D   ``PLL_LOCK_LOSSES``       RO      0      7:0 left, 15:8 right, 23:16 pipeline,
                                                  31:24 Ethernet PLL, each stopping at 255
0x001E   ``PLL_LOCK_LATCH``        RO      0      bit 0 left, 1 right, 2 pipeline, 3 Ethernet
                                                  PLL lost lock since the last clear
0x001F   ``SUPERVISION_CLEAR``     WO      --     any write clears ``PLL_LOCK_LOSSES`` and
                                                  ``PLL_LOCK_LATCH``
=======  ========================  ======  =====  ==========================================

The oscillator domain is reset only at power-on, so these registers keep
their contents over every relock and every reset of another domain. The
frequency registers read 0 until the first gate has ended, 16 ms after
power-on.

Front-end slow control
----------------------

Each front-end board has its own SCL and SDA pair on the bottom bank
(``fe_scl[b]``, ``fe_sda[b]``, open drain with pull-ups on the board). One
transfer runs at a time, on the board named in the command, and the other
three pairs stay released. A transfer reads or writes one byte register of a
device with a 7-bit address.

=========  ================================================================
Transfer   Sequence on the bus
=========  ================================================================
write      START, device address + W, register address, data, STOP
read       START, device address + W, register address, repeated START,
           device address + R, data from the device answered with NACK, STOP
=========  ================================================================

The master checks the acknowledge of every byte it sends. At the first
missing acknowledge it sends STOP, sets the no-acknowledge bit and records
which byte failed. SCL is never read back, so a device that stretches the
clock is not supported.

Every bit takes four quarters of 63 oscillator cycles (2.52 µs each, 99.2 kHz
in all): SCL is pulled low, SDA is set, SCL is released, and SDA is sampled
at the start of the fourth quarter. SCL is therefore low and high for 5.04 µs
each, above the 4.7 µs and 4.0 µs of standard mode. SDA falls one quarter
into a START and SCL falls three quarters later (7.56 µs hold). A STOP releases
SDA two quarters after SCL and then keeps the bus free for a whole bit
(10.08 µs) before the master goes idle. A write takes 1 + 27 + 1 + 1 bits
(0.30 ms) and a read 1 + 18 + 2 + 18 + 1 + 1 bits (0.41 ms).

For example, to read register 0x17 of device 0x52 on board 2, software
writes 0x020017D2 (board 2, register 0x17, read, device 0x52) to
``FE_I2C_COMMAND``, reads
``FE_I2C_STATUS`` until bit 0 is clear, and finds the byte in bits 15:8 if
bit 2 is clear.

=======  ========================  ======  =====  ==========================================
Address  Name                      Access  Reset  Fields
=======  ========================  ======  =====  ==========================================
0x0040   ``FE_I2C_COMMAND``        RW      0      6:0 device address, 7 read (1) or write
                                                  (0), 15:8 register address, 23:16 write
                                                  data, 25:24 board. A write starts the
                                                  transfer unless one is running.
0x0041   ``FE_I2C_STATUS``         RO      0      0 busy, 1 done, 2 no acknowledge,
                                                  3 command ignored (written while busy),
                                                  5:4 byte not acknowledged (0 device
                                                  address, 1 register address, 2 write
                                                  data, 3 device address of the read),
                                                  15:8 read data
0x0042   ``LED_CONTROL``           RW      0      0 lamp test (both LEDs on), 1 dark (both
                                                  off, wins over the lamp test)
=======  ========================  ======  =====  ==========================================

Addresses 0x0043 to 0x004F are unmapped and answer bad address. A command
written while a transfer runs is dropped, answered done and flagged in bit 3.
Bits 1 to 5 are cleared by the next accepted command, and bit 0 reads 1 from
the cycle after the command write. Bits 15:8 keep the byte of the last
successful read.

Status LEDs
~~~~~~~~~~~

The two LEDs on the bottom bank show the state of the trigger at a glance.

==========  ======================================================
LED         Shows
==========  ======================================================
``led[0]``  lit while trigger words leave valid (the valid bit of
            the last word, through two oscillator flip-flops)
``led[1]``  lit while the reference is the bunch clock, blinking
            slowly (0.75 Hz) while the bunch clock is present but
            not in use (qualifying, forced to the crystal or
            automatic switching off), and fast (3 Hz) while the
            bunch clock is missing
==========  ======================================================

Both LEDs are dark during the power-on reset. ``LED_CONTROL`` overrides
them for a lamp test or for a dark detector hall.

Monitoring in the pipeline domain
---------------------------------

Sixty-four hits, 33 lane flags, 64 amplitudes and up to 16 clusters arrive
every crossing, in three pipeline cycles. An EBR can do one read and one
write per cycle, so it can take at most three read-modify-write updates per
crossing. We therefore split the work by what each count needs:

* Rates and error counts must see every event. Each strip and lane counts in
  a 4-bit counter in logic, and a sweep moves the counters one at a time into
  32-bit sums in EBR.
* Histograms only need a fair sample. Each takes one update per memory per
  crossing, on a rotation that is prime to the orbit, and so never stalls.

Every memory has one port left for register reads. A read waits for a cycle
in which its memory has no update, and no update ever waits for a read.

Hit rates
~~~~~~~~~

A strip has a hit in a crossing when its hit charge is non-zero. Each strip
adds its hits to a 4-bit counter. A sweep of 66 pipeline cycles (22
crossings) visits strips 0 to 63 in order in its first 64 cycles, adds each
counter to the strip's sum and restarts the counter. The last two cycles are
left for register reads. A strip can peak at most every other crossing, so a
counter sees at most 11 hits between two flushes, and four bits suffice.

A window is ``HIT_WINDOW`` whole sweeps (default 1,822 sweeps, 1.0001 ms).
The memory holds two halves of 64 sums. During a window the sums are written
into one half, and the other half holds the last completed window. At the end
of a window the halves swap and ``HIT_WINDOW_COUNT`` advances. Every strip is
therefore counted over exactly ``22 × HIT_WINDOW`` crossings, but the window
of strip ``s`` is shifted against that of strip 0 by ``s`` pipeline cycles,
less than one sweep. A window of 2^24 sweeps holds at most 1.8 × 10^8 hits, so
a sum never overflows.

The rate of strip ``s`` is ``HIT_COUNT[s] / (22 × HIT_WINDOW × 24.95 ns)``.
For example, 90 hits with the default window are 90 kHz.

A read of ``HIT_COUNT`` always sees the last completed window, never one in
progress, and all 64 strips come from the same window as long as
``HIT_WINDOW_COUNT`` reads the same before and after them. A restart
(``MONITOR_CLEAR`` bit 2) makes the counts read zero at once and starts a
new window at the next sweep boundary. The hits already in the counters
then count towards the new window, so it can include up to 22 crossings
from before the restart. ``HIT_WINDOW`` written during a window takes effect
at the next sweep boundary, and a value at or below the sweeps already done
ends the window there.

Lane error counts
~~~~~~~~~~~~~~~~~

A lane counts a crossing when its error flag (``lane_error``, and
``timing_error`` for the timing lane) is set at the frame store read. The
scheme is that of the hit rates, with 33 counters, a sweep of 36 cycles (12
crossings) and three idle cycles, and one cumulative count per lane instead
of windows. A lane that fails every crossing reaches 2^31 after 53.6 s, and
its count stops there.

A read sees every errored crossing up to the lane's last flush, so it can
miss up to two sweeps (24 crossings) before the read. A clear
(``MONITOR_CLEAR`` bit 3) zeroes the counters at once and kills the flushes
in flight. The first flush of each lane after the clear writes its count
afresh, and every lane reads zero until the whole sweep after the clear has
been written (at most 72 cycles). After a clear a lane counts exactly the
crossings read after it, give or take the crossing read in the cycle of the
clear.

Amplitude histograms
~~~~~~~~~~~~~~~~~~~~

Each strip has a histogram of its raw 6-bit amplitude, as received, before
pedestal subtraction: 64 bins of 32 bits for each of the 64 strips. The four
boards have their own memories (two EBR each) and work in parallel. In every
crossing each board takes the strip at the current step of a 17-step
rotation, step ``k`` being strip ``16b + k`` and step 16 idle, so one strip of
each board is sampled per crossing and every strip once in 17 crossings
(2.36 MHz). A sample whose lane has its error flag set is skipped. Seventeen
is prime to the orbit lengths (3,564 and 924), so over successive orbits every
strip is sampled at every bunch position.

A bin stops at 2^31, which a single bin of a quiet strip reaches after 910 s.
The amplitudes are read 64 bins at a time: ``AMPLITUDE_STRIP`` selects the
strip, and ``AMPLITUDE_BIN[a]`` at 0x0580 + ``a`` holds the samples with
amplitude ``a``.

Cluster histograms
~~~~~~~~~~~~~~~~~~

The multiplicity histogram counts every crossing in bin ``N``
(``record_total``, the number of clusters found including those beyond the
sixteenth). Bin 0 of a quiet detector grows at 40.08 MHz and stops at 2^31
after 53.6 s, while the other bins keep counting.

The charge and width histograms take one sorted record per crossing. A
17-step rotation gives the position (step 16 idle), and the record at that
position is taken if it holds a cluster. Every kept cluster is thus sampled
with the same probability, one in 17, whatever its rank, so the histograms
are not biased towards large clusters. The charge bin is ``min(Q >> 4,
255)``, the same clamp as the trigger word. The width bin is ``w - 1`` from
the record.

Charge and multiplicity share one memory and are updated in the two cycles
after the record strobe, and width has its own memory. Both leave at least
one cycle per crossing for reads.

=====  ==========================================  =======================
Page   Histogram                                   Bin ``i`` of the page
=====  ==========================================  =======================
0-3    cluster charge, 256 bins of 16 units        ``min(Q >> 4, 255)`` =
                                                   ``64 × page + i``
4      cluster width                               ``w - 1 = i``
5      cluster multiplicity, every crossing        ``N = i``
6-7    none                                        reads as zero
=====  ==========================================  =======================

Enable, clear and reset
~~~~~~~~~~~~~~~~~~~~~~~

``MONITOR_CONTROL`` bit 0 starts and stops the sampling of the amplitude and
cluster histograms. Rates and error counts always run. A clear of the
amplitude or cluster histograms writes zero to every bin, one a cycle (1,024
cycles, 8.5 µs for the amplitudes, 512 for the clusters), and samples taken
meanwhile are dropped. A read during a clear returns the old value or zero.
A reset of the pipeline domain clears every count and histogram in the same
way and restarts the rate window. Two read strobes (or record strobes) closer
than three cycles, which can only happen when the frame read changes phase,
are not sampled, because the second update could meet the first in flight.

Pipeline-domain registers
~~~~~~~~~~~~~~~~~~~~~~~~~

All counts and bins are 32 bits wide. A write to a read-only register, and any
access to an address of 0x0500 to 0x05FF that is not listed, answers bad
address. A read of a count or bin is answered within 70 cycles (the longest
wait for an idle slot plus the memory pipeline), well inside the 255 cycles
of the bridge.

==============  ==========================  ======  ==========  ==================================
Address         Name                        Access  Reset       Fields
==============  ==========================  ======  ==========  ==================================
0x0500          ``MONITOR_CONTROL``         RW      0x00000001  0 histograms enabled
0x0501          ``MONITOR_STATUS``          RO      --          0 amplitude clear running,
                                                                1 cluster clear running,
                                                                2 hit counts valid, 3 hit-rate
                                                                restart pending
0x0502          ``MONITOR_CLEAR``           WO      --          0 clear the amplitude histograms,
                                                                1 clear the cluster histograms,
                                                                2 restart the hit-rate window,
                                                                3 clear the lane error counts
0x0503          ``HIT_WINDOW``              RW      1822        23:0 hit-rate window in sweeps of
                                                                22 crossings (0 reads back as 0
                                                                and counts as 1)
0x0504          ``HIT_WINDOW_COUNT``        RO      0           31:0 windows completed since the
                                                                last restart
0x0505          ``AMPLITUDE_STRIP``         RW      0           5:0 strip shown at 0x0580
0x0506          ``CLUSTER_PAGE``            RW      0           2:0 page shown at 0x05C0
0x0510 + l      ``LANE_ERROR_COUNT[l]``     RO      0           crossings with lane ``l`` errored,
                                                                stopping at 2^31 (``l`` = 0 to 31,
                                                                32 is the timing lane)
0x0540 + s      ``HIT_COUNT[s]``            RO      0           hits on strip ``s`` in the last
                                                                completed window
0x0580 + a      ``AMPLITUDE_BIN[a]``        RO      0           samples of strip
                                                                ``AMPLITUDE_STRIP`` with raw
                                                                amplitude ``a``, stopping at 2^31
0x05C0 + i      ``CLUSTER_BIN[i]``          RO      0           bin ``i`` of page
                                                                ``CLUSTER_PAGE``, stopping at 2^31
==============  ==========================  ======  ==========  ==================================

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Read of a histogram bin in the crossing in which it is updated
     - The value before or after that update, order free. The read is one
       memory read, so it is never torn.
   * - Read of ``HIT_COUNT`` while a window ends
     - The completed window before or the one just completed, order free.
       ``HIT_WINDOW_COUNT`` tells them apart.
   * - Read of ``LANE_ERROR_COUNT`` while errors come
     - Includes every errored crossing read more than 24 crossings before
       the read, and possibly some later ones.
   * - Restart of the window, clear of the lanes or of a histogram while the
       trigger runs
     - As described above. The trigger path is not touched.
   * - ``FE_I2C_COMMAND`` written while a transfer runs
     - The command is dropped, the access is answered done, and
       ``FE_I2C_STATUS`` bit 3 is set.
   * - ``SUPERVISION_CLEAR`` in the cycle of a lock loss
     - The clear wins and that loss is not counted.
   * - Access to 0x0015 to 0x001F or 0x0040 to 0x004F during a relock
     - Answered normally, because the oscillator domain keeps running.

Clock crossings
---------------

=====================  ===========  ====================  ==================================
From                   To           Data                  Method
=====================  ===========  ====================  ==================================
each measured clock    oscillator   prescaler toggle      two flip-flops, a level lasts at
                                                          least 16 source cycles
pipeline               oscillator   valid bit for the     two flip-flops
                                    LED
``fe_sda[b]`` pads     oscillator   I2C data              two flip-flops
=====================  ===========  ====================  ==================================

The toggles and the LED level are single bits, so their routed delay needs
no bound beyond the usual 8 ns for a two-flip-flop level.

Resources and timing
--------------------

The figures come from ``make monitor-ooc`` (synthesis with ``synth_ecp5
-nowidelut`` and placement and routing out of context on seeds 1 to 3). The
record is ``runs/2026-12-20-monitor-out-of-context/README.md``.

=============================  =======  =====  =======  ====================
Unit                           LUT4     CCU2C  DP16KD   Fmax, seeds 1 to 3
=============================  =======  =====  =======  ====================
``monitor_histograms``         2,755    221    12       166.9, 167.8, 163.3
                                                        MHz at 160 MHz
oscillator units together      547      126    0        182.8, 175.2, 204.0
                                                        MHz at 33.3 MHz
=============================  =======  =====  =======  ====================

With the existing supervisor and crossing control, timing, supervision and
monitoring take about 4,420 LUT4 (a CCU2C counted as two) against the
estimate of 3,000, and 12 EBR against 14. The hit-rate counters alone take
1,047 LUT4, about 16 per strip, for the non-zero test of the hit charge, the
4-bit counter and the 64-way selection of the sweep. Every scheme that sees
every hit needs a counter per strip, so we report the figure rather than
sample the rates.

Verification
------------

``make monitor-lint`` runs Verilator ``-Wall`` and ``read_slang`` on every
unit here, and a copy of ``monitor_lanes`` with a planted width fault must be
refused.

``make monitor-unit-test`` runs the unit benches of the histogram block and
of the oscillator-domain units (I2C master, LEDs, frequency counters and
lock-loss counts) with exact comparison against this document, and
``make monitor-unit-test-negative`` shows that their checks catch planted
faults. Both benches, their cases and their results are described in
``doc/unit_tests.rst``. Through the pins, ``make monitor-top-test`` runs the
top-level cases ``tb_monitor_histograms``, ``tb_monitor_i2c`` and
``tb_monitor_relock``, and ``make monitor-top-long`` runs
``tb_monitor_frequency`` outside CI (``doc/testbench.rst``).

``make supervisor-unit-test`` drives the clock supervisor alone: a bunch clock
that stops and returns at an arbitrary phase, the switch to the crystal and
back, qualification, the relock count, ``BUNCH_FREQUENCY`` and
``RECOVERY_TIME`` against the time the bench measures itself.
``make supervisor-unit-test-negative`` must see a supervisor whose recovery
count runs backwards caught. The top-level lost-clock cases also check
``RECOVERY_TIME`` against the measured time to the first valid word.
