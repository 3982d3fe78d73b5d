#!/usr/bin/env python3
"""Check that every timed port of a routed nextpnr-ecp5 run has its register, and its input delay, in the I/O cell."""

import argparse
import json
import re
import sys

TITLE = "I/O registers"

# Registers a row may name, and the roles they take in the I/O cell
REGISTERS = {"IREG", "OREG", "TSREG", "IDDRX2F", "ODDRX2F", "ODDRX1F"}

# Rows without a register
UNREGISTERED = {"none", "clock"}

# Tap counts that nextpnr-ecp5 writes to DELAY.DEL_VALUE for each DELAYG
# mode. The routed netlist keeps only the count, not the mode.
DELAY_TAPS = {"ECLK_CENTERED": 11, "SCLK_ZEROHOLD": 59}


class CheckError(Exception):
    pass


def list_table(lines, title):
    start = None
    for index, line in enumerate(lines):
        if re.fullmatch(r"\.\. list-table::\s*" + re.escape(title), line.strip()):
            start = index
            break
    if start is None:
        raise CheckError(f"no list-table '{title}'")

    rows = []
    for line in lines[start + 1:]:
        text = line.strip()
        if text == "" or text.startswith(":"):
            continue
        if not line.startswith(" "):
            break
        if text.startswith("* -"):
            rows.append([text[3:].strip()])
        elif (text.startswith("- ") or text == "-") and rows:
            rows[-1].append(text[1:].strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
        else:
            raise CheckError(f"list-table '{title}': cannot read line '{text}'")
    if len(rows) < 2:
        raise CheckError(f"list-table '{title}' has no rows")
    return rows


def read_table(path):
    """Expected registers, clock and input delay per port name."""
    with open(path) as handle:
        rows = list_table(handle.read().splitlines(), TITLE)
    header = rows[0]
    for name in ("Ports", "I/O register", "Clock", "Input delay"):
        if name not in header:
            raise CheckError(f"list-table '{TITLE}' has no column '{name}'")
    ports_column = header.index("Ports")
    register_column = header.index("I/O register")
    clock_column = header.index("Clock")
    delay_column = header.index("Input delay")

    expected = {}
    for row in rows[1:]:
        if len(row) != len(header):
            raise CheckError(f"row '{row[0]}' has {len(row)} cells, the header {len(header)}")
        ports = re.findall(r"``([^`]+)``", row[ports_column])
        leftover = re.sub(r"``[^`]+``|,|\band\b", "", row[ports_column]).strip()
        if not ports or leftover:
            raise CheckError(f"cannot read the ports '{row[ports_column]}'")

        words = [word.strip() for word in row[register_column].split(",")]
        if len(words) == 1 and words[0] in UNREGISTERED:
            registers = set()
        elif words and all(word in REGISTERS for word in words):
            registers = set(words)
        else:
            raise CheckError(f"unknown I/O register '{row[register_column]}' for {', '.join(ports)}")

        clock = re.fullmatch(r"``([^`]+)``", row[clock_column].strip())
        if registers and not clock:
            raise CheckError(f"no clock for the registers of {', '.join(ports)}")

        delay = row[delay_column].strip()
        if delay in ("", "none"):
            delay = None
        elif delay not in DELAY_TAPS:
            raise CheckError(f"unknown input delay '{delay}' for {', '.join(ports)}")
        elif registers and not registers & {"IREG", "IDDRX2F"}:
            raise CheckError(f"input delay {delay} for {', '.join(ports)}, which have no input register")

        for port in ports:
            if port in expected:
                raise CheckError(f"port {port} is in two rows")
            expected[port] = (registers, clock.group(1) if clock else None, delay)
    return expected


def read_lpf(path):
    """Every port bit that the constraints place."""
    bits = []
    with open(path) as handle:
        for line in handle:
            found = re.match(r'\s*LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
            if found:
                bits.append(found.group(1))
    if not bits:
        raise CheckError(f"{path} places no port")
    return bits


def port_name(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def clock_name(net):
    name = net.removeprefix("$glbnet$")
    return name.removesuffix("$TRELLIS_IO_IN")


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            data = json.load(handle)
        tops = [module for module in data["modules"].values() if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError(f"{path} has {len(tops)} top modules")
        top = tops[0]
        self.cells = top["cells"]

        self.names = {}
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, name)

        self.port_bits = {}
        for name, port in top["ports"].items():
            for index, bit in enumerate(port["bits"]):
                key = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                self.port_bits[key] = bit

        self.sinks = {}
        self.pads = {}
        self.logic = {}
        for name, cell in self.cells.items():
            for pin, nets in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input" and nets and isinstance(nets[0], int):
                    self.sinks.setdefault(nets[0], []).append((name, pin))
            bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
            if cell["type"] == "TRELLIS_IO":
                if not bel:
                    raise CheckError(f"I/O {name} is not placed")
                bus = cell["connections"].get("B")
                if bus and isinstance(bus[0], int):
                    self.pads[bus[0]] = name
            elif cell["type"] in ("IOLOGIC", "SIOLOGIC"):
                if not bel:
                    raise CheckError(f"I/O cell {name} is not placed")
                self.logic[bel] = name

    def net(self, cell_name, pin):
        nets = self.cells[cell_name]["connections"].get(pin, [])
        return nets[0] if nets and isinstance(nets[0], int) else None

    def logic_at(self, pad_name):
        found = re.fullmatch(r"(X\d+/Y\d+)/PIO([A-D])", self.cells[pad_name]["attributes"]["NEXTPNR_BEL"])
        if not found:
            raise CheckError(f"I/O {pad_name} sits on an unknown site")
        for kind in ("IOLOGIC", "SIOLOGIC"):
            name = self.logic.get(f"{found.group(1)}/{kind}{found.group(2)}")
            if name:
                return name
        return None


def check_bit(netlist, bit, registers, clock, delay):
    """Faults of one port bit, as text lines."""
    if bit not in netlist.port_bits:
        return [f"{bit}: not a port of the routed netlist"]
    pad = netlist.pads.get(netlist.port_bits[bit])
    if pad is None:
        return [f"{bit}: no I/O buffer on the port"]
    if not registers and not delay:
        return []

    logic = netlist.logic_at(pad)
    if logic is None:
        if not registers:
            return [f"{bit}: no I/O logic cell at {netlist.cells[pad]['attributes']['NEXTPNR_BEL']}, "
                    f"so its input delay is missing"]
        return [f"{bit}: no I/O logic cell at {netlist.cells[pad]['attributes']['NEXTPNR_BEL']}, "
                f"so its {', '.join(sorted(registers))} is in the fabric"]
    cell = netlist.cells[logic]
    parameters = cell["parameters"]
    mode = parameters.get("MODE", "")
    faults = []

    def same_net(pad_pin, logic_pin):
        net = netlist.net(pad, pad_pin)
        return net is not None and net == netlist.net(logic, logic_pin)

    # Outputs leave the I/O cell, never the fabric
    for register in sorted(registers & {"OREG", "ODDRX1F", "ODDRX2F"}):
        if netlist.net(pad, "I") is not None:
            faults.append(f"{bit}: output driven from the fabric net {netlist.names.get(netlist.net(pad, 'I'))}, "
                          f"not from its {register}")
        elif not same_net("IOLDO", "IOLDO"):
            faults.append(f"{bit}: the I/O cell {logic} does not drive the output")
        elif register == "OREG" and parameters.get("OUTREG.OUTREGMODE") != "FF":
            faults.append(f"{bit}: {logic} has no output register (MODE {mode})")
        elif register == "ODDRX1F" and (mode != "IDDRX1_ODDRX1" or netlist.net(logic, "TXDATA1") is None):
            faults.append(f"{bit}: {logic} is not an ODDRX1F (MODE {mode})")
        elif register == "ODDRX2F" and (mode != "ODDRXN" or parameters.get("ODDRXN.MODE") != "ODDRX2"):
            faults.append(f"{bit}: {logic} is not an ODDRX2F (MODE {mode})")

    if "TSREG" in registers:
        if netlist.net(pad, "T") is not None:
            faults.append(f"{bit}: output enable from the fabric net {netlist.names.get(netlist.net(pad, 'T'))}, "
                          f"not from its TSREG")
        elif not same_net("IOLTO", "IOLTO") or parameters.get("TSREG.OUTREGMODE") != "FF":
            faults.append(f"{bit}: {logic} has no tristate register")

    # The input buffer feeds the I/O cell alone
    for register in sorted(registers & {"IREG", "IDDRX2F"}):
        net = netlist.net(pad, "O")
        sinks = netlist.sinks.get(net, []) if net is not None else []
        others = [f"{name}.{pin}" for name, pin in sinks if name != logic]
        if net is None or (logic, "PADDI") not in sinks and (logic, "DI") not in sinks:
            faults.append(f"{bit}: the input does not reach {logic}")
        elif others:
            faults.append(f"{bit}: the input goes to the fabric ({', '.join(sorted(others)[:3])}) "
                          f"besides its {register}")
        elif register == "IREG" and parameters.get("FF.INREGMODE") != "FF":
            faults.append(f"{bit}: {logic} has no input register (MODE {mode})")
        elif register == "IDDRX2F" and (mode != "IDDRXN" or parameters.get("IDDRXN.MODE") != "IDDRX2"):
            faults.append(f"{bit}: {logic} is not an IDDRX2F (MODE {mode})")

    # An input without a register reaches the fabric through its delay alone
    if not registers:
        net = netlist.net(pad, "O")
        sinks = netlist.sinks.get(net, []) if net is not None else []
        others = [f"{name}.{pin}" for name, pin in sinks if name != logic]
        if net is None or (logic, "PADDI") not in sinks:
            faults.append(f"{bit}: the input does not reach {logic}")
        elif others:
            faults.append(f"{bit}: the input goes to the fabric ({', '.join(sorted(others)[:3])}) "
                          f"around its input delay")
        elif parameters.get("FF.INREGMODE") == "FF":
            faults.append(f"{bit}: {logic} has an input register, where the table has none")

    # Input delay of the I/O cell, which nextpnr has merged from the DELAYG
    taps_text = parameters.get("DELAY.DEL_VALUE", "0")
    if not re.fullmatch(r"[01]+", taps_text):
        faults.append(f"{bit}: {logic} has an unreadable DELAY.DEL_VALUE '{taps_text}'")
    else:
        taps = int(taps_text, 2)
        if delay and taps != DELAY_TAPS[delay]:
            faults.append(f"{bit}: {logic} has an input delay of {taps} taps, not the {DELAY_TAPS[delay]} "
                          f"of a DELAYG in {delay} mode")
        elif not delay and taps:
            faults.append(f"{bit}: {logic} has an input delay of {taps} taps, where the table has none")
    if parameters.get("DELAY.OUTDEL", "DISABLED") != "DISABLED":
        faults.append(f"{bit}: {logic} delays its output")

    if not registers:
        return faults
    clock_net = netlist.net(logic, "CLK")
    if clock_net is None:
        faults.append(f"{bit}: {logic} has no clock")
    elif clock_name(netlist.names.get(clock_net, "")) != clock:
        faults.append(f"{bit}: {logic} is clocked by {netlist.names.get(clock_net)}, not {clock}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="document with the I/O registers list-table")
    parser.add_argument("--lpf", required=True, help="constraint file that places every port")
    parser.add_argument("--routed", required=True, help="routed netlist written by nextpnr --write")
    arguments = parser.parse_args()

    try:
        expected = read_table(arguments.table)
        placed = read_lpf(arguments.lpf)
        netlist = Netlist(arguments.routed)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print(f"io-register-check: FAIL, {error}")
        return 1

    faults = []
    for port in sorted(set(expected) - {port_name(bit) for bit in placed}):
        faults.append(f"{port}: in the table but placed by no LOCATE in {arguments.lpf}")

    counts = {"registered": 0, "unregistered": 0, "delayed": 0}
    for bit in placed:
        if port_name(bit) not in expected:
            faults.append(f"{bit}: placed in {arguments.lpf} but missing from the table")
            continue
        registers, clock, delay = expected[port_name(bit)]
        try:
            found = check_bit(netlist, bit, registers, clock, delay)
        except (KeyError, CheckError) as error:
            found = [f"{bit}: {error}"]
        faults += found
        if not found:
            counts["registered" if registers else "unregistered"] += 1
            counts["delayed"] += 1 if delay else 0

    for fault in faults:
        print(f"FAIL, {fault}")
    print(f"{len(placed)} port bits: {counts['registered']} with their registers in the I/O cell, "
          f"{counts['unregistered']} without one by the table, {counts['delayed']} behind their input delay, "
          f"{len(faults)} fault(s)")
    if faults:
        print("io-register-check: FAIL")
        return 1
    print("io-register-check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
