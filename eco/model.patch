--- a/model/tests/test_top.py
+++ b/model/tests/test_top.py
@@ -27,8 +27,8 @@
         unit.reg_write(address, value & 0xFFFFFFFF)
 
 
-def engine(engine_id=0):
-    unit = Engine(engine_id)
+def engine(engine_id=0, stepping="A"):
+    unit = Engine(engine_id, stepping=stepping)
     configure(unit)
     unit.load_key(0, TREE_KEY)
     unit.load_key(1, PAGE_KEY)
@@ -361,3 +361,58 @@
 
 if __name__ == "__main__":
     unittest.main()
+
+
+class SteppingTest(unittest.TestCase):
+    def test_stepping_a_by_default(self):
+        self.assertEqual(Engine().stepping, "A")
+        with self.assertRaises(ValueError):
+            Engine(stepping="C")
+
+    def test_borrow_matches_the_wait(self):
+        outcomes = []
+        for stepping, borrow in (("A", False), ("B", True)):
+            unit = engine(stepping=stepping)
+            data = fill(unit, FRAME_A, 20)
+            swap_out(unit, 0x1005)
+            fill(unit, FRAME_A, 21)
+            swap_out(unit, 0x0005)
+            reads = len(unit.host.log)
+            completion = swap_in(unit, 0x1005, borrow=borrow)
+            leaf_reads = [access for access in unit.host.log[reads:]
+                          if not access.write and access.address == LEAF_BASE + 64 * 0x005]
+            self.assertEqual(unit.local.read(FRAME_B, 4096), data)
+            self.assertEqual(len(leaf_reads), 0 if borrow else 1)
+            outcomes.append(completion)
+        self.assertEqual(outcomes[0], outcomes[1])
+        self.assertEqual((outcomes[1].status, outcomes[1].version), (pse.OK, 1))
+
+    def test_borrow_survives_a_dead_source(self):
+        for stepping, borrow, status in (("A", False, pse.LEAF_DEAD), ("B", True, pse.OK)):
+            unit = engine(stepping=stepping)
+            data = fill(unit, FRAME_A, 22)
+            swap_out(unit, 0x1045)
+            unit.host.inject(LEAF_BASE + 64 * 0x045, count=2)
+            self.assertEqual(swap_out(unit, 0x0045).status, pse.LEAF_DEAD)
+            self.assertEqual(swap_in(unit, 0x1045, borrow=borrow).status, status)
+            if borrow:
+                self.assertEqual(unit.local.read(FRAME_B, 4096), data)
+            self.assertEqual(swap_in(unit, 0x1045).status, pse.LEAF_DEAD)
+
+    def test_borrow_refused(self):
+        unit = engine()
+        fill(unit, FRAME_A, 23)
+        swap_out(unit, 0x0123)
+        with self.assertRaises(ValueError):
+            swap_in(unit, 0x1123, borrow=True)
+        unit = engine(stepping="B")
+        fill(unit, FRAME_A, 24)
+        swap_out(unit, 0x0123)
+        with self.assertRaises(ValueError):
+            swap_in(unit, 0x0123, borrow=True)
+        swap_out(unit, 0x0123)
+        self.assertEqual(swap_in(unit, 0x1123, borrow=True).status, pse.NEVER_WRITTEN)
+        with self.assertRaises(ValueError):
+            swap_in(unit, 0x2123, borrow=True)
+        with self.assertRaises(ValueError):
+            swap_in(unit, 0x0321, borrow=True)
--- a/model/top.py
+++ b/model/top.py
@@ -6,6 +6,11 @@
 Every command is carried out whole, in the order of acceptance. That is one
 of the orders that the engine may show, because only swaps of one leaf block
 are ordered and swaps of different leaf blocks share no state.
