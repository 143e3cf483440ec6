Register map
============

Registers are 32 bits wide at 16-bit word addresses. Each register lives in
the clock domain that uses it, and an access from the Ethernet domain reaches
it through that domain's request and acknowledge handshake
(``doc/clocks.rst``). Unused bits read as zero and ignore writes. Access
codes are RW (read and write), RO (read only), WO (write only, reads zero) and
W1C (write any value to clear). A write to an RO register, or any access to an
unmapped address, returns the status *bad address* and changes nothing.

Domains: E is the 125 MHz Ethernet domain, O the 25 MHz oscillator domain, P
the 120.24 MHz pipeline, L and R the left and right word clocks.

Identification and clocks
-------------------------

=======  ======================  ====  ======  ===========  =============================================
Address  Name                    Dom.  Access  Reset        Fields
=======  ======================  ====  ======  ===========  =============================================
0x0000   ``ID``                  E     RO      0x53545247   ASCII "STRG"
0x0001   ``VERSION``             E     RO      0x00010000   bits 31:16 major, 15:0 minor
0x0002   ``SCRATCH``             E     RW      0x00000000   free for software
0x0003   ``DOMAIN_RESET``        E     WO      --           a 1 resets that domain alone for 16 cycles
                                                            of the Ethernet clock: 0 pipeline, 1 left
                                                            word clock, 2 right word clock
0x0004   ``FRONT_END_RESET``     E     RW      0x00000000   bit ``b`` drives ``fe_reset_n[b]`` low
0x0010   ``CLOCK_STATUS``        O     RO      --           0 bunch clock present, 1 qualified (stable
                                                            100 µs), 2 on crystal, 3 left PLL lock,
                                                            4 right PLL lock, 5 pipeline PLL lock,
                                                            6 Ethernet PLL lock
0x0011   ``CLOCK_CONTROL``       O     RW      0x00000001   0 automatic switching, 1 force crystal,
                                                            2 relock the detector PLLs (self-clearing)
0x0012   ``BUNCH_FREQUENCY``     O     RO      --           bunch clock edges in the last 1 ms
                                                            (40,080 nominal)
0x0013   ``RELOCK_COUNT``        O     RO      0            detector PLL relocks since configuration
0x0014   ``RECOVERY_TIME``       O     RO      0            last time from bunch clock return to the
                                                            first valid trigger word, in µs
=======  ======================  ====  ======  ===========  =============================================

Trigger status and timing
-------------------------

=======  ======================  ====  ======  ===========  =============================================
Address  Name                    Dom.  Access  Reset        Fields
=======  ======================  ====  ======  ===========  =============================================
0x0020   ``TRIGGER_STATUS``      P     RO      0            0 valid, 1 counter synchronized, 2 left phase
                                                            ready, 3 right phase ready, 4 all strip lanes
                                                            locked once, 5 mark seen, 6 mark margin
                                                            (``d`` non-zero), 7 mark error latch
0x0021   ``FRAME_DELAY``         P     RW      3            3:0 frame store read distance, 0 to 11
                                                            (larger values are stored as 11)
0x0022   ``ORBIT_LENGTH``        P     RW      3564         11:0 crossings per orbit, a multiple of 12
0x0023   ``MARK_CONTROL``        P     RW      0x00000010   1:0 ``MARK_CYCLE`` (3 is stored as 2),
                                                            4 ``MARK_AUTO``
                                                            (cleared by the hardware when it
                                                            learns ``MARK_CYCLE``)
0x0024   ``MARK_STATUS``         P     RO      0            1:0 last ``c_obs``, 5:4 last ``d`` (two's
                                                            complement), 11:8 ``p`` at the last edge
0x0025   ``BUNCH_COUNTER``       P     RO      0            11:0 bunch counter of the crossing read
0x0026   ``CONDITION_CONTROL``   P     RW      0x00000001   0 ``CM_ENABLE``
0x0027   ``BCR_ERRORS``          P     RO      0            15:0 BCRs at a label other than 0, or at the
                                                            wrong count, saturating
0x0028   ``EVENT_COUNTER``       P     RO      0            23:0 event counter (cleared by ECR)
0x0029   ``TIMING_DISAGREE``     R     RO      0            15:0 untrusted command crossings, saturating
0x002A   ``TIMING_CRC_ERRORS``   R     RO      0            15:0 CRC errors on the timing lane, saturating
0x002B   ``TRACK_CONTROL``       R     RW      0x00000002   7:0 ``TRACK_THRESHOLD``
0x002C   ``ORBIT_COUNTER``       P     RO      0            31:0 returns of the bunch counter to zero, by
                                                            BCR or wrap, since the pipeline reset
0x002D   ``BCR_PERIOD``          P     RO      0            11:0 crossings between the last two BCRs at any
                                                            label (saturating at 4,095, 0 until two
                                                            were seen), 16 that period is not a
                                                            multiple of 12
