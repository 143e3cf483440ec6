Top level
=========

``strip_trigger_top`` has exactly the ports of ``pins/pin_table.csv``. It holds
the clock generation, the resets, the register path and the crossing control,
and wires the lane sides to the strip pipeline, the readout, the Ethernet unit
and the monitoring.

Module tree
-----------

========================  =========================  ==========================================
Instance                  Module                     Contents
========================  =========================  ==========================================
``plls``                  ``clock_plls``             reference multiplexer, four EHXPLLL, feedback DCCAs
``left_edge``,            ``clock_edge``             ECLKSYNCB and CLKDIVF /3.5 of one side
``right_edge``
``resets``                ``reset_controller``       power-on reset, one reset per domain
``supervisor``            ``clock_supervisor``       bunch clock presence, qualification, switching
``mac``                   ``ethernet_mac``           RGMII MAC, ARP, ICMP, IPv4/UDP, pause, MDIO
``protocol``              ``register_protocol``      register protocol engine, stored reply
``hub``                   ``register_hub``           address decode, read-modify-write, four
                                                     ``register_bridge``
``eth_registers``         ``register_ethernet``      E-domain registers 0x0000 to 0x000F
``frequencies``           ``clock_frequency``        frequency counters of eight clocks
``osc_registers``         ``register_oscillator``    O-domain registers, lock-loss counts
``frontend``              ``frontend_control``       I2C master to the boards, status LEDs
``phase``                 ``clock_crossing_phase``   crossing phase 0 to 2 of the pipeline clock
``left_side``,            ``lane_side``              lane receivers, frame stores, output buffers
``right_side``
``reader``                ``frame_reader``           frame store read, crossing mark
``control``               ``crossing_control``       bunch and event counters, valid bit
``pipeline``              ``trigger_pipeline``       conditioning, clusters, sort, framing
``pipe_registers``        ``register_pipeline``      P-domain register file
``errors``                ``error_handling``         error check, count and latches
``readout``               ``readout_unit``           latency pipeline, stores, event builder
``monitor``               ``monitor_histograms``     hit rates, lane errors, histograms
========================  =========================  ==========================================

Clocks
------

==================  ===========  ===============================================
Net                 Frequency    Source
==================  ===========  ===============================================
``left_pll_clk``    280.56 MHz   left PLL CLKOP, to the left ECLKSYNCB
``left_clk``        80.16 MHz    left CLKDIVF, left word clock
``right_pll_clk``   280.56 MHz   right PLL CLKOP, to the right ECLKSYNCB
``right_clk``       80.16 MHz    right CLKDIVF, right word clock
``pipe_clk``        120.24 MHz   pipeline PLL CLKOP
``crossing_clk``    40.08 MHz    pipeline PLL CLKOS through a DCCA, also its feedback
``eth_clk``         125 MHz      Ethernet PLL CLKOP, also its feedback
``eth_clk_90``      125 MHz      Ethernet PLL CLKOS, 90 degrees later, for TXC
``osc_clk``         25 MHz       ``osc25_clk`` pin
``rx_clk``          125 MHz      ``rgmii_rxc`` pin
==================  ===========  ===============================================

The three detector PLLs take the output of the reference multiplexer
(``clock_reference_mux``) as reference, with ``CLKI_DIV`` = ``CLKFB_DIV`` = 1. The lane PLLs run the
VCO at 561.12 MHz (CLKOP /2, CLKOS2 /14 fed back), the pipeline PLL at 480.96
MHz (CLKOP /4, CLKOS /12 fed back), and the Ethernet PLL at 625 MHz (CLKOP and
CLKOS /5, ``CLKFB_DIV`` = 5, CLKOS phase 5 + 2/8 against 4 VCO cycles). Because
nextpnr cannot derive the outputs of a PLL with user feedback or of a CLKDIVF,
``constraints/clocks.lpf`` gives those nets their frequency. The routing run
of ``scripts/pnr.sh`` reads the placed netlist back, which keeps no clock
constraint, so ``constraints/clocks_routing.lpf`` gives the packed global clock
nets (``$glbnet$pipe_clk`` and the others) the same targets. ``make
clocks-check`` checks both files against ``constraints/timing_targets.txt``.

