// SRAM command pipeline

module ssa_sram_ctrl #(
    parameter int READ_LATENCY = 7
) (
    input  logic        clk,
    input  logic        rst,

    // averaging pass, never refused
    input  logic        avg_read,
    input  logic        avg_write,
    input  logic [19:0] avg_address,
    input  logic [35:0] avg_write_data,

    // host reads, only in cycles the averaging pass leaves free
    input  logic        host_slot,
    input  logic        host_read,
    input  logic [19:0] host_address,
    output logic        host_grant,
    output logic        host_read_valid,

    // SRAM test, only while the averaging pass and the host are idle
    input  logic        test_read,
    input  logic        test_write,
    input  logic [19:0] test_address,
    input  logic [35:0] test_write_data,
    input  logic [3:0]  test_bw_n,
    output logic        test_read_valid,

    // read data, READ_LATENCY edges after the command register
    output logic [35:0] read_data,

    // to the I/O cells
    output logic [19:0] io_address,
    output logic        io_ce_n,
    output logic        io_we_n,
    output logic [3:0]  io_bw_n,
    output logic [35:0] io_write_data,
    output logic        io_drive,
    input  logic [35:0] io_read_data
);

    // Command at edge c, extra stage at c+1, ODDRX1F at c+2, SRAM edge c+3,
    // IDDRX1F sample at c+5 and Q0 at c+6, first fabric register at c+7.
    if (READ_LATENCY < 7) begin : g_latency_check
        $error("ssa_sram_ctrl: READ_LATENCY below 7 cannot be met");
    end

    // command register
    logic        command_valid;
    logic        command_write;
    logic        command_host;
    logic        command_test;
    logic [19:0] command_address;
    logic [35:0] command_data;
    logic [3:0]  command_bw_n;
    logic [4:1]  write_delay;

    // A read needs two idle cycles after a write. The averaging pass keeps
    // this by its schedule, and host_slot marks the cycles where a host read
    // also keeps one idle cycle before the next write.
    assign host_grant = host_read && host_slot && !avg_read && !avg_write
                        && !(command_valid && command_write) && !write_delay[1];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            command_valid <= 1'b0;
            command_write <= 1'b0;
            command_host  <= 1'b0;
            command_test  <= 1'b0;
        end else begin
            command_valid <= avg_read || avg_write || host_grant || test_read || test_write;
            command_write <= avg_write || test_write;
            command_host  <= host_grant;
            command_test  <= test_read;
        end
    end

    // The test port is muxed in behind the averaging pass's select, which
    // is the late signal here. The two never drive requests together.
    always_ff @(posedge clk) begin
        command_address <= avg_read || avg_write ? avg_address
                         : test_read || test_write ? test_address : host_address;
        command_data    <= test_write ? test_write_data : avg_write_data;
        command_bw_n    <= test_write ? test_bw_n : 4'b0000;
    end

    // extra stage for the trip to bank 0
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            io_ce_n <= 1'b1;
            io_we_n <= 1'b1;
            io_bw_n <= '1;
        end else begin
            io_ce_n <= !command_valid;
            io_we_n <= !(command_valid && command_write);
            io_bw_n <= command_valid && command_write ? command_bw_n : 4'b1111;
        end
    end

    always_ff @(posedge clk) begin
        io_address <= command_address;
    end

    // Write data reaches D1 at c+4 for the SRAM edge c+5. The drivers are on
    // from c+4 to c+6, so the data is held past that edge.
    logic [35:0] data_delay [3];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) write_delay <= '0;
        else     write_delay <= {write_delay[3:1], command_valid && command_write};
    end

    always_ff @(posedge clk) begin
        data_delay[0] <= command_data;
        data_delay[1] <= data_delay[0];
        data_delay[2] <= data_delay[1];
    end

    assign io_drive      = write_delay[3] || write_delay[4];
    assign io_write_data = data_delay[2];

    // capture read data every cycle, mark the host's and the test's
    logic [READ_LATENCY-1:1] host_delay;
    logic [READ_LATENCY-1:1] test_delay;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            host_delay      <= '0;
            host_read_valid <= 1'b0;
            test_delay      <= '0;
            test_read_valid <= 1'b0;
        end else begin
            host_delay      <= {host_delay[READ_LATENCY-2:1], command_host};
            host_read_valid <= host_delay[READ_LATENCY-1];
            test_delay      <= {test_delay[READ_LATENCY-2:1], command_test};
            test_read_valid <= test_delay[READ_LATENCY-1];
        end
    end

    always_ff @(posedge clk) begin
        read_data <= io_read_data;
    end

endmodule
