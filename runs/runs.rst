Runs
====

Each layout run that decided something is listed below with its commit and the
furthest stage it reached. Slacks are in ns. Setup is the worst slack of
``func`` at the slow corner and hold the worst over both modes and corners,
from sign-off where it ran and otherwise from the flow's last timing. Overflow
is counted against the real capacity of the global route, and the DRC count is
that of the detailed router. Each run has a record of the same name.

===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========
Run          Commit   Stage       Setup  TNS   Hold   Overflow  DRC  Core mm^2  Utilization
===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========
placement_1  59a8450  placement   0.37   0.00  --     --        --   3.874      54.7%
route_1      77d59e2  GDS         0.77   0.00  0.05   0         0    3.800      55.3%
route_2      8068e48  GDS         0.76   0.00  0.03   0         0    3.800      55.3%
===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========

A dash marks a figure that the run did not produce.
