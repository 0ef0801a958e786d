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

![routed layout of run close-1b, after the leakage-recovery ECO](doc/layout.png)

The layout is not signed off. The RTL is frozen at commit f52af85. Run
close-1 rebuilt the layout from its placement with the closure flow: the
clock tree balances reg_clk to core_clk and keeps its leaves at their
registers, hold is repaired in the shift mode as well as the functional one,
setup and hold are repaired to margins derived in the specification, and an
ECO on the routed database times every path with the reserved M7 tracks
filled, mends slow clock leaves and branches, splits nets over the slew
margin, and routes what it changed with every other net held
(runs/close-1.rst). Its first sign-off run (close-1a, commit c2c1700) passed
slack in both modes at every corner (setup +18.7 ps, hold +0.8 ps) and
failed electrical, clocks, drc, routing and gatesim; those causes were fixed,
and the second run (close-1b, commit a0b321e), recorded in
`runs/signoff.csv`, passes 24 checks and ends SIGNOFF FAIL on slack, clocks,
drc and routing. All four come from the ECO's held route: its later rounds
rerouted clock trunks onto M2 and M3, and the router's own checks, with the
other nets held, missed corner spacing that sign-off's check of the whole
die finds between routed and held nets. `signoff/pending` gives each with
its figures.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps, WNS >= 0 | WNS -12.0 ps, TNS -21.7 ps (4 endpoints), extracted; close-1a +18.7 ps | close-1b at a0b321e |
| hold in func at SS, TT and FF | >= 0 | +10.4 / -1.9 / -21.7 ps (73 endpoints at FF); close-1a +0.8 ps worst | close-1b at a0b321e |
| hold in shift at SS, TT and FF | >= 0 | +10.4 / -1.9 / -21.7 ps; route-2 had -195.7 ps at SS | close-1b at a0b321e |
| clock pin slew at TT | <= 60 ps | 88.5 ps, 37 of 17,498 pins over; close-1a 60.6 ps at one pin | close-1b at a0b321e |
| core_clk port skew | <= 47.1 ps | 86.4 ps at SS, 50 of 543 port registers over | close-1b at a0b321e |
| throughput, four layers at 1:1, times LAYERS | >= 3,000 | 750 x 4 = 3,000 | close-1b sign-off bench |
| throughput, one layer at 1:1 | >= 1,000 | 1,000 | close-1b sign-off bench |
| latency, position counter to output register | <= 20 cycles | 17 (RTL assertion) | bench at f52af85 |
| commit after frame sync | <= 1,000 cycles | 662 worst case | RTL assertion, bench |
| size | about 50,000 cells; sign-off bar 150,000 | 103,015 synthesized (sign-off's count), 117,283 placed | close-1b at a0b321e |
| utilization at floorplan | 54% | 54.00% (core 241.43 x 161.19 um, own check); 62.4% final (sign-off) | close-1b at a0b321e |
| SLVT share at every stage | <= 32% | 14.63% after synthesis, 10.13% final (own check) | close-1b at a0b321e |
| coverage | lines and branches >= 90% | 100% of lines, 99.7% of branches | close-1b sign-off |
| routing | no overflow, no DRC violation | no overflow; router 0 violations; sign-off: 581 router-rule corner spacing violations, 179 deck markers (M2.S.6, M3.S.6) | close-1b at a0b321e |
| static IR drop per rail | <= 2% | 0.58%, fed over the grid's M9 pins | close-1b at a0b321e |
| power at TT | (reported) | 45.45 mW, leakage 1.282 mW | close-1b at a0b321e |
| timing with the reserved M7 tracks filled | WNS >= 0 | setup -17.0 ps at SS, hold -29.0 ps at FF (own check) | close-1b at a0b321e |
| RVT after the leakage ECO | >= 30% | 89.52% of cells, SLVT 3.36%; leakage at TT 1.282 -> 1.127 mW (sign-off), at SS 2.491 -> 1.642 mW, on close-1b's database, not a closed one | leakage ECO at a0b321e |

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
changed. Its detailed route holds every other net, with the router's
patches, as fixed special wires, because the router otherwise routes the
whole die again; the nets around each violation left are routed again in
the next round, with box guides, and the last of four rounds runs 16
passes. On close-1b the rounds went from 1,707 nets to no violation in four
rounds. The finish stage reads the ECO's database and renames nets that
share a cell's name.

What the sign-off runs of close-1 found, and what was done:

| run | failed | cause | fix |
|---|---|---|---|
| close-1a | electrical: one 82-load net at 367 ps of slew at FF | no slew check on extracted parasitics | ECO splits nets over 290 ps |
| close-1a | clocks: one register clock pin at 60.6 ps at TT | register on a branch net, not a leaf | ECO gives it a clock buffer |
| close-1a | gatesim: random start 3 | the bench judged pixels one edge after core_rst_n fell | bench judges them once the reset has acted |
| close-1a, close-1b | drc, routing: corner spacing | the router's checks, with the other nets held, miss corner spacing to them; holding the router's patches too did not change it | open |
| close-1b | slack, clocks: hold -21.7 ps at FF, setup -12.0 ps, clock slew 88.5 ps, port skew 86.4 ps | rounds 3 and 4 rerouted clock trunks without their rule, on M2 and M3 | open |

The leakage-recovery ECO (`make leakage`, `signoff/wte_eco.toml`) ran on
close-1b's final database, which is not a closed one: 28,396 flavor swaps
(58 undone because the cell would drive a pin over 310 ps of slew), RVT
89.52% and SLVT 3.36% of cells, leakage at SS from 2.491 to 1.642 mW, with
setup at SS unchanged (-12.1 ps) and hold at FF better (-25.8 to -17.2 ps).
Its sign-off run (`signoff run signoff/wte_eco.toml`, not recorded) passed
25 checks, frozen (26 of 26) and the goal among them (leakage at TT 1.127 mW
against close-1b's 1.282 mW, bar 1.275 mW), and failed slack, clocks, drc
and routing with close-1b, and record. The hand-off views (`make views`)
and the timing reports (`make timing-reports`) were not run on it.

Open: the four checks of `signoff/pending` (slack, clocks, drc, routing of
close-1b) and the M7 aggressor check (setup -17.0 ps at SS, hold -29.0 ps at
FF on close-1b), all from the ECO's held route (runs/close-1.rst, Not
finished, gives the next steps); the leakage ECO's sign-off run on a closed
database; the hand-off views, timing reports and the integration notes'
figures of a closed database; `make signoff` as one command and `signoff
run --release` on both configurations (close-1b's sign-off run and the own
checks were run as the separate commands that `make signoff` runs). The IR
check feeds each rail over all the grid's M9 pins, which is optimistic
beside bumps at a pitch. The crossings check takes `scan_en` as 0, so scan
paths between the clocks rest on the scan shift simulation and the shift
mode's timing. One mutant survives (the reset value of a read unit's
`difference_first`, whose only effect is an extra load of a value that
reset already left; the bench may not reach inside the design, so no test
can see it). The bench's rates at steps 3 and 4 (636 and 472 pixels per
1,000 cycles) are below the specification's approximate 666 and 499.
Synthesis gives 103,015 cells against the plan's estimate of about 50,000
(sign-off's bar is 150,000). The RTL assertions that can fire at time 0
from random start states are not yet gated by reset, since a change to
`rtl/` rebuilds the layout.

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
| `make eco` | ECO on the routed database in both modes, timed with the reserved M7 tracks filled, and the detailed route of the nets it changed with every other net held |
| `make signoff` | every stage through the GDS and the leakage-recovery ECO, then the full `signoff run` of both configurations beside the project's own checks; fails unless both end SIGNOFF PASS and every check passes |
| `make leakage`, `make leakage-checks` | the leakage-recovery ECO on the closed database, its GDS, and its Vt mix and reserved-track timing |
| `make views` | hand-off views of the leakage ECO's database: Liberty at SS, TT and FF, SPEF, abstract LEF, GDS, netlist and SDC |
| `make timing-reports` | SS, TT and FF timing reports of the leakage ECO's database in both modes, with each clock's insertion |
| `make bench-layers3` | the twelve bench runs at `LAYERS = 3` (outside CI) |
| `make four-state` | the four-state simulation of the RTL |
| `make scan-shift` | the scan shift simulation through every chain |
| `make utilization`, `make m7-tracks` | utilization of the final core, and no wire on a reserved M7 track |
| `make m7-aggressors` | setup and hold with a wire on every reserved M7 track |
| `make vt-mix` | the SLVT share of a stage's database (and an RVT floor when `VT_RVT_MIN_PERCENT` is set) |
| `make picture` | copies the picture of the leakage-recovery ECO's database to doc/ |

The test command that CI runs is `.ci/run`, which calls the four `ci-` targets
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
| `tests/` | project scripts: four-state, scan shift, floorplan, utilization and M7 checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and the records of runs that decided something |
