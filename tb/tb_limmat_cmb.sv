`timescale 1ns/1ps

module tb_limmat_cmb;

  localparam int CHANNELS = 8;
  localparam real TAG_HALF = 5.0;
  localparam real APB_HALF = 12.5;
  localparam real CORE_PHASE = 0.3;
  localparam real TAG_PHASE = 1.1;
  localparam real APB_PHASE = 2.9;
  localparam int EVENT_MAX = 262144;
  localparam int SCRIPT_MAX = 4096;
  localparam int EXPECT_MAX = 16384;
  localparam int REPORT_MAX = 20;

  localparam int OP_WAIT = 1, OP_WRITE = 2, OP_READ = 3, OP_RANGE = 4, OP_RESET = 5, OP_READY = 6;
  localparam int OP_SEGMENT = 7, OP_IDLE = 8, OP_DROPS = 9, OP_FIGURE = 10, OP_LAUNCH = 11, OP_END = 12;
  localparam int OP_CLOCK = 13, OP_WATCHDOG = 14, OP_SETTLE = 15, OP_COMPLETE = 16;
  localparam int RESP_OK = 0, RESP_ERROR = 1, RESP_ANY = 2;
  localparam int KIND_HEADER = 1, KIND_EXACT = 2, KIND_LOW = 3, KIND_HIGH = 4, KIND_END = 5, KIND_ZEROS = 6;
  localparam int SEG_STALL = 1, SEG_PREFIX = 2, SEG_IGNORE = 4;
  localparam logic [11:0] SYMBOLS_DROPPED = 12'h018;

  // design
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
  logic dec_ready = 1'b0;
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

  // bookkeeping
  string test;
  int errors = 0;
  int reported = 0;
  longint core_count = 0;
  int tag_count = 0;

  // symbol mismatches are shown up to a limit, all others always
  task automatic fail(input string message, input bit limited = 0);
    errors++;
    if (!limited || reported < REPORT_MAX) $display("BENCH MISMATCH %0.1f ns: %s", $realtime, message);
    else if (reported == REPORT_MAX) $display("BENCH MISMATCH: further symbol mismatches not shown");
    if (limited) reported++;
  endtask

  // clocks
  real core_nominal = 9.434;
  real core_half = 4.717;

  initial begin
    if ($value$plusargs("period_ns=%f", core_nominal)) core_half = core_nominal / 2.0;
    #(CORE_PHASE);
    forever begin
      core_clk = 1'b1;
      #(core_half);
      core_clk = 1'b0;
      #(core_half);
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

  always @(posedge core_clk) core_count <= core_count + 1;

  // stimulus files
  logic [63:0] events [EVENT_MAX];
  logic [159:0] script [SCRIPT_MAX];
  logic [279:0] expected [EXPECT_MAX];

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "workload";
    for (int i = 0; i < EVENT_MAX; i++) events[i] = '1;
    for (int i = 0; i < SCRIPT_MAX; i++) script[i] = '0;
    for (int i = 0; i < EXPECT_MAX; i++) expected[i] = '0;
    $readmemh({"tests/cases/", test, ".events.hex"}, events);
    $readmemh({"tests/cases/", test, ".script.hex"}, script);
    $readmemh({"tests/cases/", test, ".expect.hex"}, expected);
  end

  // tagger driver: events of cycle n are driven at the falling edge before rising edge n
  // A repeat entry {CYCLE_REPEAT, size, count} and the step entry after it play the size entries before
  // them count more times, each time one cycle step and one tag step (modulo 2^26) later.
  localparam logic [27:0] CYCLE_END = 28'hFFFFFFF;
  localparam logic [27:0] CYCLE_REPEAT = 28'hFFFFFFE;

  int event_index = 0;
  int events_driven = 0;
  int repeats_left = -1;
  int cycle_shift = 0;
  logic [25:0] tag_shift = '0;
  longint first_event_core = -1;
  longint last_event_core = -1;
  logic [31:0] junk = 32'h1234_5678;

  always @(posedge tag_clk) tag_count <= tag_count + 1;

  always @(negedge tag_clk) begin
    logic [CHANNELS-1:0] valid;
    logic [32*CHANNELS-1:0] data;
    logic [63:0] entry;
    int cycle;
    bit more;
    valid = '0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      junk = {junk[30:0], junk[31] ^ junk[21] ^ junk[1] ^ junk[0]};
      data[32*ch +: 32] = junk;
    end
    more = 1;
    while (more) begin
      entry = events[event_index];
      cycle = int'(entry[63:36]) + cycle_shift;
      if (entry[63:36] == CYCLE_REPEAT) begin
        if (repeats_left < 0) repeats_left = int'(entry[15:0]);
        if (repeats_left > 0) begin
          repeats_left--;
          cycle_shift += int'(events[event_index + 1][63:36]);
          tag_shift += events[event_index + 1][25:0];
          event_index -= int'(entry[31:16]);
        end else begin
          repeats_left = -1;
          cycle_shift = 0;
          tag_shift = '0;
          event_index += 2;
        end
      end else if (entry[63:36] == CYCLE_END || cycle > tag_count) begin
        more = 0;
      end else begin
        if (cycle < tag_count)
          fail($sformatf("event %0d of cycle %0d came too late to drive", event_index, cycle));
        else begin
          valid[entry[34:32]] = 1'b1;
          data[32*entry[35:32] +: 32] = {entry[31:26], entry[25:0] + tag_shift};
          events_driven++;
          if (first_event_core < 0) first_event_core = core_count;
          last_event_core = core_count;
        end
        event_index++;
      end
    end
    tag_valid <= valid;
    tag_data <= data;
  end

  // decoder link
  int ready_mode = 1;
  int ready_threshold = 256;
  logic [15:0] ready_lfsr = 16'hACE1;
  bit idle_window = 0;
  int beat_count = 0;
  logic [255:0] symbol_beats;
  logic hold_valid = 1'b0;
  logic [63:0] hold_data;
  logic hold_last;
  int core_reset_cycles = 0;

  always @(negedge core_clk) begin
    logic ready;
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: ready = 1'b0;
      1: ready = 1'b1;
      default: ready = int'(ready_lfsr[7:0]) < ready_threshold;
    endcase
    dec_ready = ready;

    if (!core_rst_n) begin
      core_reset_cycles++;
      beat_count = 0;
      hold_valid = 1'b0;
      // the reset takes up to six cycles to reach the output flops
      if (core_reset_cycles > 8 && dec_valid) fail("dec_valid high during a core reset");
    end else begin
      core_reset_cycles = 0;
      if (hold_valid && dec_valid && (dec_data !== hold_data || dec_last !== hold_last))
        fail("dec_data or dec_last changed while the beat waited for dec_ready");
      if (idle_window && dec_valid) fail("a beat was offered while no symbol may close");
      if (dec_valid && ready) begin
        if (dec_last !== (beat_count == 3)) fail($sformatf("dec_last is %b on beat %0d", dec_last, beat_count));
        symbol_beats[64*beat_count +: 64] = dec_data;
        if (beat_count == 3) begin
          beat_count = 0;
          take_symbol(symbol_beats);
        end else beat_count++;
      end
      hold_valid = dec_valid && !ready;
      hold_data = dec_data;
      hold_last = dec_last;
    end
  end

  // scoreboard against the model's symbols
  int record_index = 0;
  int seg_number = -1;
  int seg_records;
  int seg_max_leading;
  int seg_min_count;
  int seg_flags;
  int seg_compared;
  int seg_leading;
  bit seg_aligned;
  int seg_after;
  int substituted = 0;
  int zeros_left = 0;
  int symbols_seen = 0;
  bit link_clean = 1;

  function automatic string metrics_text(input logic [255:0] m);
    string s = "";
    for (int i = 0; i < 16; i++) s = {s, $sformatf(" %0d", m[16*i +: 16])};
    return s;
  endfunction

  function automatic int decision_of(input logic [255:0] m);
    int best = 0;
    int slot = 16;
    for (int i = 0; i < 16; i++)
      if (int'(m[16*i +: 16]) > best) begin
        best = int'(m[16*i +: 16]);
        slot = i;
      end
    return slot;
  endfunction

  task automatic open_segment();
    logic [279:0] head = expected[record_index];
    if (int'(head[279:272]) != KIND_HEADER) begin
      fail($sformatf("expected file: no segment header at record %0d", record_index));
      seg_flags = SEG_IGNORE;
      seg_records = 0;
    end else begin
      seg_records = int'(head[31:0]);
      seg_max_leading = int'(head[63:32]);
      seg_min_count = int'(head[95:64]);
      seg_flags = int'(head[127:96]);
      record_index++;
    end
    seg_number++;
    seg_compared = 0;
    seg_leading = 0;
    seg_aligned = 0;
    seg_after = 0;
  endtask

  task automatic close_segment();
    if ((seg_flags & SEG_IGNORE) == 0) begin
      if (seg_compared < seg_records) begin
        if ((seg_flags & SEG_PREFIX) == 0 || seg_compared < seg_min_count) begin
          fail($sformatf("segment %0d: %0d of %0d symbols received (%0d needed), %0d leading empty",
                         seg_number, seg_compared, seg_records,
                         (seg_flags & SEG_PREFIX) != 0 ? seg_min_count : seg_records, seg_leading));
          link_clean = 0;
        end
      end
      $display("BENCH segment %0d: %0d of %0d symbols compared after %0d leading empty, %0d all zero after",
               seg_number, seg_compared, seg_records, seg_leading, seg_after);
    end
    while (int'(expected[record_index][279:272]) inside {KIND_EXACT, KIND_LOW, KIND_HIGH, KIND_ZEROS})
      record_index++;
    zeros_left = 0;
  endtask

  task automatic take_symbol(input logic [255:0] seen);
    logic [279:0] rec;
    logic [255:0] low;
    logic [255:0] high;
    bit exact;
    bit zero;
    int want;
    symbols_seen++;
    if (seg_number < 0 || (seg_flags & SEG_IGNORE) != 0) return;
    zero = seen == '0;
    if (!seg_aligned) begin
      if (zero) begin
        seg_leading++;
        if (seg_leading == seg_max_leading + 1) begin
          fail($sformatf("segment %0d: more than %0d empty symbols before the first event", seg_number, seg_max_leading));
          link_clean = 0;
        end
        return;
      end
      seg_aligned = 1;
    end
    if (seg_compared >= seg_records) begin
      seg_after++;
      if (!zero) begin
        fail($sformatf("segment %0d: symbol %0d after the last expected one is not empty:%s",
                       seg_number, seg_compared + seg_after, metrics_text(seen)), 1);
        link_clean = 0;
      end
      return;
    end
    rec = expected[record_index];
    want = int'(rec[271:264]);
    if (int'(rec[279:272]) == KIND_ZEROS) begin
      // a run of empty symbols in one record
      if (zeros_left == 0) zeros_left = int'(rec[31:0]);
      zeros_left--;
      if (zeros_left == 0) record_index++;
      exact = 1;
      low = '0;
      high = '0;
    end else begin
      exact = int'(rec[279:272]) == KIND_EXACT;
      low = rec[255:0];
      high = exact ? rec[255:0] : expected[record_index + 1][255:0];
      record_index += exact ? 1 : 2;
    end
    seg_compared++;
    if ((seg_flags & SEG_STALL) != 0 && zero) begin
      if (high != '0) substituted++;
      return;
    end
    for (int i = 0; i < 16; i++)
      if (seen[16*i +: 16] < low[16*i +: 16] || seen[16*i +: 16] > high[16*i +: 16]) begin
        if (exact)
          fail($sformatf("segment %0d symbol %0d: expected%s, seen%s", seg_number, seg_compared - 1,
                         metrics_text(low), metrics_text(seen)), 1);
        else
          fail($sformatf("segment %0d symbol %0d: expected from%s to%s, seen%s", seg_number, seg_compared - 1,
                         metrics_text(low), metrics_text(high), metrics_text(seen)), 1);
        link_clean = 0;
        break;
      end
    if (want != 255 && decision_of(seen) != want) begin
      fail($sformatf("segment %0d symbol %0d: decision %0d, expected %0d", seg_number, seg_compared - 1,
                     decision_of(seen), want), 1);
      link_clean = 0;
    end
  endtask

  // register bus
  logic [31:0] last_rdata;
  bit last_error;
  bit last_done;
  bit write_error = 0;
  bit launched = 0;
  int apb_reset_cycles = 0;

  always @(negedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_cycles++;
      if (apb_reset_cycles > 6 && apb_pready) fail("apb_pready high during the APB reset");
    end else apb_reset_cycles = 0;
  end

  // drives at the falling edge and samples at the rising edge; gives up when the APB reset comes
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err, output bit done);
    int waits = 0;
    done = 0;
    err = 0;
    rdata = '0;
    @(negedge apb_pclk);
    if (!apb_presetn) return;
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
      if (!apb_presetn) break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        done = 1;
        break;
      end
      waits++;
      if (waits == 2000) begin
        fail($sformatf("APB access to 0x%03h got no ready", addr));
        break;
      end
    end
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_checked(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input int resp);
    apb_access(write, addr, wdata, last_rdata, last_error, last_done);
    if (!last_done) fail($sformatf("APB access to 0x%03h did not complete", addr));
    else if (resp == RESP_OK && last_error) fail($sformatf("APB %s 0x%03h ended with apb_pslverr", write ? "write" : "read", addr));
    else if (resp == RESP_ERROR && !last_error) fail($sformatf("APB %s 0x%03h should end with apb_pslverr", write ? "write" : "read", addr));
  endtask

  // script
  bit finished = 0;
  bit segment_complete = 0;
  real watchdog_ns = 0.0;

  initial begin
    logic [159:0] step;
    int code;
    int flags;
    logic [31:0] a, b, c, d;
    logic [31:0] value;
    logic [31:0] low, high, field;
    int width;
    #0.01;
    if (int'(script[0][159:152]) != OP_WATCHDOG) begin
      $display("BENCH FAIL no script for test '%s'", test);
      $finish;
    end
    for (int pc = 0; pc < SCRIPT_MAX && !finished; pc++) begin
      step = script[pc];
      code = int'(step[159:152]);
      flags = int'(step[151:128]);
      a = step[127:96];
      b = step[95:64];
      c = step[63:32];
      d = step[31:0];
      case (code)
        OP_WATCHDOG: begin
          watchdog_ns = real'(a);
          fork
            begin
              #(watchdog_ns);
              if (!finished) begin
                $display("BENCH MISMATCH watchdog: the run did not end by %0.0f ns (script step %0d)", watchdog_ns, pc);
                $display("BENCH FAIL test=%s", test);
                $finish;
              end
            end
          join_none
        end
        OP_WAIT: begin
          if ($realtime > real'(a) + 0.5)
            fail($sformatf("script step %0d planned for %0d ns ran late", pc, a));
          else
            #(real'(a) - $realtime);
        end
        OP_WRITE: begin
          apb_checked(1'b1, a[11:0], b, flags & 3);
          write_error = last_error;
        end
        OP_READ: begin
          apb_checked(1'b0, a[11:0], 32'h0, flags & 3);
          value = ((flags & 16) != 0 && write_error) ? d : b;
          if (last_done && !last_error && (last_rdata & c) != (value & c))
            fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", a[11:0],
                           last_rdata, value, c));
        end
        OP_RANGE: begin
          apb_checked(1'b0, a[11:0], 32'h0, RESP_OK);
          width = ((flags >> 5) & 31) + 1;
          field = (last_rdata >> (flags & 31)) & ((width == 32) ? 32'hFFFF_FFFF : ((32'h1 << width) - 1));
          low = b;
          high = c;
          if ((flags & 2048) != 0) begin
            if (((field - low) & ((32'h1 << width) - 1)) > ((high - low) & ((32'h1 << width) - 1)))
              fail($sformatf("register 0x%03h field %0d from 0x%0h to 0x%0h (modular), seen 0x%0h", a[11:0],
                             flags & 31, low, high, field));
          end else if ((flags & 1024) != 0) begin
            if (width < 32 && field[width-1]) field = field | ~((32'h1 << width) - 1);
            if ($signed(field) < $signed(low) || $signed(field) > $signed(high))
              fail($sformatf("register 0x%03h field %0d from %0d to %0d, seen %0d", a[11:0], flags & 31,
                             $signed(low), $signed(high), $signed(field)));
          end else if (field < low || field > high)
            fail($sformatf("register 0x%03h field %0d from %0d to %0d, seen %0d", a[11:0], flags & 31, low, high, field));
        end
        OP_RESET: begin
          if ((flags & 1) != 0) core_rst_n = flags[8];
          if ((flags & 2) != 0) tag_rst_n = flags[8];
          if ((flags & 4) != 0) apb_presetn = flags[8];
        end
        OP_READY: begin
          ready_mode = flags;
          ready_threshold = int'(b);
          if (c != 0) ready_lfsr = c[15:0];
        end
        OP_SEGMENT: begin
          if (seg_number >= 0) close_segment();
          open_segment();
        end
        OP_IDLE: idle_window = flags[0];
        OP_DROPS: if ((flags & 2) != 0) substituted = 0;
        else begin
          apb_checked(1'b0, SYMBOLS_DROPPED, 32'h0, RESP_OK);
          if (last_done && int'(last_rdata[15:0]) != substituted)
            fail($sformatf("SYMBOLS_DROPPED is %0d, %0d symbols came out all zero in place of nonzero ones",
                           last_rdata[15:0], substituted));
          else if (last_done)
            $display("BENCH %0d symbols dropped, each seen as an all-zero symbol", substituted);
          if ((flags & 1) != 0) begin
            apb_checked(1'b1, SYMBOLS_DROPPED, 32'hFFFF_FFFF, RESP_OK);
            substituted = 0;
          end
        end
        OP_FIGURE: begin
          if (events_driven != int'(c))
            fail($sformatf("%0d events driven, the file holds %0d", events_driven, c));
          else if (errors == 0 && link_clean && segment_complete && last_event_core > first_event_core)
            $display("FIGURE sustained_events_per_kcycle %0d",
                     longint'(c) * 1000 / (last_event_core - first_event_core));
        end
        OP_LAUNCH: begin
          launched = 1;
          fork
            begin
              logic [31:0] rd;
              bit er, dn;
              apb_access(flags[0], a[11:0], b, rd, er, dn);
              launched = 0;
            end
          join_none
        end
        OP_SETTLE: wait (!launched);
        OP_COMPLETE: begin
          segment_complete = seg_compared >= seg_records;
          if (!segment_complete) begin
            fail($sformatf("segment %0d: %0d of %0d symbols received %0d ns after the last event", seg_number,
                           seg_compared, seg_records, a));
            link_clean = 0;
          end
        end
        OP_CLOCK: core_half = (b == 0) ? core_nominal / 2.0 : real'(b) / 2000.0;
        OP_END: begin
          if (seg_number >= 0) close_segment();
          if (int'(expected[record_index][279:272]) != KIND_END)
            fail($sformatf("the run ended before all %0d expected segments were compared", seg_number + 2));
          $display("BENCH %0d symbols seen, %0d events driven", symbols_seen, events_driven);
          finished = 1;
          if (errors == 0) begin
            $display("BENCH test=%s passed", test);
            $display("BENCH PASS");
          end else begin
            $display("BENCH test=%s failed with %0d mismatches", test, errors);
            $display("BENCH FAIL");
          end
          $finish;
        end
        default: begin
          fail($sformatf("script step %0d has the unknown code %0d", pc, code));
          finished = 1;
          $display("BENCH FAIL test=%s", test);
          $finish;
        end
      endcase
    end
  end

endmodule
