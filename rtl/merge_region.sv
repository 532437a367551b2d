module merge_region #(
    parameter int CHANNELS = 8
) (
    input  logic                    core_clk,
    input  logic                    core_reset,
    input  logic                    datapath_clear,
    input  logic                    scan_en,
    input  logic [CHANNELS-1:0]     channel_enable,
    input  logic [CHANNELS-1:0]     edge_valid,
    input  logic [51*CHANNELS-1:0]  edge_item,
    input  logic [2*CHANNELS-1:0]   edge_bound_kind,
    input  logic [31*CHANNELS-1:0]  edge_bound,
    output logic [CHANNELS-1:0]     edge_credit,
    output logic                    result_valid,
    output logic                    result_decided,
    output logic [4*CHANNELS-1:0]   result_s_count,
    output logic [9*CHANNELS-1:0]   result_b_count,
    output logic [5*CHANNELS-1:0]   result_error,
    output logic                    close_pulse,
    input  logic                    bus_req_valid,
    input  logic                    bus_req_write,
    input  logic [11:0]             bus_req_address,
    input  logic [31:0]             bus_req_wdata,
    output logic                    bus_rsp_valid,
    output logic                    bus_rsp_error,
    output logic [31:0]             bus_rsp_rdata,
    output logic [8:0]              grid_phase,
    output logic [15:0]             latency,
    output logic [7:0]              quiet,
    output logic [3:0]              kp,
    output logic [2:0]              ki,
    output logic [15:0]             window,
    output logic                    dec_valid,
    input  logic                    dec_ready,
    output logic                    dec_last,
    output logic [63:0]             dec_data
);

  localparam int LEAVES = (CHANNELS <= 4) ? 4 : 1 << $clog2(CHANNELS);
  localparam int LEVELS = $clog2(LEAVES);
  localparam logic [1:0] BOUND_UNLIMITED = 2'd2;

  logic                   merge_clk;
  logic                   gate_enable;
  logic                   any_enabled;
  logic                   tree_clear;

  // Streams are numbered as a heap: the root merges streams 2 and 3, node n merges 2n and 2n+1
  // into stream n, and channel i enters as stream LEAVES + i. The sink arrays hold the consumer
  // end of every stream, the node arrays the producer end of the inner ones.
  logic                   head_valid [2:2*LEAVES-1];
  logic [50:0]            head_item [2:2*LEAVES-1];
  logic [1:0]             hob_kind [2:2*LEAVES-1];
  logic [30:0]            hob_position [2:2*LEAVES-1];
  logic                   pop [2:2*LEAVES-1];

  logic                   node_valid [2:LEAVES-1];
  logic [50:0]            node_item [2:LEAVES-1];
  logic [1:0]             node_bound_kind [2:LEAVES-1];
  logic [30:0]            node_bound [2:LEAVES-1];
  logic                   node_credit [2:LEAVES-1];

  logic                   tree_busy;
  logic                   accumulator_busy;
  logic                   decision_busy;
  logic                   output_busy;
  logic                   region_busy;

  logic                   queue_room;
  logic [255:0]           metrics;
  logic [8*CHANNELS-1:0]  guard_counts;
  logic [64*CHANNELS-1:0] slot_counts;
  logic [80*CHANNELS-1:0] slot_errors;
  logic [8*CHANNELS-1:0]  totals;
  logic [21:0]            current_symbol;
  logic                   started;
  logic [1:0]             item_late;

  logic                   symbol_valid;
  logic [255:0]           symbol_metrics;
  logic                   symbol_ready;
  logic                   symbol_dropped;
  logic                   position_lost;

  assign any_enabled = |channel_enable;

  // With no channel enabled the whole tree is cleared, which drops its items uncounted and sets
  // every bound to unlimited at once, so no stale bound is left behind the closed gate.
  assign tree_clear = datapath_clear || !any_enabled;

  // clock gate
  always_ff @(posedge core_clk)
    gate_enable <= datapath_clear || any_enabled || region_busy;

  clock_gate u_gate (
      .clk(core_clk),
      .enable(gate_enable),
      .test_enable(scan_en),
      .gated_clk(merge_clk)
  );

  // channel inputs
  for (genvar i = 0; i < CHANNELS; i++) begin : g_input
    edge_sink u_sink (
        .clk(merge_clk),
        .clear(datapath_clear || !channel_enable[i]),
        .disabled(!channel_enable[i]),
        .edge_valid(edge_valid[i]),
        .edge_item(edge_item[51*i +: 51]),
        .edge_bound_kind(edge_bound_kind[2*i +: 2]),
        .edge_bound(edge_bound[31*i +: 31]),
        .edge_credit(edge_credit[i]),
        .head_valid(head_valid[LEAVES+i]),
        .head_item(head_item[LEAVES+i]),
        .hob_kind(hob_kind[LEAVES+i]),
        .hob_position(hob_position[LEAVES+i]),
        .pop(pop[LEAVES+i])
    );
  end

  for (genvar i = CHANNELS; i < LEAVES; i++) begin : g_unused
    assign head_valid[LEAVES+i] = 1'b0;
    assign head_item[LEAVES+i] = '0;
    assign hob_kind[LEAVES+i] = BOUND_UNLIMITED;
    assign hob_position[LEAVES+i] = '0;
  end

  // merge tree below the root
  for (genvar level = 1; level < LEVELS; level++) begin : g_level
    for (genvar j = 0; j < (LEAVES >> level); j++) begin : g_node
      localparam int N = (LEAVES >> level) + j;

      merge_node u_node (
          .clk(merge_clk),
          .clear(tree_clear),
          .disabled(!any_enabled),
          .head_valid_0(head_valid[2*N]),
          .head_item_0(head_item[2*N]),
          .hob_kind_0(hob_kind[2*N]),
          .hob_position_0(hob_position[2*N]),
          .pop_0(pop[2*N]),
          .head_valid_1(head_valid[2*N+1]),
          .head_item_1(head_item[2*N+1]),
          .hob_kind_1(hob_kind[2*N+1]),
          .hob_position_1(hob_position[2*N+1]),
          .pop_1(pop[2*N+1]),
          .edge_valid(node_valid[N]),
          .edge_item(node_item[N]),
          .edge_bound_kind(node_bound_kind[N]),
          .edge_bound(node_bound[N]),
          .edge_credit(node_credit[N])
      );

      edge_sink u_sink (
          .clk(merge_clk),
          .clear(tree_clear),
          .disabled(!any_enabled),
          .edge_valid(node_valid[N]),
          .edge_item(node_item[N]),
          .edge_bound_kind(node_bound_kind[N]),
          .edge_bound(node_bound[N]),
          .edge_credit(node_credit[N]),
          .head_valid(head_valid[N]),
          .head_item(head_item[N]),
          .hob_kind(hob_kind[N]),
          .hob_position(hob_position[N]),
          .pop(pop[N])
      );
    end
  end

  // root and accumulator
  symbol_accumulator #(
      .CHANNELS(CHANNELS)
  ) u_accumulator (
      .clk(merge_clk),
      .clear(datapath_clear),
      .enabled(any_enabled),
      .head_valid_a(head_valid[2]),
      .head_item_a(head_item[2]),
      .hob_kind_a(hob_kind[2]),
      .hob_position_a(hob_position[2]),
      .pop_a(pop[2]),
      .head_valid_b(head_valid[3]),
      .head_item_b(head_item[3]),
      .hob_kind_b(hob_kind[3]),
      .hob_position_b(hob_position[3]),
      .pop_b(pop[3]),
      .queue_room(queue_room),
      .close(close_pulse),
      .metrics(metrics),
      .guard_counts(guard_counts),
      .slot_counts(slot_counts),
      .slot_errors(slot_errors),
      .totals(totals),
      .current_symbol(current_symbol),
      .started(started),
      .item_late(item_late),
      .busy(accumulator_busy)
  );

  // decision
  symbol_decision #(
      .CHANNELS(CHANNELS)
  ) u_decision (
      .clk(merge_clk),
      .clear(datapath_clear),
      .close(close_pulse),
      .metrics(metrics),
      .guard_counts(guard_counts),
      .slot_counts(slot_counts),
      .slot_errors(slot_errors),
      .totals(totals),
      .queue_room(queue_room),
      .symbol_valid(symbol_valid),
      .symbol_metrics(symbol_metrics),
      .symbol_ready(symbol_ready),
      .result_valid(result_valid),
      .result_decided(result_decided),
      .result_s_count(result_s_count),
      .result_b_count(result_b_count),
      .result_error(result_error),
      .busy(decision_busy)
  );

  // output buffer and decoder link
  output_buffer u_output (
      .clk(merge_clk),
      .reset(core_reset),
      .symbol_valid(symbol_valid),
      .symbol_metrics(symbol_metrics),
      .symbol_ready(symbol_ready),
      .symbol_dropped(symbol_dropped),
      .position_lost(position_lost),
      .busy(output_busy),
      .dec_valid(dec_valid),
      .dec_ready(dec_ready),
      .dec_last(dec_last),
      .dec_data(dec_data)
  );

  // global registers
  global_regs #(
      .CHANNELS(CHANNELS)
  ) u_regs (
      .clk(core_clk),
      .reset(core_reset),
      .bus_req_valid(bus_req_valid),
      .bus_req_write(bus_req_write),
      .bus_req_address(bus_req_address),
      .bus_req_wdata(bus_req_wdata),
      .bus_rsp_valid(bus_rsp_valid),
      .bus_rsp_error(bus_rsp_error),
      .bus_rsp_rdata(bus_rsp_rdata),
      .grid_phase(grid_phase),
      .latency(latency),
      .quiet(quiet),
      .kp(kp),
      .ki(ki),
      .window(window),
      .current_symbol(current_symbol),
      .started(started),
      .item_late(item_late),
      .symbol_dropped(symbol_dropped),
      .position_lost(position_lost)
  );

  // region activity
  always_comb begin
    tree_busy = 1'b0;
    for (int s = 2; s < 2 * LEAVES; s++)
      tree_busy = tree_busy || head_valid[s];
    for (int n = 2; n < LEAVES; n++)
      tree_busy = tree_busy || node_valid[n];
  end

  assign region_busy = tree_busy || accumulator_busy || decision_busy || output_busy;

  always_ff @(posedge core_clk) begin
    if (!datapath_clear)
      gate_closed_while_busy: assert (gate_enable || !region_busy)
        else $error("merge_region: gate closed while a stage holds an item");
  end

endmodule
