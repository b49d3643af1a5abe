Spaced rail vias, a clean route through sign-off, and a stopped repair
=====================================================================

Run r14 builds commit 70a09e3 from an empty build folder, at eight threads
(``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, started again
after the repair stage was stopped, with every stage before it unchanged). The changes since run r13 are the scan output
net rename (96a86db), SRAM clock raises repeated until each macro leads its
earliest input register by 10 ps at both corners (3965943), and the V1 cuts
between the M1 and M2 rails spaced at 0.54 um (5683e92). The repair stage
on the routed block was turned on for this run (9cec071) and off again
after it was stopped (70a09e3), so sign-off judged the router's filled
block. Files that build nothing (the pending list, docs) changed after it.

Stages
------

==================  ===========  ===========  ================================
Stage               Time         Peak memory  Note
==================  ===========  ===========  ================================
synthesis           3.0 min      0.7 GB       22,651 um2 of cells
floorplan           2.7 min      1.0 GB       280,790 V1 cuts in 2,294 rail vias
placement           15.5 min     1.9 GB       46% utilization
clock tree          11.9 min     2.2 GB       2,700 hold buffers
global route        43.9 min     3.7 GB       1,234 slew buffers, 695 hold
router              2 h 19 min   30.5 GB      no violation after pass 7
ECO                 stopped      37.8 GB      see below
==================  ===========  ===========  ================================

Rail vias
---------

pdngen joins the M1 and M2 rails, which overlap along every row, with a
via array at the cut's closest pitch unless told otherwise. Run r12 counted
4.49 million fixed V1 shapes in the router's view, the largest part of the
fixed geometry that each of its tiles loads. With ``-cut_pitch 0.54`` on
that connection the floorplan has 280,790 V1 cuts in 2,294 vias.

The router's first pass went from 62.6 min and 39.4 GB (r13) to 40.9 min
and 27.2 GB, with as many markers, and the whole route from 3 h 27 min at
43.7 GB to 2 h 19 min at 30.5 GB:

=====  ===========  ===========  ===========  ===========
Pass   r13 markers  r14 markers  r13 time     r14 time
=====  ===========  ===========  ===========  ===========
0      30,658       31,299       62.6 min     40.9 min
1      3,250        3,458        75.0 min     50.9 min
2      1,677        1,784        36.9 min     27.6 min
3      29           44           15.8 min     13.6 min
4      3            4            2.8 min      2.0 min
5      3            4            1.8 min      0.0 min
6      0            7            8.6 min      1.5 min
7      not run      0            not run      0.1 min
=====  ===========  ===========  ===========  ===========

The router's summary and the antenna check after it::

    [INFO DRT-0195] Start 7th guides tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1241249 um.
    Total wire length on LAYER M2 = 215294 um.
    Total wire length on LAYER M3 = 353549 um.
    Total wire length on LAYER M4 = 265169 um.
    Total wire length on LAYER M5 = 195616 um.
    Total wire length on LAYER M6 = 147935 um.
    Total wire length on LAYER M7 = 63685 um.
    Total number of vias = 1105150.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 2:19:01[h:]min:sec. CPU time: user 61716.41 sys 1645.73 (759%). Peak memory: 30533984KB.

The layout picture is r14_routed.png and the RUDY map r14_congestion.png.

SRAM clocks
-----------

The SRAM step ran five passes (13, 9, 9 and 2 macros raised, then none).
Every macro then led its earliest input register by at least 10 ps at both
corners on the tree's estimate, by up to 75 ps (bank 11 at SS).

Repair on the routed block
--------------------------

The ECO stage extracted the routed block in 2.5 min. Under the flow
constraints it read +44.9 ps of setup and +7.9 ps of hold at SS, -9.8 ps
of hold at FF (TNS -20.4 ps), and 5 slew violations::

    ECO: slow setup   44.91 ps, hold    7.88 ps, hold TNS     0.00 ps
    ECO: fast setup  269.98 ps, hold   -9.80 ps, hold TNS   -20.43 ps
    ECO: 5 slew and 0 capacitance violations

The repair added 360 cells (60 of them hold buffers), which left +13.7 ps
and +10.0 ps of hold on the estimate, and 720 nets to route again. The
router's first pass then counted no marker at 10% and 20% and 1,711,679 at
30%, with 37.8 GB held after 13 min, and was stopped before it could run
the machine out of memory::

    Completing 20% with 0 violations.
    elapsed time = 00:09:04, memory = 30962.34 (MB).
    Completing 30% with 1711679 violations.
    elapsed time = 00:13:19, memory = 37835.93 (MB).

The cause is not known yet. The stage is off again, so the final stage
reads the filled router block.

Slew on the routed block
------------------------

Four of the five slew violations are the loads of one net, ``net20904``,
driven by a BUFx16f that the global route stage's repair added
(``wire20921``). Its sinks lie in a 69 x 41 um box, but the incremental
global route took it 300 um round congestion, the router followed with
233 um, and the extracted wire of 7.3 kOhm and 40 fF gives 424 ps at SS.
The global route database already estimated 429 ps there, since the flow
routes the repair's new nets after the repair and never checks their slew
again. The ECO's repair did not touch it, most likely because the resizer
estimates each net it visits from placement rather than from the SPEF.

