module merge_node (
    input  logic        clk,
    input  logic        clear,
    input  logic        disabled,
    input  logic        head_valid_0,
    input  logic [50:0] head_item_0,
    input  logic [1:0]  hob_kind_0,
    input  logic [30:0] hob_position_0,
    output logic        pop_0,
    input  logic        head_valid_1,
    input  logic [50:0] head_item_1,
    input  logic [1:0]  hob_kind_1,
    input  logic [30:0] hob_position_1,
    output logic        pop_1,
    output logic        edge_valid,
    output logic [50:0] edge_item,
    output logic [1:0]  edge_bound_kind,
    output logic [30:0] edge_bound,
    input  logic        edge_credit
);

  localparam logic [1:0] BOUND_NONE = 2'd0;
  localparam logic [1:0] BOUND_POSITION = 2'd1;
  localparam logic [1:0] BOUND_UNLIMITED = 2'd2;
  localparam logic [2:0] CREDITS = 3'd4;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        first;
  logic [2:0]  credits;
  logic [2:0]  credits_kept;
  logic        credit_returned;
  logic        credit_free;
  logic        send;

  // hob0 <= hob1, input 0 on a tie
  assign difference = hob_position_1 - hob_position_0;

  always_comb begin
    if (hob_kind_0 != hob_kind_1)
      first = hob_kind_0 < hob_kind_1;
    else
      first = hob_kind_0 != BOUND_POSITION || !difference[30];
  end

  // pop
  assign credit_free = credits != 3'd0 || credit_returned;
  assign pop_0 = head_valid_0 && first && credit_free;
  assign pop_1 = head_valid_1 && !first && credit_free;
  assign send = pop_0 || pop_1;

  // credits
  // the pop arrives late, so it only selects between two counts formed from flops
  assign credits_kept = credits + {2'd0, credit_returned};

  always_ff @(posedge clk) begin
    if (clear) begin
      credits <= CREDITS;
      credit_returned <= 1'b0;
    end else begin
      credits <= send ? credits_kept - 3'd1 : credits_kept;
      credit_returned <= edge_credit;
    end
  end

  // output register
  // The item and bound follow the compare in every cycle, so the pop only drives the valid bit.
  always_ff @(posedge clk) begin
    if (clear) begin
      edge_valid <= 1'b0;
      edge_bound_kind <= disabled ? BOUND_UNLIMITED : BOUND_NONE;
    end else begin
      edge_valid <= send;
      edge_bound_kind <= first ? hob_kind_0 : hob_kind_1;
    end
  end

  always_ff @(posedge clk) begin
    edge_item <= first ? head_item_0 : head_item_1;
    edge_bound <= first ? hob_position_0 : hob_position_1;
  end

endmodule
