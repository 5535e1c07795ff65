#!/usr/bin/env python3
import argparse
import hashlib
import os
import shlex
import subprocess
import sys

import yaml


def stage_variables(flow_home, stage):
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as spec:
        variables = yaml.safe_load(spec)
    names = []
    for name, entry in variables.items():
        stages = entry.get("stages") or ["all"]
        if stage in stages or "all" in stages or "All stages" in stages:
            names.append(name)
    return names


def resolved(make_command, names):
    # one make run prints every value, as "NAME: value"
    command = shlex.split(make_command) + [f"print-{name}" for name in names]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"stage key: {' '.join(command[:4])} ... failed:\n{result.stderr}")
    values = {}
    for line in result.stdout.splitlines():
        name, found, value = line.partition(": ")
        if found and name in names:
            values[name] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        sys.exit(f"stage key: make printed no value for {missing[:5]}")
    return values


def file_digest(path, cache={}):
    if path not in cache:
        digest = hashlib.sha256()
        with open(path, "rb") as content:
            for chunk in iter(lambda: content.read(1 << 20), b""):
                digest.update(chunk)
        cache[path] = digest.hexdigest()
    return cache[path]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True)
    parser.add_argument("--with-stages", nargs="*", default=[])
    parser.add_argument("--make", required=True)
    parser.add_argument("--after")
    parser.add_argument("--variables", default="")
    parser.add_argument("--files", nargs="*", default=[])
    options = parser.parse_args()

    flow_home = os.environ["FLOW_HOME"]
    # the thread count is left out, so that a machine with fewer cores keeps the stages
    names = set(options.variables.split())
    for stage in [options.stage] + options.with_stages:
        names.update(stage_variables(flow_home, stage))
    names = sorted(names - {"NUM_CORES"})
    values = resolved(options.make, names)

    key = hashlib.sha256()
    if options.after:
        with open(options.after) as previous:
            key.update(previous.read().encode())
    for tool in (["openroad", "-version"], ["yosys", "-V"]):
        key.update(subprocess.run(tool, capture_output=True, text=True).stdout.encode())

    # a value that names files counts by their content, not by date
    for name in names:
        key.update(f"{name}={values[name]}\n".encode())
        for word in values[name].split():
            if os.path.isfile(word):
                key.update(f"{word}:{file_digest(word)}\n".encode())
    for path in options.files:
        key.update(f"{path}:{file_digest(path)}\n".encode())

    print(key.hexdigest())


if __name__ == "__main__":
    main()
