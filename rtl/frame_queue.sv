// Symbol queue and reader of one beam. Words from the input stage are staged and written into the
// SRAM. A prefetcher reads each frame's words from its start word into a four-word buffer, tagged
// with the frame and word number, and moves to the next frame once it holds enough for the frame's
// slots. The reader fills every slot of a started frame from that buffer by position, so a late
// word becomes a dummy symbol and is discarded, and a frame always takes exactly 90 L slots.
module frame_queue #(
  parameter int DESC_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // words from the input stage
  input  logic                          word_valid,
  input  logic [6:0]                    word_address,
  input  logic [63:0]                   word_data,
  output logic                          word_space,

  // descriptor queue, scheduling head
  input  logic                          head_valid,
  input  logic [$clog2(DESC_DEPTH)-1:0] head_index,
  input  logic [10:0]                   head_length,
  input  logic                          head_dummy,
  output logic                          head_pop,
  output logic                          head_close,

  // descriptor queue, prefetch
  input  logic                          fetch_valid,
  input  logic [10:0]                   fetch_length,
  input  logic                          fetch_dummy,
  input  logic [7:0]                    fetch_start_address,
  input  logic                          fetch_start_valid,
  input  logic [7:0]                    fetch_end_address,
  input  logic                          fetch_complete,
  input  logic                          fetch_odd,
  input  logic                          fetch_closed,
  output logic                          fetch_advance,

  output logic                          close_frame,
  output logic [$clog2(DESC_DEPTH)-1:0] close_index,

  // slot stream, one cycle ahead of beam_insert
  input  logic                          slot_data,
  input  logic                          slot_first,
  input  logic                          slot_last,
  input  logic                          cut,
  input  logic                          start_frame,
  input  logic                          drop_frame,
  output logic                          frame_busy,

  // to beam_insert, with its slot
  output logic                          data_dummy,
  output logic [31:0]                   data_symbol,

  output logic                          underrun_event,
  output logic                          short_event,
  output logic                          dropped_event
);

  localparam int INDEX_WIDTH = $clog2(DESC_DEPTH);
  localparam int BUFFER_DEPTH = 4;

  // write staging and SRAM
  logic        stage_valid;
  logic [6:0]  stage_address;
  logic [63:0] stage_data;
  logic        stage_clk;
  logic        read_enable;
  logic [63:0] read_data;
  logic [7:0]  fetch_pointer;

  clock_gate #(.LOADS(71)) u_stage_gate (
    .clk        (clk),
    .enable     (rst | word_valid),
    .test_enable(test_enable),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    if (rst) begin
      stage_address <= '0;
      stage_data <= '0;
    end else begin
      stage_address <= word_address;
      stage_data <= word_data;
    end
  end

  sram_2p_128x64 u_sram (
    .clk          (clk),
    .write_enable (stage_valid),
    .write_address(stage_address),
    .write_data   (stage_data),
    .read_enable  (read_enable),
    .read_address (fetch_pointer[6:0]),
    .read_data    (read_data)
  );

  // Words are readable two edges after their write, so a read never meets a write of its address.
  logic [7:0] staged_pointer;
  logic [7:0] written_pointer;
  logic [7:0] readable_pointer;
  logic [7:0] occupancy;

  assign occupancy = staged_pointer - fetch_pointer;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      staged_pointer <= '0;
      written_pointer <= '0;
      readable_pointer <= '0;
      word_space <= 1'b0;
    end else begin
      stage_valid <= word_valid;
      if (word_valid) begin
        staged_pointer <= staged_pointer + 8'd1;
      end
      written_pointer <= staged_pointer;
      readable_pointer <= written_pointer;
      // two more words may be staged before the input stage sees this
      word_space <= occupancy <= 8'd126;
    end
  end

  same_address_never : assert property (@(posedge clk) disable iff (rst)
    !(read_enable && stage_valid && fetch_pointer[6:0] == stage_address));

  // prefetch buffer
  logic                     buffer_marker [BUFFER_DEPTH];
  logic                     buffer_lower_only [BUFFER_DEPTH];
  logic [3:0]               buffer_sequence [BUFFER_DEPTH];
  logic [16:0]              buffer_position [BUFFER_DEPTH];
  logic [63:0]              buffer_data [BUFFER_DEPTH];
  logic [2:0]               buffer_count;
  logic                     buffer_pop;
  logic                     buffer_push;
  logic                     push_marker;
  logic [3:0]               push_sequence;
  logic [16:0]              push_position;
  logic                     push_lower_only;
  logic [63:0]              push_data;

  // read in flight
  logic        flight_valid;
  logic [3:0]  flight_sequence;
  logic [16:0] flight_position;
  logic        flight_lower_only;

  // prefetcher
  logic        fetch_running;
  logic        fetch_stale;
  logic [3:0]  fetch_sequence;
  logic [10:0] fetch_cu;
  logic [5:0]  fetch_word;
  logic        near_end;
  logic [3:0]  near_end_sequence;
  logic        fetch_has_symbols;
  logic        fetch_usable;
  logic        done_count;
  logic        done_complete;
  logic        done_other;
  logic        marker_room;
  logic        read_room;
  logic        fetch_jump;
  logic        fetch_leave;

  assign fetch_has_symbols = ~fetch_dummy & fetch_length != '0;
  assign fetch_usable = ~fetch_stale & fetch_valid;
  assign done_count = fetch_cu == fetch_length;
  assign done_complete = fetch_complete & fetch_pointer == fetch_end_address;
  assign done_other = fetch_closed | (near_end & near_end_sequence == fetch_sequence);
  assign marker_room = ~flight_valid & buffer_count < 3'd4;
  assign read_room = {1'b0, buffer_count} + {3'd0, flight_valid} < 4'd4;

  // Only a frame that ends short of its 45 L words gets an end marker in the buffer.
  assign fetch_jump = ~fetch_running & fetch_usable & fetch_has_symbols & ~fetch_closed & fetch_start_valid;
  assign fetch_leave = fetch_running & (done_count | done_other | (done_complete & marker_room));
  assign fetch_advance = fetch_leave | (~fetch_running & fetch_usable & (~fetch_has_symbols | fetch_closed));
  assign push_marker = fetch_running & ~done_count & ~done_other & done_complete & marker_room;

  assign read_enable = fetch_running & ~done_count & ~done_other & ~done_complete
                     & fetch_pointer != readable_pointer & read_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_running <= 1'b0;
      fetch_stale <= 1'b0;
      fetch_sequence <= '0;
      fetch_pointer <= '0;
      fetch_cu <= '0;
      fetch_word <= '0;
      flight_valid <= 1'b0;
      flight_sequence <= '0;
      flight_position <= '0;
      flight_lower_only <= 1'b0;
    end else begin
      fetch_stale <= fetch_advance;
      flight_valid <= read_enable;
      flight_sequence <= fetch_sequence;
      flight_position <= {fetch_cu, fetch_word};
      flight_lower_only <= fetch_complete & fetch_odd & (fetch_pointer + 8'd1 == fetch_end_address);

      if (fetch_advance && (fetch_running || fetch_has_symbols)) begin
        fetch_sequence <= fetch_sequence + 4'd1;
      end

      if (fetch_jump) begin
        fetch_running <= 1'b1;
        fetch_pointer <= fetch_start_address;
        fetch_cu <= '0;
        fetch_word <= '0;
      end else if (fetch_leave) begin
        fetch_running <= 1'b0;
      end else if (read_enable) begin
        fetch_pointer <= fetch_pointer + 8'd1;
        if (fetch_word == 6'd44) begin
          fetch_word <= '0;
          fetch_cu <= fetch_cu + 11'd1;
        end else begin
          fetch_word <= fetch_word + 6'd1;
        end
      end
    end
  end

  // buffer input: read data the cycle after the read, else an end-of-frame marker
  assign buffer_push = flight_valid | push_marker;
  assign push_sequence = flight_valid ? flight_sequence : fetch_sequence;
  assign push_position = flight_position;
  assign push_lower_only = flight_lower_only;
  assign push_data = read_data;

  // A circular buffer, so that a pop moves one pointer and not the 87-bit entries.
  logic [1:0] buffer_read;
  logic [1:0] buffer_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_count <= '0;
      buffer_read <= '0;
      buffer_write <= '0;
    end else begin
      buffer_count <= buffer_count - {2'd0, buffer_pop} + {2'd0, buffer_push};
      if (buffer_pop) begin
        buffer_read <= buffer_read + 2'd1;
      end
      if (buffer_push) begin
        buffer_write <= buffer_write + 2'd1;
      end
    end
  end

  for (genvar slot = 0; slot < BUFFER_DEPTH; slot++) begin : g_buffer
    logic load;
    logic slot_clk;
    logic        marker;
    logic        lower_only;
    logic [3:0]  sequence_number;
    logic [16:0] position;
    logic [63:0] data;

    assign load = buffer_push && buffer_write == 2'(slot);

    clock_gate #(.LOADS(87)) u_gate (
      .clk        (clk),
      .enable     (rst | load),
      .test_enable(test_enable),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        marker <= 1'b0;
        lower_only <= 1'b0;
        sequence_number <= '0;
        position <= '0;
        data <= '0;
      end else begin
        marker <= ~flight_valid;
        lower_only <= push_lower_only;
        sequence_number <= push_sequence;
        position <= push_position;
        data <= push_data;
      end
    end

    assign buffer_marker[slot] = marker;
    assign buffer_lower_only[slot] = lower_only;
    assign buffer_sequence[slot] = sequence_number;
    assign buffer_position[slot] = position;
    assign buffer_data[slot] = data;
  end

  // head of the buffer
  logic        head_marker_bit;
  logic        head_lower_only;
  logic [3:0]  head_sequence;
  logic [16:0] head_position;
  logic [63:0] head_data;

  assign head_marker_bit = buffer_marker[buffer_read];
  assign head_lower_only = buffer_lower_only[buffer_read];
  assign head_sequence = buffer_sequence[buffer_read];
  assign head_position = buffer_position[buffer_read];
  assign head_data = buffer_data[buffer_read];

  // reader state
  logic                     playing;
  logic                     playing_dummy;
  logic [3:0]               play_sequence;
  logic [3:0]               played_count;
  logic [10:0]              frame_cus_left;
  logic [10:0]              need_cu;
  logic [5:0]               need_word;
  logic                     need_half;
  logic                     ended;
  logic                     short_counted;
  logic [INDEX_WIDTH-1:0]   frame_index;

  // head of the buffer against the slot's need
  logic        playing_symbols;
  logic [3:0]  current_sequence;
  logic [3:0]  sequence_offset;
  logic        head_present;
  logic        head_current;
  logic        head_earlier;
  logic        head_behind;
  logic        head_match;
  logic        head_stale;
  logic        head_marker;
  logic        take_lower;
  logic        take_upper;
  logic        padding;
  logic        use_symbol;
  logic        frame_end;
  logic        head_has_symbols;

  assign playing_symbols = playing & ~playing_dummy;
  assign current_sequence = playing_symbols ? play_sequence : played_count;
  assign sequence_offset = head_sequence - current_sequence;
  assign head_present = buffer_count != '0;
  assign head_earlier = head_present & sequence_offset[3];
  assign head_current = head_present & playing_symbols & sequence_offset == '0;
  assign head_behind = head_position < {need_cu, need_word};
  assign head_match = head_current & ~head_marker_bit & head_position == {need_cu, need_word};
  assign head_marker = head_current & head_marker_bit;
  assign head_stale = head_earlier | (head_current & ~head_marker_bit & head_behind);

  assign take_lower = slot_data & playing_symbols & ~ended & head_match & ~need_half;
  assign take_upper = slot_data & playing_symbols & ~ended & head_match & need_half & ~head_lower_only;
  assign padding = slot_data & playing_symbols
                 & (ended | head_marker | (head_match & need_half & head_lower_only));
  assign use_symbol = take_lower | take_upper;
  assign buffer_pop = head_stale | head_marker | (head_match & need_half & slot_data & playing_symbols & ~ended);

  assign frame_end = slot_data & slot_last & playing & frame_cus_left == '0;
  assign head_has_symbols = ~head_dummy & head_length != '0;

  assign head_pop = ~cut & (start_frame | drop_frame);
  assign head_close = ~cut & drop_frame;
  assign close_frame = playing & (cut | frame_end);
  assign close_index = frame_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      playing <= 1'b0;
      playing_dummy <= 1'b0;
      play_sequence <= '0;
      played_count <= '0;
      frame_cus_left <= '0;
      need_cu <= '0;
      need_word <= '0;
      need_half <= 1'b0;
      ended <= 1'b0;
      short_counted <= 1'b0;
      frame_index <= '0;
      frame_busy <= 1'b0;
      near_end <= 1'b0;
      near_end_sequence <= '0;
      data_dummy <= 1'b1;
      data_symbol <= '0;
      underrun_event <= 1'b0;
      short_event <= 1'b0;
      dropped_event <= 1'b0;
    end else begin
      frame_busy <= playing & frame_cus_left != '0;
      near_end <= playing_symbols & frame_cus_left == '0 & need_word >= 6'd41;
      near_end_sequence <= play_sequence;

      // this slot's symbol
      data_dummy <= ~use_symbol;
      data_symbol <= take_upper ? head_data[63:32] : (take_lower ? head_data[31:0] : 32'd0);
      underrun_event <= slot_data & playing_symbols & ~use_symbol & ~padding;
      short_event <= padding & ~short_counted;
      dropped_event <= head_close;

      if (padding) begin
        short_counted <= 1'b1;
      end
      if (head_marker | padding) begin
        ended <= 1'b1;
      end

      if (slot_data & playing_symbols) begin
        need_half <= ~need_half;
        if (need_half) begin
          if (need_word == 6'd44) begin
            need_word <= '0;
            need_cu <= need_cu + 11'd1;
          end else begin
            need_word <= need_word + 6'd1;
          end
        end
      end

      if (slot_first & playing & frame_cus_left != '0) begin
        frame_cus_left <= frame_cus_left - 11'd1;
      end

      if (cut | frame_end) begin
        playing <= 1'b0;
      end

      // decisions take effect on the edge before the CU's first slot
      if (~cut & start_frame & head_valid) begin
        playing <= 1'b1;
        playing_dummy <= head_dummy;
        frame_cus_left <= head_length;
        frame_index <= head_index;
        need_cu <= '0;
        need_word <= '0;
        need_half <= 1'b0;
        ended <= 1'b0;
        short_counted <= 1'b0;
        if (~head_dummy) begin
          play_sequence <= played_count;
          played_count <= played_count + 4'd1;
        end
      end

      if (~cut & drop_frame & head_has_symbols) begin
        played_count <= played_count + 4'd1;
      end
    end
  end

endmodule
