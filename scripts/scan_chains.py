#!/usr/bin/env python3
# Scan chain check

import argparse
from copy import deepcopy
import glob
import os
import re
import shutil
import sys

CHAINS = 8
BALANCE = 0.10

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
LOCKUP = re.compile(r"__dlxtn_\d+$")
TIE = re.compile(r"__conb_\d+$")
SCAN_MUX = re.compile(r"^u_clkrst\.u_(\w+)_scan_mux\.u_out$")


class Netlist:
    """Instances with their pins, ports, and the driver and loads of every net."""

    def __init__(self):
        self.cells = {}      # instance -> cell
        self.pins = {}       # instance -> {pin: net}
        self.outputs = {}    # cell -> set of output pins
        self.cell_pins = {}  # cell -> set of all signal pins
        self.ports = {}      # port -> (direction, net)
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def index(self):
        self.driver = {}
        self.loads = {}
        for port, (direction, net) in self.ports.items():
            net = self.net(net)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads.setdefault(net, []).append(("port", port))
        for inst, pins in self.pins.items():
            outputs = self.outputs.get(self.cells[inst], set())
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.net(net)
                pins[pin] = net
                if pin in outputs:
                    self.driver[net] = (inst, pin)
                else:
                    self.loads.setdefault(net, []).append((inst, pin))
        for constant in ("1'b0", "1'b1"):
            self.driver[constant] = ("constant", constant)

    def has_pin(self, inst, pin):
        return pin in self.cell_pins.get(self.cells[inst], set())


