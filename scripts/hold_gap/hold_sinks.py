"""Where a stage's hold buffers sit: source and sink of each chain of hold buffers, by clock gating.

usage: openroad -python -no_splash scripts/hold_gap/hold_sinks.py <stage.odb> [<stage.odb> ...]

A chain is a run of cells named hold* (the names that repair_timing -hold gives), from the first one
whose input is not driven by another, to the pins it drives that are not hold buffers. The source is
the driver ahead of the chain (a flop's Q, a gate, or an input port); each sink is a flop pin (SCD is
the scan input, D the data input) or a gate's input. A flop's clock class is read by walking its CLK
net back through buffers to the first clock gate: 'fine' behind one of the synthesized fine gates,
'unit' behind a unit gate (*.u_gate.u_cell) alone, or the port's name when no gate is met. A chain
with several sinks counts a share to each. This reads connectivity only; no timing is computed here.
"""
import collections
import os
import sys

import odb


def fail(message):
    print(f"hold_sinks: {message}", flush=True)
    os._exit(1)


def is_hold(inst):
    return inst.getName().startswith("hold")


def is_flop(inst):
    return "dfrbp" in inst.getMaster().getName()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def clock_class(flop):
    return clock_gate(flop)[0]


# the flop's clock class and the clock gate (or port net) that it was traced to
def clock_gate(flop):
    term = flop.findITerm("CLK")
    net = term.getNet() if term else None
    for _ in range(64):
        if net is None:
            return "unclocked", None
        source = driver(net)
        if source is None:
            return "port " + net.getName(), net.getName()
        inst = source.getInst()
        if "gcp" in inst.getMaster().getName():
            return ("unit" if inst.getName().endswith("u_gate.u_cell") else "fine"), inst.getName()
        inputs = [t for t in inst.getITerms() if t.isInputSignal() and t.getNet() is not None]
        if not inputs:
            return "source " + inst.getMaster().getName(), inst.getName()
        net = inputs[0].getNet()
    fail(f"{flop.getName()}: clock path longer than 64 cells")


def unit(name):
    return name.replace("\\", "").split(".")[0]


def analyse(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    holds = [inst for inst in block.getInsts() if is_hold(inst)]
    classes = collections.Counter()
    hops = collections.Counter()
    heads = 0
    counted = 0
    for inst in holds:
        inputs = [t for t in inst.getITerms() if t.isInputSignal()]
        if len(inputs) != 1 or inputs[0].getNet() is None:
            fail(f"{inst.getName()}: not a one-input buffer with a net")
        ahead = driver(inputs[0].getNet())
        if ahead is not None and is_hold(ahead.getInst()):
            continue
        heads += 1
        stack, cells, sinks = [inst], 0, []
        while stack:
            cell = stack.pop()
            cells += 1
            for term in cell.getITerms():
                if term.isOutputSignal() and term.getNet() is not None:
                    for load in term.getNet().getITerms():
                        if load.isInputSignal():
                            (stack.append(load.getInst()) if is_hold(load.getInst()) else sinks.append(load))
        counted += cells
        if ahead is None:
            source, source_class = None, "input port"
        elif is_flop(ahead.getInst()):
            source, source_class = ahead.getInst(), clock_class(ahead.getInst())
        else:
            source, source_class = None, "gate " + ahead.getInst().getMaster().getName().replace("sg13g2_", "")
        if not sinks:
            classes[(source_class, "no sink", "")] += cells
            continue
        for load in sinks:
            target = load.getInst()
            if is_flop(target):
                key = (source_class, clock_class(target), load.getMTerm().getName())
                if source is not None:
                    hops["same unit" if unit(source.getName()) == unit(target.getName()) else "other unit"] += cells / len(sinks)
                    hops["same clock gate" if clock_gate(source)[1] == clock_gate(target)[1] else "other clock gate"] += cells / len(sinks)
            else:
                key = (source_class, "gate", target.getMaster().getName().replace("sg13g2_", ""))
            classes[key] += cells / len(sinks)
    if counted != len(holds):
        fail(f"{path}: {counted} cells in chains, {len(holds)} hold buffers")
    print(f"{path}: {len(holds)} hold buffers in {heads} chains")
    print(f"{'cells':>8}  {'source':<22} {'sink':<10} pin or gate")
    for (source_class, sink_class, pin), cells in sorted(classes.items(), key=lambda kv: -kv[1]):
        print(f"{cells:8.1f}  {source_class:<22} {sink_class:<10} {pin}")
    print("flop to flop: " + ", ".join(f"{name} {cells:.1f}" for name, cells in sorted(hops.items())))
    # every scan hop: the flop ahead of each SCD pin (through hold buffers), by clock gate
    scan = collections.Counter()
    buffered = collections.Counter()
    for target in block.getInsts():
        term = target.findITerm("SCD") if is_flop(target) else None
        if term is None or term.getNet() is None:
            continue
        ahead, through = driver(term.getNet()), 0
        while ahead is not None and is_hold(ahead.getInst()):
            through += 1
            inputs = [t for t in ahead.getInst().getITerms() if t.isInputSignal()]
            ahead = driver(inputs[0].getNet())
        if ahead is None or not is_flop(ahead.getInst()):
            key = ("from a lockup latch, tie or port", "")
        else:
            (source_class, source_gate), (target_class, target_gate) = clock_gate(ahead.getInst()), clock_gate(target)
            key = ("same clock gate" if source_gate == target_gate else "other clock gate", f"{source_class} to {target_class}")
        scan[key] += 1
        buffered[key] += through > 0
    print(f"{'hops':>8} {'with hold buffers':>18}  scan hop")
    for key, count in sorted(scan.items(), key=lambda kv: -kv[1]):
        print(f"{count:8d} {buffered[key]:18d}  {key[0]} {key[1]}")
    print()


if len(sys.argv) < 2:
    fail("no database named")
for argument in sys.argv[1:]:
    analyse(argument)
