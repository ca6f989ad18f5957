.. ======================================================================
.. top_T23.rst             Run T23, a clean make signoff of the new flow
.. ======================================================================

Run T23: a clean ``make signoff`` at commit 7591165
===================================================

Run T23 is ``make -k -j2 signoff handoff THREADS=10`` in a fresh clone
at commit 7591165 on an empty build folder. It carries the three flow
changes that run T22 was stopped for: the balance round on the global
route's wires (commit b1a013e), the ECO's strong drivers for slow nets
(commit 28bea51) and twelve ECO route tries (commit 7591165). The
record covers the run as far as it had gone when it was written.

1 Partitions
------------

Both partitions were synthesized, placed and routed at ten threads. The
bank reproduces run T22 (and run R9) in every figure of its final
report; its ECO stage resized no driver, since no net of the bank is
over its slew limit, and swapped the same 31 cells to SLVT:

.. table:: ``ccu_bank``'s reports, runs T22 and T23 (flow's parasitics)

   ==================  ==============  ==============
   Figure              Run T22         Run T23
   ==================  ==============  ==============
   setup at SS, final  +7.4 ps         +7.4 ps
   hold at SS, final   +4.9 ps         +4.9 ps
   hold at FF, final   +1.8 ps         +1.8 ps
   ==================  ==============  ==============

The drain engine's netlist is that of run T22 but for the source paths
in its attributes, and its floorplan, pins, grid and global placement
logs are the same; its detailed placement mirrored 7,804 cells against
run T22's 7,805, and from there its figures differ. At its global
route it read +6.0 ps of setup at SS and +3.0 ps of hold at FF (run
T22: +4.7 and +5.0 ps). So the drain engine's layout does not repeat
exactly at a fixed thread count, and each clean run gives it figures of
its own.

The drain engine's route took 1 h 12 min beside the bank's (42 min), and
its final stage reads within about a picosecond of run T22's:

.. table:: ``ccu_drain``'s final reports, runs T22 and T23 (flow's parasitics)

   ==================  ==============  ==============
   Figure              Run T22         Run T23
   ==================  ==============  ==============
   setup at SS         +14.7 ps        +15.6 ps
   hold at SS          +13.7 ps        +13.0 ps
   hold at FF          +1.8 ps         +3.0 ps
   ECO swaps to SLVT   16              11
   drivers resized     --              0
   ==================  ==============  ==============

2 Top, to the tree
------------------

The partitions' views were written from these final databases, and the
top was placed and its tree built at ten threads. With the drain
engine's new view the top's placement differs from run T22's. The
tree's balance took four rounds (39, 6, 1 and 0 delay buffers) to a
fixed target of 621.3 ps, and left the partitions' registers at 611.4
to 641.2 ps at SS on placement estimates (run T22: 608.7 to 638.8 ps),
with the top's registers at 662.3 ps.

3 Stopped
---------

The run was resumed in the next session at the same commit, and its
global route ran again from the tree's database. It was stopped by its
own process group seven minutes in, before the route had written
anything, when the cause of the ECO route's stops was found in run
T22's routed database (record top_T22, section 10): each stop came from
a wire that ended on a global-route cell line beside its pin's access
point, and the ECO route of this commit would meet such wires again.
Commit 222a4ce routes those nets again ahead of the ECO route. Since
``eco.tcl`` is an input of every level's ECO stage, the change reruns
both partitions from their ECO stage and the whole top, so a clean run
of that commit (run T24) took this run's place. Run T23 has no figure
from the global route on.
