#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("ime_channel", "oxlip_ime")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
PARTITION = "ime_channel"
PARTITION_COPIES = 8


def expected_views(level):
    views = [
        ("gds", f"{level}.gds"),
        ("lef", f"{level}.lef"),
        ("netlist", f"{level}.v"),
        ("netlist for LVS", f"{level}_physical.v"),
        ("technology set-up", "setup_platform.sh"),
        ("technology views", "platform_views.txt"),
        ("vt mix", f"vt_mix_{level}.txt"),
    ]
    views += [(f"liberty {corner}", f"{level}_{corner}.lib") for corner in CORNERS]
    views += [(f"spef {corner}", f"{level}_{corner}.spef") for corner in CORNERS]
    views += [(f"sdc {mode}", f"{level}_{mode}.sdc") for mode in MODES]
    return views


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


# CONTENT
def check_lef(checks, level, path):
    text = path.read_text(errors="replace")
    macro = re.search(rf"^MACRO\s+{level}\s*$(.*?)^END\s+{level}\s*$", text, re.M | re.S)
    if not macro:
        checks.item(f"{level}/lef", False, f"no MACRO {level} in {path.name}")
        return
    body = macro[1]
    pins = dict(re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.M | re.S))
    signal = sum(1 for pin in pins.values() if not re.search(r"USE\s+(POWER|GROUND)", pin))
    missing = []
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net, "")
        if not re.search(rf"USE\s+{use}", pin) or not re.search(r"^\s*(RECT|POLYGON)\s", pin, re.M):
            missing.append(f"{net} ({use} with shapes)")
    if not re.search(r"^\s*OBS\s*$", body, re.M):
        missing.append("OBS")
    if not signal:
        missing.append("signal pins")
    detail = f"{signal} signal pins, VDD, VSS and obstructions" if not missing else "no " + ", ".join(missing)
    checks.item(f"{level}/lef", not missing, detail)


def check_liberty(checks, level, corner, path):
    with path.open(errors="replace") as file:
        head = file.read(4096)
    library = re.search(r"^\s*library\s*\(\s*\"?([\w]+)\"?\s*\)", head, re.M)
    name = library[1] if library else None
    ok = name == f"{level}_{corner}"
    checks.item(f"{level}/liberty {corner}", ok, f"library {name}" if name else "no library group")


def check_technology(checks, level, path):
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    slvt = [line.split()[-1] for line in lines if re.search(r"SLVT|_SL[._]", line.split()[-1])]
    if slvt:
        checks.item(f"{level}/technology views", False, f"SLVT views in the set-up: {', '.join(slvt[:3])}")
    else:
        checks.item(f"{level}/technology views", bool(lines), f"{len(lines)} files, no SLVT view")


def check_top_gds(checks, path):
    # The partition copies must be merged in, so the top's GDS holds the
    # partition's own cell with shapes, placed eight times.
    try:
        import klayout.db as kdb
    except ImportError:
        checks.item("oxlip_ime/gds", False, "the klayout module is missing, so the merge was not checked")
        return
    layout = kdb.Layout()
    layout.read(str(path))
    top = layout.cell("oxlip_ime")
    partition = layout.cell(PARTITION)
    if top is None or partition is None:
        checks.item("oxlip_ime/gds", False, f"no {'oxlip_ime' if top is None else PARTITION} cell")
        return
    copies = sum(instance.size() for instance in top.each_inst() if instance.cell_index == partition.cell_index())
    shapes = sum(partition.shapes(layer).size() for layer in layout.layer_indexes())
    children = sum(1 for _ in partition.each_inst())
    ok = copies == PARTITION_COPIES and shapes > 0 and children > 0
    checks.item("oxlip_ime/gds", ok, f"{copies} copies of {PARTITION} (need {PARTITION_COPIES}), "
                f"its cell holds {shapes} shapes and {children} instances")


# PROVENANCE
def commit_of(root):
    try:
        head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        return None, str(error)
    return head, f"{len(changes)} tracked files changed since" if changes else "clean"


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views and writes their manifest.")
    parser.add_argument("--dir", required=True, type=Path, help="the hand-off folder, with one folder a level")
    parser.add_argument("--root", default=Path(__file__).resolve().parent.parent, type=Path)
    parser.add_argument("--run", default="", help="the run that builds the hand-off")
    parser.add_argument("--out", type=Path, help="default: DIR/manifest.txt")
    args = parser.parse_args()
    out = args.out or args.dir / "manifest.txt"
    checks = Checks()

    # PRESENCE
    rows = []
    for level in LEVELS:
        for kind, name in expected_views(level):
            path = args.dir / level / name
            if not path.is_file():
                checks.item(f"{level}/{kind}", False, f"missing {path}")
            elif path.stat().st_size == 0:
                checks.item(f"{level}/{kind}", False, f"empty {path}")
            else:
                rows.append((level, kind, path))
        known = {name for _, name in expected_views(level)}
        extra = sorted(path.name for path in (args.dir / level).glob("*") if path.name not in known)
        if extra:
            checks.item(f"{level}/extra", False, f"files that no view names: {', '.join(extra)}")
    present = {(level, kind): path for level, kind, path in rows}

    # CONTENT
    for level in LEVELS:
        if (level, "lef") in present:
            check_lef(checks, level, present[level, "lef"])
        for corner in CORNERS:
            if (level, f"liberty {corner}") in present:
                check_liberty(checks, level, corner, present[level, f"liberty {corner}"])
        if (level, "technology views") in present:
            check_technology(checks, level, present[level, "technology views"])
    if ("oxlip_ime", "gds") in present:
        check_top_gds(checks, present["oxlip_ime", "gds"])

    commit, state = commit_of(args.root)
    checks.item("commit", commit is not None, f"{commit} ({state})" if commit else state)

    # MANIFEST
    # Written only when every check passed, so that a manifest on disk always
    # stands for a complete hand-off.
    if checks.failed:
        out.unlink(missing_ok=True)
        print(f"{checks.passed} passed, {checks.failed} failed")
        print(f"no manifest written to {out}")
        return 1
    now = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    with out.open("w") as file:
        file.write("Oxlip-IME hand-off manifest\n")
        file.write(f"commit  {commit} ({state})\n")
        file.write(f"run     {args.run or 'not given (HANDOFF_RUN)'}\n")
        file.write(f"written {now}\n\n")
        file.write(f"{'path':<40} {'view':<18} {'bytes':>12}  sha256\n")
        for level, kind, path in rows:
            file.write(f"{level + '/' + path.name:<40} {kind:<18} {path.stat().st_size:>12}  {sha256(path)}\n")
    print(f"{checks.passed} passed, {checks.failed} failed")
    print(f"manifest of {len(rows)} files in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
