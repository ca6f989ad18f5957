.. ======================================================================
.. top_T26.rst             Run T26, both changes laid out from clean
.. ======================================================================

Run T26: a clean layout of the receive link's change and the SRAM derate
========================================================================

Run T26 lays out both revisions at every level from an empty build
folder, with the receive link's check of answers against requests
(commit 1e2c7e3) and the 10% derate of the SRAMs' setup and hold checks
(commit 8ccd48d). The partitions' RTL is unchanged, so the partitions
were started first, at 20:52, as ``make -k -j2 views-skopelos_ccu
build/ccu_bank/9_final.gds build/ccu_drain/9_final.gds THREADS=7`` in a
clone at commit 8ccd48d, while the RTL change was written. The rest is
``make -k -j2 signoff handoff THREADS=10`` in a clone of the later commit
on the same build folder, which keeps every partition stage, because the
stages' inputs are the same. The record covers the run as far as it had
gone when it was written.

1 Partitions
------------

At global route the bank read -7.7 ps of setup at SS and +5.1 ps of hold
at FF on its estimate, and the drain engine -20.3 ps and +5.0 ps. The
detailed routes started at 21:10.

The bank's detailed route ended at 22:21 with no violation after 1 h
13 min, and its final stage read +2.2 ps of setup at SS and +3.6 ps of
hold at FF (+10.4 ps at SS) on the flow's extraction. A whole ``signoff
run signoff/ccu_bank.toml`` on that database, in a folder of its own and
without ``--record``, gave SIGNOFF PASS with 29 checks passed: setup
+4.0 ps at SS, hold +3.6 ps at FF, 25,120 synthesized cells, 10,671 um2
and 17.43 mW. The drain engine's detailed route was slower, with 11,471
violations after its first iteration and 1,639 after its second, 46
minutes in.

2 End
-----

The session stopped while the drain engine was routing, and the stop
ended the run. The machine was then replaced and the build folder was
lost. The run was not started again, because the receive link changed
once more before the next layout (run T27, record ``top_T27``).
