// Request routing to the banks by address bits 2:0, bank arbitration and read data return.
module crossbar (
  input  logic             clock,
  input  logic             reset_n,

  // REQUEST CHANNELS
  input  logic [7:0]       channel_valid,     // tiles 0 to 3, writer low, writer high, reader low, reader high
  input  logic [7:0]       channel_write,
  input  logic [7:0][10:0] channel_address,
  input  logic [5:0][63:0] channel_wdata,     // tiles 0 to 3, writer low, writer high
  output logic [7:0]       channel_granted,
  output logic [5:0][63:0] channel_rdata,     // tiles 0 to 3, reader low, reader high

  // BANKS
  output logic [7:0]       bank_enable,
  output logic [7:0]       bank_write,
  output logic [7:0][7:0]  bank_row,
  output logic [7:0][63:0] bank_wdata,
  input  logic [7:0][63:0] bank_rdata
);

  localparam int CHANNELS = 8;
  localparam int WRITE_CHANNELS = 6;
  localparam int READ_CHANNELS = 6;
  localparam int REQUESTERS = 6;
  localparam int BANKS = 8;

  logic [BANKS-1:0][CHANNELS-1:0]   bank_hit;        // channel requests this bank
  logic [BANKS-1:0][REQUESTERS-1:0] bank_request;
  logic [BANKS-1:0][REQUESTERS-1:0] bank_grant;
  logic [BANKS-1:0][CHANNELS-1:0]   bank_select;
  logic [CHANNELS-1:0][BANKS-1:0]   channel_select;
  logic [7:0][CHANNELS-1:0]         row_bits;        // row bit i of every channel
  logic [63:0][WRITE_CHANNELS-1:0]  wdata_bits;      // data bit j of every writing channel
  logic [READ_CHANNELS-1:0][10:0]   read_address;

  // CHANNELS BY BIT
  for (genvar c = 0; c < CHANNELS; c++) begin : g_row_bits
    for (genvar i = 0; i < 8; i++) begin : g_bit
      assign row_bits[i][c] = channel_address[c][3 + i];
    end
  end

  for (genvar c = 0; c < WRITE_CHANNELS; c++) begin : g_wdata_bits
    for (genvar j = 0; j < 64; j++) begin : g_bit
      assign wdata_bits[j][c] = channel_wdata[c][j];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // REQUESTS
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign bank_hit[b][c] = channel_valid[c] && channel_address[c][2:0] == 3'(b);
    end

    // Both words of a stream beat share their engine's requester, since they never
    // meet at one bank.
    assign bank_request[b] = {bank_hit[b][7] || bank_hit[b][6], bank_hit[b][5] || bank_hit[b][4], bank_hit[b][3:0]};

    // ARBITER
    bank_arbiter #(
      .REQUESTERS(REQUESTERS)
    ) u_arbiter (
      .clock(clock),
      .reset_n(reset_n),
      .request(bank_request[b]),
      .grant(bank_grant[b])
    );

    assign bank_select[b] = bank_hit[b] & {{2{bank_grant[b][5]}}, {2{bank_grant[b][4]}}, bank_grant[b][3:0]};

    // BANK INPUTS
    // A bank with any request grants one, so its enable needs no arbitration.
    assign bank_enable[b] = bank_request[b] != '0;
    assign bank_write[b] = (bank_select[b] & channel_write) != '0;

    for (genvar i = 0; i < 8; i++) begin : g_row
      assign bank_row[b][i] = (bank_select[b] & row_bits[i]) != '0;
    end

    for (genvar j = 0; j < 64; j++) begin : g_wdata
      assign bank_wdata[b][j] = (bank_select[b][WRITE_CHANNELS-1:0] & wdata_bits[j]) != '0;
    end
  end

  // GRANTS BACK
  for (genvar c = 0; c < CHANNELS; c++) begin : g_grant
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign channel_select[c][b] = bank_select[b][c];
    end
    assign channel_granted[c] = channel_select[c] != '0;
  end

  // READ RETURN
  // The bank of every read channel is taken each cycle; it selects the data in
  // the next cycle, when a granted read leaves its bank.
  assign read_address = {channel_address[7], channel_address[6], channel_address[3], channel_address[2], channel_address[1], channel_address[0]};

  for (genvar r = 0; r < READ_CHANNELS; r++) begin : g_read
    logic [2:0] read_bank;

    always_ff @(posedge clock) begin
      read_bank <= read_address[r][2:0];
    end

    assign channel_rdata[r] = bank_rdata[read_bank];
  end

endmodule
