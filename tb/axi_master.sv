// ----------------------------------------------------------------------------
// axi_master.sv : AXI4-Lite master on clk_core, qualified by cfg_phase
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module axi_master (
  input  logic        clk_core,
  input  logic        cfg_phase,
  input  logic        rst_n,
  input  logic        cfg_rst_n,

  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic [2:0]  awprot,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  output logic [2:0]  arprot,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);
  import lttpr_tb_pkg::*;

  // clk_cfg edges seen so far; the edge after a sample point is edges + 1
  longint edges        = 0;
  logic   phase_seen   = 1'b0;
  logic   edge_in_reset = 1'b0;
  logic   write_open   = 1'b0;
  logic   read_open    = 1'b0;

  // Edges of the last transfer, for the collision checks
  longint aw_edge      = 0;
  longint w_edge       = 0;
  longint b_edge       = 0;
  longint ar_edge      = 0;
  longint r_edge       = 0;

  initial begin
    awvalid = 1'b0;
    awaddr  = '0;
    awprot  = '0;
    wvalid  = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    bready  = 1'b1;
    arvalid = 1'b0;
    araddr  = '0;
    arprot  = '0;
    rready  = 1'b1;
  end

  // The slave runs on clk_cfg, whose rising edges are the clk_core edges
  // that end a cycle with cfg_phase high. Inputs are sampled and outputs
  // changed half a core cycle before such an edge.
  always @(negedge clk_core) phase_seen <= cfg_phase;
  always @(posedge clk_core) begin
    if (phase_seen && rst_n) begin
      edges++;
      edge_in_reset = !cfg_rst_n;
    end
  end

  task automatic sample_point();
    do @(negedge clk_core); while (cfg_phase !== 1'b1);
  endtask

  // A handshake seen at a sample point counts only if the edge comes, which
  // a reset asserted in between prevents.
  task automatic past_edge(output logic edge_seen);
    longint edges_before;
    edges_before = edges;
    sample_point();
    edge_seen = (edges == edges_before + 1) && !edge_in_reset;
  endtask

  // --------------------------------------------------------------------------
  // Transfers
  // --------------------------------------------------------------------------
  // The data follows the address by data_delay clk_cfg cycles
  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                       input int data_delay = 0);
    logic hs_aw;
    logic hs_w;
    logic hs_b;
    logic edge_seen;
    int   waited;
    sample_point();
    awaddr  = address;
    awvalid = 1'b1;
    wdata   = data;
    wstrb   = strobe;
    wvalid  = (data_delay == 0);
    write_open = 1'b1;
    waited = 0;
    forever begin
      hs_aw = awvalid && awready;
      hs_w  = wvalid && wready;
      hs_b  = bvalid && bready;
      past_edge(edge_seen);
      if (!edge_seen) continue;
      waited++;
      if (waited == data_delay) wvalid = 1'b1;
      if (hs_aw) begin
        awvalid = 1'b0;
        aw_edge = edges;
      end
      if (hs_w) begin
        wvalid = 1'b0;
        w_edge = edges;
      end
      if (hs_b) begin
        b_edge = edges;
        if (awvalid || wvalid) fail($sformatf("AXI write response to 0x%03h before address and data were accepted", address));
        if (bresp !== 2'b00) fail($sformatf("AXI write to 0x%03h answered with BRESP %b", address, bresp));
        break;
      end
    end
    write_open = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic hs_ar;
    logic hs_r;
    logic edge_seen;
    logic [31:0] value;
    sample_point();
    araddr  = address;
    arvalid = 1'b1;
    read_open = 1'b1;
    forever begin
      hs_ar = arvalid && arready;
      hs_r  = rvalid && rready;
      value = rdata;
      past_edge(edge_seen);
      if (!edge_seen) continue;
      if (hs_ar) begin
        arvalid = 1'b0;
        ar_edge = edges;
      end
      if (hs_r) begin
        r_edge = edges;
        if (arvalid) fail($sformatf("AXI read data from 0x%03h before the address was accepted", address));
        if (rresp !== 2'b00) fail($sformatf("AXI read from 0x%03h answered with RRESP %b", address, rresp));
        data = value;
        break;
      end
    end
    read_open = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read(address, value);
    if ((value & mask) !== (want & mask)) begin
      fail($sformatf("register 0x%03h reads %08h, expected %08h under mask %08h", address, value, want, mask));
    end
  endtask

  // A write started from here runs on while the caller goes on
  logic        posted         = 1'b0;
  logic [11:0] posted_address = '0;
  logic [31:0] posted_data    = '0;
  logic [3:0]  posted_strobe  = '0;
  int          posted_delay   = 0;

  function automatic void post_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                     input int data_delay);
    posted_address = address;
    posted_data    = data;
    posted_strobe  = strobe;
    posted_delay   = data_delay;
    posted         = 1'b1;
  endfunction

  initial begin
    forever begin
      wait (posted);
      write(posted_address, posted_data, posted_strobe, posted_delay);
      posted = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Responses nobody asked for
  // --------------------------------------------------------------------------
  always @(negedge clk_core) begin
    if (rst_n && cfg_rst_n && cfg_phase) begin
      if (bvalid === 1'b1 && !write_open && !posted) fail("AXI BVALID without an open write");
      if (rvalid === 1'b1 && !read_open) fail("AXI RVALID without an open read");
    end
  end

endmodule
