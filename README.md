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

![routed layout of run close-2b after the leakage-recovery ECO, the hand-off database (make picture)](doc/layout.png)

**Release 1.0.** The hand-off database is the leakage-recovery ECO on the
closed database of run close-2b. Both are signed off: `signoff run --release`
ends SIGNOFF PASS on `signoff/wte.toml` (the closed database) and on
`signoff/wte_eco.toml` (the ECO), in func and shift at SS, TT and FF, with
nothing pending and runs/signoff.csv recorded. The figures below come from
commits 3c50633 (the ECO's record run) and c8b30e8 (the closed database's);
the release runs were made at commits 20bcdf3 (`signoff/wte.toml`) and
09e61e8 (`signoff/wte_eco.toml`), which change no file that sign-off reads
after 3c50633. The hand-off views and
timing reports (`make views`, `make timing-reports`) are those of run views-1,
and the integration notes (doc/integration.rst) give the chip team's figures
from them. What stays open or unchecked is listed under Open items below.

Release 1.0 is built by `make` at commit e73f3cb, which also carries its
own README. Its RTL is frozen at commit f52af85, and the closed database is
built from it. The RTL of its hand-off database is that RTL with the patch
eco/rtl_assertions.patch of that commit (`make eco-rtl` there), which starts
the RTL assertions only once the reset has acted and changes no logic. Run close-1 rebuilt the layout from its
placement with the closure flow: the clock tree balances reg_clk to
core_clk and keeps its leaves at their registers, hold is repaired in the
shift mode as well as the functional one, setup and hold are repaired to
margins derived in the specification, and an ECO on the routed database
times every path with the reserved M7 tracks filled, mends slow clock
leaves and branches and splits nets over the slew margin
(runs/close-1.rst). Close-1 routed the ECO's nets with every other net held,
which moved clock trunks and left corner spacing violations against the
held wires; run close-2 routes the whole die again after the ECO and mends
what that route leaves by flavor swaps alone: three hold cells and six
clock leaf buffers of the pixel output and fetch_space registers, for the
port skew (runs/close-2.rst). The leakage-recovery ECO on that database
made 29,613 flavor swaps: RVT 90.44% of cells, leakage at TT 1.283 to 1.120
mW and at SS, 100 C 2.492 to 1.604 mW.

**Release 1.1, in progress: clock power recovery.** Main now builds the
next release, whose databases are not signed off: release 1.0 at commit
e73f3cb stays the signed-off hand-off. Release 1.1 keeps the RTL's function,
the outline, the floorplan, the placement and the macros, and changes the
clock tree and everything after it:

- The assertion gate now stands in rtl/ (release 1.0's random start seeds 3,
  6 and 7 failed 36 of 36 bench runs there), and the stages after synthesis
  are keyed on the synthesized netlist instead of the RTL text.
- The clock tree is the flow's own (`flow/clock_tree.tcl`, specification,
  Clock tree): an H-tree trunk in SLVT, one sized leaf level below every
  clock gate, seven cells from the port to every register. The scan chains
  follow the clock gates, and the scan enable is distributed by a tree of
  clusters built at the clock tree stage (`flow/scan_enable.tcl`).
- Global routing repairs slew and setup with the coupling of the reserved
  M7 tracks counted, slew to the closure ECO's margin.
- The closure ECO mends by flavor swaps first and changes cells only for
  what they leave; where it changes none, the route of the whole die after
  it is skipped (specification, Timing closure margins).
- `make clock-report` measures a tree on any database, with clock power on
  the workload run at gate level on that database's netlist.

The release 1.1 figures are those of run tree-2, the current build
(runs/tree-2.rst); run tree-1 was the first build of the own tree.

