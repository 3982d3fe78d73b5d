# Run inside nextpnr-ecp5 with --pre-route: writes every placed net with its
# driver, load count, tiles, bounding box and commonest load pins to the
# file named by NET_FANOUT, one tab-separated line per net.
import os
import re
from collections import Counter

location = re.compile(r"X(\d+)/Y(\d+)/")


def tile(cell):
    match = location.match(str(cell.bel)) if cell and cell.bel else None
    return (int(match.group(1)), int(match.group(2))) if match else None


with open(os.environ["NET_FANOUT"], "w") as dump:
    dump.write("net\tdriver\tloads\ttiles\tx_min\tx_max\ty_min\ty_max\tdriver_tile\tload_pins\n")
    for item in ctx.nets:
        net = item.second
        loads = list(net.users)
        driver = net.driver.cell
        places = [tile(load.cell) for load in loads]
        places = [place for place in places if place]
        source = tile(driver)
        if not loads or not places:
            continue
        spots = places + ([source] if source else [])
        pins = Counter(str(load.port) for load in loads)
        dump.write("%s\t%s\t%d\t%d\t%d\t%d\t%d\t%d\t%s\t%s\n" % (
            item.first, driver.name if driver else "-", len(loads), len(set(places)),
            min(x for x, _ in spots), max(x for x, _ in spots),
            min(y for _, y in spots), max(y for _, y in spots),
            "%d,%d" % source if source else "-",
            ",".join("%s:%d" % pair for pair in pins.most_common(4))))
