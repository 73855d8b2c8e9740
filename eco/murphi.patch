--- a/model/murphi/Makefile
+++ b/model/murphi/Makefile
@@ -19,7 +19,7 @@
 # of the swap-in's own page.
 RUNS := msg_a msg_b msg_free msg_burn msg_order msg_slot msg_pin \
         cycle_a cycle_b cycle_free cycle_order cycle_slot cycle_pin \
-        cycle_verified
+        cycle_verified cycle_built cycle_held
 
 msg_a.model          := pse_msg
 msg_a.set            :=
@@ -89,6 +89,15 @@
 cycle_verified.verdict := every accepted command completes" violated
 cycle_verified.threads := 1
 
+cycle_built.model    := pse_cycle
+cycle_built.set      := STEPPING_B=true AS_BUILT=true
+cycle_built.verdict  := No error found
+
+# The RTL pins no copy: the waiting admission keeps its source in place
+cycle_held.model     := pse_cycle
+cycle_held.set       := STEPPING_B=true AS_BUILT=true FIX_PIN=false
+cycle_held.verdict   := No error found
+
 # Each verifier already takes four threads.
 .NOTPARALLEL:
 .SECONDEXPANSION:
--- a/model/murphi/pse_cycle.m
+++ b/model/murphi/pse_cycle.m
@@ -16,6 +16,11 @@
   FIX_PIN       : true;
   FIX_FREE      : true;
   FIX_VERIFIED  : true;
+-- AS_BUILT sets stepping B to the RTL's rule: a copy is lent from the
+-- issue of its source's leaf write until the source is freed, nothing is
+-- admitted while a lent copy is still to be read, and the swap-in
+-- completes after its source
+  AS_BUILT      : false;
 
   TOP           : COMMAND_COUNT;
 
@@ -187,7 +192,7 @@
   if table[f].leaf != table[e].leaf | table[f].age > table[e].age then
     return false;
   end;
-  if table[f].op != SWAP_OUT | !table[f].verified then
+  if table[f].op != SWAP_OUT | (!AS_BUILT & !table[f].verified) then
     return false;
   end;
   if FIX_SLOT & table[f].slot = table[e].slot then
@@ -200,6 +205,11 @@
   if FIX_ORDER & holders(e) != 1 then
     return false;
   end;
+  -- A swap-out past its leaf write keeps OK only if it was verified
+  if AS_BUILT & table[f].phase != LEAF_WAIT &
+     ((table[f].phase != WRITING_BACK & table[f].phase != FINISHED) | table[f].status != OK) then
+    return false;
+  end;
   return true;
 end;
 
@@ -219,6 +229,9 @@
 var best : Readers;
 begin
   best := ENTRY_COUNT;
+  if AS_BUILT & exists f : Entry do readers[f] != 0 end then
+    return best;
+  end;
   for e : Entry do
     if table[e].phase = WAITING then
       if holders(e) = 0 |
@@ -818,7 +831,8 @@
     -- Completion and free, one a cycle
     done := ENTRY_COUNT;
     for k : Entry do
-      if old[k].phase = FINISHED & (!FIX_PIN | readers[k] = 0) then
+      if old[k].phase = FINISHED & (!FIX_PIN | readers[k] = 0) &
+         (!AS_BUILT | !old[k].borrowed | holders(k) = 0) then
         if done = ENTRY_COUNT then
           done := k;
         elsif old[k].age < old[done].age then
