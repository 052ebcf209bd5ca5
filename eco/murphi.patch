--- a/murphi/messages.m
+++ b/murphi/messages.m
@@ -29,6 +29,7 @@
   FIX_SNOOP_COUNT: true; -- unanswered BISnps counted, re-enable waits for zero
   FIX_CPL_LIVE: true;    -- a completion ANDs the new sharer vector with live_hosts
   FIX_ECO_PENDING: true; -- ECO: empty masked vector on a pending hit still retries
+  FIX_ECO_HIT_WAY: true; -- ECO: empty masked vector is granted in the hit way, not a free way
   FIX_REENABLE: true;    -- re-enable waits until no result or open entry names the host
   HOST_WB_FIRST: true;   -- a host answers a BISnp only after its write-back is acknowledged
 
@@ -522,7 +523,11 @@
     end;
     if w < NWAY then
       dir[w].sh[h] := false;
-      if MaskEmpty(dir[w].sh) & !dir[w].pend then ClearWay(w); end;
+      -- the changed bank ends a line whose live sharers are gone, as a sweep would
+      for g: Host do
+        if ECO then sh[g] := dir[w].sh[g] & live[g]; else sh[g] := dir[w].sh[g]; end;
+      end;
+      if MaskEmpty(sh) & !dir[w].pend then ClearWay(w); end;
     end;
     PushRob(ResultMsg(R_ACK, h, m.line));
 
@@ -536,34 +541,30 @@
       if ECO then sh[g] := dir[w].sh[g] & live[g]; else sh[g] := dir[w].sh[g]; end;
     end;
 
-    if dir[w].pend then
-      if ECO & MaskEmpty(sh) & !FIX_ECO_PENDING then
-        -- naive change order: the empty vector makes the pending line a miss
-        Miss(h, m.op, m.line);
-      else
-        PushRob(ResultMsg(R_RETRY, h, m.line));
-      end;
+    -- naive change order: the pending mark is not decoded for an empty vector
+    if dir[w].pend & !(ECO & MaskEmpty(sh) & !FIX_ECO_PENDING) then
+      PushRob(ResultMsg(R_RETRY, h, m.line));
       return;
     end;
 
-    if ECO & MaskEmpty(sh) then
-      -- change order: a hit with no live sharer allocates into the hit way
-      dir[w].excl := (m.op = Q_RDE);
-      for g: Host do dir[w].sh[g] := (g = h); end;
-      Touch(w);
-      if m.op = Q_RDE then
-        PushRob(GrantData(h, m.line, R_GRANT, C_E));
-      else
-        PushRob(GrantData(h, m.line, R_GRANT, C_S));
-      end;
+    -- naive change order: an empty vector is a miss in a free way
+    if ECO & MaskEmpty(sh) & !FIX_ECO_HIT_WAY then
+      Miss(h, m.op, m.line);
       return;
     end;
 
+    -- In the change order a hit with no live sharer is alone, so it is granted
+    -- in the hit way. The stored vector keeps fenced hosts until the sweep,
+    -- except where the grant sets it to the requester alone.
     others := !OnlyHost(sh, h);
     conflict := others & (m.op = Q_RDE | dir[w].excl);
     if !conflict then
-      for g: Host do dir[w].sh[g] := sh[g]; end;
-      dir[w].sh[h] := true;
+      if others then
+        dir[w].sh[h] := true;
+      else
+        for g: Host do dir[w].sh[g] := (g = h); end;
+        dir[w].pend := false;
+      end;
       if m.op = Q_RDE then
         dir[w].excl := true;
         PushRob(GrantData(h, m.line, R_GRANT, C_E));
@@ -597,7 +598,6 @@
           PushSnp(g, SNP_DATA, m.line, b);
         end;
       end;
-      dir[w].sh[g] := sh[g];
     end;
     dir[w].pend := true;
     Touch(w);
--- a/murphi/pipeline.m
+++ b/murphi/pipeline.m
@@ -32,6 +32,7 @@
   FIX_POISON: true;        -- an uncorrectable way is written POISON, not invalid
   FIX_CPL_LIVE: true;      -- a completion ANDs the new sharer vector with live_hosts
   FIX_ECO_PENDING: true;   -- ECO: an empty masked vector on a pending hit still retries
+  FIX_ECO_HIT_WAY: true;   -- ECO: an empty masked vector is granted in the hit way, not a free way
 
 type
   SetIdx: 0 .. SETS - 1;
@@ -212,9 +213,9 @@
   if t = RQ_EVICT then
     if hit < WAYS then
       alias e: dir[s][hit] do
-        e.sh := Sharers(e);
         e.sh[h] := false;
-        if Empty(e.sh) & !e.pend then ClearWay(s, hit); end;
+        -- the changed bank ends a line whose live sharers are gone, as a sweep would
+        if Empty(Sharers(e)) & !e.pend then ClearWay(s, hit); end;
       end;
     end;
     return;
