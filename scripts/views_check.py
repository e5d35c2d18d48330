#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def sdc_commands(text):
    commands = []
    pending = ""
    for line in text.splitlines():
        if not pending and (not line.strip() or line.startswith("#")):
            continue
        if line.endswith("\\"):
            pending += line[:-1].rstrip() + " "
            continue
        commands.append(" ".join((pending + line).split()))
        pending = ""
    return commands


def session_lines(path, key):
    lines = [line.split() for line in read(path).splitlines() if line.startswith(key + " ")]
    if not lines:
        fail(f"{path} has no {key} line")
    return lines


# WRAPPER CONSTRAINTS

# The standalone SDC names registers inside the block, which the wrapper
# does not have. Clocks on ports, loads, drivers, case analysis and port
# budgets are kept, and a budget that counts from a register's clock arrival
# counts from the block's clock pin plus that arrival, as the flat run
# measured it. The exceptions act inside the block and are left out, and so
# are the derates, which the sign-off phase puts on the block instead.
def wrapper(arguments):
    references = {}
    for words in session_lines(arguments.flat, "REFERENCE"):
        if words[1] == arguments.phase:
            references[words[2]] = {"min": float(words[3]), "max": float(words[4])}
    commands = sdc_commands(read(arguments.standalone))
    generated = [re.search(r"-name (\S+)", command).group(1) for command in commands
                 if command.startswith("create_generated_clock") and "get_pins" in command]
    kept = ["set_units -time ps -capacitance fF"]
    derates = []
    for command in commands:
        names = set(re.findall(r"[^\s{}\[\]]+", command))
        if names & set(generated):
            continue
        verb = command.split()[0]
        if verb in ("create_clock", "create_generated_clock", "set_clock_uncertainty",
                    "set_propagated_clock", "set_load", "set_driving_cell", "set_case_analysis"):
            kept.append(command)
        elif verb == "set_timing_derate" and len(command.split()) == 3:
            derates.append(command.split()[1:])
        elif verb in ("set_input_delay", "set_output_delay"):
            reference = re.search(r" -reference_pin \[get_pins \{([^}]+)\}\]", command)
            if reference:
                side = "max" if " -max" in command else "min"
                if reference.group(1) not in references:
                    fail(f"the flat run gave no clock arrival at {reference.group(1)}")
                arrival = references[reference.group(1)][side]
                value = float(command.split()[1])
                value = value + arrival if verb == "set_input_delay" else value - arrival
                command = command.replace(reference.group(0), "")
                command = f"{verb} {value:.4f} " + " ".join(command.split()[2:])
            kept.append(command)
    if arguments.mode == "func":
        kept += [
            "# bb_i, bb_q and bb_valid change only on a quarter-rate edge, three",
            "# clk_mod periods before the bb_clk edge that samples them",
            "set_multicycle_path -setup -start 3 -from [get_clocks clk_mod] -to [get_clocks bb_clk]",
            "set_multicycle_path -hold -start 3 -from [get_clocks clk_mod] -to [get_clocks bb_clk]",
        ]
    if arguments.phase == "signoff":
        if len(derates) != 2:
            fail(f"{arguments.standalone} has no global early and late derate")
        kept.append("# The model's arcs are nominal, so the block's derates go on the instance")
        kept += [f"set_timing_derate -cell_delay {side} {value} [get_cells u_block]" for side, value in derates]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(kept) + "\n")


# COMPARISON

def figures(path, key, phase):
    found = {}
    for words in session_lines(path, key):
        if words[1] == phase:
            found[words[2]] = words[3:]
    return found


def port_rows(flat, model):
    for port, words in flat.items():
        if port not in model:
            fail(f"the model run has no figure for {port}")
        clock, values = words[0], [float(value) for value in words[1:]]
        model_clock, model_values = model[port][0], [float(value) for value in model[port][1:]]
        if len(values) == 2:
            # A register inside that a divided clock captures is related to
            # clk_mod in the model, so its setup slack differs by the two
            # clocks' uncertainty
            yield port, clock, "setup slack", values[0], model_values[0], clock == model_clock
            yield port, clock, "hold slack", values[1], model_values[1], True
        else:
            # The model holds one delay per arc, the slowest, so an early
            # arrival is not judged
            yield port, clock, "late arrival", values[0], model_values[0], True
            yield port, clock, "early arrival", values[1], model_values[1], False


