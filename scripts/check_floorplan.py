# ==============================================================================
# check_floorplan.py: floorplan, pin and scan targets of a placed level
# ==============================================================================
# Run as: openroad -python -exit scripts/check_floorplan.py LEVEL ODB CONFIG
# where LEVEL is tile or top. Exits 1 on any miss, and on anything it cannot
# read, so a missing database or setting never passes.

import re
import sys

import odb

# ------------------------------------------------------------------------------
# Targets of the specification
# ------------------------------------------------------------------------------
TILE_UTILIZATION_PCT = 58.0
TOP_UTILIZATION_PCT = 53.0
UTILIZATION_MARGIN_PCT = 1.0
CHANNEL_MAX_UM = 20.0
SRAM_KEEPOUT_UM = 5.0
CLOCK_PIN_CENTRE_UM = 20.0
SIGNAL_LAYERS = ("Metal1", "Metal5")
SUPPLY_LAYERS = {"TopMetal1", "TopMetal2"}
TILE_CHAINS = 14
TOP_CHAINS = 8
LAUNCH_LIMIT_UM = 300.0

failures = []
notes = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def ok(message):
    print(f"ok    {message}")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if len(sys.argv) != 4 or sys.argv[1] not in ("tile", "top"):
    print("usage: check_floorplan.py tile|top ODB CONFIG")
    sys.exit(2)
level, odb_path, config_path = sys.argv[1:]

settings = {}
try:
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
except OSError as error:
    print(f"FAIL  cannot read {config_path}: {error}")
    sys.exit(1)

db = odb.dbDatabase.create()
try:
    odb.read_db(db, odb_path)
except Exception as error:
    print(f"FAIL  cannot read {odb_path}: {error}")
    sys.exit(1)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    print(f"FAIL  {odb_path} holds no block")
    sys.exit(1)
block = chip.getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / unit


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
low = settings.get("MIN_ROUTING_LAYER")
high = settings.get("MAX_ROUTING_LAYER")
signal_range = [f"Metal{index}" for index in range(1, 6)]
if low in signal_range and high == SIGNAL_LAYERS[1]:
    ok(f"signal routing layers {low} to {high}")
else:
    fail(f"signal routing layers are {low} to {high}, outside {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[1]}")

for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    while decoder.next() != odb.dbWireDecoder.END_DECODE:
        layer = decoder.getLayer()
        if layer is not None and layer.getName() in SUPPLY_LAYERS:
            fail(f"signal net {net.getName()} is routed on {layer.getName()}")
            break

supply_layers = set()
for net in block.getNets():
    if net.getSigType() not in ("POWER", "GROUND"):
        continue
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.getTechLayer() is not None:
                supply_layers.add(box.getTechLayer().getName())
top_supply = "TopMetal1" if level == "tile" else "TopMetal2"
if top_supply in supply_layers:
    ok(f"supply grid reaches {top_supply}")
else:
    fail(f"supply grid has no {top_supply} straps (layers: {sorted(supply_layers)})")

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
cell_area = 0.0
macro_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    area = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += area
    elif master.getType() in ("CORE", "CORE_TIEHIGH", "CORE_TIELOW") and not master.getName().startswith("sg13g2_fill"):
        if "decap" in master.getName():
            continue
        cell_area += area


def region_utilization(xlo, ylo, xhi, yhi):
    region_cells = 0.0
    region_macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        box = inst.getBBox()
        centre_x = um((box.xMin() + box.xMax()) / 2)
        if not xlo <= centre_x <= xhi:
            continue
        area = um(master.getWidth()) * um(master.getHeight())
        name = master.getName()
        if master.isBlock() and name.startswith("RM_IHPSG13"):
            region_macros += area
        elif not master.isBlock() and not name.startswith("sg13g2_fill") and "decap" not in name:
            region_cells += area
    return 100.0 * (region_cells + region_macros) / ((xhi - xlo) * (yhi - ylo))


