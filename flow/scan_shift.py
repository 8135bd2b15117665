#!/usr/bin/env python3
import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
BENCH = ROOT / "tests/scan/sru_scan_tb.sv"
PROJECT_MODELS = sorted((ROOT / "tb/models").glob("*.sv"))
VTS = ("R", "L", "SL")
WINDOW = 128

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
SCAN_GATE = re.compile(r"^AND2x\d+_ASAP7_75t_")

WRITE_NETLIST = """\
read_db $::env(SCAN_ODB)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
"""


class Failure(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{command[0]} failed ({result.returncode}), see {log}")


# netlist reading

TOKEN = re.compile(r"""
   (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  |(?P<escaped>\\\S+)
  |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  |(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  |(?P<symbol>[()\[\]{}.,;:=#])
""", re.X | re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"netlist line {line}: cannot read {text[position:position + 20]!r}")
        if match.lastgroup != "space":
            found.append((match.lastgroup, match.group(), match.start(), match.end()))
        position = match.end()
    return found


def net_key(expression):
    if len(expression) == 1:
        return expression[0][1]
    if len(expression) == 4 and expression[0][0] == "name" and expression[1][1] == "[" and expression[3][1] == "]":
        return f"{expression[0][1]}[{expression[2][1]}]"
    return " ".join(token[1] for token in expression)


def instance_name(text):
    return text[1:] if text.startswith("\\") else text


class Netlist:
    def __init__(self, text, outputs):
        self.text = text
        self.cells = {}
        self.pins = {}
        self.spans = {}
        self.driver = {}
        statement = []
        for token in tokens(text):
            if token[1] == ";":
                self.statement(statement, outputs)
                statement = []
            elif token[1] == "endmodule" and not statement:
                continue
            else:
                statement.append(token)
        if statement:
            raise Failure("netlist ends inside a statement")

    def statement(self, items, outputs):
        head = items[0][1]
        if head in ("module", "wire"):
            return
        if head in ("input", "output", "inout"):
            bits = None
            rest = items[1:]
            if rest and rest[0][1] == "[":
                high, low = int(rest[1][1]), int(rest[3][1])
                bits = range(min(high, low), max(high, low) + 1)
                rest = rest[5:]
            for name in (token[1] for token in rest if token[1] != ","):
                for key in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                    if head == "input":
                        self.driver[key] = ("port", key)
            return
        if head == "assign":
            equals = next(index for index, token in enumerate(items) if token[1] == "=")
            self.driver[net_key(items[1:equals])] = ("assign", net_key(items[equals + 1:]))
            return

        cell, name = head, instance_name(items[1][1])
        if items[2][1] != "(" or items[-1][1] != ")":
            raise Failure(f"netlist: cannot read instance {name}")
        self.cells[name] = cell
        pins = self.pins[name] = {}
        spans = self.spans[name] = {}
        index = 3
        while index < len(items) - 1:
            if items[index][1] == ",":
                index += 1
                continue
            if items[index][1] != "." or items[index + 2][1] != "(":
                raise Failure(f"netlist: cannot read the pins of {name}")
            pin = items[index + 1][1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(items[end][1], 0)
                end += 1
            expression = items[index + 3:end - 1]
            if expression:
                pins[pin] = net_key(expression)
                spans[pin] = (expression[0][2], expression[-1][3])
                if pin in outputs.get(cell, ()):
                    self.driver[pins[pin]] = ("cell", name, pin)
            index = end

    # the net's source through buffers, inverters and the scan_en gate at each scan output
    def source(self, net):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, pin = driver
            cell = self.cells[name]
            pins = self.pins[name]
            if SCAN_FLOP.match(cell):
                return ("flop", name, pin), inversions
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += bool(INVERTER.match(cell))
                net = pins.get("A")
                continue
            if SCAN_GATE.match(cell):
                enables = [pin for pin in ("A", "B") if self.source(pins.get(pin))[0] == ("port", "scan_en")]
                if len(enables) == 1:
                    net = pins["B" if enables == ["A"] else "A"]
                    continue
            return ("cell", name, cell), inversions
        return ("loop", net), inversions

    # (flops from scan_in, inverting stages, error)
    def chain(self, index):
        flops = []
        inversions = 0
        net = f"scan_out[{index}]"
        while True:
            origin, inverted = self.source(net)
            inversions += inverted
            if origin == ("port", f"scan_in[{index}]"):
                return flops[::-1], inversions, None
            if origin[0] != "flop" or origin[2] != "QN" or origin[1] in flops:
                return flops[::-1], inversions, f"reaches {' '.join(origin)}"
            flops.append(origin[1])
            inversions += 1
            net = self.pins[origin[1]].get("SI")


# cell models

def module_outputs(text):
    outputs = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
        names = set()
        for declaration in re.finditer(r"\boutput\s+(?:(?:reg|wire|logic)\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)", match.group(2)):
            names.update(name.strip() for name in declaration.group(1).split(","))
        outputs[match.group(1)] = names - {"input", "output", "inout"}
    return outputs


# The kit's flops are UDPs with no delay from CLK to QN. Each gets 10 ps so that every flop
# samples before any output moves, whatever the depth of its zero-delay clock tree.
def write_models(folder):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.v"):
        old.unlink()
    own = {}
    for path in PROJECT_MODELS:
        own.update(module_outputs(path.read_text()))
    outputs = dict(own)
    kit_files = sorted(KIT_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not kit_files:
        raise Failure(f"no cell models in {KIT_MODELS}")
    files = []
    delayed = 0
    for path in kit_files:
        text = path.read_text()
        text, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.01) (\1, \2);", text)
        delayed += count
        for vt in VTS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            copy = re.sub(r"\bmodule\s+(\w+)\b.*?\bendmodule\b",
                          lambda match: "" if match.group(1) in own else match.group(0), copy, flags=re.S)
            for module, names in module_outputs(copy).items():
                outputs.setdefault(module, names)
            target = folder / path.name.replace("_RVT_", f"_{vt}VT_")
            target.write_text(f"// generated by flow/scan_shift.py from {path.name}\n" + copy)
            files.append(target)
    if not delayed:
        raise Failure("no flop output found in the kit's models")
    return files, outputs


# shift stimulus and response

def stimulus(chains, cycles, seed):
    generator = random.Random(seed)
    return {chain: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}


def write_stimulus(path, bits, cycles):
    with open(path, "w") as out:
        for t in range(cycles):
            out.write(f"{sum(bits[chain][t] << chain for chain in bits):04x}\n")


def read_response(path, cycles):
    lines = [line.strip().lower() for line in open(path)]
    valid = [line for line in lines if re.fullmatch(r"[01xz]{16}", line)]
    if len(valid) != len(lines) or len(lines) != cycles:
        raise Failure(f"{path}: {len(valid)} strobes of 16 bits and {len(lines) - len(valid)} other lines for {cycles} cycles")
    return {chain: [int(line[15 - chain]) if line[15 - chain] in "01" else None for line in lines] for chain in range(16)}


# smallest shift and polarity at which every strobe from there on repeats the input
def measure(driven, seen):
    cycles = len(driven)
    for latency in range(cycles - WINDOW // 2 + 1):
        for inverted in (0, 1):
            if all(seen[t] == driven[t - latency] ^ inverted for t in range(latency, cycles)):
                return latency, inverted
    return None


def read_chains(path):
    chains = {}
    with open(path) as table:
        header = table.readline().split()
        if header != ["chain", "position", "instance", "clock"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise Failure(f"{path} line {number}: {line.strip()!r}")
            chain, position = int(fields[0]), int(fields[1])
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                raise Failure(f"{path} line {number}: position {position} out of order")
            entries.append((fields[2].replace("\\", ""), fields[3]))
    return chains


def main():
    parser = argparse.ArgumentParser(description="gate-level scan shift of the sru netlist")
    default_odb = ROOT / "build/sru/6_final.odb"
    if not default_odb.exists():
        default_odb = ROOT / "build/sru/3_place.odb"
    parser.add_argument("odb", nargs="?", default=str(default_odb))
    parser.add_argument("--chains", default=str(ROOT / "build/sru/scan_chains.tsv"))
    parser.add_argument("--work", default=str(ROOT / "build/scan"))
    parser.add_argument("--break-chain", type=int, metavar="CHAIN",
                        help="feed the SI of the flop in the middle of CHAIN from the SI of the flop before it")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    odb = Path(args.odb).absolute()
    start = time.time()
    print(f"scan shift: {args.odb}")

    chains = set(range(16))
    results = {}
    try:
        expected = read_chains(args.chains)
        chains |= set(expected)
        if not odb.exists():
            raise Failure(f"{odb} does not exist")

        # netlist
        netlist_path = work / "sru.v"
        (work / "write_netlist.tcl").write_text(WRITE_NETLIST)
        os.environ["SCAN_ODB"] = str(odb)
        os.environ["SCAN_NETLIST"] = str(netlist_path)
        run(["openroad", "-exit", "-no_init", "-threads", "1", str(work / "write_netlist.tcl")],
            work / "write_netlist.log", args.timeout)
        model_files, outputs = write_models(work / "models")
        netlist = Netlist(netlist_path.read_text(), outputs)
        print(f"netlist: {len(netlist.cells)} cells, {time.time() - start:.0f} s")

        if args.break_chain is not None:
            flops, _, error = netlist.chain(args.break_chain)
            if error or len(flops) < 3:
                raise Failure(f"chain {args.break_chain} cannot be broken: {error or 'too short'}")
            position = len(flops) // 2
            victim, bypassed = flops[position], flops[position - 1]
            first, last = netlist.spans[victim]["SI"]
            source = netlist.spans[bypassed]["SI"]
            # an escaped name ends at white space
            text = netlist.text[:first] + netlist.text[source[0]:source[1]] + " " + netlist.text[last:]
            netlist_path = work / "sru_broken.v"
            netlist_path.write_text(text)
            netlist = Netlist(text, outputs)
            print(f"broken: chain {args.break_chain} position {position} takes the SI of position {position - 1}")

        missing = sorted(set(netlist.cells.values()) - set(outputs))
        if missing:
            raise Failure(f"no model for {len(missing)} cells: {' '.join(missing[:8])}")

        traced = {chain: netlist.chain(chain) for chain in range(16)}
        longest = max([len(entries) for entries in expected.values()] + [len(flops) for flops, _, _ in traced.values()])
        cycles = longest + WINDOW

        # simulation
        stimulus_path = work / "stimulus.hex"
        response_path = work / "response.txt"
        driven = stimulus(range(16), cycles, args.seed)
        write_stimulus(stimulus_path, driven, cycles)
        if response_path.exists():
            response_path.unlink()
        simulation = work / "sru_scan_tb.vvp"
        run(["iverilog", "-g2012", "-s", "sru_scan_tb", "-o", str(simulation), str(BENCH), str(netlist_path)]
            + [str(path) for path in PROJECT_MODELS] + [str(path) for path in model_files],
            work / "compile.log", args.timeout)
        print(f"compiled: {time.time() - start:.0f} s")
        run(["vvp", "-n", str(simulation), f"+stimulus={stimulus_path}", f"+response={response_path}", f"+cycles={cycles}"],
            work / "simulate.log", args.timeout)
        seen = read_response(response_path, cycles)
        print(f"simulated: {cycles} cycles, {time.time() - start:.0f} s")

        # per chain
        print(f"{'chain':<6}{'clock':<10}{'table':>6}{'netlist':>9}{'latency':>9}  {'output':<10}result")
        for chain in sorted(chains):
            entries = expected.get(chain, [])
            flops, inversions, error = traced.get(chain, ([], 0, "no such scan port"))
            clocks = sorted({clock for _, clock in entries})
            found = measure(driven[chain], seen[chain]) if chain in driven else None
            problems = []
            if not entries:
                problems.append("not in the chain table")
            if error:
                problems.append(f"netlist trace {error} after {len(flops)} flops")
            elif [name for name, _ in entries] != flops:
                differ = next((position for position, (entry, flop) in enumerate(zip(entries, flops)) if entry[0] != flop),
                              min(len(entries), len(flops)))
                problems.append(f"netlist order differs from the table at position {differ}")
            if len(clocks) != 1:
                problems.append(f"clocks {','.join(clocks) or 'none'}")
            if found is None:
                problems.append("input never seen at scan_out")
            else:
                latency, inverted = found
                if latency != len(entries):
                    problems.append(f"latency {latency}, table length {len(entries)}")
                if not error and inverted != inversions % 2:
                    problems.append(f"{'inverted' if inverted else 'true'} output, netlist implies {'inverted' if inversions % 2 else 'true'}")
            results[chain] = not problems
            latency_text = str(found[0]) if found else "-"
            output_text = ("inverted" if found[1] else "true") if found else "-"
            result = "pass" if not problems else "FAIL (" + "; ".join(problems) + ")"
            print(f"{chain:<6}{','.join(clocks) or '-':<10}{len(entries):>6}{len(flops):>9}{latency_text:>9}  {output_text:<10}{result}")
    except (Failure, OSError) as failure:
        print(f"error: {failure}")

    passed = sum(results.values())
    print(f"{passed} passed, {len(chains) - passed} failed")
    print(f"runtime: {time.time() - start:.0f} s")
    return 0 if passed == len(chains) else 1


if __name__ == "__main__":
    sys.exit(main())
