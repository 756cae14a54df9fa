#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
PARTITION = "sampler_partition"
TOP = "bohorok_tex"
CHAINS = {PARTITION: 4, TOP: 9}


# a check that cannot run exits with 2, a failed one with 1
def stop(message):
    print(f"scan: {message}")
    sys.exit(2)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []


class Instance:
    def __init__(self, master, name, start):
        self.master = master
        self.name = name
        self.pins = {}
        self.start = start
        self.end = start


# netlist reader for the flat netlists that OpenROAD writes
def bits(name, declared):
    if name in declared:
        msb, lsb = declared[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda m: " " * len(m.group(0)), open(path).read(), flags=re.S)
    tokens = [(m.group(0), m.start()) for m in TOKEN.finditer(text)]
    modules = {}
    position = 0

    def peek(offset=0):
        return tokens[position + offset][0] if position + offset < len(tokens) else ""

    def take(expected=None):
        nonlocal position
        word = tokens[position][0]
        if expected is not None and word != expected:
            stop(f"{path}: expected {expected!r} at {word!r} (offset {tokens[position][1]})")
        position += 1
        return word

    def reference(module):
        if peek() == "{":
            take("{")
            result = []
            while peek() != "}":
                result += reference(module)
                if peek() == ",":
                    take(",")
            take("}")
            return result
        word = take()
        if "'" in word:
            width, value = word.split("'")
            return [f"const:{value}"] * int(width)
        name = word
        if peek() == "[":
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return bits(name, module.ranges)

    while position < len(tokens):
        take("module")
        module = Module(take())
        modules[module.name] = module
        while take() != ";":
            pass
        while peek() != "endmodule":
            word = take()
            if word in ("input", "output", "inout", "wire"):
                span = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    span = (msb, lsb)
                while True:
                    name = take()
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        for bit in bits(name, module.ranges):
                            module.ports[bit] = word
                    if take() == ";":
                        break
            elif word == "assign":
                left = reference(module)
                take("=")
                right = reference(module)
                take(";")
                module.aliases += list(zip(left, right))
            else:
                instance = Instance(word, take(), tokens[position - 1][1])
                take("(")
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    instance.pins[pin] = reference(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                instance.end = tokens[position][1] + 1
                take(";")
                module.instances.append(instance)
        take("endmodule")
    return modules, text


# pin directions of the cell and memory models
def read_directions(paths):
    directions = {}
    for path in paths:
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", open(path).read(), flags=re.S):
            name = re.match(r"\s*(\\\S+|\w+)", body).group(1)
            pins = directions.setdefault(name, {})
            for direction, names in re.findall(
                    r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([\w\s,]+?)(?=[;)]|,\s*(?:input|output|inout)\b)",
                    body):
                for pin in re.split(r"[\s,]+", names.strip()):
                    if pin:
                        pins[pin] = direction
    return directions


class Nets:
    def __init__(self, module):
        self.parent = {}
        for left, right in module.aliases:
            self.parent[self.find(left)] = self.find(right)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        return root


def pin_bits(instance, pin, definition):
    connected = instance.pins.get(pin, [])
    if definition is not None and pin in definition.ranges:
        return dict(zip(bits(pin, definition.ranges), connected))
    if len(connected) > 1:
        return {f"{pin}[{len(connected) - 1 - i}]": net for i, net in enumerate(connected)}
    return {pin: connected[0] if connected else None}


