import argparse
import copy
import os
import random

from exposure_model import (
    NUM_RULES, ACCEPTED, ACK, BUY, CANCEL, COLUMNS, CORRECTED_COUNT, ERROR_CAPTURE, FILL, INJECT, KILL_BASE, KILLED,
    LIMIT_COMMIT, LIMIT_STAGE_BASE, LIMIT_TABLE, MALFORMED, MISSING_POSITION, NEW, NO_FREE_WAY, NOT_READY,
    POSITION_TABLE, PRICE_COMMIT, PRICE_STAGE_BASE, RANGE, REASON_COUNT_BASE, REPAIR_COMMIT,
    REPAIR_STAGE_BASE, RULE_ENABLE, SELL, STATE_TABLE, STATUS, SYMBOL_DATA, SYMBOL_TABLE, UNCORRECTABLE,
    UNCORRECTABLE_COUNT, ExposureModel, check_bits, decode, global_limit_address, kill_address, limit_row,
    make_event, position_set, reason_count_address, rule_shift_address, state_row, symbol_row, way_row)

CASE_FOLDER = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")

# CASE FILE OPERATIONS
OP_END = 0x00
OP_EVENT = 0x01
OP_EVENT_DROP = 0x02
OP_UNTIL_READY = 0x03
OP_REG_WRITE = 0x04
OP_REG_READ = 0x05
OP_REG_WAIT = 0x06
OP_WAIT_READY = 0x07
OP_IDLE = 0x08
OP_CORE_RESET = 0x09
OP_REG_RESET = 0x0A
OP_BUDGET = 0x0B
OP_REG_PENDING = 0x0C
OP_EVENT_RACE = 0x0D
OP_EVENT_LINKED = 0x0E
OP_REG_ALIGN = 0x0F

# How a read picks between its two expected values
SELECT_NONE = 0
SELECT_RACE = 1              # by what the last racing event saw
SELECT_REPEATED = 2          # by whether the posted write was made again after a core reset

# Cycle estimates for the watchdog budget, generous on purpose.
REGISTER_CYCLES = 160
SWEEP_CYCLES = 2200
QUIET_CYCLES = 14
WIDE_OPEN = [0x7FFF] * 8
ALL_ONES = 0xFFFFFFFF


