"""Transaction-level reference model of Seamount-IPE, bit-exact at the update and quote streams.
Beats are 128-bit integers, and a quote packet is a list of four beats."""

SPREADS = 64
INSTRUMENTS = 64
LADDER_LEVELS = 16
BOOK_LEVELS = 4
BID = 0
ASK = 1

# beat types
BOOK_UPDATE = 1
CONFIG_WRITE = 2
CONFIG_READ = 3
COMMIT = 4
QUOTE = 8
RESPONSE = 9

# configuration targets
LADDER = 0
TRIGGER = 1
STAGING = 2
DEFINITION = 3
BOOK = 4
STATUS = 5

ADDRESS_LIMIT = {LADDER: 2048, TRIGGER: 128, STAGING: 3, DEFINITION: 256, BOOK: 512, STATUS: 2}
WRITABLE = (TRIGGER, STAGING)

PRICE_MAX = (1 << 31) - 1
PRICE_MIN = -(1 << 31)
RECIPROCAL_SHIFT = 50


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def saturating_add(count, width):
    return min(count + 1, (1 << width) - 1)


# beat encoding

def book_update(instrument, side, level, price, quantity):
    return ((BOOK_UPDATE << 124) | (instrument << 118) | (side << 117) | (level << 113)
            | (quantity << 32) | (price & 0xFFFFFFFF))


def config_write(target, address, data):
    return (CONFIG_WRITE << 124) | (target << 120) | (address << 108) | data


def config_read(target, address, tag):
    return (CONFIG_READ << 124) | (target << 120) | (address << 108) | (tag << 100)


def commit(spread):
    return (COMMIT << 124) | (spread << 118)


def ladder_address(instrument, side, level):
    return (instrument << 5) | (side << 4) | level


def trigger_address(instrument, side):
    return (instrument << 1) | side


def definition_address(spread, word):
    return (spread << 2) | word


def book_address(side, spread, level):
    return (side << 8) | (spread << 2) | level


def leg(instrument, sell, ratio, weight, valid=True):
    return int(valid) | (instrument << 1) | (int(sell) << 7) | (ratio << 8) | (weight << 16)


def definition_words(legs, lot_multiple, tick_divisor):
    """Staging words 0 to 2 for up to four leg fields."""
    legs = list(legs) + [0] * (4 - len(legs))
    return [legs[0] | (legs[1] << 32), legs[2] | (legs[3] << 32), lot_multiple | (tick_divisor << 8)]


def ladder_entry(price, quantity):
    return (quantity << 32) | (price & 0xFFFFFFFF)


# definitions

class Leg:
    def __init__(self, bits):
        self.valid = bool(bits & 1)
        self.instrument = field(bits, 1, 6)
        self.sell = bool(field(bits, 7, 1))
        self.ratio = field(bits, 8, 8)
        self.weight = field(bits, 16, 16)


