#!/usr/bin/env bash
# Lint check on bad runs of Verilator
set -u
cd "$(dirname "$0")/.."
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# write stand-ins for a crashing Verilator and one that stops without its report
cat > "$scratch/abort" <<'STUB'
#!/usr/bin/env bash
echo "Segmentation fault" >&2
exit 134
STUB
cat > "$scratch/silent" <<'STUB'
#!/usr/bin/env bash
echo "%Warning-UNUSED: sim/ecp5/stub.v:1:1: stand-in"
exit 0
STUB
chmod +x "$scratch/abort" "$scratch/silent"

# expect each bad run to fail the check
for case in missing:"$scratch/none/verilator" abort:"$scratch/abort" silent:"$scratch/silent"; do
  name=${case%%:*}
  echo "lint check: $name"
  if VERILATOR=${case#*:} LINT_LOG="$scratch/$name.log" flow/lint.sh > "$scratch/$name.out" 2>&1; then
    echo "lint check $name: passed a bad run"
    tail -n 3 "$scratch/$name.out"
    failed=$((failed + 1))
  else
    echo "lint check $name: failed as it should, $(tail -n 1 "$scratch/$name.out")"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
