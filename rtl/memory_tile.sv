// Shared memory tile: eight banks, crossbar and stream engines.
module memory_tile
  import quad_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,   // synchronous, active low

  // TILE 0 PORT
  input  logic        tile0_req_valid,
  input  logic        tile0_req_write,
  input  logic [10:0] tile0_req_addr,
  input  logic [63:0] tile0_req_wdata,
  output logic        tile0_req_credit,
  output logic        tile0_rsp_valid,
  output logic [63:0] tile0_rsp_data,

  // TILE 1 PORT
  input  logic        tile1_req_valid,
  input  logic        tile1_req_write,
  input  logic [10:0] tile1_req_addr,
  input  logic [63:0] tile1_req_wdata,
  output logic        tile1_req_credit,
  output logic        tile1_rsp_valid,
  output logic [63:0] tile1_rsp_data,

  // TILE 2 PORT
  input  logic        tile2_req_valid,
  input  logic        tile2_req_write,
  input  logic [10:0] tile2_req_addr,
  input  logic [63:0] tile2_req_wdata,
  output logic        tile2_req_credit,
  output logic        tile2_rsp_valid,
  output logic [63:0] tile2_rsp_data,

  // TILE 3 PORT
  input  logic        tile3_req_valid,
  input  logic        tile3_req_write,
  input  logic [10:0] tile3_req_addr,
  input  logic [63:0] tile3_req_wdata,
  output logic        tile3_req_credit,
  output logic        tile3_rsp_valid,
  output logic [63:0] tile3_rsp_data,

  // STREAM IN
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,

  // STREAM OUT
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,

  // CONFIGURATION PORT
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,

  // SCAN
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic                       reset_n;           // core_rst_n registered on entry
  logic [7:0][7:0]            channel_bank;      // tiles 0 to 3, writer low and high, reader low and high
  logic [7:0]                 channel_write;
  logic [7:0][7:0]            channel_row;
  logic [5:0][63:0]           channel_wdata;
  logic [7:0]                 channel_granted;
  logic [5:0][63:0]           channel_rdata;
  logic [MEM_BANKS-1:0]       bank_enable;
  logic [MEM_BANKS-1:0]       bank_write;
  logic [MEM_BANKS-1:0][7:0]  bank_row;
  logic [MEM_BANKS-1:0][63:0] bank_wdata;
  logic [MEM_BANKS-1:0][63:0] bank_rdata;
  logic                       write_start;
  logic [10:0]                write_base;
  logic [10:0]                write_stride;
  logic [11:0]                write_count;
  logic                       write_busy;
  logic [11:0]                write_beats;
  logic                       write_ended_on_last;
  logic                       read_start;
  logic [10:0]                read_base;
  logic [10:0]                read_stride;
  logic [11:0]                read_count;
  logic                       read_busy;
  logic [11:0]                read_beats;
  logic                       unused_inputs;

  // RESET ENTRY
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // TILE PORTS
  tile_port u_tile0 (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .req_valid(tile0_req_valid),
    .req_write(tile0_req_write),
    .req_addr(tile0_req_addr),
    .req_wdata(tile0_req_wdata),
    .req_credit(tile0_req_credit),
    .rsp_valid(tile0_rsp_valid),
    .rsp_data(tile0_rsp_data),
    .head_bank(channel_bank[0]),
    .head_write(channel_write[0]),
    .head_row(channel_row[0]),
    .head_wdata(channel_wdata[0]),
    .head_granted(channel_granted[0]),
    .read_data(channel_rdata[0])
  );

  tile_port u_tile1 (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .req_valid(tile1_req_valid),
    .req_write(tile1_req_write),
    .req_addr(tile1_req_addr),
    .req_wdata(tile1_req_wdata),
    .req_credit(tile1_req_credit),
    .rsp_valid(tile1_rsp_valid),
    .rsp_data(tile1_rsp_data),
    .head_bank(channel_bank[1]),
    .head_write(channel_write[1]),
    .head_row(channel_row[1]),
    .head_wdata(channel_wdata[1]),
    .head_granted(channel_granted[1]),
    .read_data(channel_rdata[1])
  );

  tile_port u_tile2 (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .req_valid(tile2_req_valid),
    .req_write(tile2_req_write),
    .req_addr(tile2_req_addr),
    .req_wdata(tile2_req_wdata),
    .req_credit(tile2_req_credit),
    .rsp_valid(tile2_rsp_valid),
    .rsp_data(tile2_rsp_data),
    .head_bank(channel_bank[2]),
    .head_write(channel_write[2]),
    .head_row(channel_row[2]),
    .head_wdata(channel_wdata[2]),
    .head_granted(channel_granted[2]),
    .read_data(channel_rdata[2])
  );

  tile_port u_tile3 (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .req_valid(tile3_req_valid),
    .req_write(tile3_req_write),
    .req_addr(tile3_req_addr),
    .req_wdata(tile3_req_wdata),
    .req_credit(tile3_req_credit),
    .rsp_valid(tile3_rsp_valid),
    .rsp_data(tile3_rsp_data),
    .head_bank(channel_bank[3]),
    .head_write(channel_write[3]),
    .head_row(channel_row[3]),
    .head_wdata(channel_wdata[3]),
    .head_granted(channel_granted[3]),
    .read_data(channel_rdata[3])
  );

  // STREAM ENGINES
  assign channel_write[7:4] = 4'b0011;           // writer words always write, reader words never

  stream_writer u_writer (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .start(write_start),
    .base(write_base),
    .stride(write_stride),
    .count(write_count),
    .busy(write_busy),
    .beats(write_beats),
    .ended_on_last(write_ended_on_last),
    .low_bank(channel_bank[4]),
    .low_row(channel_row[4]),
    .low_data(channel_wdata[4]),
    .low_granted(channel_granted[4]),
    .high_bank(channel_bank[5]),
    .high_row(channel_row[5]),
    .high_data(channel_wdata[5]),
    .high_granted(channel_granted[5])
  );

  stream_reader u_reader (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .start(read_start),
    .base(read_base),
    .stride(read_stride),
    .count(read_count),
    .busy(read_busy),
    .beats_sent(read_beats),
    .low_bank(channel_bank[6]),
    .low_row(channel_row[6]),
    .low_granted(channel_granted[6]),
    .low_data(channel_rdata[4]),
    .high_bank(channel_bank[7]),
    .high_row(channel_row[7]),
    .high_granted(channel_granted[7]),
    .high_data(channel_rdata[5])
  );

  // REGISTERS
  memory_config u_config (
    .clock(core_clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .cfg_select(cfg_select),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata[11:0]),
    .cfg_rdata(cfg_rdata),
    .write_start(write_start),
    .write_base(write_base),
    .write_stride(write_stride),
    .write_count(write_count),
    .write_busy(write_busy),
    .write_beats(write_beats),
    .write_ended_on_last(write_ended_on_last),
    .read_start(read_start),
    .read_base(read_base),
    .read_stride(read_stride),
    .read_count(read_count),
    .read_busy(read_busy),
    .read_beats(read_beats)
  );

  // CROSSBAR AND ARBITERS
  crossbar u_crossbar (
    .clock(core_clk),
    .reset_n(reset_n),
    .channel_bank(channel_bank),
    .channel_write(channel_write),
    .channel_row(channel_row),
    .channel_wdata(channel_wdata),
    .channel_granted(channel_granted),
    .channel_rdata(channel_rdata),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_row(bank_row),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  // BANKS
  for (genvar b = 0; b < MEM_BANKS; b++) begin : g_bank
    sram_256x64 u_bank (
      .clock(core_clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .address(bank_row[b]),
      .write_data(bank_wdata[b]),
      .read_data(bank_rdata[b])
    );
  end

  // SCAN
  // Chains are stitched at scan insertion, so the outputs stay low until then.
  assign scan_out = '0;

  // UNUSED INPUTS
  // Scan inputs wait for insertion, and no register is wider than 12 bits.
  assign unused_inputs = ^{scan_in, cfg_wdata[31:12]};

endmodule
