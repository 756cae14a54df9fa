#!/usr/bin/env python3
import re
import sys


# the synthesized netlist joins a generate block to the scope below it with a dot
# (g_bank\[0\].u_bank/u_macro), while the simulator writes the block as a scope of its own,
# so each indexed scope is merged into its child before the tool matches names
def merged_path(stack):
    path = []
    joined = ""
    for name in stack:
        if joined:
            name = joined + "." + name
        if name.endswith("]"):
            joined = name
        else:
            path.append(name)
            joined = ""
    return path, joined


def bit_names(name, words):
    width = int(words[2])
    found = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
    if not found:
        return [name] if width == 1 else [f"{name}[{width - 1 - i}]" for i in range(width)]
    msb, lsb = int(found.group(1)), int(found.group(2))
    step = -1 if msb >= lsb else 1
    return [f"{name}[{msb + step * i}]" for i in range(width)]


def read_header(source, target):
    tree = {}
    stack = []
    signals = {}
    for line in source:
        words = line.split()
        if words[:1] == ["$scope"]:
            stack.append(words[2])
        elif words[:1] == ["$upscope"]:
            stack.pop()
        elif words[:1] == ["$var"]:
            path, joined = merged_path(stack)
            if joined:
                words[4] = joined + "." + words[4]
            node = tree
            for name in path:
                node = node.setdefault(name, {})
            node.setdefault(None, []).append(" ".join(words))
            if words[1] != "real":
                signals.setdefault(words[3], []).append(bit_names("/".join(path + [words[4]]), words))
        elif words[:1] == ["$enddefinitions"]:
            write_tree(tree, target, 0)
            target.write(line)
            break
        elif not stack:
            target.write(line)
    return signals


def write_tree(node, target, depth):
    for var in node.get(None, []):
        target.write(" " * depth + var + "\n")
    for name, child in node.items():
        if name is None:
            continue
        target.write(" " * depth + "$scope module " + name + " $end\n")
        write_tree(child, target, depth + 1)
        target.write(" " * depth + "$upscope $end\n")


# toggles and time high of every bit, counted while the body is copied
# x and z count as 0
def count(source, target, signals):
    width = {code: len(names[0]) for code, names in signals.items()}
    value = dict.fromkeys(signals, 0)
    toggles = {code: [0] * width[code] for code in signals}
    high = {code: [0] * width[code] for code in signals}
    since = {code: [0] * width[code] for code in signals}
    now = 0
    for line in source:
        target.write(line)
        first = line[0]
        if first == "#":
            now = int(line[1:])
            continue
        if first in "bB":
            bits, code = line[1:].split()
            new = int(bits.translate(UNKNOWN), 2)
        elif first in "01xXzZ":
            code = line[1:].strip()
            new = 1 if first == "1" else 0
        else:
            continue
        if code not in value:
            continue
        old = value[code]
        changed = old ^ new
        size = width[code]
        while changed:
            low = changed & -changed
            bit = low.bit_length() - 1
            index = size - 1 - bit
            toggles[code][index] += 1
            if old & low:
                high[code][index] += now - since[code][index]
            since[code][index] = now
            changed ^= low
        value[code] = new
    for code in signals:
        for bit in range(width[code]):
            if value[code] >> bit & 1:
                index = width[code] - 1 - bit
                high[code][index] += now - since[code][index]
    return now, toggles, high


UNKNOWN = str.maketrans("xXzZ", "0000")

raw, rewritten, table = sys.argv[1:4]
with open(raw) as source, open(rewritten, "w") as target:
    signals = read_header(source, target)
    end, toggles, high = count(source, target, signals)

# the bench clock sets the unit of activity, transitions a cycle
clock = [code for code, names in signals.items() if any(bits == ["bohorok_tex_tb/clk"] for bits in names)]
if len(clock) != 1 or not end:
    sys.exit("power_vcd: no bench clock bohorok_tex_tb/clk in " + raw)
cycles = toggles[clock[0]][0] / 2.0

with open(table, "w") as target:
    for code, names in signals.items():
        for bits in names:
            for index, name in enumerate(bits):
                if "/dut/" in name:
                    target.write(f"{name} {toggles[code][index] / cycles:.6g} {high[code][index] / end:.6g}\n")

# rising edges at each macro clock pin against the bench clock
for code, names in signals.items():
    for bits in names:
        if bits[0].endswith("/u_macro/clk"):
            print(f"macro clock {bits[0][:-4]}: {toggles[code][0] / 2.0 / cycles * 100.0:.1f} % of clk edges")
