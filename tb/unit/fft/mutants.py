#!/usr/bin/env python3
"""Planted faults for the FFT engine testbench"""

import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
TREE = os.path.join(ROOT, os.environ.get("FFT_BUILD", "build/fft"), "mutants", "tree")

# file, original text, replacement, text of the checks that must fail, and
# optionally True to leave out the reader's simulation checks for that fault
FAULTS = [
    ("rtl/fft/ssa_fft_rotator.sv",
     "(quarter[1] ? (NBITS+2)'(n) : '0) + (quarter[0] ? {1'b0, n, 1'b0} : '0)",
     "(quarter[0] ? (NBITS+2)'(n) : '0) + (quarter[1] ? {1'b0, n, 1'b0} : '0)",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_window.sv",
     "assign round_i = product_i + 36'sh10000;",
     "assign round_i = product_i;",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_power.sv",
     "power <= {high_late, 34'd0} + lower;",
     "power <= {high[22:0], 34'd0} + lower;",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_reader.sv",
     "position_last <= position == 12'd4094;",
     "position_last <= position == 12'd4093;",
     "released after all 4096 reads"),
    ("rtl/fft/ssa_fft_reader.sv",
     "end else if (!tuning_match) begin",
     "end else if (tuning_match) begin",
     "released unread only on a tuning mismatch"),
    ("rtl/fft/ssa_fft_reader.sv",
     "tuning_match <= (match_seen & channel_onehot) != '0;",
     "tuning_match <= 1'b1;",
     "read started on channel 3 with a frame of tuning"),
    ("rtl/fft/ssa_fft_reader.sv",
     "for (int i = 8; i >= 1; i--) begin",
     "for (int i = 1; i <= 8; i++) begin",
     "round-robin order"),
    ("rtl/fft/ssa_fft_reader.sv",
     "ring_read_enable <= step && (state == READING || start) ? channel_onehot : '0;",
     "ring_read_enable <= step && (state == READING || start) ? channel_onehot | 8'd1 : '0;",
     "ring_read_enable is one-hot"),
    ("rtl/fft/ssa_fft_reader.sv",
     "ring_read_address <= position;",
     "ring_read_address <= position ^ 12'd1;",
     "read address"),
    ("rtl/fft/ssa_fft_reader.sv",
     "release_onehot <= release_pending ? channel_onehot : '0;",
     "release_onehot <= release_pending || release_onehot != '0 ? channel_onehot : '0;",
     "without a frame"),
    ("rtl/fft/ssa_fft_ring_port.sv",
     "assign ring_release = release_held && !abort;",
     "assign ring_release = release_held;",
     "release in an abort cycle"),
    ("rtl/fft/ssa_fft_reader.sv",
     "assign slot_tag = {epoch, picked_tag};",
     "assign slot_tag = {8'd0, picked_tag};",
     "carries the frame tag and epoch"),
    ("rtl/fft/ssa_fft_reader.sv",
     "assign launch = state == PICKED && start_ahead && position_zero;",
     "assign launch = state == PICKED && start_ahead && position_zero && !flush;",
     ["third frame read while the first streams out", "the streaming frame is cut by the abort"]),
    ("rtl/fft/ssa_fft_reader.sv",
     "            state <= IDLE;\n            channel <= '0;",
     "            state <= READING;\n            channel <= '0;",
     "idle after reset"),
    ("rtl/fft/ssa_fft_output.sv",
     "assign hold = advance_soon[0] ? hold_next[1] : hold_next[0];",
     "assign hold = 1'b0;",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_output.sv",
     "buffer_address <= permute(write_phase + 2'd3, write_label);",
     "buffer_address <= permute(write_phase + 2'd2, write_label);",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_output.sv",
     "assign bin_last = bin_index == 12'd4095;",
     "assign bin_last = bin_index == 12'd4094;",
     "bin_first and bin_last"),
    ("rtl/fft/ssa_fft_output.sv",
     "if (pop) fifo_head <= fifo_head + 2'd1;",
     "if (pop) fifo_head <= fifo_head + 2'd2;",
     "bin index"),
    ("rtl/fft/ssa_fft_output.sv",
     "if (drain_start) bin_tag <= full_tag;",
     "if (write_done) bin_tag <= slot_tags[write_slot];",
     "bin_tag constant through a frame"),
    ("rtl/fft/ssa_fft_output.sv",
     "assign flush = slot_live != '0;",
     "assign flush = 1'b0;",
     "finished within"),
    ("rtl/fft/ssa_fft_output.sv",
     "        end else if (restart) begin\n            fifo_head <= '0;\n            fifo_tail <= '0;\n            fifo_count <= '0;\n",
     "        end else if (1'b0) begin\n            fifo_head <= '0;\n            fifo_tail <= '0;\n            fifo_count <= '0;\n",
     "idle in the cycle after the abort"),
    ("rtl/fft/ssa_fft_output.sv",
     "        end else if (restart) begin\n            full <= 1'b0;\n            draining <= 1'b0;",
     "        end else if (restart) begin\n            draining <= 1'b0;",
     "a frame reached the output that was never read"),
    ("rtl/fft/ssa_fft_output.sv",
     "assign bin_valid = fifo_count != 3'd0 && !restart;",
     "assign bin_valid = fifo_count != 3'd0;",
     "bin offered in an abort cycle"),
    ("rtl/fft/ssa_fft_output.sv",
     "if (slot_write) slot_live[slot_index] <= slot_valid;",
     "if (slot_write) slot_live[slot_index] <= 1'b1;",
     "never read"),
    ("rtl/fft/ssa_fft_engine.sv",
     "sample_i |= boundary_i[c];",
     "sample_i |= boundary_i[0];",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_reader.sv",
     "            position_zero <= 1'b1;\n            position_last <= 1'b0;\n            slot <= '0;\n"
     "            ahead <= '0;\n            advance <= 1'b0;\n        end else if (abort) begin",
     "            position_last <= 1'b0;\n            slot <= '0;\n"
     "            ahead <= '0;\n            advance <= 1'b0;\n        end else if (abort) begin",
     "with an unknown control output"),
    ("tb/unit/fft/fft_reference.h",
     "int64_t limit = int64_t(1) << (17 + stage);",
     "int64_t limit = int64_t(1) << (16 + stage);",
     "reference values stay within 18 + t bits"),
    ("tb/unit/fft/fft_reference.h",
     "inline int64_t round17(int64_t value) { return (value + (int64_t(1) << 16)) >> 17; }",
     "inline int64_t round17(int64_t value) { return (value + (int64_t(1) << 15)) >> 17; }",
     "model spectrum equals the testbench reference"),
    ("tb/unit/fft/tb_fft.cpp",
     "check(period < 29500.0,",
     "check(period < 9000.0,",
     "frame period below"),
    ("rtl/tables/window.hex", "06652\n066a8\n066ff\n", "06652\n066a9\n066ff\n",
     "window.hex is symmetric"),
    ("rtl/tables/twiddle_sin.hex", "00000\n3ff37\n", "00000\n3ff36\n",
     "twiddle tables equal the first quadrant"),
    ("rtl/fft/ssa_fft_ring_port.sv",
     "release_held <= release_frame && !abort;",
     "release_held <= release_frame;",
     "without a frame"),
    ("rtl/fft/ssa_fft_ring_port.sv",
     "ring_read_enable <= read_enable && !abort;",
     "ring_read_enable <= read_enable;",
     "without a frame"),
    ("rtl/fft/ssa_fft_ring_port.sv",
     "if (due[1]) begin",
     "if (due[0]) begin",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_ring_port.sv",
     "assign ring_release = release_held && !abort;",
     "assign ring_release = release_frame && !abort;",
     "released in a cycle after its last read"),
    ("rtl/fft/ssa_fft_output.sv",
     "for (int k = 0; k < LEAD; k++)",
     "for (int k = 0; k < LEAD - 2; k++)",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_output.sv",
     "assign last_label_next = advance ? write_label == 12'd4094 : write_label == 12'd4095;",
     "assign last_label_next = write_label == 12'd4095;",
     "bins equal the reference"),
    ("rtl/fft/ssa_fft_reader.sv",
     "assign cancel = abort || !ready_picked || retuned || retune_picked;",
     "assign cancel = abort && !ready_picked || retuned || retune_picked;",
     ["ring_ready falls at P+0: cancelled, nothing read", "read started on channel 2 with ring_ready low"],
     True),
    ("rtl/fft/ssa_fft_reader.sv",
     "assign cancel = abort || !ready_picked || retuned || retune_picked;",
     "assign cancel = abort || retuned || retune_picked;",
     ["ring_ready falls at P+2: cancelled, nothing read", "read started on channel 2 with ring_ready low"],
     True),
    ("rtl/fft/ssa_fft_reader.sv",
     "assign cancel = abort || !ready_picked || retuned || retune_picked;",
     "assign cancel = abort || !ready_picked || retune_picked;",
     ["retune at P+0: cancelled, nothing read", "read started on channel 2 with a tuning other"],
     True),
    ("rtl/fft/ssa_fft_reader.sv",
     "assign cancel = abort || !ready_picked || retuned || retune_picked;",
     "assign cancel = abort || !ready_picked || retuned;",
     ["retune at P+2: cancelled, nothing read", "read started on channel 2 with a tuning other"],
     True),
    # Only the assertion sees this one. The abort branches of the reader, the
    # ring ports and the output already stop a start in an abort cycle.
    ("rtl/fft/ssa_fft_reader.sv",
     "assign cancel = abort || !ready_picked || retuned || retune_picked;",
     "assign cancel = !ready_picked || retuned || retune_picked;",
     "read started in an abort cycle"),
]

