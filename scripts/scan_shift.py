#!/usr/bin/env python3
#------------------------------------------------------------------------------
# scan_shift.py : scan chain trace of a layout netlist
#------------------------------------------------------------------------------
import argparse
import re
import sys
from collections import defaultdict, deque

CHAIN_COUNT = 20
CLOCK_GROUPS = ["lane_clk[0]", "lane_clk[1]", "lane_clk[2]", "lane_clk[3]", "hclk", "core_clk"]
CORE_GROUP = 5

CELL_PREFIX = "sky130_fd_sc_hd__"
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)\w*_\d+$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf)\w*_\d+$")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+|probe_p|probec_p)_\d+$")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

#------------------------------------------------------------------------------
# Netlist
#------------------------------------------------------------------------------
def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)

    ports = set()
    cells = {}
    aliases = []
    instance = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
    declaration = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)

    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("module", "endmodule", "wire")):
            continue
        match = declaration.match(statement)
        if match:
            names = [plain(name) for name in match.group(5).split(",")]
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((plain(left), plain(right)))
            continue
        match = instance.match(statement)
        if not match or not match.group(1).startswith(CELL_PREFIX):
            continue
        master, name, body = match.group(1), plain(match.group(2)), match.group(3)
        cells[name] = (master, {p: plain(n) for p, n in pin.findall(body) if n.strip()})
    return ports, cells, aliases


class Netlist:
    def __init__(self, path):
        self.ports, self.cells, aliases = read_netlist(path)
        self.alias = dict(aliases)
        self.alias_ports = defaultdict(list)
        for left, right in aliases:
            if left in self.ports:
                self.alias_ports[self.resolve(right)].append(left)
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin_name, net in pins.items():
                net = self.resolve(net)
                if pin_name in OUTPUT_PINS:
                    self.driver[net] = (name, pin_name)
                else:
                    self.loads[net].append((name, pin_name))

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def net(self, name, pin_name):
        pins = self.cells[name][1]
        return self.resolve(pins[pin_name]) if pin_name in pins else None

    # Loads and ports reached from a net through buffers and inverters
    def reach(self, start):
        scan_inputs, ports = [], []
        queue = deque([(start, 0)])
        seen = {start}
        while queue:
            net, parity = queue.popleft()
            for alias in self.alias_ports[net]:
                ports.append((alias, parity))
            if net in self.ports:
                ports.append((net, parity))
            for name, pin_name in self.loads[net]:
                master = self.cells[name][0]
                if pin_name == "SCD" and SCAN_FLOP.match(master):
                    scan_inputs.append((name, parity))
                elif pin_name == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = self.net(name, "Y" if INVERTER.match(master) else "X")
                    if output and output not in seen:
                        seen.add(output)
                        queue.append((output, parity ^ bool(INVERTER.match(master))))
        return scan_inputs, ports

    # Port and sampling edge of a flop's clock pin
    def clock_source(self, name):
        master, pins = self.cells[name]
        pin_name = "CLK_N" if "CLK_N" in pins else "CLK"
        inverted = pin_name == "CLK_N"
        net = self.net(name, pin_name)
        for _ in range(64):
            if net is None:
                return "unconnected", "rise"
            if net in self.ports:
                return net, "fall" if inverted else "rise"
            if net not in self.driver:
                return "undriven", "rise"
            source, _ = self.driver[net]
            source_master = self.cells[source][0]
            if CLOCK_GATE.match(source_master):
                net = self.net(source, "CLK")
            elif BUFFER.match(source_master):
                net = self.net(source, "A")
            elif INVERTER.match(source_master):
                inverted = not inverted
                net = self.net(source, "A")
            else:
                return f"{source}/{source_master}", "rise"
        return "loop", "rise"

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------
def trace_chain(netlist, index, visited):
    problems = []
    order = []
    parity = 0
    net = f"scan_in[{index}]"
    out_port = f"scan_out[{index}]"
    while True:
        scan_inputs, ports = netlist.reach(net)
        at_out = [p for p in ports if p[0] == out_port]
        if len(scan_inputs) > 1:
            problems.append(f"{net} fans out to {len(scan_inputs)} scan inputs")
            break
        if at_out and not scan_inputs:
            parity ^= at_out[0][1]
            return order, parity, problems
        if not scan_inputs:
            problems.append(f"broken after {len(order)} flops: {net} reaches no scan input and not {out_port}")
            break
        if at_out:
            problems.append(f"{net} reaches both a scan input and {out_port}")
            break
        name, step = scan_inputs[0]
        if name in visited:
            problems.append(f"{name} is on chain {visited[name]} already")
            break
        visited[name] = index
        parity ^= step
        order.append(name)
        net = netlist.net(name, "Q")
        if net is None:
            problems.append(f"{name} has no Q net")
            break
    return order, parity, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("header")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    # Spare flops stay off the chains until a fix uses them
    spares = [name for name, (master, _) in netlist.cells.items()
              if SCAN_FLOP.match(master) and plain(name).startswith("spare_")]
    flops = [name for name, (master, _) in netlist.cells.items()
             if SCAN_FLOP.match(master) and not plain(name).startswith("spare_")]
    plain_flops = [name for name, (master, _) in netlist.cells.items() if PLAIN_FLOP.match(master)]

    visited = {}
    failures = []
    rows = []
    for index in range(CHAIN_COUNT):
        order, parity, problems = trace_chain(netlist, index, visited)
        sources = [netlist.clock_source(name) for name in order]
        ports = sorted({port for port, _ in sources})
        falling = sum(1 for _, edge in sources if edge == "fall")
        wanted = CLOCK_GROUPS[min(index, CORE_GROUP)]
        chain_problems = list(problems)
        if ports != [wanted] and order:
            chain_problems.append(f"clocked by {', '.join(ports)}, not {wanted} alone")
        edges = "".join("f" if edge == "fall" else "r" for _, edge in sources)
        if "rf" in edges:
            chain_problems.append("a falling-edge flop follows a rising-edge flop")
        if parity:
            chain_problems.append("the chain inverts")
        length = 0 if problems else len(order)
        rows.append((index, wanted, length, falling, parity))
        for problem in chain_problems:
            failures.append(f"chain {index}: {problem}")

    missing = [name for name in flops if name not in visited]
    if missing:
        failures.append(f"{len(missing)} scan flops on no chain, such as {', '.join(missing[:3])}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, such as {', '.join(plain_flops[:3])}")

    print(f"{'chain':>5}  {'clock':<12} {'flops':>5}  {'falling':>7}")
    for index, clock, length, falling, _ in rows:
        print(f"{index:>5}  {clock:<12} {length:>5}  {falling:>7}")
    print(f"scan flops: {len(flops)}, on chains: {len(visited)}, spare flops off the chains: {len(spares)}")
    spares_on_chains = [name for name in spares if name in visited]
    if spares_on_chains:
        failures.append(f"{len(spares_on_chains)} spare flops on a chain, such as {', '.join(spares_on_chains[:3])}")

    with open(args.header, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from " + args.netlist + "\n")
        for label, column in (("CHAIN_LENGTH", 2), ("CHAIN_FALLING", 3), ("CHAIN_INVERTED", 4)):
            values = ", ".join(str(int(row[column])) for row in rows)
            handle.write(f"localparam int {label} [{CHAIN_COUNT}] = '{{{values}}};\n")
        groups = ", ".join(str(min(row[0], CORE_GROUP)) for row in rows)
        handle.write(f"localparam int CHAIN_GROUP [{CHAIN_COUNT}] = '{{{groups}}};\n")

    for failure in failures:
        print(f"FAIL {failure}")
    print("chain trace: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
