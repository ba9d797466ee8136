// Integrated clock gate. The drive is chosen from the number of registers behind it, so that the
// gated net meets the clock slew limit before the tree builder adds buffers.
module clock_gate #(
  parameter int LOADS = 16
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  if (LOADS <= 8) begin : g_x1
    ICGx1_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end else if (LOADS <= 24) begin : g_x2
    ICGx2_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end else if (LOADS <= 48) begin : g_x3
    ICGx3_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end else begin : g_x5
    ICGx5_ASAP7_75t_L u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));
  end

endmodule
