#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RELEASE_DESIGN = "design.json"
ALLOWED_INSTANCES = ["u_in_port", "u_out_port", "u_apb_regs", "u_cdc", "u_const_loader"]
SYNC_MODULE = "sru_sync"
LIBRARY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]
SAT_CONFLICTS = 1000000


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                    cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise CheckError(f"{command[0]} failed (exit {result.returncode}), log in {log}\n" + "\n".join(tail))


def kit_libraries():
    if "FLOW_HOME" not in os.environ:
        raise CheckError("FLOW_HOME is not set")
    return Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"


def liberty_files(kit):
    files = []
    for threshold in THRESHOLDS:
        for group in LIBRARY_GROUPS:
            found = sorted(kit.glob(f"asap7sc7p5t_{group}_{threshold}_TT_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no TT Liberty file for {group} {threshold} in {kit}")
            files.append(found[0])
    return files


# gate netlist to internal cells
def load_netlist(netlist, design, work):
    kit = kit_libraries()
    text = netlist.read_text()
    gates = sorted(set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_\w+)\s", text, re.M)))

    # the kit's clock gates have no Liberty function, so they stay black boxes
    stubs = work / "clock_gates.v"
    stubs.write_text("".join(
        f"(* blackbox *) module {gate}(input CLK, input ENA, input SE, output GCLK); endmodule\n"
        for gate in gates))

    lines = [f"read_verilog -lib {stubs}"]
    lines += [f"read_liberty -ignore_miss_func -ignore_redef {path}" for path in liberty_files(kit)]
    for macro in design.get("macros", []):
        lines.append(f"read_liberty -lib -ignore_redef {kit / (macro + '.lib')}")
    lines += [
        f"read_verilog {netlist}",
        f"hierarchy -check -top {design['top']}",
        "flatten",
        "delete t:$scopeinfo",
        "opt_clean",
        "stat",
        f"write_json {work / 'netlist.json'}",
    ]
    script = work / "netlist.ys"
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(work / "netlist.log"), "-s", str(script)], work / "netlist.out", 600)
    model = json.loads((work / "netlist.json").read_text())["modules"][design["top"]]
    flop_types = re.findall(r"^\s*((?:DFF|SDF)\w+_ASAP7_75t_\w+)\s", text, re.M)
    return model, len(flop_types)


# rtl register of every flattened wire bit
def rtl_owners(design, work):
    files = " ".join(str(ROOT / name) for name in design["files"])
    kit = kit_libraries()
    # kit cells that the RTL instantiates, such as the revision field's ties, come in as boxes
    lines = [f"read_verilog -lib {work / 'clock_gates.v'}"]
    lines += [f"read_liberty -lib -ignore_redef {path}" for path in liberty_files(kit)]
    for macro in design.get("macros", []):
        lines.append(f"read_liberty -lib -ignore_redef {kit / (macro + '.lib')}")
    lines += [
        f"read_slang --top {design['top']} -D SYNTHESIS --compat=vcs --ignore-assertions {files}",
        f"hierarchy -top {design['top']}",
        "proc",
        "flatten",
        "opt_clean",
        f"write_json {work / 'rtl.json'}",
    ]
    script = work / "rtl.ys"
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-q", "-l", str(work / "rtl.log"), "-s", str(script)], work / "rtl.out", 300)
    model = json.loads((work / "rtl.json").read_text())["modules"][design["top"]]

    netnames = model["netnames"]
    owner_of_bit = {}
    for name, cell in model["cells"].items():
        if "Q" not in cell["connections"] or not cell["type"].startswith(("$dff", "$sdff", "$adff", "$aldff")):
            continue
        register = name[len("$driver$"):] if name.startswith("$driver$") else name
        matches = [candidate for candidate in netnames
                   if register.startswith(candidate) and register[len(candidate):][:1] in ("", ".", "[")]
        if not matches:
            continue
        candidate = max(matches, key=len)
        path = netnames[candidate]["attributes"].get("hdlname", candidate).split(" ")
        instance = ".".join(path[:-1])
        source = cell["attributes"].get("src", "")
        module = Path(source.split(":")[0]).stem if source else ""
        for bit in cell["connections"]["Q"]:
            if isinstance(bit, int):
                owner_of_bit[bit] = (instance, module)

    owners = {}
    for name, net in netnames.items():
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if bit in owner_of_bit:
                key = name if len(bits) == 1 else f"{name}[{offset + index}]"
                owners[key] = owner_of_bit[bit]
    return owners


