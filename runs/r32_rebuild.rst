Runs r32 and r33: both outlines again from an empty build folder
=================================================================

The build folder of runs r28 to r31 did not survive a change of machine,
so nothing of either outline's layout was left. Run r32 is the first
outline ``pktz`` again from an empty build folder, and run r33 the narrow
outline ``pktz_narrow`` from r32's netlist, at commit 43cbf27, whose flow
inputs are those of commit 7450182 (later commits changed only documents
and run records). Both were started by hand as the stage targets (``make
grt``, then ``make route``; the narrow stages as ``make
FLOW_CONFIG=$PWD/flow/narrow.mk FLOW_WORK=$PWD/build/narrow
REVISION=pktz_narrow grt``), with the settings and thread counts that the
Makefile pins. Neither outline reached its repair after routing, final
block or sign-off in these runs: the first outline stopped after its
router, the narrow outline after global route.

Run r32, first outline
----------------------

==============  =========  ==============================================
Stage           Time       Result
==============  =========  ==============================================
synthesis       239 s
floorplan       163 s
placement       967 s
clock tree      1,058 s    316 ungated leaf buffers; ungated registers
                           399.1 to 489.3 ps at SS (mean 445.9), as in
                           run r28
global route    6,584 s    no overflow, 34.11% of the resources,
                           1,415,505 um, as in run r28; 547 and 1,738
                           hold buffers from its two hold repairs; setup
                           +24.18 ps and hold +10.38 ps on the estimate
                           under the flow constraints
route           11,573 s   twelve threads; router 3 h 9.6 min, 32.4 GB
                           peak; initial pass 51.4 min, 32,015
                           violations; first optimization pass 79.0
                           min, 3,256; second pass 1,541; then 0
                           violations, 1,227,316 um, 1,111,047 vias,
                           antenna clean: run r28's wire length and vias
==============  =========  ==============================================

The clock tree and global route repeat run r28's figures to the last
digit, and so does its router, so this machine's flow repeats r28's
routed block. The stages ran longer
than in r28 (synthesis 239 s against 96, placement 967 s against 564,
clock tree 1,058 s against 606, global route 6,584 s against about 6,120),
and the router took 3 h 9.6 min, against 1 h 41 min in r28.

Run r33, narrow outline
-----------------------

``make narrow-netlist`` strips the first outline's final block, which
r32 has not reached. To start the narrow stages beside r32's router, the
same script (scripts/narrow_netlist.tcl) was run by hand on r32's earlier
blocks:

* on the clock tree block (4_cts.odb): 93,728 instances, 13,332 buffers
  and 7,140 fill, tap and decap cells removed, 73,256 instances written;
* on the global route block (5_1_grt.odb): 100,190 instances, 19,794
  buffers removed, 73,256 instances written.

The two files differ in 27 cells: inverters and other cells that the
global route stage's repair sized up (``INVx1`` to ``INVx2``, ``INVx2``
to ``INVx3`` and the like). The narrow stages first ran from the clock tree
block's strip and gave, at global route, 34.03% of the resources, 1,323,887
um, setup +44.97 ps and hold +12.09 ps, against run r30's 34.42%, +43.4 ps
and +7.9 ps, which came from the strip of r28's final block. That build
was discarded, and the narrow stages run again from the global route
block's strip (synthesis 18 s, floorplan 223 s, placement 1,388 s, clock
tree 1,214 s, global route 7,379 s beside r32's router). Its global route
gave no overflow, 34.42% of the resources, 1,339,755 um, setup +43.42 ps
and hold +7.93 ps on the estimate under the flow constraints: run r30's
34.42%, +43.4 ps and +7.9 ps.

Whether the strip of r32's global route block equals the strip of its
final block, and so the netlist of run r30 and of the signed-off run r31,
is not known until r32's final block exists: the repair after routing can
size cells as well. ``make narrow-netlist`` then writes the file from the
final block, and the narrow stages run again unless it is the same, byte
for byte. That the narrow global route repeats run r30's figures is a
sign that they are the same netlist, not a proof.

What remains
------------

For the first outline: the repair after routing and its second pass, the
final stage and the views. For the narrow outline: ``make
narrow-netlist`` from the first outline's final block, the narrow stages
from the router on (about 31 GB, one router or repair at a time), then
``make narrow-signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record``. From the
times of runs r28, r30 and r31, stretched by r32's ratio on this machine
(about 1.8, and 1.9 for the router), that is about thirteen hours after
the first outline's router, most of it in the narrow router and the two
repairs, which cannot run side by side in 47 GB.
