#!/usr/bin/env python3
"""Bit-exact reference model of the Whiting-MIR registration engine."""

import argparse
import math
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

TILE_SIZE = 64
WINDOW_SIZE = 72
WINDOW_MARGIN = 4
PIXELS = TILE_SIZE * TILE_SIZE
TILE_BEATS = TILE_SIZE * TILE_SIZE // 8
WINDOW_BEATS = WINDOW_SIZE * WINDOW_SIZE // 8
SHIFT_LIMIT = 48
LARGEST_STEP = 16
BINS = 1024
REFERENCE_BINS = 32
SCORE_BITS = 28

# Trial directions in trial order
TRIAL_DIRECTIONS = (
    (+1, 0),
    (-1, 0),
    (0, -1),
    (0, +1),
    (+1, -1),
    (-1, +1),
    (+1, +1),
    (-1, -1),
)
TRIAL_NAMES = (
    "east",
    "west",
    "north",
    "south",
    "north-east",
    "south-west",
    "south-east",
    "north-west",
)

# Reason bits
REASON_MOVED = 1 << 0
REASON_HALVED = 1 << 1
REASON_MIN_STEP = 1 << 2
REASON_LIMIT = 1 << 3
REASON_ADJUSTED = 1 << 4
REASON_CLAMPED = 1 << 5
REASON_ABORT = 1 << 6

LOG2_MANTISSA = tuple(round(4096 * math.log2(1 + m / 64)) for m in range(64))


# Entropy arithmetic

def log2_fixed(count):
    """log2 of a count with 12 fraction bits, as the entropy unit forms it."""
    if count <= 0:
        return 0
    exponent = count.bit_length() - 1
    mantissa = (64 * count >> exponent) - 64
    return 4096 * exponent + LOG2_MANTISSA[mantissa]


def entropy_term(count):
    return count * log2_fixed(count) if count > 0 else 0


TERM_TABLE = np.array([entropy_term(n) for n in range(PIXELS + 1)], dtype=np.int64)


def score(joint, marginal):
    joint = np.asarray(joint)
    marginal = np.asarray(marginal)
    if joint.min() < 0 or joint.max() > PIXELS or marginal.min() < 0 or marginal.max() > PIXELS:
        raise ValueError("histogram count outside 0 to 4096")
    value = int(TERM_TABLE[joint].sum()) - int(TERM_TABLE[marginal].sum())
    if not -(1 << (SCORE_BITS - 1)) <= value < (1 << (SCORE_BITS - 1)):
        raise ArithmeticError(f"score {value} does not fit the 28-bit field")
    return value


# Configuration at start

@dataclass(frozen=True)
class Config:
    shift_x: int
    shift_y: int
    step: int
    min_step: int
    iter_limit: int
    adjusted: bool


def round_to_power_of_two(value):
    if value <= 0:
        return 1
    return min(LARGEST_STEP, 1 << (value.bit_length() - 1))


def clamp_shift(value):
    return max(-SHIFT_LIMIT, min(SHIFT_LIMIT, value))


def round_toward_zero(value, step):
    magnitude = abs(value) // step * step
    return magnitude if value >= 0 else -magnitude


def _check_range(name, value, low, high):
    if not isinstance(value, (int, np.integer)) or not low <= value <= high:
        raise ValueError(f"{name} must be an integer from {low} to {high}, got {value!r}")
    return int(value)


def apply_config(shift_x, shift_y, step, min_step, iter_limit):
    """Apply the start rules to raw register values."""
    raw = (
        _check_range("shift_x", shift_x, -128, 127),
        _check_range("shift_y", shift_y, -128, 127),
        _check_range("step", step, 0, 31),
        _check_range("min_step", min_step, 0, 31),
        _check_range("iter_limit", iter_limit, 0, 255),
    )
    new_step = round_to_power_of_two(raw[2])
    new_min_step = round_to_power_of_two(raw[3])
    if new_min_step > new_step:
        new_min_step = new_step
    new_x = round_toward_zero(clamp_shift(raw[0]), new_step)
    new_y = round_toward_zero(clamp_shift(raw[1]), new_step)
    new_limit = max(1, raw[4])
    values = (new_x, new_y, new_step, new_min_step, new_limit)
    return Config(*values, adjusted=values != raw)


