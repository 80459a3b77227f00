#!/usr/bin/env bash
# SRAM turnaround check on good and bad routed runs
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/sram_turnaround
passed=0
failed=0

# run one case and compare the status and a line of the output
expect() {
  local report=$1 netlist=$2 want=$3 text=$4 output status
  shift 4
  output=$(python3 flow/check_sram_turnaround.py "$cases/$report" --netlist "$cases/$netlist" "$@" 2>&1)
  status=$?
  if { { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; } \
      && echo "$output" | grep -qF -- "$text"; then
    echo "PASS $report with $netlist${*:+ $*}: check ${want}ed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $report with $netlist${*:+ $*}: expected the check to $want with '$text', status $status:"
    echo "$output" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

expect report.json netlist.json pass "R = 2.301 ns to sram_dq[35], best 0.782 ns, limit 7.8 ns, pass"
expect report_at_limit.json netlist.json pass "R = 7.800 ns to sram_dq[35]"
expect report_slow.json netlist.json fail "R = 7.905 ns to sram_dq[35] exceeds 7.8 ns"
expect report_no_net.json netlist.json fail "u_avg.pins.dq_tristate is not in the report's net timings"
expect report_no_timings.json netlist.json fail "the report has no detailed_net_timings"
expect report_empty_timings.json netlist.json fail "the report has no detailed_net_timings"
expect report_35_sinks.json netlist.json fail "sram_dq[20] has no T sink on u_avg.pins.dq_tristate"
expect report_37_sinks.json netlist.json fail "u_avg.pins.dq_tristate has 37 sinks in the report, expected 36"
expect report_37_sinks.json netlist.json fail "sink u_avg.led_TRELLIS_FF_Q_2.M is not the T input of an sram_dq pad"
expect report_wrong_port.json netlist.json fail "sink u_avg.pins.g_dq[35].pad.I is not the T input of an sram_dq pad"
expect report_no_clock_to_output.json netlist.json fail "give no TRELLIS_FF clock to output"
expect report_slow_flip_flop.json netlist.json fail "clock to output 0.450 ns exceeds the budget's 0.40 ns"
expect report_truncated.json netlist.json fail "cannot read"
expect missing.json netlist.json fail "cannot read"
expect report.json netlist_split.json fail "the T inputs of the sram_dq pads are on 2 nets"
expect report.json netlist_renamed.json fail "are on u_avg.controller.dq_enable, not u_avg.pins.dq_tristate"
expect report.json netlist_lut_driver.json fail "(TRELLIS_COMB), expected one TRELLIS_FF"
expect report.json netlist_moved_pin.json fail "sram_dq[0] pad u_avg.pins.g_dq[0].pad is at E14, the constraints place it at E13"
expect report.json netlist.json fail "places 35 sram_dq pins" --lpf "$cases/constraints_35_pins.lpf"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
