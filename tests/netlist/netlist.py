#!/usr/bin/env python3
"""Reads a placed netlist of ttp for the netlist simulations.

'headers' writes the SystemVerilog includes that the scan, power-up and sleep
testbenches take from the netlist: chain lengths, the nets that leave the
tracking domain, the always-on registers and the tracking memories.
'defect' writes a copy of the netlist with one deliberate fault, on which a
simulation must fail.
"""

import argparse
import os
import re
import sys

TRACKING_SUPPLY = "VDDT"
CHAINS = 16

# where the netlist sits in the scan bench and, under tb/ttp_tb.sv, in the sleep bench
SCAN_ROOT = "dut"
SLEEP_ROOT = "bench.dut"

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)|(.)", re.S)

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, other = match.groups()
        if escaped:
            yield ("id", escaped[1:], True)
        elif word:
            yield ("id", word, False)
        elif constant:
            yield ("const", constant, False)
        elif number:
            yield ("num", number, False)
        elif other:
            yield ("sym", other, False)


def spell(key):
    """SystemVerilog text of a net key (name, index, escaped)."""
    name, index, escaped = key
    text = "\\%s " % name if escaped else name
    if index is not None:
        text += "[%d]" % index
    return text


def cell_pins(paths):
    """Direction of every pin of every module in the given model files."""
    pins = {}
    module = None
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for chunk in re.split(r"\bmodule\s+", text)[1:]:
            module = re.match(r"\w+", chunk).group(0)
            body = chunk.split("endmodule")[0]
            directions = {}
            for kind, names in declaration.findall(body):
                names = re.sub(r"\[[^\]]*\]", " ", names)
                for name in re.findall(r"[A-Za-z_]\w*", names):
                    if name not in ("wire", "reg", "logic", "signed"):
                        directions[name] = kind
            pins.setdefault(module, directions)
    return pins


