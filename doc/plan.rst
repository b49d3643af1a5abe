PKTZ Specification
==================

PKTZ is the transmit gather engine of the media-over-IP card. The card's video
DMA writes raster lines of up to eight streams into rings held in sixteen
single-port SRAM banks, and PKTZ cuts each stream's lines into ST 2110-20 RTP
packets and sends them to the transmit queue. The fabric's completion bus
also passes through the block in two pipeline stages. The block is
implemented flat in ASAP7 as the level ``pktz`` at 1.0625 GHz and is delivered
in two outlines from one netlist.

What you see at the ports and registers is specified in the PKTZ Interface
document. What the neighbors must do is in the PKTZ Integration Notes.

Parameters
----------

================  =========  =================================================
Name              Value      Meaning
================  =========  =================================================
``NUM_BANKS``     16         SRAM banks, ``fakeram_256x64``, 256 rows of 64 bits
``NUM_STREAMS``   8          output streams, each with its own ring
``WQ_DEPTH``      4          words in each bank's write queue, head included
``POS_BITS``      16         width of the free-running beat positions
``TAG_BITS``      6          commit tags, at most 31 beats uncommitted
``SKID_DEPTH``    3          raster beats in the skid buffer
``HDR_DEPTH``     4          packet headers waiting in the header unit
``QUEUE_DEPTH``   8          beats in the output queue, ahead of the output
                             register
``CREDIT_LIMIT``  9          beats issued at G0 and not yet transferred
================  =========  =================================================

The RTL accepts ``NUM_BANKS`` values that are multiples of four. Counts
from 14 to 20 are allowed after the first synthesis, but a count that is not
a multiple of four needs a lane mux in each slice, which is not built.

Clocks, resets and modes
------------------------

============  ==========  ====================================================
Clock         Period      Contents
============  ==========  ====================================================
``core_clk``  941 ps      everything except the two domains below
``fab_clk``   1,250 ps    the through-bus pipeline
``ring_clk``  10 ns       the register ring node
============  ==========  ====================================================

The three clocks are asynchronous to each other. The core and ring domains
each have an active-low reset port (``core_rst_n``, ``ring_rst_n``). Each
goes through a reset synchronizer of two flops without asynchronous clear,
which synchronizes both assertion and release, and every flop of the domain
that has a reset takes the synchronizer output as a synchronous reset. No
ASAP7 scan flop has an asynchronous clear, and a reset that acted in
mid-cycle could drop a ready or valid under a neighbor that is not in reset
(R4). For the same reason ``s_raster_tready``, ``m_packet_tvalid`` and
``ring_o_valid`` each come straight from a flop that this reset clears.

``core_rst_n`` also feeds a second two-flop synchronizer in the ring domain,
so the ring node can see that the core is down (``core_down``) and end an
access that will never be acknowledged.

The fabric domain has no reset (R8). Its stages have no handshake and the
fabric counts every word as delivered, so a reset could only destroy
completions. The stages flush in two ``fab_clk`` cycles while the fabric
drives the idle control word.

Reset lengths
~~~~~~~~~~~~~

Both resets must be held low for at least three ``ring_clk`` periods (30 ns).
The figure comes from the slowest logic that each reset must clear.

* Core reset. The core synchronizer needs two core edges and every core
  pipeline clears at the third, which takes about 3 ns. The ring node must
  also see ``core_down``, which takes two ``ring_clk`` edges through its
  synchronizer and one more to end the pending access. Three ring periods
  cover that, and at 31 core cycles they also cover the core side.
* Ring reset. The first ring edge in reset drops the handshake request. The
  core finishes an access that it has already started, which takes at most
  nine core cycles, and drops its acknowledge two core cycles after it sees
  the request low. The ring side needs two more ring edges to see the
  acknowledge low. With three ring periods the handshake is idle when the
  node leaves reset.

The reset synchronizer holds the domain in reset for two more edges after
the port rises. The ring node therefore ignores the words of the first two
ring cycles after ``ring_rst_n`` rises, and the ring master waits three.

What a reset of one domain alone does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===================================================================
Reset       Effect
==========  ===================================================================
core        Every core register returns to its reset value, so every stream is
            disabled, counters are zero and the rings are empty.
            ``s_raster_tready`` falls at the first core edge at which the reset
            is seen and rises in the first cycle after it ends.
            ``m_packet_tvalid`` falls at the same edge, cutting a packet in
            progress. The ring node ends a pending access with ERROR and answers
            ERROR to every request while it sees ``core_down``. The through-bus
            carries on.
ring        The ring node returns to idle and a pending access or response is
            lost. ``ring_o_valid`` is low and input words are neither taken nor
            forwarded while the reset lasts. A write that the core has already
            started is performed and stays performed. Core traffic carries on.
fabric      There is none. Two ``fab_clk`` cycles of the idle control word
            flush the bus.
==========  ===================================================================

Modes
~~~~~

