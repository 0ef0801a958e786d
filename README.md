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
route-2 took that commit through every stage to the GDS, with the flow of
commit 8b8cd05: the detailed route ended with no violation, and the full
`signoff run` in both modes, recorded in `runs/signoff.csv`, ended SIGNOFF
OPEN (runs/route-2.rst). Every check passes except two, each with its row and
figure in `signoff/pending`: slack (setup in func at SS by 9.7 ps at two
endpoints, hold in func at FF by 0.5 ps at one, and hold in shift by up to
195.7 ps on the register port's paths from reg_clk to core_clk) and clocks
(clock pin slew at TT up to 81.8 ps against 60 ps at 82 pins). The figures
below are from route-2 unless the row names another run.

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
floorplan, power grid, placement, scan insertion, clock tree, global and
detailed routing, fill and GDS (`make finish`), and `make signoff`. The
routed design of run route-2 has no routing or DRC violation and passes 26
sign-off checks in both modes.

A first ECO on the routed database (`make eco`, run eco-1, runs/eco-1.rst)
repaired hold in the shift mode, the slow clock leaves and the functional
margins in its own timing, but its detailed route over the routed database
needed 35 GB at a fifth of its first pass and was stopped; the stage is not
yet on the way to the finish stage, and no ECO database exists.

Open: the two checks of `signoff/pending` (slack and clock slew, above), the
M7 aggressor check (`make m7-aggressors` fails: setup -15.8 ps at SS and
hold -3.8 ps at FF with a wire on every reserved track), the leakage-recovery
ECO, the hand-off views (`make views` has not run), and the run at
`LAYERS = 3`. The IR check feeds each rail over all the grid's M9 pins,
which is optimistic beside bumps at a pitch. The crossings check takes
`scan_en` as 0, so scan paths between the clocks rest on the scan shift
simulation and the shift mode's timing. Two mutants survive (the fetch
input's spare destination compare, and the reset value of a read unit's
`difference_first`). Synthesis gives 103,015 cells against the plan's
estimate of about 50,000 (sign-off's bar is 150,000).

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
| `make eco` | ECO on the routed database in both modes, timed with the reserved M7 tracks filled, and the detailed route of the nets it changed |
| `make signoff` | every stage through the GDS, the project's own checks, then the full `signoff run` |
| `make four-state` | the four-state simulation of the RTL |
| `make scan-shift` | the scan shift simulation through every chain |
| `make utilization`, `make m7-tracks` | utilization of the final core, and no wire on a reserved M7 track |
| `make m7-aggressors` | setup and hold with a wire on every reserved M7 track |
| `make vt-mix` | the SLVT share of a stage's database |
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
