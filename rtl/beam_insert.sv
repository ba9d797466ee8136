// Builds one beam's lane symbols from the scheduler's slot stream. Header and pilot slots get a
// Walsh-Hadamard bit of the beam's own row, sent unscrambled. Data slots take the frame symbol, or
// (+A, +A) for a dummy, rotated by the Gold sequence with saturating negation. The slot is decoded
// into the first register stage, the field bit and the rotation into the second, and the output
// is selected into the third.
module beam_insert (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic [7:0]  seq_index,
  input  logic [17:0] seed,
  input  logic [3:0]  format,
  input  logic        slot_valid,
  input  logic        slot_header,
  input  logic        slot_pilot,
  input  logic [9:0]  slot_index,
  input  logic        slot_restart,
  input  logic        data_dummy,
  input  logic [31:0] data_symbol,
  output logic        out_valid,
  output logic        out_sfm,
  output logic [31:0] out_symbol
);

  localparam logic [15:0] AMPLITUDE = 16'h5a82;
  localparam logic [15:0] AMPLITUDE_NEGATED = 16'ha57e;

  // -(-32768) saturates to +32767
  function automatic logic [15:0] negate(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return ~value + 16'd1;
  endfunction

  // slot decode
  logic [3:0] format_offset;
  logic       start_span;
  logic       format_span;
  logic       pilot_span;
  logic [1:0] format_segment;
  logic [7:0] walsh_column;

  // Format symbol j = index - 270, and 270 = 14 mod 16, so j mod 16 = (index + 2) mod 16.
  assign format_offset = slot_index[3:0] + 4'd2;
  assign start_span = slot_index < 10'd256;
  assign format_span = slot_index >= 10'd270 && slot_index < 10'd718;
  assign pilot_span = slot_index < 10'd64;

  always_comb begin
    if (slot_index < 10'd382) begin
      format_segment = 2'd0;
    end else if (slot_index < 10'd494) begin
      format_segment = 2'd1;
    end else if (slot_index < 10'd606) begin
      format_segment = 2'd2;
    end else begin
      format_segment = 2'd3;
    end
  end

  // Tails use column 0, whose bit is 0 on every row.
  always_comb begin
    walsh_column = 8'd0;
    if (slot_header && start_span) begin
      walsh_column = slot_index[7:0];
    end else if (slot_header && format_span) begin
      walsh_column = {4'd0, format_offset};
    end else if (slot_pilot && pilot_span) begin
      walsh_column = {3'd0, slot_index[4:0]};
    end
  end

  // stage 1
  logic        valid_1;
  logic        field_1;
  logic        sfm_1;
  logic [7:0]  walsh_column_1;
  logic        format_bit_used_1;
  logic [1:0]  format_segment_1;
  logic [31:0] data_1;
  logic [1:0]  rotation_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= slot_valid;
    end
    field_1 <= slot_header | slot_pilot;
    sfm_1 <= slot_header && slot_index == 10'd0;
    walsh_column_1 <= walsh_column;
    format_bit_used_1 <= slot_header && format_span;
    format_segment_1 <= format_segment;
    data_1 <= data_dummy ? {AMPLITUDE, AMPLITUDE} : data_symbol;
  end

  gold_scrambler u_scrambler (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .seed       (seed),
    .restart    (slot_valid & slot_restart),
    .advance    (slot_valid & ~slot_header),
    .rotation   (rotation_1)
  );

  // field bit
  logic field_bit;

  assign field_bit = ^(seq_index & walsh_column_1) ^ (format_bit_used_1 & format[format_segment_1]);

  // rotation: R = 1 or 2 negates I, R = 2 or 3 negates Q, odd R swaps I and Q
  logic [15:0] swapped_i;
  logic [15:0] swapped_q;
  logic [15:0] rotated_i;
  logic [15:0] rotated_q;

  assign swapped_i = rotation_1[0] ? data_1[15:0] : data_1[31:16];
  assign swapped_q = rotation_1[0] ? data_1[31:16] : data_1[15:0];
  assign rotated_i = (rotation_1[1] ^ rotation_1[0]) ? negate(swapped_i) : swapped_i;
  assign rotated_q = rotation_1[1] ? negate(swapped_q) : swapped_q;

  // stage 2
  logic        valid_2;
  logic        field_2;
  logic        sfm_2;
  logic        field_bit_2;
  logic [31:0] rotated_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
    field_2 <= field_1;
    sfm_2 <= sfm_1;
    field_bit_2 <= field_bit;
    rotated_2 <= {rotated_i, rotated_q};
  end

  // output select
  always_ff @(posedge clk) begin
    if (rst || !valid_2) begin
      out_valid <= 1'b0;
      out_sfm <= 1'b0;
      out_symbol <= 32'd0;
    end else begin
      out_valid <= 1'b1;
      out_sfm <= sfm_2;
      if (!field_2) begin
        out_symbol <= rotated_2;
      end else if (field_bit_2) begin
        out_symbol <= {AMPLITUDE_NEGATED, AMPLITUDE_NEGATED};
      end else begin
        out_symbol <= {AMPLITUDE, AMPLITUDE};
      end
    end
  end

endmodule
