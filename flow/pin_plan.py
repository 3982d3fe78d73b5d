#!/usr/bin/env python3
"""Generate the pin constraints and the pin and bank plan from the Trellis database."""

import argparse
import glob
import json
import os
import re
import shutil
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA554"

# Bank, I/O standard and kind of every top-level port. Kind "lvds_in" may use
# any pair, "lvds_out" only an A/B pair.
PORT_RULES = {
    "osc_clk":      (0, "LVCMOS33", "se"),
    "reset_n":      (4, "LVCMOS33", "se"),
    "member_l":     (7, "LVDS", "lvds_in"),
    "member_l_clk": (7, "LVDS", "lvds_in"),
    "member_r":     (2, "LVDS", "lvds_in"),
    "member_r_clk": (2, "LVDS", "lvds_in"),
    "overhead_l":   (7, "LVDS", "lvds_out"),
    "overhead_r":   (2, "LVDS", "lvds_out"),
    "lane_l":       (6, "LVDS", "lvds_out"),
    "lane_l_clk":   (6, "LVDS", "lvds_out"),
    "lane_r":       (3, "LVDS", "lvds_out"),
    "lane_r_clk":   (3, "LVDS", "lvds_out"),
    "usb_clk":      (0, "LVCMOS33", "se"),
    "usb_data":     (0, "LVCMOS33", "se"),
    "usb_rxf_n":    (0, "LVCMOS33", "se"),
    "usb_txe_n":    (0, "LVCMOS33", "se"),
    "usb_rd_n":     (0, "LVCMOS33", "se"),
    "usb_wr_n":     (0, "LVCMOS33", "se"),
    "usb_oe_n":     (0, "LVCMOS33", "se"),
    "usb_siwu_n":   (0, "LVCMOS33", "se"),
    "sdram_clk":    (1, "LVCMOS33", "se"),
    "sdram_cke":    (1, "LVCMOS33", "se"),
    "sdram_dq":     (1, "LVCMOS33", "se"),
    "sdram_dqm":    (1, "LVCMOS33", "se"),
    "sdram_cs_n":   (0, "LVCMOS33", "se"),
    "sdram_ras_n":  (0, "LVCMOS33", "se"),
    "sdram_cas_n":  (0, "LVCMOS33", "se"),
    "sdram_we_n":   (0, "LVCMOS33", "se"),
    "sdram_ba":     (0, "LVCMOS33", "se"),
    "sdram_a":      (0, "LVCMOS33", "se"),
    "status_led":   (4, "LVCMOS33", "se"),
}

# Port bits whose bank differs from the rest of their port
BIT_BANKS = {"sdram_a[10]": 1, "sdram_a[11]": 1}

# Clock inputs that must sit on a named dedicated clock pin
CLOCK_PINS = {
    "osc_clk": "PCLKT0_1",
    "usb_clk": "PCLKT0_0",
    "member_l_clk": "PCLKT7_1",
    "member_r_clk": "PCLKT2_1",
}

BANK_VCCIO = {0: "3.3", 1: "3.3", 2: "2.5", 3: "2.5", 4: "3.3", 6: "2.5", 7: "2.5"}

# Rows (in PIO tile rows) of the A/B pairs used for output lanes, lane 0
# first, and of the forwarded clock, on both transmit banks
OUTPUT_LANE_ROWS = [53, 71, 74, 77, 83, 86, 89, 92]
OUTPUT_CLOCK_ROW = 80
OVERHEAD_ROW = 14


def find_database():
    candidates = []
    for root in [os.environ.get("TRELLIS_DB", ""), "/usr/local/share/trellis/database",
                 "/usr/share/trellis/database"]:
        if root:
            candidates.append(os.path.join(root, "ECP5", DEVICE, "iodb.json"))
    tool = shutil.which("ecppack")
    if tool:
        prefix = os.path.dirname(os.path.dirname(os.path.realpath(tool)))
        candidates.append(os.path.join(prefix, "share", "trellis", "database", "ECP5", DEVICE, "iodb.json"))
    for path in candidates:
        if os.path.isfile(path):
            return path
    for path in glob.glob(f"/usr/*/share/trellis/database/ECP5/{DEVICE}/iodb.json"):
        return path
    sys.exit(f"pin_plan: no iodb.json for {DEVICE} found in the Trellis database")


