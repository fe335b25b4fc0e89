// Free flash-page FIFO written on hclk and read on clk, with Gray-coded pointers.
module esu_free_fifo (
  // WRITE SIDE
  input  logic        hclk,
  input  logic        hrst_n,
  input  logic        core_reset,      // hclk view of the core reset
  input  logic        push,
  input  logic [31:0] push_page,
  output logic [3:0]  level,
  output logic        full,

  // READ SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ahb_reset,       // clk view of the AHB reset
  output logic        fifo_valid,
  output logic [31:0] fifo_page,
  input  logic        fifo_pop
);

  logic        write_clear;
  logic        write_sync_rst_n;
  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_hclk;
  logic [3:0]  read_pointer_hclk;
  logic [31:0] storage [8];

  logic        read_clear;
  logic        read_sync_rst_n;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_clk;
  logic        empty;

  // WRITE POINTER
  assign write_clear = !hrst_n || core_reset;
  assign write_sync_rst_n = !write_clear;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge hclk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (push) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge hclk) begin
    if (push) begin
      storage[write_pointer[2:0]] <= push_page;
    end
  end

  // FILL LEVEL
  esu_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk(hclk),
    .rst_n(write_sync_rst_n),
    .d(read_gray),
    .q(read_gray_hclk)
  );

  assign read_pointer_hclk[3] = read_gray_hclk[3];
  assign read_pointer_hclk[2] = read_pointer_hclk[3] ^ read_gray_hclk[2];
  assign read_pointer_hclk[1] = read_pointer_hclk[2] ^ read_gray_hclk[1];
  assign read_pointer_hclk[0] = read_pointer_hclk[1] ^ read_gray_hclk[0];

  // The pointers of a flushed FIFO may disagree for a few cycles, so the level reads 0 then.
  assign level = write_clear ? 4'd0 : write_pointer - read_pointer_hclk;
  assign full = write_clear || level[3];

  // READ POINTER
  assign read_clear = !rst_n || ahb_reset;
  assign read_sync_rst_n = !read_clear;
  assign read_pointer_next = read_pointer + 4'd1;

  esu_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk(clk),
    .rst_n(read_sync_rst_n),
    .d(write_gray),
    .q(write_gray_clk)
  );

  assign empty = read_gray == write_gray_clk;

  always_ff @(posedge clk) begin
    if (read_clear) begin
      read_pointer <= '0;
      read_gray <= '0;
      fifo_valid <= 1'b0;
    end else if (fifo_pop && fifo_valid) begin
      read_pointer <= read_pointer_next;
      read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      fifo_valid <= 1'b0;
    end else if (!fifo_valid && !empty) begin
      fifo_valid <= 1'b1;
    end
  end

  // HEAD REGISTER
  // The entry is stable here because its write preceded the pointer that made it visible.
  always_ff @(posedge clk) begin
    if (read_clear) begin
      fifo_page <= '0;
    end else if (!fifo_valid && !empty) begin
      fifo_page <= storage[read_pointer[2:0]];
    end
  end

endmodule
