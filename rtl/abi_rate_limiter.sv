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
  input  logic [23:0]          request_port_select,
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
  logic [PORTS-1:0] select_port_select;
  logic [2:0] select_class;
  logic       decide_valid;
  logic [2:0] decide_class;
  logic [7:0] request_burst;
  logic [7:0] select_burst;
  logic       select_written;
  logic [2:0] select_class_next;
  logic       select_valid_next;
  logic       decide_valid_next;

  always_comb begin
    request_burst = '0;
    select_burst = '0;
    for (int c = 0; c < CLASSES; c++) begin
      request_burst = request_burst | (burst[c] & {8{request_class[c]}});
      select_burst = select_burst | (burst[c] & {8{select_class[c]}});
    end
  end

  assign select_written = |(rate_written & select_class);
  assign select_class_next = request_valid ? request_class : select_class;
  assign select_valid_next = !rst && !flush && request_valid && request_burst != 8'd0;
  assign decide_valid_next = !rst && !flush && select_valid;

  // The decide stage has its own class flops, already qualified with decide_valid, so the bucket write value
  // waits for neither the take nor a decode.
  always_ff @(posedge clk) begin
    select_valid <= select_valid_next;
    decide_valid <= decide_valid_next;
    if (rst) begin
      decide_class <= '0;
    end else begin
      decide_class <= select_class_next & {CLASSES{decide_valid_next}};
    end
    select_class <= select_class_next;
    if (request_valid) begin
      select_port_select <= request_port_select;
    end
  end

  // Sweep
  // A bucket left alone for 256 refills would alias in the 9-bit ring, so every cycle without a header's
  // read or take visits the next bucket and, when it is full, moves its count up to the class count. One
  // round takes at most 216 cycles, which is fewer refills than that.
  logic       sweep_cycle;
  logic       sweep_cycle_next;
  logic [2:0] sweep_class;
  logic [2:0] sweep_class_next;
  logic [PORTS-1:0] sweep_port_select;
  logic [PORTS-1:0] sweep_port_select_next;

  assign sweep_cycle = !select_valid && !decide_valid;
  assign sweep_cycle_next = !select_valid_next && !decide_valid_next;

  always_comb begin
    sweep_class_next = sweep_class;
    sweep_port_select_next = sweep_port_select;
    if (rst) begin
      sweep_class_next = 3'b001;
      sweep_port_select_next = PORTS'(1);
    end else if (sweep_cycle) begin
      sweep_port_select_next = {sweep_port_select[PORTS-2:0], sweep_port_select[PORTS-1]};
      if (sweep_port_select[PORTS-1]) begin
        sweep_class_next = {sweep_class[1:0], sweep_class[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    sweep_class <= sweep_class_next;
    sweep_port_select <= sweep_port_select_next;
  end

  // Bucket read
  // The bucket read in the next cycle is decoded a cycle ahead into one flop per bucket, so the read is an
  // AND-OR of registers. The header's read sees the count after this cycle's refill, because no token is
  // taken in the read cycle and the decision in the next cycle must see that refill.
  logic [PORTS-1:0]   address_port_next;
  logic [2:0]         address_class_next;
  logic [BUCKETS-1:0] read_select;
  logic [2:0]         read_class;
  logic [BUCKETS-1:0][8:0] full_at;
  logic [8:0]         read_full_at;
  logic [8:0]         read_refills;
  logic [8:0]         read_distance;
  logic               read_written;
  logic [8:0]         held_distance;
  logic               held_written;
  logic [8:0]         take_full_at;

  // Ports travel one-hot from the issue register on, so the read select is a multiplexer and an AND rather
  // than a 5-bit compare on a net that fans out to all 72 buckets (-49 ps after placement).
  assign address_port_next = sweep_cycle_next ? sweep_port_select_next
                           : (request_valid ? request_port_select : select_port_select);
  assign address_class_next = sweep_cycle_next ? sweep_class_next : select_class_next;

  always_ff @(posedge clk) begin
    read_class <= address_class_next;
    for (int i = 0; i < BUCKETS; i++) begin
      read_select[i] <= address_class_next[i / PORTS] && address_port_next[i % PORTS];
    end
  end

  always_comb begin
    read_full_at = '0;
    read_refills = '0;
    for (int i = 0; i < BUCKETS; i++) begin
      read_full_at = read_full_at | (full_at[i] & {9{read_select[i]}});
    end
    for (int c = 0; c < CLASSES; c++) begin
      read_refills = read_refills | (refills_next[c] & {9{read_class[c]}});
    end
  end

  assign read_distance = read_full_at - read_refills;
  assign read_written = |(rate_written & read_class);

  // We register the distance and test it for a full bucket in the next cycle, so the read ends at the
  // subtract. The count a take writes is the class count plus the tokens missing plus one, which is the
  // bucket's own count plus one unless the bucket is full, so that sum is formed here next to the read.
  always_ff @(posedge clk) begin
    held_distance <= read_distance;
    held_written <= read_written;
    take_full_at <= read_full_at + 9'd1;
  end

  // Decide and take
  // A take and a refill in the same cycle both apply, the take first, so a full bucket stays full.
  logic       held_full;
  logic       take_from_class;
  logic [7:0] deficit;
  logic       empty;
  logic       take;

  assign held_full = held_distance[8] || held_distance == 9'd0;
  assign take_from_class = held_written || held_full;
  assign deficit = take_from_class ? 8'd0 : held_distance[7:0];
  assign empty = (deficit >= select_burst);
  assign limited = decide_valid && empty && select_burst != 8'd0;
  assign take = decide_valid && !empty && !select_written;

  // Sweep write
  // A full bucket found by the sweep is written in the next cycle, which is never a take cycle. It still
  // counts as full then, because its count can only fall further behind the class count.
  logic sweep_read;
  logic sweep_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_read <= 1'b0;
    end else begin
      sweep_read <= sweep_cycle;
    end
  end

  assign sweep_write = sweep_read && held_full;

  // Bucket write
  // Both a take and a sweep write the bucket read in the cycle before. The value of a class is the take's
  // count only while a header of that class decides, which writes no other bucket of the class. It is zero
  // in reset, which is the reset of every bucket, since all bucket gates are open then.
  logic [BUCKETS-1:0]      write_select;
  logic                    write_strobe;
  logic [CLASSES-1:0][8:0] class_write;
  logic [CLASSES-1:0][8:0] take_value;

  always_ff @(posedge clk) begin
    write_select <= read_select;
  end

  assign write_strobe = take || sweep_write;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      take_value[c] = take_from_class ? refills[c] + 9'd1 : take_full_at;
      if (rst) begin
        class_write[c] = '0;
      end else if (decide_class[c] && !rate_written[c]) begin
        class_write[c] = take_value[c];
      end else begin
        class_write[c] = refills_next[c];
      end
    end
  end

  for (genvar i = 0; i < BUCKETS; i++) begin : buckets
    logic       bucket_clk;
    logic       bucket_enable;
    logic [8:0] bucket_full_at;

    assign bucket_enable = rst || rate_written[i / PORTS] || (write_select[i] && write_strobe);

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