def load_pins(path):
    database = json.load(open(path))
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        info = metadata.get(key, {})
        pins[name] = {
            "row": key[0], "col": key[1], "pio": key[2],
            "bank": info.get("bank"), "function": info.get("function", ""),
        }
    return pins


def read_ports(top):
    ports = []
    text = open(top).read()
    header = text[text.index("("):text.index(");")]
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+wire\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        if msb:
            bits = [f"{name}[{i}]" for i in range(int(lsb), int(msb) + 1)]
        else:
            bits = [name]
        ports.append((name, direction, bits))
    if not ports:
        sys.exit(f"pin_plan: no ports found in {top}")
    return ports


def assign(pins, ports):
    by_location = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    by_function = {p["function"]: name for name, p in pins.items() if p["function"]}

    def pin_at(bank, row, pio):
        column = 0 if bank in (6, 7) else 126
        return by_location[(row, column, pio)]

    def bank_pins(bank):
        listed = [n for n, p in pins.items() if p["bank"] == bank]
        return sorted(listed, key=lambda n: (pins[n]["row"], pins[n]["col"], pins[n]["pio"]))

    plan = {}
    for name, pin in CLOCK_PINS.items():
        plan[name] = by_function[pin]

    # Member lanes on the C/D pairs of the receive banks, in row order
    for port, bank in (("member_l", 7), ("member_r", 2)):
        rows = sorted({pins[n]["row"] for n in bank_pins(bank)})
        for lane, row in enumerate(rows):
            plan[f"{port}[{lane}]"] = pin_at(bank, row, "C")
    plan["overhead_l"] = pin_at(7, OVERHEAD_ROW, "A")
    plan["overhead_r"] = pin_at(2, OVERHEAD_ROW, "A")

    # Output lanes on A/B pairs of the transmit banks
    for port, bank in (("lane_l", 6), ("lane_r", 3)):
        for lane, row in enumerate(OUTPUT_LANE_ROWS):
            plan[f"{port}[{lane}]"] = pin_at(bank, row, "A")
        plan[f"{port}_clk"] = pin_at(bank, OUTPUT_CLOCK_ROW, "A")

    # Single-ended pins in bank order
    def fill(bank, names, from_top=False):
        free = [n for n in bank_pins(bank) if n not in plan.values()]
        if from_top:
            free.reverse()
        if len(names) > len(free):
            sys.exit(f"pin_plan: bank {bank} has {len(free)} free pins for {len(names)} signals")
        for signal, pin in zip(names, free):
            plan[signal] = pin

    bits = {name: b for name, _, b in ports}
    usb = bits["usb_data"] + ["usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n", "usb_oe_n", "usb_siwu_n"]
    fill(0, usb, from_top=True)
    command = ["sdram_cs_n", "sdram_ras_n", "sdram_cas_n", "sdram_we_n"] + bits["sdram_ba"] + bits["sdram_a"][:10]
    fill(0, command)
    # address bits 11:10 take the pins of bank 1 nearest to the rest of the address
    fill(1, bits["sdram_a"][10:] + ["sdram_clk", "sdram_cke"] + bits["sdram_dqm"] + bits["sdram_dq"])
    fill(4, ["reset_n"] + bits["status_led"])
    return plan


def complement(pins, pin):
    p = pins[pin]
    partner = {"A": "B", "C": "D"}.get(p["pio"])
    if partner is None:
        return None
    for name, q in pins.items():
        if (q["row"], q["col"], q["pio"]) == (p["row"], p["col"], partner):
            return name
    return None


