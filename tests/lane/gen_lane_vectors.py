#!/usr/bin/env python3
"""Writes cycle-by-cycle pricing lane inputs and the results that the reference model expects."""

import argparse
import collections
import os
import random
import sys

REPO_DIR = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO_DIR, "model"))

from seamount_model import (  # noqa: E402
    ASK, BID, RECIPROCAL_SHIFT, Definition, definition_words, folded_counts, leg, price_side,
    walk,
)

# cycles from a job's last level to its level-0 result
LATENCY = 7

# leading jobs that come every 4 cycles without a break
BACKLOG_JOBS = 256

LEGS = 4
LEVELS = 4
QTY_MAX = (1 << 24) - 1
PRICE_MIN = -(1 << 31)
PRICE_MAX = (1 << 31) - 1

# input word layout, low bit first: (name, width)
JOB_FIELDS = [
    ("job_valid", 1), ("job_spread", 6), ("job_side", 1), ("job_priceable", 1),
    ("job_leg_valid", 4), ("job_leg_sell", 4), ("job_leg_weight", 64),
    ("job_leg_contracts", 64), ("job_tick_divisor", 16), ("job_reciprocal", 51),
]
LEVEL_FIELDS = [("level_valid", 4), ("level_index", 8), ("level_price", 128), ("level_qty", 96)]
RESULT_FIELDS = [
    ("cycle", 32), ("spread", 6), ("side", 1), ("level", 2), ("exists", 1),
    ("saturated", 1), ("price", 32), ("qty", 24),
]


def pack(fields, values):
    word = 0
    low = 0
    for name, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), (name, value)
        word |= value << low
        low += width
    return word, low


