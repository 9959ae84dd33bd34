#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from pathlib import Path

# LEF AND DEF READING


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size:
                sizes[match[1]] = (float(size[1]), float(size[2]))
    return sizes


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
    return match[1] if match else None


def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    components = {}
    body = section(text, "COMPONENTS")
    if body is None:
        raise SystemExit(f"{path}: no COMPONENTS section")
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", match[3])
        components[match[1]] = {
            "master": match[2],
            "placed": bool(place),
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
            "orient": place[4] if place else None,
        }
    pins = {}
    body = section(text, "PINS") or ""
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match[3])
        place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match[3])
        pins[match[1]] = {
            "net": match[2],
            "supply": re.search(r"\+\s+USE\s+(POWER|GROUND)", match[3]) is not None,
            "layer": layer[1] if layer else None,
            "x": float(place[2]) / units if place else None,
            "y": float(place[3]) / units if place else None,
        }
    nets = {}
    body = section(text, "NETS") or ""
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match[2].split("+")[0])
        nets[match[1]] = connections
    blockages = []
    body = section(text, "BLOCKAGES") or ""
    for entry in body.split(";"):
        rect = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not rect:
            continue
        layer = re.search(r"-\s+LAYER\s+(\S+)", entry)
        kind = "routing" if layer else ("placement" if "PLACEMENT" in entry else "other")
        blockages.append({"kind": kind, "layer": layer[1] if layer else None,
                          "box": [float(value) / units for value in rect.groups()]})
    rows = [(float(x) / units, float(y) / units, int(count), float(step) / units) for x, y, count, step in
            re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+0", text, re.M)]
    core = None
    if rows:
        heights = sorted({row[1] for row in rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.0)
        core = [min(row[0] for row in rows), min(row[1] for row in rows),
                max(row[0] + row[2] * row[3] for row in rows), max(row[1] for row in rows) + pitch]
    return {"die": die, "core": core, "components": components, "pins": pins, "nets": nets, "blockages": blockages,
            "units": units, "text": text}


def unescape(name):
    return name.replace("\\", "")


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def edge_of(pin, die, tolerance=1.0):
    x0, y0, x1, y1 = die
    if pin["x"] is None:
        return None
    if abs(pin["y"] - y1) <= tolerance:
        return "north"
    if abs(pin["y"] - y0) <= tolerance:
        return "south"
    if abs(pin["x"] - x0) <= tolerance:
        return "west"
    if abs(pin["x"] - x1) <= tolerance:
        return "east"
    return "inside"


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match[1]) if match else None


def check_pins(report, design, sides, top_layer):
    die = design["die"]
    for pattern, side in sides:
        names = [name for name in design["pins"] if re.fullmatch(pattern, unescape(name))]
        if not names:
            report.item(f"pins/{side}/{pattern}", False, "no pin matches")
            continue
        wrong = [name for name in names if edge_of(design["pins"][name], die) != side]
        report.item(f"pins/{side}/{pattern}", not wrong, f"{len(names)} pins" + (f", off the {side} edge: {wrong[:4]}" if wrong else ""))
    high = [name for name, pin in design["pins"].items() if (layer_number(pin["layer"]) or 99) > top_layer and not pin["supply"]]
    report.item("pins/layers", not high, f"every signal pin on M{top_layer} or below" if not high else f"above M{top_layer}: {high[:4]}")


def check_utilization(report, design, sizes, low, high):
    if design["core"] is None:
        report.item("utilization", False, "no rows in the DEF, so the core is unknown")
        return
    x0, y0, x1, y1 = design["core"]
    missing = {item["master"] for item in design["components"].values() if item["master"] not in sizes}
    if missing:
        report.item("utilization", False, f"no LEF size for {sorted(missing)[:4]}")
        return
    area = sum(sizes[item["master"]][0] * sizes[item["master"]][1] for item in design["components"].values()
               if not item["master"].startswith(("FILLER", "DECAP")))
    core = (x1 - x0) * (y1 - y0)
    percent = 100.0 * area / core
    report.item("utilization", low <= percent <= high, f"{percent:.1f}% of the core (cells, taps and macros), limits {low} to {high}")


def check_partition_macros(report, design, sizes):
    x0, y0, x1, y1 = design["die"]
    middle_x = (x0 + x1) / 2
    middle_y = (y0 + y1) / 2
    macros = {name: item for name, item in design["components"].items() if item["master"].startswith("fakeram")}
    banks = {name: item for name, item in macros.items() if item["master"] == "fakeram_256x128"}
    report.item("macros/count", len(macros) == 4 and len(banks) == 2, f"{len(macros)} SRAMs, {len(banks)} line banks")
    for name, item in macros.items():
        if not item["placed"]:
            report.item(f"macros/{name}", False, "not placed")
            continue
        width, height = sizes[item["master"]]
        centre_x = item["x"] + width / 2
        centre_y = item["y"] + height / 2
        west = centre_x < middle_x
        # Pins are on the macro's west edge in orientation N, so a macro on the
        # west side must be mirrored (FN) to face the logic column.
        wanted = "FN" if west else "N"
        if item["master"] == "fakeram_256x128":
            ok = centre_y < middle_y and item["orient"] == wanted
            where = "south"
        else:
            ok = centre_y > middle_y and item["orient"] == wanted
            where = "north"
        report.item(f"macros/{unescape(name)}", ok, f"{item['master']} at ({item['x']:.1f}, {item['y']:.1f}) {item['orient']}, wanted {where} half facing the centre ({wanted})")
    sides = {("west" if item["x"] + sizes[item["master"]][0] / 2 < middle_x else "east") for item in banks.values() if item["placed"]}
    report.item("macros/banks_apart", sides == {"west", "east"}, f"line banks on the {sorted(sides)} sides")


def check_chains(report, design, chains, groups):
    components = design["components"]
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDF")}
    if not scan_flops:
        report.item("chains", False, "no scan flops in the design")
        return
    loads = {}
    drivers = {}
    buffer_out = {}
    block_pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            loads.setdefault(net, []).append((inst, pin))
            master = components.get(inst, {}).get("master", "")
            if pin == "QN" and inst in scan_flops:
                drivers[inst] = net
            if pin == "Y" and master.startswith(("BUF", "INV", "HB", "CKINV")):
                buffer_out[inst] = net
            if master == "ime_channel":
                block_pins[(inst, unescape(pin))] = net

    # Repair puts buffers and inverters into scan links (clock inverters too,
    # from the timing-driven placement), and the top's long links carry
    # repeater strings, so a link is followed through them.
    def reach(net):
        nets = [net]
        index = 0
        while index < len(nets) and len(nets) < 500:
            for inst, pin in loads.get(nets[index], []):
                if pin == "A" and inst in buffer_out and buffer_out[inst] not in nets:
                    nets.append(buffer_out[inst])
            index += 1
        return nets

    # CLOCK DOMAINS
    # A flop's domain is the clock port that its CLK net traces back to,
    # through clock buffers, inverters and clock gates.
    pins_of = {}
    net_driver = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                net_driver.setdefault(net, ("PIN", pin))
                continue
            pins_of.setdefault(inst, {})[pin] = net
            master = components.get(inst, {}).get("master", "")
            if pin in ("Y", "GCLK", "QN", "Q") or (pin == "H" and master.startswith("TIE")):
                net_driver[net] = (inst, pin)
    domain_of_net = {}

    def domain(net):
        seen = []
        while net is not None and net not in domain_of_net and len(seen) < 200:
            seen.append(net)
            inst, pin = net_driver.get(net, (None, None))
            if inst is None:
                net = None
            elif inst == "PIN":
                domain_of_net[net] = pin
            elif pin == "Y":
                net = pins_of[inst].get("A")
            elif pin == "GCLK":
                net = pins_of[inst].get("CLK")
            else:
                net = None
        found = domain_of_net.get(net) if net is not None else None
        for each in seen:
            domain_of_net[each] = found
        return found

    port_net = {unescape(name): pin["net"] for name, pin in design["pins"].items()}
    covered = set()
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        end = port_net.get(f"scan_out[{chain}]")
        if start is None or end is None:
            report.item(f"chains/{chain}", False, "scan_in or scan_out pin missing")
            continue
        net = start
        length = 0
        members = []
        reached_end = False
        blocks = []
        while True:
            nets = reach(net)
            following = [inst for each in nets for inst, pin in loads.get(each, []) if pin == "SI" and inst in scan_flops and inst not in covered]
            if end in nets and not following:
                reached_end = True
                break
            # A chain that enters a hardened partition leaves it on the scan
            # output of the same index.
            entered = [(inst, pin) for each in nets for inst, pin in loads.get(each, [])
                       if (inst, unescape(pin)) in block_pins and re.fullmatch(r"scan_in\[\d+\]", unescape(pin))]
            if not following and len(entered) == 1 and entered[0][0] not in blocks:
                inst, pin = entered[0]
                net = block_pins.get((inst, unescape(pin).replace("scan_in", "scan_out")))
                blocks.append(inst)
                if net is None:
                    break
                continue
            if len(following) != 1:
                break
            inst = following[0]
            covered.add(inst)
            members.append(inst)
            length += 1
            net = drivers.get(inst)
            if net is None:
                break
        ok = reached_end and length > 0
        group = None
        if ok and groups:
            kinds = {str(domain(pins_of.get(inst, {}).get("CLK"))) for inst in members}
            ok = len(kinds) == 1 and kinds <= set(groups)
            group = ",".join(sorted(kinds))
        through = f" through {len(blocks)} partitions" if blocks else ""
        report.item(f"chains/{chain}", ok, f"{length} flops from scan_in[{chain}]{through}" + (" to scan_out" if reached_end else " and then broken") + (f", domain {group}" if group else ""))
    left = scan_flops - covered
    report.item("chains/all_flops", not left, f"{len(scan_flops) - len(left)} of {len(scan_flops)} scan flops on a chain" + (f", e.g. {sorted(left)[:3]}" if left else ""))


def check_layers(report, settings, top_layer):
    text = "\n".join(Path(path).read_text() for path in settings)
    found = re.findall(r"set_routing_layers\s+(.*)", text)
    if not found:
        report.item("settings/routing_layers", False, "no set_routing_layers in the flow's settings")
        return
    highest = max(int(number) for line in found for number in re.findall(r"M(\d+)", line))
    report.item("settings/routing_layers", highest <= top_layer, f"signal layers up to M{highest}, limit M{top_layer}")


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# KEEP-OUT WIRES
# Every routed statement of the NETS and SPECIALNETS sections is read as a
# layer and its points, with '*' repeating the previous coordinate. A segment
# or a via or patch on a listed layer that reaches inside the box is a hit,
# and so is a via between the highest listed layer and the one above.
def keepout_wires(design, box, layers):
    units = design["units"]
    below = f"M{max(int(layer[1:]) for layer in layers) + 1}"
    hits = {}
    routed = 0
    for name in ("NETS", "SPECIALNETS"):
        body = section(design["text"], name) or ""
        for statement in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\s+(?:\d+\s+)?(?:\+\s+SHAPE\s+\S+\s+)?((?:\(\s*(?:-?\d+|\*)\s+(?:-?\d+|\*)(?:\s+-?\d+)?\s*\)\s*)+)(\S*)", body):
            layer, text, via = statement.group(1), statement.group(2), statement.group(3)
            routed += 1
            points = []
            x = y = None
            for px, py in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", text):
                x = x if px == "*" else float(px) / units
                y = y if py == "*" else float(py) / units
                points.append((x, y))
            lands_below = layer == below and re.search(r"6\D{0,2}7|7\D{0,2}6", via) is not None
            if layer not in layers and not lands_below:
                continue
            boxes = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])) for a, b in zip(points, points[1:])]
            if len(points) == 1 or lands_below:
                boxes.append((points[-1][0], points[-1][1], points[-1][0], points[-1][1]))
            for segment in boxes:
                if segment[0] < box[2] and box[0] < segment[2] + 1e-9 and segment[1] < box[3] and box[1] < segment[3] + 1e-9:
                    key = layers[-1] if lands_below else layer
                    hits[key] = hits.get(key, 0) + 1
                    break
    return routed, hits


