#!/usr/bin/env python3
"""Check every clock crossing of a routed nextpnr-ecp5 run against the Crossings table."""

import argparse
import json
import os
import re
import shutil
import sys
from collections import defaultdict

ANY = None

# What each part of a routed bound covers: the module and registers that
# launch the path, and the module and registers that capture it. A list
# gives alternatives.
PARTS = {
    ("sync_bit", ""): (ANY, ("sync_bit", {"meta"})),
    ("sync_bit", "reset level"): ([("domain_reset", {"reset_out"}), ("reset_branch", {"held"})],
                                  ("sync_bit", {"meta"})),
    ("sync_pulse", ""): (("sync_pulse", {"source_toggle"}), ("sync_pulse", {"toggle_meta"})),
    ("clock_activity", ""): (("clock_activity", {"toggle"}), ("sync_bit", {"meta"})),
    ("clock_activity", "divider release"): (("domain_reset", ANY), ("clock_activity", {"divider", "toggle"})),
    # The top bit of a Gray pointer equals the top bit of the binary one, and
    # yosys may keep a single flop for both.
    ("async_fifo", "Gray pointer bits"): (("async_fifo", {"write_gray", "read_gray_register", "read_pointer"}),
                                          ("async_fifo", {"write_gray_meta", "read_gray_meta"})),
    ("async_fifo", "storage"): (("async_fifo", {"storage"}), ANY),
    # Before the reset branches each side took the other side's domain reset
    # and closed flag through a sync_bit, which the last alternatives cover.
    ("async_fifo", "reset and closed flags"): (
        [("reset_branch", {"held"}), ("async_fifo", {"write_closed", "read_closed"}),
         ("domain_reset", {"reset_out"})],
        [("async_fifo", {"read_reset_meta", "read_closed_meta", "write_reset_meta", "write_closed_meta"}),
         ("sync_bit", {"meta"})]),
    ("bundle_crossing", "held value"): (("bundle_crossing", {"held_data"}),
                                        ("bundle_crossing", {"destination_data"})),
    ("bundle_crossing", "request and acknowledge"): (("bundle_crossing", {"request", "acknowledge"}),
                                                     ("sync_bit", {"meta"})),
    ("register_crossing", "request fields"): (ANY, ("register_crossing", {"local_write", "local_address",
                                                                          "local_write_data", "number"})),
    ("register_crossing", "toggle"): (ANY, ("register_crossing", {"request_meta", "acknowledge_meta"})),
    ("register_crossing", "answer fields"): (("register_crossing", {"answer_number", "answer_data",
                                                                    "answer_error"}), ANY),
    ("domain_reset", "release path"): (ANY, ("domain_reset", ANY)),
    ("right_bank_reset", "release path"): (("domain_reset", {"reset_out"}), ("right_bank_reset", {"meta", "stable"})),
    ("clock_plan", ""): (("clock_plan", ANY), ANY),
}

# The elastic FIFO is an async_fifo with a reader around it.
MODULE_PARTS = {"right_lane_elastic": "async_fifo"}

# The oscillator clocks only the power-on reset, so the Clocks table has no
# row for it.
EXTRA_DOMAINS = {"oscillator": ("osc_clk", 100.0)}

NUMBERS = {"one": 1, "two": 2, "three": 3, "four": 4}
AMOUNT = re.compile(r"(\d+(?:\.\d+)?|one|two|three|four)\s+(ns\b|(\w+)\s+periods?\b|(\w+)\s+cycles?\b)")
LOCAL_WORDS = ("local", "domain", "destination")

# Cell types by role
COMBINATIONAL = {"TRELLIS_RAMW", "DCSC", "TRELLIS_ECLKBUF"}
UNTIMED = {"DCCA", "EHXPLLL", "ECLKSYNCB", "ECLKBRIDGECS", "CLKDIVF", "OSCG", "TRELLIS_IO",
           "GSR", "SGSR", "PUR", "VCC", "GND"}
