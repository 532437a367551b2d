module reset_control (
  input  logic core_clk,
  input  logic tag_clk,
  input  logic apb_pclk,
  input  logic core_rst_n,
  input  logic tag_rst_n,
  input  logic apb_presetn,
  output logic core_reset,
  output logic datapath_clear,
  output logic tag_reset,
  output logic tag_clear,
  output logic apb_reset,
  output logic core_reset_in_apb,
  output logic apb_reset_in_core
);

  logic tag_reset_in_core;
  logic core_reset_in_tag;

  // own-clock synchronizers
  reset_sync u_core_sync (
    .clk(core_clk),
    .reset_n_in(core_rst_n),
    .reset_out(core_reset)
  );

  reset_sync u_tag_sync (
    .clk(tag_clk),
    .reset_n_in(tag_rst_n),
    .reset_out(tag_reset)
  );

  reset_sync u_apb_sync (
    .clk(apb_pclk),
    .reset_n_in(apb_presetn),
    .reset_out(apb_reset)
  );

  // copies into the other clocks
  sync_bits #(.WIDTH(1)) u_tag_in_core (
    .clk(core_clk),
    .reset(1'b0),
    .data_in(tag_reset),
    .data_out(tag_reset_in_core)
  );

  sync_bits #(.WIDTH(1)) u_core_in_tag (
    .clk(tag_clk),
    .reset(1'b0),
    .data_in(core_reset),
    .data_out(core_reset_in_tag)
  );

  sync_bits #(.WIDTH(1)) u_core_in_apb (
    .clk(apb_pclk),
    .reset(1'b0),
    .data_in(core_reset),
    .data_out(core_reset_in_apb)
  );

  sync_bits #(.WIDTH(1)) u_apb_in_core (
    .clk(core_clk),
    .reset(1'b0),
    .data_in(apb_reset),
    .data_out(apb_reset_in_core)
  );

  assign datapath_clear = core_reset || tag_reset_in_core;
  // capture and the flop FIFOs' write sides stop in either reset; the tagger time keeps running through a
  // core reset and is cleared by the tagger reset alone
  assign tag_clear = tag_reset || core_reset_in_tag;

endmodule
