// Decision register for the ring path check

module ring_case (
    input  logic clk_sample,
    input  logic take
);

    logic write_enable;
    logic [3:0] count;

    always_ff @(posedge clk_sample) begin
        write_enable <= take;
    end

    always_ff @(posedge clk_sample) begin
        if (write_enable) count <= count + 4'd1;
    end

endmodule
