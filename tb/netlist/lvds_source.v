`timescale 1ns/1ps
// Front-end word stream on the LVDS lanes

module lvds_source #(
    // Clock edge after the start of each bit, in ns. The front end centres
    // it (1.25). At 0.015 the receiver's eye scan fails on its first tap,
    // and no multiple of the 25 ps tap puts a data edge on a clock edge.
    parameter real CLOCK_DELAY = 1.25
) (
    output reg       lvds_clk,
    output reg       lvds_frame,
    output reg [3:0] lvds_data
);

    // CRC-4, x^4 + x + 1, over bits 31 to 4, most significant first
    function [3:0] check_of(input [31:0] word);
        integer i;
        reg feedback;
        begin
            check_of = 4'd0;
            for (i = 31; i >= 4; i = i - 1) begin
                feedback = check_of[3] ^ word[i];
                check_of = {check_of[2:0], 1'b0} ^ (feedback ? 4'h3 : 4'h0);
            end
        end
    endfunction

    reg [31:0] word;
    reg [23:0] phase = 24'd0;
    reg [3:0]  tag = 4'd0;
    integer bit_index;
    integer lane;
    integer words = 0;

    initial begin
        lvds_clk = 1'b0;
        #(CLOCK_DELAY);
        forever #2.5 lvds_clk = ~lvds_clk;
    end

    // one word per 20 ns slot, lane n carries byte 3 - n
    initial begin
        lvds_frame = 1'b0;
        lvds_data = 4'd0;
        forever begin
            word[31:8] = phase;
            word[7:4] = tag;
            word[3:0] = check_of({word[31:4], 4'd0});
            for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
                lvds_frame = bit_index < 4;
                for (lane = 0; lane < 4; lane = lane + 1)
                    lvds_data[lane] = word[31 - 8 * lane - bit_index];
                #2.5;
            end
            phase = phase + 24'd4099;
            tag = tag + 4'd1;
            words = words + 1;
        end
    end

endmodule
