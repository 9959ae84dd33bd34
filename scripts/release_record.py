#!/usr/bin/env python3
"""Writes a release record (reStructuredText) from the release runs of both
levels, the own checks' results and the hand-off manifest.

Each level is given as NAME=REPORT.json,LOG: the sign-off's report of its
release run and the run's printed output, whose check lines and verdict line
are quoted as they stand. The own checks are given as RESULTS,LOG_DIR: the
step runner's results file and the folder of its logs, from which each step's
last summary line is quoted. The manifest is the hand-off manifest, quoted
whole, and so is the list of what the release did not run, if given. A
missing or unreadable input stops the script with exit 1 and writes
nothing; so does a report that is not a release run or whose level's name
differs from the one given.
"""
import argparse
import json
import os
import re
import sys

CHECK_LINE = re.compile(r"^(PASS|FAIL|OPEN|N/A)\s+(\S+)\s+(.*)$")
VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL|ERROR)\b")
SUMMARY_LINE = re.compile(r"^(PASS|FAIL)\b.*|^\d+ passed, \d+ failed.*|^.*\b\d+ of \d+ (passed|items passed).*$")


def fail(message):
    print(f"release record: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty file {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read()


def level_section(name, report_path, log_path):
    try:
        report = json.loads(read_text(report_path))
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")
    for key in ("name", "verdict", "release", "checks", "not_run", "version"):
        if key not in report:
            fail(f"{report_path} has no '{key}'")
    if report["name"] != name:
        fail(f"{report_path} is the report of {report['name']}, not {name}")
    if report["release"] is not True:
        fail(f"{report_path} is not a release run")
    log = read_text(log_path).splitlines()
    checks = [line.rstrip() for line in log if CHECK_LINE.match(line)]
    verdicts = [line.rstrip() for line in log if VERDICT_LINE.match(line)]
    if len(verdicts) != 1:
        fail(f"{log_path} holds {len(verdicts)} verdict lines, not one")
    if not checks:
        fail(f"{log_path} holds no check lines")
    if not verdicts[0].startswith(f"SIGNOFF {report['verdict']}"):
        fail(f"{log_path} says '{verdicts[0]}', the report says {report['verdict']}")

    out = []
    title = f"``{name}``"
    out += [title, "~" * len(title), ""]
    out += [f"Sign-off {report['version']}, release bars applied. Verdict line:", "", "::", "", f"   {verdicts[0]}", ""]
    out += ["Check lines of the run, as printed:", "", "::", ""]
    out += [f"   {line}" for line in checks]
    out += [""]
    skipped = [(check, body) for check, body in report["checks"].items() if body.get("status") not in ("pass", "fail", "open")]
    if report["not_run"] or skipped:
        out += ["Not judged in this run:", ""]
        for item in report["not_run"]:
            out.append(f"- {item}: not run")
        for check, body in skipped:
            reason = "; ".join(body.get("notes", [])) or body.get("status", "")
            out.append(f"- ``{check}``: {body.get('status')}, {reason}")
        out.append("")
    notes = [(check, note) for check, body in report["checks"].items() for note in body.get("notes", [])
             if body.get("status") in ("pass", "fail", "open")]
    if notes:
        out += ["Notes of the run (what a check left out or estimated):", ""]
        out += [f"- ``{check}``: {note}" for check, note in notes]
        out.append("")
    return out, report["verdict"]


def own_section(results_path, log_dir):
    results = [line.split(None, 1) for line in read_text(results_path).splitlines() if line.strip()]
    out = ["Own checks", "----------", ""]
    out += ["Each step of the own checks with its result and the last summary line of its log:", ""]
    out += [".. list-table::", "   :header-rows: 1", "", "   * - step", "     - result", "     - summary line"]
    failed = 0
    for row in results:
        if len(row) != 2 or row[0] not in ("PASS", "FAIL"):
            fail(f"{results_path}: unparsed line {' '.join(row)}")
        status, step = row
        failed += status == "FAIL"
        lines = [line.strip() for line in read_text(os.path.join(log_dir, f"{step}.log")).splitlines()
                 if SUMMARY_LINE.match(line.strip())]
        summary = lines[-1] if lines else "(no summary line)"
        out += [f"   * - ``{step}``", f"     - {status}", f"     - ``{summary}``"]
    out.append("")
    return out, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--release", required=True, help="release name, such as 1.0")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--run", required=True, help="the run number of the release runs")
    parser.add_argument("--level", action="append", required=True, help="NAME=REPORT.json,LOG")
    parser.add_argument("--own", required=True, help="RESULTS,LOG_DIR")
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--not-run", help="a file of reStructuredText listing what the release did not run, quoted whole")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = [f"Release {args.release}", "=" * (8 + len(args.release)), ""]
    lines += [f"Generated by ``scripts/release_record.py`` from the release runs of run {args.run}; "
              "edit the generator or its inputs, not this file.", ""]
    lines += [f"Commit: ``{args.commit}``", ""]
    lines += ["Sign-off", "--------", ""]
    verdicts = {}
    for entry in args.level:
        if "=" not in entry or "," not in entry:
            fail(f"--level {entry}: expected NAME=REPORT.json,LOG")
        name, paths = entry.split("=", 1)
        report_path, log_path = paths.split(",", 1)
        section, verdict = level_section(name, report_path, log_path)
        lines += section
        verdicts[name] = verdict
    results_path, log_dir = args.own.split(",", 1)
    section, own_failed = own_section(results_path, log_dir)
    lines += section
    manifest = read_text(args.manifest).rstrip().splitlines()
    if not any(line.startswith("commit") for line in manifest):
        fail(f"{args.manifest} names no commit")
    lines += ["Hand-off manifest", "-----------------", "", "::", ""]
    lines += [f"   {line}" if line else "" for line in manifest]
    lines.append("")

    if args.not_run:
        lines += ["Not run", "-------", ""]
        lines += read_text(args.not_run).rstrip().splitlines()
        lines.append("")

    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))
    print(" ".join(f"{name} {verdict}" for name, verdict in verdicts.items()) + f"; own checks failed: {own_failed}")


if __name__ == "__main__":
    main()
