# Run inside nextpnr-ecp5 with --pre-place: keeps the bridge's usb_txe_n
# select LUTs in the rows beside the bridge's data and strobe pins. nextpnr
# does not time the flag, so the placer would otherwise pull them towards
# the rest of the bridge, and their two routes are the flag's whole path.
import re

pins = []
for item in ctx.cells:
    if re.match(r"usb_(pad\[\d+\]\.pad|txe_n\$tr_io|wr_n\$tr_io)$", item.first):
        found = re.match(r"X(\d+)/Y(\d+)/", str(item.second.attrs["BEL"]))
        pins.append((int(found.group(1)), int(found.group(2))))
if len(pins) != 10:
    raise RuntimeError("bridge_region: found %d of the 10 bridge pins with a bel" % len(pins))

left = min(x for x, y in pins) - 2
right = max(x for x, y in pins) + 2
row = min(y for x, y in pins)
ctx.createRectangularRegion("bridge_select", left, row, right, row + 4)

selects = []
for item in ctx.cells:
    if re.match(r"bridge\.select\[\d+\]\.pick$", item.first):
        selects.append(item.first)
if len(selects) != 10:
    raise RuntimeError("bridge_region: found %d of the 10 select LUTs" % len(selects))
for name in selects:
    ctx.constrainCellToRegion(name, "bridge_select")
print("bridge_region: 10 select LUTs kept in X %d to %d, Y %d to %d" % (left, right, row, row + 4))
