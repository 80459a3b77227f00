// Scheduler and candidate list

module ssa_sched (
    input  logic clk,
    input  logic rst,

    // register bus
    input  logic bus_select,
    input  ssa_pkg::bus_request_t bus_request,
    output ssa_pkg::bus_response_t bus_response,

    // retunes through the control block
    output logic [7:0]  retune_request,
    output ssa_pkg::retune_t retune_settings [8],
    output logic [10:0] retune_averages [8],
    input  logic [7:0]  retune_accepted,
    input  logic [7:0]  restart,

    // candidates for the discrimination unit
    output logic [7:0]  candidate_start,
    output logic [7:0]  channel_active,
    output logic [3:0]  repeats [8],
    output logic [15:0] threshold [8],
    output logic [5:0]  window [8],
    output logic [3:0]  guard [8],
    output logic [11:0] search_low [8],
    output logic [11:0] search_high [8],
    output logic [31:0] candidate_offset [8],
    output logic [2:0]  candidate_decimation [8],
    output logic [9:0]  candidate_index [8],

    // judgements and status from the discrimination unit
    input  logic        judged_valid,
    input  logic [2:0]  judged_channel,
    input  logic        judged_complete,
    input  logic        judged_found,
    input  logic [7:0]  overloaded,
    input  logic [15:0] abandoned,

    // spur records
    output logic [9:0]  spur_room,
    input  logic        record_valid,
    output logic        record_ready,
    input  logic [2:0]  record_channel,
    input  logic [7:0]  record_tuning,
    input  logic [31:0] record_offset,
    input  logic [2:0]  record_decimation,
    input  logic [11:0] record_bin,
    input  ssa_pkg::power_t record_peak,
    input  ssa_pkg::power_t record_floor,
    input  logic [7:0]  record_average,
    input  logic [47:0] record_first_index,
    input  logic [9:0]  record_candidate,

    // stop event for the discrimination unit
    output logic        stop_request,

    // status
    output logic        search_running,
    output logic [7:0]  channel_busy
);

    import ssa_pkg::*;

    localparam logic [7:0] SEARCH_CONTROL   = 8'h00;
    localparam logic [7:0] SPUR_COUNT       = 8'h01;
    localparam logic [7:0] SPUR_CLEAR       = 8'h02;
    localparam logic [7:0] REPEATS          = 8'h03;
    localparam logic [7:0] THRESHOLD        = 8'h04;
    localparam logic [7:0] WINDOW           = 8'h05;
    localparam logic [7:0] GUARD            = 8'h06;
    localparam logic [7:0] SEARCH_LOW       = 8'h07;
    localparam logic [7:0] SEARCH_HIGH      = 8'h08;
    localparam logic [7:0] OVERLAP          = 8'h09;
    localparam logic [7:0] AVERAGES         = 8'h0A;
    localparam logic [7:0] CANDIDATE_COUNT  = 8'h0B;
    localparam logic [7:0] CANDIDATE_INDEX  = 8'h0C;
    localparam logic [7:0] CANDIDATE_OFFSET = 8'h0D;
    localparam logic [7:0] CANDIDATE_MODE   = 8'h0E;
    localparam logic [7:0] CANDIDATE_COMMIT = 8'h0F;
    localparam logic [7:0] PROGRESS         = 8'h10;
    localparam logic [7:0] ABANDONED        = 8'h11;

    // candidate entry as stored
    typedef struct packed {
        logic [31:0] offset;
        logic [3:0]  gain;
        logic [2:0]  decimation;
        logic        visited;
        logic        found;
        logic        overloaded;
    } entry_t;

    typedef enum logic [1:0] {C_IDLE, C_REQUEST, C_ACTIVE, C_FINISH} channel_state_t;

    typedef enum logic [3:0] {
        H_IDLE, H_DECODE, H_LIST_READ, H_LIST_WAIT, H_LIST_DATA, H_SPUR_WAIT, H_SPUR_DATA, H_COMMIT_READ, H_COMMIT_PASS,
        H_COMMIT_WAIT, H_COMMIT_WRITE
    } host_state_t;

    host_state_t host_state;

    // Clear the candidate list after a reset, one entry a cycle, and accept
    // nothing until it is done. The block RAM keeps its contents through a
    // board reset, and a stale visited flag would be taken off PROGRESS.
    logic       running;
    logic       clearing;
    logic [9:0] clear_index;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            running     <= 1'b0;
            clearing    <= 1'b1;
            clear_index <= '0;
        end else if (clearing) begin
            clear_index <= clear_index + 10'd1;
            if (clear_index == 10'd1023) begin
                clearing <= 1'b0;
                running  <= 1'b1;
            end
        end
    end

    // settings for the next candidates
    logic        run;
    logic        stopping;
    logic [3:0]  next_repeats;
    logic [15:0] next_threshold;
    logic [5:0]  next_window;
    logic [3:0]  next_guard;
    logic [11:0] next_low;
    logic [11:0] next_high;
    logic        next_overlap;
    logic [10:0] next_averages;
    logic [10:0] list_count;
    logic [9:0]  staged_index;
    logic [31:0] staged_offset;
    logic [2:0]  staged_decimation;
    logic [3:0]  staged_gain;
    logic [10:0] progress;

    // candidate list, one port for writes and one for reads
    entry_t      entries [1024];
    entry_t      read_entry;
    logic        read_enable;
    logic [9:0]  read_address;
    logic        write_enable;
    logic [9:0]  write_address;
    entry_t      write_entry;

    // Reads pass the output register of the block RAM, two cycles in all.
    entry_t read_early;

    always_ff @(posedge clk) begin
        if (read_enable)  read_early <= entries[read_address];
        if (write_enable) entries[write_address] <= write_entry;
        read_entry <= read_early;
    end

    // channel state
    channel_state_t state [8];
    logic [9:0]  held [8];
    logic [3:0]  held_gain [8];
    logic [3:0]  completes [8];
    logic [7:0]  found;
    logic [7:0]  superseded;
    logic [7:0]  busy;

    always_comb begin
        for (int i = 0; i < 8; i++) busy[i] = state[i] != C_IDLE;
    end

    // who holds a candidate index
    function automatic logic [7:0] holders(input logic [9:0] index, input logic [9:0] held_index [8],
                                           input logic [7:0] holding);
        for (int i = 0; i < 8; i++) holders[i] = holding[i] && held_index[i] == index;
    endfunction

    function automatic logic [2:0] lowest(input logic [7:0] mask);
        lowest = 3'd0;
        for (int i = 7; i >= 0; i--) begin
            if (mask[i]) lowest = 3'(i);
        end
    endfunction

    // scan the list in order, one entry per cycle, for idle channels
    logic       host_port;
    logic [9:0] host_port_address;
    logic [9:0] scan_index;
    logic       scan_read;
    logic [1:0] sample_valid;
    logic [9:0] sample_index [2];
    logic [1:0] sample_written;
    logic       sample_listed;
    logic       sample_free;
    logic [7:0] idle;
    logic       take;
    logic [2:0] taker;
    logic [2:0] finisher;

    always_comb begin
        for (int i = 0; i < 8; i++) idle[i] = state[i] == C_IDLE;
    end

    // A write wins over the scan: the scan steps over the entry being written
    // and reads it a cycle later, so it never reads half an entry.
    logic       commit_pending;
    logic       finish_valid;
    logic [9:0] finish_address;

    assign scan_read = running && run && idle != '0 && list_count != '0 && !host_port
                       && !(commit_pending && scan_index == staged_index)
                       && !(finish_valid && scan_index == finish_address);
    assign read_enable  = host_port || scan_read;
    assign read_address = host_port ? host_port_address : scan_index;

    // Two reads are in flight. After a take the scan goes on from the entry
    // behind the one taken and drops the other read, which no channel may be
    // left for. A sample whose entry was written since its read is dropped as
    // well, and the scan reads that entry again on its next round. A write in
    // the cycle of the take can only be a commit, because a result is written
    // while its channel still holds the entry.
    logic written_first;
    logic written_second;

    assign written_first  = write_enable && write_address == sample_index[0];
    assign written_second = write_enable && write_address == sample_index[1];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            scan_index   <= '0;
            sample_valid <= '0;
        end else if (take) begin
            scan_index   <= 11'(sample_index[1]) + 11'd1 >= list_count ? '0 : sample_index[1] + 1'b1;
            sample_valid <= '0;
        end else begin
            sample_valid <= {sample_valid[0], scan_read};
            if (scan_read) scan_index <= 11'(scan_index) + 11'd1 >= list_count ? '0 : scan_index + 1'b1;
        end
    end

    // A channel that takes an entry kills the samples behind it, and one
    // that lets an entry go has written it, so both checks can be a cycle old.
    always_ff @(posedge clk) begin
        sample_index[0]   <= scan_index;
        sample_index[1]   <= sample_index[0];
        sample_written[0] <= 1'b0;
        sample_written[1] <= sample_written[0] || written_first;
        sample_listed     <= 11'(sample_index[0]) < list_count;
        sample_free       <= holders(sample_index[0], held, busy) == '0;
    end

    // The entry read two cycles before is taken if it is still in the list,
    // unvisited and free, and a channel is idle.
    assign take  = sample_valid[1] && !sample_written[1] && run && idle != '0 && sample_listed && sample_free
                   && !read_entry.visited;
    assign taker = lowest(idle);

    // write port: a commit first, then the result of a finished candidate
    // A write waits only for a host read of the same entry, which takes the
    // read port for one cycle.
    logic       commit_was_visited;
    logic [7:0] finishing;
    logic       finish_write;
    logic       commit_write;
    logic       commit_busy;
    logic       drop_finish;
    entry_t     finish_entry;

    assign finishing = {state[7] == C_FINISH, state[6] == C_FINISH, state[5] == C_FINISH,
                        state[4] == C_FINISH, state[3] == C_FINISH, state[2] == C_FINISH,
                        state[1] == C_FINISH, state[0] == C_FINISH};

    // Pick the finished channel to write a cycle ahead. A channel written in
    // this cycle may be picked again, and is then passed over as idle.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) finisher <= '0;
        else     finisher <= lowest(finishing);
    end

    always_ff @(posedge clk) begin
        finish_address <= held[lowest(finishing)];
    end

    assign finish_valid = state[finisher] == C_FINISH;
    assign commit_write = commit_pending && !(host_port && host_port_address == staged_index);
    assign finish_write = finish_valid && !commit_write && !(host_port && host_port_address == finish_address);

    // A result for the entry that a commit is replacing is dropped, so the
    // old entry read for PROGRESS stays true until the commit lands.
    assign commit_busy  = host_state == H_COMMIT_READ || host_state == H_COMMIT_PASS || host_state == H_COMMIT_WAIT
                          || host_state == H_COMMIT_WRITE;
    assign drop_finish  = superseded[finisher] || (commit_busy && finish_address == staged_index);
    assign finish_entry = '{offset: candidate_offset[finisher], gain: held_gain[finisher],
                            decimation: candidate_decimation[finisher], visited: 1'b1,
                            found: found[finisher], overloaded: overloaded[finisher]};

    always_comb begin
        write_enable  = clearing || commit_write || (finish_write && !drop_finish);
        write_address = clearing ? clear_index : commit_write ? staged_index : finish_address;
        write_entry   = clearing ? entry_t'('0)
                      : commit_write ? '{offset: staged_offset, gain: staged_gain, decimation: staged_decimation,
                                         visited: 1'b0, found: 1'b0, overloaded: 1'b0}
                      : finish_entry;
    end

    // channels: take, request the retune, count complete averages, finish
    logic [7:0] judged_here;

    always_comb begin
        for (int i = 0; i < 8; i++) judged_here[i] = judged_valid && judged_channel == 3'(i);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            candidate_start <= '0;
            found           <= '0;
            superseded      <= '0;
            for (int i = 0; i < 8; i++) begin
                state[i]     <= C_IDLE;
                completes[i] <= '0;
            end
        end else begin
            candidate_start <= '0;
            for (int i = 0; i < 8; i++) begin
                case (state[i])
                    C_IDLE: if (take && taker == 3'(i)) state[i] <= C_REQUEST;
                    C_REQUEST: begin
                        // An accepted retune is carried out, but the stop drops its candidate.
                        if (stopping) begin
                            state[i] <= C_IDLE;
                        end else if (retune_accepted[i]) begin
                            state[i]           <= C_ACTIVE;
                            candidate_start[i] <= 1'b1;
                            completes[i]       <= '0;
                            found[i]           <= 1'b0;
                        end
                    end
                    C_ACTIVE: begin
                        // A judgement released before the stop edge still finishes its candidate.
                        if (stopping) begin
                            state[i] <= C_IDLE;
                            if (judged_here[i] && judged_complete && !restart[i]) begin
                                completes[i] <= completes[i] + 1'b1;
                                if (judged_found) found[i] <= 1'b1;
                                if (completes[i] + 1'b1 >= repeats[i]) state[i] <= C_FINISH;
                            end
                        end else if (restart[i]) begin
                            completes[i]       <= '0;
                            candidate_start[i] <= 1'b1;
                        end else if (judged_here[i] && judged_complete) begin
                            completes[i] <= completes[i] + 1'b1;
                            if (judged_found) found[i] <= 1'b1;
                            if (completes[i] + 1'b1 >= repeats[i]) state[i] <= C_FINISH;
                        end
                    end
                    C_FINISH: if (finish_write && finisher == 3'(i)) state[i] <= C_IDLE;
                    default: state[i] <= C_IDLE;
                endcase

                // A commit over a held entry leaves it unvisited for a later
                // take, also one that lands in the cycle of the take.
                if (take && taker == 3'(i)) begin
                    superseded[i] <= written_second;
                end else if (commit_write && busy[i] && held[i] == staged_index) begin
                    superseded[i] <= 1'b1;
                end
            end
        end
    end

    // settings latched when a channel takes a candidate
    always_ff @(posedge clk) begin
        for (int i = 0; i < 8; i++) begin
            if (take && taker == 3'(i)) begin
                held[i]                 <= sample_index[1];
                held_gain[i]            <= read_entry.gain;
                candidate_index[i]      <= sample_index[1];
                candidate_offset[i]     <= read_entry.offset;
                candidate_decimation[i] <= read_entry.decimation;
                repeats[i]              <= next_repeats;
                threshold[i]            <= next_threshold;
                window[i]               <= next_window;
                guard[i]                <= next_guard;
                search_low[i]           <= next_low;
                search_high[i]          <= next_high;
                retune_averages[i]      <= next_averages;
                retune_settings[i]      <= '{tuning: 8'd0, offset: read_entry.offset,
                                             decimation: read_entry.decimation, gain: read_entry.gain,
                                             overlap: next_overlap};
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            retune_request[i] = state[i] == C_REQUEST && !stopping;
            channel_active[i] = state[i] == C_ACTIVE;
        end
    end

    assign channel_busy   = busy;
    assign search_running = run;

    // spur list
    logic        spur_clear;
    logic [9:0]  spur_count;
    logic        spur_read;
    logic        spur_present;
    logic [31:0] spur_data;
    logic [11:0] host_address;

    ssa_sched_spurs spurs (
        .clk                (clk),
        .rst                (rst),
        .running            (running),
        .record_valid       (record_valid),
        .record_ready       (record_ready),
        .record_channel     (record_channel),
        .record_tuning      (record_tuning),
        .record_offset      (record_offset),
        .record_decimation  (record_decimation),
        .record_bin         (record_bin),
        .record_peak        (record_peak),
        .record_floor       (record_floor),
        .record_average     (record_average),
        .record_first_index (record_first_index),
        .record_candidate   (record_candidate),
        .clear              (spur_clear),
        .count              (spur_count),
        .room               (spur_room),
        .read               (spur_read),
        .read_address       (host_address[11:0]),
        .read_data          (spur_data)
    );

    // register bus
    logic [31:0] host_data;
    logic        host_read;
    logic        host_write;
    logic        register_region;
    logic        list_region;
    logic        spur_region;
    logic [7:0]  register_word;
    logic [9:0]  list_entry;
    logic [7:0]  list_holders;
    logic [7:0]  read_holders;
    logic [31:0] register_value;
    logic        host_writable;

    assign register_word   = host_address[7:0];
    assign list_entry      = host_address[11:2];
    assign list_holders    = holders(list_entry, held, busy);

    assign host_port         = host_state == H_LIST_READ || host_state == H_COMMIT_READ;
    assign host_port_address = host_state == H_COMMIT_READ ? staged_index : list_entry;
    assign spur_read         = host_state == H_DECODE;

    always_comb begin
        case (register_word)
            SEARCH_CONTROL:   register_value = {30'd0, busy != '0, run};
            SPUR_COUNT:       register_value = {22'd0, spur_count};
            REPEATS:          register_value = {28'd0, next_repeats};
            THRESHOLD:        register_value = {16'd0, next_threshold};
            WINDOW:           register_value = {26'd0, next_window};
            GUARD:            register_value = {28'd0, next_guard};
            SEARCH_LOW:       register_value = {20'd0, next_low};
            SEARCH_HIGH:      register_value = {20'd0, next_high};
            OVERLAP:          register_value = {31'd0, next_overlap};
            AVERAGES:         register_value = {21'd0, next_averages};
            CANDIDATE_COUNT:  register_value = {21'd0, list_count};
            CANDIDATE_INDEX:  register_value = {22'd0, staged_index};
            CANDIDATE_OFFSET: register_value = staged_offset;
            CANDIDATE_MODE:   register_value = {24'd0, staged_gain, 1'b0, staged_decimation};
            PROGRESS:         register_value = {21'd0, progress};
            ABANDONED:        register_value = {16'd0, abandoned};
            default:          register_value = '0;
        endcase
    end

    // A register write can be refused: a value out of range, a write to a
    // read-only register, and anything unmapped end with a bus error.
    function automatic logic writable(input logic [7:0] word, input logic [31:0] data);
        case (word)
            SEARCH_CONTROL:   writable = data[31:1] == '0;
            SPUR_CLEAR:       writable = data == 32'd1;
            REPEATS:          writable = data >= 32'd1 && data <= 32'd8;
            THRESHOLD:        writable = data[31:16] == '0;
            WINDOW:           writable = data >= 32'd1 && data <= 32'd32;
            GUARD:            writable = data[31:4] == '0;
            SEARCH_LOW:       writable = data[31:12] == '0;
            SEARCH_HIGH:      writable = data[31:12] == '0;
            OVERLAP:          writable = data[31:1] == '0;
            AVERAGES:         writable = data >= 32'd1 && data <= 32'd1024;
            CANDIDATE_COUNT:  writable = data <= 32'd1024;
            CANDIDATE_INDEX:  writable = data[31:10] == '0;
            CANDIDATE_OFFSET: writable = 1'b1;
            CANDIDATE_MODE:   writable = data[31:8] == '0 && data[3] == 1'b0 && data[2:0] != 3'd7;
            CANDIDATE_COMMIT: writable = data == 32'd1;
            default:          writable = 1'b0;
        endcase
    endfunction

    function automatic logic readable(input logic [7:0] word);
        readable = word <= ABANDONED;
    endfunction

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_state         <= H_IDLE;
            bus_response       <= '0;
            run                <= 1'b0;
            next_repeats       <= 4'd3;
            next_threshold     <= 16'd528;
            next_window        <= 6'd32;
            next_guard         <= 4'd4;
            next_low           <= 12'd410;
            next_high          <= 12'd3685;
            next_overlap       <= 1'b1;
            next_averages      <= 11'd16;
            list_count         <= '0;
            staged_index       <= '0;
            staged_offset      <= '0;
            staged_decimation  <= '0;
            staged_gain        <= '0;
            spur_clear         <= 1'b0;
            stop_request       <= 1'b0;
            stopping           <= 1'b0;
            commit_pending     <= 1'b0;
            commit_was_visited <= 1'b0;
            progress           <= '0;
            spur_present       <= 1'b0;
        end else begin
            bus_response.ready <= 1'b0;
            bus_response.error <= 1'b0;
            spur_clear         <= 1'b0;
            stop_request       <= 1'b0;
            stopping           <= stop_request;

            // count visited entries
            progress <= progress + 11'(finish_write && !drop_finish)
                                 - 11'(commit_write && commit_was_visited);
            if (commit_write) commit_pending <= 1'b0;

            case (host_state)
                H_IDLE: begin
                    if (running && bus_select && (bus_request.read || bus_request.write) && !bus_response.ready) begin
                        host_state <= H_DECODE;
                    end
                end

                H_DECODE: begin
                    // judge the row against the count of the cycle of its read
                    spur_present <= 10'(host_address[11:3]) < spur_count;
                    host_state             <= H_IDLE;
                    bus_response.ready     <= 1'b1;
                    bus_response.read_data <= '0;
                    if (host_read == host_write) begin
                        bus_response.error <= 1'b1;
                    end else if (register_region && host_write) begin
                        if (!host_writable) begin
                            bus_response.error <= 1'b1;
                        end else begin
                            case (register_word)
                                SEARCH_CONTROL: begin
                                    run          <= host_data[0];
                                    stop_request <= run && !host_data[0];
                                end
                                SPUR_CLEAR:       spur_clear <= 1'b1;
                                REPEATS:          next_repeats <= host_data[3:0];
                                THRESHOLD:        next_threshold <= host_data[15:0];
                                WINDOW:           next_window <= host_data[5:0];
                                GUARD:            next_guard <= host_data[3:0];
                                SEARCH_LOW:       next_low <= host_data[11:0];
                                SEARCH_HIGH:      next_high <= host_data[11:0];
                                OVERLAP:          next_overlap <= host_data[0];
                                AVERAGES:         next_averages <= host_data[10:0];
                                CANDIDATE_COUNT:  list_count <= host_data[10:0];
                                CANDIDATE_INDEX:  staged_index <= host_data[9:0];
                                CANDIDATE_OFFSET: staged_offset <= host_data;
                                CANDIDATE_MODE: begin
                                    staged_decimation <= host_data[2:0];
                                    staged_gain       <= host_data[7:4];
                                end
                                CANDIDATE_COMMIT: begin
                                    // read the old entry first, for PROGRESS
                                    bus_response.ready <= 1'b0;
                                    host_state         <= H_COMMIT_READ;
                                end
                                default: ;
                            endcase
                        end
                    end else if (register_region) begin
                        if (readable(register_word)) bus_response.read_data <= {4'd0, register_value};
                        else                         bus_response.error <= 1'b1;
                    end else if (list_region && host_read) begin
                        bus_response.ready <= 1'b0;
                        host_state         <= H_LIST_READ;
                    end else if (spur_region && host_read) begin
                        bus_response.ready <= 1'b0;
                        host_state         <= H_SPUR_WAIT;
                    end else begin
                        bus_response.error <= 1'b1;
                    end
                end

                H_LIST_READ: host_state <= H_LIST_WAIT;
                H_LIST_WAIT: host_state <= H_LIST_DATA;

                // the entry is in read_entry for this cycle only
                H_LIST_DATA: begin
                    host_state         <= H_IDLE;
                    bus_response.ready <= 1'b1;
                    case (host_address[1:0])
                        2'd0: bus_response.read_data <= {4'd0, read_entry.offset};
                        2'd1: bus_response.read_data <= {28'd0, read_entry.gain, 1'b0, read_entry.decimation};
                        2'd2: bus_response.read_data <= {29'd0, lowest(read_holders), read_holders != '0,
                                                         read_entry.overloaded, read_entry.found, read_entry.visited};
                        default: bus_response.read_data <= '0;
                    endcase
                end

                H_SPUR_WAIT: host_state <= H_SPUR_DATA;

                H_SPUR_DATA: begin
                    host_state             <= H_IDLE;
                    bus_response.ready     <= 1'b1;
                    bus_response.read_data <= spur_present ? {4'd0, spur_data} : '0;
                end

                H_COMMIT_READ: host_state <= H_COMMIT_PASS;
                H_COMMIT_PASS: host_state <= H_COMMIT_WAIT;

                H_COMMIT_WAIT: begin
                    commit_pending     <= 1'b1;
                    commit_was_visited <= read_entry.visited;
                    host_state         <= H_COMMIT_WRITE;
                end

                H_COMMIT_WRITE: begin
                    if (commit_write) begin
                        host_state             <= H_IDLE;
                        bus_response.ready     <= 1'b1;
                        bus_response.read_data <= '0;
                    end
                end

                default: host_state <= H_IDLE;
            endcase
        end
    end

    // Take the holders at the edge that reads the entry. No result for the
    // entry is written at that edge, so the two always agree.
    always_ff @(posedge clk) begin
        if (host_state == H_LIST_READ) read_holders <= list_holders;
    end

    always_ff @(posedge clk) begin
        if (host_state == H_IDLE) begin
            host_address <= bus_request.address[11:0];
            host_data    <= bus_request.write_data;
            host_read    <= bus_request.read;
            host_write   <= bus_request.write;

            // Judge the region and the written value a cycle ahead of the
            // decode, which keeps the value's compares off the write enables.
            register_region <= bus_request.address[23:8] == 16'h0008;
            list_region     <= bus_request.address[23:12] == 12'h001;
            spur_region     <= bus_request.address[23:12] == 12'h002;
            host_writable   <= writable(bus_request.address[7:0], bus_request.write_data);
        end
    end

endmodule
