"""Top nets that run over the slices' band, where no buffer can stand

Run inside OpenROAD's Python:
    DB=build/aps_top/6_final.odb [LIMIT_UM=150] [REPORT=file] \
        openroad -python -exit -no_init scripts/slice_crossings.py

The top's standard cells stand in its west column and in the strips south and north of the
four slices. Between the strips, over the slices and the narrow channels between them, the
top has no placement rows, so a top net that crosses that band from one strip to the other has
one unbuffered stretch of at least the slices' height (156 um), longer than the 150 um wire
limit of the route stage's repair. Two lists are written:

  pins   nets with a pin in the south strip or on a slice's south edge and a pin in the north
         strip or on a slice's north edge: their route must cross the band (placed or routed
         database; the clock root before the tree, which reaches every register, is left out)
  wires  nets whose routed wire has a connected stretch inside the band longer than the
         limit (routed database only; the length is that of the stretch, clipped to the band)

The script exits with 1 when either list names a net, and with 2 when it cannot run: no
slice instances, a placement row inside the band, or no routed wire in a database that the
caller says is routed (ROUTED=1).
"""

import os
import sys

import odb


def crashed(kind, value, trace):
    # a crash is a run that could not finish, never a pass
    sys.__excepthook__(kind, value, trace)
    print("slice_crossings: cannot run: the script stopped on an error")
    os._exit(2)


sys.excepthook = crashed


def fail(message):
    print(f"slice_crossings: cannot run: {message}")
    sys.exit(2)


db_path = os.environ.get("DB")
if not db_path or not os.path.exists(db_path):
    fail(f"no database at DB={db_path!r}")
limit_um = float(os.environ.get("LIMIT_UM", "150"))
expect_routed = os.environ.get("ROUTED", "0") == "1"
report_path = os.environ.get("REPORT")

db = odb.dbDatabase.create()
odb.read_db(db, db_path)
chip = db.getChip()
if chip is None:
    fail(f"{db_path} holds no design")
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

slices = [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.getMaster().getName() == "aps_slice"]
if len(slices) != 4:
    fail(f"found {len(slices)} aps_slice instances, expected 4")
boxes = [inst.getBBox() for inst in slices]
band = (min(b.xMin() for b in boxes), min(b.yMin() for b in boxes), max(b.xMax() for b in boxes), max(b.yMax() for b in boxes))
bx0, by0, bx1, by1 = band

# the band must hold no placement row, or a buffer could stand in it and the premise is wrong
for row in block.getRows():
    r = row.getBBox()
    if r.xMax() > bx0 and r.xMin() < bx1 and r.yMax() > by0 and r.yMin() < by1:
        fail(f"placement row {row.getName()} lies inside the slices' band")


def um(value):
    return value / dbu


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def pin_points(net):
    """(name, x, y, side) of each pin; side S or N for the strips and the slices' edges, else W."""
    points = []
    middle = (by0 + by1) / 2
    for iterm in net.getITerms():
        x, y = centre(iterm.getBBox())
        inst = iterm.getInst()
        if inst.getMaster().isBlock() and inst.getMaster().getName() == "aps_slice":
            side = "S" if y < middle else "N"
        else:
            side = "W" if x < bx0 else "S" if y <= by0 else "N" if y >= by1 else "B"
        points.append((f"{inst.getName()}/{iterm.getMTerm().getName()}", x, y, side))
    for bterm in net.getBTerms():
        x, y = centre(bterm.getBBox())
        side = "W" if x < bx0 else "S" if y <= by0 else "N" if y >= by1 else "B"
        points.append((bterm.getName(), x, y, side))
    return points


def clip(x0, y0, x1, y1):
    """Clip an axis-parallel segment to the band; None when nothing is inside."""
    if x0 == x1:
        if not (bx0 <= x0 <= bx1):
            return None
        lo, hi = max(min(y0, y1), by0), min(max(y0, y1), by1)
        return (x0, lo, x0, hi) if hi > lo else None
    if y0 == y1:
        if not (by0 < y0 < by1):
            return None
        lo, hi = max(min(x0, x1), bx0), min(max(x0, x1), bx1)
        return (lo, y0, hi, y0) if hi > lo else None
    return None


