// Instruction slots, trigger evaluation, priority select and the T-stage update of the fired slot.
module trigger_unit
  import quad_pkg::*;
(
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_en,

  // SLOT LOAD
  input  logic             slot_write,
  input  logic [3:0]       slot_index,
  input  logic [63:0]      slot_instruction,
  input  logic             predicate_clear,

  // ISSUE CONDITIONS
  input  logic             issue_enable,
  input  logic [3:0]       local_valid,
  input  logic [3:0][1:0]  local_tag,
  input  logic [3:0][31:0] local_data,
  input  logic [3:0]       inject_free,
  input  logic             request_credit_held,
  input  logic             return_full,
  input  logic             return_head_ready,
  input  logic [63:0]      return_head_data,
  input  logic             mac_busy,
  input  logic             sram_loads_pending,

  // PREDICATE WRITE IN W
  input  logic             w_predicate_write,
  input  logic [2:0]       w_predicate_index,
  input  logic             w_predicate_value,

  // T-STAGE EFFECTS
  output logic [3:0]       local_pop,
  output logic [3:0]       inject_reserve,
  output logic             credit_take,
  output logic             return_take,
  output logic             return_pop,
  output logic [7:0]       predicates,

  // R STAGE
  output logic             r_valid,
  output logic [4:0]       r_opcode,
  output logic [2:0]       r_destination,
  output logic [3:0]       r_dest_index,
  output logic             r_a_queue,
  output logic [3:0]       r_a_index,
  output logic             r_b_immediate,
  output logic [3:0]       r_b_index,
  output logic [12:0]      r_immediate,
  output logic [31:0]      r_queue_word
);

  localparam int SLOTS = 16;
  localparam int FIELD_BITS = 35;
  localparam int RECORD_BITS = 56 + FIELD_BITS;

  localparam logic [4:0] OP_NOP  = 5'd0;
  localparam logic [4:0] OP_SRA  = 5'd8;
  localparam logic [4:0] OP_MOVH = 5'd9;
  localparam logic [4:0] OP_LTU  = 5'd13;
  localparam logic [4:0] OP_LD   = 5'd16;
  localparam logic [4:0] OP_LDB  = 5'd18;
  localparam logic [4:0] OP_ST   = 5'd19;
  localparam logic [4:0] OP_SETA = 5'd20;
  localparam logic [4:0] OP_MACB = 5'd22;
  localparam logic [4:0] OP_MACZ = 5'd23;
  localparam logic [4:0] OP_ACCR = 5'd24;
  localparam logic [4:0] OP_CTX  = 5'd25;
  localparam logic [4:0] OP_HALT = 5'd26;

  localparam logic [2:0] DEST_NONE      = 3'd0;
  localparam logic [2:0] DEST_REGISTER  = 3'd1;
  localparam logic [2:0] DEST_PREDICATE = 3'd2;

  // SLOT DECODE
  // Every slot is decoded once, as it is loaded, so that T sees only
  // masks and one-hot selects.
  logic [4:0]  raw_opcode;
  logic [2:0]  raw_queue;
  logic [2:0]  raw_destination;
  logic        a_queue;
  logic        b_immediate;
  logic        takes_return;
  logic        known_opcode;
  logic        writes_result;
  logic        register_operand_op;
  logic [4:0]  decoded_opcode;
  logic [2:0]  decoded_destination;
  logic [7:0]  update_one_hot;
  logic [7:0]  write_one_hot;

  logic              decoded_valid;
  logic [7:0]        decoded_pred_hazard;
  logic [7:0]        decoded_update_mask;
  logic [3:0]        decoded_link_queue;
  logic              decoded_return_low;
  logic              decoded_return_high;
  logic [3:0]        decoded_tag_accept;
  logic              decoded_pop;
  logic [3:0]        decoded_inject;
  logic              decoded_needs_credit;
  logic              decoded_needs_return;
  logic              decoded_needs_mac_idle;
  logic              decoded_needs_no_sram_loads;
  logic              decoded_reads_a;
  logic              decoded_reads_b;
  logic              decoded_reads_store;
  logic [FIELD_BITS-1:0] decoded_fields;

  assign raw_opcode = slot_instruction[39:35];
  assign raw_queue = slot_instruction[46:44];
  assign raw_destination = slot_instruction[34:32];
  assign a_queue = slot_instruction[27];
  assign b_immediate = slot_instruction[22];
  assign takes_return = (raw_queue == 3'd5);

  always_comb begin
    known_opcode = (raw_opcode <= OP_LTU) || ((raw_opcode >= OP_LD) && (raw_opcode <= OP_HALT));
    writes_result = !((raw_opcode >= OP_LD) && (raw_opcode <= OP_MACZ)) && (raw_opcode != OP_CTX) && (raw_opcode != OP_HALT);

    // Unknown codes and a MOVH without the load-return head become NOP,
    // so that the later stages see only codes that they implement.
    decoded_opcode = raw_opcode;
    if (!known_opcode) begin
      decoded_opcode = OP_NOP;
    end
    if ((raw_opcode == OP_MOVH) && !(a_queue && takes_return)) begin
      decoded_opcode = OP_NOP;
    end

    decoded_destination = raw_destination;
    if (!writes_result || (raw_destination == 3'd3)) begin
      decoded_destination = DEST_NONE;
    end

    register_operand_op = ((decoded_opcode != OP_NOP) && (decoded_opcode <= OP_SRA)) || ((decoded_opcode > OP_MOVH) && (decoded_opcode <= OP_LTU));
    decoded_reads_a = !a_queue && (register_operand_op || ((decoded_opcode >= OP_LD) && (decoded_opcode <= OP_MACZ)));
    decoded_reads_b = !b_immediate && (register_operand_op || ((decoded_opcode >= OP_LD) && (decoded_opcode <= OP_CTX)));
    decoded_reads_store = (decoded_opcode == OP_ST);

    update_one_hot = 8'd0;
    if (slot_instruction[17]) begin
      update_one_hot[slot_instruction[16:14]] = 1'b1;
    end
    write_one_hot = 8'd0;
    if (decoded_destination == DEST_PREDICATE) begin
      write_one_hot[slot_instruction[30:28]] = 1'b1;
    end
    decoded_update_mask = update_one_hot;
    decoded_pred_hazard = slot_instruction[62:55] | update_one_hot | write_one_hot;

    decoded_link_queue = 4'd0;
    if ((raw_queue >= 3'd1) && (raw_queue <= 3'd4)) begin
      decoded_link_queue[raw_queue[1:0] - 2'd1] = 1'b1;
    end
    decoded_return_high = takes_return && (decoded_opcode == OP_MOVH);
    decoded_return_low = takes_return && !decoded_return_high;
    decoded_tag_accept = 4'b1111;
    if (slot_instruction[43]) begin
      decoded_tag_accept = 4'd0;
      decoded_tag_accept[slot_instruction[42:41]] = 1'b1;
    end
    decoded_pop = slot_instruction[40];

    decoded_inject = 4'd0;
    if (decoded_destination[2]) begin
      decoded_inject[decoded_destination[1:0]] = 1'b1;
    end

    decoded_needs_credit = (decoded_opcode >= OP_LD) && (decoded_opcode <= OP_ST);
    decoded_needs_return = (decoded_opcode >= OP_LD) && (decoded_opcode <= OP_LDB);
    decoded_needs_mac_idle = (decoded_opcode >= OP_SETA) && (decoded_opcode <= OP_ACCR);
    decoded_needs_no_sram_loads = (decoded_opcode == OP_MACB) || (decoded_opcode == OP_MACZ);

    decoded_valid = slot_instruction[63] && (raw_queue <= 3'd5);
    decoded_fields = {decoded_opcode, decoded_destination, slot_instruction[31:18], slot_instruction[12:0]};
  end

  // SLOTS
  logic [SLOTS-1:0]                 slot_valid;
  logic [SLOTS-1:0][7:0]            slot_pred_mask;
  logic [SLOTS-1:0][7:0]            slot_pred_value;
  logic [SLOTS-1:0][7:0]            slot_pred_hazard;
  logic [SLOTS-1:0][7:0]            slot_update_mask;
  logic [SLOTS-1:0]                 slot_update_value;
  logic [SLOTS-1:0][3:0]            slot_link_queue;
  logic [SLOTS-1:0]                 slot_return_low;
  logic [SLOTS-1:0]                 slot_return_high;
  logic [SLOTS-1:0][3:0]            slot_tag_accept;
  logic [SLOTS-1:0]                 slot_pop;
  logic [SLOTS-1:0][3:0]            slot_inject;
  logic [SLOTS-1:0]                 slot_needs_credit;
  logic [SLOTS-1:0]                 slot_needs_return;
  logic [SLOTS-1:0]                 slot_needs_mac_idle;
  logic [SLOTS-1:0]                 slot_needs_no_sram_loads;
  logic [SLOTS-1:0]                 slot_reads_a;
  logic [SLOTS-1:0]                 slot_reads_b;
  logic [SLOTS-1:0]                 slot_reads_store;
  logic [SLOTS-1:0][FIELD_BITS-1:0] slot_fields;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic                   slot_clock;
    logic [RECORD_BITS-1:0] record;

    // The gate also opens in reset so that the valid bit clears.
    clock_gate u_gate (
      .clock(clock),
      .enable((slot_write && (slot_index == 4'(i))) || !reset_n),
      .test_enable(scan_en),
      .gated_clock(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      record <= {decoded_valid && reset_n, slot_instruction[62:55], slot_instruction[54:47], decoded_pred_hazard, decoded_update_mask, slot_instruction[13], decoded_link_queue, decoded_return_low, decoded_return_high, decoded_tag_accept, decoded_pop, decoded_inject, decoded_needs_credit, decoded_needs_return, decoded_needs_mac_idle, decoded_needs_no_sram_loads, decoded_reads_a, decoded_reads_b, decoded_reads_store, decoded_fields};
    end

    assign {slot_valid[i], slot_pred_mask[i], slot_pred_value[i], slot_pred_hazard[i], slot_update_mask[i], slot_update_value[i], slot_link_queue[i], slot_return_low[i], slot_return_high[i], slot_tag_accept[i], slot_pop[i], slot_inject[i], slot_needs_credit[i], slot_needs_return[i], slot_needs_mac_idle[i], slot_needs_no_sram_loads[i], slot_reads_a[i], slot_reads_b[i], slot_reads_store[i], slot_fields[i]} = record;
  end

  // PENDING REGISTER AND PREDICATES
  // A register is pending only while its writer is in R, and a predicate
  // from R until its W write, so both come from the R stage and one set
  // of flops; T itself sets nothing here.
  logic       pending_register_valid;
  logic [7:0] r_predicate_write;
  logic [7:0] w_predicate_clear;
  logic [7:0] predicate_pending_late;
  logic [7:0] predicate_pending;

  assign pending_register_valid = r_valid && (r_destination == DEST_REGISTER);

  always_comb begin
    r_predicate_write = 8'd0;
    if (r_valid && (r_destination == DEST_PREDICATE)) begin
      r_predicate_write[r_dest_index[2:0]] = 1'b1;
    end
    w_predicate_clear = 8'd0;
    if (w_predicate_write) begin
      w_predicate_clear[w_predicate_index] = 1'b1;
    end
  end

  assign predicate_pending = predicate_pending_late | r_predicate_write;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      predicate_pending_late <= 8'd0;
    end else begin
      predicate_pending_late <= (predicate_pending_late & ~w_predicate_clear) | r_predicate_write;
    end
  end

  // SHARED CONDITIONS
  logic [3:0][3:0] tag_hit;   // input queue, tag

  for (genvar q = 0; q < 4; q++) begin : g_tag_q
    for (genvar t = 0; t < 4; t++) begin : g_tag_t
      assign tag_hit[q][t] = local_valid[q] && (local_tag[q] == 2'(t));
    end
  end

  // TRIGGERS
  logic [SLOTS-1:0] ready;

  for (genvar i = 0; i < SLOTS; i++) begin : g_trigger
    always @* begin
      logic predicate_match;
      logic link_ready;
      logic queue_ready;
      logic register_hazard;
      logic blocked;

      predicate_match = ((predicates ^ slot_pred_value[i]) & slot_pred_mask[i]) == 8'd0;

      link_ready = 1'b0;
      for (int q = 0; q < 4; q++) begin
        link_ready = link_ready || (slot_link_queue[i][q] && ((slot_tag_accept[i] & tag_hit[q]) != 4'd0));
      end
      queue_ready = link_ready || ((slot_return_low[i] || slot_return_high[i]) && return_head_ready) || ((slot_link_queue[i] == 4'd0) && !slot_return_low[i] && !slot_return_high[i]);

      register_hazard = pending_register_valid && ((slot_reads_a[i] && (slot_fields[i][21:18] == r_dest_index)) || (slot_reads_b[i] && (slot_fields[i][16:13] == r_dest_index)) || (slot_reads_store[i] && (slot_fields[i][26:23] == r_dest_index)));

      blocked = ((slot_inject[i] & ~inject_free) != 4'd0) || (slot_needs_credit[i] && !request_credit_held) || (slot_needs_return[i] && return_full) || (slot_needs_mac_idle[i] && mac_busy) || (slot_needs_no_sram_loads[i] && sram_loads_pending) || ((slot_pred_hazard[i] & predicate_pending) != 8'd0) || register_hazard;

      ready[i] = issue_enable && slot_valid[i] && predicate_match && queue_ready && !blocked;
    end
  end

  // PRIORITY SELECT
  // The lowest ready slot is picked by a tree of 2:1 muxes, each steered
  // by whether its lower half has a ready slot. This keeps the select at
  // four mux levels instead of a one-hot fire vector feeding 16-way AND-OR
  // trees.
  localparam int HANDOFF_BITS = FIELD_BITS + 26;

  logic [SLOTS-1:0][HANDOFF_BITS-1:0] handoff;
  logic [HANDOFF_BITS-1:0]            selected;
  logic                               fired;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      handoff[i] = {slot_fields[i], slot_update_mask[i], slot_update_value[i], slot_link_queue[i], slot_return_low[i], slot_return_high[i], {4{slot_pop[i]}} & slot_link_queue[i], slot_pop[i] && (slot_return_low[i] || slot_return_high[i]), slot_inject[i], slot_needs_credit[i], slot_needs_return[i]};
    end
  end

  always_comb begin
    logic [7:0][HANDOFF_BITS-1:0] level_1;
    logic [3:0][HANDOFF_BITS-1:0] level_2;
    logic [1:0][HANDOFF_BITS-1:0] level_3;
    logic [7:0]                   ready_1;
    logic [3:0]                   ready_2;
    logic [1:0]                   ready_3;

    for (int j = 0; j < 8; j++) begin
      level_1[j] = ready[2*j] ? handoff[2*j] : handoff[2*j+1];
      ready_1[j] = ready[2*j] || ready[2*j+1];
    end
    for (int j = 0; j < 4; j++) begin
      level_2[j] = ready_1[2*j] ? level_1[2*j] : level_1[2*j+1];
      ready_2[j] = ready_1[2*j] || ready_1[2*j+1];
    end
    for (int j = 0; j < 2; j++) begin
      level_3[j] = ready_2[2*j] ? level_2[2*j] : level_2[2*j+1];
      ready_3[j] = ready_2[2*j] || ready_2[2*j+1];
    end
    selected = ready_3[0] ? level_3[0] : level_3[1];
    fired = ready_3[0] || ready_3[1];
  end

  // FIRED SLOT
  logic [FIELD_BITS-1:0] fired_fields;
  logic [7:0]            selected_update_mask;
  logic [7:0]            fired_update_mask;
  logic                  fired_update_value;
  logic [3:0]            fired_link_queue;
  logic                  fired_return_low;
  logic                  fired_return_high;
  logic [3:0]            selected_pop;
  logic                  selected_return_pop;
  logic [3:0]            selected_inject;
  logic                  selected_needs_credit;
  logic                  selected_needs_return;
  logic [31:0]           queue_word;

  assign {fired_fields, selected_update_mask, fired_update_value, fired_link_queue, fired_return_low, fired_return_high, selected_pop, selected_return_pop, selected_inject, selected_needs_credit, selected_needs_return} = selected;

  assign fired_update_mask = {8{fired}} & selected_update_mask;
  assign local_pop = {4{fired}} & selected_pop;
  assign inject_reserve = {4{fired}} & selected_inject;
  assign credit_take = fired && selected_needs_credit;
  assign return_take = fired && selected_needs_return;
  assign return_pop = fired && selected_return_pop;

  // Capture the trigger queue's head now, because a pop in this cycle
  // moves the next word to the head.
  always_comb begin
    queue_word = ({32{fired_return_low}} & return_head_data[31:0]) | ({32{fired_return_high}} & return_head_data[63:32]);
    for (int q = 0; q < 4; q++) begin
      queue_word = queue_word | ({32{fired_link_queue[q]}} & local_data[q]);
    end
  end

  // PREDICATES
  always_ff @(posedge clock) begin
    if (!reset_n || predicate_clear) begin
      predicates <= 8'd0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (fired_update_mask[p]) begin
          predicates[p] <= fired_update_value;
        end else if (w_predicate_clear[p]) begin
          predicates[p] <= w_predicate_value;
        end
      end
    end
  end

  // R-STAGE REGISTER
  logic r_clock;

  clock_gate u_r_gate (
    .clock(clock),
    .enable(fired),
    .test_enable(scan_en),
    .gated_clock(r_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= fired;
    end
  end

  always_ff @(posedge r_clock) begin
    {r_opcode, r_destination, r_dest_index, r_a_queue, r_a_index, r_b_immediate, r_b_index, r_immediate} <= fired_fields;
    r_queue_word <= queue_word;
  end

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (!reset_n) (local_pop & (local_pop - 4'd1)) == 4'd0);
  assert property (@(posedge clock) disable iff (!reset_n) (inject_reserve & (inject_reserve - 4'd1)) == 4'd0);
  assert property (@(posedge clock) disable iff (!reset_n) (local_pop & ~local_valid) == 4'd0);
  assert property (@(posedge clock) disable iff (!reset_n) (inject_reserve & ~inject_free) == 4'd0);
  assert property (@(posedge clock) disable iff (!reset_n) !(return_pop && !return_head_ready));

endmodule
