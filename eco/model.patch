--- a/model/exposure_model.py
+++ b/model/exposure_model.py
@@ -35,6 +35,7 @@
 REPAIR_STAGE_BASE = 0x0110
 REPAIR_COMMIT = 0x0114
 KILL_BASE = 0x0200
+KILL_ALL = 0x0210
 
 # FIELD RANGES
 NOTIONAL_LIMIT = 1 << 40
@@ -236,6 +237,7 @@
         self.price_stage = [0] * 3
         self.repair_stage = [0] * 4
         self.kill = [0] * 16
+        self.kill_all = 0
 
     def initialization_done(self):
         self.ready = True
@@ -440,7 +442,7 @@
             structural.append(UNCORRECTABLE)
         if kind == NEW and (limit_poisoned or symbol_poisoned):
             structural.append(UNCORRECTABLE)
-        if kind == NEW and self.kill[account // 32] >> (account % 32) & 1:
+        if kind == NEW and (self.kill_all or self.kill[account // 32] >> (account % 32) & 1):
             structural.append(KILLED)
 
         match = None
@@ -548,6 +550,8 @@
             return self.repair_stage[address - REPAIR_STAGE_BASE]
         if KILL_BASE <= address < KILL_BASE + 16:
             return self.kill[address - KILL_BASE]
+        if address == KILL_ALL:
+            return self.kill_all
         return 0
 
     def reg_write(self, address, data):
@@ -595,6 +599,8 @@
             self._repair(data)
         elif KILL_BASE <= address < KILL_BASE + 16:
             self.kill[address - KILL_BASE] = data
+        elif address == KILL_ALL:
+            self.kill_all = data & 1
 
     @staticmethod
     def _staged(words):
@@ -791,6 +797,42 @@
         self.model.reg_write(INJECT, 1 << 20)
         self.assertEqual(self.model.reg_read(STATUS), 0x1001)
 
+    def test_firm_wide_kill(self):
+        self.load_limits(0, [0x7FFF] * 8)
+        self.load_limits(511, [0x7FFF] * 8)
+        self.load_symbol(30, 100, 99, 100)
+        self.assertEqual(self.send(NEW, BUY, 0, 30, 4, 100), ACCEPTED)
+        self.model.reg_write(KILL_ALL, 0xFFFFFFFE)
+        self.assertEqual(self.model.reg_read(KILL_ALL), 0)
+        self.model.reg_write(KILL_ALL, 3)
+        self.assertEqual(self.model.reg_read(KILL_ALL), 1)
+        for account in (0, 511):
+            self.assertEqual(self.send(NEW, SELL, account, 30, 1, 100), KILLED)
+        self.assertEqual(self.send(NEW, BUY, 0, 30, 1, 100, gap=1), MALFORMED)
+        self.assertEqual(self.send(NEW, BUY, 0, 30, 1 << 20, 1 << 20), KILLED)
+        self.assertEqual(self.send(ACK, BUY, 0, 30, 0, 0), ACCEPTED)
+        self.assertEqual(self.send(FILL, BUY, 0, 30, 1, 100), ACCEPTED)
+        self.assertEqual(self.send(CANCEL, BUY, 0, 30, 3, 100, done=1), ACCEPTED)
+        self.assertEqual(self.model.account_state(0), (0, 100, 0))
+        self.assertEqual(self.model.reg_read(REASON_COUNT_BASE + KILLED), 3)
+        # the per-account bit stays in force on its own
+        self.model.reg_write(kill_address(511), 1 << 31)
+        self.model.reg_write(KILL_ALL, 0)
+        self.assertEqual(self.send(NEW, BUY, 0, 30, 1, 100), ACCEPTED)
+        self.assertEqual(self.send(NEW, BUY, 511, 30, 1, 100), KILLED)
+        self.model.reg_write(KILL_ALL, 1)
+        self.model.core_reset()
+        self.model.initialization_done()
+        self.assertEqual(self.model.reg_read(KILL_ALL), 0)
+        self.assertEqual(self.send(NEW, BUY, 511, 30, 1, 100), 1)
+
+    def test_uncorrectable_before_kill(self):
+        self.model.reg_write(KILL_ALL, 1)
+        self.model.reg_write(INJECT, 1 << 20 | LIMIT_TABLE << 18 | 1 << 17 | 1 << 16 | 6 << 8 | 5)
+        self.load_limits(3, [0x7FFF] * 8)
+        self.assertEqual(self.send(NEW, BUY, 3, 30, 1, 100), UNCORRECTABLE)
+        self.assertEqual(self.send(NEW, BUY, 4, 30, 1, 100), KILLED)
+
     def test_registers_of_rules_not_built(self):
         model = ExposureModel(12)
         model.initialization_done()
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -4,8 +4,8 @@
 import random
 
 from exposure_model import (
-    NUM_RULES, ACCEPTED, ACK, BUY, CANCEL, COLUMNS, CORRECTED_COUNT, ERROR_CAPTURE, FILL, INJECT, KILL_BASE, KILLED,
-    LIMIT_COMMIT, LIMIT_STAGE_BASE, LIMIT_TABLE, MALFORMED, MISSING_POSITION, NEW, NO_FREE_WAY, NOT_READY,
+    NUM_RULES, ACCEPTED, ACK, BUY, CANCEL, COLUMNS, CORRECTED_COUNT, ERROR_CAPTURE, FILL, INJECT, KILL_ALL, KILL_BASE,
+    KILLED, LIMIT_COMMIT, LIMIT_STAGE_BASE, LIMIT_TABLE, MALFORMED, MISSING_POSITION, NEW, NO_FREE_WAY, NOT_READY,
     POSITION_TABLE, PRICE_COMMIT, PRICE_STAGE_BASE, RANGE, REASON_COUNT_BASE, REPAIR_COMMIT,
     REPAIR_STAGE_BASE, RULE_ENABLE, SELL, STATE_TABLE, STATUS, SYMBOL_DATA, SYMBOL_TABLE, UNCORRECTABLE,
     UNCORRECTABLE_COUNT, ExposureModel, check_bits, decode, global_limit_address, kill_address, limit_row,
@@ -440,7 +440,8 @@
             + [LIMIT_STAGE_BASE + word for word in range(4)]
             + [PRICE_STAGE_BASE + word for word in range(3)]
             + [REPAIR_STAGE_BASE + word for word in range(4)]
-            + [KILL_BASE + word for word in range(16)])
+            + [KILL_BASE + word for word in range(16)]
+            + [KILL_ALL])
 
 
 def symbol_for_set(account, set_index):
@@ -482,7 +483,8 @@
     case.kill(killed)
 
     hot_row_traffic(case, accounts, hot_accounts, symbols, hot_symbols, references,
-                                  unloaded_account, unloaded_symbol, events=3000)
+                                  unloaded_account, unloaded_symbol, events=3000,
+                                  kill_all_toggles=(1000, 1250, 2200, 2300))
 
     for reason in range(24):
         case.read(reason_count_address(reason))
@@ -492,13 +494,18 @@
 
 
 def hot_row_traffic(case, accounts, hot_accounts, symbols, hot_symbols, references,
-                                  unloaded_account, unloaded_symbol, events, gaps=(2,)):
+                                  unloaded_account, unloaded_symbol, events, gaps=(2,), kill_all_toggles=()):
     # Sustained traffic with a third of the events on a few hot accounts and symbols, so rows
     # and sets are hit again at every distance from 2 to 8 cycles.
     rng = case.random
     book = []
