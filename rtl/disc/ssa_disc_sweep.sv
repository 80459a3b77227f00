// Sweep over one stored average

module ssa_disc_sweep #(
    parameter int LAG = 9
) (
    input  logic clk,
    input  logic rst,
    input  logic start,
    input  logic stop,
    input  logic [5:0]  window,
    input  logic [3:0]  guard,
    input  logic [11:0] search_high,

    // stored sums, registered read
    input  logic [12:0] written,
    input  logic        hold,
    output logic [11:0] store_address,
    input  ssa_pkg::power_t store_data,
    output logic [12:0] next_bin,
    output logic        running,
    output logic        busy,

    // first-pass results coming back
    input  logic        flag_valid,
    input  logic        flag,

    // items for the window pipeline
    output logic        item_valid,
    output logic        item_pass,
    output logic [12:0] item_step,
    output ssa_pkg::power_t item_enter,
    output ssa_pkg::power_t item_leave,
    output logic [5:0]  item_count,
    output ssa_pkg::power_t item_centre,
    output logic [13:0] item_bin
);

    import ssa_pkg::*;

    // step s reads bin s; the taps trail it
    logic [12:0] step;
    logic [12:0] last_step;
    logic        fetch;
    logic        fetched;
    logic        form;
    logic        readable;
    power_t      stored;

    assign next_bin = step;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            running   <= 1'b0;
            step      <= '0;
            last_step <= '0;
            fetched   <= 1'b0;
            form      <= 1'b0;
        end else begin
            fetched <= fetch;
            form    <= fetched;
            if (start) begin
                running   <= 1'b1;
                step      <= '0;
                last_step <= 13'(search_high) + 13'd1 + 13'(window) * 2 + 13'(guard) * 2 + 13'd4 + 13'(LAG);
            end else if (stop) begin
                running <= 1'b0;
            end else if (fetch) begin
                step <= step + 1'b1;
                if (step == last_step) running <= 1'b0;
            end
        end
    end

    // Register the test against written to keep the write count off the
    // fetch enables. A fetch is never followed by another in the next cycle,
    // so a set test is always of the current step. This needs written never
    // to fall during a sweep.
    always_ff @(posedge clk or posedge rst) begin
        if (rst)        readable <= 1'b0;
        else if (start) readable <= 1'b0;
        else            readable <= step[12] || step < written;
    end

    // The store is read in two cycles, through its output register, and a
    // step is formed every other cycle, so each pass sends at most one item
    // every other cycle. Registers taken at a read hold until its step forms.
    assign fetch         = running && !stop && !fetched && !hold && readable;
    assign store_address = step[11:0];

    always_ff @(posedge clk) begin
        stored <= store_data;
    end

    // tap positions, registered with the read
    logic [12:0] formed_step;
    logic [14:0] offset [5];
    logic [14:0] tap_bin [6];
    logic [5:0]  tap_in;
    logic [14:0] next_tap [6];

    always_ff @(posedge clk) begin
        if (start) begin
            offset[0] <= 15'(window);
            offset[1] <= 15'(window) + 15'(guard);
            offset[2] <= 15'(window) + 15'(guard) + 15'(4 + LAG);
            offset[3] <= 15'(window) * 2 + 15'(guard) + 15'(4 + LAG);
            offset[4] <= 15'(window) * 2 + 15'(guard) * 2 + 15'(4 + LAG);
        end
    end

    always_comb begin
        next_tap[0] = 15'(step);
        for (int i = 1; i < 6; i++) next_tap[i] = 15'(step) - offset[i-1];
    end

    // a bin is in the spectrum when it lies in 0 to 4,095
    always_ff @(posedge clk) begin
        if (fetch) begin
            formed_step <= step;
            for (int i = 0; i < 6; i++) begin
                tap_bin[i] <= next_tap[i];
                tap_in[i]  <= next_tap[i][14:12] == 3'b000;
            end
        end
    end

    // delay chain from the read bin down to the second-pass centre
    power_t entering;
    power_t first_leave;
    power_t first_value;
    power_t second_value;
    logic [36:0] second_leave_word;
    power_t second_centre_value;
    logic   enter_mask;

    assign entering = tap_in[0] ? stored : '0;

    ssa_disc_delay #(.WIDTH(36), .DEPTH(32), .BYPASS(1'b0)) chain_right (
        .clk (clk), .rst (rst), .advance (form), .length (window),
        .in (entering), .out (first_leave)
    );

    ssa_disc_delay #(.WIDTH(36), .DEPTH(16)) chain_guard (
        .clk (clk), .rst (rst), .advance (form), .length ({1'b0, guard}),
        .in (first_leave), .out (first_value)
    );

    ssa_disc_delay #(.WIDTH(36), .DEPTH(16), .BYPASS(1'b0)) chain_lag (
        .clk (clk), .rst (rst), .advance (form), .length (5'(4 + LAG)),
        .in (first_value), .out (second_value)
    );

    ssa_disc_delay #(.WIDTH(37), .DEPTH(32), .BYPASS(1'b0)) chain_second_right (
        .clk (clk), .rst (rst), .advance (form), .length (window),
        .in ({enter_mask, second_value}), .out (second_leave_word)
    );

    ssa_disc_delay #(.WIDTH(36), .DEPTH(16)) chain_second_guard (
        .clk (clk), .rst (rst), .advance (form), .length ({1'b0, guard}),
        .in (second_leave_word[35:0]), .out (second_centre_value)
    );

    // exclusion mask: a bin is kept when no flag lies within four bins
    logic [7:0]  flags;
    logic [15:0] keep_queue;
    logic [3:0]  keep_write;
    logic [3:0]  keep_read;
    logic        keep_pop;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flags      <= '0;
            keep_write <= '0;
        end else if (start) begin
            flags      <= '0;
            keep_write <= '0;
        end else if (flag_valid) begin
            flags                  <= {flags[6:0], flag};
            keep_queue[keep_write] <= {flags[7:0], flag} == '0;
            keep_write             <= keep_write + 1'b1;
        end
    end

    // The mask of bin y comes from the flag of bin y + 4, which left the
    // pipeline at least LAG steps after its own step.
    assign keep_pop = form && formed_step >= 13'(LAG);

    always_ff @(posedge clk or posedge rst) begin
        if (rst)           keep_read <= '0;
        else if (start)    keep_read <= '0;
        else if (keep_pop) keep_read <= keep_read + 1'b1;
    end

    assign enter_mask = keep_pop && keep_queue[keep_read];

    // right-window bin counts
    logic       enter_in;
    logic       leave_in;
    logic       second_enter_in;
    logic       second_leave_in;
    logic [5:0] first_count;
    logic [5:0] second_count;
    logic [5:0] first_count_next;
    logic [5:0] second_count_next;

    assign enter_in        = tap_in[0];
    assign leave_in        = tap_in[1];
    assign second_enter_in = tap_in[3] && enter_mask;
    assign second_leave_in = tap_in[4] && second_leave_word[36];

    assign first_count_next  = first_count + 6'(enter_in) - 6'(leave_in);
    assign second_count_next = second_count + 6'(second_enter_in) - 6'(second_leave_in);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            first_count  <= '0;
            second_count <= '0;
        end else if (start) begin
            first_count  <= '0;
            second_count <= '0;
        end else if (form) begin
            first_count  <= first_count_next;
            second_count <= second_count_next;
        end
    end

    // form both items, send the first now and the second next cycle
    logic        second_pending;
    logic [12:0] second_step;
    power_t      second_enter_value;
    power_t      second_leave_value;
    logic [5:0]  second_count_value;
    power_t      second_centre_word;
    logic [13:0] second_bin;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) second_pending <= 1'b0;
        else     second_pending <= form;
    end

    always_ff @(posedge clk) begin
        if (form) begin
            second_step        <= formed_step;
            second_enter_value <= second_enter_in ? second_value : '0;
            second_leave_value <= second_leave_in ? power_t'(second_leave_word[35:0]) : '0;
            second_count_value <= second_count_next;
            second_centre_word <= tap_in[5] ? second_centre_value : '0;
            second_bin         <= tap_bin[5][13:0];
        end
    end

    assign busy        = running || fetched || form || second_pending;
    assign item_valid  = form || second_pending;
    assign item_pass   = !form;
    assign item_step   = form ? formed_step : second_step;
    assign item_enter  = form ? entering : second_enter_value;
    assign item_leave  = form ? (leave_in ? first_leave : '0) : second_leave_value;
    assign item_count  = form ? first_count_next : second_count_value;
    assign item_centre = form ? (tap_in[2] ? first_value : '0) : second_centre_word;
    assign item_bin    = form ? tap_bin[2][13:0] : second_bin;

endmodule
