.. ======================================================================
.. eco_E1.rst              Run E1, write limit ECO trial on T10
.. ======================================================================

Run E1: write limit ECO on run T10's database (trial)
=====================================================

Run E1 is a trial of the ECO stage on a copy of run T10's final
database, its SPEF and the routed partitions' views. The stage replaces
the constant 256 on ``u_drain``'s ``issue_limit`` pins with the 9-bit
write-limit register of the patched configuration decoder. The real run
will be made on the next base database with the same scripts, which
find every object by the RTL's names or by tracing. Run E1 stops after
the global route of the changed nets, because the detailed route of the
whole top did not fit in the memory that the trial could use.

1 Netlist edit
--------------

The register's cone was synthesized alone from the patched decoder
(``eco_limit_synth.tcl``), with the flow's LVT library, ``DONT_USE``
list and ABC script at 1,000 ps. Every other output of the decoder was
dropped before mapping, and the flow's clock gating was left out, so
that the flops keep a load enable. The nine ``DFFHQNx1`` were created
as their ``SDFHx1`` twins, as the floorplan stage's scan swap does, and
the flops take the register names of the full synthesis of the patched
RTL (``write_limit[0]$_SDFFE_PN0P_`` to ``write_limit[8]$_SDFFE_PN1P_``).

The cells added to ``u_config_decoder`` are listed below.

.. table:: Cells added by run E1

   ================  =====  ==========================================
   Cell              Count  Function
   ================  =====  ==========================================
   ``SDFHx1``        9      write-limit register
   ``INVx1``         10     register outputs to ``issue_limit``, decode
   ``OA211x2``       8      load or hold, bits 0 to 7, with the reset
   ``NAND2x1``       9      hold term of each bit, packet decode
   ``BUFx6f``        9      data inputs of the flops, decode
   ``BUFx12f``       1      decode, second stage to ten loads
   ``OR5x1``         1      address 8 decode
   ``OR2x2``         2      address 8 decode
   ``NOR2x1``        1      bit 8, set by reset
   ``AND2x2``        1      bit 8
   ``OAI21x1``       1      bit 8
   total             52     7.60 um2 as placed
   ================  =====  ==========================================

Each input of the cone is taken from the branch of its buffer tree
that already feeds the most decoder cells. The clock is the decoder's
free-running leaf with the most of its flops,
``clknet_leaf_23_clk_core_regs``, which held seven ``region_valid``
flops and now holds 16 sinks. The nine tie cells on ``issue_limit``
(``u_drain_25`` to ``u_drain_32`` and ``u_drain_35``) were removed with
their nets. They stood at the die's south-west corner, about 120 um
below the pins.

The new flops were spliced into the chain of ``region_valid[0]`` and
``region_valid[3]``, both on the same leaf, so that the splice adds no
hop between leaves. Each flop's ``SE`` is on ``region_valid[0]``'s
scan enable net (``net3016``).

2 Placement and global route
----------------------------

Fill was cleared around ``region_valid[0]`` inside the decoder's box,
(76.518, 97.200) to (112.752, 118.260) um, until three times the new
cells' area was free: 188 fill cells, 22.85 um2. With every other cell
locked, the detailed placer moved the new cells by 2.6 um at most, and
all of them lie in the box. The final stage put 185 fill cells back.
No cell of the base revision moved or changed its master::

   ECO fill: 188 cells cleared, 22.85 um2 for 7.60 um2 of new cells
   ECO scan: 9 flops spliced between u_config_decoder/region_valid\[0\]$_SDFFE_PN0P_ and u_config_decoder/region_valid\[3\]$_SDFFE_PN0P_
   ECO: 52 cells added, 0 moved, 0 resized, 9 removed, 73 nets to route again

The wires of the 73 changed nets were destroyed and the nets were
routed again by the incremental global route: the 43 nets of the cone
and the nine ``write_limit`` nets, the clock leaf, the scan enable
branch, ``region_valid[0]``'s output, the reset branch and 17 nets or
branches of ``entry_valid``, ``entry_config``, ``entry_id`` and
``entry_data[8:0]``.

3 Cause and fix: the reset branch
---------------------------------

The first trial took every input from the net that bears its RTL name.
Against the base revision, one endpoint changed among all that miss at
SS or FF: ``u_bank0/rst_core_n`` went from -24.7 ps to -46.5 ps of setup
at SS, because the cone's nine reset loads sat on ``core_reset_n`` and
that net was routed again. The decoder's own reset logic hangs on a
buffered branch (``net10164``, 16 decoder loads), and so do
``entry_data[0]``, ``[1]`` and ``[8]``. The stage now takes each input
from such a branch. The second trial left every failing endpoint at its
base slack.

4 Timing
--------

Timing was read by ``eco_limit_timing.tcl`` with the routed
partitions' views in both columns. The ECO column has the base
revision's SPEF and estimated parasitics from placement on the 72
changed nets that have no wires yet, so it is an estimate.