core_width = um(core.xMax() - core.xMin())
core_height = um(core.yMax() - core.yMin())
if level == "tile":
    utilization = 100.0 * cell_area / (core_width * core_height)
    limit = TILE_UTILIZATION_PCT + UTILIZATION_MARGIN_PCT
    message = f"tile utilization {utilization:.1f}% (target {TILE_UTILIZATION_PCT}%)"
    (ok if utilization <= limit else fail)(message)
else:
    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vsa_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    if len(tiles) != 6:
        fail(f"top holds {len(tiles)} vsa_tile instances, not 6")
    else:
        region_east = um(tiles[0].getBBox().xMin())
        utilization = region_utilization(um(core.xMin()), um(core.yMin()), region_east, um(core.yMax()))
        limit = TOP_UTILIZATION_PCT + UTILIZATION_MARGIN_PCT
        message = f"top region utilization {utilization:.1f}% (target {TOP_UTILIZATION_PCT}%)"
        (ok if utilization <= limit else fail)(message)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
def pin_place(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box
    return None


def side(box):
    tolerance = unit
    if box.xMin() <= die.xMin() + tolerance:
        return "W"
    if box.xMax() >= die.xMax() - tolerance:
        return "E"
    if box.yMin() <= die.yMin() + tolerance:
        return "S"
    if box.yMax() >= die.yMax() - tolerance:
        return "N"
    return "inside"


pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    box = pin_place(bterm)
    if box is None:
        fail(f"port {bterm.getName()} has no pin shape")
        continue
    pins[bterm.getName()] = box

if level == "top":
    misplaced = [name for name, box in pins.items() if side(box) != "W"]
    if misplaced:
        fail(f"{len(misplaced)} top ports are off the west edge, e.g. {misplaced[:4]}")
    else:
        ok(f"all {len(pins)} top ports on the west edge")
else:
    westbound = ("ret_", "scan_w_")
    wrong_side = []
    unpaired = []
    for name, box in pins.items():
        base = name.split("[")[0]
        if name == "clk":
            centre = um((box.xMin() + box.xMax()) / 2)
            middle = um((die.xMin() + die.xMax()) / 2)
            if side(box) != "S" or abs(centre - middle) > CLOCK_PIN_CENTRE_UM:
                wrong_side.append(f"clk at {side(box)} {centre:.1f} um")
            continue
        flows_west = base.startswith(westbound)
        if base.endswith("_in"):
            expected = "E" if flows_west else "W"
        elif base.endswith("_out"):
            expected = "W" if flows_west else "E"
        else:
            wrong_side.append(f"{name} has no direction suffix")
            continue
        if side(box) != expected:
            wrong_side.append(f"{name} on {side(box)}, expected {expected}")
        if base.endswith("_in"):
            partner = re.sub(r"_in(\[|$)", r"_out\1", name)
            partner_box = pins.get(partner)
            if partner_box is None:
                unpaired.append(f"{name} has no {partner}")
                continue
            same_height = abs((box.yMin() + box.yMax()) - (partner_box.yMin() + partner_box.yMax())) <= 1
            same_layer = box.getTechLayer().getName() == partner_box.getTechLayer().getName()
            if not (same_height and same_layer):
                unpaired.append(f"{name} and {partner} differ in height or layer")
    for message in wrong_side[:10]:
        fail(f"pin side: {message}")
    for message in unpaired[:10]:
        fail(f"pin pair: {message}")
    if not wrong_side and not unpaired:
        ok(f"all {len(pins)} tile pins on their sides, every feedthrough pair at one height and layer")

# ------------------------------------------------------------------------------
# Macros: orientation, rows, channels and keep-outs
# ------------------------------------------------------------------------------
if level == "top":
    core_top = um(core.yMax())
    core_bottom = um(core.yMin())
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("RM_IHPSG13")]
    if len(srams) != 10:
        fail(f"top holds {len(srams)} SRAMs, not 10")
    for inst in srams:
        box = inst.getBBox()
        orient = inst.getOrient()
        north = um(box.yMax()) > (core_top + core_bottom) / 2
        expected = "R0" if north else "MX"
        edge_gap = core_top - um(box.yMax()) if north else um(box.yMin()) - core_bottom
        if orient != expected:
            fail(f"SRAM {inst.getName()} is {orient}, expected {expected}")
        if edge_gap > 1.0:
            fail(f"SRAM {inst.getName()} stands {edge_gap:.1f} um off its core edge")
        if not inst.isFixed():
            fail(f"SRAM {inst.getName()} is not fixed")
    crowded = []
    for inst in srams:
        box = inst.getBBox()
        reach = int(SRAM_KEEPOUT_UM * unit)
        for cell in block.getInsts():
            if cell.getMaster().isBlock() or cell.getMaster().getName().startswith("sg13g2_fill"):
                continue
            cell_box = cell.getBBox()
            if (cell_box.xMax() > box.xMin() - reach and cell_box.xMin() < box.xMax() + reach and
                    cell_box.yMax() > box.yMin() - reach and cell_box.yMin() < box.yMax() + reach):
                crowded.append(f"{cell.getName()} within {SRAM_KEEPOUT_UM} um of {inst.getName()}")
                break
    for message in crowded[:10]:
        fail(f"keep-out: {message}")
    if srams and not crowded:
        ok(f"no cell inside the {SRAM_KEEPOUT_UM} um keep-out of any SRAM")

    tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "vsa_tile"),
                   key=lambda inst: inst.getBBox().xMin())
    names = [inst.getName() for inst in tiles]
    if names != [f"u_tile_{index}" for index in range(6)]:
        fail(f"tiles west to east are {names}")
    for inst in tiles:
        if inst.getOrient() != "R0":
            fail(f"tile {inst.getName()} is {inst.getOrient()}, expected R0")
    for west, east in zip(tiles, tiles[1:]):
        channel = um(east.getBBox().xMin() - west.getBBox().xMax())
        if channel > CHANNEL_MAX_UM or channel < 0:
            fail(f"channel {west.getName()} to {east.getName()} is {channel:.2f} um")
        if west.getBBox().yMin() != east.getBBox().yMin():
            fail(f"tiles {west.getName()} and {east.getName()} are not in one row")
    if len(tiles) == 6:
        ok("tiles in one row, west to east, R0, channels within the limit")

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def is_flop(inst):
    name = inst.getMaster().getName()
    return name.startswith("sg13g2_df") or name.startswith("sg13g2_sdf")


