#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import subprocess
import sys
import tomllib
from pathlib import Path

VOLTS = 1.2
SUPPLIES = ("VDD", "VDDT")
EPSILON_0 = 8.854e-12
OXIDE_PERMITTIVITY = 3.9
OPEN_CYCLES = (1, 2, 4, 16)
STOPPED_CYCLES = 64
CANDIDATES = 3

# Windows start this far ahead of a clock edge, because the dump begins after the events of its
# first time step and would miss the toggles of an edge placed there.
LEAD_NS = 1.0


def fail(message):
    print(f"PROFILE FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def busy_window(config):
    with open(config, "rb") as file:
        power = tomllib.load(file).get("power", {})
    for key in ("from_ns", "to_ns"):
        if not isinstance(power.get(key), (int, float)) or isinstance(power.get(key), bool):
            fail(f"{config} gives no number for power.{key}")
    return float(power["from_ns"]), float(power["to_ns"])


def simulate(command, out, name, start, stop, depth):
    vcd = out / f"{name}.vcd"
    log = out / f"{name}.log"
    arguments = shlex.split(command) + [f"+dump_from_ns={start:.3f}", f"+dump_to_ns={stop:.3f}",
                                         f"+dump_file={vcd}", f"+dump_depth={depth}"]
    print(f"profile: window {name}, {start:.3f} to {stop:.3f} ns")
    with open(log, "w") as file:
        status = subprocess.run(arguments, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0 or "PROFILE PASS" not in log.read_text():
        fail(f"simulation of window {name} failed, see {log}")
    return vcd


# Bit changes and time high of the block's own nets, over the given span and by bins of the given
# width. The values of the dump's first time step are its initial state, not changes.
def read_changes(path, start_ns, width_ns, bins, gate, stop_ns=None):
    names = {}
    scope = []
    last = {}
    totals = {}
    high_ps = {}
    since = {}
    binned = [dict() for _ in range(bins)]
    rises = []
    start_ps = round(start_ns * 1000)
    width_ps = round(width_ns * 1000)
    index = -1
    time_ps = start_ps
    initial = False
    with open(path, "r", errors="replace") as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "$enddefinitions":
                break
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var" and len(scope) == 3:
                width = int(words[2])
                name = plain(words[4])
                if width == 1:
                    names[words[3]] = [name]
                else:
                    match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not match:
                        fail(f"{path}: vector {name} without its range")
                    high, low = int(match.group(1)), int(match.group(2))
                    step = -1 if high >= low else 1
                    names[words[3]] = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        gate_codes = {code for code, bits in names.items() if bits == [gate]}
        for line in file:
            first = line[0]
            if first == "#":
                time_ps = int(line[1:])
                index = (time_ps - start_ps) // width_ps
                continue
            if first == "$":
                initial = line.startswith("$dumpvars") or (initial and not line.startswith("$end"))
                continue
            if first in "01xzXZ":
                value, code = first, line[1:].strip()
            elif first in "bB":
                value, code = line[1:].split()
            else:
                continue
            bits = names.get(code)
            if bits is None:
                continue
            value = value.rjust(len(bits), "0" if value[0] in "01" else value[0])
            previous = last.get(code)
            last[code] = value
            if previous is None:
                for bit, new in enumerate(value):
                    since[bits[bit]] = time_ps
                continue
            for bit, (old, new) in enumerate(zip(previous, value)):
                if old == new:
                    continue
                net = bits[bit]
                if old == "1":
                    high_ps[net] = high_ps.get(net, 0) + time_ps - since[net]
                since[net] = time_ps
                if initial:
                    continue
                totals[net] = totals.get(net, 0) + 1
                if 0 <= index < bins:
                    binned[index][net] = binned[index].get(net, 0) + 1
            if code in gate_codes and value == "1" and not initial:
                rises.append(time_ps / 1000.0)
    end_ps = round(stop_ns * 1000) if stop_ns is not None else time_ps
    duty = {}
    for code, value in last.items():
        for bit, net in enumerate(names[code]):
            high = high_ps.get(net, 0) + (end_ps - since[net] if value[bit] == "1" else 0)
            duty[net] = high / max(end_ps - start_ps, 1)
    return totals, binned, rises, duty


# activity of every signal net over a window, in transitions per ns, for the timer
def write_activity(path, nets, totals, duty, length_ns):
    missing = [net for net in nets if net not in duty]
    if missing:
        fail(f"{len(missing)} nets have no value in the dump, such as {missing[:3]}")
    with open(path, "w") as file:
        for net, (_, _, name) in nets.items():
            file.write(f"{name} {totals.get(net, 0) / length_ns:.6e} {duty[net]:.6f}\n")


def read_nets(path):
    nets = {}
    with open(path) as file:
        next(file)
        for line in file:
            name, supply, wire, pins = line.rstrip("\n").split("\t")
            nets[plain(name)] = (supply, float(wire) + float(pins), name)
    return nets


# oxide capacitance per area of the thin-oxide devices at the typical corner, in F/um2
def oxide_capacitance(models):
    parameters = (models / "sg13g2_moslv_parm.lib").read_text()
    corners = (models / "cornerMOSlv.lib").read_text()
    typical = corners[corners.index(".LIB mos_tt"):]
    typical = typical[:typical.index(".ENDL")]
    result = {}
    for kind in ("nmos", "pmos"):
        match = re.search(rf"toxo\s*=\s*'([0-9.eE+-]+)\*sg13g2_lv_{kind}_toxo'", parameters)
        scale = re.search(rf"sg13g2_lv_{kind}_toxo\s*=\s*([0-9.eE+-]+)", typical)
        if not match or not scale:
            fail(f"no oxide thickness of sg13g2_lv_{kind} in {models}")
        thickness = float(match.group(1)) * float(scale.group(1))
        result[kind] = OXIDE_PERMITTIVITY * EPSILON_0 / thickness * 1e-12
    return result


# gate capacitance of a decoupling cell from its device netlist, in F
def decap_capacitance(netlist, master, oxide):
    text = Path(netlist).read_text()
    match = re.search(rf"^\.SUBCKT {master} .*?^\.ENDS", text, re.M | re.S)
    if not match:
        fail(f"no {master} in {netlist}")
    total = 0.0
    devices = 0
    for line in match.group(0).splitlines():
        device = re.match(r"^M\S+\s+\S+\s+\S+\s+\S+\s+\S+\s+sg13_lv_(nmos|pmos)\s+(.*)$", line)
        if not device:
            continue
        values = dict(re.findall(r"(\w+)=([0-9.]+[a-z]?)", device.group(2)))
        scale = {"n": 1e-3, "u": 1.0, "": 1.0}
        width = float(values["w"][:-1]) * scale[values["w"][-1]] if values["w"][-1] in "nu" else float(values["w"])
        length = float(values["l"][:-1]) * scale[values["l"][-1]] if values["l"][-1] in "nu" else float(values["l"])
        total += oxide[device.group(1)] * width * length * float(values.get("m", 1))
        devices += 1
    if devices == 0:
        fail(f"no thin-oxide device in {master}")
    return total


# total power and worst static drop of each supply net in the sign-off run
def read_drop(run):
    result = {}
    for net in SUPPLIES + ("VSS",):
        log = run / "ir" / f"{net}.log"
        if not log.exists():
            fail(f"no drop report {log}")
        text = log.read_text()
        power = re.search(r"^Total power\s*:\s*(\S+) W", text, re.M)
        drop = re.search(r"^Worstcase IR drop:\s*(\S+) V", text, re.M)
        if not power or not drop:
            fail(f"{log} has no total power or worst drop")
        result[net] = (float(power.group(1)), float(drop.group(1)))
    return result


def read_power(path):
    power = {}
    with open(path) as file:
        next(file)
        for line in file:
            window, supply, *values = line.split("\t")
            power[(window, supply)] = float(values[3])
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", default="signoff/ttp_busy.toml")
    parser.add_argument("--run", required=True, help="sign-off output of the busy configuration")
    parser.add_argument("--simulate", required=True, help="command that runs tests/power/ttp_profile_tb.sv")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--period-ns", type=float, default=6.45)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    run = Path(arguments.run)
    period = arguments.period_ns
    start, stop = busy_window(arguments.config)
    cycles = round((stop - start) / period)
    if abs(start + cycles * period - stop) > 0.01:
        fail(f"busy window {start} to {stop} ns is no whole number of {period} ns cycles")

    # nets, decaps and the domain gate's clock net
    environment = dict(os.environ, PROFILE_DIR=str(out), PROFILE_STEP="capacitance")
    timer = shlex.split(arguments.timer) + ["scripts/current_profile.tcl"]
    with open(out / "capacitance.log", "w") as file:
        status = subprocess.run(timer, env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"capacitance session failed, see {out / 'capacitance.log'}")
    nets = read_nets(out / "nets.tsv")
    gate = (out / "gate.txt").read_text().strip()

    # busy window, binned by cycle, and the gate's edges in it
    lead = start - LEAD_NS
    busy = simulate(arguments.simulate, out, "busy_nets", lead - period, stop - LEAD_NS + period, 1)
    totals, binned, rises, _ = read_changes(busy, lead, period, cycles, plain(gate))
    inside = [time for time in rises if lead <= time < stop - LEAD_NS]
    if not inside:
        fail(f"no edge of {gate} in the busy window")
    print(f"profile: domain gate edges in the window {inside[0]:.3f} to {inside[-1]:.3f} ns, {len(inside)} edges; "
          f"configuration {start:.3f} to {stop - period:.3f} ns, {cycles} edges")
    outside = [time for time in rises if not lead <= time < stop - LEAD_NS]
    if abs(inside[0] - start) > 0.01 or abs(inside[-1] - (stop - period)) > 0.01 or len(inside) != cycles or outside:
        fail("the domain gate's edges on the routed netlist differ from the busy window of the configuration")
    os.remove(busy)

    # capacitance switched in each cycle on each supply, to rank the cycles
    ranked = []
    for supply in SUPPLIES:
        switched = []
        for index, changes in enumerate(binned):
            weight = sum(count * nets[net][1] for net, count in changes.items() if nets.get(net, ("port",))[0] == supply)
            switched.append((weight, index))
        ranked += [index for _, index in sorted(switched, reverse=True)[:CANDIDATES] if index not in ranked]

    # activity of each window on the routed netlist
    windows = [("stopped", lead - STOPPED_CYCLES * period, lead)]
    windows += [(f"open_{count}", lead, lead + count * period) for count in OPEN_CYCLES]
    windows += [(f"cycle_{index + 1}", lead + index * period, lead + (index + 1) * period) for index in ranked
                if index != 0]
    files = []
    held_changes = None
    for name, first, last in windows:
        vcd = simulate(arguments.simulate, out, name, first, last, 1)
        changes, _, _, duty = read_changes(vcd, first, period, 0, plain(gate), last)
        write_activity(out / f"{name}.activity", nets, changes, duty, last - first)
        if name == "open_1":
            held_changes = changes
        os.remove(vcd)
        files += [name, str(out / f"{name}.activity")]
    environment = dict(os.environ, PROFILE_DIR=str(out), PROFILE_STEP="power", PROFILE_WINDOWS=" ".join(files))
    with open(out / "power.log", "w") as file:
        status = subprocess.run(timer, env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"power session failed, see {out / 'power.log'}")
    power = read_power(out / "power.tsv")

    # nets that hold their value in the first cycle after the gate opens
    held = {supply: 0.0 for supply in SUPPLIES}
    for net, (supply, capacitance, _) in nets.items():
        if supply in held and net not in held_changes:
            held[supply] += capacitance

    # decoupling cells
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2"
    oxide = oxide_capacitance(kit / "libs.tech/ngspice/models")
    netlist = kit / "libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl"
    per_cell = {master: decap_capacitance(netlist, master, oxide) for master in ("sg13g2_decap_4", "sg13g2_decap_8")}
    decap = {supply: 0.0 for supply in SUPPLIES}
    decap_count = {}
    with open(out / "decaps.tsv") as file:
        next(file)
        for line in file:
            master, supply, count = line.split()
            if master not in per_cell or supply not in decap:
                fail(f"decap {master} on {supply} is not counted")
            decap[supply] += per_cell[master] * int(count)
            decap_count[(master, supply)] = int(count)

    # current profile, in mA
    drop = read_drop(run)
    busy_ma = {supply: drop[supply][0] / VOLTS * 1e3 for supply in SUPPLIES}
    rows = [("stopped", f"tracking clock stopped, {STOPPED_CYCLES} cycles before the gate opens")]
    rows += [(f"busy", f"busy window, {cycles} cycles (sign-off)")]
    rows += [(f"open_{count}", f"first {count} cycle{'s' if count > 1 else ''} after the gate opens") for count in OPEN_CYCLES]
    singles = [(f"cycle_{index + 1}", index + 1) for index in ranked if index != 0] + [("open_1", 1)]
    largest = {supply: max((power[(key, supply)], number) for key, number in singles) for supply in SUPPLIES}
    lines = [f"{'window':<48} {'VDD mA':>8} {'VDDT mA':>8}"]
    for key, text in rows:
        values = [busy_ma[supply] if key == "busy" else power[(key, supply)] / VOLTS * 1e3 for supply in SUPPLIES]
        lines.append(f"{text:<48} {values[0]:8.2f} {values[1]:8.2f}")
    values = [largest[supply][0] / VOLTS * 1e3 for supply in SUPPLIES]
    lines.append(f"{'largest single cycle':<48} {values[0]:8.2f} {values[1]:8.2f}")
    lines.append(f"(cycle {largest['VDD'][1]} of the window on VDD, cycle {largest['VDDT'][1]} on VDDT, "
                 f"of the cycles {', '.join(str(number) for _, number in sorted(singles, key=lambda item: item[1]))})")

    # capacitance to VSS, in nF
    lines.append("")
    lines.append(f"{'capacitance to VSS':<48} {'VDD nF':>8} {'VDDT nF':>8}")
    lines.append(f"{'decap cells':<48} {decap['VDD'] * 1e9:8.3f} {decap['VDDT'] * 1e9:8.3f}")
    lines.append(f"{'nets held in the first cycle (wire and pins)':<48} {held['VDD'] * 1e9:8.3f} {held['VDDT'] * 1e9:8.3f}")
    total = {supply: decap[supply] + held[supply] for supply in SUPPLIES}
    lines.append(f"{'total':<48} {total['VDD'] * 1e9:8.3f} {total['VDDT'] * 1e9:8.3f}")
    for master in per_cell:
        counts = ", ".join(f"{decap_count.get((master, supply), 0)} on {supply}" for supply in SUPPLIES)
        lines.append(f"{master}: {per_cell[master] * 1e15:.1f} fF each, {counts}")

    # first-cycle droop on VDDT
    resistance = {net: drop[net][1] / (drop[net][0] / VOLTS) for net in drop}
    loop = resistance["VDDT"] + resistance["VSS"]
    step = (power[("open_1", "VDDT")] - power[("stopped", "VDDT")]) / VOLTS
    charge = power[("open_1", "VDDT")] / VOLTS * period * 1e-9
    constant = loop * total["VDDT"]
    droop = step * loop * (1.0 - math.exp(-period * 1e-9 / constant))
    lines.append("")
    for net in drop:
        lines.append(f"grid resistance {net}: {resistance[net] * 1e3:.1f} mohm "
                     f"({drop[net][1] * 1e3:.3f} mV at {drop[net][0] / VOLTS * 1e3:.2f} mA)")
    lines.append(f"first cycle on VDDT: {charge * 1e9:.3f} nC, step {step * 1e3:.2f} mA, "
                 f"loop {loop * 1e3:.1f} mohm, time constant {constant * 1e12:.1f} ps")
    lines.append(f"first-cycle droop estimate on VDDT: {droop * 1e3:.2f} mV ({droop / VOLTS * 100:.3f} %), "
                 f"charge over capacitance alone {charge / total['VDDT'] * 1e3:.1f} mV")
    text = "\n".join(lines) + "\n"
    (out / "profile.txt").write_text(text)
    print(text, end="")
    print("PROFILE PASS")


if __name__ == "__main__":
    main()
