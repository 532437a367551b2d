module global_regs #(
    parameter int CHANNELS = 8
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
    output logic [8:0]  grid_phase,
    output logic [15:0] latency,
    output logic [7:0]  quiet,
    output logic [3:0]  kp,
    output logic [2:0]  ki,
    output logic [15:0] window,
    input  logic [21:0] current_symbol,
    input  logic        started,
    input  logic [1:0]  item_late,
    input  logic        symbol_dropped,
    input  logic        position_lost
);

  localparam logic [6:0] FIRST_UNBUILT = 7'(8 + CHANNELS);
  localparam logic [31:0] IDENTITY = {16'h4C43, 8'h01, 4'h0, 4'(CHANNELS)};

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] GRID_PHASE = 6'h01;
  localparam logic [5:0] TAG_TIMING = 6'h02;
  localparam logic [5:0] LOOP = 6'h03;
  localparam logic [5:0] WINDOW = 6'h04;
  localparam logic [5:0] SYMBOL = 6'h05;
  localparam logic [5:0] SYMBOLS_DROPPED = 6'h06;
  localparam logic [5:0] ITEMS_LATE = 6'h07;
  localparam logic [5:0] LINK_STATUS = 6'h08;

  logic        global_block;
  logic        selected;
  logic [5:0]  offset;
  logic        mapped;
  logic        write;
  logic        value_error;
  logic        error;
  logic [15:0] symbols_dropped;
  logic [15:0] items_late;
  logic [16:0] items_late_sum;
  logic        lost;
  logic [31:0] read_value;

  // decode
  // this block answers its own addresses and every address that no other block maps
  assign global_block = bus_req_address[11:8] == 4'h0;
  assign selected = bus_req_valid && (global_block || bus_req_address[11:5] >= FIRST_UNBUILT);
  assign offset = bus_req_address[7:2];
  assign mapped = global_block && offset <= LINK_STATUS;
  assign write = selected && mapped && bus_req_write;

  always_comb begin
    case (offset)
      GRID_PHASE: value_error = bus_req_wdata[8:0] > 9'd319;
      WINDOW: value_error = bus_req_wdata[15:8] == 8'd0;
      default: value_error = 1'b0;
    endcase
  end

  assign error = !mapped || (bus_req_write && value_error);

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      grid_phase <= '0;
      latency <= 16'h0320;
      quiet <= 8'h10;
      kp <= 4'd4;
      ki <= 3'd2;
      window <= 16'h0400;
    end else if (write && !value_error) begin
      case (offset)
        GRID_PHASE: grid_phase <= bus_req_wdata[8:0];
        TAG_TIMING: begin
          latency <= bus_req_wdata[15:0];
          quiet <= bus_req_wdata[23:16];
        end
        LOOP: begin
          kp <= bus_req_wdata[3:0];
          ki <= bus_req_wdata[6:4];
        end
        WINDOW: window <= bus_req_wdata[15:0];
        default: ;
      endcase
    end
  end

  // counters and the sticky flag
  // a write clears and drops the increment of its cycle
  assign items_late_sum = {1'b0, items_late} + {15'd0, item_late};

  always_ff @(posedge clk) begin
    if (reset || (write && offset == SYMBOLS_DROPPED))
      symbols_dropped <= '0;
    else if (symbol_dropped && symbols_dropped != 16'hFFFF)
      symbols_dropped <= symbols_dropped + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (reset || (write && offset == ITEMS_LATE))
      items_late <= '0;
    else if (items_late_sum[16])
      items_late <= 16'hFFFF;
    else
      items_late <= items_late_sum[15:0];
  end

  always_ff @(posedge clk) begin
    if (reset || (write && offset == LINK_STATUS))
      lost <= 1'b0;
    else if (position_lost)
      lost <= 1'b1;
  end

  // read data
  always_comb begin
    case (offset)
      ID: read_value = IDENTITY;
      GRID_PHASE: read_value = {23'd0, grid_phase};
      TAG_TIMING: read_value = {8'd0, quiet, latency};
      LOOP: read_value = {25'd0, ki, kp};
      WINDOW: read_value = {16'd0, window};
      SYMBOL: read_value = {started, 9'd0, current_symbol};
      SYMBOLS_DROPPED: read_value = {16'd0, symbols_dropped};
      ITEMS_LATE: read_value = {16'd0, items_late};
      LINK_STATUS: read_value = {31'd0, lost};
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
      bus_rsp_error <= selected && error;
    end
  end

  always_ff @(posedge clk) begin
    bus_rsp_rdata <= (selected && mapped) ? read_value : '0;
  end

endmodule
