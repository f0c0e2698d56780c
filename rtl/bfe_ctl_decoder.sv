// Request decoder and responder in the clk domain.
// A request is read through its last word and then checked as a whole, and a short
// or over-long packet gets one BAD_LENGTH response. A request with an error touches
// nothing, and a good one is carried out through the register file or an engine
// handshake before its response is written. One request is served at a time, and
// responses leave in request order.
module bfe_ctl_decoder (
  input  logic         clk,
  input  logic         reset,

  // request FIFO
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [32:0]  request_data,

  // response FIFO
  output logic         response_valid,
  input  logic         response_ready,
  output logic [32:0]  response_data,

  // register file and status
  input  logic [10:0]  frame_syms,
  output logic         register_write,
  output logic [3:0]   register_address,
  output logic [19:0]  register_write_data,
  input  logic [31:0]  register_read_data,
  output logic         status_capture,
  input  logic [31:0]  status_word,

  // engine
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
  input  logic [21:0]  ssb_read_data
);

  // opcodes and codes
  localparam logic [3:0] OP_REG_WRITE = 4'h1;
  localparam logic [3:0] OP_REG_READ = 4'h2;
  localparam logic [3:0] OP_CODEBOOK_WRITE = 4'h3;
  localparam logic [3:0] OP_SHIFT_WRITE = 4'h4;
  localparam logic [3:0] OP_COMMAND_PUSH = 4'h5;
  localparam logic [3:0] OP_SSB_READ = 4'h6;
  localparam logic [3:0] OP_STATUS_READ = 4'h7;

  localparam logic [3:0] CODE_OK = 4'd0;
  localparam logic [3:0] CODE_BAD_OPCODE = 4'd1;
  localparam logic [3:0] CODE_BAD_LENGTH = 4'd2;
  localparam logic [3:0] CODE_BAD_ADDRESS = 4'd3;
  localparam logic [3:0] CODE_BAD_VALUE = 4'd4;
  localparam logic [3:0] CODE_QUEUE_FULL = 4'd5;

  typedef enum logic [2:0] {
    HEADER,
    DATA,
    CHECK,
    EXECUTE,
    WAIT,
    RESPOND_HEADER,
    RESPOND_DATA
  } step_t;

  step_t step_q;

  logic [3:0]  opcode_q;
  logic [3:0]  length_q;
  logic [7:0]  tag_q;
  logic [15:0] address_q;
  logic [4:0]  word_count_q;
  logic [31:0] data_q [4];
  logic [3:0]  code_q;
  logic        has_data_q;
  logic [31:0] result_q;

  logic        word_accept;
  logic [4:0]  word_count_next;

  logic        opcode_known;
  logic [3:0]  expected_length;
  logic        length_bad;
  logic        address_bad;
  logic        value_bad;
  logic [3:0]  check_code;

  // request words
  assign request_ready = (step_q == HEADER) | (step_q == DATA);
  assign word_accept = request_valid & request_ready;
  assign word_count_next = (word_count_q == 5'd31) ? word_count_q : word_count_q + 5'd1;

  always_ff @(posedge clk) begin
    if (word_accept & (step_q == HEADER)) begin
      opcode_q <= request_data[31:28];
      length_q <= request_data[27:24];
      tag_q <= request_data[23:16];
      address_q <= request_data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (word_accept & (step_q == DATA) & (word_count_q == 5'(i + 1))) begin
        data_q[i] <= request_data[31:0];
      end
    end
  end

  // request check
  always_comb begin
    opcode_known = 1'b1;
    expected_length = 4'd0;
    address_bad = 1'b0;
    value_bad = 1'b0;
    case (opcode_q)
      OP_REG_WRITE: begin
        expected_length = 4'd1;
        address_bad = (address_q == 16'h0000) | (address_q > 16'h0007);
      end
      OP_REG_READ: begin
        address_bad = (address_q == 16'h0007) | (address_q > 16'h0008);
      end
      OP_CODEBOOK_WRITE: begin
        expected_length = 4'd4;
        address_bad = address_q[15:10] != '0;
      end
      OP_SHIFT_WRITE: begin
        expected_length = 4'd1;
        address_bad = address_q[15:7] != '0;
        value_bad = data_q[0][3:0] > 4'd12;
      end
      OP_COMMAND_PUSH: begin
        expected_length = 4'd1;
        address_bad = address_q != '0;
        value_bad = data_q[0][10:0] >= frame_syms;
      end
      OP_SSB_READ: begin
        address_bad = address_q[15:6] != '0;
      end
      OP_STATUS_READ: begin
        address_bad = address_q != '0;
      end
      default: begin
        opcode_known = 1'b0;
      end
    endcase
  end

  assign length_bad = (length_q != expected_length) | (word_count_q != 5'(length_q) + 5'd1);

  always_comb begin
    if (!opcode_known) begin
      check_code = CODE_BAD_OPCODE;
    end else if (length_bad) begin
      check_code = CODE_BAD_LENGTH;
    end else if (address_bad) begin
      check_code = CODE_BAD_ADDRESS;
    end else if (value_bad) begin
      check_code = CODE_BAD_VALUE;
    end else begin
      check_code = CODE_OK;
    end
  end

  // request steps
  always_ff @(posedge clk) begin
    if (reset) begin
      step_q <= HEADER;
      word_count_q <= '0;
      code_q <= CODE_OK;
      has_data_q <= 1'b0;
      register_write <= 1'b0;
      shift_write <= 1'b0;
      codebook_write_request <= 1'b0;
      push_request <= 1'b0;
      ssb_read_request <= 1'b0;
    end else begin
      register_write <= 1'b0;
      shift_write <= 1'b0;

      case (step_q)
        HEADER: begin
          if (word_accept) begin
            word_count_q <= 5'd1;
            step_q <= request_data[32] ? CHECK : DATA;
          end
        end

        DATA: begin
          if (word_accept) begin
            word_count_q <= word_count_next;
            if (request_data[32]) begin
              step_q <= CHECK;
            end
          end
        end

        CHECK: begin
          code_q <= check_code;
          has_data_q <= 1'b0;
          step_q <= EXECUTE;
        end

        EXECUTE: begin
          if (code_q != CODE_OK) begin
            step_q <= RESPOND_HEADER;
          end else begin
            case (opcode_q)
              OP_REG_WRITE: begin
                register_write <= 1'b1;
                step_q <= RESPOND_HEADER;
              end
              OP_REG_READ: begin
                has_data_q <= 1'b1;
                step_q <= RESPOND_HEADER;
              end
              OP_CODEBOOK_WRITE: begin
                codebook_write_request <= 1'b1;
                step_q <= WAIT;
              end
              OP_SHIFT_WRITE: begin
                shift_write <= 1'b1;
                step_q <= RESPOND_HEADER;
              end
              OP_COMMAND_PUSH: begin
                push_request <= 1'b1;
                step_q <= WAIT;
              end
              OP_SSB_READ: begin
                ssb_read_request <= 1'b1;
                step_q <= WAIT;
              end
              default: begin
                has_data_q <= 1'b1;
                step_q <= RESPOND_HEADER;
              end
            endcase
          end
        end

        WAIT: begin
          if (codebook_write_request & codebook_write_done) begin
            codebook_write_request <= 1'b0;
            step_q <= RESPOND_HEADER;
          end
          if (push_request & push_done) begin
            push_request <= 1'b0;
            code_q <= push_refused ? CODE_QUEUE_FULL : CODE_OK;
            step_q <= RESPOND_HEADER;
          end
          if (ssb_read_request & ssb_read_done) begin
            ssb_read_request <= 1'b0;
            has_data_q <= 1'b1;
            step_q <= RESPOND_HEADER;
          end
        end

        RESPOND_HEADER: begin
          if (response_ready) begin
            step_q <= has_data_q ? RESPOND_DATA : HEADER;
          end
        end

        RESPOND_DATA: begin
          if (response_ready) begin
            step_q <= HEADER;
          end
        end

        default: begin
          step_q <= HEADER;
        end
      endcase
    end
  end

  // read results
  assign status_capture = (step_q == EXECUTE) & (code_q == CODE_OK) & (opcode_q == OP_STATUS_READ);

  always_ff @(posedge clk) begin
    if (step_q == EXECUTE) begin
      result_q <= (opcode_q == OP_STATUS_READ) ? status_word : register_read_data;
    end else if (ssb_read_request & ssb_read_done) begin
      result_q <= {ssb_read_data[21], 10'd0, ssb_read_data[20:0]};
    end
  end

  // response words
  assign response_valid = (step_q == RESPOND_HEADER) | (step_q == RESPOND_DATA);

  always_comb begin
    if (step_q == RESPOND_DATA) begin
      response_data = {1'b1, result_q};
    end else begin
      response_data = {~has_data_q, opcode_q, 3'd0, has_data_q, tag_q, 12'd0, code_q};
    end
  end

  // register and engine fields
  assign register_address = address_q[3:0];
  assign register_write_data = data_q[0][19:0];
  assign codebook_write_address = address_q[9:0];
  assign codebook_write_data = {data_q[3], data_q[2], data_q[1], data_q[0]};
  assign shift_write_config = address_q[6:0];
  assign shift_write_value = data_q[0][3:0];
  assign push_command = data_q[0][27:0];
  assign ssb_read_index = address_q[5:0];

endmodule
