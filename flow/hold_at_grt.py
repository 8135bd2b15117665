import argparse
import collections
import re
import statistics
import sys

STAGES = ["cts", "grt", "grt_repaired"]
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
FIGURE = r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(?:[\^v]\s+)?{}\s*$"


def fail(message):
    print(f"hold_at_grt: error: {message}", file=sys.stderr)
    sys.exit(1)


def figure(text, label, where, required=True):
    match = re.search(FIGURE.format(re.escape(label)), text, re.M)
    if not match:
        if required:
            fail(f"{where}: no line '{label}'")
        return 0.0, 0.0
    return float(match.group(1)), float(match.group(2))


def search(pattern, text, where):
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{where}: the report is cut short or can't be read")
    return match.group(1)


def clock_lines(text):
    lines = [LINE.match(line) for line in text.splitlines()]
    return [(match.group(3), match.group(4), float(match.group(1)), float(match.group(2))) for match in lines if match]


def read_path(text, where):
    start = search(r"^Startpoint: (\S+)", text, where)
    clocks = re.findall(r"clocked by (\S+?)\)", text)
    launch_text, _, capture_text = text.partition("data arrival time")
    arrival = float(search(r"(-?[\d.]+)\s+data arrival time", text, where))
    slack = float(search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", text, where))
    launch_lines = clock_lines(launch_text)
    from_port = False
    for index, (pin, cell, _, time) in enumerate(launch_lines):
        if pin in (f"{start}/CLK", f"{start}/clk"):
            launch, launch_clock, data = time, launch_lines[:index], launch_lines[index + 1:]
            break
        if pin == start and cell == "in":
            delay, time = figure(launch_text, "input external delay", where)
            launch, launch_clock, data, from_port = time - delay, launch_lines[:index], launch_lines[index:], True
            break
    else:
        fail(f"{where}: the clock pin or port of {start} is not on the path")
    capture_lines = clock_lines(capture_text.split("clock uncertainty")[0])
    if not capture_lines or not data:
        fail(f"{where}: the capture clock or the data path can't be read")
    record = {
        "start": start, "launch_clock_name": clocks[0] if clocks else "", "capture_clock_name": clocks[-1] if clocks else "",
        "arrival": arrival, "slack": slack, "launch": launch, "launch_clock": launch_clock,
        "capture": capture_lines[-1][3], "capture_cell": capture_lines[-1][1], "capture_clock": capture_lines[:-1],
        "endpoint": data[-1][0], "endpoint_cell": data[-1][1], "from_port": from_port,
        "uncertainty": figure(capture_text, "clock uncertainty", where)[0],
        "crpr": figure(capture_text, "clock reconvergence pessimism", where, required=False)[0],
        "library": figure(capture_text, "library hold time", where)[0],
    }
    rest = arrival - record["capture"] - record["uncertainty"] - record["crpr"] - record["library"]
    if abs(rest - slack) > 0.05:
        fail(f"{where}: arrival, capture clock and hold terms give {rest:.2f} ps, the report {slack:.2f} ps")
    return record


def read_report(path):
    paths = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error}")
    for block in text.split("STAGE ")[1:]:
        head, _, body = block.partition("\n")
        match = re.match(r"^(\S+) BUFFER (\S+) PIN (\S+)$", head)
        if not match or match.group(1) not in STAGES:
            fail(f"{path}: header line '{head}' can't be read")
        stage, buffer, pin = match.groups()
        # a pin between the two clocks has a path in each group, and the worse one counts
        reports = ["Startpoint:" + part for part in body.split("Startpoint:")[1:]]
        if not reports:
            fail(f"{path}: no hold path through {pin} at stage {stage}")
        records = [read_path(report, f"{path}: {stage} {pin}") for report in reports]
        paths[(stage, buffer, pin)] = min(records, key=lambda record: record["slack"])
    if not paths:
        fail(f"{path}: no paths")
    for stage, buffer, pin in list(paths):
        for other in STAGES:
            if (other, buffer, pin) not in paths:
                fail(f"{path}: {pin} has no path at stage {other}")
    return paths


def relation(record):
    if record["from_port"]:
        return "from an input port"
    if record["capture_cell"].startswith("fakeram"):
        return "SRAM capture"
    if record["launch_clock_name"] != record["capture_clock_name"]:
        return "across core_clk and apb_clk"
    launch, capture = record["launch_clock"], record["capture_clock"]
    if launch[-1][0].rpartition("/")[0] == capture[-1][0].rpartition("/")[0]:
        return "same leaf"
    launch_gates = [pin for pin, cell, _, _ in launch if cell.startswith("ICG")]
    capture_gates = [pin for pin, cell, _, _ in capture if cell.startswith("ICG")]
    if launch_gates == capture_gates:
        return "same clock gate, different leaves" if launch_gates else "ungated, different leaves"
    return "different clock gates"


