"""Static drop by region and rail, and the layers that feed the worst region,
from the voltage and current files of sign-off's drop analysis."""
import argparse
import collections
import csv
import math

parser = argparse.ArgumentParser()
parser.add_argument("ir_dir", help="sign-off's ir folder, holding NET.voltage.csv and NET.current.csv")
parser.add_argument("--volts", type=float, default=0.7)
parser.add_argument("--columns", type=int, default=6)
parser.add_argument("--rows", type=int, default=4)
parser.add_argument("--width", type=float, default=178.035)
parser.add_argument("--height", type=float, default=112.082)
args = parser.parse_args()

column_width = args.width / args.columns
row_height = args.height / args.rows


def region(x, y):
    return min(int(x // column_width), args.columns - 1), min(int(y // row_height), args.rows - 1)


for net in ("VDD", "VSS"):
    worst = collections.defaultdict(float)
    peak = (0.0, None, 0.0, 0.0)
    with open(f"{args.ir_dir}/{net}.voltage.csv") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = (args.volts - volts if net == "VDD" else volts) * 1000.0
            x, y = float(row["X location"]), float(row["Y location"])
            cell = region(x, y)
            worst[cell] = max(worst[cell], drop)
            if drop > peak[0]:
                peak = (drop, row["Instance"], x, y)
    if not worst:
        raise SystemExit(f"{net}: no voltages in {args.ir_dir}")

    print(f"{net}: worst drop {peak[0]:.2f} mV ({100 * peak[0] / 1000 / args.volts:.2f}%) at {peak[1]} ({peak[2]:.1f}, {peak[3]:.1f})")
    print(f"worst drop in mV by region of {column_width:.1f} x {row_height:.1f} um, north at the top")
    print("        " + "".join(f"{f'x {column * column_width:.0f}':>8}" for column in range(args.columns)))
    for row_index in reversed(range(args.rows)):
        values = "".join(f"{worst.get((column, row_index), float('nan')):8.1f}" for column in range(args.columns))
        print(f"{f'y {row_index * row_height:.0f}':>8}{values}")

    # current crossing into the worst region, by layer, and through its vias
    box_column, box_row = region(peak[2], peak[3])
    x0, x1 = box_column * column_width, (box_column + 1) * column_width
    y0, y1 = box_row * row_height, (box_row + 1) * row_height
    inside = lambda x, y: x0 <= x < x1 and y0 <= y < y1
    lateral = collections.defaultdict(float)
    vertical = collections.defaultdict(float)
    with open(f"{args.ir_dir}/{net}.current.csv") as handle:
        for row in csv.reader(handle):
            if row[0] == "Node0 Layer":
                continue
            layer0, layer1 = row[0], row[3]
            xa, ya, xb, yb = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            amps = abs(float(row[6]))
            if layer0 == layer1 and inside(xa, ya) != inside(xb, yb):
                lateral[layer0] += amps
            elif layer0 != layer1 and inside(xa, ya):
                vertical[f"{layer0}-{layer1}"] += amps
    total = sum(lateral.values())
    print(f"region ({x0:.0f} to {x1:.0f}, {y0:.0f} to {y1:.0f} um): {1000 * total:.2f} mA crosses its edges")
    for layer, amps in sorted(lateral.items()):
        print(f"  {layer:4} {1000 * amps:7.2f} mA  {100 * amps / total if total else math.nan:5.1f}%")
    print("  down through the region's vias:")
    for layers, amps in sorted(vertical.items()):
        print(f"  {layers:6} {1000 * amps:7.2f} mA")
    print()