class Case:
    num_rules = NUM_RULES

    def __init__(self, name, seed=1):
        self.name = name
        self.model = ExposureModel(self.num_rules)
        self.all_rules = self.model.built_mask
        self.random = random.Random(seed)
        self.lines = []
        self.tag = 0
        self.since_event = None
        self.quiet = 1 << 20
        self.reset_cursor = None
        self.reset_hold = 0
        self.cycles = 0
        self.deferred = []
        self.misses = 0
        self.listing = []
        self.race_model = None
        self.racing_write = None
        self._emit(OP_BUDGET, text="watchdog budget")

    # Lines and time
    def _emit(self, op, a=0, b=0, d=0, text=""):
        self.lines.append((op, a, b, d))
        self.listing.append(text)

    def _advance(self, cycles):
        if self.since_event is not None:
            self.since_event += cycles
        if self.reset_cursor is not None:
            self.reset_cursor += cycles
        self.quiet += cycles
        self.cycles += cycles

    def _unknown_time(self, estimate, quiet_at_least):
        self.since_event = None
        self.reset_cursor = None
        self.quiet += quiet_at_least
        self.cycles += estimate

    def idle(self, cycles):
        if cycles > 0:
            self._emit(OP_IDLE, cycles, text=f"idle {cycles}")
            self._advance(cycles)

    def quiesce(self):
        if self.quiet < QUIET_CYCLES:
            self.idle(QUIET_CYCLES - self.quiet)

    # Events
    def send(self, kind, side, account, symbol, quantity, price, done=0, gap=2, reserved=0, mask=0xFFFF,
             race=False, linked=False):
        # While a register write races the events, each event runs on two models, one that takes the
        # write after every racing event and one that takes it before. A racing event may see either
        # value, and a linked event follows what the racing event before it saw.
        if gap < 1:
            raise ValueError("an event needs a gap of at least one cycle")
        self.tag = (self.tag + 1) & 0x3FF
        word = make_event(kind, side, account, symbol, self.tag, quantity, price, done, reserved)
        model_gap = None if self.since_event is None else self.since_event + gap
        verdict = self.model.event(word, model_gap)
        verdict_new = verdict if self.race_model is None else self.race_model.event(word, model_gap)
        names = ("new", "ack", "fill", "cancel")
        text = (f"{names[kind]} {'sell' if side else 'buy'} account {account} symbol {symbol} quantity "
                f"{quantity} price {price} done {done} gap {gap} tag {self.tag} -> reason {verdict & 0x1F}")
        if race or linked:
            if self.race_model is None:
                raise ValueError("a racing event needs a racing register write")
            self._emit(OP_EVENT_RACE if race else OP_EVENT_LINKED, gap | verdict_new << 16, mask << 16 | verdict,
                       word, f"{'racing' if race else 'linked'} {text} or {verdict_new & 0x1F}")
        else:
            if verdict_new != verdict:
                raise AssertionError(f"{self.name}: an event outside the race depends on the racing write")
            self._emit(OP_EVENT, gap, mask << 16 | verdict, word, text)
        self._advance(gap)
        self.since_event = 0
        self.quiet = 0
        return verdict & 0x1F

    def new(self, side, account, symbol, quantity, price, **options):
        return self.send(NEW, side, account, symbol, quantity, price, **options)

    def ack(self, side, account, symbol, quantity=1, price=1, **options):
        return self.send(ACK, side, account, symbol, quantity, price, **options)

    def fill(self, side, account, symbol, quantity, price, done=0, **options):
        return self.send(FILL, side, account, symbol, quantity, price, done=done, **options)

    def cancel(self, side, account, symbol, quantity, price, done=0, **options):
        return self.send(CANCEL, side, account, symbol, quantity, price, done=done, **options)

    def expect(self, reason, got, what):
        # A case written for the planned rule count may lose its point at another count; its
        # verdicts still come from the model, so the miss is only reported.
        if reason != got:
            if self.num_rules == NUM_RULES:
                raise AssertionError(f"{self.name}: {what} gives reason {got}, the case needs {reason}")
            self.misses += 1

    def drop_event(self, gap, account=0, symbol=0):
        self.tag = (self.tag + 1) & 0x3FF
        word = make_event(NEW, BUY, account, symbol, self.tag, 1, 1)
        self._emit(OP_EVENT_DROP, gap, 0, word, f"event not taken, gap {gap}")
        self._advance(gap)

    # Resets and initialization
    def core_reset(self, hold):
        self._emit(OP_CORE_RESET, hold, text=f"core reset for {hold} cycles")
        self.model.core_reset()
        self._advance(1)
        self.since_event = None
        self.reset_cursor = 0
        self.reset_hold = hold
        self.cycles += hold + SWEEP_CYCLES

    def gap_after_release(self, offset):
        # Gap that drives an event at the negative edge `offset` cycles after rst_n rises, so that
        # it is sampled at the rising edge offset + 1 after the release.
        gap = self.reset_hold + offset - self.reset_cursor
        if gap < 1:
            raise ValueError("the event would be driven before the previous operation ends")
        return gap

    def until_ready(self, gap=2, account=1, symbol=1):
        self.tag = (self.tag + 1) & 0x3FF
        word = make_event(NEW, BUY, account, symbol, self.tag, 1, 1)
        self._emit(OP_UNTIL_READY, gap, 0, word, f"events every {gap} cycles until ready, reason 17")
        self.model.initialization_done()
        self._unknown_time(0, 0)
        self.quiet = 0

    def wait_ready(self):
        self._emit(OP_WAIT_READY, text="wait for event_ready")
        self.model.initialization_done()
        self._unknown_time(0, 0)
        self.quiet = 0

    def start(self):
        self.core_reset(4)
        self.wait_ready()

    # Register port
    def write(self, address, data, quiet=True, asynchronous=False, defer=False):
        if quiet:
            self.quiesce()
        self._emit(OP_REG_WRITE, address | int(asynchronous) << 16, data & ALL_ONES,
                   text=f"write {address:04x} {data & ALL_ONES:08x}{' posted' if asynchronous else ''}")
        if defer:
            self.deferred.append((address, data))
        else:
            self.model.reg_write(address, data)
            if self.race_model is not None:
                self.race_model.reg_write(address, data)
        if asynchronous:
            self._advance(1)
        else:
            self._unknown_time(REGISTER_CYCLES, 16)

    def read(self, address, mask=ALL_ONES, quiet=True, add_not_ready=False, asynchronous=False, queued=False,
             select=SELECT_NONE, value_new=None):
        if quiet:
            self.quiesce()
        value = self.model.reg_read(address)
        if value_new is None:
            value_new = value
        d = mask | int(add_not_ready) << 32
        if select != SELECT_NONE:
            d |= select << 33 | value_new << 64
        self._emit(OP_REG_READ, address | int(asynchronous) << 16 | int(queued) << 17, value, d,
                   f"read {address:04x} -> {value:08x}"
                   + (f" or {value_new:08x}" if select != SELECT_NONE else "") + f" mask {mask:08x}"
                   + (" after the running access" if queued else ""))
        if asynchronous:
            self._advance(1)
        else:
            self._unknown_time(REGISTER_CYCLES, 16)
        return value

    # Register writes that race events
    def race_write(self, address, data, quiet=True):
        if quiet:
            self.quiesce()
        self._emit(OP_REG_WRITE, address | 1 << 16, data & ALL_ONES,
                   text=f"write {address:04x} {data & ALL_ONES:08x} posted, racing the events after it")
        self.race_model = copy.deepcopy(self.model)
        self.race_model.reg_write(address, data)
        self.racing_write = (address, data)
        self._advance(1)

    def align_to_reg_clk(self, cycles=1):
        self._emit(OP_REG_ALIGN, cycles, text=f"step until reg_clk falls in {cycles} to {cycles + 1} cycles")
        self._unknown_time(10, 0)

    def race_read(self, address, mask=ALL_ONES):
        return self.read(address, mask, select=SELECT_RACE, value_new=self.race_model.reg_read(address))

    def race_end(self):
        # Both models must agree again, counters included, before one of them is dropped.
        for address in READABLE:
            if self.model.reg_read(address) != self.race_model.reg_read(address):
                raise AssertionError(f"{self.name}: register {address:04x} still depends on the race")
        for table in ("state_ram", "limit_ram", "position_ram", "symbol_ram"):
            if getattr(self.model, table) != getattr(self.race_model, table):
                raise AssertionError(f"{self.name}: {table} still depends on the race")
        self.race_model = None

    # A posted write that a core reset meets is made again after the reset, unless its acknowledge had
    # already crossed to reg_clk. The model leaves the write out, and the read after the reset names
    # both values.
    def post_through_reset(self, address, data):
        self._emit(OP_REG_WRITE, address | 1 << 16, data & ALL_ONES,
                   text=f"write {address:04x} {data & ALL_ONES:08x} posted, met by a core reset")
        self._advance(1)

    def repeat_read(self, address, data):
        repeated = copy.deepcopy(self.model)
        repeated.reg_write(address, data)
        return self.read(address, select=SELECT_REPEATED, value_new=repeated.reg_read(address))

    def expect_pending(self):
        self._emit(OP_REG_PENDING, text="the posted access must not be acknowledged yet")

    def wait_register(self, past_acknowledge=False):
        self._emit(OP_REG_WAIT, int(past_acknowledge), text="wait for the posted register access"
                   + (", which racing events must outlast" if past_acknowledge else ""))
        for address, data in self.deferred:
            self.model.reg_write(address, data)
        self.deferred = []
        if self.racing_write is not None:
            self.model.reg_write(*self.racing_write)
            self.racing_write = None
        self._unknown_time(REGISTER_CYCLES, 0)

    def reg_reset(self, hold=3, delay=0, request=None, asynchronous=False, stray=None, settle=0):
        # An abandoned write may or may not reach the core, so the cases only abandon writes
        # that leave the register as it is, commits of the row already there, or a repair held
        # long enough that it has certainly reached the core, where it then completes. A stray
        # request (write, address, data, first, edges) is raised `first` falling edges of reg_clk
        # after the release and held over `edges` rising edges, all before the third rising edge,
        # so it must change nothing. The next access waiting behind the reset rises `settle` + 1
        # falling edges after the release or the stray request.
        b, d = 0, 0
        if stray is not None:
            write, address, data, first, edges = stray
            if first + edges > 2:
                raise ValueError("a stray request must be dropped before the third edge after the release")
            b |= 1 << 10 | int(write) << 11 | first << 12 | edges << 15
            d |= (address & 0xFFFF) << 48 | (data & ALL_ONES) << 64
        b |= settle << 18
        if request is not None:
            write, address, data = request
            if write and address not in (LIMIT_COMMIT, PRICE_COMMIT, REPAIR_COMMIT) \
                    and self.model.reg_read(address) != data:
                raise ValueError("an abandoned write must not change its register")
            if write and address in (LIMIT_COMMIT, PRICE_COMMIT, REPAIR_COMMIT):
                self.deferred.append((address, data))
            b |= (delay & 0xFF) | 1 << 8 | int(write) << 9
            d |= (address & 0xFFFF) | (data & ALL_ONES) << 16
        self._emit(OP_REG_RESET, hold | int(asynchronous) << 16, b, d,
                   f"register port reset for {hold} cycles, request {request}, delay {delay}, "
                   f"stray {stray}, settle {settle}")
        if asynchronous:
            self._advance(1)
        else:
            self._unknown_time(REGISTER_CYCLES, 16)

    # Configuration
    def set_shift(self, rule, shift):
        if self.model.reg_read(rule_shift_address(rule)) != shift:
            self.write(rule_shift_address(rule), shift)

    def set_global(self, rule, value):
        if rule <= self.model.num_rules and self.model.reg_read(global_limit_address(rule)) != value:
            self.write(global_limit_address(rule), value)

    def set_enable(self, mask):
        if self.model.reg_read(RULE_ENABLE) != mask:
            self.write(RULE_ENABLE, mask)

    def stage(self, base, words, row, quiet=True):
        for word in range(words):
            value = row >> (32 * word) & ALL_ONES
            if self.model.reg_read(base + word) != value:
                self.write(base + word, value, quiet=quiet)

    def load_limits(self, account, fields):
        self.stage(LIMIT_STAGE_BASE, 4, limit_row(fields))
        self.write(LIMIT_COMMIT, account)

    def load_symbol(self, symbol, reference, low, high):
        self.stage(PRICE_STAGE_BASE, 3, symbol_row(reference, low, high))
        self.write(PRICE_COMMIT, symbol)

    def kill(self, account, killed=True, quiet=True):
        word = self.model.kill[account // 32]
        word = word | 1 << (account % 32) if killed else word & ~(1 << (account % 32))
        self.write(kill_address(account), word, quiet=quiet)

    def inject(self, table, bit_a=None, bit_b=None):
        value = 1 << 20 | table << 18
        if bit_a is not None:
            value |= 1 << 16 | bit_a
        if bit_b is not None:
            value |= 1 << 17 | bit_b << 8
        self.write(INJECT, value)

    def repair_state(self, account, row, asynchronous=False):
        self.stage(REPAIR_STAGE_BASE, 4, row)
        self.write(REPAIR_COMMIT, account, asynchronous=asynchronous, defer=asynchronous)

    def repair_way(self, set_index, way, row, asynchronous=False):
        self.stage(REPAIR_STAGE_BASE, 4, row)
        self.write(REPAIR_COMMIT, set_index | way << 12 | 1 << 15, asynchronous=asynchronous,
                   defer=asynchronous)

    def open_globals(self):
        for rule in range(11, self.model.num_rules + 1):
            self.set_global(rule, ALL_ONES)

    def open_config(self, accounts, symbols, reference=1000):
        # Every limit at its widest with no shift, and bands from 1 tick to far above the reference.
        self.open_globals()
        for account in accounts:
            self.load_limits(account, WIDE_OPEN)
        for symbol in symbols:
            self.load_symbol(symbol, reference, reference - 1, 0x7FFFF)

    def reference(self, symbol):
        # The reference price is inside every band, a zero band included.
        return decode(self.model.symbol_ram[symbol], SYMBOL_DATA)[0] & ALL_ONES

    # Exact read back through verdicts
    def probe(self, account, symbol, rule):
        # Only the probed rule is enabled: an order whose result equals the limit passes and one
        # a unit larger fails, so any other accumulator value changes a verdict.
        if rule > self.model.num_rules:
            return
        saved = self.model.rule_enable
        self.set_enable(1 << (rule - 1))
        open_notional, buying_power, _ = self.model.account_state(account)
        way = self.model.find_way(account, symbol) or {"net": 0, "open_buy": 0, "open_sell": 0}
        limit = self.model.limit_of(rule, account)
        if rule == 5:
            side, price, quantity = SELL, limit - open_notional, 1
        elif rule == 6:
            side, price, quantity = BUY, limit - buying_power, 1
        elif rule == 7:
            side, price, quantity = BUY, 1, limit - way["net"] - way["open_buy"]
        elif rule == 8:
            side, price, quantity = SELL, 1, limit - way["open_sell"] + way["net"]
        elif rule == 10:
            side, price, quantity = BUY, 1, limit - way["open_buy"] - way["open_sell"]
        else:
            raise ValueError(f"rule {rule} has no probe")
        if not (1 <= price < ALL_ONES and 1 <= quantity < 0xFFFFFF):
            if self.num_rules == NUM_RULES:
                raise ValueError(f"{self.name}: rule {rule} probe needs price {price} quantity {quantity}")
            self.misses += 1
            self.set_enable(saved)
            return
        if rule in (5, 6):
            over = (side, account, symbol, quantity, price + 1)
        else:
            over = (side, account, symbol, quantity + 1, price)
        self.expect(rule, self.new(*over), f"probe of rule {rule} one over")
        self.expect(ACCEPTED, self.new(side, account, symbol, quantity, price), f"probe of rule {rule} at limit")
        self.expect(ACCEPTED, self.cancel(side, account, symbol, quantity, price, done=1), "probe cancel")
        self.set_enable(saved)

    # Output
    def save(self, folder, listing=False):
        self._emit(OP_END, text="end")
        budget = int(self.cycles * 1.5) + 4000
        self.lines[0] = (OP_BUDGET, budget, 0, 0)
        path = os.path.join(folder, f"{self.name}.hex")
        with open(path, "w") as handle:
            handle.write(f"// Generated by model/generate_cases.py from model/exposure_model.py; do not edit.\n")
            handle.write("// op a b event: see the player in tb/exposure_bank_tb.sv\n")
            for op, a, b, d in self.lines:
                handle.write(f"{op:02x}{a & ALL_ONES:08x}{b & ALL_ONES:08x}{d:032x}\n")
        if listing:
            with open(os.path.join(folder, f"{self.name}.txt"), "w") as handle:
                for step, text in enumerate(self.listing):
                    handle.write(f"{step + 1:5d} {text}\n")
        return path, len(self.lines)


# Every address that reads other than zero
READABLE = ([STATUS, RULE_ENABLE, INJECT, ERROR_CAPTURE, CORRECTED_COUNT, UNCORRECTABLE_COUNT]
            + [rule_shift_address(rule) for rule in range(1, 17)]
            + [global_limit_address(rule) for rule in range(11, 17)]
            + [reason_count_address(reason) for reason in range(24)]
            + [LIMIT_STAGE_BASE + word for word in range(4)]
            + [PRICE_STAGE_BASE + word for word in range(3)]
            + [REPAIR_STAGE_BASE + word for word in range(4)]
            + [KILL_BASE + word for word in range(16)])


def symbol_for_set(account, set_index):
    # A symbol below 1024 whose set with this account is set_index.
    return (set_index ^ (account << 1)) & 0x3FF


# WORKLOAD

def workload():
    case = Case("workload", seed=11)
    case.start()

    shifts = {1: 0, 2: 8, 5: 12, 6: 12, 7: 2, 8: 2, 9: 0, 10: 2, 11: 0, 12: 8}
    for rule, shift in shifts.items():
        case.set_shift(rule, shift)
    case.set_global(11, 600)
    case.set_global(12, 9000)
    for rule in range(13, case.model.num_rules + 1):
        case.set_global(rule, ALL_ONES >> 2)

    accounts = [3, 7, 12, 21, 40, 41, 77, 100, 128, 200, 255, 256, 301, 388, 450, 511]
    hot_accounts = accounts[:4]
    killed = 388
    hot_set = position_set(3, 100)
    hot_symbols = [100, symbol_for_set(7, hot_set), symbol_for_set(12, hot_set)]
    symbols = hot_symbols + [5, 64, 333, 777, 1024, 1500, 2047, 1999, 640]
    unloaded_account, unloaded_symbol = 499, 1234

    for account in accounts:
        wide = account in (7, 40, 256)
        case.load_limits(account, [700 if wide else 400, 16000 if wide else 6000, 12000, 10000,
                                   3000, 3000, 64, 4000])
    references = {}
    for index, symbol in enumerate(symbols):
        reference = 1000 + 370 * index
        references[symbol] = reference
        case.load_symbol(symbol, reference, reference // 20, reference // 20)
    case.kill(killed)

    hot_row_traffic(case, accounts, hot_accounts, symbols, hot_symbols, references,
                                  unloaded_account, unloaded_symbol, events=3000)

    for reason in range(24):
        case.read(reason_count_address(reason))
    case.read(CORRECTED_COUNT)
    case.read(UNCORRECTABLE_COUNT)
    return case


def hot_row_traffic(case, accounts, hot_accounts, symbols, hot_symbols, references,
                                  unloaded_account, unloaded_symbol, events, gaps=(2,)):
    # Sustained traffic with a third of the events on a few hot accounts and symbols, so rows
    # and sets are hit again at every distance from 2 to 8 cycles.
    rng = case.random
    book = []
    for _ in range(events):
        gap = rng.choice(gaps)
        hot = rng.random() < 0.35
        draw = rng.random()
        if book and draw < 0.28:
            order = rng.choice(book)
            account, symbol, side, remaining, price = order
            quantity = remaining if rng.random() < 0.4 else rng.randint(1, remaining)
            done = int(quantity == remaining)
            reason = case.fill(side, account, symbol, quantity, price, done=done, gap=gap)
            if reason == ACCEPTED:
                book.remove(order)
                if not done:
                    book.append((account, symbol, side, remaining - quantity, price))
            continue
        if book and draw < 0.40:
            order = rng.choice(book)
            account, symbol, side, remaining, price = order
            quantity = remaining if rng.random() < 0.6 else rng.randint(1, remaining)
            done = int(quantity == remaining)
            reason = case.cancel(side, account, symbol, quantity, price, done=done, gap=gap)
            if reason == ACCEPTED:
                book.remove(order)
                if not done:
                    book.append((account, symbol, side, remaining - quantity, price))
            continue
        if book and draw < 0.48:
            account, symbol, side, _, _ = rng.choice(book)
            case.ack(side, account, symbol, gap=gap)
            continue
        account = rng.choice(hot_accounts if hot else accounts)
        symbol = rng.choice(hot_symbols if hot else symbols)
        if draw > 0.995:
            case.new(BUY, account, symbol, 5, references[symbol], reserved=1 << rng.randint(0, 37), gap=gap)
            continue
        if draw > 0.99:
            account, symbol = (unloaded_account, symbol) if rng.random() < 0.5 else (account, unloaded_symbol)
        if draw > 0.985 and draw <= 0.99:
            case.fill(BUY, account, symbol, 3, 1000, gap=gap)
            continue
        side = rng.choice((BUY, SELL))
        reference = references.get(symbol, 1000)
        price = reference + rng.randint(-reference // 16, reference // 16)
        quantity = rng.randint(1, 160) if rng.random() < 0.85 else rng.randint(150, 800)
        if case.new(side, account, symbol, quantity, price, gap=gap) == ACCEPTED:
            book.append((account, symbol, side, quantity, price))


# HAZARDS

def hazards():
    case = Case("hazards", seed=22)
    case.start()
    accounts = [1, 2, 3, 4, 5, 6, 8, 9, 10, 11]
    set_a = position_set(1, 10)
    symbols = [10, 11, 12, 13, 20, 30, symbol_for_set(2, set_a), symbol_for_set(3, set_a),
               symbol_for_set(4, set_a), 900, 901, 902, 903, 904, 905]
    case.open_config(accounts, symbols)

    back_to_back_every_row_kind(case)
    accept_reject_accept(case)
    same_set_allocation(case)
    free_then_allocate(case)
    same_row_all_distances(case)
    random_gaps_on_few_rows(case)
    return case


def back_to_back_every_row_kind(case):
    for gap in (2, 3, 4):
        # account state row, different sets
        for symbol in (11, 12, 13, 11, 12, 13):
            case.new(BUY, 5, symbol, 3, 50, gap=gap)
        for symbol in (11, 12, 13):
            case.cancel(BUY, 5, symbol, 6, 50, done=1, gap=gap)
        # one pair, buy then fills then sell back
        case.new(BUY, 6, 20, 10, 7, gap=gap)
        case.fill(BUY, 6, 20, 4, 7, gap=gap)
        case.fill(BUY, 6, 20, 6, 7, done=1, gap=gap)
        case.new(SELL, 6, 20, 10, 7, gap=gap)
        case.fill(SELL, 6, 20, 10, 7, done=1, gap=gap)
        case.ack(BUY, 6, 20, gap=gap)
        # one set, two accounts
        case.new(BUY, 1, 10, 2, 9, gap=gap)
        case.new(SELL, 2, symbol_for_set(2, position_set(1, 10)), 4, 9, gap=gap)
        case.fill(BUY, 1, 10, 2, 9, done=1, gap=gap)
        case.cancel(SELL, 2, symbol_for_set(2, position_set(1, 10)), 4, 9, done=1, gap=gap)
        case.new(SELL, 1, 10, 2, 9, gap=gap)
        case.fill(SELL, 1, 10, 2, 9, done=1, gap=gap)
        # one symbol row and one limit row from several accounts
        for account in (8, 9, 10, 11, 8):
            case.new(BUY, account, 30, 1, 1000, gap=gap)
        for account in (8, 9, 10, 11, 8):
            case.cancel(BUY, account, 30, 1, 1000, done=1, gap=gap)
    case.probe(5, 11, 5)
    case.probe(5, 11, 6)
    case.probe(6, 20, 7)
    case.probe(1, 10, 8)


def accept_reject_accept(case):
    # Accepted, rejected and accepted events on one account: the rejected one must commit the
    # forwarded row, not its own stale read.
    account, symbol = 3, 900
    case.load_limits(account, [0x7FFF, 0x7FFF, 1200, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF])
    for gap in (2, 3, 4):
        case.expect(ACCEPTED, case.new(BUY, account, symbol, 10, 80), "first order")
        case.expect(5, case.new(BUY, account, symbol, 10, 50, gap=gap), "rejected order")
        case.expect(ACCEPTED, case.new(SELL, account, symbol, 3, 100, gap=gap), "third order")
        case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 10, 80, done=1, gap=gap), "cancel")
        case.probe(account, 901, 5)
        case.probe(account, 901, 6)
        case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 3, 100, done=1), "cleanup")
    case.load_limits(account, WIDE_OPEN)


