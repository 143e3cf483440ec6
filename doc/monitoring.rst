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

Oscillator-domain registers
---------------------------

These extend the clock registers 0x0010 to 0x0014 of ``doc/registers.rst``.
Every frequency register holds the number of edges of its clock in the last
completed gate of 400,000 oscillator cycles (16 ms), divided by 16, which is
the frequency in kHz. Bits 31:24 of all eight hold the same gate number, so
values read with the same gate number belong to the same gate.

=======  ========================  ======  =====  ==========================================
Address  Name                      Access  Reset  Fields
=======  ========================  ======  =====  ==========================================
0x0015   ``FREQUENCY_BUNCH``       RO      0      19:0 bunch clock in kHz (40,080),
                                                  31:24 gate number
0x0016   ``FREQUENCY_CRYSTAL``     RO      0      19:0 crystal in kHz (40,080), 31:24 gate
0x0017   ``FREQUENCY_LEFT``        RO      0      19:0 left word clock in kHz (80,160),
                                                  31:24 gate
0x0018   ``FREQUENCY_RIGHT``       RO      0      19:0 right word clock in kHz (80,160),
                                                  31:24 gate
0x0019   ``FREQUENCY_PIPELINE``    RO      0      19:0 pipeline clock in kHz (120,240),
                                                  31:24 gate
0x001A   ``FREQUENCY_CROSSING``    RO      0      19:0 crossing clock in kHz (40,080),
                                                  31:24 gate
0x001B   ``FREQUENCY_ETHERNET``    RO      0      19:0 Ethernet clock in kHz (125,000),
                                                  31:24 gate
0x001C   ``FREQUENCY_RECEIVE``     RO      0      19:0 PHY receive clock in kHz (125,000 at
                                                  1000BASE-T), 31:24 gate
0x001D   ``PLL_LOCK_LOSSES``       RO      0      7:0 left, 15:8 right, 23:16 pipeline,
                                                  31:24 Ethernet PLL, each saturating at 255
0x001E   ``PLL_LOCK_LATCH``        RO      0      bit 0 left, 1 right, 2 pipeline, 3 Ethernet
                                                  PLL lost lock since the last clear
0x001F   ``SUPERVISION_CLEAR``     WO      --     any write clears ``PLL_LOCK_LOSSES`` and
                                                  ``PLL_LOCK_LATCH``
=======  ========================  ======  =====  ==========================================

Front-end slow control
----------------------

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
                                                  address, 1 register address, 2 write data,
                                                  3 device address of the read),
                                                  15:8 read data
0x0042   ``LED_CONTROL``           RW      0      0 lamp test (both LEDs on), 1 dark (both
                                                  off, wins over the lamp test)
=======  ========================  ======  =====  ==========================================

Addresses 0x0043 to 0x004F are unmapped and answer bad address.

Pipeline-domain monitoring registers
------------------------------------

All counts and bins are 32 bits wide. A write to a read-only register, and any
access to an address of 0x0500 to 0x05FF that is not listed, answers bad
address.

==============  ==========================  ======  ==========  ==================================
Address         Name                        Access  Reset       Fields
==============  ==========================  ======  ==========  ==================================
0x0500          ``MONITOR_CONTROL``         RW      0x00000001  0 histograms enabled, 1 amplitude
                                                                source (0 raw samples, 1 shaped
                                                                samples)
0x0501          ``MONITOR_STATUS``          RO      --          0 amplitude clear running,
                                                                1 cluster clear running,
                                                                2 hit counts valid, 3 hit-rate
                                                                restart pending
0x0502          ``MONITOR_CLEAR``           WO      --          0 clear the amplitude histograms,
                                                                1 clear the cluster histograms,
                                                                2 restart the hit-rate window,
                                                                3 clear the lane error counts
0x0503          ``HIT_WINDOW``              RW      1215        23:0 hit-rate window in sweeps of
                                                                33 crossings (0 is taken as 1)
0x0504          ``HIT_WINDOW_COUNT``        RO      0           31:0 windows completed since the
                                                                last restart
0x0505          ``AMPLITUDE_STRIP``         RW      0           5:0 strip shown at 0x0580
0x0506          ``CLUSTER_PAGE``            RW      0           2:0 page shown at 0x05C0
0x0510 + l      ``LANE_ERROR_COUNT[l]``     RO      0           crossings with lane ``l`` errored,
                                                                saturating (``l`` = 0 to 31, 32
                                                                is the timing lane)
0x0540 + s      ``HIT_COUNT[s]``            RO      0           hits on strip ``s`` in the last
                                                                completed window
0x0580 + a      ``AMPLITUDE_BIN[a]``        RO      0           samples of strip
                                                                ``AMPLITUDE_STRIP`` in bin ``a``,
                                                                saturating
0x05C0 + i      ``CLUSTER_BIN[i]``          RO      0           bin ``i`` of page
                                                                ``CLUSTER_PAGE``, saturating
==============  ==========================  ======  ==========  ==================================

The cluster pages are:

====  ==========================================  =======================
Page  Histogram                                   Bin ``i`` holds
====  ==========================================  =======================
0-3   cluster charge, 256 bins of 16 units        ``min(Q >> 4, 255)`` =
                                                  ``64 × page + i``
4     cluster width                               ``w - 1 = i``
5     cluster multiplicity, every crossing        ``N = i``
6-7   none                                        reads as zero
====  ==========================================  =======================
