"""Supply current density of the routed layout, against 0.28 times the LEF DC limit.

Every wire segment and via array above Metal1 is judged on the current that the IR solve of the
sign-off run writes for it (ir/NET.current.csv). Metal1 is judged three ways:

- rails: each follow-pin rail is solved on its own as a line of Metal1 between its Via1 drops. The
  cells feed it at their centres with their workload current (power/instances.tsv over the supply
  voltage), and the rail's potential at each drop is the IR solve's at the cell nearest to it
  (ir/NET.voltage.csv), which adds the current that runs through the rail from drop to drop;
- rails again, on the IR solve's own segment currents along the rail;
- cell pins: each cell's whole current through the narrowest Metal1 rectangle of its supply pin
  that reaches out of the rail.

The IR solve's Metal1 segments off the rail are not judged. The solver joins every rectangle of a
cell's supply pin to one node of the cell through a fixed 1 mOhm link and leaves these links out of
its current file, so a pin's rectangles carry rail current through the links, which the metal of a
cell does not (runs/checks.rst, the em check's Metal1 model). Their worst figure is reported.
"""
import argparse
import bisect
import collections
import math
import os
import re

import odb

# 70% of half the LEF DC limit at 1.25 times the workload's current
DERATE = 0.7 * 0.5 / 1.25
HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
BIN = 20000
RAIL_LAYER = "Metal1"
SHEET = {}


# os._exit, because openroad's python prints a traceback for sys.exit
def fail(message):
    print(f"FAIL em: {message}", flush=True)
    os._exit(1)


