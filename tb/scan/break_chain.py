#!/usr/bin/env python3
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_THROUGH = ("BUF", "HB", "INV", "CKINV")


def net_name(text):
    return text.strip().lstrip("\\").strip()


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: break_chain.py NETLIST COPY CHAIN")
    source, copy, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    with open(source) as handle:
        text = handle.read()

    # INSTANCES AND DRIVERS
    cells = {}
    pins = {}
    spans = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), net_name(match.group(2))
        if cell == "module":
            continue
        cells[name] = cell
        spans[name] = match.span(3)
        pins[name] = dict(PIN.findall(match.group(3)))
        for pin in ("Y", "QN"):
            if pin in pins[name]:
                drivers[net_name(pins[name][pin])] = (name, pin)

    # TRACE BACK FROM THE PORT
    # Buffers and inverters are passed through, and the last two flops are kept.
    net = f"scan_out[{chain}]"
    flops = []
    visited = set()
    while len(flops) < 2 and net in drivers and net not in visited:
        visited.add(net)
        name, pin = drivers[net]
        cell = cells[name]
        if cell.startswith("SDFH") and pin == "QN":
            flops.append(name)
            net = net_name(pins[name]["SI"])
        elif pin == "Y" and cell.startswith(PASS_THROUGH) and "A" in pins[name]:
            net = net_name(pins[name]["A"])
        else:
            break
    if len(flops) < 2:
        sys.exit(f"chain {chain}: fewer than two flops found before scan_out[{chain}] in {source}")
    last, bypassed = flops

    # EDIT THE COPY
    # The last flop takes the bypassed flop's scan input, so the chain is one flop shorter.
    start, end = spans[last]
    body = text[start:end]
    edited = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({pins[bypassed]['SI']})", body, count=1)
    with open(copy, "w") as handle:
        handle.write(text[:start] + edited + text[end:])
    print(f"chain {chain}: flop {bypassed} bypassed, {last} now shifts from its scan input")


if __name__ == "__main__":
    main()
