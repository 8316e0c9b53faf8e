// ----------------------------------------------------------------------------
// lane_deskew.sv : one lane's deskew buffer and read bypass
// ----------------------------------------------------------------------------
module lane_deskew
  import lttpr_pkg::*;
(
  input  logic              clk_core,
  input  logic              core_rst,
  input  logic              scan_en,

  // Lane side
  input  logic              dsk_wr_valid,
  input  logic [SLOT_W-1:0] dsk_wr_slot,
  input  logic              dsk_wr_sr,
  input  logic              dsk_wr_fec_start,
  input  logic              dsk_wr_up,
  output logic              dsk_rd_valid,
  output logic [SLOT_W-1:0] dsk_rd_slot,

  // Deskew control
  output logic              lane_up,
  output logic              lane_available,
  output logic              lane_overflow,
  output logic              marker_found,
  output logic              marker_late,
  output logic              word_end,
  output logic [1:0]        word_bits,
  input  logic              marker_clear,
  input  logic              read_load,
  input  logic              read_advance,
  input  logic              fill_advance,

  // SRAM
  output logic              sram_enable,
  output logic              sram_write_enable,
  output logic [4:0]        sram_address,
  output logic [WORD_W-1:0] sram_write_data,
  input  logic [WORD_W-1:0] sram_read_data
);

  localparam int PTR_W        = $clog2(DESKEW_SLOTS) + 1;
  localparam int WORD_INDEX_W = PTR_W - 2;
  localparam int AGE_W        = $clog2(DESKEW_WINDOW + 2);

  // ==========================================================================
  // Band input register
  // ==========================================================================
  logic              in_valid_q;
  logic [SLOT_W-1:0] in_slot_q;
  logic              in_sr_q;
  logic              in_fec_start_q;
  logic              in_up_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      in_valid_q     <= 1'b0;
      in_slot_q      <= '0;
      in_sr_q        <= 1'b0;
      in_fec_start_q <= 1'b0;
      in_up_q        <= 1'b0;
    end else begin
      in_valid_q     <= dsk_wr_valid;
      in_slot_q      <= dsk_wr_slot;
      in_sr_q        <= dsk_wr_sr;
      in_fec_start_q <= dsk_wr_fec_start;
      in_up_q        <= dsk_wr_up;
    end
  end

  assign lane_up = in_up_q;

  // ==========================================================================
  // Write side
  // ==========================================================================
  logic [PTR_W-1:0]        write_pointer_q;
  logic [WORD_INDEX_W-1:0] write_word;
  logic [1:0]              write_slot;
  logic                    marker_found_q;
  logic                    marker_capture;
  logic                    word_complete;

  assign write_word = write_pointer_q[PTR_W-1:2];
  assign write_slot = write_pointer_q[1:0];

  // While its marker is searched for, a lane restarts the word at the marker,
  // so that every lane's words hold the same symbols once aligned. The
  // discarded slots come before the marker and are never read. The marker is
  // SR with FEC on as well, because only an SR reseeds the TX scrambler.
  assign marker_capture = in_valid_q & in_up_q & in_sr_q & ~marker_found_q & ~marker_clear;
  assign word_complete  = in_valid_q & (write_slot == 2'd3) & ~marker_capture;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      write_pointer_q <= '0;
    end else if (marker_capture) begin
      write_pointer_q <= {write_word, 2'd1};
    end else if (in_valid_q) begin
      write_pointer_q <= write_pointer_q + 1'b1;
    end
  end

  // Pack register, slots 0 to 2
  // Slot 3 goes straight into the staging register with the rest of the word.
  logic [2:0]             pack_load;
  logic [2:0]             pack_clk;
  logic [SLOT_W-1:0]      pack_q [3];
  logic [1:0]             pack_bits_q;
  logic [1:0]             word_bits_next;

  assign pack_load[0] = in_valid_q & ((write_slot == 2'd0) | marker_capture);
  assign pack_load[1] = in_valid_q & (write_slot == 2'd1) & ~marker_capture;
  assign pack_load[2] = in_valid_q & (write_slot == 2'd2) & ~marker_capture;

  for (genvar slot = 0; slot < 3; slot++) begin : g_pack
    clock_gate u_pack_gate (
      .clk         (clk_core),
      .enable      (pack_load[slot] | core_rst),
      .test_enable (scan_en),
      .gated_clk   (pack_clk[slot])
    );

    logic [SLOT_W-1:0] slot_q;

    always_ff @(posedge pack_clk[slot]) begin
      if (core_rst) begin
        slot_q <= '0;
      end else begin
        slot_q <= in_slot_q;
      end
    end

    assign pack_q[slot] = slot_q;
  end

  // Word bits: FEC-block start, SR
  assign word_bits_next = (pack_load[0] ? 2'b00 : pack_bits_q) | {in_fec_start_q, in_sr_q};

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      pack_bits_q <= '0;
    end else if (in_valid_q) begin
      pack_bits_q <= word_bits_next;
    end
  end

  // ==========================================================================
  // Marker search
  // ==========================================================================
  logic [WORD_INDEX_W-1:0] marker_word_q;
  logic [AGE_W-1:0]        marker_age_q;

  always_ff @(posedge clk_core) begin
    if (core_rst | marker_clear) begin
      marker_found_q <= 1'b0;
      marker_word_q  <= '0;
      marker_age_q   <= '0;
    end else if (marker_capture) begin
      marker_found_q <= 1'b1;
      marker_word_q  <= write_word;
      marker_age_q   <= '0;
    end else if (marker_found_q & in_valid_q & (marker_age_q <= AGE_W'(DESKEW_WINDOW))) begin
      marker_age_q   <= marker_age_q + 1'b1;
    end
  end

  assign marker_found = marker_found_q;
  assign marker_late  = marker_found_q & (marker_age_q > AGE_W'(DESKEW_WINDOW));

  // ==========================================================================
  // SRAM staging
  // ==========================================================================
  // The write data register also serves as the bypass of the last completed
  // word until the next word completes.
  logic                    fetch_issue;
  logic [WORD_INDEX_W-1:0] fetch_word_q;
  logic                    complete_clk;
  logic                    address_clk;
  logic [WORD_W-1:0]       complete_word_q;
  logic [WORD_INDEX_W-1:0] complete_index_q;
  logic [4:0]              sram_address_q;
  logic                    sram_enable_q;
  logic                    sram_write_enable_q;

  clock_gate u_complete_gate (
    .clk         (clk_core),
    .enable      (word_complete | core_rst),
    .test_enable (scan_en),
    .gated_clk   (complete_clk)
  );

  always_ff @(posedge complete_clk) begin
    if (core_rst) begin
      complete_word_q  <= '0;
      complete_index_q <= '1;
    end else begin
      complete_word_q  <= {word_bits_next, in_slot_q, pack_q[2], pack_q[1], pack_q[0]};
      complete_index_q <= write_word;
    end
  end

  clock_gate u_address_gate (
    .clk         (clk_core),
    .enable      (word_complete | fetch_issue | core_rst),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    if (core_rst) begin
      sram_address_q <= '0;
    end else if (word_complete) begin
      sram_address_q <= write_word[4:0];
    end else begin
      sram_address_q <= fetch_word_q[4:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      sram_enable_q       <= 1'b0;
      sram_write_enable_q <= 1'b0;
    end else begin
      sram_enable_q       <= word_complete | fetch_issue;
      sram_write_enable_q <= word_complete;
    end
  end

  assign sram_enable       = sram_enable_q;
  assign sram_write_enable = sram_write_enable_q;
  assign sram_address      = sram_address_q;
  assign sram_write_data   = complete_word_q;

  // ==========================================================================
  // Read pointer and availability
  // ==========================================================================
  logic                    reading_q;
  logic [PTR_W-1:0]        read_pointer_q;
  logic [WORD_INDEX_W-1:0] read_word;
  logic [1:0]              read_slot;
  logic                    read_cross;
  logic                    full;

  assign read_word  = read_pointer_q[PTR_W-1:2];
  assign read_slot  = read_pointer_q[1:0];
  assign read_cross = read_advance & (read_slot == 2'd3);

  always_ff @(posedge clk_core) begin
    if (core_rst | marker_clear) begin
      reading_q <= 1'b0;
    end else if (read_load) begin
      reading_q <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_pointer_q <= '0;
    end else if (read_load) begin
      read_pointer_q <= {marker_word_q, 2'd0};
    end else if (read_advance) begin
      read_pointer_q <= read_pointer_q + 1'b1;
    end
  end

  assign lane_available = read_pointer_q != write_pointer_q;
  assign full           = (read_pointer_q ^ write_pointer_q) == {1'b1, {(PTR_W-1){1'b0}}};

  logic overflow_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= reading_q & in_valid_q & full;
    end
  end

  assign lane_overflow = overflow_q;

  // ==========================================================================
  // SRAM fetch
  // ==========================================================================
  // Two read words hold the word being read and the next one. A word is
  // fetched once it has left the pack register; a fetch that loses the port
  // to a write goes one cycle later and still lands before it is needed.
  logic fetch_in_window;
  logic fetch_staged_q;
  logic fetch_staged_parity_q;
  logic fetch_returning_q;
  logic fetch_returning_parity_q;

  assign fetch_in_window = (fetch_word_q == read_word) | (fetch_word_q == read_word + 1'b1);
  assign fetch_issue     = reading_q & ~read_load & ~marker_clear & ~word_complete
                         & (fetch_word_q != write_word) & fetch_in_window;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fetch_word_q <= '0;
    end else if (read_load) begin
      fetch_word_q <= marker_word_q;
    end else if (read_cross & (fetch_word_q == read_word)) begin
      fetch_word_q <= read_word + 1'b1;
    end else if (fetch_issue) begin
      fetch_word_q <= fetch_word_q + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      fetch_staged_q           <= 1'b0;
      fetch_staged_parity_q    <= 1'b0;
      fetch_returning_q        <= 1'b0;
      fetch_returning_parity_q <= 1'b0;
    end else begin
      fetch_staged_q           <= fetch_issue;
      fetch_staged_parity_q    <= fetch_word_q[0];
      fetch_returning_q        <= fetch_staged_q;
      fetch_returning_parity_q <= fetch_staged_parity_q;
    end
  end

  // Read words
  // The SRAM output drives these registers directly, with only the reset gate.
  logic [1:0]        read_word_clk;
  logic [WORD_W-1:0] read_word_q [2];

  for (genvar entry = 0; entry < 2; entry++) begin : g_read_word
    clock_gate u_read_word_gate (
      .clk         (clk_core),
      .enable      ((fetch_returning_q & (fetch_returning_parity_q == 1'(entry))) | core_rst),
      .test_enable (scan_en),
      .gated_clk   (read_word_clk[entry])
    );

    logic [WORD_W-1:0] word_q;

    always_ff @(posedge read_word_clk[entry]) begin
      if (core_rst) begin
        word_q <= '0;
      end else begin
        word_q <= sram_read_data;
      end
    end

    assign read_word_q[entry] = word_q;
  end

  // ==========================================================================
  // Read register
  // ==========================================================================
  logic                    pack_hit;
  logic                    complete_hit;
  logic [SLOT_W-1:0]       pack_symbol;
  logic [WORD_W-1:0]       stored_word;
  logic [SLOT_W-1:0]       next_symbol;
  logic [SLOT_W-1:0]       read_symbol_q;
  logic                    read_valid_q;
  logic                    word_end_q;
  logic [1:0]              word_bits_q;

  assign pack_hit     = read_word == write_word;
  assign complete_hit = read_word == complete_index_q;

  always_comb begin
    case (read_slot)
      2'd0:    pack_symbol = pack_q[0];
      2'd1:    pack_symbol = pack_q[1];
      default: pack_symbol = pack_q[2];
    endcase
  end

  assign stored_word = complete_hit ? complete_word_q : read_word_q[read_word[0]];

  always_comb begin
    if (~in_up_q | fill_advance) begin
      next_symbol = SLOT_FILL;
    end else if (pack_hit) begin
      next_symbol = pack_symbol;
    end else begin
      next_symbol = stored_word[read_slot * SLOT_W +: SLOT_W];
    end
  end

  // The symbol register loads every cycle, so the late advance only steers
  // the valid bit and the pointers.
  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_symbol_q <= '0;
      read_valid_q  <= 1'b0;
      word_bits_q   <= '0;
      word_end_q    <= 1'b0;
    end else begin
      read_symbol_q <= next_symbol;
      read_valid_q  <= read_advance | fill_advance;
      word_bits_q   <= stored_word[WORD_W-1 -: 2];
      word_end_q    <= read_cross;
    end
  end

  assign word_end  = word_end_q;
  assign word_bits = word_bits_q;

  // ==========================================================================
  // Band output port register
  // ==========================================================================
  logic              dsk_rd_valid_q;
  logic [SLOT_W-1:0] dsk_rd_slot_q;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      dsk_rd_valid_q <= 1'b0;
      dsk_rd_slot_q  <= '0;
    end else begin
      dsk_rd_valid_q <= read_valid_q;
      if (read_valid_q) begin
        dsk_rd_slot_q <= read_symbol_q;
      end
    end
  end

  assign dsk_rd_valid = dsk_rd_valid_q;
  assign dsk_rd_slot  = dsk_rd_slot_q;

endmodule