def same_set_allocation(case):
    # Three pairs on one set at every gap from 2 to 6: allocation, a full set, fills on the
    # forwarded word, and same-pair orders that must share one way.
    set_index = position_set(1, 10)
    pairs = [(1, 10), (2, symbol_for_set(2, set_index)), (3, symbol_for_set(3, set_index))]
    for gap in range(2, 7):
        case.expect(ACCEPTED, case.new(BUY, *pairs[0], 5, 11, gap=gap), "way 0")
        case.expect(ACCEPTED, case.new(BUY, *pairs[1], 6, 11, gap=gap), "way 1")
        case.expect(NO_FREE_WAY, case.new(BUY, *pairs[2], 7, 11, gap=gap), "full set")
        case.expect(ACCEPTED, case.new(BUY, *pairs[0], 2, 11, gap=gap), "same pair")
        case.expect(ACCEPTED, case.fill(BUY, *pairs[1], 6, 11, done=1, gap=gap), "fill")
        case.expect(MISSING_POSITION, case.fill(BUY, *pairs[2], 1, 11, gap=gap), "missing")
        case.expect(ACCEPTED, case.cancel(BUY, *pairs[0], 7, 11, done=1, gap=gap), "cancel")
        case.expect(ACCEPTED, case.new(SELL, *pairs[1], 6, 11, gap=gap), "sell")
        case.expect(ACCEPTED, case.fill(SELL, *pairs[1], 6, 11, done=1, gap=gap), "flat")
        case.expect(ACCEPTED, case.new(SELL, *pairs[2], 1, 11, gap=gap), "freed way")
        case.expect(ACCEPTED, case.cancel(SELL, *pairs[2], 1, 11, done=1, gap=gap), "cleanup")
    case.probe(1, 10, 10)
    case.probe(2, pairs[1][1], 10)


def free_then_allocate(case):
    # A cancel or a final fill frees a way; a new pair on the set may take it at any spacing.
    set_index = position_set(1, 10)
    pairs = [(1, 10), (2, symbol_for_set(2, set_index)), (4, symbol_for_set(4, set_index))]
    for gap in range(2, 9):
        case.expect(ACCEPTED, case.new(BUY, *pairs[0], 3, 13), "way 0")
        case.expect(ACCEPTED, case.new(SELL, *pairs[1], 4, 13), "way 1")
        if gap % 2:
            case.expect(ACCEPTED, case.cancel(BUY, *pairs[0], 3, 13, done=1), "cancel frees")
        else:
            case.expect(ACCEPTED, case.fill(BUY, *pairs[0], 3, 13, done=1), "fill")
            case.expect(ACCEPTED, case.new(SELL, *pairs[0], 3, 13), "sell back")
            case.expect(ACCEPTED, case.fill(SELL, *pairs[0], 3, 13, done=1), "final fill frees")
        case.expect(ACCEPTED, case.new(BUY, *pairs[2], 5, 13, gap=gap), "new pair")
        case.expect(ACCEPTED, case.cancel(BUY, *pairs[2], 5, 13, done=1), "cleanup")
        case.expect(ACCEPTED, case.cancel(SELL, *pairs[1], 4, 13, done=1), "cleanup")


def same_row_all_distances(case):
    rng = case.random
    for _ in range(6):
        for gap in (2, 3, 5, 8, 2, 2, 4, 6, 7):
            account = rng.choice((5, 6))
            symbol = rng.choice((902, 903))
            case.new(rng.choice((BUY, SELL)), account, symbol, rng.randint(1, 9), 20, gap=gap)
        for account in (5, 6):
            for symbol in (902, 903):
                way = case.model.find_way(account, symbol)
                if way and way["open_buy"]:
                    case.cancel(BUY, account, symbol, way["open_buy"], 20, done=1)
                if way and way["open_sell"]:
                    case.cancel(SELL, account, symbol, way["open_sell"], 20, done=1)
    for account in (5, 6):
        case.probe(account, 904, 5)
        case.probe(account, 905, 6)


def random_gaps_on_few_rows(case):
    # Three accounts and four symbols whose pairs share sets, at random gaps from 2 to 8.
    accounts = [9, 10, 11]
    shared = position_set(9, 20)
    symbols = [20, symbol_for_set(10, shared), symbol_for_set(11, shared), 30]
    references = {symbol: 1000 for symbol in symbols}
    for symbol in symbols:
        case.load_symbol(symbol, 1000, 60, 60)
    for account in accounts:
        case.load_limits(account, [300, 0x7FFF, 0x7FFF, 0x7FFF, 2000, 2000, 20, 2500])
    case.set_shift(2, 6)
    case.set_shift(5, 8)
    case.set_shift(6, 8)
    hot_row_traffic(case, accounts, accounts[:1], symbols, symbols[:2], references,
                                  12, 31, events=1200, gaps=(2, 2, 2, 3, 3, 4, 5, 6, 7, 8))
    case.set_shift(2, 0)
    case.set_shift(5, 0)
    case.set_shift(6, 0)


# RULES

def rules():
    case = Case("rules", seed=33)
    case.start()
    case.open_config([], [])
    limits_at_edges(case)
    band_rules(case)
    enable_mask(case)
    shifts_and_saturation(case)
    partial_fills_to_zero(case)
    short_cover_buy(case)
    three_sells_wrap(case)
    product_over_40_bits(case)
    range_checks(case)
    return case


def triple(case, rule, side, account, symbol, quantity, price, step_quantity):
    # One over the limit, at the limit and one under, each accepted order cancelled again.
    over = (quantity + 1, price) if step_quantity else (quantity, price + 1)
    under = (quantity - 1, price) if step_quantity else (quantity, price - 1)
    case.expect(rule, case.new(side, account, symbol, *over), f"rule {rule} one over")
    for size, cost in ((quantity, price), under):
        case.expect(ACCEPTED, case.new(side, account, symbol, size, cost), f"rule {rule} at or under")
        case.expect(ACCEPTED, case.cancel(side, account, symbol, size, cost, done=1), f"rule {rule} cancel")


def limits_at_edges(case):
    # Every rule at its limit, one under and one over, from a zero, a negative and a near-full
    # accumulator. Fields are small and shifts zero, so each limit is exact, and only the rule
    # under test is enabled.
    account, symbol = 20, 200
    case.load_limits(account, [500, 20000, 30000, 25000, 20000, 20000, 5, 26000])
    case.load_symbol(symbol, 100, 99, 60)

    # order quantity and notional
    case.set_enable(1 << 0)
    triple(case, 1, BUY, account, symbol, 500, 2, True)
    case.set_enable(1 << 1)
    triple(case, 2, SELL, account, symbol, 200, 100, False)

    # open notional from zero and near full
    case.set_enable(1 << 4)
    triple(case, 5, BUY, account, symbol, 200, 150, False)
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 250, 100), "rule 5 near full")
    triple(case, 5, SELL, account, symbol, 50, 100, False)
    case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 250, 100, done=1), "rule 5 cleanup")

    # buying power from zero, near full and negative
    case.set_enable(1 << 5)
    triple(case, 6, BUY, account, symbol, 250, 100, False)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 150, 150), "rule 6 near full")
    triple(case, 6, BUY, account, symbol, 25, 100, False)
    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 150, 150, done=1), "rule 6 cleanup")
    case.expect(ACCEPTED, case.new(SELL, account, 201, 200, 100), "short sale")
    case.expect(ACCEPTED, case.fill(SELL, account, 201, 200, 100, done=1), "short sale fill")
    triple(case, 6, BUY, account, symbol, 450, 100, False)

    # long potential position from zero, from short and near full
    case.set_enable(1 << 6)
    triple(case, 7, BUY, account, symbol, 20000, 1, True)
    triple(case, 7, BUY, account, 201, 20200, 1, True)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 19990, 1), "rule 7 near full")
    triple(case, 7, BUY, account, symbol, 10, 1, True)
    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 19990, 1, done=1), "rule 7 cleanup")

    # short potential position from zero, from short and from long
    case.set_enable(1 << 7)
    triple(case, 8, SELL, account, symbol, 20000, 1, True)
    triple(case, 8, SELL, account, 201, 19800, 1, True)
    case.expect(ACCEPTED, case.new(BUY, account, 202, 300, 1), "long position")
    case.expect(ACCEPTED, case.fill(BUY, account, 202, 300, 1, done=1), "long fill")
    triple(case, 8, SELL, account, 202, 20300, 1, True)

    # open quantity in the symbol from zero and near full
    case.set_enable(1 << 9)
    triple(case, 10, BUY, account, symbol, 26000, 1, True)
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 25000, 1), "rule 10 near full")
    triple(case, 10, BUY, account, symbol, 1000, 1, True)
    case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 25000, 1, done=1), "rule 10 cleanup")

    # open orders: five pass, the sixth fails, and a done fill makes room again
    case.set_enable(1 << 8)
    for order in range(5):
        case.expect(ACCEPTED, case.new(BUY, account, 203, 1, 1), "rule 9 under")
    case.expect(9, case.new(BUY, account, 203, 1, 1), "rule 9 over")
    case.expect(ACCEPTED, case.fill(BUY, account, 203, 1, 1, done=1), "rule 9 done fill")
    case.expect(ACCEPTED, case.new(BUY, account, 203, 1, 1), "rule 9 at limit")
    for order in range(5):
        case.expect(ACCEPTED, case.cancel(BUY, account, 203, 1, 1, done=1), "rule 9 cleanup")

    # global quantity and notional
    case.set_global(11, 300)
    case.set_global(12, 9000)
    case.set_enable(1 << 10)
    triple(case, 11, BUY, account, symbol, 300, 2, True)
    case.set_enable(1 << 11)
    triple(case, 12, SELL, account, symbol, 90, 100, False)
    case.set_global(11, ALL_ONES)
    case.set_global(12, ALL_ONES)

    # global accumulator rules, where built, from a flat account
    if case.model.num_rules >= 13:
        case.load_limits(28, WIDE_OPEN)
    for rule, side, quantity, price, step_quantity in (
            (13, SELL, 50, 100, False), (14, BUY, 50, 100, False), (15, BUY, 70, 1, True),
            (16, SELL, 70, 1, True)):
        if rule <= case.model.num_rules:
            case.set_enable(1 << (rule - 1))
            case.set_global(rule, quantity * (1 if step_quantity else price))
            triple(case, rule, side, 28, 280, quantity, price, step_quantity)
            case.set_global(rule, ALL_ONES)
    case.set_enable(case.all_rules)
    case.probe(account, symbol, 7)
    case.probe(account, 201, 8)
    case.probe(account, 202, 8)


