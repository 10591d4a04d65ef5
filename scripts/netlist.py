import os
import re
import sys

CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.ASCII)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "assign"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class NetlistError(Exception):
    pass


def strip_comments(text):
    # Comments become spaces of the same length, so that token positions stay those of the file.
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/", blank, text, flags=re.S)


def line_of(text, position):
    return text.count("\n", 0, position) + 1


# PARSER
# Structural Verilog as OpenROAD and Yosys write it: modules of declarations, assigns and instances.
# Anything else is an error, so that a count never skips a statement silently.
def parse(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    clean = strip_comments(text)
    modules = {}
    module = None
    statement = []
    for match in TOKEN.finditer(clean):
        token = match.group(0)
        if token == "endmodule":
            if module is None or statement:
                raise NetlistError(f"{path}:{line_of(clean, match.start())}: endmodule out of place")
            module = None
            continue
        if token != ";":
            statement.append((token, match.start(), match.end()))
            continue
        if not statement:
            continue
        if module is not None:
            add_statement(path, clean, module, statement)
        elif statement[0][0] == "module" and len(statement) > 1:
            name = statement[1][0]
            module = {"name": name, "instances": [], "nets": set()}
            if name in modules:
                raise NetlistError(f"{path}:{line_of(clean, statement[0][1])}: module {name} is defined twice")
            modules[name] = module
        else:
            raise NetlistError(f"{path}:{line_of(clean, statement[0][1])}: {statement[0][0]} outside a module")
        statement = []
    if module is not None or statement:
        raise NetlistError(f"{path}: ends inside a module or a statement")
    if not modules:
        raise NetlistError(f"{path}: no module")
    return text, modules


def add_statement(path, text, module, statement):
    first = statement[0][0]
    if first in DECLARATIONS:
        if first != "assign":
            depth = 0
            for token, start, end in statement[1:]:
                depth += {"[": 1, "]": -1}.get(token, 0)
                if depth == 0 and token not in ("]", ","):
                    module["nets"].add(token)
        return
    words = [token for token, start, end in statement]
    if len(words) < 4 or not re.match(r"^[A-Za-z_\\]", words[0]):
        where = f"{path}:{line_of(text, statement[0][1])}"
        raise NetlistError(f"{where}: cannot read the statement '{' '.join(words[:8])}'")
    position = 1
    if words[1] == "#":
        depth = 0
        for position in range(2, len(words)):
            depth += {"(": 1, ")": -1}.get(words[position], 0)
            if depth == 0:
                break
        position += 1
    if position + 1 >= len(words) or words[position + 1] != "(" or words[-1] != ")":
        where = f"{path}:{line_of(text, statement[0][1])}"
        raise NetlistError(f"{where}: cannot read the instance '{' '.join(words[:8])}'")
    module["instances"].append({
        "cell": first,
        "name": words[position],
        "span": (statement[0][1], statement[0][2]),
        "name_span": (statement[position][1], statement[position][2]),
        "pins": connections(words[position + 1:]),
    })


def connections(words):
    pins = {}
    position = 0
    while position < len(words):
        if words[position] == "." and position + 2 < len(words) and words[position + 2] == "(":
            depth = 0
            value = []
            for index in range(position + 2, len(words)):
                depth += {"(": 1, ")": -1}.get(words[index], 0)
                if depth == 0:
                    break
                value.append(words[index])
            pins[words[position + 1]] = " ".join(value[1:])
            position = index + 1
        else:
            position += 1
    return pins


def top_module(modules, name=None):
    if name is not None:
        if name not in modules:
            raise NetlistError(f"no module {name} among {', '.join(sorted(modules))}")
        return modules[name]
    used = {instance["cell"] for module in modules.values() for instance in module["instances"]}
    tops = [module for module in modules.values() if module["name"] not in used]
    if len(tops) != 1:
        raise NetlistError(f"{len(tops)} top modules: {', '.join(module['name'] for module in tops)}")
    return tops[0]


# CELL MODELS
# The kit's Verilog models come in RVT only. Each cell of the netlist gets a wrapper of its own
# name that instantiates the RVT model. Flop and latch outputs get a delay in the wrapper, because
# in a zero-delay simulation a flop behind a deeper clock buffer chain would otherwise take the new
# value of the flop before it.
OUTPUT_DELAY = "0.05"


def read_models(paths):
    models = {}
    for path in paths:
        try:
            with open(path) as handle:
                text = strip_comments(handle.read())
        except OSError as error:
            raise NetlistError(f"cannot read the cell models {path}: {error.strerror}")
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, ports, body = match.groups()
            directions = {}
            for kind, names in re.findall(r"\b(input|output)\s+([\w\s,]+);", body):
                for port in names.replace(",", " ").split():
                    directions[port] = kind
            order = [port.strip() for port in (ports or "").split(",") if port.strip()]
            if any(port not in directions for port in order):
                raise NetlistError(f"{path}: cannot read the ports of {name}")
            models[name] = [(port, directions[port]) for port in order]
    return models


def wrapper(name, model_name, ports):
    sequential = any(port == "CLK" for port, kind in ports) and not any(port == "GCLK" for port, kind in ports)
    names = ", ".join(port for port, kind in ports)
    lines = [f"module {name}_model ({names});" if ports else f"module {name}_model;"]
    for port, kind in ports:
        lines.append(f"  {kind} {port};")
    if not ports:
        lines.append("endmodule")
        return "\n".join(lines)
    bindings = []
    for port, kind in ports:
        if kind == "output" and sequential:
            lines.append(f"  wire {port}_cell;")
            bindings.append(f".{port}({port}_cell)")
        else:
            bindings.append(f".{port}({port})")
    lines.append(f"  {model_name} model ({', '.join(bindings)});")
    for port, kind in ports:
        if kind == "output" and sequential:
            lines.append(f"  assign #{OUTPUT_DELAY} {port} = {port}_cell;")
    lines.append("endmodule")
    return "\n".join(lines)


def write_for_simulation(paths, models_paths, out_dir):
    models = read_models(models_paths)
    used = set()
    renamed = []
    outputs = []
    for path in paths:
        text, modules = parse(path)
        edits = []
        for module in modules.values():
            for instance in module["instances"]:
                match = CELL.match(instance["cell"])
                if match:
                    used.add(instance["cell"])
                    edits.append((instance["span"][1], "_model"))
                # Verilog allows no instance and net of one name in a module, which the flow's
                # netlists can hold. The instance takes another name for the simulation.
                if instance["name"] in module["nets"]:
                    edits.append((instance["name_span"][1], "_instance"))
                    renamed.append(instance["name"])
        pieces = []
        last = 0
        for end, addition in sorted(edits):
            pieces.append(text[last:end])
            pieces.append(addition)
            last = end
        pieces.append(text[last:])
        target = os.path.join(out_dir, f"{len(outputs)}_{os.path.basename(path)}")
        with open(target, "w") as handle:
            handle.write("".join(pieces))
        outputs.append(target)

    missing = []
    wrappers = ["`timescale 1ns/1ps"]
    for cell in sorted(used):
        base = CELL.match(cell).group(1)
        model_name = f"{base}_ASAP7_75t_R"
        if model_name not in models:
            missing.append(cell)
            continue
        wrappers.append(wrapper(cell, model_name, models[model_name]))
    if missing:
        raise NetlistError(f"no model for {len(missing)} cells: {', '.join(missing[:8])}")
    if renamed:
        print(f"netlist: {len(renamed)} instances renamed that share a net's name, such as {renamed[0]}", file=sys.stderr)
    cells = os.path.join(out_dir, "cells.v")
    with open(cells, "w") as handle:
        handle.write("\n\n".join(wrappers) + "\n")
    return [cells] + outputs


# CELL COUNTS
def count_cells(path, name=None):
    text, modules = parse(path)
    module = top_module(modules, name)
    counts = {"standard": 0, "physical": 0, "other": 0, "vt": {}, "cells": {}}
    for instance in module["instances"]:
        cell = instance["cell"]
        match = CELL.match(cell)
        counts["cells"][cell] = counts["cells"].get(cell, 0) + 1
        if not match:
            counts["other"] += 1
        elif PHYSICAL.match(match.group(1)):
            counts["physical"] += 1
        else:
            counts["standard"] += 1
            counts["vt"][match.group(2)] = counts["vt"].get(match.group(2), 0) + 1
    return module["name"], counts


def main(arguments):
    if len(arguments) < 1:
        raise NetlistError("usage: netlist.py simulate OUT_DIR MODELS... -- NETLIST... | count NETLIST MODULE CELL_PATTERN [NAME_PATTERN]")
    command = arguments[0]
    if command == "simulate":
        if "--" not in arguments:
            raise NetlistError("simulate needs -- before the netlists")
        split = arguments.index("--")
        out_dir = arguments[1]
        models_paths = arguments[2:split]
        paths = arguments[split + 1:]
        if not paths:
            raise NetlistError("no netlist given")
        os.makedirs(out_dir, exist_ok=True)
        print("\n".join(write_for_simulation(paths, models_paths, out_dir)))
    elif command == "count":
        if len(arguments) not in (4, 5):
            raise NetlistError("count needs NETLIST MODULE CELL_PATTERN [NAME_PATTERN]")
        text, modules = parse(arguments[1])
        module = top_module(modules, arguments[2])
        pattern = re.compile(arguments[3])
        names = re.compile(arguments[4] if len(arguments) == 5 else "")
        print(sum(1 for instance in module["instances"]
                  if pattern.match(instance["cell"]) and names.match(instance["name"].lstrip("\\"))))
    else:
        raise NetlistError(f"unknown command {command}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except NetlistError as error:
        print(f"netlist: {error}", file=sys.stderr)
        sys.exit(1)