# backward trace from each scan output through flops, buffers and inverters
def trace_module(module, modules, directions, summaries):
    nets = Nets(module)
    drivers = {}
    for instance in module.instances:
        definition = modules.get(instance.master)
        for pin in instance.pins:
            if definition is not None:
                direction = definition.ports.get(next(iter(pin_bits(instance, pin, definition))), "input")
            else:
                direction = directions.get(instance.master, {}).get(pin)
                if direction is None:
                    stop(f"no model gives the direction of {instance.master} pin {pin}")
            if direction != "output":
                continue
            for bit, net in pin_bits(instance, pin, definition).items():
                if net is not None:
                    drivers.setdefault(nets.find(net), []).append((instance, bit))
    inputs = {nets.find(port): port for port, direction in module.ports.items() if direction == "input"}

    chains = []
    for k in range(CHAINS[module.name]):
        chain = {"index": k, "flops": [], "length": 0, "inversions": 0, "source": None, "fault": None,
                 "partitions": []}
        net = nets.find(f"scan_out[{k}]")
        seen = set()
        while chain["fault"] is None:
            if net in inputs:
                match = re.fullmatch(r"scan_in\[(\d+)\]", inputs[net])
                if match:
                    chain["source"] = int(match.group(1))
                else:
                    chain["fault"] = f"reaches input {inputs[net]}"
                break
            if net in seen:
                chain["fault"] = f"loops at net {net}"
                break
            seen.add(net)
            found = drivers.get(net, [])
            if len(found) != 1:
                chain["fault"] = f"net {net} has {len(found)} drivers"
                break
            instance, pin = found[0]
            master = instance.master
            if master.startswith("SDFH") and pin == "QN":
                chain["flops"].append(instance.name)
                chain["length"] += 1
                chain["inversions"] += 1
                net = nets.find(instance.pins["SI"][0])
            elif re.match(r"(BUF|HB|CKBUF)", master):
                net = nets.find(instance.pins["A"][0])
            elif re.match(r"(INV|CKINV)", master):
                chain["inversions"] += 1
                net = nets.find(instance.pins["A"][0])
            elif master in summaries and re.fullmatch(r"scan_out\[\d+\]", pin):
                inner = summaries[master][int(pin[9:-1])]
                if inner["fault"] or inner["source"] is None:
                    chain["fault"] = f"enters {instance.name}, whose chain {inner['index']} is broken"
                    break
                chain["partitions"].append(f"{instance.name}/{inner['index']}")
                chain["length"] += inner["length"]
                chain["inversions"] += inner["inversions"]
                connected = pin_bits(instance, "scan_in", modules[master])
                net = nets.find(connected[f"scan_in[{inner['source']}]"])
            else:
                chain["fault"] = f"net {net} is driven by {master} {instance.name}/{pin}"
        chain["flops"].reverse()
        chain["partitions"].reverse()
        if chain["fault"] is None and chain["source"] != k:
            chain["fault"] = f"starts at scan_in[{chain['source']}]"
        chains.append(chain)

    # every scan flop on exactly one chain, every partition chain used once
    faults = []
    owners = {}
    for chain in chains:
        for flop in chain["flops"]:
            owners.setdefault(flop, []).append(chain["index"])
    flops = [instance.name for instance in module.instances if instance.master.startswith("SDFH")]
    off_chain = [flop for flop in flops if flop not in owners]
    shared = [flop for flop, owner in owners.items() if len(owner) > 1]
    if off_chain:
        faults.append(f"{len(off_chain)} scan flops on no chain, first {off_chain[0]}")
    if shared:
        faults.append(f"{len(shared)} scan flops on more than one chain, first {shared[0]}")
    for instance in module.instances:
        if instance.master in summaries:
            used = [p for chain in chains for p in chain["partitions"] if p.startswith(instance.name + "/")]
            if sorted(used) != [f"{instance.name}/{j}" for j in range(CHAINS[instance.master])]:
                faults.append(f"{instance.name} chains used: {', '.join(sorted(used)) or 'none'}")
    return chains, faults, len(flops)


