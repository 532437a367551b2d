module flop_fifo (
  input  logic        write_clk,
  input  logic        write_reset,
  input  logic        write_allowed,
  input  logic        write_valid,
  input  logic [49:0] write_data,
  input  logic        core_clk,
  input  logic        read_clk,
  input  logic        read_reset,
  input  logic        flush,
  output logic        pending,
  output logic        read_valid,
  output logic [49:0] read_data,
  output logic        overflow
);

  logic [49:0] memory [16];
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_in_write;
  logic        full;
  logic        write_overflow;
  logic [4:0]  read_binary;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_in_read;
  logic [4:0]  read_target;
  logic [4:0]  write_binary_next;
  logic [4:0]  read_binary_next;

  // write side
  sync_bits #(.WIDTH(5)) u_read_pointer_sync (
    .clk(write_clk),
    .reset(write_reset),
    .data_in(read_gray),
    .data_out(read_gray_in_write)
  );

  assign full = (write_gray == {~read_gray_in_write[4:3], read_gray_in_write[2:0]});
  assign write_binary_next = write_binary + 5'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_valid && !full) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_valid && !full) begin
      memory[write_binary[3:0]] <= write_data;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_reset || !write_allowed) begin
      write_overflow <= 1'b0;
    end else if (write_valid && full) begin
      write_overflow <= 1'b1;
    end
  end

  // read side
  sync_bits #(.WIDTH(5)) u_write_pointer_sync (
    .clk(core_clk),
    .reset(read_reset),
    .data_in(write_gray),
    .data_out(write_gray_in_read)
  );

  sync_bits #(.WIDTH(1)) u_overflow_sync (
    .clk(core_clk),
    .reset(read_reset),
    .data_in(write_overflow),
    .data_out(overflow)
  );

  assign pending = (read_gray != write_gray_in_read);
  assign read_valid = pending && !flush;
  assign read_data = memory[read_binary[3:0]];

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_target[i] = ^(write_gray_in_read >> i);
    end
  end

  assign read_binary_next = flush ? read_target : read_binary + {4'd0, pending};

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
