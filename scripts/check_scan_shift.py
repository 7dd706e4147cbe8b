import argparse
import random
import re
from pathlib import Path

from kit_views import read_lef
from simulation import PROJECT, chip_define, escaped, fail, model_files, require, run_main, simulate

CHAINS = 4
BALANCE = 0.02
SHIFT_BENCH = PROJECT / "tests/netlist/scan_shift_tb.sv"
# Bits that request a reset, loaded with ones, and synchronizer stages, loaded with zeros.
RESET_REQUEST_BITS = r"u_ring_interface\.control\[|\.fifo_(read|write)_clear\$|u_mbist\.busy\$"
SYNCHRONIZER_BITS = r"\.(first_stage|second_stage|sync_out|held_rst_n)\$"

# NETLIST
TOKEN = re.compile(r"\\(?P<escaped>\S+)|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)"
                   r"|(?P<name>[A-Za-z_][\w$]*)|(?P<number>\d+)|(?P<symbol>[()\[\]{}.,;:=#])|(?P<other>\S)")


class Netlist:
    def __init__(self, path, top, masters):
        self.top = top
        self.masters = masters
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        self.read(path)

    def tokens(self, text):
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
        for found in TOKEN.finditer(text):
            kind = found.lastgroup
            if kind == "other":
                fail(f"unparsed text {found[0]!r} near {text[max(0, found.start() - 60):found.start()]!r}")
            yield kind, found[kind]

    def read(self, path):
        tokens = list(self.tokens(Path(path).read_text(errors="replace")))
        position = 0
        in_top = False
        found_top = False
        while position < len(tokens):
            end = position
            while end < len(tokens) and tokens[end] != ("symbol", ";") and tokens[end][1] != "endmodule":
                end += 1
            statement = tokens[position:end]
            position = end + 1
            if not statement:
                continue
            keyword = statement[0][1]
            if keyword == "module":
                in_top = statement[1][1] == self.top
                found_top |= in_top
                self.declare(statement[2:], "port")
            elif not in_top or keyword in ("endmodule", "supply0", "supply1"):
                continue
            elif keyword in ("input", "output", "inout", "wire"):
                self.declare(statement[1:], keyword)
            elif keyword == "assign":
                equal = statement.index(("symbol", "="))
                self.add_cell(f"assign {len(self.cells)}", "assign",
                              {"X": self.terms(statement[1:equal]), "A": self.terms(statement[equal + 1:])})
            elif statement[0][0] in ("name", "escaped"):
                self.instance(statement)
            else:
                fail(f"unparsed statement starting {keyword!r}")
        if not found_top:
            fail(f"module {self.top} not found in {path}")

    def declare(self, words, kind):
        msb = lsb = None
        values = [value for _, value in words]
        if len(values) >= 5 and values[0] == "[":
            msb, lsb = int(values[1]), int(values[3])
            words = words[5:]
        for word_kind, value in words:
            if word_kind in ("name", "escaped") and msb is not None:
                self.widths[value] = (msb, lsb)
            if word_kind in ("name", "escaped") and kind in ("input", "output", "inout"):
                self.ports[value] = kind

    def terms(self, words):
        values = list(words)
        result = []
        index = 0
        while index < len(values):
            kind, value = values[index]
            if value in ("{", "}", ","):
                index += 1
            elif kind == "constant":
                result.append(value)
                index += 1
            elif kind in ("name", "escaped"):
                following = [v for _, v in values[index + 1:index + 6]]
                if following[:1] == ["["] and following[2:3] == ["]"]:
                    result.append(f"{value}[{following[1]}]")
                    index += 4
                elif following[:1] == ["["] and following[2:3] == [":"]:
                    msb, lsb = int(following[1]), int(following[3])
                    step = -1 if msb >= lsb else 1
                    result += [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                    index += 6
                elif value in self.widths:
                    msb, lsb = self.widths[value]
                    step = -1 if msb >= lsb else 1
                    result += [f"{value}[{bit}]" for bit in range(msb, lsb + step, step)]
                    index += 1
                else:
                    result.append(value)
                    index += 1
            else:
                fail(f"unparsed connection {' '.join(v for _, v in values)}")
        return result

    def instance(self, statement):
        cell, name = statement[0][1], statement[1][1]
        if statement[1] == ("symbol", "#"):
            fail(f"parameterized instance of {cell} in the netlist")
        pins = {}
        index = 3
        while index < len(statement) - 1:
            if statement[index] == ("symbol", "."):
                pin = statement[index + 1][1]
                depth = 0
                start = index + 3
                end = start
                while depth > 0 or statement[end] != ("symbol", ")"):
                    depth += {"(": 1, ")": -1}.get(statement[end][1], 0)
                    end += 1
                pins[pin] = self.terms(statement[start:end])
                index = end + 1
            elif statement[index][1] == ",":
                index += 1
            else:
                fail(f"instance {name} of {cell}: positional connections are not read")
        self.add_cell(name, cell, pins)

    def add_cell(self, name, cell, pins):
        self.cells[name] = cell
        self.pins[name] = pins
        master = self.masters.get(cell)
        outputs = {"X"} if cell == "assign" else (master.outputs() if master else set())
        if master is None and cell != "assign":
            fail(f"cell {cell} of {name} has no view")
        for pin, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                if pin in outputs or (pin == "pad" and cell.startswith("sg13g2_IOPadOut")):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def pad(self, port):
        for name, pin in self.loads.get(port, []) + ([self.drivers[port]] if port in self.drivers else []):
            if pin == "pad":
                return name
        fail(f"no pad on port {port}")


# SCAN PATHS
def is_scan_flop(netlist, instance):
    pins = netlist.masters[netlist.cells[instance]].directions if netlist.cells[instance] != "assign" else {}
    return "SCD" in pins and "SCE" in pins


def high_in_test_mode(netlist):
    """Nets that carry test_mode, through buffers and through inverter pairs that repair inserts."""
    root = netlist.net(netlist.pad("test_mode"), "p2c")
    seen = {(root, 0)}
    frontier = [(root, 0)]
    while frontier:
        net, inverted = frontier.pop()
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if re.match(r"sg13g2_(buf|dlygate)", cell) or cell == "assign":
                output = (netlist.net(instance, "X"), inverted)
            elif re.match(r"sg13g2_inv_", cell) and pin == "A":
                output = (netlist.net(instance, "Y"), 1 - inverted)
            else:
                continue
            if output[0] and output not in seen:
                seen.add(output)
                frontier.append(output)
    return {net for net, inverted in seen if not inverted}


def passes(netlist, instance, pin, test_high):
    """Output net and inversion of a cell that passes a scan bit from the given pin in shift."""
    cell = netlist.cells[instance]
    if cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell):
        return (netlist.net(instance, "X"), 0) if pin == "A" else None
    if re.match(r"sg13g2_inv_", cell):
        return (netlist.net(instance, "Y"), 1) if pin == "A" else None
    if re.match(r"sg13g2_and2_", cell) and pin in ("A", "B"):
        other = netlist.net(instance, "B" if pin == "A" else "A")
        return (netlist.net(instance, "X"), 0) if other in test_high else None
    if re.match(r"sg13g2_mux2_", cell) and pin == "A1":
        return (netlist.net(instance, "X"), 0) if netlist.net(instance, "S") in test_high else None
    return None