class Netlist:
    def __init__(self, path, models):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.pins = cell_pins(models)
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.driver = {}
        self.loads = {}
        self.parse()
        self.connect()

    # parsing

    def parse(self):
        stream = list(tokens(self.text))
        position = 0

        def peek():
            return stream[position] if position < len(stream) else ("eof", "", False)

        def take(expected=None):
            nonlocal position
            token = peek()
            if expected is not None and token[1] != expected:
                raise SyntaxError("expected '%s', found '%s' near token %d" % (expected, token[1], position))
            position += 1
            return token

        def reference():
            token = take()
            if token[0] == "const":
                return [None]
            if token[1] == "{":
                keys = reference()
                while peek()[1] == ",":
                    take(",")
                    keys += reference()
                take("}")
                return keys
            if token[0] != "id":
                raise SyntaxError("unexpected '%s' in a connection" % token[1])
            name, escaped = token[1], token[2]
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                low = high
                if peek()[1] == ":":
                    take(":")
                    low = int(take()[1])
                take("]")
                step = -1 if high >= low else 1
                return [(name, index, escaped) for index in range(high, low + step, step)]
            if name in self.widths:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                return [(name, index, escaped) for index in range(high, low + step, step)]
            return [(name, None, escaped)]

        while peek()[1] != "module":
            take()
        take("module")
        self.top = take()[1]
        while take()[1] != ";":
            pass
        while True:
            kind, word, escaped = peek()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                take()
                width = None
                if peek()[1] == "[":
                    take("[")
                    high = int(take()[1])
                    take(":")
                    low = int(take()[1])
                    take("]")
                    width = (high, low)
                while True:
                    name = take()[1]
                    if width is not None:
                        self.widths[name] = width
                    if word != "wire":
                        self.ports[name] = word
                    if take()[1] == ";":
                        break
                continue
            if word == "assign":
                take()
                left = reference()
                take("=")
                right = reference()
                take(";")
                self.assigns.append((left, right))
                continue
            cell = take()[1]
            name = take()[1]
            take("(")
            connections = {}
            while peek()[1] == ".":
                take(".")
                pin = take()[1]
                take("(")
                connections[pin] = reference() if peek()[1] != ")" else []
                take(")")
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
            self.instances[name] = (cell, connections)

    def port_keys(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [(name, index, False) for index in range(high, low + step, step)]
        return [(name, None, False)]

    def connect(self):
        for name, direction in self.ports.items():
            for key in self.port_keys(name):
                if direction == "input":
                    self.driver[key] = ("port", name)
                else:
                    self.loads.setdefault(key, []).append(("port", name))
        for left, right in self.assigns:
            for target, source in zip(left, right):
                if source is not None:
                    self.loads.setdefault(source, []).append(("assign", target))
                self.driver[target] = ("assign", source)
        for name, (cell, connections) in self.instances.items():
            directions = self.pins.get(cell)
            if directions is None:
                raise KeyError("no model for cell %s of %s" % (cell, name))
            for pin, keys in connections.items():
                for key in keys:
                    if key is None:
                        continue
                    if directions[pin] == "output":
                        self.driver[key] = (name, pin)
                    else:
                        self.loads.setdefault(key, []).append((name, pin))

    def net_of(self, instance, pin):
        keys = self.instances[instance][1].get(pin, [])
        return keys[0] if len(keys) == 1 else None

    def cell(self, instance):
        return self.instances[instance][0]

    def is_flop(self, instance):
        return re.match(r"sg13g2_s?df", self.cell(instance)) is not None

    def statement_span(self, instance):
        """Character range of one instance statement in the netlist text."""
        cell = self.cell(instance)
        escaped = re.compile(r"\b%s\s+\\%s\s" % (re.escape(cell), re.escape(instance)))
        plain = re.compile(r"\b%s\s+%s\s*\(" % (re.escape(cell), re.escape(instance)))
        match = escaped.search(self.text) or plain.search(self.text)
        if match is None:
            raise KeyError("instance %s not found in the text" % instance)
        end = self.text.index(";", match.end())
        return match.start(), end + 1


def tracking_members(path):
    """Instances with a supply pin on VDDT, from the DEF's net sections."""
    with open(path) as handle:
        text = handle.read()
    members = set()
    for match in re.finditer(r"\n\s+- %s ((?:\(\s*\S+\s+\S+\s*\)\s*)+)" % TRACKING_SUPPLY, text):
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(1)):
            if instance != "PIN":
                members.add(instance.replace("\\", ""))
    if not members:
        raise ValueError("%s connects no instance to %s" % (path, TRACKING_SUPPLY))
    return members


# scan chains

def follow(netlist, key, chain):
    """The scan flops and output port that a chain net reaches through buffers, inverters and the
    chain's own clamp, each as (kind, name, inverted, clamped)."""
    found = []
    pending = [(key, False, False)]
    seen = set()
    while pending:
        net, inverted, clamped = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for load, pin in netlist.loads.get(net, []):
            if load == "port":
                if net == ("scan_out", chain, False):
                    found.append(("port", "scan_out[%d]" % chain, inverted, clamped))
                continue
            if load == "assign":
                pending.append((pin, inverted, clamped))
                continue
            cell = netlist.cell(load)
            if pin == "SCD":
                found.append(("flop", load, inverted, clamped))
            elif load == "scan_clamp_%d" % chain and pin == "A":
                pending.append((netlist.net_of(load, "X"), inverted, True))
            elif BUFFER.match(cell) and pin == "A":
                pending.append((netlist.net_of(load, "X"), inverted, clamped))
            elif INVERTER.match(cell) and pin == "A":
                pending.append((netlist.net_of(load, "Y"), not inverted, clamped))
    return found


def trace_chains(netlist):
    chains = []
    for chain in range(CHAINS):
        flops = []
        inverted = False
        net = ("scan_in", chain, False)
        clamp = False
        while True:
            found = follow(netlist, net, chain)
            if len(found) != 1:
                raise ValueError("chain %d: after %d flops the chain reaches %s" % (
                    chain, len(flops), ", ".join(item[1] for item in found) or "nothing"))
            kind, name, flipped, clamp = found[0]
            inverted ^= flipped
            if kind == "port":
                break
            flops.append(name)
            if len(flops) > len(netlist.instances):
                raise ValueError("chain %d loops" % chain)
            net = netlist.net_of(name, "Q")
            if net is None:
                raise ValueError("chain %d: flop %s has no Q net" % (chain, name))
        chains.append({"flops": flops, "inverted": inverted, "clamp": clamp})
    return chains


