// APB, bridge, core registers, event queue and reset control, wired as in gesso_abi
module soc_slice #(
  parameter int WAYS = 4
) (
  input  logic                               clk_core,
  input  logic                               clk_pkt,
  input  logic                               clk_apb,
  input  logic                               rst_core_n,
  input  logic                               rst_pkt_n,
  input  logic                               rst_apb_n,
  input  logic                               test_mode,
  input  logic                               scan_en,

  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [11:0]                        apb_paddr,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,
  output logic                               apb_irq,

  // Resets as the units see them
  output logic                               rst_pkt,
  output logic                               core_reset_pkt,
  output logic                               rst_core,
  output logic                               flush,

  // Core-side units, driven by the bench
  output abi_pkg::abi_config_t               config_regs,
  output logic [2:0]                         rate_written,
  input  logic                               inject_done,
  input  logic                               init_done,
  input  logic                               learn_busy,
  input  logic                               table_busy,
  input  logic [31:0]                        now,
  input  logic [abi_pkg::COUNTERS-1:0]       count,
  input  logic                               count_ecc_corrected,
  input  logic                               count_ecc_fatal,
  input  logic                               count_learn_fail,
  input  logic                               bindings_up,
  input  logic                               bindings_down,
  output logic                               table_cmd_valid,
  output abi_pkg::abi_table_cmd_t            table_cmd,
  input  logic                               table_done,
  input  abi_pkg::abi_table_result_t         table_result,
  input  logic                               event_valid,
  input  abi_pkg::abi_event_t                event_record,
  output logic                               event_ready,
  output logic                               event_lost
);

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

  // Every branch carries the same value; the bench checks that they agree
  assign rst_core = rst_registers;
  assign flush = flush_inspect;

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

endmodule