Each side has one ECLKSYNCB. nextpnr promotes its output to ECLK0 of both banks
of the side (6 and 7 on the left, 2 and 3 on the right) and reaches the second
bank through the neighbouring edge-clock path, so neither ECLKBRIDGECS nor a
second ECLKSYNCB is needed, and one CLKDIVF gives the word clock of the whole
side. We placed and routed a test design with 16 IDDR71B lanes in banks 6 and 7
in three forms (one ECLKSYNCB for both banks, one per bank, and ECLKBRIDGECS),
and all three routed. In the pack of the whole design nextpnr put the left lane
PLL at the upper left, the right lane PLL at the lower right, the pipeline PLL
at the lower left and the Ethernet PLL at the upper right.

The pipeline gets its crossing phase from a toggle on ``crossing_clk`` caught
on the falling edge of ``pipe_clk``, half a cycle after its launch, so the path
has half a pipeline cycle of margin for setup and for hold whatever the skew
of the two clock trees within that. Both come from one PLL, and phase 0 is the
pipeline cycle that starts at a ``crossing_clk`` edge (``doc/lanes.rst``).

Reference switching
~~~~~~~~~~~~~~~~~~~

The supervisor runs on the 25 MHz oscillator and samples a Gray counter of the
bunch clock every cycle. The bunch clock is present while the count moves
within 1 µs, so a stopped clock is seen within about 1.1 µs. It is qualified
when a 100 µs window, restarted whenever presence drops, holds 4,004 to 4,012
edges (40.08 MHz within 0.1 %, so a 40.00 MHz source is refused). ``BUNCH_FREQUENCY`` is the count over 1 ms windows.

nextpnr-ecp5 cannot route a DCSC output, so the reference is selected by a
glitch-free multiplexer in logic. Each clock gates itself with an enable that
it takes over on its own falling edge once the other has let go. After
power-on the multiplexer selects the crystal with the forced mode on. Once the
bunch clock is qualified and automatic switching is on, the forced mode is
released, and eight cycles later the select moves to the bunch clock. A lost
bunch clock moves the select back to the crystal and sets the forced mode in
the same cycle, which clears the bunch clock's enable asynchronously, because
a glitch-free switch would wait for an edge of the dead clock.
A relock written to ``CLOCK_CONTROL`` first takes the reference out of the
valid condition for 1 µs (25 oscillator cycles), so the words in flight leave
whole, and only then resets the detector PLLs for 1 µs. A forced move to the
crystal takes the same 1 µs before the select moves glitch-free. The pipeline keeps the
valid bit off for 1,280 crossings after every move to the bunch clock, while
the PLLs pull in their phase, but not after a relock, because a PLL that locks
afresh lines up at once. Every move of the select also raises
``reference_settling`` for 32 µs, and for at least 1 µs after a relock of the
detector PLLs, which keeps the lane sides from training their phase-reference
lanes while the clock moves (``doc/lanes.rst``).
``RELOCK_COUNT`` counts rises of the three detector locks after the first.
``RECOVERY_TIME`` runs from the return of the bunch clock to the first valid
trigger word.

Resets
------

Every domain reset is asserted asynchronously and released after three edges
of its own clock. The power-on reset lasts 2,048 oscillator cycles.

==============  ==========================================================
Reset           Held by
==============  ==========================================================
``rst_osc``     power-on
``rst_rx``      power-on
``rst_eth``     power-on, Ethernet PLL unlocked
``rst_left``    power-on, left PLL unlocked, ``DOMAIN_RESET`` bit 1
``rst_right``   power-on, right PLL unlocked, ``DOMAIN_RESET`` bit 2
``rst_pipe``    power-on, pipeline PLL unlocked, ``DOMAIN_RESET`` bit 0
==============  ==========================================================

``rst_crossing`` is held with ``rst_pipe`` and released on ``crossing_clk``.
The configuration registers of the L, R and P domains have their own resets,
which only power-on asserts, so pedestals, gains, taps and ``MARK_CYCLE`` are
kept over a relock or a domain reset. The register bus of a domain still
answers only while its logic reset is released.

Register path
-------------

