// Sorter compare-exchange
module csw_compare_exchange (
  input  logic           held_self,
  input  csw_pkg::copy_t element_self,
  input  logic           held_partner,
  input  csw_pkg::copy_t element_partner,
  input  logic           self_low,
  output logic           take_partner
);

  // In the sorter the output field holds the rotated output
  logic [4:0] head_self;
  logic [4:0] head_partner;
  logic [9:0] stamp_distance;
  logic       partner_older;
  logic       self_older;
  logic       partner_before;
  logic       partner_after;

  // Compare valid, held and rotated output, smaller first
  assign head_self = {~element_self.valid, held_self, element_self.output_port};
  assign head_partner = {~element_partner.valid, held_partner, element_partner.output_port};

  // Compare stamps modulo 1024; live stamps lie within 512 slots, so the sign of the distance gives the older
  assign stamp_distance = element_self.stamp - element_partner.stamp;
  assign partner_older = (stamp_distance != 10'd0) && !stamp_distance[9];
  assign self_older = stamp_distance[9] && (stamp_distance[8:0] != 9'd0);

  // Order the pair; equal stamps fall back to the port
  assign partner_before = (head_partner < head_self) || ((head_partner == head_self) &&
                          (partner_older || (!self_older && (element_partner.port < element_self.port))));
  assign partner_after = (head_partner > head_self) || ((head_partner == head_self) &&
                         (self_older || (!partner_older && (element_partner.port > element_self.port))));

  // The lower position keeps the first of the pair
  assign take_partner = self_low ? partner_before : partner_after;

endmodule