=========  ===================================================================
Mode       Conditions
=========  ===================================================================
``func``   clocks at the periods above, ``scan_en`` = 0, ``test_mode`` = 0
``shift``  every clock port at 10 ns, ``scan_en`` = 1, ``test_mode`` = 1
=========  ===================================================================

In ``test_mode`` each reset synchronizer is bypassed, so the domain reset is
the inverted port. Every flop except the reset synchronizers and the first
stage of each synchronizer is a scan flop, in sixteen chains that each stay
inside one clock domain: thirteen on ``core_clk``, two on ``fab_clk`` and
one on ``ring_clk``. Clock gates are ``ICGx1_ASAP7_75t_L`` cells behind
the ``pktz_clock_gate`` wrapper, with ``SE`` on ``scan_en``.

The flow stitches the chains by location after the first global placement,
when no clock tree exists, and cuts them again once the tree is built. Each
domain's flops are walked depth first down its clock tree, always on to the
nearest flop or branch, and the walk is cut into the domain's chains, each
keeping its ports and its length. Neighbours in a chain then share a leaf
buffer or its parent. On run r10's database the stitch by location joined
flops of different leaves on 14,222 of 20,444 scan links, and the repair
after the tree put 8,671 hold buffers on scan inputs. Cut along the tree,
1,692 such links remain, and OpenSTA at the fast corner with placement
parasitics reads 285 scan inputs under the 10 ps hold margin. The scan wire
between flops grows from 43.5 to 73.8 mm.

Data path
---------

A raster beat is stored as four 64-bit words in four banks. The gather reads
words back one beat window at a time, steers them through a two-stage
crossbar to a byte rotator, and the header unit merges the packet headers
into the first beat.

======  ======================  ==============================================
Stage   Unit                    Work
======  ======================  ==============================================
P       packet scheduler        picks the stream and loads its packet state
G0      address generator       registers the per-bank read request of a beat
G1      bank slices             grant, row mux, SRAM access
G2      crossbar, first stage   read word steered to its lane, registered at
                                the pin channel's mouth
G3      crossbar, second stage  five lanes ORed, registered at the rotator
G4      rotator                 lanes and decoded byte selects registered
G5      rotator                 tail and head byte selects, merged
G6      header unit             header octets merged, ``tkeep`` formed
G7      output                  output queue and ``m_packet_`` register
======  ======================  ==============================================

A beat registered at G0 in cycle *t* is presented on ``m_packet_tdata`` in
cycle *t* + 7 when the output queue is empty. The limit is 12
cycles. The grant path, from the G0 request register to the SRAM address
pins, is one cycle. A register on it would add a cycle to every read and
break the rule that a read never waits, so it is not pipelined.

Raster ingress
~~~~~~~~~~~~~~

Raster beats enter an input register and a skid buffer of ``SKID_DEPTH``
beats at the west edge. The input register loads every cycle, so no gate
sits between a pin and its flop. ``s_raster_tready`` is a registered "skid
buffer has room", which counts the beat in the input register and one more
that may arrive, so it does not depend on the beat's ring. ``s_raster_tkeep``
is not read. A beat is accepted into the banks when its ring has room, each
of its four write queues has room and a commit tag is free. Otherwise it
waits at the head of the skid buffer and holds back the beats behind it.
Only an enabled, synchronized stream can stall the port this way, because
beats of a disabled stream, and of an enabled stream that has not yet seen a
frame start, are counted and dropped (R6). The ingress checks each line
against the stream's line length. The rules are in the PKTZ Interface
document, section Raster input.

The write lanes are registered, so a beat accepted in cycle *t* is pushed
into its four queues in cycle *t* + 1. Each bank slice registers two flags
from its next count, ``room`` for at least one free entry and ``room_two``
for at least two, and neither counts the push of the cycle in which it is
read. A beat needs ``room`` in each of its four queues. When those queues are
being pushed in the same cycle, it needs ``room_two`` in each of them
instead, because the push in flight takes one of the free entries. Otherwise
the beat waits, so no push ever meets a full queue.

Each stream keeps a write position ``wpos``, a commit position ``cpos`` and
a release position ``rel_pos``, all free-running 16-bit beat counts compared
modulo 2\ :sup:`16`. A ring has room while ``wpos - rel_pos`` is below its
size in beats. Every accepted beat takes a commit tag, and at most 31 tags
are in flight. Beats commit in order, at most one a cycle, when none of their
words is left at the head of a write queue. The gather reads committed
beats only. The ingress takes beats of a stream from the cycle after its
enable rises, and ring room two cycles later, so a release position left
from an earlier enable is never used.

