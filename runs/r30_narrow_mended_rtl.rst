Run r30: narrow outline from the mended RTL, through routing
============================================================

Run r30 builds the second outline ``pktz_narrow`` from the netlist of the
first outline after the raster ingress mend (commit 5ccd8c2). It started
as ``make narrow-views`` at commit c2456af: the netlist strip of run r28's
final block, then floorplan, placement, clock tree and global route (6,828 s;
no overflow, 34.42% of the resources, setup +43.4 ps and hold +7.9 ps on
the global route estimate under the flow constraints). It was stopped
before the router, which needs about 31 GB and could not run beside the
first outline's repair. The netlist strip of run r29's final block gives
the same file, byte for byte, as r28's, and so does the strip of run r31's
final block (scripts/narrow_netlist.tcl into a scratch file, compared with
cmp), so these stages stand for r31's netlist, the signed-off one.

At commit 7450182 the router ran as the narrow route stage alone (``make
FLOW_CONFIG=$PWD/flow/narrow.mk FLOW_WORK=$PWD/build/narrow
REVISION=pktz_narrow route``; every earlier narrow stage read "unchanged"),
at twelve threads with nothing else of size beside it:

===========================  ==================================
Router                       run r30
===========================  ==================================
stage time                   5,882 s (router 95.7 min)
peak memory                  31.1 GB
violations after iterations  31,446, 3,470, 1,701, 13, 2, 2, then 0
wire length                  1,146,084 um
vias                         1,090,792
===========================  ==================================

The narrow block's repair after routing, its second pass, final stage,
views and sign-off have not run from this RTL; its last sign-off, run r27
(RTL before commit 5ccd8c2), failed on port register skew of core_clk at
SS alone (runs/r27_narrow_first_signoff.rst).
