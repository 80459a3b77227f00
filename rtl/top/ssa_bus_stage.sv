// Register bus stage

module ssa_bus_stage (
    input  logic                   clk,
    input  logic                   rst,

    // engine side
    input  ssa_pkg::bus_request_t  master_request,
    output ssa_pkg::bus_response_t master_response,

    // decoder side
    output ssa_pkg::bus_request_t  slave_request,
    input  ssa_pkg::bus_response_t slave_response
);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            slave_request <= '0;
            master_response <= '0;
        end else begin
            slave_request <= master_request;
            master_response <= slave_response;
        end
    end

endmodule
