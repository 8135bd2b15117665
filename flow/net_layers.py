import argparse
import re
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("nets", nargs="*")
parser.add_argument("--above", type=float, help="also list the nets with horizontal wire above this y in um")
parser.add_argument("--clock", action="store_true", help="also sum the wire of every net with USE CLOCK by layer")
args = parser.parse_args()

segment = re.compile(r"(?:\+ ROUTED|NEW) (M\d+) \( (-?\d+) (-?\d+)(?: \d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)")
units = None
lengths = defaultdict(lambda: defaultdict(float))
above = defaultdict(lambda: defaultdict(float))
clock = defaultdict(float)
clock_nets = set()
net = None
in_nets = False
with open(args.def_file) as lines:
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
            if "+ USE CLOCK" in text:
                clock_nets.add(net)
            match = segment.match(text)
            if not match:
                continue
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            length = (abs(x2 - x1) + abs(y2 - y1)) / units
            if net in args.nets:
                lengths[net][layer] += length
            if net in clock_nets:
                clock[layer] += length
            if args.above is not None and y1 == y2 and y1 / units > args.above:
                above[net][layer] += length

if units is None:
    raise SystemExit(f"{args.def_file}: no UNITS line")
for name in args.nets:
    if name not in lengths:
        raise SystemExit(f"{args.def_file}: no routed wire for net {name}")
    layers = lengths[name]
    print(f"net {name}: {sum(layers.values()):.1f} um,", ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items())))
if args.above is not None:
    total = defaultdict(float)
    for layers in above.values():
        for layer, length in layers.items():
            total[layer] += length
    print(f"{len(above)} nets with horizontal wire above y = {args.above} um:",
          ", ".join(f"{layer} {length:.1f} um" for layer, length in sorted(total.items())))
    for name, layers in sorted(above.items(), key=lambda item: -sum(item[1].values()))[:10]:
        print(f"    {name}", ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items())))
if args.clock:
    print(f"{len(clock_nets)} clock nets: {sum(clock.values()):.1f} um,", ", ".join(f"{layer} {length:.1f}" for layer, length in sorted(clock.items())))
