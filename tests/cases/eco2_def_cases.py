# ============================================================================
# eco2_def_cases.py  Planted DEFs for the ECO's DEF comparison
# ============================================================================
# eco2_def_cases.py RELEASE_DEF EDITS_FILE OUT_DIR
# The DEFs are as large as the release's, so they go into a build folder and
# never into the repository.

import os
import re
import sys

# One met2 pitch and one site, in database units
STEP = 460
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
POINT_X = re.compile(r"(?<!RECT )\( (-?\d+) ")


def fail(message):
    print(f"eco2_def_cases: {message}")
    sys.exit(1)


def def_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def read_edits(path):
    rows = []
    with open(path, encoding="ascii") as stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4:
                fail(f"edits row not read: {line.strip()}")
            rows.append(fields)
    if not rows:
        fail(f"{path} lists no row")
    return rows


def section(lines, name):
    try:
        start = next(index for index, line in enumerate(lines) if line.startswith(name + " "))
        end = lines.index("END " + name, start)
    except (StopIteration, ValueError):
        fail(f"no {name} section")
    return start, end


# First and last line of each net
def net_spans(lines, start, end):
    spans = {}
    index = start + 1
    while index < end:
        if not lines[index].startswith("    - "):
            fail(f"line {index + 1} starts no net: {lines[index][:60]}")
        last = index
        while not lines[last].rstrip().endswith(";"):
            last += 1
            if last >= end:
                fail(f"net at line {index + 1} has no end")
        spans[lines[index].split()[1]] = (index, last)
        index = last + 1
    return spans


# Name and connections, then options and wiring
def split_net(text):
    cut = text.find(" + ")
    if cut < 0:
        cut = text.rindex(" ;")
    return text[:cut], text[cut:]


# Connections of the edits file moved
def planned_lines(lines, rows):
    start, end = section(lines, "NETS")
    spans = net_spans(lines, start, end)
    texts = {}
    added = []

    def text_of(name):
        if name not in texts:
            if name in spans:
                first, last = spans[name]
                texts[name] = "\n".join(lines[first:last + 1])
            else:
                texts[name] = f"    - {name} + USE SIGNAL ;"
                added.append(name)
        return texts[name]

    for instance, pin, release_net, new_net in rows:
        connection = f"( {def_name(instance)} {pin} )"
        if release_net != "-":
            head, tail = split_net(text_of(def_name(release_net)))
            if connection not in head:
                fail(f"{release_net} has no {instance} {pin}")
            head = head.replace(" " + connection, "", 1)
            texts[def_name(release_net)] = head + tail
        if new_net != "-":
            head, tail = split_net(text_of(def_name(new_net)))
            texts[def_name(new_net)] = head + " " + connection + tail

    result = lines[:start] + [f"NETS {len(spans) + len(added)} ;"]
    index = start + 1
    while index < end:
        name = lines[index].split()[1]
        first, last = spans[name]
        result.extend(texts[name].split("\n") if name in texts else lines[first:last + 1])
        index = last + 1
    for name in added:
        result.append(texts[name])
    result.extend(lines[end:])
    return result


# Wiring of one net one pitch east
def shifted_net(lines, name):
    start, end = section(lines, "NETS")
    first, last = net_spans(lines, start, end)[name]
    text = "\n".join(lines[first:last + 1])
    cut = text.find("+ ROUTED")
    if cut < 0:
        fail(f"net {name} has no wiring")
    wiring = POINT_X.sub(lambda match: f"( {int(match.group(1)) + STEP} ", text[cut:])
    return lines[:first] + (text[:cut] + wiring).split("\n") + lines[last + 1:]


# The first routed unplanned net at a rewired cell, or the first routed
# clock net at an APB register; the first routed one of its kind otherwise
def pick_net(lines, rows, clock):
    planned = {def_name(net) for row in rows for net in row[2:] if net != "-"}
    cells = {def_name(row[0]) for row in rows}
    start, end = section(lines, "NETS")
    spans = net_spans(lines, start, end)
    fallback = None
    for name, (first, last) in spans.items():
        text = "\n".join(lines[first:last + 1])
        if name in planned or "+ ROUTED" not in text or ("+ USE CLOCK" in text) != clock:
            continue
        fallback = fallback or name
        head, _ = split_net(text)
        instances = {match.group(1) for match in CONNECTION.finditer(head)}
        if (clock and any(cell.startswith("u_apb_registers.") for cell in instances)) \
                or (not clock and instances & cells):
            return name
    if fallback is None:
        fail("no routed {} net".format("clock" if clock else "unplanned"))
    return fallback


