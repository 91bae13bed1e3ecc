#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : floorplan and scan targets of both levels
# ============================================================================
"""Usage: check_floorplan.py [BUILD] [--grade G] [--odb BLOCK=FILE]...

Reads the latest database of each level under BUILD (default build) and the
flow settings, and prints one PASS, FAIL or SKIP line per check.  Exits 1
when any check fails or when no level has a database, and 2 on an unknown
speed grade.

  --grade G  speed grade (default 1125).  Another grade reads its settings
             from flow/grade_G, and BUILD defaults to build/grade_G.
"""

import os
import re
import sys

if any(argument in ("-h", "--help") for argument in sys.argv[1:]):
    print(__doc__.strip())
    sys.exit(0)

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STAGES = ["6_final", "6_4_route_repair", "6_3_route_detail", "6_2_route_global", "6_1_clock",
          "5_place_detail", "4_place_global", "3_power", "2_floorplan"]

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.03
MAX_CHANNEL = 12000    # 12 um
MIN_INNER_GAP = 10000  # 10 um from the inner edge to the macro row
PIN_CHANNEL = (10000, 12000)
CENTRE_TOLERANCE = 2160
MEMORY = "fakeregfile_128x64"
PARTITION = "dpoa_adapter"

results = {"PASS": 0, "FAIL": 0, "SKIP": 0}


def report(verdict, level, check, detail=""):
    results[verdict] += 1
    line = f"{verdict} {level}: {check}"
    if detail:
        line += f": {detail}"
    print(line)


def judge(level, check, problems):
    if problems:
        report("FAIL", level, check, "; ".join(problems[:5]))
    else:
        report("PASS", level, check)


def um(dbu):
    return dbu / 1000.0


# ---------------------------------------------------------------------------
# Settings and databases
# ---------------------------------------------------------------------------
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            # A grade's settings source the default grade's, by a path from
            # the repository root, where the flow runs
            sourced = re.match(r"^source\s+(\S+)\s*$", line)
            if sourced:
                settings.update(read_settings(os.path.join(ROOT, sourced.group(1))))
            found = re.match(r"^set\s+(\w+)\s+(.+?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2).strip("{}")
    return settings


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def latest(build, block):
    for stage in STAGES:
        path = os.path.join(build, block, stage + ".odb")
        if os.path.exists(path):
            return stage, path
    return None, None


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def pin_centre_y(box):
    return (box.yMin() + box.yMax()) // 2


def pin_centre_x(box):
    return (box.xMin() + box.xMax()) // 2


def stream_of(name):
    found = re.search(r"stream\\?\[(\d+)\\?\]", name)
    return int(found.group(1)) if found else None


def utilization(block):
    core = block.getCoreArea()
    used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
               for inst in block.getInsts())
    return used / (core.dx() * core.dy())


# ---------------------------------------------------------------------------
# Checks shared by both levels
# ---------------------------------------------------------------------------
def grid(settings):
    return (int(round(float(settings["grid_x"]) * 1000)),
            int(round(float(settings["grid_y"]) * 1000)))


def check_outline(level, block, settings):
    die = block.getDieArea()
    grid_x, grid_y = grid(settings)
    problems = []
    if die.dx() % grid_x or die.dy() % grid_y:
        problems.append(f"die {um(die.dx())} x {um(die.dy())} um off the {grid_x}/{grid_y} nm grid")
    judge(level, f"outline on the {um(grid_x)} x {um(grid_y)} um grid", problems)


def check_layers(level, block, settings, supply_layer):
    problems = []
    order = [layer.getName() for layer in block.getTech().getLayers()
             if layer.getType() == "ROUTING"]
    top = settings.get("max_layer")
    if top != {"dpoa_adapter": "M5", "dpoa_top": "M7"}[level]:
        problems.append(f"max_layer is {top}")
    for bterm in block.getBTerms():
        box = pin_box(bterm)
        if box is None:
            continue
        layer = box.getTechLayer().getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            if layer != supply_layer:
                problems.append(f"{bterm.getName()} on {layer}, not {supply_layer}")
        elif top in order and order.index(layer) > order.index(top):
            problems.append(f"{bterm.getName()} on {layer}, above {top}")
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        layer = highest_layer(wire, order)
        if top in order and layer and order.index(layer) > order.index(top):
            problems.append(f"net {net.getName()} routed on {layer}")
    judge(level, f"routing layers up to {top}, supply pins on {supply_layer}", problems)


def highest_layer(wire, order):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    highest = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return highest
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            name = decoder.getLayer().getName()
            if highest is None or order.index(name) > order.index(highest):
                highest = name


