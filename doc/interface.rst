PKTZ Interface
==============

PKTZ takes raster lines on an AXI4-Stream input, sends ST 2110-20 packets on
an AXI4-Stream output, and is configured through a node on the card's
register ring. This document gives everything that can be seen at the ports
and registers, and it is meant to be enough for you to verify the block
without its RTL. The internal design is in the PKTZ Specification.

Ports
-----

=====================  ===  =====  ==========  ==================================================
Port                   Dir  Width  Clock       Meaning
=====================  ===  =====  ==========  ==================================================
``core_clk``           in   1                  core clock, 941 ps
``core_rst_n``         in   1      async       core reset, active low
``fab_clk``            in   1                  fabric clock, 1,250 ps
``ring_clk``           in   1                  ring clock, 10 ns
``ring_rst_n``         in   1      async       ring node reset, active low
``s_raster_tdata``     in   256    core        raster octets, octet 0 in bits 7:0
``s_raster_tkeep``     in   32     core        not read, padding is never read
``s_raster_tuser``     in   5      core        [2:0] stream, [3] line start, [4] frame start
``s_raster_tlast``     in   1      core        last beat of a line
``s_raster_tvalid``    in   1      core
``s_raster_tready``    out  1      core        registered
``m_packet_tdata``     out  256    core        packet octets, octet 0 in bits 7:0
``m_packet_tkeep``     out  32     core        valid octets of the beat
``m_packet_tuser``     out  4      core        [2:0] stream, [3] first beat of a packet
``m_packet_tlast``     out  1      core        last beat of a packet
``m_packet_tvalid``    out  1      core        registered
``m_packet_tready``    in   1      core
``fbus_n_data``        in   512    fab         completion bus from the north
``fbus_n_ctrl``        in   32     fab         all zero is the idle control word
``fbus_s_data``        out  512    fab         ``fbus_n_data`` two cycles later
``fbus_s_ctrl``        out  32     fab         ``fbus_n_ctrl`` two cycles later
``ring_i_valid``       in   1      ring        ring word valid
``ring_i_data``        in   32     ring        ring word
``ring_node_id``       in   8      static      this node's ring address, a strap
``ring_o_valid``       out  1      ring        registered
``ring_o_data``        out  32     ring
``scan_in``            in   16     each clock  scan chain inputs, ignored in ``func``
``scan_en``            in   1                  scan shift enable
``test_mode``          in   1                  bypasses the reset synchronizers
``scan_out``           out  16     each clock  scan chain outputs, low until stitched
=====================  ===  =====  ==========  ==================================================

In the ``func`` mode ``scan_en`` and ``test_mode`` must be 0. Both AXI4-Stream
interfaces follow the usual rules: ``tvalid`` does not wait for ``tready``,
and once asserted it stays asserted with stable data until the transfer,
except across a core reset.

Raster input
------------

The DMA sends each raster line as one AXI4-Stream packet of exactly
``line_beats`` beats, ending with ``tlast``. The line's octet 0 is in
``tdata[7:0]`` of its first beat, and the last beat is padded. The first beat
of every line has ``tuser[3]`` (line start) set. The first beat of a frame's
first line also has ``tuser[4]`` (frame start) set. A frame start counts only
together with a line start, and ``tuser[4]`` alone is ignored. Lines of
different streams may be interleaved at beat granularity.

Each stream has a SYNCED state. Enabling the stream clears it, and a frame
start sets it. A beat accepted on the port is judged when it reaches the head
of the input, and again in every cycle that it waits there, so a beat waiting
when its stream is disabled is dropped under rule 1. Each time, the first rule
that applies to the beat decides:

#. The stream is disabled. The beat is dropped and ``DROPPED`` counts it.
#. The beat is a frame start with the wrong ``tlast``, which is set when
   the line has more than one beat or clear when it has one. The beat is
   dropped, ``DROPPED`` and ``LINE_ERRORS`` count it and
   SYNCED is cleared. This holds whether or not SYNCED was set.
#. The beat is a frame start. It begins a new frame at row 0 and sets
   SYNCED. If the stream's previous frame is incomplete, this is a frame cut
   (see below).
