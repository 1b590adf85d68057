#!/usr/bin/env python3
# ============================================================================
# xprop_reset.py : four-state reset simulation in Icarus
# ============================================================================

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

TESTBENCH = pathlib.Path(__file__).with_name("xprop_reset_tb.sv")
OUTPUTS = ["host_valid", "host_side", "host_eop", "host_clk", "spi_miso", "host_chan"]


def fail(message):
    print(f"XPROP RESET ERROR: {message}")
    sys.exit(2)


def kit_models():
    kit = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    models = [
        kit / "sg13g2_io/verilog/sg13g2_io.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
        kit / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"no kit model {model}")
    return [str(model) for model in models]


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design.json, whose RTL files are simulated")
    source.add_argument("--netlist", help="gate-level netlist of sfrx_chip")
    parser.add_argument("--rtl-root", default=".", help="folder that the design's file names start from")
    parser.add_argument("--build", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    # Sources
    if arguments.design:
        try:
            design = json.loads(pathlib.Path(arguments.design).read_text())
            sources = [str(pathlib.Path(arguments.rtl_root) / name) for name in design["files"]]
            defines = [f"-D{name}={value}" for name, value in (design.get("defines") or {}).items()]
        except (OSError, ValueError, KeyError) as error:
            fail(f"cannot read the file list of {arguments.design}: {error}")
        label = "RTL"
    else:
        sources = [arguments.netlist]
        defines = []
        label = f"netlist {arguments.netlist}"
    for name in sources + [str(TESTBENCH)]:
        if not pathlib.Path(name).is_file():
            fail(f"no source {name}")

    # Compile
    build = pathlib.Path(arguments.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    image = build / "xprop_reset.vvp"
    if image.exists():
        image.unlink()
    # The layout's netlist holds the bond pads, which the kit models not
    if arguments.netlist:
        bondpad = build / "bondpad_70x70.v"
        bondpad.write_text("module bondpad_70x70 (inout pad);\nendmodule\n")
        sources.append(str(bondpad))
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", *defines, "-o", str(image), "-s", "xprop_reset_tb",
               str(TESTBENCH)] + sources + kit_models()
    try:
        compiled = subprocess.run(command, capture_output=True, text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"iverilog did not run: {error}")
    (build / "compile.log").write_text(compiled.stdout + compiled.stderr)
    # Icarus reports the kit's edge-sensitive ifnone paths as unsupported and
    # ignores them, which changes nothing without timing.
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if ("error" in line.lower() or "sorry" in line.lower())
              and "ifnone with an edge-sensitive path" not in line
              and "constant selects in always_* processes" not in line]
    if compiled.returncode != 0 or not image.exists():
        for line in errors[:20]:
            print(f"xprop_reset iverilog: {line}")
        fail(f"iverilog cannot compile the {label} ({len(errors)} messages, see {build / 'compile.log'})")

    # Simulate
    try:
        run = subprocess.run(["vvp", "-n", str(image), f"+seed={arguments.seed}"], capture_output=True,
                             text=True, timeout=arguments.timeout, cwd=build)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"vvp did not finish: {error}")
    (build / "simulation.log").write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()

    results = {}
    for line in lines:
        match = re.match(r"xprop_reset (\S+)\s+(known|unknown)", line)
        if match:
            results[match.group(1)] = match.group(2)
        if line.startswith("xprop_reset "):
            print(f"xprop_reset {label}: {line[len('xprop_reset '):]}")
    verdicts = [line for line in lines if line.startswith("XPROP RESET ")]
    assertions = [line for line in lines if line.startswith(("ERROR", "FATAL"))]
    for line in assertions[:10]:
        print(f"xprop_reset assertion: {line}")

    if run.returncode != 0 or len(verdicts) != 1 or sorted(results) != sorted(OUTPUTS):
        fail(f"the simulation of the {label} ended without a verdict on every output, see {build / 'simulation.log'}")
    if assertions:
        print(f"XPROP RESET FAIL: {len(assertions)} assertion messages in the {label}")
        sys.exit(1)
    print(verdicts[0])
    sys.exit(0 if verdicts[0].startswith("XPROP RESET PASS") else 1)


if __name__ == "__main__":
    main()
