// Control port: framing, clock-crossing FIFOs, decoder, registers and status.
// Requests cross from fabric_clk to clk and responses back in two 16-word FIFOs.
// The fabric side keeps packet framing across a compute reset, and the clk side
// decodes one request at a time against the register file and the engine.
module bfe_control #(
  parameter int         LANES    = 8,
  parameter logic [7:0] REVISION = 8'd2
) (
  input  logic         clk,
  input  logic         fabric_clk,
  input  logic         clk_link_reset,
  input  logic         clk_reset,
  input  logic         fabric_reset,
  input  logic         fabric_link_reset,
  input  logic         fabric_compute_reset,
  input  logic [1:0]   fabric_running,
  input  logic         scan_enable,

  // control link, fabric_clk
  input  logic [31:0]  ctl_in_data,
  input  logic         ctl_in_valid,
  input  logic         ctl_in_last,
  output logic         ctl_in_ready,
  output logic [31:0]  ctl_out_data,
  output logic         ctl_out_valid,
  output logic         ctl_out_last,
  input  logic         ctl_out_ready,

  // engine requests
  output logic         codebook_write_request,
  output logic [9:0]   codebook_write_address,
  output logic [127:0] codebook_write_data,
  input  logic         codebook_write_done,
  output logic         shift_write,
  output logic [6:0]   shift_write_config,
  output logic [3:0]   shift_write_value,
  output logic         push_request,
  output logic [27:0]  push_command,
  input  logic         push_done,
  input  logic         push_refused,
  output logic         ssb_read_request,
  output logic [5:0]   ssb_read_index,
  input  logic         ssb_read_done,
  input  logic [21:0]  ssb_read_data,
  output logic         ssb_clear,

  // configuration
  output logic [10:0]  sym_periods,
  output logic [10:0]  sym_long_periods,
  output logic [6:0]   half_subframe_syms,
  output logic [10:0]  frame_syms,
  output logic         ssb_enable,
  output logic [2:0]   ssb_pol0,
  output logic [2:0]   ssb_pol1,
  output logic [1:0]   ssb_nid2,
  output logic [3:0]   ssb_alpha,
  output logic [15:0]  ssb_offset,

  // engine state and events
  input  logic         locked,
  input  logic         frame_parity,
  input  logic [10:0]  current_symbol,
  input  logic         state_forward,
  input  logic         state_direction,
  input  logic         ssb_window_open,
  input  logic [6:0]   queue_count,
  input  logic         strobe_error,
  input  logic         donor_pattern_error,
  input  logic         access_pattern_error,
  input  logic         command_late,
  input  logic         ssb_window_overlap,
  input  logic         saturation
);

  logic        fabric_request_valid;
  logic        fabric_request_ready;
  logic [32:0] fabric_request_data;
  logic        fabric_response_valid;
  logic        fabric_response_ready;
  logic [32:0] fabric_response_data;

  logic        request_valid;
  logic        request_ready;
  logic [32:0] request_data;
  logic        response_valid;
  logic        response_ready;
  logic [32:0] response_data;

  logic [1:0]  fabric_running_seen;
  logic        request_read_reset;

  logic        register_write;
  logic [3:0]  register_address;
  logic [19:0] register_write_data;
  logic [31:0] register_read_data;
  logic        status_capture;
  logic [31:0] status_word;

  // fabric framing
  bfe_ctl_framer u_framer (
    .fabric_clk           (fabric_clk),
    .fabric_reset         (fabric_reset),
    .fabric_link_reset    (fabric_link_reset),
    .fabric_compute_reset (fabric_compute_reset),
    .ctl_in_data          (ctl_in_data),
    .ctl_in_valid         (ctl_in_valid),
    .ctl_in_last          (ctl_in_last),
    .ctl_in_ready         (ctl_in_ready),
    .ctl_out_data         (ctl_out_data),
    .ctl_out_valid        (ctl_out_valid),
    .ctl_out_last         (ctl_out_last),
    .ctl_out_ready        (ctl_out_ready),
    .request_valid        (fabric_request_valid),
    .request_ready        (fabric_request_ready),
    .request_data         (fabric_request_data),
    .response_valid       (fabric_response_valid),
    .response_ready       (fabric_response_ready),
    .response_data        (fabric_response_data)
  );

  // request FIFO read side reset
  // The clk side enters and leaves a link reset before the fabric side, so the
  // read side would otherwise leave reset while the write side still holds words
  // written before its own reset, and read them. It stays in reset until both
  // fabric reset synchronizers show their domain running again. A pin clears its
  // running flag at once, which shows on clk within four edges, and the clk side's
  // own reset lasts from the second edge after the pin falls to the fifth after it
  // rises. The two overlap, so a flag left by an earlier reset of either domain is
  // never taken for the end of this one, whatever the pulse width.
  bfe_sync #(.WIDTH(2), .STAGES(3)) u_fabric_running_sync (
    .clk      (clk),
    .async_in (fabric_running),
    .sync_out (fabric_running_seen)
  );

  assign request_read_reset = clk_link_reset | ~&fabric_running_seen;

  // clock crossings
  bfe_async_fifo #(
    .WIDTH             (33),
    .WRITE_SYNC_STAGES (2),
    .READ_SYNC_STAGES  (3)
  ) u_request_fifo (
    .write_clk   (fabric_clk),
    .scan_enable (scan_enable),
    .write_reset (fabric_link_reset),
    .write_valid (fabric_request_valid),
    .write_ready (fabric_request_ready),
    .write_data  (fabric_request_data),
    .read_clk    (clk),
    .read_reset  (request_read_reset),
    .read_valid  (request_valid),
    .read_ready  (request_ready),
    .read_data   (request_data)
  );

  bfe_async_fifo #(
    .WIDTH             (33),
    .WRITE_SYNC_STAGES (3),
    .READ_SYNC_STAGES  (2)
  ) u_response_fifo (
    .write_clk   (clk),
    .scan_enable (scan_enable),
    .write_reset (clk_link_reset),
    .write_valid (response_valid),
    .write_ready (response_ready),
    .write_data  (response_data),
    .read_clk    (fabric_clk),
    .read_reset  (fabric_link_reset),
    .read_valid  (fabric_response_valid),
    .read_ready  (fabric_response_ready),
    .read_data   (fabric_response_data)
  );

  // decoder
  bfe_ctl_decoder u_decoder (
    .clk                    (clk),
    .reset                  (clk_link_reset),
    .request_valid          (request_valid),
    .request_ready          (request_ready),
    .request_data           (request_data),
    .response_valid         (response_valid),
    .response_ready         (response_ready),
    .response_data          (response_data),
    .frame_syms             (frame_syms),
    .register_write         (register_write),
    .register_address       (register_address),
    .register_write_data    (register_write_data),
    .register_read_data     (register_read_data),
    .status_capture         (status_capture),
    .status_word            (status_word),
    .codebook_write_request (codebook_write_request),
    .codebook_write_address (codebook_write_address),
    .codebook_write_data    (codebook_write_data),
    .codebook_write_done    (codebook_write_done),
    .shift_write            (shift_write),
    .shift_write_config     (shift_write_config),
    .shift_write_value      (shift_write_value),
    .push_request           (push_request),
    .push_command           (push_command),
    .push_done              (push_done),
    .push_refused           (push_refused),
    .ssb_read_request       (ssb_read_request),
    .ssb_read_index         (ssb_read_index),
    .ssb_read_done          (ssb_read_done),
    .ssb_read_data          (ssb_read_data)
  );

  // registers and status
  bfe_registers #(.LANES(LANES), .REVISION(REVISION)) u_registers (
    .clk                (clk),
    .reset              (clk_reset),
    .scan_enable        (scan_enable),
    .write              (register_write),
    .address            (register_address),
    .write_data         (register_write_data),
    .read_data          (register_read_data),
    .locked             (locked),
    .frame_parity       (frame_parity),
    .current_symbol     (current_symbol),
    .sym_periods        (sym_periods),
    .sym_long_periods   (sym_long_periods),
    .half_subframe_syms (half_subframe_syms),
    .frame_syms         (frame_syms),
    .ssb_enable         (ssb_enable),
    .ssb_pol0           (ssb_pol0),
    .ssb_pol1           (ssb_pol1),
    .ssb_nid2           (ssb_nid2),
    .ssb_alpha          (ssb_alpha),
    .ssb_offset         (ssb_offset),
    .ssb_clear          (ssb_clear)
  );

  bfe_status u_status (
    .clk                  (clk),
    .reset                (clk_reset),
    .locked               (locked),
    .frame_parity         (frame_parity),
    .state_forward        (state_forward),
    .state_direction      (state_direction),
    .ssb_window_open      (ssb_window_open),
    .queue_count          (queue_count),
    .strobe_error         (strobe_error),
    .donor_pattern_error  (donor_pattern_error),
    .access_pattern_error (access_pattern_error),
    .command_late         (command_late),
    .ssb_window_overlap   (ssb_window_overlap),
    .saturation           (saturation),
    .capture              (status_capture),
    .status_word          (status_word)
  );

endmodule