#. SYNCED is clear. The beat is dropped and ``DROPPED`` counts it.
#. ``FRAME_LINES`` lines of the frame are already complete. The beat is
   dropped, ``DROPPED`` and ``LINE_ERRORS`` count it and SYNCED is cleared,
   so the following beats fall under rule 4.
#. The beat breaks the line rules. A line's first beat lacks ``tuser[3]``, a
   later beat has it, ``tlast`` comes before the line's last beat, or the
   last beat lacks it. The beat is dropped, ``DROPPED`` and ``LINE_ERRORS``
   count it and SYNCED is cleared.
#. Otherwise the beat is written into the stream's ring.

Beats written before a line error stay in the ring. The frame is then
incomplete, and its packets are sent up to the next frame start, which cuts
it. A lost or short line therefore costs at most the rest of its frame.

A frame is complete when ``FRAME_LINES`` lines have been written since its
frame start. A frame start that arrives while the previous frame is
incomplete, including a partial line, is a frame cut. The packets of the old
frame that end before the cut are sent as usual, the rest of it is
discarded, ``FRAME_CUTS`` counts one and the timestamp steps one frame. The
first frame start after the stream is enabled is never a cut.

The cut is taken, and counted, when the stream's packets reach it, which is
once every packet of the old frame that ends before the cut has been picked
and all its reads of the ring issued. While one of them still has more than
nine beats to send on ``m_packet_``, the cut is not taken, so with the
packet output stalled a cut can be taken long after its frame start. How soon
the cut follows the last of those reads is free, but it is taken before any
packet of the new frame is picked.

Port stalls
~~~~~~~~~~~

A beat to be written waits at the head of the input when its ring is full,
and ``s_raster_tready`` falls once the skid buffer behind it is full. All
streams then wait behind it. Only an enabled stream that is synchronized, or
a frame start of an enabled stream, can hold the port, and the ring frees as
the stream's packets are sent. A frame start also waits while an earlier cut
of its stream has not yet been reached by the stream's packets. A beat can
also wait a few cycles for room in the write queues of its banks or for a
free commit tag, which the sustained rate of the PKTZ Specification, section
Throughput, allows for. Dropped beats never wait.

Packet output
-------------

Packet layout
~~~~~~~~~~~~~

Octet 0 is ``m_packet_tdata[7:0]`` of the packet's first beat. Multi-octet
fields are in network byte order.

============  =================================================================
Octets        Field
============  =================================================================
0             0x80 (version 2, no padding, no extension, no CSRC)
1             marker (bit 7) and ``PT`` (bits 6:0)
2, 3          sequence number, ``SEQ`` bits 15:0
4 to 7        timestamp
8 to 11       ``SSRC``
12, 13        extended sequence number, ``SEQ`` bits 31:16
14, 15        first sample row data length, in octets
16, 17        field bit 0 (bit 15) and first row number (bits 14:0)
18, 19        continuation (bit 15) and first offset in pixels (bits 14:0)
20 to 25      second sample row data header, with continuation 0 and offset 0,
              only when the packet crosses a line end
20 or 26 on   payload octets
============  =================================================================

Every beat but the last has all 32 ``tkeep`` bits set. The last beat keeps
the low *n* mod 32 octets, where *n* is the packet's octet count, and all 32
when that is zero. ``tlast`` is set on the last beat and ``tuser[3]`` on the
first beat, and ``tuser[2:0]`` carries the stream on every beat. A beat's
unkept octets are don't care, but they too stay stable while ``tvalid``
waits.

Packet rules
~~~~~~~~~~~~

Let *L* be the line length and *P* the payload in octets, and let a frame
hold *F* = ``FRAME_LINES`` × *L* octets, counted from 0 at its frame start.

==============  ===============================================================
Format          Pixel group
==============  ===============================================================
0               4:2:2 10-bit, 5 octets for 2 pixels
1               4:2:2 12-bit, 6 octets for 2 pixels
2               4:4:4 10-bit, 15 octets for 4 pixels
3               4:4:4 12-bit, 9 octets for 2 pixels
==============  ===============================================================

