import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="sign-off folder of the base: report.json of its run")
parser.add_argument("--base-checks", required=True, help="folder of the base's own check reports")
parser.add_argument("--eco", required=True)
parser.add_argument("--eco-checks", required=True)
parser.add_argument("--record", required=True, help="eco/report.py's comparison of the two layouts")
parser.add_argument("--mapping", required=True)
parser.add_argument("--names", nargs=2, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"compare: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return open(path).read()


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{where}: no line matches {pattern}")
    return match


def figure(report, name):
    if name not in report["figures"]:
        fail(f"{report['name']}: no figure {name}")
    return report["figures"][name]


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    fail(f"{report['name']}: no item {check}/{name}")


def column(run, checks):
    report = json.loads(read(f"{run}/report.json"))
    values = {"verdict": report["verdict"]}
    values["setup"] = f"{figure(report, 'setup_slack_func_slow_1p08V_125C_ns'):+.3f} ns"
    for mode in ("func", "shift"):
        worst = min(figure(report, f"hold_slack_{mode}_{corner}_ns")
                    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"))
        values[f"hold {mode}"] = f"{worst:+.3f} ns"
    values["power"] = f"{figure(report, 'power_mw'):.2f} mW"
    ratio = read(f"{checks}/scripts_power_ratio/power_ratio.txt")
    values["idle"] = f"{float(search(r'^idle over dense standard-cell power: ([0-9.]+)', ratio, 'power_ratio.txt').group(1)):.1%}"
    for rail in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{rail}")
        match = search(r"^([0-9.]+) %.*?, ([0-9.]+) mV", text, f"ir drop/{rail}")
        values[f"ir {rail}"] = f"{float(match.group(1)):.3f}% ({match.group(2)} mV)"
    em = read(f"{checks}/scripts_em/em.txt")
    margins = [float(value) for value in re.findall(r"^\S+ .* (-?[0-9.]+)%  (?:VDD|VSS)  ", em, re.M)]
    if not margins:
        fail("em.txt: no layer line with a margin")
    values["em"] = f"{min(margins):.1f}%"
    utilization = read(f"{checks}/scripts_utilization/utilization.txt")
    values["utilization"] = search(r"^utilization +([0-9]\.[0-9]{4})", utilization, "utilization.txt").group(1)
    for check in ("drc", "lvs", "frozen"):
        values[check] = report["checks"].get(check, {}).get("status", "not run")
    values["drc"] += ", " + item(report, "drc", "deck").split(";")[0]
    for name in ("nets_rerouted", "cells_added", "cells_removed", "cells_moved", "cells_resized"):
        values[name] = str(report["figures"].get(name, "n/a"))
    return values


base = column(args.base, args.base_checks)
eco = column(args.eco, args.eco_checks)
record = read(args.record)
mapping = json.loads(read(args.mapping))
layers = re.findall(r"^  (\w+)\s+(\d+)\s+(\d+)$", record.split("layers whose shapes changed")[1].split("\n\n")[0], re.M)
if not layers:
    fail(f"{args.record}: no changed layer")
base["spares"] = "none of 1,280"
groups = sorted({int(entry["spare"].split("_")[1]) for entry in mapping})
eco["spares"] = f"{len(mapping)} of 1,280, in groups {', '.join(str(group) for group in groups)}"
base["masks"] = "none"
eco["masks"] = ", ".join(layer for layer, _, _ in layers)

rows = [
    ("verdict", "sign-off verdict"),
    ("setup", "setup at slow, functional"),
    ("hold func", "hold, functional mode, worst corner"),
    ("hold shift", "hold, shift mode, worst corner"),
    ("spares", "spare cells used"),
    ("nets_rerouted", "nets rerouted (frozen)"),
    ("cells_added", "cells added, removed, moved, resized (frozen)"),
    ("masks", "masks changed"),
    ("power", "power on the workload at slow"),
    ("idle", "idle over dense standard-cell power (own check)"),
    ("ir VDD", "static IR drop, VDD"),
    ("ir VSS", "static IR drop, VSS"),
    ("em", "least EM margin (own check)"),
    ("utilization", "utilization (own check)"),
    ("drc", "DRC"),
    ("lvs", "LVS"),
]
for values in (base, eco):
    values["cells_added"] = ", ".join(values[name] for name in ("cells_added", "cells_removed", "cells_moved",
                                                                  "cells_resized"))
lines = [f".. written by eco/compare.py from the sign-off runs and own checks of {args.names[0]} and {args.names[1]}",
         "", ".. list-table::", "   :header-rows: 1", "", "   * - figure", f"     - {args.names[0]}",
         f"     - {args.names[1]}"]
for key, label in rows:
    lines += [f"   * - {label}", f"     - {base[key]}", f"     - {eco[key]}"]
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
