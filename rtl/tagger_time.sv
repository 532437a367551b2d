module tagger_time #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   clear,
  input  logic [CHANNELS-1:0]    capture_accept,
  input  logic [26*CHANNELS-1:0] capture_tag,
  input  logic [15:0]            latency,
  output logic                   time_set,
  output logic [25:0]            time_value,
  output logic [30:0]            base_previous,
  output logic [30:0]            base_current,
  output logic [30:0]            base_next,
  output logic [49:0]            marker_word
);

  // one wrap of 2^26 units is 209715 symbols and 64 units
  localparam logic [21:0] WRAP_SYMBOLS = 22'd209715;
  localparam logic [8:0]  WRAP_UNITS = 9'd64;
  // bases of the wraps before and after wrap 0
  localparam logic [30:0] BASE_MINUS_ONE = {22'd3984588, 9'd256};
  localparam logic [30:0] BASE_PLUS_ONE = {WRAP_SYMBOLS, WRAP_UNITS};

  logic [25:0] first_tag;
  logic [26:0] advanced;
  logic [25:0] next_time;
  logic        load;
  logic        wrap;
  logic [9:0]  next_units;
  logic [8:0]  following_units;
  logic [21:0] following_symbols;
  logic [26:0] marker_difference;
  logic [25:0] marker_tag;
  logic        marker_previous;
  logic [30:0] marker_base;
  logic [15:0] latency_held;

  // lowest enabled channel wins the load
  always_comb begin
    first_tag = '0;
    for (int i = CHANNELS - 1; i >= 0; i--) begin
      if (capture_accept[i]) begin
        first_tag = capture_tag[26*i +: 26];
      end
    end
  end

  assign load = !time_set && (|capture_accept);
  assign advanced = {1'b0, time_value} + 27'd80;
  assign wrap = time_set && advanced[26];
  assign next_time = time_set ? advanced[25:0] : first_tag;

  // base of the wrap after next
  assign next_units = {1'b0, base_next[8:0]} + {1'b0, WRAP_UNITS};
  assign following_units = (next_units >= 10'd320) ? 9'(next_units - 10'd320) : next_units[8:0];
  assign following_symbols = base_next[30:9] + WRAP_SYMBOLS + {21'd0, next_units >= 10'd320};

  // the bases are read only while the time is set, so the load alone starts them
  always_ff @(posedge clk) begin
    if (clear) begin
      time_set <= 1'b0;
    end else if (load) begin
      time_set <= 1'b1;
      time_value <= first_tag;
      base_previous <= BASE_MINUS_ONE;
      base_current <= '0;
      base_next <= BASE_PLUS_ONE;
    end else if (time_set) begin
      time_value <= advanced[25:0];
      if (wrap) begin
        base_previous <= base_current;
        base_current <= base_next;
        base_next <= {following_symbols, following_units};
      end
    end
  end

  // LATENCY is quasi-static and comes from the core clock, so it is taken into a tagger flop
  // first; the subtraction below would not fit the one-period bound of the crossing
  always_ff @(posedge clk)
    latency_held <= latency;

  // marker tag of the coming cycle, T - LATENCY, and whether it falls in the previous wrap
  assign marker_difference = {1'b0, next_time} - {11'd0, latency_held};

  always_ff @(posedge clk) begin
    marker_tag <= marker_difference[25:0];
    marker_previous <= marker_difference[26];
  end

  assign marker_base = marker_previous ? base_previous : base_current;
  assign marker_word = {1'b1, marker_base[30:9], {1'b0, marker_tag} + {18'd0, marker_base[8:0]}};

endmodule
