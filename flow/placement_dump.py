# Run inside nextpnr-ecp5 with --pre-route: writes each placed cell and its
# bel to the file named by PLACEMENT_DUMP, so a run that stops on failed
# timing still leaves its placement for the picture.
import os

with open(os.environ["PLACEMENT_DUMP"], "w") as dump:
    for item in ctx.cells:
        cell = item.second
        if cell.bel:
            dump.write("%s\t%s\n" % (item.first, cell.bel))
