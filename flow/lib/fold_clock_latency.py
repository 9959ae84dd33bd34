#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# The partition's timing model gives its arcs from the registers' own clock
# pins, and the delay of its clock tree apart, as clock_tree_path arcs. The
# top's tree builder uses those to balance the partitions, but path timing
# does not add them, so every output arc was about a tree's delay early and
# every input check as late. The tree's delay is folded into the arcs here:
# output arcs and hold checks take it, setup checks give it back. A table row
# is one clock transition, and takes the tree delay at that transition.


def matching_brace(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def numbers(text):
    return [float(value) for value in text.replace("\\", "").replace('"', "").replace("\n", "").split(",") if value.strip()]


def templates(text):
    found = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        axes = []
        for number in ("1", "2"):
            variable = re.search(rf"variable_{number}\s*:\s*(\w+)", match[2])
            index = re.search(rf'index_{number}\("([^"]*)"\)', match[2])
            if variable and index:
                axes.append((variable[1], numbers(index[1])))
        found[match[1]] = axes
    return found


def interpolate(points, values, at):
    if at <= points[0]:
        return values[0]
    for left in range(len(points) - 1):
        if at <= points[left + 1]:
            share = (at - points[left]) / (points[left + 1] - points[left])
            return values[left] + share * (values[left + 1] - values[left])
    return values[-1]


def tree_delay(text, table_templates, kind):
    pin = re.search(r'pin\("clk"\)\s*\{', text)
    if not pin:
        raise SystemExit("no clk pin in the model")
    body = text[pin.end() - 1:matching_brace(text, pin.end() - 1) + 1]
    match = re.search(rf"timing_type\s*:\s*{kind}_clock_tree_path\s*;\s*cell_rise\((\w+)\)\s*\{{\s*values\(([^)]*)\)", body)
    if not match:
        raise SystemExit(f"no {kind}_clock_tree_path arc on clk")
    if match[1] == "scalar":
        value = numbers(match[2])[0]
        return lambda transition: value
    (variable, points), = table_templates[match[1]]
    if variable != "input_net_transition":
        raise SystemExit(f"{kind}_clock_tree_path is indexed by {variable}")
    values = numbers(match[2])
    return lambda transition: interpolate(points, values, transition)


# A table axis of the clock's transition is the first one of output arcs and
# checks alike. Where a table has none, its arcs do not depend on the clock's
# transition, and the tree delay is taken at a typical 20 ps.
CLOCK_AXES = ("input_net_transition", "related_pin_transition")
TYPICAL_TRANSITION = 20.0


def shift_table(table, table_templates, delay, sign):
    header = re.match(r"(\w+)\((\w+)\)", table)
    axes = table_templates.get(header[2], [])
    values = re.search(r"values\((.*?)\);", table, re.S)
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values[1])]
    if axes and axes[0][0] in CLOCK_AXES:
        points = axes[0][1]
        if len(rows) != len(points):
            raise SystemExit(f"{header[0]} has {len(rows)} rows for {len(points)} clock transitions")
        shifted = [[value + sign * delay(transition) for value in row] for row, transition in zip(rows, points)]
    else:
        offset = sign * delay(TYPICAL_TRANSITION)
        shifted = [[value + offset for value in row] for row in rows]
    text = ",\\\n ".join('"' + ",".join(f"{value:.2f}" for value in row) + '"' for row in shifted)
    return table[:values.start(1)] + text + table[values.end(1):]


def fold(text, output_kind):
    table_templates = templates(text)
    late = tree_delay(text, table_templates, "max")
    early = tree_delay(text, table_templates, "min")
    output_delay = late if output_kind == "max" else early
    rules = {
        "rising_edge": (("cell_rise", "cell_fall"), output_delay, 1),
        "setup_rising": (("rise_constraint", "fall_constraint"), early, -1),
        "hold_rising": (("rise_constraint", "fall_constraint"), late, 1),
    }
    counts = dict.fromkeys(rules, 0)
    pieces = []
    position = 0
    for match in re.finditer(r"timing\(\)\s*\{", text):
        if match.start() < position:
            continue
        end = matching_brace(text, match.end() - 1)
        block = text[match.start():end + 1]
        related = re.search(r'related_pin\s*:\s*"(\w+)"', block)
        kind = re.search(r"timing_type\s*:\s*(\w+)", block)
        if related and related[1] == "clk" and kind and kind[1] in rules:
            names, delay, sign = rules[kind[1]]
            for name in names:
                for table in list(re.finditer(rf"{name}\(\w+\)\s*\{{.*?\}}", block, re.S)):
                    block = block.replace(table[0], shift_table(table[0], table_templates, delay, sign), 1)
            counts[kind[1]] += 1
        pieces.append(text[position:match.start()])
        pieces.append(block)
        position = end + 1
    pieces.append(text[position:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--output", choices=["max", "min"], required=True,
                        help="tree delay added to output arcs: max for setup corners, min for the hold corner")
    args = parser.parse_args()
    path = Path(args.liberty)
    text = path.read_text()
    if "clock tree delay folded" in text:
        raise SystemExit(f"{path} is folded already")
    folded, counts = fold(text, args.output)
    if counts["rising_edge"] == 0 or counts["setup_rising"] == 0 or counts["hold_rising"] == 0:
        raise SystemExit(f"{path}: nothing to fold ({counts})")
    folded, marked = re.subn(r"^library\s*\(", f"/* clock tree delay folded into the arcs ({args.output} on outputs) */\nlibrary (", folded, count=1, flags=re.M)
    if marked != 1:
        raise SystemExit(f"{path}: no library group")
    path.write_text(folded)
    print(f"{path}: folded {counts['rising_edge']} output arcs, {counts['setup_rising']} setup and {counts['hold_rising']} hold checks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
