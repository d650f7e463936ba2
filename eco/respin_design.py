# ==============================================================================
# respin_design.py  respin tree's design.json, addressed from the root
# ==============================================================================
"""Usage: respin_design.py TREE OUTPUT

Writes TREE/design.json to OUTPUT with every file and folder that it names
prefixed by TREE, so that a sign-off run from the project root reads the
patched RTL, bench, cases, specification, model and flow files.
"""
import json
import os
import sys

PATHS = {
    None:    ("files", "inc", "verilog", "spec", "model"),
    "bench": ("files", "inc", "data"),
    "flow":  ("config", "sdc"),
}


def moved(value, tree):
    if isinstance(value, list):
        return [moved(entry, tree) for entry in value]
    if isinstance(value, str):
        return os.path.join(tree, value)
    return value


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    tree, output = sys.argv[1:]
    with open(os.path.join(tree, "design.json")) as handle:
        design = json.load(handle)

    for table, keys in PATHS.items():
        entries = design if table is None else design.get(table)
        if not isinstance(entries, dict):
            sys.exit(f"respin_design: {tree}/design.json has no {table} table")
        for key in keys:
            if key in entries:
                entries[key] = moved(entries[key], tree)

    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"respin_design: {output} names the files of {tree}")


if __name__ == "__main__":
    main()
