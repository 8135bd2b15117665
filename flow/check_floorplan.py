import csv
import fnmatch
import re
import subprocess
import sys

import odb

SETTINGS = [
    "target_utilization", "aspect_ratio", "die_area", "core_area", "row_height", "macro_places", "macro_halo",
    "min_row_width", "signal_layers", "clock_layers", "west_ports", "east_ports", "south_ports",
    "scan_chains", "core_chains", "chain_balance", "async_ports", "clock_ports",
    "pin_layer_horizontal", "pin_layer_vertical", "west_bus", "east_bus", "west_controls", "east_controls",
    "south_pitch", "south_band", "spare_mix", "spare_clusters", "spare_reach",
]

PAIRS = (("u_ibuf0", "u_ibuf1"), ("u_cbank0", "u_cbank1"), ("u_obuf0", "u_obuf1"))
PIN_PLAN = "flow/pin_plan.tsv"
UTILIZATION = 0.54
ASPECT = 1.5
GAP = 14.0
CHAINS = 16
BALANCE = 0.05
SIGNAL_LAYERS = ("M2", "M7")
SLVT_SHARE = 0.32

failures = []
passes = []


def judge(ok, text):
    (passes if ok else failures).append(text)
    print(("PASS " if ok else "FAIL ") + text)


def settings():
    script = "source flow/config.tcl\n" + "".join(
        f'puts "{name}\\t[string map {{"\\n" " "}} [set {name}]]"\n' for name in SETTINGS)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    values = {}
    for line in result.stdout.splitlines():
        name, value = line.split("\t", 1)
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise SystemExit(f"FAIL settings missing from flow/config.tcl: {missing}")
    return values


def tcl_list(text):
    return re.findall(r"\{([^{}]*)\}|(\S+)", text)


def load(path):
    db = odb.dbDatabase.create()
    db = odb.read_db(db, path)
    if db is None or db.getChip() is None:
        raise SystemExit(f"FAIL cannot read {path}")
    return db, db.getChip().getBlock()


def is_cell(master):
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP")


def microns(text, dbu):
    return [round(float(value) * dbu) for value in text.split()]


def check_outline(block, dbu, config):
    die = block.getDieArea()
    core = block.getCoreArea()
    box = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]
    judge(box == microns(config["die_area"], dbu), f"die {[v / dbu for v in box]} um as fixed {config['die_area']}")
    box = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
    judge(box == microns(config["core_area"], dbu), f"core {[v / dbu for v in box]} um as fixed {config['core_area']}")
    width = die.dx() / dbu
    height = die.dy() / dbu
    judge(abs(float(config["aspect_ratio"]) - ASPECT) < 1e-9, f"aspect setting {config['aspect_ratio']}")
    judge(abs(width / height - ASPECT) <= 0.01 and width > height,
          f"outline {width:.2f} x {height:.2f} um, ratio {width / height:.3f}, long side west to east")


def check_utilization(path, config):
    db, block = load(path)
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or is_cell(master):
            area += master.getWidth() * master.getHeight()
    utilization = area / (core.dx() * core.dy())
    judge(abs(float(config["target_utilization"]) - UTILIZATION) < 1e-9,
          f"utilization setting {config['target_utilization']}")
    judge(abs(utilization - UTILIZATION) <= 0.01,
          f"utilization at floorplan {100 * utilization:.1f}% (cells and macros over the core)")


def check_rows(block, dbu, config):
    x1, y1, x2, y2 = microns(config["core_area"], dbu)
    height = round(float(config["row_height"]) * dbu)
    count = (y2 - y1) // height
    rows = list(block.getRows())
    levels = sorted({row.getBBox().yMin() for row in rows})
    judge(levels == [y1 + k * height for k in range(count)],
          f"{len(levels)} row levels from {levels[0] / dbu if levels else 0:.2f} um on a {height / dbu:.2f} um pitch, "
          f"{count} fixed from {y1 / dbu:.2f} um")
    outside = [row.getName() for row in rows
               if row.getBBox().xMin() < x1 or row.getBBox().xMax() > x2 or row.getBBox().yMax() > y2]
    judge(not outside, f"every row inside the fixed core ({len(outside)} outside)")
    low = min((inst.getBBox().yMin() for inst in block.getInsts() if inst.getMaster().isBlock()), default=y2)
    short = [row.getName() for row in rows if row.getBBox().yMax() <= low - round(2.0 * dbu)
             and (row.getBBox().xMin() != x1 or row.getBBox().xMax() != x2)]
    judge(not short, f"rows south of the macros span the core ({len(short)} do not)")