def successors(netlist, net, parity, test_high, ends):
    found = []
    seen = set()
    stack = [(net, parity)]
    while stack:
        net, parity = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            cell = netlist.cells[instance]
            if pin == "SCD" and is_scan_flop(netlist, instance):
                found.append((instance, parity))
            elif pin == "c2p" and instance in ends:
                found.append((instance, parity))
            else:
                through = passes(netlist, instance, pin, test_high)
                if through:
                    stack.append((through[0], parity ^ through[1]))
    return found


def trace_chain(netlist, chain, test_high, ends):
    in_pad = netlist.pad(f"scan_in[{chain}]")
    out_pad = netlist.pad(f"scan_out[{chain}]")
    order = []
    links = []
    stage = in_pad
    outputs = [(netlist.net(in_pad, "p2c"), 0)]
    on_chain = set()
    while True:
        found = []
        for net, parity in outputs:
            found += successors(netlist, net, parity, test_high, ends)
        if len(found) != 1:
            names = ", ".join(name for name, _ in found[:4]) or "nothing"
            fail(f"chain {chain}: {stage} feeds {len(found)} scan inputs ({names})")
        stage, parity = found[0]
        links.append(parity)
        if stage == out_pad:
            return order, links
        if stage in on_chain or netlist.cells[stage].startswith("sg13g2_IOPad"):
            fail(f"chain {chain} runs into {stage} again or ends on the wrong pad")
        on_chain.add(stage)
        order.append(stage)
        outputs = [(netlist.net(stage, "Q"), 0)] if "Q" in netlist.pins[stage] else []
        outputs += [(netlist.net(stage, "Q_N"), 1)] if "Q_N" in netlist.pins[stage] else []


