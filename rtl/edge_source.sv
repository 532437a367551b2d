module edge_source #(
    parameter int CHANNEL_INDEX = 0
) (
    input  logic        clk,
    input  logic        clear,
    input  logic        disabled,
    input  logic        in_valid,
    input  logic        in_marker,
    input  logic [30:0] in_position,
    input  logic [15:0] in_weight,
    output logic        in_ready,
    output logic        edge_valid,
    output logic [50:0] edge_item,
    output logic [1:0]  edge_bound_kind,
    output logic [30:0] edge_bound,
    input  logic        edge_credit,
    output logic        idle
);

  localparam logic [1:0] BOUND_NONE = 2'd0;
  localparam logic [1:0] BOUND_POSITION = 2'd1;
  localparam logic [1:0] BOUND_UNLIMITED = 2'd2;
  localparam logic [2:0] CREDITS = 3'd4;

  logic       flush;
  logic [2:0] credits;
  logic       credit_returned;
  logic       credit_free;
  logic       take;
  logic       send;
  logic [1:0] bound_kind;

  // a disabled channel is held empty like a flushed one, so credits stay in step with its sink
  assign flush = clear | disabled;

  assign credit_free = credits != 3'd0 || credit_returned;
  assign in_ready = in_marker || credit_free;
  assign take = in_valid && in_ready && !flush;
  assign send = take && !in_marker;

  // credits
  always_ff @(posedge clk) begin
    if (flush) begin
      credits <= CREDITS;
      credit_returned <= 1'b0;
    end else begin
      credits <= credits + {2'd0, credit_returned} - {2'd0, send};
      credit_returned <= edge_credit;
    end
  end

  assign idle = credits == CREDITS;

  // output register
  always_ff @(posedge clk) begin
    if (flush)
      edge_valid <= 1'b0;
    else
      edge_valid <= send;
  end

  always_ff @(posedge clk) begin
    if (send)
      edge_item <= {in_position, in_weight, 4'(CHANNEL_INDEX)};
  end

  // bound
  always_ff @(posedge clk) begin
    if (flush)
      bound_kind <= BOUND_NONE;
    else if (take)
      bound_kind <= BOUND_POSITION;
  end

  always_ff @(posedge clk) begin
    if (take)
      edge_bound <= in_position;
  end

  // The unlimited kind is taken from the enable itself rather than from a flop, so that the
  // bound reads none from the first cycle after the enable rises, with no gated edge needed.
  assign edge_bound_kind = disabled ? BOUND_UNLIMITED : bound_kind;

endmodule
