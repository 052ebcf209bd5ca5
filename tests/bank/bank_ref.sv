// Reference model of one directory bank, written from "Ailanthus-DIR interface"
// (Directory behaviour, Pseudo-LRU), "Partition interfaces" and the bank pipeline of
// "Ailanthus-DIR specification". This package holds the pieces without timing: the directory
// contents, the lookup, completion and sweep decisions, and the pseudo-LRU.
// The testbench dir_bank_tb adds the slots, the interlock, the queues and the
// cycle of every output.

package bank_ref;
  import dir_pkg::*;

  localparam int NW = WAYS;
  localparam int NS = SETS;
  localparam int SW = SET_W;

  // states as stored (interface: I, S, E or POISON)
  localparam bit [1:0] MI = 2'd0;
  localparam bit [1:0] MS = 2'd1;
  localparam bit [1:0] ME = 2'd2;
  localparam bit [1:0] MP = 2'd3;

  // stored error of a way: none, one flipped bit (correctable), two (not)
  localparam bit [1:0] ERR_NONE = 2'd0;
  localparam bit [1:0] ERR_SINGLE = 2'd1;
  localparam bit [1:0] ERR_DOUBLE = 2'd2;

  typedef struct packed {
    bit [1:0] err;
    bit [TAG_W-1:0] tag;
    bit [HOSTS-1:0] sh;
    bit [1:0] st;
    bit pend;
  } mway_t;

  // operation kinds in the pipeline
  localparam bit [1:0] K_NONE = 2'd0;
  localparam bit [1:0] K_LOOKUP = 2'd1;
  localparam bit [1:0] K_CPL = 2'd2;
  localparam bit [1:0] K_SWEEP = 2'd3;

  typedef struct packed {
    bit [1:0] kind;
    bit [SET_FIELD_W-1:0] set;
    bank_op_t lk;
    cpl_rec_t cp;
    bit [31:0] id;
  } mop_t;

  // What a lookup did, for the directed tests' own checks
  typedef struct packed {
    bit [2:0] kind;
    bit [1:0] state;
    bit [7:0] way;        // way written (grant, defer), 255 if none
    bit [7:0] victim;     // victim chosen, 255 if none
    bit claimed;          // an allocation was sent
    bit [HOSTS-1:0] snoop;
  } outcome_t;

  // Pseudo-LRU, heap order: node n has children 2n and 2n+1, leaves are ways
  // 0 to NW-1 from the left, node n is tree bit n-1, 0 points left.
  function automatic bit [NW-2:0] plru_touch(bit [NW-2:0] tree, int way);
    int node;
    node = NW + way;
    while (node > 1) begin
      // point away from the touched way: a left child sets its parent to 1
      tree[node / 2 - 1] = (node % 2 == 0);
      node = node / 2;
    end
    return tree;
  endfunction

  function automatic bit subtree_has(int node, bit [NW-1:0] set_bits);
    int lo;
    int hi;
    lo = node;
    hi = node;
    while (lo < NW) begin
      lo = 2 * lo;
      hi = 2 * hi + 1;
    end
    for (int leaf = lo; leaf <= hi; leaf++) begin
      if (set_bits[leaf - NW]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Victim search: from the root follow each bit unless that side holds no
  // eligible way, then take the other side. -1 when no way is eligible.
  function automatic int plru_victim(bit [NW-2:0] tree, bit [NW-1:0] eligible);
    int node;
    if (eligible == '0) begin
      return -1;
    end
    node = 1;
    while (node < NW) begin
      if (tree[node - 1]) begin
        node = subtree_has(2 * node + 1, eligible) ? 2 * node + 1 : 2 * node;
      end else begin
        node = subtree_has(2 * node, eligible) ? 2 * node : 2 * node + 1;
      end
    end
    return node - NW;
  endfunction

  function automatic bit [HOSTS-1:0] host_bit(bit [3:0] host);
    return HOSTS'(1) << host;
  endfunction

  function automatic bit valid_state(bit [1:0] st);
    return st == MS || st == ME;
  endfunction

  function automatic string kind_name(bit [2:0] kind);
    case (kind)
      RES_GRANT: return "GRANT";
      RES_DEFER: return "DEFER";
      RES_COMPLETE: return "COMPLETE";
      RES_RETRY: return "RETRY";
      RES_ACK: return "ACK";
      RES_ERROR: return "ERROR";
      RES_CONFLICT_ACK: return "CONFLICT_ACK";
      default: return $sformatf("kind%0d", kind);
    endcase
  endfunction

endpackage
