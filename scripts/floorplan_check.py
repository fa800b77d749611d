"""Holds a placed level to the floorplan and scan targets, and exits 1 on a miss.

Run in OpenROAD's Python: openroad -python -exit scripts/floorplan_check.py LEVEL DEF
"""

import fnmatch
import os
import re
import sys

import odb
from openroad import Design, Tech

# Targets of the specification
TARGETS = {
    "strip_unit": {
        "utilization_pct": 54.0,
        "utilization_tolerance_pct": 1.0,
        "signal_layers": "M2-M6",
        "port_edge": "west",
        "port_layers": {"M4", "M6"},
        "mid_edge_ports": ["clk", "bc_*"],
        "chains": {"clk": 4},
    },
    "conv_engine": {
        "signal_layers": "M2-M7",
        "north_ports": ["m_axi_*", "s_apb_*", "irq"],
        "channel_um": 12.0,
        "partner_um": 25.0,
        "chains": {"clk": 4, "pclk": 1},
    },
}

MACRO_ORIENTS = {"R0", "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

misses = []
# Each loaded database stays referenced here: once its Tech and Design are
# collected, the block reads as empty without an error.
designs = []


def figure(name, value, ok, limit):
    status = "ok" if ok else "MISS"
    print(f"{status:4}  {name:44} {value}  ({limit})")
    if not ok:
        misses.append(name)


def read_settings(level):
    settings = {}
    files = [f"flow/settings/{level}.tcl"] + os.environ.get("EXTRA_SETTINGS", "").split()
    for path in files:
        with open(path) as text:
            for line in text:
                match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if match:
                    settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def load(level, def_path, settings):
    platform = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
    tech = Tech()
    tech.readLef(platform + "asap7_tech_1x_201209.lef")
    for vt in ("R", "L", "SL"):
        tech.readLef(platform + f"asap7sc7p5t_28_{vt}_1x_220121a.lef")
    for macro in settings.get("macro_masters", "").split():
        tech.readLef(platform + macro + ".lef")
    for block in settings.get("block_views", "").split():
        block_dir = os.environ.get("BLOCK_DIR") or os.path.join(os.path.dirname(def_path), "..", block)
        tech.readLef(os.path.join(block_dir, block + ".lef"))
    design = Design(tech)
    design.readDef(def_path)
    designs.append((tech, design))
    return design.getBlock()


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def rect_um(block, box):
    return [um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def is_standard_cell(inst):
    master = inst.getMaster()
    return not master.isBlock() and master.getType() not in ("CORE_WELLTAP", "ENDCAP")


def pin_channels(block):
    region = block.findRegion("pin_channels")
    return [rect_um(block, box) for box in region.getBoundaries()] if region else []


# Utilization over placeable rows, on the scan netlist at the floorplan
def check_utilization(block, target):
    channels = pin_channels(block)
    row_area = 0.0
    for row in block.getRows():
        box = rect_um(block, row.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if not any(inside(centre, channel) for channel in channels):
            row_area += (box[2] - box[0]) * (box[3] - box[1])
    cell_area = 0.0
    for inst in block.getInsts():
        if is_standard_cell(inst):
            master = inst.getMaster()
            cell_area += um(block, master.getWidth()) * um(block, master.getHeight())
    utilization = 100.0 * cell_area / row_area if row_area else 0.0
    figure("utilization_over_placeable_rows_pct", f"{utilization:.1f}",
           abs(utilization - target["utilization_pct"]) <= target["utilization_tolerance_pct"],
           f"{target['utilization_pct']} +- {target['utilization_tolerance_pct']}")


def check_macros(block):
    core = rect_um(block, block.getCoreArea())
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    wrong = [m.getName() for m in macros if m.getOrient() not in MACRO_ORIENTS]
    figure("macros", len(macros), len(macros) > 0, "at least one")
    figure("macros_not_R0_or_MY", len(wrong), not wrong, "0")
    outside = [m.getName() for m in macros if not (
        core[0] <= um(block, m.getBBox().xMin()) and um(block, m.getBBox().xMax()) <= core[2]
        and core[1] <= um(block, m.getBBox().yMin()) and um(block, m.getBBox().yMax()) <= core[3])]
    figure("macros_outside_core", len(outside), not outside, "0")
    boxes = [rect_um(block, m.getBBox()) for m in macros]
    overlapping = sum(1 for i in range(len(boxes)) for j in range(i + 1, len(boxes))
                      if overlaps(boxes[i], boxes[j]))
    figure("macro_overlaps", overlapping, overlapping == 0, "0")
    return macros


# Halos hold nothing, pin channels hold only buffers, inverters and ties
def check_keepouts(block, macros, halo):
    channels = pin_channels(block)
    halo_boxes = []
    for macro in macros:
        box = rect_um(block, macro.getBBox())
        halo_boxes.append([box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo])
    in_halo = 0
    logic_in_channel = 0
    buffers_in_channel = 0
    for inst in block.getInsts():
        if not is_standard_cell(inst):
            continue
        box = rect_um(block, inst.getBBox())
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if any(inside(centre, channel) for channel in channels):
            if re.match(r"(BUF|INV|HB|TIE)", inst.getMaster().getName()):
                buffers_in_channel += 1
            else:
                logic_in_channel += 1
        elif any(inside(centre, h) for h in halo_boxes):
            in_halo += 1
    figure("pin_channels", len(channels), len(channels) > 0, "region present")
    plain = block.findRegion("partition_channels")
    if plain:
        boxes = [rect_um(block, box) for box in plain.getBoundaries()]
        in_plain = sum(1 for inst in block.getInsts() if is_standard_cell(inst) and any(
            inside(((b[0] + b[2]) / 2, (b[1] + b[3]) / 2), box)
            for b in [rect_um(block, inst.getBBox())] for box in boxes))
        figure("cells_in_partition_channels", in_plain, in_plain == 0, "0")
    figure("cells_in_macro_halos", in_halo, in_halo == 0, "0")
    figure("logic_cells_in_pin_channels", logic_in_channel, logic_in_channel == 0, "0")
    print(f"info  buffers_in_pin_channels                      {buffers_in_channel}")


def port_pins(block):
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                yield bterm.getName(), box.getTechLayer().getName(), rect_um(block, box)


def check_ports(block, target):
    die = rect_um(block, block.getDieArea())
    if "port_edge" in target:
        off_edge = []
        wrong_layer = []
        positions = {}
        for name, layer, box in port_pins(block):
            if box[0] > die[0] + 0.1:
                off_edge.append(name)
            if layer not in target["port_layers"]:
                wrong_layer.append(name)
            positions[name] = (box[1] + box[3]) / 2
        figure("ports", len(positions), len(positions) > 0, "placed")
        figure("ports_off_west_edge", len(off_edge), not off_edge, "0")
        figure("ports_off_M4_M6", len(wrong_layer), not wrong_layer, "0")
        middle = (die[1] + die[3]) / 2
        quarter = (die[3] - die[1]) / 4
        far = [n for n, y in positions.items()
               if any(fnmatch.fnmatchcase(n, p) for p in target["mid_edge_ports"])
               and abs(y - middle) > quarter]
        figure("clk_and_bc_ports_outside_middle_half", len(far), not far, "0")
        clk_offset = abs(positions.get("clk", -1e9) - middle)
        figure("clk_offset_from_mid_edge_um", f"{clk_offset:.2f}", clk_offset <= 1.0, "<= 1.0")
    if "north_ports" in target:
        off_north = [name for name, layer, box in port_pins(block)
                     if any(fnmatch.fnmatchcase(name, p) for p in target["north_ports"])
                     and box[3] < die[3] - 0.1]
        figure("axi_apb_irq_ports_off_north_edge", len(off_north), not off_north, "0")


def check_layers(settings, target, block):
    layers = settings.get("signal_layers", "")
    figure("signal_routing_layers", layers, layers == target["signal_layers"],
           target["signal_layers"])
    top = target["signal_layers"].split("-")[1]
    clock = settings.get("clock_layers", "")
    clock_top = clock.split("-")[-1] if clock else ""
    figure("clock_routing_top_layer", clock_top,
           clock_top in LAYER_ORDER and LAYER_ORDER.index(clock_top) <= LAYER_ORDER.index(top),
           f"at most {top}")
    high = [name for name, layer, box in port_pins(block)
            if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)]
    figure(f"ports_above_{top}", len(high), not high, "0")


# Chains: traced from each scan_in through SI and QN to its scan_out
def driver(net):
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net, memo):
    name = net.getName()
    if name in memo:
        return memo[name]
    source = driver(net)
    root = None
    if isinstance(source, odb.dbBTerm):
        root = source.getName()
    elif source is not None:
        inst = source.getInst()
        inputs = {i.getMTerm().getName(): i.getNet() for i in inst.getITerms()
                  if i.isInputSignal() and i.getNet() is not None}
        if inst.getMaster().getName().startswith("ICG"):
            root = clock_root(inputs["CLK"], memo)
        elif len(inputs) == 1:
            root = clock_root(list(inputs.values())[0], memo)
    memo[name] = root
    return root


# Repair may have put buffers or inverter pairs on a chain's wires
def through_buffers(net, depth=0):
    yield net
    if depth >= 16:
        return
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
            output = inst.findITerm("Y").getNet()
            if output is not None:
                yield from through_buffers(output, depth + 1)


def next_scan_pin(net):
    for reached in through_buffers(net):
        for iterm in reached.getITerms():
            if iterm.getMTerm().getName() == "SI" and iterm.getInst().getMaster().getName().startswith("SDF"):
                return iterm
    return None


def reaches_port(net, port):
    return any(any(b.getName() == port for b in reached.getBTerms())
               for reached in through_buffers(net))


def check_chains(block, target, settings):
    memo = {}
    first_stage = settings.get("sync_first_stage_pattern", "*stage1*")
    scan_flops = [i for i in block.getInsts() if i.getMaster().getName().startswith("SDF")]
    on_chain = set()
    per_domain = {}
    chains = 0
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        index = match.group(1)
        net = bterm.getNet()
        flops = []
        while True:
            pin = next_scan_pin(net)
            if pin is None or pin.getInst().getName() in on_chain:
                break
            inst = pin.getInst()
            flops.append(inst)
            on_chain.add(inst.getName())
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        if not flops:
            continue
        chains += 1
        domains = {clock_root(f.findITerm("CLK").getNet(), memo) for f in flops}
        closed = net is not None and reaches_port(net, f"scan_out[{index}]")
        last = flops[-1].getName()
        print(f"info  chain {index}: {len(flops)} flops, clocks {sorted(map(str, domains))}")
        figure(f"chain_{index}_reaches_scan_out", closed, closed, "True")
        figure(f"chain_{index}_clock_domains", len(domains), len(domains) == 1, "1")
        figure(f"chain_{index}_ends_on_first_stage", fnmatch.fnmatchcase(last, first_stage),
               not fnmatch.fnmatchcase(last, first_stage), "False")
        if len(domains) == 1:
            domain = domains.pop()
            per_domain[domain] = per_domain.get(domain, 0) + 1
    for domain, count in target["chains"].items():
        figure(f"chains_on_{domain}", per_domain.get(domain, 0), per_domain.get(domain, 0) == count,
               str(count))
    unchained = len(scan_flops) - len(on_chain)
    figure("scan_flops_off_chains", unchained, unchained == 0, "0")


# Top: partitions face the spine, plain channels, partner registers near pins
def check_partitions(block, target):
    die = rect_um(block, block.getDieArea())
    middle = (die[0] + die[2]) / 2
    partitions = [i for i in block.getInsts() if i.getMaster().getName() == "strip_unit"]
    figure("partitions", len(partitions), len(partitions) == 4, "4")
    wrong = []
    for inst in partitions:
        box = rect_um(block, inst.getBBox())
        expected = "R0" if (box[0] + box[2]) / 2 > middle else "MY"
        if inst.getOrient() != expected:
            wrong.append(inst.getName())
    figure("partitions_not_facing_spine", len(wrong), not wrong, "0")

    widest = 0.0
    for side in (True, False):
        column = sorted((rect_um(block, i.getBBox()) for i in partitions
                         if ((rect_um(block, i.getBBox())[0] > middle) == side)),
                        key=lambda box: box[1])
        for lower, upper in zip(column, column[1:]):
            widest = max(widest, upper[1] - lower[3])
    figure("channel_between_partitions_um", f"{widest:.2f}", widest <= target["channel_um"],
           f"<= {target['channel_um']}")

    # The partner of an input pin drives it, the partner of an output pin
    # loads it, either way through any buffers that repair added.
    farthest = 0.0
    far_count = 0
    unregistered = 0
    for inst in partitions:
        for iterm in inst.getITerms():
            name = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None or iterm.getSigType() != "SIGNAL" or re.match(r"(clk|clk_en|scan_)", name):
                continue
            pin_box = rect_um(block, iterm.getBBox())
            pin = ((pin_box[0] + pin_box[2]) / 2, (pin_box[1] + pin_box[3]) / 2)
            partners = []
            if iterm.isInputSignal():
                source = driver(net)
                hops = 0
                while (isinstance(source, odb.dbITerm) and hops < 16
                       and re.match(r"(BUF|INV|HB)", source.getInst().getMaster().getName())):
                    source = driver(source.getInst().findITerm("A").getNet())
                    hops += 1
                if isinstance(source, odb.dbITerm):
                    partners.append(source.getInst())
            else:
                for reached in through_buffers(net):
                    for load in reached.getITerms():
                        if load.isInputSignal() and load.getMTerm().getName() == "D":
                            partners.append(load.getInst())
            registers = [p for p in partners
                         if p.getMaster().isSequential() and not p.getMaster().isBlock()]
            if not registers:
                unregistered += 1
            for partner in registers:
                box = rect_um(block, partner.getBBox())
                distance = abs((box[0] + box[2]) / 2 - pin[0]) + abs((box[1] + box[3]) / 2 - pin[1])
                farthest = max(farthest, distance)
                if distance > target["partner_um"]:
                    far_count += 1
    print(f"info  partition_pins_without_partner_register      {unregistered}")
    figure("partner_register_farthest_um", f"{farthest:.1f}", farthest <= target["partner_um"],
           f"<= {target['partner_um']}")
    figure("partner_registers_beyond_limit", far_count, far_count == 0, "0")


def main():
    if len(sys.argv) < 3:
        print("usage: floorplan_check.py LEVEL PLACED_DEF")
        sys.exit(2)
    level, def_path = sys.argv[1], sys.argv[2]
    target = TARGETS[level]
    settings = read_settings(level)

    # The floorplan's own DEF, beside the placed one, gives the utilization
    if "utilization_pct" in target:
        floorplan_def = os.path.join(os.path.dirname(def_path), "3_scan.def")
        check_utilization(load(level, floorplan_def, settings), target)
        setting = 100.0 * float(settings.get("target_utilization", "0"))
        figure("utilization_setting_pct", f"{setting:.1f}",
               setting == target["utilization_pct"], str(target["utilization_pct"]))

    block = load(level, def_path, settings)
    macros = check_macros(block)
    check_keepouts(block, macros, float(settings.get("macro_halo", "0")))
    check_ports(block, target)
    check_layers(settings, target, block)
    check_chains(block, target, settings)
    if "partner_um" in target:
        check_partitions(block, target)

    print(f"floorplan check: {len(misses)} missed" + (f": {', '.join(misses)}" if misses else ""))
    sys.exit(1 if misses else 0)


main()
