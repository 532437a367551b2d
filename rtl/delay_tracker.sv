module delay_tracker (
    input  logic        clk,
    input  logic        reset,
    input  logic        flush,
    input  logic        result_valid,
    input  logic        result_decided,
    input  logic [4:0]  result_error,
    input  logic        enable,
    input  logic        track,
    input  logic [3:0]  kp,
    input  logic [2:0]  ki,
    input  logic [9:0]  coarse_symbols,
    input  logic [8:0]  coarse_units,
    output logic [10:0] delay_symbols,
    output logic [8:0]  delay_units,
    output logic [23:0] phase,
    output logic [19:0] integrator,
    output logic        offset_update,
    output logic        busy
);

  // phase limits of -319 and +319 units, the upper one with every fraction bit set
  localparam logic [23:0] PHASE_LOW = 24'(-319 * 4096);
  localparam logic [23:0] PHASE_HIGH = 24'(319 * 4096 + 4095);

  logic        update;
  logic        filter_done;
  logic [19:0] error_ki;
  logic [23:0] error_kp;
  logic [20:0] integrator_sum;
  logic [19:0] integrator_next;
  logic [23:0] phase_sum;
  logic [23:0] phase_next;
  logic [10:0] fine;
  logic [10:0] units_sum;
  logic [8:0]  units_next;
  logic [10:0] symbols_next;

  assign update = result_valid & result_decided & enable & track;

  // loop filter
  assign error_ki = {{15{result_error[4]}}, result_error} << ki;
  assign error_kp = {{19{result_error[4]}}, result_error} << kp;

  assign integrator_sum = {integrator[19], integrator} + {error_ki[19], error_ki};

  always_comb begin
    if (integrator_sum[20] != integrator_sum[19])
      integrator_next = {integrator_sum[20], {19{~integrator_sum[20]}}};
    else
      integrator_next = integrator_sum[19:0];
  end

  // no overflow in 24 bits, because the phase stays below 2^21 and both other terms below 2^19
  assign phase_sum = phase + error_kp + {{4{integrator_next[19]}}, integrator_next};

  always_comb begin
    if ($signed(phase_sum[23:12]) > 12'sd319)
      phase_next = PHASE_HIGH;
    else if ($signed(phase_sum[23:12]) < -12'sd319)
      phase_next = PHASE_LOW;
    else
      phase_next = phase_sum;
  end

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      integrator <= '0;
      phase <= '0;
    end else if (update) begin
      integrator <= integrator_next;
      phase <= phase_next;
    end
  end

  // delay normalization
  // fine lies within -319 to 319, so eleven bits hold it
  assign fine = phase[22:12];
  assign units_sum = {2'b00, coarse_units} + fine;

  always_comb begin
    if (units_sum[10]) begin
      units_next = 9'(units_sum + 11'd320);
      symbols_next = {1'b0, coarse_symbols} - 11'd1;
    end else if (units_sum >= 11'd320) begin
      units_next = 9'(units_sum - 11'd320);
      symbols_next = {1'b0, coarse_symbols} + 11'd1;
    end else begin
      units_next = units_sum[8:0];
      symbols_next = {1'b0, coarse_symbols};
    end
  end

  // read offset register
  always_ff @(posedge clk) begin
    if (reset) begin
      delay_units <= '0;
      delay_symbols <= '0;
      filter_done <= 1'b0;
      offset_update <= 1'b0;
    end else begin
      delay_units <= units_next;
      delay_symbols <= symbols_next;
      filter_done <= update & ~flush;
      offset_update <= filter_done;
    end
  end

  assign busy = filter_done | offset_update;

endmodule