-    for _ in range(events):
-        gap = rng.choice(gaps)
+    held = 0
+    for index in range(events):
+        if index in kill_all_toggles:
+            toggle_kill_all(case, book, unloaded_account, symbols[0])
+            held = 1
+        gap = max(1, rng.choice(gaps) - held)
+        held = 0
         hot = rng.random() < 0.35
         draw = rng.random()
         if book and draw < 0.28:
@@ -545,6 +552,36 @@
             book.append((account, symbol, side, quantity, price))
 
 
+def toggle_kill_all(case, book, spare_account, spare_symbol, events=60):
+    # KILL_ALL is flipped with no pause in the traffic. Until the write is acknowledged only acks,
+    # fills and cancels are sent, because their verdicts do not depend on it, and new orders resume
+    # once it has taken effect. The step that waits for the write takes one cycle, which the caller
+    # takes off its next gap.
+    rng = case.random
+    case.race_write(KILL_ALL, case.model.kill_all ^ 1, quiet=False)
+    for step in range(events):
+        gap = 1 if step == 0 else 2
+        if not book:
+            case.ack(BUY, spare_account, spare_symbol, gap=gap)
+            continue
+        order = rng.choice(book)
+        account, symbol, side, remaining, price = order
+        draw = rng.random()
+        if draw < 0.5 or remaining == 1:
+            case.ack(side, account, symbol, gap=gap)
+            continue
+        quantity = rng.randint(1, remaining - 1)
+        if draw < 0.8:
+            reason = case.fill(side, account, symbol, quantity, price, gap=gap)
+        else:
+            reason = case.cancel(side, account, symbol, quantity, price, gap=gap)
+        if reason == ACCEPTED:
+            book.remove(order)
+            book.append((account, symbol, side, remaining - quantity, price))
+    case.wait_register()
+    case.race_end()
+
+
 # HAZARDS
 
 def hazards():
