Clock tree edits before the route, a clean route, and hold left by the estimate
================================================================================

Run r16 builds commit 474103f from an empty build folder on a new machine,
at eight threads (``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``).
The changes since run r14 are the port budgets' reference registers picked
again on the finished clock tree and on the extracted wires (5381406), a
second slew repair after the global route's last incremental routes
(e0ac57d), clock leaves split when their sinks spread over 60 um (9ae94bd),
leaf drivers moved to their registers when over 20 um away (c05f92e), and
the M8 straps made block power pins beside M9 (474103f). Three commits
landed during the run (11b26c3, 45902f0 and the record): they change the
views stage's input list, the floorplan and final checks' settings file and
the docs. No stage before the views reads any of them, and a check of the
stage manifests at the final commit reports every stage unchanged.

The router shared the machine with a CI run of commit 45902f0 (17 steps,
all passed) and with a trial of the next clock tree change (below), so its
passes ran about 15% slower than r14's.

A dry run of ``scripts/stages.py`` at the commit that adds this record,
over r16's build folder, printed ``unchanged`` for all nine stages.

Stages
------

==================  ===========  ===========  =====================================
Stage               Time         Peak memory  Note
==================  ===========  ===========  =====================================
synthesis           2.5 min      0.5 GB       77,919 cells
floorplan           2.2 min      1.0 GB
placement           13.6 min     1.9 GB       45.7% utilization
clock tree          12.5 min     2.3 GB       87 leaves split (226 copies), 133
                                              leaf drivers moved, 2,700 hold buffers
global route        45.8 min     3.7 GB       973 slew buffers, 1,235 hold, then
                                              13 more on 10 nets after the last
                                              incremental route
router              2 h 35 min   30.8 GB      no violation after pass 6
ECO                 off          --           filled block passed on
final report        10.5 min     4.9 GB
views               20.4 min     --           SS, TT, FF each in its own session
sign-off            42 min       --           ``-j 8``
==================  ===========  ===========  =====================================

The router's passes, against run r14's:

=====  ===========  ===========  ===========  ===========
Pass   r14 markers  r16 markers  r14 time     r16 time
=====  ===========  ===========  ===========  ===========
0      31,299       32,350       40.9 min     48.8 min
1      3,458        3,431        50.9 min     56.4 min
2      1,784        1,898        27.6 min     30.7 min
3      44           33           13.6 min     13.7 min
4      4            5            2.0 min      1.2 min
5      4            5            0.0 min      0.0 min
6      7            0            1.5 min      2.3 min
7      0            not run      0.1 min      not run
=====  ===========  ===========  ===========  ===========

The router's summary and the antenna check after it::

    [INFO DRT-0195] Start 6th stubborn tiles iteration.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1229914 um.
    Total wire length on LAYER M2 = 215416 um.
    Total wire length on LAYER M3 = 352336 um.
    Total wire length on LAYER M4 = 262545 um.
    Total wire length on LAYER M5 = 189184 um.
    Total wire length on LAYER M6 = 148120 um.
    Total wire length on LAYER M7 = 62310 um.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Elapsed time: 2:35:28[h:]min:sec. CPU time: user 69641.52 sys 1683.08 (764%). Peak memory: 30771620KB.

The layout picture is r16_routed.png and the RUDY map of the global route
r16_congestion.png. Global routing ended with no overflow (34.4% of the
resources used).

Slew after the incremental routes
---------------------------------

After the global route stage's last incremental pass, seven pins of five
nets read 383 to 407 ps at SS on the global route estimate. The second
repair buffered 10 nets with 13 cells, and no slew violation was left on
the estimate. Sign-off found none on the routed block (r14: 0.4246 ns on
four pins of one such net).

Sign-off
--------

``signoff run signoff/pktz.toml -j 8 --record`` took 42 minutes::

    SIGNOFF FAIL pktz (not signed off): 25 passed; failed: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Clocks and electrical failed only on their pending rows, under which
nothing fails any more: the worst register clock pin reads 55.2 ps at TT
(``u_rotator.lanes[7]``, limit 60; r14: 317.9 ps and 33 pins over), and no
data pin is over its slew limit. Hold at SS and TT passed too, so those
four rows and the two slew rows are gone from signoff/pending. Setup,
port skew (39.3 ps against 47.05 ps at SS), routing, DRC, LVS, power
(124.3 mW), drop (1.11% on VDD, 1.01% on VSS), crossings, equivalence,
the bench on both netlists, coverage and mutants passed.

Slack of each mode and corner from sign-off's report:

