// Enable gating, status and word counters of one boundary link, beside its pins.

// Kept whole through synthesis, so that the floorplan can fence the monitor's cells by instance name.
(* keep_hierarchy *)
module link_monitor
  import quad_pkg::*;
#(
  parameter int LINK = 0              // boundary link number, 0 to 8
) (
  input  logic                     core_clk,
  input  logic                     reset_n,          // synchronous, from the monitor's bus stage

  // LINK
  input  logic                     tile_link_up,
  output logic                     tile_peer_up,
  output logic                     pin_link_up,
  input  logic                     pin_peer_up,
  input  logic                     tile_tx_valid,
  output logic                     pin_tx_valid,
  input  logic                     tile_rx_credit,
  output logic                     pin_rx_credit,
  input  logic                     rx_valid,

  // CONFIGURATION PORT
  input  logic                     cfg_select,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_BITS-1:0] cfg_addr,
  input  logic                     cfg_wdata,        // bit LINK of the written word
  output logic [CFG_DATA_BITS-1:0] cfg_rdata
);

  localparam logic [CFG_ADDR_BITS-1:0] WORD_LINK_ENABLE = 10'd4;
  localparam logic [CFG_ADDR_BITS-1:0] WORD_LINK_UP = 10'd5;
  localparam logic [CFG_ADDR_BITS-1:0] WORD_LINK_COUNT = 10'd16 + 10'(LINK);

  logic                     link_enable;
  logic                     link_is_up;
  logic                     link_up_status;
  logic                     word_sent;
  logic                     word_received;
  logic [15:0]              sent_count;
  logic [15:0]              received_count;

  logic                     write_access;
  logic                     read_access;
  logic                     read_late;
  logic                     return_enable;
  logic                     return_up;
  logic                     return_count;

  // GATING
  // Both ends of a boundary link see it go up and down in the same cycle only
  // if the enable gates the two directions without a register. A word or credit
  // already in the tile's output register is gated too, so none shows at the
  // pins in the cycle in which a local disable takes the link down.
  assign tile_peer_up = pin_peer_up & link_enable;
  assign pin_link_up = tile_link_up & link_enable;
  assign pin_tx_valid = tile_tx_valid & link_enable;
  assign pin_rx_credit = tile_rx_credit & link_enable;
  assign link_is_up = tile_link_up & pin_peer_up & link_enable;

  // WORD COUNTERS
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      word_sent <= 1'b0;
      word_received <= 1'b0;
      link_up_status <= 1'b0;
    end else begin
      word_sent <= tile_tx_valid & link_is_up;
      word_received <= rx_valid & link_is_up;
      link_up_status <= link_is_up;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      sent_count <= 16'd0;
      received_count <= 16'd0;
    end else begin
      sent_count <= sent_count + {15'd0, word_sent};
      received_count <= received_count + {15'd0, word_received};
    end
  end

  // ACCESS
  // The select is registered as a partition registers it. Address and data are
  // read from the stage in cycles 1 and 2, and the stage holds them until the
  // response.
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
      link_enable <= 1'b0;
    end else if (write_access & (cfg_addr == WORD_LINK_ENABLE)) begin
      link_enable <= cfg_wdata;
    end
  end

  // READ DATA
  // The register read is decoded in cycle 2 and returned in cycle 3 without a
  // data register, since the stage registers the return. LINK_ENABLE and
  // LINK_UP carry this link's bit alone, and the bus ORs the nine monitors
  // into one word. The return is zero in every other cycle.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      return_enable <= 1'b0;
      return_up <= 1'b0;
      return_count <= 1'b0;
    end else begin
      return_enable <= read_late & (cfg_addr == WORD_LINK_ENABLE);
      return_up <= read_late & (cfg_addr == WORD_LINK_UP);
      return_count <= read_late & (cfg_addr == WORD_LINK_COUNT);
    end
  end

  always_comb begin
    cfg_rdata = '0;
    if (return_count) begin
      cfg_rdata = {received_count, sent_count};
    end
    if (return_enable) begin
      cfg_rdata[LINK] = link_enable;
    end
    if (return_up) begin
      cfg_rdata[LINK] = link_up_status;
    end
  end

endmodule
