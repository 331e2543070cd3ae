// Four-entry link input queue that returns a credit for every word that leaves it.
module link_input_queue
  import quad_pkg::*;
(
  input  logic                 clock,
  input  logic                 reset_n,
  input  logic                 scan_en,
  input  logic                 link_active,   // own link_up and peer_up

  // LINK RECEIVE
  input  logic                 rx_valid,
  input  logic [TAG_BITS-1:0]  rx_tag,
  input  logic [WORD_BITS-1:0] rx_data,
  output logic                 rx_credit,

  // HEAD
  output logic                 head_valid,
  output logic [TAG_BITS-1:0]  head_tag,
  output logic [WORD_BITS-1:0] head_data,
  input  logic                 pop
);

  localparam int INDEX_BITS = $clog2(LINK_QUEUE_DEPTH);

  logic [LINK_QUEUE_DEPTH-1:0] write_select;    // one-hot entry for the next word
  logic [LINK_QUEUE_DEPTH-1:0] read_select;     // one-hot head entry
  logic [LINK_QUEUE_DEPTH-1:0] entry_valid;
  logic [LINK_QUEUE_DEPTH-1:0] entry_clock;
  logic [TAG_BITS-1:0]         entry_tag [LINK_QUEUE_DEPTH];
  logic [WORD_BITS-1:0]        entry_data [LINK_QUEUE_DEPTH];
  logic [INDEX_BITS:0]         credit_owed;     // credits not yet returned, 0 to 4
  logic                        credit_pending;

  // POINTERS
  // One-hot pointers keep the head select to two gate levels, since local_valid feeds the trigger select.
  always_ff @(posedge clock) begin
    if (!reset_n || !link_active) begin
      write_select <= LINK_QUEUE_DEPTH'(1);
    end else if (rx_valid) begin
      write_select <= {write_select[LINK_QUEUE_DEPTH-2:0], write_select[LINK_QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || !link_active) begin
      read_select <= LINK_QUEUE_DEPTH'(1);
    end else if (pop) begin
      read_select <= {read_select[LINK_QUEUE_DEPTH-2:0], read_select[LINK_QUEUE_DEPTH-1]};
    end
  end

  // OCCUPANCY
  always_ff @(posedge clock) begin
    if (!reset_n || !link_active) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~(read_select & {LINK_QUEUE_DEPTH{pop}})) | (write_select & {LINK_QUEUE_DEPTH{rx_valid}});
    end
  end

  assign head_valid = (entry_valid & read_select) != '0;

  // ENTRIES
  // A word is written into its entry even while the link is down, which keeps peer_up off the gate enables.
  // The entry stays invalid, because the valid bits are cleared in that cycle.
  for (genvar e = 0; e < LINK_QUEUE_DEPTH; e++) begin : g_entry
    logic [TAG_BITS-1:0]  tag_q;
    logic [WORD_BITS-1:0] data_q;

    clock_gate u_entry_gate (
      .clock       (clock),
      .enable      (rx_valid && write_select[e]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      tag_q <= rx_tag;
      data_q <= rx_data;
    end

    assign entry_tag[e] = tag_q;
    assign entry_data[e] = data_q;
  end

  // HEAD
  always_comb begin
    head_tag = '0;
    head_data = '0;
    for (int e = 0; e < LINK_QUEUE_DEPTH; e++) begin
      head_tag = head_tag | (entry_tag[e] & {TAG_BITS{read_select[e]}});
      head_data = head_data | (entry_data[e] & {WORD_BITS{read_select[e]}});
    end
  end

  // CREDIT RETURN
  // The owed count stands at the queue depth while the link is down, so the first up cycles
  // return the four starting credits through the same register as the credits for popped words.
  assign credit_pending = credit_owed != '0;

  always_ff @(posedge clock) begin
    if (!reset_n || !link_active) begin
      credit_owed <= (INDEX_BITS + 1)'(LINK_QUEUE_DEPTH);
    end else if (credit_pending && !pop) begin
      credit_owed <= credit_owed - 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n || !link_active) begin
      rx_credit <= 1'b0;
    end else begin
      rx_credit <= credit_pending || pop;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clock) begin
    if (reset_n && link_active) begin
      assert (!(rx_valid && (entry_valid & write_select) != '0)) else $error("link word received with the input queue full");
      assert (!(pop && !head_valid)) else $error("input queue popped while empty");
    end
  end

endmodule
