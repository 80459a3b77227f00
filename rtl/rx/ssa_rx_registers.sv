// Receiver core registers

module ssa_rx_registers (
    input  logic                   clk_core,
    input  logic                   rst_core,

    input  ssa_pkg::bus_request_t  request,
    input  logic                   select,
    output ssa_pkg::bus_response_t response,

    input  logic [31:0]            clock_status,
    input  logic [31:0]            sequencer_status,
    input  logic [31:0]            fault_counts,
    output logic                   resync_request
);

    // The select is still high in the cycle of the ready, so an access is
    // taken only when no answer is out.
    logic access;
    assign access = select && (request.read || request.write) && !response.ready;

    always_ff @(posedge clk_core or posedge rst_core) begin
        if (rst_core) begin
            response <= '0;
            resync_request <= 1'b0;
        end else begin
            response <= '0;
            resync_request <= 1'b0;

            if (access) begin
                response.ready <= 1'b1;
                if (request.write) begin
                    if (request.address[10:0] == 11'h003) resync_request <= request.write_data[0];
                    else response.error <= 1'b1;
                end else begin
                    case (request.address[10:0])
                        11'h000: response.read_data <= {4'd0, clock_status};
                        11'h001: response.read_data <= {4'd0, sequencer_status};
                        11'h002: response.read_data <= {4'd0, fault_counts};
                        11'h003: response.read_data <= '0;
                        default: response.error <= 1'b1;
                    endcase
                end
            end
        end
    end

endmodule
