// Word addresses of the APB register map (byte address / 4)
package abi_apb_regmap_pkg;

  // Configuration and status
  localparam logic [6:0] WORD_ID           = 7'd0;
  localparam logic [6:0] WORD_CTRL         = 7'd1;
  localparam logic [6:0] WORD_STATUS       = 7'd2;
  localparam logic [6:0] WORD_TRUST        = 7'd3;
  localparam logic [6:0] WORD_TICK_DIV     = 7'd4;
  localparam logic [6:0] WORD_SECONDS      = 7'd5;
  localparam logic [6:0] WORD_DHCP_TIMEOUT = 7'd6;
  localparam logic [6:0] WORD_ND_DAD_TIME  = 7'd7;
  localparam logic [6:0] WORD_ND_LEASE     = 7'd8;
  localparam logic [6:0] WORD_RATE_ARP     = 7'd9;
  localparam logic [6:0] WORD_RATE_ND      = 7'd10;
  localparam logic [6:0] WORD_RATE_DHCP    = 7'd11;
  localparam logic [6:0] WORD_EVENT_MASK   = 7'd12;
  localparam logic [6:0] WORD_INJECT       = 7'd13;

  // Event queue, APB domain
  localparam logic [6:0] WORD_EVQ_DATA0    = 7'd16;
  localparam logic [6:0] WORD_EVQ_DATA3    = 7'd19;
  localparam logic [6:0] WORD_EVQ_COUNT    = 7'd20;
  localparam logic [6:0] WORD_IRQ_ENABLE   = 7'd21;

  // Read-clear counters in abi_pkg COUNT_* order, then BINDINGS
  localparam logic [6:0] WORD_COUNTERS     = 7'd32;
  localparam logic [6:0] WORD_BINDINGS     = 7'd41;

  // Table command
  localparam logic [6:0] WORD_TBL_MAC_LO   = 7'd64;
  localparam logic [6:0] WORD_TBL_MAC_HI   = 7'd65;
  localparam logic [6:0] WORD_TBL_KEY      = 7'd66;
  localparam logic [6:0] WORD_TBL_LEASE    = 7'd67;
  localparam logic [6:0] WORD_TBL_ADDR0    = 7'd68;
  localparam logic [6:0] WORD_TBL_ADDR1    = 7'd69;
  localparam logic [6:0] WORD_TBL_ADDR2    = 7'd70;
  localparam logic [6:0] WORD_TBL_ADDR3    = 7'd71;
  localparam logic [6:0] WORD_TBL_CMD      = 7'd72;

endpackage
