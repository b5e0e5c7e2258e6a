#!/usr/bin/env python3
# usage: liberty_models.py NETLIST MODELS_FOLDER OUTPUT
# Writes a model of every kit cell of the netlist that has no model of its own in MODELS_FOLDER:
# combinational cells from their Liberty functions, integrated clock gates of the kind
# latch_posedge_precontrol from their Liberty pin roles, and plain positive-edge flops from their
# ff group. Any other sequential cell is an error.
import glob
import gzip
import os
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.?)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def used_cells(netlist):
    cells = {}
    with open(netlist) as source:
        for line in source:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            connected = match.group(3) not in ("", ")")
            cells[match.group(1)] = cells.get(match.group(1), False) or connected
    return cells


def read_liberty(path, wanted, cells):
    opener = gzip.open if path.endswith(".gz") else open
    cell = pin = flop = None
    depth = 0
    with opener(path, "rt") as source:
        for line in source:
            text = line.strip()
            if depth == 1 and text.startswith("cell ("):
                name = text[6:text.index(")")].strip().strip('"')
                cell = name if name in wanted else None
                if cell:
                    cells[cell] = {"pins": [], "sequential": False, "clock_gate": None, "groups": [], "flops": []}
            elif cell and depth == 2:
                if text.startswith("pin ("):
                    pin = {"name": text[5:text.index(")")].strip().strip('"'), "direction": None, "function": None}
                    cells[cell]["pins"].append(pin)
                elif re.match(r"(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b", text):
                    cells[cell]["sequential"] = True
                    cells[cell]["groups"].append(re.match(r"\w+", text).group(0))
                    match = re.match(r"ff\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*\{", text)
                    if match:
                        flop = {"variables": match.groups()}
                        cells[cell]["flops"].append(flop)
                    match = re.match(r'clock_gating_integrated_cell\s*:\s*"?(\w+)"?\s*;', text)
                    if match:
                        cells[cell]["clock_gate"] = match.group(1)
            elif cell and pin and depth == 3:
                match = re.match(r'(direction|function)\s*:\s*"?([^";]*)"?\s*;', text)
                if match:
                    pin[match.group(1)] = match.group(2).strip()
                match = re.match(r"clock_gate_(clock|enable|test|out)_pin\s*:\s*true\s*;", text)
                if match:
                    pin["role"] = match.group(1)
            elif cell and flop and depth == 3:
                match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
                if match:
                    flop[match.group(1)] = match.group(2).strip()
            depth += line.count("{") - line.count("}")
            if depth < 3:
                pin = flop = None
            if depth < 2:
                cell = None


def expression(function):
    if not re.fullmatch(r"[\w\s()!*+^]+", function):
        raise ValueError(f"function '{function}' has an operator this script does not translate")
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if text.strip() in ("0", "1"):
        return "1'b" + text.strip()
    return text


def clock_gate_model(name, cell):
    """A positive-edge integrated clock gate: the enable or the test enable, latched while the clock
    is low, gates the clock. Returns None unless the Liberty view gives exactly that kind and roles."""
    if cell["clock_gate"] != "latch_posedge_precontrol":
        return None
    roles = {pin.get("role"): pin for pin in cell["pins"] if pin["direction"] in ("input", "output")}
    if set(roles) != {"clock", "enable", "test", "out"} or len(roles) != 4:
        return None
    if roles["out"]["direction"] != "output" or any(roles[r]["direction"] != "input" for r in ("clock", "enable", "test")):
        return None
    clock, enable, test, out = (roles[r]["name"] for r in ("clock", "enable", "test", "out"))
    return (f"module {name} (output logic {out}, input logic {enable}, input logic {test}, input logic {clock});\n"
            f"  logic enable_latched;\n"
            f"  always_latch begin\n"
            f"    if (!{clock}) enable_latched = {enable} | {test};\n"
            f"  end\n"
            f"  assign {out} = {clock} & enable_latched;\n"
            f"endmodule\n")


