// Tracker-level testbench: banks, hub and hosts around txn_tracker, checked against a model of the tracker

`timescale 1ns/1ps

module txn_tracker_tb;
  import dir_pkg::*;

  localparam int NONE = 32'h3fff_ffff;
  localparam int HIST = 64;
  localparam int WINDOW = 6;
  localparam int LIVE_GRACE = 8;
  localparam int ARM_SLACK = 12;
  localparam int SETTLE = 10;
  localparam int STALL_LIMIT = 40;
  localparam int RR_LIMIT = 18;
  localparam int QUEUE_DEPTH = 4;
  localparam int SNOOP_CREDIT_MAX = 63;
  localparam int OUT_SLACK = 3;
  localparam int LEAVE_LIMIT = 40;
  localparam int ID_FREE = 0;
  localparam int ID_TOKEN = 1;
  localparam int ID_OPEN = 2;

  // Clock and run control
  real period_ns = 0.8333;
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  string test_name = "random";
  int seed = 1;
  int errors = 0;
  int cyc = 0;
  int released = 0;
  // written by the test thread, see the knobs below
  bit in_reset /*verilator public_flat_rw*/ = 1'b1;
  int reset_left /*verilator public_flat_rw*/ = 0;
  int cycle_limit = 40000;

  always #(period_ns / 2.0) clk = ~clk;

  // Ports
  logic scan_en = 1'b0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;
  logic [HOSTS-1:0] live_hosts = '1;
  logic [HOSTS-1:0] link_map = 16'hFF00;
  logic [BANKS-1:0] token_valid;
  logic [BANKS-1:0][ID_W-1:0] token_id;
  logic [BANKS-1:0] alloc_valid = '0;
  logic [BANKS-1:0][ALLOC_W-1:0] alloc_data = '0;
  logic [BANKS-1:0] cpl_valid;
  logic [BANKS-1:0][CPL_W-1:0] cpl_data;
  logic [BANKS-1:0] cpl_credit = '0;
  logic sweep_run;
  logic [BANKS-1:0] sweep_step = '0;
  logic [LINKS-1:0] bisnp_valid;
  logic [LINKS-1:0][BISNP_W-1:0] bisnp_data;
  logic [LINKS-1:0] bisnp_credit = '0;
  logic [LINKS-1:0][1:0] birsp_valid = '0;
  logic [LINKS-1:0][2*BIRSP_W-1:0] birsp_data = '0;
  logic [LINKS-1:0] defer_sent_valid = '0;
  logic [LINKS-1:0][ID_W-1:0] defer_sent_id = '0;
  logic [LINKS-1:0] cpl_done_valid = '0;
  logic [LINKS-1:0][ID_W-1:0] cpl_done_id = '0;
  logic fence_start_valid = 1'b0;
  logic [3:0] fence_start_host = '0;
  logic fence_done_valid;
  logic [3:0] fence_done_host;
  logic [HOSTS-1:0] snoop_idle;
  logic flush_valid = 1'b0;
  logic [HOSTS-1:0] flush_hosts = '0;
  logic [2:0] stray_count;

  txn_tracker dut (.*);

  // Random numbers
  // A private generator keeps runs identical across simulators.
  logic [63:0] rng = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd();
    rng = rng ^ (rng >> 12);
    rng = rng ^ (rng << 25);
    rng = rng ^ (rng >> 27);
    return 32'((rng * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int range(int low, int high);
    if (high <= low) return low;
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic logic [63:0] junk64();
    return {rnd(), rnd()};
  endfunction

  // Failures
  function automatic void fail(string text);
    errors++;
    $display("ERROR cycle %0d (%0d after reset): %s", cyc, cyc - released, text);
  endfunction

  // Model of the BI-IDs
  int id_state [BIIDS];
  int id_bank [BIIDS];
  cpl_rec_t id_rec [BIIDS];
  logic [ADDR_W-1:0] id_addr [BIIDS];
  logic [1:0] id_op [BIIDS];
  logic [HOSTS-1:0] id_mask [BIIDS];
  logic [HOSTS-1:0] id_targets [BIIDS];
  logic [HOSTS-1:0] id_answered_now [BIIDS];
  bit id_flag [BIIDS];
  bit id_sent [BIIDS];
  int id_change [BIIDS];
  int id_mask_change [BIIDS];
  int id_ready [BIIDS];
  int id_admit [BIIDS];
  int id_hold_host [BIIDS];
  int id_uses [BIIDS];

  // Banks
  bit token_held [BANKS];
  int token_of [BANKS];
  int token_cycle [BANKS];
  int token_need [BANKS];
  int last_alloc [BANKS];
  int bank_inflight [BANKS];
  int last_credit [BANKS];
  int last_step [BANKS];
  int step_pause [BANKS];
  int bank_fifo [BANKS][$];
  int bank_fifo_due [BANKS][$];

  // Hub
  typedef struct {
    int id;
    int due;
  } job_t;

  job_t defer_jobs [LINKS][$];
  job_t done_jobs [LINKS][$];
  int link_inflight [LINKS];
  int snoop_credits [LINKS];
  logic [HOSTS-1:0] live_before;
  logic [HOSTS-1:0] map_before;
  logic [HOSTS-1:0] live_target /*verilator public_flat_rw*/ = '1;
  logic [HOSTS-1:0] map_target /*verilator public_flat_rw*/ = 16'hFF00;

  // Hosts
  typedef struct {
    int id;
    logic [ADDR_W-1:0] addr;
    logic [1:0] op;
    int born;
  } snoop_t;

  typedef struct {
    int id;
    int host;
    int due;
  } reply_t;

  snoop_t host_queue [HOSTS][$];
  reply_t replies [$];
  int alloc_queue [$];
  int occupancy [HOSTS];
  int unanswered [HOSTS];
  bit taint [HOSTS];
  int live_change [HOSTS];
  int map_change [HOSTS];
  int rr_wait [HOSTS];
  int request_link [HOSTS];

  // Fences
  bit fence_run [HOSTS];
  int fence_start [HOSTS];
  int fence_sure [HOSTS][BANKS];
  int fence_maybe [HOSTS][BANKS];
  int fence_ready [HOSTS];
  int requester_open [HOSTS];
  int sweep_seen;

  // Histories for outputs whose latency the documents leave open
  logic [HOSTS-1:0] live_hist [HIST];
  logic [HOSTS-1:0] map_hist [HIST];
  logic [HOSTS-1:0] idle_hist [HIST];
  bit may_run_hist [HIST];
  bit must_run_hist [HIST];
  bit gate_closed_hist [HIST];
  longint stray_sure_hist [HIST];
  longint stray_any_hist [HIST];
  longint stray_sure;
  longint stray_any;
  longint stray_dut;

  // Room for the tokens out, as the pins show it
  typedef struct {
    int host;
    int due;
    int sent_base;
    int need;
    int queued;
    int out;
    logic [BANKS-1:0] banks;
  } room_t;

  room_t room_checks [$];
  int sent_to [HOSTS];
  int leave_wait [HOSTS];

  // Stall counters
  int token_stall [BANKS];
  int cpl_stall;
  int snoop_stall [LINKS];

  // Figures
  int n_alloc;
  int n_cpl;
  int n_snoop;
  int n_rsp;
  int n_stray;
  int n_fence;
  int n_token;
  int n_reset;

  // Stimulus knobs
  // The test thread writes these between clock edges. They are public so that
  // the simulator keeps a write that the same thread overwrites after a wait.
  int k_alloc /*verilator public_flat_rw*/ = 60;
  int k_victim /*verilator public_flat_rw*/ = 20;
  int k_density /*verilator public_flat_rw*/ = 30;
  bit k_full_mask /*verilator public_flat_rw*/ = 0;
  logic [HOSTS-1:0] k_requesters /*verilator public_flat_rw*/ = '1;
  logic [HOSTS-1:0] k_snoopable /*verilator public_flat_rw*/ = '1;
  int k_reply_min /*verilator public_flat_rw*/ = 1;
  int k_reply_max /*verilator public_flat_rw*/ = 20;
  int k_reply_hold /*verilator public_flat_rw*/ = 0;
  bit k_hold_victim_host /*verilator public_flat_rw*/ = 0;
  int k_defer_min /*verilator public_flat_rw*/ = 2;
  int k_defer_max /*verilator public_flat_rw*/ = 20;
  int k_defer_hold /*verilator public_flat_rw*/ = 0;
  logic [HOSTS-1:0] k_defer_hold_hosts /*verilator public_flat_rw*/ = '1;
  int k_credit_min /*verilator public_flat_rw*/ = 1;
  int k_credit_max /*verilator public_flat_rw*/ = 8;
  bit k_bank_gate [BANKS] /*verilator public_flat_rw*/;
  int k_done_min /*verilator public_flat_rw*/ = 1;
  int k_done_max /*verilator public_flat_rw*/ = 20;
  int k_done_hold /*verilator public_flat_rw*/ = 0;
  bit k_link_gate [LINKS] /*verilator public_flat_rw*/;
  int k_snoop_credit [LINKS] /*verilator public_flat_rw*/;
  int k_snoop_cap [LINKS] /*verilator public_flat_rw*/;
  int k_stray /*verilator public_flat_rw*/ = 0;
  logic [HOSTS-1:0] k_stray_hosts /*verilator public_flat_rw*/ = '0;
  int k_dup /*verilator public_flat_rw*/ = 0;
  int k_step /*verilator public_flat_rw*/ = 70;
  int k_step_gap /*verilator public_flat_rw*/ = 2;
  int k_step_pause /*verilator public_flat_rw*/ = 0;
  int k_map_flip /*verilator public_flat_rw*/ = 0;
  bit k_pause /*verilator public_flat_rw*/ = 0;
  logic [BANKS-1:0] k_banks /*verilator public_flat_rw*/ = '1;
  bit k_gate_check /*verilator public_flat_rw*/ = 0;
  bit k_room_check /*verilator public_flat_rw*/ = 0;
  // requester and link of a deferred allocation by plan, from its BI-ID's uses
  bit k_req_plan /*verilator public_flat_rw*/ = 0;
  int plan_uses [BIIDS];

  // Requests from the test to the driver
  bit fence_request /*verilator public_flat_rw*/ = 0;
  int fence_request_host /*verilator public_flat_rw*/ = 0;
  bit flush_request /*verilator public_flat_rw*/ = 0;
  logic [HOSTS-1:0] flush_request_hosts /*verilator public_flat_rw*/ = '0;

  function automatic int hist(int at);
    return at & (HIST - 1);
  endfunction

  // Model reset
  function automatic void model_reset();
    for (int id = 0; id < BIIDS; id++) begin
      id_state[id] = ID_FREE;
      id_mask[id] = '0;
      id_targets[id] = '0;
      id_answered_now[id] = '0;
      id_flag[id] = 0;
      id_sent[id] = 0;
      id_change[id] = cyc;
      id_mask_change[id] = cyc;
      id_ready[id] = NONE;
      id_admit[id] = NONE;
      id_hold_host[id] = -1;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      token_held[bank] = 0;
      token_need[bank] = cyc;
      last_alloc[bank] = -100;
      bank_inflight[bank] = 0;
      last_credit[bank] = -100;
      last_step[bank] = -100;
      step_pause[bank] = 0;
      bank_fifo[bank].delete();
      bank_fifo_due[bank].delete();
      token_stall[bank] = 0;
    end
    for (int link = 0; link < LINKS; link++) begin
      defer_jobs[link].delete();
      done_jobs[link].delete();
      link_inflight[link] = 0;
      snoop_credits[link] = 0;
      snoop_stall[link] = 0;
    end
    for (int host = 0; host < HOSTS; host++) begin
      host_queue[host].delete();
      occupancy[host] = 0;
      unanswered[host] = 0;
      taint[host] = 0;
      live_change[host] = cyc - 100;
      map_change[host] = cyc - 100;
      rr_wait[host] = 0;
      fence_run[host] = 0;
      fence_ready[host] = NONE;
      requester_open[host] = 0;
      sent_to[host] = 0;
      leave_wait[host] = 0;
    end
    room_checks.delete();
    replies.delete();
    alloc_queue.delete();
    cpl_stall = 0;
    sweep_seen = -100;
    stray_sure = 0;
    stray_any = 0;
    stray_dut = 0;
    live_hosts = '1;
    link_map = 16'hFF00;
    live_target = live_hosts;
    map_target = link_map;
    live_before = live_hosts;
    map_before = link_map;
    for (int index = 0; index < HIST; index++) begin
      live_hist[index] = live_hosts;
      map_hist[index] = link_map;
      idle_hist[index] = '1;
      may_run_hist[index] = 0;
      gate_closed_hist[index] = 0;
      must_run_hist[index] = 0;
      stray_sure_hist[index] = 0;
      stray_any_hist[index] = 0;
    end
  endfunction

  // Entry readiness
  function automatic void update_ready(int id);
    if (id_state[id] == ID_OPEN && !id_sent[id] && id_mask[id] == '0 && id_flag[id]) begin
      if (id_ready[id] == NONE) id_ready[id] = cyc;
    end else begin
      id_ready[id] = NONE;
    end
  endfunction

  function automatic bit fence_may_finish(int host);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (fence_sure[host][bank] + fence_maybe[host][bank] < SETS) return 0;
    end
    return requester_open[host] == 0;
  endfunction

  function automatic bit fence_must_finish(int host);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (fence_sure[host][bank] < SETS) return 0;
    end
    return requester_open[host] == 0;
  endfunction

  function automatic bit fence_swept(int host);
    for (int bank = 0; bank < BANKS; bank++) begin
      if (fence_sure[host][bank] + fence_maybe[host][bank] < SETS) return 0;
    end
    return 1;
  endfunction

  function automatic bit queued_for(int host, int id);
    for (int index = 0; index < host_queue[host].size(); index++) begin
      if (host_queue[host][index].id == id) return 1;
    end
    return 0;
  endfunction

  function automatic void admit(int id);
    id_admit[id] = cyc;
    for (int host = 0; host < HOSTS; host++) begin
      if (id_targets[id][host] && live_hosts[host] && queued_for(host, id)) occupancy[host]++;
    end
  endfunction

  // Allocations wait for room in every host queue that they target
  function automatic void admit_allocations();
    while (alloc_queue.size() > 0) begin
      int id;
      bit room;
      id = alloc_queue[0];
      room = 1;
      for (int host = 0; host < HOSTS; host++) begin
        if (id_targets[id][host] && live_hosts[host] && queued_for(host, id) && occupancy[host] >= QUEUE_DEPTH) room = 0;
      end
      if (!room) break;
      void'(alloc_queue.pop_front());
      admit(id);
    end
  endfunction

  function automatic int tokens_out();
    int count = 0;
    for (int bank = 0; bank < BANKS; bank++) count += int'(token_held[bank]);
    return count;
  endfunction

  // Outputs of this cycle against the model
  function automatic void observe_tokens();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (token_valid[bank]) begin
        int id;
        id = int'(token_id[bank]);
        n_token++;
        if (k_gate_check && gate_closed_hist[hist(cyc - 1)] && gate_closed_hist[hist(cyc - 2)] && gate_closed_hist[hist(cyc - 3)]) begin
          fail($sformatf("token %0d to bank %0d while a BISnp queue has no room for the tokens out", id, bank));
        end
        if (token_held[bank]) begin
          fail($sformatf("token %0d to bank %0d, which still holds token %0d", id, bank, token_of[bank]));
        end else if (id_state[id] != ID_FREE) begin
          fail($sformatf("token %0d to bank %0d is in use (state %0d)", id, bank, id_state[id]));
        end else begin
          id_state[id] = ID_TOKEN;
          id_change[id] = cyc;
          token_held[bank] = 1;
          token_of[bank] = id;
          token_cycle[bank] = cyc;
          token_stall[bank] = 0;
        end
      end
    end
    if (k_room_check && token_valid != '0) note_room();
  endfunction

  // Every host queue must have room for one message from each bank that
  // holds a token or whose allocation is still queued. The pins show the
  // messages not yet sent, queued allocations included, so a token after
  // which these exceed the queue breaks the rule. A message that leaves
  // within OUT_SLACK cycles may already have left the queue for the link.
  function automatic void note_room();
    for (int host = 0; host < HOSTS; host++) begin
      int excess;
      excess = host_queue[host].size() + tokens_out() - QUEUE_DEPTH;
      if (live_hosts[host] && cyc - live_change[host] >= LIVE_GRACE && excess > 0) begin
        room_t check;
        check.host = host;
        check.due = cyc + OUT_SLACK;
        check.sent_base = sent_to[host];
        check.need = excess;
        check.queued = host_queue[host].size();
        check.out = tokens_out();
        check.banks = token_valid;
        room_checks.push_back(check);
      end
    end
  endfunction

  function automatic void check_room();
    while (room_checks.size() > 0 && room_checks[0].due <= cyc) begin
      room_t check;
      check = room_checks.pop_front();
      if (live_hosts[check.host] && sent_to[check.host] - check.sent_base < check.need) begin
        fail($sformatf("token to bank mask %b in cycle %0d while host %0d has %0d BISnps unsent for %0d queue entries and %0d banks hold tokens",
                       check.banks, check.due - OUT_SLACK, check.host, check.queued, QUEUE_DEPTH, check.out));
      end
    end
  endfunction

  // A snoop of a host whose link holds credits leaves within LEAVE_LIMIT
  // cycles of credit, wherever its allocation waits
  function automatic void check_leave();
    for (int host = 0; host < HOSTS; host++) begin
      int link;
      link = int'(link_map[host]);
      if (live_hosts[host] && cyc - live_change[host] >= SETTLE && cyc - map_change[host] >= SETTLE && host_queue[host].size() > 0 &&
          cyc - host_queue[host][0].born >= SETTLE && snoop_credits[link] > 0) begin
        leave_wait[host]++;
        if (leave_wait[host] == LEAVE_LIMIT) begin
          fail($sformatf("BISnp for host %0d (BI-ID %0d) has not left link %0d in %0d cycles with credits", host, host_queue[host][0].id,
                         link, LEAVE_LIMIT));
        end
      end else if (host_queue[host].size() == 0) begin
        leave_wait[host] = 0;
      end
    end
  endfunction

  function automatic void observe_completions();
    for (int bank = 0; bank < BANKS; bank++) begin
      if (cpl_valid[bank]) begin
        cpl_rec_t record;
        int id;
        record = cpl_rec_t'(cpl_data[bank]);
        id = int'(record.bi_id);
        n_cpl++;
        cpl_stall = 0;
        if (id_state[id] != ID_OPEN) begin
          fail($sformatf("completion to bank %0d for BI-ID %0d, which is not open", bank, id));
        end else if (id_sent[id]) begin
          fail($sformatf("second completion for BI-ID %0d", id));
        end else begin
          if (id_bank[id] != bank) fail($sformatf("completion of BI-ID %0d to bank %0d, allocated by bank %0d", id, bank, id_bank[id]));
          if (record != id_rec[id]) fail($sformatf("completion of BI-ID %0d carries %h, record %h", id, record, id_rec[id]));
          if (id_mask[id] != '0) fail($sformatf("completion of BI-ID %0d with hosts %h still unanswered", id, id_mask[id]));
          if (!id_flag[id]) fail($sformatf("completion of BI-ID %0d before its DEFER left", id));
          if (bank_inflight[bank] >= BANK_CPL_CREDITS) fail($sformatf("completion to bank %0d without a credit", bank));
          if (link_inflight[id_rec[id].link] >= CPLQ_CREDITS) fail($sformatf("completion of BI-ID %0d without a credit of link %0d", id, id_rec[id].link));
          id_sent[id] = 1;
          id_ready[id] = NONE;
          bank_inflight[bank]++;
          link_inflight[id_rec[id].link]++;
          bank_fifo[bank].push_back(id);
          bank_fifo_due[bank].push_back(cyc + range(k_credit_min, k_credit_max));
        end
      end
    end
  endfunction

  function automatic void schedule_reply(int id, int host);
    reply_t reply;
    reply.id = id;
    reply.host = host;
    if (chance(k_reply_hold) || (k_hold_victim_host && id_hold_host[id] == host)) begin
      reply.due = NONE;
    end else begin
      reply.due = cyc + range(k_reply_min, k_reply_max);
    end
    replies.push_back(reply);
  endfunction

  function automatic void observe_snoops();
    int sends [HOSTS];
    for (int host = 0; host < HOSTS; host++) sends[host] = 0;
    for (int link = 0; link < LINKS; link++) begin
      if (bisnp_valid[link]) begin
        bisnp_word_t word;
        word = bisnp_word_t'(bisnp_data[link]);
        sends[word.host]++;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      if (bisnp_valid[link]) begin
        bisnp_word_t word;
        int host;
        int id;
        int bound;
        int found;
        bit on_link;
        bit was_live;
        word = bisnp_word_t'(bisnp_data[link]);
        host = int'(word.host);
        id = int'(word.bi_id[7:0]);
        n_snoop++;
        snoop_stall[link] = 0;
        sent_to[host]++;
        leave_wait[host] = 0;
        if (word.reserved != '0 || word.bi_id[11:8] != '0) fail($sformatf("BISnp on link %0d has reserved bits set: %h", link, word));
        if (word.opcode != SNP_INV && word.opcode != SNP_DATA) fail($sformatf("BISnp on link %0d has opcode %0d", link, word.opcode));
        if (snoop_credits[link] <= 0) begin
          fail($sformatf("BISnp on link %0d without a credit", link));
        end else begin
          snoop_credits[link]--;
        end
        on_link = 0;
        for (int back = 1; back <= WINDOW; back++) begin
          if (int'(map_hist[hist(cyc - back)][host]) == link) on_link = 1;
        end
        if (!on_link) fail($sformatf("BISnp for host %0d on link %0d, which LINK_MAP does not name", host, link));
        was_live = 0;
        for (int back = 1; back <= LIVE_GRACE; back++) begin
          if (live_hist[hist(cyc - back)][host]) was_live = 1;
        end
        if (!was_live) fail($sformatf("BISnp for host %0d, which is not live", host));

        // Order within the host; allocations of one cycle may go either way
        found = -1;
        if (host_queue[host].size() > 0) begin
          int last;
          last = (sends[host] < host_queue[host].size() ? sends[host] : host_queue[host].size()) - 1;
          bound = host_queue[host][last].born;
          for (int index = 0; index < host_queue[host].size(); index++) begin
            if (found < 0 && host_queue[host][index].born <= bound && host_queue[host][index].id == id &&
                host_queue[host][index].addr == word.addr && host_queue[host][index].op == word.opcode) begin
              found = index;
            end
          end
        end
        sends[host]--;
        if (found < 0) begin
          if (host_queue[host].size() > 0) begin
            fail($sformatf("BISnp for host %0d BI-ID %0d addr %h op %0d; expected BI-ID %0d addr %h op %0d first", host, id, word.addr,
                           word.opcode, host_queue[host][0].id, host_queue[host][0].addr, host_queue[host][0].op));
          end else begin
            fail($sformatf("BISnp for host %0d BI-ID %0d, none expected", host, id));
          end
        end else begin
          if (id_admit[id] == NONE) begin
            for (int index = 0; index < alloc_queue.size(); index++) begin
              if (alloc_queue[index] == id) begin
                alloc_queue.delete(index);
                break;
              end
            end
            admit(id);
          end
          host_queue[host].delete(found);
          if (live_hosts[host] && occupancy[host] > 0) occupancy[host]--;
          unanswered[host]++;
          schedule_reply(id, host);
          for (int other = 0; other < HOSTS; other++) begin
            if (other != host && rr_wait[other] >= 0 && int'(link_map[other]) == link) rr_wait[other]++;
          end
          rr_wait[host] = 0;
        end
      end
    end
  endfunction

  function automatic void observe_fences();
    if (fence_done_valid) begin
      int host;
      host = int'(fence_done_host);
      if (!fence_run[host]) begin
        fail($sformatf("fence_done for host %0d, which has no fence running", host));
      end else if (!fence_may_finish(host)) begin
        fail($sformatf("fence of host %0d acknowledged early: steps %0d %0d %0d %0d (+%0d %0d %0d %0d), open requests %0d", host,
                       fence_sure[host][0], fence_sure[host][1], fence_sure[host][2], fence_sure[host][3], fence_maybe[host][0],
                       fence_maybe[host][1], fence_maybe[host][2], fence_maybe[host][3], requester_open[host]));
      end else begin
        fence_run[host] = 0;
        fence_ready[host] = NONE;
        n_fence++;
      end
    end
  endfunction

  function automatic void observe_strays();
    if (stray_count > 3'd4) fail($sformatf("stray_count is %0d", stray_count));
    stray_dut += longint'(stray_count);
    if (stray_dut > stray_any_hist[hist(cyc - 1)]) begin
      fail($sformatf("%0d stray responses counted, at most %0d sent", stray_dut, stray_any_hist[hist(cyc - 1)]));
    end
    if (cyc - released > WINDOW + 2 && stray_dut < stray_sure_hist[hist(cyc - WINDOW - 1)]) begin
      fail($sformatf("%0d stray responses counted, %0d sent", stray_dut, stray_sure_hist[hist(cyc - WINDOW - 1)]));
    end
  endfunction

  // State after this cycle's outputs, for the windowed checks
  function automatic void record_state();
    logic [HOSTS-1:0] idle;
    bit may_run;
    bit must_run;
    may_run = 0;
    must_run = 0;
    for (int host = 0; host < HOSTS; host++) begin
      idle[host] = unanswered[host] == 0;
      if (fence_run[host]) begin
        may_run = 1;
        if (!fence_swept(host)) must_run = 1;
      end
    end
    idle_hist[hist(cyc)] = idle;
    may_run_hist[hist(cyc)] = may_run;
    must_run_hist[hist(cyc)] = must_run;
  endfunction

  function automatic void compare_windows();
    bit any_may;
    bit all_must;
    if (cyc - released <= WINDOW) return;
    for (int host = 0; host < HOSTS; host++) begin
      if (!taint[host]) begin
        bit matched;
        matched = 0;
        for (int back = 0; back <= WINDOW; back++) begin
          if (idle_hist[hist(cyc - back)][host] == snoop_idle[host]) matched = 1;
        end
        if (!matched) fail($sformatf("snoop_idle[%0d] is %0d, %0d unanswered", host, snoop_idle[host], unanswered[host]));
      end
    end
    any_may = 0;
    all_must = 1;
    for (int back = 0; back <= WINDOW; back++) begin
      if (may_run_hist[hist(cyc - back)]) any_may = 1;
      if (!must_run_hist[hist(cyc - back)]) all_must = 0;
    end
    if (sweep_run && !any_may) fail("sweep_run is high with no fence running");
    if (!sweep_run && all_must) fail("sweep_run is low while a fence still sweeps");
  endfunction

  // Inputs of this cycle
  function automatic void drive_configuration();
    live_hosts = live_target;
    link_map = map_target;
    for (int host = 0; host < HOSTS; host++) begin
      if (live_hosts[host] != live_before[host]) begin
        live_change[host] = cyc;
        if (live_hosts[host]) begin
          // a host made live again starts with empty queues
          host_queue[host].delete();
          occupancy[host] = 0;
        end
      end
      if (link_map[host] != map_before[host]) map_change[host] = cyc;
      if (!live_hosts[host] && cyc - live_change[host] == LIVE_GRACE) begin
        host_queue[host].delete();
        occupancy[host] = 0;
      end
    end
    if (live_hosts != live_before) begin
      for (int id = 0; id < BIIDS; id++) begin
        if (id_state[id] == ID_OPEN && (id_mask[id] & ~live_hosts) != '0) begin
          id_mask[id] = id_mask[id] & live_hosts;
          id_mask_change[id] = cyc;
          update_ready(id);
        end
      end
    end
    live_before = live_hosts;
    map_before = link_map;
    live_hist[hist(cyc)] = live_hosts;
    map_hist[hist(cyc)] = link_map;
  endfunction

  function automatic void drive_fence_and_flush();
    flush_valid = 1'b0;
    flush_hosts = HOSTS'(rnd());
    if (flush_request) begin
      flush_valid = 1'b1;
      flush_hosts = flush_request_hosts;
      flush_request = 0;
      for (int host = 0; host < HOSTS; host++) begin
        if (flush_hosts[host]) begin
          unanswered[host] = 0;
          taint[host] = 0;
        end
      end
    end
    fence_start_valid = 1'b0;
    fence_start_host = 4'(rnd());
    if (fence_request) begin
      int host;
      host = fence_request_host;
      fence_request = 0;
      fence_start_valid = 1'b1;
      fence_start_host = 4'(host);
      fence_run[host] = 1;
      fence_start[host] = cyc;
      fence_ready[host] = NONE;
      for (int bank = 0; bank < BANKS; bank++) begin
        fence_sure[host][bank] = 0;
        fence_maybe[host][bank] = 0;
      end
    end
  endfunction

  // Banks step while they see sweep_run
  function automatic void drive_steps();
    if (sweep_run) sweep_seen = cyc;
    for (int bank = 0; bank < BANKS; bank++) begin
      sweep_step[bank] = 1'b0;
      if (step_pause[bank] > 0) begin
        step_pause[bank]--;
      end else if (k_step_pause > 0 && chance(k_step_pause)) begin
        step_pause[bank] = range(15, 40);
      end else if (cyc - sweep_seen <= 2 && cyc - last_step[bank] >= k_step_gap && chance(k_step)) begin
        sweep_step[bank] = 1'b1;
        last_step[bank] = cyc;
        for (int host = 0; host < HOSTS; host++) begin
          if (fence_run[host] && cyc >= fence_start[host]) begin
            if (cyc <= fence_start[host] + ARM_SLACK) begin
              fence_maybe[host][bank]++;
            end else begin
              fence_sure[host][bank]++;
            end
          end
        end
      end
    end
  endfunction

  function automatic int pick_host(logic [HOSTS-1:0] allowed);
    int count;
    int pick;
    count = $countones(allowed);
    if (count == 0) return -1;
    pick = range(0, count - 1);
    for (int host = 0; host < HOSTS; host++) begin
      if (allowed[host]) begin
        if (pick == 0) return host;
        pick--;
      end
    end
    return -1;
  endfunction

  // The hosts whose number has an even count of ones: 0 3 5 6 9 10 12 15. A
  // host one bit away from one of them is not among them.
  function automatic int even_host(int index);
    int found;
    found = 0;
    for (int host = 0; host < HOSTS; host++) begin
      if ($countones(4'(host)) % 2 == 0) begin
        if (found == index) return host;
        found++;
      end
    end
    return 0;
  endfunction

  function automatic alloc_t make_allocation(int bank, int id, int requester, bit victim);
    alloc_t entry;
    logic [HOSTS-1:0] mask;
    logic [HOSTS-1:0] others;
    entry.addr = ADDR_W'(junk64());
    entry.addr[1:0] = entry.addr[1:0] ^ bank_of(entry.addr) ^ 2'(bank);
    entry.rec.bi_id = ID_W'(id);
    entry.rec.set = SET_FIELD_W'(entry.addr[SET_W-1:0]);
    entry.rec.way = WAY_W'(rnd());
    entry.rec.host = 4'(requester);
    entry.rec.req_state = chance(50) ? ST_S : ST_E;
    entry.rec.link = 1'(request_link[requester]);
    entry.rec.kind = victim ? CPL_VICTIM : CPL_DEFERRED;
    entry.rec.tag = 16'(rnd());
    others = victim ? k_snoopable : k_snoopable & ~(HOSTS'(1) << requester);
    if (k_full_mask) begin
      mask = others;
    end else begin
      mask = '0;
      for (int host = 0; host < HOSTS; host++) begin
        if (others[host] && chance(k_density)) mask[host] = 1'b1;
      end
    end
    if (mask == '0) begin
      int host;
      host = pick_host(others);
      if (host >= 0) mask[host] = 1'b1;
      else mask = HOSTS'(1) << ((requester + 1) % HOSTS);
    end
    entry.snoop_mask = mask;
    entry.snoop_op = (victim || entry.rec.req_state == ST_E) ? SNP_INV : SNP_DATA;
    return entry;
  endfunction

  function automatic void drive_allocations();
    bit even;
    even = ((cyc - released) & 1) == 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      bit phase;
      phase = (bank == 0 || bank == 3) ? even : !even;
      alloc_valid[bank] = 1'b0;
      alloc_data[bank] = ALLOC_W'({junk64(), junk64()});
      if (phase && k_banks[bank] && token_held[bank] && token_cycle[bank] < cyc && !k_pause && chance(k_alloc)) begin
        int requester;
        int id;
        bit victim;
        alloc_t entry;
        requester = pick_host(k_requesters);
        if (k_req_plan) begin
          // use n of a BI-ID: the (ID + n)-th host of even parity, on link 0 or 1
          // for uses 0 to 7 and the other link for uses 8 to 15
          requester = even_host((int'(token_of[bank]) + plan_uses[token_of[bank]]) % 8);
          request_link[requester] = ((plan_uses[token_of[bank]] / 8) + int'(token_of[bank])) % 2;
          plan_uses[token_of[bank]]++;
        end
        if (requester >= 0) begin
          id = token_of[bank];
          victim = chance(k_victim);
          entry = make_allocation(bank, id, requester, victim);
          alloc_valid[bank] = 1'b1;
          alloc_data[bank] = entry;
          n_alloc++;
          token_held[bank] = 0;
          token_need[bank] = cyc;
          last_alloc[bank] = id;
          id_state[id] = ID_OPEN;
          id_bank[id] = bank;
          id_rec[id] = entry.rec;
          id_addr[id] = entry.addr;
          id_op[id] = entry.snoop_op;
          id_targets[id] = entry.snoop_mask & live_hosts;
          id_mask[id] = id_targets[id];
          id_flag[id] = victim;
          id_sent[id] = 0;
          id_change[id] = cyc;
          id_mask_change[id] = cyc;
          id_ready[id] = NONE;
          id_admit[id] = NONE;
          id_hold_host[id] = -1;
          id_uses[id]++;
          update_ready(id);
          if (victim && k_hold_victim_host && id_targets[id] != '0) id_hold_host[id] = pick_host(id_targets[id]);
          for (int host = 0; host < HOSTS; host++) begin
            if (id_targets[id][host]) begin
              snoop_t snoop;
              snoop.id = id;
              snoop.addr = entry.addr;
              snoop.op = entry.snoop_op;
              snoop.born = cyc;
              host_queue[host].push_back(snoop);
            end
          end
          alloc_queue.push_back(id);
          if (!victim) begin
            job_t job;
            requester_open[requester]++;
            job.id = id;
            if (chance(k_defer_hold) && k_defer_hold_hosts[requester]) job.due = NONE;
            else job.due = cyc + range(k_defer_min, k_defer_max);
            defer_jobs[entry.rec.link].push_back(job);
          end
        end
      end
    end
  endfunction

  // One response from the hosts
  function automatic void apply_response(int full_id, int host);
    int id;
    id = full_id & (BIIDS - 1);
    n_rsp++;
    if (!live_hosts[host] || cyc - live_change[host] < 4) begin
      // a response from a host that is not live may or may not count as stray
      stray_any++;
      if (unanswered[host] > 0) unanswered[host]--;
      else taint[host] = 1;
      return;
    end
    if (full_id < BIIDS && id_state[id] == ID_OPEN && id_mask[id][host]) begin
      id_mask[id][host] = 1'b0;
      id_answered_now[id][host] = 1'b1;
      id_mask_change[id] = cyc;
      update_ready(id);
      if (unanswered[host] > 0) unanswered[host]--;
      else taint[host] = 1;
      return;
    end
    n_stray++;
    stray_any++;
    taint[host] = 1;
    if (full_id >= BIIDS) begin
      stray_sure++;
    end else if (!id_answered_now[id][host] && cyc - id_change[id] >= 8 && cyc - id_mask_change[id] >= 8) begin
      stray_sure++;
    end
  endfunction

  function automatic logic [BIRSP_W-1:0] response_word(int full_id, int host);
    birsp_word_t word;
    word.bi_id = 12'(full_id);
    word.host = 4'(host);
    word.opcode = 2'(range(0, 2));
    word.reserved = 6'(rnd());
    return word;
  endfunction

  // A stray of one of the documented kinds: a BI-ID that is not open, or a host the mask does not hold
  function automatic int pick_stray_id(int host);
    int kind;
    int id;
    kind = range(0, 3);
    for (int attempt = 0; attempt < 16; attempt++) begin
      id = range(0, BIIDS - 1);
      case (kind)
        0: if (id_state[id] == ID_FREE) return id;
        1: if (id_state[id] == ID_TOKEN) return id;
        2: if (id_state[id] == ID_OPEN && !id_mask[id][host]) return id;
        default: return BIIDS * range(1, 15) + id;
      endcase
    end
    return BIIDS + id;
  endfunction

  function automatic void drive_responses();
    bit used [4];
    int slots;
    int index;
    for (int slot = 0; slot < 4; slot++) used[slot] = 0;
    for (int id = 0; id < BIIDS; id++) id_answered_now[id] = '0;
    for (int link = 0; link < LINKS; link++) begin
      birsp_valid[link] = 2'b00;
      birsp_data[link] = (2 * BIRSP_W)'(junk64());
    end
    slots = 0;
    index = 0;
    while (index < replies.size() && slots < 4) begin
      if (replies[index].due <= cyc) begin
        int slot;
        int link;
        int part;
        do slot = range(0, 3); while (used[slot]);
        used[slot] = 1;
        slots++;
        link = slot / 2;
        part = slot % 2;
        birsp_valid[link][part] = 1'b1;
        birsp_data[link][part*BIRSP_W +: BIRSP_W] = response_word(replies[index].id, replies[index].host);
        apply_response(replies[index].id, replies[index].host);
        if (k_dup > 0 && slots < 4 && chance(k_dup) && live_hosts[replies[index].host]) begin
          do slot = range(0, 3); while (used[slot]);
          used[slot] = 1;
          slots++;
          birsp_valid[slot / 2][slot % 2] = 1'b1;
          birsp_data[slot / 2][(slot % 2)*BIRSP_W +: BIRSP_W] = response_word(replies[index].id, replies[index].host);
          apply_response(replies[index].id, replies[index].host);
        end
        replies.delete(index);
      end else begin
        index++;
      end
    end
    if (k_stray > 0 && slots < 4 && chance(k_stray)) begin
      int host;
      host = pick_host(k_stray_hosts & live_hosts);
      if (host >= 0 && cyc - live_change[host] >= 8) begin
        int slot;
        int full_id;
        full_id = pick_stray_id(host);
        do slot = range(0, 3); while (used[slot]);
        used[slot] = 1;
        birsp_valid[slot / 2][slot % 2] = 1'b1;
        birsp_data[slot / 2][(slot % 2)*BIRSP_W +: BIRSP_W] = response_word(full_id, host);
        apply_response(full_id, host);
      end
    end
  endfunction

  // Hub: one report per link and cycle, completions first
  function automatic void drive_reports();
    for (int link = 0; link < LINKS; link++) begin
      bit sent;
      sent = 0;
      cpl_done_valid[link] = 1'b0;
      cpl_done_id[link] = ID_W'(rnd());
      defer_sent_valid[link] = 1'b0;
      defer_sent_id[link] = ID_W'(rnd());
      if (!k_link_gate[link]) begin
        for (int index = 0; index < done_jobs[link].size(); index++) begin
          if (done_jobs[link][index].due <= cyc) begin
            int id;
            id = done_jobs[link][index].id;
            done_jobs[link].delete(index);
            sent = 1;
            cpl_done_valid[link] = 1'b1;
            cpl_done_id[link] = ID_W'(id);
            id_state[id] = ID_FREE;
            id_change[id] = cyc;
            id_ready[id] = NONE;
            link_inflight[link]--;
            if (id_rec[id].kind == CPL_DEFERRED) requester_open[id_rec[id].host]--;
            break;
          end
        end
      end
      if (!sent) begin
        for (int index = 0; index < defer_jobs[link].size(); index++) begin
          if (defer_jobs[link][index].due <= cyc) begin
            int id;
            id = defer_jobs[link][index].id;
            defer_jobs[link].delete(index);
            defer_sent_valid[link] = 1'b1;
            defer_sent_id[link] = ID_W'(id);
            id_flag[id] = 1;
            update_ready(id);
            break;
          end
        end
      end
    end
  endfunction

  // Banks return completion credits, and their results reach the hub
  function automatic void drive_credits();
    for (int bank = 0; bank < BANKS; bank++) begin
      cpl_credit[bank] = 1'b0;
      if (!k_bank_gate[bank] && bank_fifo[bank].size() > 0 && bank_fifo_due[bank][0] <= cyc && cyc - last_credit[bank] >= 2) begin
        job_t job;
        int id;
        id = bank_fifo[bank].pop_front();
        void'(bank_fifo_due[bank].pop_front());
        cpl_credit[bank] = 1'b1;
        last_credit[bank] = cyc;
        bank_inflight[bank]--;
        job.id = id;
        job.due = chance(k_done_hold) ? NONE : cyc + range(k_done_min, k_done_max);
        done_jobs[id_rec[id].link].push_back(job);
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      bisnp_credit[link] = 1'b0;
      if (snoop_credits[link] < k_snoop_cap[link] && chance(k_snoop_credit[link])) begin
        bisnp_credit[link] = 1'b1;
        snoop_credits[link]++;
      end
    end
  endfunction

  function automatic void record_strays();
    stray_sure_hist[hist(cyc)] = stray_sure;
    stray_any_hist[hist(cyc)] = stray_any;
  endfunction

  // Work that the tracker must take up
  function automatic void check_progress();
    int free_settled;
    bit gate_open;
    bit cpl_due;
    free_settled = 0;
    cpl_due = 0;
    for (int id = 0; id < BIIDS; id++) begin
      if (id_state[id] == ID_FREE && cyc - id_change[id] >= 5) free_settled++;
      if (id_state[id] == ID_OPEN && !id_sent[id] && id_ready[id] != NONE && cyc - id_ready[id] >= SETTLE && id_admit[id] != NONE &&
          cyc - id_admit[id] >= SETTLE && bank_inflight[id_bank[id]] < BANK_CPL_CREDITS && link_inflight[id_rec[id].link] < CPLQ_CREDITS) begin
        cpl_due = 1;
      end
    end

    // Completions
    if (cpl_due) begin
      cpl_stall++;
      if (cpl_stall == STALL_LIMIT) fail("a ready completion with both credits is not sent");
    end else begin
      cpl_stall = 0;
    end

    // Tokens, under the rule that every host queue keeps room for all tokens out
    gate_open = 1;
    for (int host = 0; host < HOSTS; host++) begin
      if (live_hosts[host] && QUEUE_DEPTH - host_queue[host].size() <= tokens_out() + alloc_queue.size()) gate_open = 0;
    end
    gate_closed_hist[hist(cyc)] = !gate_open;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (!token_held[bank] && cyc - token_need[bank] >= SETTLE && free_settled > 0 && gate_open && alloc_queue.size() == 0) begin
        token_stall[bank]++;
        if (token_stall[bank] == STALL_LIMIT) fail($sformatf("bank %0d gets no token with %0d BI-IDs free", bank, free_settled));
      end else begin
        token_stall[bank] = 0;
      end
    end

    // Snoops, and the round robin of each link
    for (int link = 0; link < LINKS; link++) begin
      bit waiting;
      waiting = 0;
      for (int host = 0; host < HOSTS; host++) begin
        bit eligible;
        eligible = live_hosts[host] && cyc - live_change[host] >= SETTLE && int'(link_map[host]) == link &&
                   cyc - map_change[host] >= SETTLE && host_queue[host].size() > 0 && id_admit[host_queue[host][0].id] != NONE &&
                   cyc - id_admit[host_queue[host][0].id] >= SETTLE;
        if (eligible) begin
          waiting = 1;
          if (rr_wait[host] > RR_LIMIT) fail($sformatf("host %0d waits while link %0d serves %0d others", host, link, rr_wait[host]));
        end else if (int'(link_map[host]) == link) begin
          rr_wait[host] = 0;
        end
      end
      if (waiting && snoop_credits[link] > 0 && !bisnp_valid[link]) begin
        snoop_stall[link]++;
        if (snoop_stall[link] == STALL_LIMIT) fail($sformatf("link %0d sends no BISnp with %0d credits and snoops queued", link, snoop_credits[link]));
      end else if (bisnp_valid[link] || !waiting || snoop_credits[link] == 0) begin
        snoop_stall[link] = 0;
      end
    end

    // Fences
    for (int host = 0; host < HOSTS; host++) begin
      if (fence_run[host] && fence_must_finish(host)) begin
        if (fence_ready[host] == NONE) begin
          fence_ready[host] = cyc;
        end else if (cyc - fence_ready[host] == STALL_LIMIT) begin
          fail($sformatf("fence of host %0d is not acknowledged", host));
        end
      end
    end
  endfunction

  // One clock cycle: outputs are read and inputs driven at the falling edge
  function automatic void step();
    cyc++;
    if (cyc > cycle_limit) begin
      fail("cycle limit reached");
      finish_run();
    end
    if (scan_out !== '0) fail($sformatf("scan_out is %b", scan_out));
    if (reset_left > 0) begin
      rst_n = 1'b0;
      alloc_valid = '0;
      cpl_credit = '0;
      sweep_step = '0;
      bisnp_credit = '0;
      birsp_valid = '0;
      defer_sent_valid = '0;
      cpl_done_valid = '0;
      fence_start_valid = 1'b0;
      flush_valid = 1'b0;
      reset_left--;
      if (reset_left == 0) begin
        model_reset();
        in_reset = 0;
        released = cyc + 1;
        rst_n = 1'b1;
        n_reset++;
      end
      return;
    end
    if (cyc - released > 1 && $isunknown({token_valid, cpl_valid, bisnp_valid, fence_done_valid, sweep_run, snoop_idle, stray_count})) begin
      fail("unknown value on a valid, sweep_run, snoop_idle or stray_count");
    end
    observe_tokens();
    observe_completions();
    observe_snoops();
    observe_fences();
    observe_strays();
    record_state();
    compare_windows();
    drive_configuration();
    drive_fence_and_flush();
    drive_steps();
    drive_allocations();
    admit_allocations();
    drive_responses();
    drive_reports();
    drive_credits();
    record_strays();
    check_progress();
    if (k_room_check) begin
      check_room();
      check_leave();
    end
    if (errors >= 5) finish_run();
  endfunction

  always @(negedge clk) step();
  int trace_from = 0;
  int trace_to = 0;
  always @(negedge clk) if (cyc >= trace_from && cyc < trace_to) $display("c%0d live %h idle %h unans8 %0d bisnp %b %h %h birsp %b %h %h flush %b %h", cyc, live_hosts, snoop_idle, unanswered[8], bisnp_valid, bisnp_data[0], bisnp_data[1], birsp_valid, birsp_data[0], birsp_data[1], flush_valid, flush_hosts);
  always @(negedge clk) if ($test$plusargs("trace") && cyc < 120) $display("c%0d rst %b tokv %b ids %h held %b%b%b%b alloc %b pause %0d", cyc, rst_n, token_valid, token_id, token_held[0], token_held[1], token_held[2], token_held[3], alloc_valid, k_pause);

  // The test thread changes knobs between a rising edge and the next step
  task automatic tick(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void finish_run();
    int used;
    used = 0;
    for (int id = 0; id < BIIDS; id++) used += int'(id_uses[id] > 0);
    $display("cycles %0d, resets %0d, tokens %0d, allocations %0d (%0d BI-IDs), completions %0d, snoops %0d, responses %0d (%0d stray), fences %0d",
             cyc, n_reset, n_token, n_alloc, used, n_cpl, n_snoop, n_rsp, n_stray, n_fence);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("txn_tracker_tb: %0d errors", errors);
    end
    $finish;
  endfunction

  // Reset with rst_n low for the given cycles
  task automatic apply_reset(int low);
    in_reset = 1;
    reset_left = low;
    while (in_reset) tick(1);
  endtask

  task automatic wait_tokens();
    int waited;
    bit pause;
    pause = k_pause;
    k_pause = 1;
    if ($test$plusargs("trace")) $display("wait_tokens at %0d pause %0d", cyc, k_pause);
    waited = 0;
    while (tokens_out() < BANKS) begin
      tick(1);
      waited++;
      if (waited > 40) begin
        fail($sformatf("only %0d banks hold a token", tokens_out()));
        break;
      end
    end
    k_pause = pause;
  endtask

  // Held replies and reports go out within the given spread
  function automatic void release_holds(int percent, int spread);
    foreach (replies[index]) begin
      if (replies[index].due == NONE && chance(percent)) begin
        replies[index].due = cyc + range(1, spread);
        id_hold_host[replies[index].id] = -1;
      end
    end
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < defer_jobs[link].size(); index++) begin
        if (defer_jobs[link][index].due == NONE && chance(percent)) defer_jobs[link][index].due = cyc + range(2, spread);
      end
      for (int index = 0; index < done_jobs[link].size(); index++) begin
        if (done_jobs[link][index].due == NONE && chance(percent)) done_jobs[link][index].due = cyc + range(1, spread);
      end
    end
  endfunction

  function automatic void release_requester(int host, int spread);
    for (int link = 0; link < LINKS; link++) begin
      for (int index = 0; index < defer_jobs[link].size(); index++) begin
        int id;
        id = defer_jobs[link][index].id;
        if (defer_jobs[link][index].due == NONE && int'(id_rec[id].host) == host) defer_jobs[link][index].due = cyc + range(2, spread);
      end
    end
  endfunction

  function automatic void default_knobs();
    k_alloc = 60;
    k_victim = 20;
    k_density = 30;
    k_full_mask = 0;
    k_requesters = '1;
    k_snoopable = '1;
    k_reply_min = 1;
    k_reply_max = 20;
    k_reply_hold = 0;
    k_hold_victim_host = 0;
    k_defer_min = 2;
    k_defer_max = 20;
    k_defer_hold = 0;
    k_defer_hold_hosts = '1;
    k_credit_min = 1;
    k_credit_max = 8;
    k_done_min = 1;
    k_done_max = 20;
    k_done_hold = 0;
    k_stray = 0;
    k_stray_hosts = '0;
    k_dup = 0;
    k_step = 70;
    k_step_gap = 2;
    k_step_pause = 0;
    k_map_flip = 0;
    k_pause = 0;
    k_banks = '1;
    for (int bank = 0; bank < BANKS; bank++) k_bank_gate[bank] = 0;
    for (int link = 0; link < LINKS; link++) begin
      k_link_gate[link] = 0;
      k_snoop_credit[link] = 80;
      k_snoop_cap[link] = SNOOP_CREDIT_MAX;
    end
  endfunction

  function automatic void random_knobs();
    k_alloc = range(20, 100);
    k_victim = range(0, 50);
    k_density = range(5, 60);
    k_full_mask = chance(10);
    k_reply_min = 1;
    k_reply_max = range(2, 60);
    k_reply_hold = chance(30) ? range(1, 15) : 0;
    k_defer_min = 2;
    k_defer_max = range(3, 60);
    k_defer_hold = chance(30) ? range(5, 40) : 0;
    k_credit_min = 1;
    k_credit_max = range(1, 12);
    k_done_min = 1;
    k_done_max = range(1, 40);
    k_done_hold = chance(20) ? range(1, 20) : 0;
    for (int bank = 0; bank < BANKS; bank++) k_bank_gate[bank] = chance(8);
    for (int link = 0; link < LINKS; link++) begin
      k_link_gate[link] = chance(10);
      k_snoop_credit[link] = chance(15) ? range(0, 10) : range(30, 100);
      k_snoop_cap[link] = chance(20) ? range(1, 6) : SNOOP_CREDIT_MAX;
    end
  endfunction

  // Link map changes that the test asks for
  function automatic void flip_maps();
    if (k_map_flip > 0 && chance(k_map_flip)) begin
      map_target[range(0, HOSTS - 1)] ^= 1'b1;
    end
  endfunction

  task automatic run(int count);
    repeat (count) begin
      flip_maps();
      tick(1);
    end
  endtask

  // Drain: everything outstanding completes, then the tracker is idle
  task automatic drain(int limit);
    int waited;
    bit busy;
    k_alloc = 0;
    k_banks = '1;
    k_stray = 0;
    k_dup = 0;
    k_reply_hold = 0;
    k_defer_hold = 0;
    k_done_hold = 0;
    k_hold_victim_host = 0;
    k_map_flip = 0;
    k_step_pause = 0;
    for (int bank = 0; bank < BANKS; bank++) k_bank_gate[bank] = 0;
    for (int link = 0; link < LINKS; link++) begin
      k_link_gate[link] = 0;
      k_snoop_credit[link] = 80;
      k_snoop_cap[link] = SNOOP_CREDIT_MAX;
    end
    release_holds(100, 30);
    waited = 0;
    do begin
      tick(1);
      waited++;
      if (waited % 100 == 0) release_holds(100, 30);
      busy = replies.size() > 0 || alloc_queue.size() > 0;
      for (int id = 0; id < BIIDS; id++) if (id_state[id] == ID_OPEN) busy = 1;
      for (int host = 0; host < HOSTS; host++) if (fence_run[host] || (live_target[host] && host_queue[host].size() > 0)) busy = 1;
      if (waited > limit) begin
        int open;
        open = 0;
        for (int id = 0; id < BIIDS; id++) begin
          if (id_state[id] == ID_OPEN) begin
            open++;
            $display("  open BI-ID %0d: bank %0d link %0d mask %h flag %0d sent %0d admitted %0d", id, id_bank[id], id_rec[id].link,
                     id_mask[id], id_flag[id], id_sent[id], id_admit[id]);
          end
        end
        fail($sformatf("drain not finished: %0d open BI-IDs, %0d replies due", open, replies.size()));
        return;
      end
    end while (busy);
    tick(30);
    if (tokens_out() != BANKS) fail($sformatf("after the drain only %0d banks hold a token", tokens_out()));
    for (int host = 0; host < HOSTS; host++) begin
      if (!taint[host] && unanswered[host] != 0) fail($sformatf("host %0d has %0d snoops unanswered after the drain", host, unanswered[host]));
    end
  endtask

  // Fence of one host: the live bit falls, in-flight lookups end, then the sweep starts
  task automatic start_fence(int host, int lookups);
    live_target[host] = 1'b0;
    run(lookups);
    k_requesters[host] = 1'b0;
    run(range(1, 4));
    fence_request = 1;
    fence_request_host = host;
    run(1);
  endtask

  // A host made live again: its replies are in or dropped, its count flushed, and no allocation is in flight
  task automatic enable_hosts(logic [HOSTS-1:0] hosts);
    bit pause;
    for (int index = replies.size() - 1; index >= 0; index--) begin
      if (hosts[replies[index].host]) replies.delete(index);
    end
    pause = k_pause;
    k_pause = 1;
    for (int waited = 0; waited < 500 && alloc_queue.size() > 0; waited++) run(1);
    run(2);
    flush_request = 1;
    flush_request_hosts = hosts;
    run(12);
    live_target = live_target | hosts;
    run(4);
    k_requesters = k_requesters | hosts;
    k_pause = pause;
  endtask

  // Fences of a group of hosts, started a few cycles apart; held requests of
  // the fenced hosts go out only once their sweep is done
  task automatic fence_hosts(logic [HOSTS-1:0] hosts, int gap);
    int order [HOSTS];
    int waited;
    for (int host = 0; host < HOSTS; host++) order[host] = host;
    for (int host = HOSTS - 1; host > 0; host--) begin
      int other;
      int swap;
      other = range(0, host);
      swap = order[host];
      order[host] = order[other];
      order[other] = swap;
    end
    k_defer_hold_hosts = hosts;
    for (int index = 0; index < HOSTS; index++) begin
      if (hosts[order[index]]) begin
        start_fence(order[index], range(2, 12));
        run(range(1, gap));
      end
    end
    waited = 0;
    while (any_fence() && waited < 5000) begin
      run(10);
      waited += 10;
      for (int host = 0; host < HOSTS; host++) begin
        if (fence_run[host] && fence_swept(host) && chance(20)) release_requester(host, 60);
      end
    end
    if (any_fence()) fail("fences still running");
    k_defer_hold_hosts = '1;
    release_holds(100, 40);
    run(range(20, 80));
    enable_hosts(hosts);
  endtask

  function automatic bit any_fence();
    for (int host = 0; host < HOSTS; host++) if (fence_run[host]) return 1;
    return 0;
  endfunction

  // Tests

  // Every BI-ID handed out, none twice, with full snoop masks
  // Allocation stops and every held answer goes out until no BI-ID is open
  task automatic free_all_ids();
    int open_ids;
    k_alloc = 0;
    release_holds(100, 20);
    open_ids = BIIDS;
    for (int waited = 0; waited < 4000 && open_ids > 0; waited++) begin
      run(1);
      open_ids = 0;
      for (int id = 0; id < BIIDS; id++) open_ids += int'(id_state[id] == ID_OPEN);
    end
    if (open_ids > 0) fail($sformatf("%0d BI-IDs still open after the release", open_ids));
  endtask

  task automatic test_tokens();
    int quiet;
    int in_use;
    wait_tokens();
    k_alloc = 100;
    k_full_mask = 1;
    k_victim = 25;
    k_hold_victim_host = 1;
    k_defer_hold = 100;
    k_reply_max = 12;
    k_snoop_credit[0] = 100;
    k_snoop_credit[1] = 100;
    quiet = 0;
    for (int waited = 0; waited < 6000 && quiet < 60; waited++) begin
      run(1);
      in_use = 0;
      for (int id = 0; id < BIIDS; id++) in_use += int'(id_state[id] != ID_FREE);
      quiet = (in_use == BIIDS && token_valid == '0) ? quiet + 1 : 0;
    end
    for (int id = 0; id < BIIDS; id++) begin
      if (id_uses[id] == 0) fail($sformatf("BI-ID %0d was never handed out", id));
    end
    if (quiet < 60) fail($sformatf("only %0d BI-IDs in use after the fill", in_use));

    // Release in random order and refill
    k_full_mask = 0;
    k_density = 40;
    k_defer_hold = 20;
    for (int round = 0; round < 30; round++) begin
      release_holds(15, 40);
      run(60);
    end

    // One bank or two at a time, so that one search or both hand out the IDs
    for (int round = 0; round < 4; round++) begin
      release_holds(100, 20);
      run(150);
      k_banks = (round % 2 == 0) ? BANKS'(1) << range(0, 3) : 4'b0011 << (2 * range(0, 1));
      k_defer_hold = 100;
      k_victim = 0;
      k_density = 10;
      run(700);
      k_banks = '1;
    end

    // Every BI-ID deferred from each bank in turn, banks 0 and 2 on link 0 and
    // banks 1 and 3 on link 1. A fault that touches one ID only shows when that
    // ID is completed to its bank and freed on its link, so the random rounds
    // above can miss it. Completion credits come back slowly here, so that a
    // bank runs out of them while its held completions are released.
    k_credit_min = 4;
    k_credit_max = 12;
    k_victim = 0;
    k_density = 10;
    for (int bank = 0; bank < BANKS; bank++) begin
      free_all_ids();
      for (int host = 0; host < HOSTS; host++) request_link[host] = bank % 2;
      k_banks = BANKS'(1) << bank;
      k_defer_hold = 100;
      k_alloc = 100;
      quiet = 0;
      for (int waited = 0; waited < 4000 && quiet < 20; waited++) begin
        run(1);
        in_use = 0;
        for (int id = 0; id < BIIDS; id++) in_use += int'(id_state[id] != ID_FREE);
        quiet = (in_use == BIIDS) ? quiet + 1 : 0;
      end
      if (quiet < 20) fail($sformatf("bank %0d alone filled only %0d BI-IDs", bank, in_use));
    end
    free_all_ids();

    // Open deferred entries per requester at every BI-ID: each ID is deferred
    // and freed on each link by each host of even parity, sixteen uses of every
    // ID. The deferred entries of one round are held until every ID has been
    // used once more, so that each round takes every ID. A host and a host one
    // bit away never both take part, so a count that a wrong requester bit of
    // one ID moves (the freeing host's count kept, or another host's taken) is
    // never moved back. The fences of all hosts that follow, with no new
    // allocation, are acknowledged only once every host's count is zero
    // ("Partition interfaces", Fences and sweeps).
    k_banks = '1;
    k_victim = 0;
    k_credit_min = 1;
    k_credit_max = 2;
    k_done_max = 3;
    k_reply_max = 4;
    k_defer_max = 6;
    k_density = 5;
    for (int id = 0; id < BIIDS; id++) plan_uses[id] = 0;
    k_req_plan = 1;
    k_defer_hold = 100;
    k_alloc = 100;
    begin
      int target;
      int least;
      target = 1;
      for (int waited = 0; waited < 12000 && target <= 16; waited++) begin
        run(1);
        least = plan_uses[0];
        for (int id = 1; id < BIIDS; id++) if (plan_uses[id] < least) least = plan_uses[id];
        if (least >= target) begin
          release_holds(100, 20);
          target++;
        end
      end
      if (target <= 16) fail($sformatf("requester plan reached only %0d uses of every BI-ID", target - 1));
    end
    free_all_ids();
    k_req_plan = 0;
    k_done_max = 20;
    k_reply_max = 12;
    k_defer_max = 20;
    k_density = 10;
    k_alloc = 0;
    k_defer_hold = 0;
    k_step = 90;
    fence_hosts('1, 6);

    k_alloc = 100;
    k_banks = '1;
    k_credit_min = 1;
    k_credit_max = 8;
    for (int host = 0; host < HOSTS; host++) request_link[host] = range(0, 1);
    k_defer_hold = 25;
    k_victim = 20;
    release_holds(60, 100);
    run(200);
    k_step = 90;
    fence_hosts('1, 6);
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 10; phase++) begin
      random_knobs();
      k_map_flip = chance(50) ? range(1, 10) : 0;
      k_stray = chance(30) ? range(1, 10) : 0;
      k_stray_hosts = HOSTS'(1) << range(0, HOSTS - 1);
      k_dup = chance(20) ? range(1, 10) : 0;
      run(range(200, 500));

      // Live hosts leave and come back without a fence
      if (chance(50)) begin
        int host;
        host = range(0, HOSTS - 1);
        live_target[host] = 1'b0;
        k_requesters[host] = 1'b0;
        run(range(20, 120));
        enable_hosts(HOSTS'(1) << host);
      end
      release_holds(70, 100);
    end
  endtask

  // Completion and BISnp credits
  task automatic test_credits();
    wait_tokens();
    k_reply_max = 4;
    k_defer_max = 6;
    k_alloc = 100;
    k_defer_hold = 60;
    k_hold_victim_host = 1;
    run(600);
    k_defer_hold = 25;
    release_holds(30, 200);

    // Bank credits, one bank at a time
    for (int round = 0; round < 12; round++) begin
      for (int bank = 0; bank < BANKS; bank++) k_bank_gate[bank] = chance(60);
      release_holds(20, 100);
      run(range(40, 120));
    end
    for (int bank = 0; bank < BANKS; bank++) k_bank_gate[bank] = 0;

    // Link credits
    for (int round = 0; round < 12; round++) begin
      for (int link = 0; link < LINKS; link++) k_link_gate[link] = chance(60);
      release_holds(20, 100);
      run(range(40, 120));
    end
    for (int link = 0; link < LINKS; link++) k_link_gate[link] = 0;

    // BISnp credits: none, one at a time, then a full 63
    for (int link = 0; link < LINKS; link++) k_snoop_credit[link] = 0;
    run(100);
    for (int round = 0; round < 20; round++) begin
      int link;
      link = range(0, 1);
      k_snoop_credit[link] = 100;
      k_snoop_cap[link] = snoop_credits[link] + 1;
      run(range(5, 30));
      k_snoop_credit[link] = 0;
    end
    k_alloc = 0;
    for (int link = 0; link < LINKS; link++) begin
      k_snoop_cap[link] = SNOOP_CREDIT_MAX;
      k_snoop_credit[link] = 100;
    end
    run(120);
    for (int link = 0; link < LINKS; link++) k_snoop_credit[link] = 0;
    k_alloc = 100;
    k_full_mask = 1;
    run(300);
    for (int link = 0; link < LINKS; link++) k_snoop_credit[link] = 30;
    run(300);
    k_full_mask = 0;
    k_step = 90;
    fence_hosts('1, 6);
  endtask

  // Stray responses of every kind, then the hosts that sent them are flushed
  task automatic test_stray();
    logic [HOSTS-1:0] strays;
    wait_tokens();
    k_alloc = 80;
    k_reply_max = 30;
    k_defer_max = 40;
    k_defer_hold = 20;
    strays = '1;
    k_stray_hosts = strays;
    for (int phase = 0; phase < 6; phase++) begin
      k_stray = range(20, 80);
      k_dup = range(0, 20);
      run(300);
      release_holds(50, 50);
    end
    k_stray = 0;
    k_dup = 0;
    live_target = '0;
    k_requesters = '0;
    run(40);

    enable_hosts(strays);
    run(400);
  endtask

  // Fences of all hosts, several sweeping at once
  task automatic test_fence();
    logic [HOSTS-1:0] left;
    wait_tokens();
    k_alloc = 50;
    k_defer_hold = 15;
    k_reply_max = 40;
    k_step = 90;
    k_step_pause = 1;
    run(200);
    left = '1;
    while (left != '0) begin
      logic [HOSTS-1:0] group;
      group = '0;
      for (int member = range(1, 4); member > 0 && left != '0; member--) begin
        int host;
        host = pick_host(left);
        group[host] = 1'b1;
        left[host] = 1'b0;
      end
      fence_hosts(group, 250);
      run(range(50, 150));
    end
  endtask

  // Resets in the middle of traffic
  task automatic test_reset();
    for (int round = 0; round < 8; round++) begin
      wait_tokens();
      random_knobs();
      k_alloc = 100;
      run(range(30, 300));
      if (chance(40)) begin
        start_fence(range(0, HOSTS - 1), 3);
        run(range(10, 200));
      end
      // reset just after an allocation, while the queue holds it
      for (int waited = 0; waited < 50 && alloc_valid == '0; waited++) run(1);
      run(range(0, 3));
      k_requesters = '1;
      default_knobs();
      apply_reset(range(48, 60));
    end
    wait_tokens();
    random_knobs();
    run(300);
  endtask

  // Link map changes, live hosts leaving with full queues, round robin
  task automatic test_links();
    wait_tokens();
    k_alloc = 90;
    k_density = 50;
    k_reply_max = 10;
    for (int phase = 0; phase < 8; phase++) begin
      int host;
      k_map_flip = range(2, 30);
      for (int link = 0; link < LINKS; link++) k_snoop_credit[link] = range(20, 100);
      run(200);

      // Queues fill behind a link without credits, then one of its hosts leaves
      k_snoop_credit[0] = 0;
      k_map_flip = 0;
      run(60);
      host = pick_host(~map_target & live_target);
      if (host >= 0) begin
        live_target[host] = 1'b0;
        k_requesters[host] = 1'b0;
        run(20);
        k_snoop_credit[0] = 100;
        run(range(20, 80));
        enable_hosts(HOSTS'(1) << host);
      end else begin
        k_snoop_credit[0] = 100;
      end
    end
  endtask

  // The token rule of the specification: no token while a live host's BISnp queue is full
  task automatic test_queue_full();
    wait_tokens();
    k_gate_check = 1;
    k_full_mask = 0;
    k_density = 0;
    k_snoopable = 16'h0001;
    k_requesters = 16'hFFFE;
    k_victim = 0;
    k_alloc = 100;
    for (int link = 0; link < LINKS; link++) k_snoop_credit[link] = 0;
    run(200);
    k_gate_check = 0;
    k_snoopable = '1;
    k_requesters = '1;
  endtask

  // No token while a host's BISnp queue lacks room for it. Host 9 (link 1)
  // has its queue filled while link 1 gets no credits, and then no bank may
  // get a token, so an allocation for host 5 (link 0) never waits behind one
  // for host 9. One credit on link 1 frees one entry, after which snoops for
  // host 5 must leave on link 0. Random rounds with one link starved follow.
  task automatic test_token_room();
    int tokens;
    int sent;
    k_snoop_credit[1] = 0;
    wait_tokens();
    k_room_check = 1;
    k_victim = 0;
    k_full_mask = 1;
    k_snoopable = 16'h0200;
    k_requesters = 16'h00DF;
    k_alloc = 100;
    k_snoop_credit[0] = 100;

    // Host 9's queue fills behind link 1
    for (int waited = 0; waited < 400 && !(snoop_credits[1] == 0 && host_queue[9].size() >= QUEUE_DEPTH); waited++) run(1);
    run(40);
    if (snoop_credits[1] != 0 || host_queue[9].size() < QUEUE_DEPTH) begin
      fail($sformatf("host 9 has %0d BISnps unsent and link 1 %0d credits", host_queue[9].size(), snoop_credits[1]));
    end

    // Nothing for host 9 can leave, so no bank may get a token
    tokens = n_token;
    k_snoopable = 16'h0020;
    run(200);
    if (n_token != tokens) fail($sformatf("%0d tokens handed out while host 9's BISnp queue was full", n_token - tokens));

    // One credit on link 1 frees one entry, and snoops for host 5 follow on link 0
    k_snoop_cap[1] = 1;
    k_snoop_credit[1] = 100;
    for (int waited = 0; waited < 20 && snoop_credits[1] == 0; waited++) run(1);
    k_snoop_credit[1] = 0;
    sent = sent_to[5];
    run(150);
    if (sent_to[5] == sent) fail("no BISnp for host 5 left link 0 after host 9's queue had room again");
    if (snoop_credits[1] != 0) fail($sformatf("link 1 holds %0d credits", snoop_credits[1]));

    // Random rounds, each with one link starved for a while
    default_knobs();
    k_requesters = '1;
    for (int round = 0; round < 8; round++) begin
      random_knobs();
      k_density = range(30, 90);
      k_victim = range(0, 30);
      k_snoop_credit[round % 2] = 0;
      run(range(150, 300));
      k_snoop_credit[round % 2] = range(30, 100);
      release_holds(70, 60);
      run(range(50, 100));
    end
  endtask

  // Watchdog
  initial begin
    #(real'(cycle_limit + 5000) * 1.0);
    $display("ERROR: watchdog");
    $display("BENCH FAIL (watchdog)");
    $error("txn_tracker_tb: watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng = rng ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    void'(rnd());
    for (int id = 0; id < BIIDS; id++) id_uses[id] = 0;
    for (int host = 0; host < HOSTS; host++) request_link[host] = range(0, 1);
    default_knobs();
    $display("test %s, seed %0d, period %0.4f ns", test_name, seed, period_ns);
    apply_reset(48);
    if ($test$plusargs("trace")) $display("after reset at %0d pause %0d", cyc, k_pause);
    case (test_name)
      "tokens": test_tokens();
      "random": test_random();
      "credits": test_credits();
      "stray": test_stray();
      "fence": test_fence();
      "reset": test_reset();
      "links": test_links();
      "queue_full": test_queue_full();
      "token_room": test_token_room();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    drain(3000);
    finish_run();
  end

endmodule
