# Floorplan and scan targets on a placed database
# Run as: openroad -python -exit scripts/check_floorplan.py --odb PLACED.odb --config flow/config.mk

import argparse
import os
import re
import sys

import odb

UTILIZATION_PCT = 52.0
UTILIZATION_TOLERANCE_PCT = 2.0
ASPECT = 4.0 / 3.0
ASPECT_TOLERANCE = 0.01
HALO_UM = 1.08
SOUTHWEST_UM = (24.0, 88.0)
SIDES = {"trav_": "west", "shader_": "north", "invoke_": "north", "launch_": "north", "mem_": "east"}
SOUTHWEST_PORTS = ("csr_", "core_clk", "reg_clk", "core_rst_n", "reg_rst_n")
CHAIN_CLOCKS = ["core_clk"] * 7 + ["reg_clk"]
ROUTING_LAYERS = ("M1", "M7")
RESERVED_EVERY = 4

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def side_of(block, bterm):
    die = block.getDieArea()
    box = bterm.getBPins()[0].getBBox()
    if box.xMin() == die.xMin():
        return "west"
    if box.xMax() == die.xMax():
        return "east"
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    return "inside"


def in_southwest(block, bterm):
    box = bterm.getBPins()[0].getBBox()
    x_limit, y_limit = SOUTHWEST_UM
    return microns(block, box.xMax()) <= x_limit and microns(block, box.yMax()) <= y_limit


def move_pin(block, name, side):
    # Bad input for the check itself: one pin put on the wrong edge.
    die = block.getDieArea()
    bpin = block.findBTerm(name).getBPins()[0]
    box = bpin.getBoxes()[0]
    width, height = box.getDX(), box.getDY()
    layer = box.getTechLayer()
    odb.dbBox.destroy(box)
    middle_y = (die.yMin() + die.yMax()) // 2
    if side == "east":
        odb.dbBox.create(bpin, layer, die.xMax() - width, middle_y, die.xMax(), middle_y + height)
    else:
        odb.dbBox.create(bpin, layer, die.xMin(), middle_y, die.xMin() + width, middle_y + height)


def is_buffer(inst):
    return re.match(r"(BUF|HB)", inst.getMaster().getName()) is not None


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("SDFH")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def reached(net, seen=None):
    # Input pins and ports that a net reaches through buffers.
    pins, ports = [], []
    if net is None:
        return pins, ports
    seen = seen if seen is not None else set()
    if net.getName() in seen:
        return pins, ports
    seen.add(net.getName())
    ports += [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT"]
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if is_buffer(inst):
            more_pins, more_ports = reached(output_net(inst), seen)
            pins += more_pins
            ports += more_ports
        else:
            pins.append(iterm)
    return pins, ports


def clock_port(iterm):
    net = iterm.getNet()
    for _ in range(32):
        if net is None:
            return ""
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        if source is None:
            return ""
        net = source.getNet()
    return ""


def trace_chain(block, chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flops = []
    for _ in range(100000):
        pins, ports = reached(net)
        scan_pins = [pin for pin in pins if pin.getMTerm().getName() == "SI"]
        if f"scan_out[{chain}]" in ports and not scan_pins:
            return flops, True
        if len(scan_pins) != 1:
            return flops, False
        flop = scan_pins[0].getInst()
        flops.append(flop)
        net = flop.findITerm("QN").getNet()
    return flops, False


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--floorplan", help="database for the utilization; default 2_floorplan.odb beside --odb")
parser.add_argument("--config", required=True)
parser.add_argument("--move-pin", nargs=2, metavar=("PORT", "SIDE"))
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
tech = database.getTech()
settings = read_config(arguments.config)
if arguments.move_pin:
    move_pin(block, *arguments.move_pin)

# utilization at floorplan
floorplan_path = arguments.floorplan or os.path.join(os.path.dirname(arguments.odb), "2_floorplan.odb")
floorplan = odb.dbDatabase.create()
odb.read_db(floorplan, floorplan_path)
floorplan_block = floorplan.getChip().getBlock()
core = floorplan_block.getCoreArea()
used = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan_block.getInsts())
utilization = 100.0 * used / (core.dx() * core.dy())
report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
       f"{utilization:.1f}% of the core at floorplan, target {UTILIZATION_PCT:.0f}% +- {UTILIZATION_TOLERANCE_PCT:.0f}")

# outline
die = block.getDieArea()
aspect = die.dx() / die.dy()
report("outline", abs(aspect / ASPECT - 1) <= ASPECT_TOLERANCE and die.dx() > die.dy(),
       f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um, {aspect:.3f} east-west, target 4:3")

# macro keep-outs
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
halo = round(HALO_UM * block.getDbUnitsPerMicron())
missing = []
for inst in macros:
    box = inst.getHalo()
    if box is None or min(box.xMin(), box.yMin(), box.xMax(), box.yMax()) < halo:
        missing.append(inst.getName())
blocked = []
for inst in macros:
    box = inst.getBBox()
    keep_out = (box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for row in block.getRows():
        row_box = row.getBBox()
        if (row_box.xMin() < keep_out[2] and keep_out[0] < row_box.xMax() and
                row_box.yMin() < keep_out[3] and keep_out[1] < row_box.yMax()):
            blocked.append(f"{row.getName()} in {inst.getName()}")
report("keep-outs", len(macros) == 11 and not missing and not blocked,
       f"{len(macros)} macros, {HALO_UM} um halos" +
       (f", missing on {missing}" if missing else "") + (f", rows inside: {blocked[:3]}" if blocked else ""))

# pin sides
for prefix, side in SIDES.items():
    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]
    wrong = [bterm.getName() for bterm in ports if side_of(block, bterm) != side]
    report(f"pins {prefix}", bool(ports) and not wrong,
           f"{len(ports)} on the {side} edge" + (f", elsewhere: {wrong[:5]}" if wrong else ""))
ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith(SOUTHWEST_PORTS)]
wrong = [bterm.getName() for bterm in ports if side_of(block, bterm) not in ("west", "south") or
         not in_southwest(block, bterm)]
