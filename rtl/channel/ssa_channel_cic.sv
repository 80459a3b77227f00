// Seven-stage CIC decimator

module ssa_channel_cic #(
    parameter int TAG_BITS = 49
) (
    input  logic                clk,
    input  logic                rst,
    input  logic                clear,
    input  logic [2:0]          decimation,
    input  logic                in_valid,
    input  logic                in_q,
    input  logic signed [23:0]  in_data,
    input  logic                in_last,
    input  logic [TAG_BITS-1:0] in_tag,
    output logic                out_valid,
    output logic                out_q,
    output logic signed [31:0]  out_data,
    output logic [TAG_BITS-1:0] out_tag
);

    localparam int STAGES = 7;
    localparam int WIDTH = 94;
    localparam int COMB_STEPS = 2 * STAGES;

    // integrator enables, one stage per cycle behind the input
    logic [STAGES-1:0] step;
    logic [STAGES-1:1] step_delayed;
    logic [STAGES-1:0] ending;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            step_delayed <= '0;
            ending       <= '0;
        end else if (clear) begin
            step_delayed <= '0;
            ending       <= '0;
        end else begin
            step_delayed <= step[STAGES-2:0];
            ending       <= {ending[STAGES-2:0], in_valid & in_q & in_last};
        end
    end

    assign step = {step_delayed, in_valid};

    // integrators, I and Q alternating through each register pair
    // The pre-shift is left out. Because the CIC is linear modulo 2^94, the
    // output field is taken 7 x (6 - c) bits lower instead, which gives the same bits.
    logic [WIDTH-1:0] newest [STAGES];
    logic [WIDTH-1:0] older [STAGES];
    logic [WIDTH-1:0] feed [STAGES];

    always_comb begin
        feed[0] = WIDTH'(in_data);
        for (int j = 1; j < STAGES; j++) feed[j] = newest[j-1];
    end

    // A retune leaves the integrators as they are. Their start state adds a
    // polynomial of degree six or less in the sample count to the last stage,
    // which the seven combs cancel exactly from the eighth CIC output on, so it
    // never reaches an output that the settling discard lets through. The
    // sample reset still clears them, so that a four-state simulation starts
    // from known values.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            for (int j = 0; j < STAGES; j++) begin
                newest[j] <= '0;
                older[j]  <= '0;
            end
        end else begin
            for (int j = 0; j < STAGES; j++) begin
                if (step[j]) begin
                    newest[j] <= older[j] + feed[j];
                    older[j]  <= newest[j];
                end
            end
        end
    end

    // comb sequencing, fourteen steps per output pair
    logic       capture;
    logic       comb_busy;
    logic [3:0] comb_step;
    logic       primed;
    logic [1:0] emit;

    assign capture = ending[STAGES-1];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            comb_busy <= 1'b0;
            comb_step <= '0;
            primed    <= 1'b0;
            emit      <= '0;
        end else if (clear) begin
            comb_busy <= 1'b0;
            comb_step <= '0;
            primed    <= 1'b0;
            emit      <= '0;
        end else begin
            emit <= {emit[0], 1'b0};
            if (capture) begin
                comb_busy <= 1'b1;
                comb_step <= '0;
            end else if (comb_busy) begin
                comb_step <= comb_step + 4'd1;
                if (comb_step == 4'(COMB_STEPS - 1)) begin
                    comb_busy <= 1'b0;
                    primed    <= 1'b1;
                    emit[0]   <= 1'b1;
                end
            end
        end
    end

    // combs, previous inputs held in distributed RAM and read as zero on the first pass
    // Each entry is fetched one step ahead into a register to keep the RAM read out
    // of the 94-bit subtract. The entry fetched is never the one being written.
    logic [WIDTH-1:0] history [16];
    logic [WIDTH-1:0] comb_newest;
    logic [WIDTH-1:0] comb_older;
    logic [WIDTH-1:0] previous;
    logic [3:0]       fetch;

    assign fetch = capture ? 4'd0 : comb_step + 4'd1;

    always_ff @(posedge clk) begin
        if (comb_busy) history[comb_step] <= comb_older;
        previous <= primed ? history[fetch] : '0;
    end

    always_ff @(posedge clk) begin
        if (capture) begin
            comb_newest <= newest[STAGES-1];
            comb_older  <= older[STAGES-1];
        end else if (comb_busy) begin
            comb_newest <= comb_older - previous;
            comb_older  <= comb_newest;
        end
    end

    // output field, bits 93 to 62 after the pre-shift
    function automatic logic [31:0] field(input logic [WIDTH-1:20] value, input logic [2:0] code);
        case (code)
            3'd0:    return value[51:20];
            3'd1:    return value[58:27];
            3'd2:    return value[65:34];
            3'd3:    return value[72:41];
            3'd4:    return value[79:48];
            3'd5:    return value[86:55];
            default: return value[93:62];
        endcase
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_q     <= 1'b0;
        end else begin
            out_valid <= |emit & ~clear;
            out_q     <= emit[1];
        end
    end

    always_ff @(posedge clk) begin
        if (capture) out_tag <= in_tag;
        out_data <= field(emit[1] ? comb_newest[WIDTH-1:20] : comb_older[WIDTH-1:20], decimation);
    end

endmodule
