.. ======================================================================
.. top_T25.rst             Run T25, a clean make signoff of the new flow
.. ======================================================================

Run T25: a clean ``make signoff`` at commit 8553135
===================================================

Run T25 is ``make -k -j2 signoff handoff THREADS=10`` in a fresh clone
at commit 8553135 on an empty build folder, started at 10:28. Beyond
run T24's flow it passes the level's global-route options to every
incremental route (commit 23eae55), so that the ECO routes the resized
drivers' nets with resistance-aware layers (record top_T22, section
11); commit 8553135 changes only a comment. The same command at commit
23eae55 had been started eight minutes earlier, stopped for that
comment and its build folder emptied. The record covers the run as far
as it had gone when it was written.

1 Open
------

When this record was written the partitions were being routed. Every
figure of the run is still to come.
