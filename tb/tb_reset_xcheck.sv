`timescale 1ns/1ps

module tb_reset_xcheck;

  localparam int CHANNELS = 8;
  localparam real CORE_HALF = 4.717;
  localparam real TAG_HALF = 5.0;
  localparam real APB_HALF = 12.5;
  localparam real CORE_RESET_NS = 200.0;
  localparam real TAG_RESET_NS = 80.0;
  localparam real APB_RESET_NS = 200.0;
  localparam int WATCH_CYCLES = 600;
  localparam int ACCESS_LIMIT = 200;
  localparam logic [31:0] ID_VALUE = 32'h4C43_0100 | CHANNELS;
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] GRID_PHASE = 12'h004;
  localparam logic [11:0] TAG_TIMING = 12'h008;
  localparam logic [11:0] WINDOW = 12'h010;
  localparam logic [11:0] SYMBOL = 12'h014;

  // every input is known from time 0, with all three resets asserted
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic tag_clk = 1'b0;
  logic tag_rst_n = 1'b0;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b0;
  logic [CHANNELS-1:0] tag_valid = '0;
  logic [32*CHANNELS-1:0] tag_data = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [63:0] dec_data;
  logic dec_last;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  limmat_cmb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .tag_clk(tag_clk), .tag_rst_n(tag_rst_n),
    .tag_valid(tag_valid), .tag_data(tag_data),
    .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .dec_valid(dec_valid), .dec_ready(dec_ready), .dec_data(dec_data), .dec_last(dec_last),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // clocks with unrelated phases
  initial begin
    #0.3;
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #1.1;
    forever begin
      tag_clk = 1'b1;
      #(TAG_HALF);
      tag_clk = 1'b0;
      #(TAG_HALF);
    end
  end

  initial begin
    #2.9;
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF);
      apb_pclk = 1'b0;
      #(APB_HALF);
    end
  end

  int errors = 0;
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 20) $display("XCHECK ERROR %0.1f ns: %s", $realtime, message);
    reported++;
  endtask

  // outputs sampled in the middle of their own clock's cycle once the first reset has ended
  bit watching = 0;
  string phase = "power-up";
  int core_samples = 0;
  int apb_samples = 0;
  int unknown_samples = 0;
  int beats = 0;

  always @(negedge core_clk) begin
    if (watching) begin
      core_samples++;
      if ($isunknown({dec_valid, dec_last})) begin
        unknown_samples++;
        fail($sformatf("after the %s reset: dec_valid %b, dec_last %b", phase, dec_valid, dec_last));
      end
      if (dec_valid === 1'b1 && $isunknown(dec_data)) begin
        unknown_samples++;
        fail($sformatf("after the %s reset: dec_data %h offered with dec_valid", phase, dec_data));
      end
      if ($isunknown(scan_out)) begin
        unknown_samples++;
        fail($sformatf("after the %s reset: scan_out %b", phase, scan_out));
      end
      if (dec_valid === 1'b1 && dec_ready) beats++;
    end
  end

  always @(negedge apb_pclk) begin
    if (watching) begin
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        unknown_samples++;
        fail($sformatf("after the %s reset: apb_pready %b, apb_pslverr %b", phase, apb_pready, apb_pslverr));
      end
    end
  end

  // traffic
  bit traffic = 1;
  int tag_cycle = 0;
  int events = 0;
  logic [31:0] noise = 32'h1ACE_B00C;
  logic [15:0] ready_noise = 16'hBEEF;

  always @(negedge tag_clk) begin
    logic [CHANNELS-1:0] valid;
    logic [25:0] tag;
    tag_cycle++;
    valid = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
      // one event in four per channel, in time order, flags clear but for one event in 32
      if (traffic && noise[1:0] == 2'b00) begin
        valid[ch] = 1'b1;
        tag = 26'(tag_cycle * 80 + int'(noise[12:6]) % 80);
        tag_data[32*ch +: 32] <= {noise[17:13] == 5'd0 ? 6'b000001 : 6'b000000, tag};
        events++;
      end
    end
    tag_valid <= valid;
  end

  always @(negedge core_clk) begin
    ready_noise = {ready_noise[14:0], ready_noise[15] ^ ready_noise[13] ^ ready_noise[12] ^ ready_noise[10]};
    dec_ready <= ready_noise[1:0] != 2'b00;
  end

  // apb master
  int accesses = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit done, output int waits);
    done = 0;
    error = 0;
    rdata = 'x;
    waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn) break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1;
        break;
      end
      if ($isunknown(apb_pready)) break;
      waits++;
      if (waits == ACCESS_LIMIT) break;
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    accesses++;
  endtask

  task automatic apb_checked(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    bit error, done;
    int waits;
    apb_access(write, address, wdata, rdata, error, done, waits);
    if (!done) fail($sformatf("APB %s 0x%03h did not complete", write ? "write" : "read", address));
    else if (error) fail($sformatf("APB %s 0x%03h ended with apb_pslverr", write ? "write" : "read", address));
    else if (!write && $isunknown(rdata)) fail($sformatf("APB read 0x%03h gave %h", address, rdata));
  endtask

  // the first access after a reset may end in an error while the core side is still in reset
  task automatic first_access(input string name);
    logic [31:0] rdata;
    bit error, done;
    int waits;
    apb_access(0, ID, '0, rdata, error, done, waits);
    if (!done) fail($sformatf("the first APB access after the %s reset did not complete (%0d waits, apb_pready %b)",
                              name, waits, apb_pready));
    else if (!error && rdata !== ID_VALUE) fail($sformatf("ID reads %h after the %s reset", rdata, name));
    $display("XCHECK %s reset: first access %s after %0d wait cycles", name,
             !done ? "did not complete" : error ? "ended with apb_pslverr" : "read ID", waits);
    apb_checked(0, ID, '0, rdata);
    if (rdata !== ID_VALUE) fail($sformatf("ID reads %h after the %s reset", rdata, name));
  endtask

  task automatic setup_channels();
    logic [31:0] rdata;
    apb_checked(1, GRID_PHASE, 32'd17, rdata);
    apb_checked(1, TAG_TIMING, 32'h0008_0320, rdata);
    apb_checked(1, WINDOW, 32'd256, rdata);
    for (int ch = 0; ch < CHANNELS; ch++) apb_checked(1, 12'h100 + 12'(32 * ch), 32'h0000_0001, rdata);
  endtask

  // reads and writes while the traffic runs, for at least the watch length
  task automatic activity(input string name);
    logic [31:0] rdata;
    int core_start;
    int apb_start;
    int unknown_start;
    core_start = core_samples;
    apb_start = apb_samples;
    unknown_start = unknown_samples;
    while (core_samples - core_start < WATCH_CYCLES) begin
      apb_checked(0, SYMBOL, '0, rdata);
      apb_checked(0, 12'h100 + 12'(32 * (accesses % CHANNELS)) + 12'h08, '0, rdata);
      apb_checked(1, 12'h100 + 12'(32 * (accesses % CHANNELS)) + 12'h18, 32'd1, rdata);
    end
    $display("XCHECK %s reset: %0d core and %0d APB cycles checked, %0d unknown", name,
             core_samples - core_start, apb_samples - apb_start, unknown_samples - unknown_start);
  endtask

  initial begin
    bit error, done;
    int waits;
    logic [31:0] rdata;

    // all three together, each released after its own minimum length
    fork
      begin
        #(TAG_RESET_NS);
        tag_rst_n = 1'b1;
        watching = 1;
      end
      #(CORE_RESET_NS) core_rst_n = 1'b1;
      #(APB_RESET_NS) apb_presetn = 1'b1;
    join
    first_access("power-up");
    setup_channels();
    activity("power-up");

    // core alone
    phase = "core";
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n = 1'b1;
    first_access("core");
    setup_channels();
    activity("core");

    // tagger alone
    phase = "tagger";
    tag_rst_n = 1'b0;
    #(TAG_RESET_NS);
    tag_rst_n = 1'b1;
    first_access("tagger");
    apb_checked(1, GRID_PHASE, 32'd17, rdata);
    activity("tagger");

    // apb alone, in the middle of an access
    phase = "APB";
    fork
      apb_access(1, GRID_PHASE, 32'd17, rdata, error, done, waits);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #3.0;
        apb_presetn = 1'b0;
        #(APB_RESET_NS);
        apb_presetn = 1'b1;
      end
    join
    first_access("APB");
    activity("APB");

    traffic = 0;
    $display("XCHECK %0d tagger events, %0d link beats, %0d APB accesses", events, beats, accesses);
    if (events == 0 || beats == 0) fail("the traffic did not reach the link");
    if (errors == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL with %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $error("XCHECK FAIL: the run did not end by 200 us");
    $finish;
  end

endmodule