+
+Stepping B can also carry out a swap-in on the copy and counter of the
+swap-out of another page just before it on its leaf, as the engine does when
+it admits the swap-in while that update is in flight. The caller says so with
+submit(..., borrow=True), since the choice depends on timing.
 """
 
 from dataclasses import dataclass, field
@@ -179,7 +184,10 @@
 
 
 class Engine:
-    def __init__(self, engine_id=0, host=None, local=None):
+    def __init__(self, engine_id=0, host=None, local=None, stepping="A"):
+        if stepping not in ("A", "B"):
+            raise ValueError("stepping is A or B")
+        self.stepping = stepping
         self.engine_id = engine_id
         self.host = host if host is not None else Memory(64)
         self.local = local if local is not None else Memory(48)
@@ -191,6 +199,8 @@
         self.keys = [bytes(32)] * 4
         self.lane_key_sent = [False] * 4
         self.counters = [0] * pse.LEAVES
+        # Verified update of the last swap of each leaf: counter, leaf block, slot
+        self.copies = {}
         self.registers = Registers()
         self.completions = []
         self.lane.reset()
@@ -253,15 +263,17 @@
 
     # Command port
 
-    def submit(self, data, fault=False):
+    def submit(self, data, fault=False, borrow=False):
         """Accept one command and return its completion.
 
         fault makes the lane's redundant compares disagree on this swap.
+        borrow runs a swap-in of stepping B on the copy of the swap-out ahead
+        of it (specification, section 13.1).
         """
         if not self.registers.enable:
             raise NotReady("cmd_ready is 0 while CTRL.ENABLE is 0")
         command = Command.decode(data)
-        completion = self._swap(command, fault)
+        completion = self._swap(command, fault, borrow)
         self._count(completion.status)
         self.completions.append(completion)
         return completion
@@ -277,7 +289,20 @@
         elif status == pse.FAULT:
             regs.err_fault = min(regs.err_fault + 1, 0xFFFFFFFF)
 
-    def _swap(self, command, fault):
+    def _lender(self, command, leaf):
+        """The copy that a borrowing swap-in may use, or ValueError."""
+        copy = self.copies.get(leaf)
+        if self.stepping != "B":
+            raise ValueError("stepping A admits no swap-in on a copy")
+        if command.op != pse.SWAP_IN:
+            raise ValueError("only a swap-in is admitted on a copy")
+        if copy is None:
+            raise ValueError("the swap ahead on the leaf is no verified swap-out")
+        if copy[2] == pse.leaf_slot(command.page):
+            raise ValueError("a swap-in of the swap-out's own page waits")
+        return copy
+
+    def _swap(self, command, fault, borrow=False):
         def done(status, version=0):
             if status != pse.OK:
                 version = 0
@@ -285,10 +310,15 @@
 
         if (command.op not in (pse.SWAP_OUT, pse.SWAP_IN) or command.key_slot == 0
                 or command.reserved or command.frame & 0xFFF):
+            if borrow:
+                raise ValueError("a refused command borrows no copy")
             return done(pse.BAD_COMMAND)
 
         leaf = pse.leaf_index(command.page)
-        counter = self.counters[leaf]
+        copy = self._lender(command, leaf) if borrow else None
+        # A copy serves at most the one swap right behind its swap-out
+        self.copies.pop(leaf, None)
+        counter = copy[0] if borrow else self.counters[leaf]
         if counter == pse.COUNTER_DEAD:
             return done(pse.LEAF_DEAD)
         if command.op == pse.SWAP_IN and counter == 0:
@@ -303,7 +333,9 @@
         leaf_block = None
         tag = None
         read_failed = False
-        if not fresh:
+        if borrow:
+            leaf_block = copy[1]
+        elif not fresh:
             response, leaf_block = self.host.axi_read(leaf_address, pse.LEAF_BYTES)
             read_failed |= response != OKAY
         if command.op == pse.SWAP_IN:
@@ -343,6 +375,7 @@
         ciphertext = lane.beats_bytes(result[1:1 + pse.PAGE_BLOCKS])
         new_tag = result[1 + pse.PAGE_BLOCKS].data.to_bytes(8, "little")
         new_leaf = lane.beats_bytes(result[2 + pse.PAGE_BLOCKS:])
+        self.copies[leaf] = (status["counter"], new_leaf, pse.leaf_slot(command.page))
         page_ok = self._write_bursts(self.host, page_address, ciphertext)
         tag_ok = self._write_twice(self.host, tag_address, new_tag)
 
