// Front end: header receiver, clock-domain transfer, parser and DHCP option walker
module abi_front (
  input  logic                       clk_pkt,
  input  logic                       rst_pkt,
  input  logic                       core_reset_pkt,
  input  logic                       hdr_valid,
  input  logic                       hdr_last,
  input  logic [1023:0]              hdr_data,
  input  logic [63:0]                hdr_meta,
  output logic                       hdr_ready,
  output logic                       verdict_valid_out,
  output logic [15:0]                verdict_data_out,
  output logic                       verdict_sent,
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       flush,
  input  logic                       scan_en,
  input  logic                       init_done,
  output logic [1:0]                 phase,
  output logic                       hdr_issue,
  output abi_pkg::abi_header_t       header,
  output logic                       walk_valid,
  output abi_pkg::abi_dhcp_options_t dhcp_options,
  input  logic                       verdict_valid,
  input  logic [15:0]                verdict_data
);

  // Bytes of the first beat that the parser reads (source MAC to the tagged ND target),
  // and the first byte of the third beat that the walker reads (untagged magic cookie)
  localparam int FIELD_LOW = 6;
  localparam int FIELD_HIGH = 81;
  localparam int OPTION_LOW = 22;

  logic                             beat_valid;
  logic                             beat_first;
  logic                             beat_last;
  logic [127:FIELD_LOW][7:0]        beat_data;
  logic [7:0]                       beat_port;
  logic [11:0]                      beat_vlan;
  logic [13:0]                      beat_length;
  logic [7:0]                       beat_tag;
  logic                             return_valid;
  logic [15:0]                      return_data;
  logic                             first_valid;
  logic                             capture_third_enable;
  logic                             last_valid;
  logic                             last_had_third;
  logic [FIELD_HIGH:FIELD_LOW][7:0] capture_fields;
  logic [7:0]                       capture_port;
  logic [11:0]                      capture_vlan;
  logic [13:0]                      capture_length;
  logic [7:0]                       capture_tag;
  logic [127:OPTION_LOW][7:0]       capture_options;
  logic                             vlan_tagged;
  logic                             issue_had_third;

  abi_header_rx #(
    .FIELD_LOW(FIELD_LOW)
  ) header_rx (
    .clk_pkt          (clk_pkt),
    .rst_pkt          (rst_pkt),
    .core_reset_pkt   (core_reset_pkt),
    .hdr_valid        (hdr_valid),
    .hdr_last         (hdr_last),
    .hdr_data         (hdr_data),
    .hdr_meta         (hdr_meta),
    .hdr_ready        (hdr_ready),
    .verdict_valid_out(verdict_valid_out),
    .verdict_data_out (verdict_data_out),
    .init_done        (init_done),
    .beat_valid       (beat_valid),
    .beat_first       (beat_first),
    .beat_last        (beat_last),
    .beat_data        (beat_data),
    .beat_port        (beat_port),
    .beat_vlan        (beat_vlan),
    .beat_length      (beat_length),
    .beat_tag         (beat_tag),
    .return_valid     (return_valid),
    .return_data      (return_data),
    .verdict_sent     (verdict_sent)
  );

  abi_transfer #(
    .FIELD_LOW (FIELD_LOW),
    .FIELD_HIGH(FIELD_HIGH),
    .OPTION_LOW(OPTION_LOW)
  ) transfer (
    .clk_pkt        (clk_pkt),
    .rst_pkt        (rst_pkt),
    .core_reset_pkt (core_reset_pkt),
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_first     (beat_first),
    .beat_last      (beat_last),
    .beat_data      (beat_data),
    .beat_port      (beat_port),
    .beat_vlan      (beat_vlan),
    .beat_length    (beat_length),
    .beat_tag       (beat_tag),
    .phase          (phase),
    .first_valid    (first_valid),
    .last_valid     (last_valid),
    .last_had_third (last_had_third),
    .capture_fields (capture_fields),
    .capture_port   (capture_port),
    .capture_vlan   (capture_vlan),
    .capture_length (capture_length),
    .capture_tag    (capture_tag),
    .capture_options(capture_options),
    .capture_third_enable(capture_third_enable),
    .verdict_valid  (verdict_valid),
    .verdict_data   (verdict_data),
    .return_valid   (return_valid),
    .return_data    (return_data)
  );

  abi_parser #(
    .FIELD_LOW (FIELD_LOW),
    .FIELD_HIGH(FIELD_HIGH)
  ) parser (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .first_valid    (first_valid),
    .last_valid     (last_valid),
    .last_had_third (last_had_third),
    .capture_fields (capture_fields),
    .capture_port   (capture_port),
    .capture_vlan   (capture_vlan),
    .capture_length (capture_length),
    .capture_tag    (capture_tag),
    .vlan_tagged    (vlan_tagged),
    .hdr_issue      (hdr_issue),
    .issue_had_third(issue_had_third),
    .header         (header)
  );

  abi_dhcp_walker #(
    .OPTION_LOW(OPTION_LOW)
  ) walker (
    .clk            (clk),
    .rst            (rst),
    .flush          (flush),
    .scan_en        (scan_en),
    .capture_third_enable(capture_third_enable),
    .beat_data      (beat_data[127:OPTION_LOW]),
    .capture_options(capture_options),
    .vlan_tagged    (vlan_tagged),
    .hdr_issue      (hdr_issue),
    .issue_had_third(issue_had_third),
    .walk_valid     (walk_valid),
    .dhcp_options   (dhcp_options)
  );

endmodule
