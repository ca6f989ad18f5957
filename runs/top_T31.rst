.. ======================================================================
.. top_T31.rst             Run T31, every level again on a slower machine
.. ======================================================================

Run T31: every level laid out again from an empty build folder
==============================================================

The machine was replaced again and run T30's build folder was lost with
it. Run T31 lays out the partitions at commit ffcdb20 with run T30's
thread counts, so that they repeat it: the bank at seven threads, and
the drain engine at ten threads to its tree and at eight from its
global route. The top follows at fifteen threads from its synthesis,
with the receive link of commit 23b1c56 (section 2), and it is not meant
to repeat run T30. The commands were, in a clone at commit ffcdb20 with
``rtl/ccu_noc_rx.sv`` of commit 23b1c56::

  make -k build/ccu_bank/9_final.gds <bank views> THREADS=7
  make build/ccu_drain/7_cts.odb THREADS=10
  make -k build/ccu_drain/9_final.gds <drain views> THREADS=8
  make build/skopelos_ccu/8_grt.odb THREADS=15
  make build/skopelos_ccu/9_route.spef THREADS=15

This machine ran the same stages 2.1 to 2.4 times slower than run T30's.

.. table:: Stage times of runs T30 and T31

   ================================  ==========  ==========
   Stage                             Run T30     Run T31
   ================================  ==========  ==========
   bank detailed route, 7 threads    38 min      80 min
   drain detailed route, 8 threads   80 min      188 min
   empty folder to both views        107 min     230 min
   ================================  ==========  ==========

The record covers the run as far as it had gone when it was written.

1 Partitions
------------

Both partitions repeated run T30 byte for byte: bank final DEF and
netlist MD5 ``195fd104...`` and ``255874a7...``, drain engine
``fdff2fc1...`` and ``7e10d69b...``. The drain engine's ECO stage printed
the same lines as in run T30::

  ECO: 0 cells to SLVT, 7 cells to RVT
  ECO: 2 drivers resized, 2 cells placed, 0 nets split, 43 nets routed again, 0 router markers, 0 of them from a stopped pass

``signoff run signoff/ccu_bank.toml --record`` gave SIGNOFF PASS with 28
checks passed, and the figures that it wrote to ``runs/signoff.csv``
equal run T30's (setup +4.0 ps, hold +3.6 ps, 17.43 mW), so the file is
unchanged. ``signoff run signoff/ccu_drain.toml --record`` gave SIGNOFF PASS with 28
checks passed and run T30's figures (setup +18.9 ps at SS, hold +0.4 ps
at FF, port skew 37.0 ps, 13.75 mW). ``signoff run
signoff/eco/ccu_bank.toml`` and ``signoff/eco/ccu_drain.toml``, on the
copies that the ECO revision hands off, each gave SIGNOFF PASS with 30
checks passed.

The project's own checks on the bank's final database all passed::

  SLVT PASS: ccu_bank, 34 SLVT of 26395 cells (0.13%), limit 32%, 39256 taps and fill not counted
  UTILIZATION PASS: ccu_bank utilization 52.3% (target 52%), cells over the rows 45.5% (placement density 65%)
  CLOCK PASS: ccu_bank func SS, clock slew worst 55.9 ps at clkbuf_4_13_0_u_pipe/clk_c3/A over 6070 clock pins, no clock-path limit in the SDC, so the slew is reported only
  SCAN PASS chain 0 length 2022: 2086 cycles checked, inverted 0
  SCAN PASS chain 1 length 2022: 2086 cycles checked, inverted 0

On the drain engine's final database ``make clock-ccu_drain`` stopped
in every mode and corner without a verdict::

  Error: clock.tcl, 143 invalid command name "NULL"

The drain engine's output ``tx_kind[1]`` is tied to a constant, so the
output is its own fanin, and the cell that the check found for it is
the level itself, which has no database instance. Commit 885288d skips
such cells. The check then passed in every mode and corner, and ``make
clock-fails`` still failed on the bank as it must. The drain engine's
own checks::

  SLVT PASS: ccu_drain, 0 SLVT of 28054 cells (0.00%), limit 32%, 39129 taps and fill not counted
  UTILIZATION PASS: ccu_drain utilization 55.5% (target 55%), cells over the rows 49.4% (placement density 65%)
  CLOCK PASS: ccu_drain func SS, clock slew worst 116.7 ps at clkbuf_2_1__f_u_stage/entry_clock[63]/A over 10089 clock pins, no clock-path limit in the SDC, so the slew is reported only
    Port skew:   clk_core    -37.0 to    +24.9 ps about the mean, spread 61.9 ps, 1831 registers
  SCAN PASS chain 0 length 3425: 3489 cycles checked, inverted 1
  SCAN PASS chain 1 length 3425: 3489 cycles checked, inverted 1

