# ============================================================================
# eco2_def_compare.py  ECO DEF against the release DEF by section
# ============================================================================
import argparse
import hashlib
import multiprocessing
import os
import re
import sys
import time

TOKEN = re.compile(r'"[^"]*"|\S+')

# Top level statements
HEADER = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN",
          "TECHNOLOGY", "UNITS")
LISTS = {"DIEAREA": "DIEAREA", "ROW": "ROWS", "TRACKS": "TRACKS",
         "GCELLGRID": "GCELLGRID", "HISTORY": "HISTORY"}
# Counted sections, items from '-' to ';'
COUNTED = ("VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT",
           "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
           "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS")
REQUIRED = ("DIEAREA", "ROWS", "TRACKS", "VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS")

# Net options
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
WIRING_OPTIONS = {"SHAPE", "MASK", "RECT", "VIRTUAL", "STYLE"}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "SHIELDNET", "VPIN",
               "SUBNET", "XTALK", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
               "ORIGINAL", "PROPERTY"}
PLACEMENT = {"PLACED", "FIXED", "COVER", "UNPLACED"}
NUMBER = re.compile(r"-?\d+$")


# A statement that cannot be read
class Unread(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading a DEF
# ----------------------------------------------------------------------------
# Names without DEF escapes, as the edits file writes them
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_items(tokens, section):
    ends = [index for index, token in enumerate(tokens) if token == ";"]
    items = []
    start = 0
    for index in ends:
        item = tuple(tokens[start:index])
        if len(item) < 2 or item[0] != "-":
            raise Unread(f"{section} item {len(items) + 1} does not start with '- name': "
                         + " ".join(item[:6]))
        items.append(item)
        start = index + 1
    if start != len(tokens):
        raise Unread(f"{section} ends without ';' after " + " ".join(tokens[start:start + 6]))
    return items


def read_def(path):
    with open(path, "r", encoding="ascii", errors="strict") as stream:
        text = stream.read()
    tokens = text.split()
    # A quoted string with blanks in it needs the slower reading
    if any(token.count('"') % 2 for token in tokens if '"' in token):
        tokens = TOKEN.findall(text)
    sections = {"header": []}
    position = 0
    ended = False
    while position < len(tokens):
        word = tokens[position]
        if word == "END" and position + 1 < len(tokens) and tokens[position + 1] == "DESIGN":
            ended = True
            position += 2
            break
        if word in HEADER or word in LISTS:
            try:
                stop = tokens.index(";", position)
            except ValueError:
                raise Unread(f"{word} without ';'") from None
            statement = tuple(tokens[position:stop])
            if word in HEADER:
                sections["header"].append(statement)
            else:
                sections.setdefault(LISTS[word], []).append(statement)
            position = stop + 1
        elif word in COUNTED or word == "PROPERTYDEFINITIONS":
            if word in sections:
                raise Unread(f"{word} given twice")
            stop = position
            try:
                while True:
                    stop = tokens.index("END", stop + 1)
                    if stop + 1 < len(tokens) and tokens[stop + 1] == word:
                        break
            except ValueError:
                raise Unread(f"{word} without END {word}") from None
            if word == "PROPERTYDEFINITIONS":
                sections[word] = [tuple(tokens[position + 1:stop])]
            else:
                if (position + 2 >= stop or not NUMBER.match(tokens[position + 1])
                        or tokens[position + 2] != ";"):
                    raise Unread(f"{word} without its count")
                items = split_items(tokens[position + 3:stop], word)
                if len(items) != int(tokens[position + 1]):
                    raise Unread(f"{word} holds {len(items)} items, its count says {tokens[position + 1]}")
                sections[word] = items
            position = stop + 2
        else:
            raise Unread(f"unknown statement {word} at token {position}: "
                         + " ".join(tokens[position:position + 6]))
    if not ended:
        raise Unread("no END DESIGN")
    if position != len(tokens):
        raise Unread("text after END DESIGN: " + " ".join(tokens[position:position + 6]))
    missing = [name for name in REQUIRED if name not in sections]
    if missing:
        raise Unread("missing sections " + " ".join(missing))
    return sections


# Master, status, location, orientation, other options
def component(item):
    name = item[1]
    if len(item) < 3 or item[2] in ("+", "("):
        raise Unread(f"component {name} without its master")
    master = item[2]
    status = location = orientation = None
    other = []
    index = 3
    while index < len(item):
        if item[index] != "+" or index + 1 >= len(item):
            raise Unread(f"component {name}: {' '.join(item[index:index + 4])}")
        keyword = item[index + 1]
        stop = index + 2
        while stop < len(item) and item[stop] != "+":
            stop += 1
        words = item[index + 1:stop]
        if keyword in PLACEMENT:
            if status is not None:
                raise Unread(f"component {name} placed twice")
            status = keyword
            if keyword != "UNPLACED":
                if (len(words) != 6 or words[1] != "(" or words[4] != ")"
                        or not NUMBER.match(words[2]) or not NUMBER.match(words[3])):
                    raise Unread(f"component {name}: {' '.join(words)}")
                location = (int(words[2]), int(words[3]))
                orientation = words[5]
        else:
            other.append(words)
        index = stop
    return name, (master, status, location, orientation, tuple(other))


def read_components(item_list):
    components = {}
    for item in item_list:
        name, fields = component(item)
        if name in components:
            raise Unread(f"component {name} given twice")
        components[name] = fields
    return components


# Connections, options, wiring digest, clock mark
def net(item):
    name = item[1]
    connections = []
    index = 2
    while index < len(item) and item[index] == "(":
        try:
            stop = item.index(")", index)
        except ValueError:
            raise Unread(f"net {name}: connection without ')'") from None
        words = item[index + 1:stop]
        if len(words) == 4 and words[2:] == ("+", "SYNTHESIZED"):
            words = words[:2]
        if len(words) != 2:
            raise Unread(f"net {name}: connection ( {' '.join(words)} )")
        connections.append((words[0], words[1]))
        index = stop + 1
    options = []
    wiring = []
    while index < len(item):
        if item[index] != "+" or index + 1 >= len(item):
            raise Unread(f"net {name}: {' '.join(item[index:index + 6])}")
        keyword = item[index + 1]
        stop = index + 2
        if keyword in WIRING:
            # Wiring runs to the next net option and keeps its own '+' options
            while stop < len(item) and not (item[stop] == "+" and stop + 1 < len(item)
                                            and item[stop + 1] in NET_OPTIONS | WIRING):
                if item[stop] == "+" and (stop + 1 >= len(item) or item[stop + 1] not in WIRING_OPTIONS):
                    raise Unread(f"net {name}: wiring option {' '.join(item[stop:stop + 3])}")
                stop += 1
            check_wiring(name, item[index + 1:stop])
            wiring.append(item[index + 1:stop])
        elif keyword in NET_OPTIONS:
            while stop < len(item) and item[stop] != "+":
                stop += 1
            options.append(item[index + 1:stop])
        else:
            raise Unread(f"net {name}: option + {keyword}")
        index = stop
    clock = any(words[:2] == ("USE", "CLOCK") for words in options)
    return name, (tuple(sorted(connections)), tuple(options), fingerprint(wiring), clock)


POINT = re.compile(r"(RECT )?\(([^()]*)\)")
POINT_WORDS = re.compile(r" (?:-?\d+|\*) (?:-?\d+|\*)(?: -?\d+)? $")
RECT_WORDS = re.compile(r" -?\d+ -?\d+ -?\d+ -?\d+ $")


# Points of two or three numbers or '*', rectangles of four numbers
def check_wiring(name, words):
    text = " ".join(words)
    points = POINT.findall(text)
    if text.count("(") != len(points) or text.count(")") != len(points):
        raise Unread(f"net {name}: brackets of its wiring do not pair")
    for rect, point in points:
        if not (RECT_WORDS if rect else POINT_WORDS).match(point):
            raise Unread(f"net {name}: wiring point {rect}({point})")


def read_nets(item_list):
    nets = {}
    for item in item_list:
        name, fields = net(item)
        if name in nets:
            raise Unread(f"net {name} given twice")
        nets[name] = fields
    return nets


# ----------------------------------------------------------------------------
# Planned and clock nets
# ----------------------------------------------------------------------------
# Rows of instance, pin, release net and new net
def read_edits(path):
    rows = []
    with open(path, "r", encoding="ascii") as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                raise Unread(f"edits line {number} has {len(fields)} fields: {line}")
            rows.append(tuple(fields))
    if not rows:
        raise Unread(f"edits file {path} lists no row")
    return rows


def read_clock_list(path):
    names = set()
    with open(path, "r", encoding="ascii") as stream:
        for number, line in enumerate(stream, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            if len(line.split()) != 1:
                raise Unread(f"clock net list line {number}: {line}")
            names.add(line)
    if not names:
        raise Unread(f"clock net list {path} names no net")
    return names


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def first(names, count=4):
    names = sorted(names)
    return " ".join(names[:count]) + (" ..." if len(names) > count else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


# Digest in place of a statement's text
def fingerprint(words):
    text = " ".join(word if isinstance(word, str) else " ".join(word) for word in words)
    return hashlib.blake2b(text.encode(), digest_size=16).digest()


# One DEF as the comparison needs it, small enough to pass between processes
def summary(path):
    sections = read_def(path)
    result = {"size": os.path.getsize(path), "sha256": digest(path)}
    for name, items in sections.items():
        if name == "COMPONENTS":
            result[name] = read_components(items)
        elif name == "NETS":
            result[name] = read_nets(items)
        else:
            result[name] = [(item[1] if item[0] == "-" else " ".join(item[:3]), fingerprint(item))
                            for item in items]
    return result


def compare_items(name, release, eco, unit):
    if release == eco:
        return f"{name} identical, {len(release)} {unit}", []
    release_set = set(release)
    eco_set = set(eco)
    only_release = [label for label, code in release if (label, code) not in eco_set]
    only_eco = [label for label, code in eco if (label, code) not in release_set]
    names = sorted(set(only_release) | set(only_eco)) or ["order"]
    return (f"{name} DIFFER, {len(release)} {unit} in the release, {len(eco)} in the ECO, "
            f"{len(only_release)} only in the release, {len(only_eco)} only in the ECO: {first(names)}"), names


def compare(release_path, eco_path, edits_path, clock_path):
    lines = []
    faults = {"sections differing": [], "planned nets unchanged": [],
              "planned nets connected otherwise": [], "unplanned nets changed": [],
              "clock nets changed": [], "not read": []}

    rows = read_edits(edits_path)
    planned = {net for row in rows for net in row[2:] if net != "-"}
    listed_clocks = read_clock_list(clock_path) if clock_path else set()
    # The two DEFs are read side by side
    with multiprocessing.Pool(2) as pool:
        release, eco = pool.map(summary, [release_path, eco_path])
    for label, path, sections in (("release", release_path, release), ("ECO", eco_path, eco)):
        lines.append(f"def_compare: {label} {path}, {sections['size']} bytes, "
                     f"SHA-256 {sections['sha256'][:16]}")

    # Sections other than the components and nets are equal item by item
    for name in sorted(set(release) | set(eco), key=lambda key: (key != "header", key)):
        if name in ("COMPONENTS", "NETS", "size", "sha256"):
            continue
        if name not in release or name not in eco:
            where = "release" if name in release else "ECO"
            lines.append(f"def_compare: {name} DIFFER, only in the {where} DEF")
            faults["sections differing"].append(name)
            continue
        unit = "statements" if name == "header" or name in LISTS.values() else "items"
        line, names = compare_items(name, release[name], eco[name], unit)
        lines.append("def_compare: " + line)
        if names:
            faults["sections differing"].append(name)

    # Components: name, master, placement status, location and orientation
    release_cells = release["COMPONENTS"]
    eco_cells = eco["COMPONENTS"]
    kinds = {"added": [], "removed": [], "resized": [], "moved": [], "turned": [],
             "status": [], "other": []}
    kinds["added"] = sorted(set(eco_cells) - set(release_cells))
    kinds["removed"] = sorted(set(release_cells) - set(eco_cells))
    for name in set(release_cells) & set(eco_cells):
        before, after = release_cells[name], eco_cells[name]
        if before == after:
            continue
        if before[0] != after[0]:
            kinds["resized"].append(name)
        if before[2] != after[2]:
            kinds["moved"].append(name)
        if before[3] != after[3]:
            kinds["turned"].append(name)
        if before[1] != after[1]:
            kinds["status"].append(name)
        if before[4] != after[4]:
            kinds["other"].append(name)
    changed_cells = sorted(set().union(*kinds.values()))
    figures = ", ".join(f"{kind} {len(names)}" for kind, names in kinds.items())
    if changed_cells:
        lines.append(f"def_compare: COMPONENTS DIFFER, {len(release_cells)} in the release, "
                     f"{len(eco_cells)} in the ECO, {figures}: {first(changed_cells)}")
        faults["sections differing"].append("COMPONENTS")
    else:
        lines.append(f"def_compare: COMPONENTS identical, {len(release_cells)} cells "
                     f"(name, master, place, orientation, status)")

    # Nets: only the planned ones change, each of them, and no clock net
    release_nets = release["NETS"]
    eco_nets = eco["NETS"]
    plain_release = {plain(name): name for name in release_nets}
    plain_eco = {plain(name): name for name in eco_nets}
    clocks = {plain(name) for name, fields in release_nets.items() if fields[3]}
    clocks |= {plain(name) for name, fields in eco_nets.items() if fields[3]}
    unknown_clocks = {name for name in listed_clocks if plain(name) not in plain_release}
    if unknown_clocks:
        faults["not read"].append(f"clock net list names {len(unknown_clocks)} nets "
                                  f"not in the release DEF: {first(unknown_clocks)}")
    marked_clocks = len(clocks)
    clocks |= {plain(name) for name in listed_clocks}

    changed = {}
    for name in set(plain_release) | set(plain_eco):
        before = release_nets.get(plain_release.get(name))
        after = eco_nets.get(plain_eco.get(name))
        if before is None:
            changed[name] = "new"
        elif after is None:
            changed[name] = "removed"
        elif before[:3] != after[:3]:
            parts = [part for part, index in (("connections", 0), ("options", 1), ("wiring", 2))
                     if before[index] != after[index]]
            changed[name] = "+".join(parts)
    planned_plain = {plain(name) for name in planned}
    unplanned = sorted(name for name in changed if name not in planned_plain)
    unchanged = sorted(name for name in planned_plain if name not in changed)
    clock_changed = sorted(name for name in changed if name in clocks)
    # Each row's pin sits on its release net in the release DEF
    release_pins = {}
    for name, fields in release_nets.items():
        for cell, pin in fields[0]:
            release_pins[(plain(cell), pin)] = plain(name)
    off_release = [f"{instance}/{pin}" for instance, pin, release_net, new_net in rows
                   if release_pins.get((instance, pin), "-") != plain(release_net)]
    if off_release:
        lines.append(f"def_compare: {len(off_release)} edits rows whose pin is not on its release net "
                     f"in the release DEF: {first(off_release)}")
    faults["edits rows off the release"] = off_release

    # Each planned net holds its release connections with the edits applied
    expected = {}
    for name in planned_plain:
        before = release_nets.get(plain_release.get(name))
        expected[name] = {(plain(cell), pin) for cell, pin in before[0]} if before else set()
    for instance, pin, release_net, new_net in rows:
        if release_net != "-":
            expected[plain(release_net)].discard((instance, pin))
        if new_net != "-":
            expected[plain(new_net)].add((instance, pin))
    otherwise = []
    for name in sorted(planned_plain):
        after = eco_nets.get(plain_eco.get(name))
        actual = {(plain(cell), pin) for cell, pin in after[0]} if after else set()
        if actual != expected[name]:
            otherwise.append(name)
            extra = sorted(actual - expected[name])
            missing = sorted(expected[name] - actual)
            lines.append(f"def_compare: planned net {name} off the plan, "
                         f"{len(extra)} pins not planned {first('/'.join(pair) for pair in extra)}, "
                         f"{len(missing)} planned pins missing {first('/'.join(pair) for pair in missing)}")
    faults["planned nets connected otherwise"] = otherwise
    faults["unplanned nets changed"] = unplanned
    faults["planned nets unchanged"] = unchanged
    faults["clock nets changed"] = clock_changed
    by_kind = {}
    for kind in changed.values():
        for part in kind.split("+"):
            by_kind[part] = by_kind.get(part, 0) + 1
    lines.append(f"def_compare: NETS {len(release_nets)} in the release, {len(eco_nets)} in the ECO, "
                 f"{len(changed)} changed ({', '.join(f'{k} {v}' for k, v in sorted(by_kind.items())) or 'none'}), "
                 f"planned {len(planned_plain)} of which changed {len(planned_plain) - len(unchanged)}, "
                 f"unplanned changed {len(unplanned)}"
                 + (f": {first(unplanned)}" if unplanned else "")
                 + (f", planned unchanged: {first(unchanged)}" if unchanged else ""))
    lines.append(f"def_compare: clock nets {len(clocks)} (USE CLOCK {marked_clocks}, listed "
                 f"{len(listed_clocks)}), changed {len(clock_changed)}"
                 + (f": {first(clock_changed)}" if clock_changed else ""))
    lines.append("def_compare: planned nets " + ", ".join(
        f"{name} {changed.get(name, 'unchanged')}" for name in sorted(planned_plain))
        + f", {len(planned_plain) - len(otherwise)} of {len(planned_plain)} connected as planned")
    return lines, faults, len(planned_plain), len(changed)


def main():
    parser = argparse.ArgumentParser(description="DEF of a change in metal against the release DEF")
    parser.add_argument("release_def")
    parser.add_argument("eco_def")
    parser.add_argument("edits_file")
    parser.add_argument("--clock-nets", metavar="FILE",
                        help="more clock nets, one a line, beside those marked USE CLOCK")
    try:
        arguments = parser.parse_args()
    except SystemExit:
        print("def_compare: FAIL not read: arguments")
        return 1
    start = time.time()
    try:
        lines, faults, planned, changed = compare(arguments.release_def, arguments.eco_def,
                                                  arguments.edits_file, arguments.clock_nets)
    except (Unread, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"def_compare: FAIL not read: {error}")
        return 1
    except Exception as error:
        print(f"def_compare: FAIL not read: {type(error).__name__} {error}")
        return 1
    for line in lines:
        print(line)
    failed = {kind: names for kind, names in faults.items() if names}
    seconds = time.time() - start
    if failed:
        print("def_compare: FAIL " + ", ".join(f"{kind} {len(names)} ({first(names, 3)})"
                                               for kind, names in failed.items())
              + f", {seconds:.1f} s")
        return 1
    print(f"def_compare: PASS {changed} nets changed, all {planned} planned ones and no other, "
          f"no clock net, every other section identical, {seconds:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
