// SSB detector: beam power of the donor cell's SSBs, averaged by SSB index.
// The sample path (mixer, decimator, history and correlator) runs on a clock
// that is gated off while the detector is disabled. The window logic, the
// averages and the read port stay on clk, so the control path can read and
// clear the averages at any time.
module bfe_ssb (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic        ssb_enable,
  input  logic [2:0]  ssb_pol0,
  input  logic [2:0]  ssb_pol1,
  input  logic [1:0]  ssb_nid2,
  input  logic [3:0]  ssb_alpha,
  input  logic [15:0] ssb_offset,
  input  logic        locked,
  input  logic [23:0] donor_sample,
  input  logic [3:0]  donor_sample_slot,
  input  logic        donor_sample_valid,
  input  logic        period_start,
  input  logic        symbol_start,
  input  logic        frame_start,
  input  logic        ssb_open,
  input  logic [5:0]  ssb_index,
  input  logic        ssb_clear,
  input  logic        ssb_read_request,
  input  logic [5:0]  ssb_read_index,
  output logic        ssb_read_done,
  output logic [21:0] ssb_read_data,
  output logic        ssb_window_open,
  output logic        ssb_window_overlap
);

  localparam logic [2:0] DECIMATION_PHASE = 3'd5;

  logic        gated_clk;
  logic        period;
  logic        enable_last;
  logic        enable_rise;
  logic [2:0]  decimation_phase;
  logic        running;

  logic [3:0]  period_cycle;
  logic        period_full;
  logic        flush;
  logic        launch;
  logic        decimation_launch;

  logic        history_write;
  logic [27:0] history_word0;
  logic [27:0] history_word1;
  logic [1:0]  history_nid2;
  logic        power_due;
  logic [20:0] power;

  logic        pending;
  logic [5:0]  pending_index;
  logic [5:0]  window_index;
  logic        window_second;
  logic [20:0] peak;
  logic        deliver;
  logic [20:0] peak_next;
  logic        closing;
  logic        opening;
  logic        still_open;

  bfe_clock_gate u_gate (
    .clk         (clk),
    .enable      (ssb_enable | reset),
    .scan_enable (scan_enable),
    .gated_clk   (gated_clk)
  );

  assign period = period_start & locked;
  assign enable_rise = ssb_enable & ~enable_last;

  // timing on clk
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_last <= 1'b0;
      running <= 1'b0;
      decimation_phase <= '0;
    end else begin
      enable_last <= ssb_enable;
      running <= ssb_enable & (running | period);
      if (period) begin
        decimation_phase <= frame_start ? 3'd0 : decimation_phase + 3'd1;
      end
    end
  end

  // Period length on the gated clock. A period start that ends a period
  // shorter than nine cycles, or the first one after the clock restarts,
  // drops that period and restarts the sample path.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      period_cycle <= '0;
    end else if (period) begin
      period_cycle <= 4'd1;
    end else if (enable_rise) begin
      period_cycle <= '0;
    end else if (period_cycle != 4'd0 && period_cycle != 4'd9) begin
      period_cycle <= period_cycle + 4'd1;
    end
  end

  assign period_full = period_cycle == 4'd9;
  assign launch = period & period_full & ~enable_rise;
  assign decimation_launch = launch & (decimation_phase == DECIMATION_PHASE);
  assign flush = reset | enable_rise | (period & ~launch);

  bfe_ssb_front u_front (
    .clk                (gated_clk),
    .flush              (flush),
    .period             (period),
    .launch             (launch),
    .decimation_launch  (decimation_launch),
    .ssb_pol0           (ssb_pol0),
    .ssb_pol1           (ssb_pol1),
    .ssb_nid2           (ssb_nid2),
    .ssb_offset         (ssb_offset),
    .donor_sample       (donor_sample),
    .donor_sample_slot  (donor_sample_slot),
    .donor_sample_valid (donor_sample_valid),
    .history_write      (history_write),
    .history_word0      (history_word0),
    .history_word1      (history_word1),
    .history_nid2       (history_nid2)
  );

  bfe_ssb_correlator u_correlator (
    .clk               (gated_clk),
    .test_mode         (test_mode),
    .flush             (flush),
    .period            (period),
    .decimation_launch (decimation_launch),
    .history_write     (history_write),
    .history_word0     (history_word0),
    .history_word1     (history_word1),
    .history_nid2      (history_nid2),
    .power_due         (power_due),
    .power             (power)
  );

  // window
  assign deliver = period & power_due & ssb_enable & ~enable_rise;
  assign peak_next = (ssb_window_open & deliver & (power > peak)) ? power : peak;
  assign closing = period & ssb_enable & ssb_window_open & symbol_start & window_second;
  assign still_open = ssb_window_open & ~closing;
  assign opening = period & ssb_enable & pending & ~still_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      ssb_window_open <= 1'b0;
      ssb_window_overlap <= 1'b0;
    end else if (!ssb_enable) begin
      pending <= 1'b0;
      ssb_window_open <= 1'b0;
      ssb_window_overlap <= 1'b0;
    end else begin
      ssb_window_overlap <= period & pending & still_open;
      if (ssb_open & running) begin
        pending <= 1'b1;
      end else if (period) begin
        pending <= 1'b0;
      end
      if (opening) begin
        ssb_window_open <= 1'b1;
      end else if (closing) begin
        ssb_window_open <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ssb_open) begin
      pending_index <= ssb_index;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      window_index <= pending_index;
      window_second <= 1'b0;
      peak <= '0;
    end else if (period) begin
      peak <= peak_next;
      if (ssb_window_open & symbol_start) begin
        window_second <= 1'b1;
      end
    end
  end

  bfe_ssb_average u_average (
    .clk              (clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .update           (closing),
    .update_index     (window_index),
    .update_peak      (peak_next),
    .update_alpha     (ssb_alpha),
    .ssb_clear        (ssb_clear),
    .ssb_read_request (ssb_read_request),
    .ssb_read_index   (ssb_read_index),
    .ssb_read_done    (ssb_read_done),
    .ssb_read_data    (ssb_read_data)
  );

endmodule
