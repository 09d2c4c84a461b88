"""Current drawn from each supply tap in sign-off's static IR solution."""

import csv
import re
import sys
from pathlib import Path

DBU = 1000.0


def fail(message):
    print(f"tap_currents: FAIL: {message}")
    sys.exit(1)


def quoted_list(text, name):
    match = re.search(rf"^set ::so::{name} \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        fail(f"no ::so::{name} in the IR script")
    return match.group(1)


def read_setup(script):
    text = script.read_text()
    volts = re.search(r'^set ::so::volts "([0-9.eE+-]+)"', text, re.MULTILINE)
    if not volts:
        fail(f"no ::so::volts in {script}")
    sources = []
    for layer, box in re.findall(r'\[list "(\w+)" \[list ((?:"-?\d+" ?){4})\]\]', quoted_list(text, "sources")):
        x0, y0, x1, y1 = (int(value) / DBU for value in re.findall(r"-?\d+", box))
        sources.append((layer, x0, y0, x1, y1))
    watts = [float(value) for value in re.findall(r'"[^"]*" "([0-9.eE+-]+)"', quoted_list(text, "watts"))]
    return float(volts.group(1)), sources, sum(watts)


def inside(source, layer, x, y):
    source_layer, x0, y0, x1, y1 = source
    return layer == source_layer and x0 <= x <= x1 and y0 <= y <= y1


# SOURCE CURRENTS
# A tap's current is the sum over the grid's resistors with one node on the
# tap's shape and the other off it, the shape's own resistors left out.
def tap_currents(table, sources):
    currents = [0.0] * len(sources)
    edges = [0] * len(sources)
    with table.open() as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or header[6] != "Current":
            fail(f"unexpected header in {table}: {header}")
        for row in rows:
            if len(row) != 7:
                fail(f"unparsed line in {table}: {row}")
            layer0, x0, y0, layer1, x1, y1, current = row
            x0, y0, x1, y1, current = float(x0), float(y0), float(x1), float(y1), float(current)
            for index, source in enumerate(sources):
                if inside(source, layer0, x0, y0) != inside(source, layer1, x1, y1):
                    currents[index] += abs(current)
                    edges[index] += 1
    return currents, edges


def check_net(folder, net, expected):
    script = folder / f"{net}.tcl"
    table = folder / f"{net}.current.csv"
    for path in (script, table):
        if not path.is_file():
            fail(f"missing {path}")
    volts, sources, watts = read_setup(script)
    if len(sources) != expected:
        fail(f"{len(sources)} sources on {net}, expected {expected}")
    currents, edges = tap_currents(table, sources)
    total = watts / volts
    print(f"{net}: {len(sources)} taps, rail current {total * 1e3:.2f} mA ({watts * 1e3:.2f} mW at {volts} V)")
    for source, current, count in zip(sources, currents, edges):
        layer, x0, y0, x1, y1 = source
        print(f"  tap {layer} x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}: {current * 1e3:.2f} mA over {count} resistors")
    if min(edges) == 0:
        fail(f"a {net} tap with no resistor leaving its shape")
    summed = sum(currents)
    print(f"{net}: taps sum to {summed * 1e3:.2f} mA, {100.0 * (summed / total - 1.0):+.1f}% from the rail current")
    if abs(summed / total - 1.0) > 0.05:
        fail(f"the {net} taps' currents differ from the rail current by more than 5%")


def main():
    if len(sys.argv) < 4:
        fail("usage: tap_currents.py IR_FOLDER TAPS NET...")
    folder, expected = Path(sys.argv[1]), int(sys.argv[2])
    for net in sys.argv[3:]:
        check_net(folder, net, expected)
    print(f"tap_currents: PASS {' '.join(sys.argv[3:])}")


if __name__ == "__main__":
    main()
