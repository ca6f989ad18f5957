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
