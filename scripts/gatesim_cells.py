#!/usr/bin/env python3
# ============================================================================
# gatesim_cells.py  Generates zero-delay ASAP7 cell models for Verilator
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"
SEQUENTIAL_LIBERTY = ["asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
                      "asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib",
                      "asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib"]
COMBINATIONAL_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                        "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
THRESHOLDS = ["L", "SL"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!*&|^\']+|[{}():;,]', re.S)


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\n", " ", text)
    # A few simple attributes of the kit end at the line without a semicolon
    text = re.sub(r"^(\s*\w+\s*:\s*[^;{}\n]*[^;{}\s])\s*$", r"\1;", text, flags=re.M)
    return TOKEN.findall(text)


def parse_group(items, position):
    """Attributes and subgroups of the group whose body starts at position."""
    group = {"attributes": {}, "groups": []}
    while position < len(items):
        word = items[position]
        if word == "}":
            return group, position + 1
        if items[position + 1] == ":":
            end = items.index(";", position)
            group["attributes"][word] = " ".join(items[position + 2:end]).strip('"')
            position = end + 1
            continue
        if items[position + 1] != "(":
            fail(f"Liberty: unexpected {word} {items[position + 1]}")
        close = items.index(")", position)
        arguments = [item.strip('"') for item in items[position + 2:close] if item != ","]
        if items[close + 1] == "{":
            body, position = parse_group(items, close + 2)
            body.update(kind=word, arguments=arguments)
            group["groups"].append(body)
        else:
            position = close + 2 if items[close + 1] == ";" else close + 1
    return group, position


def read_cells(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    items = tokens(path.read_text())
    start = items.index("{")
    library, _ = parse_group(items, start + 1)
    return [group for group in library["groups"] if group["kind"] == "cell"]


def expression(text):
    """A Liberty function as a Verilog expression."""
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()']|\S", text)
    result = []
    for word in words:
        if word == "'" or not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*&+|^()]", word):
            fail(f"Liberty function {text!r} uses {word!r}")
        operand = re.fullmatch(r"[A-Za-z_]\w*|[01]", word) or word in "(!"
        if operand and result and (re.fullmatch(r"[A-Za-z_]\w*|1'b[01]", result[-1]) or result[-1] == ")"):
            result.append("&")
        result.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(word, word))
    return " ".join(result).replace("~ ", "~").replace("( ", "(").replace(" )", ")")


def edge(text):
    """The event and level test of a single-signal clock or control expression."""
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_]\w*)\s*", text)
    if not match:
        fail(f"Liberty control {text!r} is not a single pin")
    inverted, pin = match.groups()
    return ("negedge " if inverted else "posedge ") + pin, ("!" if inverted else "") + pin


# ============================================================================
# Sequential models
# ============================================================================

def header(name, pins):
    ports = ", ".join(pin for pin, _ in pins)
    lines = [f"module {name} ({ports});"]
    for direction in ("output", "input"):
        names = [pin for pin, kind in pins if kind == direction]
        if names:
            lines.append(f"  {direction} {', '.join(names)};")
    return lines


def flop_model(cell, state):
    first, second = state["arguments"]
    attributes = state["attributes"]
    clock_event, _ = edge(attributes["clocked_on"])
    events = [clock_event]
    branches = []
    if "clear" in attributes and "preset" in attributes:
        both = {"L": "1'b0", "H": "1'b1"}.get(attributes.get("clear_preset_var1"))
        if both is None:
            fail(f"{cell['arguments'][0]}: clear_preset_var1 {attributes.get('clear_preset_var1')}")
        _, clear_level = edge(attributes["clear"])
        _, preset_level = edge(attributes["preset"])
        branches.append(f"if ({clear_level} && {preset_level}) {first} <= {both};")
    for control, value in (("clear", "1'b0"), ("preset", "1'b1")):
        if control in attributes:
            event, level = edge(attributes[control])
            events.append(event)
            branches.append(f"if ({level}) {first} <= {value};")
    branches.append(f"{first} <= {expression(attributes['next_state'])};")
    body = [f"  always @({' or '.join(events)})"]
    body += [f"    {'else ' if index else ''}{branch}" for index, branch in enumerate(branches)]
    return [f"  reg {first};", f"  wire {second} = ~{first};"] + body


