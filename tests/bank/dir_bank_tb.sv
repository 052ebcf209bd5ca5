// Bank-level testbench of dir_bank. The bench is the hub and the tracker of
// one bank: it sends lookups and completions under their credits, hands out
// BI-ID tokens, answers allocations with completions, drives the live hosts,
// the sweep and error injection, and checks every output of the bank in every
// cycle against a reference model written from "Partition interfaces",
// "Ailanthus-DIR interface" and the bank pipeline of "Ailanthus-DIR specification".
//
// Cycle n is the clock period that ends at rising edge n. The bench drives its
// inputs and reads the bank's outputs at the falling edge inside each cycle.
//
// Timing taken from the documents:
//  - every partition port is registered inside the partition; a lookup or a
//    completion sent in cycle n is a B1 candidate from cycle n + 1
//    (specification, Latency: B0 at edge 2, B1 decision at edge 3);
//  - the bank registers rst_n once more and resets synchronously, and toggles
//    a slot flop every cycle from reset: with rst_n released in cycle R, cycle
//    R + 1 is the first out of reset and has slot 0; read slots are the cycles
//    whose slot equals phase_odd (Partition interfaces, Reset and static inputs; specification:
//    banks with phase_odd 0 read in even cycles);
//  - an operation decided in B1 in read slot c is in B4 in cycle c + 3 and
//    its result and allocation leave B5 in cycle c + 5 (specification, Latency: B1 at
//    edge 3, B5 at edge 7, hub register at edge 8); the next operation on the
//    set reads at c + 6 at the earliest: B1 holds a set that one of the last
//    two read slots read;
//  - op_credit and cpl_credit pulse in the cycle after the operation left B1;
//  - sweep_step pulses in the cycle after the write-back edge (c + 6);
//  - a sweep turn is one slot pair in three, at a fixed rotation; the bench
//    learns the rotation from the first step after reset, with the bank idle;
//  - priority in B1: held sweep step, sweep turn, completion, lookup; a held
//    candidate does not stop a lower one whose set is free.
// Outputs whose cycle the documents leave open (ecc_corrected, ecc_fatal,
// inject_done) are matched to their operation within c + 4 to c + 6.
//
// Inputs whose registered value and direct value could differ in the cycle in
// which the bank uses them are changed only where both agree: live_hosts and
// inject_arm in read slots (used in B4, a write slot), sweep_run and tokens in
// write slots (used in B1, a read slot, and in B4 two cycles later).

