// We record DHCP client exchanges in 48 entries, two per port, and find them again for the server's ACK or NAK.
// The search compares one slice of 16 entries per core cycle, so every header gets a full match vector within
// its clk_pkt cycle and back-to-back ACKs need no queue. Records and frees are committed one stage later, so an
// entry written while its slice is compared takes its match bit from a direct compare of the two headers, and
// freed entries are masked by their valid bits when the vector is used.
module abi_txn_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic [1:0]  phase,
  input  logic        tick,
  input  logic [7:0]  timeout,
  input  logic [2:0]  compare_slice,
  input  logic [31:0] compare_xid,
  input  logic [47:0] compare_chaddr,
  input  logic [11:0] compare_vlan,
  input  logic [4:0]  compare_port,
  input  logic        record_valid,
  input  logic [31:0] record_xid,
  input  logic [47:0] record_chaddr,
  input  logic [11:0] record_vlan,
  input  logic [31:0] record_requested,
  input  logic        lookup_valid,
  output logic        lookup_found,
  output logic        found_valid,
  output logic [4:0]  found_port,
  output logic [31:0] found_requested,
  output logic        lost,
  input  logic        scan_en
);

  localparam int PORTS = abi_pkg::PORTS;
  localparam int ENTRIES = 2 * PORTS;
  localparam int SLICES = 3;
  localparam int SLICE = ENTRIES / SLICES;

  logic [31:0] entry_xid [ENTRIES];
  logic [47:0] entry_chaddr [ENTRIES];
  logic [11:0] entry_vlan [ENTRIES];
  logic [31:0] entry_requested [ENTRIES];
  logic [7:0]  entry_timer [ENTRIES];
  logic [ENTRIES-1:0] entry_valid;
  logic [PORTS-1:0]   newest;

  // Slice compare
  logic [SLICE-1:0] slice_match_exchange;
  logic [SLICE-1:0] slice_match_vlan;

  always_comb begin
    for (int j = 0; j < SLICE; j++) begin
      logic [31:0] xid;
      logic [47:0] chaddr;
      logic [11:0] vlan;
      xid = '0;
      chaddr = '0;
      vlan = '0;
      for (int s = 0; s < SLICES; s++) begin
        xid = xid | (entry_xid[s * SLICE + j] & {32{compare_slice[s]}});
        chaddr = chaddr | (entry_chaddr[s * SLICE + j] & {48{compare_slice[s]}});
        vlan = vlan | (entry_vlan[s * SLICE + j] & {12{compare_slice[s]}});
      end
      slice_match_exchange[j] = (xid == compare_xid) && (chaddr == compare_chaddr);
      slice_match_vlan[j] = (vlan == compare_vlan);
    end
  end

  // Record target
  // An open entry with the same xid and chaddr is refreshed, else a free one is taken, else the older one
  // of the port is replaced.
  logic [PORTS-1:0]   record_port;
  logic [ENTRIES-1:0] match_exchange;
  logic [ENTRIES-1:0] match_vlan;
  logic [ENTRIES-1:0] record_write;
  logic [PORTS-1:0]   record_pick;
  logic               record_replace;

  logic port_clk;

  abi_clock_gate port_gate (
    .clk       (clk),
    .enable    (compare_slice[SLICES-1]),
    .scan_en   (scan_en),
    .clk_gated (port_clk)
  );

  always_ff @(posedge port_clk) begin
    for (int q = 0; q < PORTS; q++) begin
      record_port[q] <= (compare_port == 5'(q));
    end
  end

  logic [PORTS-1:0] port_full;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      logic own_even;
      logic own_odd;
      own_even = entry_valid[2 * q] && match_exchange[2 * q];
      own_odd = entry_valid[2 * q + 1] && match_exchange[2 * q + 1];
      port_full[q] = !own_even && !own_odd && entry_valid[2 * q] && entry_valid[2 * q + 1];
      if (own_even) begin
        record_pick[q] = 1'b0;
      end else if (own_odd) begin
        record_pick[q] = 1'b1;
      end else if (!entry_valid[2 * q]) begin
        record_pick[q] = 1'b0;
      end else if (!entry_valid[2 * q + 1]) begin
        record_pick[q] = 1'b1;
      end else begin
        record_pick[q] = !newest[q];
      end
      record_write[2 * q] = record_valid && record_port[q] && !record_pick[q];
      record_write[2 * q + 1] = record_valid && record_port[q] && record_pick[q];
    end
  end

  assign record_replace = record_valid && (|(port_full & record_port));

  // Match vectors
  logic record_match_exchange;
  logic record_match_vlan;

  assign record_match_exchange = (record_xid == compare_xid) && (record_chaddr == compare_chaddr);
  assign record_match_vlan = (record_vlan == compare_vlan);

  for (genvar s = 0; s < SLICES; s++) begin : slices
    logic             slice_clk;
    logic [SLICE-1:0] exchange;
    logic [SLICE-1:0] vlan;

    abi_clock_gate slice_gate (
      .clk       (clk),
      .enable    (compare_slice[s]),
      .scan_en   (scan_en),
      .clk_gated (slice_clk)
    );

    always_ff @(posedge slice_clk) begin
      for (int j = 0; j < SLICE; j++) begin
        if (record_write[s * SLICE + j]) begin
          exchange[j] <= record_match_exchange;
          vlan[j] <= record_match_vlan;
        end else begin
          exchange[j] <= slice_match_exchange[j];
          vlan[j] <= slice_match_vlan[j];
        end
      end
    end

    assign match_exchange[s * SLICE +: SLICE] = exchange;
    assign match_vlan[s * SLICE +: SLICE] = vlan;
  end

  // ACK and NAK lookup, lowest entry first
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] lookup_first;
  logic [ENTRIES-1:0] found_select;

  assign lookup_match = entry_valid & match_exchange & match_vlan;
  assign lookup_found = |lookup_match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_first[i] = lookup_match[i] && !(|(lookup_match & ((ENTRIES'(1) << i) - ENTRIES'(1))));
    end
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= lookup_valid && lookup_found;
    end
  end

  logic found_clk;

  abi_clock_gate found_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .clk_gated (found_clk)
  );

  always_ff @(posedge found_clk) begin
    found_select <= lookup_first;
  end

  always_comb begin
    found_port = '0;
    found_requested = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      found_port = found_port | (5'(i / 2) & {5{found_select[i]}});
      found_requested = found_requested | (entry_requested[i] & {32{found_select[i]}});
    end
  end

  // Timeout sweep
  // After every tick we visit one entry per phase 0 cycle, where no record or free can meet it. The timer is
  // read in the phase 2 cycle before, which no record follows, so only the valid bit has to be current. A sweep
  // takes 144 core cycles, so a TICK_DIV below 143 makes the timers run slow.
  logic       sweep_active;
  logic       sweep_again;
  logic [5:0] sweep_index;
  logic       sweep_step;
  logic       sweep_last;
  logic [ENTRIES-1:0] sweep_select;
  logic [7:0] sweep_read;
  logic [7:0] sweep_timer;
  logic       sweep_due;
  logic       sweep_expire;

  assign sweep_step = sweep_active && phase == 2'd0;
  assign sweep_last = sweep_step && sweep_index == 6'(ENTRIES - 1);

  always_comb begin
    sweep_read = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      sweep_read = sweep_read | (entry_timer[i] & {8{sweep_index == 6'(i)}});
      sweep_select[i] = sweep_step && entry_valid[i] && sweep_index == 6'(i);
    end
  end

  always_ff @(posedge clk) begin
    sweep_due <= (sweep_read <= 8'd1);
    sweep_timer <= sweep_read - 8'd1;
  end

  assign sweep_expire = (|sweep_select) && sweep_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_again <= 1'b0;
      sweep_index <= '0;
    end else begin
      if (sweep_step) begin
        sweep_index <= sweep_last ? 6'd0 : sweep_index + 6'd1;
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
  // Every entry has its own clock gates, so the stored fields need no hold multiplexer. Records come in
  // phase 1 and sweep steps in phase 0, so the timers of all entries share one write value.
  logic [7:0] timer_write;

  assign timer_write = record_valid ? timeout : sweep_timer;

  for (genvar i = 0; i < ENTRIES; i++) begin : entries
    logic        record_clk;
    logic        timer_clk;
    logic [31:0] xid;
    logic [47:0] chaddr;
    logic [11:0] vlan;
    logic [31:0] requested;
    logic [7:0]  timer;

    abi_clock_gate record_gate (
      .clk       (clk),
      .enable    (record_write[i]),
      .scan_en   (scan_en),
      .clk_gated (record_clk)
    );

    abi_clock_gate timer_gate (
      .clk       (clk),
      .enable    (record_write[i] || sweep_select[i]),
      .scan_en   (scan_en),
      .clk_gated (timer_clk)
    );

    always_ff @(posedge record_clk) begin
      xid <= record_xid;
      chaddr <= record_chaddr;
      vlan <= record_vlan;
      requested <= record_requested;
    end

    always_ff @(posedge timer_clk) begin
      timer <= timer_write;
    end

    assign entry_xid[i] = xid;
    assign entry_chaddr[i] = chaddr;
    assign entry_vlan[i] = vlan;
    assign entry_requested[i] = requested;
    assign entry_timer[i] = timer;
  end

  // Entry state
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
      end else if (record_write[i]) begin
        entry_valid[i] <= 1'b1;
      end else if ((found_valid && found_select[i]) || (sweep_select[i] && sweep_expire)) begin
        entry_valid[i] <= 1'b0;
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      if (rst) begin
        newest[q] <= 1'b0;
      end else if (record_valid && record_port[q]) begin
        newest[q] <= record_pick[q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost <= 1'b0;
    end else begin
      lost <= record_replace || sweep_expire;
    end
  end

endmodule
