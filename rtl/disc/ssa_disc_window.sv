// Floor window sums and threshold test

module ssa_disc_window (
    input  logic clk,
    input  logic rst,
    input  logic clear,
    input  logic [15:0] threshold,
    input  logic [6:0]  span,

    // one item per cycle, the passes taking turns
    input  logic        item_valid,
    input  logic        item_pass,
    input  logic [12:0] item_step,
    input  ssa_pkg::power_t item_enter,
    input  ssa_pkg::power_t item_leave,
    input  logic [5:0]  item_count,
    input  ssa_pkg::power_t item_centre,
    input  logic [13:0] item_bin,

    output logic        busy,
    output logic        result_valid,
    output logic        result_pass,
    output logic [13:0] result_bin,
    output ssa_pkg::power_t result_value,
    output logic [98:0] result_sum,
    output logic [6:0]  result_count,
    output logic        result_above
);

    import ssa_pkg::*;

    localparam int STAGES = 15;

    // item context carried down the pipeline
    typedef struct packed {
        logic        pass;
        logic [12:0] step;
        logic [5:0]  count;
        power_t      centre;
        logic [13:0] bin;
    } context_t;

    logic [STAGES:1] valid;
    context_t        staged [STAGES:1];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) valid <= '0;
        else     valid <= {valid[STAGES-1:1], item_valid};
    end

    always_ff @(posedge clk) begin
        staged[1] <= '{pass: item_pass, step: item_step, count: item_count, centre: item_centre, bin: item_bin};
        for (int i = 2; i <= STAGES; i++) staged[i] <= staged[i-1];
    end

    assign busy = valid != '0;

    // 1: shift both mantissas by the low exponent bits
    logic [36:0] enter_fine;
    logic [36:0] leave_fine;
    logic [2:0]  enter_coarse;
    logic [2:0]  leave_coarse;

    always_ff @(posedge clk) begin
        enter_fine   <= 37'(item_enter.mantissa) << item_enter.exponent[2:0];
        leave_fine   <= 37'(item_leave.mantissa) << item_leave.exponent[2:0];
        enter_coarse <= item_enter.exponent[5:3];
        leave_coarse <= item_leave.exponent[5:3];
    end

    // 2: shift by the high exponent bits to exact integers
    logic [97:0] enter_value;
    logic [97:0] leave_value;

    always_ff @(posedge clk) begin
        enter_value <= 98'(enter_fine) << {enter_coarse, 3'b000};
        leave_value <= 98'(leave_fine) << {leave_coarse, 3'b000};
    end

    // 3: low half of the difference
    logic [48:0] difference_low;
    logic        borrow_low;
    logic [48:0] enter_high;
    logic [48:0] leave_high;

    always_ff @(posedge clk) begin
        logic [49:0] low;
        low = {1'b0, enter_value[48:0]} - {1'b0, leave_value[48:0]};
        difference_low <= low[48:0];
        borrow_low     <= low[49];
        enter_high     <= enter_value[97:49];
        leave_high     <= leave_value[97:49];
    end

    // 4 and 5: running right-window sums, one per pass, in two halves
    // Each pass brings an item at most every other cycle, so the high half
    // can take the carry of the low half one cycle later.
    logic [48:0] sum_low [2];
    logic [48:0] sum_high [2];
    logic [49:0] right_next_low;
    logic [48:0] right_next_high;
    logic [48:0] difference_high;
    logic [48:0] right_low;
    logic        carry_low;
    logic [97:0] right;

    assign right_next_low  = {1'b0, sum_low[staged[3].pass]} + {1'b0, difference_low};
    assign right_next_high = sum_high[staged[4].pass] + difference_high + 49'(carry_low);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sum_low  <= '{default: '0};
            sum_high <= '{default: '0};
        end else if (clear) begin
            sum_low  <= '{default: '0};
            sum_high <= '{default: '0};
        end else begin
            if (valid[3]) sum_low[staged[3].pass] <= right_next_low[48:0];
            if (valid[4]) sum_high[staged[4].pass] <= right_next_high;
        end
    end

    always_ff @(posedge clk) begin
        difference_high <= enter_high - leave_high - 49'(borrow_low);
        right_low       <= right_next_low[48:0];
        carry_low       <= right_next_low[49];
        right           <= {right_next_high, right_low};
    end

    // 4 and 5: the left window is the right window of D steps earlier
    // The read goes out a stage early and passes the output register of the
    // block RAM. It can never meet the write of the same address, because D
    // is at least two steps.
    logic [103:0] delay_memory [128];
    logic [103:0] delay_early;
    logic [103:0] delay_read;
    logic [6:0]   delay_read_address;
    logic         left_valid;

    assign delay_read_address = {staged[3].pass, staged[3].step[5:0] - span[5:0]};

    always_ff @(posedge clk) begin
        delay_early <= delay_memory[delay_read_address];
        delay_read  <= delay_early;
        left_valid  <= staged[4].step >= 13'(span);
        if (valid[5]) delay_memory[{staged[5].pass, staged[5].step[5:0]}] <= {staged[5].count, right};
    end

    // 6: add the left window, low half first
    logic [97:0] left;
    logic [5:0]  left_count;
    logic [49:0] total_low;
    logic [48:0] right_high;
    logic [48:0] left_high;
    logic [6:0]  total_count;

    assign left       = left_valid ? delay_read[97:0] : '0;
    assign left_count = left_valid ? delay_read[103:98] : '0;

    always_ff @(posedge clk) begin
        total_low   <= {1'b0, right[48:0]} + {1'b0, left[48:0]};
        right_high  <= right[97:49];
        left_high   <= left[97:49];
        total_count <= 7'(staged[5].count) + 7'(left_count);
    end

    // 7: high half
    logic [98:0] total [7:STAGES];
    logic [6:0]  count [7:STAGES];

    always_ff @(posedge clk) begin
        logic [49:0] high;
        high     = {1'b0, right_high} + {1'b0, left_high} + 50'(total_low[49]);
        total[7] <= {high, total_low[48:0]};
        count[7] <= total_count;
        for (int i = 8; i <= STAGES; i++) begin
            total[i] <= total[i-1];
            count[i] <= count[i-1];
        end
    end

    // 8: multiplier operands
    logic [16:0] chunk [6];
    logic [15:0] factor;
    logic [29:0] mantissa;
    logic [6:0]  multiple;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 6; k++) chunk[k] <= 17'(total[7] >> (17 * k));
        factor   <= threshold;
        mantissa <= staged[7].centre.mantissa;
        multiple <= count[7];
    end

    // 9 and 10: multipliers between fabric registers
    // The MULT18X18D keeps no register of its own, because nextpnr times a
    // DSP register against the first clock of its block, which may be a
    // channel's clk_sample. The input registers load only with an item, so
    // synthesis cannot merge them with the sum pipeline beside them.
    logic [15:0] factor_in [6];
    logic [16:0] chunk_in [6];
    logic [17:0] mantissa_low_in;
    logic [11:0] mantissa_high_in;
    logic [6:0]  multiple_in [2];
    logic [32:0] product_out [6];
    logic [24:0] scaled_low_out;
    logic [18:0] scaled_high_out;

    always_ff @(posedge clk) begin
        if (valid[8]) begin
            chunk_in         <= chunk;
            mantissa_low_in  <= mantissa[17:0];
            mantissa_high_in <= mantissa[29:18];
        end
        for (int k = 0; k < 6; k++) product_out[k] <= factor_in[k] * chunk_in[k];
        scaled_low_out  <= mantissa_low_in * multiple_in[0];
        scaled_high_out <= mantissa_high_in * multiple_in[1];
    end

    // Load a copy of each shared operand for every multiplier, so that each
    // can be placed beside its multiplier. Each copy is a process of its own
    // with the keep, because Yosys merges the words of one array however
    // they are marked.
    for (genvar k = 0; k < 6; k++) begin : g_factor
        logic [15:0] copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (valid[8]) copy <= factor;
        end

        assign factor_in[k] = copy;
    end

    for (genvar k = 0; k < 2; k++) begin : g_multiple
        logic [6:0] copy;

        (* keep *)
        always_ff @(posedge clk) begin
            if (valid[8]) copy <= multiple;
        end

        assign multiple_in[k] = copy;
    end

    // 11: products T x S and m x n
    logic [32:0] product [6];
    logic [36:0] scaled;

    always_ff @(posedge clk) begin
        product <= product_out;
        scaled  <= {scaled_high_out, 18'd0} + 37'(scaled_low_out);
    end

    // 12: low half of T x S, m n by the low exponent bits
    logic [115:0] even_row;
    logic [115:0] odd_row;
    logic [58:0]  weighted_low;
    logic [57:0]  even_high;
    logic [57:0]  odd_high;
    logic [43:0]  peak_fine;

    assign even_row = {15'd0, product[4], 1'b0, product[2], 1'b0, product[0]};
    assign odd_row  = {product[5][30:0], 1'b0, product[3], 1'b0, product[1], 17'd0};

    always_ff @(posedge clk) begin
        weighted_low <= {1'b0, even_row[57:0]} + {1'b0, odd_row[57:0]};
        even_high    <= even_row[115:58];
        odd_high     <= odd_row[115:58];
        peak_fine    <= 44'(scaled) << staged[11].centre.exponent[2:0];
    end

    // 13: high half of T x S, m n 256 by the high exponent bits
    logic [115:0] weighted;
    logic [115:0] peak;

    always_ff @(posedge clk) begin
        weighted <= {even_high + odd_high + 58'(weighted_low[58]), weighted_low[57:0]};
        peak     <= (116'(peak_fine) << 8) << {staged[12].centre.exponent[5:3], 3'b000};
    end

    // 14 and 15: compare v n 256 with T S
    logic        compare_borrow;
    logic [57:0] peak_high;
    logic [57:0] weighted_high;

    always_ff @(posedge clk) begin
        compare_borrow <= peak[57:0] < weighted[57:0];
        peak_high      <= peak[115:58];
        weighted_high  <= weighted[115:58];
        result_above   <= peak_high > weighted_high || (peak_high == weighted_high && !compare_borrow);
    end

    assign result_valid = valid[STAGES];
    assign result_pass  = staged[STAGES].pass;
    assign result_bin   = staged[STAGES].bin;
    assign result_value = staged[STAGES].centre;
    assign result_sum   = total[STAGES];
    assign result_count = count[STAGES];

endmodule
