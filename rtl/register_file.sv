// Sixteen 32-bit registers with three read ports bypassed from X2, X3 and W.
module register_file
  import quad_pkg::*;
(
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  // WRITE PORT IN W
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [31:0] write_data,

  // BYPASS SOURCES
  input  logic        x2_write,
  input  logic [3:0]  x2_index,
  input  logic [31:0] x2_data,
  input  logic        x3_write,
  input  logic [3:0]  x3_index,
  input  logic [31:0] x3_data,

  // READ PORTS IN R
  input  logic [3:0]  a_index,
  input  logic [3:0]  b_index,
  input  logic [3:0]  c_index,
  output logic [31:0] a_data,
  output logic [31:0] b_data,
  output logic [31:0] c_data
);

  // REGISTERS
  // Reset loads zero through the shared write data, so each register
  // needs only its gate opened and no reset gating of its own.
  logic [15:0][31:0] registers;
  logic [31:0]       load_data;

  assign load_data = write_data & {32{reset_n}};

  for (genvar r = 0; r < 16; r++) begin : g_register
    logic        register_clock;
    logic [31:0] value;

    clock_gate u_gate (
      .clock(clock),
      .enable((write_enable && (write_index == 4'(r))) || !reset_n),
      .test_enable(scan_en),
      .gated_clock(register_clock)
    );

    always_ff @(posedge register_clock) begin
      value <= load_data;
    end

    assign registers[r] = value;
  end

  // READ WITH BYPASS
  // The youngest result wins: X2, then X3, then the W write in flight.
  function automatic logic [31:0] read_port(
    input logic [3:0]        index,
    input logic [15:0][31:0] file,
    input logic              x2_hit,
    input logic [31:0]       x2_value,
    input logic              x3_hit,
    input logic [31:0]       x3_value,
    input logic              w_hit,
    input logic [31:0]       w_value
  );
    if (x2_hit) begin
      return x2_value;
    end else if (x3_hit) begin
      return x3_value;
    end else if (w_hit) begin
      return w_value;
    end
    return file[index];
  endfunction

  assign a_data = read_port(a_index, registers, x2_write && (x2_index == a_index), x2_data, x3_write && (x3_index == a_index), x3_data, write_enable && (write_index == a_index), write_data);
  assign b_data = read_port(b_index, registers, x2_write && (x2_index == b_index), x2_data, x3_write && (x3_index == b_index), x3_data, write_enable && (write_index == b_index), write_data);
  assign c_data = read_port(c_index, registers, x2_write && (x2_index == c_index), x2_data, x3_write && (x3_index == c_index), x3_data, write_enable && (write_index == c_index), write_data);

endmodule
