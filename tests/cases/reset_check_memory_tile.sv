// Memory tile whose tile 2 credit register is left out of the reset.
module memory_tile (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         tile0_req_valid, tile0_req_write,
  input  logic [10:0]  tile0_req_addr,
  input  logic [63:0]  tile0_req_wdata,
  output logic         tile0_req_credit, tile0_rsp_valid,
  output logic [63:0]  tile0_rsp_data,
  input  logic         tile1_req_valid, tile1_req_write,
  input  logic [10:0]  tile1_req_addr,
  input  logic [63:0]  tile1_req_wdata,
  output logic         tile1_req_credit, tile1_rsp_valid,
  output logic [63:0]  tile1_rsp_data,
  input  logic         tile2_req_valid, tile2_req_write,
  input  logic [10:0]  tile2_req_addr,
  input  logic [63:0]  tile2_req_wdata,
  output logic         tile2_req_credit, tile2_rsp_valid,
  output logic [63:0]  tile2_rsp_data,
  input  logic         tile3_req_valid, tile3_req_write,
  input  logic [10:0]  tile3_req_addr,
  input  logic [63:0]  tile3_req_wdata,
  output logic         tile3_req_credit, tile3_rsp_valid,
  output logic [63:0]  tile3_rsp_data,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         cfg_select, cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic [3:0] credit;
  logic       last_beat;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      credit[1:0] <= 2'd0;
      credit[3] <= 1'b0;
    end else begin
      credit <= {tile3_req_valid, tile2_req_valid, tile1_req_valid, tile0_req_valid};
    end
  end

  // Unknown too, but only judged while m_axis_tvalid is high
  always_ff @(posedge core_clk) begin
    if (s_axis_tvalid) begin
      last_beat <= s_axis_tlast;
    end
  end

  assign {tile3_req_credit, tile2_req_credit, tile1_req_credit, tile0_req_credit} = credit;
  assign {tile3_rsp_valid, tile2_rsp_valid, tile1_rsp_valid, tile0_rsp_valid} = 4'd0;
  assign {tile3_rsp_data, tile2_rsp_data, tile1_rsp_data, tile0_rsp_data} = 'x;
  assign s_axis_tready = 1'b0;
  assign m_axis_tvalid = 1'b0;
  assign m_axis_tdata = 'x;
  assign m_axis_tlast = last_beat;
  assign cfg_rdata = 32'd0;
  assign scan_out = 8'd0;

endmodule
