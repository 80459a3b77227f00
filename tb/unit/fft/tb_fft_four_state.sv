// FFT engine four-state check

module tb_fft_four_state;

    logic                clk = 1'b0;
    logic                rst = 1'b1;
    logic [7:0]          ring_ready = '0;
    ssa_pkg::frame_tag_t ring_tag [8];
    logic [7:0]          ring_read_enable;
    logic [11:0]         ring_read_address [8];
    logic signed [17:0]  ring_read_i [8];
    logic signed [17:0]  ring_read_q [8];
    logic [7:0]          ring_release;
    logic [7:0]          current_tuning [8];
    logic [7:0]          epoch = 8'd1;
    logic                abort = 1'b0;
    logic                bin_valid;
    logic                bin_ready = 1'b1;
    logic [11:0]         bin_index;
    ssa_pkg::power_t     bin_power;
    logic                bin_first;
    logic                bin_last;
    ssa_pkg::core_tag_t  bin_tag;
    logic                busy;

    ssa_fft_engine dut (.*);

    always #5 clk = ~clk;

    // ring data two cycles after each strobe, a ramp on channel 0
    logic        strobe_early;
    logic        strobe_late;
    logic [11:0] address_early;
    logic [11:0] address_late;

    always_ff @(posedge clk) begin
        strobe_early <= ring_read_enable[0];
        strobe_late <= strobe_early;
        address_early <= ring_read_address[0];
        address_late <= address_early;
    end

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            ring_tag[c] = '0;
            current_tuning[c] = '0;
            ring_read_i[c] = 'x;
            ring_read_q[c] = 'x;
        end
        if (strobe_late) begin
            ring_read_i[0] = 18'(address_late) - 18'sd2048;
            ring_read_q[0] = 18'sd1000;
        end
    end

    int passed = 0;
    int failed = 0;
    int unknown = 0;
    int bin_count = 0;

    // Check every control output on its own, because this Icarus finds
    // unknown bits in a concatenation of known outputs.
    logic control_unknown;
    logic bin_unknown;
    logic address_unknown;

    always_comb begin
        address_unknown = 1'b0;
        for (int c = 0; c < 8; c++) begin
            if ($isunknown(ring_read_address[c])) address_unknown = 1'b1;
        end
    end

    assign control_unknown = $isunknown(ring_read_enable) || address_unknown
                             || $isunknown(ring_release) || $isunknown(bin_valid) || $isunknown(busy);
    assign bin_unknown = $isunknown(bin_index) || $isunknown(bin_first) || $isunknown(bin_last)
                         || $isunknown(bin_tag);

    always @(negedge clk) begin
        if (!rst) begin
            if (control_unknown) unknown = unknown + 1;
            if (bin_valid === 1'b1 && bin_unknown) unknown = unknown + 1;
            if (bin_valid === 1'b1) bin_count = bin_count + 1;
        end
    end

    initial begin
        $display("reset");
        repeat (4) @(posedge clk);
        rst <= 1'b0;
        repeat (20) @(posedge clk);
        $display("one frame on channel 0");
        ring_ready[0] <= 1'b1;
        for (int n = 0; n < 20000 && ring_release[0] !== 1'b1; n++) @(posedge clk);
        @(posedge clk);
        ring_ready[0] <= 1'b0;
        for (int n = 0; n < 40000 && bin_count < 4096; n++) @(posedge clk);
        repeat (20) @(posedge clk);
        if (unknown == 0) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL: %0d cycles with an unknown control output", unknown);
        end
        if (bin_count == 4096 && !busy) passed = passed + 1;
        else begin
            failed = failed + 1;
            $display("FAIL: %0d bins out, busy %b", bin_count, busy);
        end
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
