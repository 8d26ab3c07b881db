#!/usr/bin/env python3
"""Write the testbench cases under tests/cases from the reference model."""

import argparse
import filecmp
import sys
import tempfile
from dataclasses import dataclass
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import mir_model as model  # noqa: E402

COMMAND = "python3 scripts/gen_cases.py"
MASK64 = (1 << 64) - 1


class SplitMix:
    """splitmix64 generator.

    We use it instead of numpy's generators because their streams may change
    between releases, and the committed cases must regenerate exactly.
    """

    def __init__(self, seed):
        self.state = seed & MASK64

    def next64(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & MASK64
        return value ^ (value >> 31)

    def integers(self, low, high, shape):
        """Integers from low to high inclusive."""
        span = high - low + 1
        count = int(np.prod(shape))
        values = [low + self.next64() % span for _ in range(count)]
        return np.array(values, dtype=np.int64).reshape(shape)


# Scene texture

def lattice(random, spacing, size):
    """Random lattice over size pixels, and its cell size in 1/16 pixel."""
    cells = size // spacing + 3
    return random.integers(0, 255, (cells, cells)), 16 * spacing


def bilinear(grid, cell, x, y):
    """Lattice value at (x, y) in 1/16 pixel, scaled by cell squared."""
    grid_x, fraction_x = np.divmod(x, cell)
    grid_y, fraction_y = np.divmod(y, cell)
    return (
        grid[grid_y, grid_x] * (cell - fraction_x) * (cell - fraction_y)
        + grid[grid_y, grid_x + 1] * fraction_x * (cell - fraction_y)
        + grid[grid_y + 1, grid_x] * (cell - fraction_x) * fraction_y
        + grid[grid_y + 1, grid_x + 1] * fraction_x * fraction_y
    )


@dataclass
class Scene:
    """A textured scene evaluated exactly at any 1/16 pixel position."""

    octaves: list
    edges: list
    stripes: bool = False

    def __call__(self, x, y):
        if self.stripes:
            y = np.zeros_like(y)
        total = np.zeros(np.broadcast(x, y).shape, dtype=np.int64)
        for grid, cell, weight in self.octaves:
            total += weight * bilinear(grid, cell, x, y) // (cell * cell * 16)
        for slope_x, slope_y, position, height in self.edges:
            ramp = (slope_x * x + slope_y * y - 16 * position) // 4
            total += height * np.clip(ramp, -16, 16) // 16
        return total


def make_scene(seed, size, octaves, edges, stripes=False):
    """Octaves are (spacing in pixels, weight in sixteenths), edges (slope x, slope y, position in pixels, height)."""
    random = SplitMix(seed)
    layers = []
    for spacing, weight in octaves:
        grid, cell = lattice(random, spacing, size)
        layers.append((grid, cell, weight))
    return Scene(layers, edges, stripes)


def window_of(scene, origin):
    """Window pixel (r, c) is the scene at origin + (c, r)."""
    rows, columns = np.mgrid[0:model.WINDOW_SIZE, 0:model.WINDOW_SIZE]
    values = scene(16 * (origin[0] + columns), 16 * (origin[1] + rows))
    return stretch(values)


def tile_of(scene, origin, offset, random, noise, invert):
    """Tile pixel (x, y) sees the scene at window pixel (x + 4, y + 4) plus offset (1/16 pixel)."""
    rows, columns = np.mgrid[0:model.TILE_SIZE, 0:model.TILE_SIZE]
    x = 16 * (origin[0] + columns + model.WINDOW_MARGIN) + offset[0]
    y = 16 * (origin[1] + rows + model.WINDOW_MARGIN) + offset[1]
    values = stretch(scene(x, y)).astype(np.int64)
    if invert:
        values = 255 - values
    values = 24 + values * 3 // 4
    if noise:
        values = values + random.integers(-noise, noise, values.shape)
    return np.clip(values, 0, 255).astype(np.uint8)


def stretch(values):
    """Fixed linear map of the scene's usual range onto 8 bits."""
    return np.clip((values + 20) * 255 // 285, 0, 255).astype(np.uint8)


# Cases

@dataclass
class Case:
    name: str
    tile: np.ndarray
    window: np.ndarray
    shift: tuple
    step: int
    min_step: int
    iter_limit: int
    true_offset: tuple = None


def textured_case(name, seed, offset, shift, step, min_step, iter_limit, **style):
    octaves = style.get("octaves", [(6, 10), (2, 6)])
    edges = style.get("edges", [(3, 1, 200, 40), (-1, 2, 40, -30)])
    scene = make_scene(seed, 120, octaves, edges, style.get("stripes", False))
    origin = style.get("origin", (13, 9))
    window = window_of(scene, origin)
    tile = tile_of(scene, origin, offset, SplitMix(seed + 1), style.get("noise", 4), style.get("invert", True))
    return Case(name, tile, window, shift, step, min_step, iter_limit, offset)


def all_cases():
    cases = [
        textured_case("workload", 0x5EED0001, (20, -12), (0, 0), 16, 2, 6),
    ]

    # Every pixel in one bin
    tile = np.full((model.TILE_SIZE, model.TILE_SIZE), 203, dtype=np.uint8)
    window = np.full((model.WINDOW_SIZE, model.WINDOW_SIZE), 77, dtype=np.uint8)
    cases.append(Case("one_bin", tile, window, (0, 0), 16, 1, 3))

    cases += [
        textured_case("config_rules", 0x5EED0003, (36, -10), (80, -13), 12, 0, 0),
        textured_case("step16_edge", 0x5EED0004, (12, -20), (48, -48), 16, 16, 4),
        textured_case("min_step", 0x5EED0005, (6, 3), (0, 0), 4, 4, 20),
        textured_case("iter_limit", 0x5EED0006, (-9, 14), (0, 0), 8, 1, 2),
        # Stripes make every trial with the same x offset score the same
        textured_case(
            "equal_scores", 0x5EED0007, (0, 0), (16, 0), 16, 1, 3,
            octaves=[(3, 12), (1, 4)], edges=[], stripes=True, noise=3,
        ),
        textured_case(
            "second", 0x5EED0008, (-6, 30), (-16, 24), 8, 1, 5,
            octaves=[(4, 9), (2, 7)], edges=[(1, 1, 120, 50), (2, -3, -30, 35)],
            origin=(21, 30), invert=False, noise=5,
        ),
    ]

    # North and north-west moves, clamping below -48, 1/16-pixel steps
    cases += [
        textured_case("north_west", 0x5EED0101, (-22, -28), (0, 0), 16, 1, 8),
        textured_case(
            "north", 0x5EED0102, (3, -30), (0, 0), 16, 1, 4,
            octaves=[(5, 10), (2, 6)], edges=[(2, 1, 90, 40)], invert=False,
        ),
        textured_case("negative_clamp", 0x5EED0103, (-40, -44), (-90, -70), 5, 20, 3),
        textured_case(
            "fine_steps", 0x5EED0104, (9, -13), (3, -5), 1, 1, 6,
            octaves=[(3, 10), (1, 5)], noise=2,
        ),
    ]

    # Uniform random tile and window
    random = SplitMix(0x5EED0105)
    tile = random.integers(0, 255, (model.TILE_SIZE, model.TILE_SIZE)).astype(np.uint8)
    window = random.integers(0, 255, (model.WINDOW_SIZE, model.WINDOW_SIZE)).astype(np.uint8)
    cases.append(Case("uniform_random", tile, window, (0, 0), 16, 1, 10))

    # A second one-bin case, off the origin
    tile = np.full((model.TILE_SIZE, model.TILE_SIZE), 17, dtype=np.uint8)
    window = np.full((model.WINDOW_SIZE, model.WINDOW_SIZE), 233, dtype=np.uint8)
    cases.append(Case("one_bin_b", tile, window, (8, -8), 8, 1, 3))

    # Flat images, so all eight trials tie
    random = SplitMix(0x5EED0106)
    tile = np.full((model.TILE_SIZE, model.TILE_SIZE), 141, dtype=np.uint8)
    window = random.integers(0, 255, (model.WINDOW_SIZE, model.WINDOW_SIZE)).astype(np.uint8)
    cases.append(Case("flat_tile", tile, window, (0, 0), 16, 8, 4))
    tile = random.integers(0, 255, (model.TILE_SIZE, model.TILE_SIZE)).astype(np.uint8)
    window = np.full((model.WINDOW_SIZE, model.WINDOW_SIZE), 58, dtype=np.uint8)
    cases.append(Case("flat_window", tile, window, (-16, 16), 16, 8, 4))
    return cases


def write_case(case, folder):
    folder.mkdir(parents=True, exist_ok=True)
    header = f"Generated by {COMMAND}, case {case.name}. Do not edit."
    model.write_hex(folder / "tile.hex", model.pack_tile(case.tile), 16, header)
    model.write_hex(folder / "window.hex", model.pack_window(case.window), 16, header)
    config = [
        model.shift_register(*case.shift),
        model.step_register(case.step, case.min_step),
        case.iter_limit,
        0,
        0,
    ]
    model.write_hex(folder / "config.hex", config, 8, header)
    records = model.registration(
        case.tile, case.window, case.shift[0], case.shift[1], case.step, case.min_step, case.iter_limit
    )
    words = [record.word for record in records]
    model.write_hex(folder / "expected.hex", [len(words)] + words, 16, header)
    return records


def summary(case, records):
    last = records[-1]
    offset = f", scene offset {case.true_offset}" if case.true_offset else ""
    return (
        f"{case.name:<13} {len(records)} iterations, final shift {last.shift_after}, "
        f"step {last.step_after}, reason {last.reason:02x}{offset}"
    )


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", type=Path, default=ROOT / "tests" / "cases", help="case root folder")
    parser.add_argument("--only", nargs="+", help="case names to write")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch folder and compare with --out")
    arguments = parser.parse_args(argv)

    cases = [case for case in all_cases() if not arguments.only or case.name in arguments.only]
    if arguments.check:
        scratch = Path(tempfile.mkdtemp(prefix="mir_cases_"))
        differ = []
        for case in cases:
            write_case(case, scratch / case.name)
            for name in ("tile.hex", "window.hex", "config.hex", "expected.hex"):
                stored = arguments.out / case.name / name
                if not stored.exists() or not filecmp.cmp(stored, scratch / case.name / name, shallow=False):
                    differ.append(f"{case.name}/{name}")
        for name in differ:
            print(f"differs from the generator: {name}")
        print(f"{len(cases)} cases checked, {len(differ)} files differ")
        return 1 if differ else 0

    for case in cases:
        records = write_case(case, arguments.out / case.name)
        print(summary(case, records))
    return 0


if __name__ == "__main__":
    sys.exit(main())