def capture_pin(record):
    pin = re.sub(r"\[\d+\]", "", record["endpoint"].rpartition("/")[2])
    if record["endpoint_cell"].startswith("fakeram"):
        return f"SRAM {pin}"
    if record["endpoint_cell"].startswith("SDFH"):
        return f"register {pin}"
    return f"{record['endpoint_cell']} {pin}"


def unit(record):
    instance = record["endpoint"].rpartition("/")[0].replace("\\", "")
    return re.sub(r"\[\d+\]", "[*]", instance.split(".")[0]) if "." in instance else "(top)"


def main():
    parser = argparse.ArgumentParser(
        description="Hold slack behind the global-route stage's hold buffers, after the tree and at global route.")
    parser.add_argument("report", help="the report that flow/hold_at_grt.tcl wrote (HOLD_REPORT)")
    arguments = parser.parse_args()
    paths = read_report(arguments.report)

    # each buffer counts once, at the pin behind it with the worst slack at global route
    rows = []
    for buffer in sorted({buffer for _, buffer, _ in paths}):
        pins = [pin for stage, name, pin in paths if stage == "grt_repaired" and name == buffer]
        pin = min(pins, key=lambda pin: paths[("grt_repaired", buffer, pin)]["slack"])
        before, after, repaired = (paths[(stage, buffer, pin)] for stage in STAGES)
        rows.append({
            "buffer": buffer, "endpoint": after["endpoint"], "relation": relation(after), "pin": capture_pin(after),
            "unit": unit(after), "before": before["slack"], "after": after["slack"],
            "capture": after["capture"] - before["capture"], "launch": after["launch"] - before["launch"],
            "data": (after["arrival"] - after["launch"]) - (before["arrival"] - before["launch"]),
            "crpr": after["crpr"] - before["crpr"], "library": after["library"] - before["library"],
            "repairs": repaired["slack"] - after["slack"],
        })
    endpoints = {row["endpoint"] for row in rows}
    print(f"{len(rows)} hold buffers, {len(endpoints)} endpoints")
    print(f"the stage's repairs before its hold repair moved these slacks by at most"
          f" {max(abs(row['repairs']) for row in rows):.2f} ps")

    # slack after the tree and at global route
    print("slack in ps, changes from the tree to global route in ps (means over the buffers)")
    for title, key in (("launch and capture", "relation"), ("capture pin", "pin"), ("unit", "unit")):
        groups = collections.defaultdict(list)
        for row in rows:
            groups[row[key]].append(row)
        print(f"{'by ' + title:<38}{'buffers':>8}{'ends':>6}{'slack cts':>10}{'slack grt':>10}{'capture':>9}{'launch':>8}"
              f"{'data':>7}{'crpr':>7}{'hold':>7}")
        for name, members in sorted(groups.items(), key=lambda item: -len(item[1])):
            mean = {field: statistics.mean(row[field] for row in members)
                    for field in ("before", "after", "capture", "launch", "data", "crpr", "library")}
            print(f"{name:<38}{len(members):>8}{len({row['endpoint'] for row in members}):>6}{mean['before']:>10.2f}"
                  f"{mean['after']:>10.2f}{mean['capture']:>+9.2f}{mean['launch']:>+8.2f}{mean['data']:>+7.2f}"
                  f"{mean['crpr']:>+7.2f}{mean['library']:>+7.2f}")

    # sram clock branches
    branches = {}
    for (stage, _, _), record in paths.items():
        if record["capture_cell"].startswith("fakeram") and stage in ("cts", "grt"):
            branches.setdefault(record["endpoint"].rpartition("/")[0], {})[stage] = record
    print("SRAM clock arrival, tree and global route, and the stage that rose most")
    for sram, stages in sorted(branches.items()):
        before, after = stages["cts"]["capture_clock"], stages["grt"]["capture_clock"]
        if [line[0] for line in before] != [line[0] for line in after]:
            fail(f"the clock path of {sram} differs between the stages")
        rise = max(zip(before, after), key=lambda pair: pair[1][2] - pair[0][2])
        print(f"  {sram}: {stages['cts']['capture']:.1f} -> {stages['grt']['capture']:.1f} ps,"
              f" {rise[0][0]} {rise[0][2]:.1f} -> {rise[1][2]:.1f} ps")


if __name__ == "__main__":
    main()
