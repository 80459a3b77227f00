#!/usr/bin/env bash
# Client search scenario
set -u
cd "$(dirname "$0")/../.."

scenario=search
candidates=tests/cases/client_candidates.csv
logs=${CLIENT_LOGS:-build/client/search}
mkdir -p "$logs"
rm -f "$logs"/*.out "$logs"/*.err "$logs"/*.csv
source tests/client/common.sh

# flip bit 0 of one field of one data row of a CSV file, for the planted runs
flip() {
    python3 - "$@" <<'PLANT'
import sys
path, row, column, digits = sys.argv[1], int(sys.argv[2]), int(sys.argv[3]), int(sys.argv[4])
lines = open(path).read().split("\n")
data = [k for k, line in enumerate(lines) if line and not line.startswith("#")]
fields = lines[data[row]].split(",")
fields[column] = "0x%0*x" % (digits, int(fields[column], 16) ^ 1)
lines[data[row]] = ",".join(fields)
open(path, "w").write("\n".join(lines))
PLANT
}
start=$(date +%s)
start_bench

# settings and the candidate list
echo "$scenario: step: settings and candidates"
client search settings --repeats 2 --averages 1 > "$logs/settings.out" 2> "$logs/settings.err"
check $? "REPEATS and AVERAGES written"
cat "$logs/settings.out"
grep -q "REPEATS 2, .*AVERAGES 1$" "$logs/settings.out"
check $? "REPEATS 2 and AVERAGES 1 read back"
client candidates load "$candidates" > "$logs/load.out" 2> "$logs/load.err"
check $? "candidate list loaded"
client candidates > "$logs/before.out" 2> "$logs/before.err"
cat "$logs/before.out"
[ "$(grep -c 'unvisited$' "$logs/before.out")" = 3 ]
check $? "three candidates, all unvisited"
client spurs > "$logs/empty.out" 2> "$logs/empty.err"
grep -q "^SPUR_COUNT 0$" "$logs/empty.out"
check $? "spur list empty before the search"

# the search
echo "$scenario: step: search"
client search run > "$logs/run.out" 2> "$logs/run.err"
check $? "search started"
client search wait --limit "${SEARCH_LIMIT:-2400}" --interval 5 > "$logs/wait.out" 2> "$logs/wait.err"
check $? "every candidate visited"
tail -n 1 "$logs/wait.out"
grep -q "ABANDONED 0$" "$logs/wait.out"
check $? "ABANDONED reads 0"
client candidates > "$logs/after.out" 2> "$logs/after.err"
cat "$logs/after.out"
[ "$(grep -c 'visited' "$logs/after.out")" = 3 ] && ! grep -q "unvisited\|held by" "$logs/after.out"
check $? "every candidate visited and none held"

# the spur list against the model
echo "$scenario: step: spur list"
client spurs --output "$logs/spurs.csv" > "$logs/spurs.out" 2> "$logs/spurs.err"
check $? "spur list read"
cat "$logs/spurs.out"
bridge spurs "$(pwd)/$logs/model_spurs.csv"
check $? "the model's spur list written by the bench"
if [ "${CLIENT_PLANT:-}" = spur ]; then
    echo "$scenario: planted: bit 0 of word 2 of spur record 0 flipped in the client's file"
    flip "$logs/spurs.csv" 1 3 8
fi
python3 tests/client/compare.py spurs "$logs/spurs.csv" "$logs/model_spurs.csv" "$candidates"
check $? "every spur record equals the model's, word for word, with its candidate index"
while IFS= read -r line; do
    index=$(echo "$line" | sed -n 's/^candidate \([0-9]*\): offset \(0x[0-9a-f]*\).*/\1 \2/p')
    [ -n "$index" ] || continue
    set -- $index
    found=no
    grep -q "^[0-9]*,0x[0-9a-f]*,$2," "$logs/model_spurs.csv" && found=yes
    has=no
    echo "$line" | grep -q "spur found" && has=yes
    [ "$found" = "$has" ]
    check $? "candidate $1: spur found flag ($has) as the model ($found)"
done < "$logs/after.out"
client search stop > "$logs/stop.out" 2> "$logs/stop.err"
check $? "search stopped"

# a held spectrum of a channel that the search used
channel=$(awk -F, 'NR == 2 { print $10 }' "$logs/spurs.csv")
channel=${channel:-0}
echo "$scenario: step: held spectrum of channel $channel"
client spectrum "$channel" --output "$logs/spectrum.csv" > "$logs/spectrum.out" 2> "$logs/spectrum.err"
check $? "channel $channel held, header and both traces read, released"
head -n 18 "$logs/spectrum.out"
tuning=$(sed -n 's/^tuning //p' "$logs/spectrum.out")
index=$(sed -n 's/^first_index //p' "$logs/spectrum.out")
bridge expect "$channel" "${tuning:-0}" "${index:-0}" "$(pwd)/$logs/model_spectrum.csv"
check $? "the model's traces of the held average written by the bench"
if [ "${CLIENT_PLANT:-}" = bin ]; then
    echo "$scenario: planted: bit 0 of max-hold bin 100 flipped in the client's file"
    flip "$logs/spectrum.csv" 101 3 9
fi
python3 tests/client/compare.py spectrum "$logs/spectrum.csv" "$logs/model_spectrum.csv" --trace average
check $? "average trace and header equal the model's"
python3 tests/client/compare.py spectrum "$logs/spectrum.csv" "$logs/model_spectrum.csv" --trace max_hold
check $? "max-hold trace and header equal the model's"
bridge stats

stop_bench
echo "$scenario: wall time $(( $(date +%s) - start )) s"
finish
