#!/usr/bin/env python3
# Flow stages by content

import argparse
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))

# Stages in flow order, each with its name in variables.yaml and its files
# A stage that ORFS does not know runs the project target do-<stage>.
STAGES = [
    ("synth", "synth", {"results": ["1_*", "clock_period.txt", "mem*.json"], "logs": ["1_*"], "reports": ["synth_*"]}),
    ("floorplan", "floorplan", {"results": ["2_*"], "logs": ["2_*"], "reports": ["2_*"]}),
    ("place", "place", {"results": ["3_*"], "logs": ["3_*"], "reports": ["3_*"]}),
    ("cts", "cts", {"results": ["4_*"], "logs": ["4_*"], "reports": ["4_*"]}),
    ("grt", "grt", {"results": ["5_1_*", "route.guide"], "logs": ["5_1_*"],
                    "reports": ["5_global_route*", "congestion.rpt", "congestion_post_*", "grt_*"]}),
    ("route", "route", {"results": ["5_2_*", "5_3_*", "5_route*", "maze.log"], "logs": ["5_2_*", "5_3_*"],
                        "reports": ["5_route*", "drt_*"]}),
    ("eco", None, {"results": ["5_4_*", "eco_maze.log"], "logs": ["5_4_*"],
                   "reports": ["5_4_*", "congestion_eco.rpt"]}),
    # The second pass of the repair works in the results, logs and reports
    # folders of the flow variant "mend", beside "base" (the Makefile's do-mend).
    ("mend", None, {"results": ["5_5_*", "../mend"], "logs": ["../mend"], "reports": ["../mend"]}),
    ("finish", "final", {"results": ["6_*"], "logs": ["6_*"], "reports": ["6_*"]}),
    ("views", None, {"views": ["*"], "logs": ["views_*"]}),
]
NAMES = [stage[0] for stage in STAGES]

# ORFS targets of each stage after a given netlist
# With SYNTH_NETLIST_FILES set, ORFS synthesis copies the netlist and writes
# no canonical RTLIL, so make's own chain to any later stage finds that file
# missing, copies the SDC again and rebuilds every stage from 1_synth.odb.
# These targets skip make's checks, and the manifests stand in for them.
DIRECT = {
    "floorplan": ["do-floorplan"],
    "place": ["do-place"],
    "cts": ["do-cts"],
    "grt": ["do-grt"],
    "route": ["do-5_2_route", "do-5_3_fillcell", "do-5_route", "do-5_route.sdc"],
    "finish": ["do-finish", "do-gds"],
}

# Flow values read beside the settings
FLOW_VALUES = ["FLOW_HOME", "PLATFORM_DIR", "SCRIPTS_DIR", "RESULTS_DIR", "LOG_DIR", "REPORTS_DIR",
               "OPENROAD_EXE", "YOSYS_EXE"]

# ORFS procedures that read the setting named by their argument
READERS = r"\b(?:env_var_equals|env_var_exists_and_non_empty|env_var_or_empty|source_env_var_if_exists" \
          r"|append_env_var\s+\S+)\s+([^\s\]]+)"


def fail(message):
    print(f"stages: {message}", file=sys.stderr)
    sys.exit(1)


def text_digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def relative(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, ROOT) if path.startswith(ROOT + "/") else path


def under(path, folders):
    path = os.path.abspath(path)
    return any(path == folder or path.startswith(folder.rstrip("/") + "/") for folder in folders)


# Files of the checkout that a recipe or a sign-off configuration names
# The views stage reads the sign-off configuration and each mode's SDC, which
# its recipe and the configurations' includes and lists name as words. Build
# outputs are left out, since the stage before stands for them, and so are
# the flow settings, which are digested by value.
def checkout_files(text):
    found = []
    for word in re.findall(r"[^\s'\"=;,\[\]()]+", text):
        path = os.path.abspath(word if os.path.isabs(word) else os.path.join(ROOT, word))
        if not path.startswith(ROOT + "/") or under(path, [os.path.join(ROOT, "build")]):
            continue
        if path.endswith(".mk"):
            continue
        if os.path.isfile(path) and os.path.realpath(path).startswith(ROOT + "/"):
            found.append(path)
    return found


def read_config(path):
    names = []
    text = open(path).read()
    texts = [text]
    continued = False
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if continued or not stripped or stripped.startswith("#"):
            pass
        elif match := re.fullmatch(r"include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)", stripped):
            included, included_text = read_config(os.path.join(os.path.dirname(path), match.group(1)))
            names += included
            texts.append(included_text)
        elif match := re.match(r"(export\s+)?([A-Za-z_]\w*)\s*(=|:=|::=|\?=|\+=)", stripped):
            names.append(match.group(2))
        else:
            fail(f"{relative(path)}:{number}: cannot read this line as a setting")
        continued = stripped.endswith("\\") and not stripped.startswith("#")
    return list(dict.fromkeys(names)), "\n".join(texts)