def check_macros(block, dbu, config):
    core = block.getCoreArea()
    macros = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().isBlock()}
    judge(len(macros) == 6, f"{len(macros)} macros")
    places = config["macro_places"].split()
    places = {places[i]: (round(float(places[i + 1]) * dbu), round(float(places[i + 2]) * dbu), places[i + 3])
              for i in range(0, len(places), 4)}
    judge(sorted(places) == sorted(name for pair in PAIRS for name in pair), f"macro places for {sorted(places)}")
    found = {}
    for west, east in PAIRS:
        for name in (west, east):
            match = [inst for full, inst in macros.items() if re.search(rf"(^|[./]){name}[./]u_ram$", full)]
            judge(len(match) == 1, f"macro {name} found once")
            if match:
                found[name] = match[0]
    for name, inst in found.items():
        if name not in places:
            continue
        x, y, orientation = places[name]
        box = inst.getBBox()
        judge((box.xMin(), box.yMin(), inst.getOrient()) == (x, y, orientation),
              f"{name} at {box.xMin() / dbu:.3f} {box.yMin() / dbu:.3f} {inst.getOrient()}, "
              f"fixed at {x / dbu:.3f} {y / dbu:.3f} {orientation}")
    order = []
    for west, east in PAIRS:
        if west not in found or east not in found:
            continue
        a, b = found[west], found[east]
        box_a, box_b = a.getBBox(), b.getBBox()
        judge(a.getOrient() == "R0", f"{west} orientation {a.getOrient()} (pins west)")
        judge(b.getOrient() == "MY", f"{east} orientation {b.getOrient()} (pins east)")
        for name, box in ((west, box_a), (east, box_b)):
            judge(box.yMax() == core.yMax(), f"{name} flush with the north edge ({(core.yMax() - box.yMax()) / dbu:.3f} um)")
        judge(box_a.xMax() == box_b.xMin(), f"{west} and {east} back to back")
        order.append(box_a.xMin())
        for inst in (a, b):
            judge(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{inst.getName()} fixed ({inst.getPlacementStatus()})")
    judge(order == sorted(order), "pairs run west to east: input buffers, constant banks, output buffers")
    return list(macros.values())


def overlaps(box, x1, y1, x2, y2):
    return box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax()


def check_keepouts(block, dbu, config, macros):
    core = block.getCoreArea()
    halo_x, halo_y = (round(float(value) * dbu) for value in config["macro_halo"].split())
    judge(float(config["min_row_width"]) >= GAP, f"narrow gap setting {config['min_row_width']} um")
    zones = []
    for inst in macros:
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y))
    edges = sorted({core.xMin(), core.xMax()} | {i.getBBox().xMin() for i in macros} | {i.getBBox().xMax() for i in macros})
    low = min(i.getBBox().yMin() for i in macros)
    for left, right in zip(edges, edges[1:]):
        if 0 < right - left < GAP * dbu:
            zones.append((f"gap {left / dbu:.1f}-{right / dbu:.1f} um", left, low - halo_y, right, core.yMax()))
    bad_rows = [row.getName() for row in block.getRows()
                if any(overlaps(row.getBBox(), *zone[1:]) for zone in zones)]
    judge(not bad_rows, f"no row inside a macro halo or a narrow gap ({len(bad_rows)} found)")
    bad_cells = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.getPlacementStatus() != "NONE"
                 and any(overlaps(inst.getBBox(), *zone[1:]) for zone in zones)]
    judge(not bad_cells, f"no cell inside a keep-out ({len(bad_cells)} found{': ' + ', '.join(bad_cells[:5]) if bad_cells else ''})")
    short = [row.getName() for row in block.getRows() if row.getBBox().dx() < GAP * dbu]
    judge(not short, f"no row shorter than {GAP:.0f} um ({len(short)} found)")


