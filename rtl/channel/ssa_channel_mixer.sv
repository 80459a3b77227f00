// Offset oscillator and mixer

module ssa_channel_mixer (
    input  logic               clk,
    // asynchronous reset of the fabric registers and synchronous reset of
    // the multiplier registers in the DSP blocks
    /* verilator lint_off SYNCASYNCNET */
    input  logic               rst,
    /* verilator lint_on SYNCASYNCNET */
    input  logic               clear,
    input  logic [31:0]        offset,
    input  logic               in_valid,
    input  logic signed [23:0] in_phase,
    input  logic               in_mark,
    output logic               out_valid,
    output logic               out_q,
    output logic signed [23:0] out_data,
    output logic               out_mark
);

    localparam int STAGES = 9;

    // phase accumulator
    logic [31:0] phase;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) phase <= '0;
        else if (clear) phase <= '0;
        else if (in_valid) phase <= phase + offset;
    end

    // quarter-wave table, both ports read once per sample and held for the two halves
    (* ram_style = "block" *) logic [17:0] quarter [1024];
    initial $readmemh("rtl/tables/nco_quarter.hex", quarter);

    logic [17:0] table_sine;
    logic [17:0] table_cosine;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            table_sine   <= quarter[phase[29:20]];
            table_cosine <= quarter[~phase[29:20]];
        end
    end

    // per-sample fields read with the table, the residual p[19:10] - 512 formed by inverting its top bit
    logic [1:0]         quadrant_read;
    logic signed [9:0]  residual_read;
    logic signed [23:0] sample_read;
    logic               mark_read;

    always_ff @(posedge clk) begin
        if (in_valid) begin
            quadrant_read <= phase[31:30];
            residual_read <= {~phase[19], phase[18:10]};
            sample_read   <= in_phase;
            mark_read     <= in_mark;
        end
    end

    // Copy the table outputs into fabric registers, because the block RAM
    // clock-to-output delay leaves too little of the cycle for the logic behind it.
    logic               looked_up;
    logic [17:0]        sine;
    logic [17:0]        cosine;
    logic [1:0]         quadrant;
    logic signed [9:0]  residual;
    logic signed [23:0] sample;
    logic               mark;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) looked_up <= 1'b0;
        else looked_up <= in_valid & ~clear;
    end

    always_ff @(posedge clk) begin
        if (looked_up) begin
            sine     <= table_sine;
            cosine   <= table_cosine;
            quadrant <= quadrant_read;
            residual <= residual_read;
            sample   <= sample_read;
            mark     <= mark_read;
        end
    end

    // valid and half per stage, I in the first cycle and Q in the second
    logic [STAGES:1] valid;
    logic [STAGES:1] half;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid <= '0;
            half  <= '0;
        end else if (clear) begin
            valid <= '0;
            half  <= '0;
        end else begin
            valid <= {valid[STAGES-1:1], looked_up | (valid[1] & ~half[1])};
            half  <= {half[STAGES-1:1], valid[1] & ~half[1]};
        end
    end

    // choose base and correction term for this half
    logic use_sine;
    logic negate;

    assign use_sine = half[1] ^ quadrant[0];
    assign negate   = half[1] ? ~quadrant[1] : (quadrant[1] ^ quadrant[0]);

    logic signed [17:0] signed_base [2:6];
    logic               subtract [2:6];
    logic signed [9:0]  step_residual [2:3];
    logic signed [23:0] step_sample [2:6];
    logic               step_mark [2:8];

    always_ff @(posedge clk) begin
        signed_base[2]   <= negate ? -$signed(use_sine ? sine : cosine)
                                   :  $signed(use_sine ? sine : cosine);
        subtract[2]      <= ~(use_sine ^ negate);
        step_residual[2] <= residual;
        step_sample[2]   <= sample;
        step_mark[2]     <= mark;

        for (int i = 3; i <= 6; i++) begin
            signed_base[i] <= signed_base[i-1];
            subtract[i]    <= subtract[i-1];
        end
        step_residual[3] <= step_residual[2];
        for (int i = 3; i <= 6; i++) step_sample[i] <= step_sample[i-1];
        for (int i = 3; i <= 8; i++) step_mark[i] <= step_mark[i-1];
    end

    // scale the other table value by 1609 / 8192
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [27:0] other_scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0]        scaled;

    ssa_mult18 #(.WIDTH(28)) multiply_scale (
        .clk,
        .rst,
        .a       (use_sine ? cosine : sine),
        .b       (18'sd1609),
        .product (other_scaled)
    );

    assign scaled = other_scaled[27:13];

    // first-order correction
    logic signed [25:0] product;
    logic signed [8:0]  correction;

    ssa_mult18 #(.WIDTH(26)) multiply_slope (
        .clk,
        .rst,
        .a       ({3'b000, scaled}),
        .b       (18'(step_residual[3])),
        .product (product)
    );

    always_ff @(posedge clk) begin
        correction <= 9'((product + 26'sd65536) >>> 17);
    end

    // signed oscillator value for this half
    logic signed [17:0] operand;

    assign operand = subtract[6] ? signed_base[6] - 18'(correction) : signed_base[6] + 18'(correction);

    // mix, splitting the sample into a signed top and an unsigned bottom part
    logic signed [24:0] product_high;
    logic signed [34:0] product_low;

    ssa_mult18 #(.WIDTH(25)) multiply_high (
        .clk,
        .rst,
        .a       (18'($signed(step_sample[6][23:17]))),
        .b       (operand),
        .product (product_high)
    );

    ssa_mult18 #(.WIDTH(35)) multiply_low (
        .clk,
        .rst,
        .a       ($signed({1'b0, step_sample[6][16:0]})),
        .b       (operand),
        .product (product_low)
    );

    always_ff @(posedge clk) begin
        out_data <= 24'(product_high + 25'(product_low >>> 17) + 25'(product_low[16]));
        out_mark <= step_mark[8];
    end

    assign out_valid = valid[STAGES];
    assign out_q     = half[STAGES];

endmodule