def flop_model(name, cell):
    """A flop that takes next_state on the rising edge of its clocked_on pin, with its outputs as
    functions of the state. Returns None for banks, latches, a clear or preset, a falling edge or
    functions of anything else."""
    if cell["groups"] != ["ff"] or len(cell["flops"]) != 1:
        return None
    flop = cell["flops"][0]
    if set(flop) - {"variables", "clocked_on", "next_state", "power_down_function"}:
        return None
    if any(pin["direction"] not in ("input", "output") for pin in cell["pins"]):
        return None
    state, inverse = flop["variables"]
    inputs = {pin["name"] for pin in cell["pins"] if pin["direction"] == "input"}
    outputs = [pin for pin in cell["pins"] if pin["direction"] == "output"]
    if not outputs or {state, inverse} & {pin["name"] for pin in cell["pins"]}:
        return None

    def names(function):
        return set(re.findall(r"[A-Za-z_]\w*", function or ""))

    clock = flop.get("clocked_on", "")
    next_state = flop.get("next_state", "")
    if clock not in inputs or not next_state or not names(next_state) <= inputs - {clock}:
        return None
    if any(not pin["function"] or not names(pin["function"]) <= {state, inverse} for pin in outputs):
        return None
    try:
        body = [f"  assign {pin['name']} = {expression(pin['function'])};" for pin in outputs]
        next_value = expression(next_state)
    except ValueError:
        return None
    ports = ", ".join(f"{pin['direction']} wire {pin['name']}" for pin in cell["pins"])
    return (f"module {name} ({ports});\n"
            f"  logic {state};\n"
            f"  wire {inverse};\n"
            f"  assign {inverse} = ~{state};\n"
            f"  always_ff @(posedge {clock})\n"
            f"    {state} <= {next_value};\n"
            + "\n".join(body) + "\nendmodule\n")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: liberty_models.py NETLIST MODELS_FOLDER OUTPUT")
    netlist, models, output = sys.argv[1:]
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM")

    used = used_cells(netlist)
    own = {os.path.basename(path)[:-3] for path in glob.glob(os.path.join(models, "*.sv"))}
    wanted = {cell for cell in used if cell not in own}

    libraries = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_TT_nldm_2*.lib*")))
    if not libraries:
        sys.exit(f"liberty_models: no kit Liberty files in {kit}")
    cells = {}
    for library in libraries:
        read_liberty(library, wanted - cells.keys(), cells)

    errors = []
    modules = []
    generated = []
    flops = []
    for name in sorted(wanted):
        # tap, fill and decap cells have no Liberty view and no connections
        if name not in cells:
            if used[name]:
                errors.append(f"{name} is in no kit Liberty file and has no model in {models}")
            else:
                modules.append(f"module {name} ();\nendmodule\n")
            continue
        cell = cells[name]
        if cell["sequential"]:
            model, kind = clock_gate_model(name, cell), generated
            if model is None:
                model, kind = flop_model(name, cell), flops
            if model is None:
                errors.append(f"{name} is sequential and needs a model in {models}")
            else:
                modules.append(model)
                kind.append(name)
            continue
        ports = []
        body = []
        for pin in cell["pins"]:
            if pin["direction"] not in ("input", "output"):
                errors.append(f"{name}/{pin['name']} has direction {pin['direction']}")
                continue
            ports.append(f"{pin['direction']} wire {pin['name']}")
            if pin["direction"] == "output":
                if not pin["function"]:
                    errors.append(f"{name}/{pin['name']} has no function")
                    continue
                try:
                    body.append(f"  assign {pin['name']} = {expression(pin['function'])};")
                except ValueError as error:
                    errors.append(f"{name}/{pin['name']}: {error}")
        modules.append(f"module {name} ({', '.join(ports)});\n" + "\n".join(body) + "\nendmodule\n")

    if errors:
        for error in errors:
            print(f"liberty_models: {error}", file=sys.stderr)
        sys.exit(1)
    with open(output, "w") as target:
        target.write("\n".join(modules))
    print(f"liberty_models: {len(modules)} cell models, {len(generated)} of them clock gates from their Liberty roles"
          f" ({' '.join(generated) or 'none'}), {len(flops)} flops from their ff groups ({' '.join(flops) or 'none'}),"
          f" {len(used) - len(wanted)} cells with models of their own")


if __name__ == "__main__":
    main()
