Detailed route of r05, stopped
==============================

Run: ``make finish`` on commit 8bf3619 (flow inputs as in bfeb506), from the
global-route database of r05, eight threads. The run was stopped by hand in
its second pass of detailed routing, 1 h 58 min after it started.

Result
------

Pin access took 10 minutes. The first pass took 67 minutes and ended with
40,602 violations (``5_2_route.log``)::

    [INFO DRT-0199]   Number of violations = 40602.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    CutSpcTbl            0      0      0      0    522      0    537      0
    EOL                  0   2080      0    442      0    346      0     41
    Metal Spacing      183    878      0   2339      0    934      0    326
    Recheck             37   6376      0   4069      0   1031      0    272
    Short                0   3663    146   1053     46    742     75    286
    eolKeepOut           0  10617      0   1502      0   1442      0    171
    [INFO DRT-0267] cpu time = 08:24:27, elapsed time = 01:06:57, memory = 35356.78 (MB), peak = 37137.38 (MB)

The second pass had reached 40% after 30 minutes, with 30,243 violations
left, and the router held 38.9 GB. At that rate the remaining passes would
have run for several hours, so the run was stopped.

Diagnosis
---------

Global routing saw no overflow, with M2 33% and M3 31% used, yet 23,000 of
the violations lie on M2 and 9,400 on M3, mostly end-of-line keep-outs,
shorts and spacing at cell pins. They are pin-access conflicts between
neighbouring cells in the dense parts of the central channel (the two hot
spots of the RUDY map, over the ingress and crossbar), which the global
router's 0.25 adjustment on every layer does not see. M7 carried only 17 mm of
the 952 mm of wire.

Fix for the next run
--------------------

Before global routing, every movable cell is spread by one site on each side
and legalized again (the bus bands and port buffers stay in place), and the
global router's adjustment is raised to 0.5 on M2 and 0.35 on M3, so that
more of the pin layers is left to pin access. The padding is taken off again
before the repair after global routing. Run r07 tries this from the clock
tree database of r05.

Not run here: fill, the final report, GDS and sign-off.