def band_rules(case):
    account, symbol = 21, 210
    case.load_limits(account, WIDE_OPEN)
    case.load_symbol(symbol, 5000, 300, 700)
    case.set_enable(1 << 2 | 1 << 3)
    triple(case, 4, BUY, account, symbol, 1, 5700, False)
    case.expect(3, case.new(SELL, account, symbol, 1, 4699), "rule 3 one under the band")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 1, 4700), "rule 3 at the band")
    case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 1, 4700, done=1), "rule 3 cleanup")
    # reference below the low offset: the low edge is negative, so no price fails rule 3
    case.load_symbol(211, 100, 200, 0)
    case.expect(ACCEPTED, case.new(BUY, account, 211, 1, 1), "rule 3 negative edge")
    case.expect(4, case.new(BUY, account, 211, 1, 101), "rule 4 zero offset")
    case.expect(ACCEPTED, case.cancel(BUY, account, 211, 1, 1, done=1), "rule 3 cleanup")
    # largest reference and offsets
    case.load_symbol(212, ALL_ONES - 5, 0x7FFFF, 0x7FFFF)
    case.expect(ACCEPTED, case.new(BUY, account, 212, 1, ALL_ONES), "rule 4 at the top")
    case.expect(3, case.new(BUY, account, 212, 1, ALL_ONES - 6 - 0x7FFFF), "rule 3 at the top")
    case.expect(ACCEPTED, case.cancel(BUY, account, 212, 1, ALL_ONES, done=1), "rule 4 cleanup")
    case.set_enable(case.all_rules)


def enable_mask(case):
    account, symbol = 22, 220
    case.load_limits(account, [10, 1000, 2000, 3000, 40, 50, 3, 60])
    case.load_symbol(symbol, 50, 10, 10)
    case.expect(1, case.new(BUY, account, symbol, 11, 70), "mask: rule 1 first")
    # Turning off rules 1 to k moves the reason to the next rule that fails.
    for rule, reason in ((1, 2), (2, 4), (4, 5), (5, 6), (6, 7), (7, 10), (10, ACCEPTED)):
        case.set_enable(case.all_rules & ~((1 << rule) - 1))
        case.expect(reason, case.new(BUY, account, symbol, 80, 70), f"mask: rules 1 to {rule} off")
    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 80, 70, done=1), "mask: cleanup")
    case.set_enable(case.all_rules & ~(1 << 8))
    for order in range(4):
        case.expect(ACCEPTED, case.new(SELL, account, symbol, 1, 50), "mask: rule 9 off")
    case.set_enable(case.all_rules)
    case.expect(9, case.new(SELL, account, symbol, 1, 50), "mask: rule 9 back on")
    for order in range(4):
        case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 1, 50, done=1), "mask: cleanup")
    case.set_enable(0)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 5000, 1000), "mask: no rule")
    case.set_enable(0xFFFFFFFF)
    case.expect(1, case.new(BUY, account, symbol, 5000, 1000), "mask: unbuilt bits ignored")
    case.set_enable(case.all_rules)
    case.read(RULE_ENABLE)


def shifts_and_saturation(case):
    account, symbol = 23, 230
    case.load_limits(account, [5, 3, 0x7FFF, 0x4000, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF])
    case.load_symbol(symbol, 1000, 999, 0x7FFFF)
    case.set_enable(1)
    case.set_shift(1, 3)
    triple(case, 1, BUY, account, symbol, 40, 3, True)
    case.set_enable(2)
    case.set_shift(2, 20)
    triple(case, 2, BUY, account, symbol, 3 << 20, 1, False)
    # 0x7FFF << 27 and 0x4000 << 27 exceed 2^41 and count as 2^41 - 1; a 42-bit wrap would make
    # them negative and reject everything.
    case.set_enable(1 << 4 | 1 << 5)
    case.set_shift(5, 27)
    case.set_shift(6, 27)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 1 << 23, 65535), "saturated limits pass")
    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1 << 23, 65535, done=1), "cleanup")
    case.set_shift(6, 26)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 1 << 23, 65535), "shift 26 to 2^40")
    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1 << 23, 65535, done=1), "cleanup")
    case.set_shift(6, 31)
    case.set_shift(5, 31)
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 1 << 20, 1 << 19), "shift 31 saturates")
    case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 1 << 20, 1 << 19, done=1), "cleanup")
    case.set_shift(11, 4)
    case.set_global(11, 7)
    case.set_enable(1 << 10)
    triple(case, 11, SELL, account, symbol, 112, 1, True)
    case.set_shift(12, 31)
    case.set_global(12, 0x400)
    case.set_enable(1 << 11)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 1 << 20, (1 << 19) - 1), "global saturation")
    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1 << 20, (1 << 19) - 1, done=1), "cleanup")
    case.set_global(12, 0)
    case.expect(12, case.new(BUY, account, symbol, 1, 1), "zero global limit")
    for rule in (1, 2, 5, 6, 11, 12):
        case.set_shift(rule, 0)
    case.set_global(11, ALL_ONES)
    case.set_global(12, ALL_ONES)
    case.set_enable(case.all_rules)


def partial_fills_to_zero(case):
    # Integer ticks keep the notional exact, so parts always add back to zero.
    account, symbol = 24, 240
    case.load_limits(account, WIDE_OPEN)
    case.load_symbol(symbol, 15, 14, 100)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 3, 15), "buy")
    for part in range(3):
        case.expect(ACCEPTED, case.fill(BUY, account, symbol, 1, 15, done=int(part == 2)), "fill")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 3, 15), "sell")
    case.expect(ACCEPTED, case.fill(SELL, account, symbol, 2, 15), "sell fill")
    case.expect(ACCEPTED, case.fill(SELL, account, symbol, 1, 15, done=1), "final fill")
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 7, 13), "buy to cancel")
    for quantity, done in ((2, 0), (1, 0), (4, 1)):
        case.expect(ACCEPTED, case.cancel(BUY, account, symbol, quantity, 13, done=done), "cancel")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 9, 17), "sell in parts")
    case.expect(ACCEPTED, case.fill(SELL, account, symbol, 4, 17), "part fill")
    case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 5, 17, done=1), "rest cancelled")
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 4, 17), "cover")
    case.expect(ACCEPTED, case.fill(BUY, account, symbol, 4, 17, done=1), "cover fill")
    if case.model.account_state(account) != (0, 0, 0) or case.model.find_way(account, symbol):
        raise AssertionError("must end flat")
    case.probe(account, 241, 5)
    case.probe(account, 241, 6)
    case.probe(account, symbol, 7)


def short_cover_buy(case):
    # A buy that reduces a short position passes rule 7 although its own quantity is over the
    # limit, because the result is compared, not the sign of a margin.
    account, symbol = 25, 250
    case.load_limits(account, [0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 100, 0x7FFF, 0x7FFF, 0x7FFF])
    case.load_symbol(symbol, 10, 9, 9)
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 1000, 10), "short sale")
    case.expect(ACCEPTED, case.fill(SELL, account, symbol, 1000, 10, done=1), "fill")
    case.expect(7, case.new(BUY, account, symbol, 1101, 10), "one over")
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 800, 10), "cover over the limit size")
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 300, 10), "at the limit")
    case.expect(7, case.new(BUY, account, symbol, 1, 10), "full")
    case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1100, 10, done=1), "cleanup")


def three_sells_wrap(case):
    # Three sells of notional 2^38, each filled before the next: the third would take buying
    # power used minus open notional below -2^39 and is rejected for range with no rule on.
    account, symbol = 26, 260
    case.set_enable(0)
    quantity, price = 1 << 22, 1 << 16
    for order in range(2):
        case.expect(ACCEPTED, case.new(SELL, account, symbol, quantity, price), "sell")
        case.expect(ACCEPTED, case.fill(SELL, account, symbol, quantity, price, done=1), "fill")
    case.expect(RANGE, case.new(SELL, account, symbol, quantity, price), "third sell")
    case.expect(RANGE, case.new(SELL, account, symbol, 1, 1), "even one tick")
    case.expect(ACCEPTED, case.new(BUY, account, symbol, quantity, price), "buy back")
    case.expect(ACCEPTED, case.fill(BUY, account, symbol, quantity, price, done=1), "buy fill")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, quantity, price), "room again")
    case.set_enable(case.all_rules)


def product_over_40_bits(case):
    # A new order whose product does not fit 40 bits is rejected for range, even with rule 2,
    # or every rule, masked.
    account, symbol = 27, 270
    case.load_limits(account, WIDE_OPEN)
    case.load_symbol(symbol, 1000, 999, 0x7FFFF)
    for mask in (case.all_rules, case.all_rules & ~2, 0):
        case.set_enable(mask)
        case.expect(RANGE, case.new(BUY, account, symbol, 1 << 20, 1 << 20), "N = 2^40")
        case.expect(RANGE, case.new(SELL, account, symbol, 0xFFFFFF, ALL_ONES), "largest N")
    case.set_enable(case.all_rules)


def range_checks(case):
    account, symbol = 27, 270
    case.load_limits(account, WIDE_OPEN)
    case.load_symbol(symbol, 1000, 999, 0x7FFFF)
    case.set_enable(0)
    case.expect(RANGE, case.new(SELL, account, symbol, 1 << 20, (1 << 20) - 1), "sell N over 2^39")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 1 << 20, 1 << 19), "sell N at 2^39")
    case.expect(MALFORMED, case.fill(SELL, account, symbol, 1 << 20, 1 << 20), "fill with N = 2^40")
    case.expect(MALFORMED, case.cancel(SELL, account, symbol, 1, 1, reserved=1 << 37), "reserved bit")
    case.expect(MALFORMED, case.fill(SELL, account, symbol, 0, 5), "zero quantity")
    case.expect(RANGE, case.fill(SELL, account, symbol, (1 << 20) + 1, 1 << 19), "fill over open")
    case.expect(RANGE, case.cancel(SELL, account, symbol, (1 << 20) + 1, 1 << 19, done=1), "cancel over")
    case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 1 << 20, 1 << 19, done=1), "cleanup")
    case.expect(ACCEPTED, case.new(SELL, account, 271, 2, 3), "ack target")
    case.expect(ACCEPTED, case.ack(SELL, account, 271, quantity=0, price=0), "ack of zero quantity")
    case.expect(MALFORMED, case.ack(SELL, account, 271, reserved=1), "malformed ack")
    case.expect(MALFORMED, case.ack(SELL, account, 271, gap=1), "one cycle after")
    case.expect(MALFORMED, case.ack(SELL, account, 271, gap=1), "two in a row")
    case.expect(ACCEPTED, case.cancel(SELL, account, 271, 1, 3, done=1, gap=2), "last open order")
    case.expect(RANGE, case.cancel(SELL, account, 271, 1, 3, done=1), "open orders below zero")
    case.expect(ACCEPTED, case.cancel(SELL, account, 271, 1, 3), "cleanup")

    # near-full accumulators staged through the repair command
    case.repair_state(account, state_row((1 << 40) - 10, (1 << 39) - 1, 0))
    case.expect(RANGE, case.new(SELL, account, symbol, 10, 1), "open notional full")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 9, 1), "open notional at top")
    case.repair_state(account, state_row(0, (1 << 39) - 10, 0xFFFE))
    case.expect(RANGE, case.new(BUY, account, symbol, 10, 1), "buying power full")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 10, 1), "last open order")
    case.expect(RANGE, case.new(SELL, account, symbol, 1, 1), "open orders full")
    set_index = position_set(account, symbol)
    way = case.model.set_ways(set_index)[0].index(next(w for w in case.model.set_ways(set_index)[0]
                                                       if w & 1))
    case.repair_way(set_index, way, way_row(account, symbol, (1 << 31) - 100, 0, 0))
    case.repair_state(account, state_row(0, 0, 0))
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 99, 1), "net plus open buy at top")
    case.expect(RANGE, case.new(BUY, account, symbol, 1, 1), "net plus open buy over")
    case.expect(ACCEPTED, case.fill(BUY, account, symbol, 99, 1, done=1), "net at top")
    case.expect(RANGE, case.fill(BUY, account, symbol, 1, 1), "net over")
    case.repair_way(set_index, way, way_row(account, symbol, -(1 << 31) + 50, 0, 0))
    case.repair_state(account, state_row(0, 0, 0))
    case.expect(RANGE, case.new(SELL, account, symbol, 51, 1), "net minus open sell under")
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 50, 1), "net minus open sell at bottom")
    case.repair_way(set_index, way, way_row(account, symbol, 5, ALL_ONES - 3, 0))
    case.repair_state(account, state_row(100, 100, 1))
    case.expect(RANGE, case.fill(SELL, account, symbol, 1, 1), "open sell below zero")
    case.expect(RANGE, case.new(BUY, account, symbol, 4, 1), "open buy over 32 bits")
    case.repair_way(set_index, way, 0)
    case.repair_state(account, 0)
    case.set_enable(case.all_rules)
    case.probe(account, symbol, 5)
    case.probe(account, symbol, 10)


