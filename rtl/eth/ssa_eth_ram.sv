// Simple dual-port block RAM

module ssa_eth_ram #(
    parameter int ADDRESS_BITS = 11,
    parameter int WIDTH = 9,
    parameter bit OUTPUT_REGISTER = 1'b0
) (
    input  logic                    clk_write,
    input  logic                    write,
    input  logic [ADDRESS_BITS-1:0] write_address,
    input  logic [WIDTH-1:0]        write_data,

    input  logic                    clk_read,
    input  logic                    read,
    input  logic [ADDRESS_BITS-1:0] read_address,
    output logic [WIDTH-1:0]        read_data
);

    // Build a memory deeper than one DP16KD (2,048 x 9) from banks that each
    // have their own enables and output register. The banks of one inferred
    // memory differ only in their write enable, and the static placer can
    // leave two such twins stacked on one site without end.
    localparam int ROW_BITS = ADDRESS_BITS < 11 ? ADDRESS_BITS : 11;
    localparam int BANK_BITS = ADDRESS_BITS - ROW_BITS;
    localparam int BANKS = 2 ** BANK_BITS;

    logic [BANKS-1:0][WIDTH-1:0] bank_data;

    for (genvar bank = 0; bank < BANKS; bank++) begin : gen_bank
        logic [WIDTH-1:0] memory [2**ROW_BITS];
        logic [WIDTH-1:0] memory_data;
        logic             write_bank;
        logic             read_bank;

        if (BANK_BITS == 0) begin : gen_whole
            assign write_bank = write;
            assign read_bank = read;
        end else begin : gen_decode
            assign write_bank = write && write_address[ADDRESS_BITS-1:ROW_BITS] == BANK_BITS'(bank);
            assign read_bank = read && read_address[ADDRESS_BITS-1:ROW_BITS] == BANK_BITS'(bank);
        end

        always_ff @(posedge clk_write) begin
            if (write_bank) memory[write_address[ROW_BITS-1:0]] <= write_data;
        end

        // Register the output and hold it while the bank is not read
        always_ff @(posedge clk_read) begin
            if (read_bank) memory_data <= memory[read_address[ROW_BITS-1:0]];
        end

        // Add a fabric register where needed, because the block RAM output is
        // slow (over 4 ns). It costs a second cycle of latency.
        if (OUTPUT_REGISTER) begin : gen_register
            always_ff @(posedge clk_read) bank_data[bank] <= memory_data;
        end else begin : gen_direct
            assign bank_data[bank] = memory_data;
        end
    end

    // Select the bank of the last read
    if (BANK_BITS == 0) begin : gen_one_bank
        assign read_data = bank_data[0];
    end else begin : gen_bank_select
        logic [BANK_BITS-1:0] bank_read;
        logic [BANK_BITS-1:0] bank_shown;

        always_ff @(posedge clk_read) begin
            if (read) bank_read <= read_address[ADDRESS_BITS-1:ROW_BITS];
        end

        if (OUTPUT_REGISTER) begin : gen_register
            always_ff @(posedge clk_read) bank_shown <= bank_read;
        end else begin : gen_direct
            assign bank_shown = bank_read;
        end

        assign read_data = bank_data[bank_shown];
    end

endmodule
