// We hold up to eight duplicate-address probes until their DAD time runs out and then hand each one over as
// an IPv6 install. Every ND header is compared with all entries in its second stage and committed two cycles
// later, where a second host probing or advertising the same target removes the entry as a conflict.
// Timers are walked after each tick, one entry per phase 2 cycle, the only phase in which we can install.
module abi_nd_pending (
  input  logic               clk,
  input  logic               rst,
  input  logic [1:0]         phase,
  input  logic               tick,
  input  logic [7:0]         dad_time,
  input  logic               compare_valid,
  input  logic [127:0]       compare_target,
  input  abi_pkg::abi_key_t  compare_key,
  input  logic               commit_dad,
  input  logic               commit_na,
  input  abi_pkg::abi_key_t  commit_key,
  input  logic [127:0]       commit_target,
  output logic               conflict,
  output logic               lost,
  input  logic               install_blocked,
  output logic               install_valid,
  output abi_pkg::abi_key_t  read_key,
  output logic [127:0]       read_target,
  input  logic               scan_en
);

  localparam int ENTRIES = 8;

  logic [47:0]        entry_mac [ENTRIES];
  logic [11:0]        entry_vlan [ENTRIES];
  logic [4:0]         entry_port [ENTRIES];
  logic [127:0]       entry_target [ENTRIES];
  logic [7:0]         entry_timer [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;

  // Compare
  logic [ENTRIES-1:0] target_equal;
  logic [ENTRIES-1:0] key_equal;
  logic [ENTRIES-1:0] mac_port_equal;

  logic compare_clk;

  abi_clock_gate compare_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .clk_gated (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      logic mac_port;
      mac_port = (entry_mac[i] == compare_key.mac) && (entry_port[i] == compare_key.port);
      target_equal[i] <= (entry_target[i] == compare_target);
      key_equal[i] <= mac_port && (entry_vlan[i] == compare_key.vlan);
      mac_port_equal[i] <= mac_port;
    end
  end

  // Commit
  logic [ENTRIES-1:0] hit;
  logic [ENTRIES-1:0] refresh;
  logic [ENTRIES-1:0] remove;
  logic [ENTRIES-1:0] insert;
  logic               hit_any;

  assign hit = entry_valid & target_equal;
  assign hit_any = |hit;
  assign refresh = hit & key_equal & {ENTRIES{commit_dad}};
  assign remove = hit & ((~key_equal & {ENTRIES{commit_dad}}) | (~mac_port_equal & {ENTRIES{commit_na}}));

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      insert[i] = commit_dad && !hit_any && !entry_valid[i] && !seen;
      seen = seen || !entry_valid[i];
    end
  end

  assign lost = commit_dad && !hit_any && (&entry_valid);
  assign conflict = |remove;


  // Timer walk
  // The timer is read in the phase 1 cycle before the step, and an entry that a header refreshes, removes or
  // fills in that cycle is left alone by the step, so a probe repeated at the last moment keeps its entry. An
  // entry that runs out while a header's learn request holds the port waits for the next phase 2 cycle.
  logic               sweep_active;
  logic               sweep_again;
  logic [2:0]         sweep_index;
  logic               sweep_step;
  logic               sweep_last;
  logic [ENTRIES-1:0] sweep_at;
  logic [ENTRIES-1:0] sweep_select;
  logic [7:0]         sweep_read;
  logic               sweep_read_live;
  logic [7:0]         sweep_timer;
  logic               sweep_live;
  logic               sweep_due;
  logic               sweep_expire;
  logic               sweep_hold;

  always_comb begin
    sweep_read = '0;
    sweep_read_live = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      sweep_at[i] = (sweep_index == 3'(i));
      sweep_read = sweep_read | (entry_timer[i] & {8{sweep_at[i]}});
      sweep_read_live = sweep_read_live || (sweep_at[i] && entry_valid[i] && !refresh[i] && !remove[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_live <= 1'b0;
    end else begin
      sweep_live <= sweep_read_live;
    end
    sweep_due <= (sweep_read <= 8'd1);
    sweep_timer <= sweep_read - 8'd1;
  end

  // Entry read
  // Conflicts are committed in phase 1 and installs leave in phase 2, so both read through one selector.
  logic [ENTRIES-1:0] read_select;

  assign read_select = (phase == 2'd2) ? sweep_at : remove;

  always_comb begin
    read_key = '0;
    read_target = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      sweep_select[i] = sweep_active && phase == 2'd2 && sweep_live && sweep_at[i];
      read_key = read_key | ({entry_mac[i], entry_vlan[i], entry_port[i]} & {65{read_select[i]}});
      read_target = read_target | (entry_target[i] & {128{read_select[i]}});
    end
  end

  assign sweep_expire = (|sweep_select) && sweep_due;
  assign sweep_hold = sweep_expire && install_blocked;
  assign sweep_step = sweep_active && phase == 2'd2 && !sweep_hold;
  assign sweep_last = sweep_step && sweep_index == 3'(ENTRIES - 1);
  assign install_valid = sweep_expire && !install_blocked;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_again <= 1'b0;
      sweep_index <= '0;
    end else begin
      if (sweep_step) begin
        sweep_index <= sweep_index + 3'd1;
      end
      if (sweep_last) begin
        sweep_active <= sweep_again || tick;
        sweep_again <= 1'b0;
      end else if (tick) begin
        sweep_active <= 1'b1;
        sweep_again <= sweep_active;
      end
    end
  end

  // Entry storage
  // Every entry has its own clock gates, so the stored fields need no hold multiplexer. Headers commit in
  // phase 1 and the timer walk writes in phase 2, so the timers of all entries share one write value.
  logic [7:0] timer_write;

  assign timer_write = commit_dad ? dad_time : sweep_timer;

  for (genvar i = 0; i < ENTRIES; i++) begin : entries
    logic         insert_clk;
    logic         timer_clk;
    logic [47:0]  mac;
    logic [11:0]  vlan;
    logic [4:0]   port;
    logic [127:0] target;
    logic [7:0]   timer;

    abi_clock_gate insert_gate (
      .clk       (clk),
      .enable    (insert[i]),
      .scan_en   (scan_en),
      .clk_gated (insert_clk)
    );

    abi_clock_gate timer_gate (
      .clk       (clk),
      .enable    (insert[i] || refresh[i] || (sweep_select[i] && !sweep_expire)),
      .scan_en   (scan_en),
      .clk_gated (timer_clk)
    );

    always_ff @(posedge insert_clk) begin
      mac <= commit_key.mac;
      vlan <= commit_key.vlan;
      port <= commit_key.port;
      target <= commit_target;
    end

    always_ff @(posedge timer_clk) begin
      timer <= timer_write;
    end

    assign entry_mac[i] = mac;
    assign entry_vlan[i] = vlan;
    assign entry_port[i] = port;
    assign entry_target[i] = target;
    assign entry_timer[i] = timer;
  end

  // Entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (insert[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (remove[i] || (sweep_select[i] && install_valid)) begin
        entry_valid[i] <= 1'b0;
      end
    end
  end

endmodule
