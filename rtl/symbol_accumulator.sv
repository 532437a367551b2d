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
    input  logic                   queue_room,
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
  logic [21:0] open_symbol;
  logic        past_start [2];
  logic        past_data [2];
  logic        start;
  logic        advance;
  logic [2:0]  since_close;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] order_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        a_first;
  logic [1:0]  low_kind;
  logic [21:0] low_symbol;

  logic        late [2];
  logic        data [2];
  logic        guard_photon [2];

  logic        item_data [2];
  logic        item_guard [2];
  logic [3:0]  item_slot [2];
  logic        item_second_half [2];
  logic [15:0] item_weight [2];
  logic [3:0]  item_channel [2];

  logic        delay_data [2];
  logic        delay_guard [2];
  logic [3:0]  delay_slot [2];
  logic        delay_second_half [2];
  logic [3:0]  delay_channel [2];

  logic        count_data [2];
  logic        count_guard [2];
  logic [3:0]  count_slot [2];
  logic        count_second_half [2];
  logic [3:0]  count_channel [2];

  logic        idle;
  logic        clear_metrics;
  logic        clear_counts;
  logic [15:0] metric_next [16];
  logic        same_slot;
  logic [15:0] read_a;
  logic [15:0] read_b;
  logic [17:0] sum_a;
  logic [16:0] sum_b;
  logic [15:0] new_a;
  logic [15:0] new_b;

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

  // low against the open symbol
  // The open symbol is cur before its close and cur + 1 after it, so one subtraction per input
  // gives both the advance threshold (open, 0) and the close threshold (open, 256).
  for (genvar x = 0; x < 2; x++) begin : g_reach
    /* verilator lint_off UNUSEDSIGNAL */
    logic [30:0] margin;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        position;

    assign margin = hob_position[x] - {open_symbol, 9'd0};
    assign position = hob_kind[x] == BOUND_POSITION;
    assign past_start[x] = hob_kind[x] == BOUND_UNLIMITED || (position && !margin[30]);
    assign past_data[x] = hob_kind[x] == BOUND_UNLIMITED ||
                          (position && !margin[30] && margin[29:8] != 22'd0);
  end

  // close and advance
  assign close = running && past_data[0] && past_data[1] && since_close[1:0] == 2'd0 && queue_room;
  assign advance = running && closed && past_start[0] && past_start[1];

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
      open_symbol <= 22'd0;
    end else if (start) begin
      current_symbol <= low_symbol;
      open_symbol <= low_symbol;
    end else begin
      if (advance)
        current_symbol <= open_symbol;
      if (close)
        open_symbol <= open_symbol + 22'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      since_close <= 3'd0;
    else
      since_close <= {since_close[1:0], close};
  end

  // two-head pops and classification
  // A close also lets the root pop heads of the symbol it opens, so the data of the next symbol
  // follows the last data of the closing one without a gap. Those heads can't be data of the
  // closing symbol, so the class of an item does not depend on the close.
  for (genvar x = 0; x < 2; x++) begin : g_pop
    logic [21:0] ahead;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [21:0] behind;
    /* verilator lint_on UNUSEDSIGNAL */
    logic        guard_slot;
    logic        in_open;
    logic        in_next;

    assign ahead = head_item[x][50:29] - open_symbol;
    assign behind = head_item[x][50:29] - current_symbol;
    assign in_open = ahead == 22'd0;
    assign in_next = ahead == 22'd1;
    assign guard_slot = head_item[x][28];

    assign pop[x] = running && head_valid[x] && (ahead[21] || in_open || (in_next && close));
    assign late[x] = behind[21] || (!guard_slot && !in_open && !in_next);
    assign data[x] = !guard_slot && (in_open || in_next);
    assign guard_photon[x] = guard_slot && !behind[21];

    always_ff @(posedge clk) begin
      if (clear) begin
        item_data[x] <= 1'b0;
        item_guard[x] <= 1'b0;
        delay_data[x] <= 1'b0;
        delay_guard[x] <= 1'b0;
        count_data[x] <= 1'b0;
        count_guard[x] <= 1'b0;
      end else begin
        item_data[x] <= pop[x] && data[x];
        item_guard[x] <= pop[x] && guard_photon[x];
        delay_data[x] <= item_data[x];
        delay_guard[x] <= item_guard[x];
        count_data[x] <= delay_data[x];
        count_guard[x] <= delay_guard[x];
      end
    end

    always_ff @(posedge clk) begin
      item_slot[x] <= head_item[x][27:24];
      item_second_half[x] <= head_item[x][23];
      item_weight[x] <= head_item[x][19:4];
      item_channel[x] <= head_item[x][3:0];
      delay_slot[x] <= item_slot[x];
      delay_second_half[x] <= item_second_half[x];
      delay_channel[x] <= item_channel[x];
      count_slot[x] <= delay_slot[x];
      count_second_half[x] <= delay_second_half[x];
      count_channel[x] <= delay_channel[x];
    end
  end

  // late items of the cycle, counted by the global registers
  always_ff @(posedge clk) begin
    if (clear)
      item_late <= 2'd0;
    else
      item_late <= {1'b0, pop[0] && late[0]} + {1'b0, pop[1] && late[1]};
  end

  // restarts after a close at L
  // The metrics are final in their registers at L + 1 and restart there. The channel counts run
  // two stages behind the metrics, so they take the last photon of the symbol at L + 2 and the
  // first of the next at L + 3, the cycle in which the decision reads them.
  assign idle = !started && since_close == 3'd0;
  assign clear_metrics = since_close[0] || !started;
  assign clear_counts = since_close[2] || idle;

  // slot metrics
  // Two items touch at most two slots, so two shared adders serve all sixteen; the first also
  // takes the second item's weight when both land in one slot.
  assign same_slot = item_data[1] && item_slot[0] == item_slot[1];
  assign read_a = clear_metrics ? 16'd0 : metrics[16*item_slot[0] +: 16];
  assign read_b = clear_metrics ? 16'd0 : metrics[16*item_slot[1] +: 16];
  assign sum_a = {2'd0, read_a} + {2'd0, item_weight[0]} + (same_slot ? {2'd0, item_weight[1]} : 18'd0);
  assign sum_b = {1'b0, read_b} + {1'b0, item_weight[1]};
  assign new_a = sum_a[17:16] != 2'd0 ? 16'hFFFF : sum_a[15:0];
  assign new_b = sum_b[16] ? 16'hFFFF : sum_b[15:0];

  for (genvar s = 0; s < 16; s++) begin : g_metric
    always_comb begin
      if (item_data[0] && item_slot[0] == 4'(s))
        metric_next[s] = new_a;
      else if (item_data[1] && item_slot[1] == 4'(s))
        metric_next[s] = new_b;
      else
        metric_next[s] = clear_metrics ? 16'd0 : metrics[16*s +: 16];
    end

    always_ff @(posedge clk)
      metrics[16*s +: 16] <= metric_next[s];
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

    assign data_hit = count_data[X] && count_channel[X] == 4'(c);
    assign guard_hit = count_guard[X] && count_channel[X] == 4'(c);

    assign total_base = clear_counts ? 8'd0 : totals[8*c +: 8];
    assign guard_base = clear_counts ? 8'd0 : guard_counts[8*c +: 8];

    always_ff @(posedge clk) begin
      totals[8*c +: 8] <= (data_hit && total_base != 8'hFF) ? total_base + 8'd1 : total_base;
      guard_counts[8*c +: 8] <= (guard_hit && guard_base != 8'hFF) ? guard_base + 8'd1 : guard_base;
    end

    // photon count saturates at 15, the early/late sum at -16 and 15
    assign count_base = clear_counts ? 4'd0 : count[count_slot[X]];
    assign error_base = clear_counts ? 5'sd0 : error[count_slot[X]];
    assign count_next = count_base == 4'd15 ? count_base : count_base + 4'd1;

    always_comb begin
      if (count_second_half[X])
        error_next = error_base == 5'sd15 ? error_base : error_base + 5'sd1;
      else
        error_next = error_base == -5'sd16 ? error_base : error_base - 5'sd1;
    end

    for (genvar s = 0; s < 16; s++) begin : g_slot
      logic hit;

      assign hit = data_hit && count_slot[X] == 4'(s);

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

  always_comb begin
    busy = started || since_close != 3'd0 || item_late != 2'd0;
    for (int x = 0; x < 2; x++)
      busy = busy || item_data[x] || item_guard[x] || delay_data[x] || delay_guard[x] ||
             count_data[x] || count_guard[x];
  end

endmodule
