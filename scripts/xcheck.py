#!/usr/bin/env python3
"""Four-state power-up run of llama_hou in Icarus: no control output may stay unknown after reset."""

import json
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "xcheck"
TIME_LIMIT_SECONDS = 600


def fail(reason):
    print(f"xcheck: FAIL ({reason})")
    sys.exit(1)


def run(command, log_name, timeout=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=BUILD)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} gave no result within {timeout} s")
    (BUILD / log_name).write_text(result.stdout + result.stderr)
    return result


def main():
    design = json.loads((ROOT / "design.json").read_text())
    BUILD.mkdir(parents=True, exist_ok=True)

    sources = [ROOT / name for name in design["files"]]
    for path in sources:
        if not path.is_file():
            fail(f"missing {path.relative_to(ROOT)}")
    models = sorted((ROOT / "models").glob("*.sv"))
    model_modules = [name for path in models
                     for name in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.MULTILINE)]

    # Elaborate with Yosys first: Icarus reads neither concurrent assertions nor
    # several of the SystemVerilog forms in the RTL. Each if and ?: then becomes
    # a multiplexer, which passes an unknown select on instead of taking one arm.
    netlist = BUILD / "llama_hou_elaborated.v"
    blackboxes = " ".join(f"--blackboxed-module {name}" for name in model_modules)
    includes = " ".join(f"-I{ROOT / name}" for name in design["inc"])
    files = " ".join(str(path) for path in sources + models)
    script = (f"read_slang --keep-hierarchy --ignore-assertions --top {design['top']} {blackboxes} {includes} {files}; "
              f"hierarchy -top {design['top']}; proc; opt_clean; write_verilog -noattr {netlist}")
    result = run(["yosys", "-q", "-p", script], "elaborate.log")
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail("elaboration error")

    bench = ROOT / "scripts" / "xcheck_tb.sv"
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(BUILD / "xcheck.vvp"),
               str(netlist), *map(str, models), str(bench)]
    result = run(command, "compile.log")
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        fail("compile error")

    result = run(["vvp", "-n", str(BUILD / "xcheck.vvp")], "run.log", TIME_LIMIT_SECONDS)
    lines = result.stdout.splitlines()
    for line in lines:
        print(line)

    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    if result.returncode != 0:
        fail(f"simulator exit code {result.returncode}")
    if len(verdicts) != 1:
        fail("no verdict line from the bench")
    if verdicts[0] != "XCHECK PASS":
        fail(verdicts[0].removeprefix("XCHECK FAIL: "))
    print("xcheck: PASS")


if __name__ == "__main__":
    main()