module dir_bank_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import dir_pkg::*;
  import bank_ref::*;

  // ------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic phase_odd;
  logic [HOSTS-1:0] live_hosts;
  logic op_valid;
  logic [BANK_OP_W-1:0] op_data;
  logic op_credit;
  logic cpl_valid;
  logic [CPL_W-1:0] cpl_data;
  logic cpl_credit;
  logic token_valid;
  logic [ID_W-1:0] token_id;
  logic alloc_valid;
  logic [ALLOC_W-1:0] alloc_data;
  logic sweep_run;
  logic sweep_step;
  logic res_valid;
  logic [BANK_RES_W-1:0] res_data;
  logic inject_arm;
  logic inject_double;
  logic [WAY_W-1:0] inject_way;
  logic inject_done;
  logic ecc_corrected;
  logic ecc_fatal;
  logic [SET_FIELD_W-1:0] ecc_fatal_set;
  logic [WAY_W-1:0] ecc_fatal_way;
  logic ready;

  dir_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phase_odd(phase_odd),
    .live_hosts(live_hosts),
    .op_valid(op_valid),
    .op_data(op_data),
    .op_credit(op_credit),
    .cpl_valid(cpl_valid),
    .cpl_data(cpl_data),
    .cpl_credit(cpl_credit),
    .token_valid(token_valid),
    .token_id(token_id),
    .alloc_valid(alloc_valid),
    .alloc_data(alloc_data),
    .sweep_run(sweep_run),
    .sweep_step(sweep_step),
    .res_valid(res_valid),
    .res_data(res_data),
    .inject_arm(inject_arm),
    .inject_double(inject_double),
    .inject_way(inject_way),
    .inject_done(inject_done),
    .ecc_corrected(ecc_corrected),
    .ecc_fatal(ecc_fatal),
    .ecc_fatal_set(ecc_fatal_set),
    .ecc_fatal_way(ecc_fatal_way),
    .ready(ready)
  );

  // ------------------------------------------------------------------
  // Run settings, random numbers, failure
  // ------------------------------------------------------------------
  string test_name;
  int seed;
  int phase_sel;
  real period_ns = 0.8333;
  int watchdog;
  bit debug;
  int cyc;
  bit started = 1'b0;
  bit finished;
  bit [63:0] rng;

  function automatic bit [31:0] rand32();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[47:16];
  endfunction

  function automatic int rnd(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rand32() % 100) < percent;
  endfunction

  function automatic bit [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cyc);
    $error("%s", message);
    $finish;
  endfunction

  // A fault of the bench itself, not of the bank
  function automatic void bench_bug(string message);
    fail({"bench: ", message});
  endfunction

  // ------------------------------------------------------------------
  // Reset and slots
  // ------------------------------------------------------------------
  bit rst_req;          // the test asks for reset
  bit rel_valid;        // rst_n has been released
  int rel;              // first cycle out of reset
  int rst_fall;         // cycle in which rst_n fell
  bit ready_seen;
  int ready_cycle;

  function automatic bit out_of_reset(int n);
    return rel_valid && n >= rel;
  endfunction

  function automatic bit is_read(int n);
    return out_of_reset(n) && ((n - rel) % 2 == phase_sel);
  endfunction

  function automatic bit is_write(int n);
    return out_of_reset(n) && ((n - rel) % 2 != phase_sel);
  endfunction

  // input history of the last 32 cycles
  bit [HOSTS-1:0] live_h [32];
  bit arm_h [32];
  bit armdbl_h [32];
  bit [WAY_W-1:0] armway_h [32];
  bit sweep_h [32];

  // ------------------------------------------------------------------
  // Model state
  // ------------------------------------------------------------------
  mway_t dirm [NS][NW];
  bit [NW-2:0] tree [NS];

  typedef struct packed {
    bank_op_t op;
    bit [31:0] avail;
    bit [31:0] id;
  } lkq_t;

  typedef struct packed {
    cpl_rec_t rec;
    bit [31:0] avail;
  } cpq_t;

  lkq_t lkq [$];
  cpq_t cpq [$];
  mop_t inflight [int];
  int last_issue;

  bit tok_held;
  bit [ID_W-1:0] tok_id;
  int tok_pend_t;
  bit [ID_W-1:0] tok_pend_id;
  bit inj_taken;

  int sw_ptr;
  bit sw_known;
  int sw_c0;
  bit sw_held;
  int sw_learn_start;

  // Expectations
  typedef struct packed {
    bank_res_t d;
    bit silent_only;
    bit [31:0] id;
  } eres_t;

  typedef struct packed {
    alloc_t d;
    bit victim;
  } ealloc_t;

  typedef struct packed {
    bit [31:0] lo;
    bit [31:0] hi;
    bit [SET_FIELD_W-1:0] set;
    bit [WAY_W-1:0] way;
  } ev_t;

  eres_t exp_res [int];
  ealloc_t exp_alloc [int];
  bit exp_opc [int];
  bit exp_cplc [int];
  bit exp_step [int];
  ev_t ev_corr [$];
  ev_t ev_fatal [$];
  ev_t ev_inj [$];
  outcome_t outcome [int];

  // Statistics
  int n_kind [8];
  int n_alloc;
  int n_victim;
  int n_silent;
  int n_corr;
  int n_fatal;
  int n_inject;
  int n_steps;
  int n_held_steps;
  int n_lookups;
  int n_cpls;
  int way_hit_grant [NW];
  int way_defer [NW];
  int way_victim [NW];
  int way_alloc [NW];
  int way_corr [NW];
  int way_fatal [NW];
  int n_cpl_error;
  int n_blocked;

  // ------------------------------------------------------------------
  // Driver state (the bench as hub and tracker)
  // ------------------------------------------------------------------
  typedef struct packed {
    bank_op_t op;
    bit [31:0] id;
  } txop_t;

  typedef struct packed {
    cpl_rec_t rec;
    bit [31:0] due;
  } txcpl_t;

  txop_t tx_ops [$];
  txcpl_t cpl_tx [$];
  alloc_t held [$];
  int op_cred;
  int cpl_cred;
  int op_gap_min;
  int op_gap_max;
  int next_op_ok;
  bit cpl_auto;
  int cpl_dmin;
  int cpl_dmax;
  bit tok_auto;
  bit tok_force;
  bit tok_out;
  int tok_due;
  int tok_dmin;
  int tok_dmax;
  bit [ID_W-1:0] next_tok;
  bit [HOSTS-1:0] live_req;
  bit arm_req;
  bit arm_dbl_req;
  bit [WAY_W-1:0] arm_way_req;
  bit arm_hold;
  bit sweep_req;
  int next_id;
  int n_done_seen;
  bit [31:0] last_sent_id;
  int tok_sent;
  int last_op_issue;
  int n_swept_empty;
  bit quiet_set [NS];

  // ------------------------------------------------------------------
  // Printing
  // ------------------------------------------------------------------
  function automatic string res_str(bank_res_t r);
    return $sformatf("{%s state %0d bi_id %0h addr %0h tag %0h host %0d link %0d rob %0d ordered %0d silent %0d rsvd %0h}",
                     kind_name(r.word.kind), r.word.state, r.word.bi_id, r.word.addr, r.word.tag, r.word.host,
                     r.link, r.rob, r.ordered, r.silent, r.word.reserved);
  endfunction

  function automatic string alloc_str(alloc_t a);
    return $sformatf("{bi_id %0h set %0h way %0d host %0d state %0d link %0d kind %0d tag %0h snoop %04h op %0d addr %0h}",
                     a.rec.bi_id, a.rec.set, a.rec.way, a.rec.host, a.rec.req_state, a.rec.link, a.rec.kind,
                     a.rec.tag, a.snoop_mask, a.snoop_op, a.addr);
  endfunction

  // ------------------------------------------------------------------
  // Model: reset
  // ------------------------------------------------------------------
  function automatic void model_reset();
    lkq.delete();
    cpq.delete();
    inflight.delete();
    exp_res.delete();
    exp_alloc.delete();
    exp_opc.delete();
    exp_cplc.delete();
    exp_step.delete();
    ev_corr.delete();
    ev_fatal.delete();
    ev_inj.delete();
    last_issue = -100;
    last_op_issue = -100;
    tok_held = 1'b0;
    tok_id = '0;
    tok_pend_t = -1;
    inj_taken = 1'b0;
    sw_ptr = 0;
    sw_known = 1'b0;
    sw_c0 = 0;
    sw_held = 1'b0;
    sw_learn_start = -1;
    // The initialization writes invalid entries with correct check bits, and the
    // pseudo-LRU bits are 0 after reset.
    for (int s = 0; s < NS; s++) begin
      tree[s] = '0;
      for (int w = 0; w < NW; w++) begin
        dirm[s][w] = '0;
      end
    end
    // the hub's and the tracker's side
    tx_ops.delete();
    cpl_tx.delete();
    held.delete();
    op_cred = BANK_CREDITS;
    cpl_cred = BANK_CPL_CREDITS;
    tok_out = 1'b0;
    tok_force = 1'b0;
    arm_req = 1'b0;
    sweep_req = 1'b0;
    ready_seen = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Model: B1 issue in a read slot
  // ------------------------------------------------------------------
  function automatic bit set_busy(int c, bit [SET_FIELD_W-1:0] set);
    mop_t o;
    // no read of a missing key: Verilator would create it
    if (inflight.exists(c - 2)) begin
      o = inflight[c - 2];
      if (o.set[7:0] == set[7:0]) begin
        return 1'b1;
      end
    end
    if (inflight.exists(c - 4)) begin
      o = inflight[c - 4];
      if (o.set[7:0] == set[7:0]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void do_b1(int c);
    bit run;
    bit turn;
    bit due;
    mop_t o;
    bit [SET_FIELD_W-1:0] sweep_set;

    if (inflight.exists(c - 10)) begin
      inflight.delete(c - 10);
    end
    run = (c == rel) ? 1'b0 : sweep_h[(c - 1) % 32];
    sweep_set = SET_FIELD_W'(sw_ptr);
    due = 1'b0;
    if (!sw_known) begin
      if (run && sw_learn_start < 0) begin
        sw_learn_start = c;
      end
      if (sw_learn_start >= 0 && (lkq.size() != 0 || cpq.size() != 0)) begin
        bench_bug("operations offered while the sweep rotation is being learned");
      end
    end else begin
      turn = (((c - sw_c0) / 2) % 3) == 0;
      due = sw_held || (run && turn);
    end

    if (due && !set_busy(c, sweep_set)) begin
      o = '0;
      o.kind = K_SWEEP;
      o.set = sweep_set;
      inflight[c] = o;
      last_issue = c;
      if (sw_held) begin
        n_held_steps++;
      end
      sw_held = 1'b0;
      sw_ptr = (sw_ptr + 1) % NS;
      exp_step[c + 6] = 1'b1;
      return;
    end
    sw_held = due;   // due here means held by the interlock

    if (cpq.size() != 0 && int'(cpq[0].avail) <= c) begin
      if (!set_busy(c, cpq[0].rec.set)) begin
        o = '0;
        o.kind = K_CPL;
        o.set = cpq[0].rec.set;
        o.cp = cpq[0].rec;
        inflight[c] = o;
        last_issue = c;
        last_op_issue = c;
        void'(cpq.pop_front());
        exp_cplc[c + 1] = 1'b1;
        return;
      end
      n_blocked++;
    end

    if (lkq.size() != 0 && int'(lkq[0].avail) <= c) begin
      if (!set_busy(c, SET_FIELD_W'(lkq[0].op.addr[SW-1:0]))) begin
        o = '0;
        o.kind = K_LOOKUP;
        o.set = SET_FIELD_W'(lkq[0].op.addr[SW-1:0]);
        o.lk = lkq[0].op;
        o.id = lkq[0].id;
        inflight[c] = o;
        last_issue = c;
        last_op_issue = c;
        void'(lkq.pop_front());
        exp_opc[c + 1] = 1'b1;
        return;
      end
      n_blocked++;
    end
  endfunction

  // ------------------------------------------------------------------
  // Model: B4 decisions
  // ------------------------------------------------------------------
  function automatic int lowest(bit [NW-1:0] v);
    for (int w = 0; w < NW; w++) begin
      if (v[w]) begin
        return w;
      end
    end
    return -1;
  endfunction

  function automatic void lookup_b4(mop_t o, int b, int s, bit [NW-1:0] unc, bit [HOSTS-1:0] live);
    bank_op_t op;
    bank_res_t r;
    outcome_t oc;
    alloc_t a;
    bit [HOSTS-1:0] hb;
    bit [TAG_W-1:0] tag;
    bit is_read_op;
    bit is_evict;
    bit is_conflict;
    int hitw;
    int freew;
    int v;
    bit [NW-1:0] elig;
    mway_t e;

    op = o.lk;
    hb = host_bit(op.host);
    tag = op.addr[ADDR_W-1:ADDR_W-TAG_W];
    is_read_op = op.opcode == OP_READ && (op.req_state == ST_S || op.req_state == ST_E);
    is_evict = op.opcode == OP_EVICT || op.opcode == OP_WRITEBACK;
    is_conflict = op.opcode == OP_BICONFLICT;

    r = '0;
    r.word.addr = op.addr;
    r.word.tag = op.tag;
    r.word.host = op.host;
    r.word.kind = RES_RETRY;
    r.link = op.link;
    r.rob = op.rob;
    r.ordered = 1'b1;
    oc = '0;
    oc.way = 8'd255;
    oc.victim = 8'd255;

    hitw = -1;
    for (int w = 0; w < NW; w++) begin
      if (!unc[w] && valid_state(dirm[s][w].st) && dirm[s][w].tag == tag) begin
        if (hitw >= 0) begin
          bench_bug($sformatf("model holds line %0h in two ways", op.addr));
        end
        hitw = w;
      end
    end

    if (unc != '0 || !(is_read_op || is_evict || is_conflict)) begin
      r.word.kind = RES_ERROR;
    end else if (is_conflict) begin
      r.word.kind = RES_CONFLICT_ACK;
    end else if (is_evict) begin
      r.word.kind = RES_ACK;
      if (hitw >= 0) begin
        dirm[s][hitw].sh = dirm[s][hitw].sh & ~hb;
        if (dirm[s][hitw].sh == '0 && !dirm[s][hitw].pend) begin
          dirm[s][hitw].st = MI;
        end
        oc.way = 8'(hitw);
      end
    end else if (hitw >= 0) begin
      e = dirm[s][hitw];
      oc.way = 8'(hitw);
      if (e.pend) begin
        r.word.kind = RES_RETRY;
      end else if ((e.sh & ~hb) == '0) begin
        dirm[s][hitw].st = op.req_state;
        dirm[s][hitw].sh = hb;
        r.word.kind = RES_GRANT;
        r.word.state = op.req_state;
        tree[s] = plru_touch(tree[s], hitw);
        way_hit_grant[hitw]++;
      end else if (e.st == MS && op.req_state == ST_S) begin
        dirm[s][hitw].sh = e.sh | hb;
        dirm[s][hitw].st = MS;
        r.word.kind = RES_GRANT;
        r.word.state = ST_S;
        tree[s] = plru_touch(tree[s], hitw);
        way_hit_grant[hitw]++;
      end else if (tok_held) begin
        dirm[s][hitw].pend = 1'b1;
        r.word.kind = RES_DEFER;
        r.word.state = op.req_state;
        r.word.bi_id = 12'(tok_id);
        a = '0;
        a.rec.bi_id = tok_id;
        a.rec.set = SET_FIELD_W'(s);
        a.rec.way = WAY_W'(hitw);
        a.rec.host = op.host;
        a.rec.req_state = op.req_state;
        a.rec.link = op.link;
        a.rec.kind = CPL_DEFERRED;
        a.rec.tag = op.tag;
        a.snoop_mask = e.sh & ~hb;
        a.snoop_op = op.req_state == ST_E ? SNP_INV : SNP_DATA;
        a.addr = op.addr;
        exp_alloc[b + 2] = '{d: a, victim: 1'b0};
        tok_held = 1'b0;
        oc.claimed = 1'b1;
        oc.snoop = a.snoop_mask;
        way_defer[hitw]++;
        n_alloc++;
      end else begin
        r.word.kind = RES_RETRY;
      end
    end else begin
      freew = -1;
      for (int w = NW - 1; w >= 0; w--) begin
        if (!unc[w] && dirm[s][w].st == MI && !dirm[s][w].pend) begin
          freew = w;
        end
      end
      if (freew >= 0) begin
        dirm[s][freew].tag = tag;
        dirm[s][freew].st = op.req_state;
        dirm[s][freew].sh = hb;
        dirm[s][freew].pend = 1'b0;
        r.word.kind = RES_GRANT;
        r.word.state = op.req_state;
        tree[s] = plru_touch(tree[s], freew);
        oc.way = 8'(freew);
        way_alloc[freew]++;
      end else begin
        elig = '0;
        for (int w = 0; w < NW; w++) begin
          elig[w] = !unc[w] && valid_state(dirm[s][w].st) && !dirm[s][w].pend;
        end
        v = plru_victim(tree[s], elig);
        if (v >= 0 && tok_held) begin
          e = dirm[s][v];
          dirm[s][v].pend = 1'b1;
          a = '0;
          a.rec.bi_id = tok_id;
          a.rec.set = SET_FIELD_W'(s);
          a.rec.way = WAY_W'(v);
          a.rec.link = op.link;
          a.rec.kind = CPL_VICTIM;
          a.snoop_mask = e.sh;
          a.snoop_op = SNP_INV;
          a.addr = ADDR_W'({e.tag, 8'(s)});
          exp_alloc[b + 2] = '{d: a, victim: 1'b1};
          tok_held = 1'b0;
          oc.claimed = 1'b1;
          oc.victim = 8'(v);
          oc.snoop = a.snoop_mask;
          way_victim[v]++;
          n_alloc++;
          n_victim++;
        end
        r.word.kind = RES_RETRY;
      end
    end

    oc.kind = r.word.kind;
    oc.state = r.word.state;
    outcome[o.id] = oc;
    if (debug) begin
      $display("DEBUG %0d lookup %0d op %0d st %0d host %0d set %0h tag %0h -> %s way %0d victim %0d token %0d",
               b, o.id, op.opcode, op.req_state, op.host, s, tag, kind_name(r.word.kind), oc.way, oc.victim, tok_held);
    end
    n_kind[r.word.kind]++;
    n_lookups++;
    exp_res[b + 2] = '{d: r, silent_only: 1'b0, id: o.id};
  endfunction

  // returns the way that a completion freed, -1 if none
  function automatic int cpl_b4(mop_t o, int b, int s, bit [NW-1:0] unc, bit [HOSTS-1:0] live);
    cpl_rec_t rec;
    bank_res_t r;
    int w;
    bit poisoned;
    bit [HOSTS-1:0] hb;
    bit [HOSTS-1:0] granted;
    bit [HOSTS-1:0] installed;
    int freed;

    rec = o.cp;
    w = int'(rec.way);
    hb = host_bit(rec.host);
    poisoned = unc[w] || dirm[s][w].st == MP;
    freed = -1;
    r = '0;
    r.word.addr = ADDR_W'({dirm[s][w].tag, 8'(s)});
    r.word.tag = rec.tag;
    r.word.host = rec.host;
    r.word.bi_id = 12'(rec.bi_id);
    r.link = rec.link;
    r.ordered = 1'b0;
    if (rec.kind == CPL_VICTIM || poisoned) begin
      dirm[s][w].st = MI;
      dirm[s][w].sh = '0;
      dirm[s][w].pend = 1'b0;
      freed = w;
      r.word.kind = RES_ERROR;
      if (rec.kind != CPL_VICTIM) begin
        n_cpl_error++;
      end
    end else begin
      granted = rec.req_state == ST_E ? hb : (dirm[s][w].sh | hb);
      installed = granted & live;
      dirm[s][w].sh = installed;
      dirm[s][w].st = installed == '0 ? MI : rec.req_state;
      dirm[s][w].pend = 1'b0;
      r.word.kind = RES_COMPLETE;
      r.word.state = rec.req_state;
    end
    r.silent = rec.kind == CPL_VICTIM || !live[rec.host];
    if (r.silent) begin
      n_silent++;
    end
    n_cpls++;
    exp_res[b + 2] = '{d: r, silent_only: r.silent, id: 32'hFFFFFFFF};
    if (debug) begin
      $display("DEBUG %0d completion bi_id %0h set %0h way %0d kind %0d host %0d -> %s silent %0d sharers %04h state %0d",
               b, rec.bi_id, s, w, rec.kind, rec.host, kind_name(r.word.kind), r.silent, dirm[s][w].sh, dirm[s][w].st);
    end
    return freed;
  endfunction

  function automatic void sweep_b4(int s, bit [HOSTS-1:0] live);
    for (int w = 0; w < NW; w++) begin
      if (dirm[s][w].st != MP) begin
        dirm[s][w].sh = dirm[s][w].sh & live;
        if (dirm[s][w].sh == '0 && !dirm[s][w].pend && valid_state(dirm[s][w].st)) begin
          // A vector that the sweep empties on a line that is not pending: the
          // documents give state I for an EVICT and a completion that empty a
          // vector; the sweep is read the same way.
          dirm[s][w].st = MI;
          n_swept_empty++;
        end
      end
    end
    n_steps++;
  endfunction

  function automatic bit do_b4(int b, bit armreg, bit retro);
    mop_t o;
    int s;
    bit [NW-1:0] unc;
    bit [NW-1:0] corr;
    bit [HOSTS-1:0] live;
    int freed;
    int iw;
    ev_t ev;

    if (!inflight.exists(b - 3)) begin
      return 1'b0;
    end
    o = inflight[b - 3];
    s = int'(o.set[SW-1:0]);
    live = live_h[(b - 1) % 32];
    if (tok_pend_t >= 0 && tok_pend_t <= b - 2) begin
      tok_held = 1'b1;
      tok_id = tok_pend_id;
      tok_pend_t = -1;
    end

    // read of the whole set: correct single errors, find uncorrectable ways;
    // the write-back stores every way with fresh check bits
    unc = '0;
    corr = '0;
    for (int w = 0; w < NW; w++) begin
      if (dirm[s][w].err == ERR_DOUBLE) begin
        unc[w] = 1'b1;
      end else if (dirm[s][w].err == ERR_SINGLE) begin
        corr[w] = 1'b1;
      end
      dirm[s][w].err = ERR_NONE;
    end

    freed = -1;
    case (o.kind)
      K_LOOKUP: lookup_b4(o, b, s, unc, live);
      K_CPL: freed = cpl_b4(o, b, s, unc, live);
      K_SWEEP: sweep_b4(s, live);
      default: ;
    endcase

    for (int w = 0; w < NW; w++) begin
      if (unc[w] && w != freed) begin
        dirm[s][w].st = MP;
        dirm[s][w].sh = '0;
        dirm[s][w].pend = 1'b0;
      end
    end

    if (unc != '0) begin
      ev = '0;
      ev.lo = b + 1;
      ev.hi = b + 3;
      ev.set = SET_FIELD_W'(s);
      ev.way = WAY_W'(lowest(unc));
      if (retro) begin
        bench_bug("the sweep step that showed the rotation found a stored error");
      end
      ev_fatal.push_back(ev);
      n_fatal++;
      way_fatal[lowest(unc)]++;
    end
    if (corr != '0) begin
      ev = '0;
      ev.lo = b + 1;
      ev.hi = b + 3;
      ev.set = SET_FIELD_W'(s);
      if (retro) begin
        bench_bug("the sweep step that showed the rotation found a stored error");
      end
      ev_corr.push_back(ev);
      n_corr++;
      way_corr[lowest(corr)]++;
    end

    // error injection into the word written back
    if (debug) begin
      $display("DEBUG %0d B4 set %0h arm %0d taken %0d way %0d double %0d unc %04h corr %04h", b, s, armreg, inj_taken,
               armway_h[(b - 1) % 32], armdbl_h[(b - 1) % 32], unc, corr);
    end
    if (armreg && !inj_taken) begin
      if (retro) begin
        bench_bug("injection armed while the sweep rotation is learned");
      end
      iw = int'(armway_h[(b - 1) % 32]);
      dirm[s][iw].err = armdbl_h[(b - 1) % 32] ? ERR_DOUBLE : ERR_SINGLE;
      ev = '0;
      ev.lo = b + 1;
      ev.hi = b + 3;
      ev.set = SET_FIELD_W'(s);
      ev.way = WAY_W'(iw);
      ev_inj.push_back(ev);
      n_inject++;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // Model: one cycle
  // ------------------------------------------------------------------
  function automatic void model_step(int n);
    bit armreg;
    bit applied;
    lkq_t q;
    cpq_t cq;

    live_h[n % 32] = live_hosts;
    arm_h[n % 32] = inject_arm;
    armdbl_h[n % 32] = inject_double;
    armway_h[n % 32] = inject_way;
    sweep_h[n % 32] = sweep_run;
    if (!out_of_reset(n)) begin
      return;
    end
    armreg = (n == rel) ? 1'b0 : arm_h[(n - 1) % 32];
    applied = 1'b0;
    if (is_read(n)) begin
      do_b1(n);
    end else begin
      applied = do_b4(n, armreg, 1'b0);
    end
    inj_taken = armreg ? (inj_taken || applied) : 1'b0;

    if (op_valid) begin
      q.op = bank_op_t'(op_data);
      q.avail = n + 1;
      q.id = last_sent_id;
      lkq.push_back(q);
    end
    if (cpl_valid) begin
      cq.rec = cpl_rec_t'(cpl_data);
      cq.avail = n + 1;
      cpq.push_back(cq);
    end
    if (token_valid) begin
      tok_pend_t = n;
      tok_pend_id = token_id;
    end
  endfunction

  // ------------------------------------------------------------------
  // Output checks
  // ------------------------------------------------------------------
  function automatic void check_events(int n, ref ev_t q [$], input logic sig, input string name, input bit with_loc);
    int found;
    if (sig === 1'b1) begin
      found = -1;
      for (int i = 0; i < q.size(); i++) begin
        if (found < 0 && int'(q[i].lo) <= n && n <= int'(q[i].hi)) begin
          found = i;
        end
      end
      if (found < 0) begin
        fail($sformatf("%s pulsed with no operation to account for it", name));
        return;
      end
      if (with_loc) begin
        if (ecc_fatal_set !== q[found].set || ecc_fatal_way !== q[found].way) begin
          fail($sformatf("ecc_fatal names set %0h way %0d, expected set %0h way %0d",
                         ecc_fatal_set, ecc_fatal_way, q[found].set, q[found].way));
          return;
        end
      end
      q.delete(found);
    end else if (sig !== 1'b0) begin
      fail($sformatf("%s is %b", name, sig));
      return;
    end
    foreach (q[i]) begin
      if (int'(q[i].hi) < n) begin
        fail($sformatf("%s missing for the operation on set %0h (due by cycle %0d)", name, q[i].set, q[i].hi));
        return;
      end
    end
  endfunction

  function automatic void check_pulse(int n, ref bit e [int], input logic sig, input string name);
    bit want;
    want = e.exists(n);
    if (want) begin
      e.delete(n);
    end
    if (sig !== want) begin
      fail($sformatf("%s is %b, expected %b", name, sig, want));
    end
  endfunction

  function automatic void check_outputs(int n);
    eres_t er;
    ealloc_t ea;
    bank_res_t got;
    alloc_t ga;
    bit bad;

    if (n >= 2 && scan_out !== 2'b00) begin
      fail($sformatf("scan_out is %b", scan_out));
    end
    if (!rel_valid || n < rel) begin
      // from the edge after rst_n fell: no operation, no pulse, not ready
      if (n >= rst_fall + 1) begin
        if (res_valid !== 1'b0 || alloc_valid !== 1'b0 || op_credit !== 1'b0 || cpl_credit !== 1'b0 ||
            sweep_step !== 1'b0 || inject_done !== 1'b0 || ecc_corrected !== 1'b0 || ecc_fatal !== 1'b0 ||
            ready !== 1'b0) begin
          fail("an output is active during reset");
        end
      end
      return;
    end

    // ready: rises once every row has been written (256 rows, one per slot
    // pair), then stays high
    if (!ready_seen) begin
      if (ready === 1'b1) begin
        ready_seen = 1'b1;
        ready_cycle = n;
        if (n - rel < 2 * 256) begin
          fail($sformatf("ready rose %0d cycles after reset, before 256 rows can be written", n - rel));
        end
      end else if (ready !== 1'b0) begin
        fail($sformatf("ready is %b", ready));
      end else if (n - rel > 2 * 256 + 40) begin
        fail("ready has not risen");
      end
      if (ready !== 1'b1 && (res_valid !== 1'b0 || alloc_valid !== 1'b0 || op_credit !== 1'b0 ||
          cpl_credit !== 1'b0 || sweep_step !== 1'b0 || inject_done !== 1'b0 || ecc_corrected !== 1'b0 ||
          ecc_fatal !== 1'b0)) begin
        fail("an output is active before ready");
      end
    end else if (ready !== 1'b1) begin
      fail("ready fell without a reset");
    end

    check_pulse(n, exp_opc, op_credit, "op_credit");
    check_pulse(n, exp_cplc, cpl_credit, "cpl_credit");

    // sweep_step; the first step after reset shows the rotation of the turns
    if (sweep_step === 1'b1 && !exp_step.exists(n) && !sw_known && sw_learn_start >= 0) begin
      learn_rotation(n);
    end else begin
      check_pulse(n, exp_step, sweep_step, "sweep_step");
    end
    if (!sw_known && sw_learn_start >= 0 && n > sw_learn_start + 4 + 6) begin
      fail("no sweep step within three slot pairs of sweep_run");
    end

    // result
    if (exp_res.exists(n)) begin
      er = exp_res[n];
      exp_res.delete(n);
      got = bank_res_t'(res_data);
      if (res_valid !== 1'b1) begin
        fail($sformatf("res_valid is %b, expected result %s", res_valid, res_str(er.d)));
        return;
      end
      if (er.silent_only) begin
        bad = got.ordered !== 1'b0 || got.silent !== 1'b1 || got.link !== er.d.link ||
              got.word.bi_id !== er.d.word.bi_id;
      end else if (er.d.ordered) begin
        bad = got !== er.d;
      end else begin
        bad = got.word !== er.d.word || got.link !== er.d.link || got.ordered !== 1'b0 || got.silent !== 1'b0;
      end
      if (bad) begin
        fail($sformatf("result %s, expected %s%s", res_str(got), res_str(er.d),
                       er.silent_only ? " (silent: link and bi_id)" : ""));
        return;
      end
    end else if (res_valid !== 1'b0) begin
      fail($sformatf("res_valid is %b with no result due: %s", res_valid, res_str(bank_res_t'(res_data))));
      return;
    end

    // allocation
    if (exp_alloc.exists(n)) begin
      ea = exp_alloc[n];
      exp_alloc.delete(n);
      ga = alloc_t'(alloc_data);
      if (alloc_valid !== 1'b1) begin
        fail($sformatf("alloc_valid is %b, expected allocation %s", alloc_valid, alloc_str(ea.d)));
        return;
      end
      if (ea.victim) begin
        bad = ga.rec.bi_id !== ea.d.rec.bi_id || ga.rec.set !== ea.d.rec.set || ga.rec.way !== ea.d.rec.way ||
              ga.rec.kind !== ea.d.rec.kind || ga.rec.link !== ea.d.rec.link ||
              ga.snoop_mask !== ea.d.snoop_mask || ga.snoop_op !== ea.d.snoop_op || ga.addr !== ea.d.addr;
      end else begin
        bad = ga !== ea.d;
      end
      if (bad) begin
        fail($sformatf("allocation %s, expected %s%s", alloc_str(ga), alloc_str(ea.d),
                       ea.victim ? " (victim)" : ""));
        return;
      end
      tracker_take(n, ga);
    end else if (alloc_valid !== 1'b0) begin
      fail($sformatf("alloc_valid is %b with no allocation due: %s", alloc_valid, alloc_str(alloc_t'(alloc_data))));
      return;
    end

    check_events(n, ev_corr, ecc_corrected, "ecc_corrected", 1'b0);
    check_events(n, ev_fatal, ecc_fatal, "ecc_fatal", 1'b1);
    check_events(n, ev_inj, inject_done, "inject_done", 1'b0);

    // the hub's and the tracker's reactions
    if (op_credit === 1'b1) begin
      op_cred++;
      if (op_cred > BANK_CREDITS) begin
        fail("more lookup credits returned than taken");
      end
    end
    if (cpl_credit === 1'b1) begin
      cpl_cred++;
      if (cpl_cred > BANK_CPL_CREDITS) begin
        fail("more completion credits returned than taken");
      end
    end
    if (inject_done === 1'b1) begin
      n_done_seen++;
      if (!arm_hold) begin
        arm_req = 1'b0;
      end
    end
  endfunction

  function automatic void learn_rotation(int n);
    int c0;
    mop_t o;
    c0 = n - 6;
    if (!is_read(c0) || c0 < sw_learn_start || c0 > sw_learn_start + 4) begin
      fail($sformatf("first sweep step pulsed in cycle %0d, which fits no read slot from %0d to %0d",
                     n, sw_learn_start, sw_learn_start + 4));
      return;
    end
    if (inflight.exists(c0)) begin
      bench_bug("the read slot of the first sweep step issued something else");
    end
    sw_known = 1'b1;
    sw_c0 = c0;
    o = '0;
    o.kind = K_SWEEP;
    o.set = SET_FIELD_W'(sw_ptr);
    sw_ptr = (sw_ptr + 1) % NS;
    inflight[c0] = o;
    // its B4 was in cycle c0 + 3, with nothing else in flight
    void'(do_b4(c0 + 3, arm_h[(c0 + 2) % 32], 1'b1));
  endfunction

  // ------------------------------------------------------------------
  // The tracker's side: tokens and completions
  // ------------------------------------------------------------------
  function automatic void tracker_take(int n, alloc_t a);
    txcpl_t t;
    tok_out = 1'b0;
    tok_due = n + rnd(tok_dmin, tok_dmax);
    if (cpl_auto) begin
      t.rec = a.rec;
      t.due = n + rnd(cpl_dmin, cpl_dmax);
      cpl_tx.push_back(t);
    end else begin
      held.push_back(a);
    end
  endfunction

  // ------------------------------------------------------------------
  // Driving the inputs of cycle n
  // ------------------------------------------------------------------

  function automatic void drive(int n);
    int pick;
    op_valid = 1'b0;
    cpl_valid = 1'b0;
    token_valid = 1'b0;
    // data with valid low is not read: drive noise
    op_data = BANK_OP_W'({rand64(), rand64()});
    cpl_data = CPL_W'(rand64());
    token_id = ID_W'(rand32());

    if (rst_req && rst_n) begin
      rst_n = 1'b0;
      rel_valid = 1'b0;
      rst_fall = n;
      model_reset();
      inject_arm = 1'b0;
      sweep_run = 1'b0;
      return;
    end
    if (!rst_req && !rst_n) begin
      rst_n = 1'b1;
      rel_valid = 1'b1;
      rel = n + 1;
      return;
    end
    if (!out_of_reset(n) || !ready_seen) begin
      if (!arm_req) begin
        inject_double = rand32() % 2;
        inject_way = WAY_W'(rand32());
      end
      return;
    end

    // lookups under the hub's credits
    if (tx_ops.size() != 0 && op_cred > 0 && n >= next_op_ok) begin
      op_valid = 1'b1;
      op_data = tx_ops[0].op;
      last_sent_id = tx_ops[0].id;
      void'(tx_ops.pop_front());
      op_cred--;
      next_op_ok = n + 1 + rnd(op_gap_min, op_gap_max);
    end

    // completions under the tracker's credits, any that are due
    if (cpl_cred > 0) begin
      pick = -1;
      foreach (cpl_tx[i]) begin
        if (pick < 0 && int'(cpl_tx[i].due) <= n) begin
          pick = i;
        end
      end
      if (pick >= 0) begin
        cpl_valid = 1'b1;
        cpl_data = cpl_tx[pick].rec;
        cpl_tx.delete(pick);
        cpl_cred--;
      end
    end

    // one token at a time, a new one only after the allocation that used the
    // last; sent in write slots
    if (!tok_out && is_write(n) && ((tok_auto && n >= tok_due) || tok_force)) begin
      token_valid = 1'b1;
      token_id = next_tok;
      next_tok = next_tok + ID_W'(rnd(1, 7));
      tok_out = 1'b1;
      tok_force = 1'b0;
      tok_sent = n;
    end

    // live hosts and injection in read slots
    if (is_read(n)) begin
      live_hosts = live_req;
      if (arm_req && !inject_arm && !inflight.exists(n - 4)) begin
        inject_arm = 1'b1;
        inject_double = arm_dbl_req;
        inject_way = arm_way_req;
      end else if (!arm_req && inject_arm) begin
        inject_arm = 1'b0;
      end
    end
    if (!inject_arm && !arm_req) begin
      inject_double = rand32() % 2;
      inject_way = WAY_W'(rand32());
    end

    // sweep_run in write slots
    if (is_write(n)) begin
      sweep_run = sweep_req;
    end
  endfunction

  // ------------------------------------------------------------------
  // The cycle
  // ------------------------------------------------------------------
  always @(negedge clk) begin
    if (started && !finished) begin
      cyc++;
      if (cyc > watchdog) begin
        fail($sformatf("watchdog: %0d cycles", watchdog));
      end
      check_outputs(cyc);
      drive(cyc);
      model_step(cyc);
    end
  end

  // ------------------------------------------------------------------
  // Test helpers (run at rising edges, between the cycle steps)
  // ------------------------------------------------------------------
  function automatic bit [ADDR_W-1:0] line(int set, bit [TAG_W-1:0] tag);
    return {tag, 8'(set)};
  endfunction

  function automatic int send(bit [3:0] opcode, bit [1:0] req_state, int host, bit [ADDR_W-1:0] addr);
    txop_t t;
    t.op = '0;
    t.op.opcode = opcode;
    t.op.req_state = req_state;
    t.op.host = 4'(host);
    t.op.tag = 16'(rand32());
    t.op.addr = addr;
    t.op.link = rand32() % 2;
    t.op.rob = ROB_W'(rand32());
    t.id = next_id;
    next_id++;
    tx_ops.push_back(t);
    return int'(t.id);
  endfunction

  function automatic int rd(int host, bit [1:0] st, int set, bit [TAG_W-1:0] tag);
    return send(OP_READ, st, host, line(set, tag));
  endfunction

  function automatic int ev(int host, int set, bit [TAG_W-1:0] tag);
    return send(chance(50) ? OP_EVICT : OP_WRITEBACK, 2'(rand32()), host, line(set, tag));
  endfunction

  function automatic bit idle_now();
    return tx_ops.size() == 0 && lkq.size() == 0 && cpq.size() == 0 && cpl_tx.size() == 0 &&
           exp_res.size() == 0 && exp_alloc.size() == 0 && exp_opc.size() == 0 && exp_cplc.size() == 0 &&
           exp_step.size() == 0 && ev_corr.size() == 0 && ev_fatal.size() == 0 && ev_inj.size() == 0 &&
           cyc > last_issue + 8 && (!tok_auto || (tok_out && cyc >= tok_sent + 3));
  endfunction

  task automatic tick(int k = 1);
    repeat (k) @(posedge clk);
  endtask

  task automatic wait_idle();
    int guard;
    guard = 0;
    @(posedge clk);
    while (!idle_now()) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("the bank did not become idle");
      end
    end
  endtask

  task automatic wait_outcome(int id, output outcome_t oc);
    int guard;
    guard = 0;
    while (!outcome.exists(id)) begin
      @(posedge clk);
      guard++;
      if (guard > 5000) begin
        fail($sformatf("lookup %0d never decided", id));
      end
    end
    oc = outcome[id];
  endtask

  task automatic expect_kind(int id, bit [2:0] kind, string what);
    outcome_t oc;
    wait_outcome(id, oc);
    if (oc.kind != kind) begin
      bench_bug($sformatf("%s: the model decided %s, the scenario needs %s", what, kind_name(oc.kind), kind_name(kind)));
    end
  endtask

  task automatic reset_bank(int cycles);
    rst_req = 1'b1;
    tick(cycles);
    rst_req = 1'b0;
    tick(2);
  endtask

  task automatic wait_ready();
    int guard;
    guard = 0;
    while (!ready_seen) begin
      @(posedge clk);
      guard++;
      if (guard > 3000) begin
        fail("ready never rose");
      end
    end
    tok_due = cyc + rnd(0, 4);
    tick(rnd(0, 3));
  endtask

  task automatic set_live(bit [HOSTS-1:0] mask);
    live_req = mask;
    tick(3);
  endtask

  task automatic inject(int way, bit dbl, bit hold = 1'b0);
    arm_way_req = WAY_W'(way);
    arm_dbl_req = dbl;
    arm_hold = hold;
    arm_req = 1'b1;
    while (inject_arm !== 1'b1) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_inject_done();
    int guard;
    guard = 0;
    while (inject_arm === 1'b1 && !arm_hold) begin
      @(posedge clk);
      guard++;
      if (guard > 5000) begin
        fail("injection never applied");
      end
    end
    tick(2);
  endtask

  task automatic release_all();
    txcpl_t t;
    // allocations of lookups already sent are taken first
    while (tx_ops.size() != 0 || lkq.size() != 0 || exp_alloc.size() != 0 || cyc <= last_op_issue + 6) begin
      @(posedge clk);
    end
    while (held.size() != 0) begin
      t.rec = held[0].rec;
      t.due = cyc + 1;
      cpl_tx.push_back(t);
      void'(held.pop_front());
    end
  endtask

  task automatic release_one(int i);
    txcpl_t t;
    t.rec = held[i].rec;
    t.due = cyc + 1;
    cpl_tx.push_back(t);
    held.delete(i);
  endtask

  task automatic finish_run();
    release_all();
    cpl_auto = 1'b1;
    wait_idle();
    tick(10);
    if (!idle_now()) begin
      fail("expectations left at the end");
    end
    $display("COUNT lookups %0d completions %0d: GRANT %0d DEFER %0d RETRY %0d ACK %0d ERROR %0d CONFLICT_ACK %0d",
             n_lookups, n_cpls, n_kind[RES_GRANT], n_kind[RES_DEFER], n_kind[RES_RETRY], n_kind[RES_ACK],
             n_kind[RES_ERROR], n_kind[RES_CONFLICT_ACK]);
    $display("COUNT allocations %0d victims %0d silent %0d completion errors %0d corrected %0d fatal %0d injected %0d sweep steps %0d held %0d interlock waits %0d",
             n_alloc, n_victim, n_silent, n_cpl_error, n_corr, n_fatal, n_inject, n_steps, n_held_steps, n_blocked);
    $display("COUNT cycles %0d, phase_odd %0d", cyc, phase_sel);
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void need_all_ways(string what, int counts [NW]);
    for (int w = 0; w < NW; w++) begin
      if (counts[w] == 0) begin
        bench_bug($sformatf("%s never reached way %0d", what, w));
      end
    end
  endfunction

  function automatic bit [TAG_W-1:0] rtag();
    return TAG_W'(rand64());
  endfunction

  // fill all ways of a set in order 0 to NW-1, each by its own host and state
  task automatic fill_set(int set, input bit [TAG_W-1:0] tags [NW], input bit [1:0] st);
    int id;
    outcome_t oc;
    for (int w = 0; w < NW; w++) begin
      id = rd(w % HOSTS, st, set, tags[w]);
      wait_outcome(id, oc);
      if (oc.kind != RES_GRANT || oc.way != 8'(w)) begin
        bench_bug($sformatf("fill of set %0h way %0d went to way %0d (%s)", set, w, oc.way, kind_name(oc.kind)));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Every row of the lookup table, completions, credits and back-to-back traffic
  task automatic test_basic();
    int id;
    int ids [$];
    bit [TAG_W-1:0] x;
    bit [TAG_W-1:0] y;
    bit [TAG_W-1:0] z;
    outcome_t oc;
    int set;

    set = 8'h21;
    x = rtag();
    y = rtag();
    z = rtag();
    cpl_auto = 1'b1;

    id = rd(1, ST_S, set, x);   expect_kind(id, RES_GRANT, "miss to a free way");
    id = rd(2, ST_S, set, x);   expect_kind(id, RES_GRANT, "S hit, READ S");
    id = rd(2, ST_E, set, y);   expect_kind(id, RES_GRANT, "second line");
    id = rd(3, ST_E, set, x);   expect_kind(id, RES_DEFER, "READ E against sharers");
    wait_idle();
    id = rd(3, ST_E, set, x);   expect_kind(id, RES_GRANT, "READ E by the owner");
    id = rd(4, ST_S, set, x);   expect_kind(id, RES_DEFER, "READ S against E of another");
    wait_idle();
    id = rd(4, ST_S, set, x);   expect_kind(id, RES_GRANT, "READ S on S");
    id = rd(5, ST_E, set, x);   expect_kind(id, RES_DEFER, "READ E against S");
    wait_idle();
    id = rd(5, ST_S, set, x);   expect_kind(id, RES_GRANT, "READ S by the E owner");
    id = rd(5, ST_E, set, x);   expect_kind(id, RES_GRANT, "READ E by the only sharer");

    // pending line: RETRY, EVICT keeps the mark, the completion installs over it
    cpl_auto = 1'b0;
    wait_idle();
    tok_auto = 1'b0;            // this DEFER takes the token, and no new one comes
    id = rd(6, ST_S, set, y);   expect_kind(id, RES_DEFER, "READ S against E");
    id = rd(7, ST_S, set, y);   expect_kind(id, RES_RETRY, "READ on a pending line");
    id = rd(6, ST_E, set, y);   expect_kind(id, RES_RETRY, "READ E on a pending line");
    id = ev(2, set, y);         expect_kind(id, RES_ACK, "EVICT on a pending line");
    id = send(OP_BICONFLICT, ST_I, 7, line(set, y)); expect_kind(id, RES_CONFLICT_ACK, "BICONFLICT");
    // no token: a DEFER that is due gets RETRY and changes nothing
    tick(6);
    id = rd(8, ST_E, set, x);   expect_kind(id, RES_RETRY, "DEFER without a token");
    id = rd(5, ST_S, set, x);   expect_kind(id, RES_GRANT, "line unchanged by the RETRY");
    release_all();
    wait_idle();
    tok_force = 1'b1;
    tick(4);
    tok_auto = 1'b1;
    id = rd(8, ST_E, set, x);   expect_kind(id, RES_DEFER, "DEFER with the new token");
    release_all();
    wait_idle();

    // requests that the bank answers ERROR, EVICT on a miss, write-back on a hit
    id = send(OP_READ, 2'd0, 3, line(set, x));  expect_kind(id, RES_ERROR, "READ with state 0");
    id = send(OP_READ, 2'd3, 3, line(set, x));  expect_kind(id, RES_ERROR, "READ with state 3");
    id = send(4'd0, ST_S, 3, line(set, x));     expect_kind(id, RES_ERROR, "opcode 0");
    id = send(4'd5, ST_S, 3, line(set, x));     expect_kind(id, RES_ERROR, "opcode 5");
    id = send(4'd15, ST_E, 3, line(set, x));    expect_kind(id, RES_ERROR, "opcode 15");
    id = send(OP_EVICT, ST_S, 3, line(set, z)); expect_kind(id, RES_ACK, "EVICT on a miss");
    id = send(OP_WRITEBACK, ST_E, 8, line(set, x)); expect_kind(id, RES_ACK, "WRITEBACK by the owner");
    id = rd(9, ST_S, set, x);   expect_kind(id, RES_GRANT, "line free again after the last sharer left");

    // a completion for a requester that is no longer live sends nothing, and
    // the vector it installs is masked with the live hosts
    cpl_auto = 1'b0;
    id = rd(10, ST_S, set, x);  expect_kind(id, RES_GRANT, "second sharer");
    id = rd(11, ST_E, set, x);  expect_kind(id, RES_DEFER, "READ E, host 11");
    wait_idle();
    set_live(16'hFFFF & ~(16'(1) << 11));
    release_all();
    wait_idle();
    set_live(16'hFFFF);
    id = rd(12, ST_S, set, x);  expect_kind(id, RES_GRANT, "line invalid after a masked completion");
    id = rd(13, ST_S, set, x);  expect_kind(id, RES_GRANT, "second sharer");
    id = rd(6, ST_S, set, x);   expect_kind(id, RES_GRANT, "third sharer");
    id = rd(14, ST_S, set, x);  expect_kind(id, RES_GRANT, "fourth sharer");
    id = rd(14, ST_E, set, z);  expect_kind(id, RES_GRANT, "third line");
    id = rd(15, ST_S, set, z);  expect_kind(id, RES_DEFER, "READ S against E, host 15");
    wait_idle();
    id = rd(0, ST_E, set, x);   expect_kind(id, RES_DEFER, "READ E against four sharers");
    // both completions with hosts 6 and 13 not live
    wait_idle();
    set_live(16'hFFFF & ~(16'(1) << 6) & ~(16'(1) << 13) & ~(16'(1) << 14));
    release_all();
    wait_idle();
    set_live(16'hFFFF);
    cpl_auto = 1'b1;
    id = rd(1, ST_E, set, x);   wait_outcome(id, oc);
    id = rd(2, ST_E, set, z);   wait_outcome(id, oc);
    wait_idle();

    // every host shares one line, then one asks for E
    for (int h = 0; h < HOSTS; h++) begin
      id = rd(h, ST_S, 8'h77, x);
    end
    id = rd(9, ST_E, 8'h77, x);  expect_kind(id, RES_DEFER, "READ E against fifteen sharers");
    wait_idle();

    // back-to-back traffic: different sets at full rate, same set (interlock),
    // completions competing with lookups for the slots
    op_gap_min = 0;
    op_gap_max = 0;
    cpl_dmin = 1;
    cpl_dmax = 3;
    tok_dmin = 0;
    tok_dmax = 2;
    for (int k = 0; k < 40; k++) begin
      void'(rd(k % HOSTS, ST_S, 8'h80 + k, rtag()));
    end
    wait_idle();
    for (int k = 0; k < 12; k++) begin
      void'(rd(k, k % 2 ? ST_E : ST_S, 8'h90, x));
    end
    wait_idle();
    for (int k = 0; k < 60; k++) begin
      void'(rd(rnd(0, 15), chance(50) ? ST_E : ST_S, 8'hA0 + rnd(0, 3), TAG_W'(rnd(1, 6))));
    end
    wait_idle();
    finish_run();
  endtask

  // Hits in every way with many tag patterns, E against S on hits, allocation
  // and DEFER way numbers, the pseudo-LRU victim order over all ways
  task automatic test_ways();
    bit [TAG_W-1:0] tags [NW];
    int id;
    outcome_t oc;
    int set;
    int h;
    int v;

    cpl_auto = 1'b1;
    cpl_dmin = 2;
    cpl_dmax = 12;
    for (int p = 0; p < 6; p++) begin
      set = 8'h10 + 8'(p * 37);
      for (int w = 0; w < NW; w++) begin
        case (p)
          0: tags[w] = rtag();
          1: tags[w] = ~TAG_W'(w);                       // all ones but the way number
          2: tags[w] = TAG_W'(1) << (w * 2 + p);         // one bit set
          3: tags[w] = ~(TAG_W'(1) << (w * 2 + 1));      // one bit clear
          4: tags[w] = TAG_W'(w);                        // tag 0 in way 0
          default: tags[w] = rtag() | (TAG_W'(1) << 18);
        endcase
      end
      fill_set(set, tags, p % 2 ? ST_E : ST_S);
      // every line is held by one host; another host's READ S hits it
      for (int w = 0; w < NW; w++) begin
        h = (w + 1) % HOSTS;
        id = rd(h, ST_S, set, tags[w]);
        wait_outcome(id, oc);
        if (oc.way != 8'(w)) begin
          bench_bug($sformatf("READ S of way %0d hit way %0d", w, oc.way));
        end
      end
      wait_idle();
      // READ E by the first holder against the second: DEFER with the way
      for (int w = 0; w < NW; w++) begin
        id = rd(w % HOSTS, ST_E, set, tags[w]);
        wait_outcome(id, oc);
      end
      wait_idle();
      // now E held by one host each: READ S by the holder keeps it alone
      for (int w = NW - 1; w >= 0; w--) begin
        id = rd(w % HOSTS, ST_S, set, tags[w]);
        wait_outcome(id, oc);
      end
      wait_idle();
      for (int w = 0; w < NW; w++) begin
        id = rd((w + 5) % HOSTS, chance(50) ? ST_S : ST_E, set, tags[w]);
        wait_outcome(id, oc);
      end
      wait_idle();
      // lines removed and read again
      for (int w = 0; w < NW; w += 3) begin
        for (int hh = 0; hh < HOSTS; hh++) begin
          void'(send(OP_EVICT, ST_S, hh, line(set, tags[w])));
        end
      end
      wait_idle();
      for (int w = 0; w < NW; w += 3) begin
        id = rd(3, ST_E, set, tags[w]);
        wait_outcome(id, oc);
      end
      wait_idle();
    end

    // tag 0 in an empty set goes to way 0, not to some other invalid way
    id = rd(1, ST_S, 8'hE0, '0);   wait_outcome(id, oc);
    id = rd(2, ST_E, 8'hE0, '0);   wait_outcome(id, oc);
    if (oc.way != 0) begin
      bench_bug("tag 0 line not in way 0");
    end
    wait_idle();

    // victim order over a full set, every victim completed and the line
    // allocated again in its place
    set = 8'hC3;
    for (int w = 0; w < NW; w++) begin
      tags[w] = rtag();
    end
    fill_set(set, tags, ST_S);
    for (int k = 0; k < 3 * NW; k++) begin
      bit [TAG_W-1:0] t;
      t = rtag();
      id = rd(k % HOSTS, chance(50) ? ST_S : ST_E, set, t);
      wait_outcome(id, oc);
      if (oc.kind != RES_RETRY || oc.victim == 8'd255) begin
        bench_bug("miss on a full set chose no victim");
      end
      v = oc.victim;
      wait_idle();
      id = rd(k % HOSTS, ST_S, set, t);
      wait_outcome(id, oc);
      if (oc.kind != RES_GRANT || oc.way != 8'(v)) begin
        bench_bug("line not allocated in the victim's way");
      end
      tags[v] = t;
      // touch a few ways so that the order is not plain round robin
      for (int j = 0; j < k % 4; j++) begin
        void'(rd(rnd(0, 15), ST_S, set, tags[rnd(0, NW - 1)]));
      end
      wait_idle();
    end
    need_all_ways("hit grants", way_hit_grant);
    need_all_ways("DEFERs", way_defer);
    need_all_ways("victims", way_victim);
    need_all_ways("allocations", way_alloc);
    finish_run();
  endtask

  // Victim choice with ineligible ways: pending, poisoned, all of them
  task automatic plru_case(int set, bit [NW-1:0] pend_ways, bit [NW-1:0] poison_ways, int lru_way, int extra_touches);
    bit [TAG_W-1:0] tags [NW];
    int id;
    outcome_t oc;
    bit [NW-1:0] elig;
    int want;

    for (int w = 0; w < NW; w++) begin
      tags[w] = rtag();
    end
    fill_set(set, tags, ST_S);
    // touch every way but lru_way, so that the tree points at lru_way
    for (int w = 0; w < NW; w++) begin
      if (w != lru_way) begin
        void'(rd(w % HOSTS, ST_S, set, tags[w]));
      end
    end
    for (int k = 0; k < extra_touches; k++) begin
      void'(rd(rnd(0, 15), ST_S, set, tags[rnd(0, NW - 1)]));
    end
    wait_idle();
    // poisoned ways: a double error injected with an operation on the set, found
    // by the next
    for (int w = 0; w < NW; w++) begin
      if (poison_ways[w]) begin
        inject(w, 1'b1);
        void'(send(OP_BICONFLICT, ST_I, 0, line(set, tags[w])));
        wait_inject_done();
        id = send(OP_BICONFLICT, ST_I, 0, line(set, tags[w]));
        expect_kind(id, RES_ERROR, "lookup that finds the double error");
        wait_idle();
      end
    end
    // pending ways: a DEFER each, completions held
    cpl_auto = 1'b0;
    for (int w = 0; w < NW; w++) begin
      if (pend_ways[w] && !poison_ways[w]) begin
        id = rd((w + 1) % HOSTS, ST_E, set, tags[w]);
        expect_kind(id, RES_DEFER, "DEFER that makes a way pending");
        wait_idle();
      end
    end
    // the miss
    elig = ~(pend_ways | poison_ways);
    want = plru_victim(tree[set], elig);
    id = rd(rnd(0, 15), ST_E, set, rtag());
    wait_outcome(id, oc);
    if (want < 0) begin
      if (oc.claimed) begin
        bench_bug("a victim was claimed in a set with no eligible way");
      end
    end else if (int'(oc.victim) != want || pend_ways[want] || poison_ways[want]) begin
      bench_bug($sformatf("victim %0d, hand-computed %0d", oc.victim, want));
    end
    wait_idle();
    release_all();
    cpl_auto = 1'b1;
    wait_idle();
  endtask

  task automatic test_plru();
    int set;
    bit [NW-1:0] pend;
    bit [NW-1:0] pois;
    cpl_auto = 1'b1;
    cpl_dmin = 1;
    cpl_dmax = 6;
    // the tree points at a pending way: the search turns to its neighbour
    plru_case(8'h31, 16'h1000, 16'h0000, 12, 0);
    plru_case(8'h32, 16'h3000, 16'h0000, 12, 0);
    plru_case(8'h33, 16'hF000, 16'h0000, 12, 0);
    // the right-most pair ineligible while the tree points at it
    plru_case(8'h34, 16'hC000, 16'h0000, 14, 0);
    plru_case(8'h35, 16'hC000, 16'h0000, 15, 0);
    plru_case(8'h36, 16'h4000, 16'h8000, 15, 0);
    plru_case(8'h37, 16'h0000, 16'hC000, 14, 0);
    plru_case(8'h38, 16'hF000, 16'h0000, 15, 0);
    // every way pending: RETRY and no allocation; every way but one
    plru_case(8'h39, 16'hFFFF, 16'h0000, 3, 0);
    plru_case(8'h3A, 16'hFFFE, 16'h0000, 9, 0);
    plru_case(8'h3B, 16'h7FFF, 16'h0000, 2, 0);
    plru_case(8'h3C, 16'hBFFF, 16'h4000, 0, 0);
    // one pending way in every position, the tree pointing at it
    for (int w = 0; w < NW; w++) begin
      plru_case(8'h40 + w, 16'(1) << w, 16'h0000, w, 0);
    end
    // random patterns
    for (int k = 0; k < 24; k++) begin
      set = 8'h60 + k;
      pend = 16'(rand32()) & 16'(rand32());
      pois = (chance(30) ? 16'(1) << rnd(0, 15) : 16'h0000);
      plru_case(set, pend, pois, rnd(0, 15), rnd(0, 12));
    end
    finish_run();
  endtask

  // Single and double errors injected into every way, with lookups,
  // completions and held arms
  task automatic test_ecc();
    bit [TAG_W-1:0] tags [NW];
    int id;
    int set;
    outcome_t oc;

    cpl_auto = 1'b1;
    cpl_dmin = 1;
    cpl_dmax = 8;
    for (int w = 0; w < NW; w++) begin
      set = 8'h50 + w;
      for (int k = 0; k < NW; k++) begin
        tags[k] = rtag();
      end
      fill_set(set, tags, w % 2 ? ST_E : ST_S);
      // single error: corrected by the next operation, which still hits
      inject(w, 1'b0);
      id = rd(w % HOSTS, ST_S, set, tags[w]);
      wait_inject_done();
      wait_idle();
      id = rd(w % HOSTS, ST_S, set, tags[w]);
      expect_kind(id, RES_GRANT, "hit on the corrected way");
      wait_idle();
      // single error into another way, found by a sweep-free completion path:
      // a DEFER on way w, error into way w, completion corrects it
      cpl_auto = 1'b0;
      id = rd((w + 1) % HOSTS, ST_E, set, tags[w]);
      expect_kind(id, RES_DEFER, "DEFER before an error");
      wait_idle();
      inject(w, 1'b0);
      id = send(OP_BICONFLICT, ST_I, 2, line(set, tags[w]));
      wait_inject_done();
      wait_idle();
      release_all();
      cpl_auto = 1'b1;
      wait_idle();
      // double error: the next lookup gets ERROR, the way is POISON from then on
      inject(w, 1'b1);
      void'(send(OP_BICONFLICT, ST_I, 7, line(set, tags[(w + 3) % NW])));
      wait_inject_done();
      wait_idle();
      id = rd(7, ST_S, set, tags[(w + 3) % NW]);
      expect_kind(id, RES_ERROR, "lookup that finds the double error");
      id = rd(7, ST_S, set, tags[w]);
      expect_kind(id, RES_RETRY, "the poisoned line misses in a full set");
      wait_idle();
    end
    need_all_ways("corrected errors", way_corr);
    need_all_ways("fatal errors", way_fatal);

    // double error on a pending way: the completion frees it with ERROR
    for (int w = 0; w < NW; w += 5) begin
      set = 8'hB0 + w;
      for (int k = 0; k < NW; k++) begin
        tags[k] = rtag();
      end
      fill_set(set, tags, ST_E);
      cpl_auto = 1'b0;
      id = rd((w + 2) % HOSTS, ST_S, set, tags[w]);
      expect_kind(id, RES_DEFER, "DEFER before a double error");
      wait_idle();
      inject(w, 1'b1);
      void'(send(OP_BICONFLICT, ST_I, 4, line(set, tags[(w + 1) % NW])));
      wait_inject_done();
      wait_idle();
      id = rd(4, ST_S, set, tags[(w + 1) % NW]);
      expect_kind(id, RES_ERROR, "lookup that poisons the pending way");
      wait_idle();
      release_all();
      cpl_auto = 1'b1;
      wait_idle();
      id = rd(4, ST_E, set, rtag());
      expect_kind(id, RES_GRANT, "the freed way takes a new line");
      wait_idle();
    end

    // a double error found by a completion on another way, and one found by
    // the completion of a victim
    set = 8'hC8;
    for (int k = 0; k < NW; k++) begin
      tags[k] = rtag();
    end
    fill_set(set, tags, ST_S);
    cpl_auto = 1'b0;
    id = rd(9, ST_E, set, tags[2]);
    expect_kind(id, RES_DEFER, "DEFER");
    wait_idle();
    inject(11, 1'b1);
    void'(send(OP_BICONFLICT, ST_I, 2, line(set, tags[2])));
    wait_inject_done();
    wait_idle();
    release_all();                       // completion of way 2 finds way 11 bad
    wait_idle();
    id = rd(3, ST_S, set, rtag());       // victim
    wait_outcome(id, oc);
    wait_idle();
    inject(int'(oc.victim), 1'b1);
    void'(send(OP_BICONFLICT, ST_I, 2, line(set, tags[0])));
    wait_inject_done();
    wait_idle();
    release_all();                       // the victim's completion finds its way bad
    cpl_auto = 1'b1;
    wait_idle();

    // an arm held high injects once; an arm raised again injects again
    set = 8'hD1;
    for (int k = 0; k < NW; k++) begin
      tags[k] = rtag();
    end
    fill_set(set, tags, ST_S);
    inject(5, 1'b0, 1'b1);
    for (int k = 0; k < 6; k++) begin
      void'(rd(k, ST_S, set, tags[k]));
      wait_idle();
    end
    if (n_done_seen == 0) begin
      bench_bug("no inject_done");
    end
    arm_hold = 1'b0;
    arm_req = 1'b0;
    tick(4);
    inject(6, 1'b0);
    void'(rd(1, ST_S, set, tags[1]));
    wait_inject_done();
    wait_idle();
    void'(rd(1, ST_S, set, tags[6]));
    wait_idle();

    // injections under traffic, into any way
    op_gap_min = 0;
    op_gap_max = 2;
    for (int k = 0; k < 30; k++) begin
      inject(rnd(0, NW - 1), chance(30));
      for (int j = 0; j < 4; j++) begin
        void'(rd(rnd(0, 15), chance(50) ? ST_S : ST_E, 8'hD8 + rnd(0, 3), TAG_W'(rnd(1, 24))));
      end
      wait_inject_done();
    end
    wait_idle();
    finish_run();
  endtask

  // Sweeps with hosts that are not live, held steps, completions for hosts
  // that are not live
  task automatic sweep_pass(int steps, int traffic_percent, bit [HOSTS-1:0] dead, int near_percent, bit with_inject);
    int start_steps;
    int guard;
    int h;
    int set;
    // the bank is idle when the sweep starts
    wait_idle();
    start_steps = n_steps;
    sweep_req = 1'b1;
    while (!sw_known) begin
      @(posedge clk);
    end
    guard = 0;
    while (n_steps - start_steps < steps) begin
      @(posedge clk);
      guard++;
      if (guard > steps * 12 + 200) begin
        fail("sweep steps stopped");
      end
      if (tx_ops.size() < 2 && chance(traffic_percent)) begin
        h = rnd(0, 15);
        while (dead[h]) begin
          h = rnd(0, 15);
        end
        set = chance(near_percent) ? (sw_ptr + rnd(0, 2)) % NS : rnd(0, 15) * 16 + 3;
        if (quiet_set[set]) begin
          set = (set + 3) % NS;
        end
        if (chance(20)) begin
          void'(ev(h, set, TAG_W'(rnd(1, 5))));
        end else begin
          void'(rd(h, chance(60) ? ST_S : ST_E, set, TAG_W'(rnd(1, 5))));
        end
      end
      if (held.size() != 0 && chance(5)) begin
        release_one(rnd(0, held.size() - 1));
      end
      if (with_inject && !arm_req && inject_arm !== 1'b1 && chance(2)) begin
        arm_way_req = WAY_W'(rnd(0, NW - 1));
        arm_dbl_req = chance(30);
        arm_hold = 1'b0;
        arm_req = 1'b1;
      end
    end
    // end the sweep with the bank drained of lookups and completions
    arm_req = 1'b0;
    while (tx_ops.size() != 0 || lkq.size() != 0 || cpq.size() != 0 || cpl_tx.size() != 0 ||
           cyc <= last_op_issue + 8 || sw_held || inject_arm === 1'b1) begin
      @(posedge clk);
    end
    sweep_req = 1'b0;
    tick(4);
    wait_idle();
  endtask

  // Full sets whose every way holds a line shared by a random group of hosts,
  // at least one of them live; after a sweep, READ E by a host outside the
  // group shows the whole vector in the DEFER's snoop mask.
  bit [TAG_W-1:0] audit_tag [6][NW];
  bit [HOSTS-1:0] audit_mask [6][NW];

  function automatic int audit_set(int i);
    return 8'h15 + 8'(i * 41);
  endfunction

  task automatic audit_fill(bit [HOSTS-1:0] dead);
    int set;
    int first;
    outcome_t oc;
    int id;
    for (int i = 0; i < 6; i++) begin
      set = audit_set(i);
      quiet_set[set] = 1'b1;
      for (int w = 0; w < NW; w++) begin
        audit_tag[i][w] = rtag();
        do begin
          audit_mask[i][w] = 16'(rand32()) & ~(16'(1) << (w % HOSTS));
        end while ((audit_mask[i][w] & ~dead) == '0 || $countones(audit_mask[i][w]) > 13);
        first = 1;
        for (int h = 0; h < HOSTS; h++) begin
          if (audit_mask[i][w][h]) begin
            id = rd(h, ST_S, set, audit_tag[i][w]);
            if (first) begin
              wait_outcome(id, oc);
              if (oc.kind != RES_GRANT || oc.way != 8'(w)) begin
                bench_bug("audit line not in its way");
              end
              first = 0;
            end
          end
        end
      end
    end
    wait_idle();
  endtask

  task automatic audit_read();
    int set;
    int r;
    int id;
    for (int i = 0; i < 6; i++) begin
      set = audit_set(i);
      for (int w = 0; w < NW; w++) begin
        r = w % HOSTS;    // never in the group
        id = rd(r, ST_E, set, audit_tag[i][w]);
        expect_kind(id, RES_DEFER, "READ E that shows a swept vector");
        wait_idle();
      end
    end
  endtask

  task automatic test_sweep();
    int id;
    bit [HOSTS-1:0] dead;
    outcome_t oc;

    cpl_auto = 1'b1;
    cpl_dmin = 1;
    cpl_dmax = 10;
    op_gap_min = 0;
    op_gap_max = 1;
    // lines shared by host 6 and a host that stays live, lines held E by a
    // live host, pending lines whose requester is host 6
    for (int k = 0; k < 16; k++) begin
      void'(rd(6, ST_S, k * 16 + 3, TAG_W'(k % 5 + 1)));
      void'(rd(k % 6, ST_S, k * 16 + 3, TAG_W'(k % 5 + 1)));
      void'(rd(7 + k % 9, ST_E, k * 16 + 3, TAG_W'(100 + k)));
    end
    wait_idle();
    cpl_auto = 1'b0;
    for (int k = 0; k < 6; k++) begin
      id = rd(6, ST_E, k * 16 + 3, TAG_W'(100 + k));
      expect_kind(id, RES_DEFER, "DEFER for host 6");
      wait_idle();
    end
    // a pending line shared with host 6, requested by a live host
    id = rd(8, ST_E, 5 * 16 + 3, TAG_W'(5 % 5 + 1));
    expect_kind(id, RES_DEFER, "DEFER against host 6");
    wait_idle();

    // host 6 leaves; one full pass, with traffic and with lookups aimed at the
    // sweep pointer so that steps are held
    dead = 16'(1) << 6;
    audit_fill(dead);
    set_live(~dead);
    sweep_pass(NS + 4, 40, dead, 50, 1'b0);
    audit_read();
    // the completions of host 6 are silent and install nothing for it
    release_all();
    cpl_auto = 1'b1;
    wait_idle();
    // every line shared with host 6: READ E by another host snoops only the
    // live sharers
    for (int k = 0; k < 16; k++) begin
      id = rd(15, ST_E, k * 16 + 3, TAG_W'(k % 5 + 1));
      wait_outcome(id, oc);
    end
    wait_idle();

    // host 6 back, hosts 2 and 9 leave; a second pass with injections into
    // sweep steps and lookups, and completions landing behind the sweep
    set_live(16'hFFFF);
    for (int k = 0; k < 16; k++) begin
      void'(rd(2, ST_S, k * 16 + 3, TAG_W'(k % 5 + 1)));
      void'(rd(9, ST_S, k * 16 + 3, TAG_W'(k % 5 + 1)));
      void'(rd(6, ST_S, k * 16 + 3, TAG_W'(k % 5 + 1)));
    end
    wait_idle();
    cpl_auto = 1'b0;
    for (int k = 0; k < 4; k++) begin
      id = rd(9, ST_E, k * 16 + 3, TAG_W'(k % 5 + 1));
      wait_outcome(id, oc);
      wait_idle();
    end
    dead = (16'(1) << 2) | (16'(1) << 9);
    set_live(~dead);
    sweep_pass(NS / 2, 30, dead, 40, 1'b1);
    release_all();
    cpl_auto = 1'b1;
    wait_idle();
    set_live(16'hFFFF);
    sweep_pass(NS / 2 + 8, 30, 16'h0000, 30, 1'b1);
    for (int k = 0; k < 16; k++) begin
      void'(rd(11, ST_E, k * 16 + 3, TAG_W'(k % 5 + 1)));
    end
    wait_idle();
    $display("COUNT sweep emptied %0d vectors of lines that were not pending", n_swept_empty);
    finish_run();
  endtask

  // Random traffic on a few sets: lookups of every kind, completions at random
  // delays, tokens late and early, live hosts changing, injections
  task automatic run_random(int n_ops, int nsets, int ntags);
    int sets [16];
    int id;
    int host;
    int r;
    bit [HOSTS-1:0] live;

    for (int i = 0; i < nsets; i++) begin
      sets[i] = rnd(0, NS - 1);
    end
    live = 16'hFFFF;
    for (int k = 0; k < n_ops; k++) begin
      while (tx_ops.size() >= 3) begin
        @(posedge clk);
      end
      if (chance(5)) begin
        tick(rnd(1, 30));
      end
      host = rnd(0, 15);
      r = rnd(0, 99);
      if (r < 62) begin
        id = rd(host, chance(50) ? ST_S : ST_E, sets[rnd(0, nsets - 1)], TAG_W'(rnd(0, ntags - 1)));
      end else if (r < 82) begin
        id = ev(host, sets[rnd(0, nsets - 1)], TAG_W'(rnd(0, ntags - 1)));
      end else if (r < 87) begin
        id = send(OP_BICONFLICT, 2'(rand32()), host, line(sets[rnd(0, nsets - 1)], TAG_W'(rnd(0, ntags - 1))));
      end else if (r < 90) begin
        id = send(chance(50) ? 4'(rnd(5, 15)) : 4'd0, 2'(rand32()), host, line(sets[rnd(0, nsets - 1)], TAG_W'(rnd(0, ntags - 1))));
      end else if (r < 92) begin
        id = send(OP_READ, chance(50) ? 2'd0 : 2'd3, host, line(sets[rnd(0, nsets - 1)], TAG_W'(rnd(0, ntags - 1))));
      end else if (r < 96) begin
        id = rd(host, chance(50) ? ST_S : ST_E, rnd(0, NS - 1), rtag());
      end else begin
        // live hosts: one host leaves or comes back
        if (chance(50) || live == 16'hFFFF) begin
          live[chance(40) ? 6 : rnd(0, 15)] = 1'b0;
        end else begin
          live = live | (16'(1) << rnd(0, 15));
        end
        if ($countones(live) < 10) begin
          live = 16'hFFFF;
        end
        live_req = live;
      end
      if (chance(3) && !arm_req && inject_arm !== 1'b1) begin
        arm_way_req = WAY_W'(rnd(0, NW - 1));
        arm_dbl_req = chance(25);
        arm_hold = 1'b0;
        arm_req = 1'b1;
      end
      if (chance(2)) begin
        op_gap_max = rnd(0, 4);
        cpl_dmax = rnd(1, 60);
        tok_dmax = rnd(0, 30);
      end
    end
    finish_run();
  endtask

  // Reset in mid-traffic and during the initialization
  task automatic test_reset();
    bit [TAG_W-1:0] x;
    int id;
    outcome_t oc;
    int set;

    cpl_auto = 1'b1;
    x = rtag();
    set = 8'h4D;
    for (int round = 0; round < 3; round++) begin
      // traffic, then a reset with lookups, completions and a sweep in flight
      if (round == 2) begin
        sweep_pass(8, 0, 16'h0000, 0, 1'b0);   // the rotation, with the bank idle
      end
      op_gap_min = 0;
      op_gap_max = 1;
      cpl_dmin = 1;
      cpl_dmax = 20;
      for (int k = 0; k < 60; k++) begin
        void'(rd(rnd(0, 15), chance(50) ? ST_S : ST_E, 8'h40 + rnd(0, 7), TAG_W'(rnd(0, 20))));
        if (k == 20 && round == 1) begin
          inject(rnd(0, 15), 1'b1);
        end
        if (k == 30 && round == 2) begin
          sweep_req = 1'b1;
        end
        tick(rnd(0, 2));
      end
      tick(rnd(0, 6));
      reset_bank(rnd(5, 60));
      sweep_req = 1'b0;
      arm_req = 1'b0;
      if (round == 1) begin
        // a second reset during the initialization
        tick(rnd(10, 400));
        reset_bank(rnd(3, 20));
      end
      tok_auto = 1'b0;
      wait_ready();
      // the directory is empty, the bank holds no token
      id = rd(1, ST_S, set, x);
      expect_kind(id, RES_GRANT, "first line after reset");
      wait_outcome(id, oc);
      if (oc.way != 0) begin
        bench_bug("first line after reset not in way 0");
      end
      id = rd(2, ST_E, set, x);
      expect_kind(id, RES_RETRY, "DEFER due before any token");
      tok_force = 1'b1;
      tick(4);
      tok_auto = 1'b1;
      id = rd(2, ST_E, set, x);
      expect_kind(id, RES_DEFER, "DEFER with the first token");
      wait_idle();
    end
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // Settings, clock and the run
  // ------------------------------------------------------------------
  initial begin
    forever begin
      #(period_ns / 2.0);
      if (started) begin
        clk = ~clk;
      end
    end
  end

  initial begin
    period_ns = 0.8333;
    started = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("phase=%d", phase_sel)) begin
      phase_sel = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8333;
    end
    debug = $test$plusargs("debug");
    rng = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hD1B54A32D192ED03);
    for (int k = 0; k < 8; k++) begin
      void'(rand32());
    end

    // every bench variable is set here
    finished = 1'b0;
    cyc = 0;
    watchdog = 40000;
    rst_req = 1'b1;
    rel_valid = 1'b0;
    rel = 0;
    // rst_n is low from time zero without a falling edge: the bank's reset
    // register clears at the first clock edge and the rest at the second
    rst_fall = 1;
    ready_cycle = 0;
    tok_sent = 0;
    n_swept_empty = 0;
    for (int k = 0; k < NS; k++) begin
      quiet_set[k] = 1'b0;
    end
    next_id = 0;
    last_sent_id = 0;
    n_done_seen = 0;
    op_gap_min = 0;
    op_gap_max = 2;
    next_op_ok = 0;
    cpl_auto = 1'b1;
    cpl_dmin = 1;
    cpl_dmax = 20;
    tok_auto = 1'b1;
    tok_due = 0;
    tok_dmin = 0;
    tok_dmax = 6;
    next_tok = ID_W'(rand32());
    live_req = 16'hFFFF;
    arm_hold = 1'b0;
    arm_dbl_req = 1'b0;
    arm_way_req = '0;
    n_alloc = 0;
    n_victim = 0;
    n_silent = 0;
    n_corr = 0;
    n_fatal = 0;
    n_inject = 0;
    n_steps = 0;
    n_held_steps = 0;
    n_lookups = 0;
    n_cpls = 0;
    n_cpl_error = 0;
    n_blocked = 0;
    for (int k = 0; k < 8; k++) begin
      n_kind[k] = 0;
    end
    for (int w = 0; w < NW; w++) begin
      way_hit_grant[w] = 0;
      way_defer[w] = 0;
      way_victim[w] = 0;
      way_alloc[w] = 0;
      way_corr[w] = 0;
      way_fatal[w] = 0;
    end
    for (int k = 0; k < 32; k++) begin
      live_h[k] = 16'hFFFF;
      arm_h[k] = 1'b0;
      armdbl_h[k] = 1'b0;
      armway_h[k] = '0;
      sweep_h[k] = 1'b0;
    end
    model_reset();

    scan_en = 1'b0;
    scan_in = '0;
    phase_odd = phase_sel[0];
    live_hosts = 16'hFFFF;
    op_valid = 1'b0;
    op_data = '0;
    cpl_valid = 1'b0;
    cpl_data = '0;
    token_valid = 1'b0;
    token_id = '0;
    sweep_run = 1'b0;
    inject_arm = 1'b0;
    inject_double = 1'b0;
    inject_way = '0;
    rst_n = 1'b0;

    if (NW != 16) begin
      $display("BENCH FAIL this bench is written for WAYS = 16, not %0d", NW);
      $error("WAYS");
      $finish;
    end
    $display("TEST %s seed %0d phase_odd %0d period %0.4f ns", test_name, seed, phase_sel, period_ns);
    started = 1'b1;

    // reset from time zero for 20 cycles
    tick(20);
    rst_req = 1'b0;
    tick(2);
    wait_ready();

    case (test_name)
      "basic": begin
        watchdog = 12000;
        test_basic();
      end
      "ways": begin
        watchdog = 30000;
        test_ways();
      end
      "plru": begin
        watchdog = 40000;
        test_plru();
      end
      "ecc": begin
        watchdog = 30000;
        test_ecc();
      end
      "sweep": begin
        watchdog = 30000;
        test_sweep();
      end
      "random": begin
        watchdog = 30000;
        run_random(1500, 3 + seed % 4, 20 + seed % 8);
      end
      "reset": begin
        watchdog = 12000;
        test_reset();
      end
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $error("unknown test");
        $finish;
      end
    endcase
  end

endmodule
