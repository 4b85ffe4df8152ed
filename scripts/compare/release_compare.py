"""Compare two builds' final layouts and sign-off runs in one rst table.

usage: openroad -python -no_splash scripts/compare/release_compare.py \
         --build "build P" <build folder> --build "build S" <build folder> --out <file.rst>

A build folder is the one that ``make signoff`` fills: flow/ with final.odb, reports/ and logs/, and
signoff/ with the sign-off run (segre_rmu/report.json) and the own checks' reports. Every figure comes
from those files; a missing file, figure or line stops the script with an error, never a blank.
Decap capacitance is the oxide-based estimate per cell that the route stage uses (an estimate).
"""
import argparse
import json
import os
import re

import odb

DECAP_PF = {"sg13g2_decap_8": 0.0479, "sg13g2_decap_4": 0.0240}
LEFT_OUT = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}


def fail(message):
    print(f"release_compare: {message}", flush=True)
    os._exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{where}: no line matches {pattern!r}")
    return match


def layout(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron2 = block.getDbUnitsPerMicron() ** 2
    counts = dict(cells=0, area=0.0, macro_area=0.0, delay=0, delay_area=0.0, spares=0, spare_area=0.0,
                  decap=0, decap_pf=0.0)
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        area = master.getWidth() * master.getHeight() / micron2
        if name in DECAP_PF:
            counts["decap"] += 1
            counts["decap_pf"] += DECAP_PF[name]
            continue
        if master.getType() in LEFT_OUT or "decap" in name:
            continue
        if master.isBlock():
            counts["macro_area"] += area
            continue
        counts["cells"] += 1
        counts["area"] += area
        if name.startswith("sg13g2_dlygate"):
            counts["delay"] += 1
            counts["delay_area"] += area
        if inst.getName().startswith("spare_"):
            counts["spares"] += 1
            counts["spare_area"] += area
    core = block.getCoreArea()
    counts["utilization"] = (counts["area"] + counts["macro_area"]) / (core.area() / micron2)
    return counts


def item(report, check, name):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry["name"] == name:
            return entry["text"]
    fail(f"sign-off report has no item {check}/{name}")


def figure(report, name):
    if name not in report["figures"]:
        fail(f"sign-off report has no figure {name}")
    return report["figures"][name]


def build_column(folder):
    report = json.loads(read(f"{folder}/signoff/segre_rmu/report.json"))
    cells = layout(f"{folder}/flow/final.odb")
    column = {}
    column["setup"] = f"{figure(report, 'setup_slack_func_slow_1p08V_125C_ns'):+.3f} ns"
    for mode in ("func", "shift"):
        worst = min(figure(report, f"hold_slack_{mode}_{corner}_ns")
                    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"))
        column[f"hold {mode}"] = f"{worst:+.3f} ns"
    column["delay"] = f"{cells['delay']:,}, {cells['delay_area']:,.0f} um2"
    column["spares"] = f"{cells['spares']:,}, {cells['spare_area']:,.0f} um2" if cells["spares"] else "none"
    column["decap"] = f"{cells['decap']:,}, {cells['decap_pf']:,.0f} pF" if cells["decap"] else "none"
    column["area"] = f"{cells['cells']:,} cells, {cells['area']:,.0f} um2"
    column["utilization"] = f"{cells['utilization']:.4f}"
    column["power"] = f"{figure(report, 'power_mw'):.2f} mW"
    ratio = read(f"{folder}/signoff/scripts_power_ratio/power_ratio.txt")
    column["idle"] = f"{float(search(r'^idle over dense standard-cell power: ([0-9.]+)', ratio, 'power_ratio.txt').group(1)):.1%}"
    rails = []
    for rail in ("VDD", "VSS"):
        text = item(report, "ir", f"drop/{rail}")
        match = search(r"^([0-9.]+) %.*?, ([0-9.]+) mV", text, f"ir drop/{rail}")
        rails.append(f"{rail} {float(match.group(1)):.3f}% ({match.group(2)} mV)")
    column["ir"] = ", ".join(rails)
    em = read(f"{folder}/signoff/scripts_em/em.txt")
    margins = [float(m) for m in re.findall(r"^\S+ .* (-?[0-9.]+)%  (?:VDD|VSS)  ", em, re.M)]
    if not margins:
        fail("em.txt: no layer line with a margin")
    over = int(search(r"^wire segments and via arrays over the derated limit: ([0-9]+)$", em, "em.txt").group(1))
    column["em"] = f"{min(margins):.1f}%" + (f", {over} over the derated limit (check fails)" if over else "")
    column["slew"] = f"{figure(report, 'clock_slew_ps'):.1f} ps"
    spreads = []
    for clock in ("clk", "hclk"):
        text = item(report, "clocks", f"port_skew/func/slow_1p08V_125C/{clock}")
        spreads.append(f"{clock} {float(search(r'^([0-9.]+) ns', text, f'port_skew {clock}').group(1)):.3f} ns")
    column["spread"] = ", ".join(spreads)
    times = []
    for stage in ("route", "eco"):
        text = read(f"{folder}/flow/logs/{stage}.time")
        times.append(f"{stage} {int(search(r'^' + stage + r': ([0-9]+) s$', text, f'{stage}.time').group(1)):,} s")
    column["time"] = ", ".join(times)
    return column


ROWS = [
    ("setup", "setup at slow, functional (sign-off)"),
    ("hold func", "hold, functional mode, worst corner (sign-off)"),
    ("hold shift", "hold, shift mode, worst corner (sign-off)"),
    ("delay", "delay cells (sg13g2_dlygate*), area"),
    ("spares", "spare cells, area"),
    ("decap", "decap cells, capacitance (estimate)"),
    ("area", "standard cells and area without fill, decap or taps"),
    ("utilization", "utilization (cells and macros over the core)"),
    ("power", "power on the workload at slow (sign-off)"),
    ("idle", "idle over dense standard-cell power (own check)"),
    ("ir", "static IR drop per rail (sign-off)"),
    ("em", "least EM margin (own check)"),
    ("slew", "worst clock-pin slew at typical (sign-off)"),
    ("spread", "port registers' farthest from the mean arrival at slow (sign-off)"),
    ("time", "route and eco stage time at 8 threads"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", nargs=2, action="append", metavar=("NAME", "FOLDER"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    columns = [(name, build_column(folder)) for name, folder in arguments.build]
    lines = [f".. written by scripts/compare/release_compare.py from the build folders of "
             f"{' and '.join(name for name, _ in columns)}", "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - figure"]
    lines += [f"     - {name}" for name, _ in columns]
    for key, label in ROWS:
        lines.append(f"   * - {label}")
        lines += [f"     - {column[key]}" for _, column in columns]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)


main()
