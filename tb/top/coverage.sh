#!/usr/bin/env bash
# Line coverage of the RTL over every top-level group
set -u
cd "$(dirname "$0")/../.."

# every group of the top-level testbench
groups=(short resets stops traces bus search burst sram)

report_only=no
case "${1:-}" in
    "") ;;
    --report) report_only=yes ;;
    *) echo "coverage: unknown option '$1', use --report to merge the files of an earlier run"; exit 2 ;;
esac

name=${BUILD_NAME:-coverage}
out=build/tb/top/$name
target=${COVERAGE_TARGET:-90}
mkdir -p "$out"

# build one binary with line coverage for every group
if [ $report_only = no ]; then
    echo "coverage: building $out/tb_top with line coverage"
    rm -f "$out/tb_top"
    COVERAGE=1 BUILD_NAME=$name tb/top/run.sh build > "$out/build.log" 2>&1
    status=$?
    tail -n 2 "$out/build.log"
    if [ "$status" -ne 0 ] || [ ! -x "$out/tb_top" ]; then
        echo "coverage: the build failed (status $status), see $out/build.log"
        exit 1
    fi
fi

# Run the groups side by side. A group that fails its checks still writes
# its coverage file when it ends, but a crash or a time-out does not. Give
# each group 7,200 s by default, because beside a place and route the search
# group needs close to an hour, and the limit only guards against a hang.
run_group() {
    local group=$1 start status
    local args=(--cases "$group")
    [ "$group" = short ] && args=()
    start=$(date +%s)
    COVERAGE_FILE="$out/coverage_$group.dat" timeout "${COVERAGE_TIMEOUT:-7200}" "$out/tb_top" "${args[@]}" \
        > "$out/run_$group.log" 2>&1
    status=$?
    echo "$status" > "$out/status_$group"
    echo "coverage: group $group ended with status $status after $(( $(date +%s) - start )) s"
}