=====  ======  ===========  ==========  ==========================================
Mode   Corner  Setup        Hold        Worst hold path
=====  ======  ===========  ==========  ==========================================
func   SS      +53.4 ps     +11.6 ps    bank 3 SRAM to ``g_mouth[3].data_q[50]``
func   TT      +214.5 ps    +2.2 ps     ``u_ingress.wr_data[252]`` to
                                        ``g_bank[7].g_back[1].data_q[60]``
func   FF      +291.4 ps    -20.5 ps    same path, 26 endpoints miss
shift  SS      +106.0 ps    +11.6 ps    as func
shift  TT      +302.2 ps    +2.2 ps     as func
shift  FF      +405.7 ps    -20.5 ps    as func
=====  ======  ===========  ==========  ==========================================

The worst setup path in func at SS is ``u_ingress.wr_push[7]`` to a
``row`` register, as in r14; in shift it is ``core_rst_n`` into a stream's
clock gate enable.

Hold at FF
----------

The 26 misses lie in two groups: 16 data inputs of bank 7's back register
1 (worst -20.5 ps) and the ten ``head_tag`` and ``head_row`` registers of
bank 6. Timed with the sign-off constraints at FF, the worst path reads
+19.0 ps on the global route database and -20.5 ps on the routed one. Its
data path is the same within 2 ps, and its capture clock within 5 ps; its
launch clock, on the ungated register tree, arrives 31 ps earlier on the
extracted wires (257.8 ps) than on the estimate (288.5 ps).

The same shift holds across the tree. Mean core clock arrival under the
flow constraints:

=====================  ==============  ==============  ================
Registers              global route    routed          change
=====================  ==============  ==============  ================
ungated, SS            460.9 ps        413.0 ps        -47.9 ps
ungated, FF            287.4 ps        259.1 ps        -28.3 ps
gated, SS              436.6 ps        399.3 ps        -37.3 ps
gated, FF              271.7 ps        248.6 ps        -23.1 ps
SRAMs, SS              371.2 ps        325.0 ps        -46.2 ps
SRAMs, FF              238.4 ps        209.4 ps        -29.0 ps
=====================  ==============  ==============  ================

The global route estimate makes every clock later than the extraction
does, and the ungated tree 5 to 11 ps more so than the gated one, so a
path from an ungated register into a gated one loses that much hold after
routing. The hold repair at the global route stage, which holds 10 ps of
margin, leaves such paths short when their own branch differs more than
the mean: the capture branch of bank 7's back register 1 ends on leaf copies
fed over a 194 um net (M5 116 um, M6 51 um, M4 27 um), whose delay the
estimate and the extraction agree on, while the launch branch moved by the
full 31 ps. The estimate uses the platform's per-layer resistance and
capacitance from its correlation, which this run shows to be too slow for
the clock nets. Ways out, for the next run: correct the estimate of the
clock nets against this run's extraction, or repair hold on the routed
block, which needs the ECO stage's router to work.

Clock tree trial
----------------

The global route database gave one clock pin over 60 ps at TT on its
estimate: the clock gate of bank 6's head registers, 50 um from a leaf
driver whose other three sinks sit beside it (90 ps). Routed, it met the
limit. A trial of a further leaf split, for any clock net with a register or
clock gate more than 45 um from its driver, ran the clock tree and global
route stages again in a separate build from r16's placement (a different
checkout of the same commit plus the change, whose synthesis, floorplan and
placement stages were found unchanged). It split 107 leaves (271 copies)
and left no clock pin over 60 ps at any corner on the global route
estimate, with setup +40.8 ps at SS and hold +9.7 ps at FF under the
sign-off constraints on that estimate (r16's global route database: +33.3
ps and +9.6 ps). Its routed result was not made.

What failed or went unchecked
-----------------------------

- Hold at FF, -20.5 ps on 26 endpoints, above.
- The repair stage on the routed block stayed off, so nothing repaired the
  routed hold misses; its runaway in run r14 is not explained yet.
- The hand-off views were written at full size for the first time (20
  minutes) and read back after sign-off in 6 minutes: 13 read-backs passed,
  and the slack from the views equals sign-off's in func at every corner
  and for setup in shift. Hold in shift reads 28.8, 16.5 and 4.9 ps at SS,
  TT and FF from the hand-off constraints, against sign-off's 11.6, 2.2 and
  -20.5 ps (equal to its func figures). The read-back prints the two side
  by side and does not judge them; the cause is not found yet.
- The clock tree trial was judged on the global route estimate only, which
  this run shows to be late by 23 to 48 ps on clocks.
