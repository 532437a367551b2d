module deskew_fifo (
  input  logic        clk,
  input  logic        clear,
  input  logic        in_valid,
  input  logic [31:0] in_item,
  input  logic [10:0] delay_symbols,
  input  logic [8:0]  delay_units,
  output logic        out_valid,
  output logic        out_marker,
  output logic [30:0] out_position,
  input  logic        out_ready,
  output logic        drop,
  output logic        busy,
  output logic        holds_state
);

  logic [9:0]  write_pointer;
  logic [9:0]  read_pointer;
  logic [8:0]  last_address;
  logic [8:0]  previous_address;
  logic        last_marker;
  logic        spare;
  logic        replace;
  logic        full;
  logic        stored;
  logic        write;
  logic        issue;
  logic        issued_valid;
  logic [31:0] read_data;
  logic [31:0] prefetch [3];
  logic [1:0]  prefetch_write;
  logic [1:0]  prefetch_read;
  logic [1:0]  prefetch_count;
  logic [1:0]  committed;
  logic        pop;
  logic [31:0] head;
  logic [9:0]  units_difference;
  logic        borrow;
  logic [8:0]  moved_units;
  logic [21:0] moved_symbols;
  logic        move_valid;
  logic        move_marker;
  logic [30:0] move_position;
  logic        move_ready;
  logic        take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] position_difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        have_last;

  // write port
  // A marker that follows a stored marker takes its place, since only the later bound counts. While the read
  // side waits for a credit, the stored words then grow by at most two for each event, so the read side, one
  // word a cycle, catches up with the tagger side. The stored marker must have an unread word ahead of it, so
  // that it is never the word being read; spare says that three or more words were stored a cycle earlier,
  // which leaves at least two now and keeps the read pointer off the write side's timing.
  assign stored = (write_pointer != read_pointer);
  assign full = (write_pointer ^ read_pointer) == 10'h200;
  assign replace = in_item[31] && last_marker && spare;
  assign write = in_valid && (!full || replace);
  assign drop = in_valid && full && !in_item[31];

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      last_marker <= 1'b0;
      spare <= 1'b0;
    end else begin
      if (write) begin
        if (!replace) begin
          write_pointer <= write_pointer + 10'd1;
          last_address <= write_pointer[8:0];
          previous_address <= last_address;
        end
        last_marker <= in_item[31];
      end
      spare <= stored && (read_pointer[8:0] != last_address) && (read_pointer[8:0] != previous_address);
    end
  end

  // read port
  // The prefetch entries are the flops at the read pins. An issued read lands one cycle later,
  // so three entries keep one read a cycle going.
  assign committed = prefetch_count + {1'b0, issued_valid};
  assign issue = stored && (committed != 2'd3);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= '0;
      issued_valid <= 1'b0;
    end else begin
      if (issue) begin
        read_pointer <= read_pointer + 10'd1;
      end
      issued_valid <= issue;
    end
  end

  sram_512x32 u_sram (
    .clk(clk),
    .write_enable(write),
    .write_address(replace ? last_address : write_pointer[8:0]),
    .write_data(in_item),
    .read_enable(issue),
    .read_address(read_pointer[8:0]),
    .read_data(read_data)
  );

  // prefetch buffer
  always_comb begin
    case (prefetch_read)
      2'd0: head = prefetch[0];
      2'd1: head = prefetch[1];
      default: head = prefetch[2];
    endcase
  end

  assign pop = (prefetch_count != 2'd0) && move_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
      prefetch_count <= '0;
    end else begin
      if (issued_valid) begin
        prefetch_write <= (prefetch_write == 2'd2) ? 2'd0 : prefetch_write + 2'd1;
      end
      if (pop) begin
        prefetch_read <= (prefetch_read == 2'd2) ? 2'd0 : prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + {1'b0, issued_valid} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (issued_valid) begin
      prefetch[prefetch_write] <= read_data;
    end
  end

  // move to the current delay
  assign units_difference = {1'b0, head[8:0]} - {1'b0, delay_units};
  assign borrow = units_difference[9];
  assign moved_units = borrow ? 9'(units_difference + 10'd320) : units_difference[8:0];
  assign moved_symbols = head[30:9] - {{11{delay_symbols[10]}}, delay_symbols} - {21'd0, borrow};

  assign move_ready = !move_valid || take;

  always_ff @(posedge clk) begin
    if (clear) begin
      move_valid <= 1'b0;
    end else if (move_ready) begin
      move_valid <= pop;
    end
    if (pop) begin
      move_marker <= head[31];
      move_position <= {moved_symbols, moved_units};
    end
  end

  // clamp against the last position sent
  assign take = move_valid && (!out_valid || out_ready);
  assign position_difference = move_position - out_position;

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      have_last <= 1'b0;
    end else if (take) begin
      out_valid <= 1'b1;
      have_last <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
    if (take) begin
      out_marker <= move_marker;
      if (!have_last || !position_difference[30]) begin
        out_position <= move_position;
      end
    end
  end

  assign busy = stored || issued_valid || (prefetch_count != 2'd0) || move_valid || out_valid;
  assign holds_state = busy || have_last;

endmodule
