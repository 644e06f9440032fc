"""Floorplan and scan check of a placed level"""

# Run inside OpenROAD's Python:
#   LEVEL=aps_slice DB=build/aps_slice/3_place.odb LIMITS=signoff/aps_slice.limits.toml \
#       openroad -python -exit -no_init scripts/check_floorplan.py
# DEF=file.def with LEFS="a.lef b.lef" and ROUTING_LAYERS=M2-M5 checks a DEF instead of the database.
# STAGE=final holds the slice's utilization to the final window instead of the placed one.

import os
import re
import sys
import tomllib

import odb

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MIN_ROW_WIDTH = 14.0
MAX_CHANNEL = 12.0
TABLE_MACRO = "fakeregfile_128x64"
QUEUE_MACRO = "fakeregfile_64x64"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

# placed utilization, leaving 2 to 7 points for the tree and repair below the final 52%
SLICE_PLACED_UTIL = (0.45, 0.50)

# final utilization from the requirements' 52%, with room for the ECO's few cells
SLICE_FINAL_UTIL = (0.52, 0.56)
SLICE_MACRO_HALO = 0.54

# die outlines of the implementation plan (Floorplan, Outline), held from RTL freeze on
OUTLINES = {"aps_slice": (67.284, 156.060), "aps_top": (340.848, 170.370)}
TOP_MACRO_HALO = 1.08

failures = []
passes = 0


def check(condition, item, detail):
    global passes
    if condition:
        passes += 1
        print(f"  pass  {item}: {detail}")
    else:
        failures.append(item)
        print(f"  FAIL  {item}: {detail}")


def um(value):
    return value / dbu


def on_grid(value, step, offset=0.0):
    ratio = (value - offset) / step
    return abs(ratio - round(ratio)) < 1e-3


def bus_key(name):
    match = re.match(r"^(.*?)(\[(\d+)\])?$", name)
    return match.group(1), int(match.group(3)) if match.group(3) else -1


def ordered(names, bus_order):
    """Sort port names by bus order, then bit"""
    rank = {bus: index for index, bus in enumerate(bus_order)}
    return sorted(names, key=lambda name: (rank[bus_key(name)[0]], bus_key(name)[1]))


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    return boxes[0] if boxes else None


def pin_centre(bterm):
    box = pin_box(bterm)
    return um((box.xMin() + box.xMax()) / 2), um((box.yMin() + box.yMax()) / 2)


def edge_of(bterm):
    x, y = pin_centre(bterm)
    if abs(y - die_y0) < 0.2:
        return "south"
    if abs(y - die_y1) < 0.2:
        return "north"
    if abs(x - die_x0) < 0.2:
        return "west"
    if abs(x - die_x1) < 0.2:
        return "east"
    return "inside"


def check_order(item, names, axis):
    """Pins in the given order, strictly increasing along one axis"""
    positions = [pin_centre(ports[name])[axis] for name in names]
    bad = [names[index] for index in range(1, len(names)) if positions[index] <= positions[index - 1]]
    check(not bad, item, f"{len(names)} pins in order" if not bad else f"out of order at {bad[:3]}")


def from_scan_enable(net, depth=0):
    """The net is scan_en or is driven from it through buffers alone"""
    if net is None or depth > 64:
        return False
    if any(bterm.getName() == "scan_en" for bterm in net.getBTerms()):
        return True
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or not drivers[0].getInst().getMaster().getName().startswith("BUF"):
        return False
    return from_scan_enable(drivers[0].getInst().findITerm("A").getNet(), depth + 1)


# Load the design
level = os.environ["LEVEL"]
db = odb.dbDatabase.create()
if os.environ.get("DEF"):
    for lef in os.environ["LEFS"].split():
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), os.environ["DEF"])
    source = os.environ["DEF"]
else:
    db = odb.read_db(db, os.environ["DB"])
    source = os.environ["DB"]
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
limits = tomllib.load(open(os.environ["LIMITS"], "rb"))
print(f"check_floorplan: {level} from {source}")

die = block.getDieArea()
core = block.getCoreArea()
die_x0, die_y0, die_x1, die_y1 = um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())
core_x0, core_y0, core_x1, core_y1 = um(core.xMin()), um(core.yMin()), um(core.xMax()), um(core.yMax())
ports = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
instances = list(block.getInsts())
macros = [inst for inst in instances if inst.getMaster().isBlock()]
print(f"  die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um")
outline_width, outline_height = OUTLINES[level]
check(abs(die_x1 - die_x0 - outline_width) < 1e-3 and abs(die_y1 - die_y0 - outline_height) < 1e-3, "outline",
      f"die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, planned {outline_width:.3f} x {outline_height:.3f} um")

