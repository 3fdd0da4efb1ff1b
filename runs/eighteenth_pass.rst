Eighteenth pass: R-14's end and the release run R-15
=====================================================

This record covers the runs after the seventeenth pass (``seventeenth_pass.rst``).

R-14 has no end
---------------

R-14, ``make signoff NUM_CORES=14`` on a clean clone of d886b4d, started at 04:21 on 2026-12-30. Its slice had finished the route stage at 05:26, the last time the run was read. The working session then ended, and with it the run. This pass is on a new machine, on which neither R-14's clone nor its build folder exists, so it could not be taken up. No figure of R-14 past the slice's route was read, and none is recorded.

Release run R-15
----------------

``make signoff NUM_CORES=14`` on a clean clone of dc1b52d (``/work/release15``, build folder ``/var/cache/gerfalcon-release15``, empty at the start), started at 00:36 on 2026-12-31. Commit dc1b52d changes only records against d886b4d, so R-15 runs d886b4d's flow: the port check and repair as the ECO's last step at both levels, and the top trunk with lead buffers and spine repeaters.
