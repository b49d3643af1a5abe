Hold repaired before routing against the routed clock tree's spread
===================================================================

Runs r22 and r23 go at the cause of the 27 FF hold misses of run r16's
routed block, which runs r17 to r21 tried to mend after routing. Both are
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in the build folder
that held r16's stages, with the router at twelve threads (eight before).

The cause, read on r16's blocks
-------------------------------

The worst path, ``u_ingress.wr_data[252]`` to
``g_bank[7].u_slice.g_back[1].data_q[60]``, timed at FF under the flow
constraints on r16's global route estimate (5_1_grt.odb) and on r16's
routed block with its extraction (the flow's own, which gives sign-off's
worst FF hold, -20.55 against -20.5 ps):

=================================================  ===========  ===========
Part of the path                                   Estimate     Routed
=================================================  ===========  ===========
launch clock at the register (11 buffer levels,    288.49 ps    257.77 ps
ungated tree, short nets)
capture clock at the register (gated tree, two     360.27 ps    364.02 ps
long nets)
step to the far leaf copy                           97.94 ps     107.75 ps
``clkbuf_leaf_split_144``
data path                                          96.94 ps     92.71 ps
hold slack                                         +19.02 ps    -20.55 ps
=================================================  ===========  ===========

The estimate put more capacitance on the short clock nets than the
extraction found (18.09 against 12.03 fF on the clock port's net, 74.85
against 53.21 fF at the first split), so the launch clock, through eleven
levels of short nets, came 30.7 ps (10.6%) earlier on the routed block,
while the capture clock, behind two long nets, came 3.7 ps later. The flow's
hold repair after global routing saw +19.0 ps and left the path alone. The
other misses share the pattern: bank 7's ``g_back[1]`` registers behind the
same far copy, bank 6's head registers behind a leaf copy on a 214 um
parent net, and bank 12's SRAM.

With every early clock path derated to 0.836 instead of the constraints'
0.95 (0.95 x 0.88), on r16's global route estimate, 26 of the 27 endpoints
that missed on the routed block read negative; 3,870 endpoints read under
10 ps at FF and 373 at SS (worst -21.48 and -8.34 ps). At 0.874 (0.95 x
0.92) 8 of the 27 read negative and 2,508 endpoints read under 10 ps at
FF. The timer removes the pessimism of the clock path that launch and
capture share, so the derate costs little on paths whose clocks part near
the registers and the most on paths across the tree, which are the ones
that moved.

Run r22, commit 69d6571 (stopped at global route)
-------------------------------------------------

Commit 69d6571 made three changes. The clock tree stage hung each leaf
driver more than 40 um from its parent net's driver on the nearest net of
its own tree (same clock gate or port, through buffers alone) whose driver
was at least 20 um nearer and whose clock arrived within 10 ps at SS; tried
on r16's clock tree database it moved 20 leaf drivers, the far bank 7 copy
from 94.5 to 61.1 um. The global route stage repaired hold once more, after
its own repairs, with every early clock path at 0.836 and a 5 ps margin,
then read the constraints' derates again. The repair after routing now
passes the routed block on unchanged when its extraction shows no setup,
hold, slew or capacitance violation at any corner.

In r22's clock tree stage the rehang moved 19 leaf drivers, and the stage
added 2,747 hold buffers (r16: 2,700). The first global route ended with no
overflow (34.87% of the resources, after 14 extra iterations); the slew
repair then added 1,171 buffers on 570 nets (r16: 973 on 463), and the
flow's incremental global route after that repair stopped on congestion
(GRT-0116) 24 minutes into the stage. The congestion report of that route
was not written, so where it overflowed was not read. The rehang went out
again (601dc09), and with r16's clock tree scripts the stage gave r16's
2,700 hold buffers and global route figures again (r23 below).

