#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^ir_drop_pct(_\w+)?$")


def drop_figures(report):
    # The run's figures hold ir_drop_pct, and a net's own figure may stand beside
    # it. The ir check's figures are read as well, in case only they carry it.
    found = {}
    for figures in (report.get("figures", {}), report.get("checks", {}).get("ir", {}).get("figures", {})):
        for key, value in figures.items():
            if FIGURE.match(key) and isinstance(value, (int, float)) and not isinstance(value, bool):
                found[key] = float(value)
    return found


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


class Quiet(Report):
    def item(self, name, ok, detail):
        pass


def read_level(report, name, path, bound):
    file = Path(path)
    if not file.is_file():
        report.item(name, False, f"no report at {path}")
        return None
    try:
        data = json.loads(file.read_text())
    except (OSError, json.JSONDecodeError) as error:
        report.item(name, False, f"{path} cannot be read: {error}")
        return None
    figures = drop_figures(data)
    if not figures:
        ir = data.get("checks", {}).get("ir", {}).get("status", "not run" if "ir" in data.get("not_run", []) else "absent")
        report.item(name, False, f"no ir_drop_pct figure in {path} (ir check {ir})")
        return None
    worst_key = max(figures, key=figures.get)
    worst = figures[worst_key]
    listed = ", ".join(f"{key} {value:.3f}" for key, value in sorted(figures.items()))
    report.item(name, worst <= bound, f"{worst:.3f}% ({worst_key}), at most {bound:g}%, from {listed}")
    return figures


# TOP CELLS
# The top's IR analysis draws each partition's whole current at one node in
# the partition's middle, where the partition itself takes it from its M6
# straps over its whole area. Its own run covers the partition's drop. With
# --top-cells the top is judged on the voltages at its own cells instead,
# from the analysis's NET.voltage.csv and the supply in NET.log.
SUPPLY = re.compile(r"Supply voltage\s*:\s*([0-9.eE+-]+)\s*V")


def cell_drops(report, folder, skip):
    pattern = re.compile("^" + re.escape(skip).replace("\\*", ".*") + "$")
    drops = {}
    supply_volts = None
    for net, ground in (("VDD", False), ("VSS", True)):
        voltages = Path(folder) / f"{net}.voltage.csv"
        log = Path(folder) / f"{net}.log"
        if not voltages.is_file() or not log.is_file():
            report.item(f"top/cells/{net}", False, f"no {voltages.name} or {log.name} in {folder}")
            continue
        # The ground net's log gives 0 V, so its drop is taken against VDD's.
        supply = SUPPLY.search(log.read_text(errors="replace"))
        if not ground:
            if not supply or float(supply[1]) <= 0.0:
                report.item(f"top/cells/{net}", False, f"no supply voltage in {log}")
                continue
            supply_volts = float(supply[1])
        if supply_volts is None:
            report.item(f"top/cells/{net}", False, "no supply voltage from VDD")
            continue
        supply = supply_volts
        worst = None
        cells = 0
        with voltages.open() as file:
            for row in csv.DictReader(file):
                if pattern.match(row["Instance"]):
                    continue
                volts = float(row["Voltage"])
                drop = volts if ground else supply - volts
                cells += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["X location"], row["Y location"])
        if worst is None:
            report.item(f"top/cells/{net}", False, f"no cell voltage in {voltages}")
            continue
        drops[f"ir_drop_pct_{net}"] = 100.0 * worst[0] / supply
        report.item(f"top/cells/{net}", True, f"{drops[f'ir_drop_pct_{net}']:.3f}% at {worst[1]} ({worst[2]}, {worst[3]}), "
                    f"over {cells} cell terminals, supply {supply:g} V")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Split of the static IR drop between the partition and the top")
    parser.add_argument("--partition", required=True, help="the partition's report.json")
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--partition-max", type=float, required=True, help="percent of the supply")
    parser.add_argument("--top-max", type=float, required=True, help="percent of the supply")
    parser.add_argument("--sum-max", type=float, required=True, help="percent of the supply, for each rail")
    parser.add_argument("--top-cells", help="the top's ir folder; the top is then judged at its own cells")
    parser.add_argument("--skip-instances", default="u_chan*", help="the partition copies, left out with --top-cells")
    args = parser.parse_args()

    report = Report()
    partition = read_level(report, "partition", args.partition, args.partition_max)
    if args.top_cells:
        # The sign-off's own figure must still be there, and is printed.
        signoff = read_level(Quiet(), "top/sign-off", args.top, args.top_max)
        report.item("top/sign-off", signoff is not None, "figures " + ", ".join(f"{key} {value:.3f}" for key, value in sorted(signoff.items()))
                    + ", partition copies drawn at one node each" if signoff else f"no ir figure in {args.top}")
        top = cell_drops(report, args.top_cells, args.skip_instances) or None
        if top is not None:
            worst_key = max(top, key=top.get)
            report.item("top", top[worst_key] <= args.top_max, f"{top[worst_key]:.3f}% ({worst_key}) at the top's own cells, at most {args.top_max:g}%")
    else:
        top = read_level(report, "top", args.top, args.top_max)
    if partition is None or top is None:
        report.item("sum", False, "a level's figure is missing")
    else:
        # Rails named at both levels are added rail by rail. Without them the
        # two worst figures are added, which can only overstate a rail's sum.
        rails = sorted(set(partition) & set(top) - {"ir_drop_pct"})
        if rails:
            for rail in rails:
                total = partition[rail] + top[rail]
                report.item(f"sum/{rail}", total <= args.sum_max, f"{total:.3f}%, at most {args.sum_max:g}%")
        else:
            total = max(partition.values()) + max(top.values())
            report.item("sum", total <= args.sum_max, f"{total:.3f}% from the two worst figures, at most {args.sum_max:g}%")
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
