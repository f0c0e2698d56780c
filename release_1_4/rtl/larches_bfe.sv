// Larches-BFE beam-relay engine
module larches_bfe #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] donor_rx_data,
  input  logic        donor_rx_valid,
  output logic [23:0] donor_tx_data,
  output logic        donor_tx_valid,
  input  logic [23:0] access_rx_data,
  input  logic        access_rx_valid,
  output logic [23:0] access_tx_data,
  output logic        access_tx_valid,
  input  logic        frame_strobe,
  input  logic        fabric_clk,
  input  logic        fabric_rst_n,
  input  logic [31:0] ctl_in_data,
  input  logic        ctl_in_valid,
  input  logic        ctl_in_last,
  output logic        ctl_in_ready,
  output logic [31:0] ctl_out_data,
  output logic        ctl_out_valid,
  output logic        ctl_out_last,
  input  logic        ctl_out_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic clk_reset;
  logic clk_link_reset;
  logic fabric_reset;
  logic fabric_link_reset;
  logic fabric_compute_reset;
  logic [1:0] fabric_running;

  bfe_resets u_resets (
    .clk                  (clk),
    .fabric_clk           (fabric_clk),
    .rst_n                (rst_n),
    .fabric_rst_n         (fabric_rst_n),
    .test_mode            (test_mode),
    .clk_reset            (clk_reset),
    .clk_link_reset       (clk_link_reset),
    .fabric_reset         (fabric_reset),
    .fabric_link_reset    (fabric_link_reset),
    .fabric_compute_reset (fabric_compute_reset),
    .fabric_running       (fabric_running)
  );

  // Control port
  logic         codebook_write_request;
  logic [9:0]   codebook_write_address;
  logic [127:0] codebook_write_data;
  logic         codebook_write_done;
  logic         shift_write;
  logic [6:0]   shift_write_config;
  logic [3:0]   shift_write_value;
  logic         push_request;
  logic [27:0]  push_command;
  logic         push_done;
  logic         push_refused;
  logic         ssb_read_request;
  logic [5:0]   ssb_read_index;
  logic         ssb_read_done;
  logic [21:0]  ssb_read_data;
  logic         ssb_clear;
  logic [10:0]  sym_periods;
  logic [10:0]  sym_long_periods;
  logic [6:0]   half_subframe_syms;
  logic [10:0]  frame_syms;
  logic         ssb_enable;
  logic [2:0]   ssb_pol0;
  logic [2:0]   ssb_pol1;
  logic [1:0]   ssb_nid2;
  logic [3:0]   ssb_alpha;
  logic [15:0]  ssb_offset;
  logic         locked;
  logic         frame_parity;
  logic [10:0]  current_symbol;
  logic         state_forward;
  logic         state_direction;
  logic [6:0]   state_config;
  logic         ssb_window_open;
  logic [6:0]   queue_count;
  logic         strobe_error;
  logic         donor_pattern_error;
  logic         access_pattern_error;
  logic         command_late;
  logic         ssb_window_overlap;
  logic         saturation;

  bfe_control #(
    .LANES (LANES)
  ) u_control (
    .clk                    (clk),
    .fabric_clk             (fabric_clk),
    .clk_link_reset         (clk_link_reset),
    .clk_reset              (clk_reset),
    .fabric_reset           (fabric_reset),
    .fabric_link_reset      (fabric_link_reset),
    .fabric_compute_reset   (fabric_compute_reset),
    .fabric_running         (fabric_running),
    .scan_enable            (scan_en),
    .ctl_in_data            (ctl_in_data),
    .ctl_in_valid           (ctl_in_valid),
    .ctl_in_last            (ctl_in_last),
    .ctl_in_ready           (ctl_in_ready),
    .ctl_out_data           (ctl_out_data),
    .ctl_out_valid          (ctl_out_valid),
    .ctl_out_last           (ctl_out_last),
    .ctl_out_ready          (ctl_out_ready),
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
    .ssb_read_data          (ssb_read_data),
    .ssb_clear              (ssb_clear),
    .sym_periods            (sym_periods),
    .sym_long_periods       (sym_long_periods),
    .half_subframe_syms     (half_subframe_syms),
    .frame_syms             (frame_syms),
    .ssb_enable             (ssb_enable),
    .ssb_pol0               (ssb_pol0),
    .ssb_pol1               (ssb_pol1),
    .ssb_nid2               (ssb_nid2),
    .ssb_alpha              (ssb_alpha),
    .ssb_offset             (ssb_offset),
    .locked                 (locked),
    .frame_parity           (frame_parity),
    .current_symbol         (current_symbol),
    .state_forward          (state_forward),
    .state_direction        (state_direction),
    .ssb_window_open        (ssb_window_open),
    .queue_count            (queue_count),
    .strobe_error           (strobe_error),
    .donor_pattern_error    (donor_pattern_error),
    .access_pattern_error   (access_pattern_error),
    .command_late           (command_late),
    .ssb_window_overlap     (ssb_window_overlap),
    .saturation             (saturation)
  );

  // rx port
  logic [23:0] rx_donor_data;
  logic [23:0] rx_access_data;
  logic [3:0]  rx_donor_valid;
  logic [3:0]  rx_access_valid;
  logic        rx_donor_beat;
  logic        rx_access_beat;
  logic        rx_strobe;
  logic [23:0] donor_sample;

  bfe_rx_port u_rx_port (
    .clk             (clk),
    .reset           (clk_reset),
    .donor_rx_data   (donor_rx_data),
    .donor_rx_valid  (donor_rx_valid),
    .access_rx_data  (access_rx_data),
    .access_rx_valid (access_rx_valid),
    .frame_strobe    (frame_strobe),
    .rx_donor_data   (rx_donor_data),
    .rx_access_data  (rx_access_data),
    .rx_donor_valid  (rx_donor_valid),
    .rx_access_valid (rx_access_valid),
    .rx_donor_beat   (rx_donor_beat),
    .rx_access_beat  (rx_access_beat),
    .rx_strobe       (rx_strobe),
    .donor_sample    (donor_sample)
  );

  // Timebase
  logic [3:0]  rx_phase;
  logic        period_end;
  logic        mute;
  logic        cancel;
  logic [10:0] next_symbol;
  logic        next_parity;
  logic        evaluate;
  logic        symbol_start;
  logic        frame_start;
  logic        period_start;
  logic [3:0]  donor_sample_slot;
  logic        donor_sample_valid;
  logic        rx_forward;
  logic        rx_direction;

  bfe_timebase #(
    .LANES (LANES)
  ) u_timebase (
    .clk                  (clk),
    .reset                (clk_reset),
    .rx_strobe            (rx_strobe),
    .rx_donor_beat        (rx_donor_beat),
    .rx_access_beat       (rx_access_beat),
    .rx_forward           (rx_forward),
    .rx_direction         (rx_direction),
    .sym_periods          (sym_periods),
    .sym_long_periods     (sym_long_periods),
    .half_subframe_syms   (half_subframe_syms),
    .frame_syms           (frame_syms),
    .rx_phase             (rx_phase),
    .period_end           (period_end),
    .mute                 (mute),
    .cancel               (cancel),
    .locked               (locked),
    .frame_parity         (frame_parity),
    .current_symbol       (current_symbol),
    .next_symbol          (next_symbol),
    .next_parity          (next_parity),
    .evaluate             (evaluate),
    .symbol_start         (symbol_start),
    .frame_start          (frame_start),
    .period_start         (period_start),
    .donor_sample_slot    (donor_sample_slot),
    .donor_sample_valid   (donor_sample_valid),
    .strobe_error         (strobe_error),
    .donor_pattern_error  (donor_pattern_error),
    .access_pattern_error (access_pattern_error)
  );

  // Scheduler
  logic       ssb_open;
  logic [5:0] ssb_index;

  bfe_scheduler u_scheduler (
    .clk             (clk),
    .reset           (clk_reset),
    .test_mode       (test_mode),
    .locked          (locked),
    .current_symbol  (current_symbol),
    .current_parity  (frame_parity),
    .symbol_start    (symbol_start),
    .next_symbol     (next_symbol),
    .next_parity     (next_parity),
    .evaluate        (evaluate),
    .unexpected      (mute),
    .frame_syms      (frame_syms),
    .push_request    (push_request),
    .push_command    (push_command),
    .push_done       (push_done),
    .push_refused    (push_refused),
    .state_config    (state_config),
    .state_direction (state_direction),
    .state_forward   (state_forward),
    .ssb_open        (ssb_open),
    .ssb_index       (ssb_index),
    .command_late    (command_late),
    .queue_count     (queue_count)
  );

  // Shift table and sequencer
  logic [6:0]           shift_config;
  logic [3:0]           shift_value;
  logic [3:0]           trunk_direction;
  logic                 trunk_enable;
  logic [1:0]           lane_enable;
  logic [1:0]           lane_first;
  logic [1:0]           mul_a_enable;
  logic [1:0]           mul_b_enable;
  logic [1:0]           acc_enable;
  logic [1:0]           result_enable;
  logic [1:0][1:0][3:0] result_shift;
  logic [1:0]           chain_enable;
  logic [1:0]           send_donor;
  logic [1:0]           send_access;

  bfe_shift_table u_shift_table (
    .clk                (clk),
    .reset              (clk_reset),
    .scan_enable        (scan_en),
    .shift_write        (shift_write),
    .shift_write_config (shift_write_config),
    .shift_write_value  (shift_write_value),
    .read_config        (shift_config),
    .read_value         (shift_value)
  );

  bfe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk),
    .reset           (clk_reset),
    .scan_enable     (scan_en),
    .rx_phase        (rx_phase),
    .period_end      (period_end),
    .mute            (mute),
    .cancel          (cancel),
    .locked          (locked),
    .state_config    (state_config),
    .state_direction (state_direction),
    .state_forward   (state_forward),
    .shift_value     (shift_value),
    .shift_config    (shift_config),
    .rx_forward      (rx_forward),
    .rx_direction    (rx_direction),
    .trunk_direction (trunk_direction),
    .trunk_enable    (trunk_enable),
    .lane_enable     (lane_enable),
    .lane_first      (lane_first),
    .mul_a_enable    (mul_a_enable),
    .mul_b_enable    (mul_b_enable),
    .acc_enable      (acc_enable),
    .result_enable   (result_enable),
    .result_shift    (result_shift),
    .chain_enable    (chain_enable),
    .send_donor      (send_donor),
    .send_access     (send_access)
  );

  // Codebook
  logic [LANES-1:0][15:0] weight_low;
  logic [LANES-1:0][15:0] weight_high;
  logic [LANES-1:0][1:0]  weight_select;

  bfe_codebook #(
    .LANES (LANES)
  ) u_codebook (
    .clk                    (clk),
    .reset                  (clk_reset),
    .scan_enable            (scan_en),
    .test_mode              (test_mode),
    .rx_phase               (rx_phase),
    .period_end             (period_end),
    .mute                   (mute),
    .locked                 (locked),
    .state_config           (state_config),
    .state_forward          (state_forward),
    .codebook_write_request (codebook_write_request),
    .codebook_write_address (codebook_write_address),
    .codebook_write_data    (codebook_write_data),
    .codebook_write_done    (codebook_write_done),
    .weight_low             (weight_low),
    .weight_high            (weight_high),
    .weight_select          (weight_select)
  );

  // Lanes
  logic [23:0] chain_out;
  logic        chain_clamp;

  bfe_lane_array #(
    .LANES (LANES)
  ) u_lane_array (
    .clk             (clk),
    .reset           (clk_reset),
    .scan_enable     (scan_en),
    .rx_donor_data   (rx_donor_data),
    .rx_access_data  (rx_access_data),
    .rx_donor_valid  (rx_donor_valid),
    .rx_access_valid (rx_access_valid),
    .trunk_direction (trunk_direction),
    .trunk_enable    (trunk_enable),
    .weight_low      (weight_low),
    .weight_high     (weight_high),
    .weight_select   (weight_select),
    .lane_enable     (lane_enable),
    .lane_first      (lane_first),
    .mul_a_enable    (mul_a_enable),
    .mul_b_enable    (mul_b_enable),
    .acc_enable      (acc_enable),
    .result_enable   (result_enable),
    .result_shift    (result_shift),
    .chain_enable    (chain_enable),
    .chain_out       (chain_out),
    .clamp_out       (chain_clamp)
  );

  // A clamped sample sets the status bit in the edge that puts it on a tx bus
  assign saturation = chain_clamp & (send_donor[0] | send_access[0]);

  // tx port
  bfe_tx_port u_tx_port (
    .clk             (clk),
    .reset           (clk_reset),
    .chain_out       (chain_out),
    .send_donor      (send_donor),
    .send_access     (send_access),
    .donor_tx_data   (donor_tx_data),
    .donor_tx_valid  (donor_tx_valid),
    .access_tx_data  (access_tx_data),
    .access_tx_valid (access_tx_valid)
  );

  // SSB detector
  bfe_ssb u_ssb (
    .clk                (clk),
    .reset              (clk_reset),
    .scan_enable        (scan_en),
    .test_mode          (test_mode),
    .ssb_enable         (ssb_enable),
    .ssb_pol0           (ssb_pol0),
    .ssb_pol1           (ssb_pol1),
    .ssb_nid2           (ssb_nid2),
    .ssb_alpha          (ssb_alpha),
    .ssb_offset         (ssb_offset),
    .locked             (locked),
    .donor_sample       (donor_sample),
    .donor_sample_slot  (donor_sample_slot),
    .donor_sample_valid (donor_sample_valid),
    .period_start       (period_start),
    .symbol_start       (symbol_start),
    .frame_start        (frame_start),
    .ssb_open           (ssb_open),
    .ssb_index          (ssb_index),
    .ssb_clear          (ssb_clear),
    .ssb_read_request   (ssb_read_request),
    .ssb_read_index     (ssb_read_index),
    .ssb_read_done      (ssb_read_done),
    .ssb_read_data      (ssb_read_data),
    .ssb_window_open    (ssb_window_open),
    .ssb_window_overlap (ssb_window_overlap)
  );

endmodule