Bank organisation and addressing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffer is ``NUM_BANKS`` macros interleaved by 64-bit word. Word address
*w* lives in bank *w* mod ``NUM_BANKS`` at row *w* div ``NUM_BANKS``. A ring
is a base row and a row count, and a row holds ``NUM_BANKS`` / 4 beats (four
at 16 banks). Beat *b* of a ring sits at row ``RING_BASE`` + *b* div 4, and
its word *i* (octets 8\ *i* to 8\ *i* + 7) in bank 4 (*b* mod 4) + *i*. So
a beat always occupies four adjacent banks of one row, and write lane *i*
always feeds banks 4\ *k* + *i*.

Every line starts on a beat boundary. The padding after a line's last octet
is written but never read. Address generators step the bank and the row
together, wrapping at the ring end, and never divide.

A ring must hold one payload plus two beats of alignment and padding, that is
⌈(payload + 62) / 32⌉ beats, and the ring registers refuse a smaller size
(R6). A 1,200-octet payload needs 40 beats, or ten rows at 16 banks.

Bank scheduling
~~~~~~~~~~~~~~~

Each bank has its own slice with a write queue of ``WQ_DEPTH`` words, each
word held with its row and commit tag. The head word sits in its own
register, which drives the SRAM write data and the address mux, and the
other three wait behind it on gated clocks. A raster beat pushes its four
words into four queues in the same cycle. In every cycle each slice does one
of the following, in this order of priority:

#. A gather read, when the registered G0 request names the bank.
#. A write of the head of its queue, when the queue is not empty.
#. Nothing, with ``ce_in`` low.

Reads always win, so a gather read never waits and the latency above holds.
The G0 request arrives over about 150 um of wire late in the cycle, so it
passes one mux level to the macro pins, and everything from the queue side
is a register output. A write that loses waits in its queue. The queue room
that the ingress sees depends on registered state only, so a word popped in
a cycle frees its entry for the beat accepted in the next cycle, whose push
follows one cycle later.

The head register's valid flag clears only at the first edge at which the
core reset is seen, so a queued head word is still written in that cycle.
This is harmless, because the rings are empty after a core reset and no SRAM
contents are read before they are written again.

The queue depth comes from the reference model (``model/pktz_model.py``),
which runs the scheduling of the sustained workload cycle by cycle. The
result is given under Throughput.

Gather
~~~~~~

The packet scheduler picks streams round robin. A stream is ready when it is
enabled, its committed data covers every beat that its next packet needs,
the header FIFO has room and the descriptor register is free. The scheduler
works out one packet at a time in about a dozen cycles, and hands it to the
address generator through the descriptor register, so one packet is held
ahead while the previous one is issued. The address generator loads the next
descriptor in the cycle in which it issues the last beat of the previous
packet, so packets follow each other without an idle cycle.

The address generator issues one read window a beat. Inside a line a window
is the next four words, and the rotator keeps the previous word. At a line
end the window is the tail words of the line and the head words of the next
line, at most five new words, skipping the padding between them. The rotator
shifts the tail and the head by their own amounts and merges them at the
tail's length, because a line need not be a multiple of eight octets (R2). A
720-pixel 4:4:4 10-bit line is 2,700 octets, and the packet at octet 2,400
then needs octets 2,694 to 2,699 of one line and 0 to 25 of the next in one
beat.

The crossbar steers each bank word into its lane within the bank's pin
channel and ORs the five lanes in the central channel. A bank that is not
read drives zero into the OR. The mouth registers load only after a read,
because the macro output is undefined in other cycles, and a stale word is
masked by its cleared lane selects.

The rotator registers the five lanes at G4 together with one decoded select
set for each output octet, to keep the fanout of each select low. At G5 each
output octet takes two 8:1 byte selects, one from the tail (the kept word and
lanes 0 to 3) and one from the head (lanes 1 to 4), and the merge picks
between them at the tail's length.

After the last read of a packet the stream's release position advances past
every beat that later packets no longer need, which gives the ring room back
to the ingress.

Frame cuts
~~~~~~~~~~

A frame start that arrives before the previous frame of its stream is
complete is a frame cut. The ingress records its position in the ring
(``cut_pos``) and goes on writing the new frame behind the old one. When the
gather's next packet of the stream needs a beat at or beyond ``cut_pos``,
the rest of the old frame is discarded. The cut is taken only when the
stream has no packet picked and unreleased, so no read of the old frame is
still pending when its beats are freed. The gather restarts at row 0 of the
new frame, the release position jumps to ``cut_pos``, ``FRAME_CUTS`` counts
one and the timestamp steps one frame. Packets of the old frame that lie
wholly before the cut are sent as usual. A lost or short line therefore costs
at most the rest of its frame (R5 and S1).

The scheduler takes a cut, like a packet, only while the stream is enabled, so
a cut still pending when ``ENABLE`` falls is never taken, and the next enable
clears it in the ingress.

One cut is held per stream. A second frame start while a cut is still
pending waits at the head of the skid buffer until the gather takes the
first one.

Header and output
~~~~~~~~~~~~~~~~~

