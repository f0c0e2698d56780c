// Release 1.3 source at ec4bf47, kept to rebuild the base layers
// Status word with live state and sticky event bits
module bfe_status (
  input  logic        clk,
  input  logic        reset,

  input  logic        locked,
  input  logic        frame_parity,
  input  logic        state_forward,
  input  logic        state_direction,
  input  logic        ssb_window_open,
  input  logic [6:0]  queue_count,

  input  logic        strobe_error,
  input  logic        donor_pattern_error,
  input  logic        access_pattern_error,
  input  logic        command_late,
  input  logic        ssb_window_overlap,

  input  logic        capture,
  output logic [31:0] status_word
);

  logic [4:0] events;
  logic [4:0] sticky_q;

  assign events = {ssb_window_overlap, command_late, access_pattern_error, donor_pattern_error, strobe_error};

  // A capture returns the sticky bits and clears them. Events of the capture cycle
  // still set their bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      sticky_q <= '0;
    end else if (capture) begin
      sticky_q <= events;
    end else begin
      sticky_q <= sticky_q | events;
    end
  end

  assign status_word = {9'd0, queue_count, 3'd0, sticky_q, 3'd0, ssb_window_open, state_direction, state_forward, frame_parity, locked};

endmodule
