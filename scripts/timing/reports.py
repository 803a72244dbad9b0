"""Reports of the flat timing sessions."""

import os


class CannotRun(Exception):
    """A report is missing, cut short or unreadable."""


def read_rows(directory, mode, corner, name):
    """Return the rows of one session's report, each a list of fields."""
    path = os.path.join(directory, mode, corner, name)
    if not os.path.exists(path):
        raise CannotRun(f"{path} is missing")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# "):
        raise CannotRun(f"{path} has no header")
    if lines[-1] != "end":
        raise CannotRun(f"{path} was cut short")
    width = len(lines[0][2:].split())
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        if len(fields) != width:
            raise CannotRun(f"{path} line {number} has {len(fields)} fields, not {width}")
        rows.append(fields)
    return rows


def number(text, path_hint):
    """Read a figure, or fail the check if it is not one."""
    try:
        return float(text)
    except ValueError:
        raise CannotRun(f"{path_hint}: '{text}' is not a number") from None


def parasitics(directory, modes, corners):
    """Print what each session read for parasitics and return its faults."""
    faults = []
    for mode in modes:
        for corner in corners:
            for _, level, spef, loaded, partly, unknown in read_rows(directory, mode, corner, "session.tsv"):
                where = f"{mode} {corner} {level}"
                if spef == "none":
                    print(f"parasitics: {where}: NO SPEF, wires not counted")
                    faults.append(f"{where} has no parasitics")
                    continue
                print(f"parasitics: {where}: {spef}, {loaded} loaded drivers without parasitics, "
                      f"{partly} pins left out of partly described nets, {unknown} SPEF names not in the netlist")
                if int(loaded):
                    faults.append(f"{where}: {loaded} loaded drivers have no parasitics")
                if int(partly):
                    faults.append(f"{where}: {partly} pins are left out of partly described nets")
                if int(unknown):
                    faults.append(f"{where}: {unknown} names of the SPEF are not in the netlist")
    return faults


def arguments(description):
    """Parse the options that every check takes."""
    import argparse
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument("--dir", required=True, help="folder of the flat sessions, MODE/CORNER under it")
    parser.add_argument("--modes", default="func shift capture")
    parser.add_argument("--corners", default="slow fast")
    return parser


def verdict(name, faults):
    """Print the faults and the verdict, and return the exit status."""
    for fault in faults:
        print(f"{name}: FAIL: {fault}")
    print(f"{name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0
