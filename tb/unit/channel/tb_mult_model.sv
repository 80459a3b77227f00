// Registered multiplier model check

`timescale 1ns/1ps

module tb_mult_model;

    logic clk = 1'b0;
    logic enable = 1'b1;
    logic reset = 1'b0;
    logic signed [17:0] a = '0;
    logic signed [17:0] b = '0;
    logic signed [35:0] registered;
    logic [35:0]        unsigned_product;
    logic [35:0]        async_product;

    always #5 clk = ~clk;

    // every register on, signed operands, cleared by the domain's reset
    ssa_mult18 dut (.clk, .rst(reset), .a, .b, .product(registered));

    // unsigned operands, all registers on, enable and synchronous reset in use
    MULT18X18D #(
        .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"), .REG_OUTPUT_CLK("CLK0"),
        .REG_INPUTA_CE("CE1"), .REG_INPUTB_CE("CE1"), .REG_OUTPUT_CE("CE1"),
        .REG_INPUTA_RST("RST2"), .REG_INPUTB_RST("RST2"), .REG_OUTPUT_RST("RST2")
    ) plain (
        .CLK0(clk), .CE1(enable), .RST2(reset), .SIGNEDA(1'b0), .SIGNEDB(1'b0),
        .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]),
        .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]),
        .A2(a[2]), .A1(a[1]), .A0(a[0]),
        .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]),
        .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]),
        .B2(b[2]), .B1(b[1]), .B0(b[0]),
        .P35(unsigned_product[35]), .P34(unsigned_product[34]), .P33(unsigned_product[33]),
        .P32(unsigned_product[32]), .P31(unsigned_product[31]), .P30(unsigned_product[30]),
        .P29(unsigned_product[29]), .P28(unsigned_product[28]), .P27(unsigned_product[27]),
        .P26(unsigned_product[26]), .P25(unsigned_product[25]), .P24(unsigned_product[24]),
        .P23(unsigned_product[23]), .P22(unsigned_product[22]), .P21(unsigned_product[21]),
        .P20(unsigned_product[20]), .P19(unsigned_product[19]), .P18(unsigned_product[18]),
        .P17(unsigned_product[17]), .P16(unsigned_product[16]), .P15(unsigned_product[15]),
        .P14(unsigned_product[14]), .P13(unsigned_product[13]), .P12(unsigned_product[12]),
        .P11(unsigned_product[11]), .P10(unsigned_product[10]), .P9(unsigned_product[9]),
        .P8(unsigned_product[8]), .P7(unsigned_product[7]), .P6(unsigned_product[6]),
        .P5(unsigned_product[5]), .P4(unsigned_product[4]), .P3(unsigned_product[3]),
        .P2(unsigned_product[2]), .P1(unsigned_product[1]), .P0(unsigned_product[0])
    );

    // output register only, asynchronous reset
    MULT18X18D #(.REG_OUTPUT_CLK("CLK0"), .RESETMODE("ASYNC")) late (
        .CLK0(clk), .CE0(1'b1), .RST0(reset), .SIGNEDA(1'b1), .SIGNEDB(1'b1),
        .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]),
        .A10(a[10]), .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]),
        .A2(a[2]), .A1(a[1]), .A0(a[0]),
        .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]),
        .B10(b[10]), .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]),
        .B2(b[2]), .B1(b[1]), .B0(b[0]),
        .P35(async_product[35]), .P34(async_product[34]), .P33(async_product[33]),
        .P32(async_product[32]), .P31(async_product[31]), .P30(async_product[30]),
        .P29(async_product[29]), .P28(async_product[28]), .P27(async_product[27]),
        .P26(async_product[26]), .P25(async_product[25]), .P24(async_product[24]),
        .P23(async_product[23]), .P22(async_product[22]), .P21(async_product[21]),
        .P20(async_product[20]), .P19(async_product[19]), .P18(async_product[18]),
        .P17(async_product[17]), .P16(async_product[16]), .P15(async_product[15]),
        .P14(async_product[14]), .P13(async_product[13]), .P12(async_product[12]),
        .P11(async_product[11]), .P10(async_product[10]), .P9(async_product[9]),
        .P8(async_product[8]), .P7(async_product[7]), .P6(async_product[6]),
        .P5(async_product[5]), .P4(async_product[4]), .P3(async_product[3]),
        .P2(async_product[2]), .P1(async_product[1]), .P0(async_product[0])
    );

    // expected values, shifted along with the operands
    logic signed [35:0] expect_signed [0:2];
    logic [35:0]        expect_unsigned [0:2];
    logic signed [35:0] expect_late;
    int passed = 0;
    int failed = 0;

    task automatic check(input string what, input logic [35:0] got, input logic [35:0] want);
        if (got === want) begin
            passed++;
        end else begin
            failed++;
            if (failed <= 10) $display("mult model: %s is %h, expected %h at %0t", what, got, want, $time);
        end
    endtask

    initial begin
        // fill the pipeline with known operands
        repeat (3) begin
            @(negedge clk);
            a = '0;
            b = '0;
        end

        // random operands, products two clocks later
        for (int cycle = 0; cycle < 2000; cycle++) begin
            @(negedge clk);
            expect_signed[2]   = expect_signed[1];
            expect_signed[1]   = expect_signed[0];
            expect_unsigned[2] = expect_unsigned[1];
            expect_unsigned[1] = expect_unsigned[0];
            expect_late        = a * b;
            a = $urandom;
            b = $urandom;
            if (cycle % 97 == 5) begin
                a = -18'sd131072;
                b = -18'sd131072;
            end
            expect_signed[0]   = a * b;
            expect_unsigned[0] = {18'd0, a} * {18'd0, b};
            if (cycle >= 2) begin
                check("signed product", registered, expect_signed[2]);
                check("unsigned product", unsigned_product, expect_unsigned[2]);
                check("output-registered product", async_product, expect_late);
            end
        end

        // a low enable holds every register
        @(negedge clk);
        enable = 1'b0;
        a = 18'sd3;
        b = 18'sd5;
        repeat (4) @(negedge clk);
        check("held product", unsigned_product, expect_unsigned[1]);
        enable = 1'b1;
        @(negedge clk);
        check("product after enable, first clock", unsigned_product, expect_unsigned[0]);
        @(negedge clk);
        check("product after enable, second clock", unsigned_product, 36'd15);

        // a synchronous reset clears at the clock, an asynchronous one at once
        #2 reset = 1'b1;
        #1 check("asynchronous reset", async_product, '0);
        check("synchronous reset before the clock", unsigned_product, 36'd15);
        check("wrapper before its reset's clock", registered, 36'sd15);
        @(negedge clk);
        check("synchronous reset after the clock", unsigned_product, '0);
        check("wrapper cleared by its reset", registered, '0);
        reset = 1'b0;

        $display("mult model: %0d passed, %0d failed", passed, failed);
        if (failed == 0) $display("mult model check passed");
        $finish;
    end

endmodule
