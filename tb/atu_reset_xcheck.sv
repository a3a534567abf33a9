`timescale 1ns/1ps

module atu_reset_xcheck;

  logic         core_clk = 0;
  logic         bus_clk = 0;
  logic         core_rst_n = 0;
  logic         bus_rst_n = 0;
  logic [3:0]   req_valid = '0;
  logic [3:0]   req_ready;
  logic [383:0] req_hdr = 'x;
  logic [3:0]   rsp_valid;
  logic [3:0]   rsp_ready = '1;
  logic [255:0] rsp_hdr;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b0;
  logic [39:0]  m_axi_araddr;
  logic [2:0]   m_axi_arid;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axi_rdata = 'x;
  logic [2:0]   m_axi_rid = 'x;
  logic [1:0]   m_axi_rresp = 'x;
  logic         m_axi_rlast = 1'bx;
  logic         cfg_in_valid = 1'b0;
  logic         cfg_in_ready;
  logic [63:0]  cfg_in_data = 'x;
  logic         cfg_in_last = 1'bx;
  logic         cfg_ack_valid;
  logic         cfg_ack_ready = 1'b1;
  logic [15:0]  cfg_ack_data;
  logic         bus_in_valid = 1'b0;
  logic [511:0] bus_in_data = 'x;
  logic         bus_out_valid;
  logic [511:0] bus_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = 'x;
  logic [8:0]   scan_out;

  atu_top dut (.*);

  always #0.4545 core_clk = ~core_clk;
  always #0.4165 bus_clk = ~bus_clk;

  // control outputs, judged at every edge once each reset has had time to act
  logic [12:0] core_controls;
  assign core_controls = {req_ready, rsp_valid, m_axi_arvalid, m_axi_rready, cfg_in_ready, cfg_ack_valid};

  int core_edges = 0;
  int bus_edges = 0;
  int errors = 0;
  int wait_ready;
  int wait_read;

  always @(posedge core_clk) begin
    core_edges <= core_edges + 1;
    if (core_edges >= 8 && $isunknown(core_controls)) begin
      errors <= errors + 1;
      $display("core edge %0d: control outputs %b hold an unknown", core_edges, core_controls);
    end
  end

  always @(posedge bus_clk) begin
    bus_edges <= bus_edges + 1;
    if (bus_edges >= 8 && $isunknown(bus_out_valid)) begin
      errors <= errors + 1;
      $display("bus edge %0d: bus_out_valid is unknown", bus_edges);
    end
  end

  // resets held for ten edges, then released; the banks sweep their tags for about 270 cycles
  initial begin
    repeat (10) @(posedge core_clk);
    core_rst_n = 1'b1;
    bus_rst_n = 1'b1;
    wait_ready = 0;
    while (req_ready[0] !== 1'b1 && wait_ready < 400) begin
      @(posedge core_clk);
      wait_ready = wait_ready + 1;
    end

    // a miss in the first cycle after the sweep, whose walk must reach the read address channel
    #0.1;
    req_hdr[95:0] = '0;
    req_valid[0] = 1'b1;
    @(posedge core_clk);
    #0.1;
    req_valid[0] = 1'b0;
    req_hdr = 'x;
    wait_read = 0;
    while (m_axi_arvalid !== 1'b1 && wait_read < 40) begin
      @(posedge core_clk);
      wait_read = wait_read + 1;
    end
    if (m_axi_arvalid !== 1'b1) begin
      errors = errors + 1;
      $display("no walk read %0d cycles after the first request", wait_read);
    end else begin
      $display("first walk read %0d cycles after the first request", wait_read);
    end
    repeat (20) @(posedge core_clk);
    if (req_ready !== 4'hf || cfg_in_ready !== 1'b1) begin
      errors = errors + 1;
      $display("ready outputs %b %b did not rise after the sweep", req_ready, cfg_in_ready);
    end
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
