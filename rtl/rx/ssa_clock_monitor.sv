// Sample clock monitor

module ssa_clock_monitor #(
    parameter int WINDOW_CYCLES = 225,
    parameter int SILENCE_CYCLES = 90,
    parameter int COUNT_LOW = 245,
    parameter int COUNT_HIGH = 255,
    parameter int GOOD_WINDOWS = 4
) (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        clk_sample,
    input  logic        hold,

    output logic        clock_lost,
    output logic        clock_good,
    output logic        clock_silent,
    output logic        window_judged,
    output logic [11:0] window_count,
    output logic [2:0]  good_windows
);

    import ssa_gray::*;

    // Divide and count clk_sample, outside the sample reset
    logic       rst_monitor;
    logic [3:0] divider;
    logic       toggle;
    logic [11:0] count;
    logic [11:0] count_gray;

    ssa_reset_sync monitor_reset (
        .clk(clk_sample), .rst_in(rst_core), .rst_out(rst_monitor)
    );

    always_ff @(posedge clk_sample or posedge rst_monitor) begin
        if (rst_monitor) begin
            divider <= '0;
            toggle <= 1'b0;
            count <= '0;
            count_gray <= '0;
        end else begin
            divider <= divider + 4'd1;
            if (divider == 4'd15) toggle <= ~toggle;
            count <= count + 12'd1;
            count_gray <= 12'(to_gray({4'd0, count}));
        end
    end

    // Synchronize into clk_core
    logic        toggle_core;
    logic        toggle_last;
    logic [11:0] gray_core;
    logic [11:0] count_core;
    logic [11:0] count_base;
    logic [6:0]  silence;
    logic [7:0]  window_timer;
    logic        primed;
    logic        window_bad;
    logic [11:0] window_delta;

    ssa_sync toggle_sync (
        .clk(clk_core), .rst(rst_core), .in(toggle), .out(toggle_core)
    );

    ssa_sync #(.WIDTH(12)) count_sync (
        .clk(clk_core), .rst(rst_core), .in(count_gray), .out(gray_core)
    );

    assign window_delta = count_core - count_base;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            toggle_last <= 1'b0;
            count_core <= '0;
            count_base <= '0;
            silence <= '0;
            window_timer <= '0;
            primed <= 1'b0;
            window_bad <= 1'b1;
            window_count <= '0;
            good_windows <= '0;
            window_judged <= 1'b0;
        end else begin
            window_judged <= 1'b0;
            toggle_last <= toggle_core;
            count_core <= 12'(from_gray({4'd0, gray_core}));

            // time the silence since the last toggle edge
            if (hold || toggle_core != toggle_last) silence <= '0;
            else if (silence != 7'(SILENCE_CYCLES)) silence <= silence + 7'd1;

            // Count sample clocks per window. A hold, while the sequencer stops
            // the edge clock, discards the window in progress and keeps the verdict.
            if (hold) begin
                window_timer <= '0;
                count_base <= count_core;
            end else if (window_timer == 8'(WINDOW_CYCLES - 1)) begin
                window_timer <= '0;
                count_base <= count_core;
                primed <= 1'b1;
                if (primed) begin
                    window_judged <= 1'b1;
                    window_count <= window_delta;
                    if (window_delta >= 12'(COUNT_LOW) && window_delta <= 12'(COUNT_HIGH)) begin
                        window_bad <= 1'b0;
                        if (good_windows != 3'(GOOD_WINDOWS)) good_windows <= good_windows + 3'd1;
                    end else begin
                        window_bad <= 1'b1;
                        good_windows <= '0;
                    end
                end
            end else begin
                window_timer <= window_timer + 8'd1;
            end

            // Restart the run of good windows on a silence. Without this the
            // count from before a stop would pass the clock as good as soon as
            // the toggle moved again, before any window since was judged.
            if (clock_silent) good_windows <= '0;
        end
    end

    assign clock_silent = silence == 7'(SILENCE_CYCLES);
    assign clock_lost = clock_silent || window_bad;
    assign clock_good = !clock_lost && good_windows == 3'(GOOD_WINDOWS);

endmodule
