// We turn one header's class flags into its verdict and its table actions. The class rules run one cycle after
// issue and leave either a fixed reason or a mode that waits for the table check or the DHCP options, and the
// bucket decision can still override it two cycles later. The check and the options arrive six cycles after
// issue, and the verdict register drives verdict_valid in the next cycle, a phase 1 cycle.
module abi_verdict (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         flush,
  input  logic                         stage_classify,
  input  logic                         stage_rate,
  input  logic                         stage_final,
  input  logic [23:0]                  trust,
  input  logic                         nd_learn,
  input  logic [7:0]                   tag,
  input  logic                         bad_port,
  input  logic [4:0]                   port,
  input  logic [47:0]                  mac,
  input  abi_pkg::abi_class_e          frame_class,
  input  logic                         malformed,
  input  logic                         arp_mac_mismatch,
  input  logic                         src_zero,
  input  logic                         dhcp_server,
  input  logic                         neighbor_solicit,
  input  logic                         neighbor_advert,
  input  logic [47:0]                  dhcp_chaddr,
  output logic                         rate_request,
  output logic [2:0]                   rate_class,
  input  logic                         limited,
  input  logic                         key_hit,
  input  logic                         address_hit,
  input  logic                         walk_failed,
  input  logic [7:0]                   msg_type,
  output logic                         verdict_valid,
  output logic [15:0]                  verdict_data,
  output logic                         action_record,
  output logic                         action_retire,
  output logic                         action_ack,
  output logic                         action_nak,
  output logic                         action_dad,
  output logic                         action_na,
  output logic                         verdict_rate
);

  import abi_pkg::*;

  typedef enum logic [2:0] {
    MODE_FIXED   = 3'd0,
    MODE_ADDRESS = 3'd1,
    MODE_PROBE   = 3'd2,
    MODE_DAD     = 3'd3,
    MODE_CLIENT  = 3'd4,
    MODE_SERVER  = 3'd5
  } mode_e;

  localparam logic [2:0] RATE_ARP = 3'b001;
  localparam logic [2:0] RATE_ND = 3'b010;
  localparam logic [2:0] RATE_DHCP = 3'b100;

  // Class rules
  logic       trusted;
  logic       chaddr_mismatch;
  mode_e      class_mode;
  logic [5:0] class_reason;
  logic       class_na;

  assign trusted = |(trust & (24'd1 << port));
  assign chaddr_mismatch = (dhcp_chaddr != mac);
  assign class_na = (frame_class == CLASS_ND) && neighbor_advert && !malformed && !bad_port;

  always_comb begin
    class_mode = MODE_FIXED;
    class_reason = REASON_NONE;
    rate_class = '0;
    if (bad_port) begin
      class_reason = REASON_BAD_PORT;
    end else if (trusted) begin
      if (frame_class == CLASS_DHCP && dhcp_server && !malformed) begin
        class_mode = MODE_SERVER;
      end
    end else if (malformed) begin
      class_reason = REASON_MALFORMED;
    end else begin
      case (frame_class)
        CLASS_ARP: begin
          rate_class = RATE_ARP;
          if (arp_mac_mismatch) begin
            class_reason = REASON_ARP_MAC_MISMATCH;
          end else if (src_zero) begin
            class_mode = MODE_PROBE;
          end else begin
            class_mode = MODE_ADDRESS;
          end
        end
        CLASS_IPV4, CLASS_IPV6: begin
          class_mode = MODE_ADDRESS;
        end
        CLASS_ND: begin
          rate_class = RATE_ND;
          if (neighbor_solicit && src_zero && nd_learn) begin
            class_mode = MODE_DAD;
          end else if (neighbor_solicit && src_zero) begin
            class_mode = MODE_PROBE;
          end else begin
            class_mode = MODE_ADDRESS;
          end
        end
        CLASS_DHCP: begin
          if (dhcp_server) begin
            class_reason = REASON_DHCP_SERVER;
          end else begin
            rate_class = RATE_DHCP;
            if (chaddr_mismatch) begin
              class_reason = REASON_DHCP_CHADDR_MISMATCH;
            end else begin
              class_mode = MODE_CLIENT;
            end
          end
        end
        default: begin
          class_reason = REASON_NONE;
        end
      endcase
    end
  end

  assign rate_request = stage_classify && (rate_class != 3'b000);

  logic       classified_na;
  mode_e      classified_mode;
  logic [5:0] classified_reason;

  always_ff @(posedge clk) begin
    if (stage_classify) begin
      classified_mode <= class_mode;
      classified_reason <= class_reason;
      classified_na <= class_na;
    end
  end

  // Bucket decision
  mode_e      rated_mode;
  logic [5:0] rated_reason;
  logic       rated_na;
  logic [7:0] rated_tag;

  always_ff @(posedge clk) begin
    if (stage_rate) begin
      if (limited) begin
        rated_mode <= MODE_FIXED;
        rated_reason <= REASON_RATE_LIMIT;
      end else begin
        rated_mode <= classified_mode;
        rated_reason <= classified_reason;
      end
      rated_na <= classified_na;
      rated_tag <= tag;
    end
  end

  // Final reason
  logic [5:0] reason;
  logic       walk_ok;
  logic       drop;
  logic       punt;

  assign walk_ok = !walk_failed;

  always_comb begin
    case (rated_mode)
      MODE_ADDRESS: reason = address_hit ? REASON_BOUND : (key_hit ? REASON_ADDRESS_MISMATCH : REASON_NO_BINDING);
      MODE_PROBE: reason = key_hit ? REASON_PROBE : REASON_NO_BINDING;
      MODE_DAD: reason = key_hit ? REASON_PROBE : REASON_ND_PENDING;
      MODE_CLIENT: reason = walk_ok ? REASON_DHCP_CLIENT : REASON_DHCP_PUNT;
      MODE_SERVER: reason = walk_ok ? REASON_DHCP_SERVER_OK : REASON_DHCP_PUNT;
      default: reason = rated_reason;
    endcase
  end

  assign drop = |reason[5:4];
  assign punt = (reason == REASON_DHCP_PUNT);

  logic verdict_loaded;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      verdict_loaded <= 1'b0;
    end else begin
      verdict_loaded <= stage_final;
    end
    if (stage_final) begin
      verdict_data <= {drop, reason, punt, rated_tag};
      verdict_rate <= (reason == REASON_RATE_LIMIT);
    end
  end

  assign verdict_valid = verdict_loaded && !flush;

  // Table actions, held until the next header's final stage
  logic client_ok;
  logic server_ok;

  assign client_ok = (rated_mode == MODE_CLIENT) && walk_ok;
  assign server_ok = (rated_mode == MODE_SERVER) && walk_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      action_record <= 1'b0;
      action_retire <= 1'b0;
      action_ack <= 1'b0;
      action_nak <= 1'b0;
      action_dad <= 1'b0;
      action_na <= 1'b0;
    end else if (stage_final) begin
      action_record <= client_ok && (msg_type == DHCP_DISCOVER || msg_type == DHCP_REQUEST);
      action_retire <= client_ok && (msg_type == DHCP_DECLINE || msg_type == DHCP_RELEASE);
      action_ack <= server_ok && msg_type == DHCP_ACK;
      action_nak <= server_ok && msg_type == DHCP_NAK;
      action_dad <= (rated_mode == MODE_DAD);
      action_na <= rated_na;
    end
  end

endmodule