def is_scan_flop(inst):
    return inst.getMaster().getName().startswith("sg13g2_sdf")


def chain_successor(net, seen_nets):
    """Find the scan input that a net feeds, searching through buffers."""
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getId() in seen_nets:
            continue
        seen_nets.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if is_scan_flop(inst) and pin == "SCD":
                return inst, current
            # A chain runs east through the tiles and back west, so at the
            # top it leaves u_tile_0 at the scan output of the same index.
            if inst.getMaster().getName() == "vsa_tile" and pin.startswith("scan_e_in["):
                return_pin = inst.findITerm(pin.replace("scan_e_in", "scan_w_out"))
                if return_pin is not None and return_pin.getNet() is not None:
                    pending.append(return_pin.getNet())
                    continue
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return None, None


def chain_end_ports(net, seen_nets):
    """Ports reached from a net through buffers."""
    ports = []
    pending = [net]
    while pending:
        current = pending.pop()
        if current.getId() in seen_nets:
            continue
        seen_nets.add(current.getId())
        ports.extend(bterm.getName() for bterm in current.getBTerms())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            if iterm.isInputSignal() and inst.getMaster().getName().startswith(("sg13g2_buf", "sg13g2_dlygate")):
                output = inst.findITerm("X")
                if output is not None and output.getNet() is not None:
                    pending.append(output.getNet())
    return ports


# Spare flip-flops (flow/common/spares.tcl) stay off the chains
spare_flops = [inst.getName() for inst in block.getInsts() if is_flop(inst) and re.match(r"spare_g\d+_flop$", inst.getName())]
flops = [inst for inst in block.getInsts() if is_flop(inst) and inst.getName() not in spare_flops]
plain = [inst.getName() for inst in flops if not is_scan_flop(inst)]
if plain:
    fail(f"{len(plain)} flip-flops are not scan flops, e.g. {plain[:3]}")