# REGISTER PORT

def regport():
    case = Case("regport", seed=44)
    case.start()

    # reset values and read-as-zero bits
    case.read(STATUS)
    for address in (RULE_ENABLE, INJECT, ERROR_CAPTURE, CORRECTED_COUNT, UNCORRECTABLE_COUNT):
        case.read(address)
    for rule in range(1, 17):
        case.read(rule_shift_address(rule))
    for rule in range(11, 17):
        case.read(global_limit_address(rule))
    case.read(kill_address(0))
    case.read(kill_address(511))

    # writable fields
    for address in ([RULE_ENABLE, INJECT] + [rule_shift_address(rule) for rule in range(1, 17)]
                    + [global_limit_address(rule) for rule in range(11, 17)]
                    + [LIMIT_STAGE_BASE + word for word in range(4)]
                    + [PRICE_STAGE_BASE + word for word in range(3)]
                    + [REPAIR_STAGE_BASE + word for word in range(4)]
                    + [KILL_BASE + word for word in (0, 7, 15)]):
        if address == INJECT:
            case.write(address, ALL_ONES & ~(1 << 20))
        else:
            case.write(address, ALL_ONES)
        case.read(address)
        case.write(address, 0x5A5A5A5A & ~(1 << 20) if address == INJECT else 0x5A5A5A5A)
        case.read(address)
        case.write(address, 0)
        case.read(address)
    case.set_enable(case.all_rules)

    # unmapped addresses read as zero and change nothing
    case.write(global_limit_address(11), 0x13579BDF)
    for address in (0x0006, 0x000F, 0x0026, 0x003F, 0x0058, 0x00FF, 0x0105, 0x0107, 0x010C,
                    0x0115, 0x01FF, 0x0210, 0x0300, 0x1000, 0x8000, 0xFFFF):
        case.write(address, ALL_ONES)
        case.read(address)
    case.read(global_limit_address(11))
    case.read(RULE_ENABLE)
    case.read(LIMIT_COMMIT, mask=0)
    case.read(PRICE_COMMIT, mask=0)
    case.read(REPAIR_COMMIT, mask=0)

    limit_and_symbol_commits(case)
    kill_bits(case)
    kill_races_orders(case)
    every_counter(case)
    injection_armed_status(case)
    return case


def limit_and_symbol_commits(case):
    case.open_globals()
    rows = {
        30: [17, 600, 2000, 1500, 40, 30, 4, 50],
        31: [0x7FFF, 1, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF],
        32: [3, 0x7FFF, 5, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF],
    }
    for account, fields in rows.items():
        case.load_limits(account, fields)
    case.load_symbol(300, 100, 10, 20)
    case.load_symbol(301, 1, 1, 100)
    case.load_symbol(2047, 0xFFFFFFFF, 1, 0x7FFFF)
    case.read(LIMIT_STAGE_BASE + 3)
    case.read(PRICE_STAGE_BASE + 2)

    # each field of account 30 and each band edge, with only that rule enabled
    checks = [
        (1, BUY, 301, 17, 1, True), (2, BUY, 301, 6, 100, False), (4, BUY, 300, 1, 120, False),
        (5, SELL, 301, 20, 100, False), (6, BUY, 301, 15, 100, False), (7, BUY, 301, 40, 1, True),
        (8, SELL, 301, 30, 1, True), (10, BUY, 301, 50, 1, True),
    ]
    for rule, side, symbol, quantity, price, step_quantity in checks:
        case.set_enable(1 << (rule - 1))
        triple(case, rule, side, 30, symbol, quantity, price, step_quantity)
    case.set_enable(1 << 2 | 1 << 3)
    case.expect(3, case.new(SELL, 30, 2047, 1, ALL_ONES - 2), "commit: last symbol under its band")
    case.expect(ACCEPTED, case.new(SELL, 30, 2047, 1, ALL_ONES - 1), "commit: last symbol in its band")
    case.expect(ACCEPTED, case.cancel(SELL, 30, 2047, 1, ALL_ONES - 1, done=1), "commit: cleanup")
    case.expect(3, case.new(SELL, 30, 300, 1, 89), "commit: rule 3 over")
    case.expect(ACCEPTED, case.new(SELL, 30, 300, 1, 90), "commit: rule 3 at")
    case.expect(ACCEPTED, case.cancel(SELL, 30, 300, 1, 90, done=1), "commit: cleanup")
    case.set_enable(1 << 8)
    for order in range(4):
        case.expect(ACCEPTED, case.new(SELL, 30, 301, 1, 1), "commit: rule 9 under")
    case.expect(9, case.new(SELL, 30, 301, 1, 1), "commit: rule 9 over")
    for order in range(4):
        case.expect(ACCEPTED, case.cancel(SELL, 30, 301, 1, 1, done=1), "commit: cleanup")
    case.set_enable(case.all_rules)
    case.expect(2, case.new(BUY, 31, 300, 1, 100), "commit: account 31 rule 2")
    case.expect(5, case.new(SELL, 32, 300, 1, 100), "commit: account 32 rule 5")
    case.expect(ACCEPTED, case.new(SELL, 32, 301, 1, 5), "commit: account 32 at rule 5")
    case.expect(ACCEPTED, case.cancel(SELL, 32, 301, 1, 5, done=1), "commit: cleanup")

    # a newer commit replaces the row for events after its acknowledge
    case.load_limits(31, WIDE_OPEN)
    case.expect(ACCEPTED, case.new(BUY, 31, 300, 1, 100), "commit: account 31 reloaded")
    case.load_symbol(300, 100, 0, 0)
    case.expect(4, case.new(SELL, 31, 300, 1, 101), "commit: symbol reloaded")
    case.expect(ACCEPTED, case.cancel(BUY, 31, 300, 1, 100, done=1), "commit: cleanup")


def kill_bits(case):
    accounts = [0, 31, 32, 33, 63, 480, 511]
    for account in accounts:
        case.load_limits(account, WIDE_OPEN)
    case.load_symbol(400, 1000, 999, 1000)
    for account in accounts:
        case.expect(ACCEPTED, case.new(BUY, account, 400, 1, 100), "kill: before")
    for account in (0, 32, 511):
        case.kill(account)
    case.read(kill_address(0))
    case.read(kill_address(32))
    case.read(kill_address(511))
    for account in accounts:
        case.new(BUY, account, 400, 1, 100)
        case.ack(BUY, account, 400)
        case.fill(BUY, account, 400, 1, 100)
        case.cancel(BUY, account, 400, 1, 100, done=1)
    case.expect(KILLED, case.new(SELL, 511, 401, 3, 100), "kill: sell too")
    case.expect(KILLED, case.new(BUY, 511, 400, 0xFFFFFF, ALL_ONES), "kill: before range")
    # an order already in flight when the kill is requested was sampled before reg_req rose
    case.expect(ACCEPTED, case.new(BUY, 33, 400, 1, 100), "kill: in flight")
    case.kill(33, quiet=False)
    case.expect(KILLED, case.new(BUY, 33, 400, 1, 100), "kill: after the acknowledge")
    case.kill(33, killed=False)
    case.expect(ACCEPTED, case.new(BUY, 33, 400, 1, 100), "kill: released")
    for account in (0, 32, 511):
        case.kill(account, killed=False)
    for account in accounts:
        way = case.model.find_way(account, 400)
        if way and way["open_buy"]:
            case.cancel(BUY, account, 400, way["open_buy"], 100, done=1)
    for account in accounts:
        case.probe(account, 402, 5)


def kill_races_orders(case):
    # A kill, and then its release, posted while orders on the account run at a gap of two, from
    # before the request rises until well after the acknowledge. Orders sampled before the request
    # see the old kill bit and orders after the acknowledge the new one; those in between may see
    # either. Every racing order leaves the rows as they were whichever bit it saw: an order over
    # its quantity limit fails rule 1 or is killed, and an order within it is either accepted and
    # then cancelled, or killed, and then its cancel finds no position.
    account, symbol = 40, 404
    case.load_limits(account, [5, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF])
    case.load_symbol(symbol, 1000, 999, 1000)
    for offset in range(9):
        for killed in (True, False):
            before = KILLED if not killed else ACCEPTED
            case.expect(before, case.new(BUY, account, symbol, 2, 100), "kill race: old bit")
            if before == ACCEPTED:
                case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 2, 100, done=1), "kill race: cleanup")
            case.idle(offset)
            word = case.model.kill[account // 32] ^ 1 << (account % 32)
            case.race_write(kill_address(account), word, quiet=False)
            for step in range(12):
                case.new(BUY, account, symbol, 9, 100, race=True)
                case.new(BUY, account, symbol, 2, 100, race=True)
                case.cancel(BUY, account, symbol, 2, 100, done=1, linked=True)
            case.wait_register(past_acknowledge=True)
            for reason in (ACCEPTED, 1, KILLED, MISSING_POSITION):
                case.write(reason_count_address(reason), 0)
            case.race_end()
            after = KILLED if killed else ACCEPTED
            case.expect(after, case.new(BUY, account, symbol, 2, 100), "kill race: new bit")
            if after == ACCEPTED:
                case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 2, 100, done=1), "kill race: cleanup")
    case.probe(account, 405, 5)
    case.probe(account, 405, 6)


def every_counter(case):
    # Each reason once or more, then the counters are read, cleared one by one and read again.
    for reason in range(24):
        case.write(reason_count_address(reason), 0)
    account, symbol = 34, 410
    case.load_limits(account, [10, 1000, 3000, 2000, 50, 60, 3, 70])
    case.load_symbol(symbol, 100, 10, 10)
    case.load_symbol(411, 1, 1, 200)
    case.set_global(11, 9)
    case.set_global(12, 950)
    failing = {
        1: (BUY, symbol, 11, 100), 2: (BUY, symbol, 5, 300), 3: (BUY, symbol, 1, 89),
        4: (BUY, symbol, 1, 111), 5: (BUY, 411, 31, 100), 6: (BUY, 411, 21, 100),
        7: (BUY, 411, 51, 1), 8: (SELL, 411, 61, 1), 10: (BUY, 411, 71, 1),
        11: (BUY, 411, 10, 1), 12: (SELL, 411, 10, 100),
    }
    for rule, (side, order_symbol, quantity, price) in failing.items():
        case.set_enable(1 << (rule - 1))
        case.expect(rule, case.new(side, account, order_symbol, quantity, price), f"counter: rule {rule}")
    case.set_enable(1 << 8)
    for order in range(3):
        case.expect(ACCEPTED, case.new(SELL, account, 411, 1, 1), "counter: open order")
    case.expect(9, case.new(SELL, account, 411, 1, 1), "counter: rule 9")
    for order in range(3):
        case.expect(ACCEPTED, case.cancel(SELL, account, 411, 1, 1, done=1), "counter: cleanup")
    case.set_enable(case.all_rules)
    case.set_global(11, ALL_ONES)
    case.set_global(12, ALL_ONES)
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 8, 100), "counter: open sell")
    case.expect(MALFORMED, case.ack(SELL, account, symbol, reserved=1 << 20), "counter: 18")
    case.kill(account)
    case.expect(KILLED, case.new(SELL, account, symbol, 1, 100), "counter: 20")
    case.kill(account, killed=False)
    full = position_set(account, 412)
    case.load_limits(35, WIDE_OPEN)
    case.load_limits(36, WIDE_OPEN)
    for other in (35, 36):
        other_symbol = symbol_for_set(other, full)
        case.expect(ACCEPTED, case.new(SELL, other, other_symbol, 1, case.reference(other_symbol)),
                    "counter: way")
    case.expect(NO_FREE_WAY, case.new(SELL, account, 412, 1, 100), "counter: 21")
    case.expect(MISSING_POSITION, case.fill(SELL, account, 413, 1, 100), "counter: 22")
    case.expect(RANGE, case.cancel(SELL, account, symbol, 9, 100), "counter: 23")
    for reason in range(24):
        case.read(reason_count_address(reason))
    for reason in (0, 1, 5, 12, 13, 18, 23):
        case.write(reason_count_address(reason), ALL_ONES)
        case.read(reason_count_address(reason))
    case.read(reason_count_address(2))


