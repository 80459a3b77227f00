// Register bus harness

module tb_bus (
    input  logic        clk_core,
    input  logic        rst_core,
    input  logic        clk_sample,

    // request frames into the receive FIFO
    input  logic        rx_write,
    input  logic [8:0]  rx_write_data,
    input  logic        rx_commit,
    output logic        rx_ready_for_frame,

    // reply frames from the engine
    output logic        tx_write,
    output logic [8:0]  tx_data,
    output logic        tx_commit,
    output logic        tx_rollback,

    // bus master in place of the engine
    input  logic        use_master,
    input  logic [23:0] master_address,
    input  logic [31:0] master_write_data,
    input  logic        master_read,
    input  logic        master_write,

    // engine side of the stage
    output logic [23:0] engine_address,
    output logic [31:0] engine_write_data,
    output logic        engine_read,
    output logic        engine_write,
    output logic [35:0] engine_read_data,
    output logic        engine_ready,
    output logic        engine_error,
    output logic [31:0] bus_timeout,

    // decoder side of the stage
    output logic [23:0] decoder_address,
    output logic [31:0] decoder_write_data,
    output logic        decoder_read,
    output logic        decoder_write,
    output logic [35:0] decoder_read_data,
    output logic        decoder_ready,
    output logic        decoder_error,

    // slave models
    output logic        avg_select,
    input  logic [35:0] avg_read_data,
    input  logic        avg_ready,
    input  logic        avg_error,
    output logic        sched_select,
    input  logic [35:0] sched_read_data,
    input  logic        sched_ready,
    input  logic        sched_error,

    // receiver slaves, with the bridge cut off from its select on request
    output logic        bridge_select,
    output logic        bridge_ready,
    input  logic        bridge_hold,
    output logic        rx_core_select,
    output logic        rx_core_ready,

    // sample side of the bridge
    output logic        register_request,
    output logic        register_write,
    output logic [11:0] register_address,
    output logic [31:0] register_write_data,
    input  logic        register_ready,
    input  logic        register_error,
    input  logic [31:0] register_read_data,

    // receiver status and resets
    input  logic        clock_good,
    input  logic [31:0] clock_status,
    output logic [31:0] sequencer_status,
    output logic [31:0] fault_counts,
    output logic        rst_sample,
    output logic        rst_core_half,

    // control block, with the scheduler's retunes and the channels' flags
    input  logic        search_running,
    input  logic [7:0]  scheduler_retune,
    input  logic [31:0] channel_flags,
    output logic [63:0] current_tuning
);

    import ssa_pkg::*;

    // receive FIFO, both halves on clk_core
    logic       rx_open;
    logic       rx_valid;
    logic [8:0] rx_data;
    logic       rx_ready;
    logic       rx_rewind;
    logic       rx_release;
    logic       rx_write_open;
    logic [12:0] rx_free;

    ssa_eth_fifo #(.ADDRESS_BITS(12)) rx_fifo (
        .clk_write      (clk_core),
        .rst_write      (rst_core),
        .write_open     (rx_write_open),
        .write          (rx_write),
        .write_data     (rx_write_data),
        .write_commit   (rx_commit),
        .write_rollback (1'b0),
        .write_free     (rx_free),
        .clk_read       (clk_core),
        .rst_read       (rst_core),
        .read_open      (rx_open),
        .read_valid     (rx_valid),
        .read_data      (rx_data),
        .read_ready     (rx_ready),
        .read_rewind    (rx_rewind),
        .read_release   (rx_release),
        .read_drain     (1'b0)
    );

    assign rx_ready_for_frame = rx_write_open && rx_free > 13'd1600;

    // command engine
    bus_request_t  engine_request;
    bus_response_t engine_response;
    logic [47:0]   mac_address;
    logic [31:0]   ip_address;
    logic          engine_busy;
    logic          session_open;
    logic          request_dropped;

    ssa_eth_engine engine (
        .clk             (clk_core),
        .rst             (rst_core),
        .rx_open         (rx_open),
        .rx_valid        (rx_valid),
        .rx_data         (rx_data),
        .rx_ready        (rx_ready),
        .rx_rewind       (rx_rewind),
        .rx_release      (rx_release),
        .rx_drain        (1'b0),
        .busy            (engine_busy),
        .tx_open         (1'b1),
        .tx_free         (12'd4095),
        .tx_write        (tx_write),
        .tx_data         (tx_data),
        .tx_commit       (tx_commit),
        .tx_rollback     (tx_rollback),
        .bus_request     (engine_request),
        .bus_response    (engine_response),
        .mac_address     (mac_address),
        .ip_address      (ip_address),
        .session_open    (session_open),
        .request_dropped (request_dropped)
    );

    // BUS_TIMEOUT as the RTL sets it
    assign bus_timeout = 32'(engine.BUS_TIMEOUT);

    // stage between the master and the decoder
    bus_request_t  master_request;
    bus_request_t  stage_request;
    bus_response_t stage_response;
    bus_response_t decoder_response;

    always_comb begin
        if (use_master) begin
            master_request = '{address: master_address, write_data: master_write_data,
                               write: master_write, read: master_read};
        end else begin
            master_request = engine_request;
        end
    end

    ssa_bus_stage stage (
        .clk             (clk_core),
        .rst             (rst_core),
        .master_request  (master_request),
        .master_response (stage_response),
        .slave_request   (stage_request),
        .slave_response  (decoder_response)
    );

    assign engine_response = stage_response;

    assign engine_address = master_request.address;
    assign engine_write_data = master_request.write_data;
    assign engine_read = master_request.read;
    assign engine_write = master_request.write;
    assign engine_read_data = stage_response.read_data;
    assign engine_ready = stage_response.ready;
    assign engine_error = stage_response.error;

    assign decoder_address = stage_request.address;
    assign decoder_write_data = stage_request.write_data;
    assign decoder_read = stage_request.read;
    assign decoder_write = stage_request.write;
    assign decoder_read_data = decoder_response.read_data;
    assign decoder_ready = decoder_response.ready;
    assign decoder_error = decoder_response.error;

    // receiver core side: sequencer, bridge and core registers
    logic        monitor_hold;
    logic        eclk_stop;
    logic        divider_reset;
    logic        fault;
    logic [7:0]  fault_epoch;
    logic [15:0] clock_faults;
    logic [15:0] lock_faults;
    logic [2:0]  sequence_state;
    logic        resync_request;
    logic [7:0]  window_timer;
    logic        window_judged;

    // Judge a window every 225 cycles from the start of a relock, so that the
    // release falls a fixed time after the RESYNC write
    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            window_timer <= '0;
            window_judged <= 1'b0;
        end else begin
            window_timer <= sequence_state != 3'd7 || window_timer == 8'd224 ? 8'd0 : window_timer + 8'd1;
            window_judged <= sequence_state == 3'd7 && window_timer == 8'd224;
        end
    end

    ssa_sample_sequencer sequencer (
        .clk_core, .rst_core, .clk_sample,
        .clock_lost     (1'b0),
        .clock_good     (clock_good),
        .window_judged  (window_judged),
        .sample_locked  (1'b0),
        .resync_request (resync_request),
        .monitor_hold, .eclk_stop, .divider_reset, .rst_sample, .rst_core_half,
        .fault, .fault_epoch, .clock_faults, .lock_faults, .sequence_state
    );

    assign sequencer_status = {8'd0, fault_epoch, 8'd0, 2'd0, rst_core_half, eclk_stop, divider_reset, sequence_state};
    assign fault_counts = {lock_faults, clock_faults};

    bus_response_t bridge_response;
    bus_response_t rx_core_response;

    ssa_sample_bridge bridge (
        .clk_core, .rst_core, .rst_core_half,
        .request  (stage_request),
        .select   (bridge_select && !bridge_hold),
        .response (bridge_response),
        .clk_sample, .rst_sample,
        .register_request, .register_write, .register_address, .register_write_data,
        .register_ready, .register_error, .register_read_data
    );

    // A bridge that never sees its select stands for one that has failed
    assign bridge_ready = bridge_response.ready;

    ssa_rx_registers registers (
        .clk_core, .rst_core,
        .request          (stage_request),
        .select           (rx_core_select),
        .response         (rx_core_response),
        .clock_status     (clock_status),
        .sequencer_status (sequencer_status),
        .fault_counts     (fault_counts),
        .resync_request   (resync_request)
    );

    assign rx_core_ready = rx_core_response.ready;

    // decoder in the control block
    bus_response_t avg_response;
    bus_response_t sched_response;
    retune_t       retune_settings [8];
    logic [10:0]   retune_averages [8];
    logic [9:0]    candidate_index [8];
    logic [7:0]    retune_accepted;
    logic [7:0]    restart;
    logic [7:0]    mailbox_send;
    retune_t       mailbox_data [8];
    retune_t       channel_settings [8];
    logic [10:0]   frames_per_average [8];
    logic [7:0]    tuning [8];
    logic          mdio_command_valid;
    logic [31:0]   mdio_command;

    assign avg_response = '{read_data: avg_read_data, ready: avg_ready, error: avg_error};
    assign sched_response = '{read_data: sched_read_data, ready: sched_ready, error: sched_error};

    logic [7:0]    channel_busy;
    logic [7:0]    channel_overloaded;
    logic [7:0]    channel_waiting;
    logic [7:0]    channel_settling;

    // Give every channel its own scheduler settings, candidate and flags,
    // so a read from the wrong channel never returns the expected word.
    always_comb begin
        for (int c = 0; c < 8; c++) begin
            retune_settings[c] = '{tuning: 8'd0,
                                   offset: 32'hA05C_300F + 32'(c) * 32'h0101_0101,
                                   decimation: 3'(6 - c % 7),
                                   gain: 4'(c + 5),
                                   overlap: c[0]};
            retune_averages[c] = 11'd16;
            candidate_index[c] = 10'(37 + 101 * c);
            current_tuning[8 * c +: 8] = tuning[c];
            channel_settling[c] = channel_flags[4 * c];
            channel_waiting[c] = channel_flags[4 * c + 1];
            channel_overloaded[c] = channel_flags[4 * c + 2];
            channel_busy[c] = channel_flags[4 * c + 3];
        end
    end

    ssa_control control (
        .clk                (clk_core),
        .rst                (rst_core),
        .rst_core_half      (rst_core_half),
        .request            (stage_request),
        .response           (decoder_response),
        .engine_channel     (master_request.address[7:5]),
        .avg_select         (avg_select),
        .avg_response       (avg_response),
        .sched_select       (sched_select),
        .sched_response     (sched_response),
        .bridge_select      (bridge_select),
        .bridge_response    (bridge_response),
        .rx_core_select     (rx_core_select),
        .rx_core_response   (rx_core_response),
        .retune_request     (scheduler_retune),
        .retune_settings    (retune_settings),
        .retune_averages    (retune_averages),
        .retune_accepted    (retune_accepted),
        .restart            (restart),
        .search_running     (search_running),
        .channel_busy       (channel_busy),
        .candidate_index    (candidate_index),
        .channel_waiting    (channel_waiting),
        .channel_overloaded (channel_overloaded),
        .mailbox_ready      (8'hFF),
        .mailbox_send       (mailbox_send),
        .mailbox_data       (mailbox_data),
        .channel_settings   (channel_settings),
        .frames_per_average (frames_per_average),
        .current_tuning     (tuning),
        .channel_settling   (channel_settling),
        .plls_locked        (1'b1),
        .receiver_locked    (1'b0),
        .clock_good         (clock_good),
        .sample_running     (!rst_core_half),
        .epoch              (fault_epoch),
        .fault              (fault),
        .ring_overrun       (8'd0),
        .fft_busy           (1'b0),
        .eth_status         (32'd0),
        .mac_address        (mac_address),
        .ip_address         (ip_address),
        .phy_status         (32'd0),
        .phy_identifier     (32'd0),
        .mdio_command_valid (mdio_command_valid),
        .mdio_command       (mdio_command),
        .mdio_result        (32'd0)
    );

endmodule