class Aig:
    def __init__(self):
        self.count = 0
        self.ands = {}
        self.table = {}

    def variable(self):
        self.count += 1
        return 2 * self.count

    def conj(self, a, b):
        if a == 0 or b == 0 or a == b ^ 1:
            return 0
        if a == 1 or a == b:
            return b
        if b == 1:
            return a
        key = (min(a, b), max(a, b))
        if key not in self.table:
            literal = self.variable()
            self.table[key] = literal
            self.ands[literal >> 1] = key
        return self.table[key]

    def disj(self, a, b):
        return self.conj(a ^ 1, b ^ 1) ^ 1

    def xor(self, a, b):
        return self.disj(self.conj(a, b ^ 1), self.conj(a ^ 1, b))

    def write(self, path, outputs):
        needed = set()
        stack = [literal >> 1 for literal in outputs]
        while stack:
            var = stack.pop()
            if var == 0 or var in needed:
                continue
            needed.add(var)
            if var in self.ands:
                stack.extend(literal >> 1 for literal in self.ands[var])
        inputs = sorted(var for var in needed if var not in self.ands)
        gates = sorted(var for var in needed if var in self.ands)
        index = {0: 0}
        for position, var in enumerate(inputs + gates):
            index[var] = position + 1

        def renamed(literal):
            return 2 * index[literal >> 1] + (literal & 1)

        def encoded(value):
            data = bytearray()
            while value >= 0x80:
                data.append((value & 0x7F) | 0x80)
                value >>= 7
            data.append(value)
            return bytes(data)

        with open(path, "wb") as handle:
            handle.write(b"aig %d %d 0 %d %d\n" % (len(inputs) + len(gates), len(inputs), len(outputs), len(gates)))
            for literal in outputs:
                handle.write(b"%d\n" % renamed(literal))
            for var in gates:
                a, b = (renamed(literal) for literal in self.ands[var])
                a, b = max(a, b), min(a, b)
                handle.write(encoded(2 * index[var] - a) + encoded(a - b))


def is_release(design_name):
    return (ROOT / design_name).resolve() == (ROOT / RELEASE_DESIGN).resolve()


# A design file other than the release's takes its netlist from the synth folder beside it, where
# the rehearsal builds it, and has its work folder beside it too, so that the release's stay apart.
def design_defaults(design_name):
    if is_release(design_name):
        return "build/sru/1_synth.v", "build/checks/stall"
    folder = Path(os.path.abspath(ROOT / design_name)).parent
    if folder.is_relative_to(ROOT):
        folder = folder.relative_to(ROOT)
    return str(folder / "synth/1_synth.v"), str(folder / "checks/stall")