# Geometry and interpolation

def center_of(shift):
    return (shift + 8) // 16


def trial_positions(shift_x, shift_y, step):
    """Trial shifts in trial order and whether clamping changed each one."""
    positions = []
    clamped = []
    for direction_x, direction_y in TRIAL_DIRECTIONS:
        raw_x = shift_x + direction_x * step
        raw_y = shift_y + direction_y * step
        position = (clamp_shift(raw_x), clamp_shift(raw_y))
        positions.append(position)
        clamped.append(position != (raw_x, raw_y))
    return positions, clamped


def interpolation_axis(offset):
    """Base and fraction of one axis for an offset from the center."""
    if not -16 <= offset <= 16:
        raise ValueError(f"offset {offset} outside -16 to +16")
    base = -1 if offset <= 0 else 0
    return base, offset - 16 * base


def neighborhood(window, center, x, y):
    """The nine neighbors of tile pixel (x, y), indexed 3 (dy + 1) + (dx + 1)."""
    center_x, center_y = center
    row = y + WINDOW_MARGIN + center_y
    column = x + WINDOW_MARGIN + center_x
    return [int(window[row + dy][column + dx]) for dy in (-1, 0, 1) for dx in (-1, 0, 1)]


def broadcast_word(tile, window, center, x, y):
    word = int(tile[y][x])
    for k, value in enumerate(neighborhood(window, center, x, y)):
        word |= value << (8 * k + 8)
    return word


def interpolate_neighbors(neighbors, offset):
    """Interpolation sum (0 to 65,280) of one trial from a 3x3 neighborhood."""
    base_x, fraction_x = interpolation_axis(offset[0])
    base_y, fraction_y = interpolation_axis(offset[1])

    def pick(i, j):
        return neighbors[3 * (base_y + j + 1) + (base_x + i + 1)]

    top = (16 - fraction_x) * pick(0, 0) + fraction_x * pick(1, 0)
    bottom = (16 - fraction_x) * pick(0, 1) + fraction_x * pick(1, 1)
    return (16 - fraction_y) * top + fraction_y * bottom


def interpolation_sums(window, center, offset):
    """Interpolation sums of one trial for every tile pixel, [y][x]."""
    base_x, fraction_x = interpolation_axis(offset[0])
    base_y, fraction_y = interpolation_axis(offset[1])
    row = WINDOW_MARGIN + center[1] + base_y
    column = WINDOW_MARGIN + center[0] + base_x
    if row < 0 or column < 0 or row + TILE_SIZE + 1 > WINDOW_SIZE or column + TILE_SIZE + 1 > WINDOW_SIZE:
        raise ValueError(f"support of center {center} offset {offset} leaves the window")
    pixels = window.astype(np.int64)
    p00 = pixels[row:row + TILE_SIZE, column:column + TILE_SIZE]
    p10 = pixels[row:row + TILE_SIZE, column + 1:column + 1 + TILE_SIZE]
    p01 = pixels[row + 1:row + 1 + TILE_SIZE, column:column + TILE_SIZE]
    p11 = pixels[row + 1:row + 1 + TILE_SIZE, column + 1:column + 1 + TILE_SIZE]
    top = (16 - fraction_x) * p00 + fraction_x * p10
    bottom = (16 - fraction_x) * p01 + fraction_x * p11
    return (16 - fraction_y) * top + fraction_y * bottom