2 Four-state run
----------------

``make four-state`` failed before it simulated::

  rtl/ccu_noc_rx.sv:153: syntax error
  rtl/ccu_noc_rx.sv:153: error: Malformed statement
  FOUR-STATE FAIL: Icarus did not compile the RTL

Commit 1e2c7e3 had reset the fill-half due bits with an assignment
pattern (``'{default: '0}``) and loaded them by a whole-array
assignment, neither of which Icarus 13 compiles. Verilator and Yosys
take both, so the bench and synthesis had not shown it, and the
four-state run had not been made since. Commit 23b1c56 resets and loads
the four elements in loops. ``make four-state`` then passed and ``make
four-state-fails`` failed as it must::

  FOUR-STATE PASS: 8 requests, 3 fill requests, 1 writes, no unknown control output after reset, end at 707500 ps
  FOUR-STATE FAIL: core3_req_ready unknown at the clk_core edge at 15625 ps

``signoff run signoff/skopelos_ccu.toml --only lock,design,bench,mutants``
passed (16 bench items, both mutant items), and ``make eco-check`` found
the ECO patch still applying. The top's synthesized netlist differs from
run T30's (74,877 lines of ``diff`` with the source attributes left out),
so run T30's top figures do not carry over, and the top was laid out
again from its synthesis.

3 Top
-----

The top was synthesized again at 18:50 and reached global route at 20:03
with no overflow. Its long-wire rounds mended 368 and then 113 nets and
left 89 over the 250 ps aim, and its balance round left the partitions'
registers between 624.9 and 644.8 ps at SS (19.9 ps apart, run T30 9.5
ps) and the top's at 678.8 ps. On the global route's estimate::

  corner slow max worst slack -23.2 ps
  corner slow min worst slack 13.4 ps
  corner fast max worst slack 91.0 ps
  corner fast min worst slack -3.3 ps
  tns max -161.9

It left 38 pins over the 320 ps slew limit at SS, the worst 587.8 ps at
``place8908/A`` (run T30: 17 pins, 401.9 ps), on repeaters and on the
west arm's bank inputs (``u_bank0/fill_data[70]`` 366.7 ps,
``u_bank1/req_wdata[110]`` 399.4 ps). The netlist, the thread count and
so the placement differ from run T30's, so the two global routes are not
compared net by net. The detailed route started at 20:05.

4 The ECO route's markers
-------------------------

Run T30's first ECO pass kept 115 router markers at the west edge of the
west arm's banks, and its reports were lost with that machine before
they were read in full. Commit 471ca19 changes two things that bear on
them, and no run has tried it yet:

- A hold or split buffer for a partition's pin stood at the pin, on the
  partition's edge, and the legalizer put it at the end of the row, 1.1
  um from the partition. There run T19's route kept an M2 marker against
  the obstruction, which clear_markers mends only after a whole route of
  64 passes. Such buffers now stand 4.5 um out (``eco_partition_clearance``
  in the top's settings). The partitions give no clearance, so their ECO
  is unchanged.
- The ECO writes its database after the incremental global route
  (``9_eco1_grt.odb`` for the first pass), so that a detailed route that
  does not converge can be stopped and its markers read, and trials can
  start from there without the swap rounds.

The markers named in run T30's record lay on nets that the global route's
long-wire report had listed and whose drivers the pass resized, which
the first change does not touch. Whether the markers come from the hold
buffers at the banks' pins, from the resized drivers' nets, or from
something else is not known.

5 End
-----

The session was landed while the top's detailed route was running, and
the stop ends it. The build folder holds both partitions' final
databases, views and sign-off folders and the top's global route
(``8_grt.odb``). Not run: the top's detailed route to its end, its ECO
passes with commit 471ca19, final stage and GDS, its ``signoff run
--record`` and the project's own checks on it (flat timing, clock-path
slew, SLVT share, IR split, scan shift, four-state run of the netlists),
the functional ECO of the write limit with its sign-off, and the
hand-off of both revisions.
