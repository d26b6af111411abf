#!/usr/bin/env bash
# Four-state run of the chip from reset
set -euo pipefail

BUILD=${BUILD:-build/flow}
FILES=${FILES:-rtl/files.f}
CHIP=${CHIP:-rtl/chip/smem_chip.sv}
WINDOW_US=${WINDOW_US:-20}
RUN=$BUILD/fourstate
mkdir -p "$RUN"

command -v iverilog > /dev/null || { echo "fourstate: iverilog not found"; exit 1; }

# Take the chip sources from the list, leaving out the FPGA top and its primitives
while read -r file; do
  [ -z "$file" ] || [ -f "$file" ] || { echo "fourstate: missing $file listed in $FILES"; exit 1; }
done < "$FILES"
grep -v -e '^rtl/top/' -e '^$' "$FILES" > "$RUN/files.f"
grep -qx "$CHIP" "$RUN/files.f" || { echo "fourstate: $CHIP is not in $FILES"; exit 1; }

# Write a testbench for the ports that the chip declares
python3 - "$CHIP" "$WINDOW_US" > "$RUN/fourstate_tb.sv" <<'PY'
import re, sys
chip, window = sys.argv[1], int(sys.argv[2])
text = re.sub(r"//.*", "", open(chip).read())
header = re.search(r"module\s+smem_chip\b.*?\((.*?)\);", text, re.S)
if not header:
    sys.exit("fourstate: no smem_chip port list")
ports = []
for direction, msb, names in re.findall(r"(input|output)\s+logic\s*(?:\[(\d+):0\])?\s*([\w\s,]+?)(?=,\s*(?:input|output)|$)",
                                        header.group(1).strip()):
    for name in re.split(r"[\s,]+", names.strip()):
        ports.append((direction, int(msb or 0) + 1, name))
widths = {name: width for _, width, name in ports}

# Clocks in ps half periods, and fixed input levels. The bridge flags say
# the host has nothing to send and can take data, so the link may transmit.
half = {"clk_osc": 20000, "clk_core": 10000, "clk_mem": 4000, "clk_mem_capture": 4000, "clk_usb": 5000}
level = {"usb_rxf_n": "1'b1", "usb_txe_n": "1'b0"}

# A data bus is checked only where its output enable drives it
every_bit = "{64{1'b1}}"

def enable(name):
    base = name[:-len("_out")]
    if base + "_oe" in widths:
        return f"{{64{{{base}_oe}}}}"
    if base + "_oe_n" in widths:
        return f"64'(~{base}_oe_n)"
    if name == "usb_be_out":
        return "{64{usb_data_oe}}"
    return None

lines = ["`timescale 1ps/1ps", "", "module fourstate_tb;"]
for direction, width, name in ports:
    initial = f" = {level.get(name, 0)}" if direction == "input" else ""
    lines.append(f"  logic {f'[{width - 1}:0] ' if width > 1 else ''}{name}{initial};")
for name, period in half.items():
    if name in widths:
        delay = "#4000 " if name == "clk_mem_capture" else ""
        lines.append(f"  initial begin {delay}forever #{period} {name} = !{name}; end")
lines.append("  smem_chip dut (" + ", ".join(f".{name}" for _, _, name in ports) + ");")

outputs = [(width, name) for direction, width, name in ports if direction == "output"]
lines += [
    "",
    "  function automatic logic any_unknown(input logic [63:0] value, input logic [63:0] checked);",
    "    for (int j = 0; j < 64; j++)",
    "      if (checked[j] !== 1'b0 && (value[j] === 1'bx || value[j] === 1'bz)) return 1'b1;",
    "    return 1'b0;",
    "  endfunction",
    "",
    f"  logic [{len(outputs) - 1}:0] unknown, seen;",
    "  always_comb begin",
]
for number, (width, name) in enumerate(outputs):
    mask = enable(name) if name.endswith("_out") else None
    lines.append(f"    unknown[{number}] = any_unknown(64'({name}), {mask or every_bit});")
lines += ["  end", ""]
lines += [
    "  wire released = dut.core_reset_n === 1'b1 && dut.mem_a_reset_n === 1'b1",
    "               && dut.mem_b_reset_n === 1'b1 && dut.usb_domain_reset_n === 1'b1;",
    "",
    "  initial begin",
    "    int failed;",
    "    seen = '0;",
    '    $display("fourstate: button released at 200 ns, PLL locked at 1000 ns");',
    "    #200000 button_reset_n = 1;",
    "    #800000 pll_locked = 1;",
    "    fork",
    "      wait (released);",
    "      #50_000_000;",
    "    join_any",
    "    disable fork;",
    "    if (!released) begin",
    '      $display("fourstate: FAIL, the domain resets were not all released by %0t ns", $time / 1000);',
    '      $display("0 passed, 1 failed");',
    "      $finish;",
    "    end",
    f'    $display("fourstate: every domain out of reset at %0t ns, checking {len(outputs)} outputs for {window} us", $time / 1000);',
    f"    repeat ({window} * 1000) begin",
    "      #1000;",
]
for number, (width, name) in enumerate(outputs):
    lines.append(f'      if (unknown[{number}] && !seen[{number}]) $display("fourstate: FAIL {name} is X or Z at %0t ns", $time / 1000);')
lines += [
    "      seen |= unknown;",
    "    end",
    "    failed = $countones(seen);",
    f'    $display("%0d passed, %0d failed", {len(outputs)} - failed, failed);',
    "    $finish;",
    "  end",
    "endmodule",
]
print("\n".join(lines))
PY

# Compile and run with Icarus
echo "fourstate: iverilog, smem_chip from $FILES"
iverilog -g2012 -Wno-timescale -o "$RUN/fourstate.vvp" -s fourstate_tb -c "$RUN/files.f" "$RUN/fourstate_tb.sv" \
  > "$RUN/iverilog.log" 2>&1 || { head -30 "$RUN/iverilog.log"; echo "fourstate: iverilog failed"; exit 1; }
echo "fourstate: vvp, ${WINDOW_US} us after reset"
timeout 1800 vvp -n "$RUN/fourstate.vvp" | tee "$RUN/fourstate.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$RUN/fourstate.log"
