Repair on the routed block, stopped in the router
=================================================

Run: ``make eco -o route`` (``flow/eco.tcl``, from the working tree at commit
4a93486, before the script was committed) on a copy of run r11's build,
with ``FLOW_WORK`` pointed at the copy, four threads. The script reads the
router's database ``5_2_route.odb`` and the flow constraints ``5_1_grt.sdc``,
extracts the routed wires with the platform's RC rules, repairs slew,
capacitance, setup and hold with the flow's margins (5 ps setup, 10 ps hold,
15% slew, 10% capacitance), legalizes only the new and resized cells around
the locked ones, removes the wires of every net whose pins changed,
routes those nets globally and then in detail with the route stage's
settings. Its result, ``5_4_eco.odb``, replaces ``5_route.odb``, which the
final stage reads, so the final report, the views and sign-off follow
without a flow variant. The input is never written, so the stage repeats.

The run reached the router three times and was stopped each time in the
router's pass 0, before it could run the machine out of memory. No routed
result was written, and sign-off was not run on one.

Repair
------

Extraction took 3 minutes. Under the flow constraints it read the -18.9 ps
of hold at SS that r11's final report gave (sign-off's modes read -5.8 ps
there, and -4.7 ps at FF on the bank 12 SRAM inputs)::

    ECO: extracted the routed block (3.0 min, peak 2.0 GB)
    ECO: slow setup   33.09 ps, hold  -18.94 ps, hold TNS   -18.94 ps
    ECO: fast setup  252.75 ps, hold   -9.17 ps, hold TNS   -35.86 ps
    ECO: 17 slew and 0 capacitance violations
    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0038] Inserted 32 buffers in 31 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 503 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 226 hold buffers.
    ECO: legalizing 260 cells around 83194 locked ones
    ECO: 258 cells added, 2 resized, 0 moved, 0 removed
    ECO: 513 nets to route again
    ECO: 0 of the changed nets have no route guide
    ECO: routed globally (5.5 min, peak 3.8 GB)

The legalizer moved the new cells by 16.7 um at most. With the changed nets
estimated from placement, the repair left no miss:

=====================  =====================  ============================
Flow constraints       routed r11, extracted  after repair, before routing
=====================  =====================  ============================
setup, SS              +33.09 ps              +33.09 ps
hold, SS               -18.94 ps              +20.04 ps
hold, FF               -9.17 ps               +10.05 ps
hold TNS, FF           -35.86 ps              0
slew violations        17 (worst 358.6 ps)    0
capacitance            0                      0
=====================  =====================  ============================

Detailed route
--------------

Pin access took half a minute and track assignment 40 s. Pass 0 of the
router then works through every tile of the block, whatever few nets lack
wires, and each tile loads the existing wires, the power grid and the cell
pins around it. The first attempt, with every wire in place, was a tenth
of the way through after 7 min 37 s at 20.4 GB and stopped there.

The next two attempts set aside the nets whose guides stayed clear of the
changed nets' guides (made special for the router, wire detached, guides
kept, all put back afterwards). A 5 um grid with a 3 um margin set aside
20,208 nets and a 1 um grid with a 1 um margin 41,768 of the 85,985 routed
nets, and neither changed the router's load much::

    Completing 10% with 0 violations.
    elapsed time = 00:06:59, memory = 19347.59 (MB).

The third attempt held 31 GB a quarter of an hour in, short of a fifth of
the pass, and was stopped. The set-aside step was taken out of the script
again, since it saved little and any wire that strayed from its guide could
short a hidden net.

============================  ====================  ====================
Router pass 0                 10% done              later
============================  ====================  ====================
r11, route from scratch (8)   2:37, 13.1 GB         20% at 6:08, 23.1 GB
r09, repair on r08 (8)        3:12, 21.0 GB         20% at 10:44, 39.2 GB
r12, all wires in view (4)    7:37, 20.4 GB         stopped at 8 min
r12, 41,768 nets aside (4)    6:59, 19.3 GB         31 GB at 15.5 min
============================  ====================  ====================

Threads in parentheses. The fixed geometry dominates each tile: the router
counts 4.49 million fixed V1 shapes and 2.17 million on M1, the power grid's
rails and vias and the cell pins. The changed nets do not cluster either.
The boxes of their guides, each widened by 2 um, add up to 55,710 um2 and
merge into one box the size of the die, because hold buffers went onto nets
that cross the block, so a router limited to a window around the changes
would not have helped here.

The script's steps after the router ran once with a stand-in for
``detailed_route`` that stops its first call as DRT-1231 does. The named
net lost its wire and the second call went through, the antenna round found
nothing to mend (the platform has no diode cell, GRT-0246), the rows were
filled and the result written. That run read the flow settings of commit
4a93486, whose 30% slew margin gave a larger repair::

    [ERROR DRT-1231] Pin u_ingress.wr_data\[0\]$_DFF_P_/D does not have access point
    ECO: no access to u_ingress.wr_data\[0\]$_DFF_P_/D, _000000_ cleared
    ECO: detailed route, attempt 2, 4 threads
    ECO: 526 cells added, 13 resized, 0 removed
    ECO: done (7.2 min, peak 4.0 GB)

What failed or went unchecked
-----------------------------

- No routed ECO result: each attempt was stopped in pass 0, on the course of
  r09, which the kernel killed at 47 GB. At the pace seen, pass 0 alone would
  take about 70 minutes at four threads (an estimate).
- ``finish`` depends on ``eco``. The setting ``PKTZ_ECO`` is 0 after this
  run, so the stage passes the filled block (``5_3_fillcell.odb``) on
  unchanged, until the ECO's router can be given the machine alone. Its
  slew margin is now its own (``PKTZ_ECO_SLEW_MARGIN``, 5%), since the flow's
  margin at global route was raised to 30%.
- The router's violations after the ECO, the antenna rounds on real wires,
  and the final report and sign-off of an ECO result were not reached.
- Detailed routing here costs a pass over every tile, however few nets
  changed, so a repair that needs new wires cannot follow the router on this
  block with this router. Swapping Vt keeps every footprint and needs no
  routing, but with LVT and SLVT loaded it only speeds paths and mends none
  of r11's misses, which leaves them to the repairs ahead of the router.
