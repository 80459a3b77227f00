#!/usr/bin/env python3
# Sample path records, RTL against netlist

import argparse
import collections
import sys

# fields after the kind and the time, for every record kind
FIELDS = {"rx": 4, "cic": 3, "fir": 3, "band": 5, "settling": 1, "out": 3, "ring": 3}


def read_records(path):
    records = collections.defaultdict(list)
    problems = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return records, [f"cannot read {path}: {error}"]
    for number, line in enumerate(lines, 1):
        parts = line.split()
        if len(parts) < 2 or parts[0] not in FIELDS or len(parts) != FIELDS[parts[0]] + 2 or not parts[1].isdigit():
            problems.append(f"{path}:{number}: unparsed line '{line}'")
            continue
        records[parts[0]].append(parts[1:])
    return records, problems


def microseconds(record):
    """Record times are in ps."""
    return f"{int(record[0]) / 1e6:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rtl")
    parser.add_argument("netlist")
    parser.add_argument("--require", nargs="*", default=[], help="kinds that must have records")
    args = parser.parse_args()

    rtl, rtl_problems = read_records(args.rtl)
    netlist, netlist_problems = read_records(args.netlist)
    failures = 0
    problems = rtl_problems + netlist_problems
    for problem in problems[:5]:
        print(f"streams: {problem}")
    if len(problems) > 5:
        print(f"streams: {len(problems) - 5} more unparsed lines")
    failures += len(problems)

    # Compare every kind record by record, time included. A digit that is
    # unknown in the RTL, where a register has no reset, matches any netlist
    # digit, because the netlist starts every flip-flop at its GSR value.
    def same(reference, other):
        if len(reference) != len(other):
            return False
        for ours, theirs in zip(reference, other):
            if len(ours) != len(theirs):
                return False
            if any(a != b and a not in "xXzZ" for a, b in zip(ours, theirs)):
                return False
        return True

    for kind in FIELDS:
        left = rtl.get(kind, [])
        right = netlist.get(kind, [])
        span = f"{microseconds(left[0])} to {microseconds(left[-1])} us" if left else "none"
        partial = sum(1 for record in left if any(c in "xXzZ" for field in record[1:] for c in field))
        unknown = sum(1 for record in right if any(c in "xXzZ" for field in record[1:] for c in field))
        mismatch = next((i for i, (a, b) in enumerate(zip(left, right)) if not same(a, b)), None)
        if mismatch is None and len(left) != len(right):
            mismatch = min(len(left), len(right))
        status = "equal" if mismatch is None else "DIFFER"
        if kind in args.require and not left:
            status = "MISSING"
        note = f", {partial} RTL records partly unknown" if partial else ""
        print(f"streams: {kind:8s} {len(left):6d} RTL, {len(right):6d} netlist, {span}, {status}{note}")
        if unknown:
            print(f"streams: {kind} has {unknown} netlist records with unknown bits")
            failures += 1
        if mismatch is not None:
            show = lambda records: " ".join(records[mismatch]) if mismatch < len(records) else "(none)"
            print(f"streams: first difference, record {mismatch}: RTL {show(left)}, netlist {show(right)}")
            failures += 1
        elif status == "MISSING":
            failures += 1

    # the receiver must have locked inside the window
    locked = [record for record in rtl.get("rx", []) if record[4] == "1"]
    if locked:
        print(f"streams: first locked sample at {microseconds(locked[0])} us, index {int(locked[0][1], 16)}")
    else:
        print("streams: no locked receiver sample")
        failures += 1

    print(f"streams: {'equal' if failures == 0 else f'{failures} problems'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
