import unittest

NUM_RULES = 16

# EVENT AND VERDICT CODES
NEW, ACK, FILL, CANCEL = 0, 1, 2, 3
BUY, SELL = 0, 1

ACCEPTED = 0
NOT_READY = 17
MALFORMED = 18
UNCORRECTABLE = 19
KILLED = 20
NO_FREE_WAY = 21
MISSING_POSITION = 22
RANGE = 23

# TABLE CODES
STATE_TABLE, LIMIT_TABLE, POSITION_TABLE, SYMBOL_TABLE = 0, 1, 2, 3

# REGISTER ADDRESSES
STATUS = 0x0000
RULE_ENABLE = 0x0001
INJECT = 0x0002
ERROR_CAPTURE = 0x0003
CORRECTED_COUNT = 0x0004
UNCORRECTABLE_COUNT = 0x0005
RULE_SHIFT_BASE = 0x0010
GLOBAL_LIMIT_BASE = 0x0020
REASON_COUNT_BASE = 0x0040
LIMIT_STAGE_BASE = 0x0100
LIMIT_COMMIT = 0x0104
PRICE_STAGE_BASE = 0x0108
PRICE_COMMIT = 0x010B
REPAIR_STAGE_BASE = 0x0110
REPAIR_COMMIT = 0x0114
KILL_BASE = 0x0200

# FIELD RANGES
NOTIONAL_LIMIT = 1 << 40
SATURATED_LIMIT = (1 << 41) - 1
COUNTER_MAX = (1 << 32) - 1
WINDOW_DEPTH = 3

# An event sampled up to six cycles after another event on the same row reads the SRAM
# before that event's write-back lands, at edge 8 or 9, and so sees the older word.
STALE_READ_DISTANCE = 6
UNKNOWN_GAP = 1000

# Limit row fields in order of their rules.
LIMIT_FIELD_RULES = (1, 2, 5, 6, 7, 8, 9, 10)


def rule_shift_address(rule):
    return RULE_SHIFT_BASE + rule - 1


def global_limit_address(rule):
    return GLOBAL_LIMIT_BASE + rule - 11


def reason_count_address(reason):
    return REASON_COUNT_BASE + reason


def kill_address(account):
    return KILL_BASE + account // 32


# SEC-DED CODE

def _hsiao_columns():
    columns = []
    for weight in (3, 5, 7):
        columns += [value for value in range(256) if bin(value).count("1") == weight]
    return columns


COLUMNS = _hsiao_columns()
POISON_CHECK = 0x03
WIDE_DATA = 120
SYMBOL_DATA = 70

# Check bits of each data byte, so that encoding takes 15 lookups.
_BYTE_CHECKS = []
for _byte in range(15):
    _table = []
    for _value in range(256):
        _check = 0
        for _bit in range(8):
            if _value >> _bit & 1:
                _check ^= COLUMNS[8 * _byte + _bit]
        _table.append(_check)
    _BYTE_CHECKS.append(_table)

CLEAN, CORRECTED, UNCORRECTABLE_READ = "clean", "corrected", "uncorrectable"


