import argparse
import re

import odb

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--routed", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out-odb", required=True)
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.odb)
block = db.getChip().getBlock()
tech = db.getTech()

scratch = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(scratch, lef)
odb.read_def(scratch.getTech(), args.routed)
routed = scratch.getChip().getBlock()
patch = open(args.nets).read().split()

# the router's patches (RECT) come from the def in their order, since the wire decoder gives no
# rectangle to python
statement = re.compile(r"(?:ROUTED|NEW)\s+\w+\s+\([^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")
patches = {}
in_nets = False
name = None
for line in open(args.routed):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets:
        start = re.match(r"\s*-\s+(\S+)", line)
        if start:
            name = start.group(1)
        if name in patch:
            patches.setdefault(name, []).extend(tuple(int(value) for value in rect) for rect in statement.findall(line))


def block_via(via):
    found = block.findVia(via.getName())
    if found is None:
        found = odb.dbVia.copy(block, via)
    return found


# each patch net's wire is decoded from the scratch routing and encoded again in the patched
# database, point by point, so that no other net is touched
decoder = odb.dbWireDecoder()
encoder = odb.dbWireEncoder()
for name in patch:
    source = routed.findNet(name).getWire()
    target = block.findNet(name)
    if source is None or target is None:
        raise SystemExit(f"splice: {name} is not routed or not in the database")
    if target.getWire() is not None:
        raise SystemExit(f"splice: {name} still has wires in the database")
    wire = odb.dbWire.create(target)
    decoder.begin(source)
    encoder.begin(wire)
    rectangles = list(patches.get(name, []))
    junctions = {}
    layer = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            layer = tech.findLayer(decoder.getLayer().getName())
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            junctions[decoder.getJunctionId()] = encoder.addVia(block_via(decoder.getVia()))
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rectangles.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise SystemExit(f"splice: {name}: opcode {opcode} is not copied")
    encoder.end()
    if rectangles:
        raise SystemExit(f"splice: {name}: {len(rectangles)} router patches left over")
    if wire.getLength() != source.getLength() or wire.count() != source.count():
        raise SystemExit(f"splice: {name}: the copy differs from the routed wire")

odb.write_db(db, args.out_odb)
print(f"splice: wires of {len(patch)} patch nets copied into {args.out_odb}")
