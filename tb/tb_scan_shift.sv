`timescale 1ns/1ps

module tb_scan_shift;

  localparam int CHAINS = 10;
  localparam real SCAN_HALF = 20.0;
  localparam int EXTRA_BITS = 512;

  // one scan clock on every clock port
  logic scan_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic dec_valid;
  logic [63:0] dec_data;
  logic dec_last;

  always #(SCAN_HALF) scan_clk = ~scan_clk;

  // the flops take their scan input in shift, so the resets can stay released
  limmat_cmb dut (
    .core_clk(scan_clk), .core_rst_n(1'b1), .tag_clk(scan_clk), .tag_rst_n(1'b1),
    .tag_valid(8'h00), .tag_data(256'd0),
    .apb_pclk(scan_clk), .apb_presetn(1'b1), .apb_psel(1'b0), .apb_penable(1'b0),
    .apb_pwrite(1'b0), .apb_paddr(12'h000), .apb_pwdata(32'h0000_0000), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .dec_valid(dec_valid), .dec_ready(1'b0), .dec_data(dec_data), .dec_last(dec_last),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][];
  int errors = 0;

  task automatic problem(input string message);
    errors++;
    $display("SCAN ERROR %s", message);
  endtask

  // chain lengths from the stitcher's table
  task automatic read_chains(input string path, output int longest);
    int fd;
    int fields;
    int chain, flops, latches;
    int flop_total = 0;
    int latch_total = 0;
    int expected_flops, expected_latches, plain_flops;
    string line, from_tree, to_tree;
    bit seen [CHAINS];

    longest = 0;
    foreach (length[k]) length[k] = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      problem($sformatf("cannot open the chain table %s", path));
      return;
    end
    if (!$fgets(line, fd) || line.substr(0, 4) != "chain") problem("the chain table has no header line");
    while ($fgets(line, fd)) begin
      if (line == "\n" || line == "") continue;
      fields = $sscanf(line, "%d %d %s %s %d", chain, flops, from_tree, to_tree, latches);
      if (fields != 5 || chain < 0 || chain >= CHAINS || flops < 1) begin
        problem($sformatf("unparsed chain table line: %s", line));
        continue;
      end
      if (seen[chain]) problem($sformatf("chain %0d is listed twice", chain));
      seen[chain] = 1;
      length[chain] = flops;
      flop_total += flops;
      latch_total += latches;
      if (flops > longest) longest = flops;
    end
    $fclose(fd);
    foreach (seen[k]) if (!seen[k]) problem($sformatf("chain %0d is missing from the table", k));

    // counts taken from the netlist text must agree with the table
    if (!$value$plusargs("scan_flops=%d", expected_flops)) problem("no +scan_flops count");
    else if (expected_flops != flop_total)
      problem($sformatf("the netlist holds %0d scan flops, the chains %0d", expected_flops, flop_total));
    if (!$value$plusargs("lockup_latches=%d", expected_latches)) problem("no +lockup_latches count");
    else if (expected_latches != latch_total)
      problem($sformatf("the netlist holds %0d lockup latches, the table %0d", expected_latches, latch_total));
    if (!$value$plusargs("plain_flops=%d", plain_flops)) problem("no +plain_flops count");
    else if (plain_flops != 0) problem($sformatf("%0d flops of the netlist have no scan input", plain_flops));
  endtask

  initial begin
    string path;
    int longest;
    int bits;
    int cycle;
    int index;
    int seed;
    logic [30:0] lfsr;

    if (!$value$plusargs("scan_chains=%s", path)) begin
      problem("no +scan_chains table");
      path = "";
    end
    read_chains(path, longest);
    if (errors != 0 || longest == 0) begin
      $error("SCAN FAIL: the chain lengths are not known");
      $finish;
    end

    // a different sequence into each chain, so that crossed chains show too
    bits = longest + EXTRA_BITS;
    if (!$value$plusargs("pattern_seed=%d", seed)) seed = 1;
    foreach (pattern[k]) begin
      pattern[k] = new[bits];
      lfsr = 31'(seed * 7919 + k * 104729 + 1);
      if (lfsr == '0) lfsr = 31'h1;
      for (int i = 0; i < bits; i++) begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[k][i] = lfsr[0];
      end
      mismatches[k] = 0;
      first_mismatch[k] = -1;
    end

    // bit i goes in before rising edge i + 1 and is due at scan_out after edge i + length
    for (int k = 0; k < CHAINS; k++) scan_in[k] = pattern[k][0];
    for (cycle = 1; cycle < bits + longest; cycle++) begin
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        index = cycle - length[k];
        if (index >= 0 && index < bits && scan_out[k] !== pattern[k][index]) begin
          if (mismatches[k] == 0) first_mismatch[k] = cycle;
          mismatches[k]++;
        end
        scan_in[k] = cycle < bits ? pattern[k][cycle] : 1'b0;
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0)
        $display("SCAN chain %0d: %0d flops, %0d bits out after %0d shift cycles", k, length[k], bits, length[k]);
      else begin
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits wrong, the first after shift cycle %0d",
                 k, length[k], mismatches[k], bits, first_mismatch[k]);
        errors++;
      end
    end
    if (errors == 0) $display("SCAN PASS %0d chains, %0d shift cycles at %0.0f ns", CHAINS, cycle - 1, 2.0 * SCAN_HALF);
    else $error("SCAN FAIL");
    $finish;
  end

endmodule
