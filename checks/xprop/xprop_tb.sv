// Four-state run of the gate netlist: control outputs after reset and initialization
`timescale 1ps / 1fs

`ifndef DUT_TOP
`define DUT_TOP gesso_abi
`endif

module xprop_tb;

  localparam real CORE_HALF_PERIOD = 853.333 / 2.0;
  localparam real APB_HALF_PERIOD = 5000.0;
  localparam int MAX_HEADERS = 16;

  logic          clk_core = 1'b0;
  logic          clk_pkt = 1'b0;
  logic          clk_apb = 1'b0;
  logic          rst_core_n = 1'b0;
  logic          rst_pkt_n = 1'b0;
  logic          rst_apb_n = 1'b0;
  logic          hdr_valid = 1'b0;
  logic          hdr_last = 1'b0;
  logic [1023:0] hdr_data = '0;
  logic [63:0]   hdr_meta = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [15:0]   scan_in = '0;

  wire           hdr_ready;
  wire           verdict_valid;
  wire [15:0]    verdict_data;
  wire [31:0]    apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           apb_irq;
  wire [15:0]    scan_out;

  `DUT_TOP dut (
    .clk_core      (clk_core),
    .clk_pkt       (clk_pkt),
    .rst_core_n    (rst_core_n),
    .rst_pkt_n     (rst_pkt_n),
    .hdr_valid     (hdr_valid),
    .hdr_last      (hdr_last),
    .hdr_data      (hdr_data),
    .hdr_meta      (hdr_meta),
    .hdr_ready     (hdr_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .clk_apb       (clk_apb),
    .rst_apb_n     (rst_apb_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks
  // clk_pkt rises with every third rising edge of clk_core and stays high for
  // three half periods of it.
  int half_step = 0;
  always begin
    #(CORE_HALF_PERIOD);
    clk_core = !clk_core;
    half_step = (half_step + 1) % 6;
    clk_pkt = half_step >= 1 && half_step <= 3;
  end

  // clk_apb starts 3.1 ns late, so its edges fall between those of the core clocks
  initial begin
    #3100;
    forever #(APB_HALF_PERIOD) clk_apb = !clk_apb;
  end

  // Sampling of the control outputs
  localparam int OUTPUTS = 5;
  string names [OUTPUTS] = '{"hdr_ready", "verdict_valid", "apb_pready", "apb_pslverr", "apb_irq"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  bit checking = 1'b0;

  task automatic sample_outputs();
    logic values [OUTPUTS];
    values = '{hdr_ready, verdict_valid, apb_pready, apb_pslverr, apb_irq};
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i]++;
      if ($isunknown(values[i])) begin
        if (unknown[i] == 0) begin
          first_unknown[i] = $realtime;
        end
        unknown[i]++;
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (checking) begin
      sample_outputs();
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      sample_outputs();
    end
  end

  int verdicts = 0;
  always @(negedge clk_pkt) begin
    if (checking && verdict_valid === 1'b1) begin
      verdicts++;
    end
  end

  // APB access, with a bound on the wait states
  int apb_done = 0;
  int apb_timeouts = 0;

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge clk_apb);
      if (apb_pready === 1'b1) begin
        apb_done++;
        break;
      end
      waits++;
      if (waits > 200) begin
        apb_timeouts++;
        break;
      end
    end
    @(posedge clk_apb);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // One-beat headers from the stimulus file
  logic [1087:0] headers [MAX_HEADERS];
  int header_count = 0;
  int accepted = 0;

  task automatic send_header(input logic [1087:0] header);
    int waits;
    @(posedge clk_pkt);
    #1;
    hdr_valid = 1'b1;
    hdr_last = 1'b1;
    hdr_meta = header[1087:1024];
    hdr_data = header[1023:0];
    waits = 0;
    forever begin
      @(negedge clk_pkt);
      if (hdr_ready === 1'b1) begin
        accepted++;
        break;
      end
      waits++;
      if (waits > 200) begin
        break;
      end
    end
    @(posedge clk_pkt);
    #1;
    hdr_valid = 1'b0;
    hdr_last = 1'b0;
  endtask

  // Scenario
  int reset_pkt_cycles = 16;
  int reset_apb_cycles = 4;
  int settle_cycles = 600;
  int idle_cycles = 200;
  string header_file;

  initial begin
    $timeformat(-12, 0, " ps", 0);
    if (!$value$plusargs("headers=%s", header_file)) begin
      $display("XPROP error no +headers file");
      $finish;
    end
    if (!$value$plusargs("header_count=%d", header_count) || header_count < 1 || header_count > MAX_HEADERS) begin
      $display("XPROP error no valid +header_count");
      $finish;
    end
    $readmemh(header_file, headers, 0, header_count - 1);
    void'($value$plusargs("reset_pkt_cycles=%d", reset_pkt_cycles));
    void'($value$plusargs("reset_apb_cycles=%d", reset_apb_cycles));
    void'($value$plusargs("settle_cycles=%d", settle_cycles));
  end

  initial begin
    #1;
    repeat (reset_pkt_cycles) @(posedge clk_pkt);
    @(negedge clk_pkt);
    rst_core_n = 1'b1;
    rst_pkt_n = 1'b1;
  end

  initial begin
    #1;
    repeat (reset_apb_cycles) @(posedge clk_apb);
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
  end

  initial begin
    #1;
    wait (rst_core_n && rst_apb_n);
    repeat (settle_cycles) @(posedge clk_core);
    checking = 1'b1;
    $display("XPROP checking from %0t", $realtime);
    repeat (20) @(posedge clk_pkt);

    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h008, '0);
    apb_access(1'b1, 12'h004, 32'h0000_000C);
    apb_access(1'b0, 12'h050, '0);
    apb_access(1'b0, 12'h3F0, '0);

    for (int i = 0; i < header_count; i++) begin
      send_header(headers[i]);
      repeat (2) @(posedge clk_pkt);
    end

    apb_access(1'b0, 12'h014, '0);
    apb_access(1'b0, 12'h054, '0);
    repeat (idle_cycles) @(posedge clk_pkt);

    for (int i = 0; i < OUTPUTS; i++) begin
      $display("XPROP output %s samples %0d unknown %0d first %0t", names[i], samples[i], unknown[i],
               unknown[i] ? first_unknown[i] : 0);
    end
    $display("XPROP headers %0d accepted %0d verdicts %0d", header_count, accepted, verdicts);
    $display("XPROP apb done %0d timeouts %0d", apb_done, apb_timeouts);
    $display("XPROP end");
    $finish;
  end

endmodule
