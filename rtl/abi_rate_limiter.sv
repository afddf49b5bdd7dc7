// We keep 72 buckets, one per port and class. Each class counts its refills in a 9-bit ring, and a bucket
// stores the refill count at which it will be full again, so a refill touches no bucket and the tokens
// missing are that count minus the class count, or none once it is passed. A header selects its bucket in
// one cycle, reads it in the next and takes its token in the third, all inside one clk_pkt cycle, so
// back-to-back headers on one bucket never see a stale count.
module abi_rate_limiter (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 flush,
  input  logic [2:0][7:0]      burst,
  input  logic [2:0][23:0]     period,
  input  logic [2:0]           rate_written,
  input  logic                 request_valid,
  input  logic [4:0]           request_port,
  input  logic [2:0]           request_class,
  output logic                 limited,
  input  logic                 scan_en
);

  localparam int CLASSES = 3;
  localparam int PORTS = abi_pkg::PORTS;
  localparam int BUCKETS = CLASSES * PORTS;

  // Refill timers
  logic [CLASSES-1:0][23:0] period_count;
  logic [CLASSES-1:0]       refill;

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst || rate_written[c] || period_count[c] <= 24'd1) begin
        period_count[c] <= period[c];
      end else begin
        period_count[c] <= period_count[c] - 24'd1;
      end
      refill[c] <= !rst && !rate_written[c] && period[c] != 24'd0 && period_count[c] <= 24'd1;
    end
  end

  // Refill counts
  logic [CLASSES-1:0][8:0] refills;
  logic [CLASSES-1:0][8:0] refills_next;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      refills_next[c] = refills[c] + 9'(refill[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      refills <= '0;
    end else begin
      refills <= refills_next;
    end
  end

  // Bucket select
  logic       select_valid;
  logic [4:0] select_port;
  logic [2:0] select_class;
  logic       decide_valid;
  logic [7:0] request_burst;
  logic [7:0] select_burst;
  logic       select_written;

  always_comb begin
    request_burst = '0;
    select_burst = '0;
    for (int c = 0; c < CLASSES; c++) begin
      request_burst = request_burst | (burst[c] & {8{request_class[c]}});
      select_burst = select_burst | (burst[c] & {8{select_class[c]}});
    end
  end

  assign select_written = |(rate_written & select_class);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      select_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      select_valid <= request_valid && request_burst != 8'd0;
      decide_valid <= select_valid;
    end
    if (request_valid) begin
      select_port <= request_port;
      select_class <= request_class;
    end
  end

  // Sweep
  // A bucket left alone for 256 refills would alias in the 9-bit ring, so every cycle without a header's
  // read or take visits the next bucket and, when it is full, moves its count up to the class count. One
  // round takes at most 216 cycles, which is fewer refills than that.
  logic       sweep_cycle;
  logic [4:0] sweep_port;
  logic [2:0] sweep_class;

  assign sweep_cycle = !select_valid && !decide_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_port <= '0;
      sweep_class <= 3'b001;
    end else if (sweep_cycle) begin
      if (sweep_port == 5'(PORTS - 1)) begin
        sweep_port <= '0;
        sweep_class <= {sweep_class[1:0], sweep_class[2]};
      end else begin
        sweep_port <= sweep_port + 5'd1;
      end
    end
  end

  // Bucket read
  // The header's read sees the count after this cycle's refill, because no token is taken in the read
  // cycle and the decision in the next cycle must see that refill.
  logic [4:0]         address_port;
  logic [2:0]         address_class;
  logic [BUCKETS-1:0] addressed;
  logic [BUCKETS-1:0][8:0] full_at;
  logic [8:0]         read_full_at;
  logic [8:0]         read_refills;
  logic [8:0]         read_distance;
  logic               read_full;
  logic               read_written;
  logic [7:0]         read_next;
  logic [7:0]         read_deficit;

  assign address_port = sweep_cycle ? sweep_port : select_port;
  assign address_class = sweep_cycle ? sweep_class : select_class;

  always_comb begin
    read_full_at = '0;
    read_refills = '0;
    for (int i = 0; i < BUCKETS; i++) begin
      addressed[i] = address_class[i / PORTS] && (address_port == 5'(i % PORTS));
      read_full_at = read_full_at | (full_at[i] & {9{addressed[i]}});
    end
    for (int c = 0; c < CLASSES; c++) begin
      read_refills = read_refills | (refills_next[c] & {9{address_class[c]}});
    end
  end

  assign read_distance = read_full_at - read_refills;
  assign read_full = read_distance[8] || read_distance == 9'd0;
  assign read_written = |(rate_written & address_class);
  assign read_next = (read_written || read_full) ? 8'd0 : read_distance[7:0];

  always_ff @(posedge clk) begin
    read_deficit <= read_next;
  end

  // Decide and take
  // A take and a refill in the same cycle both apply, the take first, so a full bucket stays full. The
  // bucket is then full at the old class count plus the tokens missing after the take.
  logic empty;
  logic take;
  logic sweep_write;

  assign empty = (read_deficit >= select_burst);
  assign limited = decide_valid && empty && select_burst != 8'd0;
  assign take = decide_valid && !empty && !select_written;
  assign sweep_write = sweep_cycle && read_full;

  // Bucket write
  // A write reload, a take and a sweep write the class's own value. It is zero in reset, which is the
  // reset of every bucket, since all bucket gates are open then.
  logic [CLASSES-1:0][8:0] class_write;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      if (rst) begin
        class_write[c] = '0;
      end else if (take && select_class[c]) begin
        class_write[c] = refills[c] + {1'b0, read_deficit} + 9'd1;
      end else begin
        class_write[c] = refills_next[c];
      end
    end
  end

  for (genvar i = 0; i < BUCKETS; i++) begin : buckets
    logic       bucket_clk;
    logic       bucket_enable;
    logic [8:0] bucket_full_at;

    assign bucket_enable = rst || rate_written[i / PORTS] || (addressed[i] && (take || sweep_write));

    abi_clock_gate bucket_gate (
      .clk       (clk),
      .enable    (bucket_enable),
      .scan_en   (scan_en),
      .clk_gated (bucket_clk)
    );

    always_ff @(posedge bucket_clk) begin
      bucket_full_at <= class_write[i / PORTS];
    end

    assign full_at[i] = bucket_full_at;
  end

endmodule
