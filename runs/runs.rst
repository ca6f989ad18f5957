.. ======================================================================
.. runs.rst                Table of implementation runs
.. ======================================================================

Runs
====

Every run that decided something is listed below, with the stage it
reached. Timing is setup at SS, 0.63 V, 100 C and hold at FF, with 5%
OCV and the specified uncertainty: with ideal clocks after legal
placement for the P runs and T1 to T5, with the trees and placement or
global-route parasitics for C1 and T6 to T8, on extracted parasitics for
R1 and R2, and by ``signoff run`` on the final databases for R3 to R9,
T10, T18, T19, T21 and E2 (E2 without DRC and LVS); T19a's and T20's, and T23's partition figures, on the flow's extraction of their final databases; T11's are after the tree, with placement parasitics, T13's on the
flow's extraction of its detailed route, with no repair after the tree,
and E1's
on T10's extracted parasitics and the changed nets' estimates.
Overflow is that of the global route, and DRC the detailed router's
violations at its end (for T17, stopped, after its nineteenth pass).
Area is the standard-cell area without taps,
fill, SRAMs or partitions. The top's WNS is that of ``clk_core``, and
its ``clk_noc`` figures are in the records.

.. table:: Runs

   =====  ==============  ===============  ==============  ==============  ==========  ========  ===  ===========  ==========================
   Run    Level           Stage reached    WNS (ps)        TNS (ns)        Hold        Overflow  DRC  Area (um2)   Record
   =====  ==============  ===============  ==============  ==============  ==========  ========  ===  ===========  ==========================
   S1     every level     synthesis        not timed       not timed       not run     not run   --   see record   synthesis_S1.rst
   P1     ``ccu_bank``    placement        -310.5          -322.5          not run     not run   --   3,431        bank_P1_P6.rst
   P6     ``ccu_bank``    placement        -9.4            -0.01           not run     not run   --   3,296        bank_P1_P6.rst
   P1     ``ccu_drain``   placement        -390.8          -175.5          not run     not run   --   4,636        drain_P1_P2.rst
   P2     ``ccu_drain``   placement        -44.2           -0.08           not run     not run   --   4,054        drain_P1_P2.rst
   T1     top             global route     -610.3          -4.92           not run     1,255     --   7,320        top_T1.rst
   T2     top             global route     -47.5           -0.05           not run     0         --   7,150        top_T2_T5.rst
   T5     top             global route     +135.9          0               not run     0         --   7,264        top_T2_T5.rst
   C1     partitions      clock tree       see record      see record      see record  not run   --   see record   clock_C1.rst
   R1     ``ccu_drain``   GDS              +10.6           0               -8.4 (SS)   0         0    see record   route_R1_R2.rst
   R2     ``ccu_bank``    GDS              -14.3           -0.12           +3.4        0         0    see record   route_R1_R2.rst
   T6     top             clock tree       see record      see record      -63         not run   --   see record   top_T6_T7.rst
   T7     top             global route     see record      see record      -21.0       0         --   see record   top_T6_T7.rst
   R3     ``ccu_bank``    GDS, sign-off    +6.2            0               +3.7        0         0    3,701        route_R3_R4.rst
   R4     ``ccu_drain``   GDS, sign-off    +17.9           0               +3.3        0         0    4,559        route_R3_R4.rst
   T8     top             global route     see record      see record      +4.6        2,303     --   7,287        top_T8.rst
   T9     top             global route     -83.5           -10.37          +2.5        0         --   see record   top_T8.rst
   R5     ``ccu_bank``    GDS, sign-off    +6.1            0               +3.7        0         0    3,701        bank_R5.rst
   T10    top             GDS, sign-off    -48.5           -0.49           -3.0        0         1    8,469        top_T10.rst
   R6     ``ccu_bank``    GDS, sign-off    +9.2            0               +1.5        0         0    3,709        partitions_R6_R7.rst
   R7     ``ccu_drain``   GDS, sign-off    +5.1            0               +1.8        0         0    4,625        partitions_R6_R7.rst
   T11    top             global route     -98.0 (tree)    -0.16 (tree)    +5.0        open      --   7,461        top_T11.rst
   T12    top             clock tree       -24.4 (tree)    -0.02 (tree)    +5.0        not run   --   see record   top_T11.rst
   T13    top             detailed route   -269.3          -109.53         -14.6       0         3    see record   top_T13.rst
   E1     top, ECO        global route     -48.5           -0.49           -13.7       --        --   see record   eco_E1.rst
   R8     ``ccu_bank``    GDS, sign-off    +7.6            0               -13.5       0         0    3,781        partitions_R8_R9.rst
   R9     ``ccu_bank``    GDS, sign-off    +8.4            0               +3.4        0         0    3,718        partitions_R8_R9.rst
   T14    top             clock tree       +4.1 (tree)     0 (tree)        +4.8        open      --   see record   top_T14.rst
   T15    top             clock tree       +0.8 (tree)     0 (tree)        +4.4        open      --   see record   top_T15_T16.rst
   T16    top             global route     -182.8          -60.86          -7.7        0         --   see record   top_T15_T16.rst
   T17    top             route, stopped   -11.6 (GRT)     -0.09 (GRT)     -2.1 (GRT)  0         24   see record   top_T15_T16.rst
   T18    top             GDS, sign-off    -1.8            -0.002          -2.1        0         0    9,130        top_T18.rst
   T19a   top             ECO, final       -73.7 (flow)    -0.137 (flow)   +1.4        0         2    see record   top_T19.rst
   T19    top             GDS, sign-off    +15.5           0               -27.3       0         0    9,134        top_T19.rst
   E2     top, ECO        GDS, sign-off    +16.6           0               -29.0       --        0    9,141        eco_E2.rst
   T20    top             ECO, final       +16.0 (flow)    0 (flow)        -11.3       0         0    see record   top_T20.rst
   T21    top             GDS, sign-off    +11.0           0               +4.4        0         0    9,303        top_T21.rst
   T21b   top             global route     not timed       not timed       not timed   423       --   see record   top_T21.rst
   T21c   top             global route     -8.3 (GRT)      -0.058 (GRT)    -1.7 (GRT)  0         --   see record   top_T21.rst
   T22    every level     ECO, stopped     -33.9 (route)   -1.374 (route)  -1.2        0         0    see record   top_T22.rst
   T22a   top             global route     -13.5 (GRT)     -0.07 (GRT)     -1.6 (GRT)  0         --   see record   top_T22.rst
   T22b   top             route (STA)      -33.9 (route)   not timed       not timed   --        --   see record   top_T22.rst
   T22c   top             ECO, no route    +22.2 (est)     0 (est)         +6.5 (est)  --        --   see record   top_T22.rst
   T23    every level     partitions, GDS  +7.4, +15.6     0               +1.8, +3.0  0         0    see record   top_T23.rst
   T22d   top             ECO pass 1       +22.2 (est)     0 (est)         +6.5 (est)  --        0    see record   top_T22.rst
   T22e   top             ECO, no route    +22.2 (est)     0 (est)         -2.3 (est)  --        --   see record   top_T22.rst
   T24    every level     top GRT,         -7.5 (GRT)      -0.050 (GRT)    +0.1 (GRT)  0         --   see record   top_T24.rst
                          stopped
   T25    every level     top GRT, ended   -8.1 (GRT)      -0.061 (GRT)    0.0 (GRT)   0         --   see record   top_T25.rst
   T26    every level     bank final,      +2.2 (bank)     see record      +3.6        --        0    see record   top_T26.rst
                          ended
   T27    every level     top ECO, ended   -31.4 (drain)   -0.054 (drain)  +0.9        0         0    see record   top_T27.rst
   T28    partitions      ECO, sign-off    +4.0, +23.0     0               +3.6, +1.3  --        0    see record   top_T28.rst
   T29    every level     partitions GDS,  +4.0, +18.9     0               +3.6, +0.4  0         0    see record   top_T29.rst
                          sign-off; top
                          route, ended
   T30    every level     partitions GDS,  +4.0, +18.9     0               +3.6, +0.4  0         0    see record   top_T30.rst
                          sign-off; top
                          ECO, ended
   T31    every level     partitions GDS,  +4.0, +18.9     0               +3.6, +0.4  0         0    see record   top_T31.rst
                          sign-off; top
                          route, ended
   T32    every level     partitions GDS,  +4.0, +18.9     0               +3.6, +0.4  0         0    see record   top_T32.rst
                          sign-off; top
                          GRT, archived
   =====  ==============  ===============  ==============  ==============  ==========  ========  ===  ===========  ==========================

