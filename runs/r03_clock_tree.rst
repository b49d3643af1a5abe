Clock tree and routing
======================

Run: ``make cts`` and then ``make views`` in a copy of the tree, from a placed
database of the full design (setup WNS +32 ps with ideal clocks) made from a
slightly older RTL than commit e00cc96, eight threads, slow and fast corners
loaded. Slacks at the tree are on placement parasitics, those at
global route on global-route parasitics, and both include the 5% derates and
the SRAM's 10%.

The stock tree
--------------

A first ``clock_tree_synthesis`` with the flow's defaults put the sixteen
SRAM clock pins and all 213 clock gates on one tree, apart from the
registers::

    [INFO CTS-0011]  Clock net "core_clk" for macros has 229 sinks.
    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6936 sinks.

Hold repair after it stalled on the scan inputs of gated write-queue flops and
was stopped after 2,800 iterations and 4,541 buffers::

    2800 |  0 | 4541 | 0 | +1.3% | -431.502 | -206650.344 | g_bank[8].u_slice.head_data[59]$_DFF_P_/SI

Setup also read -292 ps at ``scan_out[12]``, because the port delays still
counted from the ideal clock.

What the clock scripts do
-------------------------

``flow/cts_prepare.tcl`` takes the SRAM clock pins off the net before the
tree is built. The builder still puts the clock gates on a tree of their own
(``has 213 sinks``), but no macro shares it.

``flow/cts_finish.tcl`` runs after the tree, with the flow's own repair
switched off (``SKIP_CTS_REPAIR_TIMING``). It does four things.

1. It hangs each SRAM on the register tree. The nearest ungated leaf buffer
   is 42 to 59 um from the macro's clock pin. Hung on that buffer directly,
   the macros were clocked about 50 ps after the ungated registers at the
   slow corner, and a write data input of bank 12 missed hold by 122 ps at
   the fast corner. Each macro
   now gets a copy of that leaf buffer, placed at its clock pin and fed one
   level above the leaf.
2. It reads the functional constraints again with ``::clock_tree_built`` set,
   so that the port delays count from the mean register arrival.
3. It balances every clock gate with the ungated registers. The builder pads
   gated branches in whole buffer delays and left the bank slices' gated
   registers up to 85 ps early. A gate whose first 16 registers arrive more
   than 12 ps before the ungated mean gets a ``BUFx4`` on its clock input,
   once a pass. Three passes added 99, 36 and 9 buffers.
4. It frees the HB delay cells, repairs setup and hold at both corners with a
   10 ps hold margin, and legalizes.

Clock arrivals at the registers' clock pins, core clock:

====================  ==================  ==================
Sinks                 Before balancing    After balancing
====================  ==================  ==================
ungated registers     400 to 442 ps slow  400 to 442 ps slow
gated registers       347 to 461 ps slow  397 to 461 ps slow
gated registers       215 to 283 ps fast  246 to 285 ps fast
SRAMs                 397 to 431 ps slow  397 to 431 ps slow
SRAMs                 245 to 273 ps fast  245 to 273 ps fast
====================  ==================  ==================

Hold repair
-----------

Before repair, 12,507 endpoints missed hold within the 10 ps margin, most of
them scan inputs fed straight from the previous flop's ``QN``. With the
platform's cell list, which bars every ``*xp*`` cell, repair used plain
buffers and did not converge, so it was stopped::

    10090 |  0 | 12021 | 0 | +3.4% | -45.140 | -20224.855 | g_bank[15].u_slice.u_sram.u_macro/wd_in[1]

With ``HB1xp67`` to ``HB4xp67`` allowed, it finished::

    final |  0 | 11385 | 0 | +4.6% | -5.541 | -16.798 | g_bank[8].u_slice.head_data[59]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 11385 hold buffers.

Results
-------

=====================  ============  ============
Figure                 Tree          Global route
=====================  ============  ============
setup WNS              0             -24.6 ps
setup TNS              0             -335 ps
worst hold             -6.5 ps       -41.8 ps
hold endpoints missed  not counted   87
overflow               n/a           0
run time               17.5 min      14.5 min
=====================  ============  ============

Global routing used the platform's layer adjustment of 0.25 on M2 to M7,
which the floorplan stores in the database. Nothing overflowed, and the
layers were used as follows: M2 33.7%, M3 31.3%, M4 28.3%, M5 20.1%, M6
21.4%, M7 3.3%.

At global route the 40 setup misses are all in the raster ingress, the same
stream-selection path that was worst after placement. The 87 hold misses are
scan inputs and SRAM inputs of bank slices, where the gated registers now
spread to 514 ps at the slow corner, against 461 ps at the tree. This run
skipped the flow's repair at global route (``SKIP_INCREMENTAL_REPAIR``) to
save time. The settings in ``flow/config.mk`` leave that repair on, and they
have not been run.

Hold buffers raised the density of the macros' pin channels from 27% to 39%
after placement to 33% to 52% after the tree, under the 70% allowed.

Detailed routing
----------------

Detailed routing did not finish. Ten percent into its first iteration, with
eight threads, the router could not reach an SRAM read data pin at the edge
of bank 1, in that macro's pin channel::

    [ERROR DRT-0255] Maze Route cannot find path of net g_bank\[1\].u_slice.rd_data\[47\] in worker of routeBox ( 63840 143640 ) ( 67830 147630 ).
        Completing 10% with 0 violations.
        elapsed time = 00:03:09, memory = 14522.89 (MB).

The run was stopped there, because the router's memory had reached 22.7 GB,
against a limit of 24 GB. The net runs from ``rd_out[47]`` at (67.8, 146.4)
to its crossbar mouth register at (169.8, 123.2), about 100 um east.

Pin access had already warned about every pin of the north row::

    [WARNING DRT-0418] Term g_bank\[0\].u_slice.u_sram.u_macro/rd_out[0] has no pins on routing grid

The warning is given for all 139 pins of banks 0 to 6 and for bank 7 until the
message limit. M4 tracks lie at 0.012 + 0.048 n um. Every signal pin of bank 1
(R0, y = 132.84 um) is 0.024 um off its track, and every pin of bank 9 (MX, y
= 1.08 um) is on one. A north macro is on the track grid when its row index
above the core's lower edge is 4 more than a multiple of 8, for example at y =
131.76 um, four rows below its present place. Before the next attempt you
should move the north row there, keep cells out of the strip above it, and run
the router with fewer threads to stay under the memory limit.

Not checked
-----------

Fill, the final report, the views and sign-off were not reached. The clock
slew at every clock pin has not been measured.