# domain crossings

def crossings(netlist, tracking):
    """Nets driven by a tracking cell and read outside the tracking domain."""
    found = []
    for key, (driver, pin) in netlist.driver.items():
        if driver in ("port", "assign") or driver not in tracking:
            continue
        outside = []
        for load, load_pin in netlist.loads.get(key, []):
            if load == "port":
                outside.append(("port", load_pin))
            elif load == "assign":
                outside.append(("assign", spell(load_pin)))
            elif load not in tracking:
                outside.append((load, load_pin))
        if outside:
            found.append((key, driver, outside))
    return sorted(found, key=lambda item: spell(item[0]))


def is_clamp(netlist, instance, pin):
    return (re.match(r"(u_clamp_\w+/|scan_clamp_\d+$)", instance) is not None
            and netlist.cell(instance).startswith("sg13g2_and2_") and pin == "A")


# output

def sv_string(text):
    return '"%s"' % text.replace("\\", "\\\\").replace('"', '\\"')


def write_headers(netlist, tracking, out):
    os.makedirs(out, exist_ok=True)
    chains = trace_chains(netlist)
    lines = ["// generated by tests/netlist/netlist.py from %s, do not edit" % netlist.path]

    # scan chains
    lengths = [len(chain["flops"]) for chain in chains]
    lines.append("localparam int CHAIN_LENGTH [%d] = '{%s};" % (CHAINS, ", ".join(map(str, lengths))))
    lines.append("localparam bit CHAIN_INVERTED [%d] = '{%s};" % (
        CHAINS, ", ".join(str(int(chain["inverted"])) for chain in chains)))
    lines.append("localparam bit CHAIN_CLAMPED [%d] = '{%s};" % (
        CHAINS, ", ".join(str(int(chain["clamp"])) for chain in chains)))
    # flops whose reset pin a tie cell holds inactive shift out unknown contents after reset
    longest = max(lengths)
    masks = []
    for chain in chains:
        mask = 0
        for position, flop in enumerate(chain["flops"]):
            keys = netlist.instances[flop][1].get("RESET_B", [])
            driver = netlist.driver.get(keys[0]) if len(keys) == 1 else None
            if driver is not None and driver[0] not in ("port", "assign") and netlist.cell(driver[0]).startswith("sg13g2_tie"):
                mask |= 1 << position
        masks.append(mask)
    lines.append("localparam bit [%d:0] CHAIN_NO_RESET [%d] = '{%s};" % (
        longest - 1, CHAINS, ", ".join("%d'h%x" % (longest, mask) for mask in masks)))
    domains = []
    for chain in chains:
        inside = sum(1 for flop in chain["flops"] if flop in tracking)
        domains.append(inside)
    lines.append("localparam int CHAIN_TRACKING_FLOPS [%d] = '{%s};" % (CHAINS, ", ".join(map(str, domains))))
    power = []
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            if flop.startswith("u_power_ctrl/"):
                power.append((index, position))
    lines.append("localparam int POWER_FLOPS = %d;" % len(power))
    lines.append("localparam int POWER_FLOP_CHAIN [%d] = '{%s};" % (
        max(1, len(power)), ", ".join(str(c) for c, _ in power) or "0"))
    lines.append("localparam int POWER_FLOP_POSITION [%d] = '{%s};" % (
        max(1, len(power)), ", ".join(str(p) for _, p in power) or "0"))
    with open(os.path.join(out, "scan_chains.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # power controller state seen by the scan bench
    probes = ["// generated by tests/netlist/netlist.py from %s, do not edit" % netlist.path]
    for name in ("u_power_ctrl/trk_rst_n_q", "u_power_ctrl/iso_en_q"):
        key = (name, None, True)
        if key not in netlist.driver:
            raise KeyError("net %s not found" % name)
        probes.append("wire %s = %s.%s;" % (name.split("/")[-1], SCAN_ROOT, spell(key)))
    with open(os.path.join(out, "power_probes.svh"), "w") as handle:
        handle.write("\n".join(probes) + "\n")

    # always-on registers and tracking memories
    always_on = sorted(name for name in netlist.instances if netlist.is_flop(name) and name not in tracking)
    memories = sorted(name for name, (cell, _) in netlist.instances.items()
                      if cell.startswith("RM_IHPSG13_") and name in tracking)
    root = SLEEP_ROOT
    lines = ["// generated by tests/netlist/netlist.py from %s, do not edit" % netlist.path]
    lines.append("localparam int AON_REGISTERS = %d;" % len(always_on))
    lines.append("wire [%d:0] aon_q = {%s};" % (
        len(always_on) - 1, ",\n  ".join("%s.%s.Q" % (root, spell((name, None, True))) for name in always_on)))
    lines.append("function automatic string aon_name(int index);")
    lines.append("  case (index)")
    for index, name in enumerate(reversed(always_on)):
        lines.append("    %d: return %s;" % (index, sv_string(name)))
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")

    crossing = crossings(netlist, tracking)
    unclamped = []
    clamp_outputs = []
    for key, driver, outside in crossing:
        for load, pin in outside:
            if load in ("port", "assign") or not is_clamp(netlist, load, pin):
                unclamped.append((key, load, pin))
            else:
                clamp_outputs.append(netlist.net_of(load, "X"))
    lines.append("localparam int CROSSING_NETS = %d;" % len(crossing))
    lines.append("localparam int UNCLAMPED_LOADS = %d;" % len(unclamped))
    lines.append("localparam int CLAMP_OUTPUTS = %d;" % len(clamp_outputs))
    lines.append("wire [%d:0] clamp_q = {%s};" % (
        len(clamp_outputs) - 1, ",\n  ".join("%s.%s" % (root, spell(key)) for key in clamp_outputs)))
    lines.append("task automatic force_crossings();")
    for key, _, _ in crossing:
        lines.append("  force %s.%s = 1'bx;" % (root, spell(key)))
    lines.append("endtask")
    lines.append("task automatic release_crossings();")
    for key, _, _ in crossing:
        lines.append("  release %s.%s;" % (root, spell(key)))
    lines.append("endtask")
    lines.append("function automatic void show_unclamped();")
    for key, load, pin in unclamped:
        lines.append("  $display(\"unclamped crossing: %%s read by %%s\", %s, %s);" % (
            sv_string(spell(key)), sv_string("%s/%s" % (load, pin))))
    lines.append("endfunction")
    lines.append("localparam int TRACKING_MEMORIES = %d;" % len(memories))
    lines.append("task automatic clear_tracking_memories();")
    for name in memories:
        model = "i_SRAM_2P_behavioral_bm_bist" if netlist.cell(name).startswith("RM_IHPSG13_2P") \
            else "i_SRAM_1P_behavioral_bm_bist"
        array = "mem_arr" if "2P" in model else "memory"
        path = "%s.%s.%s.%s" % (root, spell((name, None, True)), model, array)
        lines.append("  for (int word = 0; word < $size(%s); word++)" % path)
        lines.append("    %s[word] = 'x;" % path)
    lines.append("endtask")
    with open(os.path.join(out, "sleep_nets.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print("netlist %s: %d instances, %d in %s" % (netlist.path, len(netlist.instances), len(tracking),
                                                  TRACKING_SUPPLY))
    for index, chain in enumerate(chains):
        print("chain %2d: %5d flops, %5d in %s%s%s" % (
            index, len(chain["flops"]), domains[index], TRACKING_SUPPLY,
            ", through scan_clamp_%d" % index if chain["clamp"] else "",
            ", inverted" if chain["inverted"] else ""))
    print("flops without reset in the chains: %s" % ", ".join(str(bin(mask).count("1")) for mask in masks))
    print("power controller flops in the chains: %d" % len(power))
    print("always-on registers: %d, tracking memories: %d" % (len(always_on), len(memories)))
    print("nets leaving %s: %d, read by %d clamps and %d other loads" % (
        TRACKING_SUPPLY, len(crossing), len(clamp_outputs), len(unclamped)))
    for key, load, pin in unclamped:
        print("  unclamped: %s read by %s/%s" % (spell(key), load, pin))
    misplaced = sorted(name for name in tracking if re.match(r"(u_clamp_\w+/|scan_clamp_\d+$)", name))
    print("clamps on %s: %d%s" % (TRACKING_SUPPLY, len(misplaced), "".join("\n  " + name for name in misplaced)))


# defects

def replace_pin(netlist, instance, pin, value):
    start, end = netlist.statement_span(instance)
    statement = netlist.text[start:end]
    changed, count = re.subn(r"\.%s\s*\((?:[^()]|\([^()]*\))*\)" % re.escape(pin), ".%s(%s)" % (pin, value),
                             statement, count=1)
    if count != 1:
        raise KeyError("pin %s of %s not found" % (pin, instance))
    netlist.text = netlist.text[:start] + changed + netlist.text[end:]


def register_of_port(netlist, port):
    """The flop that drives an output port, through buffers, inverters and assigns."""
    key = (port, None, False)
    for _ in range(64):
        driver, pin = netlist.driver[key]
        if driver == "assign":
            key = pin
            continue
        if driver == "port":
            break
        if netlist.is_flop(driver):
            return driver
        cell = netlist.cell(driver)
        if BUFFER.match(cell) or INVERTER.match(cell):
            key = netlist.net_of(driver, "A")
            continue
        break
    raise ValueError("no register found behind port %s" % port)


def write_defect(netlist, args):
    if args.break_chain is not None:
        chain = trace_chains(netlist)[args.break_chain]["flops"]
        victim = chain[len(chain) // 2]
        replace_pin(netlist, victim, "SCD", "1'b0")
        print("defect: scan input of %s (flop %d of chain %d) tied low" % (victim, len(chain) // 2,
                                                                          args.break_chain))
    if args.cut_reset is not None:
        victim = register_of_port(netlist, args.cut_reset)
        replace_pin(netlist, victim, "RESET_B", "1'b1")
        print("defect: reset of %s, which drives %s, tied inactive" % (victim, args.cut_reset))
    if args.bypass_clamp is not None:
        if args.bypass_clamp not in netlist.instances:
            raise KeyError("no instance %s" % args.bypass_clamp)
        replace_pin(netlist, args.bypass_clamp, "B", "1'b1")
        print("defect: isolation input of %s tied high" % args.bypass_clamp)
    with open(args.out, "w") as handle:
        handle.write(netlist.text)


def main():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
              os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_256x32_c2_bm_bist.v")]
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    headers = commands.add_parser("headers", help="write the testbench includes")
    headers.add_argument("netlist")
    headers.add_argument("--def", dest="def_file", help="DEF with the tracking group (default: beside the netlist)")
    headers.add_argument("--out", required=True)
    defect = commands.add_parser("defect", help="write a netlist copy with one fault")
    defect.add_argument("netlist")
    defect.add_argument("--out", required=True)
    defect.add_argument("--break-chain", type=int)
    defect.add_argument("--cut-reset", metavar="PORT")
    defect.add_argument("--bypass-clamp", metavar="INSTANCE")
    args = parser.parse_args()

    netlist = Netlist(args.netlist, models)
    if args.command == "headers":
        def_file = args.def_file or os.path.splitext(args.netlist)[0] + ".def"
        tracking = tracking_members(def_file)
        outside = [name for name in netlist.instances if name.startswith("u_trk/") and name not in tracking]
        if outside:
            raise ValueError("%s does not match %s: %s is not on %s" % (def_file, args.netlist, outside[0],
                                                                       TRACKING_SUPPLY))
        unknown = [name for name in tracking if name not in netlist.instances]
        if unknown:
            raise ValueError("%s does not match %s: %s is not in the netlist" % (def_file, args.netlist, unknown[0]))
        write_headers(netlist, tracking, args.out)
    else:
        write_defect(netlist, args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
