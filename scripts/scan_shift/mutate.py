import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)


def statements(text):
    position = 0
    for match in re.finditer(";", text):
        yield position, match.start()
        position = match.end()


def instances(text):
    for start, end in statements(text):
        match = INSTANCE.match(text[start:end])
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            pins = {pin.group(1): (start + match.start(3) + pin.start(2), start + match.start(3) + pin.end(2))
                    for pin in PIN.finditer(match.group(3))}
            yield match.group(1), match.group(2).strip(), pins


def replace(text, edits):
    for (begin, end), value in sorted(edits, reverse=True):
        text = text[:begin] + value + text[end:]
    return text


def net(text, span):
    return text[span[0]:span[1]].strip()


def swap_si(text):
    flops = [(name, pins) for cell, name, pins in instances(text) if cell.startswith("SDF") and "SI" in pins]
    if len(flops) < 2:
        raise SystemExit("fewer than two scan flops with SI")
    first, second = flops[0], flops[len(flops) // 2]
    print(f"swapped SI of {first[0]} and {second[0]}")
    first_net = text[slice(*first[1]["SI"])]
    second_net = text[slice(*second[1]["SI"])]
    return replace(text, [(first[1]["SI"], second_net), (second[1]["SI"], first_net)])


def se_low(text):
    flops = [(name, pins) for cell, name, pins in instances(text) if cell.startswith("SDF") and "SE" in pins]
    if not flops:
        raise SystemExit("no scan flop with SE")
    name, pins = flops[len(flops) // 2]
    print(f"tied SE of {name} low")
    return replace(text, [(pins["SE"], "1'b0")])


def si_stray(text):
    # the first scan input also feeds a logic gate, which the functional
    # constraints' scan input exception rests on never happening
    gates = [(cell, name, pins) for cell, name, pins in instances(text)
             if cell.startswith(("AND2", "OR2", "NAND2", "NOR2")) and "A" in pins]
    if not gates:
        raise SystemExit("no two-input gate")
    cell, name, pins = gates[len(gates) // 2]
    print(f"pin A of {name} ({cell}) taken from scan_in[0]")
    return replace(text, [(pins["A"], "scan_in[0]")])


class Drivers:
    def __init__(self, text):
        self.text = text
        self.driver = {}
        for cell, name, pins in instances(text):
            for pin in ("Y", "QN"):
                if pin in pins:
                    self.driver[net(text, pins[pin])] = (cell, name, pins)
        self.aliases = {}
        for start, end in statements(text):
            match = ASSIGN.match(text[start:end])
            if match:
                self.aliases[match.group(1).strip()] = match.group(2).strip()

    def source(self, wire):
        # first cell behind buffers and inverters, with the inversions on the way
        parity = 0
        for _ in range(64):
            wire = self.aliases.get(wire, wire)
            if wire not in self.driver:
                return None, parity
            cell, name, pins = self.driver[wire]
            if not cell.startswith(("BUF", "HB", "INV")):
                return self.driver[wire], parity
            parity ^= cell.startswith("INV")
            wire = net(self.text, pins["A"])
        return None, parity

    def output_flop(self, output):
        found, _ = self.source(output)
        if not found or not found[0].startswith(("SDF", "DFF")):
            raise SystemExit(f"{output} is not driven by a flop")
        return found


def drop_reset(text, output, flop):
    # the reset input of the gate before the flop is tied to the level that
    # an active-low reset flop holds outside reset
    drivers = Drivers(text)
    if flop:
        found = [entry for entry in instances(text) if entry[0].startswith(("SDF", "DFF")) and entry[1].lstrip("\\") == flop]
        if not found:
            raise SystemExit(f"no flop {flop}")
        cell, name, pins = found[0]
    else:
        cell, name, pins = drivers.output_flop(output)
    pending = [drivers.source(net(text, pins["D"]))[0]]
    for _ in range(4):
        following = []
        for gate in pending:
            if not gate or gate[0].startswith(("SDF", "DFF")):
                continue
            for pin, span in gate[2].items():
                if pin in ("Y", "QN"):
                    continue
                source, parity = drivers.source(net(text, span))
                if source and source[0].startswith(("SDF", "DFF")) and re.search(r"(rst|reset)_n", source[1]):
                    print(f"pin {pin} of {gate[1]} ({gate[0]}) before {name}, from {source[1]}, tied to {parity}")
                    return replace(text, [(span, f"1'b{parity}")])
                following.append(source)
        pending = following
    raise SystemExit(f"no reset input within four gates before {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["swap-si", "se-low", "si-stray", "drop-reset"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--output", default="result_valid")
    parser.add_argument("--flop")
    args = parser.parse_args()

    text = open(args.source).read()
    if args.mode == "swap-si":
        text = swap_si(text)
    elif args.mode == "se-low":
        text = se_low(text)
    elif args.mode == "si-stray":
        text = si_stray(text)
    else:
        text = drop_reset(text, args.output, args.flop)
    with open(args.target, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
