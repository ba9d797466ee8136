// Scan shift through every chain of the netlist, with the lengths and inversions traced from it
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int COMPARED = 256;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic [255:0] in_data = '0;
  logic [7:0]   in_valid = '0;
  logic [7:0]   in_sof = '0;
  logic [87:0]  desc_length = '0;
  logic [7:0]   desc_dummy = '0;
  logic [7:0]   desc_valid = '0;
  logic         anchor = 1'b0;
  logic         hclk = 1'b0;
  logic         hresetn = 1'b1;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  logic         scan_clk = 1'b0;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;

  wire  [7:0]   in_ready;
  wire  [7:0]   desc_ready;
  wire  [255:0] lane_data;
  wire  [7:0]   lane_valid;
  wire  [7:0]   lane_sfm;
  wire  [7:0]   fwd_clk;
  wire  [31:0]  hrdata;
  wire          hreadyout;
  wire          hresp;
  wire  [15:0]  scan_out;

  bowfin_sfa dut (.*);

  int lengths[CHAINS];
  int inversions[CHAINS];
  logic [15:0] applied[$];

  string chains_file;
  int file;
  int longest = 0;
  int cycles;
  int errors = 0;
  int checked = 0;
  int seed = 1;
  int source_cycle;
  logic expected;
  logic [15:0] word;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $fatal(1, "SCAN FAIL: no +chains=FILE");
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", chains_file);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d\n", lengths[chain], inversions[chain]) != 2 || lengths[chain] < 1) begin
        $fatal(1, "SCAN FAIL: no length for chain %0d in %s", chain, chains_file);
      end
      longest = lengths[chain] > longest ? lengths[chain] : longest;
    end
    $fclose(file);
    void'($value$plusargs("seed=%d", seed));

    // Shift random bits in for the longest chain and COMPARED more cycles. The bit applied before
    // edge t reaches scan_out at edge t + length - 1, inverted once for every inversion on the way.
    cycles = longest + COMPARED;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = $random(seed);
      applied.push_back(scan_in);
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        source_cycle = cycle - lengths[chain] + 1;
        if (source_cycle >= 0) begin
          word = applied[source_cycle];
          expected = word[chain] ^ inversions[chain][0];
          checked++;
          if (scan_out[chain] !== expected) begin
            if (errors < 20) begin
              $display("SCAN mismatch: chain %0d, cycle %0d, scan_out %b, expected %b", chain, cycle,
                scan_out[chain], expected);
            end
            errors++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: %4d flops, %s, %0d bits compared", chain, lengths[chain],
        inversions[chain][0] ? "inverting" : "not inverting", cycles - lengths[chain] + 1);
    end
    if (errors > 0) begin
      $display("SCAN FAIL: %0d of %0d bits wrong", errors, checked);
      $fatal(1);
    end
    $display("SCAN PASS: %0d bits through %0d chains in %0d shift cycles", checked, CHAINS, cycles);
    $finish(0);
  end

endmodule
