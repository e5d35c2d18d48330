#!/usr/bin/env python3
import argparse
import collections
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


def selection(path):
    classes = {"timed": {}, "clock": {}, "constant": {}, "left": {}}
    for words in session_lines(path, "SELECT"):
        if len(words) < 4 or words[2] not in classes:
            fail(f"{path}: cannot read the line {' '.join(words)}")
        classes[words[2]][words[1]] = " ".join(words[3:])
    if not classes["timed"]:
        fail(f"{path} selects no port to time")
    return classes


INPUT_FIGURES = ("setup slack", "hold slack", "latest change", "earliest change")
OUTPUT_FIGURES = ("late arrival", "early arrival", "setup slack", "hold slack")


def port_rows(flat, model, ports):
    for port in ports:
        for side, found in (("flat", flat), ("model", model)):
            if port not in found:
                fail(f"the {side} run has no figure for {port}")
        direction, clock, values = flat[port][0], flat[port][1], [float(value) for value in flat[port][2:]]
        model_clock, model_values = model[port][1], [float(value) for value in model[port][2:]]
        names = INPUT_FIGURES if direction == "in" else OUTPUT_FIGURES
        if len(values) != len(names) or len(model_values) != len(names):
            fail(f"{port} has {len(values)} flat and {len(model_values)} model figures, not {len(names)}")
        if direction == "in":
            # A register inside that a divided clock captures is related to
            # clk_mod in the model, so its setup slack differs by the two
            # clocks' uncertainty. The change window follows from the slacks.
            judged = (clock == model_clock, True, False, False)
        else:
            # The model holds one delay per arc, the slowest, so an early
            # arrival is not judged, and the slacks follow from the arrivals
            judged = (True, False, False, False)
        for name, value, model_value, judge in zip(names, values, model_values, judged):
            yield port, direction, clock, name, value, model_value, judge


def compare(arguments):
    classes = selection(arguments.flat)
    ports = list(classes["timed"])
    clocks = list(classes["clock"])
    flat = {phase: figures(arguments.flat, "PORT", phase) for phase in ("nominal", "signoff")}
    model = {phase: figures(path, "PORT", phase)
             for phase, path in (("nominal", arguments.model_nominal), ("signoff", arguments.model_signoff))}
    signoff = {(port, figure): (value, model_value)
               for port, _, _, figure, value, model_value, _ in port_rows(flat["signoff"], model["signoff"], ports)}
    rows = []
    for port, direction, clock, figure, nominal, model_nominal, judged in \
            port_rows(flat["nominal"], model["nominal"], ports):
        rows.append((port, direction, clock, figure, nominal, model_nominal, judged) + signoff[(port, figure)])
    for port in clocks:
        nominal = [float(value) for value in figures(arguments.flat, "CLOCK", "nominal")[port]]
        signoff = [float(value) for value in figures(arguments.flat, "CLOCK", "signoff")[port]]
        model_nominal = float(figures(arguments.model_nominal, "CLOCK", "nominal")[port][1])
        model_signoff = [float(value) for value in figures(arguments.model_signoff, "CLOCK", "signoff")[port]]
        rows.append((port, "clock", port, "clock late", nominal[1], model_nominal, True, signoff[1], model_signoff[1]))
        rows.append((port, "clock", port, "clock early", nominal[0], model_nominal, False, signoff[0], model_signoff[0]))
    verdicts = figures(arguments.flat, "CONSTANT", "signoff") if classes["constant"] else {}
    for port in classes["constant"]:
        if verdicts.get(port) != ["none"]:
            fail(f"the flat run gives no verdict on the constant port {port}")

    label = f"{arguments.mode} {arguments.corner}"
    left = ", ".join(f"{port} ({reason})" for port, reason in classes["left"].items())
    print(f"PORTS {label}: {len(ports)} timed; clock {' '.join(clocks) or 'none'}; "
          f"held constant {' '.join(classes['constant']) or 'none'}; left out {left or 'none'}")

    # A figure may differ by the tolerance or by 1% of its clock's period,
    # whichever is larger
    periods = {words[1]: float(words[2]) for words in session_lines(arguments.flat, "PERIOD")}
    misses = 0
    with open(arguments.table, "a") as handle:
        for port, direction, clock, figure, nominal, model_nominal, judged, signoff, model_signoff in rows:
            difference = model_nominal - nominal
            verdict = "no"
            if judged:
                bound = max(arguments.tolerance, 0.01 * periods[clock])
                verdict = "ok" if abs(difference) <= bound else "MISS"
                misses += verdict == "MISS"
            row = [arguments.mode, arguments.corner, port, direction, clock, figure,
                   f"{nominal:.1f}", f"{model_nominal:.1f}", f"{difference:+.1f}", verdict,
                   f"{signoff:.1f}", f"{model_signoff:.1f}", f"{model_signoff - signoff:+.1f}"]
            handle.write("\t".join(row) + "\n")
            print("  ".join(row))
            if verdict == "MISS":
                print(f"FAIL {label} {port} {figure}: model {model_nominal:.1f}, flat {nominal:.1f}, "
                      f"difference {difference:+.1f} ps beyond {bound:.1f} ps")
    judged = sum(1 for row in rows if row[6])
    bound = f"{arguments.tolerance} ps or 1% of the period"
    if misses:
        fail(f"{label}: {misses} of {judged} judged figures differ by more than {bound} "
             "between the model and the flat run")
    print(f"PASS {label}: {len(ports) + len(clocks)} ports, {judged} judged figures within {bound}")


