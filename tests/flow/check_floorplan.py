"""Run by OpenROAD's Python: openroad -python -exit tests/flow/check_floorplan.py [options]"""

import argparse
import re
import sys
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parents[2]

FLAT_UTILIZATION = (50.0, 54.0)
PARTITION_UTILIZATION = (64.0, 70.0)
SLVT_SHARE = 35.0
MACRO_HALO = 2.0
TABLE_WIDTH = 16.72
PARTITION_CHAINS = 14
PARTITION_PIN_GROUPS = ["llr_", "desc_", "scan_", "core_rst|clk", "res_|core_busy|dec_cycles|uci_reject", "tbl_"]
TOP_PIN_GROUPS = ["in_", "ahb_|hclk|hresetn", "rst_n|pwr_|clk", "scan_", "res_"]
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_")
SYNCHRONIZER_FIRST_STAGE = "stage1"

failures = []


def check(condition, message):
    print(("pass " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def make_variables(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def std_cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area / block.getDbUnitsPerMicron() ** 2


def macros(block, master_name=None):
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if master_name:
        found = [inst for inst in found if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def macro_area(block, skip=()):
    total = 0
    for inst in macros(block):
        if inst.getMaster().getName() not in skip:
            total += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    return total / block.getDbUnitsPerMicron() ** 2


def core_area(block):
    core = block.getCoreArea()
    return core.dx() * core.dy() / block.getDbUnitsPerMicron() ** 2


def signal_pins(block):
    pins = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                pins.append((bterm.getName(), box))
    return pins


def check_slvt(block, level):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
    share = 100 * sum(name.endswith("_ASAP7_75t_SL") for name in cells) / len(cells)
    check(share <= SLVT_SHARE, f"{level}: SLVT {share:.1f}% of {len(cells)} cells, at most {SLVT_SHARE}%")


def check_pins(block, groups, layer_limit, level):
    die = block.getDieArea()
    pins = signal_pins(block)
    north = [name for name, box in pins if box.yMax() == die.yMax()]
    check(len(north) == len(pins), f"{level}: all {len(pins)} signal pins on the north edge ({len(north)} are)")
    levels = {box.getTechLayer().getRoutingLevel() for _, box in pins}
    check(max(levels) <= layer_limit, f"{level}: signal pins on M{min(levels)} to M{max(levels)}, at most M{layer_limit}")

    spans = []
    for pattern in groups:
        xs = [(box.xMin() + box.xMax()) / 2 for name, box in pins if re.match(pattern, name)]
        if not xs:
            check(False, f"{level}: pin group {pattern} has no pins")
            return
        spans.append((pattern, min(xs), max(xs)))
    ordered = all(spans[i][2] < spans[i + 1][1] for i in range(len(spans) - 1))
    check(ordered, f"{level}: pin groups west to east in the order " + ", ".join(pattern for pattern, _, _ in spans))
    return pins


def check_halos(block, level, placed):
    dbu = block.getDbUnitsPerMicron()
    halo = int(MACRO_HALO * dbu)
    keepouts = []
    for inst in macros(block):
        box = inst.getBBox()
        keepouts.append((inst.getName(), box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))

    def inside(box, keepout):
        _, left, bottom, right, top = keepout
        return box.xMin() < right and left < box.xMax() and box.yMin() < top and bottom < box.yMax()

    rows = [row.getBBox() for row in block.getRows()]
    crossing = [row for row in rows for keepout in keepouts if inside(row, keepout)]
    check(not crossing, f"{level}: no placement row within {MACRO_HALO} um of a macro ({len(crossing)} are)")
    if placed:
        intruders = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.getPlacementStatus() in ("PLACED", "FIRM", "LOCKED"):
                continue
            for keepout in keepouts:
                if inside(inst.getBBox(), keepout):
                    intruders.append(inst.getName())
                    break
        check(not intruders, f"{level}: no cell within {MACRO_HALO} um of a macro ({len(intruders)} are, e.g. {intruders[:3]})")


def check_on_track(block, inst, level):
    """The centres of an SRAM's pins sit on M5 tracks in x and M4 tracks in y."""
    tech = block.getDataBase().getTech()
    grid_x = block.findTrackGrid(tech.findLayer("M5")).getGridX()
    grid_y = block.findTrackGrid(tech.findLayer("M4")).getGridY()
    off = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() != "SIGNAL":
            continue
        box = iterm.getBBox()
        x = (box.xMin() + box.xMax()) // 2
        y = (box.yMin() + box.yMax()) // 2
        if x not in grid_x or y not in grid_y:
            off += 1
    check(off == 0, f"{level}: {inst.getName()} has its pins on track ({off} are not)")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def through_buffers(net, pin_name):
    """The pins named pin_name that a net reaches, directly or through buffers."""
    reached = []
    for iterm in net.getITerms():
        inst = iterm.getInst()
        name = iterm.getMTerm().getName()
        if name == pin_name and SCAN_FLOP.match(inst.getMaster().getName()):
            reached.append(iterm)
        elif inst.getMaster().getName().startswith(("BUF", "HB")) and name == "A":
            output = inst.findITerm("Y").getNet()
            if output:
                reached += through_buffers(output, pin_name)
    return reached


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "HB", "AND2", "OR2")) and iterm.isInputSignal():
            output = inst.findITerm("Y").getNet()
            if output and reaches_port(output, port):
                return True
    return False


def clock_port(iterm):
    net = iterm.getNet()
    while net:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        upstream = inst.findITerm("CLK") or inst.findITerm("A")
        if upstream is None:
            return None
        net = upstream.getNet()
    return None


def trace_chains(block, chains, level):
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL"))]
    check(not plain, f"{level}: every flop is a scan flop ({len(plain)} are not)")

    members = {}
    lengths = {}
    for chain, clock in chains.items():
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        order = []
        ok = net is not None
        while ok:
            loads = through_buffers(net, "SI")
            if not loads:
                break
            if len(loads) != 1:
                ok = False
                break
            inst = loads[0].getInst()
            if inst.getName() in members or inst in order:
                ok = False
                break
            order.append(inst)
            net = inst.findITerm("QN").getNet()
            ok = net is not None
        ends = ok and order and reaches_port(net, f"scan_out[{chain}]")
        check(bool(ends), f"{level}: chain {chain} runs from scan_in[{chain}] through {len(order)} flops to scan_out[{chain}]")
        clocks = {clock_port(inst.findITerm("CLK")) for inst in order}
        check(clocks == {clock}, f"{level}: chain {chain} holds {clock} flops only ({sorted(map(str, clocks))})")
        if order:
            check(SYNCHRONIZER_FIRST_STAGE not in order[-1].getName(),
                  f"{level}: chain {chain} does not end on a synchronizer's first stage ({order[-1].getName()})")
        for inst in order:
            members[inst.getName()] = chain
        lengths[chain] = len(order)

    check(len(members) == len(flops), f"{level}: every scan flop is on a chain ({len(members)} of {len(flops)})")
    by_clock = {}
    for chain, clock in chains.items():
        by_clock.setdefault(clock, []).append(lengths[chain])
    for clock, counts in by_clock.items():
        check(max(counts) - min(counts) <= 1, f"{level}: {clock} chains balanced, {min(counts)} to {max(counts)} flops")
    return lengths


def synthesized_area(report):
    """Standard-cell area of a synthesized level from its Yosys report, with each flop at its scan twin's size."""
    text = report.read_text()
    section = text[text.index("=== design hierarchy ==="):]
    area = 0.0
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+(\d[\d.E+-]*)\s+(\S+)$", section, re.M):
        if "_ASAP7_75t_" not in name:
            continue
        area += float(cell_area)
        drive = re.match(r"DFFHQNx(\d)_ASAP7_75t_", name)
        if drive:
            scan_growth = {"1": 0.3645 - 0.2916, "2": 0.37908 - 0.30618, "3": 0.39366 - 0.32076}[drive.group(1)]
            area += int(count) * scan_growth
    return area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default=str(PROJECT / "build" / "flow"))
    parser.add_argument("--stage", default="3_place", help="ORFS stage of the placed databases")
    parser.add_argument("--levels", nargs="+", default=["pdec_core", "dory_pdec"])
    parser.add_argument("--partition-odb", help="a partition database in place of the build's")
    parser.add_argument("--top-odb", help="a top database in place of the build's")
    args = parser.parse_args()

    build = Path(args.build)
    plan = make_variables(PROJECT / "flow" / "floorplan.mk")
    results = {level: build / level / "results" / "asap7" / level / "base" for level in ("pdec_core", "dory_pdec")}
    reports = {level: build / level / "reports" / "asap7" / level / "base" for level in ("pdec_core", "dory_pdec")}

    # flat starting utilization: synthesized cells with scan flops and the SRAMs of both levels over the top's core
    stats = [reports[level] / "synth_stat.txt" for level in ("pdec_core", "dory_pdec")]
    two_port = 10
    if stats[0].exists():
        text = stats[0].read_text()
        found = re.search(r"^\s+(\d+)\s+\S+\s+fakeregfile_128x64$", text[text.find("=== design hierarchy ==="):], re.M)
        two_port = int(found.group(1)) if found else 0
    sram_area = two_port * 8.36 * 33.6 + 2 * 16.72 * 21.6 + 16.72 * 42.0
    top_core = [float(value) for value in plan["TOP_CORE_AREA"].split()]
    top_core_area = (top_core[2] - top_core[0]) * (top_core[3] - top_core[1])
    stats = [reports[level] / "synth_stat.txt" for level in ("pdec_core", "dory_pdec")]
    if all(stat.exists() for stat in stats):
        cells = sum(synthesized_area(stat) for stat in stats)
        flat = 100 * (cells + sram_area) / top_core_area
        check(FLAT_UTILIZATION[0] <= flat <= FLAT_UTILIZATION[1],
              f"flat starting utilization {flat:.1f}% ({cells:.0f} um2 of cells, {sram_area:.0f} um2 of SRAM), "
              f"target {FLAT_UTILIZATION[0]} to {FLAT_UTILIZATION[1]}%")
    else:
        check(False, "flat starting utilization: both levels must be synthesized")

    width = float(plan["TOP_WIDTH"])
    height = float(plan["TOP_HEIGHT"])
    check(abs(width / height - 1.5) < 0.01, f"die {width} x {height} um, a 3:2 outline")
    narrowed = width - TABLE_WIDTH - 0.5 - MACRO_HALO - 2.0
    check(abs(float(plan["PARTITION_HEIGHT"]) - 0.8 * height) < 0.3
          and narrowed - 4.0 <= float(plan["PARTITION_WIDTH"]) <= narrowed,
          "partition spans the south four fifths, narrowed by the table and its channel")

    loaded = {}
    if "pdec_core" in args.levels:
        level = "pdec_core"
        config = make_variables(PROJECT / "flow" / level / "config.mk")
        check(config.get("MAX_ROUTING_LAYER") == "M6", f"{level}: signals routed on M1 to M6")
        floorplan = load(results[level] / "2_floorplan.odb")
        start = 100 * (std_cell_area(floorplan) + macro_area(floorplan)) / core_area(floorplan)
        check(PARTITION_UTILIZATION[0] <= start <= PARTITION_UTILIZATION[1],
              f"{level}: starting utilization {start:.1f}%, target {PARTITION_UTILIZATION[0]} to {PARTITION_UTILIZATION[1]}%")

        block = load(Path(args.partition_odb) if args.partition_odb else results[level] / f"{args.stage}.odb")
        loaded[level] = block
        die = block.getDieArea()
        check(abs(microns(block, die.dx()) - float(plan["PARTITION_WIDTH"])) < 0.001
              and abs(microns(block, die.dy()) - float(plan["PARTITION_HEIGHT"])) < 0.001,
              f"{level}: die as planned")
        check_slvt(block, level)
        check_pins(block, PARTITION_PIN_GROUPS, 6, level)
        supply_layers = {box.getTechLayer().getName()
                         for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND")
                         for bpin in bterm.getBPins() for box in bpin.getBoxes()}
        check(supply_layers == {"M7"}, f"{level}: supply pins on M7 ({sorted(supply_layers)})")

        core = block.getCoreArea()
        middle_y = (core.yMin() + core.yMax()) / 2
        channel = macros(block, "fakeram7_128x64")
        check(len(channel) == 2 and all(inst.getOrient() == "MY" and (inst.getBBox().yMin() + inst.getBBox().yMax()) / 2 > middle_y
                                        and (inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 < core.xMin() + core.dx() / 4 for inst in channel),
              f"{level}: channel memories at the north-west corner, pins facing east")
        regfiles = sorted(macros(block, "fakeregfile_128x64"), key=lambda inst: inst.getBBox().xMin())
        south = all(inst.getBBox().yMin() < core.yMin() + MACRO_HALO * block.getDbUnitsPerMicron() for inst in regfiles)
        mirrored = all(inst.getOrient() == ("MY" if index % 2 == 0 else "R0") for index, inst in enumerate(regfiles))
        check(len(regfiles) in (6, 8, 10) and south and mirrored,
              f"{level}: {len(regfiles)} two-port memories along the south edge in mirrored pairs, pins facing a shared channel")
        check(all(re.search("hist|partial", inst.getName()) for inst in regfiles[-2:]),
              f"{level}: partial-sum and history memories at the east end")
        for inst in macros(block):
            check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"{level}: {inst.getName()} fixed")
            check_on_track(block, inst, level)
        check_halos(block, level, placed=args.stage >= "3_4")
        trace_chains(block, {chain: "clk" for chain in range(PARTITION_CHAINS)}, level)

    if "dory_pdec" in args.levels:
        level = "dory_pdec"
        config = make_variables(PROJECT / "flow" / level / "config.mk")
        check(config.get("MAX_ROUTING_LAYER") == "M7", f"{level}: signals routed on M1 to M7")
        block = load(Path(args.top_odb) if args.top_odb else results[level] / f"{args.stage}.odb")
        loaded[level] = block
        die = block.getDieArea()
        check(abs(microns(block, die.dx()) - width) < 0.001 and abs(microns(block, die.dy()) - height) < 0.001,
              f"{level}: die as planned")
        check_slvt(block, level)
        pins = check_pins(block, TOP_PIN_GROUPS, 7, level)
        if pins:
            clock_x = [microns(block, (box.xMin() + box.xMax()) / 2) for name, box in pins if name == "clk"]
            check(clock_x and abs(clock_x[0] - width / 2) < 0.05 * width, f"{level}: clk pin near the middle of the edge")

        partition = macros(block, "pdec_core")
        strip_bottom = float(plan["PARTITION_HEIGHT"])
        check(len(partition) == 1 and partition[0].getOrient() == "R0"
              and partition[0].getBBox().xMin() == die.xMin() and partition[0].getBBox().yMin() == die.yMin()
              and abs(microns(block, partition[0].getBBox().yMax()) - strip_bottom) < 0.001,
              f"{level}: partition in R0 at the south of the die")
        table = macros(block, "fakeram_256x64")
        channel = microns(block, table[0].getBBox().xMin() - partition[0].getBBox().xMax()) if table and partition else 0
        check(len(table) == 1 and table[0].getOrient() == "R0"
              and microns(block, table[0].getBBox().xMax()) > width - 1.0
              and microns(block, table[0].getBBox().yMax()) > height - 1.0 and channel >= 2 * MACRO_HALO,
              f"{level}: table in R0 at the strip's east end, {channel:.2f} um from the partition")
        for inst in table:
            check_on_track(block, inst, level)
        check_halos(block, level, placed=args.stage >= "3_4")

        above_m7 = set()
        for net in block.getNets():
            if net.getSigType() in ("POWER", "GROUND"):
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.getTechLayer().getRoutingLevel() > 7:
                        above_m7.add(net.getName())
        check(not above_m7, f"{level}: M8 and M9 carry supplies only ({sorted(above_m7)[:3]})")
        trace_chains(block, {14: "clk", 15: "hclk"}, level)

    # flat utilization and SLVT share of this stage: the cells and SRAMs of both levels over the top's core
    if len(loaded) == 2:
        partition, top = loaded["pdec_core"], loaded["dory_pdec"]
        cells = std_cell_area(partition) + std_cell_area(top)
        srams = macro_area(partition) + macro_area(top, skip=("pdec_core",))
        flat = 100 * (cells + srams) / top_core_area
        check(0 < flat < 100, f"flat utilization at {args.stage}: {flat:.1f}% ({cells:.0f} um2 of cells, "
                              f"{srams:.0f} um2 of SRAM over {top_core_area:.0f} um2)")
        names = [inst.getMaster().getName() for block in (partition, top) for inst in block.getInsts()
                 if not inst.getMaster().isBlock()
                 and not inst.getMaster().getName().startswith(("TAPCELL", "FILLER", "DECAP"))]
        share = 100 * sum(name.endswith("_ASAP7_75t_SL") for name in names) / len(names)
        check(share <= SLVT_SHARE, f"both levels: SLVT {share:.1f}% of {len(names)} cells, at most {SLVT_SHARE}%")

    print(f"{len(failures)} failed" if failures else "all floorplan and scan checks passed")
    sys.exit(1 if failures else 0)


main()
