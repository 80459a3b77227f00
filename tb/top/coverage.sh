#!/usr/bin/env bash
# Line coverage of the RTL in the top-level testbench
set -u
cd "$(dirname "$0")/../.."

name=${BUILD_NAME:-coverage}
out=build/tb/top/$name
mkdir -p "$out"
rm -f "$out/coverage.dat"

echo "coverage: short run with line coverage"
COVERAGE=1 BUILD_NAME=$name tb/top/run.sh short > "$out/coverage_run.log" 2>&1
status=$?
tail -n 3 "$out/coverage_run.log"
if [ ! -s "$out/coverage.dat" ]; then
    echo "coverage: no coverage data written"
    exit 1
fi
[ "$status" -eq 0 ] || echo "coverage: the run itself failed (status $status), figures below are still from it"

verilator_coverage --write-info "$out/coverage.info" "$out/coverage.dat" > /dev/null
python3 - "$out/coverage.info" "${COVERAGE_TARGET:-90}" <<'PY' | tee "$out/report.txt"
import collections, os, sys

info, target = sys.argv[1], float(sys.argv[2])
root = os.getcwd() + "/"
hits = collections.defaultdict(dict)
source = None
for line in open(info):
    line = line.strip()
    if line.startswith("SF:"):
        source = line[3:]
        if source.startswith(root):
            source = source[len(root):]
    elif line.startswith("DA:") and source and source.startswith("rtl/"):
        number, count = line[3:].split(",")[:2]
        previous = hits[source].get(int(number), 0)
        hits[source][int(number)] = max(previous, int(count))

if not hits:
    print("coverage: no RTL lines in the coverage data")
    sys.exit(1)

units = collections.defaultdict(lambda: [0, 0])
files = []
for path, lines in hits.items():
    covered = sum(1 for c in lines.values() if c > 0)
    unit = path.split("/")[1]
    units[unit][0] += covered
    units[unit][1] += len(lines)
    files.append((covered / len(lines), path, covered, len(lines)))

print(f"{'unit':10} {'lines':>6} {'covered':>8} {'percent':>8}")
total = [0, 0]
for unit in sorted(units):
    covered, lines = units[unit]
    total[0] += covered
    total[1] += lines
    print(f"{unit:10} {lines:6d} {covered:8d} {100 * covered / lines:7.1f}%")
percent = 100 * total[0] / total[1]
print(f"{'total':10} {total[1]:6d} {total[0]:8d} {percent:7.1f}%")
below = [unit for unit in sorted(units) if units[unit][0] < target / 100 * units[unit][1]]
print(f"units below {target:.0f}%: {', '.join(below) if below else 'none'}")
print()
print("least covered files:")
for fraction, path, covered, lines in sorted(files)[:10]:
    print(f"  {path:40} {covered:4d} of {lines:4d} lines, {100 * fraction:5.1f}%")
if percent < target:
    print(f"coverage: {percent:.1f}% is below the {target:.0f}% target")
    sys.exit(1)
print(f"coverage: {percent:.1f}% meets the {target:.0f}% target")
PY
