// Two rows of 16 x 16 multiply-accumulate units, one beat per cycle over X1 to X3.
module mac_array
  import quad_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // BEAT IN X1
  input  logic                         beat_valid,
  input  logic                         beat_overwrite,
  input  logic [MAC_ROWS-1:0][15:0]    beat_samples,
  input  logic [MAC_COLUMNS-1:0][15:0] beat_coefficients,

  // ACCUMULATOR READ
  input  logic        read_row,
  input  logic [1:0]  read_column,
  output logic [39:0] accumulator_value,

  // STATUS
  output logic        busy,
  output logic        beat_done
);

  // STAGE VALIDS
  logic x2_valid;
  logic x3_valid;
  logic x2_overwrite;
  logic x3_overwrite;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      x2_valid <= 1'b0;
      x3_valid <= 1'b0;
    end else begin
      x2_valid <= beat_valid;
      x3_valid <= x2_valid;
    end
  end

  always_ff @(posedge clock) begin
    x2_overwrite <= beat_overwrite;
    x3_overwrite <= x2_overwrite;
  end

  assign busy = x2_valid || x3_valid;
  assign beat_done = x3_valid;

  // STAGE CLOCKS
  logic partial_clock;
  logic product_clock;
  logic accumulator_clock;

  clock_gate u_partial_gate (
    .clock(clock),
    .enable(beat_valid),
    .test_enable(scan_en),
    .gated_clock(partial_clock)
  );

  clock_gate u_product_gate (
    .clock(clock),
    .enable(x2_valid),
    .test_enable(scan_en),
    .gated_clock(product_clock)
  );

  clock_gate u_accumulator_gate (
    .clock(clock),
    .enable(x3_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clock(accumulator_clock)
  );

  // CARRY-SAVE HELPERS
  // Sum of -2^(16 + 2d) over the eight Booth rows, modulo 2^32
  localparam logic [31:0] SIGN_OFFSET = 32'hAAAB_0000;

  function automatic logic [31:0] majority(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return (x & y) | (x & z) | (y & z);
  endfunction

  // BOOTH DIGITS
  // Radix-4 digits of each coefficient, shared by both rows. A digit picks
  // 0, 1 or 2 times the sample and may negate it.
  localparam int DIGITS = 8;

  logic [MAC_COLUMNS-1:0][DIGITS-1:0] digit_one;
  logic [MAC_COLUMNS-1:0][DIGITS-1:0] digit_two;
  logic [MAC_COLUMNS-1:0][DIGITS-1:0] digit_negative;

  for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_digits
    logic [16:0] coefficient_bits;

    assign coefficient_bits = {beat_coefficients[c], 1'b0};

    for (genvar d = 0; d < DIGITS; d++) begin : g_digit
      logic [2:0] triple;

      assign triple = coefficient_bits[2 * d +: 3];
      assign digit_one[c][d] = triple[1] ^ triple[0];
      assign digit_two[c][d] = (triple[2] && !triple[1] && !triple[0]) || (!triple[2] && triple[1] && triple[0]);
      assign digit_negative[c][d] = triple[2];
    end
  end

  // MULTIPLY AND ACCUMULATE
  // X1 reduces the Booth rows to a sum and a carry word, X2 adds the two and
  // X3 accumulates the 40-bit result.
  logic [MAC_ROWS-1:0][MAC_COLUMNS-1:0][39:0] accumulator;

  for (genvar r = 0; r < MAC_ROWS; r++) begin : g_row
    for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_column
      logic [16:0]        multiple_one;
      logic [16:0]        multiple_two;
      logic [8:0][31:0]   rows;
      logic [5:0][31:0]   level_one;
      logic [3:0][31:0]   level_two;
      logic [2:0][31:0]   level_three;
      logic [1:0][31:0]   level_four;
      logic [31:0]        product_sum;
      logic [31:0]        product_carry;
      logic signed [31:0] product;
      logic signed [39:0] addend;

      assign multiple_one = {beat_samples[r][15], beat_samples[r]};
      assign multiple_two = {beat_samples[r], 1'b0};

      // BOOTH ROWS
      // Each row is a 17-bit signed multiple, kept as its low 16 bits and an
      // inverted sign; the -2^16 that the inversion leaves in every row is
      // summed into SIGN_OFFSET. A negated multiple is inverted here and its
      // +1 rides in the free low columns of the next row.
      for (genvar d = 0; d < DIGITS; d++) begin : g_booth_row
        logic [16:0] selected;
        logic [16:0] multiple;
        logic [31:0] negate_bit;

        assign selected = ({17{digit_one[c][d]}} & multiple_one) | ({17{digit_two[c][d]}} & multiple_two);
        assign multiple = selected ^ {17{digit_negative[c][d]}};

        if (d == 0) begin : g_first
          assign negate_bit = 32'd0;
        end else begin : g_next
          assign negate_bit = 32'(digit_negative[c][d - 1]) << (2 * d - 2);
        end

        assign rows[d] = (32'({!multiple[16], multiple[15:0]}) << (2 * d)) | negate_bit;
      end

      assign rows[DIGITS] = SIGN_OFFSET | (32'(digit_negative[c][DIGITS - 1]) << (2 * DIGITS - 2));

      // CARRY-SAVE TREE
      for (genvar k = 0; k < 3; k++) begin : g_level_one
        assign level_one[2 * k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
        assign level_one[2 * k + 1] = majority(rows[3 * k], rows[3 * k + 1], rows[3 * k + 2]) << 1;
      end

      for (genvar k = 0; k < 2; k++) begin : g_level_two
        assign level_two[2 * k] = level_one[3 * k] ^ level_one[3 * k + 1] ^ level_one[3 * k + 2];
        assign level_two[2 * k + 1] = majority(level_one[3 * k], level_one[3 * k + 1], level_one[3 * k + 2]) << 1;
      end

      assign level_three[0] = level_two[0] ^ level_two[1] ^ level_two[2];
      assign level_three[1] = majority(level_two[0], level_two[1], level_two[2]) << 1;
      assign level_three[2] = level_two[3];

      assign level_four[0] = level_three[0] ^ level_three[1] ^ level_three[2];
      assign level_four[1] = majority(level_three[0], level_three[1], level_three[2]) << 1;

      // STAGE REGISTERS
      always_ff @(posedge partial_clock) begin
        product_sum <= level_four[0];
        product_carry <= level_four[1];
      end

      always_ff @(posedge product_clock) begin
        product <= product_sum + product_carry;
      end

      assign addend = 40'(product);

      always_ff @(posedge accumulator_clock) begin
        if (!reset_n) begin
          accumulator[r][c] <= 40'd0;
        end else if (x3_overwrite) begin
          accumulator[r][c] <= addend;
        end else begin
          accumulator[r][c] <= accumulator[r][c] + addend;
        end
      end
    end
  end

  // ACCUMULATOR READ
  logic [MAC_COLUMNS-1:0][39:0] selected_row;
  assign selected_row = accumulator[read_row];

  always_comb begin
    accumulator_value = 40'd0;
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      if (read_column == 2'(c)) begin
        accumulator_value = selected_row[c];
      end
    end
  end

endmodule