@@ -224,29 +225,23 @@
   if !miss then
     alias e: dir[s][hit] do
       sh := Sharers(e);
-      if e.pend then
-        if ECO & Empty(sh) & !FIX_ECO_PENDING then
-          -- naive change order: the pending line is taken as a miss
-          miss := true;
-        else
-          return;  -- RETRY
-        end;
-      elsif ECO & Empty(sh) then
-        -- change order: no live sharer, allocate into the hit way
-        if t = RQ_RDE then e.st := W_E; else e.st := W_S; end;
-        SetOnly(e.sh, h);
-        return;
+      others := exists g: HostIdx do g != h & sh[g] end;
+      if e.pend & !(ECO & Empty(sh) & !FIX_ECO_PENDING) then
+        return;  -- RETRY
+      elsif ECO & Empty(sh) & !FIX_ECO_HIT_WAY then
+        -- naive change order: an empty vector is a miss in a free way
+        miss := true;
       else
-        others := exists g: HostIdx do g != h & sh[g] end;
-        if !others | (t = RQ_RDS & e.st = W_S) then
-          if t = RQ_RDE then
-            e.st := W_E;
-            SetOnly(e.sh, h);
-          else
-            e.st := W_S;
-            e.sh := sh;
-            e.sh[h] := true;
-          end;
+        -- A hit without another live sharer is alone and takes the hit way,
+        -- which the change order's empty vector does too.
+        if !others then
+          if t = RQ_RDE then e.st := W_E; else e.st := W_S; end;
+          SetOnly(e.sh, h);
+          e.pend := false;
+          return;  -- GRANT
+        end;
+        if t = RQ_RDS & e.st = W_S then
+          e.sh[h] := true;
           return;  -- GRANT
         end;
         tok := NBI;
@@ -260,7 +255,6 @@
         ent[tok].req := h;
         ent[tok].excl := (t = RQ_RDE);
         e.pend := true;
-        e.sh := sh;
         Refill();
         return;  -- DEFER
       end;
--- a/murphi/run.sh
+++ b/murphi/run.sh
@@ -12,7 +12,7 @@
 here=$(cd "$(dirname "$0")" && pwd)
 build=${MURPHI_BUILD:-$here/../build/murphi}
 limit=${MURPHI_TIME_LIMIT:-300}
-threads=4
+threads=${MURPHI_THREADS:-4}
 
 if ! command -v rumur >/dev/null; then
   echo "murphi: rumur not found (Debian package rumur)" >&2
@@ -55,7 +55,9 @@
   "cex_r2_victim_installs|messages|no line in two ways|$replace FIX_R2=false"
   "cex_r3_complete_first|messages|COMPLETE ahead of its DEFER|$race FIX_R3=false"
   "cex_1_dropped_defer|messages|liveness property|$race FIX_DEFER_DROP=false"
-  "cex_2_eco_pending|messages|no line in two ways|$race FENCES=0 ECO=true FIX_ECO_PENDING=false"
+  "cex_2_eco_pending|messages|no line in two ways|$race FENCES=0 ECO=true FIX_ECO_PENDING=false FIX_ECO_HIT_WAY=false"
+  "cex_eco_free_way|messages|no line in two ways|$race ECO=true FIX_ECO_HIT_WAY=false"
+  "cex_eco_pending_hit_way|messages|completion on a way that is not pending|$race FENCES=0 ECO=true FIX_ECO_PENDING=false"
   "cex_3_conflict_ack|messages|CONFLICT_ACK overtook a COMPLETE|$race FENCES=0 FIX_CPL_FIRST=false"
   "cex_4_biid_reuse|messages|BI-ID reused|$lines FIX_BIID_FREE=false"
   "cex_5_late_birsp|messages|a holder is a sharer|$race FIX_SNOOP_COUNT=false"
@@ -67,7 +69,9 @@
   "cex_pipe_rotation|pipeline|one step behind|$timing FIX_ROTATION=false"
   "cex_pipe_held_step|pipeline|one step behind|$timing FIX_HELD_FIRST=false"
   "cex_pipe_r11_poison|pipeline|pending or poisoned|$directory1 FIX_POISON=false"
-  "cex_pipe_eco_pending|pipeline|no line in two ways|$directory1 ECO=true FIX_ECO_PENDING=false"
+  "cex_pipe_eco_pending|pipeline|no line in two ways|$directory1 ECO=true FIX_ECO_PENDING=false FIX_ECO_HIT_WAY=false"
+  "cex_pipe_eco_free_way|pipeline|no line in two ways|$directory1 ECO=true FIX_ECO_HIT_WAY=false"
+  "cex_pipe_eco_pending_hit_way|pipeline|pending or poisoned|$directory1 ECO=true FIX_ECO_PENDING=false"
   "cex_pipe_6_completion_live|pipeline|acknowledged fenced host|$directory1 FIX_CPL_LIVE=false"
 )
 
