#!/usr/bin/env python3
# Planted fault for the crossing check

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CLOCK = re.compile(r"posedge (\$glbnet\$)?(\S+)")


def clock(event):
    match = CLOCK.fullmatch(event or "")
    return match.group(2) if match else None


def main():
    parser = argparse.ArgumentParser(description="Break one crossing's bound in a routed report and expect "
                                                 "flow/crossings.py to fail")
    parser.add_argument("report", help="routed nextpnr report with detailed net timing")
    parser.add_argument("netlist", help="yosys JSON netlist of the same design")
    parser.add_argument("--build", required=True, help="folder for the planted report")
    parser.add_argument("--source", default="clk_core")
    parser.add_argument("--destination", default="usb_clk_in")
    parser.add_argument("--by", type=float, default=20.0, help="ns added to the net's longest delay")
    args = parser.parse_args()

    # check the unplanted report first, so that a failing design is not taken for a caught fault
    print(f"crossings-fault: checking {args.report} as routed")
    clean = subprocess.run([sys.executable, str(ROOT / "flow/crossings.py"), args.report, args.netlist],
                           capture_output=True, text=True)
    if clean.returncode != 0:
        print(clean.stdout + clean.stderr)
        print("crossings-fault: the routed report fails already, so the planted run would prove nothing")
        return 1

    # lengthen the slowest net of the pair past the shorter clock period
    report = json.loads(Path(args.report).read_text())
    chosen = None
    for net in report["detailed_net_timings"]:
        if clock(net["event"]) != args.source:
            continue
        for endpoint in net["endpoints"]:
            if clock(endpoint["event"]) == args.destination:
                if chosen is None or endpoint["delay"][1] > chosen[1]["delay"][1]:
                    chosen = (net, endpoint)
    if chosen is None:
        print(f"crossings-fault: no net from {args.source} to {args.destination} in the report")
        return 1
    net, endpoint = chosen
    before = endpoint["delay"][1]
    endpoint["delay"][1] = before + args.by
    print(f"crossings-fault: {net['net']} to {endpoint['cell']}.{endpoint['port']} lengthened from "
          f"{before:.3f} to {endpoint['delay'][1]:.3f} ns")

    build = Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    planted = build / "planted_report.json"
    planted.write_text(json.dumps(report))
    result = subprocess.run([sys.executable, str(ROOT / "flow/crossings.py"), str(planted), args.netlist],
                            capture_output=True, text=True)
    failures = [line for line in result.stdout.splitlines() if "FAIL" in line]
    for line in failures:
        print("    " + line)
    if result.returncode != 0 and any(args.source in line and args.destination in line for line in failures):
        print("crossings-fault: caught")
        print("1 passed, 0 failed")
        return 0
    print(result.stdout + result.stderr)
    print("crossings-fault: the planted crossing was not reported")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