class Definition:
    def __init__(self, words):
        self.legs = [Leg(field(words[j // 2], 32 * (j % 2), 32)) for j in range(4)]
        self.lot_multiple = field(words[2], 0, 8)
        self.tick_divisor = field(words[2], 8, 16)

    @property
    def valid_legs(self):
        return [leg for leg in self.legs if leg.valid]

    @property
    def priceable(self):
        legs = self.valid_legs
        return (len(legs) > 0 and all(leg.ratio >= 1 for leg in legs)
                and self.lot_multiple >= 1 and self.tick_divisor >= 1)


def word3(words):
    """Word 3 of a definition entry, formed at commit from staging words 0 to 2."""
    definition = Definition(words)
    divisor = definition.tick_divisor
    reciprocal = (1 << RECIPROCAL_SHIFT) // divisor if divisor else 0
    return reciprocal | (int(definition.priceable) << 63)


# pricing

class Level:
    def __init__(self, price, quantity, saturated):
        self.price = price
        self.quantity = quantity
        self.saturated = saturated

    def __eq__(self, other):
        return (self.price, self.quantity, self.saturated) == (other.price, other.quantity, other.saturated)

    def __repr__(self):
        flag = " sat" if self.saturated else ""
        return f"Level({self.price} x {self.quantity}{flag})"


def folded_counts(quantities, contracts):
    """Folded lot count of each leading non-empty level, 0 where the level is skipped."""
    counts = []
    cumulative = 0
    lots_before = 0
    for quantity in quantities:
        if quantity == 0:
            break
        cumulative += quantity
        lots = cumulative // contracts
        counts.append(lots - lots_before)
        lots_before = lots
    return counts


def next_level(counts, start):
    for level in range(start, len(counts)):
        if counts[level] > 0:
            return level
    return None


def walk(legs):
    """Implied (sum, lots) pairs from legs given as (signed weight, prices, folded counts)."""
    positions = [next_level(counts, 0) for _, _, counts in legs]
    if not legs or None in positions:
        return []
    remaining = [counts[position] for (_, _, counts), position in zip(legs, positions)]

    steps = []
    for _ in range(BOOK_LEVELS):
        lots = min(remaining)
        total = sum(term * prices[position] for (term, prices, _), position in zip(legs, positions))
        steps.append((total, lots))

        ended = False
        for j, (_, _, counts) in enumerate(legs):
            remaining[j] -= lots
            if remaining[j] == 0:
                positions[j] = next_level(counts, positions[j] + 1)
                if positions[j] is None:
                    ended = True
                else:
                    remaining[j] = counts[positions[j]]
        if ended:
            break
    return steps


def round_price(total, divisor, side):
    if side == BID:
        price = total // divisor
    else:
        price = -(-total // divisor)
    if price > PRICE_MAX:
        return PRICE_MAX, True
    if price < PRICE_MIN:
        return PRICE_MIN, True
    return price, False


def price_side(definition, ladder, side):
    """Implied levels of one side; ladder[instrument][side][level] holds (price, quantity)."""
    if not definition.priceable:
        return []

    legs = []
    for leg in definition.valid_legs:
        reads = side ^ int(leg.sell)
        entries = ladder[leg.instrument][reads][:BOOK_LEVELS]
        prices = [price for price, _ in entries]
        quantities = [quantity for _, quantity in entries]
        term = -leg.weight if leg.sell else leg.weight
        contracts = leg.ratio * definition.lot_multiple
        legs.append((term, prices, folded_counts(quantities, contracts)))

    levels = []
    for total, lots in walk(legs):
        price, saturated = round_price(total, definition.tick_divisor, side)
        levels.append(Level(price, lots, saturated))
    return levels


def book_entry(level):
    if level is None:
        return 0
    return ((level.price & 0xFFFFFFFF) | (level.quantity << 32) | (1 << 56)
            | (int(level.saturated) << 57))


def quote_packet(spread, bid_levels, ask_levels):
    packet = []
    for k in range(BOOK_LEVELS):
        beat = (QUOTE << 124) | (spread << 118) | (k << 116)
        if k < len(bid_levels):
            bid = bid_levels[k]
            beat |= (1 << 115) | (int(bid.saturated) << 113)
            beat |= ((bid.price & 0xFFFFFFFF) << 80) | (bid.quantity << 56)
        if k < len(ask_levels):
            ask = ask_levels[k]
            beat |= (1 << 114) | (int(ask.saturated) << 112)
            beat |= ((ask.price & 0xFFFFFFFF) << 24) | ask.quantity
        packet.append(beat)
    return packet


def decode_quote(beat):
    """Quote beat fields, with prices signed and None for a level that does not exist."""
    bid = ask = None
    if field(beat, 115, 1):
        bid = Level(signed(field(beat, 80, 32), 32), field(beat, 56, 24), bool(field(beat, 113, 1)))
    if field(beat, 114, 1):
        ask = Level(signed(field(beat, 24, 32), 32), field(beat, 0, 24), bool(field(beat, 112, 1)))
    return {"type": field(beat, 124, 4), "spread": field(beat, 118, 6), "level": field(beat, 116, 2),
            "bid": bid, "ask": ask}


def response(target, address, tag, data, error):
    return ((RESPONSE << 124) | (target << 120) | (address << 108) | (tag << 100)
            | (int(error) << 64) | data)


# block

class Seamount:
    """Tables, pending vector and counters of the block, state as after reset and clear."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.ladder = [[[(0, 0)] * LADDER_LEVELS for _ in range(2)] for _ in range(INSTRUMENTS)]
        self.trigger = [0] * (2 * INSTRUMENTS)
        self.staging = [0, 0, 0]
        self.definitions = [[0, 0, 0, 0] for _ in range(SPREADS)]
        self.book = [[[0] * BOOK_LEVELS for _ in range(SPREADS)] for _ in range(2)]
        self.pending = 0
        self.last_dispatched = SPREADS - 1

        self.commits = 0
        self.unpriceable_commits = 0
        self.dropped_beats = 0
        self.bad_accesses = 0
        self.packets_sent = 0

        self.packets = []
        self.quotes = [None] * SPREADS
        self.responses = []

        # Outcomes that the hardware may give differently depending on when spreads are priced.
        self.hazards = []
        self.ever_pending = 0
        self.unsettled = 0

    # update stream

    def apply(self, beat):
        kind = field(beat, 124, 4)
        if kind == BOOK_UPDATE:
            self.apply_book_update(beat)
        elif kind == CONFIG_WRITE:
            self.apply_config_write(field(beat, 120, 4), field(beat, 108, 12), field(beat, 0, 64))
        elif kind == CONFIG_READ:
            self.apply_config_read(field(beat, 120, 4), field(beat, 108, 12), field(beat, 100, 8))
        elif kind == COMMIT:
            self.apply_commit(field(beat, 118, 6))
        else:
            self.dropped_beats = saturating_add(self.dropped_beats, 16)

    def apply_book_update(self, beat):
        instrument = field(beat, 118, 6)
        side = field(beat, 117, 1)
        level = field(beat, 113, 4)
        quantity = field(beat, 32, 24)
        price = signed(field(beat, 0, 32), 32)

        if level >= BOOK_LEVELS:
            self.ladder[instrument][side][level] = (price, quantity)
            return

        triggered = self.trigger[trigger_address(instrument, side)]
        watched = self.spreads_reading(instrument) & self.ever_pending & ~triggered
        before = {spread: self.price_spread(spread) for spread in bits(watched)}
        self.ladder[instrument][side][level] = (price, quantity)
        for spread, result in before.items():
            if self.price_spread(spread) != result:
                self.unsettled |= 1 << spread
        self.set_pending(triggered)

    def apply_config_write(self, target, address, data):
        if target not in WRITABLE or address >= ADDRESS_LIMIT[target]:
            self.bad_accesses = saturating_add(self.bad_accesses, 16)
        elif target == TRIGGER:
            self.trigger[address] = data
        else:
            self.staging[address] = data

    def apply_config_read(self, target, address, tag):
        if target not in ADDRESS_LIMIT or address >= ADDRESS_LIMIT[target]:
            self.bad_accesses = saturating_add(self.bad_accesses, 16)
            self.responses.append(response(target, address, tag, 0, True))
            return
        self.responses.append(response(target, address, tag, self.read(target, address), False))

    def read(self, target, address):
        if target == LADDER:
            price, quantity = self.ladder[address >> 5][field(address, 4, 1)][field(address, 0, 4)]
            return ladder_entry(price, quantity)
        if target == TRIGGER:
            return self.trigger[address]
        if target == STAGING:
            return self.staging[address]
        if target == DEFINITION:
            return self.definitions[address >> 2][address & 3]
        if target == BOOK:
            spread = field(address, 2, 6)
            if self.ever_pending >> spread & 1:
                self.hazards.append(f"read of the implied book of spread {spread} after it was set pending")
            return self.book[address >> 8][spread][address & 3]
        if address == 0:
            return (self.commits | (self.unpriceable_commits << 16) | (self.dropped_beats << 32)
                    | (self.bad_accesses << 48))
        self.hazards.append("read of status register 1")
        return self.packets_sent

    def apply_commit(self, spread):
        words = list(self.staging)
        words.append(word3(words))
        self.definitions[spread] = words
        self.commits = saturating_add(self.commits, 16)
        if not words[3] >> 63:
            self.unpriceable_commits = saturating_add(self.unpriceable_commits, 16)
        self.set_pending(1 << spread)

    def set_pending(self, spreads):
        self.pending |= spreads
        self.ever_pending |= spreads
        self.unsettled &= ~spreads

    def spreads_reading(self, instrument):
        spreads = 0
        for spread in range(SPREADS):
            definition = Definition(self.definitions[spread])
            if definition.priceable and any(leg.instrument == instrument for leg in definition.valid_legs):
                spreads |= 1 << spread
        return spreads

    # engine

    def price_spread(self, spread):
        definition = Definition(self.definitions[spread])
        if not self.definitions[spread][3] >> 63:
            return [], []
        return price_side(definition, self.ladder, BID), price_side(definition, self.ladder, ASK)

    def next_pending(self):
        for offset in range(1, SPREADS + 1):
            spread = (self.last_dispatched + offset) % SPREADS
            if self.pending >> spread & 1:
                return spread
        return None

    def run_engine(self):
        """Price every pending spread in round-robin order until the pending vector is empty."""
        while self.pending:
            spread = self.next_pending()
            self.pending &= ~(1 << spread)
            self.last_dispatched = spread

            bid_levels, ask_levels = self.price_spread(spread)
            for side, levels in ((BID, bid_levels), (ASK, ask_levels)):
                for k in range(BOOK_LEVELS):
                    self.book[side][spread][k] = book_entry(levels[k] if k < len(levels) else None)

            packet = quote_packet(spread, bid_levels, ask_levels)
            self.packets.append(packet)
            self.quotes[spread] = packet
            self.packets_sent = saturating_add(self.packets_sent, 32)

    def settle(self):
        """Run the engine dry and record spreads whose final quote depends on timing."""
        self.run_engine()
        for spread in bits(self.unsettled):
            self.hazards.append(f"spread {spread} changed without being set pending again")
        self.unsettled = 0


def bits(mask):
    return [bit for bit in range(mask.bit_length()) if mask >> bit & 1]


def run_stream(beats, idle_between_beats=True):
    """Apply beats from a cleared block and return (final quote per spread or None, responses, hazards).

    With idle_between_beats the engine runs dry after every beat, which is also the state that the
    implied book and status register 1 read back. Otherwise it runs once at the end of the stream.
    """
    block = Seamount()
    for beat in beats:
        block.apply(beat)
        if idle_between_beats:
            block.run_engine()
    block.settle()
    return block.quotes, block.responses, block.hazards
