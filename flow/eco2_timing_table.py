# ============================================================================
# eco2_timing_table.py  ECO 2 endpoint slacks against release 2.1
# ============================================================================

import math
import os
import sys


CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
SLOW_CORNER = "ss_100C_1v60"
FAST_CORNER = "ff_n40C_1v95"

# Targets in ns
CHANGED_SETUP = 1.0
CHANGED_HOLD = 0.0
UNCHANGED_LOSS = 0.02

# Slacks are written to 1e-6 ns
DIGITS = 6


def fail(message):
    sys.exit(f"eco2_timing_table: {message}")


# ----------------------------------------------------------------------------
# One table
# ----------------------------------------------------------------------------
# Fields of each record, the record's name included
FIELDS = {"layout": 2, "parasitics": 2, "corner": 2, "mode": 2, "plant": 2,
          "changed_net": 5, "fanout": 3, "endpoint": 4, "changed_path": 6, "end": 4}
HEADER = ("layout", "parasitics", "corner", "mode", "plant")


def slack_value(text):
    if text == "none":
        return None
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(f"slack {text}")
    return round(value, DIGITS)


def read_table(path, corner, mode):
    """The table's records, or the reasons it cannot be read."""
    if not os.path.exists(path):
        return None, [f"{path} is missing"]
    table = {"nets": {}, "fanout": set(), "endpoints": {}, "paths": {}}
    problems = []
    end = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            kind = fields[0]
            if kind not in FIELDS or len(fields) != FIELDS[kind]:
                problems.append(f"{where}: cannot parse '{line.rstrip()}'")
                continue
            if end is not None:
                problems.append(f"{where}: a record after the end line")
                continue
            try:
                if kind in HEADER:
                    table[kind] = fields[1]
                elif kind == "changed_net":
                    name, status, drivers, loads = fields[1:]
                    if status not in ("present", "missing", "undriven"):
                        raise ValueError(status)
                    table["nets"][name] = (status, drivers, int(loads))
                elif kind == "fanout":
                    table["fanout"].add((fields[1], fields[2]))
                elif kind == "endpoint":
                    name = fields[1]
                    if name in table["endpoints"]:
                        raise ValueError(f"{name} twice")
                    table["endpoints"][name] = {"setup": slack_value(fields[2]),
                                                "hold": slack_value(fields[3])}
                elif kind == "changed_path":
                    check, name, slack, net, start = fields[1:]
                    if check not in CHECKS:
                        raise ValueError(check)
                    table["paths"][(check, name)] = (slack_value(slack), net, start)
                else:
                    end = [int(count) for count in fields[1:]]
            except ValueError as error:
                problems.append(f"{where}: cannot parse '{line.rstrip()}' ({error})")

    for kind in HEADER:
        if kind not in table:
            problems.append(f"{path}: no {kind} line")
    if table.get("corner", corner) != corner or table.get("mode", mode) != mode:
        problems.append(f"{path}: made for {table.get('corner')} {table.get('mode')}")
    if end is None:
        problems.append(f"{path}: no end line")
    elif end != [len(table["endpoints"]), len(table["fanout"]), len(table["paths"])]:
        problems.append(f"{path}: the end line counts {end}, the table holds "
                        f"{len(table['endpoints'])}, {len(table['fanout'])} and {len(table['paths'])}")
    if not table["endpoints"]:
        problems.append(f"{path}: no endpoint")
    if not table["nets"]:
        problems.append(f"{path}: no changed net")
    return table, problems


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------
def ns(value):
    return "none" if value is None else f"{value:+.3f}"


def short(corner):
    return corner.split("_")[0]


def worst(table, check):
    """Worst slack of a check and its endpoint."""
    found = None
    for name, slacks in table["endpoints"].items():
        value = slacks[check]
        if value is not None and (found is None or value < found[0]):
            found = (value, name)
    return found


# ----------------------------------------------------------------------------
# Sections
# ----------------------------------------------------------------------------
def tables_of(release_dir, eco_dir):
    tables = {}
    problems = []
    for corner in CORNERS:
        for mode in MODES:
            for layout, folder in (("release", release_dir), ("eco", eco_dir)):
                table, found = read_table(os.path.join(folder, f"{corner}_{mode}.tsv"), corner, mode)
                tables[(layout, corner, mode)] = table
                problems += found
    return tables, problems


def each_table():
    for corner in CORNERS:
        for mode in MODES:
            for check in CHECKS:
                yield corner, mode, check


