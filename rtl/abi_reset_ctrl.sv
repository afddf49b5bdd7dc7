// Reset synchronization and distribution for the three clock domains.
// Each reset port asserts its own domain at once and is released through abi_reset_sync. A domain
// that sees another domain's reset gets it through a plain two-flop abi_sync, and running logic never
// sees an asynchronous edge. We derive the core reset from the clk_pkt copy that the front end uses,
// which puts the core into reset only after hdr_ready is low, and hand it to each unit from its own flop.
module abi_reset_ctrl (
  input  logic clk_core,
  input  logic clk_pkt,
  input  logic clk_apb,
  input  logic rst_core_n,
  input  logic rst_pkt_n,
  input  logic rst_apb_n,
  input  logic test_mode,

  // clk_pkt domain
  output logic rst_pkt,
  output logic core_reset_pkt,

  // clk_core domain
  output logic rst_front,
  output logic rst_table,
  output logic rst_check_learn,
  output logic rst_inspect,
  output logic rst_registers,
  output logic flush_front,
  output logic flush_check_learn,
  output logic flush_inspect,
  output logic crossing_clear_core,

  // clk_apb domain
  output logic rst_apb,
  output logic core_reset_apb,
  output logic crossing_clear_apb,
  output logic queue_clear_apb
);

  // Packet side
  abi_reset_sync pkt_reset_sync (
    .clk       (clk_pkt),
    .reset_n   (rst_pkt_n),
    .test_mode (test_mode),
    .reset     (rst_pkt)
  );

  logic core_reset_pkt_n;

  abi_sync core_reset_to_pkt (
    .clk (clk_pkt),
    .d   (rst_core_n),
    .q   (core_reset_pkt_n)
  );

  assign core_reset_pkt = !core_reset_pkt_n;

  // Core reset root and branches
  // The root takes the clk_pkt copy directly because clk_pkt and clk_core are one synchronous family.
  // Every branch is one cycle after the root: all units enter and leave reset in the same cycle, and
  // each branch has a whole cycle for the buffer tree to its unit. The branch flops carry keep to stop
  // synthesis from merging the equal flops back into one. These flops hold the run level rather than
  // the reset level, so a register that powers up at zero keeps the core in reset until the first
  // release instead of letting it run on an unknown phase.
  logic core_run_pkt;
  logic core_run_root;
  logic core_reset_root;
  logic apb_clear_core;

  always_ff @(posedge clk_pkt) begin
    core_run_pkt <= core_reset_pkt_n;
  end

  always_ff @(posedge clk_core) begin
    core_run_root <= core_run_pkt;
    crossing_clear_core <= core_reset_root | apb_clear_core;
  end

  assign core_reset_root = !core_run_root;

  logic front_run;
  logic table_run;
  logic check_learn_run;
  logic inspect_run;
  logic registers_run;

  (* keep *) always_ff @(posedge clk_core) front_run <= core_run_root;
  (* keep *) always_ff @(posedge clk_core) table_run <= core_run_root;
  (* keep *) always_ff @(posedge clk_core) check_learn_run <= core_run_root;
  (* keep *) always_ff @(posedge clk_core) inspect_run <= core_run_root;
  (* keep *) always_ff @(posedge clk_core) registers_run <= core_run_root;

  assign rst_front = !front_run;
  assign rst_table = !table_run;
  assign rst_check_learn = !check_learn_run;
  assign rst_inspect = !inspect_run;
  assign rst_registers = !registers_run;

  // Packet reset seen in the core
  logic flush_synchronized;

  abi_sync pkt_reset_to_core (
    .clk (clk_core),
    .d   (rst_pkt),
    .q   (flush_synchronized)
  );

  (* keep *) always_ff @(posedge clk_core) flush_front <= flush_synchronized;
  (* keep *) always_ff @(posedge clk_core) flush_check_learn <= flush_synchronized;
  (* keep *) always_ff @(posedge clk_core) flush_inspect <= flush_synchronized;

  // APB side
  abi_reset_sync apb_reset_sync (
    .clk       (clk_apb),
    .reset_n   (rst_apb_n),
    .test_mode (test_mode),
    .reset     (rst_apb)
  );

  abi_sync core_reset_to_apb (
    .clk (clk_apb),
    .d   (core_reset_root),
    .q   (core_reset_apb)
  );

  // Crossing clear
  // The event queue and the bridge keep Gray pointers and toggles on both sides, and either reset
  // clears both sides. The APB side clears from the combined reset at once and moves its own
  // pointers one cycle later, on the registered copy that the core also sees. The core side stays
  // clear until the APB side has left its clear, which stretches a core reset over the APB round trip.
  assign queue_clear_apb = rst_apb | core_reset_apb;

  always_ff @(posedge clk_apb) begin
    crossing_clear_apb <= queue_clear_apb;
  end

  abi_sync apb_clear_to_core (
    .clk (clk_core),
    .d   (crossing_clear_apb),
    .q   (apb_clear_core)
  );

endmodule
