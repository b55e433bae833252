#!/usr/bin/env python3
"""Flat static IR drop of the complex from the drop maps of the tile's and the top's sign-off IR runs."""

import csv
import math
import os
import sys

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ("VDD", "VSS")
TILES = [f"u_tile{index}" for index in range(8)]

# The solver writes voltages to 1 uV, so a node can read a hair beyond the ideal rail.
ROUNDING_V = 2e-6


class Failure(Exception):
    pass


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value.strip() == "":
        raise Failure(f"{name} is not set")
    return value.strip()


def positive(name, default):
    text = setting(name, default)
    try:
        value = float(text)
    except ValueError:
        raise Failure(f"{name} is not a number ({text})")
    if not math.isfinite(value) or value <= 0:
        raise Failure(f"{name} must be a positive number ({text})")
    return value


def read_drops(folder, rail, supply):
    path = os.path.join(folder, f"{rail}.voltage.csv")
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure(f"missing or empty input {path}")

    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header != HEADER:
                raise Failure(f"{path}:1: unexpected header {header}")
            for fields in reader:
                where = f"{path}:{reader.line_num}"
                if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                    raise Failure(f"{where}: cannot parse '{','.join(fields)}'")
                try:
                    x, y, volts = (float(field) for field in fields[3:])
                except ValueError:
                    raise Failure(f"{where}: cannot parse '{','.join(fields)}'")
                if not math.isfinite(volts):
                    raise Failure(f"{where}: voltage is {fields[5]}")

                drop = supply - volts if rail == "VDD" else volts
                if drop < -ROUNDING_V:
                    raise Failure(f"{where}: {volts} V lies beyond the ideal {rail} rail of "
                                  f"{supply if rail == 'VDD' else 0} V (is FLAT_IR_SUPPLY_V right?)")
                rows.append((max(drop, 0.0), fields[0], fields[1], fields[2], x, y))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        raise Failure(f"cannot read {path}: {error}")

    if not rows:
        raise Failure(f"{path} holds no {rail} data")
    return rows


def main():
    tile_folder = setting("FLAT_IR_TILE_DIR")
    top_folder = setting("FLAT_IR_TOP_DIR")
    supply = positive("FLAT_IR_SUPPLY_V", "0.63")
    scale = positive("FLAT_IR_SCALE", "1.25")
    limit_pct = positive("FLAT_IR_LIMIT_PCT", "3")

    # Inputs
    tile_worst = {}
    top_worst = {}
    for rail in RAILS:
        tile_worst[rail] = max(read_drops(tile_folder, rail, supply))
        top_rows = read_drops(top_folder, rail, supply)
        top_worst[rail] = {}
        for row in top_rows:
            if row[1] in TILES and row[2] == rail:
                top_worst[rail][row[1]] = max(row, top_worst[rail].get(row[1], row))
        missing = [tile for tile in TILES if tile not in top_worst[rail]]
        if missing:
            raise Failure(f"the top's {rail} map has no {rail} terminal on {', '.join(missing)} "
                          f"({len(top_rows)} rows read)")

    print(f"tile run {tile_folder}")
    print(f"top run  {top_folder}")
    print(f"supply {supply:.3f} V, drops scaled by {scale:.2f}, "
          f"limit {limit_pct:.2f}% ({limit_pct / 100 * supply * 1000:.3f} mV)")

    # Flat drop per tile
    failed = []
    for rail in RAILS:
        own = tile_worst[rail]
        print()
        print(f"{rail}  tile's own worst {own[0] * 1000:.3f} mV at {own[1]}/{own[2]} {own[3]} "
              f"({own[4]:.3f}, {own[5]:.3f})")
        print(f"{rail}  {'instance':<9} {'top mV':>7}  {'sum mV':>7} {'scaled mV':>9} {'% supply':>8}"
              f"  top's worst terminal")

        # The two worst values add, which is conservative. The tile's run holds every pin at
        # the ideal rail, and its worst node need not lie under the top's worst terminal.
        results = []
        for tile in TILES:
            terminal = top_worst[rail][tile]
            flat_mv = (terminal[0] + own[0]) * 1000
            scaled_mv = flat_mv * scale
            scaled_pct = scaled_mv / (supply * 1000) * 100
            results.append((scaled_pct, scaled_mv, tile))
            print(f"{rail}  {tile:<9} {terminal[0] * 1000:7.3f}  {flat_mv:7.3f} {scaled_mv:9.3f} "
                  f"{scaled_pct:8.3f}  {terminal[3]} ({terminal[4]:.3f}, {terminal[5]:.3f})")

        worst_pct, worst_mv, worst_tile = max(results)
        verdict = "PASS" if worst_pct <= limit_pct else "FAIL"
        if verdict == "FAIL":
            failed.append(rail)
        print(f"{verdict}  {rail} flat drop {worst_mv:.3f} mV ({worst_pct:.3f}% of {supply:.3f} V) "
              f"on {worst_tile} at {scale:.2f}x, limit {limit_pct:.2f}%")
    return failed


if __name__ == "__main__":
    try:
        failed = main()
    except Failure as error:
        print(f"FAIL  flat_ir: {error}")
        sys.exit(1)
    print()
    print("PASS  flat_ir" if not failed else f"FAIL  flat_ir: {' and '.join(failed)} over the limit")
    sys.exit(1 if failed else 0)