@@ -1040,6 +1077,7 @@
         case.read(global_limit_address(rule))
     case.read(kill_address(0))
     case.read(kill_address(511))
+    case.read(KILL_ALL)
 
     # writable fields
     for address in ([RULE_ENABLE, INJECT] + [rule_shift_address(rule) for rule in range(1, 17)]
@@ -1047,7 +1085,7 @@
                     + [LIMIT_STAGE_BASE + word for word in range(4)]
                     + [PRICE_STAGE_BASE + word for word in range(3)]
                     + [REPAIR_STAGE_BASE + word for word in range(4)]
-                    + [KILL_BASE + word for word in (0, 7, 15)]):
+                    + [KILL_BASE + word for word in (0, 7, 15)] + [KILL_ALL]):
         if address == INJECT:
             case.write(address, ALL_ONES & ~(1 << 20))
         else:
@@ -1062,7 +1100,7 @@
     # unmapped addresses read as zero and change nothing
     case.write(global_limit_address(11), 0x13579BDF)
     for address in (0x0006, 0x000F, 0x0026, 0x003F, 0x0058, 0x00FF, 0x0105, 0x0107, 0x010C,
-                    0x0115, 0x01FF, 0x0210, 0x0300, 0x1000, 0x8000, 0xFFFF):
+                    0x0115, 0x01FF, 0x0211, 0x0300, 0x1000, 0x8000, 0xFFFF):
         case.write(address, ALL_ONES)
         case.read(address)
     case.read(global_limit_address(11))
@@ -1074,6 +1112,10 @@
     limit_and_symbol_commits(case)
     kill_bits(case)
     kill_races_orders(case)
+    firm_kill(case)
+    firm_kill_with_account_kills(case)
+    firm_kill_races_orders(case)
+    firm_kill_repair(case)
     every_counter(case)
     injection_armed_status(case)
     return case
@@ -1200,6 +1242,190 @@
     case.probe(account, 405, 6)
 
 
