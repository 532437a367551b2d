module symbol_decision #(
    parameter int CHANNELS = 8
) (
    input  logic                   clk,
    input  logic                   clear,
    input  logic                   close,
    input  logic [255:0]           metrics,
    input  logic [8*CHANNELS-1:0]  guard_counts,
    input  logic [64*CHANNELS-1:0] slot_counts,
    input  logic [80*CHANNELS-1:0] slot_errors,
    input  logic [8*CHANNELS-1:0]  totals,
    output logic                   queue_room,
    output logic                   symbol_valid,
    output logic [255:0]           symbol_metrics,
    input  logic                   symbol_ready,
    output logic                   result_valid,
    output logic                   result_decided,
    output logic [4*CHANNELS-1:0]  result_s_count,
    output logic [9*CHANNELS-1:0]  result_b_count,
    output logic [5*CHANNELS-1:0]  result_error,
    output logic                   busy
);

  logic                  final_valid;

  logic [15:0]           group_metric [4];
  logic [1:0]            group_slot [4];
  logic                  group_valid;

  logic [1:0]            winner_group;
  logic [15:0]           winner_metric [2];
  logic [1:0]            winner_pair [2];
  logic [3:0]            decided_slot;
  logic                  erasure;
  logic                  decided_valid;

  logic                  select_valid;
  logic                  select_decided;
  logic [3:0]            select_s_count [CHANNELS];
  logic [8:0]            select_background [CHANNELS];
  logic [4:0]            select_error [CHANNELS];

  logic [255:0]          queue_entry [8];
  logic [2:0]            queue_write;
  logic [2:0]            queue_read;
  logic [3:0]            queue_count;
  logic                  queue_push;
  logic                  queue_pop;

  // The metrics are final in the accumulator's registers in the cycle after the close, and stay
  // there for that cycle only, so the argmax and the output queue both take them then.
  always_ff @(posedge clk) begin
    if (clear)
      final_valid <= 1'b0;
    else
      final_valid <= close;
  end

  // output queue
  // A close needs a free entry besides the one that the previous close's push, still in final_valid,
  // takes, so the eight entries never overfill; closes come at least three cycles apart.
  assign queue_push = final_valid;
  assign queue_pop = symbol_valid && symbol_ready;
  assign queue_room = queue_count + 4'(final_valid) < 4'd8;
  assign symbol_valid = queue_count != 0;
  assign symbol_metrics = queue_entry[queue_read];

  always_ff @(posedge clk) begin
    if (clear) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 3'(queue_push);
      queue_read <= queue_read + 3'(queue_pop);
      queue_count <= queue_count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push)
      queue_entry[queue_write] <= metrics;
  end

  // argmax within groups of four
  // a strict compare keeps the lower slot on a tie
  for (genvar g = 0; g < 4; g++) begin : g_group
    logic [15:0] metric [4];
    logic        high_low;
    logic        high_high;
    logic [15:0] pair_metric [2];
    logic        high_pair;

    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign metric[k] = metrics[16*(4*g+k) +: 16];
    end

    assign high_low = metric[1] > metric[0];
    assign high_high = metric[3] > metric[2];
    assign pair_metric[0] = high_low ? metric[1] : metric[0];
    assign pair_metric[1] = high_high ? metric[3] : metric[2];
    assign high_pair = pair_metric[1] > pair_metric[0];

    always_ff @(posedge clk) begin
      group_metric[g] <= high_pair ? pair_metric[1] : pair_metric[0];
      group_slot[g] <= high_pair ? {1'b1, high_high} : {1'b0, high_low};
    end
  end

  // argmax across groups
  always_comb begin
    winner_pair[0] = group_metric[1] > group_metric[0] ? 2'd1 : 2'd0;
    winner_pair[1] = group_metric[3] > group_metric[2] ? 2'd3 : 2'd2;
    winner_metric[0] = group_metric[winner_pair[0]];
    winner_metric[1] = group_metric[winner_pair[1]];
    winner_group = winner_metric[1] > winner_metric[0] ? winner_pair[1] : winner_pair[0];
  end

  always_ff @(posedge clk) begin
    decided_slot <= {winner_group, group_slot[winner_group]};
    erasure <= {group_metric[0], group_metric[1], group_metric[2], group_metric[3]} == 64'd0;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      group_valid <= 1'b0;
      decided_valid <= 1'b0;
      select_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      group_valid <= final_valid;
      decided_valid <= group_valid;
      select_valid <= decided_valid;
      result_valid <= select_valid;
    end
  end

  // per-channel select
  // The accumulator holds the counts of the closed symbol until the decided slot is known and
  // restarts them in the same cycle.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_select
    logic [3:0] count [16];
    logic [4:0] error [16];

    for (genvar s = 0; s < 16; s++) begin : g_slot
      assign count[s] = slot_counts[64*c + 4*s +: 4];
      assign error[s] = slot_errors[80*c + 5*s +: 5];
    end

    always_ff @(posedge clk) begin
      select_s_count[c] <= erasure ? 4'd0 : count[decided_slot];
      select_error[c] <= erasure ? 5'd0 : error[decided_slot];
      select_background[c] <= {1'b0, totals[8*c +: 8]} + {1'b0, guard_counts[8*c +: 8]};
    end

    // result registers toward the channels
    // The total never falls below s_count and stays within 255, so b_count needs no saturation.
    always_ff @(posedge clk) begin
      result_s_count[4*c +: 4] <= select_s_count[c];
      result_b_count[9*c +: 9] <= select_background[c] - {5'd0, select_s_count[c]};
      result_error[5*c +: 5] <= select_error[c];
    end
  end

  always_ff @(posedge clk) begin
    select_decided <= !erasure;
    result_decided <= select_decided;
  end

  assign busy = final_valid || group_valid || decided_valid || select_valid || result_valid ||
                symbol_valid;

endmodule
