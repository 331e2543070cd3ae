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

  // MULTIPLY AND ACCUMULATE
  // The 16 x 16 product is split on the coefficient's bytes: two 16 x 8
  // products in X1, their sum in X2 and the 40-bit accumulation in X3.
  logic [MAC_ROWS-1:0][MAC_COLUMNS-1:0][39:0] accumulator;

  for (genvar r = 0; r < MAC_ROWS; r++) begin : g_row
    for (genvar c = 0; c < MAC_COLUMNS; c++) begin : g_column
      logic signed [15:0] multiplicand;
      logic signed [8:0]  coefficient_low;
      logic signed [7:0]  coefficient_high;
      logic signed [23:0] partial_low;
      logic signed [23:0] partial_high;
      logic signed [31:0] product;
      logic signed [39:0] addend;

      assign multiplicand = beat_samples[r];
      assign coefficient_low = {1'b0, beat_coefficients[c][7:0]};
      assign coefficient_high = beat_coefficients[c][15:8];

      always_ff @(posedge partial_clock) begin
        partial_low <= multiplicand * coefficient_low;
        partial_high <= multiplicand * coefficient_high;
      end

      always_ff @(posedge product_clock) begin
        product <= (32'(partial_high) <<< 8) + 32'(partial_low);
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