+def firm_kill(case):
+    # KILL_ALL rejects the new orders of every account with reason 20, and acks, fills and cancels
+    # go on changing state. Accounts 0 and 511 and a spread between cover both banks and both ends
+    # of the map. Malformed and uncorrectable orders keep their lower reasons.
+    accounts = [0, 1, 94, 161, 255, 256, 334, 447, 510, 511]
+    symbol = 420
+    for account in accounts:
+        case.load_limits(account, WIDE_OPEN)
+    for order_symbol in (symbol, 421, 422, 423):
+        case.load_symbol(order_symbol, 1000, 999, 1000)
+    for reason in (ACCEPTED, MALFORMED, UNCORRECTABLE, KILLED, RANGE):
+        case.write(reason_count_address(reason), 0)
+    for account in accounts:
+        case.expect(ACCEPTED, case.new(BUY, account, symbol, 6, 100), "firm kill: open buy")
+        case.expect(ACCEPTED, case.new(SELL, account, 421, 4, 100), "firm kill: open sell")
+
+    case.write(KILL_ALL, 1)
+    case.read(KILL_ALL)
+    for account in accounts:
+        case.expect(KILLED, case.new(BUY, account, symbol, 1, 100), "firm kill: order on an open position")
+        case.expect(KILLED, case.new(SELL, account, 422, 2, 100), "firm kill: order that would allocate")
+        case.expect(ACCEPTED, case.ack(BUY, account, symbol), "firm kill: ack")
+        case.expect(ACCEPTED, case.fill(BUY, account, symbol, 2, 100), "firm kill: fill")
+        case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1, 100), "firm kill: cancel")
+        case.expect(ACCEPTED, case.fill(SELL, account, 421, 4, 100, done=1), "firm kill: final fill")
+    for account in accounts:
+        case.expect(RANGE, case.fill(BUY, account, symbol, 4, 100), "firm kill: fill over the rest")
+        case.expect(ACCEPTED, case.fill(BUY, account, symbol, 3, 100, done=1), "firm kill: rest filled")
+    case.expect(KILLED, case.new(BUY, 511, symbol, 0xFFFFFF, ALL_ONES), "firm kill: before range")
+
+    # malformed and uncorrectable orders
+    case.expect(MALFORMED, case.new(BUY, 0, symbol, 1, 100, reserved=1 << 5), "firm kill: reserved bit")
+    case.expect(MALFORMED, case.new(SELL, 511, symbol, 0, 100), "firm kill: zero quantity")
+    case.expect(MALFORMED, case.new(BUY, 256, symbol, 1, 100, gap=1), "firm kill: one cycle after")
+    case.inject(LIMIT_TABLE, 5, 6)
+    case.load_limits(255, WIDE_OPEN)
+    case.expect(UNCORRECTABLE, case.new(BUY, 255, symbol, 1, 100), "firm kill: uncorrectable limit row")
+    case.idle(12)
+    case.expect(UNCORRECTABLE, case.new(SELL, 255, 421, 1, 100), "firm kill: poisoned limit row")
+    case.load_limits(255, WIDE_OPEN)
+    case.inject(SYMBOL_TABLE, 1, 75)
+    case.load_symbol(423, 1000, 999, 1000)
+    case.expect(UNCORRECTABLE, case.new(SELL, 94, 423, 1, 100), "firm kill: uncorrectable symbol row")
+    case.idle(12)
+    case.load_symbol(423, 1000, 999, 1000)
+    case.expect(KILLED, case.new(SELL, 94, 423, 1, 100), "firm kill: symbol row reloaded")
+    for reason in (ACCEPTED, MALFORMED, UNCORRECTABLE, KILLED, RANGE):
+        case.read(reason_count_address(reason))
+    case.write(UNCORRECTABLE_COUNT, 0)
+    case.write(ERROR_CAPTURE, 0)
+
+    case.write(KILL_ALL, 0)
+    case.read(KILL_ALL)
+    for account in accounts:
+        case.expect(ACCEPTED, case.new(BUY, account, symbol, 1, 100), "firm kill: released")
+        case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1, 100, done=1), "firm kill: cleanup")
+    for account in (0, 255, 511):
+        case.probe(account, 421, 5)
+        case.probe(account, 421, 6)
+        case.probe(account, 421, 8)
+    case.read(reason_count_address(KILLED))
+
+
+def firm_kill_with_account_kills(case):
+    # KILL_ALL and the kill bits do not touch each other: clearing KILL_ALL leaves the accounts that
+    # have their own bit killed, and clearing an account's bit under KILL_ALL does not release it.
+    symbol = 424
+    case.load_symbol(symbol, 1000, 999, 1000)
+    for account in (94, 511):
+        case.kill(account)
+    case.write(KILL_ALL, 1)
+    for account in (0, 94, 511):
+        case.expect(KILLED, case.new(BUY, account, symbol, 1, 100), "both kills")
+    case.write(KILL_ALL, 0)
+    case.read(kill_address(94))
+    case.read(kill_address(511))
+    for account in (94, 511):
+        case.expect(KILLED, case.new(BUY, account, symbol, 1, 100), "own kill kept")
+    case.expect(ACCEPTED, case.new(BUY, 0, symbol, 1, 100), "no kill left")
+    case.expect(ACCEPTED, case.cancel(BUY, 0, symbol, 1, 100, done=1), "cleanup")
+    case.write(KILL_ALL, 1)
+    case.kill(94, killed=False)
+    case.read(kill_address(94))
+    case.read(KILL_ALL)
+    case.expect(KILLED, case.new(SELL, 94, symbol, 1, 100), "own bit cleared under KILL_ALL")
+    case.write(KILL_ALL, 0)
+    case.expect(ACCEPTED, case.new(SELL, 94, symbol, 1, 100), "both cleared")
+    case.expect(ACCEPTED, case.cancel(SELL, 94, symbol, 1, 100, done=1), "cleanup")
+    case.expect(KILLED, case.new(SELL, 511, symbol, 1, 100), "own kill still kept")
+    case.kill(511, killed=False)
+    case.expect(ACCEPTED, case.new(SELL, 511, symbol, 1, 100), "released")
+    case.expect(ACCEPTED, case.cancel(SELL, 511, symbol, 1, 100, done=1), "cleanup")
+
+
+def firm_kill_races_orders(case):
+    # KILL_ALL set and then cleared while orders on accounts across the map run at a gap of two.
+    # The post is placed at each core cycle of the reg_clk period, so the orders reach from before
+    # reg_req rises to after reg_ack rises. The groups are those of the per-account race, so the
+    # rows end alike whichever value an order saw, and an order on an account with its own kill bit
+    # is rejected either way.
+    accounts = [0, 170, 341, 511]
+    own_kill = 300
+    symbol = 430
+    for account in accounts + [own_kill]:
+        case.load_limits(account, [5, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF])
+    case.load_symbol(symbol, 1000, 999, 1000)
+    case.kill(own_kill)
+    for ahead in range(8):
+        for value in (1, 0):
+            account = accounts[ahead % len(accounts)]
+            before = KILLED if value == 0 else ACCEPTED
+            case.expect(before, case.new(BUY, account, symbol, 2, 100), "firm kill race: old value")
+            if before == ACCEPTED:
+                case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 2, 100, done=1), "firm kill race: cleanup")
+            case.quiesce()
+            case.align_to_reg_clk(ahead)
+            case.race_write(KILL_ALL, value, quiet=False)
+            for step in range(12):
+                account = accounts[step % len(accounts)]
+                case.new(BUY, account, symbol, 9, 100, race=True)
+                case.new(BUY, account, symbol, 2, 100, race=True)
+                case.cancel(BUY, account, symbol, 2, 100, done=1, linked=True)
+                case.expect(KILLED, case.new(SELL, own_kill, symbol, 1, 100), "firm kill race: own kill")
+            case.wait_register(past_acknowledge=True)
+            for reason in (ACCEPTED, 1, KILLED, MISSING_POSITION):
+                case.write(reason_count_address(reason), 0)
+            case.race_end()
+            case.read(KILL_ALL)
+            after = KILLED if value == 1 else ACCEPTED
+            for account in accounts:
+                case.expect(after, case.new(BUY, account, symbol, 2, 100), "firm kill race: new value")
+                if after == ACCEPTED:
+                    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 2, 100, done=1),
+                                "firm kill race: cleanup")
+    case.kill(own_kill, killed=False)
+    for account in (accounts[0], accounts[-1]):
+        case.probe(account, 431, 5)
+        case.probe(account, 431, 6)
+
+
+def firm_kill_repair(case):
+    # A state row poisoned and then repaired while KILL_ALL is set. The repair is not an order, so
+    # the kill must not stop it: events after its acknowledge see the repaired row, acks and fills
+    # pass, and only new orders are killed until KILL_ALL is cleared.
+    account, symbol = 120, 432
+    others = (121, 122, 123)
+    case.load_limits(account, WIDE_OPEN)
+    case.load_symbol(symbol, 1000, 999, 1000)
+    case.expect(ACCEPTED, case.new(BUY, account, symbol, 4, 250), "firm kill repair: open buy")
+    case.write(KILL_ALL, 1)
+
+    # poison the row under the kill
+    case.inject(STATE_TABLE, 3, 77)
+    case.expect(ACCEPTED, case.ack(BUY, account, symbol), "firm kill repair: ack takes the errors")
+    for other in others:
+        case.ack(BUY, other, symbol)
+    case.expect(UNCORRECTABLE, case.new(BUY, account, symbol, 1, 250, gap=12), "firm kill repair: 19 before 20")
+    for other in others:
+        case.ack(BUY, other, symbol)
+    case.expect(UNCORRECTABLE, case.ack(BUY, account, symbol, gap=10), "firm kill repair: row poisoned")
+    case.read(UNCORRECTABLE_COUNT)
+    case.read(ERROR_CAPTURE)
+
+    # repair and trade under the kill
+    case.repair_state(account, state_row(1000, 1000, 1))
+    case.read(KILL_ALL)
+    case.expect(ACCEPTED, case.ack(BUY, account, symbol), "firm kill repair: ack on the repaired row")
+    case.expect(KILLED, case.new(BUY, account, symbol, 1, 250), "firm kill repair: order still killed")
+    case.expect(ACCEPTED, case.fill(BUY, account, symbol, 1, 250), "firm kill repair: fill")
+    case.expect(RANGE, case.cancel(BUY, account, symbol, 4, 250, done=1), "firm kill repair: cancel over the rest")
+    case.read(UNCORRECTABLE_COUNT)
+    case.read(reason_count_address(KILLED))
+
+    # released
+    case.write(KILL_ALL, 0)
+    case.expect(ACCEPTED, case.new(BUY, account, symbol, 2, 250), "firm kill repair: released")
+    case.probe(account, symbol, 5)
+    case.probe(account, symbol, 6)
+    case.probe(account, symbol, 7)
+    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 5, 250, done=1), "firm kill repair: cleanup")
+    case.write(UNCORRECTABLE_COUNT, 0)
+    case.write(ERROR_CAPTURE, 0)
+
+
 def every_counter(case):
     # Each reason once or more, then the counters are read, cleared one by one and read again.
     for reason in range(24):
