#!/usr/bin/env python3
# ============================================================================
#  register_cone.py   Cut a register's input cone from a flat netlist
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import subprocess
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\)\s*;",
                      re.M | re.S)
PIN = re.compile(r"\.\s*(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
REGISTER_BIT = re.compile(r"^(.*?)(?:\[(\d+)\])?\$_\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------
def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Pin directions of every cell, and which cells hold state
def read_cells(libraries):
    cells = {}
    for library in libraries:
        text = read_text(library)
        starts = [match for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)', text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            directions = {}
            for pin in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                found = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():pin.end() + 400])
                if found:
                    directions[pin.group(1)] = found.group(1)
            stateful = re.search(r"\b(ff|latch|ff_bank|latch_bank|memory)\s*\(", body) is not None
            cells[match.group(1)] = (directions, stateful)
    return cells


# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------
def read_module(path, top):
    text = Path(path).read_text()
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not header:
        sys.exit(f"register_cone: module {top} not in {path}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]
    if re.search(r"^\s*assign\b", body, re.M):
        sys.exit("register_cone: the netlist has assign statements, which this cut does not follow")
    instances = []
    for match in INSTANCE.finditer(body):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2).lstrip("\\")
        pins = {pin: net for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), name, pins))
    return instances


def net_name(net):
    return net.strip().lstrip("\\").strip()


# ----------------------------------------------------------------------------
#  Cone
# ----------------------------------------------------------------------------
def cut(instances, cells, registers, data_pin):
    drivers = {}
    for index, (cell, name, pins) in enumerate(instances):
        directions = cells.get(cell, ({}, True))[0]
        for pin, net in pins.items():
            if directions.get(pin) == "output" and net and not net.startswith("{"):
                drivers[net_name(net)] = (index, pin)

    ends = {}
    for cell, name, pins in instances:
        if fnmatch.fnmatchcase(name, registers):
            bit = REGISTER_BIT.match(name)
            if not bit or bit.group(2) is None or data_pin not in pins:
                sys.exit(f"register_cone: {name} is no register bit with pin {data_pin}")
            ends[int(bit.group(2))] = net_name(pins[data_pin])
    if not ends:
        sys.exit(f"register_cone: no instance matches {registers}")

    inside = set()
    starts = {}
    pending = list(ends.values())
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
            continue
        seen.add(net)
        if net not in drivers:
            sys.exit(f"register_cone: net {net} has no cell driver (a port or a bus pin)")
        index, pin = drivers[net]
        cell, name, pins = instances[index]
        directions, stateful = cells.get(cell, ({}, True))
        if stateful:
            bit = REGISTER_BIT.match(name)
            if not bit or pin not in ("Q", "QN"):
                sys.exit(f"register_cone: the cone reaches {name}/{pin}, which is no register output")
            starts[net] = (bit.group(1), int(bit.group(2) or 0), pin == "QN")
            continue
        inside.add(index)
        for other, connected in pins.items():
            if directions.get(other) == "input":
                pending.append(net_name(connected))
    return ends, starts, sorted(inside)