def main():
    design_name = os.environ.get("DESIGN_JSON") or RELEASE_DESIGN
    default_netlist, default_work = design_defaults(design_name)
    parser = argparse.ArgumentParser(description="Lists the flops that stall_q does not hold.")
    parser.add_argument("--netlist", default=default_netlist)
    parser.add_argument("--report", help="default stall_report.txt beside the netlist")
    parser.add_argument("--work", default=default_work)
    parser.add_argument("--allow", nargs="*", default=ALLOWED_INSTANCES,
                        help="instances whose registers may run during a stall")
    parser.add_argument("--cut-gate", metavar="INSTANCE",
                        help="tie the enable of this clock gate high, as if the stall had been cut from it")
    args = parser.parse_args()

    start = time.time()
    if args.report is None:
        args.report = str(Path(args.netlist).parent / "stall_report.txt")
    design_file = ROOT / design_name
    if not design_file.exists():
        raise CheckError(f"design file {design_name} not found")
    design = json.loads(design_file.read_text())
    netlist = ROOT / args.netlist
    work = ROOT / args.work
    report = ROOT / args.report
    if not is_release(design_name) and report.resolve() == (ROOT / "build/sru/stall_report.txt").resolve():
        raise CheckError(f"the report of {design_name} would replace the release's {args.report}")
    work.mkdir(parents=True, exist_ok=True)
    report.parent.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "yosys-abc"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} not found")

    if not netlist.exists() and args.netlist == parser.get_default("netlist"):
        print(f"stall: {args.netlist} missing, running make synth")
        run(["make", "synth", f"DESIGN_JSON={design_name}", f"BUILD={Path(args.netlist).parent}"],
            work / "synth.out", 1800)
    if not netlist.exists():
        raise CheckError(f"{args.netlist} not found")
    notes = []
    if not is_release(design_name):
        notes.append(f"design file {design_name}")
    newer = [name for name in design["files"] if (ROOT / name).stat().st_mtime > netlist.stat().st_mtime]
    if newer:
        notes.append(f"netlist is older than {', '.join(newer)}")

    model, netlist_flops = load_netlist(netlist, design, work)
    owners = rtl_owners(design, work)

    # drivers and port bits
    cells = model["cells"]
    driver = {}
    for name, cell in cells.items():
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output" or cell["type"].startswith("$_") and pin in ("Y", "Q"):
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, pin)
    port_of_bit = {}
    for port, entry in model["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, int):
                port_of_bit[bit] = (port, index)

    unsupported = collections.Counter(cell["type"] for cell in cells.values()
                                      if cell["type"] not in ("$_AND_", "$_OR_", "$_NOT_", "$_DFF_P_")
                                      and not cell["type"].startswith("ICG")
                                      and cell["type"] not in design.get("macros", []))
    if unsupported:
        raise CheckError(f"cells without a model here: {dict(unsupported)}")

    flops = {}
    for name, cell in cells.items():
        if cell["type"] != "$_DFF_P_":
            continue
        if not name.startswith("$flatten\\") or ".$auto$" not in name:
            raise CheckError(f"flop {name} has no netlist instance name")
        instance = name[len("$flatten\\"):].rsplit(".$auto$", 1)[0]
        flops[instance] = cell["connections"]
    if len(flops) != netlist_flops:
        notes.append(f"{netlist_flops - len(flops)} netlist flops drive nothing and were left out")

    # combinational logic as an and-inverter graph, flop outputs and macro outputs free
    aig = Aig()
    literal = {}
    forced = {}
    free = collections.Counter()
    gate_types = {"$_AND_", "$_OR_", "$_NOT_"}

    def net(root):
        if isinstance(root, str):
            if root not in ("0", "1"):
                raise CheckError(f"constant {root} in the netlist")
            return int(root)
        stack = [root]
        while stack:
            bit = stack[-1]
            if bit in literal:
                stack.pop()
                continue
            if bit in forced:
                literal[bit] = forced[bit]
                stack.pop()
                continue
            source = driver.get(bit)
            if source is None or cells[source[0]]["type"] not in gate_types:
                literal[bit] = aig.variable()
                kind = "port" if bit in port_of_bit else cells[source[0]]["type"] if source else "undriven"
                free[kind] += 1
                stack.pop()
                continue
            pins = cells[source[0]]["connections"]
            fanin = [pins["A"][0]] + ([pins["B"][0]] if "B" in pins else [])
            waiting = [item for item in fanin if isinstance(item, int) and item not in literal]
            if waiting:
                stack.extend(waiting)
                continue
            values = [literal[item] if isinstance(item, int) else int(item) for item in fanin]
            kind = cells[source[0]]["type"]
            if kind == "$_AND_":
                literal[bit] = aig.conj(*values)
            elif kind == "$_OR_":
                literal[bit] = aig.disj(*values)
            else:
                literal[bit] = values[0] ^ 1
            stack.pop()
        return literal[root]

    # a DFFHQN cell keeps the inverse of its pin D, so the register value is the state xor that inversion
    def inversion(instance):
        source = driver.get(flops[instance]["D"][0])
        inside = source and source[0].startswith(f"$flatten\\{instance}.")
        return 1 if inside and cells[source[0]]["type"] == "$_NOT_" else 0

    def pin_d(instance):
        bit = flops[instance]["D"][0]
        return cells[driver[bit][0]]["connections"]["A"][0] if inversion(instance) else bit

    def force_stored(instance, value):
        forced[flops[instance]["Q"][0]] = value ^ inversion(instance)

    # conditions: scan_en low, core reset released, stall_q high
    scan_bits = model["ports"].get("scan_en", {}).get("bits", [])
    if len(scan_bits) != 1:
        raise CheckError("no scan_en port")
    forced[scan_bits[0]] = 0

    stall = [instance for instance in flops if "stall" in instance]
    if len(stall) != 1:
        raise CheckError(f"expected one stall flop, found {stall}")
    stall = stall[0]
    force_stored(stall, 1)

    reset = design["reset"]
    reset_bit = model["ports"][reset["port"]]["bits"][0]
    first = [instance for instance in flops if pin_d(instance) == reset_bit]
    if len(first) != 1:
        raise CheckError(f"expected one first synchronizer flop on {reset['port']}, found {first}")
    first = first[0]
    first_value = net(flops[first]["Q"][0]) ^ inversion(first)
    second = [instance for instance in flops
              if instance != first and net(flops[instance]["D"][0]) ^ inversion(instance) == first_value]
    if len(second) != 1:
        raise CheckError(f"expected one second synchronizer flop on {reset['port']}, found {second}")
    second = second[0]
    literal.clear()
    free.clear()
    force_stored(second, 1 if reset["active"] == "low" else 0)

    # clock gates on the path from the clock port
    gates_by_name = {}
    for name, cell in cells.items():
        if cell["type"].startswith("ICG"):
            gates_by_name[name] = cell["connections"]
    if args.cut_gate:
        cut = [name for name in gates_by_name if args.cut_gate in name]
        if len(cut) != 1:
            raise CheckError(f"--cut-gate {args.cut_gate} matches {len(cut)} clock gates")
        forced[gates_by_name[cut[0]]["ENA"][0]] = 1
        notes.append(f"enable of {cut[0]} tied high")

    def clock_enable(bit):
        enable = 1
        while bit not in port_of_bit:
            source = driver.get(bit)
            if source is None or not cells[source[0]]["type"].startswith("ICG"):
                raise CheckError(f"clock net {bit} is driven by {source}")
            pins = gates_by_name[source[0]]
            enable = aig.conj(enable, aig.disj(net(pins["ENA"][0]), net(pins["SE"][0])))
            bit = pins["CLK"][0]
        return enable, port_of_bit[bit][0]

    # a flop is held when its clock is gated off or D equals Q
    outputs = {}
    domains = collections.Counter()
    for instance, pins in flops.items():
        enable, clock = clock_enable(pins["C"][0])
        domains[clock] += 1
        outputs[instance] = aig.conj(enable, aig.xor(net(pins["D"][0]), net(pins["Q"][0])))

    # every output left after propagation goes to one SAT call each
    open_outputs = [instance for instance, value in outputs.items() if value not in (0, 1)]
    unheld = [instance for instance, value in outputs.items() if value == 1]
    if open_outputs:
        aiger = work / "unheld.aig"
        proved = work / "unheld_proved.aig"
        aig.write(aiger, [outputs[instance] for instance in open_outputs])
        command = ["yosys-abc", "-c",
                   f"&r {aiger}; &sat -a -z -C {SAT_CONFLICTS} -v; &w {proved}"]
        run(command, work / "abc.log", 600)
        log = (work / "abc.log").read_text()
        counts = {kind: int(value) for kind, value in
                  re.findall(r"^(Unsat|Sat|Undef)\s+calls\s+(\d+)", log, re.M)}
        if set(counts) != {"Unsat", "Sat", "Undef"}:
            raise CheckError(f"unreadable SAT summary in {work / 'abc.log'}")
        if counts["Undef"]:
            raise CheckError(f"{counts['Undef']} flops undecided within {SAT_CONFLICTS} conflicts")
        header, _, rest = proved.read_bytes().partition(b"\n")
        fields = header.split()
        if fields[0] != b"aig" or int(fields[4]) != len(open_outputs):
            raise CheckError(f"unreadable {proved}")
        results = [int(line) for line in rest.split(b"\n")[:len(open_outputs)]]
        satisfiable = [instance for instance, value in zip(open_outputs, results) if value != 0]
        if len(satisfiable) != counts["Sat"] or len(open_outputs) != counts["Sat"] + counts["Unsat"]:
            raise CheckError(f"SAT results do not add up in {work / 'abc.log'}")
        unheld += satisfiable

    # group by the register's instance in the rtl
    def owner(instance):
        base = instance.split("$")[0]
        found = owners.get(base)
        if found is None:
            path = base.rsplit(".", 1)[0] if "." in base else ""
            return path, "", False
        return found[0], found[1], True

    groups = collections.defaultdict(list)
    verdicts = {}
    for instance in unheld:
        path, module, mapped = owner(instance)
        if instance == stall:
            key, allowed = "stall_q", True
        elif mapped and module == SYNC_MODULE:
            key, allowed = f"{path} (synchronizer)", True
        else:
            key = (path or design["top"]) + ("" if mapped else " (by name)")
            allowed = mapped and path.split(".")[0] in args.allow
        groups[key].append(instance)
        verdicts[key] = allowed

    bad = sorted(key for key, allowed in verdicts.items() if not allowed)
    summary = [
        f"netlist {args.netlist}, cells mapped back to Yosys gates from the TT Liberty functions",
        f"conditions: stall_q ({stall}) = 1, {second} released, scan_en = 0",
        f"flops {len(flops)} ({', '.join(f'{clock} {count}' for clock, count in sorted(domains.items()))}), "
        f"held {len(flops) - len(unheld)}, not held {len(unheld)}",
        f"free inputs of the model: {', '.join(f'{kind} {count}' for kind, count in sorted(free.items()))}",
    ]
    summary += [f"note: {note}" for note in notes]
    summary.append("")
    summary.append(f"{'flops':>6}  {'group':<40}  verdict")
    for key in sorted(groups):
        summary.append(f"{len(groups[key]):>6}  {key:<40}  {'allowed' if verdicts[key] else 'NOT ALLOWED'}")
    details = []
    for key in sorted(groups):
        details.append("")
        details.append(f"{key}:")
        details += [f"  {instance}" for instance in sorted(groups[key])]
    report.write_text("\n".join(summary + details) + "\n")

    print("\n".join(summary))
    print(f"stall: list in {args.report}, {time.time() - start:.0f} s")
    if bad:
        print(f"stall: FAIL, flops outside the allowed set run during a stall: {', '.join(bad)}")
        return 1
    print("stall: PASS, only allowed flops run during a stall")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"stall: FAIL, {error}")
        sys.exit(1)