if [ $report_only = no ]; then
    jobs_allowed=${COVERAGE_JOBS:-${#groups[@]}}
    for group in "${groups[@]}"; do
        rm -f "$out/coverage_$group.dat" "$out/coverage_$group.info" "$out/status_$group" "$out/run_$group.log"
    done
    for group in "${groups[@]}"; do
        while [ "$(jobs -rp | wc -l)" -ge "$jobs_allowed" ]; do
            wait -n
        done
        echo "coverage: group $group started"
        run_group "$group" &
    done
    wait
fi

# check that every group left its data, and report its result
missing=()
infos=()
failing=()
for group in "${groups[@]}"; do
    result=$(grep -oE '^[0-9]+ passed, [0-9]+ failed$' "$out/run_$group.log" 2>/dev/null | tail -1)
    status=$(cat "$out/status_$group" 2>/dev/null || echo missing)
    verdict=pass
    [ "$status" = 0 ] || { verdict=FAIL; failing+=("$group"); }
    echo "coverage: group $group: $verdict, status $status, ${result:-no result line}"
    if [ ! -s "$out/coverage_$group.dat" ]; then
        echo "coverage: group $group: no coverage data in $out/coverage_$group.dat"
        missing+=("$group")
        continue
    fi
    verilator_coverage --write-info "$out/coverage_$group.info" "$out/coverage_$group.dat" > /dev/null ||
        { echo "coverage: verilator_coverage cannot read $out/coverage_$group.dat"; missing+=("$group"); continue; }
    infos+=("$group=$out/coverage_$group.info")
done
if [ ${#infos[@]} -eq 0 ]; then
    echo "coverage: no group left coverage data"
    exit 1
fi

# merge the groups
data=()
for entry in "${infos[@]}"; do
    data+=("$out/coverage_${entry%%=*}.dat")
done
rm -f "$out/coverage_merged.dat" "$out/coverage_merged.info"
verilator_coverage --write "$out/coverage_merged.dat" "${data[@]}" > /dev/null &&
    verilator_coverage --write-info "$out/coverage_merged.info" "$out/coverage_merged.dat" > /dev/null ||
    { echo "coverage: the merge failed"; exit 1; }
echo "coverage: merged ${#infos[@]} of ${#groups[@]} groups into $out/coverage_merged.dat"

python3 - "$target" "$out/coverage_merged.info" "${infos[@]}" <<'PY' | tee "$out/report.txt"
import collections, os, sys

target = float(sys.argv[1])
root = os.getcwd() + "/"


def read_info(path):
    """Line hits of rtl/ files, the highest count of any point on a line."""
    hits = collections.defaultdict(dict)
    source = None
    for line in open(path):
        line = line.strip()
        if line.startswith("SF:"):
            source = os.path.normpath(line[3:])
            if source.startswith(root):
                source = source[len(root):]
        elif line.startswith("DA:"):
            if source is None:
                raise SystemExit(f"coverage: {path}: a DA line before any SF line")
            if not source.startswith("rtl/"):
                continue
            number, count = line[3:].split(",")[:2]
            previous = hits[source].get(int(number), 0)
            hits[source][int(number)] = max(previous, int(count))
    return hits


def ranges(numbers):
    spans = []
    for number in sorted(numbers):
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return ", ".join(f"{a}" if a == b else f"{a}-{b}" for a, b in spans)


def total(hits):
    lines = sum(len(h) for h in hits.values())
    covered = sum(1 for h in hits.values() for c in h.values() if c > 0)
    return covered, lines


hits = read_info(sys.argv[2])
if not hits:
    print("coverage: no RTL lines in the merged data")
    sys.exit(1)

print("coverage of each group alone:")
for entry in sys.argv[3:]:
    group, path = entry.split("=", 1)
    covered, lines = total(read_info(path))
    print(f"  {group:8} {covered:5d} of {lines:5d} lines, {100 * covered / max(lines, 1):5.1f}%")
print()

units = collections.defaultdict(lambda: [0, 0])
for path, lines in hits.items():
    unit = path.split("/")[1]
    units[unit][0] += sum(1 for c in lines.values() if c > 0)
    units[unit][1] += len(lines)

print(f"merged groups: {', '.join(entry.split('=')[0] for entry in sys.argv[3:])}")
print(f"{'unit':10} {'lines':>6} {'covered':>8} {'percent':>8}")
for unit in sorted(units):
    covered, lines = units[unit]
    flag = "" if covered >= target / 100 * lines else "  below target"
    print(f"{unit:10} {lines:6d} {covered:8d} {100 * covered / lines:7.1f}%{flag}")
covered, lines = total(hits)
percent = 100 * covered / lines
print(f"{'total':10} {lines:6d} {covered:8d} {percent:7.1f}%")

below = [unit for unit in sorted(units) if units[unit][0] < target / 100 * units[unit][1]]
for unit in below:
    print()
    print(f"lines of {unit} never reached:")
    for path in sorted(p for p in hits if p.split("/")[1] == unit):
        missed = [n for n, c in hits[path].items() if c == 0]
        if missed:
            print(f"  {path}: {ranges(missed)}")

print()
failed = False
if below:
    print(f"coverage: units below {target:.0f}%: {', '.join(below)}")
    failed = True
if percent < target:
    print(f"coverage: total {percent:.1f}% is below the {target:.0f}% target")
    failed = True
else:
    print(f"coverage: total {percent:.1f}% meets the {target:.0f}% target")
sys.exit(1 if failed else 0)
PY
verdict=${PIPESTATUS[0]}

if [ ${#missing[@]} -gt 0 ]; then
    echo "coverage: FAIL, no data from group ${missing[*]}"
    exit 1
fi
if [ "$verdict" -ne 0 ]; then
    echo "coverage: FAIL, below the target"
    exit 1
fi
if [ ${#failing[@]} -gt 0 ]; then
    echo "coverage: FAIL, group ${failing[*]} failed its own checks"
    exit 1
fi
echo "coverage: pass, every group merged and every unit at or above ${target}%"
