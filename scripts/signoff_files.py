#!/usr/bin/env python3
# Signed-off files of a revision

import argparse
import json
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))


def fail(message):
    print(f"signoff_files: {message}", file=sys.stderr)
    sys.exit(1)


def in_root(path):
    return os.path.join(ROOT, path)


# Add an included table to the configuration, as sign-off does
def merge(target, source):
    for key, value in source.items():
        if isinstance(value, dict):
            merge(target.setdefault(key, {}), value)
        elif isinstance(value, list) and isinstance(target.get(key), list):
            target[key] += value
        else:
            target.setdefault(key, value)


def load(path):
    if not os.path.isfile(in_root(path)):
        fail(f"{path} does not exist")
    with open(in_root(path), "rb") as file:
        config = tomllib.load(file)
    includes = config.pop("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        merge(config, load(included))
    return config


def main():
    parser = argparse.ArgumentParser(description="Print what a sign-off configuration names for the hand-off.")
    parser.add_argument("config", help="sign-off configuration of the revision, such as signoff/pktz.toml")
    parser.add_argument("what", choices=["top", "odb", "gds", "modes", "main", "sdc", "check"])
    parser.add_argument("mode", nargs="?", help="mode, for sdc")
    args = parser.parse_args()

    # Read the configuration with its includes, and its design
    config = load(args.config)
    files = config.get("files", {})
    modes = config.get("mode", [])
    design = json.load(open(in_root(config.get("design", "design.json"))))

    # Refuse what the hand-off would not carry
    # Sign-off sets a mode's vars before its SDC, which a standalone SDC can't repeat.
    if not modes:
        fail(f"{args.config} has no [[mode]]")
    for mode in modes:
        if mode.get("vars"):
            fail(f"mode {mode['name']} of {args.config} sets vars, which the hand-off constraints can't carry")

    values = {
        "top": design["top"],
        "odb": files.get("odb", ""),
        "gds": files.get("gds", ""),
        "modes": " ".join(mode["name"] for mode in modes),
        "main": modes[0]["name"],
    }

    # Check that the signed-off files exist
    if args.what == "check":
        missing = [name for name in ("odb", "gds") if not values[name] or not os.path.isfile(in_root(values[name]))]
        missing += [path for mode in modes for path in mode["sdc"] if not os.path.isfile(in_root(path))]
        for name in ("top", "odb", "gds", "modes"):
            print(f"signoff_files: {name}: {values[name]}")
        if missing:
            fail(f"{args.config} names files that do not exist: {' '.join(missing)}")
        return

    if args.what == "sdc":
        chosen = [mode for mode in modes if mode["name"] == args.mode]
        if not chosen:
            fail(f"{args.config} has no mode {args.mode}")
        print(" ".join(in_root(path) for path in chosen[0]["sdc"]))
        return

    if args.what in ("odb", "gds"):
        print(in_root(values[args.what]) if values[args.what] else "")
        return
    print(values[args.what])


if __name__ == "__main__":
    main()