# Utilization: standard cells, taps and macros over the core, without the fill and decap cells of the final stage
core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
placed_logic = [inst for inst in instances if not re.match(r"(FILLER|DECAP)", inst.getMaster().getName())]
cell_area = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in placed_logic)
utilization = cell_area / core_area
print(f"  utilization {100 * utilization:.1f}% ({cell_area:.0f} of {core_area:.0f} um2)")
if level == "aps_slice":
    stage = os.environ.get("STAGE", "placed")
    low, high = SLICE_FINAL_UTIL if stage == "final" else SLICE_PLACED_UTIL
    check(low <= utilization <= high, "utilization", f"{100 * utilization:.1f}% {stage}, window {100 * low:.0f} to {100 * high:.0f}%")

# Rows: none under 14 um, none inside a macro keep-out
halo = SLICE_MACRO_HALO if level == "aps_slice" else TOP_MACRO_HALO
keepouts = []
for macro in macros:
    box = macro.getBBox()
    keepouts.append((macro.getName(), um(box.xMin()) - halo, um(box.yMin()) - halo, um(box.xMax()) + halo, um(box.yMax()) + halo))
short_rows = []
rows_in_keepout = []
for row in block.getRows():
    box = row.getBBox()
    x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    if x1 - x0 < MIN_ROW_WIDTH:
        short_rows.append(f"{row.getName()} {x1 - x0:.2f} um")
    for name, kx0, ky0, kx1, ky1 in keepouts:
        if x0 < kx1 - 1e-3 and x1 > kx0 + 1e-3 and y0 < ky1 - 1e-3 and y1 > ky0 + 1e-3:
            rows_in_keepout.append(f"{row.getName()} in {name}")
check(not short_rows, "rows", f"{block.getRows().__len__()} rows, none under {MIN_ROW_WIDTH} um" if not short_rows else f"{len(short_rows)} short, first {short_rows[0]}")
check(not rows_in_keepout, "keep-outs: rows", "no row inside a macro keep-out" if not rows_in_keepout else f"{len(rows_in_keepout)}, first {rows_in_keepout[0]}")

# Keep-outs: no standard cell inside a macro keep-out, every cell placed
cells_in_keepout = []
unplaced = []
for inst in instances:
    if inst.getMaster().isBlock():
        continue
    if not inst.isPlaced():
        unplaced.append(inst.getName())
        continue
    box = inst.getBBox()
    x0, y0, x1, y1 = um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())
    for name, kx0, ky0, kx1, ky1 in keepouts:
        if x0 < kx1 - 1e-3 and x1 > kx0 + 1e-3 and y0 < ky1 - 1e-3 and y1 > ky0 + 1e-3:
            cells_in_keepout.append(f"{inst.getName()} in {name}")
check(not unplaced, "placement", "every cell placed" if not unplaced else f"{len(unplaced)} unplaced, first {unplaced[0]}")
check(not cells_in_keepout, "keep-outs: cells", "no cell inside a macro keep-out" if not cells_in_keepout else f"{len(cells_in_keepout)}, first {cells_in_keepout[0]}")

# Macros on the placement grid and on the M4 pin tracks, fixed
for macro in macros:
    x, y = (um(value) for value in macro.getLocation())
    master = macro.getMaster().getName()
    grid = on_grid(x, SITE_WIDTH) and on_grid(y - core_y0, ROW_HEIGHT)
    if master in (TABLE_MACRO, QUEUE_MACRO):
        grid = grid and on_grid(y, 0.048)
    check(grid and macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"grid: {macro.getName()}",
          f"({x:.3f}, {y:.3f}) {macro.getOrient()} {macro.getPlacementStatus()}")