The register protocol engine (``doc/ethernet.rst``) hands the hub one access
at a time. A read-modify-write is one access to the hub, which runs it on the
owning bus as a read and a write of ``(old & ~mask) | (data & mask)`` back to
back, with nothing between them, and replies with the old value. The hub answers addresses of the E domain on its own bus, shared by
``register_ethernet``, the MAC and the protocol engine, and bridges the O, P,
L and R domains each with a request and acknowledge toggle pair. Gaps in the
map, and E-domain addresses that no block answers within 15 cycles, are
answered as bad address by the hub. Every domain has the same bus:
``reg_strobe`` for one cycle with ``reg_write``, ``reg_addr`` and
``reg_wdata`` held, answered by one cycle of ``reg_ack`` with ``reg_rdata``, or
of ``reg_ack`` with ``reg_error``. Several blocks share the bus of the E, O and
P domains, each answering only its own addresses, and the top ORs their
answers.

Each bridge is reset as a pair. The OR of both domain resets clears the
toggles on both sides at once and is released on each side through its own
reset synchronizer, so the toggles restart together at zero and a held
request is never run twice, nor after the Ethernet side has dropped it. The hub sends a request only when the
bridge is ready, meaning both sides are out of reset and nothing is pending.
Otherwise it answers with a domain error. A target reset during an access ends
it as aborted, and so does an access that gets no acknowledge within 4,096
Ethernet cycles, after which the bridge stays closed until the acknowledge or a
target reset arrives. A target bus that gives no answer within 255 of its own
cycles is answered as bad address.

Crossing control
----------------

Commands are read with the data of their crossing. A BCR at label 0 clears the
bunch counter, and the counter becomes synchronized when the BCR falls on its
wrap at ``ORBIT_LENGTH - 1``. A BCR at any other label is ignored, and it and a
BCR at a wrong count while synchronized are counted in ``BCR_ERRORS``. The
counter loses synchronization on such a BCR or when the timing lane loses
alignment. ECR clears the event counter, and every L1A adds one after the
clear, so an L1A in the crossing of an ECR leaves the counter at 1.

The valid bit of a crossing needs the bunch clock as reference with the three
detector PLLs locked, both sides' phases ready, every strip lane locked once,
a synchronized counter and no mark error since the last good BCR. The crossing
number (bunch counter bits 6:0), the valid bit and the label wait in a
16-entry queue until the sorter hands that crossing to the framer. One write to
``ERROR_CLEAR`` also clears the mark error latch of ``TRIGGER_STATUS``.

``MARK_CONTROL`` is written by hardware once: the first mark edge with
``MARK_AUTO`` set stores ``c_obs`` in ``MARK_CYCLE`` and clears ``MARK_AUTO``.

Board pins
----------

``fe_reset_n`` follows ``FRONT_END_RESET`` (0x0004, E domain, bits 3:0, a 1
holds that board in reset, reset value 0). ``fe_scl`` and ``fe_sda`` are open
drain, driven low by the I2C master and released otherwise, and ``led`` is
described in ``doc/monitoring.rst``. ``phy_mdio`` is driven by the MDIO master
of the MAC only while it sends, and ``phy_reset_n`` is released 10.5 ms after
power-on.

Simulation models
-----------------

``sim/primitives`` holds behavioural models of EHXPLLL, DCCA, ECLKSYNCB,
ECLKBRIDGECS, CLKDIVF, DELAYF, IDDR71B, ODDR71B, IDDRX1F, ODDRX1F and
MULT18X18D with the ports of the Yosys ECP5 cell library. The PLL model takes
its lock time from ``+pll_lock_us`` (default 15,000 µs), and the first lock
after configuration from ``+pll_first_lock_us`` if given. The lock time
belongs to the sysCLOCK PLL Timing table of the ECP5 and ECP5-5G Family Data
Sheet, but we could not read the value from any source we had, so the default
is an assumed maximum that must be checked against that table. After a
glitch-free switch the model keeps its lock and pulls the phase by 10 ps per
reference edge, so a 3.1 ns step takes about 8 µs.

Checks and runs
---------------

``make top-lint`` first checks that ``rtl/files.f`` names every file of
``rtl/`` once and nothing else, and failed as expected on a copy with one file
missing and one absent file added. It then runs Verilator ``--lint-only -Wall``
and ``read_slang`` over the list with ``strip_trigger_top`` on top. Read_slang
needs the cell library as ``-v`` file with ``--empty-blackboxes`` to keep the
primitives as black boxes.

