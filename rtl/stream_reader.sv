// Stream reader: reads each beat as two words ahead into an output FIFO that drives m_axis.
module stream_reader (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  // STREAM OUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // BLOCK
  input  logic         start,
  input  logic [10:0]  base,
  input  logic [10:0]  stride,
  input  logic [11:0]  count,
  output logic         busy,
  output logic [11:0]  beats_sent,

  // BANK SIDE
  output logic         low_valid,
  output logic [10:0]  low_address,
  input  logic         low_granted,
  input  logic [63:0]  low_data,
  output logic         high_valid,
  output logic [10:0]  high_address,
  input  logic         high_granted,
  input  logic [63:0]  high_data
);

  // Four entries keep one beat per cycle: a beat holds its entry from its grant
  // until it is sent, at least three cycles, and the issue test sees the count
  // only as registered.
  localparam int DEPTH = 4;

  logic               running;           // beats of the block still to issue
  logic               final_beat;
  logic [10:0]        beat_address;
  logic [11:0]        beats_issued;
  logic               low_done;          // current beat's low word is granted
  logic               high_done;
  logic               room;
  logic               issued;
  logic               pop;
  logic [2:0]         allocated;         // entries taken, 0 to DEPTH
  logic [1:0]         tail;
  logic [1:0]         head;
  logic [1:0]         arrival_entry;
  logic               low_arriving;      // a low word leaves its bank this cycle
  logic               high_arriving;
  logic [DEPTH-1:0]   low_filled;
  logic [DEPTH-1:0]   high_filled;
  logic [DEPTH-1:0]   low_load;
  logic [DEPTH-1:0]   high_load;
  logic [DEPTH-1:0]   entry_pop;
  logic [DEPTH-1:0]   entry_last;
  logic [63:0]        fifo_low [DEPTH];
  logic [63:0]        fifo_high [DEPTH];

  address_generator u_address (
    .clock(clock),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .start(start),
    .base(base),
    .stride(stride),
    .count(count),
    .advance(issued),
    .address(beat_address),
    .beats(beats_issued),
    .final_beat(final_beat)
  );

  // ISSUE
  // Once one word of a beat is granted its entry is reserved, because the count
  // only falls until the beat is issued.
  assign room = allocated != 3'(DEPTH);
  assign low_valid = running && room && !low_done;
  assign high_valid = running && room && !high_done;
  assign low_address = beat_address;
  assign high_address = beat_address + 11'd1;
  assign issued = (low_done || low_granted) && (high_done || high_granted);

  // FIFO ENTRIES
  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      low_load[k] = low_arriving && arrival_entry == 2'(k);
      high_load[k] = high_arriving && arrival_entry == 2'(k);
      entry_pop[k] = pop && head == 2'(k);
    end
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        low_clock;
    logic        high_clock;
    logic [63:0] low_word;
    logic [63:0] high_word;

    clock_gate u_low_gate (
      .clock(clock),
      .enable(low_load[k]),
      .test_enable(scan_en),
      .gated_clock(low_clock)
    );

    clock_gate u_high_gate (
      .clock(clock),
      .enable(high_load[k]),
      .test_enable(scan_en),
      .gated_clock(high_clock)
    );

    always_ff @(posedge low_clock) begin
      low_word <= low_data;
    end

    always_ff @(posedge high_clock) begin
      high_word <= high_data;
    end

    assign fifo_low[k] = low_word;
    assign fifo_high[k] = high_word;
  end

  // STREAM OUT
  assign m_axis_tvalid = low_filled[head] && high_filled[head] && reset_n;
  assign m_axis_tdata = {fifo_high[head], fifo_low[head]};
  assign m_axis_tlast = entry_last[head];
  assign pop = m_axis_tvalid && m_axis_tready;

  // BLOCK STATE
  assign busy = running || allocated != '0;
  assign beats_sent = beats_issued - 12'(allocated);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      running <= 1'b0;
      low_done <= 1'b0;
      high_done <= 1'b0;
      allocated <= '0;
      tail <= '0;
      head <= '0;
      low_arriving <= 1'b0;
      high_arriving <= 1'b0;
      low_filled <= '0;
      high_filled <= '0;
      entry_last <= '0;
    end else begin
      running <= start || (running && !(issued && final_beat));
      low_done <= (low_done || low_granted) && !issued;
      high_done <= (high_done || high_granted) && !issued;
      allocated <= allocated + 3'(issued) - 3'(pop);
      tail <= tail + 2'(issued);
      head <= head + 2'(pop);
      low_arriving <= low_granted;
      high_arriving <= high_granted;
      low_filled <= (low_filled | low_load) & ~entry_pop;
      high_filled <= (high_filled | high_load) & ~entry_pop;
      if (issued) begin
        entry_last[tail] <= final_beat;
      end
    end
  end

  always_ff @(posedge clock) begin
    arrival_entry <= tail;
  end

  // CHECKS
  no_overflow: assert property (@(posedge clock) disable iff (!reset_n) !(issued && allocated == 3'(DEPTH)));
  start_when_idle: assert property (@(posedge clock) disable iff (!reset_n) !(start && busy));
  free_on_arrival: assert property (@(posedge clock) disable iff (!reset_n)
    !(low_arriving && low_filled[arrival_entry]) && !(high_arriving && high_filled[arrival_entry]));

endmodule
