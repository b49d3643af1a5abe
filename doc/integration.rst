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

Lines of different streams may be interleaved, but one stream that is
enabled and whose ring is full holds the whole port until its packets drain.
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
