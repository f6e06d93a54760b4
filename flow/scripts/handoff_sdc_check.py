import os
import re
import sys

LEVELS = ("escallonia_gt", "gt_tile")
MODES = ("func", "shift")

# SDC 2.1 and what OpenSTA's write_sdc writes
SDC_COMMANDS = {
    "all_clocks", "all_inputs", "all_outputs", "all_registers", "create_clock",
    "create_generated_clock", "create_voltage_area", "current_design", "current_instance",
    "get_cells", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs", "get_nets",
    "get_pins", "get_ports", "group_path", "set_case_analysis", "set_clock_gating_check",
    "set_clock_groups", "set_clock_latency", "set_clock_sense", "set_clock_transition",
    "set_clock_uncertainty", "set_data_check", "set_disable_timing", "set_drive",
    "set_driving_cell", "set_false_path", "set_fanout_load", "set_hierarchy_separator",
    "set_ideal_latency", "set_ideal_network", "set_ideal_transition", "set_input_delay",
    "set_input_transition", "set_level_shifter_strategy", "set_level_shifter_threshold",
    "set_load", "set_logic_dc", "set_logic_one", "set_logic_zero", "set_max_area",
    "set_max_capacitance", "set_max_delay", "set_max_dynamic_power", "set_max_fanout",
    "set_max_leakage_power", "set_max_time_borrow", "set_max_transition",
    "set_min_capacitance", "set_min_delay", "set_min_pulse_width", "set_multicycle_path",
    "set_operating_conditions", "set_output_delay", "set_port_fanout_number",
    "set_propagated_clock", "set_resistance", "set_sense", "set_timing_derate", "set_units",
    "set_voltage", "set_wire_load_min_block_size", "set_wire_load_mode",
    "set_wire_load_model", "set_wire_load_selection_group",
}

failures = 0


def report(passed, message):
    global failures
    print(("pass  " if passed else "FAIL  ") + message)
    if not passed:
        failures += 1


def stop(message):
    print("FAIL  " + message)
    sys.exit(1)


# Command names of one logical line, and what is wrong with it. Words in
# braces are taken as they stand, as Tcl takes them.
def commands(text):
    names = []
    faults = []
    depth = 0
    starting = True
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            index += 2
            continue
        if depth == 0 and starting and not char.isspace():
            match = re.match(r"[^\s;\[\]{}]+", text[index:])
            if match:
                names.append(match.group(0))
                index += len(match.group(0))
                starting = False
                continue
            starting = False
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                faults.append("a closing brace without its opening one")
                depth = 0
        elif depth == 0 and char == "[":
            starting = True
        elif depth == 0 and char == ";":
            starting = True
        elif depth == 0 and char == "$":
            faults.append("substitutes a Tcl variable")
        index += 1
    if depth:
        faults.append("an unclosed brace")
    if text.count("[") - text.count("\\[") != text.count("]") - text.count("\\]"):
        faults.append("unbalanced brackets")
    return names, faults


def check_file(path, label):
    with open(path, encoding="utf-8") as source:
        lines = source.read().split("\n")
    count = 0
    clocks = 0
    number = 0
    while number < len(lines):
        start = number + 1
        text = lines[number]
        while text.endswith("\\") and number + 1 < len(lines):
            number += 1
            text = text[:-1] + " " + lines[number]
        number += 1
        text = text.strip()
        if not text or text.startswith("#"):
            continue
        where = f"{label} line {start}"
        names, faults = commands(text)
        for fault in faults:
            report(False, f"{where}: {fault} ({text[:80]})")
        if re.search(r"(^|[\s{\"'])/opt/", text):
            report(False, f"{where}: names a path under /opt ({text[:80]})")
        for position, name in enumerate(names):
            if name == "source":
                report(False, f"{where}: sources a file ({text[:80]})")
            elif name == "package":
                report(False, f"{where}: loads a Tcl package ({text[:80]})")
            elif name == "set":
                if not re.match(r"set sdc_version [0-9.]+$", text) or position:
                    report(False, f"{where}: sets a Tcl variable ({text[:80]})")
            elif name not in SDC_COMMANDS:
                report(False, f"{where}: calls {name}, which is not an SDC command ({text[:80]})")
        count += 1
        if names and names[0] == "create_clock":
            clocks += 1
    return count, clocks


# INPUTS
if len(sys.argv) != 2:
    stop("usage: handoff_sdc_check.py FOLDER")
folder = sys.argv[1]
if not os.path.isdir(folder):
    stop(f"hand-off folder {folder} is missing")

files = []
for root, _, names in os.walk(folder):
    files.extend(os.path.join(root, name) for name in names if name.endswith(".sdc"))
files.sort()
if not files:
    stop(f"no SDC in {folder}")

# MODES OF EACH LEVEL
clocks_of = {}
for path in files:
    label = os.path.relpath(path, folder)
    before = failures
    count, clocks = check_file(path, label)
    clocks_of[label] = clocks
    if failures == before:
        report(True, f"{label}: {count} commands, all of them SDC")
for level in LEVELS:
    for mode in MODES:
        label = os.path.join(level, f"{level}_{mode}.sdc")
        if label not in clocks_of:
            report(False, f"{level} has its {mode} mode ({label} is missing)")
        else:
            report(clocks_of[label] > 0, f"{level} has its {mode} mode ({label}, create_clock {clocks_of[label]} times)")

if failures:
    print(f"handoff_sdc_check: {failures} failed in {folder}")
    sys.exit(1)
print(f"handoff_sdc_check: all passed in {folder}")
