#!/usr/bin/env bash
# I/O register check on good and bad packed netlists
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/io_registers
passed=0
failed=0

# run one case and compare the status and the first fault
expect() {
  local netlist=$1 table=$2 want=$3 text=$4 output status
  shift 4
  output=$(python3 flow/check_io_registers.py "$cases/$netlist" --table "$cases/$table" "$@" 2>&1)
  status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; } \
      && echo "$output" | grep -qF -- "$text"; then
    echo "PASS $netlist with $table $*: check ${want}ed as expected"
    passed=$((passed + 1))
  else
    echo "FAIL $netlist with $table $*: expected the check to $want with '$text', status $status:"
    echo "$output" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

expect good.json table.tsv pass "11 pins checked, 0 faults"
expect bad_iologic_removed.json table.tsv fail "sram_bw_n[1]: pad sram_bw_n[1]\$tr_io is connected to 0 IOLOGIC"
expect bad_location.json table.tsv fail "rgmii_txd[1]: IOLOGIC rgmii_txd[1]\$tr_io\$IOL at X126/Y14/IOLOGICD"
expect bad_fabric_capture.json table.tsv fail "rgmii_rxd[0]: pad input does not go to the I/O logic alone"
expect bad_clock.json table.tsv fail "sram_clk: I/O logic clocked by clk_eth_tx, expected clk_core"
expect bad_fixed_delay.json table.tsv fail "lvds_data[1]: no DELAYF controlled from the fabric"
expect bad_single_edge.json table.tsv fail "sram_dq[0]: no ODDRX1F in the I/O logic"
expect bad_port_width.json table.tsv fail "sram_bw_n[*]: 1 bits in the netlist, 2 in the table"
expect bad_truncated.json table.tsv fail "cannot read the inputs"
expect good.json table_tristate.tsv fail "sram_dq[0]: output enable not in the I/O logic"
expect missing.json table.tsv fail "cannot read the inputs"
expect good.json table.tsv pass "11 pins checked, 0 faults" --device-log "$cases/pack_good.log"
expect bad_unknown_cell.json table.tsv fail "OFS1P3DX: 1 cells of a type the device lacks" --device-log "$cases/pack_good.log"
expect good.json table.tsv fail "DP16KD: 212 used, the device has 208" --device-log "$cases/pack_overused.log"
expect good.json table.tsv fail "has no Device utilisation table" --device-log "$cases/table.tsv"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
