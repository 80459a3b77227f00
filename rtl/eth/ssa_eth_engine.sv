// Command processor

module ssa_eth_engine #(
    parameter int CHANNELS = ssa_pkg::CHANNELS,
    parameter int BUS_TIMEOUT = 1024
) (
    input  logic                   clk,
    input  logic                   rst,

    // receive FIFO read half
    input  logic                   rx_open,
    input  logic                   rx_valid,
    input  logic [8:0]             rx_data,
    output logic                   rx_ready,
    output logic                   rx_rewind,
    output logic                   rx_release,
    input  logic                   rx_drain,
    output logic                   busy,

    // transmit FIFO write half
    input  logic                   tx_open,
    input  logic [11:0]            tx_free,
    output logic                   tx_write,
    output logic [8:0]             tx_data,
    output logic                   tx_commit,
    output logic                   tx_rollback,

    output ssa_pkg::bus_request_t  bus_request,
    input  ssa_pkg::bus_response_t bus_response,

    input  logic [47:0]            mac_address,
    input  logic [31:0]            ip_address,

    output logic                   session_open,
    output logic                   request_dropped
);

    import ssa_eth_pkg::*;

    localparam logic [10:0] COMMAND_BASE = 11'd0;
    localparam logic [10:0] OPEN_BASE = 11'd1536;
    localparam logic [10:0] OPEN_LENGTH = 11'd28;
    localparam logic [23:0] AVERAGING_CONTROL = 24'h000200;
    localparam int WAIT_BITS = $clog2(BUS_TIMEOUT + 1);

    if (BUS_TIMEOUT < 2) begin : g_timeout_check
        $error("ssa_eth_engine: BUS_TIMEOUT below 2 is not supported");
    end

    // Parse the received frame
    logic        parse_start;
    logic        parse_done;
    logic        is_arp;
    logic        is_icmp;
    logic        is_request;
    logic        to_port;
    logic [47:0] peer_mac;
    logic [31:0] peer_ip;
    logic [15:0] peer_port;
    logic [15:0] ip_length;
    logic [15:0] icmp_checksum;
    logic [15:0] payload_length;
    logic [31:0] session;
    logic [31:0] sequence_number;
    logic [15:0] opcode;
    logic [15:0] count;
    logic [31:0] address;
    logic [31:0] nonce;
    logic        parse_valid;

    ssa_eth_parser parser (
        .clk            (clk),
        .rst            (rst),
        .start          (parse_start),
        .byte_valid     (parse_valid),
        .byte_data      (rx_data[7:0]),
        .byte_last      (rx_data[8]),
        .ip_address     (ip_address),
        .done           (parse_done),
        .is_arp         (is_arp),
        .is_icmp        (is_icmp),
        .is_request     (is_request),
        .to_port        (to_port),
        .peer_mac       (peer_mac),
        .peer_ip        (peer_ip),
        .peer_port      (peer_port),
        .ip_length      (ip_length),
        .icmp_checksum  (icmp_checksum),
        .payload_length (payload_length),
        .session        (session),
        .sequence_number       (sequence_number),
        .opcode         (opcode),
        .count          (count),
        .address        (address),
        .nonce          (nonce)
    );

    // Keep the reply buffer, which is also the cache
    logic        cache_write;
    logic [10:0] cache_write_address;
    logic [7:0]  cache_write_data;
    logic [10:0] cache_read_address;
    logic [7:0]  cache_read_data;

    ssa_eth_ram #(.ADDRESS_BITS(11), .WIDTH(8)) cache (
        .clk_write     (clk),
        .write         (cache_write),
        .write_address (cache_write_address),
        .write_data    (cache_write_data),
        .clk_read      (clk),
        .read          (1'b1),
        .read_address  (cache_read_address),
        .read_data     (cache_read_data)
    );

    // Write reply frames
    logic        emit_start;
    emit_kind_t  emit_kind;
    logic [10:0] emit_base;
    logic [10:0] emit_length;
    logic        emit_done;
    logic        emit_stream_ready;

    ssa_eth_emitter emitter (
        .clk            (clk),
        .rst            (rst),
        .start          (emit_start),
        .kind           (emit_kind),
        .peer_mac       (peer_mac),
        .peer_ip        (peer_ip),
        .peer_port      (peer_port),
        .icmp_length    (ip_length),
        .icmp_checksum  (icmp_checksum),
        .payload_length (emit_length),
        .payload_base   (emit_base),
        .done           (emit_done),
        .mac_address    (mac_address),
        .ip_address     (ip_address),
        .cache_address  (cache_read_address),
        .cache_data     (cache_read_data),
        .stream_valid   (rx_valid),
        .stream_data    (rx_data[7:0]),
        .stream_ready   (emit_stream_ready),
        .fifo_open      (tx_open),
        .fifo_free      (tx_free),
        .fifo_write     (tx_write),
        .fifo_data      (tx_data),
        .fifo_commit    (tx_commit),
        .fifo_rollback  (tx_rollback)
    );

    // Hold the session
    logic        session_valid;
    logic [7:0]  session_count;
    logic [31:0] session_id;
    logic [31:0] session_nonce;
    logic [31:0] last_sequence;
    logic        cache_holds_open;
    logic [10:0] cache_length;
    logic [31:0] step;

    assign session_open = session_valid;
    assign step = sequence_number - last_sequence;

    // Check the request, registered before the decision
    logic        nonce_match;
    logic        session_match;
    logic        same_request;
    logic        older_request;
    logic        request_valid;
    logic        is_open;
    logic        is_read;
    logic        is_write;
    logic        is_spectrum;
    logic        request_good;
    logic [24:0] range_end;

    assign is_open = opcode == OPCODE_OPEN;
    assign is_read = opcode == OPCODE_READ;
    assign is_write = opcode == OPCODE_WRITE;
    assign is_spectrum = opcode == OPCODE_READ_SPECTRUM;
    assign range_end = {1'b0, address[23:0]} + 25'(count);
    assign request_good = (is_read || is_write || is_spectrum) && count >= 16'd1 && count <= 16'd256
                          && address[31:24] == '0 && range_end <= 25'h100_0000
                          && (!is_write || payload_length >= 16'd20 + {count[13:0], 2'b00});

    typedef enum logic [3:0] {
        IDLE, PARSE, PARSED, CHECK, DECIDE, SKIP, EXECUTE, EMIT, EMIT_WAIT, RELEASE
    } state_t;
    state_t state;
    state_t after_skip;

    typedef enum logic [1:0] {BUS_NONE, BUS_READ, BUS_WRITE, BUS_RELEASE} bus_mode_t;
    bus_mode_t bus_mode;

    typedef enum logic [2:0] {W_HEADER, W_NONCE, W_ITEMS, W_STATUS, W_DONE} writer_state_t;
    writer_state_t writer_state;

    logic [6:0]  skip_left;
    logic [10:0] base;
    logic [31:0] reply_session;
    logic [15:0] reply_count;
    logic [8:0]  items;
    logic [8:0]  reply_items;
    logic [10:0] reply_bytes;
    logic        five_bytes;
    logic [1:0]  status;
    logic [2:0]  header_word;

    // byte writer into the reply buffer
    logic [39:0] shift_data;
    logic [2:0]  shift_left;
    logic [10:0] shift_address;
    logic        shift_free;
    logic        load;
    logic [39:0] load_data;
    logic [2:0]  load_bytes;
    logic [10:0] load_address;

    // bus accesses
    logic        bus_active;
    logic        bus_done;
    logic        failed;
    logic [8:0]  issued;
    logic [8:0]  stored;
    logic [10:0] item_address;
    logic        held_valid;
    logic [35:0] held_data;
    logic [WAIT_BITS-1:0] bus_wait;
    logic        bus_expired;
    logic        bus_end;
    logic        bus_error;
    logic [2:0]  quiet;

    // end the access at ready, or as an error at the timeout
    assign bus_end = bus_response.ready || bus_expired;
    assign bus_error = bus_response.error || !bus_response.ready;

    // write data from the request
    logic [31:0] word;
    logic [1:0]  word_bytes;
    logic        word_full;
    logic [10:0] bytes_taken;
    logic        collect;

    assign shift_free = shift_left <= 3'd1;
    assign cache_write = shift_left != '0;
    assign cache_write_address = shift_address;
    assign cache_write_data = shift_data[39:32];

    assign parse_start = state == IDLE && rx_open && rx_valid && !rx_drain && !rx_release;
    assign parse_valid = state == PARSE && rx_valid;
    assign collect = state == EXECUTE && bus_mode == BUS_WRITE && !word_full && !failed
                     && bytes_taken != {items, 2'b00};

    always_comb begin
        case (state)
            PARSE:     rx_ready = 1'b1;
            SKIP:      rx_ready = skip_left != '0 && !rx_rewind;
            EXECUTE:   rx_ready = collect;
            EMIT_WAIT: rx_ready = emit_stream_ready;
            default:   rx_ready = 1'b0;
        endcase
    end

    assign busy = state != IDLE;

    // Choose the next job of the byte writer
    always_comb begin
        load = 1'b0;
        load_data = '0;
        load_bytes = 3'd4;
        load_address = base + {6'd0, header_word, 2'b00};
        case (writer_state)
            W_HEADER: begin
                load = 1'b1;
                case (header_word)
                    3'd0:    load_data = {MAGIC, 8'd0};
                    3'd1:    load_data = {reply_session, 8'd0};
                    3'd2:    load_data = {sequence_number, 8'd0};
                    3'd3:    load_data = {opcode | 16'h8000, reply_count, 8'd0};
                    default: load_data = {address, 8'd0};
                endcase
            end
            W_NONCE: begin
                load = 1'b1;
                load_data = {nonce, 8'd0};
                load_address = base + 11'd24;
            end
            W_ITEMS: begin
                load = held_valid || (failed && !bus_active);
                load_bytes = five_bytes ? 3'd5 : 3'd4;
                load_address = item_address;
                if (held_valid) load_data = five_bytes ? {4'd0, held_data} : {held_data[31:0], 8'd0};
            end
            W_STATUS: begin
                load = bus_done;
                load_data = {30'd0, status, 8'd0};
                load_address = base + 11'd20;
            end
            default: ;
        endcase
        if (!shift_free || stored == reply_items && writer_state == W_ITEMS) load = 1'b0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state            <= IDLE;
            after_skip       <= IDLE;
            nonce_match      <= 1'b0;
            session_match    <= 1'b0;
            same_request     <= 1'b0;
            older_request    <= 1'b0;
            request_valid    <= 1'b0;
            session_valid    <= 1'b0;
            session_count    <= '0;
            session_id       <= '0;
            session_nonce    <= '0;
            last_sequence    <= '0;
            cache_holds_open <= 1'b0;
            cache_length     <= '0;
            rx_rewind        <= 1'b0;
            rx_release       <= 1'b0;
            request_dropped  <= 1'b0;
            emit_start       <= 1'b0;
            emit_kind        <= EMIT_ARP;
            emit_base        <= '0;
            emit_length      <= '0;
            skip_left        <= '0;
            base             <= '0;
            reply_session    <= '0;
            reply_count      <= '0;
            items            <= '0;
            reply_items      <= '0;
            reply_bytes      <= '0;
            five_bytes       <= 1'b0;
            status           <= '0;
            header_word      <= '0;
            writer_state     <= W_DONE;
            bus_mode         <= BUS_NONE;
            shift_data       <= '0;
            shift_left       <= '0;
            shift_address    <= '0;
            bus_active       <= 1'b0;
            bus_wait         <= '0;
            bus_expired      <= 1'b0;
            quiet            <= '0;
            bus_done         <= 1'b0;
            failed           <= 1'b0;
            issued           <= '0;
            stored           <= '0;
            item_address     <= '0;
            held_valid       <= 1'b0;
            held_data        <= '0;
            word             <= '0;
            word_bytes       <= '0;
            word_full        <= 1'b0;
            bytes_taken      <= '0;
            bus_request      <= '0;
        end else begin
            rx_rewind       <= 1'b0;
            rx_release      <= 1'b0;
            request_dropped <= 1'b0;
            emit_start      <= 1'b0;

            case (state)
                IDLE: begin
                    if (parse_start) state <= PARSE;
                end

                PARSE: begin
                    if (rx_valid && rx_data[8]) state <= PARSED;
                end

                PARSED: begin
                    if (parse_done) state <= CHECK;
                end

                CHECK: begin
                    nonce_match   <= session_valid && nonce == session_nonce;
                    session_match <= session_valid && session == session_id;
                    same_request  <= step == '0;
                    older_request <= step[31];
                    request_valid <= request_good;
                    state         <= DECIDE;
                end

                DECIDE: begin
                    state <= RELEASE;
                    if (is_arp) begin
                        emit_kind <= EMIT_ARP;
                        state     <= EMIT;
                    end else if (is_icmp) begin
                        emit_kind  <= EMIT_ICMP;
                        rx_rewind  <= 1'b1;
                        skip_left  <= 7'd38;
                        after_skip <= EMIT;
                        state      <= SKIP;
                    end else if (!is_request) begin
                        request_dropped <= to_port;
                    end else if (is_open && nonce_match) begin
                        // Resend the OPEN reply for a repeated OPEN
                        emit_kind   <= EMIT_UDP;
                        emit_base   <= OPEN_BASE;
                        emit_length <= OPEN_LENGTH;
                        state       <= EMIT;
                    end else if (is_open) begin
                        // The nonce is part of the identifier, so a session
                        // opened after a board reset never takes the
                        // identifier of one from before it.
                        session_valid    <= 1'b1;
                        session_count    <= session_count + 1'b1;
                        session_id       <= {session_count + 8'd1, nonce[23:0]};
                        session_nonce    <= nonce;
                        last_sequence    <= sequence_number;
                        cache_holds_open <= 1'b1;
                        reply_session    <= {session_count + 8'd1, nonce[23:0]};
                        reply_count      <= 16'd1;
                        reply_bytes      <= OPEN_LENGTH;
                        base             <= OPEN_BASE;
                        items            <= '0;
                        reply_items      <= '0;
                        status           <= 2'd0;
                        bus_mode         <= BUS_RELEASE;
                        writer_state     <= W_HEADER;
                        state            <= EXECUTE;
                    end else if (!session_match || older_request) begin
                        request_dropped <= 1'b1;
                    end else if (same_request) begin
                        emit_kind   <= EMIT_UDP;
                        emit_base   <= cache_holds_open ? OPEN_BASE : COMMAND_BASE;
                        emit_length <= cache_holds_open ? OPEN_LENGTH : cache_length;
                        state       <= EMIT;
                    end else begin
                        // Execute a newer request, which becomes L
                        last_sequence    <= sequence_number;
                        cache_holds_open <= 1'b0;
                        reply_session    <= session_id;
                        base             <= COMMAND_BASE;
                        five_bytes       <= is_spectrum;
                        writer_state     <= W_HEADER;
                        reply_items      <= '0;
                        reply_bytes      <= 11'd24;
                        if (!request_valid) begin
                            status      <= 2'd2;
                            items       <= '0;
                            reply_count <= '0;
                            bus_mode    <= BUS_NONE;
                            state       <= EXECUTE;
                        end else if (is_write) begin
                            status      <= 2'd0;
                            items       <= count[8:0];
                            reply_count <= '0;
                            bus_mode    <= BUS_WRITE;
                            rx_rewind   <= 1'b1;
                            skip_left   <= 7'd62;
                            after_skip  <= EXECUTE;
                            state       <= SKIP;
                        end else begin
                            status      <= 2'd0;
                            items       <= count[8:0];
                            reply_items <= count[8:0];
                            reply_bytes <= 11'd24 + (is_spectrum ? {count[8:0], 2'b00} + 11'(count[8:0])
                                                                 : {count[8:0], 2'b00});
                            reply_count <= count;
                            bus_mode    <= BUS_READ;
                            state       <= EXECUTE;
                        end
                    end

                    header_word  <= '0;
                    bus_done     <= 1'b0;
                    failed       <= 1'b0;
                    issued       <= '0;
                    stored       <= '0;
                    held_valid   <= 1'b0;
                    word_bytes   <= '0;
                    word_full    <= 1'b0;
                    bytes_taken  <= '0;
                end

                SKIP: begin
                    if (rx_ready && rx_valid) skip_left <= skip_left - 1'b1;
                    if (skip_left == '0) state <= after_skip;
                end

                EXECUTE: begin
                    if (writer_state == W_DONE && bus_done && shift_left == '0) begin
                        if (base == COMMAND_BASE) cache_length <= reply_bytes;
                        emit_length <= reply_bytes;
                        emit_kind <= EMIT_UDP;
                        emit_base <= base;
                        state     <= EMIT;
                    end
                end

                EMIT: begin
                    emit_start <= 1'b1;
                    state      <= EMIT_WAIT;
                end

                EMIT_WAIT: begin
                    if (emit_done) state <= RELEASE;
                end

                default: begin
                    rx_release <= 1'b1;
                    state      <= IDLE;
                end
            endcase

            // Shift bytes into the reply buffer
            if (load) begin
                shift_data    <= load_data;
                shift_left    <= load_bytes;
                shift_address <= load_address;
            end else if (shift_left != '0) begin
                shift_data    <= {shift_data[31:0], 8'd0};
                shift_left    <= shift_left - 1'b1;
                shift_address <= shift_address + 1'b1;
            end

            // Step through the writer jobs
            if (load) begin
                case (writer_state)
                    W_HEADER: begin
                        header_word <= header_word + 1'b1;
                        if (header_word == 3'd4) begin
                            if (base == OPEN_BASE) writer_state <= W_NONCE;
                            else if (reply_items != '0) writer_state <= W_ITEMS;
                            else writer_state <= W_STATUS;
                            item_address <= base + 11'd24;
                        end
                    end
                    W_NONCE:  writer_state <= W_STATUS;
                    W_ITEMS: begin
                        stored       <= stored + 1'b1;
                        item_address <= item_address + (five_bytes ? 11'd5 : 11'd4);
                        if (held_valid) held_valid <= 1'b0;
                        if (stored + 1'b1 == reply_items) writer_state <= W_STATUS;
                    end
                    default:  writer_state <= W_DONE;
                endcase
            end

            // Run the bus accesses
            if (state == EXECUTE && !bus_done) begin
                if (bus_active) begin
                    if (bus_end) begin
                        bus_active        <= 1'b0;
                        bus_request.read  <= 1'b0;
                        bus_request.write <= 1'b0;
                        if (!bus_response.ready) quiet <= 3'd4;
                        case (bus_mode)
                            BUS_READ: begin
                                held_valid <= 1'b1;
                                held_data  <= bus_error ? '0 : bus_response.read_data;
                                if (bus_error) begin
                                    failed <= 1'b1;
                                    status <= 2'd1;
                                end
                            end
                            BUS_WRITE: begin
                                if (bus_error) begin
                                    failed <= 1'b1;
                                    status <= 2'd1;
                                end
                                if (issued == items) bus_done <= 1'b1;
                            end
                            default: begin
                                if (issued == 9'(CHANNELS)) bus_done <= 1'b1;
                            end
                        endcase
                    end
                end else begin
                    case (bus_mode)
                        BUS_READ: begin
                            if (issued == items || failed) begin
                                bus_done <= 1'b1;
                            end else if (!held_valid && quiet == '0) begin
                                bus_active           <= 1'b1;
                                bus_request.address  <= address[23:0] + 24'(issued);
                                bus_request.read     <= 1'b1;
                                issued               <= issued + 1'b1;
                            end
                        end
                        BUS_WRITE: begin
                            if (failed) begin
                                bus_done <= 1'b1;
                            end else if (word_full && quiet == '0) begin
                                bus_active             <= 1'b1;
                                bus_request.address    <= address[23:0] + 24'(issued);
                                bus_request.write_data <= word;
                                bus_request.write      <= 1'b1;
                                issued                 <= issued + 1'b1;
                                word_full              <= 1'b0;
                            end
                        end
                        BUS_RELEASE: begin
                            if (quiet == '0) begin
                                bus_active             <= 1'b1;
                                bus_request.address    <= AVERAGING_CONTROL + (24'(issued) << 4);
                                bus_request.write_data <= 32'd2;
                                bus_request.write      <= 1'b1;
                                issued                 <= issued + 1'b1;
                            end
                        end
                        default: bus_done <= 1'b1;
                    endcase
                end
            end

            // After a timeout, keep the bus quiet for four cycles. The decoder
            // may have taken a ready just before it saw the request fall, and
            // that ready reaches the engine up to two cycles after the drop.
            if (quiet != '0) quiet <= quiet - 3'd1;

            // Count the wait of the access. The compare is registered, so it
            // looks for BUS_TIMEOUT - 2 to end the access after cycle BUS_TIMEOUT.
            if (bus_active) bus_wait <= bus_wait + 1'b1;
            else            bus_wait <= '0;
            bus_expired <= bus_active && bus_wait == WAIT_BITS'(BUS_TIMEOUT - 2);

            // Gather the write data
            if (collect && rx_valid) begin
                word        <= {word[23:0], rx_data[7:0]};
                word_bytes  <= word_bytes + 1'b1;
                bytes_taken <= bytes_taken + 1'b1;
                if (word_bytes == 2'd3) word_full <= 1'b1;
            end
        end
    end

`ifndef SYNTHESIS
    // check that every ready taken ends an access on the bus
    always @(posedge clk) begin
        if (state == EXECUTE && !bus_done && bus_active && bus_response.ready
                && !(bus_request.read || bus_request.write))
            $error("ssa_eth_engine: ready taken with no access outstanding");
    end
`endif

endmodule
