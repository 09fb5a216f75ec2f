Runs
====

Each layout run that decided something is listed below with its commit and the
furthest stage it reached. Slacks are in ns. Setup is the worst slack of
``func`` at the slow corner and hold the worst over both modes and corners,
from sign-off where it ran and otherwise from the flow's last timing. Overflow
is counted against the real capacity of the global route, and the DRC count is
that of the detailed router. Each run has a record of the same name, except routes 4 to 6, which the
record of route 3 covers. The sign-off runs judged the layout of the route run
of the same flow: signoff_1 that of route 2, signoff_2 a clean rebuild with the
flow of route 4, and signoff_3 a clean rebuild with the flow of route 6, whose
verdict was SIGNOFF PASS.

===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========
Run          Commit   Stage       Setup  TNS   Hold   Overflow  DRC  Core mm^2  Utilization
===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========
placement_1  59a8450  placement   0.37   0.00  --     --        --   3.874      54.7%
route_1      77d59e2  GDS         0.77   0.00  0.05   0         0    3.800      55.3%
route_2      8068e48  GDS         0.76   0.00  0.03   0         0    3.800      55.3%
route_3      bf6c431  GDS         0.56   0.00  0.06   0         0    3.800      --
route_4      7201425  GDS         0.76   0.00  0.02   0         0    3.800      55.7%
route_5      23aa03b  GDS         0.74   0.00  0.03   0         0    3.800      55.8%
route_6      29fe534  GDS         0.79   0.00  0.11   0         0    3.800      55.9%
signoff_1    3a12713  sign-off    0.76   0.00  0.03   0         0    3.800      55.3%
signoff_2    f243cf7  sign-off    0.76   0.00  0.02   0         0    3.800      55.7%
signoff_3    31f7457  sign-off    0.79   0.00  0.11   0         0    3.800      55.9%
===========  =======  ==========  =====  ====  =====  ========  ===  =========  ===========

A dash marks a figure that the run did not produce.