def injection_armed_status(case):
    # All-ones arms a flip of bit 255 of the next symbol write, which is beyond the word.
    case.write(INJECT, ALL_ONES)
    case.read(INJECT)
    case.read(STATUS)
    case.load_symbol(500, 1000, 999, 1000)
    case.read(INJECT)
    case.read(STATUS)
    case.load_limits(37, WIDE_OPEN)
    case.expect(ACCEPTED, case.new(BUY, 37, 500, 1, 1000), "inject: clean symbol row")
    case.read(CORRECTED_COUNT)
    case.inject(LIMIT_TABLE, 3)
    case.load_limits(38, WIDE_OPEN)
    case.read(INJECT)
    case.expect(ACCEPTED, case.new(BUY, 38, 500, 1, 1000), "inject: corrected limit row")
    case.read(CORRECTED_COUNT)
    case.write(CORRECTED_COUNT, 0)
    case.read(CORRECTED_COUNT)
    case.expect(ACCEPTED, case.new(BUY, 38, 500, 1, 1000), "inject: scrubbed limit row")
    case.read(CORRECTED_COUNT)


# ERROR CORRECTION

def ecc():
    case = Case("ecc", seed=55)
    case.start()
    accounts = [50, 51, 52, 53, 54, 55, 56, 57, 58, 59, 60]
    symbols = [600, 601, 602, 603, 604, 605, 606]
    case.open_config(accounts, symbols)

    single_error_each_table(case)
    scrub_waits_for_a_free_cycle(case)
    double_error_persists_and_repair(case)
    position_way_repair_keeps_other_way(case)
    limit_and_symbol_double_errors(case)
    poison_word_arbitrary_data(case)
    poison_check_bit_flip(case)
    scrub_races_commit(case)
    injection_hits_one_write(case)
    repair_between_events(case)
    return case


def flush_window(case, accounts=(57, 58, 59), symbol=606):
    # Three events on other rows push a row out of both windows, so the next read is the SRAM's.
    for account in accounts:
        case.ack(BUY, account, symbol)


def single_error_each_table(case):
    # state rows: data bits and check bits
    for bit in (0, 41, 95, 119, *range(120, 128), 200):
        case.inject(STATE_TABLE, bit)
        case.expect(ACCEPTED, case.new(BUY, 50, 600, 2, 500), "state single: write")
        flush_window(case)
        case.expect(ACCEPTED, case.cancel(BUY, 50, 600, 2, 500, done=1, gap=10), "state single: read")
        case.read(CORRECTED_COUNT)
        case.read(UNCORRECTABLE_COUNT)
    # position sets: both ways
    case.expect(ACCEPTED, case.new(SELL, 51, 601, 5, 500), "position: way 0")
    other = symbol_for_set(52, position_set(51, 601))
    case.load_symbol(other, 1000, 999, 0x7FFFF)
    case.expect(ACCEPTED, case.new(SELL, 52, other, 6, 500), "position: way 1")
    for bit in (0, 53, *range(120, 128), 128, 200, *range(248, 256)):
        case.inject(POSITION_TABLE, bit)
        case.ack(SELL, 51, 601)
        flush_window(case)
        case.expect(ACCEPTED, case.ack(SELL, 52, other, gap=10), "position single: read")
        case.read(CORRECTED_COUNT)
    case.probe(51, 601, 8)
    case.probe(52, other, 10)
    # limit and symbol rows: the commit itself takes the flip
    for bit in (7, 119, *range(120, 128)):
        case.inject(LIMIT_TABLE, bit)
        case.load_limits(53, WIDE_OPEN)
        case.expect(ACCEPTED, case.new(BUY, 53, 602, 1, 500), "limit single: read")
        case.idle(12)
        case.expect(ACCEPTED, case.cancel(BUY, 53, 602, 1, 500, done=1), "limit single: scrubbed")
        case.read(CORRECTED_COUNT)
    for bit in (0, 69, *range(70, 78), 78):
        case.inject(SYMBOL_TABLE, bit)
        case.load_symbol(603, 1000, 999, 0x7FFFF)
        case.expect(ACCEPTED, case.new(BUY, 53, 603, 1, 500), "symbol single: read")
        case.idle(12)
        case.expect(ACCEPTED, case.cancel(BUY, 53, 603, 1, 500, done=1), "symbol single: scrubbed")
        case.read(CORRECTED_COUNT)
    case.read(UNCORRECTABLE_COUNT)
    case.read(ERROR_CAPTURE)
    case.write(CORRECTED_COUNT, 0)


def scrub_waits_for_a_free_cycle(case):
    # Reads of other rows of the same bank at gaps of 2 and 3 hold the scrub back for a
    # cycle, and it must still land, so the row reads clean afterwards.
    account, symbol = 56, 603
    for gap in (2, 3):
        case.inject(LIMIT_TABLE, 33)
        case.load_limits(account, WIDE_OPEN)
        for other in (50, 52, account, 54, 58, 50, 52):
            case.ack(BUY, other, 600, gap=gap)
        case.idle(12)
        case.ack(BUY, account, 600)
        case.read(CORRECTED_COUNT)
        case.inject(SYMBOL_TABLE, 40)
        case.load_symbol(symbol, 1000, 999, 0x7FFFF)
        for other in (600, 601, symbol, 602, 604, 600, 601):
            case.ack(BUY, 50, other, gap=gap)
        case.idle(12)
        case.ack(BUY, 51, symbol)
        case.read(CORRECTED_COUNT)
    case.write(CORRECTED_COUNT, 0)


def double_error_persists_and_repair(case):
    # A double error on account 54: the write-back must keep it poisoned, so an event ten or
    # more cycles later is still rejected, until a repair makes the row usable again.
    account = 54
    case.expect(ACCEPTED, case.new(BUY, account, 600, 4, 250), "state before")
    case.inject(STATE_TABLE, 3, 77)
    case.expect(ACCEPTED, case.new(BUY, account, 600, 1, 250), "write with errors")
    flush_window(case)
    case.expect(UNCORRECTABLE, case.fill(BUY, account, 600, 1, 250, gap=12), "first read")
    case.read(ERROR_CAPTURE)
    case.read(UNCORRECTABLE_COUNT)
    for address in (CORRECTED_COUNT, INJECT, RULE_ENABLE, REASON_COUNT_BASE, 0x0006):
        case.write(address, case.model.reg_read(address))
    case.read(ERROR_CAPTURE)
    case.write(ERROR_CAPTURE, 0)
    case.read(ERROR_CAPTURE)
    case.expect(UNCORRECTABLE, case.new(SELL, account, 600, 1, 250, gap=2), "from the window")
    flush_window(case)
    case.expect(UNCORRECTABLE, case.ack(BUY, account, 600, gap=10), "ten cycles later")
    case.idle(40)
    case.expect(UNCORRECTABLE, case.cancel(BUY, account, 600, 5, 250, done=1), "much later")
    case.read(UNCORRECTABLE_COUNT)
    case.read(ERROR_CAPTURE)
    case.read(REASON_COUNT_BASE + UNCORRECTABLE)
    case.repair_state(account, state_row(1250, 1250, 1))
    case.expect(ACCEPTED, case.new(BUY, account, 600, 2, 250), "trade after repair")
    case.expect(ACCEPTED, case.cancel(BUY, account, 600, 7, 250, done=1), "cancel after repair")
    flush_window(case)
    case.probe(account, 604, 5)
    case.probe(account, 604, 6)
    case.write(UNCORRECTABLE_COUNT, 0)
    case.write(ERROR_CAPTURE, 0)


def position_way_repair_keeps_other_way(case):
    # Way 0 of a set takes a double error; the set rejects every event until the way is
    # repaired, and way 1 keeps its data through the poison write-back and the repair.
    first = (55, 605)
    set_index = position_set(*first)
    second = (56, symbol_for_set(56, set_index))
    case.load_symbol(second[1], 1000, 999, 0x7FFFF)
    case.expect(ACCEPTED, case.new(BUY, *first, 3, 100), "way repair: way 0")
    case.expect(ACCEPTED, case.new(SELL, *second, 9, 100), "way repair: way 1")
    case.expect(ACCEPTED, case.fill(SELL, *second, 4, 100), "way repair: way 1 fill")
    case.inject(POSITION_TABLE, 60, 100)
    case.ack(BUY, *first)
    flush_window(case)
    case.expect(UNCORRECTABLE, case.ack(SELL, *second, gap=10), "way repair: other way blocked")
    case.read(ERROR_CAPTURE)
    flush_window(case)
    case.expect(UNCORRECTABLE, case.new(SELL, *second, 1, 100, gap=10), "way repair: still poisoned")
    case.write(ERROR_CAPTURE, 0)
    case.read(UNCORRECTABLE_COUNT)
    # the repair reads the poisoned set to keep way 1, and that read is neither counted nor captured
    case.repair_way(set_index, 0, way_row(first[0], first[1], 0, 3, 0))
    case.read(UNCORRECTABLE_COUNT)
    case.read(ERROR_CAPTURE)
    case.expect(ACCEPTED, case.fill(BUY, *first, 3, 100, done=1), "way repair: way 0 usable")
    case.expect(ACCEPTED, case.fill(SELL, *second, 5, 100, done=1), "way repair: way 1 kept")
    case.probe(second[0], second[1], 8)
    case.probe(first[0], first[1], 7)
    case.write(UNCORRECTABLE_COUNT, 0)
    case.write(ERROR_CAPTURE, 0)


def limit_and_symbol_double_errors(case):
    account, symbol = 57, 607
    case.inject(LIMIT_TABLE, 5, 6)
    case.load_limits(account, WIDE_OPEN)
    case.load_symbol(symbol, 1000, 999, 0x7FFFF)
    case.expect(UNCORRECTABLE, case.new(BUY, account, symbol, 1, 100), "limit double: new order")
    case.read(ERROR_CAPTURE)
    case.idle(12)
    case.expect(MISSING_POSITION, case.ack(BUY, account, symbol), "limit double: ack ignores")
    case.idle(12)
    case.expect(UNCORRECTABLE, case.new(SELL, account, symbol, 1, 100), "limit double: poisoned")
    case.read(UNCORRECTABLE_COUNT)
    case.load_limits(account, WIDE_OPEN)
    case.expect(ACCEPTED, case.new(BUY, account, symbol, 1, 100), "limit double: reloaded")
    case.inject(SYMBOL_TABLE, 1, 75)
    case.load_symbol(symbol, 1000, 999, 0x7FFFF)
    case.expect(UNCORRECTABLE, case.new(BUY, account, symbol, 1, 100), "symbol double: new order")
    case.read(ERROR_CAPTURE)
    case.idle(12)
    case.expect(ACCEPTED, case.fill(BUY, account, symbol, 1, 100, done=1), "symbol double: fill ignores")
    case.idle(12)
    case.expect(UNCORRECTABLE, case.new(SELL, account, symbol, 1, 100), "symbol double: poisoned")
    case.read(UNCORRECTABLE_COUNT)
    case.load_symbol(symbol, 1000, 999, 0x7FFFF)
    case.expect(ACCEPTED, case.new(SELL, account, symbol, 1, 100), "symbol double: reloaded")
    case.expect(ACCEPTED, case.cancel(SELL, account, symbol, 1, 100, done=1), "symbol double: cleanup")
    case.write(UNCORRECTABLE_COUNT, 0)
    case.write(ERROR_CAPTURE, 0)


