Runs
====

=====  ========  =======  ==========  ==========  ==========  ========  ========  ==========  ================
Run    Commit    Stage    WNS slow    TNS slow    Hold slow   Overflow  DRC       Std cells   Record
=====  ========  =======  ==========  ==========  ==========  ========  ========  ==========  ================
r01    3442ae1   synth    not timed   not timed   not timed   n/a       n/a       77,393      first synthesis
r02    3442ae1   place    +34.8 ps    0           -19 ps      n/a       n/a       77,892      first placement
=====  ========  =======  ==========  ==========  ==========  ========  ========  ==========  ================

Hold is the worst hold slack at the slow corner before the clock tree. The
fast corner's hold is judged after the tree. Cell counts leave out taps and
the 16 macros. The core area is 54,300 um2 in every run so far.
