"""Spacing of wide TopMetal2 lines on a database: the kit's rule TM2.bR.

The rule asks for 5.0 um between TopMetal2 lines where at least one line is
wider than 5.0 um and the two run side by side for more than 50.0 um. The
sign-off command's DRC does not show this rule on this block, so this check
stands in for it.

Every TopMetal2 rectangle of the database is read: supply wires and the
TopMetal2 parts of their vias, signal wires, pin shapes and the geometry of
every instance's master. Each pair of rectangles that face each other across
a gap is judged: the run is the length over which their projections overlap,
and a rectangle is wide when its narrow side is over 5.0 um. A line drawn as
several rectangles would be judged piece by piece and a long run could be
missed, so two rectangles of one net that touch or overlap without one
holding the other fail the check as a shape it can't judge. A signal via
into TopMetal2 fails it the same way. Exit 0 only on no violation.
"""

import argparse
import os

import odb

LAYER = "TopMetal2"
SPACE = 5.0
WIDE = 5.0
RUN = 50.0


def fail(message):
    print(f"FAIL tm2-spacing: {message}", flush=True)
    os._exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.odb):
        fail(f"{args.odb} is missing")
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, args.odb)
    except Exception as error:  # a database that can't be read is a failed check
        fail(f"{args.odb} can't be read: {error}")
    chip = db.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{args.odb} holds no block")
    dbu = block.getDbUnitsPerMicron()
    if db.getTech().findLayer(LAYER) is None:
        fail(f"the technology has no layer {LAYER}")

    rects = []  # (x0, y0, x1, y1, owner)
    counts = {"supply wires": 0, "supply vias": 0, "signal wires": 0, "pins": 0, "instances": 0,
              "signal shapes read": 0}
    for net in block.getNets():
        name = net.getName()
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia():
                    if box.getTechLayer().getName() == LAYER:
                        rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), name))
                        counts["supply wires"] += 1
                    continue
                definition = box.getBlockVia() or box.getTechVia()
                x, y = box.getViaXY()
                for part in definition.getBoxes():
                    if part.getTechLayer() is not None and part.getTechLayer().getName() == LAYER:
                        rects.append((x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax(), name))
                        counts["supply vias"] += 1
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            path = odb.dbWirePath()
            path_shape = odb.dbWirePathShape()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        if via is None or LAYER in (via.getTopLayer().getName(), via.getBottomLayer().getName()):
                            fail(f"net {name} has a via into {LAYER}, which this check can't judge")
                        continue
                    counts["signal shapes read"] += 1
                    if shape.getTechLayer().getName() == LAYER:
                        rects.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), name))
                        counts["signal wires"] += 1
        for bterm in net.getBTerms():
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() is not None and box.getTechLayer().getName() == LAYER:
                        rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), name))
                        counts["pins"] += 1
    for inst in block.getInsts():
        master = inst.getMaster()
        boxes = list(master.getObstructions())
        owners = ["obstruction of " + inst.getName()] * len(boxes)
        for mterm in master.getMTerms():
            iterm = inst.findITerm(mterm.getName())
            net = iterm.getNet() if iterm else None
            for mpin in mterm.getMPins():
                for box in mpin.getGeometry():
                    boxes.append(box)
                    owners.append(net.getName() if net else f"{inst.getName()}/{mterm.getName()}")
        transform = inst.getTransform()
        for box, owner in zip(boxes, owners):
            layer = box.getTechLayer()
            if layer is None or layer.getName() != LAYER:
                continue
            rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
            transform.apply(rect)
            rects.append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax(), owner))
            counts["instances"] += 1
    if not rects:
        fail(f"{args.odb} has no {LAYER} shape")

    def um(value):
        return value / dbu

    violations = []
    unjudged = []
    worst = None  # least gap over the pairs that the rule applies to
    judged = 0
    rects.sort()
    for i, a in enumerate(rects):
        ax0, ay0, ax1, ay1, an = a
        for b in rects[i + 1:]:
            bx0, by0, bx1, by1, bn = b
            if bx0 - ax1 >= SPACE * dbu:
                break  # sorted by x0: every later rectangle is at least SPACE to the east
            gap_x = max(bx0 - ax1, ax0 - bx1)
            gap_y = max(by0 - ay1, ay0 - by1)
            if gap_x <= 0 and gap_y <= 0:
                holds = (ax0 <= bx0 and ay0 <= by0 and ax1 >= bx1 and ay1 >= by1) or \
                        (bx0 <= ax0 and by0 <= ay0 and bx1 >= ax1 and by1 >= ay1)
                if an == bn and not holds:
                    unjudged.append((a, b))
                continue
            if gap_x > 0 and gap_y > 0:
                continue  # corner to corner: no run
            gap, run = (gap_x, min(ay1, by1) - max(ay0, by0)) if gap_x > 0 else (gap_y, min(ax1, bx1) - max(ax0, bx0))
            wide = min(ax1 - ax0, ay1 - ay0) > WIDE * dbu or min(bx1 - bx0, by1 - by0) > WIDE * dbu
            if not wide or run <= RUN * dbu:
                continue
            judged += 1
            if worst is None or gap < worst[0]:
                worst = (gap, run, a, b)
            if gap < SPACE * dbu:
                violations.append((gap, run, a, b))

    def where(r):
        return f"{r[4]} ({um(r[0]):.2f}, {um(r[1]):.2f})-({um(r[2]):.2f}, {um(r[3]):.2f})"

    lines = [f"database       {args.odb}",
             f"rule           TM2.bR: {SPACE} um beside a line wider than {WIDE} um over a run of more than {RUN} um",
             f"rectangles     {len(rects)} on {LAYER}: "
             + ", ".join(f"{v} from {k}" for k, v in counts.items() if k != "signal shapes read"),
             f"signal shapes  {counts['signal shapes read']} wire shapes read on every layer",
             f"pairs judged   {judged} (a wide rectangle and a run over {RUN} um)"]
    if worst:
        lines.append(f"least gap      {um(worst[0]):.2f} um over {um(worst[1]):.2f} um, {where(worst[2])} and {where(worst[3])}")
    for gap, run, a, b in violations[:20]:
        lines.append(f"violation      {um(gap):.2f} um over {um(run):.2f} um: {where(a)} and {where(b)}")
    for a, b in unjudged[:20]:
        lines.append(f"can't judge    {where(a)} and {where(b)} touch without one holding the other")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if unjudged:
        fail(f"{len(unjudged)} pairs of touching {LAYER} rectangles of one net can't be judged")
    if violations:
        fail(f"{len(violations)} pairs of {LAYER} lines closer than {SPACE} um over a run of more than {RUN} um")
    if judged == 0:
        fail(f"no pair of {LAYER} rectangles that the rule applies to")
    print(f"PASS tm2-spacing: {judged} pairs, least gap {um(worst[0]):.2f} um, at least {SPACE} um", flush=True)


if __name__ == "__main__":
    main()
