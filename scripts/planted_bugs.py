#!/usr/bin/env python3
"""Planted-bug harness"""
import argparse
import concurrent.futures
import csv
import random
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "tests" / "cases" / "planted_bugs.tsv"
FIELDS = ["id", "file", "anchor", "operator", "check", "note"]

# An optional note marks a row whose fault was shown equal to the design,
# written as "equivalent (how it was shown)". Such a row stays in the table
# and is neither planted nor counted.
EQUIVALENT = re.compile(r"^equivalent \((.+)\)$")

# the fixed list of fault operators: name, line pattern, rewrite
OPERATORS = {
    "equal-to-unequal": (r"==", lambda s: s.replace("==", "!=", 1)),
    "unequal-to-equal": (r"!=", lambda s: s.replace("!=", "==", 1)),
    "and-to-or": (r"&&", lambda s: s.replace("&&", "||", 1)),
    "or-to-and": (r"\|\|", lambda s: s.replace("||", "&&", 1)),
    "plus-to-minus": (r"[^+]\+[^+:=]", lambda s: re.sub(r"(?<=[^+])\+(?=[^+:=])", "-", s, count=1)),
    "minus-to-plus": (r"[^-]-[^-:>=]", lambda s: re.sub(r"(?<=[^-])-(?=[^-:>=])", "+", s, count=1)),
    "constant-plus-one": (r"\b\d+'d\d+\b|\b\d+\b", lambda s: re.sub(
        r"\b(\d+'d)?(\d+)\b", lambda m: (m.group(1) or "") + str(int(m.group(2)) + 1), s, count=1)),
    "lpf-ball-swap": (r'^LOCATE COMP ".*" SITE "[A-Z]+\d+"', lambda s: re.sub(
        r'SITE "([A-Z]+)(\d+)"', lambda m: f'SITE "{m.group(1)}{int(m.group(2)) % 30 + 1}"', s, count=1)),
    "lpf-iotype-swap": (r"IO_TYPE=LVCMOS(33|25)", lambda s: s.replace("LVCMOS33", "LVCMOS2X").replace(
        "LVCMOS25", "LVCMOS33").replace("LVCMOS2X", "LVCMOS25")),
}

# Which check must catch a fault in which file. The first matching prefix
# wins, so whole file paths go ahead of the folders.
CHECKS = [
    ("rtl/top/ssa_bus_stage.sv", "tb/unit/bus/run.sh"),
    ("rtl/top/ssa_control.sv", "tb/unit/bus/run.sh"),
    ("rtl/eth/ssa_eth_mdio.sv", "tb/unit/mdio/run.sh"),
    ("rtl/sched/ssa_sched.sv", "tb/unit/sched/run.sh --only word2,stop,stop-sweep,stop-then-run,stop-retune-waiting"),
    ("rtl/channel/", "tb/unit/channel/run.sh"),
    ("rtl/fft/", "tb/unit/fft/run.sh"),
    ("rtl/avg/", "tb/unit/avg/run.sh"),
    ("rtl/rx/", "tb/unit/rx/run.sh"),
    ("rtl/ring/", "tb/unit/ring/run.sh"),
    ("constraints/", "python3 scripts/check_pins.py"),
]


def check_for(path):
    for prefix, command in CHECKS:
        if path.startswith(prefix):
            return command
    sys.exit(f"planted_bugs: no check is named for {path}")


def eligible(line, pattern):
    text = line.strip()
    if not text or text.startswith("//") or text.startswith("#"):
        return False
    return re.search(pattern, text) is not None


def read_table():
    if not TABLE.is_file():
        sys.exit(f"planted_bugs: table {TABLE.relative_to(ROOT)} is missing")
    with TABLE.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit("planted_bugs: the table has no rows")
    for row in rows:
        if None in row or any(row[name] is None for name in FIELDS[:5]):
            sys.exit(f"planted_bugs: row {row['id']} does not have the columns {', '.join(FIELDS)}")
        row["note"] = row.get("note") or ""
        if row["note"] and not EQUIVALENT.match(row["note"]):
            sys.exit(f"planted_bugs: row {row['id']} has an unknown note '{row['note']}'")
    return rows


def draw(args):
    rows = read_table() if TABLE.is_file() else []
    rng = random.Random(args.seed)
    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    for path in args.files:
        lines = (ROOT / path).read_text().splitlines()
        if args.lines_with:
            # draw only among the lines of one piece of logic, anchors stay whole-file unique
            focus = re.compile(args.lines_with)
            every_line = lines
            lines = [line for line in lines if focus.search(line)]
            if not lines:
                sys.exit(f"planted_bugs: no line of {path} matches '{args.lines_with}'")
        # operators that have at least one unique line to act on
        fitting = {}
        for name in sorted(OPERATORS):
            if name.startswith("lpf-") != path.endswith(".lpf"):
                continue
            pattern = OPERATORS[name][0]
            candidates = [line.strip() for line in lines if eligible(line, pattern)]
            whole = every_line if args.lines_with else lines
            candidates = [c for c in candidates if sum(l.strip() == c for l in whole) == 1]
            if candidates:
                fitting[name] = candidates
        if not fitting:
            sys.exit(f"planted_bugs: no line of {path} fits any operator")
        operator = rng.choice(sorted(fitting))
        anchor = rng.choice(fitting[operator])
        rows.append({"id": str(next_id), "file": path, "anchor": anchor,
                     "operator": operator, "check": check_for(path)})
        print(f"planted_bugs: row {next_id}: {path}: {operator} on '{anchor}'")
        next_id += 1
    TABLE.parent.mkdir(parents=True, exist_ok=True)
    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def tracked_copy(destination):
    files = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, check=True)
    for name in files.stdout.decode().split("\0"):
        if not name:
            continue
        source = ROOT / name
        if source.is_file():
            target = destination / name
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copy2(source, target)
    (destination / "build").mkdir()


