.. ======================================================================
.. top_T24.rst             Run T24, a clean make signoff of the new flow
.. ======================================================================

Run T24: a clean ``make signoff`` at commit 222a4ce
===================================================

Run T24 is ``make -k -j2 signoff handoff THREADS=10`` in a fresh clone
at commit 222a4ce on an empty build folder. It carries the flow of run
T23 (the balance round on the global route's wires, the ECO's strong
drivers for slow nets) and commit 222a4ce, which routes again, ahead
of every ECO route, the nets whose wires end on a pin and a global-route
cell line (record top_T22, section 10). The record covers the run as
far as it had gone when it was written.

1 Partitions
------------

Both partitions were synthesized, placed and routed at ten threads, the
bank's route stage in 41 minutes and the drain engine's in 1 h 27 min,
beside the bank's and then beside trial T22d (record top_T22).
The bank repeats runs T22 and T23 in its ECO and final reports (31
cells to SLVT, no net routed again). The drain engine's detailed
placement mirrored 7,805 cells, as in run T22 and not as in run T23
(7,804), and its placement, tree and routed databases are byte for
byte those of run T22; run T23's differ from the same netlist, so the
drain engine's layout varies from run to run at a fixed thread count
rather than with the clone's path. Its ECO stage swapped 16 cells to
SLVT, placed the same 3 hold buffers as run T22's and, with the new
step, routed 39 nets again whose wires ended on a pin and a cell line
(44 nets in all, one try of 456 s, no marker), so its final figures
differ slightly from run T22's:

.. table:: Partitions' final reports, run T24 (flow's parasitics)

   ==================  ==============  ==============  ==============
   Figure              ``ccu_bank``    ``ccu_drain``   ``ccu_drain``
                       T24             T22             T24
   ==================  ==============  ==============  ==============
   setup at SS         +7.4 ps         +14.7 ps        +15.3 ps
   hold at SS          +4.9 ps         +13.7 ps        +13.6 ps
   hold at FF          +1.8 ps         +1.8 ps         +1.6 ps
   ECO swaps to SLVT   31              16              16
   ==================  ==============  ==============  ==============

2 Top, to the global route
--------------------------

The partitions' views were written from these final databases, and the
top was placed, its tree built and globally routed at ten threads. Its
global route read -7.5 ps of setup at SS (TNS -49.8 ps) and +0.1 ps of
hold at FF on its estimate. The balance round at its end added two delay
buffers to a target of 625.5 ps (``u_bank1``'s and ``u_bank3``'s
registers moved by 26.1 and 25.6 ps) and put the partitions' registers
9.0 ps apart, against 34.6 ps before it:

.. table:: Partitions' registers on run T24's global route, SS

   ============  ==============  ==================
   Partition     Before round    After round
   ============  ==============  ==================
   ``u_bank0``   617.8 ps        617.9 ps
   ``u_bank1``   598.6 ps        624.7 ps
   ``u_bank2``   625.5 ps        625.5 ps
   ``u_bank3``   590.9 ps        616.5 ps
   ``u_drain``   622.8 ps        622.8 ps
   spread        34.6 ps         9.0 ps
   top           660.2 ps        660.4 ps
   ============  ==============  ==================

3 Stopped
---------

The detailed route had run for about fifteen minutes when trial T22d
(record top_T22, section 11) showed that the ECO's incremental route
lays the resized drivers' nets on the resistive lower layers, and that
the ECO of this commit would leave about 75 nets over the slew limit.
The run was stopped by its own process group, and commit 23eae55 (the
level's options on every incremental route) went into a clean run of
its own, run T25. Run T24 has no figure from the detailed route on.
