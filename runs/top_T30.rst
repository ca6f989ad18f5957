.. ======================================================================
.. top_T30.rst             Run T30, every level again from an empty folder
.. ======================================================================

Run T30: every level laid out again from an empty build folder
==============================================================

Run T30 lays out every level again at commit 798b99b, the flow and RTL
of run T29, because the machine was replaced and run T29's build folder
was lost with it. It starts from an empty build folder with the thread
counts of run T29, so that the partitions repeat it: the bank at seven
threads throughout, and the drain engine at ten threads to its tree and
at eight from its global route. The top follows at ten threads to its
global route and at fourteen from its detailed route. The commands were,
in a clone at commit 798b99b::

  make -k build/ccu_bank/9_final.gds <bank views> THREADS=7
  make build/ccu_drain/7_cts.odb THREADS=10
  make -k build/ccu_drain/9_final.gds <drain views> THREADS=8
  make build/skopelos_ccu/8_grt.odb THREADS=10
  make -k gds-skopelos_ccu THREADS=14

The record covers the run as far as it had gone when it was written.

1 Partitions
------------

Both partitions repeated run T29 at global route: the bank read -7.7 ps
of setup at SS and +5.1 ps of hold at FF on its estimate, and the drain
engine +14.6 ps and +4.9 ps.
The bank's detailed route ended with no violation, and its final stage
read +6.6 ps of setup at SS and +3.6 ps of hold at FF, as in run T29.
The drain engine's route ended with no violation after about 80 minutes,
at +19.0 ps and -2.1 ps on its extraction, and its ECO stage did what it
did in run T29::

  ECO hold round 1: 7 cells to RVT, worst hold 0.5 ps
  ECO: 2 drivers resized, 2 cells placed, 0 nets split, 43 nets routed again, 0 router markers, 0 of them from a stopped pass

Its final stage read +18.9 ps of setup at SS and +0.4 ps of hold at FF.
``signoff run signoff/ccu_bank.toml --record`` gave SIGNOFF PASS with 28
checks passed, with the figures of run T29 (setup +4.0 ps, hold +3.6 ps,
25,120 synthesized cells, 17.43 mW).
``signoff run signoff/ccu_drain.toml --record`` gave SIGNOFF PASS with 28
checks passed and the figures of run T29 (setup +18.9 ps, hold +0.4 ps,
24,341 synthesized cells, 13.75 mW). Each ran in a folder of its own.
The figures that both wrote to ``runs/signoff.csv`` equal those of run T29.

2 Top
-----

The top's global route repeated run T29: no overflow, 309 and 136 nets
mended in the two long-wire rounds and 106 left over the 250 ps aim, the
partitions' registers balanced between 616.8 and 626.3 ps at SS, and
-21.9 ps of setup at SS and -3.9 ps of hold at FF on the estimate. It
left 17 pins over the 320 ps slew limit at SS, the worst 401.9 ps at
``u_bank0/fill_addr[26]``, all on partition inputs of the west arm's
banks and on the response crossbar.

The detailed route at fourteen threads ended with no violation after 62
minutes. The first ECO pass read -107.7 ps of setup at SS and -3.2 ps of
hold at FF on the extraction, and went on as follows::

  ECO setup round 1: 567 cells to SLVT, worst setup 30.1 ps
  ECO: 472 buffer and inverter drivers of slow nets to be resized
  ECO hold round 1: 7 cells to RVT, worst hold -3.2 ps
  ECO: u_link_reset/u_reset_sync_core/stage[0]$_DFF_P_/D misses hold in shift mode by -40.98 ps
  [ERROR EST-0104] inconsistent parasitics state

The error came at the first ``insert_buffer`` of a net over its slew
limit. Commit e765e3d had put a whole estimate ahead of the extraction,
so that one net could later be estimated alone, and that estimate made
the estimator track the nets of every later swap as changed, which
``insert_buffer`` refuses. Trial sessions on the routed top gave the
following results.

.. table:: Estimator trials on the routed top

   ====================================================  ===========================
   Session                                               Result
   ====================================================  ===========================
   Estimate, extraction, swap, ``insert_buffer``         EST-0104
   The same, estimated again or one net estimated        EST-0104
   Extraction, swap, one net estimated                   signal 11 (as drain T29)
   Extraction, swap, ``insert_buffer``, one net          runs
   estimated
   Extraction, swap, estimate, extraction again,         runs, the net keeps its
   one net estimated                                     extracted slew (226.5 ps)
   ====================================================  ===========================

Commit 6db29f1 takes the last order: the whole estimate and a second
reading of the extraction come just before the changed nets are
estimated. The swaps and the buffers come before it, and the extraction
holds every net when they are chosen, so the ECO's choices are those of
the order before commit e765e3d.

The partitions' final databases were made before that commit. A check
ran their ECO and final stages again with it, on copies of their routed
databases in a folder of its own, and compared the final DEF and
netlist with those signed off.
Both came out byte for byte the same (drain engine DEF
``fdff2fc1...``, netlist ``7e10d69b...``; bank DEF ``195fd104...``,
netlist ``255874a7...``), so the partitions' sign-off stands for the
flow of commit 6db29f1.

Because make judges a stage's output by its date once the stamp of its
inputs has changed, ``make`` at commit 6db29f1 would run the partitions'
ECO again and then the top from its floorplan. The top's later stages
were therefore started as make's own command lines for the top's first
ECO pass, extraction, second pass, final stage and GDS, on the kept
databases.

The first pass, started again at 05:03 with commit 6db29f1, went past
the point where it had stopped. It read the same figures before its
swaps, put 374 hold buffers ahead of endpoints that missed hold, most
of them scan inputs, and resized the 472 drivers; no net was split. Its
incremental detailed route left 122 violations, then 117 and 115, over
15 passes by 06:22. Of the 115 markers of its tenth report, 74 are
shorts and 32 metal spacing misses against the partitions' obstructions
at x = 25.5 um, the west edge of the west arm's banks, on M4 to M6,
among them nets ``net6999`` and ``net6957`` that the global route's
long-wire report listed.

3 End
-----

The session was landed while the top's first ECO pass was still in its
incremental detailed route, and the stop ends it. The partitions' final
databases, their views and the top's databases up to its detailed route
(``9_route.odb`` and its extraction) are kept in the build folder. Not
run: the top's ECO passes to their end, its final stage and GDS, its
``signoff run --record``, the project's own checks on it (flat timing,
clock-path slew, SLVT share, IR split, scan shift, four-state run), the
functional ECO of the write limit with its sign-off, and the hand-off
of both revisions. The markers at the banks' west edge are the first
thing to read when the pass is run again.
