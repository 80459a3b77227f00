// Sample domain reset sequencer

module ssa_sample_sequencer #(
    parameter int STEP_CYCLES = 8
) (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        clk_sample,

    input  logic        clock_lost,
    input  logic        clock_good,
    input  logic        window_judged,
    input  logic        sample_locked,
    input  logic        resync_request,

    output logic        monitor_hold,
    output logic        eclk_stop,
    output logic        divider_reset,
    output logic        rst_sample,
    output logic        rst_core_half,
    output logic        fault,
    output logic [7:0]  fault_epoch,
    output logic [15:0] clock_faults,
    output logic [15:0] lock_faults,
    output logic [2:0]  sequence_state
);

    typedef enum logic [2:0] {
        WAIT_CLOCK,
        STOP_EDGE,
        RESET_DIVIDER,
        RELEASE_DIVIDER,
        START_EDGE,
        RELEASE_SAMPLE,
        RUN,
        RELOCK
    } sequence_t;

    sequence_t  state;
    logic [4:0] timer;
    logic       sample_reset_request;
    logic       reset_done;
    logic       done_core;
    logic       locked_core;
    logic       seen_lock;
    logic [1:0] verdicts;

    // Assert the sample reset at once and release it on clk_sample
    ssa_reset_sync sample_reset (
        .clk(clk_sample), .rst_in(sample_reset_request), .rst_out(rst_sample)
    );

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) reset_done <= 1'b0;
        else reset_done <= 1'b1;
    end

    // Bring back the sample side's status. These synchronizers are cleared
    // while the sample reset is requested, so nothing from before the reset
    // is seen after it.
    ssa_sync done_sync (
        .clk(clk_core), .rst(sample_reset_request), .in(reset_done), .out(done_core)
    );

    ssa_sync lock_sync (
        .clk(clk_core), .rst(sample_reset_request), .in(sample_locked), .out(locked_core)
    );

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            state <= WAIT_CLOCK;
            timer <= '0;
            sample_reset_request <= 1'b1;
            rst_core_half <= 1'b1;
            monitor_hold <= 1'b0;
            eclk_stop <= 1'b0;
            divider_reset <= 1'b0;
            fault <= 1'b0;
            fault_epoch <= '0;
            clock_faults <= '0;
            lock_faults <= '0;
            seen_lock <= 1'b0;
            verdicts <= '0;
        end else begin
            fault <= 1'b0;
            timer <= timer + 5'd1;

            case (state)
                // keep the edge clock running so that the monitor can see it
                WAIT_CLOCK: begin
                    timer <= '0;
                    if (clock_good) begin
                        state <= STOP_EDGE;
                        monitor_hold <= 1'b1;
                        eclk_stop <= 1'b1;
                    end
                end

                // The edge clock control pins are driven from clk_core. ECLKSYNCB
                // retimes STOP itself, and CLKDIVF is only reset while the edge
                // clock is stopped, so neither needs a synchronizer.
                STOP_EDGE: begin
                    if (timer == 5'(STEP_CYCLES - 1)) begin
                        state <= RESET_DIVIDER;
                        divider_reset <= 1'b1;
                        timer <= '0;
                    end
                end

                RESET_DIVIDER: begin
                    if (timer == 5'(STEP_CYCLES - 1)) begin
                        state <= RELEASE_DIVIDER;
                        divider_reset <= 1'b0;
                        timer <= '0;
                    end
                end

                RELEASE_DIVIDER: begin
                    if (timer == 5'(STEP_CYCLES - 1)) begin
                        state <= START_EDGE;
                        eclk_stop <= 1'b0;
                        timer <= '0;
                    end
                end

                START_EDGE: begin
                    if (timer == 5'(STEP_CYCLES - 1)) begin
                        state <= RELEASE_SAMPLE;
                        monitor_hold <= 1'b0;
                        sample_reset_request <= 1'b0;
                        timer <= '0;
                    end
                end

                // reopen the core halves once the sample side reports reset done
                RELEASE_SAMPLE: begin
                    if (clock_lost) begin
                        state <= WAIT_CLOCK;
                        sample_reset_request <= 1'b1;
                    end else if (done_core) begin
                        state <= RUN;
                        rst_core_half <= 1'b0;
                        seen_lock <= 1'b0;
                    end
                end

                RUN: begin
                    if (locked_core) seen_lock <= 1'b1;
                    if (clock_lost) begin
                        state <= WAIT_CLOCK;
                        clock_faults <= clock_faults + 16'd1;
                    end else if ((seen_lock && !locked_core) || resync_request) begin
                        state <= RELOCK;
                        verdicts <= '0;
                    end
                    if (clock_lost || (seen_lock && !locked_core) || resync_request) begin
                        fault <= 1'b1;
                        fault_epoch <= fault_epoch + 8'd1;
                        sample_reset_request <= 1'b1;
                        rst_core_half <= 1'b1;
                    end
                end

                // Reset without the clock steps after a lock loss or a resync, once
                // the monitor has judged a whole window begun after the loss. A
                // clock that went wrong or stopped can break the lock before the
                // monitor sees it, and the loss is then counted as a clock loss.
                RELOCK: begin
                    if (window_judged && verdicts != 2'd2) verdicts <= verdicts + 2'd1;
                    if (clock_lost) begin
                        state <= WAIT_CLOCK;
                        clock_faults <= clock_faults + 16'd1;
                    end else if (verdicts == 2'd2) begin
                        state <= RELEASE_SAMPLE;
                        sample_reset_request <= 1'b0;
                        lock_faults <= lock_faults + 16'd1;
                    end
                end

                default: state <= WAIT_CLOCK;
            endcase
        end
    end

    assign sequence_state = state;

endmodule
