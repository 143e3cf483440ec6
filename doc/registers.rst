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
                                                            first valid trigger word, in µs. The first
                                                            appearance of the bunch clock after the
                                                            power-on reset counts as a return.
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
0x0029   ``TIMING_DISAGREE``     R     RO      0            15:0 untrusted command crossings, counted
                                                            while the timing lane is locked, including
                                                            the words moved by the right side's divider
                                                            slips after each lock, saturating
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
+2        ``LANE_ERRORS``         RO      0           15:0 frames with a CRC or A-pattern error
                                                      while the lane is locked, saturating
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

Readout
-------

The readout unit answers 0x0300 to 0x03FF in the P domain, except
``EVENTS_SENT``, which the MAC counts in the E domain. Addresses 0x030B to
0x03FF answer bad address. The fields are explained in ``doc/readout.rst``.

========  ==========================  ====  ======  ==========  ============================================
Address   Name                        Dom.  Access  Reset       Fields
========  ==========================  ====  ======  ==========  ============================================
0x0300    ``READOUT_CONTROL``         P     RW      0           0 readout enable, 1 ``INPUT_READOUT_MODE``
0x0301    ``READOUT_LATENCY``         P     RW      100         9:0 crossings, a larger value sets 1,000
0x0302    ``READOUT_WINDOW``          P     RW      0x00000104  3:0 ``WINDOW_LENGTH`` (0 reads as 1, above
                                                                8 as 8), 10:8 ``WINDOW_BEFORE``
0x0303    ``LANE_MASK``               P     RW      0           bit ``l`` masks the raw samples of strip
                                                                lane ``l``
0x0304    ``READOUT_VETO``            P     RW      0           8:0 crossings, a larger value sets 256
0x0305    ``SECDED_CORRECTED``        P     RO      0           31:0 corrected words, saturating
0x0306    ``SECDED_UNCORRECTABLE``    P     RO      0           31:0 uncorrectable words, saturating
0x0307    ``EVENTS_SENT``             E     RO      0           31:0 readout datagrams sent, overflow
                                                                records included, saturating
0x0308    ``ACCEPTS_DROPPED``         P     RO      0           31:0 accepts not stored, saturating
0x0309    ``STORE_OCCUPANCY``         P     RO      0           8:0 slices in use, 25:16 events held
0x030A    ``SECDED_INJECT``           P     RW      0           6:0 first bit, 14:8 second bit, 15 flip the
                                                                second bit too, 20:16 word, 31 armed
                                                                (cleared once the flip is stored)
========  ==========================  ====  ======  ==========  ============================================

Ethernet
--------

The MAC answers 0x0400 to 0x04FF, except 0x040A and 0x040B, which belong to
the protocol engine. Addresses 0x040F to 0x04FF answer bad address. The
address registers, ``MDIO_COMMAND`` and ``RX_DELAY`` keep their values through
an Ethernet-domain reset, and the counters restart at 0. The fields are
explained in ``doc/ethernet.rst``.

========  ==========================  ====  ======  ==========  ============================================
Address   Name                        Dom.  Access  Reset       Fields
========  ==========================  ====  ======  ==========  ============================================
0x0400    ``MAC_HIGH``                E     RW      0x00000200  15:0 first two bytes of the MAC address
0x0401    ``MAC_LOW``                 E     RW      0x00000001  31:0 last four bytes
0x0402    ``IP_ADDRESS``              E     RW      0xC0A8010A  board address, 192.168.1.10
0x0403    ``DEST_IP``                 E     RW      0xC0A80101  readout destination, 192.168.1.1
0x0404    ``DEST_MAC_HIGH``           E     RW      0x0000FFFF  15:0 first two bytes of the destination MAC
0x0405    ``DEST_MAC_LOW``            E     RW      0xFFFFFFFF  31:0 last four bytes
0x0406    ``DEST_PORT``               E     RW      5122        15:0 readout destination port
0x0407    ``PAUSE_STATUS``            E     RO      0           0 paused now, 31:16 pause frames received
0x0408    ``PAUSE_TIME``              E     RO      0           31:0 time paused since reset, µs
0x0409    ``FRAMES_DROPPED``          E     RO      0           31:0 frames received and not acted on
0x040A    ``SESSION``                 E     RO      0           15:0 current session, 16 synchronized
0x040B    ``PROTOCOL_REJECTS``        E     RO      0           15:0 bad-sequence answers, 31:16
                                                                not-synchronized answers
0x040C    ``MDIO_COMMAND``            E     RW      0           26 write, 25:21 PHY address, 20:16 register,
                                                                15:0 write data. A write starts a
                                                                transaction unless one runs.
0x040D    ``MDIO_STATUS``             E     RO      0           31 busy, 15:0 data of the last read
0x040E    ``RX_DELAY``                E     RW      0           6:0 receive delay taps wanted, 22:16 (RO)
                                                                taps applied now
