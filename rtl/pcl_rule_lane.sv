// ============================================================================
// pcl_rule_lane.sv : rule banks, field compares and lane combine
// ============================================================================
module pcl_rule_lane
  import pcl_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [BUCKET_AW-1:0]   bucket,
  input  logic                   read,
  input  logic                   write,
  input  logic [RULE_WORD_W-1:0] write_data,
  input  logic [KEY_W-1:0]       key,
  output logic                   lane_valid,
  output logic                   lane_match,
  output logic [RULE_W-1:0]      lane_rule
);

  // ---------------------------------------------------------------------------
  // Lane-valid pipeline
  // ---------------------------------------------------------------------------
  logic read_valid;
  logic word_valid;
  logic compare_valid;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      read_valid    <= 1'b0;
      word_valid    <= 1'b0;
      compare_valid <= 1'b0;
      lane_valid    <= 1'b0;
    end
    else begin
      read_valid    <= read;
      word_valid    <= read_valid;
      compare_valid <= word_valid;
      lane_valid    <= compare_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks and rule registers
  // ---------------------------------------------------------------------------
  // Bank 0 holds the source address, bank 1 the destination address and
  // bank 2 the other fields.
  logic                   bank_ce;
  logic [2:0][BANK_W-1:0] bank_data;

  assign bank_ce = read | write;

  for (genvar b = 0; b < 3; b++) begin : g_bank
    pcl_rule_ram u_ram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce_in     (bank_ce),
      .we_in     (write),
      .addr_in   (bucket),
      .wd_in     (write_data[b*BANK_W +: BANK_W]),
      .rd_out    (bank_data[b])
    );
  end

  // Each register is placed beside its own bank. Bank 2's spare bit has no
  // meaning yet, so it is not registered.
  logic [BANK_W-1:0] source_word;
  logic [BANK_W-1:0] destination_word;
  logic [BANK_W-2:0] field_word;

  pcl_gated_register #(
    .WIDTH (BANK_W)
  ) u_source_word (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .d       (bank_data[0]),
    .q       (source_word)
  );

  pcl_gated_register #(
    .WIDTH (BANK_W)
  ) u_destination_word (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .d       (bank_data[1]),
    .q       (destination_word)
  );

  pcl_gated_register #(
    .WIDTH (BANK_W - 1)
  ) u_field_word (
    .clk     (clk),
    .enable  (read_valid),
    .scan_en (scan_en),
    .d       (bank_data[2][BANK_W-2:0]),
    .q       (field_word)
  );

  // ---------------------------------------------------------------------------
  // Field compares
  // ---------------------------------------------------------------------------
  logic [7:0] source_length;
  logic [7:0] destination_length;
  logic       fields_match;

  pcl_prefix_length u_source_length (
    .differ (key[311:184] ^ source_word),
    .length (source_length)
  );

  pcl_prefix_length u_destination_length (
    .differ (key[183:56] ^ destination_word),
    .length (destination_length)
  );

  pcl_field_match u_fields (
    .key_fields   (key[55:0]),
    .rule_fields  (field_word[113:16]),
    .fields_match (fields_match)
  );

  // Compare registers
  logic [7:0]        source_matched;
  logic [7:0]        destination_matched;
  logic              fields_ok;
  logic [RULE_W-1:0] rule_number;
  logic [7:0]        source_prefix;
  logic [7:0]        destination_prefix;

  pcl_gated_register #(
    .WIDTH (8)
  ) u_source_matched (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .d       (source_length),
    .q       (source_matched)
  );

  pcl_gated_register #(
    .WIDTH (8)
  ) u_destination_matched (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .d       (destination_length),
    .q       (destination_matched)
  );

  pcl_gated_register #(
    .WIDTH (1 + RULE_W + 16)
  ) u_fields_ok (
    .clk     (clk),
    .enable  (word_valid),
    .scan_en (scan_en),
    .d       ({fields_match, field_word[126:114], field_word[15:0]}),
    .q       ({fields_ok, rule_number, destination_prefix, source_prefix})
  );

  // ---------------------------------------------------------------------------
  // Lane combine
  // ---------------------------------------------------------------------------
  // The matched length is 128 at the most, so a prefix length above 128
  // fails the compare without a check of its own.
  logic combined_match;

  assign combined_match = fields_ok & (source_prefix <= source_matched) & (destination_prefix <= destination_matched);

  pcl_gated_register #(
    .WIDTH (1 + RULE_W)
  ) u_combine (
    .clk     (clk),
    .enable  (compare_valid),
    .scan_en (scan_en),
    .d       ({combined_match, rule_number}),
    .q       ({lane_match, lane_rule})
  );

endmodule
