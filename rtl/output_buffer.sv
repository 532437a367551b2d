module output_buffer (
    input  logic         clk,
    input  logic         reset,
    input  logic         symbol_valid,
    input  logic [255:0] symbol_metrics,
    output logic         symbol_ready,
    output logic         symbol_dropped,
    output logic         position_lost,
    output logic         busy,
    output logic         dec_valid,
    input  logic         dec_ready,
    output logic         dec_last,
    output logic [63:0]  dec_data
);

  localparam logic [2:0] GAP_DEPTH = 3'd4;
  localparam logic [2:0] LINK_CREDITS = 3'd4;
  localparam logic [15:0] GAP_LIMIT = 16'hFFFF;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return (slot == 2'd2) ? 2'd0 : slot + 2'd1;
  endfunction

  // ring pointers, in symbols with one wrap bit
  logic [7:0]   write_count;
  logic [7:0]   commit_count;
  logic [7:0]   read_count;

  logic         input_busy;
  logic [1:0]   input_beat;
  logic [6:0]   input_place;
  logic [255:0] input_data;
  logic         accept;
  logic         buffer_full;
  logic         store;
  logic         drop;

  logic [15:0]  gap_length;
  logic         gap_lost;
  logic [2:0]   gap_entries;
  logic [1:0]   gap_head;
  logic [1:0]   gap_tail;
  logic [6:0]   gap_place [4];
  logic [15:0]  gap_extra [4];
  logic [15:0]  zeros_sent;
  logic         gap_close;
  logic         gap_push;
  logic         gap_step;
  logic         gap_pop;
  logic         gap_overflow;
  logic         gap_rejected;

  logic [1:0]   read_beat;
  logic [2:0]   beats_outstanding;
  logic         transfer_seen;
  logic         zero_pending;
  logic         data_pending;
  logic         credit_free;
  logic         issue;
  logic         read_enable;
  logic [8:0]   read_address;

  logic         access_valid;
  logic         access_zero;
  logic         access_last;
  logic         pin_valid;
  logic         pin_zero;
  logic         pin_last;
  logic [31:0]  read_low;
  logic [31:0]  read_high;
  logic [31:0]  pin_low;
  logic [31:0]  pin_high;
  logic [64:0]  pin_word;

  logic [64:0]  slot_word [3];
  logic [1:0]   slot_write;
  logic [1:0]   slot_read_lag;
  logic [1:0]   slot_count_lag;
  logic         slot_popped;
  logic [1:0]   slot_read;
  logic [1:0]   slot_count;
  logic         source_valid;
  logic [64:0]  source_word;
  logic         output_load;

  // input stage
  assign symbol_ready = !input_busy || input_beat == 2'd3;
  assign accept = symbol_valid && symbol_ready;
  assign buffer_full = write_count[7] != read_count[7] && write_count[6:0] == read_count[6:0];
  assign store = accept && !buffer_full;
  assign drop = accept && buffer_full;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_busy <= 1'b0;
      input_beat <= 2'd0;
      input_place <= 7'd0;
      write_count <= 8'd0;
      commit_count <= 8'd0;
    end else begin
      if (store) begin
        input_busy <= 1'b1;
        input_beat <= 2'd0;
        input_place <= write_count[6:0];
        write_count <= write_count + 8'd1;
      end else if (input_busy) begin
        input_busy <= input_beat != 2'd3;
        input_beat <= input_beat + 2'd1;
      end
      if (input_busy && input_beat == 2'd3)
        commit_count <= commit_count + 8'd1;
    end
  end

  // beat 0 is always in the low 64 bits, so the write data comes straight from flops
  always_ff @(posedge clk) begin
    if (store)
      input_data <= symbol_metrics;
    else if (input_busy)
      input_data[191:0] <= input_data[255:64];
  end

  // gap tracking
  assign gap_close = store && gap_length != 16'd0 && !gap_lost;
  assign gap_push = gap_close && gap_entries != GAP_DEPTH;
  assign gap_rejected = gap_close && gap_entries == GAP_DEPTH;
  assign gap_overflow = drop && !gap_lost && gap_length == GAP_LIMIT;

  always_ff @(posedge clk) begin
    if (reset) begin
      gap_length <= 16'd0;
      gap_lost <= 1'b0;
    end else if (store) begin
      gap_length <= 16'd0;
      gap_lost <= 1'b0;
    end else if (gap_overflow) begin
      gap_lost <= 1'b1;
    end else if (drop && !gap_lost) begin
      gap_length <= gap_length + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      symbol_dropped <= 1'b0;
      position_lost <= 1'b0;
    end else begin
      symbol_dropped <= drop;
      position_lost <= gap_overflow || gap_rejected;
    end
  end

  // gap queue, each entry holding its place and its length minus one
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_entries <= 3'd0;
      gap_head <= 2'd0;
      gap_tail <= 2'd0;
      zeros_sent <= 16'd0;
    end else begin
      gap_entries <= gap_entries + {2'd0, gap_push} - {2'd0, gap_pop};
      if (gap_push)
        gap_tail <= gap_tail + 2'd1;
      if (gap_pop)
        gap_head <= gap_head + 2'd1;
      if (gap_pop)
        zeros_sent <= 16'd0;
      else if (gap_step)
        zeros_sent <= zeros_sent + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (gap_push) begin
      gap_place[gap_tail] <= write_count[6:0];
      gap_extra[gap_tail] <= gap_length - 16'd1;
    end
  end

  // read issue
  // The queue head is only compared with the read place, never passed by it: a gap is queued
  // before its symbol is committed, and the seven-bit place is unique while the ring is not full.
  assign zero_pending = gap_entries != 3'd0 && gap_place[gap_head] == read_count[6:0];
  assign data_pending = commit_count != read_count;
  assign credit_free = beats_outstanding != LINK_CREDITS || transfer_seen;
  assign issue = credit_free && (zero_pending || data_pending);
  assign read_enable = issue && !zero_pending;
  assign read_address = {read_count[6:0], read_beat};
  assign gap_step = issue && zero_pending && read_beat == 2'd3;
  assign gap_pop = gap_step && zeros_sent == gap_extra[gap_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      read_beat <= 2'd0;
      read_count <= 8'd0;
      beats_outstanding <= 3'd0;
      transfer_seen <= 1'b0;
    end else begin
      if (issue)
        read_beat <= read_beat + 2'd1;
      if (read_enable && read_beat == 2'd3)
        read_count <= read_count + 8'd1;
      beats_outstanding <= beats_outstanding + {2'd0, issue} - {2'd0, transfer_seen};
      transfer_seen <= dec_valid && dec_ready;
    end
  end

  // sram ring
  sram_512x32 u_sram_low (
      .clk(clk),
      .write_enable(input_busy),
      .write_address({input_place, input_beat}),
      .write_data(input_data[31:0]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_low)
  );

  sram_512x32 u_sram_high (
      .clk(clk),
      .write_enable(input_busy),
      .write_address({input_place, input_beat}),
      .write_data(input_data[63:32]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_high)
  );

  // read pipeline
  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
      pin_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      pin_valid <= access_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_zero <= zero_pending;
    access_last <= read_beat == 2'd3;
    pin_zero <= access_zero;
    pin_last <= access_last;
  end

  // pin flops: the read data arrives after the falling edge, so nothing sits before them
  always_ff @(posedge clk) begin
    pin_low <= read_low;
    pin_high <= read_high;
  end

  assign pin_word = {pin_last, pin_zero ? 64'd0 : {pin_high, pin_low}};

  // link buffer
  // Every beat from the pin flops is written into a slot, also when the output register takes
  // it at once. The pop of the output register is applied one cycle late (slot_popped), so
  // dec_ready reaches only the output register's enable and two flops.
  assign slot_read = slot_popped ? next_slot(slot_read_lag) : slot_read_lag;
  assign slot_count = slot_count_lag - {1'b0, slot_popped};
  assign source_valid = slot_count != 2'd0 || pin_valid;
  always_comb begin
    if (slot_count == 2'd0)
      source_word = pin_word;
    else if (slot_read == 2'd0)
      source_word = slot_word[0];
    else if (slot_read == 2'd1)
      source_word = slot_word[1];
    else
      source_word = slot_word[2];
  end
  assign output_load = !dec_valid || dec_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_write <= 2'd0;
      slot_read_lag <= 2'd0;
      slot_count_lag <= 2'd0;
      slot_popped <= 1'b0;
    end else begin
      if (pin_valid)
        slot_write <= next_slot(slot_write);
      slot_read_lag <= slot_read;
      slot_count_lag <= slot_count + {1'b0, pin_valid};
      slot_popped <= output_load && source_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid)
      slot_word[slot_write] <= pin_word;
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= 64'd0;
    end else if (output_load) begin
      dec_valid <= source_valid;
      if (source_valid) begin
        dec_last <= source_word[64];
        dec_data <= source_word[63:0];
      end
    end
  end

  // An open gap alone needs no clock, it waits in its flops for the next stored symbol. The two
  // pulses keep the clock for one more edge, because their counters run on the free clock.
  assign busy = input_busy || write_count != read_count || gap_entries != 3'd0 ||
                beats_outstanding != 3'd0 || dec_valid || symbol_dropped || position_lost;

  // checks
  logic zero_pending_last;

  always_ff @(posedge clk) begin
    zero_pending_last <= zero_pending;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      link_overflow: assert (!pin_valid || slot_count != 2'd3)
        else $error("link buffer overflow");
      credit_range: assert (beats_outstanding <= LINK_CREDITS)
        else $error("more beats outstanding than link credits");
      ring_range: assert (8'(write_count - read_count) <= 8'd128)
        else $error("output ring holds more than 128 symbols");
      sram_collision: assert (!(read_enable && input_busy && read_address == {input_place, input_beat}))
        else $error("output sram read and written at one address");
      zero_aligned: assert (read_beat == 2'd0 || zero_pending == zero_pending_last)
        else $error("zero symbols started or ended inside a symbol");
    end
  end

endmodule