========  ==========================  ====  ======  ==========  ============================================

Clock monitoring and front-end control
--------------------------------------

These share the O-domain bus with the clock registers above. The eight
frequency registers carry the same gate number, so values read with the same
gate number belong to the same 16 ms gate. Addresses 0x0043 to 0x004F answer
bad address. The fields are explained in ``doc/monitoring.rst``.

========  ==========================  ====  ======  ==========  ============================================
Address   Name                        Dom.  Access  Reset       Fields
========  ==========================  ====  ======  ==========  ============================================
0x0015    ``FREQUENCY_BUNCH``         O     RO      0           19:0 kHz, 31:24 gate number
0x0016    ``FREQUENCY_CRYSTAL``       O     RO      0           as 0x0015, crystal
0x0017    ``FREQUENCY_LEFT``          O     RO      0           as 0x0015, left word clock
0x0018    ``FREQUENCY_RIGHT``         O     RO      0           as 0x0015, right word clock
0x0019    ``FREQUENCY_PIPELINE``      O     RO      0           as 0x0015, pipeline clock
0x001A    ``FREQUENCY_CROSSING``      O     RO      0           as 0x0015, crossing clock
0x001B    ``FREQUENCY_ETHERNET``      O     RO      0           as 0x0015, Ethernet clock
0x001C    ``FREQUENCY_RECEIVE``       O     RO      0           as 0x0015, PHY receive clock
0x001D    ``PLL_LOCK_LOSSES``         O     RO      0           7:0 left, 15:8 right, 23:16 pipeline, 31:24
                                                                Ethernet PLL, each stopping at 255
0x001E    ``PLL_LOCK_LATCH``          O     RO      0           3:0 lock lost since the last clear, in the
                                                                order of 0x001D
0x001F    ``SUPERVISION_CLEAR``       O     WO      --          any write clears 0x001D and 0x001E
0x0040    ``FE_I2C_COMMAND``          O     RW      0           6:0 device address, 7 read, 15:8 register
                                                                address, 23:16 write data, 25:24 board
0x0041    ``FE_I2C_STATUS``           O     RO      0           0 busy, 1 done, 2 no acknowledge, 3 command
                                                                ignored, 5:4 byte not acknowledged, 15:8
                                                                read data
0x0042    ``LED_CONTROL``             O     RW      0           0 lamp test, 1 dark
========  ==========================  ====  ======  ==========  ============================================

Monitoring histograms
---------------------

The monitoring block answers 0x0500 to 0x05FF in the P domain, and addresses
not listed here answer bad address. The fields are explained in
``doc/monitoring.rst``.

========  ==========================  ====  ======  ==========  ============================================
Address   Name                        Dom.  Access  Reset       Fields
========  ==========================  ====  ======  ==========  ============================================
0x0500    ``MONITOR_CONTROL``         P     RW      0x00000001  0 histograms enabled
0x0501    ``MONITOR_STATUS``          P     RO      --          0 amplitude clear running, 1 cluster clear
                                                                running, 2 hit counts valid, 3 hit-rate
                                                                restart pending
0x0502    ``MONITOR_CLEAR``           P     WO      --          0 amplitude, 1 cluster histograms, 2
                                                                restart the hit-rate window, 3 lane error
                                                                counts
0x0503    ``HIT_WINDOW``              P     RW      1822        23:0 hit-rate window in sweeps of 22
                                                                crossings (0 reads back as 0 and counts
                                                                as 1)
0x0504    ``HIT_WINDOW_COUNT``        P     RO      0           31:0 windows completed
0x0505    ``AMPLITUDE_STRIP``         P     RW      0           5:0 strip shown at 0x0580
0x0506    ``CLUSTER_PAGE``            P     RW      0           2:0 page shown at 0x05C0
0x0510+l  ``LANE_ERROR_COUNT[l]``     P     RO      0           errored crossings of lane ``l`` (32 is the
                                                                timing lane)
0x0540+s  ``HIT_COUNT[s]``            P     RO      0           hits on strip ``s`` in the last window
0x0580+a  ``AMPLITUDE_BIN[a]``        P     RO      0           samples of amplitude ``a``
0x05C0+i  ``CLUSTER_BIN[i]``          P     RO      0           bin ``i`` of the page
========  ==========================  ====  ======  ==========  ============================================

Gaps in the map
---------------

Addresses outside the domain ranges (0x0050 to 0x00FF, 0x0188 to 0x018F,
0x01B0 to 0x01FF and everything from 0x0600 up) are answered bad address by
the hub at once. Inside a domain range, each block answers bad address for
the unmapped addresses of its own block. Addresses 0x0037 to 0x003F belong
to the P domain but to no block, so they get no answer on their bus and are
answered bad address by the bridge after 255 pipeline cycles.
