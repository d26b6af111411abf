#!/usr/bin/env python3
# Clock crossing check of a routed design

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# A synchronizer's first flop belongs to smem_sync_bit or smem_reset_sync,
# whose flops are named stages.
SYNCHRONIZER = re.compile(r"(^|\.)stages(_|$)")

# Flop pins that take asynchronous resets
RESET_PINS = {"LSR"}

# Synchronous pairs: a source clock that is a phase-shifted copy of the
# destination, with the PLL outputs that make them
SYNCHRONOUS = {("clk_mem_capture", "clk_mem"): ("CLKOS2", "CLKOS")}

# Clock skew allowed between two outputs of one PLL on the global network.
# nextpnr does not report it, so the figure is assumed.
PLL_SKEW = 0.5

# Flop hold time assumed for the hold check, as nextpnr reports none
HOLD = 0.0


def fail(message):
    print(f"crossings: error: {message}", file=sys.stderr)
    sys.exit(1)


def load(path, what):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {what} {path}: {error}")


def clock_name(event):
    match = re.fullmatch(r"posedge \$glbnet\$(\S+)", event)
    if match:
        return match.group(1)
    match = re.fullmatch(r"posedge (\S+)", event)
    return match.group(1) if match else None


def netlist_cells(netlist):
    cells, nets = {}, {}
    for module in netlist["modules"].values():
        if module.get("attributes", {}).get("top"):
            cells.update(module.get("cells", {}))
            for name, net in module.get("netnames", {}).items():
                for bit in net["bits"]:
                    nets.setdefault(bit, name)
    return cells, nets


def single_input(cell):
    # A LUT with one varying input is a buffer or inverter and cannot glitch
    if not cell or cell["type"] != "LUT4":
        return False
    bits = {bit for port in "ABCD" for bit in cell["connections"].get(port, []) if isinstance(bit, int)}
    return len(bits) == 1


def pll_clocks(netlist):
    # Period and phase of each PLL output, by the net name it drives
    periods, phases = {}, {}
    cells, nets = netlist_cells(netlist)
    for cell in cells.values():
        if cell["type"] != "EHXPLLL":
            continue
        parameters = cell["parameters"]
        attributes = cell.get("attributes", {})

        def number(name):
            value = str(parameters.get(name, "0"))
            return int(value, 2) if set(value) <= {"0", "1"} and len(value) > 1 else int(value)

        input_mhz = float(attributes.get("FREQUENCY_PIN_CLKI", "0") or 0)
        if not input_mhz:
            fail("EHXPLLL has no FREQUENCY_PIN_CLKI attribute")
        if parameters.get("FEEDBK_PATH", "CLKOP") != "CLKOP":
            fail("only CLKOP feedback is understood")
        vco_mhz = input_mhz * number("CLKFB_DIV") * number("CLKOP_DIV") / number("CLKI_DIV")
        vco_ns = 1000.0 / vco_mhz
        for output in ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3"):
            bits = cell["connections"].get(output, [])
            if not bits or not isinstance(bits[0], int):
                continue
            name = nets.get(bits[0])
            periods[name] = number(f"{output}_DIV") * vco_ns
            phases[output] = (number(f"{output}_CPHASE") + number(f"{output}_FPHASE") / 8.0) * vco_ns
        print(f"crossings: PLL VCO {vco_mhz:.1f} MHz, output phases "
              + ", ".join(f"{name} {value:.2f} ns" for name, value in phases.items()))
    return periods, phases


