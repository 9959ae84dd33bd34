#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import clock_insertion

PARTITION = "ime_channel"
TOP = "oxlip_ime"
LEVELS = (PARTITION, TOP)
COPIES = 8
CORNERS = ("SS", "FF")

# The top has no global route stage of its own: its route stage routes
# globally, repairs and routes in detail, and eco is its hold round.
STAGES = {
    PARTITION: ("floorplan", "global_place", "place", "clock", "global_route", "route", "hold", "final"),
    TOP: ("floorplan", "global_place", "place", "clock", "route", "eco", "final"),
}
FIRST_TREE_STAGE = "clock"

# NAME FAMILIES
# The names that the flow's repairs and scripts give to the cells they add.
# Everything else comes from the synthesized netlist.
FAMILIES = (
    ("hold_pad", re.compile(r"hold_pad\d*$")),
    ("hold", re.compile(r"hold\d+$")),
    ("clkbuf", re.compile(r"clkbuf_")),
    ("sram_clock_buffer", re.compile(r".+_clock_buffer\d*$")),
    ("clock_trunk", re.compile(r"clock_(root|centre|half\d|pair\d|pin\d|tap\d|fabric_tap\d)(_feed|_delay\d+)?$")),
    ("rebuffer", re.compile(r"rebuffer\d+$")),
    ("load_slew", re.compile(r"load_slew\d+$")),
    ("max_length", re.compile(r"max_length\d+$")),
    ("input", re.compile(r"input\d+$")),
    ("output", re.compile(r"output\d+$")),
    ("port_buffer", re.compile(r".+_port_buffer\d*$")),
    ("remap", re.compile(r"remap\d+$")),
)
SYNTHESIZED = "synthesized"
HOLD_FAMILIES = ("hold", "hold_pad")
CLOCK_BUFFER_FAMILIES = ("clkbuf", "sram_clock_buffer", "clock_trunk")
CLOCK_GATE = re.compile(r"ICG")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

ESTIMATE = "(est)"


class Missing(Exception):
    pass


def need(condition, where, what):
    if not condition:
        raise Missing(f"{where}: {what}")


def family_of(name):
    for family, pattern in FAMILIES:
        if pattern.match(name):
            return family
    return SYNTHESIZED


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            body = match[2]
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            need(size, path, f"MACRO {match[1]} has no SIZE")
            entry = (" ".join(kind[1].split()) if kind else "", float(size[1]) * float(size[2]))
            need(masters.get(match[1], entry) == entry, path, f"MACRO {match[1]} differs from an earlier LEF")
            masters[match[1]] = entry
    return masters


# DEF
# Components are kept with their master, physical-only cells left out. A
# COMPONENTS section that holds fewer entries than it declares is refused,
# because a DEF cut short would otherwise read as a smaller layout.
def read_components(path, masters, where):
    need(path.is_file(), where, f"missing stage DEF {path}")
    declared = None
    found = 0
    cells = {}
    with open(path, errors="replace") as lines:
        for line in lines:
            if declared is None:
                header = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if header:
                    declared = int(header[1])
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            entry = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not entry:
                continue
            found += 1
            name, master = entry[1], entry[2]
            need(master in masters, where, f"{path.name}: master {master} of {name} is in no LEF read")
            kind = masters[master][0]
            if kind in PHYSICAL_CLASSES:
                continue
            cells[name] = master
        else:
            need(False, where, f"{path.name} has no END COMPONENTS")
    need(declared is not None, where, f"{path.name} has no COMPONENTS section")
    need(found == declared, where, f"{path.name} declares {declared} components and holds {found}")
    return cells


def read_level(build, level, masters):
    # first: the stage at which each name first appears. final: name -> master.
    first = {}
    for stage in STAGES[level]:
        cells = read_components(build / level / f"{stage}.def", masters, f"{level}/{stage}.def")
        for name in cells:
            first.setdefault(name, stage)
    return first, cells


