// Receive MAC

module ssa_eth_rx_mac (
    input  logic        clk,
    input  logic        rst,

    // RGMII bytes from the input DDR registers
    input  logic [7:0]  rx_data,
    input  logic        rx_valid,
    input  logic        rx_error,

    input  logic [47:0] mac_address,

    // receive FIFO write half
    input  logic        fifo_open,
    input  logic        fifo_room,
    output logic        fifo_write,
    output logic [8:0]  fifo_data,
    output logic        fifo_commit,
    output logic        fifo_rollback,

    // one pulse per frame
    output logic        frame_good,
    output logic        frame_fcs_error,
    output logic        frame_dropped
);

    import ssa_eth_pkg::*;

    localparam int MAX_LENGTH = MAX_FRAME + 4;
    localparam int MIN_LENGTH = MIN_FRAME + 4;

    typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, DATA, ENDING} state_t;
    state_t state;

    logic [7:0]      byte_data;
    logic            byte_valid;
    logic            byte_error;
    logic [31:0]     crc;
    logic            crc_good;
    logic [10:0]     count;
    logic [4:0][7:0] delay;
    logic            keep;
    logic            writing;
    logic            long_enough;
    logic            too_long;
    logic            line_error;
    logic            address_phase;
    logic            address_checked;
    logic            own_miss;
    logic            broadcast_miss;
    logic            own_match;
    logic            broadcast_match;
    logic            arp_type;
    logic            accepted;
    logic            frame_ok;
    logic [7:0]      own_byte;

    assign accepted = own_match || (broadcast_match && arp_type);
    assign frame_ok = crc_good && !line_error && long_enough && !too_long;

    // Register the pin samples
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            byte_data  <= '0;
            byte_valid <= 1'b0;
            byte_error <= 1'b0;
        end else begin
            byte_data  <= rx_data;
            byte_valid <= rx_valid;
            byte_error <= rx_error;
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            state           <= WAIT_IDLE;
            crc             <= '1;
            crc_good        <= 1'b0;
            count           <= '0;
            delay           <= '0;
            keep            <= 1'b0;
            writing         <= 1'b0;
            long_enough     <= 1'b0;
            too_long        <= 1'b0;
            line_error      <= 1'b0;
            address_phase   <= 1'b0;
            address_checked <= 1'b0;
            own_byte        <= '0;
            own_miss        <= 1'b0;
            broadcast_miss  <= 1'b0;
            own_match       <= 1'b0;
            broadcast_match <= 1'b0;
            arp_type        <= 1'b0;
            fifo_write      <= 1'b0;
            fifo_data       <= '0;
            fifo_commit     <= 1'b0;
            fifo_rollback   <= 1'b0;
            frame_good      <= 1'b0;
            frame_fcs_error <= 1'b0;
            frame_dropped   <= 1'b0;
        end else begin
            fifo_write      <= 1'b0;
            fifo_commit     <= 1'b0;
            fifo_rollback   <= 1'b0;
            frame_good      <= 1'b0;
            frame_fcs_error <= 1'b0;
            frame_dropped   <= 1'b0;
            crc_good        <= crc == CRC_RESIDUE;
            fifo_data       <= {state == ENDING, delay[4]};
            if (state == DATA && byte_valid) delay <= {delay[3:0], byte_data};

            // Compare each address byte here and apply the result a cycle
            // later. The flags are read only when the frame is judged, well
            // after the last address byte.
            address_checked <= state == DATA && byte_valid && address_phase;
            own_miss        <= byte_data != own_byte;
            broadcast_miss  <= byte_data != 8'hFF;

            case (state)
                // Wait for the line to go idle, since a reset can end in mid-frame
                WAIT_IDLE: begin
                    if (!byte_valid) state <= IDLE;
                end

                IDLE: begin
                    if (byte_valid && byte_data == 8'h55) state <= PREAMBLE;
                    else if (byte_valid) state <= WAIT_IDLE;
                end

                PREAMBLE: begin
                    crc             <= '1;
                    count           <= '0;
                    writing         <= 1'b0;
                    long_enough     <= 1'b0;
                    too_long        <= 1'b0;
                    line_error      <= 1'b0;
                    address_phase   <= 1'b1;
                    own_byte        <= mac_address[47:40];
                    own_match       <= 1'b1;
                    broadcast_match <= 1'b1;
                    arp_type        <= 1'b0;
                    keep            <= fifo_open;
                    if (!byte_valid) state <= IDLE;
                    else if (byte_data == 8'hD5) state <= DATA;
                    else if (byte_data != 8'h55) state <= WAIT_IDLE;
                end

                DATA: begin
                    if (address_checked) begin
                        if (own_miss) own_match <= 1'b0;
                        if (broadcast_miss) broadcast_match <= 1'b0;
                    end

                    if (byte_valid) begin
                        crc   <= crc32_byte(crc, byte_data);
                        count <= count + 1'b1;
                        if (byte_error) line_error <= 1'b1;
                        if (count == 11'd4) writing <= 1'b1;
                        if (count == 11'(MIN_LENGTH - 1)) long_enough <= 1'b1;
                        if (count == 11'(MAX_LENGTH)) too_long <= 1'b1;

                        // Check the type
                        if (count == 11'd12) arp_type <= byte_data == ETHERTYPE_ARP[15:8];
                        if (count == 11'd13 && byte_data != ETHERTYPE_ARP[7:0]) arp_type <= 1'b0;

                        // Load the next address byte a cycle ahead, because
                        // choosing it by the count in front of the compare is
                        // too deep for clk_eth_rx
                        if (address_phase) begin
                            case (count[2:0])
                                3'd0:    own_byte <= mac_address[39:32];
                                3'd1:    own_byte <= mac_address[31:24];
                                3'd2:    own_byte <= mac_address[23:16];
                                3'd3:    own_byte <= mac_address[15:8];
                                3'd4:    own_byte <= mac_address[7:0];
                                default: address_phase <= 1'b0;
                            endcase
                        end

                        // Write each byte once five more have followed it.
                        // This strips the FCS and leaves the last data byte
                        // for the end mark.
                        if (writing && keep) begin
                            if (!fifo_room || too_long) begin
                                keep <= 1'b0;
                            end else begin
                                fifo_write <= 1'b1;
                            end
                        end
                    end else begin
                        state         <= ENDING;
                        address_phase <= 1'b0;
                    end
                end

                // Judge the frame a cycle later, on registered flags
                default: begin
                    state <= IDLE;
                    if (keep && accepted && frame_ok && fifo_room) begin
                        fifo_write  <= 1'b1;
                        fifo_commit <= 1'b1;
                        frame_good  <= 1'b1;
                    end else begin
                        fifo_rollback   <= 1'b1;
                        frame_fcs_error <= !crc_good || line_error;
                        frame_dropped   <= accepted && frame_ok;
                    end
                end
            endcase
        end
    end

endmodule
