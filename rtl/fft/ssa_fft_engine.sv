// FFT engine

module ssa_fft_engine (
    input  logic                clk,
    input  logic                rst,

    input  logic [7:0]          ring_ready,
    input  ssa_pkg::frame_tag_t ring_tag [8],
    output logic [7:0]          ring_read_enable,
    output logic [11:0]         ring_read_address [8],
    input  logic signed [17:0]  ring_read_i [8],
    input  logic signed [17:0]  ring_read_q [8],
    output logic [7:0]          ring_release,
    input  logic [7:0]          current_tuning [8],
    input  logic [7:0]          epoch,
    // verilator lint_off SYMRSVDWORD
    // the port name is fixed by the interface
    input  logic                abort,
    // verilator lint_on SYMRSVDWORD

    output logic                bin_valid,
    input  logic                bin_ready,
    output logic [11:0]         bin_index,
    output ssa_pkg::power_t     bin_power,
    output logic                bin_first,
    output logic                bin_last,
    output ssa_pkg::core_tag_t  bin_tag,
    output logic                busy
);

    localparam int WINDOW_LATENCY = 3;
    localparam int ROTATOR_LATENCY = 6;
    localparam int POWER_LATENCY = 6;

    // Cycles from a read decision to its sample at the window, less the
    // enable's own register: the reader's strobe, the boundary strobe, two in
    // the ring and the boundary data.
    localparam int LEAD = 4;

    // label offset of the input of stage pair p
    function automatic int pair_offset(input int pair);
        int offset = WINDOW_LATENCY;
        for (int p = 0; p < pair; p++) begin
            offset += (2048 >> (2 * p)) + 1 + (1024 >> (2 * p)) + 1 + ROTATOR_LATENCY;
        end
        return offset;
    endfunction

    localparam int LATENCY = pair_offset(5) + 3 + 2 + POWER_LATENCY;
    localparam logic [11:0] WRITE_LABEL_START = 12'((8192 - LATENCY) % 4096);

    // The writer starts two slots behind the reader.
    if (LATENCY <= 4096 + 3 || LATENCY > 8192) begin : latency_check
        $error("pipeline latency %0d outside the two-slot range", LATENCY);
    end

    // reader
    logic        hold;
    logic        flush;
    logic        advance_local;
    logic        advance;
    logic [LEAD-1:0] advance_soon;
    logic [7:0]  read_enable;
    logic [11:0] read_address;
    logic [7:0]  release_frame;
    logic        slot_write;
    logic [1:0]  slot_index;
    logic        slot_valid;
    ssa_pkg::core_tag_t slot_tag;
    logic        reader_busy;
    logic        output_busy;

    ssa_fft_reader #(
        .LEAD (LEAD)
    ) reader (
        .clk               (clk),
        .rst               (rst),
        .abort             (abort),
        .ring_ready        (ring_ready),
        .ring_tag          (ring_tag),
        .current_tuning    (current_tuning),
        .epoch             (epoch),
        .ring_read_enable  (read_enable),
        .ring_read_address (read_address),
        .ring_release      (release_frame),
        .hold              (hold),
        .flush             (flush),
        .advance           (advance_local),
        .advance_soon      (advance_soon),
        .slot_write        (slot_write),
        .slot_index        (slot_index),
        .slot_valid        (slot_valid),
        .slot_tag          (slot_tag),
        .busy              (reader_busy)
    );

    // Drive the pipeline enable through a global buffer. It reaches about
    // 6,500 flip-flop enables, which fabric routing cannot fan out at 90 MHz.
    DCCA advance_buffer (.CLKI(advance_local), .CE(1'b1), .CLKO(advance));

    // Register the ring ports at the region boundary. The placer leaves
    // these instances free, so that each register can sit between its ring
    // in the front region and the engine in the back region.
    logic signed [17:0] boundary_i [8];
    logic signed [17:0] boundary_q [8];
    logic [7:0]         boundary_release;

    for (genvar c = 0; c < 8; c++) begin : ring_boundary
        ssa_fft_ring_port port (
            .clk               (clk),
            .rst               (rst),
            .abort             (abort),
            .read_enable       (read_enable[c]),
            .read_address      (read_address),
            .release_frame     (release_frame[c]),
            .sample_i          (boundary_i[c]),
            .sample_q          (boundary_q[c]),
            .ring_read_enable  (ring_read_enable[c]),
            .ring_read_address (ring_read_address[c]),
            .ring_release      (boundary_release[c]),
            .ring_read_i       (ring_read_i[c]),
            .ring_read_q       (ring_read_q[c])
        );
    end

    assign ring_release = boundary_release;

    // merge the ports, only the one that is due is not zero
    logic signed [17:0] sample_i;
    logic signed [17:0] sample_q;

    always_comb begin
        sample_i = '0;
        sample_q = '0;
        for (int c = 0; c < 8; c++) begin
            sample_i |= boundary_i[c];
            sample_q |= boundary_q[c];
        end
    end

    // window
    logic signed [29:0] pair_re [7];
    logic signed [29:0] pair_im [7];
    logic signed [17:0] windowed_i;
    logic signed [17:0] windowed_q;

    ssa_fft_window window (
        .clk      (clk),
        .rst      (rst),
        .restart  (abort),
        .advance  (advance),
        .sample_i (sample_i),
        .sample_q (sample_q),
        .out_i    (windowed_i),
        .out_q    (windowed_q)
    );

    assign pair_re[0] = 30'(windowed_i);
    assign pair_im[0] = 30'(windowed_q);

    // six radix-2^2 stage pairs, each word growing by one bit per stage
    for (genvar p = 0; p < 6; p++) begin : pair
        localparam int WIDTH = 18 + 2 * p;
        localparam int SIZE = 4096 >> (2 * p);
        localparam int OFFSET = pair_offset(p);

        logic signed [WIDTH:0]   half_re;
        logic signed [WIDTH:0]   half_im;
        logic signed [WIDTH+1:0] quarter_re;
        logic signed [WIDTH+1:0] quarter_im;

        ssa_fft_butterfly #(
            .WIDTH  (WIDTH),
            .DEPTH  (SIZE / 2),
            .ROTATE (1'b0),
            .OFFSET (OFFSET)
        ) half_stage (
            .clk     (clk),
            .rst     (rst),
            .restart (abort),
            .advance (advance),
            .in_re   (pair_re[p][WIDTH-1:0]),
            .in_im   (pair_im[p][WIDTH-1:0]),
            .out_re  (half_re),
            .out_im  (half_im)
        );

        ssa_fft_butterfly #(
            .WIDTH  (WIDTH + 1),
            .DEPTH  (SIZE / 4),
            .ROTATE (1'b1),
            .OFFSET (OFFSET + SIZE / 2 + 1)
        ) quarter_stage (
            .clk     (clk),
            .rst     (rst),
            .restart (abort),
            .advance (advance),
            .in_re   (half_re),
            .in_im   (half_im),
            .out_re  (quarter_re),
            .out_im  (quarter_im)
        );

        if (p < 5) begin : twiddle
            logic signed [WIDTH+1:0] rotated_re;
            logic signed [WIDTH+1:0] rotated_im;

            ssa_fft_rotator #(
                .WIDTH  (WIDTH + 2),
                .PAIR   (p),
                .OFFSET (OFFSET + SIZE / 2 + 1 + SIZE / 4 + 1)
            ) rotator (
                .clk     (clk),
                .rst     (rst),
                .restart (abort),
                .advance (advance),
                .in_re   (quarter_re),
                .in_im   (quarter_im),
                .out_re  (rotated_re),
                .out_im  (rotated_im)
            );

            assign pair_re[p+1] = 30'(rotated_re);
            assign pair_im[p+1] = 30'(rotated_im);
        end else begin : last
            assign pair_re[p+1] = 30'(quarter_re);
            assign pair_im[p+1] = 30'(quarter_im);
        end
    end

    // power and float
    logic [35:0] word;

    ssa_fft_power magnitude (
        .clk     (clk),
        .advance (advance),
        .in_re   (pair_re[6]),
        .in_im   (pair_im[6]),
        .word    (word)
    );

    // reorder buffer and output stream
    ssa_fft_output #(
        .WRITE_LABEL_START (WRITE_LABEL_START),
        .WRITE_SLOT_START  (2'd2),
        .LEAD              (LEAD)
    ) out (
        .clk          (clk),
        .rst          (rst),
        .restart      (abort),
        .advance      (advance),
        .advance_soon (advance_soon),
        .word         (word),
        .slot_write   (slot_write),
        .slot_index   (slot_index),
        .slot_valid   (slot_valid),
        .slot_tag     (slot_tag),
        .hold         (hold),
        .flush        (flush),
        .busy         (output_busy),
        .bin_valid    (bin_valid),
        .bin_ready    (bin_ready),
        .bin_index    (bin_index),
        .bin_power    (bin_power),
        .bin_first    (bin_first),
        .bin_last     (bin_last),
        .bin_tag      (bin_tag)
    );

    assign busy = reader_busy || output_busy || boundary_release != '0;

endmodule
