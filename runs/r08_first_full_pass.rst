First full pass to GDS and sign-off
===================================

Run: ``make finish`` on commit ad55219, from the global-route database of r07
(padded cells, 0.5 of M2 and 0.35 of M3 held back), eight threads, the router
stopped by ``DETAILED_ROUTE_END_ITERATION = 1`` and no antenna repair after
it. Sign-off: ``signoff run signoff/pktz.toml`` with the same configuration,
split by group (``--only function,project``, ``logic``, ``layout``,
``timing``, ``decks``, each with its own ``--out``) and run side by side to
fit the session. The own checks ran by hand with the commands that
``make signoff`` uses. This is not yet the single ``make signoff`` from a
clean checkout that the flow is built for.

.. image:: r08_routed.png
   :width: 630

The picture is the flow's routing view of the final database, with the
router's remaining markers drawn as crosses. The RUDY congestion estimate of
the global-route database is in r08_congestion.png.

Route
-----

The router took 2 h 12 min and 40 GB (``5_2_route.log``). Its first pass left
34,014 violations and its second 4,146::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    114      0     89      0
    EOL                  0    215      0     32      0     71      0      5
    Metal Spacing       84     72      0    644      0    137      0     31
    Recheck             17    467      0    309      0     29      0      0
    Short                0    114      2     94      1     75      1      6
    eolKeepOut           0   1026      0    147      0    304      0     33

The second pass cut the violations by a factor of eight, so a full route is
likely to need two or three more passes, about four hours in all at eight
threads. Wire length is 977.5 mm. The final report took 17 minutes and the
GDS 26 seconds. A second final-report session, started by mistake through
``make check-final`` while the first ran, rewrote the same final database and
broke the flow's log move, so ``make finish`` stopped before its last steps;
the GDS (``do-gds``) and the final SDC copy (``do-6_final.sdc``) were then run
by hand, and the sign-off groups were restarted on the rewritten database. The GDS carries no layout for the SRAMs (``fakeram_256x64``
has an abstract only, which the flow allows).

Sign-off
--------

==================  =======  ===============================================
Check               Result   Figure
==================  =======  ===============================================
lock, design        pass
bench               pass     17 of 17 items (beat rate 100%, packet 39 cycles)
coverage            pass
mutants             pass
gatesim             pass     24 of 24 items, synthesized and final netlists
goals               pass     2 of 2
size, structure     pass
equiv, rtl          pass     scan held off (scan_en = 0, test_mode = 0)
crossings           pass     9 of 9
placement, grid     pass
macros, power       pass
ir                  FAIL     VDD 3.04% (21.3 mV) against 3%
lvs                 FAIL     150 shorts, VDD to VSS among them
slack               FAIL     see below
electrical          FAIL     slew up to 0.349 ns against 0.32 ns on 49 pins
                             at SS; one driver 23.6 fF against 23.04 fF
parasitics          pass
corners             pass     one set of RC rules serves both corners
routing             FAIL     3,137 markers in 30 rules, 261 shorts, no open,
                             nothing above M7
drc                 FAIL     13 rules of the kit's deck on 116 of 576
                             windows, around the router's markers
clocks              FAIL     clock slew 191 ps against 60 ps at TT on 104 of
                             20,451 register clock pins; skew at ports passes
sdc, constrained    pass
exceptions          pass
record              error    no row in runs/signoff.csv yet
antenna, levels     n/a      the kit has no antenna rules; no hardened block
==================  =======  ===============================================

The timing group took 45 minutes, most of it in the clocks check. Power at the
workload is 126 mW, 2.3 mW of it leakage.

DRC summary (``signoff`` drc, kit deck, sampled windows)::

    fail rule/M4.AUX.3: 40 of 'M4 may not bend'
    fail rule/M4.S.2: 46 of 'Min. horizontal spacing between M4 : 40nm'
    fail rule/M4.S.1: 34 of 'Min. vertical spacing between M4 : 24nm'
    fail rule/V4.S.1-2-3: 17 of 'Min. spacing between V4 : 33nm'
    fail rule/M5.S.2: 6, V5.S.1-2-3: 6, M3.W.1: 2, V3.W.1: 2, V3.S.2: 2,
         M6.AUX.3: 2, M6.S.2: 2, V3.S.1: 1
    note: 67823 markers lie in 17 rules that stock blocks break too, and are not judged

The markers that the report names lie between x = 157 and 243 um and y = 56
and 115 um, in the east half of the central channel, where the congestion
map is hottest. Only those named were read, not the full marker files.

Worst paths of mode ``func`` at each corner (``timing/func/CORNER/setup.rpt``
and ``hold.rpt`` of the timing group):

======  ========  ===========================================================
Corner  Slack     Path
======  ========  ===========================================================
SS      -25.8 ps  setup, ``u_config.g_stream[4].line_beats[7]`` to
                  ``u_ingress.row[23]``, 23 endpoints, TNS -274 ps
SS      +5.7 ps   hold, ``u_ingress.wr_data[115]`` to bank 9's write queue
TT      +195.7 ps setup, ``u_ingress.wr_push[7]`` to ``u_ingress.row[23]``
TT      -1.8 ps   hold, ``u_ingress.wr_data[115]`` to bank 9's write queue
FF      +310.5 ps setup, ``u_ingress.wr_push[7]`` to ``u_ingress.row[23]``
FF      -20.0 ps  hold, ``u_crossbar.g_mouth[4].data_q[19]`` to bank 4's
                  ``head_data[6]/SI``, 31 endpoints, -123 ps in all
======  ========  ===========================================================

Mode ``shift`` has the same hold misses. Setup was +7.0 ps at global route
with the flow's estimate and is -25.8 ps extracted. The hold misses at FF are
the scan inputs that the flow's repair left at global route (r07): their
capture clock arrives about 120 ps after the launch.

Own checks on the final database: ``check-final`` passes (SLVT 5.8% of 94,887
instances, all sixteen chains, pins, macros, east strip), and its bad case
fails on the SLVT share (48.0% after 40,000 swaps). The scan shift of the
final netlist passes through all sixteen chains and its bad case fails, and
the four-state simulation passes and its bad case fails.

Of the 12,616 cells named ``hold*`` in the final database, 9,524 sit in
buffer chains that end on a scan input (walked back from each SI pin). Scan
stitching that follows clock arrival, or lockup elements, would remove most
of them and a tenth of the block's instances.

The hand-off views (``flow/views.tcl``, one session a corner) were written
from the final database by hand: Liberty, SPEF, abstract LEF and netlist for
the slow and fast corners.

Next
----

A scripted repair stage on the routed database (hold and setup, slew and
capacitance), a full route with the remaining passes, a grid with more M8 and
M9 feed near the south bus band for the 3% drop, and then ``make signoff``
from a clean checkout with ``--record``.
