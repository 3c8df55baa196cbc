import argparse
import json
import re
import sys

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TESTBENCH_INPUTS = {"clk", "rst_n", "axi_rst_n", "axi_clk_en"}
TEST_INPUTS = {"scan_clk", "test_mode", "scan_en", "scan_in"}
CONTROL_OUTPUT = re.compile(r"(valid|ready|bresp|rresp|credit)$")


def escape(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    args = parser.parse_args()

    modules = json.load(open(args.json))["modules"]
    if args.top not in modules:
        print(f"no module {args.top} in the netlist")
        return 1
    ports = modules[args.top]["ports"]
    for name in ("clk", "rst_n", "test_mode", "scan_en"):
        if name not in ports:
            print(f"{args.top} has no port {name}")
            return 1

    lines = []
    connections = []
    controls = []
    for name, port in ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            if name in TESTBENCH_INPUTS:
                value = name
            elif name in TEST_INPUTS:
                value = f"{width}'h0"
            elif name.endswith("ready"):
                value = f"{{{width}{{1'b1}}}}"
            else:
                value = f"{width}'h0"
            connections.append(f".{escape(name)}({value})")
        else:
            wire = f"out_{name}"
            lines.append(f"wire [{width - 1}:0] {wire};")
            connections.append(f".{escape(name)}({wire})")
            if CONTROL_OUTPUT.search(name) and name != "scan_out":
                controls.append((name, wire))
    if not controls:
        print(f"{args.top} has no control outputs")
        return 1

    lines.append(f"{escape(args.top)} dut (\n  " + ",\n  ".join(connections) + "\n);")
    lines.append(f"localparam int CONTROLS = {len(controls)};")
    lines.append("function automatic int unknown_controls(input bit report);")
    lines.append("  int count = 0;")
    for name, wire in controls:
        lines.append(f"  if ($isunknown({wire})) begin")
        lines.append("    count++;")
        lines.append(f"    if (report) $display(\"unknown {name} = %b\", {wire});")
        lines.append("  end")
    lines.append("  return count;")
    lines.append("endfunction")
    with open(args.bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{len(controls)} control outputs: {' '.join(name for name, _ in controls)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