0x002E   ``BCR_PERIOD_ERRORS``   P     RO      0            15:0 BCR periods that were not a multiple of
                                                            12, saturating
=======  ======================  ====  ======  ===========  =============================================

Error handling
--------------

=======  ========================  ====  ======  =====  ==============================================
Address  Name                      Dom.  Access  Reset  Fields
=======  ========================  ====  ======  =====  ==============================================
0x0030   ``ERROR_STATUS``          P     RO      0      0 error check result of the last crossing,
                                                        1 global input error (OR of the latches)
0x0031   ``ERROR_COUNT``           P     RO      0      31:0 crossings with at least one lane error,
                                                        saturating
0x0032   ``ERROR_LATCH``           P     RO      0      bit ``l`` for strip lane ``l``
0x0033   ``ERROR_LATCH_TIMING``    P     RO      0      0 timing lane
0x0034   ``MARGIN_LATCH``          P     RO      0      bit ``l`` for strip lane ``l`` frame store
0x0035   ``MARGIN_LATCH_OTHER``    P     RO      0      0 timing lane frame store, 1 left output
                                                        buffer, 2 right output buffer
0x0036   ``ERROR_CLEAR``           P     WO      --     any write clears 0x0030 to 0x0035 and
                                                        the mark error latch
=======  ========================  ====  ======  =====  ==============================================

Lane receivers
--------------

Lane ``n`` (0 to 31 for strip lanes, 32 for the timing lane) has four
registers at ``0x0100 + 4n``. Lanes 0 to 15 are in the L domain, lanes 16 to
32 in the R domain.

========  ======================  ======  ==========  ============================================
Address   Name                    Access  Reset       Fields
========  ======================  ======  ==========  ============================================
+0        ``LANE_STATUS``         RO      0           0 locked, 1 sweeping, 2 zeroed, 6:3 offset
                                                      ``o``, 11:8 write label, 18:12 tap,
                                                      31:24 retrain count (saturating)
+1        ``LANE_TAP``            RW      64          6:0 commissioning tap, used after
                                                      configuration and, on a reference lane, to
                                                      choose the eye
+2        ``LANE_ERRORS``         RO      0           15:0 errored frames, saturating
+3        ``LANE_WINDOW``         RO      0           6:0 first and 14:8 last tap of the chosen
                                                      window of the last sweep
========  ======================  ======  ==========  ============================================

Each side has a block of control registers, the left at 0x0190 and the right
at 0x01A0.

========  ======================  ======  ==========  ============================================
Address   Name                    Access  Reset       Fields
========  ======================  ======  ==========  ============================================
+0        ``SIDE_CONTROL``        RW      0x00000800  3:0 ``REF_OFFSET``, 15:8
                                                      ``RETRAIN_THRESHOLD``, 16 retrain all
                                                      (self-clearing)
+1        ``SIDE_STATUS``         RO      0           0 phase ready, 7:4 slips at the last lock,
                                                      8 word-clock cycle that starts a crossing
+2        ``OUTPUT_DELAY``        RW      1           3:0 output buffer read distance
+3        ``REF_LANE``            RW      0           3:0 left reference lane (left block only)
========  ======================  ======  ==========  ============================================

Conditioning
------------

==============  =======================  ======  =====  ====================================
Address         Name                     Access  Reset  Fields
==============  =======================  ======  =====  ====================================
0x0200 + s      ``PEDESTAL[s]``          RW      0      5:0 pedestal of strip ``s``
0x0240 + s      ``GAIN[s]``              RW      64     7:0 gain of strip ``s``, 64 is unity
0x0280 + b      ``THRESHOLD[b]``         RW      20     9:0 hit threshold of board ``b``
0x0284          ``STRIP_DISABLE_LOW``    RW      0      bit ``s`` disables hits on strip ``s``
0x0285          ``STRIP_DISABLE_HIGH``   RW      0      bit ``s - 32`` for strips 32 to 63
==============  =======================  ======  =====  ====================================

All conditioning registers are in the P domain. A write takes effect at the
start of the next crossing, so one crossing never sees a mix of old and new
values within one register.

Readout, Ethernet, monitoring and front-end control
---------------------------------------------------

The readout registers are at 0x0300 to 0x03FF (P domain, except
``EVENTS_SENT`` at 0x0307 in the E domain), the Ethernet registers at 0x0400 to
0x04FF (E domain) and the monitoring histograms at 0x0500 to 0x05FF (P domain).
The clock frequencies and lock-loss counts are at 0x0015 to 0x001F and the
front-end I2C master and LEDs at 0x0040 to 0x004F, both in the O domain. Their
fields are given in ``doc/readout.rst``, ``doc/ethernet.rst`` and
``doc/monitoring.rst``.
