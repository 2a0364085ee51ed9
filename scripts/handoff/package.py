#!/usr/bin/env python3
import argparse
import datetime
import hashlib
import json
import os
import shutil
import subprocess
import sys
import tomllib

CORNERS = ("SS", "TT", "FF")
LIBERTY_ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
MARKER = "manifest.txt"
SOURCES = "sources.json"


class Missing(Exception):
    pass


def read_toml(path):
    """A configuration with its included files, whose tables and arrays of tables add up."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    included = config.pop("include", [])
    whole = {}
    for other in [included] if isinstance(included, str) else included:
        merge(whole, read_toml(other))
    return merge(whole, config)


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into[key] = value
    return into


def configuration(name):
    path = os.path.join("signoff", f"{name}.toml")
    config = read_toml(path)
    config.setdefault("name", name)
    values = config.get("vars", {})

    # paths name entries of [vars] as $name, with the defaults that the configuration gives
    def expand(item):
        if isinstance(item, str):
            for name in sorted(values, key=len, reverse=True):
                item = item.replace(f"${name}", str(values[name]))
            return item
        if isinstance(item, list):
            return [expand(entry) for entry in item]
        if isinstance(item, dict):
            return {key: expand(entry) for key, entry in item.items()}
        return item

    return path, expand(config)


def level_inputs(level, name, layout, spefs):
    """Files that are handed over as they are, as (name in the hand-off, source)."""
    path, config = configuration(name)
    files = config.get("files", {})
    for key in ("def", "gds"):
        if key not in files:
            raise Missing(f"{path} names no {key} file")
    folder = os.path.dirname(files["def"])
    if os.path.realpath(folder) != os.path.realpath(layout):
        raise Missing(f"{path} judges {folder}, the layout of {level} is taken from {layout}")
    stem = os.path.splitext(files["def"])[0]
    inputs = [(f"{level}.def", files["def"]), (f"{level}.gds", files["gds"]), (f"{level}.v", stem + ".v")]
    if len(spefs) == 1:
        inputs.append((f"{level}.spef", spefs[0]))
    elif len(spefs) == len(CORNERS):
        inputs += [(f"{level}_{corner}.spef", spef) for corner, spef in zip(CORNERS, spefs)]
    else:
        raise Missing(f"{len(spefs)} parasitics files for {level}, where one or one a corner is needed")
    return inputs


def block_inputs(name, block):
    """The abstract and timing views of a hardened block, as the top's sign-off reads them."""
    path, config = configuration(name)
    for macro in config.get("macro", []):
        if macro["name"] == block:
            inputs = [(f"{block}.lef", macro["lef"])]
            inputs += [(f"{block}_{corner}.lib", macro["lib"][LIBERTY_ROLES[corner]]) for corner in CORNERS]
            return inputs
    raise Missing(f"{path} has no macro {block}")


def signoff_run(name, build):
    path, config = configuration(name)
    folder = os.path.join(build, "signoff", config["name"])
    report = os.path.join(folder, "report.json")
    if not os.path.exists(report):
        return {"report": report, "run": folder, "verdict": "none", "judged": "no"}
    with open(report) as handle:
        data = json.load(handle)
    if not data.get("verdict"):
        raise Missing(f"{report} gives no verdict")
    written = os.path.getmtime(report)
    stamp = datetime.datetime.fromtimestamp(written, datetime.timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")
    inputs = {os.path.realpath(key): digest for key, digest in data.get("inputs", {}).items()}
    return {"report": report, "run": folder, "verdict": data["verdict"], "time": stamp, "written": written,
            "inputs": inputs}


def judged_inputs(name):
    """The layout and constraints that sign-off reads for a level, beside the files handed over."""
    path, config = configuration(name)
    files = [config["files"]["def"]]
    for mode in config.get("mode", []):
        files += mode["sdc"]
    return files


def not_judged(run, sources):
    """The first file that the run did not judge as it stands: its digest differs from the one in the
    report, or, for a file the report does not list, it was written after the report."""
    for source in sources:
        digest = run["inputs"].get(os.path.realpath(source))
        if digest is not None and digest != sha256(source):
            return f"{source} differs from the file that the sign-off run {run['report']} judged"
        if digest is None and os.path.getmtime(source) > run["written"]:
            return f"{source} was written after the sign-off run {run['report']}"
    return None


def git_state():
    commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True).stdout
    changed = [line for line in changes.splitlines() if line.strip()]
    return commit, changed


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def safe_to_replace(folder):
    if not os.path.exists(folder) or not os.listdir(folder):
        return True
    return any(os.path.exists(os.path.join(folder, marker)) for marker in (MARKER, SOURCES))


