// Dual-clock frame FIFO

module ssa_eth_fifo #(
    parameter int ADDRESS_BITS = 12
) (
    // write half
    input  logic                  clk_write,
    input  logic                  rst_write,
    output logic                  write_open,
    input  logic                  write,
    input  logic [8:0]            write_data,
    input  logic                  write_commit,
    input  logic                  write_rollback,
    output logic [ADDRESS_BITS:0] write_free,

    // read half
    input  logic                  clk_read,
    input  logic                  rst_read,
    output logic                  read_open,
    output logic                  read_valid,
    output logic [8:0]            read_data,
    input  logic                  read_ready,
    input  logic                  read_rewind,
    input  logic                  read_release,
    input  logic                  read_drain
);

    import ssa_gray::*;

    localparam int POINTER_BITS = ADDRESS_BITS + 1;
    localparam logic [POINTER_BITS-1:0] DEPTH = POINTER_BITS'(2 ** ADDRESS_BITS);

    typedef logic [POINTER_BITS-1:0] pointer_t;

    // Write half
    pointer_t write_pointer;
    pointer_t commit_pointer;
    pointer_t commit_count;
    pointer_t commit_gray;
    pointer_t read_gray_seen;
    pointer_t read_partial;
    pointer_t read_pointer_seen;
    logic     write_done;
    logic     read_done_seen;
    logic     accept;

    // Read half
    pointer_t   cursor;
    pointer_t   start;
    pointer_t   frame_end;
    pointer_t   frames_released;
    pointer_t   walk;
    pointer_t   walk_gray;
    pointer_t   commit_gray_seen;
    pointer_t   commit_count_seen;
    logic       read_done;
    logic       write_done_seen;
    logic       ended;
    logic       deliver;
    logic       fetch;
    logic       take;
    logic       arrival;
    logic       last_arrival;
    logic [8:0] ram_data;
    logic [1:0]       stage_valid;
    pointer_t [1:0]   stage_address;
    logic [3:0][8:0]  queue;
    logic [1:0] head;
    logic [1:0] tail;
    logic [2:0] queued;

    ssa_eth_ram #(.ADDRESS_BITS(ADDRESS_BITS), .WIDTH(9), .OUTPUT_REGISTER(1'b1)) ram (
        .clk_write     (clk_write),
        .write         (accept),
        .write_address (write_pointer[ADDRESS_BITS-1:0]),
        .write_data    (write_data),
        .clk_read      (clk_read),
        .read          (fetch),
        .read_address  (cursor[ADDRESS_BITS-1:0]),
        .read_data     (ram_data)
    );

    // Cross the reset-done flags and the pointers
    ssa_sync sync_read_done (
        .clk(clk_write), .rst(rst_write), .in(read_done), .out(read_done_seen)
    );

    ssa_sync #(.WIDTH(POINTER_BITS)) sync_walk (
        .clk(clk_write), .rst(rst_write), .in(walk_gray), .out(read_gray_seen)
    );

    ssa_sync sync_write_done (
        .clk(clk_read), .rst(rst_read), .in(write_done), .out(write_done_seen)
    );

    ssa_sync #(.WIDTH(POINTER_BITS)) sync_commit (
        .clk(clk_read), .rst(rst_read), .in(commit_gray), .out(commit_gray_seen)
    );

    // Convert the seen read pointer in two steps of one LUT level each,
    // because the running XOR over all its bits was too deep for
    // clk_eth_rx. The free count is then a cycle older, which only
    // understates it.
    function automatic pointer_t group_suffix(input pointer_t code);
        pointer_t value;
        for (int i = 0; i < POINTER_BITS; i++) begin
            value[i] = 1'b0;
            for (int j = i; j < POINTER_BITS && j < (i / 4) * 4 + 4; j++) value[i] ^= code[j];
        end
        return value;
    endfunction

    function automatic pointer_t join_groups(input pointer_t partial);
        pointer_t value;
        for (int i = 0; i < POINTER_BITS; i++) begin
            value[i] = partial[i];
            for (int k = (i / 4) * 4 + 4; k < POINTER_BITS; k += 4) value[i] ^= partial[k];
        end
        return value;
    endfunction

    // Take writes while the free count shows two or more, because it is a
    // cycle old. Writers keep a larger margin of their own.
    assign write_open = write_done && read_done_seen;
    assign accept = write && write_open && write_free > POINTER_BITS'(1);

    // Publish a count of committed frames rather than the pointer, because a
    // pointer that jumps by a whole frame changes many gray bits at once.
    always_ff @(posedge clk_write or posedge rst_write) begin
        if (rst_write) begin
            write_done        <= 1'b0;
            read_partial      <= '0;
            read_pointer_seen <= '0;
            write_free        <= '0;
            write_pointer     <= '0;
            commit_pointer    <= '0;
            commit_count      <= '0;
            commit_gray       <= '0;
        end else begin
            write_done        <= 1'b1;
            commit_gray       <= POINTER_BITS'(to_gray(16'(commit_count)));
            read_partial      <= group_suffix(read_gray_seen);
            read_pointer_seen <= join_groups(read_partial);
            write_free        <= DEPTH - (write_pointer - read_pointer_seen);

            if (write_rollback) begin
                write_pointer <= commit_pointer;
            end else begin
                write_pointer <= write_pointer + POINTER_BITS'(accept);
                if (write_commit && write_open) begin
                    commit_pointer <= write_pointer + POINTER_BITS'(accept);
                    commit_count   <= commit_count + 1'b1;
                end
            end
        end
    end

    // Keep a four-entry queue, because a fetch returns its byte two cycles
    // later and one byte per cycle needs up to two fetches in flight.
    assign read_open = read_done && write_done_seen;
    assign read_valid = queued != '0;
    assign read_data = queue[head];
    assign take = read_valid && read_ready;
    assign arrival = stage_valid[1];
    assign last_arrival = arrival && ram_data[8];

    // Keep delivering committed frames during a drain, while the write half
    // is held in reset and shows no done flag. Only the read half's own reset
    // ends the drain.
    assign deliver = read_done && (write_done_seen || read_drain);

    // Drop the fetches issued behind the byte with the end mark when it
    // arrives. They read past the frame, and the next frame must not be seen
    // before this one is released.
    assign fetch = deliver && commit_count_seen != frames_released && !ended
                   && queued + 3'(stage_valid[0]) + 3'(stage_valid[1]) < 3'd4
                   && !read_rewind && !read_release;

    always_ff @(posedge clk_read or posedge rst_read) begin
        if (rst_read) begin
            read_done         <= 1'b0;
            commit_count_seen <= '0;
            cursor            <= '0;
            start             <= '0;
            frame_end         <= '0;
            frames_released   <= '0;
            walk              <= '0;
            walk_gray         <= '0;
            ended             <= 1'b0;
            stage_valid       <= '0;
            stage_address     <= '0;
            queue             <= '0;
            head              <= '0;
            tail              <= '0;
            queued            <= '0;
        end else begin
            read_done <= 1'b1;

            // Freeze the committed count for a drain. The drain starts in the
            // cycle that asserts the write half's reset, and the cleared count
            // needs two more edges to leave the synchronizer, so every value
            // taken before the freeze is one the write half published.
            if (!read_drain) commit_count_seen <= POINTER_BITS'(from_gray(16'(commit_gray_seen)));

            // Walk the published pointer up to the frame start one step at a time
            if (walk != start) walk <= walk + 1'b1;
            walk_gray <= POINTER_BITS'(to_gray(16'(walk)));

            if (read_rewind || read_release) begin
                cursor      <= read_release ? frame_end + 1'b1 : start;
                stage_valid <= '0;
                ended       <= 1'b0;
                head        <= '0;
                tail        <= '0;
                queued      <= '0;
                if (read_release) begin
                    start           <= frame_end + 1'b1;
                    frames_released <= frames_released + 1'b1;
                end
            end else begin
                stage_valid[0]   <= fetch && !last_arrival;
                stage_valid[1]   <= stage_valid[0] && !last_arrival;
                stage_address[0] <= cursor;
                stage_address[1] <= stage_address[0];
                if (fetch) cursor <= cursor + 1'b1;

                if (last_arrival) begin
                    ended     <= 1'b1;
                    frame_end <= stage_address[1];
                end

                if (arrival) begin
                    queue[tail] <= ram_data;
                    tail        <= tail + 1'b1;
                end
                if (take) head <= head + 1'b1;
                queued <= queued + 3'(arrival) - 3'(take);
            end
        end
    end

endmodule