def check_pins(block, dbu, config):
    die = block.getDieArea()
    sides = [("west", config["west_ports"].split(), lambda b: b.xMin() == die.xMin()),
             ("east", config["east_ports"].split(), lambda b: b.xMax() == die.xMax()),
             ("south", config["south_ports"].split(), lambda b: b.yMin() == die.yMin())]
    for side, patterns, on_edge in sides:
        terms = [t for t in block.getBTerms() if any(fnmatch.fnmatchcase(t.getName(), p) for p in patterns)]
        wrong = [t.getName() for t in terms
                 if not t.getBPins() or not all(on_edge(pin.getBBox()) for pin in t.getBPins())]
        judge(terms and not wrong, f"{len(terms)} {side} pins on the {side} edge ({len(wrong)} elsewhere{': ' + ', '.join(wrong[:5]) if wrong else ''})")
    clock = block.findBTerm("core_clk")
    box = clock.getBPins()[0].getBBox() if clock and clock.getBPins() else None
    near = box is not None and (box.yMin() == die.yMin() or box.xMin() == die.xMin()) \
        and box.xMin() - die.xMin() < 10 * dbu and box.yMin() - die.yMin() < 10 * dbu
    judge(near, "core_clk at the southwest corner")
    unplaced = [t.getName() for t in block.getBTerms()
                if t.getSigType() not in ("POWER", "GROUND") and not t.getBPins()]
    judge(not unplaced, f"every signal port placed ({len(unplaced)} not)")
    layers = {box.getTechLayer().getName() for t in block.getBTerms() if t.getSigType() not in ("POWER", "GROUND")
              for pin in t.getBPins() for box in pin.getBoxes()}
    judge(layers <= {"M2", "M3", "M4", "M5", "M6", "M7"}, f"signal pins on {sorted(layers)}")
    supply = {box.getTechLayer().getName() for t in block.getBTerms() if t.getSigType() in ("POWER", "GROUND")
              for pin in t.getBPins() for box in pin.getBoxes()}
    judge(supply == {"M9"}, f"supply pins on {sorted(supply)}")


def pin_box(bterm):
    boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
             for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if len(boxes) == 1 else None


def bus(block, name):
    bits = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(rf"{re.escape(name)}\[(\d+)\]", bterm.getName())
        if match:
            bits[int(match.group(1))] = bterm
    return [bits[index] for index in sorted(bits)] if bits else [block.findBTerm(name)]