IOLOGIC_IGNORED = {"CLK", "ECLK", "IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
PDP_READ_PINS = {"OCEB", "CEB"} | {f"ADB{index}" for index in range(5, 14)}


class CheckError(Exception):
    pass


def literals(text):
    return re.findall(r"``([^`]+)``", text)


def parameter(cell, name, default=0):
    value = str(cell["parameters"].get(name, default))
    return int(value, 2) if re.fullmatch(r"[01]{2,}", value) else int(value)


def list_table(lines, title):
    """Rows of an RST list-table, each a list of cell strings."""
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
        elif text.startswith("- ") or text == "-":
            rows[-1].append(text[1:].strip())
        elif rows:
            rows[-1][-1] = (rows[-1][-1] + " " + text).strip()
    if len(rows) < 2:
        raise CheckError(f"list-table '{title}' has no rows")
    return rows


def column(header, name, title):
    if name not in header:
        raise CheckError(f"list-table '{title}' has no column '{name}'")
    return header.index(name)


class Table:
    """Clock domains and crossing rows of a clock and reset plan."""

    def __init__(self, path):
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise CheckError(f"cannot read the table: {error}")

        # Domains and their clock nets
        clocks = list_table(lines, "Clocks")
        header = clocks[0]
        domain_column = column(header, "Domain", "Clocks")
        signal_column = column(header, "Clock signal", "Clocks")
        frequency_column = column(header, "Frequency", "Clocks")
        source_column = header.index("Source") if "Source" in header else None

        self.period = {}
        self.net_domain = {}
        for row in clocks[1:]:
            domain = row[domain_column]
            frequency = re.match(r"([\d.]+)\s*MHz", row[frequency_column])
            if not frequency or not literals(row[signal_column]):
                raise CheckError(f"Clocks row '{domain}' has no clock signal or frequency")
            self.period[domain] = 1000.0 / float(frequency.group(1))
            for net in literals(row[signal_column]):
                self.net_domain[net] = domain

            # A clock that comes straight from a pin is also known by the pin's name.
            if source_column is not None:
                pin = re.fullmatch(r"``([^`]+)``(\s*\([^)]*\))?", row[source_column])
                if pin:
                    self.net_domain.setdefault(pin.group(1), domain)

        # Crossing rows
        crossings = list_table(lines, "Crossings")
        header = crossings[0]
        columns = {name: column(header, name, "Crossings")
                   for name in ("From", "To", "What", "Module", "Routed bound")}
        known = {key[0] for key in PARTS} | set(MODULE_PARTS)
        self.rows = []
        module = None
        for number, row in enumerate(crossings[1:], 1):
            if len(row) != len(header):
                raise CheckError(f"Crossings row {number} has {len(row)} cells, not {len(header)}")
            names = [name for name in literals(row[columns["Module"]]) if name in known]
            if names:
                module = names[0]
            elif not row[columns["Module"]].startswith("same"):
                module = None
            self.rows.append({
                "number": number,
                "what": row[columns["What"]],
                "from": self.domains(row[columns["From"]], number),
                "to": self.domains(row[columns["To"]], number),
                "module": module,
                "parts": self.bound(row[columns["Routed bound"]], module, number),
            })

    def domains(self, text, number):
        if "each domain" in text:
            return set(self.period)
        found = set()
        for word in re.findall(r"[A-Za-z_]\w*", text):
            if word in EXTRA_DOMAINS and word not in self.period:
                net, frequency = EXTRA_DOMAINS[word]
                self.period[word] = 1000.0 / frequency
                self.net_domain.setdefault(net, word)
            if word in self.period:
                found.add(word)
        if not found:
            raise CheckError(f"Crossings row {number}: no known domain in '{text}'")
        return found

    def bound(self, text, module, number):
        """Label and amount of each part of a routed bound, none for a row not built."""
        if text.strip() == "not built":
            return []
        if module is None:
            raise CheckError(f"Crossings row {number}: a bound but no module that the check knows")
        parts = []
        for item in text.split(","):
            amount = AMOUNT.search(item)
            if not amount:
                raise CheckError(f"Crossings row {number}: cannot read the bound '{item.strip()}'")
            label = item[:amount.start()].strip()
            if (MODULE_PARTS.get(module, module), label) not in PARTS:
                raise CheckError(f"Crossings row {number}: no part '{label}' of {module}")
            count = amount.group(1)
            count = NUMBERS[count] if count in NUMBERS else float(count)
            if amount.group(2) == "ns":
                parts.append((label, ("ns", count, None)))
                continue
            word = amount.group(3) or amount.group(4)
            if word not in LOCAL_WORDS and word not in self.period:
                raise CheckError(f"Crossings row {number}: no domain '{word}' for the bound")
            parts.append((label, ("periods", count, word)))
        return parts

    def bound_ns(self, amount, capture):
        kind, count, word = amount
        if kind == "ns":
            return count
        return count * self.period[capture if word in LOCAL_WORDS else word]


def base_name(net):
    net = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


class Sources:
    """Module and registers behind a source location, read from the RTL."""

    def __init__(self, root):
        self.root = root
        self.files = {}

    def lines(self, path):
        if path not in self.files:
            full = path if os.path.isabs(path) else os.path.join(self.root, path)
            try:
                self.files[path] = open(full).read().splitlines()
            except OSError as error:
                raise CheckError(f"cannot read the source of a register: {error}")
        return self.files[path]

    def element(self, location, flop=False):
        match = re.fullmatch(r"(.+\.s?v):(\d+)\.(\d+)-(\d+)\.\d+", location)
        if not match:
            return None
        path, first, start, last = match.group(1), int(match.group(2)), int(match.group(3)), int(match.group(4))
        lines = self.lines(path)

        # Yosys places a flop at its always block. Anything else there means
        # that the lines have moved since the run was synthesized.
        if flop and not (first <= len(lines) and lines[first - 1][start - 1:].startswith("always")):
            raise CheckError(f"the flop source location {location} is not an always block in "
                             f"{os.path.join(self.root, path)}, so the run was not built from these sources")
        module = None
        for line in lines[:first]:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
        text = "\n".join(re.sub(r"//.*", "", line) for line in lines[first - 1:last])
        registers = set(re.findall(r"([A-Za-z_]\w*)\s*(?:\[[^\]]*\]\s*)*<=", text))
        return module, registers


def lutram_clock_to_output(trellis, speed):
    """Slowest WCK to F delay of a LUT RAM, in ns, from the Trellis timing database."""
    path = os.path.join(trellis, "database", "ECP5", "timing", f"speed_{speed}", "cells.json")
    try:
        paths = json.load(open(path))["SDPRAME"]
        delays = [max(entry["rising"] + entry["falling"]) for entry in paths
                  if entry.get("type") == "IOPath" and entry.get("from_pin") == "WCK"]
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"cannot read the LUT RAM clock to output delay: {error}")
    if not delays:
        raise CheckError(f"{path} has no WCK to F delay")
    return max(delays) / 1000.0