def source(netlist, net):
    """The net, inversion and driving cell at the root of a pin's buffer tree."""
    parity = 0
    for _ in range(1000):
        if net is None:
            return net, parity, "unconnected", None
        if "'" in net:
            return net, parity, "constant", None
        driver = netlist.drivers.get(net)
        if driver is None:
            return net, parity, "port" if net in netlist.ports else "undriven", None
        instance, _ = driver
        cell = netlist.cells[instance]
        if cell == "assign" or re.match(r"sg13g2_(buf|dlygate)", cell):
            net = netlist.net(instance, "A")
        elif re.match(r"sg13g2_inv_", cell):
            net = netlist.net(instance, "A")
            parity ^= 1
        else:
            return net, parity, cell, instance
    fail(f"net {net} loops through buffers")


# STIMULUS
def chain_streams(chains, cycles, longest, seed):
    draw = random.Random(seed)
    rows = [[0, 0, 0] for _ in range(cycles)]
    checked = []
    for chain, (order, links) in enumerate(chains):
        length = len(order)
        into = []
        parity = 0
        for link in links[:-1]:
            parity ^= link
            into.append(parity)
        through = parity ^ links[-1]
        ones = [re.search(RESET_REQUEST_BITS, name) is not None for name in order]
        zeros = [re.search(SYNCHRONIZER_BITS, name) is not None for name in order]

        # Loads: random bits, reset requests set with synchronizers cleared and
        # random bits elsewhere, ones but in synchronizers, zeros but in reset
        # requests, and bit pairs alternating along the chain.
        loads = [
            [draw.getrandbits(1) for _ in order],
            [1 if one else 0 if zero else draw.getrandbits(1) for one, zero in zip(ones, zeros)],
            [0 if zero else 1 for zero in zeros],
            [1 if one else 0 for one in ones],
            [(position >> 1) & 1 for position in range(length)],
        ]
        # Every load of every chain completes at the same cycle, so the reset
        # request bits and synchronizers of all chains hold their values at once.
        stream = []
        for values in loads:
            stream += [draw.getrandbits(1) for _ in range(longest - length)]
            stream += [values[position] ^ into[position] for position in reversed(range(length))]
        stream += [draw.getrandbits(1) for _ in range(cycles - len(stream))]
        for cycle in range(cycles):
            rows[cycle][2] |= stream[cycle] << chain
            if cycle + 1 - length >= 0:
                rows[cycle][0] |= 1 << chain
                rows[cycle][1] |= (stream[cycle + 1 - length] ^ through) << chain
        checked.append(cycles - length + 1)
    return rows, checked


