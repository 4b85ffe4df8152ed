import argparse
import re

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--threads", default="8")
parser.add_argument("--reports", required=True)
parser.add_argument("--out-def", required=True)
args = parser.parse_args()

tech = Tech()
for lef in args.lef:
    tech.readLef(lef)
design = Design(tech)
design.readDef(args.def_file)
db = design.getDb()
block = design.getBlock()
patch = set(open(args.nets).read().split())

# the router's patches (RECT) are read from the def, since the wire decoder gives no rectangle to python
statement = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+RECT\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
in_nets = False
name = None
for line in open(args.def_file):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            name = start.group(1)
        for layer, x, y, x1, y1, x2, y2 in statement.findall(line):
            x, y = int(x), int(y)
            patches.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))

# every net but the patch's becomes special, with each routed shape as a special wire, so that the
# router sees it as fixed metal and can neither move nor rip it up. the shapes take a wire shape
# type other than NONE, because the router extends a NONE wire by half its width at both ends,
# which made held wires 0.1 um too long and left spacing faults that no route could clear.
held = 0
shapes = 0
rectangles = 0
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.isSpecial() or net.getName() in patch:
        continue
    wire = net.getWire()
    if wire is not None:
        swire = odb.dbSWire.create(net, "ROUTED")
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    x, y = shape.getViaXY()
                    odb.dbSBox.create(swire, via, x, y, "COREWIRE")
                else:
                    odb.dbSBox.create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                      shape.yMax(), "COREWIRE")
                shapes += 1
        for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
            odb.dbSBox.create(swire, db.getTech().findLayer(layer), x1, y1, x2, y2, "COREWIRE")
            rectangles += 1
        odb.dbWire.destroy(wire)
    net.setSpecial()
    held += 1

unmatched = sum(len(rects) for name, rects in patches.items() if name not in patch and block.findNet(name) is None)
if unmatched:
    raise SystemExit(f"hold: {unmatched} router patches belong to no net of the database")
missing = [name for name in patch if block.findNet(name) is None]
if missing:
    raise SystemExit(f"hold: patch nets missing from the def: {' '.join(sorted(missing))}")
unmatched = sum(len(rects) for name, rects in patches.items() if block.findNet(name) is None)
if unmatched:
    raise SystemExit(f"eco route: {unmatched} router patches belong to no net of the database")
print(f"eco route: {held} nets held as special wiring ({shapes} shapes, {rectangles} patches), {len(patch)} patch nets to route")
regular = {net.getName() for net in block.getNets() if not net.isSpecial()}
if regular != patch:
    raise SystemExit(f"eco route: regular nets are not the patch nets: {sorted(regular ^ patch)}")


def tcl(command):
    print(f"eco route: {command}")
    design.evalTclString(command)


reports = args.reports
tcl(f"set_thread_count {args.threads}")
tcl("set_routing_layers -signal Metal2-Metal5")
for layer, adjustment in (("Metal2", 0.65), ("Metal3", 0.5), ("Metal4", 0.15), ("Metal5", 0.15)):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl(f"global_route -congestion_report_file {reports}/eco_rev2_congestion.rpt -verbose")

# no diode round: a diode would add a cell to the base layers, so a net over the antenna ratio has
# to be routed again by the router's own repair
tcl(f"detailed_route -output_drc {reports}/eco_rev2_drc.rpt -verbose 1")
design.writeDef(args.out_def)
tcl(f"tee -quiet -file {reports}/eco_rev2_antennas.txt {{check_antennas -verbose}}")
markers = int(design.evalTclString("detailed_route_num_drvs"))
antenna_nets = int(design.evalTclString("check_antennas"))
routed = design.evalTclString("design_is_routed") == "1"
summary = f"patch nets        {len(patch)}\nheld nets         {held}\nrouter markers    {markers}\nantenna nets      {antenna_nets}\nrouted            {int(routed)}\n"
open(f"{reports}/eco_rev2_route.txt", "w").write(summary)
print(summary)
if markers or antenna_nets or not routed:
    raise SystemExit(f"eco route: {markers} router markers, {antenna_nets} antenna nets, routed {routed}")
