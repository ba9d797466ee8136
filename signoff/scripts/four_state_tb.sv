// Four-state reset check: no control output is unknown once the resets have ended
`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_PERIOD = 941;
  localparam int AHB_PERIOD = 4000;
  localparam int CHECK_CYCLES = 3000;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n;
  logic         hresetn;
  logic [255:0] in_data;
  logic [7:0]   in_valid;
  logic [7:0]   in_sof;
  logic [87:0]  desc_length;
  logic [7:0]   desc_dummy;
  logic [7:0]   desc_valid;
  logic         anchor;
  logic         hsel;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [31:0]  hwdata;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;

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

  // The bus's ready is the slave's own once the bus is out of reset
  logic ahb_released = 1'b0;
  logic core_released = 1'b0;
  wire  hready = ahb_released ? hreadyout : 1'bx;

  bowfin_sfa dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(AHB_PERIOD / 2) hclk = ~hclk;

  // Checks a quarter period after each rising edge, each on its own clock. The reduction XOR is
  // unknown when any bit is X or Z.
  int errors = 0;

  always @(posedge core_clk) begin
    #(CORE_PERIOD / 4);
    if (core_released && ^{in_ready, desc_ready, lane_valid, lane_sfm, fwd_clk} === 1'bx) begin
      report_unknown("core", $sformatf("in_ready %b desc_ready %b lane_valid %b lane_sfm %b fwd_clk %b",
        in_ready, desc_ready, lane_valid, lane_sfm, fwd_clk));
    end
  end

  always @(posedge hclk) begin
    #(AHB_PERIOD / 4);
    if (ahb_released && ^{hreadyout, hresp} === 1'bx) begin
      report_unknown("ahb", $sformatf("hreadyout %b hresp %b", hreadyout, hresp));
    end
  end

  // What the run went through, so that a pass is not an idle one
  int lane_cycles = 0;
  int wait_states = 0;

  always @(posedge core_clk) begin
    if (lane_valid === '1) begin
      lane_cycles++;
    end
  end

  always @(posedge hclk) begin
    if (ahb_released && hreadyout === 1'b0) begin
      wait_states++;
    end
  end

  function automatic void report_unknown(string side, string values);
    if (errors < 20) begin
      $display("FOUR-STATE unknown %s output at %0t ps: %s", side, $time, values);
    end
    errors++;
  endfunction

  // AHB single transfer with its data phase
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    #1;
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    hsize = 3'd2;
    @(posedge hclk);
    while (hready !== 1'b1) begin
      @(posedge hclk);
    end
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    @(posedge hclk);
    while (hready !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  // Minimum reset lengths of the specification
  int core_reset_cycles = 16;
  int ahb_reset_cycles = 1;

  // Core side: idle mapper, one dummy and one real descriptor of one CU, the frame's symbols, and
  // an anchor late enough for the automatic apply.
  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));

    // The mode inputs are static, so they hold their functional values from the start. Every
    // other input stays X until its reset ends.
    scan_mode = 1'b0;
    scan_en = 1'b0;
    core_rst_n = 1'b0;
    repeat (core_reset_cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    in_data = '0;
    in_valid = '0;
    in_sof = '0;
    desc_length = '0;
    desc_dummy = '0;
    desc_valid = '0;
    anchor = 1'b0;
    core_released = 1'b1;

    repeat (20) @(posedge core_clk);
    #1;
    desc_valid = '1;
    desc_dummy = '1;
    desc_length = {8{11'd1}};
    @(posedge core_clk);
    while (desc_ready !== '1) begin
      @(posedge core_clk);
    end
    #1;
    desc_dummy = '0;
    @(posedge core_clk);
    while (desc_ready !== '1) begin
      @(posedge core_clk);
    end
    #1;
    desc_valid = '0;

    for (int symbol = 0; symbol < 90; symbol++) begin
      in_valid = '1;
      in_sof = symbol == 0 ? '1 : '0;
      in_data = {8{symbol[15:0], ~symbol[15:0]}};
      @(posedge core_clk);
      while (in_ready !== '1) begin
        @(posedge core_clk);
      end
      #1;
    end
    in_valid = '0;
    in_sof = '0;

    repeat (200) @(posedge core_clk);
    #1;
    anchor = 1'b1;
    repeat (3) @(posedge core_clk);
    #1;
    anchor = 1'b0;
  end

  // AHB side: an apply, a snapshot and two reads
  initial begin
    void'($value$plusargs("ahb_reset_cycles=%d", ahb_reset_cycles));
    hresetn = 1'b0;
    repeat (ahb_reset_cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = '0;
    hsize = 3'd2;
    hwdata = '0;
    ahb_released = 1'b1;

    repeat (10) @(posedge hclk);
    ahb_transfer(1'b1, 12'h000, 32'd1);
    ahb_transfer(1'b1, 12'h004, 32'd1);
    ahb_transfer(1'b0, 12'h008, 32'd0);
    ahb_transfer(1'b0, 12'h300, 32'd0);
  end

  initial begin
    wait (core_released && ahb_released);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    $display("FOUR-STATE lanes valid for %0d cycles, %0d AHB wait states", lane_cycles, wait_states);
    if (errors == 0 && lane_cycles > 0 && wait_states > 0) begin
      $display("FOUR-STATE PASS: control outputs known in every cycle for %0d core_clk cycles after reset",
        CHECK_CYCLES);
      $finish;
    end
    $display("FOUR-STATE FAIL: %0d cycles with an unknown control output", errors);
    $fatal(1);
  end

endmodule
