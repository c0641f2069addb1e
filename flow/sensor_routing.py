import argparse

import odb

# no signal routing over the sensor on M1 to M5: every wire and via pad of
# the top's routed database on M1 to M5 that overlaps the sensor's outline
# must belong to a net of one of its pins and lie in that pin's window (the
# pin grown 0.060 um to each side and 0.1 um above its end, as the sensor's
# abstract leaves it open). Supply wires are held to the supply pins' windows
# the same way. Runs in openroad's python, the only one that reads the
# database; any miss, and a database with no routed wire at a sensor pin,
# fails.
arguments = argparse.ArgumentParser()
arguments.add_argument("database")
arguments.add_argument("--instance", default="u_sensor")
options = arguments.parse_args()

LAYERS = ("M1", "M2", "M3", "M4", "M5")
SIDE_UM = 0.060
ABOVE_UM = 0.100

database = odb.dbDatabase.create()
odb.read_db(database, options.database)
block = database.getChip().getBlock()
if block is None:
    raise SystemExit(f"Error: {options.database} holds no design")
dbu = block.getDbUnitsPerMicron()
sensor = block.findInst(options.instance)
if sensor is None:
    raise SystemExit(f"Error: {options.database} holds no instance {options.instance}")
outline = sensor.getBBox()
ox1, oy1, ox2, oy2 = outline.xMin(), outline.yMin(), outline.xMax(), outline.yMax()
side = round(SIDE_UM * dbu)
above = round(ABOVE_UM * dbu)
if sensor.getOrient() != "R0":
    raise SystemExit(f"Error: {options.instance} is placed {sensor.getOrient()}; the windows are drawn for R0")

# windows by net: each pin's boxes grown sideways and upwards, and down to
# the outline's south edge
windows = {}
for iterm in sensor.getITerms():
    net = iterm.getNet()
    if net is None:
        continue
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer.getName() not in LAYERS:
                continue
            x1 = ox1 + box.xMin()
            x2 = ox1 + box.xMax()
            y2 = oy1 + box.yMax()
            windows.setdefault(net.getName(), []).append((x1 - side, oy1, x2 + side, y2 + above))
if not windows:
    raise SystemExit(f"Error: no pin of {options.instance} on M1 to M5 is connected")


def overlaps(x1, y1, x2, y2):
    return x1 < ox2 and x2 > ox1 and y1 < oy2 and y2 > oy1


def inside(net_name, x1, y1, x2, y2):
    return any(x1 >= wx1 and y1 >= wy1 and x2 <= wx2 and y2 <= wy2 for wx1, wy1, wx2, wy2 in windows.get(net_name, []))


misses = []
in_windows = 0
pin_nets_wired = set()


def judge(net_name, layer_name, x1, y1, x2, y2):
    global in_windows
    if layer_name not in LAYERS or not overlaps(x1, y1, x2, y2):
        return
    # only the part over the outline counts
    x1, y1, x2, y2 = max(x1, ox1), max(y1, oy1), min(x2, ox2), min(y2, oy2)
    if inside(net_name, x1, y1, x2, y2):
        in_windows += 1
        pin_nets_wired.add(net_name)
        return
    misses.append((net_name, layer_name, x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu))


def via_boxes(via_shape):
    """the layer boxes of a placed via, from its definition moved to the shape's place"""
    via = via_shape.getTechVia()
    if via is None:
        via = via_shape.getVia() if hasattr(via_shape, "getVia") else via_shape.getBlockVia()
    if via is None:
        raise SystemExit("Error: a via shape without a via definition")
    box = via.getBBox()
    dx = via_shape.xMin() - box.xMin()
    dy = via_shape.yMin() - box.yMin()
    for part in via.getBoxes():
        layer = part.getTechLayer()
        if layer is not None:
            yield layer.getName(), part.xMin() + dx, part.yMin() + dy, part.xMax() + dx, part.yMax() + dy


paths = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    for layer_name, x1, y1, x2, y2 in via_boxes(box):
                        judge(net.getName(), layer_name, x1, y1, x2, y2)
                else:
                    judge(net.getName(), box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
        continue
    wire = net.getWire()
    if wire is None:
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                for layer_name, x1, y1, x2, y2 in via_boxes(shape):
                    judge(net.getName(), layer_name, x1, y1, x2, y2)
            else:
                judge(net.getName(), shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())

signal_pin_nets = [name for name in windows if block.findNet(name).getSigType() not in ("POWER", "GROUND")]
unwired = [name for name in signal_pin_nets if name not in pin_nets_wired]
for net_name, layer_name, x1, y1, x2, y2 in misses:
    print(f"over the sensor: net {net_name} {layer_name} ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}) um")
if unwired:
    print(f"Error: {len(unwired)} nets of the sensor's signal pins have no routed shape at their pins, "
          f"such as {unwired[0]}; is {options.database} routed?")
nets = sorted({miss[0] for miss in misses})
print(f"sensor routing: {len(misses)} shapes of {len(nets)} nets on M1 to M5 over {options.instance} outside its pins' "
      f"windows ({in_windows} shapes of {len(pin_nets_wired)} pin nets inside them), {options.database}")
if misses or unwired:
    raise SystemExit(1)
