module ingest_mapping (
  input  logic        clk,
  input  logic        clear,
  input  logic [8:0]  grid_phase,
  input  logic        in_valid,
  input  logic [49:0] in_data,
  output logic        out_valid,
  output logic [31:0] out_item,
  output logic        busy
);

  logic        shifted_valid;
  logic        shifted_marker;
  logic [21:0] shifted_symbols;
  logic [26:0] shifted;
  logic        scaled_valid;
  logic        scaled_marker;
  logic [21:0] scaled_symbols;
  logic [26:0] scaled;
  logic [26:0] scaled_units;
  logic        partial_valid;
  logic        partial_marker;
  logic [21:0] partial_symbols;
  logic [8:0]  partial_units;
  logic [43:0] partial_high;
  logic [27:0] partial_low;
  logic        quotient_valid;
  logic        quotient_marker;
  logic [21:0] quotient_symbols;
  logic [8:0]  quotient_units;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [43:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [18:0] quotient;
  logic [8:0]  remainder;

  // x' = x + 320 - GRID_PHASE
  always_ff @(posedge clk) begin
    if (clear) begin
      shifted_valid <= 1'b0;
    end else begin
      shifted_valid <= in_valid;
    end
    shifted_marker <= in_data[49];
    shifted_symbols <= in_data[48:27] - 22'd1;
    shifted <= in_data[26:0] + {18'd0, 9'd320 - grid_phase};
  end

  // q = ((x' >> 6) * 6710887) >> 25, with 6710887 = 51 * 131586 + 1
  always_ff @(posedge clk) begin
    if (clear) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= shifted_valid;
    end
    scaled_marker <= shifted_marker;
    scaled_symbols <= shifted_symbols;
    scaled <= 27'(shifted[26:6] * 6'd51);
    scaled_units <= shifted;
  end

  // the four-term sum is split over two stages to keep each within the period
  always_ff @(posedge clk) begin
    if (clear) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= scaled_valid;
    end
    partial_marker <= scaled_marker;
    partial_symbols <= scaled_symbols;
    partial_units <= scaled_units[8:0];
    partial_high <= {scaled, 17'd0} + {8'd0, scaled, 9'd0};
    partial_low <= {scaled, 1'b0} + {7'd0, scaled_units[26:6]};
  end

  assign product = partial_high + {16'd0, partial_low};

  always_ff @(posedge clk) begin
    if (clear) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= partial_valid;
    end
    quotient_marker <= partial_marker;
    quotient_symbols <= partial_symbols;
    quotient <= product[43:25];
    quotient_units <= partial_units;
  end

  // off = x' - 320 q, taken modulo 512 because it lies in 0 to 319
  assign remainder = quotient_units - {quotient[0], 8'd0} - {quotient[2:0], 6'd0};

  // the deskew write port registers the item, so the last sum goes out unregistered
  assign out_valid = quotient_valid;
  assign out_item = {quotient_marker, quotient_symbols + {3'd0, quotient}, remainder};

  assign busy = shifted_valid || scaled_valid || partial_valid || quotient_valid;

endmodule