# The reader's simulation checks stop the testbench at the first bad start.
# Leave them out (--no-assert, or True in a fault) so that only the
# testbench's own checks can catch the fault.
ASSERTIONS = ("rtl/fft/ssa_fft_reader.sv", "`ifndef SYNTHESIS", "`endif")


def fresh_tree(no_assert):
    for name in ("rtl", "tb", "model", "sim"):
        target = os.path.join(TREE, name)
        if os.path.exists(target):
            shutil.rmtree(target)
        shutil.copytree(os.path.join(ROOT, name), target)
    if no_assert:
        path, first, last = ASSERTIONS
        target = os.path.join(TREE, path)
        with open(target) as handle:
            text = handle.read()
        begin = text.find(first)
        end = text.find(last, begin)
        if begin < 0 or end < 0:
            sys.exit(f"mutants: no simulation checks to remove in {path}")
        with open(target, "w") as handle:
            handle.write(text[:begin] + text[end + len(last):])


def main():
    os.makedirs(TREE, exist_ok=True)
    no_assert = "--no-assert" in sys.argv[1:]
    chosen = {int(argument) for argument in sys.argv[1:] if argument != "--no-assert"}
    if no_assert:
        print("the reader's simulation checks are left out")
    caught = 0
    missed = []
    for number, fault in enumerate(FAULTS, 1):
        if chosen and number not in chosen:
            continue
        path, original, replacement, expected = fault[:4]
        fresh_tree(no_assert or fault[4:] == (True,))
        target = os.path.join(TREE, path)
        with open(target) as handle:
            text = handle.read()
        if text.count(original) != 1:
            print(f"fault {number}: the original text is not found once in {path}")
            missed.append(number)
            continue
        with open(target, "w") as handle:
            handle.write(text.replace(original, replacement))
        try:
            result = subprocess.run(["bash", os.path.join(TREE, "tb/unit/fft/run.sh")], capture_output=True,
                                    text=True, timeout=600)
            output = result.stdout + result.stderr
            status = result.returncode
        except subprocess.TimeoutExpired:
            output, status = "timeout", 1
        with open(os.path.join(TREE, "..", f"fault_{number}.log"), "w") as log:
            log.write(output)
        wanted = [expected] if isinstance(expected, str) else expected
        # a check that fails, or an assertion that stops the testbench
        fails = [line for line in output.splitlines() if line.startswith("FAIL") or "Assertion failed" in line]
        failures = [next((line for line in fails if text in line), None) for text in wanted]
        if status != 0 and all(failures):
            caught += 1
            print(f"fault {number}: caught in {path}: {'; '.join(failures)}")
        else:
            missed.append(number)
            print(f"fault {number}: MISSED in {path} (exit {status}, expected a failure of '{expected}')")
        sys.stdout.flush()
    print(f"{caught} passed, {len(missed)} failed")
    return 0 if not missed else 1


if __name__ == "__main__":
    sys.exit(main())