The pack of the whole design at 151ab34 (``make synth pack``, synthesis with
``-nowidelut`` and the carry map below) takes the figures below, and so does
b18d787, whose carry map differs only in the spare halves' C and D inputs:

==================  ===============  =====
Resource            Used             Share
==================  ===============  =====
TRELLIS_COMB        60,817 / 83,640  73 %
TRELLIS_FF          45,380 / 83,640  54 %
DP16KD              135 / 208        65 %
MULT18X18D          88 / 156         56 %
EHXPLLL             4 / 4            100 %
IOLOGIC, SIOLOGIC   39, 11
CLKDIVF, ECLKSYNCB  2, 2
==================  ===============  =====

Carry chains
~~~~~~~~~~~~

nextpnr gives a carry chain a whole CCU2C of its own (two logic cells) to feed
its first carry-in whenever that input is connected, even to a constant, and
another for its last carry-out whenever that port is connected, even to a net
that nothing reads. With the stock Yosys mapping every chain had a feed-in,
and at ba0553a the packer added 3,160 such cells (6,320 logic cells, 68,465 in
all). ``scripts/synth.sh`` therefore maps every ``$alu`` wider than four bits
with ``scripts/carry_map.v``, which puts the carry-in into the lowest half of
the chain. That half has a LUT output of zero and the carry-in as its generate
term, so its own carry-in can stay open, and the bits follow one position up.
Where this leaves the upper half of the last cell free, that half passes the
top carry-out to its sum output for logic to read. ``scripts/carry_trim.py``
then opens unread carry-outs, and constant carry-ins that cannot reach an
output, in the netlist that nextpnr reads. At 7084ef4 the packer added 183
feed cells, for the chains whose carry-out logic reads at an odd width and for
the few chains that the map leaves to the stock mapping, and at 151ab34 it
adds 53.

The spare upper half of a chain's last cell, where the map leaves one, has a
LUT of zero. Its C and D inputs are tied high, not low: nextpnr leaves a high
LUT input unrouted but routes a low C or D input of a carry cell from its
ground net. With them tied low, the packed netlist of 151ab34 put 1,602 such
inputs of 801 spare halves on the ground net, which then had 2,324 sinks and
was routed like any signal net; tied high, 722 sinks remain, none of them a
carry input (``runs/2026-12-21-full-pnr-11``).

``make carry-check`` proves the map equal to Yosys' generic ``$alu`` on 325
cases (widths 5 to 16, signed and unsigned, operands of other widths, a free,
constant or zero carry-in and B inversion) by SAT over the CCU2C simulation
model, and packs ``tests/cases/carry/chains.sv`` to check that nextpnr adds a
feed cell only where logic reads a carry-out and takes no carry C or D input
from the ground net. It failed as expected with a wrong generator LUT (37 of
109 quick cases proved), with the stock mapping (seven feed cells where two
were due) and with the spare halves' C and D tied low (six grounded inputs). The unit runs out of context in
``mk/*.mk`` still synthesize with the stock mapping, apart from the
conditioning, readout, cluster finder and lane sides. ``make netlist-smoke``
reads the netlist before the trim (``strip_trigger_top_mapped.json``),
because Yosys will not read back an output port tied to ``x``; the trim
only opens ports that nothing reads or that cannot reach an output.

The split by unit and the place and route of that netlist are in
``runs/2026-12-21-full-pnr-10``; ``make area-report`` prints the split of the
current netlist, and the first routed images are in
``runs/2026-12-21-full-pnr-11`` and ``runs/2026-12-21-full-pnr-12``. A full place and route of a netlist
with a DCSC stopped in the router: nextpnr-ecp5 0.11.1 finds no route from the
DCSC output. A ten-line design with one DCSC and a few flip-flops fails the
same way (router1 asserts, router2 reports no route from ``G_DCSOUT_DCS1``),
while the same design with a LUT multiplexer in place of the DCSC routes to
three PLL inputs. The reference select is therefore the multiplexer in logic
of ``rtl/clock_reference_mux.sv``, and the image uses no DCSC.