def trial_bins(tile, window, center, offset):
    """Joint bin 32 sem5 + ref5 of every tile pixel for one trial, [y][x]."""
    reference = interpolation_sums(window, center, offset) >> 11
    sem = tile.astype(np.int64) >> 3
    return 32 * sem + reference


def histograms(tile, window, center, offset):
    """Joint histogram (1,024 counts) and reference marginal (32 counts)."""
    bins = trial_bins(tile, window, center, offset).ravel()
    joint = np.bincount(bins, minlength=BINS)
    marginal = np.bincount(bins & (REFERENCE_BINS - 1), minlength=REFERENCE_BINS)
    return joint, marginal


def readout_items(joint, marginal):
    """The 1,056 items of one trial in readout order."""
    return [int(n) for n in joint] + [int(n) for n in marginal]


def lane_offset_word(offset):
    """cfg_trial value of a lane: dx in bits 5:0, dy in 11:6."""
    return (offset[0] & 0x3F) | (offset[1] & 0x3F) << 6


# Result word

def pack_result(best_score, shift_x, shift_y, step, iteration, final, reason):
    word = best_score & ((1 << SCORE_BITS) - 1)
    word |= (shift_x & 0x7F) << 28
    word |= (shift_y & 0x7F) << 35
    word |= (step & 0x1F) << 42
    word |= (iteration & 0xFF) << 47
    word |= int(bool(final)) << 55
    word |= (reason & 0xFF) << 56
    return word


def _signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def unpack_result(word):
    return {
        "score": _signed(word & ((1 << SCORE_BITS) - 1), SCORE_BITS),
        "shift_x": _signed(word >> 28 & 0x7F, 7),
        "shift_y": _signed(word >> 35 & 0x7F, 7),
        "step": word >> 42 & 0x1F,
        "iteration": word >> 47 & 0xFF,
        "final": bool(word >> 55 & 1),
        "reason": word >> 56 & 0xFF,
    }


# Search

@dataclass
class IterationRecord:
    iteration: int
    shift: tuple
    step: int
    center: tuple
    trials: list
    offsets: list
    clamped: list
    scores: list
    best: int
    decision: str
    shift_after: tuple
    step_after: int
    final: bool
    reason: int
    word: int
    joint: np.ndarray
    marginal: np.ndarray


def _check_image(image, size, name):
    image = np.asarray(image)
    if image.shape != (size, size):
        raise ValueError(f"{name} must be {size}x{size}, got {image.shape}")
    if image.min() < 0 or image.max() > 255:
        raise ValueError(f"{name} pixels must be 0 to 255")
    return image.astype(np.uint8)


def best_trial(scores):
    """Largest score, lowest trial number on a tie."""
    best = 0
    for trial in range(1, len(scores)):
        if scores[trial] > scores[best]:
            best = trial
    return best