# a copy with one link rewired: the middle flop of chain 1 takes the SI net of the middle flop of chain 2
def rewire(module, text, chains, path):
    by_name = {instance.name: instance for instance in module.instances}
    victim = by_name[chains[1]["flops"][len(chains[1]["flops"]) // 2]]
    donor = by_name[chains[2]["flops"][len(chains[2]["flops"]) // 2]]
    statement = text[victim.start:victim.end]
    donor_net = donor.pins["SI"][0]
    changed, count = re.subn(r"\.SI\([^)]*\)", lambda m: f".SI({donor_net} )", statement)
    if count != 1:
        stop(f"cannot rewire {victim.name}")
    open(path, "w").write(text[:victim.start] + changed + text[victim.end:])
    return victim.name, donor.name


def simulate(arguments, cycles):
    build = arguments.build
    define = ["+define+SCAN_TOP"] if arguments.level == TOP else []
    sources = [arguments.bench] + arguments.netlist + [arguments.models] + arguments.memory
    binary = os.path.join(build, "obj", "Vscan_shift_tb")
    log = os.path.join(build, "verilator.log")
    command = ["verilator", "--binary", "--timing", "-O1", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "scan_shift_tb", "-Mdir",
               os.path.join(build, "obj")] + define + sources
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            print(open(log).read()[-3000:])
            stop(f"Verilator build failed, see {log}")
    trace = os.path.join(build, "shift.trace")
    if os.path.exists(trace):
        os.remove(trace)
    try:
        run = subprocess.run([binary, f"+cycles={cycles}", f"+seed={arguments.seed}", f"+trace={trace}"],
                             capture_output=True, text=True, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        stop(f"simulation ran past {arguments.timeout} s")
    open(os.path.join(build, "run.log"), "w").write(run.stdout + run.stderr)
    if run.returncode != 0 or not os.path.exists(trace):
        stop(f"simulation failed ({run.returncode}): {run.stdout[-500:]}{run.stderr[-500:]}")
    rows = [line.split() for line in open(trace)]
    if len(rows) != cycles:
        stop(f"trace has {len(rows)} cycles, not {cycles}")
    width = CHAINS[arguments.level]
    inputs = ["".join(row[0][width - 1 - k] for row in rows) for k in range(width)]
    outputs = ["".join(row[1][width - 1 - k] for row in rows) for k in range(width)]
    return inputs, outputs


def invert(stream):
    return stream.translate(str.maketrans("01", "10"))


# the input and delay that an output follows over the last part of the run, if any
def observed(output, inputs, window):
    cycles = len(output)
    for delay in range(cycles - window + 1):
        for k, stream in enumerate(inputs):
            tail = output[delay:]
            if tail == stream[:cycles - delay]:
                return f"follows scan_in[{k}] after {delay}, true"
            if tail == invert(stream[:cycles - delay]):
                return f"follows scan_in[{k}] after {delay}, inverted"
    return "follows no scan input"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=[PARTITION, TOP], required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--models", required=True)
    parser.add_argument("--memory", action="append", default=[])
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--build", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("--rewire", action="store_true")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    modules = {}
    texts = {}
    for path in arguments.netlist:
        found, text = read_netlist(path)
        for name in found:
            texts[name] = (text, path)
        modules.update(found)
    for name in (arguments.level, PARTITION):
        if name not in modules:
            stop(f"no module {name} in {' '.join(arguments.netlist)}")
    directions = read_directions([arguments.models] + arguments.memory)

    summaries = {}
    faults = []
    flop_count = 0
    order = [PARTITION] if arguments.level == PARTITION else [PARTITION, TOP]
    for name in order:
        chains, module_faults, count = trace_module(modules[name], modules, directions, summaries)
        summaries[name] = chains
        faults += [f"{name}: {fault}" for fault in module_faults]
        flop_count += count * (4 if name == PARTITION and arguments.level == TOP else 1)

    # negative case: rewire, then read and trace the copy again
    if arguments.rewire:
        text, path = texts[arguments.level]
        copy = os.path.join(arguments.build, "rewired_" + os.path.basename(path))
        victim, donor = rewire(modules[arguments.level], text, summaries[arguments.level], copy)
        print(f"scan: {copy} has {victim}/SI on the net of {donor}/SI")
        arguments.netlist = [copy if p == path else p for p in arguments.netlist]
        modules.update(read_netlist(copy)[0])
        summaries.pop(arguments.level)
        faults = [fault for fault in faults if not fault.startswith(arguments.level + ":")]
        chains, module_faults, count = trace_module(modules[arguments.level], modules, directions, summaries)
        summaries[arguments.level] = chains
        faults += [f"{arguments.level}: {fault}" for fault in module_faults]

    chains = summaries[arguments.level]
    # the pattern is twice the longest chain, or twice all flops where a chain is broken
    if any(chain["fault"] for chain in chains):
        longest = flop_count
    else:
        longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest
    inputs, outputs = simulate(arguments, cycles)

    # shift check
    failed = bool(faults)
    print(f"scan: {arguments.level}, {flop_count} scan flops, {cycles} shift cycles, seed {arguments.seed}")
    print(f"{'chain':>5} {'length':>7} {'polarity':>9} {'checked':>8}  result")
    for chain in chains:
        k = chain["index"]
        polarity = "inverted" if chain["inversions"] % 2 else "true"
        if chain["fault"] is not None:
            result = f"FAIL netlist: {chain['fault']}; simulation {observed(outputs[k], inputs, cycles // 2)}"
            failed = True
            print(f"{k:>5} {'-':>7} {'-':>9} {'-':>8}  {result}")
            continue
        length = chain["length"]
        expected = inputs[k][:cycles - length]
        if polarity == "inverted":
            expected = invert(expected)
        seen = outputs[k][length:]
        mismatches = [length + i for i, (a, b) in enumerate(zip(seen, expected)) if a != b]
        if mismatches:
            failed = True
            result = (f"FAIL {len(mismatches)} bits differ, first at cycle {mismatches[0]}; simulation "
                      f"{observed(outputs[k], inputs, cycles // 2)}")
        else:
            result = "pass"
        if chain["partitions"]:
            result += f" ({len(chain['flops'])} spine flops, then {' and '.join(chain['partitions'])})"
        print(f"{k:>5} {length:>7} {polarity:>9} {len(seen):>8}  {result}")
    for fault in faults:
        print(f"scan: FAIL {fault}")
    print(f"scan: {arguments.level} {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
