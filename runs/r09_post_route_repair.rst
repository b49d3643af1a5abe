Repair on the routed block, stopped
===================================

Run: a repair script on the routed database of r08 (commit 4e9403d), as a
flow variant of its own, eight threads. The script was not committed, since
the run showed that the approach does not fit the machine. It read the
extracted wires of the routed block, split slow clock leaves, repaired slew,
setup and hold, and then ran the router again.

Repair
------

Before repair, the extracted wires gave exactly the sign-off figures of r08:
setup -25.84 ps and hold -20.03 ps. The clock step found 51 leaf nets whose
slowest sink was over 50 ps at the slow corner, among them every leaf of bank
4's write-queue head, and gave their far sinks 58 copies of the leaf driver.
Repair then ran on extracted wires for every unchanged net and on placement
estimates for the changed ones::

    [INFO RSZ-0034] Found 23 slew violations.
    [INFO RSZ-0094] Found 26 endpoints with setup violations.
    [INFO RSZ-0046] Found 837 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 327 hold buffers.
    eco: after repair, before routing
    worst slack max 7.72
    worst slack min 10.01
    eco: 723 cells added, 1479 nets to route again

The hold misses of bank 4's write-queue head were gone once its clock leaves
were split, so the late clock branch of r07 and r08 came from those leaves'
slow edges, not from the tree's structure.

Detailed route
--------------

The router does not keep the routed wires of unchanged nets. It assigned
tracks for every net again and routed every region in its first pass, and
held the old wires in memory as well:

=============  ==========================  ==========================
First pass     r08 (from global route)     r09 (on the routed block)
=============  ==========================  ==========================
10% done       12.8 GB, 2 min 25 s         21.0 GB, 3 min 12 s
20% done       23.4 GB, 5 min 54 s         39.2 GB, 10 min 44 s
=============  ==========================  ==========================

The process reached 47 GB and was killed by the kernel out of memory,
shortly after 20% of the first pass. A placement run of 2 GB was running
beside it.

Decision
--------

A repair after detailed routing costs a full route and more memory than the
machine has, so no repair follows the router. The fixes move ahead of it:

- The clock leaves are split after the tree, in the clock tree stage, with a
  limit of 45 ps at the slow corner on placement estimates, and the tree
  builder's cluster diameter is cut to 20 um.
- Repair after global routing keeps 40 ps of setup margin (r08 lost 33 ps
  between the global-route estimate and the extracted block), and 15% of
  slew and 10% of capacitance margin.

Run r10 builds these from the floorplan, together with the power-grid fix
below.

Power grid, own analysis
------------------------

The drop on VDD in r08 peaked along one row, just above the south SRAMs. To
find the cause, OpenROAD's ``analyze_power_grid`` was run on r08's placed
database with the grid torn down and built again by each variant of the
grid script, at the tool's default activity. This is a comparison of
variants, not sign-off's figure:

==================================  ===========  ===========  =================
Grid script                         VDD          VSS          Worst VDD point
==================================  ===========  ===========  =================
as in r08                           12.48 mV     4.51 mV      y = 45.09 um
M8 and M9 straps every 8 um         11.37 mV     3.96 mV      y = 45.09 um
SRAM grid halo of 1 um              5.26 mV      4.48 mV      x = 64.9, y = 143.4
==================================  ===========  ===========  =================

The VDD rail at y = 45.09 um lies on the edge of the SRAM grid's 2 um halo
above the south macros, and the core grid put no vias on it, so the row's
cells were fed along the rail from far away. No rail of the north rows falls
on a halo edge. With a halo of 1 um every rail is inside the core grid, and
the peak drop on VDD fell by 58%.