def registration(tile, window, shift_x, shift_y, step, min_step, iter_limit, abort_iteration=None):
    """Run one registration from raw register values; one record an iteration.

    From release 2.1 an abort makes the decision of abort_iteration the last.
    An abort_iteration beyond the run's own end changes nothing, as an abort
    that comes after the final decision is dropped.
    """
    tile = _check_image(tile, TILE_SIZE, "tile")
    window = _check_image(window, WINDOW_SIZE, "window")
    config = apply_config(shift_x, shift_y, step, min_step, iter_limit)
    if abort_iteration is not None:
        abort_iteration = _check_range("abort_iteration", abort_iteration, 1, 255)

    current_x, current_y, current_step = config.shift_x, config.shift_y, config.step
    current_score = None
    records = []
    for iteration in range(1, config.iter_limit + 1):
        center = (center_of(current_x), center_of(current_y))
        trials, clamped = trial_positions(current_x, current_y, current_step)
        offsets = [(tx - 16 * center[0], ty - 16 * center[1]) for tx, ty in trials]

        joint = np.zeros((len(trials), BINS), dtype=np.int64)
        marginal = np.zeros((len(trials), REFERENCE_BINS), dtype=np.int64)
        scores = []
        for trial, offset in enumerate(offsets):
            joint[trial], marginal[trial] = histograms(tile, window, center, offset)
            scores.append(score(joint[trial], marginal[trial]))
        best = best_trial(scores)

        # Decision
        reason = 0
        final = False
        next_x, next_y, next_step = current_x, current_y, current_step
        if iteration == 1 or scores[best] > current_score:
            next_x, next_y = trials[best]
            current_score = scores[best]
            reason |= REASON_MOVED
            decision = "move"
        elif current_step // 2 < config.min_step:
            reason |= REASON_MIN_STEP
            final = True
            decision = "end at minimum step"
        else:
            next_step = current_step // 2
            reason |= REASON_HALVED
            decision = "halve step"
        if not final and iteration == config.iter_limit:
            reason |= REASON_LIMIT
            final = True
            decision += ", end at limit"
        if config.adjusted:
            reason |= REASON_ADJUSTED
        if any(clamped):
            reason |= REASON_CLAMPED
        if iteration == abort_iteration:
            reason |= REASON_ABORT
            final = True
            decision += ", end by abort"

        word = pack_result(scores[best], next_x, next_y, next_step, iteration, final, reason)
        records.append(IterationRecord(
            iteration=iteration,
            shift=(current_x, current_y),
            step=current_step,
            center=center,
            trials=trials,
            offsets=offsets,
            clamped=clamped,
            scores=scores,
            best=best,
            decision=decision,
            shift_after=(next_x, next_y),
            step_after=next_step,
            final=final,
            reason=reason,
            word=word,
            joint=joint,
            marginal=marginal,
        ))
        current_x, current_y, current_step = next_x, next_y, next_step
        if final:
            break
    return records


# Stream packing

def _pack(image, size):
    image = np.asarray(image, dtype=np.uint64)
    if image.shape != (size, size):
        raise ValueError(f"image must be {size}x{size}, got {image.shape}")
    beats = []
    for row in range(size):
        for first in range(0, size, 8):
            beat = 0
            for k in range(8):
                beat |= int(image[row][first + k]) << (8 * k)
            beats.append(beat)
    return beats


def _unpack(beats, size):
    if len(beats) != size * size // 8:
        raise ValueError(f"expected {size * size // 8} beats, got {len(beats)}")
    image = np.zeros((size, size), dtype=np.uint8)
    for index, beat in enumerate(beats):
        row, first = divmod(8 * index, size)
        for k in range(8):
            image[row][first + k] = beat >> (8 * k) & 0xFF
    return image


def pack_tile(tile):
    return _pack(tile, TILE_SIZE)


def pack_window(window):
    return _pack(window, WINDOW_SIZE)


def unpack_tile(beats):
    return _unpack(beats, TILE_SIZE)


def unpack_window(beats):
    return _unpack(beats, WINDOW_SIZE)


def tile_memory_address(x, y):
    return 8 * y + x // 8