report("pins southwest", bool(ports) and not wrong,
       f"{len(ports)} register, clock and reset pins within {SOUTHWEST_UM} um of the corner" +
       (f", elsewhere: {wrong[:5]}" if wrong else ""))
ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_")]
wrong = [bterm.getName() for bterm in ports if side_of(block, bterm) != "south" or not in_southwest(block, bterm)]
report("pins scan_", bool(ports) and not wrong,
       f"{len(ports)} on the south edge beside the southwest corner" + (f", elsewhere: {wrong[:5]}" if wrong else ""))

# macro orientations: pins of R0 face west, of MY east
def facing(inst):
    return {"R0": "west", "MY": "east"}.get(inst.getOrient(), inst.getOrient())

wrong = []
for inst in macros:
    name = inst.getName().lower()
    master = inst.getMaster().getName()
    if master == "fakeram7_256x256":
        expected = "east" if "ray" in name else "west"
    elif master == "fakeregfile_64x64" or "park" in name:
        expected = "west"
    else:
        partners = [other for other in macros if other.getMaster().getName() == master and "park" not in
                    other.getName().lower() and other.getLocation()[0] != inst.getLocation()[0]]
        expected = "east" if partners and partners[0].getLocation()[0] > inst.getLocation()[0] else "west"
    if facing(inst) != expected:
        wrong.append(f"{inst.getName()} {inst.getOrient()}")
report("macro orientations", not wrong,
       "ray pins east, hit pins west, index stacks facing, park and launch fields west" +
       (f"; wrong: {wrong}" if wrong else ""))

# scan chains
scan_flops = [inst for inst in block.getInsts() if is_scan_flop(inst)]
chained = set()
for chain, clock in enumerate(CHAIN_CLOCKS):
    flops, complete = trace_chain(block, chain)
    clocks = sorted({clock_port(flop.findITerm("CLK")) for flop in flops})
    ends_on_first_stage = bool(flops) and "first_stage" in flops[-1].getName()
    chained.update(flop.getName() for flop in flops)
    report(f"scan chain {chain}", complete and bool(flops) and clocks == [clock] and not ends_on_first_stage,
           f"{len(flops)} flops on {clocks}, expected {clock}" + ("" if complete else ", broken") +
           (", ends on a synchronizer first stage" if ends_on_first_stage else ""))
report("scan coverage", bool(scan_flops) and len(chained) == len(scan_flops),
       f"{len(chained)} of {len(scan_flops)} scan flops in the chains")

# routing layers
bottom, top = ROUTING_LAYERS
configured = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
top_level = tech.findLayer(top).getRoutingLevel()
high_pins = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND") and
             bterm.getBPins()[0].getBoxes()[0].getTechLayer().getRoutingLevel() > top_level]
report("routing layers", configured[1] == top and configured[0] is not None and
       tech.findLayer(configured[0]).getRoutingLevel() >= tech.findLayer(bottom).getRoutingLevel() and not high_pins,
       f"signals on {configured[0]} to {configured[1]}, allowed {bottom} to {top}" +
       (f", pins above: {high_pins[:5]}" if high_pins else ""))

# reserved M7 tracks
m7 = tech.findLayer("M7")
tracks = block.findTrackGrid(m7).getGridX()
reserved = {tracks[index] for index in range(0, len(tracks), RESERVED_EVERY)}
centres = set()
short = 0
for obstruction in block.getObstructions():
    box = obstruction.getBBox()
    if box.getTechLayer().getName() != "M7":
        continue
    centres.add((box.xMin() + box.xMax()) // 2)
    if box.yMin() > die.yMin() or box.yMax() < die.yMax() or box.xMax() - box.xMin() != m7.getWidth():
        short += 1
straps_on_reserved = 0
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.getTechLayer() == m7 and any(box.xMin() < centre + m7.getWidth() // 2 and
                                                centre - m7.getWidth() // 2 < box.xMax() for centre in centres):
                straps_on_reserved += 1
pitch = (tracks[1] - tracks[0]) * RESERVED_EVERY
report("reserved M7 tracks", centres == reserved and not short and not straps_on_reserved,
       f"{len(centres)} obstructions of {len(reserved)} tracks at a pitch of {microns(block, pitch):.3f} um" +
       (f", {short} not across the block" if short else "") +
       (f", {straps_on_reserved} supply wires on them" if straps_on_reserved else ""))

failed = results.count(False)
print(f"{len(results) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
