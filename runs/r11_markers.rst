Router markers of run r11
=========================

The router stopped run r11 after its passes 0 and 1 with 3,956 markers.
They were counted against the routed database by region, cell type, net
class and layer, beside the cell density and the layer use of each region,
with ``scripts/route_markers.py``. It reads the routed database and the
router's own report, so the same count can be made on any later run::

    openroad -python -exit scripts/route_markers.py \
        build/flow/results/asap7/pktz/base/5_2_route.odb \
        build/flow/reports/asap7/pktz/base/5_route_drc.rpt \
        --image runs/r11_markers.png

It was run on the build of r11's clean clone and, for comparison, on the
build of r10. Each run takes 40 s and 0.9 GB. The script stops if the
database holds a different number of router markers than the report, and on
a line that it cannot parse, a marker without a box or a missing input. On a
copy of r11's report with one box line damaged it stopped with exit status
1::

    route markers: damaged_drc.rpt:5001: cannot parse:   bbox = [172.1390, 75.1500) - (172.1650, 75.1500) on Layer M2

The regions are found in the database. The SRAM rows run from x = 35.05 to
232.88 um, and the central channel lies between them, from y = 43.08 to
131.76 um. A pin face is the strip 3 um either side of the macro edge that
holds the pins (``--face``). The pin channels are the 16 um gaps between the
macros of a pair. The bus bands are the boxes of the held stage flops and
port buffers, x = 89.32 to 194.89 um and 2.97 um tall. The west and east
ends span the channel's height beyond the rows, and the corners are the rest
beyond the rows. The north and south edges are the strips between the rows
and the die edge, where the bus pins are. Each marker goes to the region of
its centre.

.. image:: r11_markers.png

Red marks a marker on M1, M2 or V2, orange one on M3 or V3, violet one on M4
or V4, and green one higher up. Grey shows the cell density of each square
micron of rows, dark slate the macros, an orange line each macro's pin edge,
and blue the outline of the bus bands.

Where the markers are
---------------------

Four in five markers (3,224) are on M1, M2 and M3, which carry the pins and
the short wiring among cells. The router's own table after pass 1
(``5_2_route.log``) reads::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0    102      0     75      0     13      0      4
    EOL                  0    232      0     48      0     51      0      6      0      1      0
    Metal Spacing       86     65      0    556      0    130      0     26      0      3      0
    Recheck             12    462      0    319      0     42      0      1      0      0      0
    Short                0     84      1     94      0     55      0      3      0      1      0
    eolKeepOut           0   1059      0    206      0    198      0     18      0      3      0

=====  =======  ================  ================  ===========  ==================
Layer  Markers  Routed wire (mm)  Wire % of tracks  GRT usage %  GRT demand % (log)
=====  =======  ================  ================  ===========  ==================
M1     98       0                 n/a               n/a          n/a
M2     1,902    178.9             12.6              83.7         45.0
V2     1
M3     1,223    301.7             19.6              71.2         39.7
V3     102
M4     476      240.3             20.8              62.3         35.2
V4     75
M5     54       166.1             14.4              53.6         24.4
V5     13
M6     8        131.4             15.2              55.7         25.7
V6     4
M7     0        42.7              4.9               42.3         7.9
=====  =======  ================  ================  ===========  ==================