*L* is ``LINE_PIXELS`` / pixels a group × octets a group, and *P* is
``PAYLOAD_PGROUPS`` × octets a group. Packet *k* of a frame carries frame
octets *kP* up to the lesser of (*k* + 1) *P* and *F*.

* Its first row is *kP* div *L*, its first offset is the pixel offset of *kP*
  mod *L* within that row, and its first length is the octets it carries from
  that row.
* When it carries octets of the next row too, the packet crosses the line
  end. The continuation bit of the first header is set and a second header
  follows with the remaining length, the next row number and offset 0. A
  packet that ends exactly at a line end has one header.
* The packet that ends at *F* is the frame's last. It may be shorter than *P*
  and it sets the marker.
* The sequence number is the ``SEQ`` value when the packet is picked, and
  ``SEQ`` then adds one, modulo 2\ :sup:`32`.
* The timestamp is the integer part of a 34-bit accumulator with two
  fractional bits. Every packet of a frame carries the same value. After
  the frame's last packet is picked, or when a frame is discarded at a cut,
  the accumulator adds ``TS_STEP``. At 90 kHz and 59.94 frames a second,
  ``TS_STEP`` is 6,006 (1,501.5 ticks), and 1,000 frames advance the
  timestamp by exactly 1,501,500.

Streams are served round robin among those that are ready. Packets of one
stream leave in order and do not interleave with other packets.

Backpressure
~~~~~~~~~~~~

``m_packet_tready`` may fall at any time and for any length. No beat is lost
or repeated, and the packet continues when it rises.

Register ring
-------------

Ring words are 32 bits, qualified by ``ring_i_valid``. A message is exactly
two words on consecutive valid cycles, a header word and then a data word.
The node keeps its framing by position: the first valid word after a ring
reset is a header, and words alternate from then on. Words in the first two
``ring_clk`` cycles after ``ring_rst_n`` rises are still ignored.

======  ========  ===========================================================
Bits    Field     Meaning
======  ========  ===========================================================
31:24   node      destination in a request, the answering node in a response
23:20   kind      see below
19:16   tag       returned unchanged in the response
15:0    address   register byte address, bits 1:0 ignored
======  ========  ===========================================================

=====  ===========  ========================================================
Kind   Name         Data word
=====  ===========  ========================================================
1      READ         don't care
2      WRITE        write data
8      READ_OK      read data
9      WRITE_OK     zero
10     RETRY        zero
11     ERROR        zero
=====  ===========  ========================================================

A READ or WRITE whose node field equals ``ring_node_id`` is a request to this
node and is consumed. Every other message, including responses and unknown
kinds, is forwarded unchanged. A forwarded word leaves on ``ring_o_`` exactly
two ``ring_clk`` cycles after it arrived, so forwarded messages keep their
order and spacing.

Every consumed request is answered exactly once with a two-word response
that carries ``ring_node_id``, the request's tag and its address:

* While the node sees the core in reset, the answer is ERROR, in place.
* While the node is busy, the answer is RETRY, in place.
* Otherwise the node accepts the request and starts the access. When the
  core answers, the completion response is READ_OK with the data, WRITE_OK,
  or ERROR for a refused access. When the node sees a core reset before the
  core's answer, or in the same cycle, the response is ERROR, and the access
  is not performed after the reset.

An in-place answer takes the two output slots that the request would have
taken if forwarded, two cycles behind it. The answer to an accepted request
is ready within 16 ``ring_clk`` cycles of the request's data word, whatever
the traffic. The completion response then takes the first two consecutive
output slots that carry neither a forwarded word nor an in-place answer.

The node is busy from accepting a request until its completion response has
been sent and the handshake with the core has returned to idle. The node is
free again from the cycle in which the completion's data word leaves, so the
first request whose header arrives then or later is not answered RETRY. A
request whose header arrives together with the completion's header word can
be answered RETRY or accepted.

Register map
------------

Stream *s* (0 to 7) has its registers at 0x40 × *s* plus the offset below. The
global registers follow at 0x200. A request to any other address, including
offset 0x3C of a stream, is answered ERROR. Every register resets to zero,
except ``ID`` and ``CONFIG``, which are constants.

