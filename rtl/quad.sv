// Orbetello-MET quad: four compute tiles, a memory tile and the configuration top.
module quad
  import quad_pkg::*;
(
  // CLOCK AND RESETS
  input  logic         core_clk,
  input  logic         core_rst_n,   // asynchronous, active low
  input  logic         cfg_rst_n,    // asynchronous, active low
  output logic         cfg_phase,

  // AXI4-LITE SLAVE
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [15:0]  s_axil_awaddr,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  output logic [1:0]   s_axil_bresp,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  input  logic [15:0]  s_axil_araddr,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,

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

  // NORTH LINKS, TILES 0 TO 3
  output logic [3:0]   north_tx_valid,
  output logic [7:0]   north_tx_tag,
  output logic [127:0] north_tx_data,
  input  logic [3:0]   north_tx_credit,
  input  logic [3:0]   north_rx_valid,
  input  logic [7:0]   north_rx_tag,
  input  logic [127:0] north_rx_data,
  output logic [3:0]   north_rx_credit,
  output logic [3:0]   north_link_up,
  input  logic [3:0]   north_peer_up,

  // SOUTH LINKS, TILES 0 TO 3
  output logic [3:0]   south_tx_valid,
  output logic [7:0]   south_tx_tag,
  output logic [127:0] south_tx_data,
  input  logic [3:0]   south_tx_credit,
  input  logic [3:0]   south_rx_valid,
  input  logic [7:0]   south_rx_tag,
  input  logic [127:0] south_rx_data,
  output logic [3:0]   south_rx_credit,
  output logic [3:0]   south_link_up,
  input  logic [3:0]   south_peer_up,

  // EAST LINK, TILE 3
  output logic         east_tx_valid,
  output logic [1:0]   east_tx_tag,
  output logic [31:0]  east_tx_data,
  input  logic         east_tx_credit,
  input  logic         east_rx_valid,
  input  logic [1:0]   east_rx_tag,
  input  logic [31:0]  east_rx_data,
  output logic         east_rx_credit,
  output logic         east_link_up,
  input  logic         east_peer_up,

  // SCAN
  input  logic         scan_en,
  input  logic [43:0]  scan_in,
  output logic [43:0]  scan_out
);

  // CLOCKS AND RESETS
  logic core_reset_n;                         // synchronized core reset
  logic cfg_reset_n;                          // synchronized cfg reset
  logic cfg_clk;

  reset_synchronizer u_core_reset (
    .clock(core_clk),
    .reset_in_n(core_rst_n),
    .reset_out_n(core_reset_n)
  );

  reset_synchronizer u_cfg_reset (
    .clock(core_clk),
    .reset_in_n(cfg_rst_n),
    .reset_out_n(cfg_reset_n)
  );

  clock_divider u_divider (
    .core_clk(core_clk),
    .cfg_reset_n(cfg_reset_n),
    .scan_en(scan_en),
    .cfg_clk(cfg_clk),
    .cfg_phase(cfg_phase)
  );

  // CONFIGURATION
  // The bridge drives the memory tile itself (depth 0). Stage 1, in the channel
  // between tiles 0 and 1, serves tiles 0 and 1 and the link monitors beside
  // them (depth 1). Stage 2, in the channel between tiles 2 and 3, serves tiles
  // 2 and 3, their link monitors and the east link (depth 2).
  localparam int CFG_DEPTH = 2;

  logic        access_launch;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic        access_strobe_full;
  logic        access_done;
  logic [1:0]  access_response;
  logic [31:0] access_read_data;

  logic [5:0]                     bridge_request;
  logic                           bridge_error;
  logic [CFG_DATA_BITS-1:0]       bridge_data;

  logic [5:0]                     bridge_select;      // 0 memory tile, 1 to 4 tiles 0 to 3, 5 link control
  logic                           bridge_write;
  logic [CFG_ADDR_BITS-1:0]       bridge_addr;
  logic [CFG_DATA_BITS-1:0]       bridge_wdata;
  logic [CFG_DATA_BITS-1:0]       bridge_rdata;

  logic                           stage1_reset_n;
  logic [5:0]                     stage1_select;
  logic                           stage1_write;
  logic [CFG_ADDR_BITS-1:0]       stage1_addr;
  logic [CFG_DATA_BITS-1:0]       stage1_wdata;
  logic [CFG_DATA_BITS-1:0]       stage1_rdata;

  logic                           stage2_reset_n;
  logic [5:0]                     stage2_select;
  logic                           stage2_write;
  logic [CFG_ADDR_BITS-1:0]       stage2_addr;
  logic [CFG_DATA_BITS-1:0]       stage2_wdata;
  logic [CFG_DATA_BITS-1:0]       stage2_rdata;

  logic [CFG_DATA_BITS-1:0]       memory_rdata;
  logic [3:0][CFG_DATA_BITS-1:0]  tile_rdata;
  logic [8:0][CFG_DATA_BITS-1:0]  monitor_rdata;

  axi_lite_slave u_axi_slave (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_awaddr(s_axil_awaddr[15:2]),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr[15:2]),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .access_launch(access_launch),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_strobe_full(access_strobe_full),
    .access_done(access_done),
    .access_response(access_response),
    .access_read_data(access_read_data)
  );

  quad_config #(
    .BUS_DEPTH(CFG_DEPTH)
  ) u_config (
    .cfg_clk(cfg_clk),
    .cfg_reset_n(cfg_reset_n),
    .core_reset_n(core_reset_n),
    .access_launch(access_launch),
    .access_write(access_write),
    .access_address(access_address),
    .access_data(access_data),
    .access_strobe_full(access_strobe_full),
    .access_done(access_done),
    .access_response(access_response),
    .access_read_data(access_read_data),
    .bridge_request(bridge_request),
    .bridge_error(bridge_error),
    .bridge_data(bridge_data)
  );

  // Per target, bit d is set where the target has a part at depth d: link
  // control, tiles 3 to 0, memory tile.
  cfg_bridge #(
    .DEPTH(CFG_DEPTH),
    .TARGET_DEPTHS({3'b110, 3'b100, 3'b100, 3'b010, 3'b010, 3'b001})
  ) u_bridge (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .cfg_phase(cfg_phase),
    .request(bridge_request),
    .access_write(access_write),
    .access_address(access_address[11:2]),
    .access_data(access_data),
    .response_error(bridge_error),
    .response_data(bridge_data),
    .cfg_select(bridge_select),
    .cfg_write(bridge_write),
    .cfg_addr(bridge_addr),
    .cfg_wdata(bridge_wdata),
    .cfg_rdata(bridge_rdata)
  );

  assign bridge_rdata = memory_rdata | stage1_rdata;

  cfg_stage #(
    .TARGETS(6'b111110),
    .RETURNS(7)
  ) u_cfg_stage1 (
    .core_clk(core_clk),
    .reset_in_n(core_reset_n),
    .reset_out_n(stage1_reset_n),
    .select_in(bridge_select),
    .write_in(bridge_write),
    .addr_in(bridge_addr),
    .wdata_in(bridge_wdata),
    .select_out(stage1_select),
    .write_out(stage1_write),
    .addr_out(stage1_addr),
    .wdata_out(stage1_wdata),
    .rdata_in({stage2_rdata, monitor_rdata[5], monitor_rdata[4], monitor_rdata[1], monitor_rdata[0],
               tile_rdata[1], tile_rdata[0]}),
    .rdata_out(stage1_rdata)
  );

  cfg_stage #(
    .TARGETS(6'b111000),
    .RETURNS(7)
  ) u_cfg_stage2 (
    .core_clk(core_clk),
    .reset_in_n(stage1_reset_n),
    .reset_out_n(stage2_reset_n),
    .select_in(stage1_select),
    .write_in(stage1_write),
    .addr_in(stage1_addr),
    .wdata_in(stage1_wdata),
    .select_out(stage2_select),
    .write_out(stage2_write),
    .addr_out(stage2_addr),
    .wdata_out(stage2_wdata),
    .rdata_in({monitor_rdata[8], monitor_rdata[7], monitor_rdata[6], monitor_rdata[3], monitor_rdata[2],
               tile_rdata[3], tile_rdata[2]}),
    .rdata_out(stage2_rdata)
  );

  // LINK MONITORS
  // Boundary link k: north of tile k (0 to 3), south of tile k - 4 (4 to 7),
  // east of tile 3 (8). Each monitor sits beside its tile's link pins and
  // takes the bus from the stage nearest to it.
  logic [3:0] tile_north_link_up;
  logic [3:0] tile_north_peer_up;
  logic [3:0] tile_south_link_up;
  logic [3:0] tile_south_peer_up;
  logic       tile_east_link_up;
  logic       tile_east_peer_up;
  logic [3:0] tile_north_tx_valid;
  logic [3:0] tile_north_rx_credit;
  logic [3:0] tile_south_tx_valid;
  logic [3:0] tile_south_rx_credit;
  logic       tile_east_tx_valid;
  logic       tile_east_rx_credit;

  link_monitor #(
    .LINK(0)
  ) u_north_monitor0 (
    .core_clk(core_clk),
    .reset_n(stage1_reset_n),
    .tile_link_up(tile_north_link_up[0]),
    .tile_peer_up(tile_north_peer_up[0]),
    .pin_link_up(north_link_up[0]),
    .pin_peer_up(north_peer_up[0]),
    .tile_tx_valid(tile_north_tx_valid[0]),
    .pin_tx_valid(north_tx_valid[0]),
    .tile_rx_credit(tile_north_rx_credit[0]),
    .pin_rx_credit(north_rx_credit[0]),
    .rx_valid(north_rx_valid[0]),
    .cfg_select(stage1_select[5]),
    .cfg_write(stage1_write),
    .cfg_addr(stage1_addr),
    .cfg_wdata(stage1_wdata[0]),
    .cfg_rdata(monitor_rdata[0])
  );

  link_monitor #(
    .LINK(1)
  ) u_north_monitor1 (
    .core_clk(core_clk),
    .reset_n(stage1_reset_n),
    .tile_link_up(tile_north_link_up[1]),
    .tile_peer_up(tile_north_peer_up[1]),
    .pin_link_up(north_link_up[1]),
    .pin_peer_up(north_peer_up[1]),
    .tile_tx_valid(tile_north_tx_valid[1]),
    .pin_tx_valid(north_tx_valid[1]),
    .tile_rx_credit(tile_north_rx_credit[1]),
    .pin_rx_credit(north_rx_credit[1]),
    .rx_valid(north_rx_valid[1]),
    .cfg_select(stage1_select[5]),
    .cfg_write(stage1_write),
    .cfg_addr(stage1_addr),
    .cfg_wdata(stage1_wdata[1]),
    .cfg_rdata(monitor_rdata[1])
  );

  link_monitor #(
    .LINK(4)
  ) u_south_monitor0 (
    .core_clk(core_clk),
    .reset_n(stage1_reset_n),
    .tile_link_up(tile_south_link_up[0]),
    .tile_peer_up(tile_south_peer_up[0]),
    .pin_link_up(south_link_up[0]),
    .pin_peer_up(south_peer_up[0]),
    .tile_tx_valid(tile_south_tx_valid[0]),
    .pin_tx_valid(south_tx_valid[0]),
    .tile_rx_credit(tile_south_rx_credit[0]),
    .pin_rx_credit(south_rx_credit[0]),
    .rx_valid(south_rx_valid[0]),
    .cfg_select(stage1_select[5]),
    .cfg_write(stage1_write),
    .cfg_addr(stage1_addr),
    .cfg_wdata(stage1_wdata[4]),
    .cfg_rdata(monitor_rdata[4])
  );

  link_monitor #(
    .LINK(5)
  ) u_south_monitor1 (
    .core_clk(core_clk),
    .reset_n(stage1_reset_n),
    .tile_link_up(tile_south_link_up[1]),
    .tile_peer_up(tile_south_peer_up[1]),
    .pin_link_up(south_link_up[1]),
    .pin_peer_up(south_peer_up[1]),
    .tile_tx_valid(tile_south_tx_valid[1]),
    .pin_tx_valid(south_tx_valid[1]),
    .tile_rx_credit(tile_south_rx_credit[1]),
    .pin_rx_credit(south_rx_credit[1]),
    .rx_valid(south_rx_valid[1]),
    .cfg_select(stage1_select[5]),
    .cfg_write(stage1_write),
    .cfg_addr(stage1_addr),
    .cfg_wdata(stage1_wdata[5]),
    .cfg_rdata(monitor_rdata[5])
  );

  link_monitor #(
    .LINK(2)
  ) u_north_monitor2 (
    .core_clk(core_clk),
    .reset_n(stage2_reset_n),
    .tile_link_up(tile_north_link_up[2]),
    .tile_peer_up(tile_north_peer_up[2]),
    .pin_link_up(north_link_up[2]),
    .pin_peer_up(north_peer_up[2]),
    .tile_tx_valid(tile_north_tx_valid[2]),
    .pin_tx_valid(north_tx_valid[2]),
    .tile_rx_credit(tile_north_rx_credit[2]),
    .pin_rx_credit(north_rx_credit[2]),
    .rx_valid(north_rx_valid[2]),
    .cfg_select(stage2_select[5]),
    .cfg_write(stage2_write),
    .cfg_addr(stage2_addr),
    .cfg_wdata(stage2_wdata[2]),
    .cfg_rdata(monitor_rdata[2])
  );

  link_monitor #(
    .LINK(3)
  ) u_north_monitor3 (
    .core_clk(core_clk),
    .reset_n(stage2_reset_n),
    .tile_link_up(tile_north_link_up[3]),
    .tile_peer_up(tile_north_peer_up[3]),
    .pin_link_up(north_link_up[3]),
    .pin_peer_up(north_peer_up[3]),
    .tile_tx_valid(tile_north_tx_valid[3]),
    .pin_tx_valid(north_tx_valid[3]),
    .tile_rx_credit(tile_north_rx_credit[3]),
    .pin_rx_credit(north_rx_credit[3]),
    .rx_valid(north_rx_valid[3]),
    .cfg_select(stage2_select[5]),
    .cfg_write(stage2_write),
    .cfg_addr(stage2_addr),
    .cfg_wdata(stage2_wdata[3]),
    .cfg_rdata(monitor_rdata[3])
  );

  link_monitor #(
    .LINK(6)
  ) u_south_monitor2 (
    .core_clk(core_clk),
    .reset_n(stage2_reset_n),
    .tile_link_up(tile_south_link_up[2]),
    .tile_peer_up(tile_south_peer_up[2]),
    .pin_link_up(south_link_up[2]),
    .pin_peer_up(south_peer_up[2]),
    .tile_tx_valid(tile_south_tx_valid[2]),
    .pin_tx_valid(south_tx_valid[2]),
    .tile_rx_credit(tile_south_rx_credit[2]),
    .pin_rx_credit(south_rx_credit[2]),
    .rx_valid(south_rx_valid[2]),
    .cfg_select(stage2_select[5]),
    .cfg_write(stage2_write),
    .cfg_addr(stage2_addr),
    .cfg_wdata(stage2_wdata[6]),
    .cfg_rdata(monitor_rdata[6])
  );

  link_monitor #(
    .LINK(7)
  ) u_south_monitor3 (
    .core_clk(core_clk),
    .reset_n(stage2_reset_n),
    .tile_link_up(tile_south_link_up[3]),
    .tile_peer_up(tile_south_peer_up[3]),
    .pin_link_up(south_link_up[3]),
    .pin_peer_up(south_peer_up[3]),
    .tile_tx_valid(tile_south_tx_valid[3]),
    .pin_tx_valid(south_tx_valid[3]),
    .tile_rx_credit(tile_south_rx_credit[3]),
    .pin_rx_credit(south_rx_credit[3]),
    .rx_valid(south_rx_valid[3]),
    .cfg_select(stage2_select[5]),
    .cfg_write(stage2_write),
    .cfg_addr(stage2_addr),
    .cfg_wdata(stage2_wdata[7]),
    .cfg_rdata(monitor_rdata[7])
  );

  link_monitor #(
    .LINK(8)
  ) u_east_monitor (
    .core_clk(core_clk),
    .reset_n(stage2_reset_n),
    .tile_link_up(tile_east_link_up),
    .tile_peer_up(tile_east_peer_up),
    .pin_link_up(east_link_up),
    .pin_peer_up(east_peer_up),
    .tile_tx_valid(tile_east_tx_valid),
    .pin_tx_valid(east_tx_valid),
    .tile_rx_credit(tile_east_rx_credit),
    .pin_rx_credit(east_rx_credit),
    .rx_valid(east_rx_valid),
    .cfg_select(stage2_select[5]),
    .cfg_write(stage2_write),
    .cfg_addr(stage2_addr),
    .cfg_wdata(stage2_wdata[8]),
    .cfg_rdata(monitor_rdata[8])
  );

  // TILE LINKS INSIDE THE QUAD
  // Index k is the link between tile k and tile k + 1. Eastward words go from
  // tile k's east port to tile k + 1's west port, westward words come back.
  logic [2:0]       eastward_valid;
  logic [2:0][1:0]  eastward_tag;
  logic [2:0][31:0] eastward_data;
  logic [2:0]       eastward_credit;
  logic [2:0]       westward_valid;
  logic [2:0][1:0]  westward_tag;
  logic [2:0][31:0] westward_data;
  logic [2:0]       westward_credit;
  logic [2:0]       east_end_up;          // tile k's east link_up
  logic [2:0]       west_end_up;          // tile k + 1's west link_up

  // MEMORY PORTS
  logic [TILES-1:0]                    mem_req_valid;
  logic [TILES-1:0]                    mem_req_write;
  logic [TILES-1:0][MEM_ADDR_BITS-1:0] mem_req_addr;
  logic [TILES-1:0][MEM_DATA_BITS-1:0] mem_req_wdata;
  logic [TILES-1:0]                    mem_req_credit;
  logic [TILES-1:0]                    mem_rsp_valid;
  logic [TILES-1:0][MEM_DATA_BITS-1:0] mem_rsp_data;

  // SCAN
  // The top's own four chains are stitched at insertion.
  assign scan_out[3:0] = 4'd0;

  // UNREAD SIGNALS
  // Byte offsets inside a word are ignored, the top's scan inputs wait for insertion, and stage 2 carries
  // selects of targets west of it.
  logic unused_signals;
  assign unused_signals = ^{s_axil_awaddr[1:0], s_axil_araddr[1:0], scan_in[3:0], stage2_select[2:0]};

  // MEMORY TILE
  memory_tile u_memory (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .tile0_req_valid(mem_req_valid[0]),
    .tile0_req_write(mem_req_write[0]),
    .tile0_req_addr(mem_req_addr[0]),
    .tile0_req_wdata(mem_req_wdata[0]),
    .tile0_req_credit(mem_req_credit[0]),
    .tile0_rsp_valid(mem_rsp_valid[0]),
    .tile0_rsp_data(mem_rsp_data[0]),
    .tile1_req_valid(mem_req_valid[1]),
    .tile1_req_write(mem_req_write[1]),
    .tile1_req_addr(mem_req_addr[1]),
    .tile1_req_wdata(mem_req_wdata[1]),
    .tile1_req_credit(mem_req_credit[1]),
    .tile1_rsp_valid(mem_rsp_valid[1]),
    .tile1_rsp_data(mem_rsp_data[1]),
    .tile2_req_valid(mem_req_valid[2]),
    .tile2_req_write(mem_req_write[2]),
    .tile2_req_addr(mem_req_addr[2]),
    .tile2_req_wdata(mem_req_wdata[2]),
    .tile2_req_credit(mem_req_credit[2]),
    .tile2_rsp_valid(mem_rsp_valid[2]),
    .tile2_rsp_data(mem_rsp_data[2]),
    .tile3_req_valid(mem_req_valid[3]),
    .tile3_req_write(mem_req_write[3]),
    .tile3_req_addr(mem_req_addr[3]),
    .tile3_req_wdata(mem_req_wdata[3]),
    .tile3_req_credit(mem_req_credit[3]),
    .tile3_rsp_valid(mem_rsp_valid[3]),
    .tile3_rsp_data(mem_rsp_data[3]),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .cfg_select(bridge_select[0]),
    .cfg_write(bridge_write),
    .cfg_addr(bridge_addr),
    .cfg_wdata(bridge_wdata),
    .cfg_rdata(memory_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in[11:4]),
    .scan_out(scan_out[11:4])
  );

  // TILE 0
  compute_tile u_tile0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .north_tx_valid(tile_north_tx_valid[0]),
    .north_tx_tag(north_tx_tag[1:0]),
    .north_tx_data(north_tx_data[31:0]),
    .north_tx_credit(north_tx_credit[0]),
    .north_rx_valid(north_rx_valid[0]),
    .north_rx_tag(north_rx_tag[1:0]),
    .north_rx_data(north_rx_data[31:0]),
    .north_rx_credit(tile_north_rx_credit[0]),
    .north_link_up(tile_north_link_up[0]),
    .north_peer_up(tile_north_peer_up[0]),
    .south_tx_valid(tile_south_tx_valid[0]),
    .south_tx_tag(south_tx_tag[1:0]),
    .south_tx_data(south_tx_data[31:0]),
    .south_tx_credit(south_tx_credit[0]),
    .south_rx_valid(south_rx_valid[0]),
    .south_rx_tag(south_rx_tag[1:0]),
    .south_rx_data(south_rx_data[31:0]),
    .south_rx_credit(tile_south_rx_credit[0]),
    .south_link_up(tile_south_link_up[0]),
    .south_peer_up(tile_south_peer_up[0]),
    .east_tx_valid(eastward_valid[0]),
    .east_tx_tag(eastward_tag[0]),
    .east_tx_data(eastward_data[0]),
    .east_tx_credit(eastward_credit[0]),
    .east_rx_valid(westward_valid[0]),
    .east_rx_tag(westward_tag[0]),
    .east_rx_data(westward_data[0]),
    .east_rx_credit(westward_credit[0]),
    .east_link_up(east_end_up[0]),
    .east_peer_up(west_end_up[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .west_tx_valid(),
    .west_tx_tag(),
    .west_tx_data(),
    .west_tx_credit(1'b0),
    .west_rx_valid(1'b0),
    .west_rx_tag(2'd0),
    .west_rx_data(32'd0),
    .west_rx_credit(),
    .west_link_up(),
    .west_peer_up(1'b0),
    /* verilator lint_on PINCONNECTEMPTY */
    .mem_req_valid(mem_req_valid[0]),
    .mem_req_write(mem_req_write[0]),
    .mem_req_addr(mem_req_addr[0]),
    .mem_req_wdata(mem_req_wdata[0]),
    .mem_req_credit(mem_req_credit[0]),
    .mem_rsp_valid(mem_rsp_valid[0]),
    .mem_rsp_data(mem_rsp_data[0]),
    .cfg_select(stage1_select[1]),
    .cfg_write(stage1_write),
    .cfg_addr(stage1_addr),
    .cfg_wdata(stage1_wdata),
    .cfg_rdata(tile_rdata[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:12]),
    .scan_out(scan_out[19:12])
  );

  // TILE 1
  compute_tile u_tile1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .north_tx_valid(tile_north_tx_valid[1]),
    .north_tx_tag(north_tx_tag[3:2]),
    .north_tx_data(north_tx_data[63:32]),
    .north_tx_credit(north_tx_credit[1]),
    .north_rx_valid(north_rx_valid[1]),
    .north_rx_tag(north_rx_tag[3:2]),
    .north_rx_data(north_rx_data[63:32]),
    .north_rx_credit(tile_north_rx_credit[1]),
    .north_link_up(tile_north_link_up[1]),
    .north_peer_up(tile_north_peer_up[1]),
    .south_tx_valid(tile_south_tx_valid[1]),
    .south_tx_tag(south_tx_tag[3:2]),
    .south_tx_data(south_tx_data[63:32]),
    .south_tx_credit(south_tx_credit[1]),
    .south_rx_valid(south_rx_valid[1]),
    .south_rx_tag(south_rx_tag[3:2]),
    .south_rx_data(south_rx_data[63:32]),
    .south_rx_credit(tile_south_rx_credit[1]),
    .south_link_up(tile_south_link_up[1]),
    .south_peer_up(tile_south_peer_up[1]),
    .east_tx_valid(eastward_valid[1]),
    .east_tx_tag(eastward_tag[1]),
    .east_tx_data(eastward_data[1]),
    .east_tx_credit(eastward_credit[1]),
    .east_rx_valid(westward_valid[1]),
    .east_rx_tag(westward_tag[1]),
    .east_rx_data(westward_data[1]),
    .east_rx_credit(westward_credit[1]),
    .east_link_up(east_end_up[1]),
    .east_peer_up(west_end_up[1]),
    .west_tx_valid(westward_valid[0]),
    .west_tx_tag(westward_tag[0]),
    .west_tx_data(westward_data[0]),
    .west_tx_credit(westward_credit[0]),
    .west_rx_valid(eastward_valid[0]),
    .west_rx_tag(eastward_tag[0]),
    .west_rx_data(eastward_data[0]),
    .west_rx_credit(eastward_credit[0]),
    .west_link_up(west_end_up[0]),
    .west_peer_up(east_end_up[0]),
    .mem_req_valid(mem_req_valid[1]),
    .mem_req_write(mem_req_write[1]),
    .mem_req_addr(mem_req_addr[1]),
    .mem_req_wdata(mem_req_wdata[1]),
    .mem_req_credit(mem_req_credit[1]),
    .mem_rsp_valid(mem_rsp_valid[1]),
    .mem_rsp_data(mem_rsp_data[1]),
    .cfg_select(stage1_select[2]),
    .cfg_write(stage1_write),
    .cfg_addr(stage1_addr),
    .cfg_wdata(stage1_wdata),
    .cfg_rdata(tile_rdata[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[27:20]),
    .scan_out(scan_out[27:20])
  );

  // TILE 2
  compute_tile u_tile2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .north_tx_valid(tile_north_tx_valid[2]),
    .north_tx_tag(north_tx_tag[5:4]),
    .north_tx_data(north_tx_data[95:64]),
    .north_tx_credit(north_tx_credit[2]),
    .north_rx_valid(north_rx_valid[2]),
    .north_rx_tag(north_rx_tag[5:4]),
    .north_rx_data(north_rx_data[95:64]),
    .north_rx_credit(tile_north_rx_credit[2]),
    .north_link_up(tile_north_link_up[2]),
    .north_peer_up(tile_north_peer_up[2]),
    .south_tx_valid(tile_south_tx_valid[2]),
    .south_tx_tag(south_tx_tag[5:4]),
    .south_tx_data(south_tx_data[95:64]),
    .south_tx_credit(south_tx_credit[2]),
    .south_rx_valid(south_rx_valid[2]),
    .south_rx_tag(south_rx_tag[5:4]),
    .south_rx_data(south_rx_data[95:64]),
    .south_rx_credit(tile_south_rx_credit[2]),
    .south_link_up(tile_south_link_up[2]),
    .south_peer_up(tile_south_peer_up[2]),
    .east_tx_valid(eastward_valid[2]),
    .east_tx_tag(eastward_tag[2]),
    .east_tx_data(eastward_data[2]),
    .east_tx_credit(eastward_credit[2]),
    .east_rx_valid(westward_valid[2]),
    .east_rx_tag(westward_tag[2]),
    .east_rx_data(westward_data[2]),
    .east_rx_credit(westward_credit[2]),
    .east_link_up(east_end_up[2]),
    .east_peer_up(west_end_up[2]),
    .west_tx_valid(westward_valid[1]),
    .west_tx_tag(westward_tag[1]),
    .west_tx_data(westward_data[1]),
    .west_tx_credit(westward_credit[1]),
    .west_rx_valid(eastward_valid[1]),
    .west_rx_tag(eastward_tag[1]),
    .west_rx_data(eastward_data[1]),
    .west_rx_credit(eastward_credit[1]),
    .west_link_up(west_end_up[1]),
    .west_peer_up(east_end_up[1]),
    .mem_req_valid(mem_req_valid[2]),
    .mem_req_write(mem_req_write[2]),
    .mem_req_addr(mem_req_addr[2]),
    .mem_req_wdata(mem_req_wdata[2]),
    .mem_req_credit(mem_req_credit[2]),
    .mem_rsp_valid(mem_rsp_valid[2]),
    .mem_rsp_data(mem_rsp_data[2]),
    .cfg_select(stage2_select[3]),
    .cfg_write(stage2_write),
    .cfg_addr(stage2_addr),
    .cfg_wdata(stage2_wdata),
    .cfg_rdata(tile_rdata[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[35:28]),
    .scan_out(scan_out[35:28])
  );

  // TILE 3
  compute_tile u_tile3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .north_tx_valid(tile_north_tx_valid[3]),
    .north_tx_tag(north_tx_tag[7:6]),
    .north_tx_data(north_tx_data[127:96]),
    .north_tx_credit(north_tx_credit[3]),
    .north_rx_valid(north_rx_valid[3]),
    .north_rx_tag(north_rx_tag[7:6]),
    .north_rx_data(north_rx_data[127:96]),
    .north_rx_credit(tile_north_rx_credit[3]),
    .north_link_up(tile_north_link_up[3]),
    .north_peer_up(tile_north_peer_up[3]),
    .south_tx_valid(tile_south_tx_valid[3]),
    .south_tx_tag(south_tx_tag[7:6]),
    .south_tx_data(south_tx_data[127:96]),
    .south_tx_credit(south_tx_credit[3]),
    .south_rx_valid(south_rx_valid[3]),
    .south_rx_tag(south_rx_tag[7:6]),
    .south_rx_data(south_rx_data[127:96]),
    .south_rx_credit(tile_south_rx_credit[3]),
    .south_link_up(tile_south_link_up[3]),
    .south_peer_up(tile_south_peer_up[3]),
    .east_tx_valid(tile_east_tx_valid),
    .east_tx_tag(east_tx_tag),
    .east_tx_data(east_tx_data),
    .east_tx_credit(east_tx_credit),
    .east_rx_valid(east_rx_valid),
    .east_rx_tag(east_rx_tag),
    .east_rx_data(east_rx_data),
    .east_rx_credit(tile_east_rx_credit),
    .east_link_up(tile_east_link_up),
    .east_peer_up(tile_east_peer_up),
    .west_tx_valid(westward_valid[2]),
    .west_tx_tag(westward_tag[2]),
    .west_tx_data(westward_data[2]),
    .west_tx_credit(westward_credit[2]),
    .west_rx_valid(eastward_valid[2]),
    .west_rx_tag(eastward_tag[2]),
    .west_rx_data(eastward_data[2]),
    .west_rx_credit(eastward_credit[2]),
    .west_link_up(west_end_up[2]),
    .west_peer_up(east_end_up[2]),
    .mem_req_valid(mem_req_valid[3]),
    .mem_req_write(mem_req_write[3]),
    .mem_req_addr(mem_req_addr[3]),
    .mem_req_wdata(mem_req_wdata[3]),
    .mem_req_credit(mem_req_credit[3]),
    .mem_rsp_valid(mem_rsp_valid[3]),
    .mem_rsp_data(mem_rsp_data[3]),
    .cfg_select(stage2_select[4]),
    .cfg_write(stage2_write),
    .cfg_addr(stage2_addr),
    .cfg_wdata(stage2_wdata),
    .cfg_rdata(tile_rdata[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[43:36]),
    .scan_out(scan_out[43:36])
  );

endmodule
