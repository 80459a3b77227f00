// FFT frame arbiter and ring reader

module ssa_fft_reader
    import ssa_pkg::*;
#(
    parameter int SETTLE = 7,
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
    logic [2:0]  last_channel;
    logic [11:0] position;
    logic [1:0]  slot;
    logic [2:0]  settle;
    logic        release_pending;
    logic [7:0]  release_onehot;
    logic [7:0]  channel_onehot;

    assign channel_onehot = 8'd1 << channel;

    // round robin from the channel after the last one served
    logic       candidate_valid;
    logic [2:0] candidate;

    always_comb begin
        candidate_valid = 1'b0;
        candidate = last_channel;
        for (int i = 8; i >= 1; i--) begin
            if (ring_ready[last_channel + 3'(i)]) begin
                candidate_valid = 1'b1;
                candidate = last_channel + 3'(i);
            end
        end
    end

    // The picked channel is compared one cycle later, in CHECK, to keep the
    // tag multiplexer out of the step logic.
    logic tuning_match;
    logic channel_ready;
    logic position_zero;
    logic position_last;
    logic start;
    logic step;
    logic last_read;

    frame_tag_t picked_tag;

    assign picked_tag = ring_tag[channel];

    always_ff @(posedge clk) begin
        tuning_match <= picked_tag.tuning == current_tuning[channel];
        channel_ready <= ring_ready[channel];
    end

    // A started slot always runs to its end so that every block of every
    // stage stays inside one slot.
    assign start = state == PICKED && channel_ready && tuning_match && position_zero;
    assign step = !hold && (state == READING || start || !position_zero
                            || (state == IDLE && settle == 3'd0 && !candidate_valid && flush));
    assign last_read = step && state == READING && position_last;

    // arbitration and reading
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state <= IDLE;
            channel <= '0;
            last_channel <= 3'd7;
            settle <= 3'(SETTLE);
            release_pending <= 1'b0;
            release_onehot <= '0;
        end else if (abort) begin
            state <= IDLE;
            settle <= 3'(SETTLE);
            release_pending <= 1'b0;
            release_onehot <= '0;
        end else begin
            release_onehot <= release_pending ? channel_onehot : '0;
            release_pending <= 1'b0;
            if (settle != 3'd0) settle <= settle - 3'd1;

            case (state)
                IDLE: begin
                    if (settle == 3'd0 && candidate_valid) begin
                        channel <= candidate;
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    state <= PICKED;
                end
                PICKED: begin
                    if (!channel_ready) begin
                        state <= IDLE;
                    end else if (!tuning_match) begin
                        release_onehot <= channel_onehot;
                        last_channel <= channel;
                        settle <= 3'(SETTLE);
                        state <= IDLE;
                    end else if (start && step) begin
                        state <= READING;
                    end
                end
                default: begin
                    // release one cycle after the last read strobe
                    if (last_read) begin
                        release_pending <= 1'b1;
                        last_channel <= channel;
                        settle <= 3'(SETTLE);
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

endmodule
