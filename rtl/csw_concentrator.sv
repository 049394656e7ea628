// Reverse-banyan concentrator node
module csw_concentrator (
  input  logic       request_self,
  input  logic [2:0] destination_self,
  input  logic       request_partner,
  input  logic [2:0] destination_partner,
  input  logic [1:0] stage,
  input  logic       self_low,
  output logic       take_partner,
  output logic       conflict
);

  logic       request_low;
  logic       request_high;
  logic [3:0] destination_low;
  logic [3:0] destination_high;
  logic       swap;

  // Order the pair; lane ranks stay below 8, so bit 3 of a destination is zero
  assign request_low = self_low ? request_self : request_partner;
  assign request_high = self_low ? request_partner : request_self;
  assign destination_low = {1'b0, self_low ? destination_self : destination_partner};
  assign destination_high = {1'b0, self_low ? destination_partner : destination_self};

  // Stage s sets bit s of the position to bit s of the destination, lowest bit first
  assign swap = request_low ? destination_low[stage] : (request_high && !destination_high[stage]);
  assign conflict = request_low && request_high && (destination_low[stage] == destination_high[stage]);
  assign take_partner = swap;

endmodule
