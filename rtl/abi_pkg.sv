// Shared types and constants of the address-binding inspection unit
package abi_pkg;

  // Sizes
  localparam int PORTS = 24;
  localparam int SLOT_BITS = 9;
  localparam int WORD_DATA_BITS = 120;
  localparam int WORD_BITS = 128;
  localparam int MAX_WAYS = 5;

  // Core pipeline alignment, in clk_core cycles after hdr_issue (which is always a phase 0 cycle)
  localparam int CHECK_LATENCY = 6;
  localparam int WALK_LATENCY = 6;
  localparam int VERDICT_LATENCY = 7;

  // Frame classes
  typedef enum logic [2:0] {
    CLASS_OTHER = 3'd0,
    CLASS_ARP   = 3'd1,
    CLASS_IPV4  = 3'd2,
    CLASS_IPV6  = 3'd3,
    CLASS_DHCP  = 3'd4,
    CLASS_ND    = 3'd5
  } abi_class_e;

  // Table check requested with a header
  typedef enum logic [1:0] {
    CHECK_NONE    = 2'd0,
    CHECK_KEY     = 2'd1,
    CHECK_ADDRESS = 2'd2
  } abi_check_e;

  // Verdict reasons
  localparam logic [5:0] REASON_NONE                 = 6'd0;
  localparam logic [5:0] REASON_BOUND                = 6'd1;
  localparam logic [5:0] REASON_PROBE                = 6'd2;
  localparam logic [5:0] REASON_ND_PENDING           = 6'd3;
  localparam logic [5:0] REASON_DHCP_CLIENT          = 6'd4;
  localparam logic [5:0] REASON_DHCP_SERVER_OK       = 6'd5;
  localparam logic [5:0] REASON_DHCP_PUNT            = 6'd6;
  localparam logic [5:0] REASON_NO_BINDING           = 6'd16;
  localparam logic [5:0] REASON_ADDRESS_MISMATCH     = 6'd17;
  localparam logic [5:0] REASON_ARP_MAC_MISMATCH     = 6'd18;
  localparam logic [5:0] REASON_DHCP_SERVER          = 6'd19;
  localparam logic [5:0] REASON_DHCP_CHADDR_MISMATCH = 6'd20;
  localparam logic [5:0] REASON_RATE_LIMIT           = 6'd21;
  localparam logic [5:0] REASON_MALFORMED            = 6'd22;
  localparam logic [5:0] REASON_BAD_PORT             = 6'd23;
  localparam logic [5:0] REASON_RESET                = 6'd32;

  // DHCP message types (option 53)
  localparam logic [7:0] DHCP_DISCOVER = 8'd1;
  localparam logic [7:0] DHCP_OFFER    = 8'd2;
  localparam logic [7:0] DHCP_REQUEST  = 8'd3;
  localparam logic [7:0] DHCP_DECLINE  = 8'd4;
  localparam logic [7:0] DHCP_ACK      = 8'd5;
  localparam logic [7:0] DHCP_NAK      = 8'd6;
  localparam logic [7:0] DHCP_RELEASE  = 8'd7;

  // Event types
  localparam logic [3:0] EVENT_INSTALL            = 4'd1;
  localparam logic [3:0] EVENT_RENEW              = 4'd2;
  localparam logic [3:0] EVENT_RETIRE             = 4'd3;
  localparam logic [3:0] EVENT_EXPIRE             = 4'd4;
  localparam logic [3:0] EVENT_LEARN_FAIL         = 4'd5;
  localparam logic [3:0] EVENT_ACK_NO_TRANSACTION = 4'd6;
  localparam logic [3:0] EVENT_ECC_ERROR          = 4'd7;
  localparam logic [3:0] EVENT_ND_CONFLICT        = 4'd8;

  // Binding origins
  localparam logic [1:0] ORIGIN_DHCP     = 2'd0;
  localparam logic [1:0] ORIGIN_ND       = 2'd1;
  localparam logic [1:0] ORIGIN_SOFTWARE = 2'd2;

  // Counter increment vector, one bit each
  localparam int COUNT_DROP           = 0;
  localparam int COUNT_PUNT           = 1;
  localparam int COUNT_RATE           = 2;
  localparam int COUNT_ECC_CORRECTED  = 3;
  localparam int COUNT_ECC_FATAL      = 4;
  localparam int COUNT_LEARN_FAIL     = 5;
  localparam int COUNT_TXN_LOST       = 6;
  localparam int COUNT_ND_LOST        = 7;
  localparam int COUNT_EVENT_LOST     = 8;
  localparam int COUNTERS             = 9;

  // Binding key and stored binding
  typedef struct packed {
    logic [47:0] mac;
    logic [11:0] vlan;
    logic [4:0]  port;
  } abi_key_t;

  // A binding's word 0 keeps three copies of its valid bit, so that its codeword has at least six ones and a double
  // error leaves it at least four ones away from the all-zero word of an empty slot.
  typedef struct packed {
    logic [6:0]  zero;
    logic [2:0]  valid_copy;
    logic [7:0]  addr_high;
    logic [31:0] expiry;
    logic [47:0] mac;
    logic [11:0] vlan;
    logic [4:0]  port;
    logic [1:0]  origin;
    logic        family;
    logic        is_static;
    logic        valid;
  } abi_word0_t;

  typedef struct packed {
    logic [119:0] addr_low;
    abi_word0_t   word0;
  } abi_binding_t;

  // Parsed header, from the front end to the core pipeline
  typedef struct packed {
    logic [7:0]   tag;
    logic         bad_port;
    abi_key_t     key;
    abi_class_e   frame_class;
    logic         malformed;
    logic         arp_mac_mismatch;
    abi_check_e   check;
    logic         family;
    logic [127:0] src_addr;
    logic         src_zero;
    logic         dhcp_server;
    logic [31:0]  dhcp_xid;
    logic [47:0]  dhcp_chaddr;
    logic [31:0]  dhcp_ciaddr;
    logic [31:0]  dhcp_yiaddr;
    logic [7:0]   icmp_type;
    logic [127:0] nd_target;
  } abi_header_t;

  // DHCP options from the third beat
  typedef struct packed {
    logic         failed;
    logic [7:0]   msg_type;
    logic         requested_found;
    logic [31:0]  requested;
    logic         lease_found;
    logic [31:0]  lease;
  } abi_dhcp_options_t;

  // Learn request into the learn queue
  typedef struct packed {
    logic         retire;
    logic [1:0]   origin;
    logic         family;
    abi_key_t     key;
    logic [127:0] addr;
    logic [31:0]  lease;
  } abi_learn_t;

  // Event into the event queue
  typedef struct packed {
    logic [3:0]   event_type;
    logic         family;
    logic         is_static;
    abi_key_t     key;
    logic [31:0]  lease;
    logic [127:0] addr;
  } abi_event_t;

  // Software table command
  typedef enum logic [1:0] {
    TABLE_RAW_READ = 2'd0,
    TABLE_INSTALL  = 2'd1,
    TABLE_RETIRE   = 2'd2,
    TABLE_LOOKUP   = 2'd3
  } abi_table_op_e;

  typedef struct packed {
    abi_table_op_e op;
    logic [2:0]    way;
    logic [8:0]    index;
    logic          family;
    abi_key_t      key;
    logic [127:0]  addr;
    logic [31:0]   lease;
  } abi_table_cmd_t;

  typedef struct packed {
    logic          hit;
    logic          fail;
    logic [2:0]    way;
    abi_binding_t  binding;
  } abi_table_result_t;

  // Configuration held in the core register file
  typedef struct packed {
    logic [23:0] trust;
    logic        nd_learn;
    logic        aging;
    logic        scrub;
    logic [31:0] tick_div;
    logic [7:0]  dhcp_timeout;
    logic [7:0]  nd_dad_time;
    logic [31:0] nd_lease;
    logic [7:0]  arp_burst;
    logic [23:0] arp_period;
    logic [7:0]  nd_burst;
    logic [23:0] nd_period;
    logic [7:0]  dhcp_burst;
    logic [23:0] dhcp_period;
    logic [15:0] event_mask;
    logic        inject_arm;
    logic        inject_word;
    logic [6:0]  inject_bit_a;
    logic        inject_a_on;
    logic [6:0]  inject_bit_b;
    logic        inject_b_on;
  } abi_config_t;

endpackage
