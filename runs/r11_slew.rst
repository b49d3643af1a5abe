Slew misses of run r11
======================

Sign-off of run r11 found 17 pins over the Liberty limit of 0.32 ns at SS,
with the same figures in modes ``func`` and ``shift``. The typical and fast
corners pass. From ``timing/func/SS/max_slew.rpt``::

    _084703_/B1                             0.320000    0.358586   -0.038585 (VIOLATED)
    u_crossbar.g_mouth[10].data_q[2]$_DFF_P_/SI    0.320000    0.351904   -0.031904 (VIOLATED)
    _125917_/A                              0.320000    0.338109   -0.018109 (VIOLATED)
    _087999_/A2                             0.320000    0.330058   -0.010058 (VIOLATED)
    wire15273/A                             0.320000    0.328694   -0.008694 (VIOLATED)

The 17 pins lie on four nets. The figures below were timed again in OpenSTA
(openroad 26Q2) on ``6_final.odb`` with the flow's ``6_final.spef``, the LVT
and SLVT libraries and the SRAM's Liberty, and each mode's SDC with clocks
propagated. Sign-off extracts its own SPEF, but it is the same extraction as
the flow's, identical except for the date line. At every pin the slew agrees
with sign-off's report to the sixth decimal, and the worst pins at TT
(0.301411 ns) and FF (0.308245 ns) agree as well. The flow's own final
report (``6_finish.rpt``) lists the same 17 pins.

Pins
----

==============================================================  ============  =======  =======  =======
Pin                                                             Net           SS (ns)  TT (ns)  FF (ns)
==============================================================  ============  =======  =======  =======
``_084703_/B1``                                                 ``_017579_``  0.3586   0.2431   0.1841
``_083896_/B1``                                                 ``_017579_``  0.3586   0.2431   0.1841
``_081483_/B1``                                                 ``_017579_``  0.3585   0.2431   0.1840
``_082289_/B1``                                                 ``_017579_``  0.3584   0.2428   0.1836
``_083091_/B1``                                                 ``_017579_``  0.3581   0.2423   0.1829
``u_crossbar.g_mouth[10].data_q[2]$_DFF_P_/SI``                 ``_017579_``  0.3519   0.2325   0.1689
``u_crossbar.g_mouth[10].data_q[5]$_DFF_P_/QN``                 ``_017579_``  0.3519   0.2325   0.1688
``_125917_/A``                                                  ``_003280_``  0.3381   0.2294   0.1735
``u_config.g_stream[6].g_counter[3].high[12]$_SDFFE_PP0N_/SI``  ``_003280_``  0.3333   0.2219   0.1632
``_106707_/A1``                                                 ``_003280_``  0.3315   0.2190   0.1590
``_125930_/A``                                                  ``_003280_``  0.3313   0.2188   0.1587
``u_config.g_stream[6].g_counter[3].low[15]$_SDFFE_PP0N_/QN``   ``_003280_``  0.3313   0.2188   0.1587
``_087999_/A2``                                                 ``_042293_``  0.3301   0.2247   0.1684
``wire15273/A``                                                 ``_010633_``  0.3287   0.2236   0.1698
``_087997_/Y``                                                  ``_042293_``  0.3224   0.2127   0.1517
``_086502_/A2``                                                 ``_010633_``  0.3217   0.2125   0.1541
``g_bank[11].u_slice.g_back[0].tag_q[3]$_DFF_P_/QN``            ``_010633_``  0.3216   0.2125   0.1541
==============================================================  ============  =======  =======  =======

