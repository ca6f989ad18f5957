<!-- ====================================================================
     README.md                Skopelos-CCU cache and coherence unit
     ==================================================================== -->

# Skopelos-CCU

Skopelos-CCU is the L1 data cache and coherence unit of one accelerator
cluster in ASAP7. It links four cores to four address-interleaved cache
banks of 4 KB each and keeps them coherent by software fences: an acquire
clears every shared line in one cycle, and a release drains every dirty
word to the L2 over a credit-based 256-bit NoC link and is answered when
the L2 has acknowledged them all. The block runs `clk_core` at 800 MHz and
`clk_noc` at 1.0 GHz at SS, 0.63 V, 100 C. It has three sign-off levels:
the cache bank `ccu_bank` (hardened once, placed four times), the drain
engine `ccu_drain`, and the top `skopelos_ccu` on an L-shaped outline
around the matrix engine's notch.

![Top level after placement](runs/img/skopelos_ccu_place.png)

**The design is not signed off.** Both partitions are routed to GDS
and pass a whole `signoff run` in both modes: `ccu_bank` SIGNOFF PASS
(run R5, after the ECO stage buffered its slow response-queue net) and
`ccu_drain` SIGNOFF PASS (run R4). The top is routed to GDS (run T10)
with the routed partitions inside it and has had its whole
`signoff run`, which fails: it misses `clk_core` setup by 48.5 ps and
hold by up to 12.2 ps, breaks the slew limit on 70 pins, keeps one
router short, and has open structure, crossing, macro-view and
equivalence items. Each stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit 81ec356: every level was taken
from that RTL through its clock trees and global route, and the
partitions to GDS, in runs R3, R4 and T8. A later RTL change needs a
reason from a report, a review or a failing test. Coverage is part of
the checks that CI runs.

Routed partitions (run R3 left, R4 right) and the routed top (run T10):

![ccu_bank routed](runs/img/ccu_bank_route.png)
![ccu_drain routed](runs/img/ccu_drain_route.png)
![skopelos_ccu routed](runs/img/skopelos_ccu_route.png)

## Targets and results

Each figure names the run that made it; the runs are recorded in
[runs/](runs/runs.rst). Timing is at SS, 0.63 V, 100 C for setup and FF
for hold, with 5% OCV and the specified uncertainty, on extracted
parasitics where the level is routed. Figures are those of
`signoff run` on the final databases: R4 built with the flow of commit
0e0bfd1, R5 and T10 with that of the commit that records them.

