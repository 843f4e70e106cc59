#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_flush.py : trace and flush every scan chain of a netlist
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

SCAN_CHAINS      = 10
DOMAINS          = {"clk": 0, "axi_clk": 1}
TIME_LIMIT_S     = 600
ROOT             = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH            = os.path.join(ROOT, "tests", "scan_flush_tb.sv")
BENCH_TOP        = "scan_flush_tb"

SCAN_FLOP        = re.compile(r"^sg13g2_s(e)?df\w+$")
PLAIN_FLOP       = re.compile(r"^sg13g2_(df|dl[hl])\w+$")
BUFFER           = re.compile(r"^sg13g2_(buf|dlygate)\w+$")
INVERTER         = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_GATE       = re.compile(r"^sg13g2_slgcp_\d+$")

STATEMENT_START  = re.compile(r"^(module|endmodule|input|output|inout|wire|assign)\b")
INSTANCE         = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*)\)$", re.S)
CONNECTION       = re.compile(r"\.([A-Za-z_]\w*)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
ASSIGN           = re.compile(r"^assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*$")
PORT             = re.compile(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_]\w*)\s*$")

REPORT_HEADER    = re.compile(r"^chain\s+domain\s+length\s+scan_in\s+scan_out\s+last$")
REPORT_CHAIN     = re.compile(r"^(\d+)\s+(\S+)\s+(\d+)\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\S+)$")
REPORT_STAGE     = re.compile(r"^first_stage\s+(\S+)$")

BENCH_CHAIN      = re.compile(r"^chain (\d+) length (\d+) domain (\d+) shifted (\d+) errors (\d+) unknown (\d+) "
                              r"first_error (-?\d+)$")
BENCH_VERDICT    = re.compile(r"^SCAN FLUSH (PASS|FAIL.*|ERROR.*)$")
BENCH_CHAINS     = re.compile(r"^(\s*localparam int\s+SCAN_CHAINS\s*=\s*)(\d+)(;)", re.M)
BENCH_DUT        = re.compile(r"^(\s*)([A-Za-z_]\w*)( dut \(\.\*\);)", re.M)


class CheckError(Exception):
    pass


# ============================================================================
# Netlist reader
# ============================================================================

def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def statements(path):
    """Yield the statements of a flat netlist, comments removed, each as one string."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Escaped names end at white space and may hold a semicolon, so split by hand.
    start = 0
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if character == "\\":
            while position < length and not text[position].isspace():
                position += 1
            continue
        if character == ";":
            yield " ".join(text[start:position].split())
            start = position + 1
        position += 1
    tail = " ".join(text[start:].split())
    if tail:
        yield tail


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.aliases = {}
        self.read()

    def read(self):
        for number, statement in enumerate(statements(self.path), start=1):
            if not statement:
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                if not statement:
                    continue
            match = STATEMENT_START.match(statement)
            if match and match.group(1) == "module":
                if self.module is not None:
                    raise CheckError(f"{self.path}: a second module, the netlist must be flat")
                self.module = statement.split()[1].split("(")[0]
                continue
            if match and match.group(1) in ("input", "output", "inout"):
                self.read_port(statement)
                continue
            if match and match.group(1) == "wire":
                continue
            if match and match.group(1) == "assign":
                assign = ASSIGN.match(statement)
                if not assign:
                    raise CheckError(f"{self.path}: assign statement {number} does not parse: {statement[:120]!r}")
                self.aliases[net_name(assign.group(1))] = net_name(assign.group(2))
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise CheckError(f"{self.path}: statement {number} does not parse: {statement[:120]!r}")
            self.read_instance(instance, statement)
        if self.module is None:
            raise CheckError(f"{self.path}: no module")

    def read_port(self, statement):
        match = PORT.match(statement)
        if not match:
            raise CheckError(f"{self.path}: port declaration does not parse: {statement[:120]!r}")
        direction, high, low, name = match.groups()
        name = net_name(name)
        if high is None:
            self.ports[name] = direction
            return
        step = 1 if int(low) <= int(high) else -1
        for bit in range(int(low), int(high) + step, step):
            self.ports[f"{name}[{bit}]"] = direction

    def read_instance(self, match, statement):
        cell, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        consumed = 0
        for connection in CONNECTION.finditer(body):
            consumed += len(connection.group(0))
            pin, expression = connection.group(1), connection.group(2)
            if expression is None:
                pins[pin] = []
            elif expression.startswith("{"):
                pins[pin] = [net_name(part) for part in expression[1:-1].split(",")]
            else:
                pins[pin] = [net_name(expression)]
        leftover = re.sub(r"[\s,]", "", CONNECTION.sub("", body))
        if leftover:
            raise CheckError(f"{self.path}: connections of {name} do not parse: {leftover[:80]!r}")
        if name in self.cells:
            raise CheckError(f"{self.path}: instance {name} appears twice")
        self.cells[name] = (cell, pins)

    def index(self, output_pins):
        """Fill loads and drivers. output_pins(cell) gives the output pin names of a cell type."""
        for name, (cell, pins) in self.cells.items():
            outputs = output_pins(cell)
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        for target, source in self.aliases.items():
            self.loads.setdefault(source, []).append((None, target))
            self.drivers[target] = (None, source)


def standard_outputs(cell):
    if cell.startswith("RM_IHPSG13"):
        return ("A_DOUT", "B_DOUT")
    return ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")


# ============================================================================
# Chain report
# ============================================================================

def scan_ports(netlist):
    """The chain count that the netlist's scan_in ports give."""
    bits = sorted(int(name[8:-1]) for name, direction in netlist.ports.items()
                  if re.match(r"^scan_in\[\d+\]$", name) and direction == "input")
    if not bits or bits != list(range(len(bits))):
        raise CheckError(f"{netlist.path}: scan_in ports {bits} are not 0 to N-1")
    return len(bits)


