# ============================================================================
# scan_shift_sim.py : cell models and harness for netlist simulations
# ============================================================================

import argparse
import os
import re
import sys

KIT_MODELS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVORS = ["R", "L", "SL"]

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")

# A spare flop whose scan input is still on its cluster's tie net is on no chain
SPARE_OFF_CHAIN = re.compile(r"^spare_\d+_\w+$")
SPARE_TIE = re.compile(r"\.SI\(\s*(spare_\d+_low)\s*\)")


# ---------------------------------------------------------------- cell models
# The kit ships its behavioural models for RVT alone. The LVT and SLVT cells
# have the same functions, so each flavour gets a copy with its own suffix.
# The UDPs in the files are guarded by ifdef, so the copies define them once.
def write_models(out_dir):
    os.makedirs(out_dir, exist_ok=True)
    written = []
    for name in KIT_FILES:
        path = os.path.join(KIT_MODELS, name)
        if not os.path.isfile(path):
            sys.exit(f"scan_shift_sim: no kit model {path}")
        with open(path) as source:
            text = source.read()
        for flavor in FLAVORS:
            target = os.path.join(out_dir, f"{flavor}_{name}")
            with open(target, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            written.append(target)
    with open(os.path.join(out_dir, "models.f"), "w") as out:
        out.write("\n".join(os.path.abspath(path) for path in written) + "\n")
    return written


# ---------------------------------------------------------------- netlist
# A structural netlist as the layout tools write it: module headers, port and
# wire declarations, assigns and instances. Any other statement stops the run.
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)$")
INSTANCE = re.compile(r"^(\\\S+|\w+)\s+(\\\S+|\w+)\s*(\(.*\))?$", re.S)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def read_netlist(path, modules):
    with open(path) as source:
        text = strip_comments(source.read())
    module = None
    for number, statement in enumerate(text.split(";")):
        statement = " ".join(statement.split())
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            name = statement.split()[1].split("(")[0]
            module = {"ports": [], "widths": {}, "directions": {}, "instances": [], "names": [], "off_chain": []}
            modules[name] = module
            continue
        if module is None:
            sys.exit(f"scan_shift_sim: {path}: statement outside a module: {statement[:80]}")
        match = DECLARATION.match(statement)
        if match:
            kind, _, high, low, name = match.groups()
            if kind != "wire":
                module["ports"].append(name)
                module["directions"][name] = kind
                module["widths"][name] = abs(int(high) - int(low)) + 1 if high is not None else 1
            continue
        if statement.startswith("assign "):
            continue
        match = INSTANCE.match(statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "reg", "module"):
            module["instances"].append(match.group(1))
            module["names"].append(match.group(2))
            if SPARE_OFF_CHAIN.match(match.group(2)) and SPARE_TIE.search(match.group(3) or ""):
                module["off_chain"].append(match.group(2))
            continue
        sys.exit(f"scan_shift_sim: {path}: statement not understood: {statement[:80]}")


def count_cells(name, modules, pattern):
    total = 0
    for master in modules[name]["instances"]:
        if master in modules:
            total += count_cells(master, modules, pattern)
        elif pattern.match(master):
            total += 1
    return total


def off_chain(name, modules, prefix=""):
    names = [prefix + instance for instance in modules[name]["off_chain"]]
    for master, instance in zip(modules[name]["instances"], modules[name]["names"]):
        if master in modules:
            names += off_chain(master, modules, prefix + instance.lstrip("\\") + "/")
    return names


def unknown_masters(name, modules, known):
    missing = set()
    for master in modules[name]["instances"]:
        if master in modules:
            missing |= unknown_masters(master, modules, known)
        elif master not in known:
            missing.add(master)
    return missing


# ---------------------------------------------------------------- harness
# The harness holds the level in shift mode: scan_en and test_mode high,
# resets inactive and every other input low. Only the clock and the chains
# reach the testbench.
def write_harness(top, module, chains, path):
    connections = []
    for port in module["ports"]:
        width = module["widths"][port]
        if port in ("clk", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module["directions"][port] != "input":
            continue
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            connections.append(f".{port}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{port}({{{width}{{1'b0}}}})")
    body = ",\n    ".join(connections)
    with open(path, "w") as out:
        out.write("module scan_harness (\n")
        out.write("  input  wire clk,\n")
        out.write(f"  input  wire [{chains - 1}:0] scan_in,\n")
        out.write(f"  output wire [{chains - 1}:0] scan_out\n);\n")
        out.write(f"  {top} dut (\n    {body}\n  );\nendmodule\n")


def main():
    parser = argparse.ArgumentParser(description="Cell models and shift-mode harness for a netlist.")
    parser.add_argument("--models", required=True, help="folder for the kit's cell models")
    parser.add_argument("--netlist", nargs="*", default=[], help="the level's netlists, its partitions' too")
    parser.add_argument("--top", help="module of the level")
    parser.add_argument("--harness", help="file for the shift-mode harness")
    parser.add_argument("--extra", nargs="*", default=[], help="model files of macros")
    args = parser.parse_args()

    write_models(args.models)
    if not args.netlist:
        return

    modules = {}
    for path in args.netlist:
        read_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"scan_shift_sim: no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    if "scan_in" not in top["widths"] or top["widths"].get("scan_out") != top["widths"]["scan_in"]:
        sys.exit(f"scan_shift_sim: {args.top} has no matching scan_in and scan_out")

    known = set()
    for path in args.extra + [os.path.join(args.models, name) for name in os.listdir(args.models)]:
        if path.endswith(".v"):
            with open(path) as source:
                known |= set(re.findall(r"^\s*module\s+(\w+)", source.read(), re.M))
    missing = unknown_masters(args.top, modules, known)
    if missing:
        sys.exit(f"scan_shift_sim: no model of {', '.join(sorted(missing))}")

    chains = top["widths"]["scan_in"]
    spares = off_chain(args.top, modules)
    flops = count_cells(args.top, modules, SCAN_FLOP) - len(spares)
    plain = count_cells(args.top, modules, re.compile(r"^(DFF|DHL|DLL|ASYNC)\w*_ASAP7_75t_\w+$"))
    if flops == 0:
        sys.exit(f"scan_shift_sim: {args.top} holds no scan flop")
    write_harness(args.top, top, chains, args.harness)
    with open(os.path.join(os.path.dirname(args.harness), "off_chain.txt"), "w") as out:
        out.write("".join(f"{name}\n" for name in sorted(spares)))
    print(f"CHAINS={chains} FLOPS={flops} PLAIN={plain} OFF_CHAIN={len(spares)}")


if __name__ == "__main__":
    main()