| Target | Requirement | Result | Run |
|---|---|---|---|
| `clk_core` 800 MHz, setup at SS | WNS >= 0 at sign-off | `ccu_bank` +6.1 ps, `ccu_drain` +17.9 ps; top -48.5 ps (32 endpoints, bank responses to the port units' response registers), missed | R5, R4, T10 |
| `clk_noc` 1.0 GHz, setup at SS | WNS >= 0 at sign-off | top +48.0 ps in flat timing at SS; sign-off's worst func miss is on `clk_core` | T10 |
| Hold at FF, 10 ps uncertainty | met | `ccu_bank` +3.7 ps, `ccu_drain` +3.3 ps (+18.9 ps at SS); top -3.0 ps at FF and -12.2 ps at SS from the drain engine's transmit data, and -432 ps at SS in shift mode on `rst_noc_n`, missed | R5, R4, T10 |
| SLVT share | at most 32% of cells | `ccu_bank` 0.22%, `ccu_drain` 0%, top 3.50% (1,583 cells from the ECO) | R5, R4, T10 |
| Utilization | bank 52%, drain engine 55% | 55.1% and 60.7% of the core after routing (cells and SRAMs, taps and fill aside); top 71.6% of the L after routing | R5, R4, T10 |
| Channels between partitions | at most 12 um | 11.89 um largest | T10 |
| Routing layers | bank M1-M5, drain M1-M6, top M1-M7 | routed within them; partitions with no router violation, the top with one M6 short against `u_drain`'s obstruction | R5, R4, T10 |
| Static IR drop | 3% per rail (partitions 1.0%, top 2.0%) | `ccu_bank` 0.346%, `ccu_drain` 0.687%, top 1.364% (1.71% and 2.05% with a partition, `make ir-split`) | R5, R4, T10 |
| Clock-pin slew | 60 ps at TT (sign-off's limit for ASAP7) | `ccu_bank` 49.7 ps, `ccu_drain` 45.4 ps, top 34.4 ps | R5, R4, T10 |
| Signal slew | 320 ps | `ccu_bank` 319.7 ps worst, `ccu_drain` within the limit; top 70 pins over at SS, worst 509 ps (missed) | R5, R4, T10 |
| Port registers' clock about the mean | about 45 ps either side, as the port budgets assume (specification, section 9.5) | `ccu_bank` 39.9 ps, `ccu_drain` 48.4 ps, top 29.4 ps | R5, R4, T10 |
| Load hit, port to port | at most 7 cycles | 6 cycles (`bench_load_hit_cycles`) | R5 sign-off bench |
| Drain throughput | at least 990 flits per 1,000 cycles | 1001 (`bench_drain_flit_permille`) | R5 sign-off bench |
| Mutants caught | 26 of 30 and 14 of 20 at each level | 29 and 19 at every level | V1 |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | V1 |
| Reference model | port traces equal over the whole bench | equal in every run, and in 8 seeds of 100,000 cycles | bench and `make ref-compare`, 81ec356 |
| Size | about 117,000 cells | bank 25,120, drain 24,342, top 36,572 at synthesis (161,394 with four banks); `TRACKER_ENTRIES` = 16 | R5, R4, T10 |
| Sign-off | SIGNOFF PASS at every level, both revisions | `ccu_bank` and `ccu_drain` SIGNOFF PASS; `skopelos_ccu` SIGNOFF FAIL: timing, slew, one short, structure, crossings, views and equivalence open (see `signoff/pending`); the functional ECO revision not started | R5, R4, T10 |
| Flat timing across the hierarchy | met | fails: -281.3 ps of `clk_core` setup at SS, -23.1 ps of hold (`make flat-timing`) | T10 |
| Power | reported | top 88.9 mW on the bench's workload, banks and drain engine counted from their own runs | T10 |

## Layout

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and synchronizers behind `ccu_sram_*`, `ccu_clock_gate`, `ccu_sync` and `ccu_reset_sync` |
| `tb/` | self-checking top-level testbench `ccu_tb`, drain unit bench, comparison bench, SRAM models |
| `model/ref/` | reference model `ccu_ref`, cycle-accurate at the top's ports |
| `model/murphi/` | Murphi models of the messages and of one bank's pipeline |
| `tests/cases/` | test inputs written by the project (Murphi counterexamples) |
| `designs/`, `signoff/` | design descriptions and sign-off configurations of the three levels, with the locked limits |
| `flow/` | synthesis script, constraints by mode and the OpenROAD stages of each level |
| `doc/` | specification, interface, design review and verification plan (reStructuredText) |
| `runs/` | table of runs, run records and layout pictures |

## Tools

The project needs the machine's installed tools and nothing from outside:
`signoff` (the project's sign-off command, version 1.6d), OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME` with its `asap7` platform,
Yosys 0.69 with `read_slang`, Verilator 5.046, Icarus Verilog, KLayout and
GNU Make. `make model` installs the Debian package `rumur`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at
every level, the flow of `ccu_bank` through placement with the
floorplan and scan check (and that check failing on bad settings), and
`signoff run --early` on every level: on the placed bank, and on the
synthesized netlists of the drain engine and the top.

Other targets:

| Target | Action |
|---|---|
| `make sim`, `make sim-drain` | testbench runs outside `signoff` |
| `make ref-compare` | RTL against the reference model, eight seeds of 100,000 cycles |
| `make model` | Murphi models (outside CI) |
| `make synth` | synthesis of every level |
| `make place`, `make gds-ccu_bank`, `make gds-ccu_drain` | partitions through placement, or to GDS (tree, global route, detailed route, extraction, ECO by threshold-voltage swap, fill, GDS) |
| `make views-early-skopelos_ccu`, `make views-skopelos_ccu` | partition views for the top: early ones from the global-route databases, routed ones from the final databases with their SPEF, one corner a session |
| `make grt-skopelos_ccu`, `make gds-skopelos_ccu` | the top through global route, or to GDS |
| `make signoff` | every level from a clean checkout to GDS, a whole `signoff run --record` at each, and the project's own checks below; it fails at the end if any run or check did |
| `make slvt-LEVEL`, `make utilization-LEVEL`, `make clock-LEVEL`, `make ir-split`, `make flat-timing` | own checks of the final databases (SLVT share, utilization and channels, clock insertion, skew and clock-pin slew in each mode and corner, IR split across levels, flat timing of the top in sta); `make own-checks-fail` shows each failing on a bad input |
| `make scan-shift-ccu_bank`, `make scan-shift-ccu_drain`, `make scan-shift-skopelos_ccu` | scan shift simulation through every chain of a level's netlist (DB=9_final for the routed one); `make scan-shift-fails` and `make scan-shift-top-fails` show it failing on a cut chain |
| `make four-state`, `make four-state-netlist` | the RTL, or the final netlists, in Icarus from unknown registers: no control output unknown after reset; `make four-state-fails` and `make four-state-netlist-fails` show it failing |
| `make pictures` | the layout pictures under `runs/img` |

The build folder is `build/`. Every stage depends on the content of its
inputs, so a new checkout beside a kept build folder redoes only the
stages whose inputs changed.

The project's own checks stand beside `signoff` for targets that it
does not measure; none of them replaces or repeats a check of
`signoff`.

## Open items

What stands between the design and sign-off is listed with its reason
in `signoff/pending`; the main items:

- The top (run T10) misses `clk_core` setup by 48.5 ps on bank
  responses that reach the port units' response registers through the
  response arbiter, whose grant drives 41 loads over a slow wire (the
  slew misses). The derates act on the partitions' and the top's whole
  clock latencies, which share no path below the port; 40 ps of useful
  skew in the tree did not close it. Hold misses come from the
  difference between the drain engine's early and routed views, which
  the tree and global-route repair read and sign-off does not. The
  ECO's buffer-and-route step was stopped on the top (its route opened
  with 2,474 markers), so the top's settings keep its wires as routed.
- The top's shift mode misses the reset synchronizers' timing from
  `rst_noc_n` by over 400 ps; its structure, crossing, view and
  equivalence items are open (see `signoff/pending`).
- The kept build folder's dates were disturbed in this run: a stage of
  the top's floorplan was started by `make` and stopped, and the top's
  ECO, final stage and GDS were then run by the stage commands that
  `make` uses. A clean `make` rebuilds every level from committed files.
- The flow's stage reports gave the top's setup from the first path
  group (the crossings' max-delay group) until run T9; the top's setup
  figures of runs T6 to T8 are therefore not `clk_core`'s.
- Mutants that survive every level's check (run V1), each without a
  test that kills it: bank 11 (clock polarity inside one MSHR row's
  clock gate) and 92 (`u_pipe.tag_free` stuck at 0), drain engine 28
  (`!rst_core_n` stuck at 0 in `u_stage.entry_enable`) and 103
  (`staged & !loaded` stuck at 1 in `u_stage.read`), top 21 (bit 0 of
  the flit register's `push_words` sum stuck at 1) and 104 (a bank
  pipe's reset stuck at 1 in `c3_taken`). New bench cases (a response
  backlog, a reset with a full staging store) caught bank mutant 6 and
  left these. The verification document gives for each why no port
  shows it; those reasons come from reading the RTL and are not proved.
- The bank passes the signal slew limit by 0.3 ps (319.7 ps at FF on
  a scan enable net, run R5).
- Flat timing across the hierarchy has run only on the placed
  databases (run T8), where the partitions have no clock tree, so its
  figures are not a judgement of the design.
- The block totals about 173,000 synthesized cells against the 117,000
  planned; the first synthesis record in `runs/` gives the reasons.
