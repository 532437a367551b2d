module estimator (
    input  logic        clk,
    input  logic        reset,
    input  logic        flush,
    input  logic        result_valid,
    input  logic [3:0]  result_s_count,
    input  logic [8:0]  result_b_count,
    input  logic        enable,
    input  logic        adapt,
    input  logic [15:0] window,
    output logic        weight_valid,
    output logic [15:0] weight,
    output logic        busy
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] NORMALIZE = 3'd1;
  localparam logic [2:0] SQUARE = 3'd2;
  localparam logic [2:0] DIFFERENCE = 3'd3;
  localparam logic [2:0] MULTIPLY = 3'd4;
  localparam logic [2:0] FINISH = 3'd5;

  // ln 2 in Q0.16
  localparam logic [15:0] LN2 = 16'd45426;

  logic        accept;
  logic [15:0] count;
  logic [15:0] count_next;
  logic        window_done;
  logic [24:0] signal;
  logic [8:0]  signal_step;
  logic [24:0] signal_next;
  logic [19:0] background;
  logic [20:0] background_sum;
  logic [19:0] background_next;

  logic [2:0]  state;
  logic        second;
  logic [24:0] mantissa;
  logic [19:0] held;
  logic [16:0] product;
  logic [3:0]  step;
  logic [4:0]  exponent;
  logic [11:0] fraction;
  logic        multiplier_bit;
  logic [16:0] multiplicand;
  logic [17:0] sum;
  logic        square_bit;
  logic [17:0] difference;

  // window sums
  // S is carried as 19 S and needs no limit, because 65535 results of at most 15 stay below 2^20 - 1
  assign accept = result_valid & enable & ~flush;
  assign count_next = count + 16'd1;
  assign window_done = count_next >= window;

  assign signal_step = 9'(result_s_count) * 9'd19;
  assign signal_next = signal + {16'd0, signal_step};

  assign background_sum = {1'b0, background} + {12'd0, result_b_count};
  assign background_next = background_sum[20] ? 20'hFFFFF : background_sum[19:0];

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      count <= '0;
      signal <= '0;
      background <= '0;
    end else if (accept) begin
      if (window_done) begin
        count <= '0;
        signal <= '0;
        background <= '0;
      end else begin
        count <= count_next;
        signal <= signal_next;
        background <= background_next;
      end
    end
  end

  // shift-add datapath
  // y sits in mantissa[24:9] while squaring, and d in held for the final product
  always_comb begin
    if (state == MULTIPLY) begin
      multiplicand = held[16:0];
      multiplier_bit = LN2[step];
    end else begin
      multiplicand = {1'b0, mantissa[24:9]};
      multiplier_bit = mantissa[5'd9 + {1'b0, step}];
    end
  end

  assign sum = {1'b0, product} + (multiplier_bit ? {1'b0, multiplicand} : 18'd0);
  assign square_bit = sum[16];
  assign difference = {1'b0, held[16:0]} - {1'b0, exponent, fraction};

  // weight computation
  // L(19 S) is built first while held keeps B, then held keeps L(19 S) and at last d
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      state <= IDLE;
    end else if (accept && window_done) begin
      state <= NORMALIZE;
      second <= 1'b0;
      mantissa <= signal_next;
      held <= background_next;
      exponent <= 5'd24;
    end else begin
      case (state)
        NORMALIZE: begin
          // S = 0 gives weight 1, and B = 0 gives 2^16 for the clamp to 65535
          if (!second && mantissa == '0) begin
            product <= '0;
            state <= FINISH;
          end else if (!second && held == '0) begin
            product <= 17'h10000;
            state <= FINISH;
          end else if (mantissa[24]) begin
            product <= '0;
            step <= '0;
            fraction <= 12'd1;
            state <= SQUARE;
          end else begin
            mantissa <= mantissa << 1;
            exponent <= exponent - 5'd1;
          end
        end

        SQUARE: begin
          step <= step + 4'd1;
          if (step != 4'd15) begin
            product <= sum[17:1];
          end else begin
            // the last partial sum is (y * y) >> 15
            product <= '0;
            mantissa[24:9] <= square_bit ? sum[16:1] : sum[15:0];
            fraction <= {fraction[10:0], square_bit};
            // the start bit of fraction reaches bit 11 in the twelfth iteration
            if (fraction[11]) begin
              if (!second) begin
                second <= 1'b1;
                mantissa <= {5'd0, held};
                held <= {3'd0, exponent, fraction[10:0], square_bit};
                exponent <= 5'd24;
                state <= NORMALIZE;
              end else begin
                state <= DIFFERENCE;
              end
            end
          end
        end

        DIFFERENCE: begin
          step <= '0;
          if (difference[17]) begin
            state <= FINISH;
          end else begin
            held[16:0] <= difference[16:0];
            state <= MULTIPLY;
          end
        end

        MULTIPLY: begin
          step <= step + 4'd1;
          product <= sum[17:1];
          if (step == 4'd15)
            state <= FINISH;
        end

        FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // weight clamps
  always_comb begin
    if (product[16])
      weight = 16'hFFFF;
    else if (product[15:0] == '0)
      weight = 16'd1;
    else
      weight = product[15:0];
  end

  assign weight_valid = (state == FINISH) & adapt;
  assign busy = state != IDLE;

endmodule
