import argparse
import json

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--correction", required=True)
parser.add_argument("--out-odb", required=True)
parser.add_argument("--out-def", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--mapping", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
correction = json.load(open(args.correction))


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def pin(reference):
    name, term = reference.rsplit("/", 1)
    inst = block.findInst(name)
    if inst is None:
        raise SystemExit(f"patch: no instance {name}")
    iterm = inst.findITerm(term)
    if iterm is None:
        raise SystemExit(f"patch: no pin {reference}")
    return iterm


def centre_of(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return centre(iterm.getInst())
    for bterm in net.getBTerms():
        return centre_of(bterm)
    raise SystemExit(f"patch: net {net.getName()} has no driver")


# base nets that the correction reads, taken before any pin moves
base_nets = {}
for gate in correction["gates"]:
    for source in gate["inputs"].values():
        if source.startswith("@"):
            net = pin(source[1:]).getNet()
        elif source in correction["taps"]:
            net = block.findNet(source)
        else:
            continue
        if net is None:
            raise SystemExit(f"patch: {source} has no net")
        base_nets[source] = net
for reference in correction["pins"]:
    base_nets["@" + reference] = pin(reference).getNet()

# free spares near the ahb slave's pins: every input on a spare tie net, the output open
ahb_pins = [driver(bterm.getNet()) if bterm.getIoType() == "OUTPUT" else centre_of(bterm)
            for bterm in block.getBTerms() if bterm.getName().startswith("h") and bterm.getName() != "hclk"]
pin_centre = (sum(point[0] for point in ahb_pins) // len(ahb_pins), sum(point[1] for point in ahb_pins) // len(ahb_pins))
radius = correction["spare_radius_um"] * dbu
free = {}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_") or "_tie_" in name:
        continue
    if distance(centre(inst), pin_centre) > radius:
        continue
    inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
    tied = all(iterm.getNet() is not None and "_low_" in iterm.getNet().getName() for iterm in inputs)
    open_output = all(iterm.getNet() is None for iterm in outputs)
    if tied and open_output:
        free.setdefault(inst.getMaster().getName(), []).append(inst)
for kind in free.values():
    kind.sort(key=lambda inst: inst.getName())

# the flops that each gate feeds, through the rest of the correction
feeds = {gate["output"]: set() for gate in correction["gates"]}
for reference, output in correction["pins"].items():
    feeds[output].add(reference)
for gate in reversed(correction["gates"]):
    for source in gate["inputs"].values():
        if source in feeds:
            feeds[source] |= feeds[gate["output"]]

# each gate goes to the free spare of its kind that is nearest its sources and the flops it feeds
placed = {}
mapping = []
for gate in correction["gates"]:
    master = correction["kinds"][gate["kind"]]
    sources = []
    for source in gate["inputs"].values():
        sources.append(placed[source] if source in placed else driver(base_nets[source]))
    loads = [centre(pin(reference).getInst()) for reference in sorted(feeds[gate["output"]])]
    candidates = free.get(master, [])
    if not candidates:
        raise SystemExit(f"patch: no free {master} within {correction['spare_radius_um']} um of the ahb pins")
    spare = min(candidates, key=lambda inst: (sum(distance(centre(inst), point) for point in sources + loads),
                                              inst.getName()))
    candidates.remove(spare)
    placed[gate["output"]] = centre(spare)
    mapping.append({"output": gate["output"], "kind": gate["kind"], "spare": spare.getName(), "master": master,
                    "x_um": spare.getLocation()[0] / dbu, "y_um": spare.getLocation()[1] / dbu,
                    "inputs": gate["inputs"], "feeds": sorted(feeds[gate["output"]])})

# netlist edits: spare inputs leave their tie nets for the correction's nets, the outputs drive
# new nets, and the changed flops' d pins take the correction's outputs
patch_nets = set()


def net_for(source):
    if source in base_nets:
        return base_nets[source]
    net = block.findNet(source)
    if net is None:
        net = odb.dbNet.create(block, source)
    return net


for entry in mapping:
    spare = block.findInst(entry["spare"])
    spare.setDoNotTouch(False)
    for term, source in entry["inputs"].items():
        iterm = spare.findITerm(term)
        tie = iterm.getNet()
        tie.setDoNotTouch(False)
        iterm.disconnect()
        patch_nets.add(tie)
        net = net_for(source)
        iterm.connect(net)
        patch_nets.add(net)
    output = [iterm for iterm in spare.getITerms() if iterm.isOutputSignal()][0]
    net = net_for(entry["output"])
    output.connect(net)
    patch_nets.add(net)
for reference, source in correction["pins"].items():
    iterm = pin(reference)
    patch_nets.add(iterm.getNet())
    iterm.disconnect()
    net = net_for(source)
    iterm.connect(net)
    patch_nets.add(net)
for net in patch_nets:
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
        raise SystemExit(f"patch: {net.getName()} is a supply or clock net")
for net in block.getNets():
    if net.getName().startswith("spare_") and "_low_" in net.getName() and net in patch_nets:
        net.setDoNotTouch(True)

# the patch nets are routed again from scratch, everything else keeps its wires
for net in patch_nets:
    wire = net.getWire()
    if wire is not None:
        odb.dbWire.destroy(wire)

odb.write_db(db, args.out_odb)
odb.write_def(block, args.out_def)
with open(args.nets, "w") as file:
    for name in sorted(net.getName() for net in patch_nets):
        file.write(name + "\n")
with open(args.mapping, "w") as file:
    json.dump(mapping, file, indent=1)
print(f"patch: {len(mapping)} spares connected, {len(patch_nets)} nets to route")
for entry in mapping:
    print(f"patch: {entry['output']:24} {entry['kind']:6} {entry['spare']:12} {entry['x_um']:9.2f} {entry['y_um']:9.2f}")