| figure | release 1.0 | release 1.1 | run |
|---|---|---|---|
| clock power at TT on the workload, clock tree stage | 6.67 mW | 4.38 mW | tree-2 (`make clock-report`) |
| clock power at TT on the workload, final database (1.1: routed, before the closure ECO) | 6.44 mW (own script), 6.45 mW (sign-off) | 4.18 mW (aim 5.0 mW) | tree-2 (`make clock-report`) |
| core_clk mean arrival at SS, clock tree stage | 445.8 ps | 320.1 ps (aim 356.6) | tree-2 |
| core_clk mean arrival at SS, final database (1.1: routed, before the closure ECO) | 411.3 ps (own script), 384.2 ps (sign-off) | 302.6 ps (aim 329.0 ps) | tree-2 |
| earliest to latest arrival at SS, same databases | spread 105.0 ps | 245.1 to 356.6 ps (111.5) | tree-2 |
| clock buffers, core_clk | 2,486 BUFx12 | 79 trunk in SLVT (46 BUFx12, 22 BUFx16f, 11 BUFx24), 1,285 leaves (BUFx2 to BUFx24), 8 stage buffers, 2 roots | tree-2 |
| clock gates | 319 ICGx1 | 319 and 189 copies, ICGx1 to ICGx5 | tree-2 |
| hold cells, clock tree stage | 11,352 | 4,470 | tree-2 |
| hold cells, final database (1.1: routed, before the closure ECO; aim at most 5,951) | 11,903 | 5,279 | tree-2 |
| cells besides taps and macros, global route | 117,219 | 109,264 | tree-2 |
| detailed route, 12 threads | 2 h 29 min, 559,722 um, no violation | 1 h 42 min, 574,055 um, no violation | close-2b, tree-2 |
| setup and hold after the clock tree stage's repairs | -25.5 / -2.2 ps | 0 / 0 ps | tree-2 |
| route after the closure ECO, 12 threads | 3 h 47 min | 2 h 13 min, 574,037 um, no violation | close-2, tree-2 |
| setup at SS / hold at FF, reserved tracks filled, after the swap ECO (own reading) | +12.0 / +2.6 ps | +3.2 / +2.3 ps | close-2b, tree-2 |
| total power at TT, leakage at TT and at SS 100 C, sign-off figures, rebuild time | 44.81 mW, 1.120 and 1.604 mW (after the leakage ECO) | not yet: leakage ECO and sign-off not run | close-2b |

