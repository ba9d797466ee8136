// Core reset synchronizer. Both assertion and release are taken on the clock, so reset forces no
// output between edges. rst_n must stay low for at least two clock edges to be seen.
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
