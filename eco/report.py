import argparse
import collections
import json
import re

parser = argparse.ArgumentParser()
parser.add_argument("--base-def", required=True)
parser.add_argument("--eco-def", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--mapping", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def sections(path):
    """each section of a def, and each net's text within NETS and SPECIALNETS"""
    text = {}
    nets = {"NETS": {}, "SPECIALNETS": {}}
    current = None
    name = None
    for line in open(path):
        head = re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS|VIAS|BLOCKAGES|ROWS|TRACKS|DIEAREA|NONDEFAULTRULES)\b", line)
        if head and not line.startswith("END"):
            current = head.group(1)
            text.setdefault(current, [])
            continue
        if current and line.startswith("END " + current):
            current = None
            continue
        if current in nets:
            start = re.match(r"\s*-\s+(\S+)", line)
            if start:
                name = start.group(1)
                nets[current][name] = []
            nets[current][name].append(line.strip())
        elif current:
            text[current].append(line)
    return text, nets


def via_layers(tech_lef, defs):
    layers = {}
    name = None
    for line in open(tech_lef):
        match = re.match(r"\s*VIA\s+(\S+)", line, re.I)
        if match:
            name = match.group(1)
            layers[name] = set()
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line, re.I)
        if match and name:
            layers[name].add(match.group(1))
        if re.match(r"\s*END\s+" + re.escape(name or "-") + r"\s*$", line, re.I):
            name = None
    for lines in defs:
        name = None
        for line in lines:
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1)
                layers[name] = set()
            for layer in re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\S+)", line):
                layers[name].add(layer)
            match = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", line)
            if match:
                layers[name].update(match.groups())
    return layers


def shapes(lines, vias):
    """each routed shape of a net as (layer, statement), counted"""
    counted = collections.Counter()
    for line in lines:
        for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b|\+\s*FIXED\b", line)[1:]:
            statement = statement.strip().rstrip(";").strip()
            words = statement.split()
            if not words:
                continue
            layer = words[0]
            body = " ".join(words[1:])
            points = re.findall(r"\([^)]*\)", body)
            rest = re.sub(r"\([^)]*\)", "", body).split()
            if len(points) > 1 or "RECT" in rest or not rest:
                counted[(layer, statement)] += 1
            for word in rest:
                if word in vias:
                    for via_layer in vias[word]:
                        counted[(via_layer, statement)] += 1
    return counted


base_text, base_nets = sections(args.base_def)
eco_text, eco_nets = sections(args.eco_def)
vias = via_layers(args.tech_lef, [base_text.get("VIAS", []), eco_text.get("VIAS", [])])
patch = set(open(args.nets).read().split())
mapping = json.load(open(args.mapping))

out = []
out.append("sections")
for section in sorted((set(base_text) | set(eco_text)) - set(base_nets)):
    state = "equal" if base_text.get(section) == eco_text.get(section) else "DIFFERENT"
    out.append(f"  {section:16} {state}")
special = "equal" if base_nets["SPECIALNETS"] == eco_nets["SPECIALNETS"] else "DIFFERENT"
out.append(f"  {'SPECIALNETS':16} {special}")
added = sorted(set(eco_nets["NETS"]) - set(base_nets["NETS"]))
removed = sorted(set(base_nets["NETS"]) - set(eco_nets["NETS"]))
out.append(f"  {'NETS':16} {len(added)} added, {len(removed)} removed {' '.join(removed)}")

changed = []
layers = collections.defaultdict(lambda: [0, 0])
for name in sorted(set(base_nets["NETS"]) | set(eco_nets["NETS"])):
    before = base_nets["NETS"].get(name, [])
    after = eco_nets["NETS"].get(name, [])
    if before[1:] == after[1:] and before[:1] == after[:1]:
        continue
    changed.append(name)
    old = shapes(before, vias)
    new = shapes(after, vias)
    for (layer, _), count in (old - new).items():
        layers[layer][0] += count
    for (layer, _), count in (new - old).items():
        layers[layer][1] += count
clock = [name for name in changed if any("USE CLOCK" in line for line in eco_nets["NETS"].get(name, []))]
outside = sorted(set(changed) - patch)
out.append("")
out.append(f"nets whose connections or wiring changed: {len(changed)}")
out.append(f"  of them clock nets: {len(clock)} {' '.join(clock)}")
out.append(f"  outside the patch's net list: {len(outside)} {' '.join(outside)}")
out.append(f"  patch nets left unchanged: {len(patch - set(changed))} {' '.join(sorted(patch - set(changed)))}")
out.append("")
out.append("layers whose shapes changed (shapes removed, shapes added)")
for layer in sorted(layers):
    out.append(f"  {layer:10} {layers[layer][0]:5} {layers[layer][1]:5}")

lengths = {}
for name in patch:
    total = 0
    for line in eco_nets["NETS"].get(name, []):
        for statement in re.split(r"\bNEW\b|\+\s*ROUTED\b", line)[1:]:
            statement = re.sub(r"RECT\s*\([^)]*\)", "", statement)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", statement)
            x0 = y0 = None
            for x, y in points:
                x = x0 if x == "*" else int(x)
                y = y0 if y == "*" else int(y)
                if x0 is not None:
                    total += abs(x - x0) + abs(y - y0)
                x0, y0 = x, y
    lengths[name] = total / 1000.0
out.append("")
out.append("mapping of the correction")
out.append(f"  {'net':24} {'kind':6} {'spare':12} {'x um':>9} {'y um':>9} {'wire um':>8}  loads")
for entry in mapping:
    out.append(f"  {entry['output']:24} {entry['kind']:6} {entry['spare']:12} {entry['x_um']:9.2f} {entry['y_um']:9.2f} "
               f"{lengths.get(entry['output'], 0):8.1f}  {' '.join(entry['feeds'])}")
out.append("")
out.append("routed length of every patch net (um)")
for name in sorted(patch):
    out.append(f"  {name:24} {lengths[name]:8.1f}")
open(args.out, "w").write("\n".join(out) + "\n")
print("\n".join(out))
if outside or clock:
    raise SystemExit("report: wiring changed outside the patch")
