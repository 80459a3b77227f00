// Channel frame ring

module ssa_frame_ring #(
    parameter int CHANNEL = 0
) (
    // write side
    input  logic                   clk_sample,
    input  logic                   rst_sample,
    input  logic                   in_valid,
    input  logic signed [17:0]     in_i,
    input  logic signed [17:0]     in_q,
    input  logic                   in_saturated,
    input  logic                   in_error,
    input  logic [47:0]            in_index,
    input  logic [7:0]             in_tuning,
    input  logic                   in_overlap,
    output logic                   overrun,

    // read side
    input  logic                   clk_core,
    input  logic                   rst_core_half,
    output logic                   ring_ready,
    output ssa_pkg::frame_tag_t    ring_tag,
    input  logic                   read_enable,
    input  logic [11:0]            read_address,
    output logic signed [17:0]     read_i,
    output logic signed [17:0]     read_q,
    input  logic                   release_frame
);

    localparam int DEPTH = 6144;
    localparam int POINTS = 4096;
    localparam int BANKS = 3;
    localparam int BANK_DEPTH = DEPTH / BANKS;
    localparam int LANES = 4;
    localparam int LANE_WIDTH = 36 / LANES;
    localparam int BLOCKS = BANKS * LANES;

    typedef struct packed {
        logic [12:0]         start;
        ssa_pkg::frame_tag_t tag;
    } entry_t;

    // register the write side inputs
    // The tuning compare is made in the cycle of in_valid and registered with
    // the sample. The sequence registers move one cycle ahead of the rest of
    // the write side, so the compare of the next sample already sees them.
    logic               pending_valid;
    logic               pending_new;
    logic signed [17:0] pending_i;
    logic signed [17:0] pending_q;
    logic               pending_saturated;
    logic               pending_error;
    logic [47:0]        pending_index;
    logic [7:0]         pending_tuning;
    logic               pending_overlap;

    // completed frame entries, written before the count moves
    entry_t entries [4];

    // write side state
    logic [3:0]  complete_count;
    logic [3:0]  complete_gray;
    logic [3:0]  release_gray_sample;
    logic [3:0]  release_count_sample;
    logic [3:0]  released_seen;
    logic        sequence_open;
    logic [7:0]  sequence_tuning;
    logic        sequence_overlap;
    logic        resync;
    logic [11:0] hop_count;
    logic        hop_done;
    logic [3:0]  release_gray_core;
    logic [12:0] write_position;
    logic [12:0] write_position_ahead;

    // two frames in progress at most, in alternating slots
    logic        slot_active [2];
    logic [11:0] slot_fill [2];
    logic [12:0] slot_start [2];
    logic [47:0] slot_index [2];
    logic [12:0] slot_saturated [2];
    logic [12:0] slot_errors [2];
    logic        slot_last [2];
    logic        next_slot;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            pending_valid <= 1'b0;
            pending_new   <= 1'b0;
        end else begin
            pending_valid <= in_valid;
            pending_new   <= !sequence_open || in_tuning != sequence_tuning;
        end
    end

    always_ff @(posedge clk_sample) begin
        pending_i         <= in_i;
        pending_q         <= in_q;
        pending_saturated <= in_saturated;
        pending_error     <= in_error;
        pending_index     <= in_index;
        pending_tuning    <= in_tuning;
        pending_overlap   <= in_overlap;
    end

    ssa_sync #(.WIDTH(4)) sync_release (
        .clk(clk_sample), .rst(rst_sample), .in(release_gray_core), .out(release_gray_sample)
    );

    assign release_count_sample = 4'(ssa_gray::from_gray({12'd0, release_gray_sample}));

    // find the oldest live sample
    logic        completed_live;
    logic [12:0] oldest_start;
    logic        any_live;
    logic [12:0] position_after;
    logic [13:0] used_raw;
    logic [12:0] used;
    logic [12:0] oldest_start_held;
    logic        any_live_held;
    logic        full_next;
    logic        ring_full_held;
    logic        write_enable;

    always_comb begin
        completed_live = complete_count != released_seen;
        any_live = completed_live || slot_active[0] || slot_active[1];
        if (completed_live)
            oldest_start = entries[released_seen[1:0]].start;
        else if (slot_active[0] && slot_active[1])
            oldest_start = slot_fill[0] > slot_fill[1] ? slot_start[0] : slot_start[1];
        else if (slot_active[0])
            oldest_start = slot_start[0];
        else
            oldest_start = slot_start[1];
        position_after = write_enable ? write_position_ahead : write_position;
        used_raw = {1'b0, position_after} - {1'b0, oldest_start_held};
        used = used_raw[13] ? 13'(used_raw + 14'(DEPTH)) : used_raw[12:0];
    end

    // The oldest start is registered too. It only moves forward, so a value
    // one cycle old can only make the ring look fuller than it is.
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            oldest_start_held <= '0;
            any_live_held <= 1'b0;
        end else begin
            oldest_start_held <= oldest_start;
            any_live_held <= any_live;
        end
    end

    // One position stays empty, so that a full ring differs from an empty one.
    // The test counts the write that is being made in this cycle, because the
    // next sample can be decided in the cycle after it.
    assign full_next = any_live_held && used == 13'(DEPTH - 1);

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) ring_full_held <= 1'b0;
        else ring_full_held <= full_next;
    end

    // decide what this sample does
    logic       new_sequence;
    logic       ring_full;
    logic       start_frame;
    logic       take;
    logic       drop;
    logic [1:0] finishing;
    logic [1:0] load;
    logic [1:0] step;
    logic [1:0] clear;

    assign ring_full = ring_full_held;

    always_comb begin
        new_sequence = pending_valid && pending_new;
        start_frame = pending_valid && !ring_full && (new_sequence || resync || hop_done);
        take = pending_valid && !ring_full && (!resync || start_frame);
        drop = pending_valid && ring_full && !resync && !new_sequence;
        for (int s = 0; s < 2; s++) begin
            finishing[s] = take && !new_sequence && slot_active[s] && slot_last[s];
            load[s] = start_frame && next_slot == 1'(s);
            clear[s] = !load[s] && (new_sequence || drop || finishing[s]);
            step[s] = take && !load[s] && !clear[s] && slot_active[s];
        end
    end

    // register the decision once per group of enables
    // The write is made one cycle after the decision, from these registers
    // alone. Each block RAM has its own write enable, and the fabric state has
    // one copy per group, so every copy can be placed beside its sinks. The
    // copies are marked keep, because synthesis would merge the equal ones.
    logic [BLOCKS-1:0] block_write;
    logic             frame_begin;
    logic             resync_set;
    logic             publish;
    logic [1:0]       slot_load;
    logic [1:0]       slot_step;
    logic [1:0]       slot_clear;
    logic [1:0]       entry_write;

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block_write
        (* keep *)
        always_ff @(posedge clk_sample or posedge rst_sample) begin
            if (rst_sample) block_write[b] <= 1'b0;
            else block_write[b] <= take && write_position[12:11] == 2'(b / LANES);
        end
    end

    (* keep *)
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            write_enable <= 1'b0;
            frame_begin <= 1'b0;
            resync_set <= 1'b0;
            publish <= 1'b0;
        end else begin
            write_enable <= take;
            frame_begin <= start_frame;
            resync_set <= new_sequence || drop;
            publish <= |finishing;
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot_decision
        (* keep *)
        always_ff @(posedge clk_sample or posedge rst_sample) begin
            if (rst_sample) begin
                slot_load[s] <= 1'b0;
                slot_step[s] <= 1'b0;
                slot_clear[s] <= 1'b0;
                entry_write[s] <= 1'b0;
            end else begin
                slot_load[s] <= load[s];
                slot_step[s] <= step[s];
                slot_clear[s] <= clear[s];
                entry_write[s] <= finishing[s];
            end
        end
    end

    // carry the sample to the write
    logic signed [17:0] write_i;
    logic signed [17:0] write_q;
    logic               write_saturated;
    logic               write_error;
    logic [47:0]        write_index;

    always_ff @(posedge clk_sample) begin
        write_i         <= pending_i;
        write_q         <= pending_q;
        write_saturated <= pending_saturated;
        write_error     <= pending_error;
        write_index     <= pending_index;
    end

