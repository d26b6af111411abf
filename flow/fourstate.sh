#!/usr/bin/env bash
# Four-state run of the chip from reset
set -euo pipefail

BUILD=${BUILD:-build/flow}
FILES=${FILES:-rtl/files.f}
CHIP=${CHIP:-rtl/chip/smem_chip.sv}
CORE=${CORE:-rtl/core/smem_core.sv}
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
python3 - "$CHIP" "$CORE" "$WINDOW_US" > "$RUN/fourstate_tb.sv" <<'PY'
import re, sys
chip, core, window = sys.argv[1], sys.argv[2], int(sys.argv[3])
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

# Handshakes between the units, by the file that declares them and their
# path under the chip
handshakes = {
    chip: ("dut", ["channel_req_valid", "channel_req_ready", "channel_write_valid", "channel_write_ready",
                   "channel_rsp_valid", "channel_rsp_ready", "channel_ready",
                   "rx_valid", "rx_ready", "tx_valid", "tx_ready"]),
    core: ("dut.u_core", ["reg_valid", "reg_done", "index_valid", "record_valid", "record_ready",
                          "trace_out_valid", "trace_out_ready", "queue_valid", "queue_ready",
                          "load_valid", "start_valid", "release_valid", "table_valid", "table_ready",
                          "engine_req_valid", "rsp_valid", "done_valid", "done_ready",
                          "unload_valid", "unload_ready", "match_valid", "match_ready",
                          "loader_req_valid", "loader_write_valid", "cache_req_valid"]),
}
checked = []
for width, name in outputs:
    mask = enable(name) if name.endswith("_out") else None
    checked.append((name, name, mask or every_bit))
for source, (scope, names) in handshakes.items():
    declared = re.sub(r"//.*", "", open(source).read())
    for name in names:
        if not re.search(rf"\blogic\b[^;]*\b{name}\b", declared):
            sys.exit(f"fourstate: {name} is not declared in {source}")
        checked.append((f"{scope}.{name}", f"{scope}.{name}", every_bit))
count = len(checked)

lines += [
    "",
    "  function automatic logic any_unknown(input logic [63:0] value, input logic [63:0] checked);",
    "    for (int j = 0; j < 64; j++)",
    "      if (checked[j] !== 1'b0 && (value[j] === 1'bx || value[j] === 1'bz)) return 1'b1;",
    "    return 1'b0;",
    "  endfunction",
    "",
    f"  logic [{count - 1}:0] unknown, seen;",
    "  always_comb begin",
]
for number, (label, expression, mask) in enumerate(checked):
    lines.append(f"    unknown[{number}] = any_unknown(64'({expression}), {mask});")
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
    f'    $display("fourstate: every domain out of reset at %0t ns, checking {len(outputs)} outputs and '
    f'{count - len(outputs)} handshakes for {window} us", $time / 1000);',
    f"    repeat ({window} * 1000) begin",
    "      #1000;",
]
for number, (label, expression, mask) in enumerate(checked):
    lines.append(f'      if (unknown[{number}] && !seen[{number}]) $display("fourstate: FAIL {label} is X or Z at %0t ns", $time / 1000);')
lines += [
    "      seen |= unknown;",
    "    end",
    "    failed = $countones(seen);",
    f'    $display("%0d passed, %0d failed", {count} - failed, failed);',
    "    $finish;",
    "  end",
    "endmodule",
]
print("\n".join(lines))
PY

# Compile and run with Icarus
echo "fourstate: iverilog, smem_chip from $FILES"
iverilog -g2012 -Wno-timescale -o "$RUN/fourstate.vvp" -s fourstate_tb -c "$RUN/files.f" "$RUN/fourstate_tb.sv" \
  > "$RUN/iverilog.log" 2>&1 || {
  grep -E ": error:|: sorry:|assert|Abort" "$RUN/iverilog.log" | grep -vE "sorry: (constant selects|Case unique)" | head -30
  echo "fourstate: iverilog rejected the source in" \
    $(grep -E ": error:|: sorry:|assert" "$RUN/iverilog.log" | grep -vE "sorry: (constant selects|Case unique)" \
      | grep -oE "^[^: ]+\.s?v" | sort -u)
  echo "fourstate: FAILED, see $RUN/iverilog.log"
  exit 1
}
echo "fourstate: vvp, ${WINDOW_US} us after reset"
timeout 1800 vvp -n "$RUN/fourstate.vvp" | tee "$RUN/fourstate.log"
grep -qE "^[0-9]+ passed, 0 failed$" "$RUN/fourstate.log"
