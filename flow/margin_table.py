# ============================================================================
# margin_table.py  Clock and data terms of each margin class's path
# ============================================================================

import json
import os
import sys


REPAIR_PREFIXES = ("load_slew", "rebuffer", "split", "wire", "max_length", "hold", "input", "output")


def fail(message):
    sys.exit(f"margin_table: {message}")


# ----------------------------------------------------------------------------
# One path from a report
# ----------------------------------------------------------------------------
def worst_check(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        text = handle.read()
    try:
        checks = json.loads(text)["checks"]
    except (ValueError, KeyError) as error:
        fail(f"{path} does not parse: {error}")
    if not checks:
        fail(f"{path} holds no path")
    return min(checks, key=lambda check: check["slack"])


def terms(check):
    # Times in ns. The capture clock's arrival is given within its period.
    ns = 1e9
    # A maximum delay times from the start alone, with no clock at the capture
    bounded = check["type"] == "path_delay"
    launch_points = check.get("source_clock_path")
    data_points = check["source_path"]
    if launch_points:
        launch = launch_points[-1]["arrival"] * ns
        start_kind = "clock"
    else:
        launch = data_points[0]["arrival"] * ns
        start_kind = "max delay" if bounded else "input delay"
    capture = None if bounded else check["target_clock_path"][-1]["arrival"] * ns
    arrival = check["data_arrival_time"] * ns

    # Data path by part. A point on an output pin ends a cell's delay and a
    # point on an input pin ends a wire's. The repair stages name their
    # buffers by these prefixes.
    cells = repair = 0
    cell_delay = wire_delay = distance = 0.0
    for previous, point in zip(data_points, data_points[1:]):
        step = (point["arrival"] - previous["arrival"]) * ns
        if point["instance"] == previous["instance"]:
            cell_delay += step
            cells += 1
            if point["instance"].startswith(REPAIR_PREFIXES):
                repair += 1
        else:
            wire_delay += step
            distance += (abs(point["x"] - previous["x"]) + abs(point["y"] - previous["y"])) * 1e6
    return {
        "slack": check["slack"] * ns,
        "start_kind": start_kind,
        "launch": launch,
        "capture": capture,
        "data": arrival - launch,
        "margin": check["margin"] * ns,
        "crpr": check["crpr"] * ns,
        "cells": cells,
        "repair": repair,
        "cell_delay": cell_delay,
        "wire_delay": wire_delay,
        "distance": distance,
        "start": check["startpoint"],
        "end": check["endpoint"],
    }


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
def classes(folder):
    names = []
    for mode in ("func", "shift"):
        path = os.path.join(folder, f"worst_{mode}.txt")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}: cannot parse '{line.rstrip()}'")
                names.append(fields[0])
    return names


def row(label, values):
    if values is None:
        return f"{label:<28}  {'absent':>7}"
    if values["capture"] is None:
        capture = skew = f"{'-':>7}"
    else:
        capture = f"{values['capture']:7.3f}"
        skew = f"{values['capture'] - values['launch']:+7.3f}"
    return (f"{label:<28}  {values['slack']:+7.3f}  {values['launch']:7.3f}  {capture}  {skew}  "
            f"{values['data']:7.3f}  {values['margin']:6.3f}  {values['crpr']:6.3f}  {values['start_kind']}")


def main():
    if len(sys.argv) != 3:
        fail("usage: margin_table.py NEW_OUTPUT OLD_OUTPUT")
    new, old = sys.argv[1:]
    header = (f"{'class / layout':<28}  {'slack':>7}  {'launch':>7}  {'capture':>7}  {'skew':>7}  "
              f"{'data':>7}  {'setup':>6}  {'crpr':>6}  start")
    for name in classes(new):
        print(name)
        print(header)
        new_worst = worst_check(os.path.join(new, f"{name}.json"))
        if new_worst is None:
            fail(f"{name}.json is missing in {new}")
        old_same = worst_check(os.path.join(old, f"{name}_same.json"))
        old_worst = worst_check(os.path.join(old, f"{name}.json"))
        if old_worst is None:
            fail(f"{name}.json is missing in {old}")
        values = [terms(new_worst), terms(old_same) if old_same else None, terms(old_worst)]
        for label, value in zip(("new, worst", "old, same path", "old, worst of the class"), values):
            print(row(label, value))
        print(f"{'data path':<28}  {'cells':>5}  {'repair':>6}  {'cell_ns':>7}  {'wire_ns':>7}  {'pin_to_pin_um':>13}")
        for label, value in zip(("new, worst", "old, same path", "old, worst of the class"), values):
            if value:
                print(f"{label:<28}  {value['cells']:5d}  {value['repair']:6d}  {value['cell_delay']:7.3f}  "
                      f"{value['wire_delay']:7.3f}  {value['distance']:13.0f}")
        for label, value in zip(("new", "old same", "old worst"), values):
            if value:
                print(f"  {label}: {value['start']} -> {value['end']}")
        print()


main()
