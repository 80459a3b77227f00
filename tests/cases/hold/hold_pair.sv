// Hold test pair

module hold_pair #(
    parameter int STAGES = 8,
    parameter bit LAUNCH_DELAYED = 1'b0
) (
    input  logic clk,
    input  logic d,
    output logic q
);

    // delay the clock through fabric LUTs
    (* keep *) wire [STAGES:0] tap;

    assign tap[0] = clk;

    for (genvar i = 0; i < STAGES; i++) begin : g_delay
        LUT4 #(.INIT(16'hAAAA)) buffer (.A(tap[i]), .B(1'b0), .C(1'b0), .D(1'b0), .Z(tap[i + 1]));
    end

    // one register on each clock, with no logic between them
    wire  clk_launch  = LAUNCH_DELAYED ? tap[STAGES] : clk;
    wire  clk_capture = LAUNCH_DELAYED ? clk : tap[STAGES];
    logic launch;
    logic capture;

    always_ff @(posedge clk_launch) launch <= d;

    always_ff @(posedge clk_capture) capture <= launch;

    assign q = capture;

endmodule