def compare(arguments):
    flat = {phase: figures(arguments.flat, "PORT", phase) for phase in ("nominal", "signoff")}
    model = {phase: figures(path, "PORT", phase)
             for phase, path in (("nominal", arguments.model_nominal), ("signoff", arguments.model_signoff))}
    flat_clocks = {phase: figures(arguments.flat, "CLOCK", phase) for phase in ("nominal", "signoff")} \
        if arguments.clocks else {}
    signoff = {(port, figure): (value, model_value)
               for port, _, figure, value, model_value, _ in port_rows(flat["signoff"], model["signoff"])}
    rows = []
    for port, clock, figure, nominal, model_nominal, judged in port_rows(flat["nominal"], model["nominal"]):
        rows.append((port, clock, figure, nominal, model_nominal, judged) + signoff[(port, figure)])
    for port in arguments.clocks:
        nominal = [float(value) for value in flat_clocks["nominal"][port]]
        signoff = [float(value) for value in flat_clocks["signoff"][port]]
        model_nominal = float(figures(arguments.model_nominal, "CLOCK", "nominal")[port][1])
        model_signoff = [float(value) for value in figures(arguments.model_signoff, "CLOCK", "signoff")[port]]
        rows.append((port, port, "clock late", nominal[1], model_nominal, True, signoff[1], model_signoff[1]))
        rows.append((port, port, "clock early", nominal[0], model_nominal, False, signoff[0], model_signoff[0]))

    # A figure may differ by the tolerance or by 1% of its clock's period,
    # whichever is larger
    periods = {words[1]: float(words[2]) for words in session_lines(arguments.flat, "PERIOD")}
    misses = 0
    with open(arguments.table, "a") as handle:
        for port, clock, figure, nominal, model_nominal, judged, signoff, model_signoff in rows:
            difference = model_nominal - nominal
            verdict = "-"
            if judged:
                bound = max(arguments.tolerance, 0.01 * periods[clock])
                verdict = "ok" if abs(difference) <= bound else "MISS"
                misses += verdict == "MISS"
            row = [arguments.mode, arguments.corner, port, clock, figure,
                   f"{nominal:.1f}", f"{model_nominal:.1f}", f"{difference:+.1f}", verdict,
                   f"{signoff:.1f}", f"{model_signoff:.1f}", f"{model_signoff - signoff:+.1f}"]
            handle.write("\t".join(row) + "\n")
            print("  ".join(row))
    judged = sum(1 for row in rows if row[5])
    label = f"{arguments.mode} {arguments.corner}"
    bound = f"{arguments.tolerance} ps or 1% of the period"
    if misses:
        fail(f"{label}: {misses} of {judged} judged figures differ by more than {bound} "
             "between the model and the flat run")
    print(f"PASS {label}: {judged} judged figures within {bound}")


# FINDINGS TABLE

def table(arguments):
    rows = [line.split("\t") for line in read(arguments.tsv).splitlines() if line]
    if not rows:
        fail(f"{arguments.tsv} is empty")
    header = ["mode", "corner", "port", "clock", "figure", "flat", "model", "difference", "judged",
              "flat, sign-off derates", "model, derated instance", "difference"]
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {cell}" for cell in row[1:]]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wrapper")
    command.add_argument("standalone")
    command.add_argument("flat")
    command.add_argument("output")
    command.add_argument("--mode", required=True)
    command.add_argument("--phase", required=True, choices=("signoff", "nominal"))
    command.set_defaults(run=wrapper)

    command = commands.add_parser("compare")
    command.add_argument("flat")
    command.add_argument("model_nominal")
    command.add_argument("model_signoff")
    command.add_argument("table")
    command.add_argument("--mode", required=True)
    command.add_argument("--corner", required=True)
    command.add_argument("--clocks", nargs="*", default=[])
    command.add_argument("--tolerance", type=float, required=True)
    command.set_defaults(run=compare)

    command = commands.add_parser("table")
    command.add_argument("tsv")
    command.add_argument("output")
    command.set_defaults(run=table)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
