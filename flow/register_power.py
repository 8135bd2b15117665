import argparse
import collections
import re
import sys
from pathlib import Path

from power_breakdown import HEADER, classify

TYPE_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
# the typical corner of the sign-off power run
VOLTAGE = 0.7


def fail(message):
    print(f"register_power: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_registers(run):
    table_path = run / "power" / "instances.tsv"
    activity_path = run / "activity" / "activity.tcl"
    for path in (table_path, activity_path):
        if not path.is_file():
            fail(f"{path}: no such file")
    registers = {}
    with open(table_path) as table:
        if table.readline().rstrip("\n").split("\t") != HEADER:
            fail(f"{table_path}: line 1 is not the header {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table_path}: line {number} has {len(fields)} fields")
            instance, cell = fields[:2]
            if classify(instance, cell, set()) != "registers":
                continue
            try:
                internal, switching = float(fields[2]), float(fields[3])
            except ValueError:
                fail(f"{table_path}: line {number} has a field that is not a number")
            name = TYPE_SUFFIX.sub("", instance)
            if name in registers:
                fail(f"{table_path}: two registers are named {name} without their type")
            registers[name] = {"instance": instance, "cell": cell, "internal": internal, "switching": switching}
    by_instance = {register["instance"]: register for register in registers.values()}
    with open(activity_path) as activity:
        for line in activity:
            match = ACTIVITY.match(line)
            if not match:
                continue
            instance, _, pin = match.group(1).replace("\\", "").rpartition(".")
            if instance in by_instance:
                by_instance[instance][pin] = float(match.group(2))
    for name, register in registers.items():
        missing = [pin for pin in ("CLK", "D", "QN") if pin not in register]
        if missing:
            fail(f"{activity_path}: no activity for {' '.join(missing)} of {register['instance']}")
        register["load"] = 2 * register["switching"] / (VOLTAGE ** 2 * register["QN"]) if register["QN"] else 0.0
    return registers


def read_fanout(path, registers):
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error}")
    loads = collections.Counter()
    outputs = {}
    for statement in text[text.index(");") + 2:].split(";\n"):
        match = INSTANCE.match(statement.strip())
        if not match:
            continue
        cell, instance, connections = match.groups()
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(connections + ",")}
        name = TYPE_SUFFIX.sub("", instance.lstrip("\\"))
        if name in registers and "QN" in pins:
            outputs[name] = pins["QN"]
        for pin, net in pins.items():
            # scan hops are left out, since synthesis has none
            if pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK", "SI") and not pin.startswith("rd_out"):
                loads[net] += 1
    missing = registers.keys() - outputs.keys()
    if missing:
        fail(f"{path}: {len(missing)} registers have no QN connection, for example {sorted(missing)[0]}")
    return {name: loads[net] for name, net in outputs.items()}


def unit_of(name):
    parts = name.split(".")
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts[:-1])) if len(parts) > 1 else "(top)"


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def print_table(title, key, names, old, new, fanout, limit):
    groups = collections.defaultdict(list)
    for name in names:
        groups[key(name)].append(name)
    rise = {group: sum(new[name]["switching"] - old[name]["switching"] for name in members)
            for group, members in groups.items()}
    print(title)
    columns = f"{'':<44}{'registers':>10}{'before uW':>11}{'after uW':>10}{'change':>9}{'QN /ns':>8}{'load fF':>14}"
    print(columns + (f"{'QN loads':>12}" if fanout else ""))
    for group in sorted(groups, key=lambda group: -rise[group])[:limit]:
        members = groups[group]
        toggles = sum(old[name]["QN"] for name in members)
        weight = toggles or 1.0
        before = sum(old[name]["switching"] for name in members)
        after = sum(new[name]["switching"] for name in members)
        load_before = sum(old[name]["QN"] * old[name]["load"] for name in members) / weight
        load_after = sum(new[name]["QN"] * new[name]["load"] for name in members) / weight
        line = (f"{group:<44}{len(members):>10}{before * 1e6:>11.1f}{after * 1e6:>10.1f}{rise[group] * 1e6:>+9.1f}"
                f"{toggles / len(members) / 1e9:>8.3f}{load_before * 1e15:>7.2f}{load_after * 1e15:>7.2f}")
        if fanout:
            loads_before = sum(old[name]["QN"] * fanout[0][name] for name in members) / weight
            loads_after = sum(new[name]["QN"] * fanout[1][name] for name in members) / weight
            line += f"{loads_before:>6.2f}{loads_after:>6.2f}"
        print(line)