On main, `make signoff` builds release 1.1's databases, which are through
the closure ECO, its route, the swap ECO and finish, but not through the
leakage ECO or sign-off, so it is not yet known to pass (Open items). The figures and
targets below are release 1.0's.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps, WNS >= 0 | WNS +19.2 ps, TNS 0, extracted | close-2b at c8b30e8 |
| hold in func at SS, TT and FF | >= 0 | +22.6 / +11.2 / +4.9 ps | close-2b at c8b30e8 |
| hold in shift at SS, TT and FF | >= 0 | +22.6 / +11.2 / +4.9 ps; route-2 had -195.7 ps at SS | close-2b at c8b30e8 |
| clock pin slew at TT | <= 60 ps | 49.4 ps worst | close-2b at c8b30e8 |
| core_clk port skew | <= 47.05 ps | passed (close-2: 50.2 ps at 43 of 543 port registers; the swap ECO's own reading 51.7 -> 41.3 ps) | close-2b at c8b30e8 |
| throughput, four layers at 1:1, times LAYERS | >= 3,000 | 750 x 4 = 3,000 | close-2b sign-off bench |
| throughput, one layer at 1:1 | >= 1,000 | 1,000 | close-2b sign-off bench |
| latency, position counter to output register | <= 20 cycles | 17 (RTL assertion) | bench at f52af85 |
| commit after frame sync | <= 1,000 cycles | 662 worst case | RTL assertion, bench |
| size | about 50,000 cells; sign-off bar 150,000 | 103,015 synthesized (sign-off's count), 117,283 placed | close-2b at c8b30e8 |
| utilization at floorplan | 54% | 54.00% (core 241.43 x 161.19 um, own check); 62.4% final (sign-off) | close-2b at c8b30e8 |
| SLVT share at every stage | <= 32% | 14.63% after synthesis, 10.14% final (own check) | close-2b at c8b30e8 |
| coverage | lines and branches >= 90% | 100% of lines, 99.7% of branches | close-2b sign-off |
| routing | no overflow, no DRC violation | no overflow; router 0 violations; sign-off router-rule check of the whole die 0, deck 0 in the drawn windows | close-2b at c8b30e8 |
| static IR drop per rail | <= 2% | 0.58%, fed over the grid's M9 pins | close-2b at c8b30e8 |
| power at TT | (reported) | 45.40 mW, leakage 1.283 mW | close-2b at c8b30e8 |
| timing with the reserved M7 tracks filled | WNS >= 0 | setup +12.0 ps at SS, hold +2.6 ps at FF (own check) | close-2b at c8b30e8 |
| RVT after the leakage ECO | >= 30% | 90.44% of cells, SLVT 2.97% (own check); leakage at TT 1.283 -> 1.120 mW (sign-off), at SS 2.492 -> 1.604 mW (ECO) | leakage ECO of close-2b, wte_eco sign-off at c83e2f1 |
| setup and hold of the hand-off database, func and shift | >= 0 | setup +5.4 ps at SS, hold +6.7 ps at FF | wte_eco sign-off at 3c50633 |
| leakage at TT after the ECO | below the closed database's 1.283 mW (goal bar 1.275 mW) | 1.120 mW | wte_eco sign-off at 3c50633 |
| hand-off database with the reserved M7 tracks filled | WNS >= 0 | setup +5.0 ps at SS, hold +5.7 ps at FF (own check) | leakage ECO of close-2b |
| hand-off views | GDS, abstract LEF, Liberty and SPEF at SS, TT and FF, netlist, SDC of both modes | built (`make views`); reports at SS, TT, FF in both modes agree with sign-off (+5.4 / +6.7 ps) | views-1 at 3c50633 |

## RTL freeze

The RTL is frozen at commit f52af85. A later change to `rtl/` needs a reason
from a report, a review or a failing test, given in its commit message. The
last changes before the freeze came from the clock tree runs (the reset
replicas, the entry gates, the nested layer gates; runs/cts-1.rst and
runs/cts-2.rst) and from the four-state run (the pixel port register in
reset).

The outline is computed from the frozen netlist at 54% utilization, cells and
macros over the core, three wide by two high:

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

Release 1.1 is not complete. Open on main:

- The closure ECO still changes cells on tree-2's route (runs/tree-2.rst):
  after flavor swaps took setup at SS from -29.6 to +2.4 ps and 14 of 16
  slow nets under the 290 ps margin, four nets stay over it (three register
  outputs, which keep their flavor, and a `BUFx10` with 105 loads at
  329.4 ps in SLVT) and are split, so the second route of the whole die
  runs (C3 not yet met). Global routing's slew repair with the filled-track
  capacitance and a 10% margin did not catch these four. That route ended
  with no violation in 2 h 13 min (574,037 um).
- The leakage ECO with its bar set below release 1.1's closed leakage
  (C5), both sign-off runs with `--record` and
  `--release`, views, timing reports, the integration notes' clock figures,
  the clock report on the final database, and `make signoff` from a clean
  checkout with its time, have not been run for release 1.1.
- The closure ECO's faster flavors in the functional mode are not judged
  again in the shift mode (the swap ECO judges its own swaps there): a
  faster cell on a path that the shift mode also times could lose shift
  hold unseen until sign-off.
- The SLVT trunk costs 0.28 mW of clock power on the workload against
  tree-1's LVT trunk, for 36 ps less mean insertion.

These stay open or unchecked in release 1.0:

- `make signoff` was not run from a clean checkout, since a full rebuild
  takes over 12 hours. It was run as one command on the databases that its
  make targets had built from committed files (commit 7ee0ffd, 75 min): both
  sign-off runs ended SIGNOFF PASS (29 and 30 checks, the record among them),
  every own check passed, and it ended "make signoff passed".
- The IR check feeds each rail over all the grid's M9 pins, which is
  optimistic beside bumps at a pitch.
- The crossings check takes `scan_en` as 0, so scan paths between the clocks
  rest on the scan shift simulation and the shift mode's timing.
- One mutant survives in both sign-off configurations (mutant 110: the reset value of
  a read unit's `difference_first`, whose only effect is an extra load of a
  value that reset already left; the bench may not reach inside the design,
  so no test can see it; doc/verification.rst).
- The bench's rates at steps 3 and 4 (636 and 472 pixels per 1,000 cycles)
  are below the specification's approximate 666 and 499.
- Synthesis gives 103,015 cells against the plan's estimate of about 50,000
  (sign-off's bar is 150,000).
- Release 1.0's frozen RTL, from which its closed database is built, keeps
  its assertions ungated: from random start seeds 3, 6 and 7 they fire at
  time 0. The gate is in its ECO's patched RTL only. Release 1.1 moves the
  gate into rtl/.
- The views were not read back into a top-level timing run; flat timing
  with the top, crosstalk noise from the top's buses, DRC and LVS in the
  chip, dynamic IR drop and leakage against a chassis budget were not
  checked (doc/integration.rst, What was not checked).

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
| `make signoff` | every stage through the GDS and the leakage-recovery ECO, then the full `signoff run` of both configurations beside the project's own checks; fails unless both end SIGNOFF PASS and every check passes |
| `make leakage`, `make leakage-checks` | the leakage-recovery ECO on the closed database, its GDS, and its Vt mix and reserved-track timing |
| `make views` | hand-off views of the leakage ECO's database: Liberty at SS, TT and FF, SPEF, abstract LEF, GDS, netlist and SDC |
| `make timing-reports` | SS, TT and FF timing reports of the leakage ECO's database in both modes, with each clock's insertion |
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