======  ===================  ======  ===================================  ====================
Offset  Name                 Access  Bits                                 While enabled
======  ===================  ======  ===================================  ====================
0x00    ``CTRL``             RW      [0] ``ENABLE``, [2:1] ``FORMAT``     see below
0x04    ``LINE_PIXELS``      RW      [15:0] pixels a line                 refused
0x08    ``FRAME_LINES``      RW      [14:0] lines a frame                 refused
0x0C    ``PAYLOAD_PGROUPS``  RW      [10:0] pixel groups a packet         refused
0x10    ``PT``               RW      [6:0] RTP payload type               from the next packet
0x14    ``SSRC``             RW      [31:0]                               from the next packet
0x18    ``TIMESTAMP``        RW      [31:0] integer part of the           refused
                                     timestamp accumulator
0x1C    ``TS_STEP``          RW      [31:0] step a frame, in quarter      from the next step
                                     ticks
0x20    ``SEQ``              RW      [31:0] extended sequence number of   refused
                                     the next packet
0x24    ``RING``             RW      [7:0] ``RING_BASE`` row,             refused
                                     [16:8] ``RING_ROWS``
0x28    ``PACKETS``          RC      packets picked                       accepted
0x2C    ``DROPPED``          RC      raster beats dropped                 accepted
0x30    ``LINE_ERRORS``      RC      raster beats that broke the line     accepted
                                     rules
0x34    ``FRAME_CUTS``       RC      frames discarded at a cut            accepted
0x38    ``STATUS``           RO      [0] ``BUSY``, [1] ``SYNCED``         accepted, ignored
0x200   ``ID``               RO      0x504B545A                           accepted, ignored
0x204   ``CONFIG``           RO      [7:0] ``NUM_BANKS`` (16),            accepted, ignored
                                     [15:8] ``NUM_STREAMS`` (8)
======  ===================  ======  ===================================  ====================

Unused bits read as zero and are ignored on a write. ``TIMESTAMP`` reads the
accumulator's current integer part and ``SEQ`` the next packet's number.
``BUSY`` is set from the pick of a packet of the stream until its last beat
has reached the output queue, and while raster beats of the stream are
accepted and not yet committed. ``SYNCED`` is set by the first frame start
written into the ring (rule 3) after the stream is enabled, and stays set
until the next enable. Unlike the SYNCED state of the raster input, a line
error does not clear it. A refused write changes nothing and is answered
ERROR. Writes to ``STATUS``, ``ID`` and ``CONFIG`` are answered WRITE_OK and
change nothing.

A write to an RC counter clears it, whatever the data. Counters saturate at
0xFFFFFFFF.

Writes to a disabled stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writes to a disabled stream are accepted, with these exceptions:

* ``RING`` is refused when ``RING_BASE`` + ``RING_ROWS`` exceeds 256, or
  when the ring would hold fewer than ⌈(*P* + 62) / 32⌉ beats with the current
  payload *P* (at least 2 beats when *P* is zero). A ring of ``RING_ROWS``
  rows holds ``NUM_BANKS`` / 4 × ``RING_ROWS`` beats, 4 × ``RING_ROWS`` at
  16 banks.
* ``PAYLOAD_PGROUPS`` is refused when the new payload would make a nonzero
  ring too small by the same rule.
* A ``CTRL`` write that sets ``ENABLE`` is refused, and changes nothing, when
  ``BUSY`` is set, ``LINE_PIXELS`` is zero or not a whole number of pixel
  groups, the line is longer than 65,504 octets (2,047 beats),
  ``FRAME_LINES`` is zero, ``PAYLOAD_PGROUPS`` is zero, *P* exceeds
  *L*, ``RING_ROWS`` is zero, ``RING_BASE`` + ``RING_ROWS`` exceeds 256, or
  the ring is below the minimum. The checks use the ``FORMAT`` of the same
  write.

No check compares the rings of different streams. The rings of two streams
must not share a row while each of them is enabled or has ``BUSY`` set,
because the packets of both can then carry octets written by the other.

