// Lane output registers and the forwarded clock, on one leaf of the core clock tree
module lane_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        symbol_valid,
  input  logic        symbol_sfm,
  input  logic [31:0] symbol,
  output logic        lane_valid,
  output logic        lane_sfm,
  output logic [31:0] lane_data,
  output logic        forwarded_clk
);

  // Nothing may follow these registers on the way to the pins, so reset goes through D.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_sfm <= 1'b0;
      lane_data <= 32'd0;
    end else begin
      lane_valid <= symbol_valid;
      lane_sfm <= symbol_sfm;
      lane_data <= symbol;
    end
  end

  clock_buffer u_forward (
    .clk         (clk),
    .buffered_clk(forwarded_clk)
  );

endmodule
