// Stream writer: takes s_axis beats into a two-beat buffer and writes each beat as two words.
module stream_writer (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  // STREAM IN
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // BLOCK
  input  logic         start,
  input  logic [10:0]  base,
  input  logic [10:0]  stride,
  input  logic [11:0]  count,
  output logic         busy,
  output logic [11:0]  beats,
  output logic         ended_on_last,

  // BANK SIDE
  output logic         low_valid,
  output logic [10:0]  low_address,
  output logic [63:0]  low_data,
  input  logic         low_granted,
  output logic         high_valid,
  output logic [10:0]  high_address,
  output logic [63:0]  high_data,
  input  logic         high_granted
);

  localparam int DEPTH = 2;

  logic               running;           // the block still takes beats
  logic               running_next;
  logic               ready;
  logic               ready_next;
  logic               accept;
  logic               final_beat;
  logic [10:0]        beat_address;
  logic [DEPTH-1:0]   entry_valid;
  logic [DEPTH-1:0]   entry_valid_next;
  logic [DEPTH-1:0]   entry_load;
  logic [DEPTH-1:0]   entry_retire;
  logic [10:0]        entry_address [DEPTH];
  logic [127:0]       entry_data [DEPTH];
  logic               tail;
  logic               head;
  logic               low_done;          // head beat's low word is written
  logic               high_done;
  logic               retire;

  // ACCEPT
  // The registered ready is also cut by the registered reset, so no beat is taken
  // in a cycle whose state is being cleared.
  assign s_axis_tready = ready && reset_n;
  assign accept = s_axis_tvalid && s_axis_tready;

  address_generator u_address (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .base(base),
    .stride(stride),
    .count(count),
    .advance(accept),
    .address(beat_address),
    .beats(beats),
    .final_beat(final_beat)
  );

  // BUFFER ENTRIES
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      entry_load[k] = accept && tail == 1'(k);
      entry_retire[k] = retire && head == 1'(k);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic         entry_clock;
    logic [10:0]  address;
    logic [127:0] data;

    clock_gate u_clock_gate (
      .clock(clock),
      .enable(entry_load[k]),
      .test_enable(scan_en),
      .gated_clock(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      address <= beat_address;
      data <= s_axis_tdata;
    end

    assign entry_address[k] = address;
    assign entry_data[k] = data;
  end

  // HEAD WORDS
  // Words a and a + 1 of a beat always fall in different banks, and each is
  // granted on its own.
  assign low_valid = entry_valid[head] && !low_done;
  assign high_valid = entry_valid[head] && !high_done;
  assign low_address = entry_address[head];
  assign high_address = entry_address[head] + 11'd1;
  assign low_data = entry_data[head][63:0];
  assign high_data = entry_data[head][127:64];
  assign retire = entry_valid[head] && (low_done || low_granted) && (high_done || high_granted);

  // BLOCK STATE
  assign entry_valid_next = (entry_valid & ~entry_retire) | entry_load;
  assign running_next = start || (running && !(accept && (final_beat || s_axis_tlast)));
  assign ready_next = running_next && entry_valid_next != '1;
  assign busy = running || entry_valid != '0;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      ready <= 1'b0;
      entry_valid <= '0;
      tail <= 1'b0;
      head <= 1'b0;
      low_done <= 1'b0;
      high_done <= 1'b0;
      ended_on_last <= 1'b0;
    end else begin
      running <= running_next;
      ready <= ready_next;
      entry_valid <= entry_valid_next;
      tail <= tail ^ accept;
      head <= head ^ retire;
      low_done <= (low_done || low_granted) && !retire;
      high_done <= (high_done || high_granted) && !retire;
      ended_on_last <= !start && (ended_on_last || (accept && s_axis_tlast));
    end
  end

  // CHECKS
  no_overflow: assert property (@(posedge clock) disable iff (!reset_n) !(accept && entry_valid[tail]));
  start_when_idle: assert property (@(posedge clock) disable iff (!reset_n) !(start && busy));
  grant_requested: assert property (@(posedge clock) disable iff (!reset_n)
    !(low_granted && !low_valid) && !(high_granted && !high_valid));

endmodule
