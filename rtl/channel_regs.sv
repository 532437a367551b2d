module channel_regs #(
    parameter int CHANNEL_INDEX = 0
) (
    input  logic        clk,
    input  logic        reset,
    input  logic        bus_req_valid,
    input  logic        bus_req_write,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] bus_req_address,
    input  logic [31:0] bus_req_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        bus_rsp_valid,
    output logic        bus_rsp_error,
    output logic [31:0] bus_rsp_rdata,
    output logic        enable,
    output logic        track,
    output logic        adapt,
    output logic [5:0]  flag_mask,
    output logic [9:0]  coarse_symbols,
    output logic [8:0]  coarse_units,
    output logic [15:0] weight,
    input  logic        weight_valid,
    input  logic [15:0] weight_in,
    input  logic [10:0] delay_symbols,
    input  logic [8:0]  delay_units,
    input  logic [23:0] phase,
    input  logic [19:0] integrator,
    input  logic        deskew_drop,
    input  logic        fifo_overflow
);

  localparam logic [6:0] BLOCK = 7'(8 + CHANNEL_INDEX);

  localparam logic [2:0] CONTROL = 3'd0;
  localparam logic [2:0] COARSE_DELAY = 3'd1;
  localparam logic [2:0] DELAY = 3'd2;
  localparam logic [2:0] WEIGHT = 3'd3;
  localparam logic [2:0] PHASE = 3'd4;
  localparam logic [2:0] INTEGRATOR = 3'd5;
  localparam logic [2:0] DESKEW_DROPS = 3'd6;
  localparam logic [2:0] STATUS = 3'd7;

  logic        selected;
  logic [2:0]  offset;
  logic        write;
  logic        units_error;
  logic [15:0] deskew_drops;
  logic [31:0] read_value;

  // decode
  assign selected = bus_req_valid && bus_req_address[11:5] == BLOCK;
  assign offset = bus_req_address[4:2];
  assign write = selected && bus_req_write;
  assign units_error = offset == COARSE_DELAY && (bus_req_wdata[24:16] > 9'd319 || bus_req_wdata[9:0] == 10'd1023);

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      track <= 1'b0;
      adapt <= 1'b0;
      flag_mask <= '0;
      coarse_symbols <= '0;
      coarse_units <= '0;
    end else if (write) begin
      if (offset == CONTROL) begin
        enable <= bus_req_wdata[0];
        track <= bus_req_wdata[1];
        adapt <= bus_req_wdata[2];
        flag_mask <= bus_req_wdata[13:8];
      end
      if (offset == COARSE_DELAY && !units_error) begin
        coarse_symbols <= bus_req_wdata[9:0];
        coarse_units <= bus_req_wdata[24:16];
      end
    end
  end

  // a write over the bus wins over the estimator
  always_ff @(posedge clk) begin
    if (reset)
      weight <= 16'h1000;
    else if (write && offset == WEIGHT)
      weight <= bus_req_wdata[15:0];
    else if (weight_valid)
      weight <= weight_in;
  end

  // a write clears the counter and drops the increment of its cycle
  always_ff @(posedge clk) begin
    if (reset || (write && offset == DESKEW_DROPS))
      deskew_drops <= '0;
    else if (deskew_drop && deskew_drops != 16'hFFFF)
      deskew_drops <= deskew_drops + 16'd1;
  end

  // read data
  always_comb begin
    case (offset)
      CONTROL: read_value = {18'd0, flag_mask, 5'd0, adapt, track, enable};
      COARSE_DELAY: read_value = {7'd0, coarse_units, 6'd0, coarse_symbols};
      DELAY: read_value = {5'd0, delay_symbols, 7'd0, delay_units};
      WEIGHT: read_value = {16'd0, weight};
      PHASE: read_value = {8'd0, phase};
      INTEGRATOR: read_value = {12'd0, integrator};
      DESKEW_DROPS: read_value = {16'd0, deskew_drops};
      STATUS: read_value = {31'd0, fifo_overflow};
      default: read_value = '0;
    endcase
  end

  // response
  always_ff @(posedge clk) begin
    if (reset) begin
      bus_rsp_valid <= 1'b0;
      bus_rsp_error <= 1'b0;
    end else begin
      bus_rsp_valid <= selected;
      bus_rsp_error <= write && units_error;
    end
  end

  always_ff @(posedge clk) begin
    bus_rsp_rdata <= selected ? read_value : '0;
  end

endmodule
