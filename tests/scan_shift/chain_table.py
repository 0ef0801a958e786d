import re
import sys

chain_list, netlist, table = sys.argv[1:]
chain_count = 8

chains = {}
for line in open(chain_list):
    if line.startswith("#") or not line.strip():
        continue
    chain, position, instance, cell, clock = line.split()
    chains.setdefault(int(chain), []).append((int(position), instance, cell))

names = set()
for line in open(netlist):
    match = re.match(r"\s*\w+_ASAP7_75t_\w+\s+\\?(\S+)\s*\(", line)
    if match:
        names.add(match.group(1))

errors = 0
with open(table, "w") as out:
    for chain in range(chain_count):
        members = sorted(chains.get(chain, []))
        if not members or [position for position, _, _ in members] != list(range(len(members))):
            print(f"chain {chain}: positions in the list do not run from 0 to {len(members) - 1}")
            errors += 1
        missing = [instance for _, instance, _ in members if instance not in names]
        if missing:
            print(f"chain {chain}: {len(missing)} listed instances are not in the netlist, first {missing[0]}")
            errors += 1
        flops = sum(1 for _, _, cell in members if not cell.startswith("DLL"))
        inversions = sum(1 for _, _, cell in members if cell.startswith("SDFH"))
        latches = len(members) - flops
        print(f"chain {chain}: {flops} flops and {latches} lockup latch{'es' if latches != 1 else ''} listed")
        out.write(f"{chain} {flops} {inversions}\n")
    extra = sorted(set(chains) - set(range(chain_count)))
    if extra:
        print(f"chains {extra} in the list, expected 0 to {chain_count - 1}")
        errors += 1

sys.exit(1 if errors else 0)