The header unit builds the 12-octet RTP header, the 2-octet extended sequence
number and one 6-octet sample row data header, or two when the packet
crosses a line end. The first beat carries the header and the first payload
octets. The payload size and the line length are whole numbers of pixel
groups, so no packet splits a pixel group, and the line length must be at
least one payload, so a packet crosses at most one line end. The last packet
of a frame ends at the frame end and sets the RTP marker.

The header unit holds up to ``HDR_DEPTH`` packet headers. Its room flag
comes from registered state. The scheduler pushes a header at each pick, and
the first beat of the packet pops it at G6.

The output unit holds an output queue of ``QUEUE_DEPTH`` beats ahead of the
``m_packet_`` register. The address generator issues a beat at G0 only while
``credit_ok`` is high, and it raises ``beat_issue`` in the cycle that loads
G0, so the output unit counts the beat from that cycle until its transfer.
At full rate eight beats are counted in every cycle, seven between G0 and the
G6 register and one in the output register, and a ninth is being issued, so
the limit is ``CREDIT_LIMIT``, nine beats. When ``m_packet_tready`` falls,
the eight queue entries and the output register hold all nine, so the full
rate holds with ``m_packet_tready`` high and no beat is lost when it falls
(S2). Each queue entry keeps a 5-bit count
of kept octets in place of ``tkeep``. The count is exact, because only a
packet's last beat keeps fewer than 32 octets, and those are its low octets.
The output unit has 2,435 flops.

The ``m_packet_tuser[3]`` flag marks the first beat of every packet. A core
reset can cut a packet short, and the transmit queue drops the fragment when
the next first beat arrives before its ``tlast`` (R5).

Register ring node
~~~~~~~~~~~~~~~~~~

The node forwards ring messages and answers those addressed to its
``ring_node_id``. The ring has no ready, so the node never drops a word. Every
request is answered exactly once, at once with RETRY when the node is busy
(R3). An access crosses to the core by a four-phase request and acknowledge
handshake through two-flop synchronizers. The node loads the address and
write data, then waits one ring cycle before it raises ``reg_req``, and
holds them until the acknowledge. It stays busy while the synchronized
acknowledge is high, so a new request cannot meet the old acknowledge.

The core side serves a request in a pipeline of seven core cycles from the
synchronized request to ``reg_ack``: capture, decode, stream select, scaling
of the candidate settings, limit compares, decision and answer. After a core
reset the core serves only a request that it has first seen low, so an
access cut by the reset is never replayed (R7). ``reg_ack`` is reset.
``reg_err`` and ``reg_rdata`` have no reset and are loaded only when a
request is served, so a core reset never changes an answer that the node is
still sampling and a cleared value is never returned as a success (S4). When
the node sees ``core_down`` in the same cycle as the acknowledge, it answers
ERROR, because the core reset has returned every register to its reset
value.

Each 32-bit counter keeps the carry out of its low half in a flop, and the
34-bit timestamp accumulator adds in two 17-bit halves with the upper sum
chosen by the lower carry. Both then fit one core cycle.

Through-bus
~~~~~~~~~~~

The through-bus is two stages of 544 flops on ``fab_clk`` from ``fbus_n_`` to
``fbus_s_``, without reset. A word on ``fbus_n_`` appears on ``fbus_s_`` two
``fab_clk`` cycles later.

Throughput
----------

A 1,200-octet payload with its 20- or 26-octet header is 1,220 or 1,226
octets, which is 39 beats either way. Seven beats in eight (87.5%) then
allows 39 × 8 / 7 = 44.6 cycles, and since 39 / 45 = 86.7% falls short, a
packet has at most 44 cycles, gaps included. That is at most five idle cycles
a packet (R1). It binds before the specification's 46-cycle limit on one
packet's first to last beat. The 4:4:4 12-bit format has no 1,200-octet
payload (9 does not divide it), and 1,197 octets (133 pixel groups) is used
in its place.

The bank budget is ample on average. The gather reads four words a beat and
at most five at a line end. Raster writes keeping pace need 1,200 / 8 = 150
words a packet, about 3.4 words a cycle. Against 16 words a cycle of bank
access, that is under half. The risk is in the alignment of reads and writes
to the same banks, which the write queues absorb.

The workload figures are defined as follows. The testbench reports both.

``beat_rate_pct``
   The share of cycles in which a packet beat is transferred on
   ``m_packet_``, over a window of at least 2,000 cycles. All eight streams
   are active with 1,200-octet payloads, the DMA offers raster beats whenever
   it has them and ``m_packet_tready`` is held high. The DMA may send whole
   lines stream by stream or interleave the streams beat by beat, in turn or
   at random, and the limits of both figures hold for each order, at 16 and
   at 20 banks. The window opens only
   after four total ring capacities (131,072 octets) of payload have been
   sent, so that the rings are full and raster writes must keep pace
   (S5). Over the window the testbench also reports the raster octets
   accepted beside the payload octets sent. The limit is at least 87.5.