def check_unplaced_pins(level, block):
    problems = [bterm.getName() for bterm in block.getBTerms() if pin_box(bterm) is None]
    judge(level, "every port has a pin", [f"{len(problems)} ports without pins: {problems[:3]}"]
          if problems else [])


# A chain is traced from its scan input through buffers, SI pins and QN
# outputs to a scan output port
def scan_successors(net, seen):
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            found.append(("port", bterm.getName()))
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        pin = iterm.getMTerm().getName()
        if master.startswith("SDFH") and pin == "SI":
            found.append(("flop", inst))
        elif master.startswith("BUF") and inst.getName() not in seen:
            seen.add(inst.getName())
            output = inst.findITerm("Y").getNet()
            if output is not None:
                found.extend(scan_successors(output, seen))
    return found


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        if source is None:
            return None
        net = source.getNet()
    return None


def check_chains(level, block, settings, expected):
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not stitched:
        report("SKIP", level, "scan chains", "not stitched in this database")
        return
    problems = []
    tail_exclude = settings.get("scan_tail_exclude", "").split()
    chains = 0
    on_chain = set()
    for bit in expected:
        port = block.findBTerm(f"scan_in[{bit}]")
        net = port.getNet() if port else None
        chain = []
        ended = None
        while net is not None:
            successors = scan_successors(net, set())
            ports = [name for kind, name in successors if kind == "port"]
            next_flops = [inst for kind, inst in successors if kind == "flop"
                          and inst.getName() not in on_chain]
            if ports and not next_flops:
                ended = ports[0]
                break
            if len(next_flops) != 1:
                problems.append(f"chain {bit} forks or breaks after {len(chain)} flops")
                break
            flop = next_flops[0]
            on_chain.add(flop.getName())
            chain.append(flop)
            net = flop.findITerm("QN").getNet()
        if ended is None:
            if not problems:
                problems.append(f"chain {bit} reaches no scan output")
            continue
        chains += 1
        clocks = {clock_root(flop) for flop in chain}
        if len(clocks) != 1:
            problems.append(f"chain {bit} mixes clocks {sorted(map(str, clocks))}")
        last = chain[-1].getName() if chain else ""
        if any(re.fullmatch(pattern.replace("*", ".*"), last) for pattern in tail_exclude):
            problems.append(f"chain {bit} ends on {last}")
    if chains != len(expected):
        problems.append(f"{chains} chains, {len(expected)} expected")
    if len(on_chain) != len(flops):
        problems.append(f"{len(flops) - len(on_chain)} scan flops on no chain")
    judge(level, f"{len(expected)} scan chains, one clock each, {len(on_chain)} flops", problems)


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
def check_partition(path, stage, settings):
    level = PARTITION
    block = load(path)
    die = block.getDieArea()
    core = block.getCoreArea()
    print(f"{level}: {stage} ({path})")

    check_outline(level, block, settings)

    floorplan_path = os.path.join(os.path.dirname(path), "3_power.odb")
    if path.endswith("2_floorplan.odb") or not os.path.exists(floorplan_path):
        floorplan_path = path
    fraction = utilization(load(floorplan_path) if floorplan_path != path else block)
    problems = []
    if abs(fraction - UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"{100 * fraction:.1f}% at floorplan")
    judge(level, f"utilization {100 * fraction:.1f}% at floorplan, target 52%", problems)

    # Macro row
    memories = sorted((inst for inst in block.getInsts()
                       if inst.getMaster().getName() == MEMORY),
                      key=lambda inst: inst.getBBox().xMin())
    problems = []
    if len(memories) != 8:
        problems.append(f"{len(memories)} memories")
    for index, inst in enumerate(memories):
        box = inst.getBBox()
        wanted = "MY" if index % 2 == 0 else "R0"
        if inst.getOrient() != wanted:
            problems.append(f"{inst.getName()} is {inst.getOrient()}, {wanted} expected")
        if box.yMax() != core.yMax():
            problems.append(f"{inst.getName()} top at {um(box.yMax())}, core edge {um(core.yMax())}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"{inst.getName()} not fixed")
        if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin():
            problems.append(f"{inst.getName()} outside the core")
    for west, east in zip(memories[0::2], memories[1::2]):
        if stream_of(west.getName()) != stream_of(east.getName()):
            problems.append(f"pair {west.getName()} / {east.getName()} mixes streams")
        channel = east.getBBox().xMin() - west.getBBox().xMax()
        if not PIN_CHANNEL[0] <= channel <= PIN_CHANNEL[1]:
            problems.append(f"pin channel of stream {stream_of(west.getName())} is {um(channel)} um")
    for left, right in zip(memories[1::2], memories[2::2]):
        if left.getBBox().xMax() != right.getBBox().xMin():
            problems.append(f"pairs apart between {left.getName()} and {right.getName()}")
    if memories:
        gap = core.xMax() - memories[-1].getBBox().xMax()
        if gap < MIN_INNER_GAP:
            problems.append(f"row {um(gap)} um from the inner edge")
    judge(level, "macro row: MY/R0 pairs, channels, flush north, 10 um inner gap", problems)

    # Keep-outs: no row and no cell within the halo
    halo = int(round(float(settings.get("macro_halo", "0")) * 1000))
    problems = []
    for inst in memories:
        box = inst.getBBox()
        xl, yl, xh, yh = box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo
        for row in block.getRows():
            rbox = row.getBBox()
            if rbox.xMin() < xh and rbox.xMax() > xl and rbox.yMin() < yh and rbox.yMax() > yl:
                problems.append(f"row {row.getName()} inside the halo of {inst.getName()}")
                break
    # Global placement is not legal yet, so its cells may graze a halo
    legal = stage != "4_place_global"
    for inst in block.getInsts() if legal else []:
        if inst.getMaster().isBlock() or inst.getPlacementStatus() == "NONE":
            continue
        box = inst.getBBox()
        for memory in memories:
            mbox = memory.getBBox()
            if (box.xMin() < mbox.xMax() + halo and box.xMax() > mbox.xMin() - halo and
                    box.yMin() < mbox.yMax() + halo and box.yMax() > mbox.yMin() - halo):
                problems.append(f"cell {inst.getName()} inside the halo of {memory.getName()}")
                break
    judged = "rows and cells" if legal else "rows; cells once legalized"
    judge(level, f"macro halos of {halo / 1000} um ({judged})", problems)

    # Pins
    check_unplaced_pins(level, block)
    problems = []
    inner = ("in_", "crd_", "cfg_", "sts_", "scan_")
    groups = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        box = pin_box(bterm)
        if box is None or bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if box.getTechLayer().getName() != settings.get("pin_layer"):
            problems.append(f"{name} on {box.getTechLayer().getName()}")
        if name.startswith(inner) or name in ("clk", "rst_n"):
            side = die.xMax()
        elif name.startswith("lane_"):
            side = die.xMin()
        else:
            problems.append(f"{name} belongs to no group")
            continue
        if side not in (box.xMin(), box.xMax()):
            problems.append(f"{name} not on its edge")
        groups[name] = pin_centre_y(box)
    ingress = [y for name, y in groups.items() if name.startswith("in_")]
    if ingress and "clk" in groups:
        centre = (min(ingress) + max(ingress)) / 2
        if abs(centre - (die.yMin() + die.yMax()) / 2) > CENTRE_TOLERANCE:
            problems.append(f"ingress group centred at {um(centre)} um")
        if not min(ingress) < groups["clk"] < max(ingress):
            problems.append("clk outside the ingress group")
    spans = []
    for lane in range(4):
        names = [f"lane_sym[{bit}]" for bit in range(20 * lane, 20 * lane + 20)]
        names.append(f"lane_valid[{lane}]")
        ys = [groups[name] for name in names if name in groups]
        if len(ys) != len(names):
            problems.append(f"lane {lane} incomplete")
            continue
        spans.append((min(ys), max(ys), lane))
    spans.sort()
    for (low, high, lane), (next_low, _, next_lane) in zip(spans, spans[1:]):
        if high >= next_low:
            problems.append(f"lanes {lane} and {next_lane} interleave")
    judge(level, "pin sides and groups (inner east, lanes west by lane)", problems)

    check_layers(level, block, settings, "M6")

    bits = re.findall(r"\d+", settings.get("scan_chains", ""))
    check_chains(level, block, settings, [int(bit) for bit in bits])


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
def check_top(path, stage, settings):
    level = "dpoa_top"
    block = load(path)
    die = block.getDieArea()
    print(f"{level}: {stage} ({path})")

    check_outline(level, block, settings)

    partitions = {inst.getName(): inst for inst in block.getInsts()
                  if inst.getMaster().getName() == PARTITION}
    problems = []
    if len(partitions) != 4:
        problems.append(f"{len(partitions)} partitions")
    quadrant = {"u_adapter0": ("west", "north"), "u_adapter1": ("west", "south"),
                "u_adapter2": ("east", "north"), "u_adapter3": ("east", "south")}
    grid_x, grid_y = grid(settings)
    for name, inst in partitions.items():
        box = inst.getBBox()
        if box.xMin() % grid_x or box.yMin() % grid_y:
            problems.append(f"{name} origin ({um(box.xMin())}, {um(box.yMin())}) off grid")
        side, row = quadrant.get(name, ("?", "?"))
        wanted = "R0" if side == "west" else "MY"
        if inst.getOrient() != wanted:
            problems.append(f"{name} is {inst.getOrient()}, {wanted} expected")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            problems.append(f"{name} not fixed")
    judge(level, "partitions: origins on grid, R0 west and MY east", problems)

    problems = []
    spine = channel = None
    if len(partitions) == 4:
        boxes = {name: inst.getBBox() for name, inst in partitions.items()}
        spine = boxes["u_adapter2"].xMin() - boxes["u_adapter0"].xMax()
        channel = boxes["u_adapter0"].yMin() - boxes["u_adapter1"].yMax()
        for label, width in (("spine", spine), ("channel", channel)):
            if not 0 < width <= MAX_CHANNEL:
                problems.append(f"{label} {um(width)} um")
        if boxes["u_adapter0"].yMin() != boxes["u_adapter2"].yMin():
            problems.append("north partitions not level")
    detail = f"spine {um(spine)} um, channel {um(channel)} um" if spine else "no partitions"
    judge(level, f"channels at most 12 um ({detail})", problems)

    # Pins
    check_unplaced_pins(level, block)
    problems = []
    if len(partitions) == 4:
        spine_low = partitions["u_adapter0"].getBBox().xMax()
        spine_high = partitions["u_adapter2"].getBBox().xMin()
        spine_centre = (spine_low + spine_high) / 2
        north = []
        for bterm in block.getBTerms():
            name = bterm.getName()
            box = pin_box(bterm)
            if box is None or bterm.getSigType() in ("POWER", "GROUND"):
                continue
            x, y = pin_centre_x(box), pin_centre_y(box)
            if name.startswith(("lnk_", "apb_")) or name in ("clk", "rst_n", "pclk", "presetn"):
                if die.yMax() not in (box.yMin(), box.yMax()):
                    problems.append(f"{name} not on the north edge")
                north.append(x)
            elif name.startswith("scan_") or name == "test_mode":
                if die.yMin() not in (box.yMin(), box.yMax()) or not spine_low <= x <= spine_high:
                    problems.append(f"{name} not on the south edge of the spine")
            elif name.startswith("phy"):
                index = int(name[3])
                inst = partitions[f"u_adapter{index}"]
                edge = die.xMin() if inst.getOrient() == "R0" else die.xMax()
                if edge not in (box.xMin(), box.xMax()):
                    problems.append(f"{name} not beside its partition's outer edge")
                lane_pin = name[5:].replace("sym", "lane_sym", 1).replace("valid", "lane_valid", 1)
                iterm = inst.findITerm(lane_pin)
                if iterm is None or pin_centre_y(iterm.getBBox()) != y:
                    problems.append(f"{name} not aligned with {inst.getName()}/{lane_pin}")
            else:
                problems.append(f"{name} belongs to no group")
        if north and abs((min(north) + max(north)) / 2 - spine_centre) > CENTRE_TOLERANCE:
            problems.append("north group not centred over the spine")
    judge(level, "pin sides: link and APB north, scan south, lanes beside partitions", problems)

    check_layers(level, block, settings, "M9")

    bits = re.findall(r"\d+", settings.get("scan_chains", ""))
    check_chains(level, block, settings, [int(bit) for bit in bits])


def main(argv):
    build = None
    grade = "1125"
    overrides = {}
    arguments = list(argv)
    while arguments:
        argument = arguments.pop(0)
        if argument == "--odb":
            block, _, path = arguments.pop(0).partition("=")
            overrides[block] = path
        elif argument == "--grade":
            grade = arguments.pop(0)
        else:
            build = argument

    flow_dir = os.path.join(ROOT, "flow")
    grade_build = os.path.join(ROOT, "build")
    if grade != "1125":
        flow_dir = os.path.join(ROOT, "flow", f"grade_{grade}")
        grade_build = os.path.join(ROOT, "build", f"grade_{grade}")
        if not os.path.isdir(flow_dir):
            print(f"ERROR: unknown speed grade {grade}, there is no {os.path.relpath(flow_dir, ROOT)}", file=sys.stderr)
            return 2
    build = build or grade_build

    levels = 0
    for block, check in ((PARTITION, check_partition), ("dpoa_top", check_top)):
        if block in overrides:
            stage, path = "given", overrides[block]
        else:
            stage, path = latest(build, block)
        if path is None:
            print(f"{block}: no database")
            continue
        if not os.path.exists(path):
            report("FAIL", block, "database", f"{path} does not exist")
            continue
        levels += 1
        check(path, stage, read_settings(os.path.join(flow_dir, block, "setup.tcl")))

    print(f"{results['PASS']} passed, {results['FAIL']} failed, {results['SKIP']} skipped")
    return 0 if levels and not results["FAIL"] else 1


sys.exit(main(sys.argv[1:]))
