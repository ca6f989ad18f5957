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

1 Partitions and the top to its global route
--------------------------------------------

Both partitions repeat run T24: the bank's ECO and final reports are
the same, and the drain engine's placement is byte for byte run T24's
(7,805 cells mirrored), its ECO routing the same 39 wire-end nets again
(final setup +15.3 ps at SS, hold +1.6 ps at FF on the flow's
extraction). The top was placed and its tree built, and its global
route ended at 13:00 with no overflow, -8.1 ps of setup at SS (TNS
-61.1 ps) and 0.0 ps of hold at FF on its estimate. Its balance round
added two delay buffers to a target of 625.4 ps and put the partitions'
registers 9.0 ps apart (616.4 to 625.4 ps at SS), against 34.6 ps
before it.

2 End
-----

The top's detailed route was running when the session stopped, and the
stop ended it. The machine was then replaced and the build folder was
lost. The run was not started again, because the RTL and the
constraints changed before the next layout (run T26, record
``top_T26``): its partitions' figures above used the SRAMs' setup and
hold checks with no derate.