def header(release_dir, eco_dir, tables):
    release = tables[("release", SLOW_CORNER, "func")]
    eco = tables[("eco", SLOW_CORNER, "func")]
    print(f"ECO 2 timing: release tables {release_dir}, ECO tables {eco_dir}")
    print(f"  release layout {release['layout']}")
    print(f"  ECO layout     {eco['layout']}")
    for plant in sorted({table["plant"] for table in tables.values()} - {"-"}):
        print(f"  planted failure {plant}")
    print("Endpoints are matched by name, at each corner, mode and check. An endpoint in the fan-out of")
    print("a changed net is a changed endpoint, with all the paths that end there (endpoint level): it")
    print(f"keeps {CHANGED_SETUP:.1f} ns of setup at {short(SLOW_CORNER)} and hold of {CHANGED_HOLD:.0f} "
          f"at {short(FAST_CORNER)}. Every other endpoint loses at most {UNCHANGED_LOSS:.2f} ns.")
    print("Every slack is 0 or more.")
    print()


def net_table(tables, changed, timed):
    release = tables[("release", SLOW_CORNER, "func")]
    eco = tables[("eco", SLOW_CORNER, "func")]
    print("Changed nets, as each layout has them (driver, loads).")
    print(f"{'net':<28}  {'release':<40}  {'ECO':<40}  fan-out")
    for net in sorted(set(release["nets"]) | set(eco["nets"])):
        cells = []
        for table in (release, eco):
            status, drivers, loads = table["nets"].get(net, ("unlisted", "-", 0))
            cells.append(f"{drivers} ({loads})" if status == "present" else status)
        count = len({end for name, end in release["fanout"] | eco["fanout"] if name == net})
        print(f"{net:<28}  {cells[0]:<40}  {cells[1]:<40}  {count}")
    # A net in neither layout adds no endpoint, as when a layout is compared
    # with itself; the table shows it
    print(f"{len(changed)} endpoints in the fan-out, {len(changed & timed)} of them timed; "
          f"{len(changed - timed)} have no check in either layout.")
    print()


def worst_table(tables, negative):
    print("Worst slack of each corner, mode and check (ns).")
    print(f"{'corner':<6}  {'mode':<5}  {'check':<5}  {'release':>8}  {'ECO':>8}  {'change':>8}  ECO endpoint")
    for corner, mode, check in each_table():
        before = worst(tables[("release", corner, mode)], check)
        after = worst(tables[("eco", corner, mode)], check)
        if before is None or after is None:
            negative.append((0.0, f"{short(corner)} {mode} {check}: no slack in a table"))
            continue
        print(f"{short(corner):<6}  {mode:<5}  {check:<5}  {before[0]:+8.3f}  {after[0]:+8.3f}  "
              f"{after[0] - before[0]:+8.3f}  {after[1]}")
        for name, slacks in tables[("eco", corner, mode)]["endpoints"].items():
            if slacks[check] is not None and slacks[check] < 0:
                negative.append((slacks[check], f"{short(corner)} {mode} {check} {name} {slacks[check]:+.3f}"))
    print()


def changed_table(tables, changed, missed, problems):
    print("Changed endpoints: the worst path through a changed net before and after, and the endpoint's")
    print("worst slack in the ECO, which the targets judge (ns; '-' is no timed path through a changed net).")
    print(f"{'corner':<6}  {'mode':<5}  {'check':<5}  {'endpoint':<46}  {'release':>8}  {'through':<24}  "
          f"{'ECO':>8}  {'through':<24}  {'ECO end':>8}  {'target':>8}")
    for corner, mode, check in each_table():
        before = tables[("release", corner, mode)]
        after = tables[("eco", corner, mode)]
        target = 0.0
        if check == "setup" and corner == SLOW_CORNER:
            target = CHANGED_SETUP
        elif check == "hold" and corner == FAST_CORNER:
            target = CHANGED_HOLD
        for name in sorted(changed & set(before["endpoints"]) & set(after["endpoints"])):
            old, slack = before["endpoints"][name][check], after["endpoints"][name][check]
            if (old is None) != (slack is None):
                problems.append(f"{short(corner)} {mode}: {name} has a {check} check in one table only")
            if slack is None:
                continue
            cells = []
            for table in (before, after):
                path = table["paths"].get((check, name))
                cells += [f"{path[0]:+8.3f}", path[1]] if path else [f"{'-':>8}", "-"]
            mark = ""
            if slack < target:
                mark = "  missed"
                missed.append((slack, f"{short(corner)} {mode} {check} {name} {slack:+.3f} of {target:.3f}"))
            print(f"{short(corner):<6}  {mode:<5}  {check:<5}  {name:<46}  {cells[0]}  {cells[1]:<24}  "
                  f"{cells[2]}  {cells[3]:<24}  {slack:+8.3f}  {target:>8.3f}{mark}")
    print()


