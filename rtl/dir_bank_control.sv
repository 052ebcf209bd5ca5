// Operation control of the bank from B2 to B5. It carries each operation's
// fields down the pipeline, picks the free way and the victim in B3, decides the
// action in B4 and drives it to the way slices, and builds the result and the
// tracker allocation in B5. Operations enter at most every other cycle, so one
// register holds an operation through B2 and B3 and another through B4 and B5.

module dir_bank_control
  import dir_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic read_cycle,
  input  logic [HOSTS-1:0] live_hosts,

  // B1
  input  logic issue_lookup,
  input  logic issue_cpl,
  input  logic issue_sweep,
  input  logic issue_init,
  input  logic [SET_FIELD_W-1:0] issue_set,
  input  logic [BANK_OP_W-1:0] lookup_head,
  input  logic [CPL_W-1:0] cpl_head,

  // operations in flight
  output logic front_valid,
  output logic [SET_FIELD_W-1:0] front_set,
  output logic back_valid,
  output logic [SET_FIELD_W-1:0] back_set,
  output logic back_init,
  output logic back_sweep,

  // replacement word
  input  logic [31:0] repl_read,
  output logic [31:0] repl_write,
  output logic repl_change,

  // way slices in B3
  output logic [TAG_W-1:0] check_tag,
  output logic [HOSTS-1:0] check_host,
  input  logic [WAYS-1:0] way_free,
  input  logic [WAYS-1:0] way_eligible,

  // way slices in B4
  input  logic [WAYS-1:0] way_hit,
  input  logic [WAYS-1:0] way_alone,
  input  logic [WAYS-1:0][HOSTS-1:0] way_held,
  input  logic [WAYS-1:0] way_pending,
  input  logic [WAYS-1:0] way_shared,
  input  logic [WAYS-1:0] way_poison,
  input  logic [WAYS-1:0] way_uncorrectable,
  input  logic [WAYS-1:0] way_corrected,
  output logic [WAYS-1:0] way_target,
  output logic act_set,
  output logic act_tag,
  output logic act_add,
  output logic act_pend,
  output logic act_remove,
  output logic act_free,
  output logic act_install,
  output logic act_sweep,
  output logic act_clear,
  output logic [HOSTS-1:0] update_host,
  output logic [1:0] update_state,
  output logic [TAG_W-1:0] update_tag,

  // way slices in B5
  output logic inject_now,
  output logic inject_double_now,
  output logic [WAY_W-1:0] inject_way_now,
  input  logic [WAYS-1:0][TAG_W-1:0] way_tag,
  input  logic [WAYS-1:0][HOSTS-1:0] way_sharers,

  // tracker
  input  logic token_valid,
  input  logic [ID_W-1:0] token_id,
  output logic alloc_valid,
  output logic [ALLOC_W-1:0] alloc_data,

  // results
  output logic res_valid,
  output logic [BANK_RES_W-1:0] res_data,

  // error injection and reporting
  input  logic inject_arm,
  input  logic inject_double,
  input  logic [WAY_W-1:0] inject_way,
  output logic inject_done,
  output logic ecc_corrected,
  output logic ecc_fatal,
  output logic [SET_FIELD_W-1:0] ecc_fatal_set,
  output logic [WAY_W-1:0] ecc_fatal_way
);

  localparam int FIELD_W = 32 / DEPTH;

  typedef struct packed {
    logic lookup;
    logic cpl;
    logic sweep;
    logic init;
  } kind_t;

  typedef struct packed {
    logic [SET_FIELD_W-1:0] set;
    logic read;
    logic evict;
    logic conflict;
    logic bad;
    logic [1:0] req_state;
    logic [3:0] host;
    logic [15:0] tag;
    logic [ADDR_W-1:0] addr;
    logic link;
    logic [ROB_W-1:0] rob;
    logic [ID_W-1:0] bi_id;
    logic [WAY_W-1:0] way;
    logic victim;
  } stage_op_t;

  function automatic logic [WAYS-2:0] tree_of(input logic [31:0] word, input logic [1:0] depth);
    tree_of = word[WAYS-2:0];
    for (int d = 1; d < DEPTH; d++) begin
      if (depth == 2'(d)) begin
        tree_of = word[d * FIELD_W +: WAYS - 1];
      end
    end
  endfunction

  // B1 fields
  bank_op_t lookup;
  cpl_rec_t record;
  stage_op_t issued;

  assign lookup = bank_op_t'(lookup_head);
  assign record = cpl_rec_t'(cpl_head);

  always_comb begin
    issued = '0;
    issued.set = issue_set;
    if (issue_lookup) begin
      issued.set = SET_FIELD_W'(lookup.addr[SET_W-1:0]);
      issued.read = lookup.opcode == OP_READ && (lookup.req_state == ST_S || lookup.req_state == ST_E);
      issued.evict = lookup.opcode == OP_EVICT || lookup.opcode == OP_WRITEBACK;
      issued.conflict = lookup.opcode == OP_BICONFLICT;
      issued.bad = !(issued.read || issued.evict || issued.conflict);
      issued.req_state = lookup.req_state;
      issued.host = lookup.host;
      issued.tag = lookup.tag;
      issued.addr = lookup.addr;
      issued.link = lookup.link;
      issued.rob = lookup.rob;
    end
    if (issue_cpl) begin
      issued.set = record.set;
      issued.req_state = record.req_state;
      issued.host = record.host;
      issued.tag = record.tag;
      issued.link = record.link;
      issued.bi_id = record.bi_id;
      issued.way = record.way;
      issued.victim = record.kind == CPL_VICTIM;
    end
  end

  // B2 and B3 register
  kind_t front_kind;
  stage_op_t front;
  logic front_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_kind <= '0;
    end else if (read_cycle) begin
      front_kind <= '{lookup: issue_lookup, cpl: issue_cpl, sweep: issue_sweep, init: issue_init};
    end
  end

  dir_clock_gate u_front_gate (
    .clk(clk),
    .enable(read_cycle && (issue_lookup || issue_cpl || issue_sweep || issue_init)),
    .test_enable(scan_en),
    .gated_clk(front_clk)
  );

  always_ff @(posedge front_clk) begin
    front <= issued;
  end

  assign front_valid = front_kind != '0;
  assign front_set = front.set;

  // B2 replacement word, held through B3 and B4
  logic [31:0] repl_word;
  logic repl_clk;

  dir_clock_gate u_repl_gate (
    .clk(clk),
    .enable(!read_cycle && front_valid),
    .test_enable(scan_en),
    .gated_clk(repl_clk)
  );

  always_ff @(posedge repl_clk) begin
    repl_word <= repl_read;
  end

  // B3 first free way and victim
  logic [WAYS-1:0] first_free;
  logic seen;
  logic [WAYS-1:0] victim;
  logic victim_found;
  logic [WAYS-1:0] touched;
  logic [WAYS-2:0] touched_tree;
  logic [WAYS-2:0] back_tree;

  assign check_tag = front.addr[ADDR_W-1:ADDR_W-TAG_W];
  assign check_host = HOSTS'(1) << front.host;

  always_comb begin
    seen = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      first_free[w] = way_free[w] && !seen;
      seen = seen || way_free[w];
    end
  end

  dir_bank_plru u_plru (
    .search_tree(tree_of(repl_word, front.set[9:8])),
    .eligible(way_eligible),
    .victim(victim),
    .found(victim_found),
    .touch_tree(back_tree),
    .touched(touched),
    .updated(touched_tree)
  );

  // B4 and B5 register
  kind_t back_kind;
  stage_op_t back;
  logic [WAYS-1:0] back_first_free;
  logic back_free_found;
  logic [WAYS-1:0] back_victim;
  logic back_victim_found;
  logic back_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      back_kind <= '0;
    end else if (read_cycle) begin
      back_kind <= front_kind;
    end
  end

  dir_clock_gate u_back_gate (
    .clk(clk),
    .enable(read_cycle && front_valid),
    .test_enable(scan_en),
    .gated_clk(back_clk)
  );

  always_ff @(posedge back_clk) begin
    back <= front;
    back_first_free <= first_free;
    back_free_found <= way_free != '0;
    back_victim <= victim;
    back_victim_found <= victim_found;
  end

  assign back_valid = back_kind != '0;
  assign back_set = back.set;
  assign back_init = back_kind.init;
  assign back_sweep = back_kind.sweep;

  // B4 set summary
  logic [WAYS-1:0] back_cpl_way;
  logic any_hit;
  logic hit_pending;
  logic hit_alone;
  logic hit_shared;
  logic any_uncorrectable;
  logic cpl_poison;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      back_cpl_way[w] = back.way == WAY_W'(w);
    end
  end

  assign any_hit = way_hit != '0;
  assign hit_pending = (way_hit & way_pending) != '0;
  assign hit_alone = (way_hit & way_alone) != '0;
  assign hit_shared = (way_hit & way_shared) != '0;
  assign any_uncorrectable = way_uncorrectable != '0;
  assign cpl_poison = (back_cpl_way & way_poison) != '0;

  // B4 sharers of the hit way, snooped on a DEFER
  logic [HOSTS-1:0] hit_sharers;

  always_comb begin
    hit_sharers = '0;
    for (int w = 0; w < WAYS; w++) begin
      hit_sharers = hit_sharers | (way_held[w] & {HOSTS{way_hit[w]}});
    end
  end

  // B4 lookup decision
  logic token_held;
  logic [ID_W-1:0] token;
  logic lookup_go;
  logic reading;
  logic hit_open;
  logic conflicting;
  logic grant_own;
  logic grant_add;
  logic defer;
  logic allocate;
  logic evict_victim;
  logic remove;
  logic claim;
  logic grant;
  logic lookup_error;

  assign lookup_go = back_kind.lookup && !any_uncorrectable;
  assign reading = lookup_go && back.read;
  assign hit_open = reading && any_hit && !hit_pending;
  assign conflicting = !hit_alone && !(hit_shared && back.req_state == ST_S);
  assign grant_own = hit_open && hit_alone;
  assign grant_add = hit_open && !hit_alone && !conflicting;
  assign defer = hit_open && conflicting && token_held;
  assign allocate = reading && !any_hit && back_free_found;
  assign evict_victim = reading && !any_hit && !back_free_found && back_victim_found && token_held;
  assign remove = lookup_go && back.evict && any_hit;
  assign claim = defer || evict_victim;
  assign grant = grant_own || grant_add || allocate;
  assign lookup_error = back_kind.lookup && (any_uncorrectable || back.bad);

  // B4 completion decision
  logic cpl_free;
  logic cpl_install;

  assign cpl_free = back_kind.cpl && (back.victim || cpl_poison);
  assign cpl_install = back_kind.cpl && !back.victim && !cpl_poison;

  // B4 action to the way slices
  always_comb begin
    way_target = '0;
    if (grant_own || grant_add || defer || remove) begin
      way_target = way_hit;
    end
    if (allocate) begin
      way_target = back_first_free;
    end
    if (evict_victim) begin
      way_target = back_victim;
    end
    if (back_kind.cpl) begin
      way_target = back_cpl_way;
    end
  end

  assign act_set = grant_own || allocate;
  assign act_tag = allocate;
  assign act_add = grant_add;
  assign act_pend = claim;
  assign act_remove = remove;
  assign act_free = cpl_free;
  assign act_install = cpl_install;
  assign act_sweep = back_kind.sweep;
  assign act_clear = back_kind.init;
  assign update_host = HOSTS'(1) << back.host;
  assign update_state = back.req_state;
  assign update_tag = back.addr[ADDR_W-1:ADDR_W-TAG_W];

  // B4 pseudo-LRU touch on a grant
  logic [31:0] repl_next;

  assign back_tree = tree_of(repl_word, back.set[9:8]);
  assign touched = way_target & {WAYS{grant}};

  always_comb begin
    repl_next = repl_word;
    for (int d = 0; d < DEPTH; d++) begin
      if (back.set[9:8] == 2'(d)) begin
        repl_next[d * FIELD_W +: WAYS - 1] = touched_tree;
      end
    end
    if (back_kind.init) begin
      repl_next = '0;
    end
  end

  // B4 result
  logic [2:0] res_kind;
  logic [1:0] res_state;
  logic [ID_W-1:0] res_bi_id;
  logic silent;

  always_comb begin
    res_kind = RES_RETRY;
    if (grant) begin
      res_kind = RES_GRANT;
    end
    if (defer) begin
      res_kind = RES_DEFER;
    end
    if (back_kind.lookup && back.evict) begin
      res_kind = RES_ACK;
    end
    if (back_kind.lookup && back.conflict) begin
      res_kind = RES_CONFLICT_ACK;
    end
    if (lookup_error) begin
      res_kind = RES_ERROR;
    end
    if (back_kind.cpl) begin
      res_kind = cpl_poison ? RES_ERROR : RES_COMPLETE;
    end
  end

  assign res_state = grant || defer || cpl_install ? back.req_state : ST_I;
  assign res_bi_id = back_kind.cpl ? back.bi_id : (defer ? token : '0);
  assign silent = back_kind.cpl && (back.victim || !live_hosts[back.host]);

  // B4 error summary and injection
  logic work;
  logic [WAY_W-1:0] lowest_uncorrectable;
  logic inject_taken;
  logic inject_apply;

  assign work = back_kind.lookup || back_kind.cpl || back_kind.sweep;

  always_comb begin
    lowest_uncorrectable = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_uncorrectable[w]) begin
        lowest_uncorrectable = WAY_W'(w);
      end
    end
  end

  assign inject_apply = !read_cycle && work && inject_arm && !inject_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_taken <= 1'b0;
    end else if (!inject_arm) begin
      inject_taken <= 1'b0;
    end else if (inject_apply) begin
      inject_taken <= 1'b1;
    end
  end

  // token
  logic claiming;

  assign claiming = !read_cycle && claim;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_held <= 1'b0;
    end else begin
      token_held <= (token_held && !claiming) || token_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid) begin
      token <= token_id;
    end
  end

  // B5 register, held through the write slot
  logic [WAYS-1:0] final_target;
  logic [2:0] final_kind;
  logic [1:0] final_state;
  logic [ID_W-1:0] final_bi_id;
  logic final_silent;
  logic final_claim;
  logic final_victim;
  logic [HOSTS-1:0] final_snoop;
  logic final_corrected;
  logic final_fatal;
  logic [WAY_W-1:0] final_fatal_way;
  logic final_clk;

  dir_clock_gate u_final_gate (
    .clk(clk),
    .enable(!read_cycle && back_valid),
    .test_enable(scan_en),
    .gated_clk(final_clk)
  );

  always_ff @(posedge final_clk) begin
    final_target <= way_target;
    final_kind <= res_kind;
    final_state <= res_state;
    final_bi_id <= res_bi_id;
    final_silent <= silent;
    final_claim <= claim;
    final_victim <= evict_victim;
    final_snoop <= hit_sharers & ~update_host;
    final_corrected <= work && way_corrected != '0;
    final_fatal <= work && any_uncorrectable;
    final_fatal_way <= lowest_uncorrectable;
    inject_now <= inject_apply;
    inject_double_now <= inject_double;
    inject_way_now <= inject_way;
    repl_write <= repl_next;
    // The replacement word changes only where a grant touches the target's path,
    // and at initialization.
    repl_change <= grant || back_kind.init;
  end

  // B5 entry of the target way
  logic [TAG_W-1:0] chosen_tag;
  logic [HOSTS-1:0] chosen_sharers;
  logic [WAY_W-1:0] chosen_way;

  always_comb begin
    chosen_tag = '0;
    chosen_sharers = '0;
    chosen_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_tag = chosen_tag | (way_tag[w] & {TAG_W{final_target[w]}});
      chosen_sharers = chosen_sharers | (way_sharers[w] & {HOSTS{final_target[w]}});
      chosen_way = chosen_way | (WAY_W'(w) & {WAY_W{final_target[w]}});
    end
  end

  // B5 result and allocation
  bank_res_t result;
  alloc_t alloc;
  logic [ADDR_W-1:0] stored_line;

  assign stored_line = {chosen_tag, back.set[7:0]};

  always_comb begin
    result = '0;
    result.word.addr = back_kind.cpl ? stored_line : back.addr;
    result.word.tag = back.tag;
    result.word.host = back.host;
    result.word.state = final_state;
    result.word.kind = final_kind;
    result.word.bi_id = 12'(final_bi_id);
    result.link = back.link;
    result.rob = back_kind.cpl ? '0 : back.rob;
    result.ordered = back_kind.lookup;
    result.silent = final_silent;
  end

  // The token register still holds the claimed token here, because the tracker
  // sends the next one only after it has seen this allocation.
  always_comb begin
    alloc = '0;
    alloc.rec.bi_id = token;
    alloc.rec.set = back.set;
    alloc.rec.way = chosen_way;
    alloc.rec.host = back.host;
    alloc.rec.req_state = back.req_state;
    alloc.rec.link = back.link;
    alloc.rec.kind = final_victim ? CPL_VICTIM : CPL_DEFERRED;
    alloc.rec.tag = back.tag;
    alloc.snoop_mask = final_victim ? chosen_sharers : final_snoop;
    alloc.snoop_op = final_victim || back.req_state == ST_E ? SNP_INV : SNP_DATA;
    alloc.addr = final_victim ? stored_line : back.addr;
  end

  // output registers
  logic res_clk;
  logic alloc_clk;
  logic fatal_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      alloc_valid <= 1'b0;
      ecc_corrected <= 1'b0;
      ecc_fatal <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      res_valid <= read_cycle && (back_kind.lookup || back_kind.cpl);
      alloc_valid <= read_cycle && back_valid && final_claim;
      ecc_corrected <= read_cycle && back_valid && final_corrected;
      ecc_fatal <= read_cycle && back_valid && final_fatal;
      inject_done <= read_cycle && back_valid && inject_now;
    end
  end

  dir_clock_gate u_res_gate (
    .clk(clk),
    .enable(read_cycle && (back_kind.lookup || back_kind.cpl)),
    .test_enable(scan_en),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_data <= result;
  end

  dir_clock_gate u_alloc_gate (
    .clk(clk),
    .enable(read_cycle && back_valid && final_claim),
    .test_enable(scan_en),
    .gated_clk(alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_data <= alloc;
  end

  dir_clock_gate u_fatal_gate (
    .clk(clk),
    .enable(read_cycle && back_valid && final_fatal),
    .test_enable(scan_en),
    .gated_clk(fatal_clk)
  );

  always_ff @(posedge fatal_clk) begin
    ecc_fatal_set <= back.set;
    ecc_fatal_way <= final_fatal_way;
  end

  // invariants
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n) === 1'b1 && !read_cycle && back_kind.lookup |-> $onehot0(way_hit));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n) === 1'b1 && claiming |-> token_held);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) $past(rst_n) === 1'b1 && token_valid |-> !token_held || claiming);

endmodule
