// Reset synchronizer

module ssa_reset_sync #(
    parameter int STAGES = 3
) (
    input  logic clk,
    input  logic rst_in,
    output logic rst_out
);

    // assert at once, release after STAGES edges of clk
    logic [STAGES-1:0] chain;

`ifndef SYNTHESIS
    // Start asserted, as the configuration's GSR does, so that a simulation
    // started from random register values never runs unreset.
    initial chain = '1;
`endif

    always_ff @(posedge clk or posedge rst_in) begin
        if (rst_in) chain <= '1;
        else        chain <= {chain[STAGES-2:0], 1'b0};
    end

    assign rst_out = chain[STAGES-1];

endmodule