# TABLES

def simple_table(header, rows):
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


Row = collections.namedtuple("Row", "mode corner port direction clock figure flat model difference judged "
                                    "flat_derated model_derated difference_derated")


def largest(values):
    return f"{max(values, key=abs):+.1f}" if values else "n/a"


def worst(rows, figure):
    found = [(float(row.flat_derated), row.port) for row in rows if row.figure == figure]
    return "{:.1f} {}".format(*min(found)) if found else "n/a"


def window(rows):
    def values(figure):
        return [float(row.flat_derated) for row in rows if row.figure == figure]
    if rows[0].direction == "in":
        return max(values("earliest change")), min(values("latest change"))
    if rows[0].direction == "clock":
        return min(values("clock early")), max(values("clock late"))
    return min(values("early arrival")), max(values("late arrival"))


# The ring is a daisy chain of these nodes, so each ring output drives the
# ring input of the next node on the same clock
CHAINED = ("ring",)


def summary(rows):
    groups = {}
    for row in rows:
        interface = row.port.split("_")[0]
        groups.setdefault((row.mode, row.corner, interface, row.direction, row.clock), []).append(row)
    lines = []
    hops = []
    for (mode, corner, interface, direction, clock), members in groups.items():
        judged = [row for row in members if row.judged != "no"]
        early = [float(row.difference) for row in members if row.figure in ("early arrival", "clock early")]
        lines.append([mode, corner, f"{interface} {direction}", clock, str(len({row.port for row in members})),
                      worst(members, "setup slack"), worst(members, "hold slack"),
                      "{:.1f} to {:.1f}".format(*window(members)),
                      largest([float(row.difference) for row in judged]),
                      largest([float(row.difference_derated) for row in judged]), largest(early)])
        sending = groups.get((mode, corner, interface, "out", clock))
        if direction == "in" and interface in CHAINED and sending:
            receive_from, receive_to = window(members)
            send_from, send_to = window(sending)
            hops.append([mode, corner, interface, clock, f"{receive_to - send_to:.1f}", f"{send_from - receive_from:.1f}"])
    return lines, hops


def table(arguments):
    fields = [line.split("\t") for line in read(arguments.tsv).splitlines() if line]
    if not fields:
        fail(f"{arguments.tsv} is empty")
    if any(len(row) != len(Row._fields) for row in fields):
        fail(f"{arguments.tsv} has a row without {len(Row._fields)} fields")
    rows = [Row(*row) for row in fields]
    header = ["mode", "corner", "port", "direction", "clock", "figure", "flat", "model", "difference", "judged",
              "flat derated", "model derated", "difference"]
    with open(arguments.output, "w") as handle:
        handle.write(simple_table(header, fields))

    # By interface group, with the sign-off derates on the flat figures
    groups, hops = summary(rows)
    header = ["mode", "corner", "group", "clock", "ports", "worst setup slack", "worst hold slack",
              "change window", "model - flat", "derated", "early arrival"]
    text = simple_table(header, groups)
    if hops:
        text += "\n" + simple_table(["mode", "corner", "chain", "clock", "setup room", "hold room"], hops)
    with open(arguments.summary, "w") as handle:
        handle.write(text)
    for group in groups:
        count = f"{group[4]} port" + ("" if group[4] == "1" else "s")
        print(f"SUMMARY {group[0]} {group[1]} {group[2]} on {group[3]}, {count}: "
              f"setup slack {group[5]}, hold slack {group[6]}, changes {group[7]} ps, "
              f"model - flat {group[8]} (derated {group[9]}, early arrival {group[10]}) ps")
    for hop in hops:
        print(f"HOP {hop[0]} {hop[1]} {hop[2]} on {hop[3]}: {hop[4]} ps for wire and skew on setup, {hop[5]} ps on hold")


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
    command.add_argument("--tolerance", type=float, required=True)
    command.set_defaults(run=compare)

    command = commands.add_parser("table")
    command.add_argument("tsv")
    command.add_argument("output")
    command.add_argument("summary")
    command.set_defaults(run=table)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
