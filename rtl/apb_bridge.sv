module apb_bridge (
    input  logic        apb_pclk,
    input  logic        apb_reset,
    input  logic        core_reset_in_apb,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] apb_paddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,
    input  logic        core_clk,
    input  logic        apb_reset_in_core,
    input  logic        core_reset,
    output logic        bus_req_valid,
    output logic        bus_req_write,
    output logic [11:0] bus_req_address,
    output logic [31:0] bus_req_wdata,
    input  logic        bus_rsp_valid,
    input  logic        bus_rsp_error,
    input  logic [31:0] bus_rsp_rdata
);

  logic        handshake_clear;
  logic        request_toggle;
  logic        active;
  logic        start;
  logic        answered;
  logic        finish;
  logic [9:0]  address_hold;
  logic        write_hold;
  logic [31:0] data_hold;
  logic        acknowledge_synced;

  logic        core_clear;
  logic        request_synced;
  logic        request_seen;
  logic        acknowledge_toggle;
  logic        waiting;
  logic [31:0] read_hold;
  logic        error_hold;

  // apb side
  // an access starts in its setup phase, or ends with an error while the core is seen in reset
  // nothing starts during a reset, to keep the holding registers steady for a request still on its way
  assign handshake_clear = apb_reset | core_reset_in_apb;
  assign start = apb_psel & ~active & ~apb_pready & ~handshake_clear;
  assign answered = active & (acknowledge_synced == request_toggle);
  assign finish = apb_psel & apb_penable & ~apb_pready & (answered | core_reset_in_apb);

  always_ff @(posedge apb_pclk) begin
    if (handshake_clear) begin
      request_toggle <= 1'b0;
      active <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
      active <= 1'b1;
    end else if (answered) begin
      active <= 1'b0;
    end
  end

  // the core side reads the holding registers directly, because they stay steady from the request toggle to the acknowledge
  // data_hold carries the write data out and the read data back
  always_ff @(posedge apb_pclk) begin
    if (start) begin
      address_hold <= apb_paddr[11:2];
      write_hold <= apb_pwrite;
      data_hold <= apb_pwdata;
    end else if (answered) begin
      data_hold <= read_hold;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish & (core_reset_in_apb | error_hold);
    end
  end

  assign apb_prdata = data_hold;

  sync_bits #(
      .WIDTH(1)
  ) u_acknowledge_sync (
      .clk(apb_pclk),
      .reset(handshake_clear),
      .data_in(acknowledge_toggle),
      .data_out(acknowledge_synced)
  );

  // core side
  assign core_clear = core_reset | apb_reset_in_core;
  assign waiting = request_seen != acknowledge_toggle;

  sync_bits #(
      .WIDTH(1)
  ) u_request_sync (
      .clk(core_clk),
      .reset(core_clear),
      .data_in(request_toggle),
      .data_out(request_synced)
  );

  always_ff @(posedge core_clk) begin
    if (core_clear) begin
      request_seen <= 1'b0;
      acknowledge_toggle <= 1'b0;
      bus_req_valid <= 1'b0;
    end else begin
      request_seen <= request_synced;
      bus_req_valid <= request_synced != request_seen;
      if (waiting && bus_rsp_valid)
        acknowledge_toggle <= request_seen;
    end
  end

  always_ff @(posedge core_clk) begin
    if (waiting && bus_rsp_valid) begin
      read_hold <= bus_rsp_rdata;
      error_hold <= bus_rsp_error;
    end
  end

  assign bus_req_write = write_hold;
  assign bus_req_address = {address_hold, 2'b00};
  assign bus_req_wdata = data_hold;

endmodule