def read_variables_yaml(path):
    stages = {}
    name = None
    listing = False
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith((" ", "#")) or line in ("", "---"):
            if listing and (match := re.fullmatch(r"    - (.+)", line)):
                stages[name].append(match.group(1).strip())
                continue
            listing = False
            if re.fullmatch(r"  stages:\s*", line):
                stages[name] = []
                listing = True
            elif re.match(r"  stages:", line):
                fail(f"{path}:{number}: cannot read this stage list")
        elif match := re.fullmatch(r"([A-Za-z_]\w*):\s*", line):
            name = match.group(1)
            stages[name] = None
            listing = False
        else:
            fail(f"{path}:{number}: cannot read this line of the variable list")
    return stages


def words_in(paths):
    words = set()
    for path in paths:
        try:
            words.update(re.findall(r"\b[A-Za-z_]\w*\b", open(path, errors="replace").read()))
        except IsADirectoryError:
            pass
    return words


def make_values(command, names):
    result = subprocess.run(command + [f"print-{name}" for name in names], cwd=ROOT,
                            capture_output=True, text=True, close_fds=False)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        fail("the flow could not print its settings")
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"(\w+): ?(.*)$", line)
        if match and match.group(1) in names and match.group(1) not in values:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"the flow printed no value for {' '.join(missing)}")
    return values


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        fail(f"cannot run {' '.join(command)}: {error}")
    if result.returncode != 0:
        fail(f"{' '.join(command)} failed with status {result.returncode}")
    return result.stdout + result.stderr


def tree_digest(home, paths):
    digest = hashlib.sha256()
    for top in paths:
        if os.path.isfile(top):
            files = [top]
        else:
            files = sorted(os.path.join(folder, name) for folder, _, names in os.walk(top) for name in names)
        for path in files:
            digest.update(f"{os.path.relpath(path, home)} {file_digest(path)}\n".encode())
    return digest.hexdigest()


def resolve_source(argument, path, values, where):
    argument = argument.strip('"')
    here = "[file join [file dirname [info script]] "
    if argument.startswith(here) and argument.endswith("]"):
        return os.path.join(os.path.dirname(path), argument[len(here):-1].strip())

    def value(match):
        if match.group(1) not in values:
            fail(f"{where}: cannot resolve source {argument}, since {match.group(1)} has no known value")
        return values[match.group(1)]

    resolved = re.sub(r"\$::env\((\w+)\)", value, argument)
    if not resolved.startswith("/") or re.search(r"[\s$\[\]{}]", resolved):
        fail(f"{where}: cannot resolve source {argument}")
    return resolved


def read_tcl(path, values):
    sources = []
    names = []
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.lstrip().startswith("#"):
            continue
        where = f"{relative(path)}:{number}"
        for name in re.findall(r"\benv\(([^)]*)\)", line) + re.findall(READERS, line):
            if not re.fullmatch(r"\w+", name):
                fail(f"{where}: cannot tell which setting {name} is")
            names.append(name)
        if match := re.match(r"\s*source\s+(.+?)\s*$", line):
            sources.append(resolve_source(match.group(1), path, values, where))
    return sources, names


