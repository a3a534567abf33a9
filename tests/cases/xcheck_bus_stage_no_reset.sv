module atu_bus_stage #(
  parameter int WIDTH = 512
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic data_clk;

  // deliberate test bug: the valid bit has lost its reset, so it stays unknown until the first beat
  always_ff @(posedge clk) begin
    if (in_valid)
      out_valid <= 1'b1;
  end

  // data keeps the last beat while valid is low
  atu_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= in_data;
  end

endmodule
