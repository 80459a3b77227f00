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

    typedef struct packed {
        logic [12:0]         start;
        ssa_pkg::frame_tag_t tag;
    } entry_t;

    // register the write side inputs
    // The tuning compare is made in the cycle of in_valid and registered with
    // the sample, so that the write decision in the next cycle starts from
    // registers only. Outputs of the channel are at least two cycles apart, so
    // the compare already sees the state left by the previous write.
    logic               pending_valid;
    logic               pending_new;
    logic signed [17:0] pending_i;
    logic signed [17:0] pending_q;
    logic               pending_saturated;
    logic               pending_error;
    logic [47:0]        pending_index;
    logic [7:0]         pending_tuning;
    logic               pending_overlap;

    // sample memory
    logic [35:0] memory [DEPTH];
    logic [12:0] write_position;
    logic        write_enable;

    always_ff @(posedge clk_sample) begin
        if (write_enable) memory[write_position] <= {pending_i, pending_q};
    end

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
    logic [13:0] used_raw;
    logic [12:0] used;
    logic [12:0] oldest_start_held;
    logic        any_live_held;
    logic        full_next;
    logic        ring_full_held;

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
        used_raw = {1'b0, write_position} - {1'b0, oldest_start_held};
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

    // decide what this sample does
    logic new_sequence;
    logic ring_full;
    logic start_frame;
    logic publish;
    logic [1:0] finishing;

    // One position stays empty, so that a full ring differs from an empty one.
    // The test is registered to keep it off the write path. Outputs of the
    // channel are at least two cycles apart, so the registered value always
    // includes the previous write, and a release only makes it pessimistic.
    assign full_next = any_live_held && used == 13'(DEPTH - 1);
    assign ring_full = ring_full_held;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) ring_full_held <= 1'b0;
        else ring_full_held <= full_next;
    end

    // register the hop and frame end tests, exact for the same reason
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            hop_done     <= 1'b1;
            slot_last[0] <= 1'b0;
            slot_last[1] <= 1'b0;
        end else begin
            hop_done     <= hop_count == 0;
            slot_last[0] <= slot_fill[0] == 12'(POINTS - 1);
            slot_last[1] <= slot_fill[1] == 12'(POINTS - 1);
        end
    end

`ifndef SYNTHESIS
    // the registered full test relies on spaced outputs
    logic previous_valid;
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            previous_valid <= 1'b0;
        end else begin
            if (previous_valid && in_valid) $error("ssa_frame_ring: outputs in consecutive cycles");
            previous_valid <= in_valid;
        end
    end
`endif

    always_comb begin
        new_sequence = pending_valid && pending_new;
        start_frame = pending_valid && !ring_full && (new_sequence || resync || hop_done);
        write_enable = pending_valid && !ring_full && (!resync || start_frame);
        for (int s = 0; s < 2; s++) begin
            finishing[s] = write_enable && !new_sequence && slot_active[s] && slot_last[s];
        end
        publish = |finishing;
    end

    function automatic logic [12:0] next_position(input logic [12:0] position);
        return position == 13'(DEPTH - 1) ? 13'd0 : position + 13'd1;
    endfunction

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            write_position <= '0;
            complete_count <= '0;
            complete_gray <= '0;
            released_seen <= '0;
            sequence_open <= 1'b0;
            sequence_tuning <= '0;
            sequence_overlap <= 1'b0;
            resync <= 1'b0;
            hop_count <= '0;
            next_slot <= 1'b0;
            overrun <= 1'b0;
            for (int s = 0; s < 2; s++) begin
                slot_active[s] <= 1'b0;
                slot_fill[s] <= '0;
                slot_start[s] <= '0;
                slot_index[s] <= '0;
                slot_saturated[s] <= '0;
                slot_errors[s] <= '0;
            end
        end else begin
            overrun <= 1'b0;
            complete_gray <= 4'(ssa_gray::to_gray({12'd0, complete_count}));

            // take note of one released frame per cycle
            if (released_seen != release_count_sample) released_seen <= released_seen + 4'd1;

            // drop the frames in progress of the old tuning
            if (new_sequence) begin
                sequence_open <= 1'b1;
                sequence_tuning <= pending_tuning;
                sequence_overlap <= pending_overlap;
                resync <= 1'b1;
                slot_active[0] <= 1'b0;
                slot_active[1] <= 1'b0;
            end

            // drop the frames in progress on overrun and wait for space
            if (pending_valid && ring_full && !resync && !new_sequence) begin
                overrun <= 1'b1;
                resync <= 1'b1;
                slot_active[0] <= 1'b0;
                slot_active[1] <= 1'b0;
            end

            if (write_enable) begin
                write_position <= next_position(write_position);
                if (start_frame) begin
                    resync <= 1'b0;
                    hop_count <= (new_sequence ? pending_overlap : sequence_overlap) ? 12'd2047 : 12'd4095;
                    next_slot <= ~next_slot;
                end else begin
                    hop_count <= hop_count - 12'd1;
                end

                for (int s = 0; s < 2; s++) begin
                    if (start_frame && next_slot == 1'(s)) begin
                        slot_active[s] <= 1'b1;
                        slot_start[s] <= write_position;
                        slot_index[s] <= pending_index;
                        slot_fill[s] <= 12'd1;
                        slot_saturated[s] <= 13'(pending_saturated);
                        slot_errors[s] <= 13'(pending_error);
                    end else if (new_sequence || finishing[s]) begin
                        slot_active[s] <= 1'b0;
                    end else if (slot_active[s]) begin
                        slot_fill[s] <= slot_fill[s] + 12'd1;
                        slot_saturated[s] <= slot_saturated[s] + 13'(pending_saturated);
                        slot_errors[s] <= slot_errors[s] + 13'(pending_error);
                    end
                end

                if (publish) complete_count <= complete_count + 4'd1;
            end
        end
    end

    // publish the tag of a frame as its last sample is written
    always_ff @(posedge clk_sample) begin
        for (int s = 0; s < 2; s++) begin
            if (finishing[s]) begin
                entries[complete_count[1:0]].start <= slot_start[s];
                entries[complete_count[1:0]].tag <= '{
                    channel: 3'(CHANNEL),
                    tuning: sequence_tuning,
                    first_index: slot_index[s],
                    saturated: slot_saturated[s] + 13'(pending_saturated),
                    errors: slot_errors[s] + 13'(pending_error)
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
    // a fabric register, because its clock-to-output and the 12-way depth
    // mux leave no room for logic behind them at 90 MHz.
    logic [13:0] read_sum;
    logic [12:0] read_position;
    logic [35:0] read_word;
    logic [35:0] read_data;

    assign read_sum = {1'b0, oldest.start} + {2'b0, read_address};
    assign read_position = read_sum >= 14'(DEPTH) ? 13'(read_sum - 14'(DEPTH)) : read_sum[12:0];

    always_ff @(posedge clk_core) begin
        if (read_enable) read_word <= memory[read_position];
        read_data <= read_word;
    end

    assign read_i = read_data[35:18];
    assign read_q = read_data[17:0];

endmodule