def write_setup(folder, rows, roots):
    stimulus = folder / "scan_stimulus.hex"
    stimulus.write_text("".join(f"{valid:x}{expected:x}{applied:x}\n" for valid, expected, applied in rows))
    lines = [
        "// Generated by scripts/check_scan_shift.py; do not edit",
        f"localparam int CYCLES = {len(rows)};",
        f'localparam string STIMULUS = "{stimulus.resolve()}";',
        f"localparam int RESET_PROBES = {len(roots)};",
        "wire [RESET_PROBES-1:0] reset_level;",
    ]
    inactive = ""
    names = []
    for index, (net, parity, label) in enumerate(roots):
        lines.append(f"assign reset_level[{index}] = dut.{escaped(net)};")
        inactive = ("0" if parity else "1") + inactive
        names.append(f'    {index}: return "{label}";')
    lines.append(f"localparam logic [RESET_PROBES-1:0] RESET_INACTIVE = {len(roots)}'b{inactive};")
    lines += ["function automatic string reset_name(int index);", "  case (index)"] + names
    lines += ['    default: return "?";', "  endcase", "endfunction"]
    (folder / "scan_setup.svh").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a netlist.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--top", default="lapwing")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()

    netlist_path = require(arguments.netlist, "netlist")
    folder = Path(arguments.out) / netlist_path.stem
    folder.mkdir(parents=True, exist_ok=True)
    netlist = Netlist(netlist_path, arguments.top, read_lef())
    test_high = high_in_test_mode(netlist)

    # CHAINS
    ends = {netlist.pad(f"scan_out[{chain}]") for chain in range(CHAINS)}
    chains = [trace_chain(netlist, chain, test_high, ends) for chain in range(CHAINS)]
    lengths = [len(order) for order, _ in chains]
    for chain, (order, links) in enumerate(chains):
        print(f"chain {chain}: {len(order)} flops, {sum(links)} inverting links, "
              f"first {order[0] if order else '-'}, last {order[-1] if order else '-'}")
    if min(lengths) == 0:
        fail("a chain holds no flop")
    # Spare flops have their scan enable tied off and stay off the chains.
    scan_flops = set()
    spares = 0
    for name in netlist.cells:
        if netlist.cells[name] != "assign" and is_scan_flop(netlist, name):
            kind = source(netlist, netlist.net(name, "SCE"))[2]
            if kind in ("constant", "sg13g2_tielo", "sg13g2_tiehi"):
                spares += 1
            else:
                scan_flops.add(name)
    on_chains = {name for order, _ in chains for name in order}
    plain = sorted(name for name, cell in netlist.cells.items() if re.match(r"sg13g2_df", cell))
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"chain lengths {lengths}, spread {100 * spread:.2f}% (limit {100 * BALANCE:.0f}%)")
    print(f"scan flops on chains {len(on_chains)} of {len(scan_flops)}, spare scan flops {spares}, "
          f"flops without scan {len(plain)}")

    all_names = [name for order, _ in chains for name in order]
    requests = [name for name in all_names if re.search(RESET_REQUEST_BITS, name)]
    stages = [name for name in all_names if re.search(SYNCHRONIZER_BITS, name)]
    print(f"reset request bits loaded with ones: {len(requests)} ({', '.join(requests)})")
    print(f"synchronizer stages loaded with zeros: {len(stages)}")
    if not requests or not stages:
        fail("no reset request bit or no synchronizer stage found on the chains")

    # RESETS
    roots = {}
    for name in sorted(on_chains):
        roots.setdefault(source(netlist, netlist.net(name, "RESET_B")), []).append(name)
    monitored = []
    for (net, parity, kind, driver), flops in sorted(roots.items(), key=lambda item: -len(item[1])):
        print(f"reset pins of {len(flops)} flops from {driver or net} ({kind}{', inverted' if parity else ''})")
        if kind in ("constant", "sg13g2_tiehi", "sg13g2_tielo"):
            level = int(net[-1]) if kind == "constant" else int(kind == "sg13g2_tiehi")
            if level ^ parity != 1:
                fail(f"{len(flops)} flops, such as {flops[0]}, have their reset tied active")
        elif kind in ("unconnected", "undriven"):
            fail(f"{len(flops)} flops, such as {flops[0]}, have an {kind} reset pin")
        else:
            monitored.append((net, parity, driver or net))

    # SIMULATION
    longest = max(lengths)
    cycles = 6 * longest
    rows, checked = chain_streams(chains, cycles, longest, arguments.seed)
    write_setup(folder, rows, monitored)
    log = simulate(folder, "scan_shift", "scan_shift_tb", [SHIFT_BENCH, netlist_path] + model_files(),
                   include_dirs=[folder], seed=arguments.seed, timeout=arguments.timeout,
                   defines=chip_define(arguments.top))
    for line in log.splitlines():
        if line.startswith(("MISMATCH", "RESET FIRED")):
            print(line)
    done = re.search(r"^SCAN SHIFT DONE cycles (\d+) compared (\d+) mismatches (\d+) resets (\d+)", log, re.M)
    if not done:
        fail("the shift bench did not finish (no SCAN SHIFT DONE line)")
    shifted, compared, mismatches, fired = (int(value) for value in done.groups())
    print(f"shifted {shifted} cycles at 20 MHz, compared {compared} bits at the scan outputs "
          f"({', '.join(str(count) for count in checked)} a chain), {mismatches} mismatches, {fired} resets fired")

    failures = []
    if shifted != cycles or compared != sum(checked):
        failures.append(f"{shifted} of {cycles} cycles shifted and {compared} of {sum(checked)} bits compared")
    if mismatches:
        failures.append(f"{mismatches} bits arrived wrong or late")
    if fired:
        failures.append(f"{fired} resets fired during shift")
    if spread > BALANCE:
        failures.append(f"chains differ by {100 * spread:.2f}%")
    if on_chains != scan_flops:
        failures.append(f"{len(scan_flops - on_chains)} scan flops on no chain")
    if plain:
        failures.append(f"{len(plain)} flops without scan, such as {plain[0]}")
    if failures:
        fail("; ".join(failures))
    print(f"PASS scan shift through {CHAINS} chains of {netlist_path}")
    return 0


if __name__ == "__main__":
    run_main(main)
