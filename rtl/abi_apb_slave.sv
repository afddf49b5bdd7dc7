// APB3 slave: address decode, event queue and interrupt registers, core accesses through the bridge.
// Every transfer gets at least one wait state, because the response is registered. Core-side
// registers answer when the bridge responds; unmapped or misaligned addresses get PSLVERR at once.
module abi_apb_slave (
  input  logic         clk_apb,
  input  logic         rst_apb,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  output logic         irq,

  // Bridge to the core register file
  output logic         core_request,
  output logic         core_write,
  output logic [6:0]   core_address,
  output logic [31:0]  core_write_data,
  input  logic         core_response,
  input  logic         core_error,
  input  logic [31:0]  core_read_data,

  // Event queue
  output logic         pop,
  input  logic [127:0] head,
  input  logic [7:0]   count
);

  import abi_apb_regmap_pkg::*;

  logic [9:0]  word;
  logic        aligned;
  logic        core_word;
  logic        local_word;
  logic        access_start;
  logic        core_waiting;
  logic        irq_enable;
  logic [31:0] local_read_data;

  // Decode
  assign word = paddr[11:2];
  assign aligned = paddr[1:0] == 2'd0;
  assign core_word = aligned && word[9:7] == 3'd0
                  && (word[6:0] <= WORD_INJECT
                   || (word[6:0] >= WORD_COUNTERS && word[6:0] <= WORD_BINDINGS)
                   || (word[6:0] >= WORD_TBL_MAC_LO && word[6:0] <= WORD_TBL_CMD));
  assign local_word = aligned && word[9:7] == 3'd0
                   && word[6:0] >= WORD_EVQ_DATA0 && word[6:0] <= WORD_IRQ_ENABLE;

  assign access_start = psel && penable && !pready && !core_waiting;

  always_comb begin
    local_read_data = '0;
    case (word[6:0])
      WORD_EVQ_COUNT: local_read_data = {24'd0, count};
      WORD_IRQ_ENABLE: local_read_data = {31'd0, irq_enable};
      default: local_read_data = head[32 * word[1:0] +: 32];
    endcase
  end

  // Core requests
  assign core_request = access_start && core_word;
  assign core_write = pwrite;
  assign core_address = word[6:0];
  assign core_write_data = pwdata;

  // Reading EVQ_DATA3 pops the head record
  assign pop = access_start && local_word && !pwrite && word[6:0] == WORD_EVQ_DATA3;

  // Response
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      core_waiting <= 1'b0;
    end else begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
      if (core_response) begin
        core_waiting <= 1'b0;
        pready <= 1'b1;
        pslverr <= core_error;
        if (!pwrite && !core_error) begin
          prdata <= core_read_data;
        end
      end else if (core_request) begin
        core_waiting <= 1'b1;
      end else if (access_start) begin
        pready <= 1'b1;
        pslverr <= !local_word;
        if (!pwrite && local_word) begin
          prdata <= local_read_data;
        end
      end
    end
  end

  // Interrupt
  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      irq_enable <= 1'b0;
      irq <= 1'b0;
    end else begin
      if (access_start && pwrite && local_word && word[6:0] == WORD_IRQ_ENABLE) begin
        irq_enable <= pwdata[0];
      end
      irq <= irq_enable && count != 8'd0;
    end
  end

endmodule
