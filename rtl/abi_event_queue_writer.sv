// Core side of the event queue.
// Each accepted event becomes two records, A then B, written in two consecutive cycles into
// consecutive record slots; the write pointer counts events and is published in Gray code only
// after record B is in the macro, so the reader sees both records or neither. An event that
// finds fewer than two free records is dropped and reported on event_lost.
module abi_event_queue_writer (
  input  logic                clk,
  input  logic                rst,
  input  logic                event_valid,
  input  abi_pkg::abi_event_t event_record,
  output logic                event_ready,
  output logic                event_lost,
  input  logic [7:0]          read_pointer_gray,
  output logic [6:0]          write_pointer_gray,
  output logic                write_enable,
  output logic [6:0]          write_address,
  output logic [127:0]        write_data
);

  logic [6:0]   event_pointer;
  logic [7:0]   read_pointer_decoded;
  logic [7:0]   read_pointer;
  logic [7:0]   records_used;
  logic         room;
  logic         second_pending;
  logic         publish;
  logic         accept;
  logic [127:0] record_a;
  logic [123:0] second_record;

  // Records A and B
  assign record_a = {
    8'd0,
    event_record.addr[127:120],
    event_record.lease,
    event_record.key.mac,
    7'd0,
    event_record.key.vlan,
    event_record.key.port,
    2'd0,
    event_record.is_static,
    event_record.family,
    event_record.event_type
  };

  // Space check
  for (genvar i = 0; i < 8; i++) begin : gray_decode
    assign read_pointer_decoded[i] = ^(read_pointer_gray >> i);
  end

  assign records_used = {event_pointer, 1'b0} - read_pointer;

  // Take or drop
  // Room may be one cycle old because the writer takes one event every other cycle at most.
  // An event that meets the clear is dropped and reported like one that meets a full queue.
  assign event_ready = !second_pending;
  assign accept = event_valid && event_ready && room;
  assign event_lost = event_valid && event_ready && (!room || rst);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      room <= 1'b1;
      event_pointer <= '0;
      write_pointer_gray <= '0;
      second_pending <= 1'b0;
      publish <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      read_pointer <= read_pointer_decoded;
      room <= !(records_used[7] || (&records_used[6:0]));
      second_pending <= accept;
      publish <= second_pending;
      write_enable <= accept || second_pending;
      if (accept) begin
        event_pointer <= event_pointer + 7'd1;
      end
      if (publish) begin
        write_pointer_gray <= event_pointer ^ (event_pointer >> 1);
      end
    end
  end

  // A published event has its record B in the macro
  assert property (@(posedge clk) disable iff (rst)
    write_pointer_gray != $past(write_pointer_gray) |-> $past(write_enable && write_address[0]));

  // Record data
  always_ff @(posedge clk) begin
    if (accept) begin
      write_address <= {event_pointer[5:0], 1'b0};
      write_data <= record_a;
      second_record <= {event_record.addr[119:0], event_record.event_type};
    end else if (second_pending) begin
      write_address[0] <= 1'b1;
      write_data <= {second_record[123:4], 4'd0, second_record[3:0]};
    end
  end

endmodule
