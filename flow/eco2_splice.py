# ============================================================================
# eco2_splice.py  ECO 2 routed nets spliced into the patched DEF
# ============================================================================
"""Usage: eco2_splice.py PATCHED_DEF SCRATCH_DEF NETS_FILE OUTPUT_DEF

Takes the NETS entry of each net named in NETS_FILE from the scratch
session's DEF, where those nets alone were routed, and puts it in place of
the same net's unrouted entry in the patched DEF. Both entries must list
the same pins. Vias that the new wiring names and the patched DEF lacks
are copied into its VIAS section. Everything else of the patched DEF is
written unchanged."""

import re
import sys


def fail(message):
    sys.exit(f"eco2_splice: FAIL {message}")


def section(lines, name):
    """Index of the section's header line and of its END line"""
    start = end = None
    for index, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = index
        elif start is not None and line.strip() == f"END {name}":
            end = index
            break
    if start is None or end is None:
        fail(f"no {name} section")
    return start, end


def net_entries(lines, start, end):
    """Net name to the first and last line of its entry"""
    entries = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"unparsed NETS line {index + 1}: {lines[index].strip()[:60]}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                fail(f"net {match.group(1)} has no end")
        entries[match.group(1)] = (first, index)
        index += 1
    return entries


def pins(entry_lines):
    """Pins of one NETS entry, from its connection part"""
    text = " ".join(entry_lines)
    text = re.split(r"\+ ", text, maxsplit=1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text))


def via_definitions(lines):
    start, end = section(lines, "VIAS")
    definitions = {}
    index = start + 1
    while index < end:
        match = re.match(r"^\s*- (\S+)", lines[index])
        if not match:
            fail(f"unparsed VIAS line {index + 1}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        definitions[match.group(1)] = lines[first:index + 1]
        index += 1
    return start, end, definitions


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    patched_file, scratch_file, nets_file, output_file = sys.argv[1:]
    with open(patched_file) as handle:
        patched = handle.read().split("\n")
    with open(scratch_file) as handle:
        scratch = handle.read().split("\n")
    with open(nets_file) as handle:
        planned = [line.strip() for line in handle if line.strip()]
    if not planned:
        fail("no nets to splice")

    patched_start, patched_end = section(patched, "NETS")
    scratch_start, scratch_end = section(scratch, "NETS")
    patched_entries = net_entries(patched, patched_start, patched_end)
    scratch_entries = net_entries(scratch, scratch_start, scratch_end)

    # Routed entries, checked against the patched connections
    replacements = {}
    used_vias = set()
    for name in planned:
        if name not in patched_entries:
            fail(f"{name} is not in the patched DEF")
        if name not in scratch_entries:
            fail(f"{name} is not a regular net of the scratch DEF")
        first, last = patched_entries[name]
        old = patched[first:last + 1]
        first, last = scratch_entries[name]
        new = scratch[first:last + 1]
        if any("ROUTED" in line for line in old):
            fail(f"{name} is still routed in the patched DEF")
        if not any("ROUTED" in line for line in new):
            fail(f"{name} has no wiring in the scratch DEF")
        if pins(old) != pins(new):
            fail(f"{name} has other pins in the scratch DEF")
        replacements[name] = new
        for line in new:
            used_vias.update(re.findall(r"\)\s+(\S+)\s*$", line))
            used_vias.update(re.findall(r"\)\s+(\S+)\s+(?:NEW|;)", line))

    # Via definitions that the new wiring needs
    vias_start, vias_end, patched_vias = via_definitions(patched)
    _, _, scratch_vias = via_definitions(scratch)
    missing = sorted(via for via in used_vias if via in scratch_vias and via not in patched_vias)

    output = []
    index = 0
    spliced = 0
    starts = {patched_entries[name][0]: name for name in replacements}
    while index < len(patched):
        if index == vias_start and missing:
            count = int(re.match(r"^VIAS (\d+) ;", patched[index]).group(1))
            output.append(f"VIAS {count + len(missing)} ;")
            index += 1
            continue
        if index == vias_end and missing:
            for via in missing:
                output.extend(scratch_vias[via])
        if index in starts:
            name = starts[index]
            output.extend(replacements[name])
            index = patched_entries[name][1] + 1
            spliced += 1
            continue
        output.append(patched[index])
        index += 1

    with open(output_file, "w") as handle:
        handle.write("\n".join(output))
    print(f"eco2_splice: {spliced} nets spliced, {len(missing)} via definitions added {' '.join(missing)}")


if __name__ == "__main__":
    main()
