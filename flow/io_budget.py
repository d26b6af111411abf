#!/usr/bin/env python3
# External interface timing budgets

import argparse
import json
import re
import sys
from pathlib import Path

TRELLIS = Path("/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json")

# Part and board figures, in ns. None of them is in the device database.
ASSUMED = {
    "board_min": (0.25, "board trace, one way, minimum"),
    "board_max": (0.75, "board trace, one way, maximum"),
    "pll_skew": (0.5, "skew between clk_mem and clk_mem_capture at the I/O cells"),
    "sdram_tis": (1.5, "SDRAM input setup tIS"),
    "sdram_tih": (0.8, "SDRAM input hold tIH"),
    "sdram_tac": (5.4, "SDRAM access time tAC, CAS latency 3"),
    "sdram_toh": (2.5, "SDRAM output hold tOH"),
    "sdram_cl": (3, "SDRAM CAS latency, cycles"),
    "bridge_tco": (7.0, "bridge output valid after usb_clk, maximum"),
    "bridge_toh": (1.0, "bridge output hold after usb_clk, minimum"),
    "bridge_tsu": (2.0, "bridge input setup"),
    "bridge_th": (0.5, "bridge input hold"),
}

# Pins of each interface and the I/O cell paths that each must have
INTERFACES = {
    "channel A": [(r"sdram_a_clk$", {"IOLDO"}),
                  (r"sdram_a_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d+\]|a\[\d+\]|dqm\[\d+\])$", {"IOLDO"}),
                  (r"sdram_a_dq\[\d+\]$", {"IOLDO", "IOLTO", "INFF"})],
    "channel B": [(r"sdram_b_clk$", {"IOLDO"}),
                  (r"sdram_b_(cke|cs_n|ras_n|cas_n|we_n|ba\[\d+\]|a\[\d+\]|dqm\[\d+\])$", {"IOLDO"}),
                  (r"sdram_b_dq\[\d+\]$", {"IOLDO", "IOLTO", "INFF"})],
    "bridge": [(r"usb_data\[\d+\]$", {"IOLDO", "IOLTO", "INFF"}),
               (r"usb_be\[\d+\]$", {"IOLTO", "INFF"}),
               (r"usb_(rxf_n|txe_n)$", {"INFF"}),
               (r"usb_(rd_n|oe_n|wr_n)$", {"IOLDO"})],
}
PIN_COUNTS = {"channel A": 57, "channel B": 57, "bridge": 41}


