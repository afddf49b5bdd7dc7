// Gesso-ABI, the address-binding inspection unit of a 24-port automotive Ethernet switch.
// Headers arrive on clk_pkt, are parsed and checked against the binding table on clk_core at
// three core cycles per header, and leave as one verdict each on clk_pkt. Software reaches the
// configuration, the counters, the table commands and the event queue over APB on clk_apb.
// The derivative with four ways is the same design under a top cell name of its own.
`ifdef GESSO_ABI_W4
module gesso_abi_w4 #(
  parameter int WAYS = 4
`else
module gesso_abi #(
  parameter int WAYS = 3
`endif
) (
  input  logic          clk_core,
  input  logic          clk_pkt,
  input  logic          rst_core_n,
  input  logic          rst_pkt_n,

  // Header link and verdict
  input  logic          hdr_valid,
  input  logic          hdr_last,
  input  logic [1023:0] hdr_data,
  input  logic [63:0]   hdr_meta,
  output logic          hdr_ready,
  output logic          verdict_valid,
  output logic [15:0]   verdict_data,

  // APB and event interrupt
  input  logic          clk_apb,
  input  logic          rst_apb_n,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  output logic          apb_irq,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  // The flow connects scan_in and scan_out when it stitches the chains after placement
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]   scan_out
);

  // Resets
  logic rst_pkt;
  logic core_reset_pkt;
  logic rst_front;
  logic rst_table;
  logic rst_check_learn;
  logic rst_inspect;
  logic rst_registers;
  logic flush_front;
  logic flush_check_learn;
  logic flush_inspect;
  logic crossing_clear_core;
  logic rst_apb;
  logic core_reset_apb;
  logic crossing_clear_apb;
  logic queue_clear_apb;

  abi_reset_ctrl reset_ctrl (
    .clk_core            (clk_core),
    .clk_pkt             (clk_pkt),
    .clk_apb             (clk_apb),
    .rst_core_n          (rst_core_n),
    .rst_pkt_n           (rst_pkt_n),
    .rst_apb_n           (rst_apb_n),
    .test_mode           (test_mode),
    .rst_pkt             (rst_pkt),
    .core_reset_pkt      (core_reset_pkt),
    .rst_front           (rst_front),
    .rst_table           (rst_table),
    .rst_check_learn     (rst_check_learn),
    .rst_inspect         (rst_inspect),
    .rst_registers       (rst_registers),
    .flush_front         (flush_front),
    .flush_check_learn   (flush_check_learn),
    .flush_inspect       (flush_inspect),
    .crossing_clear_core (crossing_clear_core),
    .rst_apb             (rst_apb),
    .core_reset_apb      (core_reset_apb),
    .crossing_clear_apb  (crossing_clear_apb),
    .queue_clear_apb     (queue_clear_apb)
  );

  // Front end
  logic [1:0]                 phase;
  logic                       hdr_issue;
  abi_pkg::abi_header_t       header;
  logic                       walk_valid;
  abi_pkg::abi_dhcp_options_t dhcp_options;
  logic                       core_verdict_valid;
  logic [15:0]                core_verdict_data;
  logic                       verdict_sent;
  logic                       init_done;

  abi_front front (
    .clk_pkt           (clk_pkt),
    .rst_pkt           (rst_pkt),
    .core_reset_pkt    (core_reset_pkt),
    .hdr_valid         (hdr_valid),
    .hdr_last          (hdr_last),
    .hdr_data          (hdr_data),
    .hdr_meta          (hdr_meta),
    .hdr_ready         (hdr_ready),
    .verdict_valid_out (verdict_valid),
    .verdict_data_out  (verdict_data),
    .verdict_sent      (verdict_sent),
    .clk               (clk_core),
    .rst               (rst_front),
    .flush             (flush_front),
    .scan_en           (scan_en),
    .init_done         (init_done),
    .phase             (phase),
    .hdr_issue         (hdr_issue),
    .header            (header),
    .walk_valid        (walk_valid),
    .dhcp_options      (dhcp_options),
    .verdict_valid     (core_verdict_valid),
    .verdict_data      (core_verdict_data)
  );

  // Binding table
  abi_pkg::abi_config_t             config_regs;
  logic                             request_read;
  logic                             request_write;
  logic [WAYS-1:0][8:0]             request_index;
  logic [2:0]                       request_way;
  abi_pkg::abi_binding_t            request_data;
  logic                             inject_done;
  logic                             response_valid;
  abi_pkg::abi_binding_t [WAYS-1:0] response_data;
  logic [WAYS-1:0]                  response_corrected;
  logic [WAYS-1:0]                  response_fatal;
  logic [WAYS-1:0]                  response_fatal_word1;
  logic [WAYS-1:0]                  response_empty;

  abi_binding_table #(
    .WAYS (WAYS)
  ) binding_table (
    .clk                  (clk_core),
    .rst                  (rst_table),
    .scan_en              (scan_en),
    .test_mode            (test_mode),
    .request_read         (request_read),
    .request_write        (request_write),
    .request_index        (request_index),
    .request_way          (request_way),
    .request_data         (request_data),
    .config_regs          (config_regs),
    .inject_done          (inject_done),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_corrected   (response_corrected),
    .response_fatal       (response_fatal),
    .response_fatal_word1 (response_fatal_word1),
    .response_empty       (response_empty),
    .init_done            (init_done)
  );

  // Check and learn
  logic [31:0]                now;
  logic                       check_valid;
  logic                       key_hit;
  logic                       address_hit;
  logic                       learn_valid;
  abi_pkg::abi_learn_t        learn;
  logic                       learn_ready;
  logic                       table_cmd_valid;
  abi_pkg::abi_table_cmd_t    table_cmd;
  logic                       table_busy;
  logic                       table_done;
  abi_pkg::abi_table_result_t table_result;
  logic                       learn_busy;
  logic                       learn_event_valid;
  abi_pkg::abi_event_t        learn_event;
  logic                       count_ecc_corrected;
  logic                       count_ecc_fatal;
  logic                       count_learn_fail;
  logic                       bindings_up;
  logic                       bindings_down;

  abi_check_learn #(
    .WAYS (WAYS)
  ) check_learn (
    .clk                  (clk_core),
    .rst                  (rst_check_learn),
    .flush                (flush_check_learn),
    .phase                (phase),
    .config_regs          (config_regs),
    .now                  (now),
    .hdr_issue            (hdr_issue),
    .header               (header),
    .check_valid          (check_valid),
    .key_hit              (key_hit),
    .address_hit          (address_hit),
    .learn_valid          (learn_valid),
    .learn                (learn),
    .learn_ready          (learn_ready),
    .table_cmd_valid      (table_cmd_valid),
    .table_cmd            (table_cmd),
    .table_busy           (table_busy),
    .table_done           (table_done),
    .table_result         (table_result),
    .learn_busy           (learn_busy),
    .request_read         (request_read),
    .request_write        (request_write),
    .request_index        (request_index),
    .request_way          (request_way),
    .request_data         (request_data),
    .response_valid       (response_valid),
    .response_data        (response_data),
    .response_corrected   (response_corrected),
    .response_fatal       (response_fatal),
    .response_fatal_word1 (response_fatal_word1),
    .response_empty       (response_empty),
    .init_done            (init_done),
    .event_valid          (learn_event_valid),
    .event_record         (learn_event),
    .count_ecc_corrected  (count_ecc_corrected),
    .count_ecc_fatal      (count_ecc_fatal),
    .count_learn_fail     (count_learn_fail),
    .bindings_up          (bindings_up),
    .bindings_down        (bindings_down)
  );

  // Decision, rate limits, transactions, lease clock
  logic [2:0]                   rate_written;
  logic                         event_valid;
  abi_pkg::abi_event_t          event_record;
  logic                         event_ready;
  logic [abi_pkg::COUNTERS-1:0] count;

  abi_inspect inspect (
    .clk               (clk_core),
    .rst               (rst_inspect),
    .flush             (flush_inspect),
    .phase             (phase),
    .config_regs       (config_regs),
    .rate_written      (rate_written),
    .now               (now),
    .hdr_issue         (hdr_issue),
    .header            (header),
    .check_valid       (check_valid),
    .key_hit           (key_hit),
    .address_hit       (address_hit),
    .walk_valid        (walk_valid),
    .dhcp_options      (dhcp_options),
    .verdict_valid     (core_verdict_valid),
    .verdict_data      (core_verdict_data),
    .verdict_sent      (verdict_sent),
    .learn_valid       (learn_valid),
    .learn             (learn),
    .learn_ready       (learn_ready),
    .learn_event_valid (learn_event_valid),
    .learn_event       (learn_event),
    .event_valid       (event_valid),
    .event_record      (event_record),
    .event_ready       (event_ready),
    .count             (count),
    .scan_en           (scan_en)
  );

  // Event queue
  logic         event_lost;
  logic         queue_pop;
  logic [127:0] queue_head;
  logic [7:0]   queue_count;

  abi_event_queue event_queue (
    .clk          (clk_core),
    .rst          (crossing_clear_core),
    .event_valid  (event_valid),
    .event_record (event_record),
    .event_ready  (event_ready),
    .event_lost   (event_lost),
    .clk_apb      (clk_apb),
    .rst_apb      (queue_clear_apb),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .pop          (queue_pop),
    .head         (queue_head),
    .count        (queue_count)
  );

  // APB slave and bridge
  logic        bridge_request;
  logic        bridge_write;
  logic [6:0]  bridge_address;
  logic [31:0] bridge_write_data;
  logic        bridge_response;
  logic        bridge_error;
  logic [31:0] bridge_read_data;

  abi_apb_slave apb_slave (
    .clk_apb         (clk_apb),
    .rst_apb         (rst_apb),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .irq             (apb_irq),
    .core_request    (bridge_request),
    .core_write      (bridge_write),
    .core_address    (bridge_address),
    .core_write_data (bridge_write_data),
    .core_response   (bridge_response),
    .core_error      (bridge_error),
    .core_read_data  (bridge_read_data),
    .pop             (queue_pop),
    .head            (queue_head),
    .count           (queue_count)
  );

  logic        access;
  logic        access_write;
  logic [6:0]  access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  abi_apb_bridge apb_bridge (
    .clk_apb            (clk_apb),
    .rst_apb            (rst_apb),
    .core_reset_apb     (core_reset_apb),
    .clear_apb          (crossing_clear_apb),
    .request            (bridge_request),
    .request_write      (bridge_write),
    .request_address    (bridge_address),
    .request_write_data (bridge_write_data),
    .response           (bridge_response),
    .response_error     (bridge_error),
    .response_read_data (bridge_read_data),
    .clk                (clk_core),
    .clear              (crossing_clear_core),
    .access             (access),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data)
  );

  // Core register file
  abi_core_regs #(
    .WAYS (WAYS)
  ) core_regs (
    .clk                 (clk_core),
    .rst                 (rst_registers),
    .access              (access),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .config_regs         (config_regs),
    .rate_written        (rate_written),
    .inject_done         (inject_done),
    .init_done           (init_done),
    .learn_busy          (learn_busy),
    .table_busy          (table_busy),
    .now                 (now),
    .count               (count),
    .count_ecc_corrected (count_ecc_corrected),
    .count_ecc_fatal     (count_ecc_fatal),
    .count_learn_fail    (count_learn_fail),
    .event_lost          (event_lost),
    .bindings_up         (bindings_up),
    .bindings_down       (bindings_down),
    .table_cmd_valid     (table_cmd_valid),
    .table_cmd           (table_cmd),
    .table_done          (table_done),
    .table_result        (table_result)
  );

  assign scan_out = '0;

endmodule