def wire_segments(wire):
    """Axis-parallel segments of a routed wire, from its decoded paths."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    segments = []
    last = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
            point = (point[0], point[1])
            if last is not None and point != last:
                segments.append((last[0], last[1], point[0], point[1]))
            last = point
    return segments


def longest_stretch(segments):
    """Longest connected stretch of clipped segments inside the band (dbu)."""
    parent = {}

    def find(key):
        parent.setdefault(key, key)
        while parent[key] != key:
            parent[key] = parent[parent[key]]
            key = parent[key]
        return key

    inside = []
    for segment in segments:
        clipped = clip(*segment)
        if clipped is None:
            continue
        a, b = (clipped[0], clipped[1]), (clipped[2], clipped[3])
        parent[find(a)] = find(b)
        inside.append((a, abs(clipped[2] - clipped[0]) + abs(clipped[3] - clipped[1])))
    # a segment that meets another in its middle joins it at a shared point
    points = list(parent)
    for segment in segments:
        clipped = clip(*segment)
        if clipped is None:
            continue
        x0, y0, x1, y1 = clipped
        for point in points:
            if min(x0, x1) <= point[0] <= max(x0, x1) and min(y0, y1) <= point[1] <= max(y0, y1):
                parent[find(point)] = find((x0, y0))
    lengths = {}
    for a, length in inside:
        root = find(a)
        lengths[root] = lengths.get(root, 0) + length
    return max(lengths.values(), default=0)


def unrouted_clock(net):
    # before the tree, the clock root reaches every register of the die from one port
    return any(bterm.getName() in ("clk", "ring_clk") for bterm in net.getBTerms())


pin_hits = []
wire_hits = []
routed_nets = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    points = pin_points(net)
    south = [p for p in points if p[3] == "S"]
    north = [p for p in points if p[3] == "N"]
    if south and north and not (unrouted_clock(net) and not net.getWire()):
        pin_hits.append((net.getName(), south[0], north[0]))
    wire = net.getWire()
    if wire is None:
        continue
    routed_nets += 1
    segments = wire_segments(wire)
    if not segments:
        continue
    span = max(max(s[1], s[3]) for s in segments) - min(min(s[1], s[3]) for s in segments)
    reach = max(max(s[0], s[2]) for s in segments) - min(min(s[0], s[2]) for s in segments)
    if span <= limit_um * dbu and reach <= limit_um * dbu:
        continue
    stretch = longest_stretch(segments)
    if stretch > limit_um * dbu:
        wire_hits.append((net.getName(), stretch))

if expect_routed and routed_nets == 0:
    fail(f"ROUTED=1 but {db_path} holds no routed wire")

lines = [
    f"slice_crossings: {db_path}",
    f"band over the slices: x {um(bx0):.3f} to {um(bx1):.3f} um, y {um(by0):.3f} to {um(by1):.3f} um, no placement row inside",
    f"pins: {len(pin_hits)} nets with a pin south and a pin north of the band",
]
for name, south, north in pin_hits:
    lines.append(f"  pins  {name}: {south[0]} at ({um(south[1]):.2f}, {um(south[2]):.2f}) and {north[0]} at ({um(north[1]):.2f}, {um(north[2]):.2f})")
if routed_nets:
    lines.append(f"wires: {len(wire_hits)} of {routed_nets} routed nets with a stretch over the band longer than {limit_um:g} um")
    for name, stretch in wire_hits:
        lines.append(f"  wire  {name}: {um(stretch):.1f} um over the band")
else:
    lines.append("wires: not checked, the database holds no routed wire")
verdict = "FAIL" if pin_hits or wire_hits else "pass"
lines.append(f"slice_crossings: {verdict}")
text = "\n".join(lines)
print(text)
if report_path:
    with open(report_path, "w") as handle:
        handle.write(text + "\n")
sys.exit(1 if verdict == "FAIL" else 0)