def baseline(command, timeout):
    # the check must pass on the design as it is, or a failure says nothing
    with tempfile.TemporaryDirectory(prefix="planted_base_") as scratch:
        copy = Path(scratch)
        tracked_copy(copy)
        try:
            result = subprocess.run(["bash", "-c", command], cwd=copy,
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            return f"is still running after {timeout} s"
    return "passes" if result.returncode == 0 else "FAILS"


def plant(row, timeout):
    # plant one row in a copy and run its check; return the verdict and lines
    label = f"row {row['id']} {row['file']} {row['operator']}"
    lines_out = []
    with tempfile.TemporaryDirectory(prefix="planted_") as scratch:
        copy = Path(scratch)
        tracked_copy(copy)
        path = copy / row["file"]
        lines = path.read_text().splitlines(keepends=True)
        where = [i for i, line in enumerate(lines) if line.strip() == row["anchor"]]
        if len(where) != 1:
            return "unplanted", [f"planted_bugs: {label}: anchor found {len(where)} times, cannot plant"]
        original = lines[where[0]]
        mutated = OPERATORS[row["operator"]][1](original)
        if mutated == original:
            return "unplanted", [f"planted_bugs: {label}: operator leaves the line unchanged, cannot plant"]
        lines[where[0]] = mutated
        path.write_text("".join(lines))
        lines_out.append(f"planted_bugs: {label}: line {where[0] + 1} now '{mutated.strip()}'")
        # A check that runs out of time has decided nothing, so it counts as a miss
        try:
            result = subprocess.run(["bash", "-c", row["check"]], cwd=copy,
                                    capture_output=True, text=True, timeout=timeout)
        except subprocess.TimeoutExpired:
            lines_out.append(f"planted_bugs: {label}: MISSED, {row['check']} still running after {timeout} s")
            return "timeout", lines_out
    # keep the check's last line, so that a build failure can be told from a catch
    output = result.stdout.strip().splitlines() or result.stderr.strip().splitlines()
    lines_out.append(f"planted_bugs: {label}: check ended with '{output[-1] if output else 'no output'}'")
    return ("failed" if result.returncode != 0 else "passed"), lines_out


def check(args):
    rows = read_table()
    if args.only:
        unknown = sorted(set(args.only) - {row["id"] for row in rows})
        if unknown:
            sys.exit(f"planted_bugs: no row {', '.join(unknown)} in the table")
        rows = [row for row in rows if row["id"] in args.only]
    caught = 0
    missed = 0
    equivalent = 0

    # run every baseline and every planted copy side by side
    commands = sorted({row["check"] for row in rows if not row["note"]})
    planted = [row for row in rows if not row["note"]]
    print(f"planted_bugs: {len(commands)} baselines and {len(planted)} planted rows, {args.jobs} at a time", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        base_jobs = {command: pool.submit(baseline, command, args.timeout) for command in commands}
        row_jobs = {row["id"]: pool.submit(plant, row, args.timeout) for row in planted}
        healthy = {}
        for command, job in base_jobs.items():
            state = job.result()
            healthy[command] = state == "passes"
            print(f"planted_bugs: baseline of '{command}' {state} on the unchanged design", flush=True)

        # judge the rows in table order
        for row in rows:
            label = f"row {row['id']} {row['file']} {row['operator']}"
            if row["note"]:
                # the anchor must still be there, so the fault follows its line
                lines = (ROOT / row["file"]).read_text().splitlines()
                found = sum(line.strip() == row["anchor"] for line in lines)
                if found != 1:
                    print(f"planted_bugs: {label}: anchor found {found} times in the equivalent row")
                    missed += 1
                    continue
                shown = EQUIVALENT.match(row["note"]).group(1)
                print(f"planted_bugs: {label}: equivalent, shown by {shown}, not planted")
                equivalent += 1
                continue
            verdict, lines_out = row_jobs[row["id"]].result()
            for line in lines_out:
                print(line)
            if not healthy[row["check"]]:
                print(f"planted_bugs: {label}: its check fails without the fault, cannot judge")
                missed += 1
            elif verdict == "failed":
                print(f"planted_bugs: {label}: caught by {row['check']}")
                caught += 1
            elif verdict == "passed":
                print(f"planted_bugs: {label}: MISSED, {row['check']} passed")
                missed += 1
            else:
                missed += 1
    if equivalent:
        print(f"planted_bugs: {equivalent} equivalent {'row' if equivalent == 1 else 'rows'} not planted")
    print(f"{caught} passed, {missed} failed")
    return 0 if missed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Plant faults in copies of the design and check they are caught")
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw", help="draw new rows and append them to the table")
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--lines-with", help="draw only among lines that match this regular expression")
    draw_parser.add_argument("files", nargs="+")
    check_parser = commands.add_parser("check", help="plant every row and run its check")
    check_parser.add_argument("--only", nargs="*")
    # A guard against a hung run, not a target: the search group's build and
    # run took 1,276 s in CI on a 15-core machine, and 1,200 s left a
    # baseline undecided there.
    check_parser.add_argument("--timeout", type=int, default=2400)
    check_parser.add_argument("--jobs", type=int, default=6, help="baselines and planted copies run at a time")
    args = parser.parse_args()
    if args.command == "draw":
        draw(args)
        return 0
    return check(args)


if __name__ == "__main__":
    sys.exit(main())
