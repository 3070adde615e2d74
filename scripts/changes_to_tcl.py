#!/usr/bin/env python3
"""Write a JSON change list as a Tcl dict, for layout scripts that have no JSON reader."""

import json
import sys


def quote(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{quote(key)} {quote(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(quote(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or text.endswith("\\") or "\n" in text:
        raise ValueError(f"changes_to_tcl.py: cannot quote {text!r}")
    return "{" + text + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: changes_to_tcl.py CHANGES.json CHANGES.tcl")
    with open(sys.argv[1]) as source:
        changes = json.load(source)
    for key in ("added", "reconnect", "removed", "new_nets"):
        if key not in changes:
            sys.exit(f"changes_to_tcl.py: FAIL: {sys.argv[1]} has no '{key}'")
    with open(sys.argv[2], "w") as target:
        target.write(f"set changes {quote(changes)}\n")
    print(f"changes_to_tcl.py: {len(changes['added'])} cells to add, {len(changes['reconnect'])} pins to reconnect, "
          f"{len(changes['removed'])} cells to remove")


if __name__ == "__main__":
    main()
