// Spur discrimination

module ssa_disc (
    input  logic clk,
    input  logic rst,

    // sums of final frames and average events from the averaging unit
    input  logic tap_valid,
    input  logic [11:0] tap_bin,
    input  ssa_pkg::power_t tap_sum,
    input  logic tap_first,
    input  logic tap_last,
    input  ssa_pkg::core_tag_t tap_tag,
    input  logic average_done,
    input  logic average_void,
    input  logic [2:0] average_channel,

    // fault epoch and the tuning of every channel
    input  logic [7:0] epoch,
    input  logic [7:0] current_tuning [8],

    // candidates and their settings from the scheduler
    input  logic [7:0]  candidate_start,
    input  logic [7:0]  channel_active,
    input  logic        stop_request,
    input  logic [3:0]  repeats [8],
    input  logic [15:0] threshold [8],
    input  logic [5:0]  window [8],
    input  logic [3:0]  guard [8],
    input  logic [11:0] search_low [8],
    input  logic [11:0] search_high [8],
    input  logic [31:0] candidate_offset [8],
    input  logic [2:0]  candidate_decimation [8],
    input  logic [9:0]  candidate_index [8],

    // spur list
    input  logic [9:0]  spur_room,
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
    output logic [9:0]  record_candidate,

    // judgements and channel status
    output logic        judged_valid,
    output logic [2:0]  judged_channel,
    output logic        judged_complete,
    output logic        judged_found,
    output logic [7:0]  averages [8],
    output logic [7:0]  overloaded,
    output logic [7:0]  waiting,
    output logic [6:0]  tracked [8],

    // averages dropped because a later one overwrote their bins
    output logic [15:0] abandoned
);

    import ssa_pkg::*;

    // The flag of a bin is in the mask queue 16 cycles after its step forms,
    // and the second pass reads it LAG steps, at least 18 cycles, later.
    localparam int LAG = 9;

    typedef enum logic [1:0] {OPEN, DONE, VOID} outcome_t;
    typedef enum logic [2:0] {J_IDLE, J_SWEEP, J_DRAIN, J_RESOLVE, J_RELEASE} judge_state_t;

    // store the sums as they pass
    logic [35:0] store [4096];
    logic [11:0] store_address;
    power_t      store_data;

    always_ff @(posedge clk) begin
        if (tap_valid) store[tap_bin] <= tap_sum;
        store_data <= store[store_address];
    end

    // the average on the tap
    logic        slot_valid;
    logic        slot_id;
    logic [2:0]  slot_channel;
    core_tag_t   slot_tag;
    logic [12:0] slot_written;
    logic        slot_ended;
    outcome_t    slot_outcome;
    logic        slot_cancelled;
    logic        slot_taken;
    outcome_t    previous_outcome;
    logic        event_here;
    logic        take;
    logic        first_word;
    logic        later;

    assign first_word = tap_valid && tap_first;
    assign event_here = (average_done || average_void) && slot_valid && slot_outcome == OPEN
                        && average_channel == slot_channel;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slot_valid       <= 1'b0;
            slot_id          <= 1'b0;
            slot_channel     <= '0;
            slot_tag         <= '0;
            slot_written     <= '0;
            slot_ended       <= 1'b0;
            slot_outcome     <= OPEN;
            slot_cancelled   <= 1'b0;
            slot_taken       <= 1'b0;
            previous_outcome <= VOID;
        end else begin
            if (first_word) begin
                // An average that never saw its event is treated as voided.
                // Only the first later word after a take sets this, so it
                // stays the outcome of the judged average.
                if (take || !later) begin
                    previous_outcome <= event_here ? (average_done ? DONE : VOID)
                                        : slot_outcome == OPEN ? VOID : slot_outcome;
                end
                slot_valid     <= 1'b1;
                slot_id        <= !slot_id;
                slot_channel   <= tap_tag.frame.channel;
                slot_tag       <= tap_tag;
                slot_written   <= 13'(tap_bin) + 13'd1;
                slot_ended     <= tap_last;
                slot_outcome   <= OPEN;
                slot_cancelled <= candidate_start[tap_tag.frame.channel];
                slot_taken     <= 1'b0;
            end else begin
                if (tap_valid) begin
                    slot_written <= 13'(tap_bin) + 13'd1;
                    if (tap_last) slot_ended <= 1'b1;
                end
                if (event_here) slot_outcome <= average_done ? DONE : VOID;
                if (candidate_start[slot_channel]) slot_cancelled <= 1'b1;
                if (take) slot_taken <= 1'b1;
            end
        end
    end

    // Every first word after the take is of a later average, which writes
    // over the judged one from bin 0 up.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)             later <= 1'b0;
        else if (take)       later <= first_word;
        else if (first_word) later <= 1'b1;
    end

    // Take the stop at the same edge as the scheduler does.
    logic stopping;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) stopping <= 1'b0;
        else     stopping <= stop_request;
    end

    // judge one average at a time
    judge_state_t state;
    // Only the simulation checks and the top-level testbench read judge_id.
    logic         judge_id;
    logic [2:0]   judge_channel;
    logic [7:0]   judge_select;
    logic         judge_retune;
    core_tag_t    judge_tag;
    logic         judge_cancelled;
    logic         judge_inactive;
    logic         judge_retuned;
    logic         judge_aborted;
    logic         judge_abandoned;
    logic         record_slot;
    logic [3:0]   judge_repeats;
    logic [15:0]  judge_threshold;
    logic [5:0]   judge_window;
    logic [3:0]   judge_guard;
    logic [11:0]  judge_low;
    logic [11:0]  judge_high;
    logic [31:0]  judge_offset;
    logic [2:0]   judge_decimation;
    logic [9:0]   judge_candidate;
    logic         judge_bank;
    logic [6:0]   judge_count;
    logic [6:0]   judge_span;

    logic [7:0]   slot_pending [2];
    logic         skip_sweep;
    logic         sweep_start;
    logic         sweep_go;
    logic         skip_go;
    logic         sweep_stop;
    logic         sweep_busy;
    logic         sweep_running;
    logic [12:0]  sweep_next_bin;
    logic [12:0]  written;
    logic         overrun;
    outcome_t     outcome;
    logic         window_busy;
    logic         track_busy;
    logic         records_busy;
    logic [7:0]   records_free;

    logic         bank [8];
    logic [6:0]   table_count [8];

    // Test the record slot of the next take a cycle ahead. Its count can only
    // fall while the unit is idle, because a release adds to the other slot,
    // so a test a cycle old never lets a take in too early. The slot flips at
    // a take, and the state leaves idle for at least two cycles after it.
    logic slot_free;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) slot_free <= 1'b0;
        else     slot_free <= slot_pending[!record_slot] == '0;
    end

    assign take       = state == J_IDLE && slot_valid && !slot_taken && slot_free;
    assign skip_sweep = slot_tag.frame.saturated != '0 || slot_outcome == VOID || slot_cancelled
                        || candidate_start[slot_channel];
    assign sweep_start = take && !skip_sweep;

    assign outcome = later ? previous_outcome : slot_outcome;
    assign written = later || slot_ended ? 13'd4096 : slot_written;

    // A later average may not reach the bin that the sweep reads next. The
    // check is registered, and the writer moves at most one bin a cycle, so a
    // margin of four bins covers it. The flag holds until the next take,
    // because the write count falls again when a third average starts. It is
    // cleared a cycle after the take, when the sweep's step is back at 0.
    logic taken;

    assign taken = sweep_go || skip_go;

    always_ff @(posedge clk or posedge rst) begin
        if (rst)        overrun <= 1'b0;
        else if (taken) overrun <= 1'b0;
        else if (later && !sweep_next_bin[12] && slot_written + 13'd4 > sweep_next_bin) overrun <= 1'b1;
    end

    // Keep the judged channel also as a one-hot select, so a retune of it is
    // two LUTs deep instead of an eight-way mux.
    assign judge_retune = (candidate_start & judge_select) != '0;

    assign sweep_stop = state == J_SWEEP && sweep_running
                        && (outcome == VOID || judge_cancelled || judge_retune || overrun);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= J_IDLE;
            judge_id        <= 1'b0;
            judge_cancelled <= 1'b0;
            judge_inactive  <= 1'b0;
            judge_retuned   <= 1'b0;
            judge_aborted   <= 1'b0;
            judge_abandoned <= 1'b0;
            judge_select    <= '0;
            record_slot     <= 1'b0;
        end else begin
            case (state)
                J_IDLE: if (take) begin
                    judge_id        <= slot_id;
                    judge_cancelled <= slot_cancelled || candidate_start[slot_channel];
                    judge_inactive  <= 1'b0;
                    judge_retuned   <= 1'b0;
                    judge_aborted   <= 1'b0;
                    judge_abandoned <= 1'b0;
                    judge_select    <= 8'd1 << slot_channel;
                    record_slot     <= !record_slot;
                    state           <= skip_sweep ? J_RESOLVE : J_SWEEP;
                end
                J_SWEEP: begin
                    if (sweep_stop) judge_aborted <= 1'b1;
                    if (sweep_running && overrun && outcome != VOID && !judge_cancelled && !judge_retune) begin
                        judge_abandoned <= 1'b1;
                    end
                    if (!sweep_busy && !sweep_go) state <= J_DRAIN;
                end
                J_DRAIN: if (!window_busy && !track_busy && !records_busy) state <= J_RESOLVE;
                J_RESOLVE: if (outcome != OPEN) state <= J_RELEASE;
                J_RELEASE: state <= J_IDLE;
                default: state <= J_IDLE;
            endcase
            if (state != J_IDLE && judge_retune) judge_cancelled <= 1'b1;

            // Note a stop or a new tuning of the judged channel as a retune
            // is noted, so that the scheduler's registers reach the decision
            // through a register of this unit
            if (state != J_IDLE && (judge_select & ~channel_active) != '0) judge_inactive <= 1'b1;
            if (stopping) judge_inactive <= 1'b1;
            if (state != J_IDLE && judge_tag.frame.tuning != current_tuning[judge_channel]) judge_retuned <= 1'b1;
        end
    end

    // settings of the candidate, taken with the average
    always_ff @(posedge clk) begin
        if (take) begin
            judge_channel    <= slot_channel;
            judge_tag        <= slot_tag;
            judge_repeats    <= repeats[slot_channel];
            judge_threshold  <= threshold[slot_channel];
            judge_window     <= window[slot_channel];
            judge_guard      <= guard[slot_channel];
            judge_span       <= 7'(window[slot_channel]) + 7'(guard[slot_channel]) * 2 + 7'd1;
            judge_low        <= search_low[slot_channel];
            judge_high       <= search_high[slot_channel];
            judge_offset     <= candidate_offset[slot_channel];
            judge_decimation <= candidate_decimation[slot_channel];
            judge_candidate  <= candidate_index[slot_channel];
            judge_bank       <= bank[slot_channel];
            judge_count      <= table_count[slot_channel];
        end
    end

    // Stop reading while the record buffer could not take the declarations
    // still in flight, about six.
    logic records_low;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) records_low <= 1'b0;
        else     records_low <= records_free < 8'd10;
    end

    // Settings reach the sweep one cycle after the take, with its start.
    // The tracker starts in that cycle too when the sweep is skipped.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sweep_go <= 1'b0;
            skip_go  <= 1'b0;
        end else begin
            sweep_go <= sweep_start;
            skip_go  <= take && skip_sweep;
        end
    end

    // sweep, window sums and tracking
    logic        item_valid;
    logic        item_pass;
    logic [12:0] item_step;
    power_t      item_enter;
    power_t      item_leave;
    logic [5:0]  item_count;
    power_t      item_centre;
    logic [13:0] item_bin;
    logic        result_valid;
    logic        result_pass;
    logic [13:0] result_bin;
    power_t      result_value;
    logic [98:0] result_sum;
    logic [6:0]  result_count;
    logic        result_above;

    ssa_disc_sweep #(.LAG(LAG)) sweep (
        .clk           (clk),
        .rst           (rst),
        .start         (sweep_go),
        .stop          (sweep_stop),
        .window        (judge_window),
        .guard         (judge_guard),
        .search_high   (judge_high),
        .written       (written),
        .hold          (records_low),
        .store_address (store_address),
        .store_data    (store_data),
        .next_bin      (sweep_next_bin),
        .running       (sweep_running),
        .busy          (sweep_busy),
        .flag_valid    (result_valid && !result_pass),
        .flag          (result_above && result_bin[13:12] == 2'b00),
        .item_valid    (item_valid),
        .item_pass     (item_pass),
        .item_step     (item_step),
        .item_enter    (item_enter),
        .item_leave    (item_leave),
        .item_count    (item_count),
        .item_centre   (item_centre),
        .item_bin      (item_bin)
    );

    ssa_disc_window window_sums (
        .clk          (clk),
        .rst          (rst),
        .clear        (sweep_go),
        .threshold    (judge_threshold),
        .span         (judge_span),
        .item_valid   (item_valid),
        .item_pass    (item_pass),
        .item_step    (item_step),
        .item_enter   (item_enter),
        .item_leave   (item_leave),
        .item_count   (item_count),
        .item_centre  (item_centre),
        .item_bin     (item_bin),
        .busy         (window_busy),
        .result_valid (result_valid),
        .result_pass  (result_pass),
        .result_bin   (result_bin),
        .result_value (result_value),
        .result_sum   (result_sum),
        .result_count (result_count),
        .result_above (result_above)
    );

    logic [6:0]  new_count;
    logic [6:0]  declared;
    logic        push_valid;
    logic [11:0] push_bin;
    power_t      push_peak;
    logic [98:0] push_sum;
    logic [6:0]  push_count;

    ssa_disc_track track (
        .clk          (clk),
        .rst          (rst),
        .start        (sweep_go || skip_go),
        .channel      (judge_channel),
        .old_bank     (judge_bank),
        .old_count    (judge_count),
        .repeats      (judge_repeats),
        .window       (judge_window),
        .search_low   (judge_low),
        .search_high  (judge_high),
        .result_valid (result_valid && result_pass),
        .result_bin   (result_bin),
        .result_value (result_value),
        .result_sum   (result_sum),
        .result_count (result_count),
        .result_above (result_above),
        .new_count    (new_count),
        .declared     (declared),
        .busy         (track_busy),
        .push_valid   (push_valid),
        .push_bin     (push_bin),
        .push_peak    (push_peak),
        .push_sum     (push_sum),
        .push_count   (push_count)
    );

    // resolve the average once its event is in, release it a cycle later
    logic       resolve;
    logic       release_now;
    logic       ignored;
    logic       epoch_current;
    logic       overloaded_average;
    logic       refused;
    logic       keep_epoch_current;
    logic       keep_refused;
    logic       keep_overloaded;
    logic [7:0] count_select;
    logic [7:0] commit_select;
    logic [7:0] pending;
    logic [9:0] room_left;
    logic       commit;
    logic       discard;
    logic       counted;

    // The room is taken a cycle old. A record taken by the list in that cycle
    // leaves it unchanged, and a clear only adds room.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) room_left <= '0;
        else     room_left <= spur_room - 10'(pending);
    end

    assign resolve            = state == J_RESOLVE && outcome != OPEN;
    assign release_now        = state == J_RELEASE;
    assign ignored            = outcome != DONE || judge_cancelled || judge_aborted || judge_inactive
                                || judge_retuned;
    assign epoch_current      = judge_tag.epoch == epoch;
    assign overloaded_average = judge_tag.frame.saturated != '0;
    assign refused            = 10'(declared) > room_left;

    always_ff @(posedge clk) begin
        if (resolve) begin
            keep_epoch_current <= epoch_current;
            keep_refused       <= refused;
            keep_overloaded    <= overloaded_average;
        end
    end

    // Register the decision at the resolution as a one-hot channel select,
    // which is set only in the release cycle. A retune, stop or new tuning in
    // the resolution cycle is noted by then and cancels the release, and a
    // retune in the release cycle itself still cancels it, two LUTs ahead of
    // the record counts. An epoch that moved at the edge before the release
    // turns it into the release of a stale average, as if the resolution had
    // seen the new epoch. The epoch only ever steps by one, so its low bit
    // shows the move without an 8-bit compare on the commit path.
    logic release_cancel;
    logic epoch_moved;
    logic epoch_kept;
    logic [7:0] epoch_seen;

    assign release_cancel = judge_cancelled || judge_inactive || judge_retuned || stopping;
    assign epoch_moved    = epoch[0] != epoch_seen[0];
    assign epoch_kept     = keep_epoch_current && !epoch_moved;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count_select  <= '0;
            commit_select <= '0;
        end else begin
            count_select  <= resolve && !ignored ? judge_select : '0;
            commit_select <= resolve && !ignored && !overloaded_average && epoch_current && !refused
                             ? judge_select : '0;
        end
    end

    assign counted = !release_cancel && (count_select & ~candidate_start) != '0;
    assign commit  = !release_cancel && !epoch_moved && (commit_select & ~candidate_start) != '0;
    assign discard = release_now && !commit;

    // Take the next average number a cycle early. The count of the judged
    // channel only moves at a release or a retune, and a retune in the
    // resolution cycle cancels the release.
    logic [7:0] next_average;

    always_ff @(posedge clk) begin
        next_average <= averages[judge_channel] == 8'hFF ? 8'hFF : averages[judge_channel] + 1'b1;
    end

    ssa_disc_records records (
        .clk                 (clk),
        .rst                 (rst),
        .push_valid          (push_valid),
        .push_slot           (record_slot),
        .push_bin            (push_bin),
        .push_peak           (push_peak),
        .push_sum            (push_sum),
        .push_count          (push_count),
        .busy                (records_busy),
        .free                (records_free),
        .commit              (commit),
        .discard             (discard),
        .commit_records      (declared),
        .context_slot        (record_slot),
        .context_channel     (judge_channel),
        .context_tuning      (judge_tag.frame.tuning),
        .context_offset      (judge_offset),
        .context_decimation  (judge_decimation),
        .context_average     (next_average),
        .context_first_index (judge_tag.frame.first_index),
        .context_candidate   (judge_candidate),
        .pending             (pending),
        .slot_pending        (slot_pending),
        .record_valid        (record_valid),
        .record_ready        (record_ready),
        .record_channel      (record_channel),
        .record_tuning       (record_tuning),
        .record_offset       (record_offset),
        .record_decimation   (record_decimation),
        .record_bin          (record_bin),
        .record_peak         (record_peak),
        .record_floor        (record_floor),
        .record_average      (record_average),
        .record_first_index  (record_first_index),
        .record_candidate    (record_candidate)
    );

    // count abandoned averages
    logic        given_up;
    logic [16:0] abandoned_next;

    // An average still waiting for the take when the next one starts would
    // have been judged if its event came as done and no retune cut it.
    always_ff @(posedge clk or posedge rst) begin
        if (rst) given_up <= 1'b0;
        else     given_up <= first_word && slot_valid && !slot_taken && !take && slot_outcome == DONE
                             && !slot_cancelled;
    end

    assign abandoned_next = 17'(abandoned) + 17'(given_up) + 17'(release_now && judge_abandoned);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) abandoned <= '0;
        else     abandoned <= abandoned_next[16] ? 16'hFFFF : abandoned_next[15:0];
    end

    // check what the early decision relies on
`ifndef SYNTHESIS
    logic live_counted_at_resolve;
    logic live_committed_at_resolve;
    logic epoch_known;

    always @(posedge clk or posedge rst) begin
        if (rst) epoch_known <= 1'b0;
        else     epoch_known <= 1'b1;
    end

    always @(posedge clk) begin
        if (resolve) begin
            live_counted_at_resolve <= !(outcome != DONE || judge_cancelled || judge_retune || judge_aborted
                                         || !channel_active[judge_channel] || stopping
                                         || judge_tag.frame.tuning != current_tuning[judge_channel]);
            live_committed_at_resolve <= !(outcome != DONE || judge_cancelled || judge_retune || judge_aborted
                                           || !channel_active[judge_channel] || stopping
                                           || judge_tag.frame.tuning != current_tuning[judge_channel])
                                         && judge_tag.frame.saturated == '0 && judge_tag.epoch == epoch
                                         && 10'(declared) <= room_left;
        end
    end

    // the registered fetch test needs a written count that never falls
    logic [12:0] written_before;

    always @(posedge clk) begin
        written_before <= written;
        if (!rst && state == J_SWEEP && !sweep_go) begin
            assert (written >= written_before) else $error("written count fell during a sweep");
        end
        if (!rst && state != J_IDLE && !later) begin
            assert (judge_id == slot_id) else $error("the judged average left the tap without a later first word");
        end
    end

    always @(posedge clk) begin
        if (!rst && state != J_IDLE) begin
            assert (judge_select == 8'd1 << judge_channel) else $error("judge select is not the judged channel");
        end
        if (!rst && (count_select != '0 || commit_select != '0)) begin
            assert (release_now) else $error("judgement select outside the release cycle");
        end
        if (!rst && release_now) begin
            assert (counted == (live_counted_at_resolve && !candidate_start[judge_channel] && !stopping))
                else $error("release decision differs from the one taken at the resolution");
        end
        if (!rst && release_now) begin
            assert (commit == (live_committed_at_resolve && !candidate_start[judge_channel] && !stopping
                               && judge_tag.epoch == epoch))
                else $error("commit differs from a decision taken in the release cycle");
        end
        if (!rst && commit) begin
            assert (next_average == (averages[judge_channel] == 8'hFF ? 8'hFF : averages[judge_channel] + 1'b1))
                else $error("average number moved after the resolution");
        end
        if (!rst && take) begin
            assert (slot_pending[!record_slot] == '0) else $error("take while the records of its slot remain");
        end
        if (!rst && epoch_known) begin
            assert (epoch == epoch_seen || epoch == epoch_seen + 8'd1) else $error("the epoch moved by more than one");
        end
    end
`endif

    // channel state
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            epoch_seen      <= '0;
            overloaded      <= '0;
            waiting         <= '0;
            judged_valid    <= 1'b0;
            judged_channel  <= '0;
            judged_complete <= 1'b0;
            judged_found    <= 1'b0;
            for (int i = 0; i < 8; i++) begin
                bank[i]        <= 1'b0;
                table_count[i] <= '0;
                averages[i]    <= '0;
            end
        end else begin
            epoch_seen   <= epoch;
            judged_valid <= release_now;

            if (release_now) begin
                judged_channel  <= judge_channel;
                judged_complete <= commit || (counted && keep_overloaded && epoch_kept);
                judged_found    <= commit && declared != '0;
            end

            // A retune in the release cycle clears its channel below, so only
            // the bank needs the live cancel.
            for (int i = 0; i < 8; i++) begin
                if (count_select[i] && !release_cancel && (keep_overloaded || !epoch_kept || !keep_refused)) begin
                    if (averages[i] != 8'hFF) averages[i] <= averages[i] + 1'b1;
                end
                if (count_select[i] && !release_cancel && keep_overloaded) overloaded[i] <= 1'b1;
                if (count_select[i] && !release_cancel && (keep_overloaded || !epoch_kept)) table_count[i] <= '0;
                if (count_select[i] && !release_cancel && !keep_overloaded && epoch_kept && keep_refused)
                    waiting[i] <= 1'b1;
                if (commit_select[i] && !release_cancel && !epoch_moved) begin
                    if (!candidate_start[i]) bank[i] <= !judge_bank;
                    table_count[i] <= new_count;
                    waiting[i]     <= 1'b0;
                end
            end

            // a new epoch voids the peak history of every candidate
            if (epoch != epoch_seen) begin
                for (int i = 0; i < 8; i++) table_count[i] <= '0;
            end

            for (int i = 0; i < 8; i++) begin
                if (candidate_start[i]) begin
                    table_count[i] <= '0;
                    averages[i]    <= '0;
                    overloaded[i]  <= 1'b0;
                    waiting[i]     <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) tracked[i] = table_count[i];
    end

endmodule
