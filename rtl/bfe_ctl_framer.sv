// Control link framing in the fabric_clk domain.
// We follow packet boundaries on both streams and count the requests whose
// last word was accepted and whose response has not ended, because a compute
// reset flushes the FIFOs and the decoder but does not reach this domain. Once
// the compute reset ends we close a cut response, drop the rest of a cut
// request, answer every outstanding request with ABORTED, and only then pass
// traffic again. A fabric reset clears all of it.
module bfe_ctl_framer (
  input  logic        fabric_clk,
  input  logic        fabric_reset,
  input  logic        fabric_link_reset,
  input  logic        fabric_compute_reset,

  input  logic [31:0] ctl_in_data,
  input  logic        ctl_in_valid,
  input  logic        ctl_in_last,
  output logic        ctl_in_ready,

  output logic [31:0] ctl_out_data,
  output logic        ctl_out_valid,
  output logic        ctl_out_last,
  input  logic        ctl_out_ready,

  output logic        request_valid,
  input  logic        request_ready,
  output logic [32:0] request_data,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [32:0] response_data
);

  localparam logic [31:0] ABORTED_WORD = 32'h0000_0006;

  logic       aborting_q;
  logic       request_open_q;
  logic       response_open_q;
  logic [5:0] outstanding_q;

  logic running;
  logic passing;
  logic closing;
  logic dropping;
  logic answering;
  logic in_accept;
  logic out_accept;
  logic request_end;
  logic response_end;

  // link modes
  assign running = ~fabric_link_reset;
  assign passing = running & ~aborting_q;
  assign closing = running & aborting_q & response_open_q;
  assign dropping = running & aborting_q & ~response_open_q & request_open_q;
  assign answering = running & aborting_q & ~response_open_q & ~request_open_q & (outstanding_q != 6'd0);

  // request stream
  assign ctl_in_ready = (passing & request_ready) | dropping;
  assign request_valid = passing & ctl_in_valid;
  assign request_data = {ctl_in_last, ctl_in_data};
  assign in_accept = ctl_in_valid & ctl_in_ready;
  assign request_end = in_accept & ctl_in_last;

  // response stream
  assign ctl_out_valid = (passing & response_valid) | closing | answering;
  assign ctl_out_data = aborting_q ? ABORTED_WORD : response_data[31:0];
  assign ctl_out_last = aborting_q | response_data[32];
  assign response_ready = passing & ctl_out_ready;
  assign out_accept = ctl_out_valid & ctl_out_ready;
  assign response_end = out_accept & ctl_out_last;

  // packet state and outstanding count
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      request_open_q <= 1'b0;
      response_open_q <= 1'b0;
      outstanding_q <= '0;
    end else begin
      if (in_accept) begin
        request_open_q <= ~ctl_in_last;
      end
      if (out_accept) begin
        response_open_q <= ~ctl_out_last;
      end
      if (request_end & ~response_end) begin
        outstanding_q <= outstanding_q + 6'd1;
      end else if (response_end & ~request_end) begin
        outstanding_q <= outstanding_q - 6'd1;
      end
    end
  end

  // abort sequence
  always_ff @(posedge fabric_clk) begin
    if (fabric_reset) begin
      aborting_q <= 1'b0;
    end else if (fabric_compute_reset) begin
      aborting_q <= 1'b1;
    end else if (running & ~closing & ~dropping & ~answering) begin
      aborting_q <= 1'b0;
    end
  end

endmodule
