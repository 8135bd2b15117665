import argparse
import json
import math
import re
import sys
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLASSES = ["SRAMs", "clock tree", "registers", "hold buffers", "combinational", "tap, fill and decap"]

# the names that the tree builder, the flow's clock balancing and its hold repair give their cells
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload|clock_buffer_|clock_delay_|apb_clock_delay_)")
HOLD_NAMES = re.compile(r"^(hold\d+|eco_hold_\d+)$")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)")
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def fail(message):
    print(f"power_breakdown: error: {message}", file=sys.stderr)
    sys.exit(1)


def classify(instance, cell, clock_cells):
    if cell.startswith("fakeram"):
        return "SRAMs"
    if PHYSICAL_CELLS.match(cell):
        return "tap, fill and decap"
    if cell.startswith("ICG") or CLOCK_NAMES.match(instance) or instance in clock_cells:
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    if cell.startswith("HB") or HOLD_NAMES.match(instance):
        return "hold buffers"
    return "combinational"


def read_table(path, clock_cells):
    sums = {name: [0.0, 0.0, 0.0, 0] for name in CLASSES}
    vt_counts = {"LVT": 0, "RVT": 0, "SLVT": 0}
    srams = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path}: line 1 is not the header {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                fail(f"{path}: line {number} has {len(fields)} fields or no line end: {line.strip()!r}")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                fail(f"{path}: line {number} has a field that is not a number: {line.strip()!r}")
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                fail(f"{path}: line {number} has a value that is not finite")
            # a number cut short still parses, but no longer adds up to the total
            if abs(internal + switching + leakage - total) > 1e-5 * abs(total) + 1e-18:
                fail(f"{path}: line {number} does not add up to its total: {line.strip()!r}")
            name = classify(instance, cell, clock_cells)
            entry = sums[name]
            entry[0] += internal
            entry[1] += switching
            entry[2] += leakage
            entry[3] += 1
            if name == "SRAMs":
                srams.append(total)
            elif name != "tap, fill and decap":
                match = VT_SUFFIX.search(cell)
                if not match:
                    fail(f"{path}: line {number}: cell {cell} has no threshold suffix")
                vt_counts[VT_NAMES[match.group(1)]] += 1
    if sum(entry[3] for entry in sums.values()) == 0:
        fail(f"{path}: no instances")
    return sums, vt_counts, srams


def read_report(path):
    try:
        with open(path) as file:
            figures = json.load(file)["figures"]
        return {key: float(figures[key]) for key in
                ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "macro_power_mw")}
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: the power figures can't be read ({error})")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off power run by class of cell.")
    parser.add_argument("path", help="the power folder of a sign-off run, or its instances.tsv")
    parser.add_argument("--report", help="report.json of the same run (default: beside the power folder)")
    parser.add_argument("--clock-cells", help="file of clock tree instance names, one a line, added to the name patterns")
    parser.add_argument("--macro-mw", type=float, default=5.0, help="the specification's power of one SRAM in mW")
    arguments = parser.parse_args()

    path = Path(arguments.path)
    table_path = path / "instances.tsv" if path.is_dir() else path
    if not table_path.is_file():
        fail(f"{table_path}: no such file")
    clock_cells = set()
    if arguments.clock_cells:
        try:
            clock_cells = set(Path(arguments.clock_cells).read_text().replace("\\", "").split())
        except OSError as error:
            fail(f"{arguments.clock_cells}: {error}")
    sums, vt_counts, srams = read_table(table_path, clock_cells)

    # table by class
    print(f"{'class':<22}{'cells':>8}{'internal mW':>14}{'switching mW':>14}{'leakage mW':>13}{'total mW':>12}")
    totals = [0.0, 0.0, 0.0, 0]
    for name in CLASSES:
        internal, switching, leakage, count = sums[name]
        print(f"{name:<22}{count:>8}{internal * 1e3:>14.3f}{switching * 1e3:>14.3f}{leakage * 1e3:>13.3f}"
              f"{(internal + switching + leakage) * 1e3:>12.3f}")
        totals = [total + value for total, value in zip(totals, sums[name])]
    internal, switching, leakage, count = totals
    table_mw = (internal + switching + leakage) * 1e3
    print(f"{'total':<22}{count:>8}{internal * 1e3:>14.3f}{switching * 1e3:>14.3f}{leakage * 1e3:>13.3f}"
          f"{table_mw:>12.3f}")
    print(f"leakage {leakage * 1e3:.3f} mW against internal and switching {(internal + switching) * 1e3:.3f} mW"
          f" ({100 * leakage / (internal + switching + leakage):.2f} % of the table)")

    # threshold flavours
    cells = sum(vt_counts.values())
    print(f"threshold flavours of {cells} cells (SRAMs, tap, fill and decap left out):")
    for name in ("SLVT", "LVT", "RVT"):
        print(f"  {name:<5}{vt_counts[name]:>8}{100 * vt_counts[name] / max(cells, 1):>8.1f} %")

    # table against sign-off's figures
    report_path = Path(arguments.report) if arguments.report else table_path.parent.parent / "report.json"
    report = None
    if report_path.is_file():
        report = read_report(report_path)
        for key, value in (("internal_power_mw", internal), ("switching_power_mw", switching),
                           ("leakage_power_mw", leakage)):
            if abs(report[key] - value * 1e3) > 1e-3 * max(report[key], 1e-3):
                fail(f"{table_path}: the {key[:-3]} adds up to {value * 1e3:.3f} mW, but {report_path}"
                     f" gives {report[key]:.3f} mW")
        print(f"the table adds up to the internal, switching and leakage figures of {report_path}")
    elif arguments.report:
        fail(f"{report_path}: no such file")
    else:
        print(f"{report_path} is missing, so the table is not held against sign-off's figures")

    # srams against the specification
    if not srams:
        print("no SRAM instances in the table")
        return
    each = sum(srams) / len(srams) * 1e3
    print(f"{len(srams)} SRAMs carry {each:.3f} mW each in the table, which is their Liberty power")
    if report is None:
        print("the SRAM power that sign-off adds is not known without its report")
        return
    added = (report["power_mw"] - table_mw) / len(srams)
    print(f"sign-off gives {report['power_mw']:.3f} mW, the table {table_mw:.3f} mW, so {added:.3f} mW is added"
          f" to each SRAM (the specification's {arguments.macro_mw:.1f} mW per SRAM)")
    print(f"SRAMs with that: {report['macro_power_mw']:.3f} mW in sign-off's macro figure,"
          f" {each + added:.3f} mW each")
    if abs(added - arguments.macro_mw) > 1e-3:
        fail(f"the added SRAM power of {added:.3f} mW is not the specification's {arguments.macro_mw:.1f} mW")

if __name__ == "__main__":
    main()
