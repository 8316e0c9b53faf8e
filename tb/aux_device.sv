// ----------------------------------------------------------------------------
// aux_device.sv : AUX source and sink model, Manchester-II
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module aux_device (
  input  logic clk_core,
  input  logic cfg_phase,
  input  logic rst_n,
  output logic aux_rx,
  input  logic aux_tx,
  input  logic aux_tx_en
);
  import lttpr_tb_pkg::*;

  localparam int REPLY_GAP = 64;

  int     half_bit      = 266;
  longint edges         = 0;
  logic   phase_seen    = 1'b0;

  // Request side
  longint stop_end_edge = 0;
  logic   sending       = 1'b0;

  // Reply side
  logic   expect_reply  = 1'b0;
  logic   capturing     = 1'b0;
  logic   levels [$];
  longint reply_rise_edge = 0;
  longint reply_fall_edge = 0;
  int     replies       = 0;
  logic   reply_bits [$];

  initial aux_rx = 1'b0;

  always @(negedge clk_core) phase_seen <= cfg_phase;
  always @(posedge clk_core) if (phase_seen && rst_n) edges++;

  task automatic sample_point();
    do @(negedge clk_core); while (cfg_phase !== 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Request frames
  // --------------------------------------------------------------------------
  task automatic drive_half(input logic level);
    aux_rx = level;
    repeat (half_bit) sample_point();
  endtask

  task automatic send_frame(input logic payload [$]);
    sending = 1'b1;
    sample_point();
    for (int i = 0; i < 16; i++) begin
      drive_half(1'b0);
      drive_half(1'b1);
    end
    repeat (4) drive_half(1'b1);
    repeat (4) drive_half(1'b0);
    foreach (payload[i]) begin
      drive_half(payload[i]);
      drive_half(!payload[i]);
    end
    repeat (4) drive_half(1'b1);
    repeat (4) drive_half(1'b0);
    aux_rx = 1'b0;
    stop_end_edge = edges;
    sending = 1'b0;
  endtask

  function automatic void append(inout logic payload [$], input logic [31:0] value, input int width);
    for (int i = width - 1; i >= 0; i--) payload.push_back(value[i]);
  endfunction

  // Native read or write; data holds the bytes of a write
  task automatic request(input logic [3:0] command, input logic [19:0] address, input int length,
                         input logic [7:0] data [$]);
    logic payload [$];
    append(payload, 32'(command), 4);
    append(payload, 32'(address), 20);
    append(payload, 32'(length - 1), 8);
    foreach (data[i]) append(payload, 32'(data[i]), 8);
    send_frame(payload);
  endtask

  // The sink's answer to a request this block does not answer
  task automatic sink_reply(input int bytes);
    logic payload [$];
    append(payload, 32'h00, 8);
    for (int i = 0; i < bytes; i++) append(payload, 32'hA5 ^ i, 8);
    send_frame(payload);
  endtask

  // --------------------------------------------------------------------------
  // Reply capture
  // --------------------------------------------------------------------------
  // aux_tx and aux_tx_en are clk_cfg outputs: one sample a clk_cfg cycle.
  always @(negedge clk_core) begin
    if (cfg_phase === 1'b1 && rst_n) begin
      if (aux_tx_en === 1'b1 && !capturing) begin
        capturing = 1'b1;
        levels.delete();
        reply_rise_edge = edges;
        if (!expect_reply) fail($sformatf("AUX reply at clk_cfg edge %0d where none is due", edges));
        if (sending) fail("AUX reply while a request is on the line");
      end
      if (capturing && aux_tx_en === 1'b1) levels.push_back(aux_tx);
      if (capturing && aux_tx_en !== 1'b1) begin
        capturing = 1'b0;
        reply_fall_edge = edges;
        decode_reply();
      end
    end
  end

  function automatic void decode_reply();
    int   halves;
    logic half [$];
    logic want;
    reply_bits.delete();
    if (levels.size() % half_bit != 0) begin
      fail($sformatf("AUX reply lasts %0d clk_cfg cycles, not a whole number of half bits (%0d)", levels.size(), half_bit));
      return;
    end
    halves = levels.size() / half_bit;
    for (int i = 0; i < halves; i++) begin
      for (int j = 1; j < half_bit; j++) begin
        if (levels[i * half_bit + j] !== levels[i * half_bit]) begin
          fail($sformatf("AUX reply half bit %0d is not level", i));
          return;
        end
      end
      half.push_back(levels[i * half_bit]);
    end
    if (halves < 48 || (halves - 48) % 2 != 0) begin
      fail($sformatf("AUX reply has %0d half bits", halves));
      return;
    end
    for (int i = 0; i < halves; i++) begin
      if (i < 32) want = 1'(i % 2);
      else if (i < 36) want = 1'b1;
      else if (i < 40) want = 1'b0;
      else if (i >= halves - 8) want = (i < halves - 4);
      else want = half[i];
      if (half[i] !== want) begin
        fail($sformatf("AUX reply framing wrong at half bit %0d", i));
        return;
      end
    end
    for (int i = 40; i < halves - 8; i += 2) begin
      if (half[i] === half[i + 1]) begin
        fail($sformatf("AUX reply half bits %0d and %0d carry no Manchester transition", i, i + 1));
        return;
      end
      reply_bits.push_back(half[i]);
    end
    replies++;
  endfunction

  // --------------------------------------------------------------------------
  // Request and reply together
  // --------------------------------------------------------------------------
  // The reply must start REPLY_GAP half bits after the request's STOP, within
  // one half bit plus the receive synchronizer and decoder.
  task automatic transact(input logic [3:0] command, input logic [19:0] address, input int length,
                          input logic [7:0] data [$], output logic [7:0] reply [$]);
    int     seen;
    int     limit;
    longint gap;
    logic [7:0] value;
    seen = replies;
    expect_reply = 1'b1;
    request(command, address, length, data);
    limit = (REPLY_GAP + 48 + 16 + 2 * 8 * length) * half_bit + 64;
    while (replies == seen && limit > 0) begin
      sample_point();
      limit--;
    end
    expect_reply = 1'b0;
    reply.delete();
    if (replies == seen) begin
      fail($sformatf("AUX request 0x%05h got no reply", address));
      return;
    end
    gap = reply_rise_edge - stop_end_edge;
    if (gap < REPLY_GAP * half_bit - half_bit || gap > REPLY_GAP * half_bit + half_bit + 6) begin
      fail($sformatf("AUX reply starts %0d clk_cfg cycles after STOP, expected %0d", gap, REPLY_GAP * half_bit));
    end
    if (reply_bits.size() < 8 || reply_bits.size() % 8 != 0) begin
      fail($sformatf("AUX reply payload of %0d bits", reply_bits.size()));
      return;
    end
    for (int i = 0; i < 8; i++) begin
      if (reply_bits[i] !== 1'b0) fail("AUX reply is not an ACK");
    end
    for (int i = 8; i < reply_bits.size(); i += 8) begin
      for (int j = 0; j < 8; j++) value[7 - j] = reply_bits[i + j];
      reply.push_back(value);
    end
  endtask

  // A reset ends the reply under way
  function automatic void abort();
    capturing = 1'b0;
    expect_reply = 1'b0;
    levels.delete();
  endfunction

  // Request that must stay unanswered
  task automatic silent(input logic [3:0] command, input logic [19:0] address, input int length,
                        input logic [7:0] data [$]);
    int seen;
    seen = replies;
    expect_reply = 1'b0;
    request(command, address, length, data);
    repeat ((REPLY_GAP + 8) * half_bit) sample_point();
    if (capturing || replies != seen) fail($sformatf("AUX request 0x%05h was answered", address));
  endtask

endmodule