``packet_cycles``
   The largest count of cycles from a 1,200-octet packet's first beat to its
   last, inclusive, in the same window. The limit is at most 46.

The workload run of the testbench measures each DMA order for eight 4:2:2
10-bit streams and for a mix of the four formats (1,197-octet payloads at
4:4:4 12-bit), each in a window of 2,500 cycles after four ring capacities
of payload. ``tests/unit/run_rate20.sh`` runs the same cases at 20 banks.
On the RTL of commit cbe9677 they gave the following, with 39-cycle packets
in every case.

==========================  ===============  ===============
Streams, DMA order          16 banks         20 banks
==========================  ===============  ===============
4:2:2 10-bit, whole lines   100.00           100.00
4:2:2 10-bit, in turn       95.28            100.00
4:2:2 10-bit, random        100.00           100.00
four formats, whole lines   100.00           100.00
four formats, in turn       95.64            100.00
four formats, random        100.00           100.00
==========================  ===============  ===============

A rate of 100% means that every packet follows the one before it without an
idle cycle, and a packet's 39 beats leave in 39 cycles. The in-turn order at
16 banks loses a beat in about twenty to write-queue waits, as the model
predicts below. The run reports ``beat_rate_pct`` (at least 87.5) and
``packet_cycles`` (at most 46) as the worst over its cases, and fails on a
case that misses either limit.

Write queue depth
~~~~~~~~~~~~~~~~~

The reference model (``model/pktz_model.py banks``) runs the bank scheduling
cycle by cycle with the rules above. Eight streams have rings of 32 rows
each, filling all 256 rows, with 1,200-octet payloads (1,197 at 4:4:4
12-bit). An accepted raster beat is pushed into its four queues in the next
cycle, under the ``room`` and ``room_two`` rule given under Raster ingress.
The gather issues one read window a beat with one idle cycle between
packets, and reads win every bank conflict. Each workload runs 30,000 cycles
at 16 and at 20 banks, and the figures are taken after four total ring
capacities of payload have been sent. The DMA sends either whole lines
stream by stream, or one beat of each stream in turn, or each beat of a
stream chosen at random, with three seeds. The table gives the worst queue
occupancy without a depth limit and the lowest ``beat_rate_pct`` at each
depth, first at 16 banks and then at 20.

==========================================  ==========  ==============  ==============
Workload (DMA order)                        Worst, no   Rate (%) at     Rate (%) at
                                            limit       depth 3         depth 4
==========================================  ==========  ==============  ==============
any workload (lines)                        2 / 1       97.50 / 97.50   97.50 / 97.50
4:2:2 10-bit, 1,920 pixels (beats)          3 / 3       92.67 / 90.93   95.26 / 97.50
four formats, 1,920 pixels (beats)          4 / 3       92.62 / 91.08   96.04 / 97.50
4:4:4 10-bit, 720 pixels (beats)            4 / 3       91.18 / 89.78   94.16 / 97.50
4:2:2 12-bit, 1,280 pixels (beats)          3 / 3       92.64 / 90.93   95.14 / 97.50
any workload (random)                       3 / 2       97.50 / 97.50   97.50 / 97.50
==========================================  ==========  ==============  ==============

Whole lines rarely put two words into one bank within four cycles, so one or
two entries are enough. Beat *b* of every ring lies in the same four banks
whatever the ring base, so streams that start together have their next
beats in the same four banks. A DMA that sends one beat of each stream in
turn then sends every beat of a round to those banks. They are pushed in
every cycle, and each gather read of one of them leaves one more
word in its queue until a cycle comes without a push. After two such reads
at a depth of 4 the queue has fewer than two free entries, and the ingress
waits a cycle. The gather reads each bank more often at 16 banks than at 20,
so the in-turn order loses 1.5 to 3.3 points at 16 banks and nothing at 20.
With a stream chosen at random, consecutive beats share their banks far less
often, and no rate is lost at either depth. A beat that waited whenever its
banks were being pushed would take about one beat in two under the in-turn
order, and the model gives 55% there
(``model/pktz_model.py banks --rule wait``).

At a depth of 3 every workload meets the limit of 87.5, but the in-turn order
at 20 banks comes within 2.3 points of it. At a depth of 4 the lowest rate is
94.16%, and at 20 banks every workload keeps 97.5%, which is 39 beats in 40
cycles. A depth of 5 keeps 97.5% in every run at 16 banks as well
(``model/pktz_model.py banks --depths 5``), at the cost of one more entry of
78 flops in each slice. ``WQ_DEPTH`` is 4, which keeps the limit with a
margin of more than six points at both bank counts. A fifth entry would only
win back the last 3.3 points of the in-turn order at 16 banks. In every run
the raster octets accepted in the window match the payload octets sent to
within 3%, so the raster writes keep pace.

The model leaves out the crossbar and rotator, which add latency but no bank
traffic, and the credit loop, since ``m_packet_tready`` is high in the
workload.

Verification
------------

