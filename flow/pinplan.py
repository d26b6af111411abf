#!/usr/bin/env python3
# Pin plan for the LFE5U-85F in CABGA554

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA554"
IO_TYPE = "LVCMOS33"
CONFIG_BANK = 8

SIDE = {0: "top", 1: "top", 2: "right", 3: "right", 4: "bottom", 6: "left", 7: "left", 8: "bottom"}

CLOCKS = {"clk_osc": 25, "usb_clk": 100}

# Interface rules: a port name pattern and the banks that may hold it
RULES = [
    ("SDRAM channel A", r"sdram_a_", {6, 7}),
    ("SDRAM channel B", r"sdram_b_", {2, 3}),
    ("FIFO bridge", r"usb_", {0, 1}),
    ("Oscillator", r"clk_osc$", {0, 4}),
    ("Reset button and LEDs", r"(button_reset_n|led)$", {0, 4}),
]


def sdram_plan(channel, data_bank, command_bank):
    prefix = f"sdram_{channel}_"
    data = []
    for lane in range(4):
        data += [f"{prefix}dq[{8 * lane + i}]" for i in range(8)]
        data.append(f"{prefix}dqm[{lane}]")
    command = [prefix + name for name in ("clk", "cke", "cs_n", "ras_n", "cas_n", "we_n")]
    command += [f"{prefix}ba[{i}]" for i in range(2)]
    command += [f"{prefix}a[{i}]" for i in range(13)]
    return [(data_bank, data), (command_bank, command)]


# Bank groups in the order they are filled. A special pin is named by its
# function in the Trellis database, and every other port takes the next
# plain pin of its bank along the package edge. The bridge's strobes and
# flags take bank 0's pins from its end next to bank 1, so that the PHY's
# strobe logic sits between them and the data pins.
SPECIAL = {
    "clk_osc": "ULC_GPLL1T_IN",
    "usb_clk": "PCLKT1_0",
}

PLAN = (
    sdram_plan("a", 6, 7)
    + sdram_plan("b", 3, 2)
    + [
        (1, ["usb_clk"] + [f"usb_data[{i}]" for i in range(32)]),
        (0, ["clk_osc", "usb_rxf_n", "usb_txe_n", "usb_rd_n", "usb_oe_n", "usb_wr_n", "usb_reset_n"]
            + [f"usb_be[{i}]" for i in range(4)], "from_end"),
        (4, ["button_reset_n"] + [f"led[{i}]" for i in range(8)]),
    ]
)


def fail(message):
    print(f"pinplan: error: {message}", file=sys.stderr)
    sys.exit(1)


