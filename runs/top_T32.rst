.. ======================================================================
.. top_T32.rst             Run T32, every level again and a build archive
.. ======================================================================

Run T32: every level laid out again, and the build kept in archives
===================================================================

The machine was replaced again and run T31's build folder was lost with
it. Run T32 lays out every level at commit 329a1b4 from an empty build
folder, with run T31's thread counts, in a clone of its own::

  make -k build/ccu_bank/9_final.gds <bank views> THREADS=7
  make build/ccu_drain/7_cts.odb THREADS=10
  make -k build/ccu_drain/9_final.gds <drain views> THREADS=8
  make build/skopelos_ccu/synth.v THREADS=1
  make build/skopelos_ccu/8_grt.odb THREADS=15

The top's synthesis ran beside the partitions, since it needs no view.
The machine is of the same kind as run T31's (15 cores at 2.0 GHz,
47 GiB).

.. table:: Stage times of runs T30 to T32

   ================================  ==========  ==========  ==========
   Stage                             Run T30     Run T31     Run T32
   ================================  ==========  ==========  ==========
   bank detailed route, 7 threads    38 min      80 min      68 min
   drain detailed route, 8 threads   80 min      188 min     174 min
   empty folder to both views        107 min     230 min     215 min
   ================================  ==========  ==========  ==========

1 Partitions
------------

Both partitions repeated runs T29 to T31 byte for byte: bank final DEF
and netlist MD5 ``195fd104...`` and ``255874a7...``, drain engine
``fdff2fc1...`` and ``7e10d69b...``. The drain engine's ECO stage printed
run T31's lines::

  ECO: 0 cells to SLVT, 7 cells to RVT
  ECO: 2 drivers resized, 2 cells placed, 0 nets split, 43 nets routed again, 0 router markers, 0 of them from a stopped pass

``signoff run signoff/ccu_bank.toml --record`` gave SIGNOFF PASS with 28
checks passed and run T31's figures (setup +4.0 ps at SS, hold +3.6 ps
at FF, 17.43 mW), so ``runs/signoff.csv`` is unchanged. The drain
engine's sign-off was not run again, since its final database is run
T31's, which gave SIGNOFF PASS. Neither partition's own checks were run
again, for the same reason.

2 Build archive
---------------

A clean build through the top's sign-off takes longer than a session on
this kind of machine, and the build folder did not outlast the last two
machines. ``make archive`` (commits 00110b0 and 5583cb7) packs, for each
level, its content stamps and the common ones, its synthesis, the files
of its latest stage, its views for the top, its reports and logs, with
their dates, into ``runs/build/RUN/LEVEL.tar.xz``. ``make restore``
unpacks them into an empty build folder. Every target is now secondary,
so that the earlier stages' databases, which the archive leaves out,
are not made again while the stages after them are newer than their
inputs, and the GDS step depends on a stamp of its script rather than
on its date.

.. table:: Archives of run T32

   ======================================  ========  ==========================================
   Archive                                 Size      Latest stage
   ======================================  ========  ==========================================
   ``runs/build/T32/ccu_bank.tar.xz``      28.5 MB   final database, DEF, SPEF, netlist, GDS
   ``runs/build/T32/ccu_drain.tar.xz``     28.0 MB   final database, DEF, SPEF, netlist, GDS
   ``runs/build/T32/skopelos_ccu.tar.xz``  13.8 MB   every stage to the global route
   ======================================  ========  ==========================================

On a copy of the bank's archive, restored into a fresh clone, ``make``
of the bank's GDS and views wrote only the GDS again (its stamp was not
yet in the archived build) and then nothing. With the top's global
route alone in its archive, ``make build/skopelos_ccu/9_route.odb`` on
the restored folder started again from the top's floorplan: the top's
stages up to placement are explicit targets, which make builds when they
are missing, where a partition's stages come from pattern rules, which
it leaves unmade. Naming the top's stages as secondary made make build
the bank again from its floorplan instead, so the top's archive holds
every stage of the top (13.8 MB, where the global route alone took
9.2 MB). Restored with it into a fresh clone, ``make
build/skopelos_ccu/9_route.odb`` started the top's detailed route at
once. Sign-off folders are not
archived (1.1 GB for the bank), so the partitions' sign-off runs, whose
netlists and extraction the top's flat timing reads, are made again
after a restore.

3 Top
-----

The top was synthesized at one thread beside the partitions (06:27) and
started from its floorplan at 10:00, once the drain engine's views were
written. It reached global route at 11:21 with no overflow, and it
repeated run T31's global route in every figure read: the partitions'
registers between 624.9 and 644.8 ps at SS after the balance round
(592.0 to 635.2 ps before it), the top's at 678.8 ps, and on the
estimate::

  corner slow max worst slack -23.2 ps
  corner slow min worst slack 13.4 ps
  corner fast max worst slack 91.0 ps
  corner fast min worst slack -3.3 ps
  tns max -161.9

It left run T31's 38 pins over the 320 ps slew limit at SS, the worst
587.8 ps at ``place8908/A``. The global-route stage took 56 minutes, most
of it on one thread. The top's archive (``runs/build/T32/skopelos_ccu.tar.xz``)
holds its synthesis, every stage's database to the global route with its
guides, and its reports and logs. The detailed route was started at
11:27 at fifteen threads, by ``flow/common/route.tcl`` as make's
command line runs it, and is ended by the session's stop. The archive
was written while it ran, so its ``logs/route.log`` is the opening of
that ended route.

4 End
-----

Not run: the top's detailed route to its end, its ECO passes (the first
trial of commit 471ca19), final stage and GDS, its ``signoff run
--record`` and the project's own checks on it (flat timing, clock-path
slew, SLVT share, IR split, scan shift, four-state run of the
netlists), the drain engine's sign-off and both partitions' own checks
(their final databases are run T31's), the functional ECO of the write
limit with its sign-off, and the hand-off of both revisions. The next
run restores the archives (``make restore RUN=T32``) and starts from the
top's detailed route.
