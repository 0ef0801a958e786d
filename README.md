# Biscuitroot-WTE: window transition engine

The window transition engine (`wte`) composes up to four scaled window layers
over a background color for one output of a 4K presentation switcher, at one
10-bit RGB pixel per clock. It takes source lines for every layer on a 256-bit
AXI4-Stream from the frame-store reader, interpolates them vertically and
horizontally, blends the layers in order with key, fade and soft-edge wipe,
and sends the result on a 32-bit AXI4-Stream to the display pipe. Transitions
are programmed as two keyframes over a register port on its own clock, and the
engine interpolates between them at every frame sync. The block is a flat
ASAP7 design at 1.0625 GHz (941 ps) with eight SRAM macros.

![routed layout of release 1.1's hand-off database, the leakage-recovery ECO of run rebuild-2 (make picture)](doc/layout.png)

**Release 1.1: clock power recovery.** The hand-off database is the one
that `make` builds from commit 3a9db06 (the commits after it change no
flow file): the leakage-recovery ECO on the closed database of the same
build. `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
3a9db06, build folder empty, ended `make signoff passed` after 4 h 25 min
(run rebuild-2, runs/rebuild-2.rst): `signoff run --release` ends SIGNOFF
PASS on `signoff/wte.toml` (the closed database, 29 checks, the record 21
of 21) and on `signoff/wte_eco.toml` (the ECO, 30 checks, frozen 26 of 26,
the record 21 of 21, goals 6 of 6 with total power 42.30 mW and clock
power 4.16 mW), in func and shift at SS, TT and FF, with nothing pending,
and every own check that `make signoff` runs passes (the read-back of its
views does not: Open items). The record in runs/signoff.csv was written by
the `--record` runs on the databases of run tree-3 (runs/tree-3.rst), built
from the flow of commit e61416e, whose clock tree stage visited the gates
in an order that changed from run to run; those databases also passed
`--record` (closed at e61416e, ECO at 09c1b3d) and `--release` (09c1b3d,
dfe84db). The figures below are tree-3's unless a row names rebuild-2;
rebuild-2 differs from tree-3 in detail and meets its record on both
configurations (runs/rebuild-2.rst compares them).
Release 1.1 keeps the RTL's function, the outline, the
floorplan and the macros of release 1.0, and changes the clock tree and
everything after it:

- The assertion gate stands in rtl/ (release 1.0's random start seeds 3, 6
  and 7 failed 36 of 36 bench runs there), and the stages after synthesis
  are keyed on the synthesized netlist instead of the RTL text. The gate
  changed ABC's mapping (103,986 cells against 103,015), so the floorplan
  takes the outline fixed at RTL freeze instead of computing it again
  (tree-2's sign-off failed on a die of 40,870 um2, runs/tree-2.rst).
- The clock tree is the flow's own (`flow/clock_tree.tcl`, specification,
  Clock tree): an H-tree trunk in SLVT, one sized leaf level below every
  clock gate, seven cells from the port to every register. The scan chains
  follow the clock gates, and the scan enable is distributed by a tree of
  clusters built at the clock tree stage (`flow/scan_enable.tcl`).
- Global routing repairs slew (to 256 ps) and setup with the coupling of the
  reserved M7 tracks counted.
- The closure ECO mends by flavor swaps first, registers too for slew, and
  changes cells only for a miss read on the routed wires; on tree-3 it
  changed none, so the die was routed once (release 1.0: twice). The swap
  ECO stops the build on a slack miss or a pin over 315 ps of slew with the
  tracks filled.
- `make clock-report` measures a tree on any database, with clock power on
  the workload run at gate level on that database's netlist.

| figure | release 1.0 | release 1.1 | run |
|---|---|---|---|
| clock network power at TT on the workload, sign-off | 6.45 mW (closed), 6.44 mW (hand-off) | 4.18 mW (closed), 4.17 mW (hand-off; target at most 5.0 mW) | close-2b, 3c50633; tree-3 |
| total power at TT on the workload, hand-off database, sign-off | 44.81 mW (closed 45.40) | 42.31 mW (closed 43.03; target at most 43.5 mW) | 3c50633; tree-3 |
| leakage at TT, closed / hand-off, sign-off | 1.283 / 1.120 mW | 1.297 / 1.098 mW | close-2b, 3c50633; tree-3 |
| leakage at SS, 100 C, closed / hand-off, the leakage ECO's report | 2.492 / 1.604 mW | 2.526 / 1.492 mW | close-2b; tree-3 |
| core_clk mean arrival at SS, final database, own script (`make clock-report`) | 411.3 ps | 300.8 ps (aim at most 329.0) | tree-1 baseline; tree-3 |
| same, sign-off's figure | 384.2 ps | 279.0 ps | close-2b; tree-3 |
| earliest to latest arrival at SS, own script | 105.0 ps | 249.1 to 350.3 ps (101.2) | tree-1 baseline; tree-3 |
| clock buffers, core_clk | 2,486 BUFx12 | 2 roots and 82 branch buffers in SLVT (BUFx12, BUFx16f, BUFx24), 1,296 leaves (BUFx2 to BUFx24), 11 stage buffers | tree-1 baseline; tree-3 |
| clock gates | 319 | 319 and 184 copies, ICGx1 to ICGx5 | tree-3 |
| hold cells, final database | 11,903 | 4,997 (aim at most 5,951) | tree-1 baseline; tree-3 |
| cells besides taps and macros, placed (sign-off) | 117,283 | 109,039 | close-2b; tree-3 |
| setup at SS / hold at FF, closed database, sign-off | +19.2 / +4.9 ps | +23.4 / +8.2 ps | close-2b; tree-3 |
| setup at SS / hold at FF, hand-off database, sign-off | +5.4 / +6.7 ps | +4.6 / +12.7 ps | 3c50633; tree-3 |
| wire length, sign-off | 559,947 um | 574,056 um | close-2b; tree-3 |
| routes of the whole die, detailed routing time on 12 threads | two: 2 h 29 min and 3 h 47 min | one: 1 h 35 min | close-2; tree-3 |
| rebuild from a clean checkout through both sign-off runs | about 10 h (estimate) | 4 h 25 min measured, `make signoff SIGNOFF_FLAGS=--release` at 3a9db06, SIGNOFF PASS on both configurations (rebuild-1 at 07ace0e: 3 h 59 min, SIGNOFF FAIL on one routing marker) | rebuild-2; rebuild-1 |

**Release 1.0.** Release 1.0 is built by `make` at commit e73f3cb, which
also carries its own README. Its hand-off database is the leakage-recovery
ECO on the closed database of run close-2b, signed off by `signoff run
--release` on both configurations (runs at 20bcdf3 and 09e61e8). Its RTL is
frozen at commit f52af85, and the RTL of its hand-off database is that RTL
with the patch eco/rtl_assertions.patch of e73f3cb, which starts the RTL
assertions only once the reset has acted and changes no logic. The
sections Status and the leakage table below describe how release 1.0 was
closed (runs/close-1.rst, runs/close-2.rst); release 1.1's runs are
runs/tree-1.rst to runs/tree-3.rst.

## Targets and results

Release 1.1's figures; release 1.0's are in the table above and in the
README of commit e73f3cb.

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps, WNS >= 0 | WNS +23.4 ps, TNS 0, extracted | tree-3 sign-off at e61416e |
| hold in func at SS, TT and FF | >= 0 | +27.1 / +17.0 / +8.2 ps | tree-3 sign-off at e61416e |
| hold in shift at SS, TT and FF | >= 0 | +20.3 / +17.0 / +8.2 ps | tree-3 sign-off at e61416e |
| clock pin slew at TT | <= 60 ps | 46.4 ps worst | tree-3 sign-off at e61416e |
| core_clk port skew | <= 47.05 ps | 33.3 ps at SS (0 of 544 port registers over) | tree-3 sign-off at e61416e |
| throughput, four layers at 1:1, times LAYERS | >= 3,000 | 750 x 4 = 3,000 | tree-3 sign-off bench |
| throughput, one layer at 1:1 | >= 1,000 | 1,000 | tree-3 sign-off bench |
| latency, position counter to output register | <= 20 cycles | 17 (RTL assertion) | bench at f52af85 |
| commit after frame sync | <= 1,000 cycles | 662 worst case | RTL assertion, bench |
| size | about 50,000 cells; sign-off bar 150,000 | 103,986 synthesized, 98,236 without buffers and ties (sign-off's count), 109,039 placed | tree-3 sign-off at e61416e |
| outline | the specification's die, 245.754 x 165.51 um | 40,674.7 um2 (sign-off goal at most 40,675); core 241.434 x 161.19 um, 54.26% filled by the netlist (own check) | tree-3 |
| SLVT share at every stage | <= 32% | 17.07% after synthesis, 12.46% on the closed database, 2.51% after the leakage ECO (own check at every stage) | tree-3 |
| coverage | lines and branches >= 90% | 100% of lines, 97.9% of branches | tree-3 sign-off |
| routing | no overflow, no DRC violation | no overflow; router 0 violations; sign-off router-rule check of the whole die 0, deck 0 in the drawn windows | tree-3 sign-off at e61416e |
| static IR drop per rail | <= 2% | 0.86%, fed over the grid's M9 pins | tree-3 sign-off at e61416e |
| power at TT, closed database | (reported) | 43.03 mW, clock network 4.18 mW, leakage 1.297 mW | tree-3 sign-off at e61416e |
| timing with the reserved M7 tracks filled, closed database | WNS >= 0 | setup +8.0 ps at SS, hold +2.5 ps at FF (own check) | tree-3 |
| RVT after the leakage ECO | >= 30% | 91.99% of cells, SLVT 2.51% (own check); leakage at TT 1.297 -> 1.098 mW (sign-off), at SS 2.526 -> 1.492 mW (the ECO's report) | tree-3 |
| setup and hold of the hand-off database, func and shift | >= 0 | setup +4.6 ps at SS, hold +12.7 ps at FF (func and shift) | wte_eco sign-off at 09c1b3d |
| clock network power at TT, hand-off database | <= 5.0 mW | 4.17 mW (closed database: 4.18 mW) | wte_eco sign-off at 09c1b3d |
| total power at TT, hand-off database | <= 43.5 mW | 42.31 mW (release 1.0: 44.81 mW) | wte_eco sign-off at 09c1b3d |
| leakage at TT after the ECO | below the closed database's 1.297 mW (goal bar 1.29 mW) | 1.098 mW | wte_eco sign-off at 09c1b3d |
| hand-off database with the reserved M7 tracks filled | WNS >= 0 | setup +5.0 ps at SS, hold +9.7 ps at FF (own check, `make leakage-checks`) | tree-3 |
| hand-off views | GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes | built (`make views`); reports at SS, TT, FF in both modes: setup +4.6 ps at SS, hold +12.7 ps at FF | views-2 |
| hand-off views read back | (no limit given) | each port's slack in a top level through the Liberty view against the block's flat timing: the views are optimistic by up to 31.3 ps (setup) and 67.9 ps (hold) at SS, 19.1 and 37.2 ps at FF; the integration notes give the top level these margins, and `make views-readback` fails past them | readback-1 |
| hand-off views read back, the database that `make` builds | the integration notes' margins | FAIL by 0.1 ps: input hold at FF 15.1 ps optimistic at `scan_in[5]` against 15 ps; every other port and corner within its margin | views-3 |

## RTL freeze

The RTL is frozen at commit f52af85. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message. The
last changes before the freeze came from the clock tree runs (the reset
replicas, the entry gates, the nested layer gates; runs/cts-1.rst and
runs/cts-2.rst) and from the four-state run (the pixel port register in
reset).

The outline was computed from the frozen netlist at 54% utilization, cells
and macros over the core, three wide by two high, and the flow takes it as
fixed (4,471 sites by 597 rows; specification, Floorplan):

| figure | value |
|---|---|
| standard cells, LEF area | 13,991.1 um2 |
| macros | 7,022.4 um2 |
| core | 241.43 x 161.19 um, 38,916.7 um2 |
| die (2.16 um margin) | 245.75 x 165.51 um, 40,674.7 um2 |

## Status

Done: specification and interface specification (doc/), reference model,
RTL at `LAYERS = 4`, frozen, the self-checking testbench with twelve runs
(also run at `LAYERS = 3`),
coverage, constraints for both modes, and the flow through synthesis,
floorplan, power grid, placement, scan insertion, clock tree, global and
detailed routing, fill and GDS (`make finish`), and `make signoff`. The
routed design of run route-2 had no routing or DRC violation and passed 26
sign-off checks in both modes.

Closure (run close-1, runs/close-1.rst): the clock tree stage delays
reg_clk at its root to core_clk's insertion (ten BUFx4 stages, from 260.5
to 8.0 ps apart at placement) and clusters leaves by 16 registers and 20 um,
and hold is repaired in the shift mode after the clock tree and in global
routing. Setup is repaired to 20 ps and hold to 15 ps before routing, from
the per-endpoint differences of route-2 given in the specification (Timing
closure margins). The detailed router runs with jemalloc and peaked at
32.8 GB instead of 38.4 GB (runs/drt-memory.rst). The ECO on the routed
database (`make eco`) times every path with the reserved M7 tracks filled,
mends slow clock leaves and registers on slow clock branches, splits nets
over 290 ps of slew, repairs setup with sizing and one clock buffer of
useful skew where sizing stops, repairs hold, and unroutes the nets it
changed. Close-1 then routed only those nets, holding every other net as
fixed special wires; the router does not check corner spacing against such
wires, and the later rounds rerouted clock trunks on M2 and M3, which gave
all four of close-1b's sign-off failures. Since run close-2 the route after
the ECO destroys every signal wire and routes the whole die again on its
guides, as the main route does (runs/close-2.rst), and a timing ECO by
flavor swaps alone (`flow/eco_vt.tcl`, no new wire) mends what that route
leaves, timed with the reserved M7 tracks filled, in the functional mode and
checked again in the shift mode. The finish stage reads the swap ECO's database and renames nets that
share a cell's name.

What the sign-off runs of close-1 and close-2 found, and what was done:

| run | failed | cause | fix |
|---|---|---|---|
| close-1a | electrical: one 82-load net at 367 ps of slew at FF | no slew check on extracted parasitics | ECO splits nets over 290 ps |
| close-1a | clocks: one register clock pin at 60.6 ps at TT | register on a branch net, not a leaf | ECO gives it a clock buffer |
| close-1a | gatesim: random start 3 | the bench judged pixels one edge after core_rst_n fell | bench judges them once the reset has acted |
| close-1a, close-1b | drc, routing: corner spacing | the router's checks, with the other nets held, miss corner spacing to them; holding the router's patches too did not change it | close-2: the whole die is routed again after the ECO; 0 in both |
| close-1b | slack, clocks: hold -21.7 ps at FF, setup -12.0 ps, clock slew 88.5 ps, port skew 86.4 ps | rounds 3 and 4 rerouted clock trunks without their rule, on M2 and M3 | close-2: trunks routed with their rule and guides; slack and clock slew pass |
| close-2 | clocks: core_clk port skew 50.2 ps at SS against 47.05 ps, pixel output and fetch_space leaves | the route's leaves of those registers stood about 50 ps after the mean | close-2b: six leaf buffers to SLVT in the swap ECO; SIGNOFF PASS |

The leakage-recovery ECO (`make leakage`, `signoff/wte_eco.toml`) on
close-2b's closed database swapped 29,613 cells to lower-leakage flavors of
the same size (LVT to RVT 21,212, SLVT to RVT 6,684, SLVT to LVT 1,717; 56
undone for slew), judged at SS and FF with the reserved M7 tracks filled in
both modes. Its sign-off run (`signoff run signoff/wte_eco.toml -j 9
--record`, 38 min) ends SIGNOFF PASS, 29 checks: frozen 26 of 26 against
the closed database (ports, logic, clock tree, placement, pins, outline and
every metal and via layer), the goal (leakage at TT 1.120 mW against the
closed 1.283 mW, bar 1.275 mW), setup +5.4 ps at SS and hold +6.7 ps at FF.

| figure | closed (close-2b) | after the leakage ECO | source |
|---|---|---|---|
| LVT / RVT / SLVT, % of cells | 23.21 / 66.66 / 10.14 | 6.58 / 90.44 / 2.97 | own check (vt-mix) |
| leakage at TT, 25 C | 1.283 mW | 1.120 mW | sign-off power on the workload |
| leakage at SS, 100 C | 2.492 mW | 1.604 mW | the ECO's report |
| total power at TT | 45.40 mW | 44.81 mW | sign-off |
| setup at SS / hold at FF | +19.2 / +4.9 ps | +5.4 / +6.7 ps | sign-off |
| same, reserved M7 tracks filled | +12.0 / +2.6 ps | +5.0 / +5.7 ps | own check (m7-aggressors) |

`signoff run --release` passes on both configurations: `signoff/wte.toml`
on close-2b and `signoff/wte_eco.toml` on the leakage ECO's database
(release runs at 20bcdf3 and 09e61e8: 29 checks passed on the closed
database, the record among them; 30 on the ECO's, frozen and record among
them; not applicable: antenna (the kit has no antenna rules), rebuilt (no
committed view), levels (no hardened sub-block), faults (none listed), and
frozen on the closed database; runs/close-2.rst).

## Open items

Open in release 1.1:

- No stage checks the detailed route for markers that the router missed.
  Run rebuild-1 (a clean checkout of 07ace0e, whose clock tree stage
  visited the gates in an order that changed from run to run) ended
  SIGNOFF FAIL on one M3 corner spacing marker that the router's own count
  missed; the route of the repeated tree (rebuild-2) has none. The router's
  checker run over the die reports 909 markers on rebuild-1's route, most
  of them false at its own tiles' edges, where sign-off reports one, and
  the router cannot route the nets of one marker again without routing the
  whole die (run repeat-1). A change that alters the route (a new tree or
  netlist) can therefore still meet such a marker at sign-off, at the cost
  of another whole-die route.
- `make views-readback` fails on the views of the database that `make`
  builds (run views-3, on rebuild-2's hand-off): at FF the view's input
  hold at `scan_in[5]` is 15.1 ps optimistic against the integration notes'
  margin of 15 ps (readback-1 on tree-3's views: 14.8 ps). Every other
  port and corner is within its margin. The margins stand as written; the
  integration notes give the figure.
- The goals of total power (at most 43.5 mW) and clock power (at most
  5.0 mW) were added to `signoff/wte_eco.toml` after its `--record` run
  had started, so they were judged by its release run only (pass).
- The closure ECO's faster flavors in the functional mode are judged in the
  shift mode only as a whole: the swap ECO's shift session stops the build
  on any shift miss with the tracks filled, but undoes none of them one by
  one.
- The closure ECO reads slew at SS with the tracks filled; sign-off read
  4.5 ps more at FF than at SS on tree-2's worst net, and the bounds (305 ps
  for a net that keeps its wires, 315 ps after the swap ECO) leave 5 to
  15 ps for that. Sign-off's worst slew on tree-3 is 302.1 ps at SS.
- The SLVT trunk costs 0.28 mW of clock power on the workload against
  tree-1's LVT trunk, for 36 ps less mean insertion, and the closed database
  leaks 1.297 mW at TT against release 1.0's 1.283 mW.
- The Liberty views carry none of the constraints' derates (OpenROAD's
  `write_timing_model` leaves them out) and one clock-to-output arc an
  output, which a top level reads for the earliest output too. Read back
  into a top level, they promise up to 31.3 ps more setup slack and 67.9 ps
  more hold slack at SS than the block's own flat timing gives (19.1 and
  37.2 ps at FF; run readback-1). The integration notes give the top level
  these margins; views that carry the derates were not written.

These stay open or unchecked from release 1.0:

- The IR check feeds each rail over all the grid's M9 pins, which is
  optimistic beside bumps at a pitch.
- The crossings check takes `scan_en` as 0, so scan paths between the clocks
  rest on the scan shift simulation and the shift mode's timing.
- One mutant survives in both sign-off configurations (mutant 110: the reset value of
  a read unit's `difference_first`, whose only effect is an extra load of a
  value that reset already left; the bench may not reach inside the design,
  so no test can see it; doc/verification.rst).
- No committed test checks the specification's rates at steps of 2.3, 3
  and 4 (at least 850, 650 and 490 pixels per 1,000 cycles over the lines
  between a frame's first and last, for a reader that starts a run whenever
  the layer's `fetch_space` bit is high and none while it is low, on a raster
  at least 384 pixels wide). The bench counts on that basis but its reader
  acts on the bit up to four cycles late, on a raster 192 pixels wide, and
  gives 636 and 472 at steps 3 and 4. A copy of the bench met the bound at
  widths 384 to 1,920 with every run length (run rates-1). A reader that acts
  four cycles late, as the fetch space contract allows, gets 777, 595 and 432
  at 960 pixels.
- Synthesis gives 103,986 cells against the plan's estimate of about 50,000
  (sign-off's bar is 150,000).
- Flat timing with the top, crosstalk noise from the top's buses, DRC and
  LVS in the chip, dynamic IR drop and leakage against a chassis budget
  were not checked (doc/integration.rst, What was not checked).

The block is flat, so the check of flat timing across a hierarchy does not
apply. The SDC sets no limit on clock-path slew, so there is no own check of
clock pin slew; the sign-off `clocks` check judges clock slew at the
registers.

## Using the repository

Tools: the installed `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off; the repository configures it in `signoff/` and
never wraps or copies it), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
The detailed router runs with jemalloc (Debian's `libjemalloc2`), which
keeps its memory within the machine (runs/drt-memory.rst).

| command | what it does |
|---|---|
| `make ci-bench` | `signoff run signoff/wte.toml --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis through detailed placement under `build/wte/` |
| `make ci-flow` | synthesis through scan insertion, and the Vt mix |
| `make ci-early` | `signoff run --early` on the placed database |
| `make ci-floorplan` | the floorplan and scan target check |
| `make cts`, `make global-route`, `make route`, `make finish` | clock tree, global and detailed routing, fill and GDS |
| `make eco` | ECO on the routed database in both modes, timed with the reserved M7 tracks filled: flavor swaps first, cell changes for what they leave, the detailed route of the whole die again only where a cell changed, and the timing ECO by flavor swaps |
| `make signoff` | every stage through the GDS and the leakage-recovery ECO, then the full `signoff run` of both configurations beside the project's own checks; fails unless both end SIGNOFF PASS and every check passes; `SIGNOFF_FLAGS=--release` makes them release runs (4 h 25 min from an empty build folder, run rebuild-2) |
| `make leakage`, `make leakage-checks` | the leakage-recovery ECO on the closed database, its GDS, and its Vt mix and reserved-track timing |
| `make views` | hand-off views of the leakage ECO's database: Liberty at SS, TT and FF, SPEF, abstract LEF, GDS, netlist and SDC |
| `make timing-reports` | SS, TT and FF timing reports of the leakage ECO's database in both modes, with each clock's insertion |
| `make views-readback` | the Liberty views read back into a top level at SS, TT and FF, each port's setup and hold slack compared with the block's flat timing; fails where a view is more optimistic than the integration notes' margins |
| `make bench-layers3` | the twelve bench runs at `LAYERS = 3` (outside CI) |
| `make four-state` | the four-state simulation of the RTL |
| `make random-start` | every bench run of the RTL from random start seeds 3, 6 and 7 |
| `make clock-report` | the clock tree of a database (`CLOCK_REPORT_ODB`, by default `4_cts.odb`): arrivals at SS, TT and FF, cells passed, buffers and gates by size and fanout, repair cells, and clock power at TT on the workload run at gate level on its netlist |
| `make scan-shift` | the scan shift simulation through every chain |
| `make utilization`, `make m7-tracks` | utilization of the final core, and no wire on a reserved M7 track |
| `make m7-aggressors` | setup and hold with a wire on every reserved M7 track |
| `make vt-mix` | the SLVT share of a stage's database (and an RVT floor when `VT_RVT_MIN_PERCENT` is set) |
| `make picture` | copies the picture of the leakage-recovery ECO's database to doc/ |

The test command that CI runs is `.ci/run`, which calls `make ci-bench`,
`make random-start`, `make ci-flow`, `make ci-early` and `make ci-floorplan`
in turn. Each flow stage is redone when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, verification plan |
| `rtl/` | SystemVerilog, one module per file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking testbench |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | synthesis settings and the project's Tcl stages |
| `tests/` | project scripts: four-state, random start, scan shift, floorplan, utilization and M7 checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and the records of runs that decided something |
