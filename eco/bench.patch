--- a/model/dir_model.sv
+++ b/model/dir_model.sv
@@ -133,6 +133,14 @@
     int snoop_op;
   } outcome_t;
 
+  // A change of one host's live bit, known to fall between two cycles
+  typedef struct {
+    int host;
+    bit live;
+    longint from;
+    longint to;
+  } live_event_t;
+
   // A tracker entry: a deferred request or a victim
   typedef struct {
     int id;
@@ -434,6 +442,7 @@
     int max_worlds_seen;
     int lookups;
     int victims;
+    live_event_t live_events[$];
 
     function new();
       reset(0);
@@ -460,6 +469,7 @@
       failure = "";
       failing_addr = '0;
       failing_addr_valid = 1'b0;
+      live_events.delete();
     endfunction
 
     function void fail(string message);
@@ -478,6 +488,103 @@
       return excluded.exists(key_of(addr));
     endfunction
 
+    // Live hosts
+    function void live_change(int host, bit now_live, longint from, longint to);
+      live_event_t ev;
+      ev.host = host;
+      ev.live = now_live;
+      ev.from = from;
+      ev.to = to;
+      live_events.push_back(ev);
+    endfunction
+
+    // Every change that ended by a cycle
+    function bit [15:0] live_by(longint cycle);
+      bit [15:0] live = 16'hFFFF;
+      foreach (live_events[i]) begin
+        if (live_events[i].to <= cycle) begin
+          live[live_events[i].host] = live_events[i].live;
+        end
+      end
+      return live;
+    endfunction
+
+    // Values the live hosts may have had at one cycle between from and to:
+    // those before the window and each prefix of the changes that overlap it
+    function void live_options(longint from, longint to, ref bit [15:0] options[$]);
+      bit [15:0] live = live_by(from);
+      options.delete();
+      options.push_back(live);
+      foreach (live_events[i]) begin
+        if (live_events[i].to > from && live_events[i].from < to && live[live_events[i].host] != live_events[i].live) begin
+          live[live_events[i].host] = live_events[i].live;
+          options.push_back(live);
+        end
+      end
+    endfunction
+
+    // Hosts whose fence may have swept a set before a cycle and has not yet
+    // been acknowledged
+    function bit [15:0] sweeping(longint cycle);
+      bit [15:0] hosts = '0;
+      foreach (live_events[i]) begin
+        if (live_events[i].from < cycle) begin
+          hosts[live_events[i].host] = !live_events[i].live;
+        end
+      end
+      return hosts;
+    endfunction
+
+    // Earliest cycle at which a fence took the host out of snoop masks after a cycle, -1 if none
+    function longint fenced_after(int host, longint cycle);
+      foreach (live_events[i]) begin
+        if (live_events[i].host == host && !live_events[i].live && live_events[i].to >= cycle) begin
+          return live_events[i].from;
+        end
+      end
+      return -1;
+    endfunction
+
+    // One sweep step on a set of one state
+    function void sweep_set(dir_world w, int key, bit [15:0] hosts);
+      dir_set s = w.modify(key);
+      for (int way = 0; way < WAYS; way++) begin
+        if (s.state[way] != ST_POISON) begin
+          s.sharers[way] = s.sharers[way] & ~hosts;
+          if (s.sharers[way] == 0 && !s.pending[way] && (s.state[way] == ST_S || s.state[way] == ST_E)) begin
+            s.state[way] = ST_I;
+            s.line[way] = '0;
+          end
+        end
+      end
+    endfunction
+
+    function bit holds_any(dir_world w, int key, bit [15:0] hosts);
+      dir_set s;
+      if (!w.sets.exists(key)) begin
+        return 1'b0;
+      end
+      s = w.sets[key];
+      for (int way = 0; way < WAYS; way++) begin
+        if (s.state[way] != ST_POISON && (s.sharers[way] & hosts) != 0) begin
+          return 1'b1;
+        end
+      end
+      return 1'b0;
+    endfunction
+
+    // An acknowledged fence has swept every set of every bank
+    function void fence_swept(int host);
+      bit [15:0] me = 16'd1 << host;
+      foreach (worlds[i]) begin
+        foreach (worlds[i].sets[k]) begin
+          if (holds_any(worlds[i], k, me)) begin
+            sweep_set(worlds[i], k, me);
+          end
+        end
+      end
+    endfunction
+
     function void accept(int seq, int link, longint cycle, addr_t addr, bit [15:0] tag, int host, int req_state, int opcode);
       req_t r;
       r.seq = seq;
@@ -688,16 +795,26 @@
       answered = '0;
       foreach (e.snoops[j]) begin
         snoop_t s = snoops[e.snoops[j]];
-        if (s.resp_cycle < 0) begin
-          return -1;
-        end
-        answered[s.host] = 1'b1;
-        if (s.resp_cycle > ready) begin
-          ready = s.resp_cycle;
+        if (s.resp_cycle >= 0) begin
+          answered[s.host] = 1'b1;
+          if (s.resp_cycle > ready) begin
+            ready = s.resp_cycle;
+          end
         end
       end
-      if ((answered & e.snoop_mask) != e.snoop_mask) begin
-        return -1;
+
+      // A fence clears its host from the outstanding mask
+      for (int h = 0; h < 16; h++) begin
+        if (e.snoop_mask[h] && !answered[h]) begin
+          longint fenced = fenced_after(h, e.accept_cycle);
+          if (fenced < 0) begin
+            return -1;
+          end
+          answered[h] = 1'b1;
+          if (fenced > ready) begin
+            ready = fenced;
+          end
+        end
       end
       return ready;
     endfunction
@@ -720,14 +837,19 @@
         s.line[e.way] = '0;
         w.entries[id].cpl_kind = RES_ERROR;
       end else begin
+        bit [15:0] live = live_by((e.done_by >= 0) ? e.done_by : now);
         s.pending[e.way] = 1'b0;
         if (e.req_state == ST_E) begin
-          s.sharers[e.way] = 16'd1 << e.host;
+          s.sharers[e.way] = (16'd1 << e.host) & live;
           s.state[e.way] = ST_E;
         end else begin
-          s.sharers[e.way] = s.sharers[e.way] | (16'd1 << e.host);
+          s.sharers[e.way] = (s.sharers[e.way] | (16'd1 << e.host)) & live;
           s.state[e.way] = ST_S;
         end
+        if (s.sharers[e.way] == 0) begin
+          s.state[e.way] = ST_I;
+          s.line[e.way] = '0;
+        end
         w.entries[id].cpl_kind = RES_COMPLETE;
       end
       if (w.inject_armed[bank]) begin
@@ -757,7 +879,7 @@
     endfunction
 
     // One lookup on one world; returns its outcome
-    function outcome_t lookup(dir_world w, req_t r, bit token);
+    function outcome_t lookup(dir_world w, req_t r, bit token, bit [15:0] live);
       outcome_t o;
       int key = key_of(r.addr);
       int bank = bank_of(r.addr);
@@ -803,21 +925,23 @@
             if (r.req_state == ST_S || r.req_state == ST_E) begin
               int way = s.find(r.addr);
               if (way >= 0) begin
-                bit [15:0] others = s.sharers[way] & ~me;
+                // A host that is not live neither blocks a grant nor is snooped, so
+                // a hit without live sharers is granted in its own way
+                bit [15:0] others = s.sharers[way] & live & ~me;
                 o.way = way;
                 if (s.pending[way]) begin
                   o.kind = RES_RETRY;
-                end else if (s.state[way] == ST_S && r.req_state == ST_S) begin
-                  s.sharers[way] = s.sharers[way] | me;
-                  s.touch(way);
-                  o.kind = RES_GRANT;
-                  o.state = ST_S;
                 end else if (others == 0) begin
                   s.sharers[way] = me;
                   s.state[way] = r.req_state;
                   s.touch(way);
                   o.kind = RES_GRANT;
                   o.state = r.req_state;
+                end else if (s.state[way] == ST_S && r.req_state == ST_S) begin
+                  s.sharers[way] = s.sharers[way] | me;
+                  s.touch(way);
+                  o.kind = RES_GRANT;
+                  o.state = ST_S;
                 end else begin
                   o.alloc = 1'b1;
                   o.snoop_mask = others;
@@ -848,7 +972,7 @@
                     o.alloc = 1'b1;
                     o.victim = 1'b1;
                     o.way = victim;
-                    o.snoop_mask = s.sharers[victim];
+                    o.snoop_mask = s.sharers[victim] & live;
                     o.snoop_op = SNP_INV;
                     if (token) begin
                       s.pending[victim] = 1'b1;
@@ -863,8 +987,10 @@
             o.kind = RES_ACK;
             if (way >= 0) begin
               o.way = way;
+              // The line ends once no live sharer is left, as the next sweep
+              // would end it, and the fenced hosts stay in the stored vector
               s.sharers[way] = s.sharers[way] & ~me;
-              if (s.sharers[way] == 0 && !s.pending[way]) begin
+              if ((s.sharers[way] & live) == 0 && !s.pending[way]) begin
                 s.state[way] = ST_I;
                 s.line[way] = '0;
               end
@@ -960,33 +1086,51 @@
         if (!ok) begin
           continue;
         end
-        for (int token = 1; token >= 0; token--) begin
-          dir_world next = (token == 1) ? base.clone() : base;
-          outcome_t o = lookup(next, r, token[0]);
-          if (token == 0 && !o.alloc) begin
-            break;
-          end
-          predictions = {predictions, $sformatf(" %s/%0d", kind_name(o.kind), o.state)};
-          if (o.kind != r.kind || o.state != r.state) begin
-            if (!o.alloc) begin
-              break;
-            end
-            continue;
-          end
-          if (r.kind != RES_DEFER && r.bi_id != 0) begin
-            continue;
-          end
-          if (o.alloc && token == 1) begin
-            if (!add_entry(next, r, o)) begin
-              predictions = {predictions, " [", next.note, "]"};
-              continue;
+        // The sweep may have passed the set, and a live bit may have changed while the lookup was on its way
+        begin
+          dir_world starts[$];
+          bit [15:0] lives[$];
+          bit [15:0] swept = sweeping(r.result_cycle);
+          starts.push_back(base);
+          if (swept != 0 && holds_any(base, key, swept)) begin
+            dir_world later = base.clone();
+            sweep_set(later, key, swept);
+            starts.push_back(later);
+          end
+          live_options(r.accept_cycle, r.result_cycle, lives);
+          foreach (starts[v]) begin
+            foreach (lives[m]) begin
+              bit last = (m == lives.size() - 1);
+              for (int token = 1; token >= 0; token--) begin
+                dir_world next = (token == 1 || !last) ? starts[v].clone() : starts[v];
+                outcome_t o = lookup(next, r, token[0], lives[m]);
+                if (token == 0 && !o.alloc) begin
+                  break;
+                end
+                predictions = {predictions, $sformatf(" %s/%0d", kind_name(o.kind), o.state)};
+                if (o.kind != r.kind || o.state != r.state) begin
+                  if (!o.alloc) begin
+                    break;
+                  end
+                  continue;
+                end
+                if (r.kind != RES_DEFER && r.bi_id != 0) begin
+                  continue;
+                end
+                if (o.alloc && token == 1) begin
+                  if (!add_entry(next, r, o)) begin
+                    predictions = {predictions, " [", next.note, "]"};
+                    continue;
+                  end
+                end
+                branch_world.push_back(next);
+                branch_subset.push_back(subset);
+                if (!o.alloc) begin
+                  break;
+                end
+              end
             end
           end
-          branch_world.push_back(next);
-          branch_subset.push_back(subset);
-          if (!o.alloc) begin
-            break;
-          end
         end
       end
 
--- a/tests/bank/dir_bank_tb.sv
+++ b/tests/bank/dir_bank_tb.sv
@@ -34,7 +34,9 @@
 // Inputs whose registered value and direct value could differ in the cycle in
 // which the bank uses them are changed only where both agree: live_hosts and
 // inject_arm in read slots (used in B4, a write slot), sweep_run and tokens in
-// write slots (used in B1, a read slot, and in B4 two cycles later).
+// write slots (used in B1, a read slot, and in B4 two cycles later). The one
+// exception is test=fence_window, which changes live_hosts in a chosen cycle
+// after a lookup's read edge, with nothing else in flight.
 
 module dir_bank_tb;
   timeunit 1ns;
@@ -250,6 +252,16 @@
   ev_t ev_inj [$];
   outcome_t outcome [int];
 
+  // What the bank was seen to do, for the directed tests' own checks
+  int read_edge [int];          // lookup id to the cycle of its B1 (its read edge)
+  int macro_read [int];         // cycle to the row that the data macros read at its edge
+  bank_res_t seen_res [int];    // lookup id to its ordered result
+  int seen_res_cycle [int];
+  bank_res_t seen_cpl [int];    // BI-ID to its completion's result
+  int seen_cpl_cycle [int];
+  alloc_t seen_alloc [int];     // BI-ID to its allocation
+  int n_alloc_seen;
+
   // Statistics
   int n_kind [8];
   int n_alloc;
@@ -303,6 +315,11 @@
   int tok_dmax;
   bit [ID_W-1:0] next_tok;
   bit [HOSTS-1:0] live_req;
+  int fence_watch;              // lookup id whose read edge times the fence
+  int fence_delay;
+  int fence_cycle;
+  int fence_applied;
+  bit [HOSTS-1:0] fence_live;
   bit arm_req;
   bit arm_dbl_req;
   bit [WAY_W-1:0] arm_way_req;
@@ -486,7 +503,11 @@
     return -1;
   endfunction
 
-  function automatic void lookup_b4(mop_t o, int b, int s, bit [NW-1:0] unc, bit [HOSTS-1:0] live);
+  // A lookup read at edge k uses two samples of live_hosts: the one registered at
+  // k + 1 for the alone test of every way (kept in B3) and the one registered at
+  // k + 2 for the snoop vector of a DEFER (B4).
+  function automatic void lookup_b4(mop_t o, int b, int s, bit [NW-1:0] unc, bit [HOSTS-1:0] live_alone,
+                                    bit [HOSTS-1:0] live_snoop);
     bank_op_t op;
     bank_res_t r;
     outcome_t oc;
@@ -500,6 +521,7 @@
     int freew;
     int v;
     bit [NW-1:0] elig;
+    bit [NW-1:0] alone;
     mway_t e;
 
     op = o.lk;
@@ -531,6 +553,11 @@
       end
     end
 
+    // alone: every sharer but the requester is fenced
+    for (int w = 0; w < NW; w++) begin
+      alone[w] = (dirm[s][w].sh & ~hb & live_alone) == '0;
+    end
+
     if (unc != '0 || !(is_read_op || is_evict || is_conflict)) begin
       r.word.kind = RES_ERROR;
     end else if (is_conflict) begin
@@ -539,7 +566,7 @@
       r.word.kind = RES_ACK;
       if (hitw >= 0) begin
         dirm[s][hitw].sh = dirm[s][hitw].sh & ~hb;
-        if (dirm[s][hitw].sh == '0 && !dirm[s][hitw].pend) begin
+        if (alone[hitw] && !dirm[s][hitw].pend) begin
           dirm[s][hitw].st = MI;
         end
         oc.way = 8'(hitw);
@@ -549,7 +576,8 @@
       oc.way = 8'(hitw);
       if (e.pend) begin
         r.word.kind = RES_RETRY;
-      end else if ((e.sh & ~hb) == '0) begin
+      end else if (alone[hitw]) begin
+        // a miss allocated in the hit way
         dirm[s][hitw].st = op.req_state;
         dirm[s][hitw].sh = hb;
         r.word.kind = RES_GRANT;
@@ -577,7 +605,7 @@
         a.rec.link = op.link;
         a.rec.kind = CPL_DEFERRED;
         a.rec.tag = op.tag;
-        a.snoop_mask = e.sh & ~hb;
+        a.snoop_mask = e.sh & ~hb & live_snoop;
         a.snoop_op = op.req_state == ST_E ? SNP_INV : SNP_DATA;
         a.addr = op.addr;
         exp_alloc[b + 2] = '{d: a, victim: 1'b0};
@@ -725,6 +753,7 @@
     bit [NW-1:0] unc;
     bit [NW-1:0] corr;
     bit [HOSTS-1:0] live;
+    bit [HOSTS-1:0] live_alone;
     int freed;
     int iw;
     ev_t ev;
@@ -735,6 +764,7 @@
     o = inflight[b - 3];
     s = int'(o.set[SW-1:0]);
     live = live_h[(b - 1) % 32];
+    live_alone = live_h[(b - 2) % 32];
     if (tok_pend_t >= 0 && tok_pend_t <= b - 2) begin
       tok_held = 1'b1;
       tok_id = tok_pend_id;
@@ -756,7 +786,7 @@
 
     freed = -1;
     case (o.kind)
-      K_LOOKUP: lookup_b4(o, b, s, unc, live);
+      K_LOOKUP: lookup_b4(o, b, s, unc, live_alone, live);
       K_CPL: freed = cpl_b4(o, b, s, unc, live);
       K_SWEEP: sweep_b4(s, live);
       default: ;
@@ -827,6 +857,7 @@
     bit applied;
     lkq_t q;
     cpq_t cq;
+    mop_t issued;
 
     live_h[n % 32] = live_hosts;
     arm_h[n % 32] = inject_arm;
@@ -840,6 +871,16 @@
     applied = 1'b0;
     if (is_read(n)) begin
       do_b1(n);
+      if (inflight.exists(n)) begin
+        issued = inflight[n];
+        if (issued.kind == K_LOOKUP) begin
+          read_edge[int'(issued.id)] = n;
+          if (int'(issued.id) == fence_watch) begin
+            fence_cycle = n + fence_delay;
+            fence_watch = -1;
+          end
+        end
+      end
     end else begin
       applied = do_b4(n, armreg, 1'b0);
     end
@@ -989,6 +1030,13 @@
                        er.silent_only ? " (silent: link and bi_id)" : ""));
         return;
       end
+      if (got.ordered) begin
+        seen_res[int'(er.id)] = got;
+        seen_res_cycle[int'(er.id)] = n;
+      end else begin
+        seen_cpl[int'(got.word.bi_id)] = got;
+        seen_cpl_cycle[int'(got.word.bi_id)] = n;
+      end
     end else if (res_valid !== 1'b0) begin
       fail($sformatf("res_valid is %b with no result due: %s", res_valid, res_str(bank_res_t'(res_data))));
       return;
@@ -1015,6 +1063,8 @@
                        ea.victim ? " (victim)" : ""));
         return;
       end
+      seen_alloc[int'(ga.rec.bi_id)] = ga;
+      n_alloc_seen++;
       tracker_take(n, ga);
     end else if (alloc_valid !== 1'b0) begin
       fail($sformatf("alloc_valid is %b with no allocation due: %s", alloc_valid, alloc_str(alloc_t'(alloc_data))));
@@ -1069,6 +1119,10 @@
     void'(do_b4(c0 + 3, arm_h[(c0 + 2) % 32], 1'b1));
   endfunction
 
+  function automatic void note_read(bit [7:0] row);
+    macro_read[cyc] = int'(row);
+  endfunction
+
   // ------------------------------------------------------------------
   // The tracker's side: tokens and completions
   // ------------------------------------------------------------------
@@ -1159,6 +1213,14 @@
       tok_sent = n;
     end
 
+    // a fence timed from a lookup's read edge, in any slot
+    if (fence_cycle >= 0 && n >= fence_cycle) begin
+      live_req = fence_live;
+      live_hosts = fence_live;
+      fence_applied = n;
+      fence_cycle = -1;
+    end
+
     // live hosts and injection in read slots
     if (is_read(n)) begin
       live_hosts = live_req;
@@ -1481,6 +1543,8 @@
     id = rd(2, ST_E, set, z);   wait_outcome(id, oc);
     wait_idle();
 
+    case_fenced_sharers();
+
     // every host shares one line, then one asks for E
     for (int h = 0; h < HOSTS; h++) begin
       id = rd(h, ST_S, 8'h77, x);
@@ -1511,6 +1575,384 @@
     finish_run();
   endtask
 
+  // Hits on lines whose sharers are all fenced, with no sweep running
+  task automatic case_fenced_sharers();
+    int id;
+    int set;
+    outcome_t oc;
+    bit [TAG_W-1:0] tags [NW];
+    bit [TAG_W-1:0] y;
+    bit [TAG_W-1:0] p;
+
+    // x in way 0 held in E by host 6 alone, the last way free
+    set = 8'h31;
+    for (int w = 0; w < NW; w++) begin
+      tags[w] = rtag();
+    end
+    y = tags[NW - 1];
+    for (int w = 0; w < NW - 1; w++) begin
+      id = rd(w == 0 ? 6 : 7 + w % 8, ST_E, set, tags[w]);
+      wait_outcome(id, oc);
+      if (oc.kind != RES_GRANT || oc.way != 8'(w)) begin
+        bench_bug($sformatf("fill of set %0h way %0d went to way %0d (%s)", set, w, oc.way, kind_name(oc.kind)));
+      end
+    end
+    set_live(16'hFFFF & ~(16'(1) << 6));
+
+    // granted in the hit way, the free way stays free
+    id = rd(3, ST_E, set, tags[0]);
+    wait_outcome(id, oc);
+    if (oc.kind != RES_GRANT || oc.way != 8'd0 || oc.claimed) begin
+      bench_bug($sformatf("READ E of a line held by a host that is not live: %s in way %0d", kind_name(oc.kind), oc.way));
+    end
+    id = rd(4, ST_E, set, y);
+    wait_outcome(id, oc);
+    if (oc.kind != RES_GRANT || oc.way != 8'(NW - 1)) begin
+      bench_bug($sformatf("new line beside it: %s in way %0d", kind_name(oc.kind), oc.way));
+    end
+    id = rd(5, ST_S, set, tags[0]);
+    wait_outcome(id, oc);
+    if (oc.kind != RES_DEFER || oc.way != 8'd0 || oc.snoop != 16'(1) << 3) begin
+      bench_bug($sformatf("READ S of the regranted line: %s in way %0d snooping %h", kind_name(oc.kind), oc.way, oc.snoop));
+    end
+    wait_idle();
+    set_live(16'hFFFF);
+
+    // a pending line whose last live sharer left still gets RETRY
+    set = 8'h32;
+    p = rtag();
+    id = rd(6, ST_S, set, p);   expect_kind(id, RES_GRANT, "pending case sharer");
+    id = rd(2, ST_S, set, p);   expect_kind(id, RES_GRANT, "pending case sharer");
+    cpl_auto = 1'b0;
+    id = rd(3, ST_E, set, p);   expect_kind(id, RES_DEFER, "pending case DEFER");
+    wait_idle();
+    id = ev(2, set, p);         expect_kind(id, RES_ACK, "pending case evict");
+    set_live(16'hFFFF & ~(16'(1) << 6));
+    id = rd(4, ST_S, set, p);   expect_kind(id, RES_RETRY, "READ of a pending line whose sharers are not live");
+    release_all();
+    cpl_auto = 1'b1;
+    wait_idle();
+    id = rd(4, ST_S, set, p);
+    wait_outcome(id, oc);
+    if (oc.kind != RES_DEFER || oc.snoop != 16'(1) << 3) begin
+      bench_bug($sformatf("READ S after the completion: %s snooping %h", kind_name(oc.kind), oc.snoop));
+    end
+    wait_idle();
+    set_live(16'hFFFF);
+  endtask
+
+  // One READ against a fence of host `fenced` whose live_hosts change is
+  // registered at edge k + delay, k being the read edge of the lookup. The line
+  // sits in way 0 of an empty set, held by `holders` (in E when holder_state is
+  // ST_E, then by one host).
+  task automatic window_case(int set, bit [HOSTS-1:0] holders, bit [1:0] holder_state, int requester,
+                             bit [1:0] req_state, int fenced, int delay, bit [2:0] want_kind,
+                             bit [HOSTS-1:0] want_snoop);
+    bit [TAG_W-1:0] x;
+    bit [HOSTS-1:0] req_bit;
+    bit [HOSTS-1:0] after;
+    int id;
+    int k;
+    int bi;
+    int allocs;
+    int observer;
+    int guard;
+    outcome_t oc;
+    bank_res_t got;
+    bank_res_t cpl;
+    alloc_t ga;
+    string what;
+
+    what = $sformatf("READ %s by host %0d, holders %04h, host %0d fenced at k + %0d", req_state == ST_E ? "E" : "S",
+                     requester, holders, fenced, delay);
+    req_bit = host_bit(4'(requester));
+    set_live(16'hFFFF);
+    x = rtag();
+    for (int h = 0; h < HOSTS; h++) begin
+      if (holders[h]) begin
+        id = rd(h, holder_state, set, x);
+        wait_outcome(id, oc);
+        if (oc.kind != RES_GRANT || oc.way != 8'd0) begin
+          bench_bug($sformatf("%s: holder %0d got %s in way %0d", what, h, kind_name(oc.kind), oc.way));
+        end
+      end
+    end
+    wait_idle();
+
+    // the READ, with the fence timed from its read edge
+    fence_live = 16'hFFFF & ~host_bit(4'(fenced));
+    fence_delay = delay;
+    fence_applied = -1;
+    allocs = n_alloc_seen;
+    id = rd(requester, req_state, set, x);
+    fence_watch = id;
+    guard = 0;
+    while (!seen_res.exists(id)) begin
+      @(posedge clk);
+      guard++;
+      if (guard > 200) begin
+        fail($sformatf("%s: no result", what));
+      end
+    end
+    k = read_edge[id];
+    got = seen_res[id];
+    oc = outcome[id];
+
+    // the read edge as the data macros saw it, and the fence's own timing
+    if (!macro_read.exists(k) || macro_read[k] != set) begin
+      fail($sformatf("%s: the data macros did not read set %0h at edge %0d, the lookup's read edge", what, set, k));
+    end
+    if (fence_applied != k + delay || live_h[(k + delay - 1) % 32][fenced] != 1'b1 ||
+        live_h[(k + delay) % 32][fenced] != 1'b0) begin
+      bench_bug($sformatf("%s: fence driven in cycle %0d, read edge %0d", what, fence_applied, k));
+    end
+    if (oc.kind != want_kind || oc.way != 8'd0 || (want_kind == RES_DEFER && oc.snoop != want_snoop)) begin
+      bench_bug($sformatf("%s: the model decided %s in way %0d snooping %04h", what, kind_name(oc.kind), oc.way,
+                          oc.snoop));
+    end
+
+    // the bank's answer
+    if (got.word.kind != want_kind || got.word.state != req_state) begin
+      fail($sformatf("%s: cycle %0d result %s state %0d, expected %s state %0d", what, seen_res_cycle[id],
+                     kind_name(got.word.kind), got.word.state, kind_name(want_kind), req_state));
+    end
+    if (want_kind == RES_GRANT) begin
+      if (n_alloc_seen != allocs) begin
+        fail($sformatf("%s: GRANT with an allocation", what));
+      end
+      after = req_bit;
+    end else begin
+      bi = int'(got.word.bi_id);
+      if (n_alloc_seen != allocs + 1 || !seen_alloc.exists(bi)) begin
+        fail($sformatf("%s: DEFER with BI-ID %0h and no allocation of it", what, bi));
+      end
+      ga = seen_alloc[bi];
+      if (ga.snoop_mask != want_snoop || ga.rec.way != '0 || ga.rec.host != 4'(requester) ||
+          ga.rec.kind != CPL_DEFERRED) begin
+        fail($sformatf("%s: allocation snooping %04h in way %0d for host %0d, expected %04h in way 0 for host %0d",
+                       what, ga.snoop_mask, ga.rec.way, ga.rec.host, want_snoop, requester));
+      end
+      guard = 0;
+      while (!seen_cpl.exists(bi)) begin
+        @(posedge clk);
+        guard++;
+        if (guard > 200) begin
+          fail($sformatf("%s: no completion for BI-ID %0h", what, bi));
+        end
+      end
+      cpl = seen_cpl[bi];
+      if (cpl.word.kind != RES_COMPLETE || cpl.word.state != req_state || cpl.word.host != 4'(requester) ||
+          cpl.silent || seen_cpl_cycle[bi] <= seen_res_cycle[id]) begin
+        fail($sformatf("%s: cycle %0d completion %s, expected COMPLETE state %0d after the DEFER of cycle %0d",
+                       what, seen_cpl_cycle[bi], res_str(cpl), req_state, seen_res_cycle[id]));
+      end
+      after = req_state == ST_E ? req_bit : ((holders | req_bit) & ~host_bit(4'(fenced)));
+    end
+    $display("WINDOW %s: read edge %0d, fence at %0d, %s bi_id %0h snoop %04h", what, k, fence_applied,
+             kind_name(got.word.kind), got.word.bi_id, want_kind == RES_DEFER ? ga.snoop_mask : 16'h0000);
+    wait_idle();
+
+    // what way 0 holds now: READ E by another host, with every host live again
+    set_live(16'hFFFF);
+    observer = 0;
+    while (holders[observer] || observer == requester || observer == fenced) begin
+      observer++;
+    end
+    allocs = n_alloc_seen;
+    id = rd(observer, ST_E, set, x);
+    while (!seen_res.exists(id)) begin
+      @(posedge clk);
+    end
+    got = seen_res[id];
+    bi = int'(got.word.bi_id);
+    if (got.word.kind != RES_DEFER || n_alloc_seen != allocs + 1 || !seen_alloc.exists(bi) ||
+        seen_alloc[bi].snoop_mask != after || seen_alloc[bi].rec.way != '0) begin
+      fail($sformatf("%s: READ E by host %0d afterwards got %s, expected DEFER snooping %04h in way 0", what,
+                     observer, res_str(got), after));
+    end
+    wait_idle();
+  endtask
+
+  // A READ granted in its own way (fence registered at k + 1) in a set whose
+  // first free way, or victim when the set is full, lies in another macro. A
+  // write that missed the hit way's macro leaves the fenced host there, the
+  // sweep then ends the line, and a third host would be granted it as well.
+  task automatic own_way_case(int set, int ways_filled, int hit_way, bit [NW-1:0] emptied,
+                              bit [HOSTS-1:0] holders, bit [1:0] holder_state, int requester,
+                              bit [1:0] req_state, int fenced, int observer);
+    bit [TAG_W-1:0] x;
+    bit [TAG_W-1:0] tags [NW];
+    int owners [NW];
+    bit [HOSTS-1:0] req_bit;
+    bit [NW-1:0] eligible;
+    bit [1:0] observer_state;
+    int first_free;
+    int victim;
+    int filler;
+    int id;
+    int k;
+    int bi;
+    int allocs;
+    int steps;
+    int guard;
+    outcome_t oc;
+    bank_res_t got;
+    alloc_t ga;
+    string what;
+
+    what = $sformatf("set %0h, hit in way %0d, READ %s by host %0d, holders %04h, host %0d fenced at k + 1", set,
+                     hit_way, req_state == ST_E ? "E" : "S", requester, holders, fenced);
+    req_bit = host_bit(4'(requester));
+    set_live(16'hFFFF);
+
+    // the line in its way and other lines around it, filled from way 0
+    x = rtag();
+    filler = 0;
+    for (int w = 0; w < ways_filled; w++) begin
+      if (w == hit_way) begin
+        for (int h = 0; h < HOSTS; h++) begin
+          if (holders[h]) begin
+            id = rd(h, holder_state, set, x);
+            wait_outcome(id, oc);
+            if (oc.kind != RES_GRANT || oc.way != 8'(w)) begin
+              bench_bug($sformatf("%s: holder %0d got %s in way %0d", what, h, kind_name(oc.kind), oc.way));
+            end
+          end
+        end
+      end else begin
+        while (holders[filler] || filler == requester || filler == fenced || filler == observer) begin
+          filler = (filler + 1) % HOSTS;
+        end
+        tags[w] = rtag();
+        owners[w] = filler;
+        id = rd(filler, ST_E, set, tags[w]);
+        wait_outcome(id, oc);
+        if (oc.kind != RES_GRANT || oc.way != 8'(w)) begin
+          bench_bug($sformatf("%s: line of host %0d got %s in way %0d", what, filler, kind_name(oc.kind), oc.way));
+        end
+        filler = (filler + 1) % HOSTS;
+      end
+    end
+    for (int w = 0; w < ways_filled; w++) begin
+      if (emptied[w]) begin
+        id = ev(owners[w], set, tags[w]);
+        expect_kind(id, RES_ACK, "eviction that frees a way");
+      end
+    end
+    wait_idle();
+
+    // where a mask that missed the hit way would point
+    first_free = -1;
+    for (int w = NW - 1; w >= 0; w--) begin
+      eligible[w] = valid_state(dirm[set][w].st) && !dirm[set][w].pend;
+      if (dirm[set][w].st == MI && !dirm[set][w].pend) begin
+        first_free = w;
+      end
+    end
+    victim = plru_victim(tree[set], eligible);
+    if ((first_free >= 0 && first_free / 2 == hit_way / 2) || (first_free < 0 && victim / 2 == hit_way / 2)) begin
+      bench_bug($sformatf("%s: first free way %0d, victim %0d, in the hit way's macro", what, first_free, victim));
+    end
+
+    // the READ, with the fence timed from its read edge
+    fence_live = 16'hFFFF & ~host_bit(4'(fenced));
+    fence_delay = 1;
+    fence_applied = -1;
+    allocs = n_alloc_seen;
+    id = rd(requester, req_state, set, x);
+    fence_watch = id;
+    guard = 0;
+    while (!seen_res.exists(id)) begin
+      @(posedge clk);
+      guard++;
+      if (guard > 200) begin
+        fail($sformatf("%s: no result", what));
+      end
+    end
+    k = read_edge[id];
+    got = seen_res[id];
+    oc = outcome[id];
+    if (!macro_read.exists(k) || macro_read[k] != set) begin
+      fail($sformatf("%s: the data macros did not read set %0h at edge %0d, the lookup's read edge", what, set, k));
+    end
+    if (fence_applied != k + 1 || live_h[k % 32][fenced] != 1'b1 || live_h[(k + 1) % 32][fenced] != 1'b0) begin
+      bench_bug($sformatf("%s: fence driven in cycle %0d, read edge %0d", what, fence_applied, k));
+    end
+    if (oc.kind != RES_GRANT || oc.way != 8'(hit_way)) begin
+      bench_bug($sformatf("%s: the model decided %s in way %0d", what, kind_name(oc.kind), oc.way));
+    end
+    if (got.word.kind != RES_GRANT || got.word.state != req_state || n_alloc_seen != allocs) begin
+      fail($sformatf("%s: cycle %0d result %s, expected GRANT state %0d without an allocation", what,
+                     seen_res_cycle[id], res_str(got), req_state));
+    end
+    $display("WINDOW %s: read edge %0d, fence at %0d, GRANT in way %0d, first free way %0d, victim %0d", what, k,
+             fence_applied, hit_way, first_free, victim);
+    wait_idle();
+
+    // a full pass over the bank with the fenced host out, then the host back
+    steps = n_steps;
+    sweep_pass(NS + 4, 0, host_bit(4'(fenced)), 0, 1'b0);
+    set_live(16'hFFFF);
+
+    // The third host asks for the state that the requester did not, so that
+    // what a missed write leaves in the way cannot give the same answer.
+    observer_state = req_state == ST_E ? ST_S : ST_E;
+    allocs = n_alloc_seen;
+    id = rd(observer, observer_state, set, x);
+    wait_outcome(id, oc);
+    if (oc.kind != RES_DEFER || oc.way != 8'(hit_way) || oc.snoop != req_bit) begin
+      bench_bug($sformatf("%s: the model decided %s in way %0d snooping %04h after the sweep", what,
+                          kind_name(oc.kind), oc.way, oc.snoop));
+    end
+    while (!seen_res.exists(id)) begin
+      @(posedge clk);
+    end
+    got = seen_res[id];
+    bi = int'(got.word.bi_id);
+    if (got.word.kind != RES_DEFER || n_alloc_seen != allocs + 1 || !seen_alloc.exists(bi) ||
+        seen_alloc[bi].snoop_mask != req_bit || seen_alloc[bi].rec.way != WAY_W'(hit_way)) begin
+      fail($sformatf("%s: READ %s by host %0d after the sweep got %s, expected DEFER snooping %04h in way %0d", what,
+                     observer_state == ST_E ? "E" : "S", observer, res_str(got), req_bit, hit_way));
+    end
+    ga = seen_alloc[bi];
+    $display("WINDOW %s: after %0d sweep steps, READ %s by host %0d: DEFER bi_id %0h snoop %04h in way %0d", what,
+             n_steps - steps, observer_state == ST_E ? "E" : "S", observer, bi, ga.snoop_mask, ga.rec.way);
+    wait_idle();
+  endtask
+
+  // A fence whose live_hosts change falls between the two samples of a lookup
+  task automatic test_fence_window();
+    cpl_auto = 1'b1;
+    cpl_dmin = 1;
+    cpl_dmax = 6;
+
+    // registered at k + 2: DEFER, the fenced host left out of the snoop vector
+    window_case(8'h61, 16'h0020, ST_S, 3, ST_E, 5, 2, RES_DEFER, 16'h0000);
+    window_case(8'h62, 16'h0028, ST_S, 3, ST_E, 5, 2, RES_DEFER, 16'h0000);
+    window_case(8'h63, 16'h0220, ST_S, 3, ST_E, 5, 2, RES_DEFER, 16'h0200);
+    window_case(8'h64, 16'h8000, ST_E, 0, ST_S, 15, 2, RES_DEFER, 16'h0000);
+    window_case(8'h65, 16'h4003, ST_S, 0, ST_E, 14, 2, RES_DEFER, 16'h0002);
+
+    // registered at k + 1: the hit is alone, granted in its own way
+    window_case(8'h71, 16'h0020, ST_S, 3, ST_E, 5, 1, RES_GRANT, 16'h0000);
+    window_case(8'h72, 16'h0028, ST_S, 3, ST_E, 5, 1, RES_GRANT, 16'h0000);
+    window_case(8'h73, 16'h8000, ST_E, 0, ST_S, 15, 1, RES_GRANT, 16'h0000);
+
+    // registered at k + 3: the fenced host is still snooped
+    window_case(8'h81, 16'h0020, ST_S, 3, ST_E, 5, 3, RES_DEFER, 16'h0020);
+    window_case(8'h82, 16'h0028, ST_S, 3, ST_E, 5, 3, RES_DEFER, 16'h0020);
+    window_case(8'h83, 16'h0220, ST_S, 3, ST_E, 5, 3, RES_DEFER, 16'h0220);
+    window_case(8'h84, 16'h8000, ST_E, 0, ST_S, 15, 3, RES_DEFER, 16'h8000);
+
+    // granted in its own way, away from the first free way or the victim
+    own_way_case(8'h91, 2, 1, '0, 16'h0020, ST_S, 3, ST_E, 5, 12);
+    own_way_case(8'h92, 2, 1, '0, 16'h0028, ST_S, 3, ST_E, 5, 12);
+    own_way_case(8'h93, 2, 1, '0, 16'h8000, ST_E, 0, ST_S, 15, 12);
+    own_way_case(8'h94, 3, 2, NW'(2), 16'h0020, ST_S, 3, ST_E, 5, 12);
+    own_way_case(8'h95, NW, 9, '0, 16'h0020, ST_S, 3, ST_E, 5, 12);
+    finish_run();
+  endtask
+
   // Hits in every way with many tag patterns, E against S on hits, allocation
   // and DEFER way numbers, the pseudo-LRU victim order over all ways
   task automatic test_ways();
@@ -2239,6 +2681,12 @@
     tok_dmax = 6;
     next_tok = ID_W'(rand32());
     live_req = 16'hFFFF;
+    fence_watch = -1;
+    fence_delay = 0;
+    fence_cycle = -1;
+    fence_applied = -1;
+    fence_live = 16'hFFFF;
+    n_alloc_seen = 0;
     arm_hold = 1'b0;
     arm_dbl_req = 1'b0;
     arm_way_req = '0;
@@ -2333,6 +2781,10 @@
         watchdog = 12000;
         test_reset();
       end
+      "fence_window": begin
+        watchdog = 24000;
+        test_fence_window();
+      end
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $error("unknown test");
@@ -2342,3 +2794,19 @@
   end
 
 endmodule
+
+// Rows that the data macros read, at the edge that reads them
+module dir_bank_read_probe (
+  input logic clk,
+  input logic ce_in,
+  input logic we_in,
+  input logic [7:0] addr_in
+);
+  always @(posedge clk) begin
+    if (ce_in === 1'b1 && we_in === 1'b0) begin
+      dir_bank_tb.note_read(addr_in);
+    end
+  end
+endmodule
+
+bind fakeram_256x128 dir_bank_read_probe read_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));
--- a/tb/ailanthus_dir_tb.sv
+++ b/tb/ailanthus_dir_tb.sv
@@ -2415,6 +2415,8 @@
     wait_quiet();
   endtask
 
+  `include "tb/change_order.svh"
+
   task automatic test_protocol();
     bit [15:0] first;
     res_t r;
@@ -2451,6 +2453,7 @@
     cex_complete_before_conflict_ack();
     cex_completions_together();
     case_bi_id_reuse();
+    case_fenced_sharers();
     finish_run();
   endtask
 
--- /dev/null
+++ b/tb/change_order.svh
@@ -0,0 +1,192 @@
+// Change order of the bank: fenced sharers, included by ailanthus_dir_tb
+
+  // Hosts that are not live as the bench knows them
+  // A host counts from the end of its FENCE write until its HOST_ENABLE write starts,
+  // because the core acts inside each write and the bench sees only its ends.
+  bit [15:0] hosts_down;
+
+  always @(negedge clk) begin
+    for (int h = 0; h < 16; h++) begin
+      hosts_down[h] <= fence_phase[h] == FP_CLEARED || fence_phase[h] == FP_ACKED;
+    end
+  end
+
+  // No BISnp for a host that is not live
+  snoop0_live: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
+                                bisnp_valid[0] |-> !hosts_down[bisnp_data[0][61:58]])
+    else fail($sformatf("BISnp on link 0 to host %0d, which is not live", bisnp_data[0][61:58]));
+
+  snoop1_live: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
+                                bisnp_valid[1] |-> !hosts_down[bisnp_data[1][61:58]])
+    else fail($sformatf("BISnp on link 1 to host %0d, which is not live", bisnp_data[1][61:58]));
+
+  // Live-host changes to the model
+  int phase_seen [16];
+  longint change_from [16];
+
+  always @(posedge clk) begin
+    if (checks_on && rst_n) begin
+      for (int h = 0; h < 16; h++) begin
+        int phase;
+        int last_phase;
+        phase = fence_phase[h];
+        last_phase = phase_seen[h];
+        if (phase != last_phase) begin
+          case (phase)
+            FP_WRITING, FP_ENABLING: change_from[h] = cycle - 1;
+            FP_CLEARED: begin
+              // A FENCE write that the bench does without start_fence shows up only at its end
+              if (last_phase != FP_WRITING) begin
+                change_from[h] = cycle - 600;
+              end
+              model.live_change(h, 1'b0, change_from[h], cycle);
+            end
+            FP_ACKED: model.fence_swept(h);
+            FP_NONE: begin
+              if (last_phase == FP_ENABLING) begin
+                model.live_change(h, 1'b1, change_from[h], cycle);
+              end
+            end
+            default: ;
+          endcase
+          phase_seen[h] = phase;
+        end
+      end
+    end else begin
+      for (int h = 0; h < 16; h++) begin
+        phase_seen[h] = FP_NONE;
+      end
+    end
+  end
+
+  // A snoop of these lines has left since index from
+  function automatic bit snooped_line(addr_t addr, int from);
+    for (int i = from; i < snoop_log.size(); i++) begin
+      if (snoop_log[i].addr == addr) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // A host's answers still to leave
+  function automatic bit answers_waiting(int host);
+    foreach (rsp_pending[i]) begin
+      if (rsp_pending[i].host == host) begin
+        return 1'b1;
+      end
+    end
+    for (int l = 0; l < 2; l++) begin
+      foreach (rsp_q[l][i]) begin
+        if (rsp_q[l][i].host == host) begin
+          return 1'b1;
+        end
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  // Hits on lines whose sharers are all fenced. The fence is the first of the
+  // run, so every bank sweeps from set 0 and takes at least six cycles a set;
+  // the cases use sets near the end and must finish before the sweep gets there.
+  task automatic case_fenced_sharers();
+    localparam int F = 0;
+    int set = SETS - 24;
+    addr_t x = line_at(0, set, 0);
+    addr_t xq = line_at(0, set, WAYS - 2);
+    addr_t y = line_at(0, set, WAYS);
+    addr_t xs = line_at(2, set, 0);
+    addr_t xp = line_at(1, set, 0);
+    bit [15:0] tag;
+    bit [15:0] pending_tag;
+    bit [31:0] data;
+    longint sweep_due;
+    int bi_id;
+    int from;
+    int fenced_from;
+    res_t r;
+    snoop_log_t s;
+
+    // x held in E and xq in S by f alone, with one free way left in their set
+    expect_request(host_link(F), x, F, OP_READ, ST_E, RES_GRANT, "fenced-sharer case owner");
+    for (int i = 1; i < WAYS - 2; i++) begin
+      expect_request(host_link(HC), line_at(0, set, i), HC, OP_READ, ST_E, RES_GRANT, "fenced-sharer case fill");
+    end
+    expect_request(host_link(F), xq, F, OP_READ, ST_S, RES_GRANT, "fenced-sharer case sharer");
+    expect_request(host_link(F), xs, F, OP_READ, ST_E, RES_GRANT, "fenced-sharer case owner");
+
+    // xp pending on HB's answer after HB evicted it, so that f is its last sharer
+    expect_request(host_link(F), xp, F, OP_READ, ST_S, RES_GRANT, "pending fenced-sharer case sharer");
+    expect_request(host_link(HB), xp, HB, OP_READ, ST_S, RES_GRANT, "pending fenced-sharer case sharer");
+    rsp_mode[HB] = RM_HOLD;
+    from = snoop_log.size();
+    pending_tag = send(host_link(HC), xp, HC, OP_READ, ST_E);
+    wait_result(pending_tag, r);
+    expect_kind(r, RES_DEFER, "pending fenced-sharer case DEFER");
+    wait_snoop(F, xp, from, s);
+    wait_snoop(HB, xp, from, s);
+    while (answers_waiting(F)) begin
+      @(posedge clk);
+    end
+    expect_request(host_link(HB), xp, HB, OP_EVICT, 0, RES_ACK, "pending fenced-sharer case evict");
+
+    // Fence f
+    sweep_due = cycle + 6 * set;
+    fenced_from = snoop_log.size();
+    start_fence(F);
+
+    // A pending hit still gets RETRY
+    expect_request(host_link(HD), xp, HD, OP_READ, ST_S, RES_RETRY, "read of a pending line whose sharers are all fenced");
+
+    // A hit without live sharers is granted in its own way, without a snoop.
+    // Allocating xq into the free way instead leaves no room for x.
+    from = snoop_log.size();
+    expect_request(host_link(HB), xq, HB, OP_READ, ST_S, RES_GRANT, "READ S of a line shared by a fenced host alone");
+    expect_request(host_link(HA), x, HA, OP_READ, ST_E, RES_GRANT, "READ E of a line held by a fenced host alone");
+    expect_request(host_link(HA), xs, HA, OP_READ, ST_S, RES_GRANT, "READ S of a line held in E by a fenced host alone");
+    if (snooped_line(x, from) || snooped_line(xq, from) || snooped_line(xs, from)) begin
+      fail("a hit without live sharers sent a BISnp");
+    end
+
+    // The free way is still free, so x and xq sit in one way each
+    expect_request(host_link(HB), y, HB, OP_READ, ST_E, RES_GRANT, "new line into the free way beside the fenced sharer's line");
+    if (cycle >= sweep_due) begin
+      fail($sformatf("fenced-sharer case ended in cycle %0d, after the sweep could reach set %0d", cycle, set));
+    end
+
+    // x has one owner: a shared read snoops HA alone
+    from = snoop_log.size();
+    defer_request(host_link(HD), x, HD, ST_S, tag, "shared read of the regranted line");
+    bi_id = result_of[tag].bi_id;
+    wait_completion(tag, r);
+    expect_kind(r, RES_COMPLETE, "shared read of the regranted line");
+    if (snooped_hosts(bi_id, from) != (16'd1 << HA)) begin
+      fail($sformatf("shared read of the regranted line snooped hosts %h, only host %0d holds it", snooped_hosts(bi_id, from), HA));
+    end
+
+    // The pending line completes to its requester alone
+    rsp_mode[HB] = RM_NORMAL;
+    wait_completion(pending_tag, r);
+    expect_kind(r, RES_COMPLETE, "pending fenced-sharer case completion");
+    from = snoop_log.size();
+    read_until_done(host_link(HD), xp, HD, ST_S, r);
+    expect_kind(r, RES_COMPLETE, "shared read after the pending line completed");
+    if (snooped_hosts(r.bi_id, from) != (16'd1 << HC)) begin
+      fail($sformatf("shared read of the completed line snooped hosts %h, only host %0d holds it", snooped_hosts(r.bi_id, from), HC));
+    end
+    for (int i = fenced_from; i < snoop_log.size(); i++) begin
+      if (snoop_log[i].host == F) begin
+        fail($sformatf("BISnp to host %0d after its FENCE write", F));
+      end
+    end
+
+    // Fence done, f live again
+    do begin
+      apb_read(R_FENCE_DONE, data);
+    end while (!data[F]);
+    fence_phase[F] = FP_ACKED;
+    apb_write(R_FENCE_DONE, 32'h1 << F);
+    apb_expect(R_SNOOP_PENDING, 32'h0, 32'h1 << F);
+    enable_hosts(16'h1 << F);
+    wait_quiet();
+  endtask