def check(pins, ports, plan):
    errors = []
    used = {}
    for name, direction, bits in ports:
        if name not in PORT_RULES:
            errors.append(f"{name}: port has no bank rule")
            continue
        bank, standard, kind = PORT_RULES[name]
        for bit in bits:
            pin = plan.get(bit)
            if pin is None:
                errors.append(f"{bit}: no pin")
                continue
            if pin not in pins:
                errors.append(f"{bit}: pin {pin} is not in {PACKAGE}")
                continue
            wanted = BIT_BANKS.get(bit, bank)
            if pins[pin]["bank"] != wanted:
                errors.append(f"{bit}: pin {pin} is in bank {pins[pin]['bank']}, not bank {wanted}")
            taken = [pin]
            if standard == "LVDS":
                partner = complement(pins, pin)
                if partner is None:
                    errors.append(f"{bit}: pin {pin} is not the true pin of a pair")
                else:
                    taken.append(partner)
                if kind == "lvds_out" and pins[pin]["pio"] != "A":
                    errors.append(f"{bit}: LVDS output on pin {pin}, which is not on an A/B pair")
            for p in taken:
                if p in used:
                    errors.append(f"{bit}: pin {p} already used by {used[p]}")
                used[p] = bit
    for name, function in CLOCK_PINS.items():
        pin = plan.get(name)
        if pin and pins.get(pin, {}).get("function") != function:
            errors.append(f"{name}: pin {pin} is not {function}")
    known = {b for _, _, bits in ports for b in bits}
    for bit in plan:
        if bit not in known:
            errors.append(f"{bit}: pin assigned to a bit that the top level does not have")
    return errors, used


def write_lpf(path, pins, ports, plan):
    lines = [f"# Generated by flow/pin_plan.py from the Trellis database for {DEVICE} {PACKAGE}. Do not edit.", ""]
    lines += ["# Banks"]
    lines += [f"BANK {bank} VCCIO {BANK_VCCIO[bank]} V;" for bank in sorted(BANK_VCCIO)]
    lines += ["", "# Clocks"]
    lines += [
        'FREQUENCY PORT "osc_clk" 100 MHz;',
        'FREQUENCY PORT "member_l_clk" 180 MHz;',
        'FREQUENCY PORT "member_r_clk" 180 MHz;',
        'FREQUENCY PORT "usb_clk" 60 MHz;',
        'FREQUENCY NET "lane_edge_clock[0]" 180 MHz;',
        'FREQUENCY NET "lane_edge_clock[1]" 180 MHz;',
        'FREQUENCY NET "lane_clock[0]" 90 MHz;',
        'FREQUENCY NET "lane_clock[1]" 90 MHz;',
        'FREQUENCY NET "core_clock" 50 MHz;',
        'FREQUENCY NET "tx_edge_clock" 200 MHz;',
        'FREQUENCY NET "tx_clock" 100 MHz;',
        'FREQUENCY NET "tx_right_edge_clock" 200 MHz;',
        'FREQUENCY NET "tx_right_clock" 100 MHz;',
        'FREQUENCY NET "sdram_clock" 100 MHz;',
        "",
    ]
    groups = [
        ("Board", ["osc_clk", "reset_n", "status_led"]),
        ("Left members, bank 7", ["member_l_clk", "member_l", "overhead_l"]),
        ("Right members, bank 2", ["member_r_clk", "member_r", "overhead_r"]),
        ("Left output lanes, bank 6", ["lane_l_clk", "lane_l"]),
        ("Right output lanes, bank 3", ["lane_r_clk", "lane_r"]),
        ("USB FIFO bridge", ["usb_clk", "usb_data", "usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_wr_n",
                             "usb_oe_n", "usb_siwu_n"]),
        ("SDRAM", ["sdram_clk", "sdram_cke", "sdram_dq", "sdram_dqm", "sdram_cs_n", "sdram_ras_n",
                   "sdram_cas_n", "sdram_we_n", "sdram_ba", "sdram_a"]),
    ]
    bits = {name: b for name, _, b in ports}
    for title, names in groups:
        lines.append(f"# {title}")
        for name in names:
            standard = PORT_RULES[name][1]
            for bit in bits[name]:
                lines.append(f'LOCATE COMP "{bit}" SITE "{plan[bit]}";')
            for bit in bits[name]:
                lines.append(f'IOBUF PORT "{bit}" IO_TYPE={standard};')
        lines.append("")
    open(path, "w").write("\n".join(lines))


