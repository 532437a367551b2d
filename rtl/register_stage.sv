module register_stage (
    input  logic        clk,
    input  logic        reset,
    input  logic        bus_req_valid_in,
    input  logic        bus_req_write_in,
    input  logic [11:0] bus_req_address_in,
    input  logic [31:0] bus_req_wdata_in,
    output logic        bus_req_valid_out,
    output logic        bus_req_write_out,
    output logic [11:0] bus_req_address_out,
    output logic [31:0] bus_req_wdata_out,
    input  logic        bus_rsp_valid_in,
    input  logic        bus_rsp_error_in,
    input  logic [31:0] bus_rsp_rdata_in,
    input  logic        local_rsp_valid,
    input  logic        local_rsp_error,
    input  logic [31:0] local_rsp_rdata,
    output logic        bus_rsp_valid_out,
    output logic        bus_rsp_error_out,
    output logic [31:0] bus_rsp_rdata_out
);

  // request toward the far end
  always_ff @(posedge clk) begin
    if (reset)
      bus_req_valid_out <= 1'b0;
    else
      bus_req_valid_out <= bus_req_valid_in;
  end

  always_ff @(posedge clk) begin
    bus_req_write_out <= bus_req_write_in;
    bus_req_address_out <= bus_req_address_in;
    bus_req_wdata_out <= bus_req_wdata_in;
  end

  // responses toward the bridge
  // every responder drives zeros while it does not answer, so the data needs no reset
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_rsp_valid_out <= 1'b0;
      bus_rsp_error_out <= 1'b0;
    end else begin
      bus_rsp_valid_out <= bus_rsp_valid_in | local_rsp_valid;
      bus_rsp_error_out <= bus_rsp_error_in | local_rsp_error;
    end
  end

  always_ff @(posedge clk) begin
    bus_rsp_rdata_out <= bus_rsp_rdata_in | local_rsp_rdata;
  end

endmodule
