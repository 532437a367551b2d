module symbol_accumulator #(
    parameter int CHANNELS = 8
) (
    input  logic                   clk,
    input  logic                   clear,
    input  logic                   enabled,
    input  logic                   head_valid_a,
    input  logic [50:0]            head_item_a,
    input  logic [1:0]             hob_kind_a,
    input  logic [30:0]            hob_position_a,
    output logic                   pop_a,
    input  logic                   head_valid_b,
    input  logic [50:0]            head_item_b,
    input  logic [1:0]             hob_kind_b,
    input  logic [30:0]            hob_position_b,
    output logic                   pop_b,
    input  logic                   decision_free,
    input  logic                   counts_held,
    input  logic                   counts_taken,
    output logic                   close,
    output logic [255:0]           metrics,
    output logic [8*CHANNELS-1:0]  guard_counts,
    output logic [64*CHANNELS-1:0] slot_counts,
    output logic [80*CHANNELS-1:0] slot_errors,
    output logic [8*CHANNELS-1:0]  totals,
    output logic [21:0]            current_symbol,
    output logic                   started,
    output logic [1:0]             item_late,
    output logic                   busy
);

  localparam int LEAVES = (CHANNELS <= 4) ? 4 : 1 << $clog2(CHANNELS);
  localparam logic [1:0] BOUND_POSITION = 2'd1;
  localparam logic [1:0] BOUND_UNLIMITED = 2'd2;

  logic        head_valid [2];
  logic [50:0] head_item [2];
  logic [1:0]  hob_kind [2];
  logic [30:0] hob_position [2];
  logic        pop [2];

  logic        running;
  logic        closed;
  logic        fresh;
  logic [21:0] threshold_symbol;
  logic [30:0] threshold;
  logic        reached [2];
  logic        start;
  logic        advance;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] order_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        a_first;
  logic [1:0]  low_kind;
  logic [21:0] low_symbol;

  logic        earlier [2];
  logic        same [2];
  logic        late [2];

  logic        item_data [2];
  logic        item_guard [2];
  logic [3:0]  item_slot [2];
  logic        item_second_half [2];
  logic [15:0] item_weight [2];
  logic [3:0]  item_channel [2];

  logic        base_zero;
  logic        clear_counts;
  logic [15:0] metric [16];
  logic        same_slot;
  logic [15:0] read_a;
  logic [15:0] read_b;
  logic [17:0] sum_a;
  logic [16:0] sum_b;
  logic [15:0] new_a;
  logic [15:0] new_b;
  logic [7:0]  guard [CHANNELS];

  assign head_valid[0] = head_valid_a;
  assign head_item[0] = head_item_a;
  assign hob_kind[0] = hob_kind_a;
  assign hob_position[0] = hob_position_a;
  assign head_valid[1] = head_valid_b;
  assign head_item[1] = head_item_b;
  assign hob_kind[1] = hob_kind_b;
  assign hob_position[1] = hob_position_b;
  assign pop_a = pop[0];
  assign pop_b = pop[1];

  assign running = started && enabled;

  // low against the threshold
  // The threshold is (cur, 256) while open and (cur + 1, 0) once closed, so close and advance
  // share one compare of each input's hob.
  assign threshold = {threshold_symbol, !closed, 8'd0};

  for (genvar x = 0; x < 2; x++) begin : g_reach
    /* verilator lint_off UNUSEDSIGNAL */
    logic [30:0] margin;
    /* verilator lint_on UNUSEDSIGNAL */
    assign margin = hob_position[x] - threshold;
    assign reached[x] = hob_kind[x] == BOUND_UNLIMITED ||
                        (hob_kind[x] == BOUND_POSITION && !margin[30]);
  end

  assign close = running && !closed && reached[0] && reached[1] && decision_free;
  assign advance = running && closed && reached[0] && reached[1];

  // start from low
  assign order_difference = hob_position_b - hob_position_a;

  always_comb begin
    if (hob_kind_a != hob_kind_b)
      a_first = hob_kind_a < hob_kind_b;
    else
      a_first = hob_kind_a != BOUND_POSITION || !order_difference[30];
  end

  assign low_kind = a_first ? hob_kind_a : hob_kind_b;
  assign low_symbol = a_first ? hob_position_a[30:9] : hob_position_b[30:9];
  assign start = !started && enabled && low_kind == BOUND_POSITION;

  // symbol state
  always_ff @(posedge clk) begin
    if (clear || !enabled) begin
      started <= 1'b0;
      closed <= 1'b0;
    end else if (start) begin
      started <= 1'b1;
      closed <= 1'b0;
    end else if (close) begin
      closed <= 1'b1;
    end else if (advance) begin
      closed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      current_symbol <= 22'd0;
      threshold_symbol <= 22'd0;
    end else if (start) begin
      current_symbol <= low_symbol;
      threshold_symbol <= low_symbol;
    end else if (close) begin
      threshold_symbol <= current_symbol + 22'd1;
    end else if (advance) begin
      current_symbol <= threshold_symbol;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      fresh <= 1'b0;
    else
      fresh <= close;
  end

  // two-head pops and classification
  for (genvar x = 0; x < 2; x++) begin : g_pop
    logic [21:0] difference;
    logic        guard_slot;

    assign difference = head_item[x][50:29] - current_symbol;
    assign earlier[x] = difference[21];
    assign same[x] = difference == 22'd0;
    assign guard_slot = head_item[x][28];
    assign pop[x] = running && head_valid[x] && (earlier[x] || same[x]);
    assign late[x] = earlier[x] || (!guard_slot && closed);

    always_ff @(posedge clk) begin
      if (clear) begin
        item_data[x] <= 1'b0;
        item_guard[x] <= 1'b0;
      end else begin
        item_data[x] <= pop[x] && !earlier[x] && !guard_slot && !closed;
        item_guard[x] <= pop[x] && !earlier[x] && guard_slot;
      end
    end

    always_ff @(posedge clk) begin
      item_slot[x] <= head_item[x][27:24];
      item_second_half[x] <= head_item[x][23];
      item_weight[x] <= head_item[x][19:4];
      item_channel[x] <= head_item[x][3:0];
    end
  end

  // late items of the cycle, counted by the global registers
  always_ff @(posedge clk) begin
    if (clear)
      item_late <= 2'd0;
    else
      item_late <= {1'b0, pop[0] && late[0]} + {1'b0, pop[1] && late[1]};
  end

  // Metrics and guard counts restart in the cycle after a close, when no data photon can be in
  // the add stage. Slot counts, errors and totals are cleared only once the decision has read
  // them, three cycles after the close and before the first photon of the next symbol lands.
  // A clear reaches all of them through started, a cycle later, which keeps it off the adders.
  assign base_zero = fresh || !started;
  assign clear_counts = counts_taken || (!started && !counts_held);

  // slot metrics
  // Two items touch at most two slots, so two shared adders serve all sixteen; the first also
  // takes the second item's weight when both land in one slot.
  assign same_slot = item_data[1] && item_slot[0] == item_slot[1];
  assign read_a = base_zero ? 16'd0 : metric[item_slot[0]];
  assign read_b = base_zero ? 16'd0 : metric[item_slot[1]];
  assign sum_a = {2'd0, read_a} + {2'd0, item_weight[0]} + (same_slot ? {2'd0, item_weight[1]} : 18'd0);
  assign sum_b = {1'b0, read_b} + {1'b0, item_weight[1]};
  assign new_a = sum_a[17:16] != 2'd0 ? 16'hFFFF : sum_a[15:0];
  assign new_b = sum_b[16] ? 16'hFFFF : sum_b[15:0];

  for (genvar s = 0; s < 16; s++) begin : g_metric
    always_comb begin
      if (item_data[0] && item_slot[0] == 4'(s))
        metrics[16*s +: 16] = new_a;
      else if (item_data[1] && item_slot[1] == 4'(s))
        metrics[16*s +: 16] = new_b;
      else
        metrics[16*s +: 16] = base_zero ? 16'd0 : metric[s];
    end

    always_ff @(posedge clk)
      metric[s] <= metrics[16*s +: 16];
  end

  // per-channel counts
  // A channel arrives on one root input, so at most one of its slots moves in a cycle. The slot
  // is read through one multiplexer and updated by one counter shared by the sixteen slots.
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    localparam int X = (c < LEAVES / 2) ? 0 : 1;

    logic              data_hit;
    logic              guard_hit;
    logic [7:0]        total_base;
    logic [7:0]        guard_base;
    logic [3:0]        count [16];
    logic signed [4:0] error [16];
    logic [3:0]        count_base;
    logic signed [4:0] error_base;
    logic [3:0]        count_next;
    logic signed [4:0] error_next;

    assign data_hit = item_data[X] && item_channel[X] == 4'(c);
    assign guard_hit = item_guard[X] && item_channel[X] == 4'(c);

    assign total_base = clear_counts ? 8'd0 : totals[8*c +: 8];
    assign guard_base = base_zero ? 8'd0 : guard[c];
    assign guard_counts[8*c +: 8] = (guard_hit && guard_base != 8'hFF) ? guard_base + 8'd1 : guard_base;

    always_ff @(posedge clk) begin
      totals[8*c +: 8] <= (data_hit && total_base != 8'hFF) ? total_base + 8'd1 : total_base;
      guard[c] <= guard_counts[8*c +: 8];
    end

    // photon count saturates at 15, the early/late sum at -16 and 15
    assign count_base = clear_counts ? 4'd0 : count[item_slot[X]];
    assign error_base = clear_counts ? 5'sd0 : error[item_slot[X]];
    assign count_next = count_base == 4'd15 ? count_base : count_base + 4'd1;

    always_comb begin
      if (item_second_half[X])
        error_next = error_base == 5'sd15 ? error_base : error_base + 5'sd1;
      else
        error_next = error_base == -5'sd16 ? error_base : error_base - 5'sd1;
    end

    for (genvar s = 0; s < 16; s++) begin : g_slot
      logic hit;

      assign hit = data_hit && item_slot[X] == 4'(s);

      always_ff @(posedge clk) begin
        if (hit) begin
          count[s] <= count_next;
          error[s] <= error_next;
        end else if (clear_counts) begin
          count[s] <= 4'd0;
          error[s] <= 5'sd0;
        end
      end

      assign slot_counts[64*c + 4*s +: 4] = count[s];
      assign slot_errors[80*c + 5*s +: 5] = error[s];
    end
  end

  assign busy = started || item_data[0] || item_data[1] || item_guard[0] || item_guard[1] ||
                item_late != 2'd0;

endmodule
