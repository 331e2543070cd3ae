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
  // Each port decodes its index once and reads the file by AND-OR, so that
  // an index bit drives sixteen decoders and not every bit of a mux tree.
  // The youngest result wins: X2, then X3, then the W write in flight.
  logic [2:0][3:0]  read_index;
  logic [2:0][31:0] read_data;

  assign read_index = {c_index, b_index, a_index};

  for (genvar p = 0; p < 3; p++) begin : g_read
    logic [15:0] decoded;
    logic [31:0] file_value;
    logic        x2_hit;
    logic        x3_hit;
    logic        w_hit;
    logic [31:0] port_value;

    for (genvar r = 0; r < 16; r++) begin : g_decode
      assign decoded[r] = read_index[p] == 4'(r);
    end

    always_comb begin
      file_value = 32'd0;
      for (int r = 0; r < 16; r++) begin
        file_value = file_value | ({32{decoded[r]}} & registers[r]);
      end
    end

    assign x2_hit = x2_write && (x2_index == read_index[p]);
    assign x3_hit = x3_write && (x3_index == read_index[p]);
    assign w_hit = write_enable && (write_index == read_index[p]);

    always_comb begin
      if (x2_hit) begin
        port_value = x2_data;
      end else if (x3_hit) begin
        port_value = x3_data;
      end else if (w_hit) begin
        port_value = write_data;
      end else begin
        port_value = file_value;
      end
    end

    assign read_data[p] = port_value;
  end

  assign a_data = read_data[0];
  assign b_data = read_data[1];
  assign c_data = read_data[2];

endmodule
