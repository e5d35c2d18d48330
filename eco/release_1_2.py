"""Writes eco/release-1.2.edits, the output-clip flag and ID 0xDDC2 in spare cells."""
import argparse
import csv
import math
import sys
from collections import Counter
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
OUTPUT_STAGE = "u_decimator/u_output_stage/"
REGISTER_FILE = "u_register_file/"

# NETS OF RELEASE 1.1

# Inverted outputs (QN) of the total registers, bits 33 to 44, by rail
TOTAL_N = {
    rail: {bit: f"u_decimator/u_tree_{rail}/_{number:04d}_"
           for bit, number in zip(range(33, 44), range(183, 172, -1))}
    for rail in "iq"
}
for rail in "iq":
    TOTAL_N[rail][44] = f"u_decimator/u_tree_{rail}/_0000_"

# Functions of existing nets, found by simulating their cones
CARRY_I = OUTPUT_STAGE + "_116_"            # total_i[32:17] all ones
ONES_34_N_I = OUTPUT_STAGE + "_114_"        # not total_i[43:34] all ones
CARRY_HIGH_Q = OUTPUT_STAGE + "_161_"       # total_q[32:27] all ones
CARRY_LOW_Q = OUTPUT_STAGE + "_165_"        # total_q[26:17] all ones
ONES_34_Q = OUTPUT_STAGE + "_170_"          # total_q[43:34] all ones
STROBE_N = "u_decimator/u_frame_counter/_007_"
LOW_NOT_2 = REGISTER_FILE + "_0811_"        # address[1:0] != 2
MIDDLE_NOT_0 = REGISTER_FILE + "_0961_"     # address[3:2] != 0
PERFORM_WRITE_N = REGISTER_FILE + "_1062_"  # not (PERFORM, write, address[6:4] == 0)
DATA4_N = REGISTER_FILE + "_0193_"          # access_data[4] inverted
LOCAL_RESET = "net3196"                     # rst_local_n inverted
HIGH_NOT_0 = REGISTER_FILE + "_0643_"       # address[6:4] != 0
DECODE = REGISTER_FILE + "_0234_"           # DECODE and rst_local_n
LOW_IS_2 = REGISTER_FILE + "_0471_"         # address[3:0] == 2
UPPER_IS_0 = REGISTER_FILE + "_0525_"       # address[6:2] == 0
BOTTOM_NOT_0 = REGISTER_FILE + "_0656_"     # address[1:0] != 0
READ_NEXT = {bit: REGISTER_FILE + name for bit, name in ((0, "_0251_"), (1, "_0250_"), (4, "_0247_"))}
READ_FLOP = REGISTER_FILE + "read_data\\[{}\\]$_SDFFE_PN0P_"
CONTROL_LEAF = "clknet_leaf_2_clk_control"

# GATES

RAIL_I = (159, 78)
RAIL_Q = (182, 79)
COMBINE = (165, 78)
REGISTERS = (89, 79)


def rail_gates(rail, anchor):
    """Clip of one rail: bits 44 to 33 of the rounded total not all equal."""
    total_n = TOTAL_N[rail]
    pairs = [(33, 34), (35, 36), (37, 38), (39, 40), (41, 42), (43, 44)]
    gates = []
    for low, high in pairs:
        gates.append((f"eco_{rail}_or_{low}_{high}", "NAND2", [total_n[low], total_n[high]], anchor,
                      f"total_{rail}[{high}] or [{low}]"))
    for first, second in zip(pairs[::2], pairs[1::2]):
        gates.append((f"eco_{rail}_zero_{first[0]}_{second[1]}", "NOR2",
                      [f"eco_{rail}_or_{first[0]}_{first[1]}", f"eco_{rail}_or_{second[0]}_{second[1]}"], anchor,
                      f"total_{rail}[{second[1]}:{first[0]}] all zero"))
    if rail == "i":
        gates.append(("eco_i_no_carry", "INV", [CARRY_I], anchor, "no rounding carry into bit 33"))
        gates.append(("eco_i_upper", "NOR2", [total_n[44], ONES_34_N_I], anchor, "total_i[44:34] all ones"))
    else:
        gates.append(("eco_q_no_carry", "NAND2", [CARRY_HIGH_Q, CARRY_LOW_Q], anchor, "no rounding carry into bit 33"))
        gates.append(("eco_q_not_ones", "INV", [ONES_34_Q], anchor, "not total_q[43:34] all ones"))
        gates.append(("eco_q_upper", "NOR2", [total_n[44], "eco_q_not_ones"], anchor, "total_q[44:34] all ones"))
    gates += [
        (f"eco_{rail}_zero_low", "NAND2", [f"eco_{rail}_zero_33_36", f"eco_{rail}_zero_37_40"], anchor,
         f"not total_{rail}[40:33] all zero"),
        (f"eco_{rail}_zero_high", "NAND2", [f"eco_{rail}_zero_41_44", f"eco_{rail}_no_carry"], anchor,
         f"not total_{rail}[44:41] all zero without carry"),
        (f"eco_{rail}_zero", "NOR2", [f"eco_{rail}_zero_low", f"eco_{rail}_zero_high"], anchor,
         "rounds to a positive value in range"),
        (f"eco_{rail}_carry_or_33", "NAND2", [f"eco_{rail}_no_carry", total_n[33]], anchor,
         f"carry or total_{rail}[33]"),
        (f"eco_{rail}_clip", "AOI22", [f"eco_{rail}_upper", f"eco_{rail}_carry_or_33", f"eco_{rail}_zero",
                                       f"eco_{rail}_zero"], anchor,
         "clipped: in range neither as a positive nor as a negative value"),
    ]
    return gates


