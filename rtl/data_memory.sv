// Sample and coefficient SRAMs, their counters, MAC operand fetch and load-return writes.
module data_memory
  import quad_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // R-STAGE COMMANDS
  input  logic        set_sample,
  input  logic        set_coefficient,
  input  logic [9:0]  set_value,
  input  logic        burst_start,
  input  logic        burst_overwrite,
  input  logic [9:0]  burst_length,

  // LOAD RETURNS
  input  logic        return_head_sram,
  input  logic        return_head_to_b,
  input  logic [7:0]  return_head_word,
  input  logic [63:0] return_head_data,
  output logic        return_sram_written,

  // BEAT IN X1
  output logic                               beat_valid,
  output logic                               beat_overwrite,
  output logic [MAC_ROWS-1:0][15:0]          beat_samples,
  output logic [MAC_COLUMNS-1:0][15:0]       beat_coefficients,
  output logic                               busy
);

  // COUNTERS
  logic [8:0] sample_counter;
  logic [9:0] coefficient_counter;
  logic [9:0] burst_remaining;
  logic       burst_first;
  logic       burst_overwrites;
  logic [7:0] coefficient_last_word;   // B word most recently read
  logic [9:0] coefficient_end;         // last coefficient of this beat
  logic       fetch;
  logic       read_a;
  logic       read_b;

  assign fetch = burst_remaining != 10'd0;
  assign coefficient_end = coefficient_counter + 10'(MAC_COLUMNS - 1);

  // FETCH
  // B is read ahead once when the burst starts, and then whenever a beat's
  // last coefficient enters a new word, so that the two newest B words
  // always hold the beat's coefficients even where they cross a word.
  assign read_a = fetch && (burst_first || !sample_counter[0]);
  assign read_b = burst_start || (fetch && (coefficient_end[9:2] != coefficient_last_word));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sample_counter <= 9'd0;
      coefficient_counter <= 10'd0;
      burst_remaining <= 10'd0;
      burst_first <= 1'b0;
      burst_overwrites <= 1'b0;
      coefficient_last_word <= 8'd0;
    end else begin
      if (set_sample) begin
        sample_counter <= set_value[8:0];
      end else if (fetch) begin
        sample_counter <= sample_counter + 9'd1;
      end

      if (set_coefficient) begin
        coefficient_counter <= set_value;
      end else if (fetch) begin
        coefficient_counter <= coefficient_counter + 10'(MAC_COLUMNS);
      end

      if (burst_start) begin
        burst_remaining <= burst_length;
        burst_first <= 1'b1;
        burst_overwrites <= burst_overwrite;
        coefficient_last_word <= coefficient_counter[9:2];
      end else if (fetch) begin
        burst_remaining <= burst_remaining - 10'd1;
        burst_first <= 1'b0;
        coefficient_last_word <= coefficient_end[9:2];
      end
    end
  end

  // SRAMS
  // Load returns take A or B only in cycles in which the burst leaves it free.
  logic       write_a;
  logic       write_b;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;

  assign write_a = return_head_sram && !return_head_to_b && !read_a;
  assign write_b = return_head_sram && return_head_to_b && !read_b;
  assign return_sram_written = write_a || write_b;

  sram_256x64 u_sram_a (
    .clock(clock),
    .enable(read_a || write_a),
    .write(!read_a),
    .address(read_a ? sample_counter[8:1] : return_head_word),
    .write_data(return_head_data),
    .read_data(read_data_a)
  );

  sram_256x64 u_sram_b (
    .clock(clock),
    .enable(read_b || write_b),
    .write(!read_b),
    .address(read_b ? (burst_start ? coefficient_counter[9:2] : coefficient_end[9:2]) : return_head_word),
    .write_data(return_head_data),
    .read_data(read_data_b)
  );

  // READ CYCLE
  logic       read_valid;
  logic       read_a_done;
  logic       read_b_done;
  logic       read_overwrite;
  logic       read_sample_high;
  logic [1:0] read_coefficient_end;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_a_done <= 1'b0;
      read_b_done <= 1'b0;
    end else begin
      read_valid <= fetch;
      read_a_done <= read_a;
      read_b_done <= read_b;
    end
  end

  always_ff @(posedge clock) begin
    read_overwrite <= burst_first && burst_overwrites;
    read_sample_high <= sample_counter[0];
    read_coefficient_end <= coefficient_end[1:0];
  end

  // OPERAND REGISTERS
  // The last words read from A and B are kept for the beats that follow.
  logic [63:0] sample_word;
  logic [63:0] coefficient_word;
  logic [63:0] coefficient_previous;
  logic        sample_clock;
  logic        coefficient_clock;

  clock_gate u_sample_gate (
    .clock(clock),
    .enable(read_a_done),
    .test_enable(scan_en),
    .gated_clock(sample_clock)
  );

  clock_gate u_coefficient_gate (
    .clock(clock),
    .enable(read_b_done),
    .test_enable(scan_en),
    .gated_clock(coefficient_clock)
  );

  always_ff @(posedge sample_clock) begin
    sample_word <= read_data_a;
  end

  always_ff @(posedge coefficient_clock) begin
    coefficient_word <= read_data_b;
    coefficient_previous <= coefficient_word;
  end

  // BEAT OPERANDS
  // The beat's operands are picked in the read cycle, from the SRAM output
  // where this beat read the SRAM and from the kept words otherwise, so
  // that X1 starts its multiply from flops. The two newest B words hold
  // eight coefficients, older word low, and the beat's last coefficient
  // sits at position 4 + read_coefficient_end.
  logic [63:0]                  sample_source;
  logic [31:0]                  sample_pair;
  logic [127:0]                 coefficient_window;
  logic [MAC_COLUMNS-1:0][15:0] coefficients;
  logic                         operand_clock;

  assign sample_source = read_a_done ? read_data_a : sample_word;
  assign sample_pair = read_sample_high ? sample_source[63:32] : sample_source[31:0];

  always_comb begin
    coefficient_window = read_b_done ? {read_data_b, coefficient_word} : {coefficient_word, coefficient_previous};
    for (int c = 0; c < MAC_COLUMNS; c++) begin
      coefficients[c] = coefficient_window[16 * (5 - MAC_COLUMNS + c + int'(read_coefficient_end)) +: 16];
    end
  end

  clock_gate u_operand_gate (
    .clock(clock),
    .enable(read_valid),
    .test_enable(scan_en),
    .gated_clock(operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    beat_samples <= sample_pair;
    beat_coefficients <= coefficients;
    beat_overwrite <= read_overwrite;
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_valid;
    end
  end

  assign busy = fetch || read_valid || beat_valid;

endmodule