def fail(message):
    sys.exit(f"io_budget: FAIL, {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path):
    # Cells with their delay paths, and every routed connection
    text = Path(path).read_text()
    cells, arcs = {}, {}
    for block in re.split(r"\(CELL\s*\n", text)[1:]:
        kind = re.search(r'\(CELLTYPE "([^"]+)"\)', block)
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if not kind or not instance:
            fail(f"unparsed cell in {path}: {block[:80]!r}")
        paths = {}
        for source, sink, low, high in re.findall(
                r"\(IOPATH (\S+) (\S+) \((-?\d+):-?\d+:(-?\d+)\)", block):
            paths[(source, sink)] = (int(low) / 1000, int(high) / 1000)
        cells[unescape(instance.group(1).strip())] = (kind.group(1), paths)
    for source, sink, low, high in re.findall(
            r"\(INTERCONNECT (\S+) (\S+) \((-?\d+):-?\d+:(-?\d+)\)", text):
        arcs[unescape(sink)] = (unescape(source), int(low) / 1000, int(high) / 1000)
    if not cells or not arcs:
        fail(f"no cells or no connections in {path}")
    return cells, arcs


def read_trellis(path):
    # Speed grade 8 figures of the I/O cell and buffer
    data = json.loads(Path(path).read_text())
    figures = {}

    def entry(cell, kind, **match):
        for item in data.get(cell, []):
            if item["type"] == kind and all(item.get(key) == value for key, value in match.items()):
                return item
        fail(f"{cell} {kind} {match} not in {path}")

    for mode, pin in (("OREG", "IOLDO"), ("TSREG", "IOLTO"), ("ODDRX1F", "IOLDO")):
        item = entry(f"IOLOGIC:MODE={mode}", "IOPath", from_pin="CLK", to_pin=pin)
        figures[mode] = (item["rising"][0] / 1000, item["rising"][2] / 1000)
    item = entry("IOLOGIC:MODE=IREG", "SetupHold", pin="DI")
    figures["IREG_setup"], figures["IREG_hold"] = item["setup"][2] / 1000, item["hold"][2] / 1000
    for name, source, sink in (("output", "PADDO", "PAD"), ("enable", "PADDT", "PAD"), ("input", "PAD", "PADDI")):
        item = entry("PIO:IOTYPE=LVCMOS33", "IOPath", from_pin=source, to_pin=sink)
        figures[name] = (item["rising"][0] / 1000, item["rising"][2] / 1000)
    return figures


def pll_phase(netlist):
    # Phase of clk_mem_capture after clk_mem, from the PLL's parameters
    for cell in netlist["cells"].values():
        if cell["type"] != "EHXPLLL":
            continue
        parameters = cell["parameters"]

        def number(name):
            value = parameters[name]
            return int(value, 2) if re.fullmatch(r"[01]{8,}", value) else int(value)

        vco_ns = 1000 / (25 / number("CLKI_DIV") * number("CLKFB_DIV") * number("CLKOP_DIV"))

        def phase(output):
            return (number(f"{output}_CPHASE") + number(f"{output}_FPHASE") / 8) * vco_ns

        period = vco_ns * number("CLKOS_DIV")
        return phase("CLKOS2") - phase("CLKOS"), period
    fail("no EHXPLLL in the routed design")


def main():
    parser = argparse.ArgumentParser(description="Pin timing budgets from a routed design")
    parser.add_argument("--sdf", required=True)
    parser.add_argument("--netlist", required=True, help="routed JSON that nextpnr writes")
    parser.add_argument("--trellis", default=str(TRELLIS))
    parser.add_argument("--rtl", default="rtl/mem/smem_channel.sv")
    parser.add_argument("--clock-network", type=float, help="upper bound of g in ns, from the data sheet")
    parser.add_argument("--assume", action="append", default=[], metavar="NAME=NS",
                        help="replace an assumed figure")
    arguments = parser.parse_args()
    for path in (arguments.sdf, arguments.netlist, arguments.trellis, arguments.rtl):
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    print(f"io_budget: reading {arguments.sdf} and {arguments.netlist}")
    cells, arcs = read_sdf(arguments.sdf)
    figures = read_trellis(arguments.trellis)
    design = json.loads(Path(arguments.netlist).read_text())
    top = next((module for module in design["modules"].values()
                if module.get("attributes", {}).get("top")), None)
    if top is None:
        fail("no top module in the routed design")
    latency = re.search(r"parameter\s+int\s+READ_LATENCY\s*=\s*(\d+)", Path(arguments.rtl).read_text())
    if not latency:
        fail(f"no READ_LATENCY in {arguments.rtl}")
    read_latency = int(latency.group(1))
    phi, period = pll_phase(top)
    print(f"io_budget: clk_mem {period:.2f} ns, clk_mem_capture {phi:.2f} ns later, READ_LATENCY {read_latency}")

    # Port of each I/O buffer
    bit_names = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bit_names[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
    buffer_port = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "TRELLIS_IO":
            pad = cell["connections"].get("B", [None])[0]
            if pad not in bit_names:
                fail(f"I/O buffer {name} drives no top-level port")
            buffer_port[name] = bit_names[pad]

    # Pin registers, each found through the connection between its I/O cell and buffer
    iologic = {}
    for sink, (source, low, high) in arcs.items():
        instance, pin = sink.rsplit("/", 1)
        source_instance, source_pin = source.rsplit("/", 1)
        if pin == "PADDI" and source_instance in buffer_port:
            iologic.setdefault(instance, {})["port"] = buffer_port[source_instance]
            iologic[instance]["paddi"] = (low, high)
        elif source_pin in ("IOLDO", "IOLTO") and instance in buffer_port:
            iologic.setdefault(source_instance, {})["port"] = buffer_port[instance]
    driven = {}
    for sink, (source, low, high) in arcs.items():
        instance, pin = source.rsplit("/", 1)
        if instance in iologic and pin in ("IOLDO", "IOLTO", "INFF"):
            driven.setdefault(instance, set()).add(pin)
    pins = {}
    for instance, entry in iologic.items():
        if instance not in cells:
            fail(f"I/O cell {instance} has no delay entry")
        # The ODDRX1F mode has no delay entry, so the routed outputs count as well
        kind, paths = cells[instance]
        outputs = {sink for (source, sink) in paths if source == "CLK"} | driven.get(instance, set())
        clock = arcs.get(f"{instance}/CLK")
        if clock is None:
            fail(f"I/O cell {instance} ({entry['port']}) has no routed clock")
        pins[entry["port"]] = {"cell": instance, "paths": outputs, "clock": clock,
                               "paddi": entry.get("paddi", (0.0, 0.0))}

    # Clock path of each pin register, from its clock pad or PLL output
    def clock_path(pin):
        delay_low = delay_high = 0.0
        source, low, high = pins[pin]["clock"]
        stages = []
        while True:
            delay_low, delay_high = delay_low + low, delay_high + high
            instance, pin_name = source.rsplit("/", 1)
            kind, paths = cells.get(instance, ("", {}))
            stages.append(f"{instance}/{pin_name}")
            if kind == "DCCA":
                through = paths.get(("CLKI", "CLKO"), (0.0, 0.0))
                delay_low, delay_high = delay_low + through[0], delay_high + through[1]
                source, low, high = arcs.get(f"{instance}/CLKI", (None, 0, 0))
                if source is None:
                    fail(f"clock buffer {instance} has no routed input")
                continue
            return (delay_low, delay_high), stages

    # Check every interface pin for its I/O cell registers
    print("io_budget: pin registers")
    report = {}
    for interface, groups in INTERFACES.items():
        found = 0
        clocks = set()
        for pattern, needed in groups:
            matched = [pin for pin in pins if re.fullmatch(pattern, pin)]
            for pin in matched:
                missing = needed - pins[pin]["paths"]
                if missing:
                    fail(f"{pin} has no I/O cell path from CLK to {', '.join(sorted(missing))}")
            found += len(matched)
        members = [pin for pin in pins if any(re.fullmatch(pattern, pin) for pattern, _ in groups)]
        for pin in members:
            delay, stages = clock_path(pin)
            clocks.add((stages[-1], delay))
        if found != PIN_COUNTS[interface]:
            fail(f"{interface}: {found} pins with I/O cell registers, expected {PIN_COUNTS[interface]}")
        report[interface] = members
        print(f"  {interface}: {found} pins, every register in its I/O cell")
        for source, (low, high) in sorted(clocks):
            print(f"    clock from {source}: routed {low:.3f} to {high:.3f} ns to the I/O cell")

    # Routed figures
    def span(members, key):
        values = [pins[pin][key] for pin in members]
        return min(low for low, _ in values), max(high for _, high in values)

    def clock_span(members):
        values = [clock_path(pin)[0] for pin in members]
        return min(low for low, _ in values), max(high for _, high in values)

    value = {name: figure for name, (figure, _) in ASSUMED.items()}
    given = set()
    for item in arguments.assume:
        name, _, figure = item.partition("=")
        if name not in ASSUMED:
            fail(f"--assume {item}: no assumed figure {name}")
        value[name] = float(figure)
        given.add(name)
    rows = []

    # SDRAM channels
    for interface in ("channel A", "channel B"):
        members = report[interface]
        data = [pin for pin in members if "_dq[" in pin]
        clock_pin = [pin for pin in members if pin.endswith("_clk")]
        paddi = span(data, "paddi")
        network = clock_span(members)
        capture_clock = clock_span(clock_pin)
        main_clock = clock_span([pin for pin in members if not pin.endswith("_clk")])
        skew = value["pll_skew"] + max(abs(capture_clock[1] - main_clock[0]), abs(main_clock[1] - capture_clock[0]))
        command = (figures["OREG"][0] + figures["output"][0], figures["OREG"][1] + figures["output"][1])
        enable = (figures["TSREG"][0] + figures["enable"][0], figures["TSREG"][1] + figures["enable"][1])
        forwarded = (figures["ODDRX1F"][0] + figures["output"][0], figures["ODDRX1F"][1] + figures["output"][1])
        round_trip = (forwarded[0] + 2 * value["board_min"] + figures["input"][0] + paddi[0],
                      forwarded[1] + 2 * value["board_max"] + figures["input"][1] + paddi[1])
        setup, hold = figures["IREG_setup"], figures["IREG_hold"]
        cycles = value["sdram_cl"]
        print(f"io_budget: {interface}: t_cmd {command[0]:.3f} to {command[1]:.3f}, enable {enable[0]:.3f} to "
              f"{enable[1]:.3f}, t_clk {forwarded[0]:.3f} to {forwarded[1]:.3f}, t_round {round_trip[0]:.3f} to "
              f"{round_trip[1]:.3f}, t_skew {skew:.3f} ns (clock network {network[0]:.3f} to {network[1]:.3f})")
        rows += [
            (interface, "command setup at the SDRAM",
             phi + forwarded[0] - command[1] - skew - value["sdram_tis"]),
            (interface, "command and write data hold at the SDRAM",
             period - phi + command[0] - forwarded[1] - skew - value["sdram_tih"]),
            (interface, "first write word setup, enable on at the same edge",
             phi + forwarded[0] - enable[1] - skew - value["sdram_tis"]),
            (interface, "read capture setup",
             period * (read_latency - cycles) - (phi + round_trip[1] + value["sdram_tac"] + setup + skew)),
            (interface, "read capture hold",
             phi + round_trip[0] + value["sdram_toh"] - hold - skew - period * (read_latency - cycles - 1)),
        ]

    # Bridge, with g the clock network delay from the clock's input buffer to the I/O cells
    members = report["bridge"]
    inputs = [pin for pin in members if "INFF" in pins[pin]["paths"]]
    paddi = span(inputs, "paddi")
    g_low = clock_span(members)[0]
    data_in = (figures["input"][0] + paddi[0], figures["input"][1] + paddi[1])
    clock_in = figures["input"]
    output = (figures["OREG"][0] + figures["output"][0], figures["OREG"][1] + figures["output"][1])
    enable = (figures["TSREG"][0] + figures["enable"][0], figures["TSREG"][1] + figures["enable"][1])
    usb_period = 10.0
    bridge = [
        ("capture setup", usb_period + clock_in[0] - value["bridge_tco"] - data_in[1] - figures["IREG_setup"], +1),
        ("capture hold", value["bridge_toh"] + data_in[0] - clock_in[1] - figures["IREG_hold"], -1),
        ("data and strobe setup at the bridge",
         usb_period - 2 * value["board_max"] - clock_in[1] - output[1] - value["bridge_tsu"], -1),
        ("enable setup at the bridge, first word of a burst",
         usb_period - 2 * value["board_max"] - clock_in[1] - enable[1] - value["bridge_tsu"], -1),
        ("data and strobe hold at the bridge",
         2 * value["board_min"] + clock_in[0] + output[0] - value["bridge_th"], +1),
    ]
    print(f"io_budget: bridge: input buffer and routing {data_in[0]:.3f} to {data_in[1]:.3f}, "
          f"clock network g at least {g_low:.3f} ns as routed")

    # nextpnr gives the primary clock network no delay, so g has no routed upper bound. A
    # figure from the device data sheet can be given with --clock-network.
    g_high = arguments.clock_network
    if g_high is not None and g_high < g_low:
        fail(f"--clock-network {g_high} ns is below the routed {g_low:.3f} ns")

    # Budget table
    print("io_budget: assumed figures")
    for name, (figure, text) in ASSUMED.items():
        print(f"  {text}: {figure}{' (given)' if name in given else ''}")
    print("io_budget: margins (ns)")
    print(f"  {'interface':10} {'rule':52} {'margin':>7}")
    failed, undecided = [], []
    for interface, name, margin in rows:
        print(f"  {interface:10} {name:52} {margin:7.2f}")
        if margin < 0:
            failed.append(f"{interface} {name}")
    for name, margin, sign in bridge:
        if sign > 0:
            worst = margin + g_low
            print(f"  {'bridge':10} {name:52} {worst:7.2f}  at g = {g_low:.3f}, grows with g")
        elif g_high is None:
            worst = None
            print(f"  {'bridge':10} {name:52} {'':>7}  {margin:.2f} - g, at most {margin - g_low:.2f}, "
                  f"needs g <= {margin:.2f}")
            undecided.append(f"bridge {name} needs g <= {margin:.2f} ns")
        else:
            worst = margin - g_high
            print(f"  {'bridge':10} {name:52} {worst:7.2f}  at g = {g_high:.3f} (given)")
        if worst is not None and worst < 0:
            failed.append(f"bridge {name}")
    if failed:
        fail(f"negative margin: {'; '.join(failed)}")
    if undecided:
        fail(f"undecided, the clock network delay g is not known beyond its routed {g_low:.3f} ns: "
             + "; ".join(undecided))
    print(f"io_budget: passed, every margin positive, g between {g_low:.3f} and {g_high:.3f} ns")


if __name__ == "__main__":
    main()
