module edge_sink (
    input  logic        clk,
    input  logic        clear,
    input  logic        disabled,
    input  logic        edge_valid,
    input  logic [50:0] edge_item,
    input  logic [1:0]  edge_bound_kind,
    input  logic [30:0] edge_bound,
    output logic        edge_credit,
    output logic        head_valid,
    output logic [50:0] head_item,
    output logic [1:0]  hob_kind,
    output logic [30:0] hob_position,
    input  logic        pop
);

  localparam logic [1:0] BOUND_NONE = 2'd0;
  localparam logic [1:0] BOUND_POSITION = 2'd1;
  localparam logic [1:0] BOUND_UNLIMITED = 2'd2;

  logic [50:0] entries [4];
  logic [1:0]  read_pointer;
  logic [1:0]  write_pointer;
  logic [2:0]  count;
  logic [2:0]  count_written;
  logic [1:0]  bound_kind;
  logic [30:0] bound;

  // buffer
  // the pop arrives late, so it only selects between values formed from flops
  assign count_written = count + {2'd0, edge_valid};

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
      count <= 3'd0;
      edge_credit <= 1'b0;
    end else begin
      read_pointer <= pop ? read_pointer + 2'd1 : read_pointer;
      write_pointer <= write_pointer + {1'b0, edge_valid};
      count <= pop ? count_written - 3'd1 : count_written;
      edge_credit <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (edge_valid)
      entries[write_pointer] <= edge_item;
  end

  // bound copy
  always_ff @(posedge clk) begin
    if (clear)
      bound_kind <= disabled ? BOUND_UNLIMITED : BOUND_NONE;
    else
      bound_kind <= edge_bound_kind;
    bound <= edge_bound;
  end

  // head or bound
  assign head_valid = count != 3'd0;
  assign head_item = entries[read_pointer];
  assign hob_kind = head_valid ? BOUND_POSITION : bound_kind;
  assign hob_position = head_valid ? head_item[50:20] : bound;

  always_ff @(posedge clk) begin
    if (!clear)
      buffer_overflow: assert (!(edge_valid && count == 3'd4 && !pop))
        else $error("edge_sink: an item arrived at a full buffer");
  end

endmodule
