`timescale 1ns/1ps
// 18 x 18 multiplier with its optional registers

module MULT18X18D #(
    parameter REG_INPUTA_CLK = "NONE",
    parameter REG_INPUTA_CE = "CE0",
    parameter REG_INPUTA_RST = "RST0",
    parameter REG_INPUTB_CLK = "NONE",
    parameter REG_INPUTB_CE = "CE0",
    parameter REG_INPUTB_RST = "RST0",
    parameter REG_INPUTC_CLK = "NONE",
    parameter REG_INPUTC_CE = "CE0",
    parameter REG_INPUTC_RST = "RST0",
    parameter REG_PIPELINE_CLK = "NONE",
    parameter REG_PIPELINE_CE = "CE0",
    parameter REG_PIPELINE_RST = "RST0",
    parameter REG_OUTPUT_CLK = "NONE",
    parameter REG_OUTPUT_CE = "CE0",
    parameter REG_OUTPUT_RST = "RST0",
    parameter CLK0_DIV = "ENABLED",
    parameter CLK1_DIV = "ENABLED",
    parameter CLK2_DIV = "ENABLED",
    parameter CLK3_DIV = "ENABLED",
    parameter HIGHSPEED_CLK = "NONE",
    parameter GSR = "ENABLED",
    parameter CAS_MATCH_REG = "FALSE",
    parameter SOURCEB_MODE = "B_SHIFT",
    parameter MULT_BYPASS = "DISABLED",
    parameter RESETMODE = "SYNC"
) (
    input  wire A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
    input  wire B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
    input  wire C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
    input  wire SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    input  wire CLK3, CLK2, CLK1, CLK0,
    input  wire CE3, CE2, CE1, CE0,
    input  wire RST3, RST2, RST1, RST0,
    input  wire SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8,
    input  wire SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0,
    input  wire SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8,
    input  wire SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0,
    output wire SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
    output wire SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0,
    output wire SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
    output wire SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0,
    output wire ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
    output wire ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0,
    output wire ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
    output wire ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0,
    output wire ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
    output wire ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0,
    output wire P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
    output wire P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
    output wire SIGNEDP
);

    wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

    // refuse what is not modelled
    initial begin
        if (MULT_BYPASS != "DISABLED" || CAS_MATCH_REG != "FALSE" || HIGHSPEED_CLK != "NONE" ||
            (RESETMODE != "SYNC" && RESETMODE != "ASYNC")) begin
            $display("MULT18X18D %m: MULT_BYPASS, CAS_MATCH_REG, HIGHSPEED_CLK or RESETMODE not modelled");
            $finish(1);
        end
    end

    // pick a clock, enable and reset by name
    function automatic logic pick(input [8*5-1:0] name, input logic s0, s1, s2, s3);
        case (name)
            "CLK0", "CE0", "RST0": pick = s0;
            "CLK1", "CE1", "RST1": pick = s1;
            "CLK2", "CE2", "RST2": pick = s2;
            "CLK3", "CE3", "RST3": pick = s3;
            default:               pick = 1'b0;
        endcase
    endfunction

    wire clock_a    = pick(REG_INPUTA_CLK, CLK0, CLK1, CLK2, CLK3);
    wire clock_b    = pick(REG_INPUTB_CLK, CLK0, CLK1, CLK2, CLK3);
    wire clock_pipe = pick(REG_PIPELINE_CLK, CLK0, CLK1, CLK2, CLK3);
    wire clock_out  = pick(REG_OUTPUT_CLK, CLK0, CLK1, CLK2, CLK3);
    wire enable_a    = pick(REG_INPUTA_CE, CE0, CE1, CE2, CE3);
    wire enable_b    = pick(REG_INPUTB_CE, CE0, CE1, CE2, CE3);
    wire enable_pipe = pick(REG_PIPELINE_CE, CE0, CE1, CE2, CE3);
    wire enable_out  = pick(REG_OUTPUT_CE, CE0, CE1, CE2, CE3);
    wire reset_a    = pick(REG_INPUTA_RST, RST0, RST1, RST2, RST3);
    wire reset_b    = pick(REG_INPUTB_RST, RST0, RST1, RST2, RST3);
    wire reset_pipe = pick(REG_PIPELINE_RST, RST0, RST1, RST2, RST3);
    wire reset_out  = pick(REG_OUTPUT_RST, RST0, RST1, RST2, RST3);
    wire async_a    = RESETMODE == "ASYNC" && reset_a;
    wire async_b    = RESETMODE == "ASYNC" && reset_b;
    wire async_pipe = RESETMODE == "ASYNC" && reset_pipe;
    wire async_out  = RESETMODE == "ASYNC" && reset_out;

    // input registers, each holding its operand and sign control
    reg [17:0] a_held;
    reg [17:0] b_held;
    reg        signed_a_held;
    reg        signed_b_held;

    always @(posedge clock_a or posedge async_a) begin
        if (reset_a) begin
            a_held        <= 18'd0;
            signed_a_held <= 1'b0;
        end else if (enable_a) begin
            a_held        <= a_in;
            signed_a_held <= SIGNEDA;
        end
    end

    always @(posedge clock_b or posedge async_b) begin
        if (reset_b) begin
            b_held        <= 18'd0;
            signed_b_held <= 1'b0;
        end else if (enable_b) begin
            b_held        <= b_in;
            signed_b_held <= SIGNEDB;
        end
    end

    wire [17:0] a        = REG_INPUTA_CLK == "NONE" ? a_in : a_held;
    wire [17:0] b        = REG_INPUTB_CLK == "NONE" ? b_in : b_held;
    wire        signed_a = REG_INPUTA_CLK == "NONE" ? SIGNEDA : signed_a_held;
    wire        signed_b = REG_INPUTB_CLK == "NONE" ? SIGNEDB : signed_b_held;

    // extend each operand by its own sign control
    wire signed [36:0] a_wide = {{19{signed_a & a[17]}}, a};
    wire signed [36:0] b_wide = {{19{signed_b & b[17]}}, b};
    wire signed [73:0] product_wide = a_wide * b_wide;
    wire        [36:0] product = {signed_a | signed_b, product_wide[35:0]};

    // pipeline and output registers
    reg [36:0] product_pipe;
    reg [36:0] product_out;

    always @(posedge clock_pipe or posedge async_pipe) begin
        if (reset_pipe)       product_pipe <= 37'd0;
        else if (enable_pipe) product_pipe <= product;
    end

    wire [36:0] after_pipe = REG_PIPELINE_CLK == "NONE" ? product : product_pipe;

    always @(posedge clock_out or posedge async_out) begin
        if (reset_out)       product_out <= 37'd0;
        else if (enable_out) product_out <= after_pipe;
    end

    wire [36:0] result = REG_OUTPUT_CLK == "NONE" ? after_pipe : product_out;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result[35:0];
    assign SIGNEDP = result[36];

    assign {ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8,
            ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0} = a;
    assign {ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8,
            ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0} = b;
    assign {ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8,
            ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0} = 18'd0;
    assign {SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8,
            SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0} = a;
    assign {SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8,
            SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0} = b;

endmodule