def main():
    parser = argparse.ArgumentParser(description="Register power of two sign-off runs, register by register.")
    parser.add_argument("before", help="the folder of the earlier sign-off run (with power/ and activity/)")
    parser.add_argument("after", help="the folder of the later sign-off run")
    parser.add_argument("--netlists", nargs=2, metavar=("BEFORE_V", "AFTER_V"),
                        help="netlists of the two runs, to count the loads on each register's QN")
    parser.add_argument("--groups", type=int, default=15, help="name groups to list, largest rise first")
    arguments = parser.parse_args()

    old = read_registers(Path(arguments.before))
    new = read_registers(Path(arguments.after))
    if old.keys() != new.keys():
        only = sorted(old.keys() ^ new.keys())
        fail(f"{len(only)} registers are in one run only, for example {only[0]}")
    names = sorted(old)
    fanout = None
    if arguments.netlists:
        fanout = [read_fanout(path, old) for path in arguments.netlists]

    # totals
    for label, registers in (("before", old), ("after", new)):
        masters = collections.Counter(register["cell"] for register in registers.values())
        toggles = sum(register["QN"] for register in registers.values())
        load = sum(register["QN"] * register["load"] for register in registers.values()) / toggles
        print(f"{label}: {len(registers)} registers, internal {sum(r['internal'] for r in registers.values()) * 1e3:.3f} mW,"
              f" switching {sum(r['switching'] for r in registers.values()) * 1e3:.3f} mW,"
              f" QN load {load * 1e15:.2f} fF weighted by toggles,"
              f" masters {', '.join(f'{cell} {count}' for cell, count in masters.most_common())}")

    # activity
    for pin in ("QN", "D", "CLK"):
        changed = [name for name in names if old[name][pin] != new[name][pin]]
        before = sum(old[name][pin] for name in changed)
        after = sum(new[name][pin] for name in changed)
        print(f"{pin} toggle rate differs on {len(changed)} of {len(names)} registers"
              + (f", {before / 1e9:.1f} to {after / 1e9:.1f} toggles per ns summed over them" if changed else ""))
    changed_master = sum(old[name]["cell"] != new[name]["cell"] for name in names)
    print(f"master differs on {changed_master} registers")

    # load and toggle rate
    # switching power is half the QN load times the squared voltage times the toggle rate, so the change
    # splits exactly into a part from the toggle rate and a part from the load
    from_rate = sum((new[name]["QN"] - old[name]["QN"]) * old[name]["load"] for name in names) * VOLTAGE ** 2 / 2
    from_load = sum(new[name]["QN"] * (new[name]["load"] - old[name]["load"]) for name in names) * VOLTAGE ** 2 / 2
    print(f"switching change {(from_rate + from_load) * 1e6:+.1f} uW: {from_rate * 1e6:+.1f} uW from the QN toggle rate,"
          f" {from_load * 1e6:+.1f} uW from the QN load")
    if fanout:
        weight = sum(old[name]["QN"] for name in names)
        print(f"QN loads weighted by toggles: {sum(old[n]['QN'] * fanout[0][n] for n in names) / weight:.2f} before,"
              f" {sum(new[n]['QN'] * fanout[1][n] for n in names) / weight:.2f} after")

    print_table("by unit", unit_of, names, old, new, fanout, None)
    print_table("by name group", group_of, names, old, new, fanout, arguments.groups)


if __name__ == "__main__":
    main()
