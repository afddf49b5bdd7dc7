// Request and acknowledge toggle handshake from clk_apb to the core register file.
// The APB side holds the request fields and flips a request toggle; the core side sees the toggle
// through abi_sync, performs one access and flips its acknowledge toggle, which comes back the same
// way. While the core is in reset we answer with an error at once, and an access in flight when the
// core reset arrives ends with an error too, so no APB transfer can hang on the core.
module abi_apb_bridge (
  // clk_apb side
  input  logic        clk_apb,
  input  logic        rst_apb,
  input  logic        core_reset_apb,
  input  logic        clear_apb,
  input  logic        request,
  input  logic        request_write,
  input  logic [6:0]  request_address,
  input  logic [31:0] request_write_data,
  output logic        response,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // clk_core side
  input  logic        clk,
  input  logic        clear,
  output logic        access,
  output logic        access_write,
  output logic [6:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data
);

  // APB side
  logic        waiting;
  logic        pending;
  logic        launch;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_synchronized;
  logic        held_write;
  logic [6:0]  held_address;
  logic [31:0] held_write_data;

  // After an APB reset alone the core side is still clearing its toggle for a few core cycles, so a
  // request waits for clear_apb to fall instead of failing.
  assign launch = (request || waiting) && !core_reset_apb && !clear_apb;
  assign response = (pending && acknowledge_synchronized == request_toggle) || ((request || waiting || pending) && core_reset_apb);
  assign response_error = core_reset_apb;
  assign response_read_data = access_read_data;

  always_ff @(posedge clk_apb) begin
    if (rst_apb) begin
      waiting <= 1'b0;
      pending <= 1'b0;
    end else begin
      waiting <= (request || waiting) && !core_reset_apb && clear_apb;
      pending <= launch || (pending && !response);
    end
  end

  always_ff @(posedge clk_apb) begin
    if (clear_apb) begin
      request_toggle <= 1'b0;
    end else if (launch) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge clk_apb) begin
    if (request) begin
      held_write <= request_write;
      held_address <= request_address;
      held_write_data <= request_write_data;
    end
  end

  abi_sync acknowledge_sync (
    .clk (clk_apb),
    .d   (acknowledge_toggle),
    .q   (acknowledge_synchronized)
  );

  // Core side
  logic request_synchronized;
  logic start;

  abi_sync request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_synchronized)
  );

  assign start = (request_synchronized != acknowledge_toggle) && !access;

  always_ff @(posedge clk) begin
    if (clear) begin
      access <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      access <= start;
      if (access) begin
        acknowledge_toggle <= !acknowledge_toggle;
      end
    end
  end

  // The held fields have been stable for two core cycles when the toggle arrives
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= held_write;
      access_address <= held_address;
      access_write_data <= held_write_data;
    end
  end

endmodule
