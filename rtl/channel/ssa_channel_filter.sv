// Decimating filter engine

module ssa_channel_filter #(
    parameter int DEPTH_BITS = 5,
    parameter int PRODUCTS = 24,
    parameter bit HALFBAND = 1'b0,
    parameter int TAP_BITS = 5,
    parameter int TAG_BITS = 49
) (
    input  logic                clk,
    // asynchronous reset of the fabric registers and synchronous reset of
    // the multiplier registers in the DSP blocks
    /* verilator lint_off SYNCASYNCNET */
    input  logic                rst,
    /* verilator lint_on SYNCASYNCNET */
    input  logic                clear,
    input  logic                in_valid,
    input  logic                in_q,
    input  logic signed [31:0]  in_data,
    input  logic [TAG_BITS-1:0] in_tag,
    output logic [TAP_BITS-1:0] tap,
    input  logic signed [17:0]  coefficient,
    output logic                out_valid,
    output logic                out_q,
    output logic signed [31:0]  out_data,
    output logic [TAG_BITS-1:0] out_tag
);

    localparam int COUNT_BITS = $clog2(PRODUCTS);
    localparam int GROWTH = $clog2(PRODUCTS);
    localparam int HIGH_BITS = 33 + GROWTH;
    localparam int LOW_BITS = 35 + GROWTH;
    localparam int ROUNDED_BITS = HIGH_BITS + 1;
    localparam int FLOW = 6;


    // register the previous stage's word beside the filter
    // The start is decoded here too, so that the long route from the previous
    // stage ends at one register and the run's enables fan out from a local
    // one. The position cannot move between the two cycles, because a Q word
    // never follows another Q word.
    logic                  arrived_valid;
    logic                  arrived_q;
    logic [31:0]           arrived_data;
    logic                  start;
    logic [DEPTH_BITS-1:0] position;
    logic [DEPTH_BITS:0]   written;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            arrived_valid <= 1'b0;
            arrived_q     <= 1'b0;
            start         <= 1'b0;
        end else begin
            arrived_valid <= in_valid & ~clear;
            arrived_q     <= in_q;
            start         <= in_valid & in_q & position[0] & ~clear;
        end
    end

    always_ff @(posedge clk) begin
        arrived_data <= in_data;
    end

    // history, I in the lower half and Q in the upper
    (* ram_style = "block" *) logic [31:0] history [2 ** (DEPTH_BITS + 1)];

    always_ff @(posedge clk) begin
        if (arrived_valid) history[{arrived_q, position}] <= arrived_data;
    end

    // count the pairs written
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            position <= '0;
            written  <= '0;
        end else if (clear) begin
            position <= '0;
            written  <= '0;
        end else if (arrived_valid & arrived_q) begin
            position <= position + 1'b1;
            if (!written[DEPTH_BITS]) written <= written + 1'b1;
        end
    end

    // run over both streams
    logic                  busy;
    logic                  stream;
    logic [COUNT_BITS-1:0] count;
    logic [COUNT_BITS-1:0] count_next;
    logic [DEPTH_BITS-1:0] run_newest;
    logic [DEPTH_BITS:0]   run_limit;
    logic                  final_product;

    assign final_product = count == COUNT_BITS'(PRODUCTS - 1);

    // An idle filter holds its count at zero, so a start needs no term here.
    always_comb begin
        count_next = count;
        if (clear)     count_next = '0;
        else if (busy) count_next = final_product ? '0 : count + 1'b1;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy   <= 1'b0;
            stream <= 1'b0;
            count  <= '0;
        end else begin
            count <= count_next;
            if (clear) begin
                busy   <= 1'b0;
                stream <= 1'b0;
            end else if (start) begin
                busy   <= 1'b1;
                stream <= 1'b0;
            end else if (busy & final_product) begin
                stream <= 1'b1;
                if (stream) busy <= 1'b0;
            end
        end
    end

    // The previous stage holds its tag until its next run, which starts long
    // after this one has taken the tag a cycle late.
    always_ff @(posedge clk) begin
        if (start) begin
            run_newest <= position;
            run_limit  <= written[DEPTH_BITS] ? written : written + 1'b1;
            out_tag    <= in_tag;
        end
    end

