PKTZ Integration Notes
======================

The card carries two PKTZ instances, one for each 100G port. Each sits
between the video DMA on its west side and the transmit queue on its east
side, with the fabric's completion bus passing through it from north to
south and the register ring entering from the south. This note says what
each neighbor must do for the block to work as the PKTZ Interface document
specifies.

Clocks and resets
-----------------

==============  ========  ===================  ======================================
Port            Period    Source               Notes
==============  ========  ===================  ======================================
``core_clk``    941 ps    card core clock      enters at the middle of the west edge
``fab_clk``     1,250 ps  fabric clock         enters on the north edge beside the bus
``ring_clk``    10 ns     register ring clock  enters with the ring pins on the south
==============  ========  ===================  ======================================

The three clocks are asynchronous to each other, and the block needs no
phase relation between them. In scan shift every clock port is driven at
10 ns with ``scan_en`` and ``test_mode`` high.

``core_rst_n`` and ``ring_rst_n`` are active low and may be asserted and
released at any time. Each must stay low for at least 30 ns (three
``ring_clk`` periods) with the clocks running. Either reset may be used
alone. There is no fabric reset port.

``ring_node_id`` is a strap. Tie it to a different value on each instance,
and never to a value that another node on the same ring uses.

Boundary figures
----------------

The first outline's figures in this section come from run r31 (commit
7450182), its SIGNOFF PASS with the RTL of commit 5ccd8c2. The narrow
outline's come from run r27 (commit 676e652), its first sign-off, of the
RTL before commit 5ccd8c2, which passed every check but one: the port
register skew of ``core_clk`` at SS (below). The narrow outline has not
been signed off with the RTL of commit 5ccd8c2, so its figures will change.

Port budgets count from each clock's mean arrival at the block's registers.
The neighbor must meet the budgets below at its side of each port. They are
the same for both outlines.

==============================  ==========  =============  =============
Ports                           Clock       Input delay    Output delay
                                            (max / min)    (max / min)
==============================  ==========  =============  =============
``s_raster_*``                  core_clk    400 / 0 ps     400 / 0 ps
``m_packet_*``                  core_clk    330 / 0 ps     330 / 0 ps
``fbus_n_*``, ``fbus_s_*``      fab_clk     550 / 0 ps     550 / 0 ps
``ring_*``                      ring_clk    4,000 / 0 ps   4,000 / 0 ps
``core_rst_n``, ``ring_rst_n``  own clock   0 ps           none
==============================  ==========  =============  =============

