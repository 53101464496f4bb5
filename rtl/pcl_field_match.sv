// ============================================================================
// pcl_field_match.sv : port, protocol, zone and flag compare
// ============================================================================
module pcl_field_match
  import pcl_pkg::*;
(
  input  logic [55:0]       key_fields,
  input  logic [113:16]     rule_fields,
  output logic              fields_match
);

  // Key fields
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [7:0]  protocol;
  logic [7:0]  zone;
  logic [7:0]  flags;

  assign source_port      = key_fields[55:40];
  assign destination_port = key_fields[39:24];
  assign protocol         = key_fields[23:16];
  assign zone             = key_fields[15:8];
  assign flags            = key_fields[7:0];

  // Rule fields
  logic [15:0] source_low;
  logic [15:0] source_high;
  logic [15:0] destination_low;
  logic [15:0] destination_high;
  logic [7:0]  rule_protocol;
  logic        any_protocol;
  logic [7:0]  rule_zone;
  logic        any_zone;
  logic [7:0]  flags_value;
  logic [7:0]  flags_mask;

  assign source_low       = rule_fields[31:16];
  assign source_high      = rule_fields[47:32];
  assign destination_low  = rule_fields[63:48];
  assign destination_high = rule_fields[79:64];
  assign rule_protocol    = rule_fields[87:80];
  assign any_protocol     = rule_fields[88];
  assign rule_zone        = rule_fields[96:89];
  assign any_zone         = rule_fields[97];
  assign flags_value      = rule_fields[105:98];
  assign flags_mask       = rule_fields[113:106];

  // Compares
  logic source_in_range;
  logic destination_in_range;
  logic protocol_match;
  logic zone_match;
  logic flags_match;

  assign source_in_range      = (source_low <= source_port) & (source_port <= source_high);
  assign destination_in_range = (destination_low <= destination_port) & (destination_port <= destination_high);
  assign protocol_match       = any_protocol | (rule_protocol == protocol);
  assign zone_match           = any_zone | (rule_zone == zone);
  assign flags_match          = ((flags ^ flags_value) & flags_mask) == 8'd0;

  assign fields_match = source_in_range & destination_in_range & protocol_match & zone_match & flags_match;

endmodule
