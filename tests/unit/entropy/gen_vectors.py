#!/usr/bin/env python3
"""Write the expected values and histogram items for tb_entropy."""

import argparse
import math
import pathlib
import random

TRIALS = 8
JOINT_BINS = 1024
MARGINAL_BINS = 32
ITEMS = JOINT_BINS + MARGINAL_BINS
PIXELS = 4096
SETS = 6
ACCUMULATOR_BITS = 30
SCORE_BITS = 28


def log2_fixed(n):
    """log2 n with 12 fraction bits as the hardware forms it; 0 for n = 0."""
    if n == 0:
        return 0
    exponent = n.bit_length() - 1
    mantissa = (n * 64 >> exponent) - 64
    return exponent * 4096 + round(4096 * math.log2(1 + mantissa / 64))


def term(n):
    return n * log2_fixed(n)


def items_from_pixels(pairs):
    """Joint bins {sem5, ref5} of (sem5, ref5) pixel pairs, then the marginal."""
    joint = [0] * JOINT_BINS
    for sem, ref in pairs:
        joint[sem * MARGINAL_BINS + ref] += 1
    return items_from_joint(joint)


def items_from_joint(joint):
    """Append the reference marginal: the sum of each ref5 column."""
    marginal = [sum(joint[sem * MARGINAL_BINS + ref] for sem in range(32)) for ref in range(32)]
    return joint + marginal


def correlated(rng, noise):
    pairs = []
    for _ in range(PIXELS):
        sem = min(31, int(rng.betavariate(2, 3) * 32))
        ref = min(31, max(0, sem + round(rng.gauss(0, noise))))
        pairs.append((sem, ref))
    return items_from_pixels(pairs)


def sparse(rng):
    bins = rng.sample(range(JOINT_BINS), rng.randint(1, 40))
    joint = [0] * JOINT_BINS
    for _ in range(PIXELS):
        joint[rng.choice(bins)] += 1
    return items_from_joint(joint)


def few_large(rng, trial):
    """A few large counts; odd trials put them in one column, so a marginal bin holds 4096."""
    splits = [
        [4096],
        [4095, 1],
        [2048, 2047, 1],
        [3000, 1000, 96],
        [2048, 2048],
        [1024, 1024, 1024, 1023, 1],
        [4094, 2],
        [1, 1, 1, 4093],
    ]
    joint = [0] * JOINT_BINS
    if trial % 2:
        column = rng.randrange(MARGINAL_BINS)
        bins = [sem * MARGINAL_BINS + column for sem in rng.sample(range(32), len(splits[trial]))]
    else:
        bins = rng.sample(range(JOINT_BINS), len(splits[trial]))
    for position, count in zip(bins, splits[trial]):
        joint[position] = count
    return items_from_joint(joint)


def make_sets(rng):
    sets = []
    sets.append([correlated(rng, 0.5 + 1.5 * trial) for trial in range(TRIALS)])
    sets.append([items_from_joint([PIXELS if b == 37 * trial + 5 else 0 for b in range(JOINT_BINS)])
                 for trial in range(TRIALS)])
    sets.append([items_from_joint([4] * JOINT_BINS) for _ in range(TRIALS)])
    sets.append([few_large(rng, trial) for trial in range(TRIALS)])
    sets.append([sparse(rng) for _ in range(TRIALS)])
    sets.append([correlated(rng, 8.0) if trial % 2 else sparse(rng) for trial in range(TRIALS)])
    return sets


def score(items):
    accumulator = 0
    limit = 1 << (ACCUMULATOR_BITS - 1)
    for index, count in enumerate(items):
        accumulator += term(count) if index < JOINT_BINS else -term(count)
        if not -limit <= accumulator < limit:
            raise ValueError("accumulator out of range")
    return accumulator


def check_set(trials):
    for items in trials:
        if len(items) != ITEMS:
            raise ValueError("wrong item count")
        if sum(items[:JOINT_BINS]) != PIXELS or sum(items[JOINT_BINS:]) != PIXELS:
            raise ValueError("histogram does not hold 4096 pixels")


def write_hex(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", type=pathlib.Path, help="folder for the .hex files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="change one expected score, to see the testbench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    sets = make_sets(rng)
    for trials in sets:
        check_set(trials)

    scores = [score(items) for trials in sets for items in trials]
    if args.corrupt:
        scores[3] += 1
    mask = (1 << SCORE_BITS) - 1
    if any(not -(1 << (SCORE_BITS - 1)) <= value <= 0 for value in scores) and not args.corrupt:
        raise ValueError("score outside the 28-bit range or above 0")

    args.out.mkdir(parents=True, exist_ok=True)
    write_hex(args.out / "log2n.hex", [log2_fixed(n) for n in range(PIXELS + 1)], 4)
    write_hex(args.out / "term.hex", [term(n) for n in range(PIXELS + 1)], 8)
    write_hex(args.out / "items.hex", [count for trials in sets for items in trials for count in items], 4)
    write_hex(args.out / "score.hex", [value & mask for value in scores] + [SETS], 7)

    print(f"{SETS} sets, scores from {min(scores)} to {max(scores)}, "
          f"largest term {max(term(n) for n in range(PIXELS + 1))}")


if __name__ == "__main__":
    main()
