// Asynchronous FIFO with Gray-coded pointers.
// The words sit in write-domain flip-flops. The read side loads the word at its
// pointer into an output register only when the synchronized write pointer shows
// it, so that register's enable is the one qualifier of the crossing. Each word has
// its own clock gate, opened by a write to that word.
module bfe_async_fifo #(
  parameter int WIDTH = 33,
  parameter int WRITE_SYNC_STAGES = 2,
  parameter int READ_SYNC_STAGES = 3
) (
  input  logic             write_clk,
  input  logic             scan_enable,
  input  logic             write_reset,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk,
  input  logic             read_reset,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 16;

  logic [DEPTH-1:0][WIDTH-1:0] words_q;
  logic [DEPTH-1:0][WIDTH-1:0] words;
  logic [DEPTH-1:0]            word_clk;

  logic [4:0] write_binary_q;
  logic [4:0] write_gray_q;
  logic [4:0] write_binary_next;
  logic [4:0] read_gray_synced;
  logic       full;
  logic       write_enable;

  logic [4:0] read_binary_q;
  logic [4:0] read_gray_q;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_synced;
  logic       empty;
  logic       load;
  logic       read_valid_q;
  logic [WIDTH-1:0] read_data_q;

  // write side
  bfe_sync #(.WIDTH(5), .STAGES(WRITE_SYNC_STAGES)) u_read_pointer_sync (
    .clk      (write_clk),
    .async_in (read_gray_q),
    .sync_out (read_gray_synced)
  );

  assign full = write_gray_q == {~read_gray_synced[4:3], read_gray_synced[2:0]};
  assign write_ready = ~full & ~write_reset;
  assign write_enable = write_valid & write_ready;
  assign write_binary_next = write_binary_q + 5'd1;

  always_ff @(posedge write_clk) begin
    if (write_reset) begin
      write_binary_q <= '0;
      write_gray_q <= '0;
    end else if (write_enable) begin
      write_binary_q <= write_binary_next;
      write_gray_q <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Word gates have no reset term, because a word is read only after it has been
  // written. The read side takes the words through a copy indexed by constants alone.
  // A variable index into words_q makes lint see the word clocks as multiple drivers.
  for (genvar i = 0; i < DEPTH; i++) begin : g_word
    bfe_clock_gate u_word_gate (
      .clk         (write_clk),
      .enable      (write_enable & (write_binary_q[3:0] == 4'(i))),
      .scan_enable (scan_enable),
      .gated_clk   (word_clk[i])
    );

    always_ff @(posedge word_clk[i]) begin
      words_q[i] <= write_data;
    end

    assign words[i] = words_q[i];
  end

  // read side
  bfe_sync #(.WIDTH(5), .STAGES(READ_SYNC_STAGES)) u_write_pointer_sync (
    .clk      (read_clk),
    .async_in (write_gray_q),
    .sync_out (write_gray_synced)
  );

  assign empty = read_gray_q == write_gray_synced;
  assign load = ~empty & (~read_valid_q | read_ready);
  assign read_binary_next = read_binary_q + 5'd1;

  always_ff @(posedge read_clk) begin
    if (read_reset) begin
      read_binary_q <= '0;
      read_gray_q <= '0;
      read_valid_q <= 1'b0;
      read_data_q <= '0;
    end else if (load) begin
      read_binary_q <= read_binary_next;
      read_gray_q <= read_binary_next ^ (read_binary_next >> 1);
      read_valid_q <= 1'b1;
      read_data_q <= words[read_binary_q[3:0]];
    end else if (read_ready) begin
      read_valid_q <= 1'b0;
    end
  end

  assign read_valid = read_valid_q;
  assign read_data = read_data_q;

endmodule