GATES = rail_gates("i", RAIL_I) + rail_gates("q", RAIL_Q) + [
    ("eco_no_clip", "NOR2", ["eco_i_clip", "eco_q_clip"], COMBINE, "neither rail clipped"),
    ("eco_clip_set", "NOR2", [STROBE_N, "eco_no_clip"], COMBINE, "set: output strobe with a clip"),
    ("eco_status_low", "NOR2", [LOW_NOT_2, MIDDLE_NOT_0], REGISTERS, "address[3:0] == 2"),
    ("eco_status_write4", "NOR2", [PERFORM_WRITE_N, DATA4_N], REGISTERS,
     "PERFORM, write, address[6:4] == 0 and data bit 4"),
    ("eco_clip_hold", "AOI22", ["eco_status_low", "eco_status_write4", "eco_clip_flag_n", "eco_clip_flag_n"],
     REGISTERS, "flag set and not cleared"),
    ("eco_clip_next_n", "NOR2", ["eco_clip_set", "eco_clip_hold"], REGISTERS, "flag low next"),
    ("eco_clip_next", "NOR2", ["eco_clip_next_n", LOCAL_RESET], REGISTERS, "next state, with the local reset"),
    ("eco_clip_flag_n", "FLOP", ["eco_clip_next", CONTROL_LEAF], "spare_4_4",
     "STATUS[4] register on the control branch, off the scan chains"),
    ("eco_read_clip", "NOR2", [HIGH_NOT_0, "eco_clip_flag_n"], REGISTERS, "flag and address[6:4] == 0"),
    ("eco_decode_status_n", "NAND2", [DECODE, LOW_IS_2], REGISTERS, "not DECODE of address[3:0] == 2"),
    ("eco_decode_status", "INV", ["eco_decode_status_n"], REGISTERS, "DECODE of address[3:0] == 2"),
    ("eco_read_data4_n", "AOI22", [READ_NEXT[4], READ_NEXT[4], "eco_read_clip", "eco_decode_status"], REGISTERS,
     "read_data[4] next, inverted, with STATUS[4]"),
    ("eco_read_data4", "INV", ["eco_read_data4_n"], REGISTERS, "read_data[4] next"),
    ("eco_decode_id_n", "NAND2", [DECODE, UPPER_IS_0], REGISTERS, "not DECODE of address[6:2] == 0"),
    ("eco_decode_id", "NOR2", ["eco_decode_id_n", BOTTOM_NOT_0], REGISTERS, "DECODE of ID"),
    ("eco_read_data1_n", "NOR2", [READ_NEXT[1], "eco_decode_id"], REGISTERS, "read_data[1] next, inverted, ID bit 1 set"),
    ("eco_read_data1", "INV", ["eco_read_data1_n"], REGISTERS, "read_data[1] next"),
    ("eco_read_data0_inv", "INV", [READ_NEXT[0]], REGISTERS, "read_data[0] next, inverted"),
    ("eco_read_data0", "NOR2", ["eco_read_data0_inv", "eco_decode_id"], REGISTERS, "read_data[0] next, ID bit 0 clear"),
]
REWIRED = [(READ_FLOP.format(bit), "D", f"eco_read_data{bit}") for bit in (4, 1, 0)]

# SPARES