The mean clock arrival at the registers, from the clock port, and the
spread of the port registers around it (the largest distance of a port
register's arrival from the mean, at SS unless named):

==========  =======  =========  =========  =========  =================================
Clock       Outline  SS         TT         FF         Port registers off the mean
==========  =======  =========  =========  =========  =================================
core_clk    first    448.6 ps   340.4 ps   279.5 ps   40.5 ps (limit 47.05); 28.1 at
                                                      TT, 21.9 at FF
core_clk    narrow   421.7 ps   319.7 ps   262.3 ps   51.8 ps, over the limit of 47.05
                                                      (open); 37.5 at TT, 29.8 at FF
fab_clk     first    188.8 ps   147.7 ps   124.6 ps   4.8 ps (limit 62.5)
fab_clk     narrow   189.9 ps   148.4 ps   125.1 ps   7.6 ps
ring_clk    first    92.3 ps    69.2 ps    56.1 ps    4.7 ps (limit 500)
ring_clk    narrow   108.0 ps   82.5 ps    68.1 ps    19.8 ps
==========  =======  =========  =========  =========  =================================

In runs r25 and r27, of the same floorplans and the RTL before commit
5ccd8c2, the narrow outline's ``core_clk`` arrived 17 ps later on average
than the first's, so each outline's hand-off constraints, which give the port delays
as plain numbers from the clock port, belong to that outline alone. In run
r27 two output registers of ``m_packet_tdata`` (bits 15 and 175) arrive
51.8 and 51.0 ps before the mean at SS, where their neighbours arrive about
26 ps before it: one hangs on a net one level above the leaves of the
output clock gate's tree, the other alone on a copy of its leaf buffer.
The repair after routing now delays the clock leaf of such a register with
buffers in front of the leaf's driver; the narrow outline has not been
built with it.

The through-bus is registered twice on ``fab_clk`` inside the block, so
``fbus_s_`` follows ``fbus_n_`` by two ``fab_clk`` cycles with no logic
between.

The first outline draws 140.7 mW at TT on the sign-off workload (the
testbench's ``workload`` run, eight streams sent line by line), 97.4 mW of
it in the SRAMs' typical view, so the figure is an estimate; in run r27,
on an earlier workload window and RTL, the narrow outline drew 123.3 mW,
96.2 mW in the SRAMs. The static drop is 1.22% on VDD and 1.06% on VSS in
the first outline (run r31) and was 1.18% and 1.01% in the narrow one (run
r27), with ideal supplies at the M9 pins. The block is held to 3% a rail on its own and takes that
share in full, so the drop of the parent's grid and bumps must fit outside
those 3%, not outside the measured figure.

Video DMA
---------

The DMA writes each raster line of a stream as one AXI4-Stream packet on
``s_raster_``:

* Put the stream number in ``tuser[2:0]`` of every beat.
* Set ``tuser[3]`` on the first beat of every line and on no other beat.
* Set ``tuser[4]`` together with ``tuser[3]`` on the first beat of a frame's
  first line.
* Send exactly ``line_beats`` beats a line, the line's octets rounded up to
  whole 32-octet beats, with ``tlast`` on the last.
* Send exactly ``FRAME_LINES`` lines a frame.

A line that breaks these rules is dropped from that beat on, along with the
rest of its frame, and the block resynchronizes at the next frame start. To
avoid losing more than one frame, start each frame with its frame start flag
even after an error of your own.

Lines of different streams may be interleaved at beat granularity, in any
order. Whole lines, one beat of each stream in turn and a random stream each
beat all keep the sustained rate of at least seven output beats in eight
(the PKTZ Specification, Throughput). One stream that is enabled and whose
ring is full holds the whole port until its packets drain.
``s_raster_tready`` may be low for long stretches when the transmit queue
holds ``m_packet_tready`` low.

After a core reset every stream is disabled and beats are dropped until the
stream is configured, enabled and sent a frame start. The port accepts beats
from the first cycle after the reset.

Transmit queue
--------------

The transmit queue receives packets on ``m_packet_``. It may hold
``m_packet_tready`` low for any time without loss.

A core reset cuts any packet in progress: ``m_packet_tvalid`` falls without
the packet's ``tlast``. The transmit queue must accept ``tvalid`` falling
during the reset, and must drop a packet whose ``tlast`` it has not seen when
a beat with ``tuser[3]`` (first beat) arrives. It should count such
fragments.

Fabric
------

The fabric drives ``fbus_n_data`` and ``fbus_n_ctrl`` on ``fab_clk`` and
receives them on ``fbus_s_`` two ``fab_clk`` cycles later. The bus has no
handshake and no reset inside PKTZ. While the fabric is in reset it must
keep ``fab_clk`` running and drive the idle control word (``fbus_n_ctrl``
all zero) for at least two cycles, so the two stages are flushed when the
reset ends. After power-up ``fbus_s_`` is unknown until two cycles of
``fab_clk`` have passed.

Ring master
-----------

The ring master talks to the node with two-word messages, as the PKTZ
Interface document specifies. It must:

* Send every message as two words on consecutive ``ring_clk`` cycles and
  never a lone word.
* Expect exactly one response to every request to the node, matched by tag.
* Resend a request answered RETRY, since the node was busy and did nothing.
* Treat ERROR as not performed. ERROR during or just after a core reset
  means the core was down, and the request may be sent again once the core
  is running.
* Leave two consecutive idle ring cycles from time to time, because a
  completion response leaves only in two free output slots. A master that
  keeps the ring full delays every completion without limit.
* Keep ``ring_i_valid`` low while ``ring_rst_n`` is low and for three
  ``ring_clk`` cycles after it rises, because the node ignores the words of
  the first two. Assert the ring reset only between messages, so the node's
  message framing stays aligned.

Setting up a stream takes about a dozen writes, and the master should issue
them one at a time or retry those answered RETRY.

Outlines
--------

The block is delivered in two outlines from one netlist. Each is a rectangle
whose pins keep the sides below. The sizes come from the first synthesis and
are fixed at RTL freeze.

==========  ==================  =============================================
Outline     Size (um)           Use
==========  ==================  =============================================
first       314.93 × 175.935    current transmit queue
narrow      296.03 × 175.935    after the transmit queue grows by an east
                                strip of 6% of the width
==========  ==================  =============================================

================  ===================================================
Side              Ports
================  ===================================================
west              ``s_raster_``, ``core_clk``, ``core_rst_n``
east              ``m_packet_``
north             ``fbus_n_``, ``fab_clk``, between x = 89 and 194.3 um
south             ``fbus_s_`` between x = 90 and 194.3 um, ``ring_``,
                  ``ring_clk`` and ``ring_rst_n`` between x = 240 and
                  265 um, and the scan ports below x = 35 um
================  ===================================================

In the narrow outline every north, south and west pin keeps its
coordinates, and the east pins move in with the edge in the same order and
spacing. No north or south pin lies in the east strip, so the through-bus
wiring above and below the block is the same for both outlines. Each bus bit
has its north and south pins at the same x, at a pitch of 0.192 um. The block's
supply pins are its M9 straps, and signal routing uses M1 to M7 only.

The pins of both outlines, grouped by port, follow from their hand-off pin
tables (``make pin-summary`` writes them).

.. include:: pins.rst

Hand-off views
--------------

``make handoff REVISION=pktz`` writes the views of the first outline into
build/handoff/pktz from the database and GDS that its sign-off
configuration, signoff/pktz.toml, names; ``make handoff
REVISION=pktz_narrow`` writes the narrow outline's into
build/handoff/pktz_narrow from those that signoff/pktz_narrow.toml names.
``make views`` and ``make narrow-views``, which ``make signoff`` and ``make
narrow-signoff`` run, write them in the same places. Both revisions have
the same top cell, ``pktz``, and the same file names; take them from the
folder of the outline that the parent uses. The table names the first
outline's folder.

==========================  ===================================================
File                        Contents
==========================  ===================================================
``pktz.gds``                the signed-off layout, with top cell ``pktz``
``pktz.lef``                abstract with every pin on its layer, obstructions
                            on every layer in use, and ``VDD`` and ``VSS`` on
                            the M9 straps
``pktz.v``                  final netlist without fill, tap and other
                            physical-only cells, for timing
``pktz_physical.v``         final netlist with every cell and its supply
                            pins, for LVS
``pktz_ss.lib``,            timing models of the functional mode at SS, TT
``pktz_tt.lib``,            and FF
``pktz_ff.lib``
``pktz_ss.spef``,           extracted parasitics at each corner
``pktz_tt.spef``,
``pktz_ff.spef``
``pktz_func_ss.sdc`` and    sign-off constraints of each mode (``func``,
so on                       ``shift``) at each corner
``pktz_pins.csv``           every pin shape with its direction, use, side,
                            layer, lower left corner and size in um from the
                            outline's lower left corner
``logs/``                   the log of each session that wrote them
==========================  ===================================================

Each Liberty model and each mode's constraints at a corner are written in an
OpenROAD session that has only that corner loaded, because with several
corners loaded the fast model gets the slow corner's clock to output, which
hides hold misses at the top. The kit's SRAM has a typical view only. As in
sign-off, that view serves at every corner and the constraints derate its
arcs and checks by 10% both ways, so figures on SRAM paths are estimates.
The kit has no GDS of the SRAM either, so ``fakeram_256x64`` is an empty
cell in ``pktz.gds``, as in the flow's own GDS. ASAP7 has one set of extraction rules, so the three SPEF files hold the same
parasitics.

The models are written from the functional constraints without input
drivers, so that no arc counts a driver that the neighbor brings itself.
The clock's latency inside the block is part of every arc. The tool leaves
the constraints' derates out of the models, so apply your own derates at
the top, and cover the SRAM's typical-only view there.

Each constraints file is the sign-off constraints of its mode as the timer
reads them on the signed-off block at one corner, written out in full. It
reads no other file, and its clocks are propagated. The sign-off constraints
count each port budget from the clock pin of the register nearest the
clock's mean arrival, and the timer takes that pin's late arrival for
``-max`` and its early arrival for ``-min``. The hand-off files give the
same delays as plain numbers that count from the clock port. An input's
delay is its budget plus that arrival, and an output's delay is its budget
minus it. The arrivals differ by corner, so each mode has one file a corner,
and each file lists them in its header. Read a file on ``pktz.v`` with the
SPEF of its corner. Its slack should then equal the slack that sign-off
reports for that mode and corner, and ``make handoff-check`` sets the two
side by side. The flow's own constraints, with their repair margins and
without case analysis on the test controls, are no hand-off view.

In the pin table a shape that touches one edge of the outline takes that
edge's side. The supply straps touch no edge or two, and are listed with
side ``area``.

``make handoff-check`` reads every view back, and fails on any miss and on
any warning from the tool that reads it. It prints the worst setup and hold
slack of each mode at each corner from the hand-off files, beside the
figures of the revision's last sign-off report (build/signoff/pktz or
build/signoff/pktz_narrow) where there is one.

=========================  =========================  ==========================================
View                       Read by                    What must hold
=========================  =========================  ==========================================
abstract                   OpenROAD                   Macro ``pktz`` is of class BLOCK. Each pin
                                                      has shapes, signal pins on M1 to M7 and
                                                      supply pins on M8 or M9, with a power and a
                                                      ground pin. M1 to M7 are obstructed. Every
                                                      pin shape is a row of the pin table, and
                                                      every row is a shape.
timing models              OpenSTA                    One cell ``pktz`` has the LEF's pins as
                                                      ports, with their directions, and setup,
                                                      hold and clock to output arcs.
GDS                        KLayout                    The top cell is ``pktz`` alone, its outline
                                                      is the LEF's size, M1 to M9 hold shapes,
                                                      and every pin has a label on its layer.
netlists                   OpenSTA (``pktz.v``),      Every port is a LEF pin and every pin a
                           OpenROAD                   port, with the same direction. Supply pins
                           (``pktz_physical.v``)      are ports of the physical netlist only.
parasitics, constraints    OpenSTA                    Every net with a load has parasitics. The
                                                      constraints read without a warning, and
                                                      ``check_setup`` finds no input without a
                                                      delay, no register without a clock, no
                                                      loop and no bad generated clock.
=========================  =========================  ==========================================

Unconstrained endpoints are left to sign-off, which judges the modes
together, because a mode such as ``shift`` leaves some endpoints without an
arrival for the other mode to time.

``make handoff-check-bad`` damages one view at a time in a copy and passes
only if that view's read-back fails and names the damage. The damaged views
are these:

* a signal pin dropped from the LEF
* a Liberty arc pointed at a missing pin
* the cell removed from a model
* the GDS without its top cell
* the netlist with its first input renamed
* a constraint that names a missing port