def write_table(path, pins, ports, plan, used):
    rows = []
    for name, direction, bits in ports:
        bank, standard, _ = PORT_RULES[name]
        for bit in bits:
            pin = plan[bit]
            partner = complement(pins, pin) if standard == "LVDS" else None
            rows.append((bit, direction, pin, partner or "", pins[pin]["bank"], standard))
    totals = {}
    for pin in used:
        totals[pins[pin]["bank"]] = totals.get(pins[pin]["bank"], 0) + 1
    size = {}
    for p in pins.values():
        size[p["bank"]] = size.get(p["bank"], 0) + 1

    out = [
        "..",
        f"   Generated by flow/pin_plan.py from the Trellis database for {DEVICE} {PACKAGE}. Do not edit.",
        "",
        "Pin and bank plan",
        "=================",
        "",
        "Every port bit of ``armidale_top`` is placed on a package pin of the",
        f"{DEVICE} in the {PACKAGE} package, and the table below lists them with",
        "the bank and I/O standard. An LVDS port uses the true pin of a pair, and",
        "its complement pin is placed by the tools. Member inputs sit on C/D",
        "pairs, and LVDS outputs on A/B pairs, because only those have true LVDS",
        "drivers. The constraint file and this table are written by the same",
        "script, which stops on a missing or doubly used pin, a pin in the wrong",
        "bank, an LVDS output off an A/B pair or a clock off its clock pin.",
        "",
        "Bank totals",
        "-----------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bank",
        "     - VCCIO",
        "     - Pins used",
        "     - Pins in bank",
    ]
    for bank in sorted(b for b in totals):
        out += [f"   * - {bank}", f"     - {BANK_VCCIO.get(bank, '')} V", f"     - {totals[bank]}",
                f"     - {size[bank]}"]
    out += [f"   * - all", "     -", f"     - {sum(totals.values())}", f"     - {len(pins)}", ""]
    out += [
        "Pins",
        "----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Port bit",
        "     - Direction",
        "     - Pin",
        "     - Complement",
        "     - Bank",
        "     - I/O standard",
    ]
    for bit, direction, pin, partner, bank, standard in rows:
        out += [f"   * - ``{bit}``", f"     - {direction}", f"     - {pin}", f"     - {partner}",
                f"     - {bank}", f"     - {standard}"]
    out.append("")
    open(path, "w").write("\n".join(out))
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="rtl/shell/armidale_top.v")
    parser.add_argument("--lpf", default="constraints/armidale.lpf")
    parser.add_argument("--doc", default="doc/pin_plan.rst")
    parser.add_argument("--override", action="append", default=[], metavar="BIT=PIN",
                        help="place one port bit on another pin, to try a change")
    args = parser.parse_args()

    database = find_database()
    pins = load_pins(database)
    ports = read_ports(args.top)
    plan = assign(pins, ports)
    for item in args.override:
        bit, _, pin = item.partition("=")
        plan[bit] = pin or None
        if not pin:
            del plan[bit]

    errors, used = check(pins, ports, plan)
    if errors:
        for error in errors:
            print(f"pin_plan: {error}", file=sys.stderr)
        sys.exit(f"pin_plan: {len(errors)} errors, nothing written")

    write_lpf(args.lpf, pins, ports, plan)
    totals = write_table(args.doc, pins, ports, plan, used)
    print(f"pin_plan: {database}")
    print("pin_plan: pins per bank " + ", ".join(f"{b}: {n}" for b, n in sorted(totals.items())) +
          f", total {sum(totals.values())}")


if __name__ == "__main__":
    main()
