module channel #(
  parameter int CHANNEL_INDEX = 0
) (
  input  logic        core_clk,
  input  logic        tag_clk,
  input  logic        core_reset,
  input  logic        datapath_clear,
  input  logic        tag_clear,
  input  logic        scan_en,
  input  logic        tag_valid,
  input  logic [31:0] tag_data,
  output logic        capture_accept,
  output logic [25:0] capture_tag,
  input  logic        time_set,
  input  logic [25:0] time_value,
  input  logic [30:0] base_previous,
  input  logic [30:0] base_current,
  input  logic [30:0] base_next,
  input  logic [49:0] marker_word,
  input  logic [8:0]  grid_phase,
  input  logic [7:0]  quiet,
  input  logic [3:0]  kp,
  input  logic [2:0]  ki,
  input  logic [15:0] window,
  input  logic        bus_req_valid,
  input  logic        bus_req_write,
  input  logic [11:0] bus_req_address,
  input  logic [31:0] bus_req_wdata,
  output logic        bus_rsp_valid,
  output logic        bus_rsp_error,
  output logic [31:0] bus_rsp_rdata,
  output logic        active,
  output logic        edge_valid,
  output logic [50:0] edge_item,
  output logic [1:0]  edge_bound_kind,
  output logic [30:0] edge_bound,
  input  logic        edge_credit,
  input  logic        result_valid,
  input  logic        result_decided,
  input  logic [3:0]  result_s_count,
  input  logic [8:0]  result_b_count,
  input  logic [4:0]  result_error,
  output logic        tracking,
  output logic        offset_update
);

  logic        gated_clk;
  logic        gate_enable;
  logic [1:0]  request_history;
  logic        request;
  logic        flush;
  logic        clear;
  logic        flush_complete;
  logic        coarse_written;
  logic        busy;
  logic        work;
  logic        enable;
  logic        track;
  logic        adapt;
  logic [5:0]  flag_mask;
  logic [9:0]  coarse_symbols;
  logic [8:0]  coarse_units;
  logic [15:0] weight;
  logic        enable_in_tag;
  logic        enable_echo;
  logic        echo;
  logic        write_valid;
  logic [49:0] write_data;
  logic        fifo_pending;
  logic        fifo_valid;
  logic [49:0] fifo_data;
  logic        fifo_overflow;
  logic        mapped_valid;
  logic [31:0] mapped_item;
  logic        mapping_busy;
  logic        deskew_valid;
  logic        deskew_marker;
  logic [30:0] deskew_position;
  logic        deskew_ready;
  logic        deskew_drop;
  logic        deskew_busy;
  logic        deskew_holds_state;
  logic        leaf_idle;
  logic        mailbox_valid;
  logic        mailbox_decided;
  logic [3:0]  mailbox_s_count;
  logic [8:0]  mailbox_b_count;
  logic [4:0]  mailbox_error;
  logic [10:0] delay_symbols;
  logic [8:0]  delay_units;
  logic [23:0] phase;
  logic [19:0] integrator;
  logic        tracker_busy;
  logic        estimate_valid;
  logic [15:0] estimate;
  logic        estimator_busy;

  // registers
  channel_regs #(.CHANNEL_INDEX(CHANNEL_INDEX)) u_regs (
    .clk(core_clk),
    .reset(core_reset),
    .bus_req_valid(bus_req_valid),
    .bus_req_write(bus_req_write),
    .bus_req_address(bus_req_address),
    .bus_req_wdata(bus_req_wdata),
    .bus_rsp_valid(bus_rsp_valid),
    .bus_rsp_error(bus_rsp_error),
    .bus_rsp_rdata(bus_rsp_rdata),
    .enable(enable),
    .track(track),
    .adapt(adapt),
    .flag_mask(flag_mask),
    .coarse_symbols(coarse_symbols),
    .coarse_units(coarse_units),
    .weight(weight),
    .weight_valid(estimate_valid),
    .weight_in(estimate),
    .delay_symbols(delay_symbols),
    .delay_units(delay_units),
    .phase(phase),
    .integrator(integrator),
    .deskew_drop(deskew_drop),
    .fifo_overflow(fifo_overflow)
  );

  // enable and flush
  // A cleared ENABLE holds the channel in flush until the tagger side has seen it low and
  // every stage is empty, so that no item from before the flush survives a quick re-enable.
  always_ff @(posedge core_clk) begin
    if (core_reset || !enable) begin
      active <= 1'b0;
    end else if (flush_complete) begin
      active <= 1'b1;
    end
  end

  assign flush = !active;
  assign clear = datapath_clear || flush;
  assign tracking = active && track;
  assign flush_complete = !echo && !fifo_pending && !deskew_holds_state && !busy;

  sync_bits #(.WIDTH(1)) u_enable_sync (
    .clk(tag_clk),
    .reset(tag_clear),
    .data_in(active),
    .data_out(enable_in_tag)
  );

  sync_bits #(.WIDTH(1)) u_echo_sync (
    .clk(core_clk),
    .reset(datapath_clear),
    .data_in(enable_echo),
    .data_out(echo)
  );

  // regional gate
  // A COARSE_DELAY write opens the gate as well, so that the read offset follows it on an idle channel.
  assign coarse_written = bus_req_valid && bus_req_write && (bus_req_address == 12'(32'h104 + 32 * CHANNEL_INDEX));
  assign busy = mapping_busy || deskew_busy || !leaf_idle || tracker_busy || estimator_busy;
  assign work = fifo_pending || busy || result_valid || mailbox_valid;
  assign request = datapath_clear || coarse_written || (flush && !flush_complete) || (active && work);

  always_ff @(posedge core_clk) begin
    request_history <= {request_history[0], request};
    gate_enable <= request || (|request_history);
  end

  clock_gate u_gate (
    .clk(core_clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // tagger side
  ingest_capture u_capture (
    .clk(tag_clk),
    .clear(tag_clear),
    .tag_valid(tag_valid),
    .tag_data(tag_data),
    .enable(enable_in_tag),
    .flag_mask(flag_mask),
    .quiet(quiet),
    .time_set(time_set),
    .time_value(time_value),
    .base_previous(base_previous),
    .base_current(base_current),
    .base_next(base_next),
    .marker_word(marker_word),
    .capture_accept(capture_accept),
    .capture_tag(capture_tag),
    .enable_echo(enable_echo),
    .write_valid(write_valid),
    .write_data(write_data)
  );

  flop_fifo u_fifo (
    .write_clk(tag_clk),
    .write_reset(tag_clear),
    .write_allowed(enable_in_tag),
    .write_valid(write_valid),
    .write_data(write_data),
    .core_clk(core_clk),
    .read_clk(gated_clk),
    .read_reset(datapath_clear),
    .flush(flush),
    .pending(fifo_pending),
    .read_valid(fifo_valid),
    .read_data(fifo_data),
    .overflow(fifo_overflow)
  );

  // core side
  ingest_mapping u_mapping (
    .clk(gated_clk),
    .clear(clear),
    .grid_phase(grid_phase),
    .in_valid(fifo_valid),
    .in_data(fifo_data),
    .out_valid(mapped_valid),
    .out_item(mapped_item),
    .busy(mapping_busy)
  );

  deskew_fifo u_deskew (
    .clk(gated_clk),
    .clear(clear),
    .in_valid(mapped_valid),
    .in_item(mapped_item),
    .delay_symbols(delay_symbols),
    .delay_units(delay_units),
    .out_valid(deskew_valid),
    .out_marker(deskew_marker),
    .out_position(deskew_position),
    .out_ready(deskew_ready),
    .drop(deskew_drop),
    .busy(deskew_busy),
    .holds_state(deskew_holds_state)
  );

  edge_source #(.CHANNEL_INDEX(CHANNEL_INDEX)) u_leaf (
    .clk(gated_clk),
    .clear(datapath_clear),
    .disabled(flush),
    .in_valid(deskew_valid),
    .in_marker(deskew_marker),
    .in_position(deskew_position),
    .in_weight(weight),
    .in_ready(deskew_ready),
    .edge_valid(edge_valid),
    .edge_item(edge_item),
    .edge_bound_kind(edge_bound_kind),
    .edge_bound(edge_bound),
    .edge_credit(edge_credit),
    .idle(leaf_idle)
  );

  // result mailbox on the ungated clock
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mailbox_valid <= 1'b0;
    end else begin
      mailbox_valid <= result_valid;
    end
    mailbox_decided <= result_decided;
    mailbox_s_count <= result_s_count;
    mailbox_b_count <= result_b_count;
    mailbox_error <= result_error;
  end

  delay_tracker u_tracker (
    .clk(gated_clk),
    .reset(core_reset),
    .flush(flush),
    .result_valid(mailbox_valid),
    .result_decided(mailbox_decided),
    .result_error(mailbox_error),
    .enable(active),
    .track(track),
    .kp(kp),
    .ki(ki),
    .coarse_symbols(coarse_symbols),
    .coarse_units(coarse_units),
    .delay_symbols(delay_symbols),
    .delay_units(delay_units),
    .phase(phase),
    .integrator(integrator),
    .offset_update(offset_update),
    .busy(tracker_busy)
  );

  estimator u_estimator (
    .clk(gated_clk),
    .reset(core_reset),
    .flush(flush),
    .result_valid(mailbox_valid),
    .result_s_count(mailbox_s_count),
    .result_b_count(mailbox_b_count),
    .enable(active),
    .adapt(adapt),
    .window(window),
    .weight_valid(estimate_valid),
    .weight(estimate),
    .busy(estimator_busy)
  );

  // gate idle check, armed once a reset has been seen
  logic gate_checked;

  always_ff @(posedge core_clk) begin
    if (datapath_clear) begin
      gate_checked <= 1'b1;
    end
    if (gate_checked && !datapath_clear && !gate_enable) begin
      gate_idle: assert (!busy)
        else $error("channel %0d holds work behind a closed gate", CHANNEL_INDEX);
    end
  end

endmodule