The self-checking testbench drives the block at its ports and checks every
packet octet, response and counter against its own model of this
specification. It is selected by ``+test=`` name.

===================  ==========================================================
Run                  What it covers
===================  ==========================================================
``workload``         eight streams at full demand in each DMA order, at
                     4:2:2 10-bit and in four formats, ``beat_rate_pct`` and
                     ``packet_cycles``
``formats``          the four formats on eight streams, three frames each,
                     then short packets that all start in one bank so that
                     its write queue fills
``line_end``         2,700-octet lines and a line length for every residue
                     modulo 32
``backpressure``     random ``m_packet_tready`` stalls, and the gap between
                     back-to-back packets of one stream
``ring_wrap``        minimum rings, a 200-row ring, a refused ring below the
                     minimum, sequence number wraps and 59.94 Hz timestamps
``registers``        every register, refused writes, back-to-back requests
                     and RETRY
``core_reset``       resets in test mode, where they bypass the synchronizers,
                     then core resets at random phases in mid-traffic, and a
                     raster beat offered in the first cycle after each
``ring_reset``       ring resets in mid-traffic and a write across each
``reset_handshake``  a core reset in each ring cycle of a write and of a read
``all_resets``       both resets together in each ring cycle of a write, from
                     a random start state, with the through-bus checked
``stream_errors``    disabled and newly enabled streams, lost, short and long
                     lines, stray line starts and frame cuts, then each
                     stream disabled while its cut waits behind a stalled
                     packet
``random``           random settings and traffic, then every stream disabled
                     and enabled again with STATUS.BUSY clear
===================  ==========================================================

Floorplan
---------

The outline is sized for 42% utilization of cells and macros at an aspect
ratio of 1.8 to 1, from the first synthesis at 16 banks (first synthesis
record in runs/). The flow takes the instance area from the cell and macro
outlines in its database, which is 1% above the Liberty area of the
synthesis report.

================================  =============================================
Item                              Figure
================================  =============================================
macro (``fakeram_256x64``)        16.72 × 42.00 um, 702.2 um²
16 macros                         11,236 um²
cells and macros, synthesis       22,668 um² (Liberty), 22,897 um² (outlines)
core area at 42%                  22,897 / 0.42 = 54,517 um²
core height                       √(54,517 / 1.8) = 174.0 um, rounded to 644
                                  rows of 0.27 um = 173.88 um
core width                        54,517 / 173.88 = 313.5 um, rounded to
                                  5,800 sites of 0.054 um = 313.2 um
outline                           core plus a 1.08 um margin, 315.4 × 176.2 um
utilization at that outline       22,897 / 54,459 = 42.0%
================================  =============================================

The outline is fixed for both revisions at RTL freeze. The placement of the
first synthesis came to 45.4% utilization.

Macro rows
~~~~~~~~~~

The banks sit in two rows of eight, flush with the south and north core
edges (y = 1.08 and 132.84 um), so each row is 42 um tall and the central
channel between them is 132.84 − 43.08 = 89.76 um tall. The SRAM pins are
all on one 42 um edge of the macro (read data in the lower 18 um, write data
above it, address and controls in the top 4 um). Macros are placed in pairs
whose pin edges face one pin channel 16 um wide between them, and pairs abut
back to back.

* A pair is 16.72 + 16 + 16.72 = 49.44 um wide on the site grid, and four
  pairs make a row from x = 35.05 to 232.88 um.
* North macros are placed MY and R0, so read data pins are nearest the
  central channel. South macros are placed R180 and MX for the same reason.
* A pin channel is 16 × 42 = 672 um². It holds the two slices' grant logic
  and row muxes, the G2 mouth registers and the hold buffers of the macro
  inputs. The write queues do not fit there at a routable density and sit in
  the central channel at the mouth of their pin channel (R10). The
  placement of the first synthesis filled the eight pin channels to between
  28% and 40%, against the floorplan check's limit of 70%.
* The macros block M1 to M4 only, so M5 to M7 cross them.

The 35 um west of the rows holds the raster ingress, so the input register
sits within 30 um of the west edge. The 63.2 um between the rows' east end
and the east strip (x = 232.88 to 296.03 um) holds the rotator, header unit,
configuration registers and output queue, and the ring node east of the
south row.

Central channel
~~~~~~~~~~~~~~~

The central channel carries the data flow from west to east. The ingress is
at its west end, the write lanes run east to the slices, and the crossbar
ORs lanes on the way to the rotator at the east end. The G0 request registers
sit at the middle of the channel, one copy for each row, so the longest grant
wire, to the address pins at the far end of the farthest pin channel, is
about 150 um.

Through-bus stage 1 is placed by script in a band along the top of the
channel and stage 2 along its bottom, each bit in line with its pins. The
bus port buffers go into the same bands, not into the pin channels below the
pins. A band of 544 scan flops and 544 buffers is about 250 um², about 4 um
tall over the bus's 104 um at 60% density. The bus wires run straight on M5
and M7, and the crossbar lanes run east on M4 and M6.