class Netlist:
    """Routed netlist from nextpnr --write, with the clocked and combinational pins of each cell."""

    def __init__(self, path, sources):
        try:
            design = json.load(open(path))
            tops = [module for module in design["modules"].values()
                    if int(str(module.get("attributes", {}).get("top", "0")), 2)]
            module = tops[0] if len(tops) == 1 else next(iter(design["modules"].values()))
            self.cells = module["cells"]
            netnames = module["netnames"]
            self.ports = module.get("ports", {})
            self.speed = module.get("settings", {}).get("arch.speed", "7")
        except (OSError, ValueError, KeyError, StopIteration) as error:
            raise CheckError(f"cannot read the routed netlist {path}: {error}")
        self.sources = sources

        self.name = {}
        self.bit = {}
        for name, net in netnames.items():
            for index, bit in enumerate(net["bits"]):
                bit_name = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                self.name.setdefault(bit, bit_name)
                self.bit.setdefault(bit_name, bit)

        self.driver = {}
        for cell_name, cell in self.cells.items():
            for port, direction in cell["port_directions"].items():
                if direction == "output":
                    for bit in cell["connections"].get(port, []):
                        if isinstance(bit, int):
                            self.driver[bit] = (cell_name, port)

        self.pad_port = {}
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                self.pad_port[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"

        self.elements = {}

    def net(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    def is_lutram(self, cell_name):
        cell = self.cells[cell_name]
        return cell["type"] == "TRELLIS_COMB" and cell["parameters"].get("MODE") == "DPRAM"

    def pins(self, cell_name):
        """Clock pin of each clocked pin, and the inputs behind each combinational output."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connected = [port for port, bits in cell["connections"].items() if bits]
        inputs = [port for port in connected if cell["port_directions"][port] == "input"]
        outputs = [port for port in connected if cell["port_directions"][port] == "output"]

        if kind == "TRELLIS_FF":
            return {port: "CLK" for port in connected if port in ("Q", "DI", "M", "CE", "LSR")}, {}
        if kind == "TRELLIS_COMB":
            mode = cell["parameters"].get("MODE", "LOGIC")
            if mode == "RAMW_BLOCK":
                return {}, {}
            if mode == "DPRAM":
                clocked = {port: "WCK" for port in inputs if re.fullmatch(r"WD|WAD\d|WRE", port)}
                clocked["F"] = "WCK"
                return clocked, {"F": [port for port in inputs if port in ("A", "B", "C", "D")]}
            return {}, {port: [p for p in inputs if p != "WCK"] for port in outputs}
        if kind == "DP16KD":
            pdp = parameter(cell, "DATA_WIDTH_A") == 36
            clocked = {}
            for port in connected:
                if port in ("CLKA", "CLKB"):
                    continue
                side = port.rstrip("0123456789")[-1]
                if pdp:
                    read = cell["port_directions"][port] == "output" or port in PDP_READ_PINS
                    side = "B" if read else "A"
                clocked[port] = "CLK" + side
            return clocked, {}
        if kind == "MULT18X18D":
            if cell["connections"].get("CLK0"):
                return {port: "CLK0" for port in connected if not port.startswith("CLK")}, {}
            return {}, {port: inputs for port in outputs}
        if kind in ("IOLOGIC", "SIOLOGIC"):
            # an I/O cell that holds only an input delay has no clock
            if "CLK" not in connected:
                return {}, {port: inputs for port in outputs}
            return {port: "CLK" for port in connected if port not in IOLOGIC_IGNORED}, {}
        if kind in COMBINATIONAL:
            return {}, {port: inputs for port in outputs}
        if kind in UNTIMED:
            return {}, {}
        raise CheckError(f"cell {cell_name} has type {kind}, which the check does not know")

    def clock_domain(self, bit, table):
        """Domain of a clock net, following global buffers back to their source."""
        for _ in range(8):
            names = [base_name(self.name.get(bit, ""))]
            if bit in self.pad_port:
                names.append(self.pad_port[bit])
            for name in names:
                if name in table.net_domain:
                    return table.net_domain[name]
            driver = self.driver.get(bit)
            if driver is None:
                return None
            kind = self.cells[driver[0]]["type"]
            if kind == "TRELLIS_IO":
                bit = self.net(driver[0], "B")
            elif kind == "DCCA":
                bit = self.net(driver[0], "CLKI")
            else:
                return None
        return None

    def element(self, cell_name):
        """Module and registers of a cell, from its source location or else its name."""
        if cell_name in self.elements:
            return self.elements[cell_name]
        found = []
        flop = self.cells[cell_name]["type"] == "TRELLIS_FF"
        for location in self.cells[cell_name].get("attributes", {}).get("src", "").split("|"):
            if location and "/share/yosys/" not in location:
                element = self.sources.element(location, flop)
                if element:
                    found.append(element)
        if not found:
            name = re.sub(r"\$DPRAM_COMB\d+$", "", cell_name)
            memory = re.fullmatch(r"(.+)\.(\w+)\.\d+\.\d+", name)
            register = re.fullmatch(r"(.+?)(\[\d+\])?_TRELLIS_FF_Q(_\d+)?", cell_name)
            if memory:
                found.append((None, {memory.group(2)}))
            elif register and not re.search(r"_(TRELLIS|LUT4|CCU2C)_", register.group(1)):
                found.append((None, {register.group(1).split(".")[-1]}))
        self.elements[cell_name] = found
        return found

    def check_sources(self):
        """Read every flop's source location once, which fails on sources that have moved."""
        for cell_name, cell in self.cells.items():
            if cell["type"] == "TRELLIS_FF":
                self.element(cell_name)

    def describe(self, cell_name):
        labels = ", ".join(f"{module or '?'} {'/'.join(sorted(registers))}"
                           for module, registers in self.element(cell_name))
        return f"{cell_name} ({labels})" if labels else cell_name


class Crossings:
    """Every clocked input whose fan-in starts in another clock domain."""

    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table
        self.clock_of = {}
        self.memo = {}
        self.unknown_clocks = {}
        self.pins = {cell_name: netlist.pins(cell_name) for cell_name in netlist.cells}

    def domain(self, cell_name, clock_pin):
        key = (cell_name, clock_pin)
        if key not in self.clock_of:
            bit = self.netlist.net(cell_name, clock_pin)
            domain = self.netlist.clock_domain(bit, self.table) if bit is not None else None
            if domain is None:
                self.unknown_clocks.setdefault(self.netlist.name.get(bit, "unconnected"), cell_name)
            self.clock_of[key] = domain
        return self.clock_of[key]

    def launches(self, bit):
        """Domains that launch into a net through combinational cells."""
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = frozenset()
        found = set()
        driver = self.netlist.driver.get(bit)
        if driver is not None:
            cell_name, port = driver
            clocked, combinational = self.pins[cell_name]
            if port in clocked:
                domain = self.domain(cell_name, clocked[port])
                if domain is not None:
                    found.add(domain)
            for source in combinational.get(port, []):
                source_bit = self.netlist.net(cell_name, source)
                if source_bit is not None:
                    found |= self.launches(source_bit)
        self.memo[bit] = frozenset(found)
        return self.memo[bit]

    def starts(self, bit, domain, found, seen):
        """Cells of one domain that launch into a net."""
        if bit in seen or domain not in self.launches(bit):
            return
        seen.add(bit)
        cell_name, port = self.netlist.driver[bit]
        clocked, combinational = self.pins[cell_name]
        if port in clocked and self.domain(cell_name, clocked[port]) == domain:
            found.add(cell_name)
        for source in combinational.get(port, []):
            source_bit = self.netlist.net(cell_name, source)
            if source_bit is not None:
                self.starts(source_bit, domain, found, seen)

    def endpoints(self):
        """Clocked input, its capture domain, and the cells of every domain that launch into it."""
        for cell_name, (clocked, _) in self.pins.items():
            for port, clock_pin in clocked.items():
                if self.netlist.cells[cell_name]["port_directions"][port] != "input":
                    continue
                bit = self.netlist.net(cell_name, port)
                if bit is None:
                    continue
                launches = self.launches(bit)
                capture = self.domain(cell_name, clock_pin)
                if capture is None or not launches - {capture}:
                    continue
                sources = {}
                for launch in launches:
                    sources[launch] = set()
                    self.starts(bit, launch, sources[launch], set())
                yield cell_name, port, capture, {launch: sorted(cells) for launch, cells in sources.items()}


def read_report(path, netlist, table):
    """Worst arrival and number of arrivals at each endpoint pin, by capture domain."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the timing report {path}: {error}")
    if "detailed_net_timings" not in report:
        raise CheckError(f"{path} has no detailed net timings (nextpnr needs --detailed-timing-report)")

    # The report and the netlist must come from the same placement.
    for critical in report.get("critical_paths", []):
        for segment in critical.get("path", []):
            for end in (segment["from"], segment["to"]):
                cell = netlist.cells.get(end["cell"])
                where = re.match(r"X(\d+)/Y(\d+)/", (cell or {}).get("attributes", {}).get("NEXTPNR_BEL", ""))
                if not where or [int(where.group(1)), int(where.group(2))] != list(end["loc"]):
                    raise CheckError(f"cell {end['cell']} is not where the report places it, "
                                     "so the routed netlist and the report come from different runs")

    domains = {}
    arrivals = {}
    for net in report["detailed_net_timings"]:
        for end in net["endpoints"]:
            event = end["event"]
            if event not in domains:
                domains[event] = None
                clock = re.fullmatch(r"(posedge|negedge) (.+)", event)
                if clock:
                    bit = netlist.bit.get(clock.group(2))
                    if bit is None:
                        raise CheckError(f"clock {clock.group(2)} of the report is not in the routed netlist")
                    domains[event] = netlist.clock_domain(bit, table)
            if domains[event] is None:
                continue
            key = (end["cell"], end["port"], domains[event])
            worst, count = arrivals.get(key, (0.0, 0))
            arrivals[key] = (max(worst, float(end["delay"][1])), count + 1)
    return arrivals


def match_row(table, netlist, launch, capture, cell_name, sources):
    """Most specific row part that covers a path, then the tightest: row, label and bound."""
    destination = netlist.element(cell_name)
    best = None
    for row in table.rows:
        if launch not in row["from"] or capture not in row["to"] or row["module"] is None:
            continue

        # A row not built yet claims what its module's parts would, with no bound.
        module = MODULE_PARTS.get(row["module"], row["module"])
        parts = row["parts"] or [(label, None) for (name, label) in PARTS if name == module]
        for label, amount in parts:
            source_rule, destination_rule = PARTS[(module, label)]
            if not matches(destination, destination_rule):
                continue
            if not all(matches(netlist.element(source), source_rule) for source in sources):
                continue
            bound = None if amount is None else table.bound_ns(amount, capture)
            own = any(found == module for found, _ in destination)
            rank = ((source_rule is not ANY) + (destination_rule is not ANY), own,
                    bound is not None, -(bound or 0.0))
            if best is None or rank > best[0]:
                best = (rank, row, label, bound)
    return best[1:] if best else None


def matches(element, rule):
    if rule is ANY:
        return True
    if isinstance(rule, list):
        return any(matches(element, alternative) for alternative in rule)
    module, registers = rule
    for found_module, found_registers in element:
        if found_module == module and (registers is ANY or found_registers & registers):
            return True
        if found_module is None and registers is not ANY and found_registers & registers:
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", default="doc/clocks_resets.rst",
                        help="document with the Clocks and Crossings list-tables")
    parser.add_argument("--routed", required=True, help="routed netlist (nextpnr --write)")
    parser.add_argument("--report", required=True, help="nextpnr --report with --detailed-timing-report")
    parser.add_argument("--root", default=".",
                        help="checkout that the run was built from, which the netlist's source paths are relative to")
    parser.add_argument("--trellis", help="Trellis installation, for the LUT RAM clock to output delay")
    parser.add_argument("--paths", action="store_true", help="list every crossing path")
    args = parser.parse_args()

    try:
        table = Table(args.table)
        netlist = Netlist(args.routed, Sources(args.root))
        netlist.check_sources()
        arrivals = read_report(args.report, netlist, table)
        crossings = Crossings(netlist, table)
        found = list(crossings.endpoints())
    except CheckError as error:
        sys.exit(f"crossing_check: FAIL, {error}")

    failures = []
    for name, cell_name in sorted(crossings.unknown_clocks.items()):
        failures.append(f"clock net {name} (at {cell_name}) belongs to no domain of the Clocks table")

    summary = defaultdict(lambda: [0, 0.0, None])
    unmatched = defaultdict(list)
    lutram_delay = None
    paths = 0
    for cell_name, port, capture, sources in found:
        where = f"{netlist.describe(cell_name)}.{port}"

        # nextpnr has no WCK to F arc in a LUT RAM, so its launches are not in the report.
        timed = {launch for launch, cells in sources.items()
                 if any(not netlist.is_lutram(cell) for cell in cells)}
        worst, count = arrivals.get((cell_name, port, capture), (None, 0))
        if count < len(timed):
            failures.append(f"{where}: the report has {count} arrival(s) for launches from "
                            f"{', '.join(sorted(timed))}, so a crossing is not timed")
            continue

        for launch in sorted(set(sources) - {capture}):
            paths += 1
            cells = sources[launch]
            first = netlist.describe(cells[0])
            match = match_row(table, netlist, launch, capture, cell_name, cells)
            if match is None:
                key = (launch, capture, tuple(sorted({m or "?" for m, _ in netlist.element(cell_name)})),
                       tuple(sorted({m or "?" for cell in cells for m, _ in netlist.element(cell)})))
                unmatched[key].append(f"{where} from {first}")
                continue
            row, label, bound = match
            if bound is None:
                failures.append(f"{launch} -> {capture}: {where} from {first} belongs to row {row['number']} "
                                f"({row['what']}), which is not built and has no bound")
                continue

            if worst is None:
                failures.append(f"{launch} -> {capture}: {where} from {first} is not timed in the report")
                continue

            # The arrival is the worst over every launch into the pin, so it bounds this one.
            delay = worst
            if any(netlist.is_lutram(cell) for cell in cells):
                if lutram_delay is None:
                    trellis = args.trellis or os.path.join(
                        os.path.dirname(shutil.which("ecppack") or "/usr/local/bin/ecppack"), "..", "share", "trellis")
                    try:
                        lutram_delay = lutram_clock_to_output(trellis, netlist.speed)
                    except CheckError as error:
                        sys.exit(f"crossing_check: FAIL, {error}")
                delay += lutram_delay

            entry = summary[(row["number"], label, launch, capture)]
            entry[0] += 1
            entry[1] = max(entry[1], delay)
            entry[2] = bound
            shared = len(sources) > 1
            if args.paths:
                print(f"path {launch} -> {capture} row {row['number']} {label or '-'}: {delay:.2f} ns "
                      f"(bound {bound:.2f}){' shared' if shared else ''} {where} from {first}")
            if delay > bound:
                note = ", and the pin has launches from other domains too" if shared else ""
                failures.append(f"{launch} -> {capture}: {where} from {first} arrives at {delay:.2f} ns, "
                                f"over the {bound:.2f} ns of row {row['number']} {label}{note}")

    for (launch, capture, destination, source), examples in sorted(unmatched.items()):
        failures.append(f"{launch} -> {capture}: {len(examples)} path(s) into {'/'.join(destination)} "
                        f"from {'/'.join(source)} match no row, for example {examples[0]}")

    # Results
    print(f"crossing_check: {len(table.period)} domains, {paths} crossing paths into {len(found)} pins, "
          f"{sum(len(examples) for examples in unmatched.values())} unmatched")
    if lutram_delay is not None:
        print(f"LUT RAM WCK to F from the Trellis database: {lutram_delay:.3f} ns")
    print(f"{'row':>3}  {'from':<10} {'to':<10} {'part':<24} {'paths':>5} {'worst ns':>9} {'bound ns':>9}  result")
    for (number, label, launch, capture), (count, worst, bound) in sorted(summary.items()):
        result = "pass" if worst <= bound else "OVER"
        print(f"{number:>3}  {launch:<10} {capture:<10} {label or '(row)':<24} {count:>5} {worst:>9.2f} "
              f"{bound:>9.2f}  {result}")
    matched_rows = {number for number, _, _, _ in summary}
    for row in table.rows:
        if row["number"] not in matched_rows:
            print(f"{row['number']:>3}  no routed path ({row['what']})")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"crossing_check: FAIL, {len(failures)} failure(s)")
        sys.exit(1)
    print("crossing_check: PASS")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    main()
