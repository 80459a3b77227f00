// Peak tracking

module ssa_disc_track (
    input  logic clk,
    input  logic rst,
    input  logic start,
    input  logic [2:0]  channel,
    input  logic        old_bank,
    input  logic [6:0]  old_count,
    input  logic [3:0]  repeats,
    input  logic [5:0]  window,
    input  logic [11:0] search_low,
    input  logic [11:0] search_high,

    // second-pass results in bin order
    input  logic        result_valid,
    input  logic [13:0] result_bin,
    input  ssa_pkg::power_t result_value,
    input  logic [98:0] result_sum,
    input  logic [6:0]  result_count,
    input  logic        result_above,

    output logic [6:0]  new_count,
    output logic [6:0]  declared,
    output logic        busy,

    // declared spurs
    output logic        push_valid,
    output logic [11:0] push_bin,
    output ssa_pkg::power_t push_peak,
    output logic [98:0] push_sum,
    output logic [6:0]  push_count
);

    import ssa_pkg::*;

    typedef struct packed {
        logic [11:0] bin;
        logic [3:0]  count;
        logic        declared;
    } peak_t;

    // tables of both banks of every channel
    logic [16:0] table_memory [1024];
    logic [16:0] table_read;
    logic [9:0]  read_address;
    logic        write_enable;
    logic [9:0]  write_address;
    peak_t       write_data;

    always_ff @(posedge clk) begin
        table_read <= table_memory[read_address];
        if (write_enable) table_memory[write_address] <= write_data;
    end

    // prefetch the old table, four entries ahead
    peak_t      queue [4];
    logic [2:0] queued;
    logic [6:0] fetched;
    logic       in_flight;
    logic       fetch;
    logic [1:0] pops;

    assign read_address = {channel, old_bank, fetched[5:0]};
    assign fetch        = !start && fetched < old_count && 3'(queued - 3'(pops)) + 3'(in_flight) < 3'd4;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            queued    <= '0;
            fetched   <= '0;
            in_flight <= 1'b0;
        end else if (start) begin
            queued    <= '0;
            fetched   <= '0;
            in_flight <= 1'b0;
        end else begin
            in_flight <= fetch;
            if (fetch) fetched <= fetched + 1'b1;
            queued <= queued - 3'(pops) + 3'(in_flight);
        end
    end

    always_ff @(posedge clk) begin
        peak_t shifted [4];
        for (int i = 0; i < 4; i++) shifted[i] = queue[i];
        for (int k = 0; k < 2; k++) begin
            if (pops > 2'(k)) shifted = '{shifted[1], shifted[2], shifted[3], shifted[3]};
        end
        if (in_flight) shifted[2'(queued - 3'(pops))] = peak_t'(table_read);
        queue <= shifted;
    end

    // a bin is decided when the result of the next bin shows its right neighbour
    logic              previous_valid;
    logic signed [13:0] previous_bin;
    power_t            previous_value;
    logic [98:0]       previous_sum;
    logic [6:0]        previous_count;
    logic              previous_qualified;
    logic              previous_rising;

    logic in_range;

    assign in_range = $signed(result_bin) >= $signed({2'b00, search_low})
                      && $signed(result_bin) <= $signed({2'b00, search_high});

    always_ff @(posedge clk or posedge rst) begin
        if (rst)               previous_valid <= 1'b0;
        else if (start)        previous_valid <= 1'b0;
        else if (result_valid) previous_valid <= 1'b1;
    end

    always_ff @(posedge clk) begin
        if (start)             previous_value <= '0;
        else if (result_valid) previous_value <= result_value;
    end

    // The start does not gate the wide registers, because no decision uses
    // them before the next result, while previous_valid is low. Floats order
    // like their bit patterns, because every exponent above zero comes with a
    // normalized mantissa.
    always_ff @(posedge clk) begin
        if (result_valid) begin
            previous_bin       <= result_bin;
            previous_sum       <= result_sum;
            previous_count     <= result_count;
            previous_qualified <= in_range && result_count >= 7'(window) && result_above;
            previous_rising    <= result_value >= previous_value;
        end
    end

    // register the decision inputs of the bin before the new result
    logic              decide_ready;
    logic              decide;
    logic              candidate;
    logic [11:0]       decide_bin;
    logic signed [13:0] decide_below;
    logic signed [13:0] decide_above;
    power_t            decide_value;
    logic [98:0]       decide_sum;
    logic [6:0]        decide_count;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            decide_ready <= 1'b0;
            decide       <= 1'b0;
        end else if (start) begin
            decide_ready <= 1'b0;
            decide       <= 1'b0;
        end else begin
            decide_ready <= result_valid && previous_valid;
            decide       <= decide_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            candidate    <= previous_qualified && previous_rising && previous_value > result_value;
            decide_bin   <= previous_bin[11:0];
            decide_below <= previous_bin - 14'sd1;
            decide_above <= previous_bin + 14'sd1;
            decide_value <= previous_value;
            decide_sum   <= previous_sum;
            decide_count <= previous_count;
        end
    end

    // Compare the two oldest peaks with the bin a cycle ahead. The queue
    // moves only at a decision, and decisions are at least two cycles apart.
    logic behind;
    logic near [2];

    always_ff @(posedge clk) begin
        behind  <= $signed({2'b00, queue[0].bin}) < decide_below;
        near[0] <= $signed({2'b00, queue[0].bin}) <= decide_above;
        near[1] <= $signed({2'b00, queue[1].bin}) <= decide_above;
    end

    // drop old peaks left behind, then match within one bin
    logic  detection;
    logic  drop;
    logic [3:0] head_count;
    logic  head_declared;
    logic  match;
    peak_t entry;
    logic  declare;

    assign detection     = decide && candidate && new_count < 7'd64;
    assign drop          = decide && queued != '0 && behind;
    assign head_count    = drop ? queue[1].count : queue[0].count;
    assign head_declared = drop ? queue[1].declared : queue[0].declared;
    assign match         = detection && (drop ? queued > 3'd1 && near[1] : queued != '0 && near[0]);
    assign pops          = 2'(drop) + 2'(match);

    always_comb begin
        entry.bin      = decide_bin;
        entry.count    = match ? (head_count == 4'd15 ? 4'd15 : head_count + 1'b1) : 4'd1;
        entry.declared = match && head_declared;
        declare        = entry.count >= repeats && !entry.declared;
        entry.declared = entry.declared || declare;
    end

    // write the new table one cycle later
    always_ff @(posedge clk or posedge rst) begin
        if (rst) write_enable <= 1'b0;
        else     write_enable <= detection;
    end

    always_ff @(posedge clk) begin
        write_address <= {channel, !old_bank, new_count[5:0]};
        write_data    <= entry;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            new_count  <= '0;
            declared   <= '0;
            push_valid <= 1'b0;
        end else if (start) begin
            new_count  <= '0;
            declared   <= '0;
            push_valid <= 1'b0;
        end else begin
            push_valid <= detection && declare;
            if (detection) new_count <= new_count + 1'b1;
            if (detection && declare) declared <= declared + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        push_bin   <= decide_bin;
        push_peak  <= decide_value;
        push_sum   <= decide_sum;
        push_count <= decide_count;
    end

    assign busy = decide_ready || decide || write_enable || push_valid;

endmodule