def load_odb(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    netlist = Netlist()
    for inst in block.getInsts():
        cell = inst.getMaster().getName()
        name = inst.getName()
        netlist.cells[name] = cell
        if cell not in netlist.cell_pins:
            signal = [m for m in inst.getMaster().getMTerms() if m.getSigType() not in ("POWER", "GROUND")]
            netlist.cell_pins[cell] = {m.getName() for m in signal}
            netlist.outputs[cell] = {m.getName() for m in signal if m.getIoType() == "OUTPUT"}
        pins = {}
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            pins[iterm.getMTerm().getName()] = net.getName() if net else None
        netlist.pins[name] = pins
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or not bterm.getNet():
            continue
        direction = "input" if bterm.getIoType() == "INPUT" else "output"
        netlist.ports[bterm.getName()] = (direction, bterm.getNet().getName())
    return netlist


def read_lef_pins(paths, netlist):
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                cell = words[1]
                netlist.cell_pins.setdefault(cell, set())
                netlist.outputs.setdefault(cell, set())
            elif words[0] == "PIN" and cell:
                pin = words[1]
            elif words[0] == "DIRECTION" and cell and pin:
                if words[1] == "OUTPUT":
                    netlist.outputs[cell].add(pin)
            elif words[0] == "USE" and cell and pin and words[1] in ("POWER", "GROUND"):
                netlist.outputs[cell].discard(pin)
                pin = None
            elif words[0] == "END" and cell and pin and len(words) > 1 and words[1] == pin:
                netlist.cell_pins[cell].add(pin)
                pin = None


TOKEN = re.compile(r"\\(\S+)\s|(//[^\n]*|/\*.*?\*/|`[^\n]*)|([A-Za-z_][\w$]*)|(\d+'[bhd][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, comment, word, constant, number, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def load_verilog(path, lef_paths):
    netlist = Netlist()
    read_lef_pins(lef_paths, netlist)
    statement = []
    for kind, value in tokens(open(path).read()):
        if not (kind == "sym" and value == ";"):
            statement.append((kind, value))
            continue
        parse_statement(statement, netlist)
        statement = []
    missing = sorted({cell for cell in netlist.cells.values() if cell not in netlist.cell_pins})
    if missing:
        raise SystemExit(f"scan_chains: FAIL: no LEF for cells {missing[:5]}")
    return netlist


def expression(items):
    """A connection's nets, most significant first: names, bits of a bus, constants or a concatenation."""
    if not items:
        return [None]
    if items[0] == ("sym", "{") and items[-1] == ("sym", "}"):
        nets = []
        part = []
        for item in items[1:-1] + [("sym", ",")]:
            if item == ("sym", ","):
                nets += expression(part)
                part = []
            else:
                part.append(item)
        return nets
    if items[0][0] == "const":
        size, _, value = items[0][1].partition("'")
        bits = bin(int(value[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[value[0]]))[2:]
        return ["1'b" + bit for bit in bits.zfill(int(size))[-int(size):]]
    name = items[0][1]
    if len(items) == 4 and items[1] == ("sym", "[") and items[3] == ("sym", "]"):
        return [f"{name}[{items[2][1]}]"]
    if len(items) == 1:
        return [name]
    raise ValueError(f"cannot read connection {' '.join(v for _, v in items)}")


def parse_statement(statement, netlist):
    if not statement:
        return
    # Drop an endmodule, which has no semicolon of its own
    while statement and statement[0] == ("name", "endmodule"):
        statement = statement[1:]
    if not statement or statement[0] == ("name", "module"):
        return
    head = statement[0][1]
    if head in ("input", "output", "inout", "wire"):
        items = statement[1:]
        width = None
        if items and items[0] == ("sym", "["):
            width = (int(items[1][1]), int(items[3][1]))
            items = items[5:]
        for kind, name in items:
            if kind != "name":
                continue
            if head == "wire":
                continue
            direction = "input" if head == "input" else "output"
            if width is None:
                netlist.ports[name] = (direction, name)
            else:
                low, high = sorted(width)
                for bit in range(low, high + 1):
                    netlist.ports[f"{name}[{bit}]"] = (direction, f"{name}[{bit}]")
        return
    if head == "assign":
        equal = statement.index(("sym", "="))
        left = expression(statement[1:equal])
        right = expression(statement[equal + 1:])
        for target, source in zip(left, right):
            if target != source:
                netlist.aliases[target] = source
        return
    if statement[0][0] != "name":
        return
    cell, inst = statement[0][1], statement[1][1]
    pins = {}
    position = 3
    while position < len(statement):
        if statement[position] == ("sym", "."):
            pin = statement[position + 1][1]
            depth = 0
            start = position + 3
            end = start
            while True:
                symbol = statement[end]
                if symbol == ("sym", "("):
                    depth += 1
                elif symbol == ("sym", ")"):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            nets = expression(statement[start:end])
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
            position = end + 1
        else:
            position += 1
    netlist.cells[inst] = cell
    netlist.pins[inst] = pins


def source_of(netlist, net, through_gates=False):
    """Follow a net back through buffers, inverters and, for clocks, clock gates. Returns the driver
    (instance or port kind, name, pin) and the number of inversions on the way."""
    inversions = 0
    seen = set()
    while True:
        if net is None:
            return ("open", None, None), inversions
        if net in seen:
            return ("loop", net, None), inversions
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("open", net, None), inversions
        inst, pin = driver
        if inst in ("port", "constant"):
            return (inst, pin, None), inversions
        cell = netlist.cells[inst]
        if BUFFER.search(cell):
            net = netlist.pins[inst].get("A")
        elif INVERTER.search(cell):
            net = netlist.pins[inst].get("A")
            inversions += 1
        elif through_gates and CLOCK_GATE.search(cell):
            net = netlist.pins[inst].get("CLK")
        else:
            return ("cell", inst, pin), inversions


def clock_tree(netlist, inst, pin, cache):
    # Falling-edge flops (dfrtn, sdfrtn) clock on CLK_N
    if pin == "CLK" and "CLK" not in netlist.pins[inst]:
        pin = "CLK_N"
    net = netlist.pins[inst].get(pin)
    if net not in cache:
        (kind, name, _), _ = source_of(netlist, net, through_gates=True)
        if kind == "port":
            cache[net] = "port:" + name
        elif kind == "cell" and SCAN_MUX.match(name):
            cache[net] = SCAN_MUX.match(name).group(1)
        else:
            cache[net] = f"unknown:{kind}:{name}"
    return cache[net]


def first_stage(name):
    return "stage1" in name


def check(netlist):
    """Trace every chain back from scan_out and return (chains, failures)."""
    failures = []
    trees = {}
    chains = []
    chained = {}
    scan_flops = [inst for inst in netlist.cells if netlist.has_pin(inst, "SCD")]

    for chain in range(CHAINS):
        out_port = f"scan_out[{chain}]"
        in_port = f"scan_in[{chain}]"
        if out_port not in netlist.ports or in_port not in netlist.ports:
            failures.append(f"chain {chain}: port {out_port} or {in_port} is missing")
            chains.append(None)
            continue
        elements = []
        parity = 0
        net = netlist.net(netlist.ports[out_port][1])
        complete = False
        while True:
            (kind, name, pin), inversions = source_of(netlist, net)
            parity += inversions
            if kind == "port" and name == in_port:
                complete = True
                break
            if kind != "cell":
                failures.append(f"chain {chain}: broken after {len(elements)} elements, "
                                f"reached {kind} {name or ''} instead of {in_port}".rstrip())
                break
            cell = netlist.cells[name]
            if netlist.has_pin(name, "SCD") and pin in ("Q", "Q_N"):
                if name in chained:
                    failures.append(f"chain {chain}: {name} is already in chain {chained[name]}")
                    break
                chained[name] = chain
                parity += pin == "Q_N"
                elements.append(("flop", name))
                net = netlist.pins[name].get("SCD")
            elif LOCKUP.search(cell) and pin == "Q":
                elements.append(("lockup", name))
                net = netlist.pins[name].get("D")
            else:
                failures.append(f"chain {chain}: broken after {len(elements)} elements, "
                                f"reached {name}/{pin} ({cell})")
                break
        elements.reverse()
        flops = [name for kind, name in elements if kind == "flop"]
        record = {"chain": chain, "elements": elements, "flops": flops, "complete": complete,
                  "parity": parity % 2, "lockups": 0, "trees": []}
        chains.append(record)
        if not complete:
            continue
        if parity % 2:
            failures.append(f"chain {chain}: inverts between scan_in and scan_out")

        # Lockups at every change of clock tree, clocked by the tree they leave
        previous = None
        pending_lockup = None
        for kind, name in elements:
            if kind == "lockup":
                if pending_lockup is not None or previous is None:
                    failures.append(f"chain {chain}: lockup {name} does not sit between two flops")
                pending_lockup = name
                continue
            tree = clock_tree(netlist, name, "CLK", trees)
            if not record["trees"] or record["trees"][-1] != tree:
                record["trees"].append(tree)
            if previous is not None:
                before = clock_tree(netlist, previous, "CLK", trees)
                if before != tree and pending_lockup is None:
                    failures.append(f"chain {chain}: no lockup between {previous} ({before} tree) "
                                    f"and {name} ({tree} tree)")
                if before == tree and pending_lockup is not None:
                    failures.append(f"chain {chain}: lockup {pending_lockup} between two flops "
                                    f"of the {tree} tree")
                if pending_lockup is not None:
                    record["lockups"] += 1
                    latch_tree = clock_tree(netlist, pending_lockup, "GATE_N", trees)
                    if latch_tree != before:
                        failures.append(f"chain {chain}: lockup {pending_lockup} runs on the {latch_tree} "
                                        f"tree, not on the {before} tree of {previous}")
                    if first_stage(previous):
                        failures.append(f"chain {chain}: synchronizer first stage {previous} feeds "
                                        f"lockup {pending_lockup}")
            previous = name
            pending_lockup = None
        if pending_lockup is not None:
            failures.append(f"chain {chain}: lockup {pending_lockup} ends the chain")
        for tree in record["trees"]:
            if tree not in ("core", "smp", "apb"):
                failures.append(f"chain {chain}: a flop is clocked from {tree}, not from a scan multiplexer")
        if flops and first_stage(flops[-1]):
            failures.append(f"chain {chain}: ends on synchronizer first stage {flops[-1]}")

    # Balance
    lengths = [len(record["flops"]) for record in chains if record]
    if len(lengths) == CHAINS and min(lengths) > 0:
        if max(lengths) > (1 + BALANCE) * min(lengths):
            failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than "
                            f"{BALANCE:.0%}")
    else:
        failures.append("some chain has no flops")

    # Every scan flop on a scan clock is chained; the others are held in their function
    unchained = []
    for inst in scan_flops:
        tree = clock_tree(netlist, inst, "CLK", trees)
        sce_source, _ = source_of(netlist, netlist.pins[inst].get("SCE"))
        if inst in chained:
            if sce_source[:2] != ("port", "scan_en"):
                failures.append(f"{inst}: SCE comes from {sce_source[0]} {sce_source[1]}, not from scan_en")
        elif tree.startswith("port:"):
            tied = sce_source[0] == "constant" and sce_source[1] == "1'b0"
            tied = tied or (sce_source[0] == "cell" and TIE.search(netlist.cells[sce_source[1]])
                            and sce_source[2] == "LO")
            if not tied:
                failures.append(f"{inst}: left off the chains but SCE is not tied low")
        else:
            unchained.append(inst)
    if unchained:
        failures.append(f"{len(unchained)} scan flops on scan trees are in no chain: {', '.join(unchained[:5])}")
    for inst, cell in netlist.cells.items():
        if CLOCK_GATE.search(cell) and netlist.has_pin(inst, "SCE"):
            sce_source, _ = source_of(netlist, netlist.pins[inst].get("SCE"))
            if sce_source[:2] != ("port", "scan_en"):
                failures.append(f"clock gate {inst}: SCE comes from {sce_source[0]} {sce_source[1]}, "
                                f"not from scan_en")
    return chains, failures


def report(chains, failures):
    print(f"{'chain':<6} {'length':>7} {'lockups':>8}  {'trees':<20} last flop")
    for record in chains:
        if not record:
            continue
        last = record["flops"][-1] if record["flops"] else "-"
        state = "" if record["complete"] else "  (broken)"
        print(f"{record['chain']:<6} {len(record['flops']):>7} {record['lockups']:>8}  "
            f"{'>'.join(record['trees']) or '-':<20} {last}{state}")
    print(f"lockups {sum(record['lockups'] for record in chains if record)}")
    for failure in failures[:40]:
        print("FAIL: " + failure)
    if len(failures) > 40:
        print(f"FAIL: ... and {len(failures) - 40} more")


def plant(netlist, chains, fault):
    """Return a description of a fault planted in the netlist, which is changed in place."""
    flops = chains[3]["flops"]
    with_lockups = [record for record in chains if record and record["lockups"]]
    if fault == "cut":
        victim = flops[len(flops) // 2]
        netlist.pins[victim]["SCD"] = "1'b0"
        return "chain 3: broken", f"SCD of {victim} tied low"
    if fault == "lockup":
        if not with_lockups:
            return None, "no lockup to remove"
        record = with_lockups[0]
        names = [name for _, name in record["elements"]]
        kinds = [kind for kind, _ in record["elements"]]
        at = kinds.index("lockup")
        latch, before, after = names[at], names[at - 1], names[at + 1]
        netlist.pins[after]["SCD"] = netlist.pins[before]["Q"]
        return f"chain {record['chain']}: no lockup between", f"{latch} bypassed"
    if fault == "first_stage":
        record = next(record for record in chains if record and any(map(first_stage, record["flops"])))
        stage = next(name for name in record["flops"] if first_stage(name))
        chain = record["chain"]
        netlist.ports[f"scan_out[{chain}]"] = ("output", netlist.pins[stage]["Q"])
        return f"chain {chain}: ends on synchronizer first stage", f"scan_out[{chain}] taken from {stage}"
    if fault == "balance":
        middle = chains[5]["flops"][len(chains[5]["flops"]) // 2]
        netlist.ports["scan_out[5]"] = ("output", netlist.pins[middle]["Q"])
        return "differ by more than", "scan_out[5] taken from the middle of chain 5"
    raise ValueError(fault)


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a stitched database or netlist")
    parser.add_argument("design", help="ulrx.odb after stitching, or a Verilog netlist")
    parser.add_argument("--lef", nargs="*", help="LEF files that give pin directions for a netlist")
    parser.add_argument("--selftest", action="store_true", help="also plant faults and require each to be caught")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        sys.exit(f"scan_chains: FAIL: {args.design} does not exist")
    print(f"scan_chains: reading {args.design}", flush=True)
    if args.design.endswith(".odb"):
        netlist = load_odb(args.design)
    else:
        lefs = args.lef
        if not lefs:
            platform = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/sky130hd")
            pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
            lefs = [f"{platform}/lef/sky130_fd_sc_hd_merged.lef"]
            lefs += sorted(glob.glob(f"{pdk}/sky130A/libs.ref/sky130_sram_macros/lef/*.lef"))
        for lef in lefs:
            if not os.path.exists(lef):
                sys.exit(f"scan_chains: FAIL: {lef} does not exist")
        try:
            netlist = load_verilog(args.design, lefs)
        except (ValueError, IndexError) as error:
            sys.exit(f"scan_chains: FAIL: cannot read {args.design}: {error}")
    netlist.index()
    print(f"scan_chains: {len(netlist.cells)} instances, tracing {CHAINS} chains", flush=True)

    chains, failures = check(netlist)
    report(chains, failures)
    if failures:
        print(f"scan_chains: FAIL ({len(failures)} findings)")
        sys.exit(1)

    if args.selftest:
        missed = []
        for fault in ("cut", "lockup", "first_stage", "balance"):
            copy = deepcopy(netlist)
            expected, description = plant(copy, chains, fault)
            copy.index()
            if expected is None:
                missed.append(f"{fault}: {description}")
                continue
            _, found = check(copy)
            hit = [line for line in found if expected in line]
            if hit:
                print(f"scan_chains: selftest {fault} ({description}) caught: {hit[0]}")
            else:
                print(f"scan_chains: selftest {fault} ({description}) NOT caught")
                missed.append(fault)
        if missed:
            print(f"scan_chains: FAIL, selftest missed {missed}")
            sys.exit(1)
        print("scan_chains: selftest caught every planted fault")
    print("scan_chains: PASS")


if __name__ == "__main__":
    if "--lef" not in sys.argv and any(arg.endswith(".odb") for arg in sys.argv[1:]):
        try:
            import odb  # noqa: F401
        except ImportError:
            openroad = shutil.which("openroad")
            if not openroad:
                sys.exit("scan_chains: FAIL: openroad is needed to read a database")
            os.execv(openroad, [openroad, "-python", "-exit", "-no_splash", os.path.abspath(__file__)]
                     + sys.argv[1:])
    main()
