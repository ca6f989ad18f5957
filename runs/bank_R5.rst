.. ======================================================================
.. bank_R5.rst             Run R5, the bank's slew repair after routing
.. ======================================================================

Run R5: the bank's slew repair after routing
============================================

Run R5 takes the routed bank of run R3 (its ``9_route.odb`` and
extraction, unchanged) through the ECO stage again, now with buffers
for nets that still miss a limit after the threshold-voltage swaps (the
specification, section 9.8), and then through fill, GDS, its views for
the top and a whole ``signoff run --record``.

1 Cause
-------

R3's sign-off failed on one net of the response queue::

   fail slew/func/FF: 13 pins over; worst u_rspq/_1960_/A2 0.3371 ns (at most 0.32)

The net is ``u_rspq/net1254``, a BUFx10 (SLVT after R3's ECO) with 56
AOI21x1 loads spread over about 25 x 15 um, 66 to 73 fF in all. The
driver's own output slew is 14.7 ps at FF, so the 337 ps lie in the
routed wire, which global route had estimated well under its 20 ps
margin.

2 Fix
-----

The ECO stage split the net into three groups by location and put two
BUFx4 before the groups farther from the driver::

   ECO split: u_rspq/net1254, 17 loads to u_rspq/eco_split3506 at (33.58, 88.36)
   ECO split: u_rspq/net1254, 23 loads to u_rspq/eco_split3507 at (30.30, 80.84)

Only the two buffers were placed and four nets routed again. The first
detailed route stopped on a scan enable pin far from the edit
(DRT-1231 on ``u_lines/dirty[25][16]$_SDFF_PN0_/SE``), whose net was
then routed again as well; the second route ended with the nine markers
of the stopped pass and no other; sign-off's routing and DRC checks
found none. This run's ECO database was made in a scratch build folder
at four threads, with a draft of the stage script that was edited
further before it was committed, and copied into the build. The stage
was not run again with the committed script. The final stage, GDS and
views were made by ``make``.

3 Sign-off
----------

``signoff run signoff/ccu_bank.toml --record``, both modes, took 7 min::

   SIGNOFF PASS ccu_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. table:: Run R5 against R3, sign-off figures

   ===============================  ==============  ==============
   Figure                           R3              R5
   ===============================  ==============  ==============
   worst slew at FF                 337.1 ps        within 320 ps
   setup, SS                        +6.2 ps         +6.1 ps
   hold, FF                         +3.7 ps         +3.7 ps
   IR drop                          0.346%          0.346%
   clock-pin slew                   49.7 ps         49.7 ps
   port registers about the mean    39.9 ps         39.9 ps
   power                            17.4 mW         17.4 mW
   mutants caught                   28/30, 19/20    29/30, 19/20
   DRC violations                   0               0
   ===============================  ==============  ==============

The worst slew left in the bank is 319.7 ps at FF, on a scan enable pin
(``u_lines/dirty[31][1]$_SDFF_PN0_/SE``) of a net that the ECO does not
touch, so the bank passes that limit by 0.3 ps.
