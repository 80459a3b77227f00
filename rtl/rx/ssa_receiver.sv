// Receiver

module ssa_receiver #(
    parameter int HALF_UI_TAPS = 50
) (
    input  logic            clk_sample,
    input  logic            rst_sample,

    input  logic [4:0][3:0] lane_bits,
    output logic [4:0]      delay_load_n,
    output logic [4:0]      delay_move,
    output logic [4:0]      delay_direction,
    input  logic [4:0]      delay_limit,

    output logic            sample_strobe,
    output logic [23:0]     sample_phase,
    output logic            sample_error,
    output logic            sample_locked,
    output logic [47:0]     sample_index,

    input  logic            register_request,
    input  logic            register_write,
    input  logic [11:0]     register_address,
    /* verilator lint_off UNUSEDSIGNAL */
    // only bit 0 of a write is defined in this register map
    input  logic [31:0]     register_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            register_ready,
    output logic            register_error,
    output logic [31:0]     register_read_data
);

    localparam int DATA_LANES = 4;
    localparam int FRAME = 4;
    localparam logic [7:0] FRAME_PATTERN = 8'hF0;
    localparam int SETTLE_SLOTS = 6;
    localparam int LOCK_WORDS = 64;
    localparam int LOSS_WORDS = 4;
    localparam logic [6:0] LAST_TAP = 7'd127;

    typedef enum logic [2:0] {
        LOAD,
        FRAME_SEARCH,
        SLIP_SEARCH,
        SCAN,
        APPLY,
        TRACK
    } train_state_t;

    // CRC-4 with x^4 + x + 1, bit 31 first
    function automatic logic [3:0] crc4(input logic [27:0] bits);
        logic [3:0] state;
        logic feedback;
        state = 4'd0;
        for (int i = 27; i >= 0; i--) begin
            feedback = state[3] ^ bits[i];
            state = {state[2:0], 1'b0} ^ (feedback ? 4'b0011 : 4'b0000);
        end
        return state;
    endfunction

    // column masks of the CRC
    // The CRC is linear, so each check bit is a flat XOR of the word bits
    // that its mask selects. The shift loop alone mapped to a chain of eight
    // LUTs from the word to the check.
    function automatic logic [3:0][27:0] crc4_columns();
        logic [3:0][27:0] columns;
        logic [3:0] column;
        for (int i = 0; i < 28; i++) begin
            column = crc4(28'd1 << i);
            for (int j = 0; j < 4; j++) columns[j][i] = column[j];
        end
        return columns;
    endfunction

    localparam logic [3:0][27:0] CRC_COLUMNS = crc4_columns();

    // Map an odometer digit to a slip of 0, +1, -1, +2 or -2 bits
    function automatic logic [2:0] slip_of(input logic [2:0] digit);
        case (digit)
            3'd1:    return 3'sd1;
            3'd2:    return -3'sd1;
            3'd3:    return 3'sd2;
            3'd4:    return -3'sd2;
            default: return 3'sd0;
        endcase
    endfunction

    // Carry into a digit once every lower digit is at its last value
    function automatic logic slip_carry_of(input logic [DATA_LANES-1:0][2:0] digits, input int upto);
        logic carry;
        carry = 1'b1;
        for (int lane = 0; lane < DATA_LANES; lane++)
            if (lane < upto && digits[lane] != 3'd4) carry = 1'b0;
        return carry;
    endfunction

    // Toggle the slot phase
    logic tick;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) tick <= 1'b1;
        else tick <= ~tick;
    end

    // Shift in each lane's bits, oldest at the top
    logic [4:0][18:0] history;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) history <= '0;
        else for (int lane = 0; lane < 5; lane++)
            history[lane] <= {history[lane][14:0], lane_bits[lane]};
    end

    // Place each data lane's window, older bits for a positive slip
    logic [4:0] frame_position;
    logic [DATA_LANES-1:0][2:0] slip_digit;
    logic [DATA_LANES-1:0][4:0] lane_position;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) lane_position <= '0;
        else for (int lane = 0; lane < DATA_LANES; lane++)
            lane_position[lane] <= frame_position + {{2{slip_of(slip_digit[lane])[2]}}, slip_of(slip_digit[lane])};
    end

    // Select the word and look for the frame pattern
    logic [31:0] word;
    logic [7:0]  frame_byte;
    logic [7:0]  frame_match;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            word <= '0;
            frame_byte <= '0;
            frame_match <= '0;
        end else if (tick) begin
            for (int lane = 0; lane < DATA_LANES; lane++)
                word[31 - 8 * lane -: 8] <= history[lane][lane_position[lane] +: 8];
            frame_byte <= history[FRAME][frame_position +: 8];
            for (int offset = 0; offset < 8; offset++)
                frame_match[offset] <= history[FRAME][offset + 2 +: 8] == FRAME_PATTERN;
        end
    end

    // Check the word
    logic [31:0] raw_word;
    logic        check_ok;
    logic        frame_ok;
    logic [7:0]  frame_seen;
    logic [3:0]  tag;
    logic [23:0] phase;

    logic [3:0]  syndrome;

    // Form the check syndrome between ticks, because the word is held for two cycles
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) syndrome <= '0;
        else if (!tick)
            for (int j = 0; j < 4; j++) syndrome[j] <= ^(word[31:4] & CRC_COLUMNS[j]) ^ word[j];
    end

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            raw_word <= '0;
            check_ok <= 1'b0;
            frame_ok <= 1'b0;
            frame_seen <= '0;
        end else if (tick) begin
            raw_word <= word;
            check_ok <= syndrome == 4'd0;
            frame_ok <= frame_byte == FRAME_PATTERN;
            frame_seen <= frame_match;
        end
    end

    assign tag = raw_word[7:4];
    assign phase = raw_word[31:8];

    // Training state
    train_state_t state;
    logic [2:0]  settle;
    logic [4:0]  run;
    logic [7:0]  slot_count;
    logic [2:0]  attempts;
    logic        scanned;
    logic [2:0]  scan_lane;
    logic [2:0]  scan_checks;
    logic [7:0]  last_seen;
    logic [3:0]  trial_tag;
    logic        have_trial_tag;
    logic [4:0][6:0] tap;
    logic [4:0][6:0] target;
    logic [4:0][6:0] scan_start;
    logic [4:0][6:0] scan_edge;
    logic [4:0][6:0] centre;
    logic [4:0]  move_needed;
    logic        mover_busy;
    logic        retrain;

    // Lock state
    logic        locked;
    logic        have_tag;
    logic [3:0]  last_tag;
    logic [5:0]  good_run;
    logic [63:0] bad_history;
    logic [2:0]  bad_total;
    logic [23:0] last_good_phase;
    logic [7:0]  lock_count;
    logic [7:0]  loss_count;
    logic [15:0] bad_words;

    logic       trial_good;
    logic       word_good;
    logic [2:0] bad_total_next;
    logic       frame_steady;
    logic [2:0] seen_offset;
    logic [6:0] scan_tap;
    logic [6:0] scan_centre;
    logic [6:0] next_tap;
    logic       frame_room;
    logic       data_room;
    logic [DATA_LANES:0] slip_carry;
    logic       restart_request;
    logic       history_step;
    logic       history_clear;

    assign mover_busy = move_needed != '0;

    // Every input below changes only on a slot tick, so these terms are
    // registered in the cycle between ticks to keep them off the state
    // machine's paths.
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            move_needed <= '0;
            delay_direction <= '0;
            trial_good <= 1'b0;
            word_good <= 1'b0;
            bad_total_next <= '0;
            frame_steady <= 1'b0;
            seen_offset <= '0;
            scan_tap <= '0;
            scan_centre <= '0;
            next_tap <= '0;
            frame_room <= 1'b0;
            data_room <= 1'b0;
            slip_carry <= '0;
        end else if (!tick) begin
            // Decide each lane's step and its direction together. DIRECTION
            // must not change while MOVE is high, so a step that turns the line
            // round waits a slot rather than going the old way.
            for (int lane = 0; lane < 5; lane++) begin
                if (!delay_move[lane]) begin
                    move_needed[lane] <= target[lane] != tap[lane];
                    delay_direction[lane] <= target[lane] < tap[lane];
                end else begin
                    move_needed[lane] <= target[lane] != tap[lane]
                                         && (target[lane] < tap[lane]) == delay_direction[lane];
                end
            end
            trial_good <= check_ok && frame_ok && (!have_trial_tag || tag == trial_tag + 4'd1);
            word_good <= state == TRACK && check_ok && have_tag && tag == last_tag + 4'd1;
            bad_total_next <= bad_total
                              + {2'b00, !(state == TRACK && check_ok && have_tag && tag == last_tag + 4'd1)}
                              - {2'b00, bad_history[63]};
            frame_steady <= frame_seen != 8'd0 && (frame_seen & (frame_seen - 8'd1)) == 8'd0
                            && frame_seen == last_seen;
            for (int offset = 0; offset < 8; offset++)
                if (frame_seen[offset]) seen_offset <= 3'(offset);
            scan_tap <= tap[scan_lane];
            scan_centre <= tap[scan_lane] >= 7'(HALF_UI_TAPS) ? tap[scan_lane] - 7'(HALF_UI_TAPS)
                                                              : tap[scan_lane] + 7'(HALF_UI_TAPS);
            next_tap <= scan_lane == 3'd4 ? tap[4] : tap[scan_lane + 3'd1];
            frame_room <= target[FRAME] <= LAST_TAP - 7'd16;
            data_room <= target[0] <= LAST_TAP - 7'd25;
            slip_carry[0] <= 1'b1;
            for (int lane = 0; lane < DATA_LANES; lane++)
                slip_carry[lane + 1] <= slip_carry_of(slip_digit, lane + 1);
        end
    end

    // Step the bad-word history at the tick from an enable and a clear
    // registered in the cycle before, when every term is already stable. The
    // history is 67 flip-flops that the placer may put far from the state
    // machine. Formed from the state machine's terms at the tick, their
    // enable ran through four LUTs and crossed the device twice.
    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            history_step <= 1'b0;
            history_clear <= 1'b0;
        end else begin
            history_step <= !tick && state == TRACK
                            && (locked || (good_run == 6'(LOCK_WORDS - 1)
                                           && check_ok && have_tag && tag == last_tag + 4'd1));
            history_clear <= !tick && !locked;
        end
    end

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            bad_history <= '0;
            bad_total <= '0;
        end else if (history_step) begin
            if (history_clear) begin
                bad_history <= '0;
                bad_total <= '0;
            end else begin
                bad_history <= {bad_history[62:0], !word_good};
                bad_total <= bad_total_next;
            end
        end
    end

    // Train, track and present samples
    logic retrain_pending;
    logic capture_arm;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        logic restart;
        logic restart_next;
        logic locked_next;
        if (rst_sample) begin
            restart = 1'b0;
            restart_next = 1'b0;
            locked_next = 1'b0;
            restart_request <= 1'b0;
            state <= LOAD;
            delay_load_n <= '0;
            delay_move <= '0;
            settle <= 3'(SETTLE_SLOTS);
            run <= '0;
            slot_count <= '0;
            attempts <= '0;
            scanned <= 1'b0;
            scan_lane <= '0;
            scan_checks <= '0;
            last_seen <= '0;
            trial_tag <= '0;
            have_trial_tag <= 1'b0;
            frame_position <= 5'd2;
            slip_digit <= '0;
            tap <= '0;
            target <= '0;
            scan_start <= '0;
            scan_edge <= '0;
            centre <= '0;
            locked <= 1'b0;
            have_tag <= 1'b0;
            last_tag <= '0;
            good_run <= '0;
            last_good_phase <= '0;
            lock_count <= '0;
            loss_count <= '0;
            bad_words <= '0;
            retrain_pending <= 1'b0;
            sample_strobe <= 1'b0;
            sample_phase <= '0;
            sample_error <= 1'b0;
            sample_locked <= 1'b0;
            sample_index <= '1;
        end else begin
            restart = 1'b0;
            restart_next = 1'b0;
            locked_next = locked;
            sample_strobe <= tick;
            delay_move <= '0;

            if (tick) begin
                // step each lane that is away from its target by one tap
                delay_move <= move_needed;
                for (int lane = 0; lane < 5; lane++)
                    if (move_needed[lane])
                        tap[lane] <= delay_direction[lane] ? tap[lane] - 7'd1 : tap[lane] + 7'd1;

                // A restart decided in one slot is carried out in the next, which
                // keeps the decision off the enables of every register it clears.
                restart = restart_request || retrain_pending;
                retrain_pending <= 1'b0;

                if (state == TRACK) begin
                    // count good words to lock and bad words in the last 64 to lose it
                    have_tag <= 1'b1;
                    last_tag <= tag;
                    if (!locked) begin
                        slot_count <= slot_count + 8'd1;
                        if (!word_good) begin
                            good_run <= '0;
                        end else if (good_run == 6'(LOCK_WORDS - 1)) begin
                            // count no lock that this slot's restart cancels
                            locked_next = 1'b1;
                            if (!restart) lock_count <= lock_count + 8'd1;
                        end else begin
                            good_run <= good_run + 6'd1;
                        end
                        if (slot_count == 8'd255 && !locked_next) restart_next = 1'b1;
                    end else begin
                        if (!word_good && bad_words != '1) bad_words <= bad_words + 16'd1;
                        if (bad_total_next >= 3'(LOSS_WORDS)) begin
                            locked_next = 1'b0;
                            loss_count <= loss_count + 8'd1;
                            restart_next = 1'b1;
                        end
                    end
                end else if (mover_busy) begin
                    settle <= 3'(SETTLE_SLOTS);
                end else if (settle != 3'd0) begin
                    settle <= settle - 3'd1;
                    have_trial_tag <= 1'b0;
                end else begin
                    case (state)
                        LOAD: begin
                            if (delay_load_n == '0) begin
                                delay_load_n <= '1;
                                settle <= 3'(SETTLE_SLOTS);
                            end else begin
                                state <= FRAME_SEARCH;
                                run <= '0;
                                slot_count <= '0;
                                attempts <= '0;
                            end
                        end

                        FRAME_SEARCH: begin
                            slot_count <= slot_count + 8'd1;
                            last_seen <= frame_seen;
                            if (frame_steady) run <= run + 5'd1;
                            else run <= '0;

                            if (run == 5'd15) begin
                                frame_position <= 5'd2 + {2'b00, seen_offset};
                                slip_digit <= '0;
                                state <= SLIP_SEARCH;
                                run <= '0;
                                attempts <= '0;
                                settle <= 3'(SETTLE_SLOTS);
                            end else if (slot_count == 8'd255) begin
                                // move the frame lane 16 taps when no offset holds steady
                                slot_count <= '0;
                                run <= '0;
                                if (attempts == 3'd7 || !frame_room) begin
                                    restart_next = 1'b1;
                                end else begin
                                    target[FRAME] <= target[FRAME] + 7'd16;
                                    attempts <= attempts + 3'd1;
                                end
                            end
                        end

                        SLIP_SEARCH: begin
                            trial_tag <= tag;
                            have_trial_tag <= 1'b1;
                            if (trial_good) begin
                                run <= run + 5'd1;
                                if (run == 5'd15) begin
                                    run <= '0;
                                    if (scanned) begin
                                        state <= TRACK;
                                        slot_count <= '0;
                                        have_tag <= 1'b0;
                                        good_run <= '0;
                                    end else begin
                                        state <= SCAN;
                                        scan_lane <= '0;
                                        scan_checks <= '0;
                                        scan_start <= tap;
                                        scan_lane <= '0;
                                        if (tap[0] != LAST_TAP) target[0] <= tap[0] + 7'd1;
                                        settle <= 3'(SETTLE_SLOTS);
                                    end
                                end
                            end else begin
                                // try the next combination of data lane slips
                                run <= '0;
                                settle <= 3'(SETTLE_SLOTS);
                                for (int lane = 0; lane < DATA_LANES; lane++)
                                    if (slip_carry[lane])
                                        slip_digit[lane] <= slip_digit[lane] == 3'd4 ? 3'd0 : slip_digit[lane] + 3'd1;
                                if (slip_carry[DATA_LANES]) begin
                                    // move the data lanes a quarter bit once every slip has failed
                                    if (attempts == 3'd3 || !data_room) begin
                                        restart_next = 1'b1;
                                    end else begin
                                        attempts <= attempts + 3'd1;
                                        for (int lane = 0; lane < DATA_LANES; lane++)
                                            target[lane] <= target[lane] + 7'd25;
                                    end
                                end
                            end
                        end

                        SCAN: begin
                            // step one lane to more delay until the words fail, then put it back
                            trial_tag <= tag;
                            have_trial_tag <= 1'b1;
                            if (scan_tap == LAST_TAP || !trial_good) begin
                                // Centre the lane half a bit before its edge. Where that is
                                // below tap 0, go half a bit past the edge into the previous
                                // bit, which the slip search then absorbs.
                                scan_edge[scan_lane] <= scan_tap;
                                centre[scan_lane] <= scan_centre;
                                target[scan_lane] <= scan_start[scan_lane];
                                scan_checks <= '0;
                                settle <= 3'(SETTLE_SLOTS);
                                if (scan_lane == 3'd4) begin
                                    state <= APPLY;
                                end else begin
                                    scan_lane <= scan_lane + 3'd1;
                                    if (next_tap != LAST_TAP) target[scan_lane + 3'd1] <= next_tap + 7'd1;
                                end
                            end else if (scan_checks == 3'd7) begin
                                scan_checks <= '0;
                                target[scan_lane] <= scan_tap + 7'd1;
                                settle <= 3'(SETTLE_SLOTS);
                            end else begin
                                scan_checks <= scan_checks + 3'd1;
                            end
                        end

                        APPLY: begin
                            target <= centre;
                            scanned <= 1'b1;
                            state <= FRAME_SEARCH;
                            run <= '0;
                            slot_count <= '0;
                            attempts <= '0;
                            settle <= 3'(SETTLE_SLOTS);
                        end

                        default: restart_next = 1'b1;
                    endcase
                end

                // present the slot's sample
                restart_request <= restart_next && !restart;
                locked <= locked_next && !restart;
                sample_locked <= locked_next && !restart;
                sample_phase <= word_good ? phase : last_good_phase;
                sample_error <= !word_good;
                sample_index <= sample_index + 48'd1;
                if (word_good) last_good_phase <= phase;
            end

            // Keep a train-again request after the slot's clear, so that one
            // arriving in a tick cycle is carried out at the next tick.
            if (retrain) retrain_pending <= 1'b1;

            if (restart) begin
                state <= LOAD;
                delay_load_n <= '0;
                delay_move <= '0;
                settle <= 3'(SETTLE_SLOTS);
                tap <= '0;
                target <= '0;
                slip_digit <= '0;
                scanned <= 1'b0;
                attempts <= '0;
                run <= '0;
                slot_count <= '0;
                locked <= 1'b0;
                have_tag <= 1'b0;
                good_run <= '0;
                last_good_phase <= '0;
            end
        end
    end

    // Capture raw words
    logic        capture_busy;
    logic        capture_done;
    logic [10:0] capture_count;
    logic [31:0] capture_memory [1024];
    logic [31:0] capture_read;
    logic [31:0] capture_word;

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            capture_busy <= 1'b0;
            capture_done <= 1'b0;
            capture_count <= '0;
        end else if (capture_arm) begin
            capture_busy <= 1'b1;
            capture_done <= 1'b0;
            capture_count <= '0;
        end else if (tick && capture_busy) begin
            capture_count <= capture_count + 11'd1;
            if (capture_count == 11'd1023) begin
                capture_busy <= 1'b0;
                capture_done <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk_sample) begin
        if (tick && capture_busy && !capture_arm) capture_memory[capture_count[9:0]] <= raw_word;
    end

    // Register the memory output once more, because the block RAM's own
    // clock to output leaves too little of the cycle for the read mux.
    always_ff @(posedge clk_sample) begin
        capture_read <= capture_memory[register_address[9:0]];
        capture_word <= capture_read;
    end

    // Answer register accesses three cycles after the request
    logic access_waiting;
    logic access_pending;
    logic access_write;
    logic [31:0] status_word;
    logic [31:0] alignment_word;

    assign status_word = {16'd0, 6'd0, capture_done, capture_busy, 3'd0, scanned, state, locked};

    always_comb begin
        alignment_word = {27'd0, frame_position};
        for (int lane = 0; lane < DATA_LANES; lane++)
            alignment_word[5 + 3 * lane +: 3] = slip_of(slip_digit[lane]);
    end

    always_ff @(posedge clk_sample or posedge rst_sample) begin
        if (rst_sample) begin
            access_waiting <= 1'b0;
            access_pending <= 1'b0;
            access_write <= 1'b0;
            register_ready <= 1'b0;
            register_error <= 1'b0;
            register_read_data <= '0;
            capture_arm <= 1'b0;
            retrain <= 1'b0;
        end else begin
            access_waiting <= register_request;
            access_pending <= access_waiting;
            if (register_request) access_write <= register_write;
            register_ready <= access_pending;
            capture_arm <= 1'b0;
            retrain <= 1'b0;

            if (access_pending) begin
                register_error <= 1'b0;
                register_read_data <= '0;
                if (access_write) begin
                    case (register_address)
                        12'h010: capture_arm <= register_write_data[0];
                        12'h011: retrain <= register_write_data[0];
                        default: register_error <= 1'b1;
                    endcase
                end else if (register_address[11:10] == 2'b01) begin
                    register_read_data <= capture_word;
                end else begin
                    case (register_address)
                        12'h000: register_read_data <= status_word;
                        12'h001: register_read_data <= {16'd0, loss_count, lock_count};
                        12'h002: register_read_data <= {16'd0, bad_words};
                        12'h003: register_read_data <= alignment_word;
                        12'h004, 12'h005, 12'h006, 12'h007, 12'h008:
                            register_read_data <= {15'd0, delay_limit[register_address[2:0] - 3'd4], 1'b0,
                                                   scan_edge[register_address[2:0] - 3'd4], 1'b0,
                                                   tap[register_address[2:0] - 3'd4]};
                        12'h010: register_read_data <= {5'd0, capture_count, 14'd0, capture_done, capture_busy};
                        12'h011: register_read_data <= '0;
                        default: register_error <= 1'b1;
                    endcase
                end
            end
        end
    end

endmodule
