// Superframe scheduler common to all beams. One set of counters walks the header, the CUs and the
// symbols of each CU, marks pilot CUs, and restarts on the rising edge of the anchor. Two slots
// before each data CU it takes the fit-and-advance decision for every beam from that beam's
// registered queue status. Every output to a beam comes from a register of that beam's own.
module sf_scheduler (
  input  logic        clk,
  input  logic        rst,

  input  logic        anchor_sample,

  // active configuration
  input  logic [12:0] sf_cus,
  input  logic [4:0]  pilot_spacing,
  output logic        sf_start,

  // queue status of each beam
  input  logic [7:0]  head_valid,
  input  logic [87:0] head_length,
  input  logic [7:0]  head_dummy,
  input  logic [7:0]  head_ready,
  input  logic [7:0]  frame_busy,

  // to the frame queues, one cycle ahead of beam_insert
  output logic [7:0]  start_frame,
  output logic [7:0]  drop_frame,
  output logic [7:0]  queue_slot_data,
  output logic [7:0]  queue_slot_first,
  output logic [7:0]  queue_slot_last,
  output logic [7:0]  queue_cut,

  // to beam_insert
  output logic [7:0]  slot_valid,
  output logic [7:0]  slot_header,
  output logic [7:0]  slot_pilot,
  output logic [79:0] slot_index,
  output logic [7:0]  slot_restart,

  output logic        early_anchor_event,
  output logic        missed_anchor_event,
  output logic        superframe_event
);

  localparam int BEAMS = 8;

  // anchor edge
  logic anchor_previous;
  logic anchor_rise;

  // A high anchor_previous out of reset keeps a level held through reset from counting as an edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      anchor_previous <= 1'b1;
    end else begin
      anchor_previous <= anchor_sample;
    end
  end

  assign anchor_rise = anchor_sample & ~anchor_previous;

  // superframe counters
  logic        running;
  logic        in_header;
  logic [9:0]  header_index;
  logic [12:0] cu_index;
  logic [6:0]  symbol_index;
  logic        cu_pilot;
  logic [4:0]  pilot_count;
  logic        next_cu_pilot;
  logic        last_cu;
  logic [12:0] data_cus;
  logic [12:0] data_cus_left;

  logic header_decide;
  logic header_last;
  logic symbol_decide;
  logic symbol_last;
  logic at_end;
  logic new_superframe;
  logic enter_first_cu;
  logic enter_next_cu;
  logic decide;

  assign header_decide = header_index == 10'd718;
  assign header_last = header_index == 10'd719;
  assign symbol_decide = symbol_index == 7'd88;
  assign symbol_last = symbol_index == 7'd89;

  assign at_end = running & ~in_header & symbol_last & last_cu;
  assign new_superframe = anchor_rise | at_end;
  assign enter_first_cu = running & ~new_superframe & in_header & header_last;
  assign enter_next_cu = running & ~new_superframe & ~in_header & symbol_last;

  // Decide while the counters stand two slots before the data CU, so that the decision register
  // is in place one slot ahead of the frame queue's first slot.
  assign decide = running & ~anchor_rise
                & ((in_header & header_decide) | (~in_header & symbol_decide & ~last_cu & ~next_cu_pilot));

  // next slot
  logic        running_next;
  logic        in_header_next;
  logic [9:0]  header_index_next;
  logic [6:0]  symbol_index_next;
  logic        cu_pilot_next;

  always_comb begin
    running_next = running | anchor_rise;
    in_header_next = in_header;
    header_index_next = header_index;
    symbol_index_next = symbol_index;
    cu_pilot_next = cu_pilot;
    if (new_superframe) begin
      in_header_next = 1'b1;
      header_index_next = '0;
    end else if (running && in_header) begin
      if (header_last) begin
        in_header_next = 1'b0;
        symbol_index_next = '0;
        cu_pilot_next = 1'b0;
      end else begin
        header_index_next = header_index + 10'd1;
      end
    end else if (running) begin
      if (symbol_last) begin
        symbol_index_next = '0;
        cu_pilot_next = next_cu_pilot;
      end else begin
        symbol_index_next = symbol_index + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      in_header <= 1'b0;
      header_index <= '0;
      cu_index <= '0;
      symbol_index <= '0;
      cu_pilot <= 1'b0;
      pilot_count <= '0;
      next_cu_pilot <= 1'b0;
      last_cu <= 1'b0;
      data_cus_left <= '0;
    end else begin
      running <= running_next;
      in_header <= in_header_next;
      header_index <= header_index_next;
      symbol_index <= symbol_index_next;
      cu_pilot <= cu_pilot_next;

      // CU k is a pilot CU when k + 1 is a multiple of PILOT_SPACING + 1
      next_cu_pilot <= pilot_spacing != '0 && pilot_count == pilot_spacing;
      last_cu <= cu_index + 13'd1 == sf_cus;

      if (new_superframe) begin
        pilot_count <= '0;
      end else if (enter_first_cu) begin
        cu_index <= '0;
        pilot_count <= 5'd1;
        data_cus_left <= data_cus - 13'd1;
      end else if (enter_next_cu) begin
        cu_index <= cu_index + 13'd1;
        if (next_cu_pilot) begin
          pilot_count <= '0;
        end else begin
          pilot_count <= pilot_count + 5'd1;
          data_cus_left <= data_cus_left - 13'd1;
        end
      end

      if (in_header_next && !enter_first_cu) begin
        data_cus_left <= data_cus;
      end
    end
  end

  // Data CUs per superframe, SF_CUS - floor(SF_CUS / (PILOT_SPACING + 1)), by serial division
  // during the header once the new configuration is active.
  logic        superframe_started;
  logic        divide_start;
  logic        divide_busy;
  logic        divide_done;
  logic [3:0]  divide_steps;
  logic [12:0] dividend;
  logic [5:0]  divisor;
  logic [5:0]  remainder;
  logic [12:0] quotient;
  logic [12:0] divide_cus;
  logic        spacing_zero;
  logic [6:0]  partial;
  logic        subtract;

  assign partial = {remainder, dividend[12]};
  assign subtract = partial >= {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (rst) begin
      superframe_started <= 1'b0;
      sf_start <= 1'b0;
      divide_start <= 1'b0;
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
      divide_steps <= '0;
      dividend <= '0;
      divisor <= '0;
      remainder <= '0;
      quotient <= '0;
      divide_cus <= '0;
      spacing_zero <= 1'b0;
      data_cus <= '0;
    end else begin
      superframe_started <= new_superframe;
      sf_start <= superframe_started;
      divide_start <= sf_start;
      divide_done <= divide_busy && divide_steps == 4'd1;

      if (divide_start) begin
        divide_busy <= 1'b1;
        divide_steps <= 4'd13;
        dividend <= sf_cus;
        divide_cus <= sf_cus;
        divisor <= {1'b0, pilot_spacing} + 6'd1;
        spacing_zero <= pilot_spacing == '0;
        remainder <= '0;
        quotient <= '0;
      end else if (divide_busy) begin
        dividend <= {dividend[11:0], 1'b0};
        remainder <= subtract ? 6'(partial - {1'b0, divisor}) : partial[5:0];
        quotient <= {quotient[11:0], subtract};
        divide_steps <= divide_steps - 4'd1;
        if (divide_steps == 4'd1) begin
          divide_busy <= 1'b0;
        end
      end

      if (divide_done) begin
        data_cus <= spacing_zero ? divide_cus : divide_cus - quotient;
      end
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      early_anchor_event <= 1'b0;
      missed_anchor_event <= 1'b0;
      superframe_event <= 1'b0;
    end else begin
      early_anchor_event <= anchor_rise & running & ~at_end;
      missed_anchor_event <= at_end & ~anchor_rise;
      superframe_event <= new_superframe;
    end
  end

  // slot of the next cycle, decoded once for the per-beam copies
  logic       next_valid;
  logic       next_header;
  logic       next_pilot;
  logic [9:0] next_index;
  logic       next_restart;
  logic       next_data;
  logic       next_first;
  logic       next_last;
  logic       next_cut;

  assign next_valid = running_next;
  assign next_header = in_header_next;
  assign next_pilot = ~in_header_next & cu_pilot_next;
  assign next_index = in_header_next ? header_index_next : {3'd0, symbol_index_next};
  assign next_restart = enter_first_cu;
  assign next_data = running_next & ~in_header_next & ~cu_pilot_next;
  assign next_first = enter_first_cu | (enter_next_cu & ~next_cu_pilot);
  assign next_last = running & ~new_superframe & ~in_header & symbol_decide & ~cu_pilot;
  assign next_cut = anchor_rise & running & ~at_end;

  // per-beam registers: the decision, the frame queue's slot, then beam_insert's slot a cycle later
  for (genvar beam = 0; beam < BEAMS; beam++) begin : g_beam
    logic [10:0] length;
    logic        available;
    logic        drop;
    logic        fits;
    logic        start;
    logic        queue_valid;
    logic        queue_header;
    logic        queue_pilot;
    logic [9:0]  queue_index;
    logic        queue_restart;

    assign length = head_length[11*beam +: 11];
    assign available = head_valid[beam] & ~frame_busy[beam];
    assign drop = available & (length == '0 || {2'd0, length} > data_cus);
    assign fits = {2'd0, length} <= data_cus_left;
    assign start = available & ~drop & fits & (head_dummy[beam] | head_ready[beam]);

    // Keep synthesis from merging the equal copies of the eight beams back into one register.
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        start_frame[beam] <= 1'b0;
        drop_frame[beam] <= 1'b0;
        queue_slot_data[beam] <= 1'b0;
        queue_slot_first[beam] <= 1'b0;
        queue_slot_last[beam] <= 1'b0;
        queue_cut[beam] <= 1'b0;
        queue_valid <= 1'b0;
        queue_header <= 1'b0;
        queue_pilot <= 1'b0;
        queue_index <= '0;
        queue_restart <= 1'b0;
        slot_valid[beam] <= 1'b0;
        slot_header[beam] <= 1'b0;
        slot_pilot[beam] <= 1'b0;
        slot_index[10*beam +: 10] <= '0;
        slot_restart[beam] <= 1'b0;
      end else begin
        start_frame[beam] <= decide & start;
        drop_frame[beam] <= decide & drop;

        queue_slot_data[beam] <= next_data;
        queue_slot_first[beam] <= next_first;
        queue_slot_last[beam] <= next_last;
        queue_cut[beam] <= next_cut;
        queue_valid <= next_valid;
        queue_header <= next_header;
        queue_pilot <= next_pilot;
        queue_index <= next_index;
        queue_restart <= next_restart;

        slot_valid[beam] <= queue_valid;
        slot_header[beam] <= queue_header;
        slot_pilot[beam] <= queue_pilot;
        slot_index[10*beam +: 10] <= queue_index;
        slot_restart[beam] <= queue_restart;
      end
    end
  end

endmodule
