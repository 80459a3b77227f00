// Spur records waiting for the spur list

module ssa_disc_records (
    input  logic clk,
    input  logic rst,

    // declared spurs of the average being judged
    input  logic        push_valid,
    input  logic        push_slot,
    input  logic [11:0] push_bin,
    input  ssa_pkg::power_t push_peak,
    input  logic [98:0] push_sum,
    input  logic [6:0]  push_count,
    output logic        busy,
    output logic [7:0]  free,

    // release or drop them when the average is resolved
    input  logic        commit,
    input  logic        discard,
    input  logic [6:0]  commit_records,
    input  logic        context_slot,
    input  logic [2:0]  context_channel,
    input  logic [7:0]  context_tuning,
    input  logic [31:0] context_offset,
    input  logic [2:0]  context_decimation,
    input  logic [7:0]  context_average,
    input  logic [47:0] context_first_index,
    input  logic [9:0]  context_candidate,
    output logic [7:0]  pending,
    output logic [7:0]  slot_pending [2],

    // spur list port
    output logic        record_valid,
    input  logic        record_ready,
    output logic [2:0]  record_channel,
    output logic [7:0]  record_tuning,
    output logic [31:0] record_offset,
    output logic [2:0]  record_decimation,
    output logic [11:0] record_bin,
    output ssa_pkg::power_t record_peak,
    output ssa_pkg::power_t record_floor,
    output logic [7:0]  record_average,
    output logic [47:0] record_first_index,
    output logic [9:0]  record_candidate
);

    import ssa_pkg::*;

    // A record takes three 72-bit rows of a four-row slot, 128 slots in all.
    // Two rows are not enough for the 155 bits.
    logic [71:0] row_memory [512];
    logic [71:0] row_read;
    logic [8:0]  read_row;
    logic        write_row_enable;
    logic [8:0]  write_row;
    logic [71:0] write_row_data;

    always_ff @(posedge clk) begin
        row_read <= row_memory[read_row];
        if (write_row_enable) row_memory[write_row] <= write_row_data;
    end

    // write a pushed record over three cycles
    logic [215:0] push_word;
    logic [1:0]   push_phase;
    logic [7:0]   tentative;
    logic [7:0]   committed;
    logic [7:0]   head;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            push_phase <= '0;
        end else if (push_valid) begin
            push_phase <= 2'd1;
        end else if (push_phase != '0) begin
            push_phase <= push_phase == 2'd3 ? 2'd0 : push_phase + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (push_valid) push_word <= {61'd0, push_slot, push_count, push_bin, push_peak, push_sum};
        else            push_word <= push_word >> 72;
    end

    assign write_row_enable = push_phase != '0;
    assign write_row        = {tentative[6:0] - 7'd1, 2'(push_phase - 2'd1)};
    assign write_row_data   = push_word[71:0];
    assign busy             = push_valid || push_phase != '0;
    assign free             = 8'd128 - (tentative - head);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            tentative <= '0;
            committed <= '0;
        end else if (commit) begin
            committed <= tentative;
        end else if (discard) begin
            tentative <= committed;
        end else if (push_valid) begin
            tentative <= tentative + 1'b1;
        end
    end

    // context of the averages whose records are in the buffer
    typedef struct packed {
        logic [2:0]  channel;
        logic [7:0]  tuning;
        logic [31:0] offset;
        logic [2:0]  decimation;
        logic [7:0]  average;
        logic [47:0] first_index;
        logic [9:0]  candidate;
    } context_t;

    context_t slot_context [2];

    always_ff @(posedge clk) begin
        for (int slot = 0; slot < 2; slot++) begin
            if (commit && context_slot == 1'(slot)) begin
                slot_context[slot] <= '{channel: context_channel, tuning: context_tuning, offset: context_offset,
                                        decimation: context_decimation, average: context_average,
                                        first_index: context_first_index, candidate: context_candidate};
            end
        end
    end

    // drain: read the rows, divide, offer the record
    typedef enum logic [2:0] {IDLE, READ, LOAD, DIVIDE, OFFER} drain_state_t;

    drain_state_t state;
    logic [1:0]   row_count;
    logic [215:0] record_word;
    logic         divide_done;
    power_t       quotient;
    logic         accepted;
    logic         record_slot;

    assign read_row = {head[6:0], row_count};
    assign accepted = record_valid && record_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state     <= IDLE;
            row_count <= '0;
            head      <= '0;
        end else begin
            case (state)
                IDLE: if (head != committed) begin
                    state     <= READ;
                    row_count <= '0;
                end
                READ: begin
                    row_count <= row_count + 1'b1;
                    if (row_count == 2'd3) state <= LOAD;
                end
                LOAD:   state <= DIVIDE;
                DIVIDE: if (divide_done) state <= OFFER;
                OFFER: if (record_ready) begin
                    state <= IDLE;
                    head  <= head + 1'b1;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // rows arrive one cycle after their address
    always_ff @(posedge clk) begin
        if (state == READ && row_count != '0) record_word <= {row_read, record_word[215:72]};
    end

    ssa_disc_divide divide (
        .clk      (clk),
        .rst      (rst),
        .start    (state == LOAD),
        .dividend (record_word[98:0]),
        .divisor  (record_word[153:147]),
        .done     (divide_done),
        .quotient (quotient)
    );

    assign record_slot        = record_word[154];
    assign record_valid       = state == OFFER;
    assign record_channel     = slot_context[record_slot].channel;
    assign record_tuning      = slot_context[record_slot].tuning;
    assign record_offset      = slot_context[record_slot].offset;
    assign record_decimation  = slot_context[record_slot].decimation;
    assign record_bin         = record_word[146:135];
    assign record_peak        = record_word[134:99];
    assign record_floor       = quotient;
    assign record_average     = slot_context[record_slot].average;
    assign record_first_index = slot_context[record_slot].first_index;
    assign record_candidate   = slot_context[record_slot].candidate;

    // Form every count that a commit and a taken record can give from
    // registers alone, and let commit and record_ready only choose among
    // them. Both arrive late in their cycle: a retune in that cycle still
    // cancels the release, and the spur list decides its ready from its own
    // count.
    logic [7:0] pending_drained;
    logic [7:0] pending_added;
    logic [7:0] pending_both;
    logic [7:0] slot_drained [2];
    logic [7:0] slot_added [2];
    logic [7:0] slot_both [2];

    always_comb begin
        pending_drained = pending - 8'd1;
        pending_added   = pending + 8'(commit_records);
        pending_both    = pending_added - 8'd1;
        for (int slot = 0; slot < 2; slot++) begin
            slot_drained[slot] = slot_pending[slot] - 8'd1;
            slot_added[slot]   = slot_pending[slot] + 8'(commit_records);
            slot_both[slot]    = slot_added[slot] - 8'd1;
        end
    end

    // committed records not yet taken by the spur list
    logic       offering;
    logic [1:0] slot_drain;
    logic [1:0] slot_committed;

    assign offering = state == OFFER;

    always_comb begin
        for (int slot = 0; slot < 2; slot++) begin
            slot_drain[slot]     = offering && record_ready && record_slot == 1'(slot);
            slot_committed[slot] = commit && context_slot == 1'(slot);
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending      <= '0;
            slot_pending <= '{default: '0};
        end else begin
            case ({commit, accepted})
                2'b01:   pending <= pending_drained;
                2'b10:   pending <= pending_added;
                2'b11:   pending <= pending_both;
                default: pending <= pending;
            endcase
            for (int slot = 0; slot < 2; slot++) begin
                case ({slot_committed[slot], slot_drain[slot]})
                    2'b01:   slot_pending[slot] <= slot_drained[slot];
                    2'b10:   slot_pending[slot] <= slot_added[slot];
                    2'b11:   slot_pending[slot] <= slot_both[slot];
                    default: slot_pending[slot] <= slot_pending[slot];
                endcase
            end
        end
    end

endmodule