def awkward_state_rows(case, count):
    # Rows whose own check bits are the poison pattern, or one bit from it, or a data column
    # away from it: a write-back that kept the data would turn these clean or correctable.
    rng = case.random
    targets = {0x03}
    targets |= {0x03 ^ 1 << bit for bit in range(8)}
    targets |= {0x03 ^ column for column in COLUMNS[:8]}
    rows = []
    while len(rows) < count:
        row = state_row(rng.randrange(1 << 39), rng.randrange(-(1 << 38), 1 << 38), rng.randrange(1 << 16))
        if check_bits(row) in targets and check_bits(row) not in [check_bits(r) for r in rows]:
            rows.append(row)
    return rows


def poison_word_arbitrary_data(case):
    # A poisoned row stays uncorrectable whatever the data of the original row was.
    account = 58
    for row in awkward_state_rows(case, 5):
        case.repair_state(account, row)
        case.inject(STATE_TABLE, 9, 90)
        case.expect(MISSING_POSITION, case.ack(BUY, account, 600), "write with errors")
        flush_window(case, accounts=(50, 51, 52))
        case.expect(UNCORRECTABLE, case.ack(BUY, account, 600, gap=10), "first read")
        flush_window(case, accounts=(50, 51, 52))
        case.expect(UNCORRECTABLE, case.ack(BUY, account, 600, gap=10), "poison read")
    case.read(UNCORRECTABLE_COUNT)
    case.read(CORRECTED_COUNT)
    # the same for a position way whose own check bits match the poison pattern
    first = (59, 601)
    set_index = position_set(*first)
    rng = case.random
    while True:
        row = way_row(first[0], first[1], rng.randrange(-(1 << 30), 1 << 30), rng.randrange(1 << 24), 0)
        if check_bits(row) == 0x03:
            break
    case.repair_way(set_index, 1, row)
    case.inject(POSITION_TABLE, 130, 131)
    case.expect(ACCEPTED, case.ack(BUY, *first), "way write with errors")
    flush_window(case, accounts=(50, 51, 52))
    case.expect(UNCORRECTABLE, case.ack(BUY, *first, gap=10), "way first read")
    flush_window(case, accounts=(50, 51, 52))
    case.expect(UNCORRECTABLE, case.ack(BUY, *first, gap=10), "way poison read")
    case.repair_way(set_index, 1, 0)
    case.repair_state(account, 0)
    case.read(UNCORRECTABLE_COUNT)
    case.write(UNCORRECTABLE_COUNT, 0)
    case.write(ERROR_CAPTURE, 0)


def poison_check_bit_flip(case):
    # The poison word with check bit 2 flipped has syndrome 0x07, the column of data bit 0, so
    # the row then reads as open notional 1 with a corrected error.
    account = 60
    case.inject(STATE_TABLE, 3, 4)
    case.expect(MISSING_POSITION, case.ack(BUY, account, 600), "poison flip: write with errors")
    flush_window(case)
    case.inject(STATE_TABLE, 122)
    case.expect(UNCORRECTABLE, case.ack(BUY, account, 600, gap=10), "poison flip: poison written")
    flush_window(case)
    case.expect(MISSING_POSITION, case.ack(BUY, account, 600, gap=10), "poison flip: reads as data")
    case.read(CORRECTED_COUNT)
    case.probe(account, 604, 5)
    case.repair_state(account, 0)
    case.write(CORRECTED_COUNT, 0)
    case.write(UNCORRECTABLE_COUNT, 0)
    case.write(ERROR_CAPTURE, 0)


def scrub_races_commit(case):
    # A limit row with a single error is read by an ack while a commit of a newer row to the
    # same account is in flight; at every offset the commit must win over the scrub.
    account, symbol = 52, 602
    old = [10, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF]
    new = [20, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF]
    for offset in range(1, 25):
        case.stage(LIMIT_STAGE_BASE, 4, limit_row(old))
        case.inject(LIMIT_TABLE, 40)
        case.write(LIMIT_COMMIT, account)
        case.stage(LIMIT_STAGE_BASE, 4, limit_row(new))
        case.quiesce()
        case.write(LIMIT_COMMIT, account, asynchronous=True, defer=True)
        case.ack(BUY, account, symbol, gap=offset)
        case.ack(BUY, account, symbol, gap=9)
        case.wait_register()
        case.expect(ACCEPTED, case.new(BUY, account, symbol, 15, 10), "newer limit")
        case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 15, 10, done=1), "cleanup")
        case.write(CORRECTED_COUNT, 0)
    # the same race on a symbol row
    for offset in range(1, 13):
        case.stage(PRICE_STAGE_BASE, 3, symbol_row(1000, 0, 0))
        case.inject(SYMBOL_TABLE, 33)
        case.write(PRICE_COMMIT, symbol)
        case.stage(PRICE_STAGE_BASE, 3, symbol_row(1000, 999, 0x7FFFF))
        case.quiesce()
        case.write(PRICE_COMMIT, symbol, asynchronous=True, defer=True)
        case.ack(BUY, account, symbol, gap=offset)
        case.wait_register()
        case.expect(ACCEPTED, case.new(BUY, account, symbol, 1, 1500), "newer band")
        case.expect(ACCEPTED, case.cancel(BUY, account, symbol, 1, 1500, done=1), "cleanup")
        case.write(CORRECTED_COUNT, 0)
    case.load_limits(account, WIDE_OPEN)


def injection_hits_one_write(case):
    # An armed flip goes to exactly one write. A row with a single error is read while a commit
    # to another row of the same table is in flight, and the scrub or the commit, whichever
    # lands first, takes the flip. The offsets sweep the scrub across the commit, so that at
    # some of them the two writes land in adjacent cycles. Either way each round counts two
    # corrected errors, the damaged read and the one flipped row.
    # limit rows in one bank, then in both
    symbol = 602
    for scrubbed, committed in ((50, 52), (50, 51)):
        for offset in range(1, 17):
            case.inject(LIMIT_TABLE, 40)
            case.load_limits(scrubbed, WIDE_OPEN)
            case.inject(LIMIT_TABLE, 71)
            case.write(LIMIT_COMMIT, committed, asynchronous=True, defer=True)
            case.ack(BUY, scrubbed, symbol, gap=offset)
            case.wait_register()
            case.ack(BUY, scrubbed, symbol, gap=10)
            case.ack(BUY, committed, symbol, gap=10)
            case.read(CORRECTED_COUNT)
            case.write(CORRECTED_COUNT, 0)
    # the same on the symbol rows
    account = 50
    for offset in range(1, 17):
        case.inject(SYMBOL_TABLE, 33)
        case.load_symbol(600, 1000, 999, 0x7FFFF)
        case.inject(SYMBOL_TABLE, 52)
        case.write(PRICE_COMMIT, 601, asynchronous=True, defer=True)
        case.ack(BUY, account, 600, gap=offset)
        case.wait_register()
        case.ack(BUY, account, 600, gap=10)
        case.ack(BUY, account, 601, gap=10)
        case.read(CORRECTED_COUNT)
        case.write(CORRECTED_COUNT, 0)


def inject():
    case = Case("inject", seed=99)
    case.start()
    case.open_config([56], [600])
    inject_write_meets_its_use(case)
    return case


def inject_write_meets_its_use(case):
    # INJECT is armed for state rows, and a new arming for limit rows is written while one ack runs.
    # The ack's state write-back takes the earlier flip if it commits before the register write lands,
    # or in the same cycle, and none after. The write is posted zero to three cycles before reg_req
    # rises and the ack one to four cycles after the post, which sweeps the commit across the edge
    # where the write lands. Whatever the order, INJECT then reads the written value with its armed
    # bit, and the next limit write takes the new flip.
    account, symbol = 56, 600
    armed_for_limits = 1 << 20 | LIMIT_TABLE << 18 | 1 << 16 | 40
    for repeat in range(6):
        for ahead, offset in [(ahead, offset) for ahead in (1, 2, 3) for offset in (1, 2, 3, 4)]:
            case.inject(STATE_TABLE, 9)
            case.quiesce()
            case.align_to_reg_clk(ahead)
            case.race_write(INJECT, armed_for_limits, quiet=False)
            case.ack(BUY, account, symbol, gap=offset, race=True)
            case.wait_register()
            case.race_read(INJECT)
            flush_window(case)
            case.ack(BUY, account, symbol, gap=10)
            case.race_read(CORRECTED_COUNT)
            case.write(CORRECTED_COUNT, 0)
            case.write(reason_count_address(MISSING_POSITION), 0)
            case.race_end()
            case.load_limits(account, WIDE_OPEN)
            case.ack(BUY, account, symbol)
            case.read(CORRECTED_COUNT)
            case.write(CORRECTED_COUNT, 0)


def repair_between_events(case):
    # A repair needs an empty slot, which traffic at a gap of 3 leaves. Events on the other way
    # of the repaired set, and on the account of the repaired way, run at that gap before,
    # during and after the command, and none of their updates may be lost.
    first = (53, 604)
    set_index = position_set(*first)
    second = (54, symbol_for_set(54, set_index))
    case.load_symbol(second[1], 1000, 999, 0x7FFFF)
    case.expect(ACCEPTED, case.new(BUY, *first, 8, 100), "way 0")
    case.expect(ACCEPTED, case.new(SELL, *second, 1, 100), "way 1")
    repaired = way_row(first[0], first[1], 2, 8, 0)
    for placement in range(3):
        for step in range(6):
            case.new(SELL, *second, 1, 100, gap=3)
            case.new(BUY, first[0], 605, 1, 100, gap=3)
        case.stage(REPAIR_STAGE_BASE, 4, repaired)
        case.quiesce()
        case.write(REPAIR_COMMIT, set_index | 1 << 15, asynchronous=True, defer=True)
        for step in range(12):
            case.new(SELL, *second, 1, 100, gap=1 + placement if step == 0 else 3)
            case.fill(SELL, *second, 1, 100, gap=3)
            case.new(BUY, first[0], 605, 1, 100, gap=3)
        case.wait_register()
        case.expect(ACCEPTED, case.fill(BUY, *first, 8, 100, done=1), "repaired way")
        case.expect(ACCEPTED, case.new(BUY, *first, 8, 100), "reopen")
        case.probe(second[0], second[1], 8)
        case.probe(second[0], second[1], 10)
        case.probe(first[0], 605, 10)

    # At the full rate no slot is free, so the repair waits for the traffic to thin out.
    case.stage(REPAIR_STAGE_BASE, 4, repaired)
    case.quiesce()
    case.write(REPAIR_COMMIT, set_index | 1 << 15, asynchronous=True, defer=True)
    for step in range(30):
        case.new(SELL, *second, 1, 100, gap=1 if step == 0 else 2)
        case.fill(SELL, *second, 1, 100)
    case.expect_pending()
    case.ack(SELL, *second, gap=3)
    case.wait_register()
    case.expect(ACCEPTED, case.fill(BUY, *first, 8, 100, done=1), "repaired after the burst")
    case.probe(second[0], second[1], 8)
    case.expect(ACCEPTED, case.cancel(BUY, first[0], 605, case.model.find_way(first[0], 605)["open_buy"], 100,
                                      done=1), "cleanup")
    case.repair_state(second[0], 0)
    case.repair_state(first[0], 0)


# RESETS

def reset_core():
    case = Case("reset_core", seed=66)
    case.start()
    accounts = [70, 71, 72, 73]
    case.open_config(accounts, [700, 701])
    case.set_enable(0x0ABC & case.all_rules)
    case.set_global(12, 5)
    case.set_global(12, ALL_ONES)
    case.set_shift(1, 7)
    case.write(kill_address(72), 1 << (72 % 32))
    case.stage(REPAIR_STAGE_BASE, 4, (1 << 120) - 1)
    case.stage(PRICE_STAGE_BASE, 3, (1 << 70) - 1)
    case.stage(LIMIT_STAGE_BASE, 4, limit_row([1, 2, 3, 4, 5, 6, 7, 8]))
    case.inject(SYMBOL_TABLE, 2, 5)

    first_cycle_event(case, accounts)
    config_cleared(case)
    window_cleared(case)
    request_during_idle_reset(case)
    reset_meets_register_write(case)
    return case


