`timescale 1ns/1ps

module tb_power;

  localparam int CHANNELS = 8;
  localparam int GATES = CHANNELS + 1;
  localparam real CORE_HALF = 4.717;
  localparam real TAG_HALF = 5.0;
  localparam real APB_HALF = 12.5;
  localparam real CORE_PHASE = 0.3;
  localparam real TAG_PHASE = 1.1;
  localparam real APB_PHASE = 2.9;
  localparam int TAGGER_UNITS = 80;
  localparam int LATENCY = 800;
  localparam real TRAFFIC_NS = 9000.0;
  localparam int FIRST_TAG = 5_000_000;
  localparam real STATUS_BUDGET_NS = 12000.0;

  localparam logic [11:0] GRID_PHASE = 12'h004, TAG_TIMING = 12'h008;
  localparam logic [11:0] SYMBOLS_DROPPED = 12'h018, ITEMS_LATE = 12'h01C, LINK_STATUS = 12'h020;
  localparam logic [11:0] CONTROL = 12'h00, COARSE_DELAY = 12'h04, WEIGHT = 12'h0C, DESKEW_DROPS = 12'h18;
  localparam logic [11:0] STATUS = 12'h1C;

  // coarse delays of the bench's workload run, and weights low enough that no slot metric saturates
  localparam logic [31:0] COARSE [CHANNELS] = '{
    32'h0011_0003, 32'h0000_0000, 32'h012C_0007, 32'h00A0_0001,
    32'h0005_000C, 32'h00FA_0005, 32'h0063_0009, 32'h013F_0002
  };
  localparam int WEIGHTS [CHANNELS] = '{4096, 3000, 5000, 2500, 4500, 3500, 6000, 2000};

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
  logic [63:0] dec_data;
  logic dec_last;
  logic [9:0] scan_out;

  limmat_cmb dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .tag_clk(tag_clk), .tag_rst_n(tag_rst_n),
    .tag_valid(tag_valid), .tag_data(tag_data),
    .apb_pclk(apb_pclk), .apb_presetn(apb_presetn), .apb_psel(apb_psel), .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .dec_valid(dec_valid), .dec_ready(1'b1), .dec_data(dec_data), .dec_last(dec_last),
    .scan_en(1'b0), .scan_in(10'd0), .scan_out(scan_out)
  );

  // run settings
  logic [CHANNELS-1:0] enabled = '1;
  int load = 1000;
  int quiet = 16;
  real stop_ns = -1.0;
  real disable_ns = -1.0;
  real window_from_ns = 25000.0;
  real window_ns = 50000.0;
  real window_end_ns;
  int unsigned threshold;
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("POWER ERROR %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    int value;
    real chance;
    if ($value$plusargs("enabled=%h", value)) enabled = value[CHANNELS-1:0];
    void'($value$plusargs("load=%d", load));
    void'($value$plusargs("quiet=%d", quiet));
    void'($value$plusargs("stop_ns=%f", stop_ns));
    void'($value$plusargs("disable_ns=%f", disable_ns));
    void'($value$plusargs("window_from_ns=%f", window_from_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
    window_end_ns = window_from_ns + window_ns;
    chance = $countones(enabled) == 0 ? 0.0 : load / 1000.0 * TAG_HALF / CORE_HALF / $countones(enabled);
    threshold = chance >= 1.0 ? 32'hFFFF_FFFF : 32'(longint'(chance * 4294967296.0));
  end

  // clocks at the bench's periods and phases
  initial begin
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(TAG_PHASE);
    forever begin
      tag_clk = 1'b1;
      #(TAG_HALF);
      tag_clk = 1'b0;
      #(TAG_HALF);
    end
  end

  initial begin
    #(APB_PHASE);
    forever begin
      apb_pclk = 1'b1;
      #(APB_HALF);
      apb_pclk = 1'b0;
      #(APB_HALF);
    end
  end

  function automatic bit in_window();
    return $realtime >= window_from_ns && $realtime < window_end_ns;
  endfunction

  // regional gates, seen at their cells
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clock;

  assign gate_enable[0] = dut.\g_channel[0].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[1] = dut.\g_channel[1].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[2] = dut.\g_channel[2].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[3] = dut.\g_channel[3].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[4] = dut.\g_channel[4].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[5] = dut.\g_channel[5].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[6] = dut.\g_channel[6].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[7] = dut.\g_channel[7].u_channel.u_gate.u_cell .GATE;
  assign gate_enable[8] = dut.\u_merge.u_gate.u_cell .GATE;
  assign gated_clock[0] = dut.\g_channel[0].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[1] = dut.\g_channel[1].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[2] = dut.\g_channel[2].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[3] = dut.\g_channel[3].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[4] = dut.\g_channel[4].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[5] = dut.\g_channel[5].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[6] = dut.\g_channel[6].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[7] = dut.\g_channel[7].u_channel.u_gate.u_cell .GCLK;
  assign gated_clock[8] = dut.\u_merge.u_gate.u_cell .GCLK;

  int core_cycles = 0;
  int enable_cycles [GATES];
  int gate_pulses [GATES];

  initial foreach (enable_cycles[i]) begin
    enable_cycles[i] = 0;
    gate_pulses[i] = 0;
  end

  always @(posedge core_clk) if (in_window()) begin
    core_cycles++;
    for (int i = 0; i < GATES; i++) if (gate_enable[i] === 1'b1) enable_cycles[i]++;
  end

  for (genvar i = 0; i < GATES; i++) begin : g_pulses
    always @(posedge gated_clock[i]) if (in_window()) gate_pulses[i]++;
  end

  // tagger: each enabled channel takes an event in a tagger cycle with the same chance, so that the enabled
  // channels together carry load events per 1000 core cycles
  int tag_count = 0;
  int first_cycle = -1;
  int last_tag [CHANNELS];
  int events_driven = 0;
  int window_events = 0;
  real window_weight = 0.0;

  always @(posedge tag_clk) tag_count <= tag_count + 1;

  always @(negedge tag_clk) begin
    logic [CHANNELS-1:0] valid;
    bit running;
    int now;
    int tag;
    valid = '0;
    running = $realtime >= TRAFFIC_NS && (stop_ns < 0.0 || $realtime < stop_ns)
              && (disable_ns < 0.0 || $realtime < disable_ns) && load > 0;
    if (running && first_cycle < 0) begin
      // the first event sets the tagger time
      for (int ch = 0; ch < CHANNELS; ch++) if (enabled[ch] && first_cycle < 0) begin
        first_cycle = tag_count;
        valid[ch] = 1'b1;
        tag_data[32*ch +: 32] <= 32'(FIRST_TAG);
        last_tag[ch] = FIRST_TAG;
      end
      foreach (last_tag[ch]) if (!valid[ch]) last_tag[ch] = FIRST_TAG;
    end else if (running) begin
      now = FIRST_TAG + TAGGER_UNITS * (tag_count - first_cycle - 1);
      for (int ch = 0; ch < CHANNELS; ch++) if (enabled[ch] && $urandom < threshold) begin
        tag = now - int'($urandom_range(LATENCY - 240, 80));
        if (tag < last_tag[ch]) tag = last_tag[ch];
        last_tag[ch] = tag;
        valid[ch] = 1'b1;
        tag_data[32*ch +: 32] <= {6'd0, 26'(tag)};
      end
    end
    for (int ch = 0; ch < CHANNELS; ch++) if (valid[ch]) begin
      events_driven++;
      if (in_window()) begin
        window_events++;
        window_weight += WEIGHTS[ch];
      end
    end
    tag_valid <= valid;
  end

  // decoder link, always ready
  int beats = 0;
  int symbols = 0;
  real metric_sum = 0.0;

  always @(posedge core_clk) if (core_rst_n && dec_valid === 1'b1 && in_window()) begin
    beats++;
    for (int i = 0; i < 4; i++) metric_sum += dec_data[16*i +: 16];
    if (dec_last === 1'b1) symbols++;
  end

  // register bus
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits = 0;
    rdata = '0;
    @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        if (apb_pslverr !== 1'b0) fail($sformatf("APB access to 0x%03h ended with an error", addr));
        break;
      end
      if (++waits == 2000) begin
        fail($sformatf("APB access to 0x%03h got no ready", addr));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, addr, data, unused);
  endtask

  task automatic expect_zero(input logic [11:0] addr, input logic [31:0] mask, input string name);
    logic [31:0] data;
    apb_access(1'b0, addr, 32'h0, data);
    if ((data & mask) != 0) fail($sformatf("%s reads 0x%0h", name, data & mask));
  endtask

  function automatic logic [11:0] channel_register(input int ch, input logic [11:0] offset);
    return 12'h100 + 12'(32 * ch) + offset;
  endfunction

  // script
  initial begin
    #400.0;
    core_rst_n = 1'b1;
    tag_rst_n = 1'b1;
    apb_presetn = 1'b1;
    #400.0;

    write_register(GRID_PHASE, 137);
    write_register(TAG_TIMING, (quiet << 16) | LATENCY);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      write_register(channel_register(ch, COARSE_DELAY), COARSE[ch]);
      write_register(channel_register(ch, WEIGHT), WEIGHTS[ch]);
    end
    for (int ch = 0; ch < CHANNELS; ch++) if (enabled[ch]) write_register(channel_register(ch, CONTROL), 1);
    if ($realtime > TRAFFIC_NS - 1000.0) fail("the set-up ran into the start of the traffic");

    if (disable_ns >= 0.0) begin
      #(disable_ns - $realtime);
      for (int ch = 0; ch < CHANNELS; ch++) if (enabled[ch]) write_register(channel_register(ch, CONTROL), 0);
    end

    if ($realtime > window_from_ns) fail("the set-up ran into the window");
    #(window_end_ns - STATUS_BUDGET_NS - $realtime);

    // counters, read at the end of the window while the workload goes on
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_zero(channel_register(ch, DESKEW_DROPS), 32'hFFFF, $sformatf("DESKEW_DROPS of channel %0d", ch));
      expect_zero(channel_register(ch, STATUS), 32'h1, $sformatf("STATUS of channel %0d", ch));
    end
    expect_zero(ITEMS_LATE, 32'hFFFF, "ITEMS_LATE");
    expect_zero(SYMBOLS_DROPPED, 32'hFFFF, "SYMBOLS_DROPPED");
    expect_zero(LINK_STATUS, 32'h1, "LINK_STATUS");
    if ($realtime > window_end_ns) fail("the counters were read after the end of the window");
    #(window_end_ns - $realtime);
    report();
    $finish;
  end

  task automatic report();
    string names [GATES];
    real expected;
    for (int i = 0; i < CHANNELS; i++) names[i] = $sformatf("channel_%0d", i);
    names[CHANNELS] = "merge";
    $display("POWER window %0.1f to %0.1f ns, %0d core cycles", window_from_ns, window_end_ns, core_cycles);
    for (int i = 0; i < GATES; i++)
      $display("POWER gate %s enable %0.4f clock %0.4f", names[i], real'(enable_cycles[i]) / core_cycles,
               real'(gate_pulses[i]) / core_cycles);
    $display("POWER link %0d beats, %0d symbols, %0d events in the window, %0d in all", beats, symbols,
             window_events, events_driven);

    // a photon lands in one of the 16 data slots of a 20-slot symbol
    expected = window_weight * 16.0 / 20.0;
    if (window_events > 0) begin
      $display("POWER link weight %0.4f of the events' data-slot share", metric_sum / expected);
      if (metric_sum < 0.95 * expected || metric_sum > 1.05 * expected)
        fail($sformatf("the link carried %0.0f of weight against about %0.0f driven", metric_sum, expected));
    end
    if (core_cycles < 1000) fail("the window holds fewer than 1000 core cycles");
    if (errors == 0) $display("POWER PASS");
    else $display("POWER FAIL with %0d errors", errors);
  endtask

endmodule
