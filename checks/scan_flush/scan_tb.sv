// Scan shift of every chain at 100 MHz, against the expected bits of the chain trace
`timescale 1ps / 1ps

`ifndef DUT_TOP
`define DUT_TOP gesso_abi
`endif

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  logic          clock = 1'b0;
  logic [15:0]   scan_in = '0;
  wire  [15:0]   scan_out;
  wire           hdr_ready;
  wire           verdict_valid;
  wire  [15:0]   verdict_data;
  wire  [31:0]   apb_prdata;
  wire           apb_pready;
  wire           apb_pslverr;
  wire           apb_irq;

  `DUT_TOP dut (
    .clk_core      (clock),
    .clk_pkt       (clock),
    .rst_core_n    (1'b1),
    .rst_pkt_n     (1'b1),
    .hdr_valid     (1'b0),
    .hdr_last      (1'b0),
    .hdr_data      (1024'b0),
    .hdr_meta      (64'b0),
    .hdr_ready     (hdr_ready),
    .verdict_valid (verdict_valid),
    .verdict_data  (verdict_data),
    .clk_apb       (clock),
    .rst_apb_n     (1'b1),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'b0),
    .apb_pwdata    (32'b0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .apb_irq       (apb_irq),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Every clock port at 100 MHz, in phase
  always #5000 clock = !clock;

  // Stimulus: scan_in, expected scan_out and the bits to compare, one cycle a word
  logic [47:0] cycles [MAX_CYCLES];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  string stimulus;
  string response;
  int response_file;

  initial begin
    for (int i = 0; i < MAX_CYCLES; i++) begin
      cycles[i] = 'x;
    end
    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      $display("SCAN error no +stimulus file");
      $finish;
    end
    $readmemh(stimulus, cycles);

    // scan_out of every cycle, as sampled, for the shift length
    if (!$value$plusargs("response=%s", response)) begin
      $display("SCAN error no +response file");
      $finish;
    end
    response_file = $fopen(response, "w");
    if (response_file == 0) begin
      $display("SCAN error cannot write %s", response);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++) begin
      compared[i] = 0;
      mismatches[i] = 0;
      first_mismatch[i] = -1;
    end

    for (int cycle = 0; cycle < MAX_CYCLES && !$isunknown(cycles[cycle]); cycle++) begin
      @(posedge clock);
      #1;
      scan_in = cycles[cycle][47:32];
      #7500;
      $fdisplay(response_file, "%b", scan_out);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycles[cycle][i]) begin
          compared[i]++;
          if (scan_out[i] !== cycles[cycle][16 + i]) begin
            if (mismatches[i] == 0) begin
              first_mismatch[i] = cycle;
            end
            mismatches[i]++;
          end
        end
      end
    end

    for (int i = 0; i < CHAINS; i++) begin
      $display("SCAN chain %0d compared %0d mismatches %0d first %0d", i, compared[i], mismatches[i],
               first_mismatch[i]);
    end
    $fclose(response_file);
    $display("SCAN end");
    $finish;
  end

endmodule
