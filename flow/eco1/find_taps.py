#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# find_taps.py : nets of the released netlist that the ECO piece reads
# ----------------------------------------------------------------------------

import argparse
import os
import random
import re
import subprocess
import sys

# ============================================================================
# Netlist and cell functions
# ============================================================================


def cell_functions(liberty):
    text = open(liberty).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    functions = {}
    for index, (position, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[position:end]
        outputs = {}
        pins = list(re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)', body))
        for number, pin in enumerate(pins):
            stop = pins[number + 1].start() if number + 1 < len(pins) else len(body)
            section = body[pin.end():stop]
            if not re.search(r'direction\s*:\s*"?output', section):
                continue
            function = re.search(r'function\s*:\s*"([^"]*)"', section)
            if function:
                outputs[pin.group(1)] = function.group(1)
        functions[name] = outputs
    return functions


def python_expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ")


def read_netlist(path):
    text = open(path).read()
    instances = {}
    for match in re.finditer(r'\n\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);', text, re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', body)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        sys.exit(f"find_taps: no cells read from {path}")
    return instances


# ============================================================================
# Random evaluation
# ============================================================================

# Every register output, macro output and input port takes random words. The combinational cells are then
# evaluated in topological order, one bit of each word a sample.
def evaluate(instances, functions, width, seed, fixed=None):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    values = {}
    gates = []
    driver = {}
    for name, (master, pins) in instances.items():
        outputs = functions.get(master, {})
        if master.startswith("RM_"):
            for pin, net in pins.items():
                if "DOUT" in pin:
                    values[net] = generator.getrandbits(width)
            continue
        if "Q" in outputs:
            values[pins["Q"]] = generator.getrandbits(width)
            continue
        for pin, function in outputs.items():
            net = pins.get(pin)
            if net is None or pin == "GCLK":
                continue
            if function in ("0", "1"):
                values[net] = 0 if function == "0" else mask
                continue
            inputs = {other: pins[other] for other in pins if other != pin}
            driver[net] = len(gates)
            gates.append((net, compile(python_expression(function), master, "eval"), inputs))

    values.update(fixed or {})

    order = []
    state = {}
    for first in range(len(gates)):
        stack = [(first, False)]
        while stack:
            index, done = stack.pop()
            if done:
                order.append(index)
                continue
            if index in state:
                continue
            state[index] = True
            stack.append((index, True))
            for net in gates[index][2].values():
                source = driver.get(net)
                if source is not None and source not in state:
                    stack.append((source, False))

    for index in order:
        net, code, inputs = gates[index]
        environment = {}
        for pin, source in inputs.items():
            if source not in values:
                values[source] = generator.getrandbits(width)
            environment[pin] = values[source]
        values[net] = eval(code, {}, environment) & mask
    return values


def register_named(instances, register):
    matches = [name for name, (master, pins) in instances.items() if name.startswith(register + "$") and "Q" in pins]
    if len(matches) != 1:
        sys.exit(f"find_taps: {len(matches)} registers named {register}")
    return matches[0]


def register_output(instances, register):
    return instances[register_named(instances, register)][1]["Q"]


# ============================================================================
# Adder bits of the sum
# ============================================================================

# total = accumulator + sum + carry + 2^7 at the frame's last channel, as channel_sum adds them.
def total_words(instances, values, width, lane):
    def number(register, low, high):
        words = [0] * width
        for bit in range(low, high + 1):
            value = values[register_output(instances, f"{register}[{bit}]")]
            for sample in range(width):
                if value >> sample & 1:
                    words[sample] |= 1 << bit
        return words

    accumulator = number(f"u_sum.accumulator_{lane}_s8", 0, 29)
    partial = number(f"u_rotator.r{lane}_sum_s7", 0, 29)
    carry = number(f"u_rotator.r{lane}_carry_s7", 1, 29)
    last = values[register_output(instances, "u_sum.last_s7")]
    totals = []
    for sample in range(width):
        bias = (last >> sample & 1) << 7
        totals.append((accumulator[sample] + partial[sample] + carry[sample] + bias) & ((1 << 30) - 1))
    return totals


def bit_word(numbers, bit):
    word = 0
    for sample, number in enumerate(numbers):
        if number >> bit & 1:
            word |= 1 << sample
    return word


# Samples aimed at the corners of the sum: totals at and around the clamp bounds, and carries that run from the
# rounding bias at bit 7 up to the top (bits 22 to 7 all ones or all zeros), which random words almost never give.
# Without them a net of the sum before the bias passes for the sum itself. The accumulator is set so that the
# sum comes out at the chosen total.
def corner_registers(instances, width, seed):
    generator = random.Random(seed)
    mask = (1 << 30) - 1
    last = generator.getrandbits(width)
    fixed = {register_output(instances, "u_sum.last_s7"): last}

    def set_number(register, low, high, numbers):
        for bit in range(low, high + 1):
            word = 0
            for sample, number in enumerate(numbers):
                if number >> bit & 1:
                    word |= 1 << sample
            fixed[register_output(instances, f"{register}[{bit}]")] = word

    for lane in "iq":
        totals, partials, carries, accumulators = [], [], [], []
        for sample in range(width):
            top = generator.choice((0, 127, 1, 126, 63, 64, generator.getrandbits(7)))
            middle = generator.choice(((1 << 16) - 1, 0, generator.getrandbits(16)))
            total = (top << 23) | (middle << 7) | generator.getrandbits(7)
            partial = generator.getrandbits(30)
            carry = generator.getrandbits(29) << 1
            bias = (last >> sample & 1) << 7
            totals.append(total)
            partials.append(partial)
            carries.append(carry)
            accumulators.append((total - partial - carry - bias) & mask)
        set_number(f"u_sum.accumulator_{lane}_s8", 0, 29, accumulators)
        set_number(f"u_rotator.r{lane}_sum_s7", 0, 29, partials)
        set_number(f"u_rotator.r{lane}_carry_s7", 1, 29, carries)
    return fixed


def find_adder_bits(instances, functions, width, seeds):
    candidates = None
    for seed in seeds:
        fixed = corner_registers(instances, width, seed) if seed % 2 == 0 else None
        values = evaluate(instances, functions, width, seed, fixed)
        mask = (1 << width) - 1
        by_value = {}
        for net, value in values.items():
            by_value.setdefault(value, []).append(net)
        found = {}
        for lane in "iq":
            totals = total_words(instances, values, width, lane)
            for bit in range(23, 30):
                word = bit_word(totals, bit)
                true = {(net, 0) for net in by_value.get(word, [])}
                inverted = {(net, 1) for net in by_value.get(~word & mask, [])}
                found[(lane, bit)] = true | inverted
        if candidates is None:
            candidates = found
        else:
            candidates = {key: candidates[key] & found[key] for key in candidates}
    return candidates


# ============================================================================
# Proof of the chosen nets
# ============================================================================

# Random samples only suggest a net. Each choice is then proved, by the SAT solver of Yosys, equal to its bit of the
# sum as a function of the registers that feed it.
def identifier(name):
    return "n_" + re.sub(r"[^A-Za-z0-9_]", "_", name)


def cone_module(instances, functions, nets, name):
    driver = {}
    for instance, (master, pins) in instances.items():
        for pin in functions.get(master, {}):
            if pin in pins:
                driver[pins[pin]] = (master, pins, pin)
    seen = set()
    stack = list(nets)
    registers = {}
    assigns = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in driver:
            sys.exit(f"find_taps: net {net} has no driver that the proof can read")
        master, pins, pin = driver[net]
        function = functions[master][pin]
        if pin == "Q":
            instance = [key for key, (cell, connections) in instances.items() if connections is pins][0]
            registers[instance.split("$")[0]] = net
            continue
        if function in ("0", "1"):
            assigns.append(f"  assign {identifier(net)} = 1'b{function};")
            continue
        expression = re.sub(r"\b([A-Z][A-Z0-9_]*)\b",
                            lambda match: identifier(pins[match.group(1)]) if match.group(1) in pins else match.group(1),
                            function)
        assigns.append(f"  assign {identifier(net)} = {expression.replace('!', '~').replace('*', '&').replace('+', '|')};")
        stack.extend(other for key, other in pins.items() if key != pin)
    lines = [f"module {name} ("]
    lines += [f"  input logic {identifier('r_' + register)}," for register in sorted(registers)]
    lines.append(f"  output logic [{len(nets) - 1}:0] y\n);")
    lines += [f"  logic {identifier(net)};" for net in sorted(seen)]
    lines += [f"  assign {identifier(net)} = {identifier('r_' + register)};" for register, net in registers.items()]
    lines += assigns
    lines += [f"  assign y[{index}] = {identifier(net)};" for index, net in enumerate(nets)]
    lines.append("endmodule")
    return "\n".join(lines) + "\n", sorted(registers)


def prove_adder_bits(instances, functions, chosen, folder):
    nets = [net for (lane, bit), (net, polarity) in sorted(chosen.items())]
    cone, registers = cone_module(instances, functions, nets, "netlist_cone")
    lines = ["module sum_cone ("]
    lines += [f"  input logic {identifier('r_' + register)}," for register in registers]
    lines.append(f"  output logic [{len(nets) - 1}:0] y\n);")
    for lane in "iq":
        def word(register, low, high):
            bits = [identifier(f"r_{register}[{bit}]") if f"{register}[{bit}]" in registers else "1'b0"
                    for bit in range(high, low - 1, -1)]
            return "{" + ", ".join(bits) + "}"
        last = identifier("r_u_sum.last_s7")
        lines.append(f"  logic [29:0] total_{lane};")
        lines.append(f"  assign total_{lane} = {word(f'u_sum.accumulator_{lane}_s8', 0, 29)} + "
                     f"{word(f'u_rotator.r{lane}_sum_s7', 0, 29)} + "
                     f"{{{word(f'u_rotator.r{lane}_carry_s7', 1, 29)}, 1'b0}} + {{22'd0, {last}, 7'd0}};")
    for index, ((lane, bit), (net, polarity)) in enumerate(sorted(chosen.items())):
        lines.append(f"  assign y[{index}] = {'~' if polarity else ''}total_{lane}[{bit}];")
    lines.append("endmodule")
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(folder, "adder_proof.sv")
    open(source, "w").write(cone + "\n".join(lines) + "\n")
    script = (f"read_verilog -sv {source}; miter -equiv -flatten -make_assert sum_cone netlist_cone miter; "
              "hierarchy -top miter; sat -verify -prove-asserts miter")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    log = os.path.join(folder, "adder_proof.log")
    open(log, "w").write(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"find_taps: the chosen nets are not the sum's bits, see {log}")
    print(f"find_taps: {len(nets)} adder bits proved equal to the sum of {len(registers)} registers")


# ============================================================================
# Output
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="find the nets that the ECO piece reads")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--taps", required=True, help="Tcl file of piece pins and nets")
    parser.add_argument("--wrapper", required=True, help="SystemVerilog top with the polarity masks")
    parser.add_argument("--width", type=int, default=2048)
    arguments = parser.parse_args()

    functions = cell_functions(arguments.liberty)
    instances = read_netlist(arguments.netlist)
    adder = find_adder_bits(instances, functions, arguments.width, (1, 2, 3, 4))

    taps = {}
    inverted = {"i": 0, "q": 0}
    chosen = {}
    for (lane, bit), nets in sorted(adder.items()):
        if not nets:
            sys.exit(f"find_taps: no net carries total_{lane}[{bit}]")
        # A net of the true polarity first, then by name, so that the choice is fixed.
        net, polarity = sorted(nets, key=lambda item: (item[1], item[0]))[0]
        chosen[(lane, bit)] = (net, polarity)
        taps[f"total_{lane}_top[{bit - 23}]"] = f"net {net}"
        inverted[lane] |= polarity << (bit - 23)
    prove_adder_bits(instances, functions, chosen, os.path.dirname(os.path.abspath(arguments.taps)))

    registers = {"valid_s7": "u_sum.valid_s7", "last_s7": "u_sum.last_s7",
                 "state[0]": "u_csr.state[0]", "state[1]": "u_csr.state[1]",
                 "request_sync": "u_csr.u_request_sync.second_stage",
                 "axi_active": "u_axi_state_sync.second_stage",
                 "hold_write": "u_bridge.hold_write", "hold_wdata_12": "u_bridge.hold_wdata[12]",
                 "hold_wstrb[0]": "u_bridge.hold_wstrb[0]", "hold_wstrb[1]": "u_bridge.hold_wstrb[1]"}
    for bit in range(2, 12):
        registers[f"hold_addr[{bit}]"] = f"u_bridge.hold_addr[{bit}]"
    for pin, register in registers.items():
        taps[pin] = f"pin {register_named(instances, register)} Q"
    for bit in range(16):
        taps[f"read_value[{bit}]"] = f"pin {register_named(instances, f'u_csr.read_data[{bit}]')} D"

    with open(arguments.taps, "w") as out:
        out.write("# Generated by flow/eco1/find_taps.py from the released netlist.\n")
        out.write("set piece_taps [dict create \\\n")
        for pin in sorted(taps):
            out.write(f"    {{{pin}}} {{{taps[pin]}}} \\\n")
        out.write("]\n")
        out.write("set piece_loads [dict create \\\n")
        for bit in range(16):
            out.write(f"    {{read_next[{bit}]}} {{{register_named(instances, f'u_csr.read_data[{bit}]')} D}} \\\n")
        out.write("]\n")

    with open(arguments.wrapper, "w") as out:
        out.write("// Generated by flow/eco1/find_taps.py: the polarity of each tapped adder bit.\n")
        out.write("module saturation_splice (\n")
        ports = ["clk", "clk_pipe", "rst_n", "total_i_top", "total_q_top", "valid_s7", "last_s7", "state",
                 "request_sync", "axi_active", "hold_write", "hold_addr", "hold_wstrb", "hold_wdata_12",
                 "read_value", "read_next"]
        widths = {"total_i_top": "[6:0] ", "total_q_top": "[6:0] ", "state": "[1:0] ", "hold_addr": "[11:2] ",
                  "hold_wstrb": "[1:0] ", "read_value": "[15:0] ", "read_next": "[15:0] "}
        lines = [f"  {'output' if port == 'read_next' else 'input '} logic {widths.get(port, '')}{port}"
                 for port in ports]
        out.write(",\n".join(lines) + "\n);\n\n")
        out.write(f"  saturation_piece #(\n    .TOTAL_I_INVERTED (7'h{inverted['i']:02X}),\n"
                  f"    .TOTAL_Q_INVERTED (7'h{inverted['q']:02X})\n  ) u_piece (.*);\n\nendmodule\n")

    for lane in "iq":
        print(f"total_{lane}[29:23] inverted mask {inverted[lane]:07b}")
    print(f"{len(taps)} taps written to {arguments.taps}")


if __name__ == "__main__":
    main()
