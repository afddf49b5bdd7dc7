// Behavioral stand-in for the binding table, used by the unit testbench
module table_model #(
  parameter int WAYS = 4
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             request_read,
  input  logic                             request_write,
  input  logic [WAYS-1:0][8:0]             request_index,
  input  logic [2:0]                       request_way,
  input  abi_pkg::abi_binding_t            request_data,
  output logic                             response_valid,
  output abi_pkg::abi_binding_t [WAYS-1:0] response_data,
  output logic [WAYS-1:0]                  response_corrected,
  output logic [WAYS-1:0]                  response_fatal,
  output logic [WAYS-1:0]                  response_fatal_word1,
  output logic                             init_done
);

  import abi_pkg::*;

  // Upset kinds planted by the bench: 0 none, 1 single-bit, 2 double-bit
  abi_binding_t memory [WAYS][512];
  logic [1:0]   upset [WAYS][512];
  logic         upset_word1 [WAYS][512];

  logic                 column_read;
  logic                 column_write;
  logic [WAYS-1:0][8:0] column_index;
  logic [2:0]           column_way;
  abi_binding_t         column_data;

  logic [2:0]                       stage_valid;
  abi_binding_t [2:0][WAYS-1:0]     stage_data;
  logic [2:0][WAYS-1:0]             stage_corrected;
  logic [2:0][WAYS-1:0]             stage_fatal;
  logic [2:0][WAYS-1:0]             stage_word1;
  logic [5:0]                       init_count;

  initial begin
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < 512; i++) begin
        memory[w][i] = '0;
        upset[w][i] = 2'd0;
        upset_word1[w][i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_count <= init_count + 6'd1;
      init_done <= init_count == 6'd40;
    end
  end

  always_ff @(posedge clk) begin
    column_read <= request_read && init_done;
    column_write <= request_write && init_done;
    column_index <= request_index;
    column_way <= request_way;
    column_data <= request_data;

    if (column_write) begin
      memory[column_way][column_index[column_way]] <= column_data;
      upset[column_way][column_index[column_way]] <= 2'd0;
    end

    stage_valid[0] <= column_read;
    for (int w = 0; w < WAYS; w++) begin
      stage_data[0][w] <= memory[w][column_index[w]];
      stage_corrected[0][w] <= column_read && upset[w][column_index[w]] == 2'd1;
      stage_fatal[0][w] <= column_read && upset[w][column_index[w]] == 2'd2;
      stage_word1[0][w] <= column_read && upset[w][column_index[w]] == 2'd2 && upset_word1[w][column_index[w]];
      if (upset[w][column_index[w]] == 2'd2) begin
        stage_data[0][w].word0.mac <= memory[w][column_index[w]].word0.mac ^ 48'h3;
      end
    end
    for (int s = 1; s < 3; s++) begin
      stage_valid[s] <= stage_valid[s-1];
      stage_data[s] <= stage_data[s-1];
      stage_corrected[s] <= stage_corrected[s-1];
      stage_fatal[s] <= stage_fatal[s-1];
      stage_word1[s] <= stage_word1[s-1];
    end
  end

  assign response_valid = stage_valid[2];
  assign response_data = stage_data[2];
  assign response_corrected = stage_corrected[2];
  assign response_fatal = stage_fatal[2];
  assign response_fatal_word1 = stage_word1[2];

endmodule
