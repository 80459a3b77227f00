// FFT reorder buffer and bin stream

module ssa_fft_output
    import ssa_pkg::*;
#(
    parameter logic [11:0] WRITE_LABEL_START = 12'd0,
    parameter logic [1:0]  WRITE_SLOT_START = 2'd2,
    parameter int          LEAD = 4
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        restart,

    input  logic        advance,
    input  logic [LEAD-1:0] advance_soon,
    input  logic [35:0] word,

    input  logic        slot_write,
    input  logic [1:0]  slot_index,
    input  logic        slot_valid,
    input  core_tag_t   slot_tag,

    output logic        hold,
    output logic        flush,
    output logic        busy,

    output logic        bin_valid,
    input  logic        bin_ready,
    output logic [11:0] bin_index,
    output power_t      bin_power,
    output logic        bin_first,
    output logic        bin_last,
    output core_tag_t   bin_tag
);

    // Frames take turns through one buffer. A frame of phase j is read at
    // f^j(t) and written at f^(j+3)(m), with f(x) = bitrev(x) ^ 1 and f^4 the
    // identity, so output m of the next frame lands where bin m was read.
    function automatic logic [11:0] permute(input logic [1:0] phase, input logic [11:0] value);
        logic [11:0] reversed;
        for (int i = 0; i < 12; i++) reversed[i] = value[11-i];
        case (phase)
            2'd0: return value;
            2'd1: return reversed ^ 12'h001;
            2'd2: return value ^ 12'h801;
            default: return reversed ^ 12'h800;
        endcase
    endfunction

    // slot descriptors, written by the reader as each slot starts
    logic [3:0] slot_live;
    core_tag_t  slot_tags [4];

    // writer, in label order of the pipeline output
    logic [11:0] write_label;
    logic [1:0]  write_slot;
    logic [1:0]  write_phase;
    logic        write_enable;
    logic        write_done;
    logic        last_label_next;

    assign write_enable = advance && slot_live[write_slot];

    // Register the end of a frame's writes, decided a cycle early from the
    // enable's lookahead, so that the slot lookup stays off the wide clock
    // enables it drives. The reader never marks the writer's own slot, so
    // that slot's state cannot change in between.
    assign last_label_next = advance ? write_label == 12'd4094 : write_label == 12'd4095;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_done <= 1'b0;
        end else begin
            write_done <= !restart && advance_soon[LEAD-1] && slot_live[write_slot] && last_label_next;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_label <= WRITE_LABEL_START;
            write_slot <= WRITE_SLOT_START;
            write_phase <= '0;
            slot_live <= '0;
        end else if (restart) begin
            write_label <= WRITE_LABEL_START;
            write_slot <= WRITE_SLOT_START;
            write_phase <= '0;
            slot_live <= '0;
        end else begin
            if (advance) begin
                write_label <= write_label + 12'd1;
                if (write_label == 12'd4095) write_slot <= write_slot + 2'd1;
            end
            if (write_done) begin
                write_phase <= write_phase + 2'd1;
                slot_live[write_slot] <= 1'b0;
            end
            if (slot_write) slot_live[slot_index] <= slot_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (slot_write) slot_tags[slot_index] <= slot_tag;
    end

    assign flush = slot_live != '0;

    // buffer
    (* no_rw_check *) logic [35:0] buffer [4096];
    logic [35:0] read_word;
    logic [11:0] read_address;
    logic        read_issue;

    // The write port is registered to keep the block RAM enables apart from
    // the control logic. A frame is read two cycles after it is full at the
    // earliest, so its last word is in place by then.
    logic        buffer_write;
    logic [11:0] buffer_address;
    logic [35:0] buffer_data;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            buffer_write <= 1'b0;
        end else begin
            buffer_write <= write_enable;
        end
    end

    always_ff @(posedge clk) begin
        buffer_address <= permute(write_phase + 2'd3, write_label);
        buffer_data <= word;
        if (buffer_write) buffer[buffer_address] <= buffer_data;
        if (read_issue) read_word <= buffer[read_address];
    end

    // frame waiting to be read, and the frame being read
    logic        full;
    logic [1:0]  full_phase;
    core_tag_t   full_tag;
    logic        draining;
    logic [12:0] drain_count;
    logic [1:0]  drain_phase;
    logic        in_flight;
    logic [11:0] flight_index;
    logic [2:0]  fifo_count;
    logic        drain_start;

    assign drain_start = full && !draining && !in_flight && fifo_count == 3'd0;
    assign read_issue = draining && {1'b0, fifo_count} + {3'd0, in_flight} < 4'd4;
    assign read_address = permute(drain_phase, drain_count[11:0]);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            full <= 1'b0;
            full_phase <= '0;
            draining <= 1'b0;
            drain_count <= '0;
            drain_phase <= '0;
            in_flight <= 1'b0;
            flight_index <= '0;
        end else if (restart) begin
            full <= 1'b0;
            draining <= 1'b0;
            drain_count <= '0;
            in_flight <= 1'b0;
        end else begin
            if (write_done) begin
                full <= 1'b1;
                full_phase <= write_phase;
            end else if (drain_start) begin
                full <= 1'b0;
            end

            if (drain_start) begin
                draining <= 1'b1;
                drain_count <= '0;
                drain_phase <= full_phase;
            end else if (read_issue) begin
                drain_count <= drain_count + 13'd1;
                if (drain_count == 13'd4095) draining <= 1'b0;
            end

            in_flight <= read_issue;
            if (read_issue) flight_index <= drain_count[11:0];
        end
    end

    always_ff @(posedge clk) begin
        if (write_done) full_tag <= slot_tags[write_slot];
        if (drain_start) bin_tag <= full_tag;
    end

    // The step of the next cycle decides the write of the label that follows
    // every step still on its way to the pipeline enable, and this cycle's
    // step if there is one. Both answers are prepared here from the present
    // state, which can only be more cautious than the state they are used
    // in, and the step of this cycle picks one.
    logic [2:0]  committed;
    logic [1:0]  hold_if;

    // count the steps not yet written, from last cycle's count
    if (LEAD > 5) begin : lead_check
        $error("LEAD %0d overflows the three-bit step count", LEAD);
    end

    logic [2:0]  pending;
    logic [2:0]  soon_total;

    always_comb begin
        soon_total = '0;
        for (int k = 0; k < LEAD; k++) soon_total += 3'(advance_soon[k]);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pending <= '0;
        end else if (restart) begin
            pending <= '0;
        end else begin
            pending <= soon_total;
        end
    end

    assign committed = pending + {2'd0, advance_soon[0]};

    for (genvar s = 0; s < 2; s++) begin : lookahead
        logic [12:0] ahead_label;
        logic        ahead_next;
        logic [1:0]  ahead_slot;
        logic        room;

        assign ahead_label = {1'b0, write_label} + 13'(committed + 3'(s));
        assign ahead_next = ahead_label[12];
        assign ahead_slot = write_slot + {1'b0, ahead_next};
        assign room = !full && (!draining || {1'b0, ahead_label[11:0]} < drain_count)
                      && !(ahead_next && slot_live[write_slot]);
        assign hold_if[s] = slot_live[ahead_slot] && !room;
    end

    logic [1:0] hold_next;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            hold_next <= '1;
        end else begin
            hold_next <= hold_if;
        end
    end

    assign hold = advance_soon[0] ? hold_next[1] : hold_next[0];

    // bin FIFO
    logic [47:0] fifo [4];
    logic [1:0]  fifo_head;
    logic [1:0]  fifo_tail;
    logic        pop;

    assign pop = bin_valid && bin_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            fifo_head <= '0;
            fifo_tail <= '0;
            fifo_count <= '0;
        end else if (restart) begin
            fifo_head <= '0;
            fifo_tail <= '0;
            fifo_count <= '0;
        end else begin
            if (in_flight) fifo_tail <= fifo_tail + 2'd1;
            if (pop) fifo_head <= fifo_head + 2'd1;
            fifo_count <= fifo_count + {2'd0, in_flight} - {2'd0, pop};
        end
    end

    always_ff @(posedge clk) begin
        if (in_flight) fifo[fifo_tail] <= {flight_index, read_word};
    end

    // Offer no bin in an abort cycle, so that the averaging unit never
    // takes a word of a dropped frame, not even a first bin.
    assign bin_valid = fifo_count != 3'd0 && !restart;
    assign bin_index = fifo[fifo_head][47:36];
    assign bin_power = fifo[fifo_head][35:0];
    assign bin_first = bin_index == 12'd0;
    assign bin_last = bin_index == 12'd4095;

    assign busy = full || draining || in_flight || fifo_count != 3'd0;

endmodule
