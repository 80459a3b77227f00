// Fault at the pass end

`timescale 1ns/1ps

module tb_pass_end;
    import ssa_pkg::*;

    logic clk = 1'b0;
    logic rst = 1'b1;

    always #5 clk = ~clk;

    logic          bin_valid = 1'b0;
    logic          bin_ready;
    logic [11:0]   bin_index = '0;
    power_t        bin_power = '0;
    logic          bin_first = 1'b0;
    logic          bin_last = 1'b0;
    core_tag_t     bin_tag = '0;
    logic          abort_pulse = 1'b0;
    logic          void_pulse = 1'b0;
    logic [10:0]   frames_per_average [8];
    retune_t       channel_settings [8];
    bus_request_t  bus_request = '0;
    bus_response_t bus_response;
    wire  [35:0]   sram_dq;

    /* verilator lint_off UNUSEDSIGNAL */
    logic          tap_valid;
    logic [11:0]   tap_bin;
    power_t        tap_sum;
    logic          tap_first;
    logic          tap_last;
    core_tag_t     tap_tag;
    logic          average_done;
    logic          average_void;
    logic [2:0]    average_channel;
    logic          frame_discarded;
    logic          test_read_valid;
    logic [35:0]   sram_read_data;
    logic [3:0]    sram_bw_n;
    logic [19:0]   sram_addr;
    logic          sram_ce_n;
    logic          sram_we_n;
    logic          sram_adv_ld;
    logic          sram_oe_n;
    logic          sram_clk;
    /* verilator lint_on UNUSEDSIGNAL */

    initial begin
        for (int c = 0; c < 8; c++) begin
            frames_per_average[c] = 11'd2;
            channel_settings[c] = '0;
        end
    end

    ssa_avg dut (
        .clk, .rst,
        .bin_valid, .bin_ready, .bin_index, .bin_power, .bin_first, .bin_last, .bin_tag,
        .abort(abort_pulse), .void_all(void_pulse), .frames_per_average, .channel_settings,
        .tap_valid, .tap_bin, .tap_sum, .tap_first, .tap_last, .tap_tag,
        .average_done, .average_void, .average_channel,
        .bus_select(1'b0), .bus_request, .bus_response, .engine_header_address(6'd0),
        .test_start(1'b0), .test_running(1'b0), .frame_discarded,
        .test_read(1'b0), .test_write(1'b0), .test_address(20'd0), .test_write_data(36'd0),
        .test_bw_n(4'hf), .test_read_valid, .sram_read_data,
        .sram_dq, .sram_bw_n, .sram_addr, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_oe_n, .sram_clk
    );

    // present one bin of channel 0 until it is taken
    task automatic send(input int index, input bit first);
        @(negedge clk);
        bin_valid = 1'b1;
        bin_index = 12'(index);
        bin_first = first;
        bin_last = 1'b0;
        bin_power = '{exponent: 6'd0, mantissa: 30'(1000 + index)};
        do @(posedge clk); while (!bin_ready);
        @(negedge clk);
        bin_valid = 1'b0;
    endtask

    // count the SRAM writes after the fault
    logic counting = 1'b0;
    int   writes = 0;

    always @(posedge clk) begin
        if (counting && dut.avg_write) writes++;
    end

    int passed = 0;
    int failed = 0;

    task automatic run_case(input bit use_void);
        string name = use_void ? "void_all" : "abort";

        rst = 1'b1;
        counting = 1'b0;
        writes = 0;
        repeat (4) @(posedge clk);
        @(negedge clk) rst = 1'b0;
        repeat (4) @(posedge clk);

        // cut a frame without its last bin
        $display("pass end: %s, sending a frame without its last bin", name);
        for (int i = 0; i < 8; i++) send(i, i == 0);
        repeat (20) @(posedge clk);
        send(0, 1'b1);

        // raise the fault in the pass end cycle
        wait (dut.state == 3'd5);
        if (!dut.s0_valid || !dut.in_frame) begin
            $display("pass end: %s FAILED, no frame waits at the pass end", name);
            failed++;
            return;
        end
        abort_pulse = !use_void;
        void_pulse = use_void;
        counting = 1'b1;
        @(posedge clk);
        #1;
        abort_pulse = 1'b0;
        void_pulse = 1'b0;

        // the waiting frame must be discarded
        repeat (200) @(posedge clk);
        if (dut.acc_valid == '0 && !dut.s0_valid && writes == 0) begin
            $display("pass end: %s passed", name);
            passed++;
        end else begin
            $display("pass end: %s FAILED, acc_valid %b, s0_valid %0d, %0d writes after the fault",
                     name, dut.acc_valid, dut.s0_valid, writes);
            failed++;
        end
    endtask

    initial begin
        run_case(1'b0);
        run_case(1'b1);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
