module limmat_cmb #(
  parameter int CHANNELS = 8
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   tag_clk,
  input  logic                   tag_rst_n,
  input  logic [CHANNELS-1:0]    tag_valid,
  input  logic [32*CHANNELS-1:0] tag_data,
  input  logic                   apb_pclk,
  input  logic                   apb_presetn,
  input  logic                   apb_psel,
  input  logic                   apb_penable,
  input  logic                   apb_pwrite,
  input  logic [11:0]            apb_paddr,
  input  logic [31:0]            apb_pwdata,
  output logic [31:0]            apb_prdata,
  output logic                   apb_pready,
  output logic                   apb_pslverr,
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [63:0]            dec_data,
  output logic                   dec_last,
  input  logic                   scan_en,
  input  logic [9:0]             scan_in,
  output logic [9:0]             scan_out
);

  // the merge region's bus stop sits between the two halves of the channel row
  localparam int STAGES = CHANNELS + 1;
  localparam int MERGE_STAGE = CHANNELS / 2;
  localparam int LOOP_LIMIT = 12;

  if (CHANNELS < 4 || CHANNELS > 9) begin : g_channels_out_of_range
    $error("CHANNELS must lie in 4 to 9");
  end

  logic                   core_reset;
  logic                   datapath_clear;
  logic                   tag_reset;
  logic                   tag_clear;
  logic                   apb_reset;
  logic                   core_reset_in_apb;
  logic                   apb_reset_in_core;
  logic                   bridge_req_valid;
  logic                   bridge_req_write;
  logic [11:0]            bridge_req_address;
  logic [31:0]            bridge_req_wdata;
  logic                   bridge_rsp_valid;
  logic                   bridge_rsp_error;
  logic [31:0]            bridge_rsp_rdata;
  logic [STAGES:0]        req_valid;
  logic [STAGES:0]        req_write;
  logic [12*STAGES+11:0]  req_address;
  logic [32*STAGES+31:0]  req_wdata;
  logic [STAGES:0]        rsp_valid;
  logic [STAGES:0]        rsp_error;
  logic [32*STAGES+31:0]  rsp_rdata;
  logic [STAGES-1:0]      local_valid;
  logic [STAGES-1:0]      local_error;
  logic [32*STAGES-1:0]   local_rdata;
  logic [CHANNELS-1:0]    capture_accept;
  logic [26*CHANNELS-1:0] capture_tag;
  logic                   time_set;
  logic [25:0]            time_value;
  logic [30:0]            base_previous;
  logic [30:0]            base_current;
  logic [30:0]            base_next;
  logic [49:0]            marker_word;
  logic [8:0]             grid_phase;
  logic [15:0]            latency;
  logic [7:0]             quiet;
  logic [3:0]             kp;
  logic [2:0]             ki;
  logic [15:0]            window;
  logic [CHANNELS-1:0]    channel_enable;
  logic [CHANNELS-1:0]    edge_valid;
  logic [51*CHANNELS-1:0] edge_item;
  logic [2*CHANNELS-1:0]  edge_bound_kind;
  logic [31*CHANNELS-1:0] edge_bound;
  logic [CHANNELS-1:0]    edge_credit;
  logic                   result_valid;
  logic                   result_decided;
  logic [4*CHANNELS-1:0]  result_s_count;
  logic [9*CHANNELS-1:0]  result_b_count;
  logic [5*CHANNELS-1:0]  result_error;
  logic                   close_pulse;
  logic [CHANNELS-1:0]    tracking;
  logic [CHANNELS-1:0]    offset_update;

  // scan chains are stitched after placement
  assign scan_out = '0;

  reset_control u_reset (
    .core_clk(core_clk),
    .tag_clk(tag_clk),
    .apb_pclk(apb_pclk),
    .core_rst_n(core_rst_n),
    .tag_rst_n(tag_rst_n),
    .apb_presetn(apb_presetn),
    .core_reset(core_reset),
    .datapath_clear(datapath_clear),
    .tag_reset(tag_reset),
    .tag_clear(tag_clear),
    .apb_reset(apb_reset),
    .core_reset_in_apb(core_reset_in_apb),
    .apb_reset_in_core(apb_reset_in_core)
  );

  apb_bridge u_apb_bridge (
    .apb_pclk(apb_pclk),
    .apb_reset(apb_reset),
    .core_reset_in_apb(core_reset_in_apb),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_clk(core_clk),
    .apb_reset_in_core(apb_reset_in_core),
    .core_reset(core_reset),
    .bus_req_valid(bridge_req_valid),
    .bus_req_write(bridge_req_write),
    .bus_req_address(bridge_req_address),
    .bus_req_wdata(bridge_req_wdata),
    .bus_rsp_valid(bridge_rsp_valid),
    .bus_rsp_error(bridge_rsp_error),
    .bus_rsp_rdata(bridge_rsp_rdata)
  );

  // register bus along the north band, west to east
  assign req_valid[0] = bridge_req_valid;
  assign req_write[0] = bridge_req_write;
  assign req_address[11:0] = bridge_req_address;
  assign req_wdata[31:0] = bridge_req_wdata;
  assign bridge_rsp_valid = rsp_valid[0];
  assign bridge_rsp_error = rsp_error[0];
  assign bridge_rsp_rdata = rsp_rdata[31:0];
  assign rsp_valid[STAGES] = 1'b0;
  assign rsp_error[STAGES] = 1'b0;
  assign rsp_rdata[32*STAGES +: 32] = '0;

  for (genvar p = 0; p < STAGES; p++) begin : g_stage
    register_stage u_stage (
      .clk(core_clk),
      .reset(core_reset),
      .bus_req_valid_in(req_valid[p]),
      .bus_req_write_in(req_write[p]),
      .bus_req_address_in(req_address[12*p +: 12]),
      .bus_req_wdata_in(req_wdata[32*p +: 32]),
      .bus_req_valid_out(req_valid[p+1]),
      .bus_req_write_out(req_write[p+1]),
      .bus_req_address_out(req_address[12*(p+1) +: 12]),
      .bus_req_wdata_out(req_wdata[32*(p+1) +: 32]),
      .bus_rsp_valid_in(rsp_valid[p+1]),
      .bus_rsp_error_in(rsp_error[p+1]),
      .bus_rsp_rdata_in(rsp_rdata[32*(p+1) +: 32]),
      .local_rsp_valid(local_valid[p]),
      .local_rsp_error(local_error[p]),
      .local_rsp_rdata(local_rdata[32*p +: 32]),
      .bus_rsp_valid_out(rsp_valid[p]),
      .bus_rsp_error_out(rsp_error[p]),
      .bus_rsp_rdata_out(rsp_rdata[32*p +: 32])
    );
  end

  tagger_time #(.CHANNELS(CHANNELS)) u_tagger_time (
    .clk(tag_clk),
    .clear(tag_reset),
    .capture_accept(capture_accept),
    .capture_tag(capture_tag),
    .latency(latency),
    .time_set(time_set),
    .time_value(time_value),
    .base_previous(base_previous),
    .base_current(base_current),
    .base_next(base_next),
    .marker_word(marker_word)
  );

  for (genvar i = 0; i < CHANNELS; i++) begin : g_channel
    localparam int STAGE = (i < MERGE_STAGE) ? i : i + 1;

    channel #(.CHANNEL_INDEX(i)) u_channel (
      .core_clk(core_clk),
      .tag_clk(tag_clk),
      .core_reset(core_reset),
      .datapath_clear(datapath_clear),
      .tag_clear(tag_clear),
      .scan_en(scan_en),
      .tag_valid(tag_valid[i]),
      .tag_data(tag_data[32*i +: 32]),
      .capture_accept(capture_accept[i]),
      .capture_tag(capture_tag[26*i +: 26]),
      .time_set(time_set),
      .time_value(time_value),
      .base_previous(base_previous),
      .base_current(base_current),
      .base_next(base_next),
      .marker_word(marker_word),
      .grid_phase(grid_phase),
      .quiet(quiet),
      .kp(kp),
      .ki(ki),
      .window(window),
      .bus_req_valid(req_valid[STAGE+1]),
      .bus_req_write(req_write[STAGE+1]),
      .bus_req_address(req_address[12*(STAGE+1) +: 12]),
      .bus_req_wdata(req_wdata[32*(STAGE+1) +: 32]),
      .bus_rsp_valid(local_valid[STAGE]),
      .bus_rsp_error(local_error[STAGE]),
      .bus_rsp_rdata(local_rdata[32*STAGE +: 32]),
      .active(channel_enable[i]),
      .edge_valid(edge_valid[i]),
      .edge_item(edge_item[51*i +: 51]),
      .edge_bound_kind(edge_bound_kind[2*i +: 2]),
      .edge_bound(edge_bound[31*i +: 31]),
      .edge_credit(edge_credit[i]),
      .result_valid(result_valid),
      .result_decided(result_decided),
      .result_s_count(result_s_count[4*i +: 4]),
      .result_b_count(result_b_count[9*i +: 9]),
      .result_error(result_error[5*i +: 5]),
      .tracking(tracking[i]),
      .offset_update(offset_update[i])
    );
  end

  merge_region #(.CHANNELS(CHANNELS)) u_merge (
    .core_clk(core_clk),
    .core_reset(core_reset),
    .datapath_clear(datapath_clear),
    .scan_en(scan_en),
    .channel_enable(channel_enable),
    .edge_valid(edge_valid),
    .edge_item(edge_item),
    .edge_bound_kind(edge_bound_kind),
    .edge_bound(edge_bound),
    .edge_credit(edge_credit),
    .result_valid(result_valid),
    .result_decided(result_decided),
    .result_s_count(result_s_count),
    .result_b_count(result_b_count),
    .result_error(result_error),
    .close_pulse(close_pulse),
    .bus_req_valid(req_valid[MERGE_STAGE+1]),
    .bus_req_write(req_write[MERGE_STAGE+1]),
    .bus_req_address(req_address[12*(MERGE_STAGE+1) +: 12]),
    .bus_req_wdata(req_wdata[32*(MERGE_STAGE+1) +: 32]),
    .bus_rsp_valid(local_valid[MERGE_STAGE]),
    .bus_rsp_error(local_error[MERGE_STAGE]),
    .bus_rsp_rdata(local_rdata[32*MERGE_STAGE +: 32]),
    .grid_phase(grid_phase),
    .latency(latency),
    .quiet(quiet),
    .kp(kp),
    .ki(ki),
    .window(window),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_last(dec_last),
    .dec_data(dec_data)
  );

  // loop latency check
  // Closes are queued until their result shows whether the symbol was decided. Each decided
  // close then opens a deadline for every tracking channel, met by that channel's next update.
  logic [15:0] cycle;
  logic [15:0] close_time [4];
  logic [2:0]  close_count;
  logic        close_done;
  logic [1:0]  close_slot;
  logic        loop_checked;

  assign close_done = result_valid && (close_count != 3'd0);
  assign close_slot = 2'(close_count - {2'd0, close_done});

  always_ff @(posedge core_clk) begin
    if (datapath_clear) begin
      loop_checked <= 1'b1;
      cycle <= '0;
      close_count <= '0;
    end else begin
      cycle <= cycle + 16'd1;
      if (close_done) begin
        for (int k = 0; k < 3; k++) begin
          close_time[k] <= close_time[k+1];
        end
      end
      if (close_pulse) begin
        close_time[close_slot] <= cycle;
      end
      close_count <= close_count + {2'd0, close_pulse} - {2'd0, close_done};
    end
  end

  for (genvar i = 0; i < CHANNELS; i++) begin : g_loop_check
    logic [15:0] deadline [4];
    logic [2:0]  deadline_count;
    logic        opened;
    logic        late;
    logic        met;

    assign opened = close_done && result_decided && tracking[i];
    assign late = (deadline_count != 3'd0) && (cycle - deadline[0] > 16'(LOOP_LIMIT));
    assign met = (deadline_count != 3'd0) && (offset_update[i] || !tracking[i] || late);

    always_ff @(posedge core_clk) begin
      if (datapath_clear) begin
        deadline_count <= '0;
      end else begin
        if (met) begin
          for (int k = 0; k < 3; k++) begin
            deadline[k] <= deadline[k+1];
          end
        end
        if (opened) begin
          deadline[2'(deadline_count - {2'd0, met})] <= close_time[0];
        end
        deadline_count <= deadline_count - {2'd0, met} + {2'd0, opened};
      end
      if (loop_checked && !datapath_clear && tracking[i]) begin
        loop_latency: assert (!late)
          else $error("channel %0d read offset not updated within %0d cycles of a close", i, LOOP_LIMIT);
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
