// Reference model of the quad for its testbench: instruction encoder, tile interpreter and memory tile.
package quad_model_pkg;
  import quad_pkg::*;

  // OPCODES
  localparam logic [4:0] OP_NOP  = 5'd0;
  localparam logic [4:0] OP_ADD  = 5'd1;
  localparam logic [4:0] OP_SUB  = 5'd2;
  localparam logic [4:0] OP_AND  = 5'd3;
  localparam logic [4:0] OP_OR   = 5'd4;
  localparam logic [4:0] OP_XOR  = 5'd5;
  localparam logic [4:0] OP_SLL  = 5'd6;
  localparam logic [4:0] OP_SRL  = 5'd7;
  localparam logic [4:0] OP_SRA  = 5'd8;
  localparam logic [4:0] OP_MOVH = 5'd9;
  localparam logic [4:0] OP_EQ   = 5'd10;
  localparam logic [4:0] OP_NE   = 5'd11;
  localparam logic [4:0] OP_LT   = 5'd12;
  localparam logic [4:0] OP_LTU  = 5'd13;
  localparam logic [4:0] OP_LD   = 5'd16;
  localparam logic [4:0] OP_LDA  = 5'd17;
  localparam logic [4:0] OP_LDB  = 5'd18;
  localparam logic [4:0] OP_ST   = 5'd19;
  localparam logic [4:0] OP_SETA = 5'd20;
  localparam logic [4:0] OP_SETB = 5'd21;
  localparam logic [4:0] OP_MACB = 5'd22;
  localparam logic [4:0] OP_MACZ = 5'd23;
  localparam logic [4:0] OP_ACCR = 5'd24;
  localparam logic [4:0] OP_CTX  = 5'd25;
  localparam logic [4:0] OP_HALT = 5'd26;

  // DESTINATIONS
  localparam logic [2:0] TO_NONE      = 3'd0;
  localparam logic [2:0] TO_REGISTER  = 3'd1;
  localparam logic [2:0] TO_PREDICATE = 3'd2;
  localparam logic [2:0] TO_NORTH     = 3'd4;
  localparam logic [2:0] TO_SOUTH     = 3'd5;
  localparam logic [2:0] TO_EAST      = 3'd6;
  localparam logic [2:0] TO_WEST      = 3'd7;

  // TRIGGER QUEUES
  localparam logic [2:0] Q_NONE  = 3'd0;
  localparam logic [2:0] Q_NORTH = 3'd1;
  localparam logic [2:0] Q_SOUTH = 3'd2;
  localparam logic [2:0] Q_EAST  = 3'd3;
  localparam logic [2:0] Q_WEST  = 3'd4;
  localparam logic [2:0] Q_LOAD  = 3'd5;

  // ROUTE ENTRIES
  localparam logic [2:0] ROUTE_LOCAL = 3'd0;
  localparam logic [2:0] ROUTE_NORTH = 3'd1;
  localparam logic [2:0] ROUTE_SOUTH = 3'd2;
  localparam logic [2:0] ROUTE_EAST  = 3'd3;
  localparam logic [2:0] ROUTE_WEST  = 3'd4;

  // Operand a names the trigger queue's head with this value instead of a register.
  localparam int HEAD = -1;

  localparam int MEMORY_WORDS = 2048;
  localparam int DATA_WORDS = 256;
  localparam int SAMPLE_PAIRS = 512;
  localparam int COEFFICIENTS = 1024;

  // INSTRUCTION FORMAT
  typedef struct packed {
    logic        valid;
    logic [7:0]  pred_mask;
    logic [7:0]  pred_value;
    logic [2:0]  queue;
    logic        tag_check;
    logic [1:0]  tag;
    logic        pop;
    logic [4:0]  opcode;
    logic [2:0]  destination;
    logic [3:0]  dest_index;
    logic        a_queue;
    logic [3:0]  a_index;
    logic        b_immediate;
    logic [3:0]  b_index;
    logic        update;
    logic [2:0]  update_index;
    logic        update_value;
    logic [12:0] immediate;
  } instruction_t;

  typedef instruction_t program_t [16];

  // ASSEMBLER
  function automatic instruction_t blank();
    instruction_t i;
    i = '0;
    return i;
  endfunction

  function automatic instruction_t set_a(instruction_t i, int a);
    if (a == HEAD) begin
      i.a_queue = 1'b1;
    end else begin
      i.a_index = 4'(a);
    end
    return i;
  endfunction

  // b from a register
  function automatic instruction_t op_rr(logic [4:0] opcode, logic [2:0] destination, int dest_index, int a, int b);
    instruction_t i;
    i = blank();
    i.valid = 1'b1;
    i.opcode = opcode;
    i.destination = destination;
    i.dest_index = 4'(dest_index);
    i = set_a(i, a);
    i.b_index = 4'(b);
    return i;
  endfunction

  // b from the immediate
  function automatic instruction_t op_ri(logic [4:0] opcode, logic [2:0] destination, int dest_index, int a, int immediate);
    instruction_t i;
    i = blank();
    i.valid = 1'b1;
    i.opcode = opcode;
    i.destination = destination;
    i.dest_index = 4'(dest_index);
    i = set_a(i, a);
    i.b_immediate = 1'b1;
    i.immediate = 13'(immediate);
    return i;
  endfunction

  // Memory and control forms
  function automatic instruction_t load(int a, int offset);
    return op_ri(OP_LD, TO_NONE, 0, a, offset);
  endfunction

  // Memory word a + b_register into SRAM word sram_word
  function automatic instruction_t load_sram(logic [4:0] opcode, int a, int b_register, int sram_word);
    instruction_t i;
    i = op_rr(opcode, TO_NONE, 0, a, b_register);
    i.immediate = 13'(sram_word);
    return i;
  endfunction

  // Memory word a + sram_word into SRAM word sram_word
  function automatic instruction_t load_sram_offset(logic [4:0] opcode, int a, int sram_word);
    return op_ri(opcode, TO_NONE, 0, a, sram_word);
  endfunction

  function automatic instruction_t store(int address_register, int offset, int high_register, int low_register);
    instruction_t i;
    i = op_rr(OP_ST, TO_NONE, high_register, address_register, low_register);
    i.immediate = 13'(offset);
    return i;
  endfunction

  function automatic instruction_t halt();
    return op_ri(OP_HALT, TO_NONE, 0, 0, 0);
  endfunction

  function automatic instruction_t switch_context(int next);
    return op_ri(OP_CTX, TO_NONE, 0, 0, next);
  endfunction

  // Trigger and update modifiers
  function automatic instruction_t when(instruction_t i, logic [7:0] mask, logic [7:0] value);
    i.pred_mask = i.pred_mask | mask;
    i.pred_value = (i.pred_value & ~mask) | (value & mask);
    return i;
  endfunction

  function automatic instruction_t on_queue(instruction_t i, logic [2:0] queue, bit pop, int tag = -1);
    i.queue = queue;
    i.pop = pop;
    if (tag >= 0) begin
      i.tag_check = 1'b1;
      i.tag = 2'(tag);
    end
    return i;
  endfunction

  function automatic instruction_t then_set(instruction_t i, int index, bit value);
    i.update = 1'b1;
    i.update_index = 3'(index);
    i.update_value = value;
    return i;
  endfunction

  // A Johnson ring on the low `bits` predicates gives 2 x bits states that one update each steps through.
  function automatic logic [7:0] ring_value(int state, int bits);
    logic [7:0] value;
    value = '0;
    for (int j = 0; j < bits; j++) begin
      if (state < bits) begin
        value[j] = (j < state);
      end else begin
        value[j] = (j >= state - bits);
      end
    end
    return value;
  endfunction

  function automatic instruction_t at_state(instruction_t i, int state, int bits);
    logic [7:0] mask;
    mask = 8'((1 << bits) - 1);
    return when(i, mask, ring_value(state, bits));
  endfunction

  // Fires in `state` and moves the ring to the next state
  function automatic instruction_t step(instruction_t i, int state, int bits);
    i = at_state(i, state, bits);
    if (state < bits) begin
      i = then_set(i, state, 1'b1);
    end else begin
      i = then_set(i, state - bits, 1'b0);
    end
    return i;
  endfunction

  function automatic logic [63:0] encode(instruction_t i);
    return 64'(i);
  endfunction

  // Sets one route entry; `second` selects the south input (ROUTE_LOW) or the west input (ROUTE_HIGH)
  function automatic logic [31:0] with_route(logic [31:0] word, bit second, int tag, logic [2:0] entry);
    word[16 * second + 4 * tag +: 3] = entry;
    return word;
  endfunction

  // ARITHMETIC
  function automatic logic [31:0] sign_extend(logic [12:0] immediate);
    return {{19{immediate[12]}}, immediate};
  endfunction

  function automatic logic [31:0] alu(logic [4:0] opcode, logic [31:0] a, logic [31:0] b, logic [31:0] head_high);
    case (opcode)
      OP_ADD:  return a + b;
      OP_SUB:  return a - b;
      OP_AND:  return a & b;
      OP_OR:   return a | b;
      OP_XOR:  return a ^ b;
      OP_SLL:  return a << b[4:0];
      OP_SRL:  return a >> b[4:0];
      OP_SRA:  return 32'($signed(a) >>> b[4:0]);
      OP_MOVH: return head_high;
      OP_EQ:   return {31'b0, a == b};
      OP_NE:   return {31'b0, a != b};
      OP_LT:   return {31'b0, $signed(a) < $signed(b)};
      OP_LTU:  return {31'b0, a < b};
      default: return 32'b0;
    endcase
  endfunction

  function automatic logic [31:0] read_accumulator(logic [39:0] value, logic [5:0] shift);
    logic signed [39:0] signed_value;
    signed_value = value;
    if (shift >= 6'd40) begin
      return {32{value[39]}};
    end
    return 32'(signed_value >>> shift);
  endfunction

  function automatic logic [39:0] product(logic [15:0] sample, logic [15:0] coefficient);
    logic signed [31:0] p;
    p = $signed(sample) * $signed(coefficient);
    return {{8{p[31]}}, p};
  endfunction

  // MEMORY TILE
  function automatic int bank_of(int address);
    return address & 7;
  endfunction

  function automatic int row_of(int address);
    return (address >> 3) & 8'hFF;
  endfunction

  function automatic int beat_address(int base, int stride, int beat);
    return (base + beat * stride) % MEMORY_WORDS;
  endfunction

  class memory_model;
    logic [63:0] word [MEMORY_WORDS];

    function new();
      foreach (word[a]) word[a] = '0;
    endfunction

    function logic [63:0] read(int address);
      return word[address % MEMORY_WORDS];
    endfunction

    function void write(int address, logic [63:0] data);
      word[address % MEMORY_WORDS] = data;
    endfunction

    // Stream writer beat n
    function void write_beat(int base, int stride, int beat, logic [127:0] data);
      int a;
      a = beat_address(base, stride, beat);
      write(a, data[63:0]);
      write(a + 1, data[127:64]);
    endfunction

    // Stream reader beat n
    function logic [127:0] read_beat(int base, int stride, int beat);
      int a;
      a = beat_address(base, stride, beat);
      return {read(a + 1), read(a)};
    endfunction
  endclass

  // COMPUTE TILE
  typedef struct {
    logic [1:0]  tag;
    logic [31:0] data;
  } link_word_t;

  typedef struct {
    int          side;
    logic [1:0]  tag;
    logic [31:0] data;
  } output_word_t;

  // Sequential interpreter: each fire applies all of its effects before the next slot is chosen.
  // Loads return at once and the MAC engine is always idle, which matches the hardware for any
  // program whose firing order does not depend on latency.
  class tile_model;
    memory_model   memory;
    logic [63:0]   code [128];
    instruction_t  slots [16];
    logic [31:0]   registers [16];
    logic [7:0]    predicates;
    logic [39:0]   accumulators [2][3];
    logic [63:0]   sram_a [DATA_WORDS];
    logic [63:0]   sram_b [DATA_WORDS];
    int            sample_counter;
    int            coefficient_counter;
    logic [31:0]   route_low [8];
    logic [31:0]   route_high [8];
    int            current_context;
    bit            running;
    bit            halted;
    int            mac_beats;
    int            fires;
    link_word_t    input_north [$];
    link_word_t    input_south [$];
    link_word_t    input_east [$];
    link_word_t    input_west [$];
    logic [63:0]   load_queue [$];
    output_word_t  outputs [$];

    function new(memory_model memory);
      this.memory = memory;
      foreach (code[i]) code[i] = '0;
      foreach (sram_a[i]) sram_a[i] = '0;
      foreach (sram_b[i]) sram_b[i] = '0;
      core_reset();
    endfunction

    // Core reset keeps the code and data SRAMs
    function void core_reset();
      foreach (slots[i]) slots[i] = '0;
      foreach (registers[i]) registers[i] = '0;
      foreach (route_low[i]) route_low[i] = '0;
      foreach (route_high[i]) route_high[i] = '0;
      for (int r = 0; r < 2; r++) begin
        for (int c = 0; c < 3; c++) begin
          accumulators[r][c] = '0;
        end
      end
      predicates = '0;
      sample_counter = 0;
      coefficient_counter = 0;
      current_context = 0;
      running = 0;
      halted = 0;
      mac_beats = 0;
      fires = 0;
      input_north.delete();
      input_south.delete();
      input_east.delete();
      input_west.delete();
      load_queue.delete();
      outputs.delete();
    endfunction

    function void write_program(int context_index, program_t listing);
      for (int s = 0; s < 16; s++) begin
        code[16 * context_index + s] = encode(listing[s]);
      end
    endfunction

    function void load_context(int context_index);
      for (int s = 0; s < 16; s++) begin
        slots[s] = instruction_t'(code[16 * context_index + s]);
      end
      predicates = '0;
      current_context = context_index;
    endfunction

    // CONTROL.run from 0 to 1
    function void start(int context_index);
      running = 1;
      halted = 0;
      mac_beats = 0;
      load_context(context_index);
    endfunction

    function void push_input(int side, logic [1:0] tag, logic [31:0] data);
      link_word_t w;
      w.tag = tag;
      w.data = data;
      case (side)
        NORTH: input_north.push_back(w);
        SOUTH: input_south.push_back(w);
        EAST:  input_east.push_back(w);
        default: input_west.push_back(w);
      endcase
    endfunction

    function int input_size(int side);
      case (side)
        NORTH: return input_north.size();
        SOUTH: return input_south.size();
        EAST:  return input_east.size();
        default: return input_west.size();
      endcase
    endfunction

    function link_word_t input_head(int side);
      case (side)
        NORTH: return input_north[0];
        SOUTH: return input_south[0];
        EAST:  return input_east[0];
        default: return input_west[0];
      endcase
    endfunction

    function void input_pop(int side);
      case (side)
        NORTH: void'(input_north.pop_front());
        SOUTH: void'(input_south.pop_front());
        EAST:  void'(input_east.pop_front());
        default: void'(input_west.pop_front());
      endcase
    endfunction

    function logic [2:0] route(int side, logic [1:0] tag);
      logic [31:0] word;
      logic [2:0] entry;
      word = (side == NORTH || side == SOUTH) ? route_low[current_context] : route_high[current_context];
      entry = (side == NORTH || side == EAST) ? word[4 * tag +: 3] : word[16 + 4 * tag +: 3];
      return (entry > ROUTE_WEST) ? ROUTE_LOCAL : entry;
    endfunction

    // Words routed to an output leave their queue in order
    function void forward();
      bit moved;
      do begin
        moved = 0;
        for (int side = 0; side < 4; side++) begin
          if (input_size(side) > 0) begin
            link_word_t w;
            logic [2:0] entry;
            w = input_head(side);
            entry = route(side, w.tag);
            if (entry != ROUTE_LOCAL) begin
              output_word_t o;
              o.side = side_of_route(entry);
              o.tag = w.tag;
              o.data = w.data;
              outputs.push_back(o);
              input_pop(side);
              moved = 1;
            end
          end
        end
      end while (moved);
    endfunction

    function int side_of_route(logic [2:0] entry);
      case (entry)
        ROUTE_NORTH: return NORTH;
        ROUTE_SOUTH: return SOUTH;
        ROUTE_EAST:  return EAST;
        default:     return WEST;
      endcase
    endfunction

    function bit is_memory(logic [4:0] opcode);
      return opcode == OP_LD || opcode == OP_LDA || opcode == OP_LDB || opcode == OP_ST;
    endfunction

    function bit is_mac(logic [4:0] opcode);
      return opcode == OP_SETA || opcode == OP_SETB || opcode == OP_MACB || opcode == OP_MACZ || opcode == OP_ACCR;
    endfunction

    function bit ready(instruction_t i);
      if (!i.valid) return 0;
      if ((predicates & i.pred_mask) != (i.pred_value & i.pred_mask)) return 0;
      if (i.queue >= Q_NORTH && i.queue <= Q_WEST) begin
        int side;
        link_word_t w;
        side = i.queue - 1;
        if (input_size(side) == 0) return 0;
        w = input_head(side);
        if (route(side, w.tag) != ROUTE_LOCAL) return 0;
        if (i.tag_check && w.tag != i.tag) return 0;
      end else if (i.queue == Q_LOAD) begin
        if (load_queue.size() == 0) return 0;
      end else if (i.queue > Q_LOAD) begin
        return 0;
      end
      if ((i.opcode == OP_LD || i.opcode == OP_LDA || i.opcode == OP_LDB) && load_queue.size() >= LOAD_RETURN_DEPTH) return 0;
      return 1;
    endfunction

    function void mac_burst(int beats, bit zero_first);
      for (int n = 0; n < beats; n++) begin
        int s;
        logic [31:0] pair;
        s = (sample_counter + n) % SAMPLE_PAIRS;
        pair = sram_a[s >> 1][32 * (s & 1) +: 32];
        for (int c = 0; c < MAC_COLUMNS; c++) begin
          int k;
          logic [15:0] coefficient;
          k = (coefficient_counter + MAC_COLUMNS * n + c) % COEFFICIENTS;
          coefficient = sram_b[k >> 2][16 * (k & 3) +: 16];
          if (zero_first && n == 0) begin
            accumulators[0][c] = product(pair[15:0], coefficient);
            accumulators[1][c] = product(pair[31:16], coefficient);
          end else begin
            accumulators[0][c] = accumulators[0][c] + product(pair[15:0], coefficient);
            accumulators[1][c] = accumulators[1][c] + product(pair[31:16], coefficient);
          end
        end
      end
      sample_counter = (sample_counter + beats) % SAMPLE_PAIRS;
      coefficient_counter = (coefficient_counter + MAC_COLUMNS * beats) % COEFFICIENTS;
      mac_beats += beats;
    endfunction

    // Fires the lowest ready slot; returns 0 when none is ready
    function bit step();
      int s;
      instruction_t i;
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] head_high;
      logic [31:0] result;
      logic [63:0] head;
      bit has_result;

      if (!running) return 0;
      forward();
      s = -1;
      for (int k = 0; k < 16; k++) begin
        if (s < 0 && ready(slots[k])) s = k;
      end
      if (s < 0) return 0;
      i = slots[s];
      fires++;

      head = '0;
      if (i.queue >= Q_NORTH && i.queue <= Q_WEST) begin
        head = {32'b0, input_head(i.queue - 1).data};
      end else if (i.queue == Q_LOAD) begin
        head = load_queue[0];
      end
      a = i.a_queue ? head[31:0] : registers[i.a_index];
      b = i.b_immediate ? sign_extend(i.immediate) : registers[i.b_index];
      head_high = (i.a_queue && i.queue == Q_LOAD) ? head[63:32] : 32'b0;

      if (i.update) predicates[i.update_index] = i.update_value;
      if (i.pop) begin
        if (i.queue == Q_LOAD) begin
          void'(load_queue.pop_front());
        end else if (i.queue >= Q_NORTH && i.queue <= Q_WEST) begin
          input_pop(i.queue - 1);
        end
      end

      has_result = 0;
      result = '0;
      case (i.opcode)
        OP_LD: load_queue.push_back(memory.read(int'((a + b) & 32'h7FF)));
        OP_LDA: sram_a[i.immediate[7:0]] = memory.read(int'((a + b) & 32'h7FF));
        OP_LDB: sram_b[i.immediate[7:0]] = memory.read(int'((a + b) & 32'h7FF));
        OP_ST: memory.write(int'((a + sign_extend(i.immediate)) & 32'h7FF), {registers[i.dest_index], b});
        OP_SETA: sample_counter = int'((a + b) & 32'h1FF);
        OP_SETB: coefficient_counter = int'((a + b) & 32'h3FF);
        OP_MACB: mac_burst(int'((a + b) & 32'h3FF), 0);
        OP_MACZ: mac_burst(int'((a + b) & 32'h3FF), 1);
        OP_ACCR: begin
          int row;
          int column;
          row = b[8];
          column = b[7:6];
          result = (column < MAC_COLUMNS) ? read_accumulator(accumulators[row][column], b[5:0]) : 32'b0;
          has_result = 1;
        end
        OP_CTX: begin
          load_queue.delete();
          load_context(int'(b[2:0]));
        end
        OP_HALT: begin
          running = 0;
          halted = 1;
        end
        default: begin
          result = alu(i.opcode, a, b, head_high);
          has_result = 1;
        end
      endcase

      if (has_result) begin
        case (i.destination)
          TO_REGISTER: registers[i.dest_index] = result;
          TO_PREDICATE: predicates[i.dest_index[2:0]] = result[0];
          TO_NORTH, TO_SOUTH, TO_EAST, TO_WEST: begin
            output_word_t o;
            o.side = i.destination - TO_NORTH;
            o.tag = i.dest_index[1:0];
            o.data = result;
            outputs.push_back(o);
          end
          default: ;
        endcase
      end
      forward();
      return 1;
    endfunction

    // Runs until HALT, a stall on missing input, or the fire limit
    function int run(int limit = 100000);
      int count;
      count = 0;
      while (count < limit && step()) count++;
      return count;
    endfunction

    // Output words of one side, in order, removed from the model
    function void take_outputs(int side, ref link_word_t words [$]);
      output_word_t kept [$];
      words.delete();
      foreach (outputs[n]) begin
        if (outputs[n].side == side) begin
          link_word_t w;
          w.tag = outputs[n].tag;
          w.data = outputs[n].data;
          words.push_back(w);
        end else begin
          kept.push_back(outputs[n]);
        end
      end
      outputs = kept;
    endfunction
  endclass

endpackage