def first_cycle_event(case, accounts):
    # Traffic at the full rate, with account 70's rows in the window when the core reset
    # arrives and a register request made while rst_n is low. Events in the first two edges
    # after the release are not taken, the third is answered not ready, and so is every event
    # until event_ready rises. The request is acknowledged after the sweep.
    for step in range(40):
        account = accounts[step % 2]
        case.new(BUY, account, 700, 2, 300)
        case.ack(BUY, account, 700)
    case.new(BUY, 70, 701, 5, 300)
    case.core_reset(40)
    case.write(global_limit_address(11), 0x2468, asynchronous=True, defer=True)
    case.drop_event(case.gap_after_release(-20), 70, 700)
    case.drop_event(case.gap_after_release(1), 70, 700)
    case.expect(NOT_READY, case.new(BUY, 70, 700, 1, 1, gap=case.gap_after_release(2)), "first cycle after")
    case.expect(NOT_READY, case.fill(BUY, 70, 700, 1, 1, gap=2), "during the sweep")
    case.until_ready(gap=3, account=70, symbol=700)
    case.wait_register()


def config_cleared(case):
    # Every register is back at its reset value, the injection mask included, except the
    # limit written by the request made during the reset.
    case.read(STATUS)
    for address in ([RULE_ENABLE, INJECT, ERROR_CAPTURE, CORRECTED_COUNT, UNCORRECTABLE_COUNT,
                     kill_address(72), rule_shift_address(1), global_limit_address(11),
                     global_limit_address(12)]
                    + [LIMIT_STAGE_BASE + word for word in range(4)]
                    + [PRICE_STAGE_BASE + word for word in range(3)]
                    + [REPAIR_STAGE_BASE + word for word in range(4)]):
        case.read(address)
    for reason in range(24):
        case.read(reason_count_address(reason), add_not_ready=reason == NOT_READY)


def window_cleared(case):
    # Rows that were in the window before the reset read as zero after the sweep.
    case.expect(1, case.new(BUY, 70, 700, 1, 1), "zero limits after the sweep")
    case.expect(MISSING_POSITION, case.fill(BUY, 70, 700, 1, 1), "position gone after the sweep")
    reloaded = [70, 71, 72]
    case.open_config(reloaded, [700, 701, 702])
    case.expect(ACCEPTED, case.new(BUY, 72, 700, 1, 300), "kill bit cleared")
    case.expect(ACCEPTED, case.cancel(BUY, 72, 700, 1, 300, done=1), "cleanup")
    for account in reloaded:
        case.probe(account, 702, 5)
        case.probe(account, 702, 6)
        case.probe(account, 700, 7)
    case.read(CORRECTED_COUNT)


def request_during_idle_reset(case):
    # A second reset from idle, with a request made while rst_n is low.
    case.core_reset(60)
    case.write(RULE_ENABLE, 0x0F0F & case.all_rules, asynchronous=True, defer=True)
    case.drop_event(case.gap_after_release(0), 71, 700)
    case.expect(NOT_READY, case.new(SELL, 71, 700, 1, 1, gap=case.gap_after_release(2)), "first cycle again")
    case.until_ready(gap=2)
    case.wait_register()
    case.read(RULE_ENABLE)
    case.read(reason_count_address(NOT_READY), add_not_ready=True)
    case.read(global_limit_address(11))


def reset_meets_register_write(case):
    # A write of GLOBAL_LIMIT 11 posted in mid-traffic, with the core reset swept across the access
    # from before the core takes the request until after reg_ack rises. The write is made again after
    # the sweep when the reset clears the core's acknowledge before reg_clk has sampled it, and then
    # reg_ack rises after event_ready. Otherwise the reset clears the written value, and reg_ack rises
    # before the reset or within its first edges. A reset shorter than the acknowledge's way back can
    # end before reg_ack rises, and the core may then take the request once more. The reset also
    # discards the events in flight.
    rounds = [(offset, 40 + offset % 4) for offset in range(48)] + [(offset, 3) for offset in range(12, 36, 2)]
    for offset, hold in rounds:
        value = 0x5000 + offset
        case.align_to_reg_clk(1)
        case.post_through_reset(global_limit_address(11), value)
        for step in range(offset // 2):
            case.ack(BUY, 73, 700)
        case.idle(offset % 2)
        case.core_reset(hold)
        case.wait_ready()
        case.wait_register()
        case.repeat_read(global_limit_address(11), value)
        case.write(global_limit_address(11), case.model.reg_read(global_limit_address(11)))
    case.read(reason_count_address(MISSING_POSITION))


def reset_reg():
    case = Case("reset_reg", seed=77)
    case.start()
    case.open_config([80, 81], [800])
    case.set_shift(1, 2)
    case.set_global(11, 0x0BADCAFE)
    case.write(LIMIT_STAGE_BASE, 0x1234)

    # a reset in the middle of a read, at several points of the handshake, then an access in
    # the first cycle after the reset ends
    for delay in range(0, 7):
        case.reg_reset(hold=2, delay=delay, request=(0, global_limit_address(11), 0))
        case.read(rule_shift_address(1))
        case.read(global_limit_address(11))
    for delay in range(0, 7):
        case.reg_reset(hold=1 + delay % 3, delay=delay, request=(1, rule_shift_address(1), 2))
        case.write(global_limit_address(12), 0x1000 + delay)
        case.read(global_limit_address(12))
    case.stage(LIMIT_STAGE_BASE, 4, limit_row(WIDE_OPEN))
    for delay in (0, 2, 4):
        case.reg_reset(hold=2, delay=delay, request=(1, LIMIT_COMMIT, 80))
        case.read(LIMIT_STAGE_BASE)
    case.reg_reset(hold=4)
    case.read(STATUS)
    first_edge_after_release(case)

    # in the middle of traffic, which goes on untouched
    case.set_global(12, ALL_ONES)
    for round_index in range(3):
        for step in range(6):
            case.new(BUY, 80, 800, 1, 100)
            case.new(SELL, 81, 800, 1, 100)
        case.reg_reset(hold=3 + round_index, delay=2, request=(0, rule_shift_address(1), 0),
                       asynchronous=True)
        for step in range(20):
            case.new(BUY, 80, 800, 1, 100)
            case.ack(BUY, 80, 800)
            case.fill(BUY, 80, 800, 1, 100, done=1)
            case.new(SELL, 81, 800, 1, 100)
        case.wait_register()
        case.read(reason_count_address(ACCEPTED))
        for step in range(4):
            case.new(BUY, 80, 800, 1, 100)

    # A repair held back by traffic at the full rate is abandoned by a register port reset. It
    # still completes once a slot is free, and a read made right after the reset is answered.
    case.load_limits(82, WIDE_OPEN)
    case.stage(REPAIR_STAGE_BASE, 4, state_row(700, 700, 7))
    case.quiesce()
    case.reg_reset(hold=3, delay=12, request=(1, REPAIR_COMMIT, 82), asynchronous=True)
    for step in range(70):
        case.new(BUY, 80, 800, 1, 100)
        case.cancel(BUY, 80, 800, 1, 100, done=1)
    case.read(global_limit_address(11), quiet=False, asynchronous=True)
    for step in range(20):
        case.new(BUY, 81, 800, 1, 100)
        case.cancel(BUY, 81, 800, 1, 100, done=1)
    case.wait_register()
    case.probe(82, 801, 5)
    case.probe(82, 801, 6)
    case.probe(80, 801, 5)
    case.probe(81, 800, 10)
    case.read(reason_count_address(ACCEPTED))
    case.read(rule_shift_address(1))
    return case


def first_edge_after_release(case):
    # The register port takes reg_req from the third rising edge of reg_clk after reg_rst_n rises.
    # A stray write raised after the release and dropped before that edge changes nothing and gets
    # no acknowledge, whether the port saw it at the first edge, the second or both. A read raised
    # so that the third edge is the first to see it is answered, and so is one raised a cycle later.
    target = global_limit_address(13)
    case.set_global(13, 0x13579)
    strays = [None, (0, 1), (1, 1), (0, 2), None]
    for hold in (1, 2, 3):
        for index, stray in enumerate(strays):
            settle = 1 if index == 0 else 0
            if stray is not None:
                stray = (True, target, 0xBAD00 + 16 * hold + index, *stray)
            case.reg_reset(hold=hold, stray=stray, settle=settle, asynchronous=True)
            case.read(target, queued=True)
    # the same in mid-traffic, with the read posted behind the reset
    for round_index, stray in enumerate([(1, 1), (0, 2), None]):
        for step in range(4):
            case.new(BUY, 80, 800, 1, 100)
            case.cancel(BUY, 80, 800, 1, 100, done=1)
        if stray is not None:
            stray = (True, target, 0xBAD80 + round_index, *stray)
        case.reg_reset(hold=2, stray=stray, settle=int(stray is None), asynchronous=True)
        case.read(target, queued=True, quiet=False, asynchronous=True)
        for step in range(16):
            case.new(BUY, 80, 800, 1, 100)
            case.cancel(BUY, 80, 800, 1, 100, done=1)
        case.wait_register()
    case.read(target)


def init():
    case = Case("init", seed=88)
    events_during_sweep(case)
    return case


def events_during_sweep(case):
    # Events from the first rising edge after the release of rst_n: the first two edges take
    # none, and from the third every event is answered not ready until event_ready rises. A
    # register request made during the sweep is acknowledged after it.
    case.core_reset(6)
    case.drop_event(case.gap_after_release(0), 5, 5)
    case.expect(NOT_READY, case.new(BUY, 5, 5, 1, 1, gap=case.gap_after_release(2)), "init first event")
    case.expect(NOT_READY, case.new(SELL, 6, 5, 0, 1, gap=2), "init malformed while not ready")
    case.expect(NOT_READY, case.ack(SELL, 6, 5, gap=1), "init back to back while not ready")
    case.write(global_limit_address(11), 0x600D, asynchronous=True, defer=True)
    case.until_ready(gap=2, account=7, symbol=9)
    case.wait_register()
    case.read(global_limit_address(11))
    case.read(reason_count_address(NOT_READY), add_not_ready=True)
    case.read(reason_count_address(MALFORMED))
    case.read(STATUS)
    case.expect(1, case.new(BUY, 5, 5, 1, 1), "zero limits reject")
    case.expect(MISSING_POSITION, case.ack(BUY, 5, 5), "no position after the sweep")
    case.open_config([5], [5])
    case.expect(ACCEPTED, case.new(BUY, 5, 5, 1, 1), "trading after the sweep")

    # a core reset from idle with events at every cycle from the release
    case.core_reset(5)
    case.drop_event(case.gap_after_release(0), 5, 5)
    case.drop_event(1, 5, 5)
    case.expect(NOT_READY, case.new(BUY, 5, 5, 1, 1, gap=1), "third edge after the release")
    case.expect(NOT_READY, case.new(BUY, 5, 5, 1, 1, gap=1), "fourth edge after the release")
    case.until_ready(gap=2)
    case.read(reason_count_address(NOT_READY), add_not_ready=True)
    case.open_config([5], [5])
    case.expect(ACCEPTED, case.new(BUY, 5, 5, 1, 1), "trading after the second sweep")
    case.probe(5, 6, 5)


RUNS = {
    "workload": workload,
    "hazards": hazards,
    "rules": rules,
    "regport": regport,
    "ecc": ecc,
    "inject": inject,
    "reset_core": reset_core,
    "reset_reg": reset_reg,
    "init": init,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    parser.add_argument("--out", default=CASE_FOLDER)
    parser.add_argument("--listing", action="store_true", help="also write a readable listing of each case")
    parser.add_argument("--num-rules", type=int, default=NUM_RULES, help="NUM_RULES of the RTL")
    arguments = parser.parse_args()
    Case.num_rules = arguments.num_rules
    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.runs:
        case = RUNS[name]()
        path, count = case.save(arguments.out, arguments.listing)
        reasons = case.model.reason_count
        print(f"{name}: {count} lines, about {case.cycles} cycles, verdicts by reason "
              + " ".join(f"{reason}:{total}" for reason, total in enumerate(reasons) if total)
              + (f", {case.misses} checks off their intent at {Case.num_rules} rules" if case.misses else ""))


if __name__ == "__main__":
    main()