@@ -1706,6 +1932,7 @@
     window_cleared(case)
     request_during_idle_reset(case)
     reset_meets_register_write(case)
+    firm_kill_cleared(case)
     return case
 
 
@@ -1796,6 +2023,27 @@
     case.read(reason_count_address(MISSING_POSITION))
 
 
+def firm_kill_cleared(case):
+    # KILL_ALL set on a loaded account, and a core reset in the middle of its killed orders. After the
+    # sweep KILL_ALL reads zero, an order fails rule 1 on the zeroed limits, and it is accepted once
+    # limits and prices are loaded again.
+    account, symbol = 74, 703
+    case.open_config([account], [symbol])
+    case.expect(ACCEPTED, case.new(BUY, account, symbol, 1, 1000), "firm kill: before")
+    case.write(KILL_ALL, 1)
+    for step in range(20):
+        case.expect(KILLED, case.new(SELL, account, symbol, 1, 1000), "firm kill: traffic")
+        case.expect(ACCEPTED, case.ack(BUY, account, symbol), "firm kill: ack")
+    case.core_reset(40)
+    case.wait_ready()
+    case.read(KILL_ALL)
+    case.read(reason_count_address(KILLED))
+    case.expect(1, case.new(BUY, account, symbol, 1, 1000), "firm kill: zero limits after the sweep")
+    case.open_config([account], [symbol])
+    case.expect(ACCEPTED, case.new(BUY, account, symbol, 1, 1000), "firm kill: cleared by the reset")
+    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1, 1000, done=1), "firm kill: cleanup")
+
+
 def reset_reg():
     case = Case("reset_reg", seed=77)
     case.start()
