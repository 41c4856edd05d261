#!/usr/bin/env python3
# usage: shift_chains.py --chains LIST [--chains BLOCK_LIST] --out DIR NETLIST ...

import argparse
import json
import re
import sys
from pathlib import Path

CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def key(name):
    # the chain list takes names from the database, where brackets are escaped
    return name.replace("\\", "")


def reference(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_netlists(paths):
    modules = {}
    for path in paths:
        current = None
        with open(path) as netlist:
            for line in netlist:
                found = MODULE.match(line)
                if found:
                    current = plain(found.group(1))
                    modules[current] = []
                    continue
                if current is None:
                    continue
                found = INSTANCE.match(line)
                if found and found.group(1) not in KEYWORDS:
                    modules[current].append((plain(found.group(1)), plain(found.group(2))))
    return modules


def cell_kind(master):
    found = CELL.match(master)
    if not found:
        return None
    base = found.group(1)
    if re.match(r"SDF[HL]x", base):
        return "scan"
    if re.match(r"DLLx", base):
        return "lockup"
    if re.match(r"(DFF|DHL|ICG)", base):
        return "other_state"
    return "logic"


def walk(modules, module, path, found):
    for master, name in modules[module]:
        here = path + [name]
        if master in modules:
            walk(modules, master, here, found)
        else:
            found.setdefault(cell_kind(master), {})["/".join(map(key, here))] = (here, master)


def fail(message):
    print(f"shift_chains: {message}")
    sys.exit(1)


def expand(chain, subs, instances, lockups):
    index = chain["index"]
    own = [key(name) for name in chain.get("cells", [])]
    segments = chain.get("segments") or ["top"]
    cells = []
    inverting = chain.get("inverting_stages", 0)
    for segment in segments:
        instance = key(segment if isinstance(segment, str) else segment.get("instance", "top"))
        if instance == "top":
            cells += own
            continue
        if instance not in instances:
            fail(f"chain {index}: segment {instance} is no block instance of the netlists given")
        design = instances[instance]
        if design not in subs:
            fail(f"chain {index}: no chain list given for {design} ({instance})")
        sub = [item for item in subs[design]["chains"] if item["index"] == index]
        if len(sub) != 1:
            fail(f"chain {index}: {design} has no chain {index}")
        cells += [f"{instance}/{key(name)}" for name in sub[0]["cells"]]
        inverting += sub[0]["inverting_stages"]

    # latches between clocks inside a segment hold no stage of their own
    stages = [name for name in cells if name not in lockups]
    return stages, inverting


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    for path in args.chains + args.netlists:
        if not Path(path).is_file():
            fail(f"missing {path}")

    lists = []
    for path in args.chains:
        try:
            with open(path) as handle:
                lists.append(json.load(handle))
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
    level = lists[0]
    subs = {item["design"]: item for item in lists[1:]}
    design = level["design"]

    modules = read_netlists(args.netlists)
    if design not in modules:
        fail(f"no module {design} in {' '.join(args.netlists)}")
    found = {}
    walk(modules, design, [], found)
    scan = found.get("scan", {})
    lockups = found.get("lockup", {})
    instances = {key(name): master for master, name in modules[design] if master in modules}
    if not scan:
        fail(f"{design} has no scan flops")

    # probes in netlist order, so that the compiled bench depends on the netlists only
    names = sorted(scan)
    probe = {name: index for index, name in enumerate(names)}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    words = (len(names) + 63) // 64
    with open(out / "probes.svh", "w") as handle:
        handle.write(f"localparam int PROBES = {len(names)};\n")
        handle.write(f"localparam int PROBE_WORDS = {words};\n")
        handle.write("logic [63:0] probe [PROBE_WORDS];\n")
        for word in range(words):
            bits = []
            for bit in range(63, -1, -1):
                index = word * 64 + bit
                if index < len(names):
                    path, _ = scan[names[index]]
                    bits.append("dut." + ".".join(reference(part) for part in path) + ".QN")
                else:
                    bits.append("1'b0")
            handle.write(f"assign probe[{word}] = {{{', '.join(bits)}}};\n")
    with open(out / "names.txt", "w") as handle:
        handle.write("\n".join(names) + "\n")
    # chains in shift order, first stage nearest scan_in
    chains = sorted(level["chains"], key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(8)):
        fail(f"chains {[chain['index'] for chain in chains]} listed, not 0 to 7")
    listed = {}
    rows = []
    for chain in chains:
        index = chain["index"]
        for port in ("scan_in", "scan_out"):
            if chain.get(port, f"{port}[{index}]") != f"{port}[{index}]":
                fail(f"chain {index} is listed on {chain[port]}")
        cells, inverting = expand(chain, subs, instances, lockups)
        if not cells:
            fail(f"chain {index} is empty")
        for position, name in enumerate(cells):
            if name not in probe:
                fail(f"chain {index} stage {position}: {name} is no scan flop of the netlist")
            if name in listed:
                fail(f"{name} is on chain {listed[name]} and chain {index}")
            listed[name] = index
        lockup = chain.get("lockup")
        if lockup is not None and key(lockup) not in lockups:
            fail(f"chain {index}: lockup {lockup} is no DLL latch of the netlist")
        rows.append((index, cells, inverting))
        print(f"chain {index}: {len(cells)} stages, {inverting} inverting, lockup {lockup}")

    unlisted = [name for name in names if name not in listed]
    if unlisted:
        fail(f"{len(unlisted)} scan flops are on no chain, first {unlisted[0]}")
    others = found.get("other_state", {})
    if others:
        print(f"note: {len(others)} flops, latches and clock gates outside the chains (not scan cells)")

    with open(out / "chains.txt", "w") as handle:
        handle.write(f"{len(rows)}\n")
        for index, cells, inverting in rows:
            handle.write(f"{index} {len(cells)} {inverting % 2}\n")
            handle.write(" ".join(str(probe[name]) for name in cells) + "\n")


if __name__ == "__main__":
    main()
