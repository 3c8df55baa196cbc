import argparse
import fnmatch
import json
import random
import re
import sys

PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
TESTBENCH_INPUTS = {"clk", "scan_clk", "rst_n", "axi_rst_n", "axi_clk_en", "test_mode", "scan_en", "scan_in"}


class NetlistError(Exception):
    pass


def is_flop(cell_type):
    return cell_type.startswith(("SDF", "DFF"))


def is_scan_flop(cell_type):
    return cell_type.startswith("SDF")


def buffer_parity(cell_type):
    if cell_type.startswith(("INV", "CKINV")):
        return 1
    if cell_type.startswith(("BUF", "HB", "CKBUF")):
        return 0
    return None


def escape(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = {}
        self.drivers = {}
        for cell_name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(pin)
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if direction == "input":
                        self.loads.setdefault(bit, []).append((cell_name, pin, index))
                    else:
                        self.drivers.setdefault(bit, []).append(f"{cell_name}/{pin}")
        self.output_bits = {}
        for port_name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if not isinstance(bit, int):
                    continue
                if port["direction"] == "output":
                    self.output_bits.setdefault(bit, []).append((port_name, index))
                else:
                    self.drivers.setdefault(bit, []).append(f"{port_name}[{index}]")

    def port_bit(self, port_name, index):
        if port_name not in self.ports:
            raise NetlistError(f"{self.name} has no port {port_name}")
        bits = self.ports[port_name]["bits"]
        if index >= len(bits):
            raise NetlistError(f"{self.name} has no port {port_name}[{index}]")
        return bits[index]


class Design:
    def __init__(self, json_file, top):
        modules = json.load(open(json_file))["modules"]
        if top not in modules:
            raise NetlistError(f"no module {top} in the netlist")
        self.modules = {}
        self.top = self.module(modules, top)

    def module(self, modules, name):
        if name not in self.modules:
            self.modules[name] = Module(name, modules[name])
            for cell in self.modules[name].cells.values():
                if cell["type"] in modules and "blackbox" not in modules[cell["type"]]["attributes"]:
                    self.module(modules, cell["type"])
        return self.modules[name]

    def endpoints(self, module, bit, strict=False):
        # scan path loads behind buffers and inverters, with the inversions on the
        # way. A net that leaves a scan input port (strict) may reach nothing but
        # buffers, scan inputs and scan_out, since the functional constraints time
        # no setup from scan_in on the strength of it.
        found = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if len(module.drivers.get(bit, [])) > 1:
                raise NetlistError(f"a scan net in {module.name} has {len(module.drivers[bit])} drivers: "
                                   + ", ".join(module.drivers[bit][:4]))
            for port_name, index in module.output_bits.get(bit, []):
                if port_name == "scan_out":
                    found.append(("out", index, parity))
                elif strict:
                    raise NetlistError(f"a scan input's net in {module.name} also drives {port_name}[{index}]")
            for cell_name, pin, index in module.loads.get(bit, []):
                cell = module.cells[cell_name]
                cell_type = cell["type"]
                if cell_type in self.modules and pin == "scan_in":
                    found.append(("sub", cell_name, index, parity))
                elif is_scan_flop(cell_type) and pin == "SI":
                    found.append(("flop", cell_name, parity))
                elif buffer_parity(cell_type) is not None and pin == "A":
                    pending.append((cell["connections"]["Y"][0], parity ^ buffer_parity(cell_type)))
                elif strict:
                    raise NetlistError(f"a scan input's net in {module.name} also feeds {cell_type} {cell_name}/{pin}")
        return found

    def enable_pins(self, module, bit, parity, prefix, reached):
        # scan flops whose SE the scan enable reaches behind buffers and
        # inverters, with the inversions on the way, into the submodules too
        pending = [(bit, parity)]
        seen = set()
        while pending:
            bit, parity = pending.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            for cell_name, pin, index in module.loads.get(bit, []):
                cell = module.cells[cell_name]
                cell_type = cell["type"]
                if cell_type in self.modules and pin == "scan_en":
                    submodule = self.modules[cell_type]
                    self.enable_pins(submodule, submodule.port_bit("scan_en", 0), parity, prefix + cell_name + ".", reached)
                elif is_scan_flop(cell_type) and pin == "SE":
                    reached[prefix + cell_name] = parity
                elif buffer_parity(cell_type) is not None and pin == "A":
                    pending.append((cell["connections"]["Y"][0], parity ^ buffer_parity(cell_type)))

    def walk(self, module, bit, parity, prefix, path, where):
        # flops from one scan_in bit to the scan_out bit that it reaches
        flops = []
        visited = set()
        from_flop = False
        while True:
            found = self.endpoints(module, bit, strict=not from_flop)
            if not found:
                last = flops[-1][2] if flops else f"{prefix}scan_in"
                raise NetlistError(f"{where} ends after {last} without reaching scan_out")
            if len(found) > 1:
                names = ", ".join(str(entry[1]) for entry in found[:4])
                raise NetlistError(f"{where} branches after {len(flops)} flops to {names}")
            entry = found[0]
            if entry[0] == "out":
                return flops, parity ^ entry[2], entry[1]
            if entry[0] == "flop":
                name = entry[1]
                if name in visited:
                    raise NetlistError(f"{where} loops back to {prefix}{name}")
                visited.add(name)
                flops.append((path + escape(name), parity ^ entry[2], prefix + name, prefix))
                parity = 0
                bit = module.cells[name]["connections"]["QN"][0]
                from_flop = True
                continue
            name, index = entry[1], entry[2]
            submodule = self.modules[module.cells[name]["type"]]
            inner, parity, out_index = self.walk(submodule, submodule.port_bit("scan_in", index), parity ^ entry[3],
                                                 prefix + name + ".", path + escape(name) + ".", where)
            if out_index != index:
                raise NetlistError(f"{where} enters {prefix}{name} at scan_in[{index}] and leaves at scan_out[{out_index}]")
            flops.extend(inner)
            bit = module.cells[name]["connections"]["scan_out"][out_index]
            from_flop = False

    def all_flops(self, module, prefix):
        for name, cell in module.cells.items():
            if cell["type"] in self.modules:
                yield from self.all_flops(self.modules[cell["type"]], prefix + name + ".")
            elif is_flop(cell["type"]):
                yield prefix + name, cell["type"]


def group_owner(design, group):
    if group == 0:
        return ""
    instances = sorted(name for name, cell in design.top.cells.items() if cell["type"] in design.modules)
    wanted = f"u_slice{group - 1}"
    if wanted not in instances:
        raise NetlistError(f"group g{group} needs instance {wanted}, found {', '.join(instances) or 'none'}")
    return wanted + "."


def chain_groups(sizes):
    return [group for group, size in enumerate(sizes) for _ in range(size)]


def find_chains(design, exclude, groups):
    top = design.top
    width = len(top.ports.get("scan_in", {}).get("bits", []))
    if width != len(groups):
        raise NetlistError(f"scan_in has {width} bits, and the flow's split gives {len(groups)} chains")
    if len(top.ports.get("scan_out", {}).get("bits", [])) != width:
        raise NetlistError("scan_in and scan_out differ in width")

    chains = []
    errors = []
    for chain in range(width):
        where = f"chain {chain}"
        try:
            flops, out_parity, out_index = design.walk(top, top.port_bit("scan_in", chain), 0, "", "", where)
            if out_index != chain:
                raise NetlistError(f"{where} leaves at scan_out[{out_index}]")
            owner = group_owner(design, groups[chain])
            strays = [flop[2] for flop in flops if flop[3] != owner]
            if strays:
                raise NetlistError(f"{where} holds {len(strays)} flops of another group, first {strays[0]}")
            chains.append((flops, out_parity))
        except NetlistError as error:
            errors.append(str(error) if str(error).startswith(where + " ") else f"{where}: {error}")
            chains.append(None)

    chained = {}
    for chain, entry in enumerate(chains):
        for flop in entry[0] if entry else []:
            if flop[2] in chained:
                errors.append(f"{flop[2]} is on chains {chained[flop[2]]} and {chain}")
            chained[flop[2]] = chain
    excluded = []
    if errors:
        errors.append("flops on no chain not counted, because a chain is broken")
        return chains, excluded, errors
    for name, cell_type in design.all_flops(top, ""):
        if name in chained:
            continue
        if not is_scan_flop(cell_type) and fnmatch.fnmatchcase(name, exclude):
            excluded.append(name)
        else:
            errors.append(f"{cell_type} {name} is on no chain")

    # the functional constraints hold scan_en low by case analysis and time no
    # setup from scan_in, which holds only while every scan flop's SE follows
    # scan_en through buffers alone
    enabled = {}
    design.enable_pins(top, top.port_bit("scan_en", 0), 0, "", enabled)
    for name, cell_type in design.all_flops(top, ""):
        if is_scan_flop(cell_type) and enabled.get(name) != 0:
            state = "inverted" if name in enabled else "not driven"
            errors.append(f"SE of {cell_type} {name} is {state} by scan_en through buffers")

    for group in range(groups[-1] + 1):
        lengths = [len(entry[0]) for chain, entry in enumerate(chains) if entry and groups[chain] == group]
        if lengths and max(lengths) - min(lengths) > 1:
            errors.append(f"group g{group} chain lengths range from {min(lengths)} to {max(lengths)}")
    return chains, excluded, errors


def parities(flops, out_parity):
    # parity from each flop's QN to scan_out, and from scan_in to scan_out
    after = [0] * len(flops)
    parity = out_parity
    for index in range(len(flops) - 1, -1, -1):
        after[index] = parity
        parity ^= 1 ^ flops[index][1]
    return parity, after


def write_bench(design, chains, groups, seed, handle):
    top = design.top
    count = len(chains)
    longest = max(len(flops) for flops, _ in chains)
    rng = random.Random(seed)

    handle.write(f"localparam int CHAINS = {count};\n")
    handle.write(f"localparam int GROUPS = {groups[-1] + 1};\n")
    handle.write(f"localparam int MAX_LENGTH = {longest};\n")
    handle.write(f"localparam bit SHIFT_ON_CLK = {0 if 'scan_clk' in top.ports else 1};\n")
    handle.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(flops)) for flops, _ in chains) + "};\n")
    handle.write("localparam int GROUP [CHAINS] = '{" + ", ".join(str(group) for group in groups) + "};\n")
    in_parity = []
    after = []
    for flops, out_parity in chains:
        through, per_flop = parities(flops, out_parity)
        in_parity.append(str(through))
        value = sum(bit << index for index, bit in enumerate(per_flop))
        after.append(f"{longest}'h{value:x}")
    handle.write("localparam bit IN_PARITY [CHAINS] = '{" + ", ".join(in_parity) + "};\n")
    handle.write("localparam logic [MAX_LENGTH-1:0] OUT_PARITY [CHAINS] = '{\n  " + ",\n  ".join(after) + "};\n\n")

    # a task rather than continuous assignments, which Verilator orders slowly
    handle.write("logic [MAX_LENGTH-1:0] state [CHAINS];\n")
    handle.write("task automatic sample_state();\n")
    for chain, (flops, _) in enumerate(chains):
        handle.write(f"  state[{chain}] = '0;\n")
        for index, flop in enumerate(flops):
            handle.write(f"  state[{chain}][{index}] = dut.{flop[0]}.QN;\n")
    handle.write("endtask\n\n")

    connections = []
    for port_name, port in top.ports.items():
        width = len(port["bits"])
        if port["direction"] == "input":
            if port_name in TESTBENCH_INPUTS:
                connections.append(f".{escape(port_name)}({port_name})")
            else:
                connections.append(f".{escape(port_name)}({width}'h{rng.getrandbits(width):x})")
        elif port_name == "scan_out":
            connections.append(".scan_out(scan_out)")
        else:
            connections.append(f".{escape(port_name)}()")
    handle.write(f"{escape(top.name)} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--json", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--exclude", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--groups", required=True, help="chains of each group, g0 first, such as 16,6,6,6,6")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    groups = chain_groups([int(size) for size in args.groups.split(",")])

    try:
        design = Design(args.json, args.top)
        chains, excluded, errors = find_chains(design, args.exclude, groups)
    except NetlistError as error:
        chains, excluded, errors = [], [], [str(error)]

    with open(args.report, "w") as report:
        for chain, entry in enumerate(chains):
            if entry:
                flops = entry[0]
                first = flops[0][2] if flops else "-"
                last = flops[-1][2] if flops else "-"
                line = f"chain {chain} group g{groups[chain]} length {len(flops)} first {first} last {last}"
            else:
                line = f"chain {chain} group g{groups[chain]} broken"
            report.write(line + "\n")
        for name in excluded:
            report.write(f"excluded {name}\n")
        for error in errors:
            report.write(f"error {error}\n")

    print(f"{sum(1 for entry in chains if entry)} chains traced, "
          f"{sum(len(entry[0]) for entry in chains if entry)} flops chained, {len(excluded)} non-scan flops excluded ({args.exclude})")
    if errors:
        for error in errors[:20]:
            print(f"ERROR {error}")
        if len(errors) > 20:
            print(f"ERROR and {len(errors) - 20} more, see {args.report}")
        return 1
    with open(args.bench, "w") as handle:
        write_bench(design, chains, groups, args.seed, handle)
    return 0


if __name__ == "__main__":
    sys.exit(main())
