"""Whether a current file of the IR solve balances at its nodes.

usage: python3 scripts/em/current_balance.py <ir/NET.current.csv> [<top nodes to list>]

The file lists each resistor of the solve with the magnitude of its current. At a node where no
current enters from a cell or a source, the largest current cannot exceed the sum of the others.
This sums, over all nodes, the least injection that the listed currents force (the largest current
less the sum of the others, where positive), and lists the nodes that force the most. A file that
lists every path of a solve that balances forces no more in all than the cells draw and the
sources deliver together. An unparsed line or a missing file stops the script with an error.
"""
import collections
import sys

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"

if len(sys.argv) < 2:
    sys.exit("current_balance: no current file named")
top = int(sys.argv[2]) if len(sys.argv) > 2 else 10
incident = collections.defaultdict(list)
try:
    table = open(sys.argv[1])
except OSError as error:
    sys.exit(f"current_balance: {error}")
with table:
    header = table.readline().strip()
    if header != HEADER:
        sys.exit(f"current_balance: {sys.argv[1]}:1: unexpected header '{header}'")
    for number, line in enumerate(table, 2):
        fields = line.strip().split(",")
        try:
            if len(fields) != 7:
                raise ValueError
            current = abs(float(fields[6]))
        except ValueError:
            sys.exit(f"current_balance: {sys.argv[1]}:{number}: unparsed line '{line.strip()}'")
        incident[tuple(fields[0:3])].append(current)
        incident[tuple(fields[3:6])].append(current)
if not incident:
    sys.exit(f"current_balance: {sys.argv[1]} holds no resistor")
forced = []
by_layer = collections.Counter()
nodes_by_layer = collections.Counter()
for node, currents in incident.items():
    nodes_by_layer[node[0]] += 1
    largest = max(currents)
    excess = largest - (sum(currents) - largest)
    if excess > 0:
        forced.append((excess, node))
        by_layer[node[0]] += excess
forced.sort(reverse=True)
print(f"{sys.argv[1]}: {sum(len(c) for c in incident.values()) // 2} resistors, {len(incident)} nodes")
print(f"least injection that the listed currents force, all nodes: {1e3 * sum(x for x, _ in forced):.3f} mA")
for layer, count in sorted(nodes_by_layer.items(), key=lambda kv: -kv[1]):
    print(f"  {layer:<10} {count:8d} nodes {1e3 * by_layer[layer]:10.3f} mA")
for excess, (layer, x, y) in forced[:top]:
    print(f"{1e6 * excess:10.1f} uA  {layer} ({x}, {y})")