# A latch, the enable latch of a clock gate included, takes its input at the
# opening edge only, as a flop does, so a value launched by the same edge never
# passes in zero-delay simulation. Changes while it is open are not followed.
def latch_model(state):
    first, second = state["arguments"]
    opening, _ = edge(state["attributes"]["enable"])
    return [f"  reg {first};",
            f"  wire {second} = ~{first};",
            f"  always @({opening}) {first} <= {expression(state['attributes']['data_in'])};"]


def clock_gate_model(cell, kind):
    roles = {}
    for pin in cell["groups"]:
        for role in ("clock", "enable", "test", "out"):
            if pin["kind"] == "pin" and pin["attributes"].get(f"clock_gate_{role}_pin") == "true":
                roles[role] = pin["arguments"][0]
    if set(roles) != {"clock", "enable", "test", "out"}:
        fail(f"{cell['arguments'][0]}: clock gate pins {roles}")
    if kind == "latch_posedge_precontrol":
        latched, gated = f"{roles['enable']} | {roles['test']}", "IQ"
    elif kind == "latch_posedge_postcontrol":
        latched, gated = roles["enable"], f"(IQ | {roles['test']})"
    elif kind == "latch_posedge":
        latched, gated = roles["enable"], "IQ"
    else:
        fail(f"{cell['arguments'][0]}: clock gate type {kind}")
    return ["  reg IQ;",
            f"  always @(negedge {roles['clock']}) IQ <= {latched};",
            f"  assign {roles['out']} = {roles['clock']} & {gated};"]


def sequential_model(cell):
    name = cell["arguments"][0]
    pins = [(group["arguments"][0], group["attributes"].get("direction"))
            for group in cell["groups"] if group["kind"] == "pin"
            and group["attributes"].get("direction") in ("input", "output")]
    states = [group for group in cell["groups"] if group["kind"] in ("ff", "latch")]
    gate = cell["attributes"].get("clock_gating_integrated_cell")
    lines = header(name, pins)
    if gate:
        lines += clock_gate_model(cell, gate)
    elif len(states) == 1 and states[0]["kind"] == "ff":
        lines += flop_model(cell, states[0])
    elif len(states) == 1:
        lines += latch_model(states[0])
    else:
        fail(f"{name}: no single ff, latch or clock gate")
    if not gate:
        for group in cell["groups"]:
            if group["kind"] == "pin" and group["attributes"].get("direction") == "output":
                lines.append(f"  assign {group['arguments'][0]} = {expression(group['attributes']['function'])};")
    return lines + ["endmodule", ""]


# ============================================================================
# Threshold wrappers of the combinational models
# ============================================================================

def wrappers(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    text = path.read_text()
    lines = []
    for name, ports, body in re.findall(r"^module\s+(\w+_ASAP7_75t_R)\s*\(([^)]*)\);(.*?)^endmodule",
                                        text, re.S | re.M):
        names = [port.strip() for port in ports.split(",") if port.strip()]
        directions = {}
        for direction, listed in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in listed.split(","):
                directions[port.strip()] = direction
        if set(directions) != set(names):
            fail(f"{path.name}: cannot read the ports of {name}")
        connections = ", ".join(f".{port}({port})" for port in names)
        for threshold in THRESHOLDS:
            lines += header(name[:-1] + threshold, [(port, directions[port]) for port in names])
            lines += [f"  {name} model ({connections});", "endmodule", ""]
    return lines


# ============================================================================
# Output
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", type=Path)
    parser.add_argument("--skip", nargs="*", default=[], type=Path,
                        help="model files whose modules are not generated again")
    args = parser.parse_args()

    defined = set()
    for path in args.skip:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))

    lines = ["// Generated by scripts/gatesim_cells.py from the ASAP7 Liberty and Verilog models",
             "`timescale 1ns/1ps", ""]
    count = 0
    for name in SEQUENTIAL_LIBERTY:
        for cell in read_cells(PLATFORM / "lib/NLDM" / name):
            if cell["arguments"][0] not in defined:
                lines += sequential_model(cell)
                count += 1
    for name in COMBINATIONAL_MODELS:
        lines += wrappers(PLATFORM / "verilog/stdcell" / name)
    if count == 0:
        fail("no sequential cell found in the Liberty files")

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines))
    print(f"{count} sequential models and {sum(line.startswith('module') for line in lines) - count}"
          f" threshold wrappers written to {args.output}")


if __name__ == "__main__":
    main()