if level == "aps_slice":
    # Table macros in one row: FN, channel, N, FN, channel, N, backs on the core edges or abutting
    table = sorted((inst for inst in macros if inst.getMaster().getName() == TABLE_MACRO), key=lambda inst: inst.getBBox().xMin())
    orients = [inst.getOrient() for inst in table]
    check(orients == ["MY", "R0", "MY", "R0"], "macro orientation", f"west to east {orients}")
    boxes = [[um(value) for value in (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())] for inst in table]
    check(len({box[1] for box in boxes}) == 1, "macro row", f"bottom edges at {sorted({box[1] for box in boxes})}")
    backs = [boxes[0][0] - core_x0, boxes[2][0] - boxes[1][2], core_x1 - boxes[3][2]]
    check(max(backs) < 0.02, "macro backs", "west, middle and east gaps " + ", ".join(f"{gap:.3f}" for gap in backs) + " um")
    channels = [boxes[1][0] - boxes[0][2], boxes[3][0] - boxes[2][2]]
    print(f"  channels between pin edges: {channels[0]:.3f} and {channels[1]:.3f} um")
    check(min(channels) - 2 * halo >= MIN_ROW_WIDTH, "macro channels", f"{channels[0]:.3f} and {channels[1]:.3f} um, rows {min(channels) - 2 * halo:.3f} um after keep-outs")
    band = core_y1 - (boxes[0][3] + halo)
    check(band >= 14.0, "north band", f"{band:.2f} um of rows above the macro row")
    south = boxes[0][1] - core_y0
    print(f"  datapath below the macros: {south:.2f} um of {core_y1 - core_y0:.2f} um")

    # Pins: descriptors and decisions south in the ingress order, the rest north, clk in the middle
    south_order = ["desc_valid", "desc_data", "desc_ready", "dec_valid", "dec_tag", "dec_uplink"]
    south_pins = ordered([name for name in ports if bus_key(name)[0] in south_order], south_order)
    wrong_side = [name for name in ports if edge_of(ports[name]) != ("south" if name in south_pins else "north")]
    check(not wrong_side, "pin sides", f"{len(south_pins)} south, {len(ports) - len(south_pins)} north" if not wrong_side else f"{len(wrong_side)} on the wrong edge, first {wrong_side[0]}")
    check_order("pin order: south", south_pins, 0)
    clk_x = pin_centre(ports["clk"])[0]
    check(abs(clk_x - (die_x0 + die_x1) / 2) < 1.0, "pin: clk", f"at {clk_x:.3f} um, middle {(die_x0 + die_x1) / 2:.3f} um")
else:
    # Die 2:1
    ratio = (die_x1 - die_x0) / (die_y1 - die_y0)
    check(abs(ratio - 2.0) < 0.01, "outline", f"{ratio:.4f}:1")

    # Slices in a row along the south edge, one orientation, narrow channels
    slices = sorted((inst for inst in macros if inst.getMaster().getName() == "aps_slice"), key=lambda inst: inst.getBBox().xMin())
    orients = {inst.getOrient() for inst in slices}
    check(len(slices) == 4 and len(orients) == 1, "slice orientation", f"{len(slices)} slices, {sorted(orients)}")
    boxes = [[um(value) for value in (inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax())] for inst in slices]
    gaps = [boxes[index + 1][0] - boxes[index][2] for index in range(len(boxes) - 1)]
    check(all(0 <= gap <= MAX_CHANNEL for gap in gaps), "slice channels", ", ".join(f"{gap:.3f}" for gap in gaps) + " um")
    north = die_y1 - max(box[3] for box in boxes)
    south = min(box[1] for box in boxes) - die_y0
    check(north <= MAX_CHANNEL and len({box[1] for box in boxes}) == 1, "north channel", f"{north:.3f} um above the slices, south strip {south:.3f} um")
    # Utilization of the top's own region: the core less the slices, and its rows
    slice_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes)
    own_cells = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in instances if inst.getMaster().getName() != "aps_slice")
    standard_cells = sum(um(inst.getMaster().getWidth()) * um(inst.getMaster().getHeight()) for inst in instances if not inst.getMaster().isBlock())
    row_area = sum(um(row.getBBox().xMax() - row.getBBox().xMin()) * um(row.getBBox().yMax() - row.getBBox().yMin()) for row in block.getRows())
    print(f"  top region utilization {100 * own_cells / (core_area - slice_area):.1f}% ({own_cells:.0f} um2 of cells and SRAMs in {core_area - slice_area:.0f} um2 beside the slices)")
    print(f"  top row utilization {100 * standard_cells / row_area:.1f}% ({standard_cells:.0f} um2 of standard cells on {row_area:.0f} um2 of rows)")
    logic_west = max(um(inst.getBBox().xMax()) for inst in macros if inst.getMaster().getName() != "aps_slice" and um(inst.getBBox().xMin()) < 1.0)
    logic_east = min(um(inst.getBBox().xMin()) for inst in macros if inst.getMaster().getName() != "aps_slice" and um(inst.getBBox().xMin()) > 1.0)
    print(f"  top logic column between the macro columns: {logic_east - logic_west:.3f} um")

    # SRAMs in two columns with pin edges facing the logic column
    facing = []
    for inst in macros:
        if inst.getMaster().getName() == "aps_slice":
            continue
        west_column = um(inst.getBBox().xMin()) < 1.0
        if inst.getOrient() != ("MY" if west_column else "R0"):
            facing.append(f"{inst.getName()} {inst.getOrient()}")
    check(not facing, "macro orientation", "pin edges face the logic column" if not facing else f"turned: {facing}")

    # Pins: reports and depths west of the slices, each slice's pins under it in the slice's order
    south_order = ["rpt_valid", "rpt_data", "tm_depth_valid", "tm_depth"]
    report_pins = ordered([name for name in ports if bus_key(name)[0] in south_order], south_order)
    check_order("pin order: reports and depths", report_pins, 0)
    beyond = [name for name in report_pins if pin_centre(ports[name])[0] > boxes[0][0] or edge_of(ports[name]) != "south"]
    check(not beyond, "pin sides: reports and depths", "south, west of the slices" if not beyond else f"{len(beyond)} misplaced")
    slice_order = ["desc_valid", "desc_data", "desc_ready", "dec_valid", "dec_tag", "dec_uplink"]
    for index, box in enumerate(boxes):
        names = ordered([name for name in ports if name.startswith(f"s{index}_")], [f"s{index}_{bus}" for bus in slice_order])
        outside = [name for name in names if not (box[0] <= pin_centre(ports[name])[0] <= box[2]) or edge_of(ports[name]) != "south"]
        check(not outside, f"pin sides: slice {index}", f"{len(names)} pins south, under the slice" if not outside else f"{len(outside)} outside, first {outside[0]}")
        check_order(f"pin order: slice {index}", names, 0)
    west_pins = [name for name in ports if re.match(r"^(clk|rst_n|ring_|scan_|test_mode)", name)]
    wrong = [name for name in west_pins if edge_of(ports[name]) != "west"]
    check(not wrong, "pin sides: west", f"{len(west_pins)} clock, reset, ring and scan pins west" if not wrong else f"{len(wrong)} elsewhere, first {wrong[0]}")