def read_report(path):
    try:
        with open(path) as handle:
            lines = [line.rstrip("\n") for line in handle]
    except OSError as error:
        raise CheckError(f"chain report: {error}")
    if not lines or not REPORT_HEADER.match(lines[0].strip()):
        raise CheckError(f"{path}: line 1 is not the chain table header")
    chains = {}
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip() or REPORT_STAGE.match(line.strip()):
            continue
        match = REPORT_CHAIN.match(line.strip())
        if not match:
            raise CheckError(f"{path}: line {number} does not parse: {line!r}")
        chain = int(match.group(1))
        if chain in chains:
            raise CheckError(f"{path}: chain {chain} listed twice")
        if match.group(2) not in DOMAINS:
            raise CheckError(f"{path}: line {number} names an unknown clock {match.group(2)}")
        chains[chain] = {"domain": match.group(2), "length": int(match.group(3)), "scan_in": match.group(4),
                         "scan_out": match.group(5), "last": match.group(6)}
    return chains


def check_report(path, chains, count):
    if sorted(chains) != list(range(count)):
        raise CheckError(f"{path}: chains {sorted(chains)} listed, {count} expected")


# ============================================================================
# Chain trace
# ============================================================================

def clock_root(netlist, net):
    """Follow a clock net back through buffers, inverters and gates to a port."""
    seen = set()
    while net not in netlist.ports:
        if net in seen or net not in netlist.drivers:
            return None
        seen.add(net)
        name, pin = netlist.drivers[net]
        if name is None:
            net = pin
            continue
        cell, pins = netlist.cells[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"][0]
        elif CLOCK_GATE.match(cell):
            net = pins["CLK"][0]
        else:
            return None
    return net


def scan_successors(netlist, net):
    """Scan inputs and ports reached from a net through buffers and inverters, with their inversion."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out[") and netlist.ports.get(current) == "output":
            found.append(("port", current, inverted))
        for name, pin in netlist.loads.get(current, []):
            if name is None:
                stack.append((pin, inverted))
                continue
            cell, pins = netlist.cells[name]
            if SCAN_FLOP.match(cell) and pin == "SCD":
                found.append(("flop", name, inverted))
            elif BUFFER.match(cell) and pin == "A":
                stack.append((pins["X"][0], inverted))
            elif INVERTER.match(cell) and pin == "A":
                stack.append((pins["Y"][0], inverted ^ 1))
    return found


def trace_chain(netlist, chain):
    """Return (flops, inversion, output port) or raise with the place where the chain breaks."""
    flops = []
    inversion = 0
    net = f"scan_in[{chain}]"
    if net not in netlist.ports:
        raise CheckError(f"chain {chain}: no port {net}")
    while True:
        successors = scan_successors(netlist, net)
        where = flops[-1] if flops else net
        if len(successors) != 1:
            names = ", ".join(name for _, name, _ in successors[:4]) or "nothing"
            raise CheckError(f"chain {chain}: after {len(flops)} flops, {where} reaches {names}")
        kind, name, inverted = successors[0]
        inversion ^= inverted
        if kind == "port":
            return flops, inversion, name
        if name in flops:
            raise CheckError(f"chain {chain}: loops back to {name}")
        flops.append(name)
        net = netlist.cells[name][1]["Q"][0]


def check_trace(netlist, report, results):
    failures = []
    scan_flops = {name for name, (cell, _) in netlist.cells.items() if SCAN_FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, _) in netlist.cells.items() if PLAIN_FLOP.match(cell))
    chained = {}
    for chain in range(len(results)):
        expected = report[chain]
        result = results[chain]
        try:
            flops, inversion, port = trace_chain(netlist, chain)
        except CheckError as error:
            failures.append(str(error))
            result["traced"] = "broken"
            continue
        result["traced"] = len(flops)
        result["invert"] = inversion
        for flop in flops:
            if flop in chained:
                failures.append(f"chain {chain}: {flop} is also on chain {chained[flop]}")
            chained[flop] = chain
        domains = {clock_root(netlist, netlist.cells[flop][1]["CLK"][0]) for flop in flops}
        if port != expected["scan_out"]:
            failures.append(f"chain {chain}: ends on {port}, the report gives {expected['scan_out']}")
        if len(flops) != expected["length"]:
            failures.append(f"chain {chain}: {len(flops)} flops traced, the report gives {expected['length']}")
        if flops and flops[-1] != expected["last"]:
            failures.append(f"chain {chain}: last flop {flops[-1]}, the report gives {expected['last']}")
        if domains != {expected["domain"]}:
            failures.append(f"chain {chain}: flops clocked from {sorted(map(str, domains))}, the report gives "
                            f"{expected['domain']}")
    outside = sorted(scan_flops - set(chained))
    if outside and all(result["traced"] != "broken" for result in results.values()):
        failures.append(f"{len(outside)} scan flops on no chain, first {outside[0]}")
    if plain_flops:
        failures.append(f"{len(plain_flops)} flops without scan, first {plain_flops[0]}")
    return failures


# ============================================================================
# Shift simulation
# ============================================================================

def bench_for(netlist, count, folder):
    """The bench, or a copy of it in the output folder set to the netlist's top module and chain count."""
    with open(BENCH) as handle:
        text = handle.read()
    chains = BENCH_CHAINS.findall(text)
    duts = BENCH_DUT.findall(text)
    if len(chains) != 1 or len(duts) != 1:
        raise CheckError(f"{BENCH}: no single SCAN_CHAINS parameter and dut instance to set")
    if int(chains[0][1]) == count and duts[0][1] == netlist.module:
        return BENCH

    # The bench names the release's top and chain count, so a derivative's netlist gets a copy set to its own.
    text = BENCH_CHAINS.sub(lambda match: f"{match.group(1)}{count}{match.group(3)}", text)
    text = BENCH_DUT.sub(lambda match: f"{match.group(1)}{netlist.module}{match.group(3)}", text)
    copy = os.path.join(folder, os.path.basename(BENCH))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def run_bench(args, report, results, folder, bench=BENCH):
    table = os.path.join(folder, "scan_flush_chains.txt")
    with open(table, "w") as handle:
        for chain in range(len(results)):
            handle.write(f"{report[chain]['length']} {DOMAINS[report[chain]['domain']]} "
                         f"{results[chain].get('invert', 0)}\n")

    command = shlex.split(args.simulator) + ["--top", BENCH_TOP] + args.models
    command += [os.path.abspath(args.netlist), bench, f"+chains={os.path.abspath(table)}"]
    log = os.path.join(folder, "scan_flush_sim.log")
    with open(log, "w") as handle:
        try:
            finished = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=folder,
                                      timeout=TIME_LIMIT_S)
        except FileNotFoundError as error:
            raise CheckError(f"simulator: {error}")
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation ran past {TIME_LIMIT_S} s, see {log}")

    failures = []
    verdict = None
    seen = set()
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            match = BENCH_CHAIN.match(line)
            if match:
                chain, length, _, shifted, errors, unknown, first = map(int, match.groups())
                seen.add(chain)
                results[chain].update(simulated=length, shifted=shifted, errors=errors, unknown=unknown)
                if errors:
                    failures.append(f"chain {chain}: {errors} of {shifted - length} bits wrong at scan_out[{chain}] "
                                    f"({unknown} unknown), first at shift {first}")
                continue
            match = BENCH_VERDICT.match(line)
            if match:
                verdict = match.group(1)
    if finished.returncode != 0:
        failures.append(f"simulator exit code {finished.returncode}, see {log}")
    if verdict is None:
        failures.append(f"the bench gave no verdict, see {log}")
    elif verdict.startswith("ERROR"):
        failures.append(f"bench: {verdict}")
    if seen != set(results):
        failures.append(f"the bench reported chains {sorted(seen)}, see {log}")
    if verdict == "PASS" and failures:
        failures.append("the bench passed while its chain lines did not")
    return failures


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain and flush it in simulation.")
    parser.add_argument("netlist")
    parser.add_argument("output", nargs="?", default="build/checks")
    parser.add_argument("--chains", help="chain report, by default reports/scan_chains.rpt beside the netlist")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATION_COMMAND"),
                        help="simulator command and options, before --top")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--scan-chains", type=int, help="chain count, by default the netlist's scan_in ports")
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.output, exist_ok=True)
    report_path = args.chains or os.path.join(os.path.dirname(args.netlist), "reports", "scan_chains.rpt")
    results = {chain: {} for chain in range(args.scan_chains or SCAN_CHAINS)}
    failures = []
    try:
        if not args.simulator:
            raise CheckError("no simulator command (--simulator or SIMULATION_COMMAND)")
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist {args.netlist}")
        for model in args.models + [BENCH]:
            if not os.path.isfile(model):
                raise CheckError(f"no model file {model}")
        report = read_report(report_path)
        netlist = Netlist(args.netlist)
        netlist.index(standard_outputs)
        ports = scan_ports(netlist)
        count = args.scan_chains or ports
        if ports != count:
            raise CheckError(f"{args.netlist}: {ports} scan_in ports, {count} chains expected")
        results = {chain: {} for chain in range(count)}
        check_report(report_path, report, count)
        bench = bench_for(netlist, count, os.path.abspath(args.output))
        failures += check_trace(netlist, report, results)
        failures += run_bench(args, report, results, os.path.abspath(args.output), bench)
    except CheckError as error:
        failures.append(f"cannot run: {error}")
        report = None

    # Summary
    lines = [f"scan_flush netlist {args.netlist}", f"scan_flush chains {report_path}"]
    lines.append(f"{'chain':<6} {'domain':<8} {'report':>7} {'traced':>7} {'invert':>6} {'shifted':>8} {'errors':>7}")
    for chain in range(len(results)):
        result = results[chain]
        domain = report[chain]["domain"] if report else "-"
        length = report[chain]["length"] if report else "-"
        lines.append(f"{chain:<6} {domain:<8} {length:>7} {result.get('traced', '-'):>7} "
                     f"{result.get('invert', '-'):>6} {result.get('shifted', '-'):>8} {result.get('errors', '-'):>7}")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"scan_flush {'FAIL' if failures else 'PASS'} in {time.time() - started:.1f} s")
    with open(os.path.join(args.output, "scan_flush.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