@@ -1860,9 +2108,33 @@
     case.probe(81, 800, 10)
     case.read(reason_count_address(ACCEPTED))
     case.read(rule_shift_address(1))
+    firm_kill_kept(case)
     return case
 
 
+def firm_kill_kept(case):
+    # A register port reset leaves KILL_ALL set: alone, in the middle of a read of it, with an
+    # abandoned write of the value it holds, and in mid-traffic.
+    case.write(KILL_ALL, 1)
+    case.reg_reset(hold=2)
+    case.read(KILL_ALL)
+    case.reg_reset(hold=2, delay=3, request=(0, KILL_ALL, 0))
+    case.read(KILL_ALL)
+    case.reg_reset(hold=3, delay=2, request=(1, KILL_ALL, 1))
+    case.read(KILL_ALL)
+    case.expect(KILLED, case.new(BUY, 80, 800, 1, 100), "firm kill: after the port reset")
+    case.reg_reset(hold=3, asynchronous=True)
+    for step in range(20):
+        case.expect(KILLED, case.new(BUY, 80, 800, 1, 100), "firm kill: through the port reset")
+        case.expect(KILLED, case.new(SELL, 81, 800, 1, 100), "firm kill: through the port reset")
+    case.wait_register()
+    case.read(KILL_ALL)
+    case.write(KILL_ALL, 0)
+    case.expect(ACCEPTED, case.new(BUY, 80, 800, 1, 100), "firm kill: released")
+    case.expect(ACCEPTED, case.cancel(BUY, 80, 800, 1, 100, done=1), "firm kill: cleanup")
+    case.read(reason_count_address(KILLED))
+
+
 def first_edge_after_release(case):
     # The register port takes reg_req from the third rising edge of reg_clk after reg_rst_n rises.
     # A stray write raised after the release and dropped before that edge changes nothing and gets
