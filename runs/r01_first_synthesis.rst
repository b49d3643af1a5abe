First synthesis and the bank count
==================================

Run: ``make synth`` on commit 3442ae1, ORFS flat synthesis at the slow
corner (WC), LVT first with SLVT allowed, Kogge-Stone adders, DFFHQx4 not
used. Figures are from ``reports/synth_stat.txt`` and a count of the cells in
``results/1_2_yosys.v``.

Result
------

::

    77409 2.26E+04 cells
    Chip area for module '\pktz': 22599.394160

========================  ========  ===============================
Unit                      Flops     Plan's estimate (flops)
========================  ========  ===============================
16 bank slices            5,216     4,900
configuration             3,562     2,000 (with the ring node)
raster ingress            2,518     600
output                    2,435     600
packet scheduler          1,855     800 (with the address generator)
crossbar                  1,520     1,344
through-bus               1,088     1,088
header unit               970       1,000
rotator                   694       800
address generator         421       (above)
ring node                 168       (above)
reset synchronizers       4
total                     20,451    about 13,100
========================  ========  ===============================

The netlist holds 77,393 standard cells, 213 clock gates among them, and the
16 macros. SLVT cells are 9,152, or 11.8% of the instances.

Estimate and decision
---------------------

The routed block will add, by the plan's rule, five hold buffers for each
macro input (74 inputs a macro, 5,920), a buffer at each of about 1,790 signal
ports and one clock buffer for about twenty sinks (about 1,020). The estimate
is therefore about 86,100 instances, against the specification's "about
50,000". That misses by about 36,000, far more than a bank pair's worth
(about 2,200), so the sizing rule asks for another bank count. No count in the
accepted range closes the gap: 14 banks would save two slices (about
2,000 instances with their hold buffers) and would need the 4:1 lane mux that the
16-bank write lanes avoid, while 18 and 20 only add. The excess is in the
configuration block (3,144 flops of registers and counters that the register
map itself needs), the ingress skid buffer and the output FIFO that the
back-pressure fix added, each larger than the plan's table.

``NUM_BANKS`` therefore stays 16. The instance count stands as an open item in
the README, with its cause. The locked limit of 100,000 cells holds it, and
the synthesized netlist is within the 1.5 times that sign-off allows.

Not checked here: hold-buffer and clock-buffer counts are the plan's rule of
thumb, to be replaced by the routed figures.
