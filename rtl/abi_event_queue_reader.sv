// APB side of the event queue.
// We keep the head record in a register, fetched from the macros as soon as the queue is not empty
// and again right after each pop, so an APB read always finds it there. The read pointer counts
// records and goes to the core side in Gray code.
module abi_event_queue_reader (
  input  logic         clk_apb,
  input  logic         rst_apb,
  input  logic [6:0]   write_pointer_gray,
  output logic [7:0]   read_pointer_gray,
  input  logic         pop,
  output logic [127:0] head,
  output logic [7:0]   count,
  output logic         read_enable,
  output logic [6:0]   read_address,
  input  logic [127:0] read_data
);

  logic [6:0]   write_pointer;
  logic [7:0]   read_pointer;
  logic [7:0]   read_pointer_next;
  logic [7:0]   records_used;
  logic         pointer_clear;
  logic         hold;
  logic         head_valid;
  logic         fetch_wait;
  logic         pop_accepted;
  logic         fetch_start;
  logic [127:0] head_record;

  for (genvar i = 0; i < 7; i++) begin : gray_decode
    assign write_pointer[i] = ^(write_pointer_gray >> i);
  end

  assign records_used = {write_pointer, 1'b0} - read_pointer;

  // Clear
  // The read pointer clears one cycle after the clear input, on the registered copy that the core
  // side also receives: the core sees the clear before the pointer jumps. The reader stays idle
  // until that cycle has passed.
  assign hold = rst_apb || pointer_clear;

  always_ff @(posedge clk_apb) begin
    pointer_clear <= rst_apb;
  end

  // Pop and fetch
  assign pop_accepted = pop && head_valid && !hold;
  assign read_pointer_next = read_pointer + {7'd0, pop_accepted};
  assign fetch_start = !hold && !read_enable && !fetch_wait
                    && ((!head_valid && records_used != 8'd0) || (pop_accepted && records_used[7:1] != 7'd0));

  always_ff @(posedge clk_apb) begin
    if (pointer_clear) begin
      read_pointer <= '0;
      read_pointer_gray <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge clk_apb) begin
    if (hold) begin
      head_valid <= 1'b0;
      read_enable <= 1'b0;
      fetch_wait <= 1'b0;
    end else begin
      read_enable <= fetch_start;
      fetch_wait <= read_enable;
      if (fetch_wait) begin
        head_valid <= 1'b1;
      end else if (pop_accepted) begin
        head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_apb) begin
    if (fetch_start) begin
      read_address <= read_pointer_next[6:0];
    end
    if (fetch_wait) begin
      head_record <= read_data;
    end
  end

  // Outputs
  assign head = (head_valid && !hold) ? head_record : '0;
  assign count = hold ? 8'd0 : records_used;

endmodule