def check_bits(data, width=WIDE_DATA):
    data &= (1 << width) - 1
    check = 0
    for byte in range((width + 7) // 8):
        check ^= _BYTE_CHECKS[byte][data >> (8 * byte) & 0xFF]
    return check


def encode(data, width=WIDE_DATA):
    data &= (1 << width) - 1
    return data | check_bits(data, width) << width


def poison_word(width=WIDE_DATA):
    return POISON_CHECK << width


def decode(word, width=WIDE_DATA):
    data = word & ((1 << width) - 1)
    stored = word >> width & 0xFF
    syndrome = stored ^ check_bits(data, width)
    if syndrome == 0:
        return data, CLEAN
    if syndrome in COLUMNS[:width]:
        return data ^ (1 << COLUMNS.index(syndrome)), CORRECTED
    if bin(syndrome).count("1") == 1:
        return data, CORRECTED
    return data, UNCORRECTABLE_READ


# EVENT WORD

def make_event(kind, side, account, symbol, tag, quantity, price, done=0, reserved=0):
    return ((kind & 3) | (side & 1) << 2 | (done & 1) << 3 | (account & 0x1FF) << 4
            | (symbol & 0x7FF) << 13 | (tag & 0x3FF) << 24 | (quantity & 0xFFFFFF) << 34
            | (price & 0xFFFFFFFF) << 58 | reserved << 90)


def decode_event(word):
    return {
        "kind": word & 3,
        "side": word >> 2 & 1,
        "done": word >> 3 & 1,
        "account": word >> 4 & 0x1FF,
        "symbol": word >> 13 & 0x7FF,
        "tag": word >> 24 & 0x3FF,
        "quantity": word >> 34 & 0xFFFFFF,
        "price": word >> 58 & 0xFFFFFFFF,
        "reserved": word >> 90,
    }


def make_verdict(tag, reason):
    return (tag & 0x3FF) << 6 | (1 if reason == ACCEPTED else 0) << 5 | reason


def position_set(account, symbol):
    return (symbol & 0x3FF) ^ ((account & 0x1FF) << 1 | (symbol >> 10 & 1))


# ROW LAYOUTS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def state_fields(row):
    return row & (NOTIONAL_LIMIT - 1), signed(row >> 40, 40), row >> 80 & 0xFFFF


def state_row(open_notional, buying_power, open_orders):
    return (open_notional & (NOTIONAL_LIMIT - 1)) | (buying_power & (NOTIONAL_LIMIT - 1)) << 40 \
        | (open_orders & 0xFFFF) << 80


def way_fields(row):
    return {
        "valid": row & 1,
        "account": row >> 1 & 0x1FF,
        "symbol": row >> 10 & 0x7FF,
        "net": signed(row >> 21, 32),
        "open_buy": row >> 53 & 0xFFFFFFFF,
        "open_sell": row >> 85 & 0xFFFFFFFF,
    }


def way_row(account, symbol, net, open_buy, open_sell, valid=1):
    return (valid & 1) | (account & 0x1FF) << 1 | (symbol & 0x7FF) << 10 \
        | (net & 0xFFFFFFFF) << 21 | (open_buy & 0xFFFFFFFF) << 53 | (open_sell & 0xFFFFFFFF) << 85


def limit_row(fields):
    row = 0
    for index, value in enumerate(fields):
        row |= (value & 0x7FFF) << (15 * index)
    return row


def symbol_row(reference, low_offset, high_offset):
    return (reference & 0xFFFFFFFF) | (low_offset & 0x7FFFF) << 32 | (high_offset & 0x7FFFF) << 51


def symbol_fields(row):
    return row & 0xFFFFFFFF, row >> 32 & 0x7FFFF, row >> 51 & 0x7FFFF


# MODEL

class ExposureModel:
    def __init__(self, num_rules=NUM_RULES):
        if not 8 <= num_rules <= 16:
            raise ValueError("NUM_RULES must be 8 to 16")
        self.num_rules = num_rules
        self.built_mask = (1 << num_rules) - 1
        self.core_reset()

    # Core reset and initialization
    def core_reset(self):
        self.ready = False
        self.state_ram = [0] * 512
        self.limit_ram = [0] * 512
        self.position_ram = [0] * 1024
        self.symbol_ram = [0] * 2048
        self.state_window = []
        self.position_window = []
        self.now = 0
        self.pending_writes = {}
        self.rule_enable = self.built_mask
        self.inject = 0
        self.error_capture = 0
        self.corrected_count = 0
        self.uncorrectable_count = 0
        self.rule_shift = [0] * 17
        self.global_limit = [0] * 17
        self.reason_count = [0] * 24
        self.limit_stage = [0] * 4
        self.price_stage = [0] * 3
        self.repair_stage = [0] * 4
        self.kill = [0] * 16

    def initialization_done(self):
        self.ready = True

    # Counters and capture
    def _bump(self, name):
        setattr(self, name, min(getattr(self, name) + 1, COUNTER_MAX))

    def _count_read(self, status, table, address):
        if status == CORRECTED:
            self._bump("corrected_count")
        elif status == UNCORRECTABLE_READ:
            self._bump("uncorrectable_count")
            self.error_capture = (address & 0x7FF) | table << 12 | 1 << 15

    # Table writes with error injection
    def _table_write(self, table, word, bits):
        if self.inject >> 20 & 1 and self.inject >> 18 & 3 == table:
            for flip_enable, position in ((16, self.inject & 0xFF), (17, self.inject >> 8 & 0xFF)):
                if self.inject >> flip_enable & 1 and position < bits:
                    word ^= 1 << position
            self.inject &= ~(1 << 20)
        return word

    # Window lookups
    @staticmethod
    def _window_find(window, key):
        for entry in reversed(window):
            if entry[0] == key:
                return entry
        return None

    @staticmethod
    def _window_push(window, entry):
        window.append(entry)
        del window[:-WINDOW_DEPTH]

    # SRAM reads of state rows and position sets
    def _sram_word(self, table, ram, index):
        recent = [entry for entry in self.pending_writes.get((table, index), ())
                  if self.now - entry[0] <= STALE_READ_DISTANCE]
        return recent[0][1] if recent else ram[index]

    def _record_write(self, table, ram, index):
        history = [entry for entry in self.pending_writes.get((table, index), ())
                   if self.now - entry[0] <= STALE_READ_DISTANCE]
        history.append((self.now, ram[index]))
        self.pending_writes[(table, index)] = history

    # Every read decodes and counts the SRAM word, and a row held in the window is then
    # taken from the window instead.
    def _read_state(self, account, counted=True):
        word = self._sram_word(STATE_TABLE, self.state_ram, account) if counted else self.state_ram[account]
        data, status = decode(word)
        if counted:
            self._count_read(status, STATE_TABLE, account)
        entry = self._window_find(self.state_window, account)
        if entry is not None:
            return entry[1], entry[2]
        return data, status == UNCORRECTABLE_READ

    def _read_positions(self, set_index, counted=True):
        if counted:
            word = self._sram_word(POSITION_TABLE, self.position_ram, set_index)
        else:
            word = self.position_ram[set_index]
        ways, poisoned = [], []
        for way in range(2):
            data, status = decode(word >> (128 * way) & ((1 << 128) - 1))
            if counted:
                self._count_read(status, POSITION_TABLE, set_index)
            ways.append(data)
            poisoned.append(status == UNCORRECTABLE_READ)
        entry = self._window_find(self.position_window, set_index)
        if entry is not None:
            return list(entry[1]), list(entry[2])
        return ways, poisoned

    # Limit and symbol rows are scrubbed right after the read in this model; the
    # cases keep further reads of a damaged row away until the scrub has landed.
    def _read_scrubbed(self, table, address):
        if table == LIMIT_TABLE:
            ram, width, bits = self.limit_ram, WIDE_DATA, 128
        else:
            ram, width, bits = self.symbol_ram, SYMBOL_DATA, 78
        data, status = decode(ram[address], width)
        self._count_read(status, table, address)
        if status == CORRECTED:
            ram[address] = self._table_write(table, encode(data, width), bits)
        elif status == UNCORRECTABLE_READ:
            ram[address] = self._table_write(table, poison_word(width), bits)
        return data, status == UNCORRECTABLE_READ

    # Commits into the window and the SRAM
    def _commit_state(self, account, data, poisoned, from_event=True):
        if from_event:
            self._record_write(STATE_TABLE, self.state_ram, account)
        self._window_push(self.state_window, (account, data, poisoned))
        word = poison_word() if poisoned else encode(data)
        self.state_ram[account] = self._table_write(STATE_TABLE, word, 128)

    def _commit_positions(self, set_index, ways, poisoned, from_event=True):
        if from_event:
            self._record_write(POSITION_TABLE, self.position_ram, set_index)
        self._window_push(self.position_window, (set_index, tuple(ways), tuple(poisoned)))
        word = 0
        for way in range(2):
            part = poison_word() if poisoned[way] else encode(ways[way])
            word |= part << (128 * way)
        self.position_ram[set_index] = self._table_write(POSITION_TABLE, word, 256)

    # Rules
    def rule_limit(self, rule, limit_data):
        if rule >= 11:
            field = self.global_limit[rule]
        else:
            field = limit_data >> (15 * LIMIT_FIELD_RULES.index(rule)) & 0x7FFF
        return min(field << self.rule_shift[rule], SATURATED_LIMIT)

    def shift_built(self, rule):
        # The band rules take no limit field, so they have no shift either.
        return rule <= self.num_rules and rule not in (3, 4)

    def rule_checked(self, rule):
        return rule <= self.num_rules and self.rule_enable >> (rule - 1) & 1

    def first_failed_rule(self, event, state, way, limit_data, symbol_data):
        open_notional, buying_power, open_orders = state
        quantity, price = event["quantity"], event["price"]
        notional = quantity * price
        buy = event["side"] == BUY
        net, open_buy, open_sell = way["net"], way["open_buy"], way["open_sell"]
        reference, low_offset, high_offset = symbol_fields(symbol_data)
        results = {
            1: quantity,
            2: notional,
            5: open_notional + notional,
            6: buying_power + notional if buy else None,
            7: net + open_buy + quantity if buy else None,
            8: open_sell + quantity - net if not buy else None,
            9: open_orders + 1,
            10: open_buy + open_sell + quantity,
        }
        for rule in range(11, 17):
            results[rule] = results[rule - 10 if rule <= 12 else rule - 8]
        for rule in range(1, 17):
            if not self.rule_checked(rule):
                continue
            if rule == 3:
                failed = price < reference - low_offset
            elif rule == 4:
                failed = price > reference + high_offset
            else:
                failed = results[rule] is not None and results[rule] > self.rule_limit(rule, limit_data)
            if failed:
                return rule
        return ACCEPTED

    # Events
    def event(self, word, gap=None):
        self.now += UNKNOWN_GAP if gap is None else gap
        event = decode_event(word)
        reason = self._event_reason(event, gap)
        self.reason_count[reason] = min(self.reason_count[reason] + 1, COUNTER_MAX)
        return make_verdict(event["tag"], reason)

    def _event_reason(self, event, gap):
        kind = event["kind"]
        if not self.ready:
            return NOT_READY
        if event["reserved"] or gap == 1 or (kind != ACK and event["quantity"] == 0):
            return MALFORMED

        account, symbol = event["account"], event["symbol"]
        set_index = position_set(account, symbol)
        state_data, state_poisoned = self._read_state(account)
        limit_data, limit_poisoned = self._read_scrubbed(LIMIT_TABLE, account)
        ways, ways_poisoned = self._read_positions(set_index)
        symbol_data, symbol_poisoned = self._read_scrubbed(SYMBOL_TABLE, symbol)

        reason, new_state, new_ways = self._evaluate(
            event, state_data, state_poisoned, ways, ways_poisoned,
            limit_data, limit_poisoned, symbol_data, symbol_poisoned)

        if reason != ACCEPTED:
            new_state, new_ways = state_data, ways
        self._commit_state(account, new_state, state_poisoned)
        self._commit_positions(set_index, new_ways, ways_poisoned)
        return reason

    def _evaluate(self, event, state_data, state_poisoned, ways, ways_poisoned,
                  limit_data, limit_poisoned, symbol_data, symbol_poisoned):
        kind, side, done = event["kind"], event["side"], event["done"]
        account, symbol, quantity = event["account"], event["symbol"], event["quantity"]
        notional = quantity * event["price"]

        if kind in (FILL, CANCEL) and notional >= NOTIONAL_LIMIT:
            return MALFORMED, state_data, ways

        structural = []
        if state_poisoned or any(ways_poisoned):
            structural.append(UNCORRECTABLE)
        if kind == NEW and (limit_poisoned or symbol_poisoned):
            structural.append(UNCORRECTABLE)
        if kind == NEW and self.kill[account // 32] >> (account % 32) & 1:
            structural.append(KILLED)

        match = None
        free = None
        for way in range(2):
            fields = way_fields(ways[way])
            if fields["valid"] and fields["account"] == account and fields["symbol"] == symbol:
                match = way
            if not fields["valid"] and free is None:
                free = way
        if match is None:
            if kind == NEW and free is None:
                structural.append(NO_FREE_WAY)
            if kind != NEW:
                structural.append(MISSING_POSITION)
        way_index = match if match is not None else free
        if way_index is None:
            return min(structural), state_data, ways
        if match is None:
            way = {"valid": 0, "account": account, "symbol": symbol, "net": 0, "open_buy": 0, "open_sell": 0}
        else:
            way = way_fields(ways[way_index])

        open_notional, buying_power, open_orders = state_fields(state_data)
        net, open_buy, open_sell = way["net"], way["open_buy"], way["open_sell"]
        buy = side == BUY
        if kind == NEW:
            open_notional += notional
            buying_power += notional if buy else 0
            open_orders += 1
            open_buy += quantity if buy else 0
            open_sell += 0 if buy else quantity
        elif kind == FILL:
            open_notional -= notional
            buying_power -= 0 if buy else notional
            open_orders -= done
            net += quantity if buy else -quantity
            open_buy -= quantity if buy else 0
            open_sell -= 0 if buy else quantity
        elif kind == CANCEL:
            open_notional -= notional
            buying_power -= notional if buy else 0
            open_orders -= done
            open_buy -= quantity if buy else 0
            open_sell -= 0 if buy else quantity

        if kind != ACK:
            in_range = (0 <= open_notional < NOTIONAL_LIMIT
                        and -(1 << 39) <= buying_power < (1 << 39)
                        and 0 <= open_orders < (1 << 16)
                        and -(1 << 31) <= net < (1 << 31)
                        and 0 <= open_buy < (1 << 32)
                        and 0 <= open_sell < (1 << 32))
            if kind == NEW:
                in_range = (in_range and notional < NOTIONAL_LIMIT
                            and buying_power - open_notional >= -(1 << 39)
                            and net + open_buy <= (1 << 31) - 1
                            and net - open_sell >= -(1 << 31))
            if not in_range:
                structural.append(RANGE)

        if structural:
            return min(structural), state_data, ways

        if kind == NEW:
            rule = self.first_failed_rule(event, state_fields(state_data), way, limit_data, symbol_data)
            if rule:
                return rule, state_data, ways

        new_ways = list(ways)
        if net == 0 and open_buy == 0 and open_sell == 0:
            new_ways[way_index] = 0
        else:
            new_ways[way_index] = way_row(account, symbol, net, open_buy, open_sell)
        return ACCEPTED, state_row(open_notional, buying_power, open_orders), new_ways

    # Register port
    def reg_read(self, address):
        if address == STATUS:
            return (1 if self.ready else 0) | self.num_rules << 8
        if address == RULE_ENABLE:
            return self.rule_enable
        if address == INJECT:
            return self.inject
        if address == ERROR_CAPTURE:
            return self.error_capture
        if address == CORRECTED_COUNT:
            return self.corrected_count
        if address == UNCORRECTABLE_COUNT:
            return self.uncorrectable_count
        if RULE_SHIFT_BASE <= address < RULE_SHIFT_BASE + 16:
            rule = address - RULE_SHIFT_BASE + 1
            return self.rule_shift[rule] if self.shift_built(rule) else 0
        if GLOBAL_LIMIT_BASE <= address < GLOBAL_LIMIT_BASE + 6:
            rule = address - GLOBAL_LIMIT_BASE + 11
            return self.global_limit[rule] if rule <= self.num_rules else 0
        if REASON_COUNT_BASE <= address < REASON_COUNT_BASE + 24:
            reason = address - REASON_COUNT_BASE
            return 0 if self.num_rules < reason <= 16 else self.reason_count[reason]
        if LIMIT_STAGE_BASE <= address < LIMIT_STAGE_BASE + 4:
            return self.limit_stage[address - LIMIT_STAGE_BASE]
        if PRICE_STAGE_BASE <= address < PRICE_STAGE_BASE + 3:
            return self.price_stage[address - PRICE_STAGE_BASE]
        if REPAIR_STAGE_BASE <= address < REPAIR_STAGE_BASE + 4:
            return self.repair_stage[address - REPAIR_STAGE_BASE]
        if KILL_BASE <= address < KILL_BASE + 16:
            return self.kill[address - KILL_BASE]
        return 0

    def reg_write(self, address, data):
        data &= 0xFFFFFFFF
        if address == RULE_ENABLE:
            self.rule_enable = data & self.built_mask
        elif address == INJECT:
            self.inject = data & 0x1FFFFF
        elif address == ERROR_CAPTURE:
            self.error_capture = 0
        elif address == CORRECTED_COUNT:
            self.corrected_count = 0
        elif address == UNCORRECTABLE_COUNT:
            self.uncorrectable_count = 0
        elif RULE_SHIFT_BASE <= address < RULE_SHIFT_BASE + 16:
            rule = address - RULE_SHIFT_BASE + 1
            if self.shift_built(rule):
                self.rule_shift[rule] = data & 0x1F
        elif GLOBAL_LIMIT_BASE <= address < GLOBAL_LIMIT_BASE + 6:
            rule = address - GLOBAL_LIMIT_BASE + 11
            if rule <= self.num_rules:
                self.global_limit[rule] = data
        elif REASON_COUNT_BASE <= address < REASON_COUNT_BASE + 24:
            reason = address - REASON_COUNT_BASE
            if not self.num_rules < reason <= 16:
                self.reason_count[reason] = 0
        elif LIMIT_STAGE_BASE <= address < LIMIT_STAGE_BASE + 4:
            word = address - LIMIT_STAGE_BASE
            self.limit_stage[word] = data & (0xFFFFFF if word == 3 else 0xFFFFFFFF)
        elif address == LIMIT_COMMIT:
            account = data & 0x1FF
            row = self._staged(self.limit_stage)
            self.limit_ram[account] = self._table_write(LIMIT_TABLE, encode(row), 128)
        elif PRICE_STAGE_BASE <= address < PRICE_STAGE_BASE + 3:
            word = address - PRICE_STAGE_BASE
            self.price_stage[word] = data & (0x3F if word == 2 else 0xFFFFFFFF)
        elif address == PRICE_COMMIT:
            symbol = data & 0x7FF
            row = self._staged(self.price_stage)
            self.symbol_ram[symbol] = self._table_write(SYMBOL_TABLE, encode(row, SYMBOL_DATA), 78)
        elif REPAIR_STAGE_BASE <= address < REPAIR_STAGE_BASE + 4:
            word = address - REPAIR_STAGE_BASE
            self.repair_stage[word] = data & (0xFFFFFF if word == 3 else 0xFFFFFFFF)
        elif address == REPAIR_COMMIT:
            self._repair(data)
        elif KILL_BASE <= address < KILL_BASE + 16:
            self.kill[address - KILL_BASE] = data

    @staticmethod
    def _staged(words):
        row = 0
        for index, word in enumerate(words):
            row |= word << (32 * index)
        return row

    def _repair(self, command):
        row = self._staged(self.repair_stage)
        if command >> 15 & 1:
            set_index = command & 0x3FF
            ways, poisoned = self._read_positions(set_index, counted=False)
            way = command >> 12 & 1
            ways[way] = row
            poisoned[way] = False
            self._commit_positions(set_index, ways, poisoned, from_event=False)
        else:
            self._commit_state(command & 0x1FF, row, False, from_event=False)

    # Views for the case generator
    def account_state(self, account):
        data, poisoned = self._read_state(account, counted=False)
        return state_fields(data) if not poisoned else None

    def find_way(self, account, symbol):
        ways, poisoned = self._read_positions(position_set(account, symbol), counted=False)
        for way in range(2):
            fields = way_fields(ways[way])
            if not poisoned[way] and fields["valid"] and fields["account"] == account \
                    and fields["symbol"] == symbol:
                return fields
        return None

    def set_ways(self, set_index):
        return self._read_positions(set_index, counted=False)

    def limit_fields(self, account):
        data, _ = decode(self.limit_ram[account])
        return [data >> (15 * index) & 0x7FFF for index in range(8)]

    def limit_of(self, rule, account):
        data, _ = decode(self.limit_ram[account])
        return self.rule_limit(rule, data)


# SELF-TEST

class ModelTest(unittest.TestCase):
    def setUp(self):
        self.model = ExposureModel()
        self.model.initialization_done()
        for rule in range(11, self.model.num_rules + 1):
            self.model.reg_write(global_limit_address(rule), COUNTER_MAX)
        self.tag = 0

    def send(self, kind, side, account, symbol, quantity, price, done=0, gap=2):
        self.tag += 1
        verdict = self.model.event(make_event(kind, side, account, symbol, self.tag, quantity, price, done), gap)
        return verdict & 0x1F

    def load_limits(self, account, fields):
        for word in range(4):
            self.model.reg_write(LIMIT_STAGE_BASE + word, limit_row(fields) >> (32 * word))
        self.model.reg_write(LIMIT_COMMIT, account)

    def load_symbol(self, symbol, reference, low, high):
        row = symbol_row(reference, low, high)
        for word in range(3):
            self.model.reg_write(PRICE_STAGE_BASE + word, row >> (32 * word))
        self.model.reg_write(PRICE_COMMIT, symbol)

    def test_code_columns(self):
        self.assertEqual(len(COLUMNS), 120)
        self.assertEqual(COLUMNS[0], 0x07)
        self.assertEqual(COLUMNS[55], 0xE0)
        self.assertEqual(COLUMNS[56], 0x1F)
        self.assertEqual(COLUMNS[119], 0xFE)
        self.assertEqual(encode(1), 1 | 0x07 << 120)
        self.assertEqual(encode(0), 0)

    def test_code_decode(self):
        word = encode(0x123456789ABCDEF)
        self.assertEqual(decode(word), (0x123456789ABCDEF, CLEAN))
        self.assertEqual(decode(word ^ 1 << 77), (0x123456789ABCDEF, CORRECTED))
        self.assertEqual(decode(word ^ 1 << 125), (0x123456789ABCDEF, CORRECTED))
        self.assertEqual(decode(word ^ 1 << 3 ^ 1 << 90)[1], UNCORRECTABLE_READ)
        self.assertEqual(decode(poison_word())[1], UNCORRECTABLE_READ)
        self.assertEqual(decode(poison_word(SYMBOL_DATA), SYMBOL_DATA)[1], UNCORRECTABLE_READ)
        # A check bit flip of the poison word lands on data column 0.
        self.assertEqual(decode(poison_word() ^ 1 << 122), (1, CORRECTED))

    def test_reset_rejects_orders(self):
        self.assertEqual(self.send(NEW, BUY, 5, 100, 10, 10), 1)
        self.model.core_reset()
        self.assertEqual(self.send(NEW, BUY, 5, 100, 10, 10), NOT_READY)

    def test_review_rejected_event_keeps_row(self):
        self.load_limits(5, [0x7FFF, 0x7FFF, 1200, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF])
        self.load_symbol(100, 50, 49, 1000)
        self.model.rule_enable = self.model.built_mask
        self.assertEqual(self.send(NEW, BUY, 5, 100, 10, 100), ACCEPTED)
        self.assertEqual(self.send(NEW, BUY, 5, 100, 2, 100), ACCEPTED)
        self.assertEqual(self.model.account_state(5), (1200, 1200, 2))
        self.assertEqual(self.send(NEW, BUY, 5, 100, 1, 1), 5)
        self.assertEqual(self.model.account_state(5), (1200, 1200, 2))
        self.assertEqual(self.send(CANCEL, BUY, 5, 100, 2, 100, done=1), ACCEPTED)
        self.assertEqual(self.model.account_state(5), (1000, 1000, 1))

    def test_review_exact_parts(self):
        self.load_limits(7, [0x7FFF] * 8)
        self.load_symbol(3, 15, 10, 10)
        self.assertEqual(self.send(NEW, BUY, 7, 3, 3, 15), ACCEPTED)
        for part in range(3):
            self.assertEqual(self.send(FILL, BUY, 7, 3, 1, 15, done=part == 2), ACCEPTED)
        self.assertEqual(self.model.account_state(7), (0, 45, 0))
        self.assertEqual(self.model.find_way(7, 3)["net"], 3)
        self.assertEqual(self.send(NEW, SELL, 7, 3, 3, 15), ACCEPTED)
        self.assertEqual(self.send(FILL, SELL, 7, 3, 2, 15), ACCEPTED)
        self.assertEqual(self.send(FILL, SELL, 7, 3, 1, 15, done=1), ACCEPTED)
        self.assertEqual(self.model.account_state(7), (0, 0, 0))
        self.assertIsNone(self.model.find_way(7, 3))

    def test_review_long_limit_from_flat(self):
        self.load_limits(9, [0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 20000, 0x7FFF, 0x7FFF, 0x7FFF])
        self.model.rule_shift[2] = 10
        self.model.rule_shift[5] = 10
        self.model.rule_shift[6] = 10
        self.model.rule_shift[10] = 10
        self.model.rule_shift[1] = 10
        self.load_symbol(4, 1, 0, 0)
        self.assertEqual(self.send(NEW, BUY, 9, 4, 25000, 1), 7)
        self.assertEqual(self.send(NEW, BUY, 9, 4, 20000, 1), ACCEPTED)

    def test_case_short_cover_buy(self):
        self.load_limits(11, [0x7FFF, 0x7FFF, 0x7FFF, 0x7FFF, 100, 0x7FFF, 0x7FFF, 0x7FFF])
        self.load_symbol(8, 10, 9, 9)
        self.assertEqual(self.send(NEW, SELL, 11, 8, 1000, 10), ACCEPTED)
        self.assertEqual(self.send(FILL, SELL, 11, 8, 1000, 10, done=1), ACCEPTED)
        self.assertEqual(self.model.find_way(11, 8)["net"], -1000)
        self.assertEqual(self.send(NEW, BUY, 11, 8, 1101, 10), 7)
        self.assertEqual(self.send(NEW, BUY, 11, 8, 800, 10), ACCEPTED)

    def test_case_three_sells_range(self):
        self.model.rule_enable = 0
        quantity, price = 1 << 22, 1 << 16
        for order in range(2):
            self.assertEqual(self.send(NEW, SELL, 13, 20, quantity, price), ACCEPTED)
            self.assertEqual(self.send(FILL, SELL, 13, 20, quantity, price, done=1), ACCEPTED)
        self.assertEqual(self.model.account_state(13), (0, -(1 << 39), 0))
        self.assertEqual(self.send(NEW, SELL, 13, 20, quantity, price), RANGE)
        self.assertEqual(self.send(NEW, BUY, 13, 21, 1 << 20, 1 << 20), RANGE)

    def test_window_hides_injected_error(self):
        self.model.reg_write(INJECT, 1 << 20 | 1 << 17 | 1 << 16 | 9 << 8 | 3)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0), MISSING_POSITION)
        for account in (21, 22, 23):
            self.send(ACK, BUY, account, 1, 0, 0)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0), UNCORRECTABLE)
        self.assertEqual(self.model.reg_read(ERROR_CAPTURE), 1 << 15 | 20)
        for account in (21, 22, 23):
            self.send(ACK, BUY, account, 1, 0, 0)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0), UNCORRECTABLE)
        self.assertEqual(self.model.reg_read(UNCORRECTABLE_COUNT), 2)

    def test_counts_come_from_the_sram_read(self):
        # The window hides the damaged word from the verdict but not from the counters.
        self.model.reg_write(INJECT, 1 << 20 | 1 << 17 | 1 << 16 | 9 << 8 | 3)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0), MISSING_POSITION)
        self.assertEqual(self.send(ACK, BUY, 21, 1, 0, 0), MISSING_POSITION)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0, gap=2), MISSING_POSITION)
        self.assertEqual(self.model.reg_read(UNCORRECTABLE_COUNT), 0)
        self.model.reg_write(INJECT, 1 << 20 | 1 << 17 | 1 << 16 | 9 << 8 | 3)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0), MISSING_POSITION)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0, gap=7), MISSING_POSITION)
        self.assertEqual(self.model.reg_read(UNCORRECTABLE_COUNT), 1)
        self.assertEqual(self.model.reg_read(ERROR_CAPTURE), 1 << 15 | 20)
        for account in (21, 22, 23):
            self.send(ACK, BUY, account, 1, 0, 0)
        self.assertEqual(self.send(ACK, BUY, 20, 1, 0, 0), MISSING_POSITION)

    def test_registers(self):
        self.assertEqual(self.model.reg_read(STATUS), 0x1001)
        self.assertEqual(self.model.reg_read(RULE_ENABLE), 0xFFFF)
        self.model.reg_write(RULE_ENABLE, 0xFFFFFFFF)
        self.assertEqual(self.model.reg_read(RULE_ENABLE), 0xFFFF)
        self.model.reg_write(global_limit_address(16), 5)
        self.assertEqual(self.model.reg_read(global_limit_address(16)), 5)
        self.model.reg_write(LIMIT_STAGE_BASE + 3, 0xFFFFFFFF)
        self.assertEqual(self.model.reg_read(LIMIT_STAGE_BASE + 3), 0xFFFFFF)
        self.assertEqual(self.model.reg_read(0x0006), 0)
        self.model.reg_write(rule_shift_address(3), 7)
        self.assertEqual(self.model.reg_read(rule_shift_address(3)), 0)
        self.model.reg_write(INJECT, 1 << 20)
        self.assertEqual(self.model.reg_read(STATUS), 0x1001)

    def test_registers_of_rules_not_built(self):
        model = ExposureModel(12)
        model.initialization_done()
        self.assertEqual(model.reg_read(STATUS), 0x0C01)
        model.reg_write(RULE_ENABLE, 0xFFFFFFFF)
        self.assertEqual(model.reg_read(RULE_ENABLE), 0x0FFF)
        for address in (global_limit_address(13), rule_shift_address(16)):
            model.reg_write(address, 5)
            self.assertEqual(model.reg_read(address), 0)


if __name__ == "__main__":
    unittest.main()
