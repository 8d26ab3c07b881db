#!/usr/bin/env python3
"""Print the log2 mantissa table of mir_nlogn as SystemVerilog case items."""

import math


def mantissa_log2(m):
    return round(4096 * math.log2(1 + m / 64))


def table():
    return [mantissa_log2(m) for m in range(64)]


def main():
    for m, value in enumerate(table()):
        print(f"      6'd{m:<2}: table_value = 12'd{value};")


if __name__ == "__main__":
    main()
