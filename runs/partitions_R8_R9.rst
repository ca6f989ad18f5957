.. ======================================================================
.. partitions_R8_R9.rst    Runs R8 and R9, the bank's pins spread
.. ======================================================================

Runs R8 and R9: the bank's pins spread over its west edge
=========================================================

Run T13 showed ``u_bank3``'s buses detoured round the south arm (record
top_T13). The bank's 771 signal pins then filled 74 of the 101.5 um of
its west edge at a stride of two M4 tracks. Runs R8 and R9 spread them
over the whole edge (``pin_spread`` in the bank's settings, 2.74 tracks,
0.131 um, 101.4 um used). The drain engine keeps its pins: the pin stage
run again on its database placed every one of its 996 pins where it was,
so its stages after the pins were kept, with their content stamps
written again. Both bank runs ran at eight threads from the floorplan
with the scripts of the commits that add them.

1 Run R8
--------

Everything but the pins as in R6. The tag SRAM's request inputs missed
hold at FF, in the flow and in ``signoff run``::

   fail hold/func/FF: -0.013499 ns (at least 0), req_addr[5] to
        u_tag/u_macro/addr_in[3]; 6 of 8313 endpoints miss

The path's clock side, from the sign-off report at FF::

   clkbuf_4_5__f_clk_core_regs/Y (BUFx12_ASAP7_75t_SL)   0.0202   0.1351
   u_tag/u_macro/clk (fakeram_32x46)    slew 0.1763  wire 0.0778   0.2129

The SRAM's clock came 72 ps after the launching registers at FF but
with them at SS (0.2716 ns against 0.2715 ns), because 78 ps of it was
wire, which the fast corner does not speed up. The SRAM had joined the
level-4 tree net (18 loads, 78.6 fF), which made that net a leaf for the
global router, and leaf nets are routed on the signal layers: the
routed net has 82 M2 and 45 M3 segments and 8 on M4, and 1.67 kohm lies
between its driver and the tag SRAM's clock pin, 20 um away (the SPEF
of sign-off, shortest resistive path). The ECO stage swapped 290 cells
to RVT and left six SRAM inputs with less than its 40 ps setup guard
(7.9 to 39.3 ps at SS) as they were.

2 Run R9
--------

Each SRAM now has a BUFx8 of its own beside its clock pin, fed from the
net one level above the one that it joined before
(``sram_clock_buffer`` in the bank's settings; the drain engine's flow
is unchanged), so no tree net has an SRAM among its loads::

   u_data/u_macro clocked by clkbuf_sram_1 from clknet_2_1_0_clk_core_regs
   u_tag/u_macro clocked by clkbuf_sram_2 from clknet_2_1_0_clk_core_regs

The SRAMs are then clocked ahead of the registers at every corner, and
the tree's hold repair took 611 hold buffers (R6: 4), the global route's
17. Detailed route: 30 min at eight threads, no violation left. The ECO
swapped 31 cells to SLVT and none to RVT.

.. table:: Runs R8 and R9, ``signoff run`` on the final databases

   ================================  ==================  ==================
   Figure                            R8                  R9
   ================================  ==================  ==================
   verdict                           FAIL (slack)        SIGNOFF PASS
   setup, worst                      +7.6 ps             +8.4 ps
   hold, worst                       -13.5 ps (FF)       +3.4 ps
   cell area                         3,780.5 um2         3,717.7 um2
   die                               10,671 um2          10,671 um2
   power                             17.43 mW            17.41 mW
   ================================  ==================  ==================

The project's own checks on R9's final database (``make
utilization-ccu_bank slvt-ccu_bank clock-ccu_bank DB=9_final``) pass:
utilization 52.2% (band 51% to 53%), 31 SLVT cells of 26,367 (0.12%),
clock slew at most 57.9 ps, the port registers within 32.7 ps at SS
(R6: 47.6 ps) and insertion 217.8 to 299.6 ps at SS.

3 Open
------

- The spread alone did not bring ``u_bank3``'s buses over ``u_bank2``:
  a trial global route of the top with R8's pins still detoured 408 of
  its 770 nets (record top_T14).
- The drain engine's own SRAM keeps its place on a tree net (its flow
  is unchanged and it closed in R7).