def prepare(arguments):
    problems = []
    copies = []
    runs = {}
    judged = {}
    for level in arguments.levels:
        spefs = arguments.spefs.get(level, [])
        config = arguments.configs.get(level, level)
        layout = arguments.layouts.get(level, os.path.join(arguments.build, level))
        try:
            copies += [(os.path.join(level, name), source, level)
                       for name, source in level_inputs(level, config, layout, spefs)]
            runs[level] = signoff_run(config, arguments.build)
            judged[level] = arguments.reads.get(level, []) + judged_inputs(config)
        except (OSError, KeyError, ValueError, Missing) as error:
            problems.append(str(error))
    for block, top in arguments.blocks:
        try:
            copies += [(os.path.join(block, name), source, top)
                       for name, source in block_inputs(arguments.configs.get(top, top), block)]
        except (OSError, KeyError, Missing) as error:
            problems.append(str(error))
    needed = [source for _, source, _ in copies] + [source for files in judged.values() for source in files]
    for source in dict.fromkeys(needed):
        if not os.path.isfile(source):
            problems.append(f"missing {source}")

    # Without a sign-off run that judged these files the views can go out only as a preliminary
    # hand-off.
    excused = []
    for level, run in runs.items():
        if run["verdict"] == "none":
            excused.append(f"no sign-off report {run['report']}")
            continue
        sources = [source for _, source, judge in copies if judge == level] + judged.get(level, [])
        if any(not os.path.isfile(source) for source in sources):
            continue
        difference = not_judged(run, sources)
        run["judged"] = "no" if difference else "yes"
        if difference:
            excused.append(difference)

    for problem in problems:
        print(f"FAIL {problem}")
    for problem in excused:
        print(f"{'note' if arguments.preliminary else 'FAIL'} {problem}")
    if problems or (excused and not arguments.preliminary):
        return 1

    if not safe_to_replace(arguments.output) or not safe_to_replace(arguments.stage):
        print(f"FAIL {arguments.output} holds files that are no hand-off")
        return 1
    # the list of sources goes in first, since it also marks the folder as a hand-off's
    shutil.rmtree(arguments.stage, ignore_errors=True)
    os.makedirs(arguments.stage)
    for run in runs.values():
        run.pop("written", None)
        run.pop("inputs", None)
    with open(os.path.join(arguments.stage, SOURCES), "w") as handle:
        json.dump({"copies": [copy[:2] for copy in copies], "runs": runs}, handle, indent=1)
    for name, source, _ in copies:
        target = os.path.join(arguments.stage, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(source, target)
    print(f"hand-off: {len(copies)} views copied into {arguments.stage}")
    return 0


def finish(arguments):
    sources_path = os.path.join(arguments.stage, SOURCES)
    with open(sources_path) as handle:
        sources = json.load(handle)
    copied = dict(sources["copies"])
    commit, changed = git_state()

    files = []
    for folder, _, names in sorted(os.walk(arguments.stage)):
        for name in sorted(names):
            files.append(os.path.relpath(os.path.join(folder, name), arguments.stage))
    files.remove(SOURCES)
    for expected in arguments.expect:
        if expected not in files:
            print(f"FAIL {expected} was not written")
            return 1

    lines = [f"design {arguments.design}", f"commit {commit}",
             "tree clean" if not changed else f"tree modified ({len(changed)} paths)",
             f"preliminary {'yes' if arguments.preliminary else 'no'}"]
    for level, run in sources["runs"].items():
        if run["verdict"] == "none":
            lines.append(f"signoff {level} none run {run['run']}")
        else:
            lines.append(f"signoff {level} {run['verdict']} {run['time']} judged {run['judged']} run {run['run']}")
    signoff_folder = os.path.join(arguments.build, "signoff") + os.sep
    for level in sources["runs"]:
        spefs = [source for name, source in copied.items() if name.startswith(level + os.sep) and name.endswith(".spef")]
        origin = "signoff" if all(spef.startswith(signoff_folder) for spef in spefs) else "flow"
        lines.append(f"parasitics {level} {origin} {len(spefs)}")
    sums = []
    for name in files:
        path = os.path.join(arguments.stage, name)
        digest = sha256(path)
        sums.append(f"{digest}  {name}")
        lines.append(f"file {digest} {os.path.getsize(path)} {name} {copied.get(name, 'written')}")
    with open(os.path.join(arguments.stage, "SHA256SUMS"), "w") as handle:
        handle.write("\n".join(sums) + "\n")
    with open(os.path.join(arguments.stage, MARKER), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.remove(sources_path)

    if not safe_to_replace(arguments.output):
        print(f"FAIL {arguments.output} holds files that are no hand-off")
        return 1
    shutil.rmtree(arguments.output, ignore_errors=True)
    os.rename(arguments.stage, arguments.output)
    print(f"hand-off: {len(files)} files in {arguments.output}, commit {commit[:12]}, "
          f"{'clean tree' if not changed else f'{len(changed)} paths modified'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("prepare", "finish"))
    parser.add_argument("--design", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--block", dest="blocks", action="append", default=[], type=lambda text: text.split("="),
                        help="BLOCK=TOP: the views of a hardened block, as the top reads them")
    parser.add_argument("--signoff", dest="config_list", action="append", default=[],
                        help="LEVEL=NAME: the level is judged by signoff/NAME.toml, not signoff/LEVEL.toml")
    parser.add_argument("--layout", dest="layout_list", action="append", default=[],
                        help="LEVEL=FOLDER: the build folder of the level's final layout")
    parser.add_argument("--spef", dest="spef_list", action="append", default=[], help="LEVEL=FILE, in corner order")
    parser.add_argument("--read", dest="read_list", action="append", default=[],
                        help="LEVEL=FILE: a file that another step reads, held to that level's sign-off run")
    parser.add_argument("--build", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="files that the other steps must have written")
    parser.add_argument("--preliminary", action="store_true")
    arguments = parser.parse_args()
    arguments.spefs = {}
    for entry in arguments.spef_list:
        level, path = entry.split("=", 1)
        arguments.spefs.setdefault(level, []).append(path)
    arguments.reads = {}
    for entry in arguments.read_list:
        level, path = entry.split("=", 1)
        arguments.reads.setdefault(level, []).append(path)
    arguments.configs = dict(entry.split("=", 1) for entry in arguments.config_list)
    arguments.layouts = dict(entry.split("=", 1) for entry in arguments.layout_list)
    try:
        return prepare(arguments) if arguments.step == "prepare" else finish(arguments)
    except (OSError, KeyError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL hand-off: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
