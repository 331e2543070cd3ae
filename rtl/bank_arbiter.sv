// Round-robin arbiter of one bank among the six requesters.
module bank_arbiter #(
  parameter int REQUESTERS = 6
) (
  input  logic                  clock,
  input  logic                  reset_n,
  input  logic [REQUESTERS-1:0] request,
  output logic [REQUESTERS-1:0] grant
);

  logic [REQUESTERS-1:0] after_last;   // requesters numbered above the last grant
  logic [REQUESTERS-1:0] masked;
  logic [REQUESTERS-1:0] candidates;

  // PICK
  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & ~(candidates - REQUESTERS'(1));

  // PRIORITY
  always_ff @(posedge clock) begin
    if (!reset_n) begin
      after_last <= '1;
    end else if (grant != '0) begin
      after_last <= ~(grant | (grant - REQUESTERS'(1)));
    end
  end

  // CHECKS
  one_grant: assert property (@(posedge clock) disable iff (!reset_n) (grant & (grant - REQUESTERS'(1))) == '0);
  grant_requested: assert property (@(posedge clock) disable iff (!reset_n) (grant & ~request) == '0);

endmodule
