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

![placed layout](doc/layout.png)

The layout is not signed off. The design has been taken through detailed
placement with scan; the clock tree, routing and the sign-off run are the next
work (see Status).

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C | 941 ps, WNS >= 0 | WNS -1.2 ps, TNS -2.0 ps at placement (ideal clocks); target at this stage -47 ps | place-2 at 5f0e79b |
| throughput, four layers at 1:1, times LAYERS | >= 3,000 | 750 x 4 = 3,000 | bench at 5f0e79b |
| throughput, one layer at 1:1 | >= 1,000 | 1,000 | bench at 5f0e79b |
| latency, position counter to output register | <= 20 cycles | 17 (RTL assertion) | bench at 5f0e79b |
| commit after frame sync | <= 1,000 cycles | 662 worst case | RTL assertion, bench |
| size | about 50,000 cells | 103,015 synthesized | synth at 5f0e79b |
| utilization at floorplan | 54% | 54.0% (core 241.38 x 161.19 um) | place-2 at 5f0e79b |
| SLVT share at every stage | <= 32% | 13.6% after placement | place-2 at 5f0e79b |
| hold at SS and FF | >= 0 | not run yet | |
| static IR drop per rail | <= 2% | not run yet | |
| RVT after the leakage ECO | >= 30% | not run yet | |

## Status

Done: specification and interface specification (doc/), reference model,
RTL at `LAYERS = 4`, the self-checking testbench with twelve runs, constraints
for both modes, and the flow through synthesis, floorplan, power grid, global
placement, scan insertion and detailed placement. The bench, design and lock
checks and the mutant check pass in `signoff`.

Open: the clock tree, routing, finishing and view stages exist (`make cts`,
`make route`, `make finish`, `make views`) but have not converged. The first
clock tree (runs/cts-1.rst) missed setup by 250 ps and hold by 116 ps, with a
skew of 320 ps, and its causes are listed there. Also open: GDS and the full
sign-off run in both modes, RTL freeze, the leakage-recovery ECO, coverage,
timing with the reserved M7 tracks filled, and the run at `LAYERS = 3`. Known
misses will stand in `signoff/pending` once a full run has been made.

The block is flat, so the check of flat timing across a hierarchy does not
apply.

## Using the repository

Tools: the installed `signoff` command (the project's sign-off, which the
repository configures in `signoff/` and never wraps or copies),
OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog and KLayout.

| command | what it does |
|---|---|
| `make ci-bench` | `signoff run signoff/wte.toml --only lock,design,bench,mutants` |
| `make place` | synthesis through detailed placement under `build/wte/` |
| `make ci-flow` | synthesis through scan insertion, and the Vt mix |
| `make ci-early` | `signoff run --early` on the placed database |
| `make ci-floorplan` | the floorplan and scan target check |
| `make cts`, `make route`, `make finish`, `make views` | clock tree, routing, fill and GDS, hand-off views |
| `make picture` | the layout picture in doc/ |
| `make four-state` | the four-state simulation of the RTL |
| `make scan-shift` | the scan shift simulation through every chain |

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
| `tests/` | project scripts: four-state, scan shift, floorplan check |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and the records of runs that decided something |
