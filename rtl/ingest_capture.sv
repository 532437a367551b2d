module ingest_capture (
  input  logic        clk,
  input  logic        clear,
  input  logic        tag_valid,
  input  logic [31:0] tag_data,
  input  logic        enable,
  input  logic [5:0]  flag_mask,
  input  logic [7:0]  quiet,
  input  logic        time_set,
  input  logic [25:0] time_value,
  input  logic [30:0] base_previous,
  input  logic [30:0] base_current,
  input  logic [30:0] base_next,
  input  logic [49:0] marker_word,
  output logic        capture_accept,
  output logic [25:0] capture_tag,
  output logic        enable_echo,
  output logic        write_valid,
  output logic [49:0] write_data
);

  logic        capture_valid;
  logic [31:0] capture_data;
  logic        event_valid;
  logic [25:0] event_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        previous_wrap;
  logic        next_wrap;
  logic [30:0] base;
  logic        marker_due;
  logic [7:0]  quiet_count;
  logic        echo_stage;

  // capture register at the pins
  always_ff @(posedge clk) begin
    capture_valid <= tag_valid;
    capture_data <= tag_data;
  end

  assign capture_accept = capture_valid && enable && !clear && ((capture_data[31:26] & flag_mask) == 6'd0);
  assign capture_tag = capture_data[25:0];

  always_ff @(posedge clk) begin
    if (clear) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= capture_accept;
    end
    event_tag <= capture_data[25:0];
  end

  // epoch nearest the tagger time
  assign difference = {1'b0, event_tag} - {1'b0, time_value};
  assign previous_wrap = difference[25] && !difference[26];
  assign next_wrap = !difference[25] && difference[26];

  always_comb begin
    if (previous_wrap) begin
      base = base_previous;
    end else if (next_wrap) begin
      base = base_next;
    end else begin
      base = base_current;
    end
  end

  // markers after QUIET cycles without a write
  assign marker_due = time_set && enable && (quiet != 8'd0) && (quiet_count >= quiet - 8'd1);

  always_ff @(posedge clk) begin
    if (clear || write_valid) begin
      quiet_count <= '0;
    end else if (quiet_count != 8'hFF) begin
      quiet_count <= quiet_count + 8'd1;
    end
  end

  assign write_valid = event_valid || marker_due;
  assign write_data = event_valid ? {1'b0, base[30:9], {1'b0, event_tag} + {18'd0, base[8:0]}} : marker_word;

  // the echo trails the last write by a cycle, so the core sees the write pointer settle first
  always_ff @(posedge clk) begin
    if (clear) begin
      echo_stage <= 1'b0;
      enable_echo <= 1'b0;
    end else begin
      echo_stage <= enable;
      enable_echo <= echo_stage;
    end
  end

endmodule