The fifth is the clock pin of ``u_crossbar.g_mouth[0].data_q[57]``, at
328.6 ps on SS. Its gated leaf spreads over 97 um, with one flop 40 um
west of the driver and four 50 um east, and met the 45 ps split limit on
the placement estimate; routed, it took 288 um. Of the 1,896 clock leaves,
18 spread over 60 um.

What failed or went unchecked
-----------------------------

- The repair on the routed block did not finish, so post-route hold at FF
  (-9.8 ps under the flow constraints) was not repaired.

Sign-off
--------

The final report, under the flow constraints, gives +44.9 ps of setup at SS
and a worst hold of -9.8 ps at FF on bank 12's SRAM write data, where those
constraints add 28 ps of hold uncertainty. The flow's drop analysis reads
1.5% and 154 mW. The routed block has 87,746 instances (87,730 cells and
the 16 macros), 5.9% SLVT, and ``make check-final``, the scan shift of the
final netlist and the four-state reset check passed.

``signoff run signoff/pktz.toml -j 8 --record`` took 39 minutes::

    SIGNOFF FAIL pktz (not signed off): 22 passed; failed: routing, drc,
    lvs, clocks; open: slack, electrical

Routing, DRC and LVS failed only on their pending rows, which nothing fails
under any more: the router's block has no short, no open and no marker,
the kit's deck found nothing outside the classes that stock blocks break
on its 116 windows, and the layout's connectivity matches the netlist. The
port skew row went for the same reason (worst 39.6 ps against 47.05 ps at
SS). What is left:

===========================  ================================  ===========================================
Item                         Figure                            Cause
===========================  ================================  ===========================================
hold, both modes, SS         -23.5 ps, 8 endpoints             input ports (``s_raster_tlast``, scan
                                                               inputs) to their first registers
hold, both modes, TT         -21.9 ps, 10 endpoints            same
hold, both modes, FF         -23.4 ps, 13 endpoints            same
data slew, every corner      0.4246 ns at SS, 4 pins           ``net20904`` (above)
register clock slew, TT      317.9 ps, 33 pins over 60 ps      leaf drivers far from their sinks
===========================  ================================  ===========================================

Setup (+44.9 ps at SS), the other electrical items, power, IR drop,
crossings, equivalence, the bench on both netlists, coverage and mutants
passed. The worst setup and hold path of each mode and corner, from
sign-off's report::

    mode   corner  setup                                           hold
    func   SS      +44.9 ps u_ingress.wr_push[7] to row[54] D      -23.5 ps s_raster_tlast to u_ingress.in_last D
    func   TT      +221.5 ps same path                             -21.9 ps same path
    func   FF      +309.3 ps m_packet_tready to an output gate     -23.4 ps same path
    shift  SS      +131.1 ps core_rst_n to a frame_lines register  -23.5 ps s_raster_tlast to u_ingress.in_last D
    shift  TT      +313.5 ps same path                             -21.9 ps same path
    shift  FF      +411.6 ps same path                             -23.4 ps same path

Input port hold
---------------

Sign-off times each input against the register nearest its clock's mean
arrival (``at_mean_arrival``), chosen on the routed block; for the core
clock it took ``g_bank[5].u_slice.g_back[0].tag_q[4]``, at 378.0 ps early
at SS. The flow reads the same constraints, but the clock tree stage read
them before its gate balance, leaf splits and SRAM raises, and the written
constraints kept its choice, ``u_crossbar.access_hit[1]``, whose early
arrival on the routed block is 427.2 ps. Every repair therefore saw the
input paths 49 ps easier than sign-off: the flow's final report gives
``s_raster_tlast`` to ``u_ingress.in_last`` +25.7 ps at SS where sign-off
gives -23.5 ps. Reading the constraints again after the tree's last edit
moved all 1,234 core clock port delays to a new reference on r14's clock
tree database, and added none.

Register clock slew
-------------------

A separate timing of the final block at TT with the typical libraries
found 34 register clock pins over 60 ps (sign-off counts 33). The leaves of
``g_bank[3]``'s three back registers, ``g_bank[7].g_back[1]`` and
``g_mouth[2]`` hold 3 to 6 sinks within 13 to 23 um, but their drivers sit
47 to 69 um away, and the routed wires run 80 to 175 um. The worst pin is
the leaf of ``g_mouth[0]`` above.

Fixes for the next run
----------------------

- A second ``repair_design`` after the global route's last incremental
  pass. On r14's global route database it buffered 9 nets in 31 s and took
  ``net20904``'s loads from 429 to 141 ps on the estimate.
- Clock leaves whose sinks spread over 60 um are split whatever their
  estimated slew (14 leaves on r14's clock tree database).
- The constraints are read again at the end of the clock tree stage, and
  the final report reads them on the extracted wires, as sign-off does.
- Not yet written: moving each leaf driver to its sinks, and the repair on
  the routed block.

What failed or went unchecked
-----------------------------

- The repair on the routed block did not finish, so post-route hold at FF
  (-9.8 ps under the flow constraints) was not repaired; sign-off's own
  hold misses are the input ports above.
- The three fixes were tried on r14's databases only, not in a full run.
