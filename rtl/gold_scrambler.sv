// Gold sequence of the DVB-S2 physical-layer scrambler, one rotation code per symbol
module gold_scrambler (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [17:0] seed,
  input  logic        restart,
  input  logic        advance,
  output logic [1:0]  rotation
);

  // Bit k of each state register holds x(i+k) or y(i+k). Stepping the recursions 131072 times
  // gives x(i+131072) = x(i+4) ^ x(i+6) ^ x(i+15), and y(i+131072) as the XOR of y(i+5), y(i+6)
  // and y(i+8) to y(i+15).
  localparam logic [17:0] X_SHIFTED_TAPS = 18'h08050;
  localparam logic [17:0] Y_SHIFTED_TAPS = 18'h0ff60;
  localparam logic [17:0] Y_START = 18'h3ffff;

  logic [17:0] x_state;
  logic [17:0] y_state;
  logic [17:0] x_current;
  logic [17:0] y_current;
  logic [17:0] x_next;
  logic [17:0] y_next;
  logic        z;
  logic        z_shifted;
  logic        state_clk;

  // state of this symbol
  assign x_current = restart ? seed : x_state;
  assign y_current = restart ? Y_START : y_state;

  // one step of each recursion
  assign x_next = {x_current[7] ^ x_current[0], x_current[17:1]};
  assign y_next = {y_current[10] ^ y_current[7] ^ y_current[5] ^ y_current[0], y_current[17:1]};

  assign z = x_current[0] ^ y_current[0];
  assign z_shifted = ^(x_current & X_SHIFTED_TAPS) ^ ^(y_current & Y_SHIFTED_TAPS);

  // state registers
  clock_gate #(.LOADS(36)) u_state_gate (
    .clk        (clk),
    .enable     (restart | advance | rst),
    .test_enable(test_enable),
    .gated_clk  (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      x_state <= 18'h00001;
      y_state <= Y_START;
    end else begin
      x_state <= x_next;
      y_state <= y_next;
    end
  end

  // rotation code, registered with the symbol
  always_ff @(posedge clk) begin
    rotation <= {z_shifted, z};
  end

endmodule