def check_keepout(report, design, sizes, target, layers):
    # The floorplan snaps the keep-out to the placement grid, so the placement
    # blockage nearest the target is taken as the keep-out, within 1 um.
    candidates = [blockage["box"] for blockage in design["blockages"] if blockage["kind"] == "placement"]
    centre = ((target[0] + target[2]) / 2, (target[1] + target[3]) / 2)
    near = [box for box in candidates if abs((box[0] + box[2]) / 2 - centre[0]) <= 1.0 and abs((box[1] + box[3]) / 2 - centre[1]) <= 1.0
            and abs(box[2] - box[0] - (target[2] - target[0])) <= 0.1 and abs(box[3] - box[1] - (target[3] - target[1])) <= 0.1]
    report.item("keepout/placement", bool(near), f"placement blockage {near[0]} for the target centre ({centre[0]:.2f}, {centre[1]:.2f})"
                if near else f"no 45 x 45 um placement blockage within 1 um of ({centre[0]:.2f}, {centre[1]:.2f})")
    if not near:
        return
    box = near[0]
    hits = []
    for name, item in design["components"].items():
        if not item["placed"] or item["master"] not in sizes:
            continue
        width, height = sizes[item["master"]]
        if item["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps([item["x"], item["y"], item["x"] + width, item["y"] + height], box):
            hits.append(name)
    report.item("keepout/cells", not hits, "no cell in the keep-out" if not hits else f"cells inside: {hits[:4]}")
    covered = {blockage["layer"] for blockage in design["blockages"] if blockage["kind"] == "routing"
               and blockage["box"][0] <= box[0] and blockage["box"][1] <= box[1] and blockage["box"][2] >= box[2] and blockage["box"][3] >= box[3]}
    missing = [layer for layer in layers if layer not in covered]
    report.item("keepout/routing", not missing, f"routing blockages over it on {layers}" if not missing else f"no blockage on {missing}")
    routed, hits = keepout_wires(design, box, layers)
    if routed:
        report.item("keepout/wires", not hits, f"no wire or via on {layers[0]} to {layers[-1]} inside it ({routed} routed statements read)"
                    if not hits else f"wires inside on {hits}")


def check_channels(report, design, sizes, master, widest, column):
    blocks = sorted((item["x"], item["x"] + sizes[master][0]) for item in design["components"].values() if item["master"] == master and item["placed"])
    gaps = [round(right[0] - left[1], 3) for left, right in zip(blocks, blocks[1:])]
    plain = [gap for gap in gaps if gap > widest]
    ok = len(blocks) == 8 and all(gap <= widest for gap in gaps if gap < column - 1.0) and len([gap for gap in gaps if gap > widest]) <= 1
    order = [name for name, item in sorted(design["components"].items(), key=lambda entry: entry[1]["x"] or 0.0)
             if item["master"] == master and item["placed"]]
    expected = [f"u_chan{index}" for index in range(8)]
    report.item("partitions/order", order == expected, f"west to east: {' '.join(order)}")
    turned = [name for name in order if design["components"][name]["orient"] != "N"]
    report.item("partitions/orientation", not turned, "every partition placed N, as hardened" if not turned else f"not N: {turned}")
    report.item("channels", ok, f"{len(blocks)} partitions, gaps {gaps} um (plain at most {widest}, one keep-out column)" + (f", wide: {plain}" if len(plain) > 1 else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["partition", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--utilization", nargs=2, type=float, default=[50.0, 60.0])
    args = parser.parse_args()

    report = Report()
    sizes = lef_sizes(args.lef)
    design = read_def(args.def_file)
    unplaced = [name for name, item in design["components"].items() if not item["placed"]]
    report.item("placed", not unplaced, f"{len(design['components'])} instances" + (f", unplaced: {unplaced[:4]}" if unplaced else ""))

    if args.level == "partition":
        check_utilization(report, design, sizes, *args.utilization)
        check_partition_macros(report, design, sizes)
        check_pins(report, design, [(r"(req|wdat|rsp|cfg|sts)_.*", "north"), (r"clk|rst_n", "north"), (r"ch_.*", "south")], 6)
        check_layers(report, args.settings, 6)
        check_chains(report, design, args.chains, [])
    else:
        x0, y0, x1, y1 = design["die"]
        width = x1 - x0
        height = y1 - y0
        report.item("die/shape", 1.8 <= width / height <= 2.2, f"{width:.1f} x {height:.1f} um")
        centre_x = x0 + 0.4 * width
        centre_y = y0 + 0.5 * height
        box = [centre_x - 22.5, centre_y - 22.5, centre_x + 22.5, centre_y + 22.5]
        check_keepout(report, design, sizes, box, [f"M{number}" for number in range(1, 7)])
        check_channels(report, design, sizes, "ime_channel", 12.0, 55.0)
        check_pins(report, design, [(r"fab\d_.*", "north"), (r"ch\d_.*", "south"), (r"ring_.*", "west")], 7)
        check_layers(report, args.settings, 7)
        check_chains(report, design, args.chains, ["clk", "ring_clk"])

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