.. table:: Run E1 against its base database, func mode

   ==================================  ================  ================
   Figure                              T10 database      E1, global route
   ==================================  ================  ================
   setup, SS                           -48.5 ps          -48.5 ps
   hold, SS                            -30.7 ps          -30.7 ps
   setup, FF                           +273.2 ps         +273.2 ps
   hold, FF                            -13.7 ps          -13.7 ps
   TNS, setup                          -487.7 ps         -487.7 ps
   pins over the slew limit            70                70
   cell area                           59,769 um2        59,777 um2
   setup into the leaf's flops, SS     --                +702.0 ps
   hold into the leaf's flops, FF      --                +16.9 ps
   setup to ``issue_limit``, SS        --                +745.2 ps
   hold to ``issue_limit``, FF         --                +126.2 ps
   ==================================  ================  ================

The base column's hold figures differ from those of run T10's final
stage (-12.2 ps at SS and -3.0 ps at FF), read on the snapshot's copy of
the same database and SPEF. The worst hold path runs from
``u_drain/tx_data[236]`` to ``u_noc_tx/entry[2357]``, with ``u_drain``'s
clock pin at 295.0 ps and the capture flop at 668.1 ps. Whether the
snapshot's partition views are those that the final stage read was not
checked, and the cause was not looked into.

5 Checks
--------

The stage's commands were run by hand with the recipes of
``mk/eco.mk``, because the trial folder holds no stamps of the base
flow and make would have rebuilt the base database's inputs there. The
sign-off runs below read, through ``-D build``, a folder that holds the
ECO database after fill and extraction but without the detailed route,
the partitions' copies and the patched copy's design description.

The results of these runs are listed below.

.. table:: Checks of run E1

   ================================================  ==============================================
   Run                                               Result
   ================================================  ==============================================
   ``eco/skopelos_ccu.toml --only frozen``           pass, 7 of 7 items; 52 cells added, 9
                                                     removed, 0 moved, 0 resized, 30 nets with
                                                     changed wires
   ``eco/skopelos_ccu.toml --only goals``            cells added or moved 52 (at most 150);
                                                     the locked goals unmeasured by this run
   ``eco/skopelos_ccu.toml --only design,bench``     pass, 14 and 15 items; 11 of 11 runs on the
                                                     patched copy, ``limit`` and
                                                     ``limit_change`` among them
   ``eco/skopelos_ccu.toml --only equiv``            open, 5 of 6 items; the register cone and
                                                     every output and macro input proved equal
   ``eco/skopelos_ccu.toml --only structure``        7 of 8 items; the eighth fails only because
                                                     the row ``skopelos_ccu:structure`` in
                                                     ``signoff/pending`` covers nothing now
   ``eco/skopelos_ccu.toml --only crossings``        open, 10 of 11 items; ``u_noc_tx``'s write
                                                     pointer synchronizers of run T10
   ``eco/ccu_bank.toml --only frozen``               pass, 22 of 22 items
   ``eco/ccu_drain.toml --only frozen``              pass, 22 of 22 items
   ``make scan-shift-skopelos_ccu``                  pass, 16 of 16 chains, simulated in 2,162 s
   ================================================  ==============================================

Frozen allows only the tie cells and the new flops::

   PASS  frozen       7 of 7 items passed, 115 s
           note: clock_tree: frozen.except allows 9 changes
           note: placement: frozen.except allows 9 changes

Equivalence fails on 330 of 13,056 registers, 325 of them in
``u_noc_tx`` and the rest ``u_noc_rx.expected``. The checkout's
``ccu_noc_tx`` has flop-to-flop write-pointer synchronizers that run
T10's database predates, so these registers differ from the patched
RTL's synthesis whatever the ECO does. The new register and
``u_drain``'s ``issue_limit`` are among the proved points::

   outputs pass 841 of 841 outputs proved equal to the synthesised netlist
   registers fail 330 of 13056 registers' next states differ from the synthesised netlist
   macros pass 2567 of 2567 macro inputs proved equal to the synthesised netlist

The partitions' configurations compare the copies that the ECO revision
hands off with the base revision's final DEF. Sign-off refused the
base database itself as the start, because the copy equals it.

The scan shift simulation traced the 16 chains of the ECO netlist with
the partitions' own chain tables and shifted every chain through.
Chain 12, which holds the decoder's ``region_valid`` flops, now has
2,516 flops, nine more than the 2,507 that the split of the top's
``clk_core`` flops gave it, and its parity has turned::

   SCAN PASS chain 11 length 2509: 4405 cycles checked, inverted 1
   SCAN PASS chain 12 length 2516: 4398 cycles checked, inverted 0

6 Not run
---------

The detailed route of the changed nets was started with four threads,
in the same session as the edit (the route now has a stage of its own,
``eco_limit_route.tcl``). The trial's memory watch stopped it after
9 min 20 s at 13.4 GB, in the router's first pass over the die. Data
preparation had ended at 4.3 GB::

   [INFO DRT-0194] Start detail routing.
   [INFO DRT-0195] Start 0th optimization iteration.
   Command terminated by signal 15
   Maximum resident set size (kbytes): 13369704

Run T10's detailed route of the top peaked at 31.4 GB, and the ECO's
route reads the same database, so the real run must be given about as
much memory. ``eco_limit_route.tcl`` has therefore never run, and the
final netlist, SPEF and GDS of the ECO revision and the timing after
the route come from the real run. The ``rtl``, ``gatesim``, layout,
decks and timing checks of the ECO configuration were not run in the
trial.