def load_pins(database):
    try:
        data = json.loads(Path(database).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {database}: {error}")
    metadata = {(m["col"], m["row"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, location in data["packages"][PACKAGE].items():
        meta = metadata[(location["col"], location["row"], location["pio"])]
        pins[pin] = {
            "bank": meta["bank"],
            "function": meta.get("function", ""),
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
        }
    return pins


def top_ports(source):
    # Expand the ANSI port list of the top into single bits
    try:
        text = Path(source).read_text()
    except OSError as error:
        fail(f"cannot read {source}: {error}")
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no module header in {source}")
    ports = {}
    declaration = re.compile(
        r"^\s*(input|output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
    for line in header.group(1).splitlines():
        line = line.split("//")[0]
        if not line.strip():
            continue
        match = declaration.match(line)
        if not match:
            fail(f"cannot parse port line '{line.strip()}' in {source}")
        direction, msb, lsb, name = match.groups()
        if msb is None:
            ports[name] = direction
        else:
            for i in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{i}]"] = direction
    return ports


def edge_order(pin):
    # Left and right banks run along rows, top and bottom along columns
    if SIDE[pin["bank"]] in ("left", "right"):
        return (pin["row"], pin["pio"])
    return (pin["col"], pin["pio"])


def assign(pins, plan):
    by_function = {p["function"]: name for name, p in pins.items() if p["function"]}
    plain = defaultdict(list)
    for name, pin in pins.items():
        if not pin["function"]:
            plain[pin["bank"]].append(name)
    for bank in plain:
        plain[bank].sort(key=lambda name: edge_order(pins[name]))

    placement = {}
    for bank, ports, *order in plan:
        for port in ports:
            if port in placement:
                fail(f"{port} is planned twice")
            if port in SPECIAL:
                function = SPECIAL[port]
                if function not in by_function:
                    fail(f"no pin with function {function} for {port}")
                placement[port] = by_function[function]
            else:
                if not plain[bank]:
                    fail(f"bank {bank} has no free pin for {port}")
                placement[port] = plain[bank].pop(-1 if order else 0)
    return placement


def check(placement, io_types, pins, ports):
    errors = []
    for port in sorted(ports):
        if port not in placement:
            errors.append(f"{port} has no pin")
        if io_types.get(port) != IO_TYPE:
            errors.append(f"{port} has I/O type {io_types.get(port)}, not {IO_TYPE}")
    for port in sorted(placement):
        if port not in ports:
            errors.append(f"{port} is constrained but is not a port of the top")
    used = defaultdict(list)
    for port, site in placement.items():
        used[site].append(port)
        if site not in pins:
            errors.append(f"{port} is on {site}, which is not a {PACKAGE} pin")
            continue
        bank = pins[site]["bank"]
        if bank == CONFIG_BANK:
            errors.append(f"{port} is on {site} in configuration bank {CONFIG_BANK}")
        base = port.split("[")[0]
        for interface, pattern, banks in RULES:
            if re.match(pattern, base) and bank not in banks:
                errors.append(f"{port} ({interface}) is on {site} in bank {bank}, "
                              f"allowed {sorted(banks)}")
    for site, users in used.items():
        if len(users) > 1:
            errors.append(f"pin {site} is shared by {', '.join(users)}")
    if "clk_osc" in placement and "GPLL" not in pins.get(placement["clk_osc"], {}).get("function", ""):
        errors.append("clk_osc is not on a PLL input pin")
    usb_clk = pins.get(placement.get("usb_clk"), {})
    if not usb_clk.get("function", "").startswith("PCLKT") or usb_clk.get("bank") not in (0, 1):
        errors.append("usb_clk is not on a primary clock pin of bank 0 or 1")
    return errors


def compare(placement, planned):
    # A pin moved within its own bank passes the bank rules, so the LPF must
    # also match the plan ball for ball
    errors = []
    for port in sorted(set(placement) | set(planned)):
        if port not in planned:
            errors.append(f"{port} is in the LPF but not in the pin plan")
        elif port not in placement:
            errors.append(f"{port} is in the pin plan but not in the LPF")
        elif placement[port] != planned[port]:
            errors.append(f"{port} is on {placement[port]} in the LPF, the pin plan puts it on {planned[port]}")
    return errors


def read_lpf(path):
    placement, io_types, frequencies = {}, {}, {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        text = line.split("#")[0].strip()
        if not text:
            continue
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "(\w+)";', text)
        if match:
            placement[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)" IO_TYPE=(\w+);', text)
        if match:
            io_types[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'FREQUENCY PORT "([^"]+)" ([\d.]+) MHZ;', text)
        if match:
            frequencies[match.group(1)] = float(match.group(2))
            continue
        fail(f"{path}:{number}: cannot parse '{text}'")
    return placement, io_types, frequencies


def netlist_ports(path, top):
    try:
        module = json.loads(Path(path).read_text())["modules"][top]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read top {top} from {path}: {error}")
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if width == 1:
            ports[name] = port["direction"]
        else:
            offset = port.get("offset", 0)
            for i in range(width):
                ports[f"{name}[{offset + i}]"] = port["direction"]
    return ports


def write_lpf(path, placement, pins):
    lines = [
        "# Generated by flow/pinplan.py from the Trellis database; edit the plan there, not this file",
        "",
    ]
    for port, frequency in CLOCKS.items():
        lines.append(f'FREQUENCY PORT "{port}" {frequency} MHZ;')
    groups = defaultdict(list)
    for port in placement:
        groups[interface_of(port)].append(port)
    for interface, _, _ in RULES:
        lines += ["", f"# {interface}"]
        for port in groups[interface]:
            lines.append(f'LOCATE COMP "{port}" SITE "{placement[port]}";')
            lines.append(f'IOBUF PORT "{port}" IO_TYPE={IO_TYPE};')
    Path(path).write_text("\n".join(lines) + "\n")


def interface_of(port):
    base = port.split("[")[0]
    for interface, pattern, _ in RULES:
        if re.match(pattern, base):
            return interface
    fail(f"{port} belongs to no interface")


def write_doc(path, placement, pins):
    bank_use = defaultdict(lambda: defaultdict(int))
    for port, site in placement.items():
        bank_use[pins[site]["bank"]][interface_of(port)] += 1
    bank_size = defaultdict(int)
    for pin in pins.values():
        bank_size[pin["bank"]] += 1

    out = [
        ".. Generated by flow/pinplan.py. Edit the plan in the script and run make pins.",
        "",
        "Pin and Bank Plan",
        "=================",
        "",
        f"The prototype uses {len(placement)} of the {len(pins)} I/O pins of the LFE5U-85F in the",
        f"{PACKAGE} package. Every pin is {IO_TYPE}, so every bank in use runs VCCIO at",
        f"3.3 V. Bank {CONFIG_BANK} holds the configuration pins and is left unused. SDRAM channel",
        "A sits on the left side, channel B on the right and the FIFO bridge on the top,",
        "with the reset button and the LEDs on the bottom.",
        "",
        "Within each bank the pins are taken in order along the package edge, so a bus",
        "occupies neighbouring pins. Each SDRAM byte lane keeps its eight data pins and",
        "its mask together in the data bank of its channel, and the clock, commands and",
        "address share the neighbouring bank. The forwarded SDRAM clocks leave through",
        "ODDRX1F output registers, which every I/O pin has, so they need no special pin.",
        "",
        "You change the plan in ``flow/pinplan.py`` and run ``make pins``, which writes",
        "``constraints/smem.lpf`` and this page from the Trellis database. The script",
        "stops with an error when a port of ``smem_top_fpga`` has no pin or no I/O type,",
        "when a pin lies in bank 8 or on the wrong side, when a pin is used twice, or when",
        "a clock is not on its dedicated pin. ``make pins-check``, ``make pack`` and",
        "``make pnr`` repeat these checks on the LPF, the last two on the ports of the",
        "synthesized netlist, before nextpnr starts. They also compare the LPF with the",
        "plan pin for pin, because a pin moved to another ball of its own bank passes",
        "every bank rule. nextpnr refuses a port that the LPF does not place.",
        "",
        "Clock pins",
        "----------",
        "",
        "The oscillator enters on a dedicated PLL input and the bridge clock on a primary",
        "clock pin of the top banks. Their frequencies are constrained in the LPF, and",
        "nextpnr derives the PLL output clocks from the oscillator's.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Pin",
        "     - Bank",
        "     - Function",
        "     - Frequency",
    ]
    for port, frequency in CLOCKS.items():
        site = placement[port]
        out += [
            f"   * - ``{port}``",
            f"     - {site}",
            f"     - {pins[site]['bank']}",
            f"     - {pins[site]['function']}",
            f"     - {frequency} MHz",
        ]
    out += [
        "",
        "Banks",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Bank",
        "     - Side",
        "     - Interface",
        "     - Pins used",
        "     - Pins in bank",
    ]
    for bank in sorted(bank_size):
        uses = bank_use.get(bank, {})
        interfaces = ", ".join(f"{name} ({count})" for name, count in uses.items()) or "unused"
        out += [
            f"   * - {bank}",
            f"     - {SIDE[bank]}",
            f"     - {interfaces}",
            f"     - {sum(uses.values())}",
            f"     - {bank_size[bank]}",
        ]
    out += [
        "",
        "The bridge's ``usb_wakeup_n`` and ``usb_gpio`` pins are held high by pull-ups on",
        "the board and are not connected to the FPGA. The bridge flags ``usb_rxf_n`` and",
        "``usb_txe_n`` and the reset button use the FPGA's internal pull-ups, so the flags",
        "read high when the cable is pulled.",
        "",
        "Pins",
        "----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Port",
        "     - Pin",
        "     - Bank",
        "     - Interface",
    ]
    for port, site in placement.items():
        out += [
            f"   * - ``{port}``",
            f"     - {site}",
            f"     - {pins[site]['bank']}",
            f"     - {interface_of(port)}",
        ]
    Path(path).write_text("\n".join(out) + "\n")


def report(errors):
    for error in errors:
        print(f"pinplan: error: {error}", file=sys.stderr)
    if errors:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Pick and check the FPGA pins")
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--database", default=DATABASE)
    parser.add_argument("--top-source", default="rtl/top/smem_top_fpga.sv")
    parser.add_argument("--lpf", default="constraints/smem.lpf")
    parser.add_argument("--doc", default="doc/pins.rst")
    parser.add_argument("--netlist", help="yosys JSON netlist whose top ports are checked")
    parser.add_argument("--top", default="smem_top_fpga")
    args = parser.parse_args()

    pins = load_pins(args.database)
    print(f"pinplan: {len(pins)} pins in {PACKAGE}")

    if args.command == "write":
        ports = top_ports(args.top_source)
        print(f"pinplan: {len(ports)} port bits in {args.top_source}")
        placement = assign(pins, PLAN)
        io_types = {port: IO_TYPE for port in placement}
        report(check(placement, io_types, pins, ports))
        write_lpf(args.lpf, placement, pins)
        write_doc(args.doc, placement, pins)
        print(f"pinplan: wrote {args.lpf} and {args.doc}")
        return

    placement, io_types, frequencies = read_lpf(args.lpf)
    if args.netlist:
        ports = netlist_ports(args.netlist, args.top)
        source = args.netlist
    else:
        ports = top_ports(args.top_source)
        source = args.top_source
    print(f"pinplan: checking {len(ports)} port bits of {source} against {args.lpf}")
    errors = check(placement, io_types, pins, ports)
    errors += compare(placement, assign(pins, PLAN))
    for port, frequency in CLOCKS.items():
        if frequencies.get(port) != frequency:
            errors.append(f"{port} has no FREQUENCY constraint of {frequency} MHz")
    report(errors)
    banks = sorted({pins[site]["bank"] for site in placement.values()})
    print(f"pinplan: {len(placement)} pins in banks {banks}, all {IO_TYPE}, as planned, no errors")


if __name__ == "__main__":
    main()
