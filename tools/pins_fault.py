#!/usr/bin/env python3
# Planted pin move within one bank

import argparse
import subprocess
import sys
from pathlib import Path

# Keep the import from writing bytecode into the source tree
sys.dont_write_bytecode = True
ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import pinplan  # noqa: E402


def run_check(lpf):
    command = [sys.executable, str(ROOT / "flow" / "pinplan.py"), "check", "--lpf", str(lpf),
               "--top-source", str(ROOT / "rtl" / "top" / "smem_top_fpga.sv")]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Check that the pin check catches a pin moved within its bank")
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "smem.lpf"))
    parser.add_argument("--build", required=True, help="folder for the planted copy")
    arguments = parser.parse_args()

    # Check that the committed LPF passes first
    status, output = run_check(arguments.lpf)
    if status != 0:
        print(output, end="")
        print("pins-fault: FAIL, the pin check rejects the unplanted LPF")
        return 1
    print("pins-fault: the pin check passes the committed LPF")

    # Pick the first planned port whose bank has a free plain ball
    pins = pinplan.load_pins(pinplan.DATABASE)
    placement, _, _ = pinplan.read_lpf(arguments.lpf)
    used = set(placement.values())
    move = None
    for port, site in placement.items():
        bank = pins[site]["bank"]
        free = sorted((name for name, pin in pins.items()
                       if pin["bank"] == bank and not pin["function"] and name not in used),
                      key=lambda name: pinplan.edge_order(pins[name]))
        if free:
            move = (port, site, free[0], bank)
            break
    if move is None:
        print("pins-fault: FAIL, no bank in use has a free ball to move a pin to")
        return 1
    port, site, target, bank = move

    # Plant the move in a copy of the LPF
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    planted = build / "moved_pin.lpf"
    original = f'LOCATE COMP "{port}" SITE "{site}";'
    text = Path(arguments.lpf).read_text()
    if text.count(original) != 1:
        print(f"pins-fault: FAIL, the line {original} is not in the LPF exactly once")
        return 1
    planted.write_text(text.replace(original, f'LOCATE COMP "{port}" SITE "{target}";'))
    print(f"pins-fault: {port} moved from {site} to {target}, both in bank {bank}, in {planted}")

    # The check must fail, and name the moved port
    status, output = run_check(planted)
    caught = status != 0 and f"{port} is on {target}" in output
    for line in output.splitlines():
        if "error" in line:
            print(f"    {line}")
    print(f"pins-fault: {'caught' if caught else 'FAIL, not caught'}")
    print(f"{1 if caught else 0} passed, {0 if caught else 1} failed")
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
