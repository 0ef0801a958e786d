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

![placed layout of run place-2](doc/layout.png)

The layout is not signed off. The RTL is frozen at commit f52af85. Run
route-1 took that commit through synthesis, placement with scan, the clock
tree and global routing, with no overflow and hold met. Its detailed route
has not converged, and no run has written a routed database yet
(runs/route-1.rst), so the fill, the GDS and the full sign-off run in both modes are still to come. A sign-off run
on the global route database, standing in for the final one, passed 14
checks, the logic and gate-level checks among them, and failed the 15 that
need wires or a GDS. Each of those stands in `signoff/pending` with its
figure. The figures below are from
route-1 unless the row names another run.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps, WNS >= 0 | WNS -23.5 ps, TNS -94.2 ps at global route | route-1 at f52af85 |
| hold at SS and FF | >= 0 | met at both corners at global route | route-1 at f52af85 |
| throughput, four layers at 1:1, times LAYERS | >= 3,000 | 750 x 4 = 3,000 | bench at f52af85 |
| throughput, one layer at 1:1 | >= 1,000 | 1,000 | bench at f52af85 |
| latency, position counter to output register | <= 20 cycles | 17 (RTL assertion) | bench at f52af85 |
| commit after frame sync | <= 1,000 cycles | 662 worst case | RTL assertion, bench |
| size | about 50,000 cells; sign-off bar 150,000 | 103,023 synthesized | route-1 at f52af85 |
| utilization at floorplan | 54% | 54.0% (core 241.43 x 161.19 um) | route-1 at f52af85 |
| SLVT share at every stage | <= 32% | 14.6% after synthesis, 9.9% after the clock tree | route-1 at f52af85 |
| coverage | lines and branches >= 90% | 100% of lines, 99.7% of branches | bench at f52af85 |
| routing | no overflow, no DRC violation | no overflow at global route; detailed route not finished | route-1 at f52af85 |
| static IR drop per rail | <= 2% | not run yet | |
| RVT after the leakage ECO | >= 30% | not run yet | |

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
RTL at `LAYERS = 4`, frozen, the self-checking testbench with twelve runs,
coverage, constraints for both modes, and the flow through synthesis,
floorplan, power grid, placement, scan insertion, clock tree and global
routing. The stages for detailed routing, fill and GDS exist (`make route`,
`make finish`) and so does `make signoff`, but neither has finished on this
design yet.

Open: a detailed route without violations (the router's first pass leaves
about 31,000, and its second pass had brought them to 17,162 at 60% of the
die when it was stopped), the fill, the GDS and the
full sign-off run in both modes, then the misses of `signoff/pending`,
timing closure at every corner and mode, the leakage-recovery ECO, the
hand-off views, timing with the reserved M7 tracks filled, and the run at
`LAYERS = 3`.

The block is flat, so the check of flat timing across a hierarchy does not
apply. The SDC sets no limit on clock-path slew, so there is no own check of
clock pin slew; the sign-off `clocks` check judges clock slew at the
registers.

## Using the repository

Tools: the installed `signoff` command, which is the project's sign-off (only
SIGNOFF PASS is signed off; the repository configures it in `signoff/` and
never wraps or copies it), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci-bench` | `signoff run signoff/wte.toml --only lock,design,bench,mutants,coverage` |
| `make place` | synthesis through detailed placement under `build/wte/` |
| `make ci-flow` | synthesis through scan insertion, and the Vt mix |
| `make ci-early` | `signoff run --early` on the placed database |
| `make ci-floorplan` | the floorplan and scan target check |
| `make cts`, `make global-route`, `make route`, `make finish` | clock tree, global and detailed routing, fill and GDS |
| `make signoff` | every stage through the GDS, the project's own checks, then the full `signoff run` |
| `make four-state` | the four-state simulation of the RTL |
| `make scan-shift` | the scan shift simulation through every chain |
| `make utilization`, `make m7-tracks` | utilization of the final core, and no wire on a reserved M7 track |
| `make m7-aggressors` | setup and hold with a wire on every reserved M7 track (not yet run on this design) |
| `make vt-mix` | the SLVT share of a stage's database |
| `make picture` | the layout picture in doc/ |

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
