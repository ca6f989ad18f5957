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

![Top level after routing, run T21 (power nets hidden, not signed off)](runs/img/skopelos_ccu_route.png)

**The design is not signed off, and release 1.0 is not declared.**
The RTL and the constraints changed after the last finished top layout.
The receive link drops answers that match no request and counts only
matching ones in the discard after a core reset (commit 1e2c7e3), it
keeps a due bit for every tracker id (commit f1a33f8), and every mode
and level derates the SRAMs' setup and hold checks by 10% as well as
their delays (commit 8ccd48d). Runs T31 and T32 laid out every level
with them from an empty build folder (records `top_T31` and `top_T32`),
each on a new machine that did not keep the last run's build folder.
Their partitions repeat run T30 byte for byte and are signed off with
the derate: `ccu_bank` and `ccu_drain` gave SIGNOFF PASS on their final
databases. Their top, from a new synthesis after commit 23b1c56, passed
global route with no overflow, and neither run reached the end of its
detailed route. Run T32's build is kept in `runs/build/T32` (`make
restore RUN=T32`): both partitions' final stages and views, and the
top's global route. No
layout of the top with the changes is finished or signed off in either
revision. The last finished layouts of the top lack all
three changes: run T21 at commit da80143 for the base revision, and run
E2 on run T19 at commit eff1781 for the ECO revision.

The top's figures and the ECO revision's below are those of the
layouts before the changes. They used the SRAMs' setup and hold checks
exactly as characterized at TT, with no derate, and every timing figure
rests on the typical-only SRAM views, so all of them are estimates. On
them the top gave SIGNOFF OPEN (run T21, record `top_T21`): 28 checks
passed, DRC, LVS and timing among them, and electrical stayed open with
67 pins over the slew limit at SS. The functional ECO revision was laid
out on run T19 (run E2, record `eco_E2`). The flow changes since run
T21 (the balance round at global route, the ECO's driver resize, the
wire-end step and the resistance-aware options of the ECO's incremental
routes) were last measured by run T27's top, which ended in its ECO on
a drain engine that failed sign-off (record `top_T27`). Each open item
stands in `signoff/pending` with its figure.

**RTL freeze** is declared at commit 81ec356. Four changes followed,
each with its reason from a report: the transmit FIFO's write-pointer
synchronizers of `u_noc_tx` are flop to flop (commit 668432c), the
receive link checks every acknowledgment and fill flit against the
requests that are due, so that an answer that matches no request is
dropped as the interface document, sections 4.3 and 4.4, states (commit
1e2c7e3), and it keeps a due bit for every tracker id, so that the
acknowledgments of entries 16 and above are taken when `TRACKER_ENTRIES`
is set above 16 (commit f1a33f8). Commit 23b1c56 then resets and loads
the receive link's fill-half due bits element by element, with no change
of function, because Icarus did not compile the assignment pattern of
commit 1e2c7e3 and the four-state run failed. The partitions' RTL is
unchanged by the last three.

## Targets and results

Each figure names the run that made it; the runs are recorded in
[runs/](runs/runs.rst). The partitions' figures carry the SRAM check
derate, and the top's and the ECO revision's predate it and the receive
link's changes (see above). Every timing figure is an estimate, because
the SRAMs have a typical view only. Timing is at SS, 0.63 V, 100 C for
setup and FF for hold, with 5% OCV and the specified uncertainty, on
extracted parasitics. Partition figures are those of `signoff run
--record` on the final databases of run T31 (built by `make` from an
empty build folder at commit ffcdb20, the same bytes as runs T29 and
T30; record `top_T31`), or of the project's own checks where so
marked. The top's figures are those of
run T21 (run T17's tree, global route of commit
da80143, detailed route, ECO in two passes and final stage, the flow of
commit da80143; record `top_T21`) by its whole `signoff run --record`,
or by the project's own checks where so marked. The ECO revision's figures are those of run E2 on run T19 (record `eco_E2`), by `signoff run signoff/eco/skopelos_ccu.toml` in two parts (DRC and LVS, whose DRC was stopped unfinished, and the rest).

| Target | Requirement | Base revision | Run | ECO revision |
|---|---|---|---|---|
| `clk_core` 800 MHz, setup at SS | WNS >= 0 at sign-off | `ccu_bank` +4.0 ps, `ccu_drain` +18.9 ps; top +11.0 ps | T31, T31, T21 | top met at SS in sign-off, +16.6 ps on the flow's extraction (E2, on T19) |
| `clk_noc` 1.0 GHz, setup at SS | WNS >= 0 at sign-off | top +67.6 ps in flat timing at SS | T21 | met at SS in sign-off (E2) |
| Hold at FF, 10 ps uncertainty | met | `ccu_bank` +3.6 ps, `ccu_drain` +0.4 ps; top +4.4 ps at FF in both modes, shift +15.3 ps at SS | T31, T31, T21 | top func -3.4 ps at FF and shift -29.0 ps at SS, run T19's endpoints; the new register's paths +16.5 ps at FF (E2) |
| SLVT share | at most 32% of cells | `ccu_bank` 0.13%, `ccu_drain` 0.00%, top 3.74% (own check) | T31, T31, T21 | top 4.19% (E2) |
| Utilization | bank 52%, drain engine 55% | 52.3% and 55.5% of the core after routing (sign-off's figure) | T31 | partitions unchanged |
| Outline | bank 10,470 to 10,880 um2, drain 11,680 to 12,110 um2, top at most 163,500 um2 | 10,670.6, 11,879.4 and 160,417 um2 (top floorplan with a 16.2 um strip under the south arm; T11 had 158,634 um2) | T31, T31, T11 | unchanged |
| Channels between partitions | at most 12 um | 11.89 um largest | T21 | unchanged |
| Routing layers | bank M1-M5, drain M1-M6, top M1-M7 | every level routed within them with no router violation; sign-off's routing check passes at the top | T31, T31, T21 | the 73 changed nets routed within them with no router violation (E2) |
| Static IR drop | 3% per rail (partitions 1.0%, top 2.0%) | `ccu_bank` 0.363%, `ccu_drain` 0.495%, top 1.39% (VDD) and 1.26% (VSS) | T31, T31, T21 | not run |
| Clock-path slew | 80 ps at every pin of the top's trees (constraints of both modes) | within it in every mode and corner, worst 79.9 ps at SS (own check); register clock pins at most 40.2 ps at TT (sign-off's 60 ps) | T21 | not run |
| Port registers' clock about the mean | within 5% of the period (62.5 ps) | `ccu_bank` 15.4 ps, `ccu_drain` 37.0 ps, top `clk_core` 59.6 ps and `clk_noc` 26.5 ps (sign-off, func SS) | T31, T31, T21 | frozen tree |
| Load hit, port to port | at most 7 cycles | 6 cycles (`bench_load_hit_cycles`) | T31 sign-off bench | 6 cycles (`make eco-sim`) |
| Drain throughput | at least 990 flits per 1,000 cycles | 1001 (`bench_drain_flit_permille`) | T31 sign-off bench | 1001 (`make eco-sim`) |
| Mutants caught | 26 of 30 and 14 of 20 at each level | 29 and 19 at every level, also with the receive link's change; the six survivors have SBY comparisons, all proved (run V3) | V2, V3, CI | top mutant 21 caught by the limit runs |
| Coverage | 90% of lines and branches | 100% of lines and branches at every level | V2 | not run |
| Reference model | port traces equal over the whole bench | equal in every run, and in 8 seeds of 100,000 cycles | bench, `make ref-compare` | equal in 11 runs and 8 seeds (`make eco-ref-compare`) |
| ECO size | at most 150 instances added or moved | | | 52 added, 9 ties removed, none moved (E2) |
| Flat timing across the hierarchy | met | fails on T21 on slew alone (`make flat-timing`): setup and hold met in both modes at SS and FF (`clk_core` setup +0.9 ps at SS, hold +1.8 ps at FF), 69 pins over their slew limit at SS | T21 | not run |
| Sign-off | SIGNOFF PASS at every level, both revisions | `ccu_bank` SIGNOFF PASS, `ccu_drain` SIGNOFF PASS (28 checks each, with the SRAM check derate); `skopelos_ccu` SIGNOFF OPEN (28 checks pass, DRC and LVS included; electrical open, before the changes) | T31, T31, T21 | `skopelos_ccu-eco`: frozen tables pass, electrical and slack open as in run T19 (E2, in two parts); the partitions as handed off SIGNOFF PASS (30 checks each, run T31) |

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
| `runs/` | table of runs, run records, layout pictures and build archives (`runs/build`, written by `make archive`) |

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
| `make sim`, `make sim-tracker32`, `make sim-drain` | testbench runs outside `signoff` (`make sim` includes the run with 32 tracker entries, which `make sim-tracker32` runs alone) |
| `make ref-compare`, `make ref-compare-tracker32` | RTL against the reference model, eight seeds of 100,000 cycles and one more with 32 tracker entries (the last alone) |
| `make model` | Murphi models (outside CI) |
| `make synth` | synthesis of every level |
| `make place`, `make gds-ccu_bank`, `make gds-ccu_drain` | partitions through placement, or to GDS (tree, global route, detailed route, extraction, ECO by threshold-voltage swap, fill, GDS) |
| `make views-skopelos_ccu` | partition views for the top from the final databases with their SPEF, one corner a session, with a 320 ps slew limit on every pin |
| `make grt-skopelos_ccu`, `make gds-skopelos_ccu` | the top through global route, or to GDS |
| `make signoff` | every level from a clean checkout to GDS, a whole `signoff run --record` at each, and the project's own checks below; it fails at the end if any run or check did |
| `make slvt-LEVEL`, `make utilization-LEVEL`, `make clock-LEVEL`, `make ir-split`, `make flat-timing` | own checks of the final databases (SLVT share, utilization and channels, clock insertion, skew and clock-pin slew in each mode and corner, IR split across levels, flat timing of the top in sta); `make own-checks-fail` shows each failing on a bad input |
| `make scan-shift-ccu_bank`, `make scan-shift-ccu_drain`, `make scan-shift-skopelos_ccu` | scan shift simulation through every chain of a level's netlist (DB=9_final for the routed one); `make scan-shift-fails` and `make scan-shift-top-fails` show it failing on a cut chain |
| `make four-state`, `make four-state-netlist` | the RTL, or the final netlists, in Icarus from unknown registers: no control output unknown after reset; `make four-state-fails` and `make four-state-netlist-fails` show it failing |
| `make pictures` | the layout pictures under `runs/img` |
| `make eco-sim`, `make eco-check` | the ECO revision's bench on a patched copy of the sources, and a check that its patch still applies |
| `make eco-layout`, `make eco-signoff` | the ECO on the base revision's final top (new register's cone, placement in the decoder, scan splice, route of the changed nets), and its sign-off with frozen tables |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC by mode of every level and revision under `build/handoff/` |
| `make archive RUN=name`, `make restore RUN=name` | each level's synthesis, latest stage, views, reports and content stamps, with their dates, packed into `runs/build/name/LEVEL.tar.xz` (`ARCHIVE_LEVELS` picks the levels; a partition's earlier stages are left out, the top's are kept), or unpacked into an empty build folder, where `make` then redoes only the stages whose inputs changed since |
| `make formal`, `make formal-fails` | SBY comparisons of the surviving mutants with the RTL and the transmit pointer proof (outside CI); `make formal-fails` shows two of them failing on bad inputs |

The build folder is `build/`. Every stage depends on a stamp of its
inputs' content, so a new checkout beside a kept build folder redoes
only the stages whose inputs changed, and every stage after them,
since those follow by date even where a redone stage writes the same
bytes.

The project's own checks stand beside `signoff` for targets that it
does not measure; none of them replaces or repeats a check of
`signoff`.

## Open items

What stands between the design and sign-off is listed with its reason
in `signoff/pending`; the main items:

- The top's slew misses: 67 pins over the limit at SS on run T21
  (run T19: 377), worst 551.7 ps. Global route mends the long wires
  that its own parasitics show over 250 ps (run T21: 479 nets before,
  78 after two rounds), but each round routes the design again and
  turns other long wires slow, and the detailed route's wires read
  slower than the global route's estimate (1.36 times at the median on
  run T22). Repair after the tree at routed wire figures put repeaters
  over the partitions. A trial that also split every wire over 140 um
  at global route (T21b) overflowed it, and with the repeaters kept on
  the wires' lines (T21c) it left fewer pins over the limit and more
  nets over the aim, undecided at global route (record `top_T21`). On
  run T22's detailed route 63 of the 71 nets over the limit had a BUFx3
  driver, which the ECO's SLVT twin does not mend; the ECO stage now
  resizes such drivers (commit 28bea51, trials T22b and T22c). Routed
  in trial T22d, that ECO pass still left 75 nets over the limit,
  because its incremental route was called without the top's
  resistance-aware options and laid the resized nets on M3 more than
  the main route had; commit 23eae55 passes the options (trial T22e,
  global route only, record `top_T22`). Run T27's top, routed with
  them, still had pins over the limit after its second ECO pass, the
  worst 433.6 ps at SS (record `top_T27`).
- The partitions' registers stood 35.0 ps apart at run T21's global
  route against the 12.5 ps that the specification derives, and a
  balance by SLVT twins on the routed wires (trial, record `top_T18`)
  cost 18.8 ps of hold. A balance round on the global route's wires,
  routed incrementally (commit b1a013e), brought run T22's 33.4 ps to
  9.8 ps at global route (trial T22a), and run T24's 34.6 ps to 9.0 ps;
  the figure after detailed route is not known. Repair at global route stays off for the top
  except the long-wire step. The core reset path into the partitions
  is met by clocking its register 100 ps early.
- Flat timing read `clk_core` setup 10.1 ps worse than sign-off
  through the views on run T21, because the partitions' views were
  written at an ideal clock edge. Commit 1b33a01 writes them at the
  clock-pin slew of the top's tree; run T22 was laid out with them up
  to its detailed route, and no finished run has them yet.
- The partitions' margins are thin. In runs T29 to T31 the
  drain engine's hold is +0.4 ps at FF (`g_bank[3].u_skid/head_item[114]` into
  `g_bank[3].u_pair/data_high[114]`) and the bank's +3.6 ps, and the
  bank's setup is +4.0 ps.
- The ECO revision (run E2) was laid out on run T19, whose misses it
  keeps, and not yet on run T21. Its DRC was stopped unfinished (record
  `eco_E2`). Its hand-off files and the base revision's (both of run
  T19) were written by running the hand-off recipes by hand on the final
  databases, because `make handoff-base` began to rebuild the top from
  its floorplan, whose inputs' dates the hand-updated stamps had left
  out of order (stopped after four short stages). In run T22 `make
  handoff` also named the ECO revision's files by a relative path that
  matched the partitions' rules (fixed in commit fd9d916); no hand-off
  of a clean build exists yet.
- A core reset clears the transmit FIFO's write pointer, several bits
  at once. An SBY proof (run V4, the verification document, section 14)
  shows that the synchronized pointer is never a mix of the values
  before and after while `core_up` and `write_visible` allow a send, on
  a model of the link reset and the transmit FIFO with clock periods of
  1.25 ns and 1.0 ns at free phases and a 500 ps metastable window at
  each synchronizer. Other clock ratios are not covered.
- No clean `make signoff` has finished. Runs T19 to T21 ran their
  stages by hand with make's command lines on kept databases, and the
  clean runs T22 to T27 were stopped or ended with their sessions
  (records `top_T22` to `top_T27`). Run T30 ran `make` from an empty
  build folder through the partitions' sign-off and the top's detailed
  route in about three and a half hours, and its first ECO pass did not
  finish (record `top_T30`). On the machine of run T31 the partitions
  alone took 230 minutes from an empty build folder to their views
  (record `top_T31`), and 215 minutes in run T32 (record `top_T32`).
  A clean run with the top's sign-off takes longer than a session, so
  run T32's build is archived by `make archive` for the next run to
  restore. Run T32 built the partitions after the ECO script's change
  of commit 471ca19, and their final databases equal run T31's, so the
  partitions' ECO is unchanged by it, and `make` on the restored
  archive goes on from the top's global route.
- The first ECO pass on run T30's routed top kept 115 router markers at
  the west edge of the west arm's banks, against the partitions'
  obstructions on M4 to M6, and its reports were lost before their
  cause was read. Commit 471ca19 places hold and split buffers for
  partition pins 4.5 um out from the partition and keeps the database
  ahead of the ECO's detailed route; no run has tried it yet.
- The drain engine's layout does not repeat exactly at a fixed thread
  count: from the same netlist, runs T22 and T23 mirrored 7,805 and
  7,804 cells in its detailed placement, and their figures differ from
  there on (global-route setup +4.7 and +6.0 ps); run T24's placement,
  tree and route were byte for byte run T22's. The bank repeats.
- The block totals about 173,000 synthesized cells against the 117,000
  planned; the first synthesis record in `runs/` gives the reasons.
