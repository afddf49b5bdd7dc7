// Binding table: WAYS ways of 512 slots, each slot two SEC-DED words in four 256x128 macros.
// We encode a write and register it in every macro site's column stage, which falling-edge
// registers beside the macro pass on half a cycle later. The selected bank's read data is
// registered, corrected in the next cycle and answered four cycles after the request.
// After reset every slot is written invalid before init_done rises.
module abi_binding_table #(
  parameter int WAYS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  /* verilator lint_off UNUSEDSIGNAL */
  // No clock gates here: the macro clocks stay ungated and the flow stitches the scan flops
  input  logic                            scan_en,
  input  logic                            test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            request_read,
  input  logic                            request_write,
  input  logic [WAYS-1:0][8:0]            request_index,
  input  logic [2:0]                      request_way,
  input  abi_pkg::abi_binding_t           request_data,
  input  abi_pkg::abi_config_t            config_regs,
  output logic                            inject_done,
  output logic                            response_valid,
  output abi_pkg::abi_binding_t [WAYS-1:0] response_data,
  output logic [WAYS-1:0]                 response_corrected,
  output logic [WAYS-1:0]                 response_fatal,
  output logic [WAYS-1:0]                 response_fatal_word1,
  output logic [WAYS-1:0]                 response_empty,
  output logic                            init_done
);

  // Initialization
  logic init_active;
  logic init_last;
  logic [7:0] init_address;

  abi_table_init u_init (
    .clk     (clk),
    .rst     (rst),
    .active  (init_active),
    .last    (init_last),
    .address (init_address)
  );

  assign init_done = !init_active;

  // Request
  logic read_enable;
  logic write_enable;

  assign read_enable = request_read && !request_write && !init_active;
  assign write_enable = request_write && !init_active;

  // Request checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(request_read && request_write));
      assert (!(request_write && request_way >= 3'(WAYS)));
    end
  end

  // Write codewords
  // We encode the request straight from its flops and let every site zero its column stage
  // during initialization. The all-zero word has the all-zero codeword, and no flip is applied then.
  logic [1:0][119:0] write_data;
  logic [1:0][127:0] encoded;
  logic [1:0][127:0] flip;
  logic [1:0][127:0] codeword;

  assign write_data = request_data;

  for (genvar k = 0; k < 2; k++) begin : encode
    abi_ecc_encode u_encode (
      .data     (write_data[k]),
      .codeword (encoded[k])
    );
  end

  abi_table_inject u_inject (
    .clk          (clk),
    .rst          (rst),
    .config_regs  (config_regs),
    .write_enable (write_enable),
    .flip         (flip),
    .inject_done  (inject_done)
  );

  assign codeword = encoded ^ flip;

  // Read valid pipeline
  logic column_valid;
  logic macro_valid;
  logic read_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
      macro_valid <= 1'b0;
      read_valid <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      column_valid <= read_enable;
      macro_valid <= column_valid;
      read_valid <= macro_valid;
      response_valid <= read_valid;
    end
  end

  // Ways
  for (genvar w = 0; w < WAYS; w++) begin : way
    logic written;
    logic [1:0][1:0][127:0] bank_data;
    logic column_bank;
    logic macro_bank;

    assign written = write_enable && request_way == 3'(w);

    for (genvar b = 0; b < 2; b++) begin : bank
      logic selected;
      logic enable;
      logic write;

      assign selected = request_index[w][8] == 1'(b);
      assign enable = selected && (read_enable || written);
      assign write = selected && written;

      for (genvar k = 0; k < 2; k++) begin : word
        abi_table_site u_site (
          .clk          (clk),
          .rst          (rst),
          .init_last    (init_last),
          .init_address (init_address),
          .enable       (enable),
          .write        (write),
          .address      (request_index[w][7:0]),
          .write_data   (codeword[k]),
          .read_data    (bank_data[b][k])
        );
      end
    end

    // Bank select for the read register
    always_ff @(posedge clk) begin
      column_bank <= request_index[w][8];
      macro_bank <= column_bank;
    end

    abi_table_read u_read (
      .clk                  (clk),
      .bank                 (macro_bank),
      .bank_data            (bank_data),
      .read_valid           (read_valid),
      .response_data        (response_data[w]),
      .response_corrected   (response_corrected[w]),
      .response_fatal       (response_fatal[w]),
      .response_fatal_word1 (response_fatal_word1[w]),
      .response_empty       (response_empty[w])
    );
  end

endmodule
