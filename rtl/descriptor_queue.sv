// Frame descriptor queue of one beam. Each entry keeps the descriptor and what the input stage
// and the reader learn about its frame: start and end words in the symbol queue, whether enough
// symbols are in, and whether the reader has closed it. Four pointers walk the entries in order
// (input pairing, scheduling head, prefetch, release), each with its own registered read port.
module descriptor_queue #(
  parameter int DEPTH = 16
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_enable,

  // enqueue
  input  logic                          push,
  input  logic [10:0]                   push_length,
  input  logic                          push_dummy,
  output logic                          room_one,
  output logic                          room_two,

  // input pairing
  input  logic                          input_advance,
  input  logic                          receive_take,
  input  logic [7:0]                    take_start_address,
  input  logic                          receive_active,
  input  logic                          mark_threshold,
  input  logic                          mark_complete,
  input  logic [7:0]                    complete_end_address,
  input  logic                          complete_odd,
  output logic                          input_valid,
  output logic [10:0]                   input_length,
  output logic                          input_dummy,
  output logic                          input_closed,
  output logic                          receive_closed,

  // scheduling head
  input  logic                          head_pop,
  input  logic                          head_close,
  output logic                          head_valid,
  output logic [$clog2(DEPTH)-1:0]      head_index,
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

  // reader closes a frame at its end or at an early anchor
  input  logic                          close_frame,
  input  logic [$clog2(DEPTH)-1:0]      close_index
);

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = INDEX_WIDTH + 1;
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);

  // The top bit of a pointer flips at each wrap, so equal indices on different laps differ.
  function automatic logic [POINTER_WIDTH-1:0] next_pointer(input logic [POINTER_WIDTH-1:0] pointer);
    if (pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(DEPTH - 1)) begin
      return {~pointer[INDEX_WIDTH], {INDEX_WIDTH{1'b0}}};
    end
    return pointer + 1'b1;
  endfunction

  // entries
  logic [10:0] entry_length [DEPTH];
  logic        entry_dummy [DEPTH];
  logic [7:0]  entry_start_address [DEPTH];
  logic        entry_start_valid [DEPTH];
  logic [7:0]  entry_end_address [DEPTH];
  logic        entry_complete [DEPTH];
  logic        entry_odd [DEPTH];
  logic        entry_threshold [DEPTH];
  logic        entry_closed [DEPTH];

  // pointers
  logic [POINTER_WIDTH-1:0] tail;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] fetch;
  logic [POINTER_WIDTH-1:0] input_pointer;
  logic [POINTER_WIDTH-1:0] receive_index;
  logic [POINTER_WIDTH-1:0] release_pointer;
  logic [COUNT_WIDTH-1:0]   count;
  logic [COUNT_WIDTH-1:0]   count_next;
  logic                     release_entry;

  // An entry is freed once the reader has closed it and every other agent has passed it. The input
  // stage lets go of a closed frame once it discards its symbols, while they may still arrive.
  assign release_entry = count != '0
                      && entry_closed[release_pointer[INDEX_WIDTH-1:0]]
                      && input_pointer != release_pointer
                      && !(receive_active && receive_index == release_pointer)
                      && fetch != release_pointer
                      && head != release_pointer;

  assign count_next = count + COUNT_WIDTH'(push) - COUNT_WIDTH'(release_entry);
  assign room_one = count_next <= COUNT_WIDTH'(DEPTH - 1);
  assign room_two = count_next <= COUNT_WIDTH'(DEPTH - 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      tail <= '0;
      head <= '0;
      fetch <= '0;
      input_pointer <= '0;
      receive_index <= '0;
      release_pointer <= '0;
      count <= '0;
    end else begin
      count <= count_next;
      if (push) begin
        tail <= next_pointer(tail);
      end
      if (head_pop) begin
        head <= next_pointer(head);
      end
      if (fetch_advance) begin
        fetch <= next_pointer(fetch);
      end
      if (receive_take) begin
        receive_index <= input_pointer;
      end
      if (input_advance || receive_take) begin
        input_pointer <= next_pointer(input_pointer);
      end
      if (release_entry) begin
        release_pointer <= next_pointer(release_pointer);
      end
    end
  end

  // entry registers, a clock gate for each field group
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic write_new;
    logic write_start;
    logic write_threshold;
    logic write_complete;
    logic write_closed;
    logic descriptor_clk;
    logic start_clk;
    logic end_clk;

    assign write_new = push && tail[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry);
    assign write_start = receive_take && input_pointer[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry);
    assign write_threshold = mark_threshold && receive_index[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry);
    assign write_complete = mark_complete && receive_index[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry);
    assign write_closed = (close_frame && close_index == INDEX_WIDTH'(entry))
                       || (head_close && head[INDEX_WIDTH-1:0] == INDEX_WIDTH'(entry));

    // descriptor
    logic [10:0] length;
    logic        dummy;

    clock_gate #(.LOADS(12)) u_descriptor_gate (
      .clk        (clk),
      .enable     (rst | write_new),
      .test_enable(test_enable),
      .gated_clk  (descriptor_clk)
    );

    always_ff @(posedge descriptor_clk) begin
      if (rst) begin
        length <= '0;
        dummy <= 1'b0;
      end else begin
        length <= push_length;
        dummy <= push_dummy;
      end
    end

    // Start and end groups also load on a new descriptor, which clears their flags.
    logic [7:0] start_address;
    logic       start_valid;

    clock_gate #(.LOADS(9)) u_start_gate (
      .clk        (clk),
      .enable     (rst | write_new | write_start),
      .test_enable(test_enable),
      .gated_clk  (start_clk)
    );

    always_ff @(posedge start_clk) begin
      if (rst) begin
        start_address <= '0;
        start_valid <= 1'b0;
      end else begin
        start_address <= take_start_address;
        start_valid <= write_start;
      end
    end

    logic [7:0] end_address;
    logic       complete;
    logic       odd;

    clock_gate #(.LOADS(10)) u_end_gate (
      .clk        (clk),
      .enable     (rst | write_new | write_complete),
      .test_enable(test_enable),
      .gated_clk  (end_clk)
    );

    always_ff @(posedge end_clk) begin
      if (rst) begin
        end_address <= '0;
        complete <= 1'b0;
        odd <= 1'b0;
      end else begin
        end_address <= complete_end_address;
        complete <= write_complete;
        odd <= write_complete & complete_odd;
      end
    end

    // flags
    logic threshold;
    logic closed;

    always_ff @(posedge clk) begin
      if (rst || write_new) begin
        threshold <= 1'b0;
        closed <= 1'b0;
      end else begin
        threshold <= threshold | write_threshold;
        closed <= closed | write_closed;
      end
    end

    assign entry_length[entry] = length;
    assign entry_dummy[entry] = dummy;
    assign entry_start_address[entry] = start_address;
    assign entry_start_valid[entry] = start_valid;
    assign entry_end_address[entry] = end_address;
    assign entry_complete[entry] = complete;
    assign entry_odd[entry] = odd;
    assign entry_threshold[entry] = threshold;
    assign entry_closed[entry] = closed;
  end

  // read ports, registered, one cycle behind a pointer move
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_length <= '0;
      input_dummy <= 1'b0;
      input_closed <= 1'b0;
      receive_closed <= 1'b0;
      head_valid <= 1'b0;
      head_index <= '0;
      head_length <= '0;
      head_dummy <= 1'b0;
      head_ready <= 1'b0;
      fetch_valid <= 1'b0;
      fetch_length <= '0;
      fetch_dummy <= 1'b0;
      fetch_start_address <= '0;
      fetch_start_valid <= 1'b0;
      fetch_end_address <= '0;
      fetch_complete <= 1'b0;
      fetch_odd <= 1'b0;
      fetch_closed <= 1'b0;
    end else begin
      input_valid <= input_pointer != tail;
      input_length <= entry_length[input_pointer[INDEX_WIDTH-1:0]];
      input_dummy <= entry_dummy[input_pointer[INDEX_WIDTH-1:0]];
      input_closed <= entry_closed[input_pointer[INDEX_WIDTH-1:0]];
      receive_closed <= entry_closed[receive_index[INDEX_WIDTH-1:0]];

      head_valid <= head != tail;
      head_index <= head[INDEX_WIDTH-1:0];
      head_length <= entry_length[head[INDEX_WIDTH-1:0]];
      head_dummy <= entry_dummy[head[INDEX_WIDTH-1:0]];
      head_ready <= entry_threshold[head[INDEX_WIDTH-1:0]] | entry_complete[head[INDEX_WIDTH-1:0]];

      fetch_valid <= fetch != tail;
      fetch_length <= entry_length[fetch[INDEX_WIDTH-1:0]];
      fetch_dummy <= entry_dummy[fetch[INDEX_WIDTH-1:0]];
      fetch_start_address <= entry_start_address[fetch[INDEX_WIDTH-1:0]];
      fetch_start_valid <= entry_start_valid[fetch[INDEX_WIDTH-1:0]];
      fetch_end_address <= entry_end_address[fetch[INDEX_WIDTH-1:0]];
      fetch_complete <= entry_complete[fetch[INDEX_WIDTH-1:0]];
      fetch_odd <= entry_odd[fetch[INDEX_WIDTH-1:0]];
      fetch_closed <= entry_closed[fetch[INDEX_WIDTH-1:0]];
    end
  end

endmodule
