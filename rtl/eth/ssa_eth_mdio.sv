// PHY reset and MDIO master

module ssa_eth_mdio #(
    parameter int RESET_CYCLES = 900_000,
    parameter int WAIT_CYCLES = 450_000,
    parameter int DIVIDER = 40
) (
    input  logic        clk,
    input  logic        rst,

    output logic        phy_reset_n,
    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_drive,
    input  logic        mdio_in,

    output logic        link_up,
    output logic        phy_answered,
    output logic        setup_done,

    output logic [31:0] phy_status,
    output logic [31:0] phy_identifier,
    input  logic        command_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    // bits 31:29 and 27:26 are not used
    input  logic [31:0] command,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [31:0] result
);

    localparam int HALF = DIVIDER / 2;
    localparam int TIMER_BITS = $clog2(RESET_CYCLES > WAIT_CYCLES ? RESET_CYCLES + 1 : WAIT_CYCLES + 1);

    typedef enum logic [1:0] {HOLD, WAIT, RUN} phase_t;
    typedef enum logic [1:0] {IN_RESET, SCANNING, SETTING_UP, DONE} scan_t;

    typedef struct packed {
        logic        write;
        logic [4:0]  phy_address;
        logic [4:0]  register_address;
        logic [15:0] data;
    } access_t;

    // List the setup writes. The values assume a clause 22 gigabit PHY and
    // must be checked against the PHY chosen for the board.
    function automatic access_t setup_write(input logic [1:0] step, input logic [4:0] phy_address);
        case (step)
            2'd0:    return {1'b1, phy_address, 5'd4, 16'h0001};   // advertise no 10/100
            2'd1:    return {1'b1, phy_address, 5'd9, 16'h0200};   // advertise 1000 full duplex
            default: return {1'b1, phy_address, 5'd0, 16'h1340};   // restart autonegotiation
        endcase
    endfunction

    phase_t phase;
    scan_t  scan_state;

    logic [TIMER_BITS-1:0] timer;
    logic [$clog2(DIVIDER)-1:0] tick;
    logic [5:0]  slot;
    logic [62:0] frame;
    logic [14:0] captured;
    logic [15:0] read_data;
    logic        mdio_seen;

    logic [4:0]  address;
    logic        low_half;
    logic [15:0] identifier_high;
    logic [1:0]  setup_step;
    logic        no_phy;

    logic        pending;
    logic        busy;
    access_t     queued;
    logic [15:0] result_data;

    logic        active;
    logic        host_frame;
    logic        frame_write;
    logic        have_frame;
    access_t     upcoming;

    ssa_sync sync_mdio (
        .clk(clk), .rst(rst), .in(mdio_in), .out(mdio_seen)
    );

    assign read_data = {captured, mdio_seen};

    // Pick the next frame. A queued host access goes ahead of the scan,
    // setup and poll frames.
    always_comb begin
        have_frame = 1'b1;
        if (pending) begin
            upcoming = queued;
        end else begin
            case (scan_state)
                SCANNING:   upcoming = {1'b0, address, low_half ? 5'd3 : 5'd2, 16'h0000};
                SETTING_UP: upcoming = setup_write(setup_step, address);
                default: begin
                    upcoming   = {1'b0, address, 5'd1, 16'h0000};
                    have_frame = !no_phy && scan_state == DONE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            phase           <= HOLD;
            scan_state      <= IN_RESET;
            timer           <= '0;
            tick            <= '0;
            slot            <= '0;
            frame           <= '1;
            captured        <= '0;
            address         <= '0;
            low_half        <= 1'b0;
            identifier_high <= '0;
            setup_step      <= '0;
            no_phy          <= 1'b0;
            pending         <= 1'b0;
            busy            <= 1'b0;
            queued          <= '0;
            result_data     <= '0;
            active          <= 1'b0;
            host_frame      <= 1'b0;
            frame_write     <= 1'b0;
            phy_identifier  <= '0;
            phy_reset_n     <= 1'b0;
            mdc             <= 1'b0;
            mdio_out        <= 1'b1;
            mdio_drive      <= 1'b0;
            link_up         <= 1'b0;
            phy_answered    <= 1'b0;
            setup_done      <= 1'b0;
        end else begin
            // Queue a host access
            if (command_valid && !busy) begin
                pending <= 1'b1;
                busy    <= 1'b1;
                queued  <= {command[28], command[25:21], command[20:16], command[15:0]};
            end

            case (phase)
                HOLD: begin
                    timer <= timer + 1'b1;
                    if (timer == TIMER_BITS'(RESET_CYCLES - 1)) begin
                        timer       <= '0;
                        phy_reset_n <= 1'b1;
                        phase       <= WAIT;
                    end
                end

                WAIT: begin
                    timer <= timer + 1'b1;
                    if (timer == TIMER_BITS'(WAIT_CYCLES - 1)) begin
                        phase      <= RUN;
                        scan_state <= SCANNING;
                    end
                end

                default: begin
                    tick <= tick == ($bits(tick))'(DIVIDER - 1) ? '0 : tick + 1'b1;

                    // Present the next bit at the falling edge
                    if (tick == '0) begin
                        mdc <= 1'b0;
                        if (slot == '0) begin
                            active      <= have_frame;
                            host_frame  <= pending;
                            frame_write <= upcoming.write;
                            frame       <= {31'h7FFF_FFFF, 2'b01, upcoming.write ? 2'b01 : 2'b10,
                                            upcoming.phy_address, upcoming.register_address, 2'b10, upcoming.data};
                            mdio_out    <= 1'b1;
                            mdio_drive  <= have_frame;
                            if (pending) pending <= 1'b0;
                        end else begin
                            frame      <= {frame[61:0], 1'b1};
                            mdio_out   <= frame[62];
                            mdio_drive <= active && (frame_write || slot < 6'd46);
                        end
                    end

                    // Take a read bit and close the frame at the rising edge
                    if (tick == ($bits(tick))'(HALF)) begin
                        mdc  <= 1'b1;
                        slot <= slot + 1'b1;
                        if (slot >= 6'd48) captured <= read_data[14:0];
                        if (slot == 6'd63 && active) begin
                            if (host_frame) begin
                                busy <= 1'b0;
                                if (!frame_write) result_data <= read_data;
                            end else begin
                                case (scan_state)
                                    SCANNING: begin
                                        low_half <= !low_half;
                                        if (!low_half) begin
                                            identifier_high <= read_data;
                                        end else if ({identifier_high, read_data} != '0
                                                     && {identifier_high, read_data} != '1) begin
                                            phy_identifier <= {identifier_high, read_data};
                                            phy_answered   <= 1'b1;
                                            scan_state     <= SETTING_UP;
                                        end else if (address == 5'd31) begin
                                            address    <= '0;
                                            no_phy     <= 1'b1;
                                            scan_state <= DONE;
                                        end else begin
                                            address <= address + 1'b1;
                                        end
                                    end

                                    SETTING_UP: begin
                                        setup_step <= setup_step + 1'b1;
                                        if (setup_step == 2'd2) begin
                                            setup_done <= 1'b1;
                                            scan_state <= DONE;
                                        end
                                    end

                                    default: link_up <= read_data[2];
                                endcase
                            end
                        end
                    end
                end
            endcase
        end
    end

    assign phy_status = {19'd0, no_phy, 2'd0, scan_state, 3'd0, address};
    assign result     = {15'd0, busy, result_data};

endmodule
