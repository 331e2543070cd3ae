// Request routing to the banks by one-hot bank requests, bank arbitration and read data return.
module crossbar (
  input  logic             clock,
  input  logic             reset_n,

  // REQUEST CHANNELS
  input  logic [7:0][7:0]  channel_bank,      // tiles 0 to 3, writer low, writer high, reader low, reader high
  input  logic [7:0]       channel_write,
  input  logic [7:0][7:0]  channel_row,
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
  localparam int READ_CHANNELS = 6;
  localparam int REQUESTERS = 6;
  localparam int BANKS = 8;

  logic [BANKS-1:0][CHANNELS-1:0]   bank_hit;        // channel requests this bank
  logic [BANKS-1:0][REQUESTERS-1:0] bank_request;
  logic [BANKS-1:0][REQUESTERS-1:0] bank_grant;
  logic [BANKS-1:0][CHANNELS-1:0]   bank_select;
  logic [CHANNELS-1:0][BANKS-1:0]   channel_select;
  logic [READ_CHANNELS-1:0][7:0]    read_request;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    // REQUESTS
    for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
      assign bank_hit[b][c] = channel_bank[c][b];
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

    // REQUESTER WORDS
    // A tile port's grant implies its hit, and each stream engine's word for
    // this bank is chosen by its hits alone, so the grants steer the bank
    // inputs directly and the word choice stays off the arbitration path.
    logic [REQUESTERS-1:0][7:0]  requester_row;
    logic [REQUESTERS-1:0]       requester_write;
    logic [REQUESTERS-2:0][63:0] requester_wdata;

    for (genvar r = 0; r < 4; r++) begin : g_tile
      assign requester_row[r] = channel_row[r];
      assign requester_write[r] = channel_write[r];
      assign requester_wdata[r] = channel_wdata[r];
    end

    assign requester_row[4] = bank_hit[b][4] ? channel_row[4] : channel_row[5];
    assign requester_row[5] = bank_hit[b][6] ? channel_row[6] : channel_row[7];
    assign requester_write[4] = bank_hit[b][4] ? channel_write[4] : channel_write[5];
    assign requester_write[5] = bank_hit[b][6] ? channel_write[6] : channel_write[7];
    assign requester_wdata[4] = bank_hit[b][4] ? channel_wdata[4] : channel_wdata[5];

    // BANK INPUTS
    // A bank with any request grants one, so its enable needs no arbitration.
    // The reader never writes, so it has no write data.
    logic [REQUESTERS-1:0] grant;
    logic [7:0]            row;
    logic [63:0]           wdata;

    assign grant = bank_grant[b];

    always_comb begin
      row = 8'd0;
      wdata = 64'd0;
      for (int r = 0; r < REQUESTERS; r++) begin
        row = row | ({8{grant[r]}} & requester_row[r]);
      end
      for (int r = 0; r < REQUESTERS - 1; r++) begin
        wdata = wdata | ({64{grant[r]}} & requester_wdata[r]);
      end
    end

    assign bank_enable[b] = bank_request[b] != '0;
    assign bank_write[b] = (grant & requester_write) != '0;
    assign bank_row[b] = row;
    assign bank_wdata[b] = wdata;
  end

  // GRANTS BACK
  for (genvar c = 0; c < CHANNELS; c++) begin : g_grant
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign channel_select[c][b] = bank_select[b][c];
    end
    assign channel_granted[c] = channel_select[c] != '0;
  end

  // READ RETURN
  // The bank request of every read channel is taken each cycle; it selects the
  // data in the next cycle, when a granted read leaves its bank.
  assign read_request = {channel_bank[7], channel_bank[6], channel_bank[3], channel_bank[2], channel_bank[1], channel_bank[0]};

  for (genvar r = 0; r < READ_CHANNELS; r++) begin : g_read
    logic [7:0]  read_bank;
    logic [63:0] read_value;

    always_ff @(posedge clock) begin
      read_bank <= read_request[r];
    end

    always_comb begin
      read_value = 64'd0;
      for (int b = 0; b < BANKS; b++) begin
        read_value = read_value | ({64{read_bank[b]}} & bank_rdata[b]);
      end
    end

    assign channel_rdata[r] = read_value;
  end

endmodule