def main():
    parser = argparse.ArgumentParser(description="Run one flow stage unless its inputs are unchanged.")
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--adopt", action="store_true",
                        help="record the current inputs of a stage built before manifests, without running it")
    parser.add_argument("--dry", action="store_true",
                        help="say whether the stage would run, and why, without running or clearing anything")
    parser.add_argument("stage", choices=NAMES)
    parser.add_argument("make", nargs=argparse.REMAINDER, help="flow make command")
    args = parser.parse_args()
    index = NAMES.index(args.stage)
    label = f"stage {args.stage}"
    if not args.make:
        fail("no flow make command given")

    # Read the variables given on the make command line
    passed = dict(word.split("=", 1) for word in args.make if re.fullmatch(r"[A-Za-z_]\w*=.*", word, re.S))
    if "DESIGN_CONFIG" not in passed:
        fail("the flow make command sets no DESIGN_CONFIG")
    config_names, config_text = read_config(passed["DESIGN_CONFIG"])

    # Ask the flow for every value
    values = make_values(args.make, list(dict.fromkeys(config_names + list(passed) + FLOW_VALUES)))
    flow_home = values["FLOW_HOME"]
    orfs_folders = [os.path.join(flow_home, "Makefile"), os.path.join(flow_home, "scripts"),
                    os.path.join(flow_home, "util"), values["PLATFORM_DIR"]]
    folders = {"results": values["RESULTS_DIR"], "logs": values["LOG_DIR"],
               "reports": values["REPORTS_DIR"], "views": os.path.abspath(args.views)}

    # Give paths relative to the checkout and ORFS, so that a checkout elsewhere matches the same build
    def normal(text):
        return text.replace(flow_home, "$FLOW_HOME").replace(ROOT + "/", "").replace(ROOT, ".")

    # Name the variables that ORFS reads
    listed = read_variables_yaml(os.path.join(flow_home, "scripts", "variables.yaml"))
    platform_files = [path for path in glob.glob(os.path.join(values["PLATFORM_DIR"], "*"))
                      if path.endswith((".mk", ".tcl"))]
    orfs_words = words_in([os.path.join(flow_home, "Makefile")] + platform_files
                          + glob.glob(os.path.join(flow_home, "scripts", "*"))
                          + glob.glob(os.path.join(flow_home, "util", "*.mk")))
    orfs_words |= set(listed)

    # Map each setting to the stages that read it
    # ORFS reads <CORNER>_LIB_FILES for each corner in CORNERS, a name no file spells out.
    corner_libraries = {f"{corner.upper()}_LIB_FILES" for corner in values.get("CORNERS", "").split()}
    yaml_names = {stage[1]: stage[0] for stage in STAGES}
    stage_settings = {name: set() for name in NAMES}
    for name in config_names + list(passed):
        stages = listed.get(name)
        if name in passed or name in corner_libraries or (name in orfs_words and not stages) \
                or (stages and "All stages" in stages):
            targets = NAMES
        else:
            targets = [yaml_names[stage] for stage in stages or [] if stage in yaml_names]
        for target in targets:
            stage_settings[target].add(name)

    # Expand the recipes of the project's own stages
    recipes = {}
    for name, listed_as, _ in STAGES:
        if listed_as is None:
            result = subprocess.run([args.make[0], "--no-print-directory", "-n", "-C", ROOT, f"do-{name}"],
                                    capture_output=True, text=True, close_fds=False)
            if result.returncode != 0:
                sys.stderr.write(result.stdout + result.stderr)
                fail(f"cannot expand the recipe of do-{name}")
            # A recipe that names another build would write over that build's results.
            if "WORK_HOME" in passed and f"WORK_HOME={passed['WORK_HOME']}" not in result.stdout:
                fail(f"the recipe of do-{name} does not run in WORK_HOME {passed['WORK_HOME']}")
            recipes[name] = result.stdout

    # Collect each stage's settings and files, following what its scripts read and source
    openroad = tool_version([values["OPENROAD_EXE"], "-version"])
    yosys = tool_version([values["YOSYS_EXE"], "-V"])
    orfs = tree_digest(flow_home, orfs_folders)
    read_by_stages = set()
    all_inputs = []
    for name in NAMES:
        inputs = {"ORFS": orfs, "openroad -version": text_digest(openroad), "yosys -V": text_digest(yosys)}
        pending = sorted(stage_settings[name])
        files = []
        known = orfs_words | set(passed)
        if name in recipes:
            inputs[f"do-{name} recipe"] = text_digest(normal(recipes[name]))
            files += re.findall(r"\bRUN_SCRIPT=(\S+)", recipes[name])
            files += checkout_files(recipes[name])
            known |= set(re.findall(r"\b([A-Za-z_]\w*)=", recipes[name]))
        while pending or files:
            if pending:
                setting = pending.pop()
                if setting in inputs:
                    continue
                inputs[setting] = text_digest(normal(values[setting]))
                read_by_stages.add(setting)
                if setting in passed:
                    continue
                for word in values[setting].split():
                    if word.startswith("/") and not os.path.exists(word):
                        fail(f"{setting} names {word}, which does not exist")
                    if word.startswith("/") and os.path.isfile(word):
                        files.append(word)
                continue
            path = os.path.abspath(files.pop())
            if relative(path) in inputs or under(path, orfs_folders):
                continue
            if not os.path.isfile(path):
                fail(f"{relative(path)} is sourced but does not exist")
            inputs[relative(path)] = file_digest(path)
            if path.startswith(ROOT + "/") and path.endswith(".toml"):
                files += checkout_files(open(path).read())
                continue
            if not path.startswith(ROOT + "/") or not path.endswith((".tcl", ".sdc")):
                continue
            sources, reads = read_tcl(path, values)
            files += sources
            for setting in reads:
                if setting in config_names:
                    pending.append(setting)
                elif setting not in known:
                    fail(f"{relative(path)} reads {setting}, which no setting defines")
        all_inputs.append(inputs)

    # Fail on a setting that no stage or check reads
    referenced = set(re.findall(r"\$[({]([A-Za-z_]\w*)[)}]", config_text))
    checks = [path for path in glob.glob(os.path.join(ROOT, "scripts", "**", "*"), recursive=True)
              if os.path.isfile(path) and os.path.realpath(path) != os.path.realpath(__file__)]
    checked = words_in(checks)
    for name in config_names:
        if name not in read_by_stages | referenced | checked | orfs_words:
            fail(f"{relative(passed['DESIGN_CONFIG'])} sets {name}, which no stage or check reads")

    # Chain this stage to the one before
    inputs = all_inputs[index]
    manifests = [os.path.join(folders["results"], f"{name}.manifest.json") for name in NAMES]
    if index > 0:
        previous = manifests[index - 1]
        inputs[f"{NAMES[index - 1]} manifest"] = file_digest(previous) if os.path.exists(previous) else "none"

    # Compare with the stored manifest
    reasons = []
    stored = None
    if os.path.exists(manifests[index]):
        try:
            stored = json.load(open(manifests[index]))
            old = stored["inputs"]
            outputs = stored["outputs"]
        except (ValueError, KeyError, TypeError):
            stored = None
            reasons.append("manifest unreadable")
    else:
        reasons.append("no manifest")
    if stored:
        for key in sorted(set(old) | set(inputs)):
            if key not in old:
                reasons.append(f"{key} added")
            elif key not in inputs:
                reasons.append(f"{key} removed")
            elif old[key] != inputs[key]:
                reasons.append(f"{key} changed")
        if not outputs or not all(os.path.exists(os.path.join(ROOT, path)) for path in outputs):
            reasons.append("outputs missing")

    # Say what would happen, and stop
    if args.dry:
        for reason in reasons:
            print(f"{label}: {reason}")
        print(f"{label}: {'would run' if reasons else 'unchanged'}")
        return

    # Take over a stage that was built before manifests
    # Only for outputs known to come from the current inputs: nothing is checked.
    if args.adopt:
        if index > 0 and not os.path.exists(manifests[index - 1]):
            fail(f"{label}: the stage before has no manifest")
        _, _, patterns = STAGES[index]
        outputs = sorted(relative(path) for folder, globs in patterns.items() for pattern in globs
                         for path in glob.glob(os.path.join(folders[folder], pattern)))
        if not outputs:
            fail(f"{label}: no outputs to adopt")
        with open(manifests[index], "w") as file:
            json.dump({"stage": args.stage, "inputs": inputs, "outputs": outputs}, file, indent=1, sort_keys=True)
            file.write("\n")
        print(f"{label}: adopted {len(outputs)} outputs")
        return

    # Date the outputs of an unchanged stage after its inputs, so that ORFS make sees them as up to date
    if not reasons:
        now = time.time_ns()
        for path in outputs:
            os.utime(os.path.join(ROOT, path), ns=(now, now))
        print(f"{label}: unchanged")
        return

    # Clear this stage and every later one
    for reason in reasons:
        print(f"{label}: {reason}")
    print(f"{label}: clearing the outputs of {', '.join(NAMES[index:])}")
    for name, _, patterns in STAGES[index:]:
        manifest = manifests[NAMES.index(name)]
        if os.path.exists(manifest):
            os.remove(manifest)
        for folder, globs in patterns.items():
            for pattern in globs:
                for path in glob.glob(os.path.join(folders[folder], pattern)):
                    if os.path.isdir(path) and not os.path.islink(path):
                        shutil.rmtree(path)
                    else:
                        os.remove(path)

    # Run the stage
    if args.stage in recipes:
        command = [args.make[0], "--no-print-directory", "-C", ROOT, f"do-{args.stage}"]
    elif values.get("SYNTH_NETLIST_FILES") and args.stage in DIRECT:
        command = args.make + DIRECT[args.stage]
    else:
        command = args.make + [args.stage]
    print(f"{label}: running")
    start = time.time()
    status = subprocess.run(command, cwd=ROOT, close_fds=False).returncode
    if status != 0:
        print(f"{label}: failed with status {status} after {time.time() - start:.0f} s")
        sys.exit(status)

    # Record the inputs and outputs of the finished stage
    _, _, patterns = STAGES[index]
    outputs = sorted(relative(path) for folder, globs in patterns.items() for pattern in globs
                     for path in glob.glob(os.path.join(folders[folder], pattern)))
    if not outputs:
        fail(f"{label} left no outputs")
    os.makedirs(folders["results"], exist_ok=True)
    with open(manifests[index], "w") as file:
        json.dump({"stage": args.stage, "inputs": inputs, "outputs": outputs}, file, indent=1, sort_keys=True)
        file.write("\n")
    print(f"{label}: done in {time.time() - start:.0f} s, manifest {relative(manifests[index])}")


if __name__ == "__main__":
    main()
