// Forwarded clock driver: a clock-path cell, so the lane's clock and data share the leaf ahead of it
module clock_buffer (
  input  logic clk,
  output logic buffered_clk
);

  BUFx4_ASAP7_75t_L u_buf (.A(clk), .Y(buffered_clk));

endmodule
