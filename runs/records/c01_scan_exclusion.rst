.. ===========================================================================
.. c01_scan_exclusion.rst  Partition run c1, scan swap exclusions
.. ===========================================================================

=======================================
Run c1: synchronizer exclusion too wide
=======================================

The first partition run stopped after the scan flop swap, because 71
registers had stayed plain flops. The swap leaves synchronizer first stages
and reset synchronizer flops off the chains, and it found them by an
instance pattern that matched ``*u_*rst*``. That pattern also matched the
scheduler's and the engines' ``*first*`` registers (segment-start flags),
which must be scanned.

The patterns now name the wrappers' own stages (``sova_sync2`` first stage,
``sova_rst_sync`` flops) by their master and instance inside the wrapper.
Run c2 swapped every other flop and stitched nine core chains of 1,594 flops
and one rx chain of 208.

================  ==========  ==========
Figure            c1          c2
================  ==========  ==========
Plain flops left  71          0
Core chains       not built   9 x 1,594
rx chain          not built   208
================  ==========  ==========
