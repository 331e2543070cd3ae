// Enables, status and word counters of the nine boundary links.
module link_control
  import quad_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset_n,     // synchronized

  // BOUNDARY LINKS: 0 TO 3 NORTH, 4 TO 7 SOUTH, 8 EAST OF TILE 3
  input  logic [8:0]  tile_link_up,
  output logic [8:0]  tile_peer_up,
  output logic [8:0]  pin_link_up,
  input  logic [8:0]  pin_peer_up,
  input  logic [8:0]  tile_tx_valid,
  output logic [8:0]  pin_tx_valid,
  input  logic [8:0]  tile_rx_credit,
  output logic [8:0]  pin_rx_credit,
  input  logic [8:0]  rx_valid,

  // CONFIGURATION PORT
  input  logic        cfg_select,
  input  logic        cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic [8:0]  cfg_wdata,        // only LINK_ENABLE is writable
  output logic [CFG_DATA_BITS-1:0] cfg_rdata
);

  localparam int LINKS = 9;

  localparam logic [CFG_ADDR_BITS-1:0] WORD_LINK_ENABLE = 10'd4;
  localparam logic [CFG_ADDR_BITS-1:0] WORD_LINK_UP = 10'd5;
  localparam logic [CFG_ADDR_BITS-1:0] WORD_LINK_COUNT = 10'd16;   // to 24

  logic [8:0]  link_enable;
  logic [8:0]  link_is_up;
  logic [8:0]  link_up_status;
  logic [8:0]  word_sent;
  logic [8:0]  word_received;
  logic [15:0] sent_count [LINKS];
  logic [15:0] received_count [LINKS];

  logic        write_access;
  logic        read_access;
  logic        read_late;
  logic        count_word;
  logic [3:0]  count_index;
  logic [31:0] read_value;

  // RESET
  // Registered once more, as the partitions do on entry, so that the enables
  // clear on the same edge as the tiles' link registers.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_reset_n;
  end

  // GATING
  // Both ends of a boundary link see it go up and down in the same cycle only
  // if the enable gates the two directions without a register. A word or credit
  // already in a tile's output register is gated too, so none shows at the pins
  // in the cycle in which a local disable takes the link down.
  assign tile_peer_up = pin_peer_up & link_enable;
  assign pin_link_up = tile_link_up & link_enable;
  assign pin_tx_valid = tile_tx_valid & link_enable;
  assign pin_rx_credit = tile_rx_credit & link_enable;
  assign link_is_up = tile_link_up & pin_peer_up & link_enable;

  // WORD COUNTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      word_sent <= 9'd0;
      word_received <= 9'd0;
      link_up_status <= 9'd0;
    end else begin
      word_sent <= tile_tx_valid & link_is_up;
      word_received <= rx_valid & link_is_up;
      link_up_status <= link_is_up;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (!reset_n) begin
        sent_count[link] <= 16'd0;
        received_count[link] <= 16'd0;
      end else begin
        sent_count[link] <= sent_count[link] + {15'd0, word_sent[link]};
        received_count[link] <= received_count[link] + {15'd0, word_received[link]};
      end
    end
  end

  // ACCESS
  // The select is registered as a partition registers it. Address and data are
  // read from the bus in cycles 1 and 2, while quad config still holds them.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_access <= 1'b0;
      read_access <= 1'b0;
      read_late <= 1'b0;
    end else begin
      write_access <= cfg_select & cfg_write;
      read_access <= cfg_select & ~cfg_write;
      read_late <= read_access;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      link_enable <= 9'd0;
    end else if (write_access & (cfg_addr == WORD_LINK_ENABLE)) begin
      link_enable <= cfg_wdata;
    end
  end

  // READ DATA
  assign count_word = (cfg_addr >= WORD_LINK_COUNT) & (cfg_addr <= WORD_LINK_COUNT + 10'd8);
  assign count_index = cfg_addr[3:0];

  always_comb begin
    read_value = 32'd0;
    if (cfg_addr == WORD_LINK_ENABLE) begin
      read_value = {23'd0, link_enable};
    end else if (cfg_addr == WORD_LINK_UP) begin
      read_value = {23'd0, link_up_status};
    end else if (count_word) begin
      read_value = {received_count[count_index], sent_count[count_index]};
    end
  end

  // Zero outside cycle 3, so the bridge can OR this return with the others.
  always_ff @(posedge core_clk) begin
    cfg_rdata <= read_late ? read_value : 32'd0;
  end

endmodule
