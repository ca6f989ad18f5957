.. ======================================================================
.. top_T27.rst             Run T27, both revisions laid out from clean
.. ======================================================================

Run T27: a clean layout with the receive link's due set for every entry
=======================================================================

Run T27 lays out both revisions at every level from an empty build
folder, with the SRAM check derate (commit 8ccd48d), the receive link's
check of answers against requests (commit 1e2c7e3) and its due bit for
every tracker id (commit f1a33f8). The partitions' RTL and flow are
those of run T26, so the partitions were started first, at 03:54, as
``make -k -j2 views-skopelos_ccu build/ccu_bank/9_final.gds
build/ccu_drain/9_final.gds THREADS=7`` in a clone at commit 6aa60a3.
The top follows as ``make gds-skopelos_ccu THREADS=12`` in a clone at
commit f1a33f8 on the same build folder, which keeps every partition
stage, because the stages' inputs are the same. The record covers the
run as far as it had gone when it was written.

1 Partitions
------------

Both partitions repeat run T26 up to their global route: the bank read
-7.7 ps of setup at SS and +5.1 ps of hold at FF on its estimate, and the
drain engine -20.3 ps and +5.0 ps. The detailed routes started at 04:05.
