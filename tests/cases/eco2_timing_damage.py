# ============================================================================
# eco2_timing_damage.py  Damaged copies of one layout's timing tables
# ============================================================================
# Usage: eco2_timing_damage.py SOURCE_DIR TARGET_DIR CASE
#
# Copies the tables of eco2_timing.tcl with one fault and prints the words
# that the comparison must report for it. The script stops if the tables
# lack the line that a case damages.
import os
import shutil
import sys


def first(lines, test):
    for index, line in enumerate(lines):
        if test(line.rstrip("\n").split("\t")):
            return index
    sys.exit("eco2_timing_damage: no line to damage")


def changed_endpoints(lines):
    return {line.rstrip("\n").split("\t")[2] for line in lines if line.startswith("fanout\t")}


# One table lost
def missing_table(lines):
    return None, "ff_n40C_1v95_shift.tsv is missing"


# A line of no known form
def unparsed_line(lines):
    return lines + ["endpoint\tu_apb_registers.apb_prdata[9]$_SDFF_PP0_/D\t5.000000\n"], "cannot parse"


# An endpoint under another name in one layout only
def renamed_endpoint(lines):
    index = first(lines, lambda fields: fields[0] == "endpoint")
    fields = lines[index].split("\t")
    fields[1] += "_renamed"
    lines[index] = "\t".join(fields)
    return lines, "table only"


# A changed endpoint 0.9 ns from its setup at ss
def changed_setup(lines):
    changed = changed_endpoints(lines)
    index = first(lines, lambda fields: fields[0] == "endpoint" and fields[1] in changed and fields[2] != "none")
    fields = lines[index].split("\t")
    fields[2] = "0.900000"
    lines[index] = "\t".join(fields)
    return lines, "changed endpoint checks below target"


# An unchanged endpoint 1 ps short of its hold at ff
def negative_hold(lines):
    changed = changed_endpoints(lines)
    index = first(lines, lambda fields: fields[0] == "endpoint" and fields[1] not in changed and fields[3] != "none")
    fields = lines[index].split("\t")
    fields[3] = "-0.001000\n"
    lines[index] = "\t".join(fields)
    return lines, "negative slacks"


CASES = {
    "missing_table": (missing_table, "ff_n40C_1v95_shift.tsv"),
    "unparsed_line": (unparsed_line, "tt_025C_1v80_func.tsv"),
    "renamed_endpoint": (renamed_endpoint, "tt_025C_1v80_shift.tsv"),
    "changed_setup": (changed_setup, "ss_100C_1v60_func.tsv"),
    "negative_hold": (negative_hold, "ff_n40C_1v95_func.tsv"),
}


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in CASES:
        sys.exit(f"usage: eco2_timing_damage.py SOURCE_DIR TARGET_DIR {'|'.join(CASES)}")
    source, target, case = sys.argv[1:]
    damage, damaged = CASES[case]

    shutil.rmtree(target, ignore_errors=True)
    os.makedirs(target)
    names = sorted(name for name in os.listdir(source) if name.endswith(".tsv"))
    if damaged not in names:
        sys.exit(f"eco2_timing_damage: {source} has no {damaged}")
    for name in names:
        shutil.copy(os.path.join(source, name), os.path.join(target, name))

    with open(os.path.join(target, damaged)) as handle:
        lines = handle.readlines()
    lines, words = damage(lines)
    if lines is None:
        os.remove(os.path.join(target, damaged))
    else:
        with open(os.path.join(target, damaged), "w") as handle:
            handle.writelines(lines)
    print(words)


main()