# A spare pin on a planned release net that no row names, to the first
# other planned new net
def extra_row(lines, rows):
    listed = {(def_name(row[0]), row[1]) for row in rows}
    start, end = section(lines, "NETS")
    spans = net_spans(lines, start, end)
    for release_net in [row[2] for row in rows if row[2] != "-"]:
        if def_name(release_net) not in spans:
            continue
        first_line, last_line = spans[def_name(release_net)]
        head, _ = split_net("\n".join(lines[first_line:last_line + 1]))
        for match in CONNECTION.finditer(head):
            cell, pin = match.groups()
            if (cell, pin) in listed or not cell.startswith("spare_") or cell.endswith("_tie"):
                continue
            target = next((row[3] for row in rows if row[3] not in ("-", release_net)), None)
            if target:
                return [cell.replace("\\", ""), pin, release_net, target]
    fail("no spare pin on a planned net that the edits do not name")


# First rewired logic cell one site east
def moved_component(lines, rows):
    start, end = section(lines, "COMPONENTS")
    wanted = [def_name(row[0]) for row in rows if not row[0].startswith("spare_")]
    places = {}
    for index in range(start + 1, end):
        fields = lines[index].split()
        if len(fields) > 2 and fields[0] == "-":
            places.setdefault(fields[1], index)
    name = next((cell for cell in wanted if cell in places), None) or next(iter(places))
    index = places[name]
    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) ", lines[index])
    if not match:
        fail(f"component {name} is not placed")
    line = lines[index]
    moved = line[:match.start(2)] + str(int(match.group(2)) + STEP) + line[match.end(2):]
    return name, lines[:index] + [moved] + lines[index + 1:]


def write(folder, name, lines, what):
    path = os.path.join(folder, name)
    with open(path, "w", encoding="ascii") as stream:
        stream.write("\n".join(lines))
    print(f"eco2_def_cases: {path} {what}")


def main():
    if len(sys.argv) != 4:
        fail("usage: eco2_def_cases.py RELEASE_DEF EDITS_FILE OUT_DIR")
    release_def, edits_file, folder = sys.argv[1:]
    rows = read_edits(edits_file)
    with open(release_def, encoding="ascii") as stream:
        lines = stream.read().split("\n")
    os.makedirs(folder, exist_ok=True)

    # The planned connections alone, which the comparison must pass
    planned = planned_lines(lines, rows)
    write(folder, "eco2_planned.def", planned, f"has the {len(rows)} planned connections")

    # A neighbour of the rewired cells rerouted
    name = pick_net(planned, rows, clock=False)
    write(folder, "eco2_unplanned_wiring.def", shifted_net(planned, name),
          f"has the wiring of unplanned net {name} {STEP / 1000:.2f} um east")

    # A clock wire by the APB registers moved
    name = pick_net(planned, rows, clock=True)
    write(folder, "eco2_clock_wiring.def", shifted_net(planned, name),
          f"has the wiring of clock net {name} {STEP / 1000:.2f} um east")

    # A rewired cell moved one site
    name, moved = moved_component(planned, rows)
    write(folder, "eco2_component_moved.def", moved, f"has cell {name} {STEP / 1000:.2f} um east")

    # One more pin moved between planned nets than the edits list
    extra = extra_row(lines, rows)
    write(folder, "eco2_extra_connection.def", planned_lines(lines, rows + [extra]),
          f"has {extra[0]}/{extra[1]} moved from {extra[2]} to {extra[3]} as well")

    # Edits whose first row names a wrong release net
    wrong = [rows[0][:2] + ["eco2_no_such_net"] + rows[0][3:]] + rows[1:]
    with open(os.path.join(folder, "eco2_edits_off.txt"), "w", encoding="ascii") as stream:
        stream.write("# Edits with a wrong release net in the first row\n")
        stream.write("".join(" ".join(row) + "\n" for row in wrong))
    print(f"eco2_def_cases: {os.path.join(folder, 'eco2_edits_off.txt')} puts "
          f"{rows[0][0]}/{rows[0][1]} on eco2_no_such_net in the release")

    # A planned net named as a clock net, for --clock-nets
    name = next(net for row in rows for net in row[2:] if net != "-")
    with open(os.path.join(folder, "eco2_clock_nets.txt"), "w", encoding="ascii") as stream:
        stream.write(f"# Planned net taken as a clock net\n{name}\n")
    print(f"eco2_def_cases: {os.path.join(folder, 'eco2_clock_nets.txt')} names planned net {name} a clock net")

    # Cut in the middle of the nets, with no END NETS or END DESIGN
    start, end = section(planned, "NETS")
    write(folder, "eco2_truncated.def", planned[:(start + end) // 2], "ends inside the nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