The derated hold repair was tried on a copy of r16's global route database
before r23 with a 5 ps margin: it found 2,806 endpoints under the margin,
added 1,201 hold buffers in about ten minutes, its incremental global route
passed, and with the constraints' derates back the worst hold read +31.4
ps at SS and +8.9 ps at FF, setup +41.1 ps at SS. Since the routed slack of
r16's worst path sits about 4 ps under its slack under the derate (the
derate takes 3.9 ps more off its launch clock than routing did, while the
routed capture clock comes 3.7 ps later and the data 4.2 ps sooner), r23
runs with a 10 ps margin (d2fb9ea).

Run r23, commit d2fb9ea
-----------------------

Stages
~~~~~~

==================  ===========  ===========  =====================================
Stage               Time         Peak memory  Note
==================  ===========  ===========  =====================================
clock tree          15.9 min     2.3 GB       as r16: 87 leaves split (226 copies),
                                              133 leaf drivers moved, 2,700 hold
                                              buffers
global route        95.6 min     3.9 GB       as r16 to its last slew repair (973,
                                              1,235 and 13 buffers; 34.44% of the
                                              resources, no overflow); then the
                                              derated hold repair: 3,870 endpoints
                                              under 10 ps at FF, 722 hold buffers
router              2 h 8.0 min  31.9 GB      twelve threads; no violation after
                                              pass 6, antenna check clean
repair after        running      --           see below
routing
==================  ===========  ===========  =====================================

After the global route stage, under the flow constraints on the global
route estimate: setup +33.2 ps and hold +9.5 ps (worst of both corners;
r16: +40.2 and +4.7 ps); under the derate after its repair, hold +10.5 ps
at SS and +7.4 ps at FF.

The router's passes, against run r16's at eight threads (pass times read
from the last progress line of each pass, so slightly short):

=====  ===========  ===========  ===========  ===========
Pass   r16 markers  r23 markers  r16 time     r23 time
=====  ===========  ===========  ===========  ===========
0      32,350       32,337       48.8 min     about 34 min
1      3,431        3,453        56.4 min     about 52 min
2      1,898        1,563        30.7 min     about 26 min
3      33           16           13.7 min     about 11 min
4      5            1            1.2 min      0.6 min
5      5            1            0.0 min      0.0 min
6      0            0            2.3 min      1.7 min
=====  ===========  ===========  ===========  ===========

The router's summary and the antenna check after it::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1233596 um.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 2:07:57[h:]min:sec. CPU time: user 83012.41 sys 1680.34 (1103%). Peak memory: 31925720KB.

Twelve threads took the router from 2 h 35 min to 2 h 8 min and its peak
from 30.8 to 31.9 GB.

.. image:: r23_routed.png
   :width: 630

r23's routed block (5_2_route.odb, before fill) in the routing view.

The routed block's timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage read the routed block's extraction under the flow
constraints (flow/eco.tcl, "before repair")::

    ECO: slow setup   41.27 ps, hold   11.90 ps, hold TNS     0.00 ps
    ECO: fast setup  296.62 ps, hold    6.51 ps, hold TNS     0.00 ps
    ECO: 1 slew and 0 capacitance violations

Hold now passes on the routed block at both corners (r16: +11.6 ps at SS
and -20.55 ps at FF on the same extraction). Setup at SS is 12 ps below
r16's +53.4 ps, as the derated repair's 722 buffers and the router's new
wires cost it. One data pin is over the 320 ps slew limit at SS: ``_126075_/A``
at 328.57 ps. The repair stage therefore did not pass the block on: its
slew repair (5% margin) left that pin as it was, and its hold repair, to
its 10 ps margin, added 6 hold buffers (FF hold +10.91 ps on its estimate),
so 12 nets went to its router round 1, with the other nets held. The pin's net
(``net13898``) runs 92 um along one row, from a BUFx2 that placement's
repair added (``place13899``, x = 65.3 um) to the INVx1 ``_126075_`` (x =
157.2 um) and nothing else (read from 5_2_route.odb); why neither the
global route stage's slew repairs nor this one buffered or sized it was not
read. The round was still running when
this record was written, so r23 has no final block and no sign-off yet:
the finish, views and sign-off stages run next from the stage manifests.
