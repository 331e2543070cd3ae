// Memory request register, request credits and the load-return queue.
module load_store_unit
  import quad_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // T STAGE
  input  logic        credit_take,
  input  logic        return_take,
  input  logic        return_pop,
  output logic        request_credit_held,
  output logic        return_full,

  // R STAGE
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [10:0] request_address,
  input  logic [63:0] request_data,
  input  logic        load_valid,
  input  logic        load_to_sram,
  input  logic        load_to_b,
  input  logic [7:0]  load_word,

  // MEMORY PORT
  output logic        mem_req_valid,
  output logic        mem_req_write,
  output logic [10:0] mem_req_addr,
  output logic [63:0] mem_req_wdata,
  input  logic        mem_req_credit,
  input  logic        mem_rsp_valid,
  input  logic [63:0] mem_rsp_data,

  // QUEUE HEAD
  output logic        return_head_ready,
  output logic        return_head_sram,
  output logic        return_head_to_b,
  output logic [7:0]  return_head_word,
  output logic [63:0] return_head_data,
  input  logic        return_sram_written,
  input  logic        return_discard,

  // STATUS
  output logic [3:0]  return_occupancy,
  output logic [2:0]  request_credits,
  output logic        sram_loads_pending,
  output logic        return_empty
);

  localparam int DEPTH = LOAD_RETURN_DEPTH;

  // REQUEST REGISTER
  logic request_clock;

  clock_gate u_request_gate (
    .clock(clock),
    .enable(request_valid),
    .test_enable(scan_en),
    .gated_clock(request_clock)
  );

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      mem_req_valid <= 1'b0;
    end else begin
      mem_req_valid <= request_valid;
    end
  end

  always_ff @(posedge request_clock) begin
    mem_req_write <= request_write;
    mem_req_addr <= request_address;
    mem_req_wdata <= request_data;
  end

  // REQUEST CREDITS
  // Both neighbours of each count are formed from flops, so the late take
  // from T only steers the final select here and in the queue count below.
  logic [2:0] credits_returned;
  logic [2:0] credits_after_take;

  assign credits_returned = request_credits + 3'(mem_req_credit);
  assign credits_after_take = request_credits + 3'(mem_req_credit) - 3'd1;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      request_credits <= 3'd0;
    end else if (credit_take) begin
      request_credits <= credits_after_take;
    end else begin
      request_credits <= credits_returned;
    end
  end

  assign request_credit_held = request_credits != 3'd0;

  // QUEUE POINTERS
  // Entries are taken in T, described in R, filled by responses in order
  // and freed at the head; each step has its own pointer.
  logic [2:0]       head_pointer;
  logic [2:0]       describe_pointer;
  logic [2:0]       fill_pointer;
  logic [DEPTH-1:0] filled;
  logic             pop;
  logic             head_filled;

  logic       pop_early;
  logic [3:0] occupancy_after_pop;
  logic [3:0] occupancy_after_take;

  assign pop_early = return_sram_written || (return_discard && return_head_ready);
  assign pop = return_pop || pop_early;
  assign occupancy_after_pop = return_occupancy - 4'(pop_early);
  assign occupancy_after_take = return_occupancy + 4'd1 - 4'(pop_early);

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      return_occupancy <= 4'd0;
      head_pointer <= 3'd0;
      describe_pointer <= 3'd0;
      fill_pointer <= 3'd0;
    end else begin
      case ({return_take, return_pop})
        2'b10: return_occupancy <= occupancy_after_take;
        2'b01: return_occupancy <= occupancy_after_pop - 4'd1;
        default: return_occupancy <= occupancy_after_pop;
      endcase
      if (pop) begin
        head_pointer <= head_pointer + 3'd1;
      end
      if (load_valid) begin
        describe_pointer <= describe_pointer + 3'd1;
      end
      if (mem_rsp_valid) begin
        fill_pointer <= fill_pointer + 3'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      filled <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (mem_rsp_valid && (fill_pointer == 3'(i))) begin
          filled[i] <= 1'b1;
        end else if (pop && (head_pointer == 3'(i))) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  assign return_full = return_occupancy[3];
  assign return_empty = return_occupancy == 4'd0;

  // ENTRIES
  logic [DEPTH-1:0]        entry_to_sram;
  logic [DEPTH-1:0]        entry_to_b;
  logic [DEPTH-1:0][7:0]   entry_word;
  logic [DEPTH-1:0][63:0]  entry_data;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        describe_clock;
    logic        data_clock;
    logic [9:0]  description;
    logic [63:0] data;

    clock_gate u_describe_gate (
      .clock(clock),
      .enable(load_valid && (describe_pointer == 3'(i))),
      .test_enable(scan_en),
      .gated_clock(describe_clock)
    );

    clock_gate u_data_gate (
      .clock(clock),
      .enable(mem_rsp_valid && (fill_pointer == 3'(i))),
      .test_enable(scan_en),
      .gated_clock(data_clock)
    );

    always_ff @(posedge describe_clock) begin
      description <= {load_to_sram, load_to_b, load_word};
    end

    always_ff @(posedge data_clock) begin
      data <= mem_rsp_data;
    end

    assign {entry_to_sram[i], entry_to_b[i], entry_word[i]} = description;
    assign entry_data[i] = data;
  end

  // HEAD
  assign head_filled = filled[head_pointer];
  assign return_head_ready = head_filled && !entry_to_sram[head_pointer];
  assign return_head_sram = head_filled && entry_to_sram[head_pointer];
  assign return_head_to_b = entry_to_b[head_pointer];
  assign return_head_word = entry_word[head_pointer];
  assign return_head_data = entry_data[head_pointer];

  // LOADS INTO DATA SRAM
  logic [3:0] sram_loads;

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      sram_loads <= 4'd0;
    end else begin
      sram_loads <= sram_loads + 4'(load_valid && load_to_sram) - 4'(return_sram_written);
    end
  end

  assign sram_loads_pending = sram_loads != 4'd0;

  // ASSERTIONS
  assert property (@(posedge clock) disable iff (!reset_n) request_credits <= 3'(REQUEST_CREDITS));
  assert property (@(posedge clock) disable iff (!reset_n) !(credit_take && !request_credit_held));
  assert property (@(posedge clock) disable iff (!reset_n) return_occupancy <= 4'(DEPTH));
  assert property (@(posedge clock) disable iff (!reset_n) !(return_take && return_full));
  assert property (@(posedge clock) disable iff (!reset_n) !(mem_rsp_valid && filled[fill_pointer]));
  assert property (@(posedge clock) disable iff (!reset_n) !(pop && !head_filled));

endmodule