def main():
    parser = argparse.ArgumentParser(description="Check the clock crossings of a routed design")
    parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
    parser.add_argument("netlist", help="yosys JSON netlist, for the PLL settings")
    args = parser.parse_args()

    report = load(args.report, "report")
    netlist = load(args.netlist, "netlist")
    if "detailed_net_timings" not in report:
        fail("the report has no detailed_net_timings; run nextpnr with --detailed-timing-report")

    cells, _ = netlist_cells(netlist)
    periods, phases = pll_clocks(netlist)
    for name, entry in report.get("fmax", {}).items():
        periods[clock_name(f"posedge {name}")] = 1000.0 / entry["constraint"]
    if not periods:
        fail("the report has no clock constraints")
    print("crossings: clocks " + ", ".join(f"{name} {period:.2f} ns" for name, period in periods.items()))

    # An endpoint delay in the report is the arrival time after the launching
    # edge, clock-to-q included. Take the setup time from the worst paths.
    setup = 0.0
    for path in report.get("critical_paths", []):
        for step in path["path"]:
            if step["type"] == "setup":
                setup = max(setup, step["delay"])

    # Collect every net that leaves one clock for another
    crossings = defaultdict(list)
    errors = []
    failed = set()
    for net in report["detailed_net_timings"]:
        source = clock_name(net["event"])
        if source is None:
            continue
        for endpoint in net["endpoints"]:
            destination = clock_name(endpoint["event"])
            if destination is None or destination == source:
                continue
            if source not in periods or destination not in periods:
                errors.append(f"{net['net']}: clock {source} or {destination} has no constraint")
                continue
            low, high = endpoint["delay"]
            crossings[(source, destination)].append((net, endpoint, low, high))

    if not crossings:
        fail("no clock crossing found, which cannot be right for this design")

    print(f"crossings: setup {setup:.3f} ns from the report, PLL skew {PLL_SKEW:.2f} ns assumed")
    print(f"{'source':<18} {'destination':<18} {'nets':>5} {'arrival':>8} {'path':>7} {'bound':>7}  result")

    for (source, destination), items in sorted(crossings.items()):
        arrival_max = max(high for _, _, _, high in items)
        arrival_min = min(low for _, _, low, _ in items)
        path_max = arrival_max + setup
        pair_errors = []

        if (source, destination) in SYNCHRONOUS:
            # Launch on the shifted edge, capture on the next destination edge
            launch_output, capture_output = SYNCHRONOUS[(source, destination)]
            if launch_output not in phases or capture_output not in phases:
                fail(f"no PLL phase for {launch_output} or {capture_output}")
            period = periods[destination]
            shift = (phases[launch_output] - phases[capture_output]) % period
            setup_budget = (period - shift) if shift else period
            setup_slack = setup_budget - path_max - PLL_SKEW
            hold_slack = arrival_min + shift - PLL_SKEW - HOLD
            if setup_slack < 0:
                pair_errors.append(f"setup slack {setup_slack:.3f} ns")
            if hold_slack < 0:
                pair_errors.append(f"hold slack {hold_slack:.3f} ns")
            bound = setup_budget - PLL_SKEW
            note = (f"synchronous, shift {shift:.2f} ns, setup slack {setup_slack:.3f} ns, "
                    f"hold slack {hold_slack:.3f} ns")
        else:
            bound = min(periods[source], periods[destination])
            for net, endpoint, _, high in items:
                into_reset = endpoint["port"] in RESET_PINS
                if not into_reset and not SYNCHRONIZER.search(endpoint["cell"]):
                    pair_errors.append(f"{net['net']} enters {endpoint['cell']}.{endpoint['port']}, "
                                       "which is not a synchronizer")
                if not into_reset and net["port"] != "Q" and not single_input(cells.get(net["driver"])):
                    pair_errors.append(f"{net['net']} is driven by {net['driver']}.{net['port']}, "
                                       "which is neither a flop nor a single-input LUT")
                if high + setup > bound:
                    pair_errors.append(f"{net['net']} path {high + setup:.3f} ns over {bound:.2f} ns")
            note = "asynchronous"

        result = "FAIL" if pair_errors else "PASS"
        print(f"{source:<18} {destination:<18} {len(items):>5} {arrival_max:>8.3f} {path_max:>7.3f} "
              f"{bound:>7.2f}  {result} ({note})")
        errors += [f"{source} -> {destination}: {message}" for message in pair_errors]
        if pair_errors:
            failed.add((source, destination))

    for error in errors:
        print(f"crossings: error: {error}", file=sys.stderr)
    print(f"crossings: {len(crossings) - len(failed)} of {len(crossings)} clock pairs pass")
    if errors:
        sys.exit(1)


if __name__ == "__main__":
    main()
