#!/usr/bin/env bash
# Run summary on good and bad seed logs
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/summary
work=build/flowchecks/summary
passed=0
failed=0

for case_dir in "$cases"/*/; do
  name=$(basename "$case_dir")

  # lay the case's files over the good set
  rm -rf "${work:?}/$name"
  mkdir -p "$work/$name"
  cp "$cases"/good/nextpnr_* "$cases"/good/status_* "$work/$name/"
  cp "$case_dir"/nextpnr_* "$case_dir"/status_* "$work/$name/" 2>/dev/null
  for file in $(sed -n 's/^remove //p' "$case_dir/expect"); do
    rm -f "$work/$name/$file"
  done

  # run the summary and compare status and message
  want_status=$(sed -n 's/^status //p' "$case_dir/expect")
  want_text=$(sed -n 's/^prints //p' "$case_dir/expect")
  python3 flow/summarize_full.py --committed 1 --dir "$work/$name" > "$work/$name.out" 2>&1
  status=$?
  if [ -z "$want_status" ] || [ -z "$want_text" ]; then
    echo "FAIL $name: expect file has no status or prints line"
    failed=$((failed + 1))
  elif [ "$status" -eq "$want_status" ] && grep -qF -- "$want_text" "$work/$name.out"; then
    echo "PASS $name: status $status and '$want_text'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: status $status (expected $want_status), output in $work/$name.out:"
    sed 's/^/    /' "$work/$name.out"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
