First placement at 941 ps
=========================

Run: ``make place`` and ``make check-floorplan`` on commit 3442ae1, eight
threads, slow and fast corners loaded, timing-driven and routability-driven
global placement at a target density of 0.55. Slacks are at the slow corner
with ideal clocks, placement parasitics (clock wire on M5), 5% derates and
10% on the SRAM, and the 30 ps setup uncertainty.

.. image:: r02_placement.png

Colours show each unit's flops, grey the other standard cells: bank slices
(steel blue) in the pin channels, through-bus stages (dark blue) in their two
bands, raster ingress (orange) at the west edge, packet scheduler (purple),
crossbar mouths and lanes (teal), rotator (red), header unit (yellow), output
FIFO (green) at the east edge, configuration (brown) and the ring node (dark
green) by the ring pins. Macros are dark grey, pins black.

Result
------

::

    worst slack max 34.80
    tns max 0.00
    core_clk period_min = 906.20 fmax = 1103.51

=============================================  ==========  ============
Path                                           Arrival     Slack
=============================================  ==========  ============
ingress ``wr_push`` to ``synced`` (worst)      848 ps      +34.8 ps
grant: ``rd_valid`` to SRAM ``addr_in``        383 ps      +472.8 ps
SRAM ``rd_out`` to crossbar mouth              347 ps      +515.6 ps
``s_raster_tdata`` to the input register       465 ps      +404.3 ps
output register to ``m_packet_tdata``          142 ps      +439.4 ps
=============================================  ==========  ============

The worst path is the ingress's stream selection: the pushed bank group
decides whether the next beat may go, then the stream's state is updated, 15
cells deep with two fanout buffers. The grant path that the specification
cannot pipeline has 470 ps to spare, so the wire to the farthest bank is not a
risk. Before clock tree synthesis the worst hold miss is -19 ps at an SRAM
data input, which the hold repair after the tree is there to fix.

=======================  =========================================
Figure                   Value
=======================  =========================================
die                      314.9 x 175.9 um, 1.79 to 1
starting utilization     41.6% (target 42%)
placed utilization       45.4%
standard cells           77,892 without 7,121 taps, and 16 macros
SLVT                     4,741 cells, 6.1% of the instances
pin channel density      28% to 40% (at most 70% allowed)
scan chains              13 core (1,476 to 1,491 flops), 2 fabric (544), 1 ring (166)
=======================  =========================================

``make check-floorplan`` passes every item: aspect ratio, utilization, macro
rows and orientations, the east strip, pin sides and layers, bus pins in line,
pin-channel density, synchronizers left out of scan and the sixteen chains.

The supply check was added to ``make check-floorplan`` after this run. On the
same database it failed: 12,450 supply pins of buffers that placement had
added had no supply net, because the global connections are applied only when
the grid is built. A ``global_connect`` after detailed placement
(``flow/supplies.tcl``) joins them. Detailed placement was run again with it
on the same global placement, the slacks above did not move, and the check
passes.

Not run here: clock tree, routing, and hold at the fast corner after the tree.