Runs of the function checks alone are listed below. They judge the RTL,
not a layout.

.. table:: Function check runs

   =====  ==================================================  ==============================================
   Run    Checks                                              Result
   =====  ==================================================  ==============================================
   V1     ``signoff run signoff/NAME.toml --only mutants``    mutants 29 of 30 and 19 of 20 at every level;
          and ``--only bench,coverage``, every level, after   every bench run passes; 100% of lines and
          the response backlog and staging store cases        branches (the verification document, 9)
   V2     the same with the synchronizer change, and          the same six survivors; their SBY comparisons:
          ``make formal`` for the six survivors               bank 11, drain 28 and 103 proved, top 104 in
                                                              part, bank 92 and top 21 undecided (the
                                                              verification document, 9 and 13)
   V3     ``make formal`` with running sums in the limit      every proof of the six survivors passes, the
          proof and an unrolled engine for the bank's         longest in 103 s; ``make formal-fails`` fails
          proofs                                              as it must (the verification document, 13)
   V4     ``make formal-ccu_noc_tx_reset.masked`` and         the transmit pointer proof passes in 40 s, and
          ``make formal-fails``                               its check without ``core_up`` fails at step 44
                                                              as it must (the verification document, 14)
   V5     ``make sim``, ``make ref-compare`` and              all 13 runs pass, scattered_acks with 32
          ``make eco-sim`` with the 32-entry runs, and        entries included. No seed differs from the
          ``make sim-tracker32`` on a copy with the receive   model, and 15 ECO runs pass. On the earlier
          link and link model from before the due bit for     link, scattered_acks fails at 992.814 ns (the
          every tracker id                                    verification document, 6)
   =====  ==================================================  ==============================================

Build archives are kept below ``runs/build``, one folder a run and one
archive a level. They are written by ``make archive RUN=name`` and read
by ``make restore RUN=name`` into an empty build folder.

.. table:: Build archives

   =====  ===================================================  =====================================
   Run    Archives                                             Latest stage
   =====  ===================================================  =====================================
   T32    ``ccu_bank``, ``ccu_drain``, ``skopelos_ccu``        partitions final and GDS, top global
                                                               route
   =====  ===================================================  =====================================
