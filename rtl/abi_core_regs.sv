// Core-side register file: configuration, status, counters and the software table command.
// The bridge presents one access at a time; a write takes effect at the end of the access cycle
// and a read is registered in that cycle and held until the next read. Counters take up to two
// increments per cycle, saturate at all ones and clear when read.
module abi_core_regs #(
  parameter int WAYS = 4
) (
  input  logic                               clk,
  input  logic                               rst,

  // Bridge access
  input  logic                               access,
  input  logic                               access_write,
  input  logic [6:0]                         access_address,
  input  logic [31:0]                        access_write_data,
  output logic [31:0]                        access_read_data,

  // Configuration
  output abi_pkg::abi_config_t               config_regs,
  output logic [2:0]                         rate_written,
  input  logic                               inject_done,

  // Status
  input  logic                               init_done,
  input  logic                               learn_busy,
  input  logic                               table_busy,
  input  logic [31:0]                        now,

  // Counter increments
  input  logic [abi_pkg::COUNTERS-1:0]       count,
  input  logic                               count_ecc_corrected,
  input  logic                               count_ecc_fatal,
  input  logic                               count_learn_fail,
  input  logic                               event_lost,
  input  logic                               bindings_up,
  input  logic                               bindings_down,

  // Table command
  output logic                               table_cmd_valid,
  output abi_pkg::abi_table_cmd_t            table_cmd,
  input  logic                               table_done,
  input  abi_pkg::abi_table_result_t         table_result
);

  import abi_apb_regmap_pkg::*;

  localparam logic [31:0] IDENTITY = 32'h4142_4900 + 32'(WAYS);

  logic read;
  logic write;

  assign read = access && !access_write;
  assign write = access && access_write;

  // Configuration registers
  logic        nd_learn;
  logic        aging;
  logic        scrub;
  logic [23:0] trust;
  logic [31:0] tick_div;
  logic [7:0]  dhcp_timeout;
  logic [7:0]  nd_dad_time;
  logic [31:0] nd_lease;
  logic [31:0] rate_arp;
  logic [31:0] rate_nd;
  logic [31:0] rate_dhcp;
  logic [15:0] event_mask;
  logic [17:0] inject;

  always_ff @(posedge clk) begin
    if (rst) begin
      nd_learn <= 1'b0;
      aging <= 1'b1;
      scrub <= 1'b1;
      trust <= '0;
      tick_div <= 32'd1171874999;
      dhcp_timeout <= 8'd8;
      nd_dad_time <= 8'd1;
      nd_lease <= 32'hFFFF_FFFF;
      rate_arp <= '0;
      rate_nd <= '0;
      rate_dhcp <= '0;
      event_mask <= 16'h01FE;
      inject <= '0;
      rate_written <= '0;
    end else begin
      rate_written <= '0;
      if (inject_done) begin
        inject[0] <= 1'b0;
      end
      if (write) begin
        case (access_address)
          WORD_CTRL: begin
            nd_learn <= access_write_data[0];
            aging <= access_write_data[2];
            scrub <= access_write_data[3];
          end
          WORD_TRUST: trust <= access_write_data[23:0];
          WORD_TICK_DIV: tick_div <= access_write_data;
          WORD_DHCP_TIMEOUT: dhcp_timeout <= access_write_data[7:0];
          WORD_ND_DAD_TIME: nd_dad_time <= access_write_data[7:0];
          WORD_ND_LEASE: nd_lease <= access_write_data;
          WORD_RATE_ARP: begin
            rate_arp <= access_write_data;
            rate_written[0] <= 1'b1;
          end
          WORD_RATE_ND: begin
            rate_nd <= access_write_data;
            rate_written[1] <= 1'b1;
          end
          WORD_RATE_DHCP: begin
            rate_dhcp <= access_write_data;
            rate_written[2] <= 1'b1;
          end
          WORD_EVENT_MASK: event_mask <= access_write_data[15:0];
          // A write that re-arms in the cycle of inject_done wins
          WORD_INJECT: inject <= access_write_data[17:0];
          default: ;
        endcase
      end
    end
  end

  assign config_regs.trust = trust;
  assign config_regs.nd_learn = nd_learn;
  assign config_regs.aging = aging;
  assign config_regs.scrub = scrub;
  assign config_regs.tick_div = tick_div;
  assign config_regs.dhcp_timeout = dhcp_timeout;
  assign config_regs.nd_dad_time = nd_dad_time;
  assign config_regs.nd_lease = nd_lease;
  assign config_regs.arp_burst = rate_arp[7:0];
  assign config_regs.arp_period = rate_arp[31:8];
  assign config_regs.nd_burst = rate_nd[7:0];
  assign config_regs.nd_period = rate_nd[31:8];
  assign config_regs.dhcp_burst = rate_dhcp[7:0];
  assign config_regs.dhcp_period = rate_dhcp[31:8];
  assign config_regs.event_mask = event_mask;
  assign config_regs.inject_arm = inject[0];
  assign config_regs.inject_word = inject[1];
  assign config_regs.inject_bit_a = inject[8:2];
  assign config_regs.inject_a_on = inject[9];
  assign config_regs.inject_bit_b = inject[16:10];
  assign config_regs.inject_b_on = inject[17];

  // Counter increments, registered once to keep the sources' timing local
  logic [abi_pkg::COUNTERS-1:0] increment_first;
  logic [abi_pkg::COUNTERS-1:0] increment_second;
  logic                bindings_increment;
  logic                bindings_decrement;

  always_ff @(posedge clk) begin
    if (rst) begin
      increment_first <= '0;
      increment_second <= '0;
      bindings_increment <= 1'b0;
      bindings_decrement <= 1'b0;
    end else begin
      increment_first <= count;
      increment_second <= '0;
      increment_second[abi_pkg::COUNT_ECC_CORRECTED] <= count_ecc_corrected;
      increment_second[abi_pkg::COUNT_ECC_FATAL] <= count_ecc_fatal;
      increment_second[abi_pkg::COUNT_LEARN_FAIL] <= count_learn_fail;
      increment_second[abi_pkg::COUNT_EVENT_LOST] <= event_lost;
      bindings_increment <= bindings_up;
      bindings_decrement <= bindings_down;
    end
  end

  // Read-clear counters
  logic [abi_pkg::COUNTERS-1:0][31:0] counter;

  for (genvar i = 0; i < abi_pkg::COUNTERS; i++) begin : counters
    logic [32:0] sum;
    logic        clear;

    assign sum = {1'b0, counter[i]} + {32'd0, increment_first[i]} + {32'd0, increment_second[i]};
    assign clear = read && access_address == WORD_COUNTERS + 7'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        counter[i] <= '0;
      end else if (clear) begin
        counter[i] <= {30'd0, increment_first[i] && increment_second[i], increment_first[i] ^ increment_second[i]};
      end else if (sum[32]) begin
        counter[i] <= '1;
      end else begin
        counter[i] <= sum[31:0];
      end
    end
  end

  // Valid bindings, at most 2,560 with five ways
  logic [11:0] bindings;

  always_ff @(posedge clk) begin
    if (rst) begin
      bindings <= '0;
    end else if (bindings_increment && !bindings_decrement) begin
      bindings <= bindings + 12'd1;
    end else if (bindings_decrement && !bindings_increment) begin
      bindings <= bindings - 12'd1;
    end
  end

  // Table command registers
  logic [47:0]  table_mac;
  logic [11:0]  table_vlan;
  logic [4:0]   table_port;
  logic         table_family;
  logic         table_static;
  logic         table_valid;
  logic [31:0]  table_lease;
  logic [127:0] table_address;
  logic         command_pending;
  logic         command_raw_read;
  logic         command_lookup;
  logic         result_hit;
  logic         result_fail;
  logic [2:0]   result_way;
  logic         command_busy;
  logic         command_accepted;
  logic [1:0]   command_op;
  logic [8:0]   command_index;
  logic [2:0]   command_way;

  assign command_busy = table_busy || command_pending;
  assign command_accepted = write && access_address == WORD_TBL_CMD && !command_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_mac <= '0;
      table_vlan <= '0;
      table_port <= '0;
      table_family <= 1'b0;
      table_static <= 1'b0;
      table_valid <= 1'b0;
      table_lease <= '0;
      table_address <= '0;
    end else if (table_done && command_raw_read) begin
      table_mac <= table_result.binding.word0.mac;
      table_vlan <= table_result.binding.word0.vlan;
      table_port <= table_result.binding.word0.port;
      table_family <= table_result.binding.word0.family;
      table_static <= table_result.binding.word0.is_static;
      table_valid <= table_result.binding.word0.valid;
      table_lease <= table_result.binding.word0.expiry;
      table_address <= {table_result.binding.word0.addr_high, table_result.binding.addr_low};
    end else if (table_done && command_lookup && table_result.hit) begin
      table_lease <= table_result.binding.word0.expiry;
    end else if (write) begin
      case (access_address)
        WORD_TBL_MAC_LO: table_mac[31:0] <= access_write_data;
        WORD_TBL_MAC_HI: table_mac[47:32] <= access_write_data[15:0];
        WORD_TBL_KEY: begin
          table_vlan <= access_write_data[11:0];
          table_port <= access_write_data[20:16];
          table_family <= access_write_data[24];
          table_static <= access_write_data[25];
          table_valid <= access_write_data[31];
        end
        WORD_TBL_LEASE: table_lease <= access_write_data;
        WORD_TBL_ADDR0: table_address[31:0] <= access_write_data;
        WORD_TBL_ADDR1: table_address[63:32] <= access_write_data;
        WORD_TBL_ADDR2: table_address[95:64] <= access_write_data;
        WORD_TBL_ADDR3: table_address[127:96] <= access_write_data;
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_cmd_valid <= 1'b0;
      command_pending <= 1'b0;
      command_raw_read <= 1'b0;
      command_lookup <= 1'b0;
      result_hit <= 1'b0;
      result_fail <= 1'b0;
      result_way <= '0;
      command_op <= '0;
      command_index <= '0;
      command_way <= '0;
    end else begin
      table_cmd_valid <= command_accepted;
      if (command_accepted) begin
        command_pending <= 1'b1;
        command_raw_read <= access_write_data[1:0] == abi_pkg::TABLE_RAW_READ;
        command_lookup <= access_write_data[1:0] == abi_pkg::TABLE_LOOKUP;
        command_op <= access_write_data[1:0];
        command_index <= access_write_data[12:4];
        command_way <= access_write_data[15:13];
      end else if (table_done) begin
        command_pending <= 1'b0;
        result_hit <= table_result.hit;
        result_fail <= table_result.fail;
        result_way <= table_result.way;
      end
    end
  end

  assign table_cmd.op = abi_pkg::abi_table_op_e'(command_op);
  assign table_cmd.way = command_way;
  assign table_cmd.index = command_index;
  assign table_cmd.family = table_family;
  assign table_cmd.key.mac = table_mac;
  assign table_cmd.key.vlan = table_vlan;
  assign table_cmd.key.port = table_port;
  assign table_cmd.addr = table_address;
  assign table_cmd.lease = table_lease;

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (access_address)
      WORD_ID: read_value = IDENTITY;
      WORD_CTRL: read_value = {28'd0, scrub, aging, 1'b0, nd_learn};
      WORD_STATUS: read_value = {29'd0, command_busy, learn_busy, init_done};
      WORD_TRUST: read_value = {8'd0, trust};
      WORD_TICK_DIV: read_value = tick_div;
      WORD_SECONDS: read_value = now;
      WORD_DHCP_TIMEOUT: read_value = {24'd0, dhcp_timeout};
      WORD_ND_DAD_TIME: read_value = {24'd0, nd_dad_time};
      WORD_ND_LEASE: read_value = nd_lease;
      WORD_RATE_ARP: read_value = rate_arp;
      WORD_RATE_ND: read_value = rate_nd;
      WORD_RATE_DHCP: read_value = rate_dhcp;
      WORD_EVENT_MASK: read_value = {16'd0, event_mask};
      WORD_INJECT: read_value = {14'd0, inject};
      WORD_BINDINGS: read_value = {20'd0, bindings};
      WORD_TBL_MAC_LO: read_value = table_mac[31:0];
      WORD_TBL_MAC_HI: read_value = {16'd0, table_mac[47:32]};
      WORD_TBL_KEY: read_value = {table_valid, 5'd0, table_static, table_family, 3'd0, table_port, 4'd0, table_vlan};
      WORD_TBL_LEASE: read_value = table_lease;
      WORD_TBL_ADDR0: read_value = table_address[31:0];
      WORD_TBL_ADDR1: read_value = table_address[63:32];
      WORD_TBL_ADDR2: read_value = table_address[95:64];
      WORD_TBL_ADDR3: read_value = table_address[127:96];
      WORD_TBL_CMD: read_value = {command_busy, result_hit, result_fail, 13'd0, result_way, 13'd0};
      default: begin
        for (int i = 0; i < abi_pkg::COUNTERS; i++) begin
          if (access_address == WORD_COUNTERS + 7'(i)) begin
            read_value = counter[i];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      access_read_data <= read_value;
    end
  end

endmodule