def loss_table(tables, changed, losses, problems):
    """The worst loss of all tables."""
    print("Unchanged endpoints: the worst loss of each corner, mode and check against release 2.1 (ns),")
    print(f"and how many lose more than {UNCHANGED_LOSS:.2f} ns.")
    print(f"{'corner':<6}  {'mode':<5}  {'check':<5}  {'loss':>7}  {'release':>8}  {'ECO':>8}  {'over':>5}  endpoint")
    worst_loss = None
    for corner, mode, check in each_table():
        before = tables[("release", corner, mode)]["endpoints"]
        after = tables[("eco", corner, mode)]["endpoints"]
        found = None
        over = 0
        for name in sorted((set(before) & set(after)) - changed):
            old, new = before[name][check], after[name][check]
            if (old is None) != (new is None):
                problems.append(f"{short(corner)} {mode}: {name} has a {check} check in one table only")
                continue
            if old is None:
                continue
            # Of equal losses, the endpoint with the least slack
            loss = round(old - new, DIGITS)
            if found is None or (loss, -new) > (found[0], -found[2]):
                found = (loss, old, new, name)
            if loss > UNCHANGED_LOSS:
                over += 1
                losses.append((-loss, f"{short(corner)} {mode} {check} {name} "
                                      f"{old:+.3f} to {new:+.3f}, loss {loss:.3f}"))
        if found is None:
            problems.append(f"{short(corner)} {mode}: no unchanged endpoint with a {check} check")
            continue
        if worst_loss is None or found[0] > worst_loss:
            worst_loss = found[0]
        print(f"{short(corner):<6}  {mode:<5}  {check:<5}  {found[0]:+7.3f}  {found[1]:+8.3f}  "
              f"{found[2]:+8.3f}  {over:5d}  {found[3]}")
    print()
    return worst_loss


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def main():
    if len(sys.argv) != 3:
        fail("usage: eco2_timing_table.py RELEASE_DIR ECO_DIR")
    release_dir, eco_dir = sys.argv[1:]

    tables, problems = tables_of(release_dir, eco_dir)
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"eco2_timing: FAIL {len(problems)} table problems, first: {problems[0]}")
        return 1

    # Changed endpoints, over every table of both layouts
    changed = set()
    for table in tables.values():
        changed |= {end for net, end in table["fanout"]}
    timed = {name for table in tables.values() for name in table["endpoints"]}
    if len({frozenset(table["nets"]) for table in tables.values()}) != 1:
        problems.append("the tables name different changed nets")
    for (layout, corner, mode), table in tables.items():
        for net, (status, drivers, loads) in table["nets"].items():
            if status == "undriven":
                problems.append(f"{short(corner)} {mode}: changed net {net} has no driver in the {layout} layout")

    # Endpoints of one table only
    for corner in CORNERS:
        for mode in MODES:
            before = set(tables[("release", corner, mode)]["endpoints"])
            after = set(tables[("eco", corner, mode)]["endpoints"])
            for name in sorted(before - after):
                problems.append(f"{short(corner)} {mode}: {name} is in the release table only")
            for name in sorted(after - before):
                problems.append(f"{short(corner)} {mode}: {name} is in the ECO table only")

    negative, missed, losses = [], [], []
    header(release_dir, eco_dir, tables)
    net_table(tables, changed, timed)
    worst_table(tables, negative)
    changed_table(tables, changed, missed, problems)
    worst_loss = loss_table(tables, changed, losses, problems)

    # Misses, the worst first
    for label, rows in (("negative slack", negative), ("changed endpoint below its target", missed),
                        (f"unchanged endpoint losing more than {UNCHANGED_LOSS:.2f} ns", losses)):
        for key, text in sorted(rows)[:20]:
            print(f"  {label}: {text}")
        if len(rows) > 20:
            print(f"  {label}: {len(rows) - 20} more")
    for problem in problems[:20]:
        print(f"  {problem}")
    if len(problems) > 20:
        print(f"  {len(problems) - 20} more problems")

    # Verdict
    worst_slacks = []
    for check in CHECKS:
        found = [worst(tables[("eco", corner, mode)], check) for corner in CORNERS for mode in MODES]
        worst_slacks.append(min((value[0] for value in found if value), default=None))
    summary = (f"{len(tables)} tables, {len(timed)} endpoints, {len(changed & timed)} changed; "
               f"worst ECO setup {ns(worst_slacks[0])} ns, hold {ns(worst_slacks[1])} ns; "
               f"worst unchanged loss {ns(worst_loss)} ns")
    reasons = []
    if negative:
        reasons.append(f"{len(negative)} negative slacks")
    if missed:
        reasons.append(f"{len(missed)} changed endpoint checks below target")
    if losses:
        reasons.append(f"{len(losses)} unchanged endpoint checks losing more than {UNCHANGED_LOSS:.2f} ns")
    if problems:
        reasons.append(f"{len(problems)} table problems")
    if reasons:
        print(f"eco2_timing: FAIL {', '.join(reasons)}; {summary}")
        return 1
    print(f"eco2_timing: PASS {summary}")
    return 0


sys.exit(main())