def check_pin_table(block):
    # every port where the committed pin plan puts it
    try:
        with open(PIN_PLAN) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if not line.startswith("#")]
    except OSError as error:
        judge(False, f"pin plan {PIN_PLAN} readable ({error})")
        return
    header, rows = rows[0], rows[1:]
    plan = {}
    for row in rows:
        record = dict(zip(header, row))
        plan.setdefault(record["port"], []).append(
            (record["layer"], int(record["x1"]), int(record["y1"]), int(record["x2"]), int(record["y2"])))
    actual = {}
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                actual.setdefault(bterm.getName(), []).append(
                    (box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            actual.pop(bterm.getName(), None)
    differ = sorted(name for name in set(plan) | set(actual) if sorted(plan.get(name, [])) != sorted(actual.get(name, [])))
    judge(plan and not differ, f"{len(actual)} signal ports as in {PIN_PLAN} ({len(differ)} differ{': ' + ', '.join(differ[:5]) if differ else ''})")


def check_pin_plan(floorplan, block, config):
    # every port where the floorplan put it, fixed
    _, planned = load(floorplan)
    moved = []
    loose = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        plan = planned.findBTerm(bterm.getName())
        if plan is None or pin_box(plan) is None or pin_box(bterm) != pin_box(plan):
            moved.append(bterm.getName())
        if any(pin.getPlacementStatus() != "FIRM" for pin in bterm.getBPins()):
            loose.append(bterm.getName())
    judge(not moved, f"every port at its planned position ({len(moved)} moved{': ' + ', '.join(moved[:5]) if moved else ''})")
    judge(not loose, f"every port fixed ({len(loose)} not{': ' + ', '.join(loose[:5]) if loose else ''})")

    # stream buses in line with their SRAM pins, controls after them on the same pitch
    dbu = planned.getDefUnits()
    for side, layer in (("west", config["pin_layer_horizontal"]), ("east", config["pin_layer_horizontal"])):
        name, macro, macro_pin = config[f"{side}_bus"].split()
        ram = [inst for inst in planned.getInsts() if re.search(rf"(^|[./]){macro}[./]u_ram$", inst.getName())]
        if len(ram) != 1:
            judge(False, f"{side} bus macro {macro} found once")
            continue
        bits = bus(planned, name)
        off = []
        for index, bterm in enumerate(bits):
            box = pin_box(bterm)
            iterm = ram[0].findITerm(f"{macro_pin}[{index}]")
            target = iterm.getBBox() if iterm else None
            if box is None or target is None or box[0] != layer or \
                    (box[2] + box[4]) != (target.yMin() + target.yMax()):
                off.append(bterm.getName())
        judge(len(bits) == 128 and not off,
              f"{len(bits)} {name} pins on {layer} in line with {macro} {macro_pin} ({len(off)} off)")
        centres = [(pin_box(bterm)[2] + pin_box(bterm)[4]) / 2 for bterm in bits if pin_box(bterm)]
        controls = [planned.findBTerm(port) for port in config[f"{side}_controls"].split()]
        steps = []
        previous = centres[-1] if centres else 0
        for bterm in controls:
            box = pin_box(bterm) if bterm else None
            steps.append(None if box is None else ((box[2] + box[4]) / 2 - previous) / dbu)
            previous = (box[2] + box[4]) / 2 if box else previous
        pitch = (centres[1] - centres[0]) / dbu if len(centres) > 1 else 0
        judge(bool(steps) and None not in steps and all(step > 0 and abs(step / pitch - round(step / pitch)) < 1e-6
                                                       for step in steps),
              f"{side} controls {config[side + '_controls']} after the bus on its {pitch:.3f} um pitch")

    # south edge: one layer, slots on the pitch, the band in its order, scan pins under their strips
    pitch = round(float(config["south_pitch"]) * dbu)
    south = [bterm for bterm in planned.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")
             and pin_box(bterm) and pin_box(bterm)[2] == planned.getDieArea().yMin() and bterm.getName() != "core_clk"]
    centres = {bterm.getName(): (pin_box(bterm)[1] + pin_box(bterm)[3]) // 2 for bterm in south}
    origin = min(centres.values()) % pitch if centres else 0
    off = [name for name, x in centres.items() if (x - origin) % pitch
           or pin_box(planned.findBTerm(name))[0] != config["pin_layer_vertical"]]
    judge(south and not off, f"{len(south)} south pins on {config['pin_layer_vertical']} slots of {pitch / dbu:.3f} um ({len(off)} off)")
    band = [bterm.getName() for name in config["south_band"].split() for bterm in bus(planned, name) if bterm]
    ordered = all(centres.get(a, 0) < centres.get(b, 0) for a, b in zip(band, band[1:]))
    judge(ordered and all(name in centres for name in band), f"south band of {len(band)} pins in its order, west to east")
    core = planned.getCoreArea()
    chains = int(config["core_chains"])
    strip = core.dx() / chains
    outside = [k for k in range(chains)
               if not (core.xMin() + k * strip - pitch <= centres.get(f"scan_in[{k}]", -1) < centres.get(f"scan_out[{k}]", -1)
                       <= core.xMin() + (k + 1) * strip + pitch)]
    judge(not outside, f"scan_in[k] and scan_out[k] under strip k, west to east ({len(outside)} not: {outside})")


def check_layers(block, config):
    tech = block.getDataBase().getTech()
    judge(config["signal_layers"] == "-".join(SIGNAL_LAYERS), f"signal layers {config['signal_layers']}")
    low, high = config["clock_layers"].split("-")
    numbers = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers() if layer.getRoutingLevel()}
    judge(numbers[SIGNAL_LAYERS[0]] <= numbers[low] <= numbers[high] <= numbers[SIGNAL_LAYERS[1]],
          f"clock layers {config['clock_layers']}")
    top = block.getMaxRoutingLayer()
    bottom = block.getMinRoutingLayer()
    judge((bottom, top) == (numbers[SIGNAL_LAYERS[0]], numbers[SIGNAL_LAYERS[1]]),
          f"database routing layers {bottom} to {top}")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source(net):
    while net is not None:
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return ("port", bterm.getName())
        iterm = driver(net)
        if iterm is None:
            return (None, None)
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|HB|CKINV)", master):
            net = inst.findITerm("A").getNet()
        else:
            return ("inst", inst.getName())
    return (None, None)


def check_chains(block, path, config):
    judge(int(config["scan_chains"]) == CHAINS and int(config["core_chains"]) == CHAINS - 1,
          f"chain settings {config['scan_chains']} and {config['core_chains']}")
    judge(float(config["chain_balance"]) <= BALANCE, f"balance setting {config['chain_balance']}")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    chains = {}
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row["instance"])
    judge(sorted(chains) == list(range(CHAINS)), f"{len(chains)} chains recorded")
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("DFF")]
    judge(not plain, f"every flop is a scan flop ({len(plain)} plain)")
    listed = [name for chain in chains.values() for name in chain]
    judge(sorted(listed) == sorted(flops), f"{len(listed)} chain entries for {len(flops)} scan flops, each once")
    clock_ports = config["clock_ports"].split()
    domain = {}
    for name, inst in flops.items():
        kind, root = source(inst.findITerm("CLK").getNet())
        domain[name] = root if kind == "port" and root in clock_ports else None
    async_ports = config["async_ports"].split()
    sizes = []
    for k in range(CHAINS):
        chain = [flops[name] for name in chains.get(k, []) if name in flops]
        if not chain:
            judge(False, f"chain {k} is empty")
            continue
        clocks = {domain[inst.getName()] for inst in chain}
        want = "apb_clk" if k == CHAINS - 1 else "core_clk"
        judge(clocks == {want}, f"chain {k}: {len(chain)} flops, all on {want}")
        if k < CHAINS - 1:
            sizes.append(len(chain))
        # repair may have buffered any of these nets, so each is traced back to its source
        previous = ("port", f"scan_in[{k}]")
        broken = 0
        for inst in chain:
            if source(inst.findITerm("SI").getNet()) != previous or \
                    source(inst.findITerm("SE").getNet()) != ("port", "scan_en"):
                broken += 1
            previous = ("inst", inst.getName())
        port = block.findBTerm(f"scan_out[{k}]")
        kind, gate = source(port.getNet()) if port else (None, None)
        gate = block.findInst(gate) if kind == "inst" else None
        gated = gate is not None and gate.getMaster().getName().startswith("AND2") and \
            sorted([source(gate.findITerm("A").getNet()), source(gate.findITerm("B").getNet())]) == \
            sorted([previous, ("port", "scan_en")])
        kind, origin = source(chain[-1].findITerm("D").getNet())
        first = (kind == "port" and origin in async_ports) or (
            kind == "inst" and origin in domain and domain[origin] != domain[chain[-1].getName()])
        judge(not first, f"chain {k} does not end on a first synchronizer stage")
    if sizes:
        spread = (max(sizes) - min(sizes)) / max(sizes)
        judge(spread <= BALANCE, f"core chains {min(sizes)} to {max(sizes)} flops, spread {100 * spread:.1f}%")


