#!/usr/bin/env python3
"""The design under the bench keeps the parameter values that are signed off.

The bench named in design.json passes parameters of its own to the design
(H_TAPS). Run as the top, with no value given, it must elaborate the design
with the design's own defaults: every parameter given at the design's instance
is the bench's parameter of the same name, whose default equals the design's.
Anything that can't be read is a failure.

    python3 scripts/check_bench_parameters.py [design.json]
"""

import json
import re
import sys

PARAMETER = re.compile(r"\bparameter\s+(?:int\s+|integer\s+)?(\w+)\s*=\s*([^,;)\n]+)")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def module_text(files, name):
    """The text of module NAME, from its header to endmodule."""
    for path in files:
        text = strip_comments(open(path).read())
        match = re.search(r"\bmodule\s+" + re.escape(name) + r"\b(.*?)\bendmodule\b", text, re.S)
        if match:
            return path, match.group(1)
    return None, None


def header_parameters(body):
    """Parameters of the module's #( ) header, name -> default text."""
    match = re.match(r"\s*#\s*\((.*?)\)\s*[(;]", body, re.S)
    if not match:
        return {}
    return {name: value.strip() for name, value in PARAMETER.findall(match.group(1))}


def integer(text, where):
    text = text.strip()
    if not re.fullmatch(r"\d+", text):
        raise ValueError(f"{where}: default '{text}' is not a plain integer")
    return int(text)


def main():
    config = json.load(open(sys.argv[1] if len(sys.argv) > 1 else "design.json"))
    top = config["top"]
    bench_top = config["bench"]["top"]
    problems = []

    design_path, design_body = module_text(config["files"], top)
    if design_body is None:
        print(f"FAIL: module {top} not found in the design's files")
        return 1
    design_parameters = header_parameters(design_body)

    bench_path, bench_body = module_text(config["bench"]["files"], bench_top)
    if bench_body is None:
        print(f"FAIL: module {bench_top} not found in the bench's files")
        return 1
    bench_parameters = header_parameters(bench_body)

    instances = list(re.finditer(r"\b" + re.escape(top) + r"\s*(#\s*\((.*?)\)\s*)?(\w+)\s*\(",
                                 bench_body, re.S))
    if len(instances) != 1:
        print(f"FAIL: {bench_path}: {len(instances)} instances of {top}, not one")
        return 1
    instance = instances[0]
    overrides = instance.group(2)
    given = {}
    if overrides is not None:
        for item in [i.strip() for i in overrides.split(",") if i.strip()]:
            match = re.fullmatch(r"\.(\w+)\s*\(\s*(\w+)\s*\)", item)
            if not match:
                problems.append(f"{bench_path}: unread parameter override '{item}'")
                continue
            given[match.group(1)] = match.group(2)

    print(f"{top} in {design_path}: parameters {design_parameters}")
    print(f"{bench_top} in {bench_path}: parameters {bench_parameters}; "
          f"instance {instance.group(3)} gives {given or 'none'}")
    for name, source in given.items():
        if name not in design_parameters:
            problems.append(f"{top} has no parameter {name}")
            continue
        if source not in bench_parameters:
            problems.append(f"{name} is given {source}, which is not a parameter of {bench_top}")
            continue
        try:
            design_value = integer(design_parameters[name], f"{top}.{name}")
            bench_value = integer(bench_parameters[source], f"{bench_top}.{source}")
        except ValueError as error:
            problems.append(str(error))
            continue
        if design_value != bench_value:
            problems.append(f"{name}: the bench's default {bench_value} differs from the design's {design_value}")
        else:
            print(f"{name}: the bench's default {bench_value} equals the design's")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1
    print(f"PASS: {bench_top} run as the top elaborates {top} with its own defaults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
