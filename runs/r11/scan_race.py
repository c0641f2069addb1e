# chain 20 of the top: clock depth of each register against the one ahead of it (see scan_race.txt)
import sys, re
sys.path.insert(0, "tests")
import scan_shift as s
ports, inst, assigns = s.parse_module(sys.argv[1], "fom_top")
drv = {}
byname = {}
for cell, name, pins in inst:
    byname[name] = (cell, pins)
    for p, n in pins.items():
        if p in ("Y", "QN", "Q", "GCLK"):
            drv[n] = (cell, name, pins)
for t, src in assigns.items():
    pass
def depth(net, seen=0):
    d = 0; chain = []
    while net in drv and d < 60:
        cell, name, pins = drv[net]
        chain.append(cell)
        d += 1
        net = pins.get("A") or pins.get("CLK")
        if net is None: break
    return d, chain, net
# chain 20 order
scan_loads = {}
pass_loads = {}
for cell, name, pins in inst:
    if cell.startswith("SDFH"):
        scan_loads.setdefault(pins.get("SI", ""), []).append((name, pins.get("QN")))
    elif re.match(r"(BUF|HB\d|INV)", cell):
        pass_loads.setdefault(pins.get("A", ""), []).append((cell, pins.get("Y")))
net = "scan_in[20]"; prev = None; prevd = None; rows = []
for step in range(3000):
    frontier = [(net, [])]; found = None
    while frontier:
        n, cells = frontier.pop()
        for name, out in scan_loads.get(n, []):
            found = (name, out, cells)
        for cell, out in pass_loads.get(n, []):
            frontier.append((out, cells + [cell]))
    if not found: break
    name, out, cells = found
    cd, cchain, root = depth(byname[name][1]["CLK"])
    if prev is not None:
        rows.append((cd - prevd - len(cells), prev, name, prevd, cd, cells))
    prev, prevd = name, cd
    net = out
print("flops on chain 20:", step)
rows.sort(key=lambda r: -r[0])
for r in rows[:12]:
    print(r[0], r[1], "->", r[2], "clock depths", r[3], r[4], "data cells", r[5])
