// FFT frame arbiter and ring reader

module ssa_fft_reader
    import ssa_pkg::*;
#(
    parameter int SETTLE = 9,
    parameter int LEAD = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        abort,

    input  logic [7:0]  ring_ready,
    input  frame_tag_t  ring_tag [8],
    input  logic [7:0]  current_tuning [8],
    input  logic [7:0]  epoch,
    output logic [7:0]  ring_read_enable,
    output logic [11:0] ring_read_address,
    output logic [7:0]  ring_release,

    input  logic        hold,
    input  logic        flush,
    output logic        advance,
    output logic [LEAD-1:0] advance_soon,

    output logic        slot_write,
    output logic [1:0]  slot_index,
    output logic        slot_valid,
    output core_tag_t   slot_tag,

    output logic        busy
);

    typedef enum logic [1:0] {
        IDLE,
        CHECK,
        PICKED,
        READING
    } state_t;

    state_t      state;
    logic [2:0]  channel;
    logic [7:0]  channel_onehot;
    logic [2:0]  last_channel;
    logic [11:0] position;
    logic [1:0]  slot;
    logic [3:0]  settle;
    logic        release_pending;
    logic [7:0]  release_onehot;

    // copy the inputs of every channel
    logic [7:0] ready_seen;
    logic [7:0] match_seen;
    logic [7:0] tuning_seen [8];

    always_ff @(posedge clk) begin
        ready_seen <= ring_ready;
        for (int c = 0; c < 8; c++) tuning_seen[c] <= current_tuning[c];
    end

    // Copy each tag whole before the field is taken, because Icarus fails
    // on a field of an element of the tag array.
    for (genvar c = 0; c < 8; c++) begin : compare
        /* verilator lint_off UNUSEDSIGNAL */
        frame_tag_t tag;
        /* verilator lint_on UNUSEDSIGNAL */

        assign tag = ring_tag[c];

        always_ff @(posedge clk) match_seen[c] <= tag.tuning == current_tuning[c];
    end

    // round robin from the channel after the last one served
    logic       candidate_valid;
    logic [2:0] candidate;

    always_ff @(posedge clk) begin
        candidate_valid <= 1'b0;
        candidate <= last_channel;
        for (int i = 8; i >= 1; i--) begin
            if (ready_seen[last_channel + 3'(i)]) begin
                candidate_valid <= 1'b1;
                candidate <= last_channel + 3'(i);
            end
        end
    end

    // retune of the picked channel at the last edge
    logic [7:0] retuned_now;
    logic       retune_picked;
    logic       ready_picked;

    always_comb begin
        for (int c = 0; c < 8; c++) retuned_now[c] = current_tuning[c] != tuning_seen[c];
    end

    assign retune_picked = (retuned_now & channel_onehot) != '0;
    assign ready_picked = (ring_ready & channel_onehot) != '0;

    // The start is decided in PICKED a cycle before it is used, from copies
    // that are up to three edges old. Cancel it in the cycle of use on any
    // event since the copies, so that no frame of a voided epoch or an old
    // tuning starts.
    logic       tuning_match;
    logic       channel_ready;
    logic       retuned;
    logic       start_ahead;
    logic       launch;
    logic       cancel;
    logic       position_zero;
    logic       position_last;
    logic       start;
    logic       step;
    logic       last_read;

    assign launch = state == PICKED && start_ahead && position_zero;
    assign cancel = abort || !ready_picked || retuned || retune_picked;
    assign start = launch && !cancel;

    // A started slot always runs to its end so that every block of every
    // stage stays inside one slot. Step on the launch, cancelled or not, so
    // that the cancel reaches only the strobes, the slot flag and the state.
    // A cancelled launch leaves a filler slot behind.
    assign step = !hold && (state == READING || launch || !position_zero
                            || (state == IDLE && settle == 4'd0 && !candidate_valid && flush));
    assign last_read = step && state == READING && position_last;

    // Take the tag a cycle after the compare. A ring changes its oldest tag
    // only at a release, which waits for this frame, or at a reset of its
    // crossing, which cancels the start.
    frame_tag_t picked_tag;

    always_ff @(posedge clk) begin
        if (state == CHECK) picked_tag <= ring_tag[channel];
    end

    // arbitration and reading
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            channel <= '0;
            channel_onehot <= 8'd1;
            last_channel <= 3'd7;
            settle <= 4'(SETTLE);
            tuning_match <= 1'b0;
            channel_ready <= 1'b0;
            retuned <= 1'b0;
            start_ahead <= 1'b0;
            release_pending <= 1'b0;
            release_onehot <= '0;
        end else if (abort) begin
            state <= IDLE;
            settle <= 4'(SETTLE);
            start_ahead <= 1'b0;
            release_pending <= 1'b0;
            release_onehot <= '0;
        end else begin
            release_onehot <= release_pending ? channel_onehot : '0;
            release_pending <= 1'b0;
            if (settle != 4'd0) settle <= settle - 4'd1;
            retuned <= state != IDLE && (retuned || retune_picked);

            case (state)
                IDLE: begin
                    if (settle == 4'd0 && candidate_valid) begin
                        channel <= candidate;
                        channel_onehot <= 8'd1 << candidate;
                        state <= CHECK;
                    end
                end

                CHECK: begin
                    tuning_match <= (match_seen & channel_onehot) != '0;
                    channel_ready <= (ready_seen & channel_onehot) != '0;
                    state <= PICKED;
                end

                PICKED: begin
                    if (!start_ahead) begin
                        if (!channel_ready) begin
                            settle <= 4'(SETTLE);
                            state <= IDLE;
                        end else if (!tuning_match) begin
                            release_onehot <= channel_onehot;
                            last_channel <= channel;
                            settle <= 4'(SETTLE);
                            state <= IDLE;
                        end else begin
                            start_ahead <= 1'b1;
                        end
                    end else if (cancel) begin
                        start_ahead <= 1'b0;
                        settle <= 4'(SETTLE);
                        state <= IDLE;
                    end else if (start && step) begin
                        start_ahead <= 1'b0;
                        state <= READING;
                    end
                end

                default: begin
                    // release one cycle after the last read strobe
                    if (last_read) begin
                        release_pending <= 1'b1;
                        last_channel <= channel;
                        settle <= 4'(SETTLE);
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign ring_release = release_onehot;

    // ring reads, and the step delayed to its data
    logic [LEAD-1:0] ahead;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            ring_read_enable <= '0;
            ring_read_address <= '0;
            position <= '0;
            position_zero <= 1'b1;
            position_last <= 1'b0;
            slot <= '0;
            ahead <= '0;
            advance <= 1'b0;
        end else if (abort) begin
            ring_read_enable <= '0;
            position <= '0;
            position_zero <= 1'b1;
            position_last <= 1'b0;
            slot <= '0;
            ahead <= '0;
            advance <= 1'b0;
        end else begin
            ring_read_enable <= step && (state == READING || start) ? channel_onehot : '0;
            ring_read_address <= position;
            ahead <= {ahead[LEAD-2:0], step};
            advance <= ahead[LEAD-1];
            if (step) begin
                position <= position + 12'd1;
                position_zero <= position_last;
                position_last <= position == 12'd4094;
                if (position_last) slot <= slot + 2'd1;
            end
        end
    end

    assign advance_soon = ahead;

    // describe each slot as it starts
    assign slot_write = step && position_zero;
    assign slot_index = slot;
    assign slot_valid = start;
    assign slot_tag = {epoch, picked_tag};

    assign busy = state != IDLE || release_pending || release_onehot != '0 || flush;

`ifndef SYNTHESIS
    // check each start against the inputs of its own cycle
    logic [7:0] tuning_before [8];

    always @(posedge clk) begin
        for (int c = 0; c < 8; c++) tuning_before[c] <= current_tuning[c];
    end

    always @(posedge clk) begin
        if (!rst && start && step) begin
            assert (ring_ready[channel]) else $error("read started on channel %0d with its crossing disabled", channel);
            assert (current_tuning[channel] == tuning_before[channel])
                else $error("read started on channel %0d in the cycle after its tuning changed", channel);
            assert (picked_tag.tuning == current_tuning[channel])
                else $error("read started on channel %0d with a frame of tuning %0d, current %0d",
                            channel, picked_tag.tuning, current_tuning[channel]);
            assert (!abort) else $error("read started in an abort cycle");
        end
    end
`endif

endmodule
