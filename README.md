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

![routed layout of run route-2](doc/layout.png)

The layout is not signed off. The RTL is frozen at commit f52af85. Run
close-1 rebuilt the layout from its placement with the closure flow: the
clock tree balances reg_clk to core_clk and keeps its leaves at their
registers, hold is repaired in the shift mode as well as the functional one,
setup and hold are repaired to margins derived in the specification, and an
ECO on the routed database times every path with the reserved M7 tracks
filled (runs/close-1.rst). Its detailed route ended with no violation, and
the ECO met setup and hold in both modes at SS and FF in its own timing with
the tracks filled. The ECO's route of the nets it changed, now done with
every other net held as fixed shapes, had not converged when this was
written (second round, 78 violations after six passes, in the register
file's clock wiring), so close-1 has no final database or sign-off run, and the figures
below are still those of run route-2, whose `signoff run`, recorded in
`runs/signoff.csv`, ended SIGNOFF OPEN on slack and clock slew.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps, WNS >= 0 | WNS -9.7 ps, TNS -10.1 ps (2 endpoints), extracted | route-2 at 8b8cd05 |
| hold in func at SS and FF | >= 0 | met at SS (+8.2 ps); -0.5 ps at FF (1 endpoint) | route-2 at 8b8cd05 |
| hold in shift at SS, TT and FF | >= 0 | -195.7 / -148.7 / -125.5 ps, 42 to 43 endpoints from reg_clk to core_clk | route-2 at 8b8cd05 |
| clock pin slew at TT | <= 60 ps | 81.8 ps, 82 of 17,498 pins over | route-2 at 8b8cd05 |
| throughput, four layers at 1:1, times LAYERS | >= 3,000 | 750 x 4 = 3,000 | bench at f52af85 |
| throughput, one layer at 1:1 | >= 1,000 | 1,000 | bench at f52af85 |
| latency, position counter to output register | <= 20 cycles | 17 (RTL assertion) | bench at f52af85 |
| commit after frame sync | <= 1,000 cycles | 662 worst case | RTL assertion, bench |
| size | about 50,000 cells; sign-off bar 150,000 | 103,015 synthesized (sign-off's count) | route-2 at 8b8cd05 |
| utilization at floorplan | 54% | 54.0% (core 241.43 x 161.19 um); 61.3% final (own check) | route-2 at 8b8cd05 |
| SLVT share at every stage | <= 32% | 14.6% after synthesis, 10.1% final | route-2 at 8b8cd05 |
| coverage | lines and branches >= 90% | 100% of lines, 99.7% of branches | bench at f52af85 |
| routing | no overflow, no DRC violation | no overflow; detailed route 0 violations; sign-off routing passes, drc passes on the 85 of 425 windows it drew | route-2 at 8b8cd05 |
| static IR drop per rail | <= 2% | 0.56% on VDD, 0.54% on VSS, fed over the grid's M9 pins | route-2 at 8b8cd05 |
| timing with the reserved M7 tracks filled | WNS >= 0 | setup -15.8 ps at SS, hold -3.8 ps at FF (own check) | route-2 at 8b8cd05 |
| RVT after the leakage ECO | >= 30% | 89.3% of logic cells, leakage at TT 1.278 -> 1.128 mW (trial on route-2's database, not a closed one) | leakage ECO at 9a5673d |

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
routed design of run route-2 has no routing or DRC violation and passes 26
sign-off checks in both modes.

Closure (run close-1, runs/close-1.rst): the clock tree stage now delays
reg_clk at its root to core_clk's insertion (ten BUFx4 stages, from 260.5
to 8.0 ps apart at placement) and clusters leaves by 16 registers and 20 um,
and hold is repaired in the shift mode after the clock tree and in global
routing. Setup is repaired to 20 ps and hold to 15 ps before routing, from
the per-endpoint differences of route-2 given in the specification (Timing
closure margins). The detailed router runs with jemalloc and peaked at
32.8 GB instead of 38.4 GB (runs/drt-memory.rst). The ECO on the routed
database (`make eco`) times every path with the reserved M7 tracks filled,
mends slow clock leaves, repairs setup with sizing and one clock buffer of
useful skew where sizing stops, repairs hold, and unroutes the nets it
changed (with those a moved pin had before, and those of the cells beside a
new or moved one). On close-1 it met setup and hold in its own timing. Its
detailed route is a stage of its own that holds every other net as fixed
special wires, because the router otherwise routes the whole die again; a
round stops after 7 passes, and the nets around each violation left are
routed again in the next round. The first round routed 1,311 nets and left
104 violations, all in the register file's clock wiring; the second round,
with 2,020 nets free, stood at 78 after six passes when this was written. The finish stage reads the ECO's database.

The leakage-recovery ECO (`make leakage`, `signoff/wte_eco.toml`) and the
hand-off views (`make views`) exist. The leakage ECO was tried on route-2's
closed database only: 28,110 flavor swaps, RVT from 66.3% to 89.3%, SLVT
from 10.1% to 3.4%, leakage at TT from 1.278 to 1.128 mW (sign-off's power
check) and at SS from 2.470 to 1.643 mW, with no slack made worse beyond
0.03 ps at one failing endpoint. The views have not run on an ECO database.

Open: the two checks of `signoff/pending` (route-2's slack and clock slew,
above), until close-1 is routed after its ECO and signed off; the M7
aggressor check on a closed database (route-2: setup -15.8 ps at SS, hold
-3.8 ps at FF); the leakage ECO on the closed database and its sign-off
run; the hand-off views; and the integration notes' figures. The IR check
feeds each rail over all the grid's M9 pins, which is optimistic beside
bumps at a pitch. The crossings check takes `scan_en` as 0, so scan paths
between the clocks rest on the scan shift simulation and the shift mode's
timing. One mutant survives (the reset value of a read unit's
`difference_first`, whose only effect is an extra load of a value that
reset already left). The bench's rates at steps 3 and 4 (636 and 472 pixels
per 1,000 cycles) are below the specification's approximate 666 and 499.
Synthesis gives 103,015 cells against the plan's estimate of about 50,000
(sign-off's bar is 150,000). The RTL assertions that can fire at time 0
from random start states are not yet gated by reset.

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
| `make picture` | copies the routed picture of the finish stage to doc/ |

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
