// Receive clock watchdog

module ssa_eth_watchdog #(
    parameter int TIMEOUT_CYCLES = 32,
    parameter int GOOD_EDGES = 64
) (
    input  logic clk_core,
    input  logic rst_core,
    input  logic clk_eth_rx,

    // the engine holds a received frame
    input  logic engine_busy,

    // the PHY is held in reset
    input  logic phy_in_reset,

    output logic clock_present,
    output logic rx_reset_request,
    output logic core_half_reset,
    output logic drain
);

    // Divide the receive clock outside the receive reset
    logic       rst_divider;
    logic [3:0] divider;

    ssa_reset_sync divider_reset (
        .clk(clk_eth_rx), .rst_in(rst_core), .rst_out(rst_divider)
    );

    always_ff @(posedge clk_eth_rx or posedge rst_divider) begin
        if (rst_divider) divider <= '0;
        else divider <= divider + 1'b1;
    end

    // Watch the toggle in clk_core
    logic toggle_seen;
    logic toggle_last;
    logic edge_seen;
    logic [$clog2(TIMEOUT_CYCLES+1)-1:0] silence;
    logic [$clog2(GOOD_EDGES+1)-1:0]     good;
    logic timeout;

    ssa_sync sync_toggle (
        .clk(clk_core), .rst(rst_core), .in(divider[3]), .out(toggle_seen)
    );

    assign edge_seen = toggle_seen != toggle_last;
    assign timeout = silence == ($bits(silence))'(TIMEOUT_CYCLES);

    typedef enum logic [1:0] {LOST, RUNNING, DRAINING} state_t;
    state_t state;

    // Let the engine finish the frame it holds before the core half is reset
    // after a loss. The receive side stays in reset until that has happened,
    // so the two halves never come out of reset apart. The FIFO's read half
    // keeps delivering committed bytes during the drain, so the wait never
    // depends on the stopped clock.
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            toggle_last      <= 1'b0;
            silence          <= '0;
            good             <= '0;
            state            <= LOST;
            rx_reset_request <= 1'b1;
            core_half_reset  <= 1'b1;
        end else begin
            toggle_last <= toggle_seen;

            if (edge_seen) silence <= '0;
            else if (!timeout) silence <= silence + 1'b1;

            case (state)
                LOST: begin
                    if (timeout) good <= '0;
                    else if (edge_seen && good != ($bits(good))'(GOOD_EDGES)) good <= good + 1'b1;

                    // Receive nothing while the PHY is in reset, so that no
                    // frame sent before a board reset arrives after it.
                    if (good == ($bits(good))'(GOOD_EDGES) && !timeout && !phy_in_reset) begin
                        state            <= RUNNING;
                        rx_reset_request <= 1'b0;
                        core_half_reset  <= 1'b0;
                    end
                end

                RUNNING: begin
                    if (timeout) begin
                        state            <= DRAINING;
                        rx_reset_request <= 1'b1;
                    end
                end

                default: begin
                    if (!engine_busy) begin
                        state           <= LOST;
                        good            <= '0;
                        core_half_reset <= 1'b1;
                    end
                end
            endcase
        end
    end

    assign clock_present = state == RUNNING;
    assign drain = state == DRAINING;

endmodule
