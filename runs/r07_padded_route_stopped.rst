Padded placement and freer M2, route stopped
============================================

Run: ``make finish`` on commit 2e19a28, from the clock tree database of r05,
eight threads. Before global routing every movable cell was spread by a site
on each side, and the global router kept 0.5 of M2 and 0.35 of M3 back.

Global route
------------

The padding moved cells by 0.2 um on average and 11.7 um at most. Global
routing needed ten extra iterations and ended with no overflow
(``5_1_grt.log``)::

    M2              729786        289708           39.70%             0 /  0 /  0
    M3             1270039        445259           35.06%             0 /  0 /  0
    M7              943857         62358            6.61%             0 /  0 /  0
    worst slack max 6.98
    worst slack min -35.02
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Three scan inputs of bank 4's write-queue head missed hold at the fast corner,
by up to 35 ps, with three hold buffers already on each. Their capture clock
arrives 121 ps after the launching crossbar register's (383 ps against 262
ps), and setup on the same pins has 739 ps to spare.

Detailed route
--------------

The first pass ran at the same pace as in r06, with about a fifth fewer
violations part of the way through:

===================  ================  ================
First pass           r06               r07
===================  ================  ================
60% done             17,769, 29 min    13,866, 29 min
70% done             17,769, 40 min    13,866, 40 min
===================  ================  ================

The run was stopped at 70% of the first pass. With every pass taking over an
hour, a clean route does not fit in one working session at eight threads,
and about 38 GB of memory leaves no room for a second router beside it.

Decision
--------

The first full pass to GDS stops the router after its first pass
(``DETAILED_ROUTE_END_ITERATION = 1``) and skips the antenna repair after
detailed routing, so that sign-off reports every class of violation on a
complete layout. Run r08 does this from the global route of this run. The
hold misses above are left for sign-off to measure.