East strip and second outline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The east strip is 6% of the width, 0.06 × 314.93 = 18.9 um, from x = 296.03
um to the east edge. It holds no macro and no north or south pin.

The second outline is 296.03 × 175.935 um. It starts from the first
outline's routed netlist with the clock tree, the port, repair and hold
buffers and the fill removed, so the scan chains keep their order, and it
keeps every macro and every north, south and west pin at its coordinates.
East pins move in with the edge and keep their order and spacing. Its core
is 293.868 × 173.61 = 51,018 um², so the scan-inserted cells of about
22,900 um² fill 44.9% of it at the start, and repair buffers raise that
towards 48%.

Pins
~~~~

============  ============================================  =====  ================  =======
Side          Ports                                         Pins   Span (um)         Layers
============  ============================================  =====  ================  =======
west          ``s_raster_*``, ``core_clk``, ``core_rst_n``  298    y 31.1 to 145.1    M4, M6
east          ``m_packet_*``                                295    y 31.6 to 144.5    M4, M6
north         ``fbus_n_*``, ``fab_clk``                     545    x 89.0 to 194.3    M5, M7
south         ``fbus_s_*``                                  544    x 90.0 to 194.3    M5, M7
south         ``ring_*``, ``ring_clk``, ``ring_rst_n``      76     x 240 to 265      M5
south         ``scan_*``, ``test_mode``                     34     x 2 to 33         M5
============  ============================================  =====  ================  =======

The west and east pins are centered on their edges at a pitch of 0.384 um,
alternating between M4 and M6, with ``core_clk`` and ``core_rst_n`` at the
middle of the west edge. Each through-bus bit has its north and south pins
at the same x. The bus pins start at x = 90 um with a pitch of 0.192 um,
alternating between M5 and M7 (0.384 um on each layer), and ``fab_clk`` sits
1 um west of them.

Power grid
----------

=======  ==========  =========================================================
Layer    Direction   Use
=======  ==========  =========================================================
M1, M2   rails       standard cell rails on every row, 0.018 um wide
M5       vertical    strap pairs 0.12 um wide every 5.4 um, and pairs every
                     2.7 um over each SRAM that join its M4 supply pins
M6       horizontal  strap pairs 0.288 um wide every 5.4 um
M7       vertical    strap pairs 0.544 um wide every 16 um, joining M6 to M8
M8       horizontal  strap pairs 1.6 um wide every 16 um, power only
M9       vertical    strap pairs 1.6 um wide every 16 um, power only, and the
                     block's supply pins
=======  ==========  =========================================================

M7 was planned to carry only the via stacks between M6 and M8, which this
grid departs from. OpenROAD's grid generator leaves the M6 and M8 straps
unjoined when M7 holds via stacks alone (it stops with PDN-0179, unable to
repair all channels), so M7 carries one narrow strap pair every 16 um, in
line with the M9 straps. The pair covers 1.09 um of every 16 um of M7
(6.8%), plus its spacing to the neighbouring tracks. The V6 and V8 via
arrays are given wider cut pitches, because the default arrays break the cut
spacing rules. The SRAM grid's halo, where the core grid stops, is 1 um,
inside the rows' 2 um halo, so that every standard cell rail lies inside the
core grid and gets its vias to M5.

Static IR drop must stay within 3% on each rail (VDD and VSS), with every
SRAM taken at 3 mW, so the sixteen macros alone draw 48 mW. The block is one
level, so the whole 3% is its own. The cell power of the analysis comes from
the sustained workload's activity. The M5 and M6 straps leave the signal
tracks that the through-bus (M5, M7) and the crossbar lanes (M4, M6) need,
and the grid script sets their pitch.

Clock plan
----------

Each clock tree is built for its own sinks with LVT buffers. The core tree
serves about 19,400 flops and the 16 SRAM clock pins. The SRAM clock pins
are taken off the tree during tree synthesis and hung on the nearest leaf
buffers afterwards, so each macro is clocked with its slice's registers and
the grant path sees little skew. The fabric tree feeds the two bus bands
from ``fab_clk`` on the north edge. The ring tree serves the ring node and
its synchronizers from the south edge. The clock trees are estimated on M5
wire resistance.

Every register clock pin must see an edge of 60 ps or less at the typical
corner. The tree builder's leaf clusters are held to 20 um across, and after
the tree any leaf whose slowest sink is over 45 ps at the slow corner is cut
into groups of sinks no more than 25 um across (half perimeter), each on a
copy of the leaf driver fed from the same net, so the depth of the tree does
not change.

The port registers of ``s_raster_`` and ``m_packet_`` need a short insertion
delay, because the launch clock latency of an output register comes off the
output budget (see below).

Timing budgets at the slow corner
---------------------------------

