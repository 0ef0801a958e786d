#!/usr/bin/env python3
"""Compare the port slacks that the block's Liberty view gives a top level
with the block's own flat timing at the same corner (files of readback.tcl).

The view's optimism at a port is its slack minus the flat slack: positive
where the view promises more than the block delivers. It must not pass the
margin that the integration notes, section Clocks and port timing, give the
top level for that corner, direction and check (MARGIN_PS below). Every port
bit with a path on one side must have one on the other.

Left out, with their reasons:
- the clock ports, whose own slack is that of paths they launch into the
  block, which the data ports' checks judge;
- the reset ports, which reach only reset synchronizers and are bounded by
  set_max_delay -ignore_clock_latency, which a timing view cannot carry; the
  integration notes give them no window.

usage: compare.py CORNER FLAT VIEW"""
import collections
import sys

# optimism bounds in ps: (direction, check) -> bound, for each corner
MARGIN_PS = {
    "slow": {("input", "setup"): 35, ("output", "setup"): 20, ("input", "hold"): 30, ("output", "hold"): 70},
    "typical": {("input", "setup"): 25, ("output", "setup"): 15, ("input", "hold"): 20, ("output", "hold"): 50},
    "fast": {("input", "setup"): 20, ("output", "setup"): 15, ("input", "hold"): 15, ("output", "hold"): 40},
}
LEFT_OUT = {"core_clk", "reg_clk", "core_rst_n", "reg_rst_n"}


def load(path):
    table = {}
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            fields = line.split()
            if (len(fields) != 4 or fields[1] not in ("input", "output")
                    or fields[2] not in ("setup", "hold")):
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
            name, direction, check, slack = fields
            if slack != "none":
                try:
                    slack = float(slack)
                except ValueError:
                    sys.exit(f"{path}:{number}: unparsed slack: {line.rstrip()}")
            else:
                slack = None
            table[(name, check)] = (direction, slack)
    if not table:
        sys.exit(f"{path}: empty")
    return table


def main():
    corner, flat_path, view_path = sys.argv[1:4]
    margins = MARGIN_PS[corner]
    flat, view = load(flat_path), load(view_path)
    failures = []
    if set(flat) != set(view):
        missing = sorted(set(flat) ^ set(view))
        failures.append(f"port lists differ: {len(missing)} entries, first {missing[:3]}")
    worst = {}
    groups = collections.defaultdict(list)
    compared = 0
    for key in sorted(set(flat) & set(view)):
        name, check = key
        if name.split("[")[0] in LEFT_OUT:
            continue
        (direction, flat_slack), (view_direction, view_slack) = flat[key], view[key]
        if direction != view_direction:
            failures.append(f"{name}: {direction} in the netlist, {view_direction} in the view")
            continue
        if (flat_slack is None) != (view_slack is None):
            side = "netlist" if view_slack is None else "view"
            failures.append(f"{name} {check}: a path in the {side} only")
            continue
        if flat_slack is None:
            continue
        compared += 1
        optimism = view_slack - flat_slack
        groups[(name.split("[")[0], direction, check)].append(optimism)
        if (direction, check) not in worst or optimism > worst[(direction, check)][0]:
            worst[(direction, check)] = (optimism, name, flat_slack, view_slack)
    print(f"{corner}: {compared} port checks compared (view slack minus flat slack, ps)")
    print(f"  {'port':<14} {'dir':<6} {'check':<5} {'n':>4} {'min':>7} {'max':>7}")
    for (port, direction, check), values in sorted(groups.items(), key=lambda item: (item[0][2], item[0][1], item[0][0])):
        print(f"  {port:<14} {direction:<6} {check:<5} {len(values):>4} {min(values):>7.1f} {max(values):>7.1f}")
    for (direction, check), bound in sorted(margins.items()):
        if (direction, check) not in worst:
            failures.append(f"no {direction} {check} check compared")
            continue
        optimism, name, flat_slack, view_slack = worst[(direction, check)]
        verdict = "pass" if optimism <= bound else "FAIL"
        print(f"  {direction} {check}: worst {optimism:.1f} ps at {name} (flat {flat_slack:.1f}, view {view_slack:.1f}),"
              f" bound {bound} ps: {verdict}")
        if optimism > bound:
            failures.append(f"{direction} {check}: the view is {optimism:.1f} ps optimistic at {name}, bound {bound} ps")
    for failure in failures:
        print(f"  FAIL: {failure}")
    print(f"VIEWS-READBACK {corner.upper()} {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
