Unit testbenches
================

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

Known faults of the RTL
~~~~~~~~~~~~~~~~~~~~~~~

Two faults against ``doc/monitoring.rst`` were found. The default runs allow
each and count it, and ``+strict_reset`` and ``+strict_status`` check the
documented behaviour. ``make monitor-unit-known-faults`` runs the strict
checks and passes while both faults are still there. Once the RTL is fixed it
fails, and the strict checks should become the default.

*Lane counts lose the first sweep after a reset.* A reset is to clear the
lane counts in the same way as ``MONITOR_CLEAR`` bit 3, after which a lane
counts every crossing read after it. In ``monitor_lanes`` a reset sets
``clear_slot`` to 35, so the whole second sweep after the reset is written
afresh and overwrites the counts flushed in the first one. Lane ``l`` thereby
loses the errors read before its first flush, up to 11 crossings for lane
32. With every lane in error on every crossing, ``LANE_ERROR_COUNT[32]`` reads 632 where 642
crossings were read after the reset, and ``LANE_ERROR_COUNT[5]`` reads 641.
The second sweep should only be fresh after a clear.

*Status shows neither busy nor done for one cycle.* ``frontend_control`` sets
``done`` from ``busy_before && !busy``, one cycle after the I2C master drops
``busy``. A ``FE_I2C_STATUS`` read in that cycle gives bits 1:0 = 00 after a
command, and software following the document stops polling and takes the
transfer as not done. Polling back to back hit it 17 times in the i2c test.
Setting ``done`` in the cycle in which the master ends, or reading bit 1 as
``done || (busy_before && !busy)``, would close the gap.

Not checked
~~~~~~~~~~~

* The stops at 2^31 (53.6 s for a lane or bin 0, 910 s for an amplitude bin),
  which would take far too long to simulate.
* That ``MONITOR_STATUS`` bit 3 is set after a restart. It is set for less
  than a sweep, so a read may miss it, and only its clearing is required.
* Crossings closer than three cycles, which are not to be sampled.
* The SDA sample point of the I2C master, and lock drops shorter than two
  cycles, which may go unseen.