The nets, with the routed wire from the database and the capacitance at SS
(wire and pins, with the wire's share in parentheses):

============  ================================================  ===========  ======  ============  ===========  ========================
Net           Driver                                            Cell         Fanout  Wire (um)     Cap (fF)     Unit
============  ================================================  ===========  ======  ============  ===========  ========================
``_017579_``  ``u_crossbar.g_mouth[10].data_q[5]`` QN           SDFHx1 (x1)  6       100.6, M5/M6  27.5 (24.5)  read crossbar
``_003280_``  ``u_config.g_stream[6].g_counter[3].low[15]`` QN  SDFHx1 (x1)  4       91.5, M5/M6   25.9 (22.9)  stream configuration
``_042293_``  ``_087997_`` Y                                    INVx1 (x1)   1       105.9, M5/M6  25.3 (24.7)  gather address generator
``_010633_``  ``g_bank[11].u_slice.g_back[0].tag_q[3]`` QN      SDFHx1 (x1)  2       115.9, M7     25.1 (22.3)  bank slice 11
============  ================================================  ===========  ======  ============  ===========  ========================

No driver was placed by a repair, and none of the nets is a clock net, a
port net or of high fanout. The load ``wire15273`` (BUFx24) on ``_010633_``
was put in by the repair of ``3_4_place_resized``, on the tail of scan chain
3 as stitched before the tree. The crossbar net takes the mouth register of
bank 10 (x = 118.9 um) to five OA22x2 lane multiplexers 60 to 67 um east, in
front of ``u_crossbar.lane_data[5]``, ``[69]``, ``[133]``, ``[197]`` and
``[261]``. The configuration net reaches OR5x1 ``_125917_`` 52 um west, in
front of ``low_full`` of the same counter. The address net runs from
``u_addr_gen.rd_row[43]`` through ``_087997_`` and OA21x2 ``_087999_`` to
``addr_in[3]`` of bank 5's SRAM. Its pins are 44 by 15 um apart, but both
the global route (107.7 um) and the detailed route detoured. All four paths
have setup slack of +88 ps or more at SS.

Cause
-----

Every one of these nets is driven by a single-strength cell through 92 to
116 um of wire. The scan flops cannot be sized up, since the platform bars
every SDF cell from the repairs, so only a buffer can mend them. The repair
after global routing ran with a 15% margin and so aimed at 272 ps on its
estimate. It found none of these nets, and the flow's global route report
gives the worst slew at that stage as 271.7 ps::

    repair_design -verbose -cap_margin 10 -slew_margin 15
    [INFO RSZ-0034] Found 92 slew violations.
    [INFO RSZ-0038] Inserted 148 buffers in 86 nets.
    global route max_slew_check_slack
    48.312744140625
    max slew violation count 0

The wire was not longer than global routing had planned. The route guides
give 107.2, 97.5, 107.7 and 119.1 um for the four nets, against 100.6, 91.5,
105.9 and 115.9 um routed. The capacitance per micron was higher. On the
routed wires themselves, the flow's layer values give 17.6, 15.9, 18.4 and
17.6 fF, and the extraction gives 24.5, 22.9, 24.7 and 22.3 fF, 1.27 to 1.44
times as much. Coupling to neighbouring wires makes up 73 to 76% of the
extracted figure on the three M5 and M6 nets and 47% on the M7 net, and the
timer counts it in full. Over all 2,736 routed nets longer than 80 um the
same ratio has a median of 1.03, a 90th percentile of 1.20 and a 99th of
1.39, and 364 of them exceed the 1.18 that a 15% margin covers. A fit over
the 16,026 nets longer than 20 um matches the flow's values within 9% on M2
to M6 and finds M7 17% higher.

Global routing was run again on ``5_1_grt.odb`` with the flow's layers and
adjustments, to read the repair's view of the nets. It routed three of them
much as the flow had, and gave 0.278, 0.242 and 0.238 ns at their worst pins,
so routing raised their slew by 29 to 40%. It routed ``_042293_`` over 65
um instead of 107.7 um, so its estimate there (0.145 ns) is not the one that
the flow's repair saw.

Scan chain 3 has a fault of its own. The reorder after the tree made
``tag_q[3]`` at (102.4, 51.0) the chain's last flop and joined it to the old
tail pin, ``wire15273/A`` at (103.4, 155.2), which the placement repair had
put there for the old last flop. The tail therefore runs 104 um north on M7
to that buffer and then back south to ``scan_out[3]`` at (21.8, 0). Every
chain's tail still passes through buffers that were placed for the old
stitch. Chains 7 and 8 have a first hop of 79 and 82 um, and the repair at
global route had to add buffers on the tails of chains 0, 1, 2, 4 and 14.
Two of the other nets also gained their scan input load in the reorder, but
on ``_003280_`` that adds a branch of only 20 um, and on ``_017579_`` the
load is beside the driver.

Fix
---

Two changes are proposed, both ahead of routing.

The slew margin at global route goes from 15% to 30%, so the repair aims at
224 ps on its estimate. At the worst ratio seen here (1.40 in slew) that
still gives 314 ps after routing. The margin was tried on the database of the
second global route, with the flow's barred cells, and the repair then
buffered the three nets that the trial routed like the flow::

    repair_design -verbose -cap_margin 10 -slew_margin 30
    [INFO RSZ-0034] Found 152 slew violations.
    [INFO RSZ-0039] Resized 10 instances.
    [INFO RSZ-0038] Inserted 257 buffers in 143 nets.

The second change is in the scan reorder. It moves each scan output's own
buffer beside its port, feeds it from the chain's last flop, and removes the
buffers of the old tail, so the repair at global route buffers the new tail
by its own length. On ``4_cts.odb`` of r11 it removed 22 buffers, detailed
placement moved no cell more than 1.8 um, and every chain still traced from
its scan input to its own scan output through as many flops as before. Once
each chain ends near its port, the tail is short.

A length limit for the repair (``-max_wire_length``) was not chosen. Run r11
has 2,736 routed nets over 80 um, most of them driven by BUFx2 to BUFx12
cells or by the SRAM outputs, which meet the limit with ease. A tighter
``set_max_transition`` in the flow constraints would also act at placement,
where the estimates are coarser, while the margin acts where the error was
measured. A repair after routing would see these nets at their extracted
figures and needs one buffer on each, at the cost of routing the changed
nets again (run r09).

The worst slew of each net, at the estimate before and after the trial
repair and on the routed block:

============  =========================  =====================  ==========================
Net           Second global route        Same, repaired at 30%  Routed and extracted
============  =========================  =====================  ==========================
``_017579_``  0.278 ns, 18.5 fF of wire  0.099 ns               0.3586 ns, 24.5 fF of wire
``_003280_``  0.242 ns, 15.4 fF          0.061 ns               0.3381 ns, 22.9 fF
``_042293_``  0.145 ns on a 65 um route  not repaired           0.3301 ns, 24.7 fF
``_010633_``  0.238 ns, 15.6 fF          0.072 ns               0.3287 ns, 22.3 fF
============  =========================  =====================  ==========================

The trial put the far loads of the three nets behind new BUFx3 and BUFx2
cells. Its figures are estimates before routing.

What was run
------------

The timing sessions at SS, TT and FF in ``func`` and at SS and FF in
``shift``, the second global route (5 min 20 s, 3.0 GB, two threads), the
repair trial at 30% (9 min 30 s, 3.2 GB) and the tail change on r11's tree
database read r11's build and wrote nothing into it. The capacitance
comparison read the wire lengths from ``6_final.def`` and the capacitance
from ``6_final.spef``, and its lengths leave out the vias. Neither change
has been run through routing and sign-off, so whether 30% clears every pin
after routing is unchecked. The second global route is not the flow's own, and
the flow's estimate for ``_042293_`` is known only to be under 271.7 ps. The
typical corner in ``shift`` was not timed again, since sign-off gives it the
same figures as ``func``. The near misses of the other corners (0.301 ns at
TT on ``_081834_/A1`` and 0.308 ns at FF on
``u_config.g_stream[3].ring_base[6]$_DFF_P_/D``) lie on buffered nets of
fanout 37 and 52 and were not studied.