`ifndef SYNTHESIS
    // check only after the first edge out of reset
    logic checking;
    always_ff @(posedge clk or posedge rst) begin
        if (rst) checking <= 1'b0;
        else     checking <= 1'b1;
    end

    always @(posedge clk) begin
        if (checking && start && !clear) assert (!busy) else $error("filter run started while busy");
        if (checking && !busy) assert (count == '0) else $error("idle filter with a count");
    end
`endif

    // tap schedule, odd offsets and then the centre for the half-band
    // Register the tap and the read address from the next count. Synthesis
    // places a read-write collision compare beside the history block RAM, and
    // the subtraction in front of it made one of the thinnest paths of the channel.
    logic                  final_next;
    logic [TAP_BITS-1:0]   tap_next;
    logic [DEPTH_BITS-1:0] address;
    logic [31:0]           word;
    logic                  outside;

    assign final_next = count_next == COUNT_BITS'(PRODUCTS - 1);

    always_comb begin
        if (HALFBAND) tap_next = final_next ? TAP_BITS'(33) : TAP_BITS'({count_next, 1'b0});
        else          tap_next = TAP_BITS'(count_next);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) tap <= '0;
        else     tap <= tap_next;
    end

    // Read at the write position while idle, which is where a run starts
    // with tap 0, so the start decision stays out of the subtraction.
    always_ff @(posedge clk) begin
        address <= busy ? run_newest - DEPTH_BITS'(tap_next) : position;
    end

    assign outside = 32'(tap) >= 32'(run_limit);

    always_ff @(posedge clk) begin
        word <= history[{stream, address}];
    end

    // flags along the pipeline
    logic [FLOW-1:0] flow_valid;
    logic [3:0]      flow_first;
    logic [FLOW-1:0] flow_last;
    logic [FLOW-1:0] flow_q;
    logic            masked;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            flow_valid <= '0;
        end else if (clear) begin
            flow_valid <= '0;
        end else begin
            flow_valid <= {flow_valid[FLOW-2:0], busy};
        end
    end

    always_ff @(posedge clk) begin
        flow_first <= {flow_first[2:0], count == '0};
        flow_last  <= {flow_last[FLOW-2:0], final_product};
        flow_q     <= {flow_q[FLOW-2:0], stream};
        masked     <= outside;
    end

    // Copy the block RAM outputs into fabric registers before the multipliers,
    // because the clock-to-output delay of an unregistered read is long.
    logic [31:0]        word_held;
    logic signed [17:0] coefficient_held;
    logic               masked_held;

    always_ff @(posedge clk) begin
        word_held        <= word;
        coefficient_held <= coefficient;
        masked_held      <= masked;
    end

    // multiply in two parts, signed top and unsigned bottom
    logic signed [17:0] operand_high;
    logic signed [17:0] operand_low;
    logic signed [32:0] product_high;
    logic signed [34:0] product_low;

    assign operand_high = masked_held ? '0 : $signed({{3{word_held[31]}}, word_held[31:17]});
    assign operand_low  = masked_held ? '0 : $signed({1'b0, word_held[16:0]});

    ssa_mult18 #(.WIDTH(33)) multiply_high (
        .clk,
        .rst,
        .a       (operand_high),
        .b       (coefficient_held),
        .product (product_high)
    );

    ssa_mult18 #(.WIDTH(35)) multiply_low (
        .clk,
        .rst,
        .a       (operand_low),
        .b       (coefficient_held),
        .product (product_low)
    );

    // exact sums of each part, the rounding constant entering with the first product
    logic signed [HIGH_BITS-1:0] sum_high;
    logic signed [LOW_BITS-1:0]  sum_low;

    always_ff @(posedge clk) begin
        if (flow_first[3]) begin
            sum_high <= HIGH_BITS'(product_high);
            sum_low  <= LOW_BITS'(product_low) + LOW_BITS'(65536);
        end else begin
            sum_high <= sum_high + HIGH_BITS'(product_high);
            sum_low  <= sum_low + LOW_BITS'(product_low);
        end
    end

    // join the parts, dropping the 17 fraction bits, and saturate when the bits
    // above 31 differ from the sign
    logic signed [ROUNDED_BITS-1:0] rounded;
    logic                           fits;

    assign fits = &rounded[ROUNDED_BITS-1:31] | ~|rounded[ROUNDED_BITS-1:31];

    always_ff @(posedge clk) begin
        rounded <= ROUNDED_BITS'(sum_high) + ROUNDED_BITS'(sum_low >>> 17);
        if (fits)                         out_data <= 32'(rounded);
        else if (rounded[ROUNDED_BITS-1]) out_data <= 32'sh80000000;
        else                              out_data <= 32'sh7fffffff;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            out_valid <= 1'b0;
            out_q     <= 1'b0;
        end else begin
            out_valid <= flow_valid[FLOW-1] & flow_last[FLOW-1] & ~clear;
            out_q     <= flow_q[FLOW-1];
        end
    end

endmodule