# Routing layers: no pin, supply shape or wire above the specification's top layer
top_layer = limits["routing"]["top_layer"]
supply_layer = limits["routing"]["top_supply_layer"]
allowed = LAYER_ORDER[: LAYER_ORDER.index(top_layer) + 1]
high = [name for name, bterm in ports.items() if pin_box(bterm).getTechLayer().getName() not in allowed]
check(not high, "routing layers: pins", f"every pin on {allowed[0]} to {top_layer}" if not high else f"{len(high)} above {top_layer}, first {high[0]}")
supply_layers = set()
special_high = 0
for net in block.getNets():
    for swire in net.getSWires():
        for shape in swire.getWires():
            layer = shape.getTechLayer() if not shape.isVia() else None
            if layer is not None:
                supply_layers.add(layer.getName())
                if layer.getName() not in allowed:
                    special_high += 1
check(special_high == 0, "routing layers: supply", f"grid on {sorted(supply_layers, key=LAYER_ORDER.index)}")
supply_pin_layers = {box.getTechLayer().getName() for bterm in block.getBTerms() if bterm.getSigType() in ("POWER", "GROUND") for pin in bterm.getBPins() for box in pin.getBoxes()}
check(supply_pin_layers == {supply_layer}, "supply pins", f"on {sorted(supply_pin_layers)}, expected {supply_layer}")
property_value = odb.dbStringProperty.find(block, "routing_layers")
flow_layers = property_value.getValue() if property_value else os.environ.get("ROUTING_LAYERS")
check(flow_layers is not None and flow_layers.split("-")[-1] == top_layer, "routing layers: flow", f"placement routed for {flow_layers}, limit {top_layer}")

# Scan: every flop a scan flop with its enable on scan_en
flops = [inst for inst in instances if inst.getMaster().isSequential() and not inst.getMaster().isBlock()]
plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDF") and not inst.getMaster().getName().startswith("ICG")]
check(not plain, "scan: flops", f"{len(flops)} sequential cells, all scan or clock gates" if not plain else f"{len(plain)} without scan, first {plain[0]}")

# Scan enable: every SE pin on scan_en or on the buffers that repair gives it
enable_nets = {}
enable = []
for inst in flops:
    pin = inst.findITerm("SE")
    if pin is None:
        continue
    net = pin.getNet()
    key = net.getName() if net is not None else None
    if key not in enable_nets:
        enable_nets[key] = from_scan_enable(net)
    if not enable_nets[key]:
        enable.append(inst.getName())
check(not enable, "scan: enable", f"every scan flop's SE on scan_en or its buffers ({len(enable_nets)} nets)" if not enable else f"{len(enable)} elsewhere, first {enable[0]}")

print(f"check_floorplan: {passes} passed, {len(failures)} failed")
sys.exit(1 if failures else 0)