def read_limits(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    limits = {}
    layer = None
    kind = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            line = line.split("#")[0].strip()
            if match := re.match(r"^LAYER\s+(\S+)$", line):
                layer, kind = match.group(1), None
            elif layer and (match := re.match(r"^TYPE\s+(\S+)\s*;$", line)):
                kind = match.group(1)
            elif layer and line.startswith("DCCURRENTDENSITY"):
                match = re.match(r"^DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;$", line)
                if not match:
                    fail(f"{path}:{number}: unparsed current limit '{line}'")
                limits[layer] = (kind, float(match.group(1)))
            elif layer and line.startswith("RESISTANCE RPERSQ"):
                match = re.match(r"^RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;$", line)
                if not match:
                    fail(f"{path}:{number}: unparsed sheet resistance '{line}'")
                SHEET[layer] = float(match.group(1))
            elif layer and line == f"END {layer}":
                layer = None
    return limits


def bins(x0, y0, x1, y1):
    return [(bx, by) for bx in range(x0 // BIN, x1 // BIN + 1) for by in range(y0 // BIN, y1 // BIN + 1)]


class Metal:
    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, layer, x0, y0, x1, y1):
        for key in bins(x0, y0, x1, y1):
            self.bins[layer, *key].append((x0, y0, x1, y1))

    def at(self, layer, x, y):
        return [r for r in self.bins.get((layer, x // BIN, y // BIN), ()) if r[0] <= x <= r[2] and r[1] <= y <= r[3]]

    # width of the merged metal across the current's direction, through one point
    def across(self, layer, x, y, horizontal):
        found = self.at(layer, x, y)
        if not found:
            return None
        axis = 1 if horizontal else 0
        low = min(r[axis] for r in found)
        high = max(r[axis + 2] for r in found)
        while True:
            edge_low = self.at(layer, x, low) if horizontal else self.at(layer, low, y)
            edge_high = self.at(layer, x, high) if horizontal else self.at(layer, high, y)
            new_low = min([low] + [r[axis] for r in edge_low])
            new_high = max([high] + [r[axis + 2] for r in edge_high])
            if (new_low, new_high) == (low, high):
                return high - low
            low, high = new_low, new_high


class Via:
    def __init__(self, cut, box, cuts):
        self.cut = cut
        self.box = box
        self.cuts = cuts
        self.current = 0.0
        self.rows = 0


def read_layout(net):
    metal = Metal()
    vias = collections.defaultdict(list)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                metal.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                continue
            definition = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cut = None
            cuts = 0
            for part in definition.getBoxes():
                layer = part.getTechLayer()
                rect = (x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax())
                if layer.getType() == "CUT":
                    cut = layer.getName()
                    cuts += 1
                else:
                    metal.add(layer.getName(), *rect)
            via = Via(cut, (box.xMin(), box.yMin(), box.xMax(), box.yMax()), cuts)
            for key in bins(*via.box):
                vias[cut, *key].append(via)
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                metal.add(layer.getName(), rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
    for bterm in net.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None:
                    metal.add(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return metal, vias


# the solver splits a via array into rows and moves their nodes within the array's metal,
# so each row goes to the via that holds its midpoint, or else the nearest one
def find_via(vias, cut, x, y):
    best = None
    for dx in (-1, 0, 1):
        for dy in (-1, 0, 1):
            for via in vias.get((cut, x // BIN + dx, y // BIN + dy), ()):
                x0, y0, x1, y1 = via.box
                distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                if best is None or distance < best[0]:
                    best = (distance, via)
    return None if best is None else best[1]


def read_currents(path, dbu):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    rows = []
    with open(path) as table:
        header = table.readline().strip()
        if header != HEADER:
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                x0, y0, x1, y1 = (round(float(fields[i]) * dbu) for i in (1, 2, 4, 5))
                current = abs(float(fields[6]))
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            if not math.isfinite(current):
                fail(f"{path}:{number}: current is {fields[6]}")
            rows.append((fields[0], x0, y0, fields[3], x1, y1, current))
    if not rows:
        fail(f"{path} holds no segment")
    return rows


def cut_between(tech, name0, name1):
    bottom = tech.findLayer(name0)
    top = tech.findLayer(name1)
    if bottom is None or top is None:
        return None
    if bottom.getRoutingLevel() > top.getRoutingLevel():
        bottom, top = top, bottom
    cut = bottom.getUpperLayer()
    if cut is None or cut.getUpperLayer() != top:
        return None
    return cut.getName()


def read_power(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    watts = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:1] != ["instance"] or "total_w" not in header:
            fail(f"{path}:1: unexpected header '{chr(9).join(header)}'")
        column = header.index("total_w")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError
                value = float(fields[column])
                if not math.isfinite(value):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            watts[fields[0].replace("\\", "")] = value
    if not watts:
        fail(f"{path} holds no instance")
    return watts


def read_voltages(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    volts = {}
    with open(path) as table:
        header = table.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}:1: unexpected header '{header}'")
        for number, line in enumerate(table, 2):
            fields = line.strip().split(",")
            try:
                if len(fields) != 6:
                    raise ValueError
                value = float(fields[5])
                if not math.isfinite(value):
                    raise ValueError
            except ValueError:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
            volts[fields[0].replace("\\", "")] = value
    if not volts:
        fail(f"{path} holds no terminal")
    return volts


class Rail:
    """One follow-pin rail in one piece: its drops to Metal2 and the cells that it feeds."""

    def __init__(self, y0, y1, x0, x1):
        self.y0, self.y1, self.x0, self.x1 = y0, y1, x0, x1
        self.drops = set()
        self.cells = []  # (x, current, name)


def read_rails(net, dbu):
    stripes = collections.defaultdict(list)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == RAIL_LAYER and box.getWireShapeType() == "FOLLOWPIN":
                stripes[box.yMin(), box.yMax()].append((box.xMin(), box.xMax()))
    rails = {}
    for (y0, y1), spans in stripes.items():
        pieces = []
        for x0, x1 in sorted(spans):
            if pieces and x0 <= pieces[-1].x1:
                pieces[-1].x1 = max(pieces[-1].x1, x1)
            else:
                pieces.append(Rail(y0, y1, x0, x1))
        rails[y0, y1] = pieces
    if not rails:
        fail(f"{net.getName()} has no {RAIL_LAYER} follow-pin rail")
    # rails by their band, for a lookup by y
    bands = sorted(rails)
    return rails, bands


def find_rail(rails, bands, x0, y0, x1, y1):
    # the bands do not overlap, so they are in order of both edges
    found = []
    index = bisect.bisect_left(bands, (y1,)) - 1
    while index >= 0 and bands[index][1] > y0:
        for piece in rails[bands[index]]:
            if piece.x0 < x1 and x0 < piece.x1:
                found.append(piece)
        index -= 1
    return found


def rail_model(block, net, dbu, watts, volts_by_inst, supply_volts, judge, pin_judge):
    """Solve each rail piece of a net between its drops and judge it; judge each cell's pin legs."""
    name = net.getName()
    rails, bands = read_rails(net, dbu)
    for wire in net.getSWires():
        for box in wire.getWires():
            if not box.isVia():
                continue
            definition = box.getBlockVia() or box.getTechVia()
            if definition.getBottomLayer().getName() != RAIL_LAYER:
                continue
            x, y = box.getViaXY()
            pieces = find_rail(rails, bands, x, y, x + 1, y + 1)
            if len(pieces) != 1:
                fail(f"{name}: a via from {RAIL_LAYER} at ({x / dbu}, {y / dbu}) lies on {len(pieces)} rails")
            pieces[0].drops.add(x)
    sign = 1.0 if net.getSigType() == "GROUND" else -1.0
    for iterm in net.getITerms():
        inst = iterm.getInst()
        rects = [rect for layer, rect in iterm.getGeometries() if layer.getName() == RAIL_LAYER]
        if not rects:
            continue
        inst_name = inst.getName().replace("\\", "")
        pieces = set()
        for rect in rects:
            pieces.update(find_rail(rails, bands, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
        if len(pieces) != 1:
            fail(f"{name}: the {RAIL_LAYER} pin of {inst_name} touches {len(pieces)} rails")
        piece = pieces.pop()
        if inst_name not in watts:
            fail(f"{inst_name} has no power in the power table")
        current = watts[inst_name] / supply_volts
        box = inst.getBBox()
        piece.cells.append(((box.xMin() + box.xMax()) / 2, current, inst_name))
        # the pin's rectangles that reach out of the rail carry no more than the cell's own current
        legs = [r for r in rects if r.yMin() < piece.y0 or r.yMax() > piece.y1]
        if legs:
            narrowest = min(legs, key=lambda r: min(r.dx(), r.dy()))
            width = min(narrowest.dx(), narrowest.dy()) / dbu
            pin_judge(name, current, width, f"cell pin of {inst_name} at ({narrowest.xMin() / dbu}, {narrowest.yMin() / dbu})")
    sheet = SHEET.get(RAIL_LAYER)
    if sheet is None:
        fail(f"{RAIL_LAYER} has no RESISTANCE RPERSQ in the technology LEF")
    # the signed current into each drop (positive where it leaves the rail), for the comparison with the IR solve
    inflow = collections.Counter()
    for band in bands:
        for piece in rails[band]:
            width = (piece.y1 - piece.y0) / dbu
            where = lambda a, b: f"rail model ({a / dbu}, {(piece.y0 + piece.y1) / 2 / dbu}) to ({b / dbu}, {(piece.y0 + piece.y1) / 2 / dbu})"
            if not piece.drops:
                if piece.cells:
                    fail(f"{name}: the rail at y {(piece.y0 + piece.y1) / 2 / dbu} um from x {piece.x0 / dbu} um feeds cells and has no via to Metal2")
                continue
            drops = sorted(piece.drops)
            cells = sorted(piece.cells)
            xs = [c[0] for c in cells]

            # the rail's potential at a drop: the IR solve's at the cell on this rail nearest to it
            def potential(x):
                if not cells:
                    return 0.0
                i = bisect.bisect_left(xs, x)
                best = min((c for c in cells[max(0, i - 1):i + 1]), key=lambda c: abs(c[0] - x))
                if best[2] not in volts_by_inst:
                    fail(f"{best[2]} has no voltage in the IR solve's terminal file")
                return volts_by_inst[best[2]]

            key = (piece.y0 + piece.y1) // 2
            # west end up to the first drop, and east end from the last: all current flows to the drop
            flow = 0.0
            last = piece.x0
            for x, current, _ in cells:
                if x >= drops[0]:
                    break
                if flow:
                    judge(name, abs(flow), width, where(last, x))
                flow += current
                last = x
            if flow:
                judge(name, abs(flow), width, where(last, drops[0]))
            inflow[drops[0], key] += sign * flow
            flow = 0.0
            last = piece.x1
            for x, current, _ in reversed(cells):
                if x < drops[-1]:
                    break
                if flow and x < last:
                    judge(name, abs(flow), width, where(x, last))
                flow += current
                last = x
            if flow and drops[-1] < last:
                judge(name, abs(flow), width, where(drops[-1], last))
            inflow[drops[-1], key] += sign * flow
            # between two drops: the cells' currents split by distance, plus the current from drop to drop
            for xa, xb in zip(drops, drops[1:]):
                inside = [c for c in cells if xa <= c[0] < xb]
                length = xb - xa
                through = (potential(xa) - potential(xb)) / (sheet * (length / dbu) / width)
                # eastward current just east of xa
                flow = through - sign * sum(current * (xb - x) / length for x, current, _ in inside)
                inflow[xa, key] -= sign * flow
                last = xa
                for x, current, _ in inside:
                    if x > last:
                        judge(name, abs(flow), width, where(last, x))
                    flow += sign * current
                    last = x
                judge(name, abs(flow), width, where(last, xb))
                inflow[xb, key] += sign * flow
    return inflow


def on_rail(rails_and_bands, x0, y0, x1, y1):
    rails, bands = rails_and_bands
    if y0 != y1:
        return False
    for piece in find_rail(rails, bands, min(x0, x1), y0, max(x0, x1), y0 + 1):
        if piece.y0 <= y0 <= piece.y1 and piece.x0 <= min(x0, x1) and max(x0, x1) <= piece.x1:
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--ir", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--power", required=True, help="the sign-off run's power/instances.tsv")
    parser.add_argument("--volts", required=True, type=float, help="the supply voltage of the IR solve")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    limits = read_limits(args.lef)
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    worst = {}
    over = collections.Counter()
    checked = collections.Counter()
    misses = []
    # the Metal1 figures by their source, and the IR solve's segments off the rails, which are not judged
    sources = {}
    source_counts = collections.Counter()
    off_rail = {}
    off_rail_count = collections.Counter()

    def judge(layer, net_name, current, size, place, source=None):
        if layer not in limits:
            fail(f"{layer} has no DCCURRENTDENSITY in {args.lef}")
        ratio = current * 1000 / size / (DERATE * limits[layer][1])
        checked[layer] += 1
        if ratio > 1:
            over[layer] += 1
        if layer not in worst or ratio > worst[layer][0]:
            worst[layer] = (ratio, net_name, current, size, place)
        if source:
            source_counts[source] += 1
            if source not in sources or ratio > sources[source][0]:
                sources[source] = (ratio, net_name, current, size, place)

    if not math.isfinite(args.volts) or args.volts <= 0:
        fail(f"the supply voltage {args.volts} is not positive")
    watts = read_power(args.power)
    # the solve of the power net states the supply voltage that it drew its currents at
    solve_log = os.path.join(args.ir, f"{args.nets[0]}.log")
    if not os.path.isfile(solve_log):
        fail(f"{solve_log} is missing")
    with open(solve_log) as log:
        stated = re.findall(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V$", log.read(), re.M)
    if len(stated) != 1:
        fail(f"{solve_log} states {len(stated)} supply voltages, not one")
    if abs(float(stated[0]) - args.volts) > 0.005 * args.volts:
        fail(f"{solve_log} solved at {stated[0]} V, not at the {args.volts} V given")
    drop_lines = []

    for net_name in args.nets:
        net = block.findNet(net_name)
        if net is None:
            fail(f"{net_name} is not a net of {args.odb}")
        metal, vias = read_layout(net)
        rows = read_currents(os.path.join(args.ir, f"{net_name}.current.csv"), dbu)
        volts_by_inst = read_voltages(os.path.join(args.ir, f"{net_name}.voltage.csv"))
        rails = read_rails(net, dbu)

        # Metal1: each rail solved between its drops, and each cell's pin legs at the cell's current
        inflow = rail_model(block, net, dbu, watts, volts_by_inst, args.volts,
                   lambda n, current, size, place: judge(RAIL_LAYER, n, current, size, place, "rail model"),
                   lambda n, current, size, place: judge(RAIL_LAYER, n, current, size, place, "cell pins"))

        # wires: the narrowest of three cuts across the segment
        for layer0, x0, y0, layer1, x1, y1, current in rows:
            place = f"({x0 / dbu}, {y0 / dbu}) to ({x1 / dbu}, {y1 / dbu})"
            if layer0 != layer1:
                cut = cut_between(tech, layer0, layer1)
                if cut is None:
                    fail(f"{net_name}: a via row joins {layer0} and {layer1}, which are not neighbouring layers")
                via = find_via(vias, cut, (x0 + x1) // 2, (y0 + y1) // 2)
                if via is None:
                    misses.append(f"{net_name} {cut}: no via near the row {place}")
                    continue
                via.current += current
                via.rows += 1
                continue
            if tech.findLayer(layer0) is None:
                fail(f"{net_name}: unknown layer {layer0}")
            horizontal = abs(x1 - x0) >= abs(y1 - y0)
            widths = []
            for fraction in (0.25, 0.5, 0.75):
                width = metal.across(layer0, round(x0 + (x1 - x0) * fraction), round(y0 + (y1 - y0) * fraction), horizontal)
                if width:
                    widths.append(width)
            if not widths:
                misses.append(f"{net_name} {layer0}: no metal under the segment {place}")
                continue
            if layer0 == RAIL_LAYER:
                if on_rail(rails, x0, y0, x1, y1):
                    judge(layer0, net_name, current, min(widths) / dbu, f"IR file {place}", "IR file on the rails")
                else:
                    ratio = current * 1000 / (min(widths) / dbu) / (DERATE * limits[layer0][1])
                    off_rail_count[net_name] += 1
                    if net_name not in off_rail or ratio > off_rail[net_name][0]:
                        off_rail[net_name] = (ratio, current, min(widths) / dbu, place)
                continue
            judge(layer0, net_name, current, min(widths) / dbu, place)

        # the rail model's current into each drop against the IR solve's current through its Via1 array
        model_sum = solve_sum = 0.0
        largest = None
        for (x, y), value in inflow.items():
            via = find_via(vias, cut_between(tech, RAIL_LAYER, "Metal2"), x, y)
            if via is None:
                fail(f"{net_name}: no Via1 array at the drop ({x / dbu}, {y / dbu})")
            model_sum += abs(value)
            solve_sum += via.current
            if largest is None or abs(abs(value) - via.current) > largest[0]:
                largest = (abs(abs(value) - via.current), x, y, abs(value), via.current)
        drop_lines.append(f"  {net_name}: {len(inflow)} drops, {1000 * model_sum:.2f} mA from the rail model against {1000 * solve_sum:.2f} mA"
                          f" in the IR file; largest difference {1e6 * largest[0]:.2f} uA at ({largest[1] / dbu}, {largest[2] / dbu})"
                          f" ({1e6 * largest[3]:.2f} uA against {1e6 * largest[4]:.2f} uA)")

        # vias: the current of all rows of an array, shared by its cuts
        arrays = {id(via): via for key, found in vias.items() for via in found}
        for via in arrays.values():
            if via.rows == 0:
                continue
            x0, y0, x1, y1 = via.box
            judge(via.cut, net_name, via.current, via.cuts, f"({(x0 + x1) / 2 / dbu}, {(y0 + y1) / 2 / dbu})")

    # report
    lines = [
        f"derating: 0.7 x 0.5 / 1.25 = {DERATE:.2f} of the DC limit in {os.path.basename(args.lef)}, at the workload's current",
        "(70% of half the LEF limit at 1.25 times peak current)",
        "",
        f"{'layer':<10} {'LEF limit':>12} {'allowed':>12} {'judged':>7} {'over':>5} {'worst':>13} {'size':>9} {'margin':>8}  net  place (um)",
    ]
    for layer in sorted(worst, key=lambda name: tech.findLayer(name).getNumber()):
        ratio, net_name, current, size, place = worst[layer]
        kind, value = limits[layer]
        unit = "mA/cut" if kind == "CUT" else "mA/um"
        shown = f"{size} cuts" if kind == "CUT" else f"{size:.3f} um"
        density = current * 1000 / size
        lines.append(
            f"{layer:<10} {value:>5.3g} {unit:<6} {DERATE * value:>5.3g} {unit:<6} {checked[layer]:>7} {over[layer]:>5}"
            f" {density:>6.3g} {unit:<6} {shown:>9} {100 * (1 - ratio):>7.1f}%  {net_name}  {place}"
        )
    lines.append("")
    lines.append(f"wire segments and via arrays over the derated limit: {sum(over.values())}")
    lines.append("")
    lines.append(f"{RAIL_LAYER} by source (judged):")
    for source in ("rail model", "IR file on the rails", "cell pins"):
        if source not in sources:
            fail(f"no {RAIL_LAYER} figure from the {source}")
        ratio, net_name, current, size, place = sources[source]
        lines.append(f"  {source:<22} {source_counts[source]:>8} judged, worst {current * 1e6:8.2f} uA over {size:.3f} um,"
                     f" {current * 1000 / size:.3g} mA/um, margin {100 * (1 - ratio):.1f}% on {net_name}, {place}")
    lines.append(f"{RAIL_LAYER} rails' current into their drops, the rail model against the IR file's Via1 arrays (not judged):")
    lines += drop_lines
    lines.append(f"{RAIL_LAYER} segments of the IR file off the rails (the solver's pin links, not judged):")
    for net_name in args.nets:
        if net_name in off_rail:
            ratio, current, size, place = off_rail[net_name]
            lines.append(f"  {net_name}: {off_rail_count[net_name]} segments, largest share of the derated limit"
                         f" {100 * ratio:.1f} ({current * 1e6:.2f} uA over {size:.3f} um) at {place}")
    lines += [f"MISS {miss}" for miss in misses]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("MISS ")))
    for miss in misses[:20]:
        print(f"MISS {miss}")

    if misses:
        fail(f"{len(misses)} rows match no metal or via of {args.odb}, the first: {misses[0]}")
    if not worst:
        fail("no segment was judged")
    if over:
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(over.items()))
        fail(f"{sum(over.values())} wire segments and via arrays above {DERATE:.2f} times the LEF limit ({layers})")
    print(f"PASS em: {sum(checked.values())} wire segments and via arrays within {DERATE:.2f} times the LEF limit,"
          f" least margin {100 * (1 - max(w[0] for w in worst.values())):.1f}%", flush=True)
    os._exit(0)


main()
