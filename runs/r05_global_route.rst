Clock tree and global route of the placement on tracks
======================================================

Run: ``make grt`` on commit bfeb506, from the placed database of r04, eight
threads, slow and fast corners loaded together, with the clock scripts of
commit 27223eb (SRAM clock pins hung on copies of their nearest leaf buffers,
clock gates balanced, constraints read again after the tree, HB cells freed
for hold repair) and the flow's repair after global route left on. Slacks are
the flow's own reports with both corners loaded, not sign-off's one corner at
a time.

Result
------

After the tree and its repair (``4_1_cts.log``)::

    [INFO RSZ-0032] Inserted 1665 hold buffers.
    tns max 0.00
    worst slack max 6.51
    worst slack min -23.54

After global route and its repair (``5_1_grt.log``, ``5_global_route.rpt``)::

    Total          6879099       1648187           23.96%             0 /  0 /  0
        final |       0 |      19 |       14 |      0 |     2 |    +0.0% |    6.606 |   -27375.2 |        0.0 |      0 | u_ingress.cut_phys\[72\]$_SDFFE_PP0P_/D
        final |       0 |     654 |            0 |    +0.2% |  10.010 |   0.000 | u_crossbar.g_mouth[15].data_q[21]$_DFF_P_/SI
    worst slack max 6.42
    tns max 0.00

==========================  =========================  =========================
Figure                      r03 (copy, pins off grid)  r05
==========================  =========================  =========================
hold buffers at the tree    11,385                     1,665
setup WNS at global route   -24.6 ps                   +6.4 ps
setup TNS at global route   -335 ps                    0
worst hold at global route  -41.8 ps                   +8.6 ps (core), +10.0 ps
                                                       (fabric and ring)
overflow                    0                          0
standard cells              about 89,900               94,512 (SLVT 5.9%)
==========================  =========================  =========================

Setup and hold both close at global route. The worst setup path is still the
ingress's per-stream state update, and the worst hold endpoint is a write-queue
entry fed by the ingress's write-data register. r03 skipped the repair after
global route; here it ran and took 152 setup endpoints and 584 hold endpoints
to no miss. Far fewer hold buffers were needed after the tree than in r03. The
two runs differ in RTL age, in the macro row position and in where the clock
scripts set the repair margins, and this run does not separate those causes.

Standard cells rose from 77,808 placed to 94,512, by the clock tree, the hold
buffers and the repairs. SLVT stays at 5.9% of the instances.

Not run here: detailed routing (r03's router needed about 23 GB at eight
threads), fill, the final report with each corner's parasitics read apart,
the GDS and sign-off. Clock slew at the clock pins has not been measured.
