// Input stage of one beam. Symbols pass a two-entry skid buffer and are paired into 64-bit words
// for the symbol queue, symbol 2k in bits 31:0 and 2k+1 in bits 63:32, each frame from a new word.
// Every in_sof takes the next descriptor that has symbols, and the frame is tracked against its
// length, so extra symbols, symbols with no open frame and symbols of a closed frame are dropped.
module beam_input #(
  parameter int DESC_DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // symbol channel
  input  logic [31:0]                   in_data,
  input  logic                          in_valid,
  input  logic                          in_sof,
  output logic                          in_ready,

  // descriptor channel
  input  logic [10:0]                   desc_length,
  input  logic                          desc_dummy,
  input  logic                          desc_valid,
  output logic                          desc_ready,

  // words to the symbol queue
  output logic                          word_valid,
  output logic [6:0]                    word_address,
  output logic [63:0]                   word_data,
  input  logic                          word_space,

  // scheduling head
  input  logic                          head_pop,
  input  logic                          head_close,
  output logic                          head_valid,
  output logic [$clog2(DESC_DEPTH)-1:0] head_index,
  output logic [10:0]                   head_length,
  output logic                          head_dummy,
  output logic                          head_ready,

  // prefetch
  input  logic                          fetch_advance,
  output logic                          fetch_valid,
  output logic [10:0]                   fetch_length,
  output logic                          fetch_dummy,
  output logic [7:0]                    fetch_start_address,
  output logic                          fetch_start_valid,
  output logic [7:0]                    fetch_end_address,
  output logic                          fetch_complete,
  output logic                          fetch_odd,
  output logic                          fetch_closed,

  input  logic                          close_frame,
  input  logic [$clog2(DESC_DEPTH)-1:0] close_index,

  output logic                          long_event
);

  // descriptor port register
  logic        desc_accept;
  logic        desc_port_valid;
  logic [10:0] desc_port_length;
  logic        desc_port_dummy;
  logic        room_one;
  logic        room_two;

  assign desc_accept = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_port_valid <= 1'b0;
      desc_port_length <= '0;
      desc_port_dummy <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      desc_port_valid <= desc_accept;
      desc_port_length <= desc_length;
      desc_port_dummy <= desc_dummy;
      desc_ready <= desc_accept ? room_two : room_one;
    end
  end

  // symbol skid buffer: main holds the symbol being processed, skid catches one more
  logic        symbol_accept;
  logic        main_valid;
  logic        main_sof;
  logic [31:0] main_data;
  logic        skid_valid;
  logic        skid_sof;
  logic [31:0] skid_data;
  logic        consume;
  logic        main_free;
  logic        main_load;
  logic        skid_load;
  logic        skid_valid_next;
  logic        main_clk;
  logic        skid_clk;

  assign symbol_accept = in_valid & in_ready;
  assign main_free = ~main_valid | consume;
  assign main_load = main_free & (skid_valid | symbol_accept);
  assign skid_load = symbol_accept & ~main_free;
  assign skid_valid_next = skid_valid ? ~main_free : skid_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      main_valid <= main_free ? (skid_valid | symbol_accept) : 1'b1;
      skid_valid <= skid_valid_next;
      in_ready <= ~skid_valid_next;
    end
  end

  clock_gate #(.LOADS(33)) u_main_gate (
    .clk        (clk),
    .enable     (rst | main_load),
    .test_enable(test_enable),
    .gated_clk  (main_clk)
  );

  always_ff @(posedge main_clk) begin
    if (rst) begin
      main_sof <= 1'b0;
      main_data <= '0;
    end else if (skid_valid) begin
      main_sof <= skid_sof;
      main_data <= skid_data;
    end else begin
      main_sof <= in_sof;
      main_data <= in_data;
    end
  end

  clock_gate #(.LOADS(33)) u_skid_gate (
    .clk        (clk),
    .enable     (rst | skid_load),
    .test_enable(test_enable),
    .gated_clk  (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    if (rst) begin
      skid_sof <= 1'b0;
      skid_data <= '0;
    end else begin
      skid_sof <= in_sof;
      skid_data <= in_data;
    end
  end

  // descriptor queue
  logic        input_advance;
  logic        receive_take;
  logic [7:0]  take_start_address;
  logic        receiving;
  logic        mark_threshold;
  logic        mark_complete;
  logic [7:0]  complete_end_address;
  logic        complete_odd;
  logic        input_valid;
  logic [10:0] input_length;
  logic        input_dummy;
  logic        input_closed;
  logic        receive_closed;

  logic        discarding;

  descriptor_queue #(.DEPTH(DESC_DEPTH)) u_queue (
    .clk                 (clk),
    .rst                 (rst),
    .test_enable         (test_enable),
    .push                (desc_port_valid),
    .push_length         (desc_port_length),
    .push_dummy          (desc_port_dummy),
    .room_one            (room_one),
    .room_two            (room_two),
    .input_advance       (input_advance),
    .receive_take        (receive_take),
    .take_start_address  (take_start_address),
    .receive_active      (receiving & ~discarding),
    .mark_threshold      (mark_threshold),
    .mark_complete       (mark_complete),
    .complete_end_address(complete_end_address),
    .complete_odd        (complete_odd),
    .input_valid         (input_valid),
    .input_length        (input_length),
    .input_dummy         (input_dummy),
    .input_closed        (input_closed),
    .receive_closed      (receive_closed),
    .head_pop            (head_pop),
    .head_close          (head_close),
    .head_valid          (head_valid),
    .head_index          (head_index),
    .head_length         (head_length),
    .head_dummy          (head_dummy),
    .head_ready          (head_ready),
    .fetch_advance       (fetch_advance),
    .fetch_valid         (fetch_valid),
    .fetch_length        (fetch_length),
    .fetch_dummy         (fetch_dummy),
    .fetch_start_address (fetch_start_address),
    .fetch_start_valid   (fetch_start_valid),
    .fetch_end_address   (fetch_end_address),
    .fetch_complete      (fetch_complete),
    .fetch_odd           (fetch_odd),
    .fetch_closed        (fetch_closed),
    .close_frame         (close_frame),
    .close_index         (close_index)
  );

  // frame tracking state
  logic [10:0] receive_length;
  logic [10:0] received_cus;
  logic [6:0]  received_symbols;
  logic        long_counted;
  logic        pair_valid;
  logic [31:0] pair_data;
  logic        input_stale;
  logic        receive_stale;
  logic [7:0]  word_pointer;

  // pairing
  logic input_usable;
  logic input_has_symbols;
  logic walk;
  logic frame_full;
  logic discard_now;
  logic is_sof;
  logic is_body;
  logic sof_go;
  logic body_keep;
  logic body_emit;
  logic body_go;
  logic body_count;
  logic threshold_symbol;
  logic pair_load;
  logic pair_clk;

  // Ports of the queue are registered, so they are not used in the cycle after their pointer moves.
  assign input_usable = ~input_stale & input_valid;
  assign input_has_symbols = ~input_dummy & input_length != '0;
  assign walk = input_usable & ~input_has_symbols;
  assign frame_full = received_cus == receive_length;
  assign discard_now = discarding | (~receive_stale & receive_closed);

  assign is_sof = main_valid & main_sof;
  assign is_body = main_valid & ~main_sof;
  assign sof_go = is_sof & input_usable & input_has_symbols & (~pair_valid | word_space);
  assign body_keep = is_body & receiving & ~discard_now & ~frame_full;
  assign body_emit = body_keep & pair_valid;
  assign body_go = is_body & (~body_emit | word_space);
  assign body_count = body_go & receiving & ~frame_full;
  assign consume = sof_go | body_go;

  // min(180, 90 L) symbols in: the 90th symbol of the first CU when L = 1, else of the second
  assign threshold_symbol = received_symbols == 7'd89
                         && ((received_cus == 11'd0 && receive_length == 11'd1) || received_cus == 11'd1);

  assign input_advance = walk;
  assign receive_take = sof_go;
  assign take_start_address = word_pointer + {7'd0, pair_valid};
  assign mark_complete = sof_go & receiving & ~discard_now;
  assign complete_end_address = take_start_address;
  assign complete_odd = pair_valid;
  assign mark_threshold = body_go & body_keep & threshold_symbol;

  // words out: a frame's odd last symbol leaves alone when the next frame starts
  assign word_valid = (sof_go & pair_valid) | (body_go & body_emit);
  assign word_address = word_pointer[6:0];
  assign word_data = is_sof ? {32'd0, pair_data} : {main_data, pair_data};

  always_ff @(posedge clk) begin
    if (rst) begin
      receiving <= 1'b0;
      discarding <= 1'b0;
      receive_length <= '0;
      received_cus <= '0;
      received_symbols <= '0;
      long_counted <= 1'b0;
      pair_valid <= 1'b0;
      word_pointer <= '0;
      input_stale <= 1'b0;
      receive_stale <= 1'b0;
      long_event <= 1'b0;
    end else begin
      input_stale <= walk | sof_go;
      receive_stale <= sof_go;
      long_event <= body_go & receiving & frame_full & ~long_counted;

      if (word_valid) begin
        word_pointer <= word_pointer + 8'd1;
      end

      if (sof_go) begin
        receiving <= 1'b1;
        discarding <= input_closed;
        receive_length <= input_length;
        received_cus <= '0;
        received_symbols <= 7'd1;
        long_counted <= 1'b0;
        pair_valid <= ~input_closed;
      end else begin
        discarding <= discard_now;
        if (body_count) begin
          if (received_symbols == 7'd89) begin
            received_symbols <= '0;
            received_cus <= received_cus + 11'd1;
          end else begin
            received_symbols <= received_symbols + 7'd1;
          end
        end
        if (body_go & receiving & frame_full) begin
          long_counted <= 1'b1;
        end
        if (discard_now) begin
          pair_valid <= 1'b0;
        end else if (body_keep & body_go) begin
          pair_valid <= ~pair_valid;
        end
      end
    end
  end

  assign pair_load = sof_go | (body_go & body_keep & ~pair_valid);

  clock_gate #(.LOADS(32)) u_pair_gate (
    .clk        (clk),
    .enable     (rst | pair_load),
    .test_enable(test_enable),
    .gated_clk  (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (rst) begin
      pair_data <= '0;
    end else begin
      pair_data <= main_data;
    end
  end

endmodule