`ifndef SYNTHESIS
    // A decision must see the state left by the previous write, which is made
    // one cycle after that decision.
    logic decision_in_flight;
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            decision_in_flight <= 1'b0;
        end else begin
            if (decision_in_flight && pending_valid)
                $error("ssa_frame_ring: sample decided before the previous write was made");
            decision_in_flight <= pending_valid;
        end
    end
`endif

    // sample memory
    // Each bank holds 2,048 positions in four block RAMs of 9 bits.
    logic [35:0]                write_word;
    logic [BANKS-1:0][35:0]     bank_word;
    logic [12:0]                read_position;

    assign write_word = {write_i, write_q};

    for (genvar b = 0; b < BLOCKS; b++) begin : g_block
        localparam int BANK = b / LANES;
        localparam int LOW = (b % LANES) * LANE_WIDTH;

        logic [LANE_WIDTH-1:0] memory [BANK_DEPTH];

        always_ff @(posedge clk_sample) begin
            if (block_write[b]) memory[write_position[10:0]] <= write_word[LOW +: LANE_WIDTH];
        end

        always_ff @(posedge clk_core) begin
            if (read_enable) bank_word[BANK][LOW +: LANE_WIDTH] <= memory[read_position[10:0]];
        end
    end

    // take the sequence settings at once
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            sequence_open <= 1'b0;
            sequence_tuning <= '0;
            sequence_overlap <= 1'b0;
        end else if (new_sequence) begin
            sequence_open <= 1'b1;
            sequence_tuning <= pending_tuning;
            sequence_overlap <= pending_overlap;
        end
    end

    function automatic logic [12:0] next_position(input logic [12:0] position);
        return position == 13'(DEPTH - 1) ? 13'd0 : position + 13'd1;
    endfunction

    // make the write that was decided in the previous cycle
    // The hop and frame end tests move with their counts, so that they are
    // exact in the cycle after the write.
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            write_position <= '0;
            write_position_ahead <= 13'd1;
            complete_count <= '0;
            complete_gray <= '0;
            released_seen <= '0;
            resync <= 1'b0;
            hop_count <= '0;
            hop_done <= 1'b1;
            next_slot <= 1'b0;
            overrun <= 1'b0;
        end else begin
            complete_gray <= 4'(ssa_gray::to_gray({12'd0, complete_count}));

            // take note of one released frame per cycle
            if (released_seen != release_count_sample) released_seen <= released_seen + 4'd1;

            // pulse overrun in the cycle after the decision
            overrun <= drop;

            if (resync_set) resync <= 1'b1;

            if (write_enable) begin
                write_position <= write_position_ahead;
                write_position_ahead <= next_position(write_position_ahead);
                if (frame_begin) begin
                    resync <= 1'b0;
                    hop_count <= sequence_overlap ? 12'd2047 : 12'd4095;
                    hop_done <= 1'b0;
                    next_slot <= ~next_slot;
                end else begin
                    hop_count <= hop_count - 12'd1;
                    hop_done <= hop_count == 12'd1;
                end
            end

            if (publish) complete_count <= complete_count + 4'd1;
        end
    end

    for (genvar s = 0; s < 2; s++) begin : g_slot
        always_ff @(posedge clk_sample or posedge rst_sample) begin
            if (rst_sample) begin
                slot_active[s] <= 1'b0;
                slot_fill[s] <= '0;
                slot_start[s] <= '0;
                slot_index[s] <= '0;
                slot_saturated[s] <= '0;
                slot_errors[s] <= '0;
                slot_last[s] <= 1'b0;
            end else if (slot_load[s]) begin
                slot_active[s] <= 1'b1;
                slot_start[s] <= write_position;
                slot_index[s] <= write_index;
                slot_fill[s] <= 12'd1;
                slot_saturated[s] <= 13'(write_saturated);
                slot_errors[s] <= 13'(write_error);
                slot_last[s] <= 1'b0;
            end else if (slot_clear[s]) begin
                slot_active[s] <= 1'b0;
            end else if (slot_step[s]) begin
                slot_fill[s] <= slot_fill[s] + 12'd1;
                slot_saturated[s] <= slot_saturated[s] + 13'(write_saturated);
                slot_errors[s] <= slot_errors[s] + 13'(write_error);
                slot_last[s] <= slot_fill[s] == 12'(POINTS - 2);
            end
        end
    end

    // publish the tag of a frame as its last sample is written
    always_ff @(posedge clk_sample) begin
        for (int s = 0; s < 2; s++) begin
            if (entry_write[s]) begin
                entries[complete_count[1:0]].start <= slot_start[s];
                entries[complete_count[1:0]].tag <= '{
                    channel: 3'(CHANNEL),
                    tuning: sequence_tuning,
                    first_index: slot_index[s],
                    saturated: slot_saturated[s] + 13'(write_saturated),
                    errors: slot_errors[s] + 13'(write_error)
                };
            end
        end
    end

    // read side
    logic [3:0]  complete_gray_core;
    logic [3:0]  complete_count_core;
    logic [3:0]  read_count;
    logic        sample_up;
    logic        core_open;

    ssa_sync #(.WIDTH(4)) sync_complete (
        .clk(clk_core), .rst(rst_core_half), .in(complete_gray), .out(complete_gray_core)
    );

    ssa_sync sync_sample_up (
        .clk(clk_core), .rst(rst_core_half), .in(~rst_sample), .out(sample_up)
    );

    assign complete_count_core = 4'(ssa_gray::from_gray({12'd0, complete_gray_core}));

    // Ready and tag are registered from the count after this cycle's release,
    // so a release is seen at once and a new frame one cycle later.
    logic [3:0] read_count_next;
    entry_t     oldest;

    assign read_count_next = read_count + 4'(release_frame && ring_ready);

    always_ff @(posedge clk_core or posedge rst_core_half) begin
        if (rst_core_half) begin
            read_count <= '0;
            release_gray_core <= '0;
            core_open <= 1'b0;
            ring_ready <= 1'b0;
        end else begin
            core_open <= sample_up;
            read_count <= read_count_next;
            release_gray_core <= 4'(ssa_gray::to_gray({12'd0, read_count}));
            ring_ready <= core_open && sample_up && complete_count_core != read_count_next;
        end
    end

    always_ff @(posedge clk_core) oldest <= entries[read_count_next[1:0]];
    assign ring_tag = oldest.tag;

    // Read with a two-cycle latency. The block RAM output goes straight into
    // a fabric register, because its clock-to-output and the bank mux leave
    // no room for logic behind them at 90 MHz.
    logic [13:0] read_sum;
    logic [1:0]  read_bank;
    logic [35:0] read_data;

    assign read_sum = {1'b0, oldest.start} + {2'b0, read_address};
    assign read_position = read_sum >= 14'(DEPTH) ? 13'(read_sum - 14'(DEPTH)) : read_sum[12:0];

    always_ff @(posedge clk_core) begin
        if (read_enable) read_bank <= read_position[12:11];
        read_data <= bank_word[read_bank];
    end

    assign read_i = read_data[35:18];
    assign read_q = read_data[17:0];

endmodule
