// ----------------------------------------------------------------------------
// reset_sync.sv : reset synchronizer with clock-free assertion
// ----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_async_n,
  output logic rst_sync_n
);

  logic release1_q;
  logic release2_q;
  logic hold1_q;
  logic hold2_q;
  logic functional_mode;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release1_q <= 1'b0;
      release2_q <= 1'b0;
    end else begin
      release1_q <= 1'b1;
      release2_q <= release1_q;
    end
  end

  // Assertion resynchronized for the domain's synchronous resets, so that
  // running registers in this and related domains never see it change
  // between clock edges.
  always_ff @(posedge clk) begin
    hold1_q <= rst_async_n;
    hold2_q <= hold1_q;
  end

  // Test-mode bypass
  // Kit cells keep the raw reset apart from the synchronized one, because
  // synthesis once merged a behavioural mux into the logic behind it.
  INVx2_ASAP7_75t_R u_mode_inv (
    .A (test_mode),
    .Y (functional_mode)
  );

  AO22x2_ASAP7_75t_R u_async_mux (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (release2_q),
    .B2 (functional_mode),
    .Y  (rst_async_n)
  );

  AO22x2_ASAP7_75t_R u_sync_mux (
    .A1 (rst_in_n),
    .A2 (test_mode),
    .B1 (hold2_q),
    .B2 (functional_mode),
    .Y  (rst_sync_n)
  );

endmodule
