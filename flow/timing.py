#!/usr/bin/env python3
# Timing summary of routed seeds

import argparse
import json
import re
import sys
from pathlib import Path

DATABASE = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
HOLD_COUNT = re.compile(r"(\d+) Hold/min time violations")
NO_PATHS = re.compile(r"Clock '([^']+)' has no interior paths")
CROSSINGS = re.compile(r"crossings: (\d+) of (\d+) clock pairs pass")


def fail(message):
    print(f"timing: error: {message}", file=sys.stderr)
    sys.exit(1)


def clock_name(text):
    return re.sub(r"^(posedge|negedge) ", "", text).replace("$glbnet$", "")


def hold_times(database):
    # Largest hold time of each pin name over every cell of the speed grade, in ns
    try:
        cells = json.loads(Path(database).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read the timing database {database}: {error}")
    holds = {}
    for name, entries in cells.items():
        if name.startswith("PIO"):
            continue
        for entry in entries:
            # Clock-to-clock checks name their pin as an edge and a clock, and are left out
            if entry.get("type") == "SetupHold" and isinstance(entry["pin"], str):
                holds[entry["pin"]] = max(holds.get(entry["pin"], 0.0), max(entry["hold"]) / 1000.0)
    return holds


def hold_of(holds, port):
    # Packed ports drop the slot digit of the database pin (DI for DI0 and DI1)
    if port in holds:
        return holds[port]
    matches = [value for pin, value in holds.items() if re.fullmatch(re.escape(port) + r"\d+", pin)]
    return max(matches) if matches else None


def seed_summary(arguments):
    log_path, report_path = Path(arguments.log), Path(arguments.report)
    summary = {"seed": arguments.seed, "routed": False, "clocks": {}, "hold_violations": None,
               "errors": [], "problems": []}

    # Take the log after routing, where the final analysis is
    if not log_path.is_file():
        fail(f"no nextpnr log {log_path}")
    log = log_path.read_text(errors="replace")
    marker = log.rfind("Routing complete.")
    if marker < 0:
        summary["problems"].append("nextpnr did not finish routing")
    else:
        summary["routed"] = True
    routed = log[marker:] if marker >= 0 else ""
    if "Program finished normally" not in log:
        summary["problems"].append("nextpnr did not finish normally")
    summary["errors"] = [line.strip() for line in log.splitlines() if line.startswith("ERROR:")]

    clocks = summary["clocks"]
    if summary["routed"]:
        if not report_path.is_file():
            fail(f"no report {report_path} from a routed run")
        try:
            report = json.loads(report_path.read_text())
        except ValueError as error:
            fail(f"cannot read {report_path}: {error}")
        if "fmax" not in report or "detailed_net_timings" not in report:
            fail(f"{report_path} lacks fmax or detailed_net_timings; run nextpnr with --detailed-timing-report")

        # Setup: achieved against constrained frequency, as nextpnr judges it
        for name, entry in report["fmax"].items():
            clocks[clock_name(name)] = {"fmax": entry["achieved"], "target": entry["constraint"],
                                        "setup": "PASS" if entry["constraint"] < entry["achieved"] else "FAIL",
                                        "hold_slack": None, "hold_endpoint": None}
        logged = {clock_name(name): float(achieved) for name, achieved, _, _ in FMAX.findall(routed)}
        for name, entry in clocks.items():
            if name not in logged or abs(logged[name] - entry["fmax"]) > 0.01:
                summary["problems"].append(f"{name}: the log and the report disagree on Fmax")
        for name in NO_PATHS.findall(routed):
            clocks.setdefault(clock_name(name), {"fmax": None, "target": None, "setup": "no paths",
                                                 "hold_slack": None, "hold_endpoint": None})

        # Hold: the earliest arrival at each endpoint launched and captured by one clock edge,
        # less the endpoint's hold time. A slack of zero fails, as in nextpnr. The arrival
        # times carry no clock network delay on the ECP5 global clocks, so skew is taken as zero.
        holds = hold_times(arguments.database)
        for net in report["detailed_net_timings"]:
            for endpoint in net["endpoints"]:
                if endpoint["event"] != net["event"] or not net["event"].startswith(("posedge", "negedge")):
                    continue
                hold = hold_of(holds, endpoint["port"])
                if hold is None:
                    fail(f"no hold time for port {endpoint['port']} of {endpoint['cell']}")
                slack = endpoint["delay"][0] - hold
                entry = clocks.setdefault(clock_name(net["event"]), {"fmax": None, "target": None,
                                                                     "setup": "unconstrained",
                                                                     "hold_slack": None, "hold_endpoint": None})
                if entry["hold_slack"] is None or slack < entry["hold_slack"]:
                    entry["hold_slack"] = slack
                    entry["hold_endpoint"] = f"{endpoint['cell']}.{endpoint['port']}"

        # nextpnr prints its hold count only when it is not zero
        counts = [int(count) for count in HOLD_COUNT.findall(routed)]
        summary["hold_violations"] = counts[-1] if counts else 0
        negative = [name for name, entry in clocks.items()
                    if entry["hold_slack"] is not None and entry["hold_slack"] <= 0]
        if bool(negative) != (summary["hold_violations"] > 0):
            summary["problems"].append("the hold slack computed here and the nextpnr hold count disagree")

    for name, entry in clocks.items():
        if entry["setup"] in ("FAIL", "unconstrained"):
            summary["problems"].append(f"{name}: setup {entry['setup']}")
        if entry["hold_slack"] is not None and entry["hold_slack"] <= 0:
            summary["problems"].append(f"{name}: hold slack {entry['hold_slack']:.3f} ns")
    if summary["hold_violations"]:
        summary["problems"].append(f"nextpnr reports {summary['hold_violations']} hold violations")
    if summary["errors"]:
        summary["problems"].append(f"{len(summary['errors'])} nextpnr errors")
    summary["passed"] = not summary["problems"]

    # Print the seed's figures
    print(f"seed {arguments.seed}: {'routed' if summary['routed'] else 'not routed'}")
    print(f"{'clock':18} {'Fmax MHz':>9} {'target':>7}  {'setup':6} {'hold slack ns':>13}  worst hold endpoint")
    for name, entry in sorted(clocks.items()):
        fmax = f"{entry['fmax']:9.2f}" if entry["fmax"] is not None else f"{'-':>9}"
        target = f"{entry['target']:7.2f}" if entry["target"] is not None else f"{'-':>7}"
        slack = f"{entry['hold_slack']:13.3f}" if entry["hold_slack"] is not None else f"{'no paths':>13}"
        print(f"{name:18} {fmax} {target}  {entry['setup']:6} {slack}  {entry['hold_endpoint'] or ''}")
    if summary["hold_violations"] is not None:
        print(f"nextpnr hold violations: {summary['hold_violations']}")
    for error in summary["errors"]:
        print(f"nextpnr: {error}")
    for problem in summary["problems"]:
        print(f"timing: FAIL {problem}")
    print(f"timing: seed {arguments.seed} {'passed' if summary['passed'] else 'FAILED'}")

    Path(arguments.json).write_text(json.dumps(summary, indent=1) + "\n")
    return 0 if summary["passed"] else 1


def seed_table(arguments):
    flow = Path(arguments.flow)
    seeds = arguments.seeds
    summaries, crossings = {}, {}
    for seed in seeds:
        path = flow / f"seed{seed}" / "timing.json"
        summaries[seed] = json.loads(path.read_text()) if path.is_file() else None
        text = (flow / f"seed{seed}" / "crossings.txt")
        match = CROSSINGS.search(text.read_text()) if text.is_file() else None
        crossings[seed] = (int(match.group(1)), int(match.group(2))) if match else None

    names = sorted({name for summary in summaries.values() if summary for name in summary["clocks"]})

    def cell(seed, name, field):
        summary = summaries[seed]
        if summary is None:
            return "not run"
        entry = summary["clocks"].get(name)
        if entry is None:
            return "-"
        if field == "fmax":
            if entry["fmax"] is None:
                return entry["setup"]
            return f"{entry['fmax']:.2f}" + ("" if entry["setup"] == "PASS" else ", fail")
        if entry["hold_slack"] is None:
            return "no paths"
        return f"{entry['hold_slack']:.3f}" + ("" if entry["hold_slack"] > 0 else ", fail")

    def target(name):
        for summary in summaries.values():
            if summary and summary["clocks"].get(name, {}).get("target") is not None:
                return f"{summary['clocks'][name]['target']:.0f} MHz"
        return "-"

    header = ["Item", "Target"] + [f"Seed {seed}" for seed in seeds]
    rows = [[f"{name} Fmax (MHz)", target(name)] + [cell(seed, name, "fmax") for seed in seeds] for name in names]
    rows += [[f"{name} hold slack (ns)", "> 0"] + [cell(seed, name, "hold") for seed in seeds] for name in names]
    rows.append(["nextpnr hold violations", "0"] + [
        "not run" if summaries[seed] is None or summaries[seed]["hold_violations"] is None
        else str(summaries[seed]["hold_violations"]) for seed in seeds])
    rows.append(["Clock crossings", "all pass"] + [
        "not run" if crossings[seed] is None else f"{crossings[seed][0]} of {crossings[seed][1]} pass"
        for seed in seeds])
    verdicts = {}
    for seed in seeds:
        summary = summaries[seed]
        verdicts[seed] = bool(summary and summary["passed"] and crossings[seed]
                              and crossings[seed][0] == crossings[seed][1])
    rows.append(["Result", ""] + ["met" if verdicts[seed] else "not met" for seed in seeds])

    lines = ["| " + " | ".join(header) + " |", "|" + "---|" * len(header)]
    lines += ["| " + " | ".join(row) + " |" for row in rows]
    print("\n".join(lines))
    met = [seed for seed in seeds if verdicts[seed]]
    print(f"\n{len(met)} passed, {len(seeds) - len(met)} failed")
    return 0 if len(met) == len(seeds) else 1


def main():
    parser = argparse.ArgumentParser(description="Summarize the timing of routed seeds")
    commands = parser.add_subparsers(dest="command", required=True)
    seed_parser = commands.add_parser("seed", help="judge one routed seed")
    seed_parser.add_argument("--seed", required=True)
    seed_parser.add_argument("--log", required=True, help="nextpnr log")
    seed_parser.add_argument("--report", required=True, help="nextpnr --report JSON with --detailed-timing-report")
    seed_parser.add_argument("--json", required=True, help="summary written for the seed table")
    seed_parser.add_argument("--database", default=DATABASE, help="Trellis cell timing of the speed grade")
    table_parser = commands.add_parser("table", help="tabulate the seeds of one flow build")
    table_parser.add_argument("flow", help="flow build folder holding seedN folders")
    table_parser.add_argument("seeds", nargs="+")
    arguments = parser.parse_args()
    return seed_summary(arguments) if arguments.command == "seed" else seed_table(arguments)


if __name__ == "__main__":
    sys.exit(main())
