// FFT twiddle rotation

module ssa_fft_rotator #(
    parameter int WIDTH = 20,
    parameter int PAIR = 0,
    parameter int OFFSET = 0
) (
    input  logic                    clk,
    input  logic                    rst,
    input  logic                    restart,
    input  logic                    advance,
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im
);

    localparam int SHIFT = 2 * PAIR;
    localparam int NBITS = 10 - SHIFT;
    localparam int ACC = WIDTH + 17;
    localparam logic [11:0] START = 12'((4096 + 2 - OFFSET % 4096) % 4096);

    // label two advances ahead of the input word
    logic [11:0] label;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            label <= START;
        end else if (restart) begin
            label <= START;
        end else if (advance) begin
            label <= label + 12'd1;
        end
    end

    // exponent n k 4^p with k = (0, 2, 1, 3) by quarter
    logic [1:0]        quarter;
    logic [NBITS-1:0]  n;
    logic [NBITS+1:0]  product;

    assign quarter = label[NBITS+1:NBITS];
    assign n = label[NBITS-1:0];
    assign product = (quarter[1] ? (NBITS+2)'(n) : '0) + (quarter[0] ? {1'b0, n, 1'b0} : '0);

    logic [NBITS+1:0]  index;
    logic [9:0]        address;

    always_ff @(posedge clk) begin
        if (advance) index <= product;
    end

    assign address = 10'(index[NBITS-1:0] << SHIFT);

    // The quadrant is applied to the data and only the first quadrant is
    // looked up. Its sine is cos[e + 1024] of the same table.
    logic signed [17:0] cosine;
    logic signed [17:0] sine;
    logic [1:0]         quadrant;

    if (PAIR < 2) begin : block_rom
        logic [17:0] table_cos [4096];

        initial $readmemh("rtl/tables/twiddle_cos.hex", table_cos);

        always_ff @(posedge clk) begin
            if (advance) begin
                cosine <= table_cos[{2'b00, address}];
                sine <= table_cos[{2'b01, address}];
            end
        end
    end else begin : logic_rom
        (* rom_style = "logic" *) logic [17:0] table_cos [4096];

        initial $readmemh("rtl/tables/twiddle_cos.hex", table_cos);

        always_ff @(posedge clk) begin
            if (advance) begin
                cosine <= table_cos[{2'b00, address}];
                sine <= table_cos[{2'b01, address}];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (advance) quadrant <= index[NBITS+1:NBITS];
    end

    // rotate by (-j)^quadrant
    logic signed [WIDTH:0] a1;
    logic signed [WIDTH:0] b1;
    logic signed [17:0]    c1;
    logic signed [17:0]    s1;

    always_ff @(posedge clk) begin
        if (advance) begin
            case (quadrant)
                2'd0: begin a1 <= (WIDTH+1)'(in_re);  b1 <= (WIDTH+1)'(in_im);  end
                2'd1: begin a1 <= (WIDTH+1)'(in_im);  b1 <= -(WIDTH+1)'(in_re); end
                2'd2: begin a1 <= -(WIDTH+1)'(in_re); b1 <= -(WIDTH+1)'(in_im); end
                default: begin a1 <= -(WIDTH+1)'(in_im); b1 <= (WIDTH+1)'(in_re); end
            endcase
            c1 <= cosine;
            s1 <= sine;
        end
    end

    // form the Karatsuba operands
    logic signed [WIDTH:0]   a2;
    logic signed [WIDTH:0]   b2;
    logic signed [WIDTH+1:0] sum2;
    logic signed [17:0]      c2;
    logic signed [17:0]      s2;
    logic signed [17:0]      cs2;

    always_ff @(posedge clk) begin
        if (advance) begin
            a2 <= a1;
            b2 <= b1;
            sum2 <= (WIDTH+2)'(a1) + (WIDTH+2)'(b1);
            c2 <= c1;
            s2 <= s1;
            cs2 <= c1 + s1;
        end
    end

    // split products, 17 low bits unsigned, one MULT18X18D each
    logic signed [WIDTH-17:0] a_high;
    logic signed [WIDTH-17:0] b_high;
    logic signed [WIDTH-16:0] sum_high;
    logic signed [17:0]       a_low;
    logic signed [17:0]       b_low;
    logic signed [17:0]       sum_low;

    assign a_high = a2[WIDTH:17];
    assign b_high = b2[WIDTH:17];
    assign sum_high = sum2[WIDTH+1:17];
    assign a_low = {1'b0, a2[16:0]};
    assign b_low = {1'b0, b2[16:0]};
    assign sum_low = {1'b0, sum2[16:0]};

    logic signed [WIDTH+1:0] ac_high;
    logic signed [WIDTH+1:0] bs_high;
    logic signed [WIDTH+2:0] ks_high;
    logic signed [35:0]      ac_low;
    logic signed [35:0]      bs_low;
    logic signed [35:0]      ks_low;

    always_ff @(posedge clk) begin
        if (advance) begin
            ac_high <= a_high * c2;
            bs_high <= b_high * s2;
            ks_high <= sum_high * cs2;
            ac_low <= a_low * c2;
            bs_low <= b_low * s2;
            ks_low <= sum_low * cs2;
        end
    end

    // join the halves, keeping the ACC bits the result needs
    logic signed [ACC-1:0] k1;
    logic signed [ACC-1:0] k2;
    logic signed [ACC-1:0] k3;

    always_ff @(posedge clk) begin
        if (advance) begin
            k1 <= ACC'({ac_high, 17'd0}) + ACC'(ac_low);
            k2 <= ACC'({bs_high, 17'd0}) + ACC'(bs_low);
            k3 <= ACC'({ks_high, 17'h10000}) + ACC'(ks_low);
        end
    end

    // real part k1 - k2, imaginary part k3 - k1 - k2
    logic signed [ACC-1:0] difference;
    logic signed [ACC-1:0] total;
    logic signed [ACC-1:0] k3_late;

    always_ff @(posedge clk) begin
        if (advance) begin
            difference <= k1 - k2;
            total <= k1 + k2;
            k3_late <= k3;
        end
    end

    // round17, the imaginary half already holds 2^16
    logic signed [ACC-1:0] round_re;
    logic signed [ACC-1:0] round_im;

    assign round_re = difference + ACC'(17'h10000);
    assign round_im = k3_late - total;

    always_ff @(posedge clk) begin
        if (advance) begin
            out_re <= round_re[ACC-1:17];
            out_im <= round_im[ACC-1:17];
        end
    end

    // verilator lint_off UNUSEDSIGNAL
    // the rounded-off bits
    logic [16:0] unused_re;
    logic [16:0] unused_im;
    // verilator lint_on UNUSEDSIGNAL
    assign unused_re = round_re[16:0];
    assign unused_im = round_im[16:0];

    if (NBITS < 10) begin : short_block
        // verilator lint_off UNUSEDSIGNAL
        // the block number above the quarter
        logic [9-NBITS:0] unused_label;
        // verilator lint_on UNUSEDSIGNAL
        assign unused_label = label[11:NBITS+2];
    end

endmodule
