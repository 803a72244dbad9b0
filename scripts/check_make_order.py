#!/usr/bin/env python3
"""Check that make orders the sign-off runs of the two levels.

The top's full sign-off reads the partition's own run: its levels check
needs that run to have judged the same GDS, its LVS takes the partition as
clean only from that run, and its power counts each copy of the partition
with that run's power. So every make target whose recipe runs the top's
full sign-off has to reach the partition's full sign-off through its
prerequisites, which orders the two with or without -j. The partition's
full sign-off in turn has to reach the layout files that its configuration
names, so that it runs on the current layout.

The check reads make's own database (make -p, with question mode and the
goal FORCE, which runs no recipe) of the given makefile, from the project's
root. A database that can't be read, or a makefile without a full sign-off
run of either level, fails.

Usage: check_make_order.py [MAKEFILE]
"""

import collections
import re
import subprocess
import sys
import tomllib

TOP_CONFIG = "signoff/rdr_top.toml"
HEAD_CONFIG = "signoff/rdr_head.toml"


def read_database(makefile):
    """Return make's rule database: prerequisites and recipe of each target."""
    result = subprocess.run(
        ["make", "-f", makefile, "-p", "-q", "FORCE"],
        capture_output=True,
        text=True,
    )
    lines = result.stdout.splitlines()
    if "# Files" not in lines:
        raise RuntimeError(
            "make printed no rule database (exit %d): %s"
            % (result.returncode, result.stderr.strip()[-400:])
        )
    start = lines.index("# Files") + 1
    rules = {}
    target = None
    for line in lines[start:]:
        if line.startswith("# files hash-table stats"):
            break
        if line.startswith("\t"):
            if target is not None:
                rules[target]["recipe"].append(line[1:])
            continue
        if line == "" or line.startswith("#"):
            if line == "# Not a target:":
                target = None
            continue
        match = re.match(r"^([^:#=\s][^:=]*?):{1,2}(?!=)\s*(.*)$", line)
        if match is None:
            target = None
            continue
        target = match.group(1)
        prerequisites = match.group(2).replace("|", " ").split()
        rules[target] = {"prerequisites": prerequisites, "recipe": []}
    return rules


def full_runs(rules, config):
    """Targets whose recipe runs every check of one configuration."""
    runs = []
    pattern = re.compile(r"\brun\s+" + re.escape(config) + r"(\s|$)")
    for target, rule in rules.items():
        for command in rule["recipe"]:
            if pattern.search(command) is None:
                continue
            if "--only" in command or "--early" in command:
                continue
            runs.append(target)
    return sorted(set(runs))


def reaches(rules, start, wanted):
    """Whether any target in wanted is a prerequisite of start, at any depth."""
    seen = set()
    queue = collections.deque(rules.get(start, {}).get("prerequisites", []))
    while queue:
        name = queue.popleft()
        if name in wanted:
            return True
        if name in seen:
            continue
        seen.add(name)
        queue.extend(rules.get(name, {}).get("prerequisites", []))
    return False


def main():
    makefile = sys.argv[1] if len(sys.argv) > 1 else "Makefile"
    misses = []
    try:
        rules = read_database(makefile)
    except (RuntimeError, OSError) as error:
        print("make-order: FAIL: %s" % error)
        return 1
    with open(HEAD_CONFIG, "rb") as handle:
        head_files = tomllib.load(handle).get("files", {})
    top_runs = full_runs(rules, TOP_CONFIG)
    head_runs = full_runs(rules, HEAD_CONFIG)
    if not top_runs:
        misses.append("no target runs the full sign-off of %s" % TOP_CONFIG)
    if not head_runs:
        misses.append("no target runs the full sign-off of %s" % HEAD_CONFIG)
    for target in top_runs:
        if reaches(rules, target, set(head_runs)):
            print("make-order: %s waits for the partition's sign-off (%s)"
                  % (target, ", ".join(head_runs)))
        else:
            misses.append("%s runs the top's sign-off without the partition's"
                          " sign-off among its prerequisites" % target)
    for target in head_runs:
        for kind in ("gds", "odb"):
            layout = head_files.get(kind)
            if layout is None:
                misses.append("%s names no %s" % (HEAD_CONFIG, kind))
            elif reaches(rules, target, {layout}):
                print("make-order: %s depends on the partition's %s %s"
                      % (target, kind, layout))
            else:
                misses.append("%s runs the partition's sign-off without its %s"
                              " %s among its prerequisites" % (target, kind, layout))
    for miss in misses:
        print("make-order: FAIL: %s" % miss)
    if misses:
        return 1
    print("make-order: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