``TIMESTAMP`` sets the accumulator's integer part and clears its fraction.
Enabling a stream empties its ring and clears its SYNCED state and any
pending cut. Counters, ``SEQ`` and ``TIMESTAMP`` keep their values.

Writes to an enabled stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``CTRL`` write that clears ``ENABLE`` is always accepted, and ``FORMAT``
then keeps its value. The stream's packets already picked are sent whole,
and no packet of it is picked and no frame cut of it is taken afterwards. A
cut that the stream's packets have not reached by then is never counted.
From the answer to that write until the stream is enabled again, only
``DROPPED`` counts, and ``PACKETS``, ``LINE_ERRORS``, ``FRAME_CUTS``,
``SEQ`` and ``TIMESTAMP`` keep their values unless they are written.

A ``CTRL`` write that keeps ``ENABLE`` set is accepted, and changes nothing,
when its ``FORMAT`` equals the current one, and it is refused otherwise. The
other registers are accepted or refused as the table shows.

Resets at the ports
-------------------

Both resets must be held low for at least three ``ring_clk`` periods (30 ns).
Within three cycles of its clock after a reset port falls, the domain is in
reset, and within three cycles after it rises, the domain works again.

==========  ===================================================================
Reset       What you see
==========  ===================================================================
core        ``s_raster_tready`` and ``m_packet_tvalid`` are low during the
            reset. Beats accepted on ``s_raster_`` just before the reset takes
            effect are lost, and a packet in progress on ``m_packet_`` ends
            without ``tlast``. After the reset every register has its reset
            value, so every stream is disabled and a raster beat offered in
            the first cycle after the reset is accepted and dropped. A
            request that reaches the node while it sees the core reset is
            answered ERROR, as is an accepted access that the core had not
            answered when the reset began, and such an access is never
            performed after the reset. The core reset is seen by the node up
            to three ``ring_clk`` cycles late, so a request that arrives in
            the three ring cycles after ``core_rst_n`` rises may also be
            answered ERROR.
ring        ``ring_o_valid`` is low during the reset and ring words are
            ignored, neither answered nor forwarded, until two ``ring_clk``
            cycles after ``ring_rst_n`` rises. An access in progress gets no
            response. A write that the core has already started is
            performed, and stays performed. Packets and raster input carry
            on.
==========  ===================================================================

The through-bus has no reset. ``fbus_s_`` is ``fbus_n_`` delayed by two
``fab_clk`` cycles whatever the core and ring resets do, and it is unknown
for the first two cycles after power-up.

Requests that meet
------------------

==========================================  ==================================================
Requests                                    Outcome
==========================================  ==================================================
raster write and gather read on one bank    The read wins. The write waits in the bank's
in one cycle                                queue, and the raster beat commits when its last
                                            word is written.
raster writes of two beats to one bank      Written in the order the beats were accepted.
register write to a counter and a count     The write wins. The counter becomes 1 when an
in one cycle                                event was counted in that cycle, so no event is
                                            lost.
register read of a counter and a count      The read returns the value before the count.
in one cycle
write to ``PT`` or ``SSRC`` and a packet    The packet takes the old value.
pick in one cycle
write to ``TS_STEP`` and a frame step in    The step adds the old value.
one cycle
write clearing ``ENABLE`` and a packet      Order free. A packet picked in that cycle is
pick or a frame cut in one cycle            sent whole, and a cut taken in that cycle is
                                            counted.
any other configuration write to a          Accepted or refused as the register map states.
running stream
a second request to the node while it is    The second is answered RETRY in place. The
busy                                        first completes.
a completion response and forwarded         Forwarding goes first, and the response waits
words                                       for two free consecutive output slots.
a request to the node while it sees the     ERROR in place.
core in reset
a frame start while an older cut of the     The frame start waits at the head of the input
stream is pending                           and holds the port until the older cut is taken.
packets of two ready streams                Round robin over the streams.
``m_packet_tready`` low and beats in        The beats wait in the output queue and none is
flight                                      lost.
==========================================  ==================================================
