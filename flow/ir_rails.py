#!/usr/bin/env python3
"""Worst Metal1 rails of a sign-off IR run and the current that sets each.

usage: ir_rails.py RUN_FOLDER [ROWS]

RUN_FOLDER is the --out folder of a sign-off run that held the ir check. ROWS
is how many rails to list for each supply net.
"""

import bisect
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

JOIN_UM = 1.0     # largest gap between pieces of one rail, around pin jogs
RAIL_UM = 20.0    # shorter horizontal Metal1 runs are pin shapes, not rails
BLOCK_W = 1e-3    # an instance drawing more is listed as a block


def fail(message):
    sys.exit(f"ir_rails: {message}")


def read_script(path):
    text = path.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"', text, re.M)
    watts_line = re.search(r"^set ::so::watts (.*)$", text, re.M)
    if not volts or not watts_line:
        fail(f"{path} gives no supply voltage or instance power")
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', watts_line.group(1))
    if not tokens or len(tokens) % 2:
        fail(f"{path}: the instance power list does not parse")
    names = [name.replace("\\", "") for name in tokens[0::2]]
    return float(volts.group(1)), dict(zip(names, map(float, tokens[1::2])))


def read_csv(path, columns):
    with path.open() as handle:
        rows = list(csv.reader(handle))
    if len(rows) < 2 or len(rows[0]) != columns:
        fail(f"{path} is empty or not in the expected form")
    return rows[1:]


def rail_pieces(segments):
    spans = defaultdict(list)
    for layer, x0, y0, other, x1, y1, _ in segments:
        if layer == other == "Metal1" and y0 == y1:
            spans[y0].append((min(x0, x1), max(x0, x1)))
    pieces = {}
    for y, parts in spans.items():
        parts.sort()
        merged = [list(parts[0])]
        for left, right in parts[1:]:
            if left <= merged[-1][1] + JOIN_UM:
                merged[-1][1] = max(merged[-1][1], right)
            else:
                merged.append([left, right])
        if sum(right - left for left, right in merged) >= RAIL_UM:
            pieces[y] = merged
    return pieces


def report_net(run, net, rows):
    folder = run / "ir"
    volts, watts = read_script(folder / f"{net}.tcl")
    pins = [(name.replace("\\", ""), float(x), float(y), float(v))
            for name, _, _, x, y, v in read_csv(folder / f"{net}.voltage.csv", 6)]
    segments = [(a, float(b), float(c), d, float(e), float(f), float(g))
                for a, b, c, d, e, f, g in read_csv(folder / f"{net}.current.csv", 7)]

    ground = sorted(v for *_, v in pins)[len(pins) // 2] < volts / 2
    drop = (lambda v: v * 1e3) if ground else (lambda v: (volts - v) * 1e3)

    pieces = rail_pieces(segments)
    rail_ys = sorted(pieces)
    stacks = defaultdict(dict)
    top_current = rail_current = 0.0
    for layer, x0, y0, other, x1, y1, amps in segments:
        if layer == "Metal1" and other == "Metal2":
            stacks[y0][x1] = amps
            rail_current += amps
        elif layer == "TopMetal1" and other == "TopMetal2":
            top_current += amps
    if not rail_ys or not stacks:
        fail(f"{net}: no Metal1 rails or via stacks in {folder / (net + '.current.csv')}")

    blocks = [(name, w) for name, w in watts.items() if w > BLOCK_W]
    block_names = {name for name, _ in blocks}
    by_rail = defaultdict(list)
    for pin in pins:
        if pin[0] in block_names:
            continue
        index = bisect.bisect_left(rail_ys, pin[2])
        near = min(rail_ys[max(index - 1, 0):index + 1], key=lambda y: abs(y - pin[2]))
        by_rail[near].append(pin)

    print(f"{net}: {top_current * 1e3:.2f} mA through the TopMetal1 to TopMetal2 vias, "
          f"{rail_current * 1e3:.2f} mA of it down the Metal1 via stacks")
    for name, w in sorted(blocks):
        at = [drop(v) for pin_name, _, _, v in pins if pin_name == name]
        shown = f", {at[0]:.3f} mV at its reported pin" if at else ""
        print(f"  block {name}: {w / volts * 1e3:.2f} mA{shown}")

    worst = sorted(by_rail.items(), key=lambda item: -max(drop(p[3]) for p in item[1]))[:rows]
    print("  rail y    worst x   drop mV  stack x   to stack  stack uA  at stack mV  stub uA  largest on stub")
    for y, rail_pins in worst:
        name, x, _, v = max(rail_pins, key=lambda p: drop(p[3]))
        piece = next((p for p in pieces[y] if p[0] - JOIN_UM <= x <= p[1] + JOIN_UM), None)
        if piece is None:
            fail(f"{net}: the pin of {name} at ({x}, {y}) lies on no rail")
        on_piece = sorted(sx for sx in stacks[y] if piece[0] <= sx <= piece[1])
        if not on_piece:
            print(f"  {y:8.2f}  {x:8.2f}  {drop(v):7.3f}  no via stack on this piece of rail")
            continue
        stack_x = min(on_piece, key=lambda sx: abs(sx - x))
        if x >= stack_x:
            left, right = stack_x, min([sx for sx in on_piece if sx > stack_x], default=piece[1])
        else:
            left, right = max([sx for sx in on_piece if sx < stack_x], default=piece[0]), stack_x
        stub = [p for p in rail_pins if left <= p[1] <= right]
        stub_current = sum(watts.get(p[0], 0.0) for p in stub) / volts
        largest = max(stub, key=lambda p: watts.get(p[0], 0.0))
        at_stack = drop(min(rail_pins, key=lambda p: abs(p[1] - stack_x))[3])
        print(f"  {y:8.2f}  {x:8.2f}  {drop(v):7.3f}  {stack_x:8.2f}  {abs(x - stack_x):8.1f}"
              f"  {stacks[y][stack_x] * 1e6:8.1f}  {at_stack:11.3f}  {stub_current * 1e6:7.1f}"
              f"  {largest[0]} at x {largest[1]:.2f}, {watts.get(largest[0], 0.0) * 1e6:.1f} uW")


def main():
    if len(sys.argv) not in (2, 3):
        fail("usage: ir_rails.py RUN_FOLDER [ROWS]")
    run = Path(sys.argv[1])
    rows = int(sys.argv[2]) if len(sys.argv) > 2 else 5
    nets = sorted(path.name[:-len(".voltage.csv")] for path in (run / "ir").glob("*.voltage.csv"))
    if not nets:
        fail(f"{run / 'ir'} holds no voltage file")
    for net in nets:
        report_net(run, net, rows)


if __name__ == "__main__":
    main()
