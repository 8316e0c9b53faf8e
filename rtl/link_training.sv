// ----------------------------------------------------------------------------
// link_training.sv : AUX request handling and training state
// ----------------------------------------------------------------------------
module link_training
  import lttpr_pkg::*;
(
  input  logic       clk_cfg,
  input  logic       rst,
  input  logic       port_enable,
  input  logic       scan_en,

  // AUX PHY
  input  logic       aux_rx,
  output logic       aux_tx,
  output logic       aux_tx_en,

  input  logic [9:0] half_bit,

  // Training state
  output logic [7:0] link_bw_set,
  output logic [4:0] lane_count_set,
  output logic       lane_count_written,
  output logic [7:0] training_pattern_set,
  output logic [7:0] repeater_mode,
  output logic [2:0] training_pattern,

  // Events
  output logic       aux_answered,
  output logic       training_changed
);

  typedef enum logic [1:0] {
    EXPECT_REQUEST,
    EXPECT_REPLY,
    REPLY
  } state_t;

  state_t state_q;
  logic   expect_request;
  logic   replying;

  assign expect_request = state_q == EXPECT_REQUEST;
  assign replying       = state_q == REPLY;

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic frame_start;
  logic bit_valid;
  logic bit_value;
  logic frame_done;
  logic receiver_idle;

  // The line is ignored from the end of a request until the reply is out.
  aux_receiver u_receiver (
    .clk_cfg     (clk_cfg),
    .rst         (rst),
    .aux_rx      (aux_rx),
    .hold_idle   (replying),
    .half_bit    (half_bit),
    .frame_start (frame_start),
    .bit_valid   (bit_valid),
    .bit_value   (bit_value),
    .frame_done  (frame_done),
    .idle        (receiver_idle)
  );

  logic       request_done;
  logic       request_answer;
  logic       request_read;
  logic [3:0] request_length;
  logic [9:0] request_offset;
  logic       training_pattern_written;

  aux_request u_request (
    .clk_cfg                  (clk_cfg),
    .rst                      (rst),
    .scan_en                  (scan_en),
    .frame_start              (frame_start),
    .bit_valid                (bit_valid),
    .bit_value                (bit_value),
    .frame_done               (frame_done),
    .expect_request           (expect_request),
    .request_done             (request_done),
    .request_answer           (request_answer),
    .request_read             (request_read),
    .request_length           (request_length),
    .request_offset           (request_offset),
    .link_bw_set              (link_bw_set),
    .lane_count_set           (lane_count_set),
    .lane_count_written       (lane_count_written),
    .training_pattern_set     (training_pattern_set),
    .training_pattern_written (training_pattern_written),
    .repeater_mode            (repeater_mode)
  );

  // ==========================================================================
  // Half-bit timer
  // ==========================================================================
  // Restarted at the end of an answered request, so that the reply gap
  // counts whole half bits from there. The tick compares by magnitude, so
  // that a shorter period written while counting ends the half bit at once.
  logic [9:0] half_count_q;
  logic       half_tick;
  logic       reply_start;

  assign reply_start = expect_request & request_done & request_answer;
  assign half_tick   = half_count_q >= half_bit - 1'b1;

  always_ff @(posedge clk_cfg) begin
    if (rst | reply_start | half_tick) begin
      half_count_q <= '0;
    end else begin
      half_count_q <= half_count_q + 1'b1;
    end
  end

  // ==========================================================================
  // Request and reply sequence
  // ==========================================================================
  // After a request that is not answered, the next frame is the sink's
  // reply. Without one for 1024 half bits, requests are expected again.
  logic [9:0] timeout_q;
  logic       timeout;
  logic       reply_done;

  assign timeout = half_tick & receiver_idle & (timeout_q == '1);

  always_ff @(posedge clk_cfg) begin
    if (rst) begin
      state_q <= EXPECT_REQUEST;
    end else begin
      case (state_q)
        EXPECT_REQUEST: begin
          if (request_done) begin
            state_q <= request_answer ? REPLY : EXPECT_REPLY;
          end
        end
        EXPECT_REPLY: begin
          if (request_done | timeout) begin
            state_q <= EXPECT_REQUEST;
          end
        end
        REPLY: begin
          if (reply_done) begin
            state_q <= EXPECT_REQUEST;
          end
        end
        default: begin
          state_q <= EXPECT_REQUEST;
        end
      endcase
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (rst | (state_q != EXPECT_REPLY)) begin
      timeout_q <= '0;
    end else if (half_tick & receiver_idle) begin
      timeout_q <= timeout_q + 1'b1;
    end
  end

  // ==========================================================================
  // Transmit
  // ==========================================================================
  logic line;
  logic line_enable;

  aux_transmitter u_transmitter (
    .clk_cfg       (clk_cfg),
    .rst           (rst),
    .scan_en       (scan_en),
    .half_tick     (half_tick),
    .start         (reply_start),
    .read          (request_read),
    .length        (request_length),
    .offset        (request_offset),
    .repeater_mode (repeater_mode),
    .line          (line),
    .line_enable   (line_enable),
    .done          (reply_done)
  );

  output_gate #(
    .WIDTH (2)
  ) u_aux_gate (
    .data_in     ({line, line_enable}),
    .rst_async_n (port_enable),
    .data_out    ({aux_tx, aux_tx_en})
  );

  // ==========================================================================
  // Patterns in force and events
  // ==========================================================================
  always_comb begin
    case (training_pattern_set[3:0])
      4'd1:    training_pattern = PATTERN_TPS1;
      4'd2:    training_pattern = PATTERN_TPS2;
      4'd3:    training_pattern = PATTERN_TPS3;
      4'd7:    training_pattern = PATTERN_TPS4;
      default: training_pattern = PATTERN_OFF;
    endcase
  end

  assign aux_answered     = reply_done;
  assign training_changed = training_pattern_written;

endmodule
