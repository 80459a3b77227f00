// Retune mailbox

module ssa_retune_mailbox (
    input  logic             clk_core,
    input  logic             rst_core_half,
    input  logic             send,
    input  ssa_pkg::retune_t send_data,
    output logic             ready,
    input  logic             clk_sample,
    input  logic             rst_sample,
    output logic             retune_valid,
    output ssa_pkg::retune_t retune
);

    // core half
    logic             request;
    ssa_pkg::retune_t held;
    logic             acknowledge_core;
    logic             done_core;

    assign ready = done_core & (request == acknowledge_core);

    // Withdraw a request while the sample half is reported in reset, so that a
    // transfer cut by a sample reset is not delivered once that reset ends.
    always_ff @(posedge clk_core or posedge rst_core_half) begin
        if (rst_core_half) request <= 1'b0;
        else if (!done_core) request <= acknowledge_core;
        else if (send && ready) request <= ~request;
    end

    always_ff @(posedge clk_core) begin
        if (send && ready) held <= send_data;
    end

`ifndef SYNTHESIS
    always @(posedge clk_core) begin
        if (!rst_core_half && send) assert (ready) else $error("retune sent while the mailbox is not ready");
    end
`endif

    // sample half
    logic request_sample;
    logic acknowledge;
    logic done;

    ssa_sync sync_request (
        .clk (clk_sample), .rst (rst_sample), .in (request), .out (request_sample)
    );

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            done         <= 1'b0;
            acknowledge  <= 1'b0;
            retune_valid <= 1'b0;
        end else begin
            done         <= 1'b1;
            acknowledge  <= request_sample;
            retune_valid <= request_sample ^ acknowledge;
        end
    end

    // held is stable from the request toggle until the acknowledge returns
    always_ff @(posedge clk_sample) begin
        if (request_sample ^ acknowledge) retune <= held;
    end

    // acknowledge and reset done back to the core
    ssa_sync sync_acknowledge (
        .clk (clk_core), .rst (rst_core_half), .in (acknowledge), .out (acknowledge_core)
    );

    ssa_sync sync_done (
        .clk (clk_core), .rst (rst_core_half), .in (done), .out (done_core)
    );

endmodule