# A two-input gate may also take an AOI22 or OAI22 with its inputs doubled,
# and an inverter a NAND2 or NOR2 with both inputs on one net
CHOICES = {
    "NAND2": ["nand_0", "nand_1", "aoi22"],
    "NOR2": ["nor_0", "nor_1", "oai22"],
    "INV": ["inv_0", "inv_1", "nand_0", "nand_1", "nor_0", "nor_1"],
    "AOI22": ["aoi22"],
    "FLOP": ["flop"],
}
PINS = {"nand": ["A", "B"], "nor": ["A", "B"], "inv": ["A"], "aoi22": ["A1", "A2", "B1", "B2"],
        "oai22": ["A1", "A2", "B1", "B2"], "flop": ["D", "CLK"]}
OUTPUT = {"flop": "QN"}


def read_clusters(path):
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        return {row["cluster"]: (float(row["x_um"]), float(row["y_um"])) for row in rows}


def assign(clusters):
    free = {name: {cell for cells in CHOICES.values() for cell in cells} for name in clusters}
    placed = {}
    # Four-input gates and the flop first, since each cluster has one
    for gate in sorted(GATES, key=lambda gate: gate[1] not in ("AOI22", "FLOP")):
        output, kind, _, anchor, _ = gate
        if isinstance(anchor, str):
            candidates = [anchor]
        else:
            candidates = sorted(clusters, key=lambda name: math.dist(clusters[name], anchor))
        for cluster in candidates:
            cell = next((cell for cell in CHOICES[kind] if cell in free[cluster]), None)
            if cell:
                free[cluster].discard(cell)
                placed[output] = f"{cluster}_{cell}"
                break
        else:
            sys.exit(f"release_1_2: no spare left for {output}")
    return placed


def connections(kind, instance, inputs):
    base = instance.split("_")[-1] if instance.endswith(("aoi22", "oai22", "flop")) else instance.split("_")[-2]
    names = PINS[base]
    if kind == "INV" and base in ("nand", "nor"):
        inputs = inputs * 2
    elif kind in ("NAND2", "NOR2") and base in ("aoi22", "oai22"):
        inputs = inputs * 2
    return list(zip(names, inputs)), OUTPUT.get(base, "Y")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--clusters", default=PROJECT / "views/marina_ddc_spare_clusters.csv")
    parser.add_argument("--out", default=PROJECT / "eco/release-1.2.edits")
    parser.add_argument("--table", action="store_true", help="print the gates as a reStructuredText table instead")
    arguments = parser.parse_args()
    placed = assign(read_clusters(arguments.clusters))

    if arguments.table:
        rows = [("net", "function", "spare", "inputs")]
        for output, kind, inputs, _, comment in GATES:
            rows.append((output, comment, f"{placed[output]} ({kind})", ", ".join(dict.fromkeys(inputs))))
        widths = [max(len(row[column]) for row in rows) for column in range(4)]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        for number, row in enumerate(rows):
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
            if number == 0:
                print(rule)
        print(rule)
        return

    lines = [
        "# Release 1.2: STATUS[4] output clip flag (R/W1C) and ID 0xDDC2 in spare cells",
        "# generated by eco/release_1_2.py from views/marina_ddc_spare_clusters.csv",
        "",
        "# NETS",
        "",
    ]
    lines += [f"create_net {output}" for output, *_ in GATES]
    for title, selection in (("CLIP", lambda name: "_i_" in name or "_q_" in name or name in ("eco_no_clip", "eco_clip_set")),
                             ("FLAG", lambda name: name.startswith(("eco_status", "eco_clip"))),
                             ("READ PATH AND ID", lambda name: True)):
        lines += ["", f"# {title}"]
        for gate in [gate for gate in GATES if selection(gate[0]) and not gate[0] in written]:
            output, kind, inputs, _, comment = gate
            instance = placed[output]
            pins, output_pin = connections(kind, instance, inputs)
            lines += ["", f"# {comment}: {kind.lower()} on {instance}"]
            for pin, net in pins:
                lines += [f"disconnect {instance} {pin}", f"connect {instance} {pin} {net}"]
            lines.append(f"connect {instance} {output_pin} {output}")
            written.add(output)
    lines += ["", "# READ DATA INPUTS"]
    for instance, pin, net in REWIRED:
        lines += ["", f"# {net.replace('eco_', '').replace('_', ' ')} into its register",
                  f"disconnect {instance} {pin}", f"connect {instance} {pin} {net}"]
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    used = Counter(name.rsplit("_", 2)[0] if name.endswith(("_0", "_1")) else name.rsplit("_", 1)[0]
                   for name in placed.values())
    print(f"release_1_2: {len(GATES)} spare cells in {len(used)} clusters written to {arguments.out}")


written = set()

if __name__ == "__main__":
    main()