# SIGN-OFF FIGURES
SIGNOFF_FIGURES = ("power_mw", "clock_power_mw", "macro_power_mw", "clock_latency_ns", "clock_skew_ns",
                   "placed_cells", "cell_area_um2")


def read_signoff(build, level):
    path = build / "signoff" / level / "report.json"
    where = f"signoff/{level}/report.json"
    need(path.is_file(), where, f"missing sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise Missing(f"{where}: cannot be read ({error})")
    figures = report.get("figures")
    need(isinstance(figures, dict), where, "no figures section")
    values = {}
    for name in SIGNOFF_FIGURES:
        value = figures.get(name)
        need(isinstance(value, (int, float)) and not isinstance(value, bool), where, f"no {name} figure")
        values[name] = float(value)
    values["verdict"] = report.get("verdict", "none")
    values["release"] = report.get("release", "none")
    return values


# CLOCK ARRIVALS
# One report a level and corner from the router session (clock_inventory.tcl).
GROUPS = {PARTITION: ("registers", "gated_registers", "ungated_registers", "sram_pins"),
          TOP: ("registers", "gated_registers", "ungated_registers", "partition_pins")}


def read_arrivals(paths):
    found = {}
    for path in paths:
        where = str(path)
        need(Path(path).is_file(), where, "missing arrival report")
        level = corner = source = None
        groups = {}
        pins = []
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "level":
                level = words[1]
            elif words[0] == "corner":
                corner = words[1]
            elif words[0] == "source":
                source = (float(words[2]), float(words[3]))
            elif words[0] == "group":
                fields = dict(zip(words[2::2], words[3::2]))
                groups[words[1]] = fields
            elif words[0] == "pin":
                pins.append((words[2], float(words[3]), float(words[4])))
        need(level in LEVELS and corner in CORNERS, where, "no level or corner line")
        need(source is not None, where, "no clk source line")
        for group in GROUPS[level]:
            need(group in groups, where, f"no {group} group")
            for key in ("sinks", "early_min", "late_min", "late_mean", "late_max", "earliest", "latest"):
                need(key in groups[group], where, f"group {group} has no {key}")
        need(pins, where, "no macro clock pin lines")
        need((level, corner) not in found, where, f"a second report for {level} {corner}")
        found[(level, corner)] = {"source": source, "groups": groups, "pins": pins}
    for level in LEVELS:
        for corner in CORNERS:
            need((level, corner) in found, "arrivals", f"no report for {level} at {corner}")
    return found


def read_views(build):
    views = {}
    for corner in CORNERS:
        path = build / PARTITION / "views" / f"{PARTITION}_{corner}.lib"
        where = f"{PARTITION}/views/{path.name}"
        need(path.is_file(), where, f"missing partition view {path}")
        text = path.read_text()
        arcs = None
        for pin, body in clock_insertion.pins(text):
            if pin == "clk":
                arcs = (clock_insertion.first_rise(body, "min_clock_tree_path"),
                        clock_insertion.first_rise(body, "max_clock_tree_path"))
        need(arcs is not None, where, "no clk pin")
        need(None not in arcs, where, "clk has no min_clock_tree_path or max_clock_tree_path")
        views[corner] = arcs
    return views


# TABLES
def table(rows, header):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for index, cell in enumerate(row):
            text = str(cell)
            cells.append(text.ljust(widths[index]) if index == 0 else text.rjust(widths[index]))
        lines.append("  ".join(cells).rstrip())
    return lines


def area_of(names, final, masters):
    return sum(masters[final[name]][1] for name in names)


def main():
    parser = argparse.ArgumentParser(description="Clock and hold inventory of a build folder.")
    parser.add_argument("build", type=Path, help="build folder with both levels' stage DEFs and sign-off reports")
    parser.add_argument("--arrivals", nargs="+", required=True, help="the router session's reports, one a level and corner")
    parser.add_argument("--out", type=Path, help="report file (printed when not given)")
    args = parser.parse_args()
    if args.out:
        args.out.unlink(missing_ok=True)
    try:
        lines = inventory(args.build.resolve(), args.arrivals)
    except Missing as error:
        print(f"FAIL {error}")
        return 1
    text = "\n".join(lines) + "\n"
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
        print(f"clock inventory of {args.build} written to {args.out}")
    else:
        sys.stdout.write(text)
    return 0


def inventory(build, arrival_paths):
    lef_dir = build / "platform" / "lef"
    lefs = sorted(lef_dir.glob("*.lef"))
    need(lefs, "platform/lef", f"no LEF in {lef_dir}")
    partition_lef = build / PARTITION / "views" / f"{PARTITION}.lef"
    need(partition_lef.is_file(), f"{PARTITION}/views", f"missing partition LEF {partition_lef}")
    masters = read_lef(lefs + [partition_lef])

    signoff = {level: read_signoff(build, level) for level in LEVELS}
    arrivals = read_arrivals(arrival_paths)
    views = read_views(build)

    levels = {}
    for level in LEVELS:
        first, final = read_level(build, level, masters)
        cells = [name for name in final if masters[final[name]][0] != "BLOCK"]
        families = defaultdict(list)
        for name in cells:
            families[family_of(name)].append(name)
        removed = Counter(family_of(name) for name in first if name not in final)
        levels[level] = {"first": first, "final": final, "cells": cells,
                         "families": families, "removed": removed}

    out = [f"Clock and hold inventory of {build}", ""]
    for level in LEVELS:
        out.append(f"{level}: sign-off verdict {signoff[level]['verdict']}, release {signoff[level]['release']}")
    out.append("")

    # HOLD BUFFERS BY STAGE
    out += ["HOLD BUFFERS BY THE STAGE THAT ADDED THEM",
            "Each stage is compared with the one before it by instance name. Area is",
            "that of the cells' final masters, from the LEF sizes.", ""]
    rows = []
    hold_totals = {}
    for level in LEVELS:
        data = levels[level]
        stages = STAGES[level]
        tree = stages.index(FIRST_TREE_STAGE)
        by_stage = [("before " + FIRST_TREE_STAGE, stages[:tree])] + [(stage, (stage,)) for stage in stages[tree:]]
        total_added = Counter()
        total_final = 0
        total_area = 0.0
        for label, group in by_stage:
            added = {family: [name for name, stage in data["first"].items()
                              if stage in group and family_of(name) == family] for family in HOLD_FAMILIES}
            every = added["hold"] + added["hold_pad"]
            kept = [name for name in every if name in data["final"]]
            area = area_of(kept, data["final"], masters)
            rows.append([level, label, len(added["hold"]), len(added["hold_pad"]), len(every) - len(kept),
                         len(kept), f"{area:.1f}"])
            total_added.update({family: len(names) for family, names in added.items()})
            total_final += len(kept)
            total_area += area
        by_name = sum(len(data["families"][family]) for family in HOLD_FAMILIES)
        need(by_name == total_final, level, f"{by_name} hold cells by name in final, {total_final} by stage")
        rows.append([level, "total", total_added["hold"], total_added["hold_pad"],
                     sum(total_added.values()) - total_final, total_final, f"{total_area:.1f}"])
        hold_totals[level] = (total_final, total_area)
    rows.append(["block", f"{COPIES} x {PARTITION} + {TOP}", "n/a", "n/a", "n/a",
                 COPIES * hold_totals[PARTITION][0] + hold_totals[TOP][0],
                 f"{COPIES * hold_totals[PARTITION][1] + hold_totals[TOP][1]:.1f}"])
    out += table(rows, ["level", "stage", "hold added", "hold_pad added", "removed later", "in final",
                        "area (um2)"])
    out.append("")

    # CELLS BY NAME FAMILY
    out += ["PLACED CELLS BY NAME FAMILY, IN FINAL",
            "Counted by the stage at which each name first appears. Removed counts the",
            "names of the family that a later stage took out again.", ""]
    family_names = [family for family, _ in FAMILIES] + [SYNTHESIZED]
    for level in LEVELS:
        data = levels[level]
        stages = STAGES[level]
        rows = []
        for family in family_names:
            names = data["families"].get(family, [])
            origin = Counter(data["first"][name] for name in names)
            area = area_of(names, data["final"], masters)
            rows.append([family, len(names), f"{area:.1f}"] + [origin.get(stage, 0) for stage in stages]
                        + [data["removed"].get(family, 0)])
        out.append(level)
        out += table(rows, ["family", "cells", "area (um2)"] + list(stages) + ["removed"])
        out.append("")

    # CLOCK TREE CELLS
    out += ["CLOCK TREE CELLS, IN FINAL",
            "Clock buffers are the tree builder's clkbuf*, the partition's SRAM clock",
            "buffers (*_clock_buffer) and the top's trunk (clock_*, with its feeds and",
            "delay cells). Clock gates are the ICG masters.", ""]
    rows = []
    clock = {}
    for level in LEVELS:
        data = levels[level]
        buffers = [name for family in CLOCK_BUFFER_FAMILIES for name in data["families"].get(family, [])]
        gates = [name for name in data["cells"] if CLOCK_GATE.match(data["final"][name])]
        masters_used = Counter(data["final"][name] for name in buffers)
        for label, names in (("clkbuf*", data["families"].get("clkbuf", [])),
                             ("*_clock_buffer", data["families"].get("sram_clock_buffer", [])),
                             ("clock buffers", buffers), ("clock gates (ICG*)", gates)):
            rows.append([level, label, len(names), f"{area_of(names, data['final'], masters):.1f}"])
        clock[level] = {"buffers": (len(buffers), area_of(buffers, data["final"], masters)),
                        "gates": (len(gates), area_of(gates, data["final"], masters)),
                        "masters": masters_used}
    for label, key in (("clock buffers", "buffers"), ("clock gates (ICG*)", "gates")):
        rows.append(["block", label, COPIES * clock[PARTITION][key][0] + clock[TOP][key][0],
                     f"{COPIES * clock[PARTITION][key][1] + clock[TOP][key][1]:.1f}"])
    out += table(rows, ["level", "cells", "count", "area (um2)"])
    for level in LEVELS:
        listed = ", ".join(f"{master} {count}" for master, count in sorted(clock[level]["masters"].items()))
        out.append(f"{level} clock buffer masters: {listed}")
    out.append("")

    # PLACED STANDARD CELLS
    out += ["PLACED STANDARD CELLS, IN FINAL",
            "Fillers, decaps, taps and macros are left out. The sign-off's own figures",
            "stand beside them.", ""]
    rows = []
    placed = {}
    for level in LEVELS:
        data = levels[level]
        area = area_of(data["cells"], data["final"], masters)
        placed[level] = (len(data["cells"]), area)
        rows.append([level, len(data["cells"]), f"{area:.1f}", int(signoff[level]["placed_cells"]),
                     f"{signoff[level]['cell_area_um2']:.1f}"])
    block_cells = COPIES * placed[PARTITION][0] + placed[TOP][0]
    block_area = COPIES * placed[PARTITION][1] + placed[TOP][1]
    rows.append([f"block ({COPIES} x {PARTITION} + {TOP})", block_cells, f"{block_area:.1f}", "", ""])
    out += table(rows, ["level", "cells", "area (um2)", "sign-off cells", "sign-off area (um2)"])
    out.append("")

    # CLOCK INSERTION
    out += ["CLOCK INSERTION ON THE FINAL LAYOUT (ps)",
            "Rising clk from the level's clk pin, on final.spef, with the derates of the",
            "functional constraints. Early min is the earliest sink, the rest are late",
            "arrivals, and spread is late max less late min. SRAM pins rest on the",
            "SRAMs' typical-only views. A register is gated when its clock comes through",
            "a clock gate.", ""]
    rows = []
    names = {PARTITION: {"registers": "registers", "sram_pins": "SRAM clock pins " + ESTIMATE},
             TOP: {"registers": "band registers (clk)", "partition_pins": "u_chanN/clk"}}
    for level in LEVELS:
        names[level].update({"gated_registers": "gated registers", "ungated_registers": "ungated registers"})
    for level in LEVELS:
        for corner in CORNERS:
            found = arrivals[(level, corner)]
            source = found["source"][1]
            for group in GROUPS[level]:
                fields = found["groups"][group]
                late = [float(fields[key]) - source for key in ("late_min", "late_mean", "late_max")]
                rows.append([level, corner, names[level][group], fields["sinks"],
                             f"{float(fields['early_min']) - source:.1f}", *(f"{value:.1f}" for value in late),
                             f"{late[2] - late[0]:.1f}"])
    out += table(rows, ["level", "corner", "sinks", "count", "early min", "late min", "late mean", "late max", "spread"])
    out.append("")
    for corner in CORNERS:
        fields = arrivals[(PARTITION, corner)]["groups"]["registers"]
        out.append(f"{PARTITION} {corner}: earliest register {fields['earliest']}, latest {fields['latest']}")
    for level in LEVELS:
        for corner in CORNERS:
            pins = ", ".join(f"{name} {late - arrivals[(level, corner)]['source'][1]:.1f}"
                             for name, _, late in arrivals[(level, corner)]["pins"])
            out.append(f"{level} {corner} late: {pins}")
    out.append("")
    rows = [[f"{PARTITION}_{corner}.lib", f"{views[corner][0]:.1f}", f"{views[corner][1]:.1f}"] for corner in CORNERS]
    out += ["Insertion delay of the partition's timing views (clk rise at the first slew",
            "of the table), which the top's tree builder balanced against:", ""]
    out += table(rows, ["view", "min_clock_tree_path", "max_clock_tree_path"])
    out.append("")

    # SIGN-OFF FIGURES
    out += ["SIGN-OFF FIGURES (TT, workload run)",
            "Power rests on the SRAMs' typical-only views at both levels. A level's own",
            "power is the partition's whole power_mw, and the top's power_mw less the",
            "partitions (macro_power_mw).", ""]
    own = {PARTITION: signoff[PARTITION]["power_mw"],
           TOP: signoff[TOP]["power_mw"] - signoff[TOP]["macro_power_mw"]}
    rows = []
    for level in LEVELS:
        figures = signoff[level]
        rows.append([level, f"{figures['power_mw']:.2f}", f"{figures['macro_power_mw']:.2f}", f"{own[level]:.2f}",
                     f"{figures['clock_power_mw']:.3f}", f"{100 * figures['clock_power_mw'] / own[level]:.1f}",
                     f"{figures['clock_latency_ns']:.4f}", f"{figures['clock_skew_ns']:.4f}"])
    out += table(rows, ["level", "power_mw " + ESTIMATE, "macro_power_mw", "own mW", "clock_power_mw " + ESTIMATE,
                        "clock % of own", "clock_latency_ns", "clock_skew_ns"])
    out.append("")

    # BEFORE AND AFTER TABLE
    block_clock_power = COPIES * signoff[PARTITION]["clock_power_mw"] + signoff[TOP]["clock_power_mw"]
    block_power = signoff[TOP]["power_mw"]

    def per_level(partition, top, block, digits=0):
        return [f"{value:.{digits}f}" if isinstance(value, float) else str(value) for value in (partition, top, block)]

    def both(values, digits=0):
        partition, top = values[PARTITION], values[TOP]
        return per_level(partition, top, COPIES * partition + top, digits)

    def arrival(level, corner, group, key):
        found = arrivals[(level, corner)]
        return float(found["groups"][group][key]) - found["source"][1]

    hold_share = {level: 100 * hold_totals[level][1] / placed[level][1] for level in LEVELS}
    rows = [
        ["placed standard cells"] + both({level: placed[level][0] for level in LEVELS}),
        ["standard-cell area (um2)"] + both({level: placed[level][1] for level in LEVELS}, 1),
        ["hold buffers (hold*)"] + both({level: hold_totals[level][0] for level in LEVELS}),
        ["hold buffer area (um2)"] + both({level: hold_totals[level][1] for level in LEVELS}, 1),
        ["hold area, % of cell area"] + per_level(hold_share[PARTITION], hold_share[TOP],
                                                  100 * (COPIES * hold_totals[PARTITION][1] + hold_totals[TOP][1])
                                                  / block_area, 1),
        ["clock buffers"] + both({level: clock[level]["buffers"][0] for level in LEVELS}),
        ["clock buffer area (um2)"] + both({level: clock[level]["buffers"][1] for level in LEVELS}, 1),
        ["clock gates"] + both({level: clock[level]["gates"][0] for level in LEVELS}),
        ["clock gate area (um2)"] + both({level: clock[level]["gates"][1] for level in LEVELS}, 1),
        ["power, TT workload (mW) " + ESTIMATE] + per_level(own[PARTITION], own[TOP], block_power, 2),
        ["clock power (mW) " + ESTIMATE] + per_level(signoff[PARTITION]["clock_power_mw"],
                                                     signoff[TOP]["clock_power_mw"], block_clock_power, 3),
        ["clock share of power (%) " + ESTIMATE] + per_level(
            100 * signoff[PARTITION]["clock_power_mw"] / own[PARTITION],
            100 * signoff[TOP]["clock_power_mw"] / own[TOP], 100 * block_clock_power / block_power, 1),
        ["sign-off clock latency (ns)"] + per_level(signoff[PARTITION]["clock_latency_ns"],
                                                    signoff[TOP]["clock_latency_ns"], "n/a", 4),
        ["sign-off clock skew (ns)"] + per_level(signoff[PARTITION]["clock_skew_ns"],
                                                 signoff[TOP]["clock_skew_ns"], "n/a", 4),
    ]
    for corner in CORNERS:
        rows += [
            [f"{corner} registers, late mean (ps)"] + per_level(arrival(PARTITION, corner, "registers", "late_mean"),
                                                              arrival(TOP, corner, "registers", "late_mean"), "n/a", 1),
            [f"{corner} registers, early min to late max (ps)"]
            + [f"{arrival(level, corner, 'registers', 'early_min'):.1f} to "
               f"{arrival(level, corner, 'registers', 'late_max'):.1f}" for level in LEVELS] + ["n/a"],
            [f"{corner} registers, late spread (ps)"] + per_level(
                arrival(PARTITION, corner, "registers", "late_max") - arrival(PARTITION, corner, "registers", "late_min"),
                arrival(TOP, corner, "registers", "late_max") - arrival(TOP, corner, "registers", "late_min"), "n/a", 1),
            [f"{corner} SRAM / u_chanN clk pins, late mean (ps)"] + per_level(
                f"{arrival(PARTITION, corner, 'sram_pins', 'late_mean'):.1f} {ESTIMATE}",
                arrival(TOP, corner, "partition_pins", "late_mean"), "n/a", 1),
            [f"{corner} SRAM / u_chanN clk pins, late min to max (ps)"]
            + [f"{arrival(PARTITION, corner, 'sram_pins', 'late_min'):.1f} to "
               f"{arrival(PARTITION, corner, 'sram_pins', 'late_max'):.1f} {ESTIMATE}",
               f"{arrival(TOP, corner, 'partition_pins', 'late_min'):.1f} to "
               f"{arrival(TOP, corner, 'partition_pins', 'late_max'):.1f}", "n/a"],
            [f"{corner} partition view insertion, min / max (ps)",
             f"{views[corner][0]:.1f} / {views[corner][1]:.1f}", "n/a", "n/a"],
        ]
    out += ["BEFORE AND AFTER",
            f"The block column counts {COPIES} partitions and the top. Its power is the top's",
            "power_mw, which holds the partitions, and its clock power adds the",
            f"partitions' clock networks to the top's. {ESTIMATE} rests on the SRAMs'",
            "typical-only views.", ""]
    out += table(rows, ["figure", PARTITION, TOP, "block"])
    return out


if __name__ == "__main__":
    sys.exit(main())