else:
    ok(f"all {len(flops)} flip-flops are scan flops")

if level == "tile":
    chain_heads = [f"scan_e_in[{index}]" for index in range(7)] + [f"scan_w_in[{index}]" for index in range(7)]
else:
    chain_heads = [f"scan_in[{index}]" for index in range(TOP_CHAINS)]

visited = set()
lengths = []
for head in chain_heads:
    bterm = block.findBTerm(head)
    if bterm is None or bterm.getNet() is None:
        fail(f"scan input {head} is missing or unconnected")
        continue
    net = bterm.getNet()
    length = 0
    while True:
        flop, _ = chain_successor(net, set())
        if flop is None:
            break
        if flop.getName() in visited:
            fail(f"chain from {head} reaches {flop.getName()} twice")
            break
        visited.add(flop.getName())
        length += 1
        net = flop.findITerm("Q").getNet()
        if net is None:
            fail(f"chain from {head} stops at {flop.getName()}, whose Q is unconnected")
            break
    lengths.append(length)
    expected_end = re.sub(r"_in(\[|$)", r"_out\1", head)
    ends = chain_end_ports(net, set()) if net is not None else []
    if expected_end not in ends:
        fail(f"chain from {head} ends at {ends or 'no port'}, not {expected_end}")

on_chain = [name for name in spare_flops if name in visited]
if on_chain:
    fail(f"{len(on_chain)} spare flip-flops are on a chain, e.g. {on_chain[:3]}")
missing = len(flops) - len(visited - set(spare_flops))
if missing:
    fail(f"{missing} scan flops are on no chain")
elif lengths:
    ok(f"{len(chain_heads)} chains hold all {len(flops)} flops, lengths {min(lengths)} to {max(lengths)}, "
       f"{len(spare_flops)} spare flops apart")

# ------------------------------------------------------------------------------
# Output launch
# ------------------------------------------------------------------------------
def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def launch_nets(bterm):
    """Nets from the register that launches a port to its pin, or None."""
    net = bterm.getNet()
    nets = []
    while net is not None and len(nets) < 32:
        nets.append(net)
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster()
        if master.isSequential() and master.findMTerm("GCLK") is None:
            return inst, nets
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


# Each net between a clocked output's launching register and its pin has
# every pin within the limit of the port's pin (tile only: the top's outputs
# leave the block under the chip's budget).
if level == "tile":
    reaches = []
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT" or not bterm.getBPins():
            continue
        path = launch_nets(bterm)
        if path is None:
            continue
        register, nets = path
        box = bterm.getBPins()[0].getBBox()
        pin_x, pin_y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
        reach, farthest = 0.0, register.getName()
        for net in nets:
            for iterm in net.getITerms():
                x, y = centre(iterm.getInst())
                distance = um(abs(x - pin_x) + abs(y - pin_y))
                if distance > reach:
                    reach, farthest = distance, iterm.getInst().getName()
        reaches.append((reach, bterm.getName(), register.getName(), farthest))
    if not reaches:
        fail("no output port is launched by a register")
    else:
        over = sorted((entry for entry in reaches if entry[0] > LAUNCH_LIMIT_UM), reverse=True)
        worst = max(reaches)
        for reach, port, register, farthest in over[:5]:
            fail(f"launch: {port} from {register} reaches {farthest} at {reach:.1f} um from its pin")
        if over:
            fail(f"launch: {len(over)} of {len(reaches)} clocked outputs reach beyond {LAUNCH_LIMIT_UM:.0f} um")
        else:
            ok(f"launch: {len(reaches)} clocked outputs within {LAUNCH_LIMIT_UM:.0f} um of their pins, "
               f"largest {worst[0]:.1f} um ({worst[1]})")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
print(f"{level}: {len(failures)} misses")
sys.exit(1 if failures else 0)
