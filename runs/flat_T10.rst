.. ======================================================================
.. flat_T10.rst            Flat timing against the views on run T10
.. ======================================================================

Flat timing against the partitions' views (run T10)
===================================================

Sign-off times the top with the partitions as Liberty views and read
-48.5 ps of ``clk_core`` setup at SS on run T10. The project's flat
timing, which reads the top's and the partitions' netlists with their
extracted parasitics, read -281.3 ps (1,570 endpoints). This record
compares the two on the same paths, on copies of T10's databases, with
both scripts as they stood at commit 27c4e3a.

1 Cause
-------

Flat timing is the right one. The difference is the slew of the top's
nets at the partitions' input pins, which reached 1.75 ns at SS. A view
holds one setup and one hold value per input pin, written at an ideal
edge, and its pins had no slew limit, so neither the top's repair nor
sign-off's slew check looked at those nets. Sign-off counted 70 pins
over the limit at SS, flat timing 1,827, of which 1,757 are partition
inputs. The worst path shows it::

   u_bank3/row_addr[21] -> u_drain/row3_addr[21]
     output2440 (BUFx2) drives 103 fF of top wire, 1.64 ns at the pin
     u_drain/hold3734 (HB4xp67) takes 398.6 ps at that slew

Smaller parts, 10 to 50 ps each: a view's setup value carries none of
the partition's own 5% derate, each view output has one arc from its
slowest path that the top also uses for hold, and a view's clock pin has
an ideal edge.

The 204 ps between ``u_bank3``'s and ``u_drain``'s registers is real.
The views give the same clock arrivals as flat timing (``u_bank3`` pin
485.0 ps, ``u_drain`` pin 295.0 ps at SS). After routing, the trunk
reached ``u_bank3`` 98.7 ps later than the tree stage's placement
estimate, through one span of 46.9 fF with 350.6 ps of slew. Balancing
to the early views was not the cause: their mean insertion differs from
the routed views' by 11.0 ps (bank) and 14.0 ps (drain engine).

Ruled out: views written with several corners or a driving cell
(rebuilt views are identical), missing insertion delay (the drain
engine's arc to ``tx_data[236]`` is 391.46 ps in the view and 391.5 ps
flat without derate), different SPEF (sign-off's and the flow's agree
on all 26,575 nets of a partition), and hierarchy names in
``read_spef -path``.

2 Same paths, both ways
-----------------------

The slacks of the same worst paths are listed below, in ps. The column
"real slews" holds test views written with each pin's T10 slew, which
shows what remains once the slew is taken out.

.. table:: Views against flat timing, run T10

   ===============================================  ==========  =====  ======  ==========  ==========
   Path                                             Check       Views  Flat    Difference  Real slews
   ===============================================  ==========  =====  ======  ==========  ==========
   ``u_bank3/row_addr[21]`` to ``u_drain``          SS setup    +90.9  -281.3  372.2       -223.3
   ``u_bank0/rsp_valid`` to ``u_port2/rsp_data``    SS setup    -48.5  -57.9   9.4         -58.7
   ``u_link_reset/core_rst_n`` to ``u_bank0``       SS setup    -24.7  -199.3  174.6       -149.4
   ``u_drain/tx_data[236]`` to ``u_noc_tx/entry``   SS hold     -12.2  -23.1   10.9        -2.4
   ===============================================  ==========  =====  ======  ==========  ==========

Of the first path's 372.2 ps, 314.5 ps is the data slew at the drain
engine's pin, 35.5 ps the drain engine's own derate on its 454 ps data
and 255 ps clock path, and 22.6 ps the bank's output driving 103 fF,
beyond its view's table. On the reset path, 124.7 ps is slew and about
47 ps the derate inside ``u_bank0``.

3 Fix
-----

- Every pin of a view now carries the kit's 320 ps slew limit, and setup
  is written at that input slew, so the top's repair and sign-off both
  judge the nets at partition pins. On T10's databases the setup values
  rose by 30.5 to 76.2 ps at SS, and sign-off's slew check then saw
  1,829 pins at SS.
- The views' cells take twice the early derate in both modes'
  constraints. On the drain engine's transmit data this put the view's
  hold at 341.7 ps of arrival against 344.1 ps flat.
- Flat timing judges slew as well. On T10 it fails with 1,827 pins over
  their limit, worst 1750.7 ps at ``u_bank0/hold3145/A``.
- The top's trunk and repeaters follow in run T11.

Not done: the derate inside a partition on setup values has no stand-in
in the views. Paths into a partition therefore keep about 35 to 50 ps
more margin in flat timing than sign-off asks. Shift-mode figures were
not compared, since the shift constraints changed under the analysis.
