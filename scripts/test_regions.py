#!/usr/bin/env python3
"""Region script on listed cells, outside nextpnr"""
import argparse
import contextlib
import io
import os
import runpy
import sys

PLACES = ("front", "back", "free", "skip")

# PLC tiles of the LFE5U-85F: columns 2 to 124, rows 2 to 93 less the seven
# EBR and DSP rows, four slices of two LUTs and two flip-flops each
EBR_ROWS = {10, 22, 34, 46, 58, 70, 82}
SITES = [(kind, x, y) for x in range(2, 125) for y in range(2, 94) if y not in EBR_ROWS
         for kind in ("TRELLIS_COMB", "TRELLIS_FF") for _ in range(8)]


class Location:
    def __init__(self, x, y):
        self.x = x
        self.y = y


class Reference:
    def __init__(self, cell):
        self.cell = cell


class Net:
    def __init__(self, driver):
        self.driver = Reference(driver)


class Port:
    def __init__(self, net):
        self.net = net


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.type = kind
        self.ports = {"FCI": Port(None)}


class StandIn:
    def __init__(self, rows):
        self.regions = {}
        self.constrained = {}
        self.table = {}
        for _, kind, name, _ in rows:
            self.table[name] = Cell(name, kind)
        for _, _, name, driver in rows:
            if driver:
                source = self.table.get(driver) or Cell(driver, "TRELLIS_COMB")
                self.table[name].ports["FCI"] = Port(Net(source))
        self.cells = list(self.table.items())

    def createRectangularRegion(self, name, x0, y0, x1, y1):
        self.regions[name] = (x0, y0, x1, y1)

    def constrainCellToRegion(self, name, region):
        if region not in self.regions:
            raise RuntimeError(f"stand-in: region {region} was never created")
        if name not in self.table:
            raise RuntimeError(f"stand-in: no cell named {name}")
        if name in self.constrained:
            raise RuntimeError(f"stand-in: {name} constrained twice")
        self.constrained[name] = region

    def getBels(self):
        return range(len(SITES))

    def getBelType(self, bel):
        return SITES[bel][0]

    def getBelLocation(self, bel):
        return Location(SITES[bel][1], SITES[bel][2])


def read_case(path, rows, depth=0):
    """Rows of expected place, type, name and carry-in driver."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "include" and len(fields) == 2 and depth < 4:
            read_case(os.path.join(os.path.dirname(path), fields[1]), rows, depth + 1)
            continue
        driver = fields[3][4:] if len(fields) == 4 and fields[3].startswith("FCI=") else None
        if fields[0] not in PLACES or len(fields) not in (3, 4) or (len(fields) == 4 and not driver):
            raise ValueError(f"{path}:{number}: unparsed line: {line}")
        rows.append((fields[0], fields[1], fields[2], driver))
    return rows


def run_case(script, path):
    """Status and output of the region script on one cell list."""
    try:
        rows = read_case(path, [])
    except (OSError, ValueError) as error:
        return "fail", str(error)
    ctx = StandIn(rows)
    output = io.StringIO()
    try:
        with contextlib.redirect_stdout(output):
            runpy.run_path(script, init_globals={"ctx": ctx})
    except Exception as error:
        return "fail", output.getvalue() + f"{type(error).__name__}: {error}"

    # compare every cell's place with the list
    wrong = []
    for place, _, name, _ in rows:
        got = ctx.constrained.get(name)
        if place in ("front", "back") and got != place:
            wrong.append(f"{name} placed in {got or 'no region'}, expected {place}")
        elif place in ("free", "skip") and got:
            wrong.append(f"{name} placed in {got}, expected {place}")
    if wrong:
        return "fail", output.getvalue() + "\n".join(wrong)
    return "pass", output.getvalue()


def main():
    parser = argparse.ArgumentParser(description="Run the region script on the cell lists of a case folder")
    parser.add_argument("cases", help="folder with expect.tsv and the cell lists")
    parser.add_argument("--script", default=os.path.join(os.path.dirname(__file__), "..", "flow", "regions.py"))
    args = parser.parse_args()

    table = os.path.join(args.cases, "expect.tsv")
    try:
        with open(table) as handle:
            entries = [line.rstrip("\n").split("\t") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print(f"test_regions: cannot read {table}: {error}")
        return 1

    passed = failed = 0
    for entry in entries:
        if len(entry) != 3 or entry[1] not in ("pass", "fail"):
            print(f"FAIL unparsed row {entry}")
            failed += 1
            continue
        case, want, text = entry
        print(f"test_regions: running {case}")
        status, output = run_case(args.script, os.path.join(args.cases, case))
        good = status == want and text in output
        print(f"{'PASS' if good else 'FAIL'} {case}: {status}ed, expected to {want} with '{text}'")
        if not good:
            print("    " + output.strip().replace("\n", "\n    "))
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
