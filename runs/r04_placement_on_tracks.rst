Placement with the SRAM pins on the M4 tracks
=============================================

Run: ``make place`` and ``make check-floorplan`` on commit 60e2e3b, from the
macro placement onwards (synthesis as in r01), eight threads, the same
settings as r02. Slacks are at the slow corner with ideal clocks, placement
parasitics, 5% derates and 10% on the SRAM, and the 30 ps setup uncertainty.

.. image:: r04_placement.png

Cause and fix
-------------

Run r03 could not route an SRAM read pin of the north row (DRT-0255), and pin
access had warned that no pin of the north macros lay on the routing grid.
The macro script placed the north row on the row grid as close to the top
core edge as it goes. The row grid steps by 0.27 um and the M4 tracks by
0.048 um from 0.012 um, and at y = 132.84 um every M4 pin of a north macro was
0.024 um off its track. The south row, flipped at y = 1.08 um, was on its
tracks by chance.

``flow/macros.tcl`` now moves each row inward along the row grid until the
centre of an M4 pin falls on a track. The two grids repeat every 2.16 um, so
a row moves by less than that. The north row went to y = 131.76 um::

    Macros: south row at y = 1.080 um, north row at y = 131.760 um

The 0.93 um left above the north row lies inside the macros' 2 um halo, which
holds no rows, so no cell lands there. ``make check-floorplan`` gained an item
that holds every macro's pins to the tracks. On the placement of r02 it
failed for all eight north macros, and on this run it passes.

Result
------

::

    worst slack max 47.27
    tns max 0.00
    core_clk period_min = 893.73 fmax = 1118.91

=============================================  ==========  ============
Path                                           Arrival     Slack
=============================================  ==========  ============
ingress ``wr_push`` to ``synced`` (worst)      835 ps      +47.3 ps
grant: ``rd_valid`` to SRAM ``addr_in``        382 ps      +473.8 ps
SRAM ``rd_out`` to crossbar mouth              355 ps      +512.9 ps
``s_raster_tdata`` to the input register       462 ps      +408.5 ps
output register to ``m_packet_tdata``          148 ps      +432.7 ps
``fbus_n_data`` to the first bus stage         598 ps      +594.3 ps
=============================================  ==========  ============

=================  =======================  =======================
Figure             r02                      r04
=================  =======================  =======================
worst setup slack  +34.8 ps                 +47.3 ps
north row y        132.84 um, pins off M4   131.76 um, pins on M4
pin channels       28% to 40%               26.5% to 40.0%
utilization        41.6% start, 45.4%       41.6% start, 45.4%
standard cells     77,892                   77,808 (SLVT 6.1%)
=================  =======================  =======================

The other items of ``make check-floorplan`` pass as in r02: aspect ratio 1.79
to 1, macro orientations, the east strip, pin sides, supply pins, legal
placement and the sixteen scan chains.

Not run here: the clock tree and routing of this placement.
