// Power averaging and SRAM

module ssa_avg #(
    parameter int READ_LATENCY    = 7,
    parameter int BURST           = 16,
    parameter int HOST_WAIT_LIMIT = 40,
    parameter bit IO_REGISTERS    = 1'b1
) (
    input  logic clk,
    input  logic rst,

    // frame stream from the FFT engine
    input  logic bin_valid,
    output logic bin_ready,
    input  logic [11:0] bin_index,
    input  ssa_pkg::power_t bin_power,
    input  logic bin_first,
    input  logic bin_last,
    input  ssa_pkg::core_tag_t bin_tag,
    /* verilator lint_off SYMRSVDWORD */
    // the port names are fixed by the top level
    input  logic abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic void_all,
    input  logic [10:0] frames_per_average [8],
    input  ssa_pkg::retune_t channel_settings [8],

    // discrimination tap
    output logic tap_valid,
    output logic [11:0] tap_bin,
    output ssa_pkg::power_t tap_sum,
    output logic tap_first,
    output logic tap_last,
    output ssa_pkg::core_tag_t tap_tag,
    output logic average_done,
    output logic average_void,
    output logic [2:0] average_channel,

    // register bus
    input  logic bus_select,
    input  ssa_pkg::bus_request_t bus_request,
    output ssa_pkg::bus_response_t bus_response,
    input  logic [5:0]  engine_header_address,

    // SRAM test
    input  logic test_start,
    input  logic test_running,
    output logic frame_discarded,
    input  logic test_read,
    input  logic test_write,
    input  logic [19:0] test_address,
    input  logic [35:0] test_write_data,
    input  logic [3:0] test_bw_n,
    output logic test_read_valid,
    output logic [35:0] sram_read_data,

    // SRAM pins
    inout  wire  [35:0] sram_dq,
    output logic [3:0] sram_bw_n,
    output logic [19:0] sram_addr,
    output logic sram_ce_n,
    output logic sram_we_n,
    output logic sram_adv_ld,
    output logic sram_oe_n,
    output logic sram_clk
);

    import ssa_pkg::*;

    // A period of the bus schedule is 2 x BURST read slots, one idle cycle,
    // 2 x BURST write slots and two idle cycles, the turnaround that the SRAM
    // bus needs between reads and writes. A bin takes a pair of slots, the
    // average word in the even one and the max-hold word in the odd one. Each
    // write takes the write slot of its own read, in the same period or a
    // later one.
    localparam int SLOTS          = 2 * BURST;
    localparam int PERIOD         = 2 * SLOTS + 3;
    localparam int SLOT_BITS      = $clog2(PERIOD);
    localparam int EARLIEST_WRITE = READ_LATENCY + 4;
    localparam int PERIODS_LATER  = EARLIEST_WRITE > SLOTS + 1 ? (EARLIEST_WRITE - SLOTS - 2) / PERIOD + 1 : 0;
    localparam int WRITE_DELAY    = SLOTS + 1 + PERIOD * PERIODS_LATER;
    localparam int SUM_PAD        = WRITE_DELAY - EARLIEST_WRITE;
    // The SRAM takes a write six edges after it leaves the delay line. The
    // drain ends the pass one edge after that, so nothing that waits for the
    // pass end can see the SRAM before its last write.
    localparam int DRAIN_CYCLES   = WRITE_DELAY + 4;
    localparam int DRAIN_BITS     = $clog2(DRAIN_CYCLES + 1);

    typedef enum logic [2:0] {IDLE, FETCH, APPLY, STREAM, DRAIN, PASS_END} pass_state_t;
    typedef enum logic [1:0] {DISCARD, OPEN, ACCUMULATE} frame_mode_t;
    typedef enum logic [2:0] {
        H_IDLE, H_DECODE, H_HEADER, H_HEADER_DATA, H_COMMAND, H_SRAM, H_SRAM_DATA
    } host_state_t;

    // per channel record of the average in progress
    typedef struct packed {
        logic [47:0] first_index;
        logic [7:0]  tuning;
        logic [7:0]  epoch;
        logic [10:0] n;
        logic [10:0] frames;
        logic [10:0] saturated;
        logic [2:0]  decimation;
        logic [3:0]  gain;
        logic        overlap;
    } average_t;

    function automatic logic [2:0] lowest(input logic [7:0] mask);
        lowest = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (mask[i]) lowest = 3'(i);
        end
    endfunction

    function automatic logic [1:0] free_buffer(input logic latest_valid, input logic [1:0] latest_buffer,
                                               input logic held_valid, input logic [1:0] held_buffer);
        free_buffer = 2'd0;
        for (int b = 2; b >= 0; b--) begin
            if (!(latest_valid && latest_buffer == 2'(b)) && !(held_valid && held_buffer == 2'(b))) begin
                free_buffer = 2'(b);
            end
        end
    endfunction

    pass_state_t state;
    host_state_t host_state;

    // count the schedule slot
    logic [SLOT_BITS-1:0] slot;
    logic                 read_phase;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) slot <= '0;
        else     slot <= slot == SLOT_BITS'(PERIOD - 1) ? '0 : slot + 1'b1;
    end

    assign read_phase = slot < SLOT_BITS'(SLOTS);

    // accept nothing in the cycle that leaves reset
    logic running;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) running <= 1'b0;
        else     running <= 1'b1;
    end

    // channel state
    logic [7:0] acc_valid;
    logic [1:0] acc_buffer [8];
    logic [7:0] latest_valid;
    logic [1:0] latest_buffer [8];
    logic [7:0] held_valid;
    logic [1:0] held_buffer [8];
    logic [3:0] frames_low [8];
    logic [15:0] completed [8];
    logic [15:0] voided [8];
    logic [7:0] done_pending;
    logic [7:0] void_pending;

    // frame context, set when a frame is decided
    frame_mode_t mode;
    logic        final_frame;
    logic [2:0]  channel;
    logic [1:0]  buffer;
    logic [31:0] offset;
    average_t    current;

    // bin register in front of the schedule
    logic       s0_valid;
    logic [11:0] s0_bin;
    power_t     s0_power;
    logic       s0_first;
    logic       s0_last;
    core_tag_t  s0_tag;
    logic       s0_test;
    logic       in_frame;
    logic [2:0] in_frame_channel;
    logic       host_yield;
    logic [DRAIN_BITS-1:0] drain_count;
    logic [6:1] header_pending;

    logic launch;
    logic launch_max;
    logic take;
    logic cut;
    logic drop_frame;
    logic kill;
    logic void_every;

    // A test start voids like a lost clock, and frees every buffer below.
    assign void_every = void_all || test_start;

    assign launch     = state == STREAM && s0_valid && read_phase && !slot[0] && !host_yield;
    assign bin_ready  = running && (state == IDLE || (state == STREAM && in_frame && (!s0_valid || launch_max)));
    assign take       = bin_valid && bin_ready;
    assign cut        = take && bin_first && state == STREAM && !void_every && !abort;
    assign drop_frame = (abort && in_frame) || void_every;
    assign kill       = drop_frame || cut;

    // step through a pass
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= IDLE;
            s0_valid         <= 1'b0;
            in_frame         <= 1'b0;
            in_frame_channel <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (take && bin_first) begin
                        s0_valid         <= 1'b1;
                        in_frame         <= !bin_last;
                        in_frame_channel <= bin_tag.frame.channel;
                        state            <= FETCH;
                    end
                end

                FETCH, APPLY: begin
                    if (drop_frame) begin
                        s0_valid <= 1'b0;
                        in_frame <= 1'b0;
                        state    <= IDLE;
                    end else begin
                        state <= state == FETCH ? APPLY : STREAM;
                    end
                end

                STREAM: begin
                    if (kill) begin
                        // a first bin in the same cycle opens the next frame
                        s0_valid         <= take && bin_first;
                        in_frame         <= take && bin_first && !bin_last;
                        in_frame_channel <= bin_tag.frame.channel;
                        state            <= DRAIN;
                    end else begin
                        if (take) begin
                            s0_valid <= 1'b1;
                            in_frame <= !bin_last;
                        end else if (launch_max) begin
                            s0_valid <= 1'b0;
                        end
                        if (launch_max && s0_last) state <= DRAIN;
                    end
                end

                DRAIN: begin
                    if (drop_frame) begin
                        s0_valid <= 1'b0;
                        in_frame <= 1'b0;
                    end else if (drain_count == '0 && header_pending == '0) begin
                        state <= PASS_END;
                    end
                end

                PASS_END: begin
                    if (drop_frame) begin
                        s0_valid <= 1'b0;
                        in_frame <= 1'b0;
                        state    <= IDLE;
                    end else begin
                        state <= s0_valid ? FETCH : IDLE;
                    end
                end

                default: state <= IDLE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (take) begin
            s0_bin   <= bin_index;
            s0_power <= bin_power;
            s0_first <= bin_first;
            s0_last  <= bin_last;
            s0_tag   <= bin_tag;
        end
        if (take && bin_first) s0_test <= test_running;
    end

    // count the frames that the test drops, at their first bin
    always_ff @(posedge clk or posedge rst) begin
        if (rst) frame_discarded <= 1'b0;
        else     frame_discarded <= take && bin_first && test_running;
    end

    // read the max-hold word in the slot after the average word
    always_ff @(posedge clk or posedge rst) begin
        if (rst) launch_max <= 1'b0;
        else     launch_max <= launch && !kill;
    end

    // wait out the last max-hold write of a pass before the next frame reads
    always_ff @(posedge clk or posedge rst) begin
        if (rst)                                drain_count <= '0;
        else if (launch_max && mode != DISCARD) drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
        else if (drain_count != '0)             drain_count <= drain_count - 1'b1;
    end

    // fetch the channel's state
    average_t   record_memory [8];
    average_t   fetched;
    logic       fetched_acc_valid;
    logic [1:0] fetched_acc_buffer;
    logic       fetched_latest_valid;
    logic [1:0] fetched_latest_buffer;
    logic       fetched_held_valid;
    logic [1:0] fetched_held_buffer;
    logic [10:0] fetched_n;
    logic [7:0] fetched_tuning;
    logic [31:0] fetched_offset;
    logic [2:0] fetched_decimation;
    logic [3:0] fetched_gain;
    logic       fetched_overlap;
    logic [2:0] s0_channel;

    assign s0_channel = s0_tag.frame.channel;

    always_ff @(posedge clk) begin
        if (state == FETCH) begin
            fetched               <= record_memory[s0_channel];
            fetched_acc_valid     <= acc_valid[s0_channel];
            fetched_acc_buffer    <= acc_buffer[s0_channel];
            fetched_latest_valid  <= latest_valid[s0_channel];
            fetched_latest_buffer <= latest_buffer[s0_channel];
            fetched_held_valid    <= held_valid[s0_channel];
            fetched_held_buffer   <= held_buffer[s0_channel];
            fetched_n             <= frames_per_average[s0_channel];
            fetched_tuning        <= channel_settings[s0_channel].tuning;
            fetched_offset        <= channel_settings[s0_channel].offset;
            fetched_decimation    <= channel_settings[s0_channel].decimation;
            fetched_gain          <= channel_settings[s0_channel].gain;
            fetched_overlap       <= channel_settings[s0_channel].overlap;
        end
    end

    // decide the frame
    logic        decide;
    logic        error_frame;
    logic        stale_frame;
    logic        discard_frame;
    logic        open_average;
    logic        same_average;
    logic        saturated_frame;
    logic [10:0] clamped_n;
    logic [1:0]  open_buffer;
    logic        end_of_pass;

    assign decide          = state == APPLY && !drop_frame;
    assign error_frame     = s0_tag.frame.errors != '0;
    assign same_average    = fetched_acc_valid && s0_tag.frame.tuning == fetched.tuning
                             && s0_tag.epoch == fetched.epoch;
    assign saturated_frame = s0_tag.frame.saturated != '0;
    assign stale_frame     = s0_tag.frame.tuning != fetched_tuning;

    // A frame that would open an average must be of the channel's current
    // tuning, because the header takes the current settings. A late frame of
    // an older tuning is dropped and leaves the average in progress alone.
    assign discard_frame   = error_frame || (!same_average && stale_frame) || s0_test;
    assign open_average    = !discard_frame && !same_average;
    assign clamped_n       = fetched_n == '0 ? 11'd1 : fetched_n > 11'd1024 ? 11'd1024 : fetched_n;
    assign open_buffer     = free_buffer(fetched_latest_valid, fetched_latest_buffer,
                                         fetched_held_valid, fetched_held_buffer);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            mode        <= DISCARD;
            final_frame <= 1'b0;
            channel     <= '0;
            buffer      <= '0;
        end else if (decide) begin
            channel <= s0_channel;
            if (discard_frame) begin
                mode        <= DISCARD;
                final_frame <= 1'b0;
            end else if (same_average) begin
                mode        <= ACCUMULATE;
                final_frame <= fetched.frames + 11'd1 == fetched.n;
                buffer      <= fetched_acc_buffer;
            end else begin
                mode        <= OPEN;
                final_frame <= clamped_n == 11'd1;
                buffer      <= open_buffer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (decide) begin
            if (same_average) begin
                current           <= fetched;
                current.frames    <= fetched.frames + 11'd1;
                current.saturated <= fetched.saturated + 11'(saturated_frame);
            end else begin
                current.first_index <= s0_tag.frame.first_index;
                current.tuning      <= s0_tag.frame.tuning;
                current.epoch       <= s0_tag.epoch;
                current.n           <= clamped_n;
                current.frames      <= 11'd1;
                current.saturated   <= 11'(saturated_frame);
                current.decimation  <= fetched_decimation;
                current.gain        <= fetched_gain;
                current.overlap     <= fetched_overlap;
                offset              <= fetched_offset;
            end
        end
    end

    // write back the channel at the end of its pass
    assign end_of_pass = state == PASS_END && mode != DISCARD && acc_valid[channel] && !void_every;

    always_ff @(posedge clk) begin
        if (end_of_pass) record_memory[channel] <= current;
    end

    // collect voids
    logic [7:0] void_request;

    always_comb begin
        void_request = '0;
        if (void_every) void_request = acc_valid;
        if (((abort && in_frame) || cut) && acc_valid[in_frame_channel]) void_request[in_frame_channel] = 1'b1;
        if (decide && fetched_acc_valid && (error_frame || open_average)) void_request[s0_channel] = 1'b1;
    end

    // host commands wait out a pass end, so a hold takes the newest average
    logic       command_now;
    logic       command_hold;
    logic [2:0] host_channel;

    assign command_now = host_state == H_COMMAND && state != PASS_END;

    // update roles, counts and events
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            acc_valid       <= '0;
            latest_valid    <= '0;
            held_valid      <= '0;
            done_pending    <= '0;
            void_pending    <= '0;
            average_done    <= 1'b0;
            average_void    <= 1'b0;
            average_channel <= '0;
            for (int i = 0; i < 8; i++) begin
                acc_buffer[i]    <= '0;
                latest_buffer[i] <= '0;
                held_buffer[i]   <= '0;
                frames_low[i]    <= '0;
                completed[i]     <= '0;
                voided[i]        <= '0;
            end
        end else begin
            // report one event per cycle
            average_done <= 1'b0;
            average_void <= 1'b0;
            if (done_pending != '0) begin
                average_done                        <= 1'b1;
                average_channel                     <= lowest(done_pending);
                done_pending[lowest(done_pending)] <= 1'b0;
            end else if (void_pending != '0) begin
                average_void                        <= 1'b1;
                average_channel                     <= lowest(void_pending);
                void_pending[lowest(void_pending)] <= 1'b0;
            end

            for (int i = 0; i < 8; i++) begin
                if (void_request[i]) begin
                    acc_valid[i]    <= 1'b0;
                    void_pending[i] <= 1'b1;
                    voided[i]       <= voided[i] + 1'b1;
                end
            end

            if (decide && open_average) begin
                acc_valid[s0_channel]  <= 1'b1;
                acc_buffer[s0_channel] <= open_buffer;
                frames_low[s0_channel] <= '0;
            end

            if (end_of_pass) begin
                frames_low[channel] <= current.frames[3:0];
                if (final_frame) begin
                    acc_valid[channel]     <= 1'b0;
                    latest_valid[channel]  <= 1'b1;
                    latest_buffer[channel] <= buffer;
                    done_pending[channel]  <= 1'b1;
                    completed[channel]     <= completed[channel] + 1'b1;
                end
            end

            if (command_now) begin
                if (command_hold) begin
                    if (latest_valid[host_channel]) begin
                        held_valid[host_channel]   <= 1'b1;
                        held_buffer[host_channel]  <= latest_buffer[host_channel];
                        latest_valid[host_channel] <= 1'b0;
                    end
                end else begin
                    held_valid[host_channel] <= 1'b0;
                end
            end

            // a test start ends every hold and frees every buffer
            if (test_start) begin
                latest_valid <= '0;
                held_valid   <= '0;
            end
        end
    end

    // write the accumulating buffer's header during its pass
    logic [35:0] header_memory [256];
    logic [2:0]  header_word;
    logic [35:0] header_data;
    logic [7:0]  header_read_address;
    logic [35:0] header_read_data;

    always_comb begin
        header_word = 3'd1;
        for (int w = 6; w >= 1; w--) begin
            if (header_pending[w]) header_word = 3'(w);
        end
        case (header_word)
            3'd1:    header_data = {6'd0, current.saturated != '0, final_frame, 3'd0, current.overlap,
                                    current.gain, 1'b0, current.decimation, current.epoch, current.tuning};
            3'd2:    header_data = {4'd0, offset};
            3'd3:    header_data = {9'd0, current.n, 5'd0, current.frames};
            3'd4:    header_data = {4'd0, current.first_index[31:0]};
            3'd5:    header_data = {20'd0, current.first_index[47:32]};
            default: header_data = {25'd0, current.saturated};
        endcase
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            header_pending <= '0;
        end else if (decide) begin
            header_pending <= discard_frame ? 6'b000000 : same_average ? 6'b100101 : 6'b111111;
        end else if (header_pending != '0) begin
            header_pending[header_word] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (header_pending != '0) header_memory[{channel, buffer, header_word}] <= header_data;
        header_read_data <= header_memory[header_read_address];
    end

    // carry bins from the read slot to the write slot
    logic [WRITE_DELAY-1:0] line_valid;
    logic [WRITE_DELAY-1:0] line_trace;
    logic [WRITE_DELAY-1:0] line_accumulate;
    logic [WRITE_DELAY-1:0] line_tap;
    logic [WRITE_DELAY-1:0] line_first;
    logic [WRITE_DELAY-1:0] line_last;
    logic [11:0]            line_bin [WRITE_DELAY];
    power_t                 line_power [READ_LATENCY + 1];

    always_ff @(posedge clk or posedge rst) begin
        if (rst)       line_valid <= '0;
        else if (kill) line_valid <= '0;
        else           line_valid <= {line_valid[WRITE_DELAY-2:0], (launch || launch_max) && mode != DISCARD};
    end

    always_ff @(posedge clk) begin
        line_trace      <= {line_trace[WRITE_DELAY-2:0], launch_max};
        line_accumulate <= {line_accumulate[WRITE_DELAY-2:0], mode == ACCUMULATE};
        line_tap        <= {line_tap[WRITE_DELAY-2:0], final_frame};
        line_first      <= {line_first[WRITE_DELAY-2:0], s0_first};
        line_last       <= {line_last[WRITE_DELAY-2:0], s0_last};
        line_bin[0]     <= s0_bin;
        for (int i = 1; i < WRITE_DELAY; i++) line_bin[i] <= line_bin[i-1];
        line_power[0]   <= s0_power;
        for (int i = 1; i <= READ_LATENCY; i++) line_power[i] <= line_power[i-1];
    end

    // add the old sum, or zero for the first frame
    logic [35:0] read_data;
    power_t      old_word;
    power_t      sum;
    power_t      result;
    power_t      write_sum;

    assign old_word = line_accumulate[READ_LATENCY] ? power_t'(read_data) : '0;

    ssa_float_add adder (
        .clk (clk),
        .a   (old_word),
        .b   (line_power[READ_LATENCY]),
        .sum (sum)
    );

    // keep the larger word, in step with the adder
    power_t larger [3];

    always_ff @(posedge clk) begin
        larger[0] <= old_word > line_power[READ_LATENCY] ? old_word : line_power[READ_LATENCY];
        larger[1] <= larger[0];
        larger[2] <= larger[1];
    end

    assign result = line_trace[READ_LATENCY + 3] ? larger[2] : sum;

    if (SUM_PAD == 0) begin : g_no_pad
        assign write_sum = result;
    end else begin : g_pad
        power_t sum_delay [SUM_PAD];
        always_ff @(posedge clk) begin
            sum_delay[0] <= result;
            for (int i = 1; i < SUM_PAD; i++) sum_delay[i] <= sum_delay[i-1];
        end
        assign write_sum = sum_delay[SUM_PAD-1];
    end

    // issue the pass's SRAM requests
    logic        avg_read;
    logic        avg_write;
    logic [19:0] avg_address;

    assign avg_read    = (launch || launch_max) && mode == ACCUMULATE;
    assign avg_write   = line_valid[WRITE_DELAY-1];
    assign avg_address = avg_write ? {2'b00, channel, buffer, line_trace[WRITE_DELAY-1], line_bin[WRITE_DELAY-1]}
                                   : {2'b00, channel, buffer, launch_max, s0_bin};

    // drive the discrimination tap with the average trace
    assign tap_valid = avg_write && line_tap[WRITE_DELAY-1] && !line_trace[WRITE_DELAY-1];
    assign tap_bin   = line_bin[WRITE_DELAY-1];
    assign tap_sum   = write_sum;
    assign tap_first = line_first[WRITE_DELAY-1];
    assign tap_last  = line_last[WRITE_DELAY-1];
    assign tap_tag   = '{
        epoch: current.epoch,
        frame: '{
            channel:     channel,
            tuning:      current.tuning,
            first_index: current.first_index,
            saturated:   {2'b00, current.saturated},
            errors:      '0
        }
    };

    // serve the register bus
    logic [23:0] host_address;
    logic [31:0] host_write_data;
    logic        host_read_request;
    logic        host_write_request;
    logic [19:0] host_sram_address;
    logic        host_grant;
    logic        host_read_valid;
    logic [$clog2(HOST_WAIT_LIMIT + 1):0] host_wait;
    logic        register_region;
    logic        spectrum_region;
    logic [3:0]  register_word;

    assign register_region = host_address[23:8] == 16'h0002 && !host_address[7];
    assign spectrum_region = host_address[23:16] == 8'h10;
    assign register_word   = host_address[3:0];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_state   <= H_IDLE;
            bus_response <= '0;
            host_channel <= '0;
            command_hold <= 1'b0;
        end else begin
            bus_response.ready <= 1'b0;
            bus_response.error <= 1'b0;

            case (host_state)
                H_IDLE: begin
                    if (bus_select && (bus_request.read || bus_request.write) && !bus_response.ready) begin
                        host_state <= H_DECODE;
                    end
                end

                H_DECODE: begin
                    host_channel <= register_region ? host_address[6:4] : host_address[14:12];
                    command_hold <= host_write_data == 32'd1;
                    host_state   <= H_IDLE;
                    bus_response.ready     <= 1'b1;
                    bus_response.read_data <= '0;
                    if (host_read_request == host_write_request || test_running) begin
                        bus_response.error <= 1'b1;
                    end else if (host_write_request) begin
                        if (register_region && register_word == 4'd0
                                && (host_write_data == 32'd1 || host_write_data == 32'd2)) begin
                            bus_response.ready <= 1'b0;
                            host_state         <= H_COMMAND;
                        end else begin
                            bus_response.error <= 1'b1;
                        end
                    end else if (register_region) begin
                        case (register_word)
                            4'd0: bus_response.read_data <= {28'd0,
                                                             acc_valid[host_address[6:4]] ? frames_low[host_address[6:4]] : 4'd0,
                                                             1'b0, acc_valid[host_address[6:4]],
                                                             latest_valid[host_address[6:4]],
                                                             held_valid[host_address[6:4]]};
                            4'd1, 4'd2, 4'd3, 4'd4, 4'd5, 4'd6: begin
                                if (held_valid[host_address[6:4]]) begin
                                    bus_response.ready <= 1'b0;
                                    host_state         <= H_HEADER;
                                end
                            end
                            4'd7: bus_response.read_data <= {4'd0, voided[host_address[6:4]],
                                                             completed[host_address[6:4]]};
                            default: bus_response.error <= 1'b1;
                        endcase
                    end else if (spectrum_region && held_valid[host_address[14:12]]) begin
                        bus_response.ready <= 1'b0;
                        host_state         <= H_SRAM;
                    end else begin
                        bus_response.error <= 1'b1;
                    end
                end

                H_HEADER: begin
                    host_state <= H_HEADER_DATA;
                end

                H_HEADER_DATA: begin
                    bus_response.ready     <= 1'b1;
                    bus_response.read_data <= header_read_data;
                    host_state             <= H_IDLE;
                end

                H_COMMAND: begin
                    if (command_now) begin
                        bus_response.ready     <= 1'b1;
                        bus_response.error     <= command_hold && !latest_valid[host_channel];
                        bus_response.read_data <= '0;
                        host_state             <= H_IDLE;
                    end
                end

                // A read left waiting by an engine timeout gets no slot
                // while a test owns the SRAM, so end it at once.
                H_SRAM: begin
                    if (test_running) begin
                        bus_response.ready     <= 1'b1;
                        bus_response.error     <= 1'b1;
                        bus_response.read_data <= '0;
                        host_state             <= H_IDLE;
                    end else if (host_grant) begin
                        host_state <= H_SRAM_DATA;
                    end
                end

                H_SRAM_DATA: begin
                    if (host_read_valid) begin
                        bus_response.ready     <= 1'b1;
                        bus_response.read_data <= read_data;
                        host_state             <= H_IDLE;
                    end
                end

                default: host_state <= H_IDLE;
            endcase
        end
    end

    // Copy the bus stage's address register here, loaded from the engine at
    // the same edge while the unit is idle, so the header read logic does not
    // load the stage's output. The engine holds the address until its access
    // ends. The copy has no reset and its own enable, because synthesis
    // merges equal registers into one with the fanout of all of them.
    logic [5:0] header_address;

    always_ff @(posedge clk) begin
        if (host_state == H_IDLE) header_address <= engine_header_address;
    end

    always_ff @(posedge clk) begin
        if (host_state == H_IDLE) begin
            host_address       <= bus_request.address;
            host_write_data    <= bus_request.write_data;
            host_read_request  <= bus_request.read;
            host_write_request <= bus_request.write;
        end
        if (host_state == H_DECODE) begin
            header_read_address <= {header_address[5:3], held_buffer[header_address[5:3]], header_address[2:0]};
            host_sram_address   <= {2'b00, host_address[14:12], held_buffer[host_address[14:12]],
                                    host_address[15], host_address[11:0]};
        end
    end

    // give the host a read slot after HOST_WAIT_LIMIT cycles of waiting
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_wait  <= '0;
            host_yield <= 1'b0;
        end else begin
            if (host_state == H_SRAM && !host_grant) begin
                if (host_wait != '1) host_wait <= host_wait + 1'b1;
            end else begin
                host_wait <= '0;
            end
            host_yield <= host_state == H_SRAM && !host_grant && host_wait >= ($bits(host_wait))'(HOST_WAIT_LIMIT);
        end
    end

    // SRAM controller and pins
    logic [19:0] io_address;
    logic        io_ce_n;
    logic        io_we_n;
    logic [3:0]  io_bw_n;
    logic [35:0] io_write_data;
    logic        io_drive;
    logic [35:0] io_read_data;

    ssa_sram_ctrl #(
        .READ_LATENCY (READ_LATENCY)
    ) controller (
        .clk             (clk),
        .rst             (rst),
        .avg_read        (avg_read),
        .avg_write       (avg_write),
        .avg_address     (avg_address),
        .avg_write_data  (write_sum),
        .host_slot       (read_phase && !launch && !launch_max),
        .host_read       (host_state == H_SRAM && !test_running),
        .host_address    (host_sram_address),
        .host_grant      (host_grant),
        .host_read_valid (host_read_valid),
        .test_read       (test_read),
        .test_write      (test_write),
        .test_address    (test_address),
        .test_write_data (test_write_data),
        .test_bw_n       (test_bw_n),
        .test_read_valid (test_read_valid),
        .read_data       (read_data),
        .io_address      (io_address),
        .io_ce_n         (io_ce_n),
        .io_we_n         (io_we_n),
        .io_bw_n         (io_bw_n),
        .io_write_data   (io_write_data),
        .io_drive        (io_drive),
        .io_read_data    (io_read_data)
    );

    assign sram_read_data = read_data;

    ssa_sram_io #(
        .IO_REGISTERS (IO_REGISTERS)
    ) pins (
        .clk         (clk),
        .rst         (rst),
        .address     (io_address),
        .ce_n        (io_ce_n),
        .we_n        (io_we_n),
        .bw_n        (io_bw_n),
        .write_data  (io_write_data),
        .drive       (io_drive),
        .read_data   (io_read_data),
        .sram_dq     (sram_dq),
        .sram_bw_n   (sram_bw_n),
        .sram_addr   (sram_addr),
        .sram_ce_n   (sram_ce_n),
        .sram_we_n   (sram_we_n),
        .sram_adv_ld (sram_adv_ld),
        .sram_oe_n   (sram_oe_n),
        .sram_clk    (sram_clk)
    );

endmodule