def window_memory_address(row, column):
    """(memory, word) of a window pixel."""
    return row % 3, 9 * (row // 3) + column // 8


# Register values

def shift_register(shift_x, shift_y):
    return (shift_y & 0xFF) << 8 | (shift_x & 0xFF)


def step_register(step, min_step):
    return (min_step & 0x1F) << 8 | (step & 0x1F)


def decode_registers(shift, step, iteration):
    """Raw registration arguments from SHIFT, STEP and ITER values."""
    return {
        "shift_x": _signed(shift & 0xFF, 8),
        "shift_y": _signed(shift >> 8 & 0xFF, 8),
        "step": step & 0x1F,
        "min_step": step >> 8 & 0x1F,
        "iter_limit": iteration & 0xFF,
    }


# Case files

def read_hex(path, digits):
    values = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, got {text!r}")
        values.append(int(text, 16))
    return values


def write_hex(path, values, digits, header):
    lines = [f"// {header}"] + [f"{value:0{digits}x}" for value in values]
    Path(path).write_text("\n".join(lines) + "\n")


def read_case(folder):
    folder = Path(folder)
    tile = unpack_tile(read_hex(folder / "tile.hex", 16))
    window = unpack_window(read_hex(folder / "window.hex", 16))
    config = read_hex(folder / "config.hex", 8)
    if len(config) != 5:
        raise ValueError(f"{folder / 'config.hex'}: expected 5 values, got {len(config)}")
    expected = None
    if (folder / "expected.hex").exists():
        values = read_hex(folder / "expected.hex", 16)
        if not values or values[0] != len(values) - 1:
            raise ValueError(f"{folder / 'expected.hex'}: count does not match the words")
        expected = values[1:]
    return tile, window, decode_registers(*config[:3]), expected


def read_abort_words(folder):
    """Words of abort.hex, where word k ends a run whose abort makes decision k the last."""
    path = Path(folder) / "abort.hex"
    if not path.exists():
        return None
    values = read_hex(path, 16)
    if not values or values[0] != len(values) - 1:
        raise ValueError(f"{path}: count does not match the words")
    return values[1:]


def abort_words(tile, window, arguments, count):
    """The last word of the run for an abort at each iteration from 1 to count."""
    return [registration(tile, window, **arguments, abort_iteration=k)[-1].word for k in range(1, count + 1)]


def describe(record):
    lines = [
        f"iteration {record.iteration}: shift {record.shift} step {record.step} "
        f"center {record.center}"
    ]
    for trial in range(len(record.trials)):
        marks = " clamped" if record.clamped[trial] else ""
        marks += " best" if trial == record.best else ""
        lines.append(
            f"  trial {trial} {TRIAL_NAMES[trial]:<10} at {record.trials[trial]} "
            f"offset {record.offsets[trial]} score {record.scores[trial]}{marks}"
        )
    lines.append(
        f"  {record.decision}: shift {record.shift_after} step {record.step_after} "
        f"reason {record.reason:02x} word {record.word:016x}"
    )
    return "\n".join(lines)


def run_case(folder, trace=False, out=sys.stdout):
    tile, window, arguments, expected = read_case(folder)
    records = registration(tile, window, **arguments)
    words = [record.word for record in records]
    print(f"case {folder}: {arguments}", file=out)
    for record in records:
        if trace:
            print(describe(record), file=out)
        else:
            print(f"{record.word:016x}", file=out)
    if expected is None:
        print(f"case {folder}: no expected.hex", file=out)
        return False
    passed = _compare(folder, "", words, expected, out)
    stored_abort = read_abort_words(folder)
    if stored_abort is not None:
        words = abort_words(tile, window, arguments, len(records))
        passed &= _compare(folder, "abort ", words, stored_abort, out)
    return passed


def _compare(folder, kind, words, stored, out):
    if words == stored:
        print(f"case {folder}: {len(words)} {kind}words match", file=out)
        return True
    print(f"case {folder}: {kind.upper()}MISMATCH", file=out)
    for index in range(max(len(words), len(stored))):
        model = f"{words[index]:016x}" if index < len(words) else "-"
        kept = f"{stored[index]:016x}" if index < len(stored) else "-"
        flag = "" if model == kept else "  <-"
        print(f"  word {index}: model {model} {kind or 'expected '}{kept}{flag}", file=out)
    return False


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run testbench cases through the reference model.")
    parser.add_argument("--case", nargs="+", required=True, help="case folder(s)")
    parser.add_argument("--trace", action="store_true", help="print every iteration")
    arguments = parser.parse_args(argv)
    passed = True
    for folder in arguments.case:
        try:
            passed &= run_case(folder, arguments.trace)
        except (OSError, ValueError) as error:
            print(f"case {folder}: {error}", file=sys.stderr)
            passed = False
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