def lanes(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


# jobs

def pick_quantity(rng, contracts, style):
    if style == "sublot":
        return rng.randint(1, max(1, contracts - 1))
    if style == "large":
        return rng.choice([QTY_MAX, QTY_MAX - rng.randint(0, 1000), rng.randint(1 << 20, QTY_MAX)])
    roll = rng.random()
    if roll < 0.3:
        return rng.randint(1, 3 * contracts)
    if roll < 0.5:
        return rng.randint(1, max(1, contracts))
    if roll < 0.6:
        return rng.randint(1, QTY_MAX)
    return rng.randint(1, 200)


def pick_price(rng, style):
    if style == "saturate":
        return rng.choice([PRICE_MIN, PRICE_MAX, PRICE_MIN + 1, PRICE_MAX - 1])
    roll = rng.random()
    if roll < 0.1:
        return rng.randint(PRICE_MIN, PRICE_MAX)
    if roll < 0.2:
        return rng.randint(-1000, 1000)
    return rng.randint(2000, 30000)


# Divisors whose reciprocal floor(2^50 / D) loses almost a whole unit, so that large sums
# push the quotient estimate furthest from the floor.
COARSE_DIVISORS = [d for d in range(40000, 65536) if ((1 << RECIPROCAL_SHIFT) % d) / d > 0.97]


def rounding_sum(rng, divisor):
    """A sum near a multiple of the divisor, often close to the 32-bit limits."""
    while True:
        roll = rng.random()
        if roll < 0.3:
            quotient = PRICE_MAX - rng.randint(-2, 3)
        elif roll < 0.6:
            quotient = PRICE_MIN + rng.randint(-2, 3)
        else:
            quotient = rng.randint(PRICE_MIN, PRICE_MAX)
        remainder = rng.choice([0, 0, 1, divisor - 1, divisor - 2, rng.randint(0, divisor - 1)])
        total = quotient * divisor + max(0, remainder)
        high = total // 65535
        if PRICE_MIN <= high <= PRICE_MAX:
            return high, total - 65535 * high


def make_rounding_job(rng):
    """Two buy legs whose sum 65535 x P1 + P2 lands where the rounding is hardest."""
    divisor = rng.choice(COARSE_DIVISORS + [1, 3, 7, 300, 65535, rng.randint(1, 65535)])
    fields = [leg(0, False, 1, 65535), leg(1, False, 1, 1),
              leg(2, False, 0, rng.randint(0, 65535), valid=False),
              leg(3, False, 0, rng.randint(0, 65535), valid=False)]
    definition = Definition(definition_words(fields, 1, divisor))
    high_leg = []
    low_leg = []
    for _ in range(LEVELS):
        high, low = rounding_sum(rng, divisor)
        high_leg.append((high, 1))
        low_leg.append((low, 1))
    idle = [(rng.randint(PRICE_MIN, PRICE_MAX), rng.randint(0, QTY_MAX)) for _ in range(LEVELS)]
    ladder = [[high_leg, high_leg], [low_leg, low_leg], [idle, idle], [idle, idle]]
    return definition, ladder


def make_job(rng, style):
    """Definition, ladder of the four leg instruments and side of one job."""
    if style == "rounding":
        return make_rounding_job(rng)
    if style == "crack":
        legs = [(True, 0, 3, 300), (False, 1, 2, 84), (False, 2, 1, 42), None]
        lot_multiple = rng.choice([1, 1, 2, 5])
        divisor = 300
    else:
        count = rng.choice([1, 2, 2, 3, 3, 4, 4, 4])
        slots = sorted(rng.sample(range(LEGS), count))
        legs = [None] * LEGS
        for slot in slots:
            ratio = rng.choice([1, 1, 2, 3, 5, rng.randint(1, 255)])
            if style == "saturate":
                weight = rng.choice([65535, 65534, 40000])
            else:
                weight = rng.choice([0, 1, 42, 84, 100, 300, rng.randint(0, 65535)])
            legs[slot] = (rng.random() < 0.5, slot, ratio, weight)
        lot_multiple = rng.choice([1, 1, 1, 2, 10, rng.randint(1, 255)])
        if style == "saturate":
            divisor = rng.choice([1, 1, 2, 3])
        else:
            divisor = rng.choice([1, 2, 7, 100, 300, 1000, rng.randint(1, 65535), 65535])

    if style == "unpriceable":
        fault = rng.choice(["divisor", "multiple", "ratio", "no_legs"])
        if fault == "divisor":
            divisor = 0
        elif fault == "multiple":
            lot_multiple = 0
        elif fault == "ratio":
            slot = rng.choice([j for j in range(LEGS) if legs[j]])
            sell, instrument, _, weight = legs[slot]
            legs[slot] = (sell, instrument, 0, weight)
        else:
            legs = [None] * LEGS

    fields = []
    for slot in range(LEGS):
        if legs[slot] is None:
            fields.append(leg(slot, False, rng.randint(0, 255), rng.randint(0, 65535), valid=False))
        else:
            sell, instrument, ratio, weight = legs[slot]
            fields.append(leg(slot, sell, ratio, weight))
    definition = Definition(definition_words(fields, lot_multiple, divisor))

    # ladder[instrument][side][level] = (price, quantity), one instrument per slot
    ladder = []
    for slot in range(LEGS):
        ratio = definition.legs[slot].ratio
        contracts = max(1, ratio * lot_multiple)
        sides = []
        for _ in range(2):
            levels = []
            level_style = style
            if style in ("random", "crack") and rng.random() < 0.15:
                level_style = "sublot"
            for _ in range(LEVELS):
                quantity = pick_quantity(rng, contracts, level_style)
                if rng.random() < (0.25 if style == "empty" else 0.03):
                    quantity = 0
                levels.append((pick_price(rng, style), quantity))
            if style == "late":
                # levels 0 to 2 add no lot, level 3 completes the first lot
                small = [rng.randint(1, max(1, contracts // 4)) for _ in range(3)]
                if contracts >= 4 and sum(small) < contracts:
                    levels[0:3] = [(levels[i][0], small[i]) for i in range(3)]
                    levels[3] = (levels[3][0], contracts - sum(small) + rng.randint(0, contracts))
            sides.append(levels)
        ladder.append(sides)
    return definition, ladder


def job_inputs(rng, definition, side, spread):
    contracts = []
    weights = []
    for slot in range(LEGS):
        leg_field = definition.legs[slot]
        if leg_field.valid:
            contracts.append(leg_field.ratio * definition.lot_multiple)
            weights.append(leg_field.weight)
        else:
            contracts.append(rng.randint(0, 65535))
            weights.append(rng.randint(0, 65535))
    divisor = definition.tick_divisor
    reciprocal = (1 << RECIPROCAL_SHIFT) // divisor if divisor else 0
    return {
        "job_valid": 1,
        "job_spread": spread,
        "job_side": side,
        "job_priceable": int(definition.priceable),
        "job_leg_valid": sum(int(definition.legs[j].valid) << j for j in range(LEGS)),
        "job_leg_sell": sum(int(definition.legs[j].sell) << j for j in range(LEGS)),
        "job_leg_weight": lanes(weights, 16),
        "job_leg_contracts": lanes(contracts, 16),
        "job_tick_divisor": divisor,
        "job_reciprocal": reciprocal,
    }


def arrival_times(rng, valid_slots, start, timing):
    """Cycle of each level of each valid leg, in order and at most one per slot and cycle."""
    times = {}
    if timing == "back_to_back":
        for slot in valid_slots:
            times[slot] = [start + level for level in range(LEVELS)]
    elif timing == "rounds":
        # legs sharing a bank group are fetched in later rounds of 4 cycles
        rounds = {}
        order = list(valid_slots)
        rng.shuffle(order)
        round_count = rng.randint(1, len(order))
        for index, slot in enumerate(order):
            rounds[slot] = index % round_count
        for slot in valid_slots:
            base = start + 4 * rounds[slot]
            times[slot] = [base + level for level in range(LEVELS)]
    else:
        first = start + rng.choice([0, 0, 1, 2, 5])
        for slot in valid_slots:
            cycle = first + rng.choice([0, 0, 1])
            levels = []
            for _ in range(LEVELS):
                levels.append(cycle)
                cycle += 1 + rng.choice([0, 0, 0, 1, 2, 4])
            times[slot] = levels
    return times


def leg_inputs(definition, ladder, side):
    """Signed weight, prices and folded counts of each valid leg, as the reference model forms them."""
    legs = []
    for leg_field in definition.valid_legs:
        entries = ladder[leg_field.instrument][side ^ int(leg_field.sell)]
        term = -leg_field.weight if leg_field.sell else leg_field.weight
        contracts = leg_field.ratio * definition.lot_multiple
        legs.append((term, [price for price, _ in entries],
                     folded_counts([quantity for _, quantity in entries], contracts)))
    return legs


def estimate_error(total, divisor):
    """How far the lane's reciprocal product, low part on a shortened sum, lands from the floor."""
    reciprocal = (1 << RECIPROCAL_SHIFT) // divisor
    upper = total * (reciprocal >> 25) << 25
    lower = (total >> 23) * (reciprocal & ((1 << 25) - 1)) << 23
    scaled = upper + lower
    return (scaled >> RECIPROCAL_SHIFT) - total // divisor


def tally(coverage, definition, ladder, side):
    if not definition.priceable:
        coverage["jobs without levels"] += 1
        return
    legs = leg_inputs(definition, ladder, side)
    for _, _, counts in legs:
        if len(counts) == 4 and counts[:3] == [0, 0, 0] and counts[3] > 0:
            coverage["legs starting at level 3"] += 1
        if any(count == 0 for count in counts):
            coverage["legs with a skipped level"] += 1
        if len(counts) < 4:
            coverage["legs ended by an empty level"] += 1
    for total, _ in walk(legs):
        error = estimate_error(total, definition.tick_divisor)
        coverage[f"estimates {error:+d} from the floor"] += 1
        exact = total % definition.tick_divisor == 0
        coverage[f"{'ask' if side else 'bid'} sums {'on' if exact else 'off'} a tick"] += 1


def build(seed, job_count):
    rng = random.Random(seed)
    stimulus = {}
    expected = []
    cycle = 0
    previous_end = None
    previous_start = None
    previous = None
    coverage = collections.Counter()
    run_length = 0

    styles = ["random"] * 8 + ["crack"] * 3 + ["sublot", "late", "late", "empty", "empty",
                                                 "saturate", "large", "unpriceable",
                                                 "rounding", "rounding"]
    for index in range(job_count):
        # the ask side of the previous spread, as one lane pricing both sides does
        if previous is not None and previous[2] == BID and rng.random() < 0.35:
            definition, ladder, side, spread = previous[0], previous[1], ASK, previous[3]
        else:
            definition, ladder = make_job(rng, rng.choice(styles))
            side = rng.choice([BID, ASK])
            spread = rng.randint(0, 63)
        previous = (definition, ladder, side, spread)

        # pulse no earlier than the cycle after the previous job's last level, nor within 4
        # cycles of the previous pulse
        start = cycle
        if previous_end is not None:
            start = max(start, previous_end + 1, previous_start + 4)
        # the first jobs run back to back, one every 4 cycles, as under a backlog
        backlog = index < BACKLOG_JOBS
        if not backlog:
            start += rng.choice([0] * 10 + [1, 2, 3, 7])

        if previous_start is not None and start == previous_start + 4:
            coverage["pulses 4 cycles after the previous"] += 1
            run_length += 1
            coverage["longest run of pulses 4 cycles apart"] = max(
                coverage["longest run of pulses 4 cycles apart"], run_length)
        else:
            run_length = 0
        if previous_end is not None and start == previous_end + 1:
            coverage["pulses in the cycle after the previous last level"] += 1
        tally(coverage, definition, ladder, side)

        inputs = job_inputs(rng, definition, side, spread)
        stimulus.setdefault(start, {}).update(inputs)

        valid_slots = [j for j in range(LEGS) if definition.legs[j].valid]
        has_levels = definition.priceable and valid_slots
        if has_levels:
            timing = "back_to_back"
            if not backlog:
                timing = rng.choice(["back_to_back"] * 3 + ["rounds", "gaps", "gaps"])
            times = arrival_times(rng, valid_slots, start, timing)
            coverage[f"level timing {timing}"] += 1
            if min(times[slot][0] for slot in valid_slots) == start:
                coverage["levels starting with the pulse"] += 1
            for slot in valid_slots:
                reads = side ^ int(definition.legs[slot].sell)
                for level in range(LEVELS):
                    price, quantity = ladder[slot][reads][level]
                    entry = stimulus.setdefault(times[slot][level], {})
                    entry.setdefault("levels", {})[slot] = (level, price, quantity)
            end = max(times[slot][LEVELS - 1] for slot in valid_slots)
        else:
            end = start + 3

        levels = price_side(definition, ladder, side)
        for k in range(LEVELS):
            result = {"cycle": end + LATENCY + k, "spread": spread, "side": side, "level": k}
            if k < len(levels):
                result.update({
                    "exists": 1,
                    "saturated": int(levels[k].saturated),
                    "price": levels[k].price & 0xFFFFFFFF,
                    "qty": levels[k].quantity,
                })
            expected.append(result)

        previous_end = end
        previous_start = start
        cycle = start + 1

    last = max(result["cycle"] for result in expected) + 4
    lines = []
    for now in range(last + 1):
        entry = stimulus.get(now, {})
        # inputs that are not valid carry noise, which the lane must ignore
        values = {name: rng.getrandbits(width) for name, width in JOB_FIELDS + LEVEL_FIELDS}
        values["job_valid"] = 0
        values["level_valid"] = 0
        for name, _ in JOB_FIELDS:
            if name in entry:
                values[name] = entry[name]
        prices = [rng.getrandbits(32) for _ in range(LEGS)]
        quantities = [rng.getrandbits(24) for _ in range(LEGS)]
        indexes = [rng.getrandbits(2) for _ in range(LEGS)]
        for slot, (level, price, quantity) in entry.get("levels", {}).items():
            values["level_valid"] |= 1 << slot
            indexes[slot] = level
            prices[slot] = price & 0xFFFFFFFF
            quantities[slot] = quantity
        values["level_index"] = lanes(indexes, 2)
        values["level_price"] = lanes(prices, 32)
        values["level_qty"] = lanes(quantities, 24)
        word, _ = pack(JOB_FIELDS + LEVEL_FIELDS, values)
        lines.append(word)

    results = [pack(RESULT_FIELDS, result)[0] for result in expected]
    return lines, results, expected, coverage


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=2000)
    parser.add_argument("--out", required=True, help="folder for stimulus.hex and expected.hex")
    args = parser.parse_args()

    lines, results, expected, coverage = build(args.seed, args.jobs)
    os.makedirs(args.out, exist_ok=True)
    stimulus_width = sum(width for _, width in JOB_FIELDS + LEVEL_FIELDS)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as out:
        for word in lines:
            out.write(f"{word:0{stimulus_width // 4}x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as out:
        for word in results:
            out.write(f"{word:032x}\n")
    with open(os.path.join(args.out, "counts.txt"), "w") as out:
        out.write(f"{len(lines)} {len(results)}\n")

    exists = sum(result.get("exists", 0) for result in expected)
    saturated = sum(result.get("saturated", 0) for result in expected)
    print(f"{args.jobs} jobs, {len(lines)} cycles, {len(results)} results, "
          f"{exists} implied levels, {saturated} saturated")
    for name in sorted(coverage):
        print(f"  {coverage[name]:7d} {name}")


if __name__ == "__main__":
    main()