# ----------------------------------------------------------------------------
#  Output
# ----------------------------------------------------------------------------
def escape(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*", net) else "\\" + net + " "


# A start register comes in whole, whatever bits the cone reads
def register_widths(instances):
    widths = {}
    for _, name, _ in instances:
        bit = REGISTER_BIT.match(name)
        if bit:
            widths[bit.group(1)] = max(widths.get(bit.group(1), 0), int(bit.group(2) or 0) + 1)
    return widths


# Each start register becomes bits of a cone input. Without --input the
# input is the register's name below the prefix, and the reference takes the
# RTL register of that name. A --input name may hold * for the index of a
# generate loop, whose copies then sit side by side in one input.
def input_map(arguments, instances, starts):
    widths = register_widths(instances)
    rules = []
    for register, signal in arguments.input or []:
        pattern = re.escape(register).replace(r"\*", r"(\d+)")
        rules.append((re.compile(pattern + "$"), signal))

    sources = {}
    for register in sorted({register for register, _, _ in starts.values()}):
        if not rules:
            if not register.startswith(arguments.prefix):
                sys.exit(f"register_cone: the cone reaches {register}, outside {arguments.prefix}")
            sources[register] = (register[len(arguments.prefix):] + ".q", 0)
            continue
        for pattern, signal in rules:
            found = pattern.match(register)
            if found:
                index = int(found.group(1)) if pattern.groups else 0
                sources[register] = (signal, index * widths[register])
                break
        else:
            sys.exit(f"register_cone: the cone reaches {register}, which no --input names")

    # Inputs are as wide as every register that feeds them, read or not
    spans = {}
    for register, width in widths.items():
        for pattern, signal in rules:
            found = pattern.match(register)
            if found:
                index = int(found.group(1)) if pattern.groups else 0
                spans[signal] = max(spans.get(signal, 0), (index + 1) * width)
                break
    for register, (signal, _) in sources.items():
        spans.setdefault(signal, widths[register])
    return sources, spans


def port_name(signal, inverted):
    base = signal[:-2] if signal.endswith(".q") else signal
    return base.replace(".", "_") + ("_n" if inverted else "")


def write_cone(path, module, output, instances, ends, starts, inside, sources, spans, swap):
    buses = {}
    rename = {}
    for net, (register, bit, inverted) in starts.items():
        signal, offset = sources[register]
        port = port_name(signal, inverted)
        buses[port] = (spans[signal], signal, inverted)
        rename[net] = f"{port}[{offset + bit}]"
    for bit, net in ends.items():
        if net in rename:
            sys.exit(f"register_cone: {output}[{bit}] comes straight from a register")
        rename[net] = f"{output}[{bit}]"

    if swap:
        first, second = swap
        keys = {value: key for key, value in rename.items()}
        if first not in keys or second not in keys:
            sys.exit(f"register_cone: {first} or {second} is no port of the cone")
        rename[keys[first]], rename[keys[second]] = second, first
        print(f"register_cone: {first} and {second} exchanged")

    width = max(ends) + 1
    if sorted(ends) != list(range(width)):
        sys.exit(f"register_cone: the register bits of {output} are not 0 to {width - 1}")
    inner = set()
    lines = []
    for index in inside:
        cell, name, pins = instances[index]
        connections = []
        for pin, net in pins.items():
            plain = net_name(net)
            if not plain:
                connections.append(f".{pin}()")
            elif plain in rename:
                connections.append(f".{pin}({rename[plain]})")
            elif re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", plain):
                connections.append(f".{pin}({plain})")
            else:
                inner.add(plain)
                connections.append(f".{pin}({escape(plain)})")
        lines.append(f"  {cell} {escape(name)} ({', '.join(connections)});")

    ports = sorted(buses) + [output]
    text = [f"// generated-by: scripts/register_cone.py", f"module {module} ({', '.join(ports)});"]
    for port in sorted(buses):
        text.append(f"  input [{buses[port][0] - 1}:0] {port};")
    text.append(f"  output [{width - 1}:0] {output};")
    for net in sorted(inner):
        text.append(f"  wire {escape(net)};")
    text.extend(lines)
    text.append("endmodule")
    Path(path).write_text("\n".join(text) + "\n")
    return buses, width


# ----------------------------------------------------------------------------
#  Reference from the RTL
# ----------------------------------------------------------------------------
# The RTL's registers are turned into ports (X.q and X.d), and a wrapper
# gives the result the ports of the cone: X_n takes the complement of X.
# The output ports are dropped before the registers are exposed, because a
# register that drives an output (sum_q into partial_sum) would otherwise be
# exposed under the port's name as well, and its own X.q would read nothing.
def write_reference(arguments, buses, width, work):
    connections = []
    for port in sorted(buses):
        signal, inverted = buses[port][1:]
        connections.append(f".{escape(signal)}({'~' if inverted else ''}{port})")
    connections.append(f".{escape(arguments.output + '.d')}({arguments.output})")
    wrapper = [f"module {arguments.module} ({', '.join(sorted(buses) + [arguments.output])});"]
    for port in sorted(buses):
        wrapper.append(f"  input [{buses[port][0] - 1}:0] {port};")
    wrapper.append(f"  output [{width - 1}:0] {arguments.output};")
    wrapper.append(f"  {arguments.module}_rtl cut ({', '.join(connections)});")
    wrapper.append("endmodule")
    (work / "wrapper.v").write_text("\n".join(wrapper) + "\n")

    script = [f"read_verilog -sv {' '.join(arguments.rtl)}"]
    if arguments.rtl_lib:
        script.append(f"read_verilog -sv -lib {' '.join(arguments.rtl_lib)}")
    parameters = "".join(f" -chparam {item.replace('=', ' ', 1)}" for item in arguments.rtl_param)
    script += [
        f"hierarchy -top {arguments.rtl_top}{parameters}",
        "proc",
        "setattr -set keep 1 t:$dff",
        "delete -port o:*",
        "opt_clean -purge",
        "expose -evert-dff t:$dff",
        "setattr -unset keep t:$dff",
        f"delete -port o:* o:\\{arguments.output}.d %d",
        "opt_clean -purge",
        f"rename {arguments.rtl_top} {arguments.module}_rtl",
        f"read_verilog -sv {work / 'wrapper.v'}",
        f"hierarchy -check -top {arguments.module}",
        "flatten",
        "opt_clean -purge",
        "check -assert",
        f"write_verilog -noattr -noexpr {arguments.reference}",
    ]
    (work / "reference.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "reference.log"), "-s", str(work / "reference.ys")],
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"register_cone: yosys failed on the reference, see {work / 'reference.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--registers", required=True, help="instance names of the register bits")
    parser.add_argument("--pin", default="D")
    parser.add_argument("--prefix", default="", help="hierarchy taken off the start registers' names")
    parser.add_argument("--input", nargs=2, action="append", metavar=("REGISTER", "SIGNAL"),
                        help="start register and the RTL port or register (X.q) it stands for; * is a loop index")
    parser.add_argument("--module", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--swap", nargs=2, metavar="PORT_BIT")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="+", help="RTL of the register's module, for the reference")
    parser.add_argument("--rtl-lib", nargs="*", default=[], help="RTL read as black boxes")
    parser.add_argument("--rtl-top")
    parser.add_argument("--rtl-param", nargs="*", default=[], metavar="NAME=VALUE")
    parser.add_argument("--reference", help="where the reference goes")
    arguments = parser.parse_args()

    cells = read_cells(arguments.lib)
    instances = read_module(arguments.netlist, arguments.top)
    missing = sorted({cell for cell, _, _ in instances if cell not in cells})
    ends, starts, inside = cut(instances, cells, arguments.registers, arguments.pin)
    sources, spans = input_map(arguments, instances, starts)
    buses, width = write_cone(arguments.out, arguments.module, arguments.output, instances, ends,
                              starts, inside, sources, spans, arguments.swap)
    used = sorted({instances[index][0] for index in inside})
    unknown = [cell for cell in used if cell in missing]
    if unknown:
        sys.exit(f"register_cone: no Liberty cell for {' '.join(unknown)}")
    print(f"register_cone: {arguments.output}[{width - 1}:0] from {len(inside)} cells; inputs "
          + ", ".join(f"{port}[{bus[0] - 1}:0]" for port, bus in sorted(buses.items())))
    if arguments.reference:
        if not arguments.rtl or not arguments.rtl_top:
            sys.exit("register_cone: --reference needs --rtl and --rtl-top")
        write_reference(arguments, buses, width, Path(arguments.reference).resolve().parent)


if __name__ == "__main__":
    main()