The routed wire is the share of each layer's track length, and the global
router's usage is what it stored for each gcell. That usage counts the
tracks lost to macros and power and the layer adjustments (the platform's
25% on M2 to M7, the flow's 50% on M2 and 35% on M3) along with the wires,
so it is higher than the demand in its log. Global routing ended without
overflow.

The markers follow the cells. The central channel holds 47% of the cells
and 58% of the markers, the east end 24% and 20%, and the pin channels 11%
of each. The SRAM pin faces, the bus bands and the bus pins hold few.

=================  ===========  ===========  ==============  =========  =========  =========  =========  =========  ========  ========
Region             Markers r10  Markers r11  Per 1000 cells  Density %  Wire M2 %  Wire M3 %  Wire M4 %  Wire M5 %  GRT M2 %  GRT M3 %
=================  ===========  ===========  ==============  =========  =========  =========  =========  =========  ========  ========
central channel    2,167        2,280        56.5            41.7       21.9       29.9       43.6       25.2       86.9      68.7
east end           746          809          40.3            43.8       21.5       31.8       31.1       6.6        86.8      70.7
pin channels       389          436          48.2            53.8       15.2       39.4       13.1       34.8       84.4      78.5
south-east corner  142          91           24.0            18.2       8.6        11.8       10.0       2.5        69.5      51.9
bus band south     63           71           47.3            82.7       14.0       32.5       41.2       20.6       89.8      71.4
bus band north     64           68           53.8            79.5       14.2       41.2       55.3       21.7       92.9      78.7
west end           73           57           12.4            25.1       12.1       14.2       9.0        2.6        75.4      54.4
north-east corner  41           54           46.8            6.3        2.4        2.8        2.7        0.1        62.0      42.4
pin faces          26           30           16.5            47.3       2.4        17.3       5.4        22.3       79.8      88.0
north-west corner  14           27           25.9            15.8       4.9        8.9        3.3        2.0        66.0      48.3
south-west corner  20           21           30.5            12.0       3.6        10.0       2.8        3.3        64.0      50.1
south edge         9            10           n/a             n/a        35.7       1.1        20.8       6.4        89.7      61.1
over SRAMs         2            2            n/a             n/a        0.1        0.0        0.1        8.0        99.6      99.1
north edge         3            0            0               11.3       15.5       2.1        25.0       7.6        67.5      27.2
total              3,759        3,956        46.3            35.8       12.6       19.6       20.8       14.4       83.7      71.2
=================  ===========  ===========  ==============  =========  =========  =========  =========  =========  ========  ========

Density is the standard-cell area, taps included, over the row area, and
the cell count leaves out the taps. Counted over 10 um tiles, the markers per
cell fall to a third below 30% density, but between 30% and 70% they stay
between 44 and 60 per 1,000 cells without a trend. Run r10 shows the same
flat rate (37 to 54).

=========  =====  ======  =======  ==============
Density %  Tiles  Cells   Markers  Per 1000 cells
=========  =====  ======  =======  ==============
0 to 20    86     1,960   36       18.4
20 to 30   11     1,518   22       14.5
30 to 40   58     14,602  762      52.2
40 to 50   186    46,603  2,046    43.9
50 to 60   43     9,005   538      59.7
60 to 70   16     4,904   263      53.6
70 to 100  2      596     17       28.5
=========  =====  ======  =======  ==============

The densest spot lies in the lower middle of the channel, with 405 markers
in x = 180 to 210 um and y = 55 to 80 um. Its named cells are mostly the
configuration unit's, and it holds 386 scan flops, 293 OAI22x1, 180 OA22x2
and 104 BUFx12 around the root buffers of that unit's clock tree, at 46%
density.

Cells and nets under the markers
--------------------------------

Of the 92,512 standard cells, 1,556 (1.68%) lie under a marker. The rate of
a cell type is the share of its cells that a marker box overlaps.

=========  ======  ==============  ======  =============  ==================
Cell       Cells   Under a marker  Rate %  Times average  Rate on M1 to M3 %
=========  ======  ==============  ======  =============  ==================
AO221x1    172     22              12.8    7.6            12.8
ICGx1      213     22              10.3    6.1            8.5
OA222x2    1,389   96              6.9     4.1            6.8
OAI22x1    1,575   90              5.7     3.4            4.5
OA22x2     3,786   166             4.4     2.6            3.9
BUFx12     2,314   79              3.4     2.0            2.1
SDFHx1     20,444  646             3.2     1.9            2.7
OA211x2    4,705   145             3.1     1.8            3.0
NAND2x1    7,224   37              0.5     0.3            0.4
all cells  92,512  1,556           1.68    1.0            1.4
=========  ======  ==============  ======  =============  ==================

A net takes the first class that fits, in the order clock, through-bus,
raster input, SRAM read data, SRAM inputs, scan, crossbar. Scan nets are the
scan ports' nets and the nets that drive only scan inputs, because most flop
outputs also feed the next scan input. Those are counted apart in the last
line. A marker between nets of two classes counts in both.

=================  ======  ===========  ======  ===========  ===========  ==============
Class              Nets    Nets marked  Rate %  Markers r10  Markers r11  Markers per mm
=================  ======  ===========  ======  ===========  ===========  ==============
clock              2,566   154          6.0     350          358          4.85
crossbar           1,518   90           5.9     215          229          6.78
scan               403     10           2.5     77           31           2.04
other              74,733  1,613        2.2     3,335        3,556        4.70
SRAM read data     1,024   21           2.1     53           66           0.89
through-bus        3,825   46           1.2     61           94           1.16
SRAM inputs        1,184   3            0.3     6            4            0.18
raster input       1,019   2            0.2     3            2            0.49
supply             2       2            n/a     602          696          n/a
joining an SI pin  20,444  522          2.6     n/a          n/a          n/a
=================  ======  ===========  ======  ===========  ===========  ==============

The nets that join a scan input carry 248.5 mm of wire in r11 against 167.3
mm in r10, and 522 of them are marked against 321, since r11 links each
chain along the clock tree.

Of the 696 markers on a supply net, 684 lie within 0.1 um of a via stack of
the power grid (569 on M3, 110 on M4 and 5 on V3). These are the 27,947
stacks that join the M2 rails to the M5 straps, one at every crossing, each
with an M3 and an M4 pad. Ten lie by a rail and two by neither.

M7 and its straps
-----------------

The 40 M7 straps are 0.544 um wide. A signal wire must keep 0.072 um from a
wire that wide, so a strap pair takes 22 of the 250 M7 tracks in each 16 um.

===========  =============  =========  ============  =======  ============  =====================
Span         x (um)         M7 tracks  Under straps  Share %  M7 wire (mm)  Wire % of free tracks
===========  =============  =========  ============  =======  ============  =====================
whole width  0 to 314.9     4,921      440           8.9      42.7          5.4
SRAM rows    35.0 to 232.9  3,091      281           9.1      42.3          8.6
bus bands    89.3 to 194.9  1,649      134           8.1      37.6          14.1
===========  =============  =========  ============  =======  ============  =====================

Within the central channel, over the bus span, the signal wire uses 13.9% of
the free M7 track length. No marker lies on M7, and 3 of the 12 markers on
M6 and V6 lie within 0.25 um of an M7 strap.

Cause and fix
-------------

The markers are local. They sit on the pin layers in proportion to the
cells, with no overflow, no trend with density above 30% and little load on
the upper layers. Three causes stand out. The pin-dense cells AO221x1,
OA222x2, OAI22x1 and OA22x2 and the clock cells ICGx1 and BUFx12 draw
markers at two to eight times the average rate. The power grid's M2 to M5
via stacks take part in 17.6% of the markers. Clock and crossbar nets are
marked 2.7 times as often as other nets (6.0% and 5.9% against 2.2%),
although per millimetre of wire only the crossbar stands out (6.8 markers
against 4.7).

The figures support these fixes:

* Keep the pin-dense cells out or padded. AO221x1 and OA222x2 are already
  barred from the flow, and OA22x2, OAI22x1, OA211x2, ICGx1 and BUFx12 now
  get a second site of padding before global routing.
* Thin out the M2 to M5 via stacks, for example with a wider M5 strap pitch
  in the core, checked against the IR drop (1.03% of the 3% limit in r11).
* Move long nets up. M5 to M7 carry little (M7 uses 5.4% of its free track
  length), while the M3 and M4 wire fills 30% to 44% of their track length
  in the central channel and the east end.

The figures do not support the others. A lower placement density helps only
where tiles fall below 30%, so the change of ``PLACE_DENSITY`` from 0.45 to
0.36 is expected to gain mostly by moving cells into the empty
corners (6% to 18% dense), not by thinning the channel. Moving the M7 straps
out of the channel would free 134 M7 tracks that are not needed. A further
global-route layer adjustment cannot remove markers that global routing
never saw.

The global-route log also shows that the flow's padding step did not find
the held bus flops by name (``STA-0349``, 1,000 warnings before the message
limit, on ``u_fbus.s_data`` and ``u_fbus.stage1_data`` among others), so
they kept the one-site padding meant for the movable cells. Its effect on
the bands (80% dense, 139 markers) was not measured. The flow now looks the
held cells up one by one.

Router memory
-------------

The router peaked at 40.2 GB on 8 threads, and the process at 41.2 GB. It
held 3.3 GB when routing began and grew mostly while pass 0 routed its first
batch of work units.

===========  =======  ===========  ==========
Pass 0       Elapsed  Memory (GB)  Violations
===========  =======  ===========  ==========
start        0:00     3.3          0
10%          2:37     13.1         0
20%          6:08     23.1         0
30%          8:53     28.1         8,046
50%          20:00    30.4         8,046
80%          40:08    34.7         19,112
100%         59:35    35.4         22,433
pass 1 peak           40.2         3,956
===========  =======  ===========  ==========

The log gives the sizes involved. The router read 1,028,166 guides (M1
239,725, M2 287,743, M3 182,277, M4 48,276, M5 18,259, M6 8,054 and M7
1,785) on a grid of 552 × 308 gcells of 0.57 um. Its shape index held 4.49
million V1 and 2.17 million M1 shapes, but these were loaded before routing
began at 3.3 GB. Runs r08 and r10, with 94,900 and 93,700 cells, grew in the
same way to 36.4 and 36.8 GB in pass 0, so the size of the netlist moves the
figure little.

The violation count in the log changes only at 30, 60, 80 and 100%, where a
batch of work units ends and its results are merged, so pass 0 ran in four
batches. With the router's default work unit of 7 × 7 gcells in pass 0, the
grid makes 79 × 44 = 3,476 units, about 870 to a batch. The first batch took
the memory from 3.3 GB to between 23 and 28 GB, 23 to 29 MB for each unit.

To see whether the growth follows the threads, pass 0 was started again on
r11's global-route database with 2 threads and stopped at 9.06 GB, before
its 10% mark. It had grown by 6.1 GB in 316 s of routing, 19 MB/s against
63 MB/s with 8 threads, so the memory follows the work done rather than the
number of threads. This fits state that each work unit keeps until its
batch ends. What a unit holds was not traced, so the cause is not
established, and fewer threads are not expected to lower the peak.

What was not checked
--------------------

No flow was run and no fix was tried, so every fix above is unmeasured. The
global router was not run again, so its figures by region are the stored
gcell values. The cell rates count markers on any layer over a cell, and
the column for M1 to M3 shows that the upper-layer markers change them
little. The 3 um pin faces and the 10 um tiles are choices, and the number
of work units is derived from the router's defaults, not reported by it.
