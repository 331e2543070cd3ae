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
  // The set value and the burst length come late from the address adder, so
  // they are registered as they arrive and take effect through a select in the
  // next cycle, where the counter commits them.
  logic [9:0] set_held;                // value of a set in the last cycle
  logic [9:0] length_held;             // length of a burst started in the last cycle
  logic       sample_set;
  logic       coefficient_set;
  logic       burst_started;
  logic       set_clock;
  logic       length_clock;
  logic [8:0] sample_kept;
  logic [9:0] coefficient_kept;
  logic [9:0] remaining_kept;
  logic [8:0] sample_counter;
  logic [9:0] coefficient_counter;
  logic [9:0] burst_remaining;
  logic       fetch_continues;         // a running burst has beats left
  logic       burst_first;
  logic       burst_overwrites;
  logic [7:0] coefficient_last_word;   // B word most recently read
  logic [9:0] coefficient_end;         // last coefficient of this beat
  logic       fetch;
  logic       read_a;
  logic       read_b;

  clock_gate u_set_gate (
    .clock(clock),
    .enable(set_sample || set_coefficient),
    .test_enable(scan_en),
    .gated_clock(set_clock)
  );

  clock_gate u_length_gate (
    .clock(clock),
    .enable(burst_start),
    .test_enable(scan_en),
    .gated_clock(length_clock)
  );

  always_ff @(posedge set_clock) begin
    set_held <= set_value;
  end

  always_ff @(posedge length_clock) begin
    length_held <= burst_length;
  end

  assign sample_counter = sample_set ? set_held[8:0] : sample_kept;
  assign coefficient_counter = coefficient_set ? set_held : coefficient_kept;
  assign burst_remaining = burst_started ? length_held : remaining_kept;

  // The engine's busy flag reaches the trigger, so fetch comes from flops
  // except in the cycle after a start, where the length decides.
  assign fetch = burst_started ? (length_held != 10'd0) : fetch_continues;
  assign coefficient_end = coefficient_counter + 10'(MAC_COLUMNS - 1);

  // FETCH
  // B is read ahead once when the burst starts, and then whenever a beat's
  // last coefficient enters a new word, so that the two newest B words
  // always hold the beat's coefficients even where they cross a word.
  assign read_a = fetch && (burst_first || !sample_counter[0]);
  assign read_b = burst_start || (fetch && (coefficient_end[9:2] != coefficient_last_word));

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sample_set <= 1'b0;
      coefficient_set <= 1'b0;
      burst_started <= 1'b0;
      sample_kept <= 9'd0;
      coefficient_kept <= 10'd0;
      remaining_kept <= 10'd0;
      fetch_continues <= 1'b0;
      burst_first <= 1'b0;
      burst_overwrites <= 1'b0;
      coefficient_last_word <= 8'd0;
    end else begin
      sample_set <= set_sample;
      coefficient_set <= set_coefficient;
      burst_started <= burst_start;
      sample_kept <= fetch ? sample_counter + 9'd1 : sample_counter;
      coefficient_kept <= fetch ? coefficient_counter + 10'(MAC_COLUMNS) : coefficient_counter;
      remaining_kept <= fetch ? burst_remaining - 10'd1 : burst_remaining;
      fetch_continues <= !burst_start && fetch && (burst_remaining != 10'd1);

      if (burst_start) begin
        burst_first <= 1'b1;
        burst_overwrites <= burst_overwrite;
        coefficient_last_word <= coefficient_counter[9:2];
      end else if (fetch) begin
        burst_first <= 1'b0;
        coefficient_last_word <= coefficient_end[9:2];
      end
    end
  end

  // LOAD RETURN WRITES
  // A load return is taken in a cycle in which the burst leaves its SRAM
  // free, as before, but the word is parked in a register and written in the
  // SRAM's next free cycle, so that the queue head reaches flops here and not
  // the SRAM pins. A burst read of the parked word takes the parked data.
  // The park has no reset: a word parked when a reset comes is still written
  // once the burst has stopped, because the SRAMs keep their contents.
  logic        take_a;
  logic        take_b;
  logic        parked_a;
  logic        parked_b;
  logic [7:0]  parked_word_a;
  logic [7:0]  parked_word_b;
  logic [63:0] parked_data_a;
  logic [63:0] parked_data_b;
  logic        park_clock_a;
  logic        park_clock_b;
  logic [7:0]  sample_address;
  logic [7:0]  coefficient_address;

  assign take_a = return_head_sram && !return_head_to_b && !read_a;
  assign take_b = return_head_sram && return_head_to_b && !read_b;
  assign return_sram_written = take_a || take_b;

  assign sample_address = sample_counter[8:1];
  assign coefficient_address = burst_start ? coefficient_counter[9:2] : coefficient_end[9:2];

  clock_gate u_park_gate_a (
    .clock(clock),
    .enable(take_a),
    .test_enable(scan_en),
    .gated_clock(park_clock_a)
  );

  clock_gate u_park_gate_b (
    .clock(clock),
    .enable(take_b),
    .test_enable(scan_en),
    .gated_clock(park_clock_b)
  );

  always_ff @(posedge park_clock_a) begin
    parked_word_a <= return_head_word;
    parked_data_a <= return_head_data;
  end

  always_ff @(posedge park_clock_b) begin
    parked_word_b <= return_head_word;
    parked_data_b <= return_head_data;
  end

  always_ff @(posedge clock) begin
    parked_a <= take_a || (parked_a && read_a);
    parked_b <= take_b || (parked_b && read_b);
  end

  // SRAMS
  logic [63:0] sram_data_a;
  logic [63:0] sram_data_b;
  logic        forward_a;
  logic        forward_b;
  logic [63:0] read_data_a;
  logic [63:0] read_data_b;

  sram_256x64 u_sram_a (
    .clock(clock),
    .enable(read_a || parked_a),
    .write(!read_a),
    .address(read_a ? sample_address : parked_word_a),
    .write_data(parked_data_a),
    .read_data(sram_data_a)
  );

  sram_256x64 u_sram_b (
    .clock(clock),
    .enable(read_b || parked_b),
    .write(!read_b),
    .address(read_b ? coefficient_address : parked_word_b),
    .write_data(parked_data_b),
    .read_data(sram_data_b)
  );

  // A parked word stays put while its SRAM is read, so it is still there to
  // be forwarded in the cycle after the read.
  always_ff @(posedge clock) begin
    forward_a <= read_a && parked_a && (sample_address == parked_word_a);
    forward_b <= read_b && parked_b && (coefficient_address == parked_word_b);
  end

  assign read_data_a = forward_a ? parked_data_a : sram_data_a;
  assign read_data_b = forward_b ? parked_data_b : sram_data_b;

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
