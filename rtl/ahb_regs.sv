// AHB-Lite register slave with the crossings between hclk and core_clk. APPLY copies the hclk
// configuration registers into a transfer bank and runs a four-phase request and acknowledge, in
// which the core copies that bank into its pending bank; the active bank takes the pending one at
// the next superframe start. SNAPSHOT runs the same handshake to copy the core's counters into a
// snapshot bank on one core edge, which AHB then reads. Both writes are held until the
// acknowledge returns, and end with ERROR if the core is in reset.
module ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         test_enable,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         sf_start,
  output logic [12:0]  sf_cus,
  output logic [4:0]   pilot_spacing,
  output logic [3:0]   format,
  output logic [63:0]  seq_index,
  output logic [143:0] seed,
  input  logic [7:0]   underrun_event,
  input  logic [7:0]   short_event,
  input  logic [7:0]   long_event,
  input  logic [7:0]   dropped_event,
  input  logic         early_anchor_event,
  input  logic         missed_anchor_event,
  input  logic         superframe_event
);

  // Each bank holds a global word {SF_CUS, PILOT_SPACING, FORMAT} and, for beam b, the word
  // {SEQ_INDEX, SEED} at bits 26b + 25 to 26b.
  localparam logic [21:0] GLOBAL_RESET = {13'd6798, 5'd16, 4'd0};
  localparam logic [17:0] SEED_RESET = 18'd1;

  localparam int COUNTERS = 35;

  // Word addresses, haddr[11:2]
  localparam logic [9:0] WORD_APPLY = 10'h000;
  localparam logic [9:0] WORD_SNAPSHOT = 10'h001;
  localparam logic [9:0] WORD_STATUS = 10'h002;
  localparam logic [9:0] WORD_SF_CUS = 10'h004;
  localparam logic [9:0] WORD_PILOT_SPACING = 10'h005;
  localparam logic [9:0] WORD_FORMAT = 10'h006;

  logic hclk_reset;

  assign hclk_reset = ~hresetn;

  // Crossings

  logic core_in_reset;
  logic apply_request;
  logic apply_request_core;
  logic apply_acknowledge;
  logic apply_acknowledged;
  logic snapshot_request;
  logic snapshot_request_core;
  logic snapshot_acknowledge;
  logic snapshot_acknowledged;

  // The status synchronizer has no reset, so STATUS and the apply logic see the core's real state
  // in the first cycles after hresetn.
  sync_2ff #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk(hclk),
    .rst(1'b0),
    .d  (core_rst),
    .q  (core_in_reset)
  );

  // The requests read as high through a core reset. The core then takes a request only after
  // it has seen the line low, so a request left high across the reset is never copied.
  sync_2ff #(.RESET_VALUE(1'b1)) u_apply_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (apply_request),
    .q  (apply_request_core)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_snapshot_request_sync (
    .clk(core_clk),
    .rst(core_rst),
    .d  (snapshot_request),
    .q  (snapshot_request_core)
  );

  // The acknowledges read as high after hresetn, so no new request starts until the core has
  // finished a copy that was in flight when the bus was reset.
  sync_2ff #(.RESET_VALUE(1'b1)) u_apply_acknowledge_sync (
    .clk(hclk),
    .rst(hclk_reset),
    .d  (apply_acknowledge),
    .q  (apply_acknowledged)
  );

  sync_2ff #(.RESET_VALUE(1'b1)) u_snapshot_acknowledge_sync (
    .clk(hclk),
    .rst(hclk_reset),
    .d  (snapshot_acknowledge),
    .q  (snapshot_acknowledged)
  );

  // AHB address phase

  logic       address_phase;
  logic       access_clk;
  logic       access_valid;
  logic       access_write;
  logic       access_bad;
  logic [9:0] access_word;

  assign address_phase = hsel & htrans[1] & hready;

  clock_gate #(.LOADS(13)) u_access_gate (
    .clk        (hclk),
    .enable     (hready | hclk_reset),
    .test_enable(test_enable),
    .gated_clk  (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (hclk_reset) begin
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_bad <= 1'b0;
      access_word <= 10'd0;
    end else begin
      access_valid <= address_phase;
      access_write <= hwrite;
      access_bad <= hsize != 3'd2 || haddr[1:0] != 2'd0;
      access_word <= haddr[11:2];
    end
  end

  // counter read, taken from the snapshot bank in the address phase
  logic [15:0] snapshot [COUNTERS];
  logic        counter_address;
  logic [5:0]  counter_index;
  logic        counter_read_load;
  logic        counter_read_clk;
  logic [15:0] counter_read;

  always_comb begin
    counter_address = 1'b0;
    counter_index = 6'd0;
    if (haddr[11:7] == 5'b00100) begin
      counter_address = 1'b1;
      counter_index = {1'b0, haddr[6:2]};
    end else if (haddr[11:4] == 8'h30 && haddr[3:2] != 2'd3) begin
      counter_address = 1'b1;
      counter_index = 6'd32 + {4'd0, haddr[3:2]};
    end
  end

  assign counter_read_load = address_phase & ~hwrite & counter_address;

  clock_gate #(.LOADS(16)) u_counter_read_gate (
    .clk        (hclk),
    .enable     (counter_read_load | hclk_reset),
    .test_enable(test_enable),
    .gated_clk  (counter_read_clk)
  );

  // The snapshot bank is core_clk data. It changes only while SNAPSHOT holds the bus, or within
  // two core cycles of an hresetn that abandons one, so it is stable whenever this samples it.
  always_ff @(posedge counter_read_clk) begin
    if (hclk_reset) begin
      counter_read <= 16'd0;
    end else begin
      counter_read <= snapshot[counter_index];
    end
  end

  // AHB data phase

  typedef enum logic [1:0] {
    RESPONSE_IDLE,
    RESPONSE_APPLY,
    RESPONSE_SNAPSHOT,
    RESPONSE_ERROR
  } response_t;

  response_t response_state;
  response_t response_next;

  logic       word_beam;
  logic [2:0] word_beam_index;
  logic       word_seed;
  logic       word_counter;
  logic       first_cycle;
  logic       write_zero;
  logic       write_command;
  logic       first_error;
  logic       register_write;
  logic       apply_software_done;
  logic       snapshot_done;

  assign word_beam = access_word[9:4] == 6'h04;
  assign word_beam_index = access_word[3:1];
  assign word_seed = access_word[0];
  assign word_counter = access_word[9:5] == 5'b00100 || (access_word[9:2] == 8'h30 && access_word[1:0] != 2'd3);

  // SF_CUS and SEED refuse 0, so their write data decides the response in the first cycle.
  assign first_cycle = access_valid && response_state == RESPONSE_IDLE;
  assign write_zero = access_write && ((access_word == WORD_SF_CUS && hwdata[12:0] == 13'd0) || (word_beam && word_seed && hwdata[17:0] == 18'd0));
  assign write_command = access_write && hwdata[0] && (access_word == WORD_APPLY || access_word == WORD_SNAPSHOT);
  assign first_error = first_cycle && (access_bad || write_zero || (write_command && core_in_reset));
  assign register_write = first_cycle && access_write && !access_bad && !write_zero;

  always_comb begin
    response_next = response_state;
    hreadyout = 1'b1;
    hresp = 1'b0;
    case (response_state)
      RESPONSE_IDLE: begin
        if (first_error) begin
          response_next = RESPONSE_ERROR;
          hreadyout = 1'b0;
          hresp = 1'b1;
        end else if (first_cycle && write_command && access_word == WORD_APPLY) begin
          response_next = RESPONSE_APPLY;
          hreadyout = 1'b0;
        end else if (first_cycle && write_command) begin
          response_next = RESPONSE_SNAPSHOT;
          hreadyout = 1'b0;
        end
      end
      RESPONSE_APPLY: begin
        if (core_in_reset) begin
          response_next = RESPONSE_ERROR;
          hreadyout = 1'b0;
          hresp = 1'b1;
        end else if (apply_software_done) begin
          response_next = RESPONSE_IDLE;
        end else begin
          hreadyout = 1'b0;
        end
      end
      RESPONSE_SNAPSHOT: begin
        if (core_in_reset) begin
          response_next = RESPONSE_ERROR;
          hreadyout = 1'b0;
          hresp = 1'b1;
        end else if (snapshot_done) begin
          response_next = RESPONSE_IDLE;
        end else begin
          hreadyout = 1'b0;
        end
      end
      default: begin
        response_next = RESPONSE_IDLE;
        hresp = 1'b1;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      response_state <= RESPONSE_IDLE;
    end else begin
      response_state <= response_next;
    end
  end

  // Configuration registers

  logic [21:0]  register_global;
  logic [207:0] register_beams;
  logic [12:0]  sf_cus_register;
  logic [4:0]   pilot_spacing_register;
  logic [3:0]   format_register;
  logic         sf_cus_clk;
  logic         pilot_spacing_clk;
  logic         format_clk;

  clock_gate #(.LOADS(13)) u_sf_cus_gate (
    .clk        (hclk),
    .enable     ((register_write && access_word == WORD_SF_CUS) || hclk_reset),
    .test_enable(test_enable),
    .gated_clk  (sf_cus_clk)
  );

  always_ff @(posedge sf_cus_clk) begin
    sf_cus_register <= hclk_reset ? GLOBAL_RESET[21:9] : hwdata[12:0];
  end

  clock_gate #(.LOADS(5)) u_pilot_spacing_gate (
    .clk        (hclk),
    .enable     ((register_write && access_word == WORD_PILOT_SPACING) || hclk_reset),
    .test_enable(test_enable),
    .gated_clk  (pilot_spacing_clk)
  );

  always_ff @(posedge pilot_spacing_clk) begin
    pilot_spacing_register <= hclk_reset ? GLOBAL_RESET[8:4] : hwdata[4:0];
  end

  clock_gate #(.LOADS(4)) u_format_gate (
    .clk        (hclk),
    .enable     ((register_write && access_word == WORD_FORMAT) || hclk_reset),
    .test_enable(test_enable),
    .gated_clk  (format_clk)
  );

  always_ff @(posedge format_clk) begin
    format_register <= hclk_reset ? GLOBAL_RESET[3:0] : hwdata[3:0];
  end

  assign register_global = {sf_cus_register, pilot_spacing_register, format_register};

  for (genvar beam = 0; beam < 8; beam++) begin : g_beam_registers
    logic        beam_write;
    logic        seq_index_clk;
    logic        seed_clk;
    logic [7:0]  seq_index_register;
    logic [17:0] seed_register;

    assign beam_write = register_write && word_beam && word_beam_index == 3'(beam);

    clock_gate #(.LOADS(8)) u_seq_index_gate (
      .clk        (hclk),
      .enable     ((beam_write && !word_seed) || hclk_reset),
      .test_enable(test_enable),
      .gated_clk  (seq_index_clk)
    );

    always_ff @(posedge seq_index_clk) begin
      seq_index_register <= hclk_reset ? 8'(beam) : hwdata[7:0];
    end

    clock_gate #(.LOADS(18)) u_seed_gate (
      .clk        (hclk),
      .enable     ((beam_write && word_seed) || hclk_reset),
      .test_enable(test_enable),
      .gated_clk  (seed_clk)
    );

    always_ff @(posedge seed_clk) begin
      seed_register <= hclk_reset ? SEED_RESET : hwdata[17:0];
    end

    assign register_beams[26*beam +: 26] = {seq_index_register, seed_register};
  end

  // read data
  always_comb begin
    hrdata = 32'd0;
    if (access_word == WORD_STATUS) begin
      hrdata[0] = core_in_reset;
    end
    if (access_word == WORD_SF_CUS) begin
      hrdata[12:0] = sf_cus_register;
    end
    if (access_word == WORD_PILOT_SPACING) begin
      hrdata[4:0] = pilot_spacing_register;
    end
    if (access_word == WORD_FORMAT) begin
      hrdata[3:0] = format_register;
    end
    if (word_beam && !word_seed) begin
      hrdata[7:0] = register_beams[26*word_beam_index + 18 +: 8];
    end
    if (word_beam && word_seed) begin
      hrdata[17:0] = register_beams[26*word_beam_index +: 18];
    end
    if (word_counter) begin
      hrdata[15:0] = counter_read;
    end
  end

  // Apply, hclk side

  logic         apply_load;
  logic         apply_automatic;
  logic         automatic_apply_pending;
  logic         apply_ready;
  logic         apply_start_automatic;
  logic         apply_start_software;
  logic         apply_start;
  logic [21:0]  transfer_global;
  logic [207:0] transfer_beams;

  // A core reset queues the automatic apply, which goes ahead of a held APPLY.
  assign apply_ready = !apply_load && !apply_request && !apply_acknowledged && !core_in_reset;
  assign apply_start_automatic = apply_ready && automatic_apply_pending;
  assign apply_start_software = apply_ready && !automatic_apply_pending && response_state == RESPONSE_APPLY;
  assign apply_start = apply_start_automatic || apply_start_software;
  assign apply_software_done = apply_request && apply_acknowledged && !apply_automatic;

  // The request rises one cycle after the transfer bank loads, and falls when the acknowledge
  // arrives or the core is seen in reset.
  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      apply_load <= 1'b0;
      apply_request <= 1'b0;
      apply_automatic <= 1'b0;
      automatic_apply_pending <= 1'b0;
    end else begin
      apply_load <= apply_start;
      apply_request <= !core_in_reset && (apply_load || (apply_request && !apply_acknowledged));
      apply_automatic <= apply_start ? apply_start_automatic : apply_automatic;
      automatic_apply_pending <= core_in_reset || (automatic_apply_pending && !apply_start_automatic);
    end
  end

  // Transfer bank: no reset, and it loads only with the handshake idle, so the core always
  // copies a settled bank, also across hresetn.
  logic transfer_global_clk;

  clock_gate #(.LOADS(22)) u_transfer_global_gate (
    .clk        (hclk),
    .enable     (apply_start),
    .test_enable(test_enable),
    .gated_clk  (transfer_global_clk)
  );

  always_ff @(posedge transfer_global_clk) begin
    transfer_global <= register_global;
  end

  for (genvar beam = 0; beam < 8; beam++) begin : g_transfer
    logic        transfer_beam_clk;
    logic [25:0] transfer_beam;

    clock_gate #(.LOADS(26)) u_transfer_beam_gate (
      .clk        (hclk),
      .enable     (apply_start),
      .test_enable(test_enable),
      .gated_clk  (transfer_beam_clk)
    );

    always_ff @(posedge transfer_beam_clk) begin
      transfer_beam <= register_beams[26*beam +: 26];
    end

    assign transfer_beams[26*beam +: 26] = transfer_beam;
  end

  // Snapshot, hclk side

  logic snapshot_start;

  assign snapshot_start = response_state == RESPONSE_SNAPSHOT && !snapshot_request && !snapshot_acknowledged && !core_in_reset;
  assign snapshot_done = snapshot_request && snapshot_acknowledged;

  always_ff @(posedge hclk) begin
    if (hclk_reset) begin
      snapshot_request <= 1'b0;
    end else begin
      snapshot_request <= !core_in_reset && (snapshot_start || (snapshot_request && !snapshot_acknowledged));
    end
  end

  // Apply, core side

  logic apply_armed;
  logic apply_copy;
  logic pending_valid;
  logic active_load;

  assign apply_copy = apply_request_core && apply_armed && !apply_acknowledge;
  assign active_load = sf_start && pending_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      apply_armed <= 1'b0;
      apply_acknowledge <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      apply_armed <= apply_armed || !apply_request_core;
      apply_acknowledge <= apply_request_core && (apply_acknowledge || apply_copy);
      pending_valid <= apply_copy || (pending_valid && !sf_start);
    end
  end

  // pending and active banks
  logic        pending_global_clk;
  logic        active_global_clk;
  logic [21:0] pending_global;
  logic [21:0] active_global;

  clock_gate #(.LOADS(22)) u_pending_global_gate (
    .clk        (core_clk),
    .enable     (apply_copy || core_rst),
    .test_enable(test_enable),
    .gated_clk  (pending_global_clk)
  );

  always_ff @(posedge pending_global_clk) begin
    if (core_rst) begin
      pending_global <= GLOBAL_RESET;
    end else begin
      pending_global <= transfer_global;
    end
  end

  clock_gate #(.LOADS(22)) u_active_global_gate (
    .clk        (core_clk),
    .enable     (active_load || core_rst),
    .test_enable(test_enable),
    .gated_clk  (active_global_clk)
  );

  always_ff @(posedge active_global_clk) begin
    if (core_rst) begin
      active_global <= GLOBAL_RESET;
    end else begin
      active_global <= pending_global;
    end
  end

  for (genvar beam = 0; beam < 8; beam++) begin : g_beam_banks
    logic        pending_beam_clk;
    logic        active_beam_clk;
    logic [25:0] pending_beam;
    logic [25:0] active_beam;

    clock_gate #(.LOADS(26)) u_pending_beam_gate (
      .clk        (core_clk),
      .enable     (apply_copy || core_rst),
      .test_enable(test_enable),
      .gated_clk  (pending_beam_clk)
    );

    always_ff @(posedge pending_beam_clk) begin
      if (core_rst) begin
        pending_beam <= {8'(beam), SEED_RESET};
      end else begin
        pending_beam <= transfer_beams[26*beam +: 26];
      end
    end

    clock_gate #(.LOADS(26)) u_active_beam_gate (
      .clk        (core_clk),
      .enable     (active_load || core_rst),
      .test_enable(test_enable),
      .gated_clk  (active_beam_clk)
    );

    always_ff @(posedge active_beam_clk) begin
      if (core_rst) begin
        active_beam <= {8'(beam), SEED_RESET};
      end else begin
        active_beam <= pending_beam;
      end
    end

    assign seq_index[8*beam +: 8] = active_beam[25:18];
    assign seed[18*beam +: 18] = active_beam[17:0];
  end

  assign {sf_cus, pilot_spacing, format} = active_global;

  // Counters and snapshot, core side

  logic [COUNTERS-1:0] counter_event;
  logic [15:0]         counter [COUNTERS];
  logic                snapshot_armed;
  logic                snapshot_copy;

  // Counters 4b to 4b + 3 hold beam b's underrun, short, long and dropped counts (word 0x80 + n),
  // and counters 32 to 34 the early anchor, missed anchor and superframe counts (word 0xC0 + n - 32).
  for (genvar beam = 0; beam < 8; beam++) begin : g_beam_events
    assign counter_event[4*beam] = underrun_event[beam];
    assign counter_event[4*beam+1] = short_event[beam];
    assign counter_event[4*beam+2] = long_event[beam];
    assign counter_event[4*beam+3] = dropped_event[beam];
  end

  assign counter_event[32] = early_anchor_event;
  assign counter_event[33] = missed_anchor_event;
  assign counter_event[34] = superframe_event;

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counters
    logic        counter_clk;
    logic [15:0] count;

    clock_gate #(.LOADS(16)) u_counter_gate (
      .clk        (core_clk),
      .enable     ((counter_event[index] && count != 16'hffff) || core_rst),
      .test_enable(test_enable),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      count <= core_rst ? 16'd0 : count + 16'd1;
    end

    assign counter[index] = count;
  end

  assign snapshot_copy = snapshot_request_core && snapshot_armed && !snapshot_acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      snapshot_armed <= 1'b0;
      snapshot_acknowledge <= 1'b0;
    end else begin
      snapshot_armed <= snapshot_armed || !snapshot_request_core;
      snapshot_acknowledge <= snapshot_request_core && (snapshot_acknowledge || snapshot_copy);
    end
  end

  // Snapshot bank: no reset, one clock gate for each beam's four counters and one for the rest.
  for (genvar group = 0; group < 9; group++) begin : g_snapshot
    localparam int FIRST = 4 * group;
    localparam int SIZE = group < 8 ? 4 : 3;

    logic               snapshot_clk;
    logic [16*SIZE-1:0] words;

    clock_gate #(.LOADS(16 * SIZE)) u_snapshot_gate (
      .clk        (core_clk),
      .enable     (snapshot_copy),
      .test_enable(test_enable),
      .gated_clk  (snapshot_clk)
    );

    for (genvar word = 0; word < SIZE; word++) begin : g_word
      always_ff @(posedge snapshot_clk) begin
        words[16*word +: 16] <= counter[FIRST + word];
      end

      assign snapshot[FIRST + word] = words[16*word +: 16];
    end
  end

endmodule