def edited_spares(edits):
    used = set()
    if edits:
        with open(edits) as handle:
            for line in handle:
                words = line.split("#", 1)[0].split()
                if len(words) >= 3 and words[0] in ("connect", "disconnect") and words[1].startswith("spare_"):
                    used.add(words[1])
    return used


def check_spares(block, dbu, config, placed_table, edits=None):
    mix = config["spare_mix"].split()
    mix = {mix[i]: (mix[i + 1], int(mix[i + 2])) for i in range(0, len(mix), 3)}
    planned = sum(int(count) for count in config["spare_clusters"].split()[1::2])
    insts = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    clusters = {}
    for inst in insts:
        match = re.fullmatch(r"spare_(\d+)_(tie|(\w+?)_(\d+))", inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append((match.group(3) or "tie", inst))
    judge(len(clusters) >= planned, f"{len(clusters)} spare clusters, {planned} planned by unit")
    wrong = []
    for number, members in sorted(clusters.items()):
        kinds = {}
        for kind, inst in members:
            kinds.setdefault(kind, []).append(inst.getMaster().getName())
        want = {kind: [master] * count for kind, (master, count) in mix.items()}
        want["tie"] = ["TIELOx1_ASAP7_75t_R"]
        if {kind: sorted(masters) for kind, masters in kinds.items()} != want:
            wrong.append(number)
    judge(clusters and not wrong, f"every cluster holds the planned mix ({len(wrong)} do not{': ' + str(wrong[:5]) if wrong else ''})")
    # A spare that the edit list names is used and has no input left on its cluster's tie; every
    # other spare keeps all of its logic inputs there.
    used = edited_spares(edits)
    missing = sorted(name for name in used if block.findInst(name) is None)
    judge(not missing, f"{len(used)} spares used by the edit list, all present ({len(missing)} not"
          f"{': ' + ', '.join(missing[:5]) if missing else ''})")
    tied_used, untied = [], []
    for number, members in clusters.items():
        for kind, inst in members:
            if kind == "tie":
                continue
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                      and iterm.getMTerm().getName() not in ("CLK", "SE", "SI")]
            on_tie = [iterm for iterm in inputs if iterm.getNet() and iterm.getNet().getName() == f"spare_{number}_low"]
            if inst.getName() in used:
                if on_tie:
                    tied_used.append(inst.getName())
            elif len(on_tie) != len(inputs):
                untied.append(inst.getName())
    unused = sum(1 for members in clusters.values() for kind, inst in members if kind != "tie") - len(used)
    judge(not tied_used, f"every used spare off its tie ({len(tied_used)} not{': ' + ', '.join(tied_used[:5]) if tied_used else ''})")
    judge(not untied, f"{unused} unused spares with every input on their cluster's tie ({len(untied)} not"
          f"{': ' + ', '.join(untied[:5]) if untied else ''})")
    revision = [block.findInst(f"u_apb_regs.u_revision.u_bit_{bit}") for bit in range(4)]
    partners = [block.findInst(f"spare_revision_{bit}") for bit in range(4)]
    judge(all(revision) and all(partners), "four revision ties with their partners of the other value")
    marked = [inst for inst in insts + [inst for inst in revision if inst]]
    built = any(net.getName().startswith("clknet") for net in block.getNets())
    loose = [inst.getName() for inst in marked
             if (not inst.isDoNotTouch() and (built or not inst.getMaster().isSequential()))
             or inst.getPlacementStatus() != "FIRM"]
    judge(not loose, f"{len(marked)} spares and revision ties fixed and dont_touch"
          f"{' (flops from the clock tree on)' if not built else ''} ({len(loose)} not{': ' + ', '.join(loose[:5]) if loose else ''})")
    far = [f"{bit}" for bit, (a, b) in enumerate(zip(revision, partners)) if a and b and
           abs(a.getBBox().xMin() - b.getBBox().xMin()) + abs(a.getBBox().yMin() - b.getBBox().yMin()) > 3 * dbu]
    judge(not far, f"each revision tie beside its partner ({len(far)} not)")
    try:
        with open(placed_table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        judge(False, f"spare table {placed_table} readable ({error})")
        rows = []
    moved = [row["name"] for row in rows if block.findInst(row["name"]) is None
             or block.findInst(row["name"]).getMaster().getName() != row["master"]
             or (block.findInst(row["name"]).getBBox().xMin(), block.findInst(row["name"]).getBBox().yMin())
             != (round(float(row["x"]) * dbu), round(float(row["y"]) * dbu))]
    judge(rows and len(rows) == len(marked) and not moved,
          f"{len(rows)} spares and ties where placement fixed them, {len(marked)} now ({len(moved)} moved or changed"
          f"{': ' + ', '.join(moved[:5]) if moved else ''})")
    centres = []
    for members in clusters.values():
        boxes = [inst.getBBox() for _, inst in members]
        centres.append((sum(b.xMin() + b.xMax() for b in boxes) / 2 / len(boxes),
                        sum(b.yMin() + b.yMax() for b in boxes) / 2 / len(boxes)))
    reach = float(config["spare_reach"])
    worst, farthest = 0.0, ""
    for inst in block.getInsts():
        if not is_cell(inst.getMaster()) or inst.getName().startswith("spare_") or \
                inst.getMaster().getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        box = inst.getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        distance = min((abs(x - cx) + abs(y - cy) for cx, cy in centres), default=float("inf"))
        if distance > worst:
            worst, farthest = distance, inst.getName()
    judge(worst / dbu <= reach, f"every cell within {worst / dbu:.1f} um of a spare cluster's centre, {reach:.0f} um allowed "
          f"(farthest {farthest})")


def check_slvt(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts() if is_cell(inst.getMaster())]
    cells = [name for name in cells if not name.startswith(("FILLER", "DECAP", "TAPCELL"))]
    slvt = sum(name.endswith("_SL") for name in cells)
    share = slvt / len(cells) if cells else 1.0
    judge(bool(cells) and share <= SLVT_SHARE, f"SLVT share {100 * share:.1f}% of {len(cells)} cells (at most 32%)")


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit("usage: check_floorplan.py FLOORPLAN.odb PLACED.odb CHAINS.tsv [EDITS]")
    floorplan, placed, chains = sys.argv[1:4]
    edits = sys.argv[4] if len(sys.argv) == 5 else None
    config = settings()
    check_utilization(floorplan, config)
    db, block = load(placed)
    dbu = block.getDefUnits()
    check_outline(block, dbu, config)
    check_rows(block, dbu, config)
    macros = check_macros(block, dbu, config)
    check_keepouts(block, dbu, config, macros)
    check_pins(block, dbu, config)
    check_pin_table(block)
    check_pin_plan(floorplan, block, config)
    check_layers(block, config)
    check_chains(block, chains, config)
    check_spares(block, dbu, config, chains.replace("scan_chains.tsv", "spares.tsv"), edits)
    check_slvt(block)
    print(f"{len(passes)} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
