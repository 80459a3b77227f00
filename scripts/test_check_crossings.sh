#!/usr/bin/env bash
# Crossing check on good and bad routed reports
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/crossings
passed=0
failed=0

expect() {
  local report=$1 want=$2 status
  python3 flow/check_crossings.py "$cases/$report" --list "$cases/list.tsv" > /dev/null 2>&1
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "PASS $report: check ${want}ed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $report: expected the check to $want, status $status"
    failed=$((failed + 1))
  fi
}

expect good.json pass
expect bad_skew.json fail
expect bad_delay.json fail
expect bad_unlisted.json fail
expect bad_no_section.json fail

# a crossing through logic, matched by the source line of its launching register
cases_list=$cases/logic_list.tsv
expect_logic() {
  local netlist=$1 want=$2 report=${3:-logic_report.json} status
  python3 flow/check_crossings.py "$cases/$report" --list "$cases_list" --netlist "$cases/$netlist" > /dev/null 2>&1
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    echo "PASS $netlist with $report: check ${want}ed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $netlist with $report: expected the check to $want, status $status"
    failed=$((failed + 1))
  fi
}
expect_logic logic_netlist_good.json pass
expect_logic logic_netlist_bad.json fail

# held data gets two destination cycles
expect_logic logic_netlist_good.json pass logic_report_held.json
expect_logic logic_netlist_good.json fail logic_report_slow.json

# a capture register named like another crossing still counts for its launching register's crossing
cases_list=$cases/logic_list_renamed.tsv
expect_logic logic_netlist_good.json pass
cases_list=$cases/logic_list_stale.tsv
expect_logic logic_netlist_good.json fail
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