The figures are at the SS corner (0.63 V, 100 C) with 30 ps setup
uncertainty and a 5% late derate on data paths. An ASAP7 LVT scan flop gives
about 65 ps clock to output and needs about 25 ps of setup there. The SRAM
figures come from the kit's abstract model, which has a single typical
table, so they are estimates: 218 ps access, 50 ps setup and 50 ps hold.
*L* is the clock insertion delay at a port register.

=============================  ===============================================  ===========
Path                           Budget                                           Underated
=============================  ===============================================  ===========
grant: G0 register, 150 um,    941 − 30 − 50 setup = 861 ps at the pin          755 ps after
slice logic, SRAM address                                                       clock to Q
SRAM read to G2 register       941 − 30 − 25 − 1.05 × 218 = 657 ps              626 ps
G2 register to G3 register     941 − 30 − 25 = 886 ps for about 200 um and      779 ps after
                               the five-lane OR                                 clock to Q
raster input to its register   941 − 400 − 30 − 25 + *L* = 486 ps + *L*         463 ps + *L*
``s_raster_tready`` out        941 − 400 − 30 − *L* = 511 ps − *L*              422 ps − *L*
``m_packet_`` out              941 − 330 − 30 − *L* = 581 ps − *L*              488 ps − *L*
``m_packet_tready`` in         941 − 330 − 30 − 25 + *L* = 556 ps + *L*         530 ps + *L*
``fbus_n_`` to stage 1         1,250 − 550 − 30 − 25 + *L* = 645 ps + *L*       614 ps + *L*
stage 2 to ``fbus_s_``         1,250 − 550 − 30 − *L* = 670 ps − *L*            573 ps − *L*
ring ports                     10,000 − 4,000 − 30 = 5,970 ps                   ample
=============================  ===============================================  ===========

The underated column divides by 1.05 and, on paths that start at a flop,
removes the 65 ps of clock to output, leaving the time for wire and logic. At an insertion delay
of about 150 ps the packet output leaves about 340 ps for the output
register's wire and buffer, so the output register sits within 30 um of the
east edge. The two bus paths cross one macro row each (about 50 um), and
stage 1 to stage 2 crosses the channel with a whole period.

The handshake between the ring node and the core holds its address and data
stable for at least two cycles of the receiving clock before the
synchronized request or acknowledge uses them. These paths are bounded by a
maximum delay of one core period instead of being timed between the clocks.

Every SRAM input needs 50 ps of hold plus 8 ps of uncertainty at every
corner. At the fast corner a flop and mux give little more than 25 ps, so
each SRAM input needs a few hold buffers, and the pin channels keep room for
about five an input.

LVT is the main threshold flavour, for flops and clock buffers too. SLVT is
used only where a path needs it, on at most 32% of instances.

Size
----

At 16 banks the routed block has about 85,000 instances, counting its cells
and macros without tap, fill and decap cells (R9). The first estimate of
about 50,000 instances was made before any synthesis, and no bank count from
14 to 20 comes near it.

First synthesis
~~~~~~~~~~~~~~~

Run r01 synthesized the block flat at 16 banks at the slow corner, from
commit 3442ae1, whose RTL differs from the frozen RTL in one comment only
(first synthesis record in runs/). It gave 77,409 cells, which are 77,393
standard cells, 213 clock gates among them, and the 16 macros. The netlist
has 22,599 um² of Liberty area and 20,451 flops, and 9,152 of its cells
(11.8%) are SLVT.

========================================  ==========
Unit                                      Flip-flops
========================================  ==========
bank slices, 16 × 326                     5,216
configuration registers                   3,562
raster ingress and ring pointers          2,518
output queue and register                 2,435
packet scheduler                          1,855
crossbar (1,024 mouth, 320 lane, 176      1,520
control)
through-bus                               1,088
header unit                               970
rotator                                   694
address generator                         421
register ring node                        168
reset synchronizers                       4
total                                     20,451
========================================  ==========

Routed block
~~~~~~~~~~~~

The estimate of the routed block adds to the synthesized cells five hold
buffers on each SRAM input (74 inputs, 5,920 buffers at 16 banks), a buffer
at each signal port (about 1,790) and a clock buffer for about every twenty
sinks (about 1,020). That gives about 86,100 instances. Run r11, the routed
block built from a clean checkout, has 85,388 instances, which are 85,372
cells and the 16 macros. Its hold repairs added 3,468 buffers, 3,175 after
the clock tree and 293 at global routing.

Bank count
~~~~~~~~~~

A bank pair is worth about 2,200 instances. At 14 banks, the smallest count
allowed, the block would still have about 83,000 instances, and 14 is not a
multiple of four, so it would also need the lane mux that is not built (see
Parameters). 18 and 20 banks only add. Most of the excess over the first
estimate lies in units whose size does not follow the bank count. These are
the configuration registers and counters that the register map needs, the
ingress with its skid buffer and ring pointers, and the output queue, with
8,515 flops together. The block is therefore built at 16 banks.
