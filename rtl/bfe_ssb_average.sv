// SSB averages, loaded flags and the read port for the control path.
// A window's update reads the average in the closing cycle, registers it as it
// leaves the macro, forms avg + ((peak - avg) >>> alpha) over the next two
// cycles and writes it back in the fifth, or writes the peak when the index was
// not loaded. Reads wait while
// an update is in progress, so a read that meets an update returns the new value.
module bfe_ssb_average (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_mode,
  input  logic        update,
  input  logic [5:0]  update_index,
  input  logic [20:0] update_peak,
  input  logic [3:0]  update_alpha,
  input  logic        ssb_clear,
  input  logic        ssb_read_request,
  input  logic [5:0]  ssb_read_index,
  output logic        ssb_read_done,
  output logic [21:0] ssb_read_data
);

  logic [63:0] loaded;
  logic [4:1]  update_stage;
  logic [5:0]  index_q;
  logic [20:0] peak_q;
  logic [3:0]  alpha_q;
  logic        was_loaded;
  logic        cleared;
  logic signed [21:0] difference;
  logic [20:0] read_average_q;
  logic [20:0] average_q;
  logic [20:0] blend;

  logic        read_start;
  logic        read_pending;
  logic [5:0]  read_index_q;

  logic        macro_enable;
  logic        macro_write;
  logic [5:0]  macro_address;
  logic [20:0] macro_write_data;
  logic [20:0] macro_read_data;

  // update steps
  always_ff @(posedge clk) begin
    if (reset) begin
      update_stage <= '0;
    end else begin
      update_stage <= {update_stage[3:1], update};
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      index_q <= update_index;
      peak_q <= update_peak;
      alpha_q <= update_alpha;
      was_loaded <= loaded[update_index];
    end
  end

  // A clear from the closing cycle on acts after the update, so it leaves the flag clear.
  always_ff @(posedge clk) begin
    if (update) begin
      cleared <= ssb_clear;
    end else if (ssb_clear) begin
      cleared <= 1'b1;
    end
  end

  // The read data is registered before the subtraction, because the macro's
  // access at the slow corner leaves too little of the period for it.
  always_ff @(posedge clk) begin
    read_average_q <= macro_read_data;
    difference <= $signed({1'b0, peak_q}) - $signed({1'b0, read_average_q});
    average_q <= read_average_q;
    blend <= 21'($signed({1'b0, average_q}) + (difference >>> alpha_q));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded <= '0;
    end else if (ssb_clear) begin
      loaded <= '0;
    end else if (update_stage[4] & ~cleared) begin
      loaded[index_q] <= 1'b1;
    end
  end

  // read port
  assign read_start = ssb_read_request & ~read_pending & ~ssb_read_done & ~update & (update_stage == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      ssb_read_done <= 1'b0;
      ssb_read_data <= '0;
    end else begin
      read_pending <= read_start;
      ssb_read_done <= read_pending;
      if (read_pending) begin
        ssb_read_data <= {loaded[read_index_q], loaded[read_index_q] ? macro_read_data : 21'd0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_index_q <= ssb_read_index;
    end
  end

  // averages macro
  assign macro_write = update_stage[4];
  assign macro_enable = update | macro_write | read_start;
  assign macro_address = update ? update_index : (macro_write ? index_q : ssb_read_index);
  assign macro_write_data = was_loaded ? blend : peak_q;

  bfe_sram_64x21 u_averages (
    .clk        (clk),
    .test_mode  (test_mode),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_write_data),
    .read_data  (macro_read_data)
  );

endmodule
